# Final database, DEF and netlist of a routed level

source flow/late.tcl

read_views $timing_corner
read_db $build_dir/route.odb
global_connect

# Stop on a supply pin off its net before anything is written
set block [ord::get_db_block]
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

# The database and DEF are written before any extraction, which would drop
# the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"
