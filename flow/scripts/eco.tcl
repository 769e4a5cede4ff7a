source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_3_route_detail.odb {slow fast} routed_liberty
source $rules_dir/padding.tcl
source $rules_dir/layers.tcl
set_dont_use $placement_dont_use
set block [ord::get_db_block]

# PARASITICS
# From eco_extract.tcl, on the same database
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/5_4_eco_before_$corner.spef
}
read_mode_constraints
remove_fillers
set repair_log $reports_dir/5_4_eco.txt
file delete $repair_log
report_repair_step $repair_log "routed, extracted"

# STATE BEFORE
# Each net's pins and each cell's master and place, so that the nets that the repair changes
# can be found and routed again
source [file dirname [info script]]/eco_route.tcl
eco_record_state

# SLEW AT LOAD PINS
# A load pin whose limit lies below its driver's, such as an SRAM data input (0.60 ns) behind a
# hold delay cell some 300 um away, gets a buffer at the pin, which takes the long wire. This runs
# on the extracted wires and ahead of repair_design, which put its buffer at the driver, where
# the routed wire gave 1.27 ns at sign-off.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)" $line]} {
      lappend pins [lindex $line 0]
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin +Limit|-+$)} [string trim $line]]} {
      error "slew report line not understood: $line"
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "slew report lists [llength $pins] pins, the count is [sta::max_slew_violation_count]"
  }
  return $pins
}
# An SRAM input above 80% of its limit at the slow corner (0.5952 ns in its Liberty view) gets a
# buffer as well, since the nets that the repair changes are timed on estimated wires
set sram_pin_slew_limit 0.5952
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == input"] {
  if {[get_property $pin slew_max] > 0.8 * $sram_pin_slew_limit} { lappend sram_pins [get_full_name $pin] }
}
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
foreach name [lsort -unique [concat [slew_violators] $sram_pins]] {
  set pin [get_pins -quiet $name]
  set iterm [expr {[llength $pin] ? [sta::sta_to_db_pin $pin] : "NULL"}]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "slew miss at $name, which is no load pin"
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name slew_buffer_$slew_buffers -net_name slew_net_$slew_buffers
  incr slew_buffers
}
report_repair_step $repair_log "after $slew_buffers pin buffers"

# CAPACITANCE AT DRIVERS
# repair_design estimates the wires itself here (EST-0027) and left a capture flop driving 275 fF
# of routed wire to the bank mux, which sign-off read at 307.6 fF against 300. A driver above 80%
# of its limit on the routed wires therefore gets a buffer beside it that takes all its loads.
set cap_limits [dict create]
set liberty [open $slow_liberty]
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell \((\w+)\)} $line -> cell]} continue
  if {[regexp {^\s*pin \((\w+)\)} $line -> lib_pin]} continue
  if {[regexp {^\s*max_capacitance : ([0-9.]+);} $line -> limit]} { dict set cap_limits $cell/$lib_pin $limit }
}
close $liberty
set slow_scene [sta::find_scene slow]
set cap_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set key [$master getName]/[[$iterm getMTerm] getName]
    set limit [expr {[dict exists $cap_limits $key] ? [dict get $cap_limits $key] : 0.3}]
    set net [sta::find_net [string map {\\ {}} [[$iterm getNet] getName]]]
    if {$net eq "NULL" || $net eq ""} { error "no timing net for [[$iterm getNet] getName]" }
    set load [expr {[$net capacitance $slow_scene max] * 1e12}]
    if {$load <= 0.8 * $limit} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [expr {$load > 0.45 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] -net [get_full_name $net] \
      -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name cap_buffer_$cap_buffers -net_name cap_net_$cap_buffers
    puts [format "cap buffer %d on %s, %.1f fF against %.0f" $cap_buffers [get_full_name $net] [expr {$load * 1e3}] [expr {$limit * 1e3}]]
    incr cap_buffers
  }
}
report_repair_step $repair_log "after $cap_buffers driver buffers"

# REPAIR
# Hold takes the kit's delay cells. The nets that a repair adds are timed on estimated wires,
# which read a fanout buffer's routed load 11% low (321.6 fF against 300 at sign-off). New
# buffers therefore start at sg13g2_buf_2, with twice that limit, slew and capacitance keep a 20%
# margin, and the design repair runs again after the setup repair, which adds drivers of its own.
# The setup margin covers the rerouted nets.
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20
report_repair_step $repair_log "after design repair"
repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100
report_repair_step $repair_log "after setup repair"
repair_design -slew_margin 20 -cap_margin 20
report_repair_step $repair_log "after second design repair"
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
report_repair_step $repair_log "after hold repair"

# PLACEMENT AND ROUTE
# New and resized cells are legalized around the others, and the touched nets routed again
set touched [eco_touched_nets [eco_legalize] $repair_log]
if {[llength $touched]} {
  eco_route $touched $reports_dir/5_4_eco_congestion.rpt $reports_dir/5_4_eco_drc.rpt
}

# Antennas are repaired in a session of their own (eco_antenna.tcl): repair_antennas after the
# incremental global route of this session stopped the tool with signal 11 in
# GlobalRouter::addDirtyNet.

write_db $results_dir/5_4_eco.odb
