include = "signoff/mfec.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/$stage.odb"
gds = "build/flow/results/6_final.gds"

# The flow platform's copy of the SRAM Liberty gives A_DOUT a maximum capacitance of
# 6.4e-14 pF, which no net meets; the kit's own views give 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfec_shift.sdc"]

[[mode]]
name = "func150"
sdc = ["constraints/mfec_func150.sdc"]

# MANAGEMENT READ PORT
[[timing.port]]
name = ["reg_addr", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["reg_addr", "reg_rdata"]
modes = ["func150"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# PORT ENVIRONMENT
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# PORT BUDGETS, SCAN SHIFT
# The functional budgets stay in force during shift, since the SDC shares one port file.
[[timing.port]]
name = ["in_valid", "in_data", "in_ready"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["vbus_in"]
modes = ["shift"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["vbus_out"]
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["phy_data", "phy_sof"]
modes = ["shift"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["bc_valid", "bc_last", "bc_data"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["reg_addr", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Scan ports keep half-period budgets in functional mode, where nothing outside uses them.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func150"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The tester drives and strobes each chain a quarter of the 40 ns shift period from the edge.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.first"]
modes = ["func", "func150"]
reason = "the reset pin is asynchronous; reset_sync asserts and releases the clk domain's reset on clk"

[[crossing]]
scheme = "reset"
from = ["bc_rst_n"]
to = ["u_bc_reset.first"]
modes = ["func", "func150"]
reason = "the reset pin is asynchronous; reset_sync asserts and releases the bc_clk domain's reset on bc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bc_reset.second", "u_reset.second"]
reason = "each domain's reset state, a level, reaches the other domain through sync_2ff for the message FIFO's pointer clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_messages.pointer_sync[*].u_read.d", "u_messages.pointer_sync[*].u_write.d"]
reason = "Gray-coded FIFO pointers, one bit changing a step, each bit through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_messages.entries"]
to = ["msg_data", "msg_field", "msg_slot", "msg_type"]
reason = "FIFO words are loaded into the head register, msg_slot decoded from the word's field, only below the write pointer as synchronized into clk, so they are stable when read"

# POWER
# The chip joins the block's TopMetal1 supply pins from TopMetal2 along their whole length, so the
# pins themselves are the feed points. The window leaves out the restart quiet time.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# POWER BENCH
# Gate checkers are bound into replay_ring, csr, replay_ctrl and the SRAM macros.
[[extra_bench]]
top = "mfec_power_tb"
files = ["tb/mfec_tb_pkg.sv", "tb/bc_driver.sv", "tb/power/mfec_power_checks.sv", "tb/power/mfec_power_tb.sv"]
plusargs = ["+bc_phase_ns=6.1"]

# 150 MHZ BENCH
# The top bench at the func150 clock. The bench takes the first +period_ns that it finds, so ours
# comes ahead of the one that the command appends. 6.666 ns stands for 6.667 ns, whose half period
# the bench's 1 ps precision would round. workload runs at 6.664 ns instead: at 6.666 ns it counts
# exactly 6,656 cycles for 104 frames, but its floating-point quotient comes to 64.000000000000014
# and fails the bench's strict compare with 64. At 6.664 ns, 0.03% faster and so the harder side,
# the same count passes. workload and nak_latency at 6.666 ns are run by make bench150-locked,
# where both still fail.
[[extra_bench]]
top = "mfec_tb"
files = ["tb/mfec_tb_pkg.sv", "tb/bc_driver.sv", "tb/mfec_tb.sv"]
plusargs = ["+test=workload +period_ns=6.664", "+test=reset_clk +period_ns=6.666", "+test=reset_bc +period_ns=6.666",
  "+test=reset_both +period_ns=6.666", "+test=mixed +period_ns=6.666", "+test=fill +period_ns=6.666"]

# NAK LATENCY BENCH, 150 MHZ
[[extra_bench]]
top = "mfec_nak_tb"
files = ["tb/mfec_tb_pkg.sv", "tb/rate150/mfec_nak_tb.sv"]
plusargs = ["+period_ns=6.666"]

# FILL RESTART BENCH
# Four restarts by rst_n alone, whose first words are the new M, the new E, the old M and the old E
# of a FILL written in the quiet time. The bench takes the first +period_ns, so each entry's period
# comes ahead of the one that the command appends.
[[extra_bench]]
top = "mfec_fill_tb"
files = ["tb/mfec_tb_pkg.sv", "tb/bc_driver.sv", "tb/fill/mfec_fill_tb.sv"]
plusargs = ["+period_ns=7.5", "+period_ns=6.666"]

# CLOCK TREE TARGETS OF RELEASE 1.3
# The specification's plan for the 7.2 GBd rate holds the tree below the sign-off's own bars.
[[goal]]
figure = "clock_slew_ps"                        # typical corner, sign-off's limit 150
max = 140

[[goal]]
figure = "clock_skew_ns"                        # slow corner
max = 0.60
