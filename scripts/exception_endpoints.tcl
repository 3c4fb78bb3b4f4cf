# Endpoints under the top's exceptions

source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set list_dir $::env(LIST_DIR)
file mkdir $list_dir

# Read the slow views and the stage's database
if {$stage in {cts_tree cts global_route route hotspot eco_1 eco_2 eco final}} {
  set ::clock_tree_built 1
}
read_views $timing_corner
read_db $build_dir/$stage.odb

# Hold the path exceptions back while the SDC is read
# Each exception's endpoints are listed with the delay limits in place and
# the false paths not yet applied, so they are replayed in that order.
set held {}
foreach command {set_false_path set_max_delay} {
  rename ::$command {}
  proc ::$command {args} "lappend ::held \[list $command \$args\]"
}
read_constraints constraints/$level.$mode.sdc
foreach command {set_false_path set_max_delay} {
  rename ::$command {}
  namespace eval :: [list namespace import ::sta::$command]
}

# Time with propagated clocks, recovery and gating checks
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::worst_slack_cmd max

# Apply the delay limits
foreach entry $held {
  lassign $entry command arguments
  if {$command eq "set_max_delay"} {
    set_max_delay {*}$arguments
  }
}

# List each exception's endpoints, min and max paths together
set total 0
set index 0
foreach entry $held {
  lassign $entry command arguments
  set filter {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    }
  }
  set ends [find_timing_paths {*}$filter -path_delay min_max -group_path_count 10000000]
  set pins {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    dict lappend pins $pin "[$end min_max]:[$end check_role]:[get_full_name [get_property $end startpoint]]"
  }
  set lines {}
  dict for {pin paths} $pins {
    lappend lines "$pin [join [lsort -unique $paths] { }]"
  }
  incr index
  set handle [open $list_dir/$mode.$index.$command.txt w]
  puts $handle [join [lsort $lines] \n]
  close $handle
  incr total [dict size $pins]
  puts "endpoints: $stage $mode $index $command [dict size $pins]"
}
puts "endpoints: $stage $mode excepted $total"

# Apply the false paths and list every endpoint still timed
foreach entry $held {
  lassign $entry command arguments
  if {$command eq "set_false_path"} {
    set_false_path {*}$arguments
  }
}
set timed {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
  dict set timed [get_full_name [$end pin]] 1
}
set handle [open $list_dir/$mode.timed.txt w]
puts $handle [join [lsort [dict keys $timed]] \n]
close $handle
puts "endpoints: $stage $mode timed [dict size $timed]"
