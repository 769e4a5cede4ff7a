# ROUTED PATCH FROM THE SPLICED DEF
# The spliced DEF (splice_def.py) becomes the routed patch's database. It must hold what the
# placed patch's database held: the same cells in the same places, the same ports, the same nets
# with the same pins, a wire on every net that had one and on every touched net. The untouched
# nets' wiring is the patched DEF's own text, which splice_def.py copies line for line.
source flow/scripts/load.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results_dir/eco1_patch.def
set block [ord::get_db_block]

set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $results_dir/eco1_placed.odb
set placed [[$placed_db getChip] getBlock]

set problems {}
proc problem {text} {
  global problems
  if {[llength $problems] < 20} { puts "load: $text" }
  lappend problems $text
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set touched [dict create]
set file [open $results_dir/eco1_touched.txt]
foreach name [split [string trim [read $file]] "\n"] { dict set touched $name 1 }
close $file

# Cells
foreach inst [$placed getInsts] {
  set other [$block findInst [$inst getName]]
  if {$other eq "NULL"} { problem "cell [$inst getName] is missing"; continue }
  if {[[$other getMaster] getName] ne [[$inst getMaster] getName] || [$other getLocation] ne [$inst getLocation]
      || [$other getOrient] ne [$inst getOrient]} {
    problem "cell [$inst getName] differs in master, place or orientation"
  }
}
if {[llength [$block getInsts]] != [llength [$placed getInsts]]} {
  problem "[llength [$block getInsts]] cells against [llength [$placed getInsts]]"
}
# Ports
foreach bterm [$placed getBTerms] {
  set other [$block findBTerm [$bterm getName]]
  if {$other eq "NULL"} { problem "port [$bterm getName] is missing"; continue }
  if {[box_of [$other getBBox]] ne [box_of [$bterm getBBox]]} { problem "port [$bterm getName] moved" }
}
# Nets: pins, and the held nets' wires
set held 0
set routed 0
foreach net [$placed getNets] {
  set name [$net getName]
  set other [$block findNet $name]
  if {$other eq "NULL"} { problem "net $name is missing"; continue }
  if {[net_pins $other] ne [net_pins $net]} { problem "net $name has other pins" }
  if {[$net isSpecial]} {
    if {[llength [$net getSWires]] != [llength [$other getSWires]]} { problem "special net $name has other wires" }
    continue
  }
  if {[dict exists $touched $name]} {
    if {[$other getWire] eq "NULL" && [llength [$other getITerms]] + [llength [$other getBTerms]] > 1} {
      problem "touched net $name has no wire"
    }
    incr routed
    continue
  }
  set wire [$net getWire]
  set other_wire [$other getWire]
  if {($wire eq "NULL") != ($other_wire eq "NULL")} { problem "untouched net $name gained or lost its wire"; continue }
  if {$wire eq "NULL"} continue
  incr held
}
if {[llength [$block getNets]] != [llength [$placed getNets]]} {
  problem "[llength [$block getNets]] nets against [llength [$placed getNets]]"
}
puts "load: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, $held untouched nets with wires, $routed touched nets routed"
if {[llength $problems]} { error "[llength $problems] differences from the placed patch" }

# A DEF carries no global connection rules, and without them the fillers that later stages place
# stayed on no supply (sign-off's grid check: 168,274 supply pins on no net, in the resumed release
# run of dd7c015). The placed database's rules are copied.
set rules 0
foreach rule [$placed getGlobalConnects] {
  set net [$block findNet [[$rule getNet] getName]]
  if {$net eq "NULL"} { error "global connection to [[$rule getNet] getName], which is not in the DEF" }
  set region [$rule getRegion]
  if {$region ne "NULL"} { error "global connection with a region, which this copy does not handle" }
  odb::dbGlobalConnect_create $net NULL [$rule getInstPattern] [$rule getPinPattern]
  incr rules
}
puts "load: $rules global connection rules"
if {$rules == 0} { error "the placed patch has no global connection rules" }
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
puts "load: $unconnected supply pins on no net"
if {$unconnected} { error "$unconnected supply pins on no net" }
write_db $results_dir/eco1_patch.odb
