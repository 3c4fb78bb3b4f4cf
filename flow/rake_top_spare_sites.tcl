# Spare group sites
# Written by scripts/spare_sites.tcl (make spare-sites) from
# build/rake_top/place.odb, built at commit 5df2bfa.
# Each site is the centre of one cluster of its region's registers, and
# its group lies at the free site nearest it.
set spare_sites {
  llr_0 {{482.7 2139.6} {1288.9 2150.8} {3105.4 2305.2}}
  llr_1 {{549.2 2138.4} {2250.4 2043.3} {3124.0 2090.9}}
  ring {{1790.7 2049.6}}
  band {{1938.5 2091.7}}
}
