# Slack of the two-pin nets beside each spare group, at one corner in one mode

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer Metal4
  set_wire_rc -signal -layer Metal3
  estimate_parasitics -placement
  puts "NOTE no SPEF given: wire parasitics are an estimate from placement"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set radius [expr {$::env(ECO_RADIUS) * $dbu}]

proc center { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare groups by their first inverter
set groups {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(.+)_inv0$} [$inst getName] -> group] } {
    lappend groups $group [center $inst]
  }
}

# Two-pin signal nets, both pins on logic cells
set candidates {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 2 || [string match spare_* [$net getName]] } {
    continue
  }
  set driver ""
  set sink ""
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if { [$master getType] ne "CORE" || [string match spare_* [[$iterm getInst] getName]] } {
      set driver ""
      break
    }
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      set sink $iterm
    }
  }
  if { $driver eq "" || $sink eq "" } {
    continue
  }
  lappend candidates $net $driver $sink
}

set out [open $::env(OUT) w]
puts $out "group\tnet\tdriver\tsink\tdistance_um\tsetup_ns\thold_ns"
foreach {group point} $groups {
  lassign $point group_x group_y
  foreach {net driver sink} $candidates {
    set distance 0
    foreach iterm [list $driver $sink] {
      lassign [center [$iterm getInst]] x y
      set distance [expr {max($distance, abs($x - $group_x) + abs($y - $group_y))}]
    }
    if { $distance > $radius } {
      continue
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    set pin [get_pins $sink_name]
    puts $out [join [list $group [$net getName] $driver_name $sink_name \
      [format %.1f [expr {double($distance) / $dbu}]] \
      [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
  }
}
close $out
