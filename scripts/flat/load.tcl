# Flat netlist of the top and its slices, with both levels' parasitics

# Corners: cell and SRAM views, and sign-off's name of each
set flat_corners {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set signoff_dir $::env(FLAT_SIGNOFF)
if {![dict exists $flat_corners $corner]} {
  error "unknown corner $corner"
}
set names [dict get $flat_corners $corner]
set cell_name [dict get $names cells]
set sram_name [dict get $names srams]

# Stop on a missing file before reading anything
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set inputs [list \
  $platform_lib/sg13g2_stdcell_$cell_name.lib \
  $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_name.lib \
  $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_name.lib \
  $signoff_dir/rake_slice/layout/final.v \
  $signoff_dir/rake_top/layout/final.v \
  $signoff_dir/rake_slice/parasitics/$cell_name.spef \
  $signoff_dir/rake_top/parasitics/$cell_name.spef \
  constraints/rake_top.$mode.sdc \
  constraints/rake_slice.$mode.sdc]
foreach path $inputs {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}

# Read the cells and both netlists, and link the top
foreach lib [lrange $inputs 0 2] {
  read_liberty $lib
}
read_verilog $signoff_dir/rake_slice/layout/final.v
read_verilog $signoff_dir/rake_top/layout/final.v
link_design rake_top

# Annotate the top, then each slice at its own path
read_spef $signoff_dir/rake_top/parasitics/$cell_name.spef
set slices [get_cells -filter "ref_name == rake_slice" *]
if {[llength $slices] != 4} {
  error "the top holds [llength $slices] slices, not 4"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $signoff_dir/rake_slice/parasitics/$cell_name.spef
}

# Top port budgets from the top's own registers
# Flat, the mean clock arrival would also count the slices' registers, which
# the top's sign-off never sees behind the slices' timing views. The top's SDC
# is therefore read with its budgets counted from the top's registers alone,
# as at its sign-off. SRAMs are left out, as there.
proc flat_top_arrival {clock} {
  sta::worst_slack_cmd max
  set pins {}
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set instance [$pin instance]
    if {[string first / [get_full_name $instance]] >= 0
        || [string match RM_IHPSG13_* [[$instance cell] name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times $clock]} {
      continue
    }
    dict for {corner time} [dict get $times $clock] {
      dict lappend sums $corner $time
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "no register of the top is clocked by $clock"
  }
  set means [dict map {corner values} $sums {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]

  # Take the rising register nearest the mean at every corner
  set ranked {}
  foreach pin $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $clock] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {[llength $ranked] == 0} {
    error "every top register of $clock is clocked inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  puts [format "flat: top budgets of %s count from %s, mean arrival %.3f ns over %d top registers" \
    $clock $name $mean [llength $pins]]
  return [list -clock $clock -reference_pin $pin]
}

# Time with the built trees
set ::clock_tree_built 1
set top_sdc_path constraints/rake_top.$mode.sdc
set handle [open $top_sdc_path]
set top_sdc_text [read $handle]
close $handle
if {[string first {[at_mean_arrival } $top_sdc_text] < 0} {
  error "$top_sdc_path counts no budget from at_mean_arrival"
}
set flat_sdc $::env(FLAT_REPORTS)/rake_top.${mode}_$corner.sdc
file mkdir [file dirname $flat_sdc]
set handle [open $flat_sdc w]
puts -nonewline $handle [string map {{[at_mean_arrival } {[flat_top_arrival }} $top_sdc_text]
close $handle
read_sdc $flat_sdc
puts "flat: $mode mode at the $corner corner, [llength [get_cells -hierarchical *]] instances"

# Hold every slice instance to the slice's own exceptions
source scripts/flat/slice_exceptions.tcl
