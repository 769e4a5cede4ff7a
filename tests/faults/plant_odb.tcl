source [file dirname [info script]]/../../flow/scripts/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FAULT_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set fault $::env(FAULT)
set expect {}

proc um {value} {
  expr {$value / double($::dbu)}
}
proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Metal length of a wire on one layer, counted between consecutive route points
proc layer_length {wire name} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
  set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set length 0
  set layer ""
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $paths} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_VWIRE} {
      set layer ""
      set previous {}
    } elseif {$op in $vias} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous] && $layer eq $name} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

switch $fault {
  reserved_wire {
    # A signal wire along the middle reserved Metal5 line, 20 um long, on a net of its own
    source $rules_dir/reserved.tcl
    set layer [$tech findLayer $reserved_layer]
    set first [expr {[$die yMin] + [dbu $reserved_first]}]
    set period [dbu $reserved_period]
    set lines [expr {([$die yMax] - [dbu $reserved_width] / 2 - $first) / $period + 1}]
    set y [expr {$first + $lines / 2 * $period}]
    set x1 [expr {[$die xMin] + [dbu 1000]}]
    set x2 [expr {$x1 + [dbu 20]}]
    set net [odb::dbNet_create $block planted_reserved_track]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y
    $encoder addPoint $x2 $y
    $encoder end

    set half [expr {[$layer getWidth] / 2}]
    set keep [expr {[$layer getWidth] > [dbu $reserved_wide_width] ? $reserved_keepout_wide : $reserved_keepout}]
    lappend expect "rule 1: FAIL" [format "violation: wire net planted_reserved_track at (%.3f, %.3f) (%.3f, %.3f), %.3f um wide, 0.000 um from the line at y = %.3f (keep-out %.2f)" \
      [um [expr {$x1 - $half}]] [um [expr {$y - $half}]] [um [expr {$x2 + $half}]] [um [expr {$y + $half}]] [um [$layer getWidth]] [um $y] $keep]
  }

  topmetal2 {
    # A 2.2 um VDD strap on TopMetal2, 100 um long, near the middle of the die
    source $rules_dir/layers.tcl
    set layer [$tech findLayer [lindex $free_layers 0]]
    set net [$block findNet VDD]
    set x1 [expr {[$die xMin] + [dbu 1000]}]
    set x2 [expr {$x1 + [dbu 100]}]
    set y1 [expr {[$die yMin] + [dbu 500]}]
    set y2 [expr {$y1 + [dbu 2.2]}]
    odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $layer $x1 $y1 $x2 $y2 STRIPE
    lappend expect "rule 2: FAIL" [format "violation: special wire net VDD on %s at (%.3f, %.3f) (%.3f, %.3f)" \
      [$layer getName] [um $x1] [um $y1] [um $x2] [um $y2]]
  }

  trunk_metal2 {
    # The first net from clk that drives a clock buffer and has no Metal2 length gets a 100 um
    # Metal2 segment at its driver
    set layer [$tech findLayer Metal2]
    set pending [list [[$block findBTerm clk] getNet]]
    set seen {}
    set chosen ""
    while {[llength $pending] && $chosen eq ""} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net in $seen} continue
      lappend seen $net
      set buffers 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        incr buffers
        lappend pending [[$inst findITerm X] getNet]
      }
      if {$buffers && [$net getWire] ne "NULL" && [layer_length [$net getWire] Metal2] == 0} {
        set chosen $net
      }
    }
    if {$chosen eq ""} {
      error "no buffered clock net without Metal2 found from clk"
    }
    set driver [$chosen getFirstOutput]
    if {$driver ne "NULL"} {
      set box [[$driver getInst] getBBox]
    } else {
      set box [[lindex [[$chosen get1stBTerm] getBPins] 0] getBBox]
    }
    set x [$box xMin]
    set y [$box yMin]
    set encoder [odb::dbWireEncoder]
    $encoder append [$chosen getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + [dbu 100]}]
    $encoder end
    lappend expect "rule 3: FAIL" "violation: trunk net [$chosen getName] has 100.00 um on Metal2"
  }

  padding {
    # The nearest cell right of a padded cell, within three sites and with only fill between,
    # is moved to abut it
    regexp {set padded_masters \{([^\}]*)\}} [read [set channel [open $rules_dir/padding.tcl]]][close $channel] -> padded_masters
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set chosen {}
    foreach y [lsort -integer [dict keys $rows]] {
      set cells [lsort -integer -index 0 [dict get $rows $y]]
      for {set i 0} {$i < [llength $cells] - 1 && ![llength $chosen]} {incr i} {
        lassign [lindex $cells $i] left_low left_high left
        if {[[$left getMaster] getName] ni $padded_masters} continue
        foreach item [lrange $cells [expr {$i + 1}] end] {
          lassign $item right_low right_high right
          set master [[$right getMaster] getName]
          if {$master in $fill_cells} continue
          if {$master ni $padded_masters && [$right getPlacementStatus] eq "PLACED" &&
              $right_low - $left_high >= $site && $right_low - $left_high <= 3 * $site} {
            set chosen [list $left $right $left_low $y]
          }
          break
        }
      }
      if {[llength $chosen]} break
    }
    if {![llength $chosen]} {
      error "no padded cell with a movable neighbour found"
    }
    lassign $chosen left right left_low y
    $right setLocation [[$left getBBox] xMax] $y
    if {[[$right getBBox] xMin] != [[$left getBBox] xMax]} {
      error "[$right getName] did not move against [$left getName]"
    }
    lappend expect "rule 4: FAIL" "0 unplaced, 1 violations:" [format "violation: %s at (%.3f, %.3f): %s starts 0.00 um from its right edge" \
      [$left getName] [um $left_low] [um $y] [$right getName]]
  }

  macro {
    # The lowest SRAM of the west stack moves 20 um east, off the core edge
    set chosen ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $sram_master || [[$inst getBBox] xMin] > [$core xCenter]} continue
      if {$chosen eq "" || [[$inst getBBox] yMin] < [[$chosen getBBox] yMin]} { set chosen $inst }
    }
    set box [$chosen getBBox]
    set status [$chosen getPlacementStatus]
    $chosen setPlacementStatus PLACED
    $chosen setLocation [expr {[$box xMin] + [dbu 20]}] [$box yMin]
    $chosen setPlacementStatus $status
    lappend expect "FAIL: [$chosen getName] is not flush with the west or east core edge"
  }

  pin_side {
    # in_valid leaves the north edge for the south one, same layer and size
    set bterm [$block findBTerm in_valid]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$die xMin] + [$die xMax]) / 2 + [dbu 200]}]
    place_pin -pin_name in_valid -layer [[$box getTechLayer] getName] -location [list [um $x] [um [expr {[$die yMin] + [$box getDY] / 2}]]] \
      -pin_size [list [um [$box getDX]] [um [$box getDY]]]
    set moved [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$moved yMin] != [$die yMin]} {
      error "in_valid did not move to the south edge: [$moved xMin] [$moved yMin] [$moved xMax] [$moved yMax]"
    }
    lappend expect "FAIL: port in_valid is on the south edge, not the north one"
  }

  pin_moved {
    # in_valid moves two tracks east along the north edge, still short of in_data[0]. The box
    # is moved in place, so its old position is kept first.
    set bterm [$block findBTerm in_valid]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set top [$box yMax]
    set x [expr {$old_x + [dbu 0.96]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    place_pin -pin_name in_valid -layer [[$box getTechLayer] getName] -location [list [um $x] [um $y]] \
      -pin_size [list [um [$box getDX]] [um [$box getDY]]]
    set moved [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set moved_x [expr {([$moved xMin] + [$moved xMax]) / 2}]
    if {$moved_x != $x || [$moved yMax] != $top} {
      error "in_valid did not move to x [um $x] on the north edge: [$moved xMin] [$moved yMin] [$moved xMax] [$moved yMax]"
    }
    lappend expect [format "pin check: in_valid x (um) is %.3f in doc/integration.rst, %.3f in " [um $old_x] [um $moved_x]] \
      "pin check: FAIL, 1 difference between "
  }

  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_OUT)
set channel [open $::env(FAULT_EXPECT) w]
puts $channel [join $expect "\n"]
close $channel
puts "planted $fault in $::env(FAULT_OUT)"
foreach line $expect {
  puts "  expect: $line"
}
