source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name bc_clk -period 40.0 [get_ports bc_clk]
set_clock_uncertainty -setup 0.8 [get_clocks bc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks bc_clk]

# MODE
# Scan shift holds the shift enable and the test mode high, so every register takes its chain
# input, the clock gates stay open and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
# The functional ports keep the 6.4 GBd budgets during shift.
set ingress_budget 3.0
set video_budget 3.75
set phy_budget 2.7
set register_port_budget 3.75
set back_channel_budget 12.0
source [file join [file dirname [info script]] mfec_ports.sdc]

# RESET AND CROSSING BOUNDS
# The tester changes the reset pins with the chain inputs, 10 ns after an edge, and the test mode
# takes them past the synchronizers to every clear, so each clear must see the edge, with its
# recovery time, within the 30 ns left before the next edge. No chain crosses between the two
# clocks, which both shift at 40 ns, so the crossings are bounded to one shift period.
set reset_bound 30.0
set crossing_bound 40.0
source [file join [file dirname [info script]] mfec_bounds.sdc]

# SCAN PORTS
# The tester drives and strobes the chains a quarter of the 40 ns shift period away from the
# clock edge, which leaves the first and last register of each chain half a period. Chains 0 to 6
# shift on clk and chain 7 on bc_clk.
set clk_chain_ins [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_chain_ins
set_input_delay {*}$clk_outside -min 0.0 $clk_chain_ins
set_output_delay {*}$clk_outside -max 10.0 $clk_chain_outs
set_output_delay {*}$clk_outside -min 0.0 $clk_chain_outs

set_input_delay {*}$bc_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bc_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bc_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bc_outside -min 0.0 [get_ports {scan_out[7]}]
