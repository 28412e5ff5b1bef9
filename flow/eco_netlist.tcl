# Logic netlist of a routed DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Cells without logic, by their LEF class, as the flow leaves them out of its final netlist
set physical_classes {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [lsearch -glob $physical_classes [$master getType]] >= 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
