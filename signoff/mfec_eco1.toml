include = ["signoff/mfec_eco1.limits.toml", "signoff/mfec_eco1.frozen.toml"]
design = "eco/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/flow/results/1_synth.v"
odb = "build/eco1/flow/results/6_final.odb"
gds = "build/eco1/flow/results/6_final.gds"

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

# MANAGEMENT READ PORT
[[timing.port]]
name = ["reg_addr", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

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
modes = ["func"]
reason = "the reset pin is asynchronous; reset_sync asserts and releases the clk domain's reset on clk"

[[crossing]]
scheme = "reset"
from = ["bc_rst_n"]
to = ["u_bc_reset.first"]
modes = ["func"]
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


# ECO
# The layout starts from the frozen level's final database. signoff/mfec_eco1.frozen.toml holds
# the [frozen] table, with the cells that the ECO removed or moved and the clock sinks it added.
# The synthesized difference (eco/eco1/netlist_patch.py, build/eco1/diff/summary.json) gives 16
# new flops and 167 cone cells with 167 nets. The cones stop at 49 frozen nets proven equal by
# SAT and at 59 register outputs, 108 frozen nets that gain loads, and 42 frozen cells feed only
# the 16 changed register inputs. The targets count each of those: a frozen net that gains loads
# may need one fanout buffer, and every net of a cell made or removed and every net that gains a
# load is routed again; the factor 2 on nets leaves room for the scan chain and the neighbours
# that the router moves. Repair adds buffers and diodes to both sides.
[[goal]]
figure = "cells_added"
max = 363                          # 1.25 x (167 + 16 + 108)

[[goal]]
figure = "cells_removed"
max = 52                           # 1.25 x 42

[[goal]]
figure = "cells_moved"
max = 0                            # frozen cells are locked

[[goal]]
figure = "nets_rerouted"
max = 666                          # 2 x (167 + 16 + 108 + 42)
