# The functional constraints plus one that names a port the chip lacks; the flow checks must refuse it
source constraints/func.sdc
set_input_delay -clock sys_clk -max 5.0 [get_ports adc4_data*]
