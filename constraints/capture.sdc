# Aucuba-SPP scan capture mode

# Test clock at the core_clk pad, reaching both trees
create_clock -name test_clk -period 50.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Test mode: both clock root muxes take the core_clk pad, the resets come
# straight from their pads and the readout pads are always driven.
set_case_analysis 1 [get_ports test_mode]
# Capture: every scan flop takes D and the clock gates follow their enables,
# so the functional paths are timed on one test clock across both trees.
set_case_analysis 0 [get_ports scan_en]

# Board edges
set_input_transition 1.0 [all_inputs]
set_input_transition 0.5 [get_ports core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Tester inputs
# The reset pads reach the registers' D logic through the bypass, so they
# are timed against the test clock here like the other tester inputs.
set tester_inputs [get_ports {adc*_data[*] cmd_in tok_in chip_id[*] core_rst_n sys_rst_n sys_clk}]
set_input_delay -clock test_clk -max 10.0 $tester_inputs
set_input_delay -clock test_clk -min 0.0 $tester_inputs

# Tester outputs: scan data on out_data[3:0], the rest as in operation
set tester_outputs [all_outputs]
set_load 10.0 $tester_outputs
set_output_delay -clock test_clk -max 10.0 $tester_outputs
set_output_delay -clock test_clk -min 0.0 $tester_outputs
