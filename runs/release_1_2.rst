Release 1.2 runs
================

Release 1.2 adds spare cells at both levels and gives the final stage's
antenna repair a margin, both changes to the base layers, so that a later fix
can be made in the metal layers alone.

Spare cells
-----------

The flow places 17 spare groups in the slice and 8 at the top before global
placement (``flow/spares.tcl``), each at the free site nearest the centre of
one cluster of its region's registers in release 1.1's placement
(``scripts/spare_sites.tcl``; the Integration notes, Spare cells, give the
mix, the regions and the rules). On the slice's placement in trial run
``sp`` (16 groups, before the register block had its third), global
placement reported +0.481 ns against +0.300 ns without spares, and placement
+0.442 ns against +0.315 ns at 49.9% against 49.7% utilization, with no
slew, capacitance or fanout violator after repair. The spare flops joined the
four chains, 2,075 flops long (2,074 in chain 3).

``make slice-spares-test`` removes ``spare_lanes_0_mux_0`` from a copy of the
placed slice and runs the check on both. In ``sp`` the check passed the
placed slice and failed the copy::

  check: FAIL lanes_0: missing mux_0
  check: FAIL region lanes has 5 complete groups of 6

The removal itself first failed on the cell's do-not-touch mark (ODB-0362)
and then on its tie net's (ODB-0372), which is what an ECO script meets too.
CI runs this test on the slice's global placement.

Antenna margin
--------------

Release 1.1's GDS failed ``make strict-antenna`` on three nets (the release
1.1 record, Antennas under a stricter count). Two were top nets that
OpenROAD's checker put at 199.69 and 199.46, because it leaves Metal1 out of
the cumulative sum, and the final stage's rounds repaired only what that
checker named. Each round now calls ``repair_antennas -ratio_margin 10``,
which gives a diode to every gate over 180, with the routed cells locked so
that only the diodes are legalized, and reroutes the new diodes' nets; the
stage ends when a round gives no diode. The third net was the slice's
``B_ADDR[2]`` of ``u_sram_1`` and ``u_sram_3``, whose driver joins it only
above Metal4. OpenROAD credits that driver's diffusion on every layer, so no
margin reaches it. The slice now puts a diode beside each of the 72 address
pins of the deskew SRAMs before global routing.

On a rebuild of release 1.1's routed slice (trial ``at``: the 1.1 flow to
routing, then the new final stage), the new rounds
went as follows: check_antennas found 8 nets after routing, the first round
gave 11 diodes, and after its routing the checker found none and a second
round found no gate over 180, so the stage ended with 0 nets. The sums over
Metal1 were not changed, so the margin is what covers them.

Spare tie nets
--------------

The first candidate run, ``v-rel`` at ``a832709``, named each tie net as
its tie cell. Verilator refuses a netlist in which a net and an instance
share a name, and CI's scan shift simulation of the placed slice failed::

  %Error: .../global_place.v:236875:15: Unsupported in C: Instance has the same name as variable: 'spare_lanes_3_tie_hi_0'

Sign-off's gate-level simulation reads the same netlists, so ``v-rel`` was
stopped in the slice's detailed routing. The nets now end in ``_net``
(``0f770a9``), and the scan shift simulation of the placed slice passed its
four chains of 2,075 flops.

Excepted endpoints
------------------

The top's excepted endpoints moved from 575 at release 1.0 to 571 at 1.1
with the same constraints. They follow the antenna diodes on the reset nets,
because the functional SDC bounds the resets with a ``set_max_delay`` and a
``set_false_path -hold`` from the ports alone, and a diode's pin on those
nets ends a path. Each such diode is one timed endpoint and two excepted
ones. The release 1.1 record (Excepted endpoints between releases 1.0 and
1.1) gives the listing, in which both builds had 571 excepted and 9,939
timed endpoints at global routing. The two extra pins of release 1.0 are
inferred from the counts; neither final top was rebuilt to the end to list
them. Release 1.2's antenna margin can put diodes on the reset nets too, so
the figure can move again without any change of constraints.

Release runs
------------

``w-rel`` is ``make signoff THREADS=8`` in a fresh clone of ``0f770a9``
with an empty build folder, started at 01:25 UTC. Its slice reached its
final database and GDS at 03:50:

============================== ========================================
Slice stage                    ``w-rel``
============================== ========================================
Placement                      +0.439 ns setup, 50.0% utilization
Clock tree, after repair       +0.214 ns setup, +0.046 ns hold, 53.2%
Global routing, after repair   +0.083 ns setup, +0.050 ns hold
Detailed routing               0 router violations, 11 antenna nets
Repair round 2, extracted      +0.276 ns setup, +0.051 ns hold
Final antenna rounds           15 nets after routing; round 1 gave 23
                               diodes and left 0 nets; round 2 found no
                               gate over 180
Final utilization              53.5% (``scripts/check_utilization.tcl``)
============================== ========================================

``scripts/check_spares.tcl`` on the slice's final database passed: 17
groups complete of 17, 425 cells, 5,922 um2, 0.51% of the cell area.

=========== ========= ====== ====================================================
Region      Registers Groups Distance to the nearest complete group (um):
                             centroid, median, 90%, worst
=========== ========= ====== ====================================================
lanes       5,148     6      244, 194, 331, 530
combiner    131       2      108, 99, 196, 388
scheduler   1,954     3      103, 164, 295, 410
registers   268       3      142, 64, 121, 176
deskew      439       3      28, 264, 365, 426
=========== ========= ====== ====================================================

The distances are Manhattan, from each register to the centre of its
nearest group. Both candidate fixes take their cells from the register
block's groups ``registers_2`` and ``registers_0``: the overflow flag's
farthest group lies 231 um from the centroid of the registers it joins, the
sequence error flag's 187 um, and both together 222 um. By type the slice
holds 34 scan flops, 34 each of nand2, nor2 and inv_1, 17 each of the other
gates and buffers, 85 tielo and 17 tiehi.

The top had not started its stages when this was written, and neither
level's sign-off, ``signoff run --release`` nor the top's ``make
strict-antenna`` had run, so release 1.2 is not recorded and no target is
claimed for main's flow beyond the slice figures above.

Not run
-------

- The release run to its end, its sign-off at either level, ``signoff run
  --release`` and ``make strict-antenna`` on release 1.2's GDS.
- The spare check on the top's final database, and the top's spare groups
  past global placement (trial ``tt``: 8 groups placed, +0.417 ns at global placement,
  chains of 441 and 440 flops).
- The re-estimate of the deskew SRAMs' write-energy bound on release 1.2's
  databases; the ``tool:`` row quotes release 1.0's scaled figures.
- The candidate fixes beyond their truth tables.
