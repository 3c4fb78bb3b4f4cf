# Flat clock window of clk at the slow corner

source scripts/flat/load.tcl
set low 4.5
set high 5.1

# Measure nominal arrivals
# The window is a figure of the tree itself, so the SDC's variation derates
# come off before the arrivals are read.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Collect the clock pins of clk's registers and SRAMs
set pins [all_registers -clock clk -edge_triggered -clock_pins]
foreach pin [get_pins -hierarchical */A_CLK] {
  lappend pins $pin
}
foreach pin [get_pins -hierarchical */B_CLK] {
  lappend pins $pin
}
if {[llength $pins] == 0} {
  error "no clock pins of clk found"
}

# Find the earliest and latest arrival by group
report_checks -path_delay max > /dev/null
set groups {}
foreach pin $pins {
  set name [get_full_name $pin]
  set group [expr {[string match u_slice_* $name] ? [lindex [split $name /] 0] : "top"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "$name has no arrival of clk"
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list $early $late $name $name 0]
  }
  lassign [dict get $groups $group] group_early group_late early_pin late_pin count
  if {$early < $group_early} {
    set group_early $early
    set early_pin $name
  }
  if {$late > $group_late} {
    set group_late $late
    set late_pin $name
  }
  dict set groups $group [list $group_early $group_late $early_pin $late_pin [incr count]]
}

# Report each group and the whole window
set window_early 1e9
set window_late -1e9
set outside 0
dict for {group values} $groups {
  lassign $values early late early_pin late_pin count
  puts [format "flat: clock %-9s %5d pins, %.3f to %.3f ns (earliest %s, latest %s)" \
    $group $count $early $late $early_pin $late_pin]
  set window_early [expr {min($window_early, $early)}]
  set window_late [expr {max($window_late, $late)}]
}
foreach pin $pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early < $low || $late > $high} {
    incr outside
  }
}
puts [format "flat: clk window %.3f to %.3f ns, skew %.3f ns, %d of %d pins outside %.1f to %.1f ns" \
  $window_early $window_late [expr {$window_late - $window_early}] $outside [llength $pins] $low $high]
if {$outside} {
  puts "flat: FAIL clock window"
  exit 1
}
puts "flat: PASS clock window"
