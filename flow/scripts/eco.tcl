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
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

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

# PLACEMENT
# Only new and resized cells move. Every other placed cell is held while they are legalized.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location status
    if {$master eq [[$inst getMaster] getName]} {
      if {$status eq "PLACED"} { $inst setPlacementStatus FIRM }
      continue
    }
  }
  lappend changed_cells $inst
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $before_cells $name] 2]
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or a cell on it moved or changed master
set moved {}
foreach inst $changed_cells {
  dict set moved [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} { lappend touched $net }
}
set trunk_touched 0
foreach net $touched {
  if {[is_trunk_net $net]} { incr trunk_touched }
}
puts "[llength $changed_cells] cells new or resized, [dict size $moved] moved or changed, [llength $touched] nets to route again, $trunk_touched of them clock trunks"
set out [open $repair_log a]
puts $out "[llength $changed_cells] cells new or resized, [llength $touched] nets routed again, $trunk_touched clock trunks among them"
close $out
if {$trunk_touched} {
  error "the repair changed $trunk_touched clock trunk nets, which only the trunk route may route"
}

# ROUTE
# The touched nets lose their wires and get new guides. The other nets keep their wires and the
# guides of the detailed route, so that the router can move them where a new cell needs room;
# without guides they stayed fixed and two violations never cleared. The clock trunks lose their
# guides, which holds them on the trunk layers as routed.
if {[llength $touched]} {
  foreach net [$block getNets] {
    if {[is_trunk_net $net]} { $net clearGuides }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
  }
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The touched nets stay below TopMetal1. The router alone sees no other net, and a net that it
  # put on TopMetal1 over an SRAM broke the spacing to a wire there, which the detailed router's
  # own check missed.
  set_routing_layers -signal Metal2-Metal5 -clock [join $trunk_layers -]
  foreach net $touched {
    grt::add_net_to_route $net
  }
  global_route -verbose -congestion_report_file $reports_dir/5_4_eco_congestion.rpt
  # The detailed router takes its layer range from here too, and the other nets' guides reach
  # TopMetal1 (DRT-0155 otherwise)
  source $rules_dir/layers.tcl
  detailed_route -output_drc $reports_dir/5_4_eco_drc.rpt -save_guide_updates -verbose 1
  global_connect
}

# Antennas are repaired in a session of their own (eco_antenna.tcl): repair_antennas after the
# incremental global route of this session stopped the tool with signal 11 in
# GlobalRouter::addDirtyNet.

write_db $results_dir/5_4_eco.odb
