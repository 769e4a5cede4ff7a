source [file dirname [info script]]/../scripts/settings.tcl

set database $::env(CHECK_DB)
set group_list $::env(SPARE_LIST)
set failures {}
proc fail {message} {
  lappend ::failures $message
}
# Failures of the whole design come ahead of those of single groups
proc verdict {} {
  set ordered [concat [lsearch -all -inline -not $::failures "group *"] [lsearch -all -inline $::failures "group *"]]
  foreach message [lrange $ordered 0 49] {
    puts "FAIL: $message"
  }
  if {[llength $::failures] > 50} {
    puts "FAIL: [expr {[llength $::failures] - 50}] more failures"
  }
  if {[llength $::failures]} {
    puts "spare check: FAIL, [llength $::failures] failures in $::database"
    exit 1
  }
  puts "spare check: PASS, $::database"
  exit 0
}

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_liberty
read_liberty $sram_slow_liberty
if {![file readable $database]} {
  fail "cannot read $database"
  verdict
}
if {[catch {read_db $database} error] || [set block [ord::get_db_block]] eq "NULL"} {
  fail "cannot read $database: [expr {[info exists error] ? $error : "no block"}]"
  verdict
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}

# EXPECTED CELLS
# Cells of each master in every group, and the tie cells that their inputs need
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  fail "no master $spare_tie"
  verdict
}
set expected [dict create]
set inputs 0
foreach {name count} [concat $spare_gates $spare_flops] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
    verdict
  }
  dict set expected $name $count
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs $count }
  }
}
set expected_ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set gates_per_group [tcl::mathop::+ {*}[dict values $spare_gates]]
set flops_per_group [tcl::mathop::+ {*}[dict values $spare_flops]]

# SPARES BY GROUP
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> group]} continue
  dict lappend members [scan $group %d] $inst
}

set core [$block getCoreArea]
set gates_total 0
set flops_total 0
set centres [dict create]
set rows {}
for {set group 1} {$group <= max($spare_groups, [tcl::mathfunc::max 0 {*}[dict keys $members]])} {incr group} {
  if {$group > $spare_groups} {
    fail "group $group is beyond the $spare_groups groups set"
  }
  if {![dict exists $members $group]} {
    fail "group $group has no cells"
    lappend rows [list $group - - 0 0 0 - missing]
    continue
  }
  set problems {}
  set counts [dict create]
  set ties 0
  set sum_x 0.0
  set sum_y 0.0
  set cells {}
  foreach inst [dict get $members $group] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $spare_tie} {
      incr ties
      set kind tie
    } elseif {[dict exists $spare_gates $master]} {
      dict incr counts $master
      incr gates_total
      set kind gate
    } elseif {[dict exists $spare_flops $master]} {
      dict incr counts $master
      incr flops_total
      set kind flop
    } else {
      lappend problems "$name is a $master, which the spare mix does not list"
      continue
    }
    lappend cells $inst

    # Placed inside the core
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed ([$inst getPlacementStatus])"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]

    # Gates and tie cells are kept from optimization
    if {$kind in {gate tie} && ![$inst isDoNotTouch]} {
      lappend problems "$name ($master) is not dont_touch"
    }

    # Every input on a tie net of its own group, and no output in use
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin $name/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
          lappend problems "$pin is not driven"
        } elseif {[[[$driver getInst] getMaster] getName] ne $spare_tie ||
                  ![string match "${spare_prefix}_${group}_*" [[$driver getInst] getName]]} {
          lappend problems "$pin is driven by [[$driver getInst] getName], no tie cell of group $group"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]
        if {$kind eq "tie" && $loads > $spare_tie_fanout} {
          lappend problems "$pin drives $loads pins, over the fanout of $spare_tie_fanout"
        } elseif {$kind ne "tie" && ($loads || [llength [$net getBTerms]])} {
          lappend problems "$pin is in use on [$net getName]"
        }
      }
    }
  }

  # Complete, and together
  dict for {master count} $expected {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} { lappend problems "$found of $master, $count expected" }
  }
  if {$ties != $expected_ties} {
    lappend problems "$ties tie cells, $expected_ties expected"
  }
  set x [expr {[llength $cells] ? $sum_x / [llength $cells] : 0.0}]
  set y [expr {[llength $cells] ? $sum_y / [llength $cells] : 0.0}]
  dict set centres $group [list $x $y]
  set spread 0
  foreach inst $cells {
    set box [$inst getBBox]
    set spread [expr {max($spread, abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y))}]
  }
  if {$spread > $spare_spread * $dbu} {
    lappend problems [format "cells spread %.1f um from the group's centre, over %.1f" [um $spread] $spare_spread]
  }

  foreach problem $problems {
    fail "group $group: $problem"
  }
  set gates [tcl::mathop::+ 0 {*}[lmap master [dict keys $spare_gates] { expr {[dict exists $counts $master] ? [dict get $counts $master] : 0} }]]
  set flops [tcl::mathop::+ 0 {*}[lmap master [dict keys $spare_flops] { expr {[dict exists $counts $master] ? [dict get $counts $master] : 0} }]]
  lappend rows [list $group [format %.2f [um $x]] [format %.2f [um $y]] $gates $flops $ties [format %.1f [um $spread]] \
    [expr {[llength $problems] ? "FAIL ([llength $problems])" : "pass"}]]
}

# TOTALS
set expected_gates [expr {$spare_groups * $gates_per_group}]
set expected_flops [expr {$spare_groups * $flops_per_group}]
if {$gates_total != $expected_gates} {
  fail "$gates_total spare gates in all, $expected_gates expected"
}
if {$flops_total != $expected_flops} {
  fail "$flops_total spare flops in all, $expected_flops expected"
}

# REACH
# Manhattan distance from the centre of every flop outside the groups to the nearest group's
# centre. The SRAMs count as registers in the timing graph and are left out.
set registers 0
set worst 0
set worst_name ""
if {![dict size $centres]} {
  fail "no spare group to measure the registers' distance from"
}
foreach cell [expr {[dict size $centres] ? [all_registers -cells -edge_triggered] : {}}] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {[string match "${spare_prefix}_*" $name] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set register_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set register_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  dict for {group centre} $centres {
    lassign $centre x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  incr registers
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
  if {$nearest > $spare_reach * $dbu} {
    fail [format "register %s is %.1f um from the nearest spare group, over %.1f" $name [um $nearest] $spare_reach]
  }
}
if {[dict size $centres] && !$registers} {
  fail "no registers found"
}

# TABLE
puts [format "%5s %9s %9s %5s %5s %4s %10s  %s" group "x (um)" "y (um)" gates flops ties "spread um" result]
foreach row $rows {
  puts [format "%5s %9s %9s %5s %5s %4s %10s  %s" {*}$row]
}
puts [format "spare check: %d groups of %d, %d gates of %d, %d flops of %d" \
  [dict size $centres] $spare_groups $gates_total $expected_gates $flops_total $expected_flops]
if {$registers} {
  puts [format "spare check: %d registers, the farthest %.1f um from a group (%s), reach %.1f um" \
    $registers [um $worst] $worst_name $spare_reach]
}

set out [open $group_list w]
puts $out ".. Generated by flow/checks/spare_check.tcl from [file tail $database]. Do not edit."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out "   :widths: 10 14 14 40"
puts $out ""
puts $out "   * - Group\n     - x (um)\n     - y (um)\n     - Cells"
foreach row $rows {
  lassign $row group x y gates flops ties
  puts $out [format "   * - %d\n     - %s\n     - %s\n     - %d gates, %d flops, %d tie cells" $group $x $y $gates $flops $ties]
}
close $out

verdict
