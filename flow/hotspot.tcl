# Straps over the drop hot spots of a routed level

source flow/late.tcl

# Pass the routed database on unchanged when HOTSPOT_STRAPS=0
# Straps are the default at both levels. The slice's straps sign off once
# joined to the slice's own stripes (run n-hot). The top's first trial routed
# clean and then stopped in its first repair round on a repeater that found
# no site (DPL-0036), which flow/eco.tcl now legalizes with a wider search.
if {!$::env(HOTSPOT_STRAPS)} {
  pass_on_route $build_dir/hotspot.odb $report_dir/hotspot_drc.rpt
  puts "hotspot: no straps, route.odb passed on"
  exit
}

read_views $timing_corner
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_routing
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set map_dir $build_dir/hotspot
file mkdir $map_dir

# Time each step for the report
set step_start [clock milliseconds]
set step_times {}
proc end_step {name} {
  set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
  lappend ::step_times [format "%-28s %7.1f s" $name $seconds]
  puts [format "hotspot: %s took %.1f s" $name $seconds]
  set ::step_start [clock milliseconds]
}

# Estimate cell power at the slow corner
# The flow has no simulated activity, so the timer propagates it from the
# inputs, each toggling at random every cycle. On the slice this gives about
# four times the power that sign-off takes over the workload's virus window.
# The drops here rank the hot spots and compare before with after, and
# sign-off judges the budget at the virus window's power. The top replaces
# these figures with sign-off's view of its supply (hotspot_supply).
set supply_volts 1.08
set nominal_volts 1.2
estimate_parasitics -placement
set_power_activity -input -activity 0.5
set power_mw [reported_power_mw]
puts [format "hotspot: %.1f mW at the slow corner" $power_mw]
set_pdnsim_net_voltage -net $power_net -voltage $supply_volts
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
set source_files {}
if {[info commands hotspot_supply] ne ""} {
  set source_files [hotspot_supply $power_mw]
  set power_mw $::hotspot_total_mw
}
end_step "power"

# Find the rails, their via stacks and the stack's vias of a supply net
# A stack is the column of Metal1 to Metal5 vias that pdngen drops on a rail
# where a strap above crosses it. Its Metal1 via marks where the rail is fed.
proc supply_layout {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "Metal1"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set stacks {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      lassign [$box getViaXY] x y
      set via [$box getBlockVia]
      set bottom [[$via getBottomLayer] getName]
      if {![dict exists $rails $y] || $bottom ni {Metal1 Metal2 Metal3 Metal4}} {
        continue
      }
      dict set vias $bottom $via
      if {$bottom eq "Metal1"} {
        dict lappend stacks $y $x
      }
    }
  }
  if {[dict size $vias] != 4} {
    error "$net_name has rail vias on [dict keys $vias] only, not a stack from Metal1 to Metal5"
  }
  dict for {y xs} $stacks {
    dict set stacks $y [lsort -integer -unique $xs]
  }
  return [dict create rails $rails stacks $stacks vias $vias ys [lsort -integer [dict keys $rails]]]
}

# Measure the static drop of one net into a voltage file
proc measure_drop {net_name label} {
  set path $::map_dir/${net_name}_$label.csv
  file delete $path
  set sources {}
  if {[dict exists $::source_files $net_name]} {
    set sources [list -vsrc [dict get $::source_files $net_name]]
  }
  analyze_power_grid -net $net_name -voltage_file $path {*}$sources
  if {![file exists $path] || [file size $path] == 0} {
    error "analyze_power_grid wrote no voltages for $net_name"
  }
  return $path
}

# Read a voltage file as {x y drop}, in database units and volts
proc read_drops {path ground} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set header [split [lindex $lines 0] ,]
  set x_column [lsearch $header "X location"]
  set y_column [lsearch $header "Y location"]
  set v_column [lsearch $header "Voltage"]
  if {$x_column < 0 || $y_column < 0 || $v_column < 0} {
    error "$path has no location or voltage column: [lindex $lines 0]"
  }
  set nodes {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    set volts [lindex $fields $v_column]
    if {![string is double -strict $volts]} {
      error "$path has a row without a voltage: $line"
    }
    set drop [expr {$ground ? $volts : $::supply_volts - $volts}]
    lappend nodes [list [expr {round([lindex $fields $x_column] * $::dbu)}] \
      [expr {round([lindex $fields $y_column] * $::dbu)}] $drop]
  }
  if {![llength $nodes]} {
    error "$path has no nodes"
  }
  return $nodes
}

# Find the worst drop of each rail segment between two stacks
# A node belongs to the nearest rail of its net. Segment -1 runs from the
# rail's west end to its first stack, and the last from its last stack to
# its east end. Each entry is {worst drop, x of that node}.
proc segment_drops {nodes layout} {
  set ys [dict get $layout ys]
  set stacks [dict get $layout stacks]
  set reach [expr {round($::row_height * $::dbu / 2)}]
  set segments {}
  foreach node $nodes {
    lassign $node x y drop
    set index [lsearch -bisect -integer $ys $y]
    set best ""
    foreach candidate [list $index [expr {$index + 1}]] {
      if {$candidate < 0 || $candidate >= [llength $ys]} {
        continue
      }
      set rail [lindex $ys $candidate]
      if {abs($rail - $y) <= $reach && ($best eq "" || abs($rail - $y) < abs($best - $y))} {
        set best $rail
      }
    }
    if {$best eq ""} {
      continue
    }
    set xs [expr {[dict exists $stacks $best] ? [dict get $stacks $best] : {}}]
    set key [list $best [lsearch -bisect -integer $xs $x]]
    if {![dict exists $segments $key] || $drop > [lindex [dict get $segments $key] 0]} {
      dict set segments $key [list $drop $x]
    }
  }
  return $segments
}

# Take from each segment's worst drop the drop at the stacks that feed it
# At the top the slices' current makes the whole grid sag towards the middle
# slices, which straps over the rails cannot mend, and every rail segment
# then lies within the hot share of the worst. Its own rail's drop, from the
# feeding stacks to its worst node, is what a strap removes, so the top
# ranks segments by that. Each entry becomes {own drop, x of the worst node}.
if {$level eq "rake_top"} {
  proc own_segment_drops {nodes layout segments} {
    set stacks [dict get $layout stacks]
    set reach [expr {round($::row_height * $::dbu / 2)}]
    set fed {}
    foreach node $nodes {
      lassign $node x y drop
      if {![dict exists $stacks $y]} {
        continue
      }
      set xs [dict get $stacks $y]
      set index [lsearch -bisect -integer $xs $x]
      foreach candidate [list $index [expr {$index + 1}]] {
        if {$candidate < 0 || $candidate >= [llength $xs] || abs([lindex $xs $candidate] - $x) > $reach} {
          continue
        }
        set key [list $y $candidate]
        if {![dict exists $fed $key] || $drop < [dict get $fed $key]} {
          dict set fed $key $drop
        }
      }
    }
    set own {}
    dict for {key entry} $segments {
      lassign $key y index
      lassign $entry worst x
      set base {}
      foreach candidate [list $index [expr {$index + 1}]] {
        if {[dict exists $fed [list $y $candidate]]} {
          lappend base [dict get $fed [list $y $candidate]]
        }
      }
      if {![llength $base]} {
        continue
      }
      dict set own $key [list [expr {$worst - [tcl::mathfunc::min {*}$base]}] $x]
    }
    return $own
  }
}

# Measure both nets before the straps
set nets [list $power_net $ground_net]
set before {}
set layouts {}
set segments {}
foreach net_name $nets {
  dict set layouts $net_name [supply_layout $net_name]
  set path [measure_drop $net_name before]
  set nodes [read_drops $path [expr {$net_name eq $ground_net}]]
  set worst 0.0
  foreach node $nodes {
    set worst [expr {max($worst, [lindex $node 2])}]
  }
  dict set before $net_name $worst
  dict set segments $net_name [segment_drops $nodes [dict get $layouts $net_name]]
  if {$level eq "rake_top"} {
    dict set segments $net_name [own_segment_drops $nodes [dict get $layouts $net_name] [dict get $segments $net_name]]
  }
  puts [format "hotspot: %s before %.2f mV worst, %d nodes, %d rail segments" $net_name \
    [expr {$worst * 1000}] [llength $nodes] [dict size [dict get $segments $net_name]]]
}
end_step "drop before"

# Pick the hot rail segments
# A segment is hot when its worst node drops at least this share of its
# net's worst drop; at the top, when its own rail's drop does.
set hot_share 0.3
set hot {}
foreach net_name $nets {
  set limit [expr {$hot_share * [dict get $before $net_name]}]
  set count 0
  dict for {key entry} [dict get $segments $net_name] {
    if {[lindex $entry 0] >= $limit} {
      dict lappend hot $net_name [list {*}$key {*}$entry]
      incr count
    }
  }
  puts [format "hotspot: %s %d hot segments at %.2f mV and above" $net_name $count [expr {$limit * 1000}]]
}

# Collect the other supply net's Metal5 shapes, which a strap must clear
proc other_net_boxes {net_name layer_name} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [$net getName] eq $net_name} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Collect a supply net's own Metal5 shapes, which a strap joins where they
# come closer than the layer's spacing
proc own_net_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Plan a Metal5 strap over each hot segment, with new stacks along it
# The strap runs over the rail from stack to stack, or from the last stack to
# the rail's end, and joins the Metal5 pads of those stacks, which reach
# TopMetal1. New stacks go every stack_pitch between them, so that the rail
# is fed at short intervals. The straps are 1.2 um wide at both levels, as the
# slice's own Metal5 straps.
set strap_width [expr {round(1.2 * $dbu)}]
set stack_pitch [expr {round(20.0 * $dbu)}]
# New stacks sit on the kit's 5 nm drawing grid: evenly spaced positions
# fell between grid points at the top, and sign-off's DRC marked two stacks
# there as off grid on Via1 to Via4 and Metal2 to Metal4 (release run of
# commit 0e9a51b)
set grid [expr {max(1, [$tech getManufacturingGrid])}]
proc on_grid {x} {
  return [expr {round(double($x) / $::grid) * $::grid}]
}
set end_margin [expr {round(0.5 * $dbu)}]
set clearance [expr {round(0.3 * $dbu)}]
set metal5_spacing [[$tech findLayer Metal5] getSpacing]
set planned {}
set drawn {}
foreach net_name $nets {
  if {![dict exists $hot $net_name]} {
    continue
  }
  set layout [dict get $layouts $net_name]
  set via_half [[[dict get $layout vias Metal1] getBBox] xMax]
  set blockers [other_net_boxes $net_name Metal5]
  set own_boxes [own_net_boxes $net_name Metal5]
  foreach segment [dict get $hot $net_name] {
    # Keep to the piece of rail that holds the worst node, since rails stop
    # at the SRAMs
    lassign $segment y index drop worst_x
    set piece {0 -1}
    foreach candidate [dict get $layout rails $y] {
      if {[lindex $candidate 0] <= $worst_x && $worst_x <= [lindex $candidate 1]} {
        set piece $candidate
      }
    }
    lassign $piece rail_low rail_high
    set xs {}
    if {[dict exists $layout stacks $y]} {
      foreach x [dict get $layout stacks $y] {
        if {$rail_low <= $x && $x <= $rail_high} {
          lappend xs $x
        }
      }
    }
    if {![llength $xs]} {
      puts "hotspot: $net_name rail at [expr {$y / double($dbu)}] um has no stack to join, left as it is"
      continue
    }
    set index [lsearch -bisect -integer $xs $worst_x]
    set low [expr {$index >= 0 ? [lindex $xs $index] : $rail_low + $via_half + $end_margin}]
    set high [expr {$index + 1 < [llength $xs] ? [lindex $xs [expr {$index + 1}]] : $rail_high - $via_half - $end_margin}]
    set span [expr {$high - $low}]
    if {$span < $stack_pitch} {
      continue
    }

    # Space the stacks evenly, with one at an open end
    set positions {}
    if {$index >= 0 && $index + 1 < [llength $xs]} {
      set count [expr {max(1, round(double($span) / $stack_pitch)) - 1}]
      for {set step 1} {$step <= $count} {incr step} {
        lappend positions [on_grid [expr {$low + round(double($span) * $step / ($count + 1))}]]
      }
    } else {
      set count [expr {max(1, round(double($span) / $stack_pitch))}]
      for {set step 1} {$step <= $count} {incr step} {
        set offset [expr {round(double($span) * $step / $count)}]
        lappend positions [on_grid [expr {$index < 0 ? $high - $offset : $low + $offset}]]
      }
    }

    set strap_low [expr {min($low, [lindex $positions 0]) - ($index < 0 ? $via_half : 0)}]
    set strap_high [expr {max($high, [lindex $positions end]) + ($index + 1 >= [llength $xs] ? $via_half : 0)}]
    set strap_bottom [expr {$y - $strap_width / 2}]
    set strap_top [expr {$y + $strap_width / 2}]

    # Widen the strap onto a stripe of its own net closer than the spacing
    # The slice's own Metal5 stripes lie 0.09 um from a strap over the rail
    # next to them, which sign-off's DRC marked as a notch (M5.b, run m-hot).
    foreach box $own_boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 <= $strap_low || $x0 >= $strap_high} {
        continue
      }
      if {$y0 >= $strap_top && $y0 - $strap_top < $metal5_spacing} {
        set strap_top $y0
      }
      if {$y1 <= $strap_bottom && $strap_bottom - $y1 < $metal5_spacing} {
        set strap_bottom $y1
      }
    }
    set strap [list $strap_low $strap_bottom $strap_high $strap_top]
    set bloated [list [expr {$strap_low - $clearance}] [expr {$strap_bottom - $clearance}] \
      [expr {$strap_high + $clearance}] [expr {$strap_top + $clearance}]]
    set blocked 0
    foreach box $blockers {
      if {[overlaps $bloated $box]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      puts "hotspot: $net_name strap at [expr {$y / double($dbu)}] um would meet the other net's Metal5, left out"
      continue
    }
    if {[dict exists $drawn [list $net_name $strap]]} {
      continue
    }
    dict set drawn [list $net_name $strap] 1
    lappend planned [list $net_name $y $strap $positions]
  }
}
set stack_count 0
foreach plan $planned {
  incr stack_count [llength [lindex $plan 3]]
}
puts "hotspot: [llength $planned] straps and $stack_count stacks planned"

# Sort the planned shapes by layer and row, bloated by the clearance
set row_dbu [expr {round($row_height * $dbu)}]
set keepout {}
proc add_keepout {layer_name box} {
  lassign $box x0 y0 x1 y1
  set c $::clearance
  set bloated [list [expr {$x0 - $c}] [expr {$y0 - $c}] [expr {$x1 + $c}] [expr {$y1 + $c}]]
  for {set row [expr {($y0 - $c) / $::row_dbu}]} {$row <= ($y1 + $c) / $::row_dbu} {incr row} {
    dict lappend ::keepout [list $layer_name $row] $bloated
  }
}
foreach plan $planned {
  lassign $plan net_name y strap positions
  add_keepout Metal5 $strap
  set vias [dict get $layouts $net_name vias]
  foreach x $positions {
    dict for {bottom via} $vias {
      foreach box [$via getBoxes] {
        add_keepout [[$box getTechLayer] getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}

proc meets_keepout {layer_name box} {
  lassign $box x0 y0 x1 y1
  for {set row [expr {$y0 / $::row_dbu}]} {$row <= $y1 / $::row_dbu} {incr row} {
    set key [list $layer_name $row]
    if {![dict exists $::keepout $key]} {
      continue
    }
    foreach other [dict get $::keepout $key] {
      if {[overlaps $box $other]} {
        return 1
      }
    }
  }
  return 0
}

# Find the signal and clock nets with a wire, via or patch in the way
set patch_reach [expr {round(0.5 * $dbu)}]
proc nets_in_the_way {} {
  set found {}
  set decoder [odb::dbWireDecoder]
  set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set last {}
    set hit 0
    while {!$hit && [set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in $path_codes} {
        set last {}
      } elseif {$code in $point_codes} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          set layer [$decoder getLayer]
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x0 y0
          lassign $point x1 y1
          set box [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
          set hit [meets_keepout [$layer getName] $box]
        }
        set last $point
      } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && [llength $last]} {
        set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        foreach box [$via getBoxes] {
          if {[meets_keepout [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] \
                [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]} {
            set hit 1
            break
          }
        }
      } elseif {$code == $odb::dbWireDecoder_RECT && [llength $last]} {
        # The decoder gives a patch's corners only to C++, so a square of
        # patch_reach around its point stands in for it
        lassign $last x y
        set reach $::patch_reach
        set hit [meets_keepout [[$decoder getLayer] getName] \
          [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]]
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
set in_the_way [nets_in_the_way]
puts "hotspot: [llength $in_the_way] routed nets cross the planned shapes"
end_step "hot spots and plan"

# Pass the routed database on when no segment is hot (hotspot_pass_on)
if {$level eq "rake_top"} {
  if {![llength $planned]} {
    hotspot_pass_on
  }
}

# Draw the straps and stacks, and take the wires off the nets in their way
global_route -start_incremental
set metal5 [$tech findLayer Metal5]
foreach plan $planned {
  lassign $plan net_name y strap positions
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $metal5 {*}$strap STRIPE
  dict for {bottom via} [dict get $layouts $net_name vias] {
    foreach x $positions {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}
foreach net $in_the_way {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
foreach net_name $nets {
  if {[catch {check_power_grid -net $net_name} message]} {
    error "the $net_name grid is not whole after the straps: $message"
  }
}
end_step "straps and global route"

# Route the nets again
detailed_route -output_drc $report_dir/hotspot_drc.rpt -droute_end_iter 64 -verbose 1
set handle [open $report_dir/hotspot_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "hotspot: $violations router violations"
utl::redirectStringBegin
check_antennas -verbose
set antenna_log [utl::redirectStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
  puts -nonewline $antenna_log
  error "check_antennas printed no count"
}
puts "hotspot: $antenna_nets antenna nets"
write_db $build_dir/hotspot.odb
end_step "detailed route"

# Measure both nets again
set after {}
foreach net_name $nets {
  set path [measure_drop $net_name after]
  set worst 0.0
  foreach node [read_drops $path [expr {$net_name eq $ground_net}]] {
    set worst [expr {max($worst, [lindex $node 2])}]
  }
  dict set after $net_name $worst
}
end_step "drop after"

# Draw each net before and after, red at its worst drop before
foreach net_name $nets {
  set scale [format %.2f [expr {[dict get $before $net_name] * 1000}]]
  set ground [expr {$net_name eq $ground_net ? {--ground} : {}}]
  foreach label {before after} {
    puts [exec python3 scripts/ir_map.py $map_dir/${net_name}_$label.csv $map_dir/${net_name}_$label.png \
      --supply $supply_volts {*}$ground --scale-mv $scale --cell-um 8 --zoom 2]
  }
}

# Write the drops, the work and the step times
set lines [list [format "hotspot: stage power %.1f mW, %.2f V, hot at %.0f%% of the worst drop" \
  $power_mw $supply_volts [expr {100 * $hot_share}]]]
lappend lines [format "%-6s %10s %10s %10s %10s" net "before mV" "after mV" "before %" "after %"]
foreach net_name $nets {
  set was [dict get $before $net_name]
  set now [dict get $after $net_name]
  lappend lines [format "%-6s %10.2f %10.2f %10.3f %10.3f" $net_name [expr {$was * 1000}] [expr {$now * 1000}] \
    [expr {100 * $was / $nominal_volts}] [expr {100 * $now / $nominal_volts}]]
}
lappend lines "hotspot: [llength $planned] straps, $stack_count stacks, [llength $in_the_way] nets routed again"
lappend lines "hotspot: $violations router violations, $antenna_nets antenna nets"
lappend lines {*}$step_times
set handle [open $report_dir/hotspot.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
