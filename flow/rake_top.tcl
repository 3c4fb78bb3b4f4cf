# Top settings

# Synthesis
# The slices are hardened once and placed four times, so the top reads their
# RTL for the ports only.
set design rake_top
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blackboxes {rake_slice}
set hardened {rake_slice}
# Planned size of the top's own logic: the synthesized count of the frozen
# RTL, after the first estimate of 12,000 cells was missed by 2.0 times
set planned_cells 24000

# Floorplan
# From north to south the stack holds slice 0, slice 1, the band, slice 2 and
# slice 3, with a channel between each two and a margin at each edge. The
# height follows from the stack and the width from the aspect ratio. What is
# left east of the slices is the corridor.
set slice_master rake_slice
set slice_order {3 2 band 1 0}
set edge_margin 20.0
# The strip west of the slices carries the clock chains and the symbol
# streams' port buffers, and is the only way north and south there, since the
# routed slices block every signal layer
set west_strip 60.0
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
set top_sram_grid_halo 2.0

# Power grid
# TopMetal1 pairs of the top run full height in the columns that the slices
# leave free, and TopMetal2 pairs run east to west as the top's supply pins.
set grid_pin_layer TopMetal2
# The top is fed at six TopMetal2 taps a rail on its north and south edges,
# so its TopMetal2 straps are wide: with 10 um pairs, the top's own 39 mW
# already dropped 2 to 3 mV in the middle of the die (trial run d-top), and
# the four slices draw about 300 mW more through the same straps.
# TopMetal1 carries the current from the edges to the two middle slices, so
# its pairs are 20 um wide. With 10 um pairs the middle slices dropped
# 0.74% at virus power against 0.38 to 0.44% at the outer ones (trial run
# p-top, on the grid alone), and 20 um pairs took the worst to 0.49%.
set top_tm1_width 20.0
# Keep the rail stacks under each strap at the 24 cut columns of a 10 um
# strap. Full-width stacks block Metal2 and Metal4 over the whole strap: at
# 20 um the top lost 19% of its Metal2 tracks and detailed routing stalled
# above 2,000 violations.
set top_rail_via_columns 24
set top_tm1_spacing 5.0
set tm2_width 25.0
set tm2_spacing 5.0
set tm2_pitch 100.0
set sram_m5_width 2.0
set sram_m5_pitch 15.12

# Placement
set place_density 0.55

# Spare groups by region: their count, the clock of their flops and the
# registers that mark the region
set spare_regions {
  llr_0 {groups 3 clock clk registers {u_llr_0.*}}
  llr_1 {groups 3 clock clk registers {u_llr_1.*}}
  ring {groups 1 clock clk_ring registers {u_ring_node.* u_ring_port.* ring_data*}}
  band {groups 1 clock clk registers {bus_* skip_count* phase_reg llr_data*}}
}

# Repeaters on the nets that cross the stack
# The routed slices block every signal layer, so a net between an edge port
# and a slice pin, or between two slices, runs in the free space: the strip
# west of the slices and the corridor east of them up and down, the margins,
# channels and band across. Before global placement, each such net gets a
# chain of fixed buffers along that path, so that no repair buffer has to
# land over a slice (run h-top: a placement buffer there drove 793 fF after
# legalization moved it). The clocks have chains of their own at the clock
# tree.
set repeater_cell sg13g2_buf_8
set repeater_skip {clk clk_ring}
set repeater_prefix cross

# The pitch minimizes delay per length for the repeater on the fitted wire
# at the slow corner: sqrt(2 (Rd Cin + t0) / (r c)), where Rd, t0 and Cin
# are the buf_8's drive resistance, intrinsic delay and input capacitance
# from the slow Liberty (0.607 kohm, 0.083 ns, 0.008 pF).
set repeater_drive 0.607
set repeater_intrinsic 0.083
set repeater_input_cap 0.008

# Wire resistance and capacitance per micron at the slow corner
proc fitted_signal_rc {} {
  set handle [open flow/wire_rc.tcl]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> r c]} {
    error "flow/wire_rc.tcl holds no signal wire figures"
  }
  return [list $r [expr {$c * [dict get $::corner_cap_scale slow]}]]
}

proc repeater_pitch {} {
  lassign [fitted_signal_rc] r c
  set delay [expr {$::repeater_drive * $::repeater_input_cap + $::repeater_intrinsic}]
  return [expr {sqrt(2.0 * $delay / ($r * $c))}]
}

# Free space around the stack, in microns
# Lanes across are the gaps between the stack's items and the die's edges;
# trunks up and down are the middles of the strip and the corridor.
proc stack_space {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      set box [$inst getBBox]
      lappend slices [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set slices [lsort -real -index 1 $slices]
  set left [lindex $slices 0 0]
  set right [lindex $slices 0 2]
  set edges [list [ord::dbu_to_microns [$core yMin]]]
  foreach slice $slices {
    lappend edges [lindex $slice 1] [lindex $slice 3]
  }
  lappend edges [ord::dbu_to_microns [$core yMax]]
  set lanes {}
  foreach {bottom top} $edges {
    lappend lanes [list $bottom $top]
  }
  set strip [expr {([ord::dbu_to_microns [$core xMin]] + $left - $::slice_halo) / 2.0}]
  set corridor [expr {($right + $::slice_halo + [ord::dbu_to_microns [$core xMax]]) / 2.0}]

  # The band is the tallest lane between two slices
  set band -1
  set tallest 0.0
  for {set index 1} {$index < [llength $lanes] - 1} {incr index} {
    lassign [lindex $lanes $index] bottom top
    if {$top - $bottom > $tallest} {
      set tallest [expr {$top - $bottom}]
      set band $index
    }
  }
  lassign [lindex $lanes $band] bottom top
  return [dict create slices $slices lanes $lanes strip $strip corridor $corridor left $left right $right \
    band $band anchor [list $corridor [expr {($bottom + $top) / 2.0}]]]
}

# Lane (gap) that holds a height, as its index
proc lane_of {space y} {
  set index 0
  set best -1
  set distance 1e9
  foreach lane [dict get $space lanes] {
    lassign $lane bottom top
    set gap [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $index
    }
    incr index
  }
  return $best
}

# Entry of a pin into the free space: where the path starts, and whether it
# enters a lane (across) or a trunk (up and down)
proc pin_entry {space x y} {
  set left [dict get $space left]
  set right [dict get $space right]
  if {$x <= $left + 1.0} {
    return [list trunk [dict get $space strip] $y]
  }
  if {$x >= $right - 1.0} {
    return [list trunk [dict get $space corridor] $y]
  }
  lassign [lindex [dict get $space lanes] [lane_of $space $y]] bottom top
  return [list lane $x [expr {($bottom + $top) / 2.0}]]
}

# Corners of the path from one pin to another through the free space
proc stack_path {space from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  lassign [pin_entry $space $x0 $y0] kind0 ex0 ey0
  lassign [pin_entry $space $x1 $y1] kind1 ex1 ey1
  set points [list [list $x0 $y0] [list $ex0 $ey0]]
  if {$kind0 eq "lane" && $kind1 eq "lane"} {
    if {abs($ey0 - $ey1) > 1.0} {
      set strip [dict get $space strip]
      set corridor [dict get $space corridor]
      set trunk [expr {abs($ex0 - $strip) + abs($ex1 - $strip) < abs($ex0 - $corridor) + abs($ex1 - $corridor) ? $strip : $corridor}]
      lappend points [list $trunk $ey0] [list $trunk $ey1]
    }
  } elseif {$kind0 eq "trunk" && $kind1 eq "trunk"} {
    if {abs($ex0 - $ex1) > 1.0} {
      # Cross in the lane nearest the middle of the two heights
      lassign [lindex [dict get $space lanes] [lane_of $space [expr {($ey0 + $ey1) / 2.0}]]] bottom top
      set across [expr {($bottom + $top) / 2.0}]
      lappend points [list $ex0 $across] [list $ex1 $across]
    }
  } elseif {$kind0 eq "trunk"} {
    lappend points [list $ex0 $ey1]
  } else {
    lappend points [list $ex1 $ey0]
  }
  lappend points [list $ex1 $ey1] [list $x1 $y1]
  return $points
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# Point at a distance along a path
proc path_point {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a xa ya
    lassign $b xb yb
    set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$distance <= $step && $step > 0} {
      set f [expr {$distance / $step}]
      return [list [expr {$xa + ($xb - $xa) * $f}] [expr {$ya + ($yb - $ya) * $f}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Free site nearest a point, in the rows that the floorplan left
# Sites taken by earlier repeaters are kept in ::repeater_taken by row.
proc free_site {x y width} {
  set block [ord::get_db_block]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [ord::dbu_to_microns [$box yMin]]
    set row_top [ord::dbu_to_microns [$box yMax]]
    set dy [expr {abs(($row_y + $row_top) / 2.0 - $y)}]
    if {$dy > 120.0} {
      continue
    }
    set x_min [ord::dbu_to_microns [$box xMin]]
    set x_max [ord::dbu_to_microns [$box xMax]]
    set dx [expr {$x < $x_min ? $x_min - $x : ($x + $width > $x_max ? $x + $width - $x_max : 0.0)}]
    lappend candidates [list [expr {$dx + $dy}] $row $x_min $x_max]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost row x_min x_max
    set pitch [ord::dbu_to_microns [[$row getSite] getWidth]]
    set key [$row getName]
    set taken [expr {[info exists ::repeater_taken($key)] ? $::repeater_taken($key) : {}}]
    set start [expr {$x_min + round((min(max($x, $x_min), $x_max - $width) - $x_min) / $pitch) * $pitch}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $pitch}]
        if {$left < $x_min || $left + $width > $x_max} {
          continue
        }
        set clear 1
        foreach span $taken {
          if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend ::repeater_taken($key) [list $left [expr {$left + $width}]]
          return [list $left [ord::dbu_to_microns [[$row getBBox] yMin]] [$row getOrient]]
        }
      }
    }
  }
  error [format "no free site for a repeater near %.1f %.1f" $x $y]
}

proc is_port {object} {
  return [string match *dbBTerm $object]
}

# Centre of an instance pin or a port, in microns
proc terminal_centre {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Chain of repeaters from a net's driver to one far sink
# The first repeater sits beside the driver, so that a port or a slice's
# output drives a short stub, and the rest a pitch apart along the path. The
# chain's own nets and its cells past the first are kept from repair until
# routing; the first stays free, so that repair can still buffer the
# driver's net (repair_design stops on a dont-touch load there), and so does
# the last net of a chain to the band, which repair fans out to its cells.
proc build_repeaters {net sinks points pitch {free_end 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::repeater_cell]
  set width [ord::dbu_to_microns [$master getWidth]]
  set length [path_length $points]
  set distances [list 10.0]
  for {set d [expr {10.0 + $pitch}]} {$d < $length - 10.0} {set d [expr {$d + $pitch}]} {
    lappend distances $d
  }
  set input $net
  set kept {}
  set base "$::repeater_prefix[incr ::repeater_chains]"
  set index 0
  foreach distance $distances {
    lassign [path_point $points $distance] x y
    lassign [free_site $x $y $width] site_x site_y orient
    set inst [odb::dbInst_create $block $master ${base}_$index]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $site_y]
    $inst setPlacementStatus FIRM
    set output [odb::dbNet_create $block ${base}_net_$index]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    if {$index > 0} {
      lappend kept $inst
    }
    if {!$free_end || $index < [llength $distances] - 1} {
      lappend kept $output
    }
    set input $output
    incr index
  }
  foreach sink $sinks {
    if {![is_port $sink]} {
      $sink disconnect
    }
    $sink connect $input
  }
  lappend ::repeater_kept {*}$kept
  return $index
}

proc terminal_name {object} {
  if {[is_port $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Give every net that crosses the stack its repeaters
proc before_global_placement {} {
  set block [ord::get_db_block]
  set space [stack_space]
  set pitch [repeater_pitch]
  set anchor [dict get $space anchor]
  puts [format "place: repeaters of %s every %.0f um on the nets that cross the stack" $::repeater_cell $pitch]
  puts [format "place: the band's logic is reached at %.1f %.1f um" {*}$anchor]
  set ::repeater_chains 0
  set ::repeater_kept {}
  array unset ::repeater_taken
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set sinks {}
    set logic_sinks {}
    set logic_driven 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::repeater_skip} {
        set driver skip
        break
      }
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend sinks $bterm
      }
    }
    if {$driver eq "skip"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set is_slice [expr {[[[$iterm getInst] getMaster] getName] eq $::slice_master}]
      if {[$iterm isOutputSignal]} {
        if {$is_slice} {
          set driver $iterm
        } else {
          set logic_driven 1
        }
      } elseif {$is_slice} {
        lappend sinks $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend logic_sinks $iterm
      }
    }

    # The top's own cells are placed later, so a net between a slice pin and
    # them is led to the band, where they belong, if the pin lies away from it
    set crossed 0
    if {$driver eq "" && $logic_driven} {
      set driver $anchor
    } elseif {$driver ne "" && ![is_port $driver] && [llength $logic_sinks] && ![llength $sinks]} {
      set points [stack_path $space [terminal_centre $driver] $anchor]
      set length [path_length $points]
      if {$length > $pitch && [lane_of $space [lindex [terminal_centre $driver] 1]] != [dict get $space band]} {
        set placed [build_repeaters $net $logic_sinks $points $pitch 1]
        puts [format "place: %s from %s to the band, %.0f um, %d repeaters" [$net getName] [terminal_name $driver] $length $placed]
        incr count $placed
        incr nets
      }
      continue
    }
    if {$driver eq "" || ![llength $sinks]} {
      continue
    }
    set from [expr {[llength $driver] == 2 ? $driver : [terminal_centre $driver]}]
    foreach sink $sinks {
      set points [stack_path $space $from [terminal_centre $sink]]
      set length [path_length $points]
      if {$length <= $pitch} {
        continue
      }
      if {[llength $driver] == 2 && ([is_port $sink] || [lane_of $space [lindex [terminal_centre $sink] 1]] == [dict get $space band])} {
        continue
      }
      set placed [build_repeaters $net [list $sink] $points $pitch]
      puts [format "place: %s to %s, %.0f um, %d repeaters" [$net getName] [terminal_name $sink] $length $placed]
      incr count $placed
      set crossed 1
    }
    incr nets $crossed
  }
  puts "place: $count repeaters on $nets nets"

  # Connect the supply pins before the chains are kept from change
  global_connect
  foreach object $::repeater_kept {
    $object setDoNotTouch 1
  }
}
