source [file dirname [info script]]/../scripts/settings.tcl

# Clock arrival of the registers at one corner, grouped by the clock gate above them, with the
# leaf buffers' loads and slews. Shows where the tree's skew and slew come from.
set database $::env(GROUPS_DB)
set sdc $::env(GROUPS_SDC)
set spef $::env(GROUPS_SPEF)
set corner $::env(GROUPS_CORNER)
set report $::env(GROUPS_REPORT)

set corner_files [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_views/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit_views/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_views/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach file [dict get $corner_files $corner] {
  read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# The gate above a register, or the tree's name for an ungated one
proc group_of {pin} {
  set net [$pin net]
  while {$net ne "NULL" && $net ne ""} {
    set driver ""
    foreach load [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $load
    }
    if {$driver eq ""} {
      return ungated
    }
    set cell [get_name [[$driver instance] cell]]
    if {[string match *lgcp* $cell]} {
      return [get_name [$driver instance]]
    }
    set input [get_pins -quiet [get_full_name [$driver instance]]/A]
    if {![llength $input]} {
      return ungated
    }
    set net [$input net]
  }
  return ungated
}

set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set groups {}
dict for {pin corners} $arrivals {
  set time [expr {[lindex [dict values $corners] 0] * 1e9}]
  dict lappend groups [group_of $pin] $time
}
set all {}
dict for {group times} $groups {
  lappend all {*}$times
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

set out [open $report w]
puts $out [format "clk at %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns" $corner [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
puts $out [format "%-48s %6s %8s %8s %8s" group sinks "min ns" "mean ns" "max ns"]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  puts $out [format "%-48s %6d %8.3f %8.3f %8.3f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# LEAVES
# Place and worst slew at the sinks of each buffer that drives register clock pins only
puts $out ""
puts $out [format "%-40s %-14s %5s %9s %9s %9s" leaf cell sinks "x um" "y um" "slew ps"]
set leaves 0
foreach inst [get_cells *] {
  set cell [get_name [get_lib_cells -of_objects $inst]]
  if {![string match sg13g2_buf_* $cell]} continue
  set output [get_pins [get_full_name $inst]/X]
  set net [$output net]
  if {$net eq "NULL" || $net eq ""} continue
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  set registers 0
  set trunk 0
  set slew 0.0
  foreach sink $sinks {
    if {[get_property $sink is_clock]} {
      incr registers
      set slew [expr {max($slew, [get_property $sink slew_max])}]
    } else {
      set trunk 1
    }
  }
  if {$trunk || !$registers} continue
  set db_inst [sta::sta_to_db_inst $inst]
  lassign [$db_inst getLocation] x y
  puts $out [format "%-40s %-14s %5d %9.1f %9.1f %9.1f" [get_full_name $inst] $cell $registers [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [expr {$slew * 1e3}]]
  incr leaves
}
close $out
puts "clock groups: $report, $leaves leaves"
