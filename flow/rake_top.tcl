# Top settings

# Synthesis
# The slices are hardened once and placed four times, so the top reads their
# RTL for the ports only.
set design rake_top
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blackboxes {rake_slice}
set hardened {rake_slice}
set estimated_cells 12000

# Floorplan
# From north to south the stack holds slice 0, slice 1, the band, slice 2 and
# slice 3, with a channel between each two and a margin at each edge. The
# height follows from the stack and the width from the aspect ratio. What is
# left east of the slices is the corridor.
set slice_master rake_slice
set slice_order {3 2 band 1 0}
set edge_margin 20.0
set channel 60.0
set band_height 300.0
set aspect_ratio 1.3
set min_corridor 200.0
set core_margin [list $row_height $row_height [expr {6 * $site_width}] [expr {6 * $site_width}]]
set slice_halo 10.0

# State SRAMs in R0 along the band's north side, pins facing the LLR units
# below them, and the eastern one clear of the corridor's east edge
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_gap 20.0
set sram_east_clearance 260.0
set sram_halo_x 10.0
set sram_halo_y 20.0

# Power grid
# TopMetal1 pairs of the top run full height in the columns that the slices
# leave free, and TopMetal2 pairs run east to west as the top's supply pins.
set grid_pin_layer TopMetal2
set top_tm1_width 10.0
set top_tm1_spacing 5.0
set tm2_width 10.0
set tm2_spacing 5.0
set tm2_pitch 100.0
set sram_m5_width 2.0
set sram_m5_pitch 15.12

# Placement
set place_density 0.55
