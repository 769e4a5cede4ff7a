source flow/scripts/load.tcl
set ::clock_tree_built 1

# ROUTED PATCH
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_liberty
read_liberty $sram_slow_liberty
read_db $results_dir/$::env(ECO_ANTENNA_IN)
source $rules_dir/padding.tcl
source $rules_dir/layers.tcl
set block [ord::get_db_block]

# DIODES
# Repair in a routing session of the patched database crashed the router, so it runs in a
# session of its own, with every other cell locked while the diodes are legalized.
# The patched database is read from a DEF (load_def.tcl) and has no guides, on which the repair
# stopped the tool (signal 11 in dbGuideItr, from WireBuilder::dbNetIsLocal). Each violating net
# therefore gets its guides from guides.tcl, those above Metal4 moved to Metal4, and only the nets
# whose pins the repair changes are routed again, on Metal2 to Metal4, which keeps Metal5 and
# TopMetal1 as they were; every other net has no guides and stays as routed.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc violating_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> name]} { lappend names $name }
  }
  close $file
  return [lsort -unique $names]
}
set report $reports_dir/[file rootname $::env(ECO_ANTENNA_OUT)]_antenna.txt
set violations [check_antennas -report_file $report]
puts "antenna: $violations violations before repair"
if {$violations > 0} {
  set names [violating_nets $report]
  if {![llength $names]} { error "the antenna report names no net" }
  set wanted [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "antenna report names net $name, which is not in the design" }
    if {[llength [$net getGuides]]} { error "net $name already has guides" }
    dict set wanted $name 1
  }
  set in [open $results_dir/eco1_all.guide]
  set out [open $results_dir/[file rootname $::env(ECO_ANTENNA_OUT)].guide w]
  set keep 0
  set found 0
  while {[gets $in line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      set keep [dict exists $wanted $line]
      if {$keep} { incr found }
    }
    if {$keep} {
      if {[llength $line] == 5 && [lindex $line 4] in {Metal5 TopMetal1}} { set line [lreplace $line 4 4 Metal4] }
      puts $out $line
    }
  }
  close $in
  close $out
  if {$found != [llength $names]} { error "guides found for $found of [llength $names] violating nets" }
  read_guides $results_dir/[file rootname $::env(ECO_ANTENNA_OUT)].guide
  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before [$net getName] [net_pins $net] }
  }
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # The repair routes the repaired nets globally again; on the flow's range it put one on Metal5
  # (DRT-0155 in the detailed route of the release run of 26b1194)
  set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  filler_placement $fill_cells
  check_placement -verbose
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $before [$net getName]] && [dict get $before [$net getName]] eq [net_pins $net]} {
      $net clearGuides
    } else {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr changed
    }
  }
  puts "antenna: [llength $names] nets with violations, $changed nets with new pins routed again"
  detailed_route -output_drc $reports_dir/[file rootname $::env(ECO_ANTENNA_OUT)]_drc.rpt -verbose 1
  if {[detailed_route_num_drvs]} { error "[detailed_route_num_drvs] routing violations after the antenna repair" }
  global_connect
  set violations [check_antennas -report_file $report]
}
puts "antenna: $violations violations after repair"
if {$violations > 0} { error "$violations antenna violations remain" }
write_db $results_dir/$::env(ECO_ANTENNA_OUT)
