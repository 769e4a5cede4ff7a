source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# Libraries, the previous stage's database, the mode's constraints and the platform's wire RC.
# With corners, each one gets the views that the dictionary named by views gives.
proc load_stage {checkpoint {corners {}} {views corner_liberty}} {
  global tech_lef cell_lef sram_lef slow_liberty sram_slow_liberty platform_dir results_dir
  upvar #0 $views corner_liberty
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  if {[llength $corners]} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [dict get $corner_liberty $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    read_liberty $slow_liberty
    read_liberty $sram_slow_liberty
  }
  read_db $results_dir/$checkpoint
  read_mode_constraints
  source $platform_dir/setRC.tcl
}

# The flow leaves the test pins free, so that repair buffers their nets and times the shift
# paths too; sign-off holds them in each mode by case analysis.
proc read_mode_constraints {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Worst slack and total negative slack for setup and hold at each corner, and the worst paths
proc report_corners {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set scene [sta::find_scene $corner]
      puts $out [format "%-5s %-5s worst slack %8.3f ns, total negative slack %10.3f ns" $corner $kind \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]]
    }
  }
  close $out
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 10 -format end >> $file
    }
  }
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $file
}

# The routed wires of each corner in routed_cap_scale, as SPEF files named prefix_corner.spef. One
# extraction serves all, and each corner's file scales its capacitance unit. adjust_rc is not
# used, because after a second extraction it scaled by the ratio to its previous factor.
proc write_corner_spefs {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef ${prefix}_nominal.spef
  dict for {corner scale} $::routed_cap_scale {
    set in [open ${prefix}_nominal.spef]
    set out [open ${prefix}_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} { error "${prefix}_nominal.spef has no line '*C_UNIT 1 PF' to scale" }
  }
  file delete ${prefix}_nominal.spef
}

# Slack, startpoint and endpoint of the worst path to each of the worst endpoints
proc report_worst_paths {file count} {
  set out [open $file a]
  puts $out "slack (ns)  startpoint -> endpoint"
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%9.3f   %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

# Nets that break the antenna rule after detailed routing get diodes, in up to three rounds. The
# fill makes room for them and comes back after, and the router then mends the touched nets.
# Jumpers are left out, because one on a trunk would lift it off the trunk layers.
proc repair_routed_antennas {report drc_report} {
  global fill_cells
  set violations [check_antennas -report_file $report]
  for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
    detailed_placement
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
    set violations [check_antennas -report_file $report]
  }
  puts "antenna violations after routing: $violations"
  return $violations
}

# One line of counts and slacks, appended to a stage's repair log, so that each repair step
# shows what it changed
proc report_repair_step {file label} {
  set out [open $file a]
  set line [format "%-28s slew %4d  cap %4d  setup %4d endpoints" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::endpoint_violation_count max]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %7.3f hold %7.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line [format "  cells %d" [llength [[ord::get_db_block] getInsts]]]
  puts $out $line
  close $out
  puts $line
}

# A clock net that drives a buffer or a clock gate is a trunk
proc is_trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} { return 0 }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1")} { return 1 }
  }
  return 0
}
