# Aucuba-SPP functional mode

# Clocks at the pads
# sys_clk is given as exactly three core periods. At 25.000 ns a core edge
# would fall 1 ps ahead of every third sys edge, and the timer would then
# check core to sys paths against that 1 ps instead of a core period.
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name sys_clk -period 24.999 [get_ports sys_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk sys_clk}]

# Between the clocks
# The board aligns the two edges to 0.3 ns, which comes on top of the
# capturing clock's own setup figure. Every crossing stays a timed
# register to register path of one core period.
set_clock_uncertainty -setup 0.55 -from [get_clocks sys_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 1.05 -from [get_clocks core_clk] -to [get_clocks sys_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks sys_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks core_clk] -to [get_clocks sys_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional operation: the clock roots take their own pads, the reset
# synchronizers are in the path and the scan muxes pass functional data.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: clock gates follow their enables, scan flops take D.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board edges
set_input_transition 1.0 [all_inputs]
set_input_transition 0.5 [get_ports {core_clk sys_clk}]

# ADC lanes
set_input_delay -clock sys_clk -max 12.0 [get_ports {adc*_data[*]}]
set_input_delay -clock sys_clk -min 2.0 [get_ports {adc*_data[*]}]

# Command line
set_input_delay -clock sys_clk -max 10.0 [get_ports cmd_in]
set_input_delay -clock sys_clk -min 0.0 [get_ports cmd_in]

# Bus token in
set_input_delay -clock sys_clk -max 13.0 [get_ports tok_in]
set_input_delay -clock sys_clk -min 0.0 [get_ports tok_in]

# Readout bus, token out and busy
set readout [get_ports {out_data[*] out_valid out_sof tok_out busy}]
set_load 10.0 $readout
set_output_delay -clock sys_clk -max 13.0 $readout
set_output_delay -clock sys_clk -min 0.0 $readout

# Reset pads
# The resets are asynchronous, and each pad reaches only the first stage of
# its synchronizer. We bound that path so that an assertion is seen at the
# next edge of the faster clock, and drop its hold check, since the pad has
# no clock.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage1_n*/D]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage1_n*/D]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports sys_rst_n] -to [get_pins u_sys_rst_sync.stage1_n*/D]
set_false_path -hold -from [get_ports sys_rst_n] -to [get_pins u_sys_rst_sync.stage1_n*/D]

# Chip address strap
# chip_id is fixed on the board and is read once after a reset of at least
# eight sys_clk cycles, so it has no clock and no hold check. A bound under
# one sys_clk period keeps its wires in check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {chip_id[*]}]
set_false_path -hold -from [get_ports {chip_id[*]}]
