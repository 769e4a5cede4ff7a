source [file dirname [info script]]/views.tcl

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set check_dir $::env(VIEWS_CHECK_DIR)

# LIBRARIES
# The site comes from the cell library; mfec comes only from its abstract and its model
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(VIEWS_LEF)
read_liberty -min $::env(VIEWS_LIBERTY_EARLY)
read_liberty -max $::env(VIEWS_LIBERTY_LATE)
set master [[ord::get_db] findMaster mfec]
if {$master eq "NULL" || ![$master isBlock]} {
  error "[file tail $::env(VIEWS_LEF)] defines no block macro mfec"
}
set models [get_lib_cells -quiet */mfec]
set libraries [lsort [lmap model $models {get_name [get_property $model library]}]]
if {[llength $models] != 2 || ![string match *_early [lindex $libraries 0]] || ![string match *_late [lindex $libraries 1]]} {
  error "expected one early and one late cell mfec, found [llength $models] in [join $libraries {, }]"
}

# TOP
read_verilog $check_dir/mfec_top.v
link_design mfec_top
set block [ord::get_db_block]
set inst [$block findInst u_mfec]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mfec" || ![[$inst getMaster] isBlock]} {
  error "u_mfec is not an instance of the block macro mfec"
}
if {[get_full_name [get_lib_cells -quiet -of_objects [get_cells u_mfec]]] ni [lmap model $models {get_full_name $model}]} {
  error "u_mfec is not timed by the model of mfec"
}

# FLOORPLAN
# The macro's lower edge stands on the chip's Metal5 track grid, as the reserved tracks need
source $rules_dir/reserved.tcl
set dbu [$block getDbUnitsPerMicron]
set margin_x [expr {40 * $track_pitch_x}]
set margin_y [expr {50 * $track_pitch_y}]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_x [expr {$width + 2 * $margin_x}]
set die_y [expr {$height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site $site
place_macro -macro_name u_mfec -location [list $margin_x $margin_y] -orientation R0 -exact
lassign [$inst getOrigin] x y
if {$x != round($margin_x * $dbu) || $y != round($margin_y * $dbu) || ![$inst isPlaced]} {
  error "u_mfec landed at ($x, $y), not at ($margin_x, $margin_y) um"
}
puts [format "macro %s %s: mfec %.2f x %.2f um placed at (%.2f, %.2f) in a %.2f x %.2f um die" \
  $mode $corner $width $height $margin_x $margin_y $die_x $die_y]

# PORT TIMING
# Each port is timed against the clock of its arcs in the model, with no budget outside
read_sdc $check_dir/mfec_top_$mode.sdc
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach pin [get_pins -of_objects [get_cells u_mfec]] {
  set name [get_name $pin]
  if {[llength [get_ports -quiet $name]] != 1 || $name in $clock_names} continue
  foreach clock [all_clocks] {
    if {![llength [get_timing_edges -from [get_pins u_mfec/[get_name $clock]] -to $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      set_input_delay 0 -clock $clock -add_delay [get_ports $name]
    } else {
      set_output_delay 0 -clock $clock -add_delay [get_ports $name]
    }
  }
}
set report $check_dir/macro_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -to [get_ports [all_outputs]] >> $report
report_checks -path_delay min -through [get_pins -of_objects [get_cells u_mfec] -filter "direction == input"] >> $report

set values [dict create]
set unclocked 0
foreach pin [get_pins -of_objects [get_cells u_mfec] -filter "direction == input"] {
  set name [get_name $pin]
  foreach transition {rise fall} {
    foreach {kind delay} {setup max hold min} {
      foreach path_end [find_timing_paths -${transition}_to $pin -path_delay $delay -group_path_count 100 -endpoint_path_count 100] {
        if {[$path_end is_check]} {
          keep_largest values [list $kind $name [get_name [$path_end target_clk]] $transition] [$path_end margin]
        }
      }
    }
  }
}
sta::worst_slack_cmd max
foreach port [get_ports [all_outputs]] {
  set name [get_full_name $port]
  dict for {key value} [clocked_arrivals $name max] {
    dict set values [list clock_to_output $name {*}$key] $value
  }
  dict for {key value} [clocked_arrivals $name min] {
    dict set values [list clock_to_output_early $name {*}$key] $value
  }
}
write_table $::env(VIEWS_TABLE) $values
puts "macro $mode $corner: [dict size $values] port figures from [join $libraries { and }], $unclocked unclocked paths left out"
