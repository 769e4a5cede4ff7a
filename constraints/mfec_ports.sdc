# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLK: INGRESS, NORTH
set clk_outside [at_mean_arrival clk]
set ingress [get_ports {in_valid in_data[*]}]
set_input_delay {*}$clk_outside -max $ingress_budget $ingress
set_input_delay {*}$clk_outside -min 0.0 $ingress
set_output_delay {*}$clk_outside -max $ingress_budget [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports in_ready]

# CLK: VIDEO BUS, WEST AND EAST
set_input_delay {*}$clk_outside -max $video_budget [get_ports {vbus_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {vbus_in[*]}]
set_output_delay {*}$clk_outside -max $video_budget [get_ports {vbus_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {vbus_out[*]}]

# CLK: PHY, SOUTH
set phy [get_ports {phy_data[*] phy_sof}]
set_output_delay {*}$clk_outside -max $phy_budget $phy
set_output_delay {*}$clk_outside -min 0.0 $phy

# CLK: MANAGEMENT READ PORT, SOUTH
set_input_delay {*}$clk_outside -max $register_port_budget [get_ports {reg_addr[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {reg_addr[*]}]
set_output_delay {*}$clk_outside -max $register_port_budget [get_ports {reg_rdata[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {reg_rdata[*]}]

# BC_CLK: BACK CHANNEL, SOUTH
set bc_outside [at_mean_arrival bc_clk]
set back_channel [get_ports {bc_valid bc_last bc_data[*]}]
set_input_delay {*}$bc_outside -max $back_channel_budget $back_channel
set_input_delay {*}$bc_outside -min 0.0 $back_channel
