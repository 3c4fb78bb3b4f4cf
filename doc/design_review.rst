Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it, and only faults shown by a failing case
are listed. Findings 1 to 12 come from the review of the architecture, and
findings 13 to 16 from a second review of the plan after those fixes.
Findings 17 to 23 come from a review of the LLR placement contract, the
placement generator and the host rules for finger map writes, and finding
24 from writing the placement generator from the documents alone. Findings
25 to 31 come from probes of the finished RTL against the requirements and
the Interface specification, each with a stimulus that showed the fault on
the bench. The fixes are
in the Design plan, the Interface specification and the Integration notes.
IR runs marked "to be run" do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 35 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The taps are on the north and south edges only and TopMetal1 is the
       only north-south layer. On the slices' stock TopMetal1 straps (2.2 um
       every 75.6 um), slices 0 and 1 carry 115 mA and 65 mA towards the
       middle, about 28 mV at the band against 19.2 mV for both levels. The
       slice analysis feeds the slice along its pins and the top analysis may
       treat each pin as one node, so neither sees this drop.
     - Critical
     - The top runs full-height TopMetal1 straps of its own through columns
       that each slice leaves free, sized from the top's budget and tied to
       the slice pins with TopMetal2. A run establishes how the top's
       analysis treats a slice pin, and the plan states the result.
     - Top IR run with the six taps as sources (to be run)
   * - 2
     - The top's drop peaks at the band, where the SRAMs of slices 1 and 2
       next to it see 93 to 98% of it. With 1.0% for the top (11.1 to
       11.8 mV there), a slice drop of 3.3 mV at those pins already exceeds
       the 14.4 mV allowed at SRAM pins at virus power.
     - High
     - The split is 0.8% for the top, and 0.8% overall and 0.4% at the SRAM
       pins for a slice. A script of the project adds both levels for each
       slice instance, for the rail and for the SRAM pins.
     - Top IR run and slice IR run (to be run)
   * - 3
     - The pilot word was written into the ring. A finger 40 chips ahead
       across a slot boundary wrote word ``n+32`` over word ``n`` on the chip
       on which the lagging finger wrote ``n``, in each slot. Away from slot
       boundaries the ring's shortest span is 42.0 chips, so the slack is 60
       cycles, not 80.
     - High
     - Pilot estimates go to a seed register per finger (64 of 24 bits a
       slice) and never into the ring. The despreader's delivery delay is
       bounded at 20 cycles, within the 60.
     - ``slot_boundary``, ``overwrite``
   * - 4
     - With two state banks, a scale written to the inactive bank in slot
       ``s`` was used in slot ``s+1`` and lost in slot ``s+2``. The scale
       alternated from slot to slot and the noise average split into two.
     - High
     - One ``{scale, noise}`` word per user-code. A ring scale waits in a
       pending register and is merged into the first noise write of its
       user-code after the user's next slot boundary, with a bypass to that
       symbol's LLRs. Port A does not write the word that port B reads in
       the same cycle.
     - ``slot_boundary``
   * - 5
     - A scheduler that passed over the last three users picked stopped with
       fewer than four users. With users 0, 1 and 2 only, after picks 0, 1
       and 2 each user was among the last three, idle slots changed nothing,
       and the rings overflowed.
     - High
     - A user is eligible when its previous slot started at least 8 cycles
       earlier, counted in cycles.
     - ``few_users``
   * - 6
     - The latency table held only for a word's first code. The second code
       runs in the user's next slot, at least 8 cycles later, and a word
       ready out of its phase waits one more cycle, which reached 26 cycles
       with no margin. A seed slot at the start of a slot pushed it to 32.
     - High
     - Seeds take no slot and one top register was removed. The table gives
       both codes, 17 or 18 cycles for the first and 25 or 26 for the second,
       and both count against 26.
     - ``latency``
   * - 7
     - ``rst_n`` is released in mid-traffic while finger 0 sends word 730
       and finger 7, 40 chips behind, word 700. Both were written at index 0
       and combined 30 words apart, and the real pilots were taken as data.
       One lost pilot shifted a finger for good, and a stopped finger held
       its user forever.
     - Medium
     - After a reset or a sequence error a finger drops words until its next
       pilot, which starts it at index 0 of a slot. A user is ready for an
       index only when all mapped fingers have written it in the same slot.
       A word about to be overwritten is read with the missing fingers at
       zero, and the event is counted.
     - ``clk_reset``, ``pilot_loss``, ``overwrite``
   * - 8
     - The ring node raises a request with address and data held, and the
       first ``clk`` synchronizer flop has seen it when ``rst_ring_n``
       clears request, address and data. The ``clk`` side then writes 0 to
       address 0, the gain factor of user 0.
     - Medium
     - The held address and data have no reset. After its reset the ring
       side raises no new request until the synchronized acknowledge is low.
     - ``ring_reset``
   * - 9
     - All signal pins of both SRAM types are on Metal2 at the bottom edge in
       R0. The north row in MX faced the slice's north edge about 10 um away,
       and the south row faced the south edge, so no pins faced the channel.
     - Medium
     - SRAMs 0 and 1 are placed in R0 and SRAMs 2 and 3 in MX.
     - Floorplan check
   * - 10
     - At 2,420 um wide the top is 3,146 um tall. Four slices of 660 um and
       a 300 um band leave 206 um for four channels and two margins, which is
       3 um at each edge with 50 um channels.
     - Medium
     - The outline follows the stack. Channels of 60 um and margins of 20 um
       give 3,220 um by about 2,480 um, derived again from the first placed
       netlist.
     - Floorplan check
   * - 11
     - Lanes and streams both carry 57.6 Msym/s. Across a slot boundary each
       finger's pilot word takes a stream cycle, so the workload gives
       57.6 x 1,920 / 1,921 = 57.57 Msym/s.
     - Medium
     - Seeds take no user slot, and the throughput figure counts from the
       first full rotation to the end of the run, within one slot period.
     - ``workload``
   * - 12
     - The plan said that the limits cap synthesis at twice each estimate.
       The limit's cell count is the planned size, and the size check allows
       1.5 times that.
     - Low
     - The planned size stays at twice each estimate, as the ceiling that
       synthesis settings need, and the wording was corrected.
     - None, wording only
   * - 13
     - A user that was not running never took new settings, because they
       moved to the active copy only at its slot boundary. One pending scale
       write for such a user held the top's pending register and blocked
       scale writes to all 16 users of the unit.
     - High
     - Users are idle after reset and after one slot period (76,800 cycles)
       without an accepted word. While a user is idle, its settings apply at
       once and scale writes go directly through port A. A scale pending for
       a user that goes idle is then written directly.
     - ``idle``
   * - 14
     - A lost pilot, or a reset in mid-traffic, put a finger's slot parity out
       of step with its user for good.
     - High
     - The pair bit of the pilot word carries the slot parity, and the finger
       takes it with the seed.
     - ``pilot_loss``, ``clk_reset``
   * - 15
     - The forced read of an incomplete word could come too late to beat the
       overwrite of that word by the leading finger.
     - High
     - A user whose leading finger has written word ``n+30`` is forced 24
       cycles later, beyond the despreader's 20-cycle delivery bound, and
       forced users are picked ahead of ready users. Both code reads of word
       ``n`` then end before word ``n+32`` can arrive. The bound cannot hold
       when all fingers of a stream complete on the same chips, and the
       Interface specification states the despreader's ordering rules for
       that case.
     - ``overwrite``, ``pilot_loss``, ``dense``
   * - 16
     - A finger that stopped looked current again two slots later, when its
       parity matched its user's again, and its old words were combined.
     - High
     - When a user's reader moves to a new slot, each finger that has not
       started that slot is marked old until its next pilot.
     - ``pilot_loss``
   * - 17
     - The block bounds ``rst_n`` by 8.68 ns from the pin, with clock
       latency ignored and no hold check. A release launched at edge
       ``k-1`` must reach every synchronizer within 8.14 ns of its launching
       clock, clock-to-output and recovery included, to be taken at edge
       ``k``. A slice synchronizer far up the stack can then take it one
       edge after the top's. A late top toggles its phase late, and the
       generator gives every word the other slice of its pair, which
       ``llr_valid`` shows only when one slice of a pair does not pick. A
       late slice drops the words of cycle ``k+2`` that the generator takes.
     - High
     - The constraints stay as they are for now. The Interface
       specification states that the same-edge release needs recovery and
       removal met at all five synchronizers. The Integration notes ask the
       chip to drive ``rst_n`` from a ``clk`` register and close that path
       flat, within 8.14 ns at the slow corner. Timing ``rst_n`` as a
       ``clk`` input in the block's own constraints is an open item.
     - Open
   * - 18
     - The host rule allowed a running user's map write while its fingers
       sent words 64 to 1855 and no sequence error or overflow was counted.
       A user whose two fingers stopped at word 1000, one of them coming
       back at the next pilot, was read forced one word every 34 cycles, and
       its reader moved at word 781 of the next slot with both counters at
       0. A write there that dropped the stopped finger lost the slice. A
       user that had sent its last words moved within cycles of a write
       that the rule allowed because no finger was sent.
     - Medium
     - The generator gives the host a ``map_allowed`` bit per user: running,
       ``ridx`` at most 1887 and the idle timer at most 76,287. No sampling
       point then comes within 512 cycles, against ``D + 167`` from the bit
       to the end of the notice window. The host rule uses the bit in place
       of the word window and the counters.
     - Open. ``slot_boundary`` and ``idle`` in ``make placement`` write
       finger maps, but the generator does not form ``map_allowed`` and no
       check holds a write to it
   * - 19
     - After ``rst_ring_n`` with a map write in the ring, the slice's maps
       had to be written again before any user reached a slot boundary.
       With the write sent near word 1850 of its user, the boundary came
       before one rewrite was allowed, and the slice was lost without a
       flag.
     - Medium
     - ``rst_ring_n`` is asserted alone only with no map write in the ring.
       Otherwise ``rst_n`` is held low over the whole ring reset, so the
       node's request is cleared while the ``clk`` side is in reset, and the
       maps are written again as after any ``rst_n``.
     - None, a rule for the host
   * - 20
     - A write to slice 1 sent in ring cycle ``r`` and one to slice 0 sent
       in ``r + 5`` are decided at the same ring edge, so both notices fall
       in one cycle. The notice input had one valid bit and one slice field.
     - Low
     - Each slice has its own notice fields (``map_valid`` of 4 bits), with
       its own toggle register and synchronizer at the host.
     - Open. The map writes of ``slot_boundary`` and ``idle`` in ``make
       placement`` give notices of one slice at a time, so no case has two
       slices' notices in one cycle
   * - 21
     - ``force`` returned to 0 "when the pick stepped ``ridx``". A generator
       that read this as counting up kept ``force`` at 24 across the slot
       move and picked a forced user earlier than the block.
     - Low
     - ``force`` becomes 0 after every pick with ``rcode`` 1, the slot move
       included, as in the RTL and the reference model.
     - ``make placement`` (``pilot_loss``)
   * - 22
     - ``llr_valid`` was listed with the inputs that arrive ``D`` cycles late
       but described as taken straight from the block. The lost-flag check
       needed a history that the state table did not list, the slot count
       ``m`` had no width, and nothing placed the notice synchronizer.
     - Low
     - ``copy_llr_valid`` arrives ``D`` cycles late like the copies. The
       state table lists the sampling point of the previous cycle and the
       notices of the two previous cycles for each user. ``m`` is 4 bits
       and counts the 15 slots of a radio frame. The notice crossing is
       built like the block's own request crossing.
     - ``make placement``. No case runs 15 slots, so the wrap of ``m`` is
       not checked
   * - 23
     - The rule for an idle user's map write named a state, one slot period
       without a word, that the host could not see.
     - Low
     - The generator gives the host its own ``run`` bit of each user as
       ``user_running``, which chooses between the rules for idle and
       running users.
     - ``make placement``, through the picks that ``run`` decides
   * - 24
     - The placement generator's reading of "user 0 after reset" as the user
       picked last, so that the first search starts at user 1, differs from
       the design in 16 words of ``workload``. The same contract did not say
       which ``rpar`` and which finger state the ``ahead`` condition of a
       pilot in its user's slot move cycle uses, that dropped words clear
       the idle timer, or how a ring node frames bytes after a gap or
       ``rst_ring_n``. It defined ``map_valid`` as a notice of a write that
       the node has taken, which the host learns only after the notice
       window, gave the phase at reset in a form that matched the labels
       only through the reset timing, and did not say that the
       ``llr_valid`` check cannot see users swapped within the same pick
       cycles.
     - Low
     - The Interface specification states each of these as the RTL and the
       reference model behave. The search starts at user 0 after reset. The
       slot move's pilot uses the new ``rpar`` and the finger's state before
       the move. Every accepted word clears the idle timer. A valid byte
       after a gap or a ring reset is byte 0. The host raises a notice for
       every map write that it sends, and the first host rule makes it
       right. The phase is ``(c - k) mod 2`` from cycle ``k + 2``. The
       ``llr_valid`` check is stated as blind to swapped users in both
       documents.
     - ``make placement`` (``workload``)
   * - 25
     - With the gain factor at 255, the decision-directed update of eight
       fingers on a clean channel diverges: 3,399 of the 3,840 decisions of
       a slot are wrong. Each symbol multiplies the estimate's error by
       ``1 - G*D/1024``, which falls below -1 for outer points from ``G`` of
       114 on.
     - High
     - The update's shift grows with the top bits of ``G`` (10, 11 or 12), so
       the factor stays between -0.13 and 1 for every ``G`` and ``D``. The
       loop keeps its 8 cycles. Settings says what ``G`` = 0 does.
     - ``ring_reset`` (``G`` of 1, 64, 100, 130 and 255), model self-check
   * - 26
     - Two reads in flight to one ring node never complete when the second
       is sent 6 to 20 ring cycles after the first (none done after 61
       passes): each
       read's transfer replaces the other's data in the one read buffer
       before it is collected.
     - High
     - A read starts a transfer only into an empty buffer, which keeps its
       data until its read collects it. Transfers states the bound of ``2n``
       passes for ``n`` reads in flight.
     - ``ring`` (four pairs at spacings 6, 7, 8 and 11), model self-check
   * - 27
     - With ``rst_n`` low and ``rst_ring_n`` high, a node takes writes and
       answers done, and the ``clk`` side carries them out after the
       release, against the requirement that no port accepts a transfer
       while the logic behind it is in reset.
     - Medium
     - A reset synchronizer on ``clk_ring`` that ``rst_n`` asserts at once
       gives each node a ready bit. The node answers busy from the first
       ``clk_ring`` edge after the fall to the second after the rise.
     - ``clk_reset``, model self-check
   * - 28
     - A gain read carried out just before ``rst_n`` completes with 0, a
       value the register never held, because the port's read data is
       cleared by ``rst_n`` while the ring side still fills its buffer from
       it.
     - Medium
     - The read data register has no reset. Clocks, cycles and resets states
       which value a read cut by ``rst_n`` returns.
     - ``clk_reset`` (a read of 167), model self-check
   * - 29
     - ``rst_ring_n`` alone drops a top scale write that came back done
       while it waited for the pending register, because the ``clk`` side
       presented it only while the synchronized request was high.
     - Medium
     - The ``clk`` side acknowledges a write when it takes it and keeps it
       open until it completes, so the request may fall.
     - ``ring_reset``, model self-check
   * - 30
     - The overflow counter misses overwrites that a read then takes: a
       code-1 read still in flight at the stepped read index (20 reads, count
       0), and a rejoined finger writing next-slot words at their bare index
       (26 reads, count 0).
     - Low
     - Finger state counts a word at ``n + 1`` for a finger in the slot's
       ``C`` behind a code-1 pick, counts a rejoined finger from index 32,
       and no longer counts an old finger's words.
     - ``overwrite`` (case a), ``idle`` (case b)
   * - 31
     - A read sent again more than about 37 ring cycles after it came back
       busy never completes, at every node: the read buffer emptied itself
       64 ``clk_ring`` edges after the fill, before the read came back, and
       the next pass started the transfer again.
     - High
     - The buffer keeps its data until its read collects it, or until
       ``rst_ring_n``. Transfers sets no resend deadline and states what
       frees a buffer whose read is not sent again.
     - ``ring`` (a lone read to each node, sent again 40 to 200 ring cycles
       late), model self-check
