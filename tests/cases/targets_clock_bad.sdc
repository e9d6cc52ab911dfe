# Clock of the clock-tree target's bad case (ps)
create_clock -name mclk -period 1111 [get_ports mclk]
set_input_delay 100 -clock mclk [get_ports d]
set_output_delay 100 -clock mclk [get_ports q]
