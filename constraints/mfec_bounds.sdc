# RESETS
# Each reset pin is asynchronous to its clock and enters through a two-flop synchronizer (or, in
# test mode, straight to the clears). Its wire is bounded to the mode's reset bound instead of
# being timed. The zero input delays only give the synchronizers' first stages a launching clock,
# so that they count as constrained endpoints. The bound ends at register pins, so that a pin
# where case analysis or an antenna diode ends the path is no excepted endpoint.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$bc_outside 0.0 [get_ports bc_rst_n]
set reset_pins [get_ports {rst_n bc_rst_n}]
set reset_ends [concat [all_registers -data_pins] [all_registers -async_pins]]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins -to $reset_ends
set_false_path -hold -from $reset_pins -to $reset_ends

# CLOCK DOMAIN CROSSINGS
# clk and bc_clk are asynchronous. Gray pointers and reset status cross through two-flop
# synchronizers and FIFO words are read only once their pointer has been synchronized, so each
# crossing is bounded to the mode's crossing bound for pointer skew, and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks bc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks bc_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks bc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks bc_clk]
