# Spare cells of a level's final database

source flow/common.tcl
source flow/sram_edges.tcl
source flow/spares.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check: spare cells of $::env(CHECK_DB)"

# Candidate metal-only fixes, with the registers that their logic joins and
# the cells that each needs (Integration notes, Spare cells). Both land in the
# slice's register block, and the third entry takes them together.
set fixes {
  rake_slice {
    overflow_flag {
      near {u_regs.overflow_events* bus_addr* bus_write_reg u_ring_port.req_sync_reg
        u_ring_node.u_ack_sync.d_reg u_ring_node.xfer_rdata*}
      cells {sg13g2_sdfrbpq_1 1 sg13g2_nor2_1 4 sg13g2_nand2_1 3 sg13g2_and2_1 2 sg13g2_or2_1 2
        sg13g2_mux2_1 2 sg13g2_a21oi_1 2 sg13g2_inv_1 2}
    }
    sequence_flag {
      near {u_regs.sequence_events* u_ring_node.xfer_rdata*}
      cells {sg13g2_sdfrbpq_1 1 sg13g2_a22oi_1 1 sg13g2_nand2_1 1 sg13g2_o21ai_1 2 sg13g2_inv_1 2
        sg13g2_inv_4 2}
    }
    both_flags {
      near {u_regs.overflow_events* u_regs.sequence_events* bus_addr* bus_write_reg
        u_ring_port.req_sync_reg u_ring_node.u_ack_sync.d_reg u_ring_node.xfer_rdata*}
      cells {sg13g2_sdfrbpq_1 2 sg13g2_nor2_1 4 sg13g2_nand2_1 4 sg13g2_and2_1 2 sg13g2_or2_1 2
        sg13g2_mux2_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_a22oi_1 1 sg13g2_inv_1 4
        sg13g2_inv_4 2}
    }
  }
  rake_top {}
}

# Expected cells of one group, by name within the group
lassign [spare_group_layout] layout width
set expected {}
foreach cell $layout {
  dict set expected [lindex $cell 0] [lindex $cell 1]
}

# Sort the spare cells into their groups
set groups {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![is_spare $inst]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  if {![regexp "^${spare_prefix}(\\w+)_(\\d+)_(\\w+)\$" [$inst getName] -> region index name]} {
    error "spare cell [$inst getName] has no group in its name"
  }
  dict lappend groups ${region}_$index [list $name $inst]
}

# Judge each group: every cell with its master, fixed, inputs tied, and
# outputs open but for the flops' scan outputs
set failures {}
set complete {}
set by_type {}
set keepouts [spare_keepouts $block 0]
dict for {group cells} $groups {
  set found {}
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach entry $cells {
    lassign $entry name inst
    set master [[$inst getMaster] getName]
    dict set found $name $master
    dict incr by_type $master
    set b [$inst getBBox]
    set x0 [expr {min($x0, [$b xMin])}]
    set y0 [expr {min($y0, [$b yMin])}]
    set x1 [expr {max($x1, [$b xMax])}]
    set y1 [expr {max($y1, [$b yMax])}]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend failures "$group: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend failures "$group: [$inst getName]/$pin is open"
        } elseif {$pin ni {CLK SCD SCE} && ![string match ${spare_prefix}*tie_*_net [$net getName]]} {
          lappend failures "$group: [$inst getName]/$pin is on [$net getName], not a spare tie net"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match tie_* $name] && ![string match flop_* $name]} {
        lappend failures "$group: [$inst getName]/$pin drives [$net getName]"
      }
    }
  }
  set missing {}
  dict for {name master} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $master} {
      lappend failures "$group: $name is [dict get $found $name], not $master"
    }
  }
  if {[llength $missing]} {
    lappend failures "$group: missing [join $missing {, }]"
    continue
  }
  if {[overlaps_any [list $x0 $y0 $x1 $y1] $keepouts]} {
    lappend failures "$group: overlaps an SRAM halo, a pin-edge strip or a blockage"
  }
  dict set complete $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $found]
}

# Count by type and region
set regions [dict keys $spare_regions]
foreach region $regions {
  set count 0
  dict for {group centre} $complete {
    if {[string match ${region}_* $group]} {
      incr count
    }
  }
  if {$count != [dict get $spare_regions $region groups]} {
    lappend failures "region $region has $count complete groups of [dict get $spare_regions $region groups]"
  }
}
set report [open $report_dir/spares.txt w]
puts $report [format "spares: %d groups complete of %d, %d cells, %.0f um2, %.2f%% of the cell area" \
  [dict size $complete] [dict size $groups] [tcl::mathop::+ {*}[dict values $by_type]] $spare_area \
  [expr {100.0 * $spare_area / $cell_area}]]
foreach master [lsort [dict keys $by_type]] {
  puts $report [format "spares: %-18s %d" $master [dict get $by_type $master]]
}

# Manhattan distance (um) from a point to the nearest complete group
proc nearest_group {x y} {
  set best Inf
  set best_group ""
  dict for {group centre} $::complete {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set best_group $group
    }
  }
  return [list [ord::dbu_to_microns [expr {round($best)}]] $best_group]
}

# Registers matching any of the patterns, as locations
proc register_points {patterns} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend points [$inst getLocation]
        break
      }
    }
  }
  return $points
}

# Distance from each region's registers to the nearest complete group
puts $report "spares: region, registers, groups, distance to the nearest complete group (um): centroid, median, 90%, worst"
foreach region $regions {
  set points [register_points [dict get $spare_regions $region registers]]
  if {![llength $points]} {
    lappend failures "region $region matches no register"
    continue
  }
  set sx 0.0
  set sy 0.0
  set distances {}
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend distances [lindex [nearest_group $x $y] 0]
  }
  set n [llength $points]
  set distances [lsort -real $distances]
  set centroid [nearest_group [expr {$sx / $n}] [expr {$sy / $n}]]
  puts $report [format "spares: %-10s %5d registers %d groups %6.0f %6.0f %6.0f %6.0f (nearest %s)" $region $n \
    [dict get $spare_regions $region groups] [lindex $centroid 0] [lindex $distances [expr {$n / 2}]] \
    [lindex $distances [expr {9 * $n / 10}]] [lindex $distances end] [lindex $centroid 1]]
}

# Cover each fix from the complete groups nearest its logic
puts $report "spares: fix, cells needed, groups that supply them and the farthest one's distance from the fix's registers' centroid (um)"
dict for {fix spec} [dict get $fixes $level] {
  set points [register_points [dict get $spec near]]
  if {![llength $points]} {
    lappend failures "fix $fix: its registers match nothing"
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set x [expr {$sx / [llength $points]}]
  set y [expr {$sy / [llength $points]}]
  set ranked {}
  dict for {group centre} $complete {
    lassign $centre cx cy found
    lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $group $found]
  }
  set needed [dict get $spec cells]
  set used {}
  set farthest 0
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance group found
    set useful 0
    dict for {master count} $needed {
      set have [llength [lsearch -all -exact [dict values $found] $master]]
      if {$count > 0 && $have > 0} {
        dict set needed $master [expr {max(0, $count - $have)}]
        set useful 1
      }
    }
    if {$useful} {
      lappend used $group
      set farthest $distance
    }
    if {[tcl::mathop::+ {*}[dict values $needed]] == 0} {
      break
    }
  }
  if {[tcl::mathop::+ {*}[dict values $needed]] > 0} {
    lappend failures "fix $fix: the groups lack $needed"
    continue
  }
  puts $report [format "spares: %-13s %s from %s, farthest %.0f um" $fix [dict get $spec cells] [join $used {, }] \
    [ord::dbu_to_microns [expr {round($farthest)}]]]
}
close $report
puts -nonewline [exec cat $report_dir/spares.txt]
puts ""

if {[llength $failures]} {
  foreach failure $failures {
    puts "check: FAIL $failure"
  }
  exit 1
}
puts "check: PASS every spare group is complete, fixed, tied and clear of the keep-outs"
