# Floorplan

source flow/common.tcl

# Read the netlist
read_views $timing_corner
read_verilog $build_dir/synth.v
link_design $design
read_constraints constraints/$level.func.sdc

# Swap flops for scan flops
# This comes before the power grid, because scan_replace crashes once the
# grid is built.
scan_replace
set scan_flops 0
set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
puts "floorplan: $scan_flops scan flops, [llength $plain_flops] plain flops"
if {[llength $plain_flops]} {
  error "flops left without scan: [lrange $plain_flops 0 9]"
}

lassign $core_margin margin_bottom margin_top margin_left margin_right

# Derive the top's outline from the stack of slices
if {$level eq "rake_top"} {
  set slice_lef [[ord::get_db] findMaster $slice_master]
  set slice_width [ord::dbu_to_microns [$slice_lef getWidth]]
  set slice_height [ord::dbu_to_microns [$slice_lef getHeight]]
  set slices_in_stack [llength [lsearch -all -not $slice_order band]]
  set die_height [expr {2 * $edge_margin + $slices_in_stack * $slice_height + $band_height \
    + ([llength $slice_order] - 1) * $channel}]
  set die_width [expr {ceil(max($die_height / $aspect_ratio, $west_strip + $edge_margin + $slice_width + $min_corridor) / $site_width) * $site_width}]
  set corridor [expr {$die_width - $west_strip - $edge_margin - $slice_width}]
  puts [format "floorplan: slice %.2f x %.2f um, top %.2f x %.2f um, %.3f times as tall as wide, corridor %.2f um" \
    $slice_width $slice_height $die_width $die_height [expr {$die_height / $die_width}] $corridor]
  if {abs($die_height / $die_width - $aspect_ratio) > 0.01} {
    puts "floorplan: warning, the slices do not fit an outline $aspect_ratio times as tall as wide"
  }
}

# Set die and core
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
foreach {layer pattern} $tracks {
  lassign $pattern x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
  $die_width $die_height $core_left $core_bottom $core_right $core_top]

# Snap a coordinate down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Put an instance at a lower-left corner with an orientation
proc place_instance {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

if {$level eq "rake_slice"} {

  # Find the deskew SRAMs by master and number them by instance name
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_sram_(\d+)} [$inst getName] -> index]} {
      dict set srams $index $inst
    }
  }
  if {[lsort -integer [dict keys $srams]] ne [lsort -integer [dict keys $sram_places]]} {
    error "expected SRAMs [dict keys $sram_places], found [dict keys $srams]"
  }

  # Place the SRAM block at the west end, one row on each long edge
  dict for {index place} $sram_places {
    lassign $place edge column orient
    set inst [dict get $srams $index]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [snap [expr {$core_left + $column * ($width + 2 * $sram_halo_x)}] $site_width]
    if {$edge eq "north"} {
      set y [expr {$core_top - $height}]
    } else {
      set y $core_bottom
    }
    place_instance $inst $x $y $orient
  }

  # Keep west pins in the channel, north and south pins clear of the SRAMs
  set channel_bottom $core_bottom
  set channel_top $core_top
  set sram_east $core_left
  dict for {index inst} $srams {
    set box [$inst getBBox]
    if {[lindex [dict get $sram_places $index] 0] eq "north"} {
      set channel_top [expr {min($channel_top, [ord::dbu_to_microns [$box yMin]] - $sram_halo_y)}]
    } else {
      set channel_bottom [expr {max($channel_bottom, [ord::dbu_to_microns [$box yMax]] + $sram_halo_y)}]
    }
    set sram_east [expr {max($sram_east, [ord::dbu_to_microns [$box xMax]] + $sram_halo_x)}]
  }
  set pin_regions [dict create \
    west "left:$channel_bottom-$channel_top" \
    east "right:*" \
    north "top:$sram_east-$die_width" \
    south "bottom:$sram_east-$die_width"]
  set pin_groups {}
  foreach {side patterns} $pin_sides {
    lappend pin_groups $patterns [dict get $pin_regions $side]
  }
  puts [format "floorplan: channel %.2f to %.2f um, SRAM block ends at %.2f um" \
    $channel_bottom $channel_top $sram_east]

  # Cut rows under the SRAMs and their halos
  cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
}

if {$level eq "rake_top"} {

  # Find the slices and the state SRAMs by master, numbered by instance name
  set slices {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $slice_master && [regexp {u_slice_(\d+)} [$inst getName] -> index]} {
      dict set slices $index $inst
    } elseif {$master eq $sram_master && [regexp {u_llr_(\d+)} [$inst getName] -> index]} {
      dict set srams $index $inst
    }
  }
  if {[lsort -integer [dict keys $slices]] ne [lsort -integer [lsearch -all -inline -not $slice_order band]]} {
    error "expected slices [lsearch -all -inline -not $slice_order band], found [dict keys $slices]"
  }
  if {[dict size $srams] != 2} {
    error "expected two state SRAMs, found [dict keys $srams]"
  }

  # Stack slices and band from south to north, slices past the west strip
  set x [snap $west_strip $site_width]
  set y $edge_margin
  foreach item $slice_order {
    if {$item eq "band"} {
      set band_bottom $y
      set y [expr {$y + $band_height + $channel}]
    } else {
      place_instance [dict get $slices $item] $x [snap $y 0.005] R0
      set y [expr {$y + $slice_height + $channel}]
    }
  }
  set slice_x $x
  set band_top [expr {$band_bottom + $band_height}]

  # State SRAMs side by side along the band's north side, unit 1 to the east
  set sram_lef [[dict get $srams 0] getMaster]
  set sram_width [ord::dbu_to_microns [$sram_lef getWidth]]
  set sram_height [ord::dbu_to_microns [$sram_lef getHeight]]
  set x [snap [expr {$core_right - $sram_east_clearance - $sram_width}] $site_width]
  foreach index [lsort -integer -decreasing [dict keys $srams]] {
    place_instance [dict get $srams $index] $x [snap [expr {$band_top - $sram_height}] 0.005] R0
    set x [snap [expr {$x - $sram_gap - $sram_width}] $site_width]
  }

  # Keep the top's cells off the rows between the state SRAMs and the slice
  # above them. The SRAMs block Metal1 to Metal4 and their grid takes Metal5,
  # so a cell placed there reaches the band's cells below only around the
  # SRAMs: LLR nets of 0.5 pF after global routing in trial run top-trial2.
  set die [$block getDieArea]
  foreach inst [dict values $srams] {
    set box [$inst getBBox]
    set above [ord::dbu_to_microns [$die yMax]]
    dict for {index slice} $slices {
      set bottom [ord::dbu_to_microns [[$slice getBBox] yMin]]
      if {$bottom > [ord::dbu_to_microns [$box yMax]]} {
        set above [expr {min($above, $bottom)}]
      }
    }
    set x_low [expr {[ord::dbu_to_microns [$box xMin]] - $sram_halo_x}]
    set x_high [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo_x}]
    set y_low [ord::dbu_to_microns [$box yMax]]
    odb::dbBlockage_create $block [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $above]
    puts [format "floorplan: no cells above %s from %.2f to %.2f um" [$inst getName] $y_low $above]
  }

  # Keep the top's cells out of the corridor beside the slices
  # Global placement spread LLR unit 1's logic down the corridor beside slice
  # 2, up to 500 um from the band, where the chains from slices 2 and 3 and
  # the port chains run north: global routing of the closing build overflowed
  # there (370 gcells, and 563 with Metal5 kept off the state SRAMs), and took
  # nets into the slice's blocked edge. Soft blockages keep global placement
  # to the band's lane, which has room to the west, while legalization and
  # repair may still put a buffer on a corridor net where it lies.
  set core [$block getCoreArea]
  set slice_right 0.0
  set lane_bottom 0.0
  set lane_top [ord::dbu_to_microns [$die yMax]]
  dict for {index slice} $slices {
    set box [$slice getBBox]
    set slice_right [expr {max($slice_right, [ord::dbu_to_microns [$box xMax]])}]
    if {[ord::dbu_to_microns [$box yMax]] <= $band_bottom} {
      set lane_bottom [expr {max($lane_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
      set lane_top [expr {min($lane_top, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
  set corridor_left [expr {$slice_right + $slice_halo}]
  foreach {y_low y_high} [list [ord::dbu_to_microns [$core yMin]] $lane_bottom \
      $lane_top [ord::dbu_to_microns [$core yMax]]] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $corridor_left] \
      [ord::microns_to_dbu $y_low] [$core xMax] [ord::microns_to_dbu $y_high]]
    $blockage setSoft
    puts [format "floorplan: corridor kept for wires from %.2f to %.2f um" $y_low $y_high]
  }

  # Keep them out of the other channels and the edge margins too
  # With the corridor kept, global placement put 184 cells of LLR unit 1
  # into the channel between slices 2 and 3 (run i-top), 1 mm from the band,
  # and five of its registers there were clocked 0.2 ns after the window.
  set edges [list [ord::dbu_to_microns [$core yMin]]]
  foreach slice [lsort -real -index 1 [lmap {index slice} $slices {
      set box [$slice getBBox]
      list $index [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]}]] {
    lappend edges [lindex $slice 1] [lindex $slice 2]
  }
  lappend edges [ord::dbu_to_microns [$core yMax]]
  set slice_left [ord::dbu_to_microns [[[dict get $slices [lindex [dict keys $slices] 0]] getBBox] xMin]]
  foreach {y_low y_high} $edges {
    if {$y_low >= $lane_bottom && $y_high <= $lane_top} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $slice_left] \
      [ord::microns_to_dbu $y_low] [ord::microns_to_dbu $corridor_left] [ord::microns_to_dbu $y_high]]
    $blockage setSoft
    puts [format "floorplan: channel kept for wires from %.2f to %.2f um" $y_low $y_high]
  }

  # Put each slice's streams on the west edge in front of its symbol pins
  set sym_bottom $slice_height
  set sym_top 0.0
  foreach mterm [$slice_lef getMTerms] {
    if {[string match sym_* [$mterm getName]]} {
      set box [$mterm getBBox]
      set sym_bottom [expr {min($sym_bottom, [ord::dbu_to_microns [$box yMin]])}]
      set sym_top [expr {max($sym_top, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  set west_groups {}
  dict for {index inst} $slices {
    set names {}
    for {set bit 0} {$bit < 80} {incr bit} {
      lappend names "sym_data\[[expr {80 * $index + $bit}]\]"
    }
    lappend names "sym_valid\[[expr {2 * $index}]\]" "sym_valid\[[expr {2 * $index + 1}]\]"
    set origin [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    lappend west_groups $names [format "left:%.2f-%.2f" [expr {$origin + $sym_bottom}] [expr {$origin + $sym_top}]]
  }
  # North and south pins go to the corridor, where rows are left for their
  # port buffers
  set corridor_left [expr {$slice_x + $slice_width + $slice_halo}]
  set pin_groups [concat $west_groups [list \
    {clk rst_n} "left:$band_bottom-$band_top" \
    {llr_valid* llr_data*} "right:$band_bottom-$band_top" \
    {clk_ring rst_ring_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*} "top:$corridor_left-$core_right" \
    {scan_en test_mode scan_in* scan_out*} "bottom:$corridor_left-$core_right"]]

  # Cut rows under the slices and SRAMs and their halos
  cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo
}

# Check that every macro is placed inside the core, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
puts "floorplan: [llength $placed] macros are legal"

# Place pins by edge against a quick placement of the cells
# The initial placement alone orders the pins well enough, and the Nesterov
# rounds took minutes at this size for nothing that the next stage keeps.
foreach {patterns region} $pin_groups {
  set_io_pin_constraint -region $region -pin_names [get_ports $patterns]
}
set_routing
global_placement -skip_io -skip_nesterov_place -density $place_density
place_pins -hor_layers $io_layer_horizontal -ver_layers $io_layer_vertical -min_distance $io_min_distance

report_utilization floorplan
write_db $build_dir/floorplan.odb
