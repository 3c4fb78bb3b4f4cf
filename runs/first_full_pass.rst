First full pass
===============

Both levels were taken from the RTL of commit 83aa17b through clock trees,
routing and GDS, and ``signoff run`` was made on each, with every check, in
both modes and at all three corners. This pass shows what closure must fix,
so every miss below is measured and listed in ``signoff/pending``, not
mended by hand.

The slice is run ``full-slice``: the flow of commit 467faa1 (synthesis to
the final stage). Its sign-off ran in ``build/signoff/rake_slice``; the
timing checks were run again (``--only slack,clocks,electrical,sdc,
constrained,exceptions``) once the shift-mode constraints of commit 1af913a
were in, and those results replace the first run's. The top is run
``full-top``: placement and clock trees from the flow of commit 467faa1 with
the views of ``full-slice``, routing and the final stage from commit ee9ed38.

Slice
-----

=============================== ==================================================
Check                           Result
=============================== ==================================================
lock, design, size, structure   pass
bench, coverage, gatesim        pass (15 bench items, 22 gate-level items)
equiv, rtl                      pass; 385 of 26,131 compare points of ``rtl`` rest
                                on 20,000 random cycles, the rest are proved
crossings                       pass, with the ring port's synchronizers, both
                                reset synchronizers, the held bus and read data,
                                and the static scan output listed
placement, macros, grid         pass
routing, antenna, lvs           pass: no router violation, no antenna violation,
                                LVS clean with the SRAMs as black boxes
parasitics, corners, clocks     pass
sdc, constrained, exceptions    pass
power, ir                       pass
slack                           **fail**: setup -1.570 ns at the slow corner
                                (965 of 16,826 endpoints, TNS -651.8 ns); hold
                                -0.016 ns at the fast corner (2 endpoints)
electrical                      **fail**: 12 pins over the slew limit (3.616 ns
                                against 2.507), 4 pins over 300 fF
mutants                         **fail**: 22 of 30 caught over all modules (85%
                                needed); control 16 of 20 passes
drc                             no verdict: seven of the nine deck parts (front,
                                back, wells and four extra decks) finished with no
                                marker; the other two were still running after
                                more than two and a half hours each
=============================== ==================================================

================================ ============ ============ ============
Timing (``full-slice``)          slow         typical      fast
================================ ============ ============ ============
``func`` setup WNS (ns)          -1.570       +2.437       +3.209
``func`` hold WNS (ns)           +0.083       +0.027       -0.016
``shift`` setup WNS (ns)         +6.973       +7.995       +8.577
``shift`` hold WNS (ns)          +0.083       +0.027       -0.016
================================ ============ ============ ============

The worst setup path runs from ``u_finger_state.g_finger[60].hit_reg``
through a ``sg13g2_nor4_1`` to ``u_scheduler.user_index_mod3[15]_reg``.
The NOR drives three loads about 410 um away on a net that sign-off extracts
at 118 fF, so its output slews at 3.6 ns. These lines are from the slow
corner's ``setup.rpt``::

     3  139.9395    3.6150    2.9478    7.3932 ^ _69464_/Y (sg13g2_nor4_1)
     3   88.0602    0.5746    1.0597    8.4528 ^ _69508_/Y (sg13g2_nand2b_1)
                                      -1.5700   slack (VIOLATED)

The flow had measured +0.011 ns after its repair at global routing, with the
platform's layer resistances and capacitances, so its estimate of long wires
is too light against sign-off's extraction. The slice's antenna repair was
suspected first, because its legalization could move routed cells. A copy of
the final stage with every routed cell locked (commit ee9ed38) gave the same
-1.570 ns and the same 12 slew pins, so that was not the cause. The
extraction in the flow's own sessions has a second fault: ``extract_parasitics``
fills the database but not the timer, which reads parasitics only from a
SPEF. The slice's timing views were therefore written with pin loads and no
wire parasitics, and their clock insertion delays (1.421 and 2.098 ns) lie
well below the registers' real arrivals (2.19 to 2.83 ns, nominal, from the
sign-off SPEF). The slow view written again with the extraction written to a
SPEF and read back (``flow/views.tcl`` as committed with this record) gives
2.003 and 2.642 ns.

The slice's clock tree reaches its ``clk`` registers between 2.19 and 2.83 ns
(sign-off's skew figure is 0.638 ns, mean latency 2.616 ns). The early end
is the gated ``seed`` registers behind ``sg13g2_slgcp_1``, the late end the
ungated estimate registers, so the tree builder has not balanced the gated
branches against the rest. The skew alone exceeds the 0.6 ns window.

The mutants that survived the slice's own draw are listed in the sign-off
log; among them are the deskew buffer's ``second_half`` without reset, a
stuck ``written`` bit, an inverted ``xfer_write`` and the scheduler's
``user_idle`` and ``ready`` terms. Each needs a sharper test.

Top
---

The top was synthesized (23,978 cells), placed and given its clock trees on
the views of ``full-slice``. Placement ended at -0.077 ns and 14.0%
utilization, and the clock tree stage at +0.020 ns setup and +0.046 ns hold
over the slow and fast corners, with placement parasitics. The flow's own
estimate of the ``clk`` window, from the slices' views, was 4.433 to
5.184 ns (top registers 4.569 to 5.184, state SRAMs 4.565, slices 4.433 to
5.146). Eight ``sg13g2_buf_4`` form the trunk, and the slices' chains have
6 to 13 buffers and 15 to 24 delay buffers each. Because the slices' views
understate their insertion delay by about 0.7 ns (see above), the real
window at the slices' registers lies later than this estimate.

The first global route failed with 3,454 overflows: the routed slices
obstruct Metal1 to Metal5 over their whole area, so the top's nets can use
only the 17 um strip west of the slices, the 60 um channels, the band and
the corridor, where the slices' pins stand 0.96 um apart. With 0.3 of
Metal2 and Metal3 held back (commit 1af913a) and the remaining overflow
allowed, 1,648 overflows remained::

  Metal2          457707         96175           21.01%             1 /  6 / 464
  Metal3          622894        120774           19.39%             3 /  1 / 721
  Total          2580635        311440           12.07%             7 / 12 / 1648

The repair after global routing first spent itself on paths from
``test_mode`` through the reset bypass, which are static in both modes
(-3.78 to -2.07 ns without end). With ``test_mode`` held (commit ee9ed38) it
reached -0.314 ns setup and +0.054 ns hold. The antenna repair that follows
then inserted 88 diodes and 101 jumpers, and its incremental global route
on the congested top had not finished after half an hour. A second run left
the top's antennas to the final stage (commit 689426a). Its global routing
and repair repeated the figures above, but the repair buffers reached the
fill without legalization, and ``check_placement`` stopped the run
(``DPL-0033``, buffers ``wire11660`` to ``wire11662`` among them). Detailed
placement now runs before the fill. A third run with that change reached
detailed routing and reported 16,772 violations at 40% of its first
iteration; it had not finished when this record was written, so the top has
no GDS and no sign-off run in this pass.

Repair on extracted parasitics
------------------------------

``flow/eco.tcl`` was tried on the slice's routed database with the
extraction read back through a SPEF. The timer then saw -0.798 ns setup
(TNS -179.3 ns) and +0.002 ns hold on nominal parasitics, against
sign-off's -1.570 ns with 1.12 times the capacitance. The repair resized 49
cells and marked 240 nets for routing again, and the detailed router then
stopped on wires that were no longer orthogonal (``DRT-1010`` on Metal2,
``Unsupported non-orthogonal wire begin=(120.48, 223.44) end=(121.92,
246.54)``), so the stage does not yet work.

Not run
-------

* The top's detailed routing, GDS and ``signoff run``.
* The flat timing across both levels (``scripts/flat/timing.tcl``), the flat
  clock window (``scripts/flat/clock_window.tcl``) and the drop summed over
  both levels (``scripts/ir_sum.py``). All three read the top's sign-off
  outputs. The IR sum failed as it must on a hand-made top file, and the
  flat timing script on a missing netlist (Verification, section Checks
  across the levels); the clock window script has not run.
* The top's drop analysis at its six TopMetal2 taps a rail, and with it the
  question whether that analysis treats a slice's supply pin as one node.
* The scan shift simulation of the top's final netlist. On the slice's final
  netlist all four chains of 2,066 cells pass.

Next
----

The order of work that these results call for:

1. Rebuild the slice's views with the extraction read back through a SPEF,
   which ``flow/views.tcl`` now does, so that the top times the slices with
   their wires and their real insertion delay.
2. Mend the repair stage on extracted parasitics (``flow/eco.tcl``, which
   stops in detailed routing with ``DRT-1010``) and put it between routing
   and the final stage, with margins for sign-off's 1.12 times capacitance
   at the slow corner. Calibrating the flow's layer capacitance against the
   extraction would let placement and routing see the long nets earlier.
3. Balance the slice's gated clock branches against the ungated ones, so
   that its registers fall within about 0.3 ns.
4. Place the top's west pins in line with the slices' pins and keep the
   strip west of the slices wide enough for the clock chains and the
   ``sym`` buses, then route the top again.
