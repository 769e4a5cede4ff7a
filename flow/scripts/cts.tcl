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
  # A leaf farther than the clustering diameter (60 um) is no candidate, since the wire to a far
  # leaf would set the block's worst clock slew
  set homeless {}
  foreach iterm $strays {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      if {[llength [sinks $leaf]] >= 8} continue
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance > 60000} continue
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
  # Where no leaf below has room near them, the flops get new leaf buffers of their own, one for
  # each group of at most 8 within the clustering diameter
  set groups {}
  foreach iterm $homeless {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {[llength $members] < 8 && abs($first_x - $x) + abs($first_y - $y) <= 60000} {
        lset groups $index 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $iterm]] }
  }
  if {[llength $groups]} {
    set master [[[lindex [lmap iterm [sinks $net] { expr {[is_trunk_cell [$iterm getInst]] ? $iterm : [continue]} }] 0] getInst] getMaster]
  }
  set number 0
  foreach group $groups {
    set members [lindex $group 2]
    set buffer [odb::dbInst_create $block $master "[$net getName]_leaf_buffer_$number"]
    set leaf [odb::dbNet_create $block "[$net getName]_leaf_$number"]
    incr number
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set x 0
    set y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
      $iterm disconnect
      $iterm connect $leaf
      incr moved
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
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

# CLOCK BUFFER SIZES
# The tree builder gives every leaf the same buffer and every root and delay stage an
# sg13g2_buf_16. Each clock buffer now takes the smallest size whose slew at its loads stays
# within the target at the slow corner, deepest buffers first, so that each one sees the input
# pins of the sizes below it. Leaves may go down to sg13g2_buf_2, and trunk buffers keep at least
# sg13g2_buf_4, because a trunk of small buffers adds insertion delay and with it derate.
# Typical slews are 0.60 to 0.66 of slow ones in release 1.2's routed tree, so 0.18 ns here is
# about 115 ps at the typical corner, against the plan's 140 ps.
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set trunk_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_target 0.18

proc output_net {inst} {
  get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}
proc net_loads {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}
proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} { return "" }
  return [get_cells -of_objects [lindex $drivers 0]]
}
proc is_clock_buffer {inst} {
  if {![string match sg13g2_buf_* [get_property $inst ref_name]]} { return 0 }
  expr {[[sta::sta_to_db_net [output_net $inst]] getSigType] eq "CLOCK"}
}
proc buffer_depth {inst} {
  set depth 0
  while {1} {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set driver [net_driver [get_nets -of_objects $input]]
    if {$driver eq "" || ![string match sg13g2_buf_* [get_property $driver ref_name]]} { return $depth }
    set inst $driver
    incr depth
  }
}
proc is_leaf_buffer {inst} {
  foreach pin [net_loads [output_net $inst]] {
    if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} { return 0 }
    if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} { return 0 }
  }
  return 1
}
proc load_slew {inst} {
  set slew 0.0
  foreach pin [net_loads [output_net $inst]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# The buffers on the clk port's own net keep their size: that net runs about 500 um from the
# south pin to the root, and the smaller gate of a sized-down root breaks its antenna ratio, whose
# repair then routes the net off the trunk layers.
proc on_port_net {inst} {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  expr {[net_driver [get_nets -of_objects $input]] eq ""}
}
# The tree builder's own delay stages (delaybuf_*) keep their size too, because it chose them for
# their delay: sized down, they clock their branches late and set the block's skew.
set clock_buffers {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_*" *] {
  if {[string match delaybuf_* [get_name $inst]]} continue
  if {[is_clock_buffer $inst] && ![on_port_net $inst]} { lappend clock_buffers [list [buffer_depth $inst] $inst] }
}
set resized {}
foreach entry [lsort -integer -decreasing -index 0 $clock_buffers] {
  set inst [lindex $entry 1]
  set before [get_property $inst ref_name]
  set db_inst [sta::sta_to_db_inst $inst]
  set sizes [expr {[is_leaf_buffer $inst] ? $leaf_sizes : $trunk_sizes}]
  foreach size $sizes {
    $db_inst swapMaster [[ord::get_db] findMaster $size]
    if {[load_slew $inst] <= $clock_slew_target} break
  }
  dict incr resized "$before -> [get_property $inst ref_name]"
}
dict for {change count} $resized {
  puts "clock buffers $change: $count"
}
estimate_parasitics -placement

# BRANCH DELAYS
# The tree builder balances the branches below clock gates against the ungated registers only
# coarsely, and in release 1.2 some gated branches came 0.5 ns ahead of the ungated mean. A branch
# that is early by more than the tolerance gets sg13g2_buf_2 stages in front of its gate until it
# meets the ungated mean at the slow corner.
set branch_tolerance 0.05
set branch_delay_cell sg13g2_buf_2
set branch_stages_max 12

proc gate_above {pin} {
  set net [get_nets -of_objects $pin]
  while {[set driver [net_driver $net]] ne ""} {
    set cell [get_property $driver ref_name]
    if {[string match sg13g2_*lgcp* $cell]} { return $driver }
    if {![string match sg13g2_buf_* $cell]} { return "" }
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  }
  return ""
}

set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set branches {}
dict for {pin corners} $arrivals {
  set gate [gate_above $pin]
  dict lappend branches $gate [dict get $corners slow]
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
set ungated_mean [mean [dict get $branches ""]]
puts [format "ungated registers: mean clock arrival %.3f ns at the slow corner" [expr {$ungated_mean * 1e9}]]

set stage 0
dict for {gate times} $branches {
  if {$gate eq ""} continue
  set early [expr {$ungated_mean - [mean $times]}]
  if {$early <= $branch_tolerance * 1e-9} continue
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { set clock_pin $pin }
  }
  set start [get_property $clock_pin arrival_max_rise]
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  set added 0
  while {$added < $branch_stages_max} {
    set name clock_branch_delay_$stage
    set buffer [insert_buffer -buffer_cell $branch_delay_cell -load_pins $clock_pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    incr stage
    incr added
    set gained [expr {([get_property $clock_pin arrival_max_rise] - $start) * 1e-9}]
    if {$gained >= $early - $branch_tolerance * 1e-9} break
  }
  puts [format "%s: %.3f ns early, %d stages add %.3f ns" [get_full_name $gate] [expr {$early * 1e9}] $added [expr {$gained * 1e9}]]
}

detailed_placement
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

# SPARE CELLS
# Added after the tree and its repair, so that the tree builder never sees the spare flops
source [file dirname [info script]]/spares.tcl
check_placement -verbose

write_db $results_dir/4_cts.odb

# REPORTS
report_corners $reports_dir/4_cts_timing.txt
set clock_report $reports_dir/4_cts_clock.txt
source [file dirname [info script]]/../checks/clock_report.tcl
