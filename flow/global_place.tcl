# Global placement and scan stitching

source flow/common.tcl
source flow/sram_edges.tcl
source flow/spares.tcl
source flow/${level}_spare_sites.tcl

read_views $timing_corner
read_db $build_dir/pdn.odb
read_constraints constraints/$level.func.sdc
set_repair_constraints
set_routing

# Place the cells against the clock
# The timing-driven rounds keep their repair buffers, which are many because
# the Liberty limits every net to a fanout of 8, so the placer spreads them
# with the cells.
if {[info commands before_global_placement] ne ""} {
  before_global_placement
}

# Fix the spare groups in place before the logic is placed around them
place_spares
puts "place: global placement at density $place_density"
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# Resize the kept buffers for the cells' final positions before the report
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
set gpl_slack [report_slack "global placement"]

set block [ord::get_db_block]

# Net of a port by name
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name does not exist"
  }
  return [$bterm getNet]
}

# Clock port that reaches a clock pin, through clock gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
}

# Sort scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk clk_ring}} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

# Order flops by location, in columns of alternating direction
proc serpentine {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / [ord::microns_to_dbu $column_width])}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Stitch the chains
# clk flops fill the chains in location order, and the clk_ring flops close
# the last chain behind a lockup latch on clk, which holds the last clk bit
# while clk is high.
set main_flops [serpentine [dict get $domains clk] $scan_column]
set ring_flops [serpentine [dict get $domains clk_ring] $scan_column]
set total [expr {[llength $main_flops] + [llength $ring_flops]}]
set length [expr {int(ceil(double($total) / $scan_chains))}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $length}]
  set last [expr {min(($chain + 1) * $length, [llength $main_flops]) - 1}]
  dict set chains $chain [lrange $main_flops $first $last]
}

set scan_enable [port_net scan_en]
set tie_high_net [odb::dbNet_create $block scan_lockup_reset_n]
set tie_high_cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_high 0]] scan_lockup_tie]
[$tie_high_cell findITerm [lindex $tie_high 1]] connect $tie_high_net

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [dict get $chains $chain]
  if {$chain == $scan_chains - 1 && [llength $ring_flops]} {
    set last_main [lindex $flops end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_$chain]
    lassign [[lindex $ring_flops 0] getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie_high_cell setLocation $x $y
    $tie_high_cell setPlacementStatus PLACED
    [$latch findITerm GATE_N] connect [[$last_main findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect $tie_high_net
    lappend flops $latch {*}$ring_flops
  }

  # Keep a synchronizer's first stage off the end of a chain
  if {[string match *meta* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set previous [port_net scan_in\[$chain\]]
  foreach inst $flops {
    if {[$inst findITerm SCE] ne "NULL"} {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
    } else {
      [$inst findITerm D] connect $previous
    }
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_net_[$inst getId]]
      $output connect $previous
    }
  }

  # Drive the chain's output port through a buffer from its last flop
  set out_net [port_net scan_out\[$chain\]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan_out\[$chain\] shares its net with [[$iterm getInst] getName]"
    }
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  puts "place: scan chain $chain has [llength $flops] cells"
}

# Remove cells that drive nothing, such as the scan outputs' tie cells
set dead {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [list [lindex $tie_low 0] [lindex $tie_high 0] sg13g2_buf_1] && ![is_spare $inst]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set used 1
        }
      }
    }
    if {!$used} {
      lappend dead $inst
    }
  }
}
foreach inst $dead {
  odb::dbInst_destroy $inst
}
puts "place: removed [llength $dead] cells that drive nothing"
global_connect

# Stop on an unconstrained endpoint
check_constraints

set handle [open $report_dir/global_place.txt w]
puts $handle $gpl_slack
close $handle
write_db $build_dir/global_place.odb
