source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_4_eco.odb {slow fast} routed_liberty
source $rules_dir/layers.tcl
set block [ord::get_db_block]

# SUPPLIES
# Diodes and fill added since the grid was built join it too
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE
# The database and the DEF are written before extraction, which drops the router's patches
write_db $results_dir/6_final.odb.new
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v

# PARASITICS
# The nominal SPEF, with the LEF's wire resistance, serves the hand-off views and power. The
# reports read the corners' own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -lef_res
write_spef $results_dir/6_final.spef
write_corner_spefs $results_dir/6_final
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/6_final_$corner.spef
}
read_mode_constraints

# REPORTS
report_corners $reports_dir/6_final_timing.txt
set clock_report $reports_dir/6_final_clock.txt
source [file dirname [info script]]/../checks/clock_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_electrical.txt
tee -file $reports_dir/6_final_area.txt report_design_area

# CLOCK TRUNK LAYERS
# Wire length by layer of every clock net that drives a buffer or a clock gate
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1")} {
      lappend trunks [$net getName]
      break
    }
  }
}
report_wire_length -net $trunks -detailed_route -verbose -file $reports_dir/6_final_clock_trunks.csv
set lengths [dict create]
set csv [open $reports_dir/6_final_clock_trunks.csv]
set header [gets $csv]
while {[gets $csv line] >= 0} {
  foreach name [lrange $header 5 end] value [lrange $line 5 end] {
    dict set lengths $name [expr {[dict exists $lengths $name] ? [dict get $lengths $name] + $value : $value}]
  }
}
close $csv
set out [open $reports_dir/6_final_clock_trunks.txt w]
puts $out "[llength $trunks] clock trunk nets, wire length by layer (um)"
dict for {layer length} $lengths {
  puts $out [format "%-14s %10.1f" $layer $length]
}
close $out

file rename -force $results_dir/6_final.odb.new $results_dir/6_final.odb
