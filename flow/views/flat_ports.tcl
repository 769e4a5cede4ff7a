source [file dirname [info script]]/views.tcl

set corner $::env(VIEWS_CORNER)
load_block $corner $::env(VIEWS_FLAT_SDC)

# PORT TIMING
# The same figures as the models hold, derated as the sign-off derates them, for each edge at
# the port: for an input, the data delay from the port against the capturing clock's latency plus
# the register's setup or hold time, and for an output, the earliest and latest arrival after the
# launching clock edge at the clock port, false paths included.
set values [dict create]
set unclocked 0
foreach port [get_ports [all_inputs -no_clocks]] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach {kind delay} {setup max hold min} {
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end target_clk] eq "NULL"} {
          incr unclocked
          continue
        }
        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set latency [$path_end target_clk_delay]
        set value [expr {$kind eq "setup" ? $data - $latency : $latency - $data}]
        keep_largest values [list $kind $name [get_name [$path_end target_clk]] $transition] [expr {$value + [$path_end margin]}]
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
puts "flat $::env(VIEWS_MODE) $corner: [dict size $values] port figures, $unclocked unclocked paths left out"
