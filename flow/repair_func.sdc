# Operation for the flow's repairs: sign-off's constraints, pad inputs at the tree's cap

source $::env(FUNC_SDC_FILE)

# Pad inputs
# Their hold is repaired as if each tree were at its 3.5 ns cap, 0.5 ns
# over the plan's 3.0 ns, so that a later tree change does not open it
# again.
set_input_delay -clock sys_clk -min 1.5 [get_ports {adc*_data[*]}]
set_input_delay -clock sys_clk -min -0.5 [get_ports {cmd_in tok_in}]

# SRAM inputs
# Hold into the SRAMs read up to 0.1 ns worse on the extracted layout at
# the fast corner than on the flow's global-route estimate, so their
# clock pins are repaired with 0.1 ns more hold uncertainty.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "is_clock == true"]
set_clock_uncertainty -hold 0.15 $sram_clock_pins
