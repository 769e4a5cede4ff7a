source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_4_eco.odb {slow fast} routed_liberty
source $rules_dir/padding.tcl
source $rules_dir/layers.tcl
source [file dirname [info script]]/eco_route.tcl
set_dont_use $placement_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log $reports_dir/5_4_eco_fanout.txt
file delete $log

# FANOUT AFTER THE ANTENNA REPAIR
# Each diode that the antenna repair adds is a load pin, and the sign-off counts it against the
# cells' fanout limit of 8. The design repair runs before the last antenna repair, whose diodes
# can take a net past that limit. A driver over its limit gets a buffer that takes the loads
# with the most setup slack, each with the diodes nearest to it, until the driver is within its
# limit; the buffer stands at their centre, so its net is short.
proc fanout_violators {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+-?\d+\s+\(VIOLATED\)$} $line -> pin limit fanout]} {
      lappend found [list $pin $limit $fanout]
    } elseif {$line ne "" && ![regexp {^(max fanout|Pin +Limit +Fanout +Slack|-+)$} $line]} {
      error "fanout report line not understood: $line"
    }
  }
  return $found
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { error "no location for [get_full_name $pin]" }
  return [list $x $y]
}

set violators [fanout_violators]
set out [open $log w]
puts $out "[llength $violators] drivers over their fanout limit after the antenna repair"
close $out
puts "[llength $violators] drivers over their fanout limit after the antenna repair"
if {![llength $violators]} {
  puts "nothing to repair; the database is unchanged"
  exit 0
}

# Slack here counts pin loads only, with no wires: it only ranks the loads of one net. An
# extraction in this session left wires that the detailed router then refused (DRT-1010), and
# estimate_parasitics stopped on the routed database (EST-0104).
eco_record_state
remove_fillers

set number 0
foreach violator $violators {
  lassign $violator name limit fanout
  set driver [get_pins $name]
  set net [get_nets -of_objects $driver]
  set diodes {}
  set gates {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} {
      lappend diodes $pin
    } else {
      lappend gates $pin
    }
  }
  if {[llength $diodes] + [llength $gates] != $fanout} {
    error "$name: [llength $diodes] diodes and [llength $gates] other loads, but a fanout of $fanout"
  }
  # Each diode goes with the load pin nearest to it
  set units [dict create]
  foreach gate $gates {
    dict set units [get_full_name $gate] [list $gate]
  }
  foreach diode $diodes {
    lassign [pin_location $diode] x y
    set best ""
    foreach gate $gates {
      lassign [pin_location $gate] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [get_full_name $gate]
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "$name drives only diodes" }
    dict lappend units $best $diode
  }
  set ranked {}
  foreach gate $gates {
    set slack [get_property $gate slack_max]
    if {$slack eq "INF" || $slack eq ""} { set slack 1e30 }
    lappend ranked [list $slack [get_full_name $gate]]
  }
  # Units move, most slack first, until the driver keeps at most its limit with the new buffer
  set moving {}
  set left $fanout
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$left + 1 <= $limit} break
    set unit [dict get $units [lindex $entry 1]]
    lappend moving {*}$unit
    incr left -[llength $unit]
  }
  if {$left + 1 > $limit || [llength $moving] > $limit} {
    error "$name: no split of its $fanout loads keeps both drivers within $limit"
  }
  set sum_x 0
  set sum_y 0
  foreach pin $moving {
    lassign [pin_location $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {double($sum_x) / [llength $moving] / $dbu}]
  set y [expr {double($sum_y) / [llength $moving] / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $net] -load_pins $moving \
    -location [list $x $y] -buffer_name fanout_buffer_$number -net_name fanout_net_$number
  set line [format "fanout buffer %d on %s (%s, fanout %d against %d): %d loads at %.1f %.1f um, worst slack moved %.3f ns" \
    $number [get_full_name $net] $name $fanout $limit [llength $moving] $x $y \
    [tcl::mathfunc::min {*}[lmap pin $moving { expr {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp" ? 1e30 : [get_property $pin slack_max]} }]]]
  puts $line
  set out [open $log a]
  puts $out $line
  close $out
  incr number
}
if {[llength [fanout_violators]]} {
  error "drivers over their fanout limit remain after the fanout buffers"
}

set touched [eco_touched_nets [eco_legalize] $log]
eco_route $touched $reports_dir/5_4_eco_fanout_congestion.rpt $reports_dir/5_4_eco_fanout_drc.rpt

# The new nets are short, and the antenna check must stay clean: a new violation stops the flow
# here rather than repairing diodes onto the nets again
set violations [check_antennas -report_file $reports_dir/5_4_eco_fanout_antenna.txt]
if {$violations > 0} {
  error "$violations antenna violations after the fanout buffers"
}
if {[llength [fanout_violators]]} {
  error "drivers over their fanout limit after routing the fanout buffers"
}
write_db $results_dir/5_4_eco.odb
