source [file dirname [info script]]/load.tcl
load_stage 3_4_place_detail.odb {slow fast}
source $rules_dir/padding.tcl
source $rules_dir/layers.tcl
set_dont_use $placement_dont_use
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, early against the flops
# that capture their read data. They come off the clock net now and join those flops' leaves
# after the tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm A_CLK]
  set captures {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { lappend captures [$iterm getInst] }
    }
  }
  if {![llength $captures]} {
    error "no flop captures the read data of [$inst getName] at its pins"
  }
  lappend sram_clocks [list $pin $captures]
  $pin disconnect
}

# TREE
# The kit's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks, and the trunk
# from the south-centre clk pin is buffered every 100 um. The trunks get no wider spacing rule:
# with it they took three tracks each on Metal4 and Metal5 and overflowed the channel mouths.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# TRUNK NETS
# A clock net that drives a buffer or a clock gate is a trunk, routed on the trunk layers only,
# so it must drive trunk cells alone. The tree builder leaves a few flops on trunk nets; each
# moves to the leaf below that net nearest to it with room for another sink.
proc is_trunk_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"}
}
proc sinks {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc is_leaf {net} {
  foreach iterm [sinks $net] {
    if {[is_trunk_cell [$iterm getInst]]} { return 0 }
  }
  return 1
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [is_leaf $net]} continue
  set leaves {}
  set strays {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_trunk_cell $inst]} {
      # a gate's output is no candidate, since it would gate the flop
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [is_leaf [$output getNet]]} { lappend leaves [$output getNet] }
    } else {
      lappend strays $iterm
    }
  }
  set homeless {}
  foreach iterm $strays {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      if {[llength [sinks $leaf]] >= 8} continue
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend homeless $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  # Where every leaf below is full, the flops get a new leaf buffer of their own
  if {[llength $homeless]} {
    set master [[[lindex [lmap iterm [sinks $net] { expr {[is_trunk_cell [$iterm getInst]] ? $iterm : [continue]} }] 0] getInst] getMaster]
    set buffer [odb::dbInst_create $block $master "[$net getName]_leaf_buffer"]
    set leaf [odb::dbNet_create $block "[$net getName]_leaf"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set x 0
    set y 0
    foreach iterm $homeless {
      lassign [[$iterm getInst] getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
      $iterm disconnect
      $iterm connect $leaf
      incr moved
    }
    $buffer setLocation [expr {$x / [llength $homeless]}] [expr {$y / [llength $homeless]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "$moved flops moved from trunk nets to leaves"

# Each SRAM joins the leaf net of its capture flops with the fewest sinks. When every such leaf
# is full, a twin of the leaf's buffer on the same input net drives the SRAM alone. The capture
# flops may sit behind a clock gate, but the SRAM writes in every cycle, so it then takes a twin
# on the gate's input net.
proc gate_above {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} { return $inst }
    if {![string match sg13g2_buf_* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
foreach entry $sram_clocks {
  lassign $entry pin captures
  set best ""
  foreach flop $captures {
    set leaf [[$flop findITerm CLK] getNet]
    if {$best eq "" || [llength [sinks $leaf]] < [llength [sinks $best]]} { set best $leaf }
  }
  set gate [gate_above $best]
  if {$gate eq "" && [llength [sinks $best]] < 8} {
    $pin connect $best
    continue
  }
  set driver [[$best getFirstOutput] getInst]
  if {$gate ne ""} {
    set master [expr {[string match sg13g2_buf_* [[$driver getMaster] getName]] ? [$driver getMaster] : [[ord::get_db] findMaster sg13g2_buf_8]}]
    set source [[$gate findITerm CLK] getNet]
    set origin "clock gate [$gate getName]"
  } else {
    set master [$driver getMaster]
    set source [[$driver findITerm A] getNet]
    set origin [$driver getName]
  }
  set twin [odb::dbInst_create $block $master "[[$pin getInst] getName]_clock_buffer"]
  set twin_net [odb::dbNet_create $block "[[$pin getInst] getName]_clock"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $source
  [$twin findITerm X] connect $twin_net
  $pin connect $twin_net
  lassign [$pin getAvgXY] found x y
  $twin setLocation [expr {$x - [$master getWidth] / 2}] $y
  $twin setPlacementStatus PLACED
  puts "[[$pin getInst] getName] clocked by its own twin beside $origin"
}

# NET NAMES
# A SPEF round trip loses nets whose names hold escaped brackets, such as the clock nets of the
# FIFO entries, so every clock net gets a name without brackets
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  set plain [string map {\\ "" \[ _ \] _} $name]
  if {$plain ne $name} { $net rename $plain }
}

detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival of the built tree, so the mode's constraints are
# read again now.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

report_corners $reports_dir/4_cts_timing_before_repair.txt

# REPAIR
# The tree moved flops to their leaves and fixed the read flops at the SRAM pins after the
# placement repair, so slew and capacitance are repaired again here with the placement stage's
# margins. Long nets that the placement estimate underrates are repaired again after global
# routing, on the router's parasitics (route_global.tcl).
repair_design -slew_margin 20 -cap_margin 20
# Setup at the slow corner, hold at both, with margin for the routed parasitics
repair_timing -setup -setup_margin 0.1 -repair_tns 100
# Hold repair may use the kit's delay cells, which the earlier stages keep out of buffering
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# TRUNK CELLS CLEAR OF THE STRAPS
# A trunk cell's pins must rise straight to Metal4, which a Metal4 strap above them blocks, so
# every cell on a trunk net is moved sideways until its trunk pins clear each strap by a track.
# The cells are then held (FIRM) so that later legalization keeps them there.
set strap_spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal4" || [$box getDY] < [$box getDX]} continue
      lappend strap_spans [list [expr {[$box xMin] - 480}] [expr {[$box xMax] + 480}]]
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set trunk_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [is_leaf $net]} continue
  foreach iterm [$net getITerms] { dict lappend trunk_cells [$iterm getInst] $iterm }
}
proc strap_conflict {iterms offset} {
  foreach iterm $iterms {
    set box [$iterm getBBox]
    foreach span $::strap_spans {
      lassign $span low high
      if {[$box xMax] + $offset > $low && [$box xMin] + $offset < $high} { return 1 }
    }
  }
  return 0
}

# A moved cell is held at once, unless it would overlap a cell already held, and legalization
# then moves its other neighbours away. Legalization may push a free cell back, so the moves
# repeat on what is left.
set held {}
proc overlaps_held {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach other $::held {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {$x < [$box xMax] && [$box xMin] < $x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} { return 1 }
  }
  return 0
}
for {set round 1} {$round <= 6} {incr round} {
  set shifted 0
  dict for {inst iterms} $trunk_cells {
    if {![strap_conflict $iterms 0] || [$inst getPlacementStatus] eq "FIRM"} continue
    lassign [$inst getLocation] x y
    set new_x ""
    for {set sites 1} {$sites <= 30 && $new_x eq ""} {incr sites} {
      foreach offset [list [expr {-$sites * $site_width}] [expr {$sites * $site_width}]] {
        if {![strap_conflict $iterms $offset] && ![overlaps_held $inst [expr {$x + $offset}] $y]} {
          set new_x [expr {$x + $offset}]
          break
        }
      }
    }
    if {$new_x eq ""} continue
    $inst setLocation $new_x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr shifted
  }
  puts "round $round: $shifted of [dict size $trunk_cells] trunk cells moved clear of [llength $strap_spans] Metal4 straps"
  if {!$shifted} break
  detailed_placement
}
set left 0
dict for {inst iterms} $trunk_cells {
  if {[strap_conflict $iterms 0]} { incr left }
}
puts "$left trunk cells still have a trunk pin by a Metal4 strap"
dict for {inst iterms} $trunk_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
estimate_parasitics -placement

write_db $results_dir/4_cts.odb

# REPORTS
report_corners $reports_dir/4_cts_timing.txt
set clock_report $reports_dir/4_cts_clock.txt
source [file dirname [info script]]/../checks/clock_report.tcl
