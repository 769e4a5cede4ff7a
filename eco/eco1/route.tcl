# ROUTE OF THE TOUCHED NETS, WITH THE REST HELD
# A scratch session on the patched DEF. The touched nets are routed on Metal2 to Metal4, which
# leaves Metal5 and TopMetal1, which the abstract draws shape by shape, as they were.
# - An untouched net may move, on Metal2 to Metal4, where it passes within 5 um of a new cell or
#   2 um of a pin that the patch connected, unless it has a shape on Via4 or above or is a clock trunk. It
#   keeps its wires and the guides of the frozen route (guides.tcl), with those above Metal4
#   moved to Metal4.
# - Every other net becomes special, its wires fixed shapes of its own, so that the router does
#   not move it. The router's pin access does not always keep clear of these shapes: a touched
#   net's via at a pin under a held wire was the most common violation.
# - A held net that the router's remaining violations name is freed in the next round (eco1.mk
#   runs up to five), from the DEF again; one with wires on Via4 or above loses them and is
#   routed afresh below Metal5.
# splice_def.py then takes the wiring of each routed net whose shapes changed.
# With every untouched net special, the new cells' pins lay under held Metal2 wires: 1,175
# violations, 927 of them touched against held nets on Metal2, were left after nine iterations.
# With every untouched net below Metal5 free, the router routed them all again and left 55
# spacing violations between untouched nets all over the block after eight iterations.
# Held as regular nets without guides (in the database's own session), the nets with Metal5 wires
# had stayed fixed, but the router's pin access did not see them, and six Metal2 shorts against
# them never cleared.
source flow/scripts/load.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results_dir/eco1_placed.def
source $rules_dir/padding.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set log [open $reports_dir/eco1_route.txt w]
proc note {text} {
  global log
  puts $text
  puts $log $text
}

set touched [dict create]
set file [open $results_dir/eco1_touched.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the patched DEF" }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} { error "touched net $name is special or has wires" }
  dict set touched $name $net
}
close $file
if {[dict size $touched] == 0} { error "no touched net listed" }

# HELD NETS
# Each regular wire is decoded path by path into rectangles and vias. A segment reaches past each
# end point by its extension, half the width unless the point gives one; a patch (RECT) lies at
# its deltas from the last point.
set op_path $odb::dbWireDecoder_PATH
set op_junction $odb::dbWireDecoder_JUNCTION
set op_short $odb::dbWireDecoder_SHORT
set op_vwire $odb::dbWireDecoder_VWIRE
set op_point $odb::dbWireDecoder_POINT
set op_point_ext $odb::dbWireDecoder_POINT_EXT
set op_via $odb::dbWireDecoder_VIA
set op_tech_via $odb::dbWireDecoder_TECH_VIA
set op_rect $odb::dbWireDecoder_RECT
set op_iterm $odb::dbWireDecoder_ITERM
set op_bterm $odb::dbWireDecoder_BTERM
set op_rule $odb::dbWireDecoder_RULE
set op_end $odb::dbWireDecoder_END_DECODE

proc via_layers {via} {
  list [$via getBottomLayer] [$via getTopLayer]
}

# Returns the shapes of a wire: {rect layer x1 y1 x2 y2} and {via object x y}
proc wire_shapes {wire} {
  global op_path op_junction op_short op_vwire op_point op_point_ext op_via op_tech_via op_rect \
    op_iterm op_bterm op_rule op_end
  set shapes {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last ""
  while 1 {
    set op [$decoder next]
    if {$op == $op_end} break
    if {$op == $op_path || $op == $op_junction || $op == $op_short} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last ""
    } elseif {$op == $op_vwire} {
      error "[[$wire getNet] getName]: virtual wire not handled"
    } elseif {$op == $op_rule} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $op_point || $op == $op_point_ext} {
      if {$op == $op_point} {
        lassign [$decoder getPoint] x y
        set ext [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {$last ne ""} {
        lassign $last lx ly lext
        set half [expr {$width / 2}]
        if {$lx == $x && $ly == $y} {
          error "[[$wire getNet] getName]: zero-length segment at $x $y"
        } elseif {$ly == $y} {
          set x1 [expr {min($lx, $x)}]
          set x2 [expr {max($lx, $x)}]
          set e1 [expr {$lx < $x ? $lext : $ext}]
          set e2 [expr {$lx < $x ? $ext : $lext}]
          lappend shapes [list rect $layer [expr {$x1 - $e1}] [expr {$y - $half}] [expr {$x2 + $e2}] [expr {$y + $width - $half}]]
        } elseif {$lx == $x} {
          set y1 [expr {min($ly, $y)}]
          set y2 [expr {max($ly, $y)}]
          set e1 [expr {$ly < $y ? $lext : $ext}]
          set e2 [expr {$ly < $y ? $ext : $lext}]
          lappend shapes [list rect $layer [expr {$x - $half}] [expr {$y1 - $e1}] [expr {$x + $width - $half}] [expr {$y2 + $e2}]]
        } else {
          error "[[$wire getNet] getName]: diagonal segment from $lx $ly to $x $y"
        }
      }
      set last [list $x $y $ext]
    } elseif {$op == $op_via || $op == $op_tech_via} {
      if {$last eq ""} { error "[[$wire getNet] getName]: via without a point" }
      set via [expr {$op == $op_via ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      lappend shapes [list via $via $x $y]
      lassign [via_layers $via] bottom top
      if {[$layer getName] eq [$bottom getName]} {
        set layer $top
      } elseif {[$layer getName] eq [$top getName]} {
        set layer $bottom
      } else {
        error "[[$wire getNet] getName]: via [$via getName] does not touch [$layer getName]"
      }
      set width [$layer getWidth]
      set last [list $x $y [expr {$width / 2}]]
    } elseif {$op == $op_rect} {
      if {$last eq ""} { error "[[$wire getNet] getName]: patch without a point" }
      set id [$decoder getJunctionId]
      lassign $last x y
      lassign [lmap index {0 1 2 3} { $wire getData [expr {$id + $index}] }] dx1 dy1 dx2 dy2
      lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    } elseif {$op == $op_iterm || $op == $op_bterm} {
      continue
    } else {
      error "[[$wire getNet] getName]: wire opcode $op not handled"
    }
  }
  return $shapes
}

set dbu [$block getDbUnitsPerMicron]
report_wire_length -net [get_nets *] -detailed_route -verbose -file $reports_dir/eco1_route_held_lengths.csv
set measured [dict create]
set file [open $reports_dir/eco1_route_held_lengths.csv]
gets $file
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne "drt:"} { error "wire length line not understood: $line" }
  dict set measured [string map {\\ {}} [lindex $line 1]] [list [lindex $line 2] [lindex $line 4]]
}
close $file
# Nets freed in an earlier round of this route, since the router's violations named them
set extra [dict create]
if {[file exists $results_dir/eco1_route_free.txt]} {
  set file [open $results_dir/eco1_route_free.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} { error "net $name to free is not in the patched DEF" }
    dict set extra $name 1
  }
  close $file
}

# Places where an untouched net may move: new cells, bloated by 5 um, and the pins that the patch
# connected (eco1_changed_pins.txt), by 2 um, in bins of 20 um. The router routes every free net
# again, and about one in three moves. With all pins of the touched nets as places, 1,875 nets were
# free and 670 moved around a patch of 341 touched nets, 504 of them with no change within 5 um of
# a new cell: near frozen pins that kept their nets, whose access the held neighbours had left as
# it was. (New cells bloated by 2 um instead: 1,707 free, 681 moved after four rounds.)
set bin [expr {20 * $dbu}]
set hot [dict create]
proc add_hot {x1 y1 x2 y2} {
  global hot bin
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      dict lappend hot "$i,$j" [list $x1 $y1 $x2 $y2]
    }
  }
}
proc is_hot {x1 y1 x2 y2} {
  global hot bin
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $hot "$i,$j"]} continue
      foreach box [dict get $hot "$i,$j"] {
        lassign $box a b c d
        if {$x1 <= $c && $x2 >= $a && $y1 <= $d && $y2 >= $b} { return 1 }
      }
    }
  }
  return 0
}
set new_count 0
set file [open $results_dir/eco1_new_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "new cell $name is not in the patched DEF" }
  set box [$inst getBBox]
  set margin [expr {5 * $dbu}]
  add_hot [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  incr new_count
}
close $file
if {$new_count == 0} { error "no new cell listed" }
set pin_count 0
set file [open $results_dir/eco1_changed_pins.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "cell $inst_name of a changed pin is not in the patched DEF" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $touched [[$iterm getNet] getName]]} {
    error "changed pin $inst_name/$pin_name is not on a touched net"
  }
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {([$box yMin] + [$box yMax]) / 2}] }
  set margin [expr {2 * $dbu}]
  add_hot [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]
  incr pin_count
}
close $file
if {$pin_count == 0} { error "no changed pin listed" }

set held 0
set held_shapes 0
set free 0
set freed_high 0
set mismatched 0
set held_names [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [wire_shapes $wire]
  set high 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "rect"} {
      if {[[lindex $shape 1] getName] in {Metal5 TopMetal1}} { set high 1 }
    } elseif {[[[lindex $shape 1] getTopLayer] getName] in {Metal5 TopMetal1}} {
      set high 1
    }
  }
  if {[is_trunk_net $net]} {
    if {[dict exists $extra [$net getName]]} { error "clock trunk [$net getName] is listed to be freed" }
  } elseif {[dict exists $extra [$net getName]]} {
    # A freed net with wires on Via4 or above is routed afresh below Metal5, since the router
    # otherwise keeps its Metal5 wire and joins it with new vias
    incr free
    if {$high} {
      odb::dbWire_destroy $wire
      incr freed_high
    }
    continue
  } elseif {!$high} {
    set near 0
    foreach shape $shapes {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer x1 y1 x2 y2
        if {[is_hot $x1 $y1 $x2 $y2]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      incr free
      continue
    }
  }
  # The shapes must give the router's own wire length (each wire shape's length less its
  # width, as report_wire_length counts it) and via count, or the decoding is wrong
  set length 0
  set via_count 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x1 y1 x2 y2
      incr length [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
    } elseif {[lindex $shape 0] eq "via"} {
      incr via_count
    }
  }
  set key [string map {\\ {}} [$net getName]]
  if {![dict exists $measured $key]} { error "report_wire_length gave no line for [$net getName]" }
  lassign [dict get $measured $key] expected_length expected_vias
  if {abs($length / double($dbu) - $expected_length) > 0.015 || $via_count != $expected_vias} {
    incr mismatched
    if {$mismatched <= 10} {
      note "route: [$net getName] decoded to [expr {$length / double($dbu)}] um and $via_count vias, the router counts $expected_length um and $expected_vias"
    }
  }
  odb::dbWire_destroy $wire
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    } else {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    }
    incr held_shapes
  }
  $net setSpecial
  dict set held_names [$net getName] 1
  incr held
}
note "route: [dict size $touched] touched nets to route around $new_count new cells; $held nets held with $held_shapes shapes; $free nets free to move below Metal5, [dict size $extra] of them freed after a violation ($freed_high with wires on Via4 or above)"
if {$mismatched} { error "$mismatched held nets decoded to shapes that differ from their wires in length or vias" }

# ROUTE
# Metal2 to Metal4 for signals and clock leaves alike: no touched net is a clock trunk (patch.tcl).
# The guides come from guides.tcl, whose global route counted the other nets.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
# The held nets' guides are left out
set in [open $results_dir/eco1_all.guide]
set out [open $results_dir/eco1_route.guide w]
set keep 0
set guided 0
while {[gets $in line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set keep [expr {![dict exists $held_names $line]}]
    if {$keep} { incr guided }
  }
  if {$keep} {
    # A free net's guides above Metal4 follow the same path on Metal4
    if {[llength $line] == 5 && [lindex $line 4] in {Metal5 TopMetal1}} { set line [lreplace $line 4 4 Metal4] }
    puts $out $line
  }
}
close $in
close $out
note "route: $guided nets with guides"
read_guides $results_dir/eco1_route.guide
# Violations that remain against held nets free those nets for the next round. Those left after
# the last round are judged by splice_def.py, which knows which nets changed.
detailed_route -droute_end_iter 12 -output_drc $results_dir/eco1_route_drc.rpt -verbose 1
note "route: [detailed_route_num_drvs] violations after detailed routing"
# The held nets that the violations name, for the next round (eco1.mk)
set blocking [dict create]
set file [open $results_dir/eco1_route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    foreach source [split $sources " "] {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "violation names net $name, which is not in the design" }
        if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![is_trunk_net $net]} { dict set blocking $name 1 }
      }
    }
  }
}
close $file
set out [open $results_dir/eco1_route_blocking.txt w]
foreach name [lsort [dict keys $blocking]] { puts $out $name }
close $out
note "route: [dict size $blocking] held nets named by the violations"

set unrouted 0
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
note "route: $unrouted touched nets without wires"
if {$unrouted} { error "$unrouted touched nets were not routed" }
close $log
write_def $results_dir/eco1_route.def
