# Cell density and clock buffers along the SRAMs' pin edges
# Usage: EDGE_DB=build/LEVEL/final.odb openroad -exit -no_init scripts/sram_edge_density.tcl
# For each SRAM, the strip of EDGE_DEPTH um (default 20) outside its pin edge
# (the side of its outline nearest the mean of its signal pins) is compared
# with the whole core: placed standard cell area over the row area that lies
# in the strip, and the clock buffers and inverters whose centre is in it.
# Fillers, taps and well ties are not counted.
read_db $::env(EDGE_DB)
set block [ord::get_db_block]
set depth [expr {round([expr {[info exists ::env(EDGE_DEPTH)] ? $::env(EDGE_DEPTH) : 20}] * [$block getDbUnitsPerMicron])}]

proc counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![regexp {tap|fill|decap} [$master getName]]}]
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc row_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row [$::block getRows] {
    set b [$row getBBox]
    set w [expr {min($x1, [$b xMax]) - max($x0, [$b xMin])}]
    set h [expr {min($y1, [$b yMax]) - max($y0, [$b yMin])}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + double($w) * $h}]
    }
  }
  return $area
}

# Cells by centre, once
set cells {}
set total_area 0.0
foreach inst [$block getInsts] {
  if {![counted $inst]} {
    continue
  }
  set b [$inst getBBox]
  set area [expr {double([$b getDX]) * [$b getDY]}]
  lappend cells [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}] $area [drives_clock $inst]]
  set total_area [expr {$total_area + $area}]
}
set core [$block getCoreArea]
set core_rows [row_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_clock 0
foreach cell $cells {
  incr core_clock [lindex $cell 3]
}
puts [format "edge: core density %.1f%%, %d clock drivers, %.2f per 1000 um2 of rows" \
  [expr {100.0 * $total_area / $core_rows}] $core_clock [expr {1e3 * $core_clock / ($core_rows / 1e6)}]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {RM_IHPSG13} [[$inst getMaster] getName]]} {
    continue
  }
  set b [$inst getBBox]
  # Each connected signal pin counts for the side of the outline it is nearest
  set count [dict create south 0 north 0 west 0 east 0]
  foreach iterm [$inst getITerms] {
    if {(![$iterm isInputSignal] && ![$iterm isOutputSignal]) || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 1 [list [list south [expr {$y - [$b yMin]}]] \
      [list north [expr {[$b yMax] - $y}]] [list west [expr {$x - [$b xMin]}]] [list east [expr {[$b xMax] - $x}]]]] 0 0]
    dict incr count $nearest
  }
  set pins [tcl::mathop::+ {*}[dict values $count]]
  if {!$pins} {
    error "edge: [$inst getName] has no connected signal pin"
  }
  set strips [dict create \
    south [list [$b xMin] [expr {[$b yMin] - $depth}] [$b xMax] [$b yMin]] \
    north [list [$b xMin] [$b yMax] [$b xMax] [expr {[$b yMax] + $depth}]] \
    west [list [expr {[$b xMin] - $depth}] [$b yMin] [$b xMin] [$b yMax]] \
    east [list [$b xMax] [$b yMin] [expr {[$b xMax] + $depth}] [$b yMax]]]
  dict for {side strip} $strips {
  if {[dict get $count $side] < 0.1 * $pins} {
    continue
  }
  lassign $strip x0 y0 x1 y1
  set rows [row_area $x0 $y0 $x1 $y1]
  set area 0.0
  set clock 0
  foreach cell $cells {
    lassign $cell x y a c
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + $a}]
      incr clock $c
    }
  }
  if {$rows <= 0} {
    puts [format "edge: %s %s edge, %d of %d pins, no rows within %.0f um" [$inst getName] $side \
      [dict get $count $side] $pins [expr {$depth / 1000.0}]]
    continue
  }
  puts [format "edge: %s %s edge, %d of %d pins, density %.1f%%, %d clock drivers, %.2f per 1000 um2 of rows" \
    [$inst getName] $side [dict get $count $side] $pins [expr {100.0 * $area / $rows}] $clock \
    [expr {1e3 * $clock / ($rows / 1e6)}]]
  }
}
