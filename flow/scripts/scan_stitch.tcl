source [file dirname [info script]]/load.tcl
load_stage 3_1_place_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
# Registers by the clock that reaches them, through the clock gates, SRAMs aside
set domain [dict create]
set data_pin [dict create]
foreach clock {clk bc_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[dict exists $domain $inst]} {
      error "[$inst getName] is clocked by both clocks"
    }
    dict set domain $inst $clock
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} { dict set data_pin $inst $pin }
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain $inst]} {
    error "scan flop [$inst getName] is clocked by neither clock"
  }
}

# SYNCHRONIZERS
# A first stage samples a register of the other domain or an asynchronous reset pin, and feeds
# only the data input of its second stage. It goes into its chain right before its second
# stage, so that the chain never ends on it and its output feeds only that one flop.
set async_inputs {rst_n bc_rst_n}
set second_of [dict create]
dict for {inst clock} $domain {
  set foreign 0
  foreach start [get_fanin -to [dict get $data_pin $inst] -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      if {[get_name $start] in $async_inputs} { set foreign 1 }
    } else {
      set source [sta::sta_to_db_inst [$start instance]]
      if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
        set foreign 1
      }
    }
  }
  if {!$foreign} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  # Registers that take FIFO words from the other domain feed more than one flop, and are no
  # synchronizers
  if {[llength $loads] != 1} continue
  set second [[lindex $loads 0] getInst]
  if {[[lindex $loads 0] getMTerm] ne [[$second getMaster] findMTerm D] ||
      ![dict exists $domain $second] || [dict get $domain $second] ne $clock} continue
  dict set second_of $inst $second
}
puts "[dict size $second_of] synchronizer first stages"

# CHAINS
# Chains 0 to 6 take the clk flops in seven strips of equal count from west to east, chain 7
# the bc_clk flops. Each strip is walked north along its west half and back south along its
# east half, in bands swept alternately east and west, so both ends lie near the south pins.
set clk_chains 7
set band [expr {20.0 * $dbu}]

proc place_of {inst} {
  lassign [$inst getLocation] x y
  set box [[$inst getMaster] getWidth]
  return [list [expr {$x + $box / 2}] $y]
}

proc walk {units upward} {
  global band
  set keyed {}
  foreach unit $units {
    lassign [place_of [lindex $unit 0]] x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {($row % 2) == ($upward ? 0 : 1) ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

proc strip_order {units} {
  set units [lsort -command {apply {{a b} {
    expr {[lindex [place_of [lindex $a 0]] 0] - [lindex [place_of [lindex $b 0]] 0]}
  }}} $units]
  set half [expr {[llength $units] / 2}]
  return [concat [walk [lrange $units 0 [expr {$half - 1}]] 1] [walk [lrange $units $half end] 0]]
}

set units [dict create clk {} bc_clk {}]
set seconds [dict values $second_of]
dict for {inst clock} $domain {
  if {$inst in $seconds} continue
  set unit [list $inst]
  if {[dict exists $second_of $inst]} { lappend unit [dict get $second_of $inst] }
  dict lappend units $clock $unit
}

set chains {}
set clk_units [lsort -command {apply {{a b} {
  expr {[lindex [place_of [lindex $a 0]] 0] - [lindex [place_of [lindex $b 0]] 0]}
}}} [dict get $units clk]]
set total [llength [concat {*}$clk_units]]
set taken 0
set strip {}
foreach unit $clk_units {
  lappend strip $unit
  incr taken [llength $unit]
  if {$taken >= round(double($total) * ([llength $chains] + 1) / $clk_chains) && [llength $chains] < $clk_chains - 1} {
    lappend chains [strip_order $strip]
    set strip {}
  }
}
lappend chains [strip_order $strip]
lappend chains [strip_order [dict get $units bc_clk]]

# CHAIN ENDS
# A flop without a reset has its RESET_B on a tie cell. When a chain would end on one, its scan
# output is unknown after reset in functional mode, where the RTL holds it at 0. The register
# with a reset nearest to the old end, outside the synchronizers, leaves its place and ends the
# chain instead. It comes from the same chain where it has one, else from another chain of the
# same clock, whose own end stays.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no net at RESET_B" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 1
}

set in_synchronizer [dict create]
dict for {first second} $second_of {
  dict set in_synchronizer $first 1
  dict set in_synchronizer $second 1
}
set clk_chain_count [expr {[llength $chains] - 1}]
for {set target 0} {$target < [llength $chains]} {incr target} {
  set last [lindex $chains $target end]
  if {[has_reset $last]} continue
  lassign [place_of $last] last_x last_y
  set best {}
  set best_distance inf
  for {set source 0} {$source < [llength $chains]} {incr source} {
    if {($source < $clk_chain_count) != ($target < $clk_chain_count)} continue
    set index -1
    foreach inst [lrange [lindex $chains $source] 0 end-1] {
      incr index
      if {[dict exists $in_synchronizer $inst] || ![has_reset $inst]} continue
      lassign [place_of $inst] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$source != $target} { set distance [expr {$distance + 1e12}] }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $source $index]
      }
    }
  }
  if {$best eq ""} { error "chain $target ends on [$last getName], which has no reset, and no register of its clock can end it" }
  lassign $best source index
  set end [lindex $chains $source $index]
  puts "chain $target ended on [$last getName], which has no reset; [$end getName] of chain $source ends it,\
    [format %.1f [expr {fmod($best_distance, 1e12) / $dbu}]] um away"
  lset chains $source [lreplace [lindex $chains $source] $index $index]
  lset chains $target [concat [lindex $chains $target] [list $end]]
}

# STITCHING
# Each flop's scan input takes the previous flop's output net, the first one the chain's
# scan_in. The tie cell that held scan_out low in the netlist goes, and the port joins the
# last flop's output net.
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $port disconnect
  $port connect $previous
  odb::dbNet_destroy $old
}

# REPORT
# One line a flop from scan_in to scan_out, with the instance named as in the netlist's escaped
# identifiers
set report [open $reports_dir/scan_chains.txt w]
puts $report "chain position instance"
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set position 0
  foreach inst $chain {
    puts $report "$index [incr position] [string map {\\ {}} [$inst getName]]"
  }
}
close $report
set lengths [lmap chain $chains { llength $chain }]
puts "chain lengths $lengths"
set summary [open $reports_dir/3_2_scan_stitch.txt w]
puts $summary "chains 0 to 7: $lengths flops"
puts $summary "[dict size $second_of] synchronizer first stages, each followed by its second stage"
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set end [lindex $chain end]
  if {![has_reset $end]} { error "chain $index still ends on [$end getName], which has no reset" }
  puts $summary "chain $index ends on [string map {\\ {}} [$end getName]], which has a reset"
}
close $summary

write_db $results_dir/3_2_scan_stitch.odb
