# Routes the patched nets of a scratch DEF in which every other net is held as special wiring

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set touched {}
set file [open $::env(ECO_WORK)/touched.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched [string trim $name] 1
}
close $file

# Rules of the patched nets
# The stage lists each patched net that carries a non-default rule, and a
# net that lost it on the way in would be routed at the LEF's spacing.
set block [ord::get_db_block]
set file [open $::env(ECO_WORK)/rules.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [regexp -all -inline {\S+} $line] name rule
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $rule } {
    utl::error FLW 974 "Patched net $name lost its rule $rule in the scratch view."
  }
  puts "eco: $name is routed with rule $rule"
}
close $file

source $::env(FASTROUTE_TCL)
global_route -guide_file $::env(ECO_WORK)/route.guide -verbose

set drc_report $::env(ECO_WORK)/route_drc.rpt
detailed_route -output_drc $drc_report {*}$::env(ECO_ROUTE_ARGS)

# Violations and antennas
# Held wires and cells must stay as they are, so the stage stops on a
# violation or an antenna of a patched net, and the patch must change.
# A violation between held nets alone comes from their special-wiring
# copy in the scratch view (a via patch grown to the DEF grid, say): the
# result keeps their wires from the start DEF, where the router's own
# check found nothing.
set patched 0
set held 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set text [read $file]
  close $file
  set blocks [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*} $text]
  if { [llength $blocks] != [regexp -all {violation type:} $text] } {
    utl::error FLW 973 "Violations without their nets in $drc_report."
  }
  foreach block $blocks {
    set on_patch 0
    foreach {all name} [regexp -all -inline {net:(\S+)} $block] {
      if { [dict exists $touched $name] } {
        set on_patch 1
      }
    }
    if { $on_patch } {
      incr patched
    } else {
      incr held
    }
  }
}
if { $patched > 0 } {
  utl::error FLW 970 "$patched routing violations on patched nets after the ECO route, see $drc_report."
}
if { $held > 0 } {
  utl::warn FLW 972 "$held violations between held nets alone in the scratch view, see $drc_report."
}
set antennas [check_antennas -report_file $::env(ECO_WORK)/antennas.rpt]
if { $antennas > 0 } {
  utl::error FLW 971 "$antennas antenna violations after the ECO route, see $::env(ECO_WORK)/antennas.rpt."
}

write_def $::env(ECO_ROUTED_DEF)
