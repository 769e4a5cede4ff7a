source [file dirname [info script]]/load.tcl
load_stage 5_3_route_detail.odb

# PARASITICS
# Extraction rewrites the routed wires into shapes that the detailed router refuses (DRT-1010),
# so it runs in a session of its own and the repair session reads only the SPEF
write_corner_spefs $results_dir/5_4_eco_before
