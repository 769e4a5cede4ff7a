source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name bc_clk -period 26.667 [get_ports bc_clk]
set_clock_uncertainty -setup 0.8 [get_clocks bc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks bc_clk]

# MODE
# The 7.2 GBd rate runs the functional mode with clk at 150 MHz. It holds the scan shift enable
# and the test mode low, so registers take their functional inputs and the resets come through
# their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT BUDGETS
# Each clk port keeps the share of the period that it has at 6.4 GBd, because the logic on the
# far side runs at the same rate: ingress 40%, video bus 50%, PHY 36%, management read port 50%.
# The back channel keeps its own clock and budget.
set clk_period [get_property [get_clocks clk] period]
set ingress_budget [expr {0.40 * $clk_period}]
set video_budget [expr {0.50 * $clk_period}]
set phy_budget [expr {0.36 * $clk_period}]
set register_port_budget [expr {0.50 * $clk_period}]
set back_channel_budget 12.0
source [file join [file dirname [info script]] mfec_ports.sdc]

# RESET AND CROSSING BOUNDS
# One clk period: a reset edge reaches its synchronizer, and a Gray pointer bit its first
# synchronizer stage, within one cycle of the receiving clock.
set reset_bound 6.667
set crossing_bound 6.667
source [file join [file dirname [info script]] mfec_bounds.sdc]

# SCAN PORTS
# The scan ports keep the half-period budgets on their chain's clock that shift mode gives them.
# scan_out carries the last register of each chain to the tester, and nothing outside samples it
# in functional mode, so its paths are false here.
set scan_clk_ins [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {$clk_period / 2}] $scan_clk_ins
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_ins
set_output_delay {*}$clk_outside -max [expr {$clk_period / 2}] $scan_clk_outs
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_outs
set bc_period [get_property [get_clocks bc_clk] period]
set_input_delay {*}$bc_outside -max [expr {$bc_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$bc_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bc_outside -max [expr {$bc_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$bc_outside -min 0.0 [get_ports {scan_out[7]}]
set_false_path -to [get_ports {scan_out[*]}]
