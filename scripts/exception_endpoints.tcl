# Endpoints under the top's exceptions

source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set list_dir $::env(LIST_DIR)
file mkdir $list_dir

# Read the slow views, the stage's database and the mode's constraints
if {$stage in {cts_tree cts route hotspot eco final}} {
  set ::clock_tree_built 1
}
read_views $timing_corner
read_db $build_dir/$stage.odb
read_constraints constraints/$level.$mode.sdc

# List every timed endpoint
set handle [open $list_dir/$mode.timed.txt w]
foreach pin [sta::endpoints] {
  puts $handle [get_full_name $pin]
}
close $handle
puts "endpoints: $stage $mode [sta::endpoint_count] timed"

# List the endpoints of the paths between one exception's points
proc list_endpoints {name args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set lines {}
  foreach end $ends {
    lappend lines [format "%s %s" [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
  set lines [lsort -unique $lines]
  set handle [open $::list_dir/$::mode.$name.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts "endpoints: $::stage $::mode $name [llength $lines]"
}

list_endpoints ring_to_clk -from [get_clocks clk_ring] -to [get_clocks clk]
list_endpoints clk_to_ring -from [get_clocks clk] -to [get_clocks clk_ring]
if {$mode eq "func"} {
  list_endpoints resets -from [get_ports {rst_n rst_ring_n}]
} else {
  set ring_inputs [get_pins -of_objects [all_registers -clock clk_ring -cells] -filter "lib_pin_name == D"]
  list_endpoints clk_to_ring_inputs -from [get_clocks clk] -to $ring_inputs
}
