# Flow settings

set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite
set row_height 3.78
set site_width 0.48

# Corners: standard cells and SRAMs by corner
set corners {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
  typ  {cells typ_1p20V_25C   srams typ_1p20V_25C}
}
set timing_corner slow
# Capacitance scale of each corner's extraction, as sign-off sets it
set corner_cap_scale {slow 1.12 typ 1 fast 0.88}

# Synthesis
# Every SRAM of the design is read as a black box at both levels, because the
# RTL reader checks the wrappers of the other level too.
set clock_period 8.68
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# ABC maps for delay against the period, without its own buffering.
# Buffers are left to repair_design, which sees the placement.
set abc_script {
  strash
  &get -n
  &fraig -x
  &put
  scorr
  dc2
  strash
  &get -n
  &dch -f
  &nf {D}
  &put
  topo
  upsize {D}
  dnsize {D}
  stime -p
}

# Floorplan
set io_layer_horizontal Metal3
set io_layer_vertical Metal2
set io_min_distance 0.96

# Tracks fall on the cells' grid, 0.48 um across and 0.42 um up on the
# lower five metals, because the platform's own tracks miss it.
set tracks {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.46 2.28 1.46 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}

# Scan: chains stitched by location after global placement
set scan_chains 4
set scan_column 40.0
set lockup_latch sg13g2_dllrq_1

# Clock drivers and spare cells stay out of this depth (um) along each SRAM
# pin edge
set sram_strip_depth 20.0

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44

# TopMetal1 pattern shared by slice and top: a slice pair every pitch, and
# the top's own pair half a pitch further in the columns between them
set tm1_pitch 100.0
set tm1_width 5.0
set tm1_spacing 5.0
set tm1_slice_offset 25.0

# Placement and routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place_pad 1
# Repair limits: the slew that repair holds every pin to (ns), the margins
# at placement, after the clock tree and after global routing (slew and
# capacitance in percent of the limits, setup in ns)
set repair_max_slew 1.0
set repair_margin 30
set setup_margin 0.1
# Run g-slice repaired to +0.107 ns on global routing and came out at
# -0.196 ns extracted, so the repair after global routing keeps 0.3 ns
set route_setup_margin 0.3

source flow/$level.tcl
