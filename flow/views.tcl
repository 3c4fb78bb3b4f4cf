# Abstract and timing views of a hardened level

source flow/common.tcl
set corner $::env(CORNER)
file mkdir $build_dir/views

# Leave the drivers out of the view, because write_timing_model counts a
# driver into every arc
set timing_model_view 1

read_views $corner
read_db $build_dir/$::env(VIEW_STAGE).odb
read_constraints constraints/$level.func.sdc
set_routing
estimate_parasitics -placement

puts "views: $design at the $corner corner from $::env(VIEW_STAGE)"
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq $timing_corner} {
  write_abstract_lef $build_dir/views/$design.lef
}
