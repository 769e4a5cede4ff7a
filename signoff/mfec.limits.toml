# Muskingum-FEC, level mfec (flat): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 stays free for the chip
top_supply_layer = "TopMetal1"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5                    # 133.33 MHz PHY word clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["bc_clk"]
modes = ["func"]
period_ns = 26.667                 # 37.5 MHz back-channel clock
uncertainty_ns = [0.0, 0.8]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz shift
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["bc_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.0, 0.8]

# CLOCKS, FUNCTIONAL MODE AT 150 MHZ (7.2 GBD LINK)
[[timing.clock]]
name = ["clk"]
modes = ["func150"]
period_ns = 6.667                  # 150 MHz PHY word clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["bc_clk"]
modes = ["func150"]
period_ns = 26.667                 # back channel unchanged
uncertainty_ns = [0.0, 0.8]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["in_valid", "in_data", "in_ready"]     # ingress, north
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["vbus_in"]                              # video bus in, west
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["vbus_out"]                             # video bus out, east
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["phy_data", "phy_sof"]                  # PHY, south
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["bc_valid", "bc_last", "bc_data"]      # back channel, south, on bc_clk
modes = ["func"]
input_ns = [0.0, 12.0]

# PORT BUDGETS, FUNCTIONAL MODE AT 150 MHZ: THE SAME SHARE OF THE PERIOD
[[timing.port]]
name = ["in_valid", "in_data", "in_ready"]     # ingress, north: 40%
modes = ["func150"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["vbus_in"]                              # video bus in, west: 50%
modes = ["func150"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["vbus_out"]                             # video bus out, east: 50%
modes = ["func150"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["phy_data", "phy_sof"]                  # PHY, south: 36%
modes = ["func150"]
output_pct = [0.0, 36.0]

[[timing.port]]
name = ["bc_valid", "bc_last", "bc_data"]      # back channel, south, on bc_clk
modes = ["func150"]
input_ns = [0.0, 12.0]

# THROUGHPUT AND FIXED LATENCIES
[[goal]]
figure = "bench_cycles_per_frame"               # FIGURE cycles_per_frame, workload run
max = 64.0

[[goal]]
figure = "bench_max_nak_latency_cycles"         # FIGURE nak_latency_cycles
max = 96

[[goal]]
figure = "bench_vbus_latency_cycles"            # FIGURE vbus_latency_cycles
min = 2
max = 2

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"                         # 2,113.92 x 1,058.40 um, 52% utilization of the frozen RTL
min = 2236000
max = 2238800

# WORKLOAD POWER, FROM RELEASE 1.2
[[goal]]
figure = "power_mw"                             # 10% below release 1.1 (74.66 mW)
max = 67.0

[power]
workload = "test=workload"                      # sustained traffic, no replay
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
mode = "func"
corner = "typ_1p20V_25C"
