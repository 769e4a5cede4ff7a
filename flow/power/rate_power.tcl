set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set database $::env(POWER_DB)
set parasitics $::env(POWER_SPEF)
set sdc $::env(POWER_SDC)
set period $::env(POWER_PERIOD_NS)
set trace $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set report_dir $::env(POWER_REPORTS)
set_thread_count $::env(POWER_THREADS)

# TYPICAL CORNER
# The cell views are the flow platform's copy, which the sign-off reads for its own power figure
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram_master.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_views/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_db $database

# PARASITICS
# Placement estimates serve only while no routed database exists, and say so in the report.
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "power parasitics: estimated from placement"
} else {
  read_spef $parasitics
  puts "power parasitics: $parasitics"
}

# CONSTRAINTS
# Pins of the ungated clock tree take their activity from the clock and not from the trace,
# so clk is set to the period that the bench ran at.
set ::clock_tree_built 1
read_sdc $sdc
set sdc_period [get_property [get_clocks clk] period]
if {abs($sdc_period - $period) > 1e-6} {
  create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
}
set_propagated_clock [all_clocks]
puts [format "power clock: clk %.3f ns in %s, %.3f ns used" $sdc_period $sdc [get_property [get_clocks clk] period]]

# ACTIVITY
read_vcd -scope $scope $trace
report_activity_annotation > $report_dir/activity.txt
report_activity_annotation -report_unannotated > $report_dir/unannotated.txt

# POWER
report_power -digits 6 > $report_dir/power.txt
report_power -format json -digits 6 > $report_dir/power.json
puts "power report: $report_dir/power.txt"
