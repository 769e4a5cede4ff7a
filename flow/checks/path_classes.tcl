source [file dirname [info script]]/../scripts/settings.tcl

# Failing endpoints of one mode and corner, sorted by path class, with the clock tree's share of
# each class's worst path. Used to judge a database against a faster clock before it is built.
set database $::env(CLASS_DB)
set sdc $::env(CLASS_SDC)
set spef $::env(CLASS_SPEF)
set corner $::env(CLASS_CORNER)
set report $::env(CLASS_REPORT)
set slack_limit [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0.0}]
foreach file [list $database $sdc $spef] {
  if {![file readable $file]} {
    error "path classes: cannot read $file"
  }
}

# LIBRARIES
# The platform's copies of the cell views, as the sign-off reads them, and the kit's SRAM views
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
read_spef $spef

# CLASSES
# First match wins, so the SRAM read comes before the register classes that it ends in.
proc path_class {start end} {
  set start_cell ""
  if {![sta::Pin_is_top_level_port $start]} {
    set start_cell [get_name [[$start instance] cell]]
  }
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  if {[sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end]} { return port }
  if {[string match RM_IHPSG13* $start_cell]} { return sram_read }
  if {[string match RM_IHPSG13* [get_name [[$end instance] cell]]]} { return sram_input }
  if {[string match sg13g2_*lgcp* [get_name [[$end instance] cell]]]} { return gate_enable }
  if {[string match u_ring.captured* $start_name]} { return bank_mux }
  if {[regexp {^(u_enc|parity)} $end_name]} { return encoder_fold }
  if {[regexp {^(u_merge|phy_data|read_word)} $end_name]} { return merge }
  if {[regexp {^u_ctrl} $end_name]} { return replay_ctrl }
  return rest
}

# Clock network delay of the launch and capture edges and the pessimism removed, from the
# timer's own report of the path
proc clock_share {end} {
  set text ""
  tee -variable text -quiet [list report_checks -path_delay max -to $end -format full -digits 3]
  set delays [regexp -all -inline {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  set crpr 0.0
  regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  if {[llength $delays] != 4} {
    return [list - - - -]
  }
  set launch [lindex $delays 1]
  set capture [lindex $delays 3]
  return [list $launch $capture [format %.3f [expr {$capture - $launch}]] $crpr]
}

set out [open $report w]
puts $out "mode constraints $sdc, corner $corner, endpoints with slack below $slack_limit ns"
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack]
  set counts {}
  set worst {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set class [path_class $start $finish]
    dict incr counts $class
    if {![dict exists $worst $class]} {
      dict set worst $class [list [get_property $end slack] [get_full_name $start] [get_full_name $finish] $finish]
    }
  }

  # The timer's path ends are freed by the next report, so the clock shares come after the count
  puts $out ""
  puts $out [format "%s: %d endpoints" $kind [llength $ends]]
  puts $out [format "%-14s %6s %9s %9s %9s %9s %7s  %s" class count "worst ns" "launch" "capture" "skew" "crpr" "worst path"]
  foreach class {sram_read sram_input bank_mux encoder_fold merge replay_ctrl gate_enable port rest} {
    if {![dict exists $counts $class]} {
      puts $out [format "%-14s %6d" $class 0]
      continue
    }
    lassign [dict get $worst $class] slack start_name end_name end_pin
    set share [list - - - -]
    if {$kind eq "setup"} {
      set share [clock_share $end_pin]
    }
    puts $out [format "%-14s %6d %9.3f %9s %9s %9s %7s  %s -> %s" $class [dict get $counts $class] \
      $slack {*}$share $start_name $end_name]
  }
}
close $out
puts "path classes: $report"
