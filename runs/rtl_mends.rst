Mends of RTL faults
===================

Probes of the RTL at ``5692d65`` showed six faults, listed with their fixes
as findings 25 to 30 of the Design review. The mends change
``rtl/rake_update.sv``, ``rtl/rake_datapath.sv``,
``rtl/rake_finger_state.sv``, ``rtl/rake_ring_node.sv``,
``rtl/rake_ring_port.sv`` and the two levels' tops, the reference model to
match them cycle for cycle, and the Interface specification, the
Integration notes and the plan where a rule changed.

Tests
-----

Each fault has a check in one of the bench's twelve runs, written from the
fault's description and the documents. The check states the outcome
independently of the model's cycles, so the generator refuses to write a
case whose expected outputs break it. With the model of ``5692d65`` every
new check failed:

====== ============== =====================================================
Fault  Run            Outcome with the model of ``5692d65``
====== ============== =====================================================
25     ``ring_reset`` ``G`` of 255 gives 444 of 928 LLRs with the wrong
                      sign; ``G`` of 1, 64, 100 and 130 give none
26     ``ring``       no read of the four pairs is done in 8 passes
27     ``clk_reset``  writes decided 4 to 9 edges after ``rst_n`` falls
                      come back done, and the gains read 0x44 to 0x48
28     ``clk_reset``  the read of 167 cut by ``rst_n`` returns 0
29     ``ring_reset`` the held scale is lost: the word is 0x507a7f3c, with
                      the old scale, against 0x1e2d3516
30     ``overwrite``, case a: 20 reads take the overwriting word and the
       ``idle``       counter stays at 8; case b: 26 reads of overwritten
                      words and no count
====== ============== =====================================================

The model self-check (``model/test_model.py``) gained one test for each ring
fault and one for the update at the edges of each shift range, 9 of 9 pass.

The bench built from the RTL of ``5692d65``, run against the expected
outputs of ``fb69b00`` (``signoff run --only bench``), fails five runs::

  fail run/test=ring: BENCH FAIL LLR cycle 4733 stream 0: expected 3d51b280, observed 4a51b580
  fail run/test=ring_reset: BENCH FAIL LLR cycle 2850 stream 1: expected 807f807f, observed 807fb47f
  fail run/test=clk_reset: BENCH FAIL ring cycle 963: expected 42, observed 44
  fail run/test=overwrite,verilator+rand+reset+2,verilator+seed+9: BENCH FAIL ring cycle 2867: expected 1c, observed 08
  fail run/test=idle: BENCH FAIL ring cycle 14156: expected 25, observed 33

Each run shows only its first differences, so this does not show every
fault on its own. Each mend was also checked alone on its own reproduction
(outside the repository), before and after:

====== ==================================================== ===============
Fault  Reproduction                                         Before / after
====== ==================================================== ===============
25     eight fingers, clean 16QAM, one slot, ``G`` of 170,  3,714, 3,216,
       200 and 255: wrong decisions                         3,399 / 0, 0, 0
26     two reads to slice 1 spaced 4 to 20 ring cycles      fail at 6 to 20
                                                            / pass
27     writes to all five nodes decided 1 to 10 edges after 68 ring byte
       ``rst_n`` falls                                      errors / 0
28     ``rst_n`` falling 39 to 100 ns after the acknowledge 6 of 9 read 0
                                                            / 0 of 9
29     ``rst_ring_n`` low 1 to 4 cycles                     scale lost /
                                                            applied
30     case a, case b, and an ahead finger meeting reads    counts 0, 0, 32
       1888 to 1919                                         / 20, 13, 64
====== ==================================================== ===============

Function checks at ``fb69b00``
------------------------------

``signoff run signoff/rake_top.toml --only lock,design,bench,coverage,mutants``
passed every check. The twelve runs took 42 s in all, over the 40 s that the
command asks for, on a machine busy with other runs (35.8 s measured on the
RTL of ``5692d65`` in a quieter period):

=============================== ====================
Figure                          Value
=============================== ====================
Throughput a slice              57.604 Msym/s
LLR latency                     26 cycles
Lines covered                   99.75%
Branches covered                99.40%
Mutants, top's draw             29 of 30
Mutants, control logic          19 of 20
=============================== ====================

The survivors are ``user_started`` without reset in ``u_slice_2``'s
scheduler and the stuck-at-0 term of the finger-state lookup, both named
before in the mutant record. Three mutants fell in lines that the mends
changed, and all were caught: the node's read start (4, by ``clk_reset``),
the port's acknowledge (8, by ``latency``) and the rejoined-finger term of
the overflow rule (23, by ``clk_reset``). The read buffer's age counter, the
ready synchronizer, the open write and the update's shift drew none.

Weak points
-----------

* The ready bit is cleared by ``rst_n`` without regard to ``clk_ring``. A
  frame decided at an edge that comes with the fall can leave done or busy
  (Clocks, cycles and resets), and no run places the two together.
* The node's release after ``rst_n`` comes after the ``clk`` logic's only
  while the ``clk_ring`` period is longer than three ``clk`` periods. The
  Interface specification states this; no constraint checks it.
* The bound of ``2n`` passes for ``n`` reads in flight was found over 1,500
  random trials of the model with up to five reads, not proved.
* The in-flight rule of the overflow count decides an outcome only in the
  ``overwrite`` run's case a.
* At ``G`` of 1 the estimate of a channel at 24 units a constellation unit
  does not fit 12 bits (Settings gives the bound), and below 64 the loop
  settles as slowly as before the mend, about 100 symbols at ``G`` of 1.

Layout run ``y-rtl``
--------------------

``y-rtl`` is ``make signoff THREADS=8`` in a fresh clone of ``fb69b00``
with an empty build folder. The slice placed at +0.168 ns (50.4%), and
routed with no router violation at +0.154 ns and +0.050 ns hold after the
global route's repair. The first repair round on extracted parasitics then
gave -0.991 ns. The worst path ran from ``active_map[23]_reg`` to
``finger_ahead[16]_reg`` through ``fanout25948``, a ``sg13g2_dlygate4sd3_1``
of 1.617 ns driving eight loads. With the single-size buffers barred,
repair_design had taken the delay cells as the smallest buffers, 18 in all
(13 ``wire``, 3 ``fanout`` and 2 ``load_slew`` cells). ``84a4aa4`` bars
them from that repair and from setup repair and frees them again for hold
repair. The same build went on from the repair rounds at that commit, since
no earlier stage reads ``flow/eco.tcl``:

================= ============ ============
Slice             Setup (ns)   Hold (ns)
================= ============ ============
Hot-spot stage    -0.243       +0.044
Round 1           +0.130       -0.004
Round 2           +0.155       +0.050
================= ============ ============

Sign-off of the slice (``signoff run signoff/rake_slice.toml``) passed 28
checks and failed ``record``: two figures recorded from release 1.1 moved
by more than 2% with the mended RTL::

  fail excepted_endpoints: 653, recorded as 647 (within 0.02)
  fail wire_length_um: 3.993e+06, recorded as 3.9053e+06 (within 7.81e+04)

Its figures: +0.153 ns setup, +0.039 ns hold, 107.34 mW, drop 0.086% VDD
and 0.079% VSS, clock slew 84.1 ps, internal clock skew 0.450 ns (0.505 ns
in ``x-rel``), 52,940 cells synthesized, 100% of lines and 99.62% of
branches covered, mutants 26 of 30 (at least 85%) and 20 of 20 in control
logic. Three of the four survivors lie in lines that the mends changed, and
no test kills them yet:

* ``rtl/rake_ring_node.sv:166``, ``xfer_write`` inverted in the transfer
  start
* ``rtl/rake_update.sv:186``, the update's shift select for ``G`` from 128
  on (the slice's bench sees only slice 0, whose users in ``ring_reset``
  have ``G`` of 1 and 64)
* ``rtl/rake_finger_state.sv:151``, bit 9 of the ahead finger's overflow
  limit

The fourth is ``second_half`` without reset, argued equivalent in
Verification. The slice's own checks passed: utilization 53.8%, the spare
groups, the four-state reset simulation and the scan shift of all four
chains.

With the slice's figures recorded again from these databases
(``76167c3``), ``scripts/signoff.sh slice`` ran again on them:
``SIGNOFF PASS rake_slice: 29 passed``, and its own checks passed again.
The top's repair rounds gave +0.299 and +0.300 ns setup and +0.034 and
+0.052 ns hold on the flow's extraction, and the final stage's antenna
rounds ended with no net after three rounds.

With the top's figures recorded again from the same databases
(``e5c0391``), ``scripts/signoff.sh top`` on ``y-rtl``'s build gave
``SIGNOFF PASS rake_top: 30 passed`` in 3,421 s: +0.290 ns setup, +0.031
ns hold, 481.6 mW with its slices, drop 0.610% VDD and 0.603% VSS, clock
slew 82.3 ps, mutants 29 of 30 and 19 of 20. The top's excepted endpoints
rose from 571 to 581 (traced below). The flat checks had not ended when
this was written.

Excepted endpoints at the top
-----------------------------

``scripts/exception_endpoints.tcl`` listed each exception's endpoints on the
top's floorplan database, built from the RTL before the mends (``5692d65``)
and after them (``y-rtl``), both with ``y-rtl``'s slice views. The counts
rise by exactly the ten of the record, so the rise comes from the RTL and not
from the layout:

================================================ ============ ============
Exception (mode)                                 ``5692d65``  ``y-rtl``
================================================ ============ ============
``clk_ring`` to ``clk`` bound and hold (func)    120 + 120    121 + 121
``clk`` to ``clk_ring`` bound and hold (func)    17 + 17      17 + 17
Reset bound and hold (func)                      14 + 14      17 + 17
``clk_ring`` to ``clk`` bound and hold (shift)   116 + 116    117 + 117
``clk`` to ``clk_ring`` hold (shift)             17           17
Both modes                                       551          561
================================================ ============ ============

The new endpoints are ``u_ring_port.write_open_reg/D``, the open write of
the top's ring port, which is set from the synchronized ``clk_ring``
request, and the reset pins of ``u_clk_ready_sync``'s two flops together
with the ``A1`` pin of its test-mode bypass multiplexer, which ``rst_n``
reaches directly. The final database adds 20 endpoints to either count, the
antenna diodes on the reset nets: ``y-rtl``'s final top lists 330 in
``func`` and 251 in ``shift``, 581 in all. The listing of the old RTL's
final top was not run, because its build is gone.

Flat hold into the slices
-------------------------

``y-rtl``'s flat timing (``scripts/flat/timing.tcl``) failed hold at the
slow corner in both modes, on one endpoint, while the top's sign-off on the
slice's views had passed:

::

  flat: func slow setup wns 0.153 ns tns 0.000 ns, hold wns -0.014 ns tns -0.014 ns, 0 unannotated nets
  flat: shift slow setup wns 0.442 ns tns 0.000 ns, hold wns -0.014 ns tns -0.014 ns, 0 unannotated nets

The path runs from the port ``ring_in_data[3]`` through the top's two
delay cells and three repeaters to ``u_slice_0/u_ring_node.in_data_reg[3]``.
The top's sign-off read the same path at +0.046 ns. The difference lies in
the slice's timing view. Its hold constraint for the pin was 0.0035 ns
(falling), while in flat timing the pin needs 0.070 ns. The view is written
without port drivers, so its clock ports see ideal edges, but the top drives
``clk_ring`` into the slice's 0.18 pF port from a ``sg13g2_buf_8`` at a
slew of 0.168 ns. The slice's first clock buffer is slower with that edge,
which delays every ``clk_ring`` register of the slice by 0.068 ns at the
slow corner (0.055 ns for ``clk``, whose port has 0.11 pF). The next
endpoints in flat timing were the other ring inputs of slices 0 and 2, at
+0.04 to +0.07 ns.

``c5586c3`` writes each corner's view in two sessions. The first extracts
the level and times the clock ports behind the SDC's driving cells, which
are the same ``sg13g2_buf_8`` that ends the top's chains, and writes their
slews. The second reads the SDC without drivers, sets those slews as the
clock ports' input transitions and writes the model. On ``y-rtl``'s slice,
the views changed as follows (probe sessions on its final database):

================================================ ============ ============
View of ``y-rtl``'s slice                        Slow         Fast
================================================ ============ ============
Slew at ``clk`` and ``clk_ring``, rising         0.119 and    0.034 and
                                                 0.167 ns     0.047 ns
Hold constraints of ``clk_ring`` pins            +0.068 ns    +0.016 ns
Hold constraints of ``clk`` pins                 +0.055 ns    +0.013 ns
Setup constraints                                less by the  less by the
                                                 same         same
``ring_in_data[3]`` hold, falling                0.0035 to    0.097 to
                                                 0.0720 ns    0.113 ns
================================================ ============ ============

The clock-to-output arcs move by the same amounts. The top's floorplan
reads the views, so the whole top is built again on them.

Run ``z``
---------

``z`` was ``make signoff THREADS=8`` in a fresh clone of ``c5586c3`` on a
copy of ``y-rtl``'s build folder. Make found every slice stage up to the
final database unchanged in content and wrote the slice's views again in the
two sessions, which moved the slice's clock insertion as in the table above:

::

  views: clk slew at the slow corner 0.1191 rise, 0.1057 fall
  views: clk_ring slew at the slow corner 0.1673 rise, 0.1417 fall

The top was built again from synthesis. Its chain tuning aimed each slice's
``clk`` pin 0.06 ns earlier than in ``y-rtl`` (2.282 against 2.344 ns for
slice 0), since the views now carry the longer insertion. After routing, the
top's extracted hold was -0.618 ns before its repair rounds, which brought it
to +0.027 and +0.046 ns, with setup at +0.358 and +0.359 ns.

The slice's sign-off was run again at ``005e96e``, whose stimulus catches the
mended lines' mutants, in a second clone on a copy of the slice's build,
and its results were carried into ``z``'s build. The top's sign-off and the
project's own checks ran at ``a27b3fc``, whose flow, constraints and RTL
equal ``c5586c3``'s, and ``make signoff`` found the top's databases up to date
(the slice's sign-off power, 107.3 mW, had not changed). Every step passed:

::

  SIGNOFF PASS rake_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  flat: func slow setup wns 0.153 ns tns 0.000 ns, hold wns 0.091 ns tns 0.000 ns, 0 unannotated nets
  flat: func fast setup wns 3.093 ns tns 0.000 ns, hold wns 0.046 ns tns 0.000 ns, 0 unannotated nets
  flat: shift slow setup wns 0.564 ns tns 0.000 ns, hold wns 0.091 ns tns 0.000 ns, 0 unannotated nets
  flat: shift fast setup wns 6.146 ns tns 0.000 ns, hold wns 0.046 ns tns 0.000 ns, 0 unannotated nets
  flat: clk window 4.517 to 5.024 ns, skew 0.507 ns, 0 of 34527 pins outside 4.5 to 5.1 ns
  ir_sum: 0 budgets exceeded
  signoff: 16 passed, 0 failed

============================ ============== ==============
Top                          ``y-rtl``      ``z``
============================ ============== ==============
Setup, sign-off              +0.290 ns      +0.319 ns
Hold, sign-off               +0.031 ns      +0.046 ns
Flat hold, slow corner       -0.014 ns      +0.091 ns
Flat hold, fast corner       +0.031 ns      +0.046 ns
Flat clock window            not measured   4.517 to 5.024 ns
Power with its slices        481.6 mW       481.6 mW
Drop, VDD and VSS            0.610, 0.603%  0.608, 0.603%
Clock pin slew               82.3 ps        82.6 ps
Excepted endpoints           581            581
============================ ============== ==============

The top's worst hold in sign-off is now a ring path into slice 2
(``ring_data[19]_reg`` to ``u_slice_2/ring_in_data[3]``, +0.065 ns at the
slow corner). The slice's draw caught 29 of 30 and 20 of 20 mutants, the
top's 29 of 30 and 19 of 20. The twelve runs took 35.1 s in the slice's
bench check and 31.2 s in the top's. The figures are within 2% of
``runs/signoff.csv``, so the record check passed without recording again.

``make strict-antenna``'s script, run on ``z``'s GDS (4 threads a level),
first failed both levels for a missing report, because KLayout took the
relative report path from the folder of the layout behind the linked build
folder. ``f87cf50`` passes absolute paths. Run again, it found no gate over
the rule in the slice and two gates inside ``u_llr_1``'s state SRAM
(placed at 2,330.4, 2,155.2 um, 702.83 by 136.97 um), as in ``x-rel``,
where the top has no diodes at its state SRAMs' pins:

::

  strict_antenna: build/rake_slice/final.gds (rake_slice), 0 gates over a rule
  strict_antenna: build/rake_top/final.gds (rake_top), 2 gates over a rule
    polygon: (2699.6,2168.92;2699.6,2169.48;2699.73,2169.48;2699.73,2168.92)  worst cumulative ratio 212.18  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    polygon: (2699.6,2170.52;2699.6,2171.505;2699.73,2171.505;2699.73,2170.52)  worst cumulative ratio 212.18  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2

Finding 31: the read buffer's hold
----------------------------------

At ``c2eabe5`` the ring node emptied its read buffer 64 ``clk_ring`` edges
after the fill. A read sent again more than about 37 ring cycles after it
came back busy found the buffer empty, started its transfer again and left
busy, at every pass and every node. ``299ae35`` removes the age counter:
the buffer keeps its data until a read of its address collects it, or until
``rst_ring_n``, and the node still serves reads one at a time. The model
drops its age in the same way, and the Interface specification's Transfers
no longer asks the host to send busy reads again within 26 ring cycles.

Tests:

* The ``ring`` run sends a lone read to each node (gain 2 of slice 0, map 0
  of slice 1, the top's first skip counter, gain 4 of slice 2, map 7 of
  slice 3) and sends each again 40, 45, 70, 100 or 200 ring cycles after
  it comes back busy. The generator's check asks that each be done on its
  second frame, with the value written for a gain or map. Placed at the
  end of the run, the top's read stayed busy, because the top's node is
  never idle behind the scale write that the run holds pending, so the
  lone reads go before that write. The four pairs in flight stay, with the
  bound of four passes.
* The model self-check's test of reads in flight now keeps a read unsent
  for 121 ring cycles while three reads of other addresses come back busy,
  and then collects it; another read, sent again 85 ring cycles late, is
  done on its second pass. With the model of ``c2eabe5`` that test fails
  (the late reads stay busy) and 8 of 9 pass; with ``299ae35``'s, 9 of 9.
* The bench (``signoff run signoff/rake_top.toml --only lock,design,bench``)
  with the new expected outputs: the RTL of ``c2eabe5`` fails the ``ring``
  run with 10 ring errors, the first at ring cycle 3853 (expected 0x84,
  done, observed 0x82, busy), and passes the other eleven runs, whose
  expected outputs held no read for 64 edges; the RTL of ``299ae35`` passes
  16 of 16 items. Both runs took 41 to 45 s beside a layout run.

Layout run ``rb``
-----------------

``rb`` was ``make -j6 cases && make signoff THREADS=8`` in a fresh clone of
``299ae35`` with an empty build folder, started at 11:29 and ended at 16:17
(4.8 hours). Stage times (s), from ``build/*/logs/wall_time.txt``:

========== ======= ===========================================================
Level      Total   Stages
========== ======= ===========================================================
Slice      8,364   synth 111, floorplan 8, pdn 19, global place 358, place
                   305, cts 260, route 2,414, hot spot 1,531, repair rounds
                   2,169, final 750, views 378
Top        4,360   synth 37, floorplan 5, pdn 63, global place 181, place 174,
                   cts 586, route 1,326, hot spot 301, repair rounds 916,
                   final 772
========== ======= ===========================================================

What ``make signoff`` reported, and what followed:

* The slice's sign-off failed two checks. ``crossings`` found the last scan
  chain ending on ``bus_wdata[3]_reg``, the ring node's write data, which
  synthesis names at the slice level, so the static entry to ``scan_out``
  that named ``u_ring_node.*_reg`` matched nothing; ``ae09689`` lets it take
  any flop, as the top's entry does. ``record`` found setup at +0.330 ns
  against the recorded +0.153 ns; ``137c049`` records the slice's figures
  (``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record``
  on ``rb``'s slice databases). The slice's sign-off then ran again at
  ``137c049`` in a second clone on a copy of ``rb``'s slice build (make
  found every layout stage unchanged in content): ``SIGNOFF PASS rake_slice:
  29 passed``, and its own checks (utilization, spares, scan shift, chain
  domains, four-state reset) passed. Its report was copied into ``rb``'s
  build.
* The top's sign-off passed 28 checks and failed two. ``levels`` read the
  slice's report while it still said FAIL. ``record`` found 583 excepted
  endpoints against 581. ``scripts/exception_endpoints.tcl`` on the final
  tops of ``z`` and ``rb`` gives 330 and 332 in ``func`` and 251 in
  ``shift`` for both; the two are ``ANTENNA_58/A``, a diode that the final
  stage's antenna repair put on ``rst_ring_n``, under the reset bound and its
  hold false path. The removed age counter's six flops leave only the timed
  endpoints (5,866 to 5,849 in ``func``). The top's sign-off ran again with
  ``--record`` at ``137c049`` in a third clone on a copy of ``rb``'s build,
  with the slice's passing report in place: ``SIGNOFF PASS rake_top: 29
  passed; not applicable: lock, frozen, rebuilt, faults, record``, +0.294 ns
  setup, +0.061 ns hold, 480.6 mW with its slices, drop 0.612% VDD and
  0.614% VSS, clock pin slew 77.2 ps, mutants 29 of 30 and 19 of 20. The
  twelve runs took 33.5 s in the slice's bench check and 29.4 s in the
  top's.
* The project's own checks passed except the clock window:

============================ ==============================================
Check                        ``rb``
============================ ==============================================
Flat func, slow corner       +0.294 ns setup, +0.125 ns hold
Flat func, fast corner       +0.060 ns hold
Flat shift, slow corner      +0.807 ns setup, +0.125 ns hold
Flat shift, fast corner      +0.060 ns hold
Flat clock window            FAIL: 4.435 to 5.026 ns, 40 of 34,527 pins
                             before 4.5 ns
Summed drop                  0.616% rail (VSS, slice 2), 0.558% SRAM pins
Utilization, spares, scan    pass (53.8%; every spare group; all chains
shift, chain domains, reset  shift; each ``clk`` to ``clk_ring`` hop passes a
simulation                   lockup latch; no unknown after reset)
============================ ==============================================

The clock window's miss comes from the slice. Its slow view puts the
``clk`` pin's insertion at 2.271 to 2.844 ns, a spread of 0.573 ns, where
``z``'s slice had 2.293 to 2.743 ns (0.450 ns). The latest registers are in
the scheduler (``u_scheduler.g_ready[7].g_finger[5].word_pilot_hit_reg``),
on the leaf with the slice's worst clock pin slew, 101.6 ps against 84.1 ps
in ``z``; the earliest pins are the deskew SRAMs' ``A_CLK``. The top's
repair rounds tune each slice's chain for a band 0.02 ns inside the 0.6 ns
window and 0.04 ns earlier, which leaves such a slice 0.007 ns of room: the
rounds report each slice 0.000 to 0.017 ns outside their band, and the flat
check finds the slices' SRAM clock pins 0.047 to 0.065 ns before 4.5 ns.
The mend belongs in the slice's clock tree, whose late tail has to come in
by about 0.1 ns; it needs a new slice layout and has not been made.

``scripts/strict_antenna.py`` on ``rb``'s GDS (3 and 5 threads): the slice
has no gate over the rule; the top has two, inside ``u_llr_1``'s state SRAM
at 2,680.3, 2,202.5 to 2,205.1 um, at a cumulative ratio of 211.11 from
Metal2 up, where ``z``'s top had two there at 212.18.

The slice's clock insertion and layout run ``rc``
-------------------------------------------------

The flat clock window failed in ``rb`` at both of the slice's ends. On the
slice's sign-off extraction at the slow corner, without derates
(``sta`` on ``rb``'s slice netlist and SPEF, nominal arrivals as in
``scripts/flat/clock_window.tcl``), deskew SRAMs 0 and 2 came at 2.336 ns,
0.043 ns before the first register, at the end of the tree builder's macro
branch (``delaybuf_24_clk``), and the latest registers at 2.909 ns, on five
leaves behind ``clkbuf_7_38_0_clk_regs``, a ``sg13g2_buf_8`` driving
0.246 pF of leaf wires at a slew of 0.206 ns; the registers' median was
2.568 ns. Neither end is a leaf's own slew: the latest leaf drives its
eight registers at 0.060 ns.

``b3bf974`` adds two steps to the slice's repair rounds (``flow/eco.tcl``),
after the gated branches are balanced and on the same extracted
parasitics. SRAM clock pins whose mean arrival lies more than 0.15 ns
before the registers' median get a ``sg13g2_buf_8`` ahead of them, one at
a time, as the early gated branches do. Then, while the latest register
lies more than 0.25 ns after the median, the tree buffer with the highest
output slew on its clock path is sized up to ``sg13g2_buf_16``; a size that
gains that register less than 5 ps is put back. The SRAM read paths that
start at the delayed pins had 1.2 ns or more of setup slack in ``rb``, and
the SRAM inputs 0.735 ns of hold.

``rc`` took ``rb``'s build folder (copied) in a fresh clone of main with
that change. make found the slice's stages up to the hot-spot straps
unchanged in content and ran the repair rounds, the final stage and the
views again:

* First round: one buffer ahead of SRAMs 0 and 2 (2.462 to 2.568 ns,
  derated, in the round's own estimate), ``clkbuf_7_38_0_clk_regs`` and
  then ``clkbuf_1_0_2_clk_regs`` sized up (latest register 3.067 to 2.942
  ns, derated). The second round found the registers at 2.498 to 2.933 ns
  on the first round's extraction and changed no clock buffer.
* The slice's slow view gives ``min_clock_tree_path`` 2.314 ns and
  ``max_clock_tree_path`` 2.729 ns on its ``clk`` pin (rise), against
  2.271 and 2.844 ns in ``rb``.
* On the slice's sign-off extraction, nominal: registers 2.380 to 2.794 ns
  (0.415 ns, against 0.530 in ``rb``), SRAM clock pins 2.508 to 2.680 ns.
  Sign-off's own clock skew figure is 0.415 ns.
* Repair rounds +0.323 and +0.370 ns setup, +0.021 and +0.049 ns hold, on
  their extractions; ``rb`` had +0.316/+0.342 and +0.020/+0.060.

The first make of the top ran only its floorplan, whose database came out
equal, and kept every later stage: the top's stamps from the power grid on
hashed only their input database, and the slice's abstract had not
changed. ``f516fb0`` makes every stage of the top hash the slice's abstract
and timing views, and the top then ran from its power grid on. The slice's
figures were recorded first (``1402db0``, ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on ``rc``'s slice databases), and its sign-off and own checks
(``scripts/signoff.sh slice``) ran beside the top's stages. The top's
sign-off ran with ``--record``, and the project's own checks
(``scripts/signoff.sh --own``) after it.

Stage times (s) that ``rc`` ran, from ``build/*/logs/wall_time.txt``:
slice extraction 60, repair rounds 1,209 and 966, final 803, views 351;
top pdn 57, global place 169, place 149, cts 638, route 1,560, hot spot
262, extraction 29, repair rounds 474 and 392, final 662. The slice's
sign-off took 2,432 s and the top's 2,591 s.

* ``SIGNOFF PASS rake_slice: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, faults``: +0.313 ns setup, +0.050 ns hold, 107.21 mW,
  drop 0.068% VDD and 0.067% VSS, clock pin slew 102.8 ps, clock skew
  0.415 ns, mutants 29 of 30 and 20 of 20. Utilization 53.8%.
* ``SIGNOFF PASS rake_top: 29 passed; not applicable: lock, frozen,
  rebuilt, faults, record``: +0.279 ns setup, +0.050 ns hold, 481.1 mW with
  its slices, drop 0.618% VDD and 0.610% VSS, clock pin slew 72.9 ps,
  mutants 29 of 30 and 19 of 20, 581 excepted endpoints (583 in ``rb``,
  whose final stage put a diode on ``rst_ring_n``; ``rc``'s did not).
* The bench's twelve runs took 34.6 s in the slice's sign-off and 28.4 s in
  the top's.
* The top's repair rounds put the slices' registers at 4.552 to 5.042 ns on
  their own extraction; no slice's chain needed tuning.

============================ ==============================================
Check                        ``rc``
============================ ==============================================
Flat func, slow corner       +0.279 ns setup, +0.147 ns hold
Flat func, fast corner       +0.050 ns hold
Flat shift, slow corner      +0.822 ns setup, +0.147 ns hold
Flat shift, fast corner      +0.050 ns hold
Flat clock window            PASS: 4.532 to 5.030 ns, skew 0.498 ns, 0 of
                             34,527 pins outside; top 4.739 to 5.030 ns,
                             slices 0.415 ns each (4.532 to 4.947 ns in
                             slice 3, 4.606 to 5.021 ns in slice 0)
Summed drop                  0.616% rail (VDD and VSS, slice 2), 0.558%
                             SRAM pins (VSS, slice 2)
Utilization, spares, scan    pass (53.8%; every spare group; all chains
shift, chain domains, reset  shift; each ``clk`` to ``clk_ring`` hop passes a
simulation                   lockup latch; no unknown after reset)
============================ ==============================================

In every slice the earliest pin is now a lane register
(``u_datapath.g_lane[1].u_lane.delayed_sample_q[2]_reg``) and the latest
is still ``u_scheduler.g_ready[7].g_finger[5].word_pilot_hit_reg``.

``scripts/strict_antenna.py`` on ``rc``'s GDS (2 and 5 threads): the slice
has no gate over the rule; the top has two, inside ``u_llr_0``'s state SRAM
at 2,227.9, 2,168.9 to 2,171.5 um, at a cumulative ratio of 214.18 from
Metal3 up, where ``rb``'s top had two inside ``u_llr_1``'s at 211.11.
