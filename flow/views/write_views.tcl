source [file dirname [info script]]/views.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# PARASITICS
# The extraction rules give the number of their models on the DensityRate line. With one model
# there is no separate minimum and maximum RC to extract.
set rules $platform_dir/rcx_patterns.rules
set text [read [set channel [open $rules]]][close $channel]
if {![regexp -line {^\s*DensityRate\s+(\d+)} $text -> models]} {
  error "$rules: no DensityRate line"
}
if {$models != 1} {
  error "$rules holds $models RC models; extract one SPEF for each instead of copying the flow's"
}
set in [open $::env(VIEWS_SPEF)]
set out [open $views_dir/mfec.spef w]
fcopy $in $out
close $in
close $out
puts "views: mfec.spef is the flow's extraction with the one model of [file tail [file normalize $rules]]: min and max RC are the same extraction (an estimate)"

# ROUTING BLOCKAGES
# The flow's blockages over the reserved Metal5 tracks steer the block's own router and are no
# metal. They are removed in this session only, so that the abstract leaves the tracks open.
set removed [dict create]
foreach obstruction [$block getObstructions] {
  dict incr removed [[[$obstruction getBBox] getTechLayer] getName]
  odb::dbObstruction_destroy $obstruction
}
puts "views: routing blockages left out of the abstract: [expr {[dict size $removed] ? $removed : "none"}]"

# ABSTRACT
# Obstructions are the drawn shapes (bloat factor 0). The default factor merges shapes closer
# than 20 pitches, and -bloat_occupied_layers covers whole layers, both over the reserved tracks.
# This full abstract is a scratch file that write_abstract.py reduces to mfec.lef.
file mkdir $views_dir/work
write_abstract_lef -bloat_factor 0 $views_dir/work/mfec_full.lef

# NETLISTS
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical_only $master
  }
}
puts "views: mfec.v leaves out [join $physical_only { }]"
write_verilog $views_dir/mfec_physical.v
write_verilog -remove_cells $physical_only $views_dir/mfec.v
write_verilog -include_pwr_gnd $views_dir/mfec_lvs.v
