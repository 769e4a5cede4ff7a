source [file dirname [info script]]/views.tcl

# One corner a session: with several loaded, the fast model takes the slow clock-to-output
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
load_block $corner $::env(VIEWS_MODEL_SDC)

proc edge_mark {edge} {
  return [expr {$edge eq "^" || $edge eq "rise" ? "rise" : "fall"}]
}

# INPUTS
# For each input edge and capturing clock edge, the largest setup or hold requirement, as
# write_timing_model computes it but with the derates in force
proc input_figures {} {
  set values [dict create]
  set outputs 0
  foreach port [get_ports [all_inputs -no_clocks]] {
    set name [get_full_name $port]
    foreach from {rise fall} {
      foreach {kind delay} {setup max hold min} {
        foreach path_end [find_timing_paths -${from}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
          if {[$path_end target_clk] eq "NULL"} continue
          if {[$path_end is_output_delay]} {
            incr outputs
            continue
          }
          set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
          set latency [$path_end target_clk_delay]
          set value [expr {($kind eq "setup" ? $data - $latency : $latency - $data) + [$path_end margin]}]
          set edge [edge_mark [[$path_end target_clk_edge] transition]]
          keep_largest values [list $kind $name [get_name [$path_end target_clk]] $edge $from] $value
        }
      }
    }
  }
  if {$outputs} {
    error "$outputs paths run from an input to an output, which the model does not hold"
  }
  return $values
}

# OUTPUTS
# The earliest and latest arrival of each output edge after the launching clock edge
proc output_figures {} {
  set values [dict create]
  foreach port [get_ports [all_outputs]] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach transition {rise fall} {
      foreach {side kind} {max late min early} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock_name mark] || [set clock [sta::find_clock $clock_name]] eq "NULL"} continue
          set edge [edge_mark $mark]
          set value [expr {[$path arrival] - [$clock time $edge]}]
          set key [list $kind $name $clock_name $edge $transition]
          if {$kind eq "late"} {
            keep_largest values $key $value
          } elseif {![dict exists $values $key] || $value < [dict get $values $key]} {
            dict set values $key $value
          }
        }
        $paths finish
      }
    }
  }
  return $values
}

# CLOCK TREE
# The earliest and latest arrival of each clock at its registers
proc tree_figures {} {
  set values [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      foreach {side kind} {max tree_late min tree_early} {
        dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
          lassign $key clock - edge
          if {$edge ne $transition} continue
          set row [list $kind $clock $clock $edge $transition]
          if {$kind eq "tree_late"} {
            keep_largest values $row $time
          } elseif {![dict exists $values $row] || $time < [dict get $values $row]} {
            dict set values $row $time
          }
        }
      }
    }
  }
  return $values
}

# The outputs and the tree come first, since the searches from each input leave filtered
# arrivals behind that the path iterators would read
sta::worst_slack_cmd max
set figures [dict merge [output_figures] [tree_figures]]
set figures [dict merge $figures [input_figures]]

# Without derates the clock tree figures are write_timing_model's own, which checks the method
unset_timing_derate
sta::worst_slack_cmd max
dict for {key value} [tree_figures] {
  dict set figures [lreplace $key 0 0 base_[lindex $key 0]] $value
}
write_table $::env(VIEWS_TABLE) $figures
puts "views: $mode $corner: [dict size $figures] derated port figures"

# BASE MODEL
# write_timing_model sets the derates aside and writes only the late clock-to-output. Its
# figures are replaced by the derated early and late ones above in write_models.py. It comes
# last, since the timer has lost the parasitics of the port nets after it.
write_timing_model -library_name mfec -cell_name mfec $::env(VIEWS_BASE)
