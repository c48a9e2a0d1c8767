# Constraints with a line that matches nothing

create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name pclk -period 1000 [get_ports pclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_false_path -to [get_pins u_no_such_unit/no_such_register/D]
