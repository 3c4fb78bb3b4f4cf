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

Two candidate runs were made, each ``make signoff THREADS=8`` in a fresh
clone with an empty build folder and nothing recorded in between:

============ ============ ====================================================
Run          Commit       Outcome
============ ============ ====================================================
``w-rel``    ``0f770a9``  slice to its final database; stopped by the end of
                          a session while the top was in global routing
``x-rel``    ``c45e25f``  both levels to GDS and sign-off; the flat clock
                          window failed, so it is no release
============ ============ ====================================================

The commits between ``0f770a9`` and ``c45e25f`` change records, the README,
``signoff/pending`` and a diagnostic script only, so both runs built the
same flow. They still differ from the slice's detailed placement on: its
mirroring pass turned 24,700 cells in ``w-rel`` and 24,698 in ``x-rel``,
from databases equal byte for byte after repair, and every later stage
differs a little (the slice's last extraction gave +0.276 ns setup in
``w-rel`` and +0.185 ns in ``x-rel``). Release 1.1's runs ``t-rel`` and
``u-rel`` gave equal final databases, so the flow is no longer repeatable
to the byte at a fixed thread count since the spare cells came in. The
cause has not been found.

=============================== ========================= =========================
Slice stage                     ``w-rel``                 ``x-rel``
=============================== ========================= =========================
Placement                       +0.439 ns, 50.0%          +0.439 ns, 50.0%
Clock tree, after repair        +0.214, +0.046 ns, 53.2%  +0.214, +0.046 ns, 53.2%
Global routing, after repair    +0.083, +0.050 ns         +0.083, +0.050 ns
Detailed routing                0 violations, 11 antenna  0 violations, 11 antenna
                                nets                      nets
Repair round 2, extracted       +0.276, +0.051 ns         +0.185, +0.050 ns
Final antenna rounds            15 nets; 23 diodes, then  16 nets; 21 diodes, 1
                                none over 180             net; 1 diode, then none
                                                          over 180
Final utilization               53.5%                     53.5%
=============================== ========================= =========================

In ``x-rel`` the placement and global routing figures equal ``w-rel``'s to
the digit; the first difference in the logs is the mirroring count above.

``x-rel``
~~~~~~~~~

``x-rel`` started at 05:01 UTC. The slice reached its GDS at 07:29 and the
top at 08:58; make's sign-off of the top began at 09:00. A stricter
antenna run (4 threads) and, later, ``signoff run --release`` of the slice
and a trial of the clock fix below shared the machine with it.

The slice, at its final database:

- ``scripts/check_utilization.tcl``: 53.5% against 52% +- 2.
- ``scripts/check_spares.tcl``: PASS, 17 groups complete of 17, 425 cells,
  5,922 um2, 0.51% of the cell area, with the region distances and the
  candidate fixes' groups of the table below, the same as in ``w-rel``
  (the groups are placed before the runs part).
- Sign-off: ``SIGNOFF PASS rake_slice: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``, with the record check 19 of 19 within its
  tolerance of release 1.1's record. Setup +0.191 ns (slow), hold +0.050 ns
  (fast), power 107.11 mW over the virus window, drop 0.080% VDD and
  0.127% VSS, clock pin slew 86.4 ps, mutants 29 of 30 and 20 of 20 in
  control, 51,985 synthesized cells.
- ``signoff run signoff/rake_slice.toml --release -j 7``, from a second
  clone of ``c45e25f`` with its own output folder, on ``x-rel``'s
  databases: ``SIGNOFF PASS rake_slice: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``.
- ``scripts/strict_antenna.py`` on the slice's GDS (4 threads, 38
  minutes): 0 gates over a rule. The same check on ``w-rel``'s slice GDS
  gave 0 as well.
- The scan shift simulation of the final netlist passed its four chains of
  2,075 flops, and the chain domain check passed.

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

The top:

- Stages: placement +0.551 ns at 15.1% utilization; clock tree +0.099 ns
  setup and +0.055 ns hold after repair; global routing +0.318 and +0.053
  ns after repair; 0 router violations; repair round 2 +0.296 and +0.050
  ns extracted; final antenna rounds 86 nets, 127 diodes, 3 nets, 3
  diodes, then none over 180.
- ``scripts/check_spares.tcl``: PASS, 8 groups complete of 8, 200 cells,
  2,787 um2, 0.64% of the cell area. Distances to the nearest complete
  group (centroid, median, 90%, worst, um): llr_0 203, 222, 414, 532;
  llr_1 176, 167, 370, 486; ring 156, 190, 298, 409; band 68, 170, 259,
  380.
- Sign-off: ``SIGNOFF PASS rake_top: 31 passed; not applicable: frozen,
  rebuilt, faults``, record check 19 of 19. Setup +0.256 ns, hold
  +0.034 ns, power 480.5 mW with its slices, drop 0.620% VDD and 0.611%
  VSS, clock pin slew 102.1 ps, mutants 29 of 30 and 19 of 20 in control,
  23,972 synthesized cells, 9,971 timed and 571 excepted endpoints.
- Make's own steps: 15 passed and one failed, the flat clock window
  (below). Flat timing passed in both modes at both corners (func +0.191
  ns setup slow, +0.034 ns hold fast; shift +1.013 and +0.034 ns), the
  20 chains shifted, the chain domain check passed, and the drop summed
  over both levels was at most 0.676% on the rail and 0.558% at the SRAM
  pins (VSS, slice 2).

The flat clock window
~~~~~~~~~~~~~~~~~~~~~

``scripts/flat/clock_window.tcl`` on ``x-rel``'s two final netlists and
sign-off's parasitics (run by hand as soon as the top's parasitics were
written, with the same inputs as make's step)::

  flat: clock top        1642 pins, 4.756 to 4.963 ns
  flat: clock u_slice_0  8198 pins, 4.629 to 5.133 ns
  flat: clock u_slice_1  8198 pins, 4.665 to 5.169 ns
  flat: clock u_slice_2  8198 pins, 4.617 to 5.121 ns
  flat: clock u_slice_3  8198 pins, 4.571 to 5.075 ns
  flat: clk window 4.571 to 5.169 ns, skew 0.598 ns, 1112 of 34434 pins outside 4.5 to 5.1 ns
  flat: FAIL clock window

In every slice the earliest pin is ``u_deskew.u_sram_3.u_ram/A_CLK`` and
the latest ``finger_par[46]_reg/CLK``. The slice's own insertion delay now
spans 0.505 ns (2.201 to 2.707 ns in its slow view), against 0.406 ns in
the rebuilt release 1.1 slice (``b11``) and 0.456 ns in ``w-rel``, so a
slice's pin may sit in a band only 0.095 ns wide. The top's tree stage put
the pins at 2.348 to 2.377 ns for a target of 2.346 ns (it stops adding a
chain's delay buffers within 0.05 ns of the target), and after routing
the repair rounds' extraction had them at 2.327 to 2.421 ns, with slice 1's
latest registers at 5.128 ns. The repair rounds' clock balance only adds
buffers, to early sinks, and reports late ones; sign-off's extraction then
put the slices another 41 ps later. ``l-clean`` had shown the same
difference between the two extractions (46 ps).

The fix, in the top's repair rounds (``flow/rake_top_late.tcl``,
``tune_clock_chain``): a slice whose registers leave the window gets its
chain tuned at its head. Every size of the head delay buffer (buf_2 to
buf_16) is tried with the head in place, and with the head taken out and
its load moved to the port's net, and the choice that leaves the
registers least outside the window, then nearest its middle, is kept. The
window it aims at is moved 0.04 ns earlier, the difference between the
extractions, with a guard band of 0.01 ns. A buf_8 head is worth about
0.09 ns and the sizes move it by 5 to 40 ps, so the choices cover the
band.

Trial ``x-fix``: the two repair rounds and the final stage of the fixed
flow, run again on a copy of ``x-rel``'s strapped top (``hotspot.odb``, the
stage's input), with ``x-rel``'s slice::

  eco: u_slice_0 clk chain tuned from 2.384 to 2.302 ns at its pin, u_slice_0_clk_delay_6 taken out, u_slice_0_clk_delay_5 as sg13g2_buf_2, 0.000 ns outside the window
  eco: u_slice_1 clk chain tuned from 2.411 to 2.305 ns at its pin, u_slice_1_clk_delay_15 taken out, 0.000 ns outside the window
  eco: u_slice_2 clk chain tuned from 2.354 to 2.293 ns at its pin, u_slice_2_clk_delay_15 taken out, u_slice_2_clk_delay_14 as sg13g2_buf_4, 0.000 ns outside the window
  cts: extracted clk window 4.493-5.008 ns (flop 4.658-4.865, sram 4.737-4.748, slice 4.493-5.008)
  timing: eco_1, extracted setup wns 0.299 ns tns 0.000 ns, hold wns 0.047 ns tns 0.000 ns
  cts: extracted clk window 4.501-5.018 ns (flop 4.751-4.959, sram 4.826-4.833, slice 4.501-5.018)
  timing: eco_2, extracted setup wns 0.285 ns tns 0.000 ns, hold wns 0.050 ns tns 0.000 ns

The first round tuned three chains (slice 3 was inside) and the second
found all four inside. The final stage's antenna rounds then went 85 nets,
124 diodes, 4 nets, 5 diodes, none left. Sign-off's parasitics of that
top (``signoff run signoff/rake_top.toml --only parasitics``, PASS) with
``x-rel``'s slice run gave the flat check::

  flat: clock u_slice_0  8198 pins, 4.548 to 5.052 ns
  flat: clock u_slice_1  8198 pins, 4.557 to 5.062 ns
  flat: clock u_slice_2  8198 pins, 4.548 to 5.052 ns
  flat: clock u_slice_3  8198 pins, 4.558 to 5.062 ns
  flat: clk window 4.548 to 5.062 ns, skew 0.515 ns, 0 of 34434 pins outside 4.5 to 5.1 ns
  flat: PASS clock window

Flat timing of that top in functional mode passed: slow +0.191 ns setup
and +0.089 ns hold, fast +3.036 ns setup and +0.050 ns hold, 0
unannotated nets (shift mode was not run). The trial is a
partial rebuild of one candidate's top, not a run of ``make``, and no
sign-off of its top was run.

The fix is on main (``f4f8b57``); no clean run has used it yet, so release 1.2 is not
recorded.

Antennas under the stricter count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/strict_antenna.py`` (4 threads) on ``x-rel``'s GDS: the slice
passes (0 gates over a rule, as on ``w-rel``'s slice), so the slice's
diodes at the deskew SRAM address pins and the margin cover the net that
failed at release 1.1. The top fails on one gate::

  strict_antenna: .../rake_top/final.gds (rake_top), 2 gates over a rule
    polygon: (2680.22,2204.12;2680.22,2205.105;2680.35,2205.105;2680.35,2204.12)  worst cumulative ratio 254.32  Ant.b_Metal3 ...
    polygon: (2680.22,2202.52;2680.22,2203.08;2680.35,2203.08;2680.35,2202.52)  worst cumulative ratio 254.32  Ant.b_Metal3 ...

Both polygons lie inside ``u_llr_1.u_state_sram.u_ram``, so the gate is an
input of that state SRAM whose net the deck sees joined to a driver only
above Metal3, the case of the slice's deskew SRAM address pins; the pin
itself was not identified. The top has no diodes at its state SRAMs'
pins: the slice's rule covers the slice alone. Sign-off's antenna check
passed the top. The two nets of release 1.1 at the top (200.64 and
200.29) are not among the markers. This is a listed miss of item 2; the
proposed fix is the slice's rule applied to the state SRAMs' inputs at
the top.

The deskew write energy, tried again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off 1.6d, in ``x-rel``'s slice run, prices each deskew SRAM at
5.47 mW (``power/instances.tsv``), as release 1.0's run did, so it still
takes the product of the tied ``A_MEN`` and ``A_WEN`` duties, and the
``tool:`` row stands. The bound with every SRAM port enabled, re-estimated
on ``x-rel``'s figures by the method of the virus record (Bound with every
SRAM port enabled: +14.56 mW a slice and +58.2 mW at the top, drops scaled
linearly by each level's power ratio):

=============================== ============= ============= ====================================
Figure                          ``x-rel``     Bound         Limit
=============================== ============= ============= ====================================
Slice power                     107.11 mW     121.67 mW
Top power                       480.48 mW     538.68 mW
Slice drop, VDD and VSS         0.080, 0.127% 0.091, 0.144% 0.8%
Top drop, VDD and VSS           0.620, 0.611% 0.695, 0.685% 0.8%
Rail, summed (VSS, u_slice_2)   0.676%        0.760%        1.6%
SRAM pins, summed (VSS,         0.558%        0.625%        1.2%
u_slice_2)
=============================== ============= ============= ====================================

The bound's drops are ``x-rel``'s scaled by 1.136 at the slice and 1.121
at the top; they are not a run of the drop check.

Not run
-------

- A release run with the clock fix, its sign-off, ``signoff run
  --release`` and ``make strict-antenna`` on its GDS.
- ``signoff run --release`` of ``x-rel``'s top: the top failed one of
  make's own steps, so it is no release candidate.
- ``runs/signoff.csv`` is still release 1.1's record; no figure of
  ``x-rel`` was recorded.
- The cause of the lost repeatability (the slice's mirroring count).
- The candidate fixes beyond their truth tables.
