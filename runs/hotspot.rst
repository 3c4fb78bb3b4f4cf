Hot-spot straps on the routed slice
===================================

``flow/hotspot.tcl`` ran once on a copy of the slice's routed database
(``route.odb`` of the route stage, before the repair rounds, outline
3,015.36 x 926.1 um) with two threads. You run it as the other stages::

  LEVEL=rake_slice THREADS=2 openroad -exit -no_init -threads 2 flow/hotspot.tcl

It reads ``build/LEVEL/route.odb`` and writes ``build/LEVEL/hotspot.odb``,
the voltage files and maps of both nets before and after in
``build/LEVEL/hotspot/`` and the table in ``build/LEVEL/reports/hotspot.txt``.
The make rules do not run it yet.

Drop before the straps
----------------------

The slice's grid has Metal1 rails, TopMetal1 pairs every 100 um that are the
slice's supply pins, and a Metal1 to TopMetal1 via stack where each rail
crosses a pair of its net. The Metal5 straps over the logic lie in the middle
of a row and join only the TopMetal1 pairs.

The stage analyses the drop at the slow corner (1.08 V) with the cell power
of the timer, whose activity is propagated from inputs that toggle at random
every cycle. That gives 465 mW, about six times the 74.4 mW that sign-off
measured on the workload (run ``h-slice``). The figures here rank the hot
spots and compare the grid before and after. They are not the virus figures
that the budget is judged on.

Both worst drops lie at the east end of the slice. There the rails run 77 um
(VDD) and 87 um (VSS) past the last TopMetal1 pair to the core edge, and the
pair's via stack feeds each of them alone. The kit gives 20 ohm a cut to
Via1 to Via4, so the stack sets most of the drop. On the worst VDD rail
(y 551.88 um) the drop is 2.3 mV at the stack at x 2,835 um, 10.4 mV at the
stack at x 2,935 um and 21.1 mV at the core edge, so it rises along the rail
and does not fall back at the stack. The named registers at the east end
belong to the slicer, the amplitude and phase update and lane 3,
which is the decision loop and one lane's derotation.

Straps
------

A rail segment runs between two stacks, or from a stack to the rail's end.
It is hot when its worst node drops at least 30% of its net's worst drop.
Each hot segment gets a 1.2 um Metal5 strap over its rail that joins the
Metal5 pads of the stacks at its ends, and new Metal1 to Metal5 stacks of
pdngen's own via arrays every 20 um along it. TopMetal1 is left alone,
because a TopMetal1 shape off the pins would make the abstract obstruct
TopMetal1 over the whole slice and block the top's own straps there. Every
routed signal or clock net with a wire, via or patch within 0.3 um of a new
shape loses its wires and is routed again, with incremental global routing
and detailed routing as in the repair rounds.

::

  hotspot: VDD 63 hot segments at 6.33 mV and above
  hotspot: VSS 24 hot segments at 10.68 mV and above
  hotspot: 87 straps and 348 stacks planned
  hotspot: 613 routed nets cross the planned shapes
  hotspot: 0 router violations
  hotspot: 7 antenna nets

Of the 613 nets, 593 are signal nets and 20 are clock nets.

Results
-------

Percentages are of the 1.2 V nominal supply. The maps are drawn red at each
net's worst drop before.

==================== ================== ==================
Figure               Before             After
==================== ================== ==================
VDD worst drop       21.09 mV (1.757%)  6.14 mV (0.512%)
VSS worst drop       35.59 mV (2.966%)  10.58 mV (0.881%)
Router violations    0                  0
Antenna nets         8                  7
Wire length          3,842,799 um       3,843,670 um
Vias                 493,896            494,364
Setup WNS, extracted -0.001 ns          -0.001 ns
Hold WNS, extracted  0.034 ns           0.035 ns
==================== ================== ==================

The wire length, vias, violations and antenna nets before are the route
stage's own. The router needed four optimization iterations (1,268, 878,
878, 7 and then 0 violations). The slack comes from extracting each database
as the repair rounds do and timing it on both corners with the functional
constraints.

Both worst drops fell by 70%. The new worst drops lie just under the 30%
share (6.33 and 10.68 mV), in segments that the rule left out, so a lower
share would strap more of the slice at the cost of more Metal5 tracks. At the
workload's power the gain is small. Sign-off of run ``h-slice`` measured
0.06% on VDD and 0.13% on VSS, well inside the slice's 0.8%, and the straps
lower a drop that already met its budget. Whether the workload's hot spots
lie at the same east end was not checked.

============================ ========
Step                         Time (s)
============================ ========
Power                        60.7
Drop before, both nets       174.4
Hot spots, plan, nets found  119.4
Straps and global route      150.3
Detailed route               3,038.3
Drop after, both nets        73.5
Whole stage                  3,668.6
============================ ========

Detailed routing took 19 minutes for pin access over all cells and 30
minutes for the iterations, although only 613 nets had lost their wires.

Not run
-------

- Sign-off's power, drop, routing and DRC checks on the result. The straps
  reuse pdngen's via arrays and were checked by the router's rules only.
- The repair rounds and final stage after the straps, and the stage at the
  top.
- The maps were drawn again after the run with the map cell that the stage
  now uses (8 um, drawn twice the size), by the same command.
