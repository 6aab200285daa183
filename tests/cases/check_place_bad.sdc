# Placement check case: cfg_clk is missing and one query matches nothing
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 500 -clock clk [get_ports cap_*]
set_output_delay 500 -clock clk [get_ports no_such_port]
