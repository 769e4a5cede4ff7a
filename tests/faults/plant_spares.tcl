source [file dirname [info script]]/../../flow/scripts/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FAULT_DB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set fault $::env(FAULT)
set expect {}

switch $fault {
  group_removed {
    # The group nearest the core's centre loses its cells and its tie nets
    set groups [dict create]
    foreach inst [$block getInsts] {
      if {[regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> group]} { dict lappend groups [scan $group %d] $inst }
    }
    if {[dict size $groups] != $spare_groups} {
      error "found [dict size $groups] spare groups, not $spare_groups"
    }
    set chosen ""
    dict for {group cells} $groups {
      set x 0.0
      set y 0.0
      foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $cells]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $cells]}]
      }
      set distance [expr {abs($x - [$core xCenter]) + abs($y - [$core yCenter])}]
      if {$chosen eq "" || $distance < $best} {
        set chosen $group
        set best $distance
      }
    }
    set nets {}
    foreach inst [dict get $groups $chosen] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match "${spare_prefix}_${chosen}_*" [$net getName]] && $net ni $nets} { lappend nets $net }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    foreach inst [$block getInsts] {
      if {[string match "${spare_prefix}_${chosen}_*" [$inst getName]]} { error "group $chosen still has [$inst getName]" }
    }
    set gates [tcl::mathop::+ {*}[dict values $spare_gates]]
    set flops [tcl::mathop::+ {*}[dict values $spare_flops]]
    lappend expect "FAIL: group $chosen has no cells" \
      "FAIL: [expr {($spare_groups - 1) * $gates}] spare gates in all, [expr {$spare_groups * $gates}] expected" \
      "FAIL: [expr {($spare_groups - 1) * $flops}] spare flops in all, [expr {$spare_groups * $flops}] expected" \
      "spare check: FAIL"
    puts "removed group $chosen, [llength [dict get $groups $chosen]] cells and [llength $nets] tie nets"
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
