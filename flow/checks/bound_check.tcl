source [file dirname [info script]]/../scripts/settings.tcl

# Every set_max_delay of a mode must be at most that mode's clk period. The sign-off holds one
# longest bound over all modes, so a bound carried over from a slower mode would pass there.
set database $::env(BOUND_DB)
set sdc $::env(BOUND_SDC)
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    error "bound check: cannot read $file"
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach file [dict get $corner_liberty slow] {
  read_liberty $file
}
read_db $database

# BOUNDS AS READ
set ::bounds {}
rename ::set_max_delay ::bound_check_set_max_delay
proc ::set_max_delay {args} {
  set values [lmap word $args { expr {[string is double -strict $word] ? $word : [continue]} }]
  lappend ::bounds [list [info script] [sta::sdc_file_line] $values]
  uplevel 1 [linsert $args 0 ::bound_check_set_max_delay]
}
set ::clock_tree_built 1
read_sdc $sdc
rename ::set_max_delay ""
rename ::bound_check_set_max_delay ::set_max_delay

# CHECK
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  error "bound check: $sdc creates no clock clk"
}
set period [get_property $clock period]
puts [format "bound check: %s, clk period %.3f ns, %d bounds" $sdc $period [llength $::bounds]]
if {![llength $::bounds]} {
  error "bound check: $sdc sets no set_max_delay"
}
set over 0
foreach bound $::bounds {
  lassign $bound file line values
  if {[llength $values] != 1} {
    error "bound check: $file, line $line: no single delay value in set_max_delay"
  }
  set value [lindex $values 0]
  set verdict ok
  if {$value > $period + 1e-6} {
    set verdict "OVER the period"
    incr over
  }
  puts [format "  %-32s line %4d  %8.3f ns  %s" [file tail $file] $line $value $verdict]
}
if {$over} {
  puts "bound check: FAIL, $over bounds over the clk period"
  exit 1
}
puts "bound check: PASS"
