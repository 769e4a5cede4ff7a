source flow/scripts/load.tcl
set ::clock_tree_built 1

# ROUTED PATCH
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_liberty
read_liberty $sram_slow_liberty
read_db $results_dir/$::env(ECO_ANTENNA_IN)
source $rules_dir/padding.tcl
source $rules_dir/layers.tcl
set block [ord::get_db_block]

# DIODES
# Repair in a routing session of the patched database crashed the router, so it runs in a
# session of its own, with every other cell locked while the diodes are legalized
set report $reports_dir/[file rootname $::env(ECO_ANTENNA_OUT)]_antenna.txt
set violations [check_antennas -report_file $report]
puts "antenna: $violations violations before repair"
if {$violations > 0} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route -output_drc $reports_dir/[file rootname $::env(ECO_ANTENNA_OUT)]_drc.rpt -save_guide_updates -verbose 1
  global_connect
  set violations [check_antennas -report_file $report]
}
puts "antenna: $violations violations after repair"
if {$violations > 0} { error "$violations antenna violations remain" }
write_db $results_dir/$::env(ECO_ANTENNA_OUT)
