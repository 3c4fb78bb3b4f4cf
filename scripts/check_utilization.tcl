# Utilization of the slice against its target

source flow/common.tcl

set utilization_target 52.0
set utilization_tolerance 2.0

read_views $timing_corner
read_db $::env(CHECK_DB)
puts "check: $::env(CHECK_DB)"

# Standard cells, fill and decap aside, over the core less the SRAMs
set utilization [report_utilization check]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  puts [format "check: FAIL utilization %.1f%% against %.1f%% +- %.1f" $utilization $utilization_target $utilization_tolerance]
  exit 1
}
puts [format "check: PASS utilization %.1f%% against %.1f%% +- %.1f" $utilization $utilization_target $utilization_tolerance]
