# Spare group sites
# Written by scripts/spare_sites.tcl (make spare-sites) from
# build/rake_slice/place.odb, built at commit 5df2bfa.
# Each site is the centre of one cluster of its region's registers, and
# its group lies at the free site nearest it.
set spare_sites {
  lanes {{1590.4 743.5} {1921.7 717.1} {1687.3 153.1} {2134.2 180.5} {2653.5 192.7} {2544.7 667.6}}
  combiner {{1794.1 469.6} {2939.1 492.1}}
  scheduler {{308.7 461.3} {946.0 460.6} {1495.4 478.8}}
  registers {{1462.2 275.6} {1426.5 444.0} {1670.2 420.1}}
  deskew {{225.9 461.1} {717.2 456.6} {1179.9 465.6}}
}
