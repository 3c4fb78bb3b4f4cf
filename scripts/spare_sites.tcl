# Spare group sites from a placed database

source flow/common.tcl
source flow/spares.tcl

read_db $::env(SITES_DB)
set block [ord::get_db_block]
puts "spares: sites from $::env(SITES_DB)"

# Collect each region's registers
set points {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  dict for {region spec} $spare_regions {
    foreach pattern [dict get $spec registers] {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        dict lappend points $region [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        break
      }
    }
  }
}

# Split a region's registers into clusters by k-means, seeded at quantiles
# along x, and return the clusters' centres
proc cluster_centres {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int((2 * $index + 1) * [llength $sorted] / (2.0 * $count))}]]
  }
  for {set round 0} {$round < 50} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy n
      lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

# Write the sites
set handle [open $::env(SITES_OUT) w]
puts $handle "# Spare group sites"
puts $handle "# Written by scripts/spare_sites.tcl (make spare-sites) from"
puts $handle "# $::env(SITES_DB), built at commit [exec git rev-parse --short HEAD]."
puts $handle "# Each site is the centre of one cluster of its region's registers, and"
puts $handle "# its group lies at the free site nearest it."
puts $handle "set spare_sites \{"
dict for {region spec} $spare_regions {
  if {![dict exists $points $region]} {
    error "region $region matches no register"
  }
  set count [dict get $spec groups]
  set sites [lmap centre [cluster_centres [dict get $points $region] $count] {
    format "{%.1f %.1f}" {*}$centre
  }]
  puts $handle "  $region {[join $sites { }]}"
  puts "spares: $region [llength [dict get $points $region]] registers, sites $sites"
}
puts $handle "\}"
close $handle
