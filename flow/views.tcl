# Hand-off views of a hardened level

source flow/common.tcl
source flow/extract.tcl
source flow/abstract.tcl
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set pass [expr {[info exists ::env(VIEW_PASS)] ? $::env(VIEW_PASS) : ""}]
set views_dir $build_dir/views
file mkdir $views_dir

# From the clock tree on, clocks are propagated and the port budgets count
# from the registers' mean arrival
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}

if {$view eq "abstract"} {

  # Abstract, checked against the database it was written from
  read_db $build_dir/$stage.odb
  write_block_abstract $views_dir/$design.lef
  check_block_abstract $views_dir/$design.lef

} elseif {$view in {func shift}} {

  # Constraints of one mode, written out with the reference registers of the
  # port budgets resolved, so that no other tool needs the flow's Tcl
  read_views $timing_corner
  read_db $build_dir/$stage.odb
  read_constraints constraints/$level.$view.sdc
  write_sdc -no_timestamp -digits 4 $views_dir/$design.$view.sdc
  puts "views: $design constraints of mode $view from $stage"

} elseif {$pass eq "slews"} {

  # Parasitics and clock-port slews of one corner
  # The view is written without drivers, which would leave its clock ports
  # with ideal edges. At the slow corner the slice's insertion delay then
  # reads 0.055 ns (clk) and 0.068 ns (clk_ring) short of what a buf_8 gives
  # into the ports' 0.11 and 0.18 pF, and the top misses hold into the slice
  # in flat timing (run y-rtl). This session times the ports behind the SDC's
  # driving cells and hands their slews to the model's session.
  set corner $view
  read_views $corner
  read_db $build_dir/$stage.odb
  read_constraints constraints/$level.func.sdc
  set_routing

  # Extract under a name of the corner's own, because the sessions of the
  # three corners can run side by side. An earlier stage has no SPEF, and one
  # left from a final run is removed so that it is never taken for this one.
  if {$stage eq "final"} {
    extract_corners $corner $views_dir/${design}_$corner
    file rename -force $views_dir/${design}_${corner}_$corner.spef $views_dir/${design}_$corner.spef
  } else {
    file delete $views_dir/${design}_$corner.spef
    estimate_parasitics -placement
  }

  # Write the clock ports' transitions
  set handle [open $views_dir/${design}_${corner}_clock_slews.sdc w]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set name [get_full_name $port]
      set rise [get_property $port slew_max_rise]
      set fall [get_property $port slew_max_fall]
      puts $handle [format "set_input_transition -rise %.4f \[get_ports %s\]" $rise $name]
      puts $handle [format "set_input_transition -fall %.4f \[get_ports %s\]" $fall $name]
      puts [format "views: %s slew at the %s corner %.4f rise, %.4f fall" $name $corner $rise $fall]
    }
  }
  close $handle

} else {

  # Timing view of one corner
  # Leave the drivers out of the view, because write_timing_model counts a
  # driver into every arc. The slice's SDC skips them itself; the top's calls
  # set_driving_cell unconditionally, so the command is disabled while it is
  # read. The clock ports get the slews that the drivers gave instead.
  set corner $view
  set timing_model_view 1
  read_views $corner
  read_db $build_dir/$stage.odb
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints constraints/$level.func.sdc
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  read_constraints $views_dir/${design}_${corner}_clock_slews.sdc
  set_routing
  if {$stage eq "final"} {
    read_spef $views_dir/${design}_$corner.spef
  } else {
    estimate_parasitics -placement
  }

  puts "views: $design at the $corner corner from $stage"
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
}
