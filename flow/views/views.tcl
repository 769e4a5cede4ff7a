source [file dirname [info script]]/../scripts/settings.tcl

set views_dir $::env(VIEWS_DIR)
set views_liberty [dict merge $corner_liberty [dict create typical \
  [list $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit_views/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]]]

# The routed block at one corner, with the clock tree propagated. The SPEF follows the SDC,
# since a load set after the parasitics is timed wrongly until they are read again. With
# spef_first the order is the sign-off's, whose SDC measures the clock arrivals on the
# parasitics.
proc load_block {corner sdc {spef_first 0}} {
  global tech_lef cell_lef sram_lef views_liberty
  if {![dict exists $views_liberty $corner]} {
    error "no views for corner '$corner' (known: [dict keys $views_liberty])"
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach file [dict get $views_liberty $corner] {
    read_liberty $file
  }
  # With a second corner loaded, the fast figures take the slow clock tree
  set libraries [get_libs *]
  if {[llength [sta::scenes]] != 1 || [llength $libraries] != [llength [dict get $views_liberty $corner]]} {
    error "expected the $corner corner alone, found [llength [sta::scenes]] scenes and the libraries [lmap library $libraries {get_name $library}]"
  }
  read_db $::env(VIEWS_DB)
  set ::clock_tree_built 1
  if {$spef_first} {
    read_spef $::env(VIEWS_SPEF)
    read_sdc $sdc
  } else {
    read_sdc $sdc
    read_spef $::env(VIEWS_SPEF)
  }
}

# The latest (max) or earliest (min) arrival at a port after the clock edge that launched it,
# for each clock and port transition, from every path that the timer keeps there. A tag holds the index, scene,
# transition, clock and edge (as "1852 default ^max clk ^ clk_src clk ..."); a path without a
# clock is counted apart.
proc clocked_arrivals {port {side max}} {
  set found [dict create]
  set vertex [lindex [[sta::find_pin $port] vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark] || [set clock [sta::find_clock $name]] eq "NULL"} {
        incr ::unclocked
        continue
      }
      set value [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      set key [list $name $transition]
      if {$side eq "max"} {
        keep_largest found $key $value
      } elseif {![dict exists $found $key] || $value < [dict get $found $key]} {
        dict set found $key $value
      }
    }
    $paths finish
  }
  return $found
}

# Rows of kind, port, clock and the largest value in ns
proc write_table {file values} {
  set out [open $file w]
  dict for {key value} $values {
    puts $out [format "%s %.6f" [join $key " "] [sta::time_sta_ui $value]]
  }
  close $out
}

proc keep_largest {name key value} {
  upvar 1 $name values
  if {![dict exists $values $key] || $value > [dict get $values $key]} {
    dict set values $key $value
  }
}
