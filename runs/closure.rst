Closure pass
============

This pass rebuilt both levels from an empty build folder on the flow of
this record's commits, with the RTL changes of ``runs/functional.rst``. It
took the violations of runs ``e-slice`` and ``h-top`` class by class. Runs
``f-slice``, ``g-slice`` and ``h-slice`` are the slice at three steps of the
flow, and ``top-dev`` and ``top-trial`` are trials of the top on slice views
of earlier stages, made to try the top's flow while the slice ran.

Slice: the gap between placement and routing
--------------------------------------------

Run ``e-slice`` placed at +0.253 ns and routed at -1.570 ns (TNS
-651.8 ns), and three repair rounds on extracted parasitics stalled near
-0.05 ns. The flow estimated wires with the kit's layer figures up to
routing, which put them lighter than their extraction.

``f-slice`` (commit ``520c407``) estimated wires from placement on with the
figures fitted to the sign-off extraction (``flow/wire_rc.tcl``, scaled per
corner), and repaired at placement and after the clock tree with 30% slew
and capacitance margins and a 0.1 ns setup margin. It placed at +0.082 ns
and routed at -1.158 ns extracted (TNS -65.1 ns). Its worst paths still ran
through single-size gates on long nets, which the kit's 2.5 ns slew limit
never asks repair to mend::

  u_finger_state.g_finger[29].hit_reg/Q (sg13g2_sdfrbpq_1)   0.08 pF  0.40 ns
  fanout20881/X (sg13g2_buf_1)                                0.18 pF  0.93 ns
  _48470_/Y (sg13g2_a22oi_1)                                  0.09 pF  1.30 ns  1.39 ns delay
  _48473_/Y (sg13g2_nand4_1)                                  0.03 pF  0.80 ns  1.10 ns delay
  _48490_/X (sg13g2_or3_1)                                    0.16 pF  0.81 ns  1.05 ns delay
  _49718_/Y (sg13g2_xnor2_1)                                  0.12 pF  1.51 ns  1.22 ns delay
  u_regs.overflow_events[0]_reg/D                             slack -1.16 ns

``g-slice`` (commit ``25a7574``) held every pin to a 1.0 ns slew in the
repair stages (``set_repair_constraints``), repaired after global routing
with the same margins, and grew the slice to 243 rows. It placed at
+0.244 ns and routed at -0.196 ns extracted (TNS -2.18 ns). Its worst path
is the finger count update from ``g_finger[26].hit_reg`` to
``finger_cnt[174]_reg``, with the overflow event next at -0.144 ns, and the
slews on it stay under 0.75 ns. Global routing after repair showed
+0.107 ns, so 0.3 ns of the remaining gap lay between the global route and
the extraction, and the repair after global routing now keeps that margin.

``h-slice`` (commit ``fa7e631``, with the RTL changes of
``runs/functional.rst``) placed at +0.118 ns, repaired to +0.270 ns after
global routing, and routed at -0.001 ns extracted (one endpoint) before any
repair round, 0.119 ns from its placed figure.

=============================== ============ ============ ============ ============
Slice                           ``e-slice``  ``f-slice``  ``g-slice``  ``h-slice``
=============================== ============ ============ ============ ============
Placed WNS (ns)                 +0.253       +0.082       +0.244       +0.118
After the clock tree (ns)                    +0.126       +0.216       +0.151
Global route, repaired (ns)                  -0.334       +0.107       +0.270
Routed, extracted (ns)          -1.570       -1.158       -0.196       -0.001
Routed, extracted TNS (ns)      -651.8       -65.1        -2.18        -0.001
Utilization, placed                          50.2%        49.7%        49.6%
Utilization, clock tree                      53.2%        52.6%        52.7%
Utilization, routed             54.5%                                  52.8%
=============================== ============ ============ ============ ============

``f-slice`` ran on the 241-row outline, the others on 243 rows, and
``e-slice`` on the earlier derived outline (its routed figure is after its
repair rounds). The status counter path (``hit_reg`` to
``overflow_events``) led ``f-slice`` and was second in ``g-slice``, within
0.05 ns of the worst, so it was not registered again in the RTL.

Top: nets that cross the stack
------------------------------

Run ``h-top`` missed setup by 2.303 ns at ``scan_out[7]`` and 3.768 ns at
``ring_out_data`` in shift, with a placement buffer driving 793 fF and a
5.48 ns slew at a diode: the nets between the edge ports and the far slices
were buffered by repair, whose buffers landed over the slices and were
moved far by legalization. The flow now gives each such net a chain of
fixed repeaters along the free space before global placement (the Design
plan, section Nets that cross the stack). On the top of ``top-trial`` it
placed 367 repeaters on 54 nets, the longest chain 11 repeaters on
``rst_ring_n`` to ``u_slice_3``. Placement then ended with no slew,
capacitance or fanout violator (12 in ``top-dev``, all four on the slice
``scan_en`` pins of a trial view without the slice's own buffers).

``top-dev`` also showed that global placement left LLR cells over slice 1,
which legalization moved up to 474 um and broke a path repair had closed
(+0.086 ns before legalization, -1.557 ns after). The top now repairs again
on legal positions, which gave +0.176 ns.

``top-trial`` (slice views from the routed ``g-slice``) then spread the top's
own registers over 0.87 ns after its clock tree (4.45 to 5.31 ns): the first
stage of each LLR unit sat in the corridor beside the far slices' ``cmb_``
pins, up to 1.6 mm from the band, at the end of the tree's longest wires.
The nets between a slice pin and the top's own cells now get a chain to the
band's corridor end as well. In ``top-trial2`` this placed 911 repeaters on
257 nets and the registers spread over 0.58 ns (4.59 to 5.17 ns), but global
placement put LLR cells in the channel above the state SRAMs, and their nets
to the band's cells below ran around the SRAMs: 0.5 pF on ``xnor2_1``
outputs and -11.16 ns on LLR paths in the estimate after global routing.
A placement blockage now covers those rows. In ``top-trial3`` the worst path
after global routing was an ordinary LLR path at -0.74 ns with no net over
0.16 pF; global routing left 296 overflows, nearly all in gcells at slice
2's east edge, where the pins of its ``cmb_`` nets open into a fully
obstructed slice.

The clock window
----------------

``top-trial3`` spread the top's registers over 0.81 ns after the tree, with
the trunk set so that the middle of the spread met 4.8 ns; the latest came at
5.22 ns, and the repair stage on extracted parasitics can delay early sinks
but not advance late ones. The trunk now stops 0.1 ns before the latest
top sink would pass 5.1 ns. On the same placement it stopped at five
buffers, and the window after the chains was 4.16 to 5.06 ns (top registers
4.16 to 4.97 ns, state SRAMs 4.31 ns, slices 4.56 to 5.06 ns), which leaves
the early side to the repair stage.

Repeatability
-------------

The top's global placement of ``top-dev`` was run twice on the same inputs
at 4 threads. Both gave +0.011 ns, and the two databases are identical byte
for byte. The earlier difference between 0.598 and 0.229 ns could not be
reproduced.

The closing build
-----------------

The build folder was empty at the start of the pass. The slice's stages up
to its first repair round ran under one make run (``h-slice``, commit
``fa7e631``), which was stopped after that round; a second make run of
``make signoff`` from commit ``1d14caa`` found the slice's stages up to date
by their stamps, with the keys of the extraction and of round 1 written by
hand once from the same stamp and database (they came in with the resumable
repair stage, after that round had run), and built the slice's final stage,
its views and the top. The slice's final stage ran twice, once in a make run
stopped during the views and again in the next, because make took the final
database for out of date; the cause was not found, and the second run's
outputs are the ones used. The slice's
sign-off run was started by hand, with ``--record``, from the sign-off
configuration of commit ``c403e92``, while the top was built.

The slice's sign-off run ended SIGNOFF OPEN with 27 checks passed and one
open, the slew at four SRAM read-address pins::

  fail slew/func/slow_1p08V_125C: 4 pins over; worst u_deskew.u_sram_1.u_ram/B_ADDR[1] 0.9789 ns (at most 0.5952)
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  figures: setup_slack_ns=0.093566 hold_slack_ns=0.0385 power_mw=74.357 die_area_um2=2.7925e+06

The four pins are driven by ``sg13g2_buf_1`` cells that the repair round
inserted (``wire25157``, ``load_slew25158``), each on 0.12 pF. That round's
own extraction listed them among its slew violators. The closing build ran
one round; a second round, run on the same build after the sign-off run,
reached +0.063 ns setup and +0.051 ns hold on the flow's extraction and left
two of the pins over the limit (``B_ADDR[4]`` of ``u_sram_3`` at 0.68 ns and
``B_ADDR[1]`` of ``u_sram_1`` at 0.64 ns against 0.60 ns), so repair needs
stronger buffers than ``sg13g2_buf_1`` on those nets. The flow runs two
rounds on the slice. Every other check of the slice passed, and its 0.13% drop on VSS and
0.06% on VDD stay far inside the level's 0.8%. The mutant draw caught 28 of
30; one survivor holds ``same_slot`` at 0 in the new ``rejoined`` term of
the scheduler, which no run exercises yet.

=============================== =============================================
Top, closing build              Figure
=============================== =============================================
Repeaters                       911 on 257 nets
Global placement WNS            +0.629 ns
Placed WNS                      +0.805 ns, no slew, capacitance or fanout
                                violator
Clock tree                      5 trunk buffers; top registers 4.08 to
                                5.00 ns, state SRAMs 4.31 ns, slices 4.55 to
                                5.04 ns
After the clock tree repair     +0.113 ns setup, +0.041 ns hold
Global route                    -0.752 ns setup and -0.374 ns hold before
                                repair, +0.312 ns and -0.141 ns after; 370
                                overflows
Detailed routing                18,828 violations after the first pass,
                                8,519 after the second, 37 from the fifth
                                to the last (64th): all shorts on Metal5
                                over the state SRAM of ``u_llr_1`` (x 2,800
                                to 3,000 um, y 2,100 to 2,300 um), where the
                                SRAM grid's Metal5 straps lie; 55 antenna
                                nets, left to the final stage
=============================== =============================================

Most of the global route's overflow lay in the corridor beside slice 2 and
in the gcells along that slice's east edge, where LLR unit 1's logic, the
chains from slices 2 and 3 to the band and the long port chains meet, and
the first passes of detailed routing were dominated by Metal2 shorts there.
They cleared by the fifth pass.

The routed top, extracted as sign-off does, gave -0.402 ns setup (TNS
-4.50 ns) and -0.616 ns hold (TNS -3.31 ns) before any repair round; run
``h-top`` had come out at -1.821 ns after two rounds. In the first repair
round the clock balance put 8 buffers behind the trunk and 406 ahead of 287
leaf drivers, and the flow's window on the extraction then read 4.539 to
5.051 ns (top registers 4.625 to 4.973 ns, state SRAMs 4.716 ns, slices
4.539 to 5.051 ns from their pins and the Liberty insertion delays), inside
4.5 to 5.1 ns; the flat measure of every sink waits for the sign-off run.
The 37 shorts were each between an LLR address net and a VDD or VSS strap,
for example ``u_llr_0.band_address[3]`` on a vertical Metal5 jog at
(2,803.48, 2,199.59). Global routing had led such nets across the SRAM on
Metal5, and with Metal1 to Metal4 obstructed there they could leave it only
across the straps. The route stage now puts a Metal5 obstruction over each
state SRAM before global routing (commit ``71e07f8``), which has not yet
been through routing.

That round's incremental routing of 1,832 nets started from 11,917
violations and stood at 3,905 after its third pass. The repair rounds, the
final stage and the top's sign-off run had not ended when this record was
written.

The second closing build
------------------------

The second build kept the slice's stages up to routing (their stamps did
not change) and the top's synthesis, and built the rest again on the flow of
commits ``b7bf3d8`` to ``de199f3``. It took the two classes that the closing
build had left, one at each level.

Slice: SRAM address slew
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs allow 0.595 ns at their inputs at the slow corner, against the
1.0 ns that repair holds every other pin to, and the single-size buffers
that repair put on their long address nets were routed heavier than it had
estimated. The repair rounds now keep ``sg13g2_buf_1`` and ``sg13g2_buf_2``
out of their design repair, and on the extracted parasitics replace every
buffer or inverter that drives an SRAM input at over 0.3 ns (half the SRAM's
limit) with its size-8 cell. Round 1 strengthened six drivers and round 2
two::

  eco: u_deskew.u_sram_3.u_ram/B_ADDR[5] at 0.347 ns, place19049 from sg13g2_buf_2 to sg13g2_buf_8
  eco: 6 SRAM input drivers strengthened
  timing: eco_1, extracted setup wns 0.114 ns tns 0.000 ns, hold wns 0.023 ns tns 0.000 ns
  eco: 2 SRAM input drivers strengthened
  timing: eco_2, extracted setup wns 0.100 ns tns 0.000 ns, hold wns 0.052 ns tns 0.000 ns

The slice's sign-off run of this build (run ``i-slice``) found no slew miss
at any corner, and failed only on the pending rows that had listed the miss
(``nothing fails under the pending row ... remove the row``), so they were
removed. The run after that, with ``--record`` into ``runs/signoff.csv``,
signed the slice off::

  PASS  slack        36 of 36 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... power_mw=74.429 period_ns=8.68 setup_slack_ns=0.099661 hold_slack_ns=0.051502 ...
  SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its mutant draw caught 29 of 30 and 20 of 20 in control, with the tests of
``runs/mutants.rst`` for the scheduler's two survivors; the deskew buffer's
``second_half`` without reset still survives, argued equivalent there.

While that run went on, the top's make run built the slice's final stage
again, with its stamp unchanged, as it had once in the closing build. The
second database differed from the first (its SHA-256 began ``50905bcc``
against ``d72151c6``) although its input and thread count were the same, so
the final stage does not repeat exactly when it runs beside other work, or
at all; the cause was not found. The signed-off database and GDS were put
back before the top's final stage read them.

=============================== ============ ============
Slice                           ``h-slice``  ``i-slice``
=============================== ============ ============
SRAM inputs over their slew     4 (0.979 ns) 0
limit, slow corner
Setup WNS, sign-off (ns)        +0.094       +0.100
Hold WNS, sign-off (ns)         +0.039       +0.052
Power (mW)                      74.4         74.4
=============================== ============ ============

Top: the corridor beside slice 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the closing build the top's global placement had spread LLR unit 1's
logic down the corridor beside slice 2, up to 500 um from the band. The
chains from slices 2 and 3 and the long port chains run north there, so
global routing overflowed in 370 gcells (563 in a trial with Metal5 kept
off the state SRAMs), and led nets into the slice's blocked east edge::

  violation type: Horizontal congestion
    srcs: net:_04459_
    comment: capacity:0 usage:1 overflow:1
    bbox = (3067.2000, 1555.2000) - (3074.4000, 1562.4000) on Layer -

  net _04459_: wire13244 (sg13g2_buf_8) at 3154.56 1557.36, _31182_ (sg13g2_nand2_2) at 3206.4 1530.9

The floorplan now puts soft placement blockages over the corridor beside the
slices, outside the band's lane. Global placement then spread the LLR units
west along the band, whose west half had been empty, and left the corridor
to the chains. Legalization and repair may still place a buffer there.

Routing the trial ``top-trial5`` on these views showed a second cause of
shorts. With Metal5 kept clear over the state SRAMs, two nets crossed
u_llr_1's SRAM north to south on Metal4, through slits between the SRAM's
Metal4 obstruction and its supply pins, and detailed routing ended after 64
passes with two shorts against VDD and VSS there::

  violation type: Short
    srcs: net:VSS net:net16595
    bbox = (2685.0200, 2155.2300) - (2685.2200, 2292.2000) on Layer Metal4

They were the only top nets on Metal2 to Metal4 over a state SRAM. The
repair rounds now put a Metal4 obstruction over each state SRAM, its pin
edge left open, and route again every net that the input's routing left
with a violation. Run ``i-top`` (make run of commit ``de199f3`` on the views of
``i-slice``) routed clean in its routing stage, so it had no such net, and
both its repair rounds routed with the Metal4 obstruction in place.

=============================== ==================== ====================
Top                             Closing build        ``i-top``
=============================== ==================== ====================
Placed WNS (ns)                 +0.805               +0.245
Placement congestion estimate   7,604                1,032
(overflow)
Global route overflow           370                  0
Global route, repaired (ns)     +0.312 setup,        +0.054 setup,
                                -0.141 hold          +0.050 hold
Detailed routing violations,    18,828, 8,519, 37    13,405, 5,351, 0
first and second pass, last     (64 passes)          (16 passes)
Routing stage wall time (s)     6,129                2,382
Routed, extracted (ns)          -0.402 setup,        -0.284 setup,
                                -0.616 hold          -0.312 hold
After repair round 1 (ns)       not finished         +0.157 setup,
                                                     +0.038 hold
After repair round 2 (ns)                            +0.118 setup,
                                                     +0.056 hold
Antenna nets after the final                         1 (101 after routing)
stage's three rounds
=============================== ==================== ====================

Both repair rounds of ``i-top`` routed to zero violations. The placed WNS
is lower than in the closing build because the LLR units now spread along
the band, and repair closed it after global routing.

The clock window of ``i-top``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's measure of the window on the second round's extraction read
4.537 to 5.264 ns. Only five registers lay past 5.1 ns, all at 5.307 ns on
one leaf (``clkbuf_leaf_339_clk_regs``)::

  LATE 5.307 u_llr_1.band_word\[27\]_reg clkbuf_leaf_339_clk_regs 2697 979
  LATE 5.307 u_llr_1.stage3_carry\[44\]_reg clkbuf_leaf_339_clk_regs 2751 990

They stand in the channel between slices 2 and 3, 1 mm south of the band,
where global placement had put 184 of LLR unit 1's cells once the corridor
was kept (55 more were in the channel between slices 0 and 1). The floorplan
now keeps the top's cells out of every channel outside the band's lane and
out of the edge margins as well (commit ``e92d5f7``), with the same soft
blockages. That build, ``j-top``, placed the top's registers within 4.642 to
4.969 ns after its clock tree (``i-top``: 4.330 to 4.991 ns).

The sign-off run of ``i-top``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of ``i-top`` found no setup, hold, slew or capacitance miss,
LVS clean and no DRC marker, and failed only on the pending rows of ``h-top``
in those checks. It failed the netlist checks, though::

  fail loop: 25 combinational loops not listed under [[allow]] what = "loop": (cross214_0, cross214_1, ...
  fail drivers: 25 nets with drivers that can fight not listed under [[allow]] what = "drivers": ring_out_data[0], ...
  fail outputs: 9 of 75 outputs differ from the synthesised netlist: ring_out_valid, ring_out_data[0], ...
  error run: the bench does not build: ... Wire inputs its own output, creating circular logic (wire x=x)

The repeater chain of an output port moves the port onto the chain's last
net, and the driver's net kept the port's name, so the netlist writer drove
the port from both (``assign ring_out_data[0] = cross214_net_8;`` beside the
slice's output on ``ring_out_data[0]``). The gate-level, power and drop
checks could not build their bench on that netlist. The final stage now
names each port's net after its port and the driver's net after the port
with ``_driver`` (25 nets in ``j-top``). The run also found one antenna net
over its ratio (247.7 against 200 on Metal2), two register clock pins at up
to 529 ps at the typical corner, hung by the tree builder on nets that
drive leaf buffers, and an unlisted crossing from ``u_ring_node.read_data[2]_reg``
to ``scan_out[3]``. The repair rounds now give each register whose clock pin
is over 0.25 ns at the slow corner a buffer of its own, and the sign-off
configuration lists the crossing from any register that ends the last
chain, since placement decides which ``clk_ring`` register that is.

The third build of the top, ``j-top``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``j-top`` is the make run of the flow of commit ``55bf33f`` (the Makefile of
commit ``bdfae46`` for its final stage) on the views of ``i-slice``, with the
top's cells kept out of the corridor, the other channels and the edge
margins.

=============================== ==================== ====================
Top                             ``i-top``            ``j-top``
=============================== ==================== ====================
Placed WNS (ns)                 +0.245               +0.328
Clock tree window, flow (ns)    4.330 to 5.041       4.552 to 5.041
Top registers after the tree    4.330 to 4.991       4.642 to 4.969
(ns)
Global route overflow           0                    0
Global route, repaired (ns)     +0.054 setup,        +0.317 setup,
                                +0.050 hold          +0.051 hold
Detailed routing violations,    13,405, 5,351, 0     11,106, 4,794, 0
first and second pass, last     (16 passes)          (13 passes)
Routed, extracted (ns)          -0.284 setup,        +0.320 setup,
                                -0.312 hold          -0.605 hold
After repair round 2 (ns)       +0.118 setup,        +0.349 setup,
                                +0.056 hold          +0.053 hold
Antenna nets after the final    1                    0
stage
Stage wall time, routing to     6,028                3,447
final (s)
=============================== ==================== ====================

Its sign-off run (``--record``) passed the netlist checks, crossings,
antennas, power, the drop analysis and the mutant draw, and failed only on
the pending rows of ``h-top`` in six checks, which it found mended::

  fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ... remove the row
  FAIL  lvs          11 of 12 items passed, 2411 s
  FAIL  drc          3 of 4 items passed, 2817 s
  figures: ... power_mw=330.62 period_ns=8.68 setup_slack_ns=0.33398 hold_slack_ns=0.056337 ...
  SIGNOFF FAIL rake_top (not signed off): 24 passed; failed: gatesim, drc, lvs, slack, clocks, electrical

Those rows were removed. The draw left two survivors in the slices'
scheduler, ``finger_ahead[45]`` of ``u_slice_1`` held at 1 in the
``rejoined`` term and ``user_started`` of ``u_slice_2`` without reset, which
still need tests. The project's own checks on ``j-top`` and ``i-slice``::

  flat: func slow setup wns 0.100 ns tns 0.000 ns, hold wns 0.019 ns tns 0.000 ns, 0 unannotated nets
  flat: func fast setup wns 3.176 ns tns 0.000 ns, hold wns 0.052 ns tns 0.000 ns, 0 unannotated nets
  flat: shift slow setup wns 4.027 ns tns 0.000 ns, hold wns -1.440 ns tns -1.440 ns, 0 unannotated nets
  flat: shift fast setup wns 7.366 ns tns 0.000 ns, hold wns -0.399 ns tns -0.399 ns, 0 unannotated nets
  flat: clock top        1628 pins, 4.694 to 4.986 ns
  flat: clock u_slice_2  8162 pins, 4.596 to 5.036 ns
  flat: clock u_slice_3  8162 pins, 4.968 to 5.410 ns
  flat: clk window 4.596 to 5.410 ns, skew 0.814 ns, 6943 of 34276 pins outside 4.5 to 5.1 ns
  ir_sum: VSS u_slice_2 top 0.604%, rail 0.732% of 1.6% PASS, SRAM pins 0.606% of 1.2% PASS
  scan: 20 chains, 0 failed
  chains: 20 chains, 5 crossings, 0 failed, in 23 s

The clock window misses at slice 3 alone. The second repair round's balance
found the slice's registers' middle 5 ps before the window's middle less
0.05 ns and put one ``sg13g2_buf_2`` at its clock pin, which moved them all
by 0.27 ns. The balance now adds a buffer there only while the slice's
earliest registers come before the window, and takes it back when the
slice's latest would pass the window's end (commit ``5dd1dfa``). Run again
alone on ``j-top``'s routed database and its extraction, it left every slice
pin as it was and reported the window at 4.504 to 5.027 ns. That change came
after ``j-top``, and the build with it has not ended.

The flat shift-mode hold miss is at the ``scan_out`` ports of the chains that
end on ``clk_ring`` registers, for example from
``u_ring_node.frame_address[4]_reg`` (clock at 1.40 ns) to ``scan_out[3]``,
whose minimum output delay of 0 counts from the mean ``clk_ring`` arrival.
In the flat run that mean includes the slices' ring registers, which the
trace puts at 4.74 ns, and the path arrives at 3.35 ns. The top's sign-off
run takes the mean over its own registers and the slices' pins and passes
the same ports. The Interface specification gives the tester's budget, not
which mean it counts from, so the miss stays listed as the flat check's.

The clean run ``l-clean``
-------------------------

``l-clean`` is ``make signoff THREADS=8`` in a fresh clone of commit
``50ae8dd`` with an empty build folder, on a machine that ran nothing else
at first. Both levels went to GDS in one make run, and its sign-off steps
(``scripts/signoff.sh``) ran the sign-off command on both levels at
``-j 8``::

  SIGNOFF PASS rake_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: --- slice_signoff passed in 1355 s
  SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: --- top_signoff passed in 2521 s

The sign-off command also ran on the same two databases from the same clone
with ``--record`` and ``-j 4``, each in an output folder of its own, the
slice's while the top's stages were still running. Those runs gave the same
verdicts and wrote the figures of ``signoff.csv``::

  figures: ... synth_cells=51971 ... power_mw=74.429 period_ns=8.68 setup_slack_ns=0.099661 hold_slack_ns=0.051502 ...
  SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  lvs          11 of 11 items passed, 2387 s
  PASS  drc          3 of 3 items passed, 2992 s
  figures: ... synth_cells=23972 ... power_mw=330.61 period_ns=8.68 setup_slack_ns=0.27392 hold_slack_ns=0.057502 ...
  SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice repeated ``i-slice`` stage by stage: the same route (setup -0.001
ns and hold +0.034 ns extracted, 8 antenna nets), the same repair rounds
(+0.114 and +0.100 ns setup) and the same sign-off figures to the last
digit, although its final database differs from ``i-slice``'s in bytes. The
top repeated ``j-top``'s routing (11,106 violations after the first pass,
none at the end) and ran the repair and final stages of the newer flow, with
the clock balance of commit ``5dd1dfa`` and the port net names of commit
``55bf33f``.

=============================== ==================== ====================
Top                             ``j-top``            ``l-clean``
=============================== ==================== ====================
Clock window, flow's extraction 4.596 to 5.410       4.508 to 5.027
after round 2 (ns)
After repair round 2 (ns)       +0.349 setup,        +0.317 setup,
                                +0.053 hold          +0.053 hold
Antenna nets after the final    0                    0
stage
Sign-off setup, hold (ns)       +0.334, +0.056       +0.274, +0.058
Sign-off power (mW)             330.62               330.61
Sign-off verdict                FAIL on stale        PASS, 30 checks
                                pending rows
=============================== ==================== ====================

The project's own checks on the same databases, with the flat run's port
budgets counted from the top's own registers (commit ``e094c0a``, see
below)::

  flat: func slow setup wns 0.100 ns tns 0.000 ns, hold wns 0.021 ns tns 0.000 ns, 0 unannotated nets
  flat: func fast setup wns 3.105 ns tns 0.000 ns, hold wns 0.048 ns tns 0.000 ns, 0 unannotated nets
  flat: shift slow setup wns 0.332 ns tns 0.000 ns, hold wns 0.021 ns tns 0.000 ns, 0 unannotated nets
  flat: shift fast setup wns 5.998 ns tns 0.000 ns, hold wns 0.048 ns tns 0.000 ns, 0 unannotated nets
  flat: clock top        1628 pins, 4.694 to 4.986 ns
  flat: clock u_slice_0  8162 pins, 4.632 to 5.073 ns
  flat: clock u_slice_1  8162 pins, 4.620 to 5.061 ns
  flat: clock u_slice_2  8162 pins, 4.596 to 5.036 ns
  flat: clock u_slice_3  8162 pins, 4.557 to 4.998 ns
  flat: clk window 4.557 to 5.073 ns, skew 0.516 ns, 0 of 34276 pins outside 4.5 to 5.1 ns

The balance left slice 3 without a buffer at its clock pin, and the whole
window now lies inside 4.5 to 5.1 ns. The make run's own steps ran the flat
script of ``50ae8dd`` and failed shift mode at both corners, as on
``j-top``; the lines above come from ``scripts/signoff.sh --own`` at commit
``58d50a2`` on the same build folder, where every own step passed. The
slice's floorplan check (``make slice-floorplan-check`` on the clock tree
database of ``l-clean``) passed all 26 of its checks, at 52.7% utilization
against 52% +- 2, and the final database reads 53.0%.

The test cases of commit ``b7a4eed`` came after ``l-clean``. The sign-off
command's function checks ran again with them on ``l-clean``'s netlists
(``--only bench,gatesim,coverage,mutants`` at commit ``378d159``, each level
in an output folder of its own), and all passed:

========================= ========================= =========================
Check                     Slice                     Top
========================= ========================= =========================
Bench, gate level         pass, 24 of 24            pass, 24 of 24
Lines, branches covered   100%, 99.58%              99.74%, 99.35%
Mutants, all              29 of 30                  29 of 30
Mutants, control          20 of 20                  20 of 20
========================= ========================= =========================

Port budgets in the flat run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat run used to read the top's SDC as it stands, so ``at_mean_arrival``
took the mean over every register of the flat design, the slices' included.
The top's sign-off run sees the slices only through their timing views and
takes the mean over the top's own registers. For ``clk_ring`` the two
differ by about 3.3 ns (1.466 ns over the top's 126 ring registers, against
4.74 ns with the slices' at the slow corner), which was the whole of the
shift-mode hold miss of ``j-top``. The flat run now reads the top's SDC with
the budgets counted from the top's registers alone, SRAMs left out, by the
same rule. It picks the registers that the top's sign-off run named in its
effective SDC at both corners (``u_ring_node.queue_data[13]_reg`` for
``clk_ring`` and ``u_llr_0.g_square[0].lower[3]_reg`` for ``clk`` at the
slow corner, ``u_ring_node.queue_data[22]_reg`` and
``u_llr_0.stage3_carry[30]_reg`` at the fast one). The worst shift-mode
setup path is now ``ring_out_data[0]`` from slice 3 to the north edge, with
0.332 ns left of its 10 ns budget, as in the top's sign-off run.

Stage wall times
----------------

Each stage appends its wall time to ``build/LEVEL/logs/wall_time.txt``. The
clean run ``l-clean`` at 8 threads, with its sign-off runs and a trial of the
hot-spot stage (4 threads) beside it from the slice's routing on:

=============================== ============ ============
Stage                           Slice (s)    Top (s)
=============================== ============ ============
Synthesis                       36           21
Floorplan                       3            2
Power grid                      7            24
Global placement                144          103
Placement                       103          79
Clock tree                      104          353
Routing                         1,097        869
Extraction for repair           36           20
Repair round 1                  649          359
Repair round 2                  646          310
Final stage                     536          481
Views, each                     43 to 60
Sign-off run, ``-j 8``          1,355        2,521
=============================== ============ ============

The make run took 1 hour 44 minutes from its start to the top's final
database, and its sign-off steps gave both verdicts 2 hours 49 minutes after
the start.
