Slice outline from the top's stack
==================================

Run ``slice-outline``: the slice from synthesis to placement on the RTL of
commit 9b570b8, with the flow of the commit that adds this record, 8 threads.

Before
------

The flow first kept the plan's slice height of 660 um and took the width from
the netlist. At 52% utilization that gave a slice 3,966 um wide, which made the
top 4,206 by 3,220 um, 0.77 times as tall as wide instead of 1.3. The same run
(commit 13ae003, ``make ci-flow``) missed setup badly and overflowed the
global routing estimate, mostly over the SRAM rows:

::

  timing: detailed placement wns -3.118 ns tns -640 ns
  utilization: 53.0%
  congestion: routing usage 41.97%, overflow 11247

Its worst paths ran from the scheduler's overflow limits through readiness,
lead and the round-robin pick to the read address, 29 stages.

Fix
---

The slice's shape now follows from the top: four slices, the 300 um band,
four 60 um channels and 20 um margins must make an outline 1.3 times as tall
as wide with a 240 um corridor. ``flow/floorplan.tcl`` grows the slice height
a row at a time, with the width that this leaves, until the core holds the
cells at 52% after the expected 9% of repair growth. The place stage also runs
``repair_timing`` after ``repair_design``, so that the report shows what the
RTL must still shorten rather than what sizing alone fixes.

After
-----

::

  floorplan: 940719 um2 of cells and 602601 um2 of SRAMs give a slice 2922.24 x 895.86 um
  floorplan: channel 243.55 to 652.31 um, SRAM block ends at 1403.49 um
  timing: global placement wns -1.892 ns tns -527.140 ns
  timing: detailed placement wns -0.770 ns tns -34.680 ns
  utilization: placement 59926 cells, 1034008 um2 of 1988109 um2, 52.0%
  congestion: routing usage 34.00%, overflow 0

==================== ================ ================
Figure               660 um high      From the stack
==================== ================ ================
Slice                3,966 x 660 um   2,922 x 896 um
Top (derived)        4,206 x 3,220    3,202 x 4,164
Top height / width   0.77             1.30
WNS, placed          -3.118 ns        -0.770 ns
TNS, placed          -640 ns          -34.7 ns
Utilization          53.0%            52.0%
Routing overflow     11,247           0
Placed cells         60,685           59,926
==================== ================ ================

The taller slice gives the channel between the SRAM rows 409 um, and the
logic east of the SRAMs a near-square region, which shortens the scheduler's
wires. The remaining misses all start at the scheduler's overflow limits
(``u_finger_state.far_limit``) and end at the users' wait counters and the
missing and forced counters, so they are RTL work. No clock tree, hold
repair or routing was run. The flow took 15 minutes 22 seconds.
