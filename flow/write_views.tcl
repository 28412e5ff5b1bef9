# Hand-off views of the final layout: abstract LEF, and the timing model of
# one corner (one corner a session, so that no corner's delays leak into
# another's model)
#   openroad -exit -no_init flow/write_views.tcl
# Environment: DEF, LEF_FILES, LIB_FILES, SPEF, SDC, CORNER, VIEW_DIR

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

file mkdir $::env(VIEW_DIR)
if {$::env(CORNER) eq "slow_1p08V_125C"} {
  write_abstract_lef $::env(VIEW_DIR)/aucuba_chip.lef

  # Pinout: each pad cell with its port, side and centre, in um
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set pinout [open $::env(VIEW_DIR)/pinout.csv w]
  puts $pinout "pad,cell,port,side,x_um,y_um"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "sg13g2_IOPad*" [$master getName]]} {
      continue
    }
    set port ""
    set iterm [$inst findITerm pad]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set port [[$iterm getNet] getName]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set size [expr {double([$die xMax]) / $dbu}]
    set distances [list [list west $x] [list east [expr {$size - $x}]] [list south $y] [list north [expr {$size - $y}]]]
    set side [lindex [lsort -real -index 1 $distances] 0 0]
    puts $pinout [format "%s,%s,%s,%s,%.2f,%.2f" [$inst getName] [$master getName] $port $side $x $y]
  }
  close $pinout
}
write_timing_model -library_name aucuba_chip_$::env(CORNER) $::env(VIEW_DIR)/aucuba_chip_$::env(CORNER).lib
