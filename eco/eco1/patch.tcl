source flow/scripts/load.tcl
set ::clock_tree_built 1

# FROZEN DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow fast
foreach corner {slow fast} {
  foreach file [dict get $corner_liberty $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_START)
read_mode_constraints
source $platform_dir/setRC.tcl
source $rules_dir/padding.tcl
source $rules_dir/layers.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1_
set log [open $reports_dir/eco1_patch.txt w]

proc note {text} {
  global log
  puts $text
  puts $log $text
}

# STATE BEFORE
# Each net's pins and each cell's place, so that the touched nets can be found
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set before_count [llength [$block getInsts]]

# PATCH
# The generated patch calls these four procedures. Cells are made at once and joined once their
# places are estimated, since an input joins the copy of its signal nearest to the cell.
set new_cells {}
set new_registers {}
set changed_registers {}
set pending {}

# Flattened names keep their brackets escaped in the database
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc plain_name {name} {
  string map {\\ {}} $name
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

proc patch_register {name master} {
  global block new_registers new_cells
  if {[$block findInst [db_name $name]] ne "NULL"} { error "new register $name is in the frozen layout" }
  set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
  set q_name [regsub {\$_[A-Z0-9_]+$} $name ""]
  set net [odb::dbNet_create $block [db_name $q_name]]
  [$inst findITerm Q] connect $net
  lappend new_registers $inst
  lappend new_cells $inst
}

proc patch_changed {name} {
  global block changed_registers
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "changed register $name is not in the frozen layout" }
  lappend changed_registers $inst
}

proc patch_cell {name master pins} {
  global block new_cells pending
  set inst [odb::dbInst_create $block [find_master $master] $name]
  lappend new_cells $inst
  foreach {pin ref} $pins {
    lappend pending [list $inst $pin $ref]
  }
}

proc patch_connect {name pin ref} {
  global block pending
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "patched register $name not found" }
  lappend pending [list $inst $pin $ref]
}

source $::env(ECO_PATCH)
note "patch: [llength $new_registers] new registers, [llength $changed_registers] changed, [expr {[llength $new_cells] - [llength $new_registers]}] cone cells"

# CONE NETS
foreach item $pending {
  lassign $item inst pin ref
  if {[lindex $ref 0] eq "new" && [$block findNet [lindex $ref 1]] eq "NULL"} {
    odb::dbNet_create $block [lindex $ref 1]
  }
}

# ESTIMATED PLACES
# Every new cell sits at the mean of the cells that it connects to, repeated until the places
# settle. Frozen cells and ports stay where they are.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc ref_net {ref} {
  global block
  switch [lindex $ref 0] {
    new { return [$block findNet [lindex $ref 1]] }
    net {
      set net [$block findNet [db_name [lindex $ref 1]]]
      if {$net eq "NULL"} { error "frozen net [lindex $ref 1] is not in the layout" }
      return $net
    }
    drv {
      # A frozen net proven equal to a cone net, found by the cell that drives it, or by its name
      # where the flow replaced that cell
      set inst [$block findInst [db_name [lindex $ref 1]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [lindex $ref 2]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[lindex $ref 1]/[lindex $ref 2] drives no net" }
        return [$iterm getNet]
      }
      set net [$block findNet [db_name [lindex $ref 3]]]
      if {$net eq "NULL" || [lindex $ref 3] eq ""} { error "frozen cell [lindex $ref 1] and net [lindex $ref 3] are not in the layout" }
      return $net
    }
    pin {
      set inst [$block findInst [db_name [lindex $ref 1]]]
      if {$inst eq "NULL"} { error "register [lindex $ref 1] is not in the layout" }
      set net [[$inst findITerm [lindex $ref 2]] getNet]
      if {$net eq "NULL"} { error "[lindex $ref 1]/[lindex $ref 2] drives no net" }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $ref 1]]
      if {$bterm eq "NULL"} { error "port [lindex $ref 1] not found" }
      return [$bterm getNet]
    }
    const { return NULL }
  }
  error "reference $ref not understood"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set is_new [dict create]
foreach inst $new_cells { dict set is_new $inst 1 }
set neighbours [dict create]
set anchors {}
foreach item $pending {
  lassign $item inst pin ref
  set net [ref_net $ref]
  if {$net eq "NULL"} continue
  if {[lindex $ref 0] eq "new"} {
    foreach other $pending {
      if {[lindex $other 2] eq $ref && [lindex $other 0] ne $inst} { dict lappend neighbours $inst [lindex $other 0] }
    }
  } elseif {[sink_count $net] <= 16} {
    # A high-fanout signal such as the reset is buffered near its loads and pulls on nothing
    set driver [driver_of $net]
    if {$driver ne "" && ![dict exists $is_new $driver]} {
      dict lappend neighbours $inst $driver
      lappend anchors [inst_center $driver]
    }
  }
  if {![dict exists $is_new $inst]} {
    lappend anchors [inst_center $inst]
  }
}
# Registers' outputs feed new cells that refer to them by pin
foreach inst $new_registers {
  set q [[$inst findITerm Q] getNet]
  foreach item $pending {
    if {[lindex $item 2] eq [list pin [plain_name [$inst getName]] Q]} {
      dict lappend neighbours $inst [lindex $item 0]
      dict lappend neighbours [lindex $item 0] $inst
    }
  }
}
# Changed registers pull on the cells that drive them
foreach item $pending {
  lassign $item inst pin ref
  if {![dict exists $is_new $inst] && [lindex $ref 0] eq "new"} {
    foreach other $pending {
      if {[lindex $other 2] eq $ref && [dict exists $is_new [lindex $other 0]]} {
        dict lappend neighbours [lindex $other 0] $inst
      }
    }
  }
}
set sum_x 0
set sum_y 0
foreach point $anchors {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set start [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
set place [dict create]
foreach inst $new_cells { dict set place $inst $start }
for {set round 0} {$round < 60} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [expr {[dict exists $neighbours $inst] ? [dict get $neighbours $inst] : {}}] {
      lassign [expr {[dict exists $place $other] ? [dict get $place $other] : [inst_center $other]}] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    dict set next $inst [expr {$count ? [list [expr {int($x / $count)}] [expr {int($y / $count)}]] : [dict get $place $inst]}]
  }
  set place $next
}

# CLOCK
# Each new flop joins the nearest leaf net of the tree that clocks the register file's flops,
# while the leaf drives fewer than 8 sinks, the library's fanout limit
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match u_csr.* [$inst getName]] || [dict exists $is_new $inst]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  if {[driver_of $net] eq ""} continue
  dict set leaves [$net getName] $net
}
set added_sinks {}
set leaf_of [dict create]
foreach inst $new_registers {
  set here [dict get $place $inst]
  set best ""
  set best_distance inf
  dict for {name net} $leaves {
    if {[sink_count $net] >= 8} continue
    set length [distance $here [inst_center [driver_of $net]]]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} { error "no clock leaf of the register file has room for [$inst getName]" }
  dict set leaf_of $inst $best
  [$inst findITerm CLK] connect $best
  lappend added_sinks [list [plain_name [$inst getName]] [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]]]
}
foreach item $added_sinks { note "clock: [lindex $item 0] on [lindex $item 1], [lindex $item 2] um from its buffer" }

# Each new flop goes among the other sinks of its leaf, so that its clock wire is as short as
# theirs, and the new gates settle again around the flops
foreach inst $new_registers {
  set x 0
  set y 0
  set count 0
  foreach iterm [[dict get $leaf_of $inst] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $is_new $sink]} continue
    lassign [inst_center $sink] sx sy
    incr x $sx
    incr y $sy
    incr count
  }
  dict set place $inst [list [expr {$x / $count}] [expr {$y / $count}]]
}
set gates {}
foreach inst $new_cells {
  if {$inst ni $new_registers} { lappend gates $inst }
}
for {set round 0} {$round < 60} {incr round} {
  set next $place
  foreach inst $gates {
    if {![dict exists $neighbours $inst]} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      lassign [expr {[dict exists $place $other] ? [dict get $place $other] : [inst_center $other]}] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    dict set next $inst [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
  }
  set place $next
}

# CONNECTIONS
# A frozen signal may be buffered. An input joins the copy, the net itself or one behind buffers,
# whose driver lies nearest to it. Each constant input gets its own tie cell beside it.
proc copies {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && $out ni $found && [$out getSigType] eq "SIGNAL"} {
        lappend found $out
        lappend queue $out
      }
    }
  }
  return $found
}
set ties 0
set reconnected 0
set old_nets {}
foreach item $pending {
  lassign $item inst pin ref
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set here [expr {[dict exists $place $inst] ? [dict get $place $inst] : [inst_center $inst]}]
  if {[lindex $ref 0] eq "const"} {
    set master [expr {[lindex $ref 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {[lindex $ref 1] ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create $block [find_master $master] ${prefix}tie_$ties]
    set net [odb::dbNet_create $block ${prefix}tie_net_$ties]
    [$tie findITerm $output] connect $net
    lappend new_cells $tie
    dict set place $tie $here
    incr ties
  } else {
    set net [ref_net $ref]
    if {[lindex $ref 0] ne "new"} {
      set best $net
      set best_distance inf
      foreach candidate [copies $net] {
        set driver [driver_of $candidate]
        if {$driver eq ""} continue
        set length [distance $here [inst_center $driver]]
        if {$length < $best_distance} {
          set best $candidate
          set best_distance $length
        }
      }
      set net $best
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![dict exists $is_new $inst]} { lappend old_nets $old }
    $iterm disconnect
    incr reconnected
  }
  $iterm connect $net
}
note "patch: $ties tie cells, $reconnected frozen register inputs reconnected"

# DEAD LOGIC
# Cells whose outputs no longer reach a load go, back from the old inputs of the changed registers
proc is_load {iterm} {
  expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}
}
set removed {}
set queue [lsort -unique [lmap net $old_nets { $net getName }]]
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getBTerms] ne ""} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads} continue
  if {$driver eq ""} {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} continue
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[is_load $other]} { set dead 0 }
      }
      if {[[$iterm getNet] getBTerms] ne ""} { set dead 0 }
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {!$dead} continue
  lappend removed [list [$driver getName] [$master getName]]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [[$iterm getNet] getName] }
  }
  set input_names [lsort -unique [lmap input $inputs { $input getName }]]
  odb::dbInst_destroy $driver
  foreach name $outputs {
    set output [$block findNet $name]
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [$output getBTerms] eq ""} { odb::dbNet_destroy $output }
    # A net left with only antenna diodes loses them below
  }
  lappend queue {*}$input_names
}
set diodes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driven 0
  set diode_terms {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diode_terms $iterm
    } else {
      set driven 1
    }
  }
  if {!$driven && [$net getBTerms] eq "" && [llength $diode_terms]} {
    foreach iterm $diode_terms {
      lappend removed [list [[$iterm getInst] getName] sg13g2_antennanp]
      odb::dbInst_destroy [$iterm getInst]
      incr diodes
    }
    odb::dbNet_destroy $net
  }
}
note "patch: [llength $removed] dead cells removed ($diodes antenna diodes among them)"
set out [open $reports_dir/eco1_removed.txt w]
foreach item [lsort -index 0 $removed] { puts $out [join $item " "] }
close $out

# PLACEMENT
# Only new cells move. Every frozen cell is locked while they are legalized.
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
check_placement -verbose
global_connect

# SCAN
# The new flops join the clk chain whose register-file flop lies nearest to them, as one run
# ordered by nearest neighbour, after that flop. The chain report is rewritten with them.
set chains [dict create]
set chain_file [open $::env(ECO_CHAINS)]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $chain_file
set lengths_before [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
set centre_x 0
set centre_y 0
foreach inst $new_registers {
  lassign [inst_center $inst] x y
  set centre_x [expr {$centre_x + $x}]
  set centre_y [expr {$centre_y + $y}]
}
set centre [list [expr {$centre_x / [llength $new_registers]}] [expr {$centre_y / [llength $new_registers]}]]
set best_distance inf
dict for {chain names} $chains {
  if {$chain == 7} continue
  foreach name [lrange $names 0 end-1] {
    if {![string match u_csr.* $name]} continue
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "chain flop $name is not in the layout" }
    set length [distance $centre [inst_center $inst]]
    if {$length < $best_distance} {
      set best_distance $length
      set insert_chain $chain
      set insert_after $name
    }
  }
}
set names [dict get $chains $insert_chain]
set index [lsearch -exact $names $insert_after]
set previous [$block findInst [db_name $insert_after]]
set next [$block findInst [db_name [lindex $names [expr {$index + 1}]]]]
set order {}
set remaining $new_registers
set here [inst_center $previous]
while {[llength $remaining]} {
  set best_distance inf
  foreach inst $remaining {
    set length [distance $here [inst_center $inst]]
    if {$length < $best_distance} {
      set best_distance $length
      set best $inst
    }
  }
  lappend order $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  set here [inst_center $best]
}
set scan_net [[$next findITerm SCD] getNet]
set enable [[$previous findITerm SCE] getNet]
foreach inst $order {
  [$inst findITerm SCD] connect $scan_net
  [$inst findITerm SCE] connect $enable
  set scan_net [[$inst findITerm Q] getNet]
}
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $scan_net
dict set chains $insert_chain [linsert $names [expr {$index + 1}] {*}[lmap inst $order { plain_name [$inst getName] }]]
# CHAIN ENDS
# A chain that ends on a register without reset leaves its scan output unknown after reset in
# functional mode, where the RTL holds it at 0: the reset simulation of the final netlist failed
# on scan_out[0] so. Such a chain ends instead on the register with a reset, and not in a
# synchronizer, that lies nearest to its last register, from its own chain where it has one and
# else from another chain of its clock (chain 7 is the bc_clk chain). That register leaves its
# place, where its neighbours join up, takes the old last register's output at its scan input,
# and drives the scan output's buffer.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no net at RESET_B" }
  set driver [driver_of $net]
  if {$driver eq ""} { error "the reset net [$net getName] of [$inst getName] has no driver" }
  return [expr {![string match *tie* [[$driver getMaster] getName]]}]
}
proc input_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
  if {[llength $found] != 1} { error "[$inst getName] has [llength $found] signal inputs, not one" }
  return [lindex $found 0]
}
set moved_ends {}
foreach chain [lsort -integer [dict keys $chains]] {
  set names [dict get $chains $chain]
  set last [$block findInst [db_name [lindex $names end]]]
  if {$last eq "NULL"} { error "chain $chain's last register [lindex $names end] is not in the layout" }
  if {[has_reset $last]} continue
  set best_distance inf
  dict for {other other_names} $chains {
    if {($other == 7) != ($chain == 7)} continue
    set index 0
    foreach name $other_names {
      incr index
      if {$index == 1 || $index == [llength $other_names] || [string match *sync* $name]} continue
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "chain flop $name is not in the layout" }
      if {[dict exists $is_new $inst] || ![has_reset $inst]} continue
      set length [distance [inst_center $last] [inst_center $inst]]
      if {$other != $chain} { set length [expr {$length + 1e12}] }
      if {$length < $best_distance} {
        set best_distance $length
        set best [list $other [expr {$index - 1}] $inst]
      }
    }
  }
  if {$best_distance == inf} { error "chain $chain ends on [lindex $names end], which has no reset, and no register can end it" }
  lassign $best from index end_inst
  set from_names [dict get $chains $from]
  set previous [$block findInst [db_name [lindex $from_names [expr {$index - 1}]]]]
  set next [$block findInst [db_name [lindex $from_names [expr {$index + 1}]]]]
  set end_q [[$end_inst findITerm Q] getNet]
  if {[[$next findITerm SCD] getNet] ne $end_q || [[$end_inst findITerm SCD] getNet] ne [[$previous findITerm Q] getNet]} {
    error "chain $from is not stitched through [$end_inst getName] as the chain report says"
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { error "no port scan_out\[$chain\]" }
  set buffer [driver_of [$port getNet]]
  set buffer_in [input_iterm $buffer]
  if {[driver_of [$buffer_in getNet]] ne $last} { error "scan_out\[$chain\] is not buffered from [$last getName]" }
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$previous findITerm Q] getNet]
  [$end_inst findITerm SCD] disconnect
  [$end_inst findITerm SCD] connect [[$last findITerm Q] getNet]
  $buffer_in disconnect
  $buffer_in connect $end_q
  set end_name [lindex $from_names $index]
  dict set chains $from [lreplace $from_names $index $index]
  dict lappend chains $chain $end_name
  lappend moved_ends "chain $chain now ends on $end_name from chain $from (was [lindex $names end], [format %.1f [expr {fmod($best_distance, 1e12) / $dbu}]] um away)"
}
foreach line $moved_ends { note "scan: $line" }

set lengths_after [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
set out [open $reports_dir/scan_chains.txt w]
puts $out "chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] { puts $out "$chain [incr position] $name" }
}
close $out
note "scan: [llength $order] flops join chain $insert_chain after $insert_after"
note "scan: chain lengths before $lengths_before"
note "scan: chain lengths after  $lengths_after"

# REPAIR ON PLACEMENT
# The new cells are sized and buffered on placement parasitics before they are routed, since
# repair on the extracted wires sees no parasitics on the nets that it makes. Setup repair holds
# the frozen cells, so that only the patch changes. Its margin of 0.75 ns covers what routing on
# Metal2 to Metal4 took from the new counter's carry path (+0.39 ns at placement, +0.03 ns on the
# extracted wires with a margin of 0.35 here), so that the repair round after routing has little
# left to do: there, the setup repair's first cell swap crashed the tool (GlobalRouter::addDirtyNet)
# on this database.
# Fanout, slew and capacitance are repaired with every cell free, since a held load pin stops the
# buffering (RSZ-3006), and only the nets that the cones load break those limits. The fanout
# buffers that the repair stage put on them without parasitics otherwise cost 0.5 ns.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_dont_touch [get_cells *]
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} { unset_dont_touch [sta::find_instance [$inst getName]] }
}
repair_timing -setup -setup_margin 0.75 -repair_tns 100 -max_passes 20
unset_dont_touch [get_cells *]
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} continue
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
check_placement -verbose
global_connect
report_worst_paths $reports_dir/eco1_patch_paths.txt 10
note "patch: [llength [$block getInsts]] cells after repair on placement"

# NETS TO ROUTE
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $before_cells $inst_name] && [lindex [dict get $before_cells $inst_name] 0] ne [[$iterm getInst] getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} { lappend touched $net }
}
set moved 0
dict for {name state} $before_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $state 0]} { incr moved }
}
set trunks 0
foreach net $touched { if {[is_trunk_net $net]} { incr trunks } }
note "patch: [llength [$block getInsts]] cells (was $before_count), $moved frozen cells moved, [llength $touched] nets to route, $trunks clock trunks among them"
if {$trunks} { error "the patch touched $trunks clock trunk nets" }

# HAND-OVER TO THE ROUTE
# The touched nets lose their wires and guides. route.tcl routes them in a session of its own in
# which every other wire is held as it is; splice_def.py then puts their wiring into this
# database's DEF, and load_def.tcl makes the routed patch's database from it.
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}
set out [open $results_dir/eco1_touched.txt w]
foreach net $touched { puts $out [$net getName] }
close $out
# The touched nets' pins whose connection the patch made: those of new cells, and frozen pins that
# were on another net or on none. route.tcl lets other nets move around these pins only; a frozen
# pin that kept its net keeps the access that its neighbours left it.
set before_pin [dict create]
dict for {name pins} $before_nets {
  foreach pin $pins { dict set before_pin $pin $name }
}
set changed_pins 0
set out [open $results_dir/eco1_changed_pins.txt w]
foreach net $touched {
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {[dict exists $before_pin $pin] && [dict get $before_pin $pin] eq [$net getName]} continue
    puts $out $pin
    incr changed_pins
  }
}
close $out
note "patch: $changed_pins pins of the touched nets newly connected"
# The cells that the frozen design did not have, around which route.tcl lets other nets move
set out [open $results_dir/eco1_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} { puts $out [$inst getName] }
}
close $out

# The frozen design's cells, which the repair round holds in its setup repair
set out [open $results_dir/eco1_frozen_cells.txt w]
foreach name [lsort [dict keys $before_cells]] {
  if {[$block findInst $name] ne "NULL"} { puts $out $name }
}
close $out

close $log
write_db $results_dir/eco1_placed.odb
write_def $results_dir/eco1_placed.def
