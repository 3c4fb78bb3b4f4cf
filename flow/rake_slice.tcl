# Slice settings

# Synthesis
set design rake_slice
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blackboxes {}
set hardened {}
set estimated_cells 18000

# Floorplan
# The slice takes its shape from the top's stack: four slices, the band, four
# channels and two edge margins must make an outline 1.3 times as tall as
# wide, with the corridor east of the slices. The floorplan searches for the
# lowest slice height whose core holds the netlist at the target utilization
# once placement has added about 9% of cell area in repair buffers and tie
# cells.
set die_width ""
set die_height ""
set top_aspect_ratio 1.3
set top_edge_margin 20.0
set top_channel 60.0
set top_band_height 300.0
set top_corridor 240.0
set target_utilization 52.0
set placement_growth 1.09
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
