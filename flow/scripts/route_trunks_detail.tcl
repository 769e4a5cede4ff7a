source [file dirname [info script]]/load.tcl
load_stage 5_2_route_trunks.odb
source $rules_dir/padding.tcl
source $rules_dir/layers.tcl

# ANTENNAS
# Repair runs in this session, on the guides of both global routing passes, since the router
# loses track of the nets of the other pass when diodes move cells. It places diodes only: a
# jumper lifts a wire to the layer above, which takes a trunk off the trunk layers, and with the
# leaves sized down to sg13g2_buf_2 the trunks break the ratio too.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
detailed_placement
check_placement -verbose

# FILL
# Plain fill cells only, since the kit's decap cells break M1.b beside some cells
filler_placement $fill_cells
check_placement -verbose
global_connect

# CLOCK TRUNKS
# The detailed router has no per-net layer range and takes Metal2 and Metal3 jogs on the trunk
# nets' pin guides. The trunks are therefore routed first and alone, with the trunk layers as
# the only routing layers, so that each pin is reached by a via stack and the other nets route
# around those stacks. A new session must route the other nets, since the router keeps the layer
# range of its first run. Where that pass moves a trunk wire, route_trunks_again.tcl mends it.
set block [ord::get_db_block]
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1")} {
      lappend trunks $net
      break
    }
  }
}
set saved_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $trunks} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  lappend saved_guides $net [lmap guide $guides { list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] }]
  $net clearGuides
}
set_routing_layers -signal [join $trunk_layers -] -clock [join $trunk_layers -]
detailed_route -output_drc $reports_dir/5_3_route_drc_trunks.rpt -verbose 1
foreach {net guides} $saved_guides {
  foreach guide $guides {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}
write_db $results_dir/5_3_route_trunks_detail.odb
