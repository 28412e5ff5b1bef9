# Clock roots apart for the tree builder
# The sys_clk root mux takes the core_clk pad on its test input, and the
# builder follows that input past case analysis: it then grows one tree
# over both domains. The test input is opened while the trees are built
# and joined again after them (cts_repair.tcl).

set block [ord::get_db_block]
set ::sys_root_mux NULL
foreach inst [$block getInsts] {
  if { [string match *u_sys_clk_mux* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_2" } {
    set ::sys_root_mux $inst
  }
}
if { $::sys_root_mux eq "NULL" } {
  utl::error FLW 951 "No sys_clk root mux."
}
set test_input [$::sys_root_mux findITerm A1]
set ::sys_root_test_net [$test_input getNet]
$test_input disconnect
utl::info FLW 950 "Opened [$::sys_root_mux getName]/A1 ([$::sys_root_test_net getName]) for the tree builder."
