set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_spread_dbu [expr {round($spare_spread * $dbu)}]

# KEEP-OUTS
# Macros with their halos, and every placement blockage, hard or soft. The soft ones keep the
# channel mouths free for the nets that turn there.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# FREE ROW SPANS
# Each row segment less the keep-outs that it crosses, as {y height x_low x_high orient row_x}
proc subtract_span {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend result $span
      continue
    }
    if {$low > $a} { lappend result [list $a $low] }
    if {$high < $b} { lappend result [list $high $b] }
  }
  return $result
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$y1 < [$box yMax] && $y2 > [$box yMin]} { set spans [subtract_span $spans $x1 $x2] }
  }
  foreach span $spans {
    lappend row_spans [list [$box yMin] [$box dy] {*}$span [$row getOrient] [$box xMin]]
  }
}

# OCCUPANCY
# Every placed cell by row, widened by its placement padding
set padding [dict create]
foreach master $padded_masters { dict set padding $master $spare_site }
proc padding_of {name} {
  expr {[dict exists $::padding $name] ? [dict get $::padding $name] : 0}
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set pad [padding_of [$master getName]]
  dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}

# The free site nearest to a point for a cell of a master, on any row within the spread, as
# {cost row_y x orient}, or an empty list
proc free_site {master x y} {
  global row_spans occupied spare_site spare_spread_dbu
  set width [$master getWidth]
  set pad [padding_of [$master getName]]
  set best {}
  foreach span $row_spans {
    lassign $span row_y height low high orient row_x
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > $spare_spread_dbu || $high - $low < $width + 2 * $pad} continue
    set window_low [expr {max($low, $x - $spare_spread_dbu - $width - $pad)}]
    set window_high [expr {min($high, $x + $spare_spread_dbu + $width + $pad)}]
    set gaps [list [list $window_low $window_high]]
    if {[dict exists $occupied $row_y]} {
      foreach interval [dict get $occupied $row_y] {
        lassign $interval a b
        if {$b > $window_low && $a < $window_high} { set gaps [subtract_span $gaps $a $b] }
      }
    }
    foreach gap $gaps {
      lassign $gap a b
      # Left edges on the site grid that keep the padded cell inside the gap
      set first [expr {$row_x + (($a + $pad - $row_x + $spare_site - 1) / $spare_site) * $spare_site}]
      set last [expr {$row_x + (($b - $pad - $width - $row_x) / $spare_site) * $spare_site}]
      if {$last < $first} continue
      set wanted [expr {$row_x + round(double($x - $width / 2 - $row_x) / $spare_site) * $spare_site}]
      set left [expr {min(max($wanted, $first), $last)}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$cost <= $spare_spread_dbu && ([llength $best] == 0 || $cost < [lindex $best 0])} {
        set best [list $cost $row_y $left $orient]
      }
    }
  }
  return $best
}

# GROUP SITES
# Sites for every cell of a group around a point, flops first since they are the widest, then
# the gates and the tie cells, as {master row_y x orient}. The sites are taken from the
# occupancy, which is left as it was when the group does not fit within the spread.
set tie_master [$db findMaster $spare_tie]
set tie_output [lindex [lmap mterm [$tie_master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]} }] 0]
set group_masters {}
set tied_pins 0
foreach {name count} [concat $spare_flops $spare_gates] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr tied_pins $count }
  }
  lappend group_masters {*}[lrepeat $count $master]
}
set tie_count [expr {($tied_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
lappend group_masters {*}[lrepeat $tie_count $tie_master]

proc group_sites {x y} {
  global group_masters occupied
  set saved $occupied
  set sites {}
  foreach master $group_masters {
    set found [free_site $master $x $y]
    if {![llength $found]} {
      set occupied $saved
      return {}
    }
    lassign $found cost row_y left orient
    set pad [padding_of [$master getName]]
    dict lappend occupied $row_y [list [expr {$left - $pad}] [expr {$left + [$master getWidth] + $pad}]]
    lappend sites [list $master $row_y $left $orient]
  }

  # The spare check measures the spread from the mean of the cells' centres
  set centres [lmap site $sites {
    lassign $site master row_y left
    list [expr {$left + [$master getWidth] / 2.0}] [expr {$row_y + [$master getHeight] / 2.0}]
  }]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
  foreach centre $centres {
    if {abs([lindex $centre 0] - $mean_x) + abs([lindex $centre 1] - $mean_y) > $::spare_spread_dbu} {
      set occupied $saved
      return {}
    }
  }
  return $sites
}

# GROUP CENTRES
# The core is cut into tiles of about the pitch. Each tile with free rows gets a group at the
# point of those rows nearest to its centre where the whole group fits within the spread. The
# points are tried 10 um apart along each row. A tile is left out when that nearest point lies
# within half a pitch of a group already placed.
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set tile_rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($tile_rows)}]
set step [expr {round(10 * $dbu)}]
set groups {}
set tiles_with_rows 0
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {round([$core xMin] + $column * $tile_width)}]
    set x2 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
    set y1 [expr {round([$core yMin] + $row * $tile_height)}]
    set y2 [expr {round([$core yMin] + ($row + 1) * $tile_height)}]
    set target_x [expr {($x1 + $x2) / 2}]
    set target_y [expr {($y1 + $y2) / 2}]
    set candidates {}
    foreach span $row_spans {
      lassign $span row_y height low high
      set middle [expr {$row_y + $height / 2}]
      if {$middle < $y1 || $middle >= $y2} continue
      set low [expr {max($low, $x1)}]
      set high [expr {min($high, $x2)}]
      if {$high <= $low} continue
      set nearest [expr {min(max($target_x, $low), $high)}]
      lappend candidates [list [expr {abs($nearest - $target_x) + abs($middle - $target_y)}] $nearest $middle]
      for {set x [expr {$nearest - $step}]} {$x >= $low} {incr x -$step} {
        lappend candidates [list [expr {abs($x - $target_x) + abs($middle - $target_y)}] $x $middle]
      }
      for {set x [expr {$nearest + $step}]} {$x <= $high} {incr x $step} {
        lappend candidates [list [expr {abs($x - $target_x) + abs($middle - $target_y)}] $x $middle]
      }
    }
    if {![llength $candidates]} continue
    incr tiles_with_rows
    set candidates [lsort -integer -index 0 $candidates]

    # A tile cut by a macro can find its only rows beside the group of the tile next to it
    lassign [lindex $candidates 0] distance nearest_x nearest_y
    set covered 0
    foreach group $groups {
      lassign $group x y
      if {abs($x - $nearest_x) + abs($y - $nearest_y) < $spare_pitch * $dbu / 2} { set covered 1 }
    }
    if {$covered} continue

    set sites {}
    foreach candidate $candidates {
      lassign $candidate distance x y
      set sites [group_sites $x $y]
      if {[llength $sites]} break
    }
    if {![llength $sites]} {
      error "tile $column $row has rows but no room for a spare group"
    }
    lappend groups [list $x $y $sites]
  }
}
if {[llength $groups] != $spare_groups} {
  error "the floorplan gives [llength $groups] spare groups in $columns x $tile_rows tiles, and spare_groups is $spare_groups"
}

# GROUPS
# Every input is tied low, each tie cell taking the kit's fanout. The sites are legal, and the
# cells are held (FIRM) so that later legalization keeps each group within its spread. The flops
# stay free of dont_touch, which would stop the tree builder and any repair that reconnects them.
set group 0
set created 0
set kept {}
set spare_flop_masters [dict keys $spare_flops]
foreach entry $groups {
  incr group
  set spares {}
  set ties {}
  foreach site [lindex $entry 2] {
    lassign $site master row_y left orient
    if {$master eq $tie_master} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}_${group}_tie_[llength $ties]]
      lappend ties $inst
    } else {
      set inst [odb::dbInst_create $block $master ${spare_prefix}_${group}_[llength $spares]]
      lappend spares $inst
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr created
  }
  set inputs {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  for {set index 0} {$index < [llength $ties]} {incr index} {
    set tie [lindex $ties $index]
    set net [odb::dbNet_create $block ${spare_prefix}_${group}_low_$index]
    [$tie findITerm $tie_output] connect $net
    set first [expr {$index * $spare_tie_fanout}]
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
  foreach inst [concat $spares $ties] {
    if {[[$inst getMaster] getName] ni $spare_flop_masters} { lappend kept $inst }
  }
}

# global_connect skips cells that are marked dont_touch, so the supplies are joined first
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts [format "spares: %d groups, %d cells, in %d x %d tiles of %.1f x %.1f um, %d with rows" $group $created \
  $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $tiles_with_rows]
