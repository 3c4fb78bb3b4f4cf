# Spare cells

# Cells of one group
# Two scan flops with reset serve a one-bit state fix each and join the scan
# chains like every other flop. The gates cover the functions that a fix most
# often needs: 2-input NAND, NOR, AND, OR, XOR and XNOR, a 2-input mux, AOI
# and OAI, two sizes each of inverter and buffer. Every input is tied, the
# reset pins high and the rest low, with no tie cell over the kit's fanout
# of 8, so that the tie cells also serve as tie-offs for the fix.
set spare_cells {
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
  nand_0 sg13g2_nand2_1 nand_1 sg13g2_nand2_1
  nor_0 sg13g2_nor2_1 nor_1 sg13g2_nor2_1
  and_0 sg13g2_and2_1 or_0 sg13g2_or2_1
  xor_0 sg13g2_xor2_1 xnor_0 sg13g2_xnor2_1
  mux_0 sg13g2_mux2_1
  aoi_0 sg13g2_a21oi_1 oai_0 sg13g2_o21ai_1 aoi22_0 sg13g2_a22oi_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 inv_2 sg13g2_inv_4
  buf_0 sg13g2_buf_2 buf_1 sg13g2_buf_8
}
set spare_prefix spare_
set spare_tie_fanout 8
set spare_group_rows 3

# Test whether an instance is a spare cell
proc is_spare {inst} {
  return [string match $::spare_prefix* [$inst getName]]
}

# Boxes (database units) that no spare cell may overlap: placed cells, the
# SRAMs with their halos, the strips along the SRAMs' pin edges, and every
# placement blockage, hard or soft, which covers the top's channels
proc spare_keepouts {block {cells 1}} {
  set boxes {}
  set halo_x [ord::microns_to_dbu $::sram_halo_x]
  set halo_y [ord::microns_to_dbu $::sram_halo_y]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set b [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$b xMin] - $halo_x}] [expr {[$b yMin] - $halo_y}] \
        [expr {[$b xMax] + $halo_x}] [expr {[$b yMax] + $halo_y}]]
    } elseif {$cells} {
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  foreach strip [sram_pin_strips $block [ord::microns_to_dbu $::sram_strip_depth]] {
    lappend boxes [lrange $strip 4 7]
  }
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  return $boxes
}

# Test whether a box overlaps any of a list of boxes
proc overlaps_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Find the row that spans a segment at a given row bottom, or NULL
proc row_spanning {block y x0 x1} {
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] == $y && [$r xMin] <= $x0 && $x1 <= [$r xMax]} {
      return $row
    }
  }
  return NULL
}

# Count the inputs of the group's gates and flops that are tied low and high
proc spare_tied_inputs {} {
  set low 0
  set high 0
  foreach {name master} $::spare_cells {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK - SCE - SCD {}
        RESET_B {incr high}
        default {incr low}
      }
    }
  }
  return [list $low $high]
}

# Lay out one group's cells and tie cells in rows from their widths, as a
# list of {name master row offset}, and return it with the group's width
proc spare_group_layout {} {
  set cells $::spare_cells
  lassign [spare_tied_inputs] low high
  set fanout $::spare_tie_fanout
  for {set index 0} {$index < ($low + $fanout - 1) / $fanout} {incr index} {
    lappend cells tie_lo_$index [lindex $::tie_low 0]
  }
  for {set index 0} {$index < ($high + $fanout - 1) / $fanout} {incr index} {
    lappend cells tie_hi_$index [lindex $::tie_high 0]
  }
  set rows [lrepeat $::spare_group_rows 0]
  set layout {}
  set by_width {}
  foreach {name master} $cells {
    lappend by_width [list $name $master [[[ord::get_db] findMaster $master] getWidth]]
  }
  foreach cell [lsort -integer -decreasing -index 2 [lsort -index 0 $by_width]] {
    lassign $cell name master width
    set row [lsearch -exact $rows [tcl::mathfunc::min {*}$rows]]
    lappend layout [list $name $master $row [lindex $rows $row]]
    lset rows $row [expr {[lindex $rows $row] + $width}]
  }
  return [list $layout [tcl::mathfunc::max {*}$rows]]
}

# Find the free site nearest a point (um) for a group of the given width,
# searching outward in steps of rows and sites, and return its lower left
# corner (database units) with its rows, or an empty list
proc spare_group_site {block x y width keepouts} {
  set row_dy [ord::microns_to_dbu $::row_height]
  set site_dx [ord::microns_to_dbu $::site_width]
  set core [$block getCoreArea]
  set first_row [$core yMin]
  set height [expr {$::spare_group_rows * $row_dy}]
  set x_centre [ord::microns_to_dbu $x]
  set y_centre [ord::microns_to_dbu $y]
  set step_x [expr {10 * $site_dx}]
  for {set ring 0} {$ring < 200} {incr ring} {
    set candidates {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set x0 [expr {$x_centre - $width / 2 + $i * $step_x}]
        set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_dx) * $site_dx}]
        set y0 [expr {$y_centre - $height / 2 + $j * $row_dy}]
        set y0 [expr {$first_row + (($y0 - $first_row) / $row_dy) * $row_dy}]
        set distance [expr {hypot($x0 + $width / 2 - $x_centre, $y0 + $height / 2 - $y_centre)}]
        lappend candidates [list $distance $x0 $y0]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x0 y0
      set x1 [expr {$x0 + $width}]
      if {[overlaps_any [list $x0 $y0 $x1 [expr {$y0 + $height}]] $keepouts]} {
        continue
      }
      set rows {}
      for {set row 0} {$row < $::spare_group_rows} {incr row} {
        set found [row_spanning $block [expr {$y0 + $row * $row_dy}] $x0 $x1]
        if {$found eq "NULL"} {
          break
        }
        lappend rows $found
      }
      if {[llength $rows] == $::spare_group_rows} {
        return [list $x0 $y0 $rows]
      }
    }
  }
  return {}
}

# Tie input pins to the group's tie cells of one kind, at most the kit's
# fanout a cell
proc tie_spare_pins {block group pins kind} {
  set index 0
  for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
    set cell [$block findInst ${group}tie_${kind}_$index]
    set net [odb::dbNet_create $block ${group}tie_${kind}_${index}_net]
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index
  }
}

# Create and fix every spare group at its site
# Each group lies in three rows at the free site nearest its target, with
# every cell fixed and the gates and tie cells kept from repair. The flops
# stay free of that mark because the tree builder stops on a clock sink that
# has it; fixed, they still keep their places.
proc place_spares {} {
  set block [ord::get_db_block]
  lassign [spare_group_layout] layout width
  set keepouts [spare_keepouts $block]
  set row_dy [ord::microns_to_dbu $::row_height]
  set groups 0
  foreach {region sites} $::spare_sites {
    set clock [dict get $::spare_regions $region clock]
    set clock_net [[$block findBTerm $clock] getNet]
    set index 0
    foreach site $sites {
      lassign $site x y
      set found [spare_group_site $block $x $y $width $keepouts]
      if {![llength $found]} {
        error "no site for a spare group of $region near $x $y um"
      }
      lassign $found x0 y0 rows
      set group [format "%s%s_%d_" $::spare_prefix $region $index]
      set low_pins {}
      set high_pins {}
      set kept {}
      foreach cell $layout {
        lassign $cell name master row offset
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $group$name]
        $inst setOrient [[lindex $rows $row] getOrient]
        $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_dy}]
        $inst setPlacementStatus FIRM
        if {![string match *sdf* $master]} {
          lappend kept $inst
        }
        if {[string match tie_* $name]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK {$iterm connect $clock_net}
            RESET_B {lappend high_pins $iterm}
            SCE - SCD {}
            default {lappend low_pins $iterm}
          }
        }
      }
      tie_spare_pins $block $group $low_pins lo
      tie_spare_pins $block $group $high_pins hi

      # Connect the supplies first, since global connection skips a cell
      # that is kept from repair
      global_connect
      foreach inst $kept {
        $inst setDoNotTouch 1
      }
      set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $::spare_group_rows * $row_dy}]]
      lappend keepouts $box
      puts [format "place: spare group %s at %.1f %.1f um, %d cells" $group \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [llength $layout]]
      incr index
      incr groups
    }
  }
  puts "place: $groups spare groups placed"
}
