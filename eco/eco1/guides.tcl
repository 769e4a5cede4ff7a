# GLOBAL ROUTE OF THE TOUCHED NETS
# On the placed patch's database, where every other net still has the guides of the frozen
# design's detailed route, so that the global router counts them and sends the touched nets
# where Metal2 to Metal4 have room. The guides of every net leave this session, for the detailed
# route of route.tcl, which reads a DEF and so has no guides of its own.
# Without these guides, in the scratch session where the other nets are special, the global
# router counted none of their wires: it put the touched nets where the tracks were taken, and
# the detailed router still had 1,175 violations, most of them Metal2 shorts, after nine
# iterations.
source flow/scripts/load.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $results_dir/eco1_placed.odb
set block [ord::get_db_block]

set touched {}
set file [open $results_dir/eco1_touched.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the placed patch" }
  lappend touched $net
}
close $file

set guided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]]} { incr guided }
}
puts "guides: [llength $touched] touched nets, $guided other nets with guides"
if {$guided < 30000} { error "only $guided nets have guides: the frozen design's guides are missing" }

# Metal3 at 0.15 as above: with the flow's 0.5 there, the touched nets overflowed Metal3 by 123
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer [expr {$layer eq "Metal3" ? 0.15 : $adjustment}]
}
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
foreach net $touched {
  grt::add_net_to_route $net
}
global_route -verbose -congestion_report_file $reports_dir/eco1_guides_congestion.rpt

# Every regular net's guides: the touched nets' new ones and the others' from the frozen route,
# so that the detailed router can move a net without Metal5 wires where a touched one needs room
set out [open $results_dir/eco1_all.guide w]
set names [dict create]
foreach net $touched { dict set names [$net getName] 1 }
set written 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  puts $out [$net getName]
  puts $out "("
  foreach guide $guides {
    set box [$guide getBox]
    puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $out ")"
  incr written
  if {[dict exists $names [$net getName]]} { dict unset names [$net getName] }
}
close $out
puts "guides: $written nets written, [expr {[llength $touched] - [dict size $names]}] of them touched"
set unguided 0
dict for {name value} $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "guides: touched net $name has no guides"
    incr unguided
  }
}
if {$unguided} { error "$unguided touched nets with two or more pins got no guides" }
