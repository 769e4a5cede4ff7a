source [file dirname [info script]]/load.tcl
load_stage 5_4_eco.odb
source $rules_dir/padding.tcl
source $rules_dir/layers.tcl

# ANTENNAS
repair_routed_antennas $reports_dir/5_4_eco_antenna.txt $reports_dir/5_4_eco_drc.rpt
global_connect

write_db $results_dir/5_4_eco.odb
