# Shared steps of the stages from the clock tree on
# Kept apart from common.tcl so that a change here reruns only these stages

source flow/common.tcl
source flow/${level}_late.tcl
source flow/sram_edges.tcl

# Clock trees: leaves of 8 at most for the kit's fanout limit of 8
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_margin 0.05

if {![info exists dpl_args]} {
  set dpl_args {}
}

# Routing: fill without decap cells, placed before detailed routing, and
# diodes for antenna repair
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp


# Total power (mW) that report_power prints for the loaded design
proc reported_power_mw {} {
  utl::redirectStringBegin
  report_power
  set power_log [utl::redirectStringEnd]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_log -> total_watts]} {
    puts -nonewline $power_log
    error "report_power printed no total"
  }
  return [expr {$total_watts * 1000.0}]
}

# Pass a stage's database and DRC report on unchanged. The copies are dated
# now, since make would otherwise find them older than the stage's stamp and
# run the stage again.
proc pass_on_route {to_odb to_drc} {
  file copy -force $::build_dir/route.odb $to_odb
  file copy -force $::report_dir/route_drc.rpt $to_drc
  set now [clock seconds]
  file mtime $to_odb $now
  file mtime $to_drc $now
}

# Read the views of the slow and fast corners into one session, for the
# stages that repair setup and hold together. Timing views of a level are
# still written one corner a session (views.tcl).
proc read_views_corners {} {
  set ::loaded_corners {slow fast}
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macros {
    read_lef $::sram_dir/lef/$macro.lef
  }
  foreach block $::hardened {
    read_lef build/$block/views/$block.lef
  }
  foreach corner {slow fast} {
    set names [dict get $::corners $corner]
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_[dict get $names cells].lib
    foreach macro $::macros {
      read_liberty -corner $corner $::sram_dir/lib/${macro}_[dict get $names srams].lib
    }
    foreach block $::hardened {
      read_liberty -corner $corner build/$block/views/${block}_$corner.lib
    }
  }
}

# Print worst setup and hold slack over the loaded corners
proc report_corners {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set line [format "timing: %s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui $hold] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $line
  return $line
}


# Global routing
# Metal2 carries the cells' pins, so it keeps most of its tracks free for
# detailed routing; Metal3 keeps half.
proc global_route_level {report} {
  set adjustments $::layer_adjustments
  set options {}
  if {$::level eq "rake_top"} {
    # The routed slices block every routing layer, so the top's nets run in
    # the strip west of the slices, the channels and the corridor only,
    # where the slices' pins stand 0.96 um apart. With the slow-growing
    # adjustments of the slice the top overflowed there, so it keeps fewer
    # tracks back and carries any overflow to detailed routing.
    set adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
    set options {-allow_congestion}
  }
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -verbose {*}$options -congestion_report_file $report
}
