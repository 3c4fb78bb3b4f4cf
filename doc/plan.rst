Design plan
===========

The rake demodulator combines the despread E-DPDCH symbols of 32 HSUPA users
and turns each combined 16QAM symbol into four soft bits for the HARQ buffer.
It is made of four identical slices of eight users each, hardened once and
placed four times, and a top level that holds two max-log LLR units and a node
of the register ring. It runs at 115.2 MHz (8.68 ns), which is 30 times the
chip rate of 3.84 Mcps, in IHP SG13G2.

The cycle rules at the ports and registers are those of the Interface
specification, and this plan does not repeat them.

============================ ==================================================
Item                         Name
============================ ==================================================
Levels                       ``rake_slice`` (instances ``u_slice_0`` to
                             ``u_slice_3``) and ``rake_top``
Clocks (SDC name = port)     ``clk`` and ``clk_ring``
Resets                       ``rst_n`` for ``clk``, ``rst_ring_n`` for
                             ``clk_ring``, both active low
Modes                        ``func`` and ``shift``
Port prefixes                ``sym_`` west, ``llr_`` east, ``ring_`` north,
                             ``cmb_`` between slice and top, ``scan_`` and
                             ``test_mode`` south
Sizing parameter             ``FINGERS``, fingers per user, 8 planned
============================ ==================================================

Data flow
---------

Each slice serves eight users (users ``8i`` to ``8i+7`` of the block) with up
to eight fingers each. For each symbol of a code pair a finger delivers one
32-bit word with the 8-bit I and Q samples of both codes of the pair, either
the two SF2 codes or the two SF4 codes. Slice ``i`` takes symbol streams
``2i`` and ``2i+1``. The first carries fingers 0, 1, 4 and 5 of each user
and the second fingers 2, 3, 6 and 7, so each stream writes only two of the
four deskew SRAMs and writes do not wait. Ahead of each slot a pilot
word carries the finger's channel estimate, which goes to a seed register and
not into the deskew buffer.

The deskew buffer gives each finger a ring of 32 words. A user is ready for
word index ``n`` when all of its mapped fingers have written index ``n`` of the
same slot. The scheduler then starts a user slot of two cycles for one code of
that word, and the second code follows in a later slot, so each deskew word is
read twice. In a slot the four lanes read the eight fingers' words and
derotate the samples by the conjugate of each finger's estimate. The combiner
sums the eight products and the combined amplitude (the sum of the estimates'
squared magnitudes), the slicer decides the 16QAM point against thresholds
scaled by the user's gain factor and that amplitude, and each contributing
finger's estimate is then updated from the decision. The combined symbol
leaves the slice on ``cmb_data``.

At the top, LLR unit ``j`` takes the combined symbols of slices ``2j`` and
``2j+1``. A top register that toggles every cycle drives ``cmb_phase``, so
the two slices of a pair deliver on alternate cycles and their outputs are
merged without arbitration. The unit computes the max-log LLRs of the four
bits, scales them by the user-code's scale and sends them as one 32-bit word
on LLR stream ``j``. It keeps one ``{scale, noise}`` word for each of its 64
user-codes in a two-port 256x32 SRAM and updates the noise average from the
slicer error. Gain factors, finger maps and scales are written by the host
through the byte-wide register ring on ``clk_ring``, which reaches the ``clk``
side of each node by a request and acknowledge handshake.

Slice units
~~~~~~~~~~~

================== ================================================ ===============
Unit               Function                                         Budget
================== ================================================ ===============
Input and deskew   registers both streams, updates the finger       2 cycles
write              state, writes symbol words to SRAM
                   ``finger mod 4`` and pilot estimates to the
                   seed registers
Deskew buffer      four ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port   40 chips of
                   A writes and port B reads, 32 words a finger     spread, 60
                                                                    cycles of slack
Scheduler          picks one ready or forced user in each cycle of  1 cycle
                   its phase, round robin, with at least 8 cycles
                   between two slots of a user
Lanes (four)       lane ``k`` reads SRAM ``k``, finger ``k`` in     read 2,
                   the first cycle of a slot and ``k+4`` in the     multiply 2
                   second, and derotates one code's sample
Combiner           sums the eight finger products and the           1 cycle
                   combined amplitude
Slicer             16QAM decision against scaled thresholds         1 cycle
Update             decision-directed amplitude and phase update of  2 cycles
                   each contributing finger
Ring node and port settings, status counters and the crossing to    ``clk_ring``
                   ``clk``
================== ================================================ ===============

The gain factors and finger maps are written to shadow copies and take
effect at the user's next slot boundary, or at once while the user is idle,
so the reference model can predict the cycle of each change.

Decision loop
~~~~~~~~~~~~~

With four users in rotation at two cycles a slot, a user returns every 8
cycles. The estimate that one slot writes must therefore be visible to the
read of the user's next slot 8 cycles later.

============================================== ======
Step                                           Cycles
============================================== ======
Estimate read                                  1
Multiply                                       2
Wait for the second half of the slot           1
Sum                                            1
Slice                                          1
Update, whose last edge writes the estimate    2
Total                                          8
============================================== ======

The table follows fingers 0 to 3. Fingers 4 to 7 are read one cycle later
and written one cycle later, so for them the wait falls in the update, which
lets each lane's update logic serve both of its fingers. The loop has no
spare cycle. For this reason the estimates are kept in
registers (64 pairs of 12 bits a slice, read through a 16-to-1 multiplexer per
lane) and the multipliers are built to finish in two cycles. The cycle of each
step is given in the Interface specification (section Slice timing).

Deskew depth
~~~~~~~~~~~~

A finger sends three words every four chips, two SF2 words and one SF4 word,
and an SF2 word and an SF4 word complete on the same chip. A word is
overwritten by the word 32 places after it in the same finger. Thirty words
take 40 chips, and the next two add 2 or 4 chips, so a word can be overwritten
as early as 42.0 chips after it completes, although 32 words span 32 x 4 / 3 =
42.7 chips on average. Against 40 chips of spread between the fingers of a
user, 2 chips (60 cycles) are left for the despreader's delivery delay, the
scheduler's queueing and the two reads of a word. The despreader's share is
bounded at 20 cycles. When the fingers of a stream complete on the same chips
that bound cannot hold (64 words, the last 63 cycles after its chip), and the
Interface specification gives the ordering rules that the forced read needs
from the despreader instead (run ``dense``).

A slot of 2,560 chips carries 1,920 words per finger, which is a multiple of
32, so each slot starts at ring index 0. Because the pilot estimate is kept
out of the ring, the ring's whole depth serves the spread.

Latency
~~~~~~~

The specification's latency limit is 26 cycles from a symbol's last finger
word at the west edge to its LLRs at the east edge, without contention. Both
codes of a word count against it.

========================================== ========== ===========
Step                                       First code Second code
========================================== ========== ===========
Input register and finger state, to pick   2          2
Wait for the slice's ``cmb_phase``         0 or 1     0 or 1
Wait for the user's next slot              0          8
Pick to ``cmb_valid`` at the slice edge    10         10
Band register                              1          1
LLR unit and east output register          4          4
Total                                      17 or 18   25 or 26
========================================== ========== ===========

The second code's pick is 8 cycles after the first, so it is in phase
whenever the first one is, and the phase wait is counted once. From the pick
to the east edge the latency is always 15 cycles, because no stage after the
deskew read stalls. Note that the second code of a word that waits for its
phase reaches the limit with no margin.

A word that waits behind another word, of the same user or of another, is
under contention and is not held to the limit. This includes the SF4 word
that completes on the same chip as an SF2 word of its finger, which waits for
both codes of the SF2 word.

Throughput
~~~~~~~~~~

One finger-symbol per lane per cycle gives one code symbol every two cycles,
57.6 Msym/s a slice. The load at 64 fingers follows from the chip rate.

=============================== ====================================== ================
Quantity                        Derivation                             Value
=============================== ====================================== ================
Words per finger                3 words per 4 chips at 3.84 Mcps       2.88 M words/s
Words per slice                 64 fingers                             184.32 M words/s
Stream capacity                 2 streams, one word a cycle each       230.4 M words/s
Stream load                     184.32 / 230.4                         80%
Code symbols per user           2 codes per word, 2.88 M words/s       5.76 Msym/s
Code symbols per slice          8 users                                46.08 Msym/s
Lane capacity                   4 lanes / 8 fingers x 115.2 MHz        57.6 Msym/s
Lane load                       46.08 / 57.6                           80%
=============================== ====================================== ================

This is the specification's 20% headroom. A single user can start a
slot every 8 cycles, which is 14.4 Msym/s against the 5.76 Msym/s it needs,
so a slice with one, two or three users keeps up, and slots for which no user
is eligible simply pass.

With every stream valid in every cycle, the streams and the lanes both carry
exactly 57.6 Msym/s. A pilot word takes one stream cycle per finger and slot,
so across a slot boundary the rate drops to 57.6 x 1,920 / 1,921 =
57.57 Msym/s. The throughput figure is therefore taken within one slot period.

Top level
~~~~~~~~~

Each LLR unit owns one ``RM_IHPSG13_2P_256x32_c2_bm_bist``. Port B reads the
state word of each symbol and port A writes back the updated noise. A ring
scale write waits in a one-entry pending register and is merged into the first
noise write of its user-code after the user's next slot boundary, with a
bypass to that symbol's LLRs, or is written directly while the user is idle.
Port A never writes the word that port B reads in the same cycle, because the
macro has no conflict handling. The order of requests on port A and the
outcome of each collision are given in the Interface specification (sections
Port A of the state SRAM and Scale writes).

Clocks and resets
-----------------

============ ============ ============ ============ ============================
Clock        Port         ``func``     ``shift``    Tree
============ ============ ============ ============ ============================
``clk``      west, at     8.68 ns      20 ns        balanced, 4.5 to 5.1 ns at
             the band                               every sink
``clk_ring`` north        50 ns        20 ns        ordinary tree
============ ============ ============ ============ ============================

``clk_ring`` is asynchronous to ``clk``. Timing is closed at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. The uncertainty
is 0.26 ns for setup and 50 ps for hold.

Every register and SRAM clock pin of ``clk``, in the top and in all four
slices, must see the clock between 4.5 and 5.1 ns after the ``clk`` port at
the slow corner. This window is the specification's 0.6 ns skew placed under
its 5.1 ns insertion delay. The despreader and the HARQ buffer are balanced to
5.1 ns, so a path across the west or east edge sees at most 0.6 ns of skew.
The top builds the extra delay in a trunk ahead of the slices' clock pins and
takes the insertion delay of each slice's tree from the slice's abstract.
Since the window spans both levels, a script of the project measures it on
the flat design.

The flow builds the window as follows. Each slice builds an ordinary tree
from its ``clk`` pin, and its timing view carries that tree's insertion delay
as ``min_clock_tree_path`` and ``max_clock_tree_path``. The slice's repair rounds,
on extracted parasitics, narrow that insertion at both ends: they delay the
gated branches and the SRAM clock pins that come well before the registers'
median, and size up the tree buffers ahead of the latest registers while
those stay more than 0.25 ns (derated) after the median, so that a slice
leaves the top room within the 0.6 ns window. At the top, the
slices' clock pins are taken off the clock nets before the tree builder
runs, because the builder buffers long wires where they cross a slice and
the legalizer then moves those buffers far away. The builder therefore
balances only the top's registers and state SRAMs. A trunk of
``sg13g2_buf_4`` ahead of the tree's root then raises these sinks towards
4.8 ns for the middle of their window, but stops 0.1 ns before their latest
sink would pass 5.1 ns, because routing moves the far sinks later and the
repair stage can only delay sinks, not advance them. After routing, the
repair stage delays each early group of the top's sinks ahead of its leaf
driver, and each early slice at its clock pin. Each slice's ``clk`` pin is driven by
its own chain of ``sg13g2_buf_8`` from the port, along the strip west of the
slices with a buffer every 150 um, and buffers are added at the chain's head
until the pin's arrival plus the slice's mean insertion delay meets the same
4.8 ns. ``clk_ring`` reaches the slices by chains of the same kind without
tuning. The flow tunes on nominal arrivals, without the variation derates.

Ring settings cross to ``clk`` by a request and acknowledge pair, each through
a two-flop synchronizer (``rake_sync``) in the receiving domain, with the
address and data held stable until the acknowledge has fallen. Each level
releases its resets through separate synchronizers (``rake_reset_sync``),
and a third one on ``clk_ring``, which ``rst_n`` asserts at once, gives the
ring node its ready bit, so that a node takes no transfer while the logic
behind it is in reset. The ``clk`` logic leaves reset within two ``clk``
edges of the rise of ``rst_n`` (17.4 ns, or three edges when its
synchronizer misses the first) and the ready bit rises at the second
``clk_ring`` edge, at least one 50 ns ``clk_ring`` period after the rise, so
a node never takes a transfer before the ``clk`` logic can carry it out as
long as the ``clk_ring`` period is longer than three ``clk`` periods. A
reset of one domain leaves the other domain's state as it was. The cycle
rules of both resets are given in the Interface specification (section
Clocks, cycles and resets).

Modes and scan
--------------

The constraints are kept per level and mode. In ``func`` mode ``scan_en`` and
``test_mode`` are 0. In ``shift`` mode both are 1 by case analysis, and both
clocks run at 20 ns (50 MHz).

The design is full scan with muxed-D scan flops. A slice has four chains and
the top four of its own. The 20-bit scan ports of the top map to the chains as
follows.

=========================== ============================
``scan_in``, ``scan_out``   Chains
=========================== ============================
bits 0 to 3                 top chains 0 to 3
bits 4 to 7                 slice 0 chains 0 to 3
bits 8 to 11                slice 1 chains 0 to 3
bits 12 to 15               slice 2 chains 0 to 3
bits 16 to 19               slice 3 chains 0 to 3
=========================== ============================

In general bits ``4+4i`` to ``7+4i`` serve slice ``i``. Each chain starts and
ends at its level's scan pins, which the RTL ties low until the chains are
stitched. Where a chain passes from flops of one clock to flops of the other,
a lockup latch (``sg13g2_dllrq_1``) is placed between them, because the two
clock trees are not balanced against each other. ``scan_en`` also enables
every clock gate (``rake_clock_gate`` on ``sg13g2_slgcp_1``), so all flops
shift. In test mode the reset synchronizers are bypassed and the flops see
``rst_n`` and ``rst_ring_n`` straight from the pins.

Floorplan
---------

Top outline
~~~~~~~~~~~

From north to south the top holds slice 0, slice 1, the band, slice 2 and
slice 3, with a channel between each neighbouring pair. The height follows
from that stack, and the width from the specification's aspect ratio of 1.3.

============================================ =================
Height                                       um
============================================ =================
Edge margins, north and south, 2 x 20        40
Slices, 4 x 660                              2,640
Band                                         300
Channels, 4 x 60                             240
Total height                                 3,220
============================================ =================

============================================ =================
Width                                        um
============================================ =================
West margin                                  20
Slice                                        2,200
East corridor                                240
East margin                                  20
Total width (3,220 / 1.3 = 2,477)            2,480
============================================ =================

The channels are within the specification's 80 um. The slices sit at the west
margin, where their ``sym_`` pins face the top's west pins. The corridor
along the east edge carries the slices' ``cmb_`` signals and the ring to the
band, and the top's full-height power straps. The ring runs from the north
pins through slices 0 and 1, the top node and slices 2 and 3, and returns
north through the corridor. Global placement keeps the top's own cells out of
the corridor beside the slices (soft blockages from the floorplan), so that
its tracks stay free for those nets and the LLR units spread west along the
band instead. Legalization and repair may still put a buffer on a corridor
net there.

The band holds the two state SRAMs, the LLR units at its east end next to the
``llr_`` pins, the ring node and the clock root. The state SRAMs (702.83 by
136.97 um) sit in R0 along the band's north side, with their pins facing
south into the band. Side by side they take 1,405.66 um of the band's
2,440 um width and leave 163 um of its height below their pins.

Slice
~~~~~

The slice's four deskew SRAMs (685.49 by 219.77 um) form a 2-by-2 block at
the west end.

============================================ =================
Slice height                                 um
============================================ =================
North row, SRAMs 0 and 1                     219.77
Channel between the rows                     about 200
South row, SRAMs 2 and 3                     219.77
Clearance to the north and south edges       about 2 x 10
Total                                        660
============================================ =================

All signal pins of both SRAM types lie on Metal2 along the edge that is the
bottom one in R0. SRAMs 0 and 1 are therefore placed along the north edge in
R0, with their pins facing south, and SRAMs 2 and 3 along the south edge in
MX, with their pins facing north. The channel between the rows holds the
write path from the west pins and the registers at the SRAM pins. Stream 0
writes the north row and stream 1 the south row.

The block is 2 x 685.49 = 1,370.98 um wide, which leaves about 829 um east of
it. The decision loop (estimates, multipliers, combiner, slicer and update)
lies in one compact region there, and the read data is registered once at the
SRAM pins and once at the region's edge. The ``cmb_`` pins are on the east
edge, ``ring_in`` on the north edge, and ``ring_out`` and the scan ports on
the south edge.

Utilization is the standard-cell area without fill over the core area less
the SRAMs, 52% in a slice. The planned outline gives room for the following
cell area.

============================================ =================
Quantity                                     Value
============================================ =================
Slice area, 2,200 x 660 um                   1,452,000 um2
SRAMs, 4 x 685.49 x 219.77 um                602,601 um2
Area less SRAMs                              849,399 um2
Standard cells at 52%                        441,688 um2
Mean cell at 18,000 cells                    24.5 um2
============================================ =================

The first synthesis gives the real cell area, the slice width is then set
again for 52%, and the top outline is derived again from the first placed
netlist. The outline joins the limits at RTL freeze.

Outline from the first placed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gave 48,821 cells and 825,153 um2 for a slice, about
twice the area that the planned outline holds at 52%. Kept at 660 um high,
the slice would be about 3.97 mm wide and the top 0.77 times as tall as wide.
The flow therefore takes both slice dimensions from the stack: with the
slice ``w`` by ``h`` um, the top is ``4h + 580`` um tall and ``w + 280`` um
wide, and the slice grows a row at a time, with ``w = (4h + 580) / 1.3 - 280``,
until its core holds the cells at 52% after about 9% of placement growth
(run ``slice-outline``, recorded in ``runs/``).

============================================ =================
Quantity                                     Value
============================================ =================
Cell area after scan insertion               940,719 um2
Slice                                        2,922.24 x 895.86 um
Channel between the SRAM rows                409 um
Logic region east of the SRAM block          about 1,519 um
Top, derived                                 3,202 x 4,164 um
============================================ =================

Fixed outline
~~~~~~~~~~~~~

At RTL freeze the outline joined the limits, and the flow no longer derives
it from the netlist. The routed cells of run ``e-slice`` took 1.08 mm2, 54.5%
of that run's core less the SRAMs, after the clock tree, hold, repair and
antenna cells had added 3.4 points to placement, and run ``f-slice`` had
1.13 mm2 of cells after its clock tree. The slice is therefore fixed at 243
rows, the most that keeps it within the specification's area, and its width
again follows from the stack with a 200 um corridor and the 60 um strip west
of the slices.

============================================ =================
Quantity                                     Value
============================================ =================
Slice                                        3,015.36 x 926.10 um
Slice area (at most 2,810,000 um2)           2,792,525 um2
Core less the SRAMs                          2,161,837 um2
Cells of run ``f-slice`` after the clock     52.2%
tree in that core
Top                                          3,296.16 x 4,284.40 um
Top area (at most 14,700,000 um2)            14,122,068 um2
Corridor                                     200.80 um
============================================ =================

Nets that cross the stack
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed slices block Metal1 to Metal5 over their whole outline, so a top
net between an edge port and a slice pin, or between two slices, can only run
in the free space around them: up and down in the strip west of the slices
and in the corridor east of them, and across in the edge margins, the
channels and the band. Each margin holds one row of cells, each channel ten.
Before global placement the flow finds every net whose driver and sink are
both fixed, a port or a slice pin, and whose path through that space is
longer than the repeater pitch, and gives that sink a chain of fixed
``sg13g2_buf_8`` repeaters along the path. The first repeater sits 10 um from
the driver and the others one pitch apart. The chains' cells and nets are kept
from repair until global routing, after which repair may size them like any
other cell. Clock pins are left to the clock chains of the clock tree stage.

The pitch minimizes the delay per length of a buffered wire,
``sqrt(2 (Rd Cin + t0) / (r c))``. With the buffer's drive resistance
``Rd`` = 0.607 kohm, intrinsic delay ``t0`` = 0.083 ns and input
capacitance ``Cin`` = 8 fF from the slow Liberty, and the wire figures that
the flow fits to the sign-off extraction at the slow corner (``r`` = 2.08
ohm/um, ``c`` = 0.180 fF/um), it is 684 um. A stage then takes about 0.27 ns
and loads its buffer with about 130 fF, so a 5 mm crossing takes about 2 ns.

============================== ============================ ===========
Nets                           Path                         Longest
============================== ============================ ===========
``scan_in``, ``scan_out`` of   south edge, corridor, the    5.1 mm
the slices' chains             lane at the slice's south
                               edge
``scan_en``, ``test_mode``     the same, to each slice      5.0 mm
``ring_in``                    north margin to slice 0      1.7 mm
``ring_out``                   slice 3's south edge, south  6.0 mm
                               margin, corridor, north
                               margin
``rst_n``                      west strip to each slice     1.9 mm
``rst_ring_n``                 north margin, west strip to  7.0 mm
                               each slice
``cmb_`` and ``cmb_phase``     slice's east edge, corridor  1.8 mm
                               to the band
============================== ============================ ===========

A net between a slice pin and the top's own cells has only one fixed end,
so its chain runs from the pin to the corridor's end of the band, where the
LLR units are placed, when the pin lies outside the band's lane and farther
than a pitch. Without it, the first stage of each LLR unit was placed in the
corridor beside the far slices' ``cmb_`` pins, up to 1.6 mm from the band,
and the top's clock tree spread its registers over 0.87 ns (trial run
``top-trial``). The last net of such a chain is left to repair, which fans
it out to the cells.

The ports stay where the plan put them. Moving the scan ports of slices 0
and 1 to the north edge would shorten their paths by about 1.6 mm but would
not remove the run along the channel to the slice's pins, and the repeaters
meet the budgets without it.

Power grid and IR drop
----------------------

============ ================================================================
Level        Grid
============ ================================================================
Slice        Metal1 followpins, Metal5 straps over the SRAMs' Metal4 supply
             pins and over the logic, and TopMetal1 straps that are also the
             slice's supply pins
Top          TopMetal1 straps running north to south over the full height,
             TopMetal2 straps running east to west, and six TopMetal2 taps per
             rail, three on the north edge and three on the south edge
============ ================================================================

The taps are on the north and south edges only, and TopMetal1 is the only
north-south layer of the top grid, so the current for the middle of the die
travels about 1.6 mm (half of 3,220 um) on TopMetal1. If that current ran on
the slices' straps, neither analysis would count its drop, because a slice is
analysed with its TopMetal1 pins as sources and the top's analysis may treat
each slice pin as one node. The top therefore owns this path. Each slice
leaves columns of its TopMetal1 pattern free, and its abstract obstructs
TopMetal1 only under the slice's straps. The top runs full-height TopMetal1
straps of its own through those columns, the channels and the band, sizes
them from the top's budget and ties them to the slices' TopMetal1 pins with
TopMetal2. Whether the top's analysis treats a slice pin as one ideal node is
to be established by a run. If it does, that analysis gains north-south
conduction that the slice straps provide only through their resistance, and
this plan will say so.

The specification's limits apply at 1.25 times virus power. The analysis runs
at the virus power of the workload, so the limits are divided by 1.25. The
percentages refer to the 1.2 V nominal supply, of which 24 mV is 2%.

======================================= ================ ==================
Budget                                  1.25 x virus     Virus power
======================================= ================ ==================
Each rail, both levels together         24 mV (2%)       19.2 mV (1.6%)
Top                                                      9.6 mV (0.8%)
Slice, whole rail                                        9.6 mV (0.8%)
SRAM supply pins, both levels together  18 mV (1.5%)     14.4 mV (1.2%)
Slice, at its SRAM supply pins                           4.8 mV (0.4%)
======================================= ================ ==================

The top's drop peaks at the band, next to the SRAMs of slices 1 and 2, so
those SRAM pins see nearly the whole top share. With 9.6 mV from the top and
4.8 mV in the slice they reach 14.4 mV. Because the drops of the two
levels add, a script of the project adds, for each slice instance, the
top's drop at that instance's pins to the slice's drop, for the whole rail
and for the SRAM pins.

The SRAMs draw an estimated 42 pJ for a write and a similar energy for a read.
Under the virus all 18 SRAMs read and write in each cycle, which gives
18 x 2 x 42 pJ x 115.2 MHz = 174 mW, about 170 mW of the block's estimated
250 to 300 mW. Both are estimates until the runs use the SRAMs' Liberty
power. Hot spots are expected at the mid-slice multipliers and along the SRAM
pin edges, where clock buffers gather. Straps added over hot spots take
Metal5 tracks that the decision loop and the 320-bit west bus also need, so
timing is closed again after the hot-spot work, and the added straps, vias
and respread clock buffers stay in the final database.

Size
----

================= ================ ================ ==================
Level             First estimate   Planned size     Limit (cells)
================= ================ ================ ==================
Slice             18,000           52,000           104,000
Top, own logic    12,000           24,000           48,000
Block             84,000           232,000
================= ================ ================ ==================

The block also holds 18 SRAMs, four in each slice and two in the top. The
limit of each level is twice its planned size, because synthesis settings
alone move the count by half. With ``FINGERS`` at 8 the first synthesis
missed the first estimates by 2.9 times in the slice and 2.0 times in the
top, so the planned sizes follow the synthesized counts of the frozen RTL
(51,851 and 23,978 cells), and the block is about three times the 84,000
cells first planned. The seed registers add 64 x 24 = 1,536 flops to
each slice.

The first synthesis counts the cells, and ``FINGERS`` is then set between 6
and 8 to come nearest the estimate. If the design is still far off, the
planned size is corrected, and the design is neither padded nor cut. The
Interface specification is written for 8 fingers and is revised with the
design if ``FINGERS`` is set lower.

Verification plan
-----------------

The specification and a bit-exact, cycle-exact reference model come before
the RTL. One self-checking top-level testbench compares each LLR word and
its arrival cycle, and each byte that leaves the ring, with the model. The
slices are tested where they stand, inside the top. The test case files and
the runs are described in Verification.

================= ============================================================
Run (``+test=``)  Purpose
================= ============================================================
``workload``      power virus, every stream valid in every cycle, gives the
                  throughput figure and the activity for power
``latency``       isolated words, both codes and both phases, gives the
                  latency figure
``four_users``    four users a slice at full rate, the 8-cycle loop
``few_users``     one, two and three users, the slice keeps running
``slot_boundary`` 40 chips of spread across a slot boundary, settings and a
                  scale write next to the boundary
``pilot_loss``    a dropped pilot and a finger that stops mid-slot
``overwrite``     a finger beyond the 40-chip bound, forced reads and overflow
``ring``          each register of each node, busy and resend
``ring_reset``    ``rst_ring_n`` in every cycle of a transfer, and alone in
                  mid-traffic
``clk_reset``     ``rst_n`` alone in mid-traffic
``idle``          idle users, direct scale writes, a pending scale released
================= ============================================================

The workload must show 57.6 Msym/s a slice and the latency run at most 26
cycles. Every reset is tested alone, in mid-traffic, with an access in the
first cycle after its release.

The flow adds these checks. The floorplan check in CI holds the placed slice,
with its clock tree, to the utilization, keep-outs, pin sides, SRAM orientations and routing
layers. The IR runs of the top and of the slice use the workload's activity,
and the project's script adds their drops per slice instance. Short scripts
of the project cover a scan shift simulation through each chain, a
four-state simulation in which no control output is unknown after reset,
flat timing across the hierarchy, and the clock insertion window. Sign-off
covers both levels. Results are kept with the run records, not in this
plan.
