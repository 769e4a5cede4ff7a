source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb {slow fast}
source $rules_dir/padding.tcl
source $rules_dir/layers.tcl
set_dont_use $placement_dont_use
estimate_parasitics -placement
read_mode_constraints

# NETS
# A clock net that drives a buffer or a clock gate is a trunk and may use the trunk layers
# only. The global router would take a net that reaches a clock gate for a leaf, and it plans
# every net over all layers before it assigns them, so a trunk could cross an SRAM where only
# TopMetal1 runs upright. The next stage therefore routes the trunks alone, with the trunk layers
# only, after the other nets.
set block [ord::get_db_block]
set trunks {}
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set trunk 0
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1")} { set trunk 1 }
    }
  }
  if {$trunk} { lappend trunks $net } else { lappend others $net }
}
puts "[llength $trunks] clock trunk nets, [llength $others] other nets"

# GLOBAL ROUTE
# Metal2 and Metal3 keep room for pin access, which shortens detailed routing. Congestion stops
# the flow here, before detailed routing. The router gets 100 rounds of rip-up and reroute instead
# of 50: with the sized clock tree of release 1.3 it ended its 50th round with one GCell over by
# one track on Metal5, at the east channel mouth where the read data leave, and Metal5 at 25% of
# its capacity over the block.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net $others {
  grt::add_net_to_route $net
}
global_route -verbose -congestion_iterations 100 -congestion_report_file $reports_dir/5_1_congestion.rpt

# REPAIR ON THE ROUTER'S PARASITICS
# Placement estimates underrate nets that the tree stage stretched (read flops fixed at the SRAM
# pins, flops moved to their leaves) and the ring's write buses that run to all eight banks, so
# slew, capacitance and setup are repaired here on the global routes, with the placement
# stage's margins, and the touched nets are routed again incrementally. The clock trunks have no
# route yet; the tree is not changed here, and hold is repaired on extracted parasitics after
# detailed routing (eco.tcl).
set repair_log $reports_dir/5_1_repair.txt
file delete $repair_log
estimate_parasitics -global_routing
report_repair_step $repair_log "global route"
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repair_design.rpt
estimate_parasitics -global_routing
report_repair_step $repair_log "after repair_design"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_repair_step $repair_log "after repair_timing -setup"
check_placement -verbose
global_connect

# TIMING
# The clock trunks are not routed yet
report_corners $reports_dir/5_1_route_global_timing.txt

write_db $results_dir/5_1_route_global.odb
