Integration notes
=================

The rake demodulator (``rake_top``) sits between the despreader on its west
edge and the HARQ buffer across the spine on its east edge. It takes eight
valid-only symbol streams of 40 bits, delivers two valid-only LLR streams of
32 bits, and is programmed by the host through a byte-wide register ring on
its north edge. Four identical slices (``rake_slice``, instances
``u_slice_0`` to ``u_slice_3``) are stacked from north to south inside it,
with the band that holds the LLR units between slices 1 and 2.

These notes give what the chip around the block must provide. The function
at the ports, cycle by cycle, is specified in the Interface specification,
and the floorplan and clocking are derived in the Design plan. Figures that
only a complete run can give are collected under Figures from the closing
run.

Outline and pins
----------------

Both outlines are fixed.

============== ===================== =========================================
Level          Outline (um)          Derivation
============== ===================== =========================================
``rake_slice`` 3,015.36 x 926.10     243 rows and the core margins high, and
                                     as wide as the top's stack leaves beside
                                     a 200 um corridor
``rake_top``   3,296.16 x 4,284.40   four slices, the 300 um band, four 60 um
                                     channels and two 20 um margins high, and
                                     1.3 times as tall as wide
============== ===================== =========================================

The slices are placed in R0, 60 um from the top's west edge. East of them
lie a corridor of 200.80 um and a 20 um margin.

=============== ========================= ====================================
Instance        Lower left corner (um)    Neighbours
=============== ========================= ====================================
``u_slice_0``   60.00, 3,338.30           20 um margin to the north edge
``u_slice_1``   60.00, 2,352.20           band below, 60 um channel between
``u_slice_2``   60.00, 1,006.10           band above, 60 um channel between
``u_slice_3``   60.00, 20.00              20 um margin to the south edge
=============== ========================= ====================================

The band runs from 1,992.20 to 2,292.20 um and holds the two state SRAMs, the
LLR units, the top's ring node and the clock root.

Every signal pin is 0.2 um wide and 0.72 um deep, on a routing track of its
layer, and at least 0.96 um from the next. The positions of each pin are in
the top's abstract (see Views).

=========== =============================================== ========= ============================
Edge        Ports                                           Layer     Where
=========== =============================================== ========= ============================
west        ``sym_valid``, ``sym_data``                     Metal3    in front of each slice's
                                                                      own symbol pins
west        ``clk``, ``rst_n``                              Metal3    along the band
east        ``llr_valid``, ``llr_data``                     Metal3    along the band
north       ``clk_ring``, ``rst_ring_n``, ``ring_in_*``,    Metal2    over the corridor
            ``ring_out_*``
south       ``scan_en``, ``test_mode``, ``scan_in``,        Metal2    over the corridor
            ``scan_out``
=========== =============================================== ========= ============================

Streams ``2i`` and ``2i+1`` (``sym_data`` bits ``80i+79`` to ``80i`` and
``sym_valid`` bits ``2i+1`` and ``2i``) enter beside slice ``i``, whose
symbol pins lie in the channel between its SRAM rows, 243.55 to 674.99 um
above the slice's lower edge. Place the despreader's outputs for those
streams at the same height, because the 60 um strip west of the slices is
the only route north and south on that side.

The top's abstract obstructs each layer that holds the top's own metal
(Metal1 to Metal5 and TopMetal1) over the whole outline, with an opening of
the layer's minimum spacing around each pin. You reach a signal pin with a
wire on the pin's layer from outside the outline. TopMetal2 holds only the
top's supply pins and is open between them.

Power
-----

The chip grid feeds the block at six TopMetal2 taps per rail, three on the
north edge and three on the south edge. The taps are on the northmost and
southmost TopMetal2 strap of each rail, at one sixth, one half and five
sixths of its length. ``make power-sources`` writes their positions from the
top's final database into ``signoff/rake_top.power.toml``, which the top's
drop analysis takes as its ideal sources (positions under Figures from the
closing run).

=========== ================================================================
Level       Grid and what it expects
=========== ================================================================
Top         Supply pins are the TopMetal2 straps: VDD and VSS pairs of 25 um
            with 5 um between them, every 100 um, running east to west over
            the full width. TopMetal1 pairs of 20 um run north to south over
            the full height, half a pitch from the slices' own pairs, and
            Metal1 rails serve the top's rows through via stacks 24 cuts
            (9.7 um) wide under each strap. The chip delivers the supply
            at the taps, and the drop from a tap into the block counts
            against the block's budget.
Slice       Supply pins are the TopMetal1 straps: VDD and VSS pairs of 5 um
            with 5 um between them, every 100 um from 22.5 um (VSS) and
            32.5 um (VDD), 30 a rail. The top ties them to its TopMetal2
            straps with vias at every crossing. Below them the slice has
            Metal5 straps every 37.8 um over the logic, 2 um Metal5 straps
            every 15.12 um over the SRAMs' Metal4 pins, and Metal1 rails.
            Its abstract leaves TopMetal1 open between the straps, so that
            the top's own pairs pass.
=========== ================================================================

The drops of the two levels add, so the specification's limits are shared
out between them. The limits apply at 1.25 times virus power, so each level
is held to the limits divided by 1.25. Sign-off's power and drop analyses
run over the bench workload's virus window, the longest stretch in which
every stream is valid (cycles 11,397 to 18,116). It holds the traffic that
drew the most of five stimuli measured with sign-off's power check, with
every lane, every SRAM read port and both LLR streams busy in every cycle.

=============================== ============== ==========================
Budget                          At virus power At 1.25 times virus power
=============================== ============== ==========================
Each rail, top                  9.6 mV (0.8%)
Each rail, slice                9.6 mV (0.8%)
Each rail, both levels          19.2 mV (1.6%) 24 mV (2%)
SRAM supply pins, slice         4.8 mV (0.4%)
SRAM supply pins, both levels   14.4 mV (1.2%) 18 mV (1.5%)
=============================== ============== ==========================

The flow's hot-spot stage runs on each routed database before the repair
rounds, at both levels by default (``HOTSPOT_STRAPS=1``; ``0`` passes the
routed database on unchanged). In the slice it finds the rail segments whose
drop at random activity on every input is at least 30% of the worst, and
lays a 1.2 um Metal5 strap over each with Metal1 to Metal5 via stacks every
20 um, placed on the kit's 5 nm grid. The stage adds no TopMetal1 or
TopMetal2 shape, so the slice's abstract and the top's TopMetal2 taps are
the same as without it.

At the top the stage sees the supply as sign-off does. It feeds the grid at
the six taps a rail of ``signoff/rake_top.power.toml``, loads each slice
with the power of the slice's own sign-off run over the virus window, and
brings the top's own cells to the slice's ratio of sign-off power to stage
power. It then ranks each rail segment by its own drop, from the via stacks
that feed it to its worst node, because the whole grid sags towards the
middle slices and a strap over a rail removes only the rail's own part. On
the 1.0 top that analysis found 7.70 mV (VDD) and 8.86 mV (VSS) against
sign-off's 7.36 and 7.30 mV, with no rail's own drop above 0.82 mV (VDD)
and 2.06 mV (VSS), under 30% of the worst, so the top takes no straps. The
records are in the project's run notes, under Hot-spot straps on the routed
slice and Release 1.1 candidate.

The clock tree stage keeps clock drivers out of the 20 um of rows beyond
each SRAM pin edge (``flow/sram_edges.tcl``). It moves every buffer, gate or
inverter that drives a clock net and lies there to just outside, and
legalizes, in up to four rounds. The SRAMs' pin registers stay by their
pins.

Most of the top's drop accrues along its TopMetal1 pairs, which carry the
current from the north and south taps to the two middle slices and the
band. With 10 um pairs the top dropped 0.943% over the virus window (run
``r-virus``), and the 20 um pairs of release 1.0 take it to 0.613%.
Sign-off's maps of releases 1.0 and 1.1 are in ``doc/pictures/hotspot/``
(``signoff_top_VDD_1_0.png`` and ``signoff_top_VDD_1_1.png``, red at
8 mV, each with its scale).

Clocks
------

=============== ========== ========== =============================================
Clock           ``func``   ``shift``  Inside the block
=============== ========== ========== =============================================
``clk``         8.68 ns    20 ns      every register and SRAM clock pin, in the
                                      top and in all four slices, between 4.5 and
                                      5.1 ns after the ``clk`` pin at the slow
                                      corner
``clk_ring``    50 ns      20 ns      ordinary tree, no window
=============== ========== ========== =============================================

The window is the specification's 0.6 ns of skew under its 5.1 ns of
insertion delay, and the flow aims at its middle, 4.8 ns. ``clk_ring`` is
asynchronous to ``clk`` in functional mode, and the ring's crossings to
``clk`` are synchronized, so it needs no phase relation to ``clk``. In shift
mode the tester drives both clocks from one 50 MHz source, and they must
reach the block's pins in phase. Timing is closed at the slow corner (1.08 V,
125 C) with 5% on-chip variation, 0.26 ns of setup uncertainty and 50 ps of
hold uncertainty, and hold is closed at the fast corner as well.

The port budgets count from the clock arrival at one register of the block,
the one nearest the mean arrival of its registers, which the hand-off
constraints name with ``-reference_pin``. Build the chip's ``clk`` tree so
that the despreader's launching registers and the HARQ buffer's capturing
registers see the clock at that arrival (under Figures from the closing run).
Note that the Design plan balances the neighbours to 5.1 ns, the late end of
the window. A despreader register at 5.1 ns takes up to 0.3 ns from its
3.5 ns input budget.

The slice's Liberty views carry the insertion delay of the slice's own tree
as ``min_clock_tree_path`` and ``max_clock_tree_path`` on its ``clk`` pin.
The top builds a trunk ahead of its own tree and a buffer chain to each
slice's ``clk`` pin along the strip west of the slices, so that both levels
meet the window together.

Port budgets
------------

The budgets below are the time outside the block, counted from the mean
arrival of the named clock as above. The constraints assume that inputs are
driven by ``sg13g2_buf_2`` and the clock ports by ``sg13g2_buf_8``, with a
load of 60 fF on each ``llr_`` output (the wire across the spine) and 20 fF on
every other output. Every output is driven straight from a register.

========================== ============= ======================= ======================
Ports                      Clock         ``func``                ``shift``
========================== ============= ======================= ======================
``sym_valid``,             ``clk``       input 3.5 ns            input 3.5 ns
``sym_data``
``llr_valid``,             ``clk``       output 4.3 ns           output 4.3 ns
``llr_data``
``ring_in_*``              ``clk_ring``  input 20 ns             input 10 ns
``ring_out_*``             ``clk_ring``  output 20 ns            output 10 ns
``scan_in``                ``clk``       static, 1 ns nominal    input 5 ns
``scan_out``               ``clk``, and  static, 1 ns nominal    output 5 ns
                           ``clk_ring``
                           for bits 3,
                           7, 11, 15, 19
``rst_n``, ``rst_ring_n``  none          8.68 ns to the          held at 1
                                         synchronizers, no hold
``scan_en``,               none          held at 0               held at 1
``test_mode``
========================== ============= ======================= ======================

A ring hop from one node's output register to the next node's input register
may take 20 ns outside each of the two nodes, 40 ns of the 50 ns period, so
the host's ring logic gets the same 20 ns at ``ring_in`` and ``ring_out``.
The ``rst_n`` row is all that the block's constraints check. The release
must also meet the synchronizers' recovery and removal times, which the
chip checks for now (Resets).

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_ring_n`` the ``clk_ring``
domain. Both are active low and asserted asynchronously. Each level releases
them through its own two-flop synchronizers (``rake_reset_sync``). You can
reset either domain alone, and the other domain keeps its state.

================ ===========================================================
Reset            Effect
================ ===========================================================
``rst_n``        clears finger and user states, estimates, status counters,
                 pipelines, the phase register, pending scale writes and
                 the scale writes that wait for them. Gain factors return
                 to 64 and finger maps to 0xFF. The contents of the deskew
                 and state SRAMs, and so the scales, are kept. The ring
                 nodes answer busy from the first ``clk_ring`` edge after
                 the fall up to and including the second after the rise.
``rst_ring_n``   clears the ring nodes' byte pipelines, read buffers and
                 requests. Settings and counters on the ``clk`` side are
                 kept, and a write that the ``clk`` side has taken is
                 carried out with its intended values.
================ ===========================================================

While a domain is in reset its inputs are ignored and its outputs are 0. When
a reset rises before rising edge ``k`` of its clock, the registers of that
domain take their first new value at edge ``k+2``. In test mode the
synchronizers are bypassed and the flops see the reset pins directly, so you
must hold both resets high while you shift.

Release of ``rst_n``
~~~~~~~~~~~~~~~~~~~~

The HARQ buffer's placement generator (see HARQ buffer) assumes that the top
and the four slices leave reset at the same edge. The block's constraints do
not ensure this. They bound ``rst_n`` from the pin to each synchronizer by
8.68 ns with clock latency ignored and no hold check, so a legal netlist can
have one level's synchronizer take the release an edge later than another's,
or go metastable. If the top is late, its phase register toggles one edge
late and every word of both LLR streams is labelled with the other slice of
its pair. Nothing shows this while both slices of each pair pick, which is
nearly every phase cycle under load. If a slice is late, it drops the words
of cycle ``k+2`` that the generator takes, and a pilot in that cycle starts
its user in the generator alone. Either way the placement stays wrong until
the next ``rst_n``.

Until the block's own constraints time the release, the chip must:

* drive ``rst_n`` and ``copy_rst_n`` from one ``clk`` register that sees
  the clock at the reference arrival of the port budgets (see Clocks), and
* close recovery at edge ``k`` and removal at edge ``k-1`` from that
  register to the first flop (``meta``) of all five ``rst_n``
  synchronizers, ``u_reset_sync`` in ``rake_top`` and in each
  ``u_slice_i``. Time them flat with the netlists and parasitics of both
  levels (see Views), at the slow and the fast corner.

At the slow corner the synchronizers see the clock 4.5 to 5.1 ns after the
``clk`` pin, and the launching register at about 4.78 ns. The path from the
launching register's clock pin to each first flop, with its clock-to-output
delay and the flop's recovery time, may then take at most
8.68 + 4.5 - 4.78 - 0.26 = 8.14 ns, outside and inside the block together.
From a register at 5.1 ns, where the Design plan balances the neighbours, it
is 7.82 ns. The block's constraints allow 8.68 ns for the inside alone, so
check the paths to slices 0 and 3 at the ends of the stack first. For
removal the same path must take at least 5.1 - 4.78 + 0.05 = 0.37 ns plus
the removal time.
Timing ``rst_n`` as a ``clk`` input with an input delay, and keeping the
recovery and removal checks of every synchronizer in the block's own
constraints, is an open item.

Scan
----

The block is full scan with muxed-D scan flops and 20 chains, four in each
level. The flow stitches them after global placement, in location order.

=========================== ============================
``scan_in``, ``scan_out``   Chains
=========================== ============================
bits 0 to 3                 top chains 0 to 3
bits ``4+4i`` to ``7+4i``   slice ``i`` chains 0 to 3
=========================== ============================

In each level the ``clk`` flops fill the chains in columns 40 um wide, in
alternating direction. The ``clk_ring`` flops close chain 3 behind a lockup
latch (``sg13g2_dllrq_1``, instance ``scan_lockup_3``) that is open while
``clk`` is low, so it holds the last ``clk`` bit while ``clk`` is high.
Chain 3 of each level therefore ends on a ``clk_ring`` flop, and
``scan_out`` bits 3, 7, 11, 15 and 19 are timed on ``clk_ring``. No chain
passes from ``clk_ring`` back to ``clk``. Each chain's output port is driven
by an ``sg13g2_buf_2`` from its last flop. In ``r-wide`` each slice chain
holds 2,066 flops (chain 3 with 1,948 on ``clk`` and 118 on ``clk_ring``),
and the top's own chains 437 flops each, chain 3 435 (309 on ``clk`` and 126
on ``clk_ring``).

The chains also hold the spare flops, 34 in each slice and 16 at the top,
which join them by location like every other flop. A flop that a metal-only
fix takes into use is then already on a chain, so the fix needs no change to
the chains (Spare cells).

To shift, set ``test_mode`` and ``scan_en`` to 1, hold ``rst_n`` and
``rst_ring_n`` at 1, and run both clocks at up to 50 MHz from one source.
``scan_en`` also enables every clock gate, so that all flops shift. The
tester has 5 ns outside the block at ``scan_in`` and at ``scan_out``. The
constraints time no capture mode with ``test_mode`` at 1 and ``scan_en`` at 0.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix after tape-out can
be made in the metal layers alone. They stand in groups of 25 cells, each
group three rows high and about 33 um wide, beside the logic where fixes are
most likely to land.

================================ ===== ====================================
Cell                             Count Use
================================ ===== ====================================
``sg13g2_sdfrbpq_1``             2     one bit of new state each
``sg13g2_nand2_1``               2     decode, enables
``sg13g2_nor2_1``                2     decode, enables
``sg13g2_and2_1``                1     qualified enables
``sg13g2_or2_1``                 1     set terms, merged events
``sg13g2_xor2_1``                1     parity, compare, toggle
``sg13g2_xnor2_1``               1     compare
``sg13g2_mux2_1``                1     an inserted select, a read bit
``sg13g2_a21oi_1``               1     strobes, set and clear
``sg13g2_o21ai_1``               1     hold or load terms
``sg13g2_a22oi_1``               1     two-way selects
``sg13g2_inv_1``                 2     polarity
``sg13g2_inv_4``                 1     polarity on a longer net
``sg13g2_buf_2``                 1     a repeater for a new net
``sg13g2_buf_8``                 1     a repeater for a long or loaded net
``sg13g2_tielo``                 5     ties of the inputs above
``sg13g2_tiehi``                 1     ties of the flops' resets
================================ ===== ====================================

The mix follows what a fix in this design usually needs. A missed case or a
new status bit takes a flop or two, a decode of a few NAND and NOR gates, and
a mux or an OR into an existing path. The design itself is mostly NAND, NOR,
XNOR, AOI and OAI gates (run ``t-rel``'s synthesis), so these cells match the
logic that a fix is cut into. The buffers and the larger inverter carry a new
net across a region. Every input is tied, each flop's ``RESET_B`` high and the
rest low, with no tie cell above the kit's fanout limit of 8, and the tie
cells are free to serve as tie-offs for the fix.

=========== =============================================== ======
Level       Region, by the registers that mark it            Groups
=========== =============================================== ======
slice       lanes and decision loop (``u_datapath.g_lane``,  6
            ``g_update``, ``u_estimates``)
slice       combiner and slicer                              2
slice       scheduler and finger state                       3
slice       register block (``u_regs``, ``slot_*``,          3
            ``bus_*``)
slice       deskew control (``u_deskew``, ``u_input``)       3
top         LLR unit 0                                       3
top         LLR unit 1                                       3
top         ring node (flops on ``clk_ring``)                1
top         band registers (``bus_*``, ``skip_count``,       1
            ``phase``, ``llr_data``)
=========== =============================================== ======

Each group's site is the centre of one cluster of its region's registers in
release 1.1's placement. ``make spare-sites`` writes them to
``flow/LEVEL_spare_sites.tcl`` from the placed databases in ``build``. The
flow puts each group at the free site nearest its centre before global
placement and fixes it there, so that the logic is placed around it. No group
lies in an SRAM's halo, in the 20 um strips along the SRAMs' pin edges that
are kept for their pin registers, or under a placement blockage, which at the
top covers the channels, the corridor and the rows beside the state SRAMs.

Every spare cell is named ``spare_REGION_N_CELL`` (for example
``spare_registers_1_mux_0``), and the tie cells ``spare_REGION_N_tie_lo_K``
and ``spare_REGION_N_tie_hi_0`` drive nets of their own name with ``_net``
appended. A net may not share an instance's name, because Verilator then
refuses the netlist. In the top's flat netlist a slice's spares are
``u_slice_I/spare_...``. The gates, the tie cells and the tie nets carry the
do-not-touch mark, which keeps them through repair, resizing, antenna repair
and filler insertion, and every spare cell is fixed in place. An ECO script
must clear the mark on a cell and on its tie net before it rewires them,
because OpenROAD refuses to connect or disconnect either while it is set.
``make slice-spares`` and ``make top-spares`` check the final databases. The
check fails on a group that lacks a cell, has a changed cell, a moved or
unfixed cell, an input that is not on a spare tie net, a driven output other
than a flop's scan output, or an overlap with a keep-out, and it writes the
counts and distances to ``build/LEVEL/reports/spares.txt``.

Spare flops and the clock
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop's clock pin is on the ungated ``clk`` from the start, or on
``clk_ring`` in the top's ring-node group. The tree builder balances the
spare flops with the other sinks, and the clock window and tree checks judge
them with the rest. A fix that uses a spare flop rewires only its ``D``,
``Q`` and ``RESET_B`` pins, so it changes no clock net and leaves the clock
window as built. ``RESET_B`` moves from the tie-high to the region's
synchronized reset (``rst_sync_n`` in the slice). The spare flops draw clock
power in every cycle, which sign-off's power and drop figures include.

Spare flops and scan
~~~~~~~~~~~~~~~~~~~~

The spare flops are scan flops and join the chains by location like every
other flop. A flop that a fix takes into use is then already on a chain, so
the fix neither breaks a chain nor has to stitch one, and its new logic stays
testable. With ``D`` tied low, an unused spare flop captures 0. The chains are
longer by the spare flops, 34 a slice and 16 at the top.

Candidate fixes
~~~~~~~~~~~~~~~

Two fixes from the open items have been worked out at gate level, so that the
groups near their logic can be shown to suffice. Both land in the slice's
register block. They have been checked only as logic equations (exhaustive
truth tables), not simulated, timed or checked for equivalence, and they need
an RTL patch, bench cases and an Interface specification change of their own.

The first gives the slice a status flag register at 0x14, which reads 0
today. Bit 0 goes to 1 when the overflow counter (0x13) counts an event and
stays at 1 until the host writes 0x14 or ``rst_n`` is asserted. An event in
the same cycle as the clearing write leaves the flag at 1, and ``rst_ring_n``
alone leaves it as it is. The host can then clear the flag after it handles an
overflow and poll one bit, even after the counter has stopped at 0xFFFF. The
fix taps ``u_regs.overflow_events``, the held ``bus_addr`` and ``bus_write``,
``u_ring_port.req_sync_reg`` and the clk side's acknowledge, and it is cut in
at the ``D`` pin of ``u_ring_node.xfer_rdata[0]_reg``.

The second is bit 1 of the same register, set by the sequence error counter
(0x10) under the same rules. A slot that the block takes for another needs
every mapped finger of its user to miss two pilots in a row, and such a
finger counts a sequence error first. The flag does not name the user or the
slot. The slot number beyond its parity itself cannot be made a metal-only
fix, because it never enters the block: all 40 bits of a stream word are in
use and the pilot carries only the parity.

============================= ===================== ======================
Cell                          Overflow flag         Sequence error flag
============================= ===================== ======================
``sg13g2_sdfrbpq_1``          1                     1
``sg13g2_nor2_1``             4
``sg13g2_nand2_1``            3                     1
``sg13g2_and2_1``             2
``sg13g2_or2_1``              2
``sg13g2_mux2_1``             2
``sg13g2_a21oi_1``            2
``sg13g2_o21ai_1``                                  2
``sg13g2_a22oi_1``                                  1
``sg13g2_inv_1``              2                     2
``sg13g2_inv_4``                                    2
============================= ===================== ======================

The second fix uses the first one's address decode and strobes. Together they
need the cells of two groups, and the register block has three, so one group's
worth is left for a correction. The spare check covers each fix and both
together from the complete groups nearest their registers, and reports the
distance to the farthest group it takes (release 1.2 record).

Despreader
----------

The block has no backpressure. Every word that the despreader presents with
its valid bit is taken or dropped in that cycle, so the despreader must keep
these rules:

* Fingers 0, 1, 4 and 5 of the users of slice ``i`` go on stream ``2i``, and
  fingers 2, 3, 6 and 7 on stream ``2i+1``. A word on the wrong stream is
  dropped and counted as a sequence error.
* Each finger sends, for each slot, its pilot word and then its 1,920 symbol
  words in index order. Word ``n`` belongs to the SF4 pair when
  ``n mod 3 = 2`` and to the SF2 pair otherwise, and its pair bit says so.
* The pilot word carries the finger's channel estimate for the slot and, in
  its pair bit, the parity of the slot number.
* The fingers of one user are at most 40 chips (30 words) apart.
* Each word is delivered at most 20 cycles after the chip on which it
  completes.
* A running user gets the pilot of at least one finger of its map in every
  slot. Otherwise stop all of the user's words until it times out. A user
  whose mapped fingers all miss two pilots in a row reads the next slot of
  the same parity in place of the one it waits for, which no port shows.

The word format is given in the Interface specification (section Symbol
streams). A finger that breaks the order drops its words until its next pilot
and rejoins its user at the right slot by the pilot's parity. A finger that
falls further behind than 40 chips makes its user's reads forced, with that
finger's contribution at zero. Both events are counted in the slice's status
registers.

The 20-cycle bound cannot hold when the fingers line up. A stream carries one
word a cycle, and when the 32 fingers of a stream complete on the same chips
it takes 64 words on every second chip, the last of which leaves 63 cycles
after its chip. At a slot boundary the pilots join the last two words of the
slot, which makes 96 words and 95 cycles. The block reads such bursts in full
when its users' fingers are close together, but the forced read needs more
than chip order. If the fingers can line up in your system, the despreader
must keep to these rules in place of the 20-cycle bound:

* Send the words of each stream in the order of the chips on which they
  complete, except for words held back by the last rule.
* Keep the fingers of a user within 38 chips of each other, or 37 chips when
  a burst can fall on a slot boundary. A lagging finger's word then arrives
  at most 20 cycles after the word 30 places further on of the user's leading
  finger, whatever its place in a burst.
* Hold back word ``n+32`` of a finger until at least 41 cycles after its word
  ``n+30`` has gone out. Without this, a burst that delays word ``n+30`` can
  send the two a cycle apart, and a forced user's word ``n`` is overwritten
  before its forced read.

The test ``dense`` shows each case with one word a cycle in chip order: every
finger of every user completing on the same chips is read in full, and so is
a user with a finger 38 chips ahead of the others; a finger 40 chips ahead
makes 13 reads of its user forced; two users forced by a lost finger, whose
words go out last in every burst, overwrite two unread words, which the
overflow counter counts.

HARQ buffer
-----------

LLR stream ``j`` carries the symbols of slices ``2j`` and ``2j+1``. Each
valid word holds the four LLRs of one 16QAM code symbol, each saturated to 8
bits, and a positive LLR favours bit 0.

============ ===================
Bits         LLR
============ ===================
7:0          I sign bit
15:8         I outer bit
23:16        Q sign bit
31:24        Q outer bit
============ ===================

From the deskew read (the scheduler's pick) to the east edge every word takes
15 cycles, because no stage after the read stalls, so the HARQ buffer can
place soft bits by their arrival cycle. From the last finger word at the west
edge to the LLRs at the east edge it is 17 or 18 cycles for the first code of
a word and 25 or 26 cycles for the second, when no other word is waiting. A
stream carries at most one word per cycle, and the two slices of a pair
deliver on alternate cycles. The HARQ buffer must take a word in every cycle,
since the stream has no backpressure either.

Placing the words
~~~~~~~~~~~~~~~~~

A word carries neither its user nor its code. You label it with a placement
generator beside the HARQ buffer's address generator. It runs the
Interface specification's scheduler rules on copies of the block's inputs
and names, for every word, its slice, user, code, symbol within the code and
slot. The Interface specification, section LLR placement, gives its inputs,
state and arithmetic cycle by cycle. The chip must give it these signals.

================================= ===========================================
Generator input                   Where you take it
================================= ===========================================
``copy_valid``, ``copy_header``   the despreader's registers that drive
                                  ``sym_valid`` and bits ``40s+39 .. 40s+32``
                                  of each stream of ``sym_data``
``copy_rst_n``                    the ``clk`` register that drives ``rst_n``
                                  (see Resets), through flops that ``rst_n``
                                  does not reset
``map_valid`` and its fields      the host's ring master, for each finger map
                                  write that it sends, from one toggle
                                  register and two-flop synchronizer for
                                  each slice
``copy_llr_valid``                the block's ``llr_valid`` output
slot of each user's start         the host, which knows where each user's
                                  slots lie in the radio frame
================================= ===========================================

Every copy and notice, ``copy_llr_valid`` included, must reach the generator
the same number ``D`` of cycles after the block's pins see it. Choose ``D``
for the pipeline registers of the route across the block and the spine.
With ``D`` at most 15 the labels are ready when each word arrives. With a
larger ``D`` you hold the LLR words ``D - 15`` cycles. Build each notice's
crossing as the Interface specification asks (LLR placement, Generator
inputs), with the toggle register on the chip's ``clk_ring`` tree and its
two flops on the ``clk`` tree beside the generator.

Raise ``map_valid`` for every finger map write that the ring master sends,
at the decision edge that the Interface specification gives for the frame.
You cannot wait to see whether the node took the write, because the frame
comes back at ``ring_out`` after the notice window has closed. A notice is
right only when the node takes the write, and rule 1 below makes sure that
it does.

The generator gives the host ``user_running`` and ``map_allowed``, one bit of
each for every user (Interface specification, LLR placement, Host status).
Pass them to the ring master through two-flop synchronizers on
``clk_ring``. ``user_running`` is the generator's own copy of the user's
running state, so it tells you when a user that has stopped sending has
timed out and gone idle.

The generator knows a map write only to within the ring's synchronizers, so
a write near its user's start or slot move leaves the slice's placement
lost until the next ``rst_n``. Write finger maps as follows, so that this
never happens:

1. Send a map write to a slice only when every earlier frame to that slice
   has come back at ``ring_out``, and send that slice nothing more until the
   write has come back. The node's previous transfer is over within eight
   ring cycles, and no frame reaches it again in less than 25, so the node
   takes the write. A map write that comes back busy has broken this
   rule. Writes to different slices may be in the ring together, because
   each slice has its own notice.
2. If ``user_running`` shows the user idle, you may send its map write at
   any time, but no pilot of the user may reach the west edge from the ring
   cycle in which byte 0 of the frame enters the ring until the frame has
   come back at ``ring_out``. Write a new user's map this way before the
   despreader sends its first pilot. A pilot that came before byte 0
   entered, and was not yet in the bit that you saw, starts the user more
   than 25 cycles before the write is carried out and puts its reader at
   index 0, so the write is still safe.
3. If ``user_running`` shows the user running, let byte 0 of its map write
   enter the ring only in a ring cycle ``r`` in which the user's
   ``map_allowed`` bit, at the output of your synchronizer, was 1 in ring
   cycle ``r - 1``.
4. Assert ``rst_n`` only while no map write is in the ring, except as in
   rule 5. A map write that a slice has started but not yet carried out
   when ``rst_n`` falls is carried out after the release, and the generator
   has discarded its notice by then. Let byte 0 of a map write enter the
   ring only in a ring cycle that begins after ``rst_n`` has risen. The
   slice then decides it after the two ``clk_ring`` edges past the release
   at which it still answers busy (Interface specification, Clocks, cycles
   and resets). Every map is 0xFF after ``rst_n`` and every user idle, so
   write the maps again under rule 2.
5. Assert ``rst_ring_n`` alone only while no map write is in the ring. A
   ring reset alone can cut a map write that its node has already decided,
   and the slice carries it out only if its ``clk`` side took the request
   before the reset, so the block and the generator could hold different
   maps, and nothing would show it. To reset the ring with a map write in
   it, for example when a frame does not come back, hold ``rst_n`` low over
   the whole time that ``rst_ring_n`` is low, asserting it no later and
   releasing it no earlier, and write the maps again under rules 2 and 4.
   The ring reset then clears the node's request while the ``clk`` side is
   in reset, so the write is never carried out late.

The margin behind rule 3 is derived as follows. ``map_allowed`` is 1 for
cycle ``c`` only when no sampling point of the user can come before cycle
``c + 512``, because the reader steps at most once every 16 cycles and
1919 - 1887 = 32. The longest time from ``c`` to the last cycle of the
notice window is the sum below, for a write to slice 3 (hop 4).

==================================================== ====================
Step                                                 ``clk`` cycles
==================================================== ====================
The generator registers the bit for cycle ``c`` in   ``D + 1``
its own cycle ``c + D``
The ring master's first flop samples the bit at the  156 (27 ring cycles,
edge that ends ring cycle ``r - 3``, and slice 3     1,350 ns)
decides the frame at the edge that ends ``r + 24``
The request reaches the block's first flop within    5
8.68 ns, is captured at the next edge or, if
metastable, the one after, passes the second flop
and is carried out in cycle ``w``
The notice window ends at ``n + 2 <= w + 4``         4
Clock arrival of the chip's flops against the        1
block's
==================================================== ====================

The window therefore closes at most ``D + 167`` cycles after ``c``, which
leaves the rule safe for any ``D`` up to 340 with the ring at 20 MHz. Each
further register between your synchronizer and ``ring_in`` adds 6 cycles
(one ring cycle). The bit is 0 near the end of a slot, which keeps a write
away from a reader that moves late because its fingers stopped or were
forced, and it is 0 for the last 512 cycles before a stopped user times
out, so that a pilot cannot restart it inside the window.

Gain factors, scales and reads do not affect the placement. Take no word in
the cycle in which ``rst_n`` falls, because the reset clears the output
register during that cycle.

The generator's own check compares ``copy_llr_valid`` with the cycles of its
picks, so it sees a slice whose picks come in other cycles, but not one that
picks in the right cycles and names other users. A generator with a fault in
its round robin can thus label words with the wrong user and raise no lost
flag. Check your generator word by word against the reference model's picks
before you rely on the flag.

The ports cannot give the slot number beyond its parity, so the generator
counts a user's slots from its start, modulo 15, and the host supplies the
slot of the radio frame in which it started. Nor can they show a slot that
the block itself takes for another when every mapped finger misses two
pilots in a row (see Despreader).

Host programming
----------------

The ring carries frames of four bytes from ``ring_in`` through slice 0,
slice 1, the top, slice 2 and slice 3 (hop counts 0 to 4) to ``ring_out``,
and each node delays a frame by 5 ``clk_ring`` cycles. Write the scale of
every user-code before its first symbol, because the state SRAMs are not
initialized. The frame format, the done and busy handshake and the registers
are given in the Interface specification (section Register ring).
Finger map writes must keep to the rules under HARQ buffer, Placing the
words, which use the placement generator's ``user_running`` and
``map_allowed`` bits.

Views
-----

``make views`` builds the views of both levels from their final databases.
Each lands in ``build/rake_slice/views`` or ``build/rake_top/views``, under
the level's name.

========================================= =================================================
File                                      Contents
========================================= =================================================
``LEVEL.gds``                             layout with the SRAMs' and, in the top, the
                                          slices' layouts merged, copied from the final
                                          stage
``LEVEL.lef``                             abstract, checked against the database it was
                                          written from
``LEVEL_slow.lib``, ``LEVEL_typ.lib``,    timing models at 1.08 V and 125 C, 1.2 V and
``LEVEL_fast.lib``                        25 C, and 1.32 V and -40 C, without port drivers,
                                          with the clock ports' slews of a buf_8
``LEVEL_slow.spef``, ``LEVEL_typ.spef``,  parasitics extracted as sign-off extracts them,
``LEVEL_fast.spef``                       with capacitance scaled by 1.12, 1 and 0.88
``LEVEL.v``                               netlist of the final database
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   constraints of each mode, written out with
                                          their reference registers resolved
========================================= =================================================

Each corner's timing view and SPEF are written in a session of their own,
because with several corners loaded the fast view takes the slow delays. The
views carry no port drivers, since the timing model would count a driver's
delay into every arc. Their clock ports are given the transition that the
SDC's ``sg13g2_buf_8`` produces into them instead, measured in an earlier
session of the same corner. The top drives each slice's clock pins from a
chain of that buffer, so the view's insertion delay is the one the top sees.
With ideal clock edges, the slice's slow view read the insertion 0.055 ns
(``clk``) and 0.068 ns (``clk_ring``) short, and the top's hold into the
slice looked 0.06 ns better than flat timing found it. The slice's abstract
and Liberty views are the ones that the top's own stages read.

Figures from the closing run
----------------------------

The figures come from the release run ``r-wide`` (``make signoff`` at commit
``2bae85f``), whose ``signoff run --release`` passed at both levels.

=============================================== ==========================================
Figure                                          Value
=============================================== ==========================================
``clk`` arrival at every sink, flat, slow       4.574 to 5.079 ns (top 4.681 to 4.972,
                                                slices 4.574 to 5.079)
Reference register of the port budgets, slow    ``clk``: ``u_llr_1.stage3_sum[114]_reg``,
                                                mean 4.777 ns over the top's 1,621
                                                ``clk`` registers; ``clk_ring``:
                                                ``u_ring_node.queue_data[15]_reg``, mean
                                                1.558 ns over its 126 ``clk_ring``
                                                registers
Reference register of the port budgets, fast    ``u_llr_0.stage3_carry[30]_reg``, mean
                                                2.005 ns; ``u_ring_node.queue_data[0]_reg``,
                                                mean 0.826 ns
Slice ``clk`` mean arrival at its port          2.633 ns slow, 1.662 ns typical, 1.125 ns
registers, from its own pin                     fast
Positions of the six taps per rail              VDD at x 543.63, 1,624.80 and 2,705.97 um
                                                on y 58.78 and 4,158.78 um; VSS at the
                                                same x on y 28.78 and 4,128.78 um
Power over the virus window                     slice 105.6 mW, top with its slices
                                                475.0 mW
Static drop over the virus window               slice 0.071% VDD, 0.093% VSS; top 0.613%
                                                VDD, 0.608% VSS; summed 0.636% on the
                                                rail and 0.552% at the SRAM pins (VSS,
                                                slice 2)
=============================================== ==========================================

Over the release's window the top's state SRAMs read and write in 99% of
cycles, and each slice's deskew SRAMs read in 99% and write in 50%, which is
every word that the slice's two streams deliver. The workload has since
gained the power virus found by search, whose window draws 106.0 mW in the
slice and 476.1 mW at the top on a build of commit ``57bb717``, against
105.6 mW and 475.0 mW over the release's window on the same build. There the
deskew SRAMs read in every cycle. Sign-off counts half of their writes,
because it takes the tied ``A_MEN`` and ``A_WEN`` pins as independent. With
every SRAM port enabled in every cycle the estimate is 120.6 mW and
534.3 mW, and the release's drops scaled linearly to it give 0.690% at the
top and 0.717% on the rail and 0.621% at the SRAM pins summed, within the
budgets. The record is in the project's run notes, under Power virus search.

Open items
----------

=============================================== ======================================
Item                                            Status
=============================================== ======================================
Power virus                                     searched over five stimuli; the release's
                                                figures predate the moved window, and
                                                sign-off counts half of the deskew
                                                SRAMs' writes
Clock buffers along the SRAM pin edges          respread by the clock tree stage at both
                                                levels (see Power)
Reference of the port budgets (mean arrival)    the Design plan gives 5.1 ns for the
against the neighbours' balance                 neighbours (see Clocks)
Capture mode constraints                        none, only ``func`` and ``shift`` are
                                                timed
How the HARQ buffer learns the user and code    a placement generator repeats the
of each LLR word (the word carries neither)     scheduler (Interface specification,
                                                LLR placement). Not yet built or
                                                checked against the model
Choice of ``FINGERS`` after the first synthesis 8, the plan's
Release of ``rst_n`` on one edge at every       the block's constraints bound
level                                           ``rst_n`` by 8.68 ns without clock
                                                latency and check neither recovery
                                                nor removal. Timing it as a ``clk``
                                                input with those checks on every
                                                synchronizer is open, and the chip
                                                closes the path meanwhile (Resets)
=============================================== ======================================
