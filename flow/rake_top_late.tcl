# Top settings and steps of the stages from the clock tree on
# Sourced by flow/late.tcl, so that a change here reruns only those stages

# Clock trees
# Buffers on long clock wires can land on a slice, 240 rows tall, so the
# top's detailed placement may move a cell across a whole slice
set dpl_args {-max_displacement {3000 300}}

# Flat clock window of clk at the slow corner: every register and SRAM clock
# pin of the top and the slices between these arrivals, in ns
set clock_window {4.5 5.1}
# The trunk stops where its next buffer would bring the top's latest sink
# within this margin of the window's end, because routing and extraction
# move the far sinks later (trial run top-trial3: 4.41 to 5.22 ns after the
# tree with the trunk set on the middle), and repair can only delay the
# early ones
set clock_late_margin 0.10
set trunk_buffer sg13g2_buf_4
set chain_buffer sg13g2_buf_8
# The flat clock window check, on sign-off's extraction, put the slices'
# registers later than the repair rounds' own extraction does: by 46 ps
# (run l-clean) and 41 ps (run x-rel). The repair rounds' tuning of the
# slices' chains aims at a window moved earlier by this much.
set clock_slice_offset 0.04
set chain_pitch 150.0

# Insertion delay of a hardened block's clock pin from its Liberty view
proc block_insertion {lib_file pin kind} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "$lib_file has no pin $pin"
  }
  set body [string range $text $start [expr {$start + 2000}]]
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $body -> value]} {
    error "$lib_file gives no ${kind}_clock_tree_path for $pin"
  }
  return $value
}

# Arrivals of clk at the top's registers and SRAMs, and at the slices'
# registers as the pin's arrival plus the slice's own insertion delay. The
# session holds the fast corner too, so every arrival is the late one, which
# is the slow corner's.
proc clock_sinks {} {
  set lib build/rake_slice/views/rake_slice_slow.lib
  set slice_min [block_insertion $lib clk min]
  set slice_max [block_insertion $lib clk max]
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $::slice_master} {
      if {[[$inst findITerm clk] getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "$name/clk"]
      set early [get_property $pin arrival_max_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        continue
      }
      lappend sinks [list slice $name [expr {$early + $slice_min}] [expr {$late + $slice_max}]]
    } elseif {$master eq $::sram_master} {
      foreach port {A_CLK B_CLK} {
        set pin [get_pins "$name/$port"]
        lappend sinks [list sram $name/$port [get_property $pin arrival_max_rise] [get_property $pin arrival_max_rise]]
      }
    } elseif {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
      set pin [get_pins "$name/CLK"]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq "clk"} {
        lappend sinks [list flop $name [get_property $pin arrival_max_rise] [get_property $pin arrival_max_rise]]
      }
    }
  }
  return $sinks
}

proc report_clock_window {label sinks} {
  set early 1e9
  set late -1e9
  set summary {}
  foreach kind {flop sram slice} {
    set kind_early 1e9
    set kind_late -1e9
    foreach sink $sinks {
      if {[lindex $sink 0] eq $kind} {
        set kind_early [expr {min($kind_early, [lindex $sink 2])}]
        set kind_late [expr {max($kind_late, [lindex $sink 3])}]
      }
    }
    lappend summary [format "%s %.3f-%.3f" $kind $kind_early $kind_late]
    set early [expr {min($early, $kind_early)}]
    set late [expr {max($late, $kind_late)}]
  }
  puts [format "cts: %s clk window %.3f-%.3f ns (%s)" $label $early $late [join $summary ", "]]
  return [list $early $late]
}

# Disconnect the slices' clock pins ahead of the tree builder
# The builder buffers the long wires to the slices where they cross them, and
# the legalizer then moves those buffers far away. The top's own chains in
# the strip west of the slices drive these pins instead.
proc before_clock_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} {
      continue
    }
    foreach pin {clk clk_ring} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# Place a buffer and hang it on a net
proc place_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Centre of a port or an instance pin, in microns
proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Drive one slice's clock pin from a port through a chain of buffers
# The chain runs from the port along the die's edge to the middle of the
# strip west of the slices, then up or down the strip to the pin, a buffer
# every chain pitch.
proc build_chain {port slice pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  lassign [bterm_centre $bterm] port_x port_y
  set iterm [[$block findInst $slice] findITerm $pin]
  set box [$iterm getBBox]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set slice_left [ord::dbu_to_microns [[[$block findInst $slice] getBBox] xMin]]
  set strip_x [expr {($core_left + $slice_left - $::slice_halo) / 2.0}]

  # Lay the buffers along the edge segment, then the strip
  set points {}
  set run [expr {abs($port_x - $strip_x)}]
  for {set step 1} {$step * $::chain_pitch < $run} {incr step} {
    lappend points [list [expr {$port_x + ($strip_x - $port_x) * $step * $::chain_pitch / $run}] $port_y]
  }
  lappend points [list $strip_x $port_y]
  set rise [expr {abs($pin_y - $port_y)}]
  for {set step 1} {$step * $::chain_pitch < $rise} {incr step} {
    lappend points [list $strip_x [expr {$port_y + ($pin_y - $port_y) * $step * $::chain_pitch / $rise}]]
  }
  lappend points [list $strip_x $pin_y]

  set net [$bterm getNet]
  set index 0
  foreach point $points {
    set net [place_buffer ${slice}_${pin}_chain_$index $::chain_buffer $net {*}$point]
    incr index
  }
  $iterm connect $net
  return $index
}

# Arrival of a clock at a pin, once timing is updated
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Build the trunk delay and the slices' chains
# Buffers ahead of the tree's root raise the top's registers and SRAMs until
# their window's middle meets the target's. Each slice's chain then starts at
# the port and gets buffers at its head until the pin's arrival plus the
# slice's own insertion delay meets the same middle.
proc adjust_clock_tree {} {
  set_propagated_clock [all_clocks]

  # Tune on nominal arrivals; the SDC is read again after this step and
  # brings its variation derates back
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  estimate_parasitics -placement
  report_worst_slack -max
  lassign $::clock_window low high
  set target [expr {($low + $high) / 2.0}]
  set block [ord::get_db_block]
  set bterm [$block findBTerm clk]
  lassign [bterm_centre $bterm] x y

  # Raise the top's own sinks towards the window's middle, as far as the
  # latest of them allows
  lassign [report_clock_window "tree" [clock_sinks]] early late
  set added 0
  set step 0.13
  while {($early + $late) / 2.0 + 0.06 < $target && $late + $step < $high - $::clock_late_margin && $added < 40} {
    insert_buffer -buffer_cell $::trunk_buffer -net [[$bterm getNet] getName] \
      -location [list [expr {$x + 20.0}] $y] -buffer_name clk_trunk_$added -net_name clk_trunk_net
    incr added
    estimate_parasitics -placement
    lassign [report_clock_window "trunk of $added" [clock_sinks]] early late
  }
  puts "cts: $added trunk buffers ahead of the clk tree"

  # Chains to the slices, tuned at their heads
  set lib build/rake_slice/views/rake_slice_slow.lib
  set insertion [expr {([block_insertion $lib clk min] + [block_insertion $lib clk max]) / 2.0}]
  set pin_target [expr {$target - $insertion}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} {
      continue
    }
    set slice [$inst getName]
    set length [build_chain clk $slice clk]
    build_chain clk_ring $slice clk_ring
    estimate_parasitics -placement
    set arrival [pin_arrival $slice/clk]
    set extra 0
    set head [[$block findInst ${slice}_clk_chain_0] findITerm A]
    while {$arrival < $pin_target - 0.05 && $extra < 30} {
      set net [$head getNet]
      set buffered [place_buffer ${slice}_clk_delay_$extra $::chain_buffer $net [expr {$x + 10.0}] [expr {$y + 4.0 * $extra}]]
      $head disconnect
      $head connect $buffered
      set head [[$block findInst ${slice}_clk_delay_$extra] findITerm A]
      incr extra
      estimate_parasitics -placement
      set arrival [pin_arrival $slice/clk]
    }
    puts [format "cts: %s clk chain of %d buffers and %d delay buffers, pin at %.3f ns for %.3f" \
      $slice $length $extra $arrival $pin_target]
  }
  report_clock_window "trunk and chains" [clock_sinks]
  detailed_placement {*}$::dpl_args
}

# Protect the nets that cross a slice's edge
# The slice's abstract carries no antenna figures, so the router's antenna
# check cannot see its gates or drivers. A diode goes beside every slice
# input pin and beside every top gate that a slice output drives.
proc before_global_route {} {
  set block [ord::get_db_block]

  # Keep signal wires off Metal5 over the state SRAMs
  # The SRAMs obstruct Metal1 to Metal4 and their grid's Metal5 straps run
  # 15.12 um apart over them, so a wire that global routing leads across an
  # SRAM on Metal5 can leave it only by a jog across the straps: 37 shorts
  # with VDD and VSS over u_llr_1's SRAM in the closing build.
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      puts "route: Metal5 kept clear over [$inst getName]"
    }
  }

  # Free the repeaters of the crossing nets for repair and antenna diodes
  set pattern "^$::repeater_prefix\\d+_(net_)?\\d+\$"
  set freed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp $pattern [$object getName]] && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      incr freed
    }
  }
  puts "route: $freed repeater cells and nets free for repair"

  set diode [[ord::get_db] findMaster $::diode_cell]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend places [list [$box xMin] [$box yMin] $net]
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lassign [[$load getInst] getLocation] x y
            lappend places [list $x $y $net]
          }
        }
      }
      foreach place $places {
        lassign $place x y target
        set cell [odb::dbInst_create $block $diode slice_diode_$count]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $target
        incr count
      }
    }
  }
  global_connect
  detailed_placement {*}$::dpl_args
  puts "route: $count diodes at the slices' edges"
}

# Latest arrival at any pin of groups of pins
proc latest_group_arrival {groups} {
  set latest 0.0
  dict for {name pins} $groups {
    foreach pin $pins {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Median of the mean arrivals of groups of pins
proc median_group_arrival {groups} {
  set means {}
  dict for {name pins} $groups {
    lappend means [mean_arrival $pins]
  }
  set means [lsort -real $means]
  return [lindex $means [expr {[llength $means] / 2}]]
}

# Move early clk sinks towards the window's middle on extracted parasitics
# The tree is tuned on placement estimates, which put the long clock wires
# too slow for some sinks and too fast for others: once routed and
# extracted, the top's registers spread from 3.81 to 4.92 ns and the SRAMs
# sat at 4.12 ns (trial run d-top). Buffers go ahead of each early leaf
# driver, and at the clock pin of each slice whose registers' middle is
# early. Late sinks are only reported.
proc balance_clock_window {tolerance cell} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  lassign $::clock_window low high
  set target [expr {($low + $high) / 2.0}]
  set block [ord::get_db_block]
  set lib build/rake_slice/views/rake_slice_slow.lib
  set insertion [expr {([block_insertion $lib clk min] + [block_insertion $lib clk max]) / 2.0}]

  # Group the top's register and SRAM clock pins by their leaf driver
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(sdf|df)} $master]} {
      set ports {CLK}
    } elseif {$master eq $::sram_master} {
      set ports {A_CLK B_CLK}
    } else {
      continue
    }
    foreach port $ports {
      set pin [get_pins [$inst getName]/$port]
      set clocks [get_property $pin clocks]
      if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk"} {
        continue
      }
      set driver [[[$inst findITerm $port] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict lappend groups [[$driver getInst] getName] $pin
      }
    }
  }

  # Raise the whole tree behind the trunk until the groups' median meets
  # the window's middle, so that fewer groups need buffers of their own
  set added 0
  set trunk ""
  foreach inst [$block getInsts] {
    if {![string match clk_trunk_* [$inst getName]]} {
      continue
    }
    set last 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match clk_trunk_* [[$iterm getInst] getName]]} {
        set last 0
      }
    }
    if {$last} {
      set trunk $inst
    }
  }
  if {$trunk eq ""} {
    error "the clk tree has no trunk buffer to raise it behind"
  }
  lassign [$trunk getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set root [[[$trunk findITerm X] getNet] getName]
  while {[median_group_arrival $groups] < $target - 0.05 && [latest_group_arrival $groups] + 0.13 < $high - 0.05 \
      && $added < 12} {
    insert_buffer -buffer_cell $::trunk_buffer -net $root -buffer_name clk_window_root_$added \
      -net_name clk_window_root_net -location [list [expr {$x + 10.0}] $y]
    [[$trunk findITerm X] getNet] setSigType CLOCK
    incr added
  }
  puts [format "eco: %d buffers behind the trunk, groups' median %.3f ns" $added [median_group_arrival $groups]]

  # Delay each early group ahead of its leaf driver, upstream drivers first
  set order {}
  dict for {driver pins} $groups {
    set inst [$block findInst $driver]
    set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    lappend order [list $driver $input [pin_arrival $driver/$input]]
  }
  set late 0
  foreach entry [lsort -real -index 2 $order] {
    lassign $entry driver input
    set pins [dict get $groups $driver]
    set inst [$block findInst $driver]
    set before [mean_arrival $pins]
    set count 0
    while {[mean_arrival $pins] < $target - $tolerance && $count < 16} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins $driver/$input] \
        -buffer_name clk_window_$added -net_name clk_window_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      [[$inst findITerm $input] getNet] setSigType CLOCK
      incr added
      incr count
    }
    if {$before > $target + $tolerance} {
      incr late
    }
  }
  puts "eco: $added buffers ahead of [dict size $groups] leaf drivers, $late groups late"

  # Delay each slice whose earliest registers come before the window
  # A buffer at a slice's clock pin moved all its registers by 0.27 ns, and
  # a rule on their middle pushed slice 3's latest to 5.25 ns (run j-top),
  # so a buffer stays only if the slice's latest registers still meet the
  # window's end.
  set first [block_insertion $lib clk min]
  set last [block_insertion $lib clk max]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} {
      continue
    }
    set name [$inst getName]
    set count 0
    set box [[$inst findITerm clk] getBBox]
    set x [expr {[ord::dbu_to_microns [$box xMin]] - 15.0}]
    set y [ord::dbu_to_microns [$box yMin]]
    while {[pin_arrival $name/clk] + $first < $low + 0.02 && $count < 16} {
      set source [[$inst findITerm clk] getNet]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk] \
        -buffer_name clk_window_$added -net_name clk_window_net -location [list $x $y]
      set output [[$inst findITerm clk] getNet]
      set buffer [[$output getFirstOutput] getInst]
      if {[pin_arrival $name/clk] + $last > $high - 0.02} {
        [$inst findITerm clk] disconnect
        [$inst findITerm clk] connect $source
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        break
      }
      $output setSigType CLOCK
      incr added
      incr count
    }
    set tuned [tune_clock_chain $name $first $last $low $high $target]
    puts [format "eco: %s clk pin at %.3f ns with %d buffers%s, registers' middle %.3f" \
      $name [pin_arrival $name/clk] $count $tuned [expr {[pin_arrival $name/clk] + $insertion}]]
  }
  report_clock_window "extracted" [clock_sinks]

  # Put the constraints' derates back
  set handle [open constraints/$::level.func.sdc]
  foreach line [split [read $handle] \n] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
    }
  }
  close $handle
}

# First delay buffer of a slice's clock chain, the one on the port's net
proc clock_chain_head {slice} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${slice}_clk_delay_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${slice}_clk_delay_* [[$driver getInst] getName]]} {
      return $inst
    }
  }
  return ""
}

# How far a slice's registers lie outside the window, then how far their
# middle lies from the window's middle, for a pin arrival
proc chain_score {arrival first last low high target} {
  set outside [expr {max(0.0, $arrival + $last - ($high - 0.01)) + max(0.0, $low + 0.01 - $arrival - $first)}]
  return [list $outside [expr {abs($arrival + ($first + $last) / 2.0 - $target)}]]
}

# Tune a slice's clock chain at its head when its registers leave the window
# The tree stage stops adding delay buffers to a chain once the pin comes
# within 0.05 ns of its target, and routing and extraction then moved slice
# 1's pin 53 ps later, so that its latest registers sat at 5.128 ns after
# the second repair round, and at 5.169 ns in the flat check, with 1,112
# pins of three slices after 5.1 ns (run x-rel); that slice's own insertion
# spans 0.505 ns of the window's 0.6. Buffers are otherwise only added, so
# a late slice is mended here. The head buffer of a buf_8 chain is worth
# about 0.1 ns, more than the 0.075 ns that such a slice's pin may move
# within the guard bands of 0.01 ns, so each
# size of the head buffer is tried, with the head in place and with it taken
# out (its loads then move to the port's net), and the choice that leaves
# the registers least outside the window, then nearest its middle, is kept.
# The repair round routes every net whose pins changed. Returns a note of
# what was changed, or an empty string.
proc tune_clock_chain {slice first last low high target} {
  set db [ord::get_db]
  set low [expr {$low - $::clock_slice_offset}]
  set high [expr {$high - $::clock_slice_offset}]
  set target [expr {$target - $::clock_slice_offset}]
  set before [pin_arrival $slice/clk]
  lassign [chain_score $before $first $last $low $high $target] outside
  set head [clock_chain_head $slice]
  if {$outside == 0.0 || $head eq ""} {
    return ""
  }
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set source [[$head findITerm A] getNet]
  set output [[$head findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set next ""
  if {[llength $loads] == 1 && [string match ${slice}_clk_delay_* [[[lindex $loads 0] getInst] getName]]} {
    set next [[lindex $loads 0] getInst]
  }

  # Try each choice and keep the best
  set choices {}
  foreach keep {1 0} {
    if {!$keep} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
      }
      set sized $next
    } else {
      set sized $head
    }
    if {$sized eq ""} {
      lappend choices [concat [chain_score [pin_arrival $slice/clk] $first $last $low $high $target] [list $keep ""]]
    } else {
      set original [[$sized getMaster] getName]
      foreach size $sizes {
        $sized swapMaster [$db findMaster $size]
        set arrival [pin_arrival $slice/clk]
        lappend choices [concat [chain_score $arrival $first $last $low $high $target] [list $keep $size]]
        puts [format "eco: %s clk chain %s head as %s: pin at %.3f ns" $slice [expr {$keep ? "with its" : "without its first"}] $size $arrival]
      }
      $sized swapMaster [$db findMaster $original]
    }
    if {!$keep} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
    }
  }
  # Least outside first, then nearest the middle (lsort is stable)
  set choices [lsort -real -index 0 [lsort -real -index 1 $choices]]
  lassign [lindex $choices 0] best_outside best_off keep size

  # Apply it
  set note ""
  if {!$keep} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source
    }
    append note ", [$head getName] taken out"
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
    set head $next
  }
  if {$size ne "" && [[$head getMaster] getName] ne $size} {
    append note ", [$head getName] as $size"
    $head swapMaster [$db findMaster $size]
  }
  puts [format "eco: %s clk chain tuned from %.3f to %.3f ns at its pin%s, %.3f ns outside the window" \
    $slice $before [pin_arrival $slice/clk] $note $best_outside]
  return $note
}

# Clock balance of the repair rounds on extracted parasitics
proc balance_clock_eco {} {
  balance_clock_window 0.15 sg13g2_buf_2
}

# Supply of the hot-spot stage's drop analysis, as sign-off sees it
# The grid is fed at the six TopMetal2 taps a rail of
# signoff/rake_top.power.toml, and each slice draws the power of the slice's
# own sign-off run over the virus window at its supply pins. The slices
# carry about nine tenths of the top's current, so with them and the taps
# the stage finds the drop where sign-off does. The top's own cells are
# brought to their stage power times the slice's ratio of sign-off power to
# stage power, an estimate of their power over the virus window, by one
# activity for all their nets.
# Returns the voltage source file of each net.
proc hotspot_supply {stage_mw} {
  set report build/rake_slice/reports/signoff_power.txt
  if {![file exists $report]} {
    error "hotspot: $report is missing; the slice's sign-off gives the slices' power"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {^power_mw ([0-9.eE+-]+)$} [string trim $text] -> slice_mw]} {
    error "hotspot: $report gives no power_mw"
  }
  set handle [open build/rake_slice/reports/hotspot.txt]
  set text [read $handle]
  close $handle
  if {![regexp -line {^hotspot: stage power ([0-9.]+) mW} $text -> slice_stage_mw]} {
    error "hotspot: the slice's hot-spot report gives no stage power"
  }
  set ratio [expr {$slice_mw / $slice_stage_mw}]

  # Scale the top's own cells: find by bisection the activity of every
  # unannotated net that brings their power to the ratio times the stage's
  set target_mw [expr {$ratio * $stage_mw}]
  set low 0.0
  set high 0.5
  for {set step 0} {$step < 8} {incr step} {
    set activity [expr {($low + $high) / 2.0}]
    set_power_activity -global -activity $activity -duty 0.5
    set_power_activity -input -activity $activity -duty 0.5
    set cells_mw [reported_power_mw]
    if {$cells_mw > $target_mw} {
      set high $activity
    } else {
      set low $activity
    }
  }

  # Load each slice
  set block [ord::get_db_block]
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
      incr slices
    }
  }
  puts [format "hotspot: %d slices at %.1f mW from the slice's sign-off, top cells %.1f mW at activity %.4f for %.1f mW (%.1f mW at random input activity)" \
    $slices $slice_mw $cells_mw $activity $target_mw $stage_mw]
  set ::hotspot_total_mw [expr {$cells_mw + $slices * $slice_mw}]

  # Write the taps as voltage sources
  set handle [open signoff/rake_top.power.toml]
  set text [read $handle]
  close $handle
  set files {}
  foreach {net_name volts} [list $::power_net $::supply_volts $::ground_net 0.0] {
    if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> points]} {
      error "hotspot: signoff/rake_top.power.toml has no sources of $net_name"
    }
    set lines {}
    foreach {whole x y} [regexp -all -inline {"TopMetal2", ([0-9.]+), ([0-9.]+)} $points] {
      lappend lines [format "%s,%s,%.1f,%.3f" $x $y $::tm2_width $volts]
    }
    if {[llength $lines] != 6} {
      error "hotspot: $net_name has [llength $lines] taps, not six"
    }
    set path $::map_dir/${net_name}_taps.csv
    set handle [open $path w]
    puts $handle [join $lines \n]
    close $handle
    dict set files $net_name $path
  }
  return $files
}

# Pass the routed database on, with the drop maps and the report, when no
# rail segment of the top is hot
proc hotspot_pass_on {} {
  pass_on_route $::build_dir/hotspot.odb $::report_dir/hotspot_drc.rpt
  set lines [list [format "hotspot: stage power %.1f mW, %.2f V, hot at %.0f%% of the worst drop" \
    $::power_mw $::supply_volts [expr {100 * $::hot_share}]]]
  lappend lines [format "%-6s %10s %10s %14s" net "worst mV" "worst %" "own rail mV"]
  foreach net_name $::nets {
    set own 0.0
    dict for {key entry} [dict get $::segments $net_name] {
      set own [expr {max($own, [lindex $entry 0])}]
    }
    set worst [dict get $::before $net_name]
    lappend lines [format "%-6s %10.2f %10.3f %14.2f" $net_name [expr {$worst * 1000}] \
      [expr {100 * $worst / $::nominal_volts}] [expr {$own * 1000}]]
    set ground [expr {$net_name eq $::ground_net ? {--ground} : {}}]
    puts [exec python3 scripts/ir_map.py $::map_dir/${net_name}_before.csv $::map_dir/${net_name}_before.png \
      --supply $::supply_volts {*}$ground --scale-mv [format %.2f [expr {$worst * 1000}]] --cell-um 8 --zoom 2]
  }
  lappend lines "hotspot: no rail segment is hot, so no straps, and route.odb passed on"
  lappend lines {*}$::step_times
  set handle [open $::report_dir/hotspot.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  exit
}
