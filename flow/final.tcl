# Final database, DEF and netlist of a routed level

source flow/late.tcl
source flow/legalize.tcl

read_views $timing_corner
read_db $build_dir/eco.odb
set_routing
set block [ord::get_db_block]

# Violating nets and the gate pin of each, from check_antennas
proc antenna_violations {} {
  utl::redirectStringBegin
  check_antennas -verbose
  set log [utl::redirectStringEnd]
  set found {}
  set net ""
  foreach line [split $log \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {$net ne "" && [regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
      lappend found [list $net $inst $pin]
    }
  }
  if {![regexp {Found (\d+) net violations} $log -> count]} {
    error "check_antennas printed no count"
  }
  return [list $count $found]
}

# Mend the antennas that routing left, with a margin
# OpenROAD's checker leaves Metal1 out of a gate's sum, which the kit's rule
# counts, so a net that it puts just under the limit can be over it in the
# layout (run t-rel: 199.69 here, 200.64 by the deck). Each round gives a
# diode to every gate over 90% of the limit by repair_antennas, with the
# routed cells locked so that only the diodes are legalized. The nets of the
# new diodes lose their wires, and the router routes them again with the
# fill taken out, so that the diodes find room next to their gates. A diode
# that the router joins above the violating layer protects nothing, so a net
# can need a further round (run s-rc: one top net at a ratio of 211 after
# three).
set antenna_margin 10
set round 0
lassign [antenna_violations] count found
puts "final: $count antenna nets after routing"
while {$round < 6} {
  incr round
  remove_fillers
  global_route -start_incremental
  set locked [lock_placed_cells]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_cell} {
      dict set diodes [$inst getName] 1
    }
  }
  repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
  set touched {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_cell && ![dict exists $diodes [$inst getName]]} {
      lappend touched [[$inst findITerm A] getNet]
    }
  }
  detailed_placement {*}$dpl_args
  unlock_cells $locked
  # Sort by name, because a handle's text holds its address, which changes
  # from run to run
  foreach name [lsort -unique [lmap net $touched {$net getName}]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  filler_placement $filler_cells
  puts "final: round $round gave [llength $touched] diodes"
  if {![llength $touched]} {
    break
  }
  detailed_route -output_drc $report_dir/final_drc.rpt -droute_end_iter 64 -verbose 1
  lassign [antenna_violations] count found
  puts "final: $count antenna nets after round $round"
}
if {$count > 0 || [llength $touched]} {
  puts "final: WARNING $count antenna nets, and [llength $touched] gates within the margin, left after $round rounds"
}
global_connect

# Stop on a supply pin off its net before anything is written
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
}

if {$level eq "rake_top"} {

  # Give each port's net the port's name
  # A repeater chain to an output port moves the port onto the chain's last
  # net, and the driver's net keeps the port's name. The netlist writer then
  # drives the port from both (run i-top: 25 loops and fighting drivers on
  # ring_out_data, ring_out_valid and scan_out in sign-off's structure check).
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      $other rename "${name}_driver"
    }
    $net rename $name
    incr renamed
  }
  puts "final: $renamed port nets renamed after their ports"
}

# The database and DEF are written before any extraction, which would drop
# the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"
