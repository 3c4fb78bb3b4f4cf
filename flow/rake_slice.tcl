# Slice settings

# Synthesis
set design rake_slice
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blackboxes {}
set hardened {}
# Planned size: the synthesized count of the frozen RTL with FINGERS at 8,
# after the first estimate of 18,000 cells was missed by 2.9 times
set planned_cells 52000

# Floorplan
# The outline is fixed. Its height is 243 rows and the core margins, the most
# that keeps the slice within the specification's 2.81 mm2; its width is what
# the top's stack leaves beside a 200 um corridor: four slices, the 300 um
# band, four 60 um channels and two 20 um edge margins, 1.3 times as tall as
# wide, with the 60 um strip and a 20 um margin beside the slices. The cells
# of run f-slice after the clock tree (1.13 mm2) fill 52.2% of this core
# less the SRAMs.
set die_width 3015.36
set die_height 926.1
set core_margin [list $row_height $row_height [expr {6 * $site_width}] [expr {6 * $site_width}]]

# SRAMs 0 and 1 along the north edge in R0 and 2 and 3 along the south edge
# in MX, so that the pins of both rows face the channel between them
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_places {
  0 {north 0 R0}
  1 {north 1 R0}
  2 {south 0 MX}
  3 {south 1 MX}
}
set sram_halo_x 10.0
set sram_halo_y 20.0

# Pins by edge. West pins keep to the channel between the SRAM rows, north
# and south pins to the logic east of the SRAMs.
set pin_sides {
  west  {clk rst_n clk_ring rst_ring_n sym_valid* sym_data*}
  east  {cmb_phase cmb_valid cmb_data* cmb_idle*}
  north {ring_in_valid ring_in_data*}
  south {ring_out_valid ring_out_data* scan_en test_mode scan_in* scan_out*}
}

# Power grid
set grid_pin_layer TopMetal1
set m5_width 1.2
set m5_pitch 37.8
set sram_m5_width 2.0
set sram_m5_pitch 15.12

# Placement
set place_density 0.60

# Spare groups by region: their count, the clock of their flops and the
# registers that mark the region
set spare_regions {
  lanes {groups 6 clock clk registers {u_datapath.g_lane* u_datapath.g_update* u_datapath.u_estimates*}}
  combiner {groups 2 clock clk registers {u_datapath.u_combiner* u_datapath.u_slicer* cmb_*}}
  scheduler {groups 3 clock clk registers {u_scheduler* u_finger_state* finger_* active_* seed_*}}
  registers {groups 3 clock clk registers {u_regs* slot_* bus_*}}
  deskew {groups 3 clock clk registers {u_deskew.* lane_word* u_input*}}
}
