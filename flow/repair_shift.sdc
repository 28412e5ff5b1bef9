# Scan shift for the flow's repairs: sign-off's constraints, tester inputs at the tree's cap

source $::env(SHIFT_SDC_FILE)

# Tester inputs
# As in operation, hold is repaired as if the trees were 0.5 ns longer,
# scan-in on adc{k}_data[0] included. The reset pads keep 0 ns: their
# path to the first synchronizer stage is also bounded at 5 ns in
# operation, which leaves no room for the extra delay.
set_input_delay -clock scan_clk -min -0.5 [get_ports {adc*_data[*] cmd_in tok_in chip_id[*]}]

# SRAM inputs
# Hold into the SRAMs read up to 0.1 ns worse on the extracted layout at
# the fast corner than on the flow's global-route estimate, so their
# clock pins are repaired with 0.1 ns more hold uncertainty.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "is_clock == true"]
set_clock_uncertainty -hold 0.15 $sram_clock_pins
