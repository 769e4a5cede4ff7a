# Shared by the routed ECO sessions (eco.tcl, eco_fanout.tcl): the state of the database before
# an edit, the legalization of only the new and resized cells, and the routing of only the nets
# that the edit touched.

# Each net's pins
proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# STATE BEFORE
# Each net's pins and each cell's master and place, in ::eco_before_nets and ::eco_before_cells
proc eco_record_state {} {
  set block [ord::get_db_block]
  set ::eco_before_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_before_nets [$net getName] [eco_net_pins $net]
  }
  set ::eco_before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
}

# PLACEMENT
# Only new and resized cells move. Every other placed cell is held while they are legalized.
# Returns the new and resized cells.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before_cells $name]} {
      lassign [dict get $::eco_before_cells $name] master location status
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
    if {[dict exists $::eco_before_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $::eco_before_cells $name] 2]
    }
  }
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  return $changed_cells
}

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or a cell on it moved or changed master. A line of
# counts goes to the log; a clock trunk among the nets is an error.
proc eco_touched_nets {changed_cells log} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst $changed_cells {
    dict set moved [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before_cells $name] && [lindex [dict get $::eco_before_cells $name] 1] ne [$inst getLocation]} {
      dict set moved $name 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $::eco_before_nets $name] || [dict get $::eco_before_nets $name] ne [eco_net_pins $net]}]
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
  set out [open $log a]
  puts $out "[llength $changed_cells] cells new or resized, [llength $touched] nets routed again, $trunk_touched clock trunks among them"
  close $out
  if {$trunk_touched} {
    error "the repair changed $trunk_touched clock trunk nets, which only the trunk route may route"
  }
  return $touched
}

# ROUTE
# The touched nets lose their wires and get new guides. The other nets keep their wires and the
# guides of the detailed route, so that the router can move them where a new cell needs room;
# without guides they stayed fixed and two violations never cleared. The clock trunks lose their
# guides, which holds them on the trunk layers as routed.
proc eco_route {touched congestion_report drc_report} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[is_trunk_net $net]} { $net clearGuides }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
  }
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The touched nets stay below TopMetal1. The router alone sees no other net, and a net that it
  # put on TopMetal1 over an SRAM broke the spacing to a wire there, which the detailed router's
  # own check missed.
  set_routing_layers -signal Metal2-Metal5 -clock [join $::trunk_layers -]
  foreach net $touched {
    grt::add_net_to_route $net
  }
  global_route -verbose -congestion_report_file $congestion_report
  # The detailed router takes its layer range from here too, and the other nets' guides reach
  # TopMetal1 (DRT-0155 otherwise)
  uplevel #0 [list source $::rules_dir/layers.tcl]
  detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
  global_connect
}
