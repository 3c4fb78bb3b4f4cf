# Timing repair on extracted parasitics

source flow/late.tcl
source flow/extract.tcl

set input $::env(ECO_IN)
set output $::env(ECO_OUT)
read_views_corners
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_repair_constraints
set_case_analysis 0 [get_ports test_mode]
set_routing
set block [ord::get_db_block]

# Read the routed database's extraction, written by an earlier session
# because extraction drops the router's patches from the database it runs on
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco/${input}_$corner.spef
}
report_corners "$input, extracted"
report_check_types -max_slew -max_capacitance -violators

# Record each net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Find wires with a segment that is neither horizontal nor vertical
# The router stops on such a wire (DRT-1010) and cannot mend it.
proc skewed_wires {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
          lappend found $net
          break
        }
        set last $point
      }
    }
  }
  return $found
}

# Clock gate above a register's clock pin, through the tree's buffers
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Mean late arrival of a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay the gated branches of clk that arrive early
# The tree builder balances a clock gate's branch only coarsely against the
# ungated registers, and the slice's seed and estimate registers behind
# gates arrived up to 0.4 ns before the rest. Buffers ahead of each early
# gate's clock pin move its whole branch towards the median.
proc balance_clock_gates {tolerance cell} {
  set block [ord::get_db_block]
  set groups {}
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(sdf|df)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
    set gate [clock_gate_of $iterm]
    if {$gate ne ""} {
      dict lappend groups [$gate getName] $pin
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "eco: clk registers %.3f to %.3f ns, median %.3f, %d gates" \
    [lindex $arrivals 0] [lindex $arrivals end] $median [dict size $groups]]
  set added 0
  dict for {gate pins} $groups {
    set before [mean_arrival $pins]
    set count 0
    while {[mean_arrival $pins] < $median - $tolerance && $count < 10} {
      set inst [$block findInst $gate]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] \
        -buffer_name clk_balance_$added -net_name clk_balance_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      incr added
      incr count
    }
    if {$count} {
      puts [format "eco: %s branch %.3f -> %.3f ns with %d buffers" $gate $before [mean_arrival $pins] $count]
    }
  }
  puts "eco: $added buffers balance the gated branches"
}

# Narrow the slice's insertion of clk at both ends
# The Design plan (Clocks and resets) takes every clk
# register and SRAM clock pin of the top and the slices between 4.5 and
# 5.1 ns at the slow corner, so a slice's own insertion must span well under
# 0.6 ns. Run rb's slice spanned 0.573 ns in its sign-off extraction: its
# deskew SRAMs 0 and 2 came 0.043 ns before its first register, on the end
# of the tree builder's macro branch, and the registers of five leaves came
# last, behind one sg13g2_buf_8 that drove 0.246 pF of leaf wires at a slew
# of 0.206 ns. The SRAM clock pins that arrive well before the registers'
# median get buffers ahead of them, as the early gated branches do, and the
# tree buffer with the highest output slew on the clock path of the latest
# register is sized up, one at a time, while that register stays beyond the
# limit; a size that gains it nothing is put back. On run rb's routed slice
# this gave 2.495 to 2.942 ns of register insertion (0.447 ns, derated, in
# the first round's own estimate) with one buffer and two sizes.

# Registers' clock pins of clk with their late arrivals, sorted by arrival
proc clk_register_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(sdf|df)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] $inst]
  }
  return [lsort -real -index 0 $arrivals]
}

# Speed up the branches of clk whose registers come last, until the latest
# arrives within ABOVE of the registers' median
proc speed_late_clock_branches {above cell changes} {
  set arrivals [clk_register_arrivals]
  set limit [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}] 0] + $above}]
  set db [ord::get_db]
  set tried {}
  set resized 0
  for {set step 0} {$step < $changes} {incr step} {
    lassign [lindex [clk_register_arrivals] end] latest inst
    if {$latest <= $limit} {
      break
    }
    set pin [get_pins [$inst getName]/CLK]
    set net [[$inst findITerm CLK] getNet]
    set best ""
    set best_slew 0.0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set master [[$buffer getMaster] getName]
      if {![regexp {^sg13g2_buf_} $master]} {
        break
      }
      set slew [get_property [get_pins [$buffer getName]/X] slew_max]
      if {$master ne $cell && [$buffer getName] ni $tried && $slew > $best_slew} {
        set best $buffer
        set best_slew $slew
      }
      set net [[$buffer findITerm A] getNet]
    }
    if {$best eq ""} {
      puts [format "eco: %s/CLK at %.3f ns has no clock buffer left to size up" [$inst getName] $latest]
      break
    }
    set original [[$best getMaster] getName]
    lappend tried [$best getName]
    replace_cell [$best getName] $cell
    set after [get_property $pin arrival_max_rise]
    if {$after >= $latest - 0.005} {
      replace_cell [$best getName] $original
      puts [format "eco: %s from %s to %s gains %s/CLK nothing, kept" [$best getName] $original $cell [$inst getName]]
      continue
    }
    incr resized
    puts [format "eco: %s from %s to %s (output slew %.3f ns): %s/CLK %.3f -> %.3f ns" \
      [$best getName] $original $cell $best_slew [$inst getName] $latest $after]
  }
  return $resized
}

# Delay SRAM clock pins of clk that come well before the registers
proc delay_early_sram_clocks {tolerance cell} {
  set block [ord::get_db_block]
  set arrivals [clk_register_arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set clocks [get_property $pin clocks]
      if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk"} {
        continue
      }
      dict lappend groups [[$iterm getNet] getName] $pin
    }
  }
  set added 0
  dict for {name pins} $groups {
    set before [mean_arrival $pins]
    set count 0
    while {[mean_arrival $pins] < $median - $tolerance && $count < 4} {
      set x 0
      set y 0
      foreach pin $pins {
        set iterm [$block findITerm [get_full_name $pin]]
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [ord::dbu_to_microns [expr {$x / [llength $pins]}]]
      set y [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clk_sram_delay_$added \
        -net_name clk_sram_delay_net -location [list $x $y]
      [[$block findITerm [get_full_name [lindex $pins 0]]] getNet] setSigType CLOCK
      incr added
      incr count
    }
    if {$count} {
      puts [format "eco: SRAM clock pins on %s %.3f -> %.3f ns with %d buffers" $name $before [mean_arrival $pins] $count]
    }
  }
  return $added
}

# Drive the SRAMs' inputs from strong buffers where their slew is high
# The SRAMs allow 0.595 ns at their inputs, against 1.0 ns elsewhere, and
# the single-size buffers that repair puts on their long address nets were
# routed heavier than estimated: run h-slice's first round left four read
# address pins at up to 0.98 ns behind sg13g2_buf_1, and its second round
# left two. A buffer or inverter driving an SRAM input over half that limit
# is replaced by the size-8 cell of the same kind.
proc strengthen_sram_drivers {threshold size} {
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      set driver [$net getFirstOutput]
      if {$slew <= $threshold || $driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind strength] && $strength < $size} {
        replace_cell [$cell getName] sg13g2_${kind}_$size
        puts [format "eco: %s at %.3f ns, %s from %s to sg13g2_%s_%d" [get_full_name $pin] $slew \
          [$cell getName] $master $kind $size]
        incr changed
      } elseif {![regexp {^sg13g2_(buf|inv)_} $master] || $strength < $size} {
        puts [format "eco: %s at %.3f ns, driven by %s (%s), left to repair" [get_full_name $pin] $slew \
          [$cell getName] $master]
      }
    }
  }
  puts "eco: $changed SRAM input drivers strengthened"
}

# Repair with the extracted parasitics
# The setup margin covers the estimate of the nets that repair changes,
# which came out up to 0.1 ns lighter than their extraction. The
# routing guides are built afresh, because those of an earlier round no
# longer matched the moved cells (RSZ-0074 in the repair's estimates).
set eco_setup_margin 0.15
if {$level eq "rake_top"} {

  # Keep signal wires off Metal4 over the state SRAMs
  # The SRAM's Metal4 obstruction leaves slits beside its supply pins that
  # global routing counts as tracks, and two nets led through them north to
  # south ended the top's routing as shorts with VDD and VSS. The pin edge
  # stays open.
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set pin_edge [ord::microns_to_dbu 3.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$inst getBBox]
    set kept 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] eq $metal4 && [$shape xMin] == [$box xMin] && [$shape xMax] == [$box xMax]} {
        set kept 1
      }
    }
    if {!$kept} {
      odb::dbObstruction_create $block $metal4 [$box xMin] [expr {[$box yMin] + $pin_edge}] [$box xMax] [$box yMax]
      puts "eco: Metal4 kept clear over [$inst getName]"
    }
  }
}
set before [net_pins]
remove_fillers
global_route_level $report_dir/${output}_congestion.rpt
global_route -start_incremental
if {$level eq "rake_top"} {

  # Give each register that hangs on a slow clock net a buffer of its own
  # The tree builder left a few of the top's registers on nets that drive
  # leaf buffers across the band: run i-top had u_llr_1.idle[0]_reg on one
  # at 529 ps at the typical corner, against the 150 ps limit.
  set added 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(sdf|df)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || [get_property $pin slew_max] <= 0.25} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name clk_pin_$added \
      -net_name clk_pin_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    puts [format "eco: %s/CLK at %.3f ns gets a buffer of its own" [$inst getName] [get_property $pin slew_max]]
    incr added
  }
  puts "eco: $added registers buffered off slow clock nets"
}
balance_clock_eco
if {$level eq "rake_slice"} {
  delay_early_sram_clocks 0.15 sg13g2_buf_8
  speed_late_clock_branches 0.25 sg13g2_buf_16 30
}
# Slews above 60% of the limit mark the long nets on weak single-size
# gates (a 177 fF net on an a22oi_1 at 2.27 ns), which only a buffer mends
# The single-size buffers are kept out of this repair: their wires are
# routed after the repair's estimate, and the SRAM address nets above came
# out heavier
# The delay cells are kept out of it and out of setup repair, since without
# the single-size buffers repair_design took them as the smallest buffers:
# 18 in the slice's first round of run y-rtl, one of them a fanout buffer
# of 1.6 ns on a path that then missed by 0.99 ns.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set_dont_use $delay_cells
repair_design -slew_margin 40 -cap_margin 40
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
strengthen_sram_drivers 0.3 8
# Buffer removal is left out: on the slice's fourth round it crashed in
# estimateSlewsAfterBufferRemoval (a segmentation fault in stitchTrees)
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 20 -skip_buffer_removal
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
# Legalize with every cell free, so that a resized cell pushes its
# neighbours aside rather than moving far; every net whose pins moved is
# routed again below. The top's wide displacement for its clock chains let
# cells here move across the die and break routed paths (trial run d-top).
# A repeater that the repair drops over an SRAM strip of the top's band
# must leave the strip and the hard blockage north of it, and where the
# rows south of the strip are full it finds no site within that limit: in
# the strapped top's first round, wire17301 (a sg13g2_buf_8 in the 20 um
# gap between the two state SRAMs, 11 um above the last row) failed so
# (DPL-0036). The cells that the first call left unplaced then get a wider
# search; the cells it placed are legal already and stay.
if {[catch {detailed_placement -max_displacement {100 20}} message]} {
  puts "eco: legalizing within 100 sites and 20 rows failed ($message), again within 400 and 80"
  detailed_placement -max_displacement {400 80}
}

# Take the wires off every net whose pins changed or moved
set after [net_pins]
set rerouted 0
set moved {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  foreach pin $pins {
    lappend moved [lindex $pin 0]
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again, [llength [lsort -unique $moved]] cells on them"
set skewed [skewed_wires]
foreach net $skewed {
  puts "eco: skewed wire on [$net getName], routed again"
  odb::dbWire_destroy [$net getWire]
}
if {$level eq "rake_top"} {

  # Route again the nets of the input's own router violations
  # The top's routing ended with shorts that its last passes could not
  # mend, on nets that no repair touches.
  set drc_report [expr {$input eq "route" ? "route_drc.rpt" : "${input}_drc.rpt"}]
  set handle [open $report_dir/$drc_report]
  set shorted {}
  foreach {- name} [regexp -all -inline -line {net:(\S+)} [read $handle]] {
    if {$name ni {VDD VSS}} {
      lappend shorted $name
    }
  }
  close $handle
  foreach name [lsort -unique $shorted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $name of $drc_report is not a net of $input"
    }
    if {[$net getWire] ne "NULL"} {
      puts "eco: $name had router violations, routed again"
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
global_connect
filler_placement $filler_cells
check_placement -verbose

# Route the changed nets
detailed_route -output_drc $report_dir/${output}_drc.rpt -droute_end_iter 64 -verbose 1
set handle [open $report_dir/${output}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco: $violations router violations"
write_db $build_dir/$output.odb

# Time the result on its own extraction, once the database is written
extract_corners {slow fast} $build_dir/eco/$output
set eco_slack [report_corners "$output, extracted"]
report_check_types -max_slew -max_capacitance -violators
set handle [open $report_dir/$output.txt w]
puts $handle $eco_slack
puts $handle "eco: $rerouted nets routed again, [llength $skewed] skewed wires, $violations router violations"
close $handle
