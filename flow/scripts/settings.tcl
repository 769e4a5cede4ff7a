# PLATFORM
set design mfec
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef
set slow_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The platform's copy of the SRAM views gives A_DOUT a maximum capacitance of 6.4e-14 pF, which no
# net meets; the kit's own views carry the datasheet's 0.064 pF and are read instead.
set sram_slow_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
set site CoreSite
set threads 8

# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at both, with the
# kit's own views of the cells and the SRAM.
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_liberty [dict create \
  slow [list $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_views/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_views/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

# ROUTED CORNERS
# The routed repair and the final report time the block as the sign-off does: the platform's
# views of the cells, which differ from the kit's (revision 0.1.3 against 0.1.4), and the routed
# wires extracted with the rules' own resistance and the capacitance scaled to each corner.
set routed_liberty [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_views/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_views/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set routed_cap_scale [dict create slow 1.12 fast 0.88]
set routed_setup_margin 0.05    ;# ns, for the nets that the routed repair routes again

set results_dir $::env(FLOW_RESULTS)
set reports_dir $::env(FLOW_REPORTS)
set rules_dir $::env(FLOW_RULES)

# SYNTHESIS
# Mapping leaves out the scan flops; the scan step swaps every flop for its twin.
set synth_period_ps 7500
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}

# FLOORPLAN
set core_utilization 0.52
set utilization_growth 0.06
set aspect_ratio 0.5
set core_margin_x 10.08
set core_margin_y 11.34
# Fixed at RTL freeze from the scan netlist of that RTL at 52%
set frozen_core_width 2093.76
set frozen_core_height 1035.72
# About 215 nets leave a channel through its mouth (read and write data, address, control,
# clock and scan), and global routing counts 2.5 tracks a micron there after the layer
# adjustments, on Metal3 and the free Metal5 tracks. 100 um keeps the mouth near 85% full.
set channel_height 100.0
set sram_halo 10.0
set sram_halo_x 20.0
set mouth_depth 40.0
set north_pins {in_valid in_data* in_ready}
set west_pins {vbus_in*}
set east_pins {vbus_out*}
set south_pins {phy_data* phy_sof bc_valid bc_last bc_data* reg_addr* reg_rdata* clk rst_n bc_clk bc_rst_n scan_en scan_mode scan_in* scan_out*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# SCAN
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# POWER GRID
set rail_width 0.44
set strap_pitch 75.6
set strap_offset 13.6
set metal4_strap_width 2.2
set topmetal1_strap_width 2.2
set metal5_core_bands 20
set metal5_sram_bands 12

# PLACEMENT
set placement_density_margin 0.08
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set placement_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

# SPARE CELLS
# A group of spare gates and scan flops stands near the centre of each tile of the core that has
# rows. The tile edge keeps every register within reach of a group, and the group count is that
# of the frozen floorplan. Every input of a spare is tied low.
set spare_prefix spare
set spare_pitch 150.0           ;# um, tile edge
set spare_reach 160.0           ;# um, Manhattan: half a tile perimeter, 148.8, and the group centre's offset
set spare_spread 30.0           ;# um, Manhattan, from a group's centre to each of its cells
set spare_groups 84
set spare_gates {
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_buf_4 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
}
set spare_flops {sg13g2_sdfrbpq_1 2}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8          ;# the kit's default maximum fanout

# ROUTING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
