# Timing repair on the routed database with extracted parasitics

source flow/late.tcl
source flow/legalize.tcl

read_views_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_controls
set_routing
set block [ord::get_db_block]

# Extract as sign-off does
# Sign-off takes the slow corner at 1.12 times the extracted capacitance,
# which the margins below stand for.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
report_corners "routed, extracted"

# Record each net's pins and their places
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Repair with margins, then legalize
set eco_setup_margin 0.2
set before [net_shapes]
remove_fillers
global_route -start_incremental
set locked [lock_placed_cells]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
puts "eco: [release_resized $locked] cells resized"
detailed_placement {*}$dpl_args
unlock_cells $locked

# Take the wires off every net whose pins changed or moved
set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
global_connect
filler_placement $filler_cells
check_placement -verbose

# Route the changed nets
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_spef $build_dir/eco_after.spef
set eco_slack [report_corners "after the repair, extracted"]
set handle [open $report_dir/eco.txt w]
puts $handle $eco_slack
puts $handle "eco: $rerouted nets routed again"
close $handle

write_db $build_dir/eco.odb
