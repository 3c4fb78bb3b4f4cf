Verification
============

The block is verified at the top level by one self-checking testbench,
``tb/rake_tb.sv``, which compares every LLR word and its arrival cycle, and
every byte that leaves the register ring, with the reference model in
``model/rake_model.py``. The slices are tested where they stand, inside the
top. Test inputs are written by ``tests/cases/gen_cases.py`` and the expected
outputs by the model. ``make cases`` writes them, with one process for each
run, in under a minute. They take about 37 MB, so they are not kept in the
repository, and every build and CI run writes them again from the generator
and the model, which are.

Test case files
---------------

Each run ``NAME`` has a folder ``tests/cases/NAME`` with these files. All are
text files of hexadecimal numbers, one per line, for ``$readmemh``.

================= ====================================================================
File              Line contents
================= ====================================================================
``stim.hex``      one line per ``clk`` cycle ``k``: 329 bits (83 digits), bit 328
                  ``rst_n``, bits 327:320 ``sym_valid``, bits 319:0 ``sym_data``
``ring.hex``      one line per ``clk_ring`` cycle ``m``: 10 bits (3 digits), bit 9
                  ``rst_ring_n``, bit 8 ``ring_in_valid``, bits 7:0 ``ring_in_data``
``llr.hex``       one line per expected LLR word, in order of cycle and then stream:
                  100 bits (25 digits), bits 99:68 the cycle, bits 67:36 the cycle in
                  which the symbol's last finger word was at the west edge, bits 35:32
                  the stream, bits 31:0 the data
``ring_out.hex``  one line per expected ring output byte: 40 bits (10 digits), bits
                  39:8 the ``clk_ring`` cycle, bits 7:0 the byte
``meta.hex``      four lines: number of ``clk`` cycles, number of ``clk_ring`` cycles,
                  number of lines of ``llr.hex``, number of lines of ``ring_out.hex``
================= ====================================================================

``gen_cases.py`` writes ``stim.hex`` and ``ring.hex``. The model reads them and
writes ``llr.hex``, ``ring_out.hex`` and ``meta.hex``.

Clocks and sampling
-------------------

With ``P`` the ``clk`` period (8.68 ns, given to the testbench as
``+period_ns``), rising edge ``k`` of ``clk`` is at ``P/2 + k*P``. The testbench
samples the outputs of cycle ``k`` at time ``k*P`` and then applies line ``k`` of
``stim.hex``. Rising edge ``m`` of ``clk_ring`` is at ``26.111 + 50*m`` ns, and
the ring outputs of ring cycle ``m`` are sampled, and line ``m`` of ``ring.hex``
applied, at ``1.111 + 50*m`` ns. No edge of one clock falls within 1 ps of an
edge of the other, so the crossings behave the same way in the model and in
simulation.

The model simulates both clocks edge by edge in time order with these
figures.

Test runs
---------

The testbench runs once for each test, named by ``+test=NAME``. Every test
starts with ``rst_n`` low for 8 cycles and ``rst_ring_n`` low for 2 ring
cycles, writes the scale of each user-code that it uses while the users are
still idle, and then starts its traffic. The testbench judges no output before
the first reset of its domain.

``tests/cases/gen_cases.py`` builds the stimulus of every test from a fixed
seed and runs the model on it, so all five files of a test come from one
invocation. Run ``python3 tests/cases/gen_cases.py`` from the repository root
to write them all again, or give test names to write only those. The script
stops with an error when a stimulus breaks a rule of the interface
specification (the model rejects it) or when the expected outputs do not show
what the test is for. It judges every such check of a run before it stops, so
the error lists all that a run misses. It prints the status counters and ring
read results of each test. Ring frames that come back busy are found by
running the model and are sent again.

Every finger sends its words in order, with the pilot before word 0 and the
SF2 and SF4 words in the pattern of the word index. Tests at real chip timing
use 30 cycles a chip, deliver each word at most 20 cycles after its chip, and
keep the fingers of a user within 40 chips unless the test is about breaking
that bound. Where a test needs only the end of a slot at real chip timing, the
chips before it take 12 cycles each. The paced tests send one word index of a
user every 16 cycles, so that the user is read every 8 cycles. They correspond
to 12-cycle chips with every symbol word out at most 19 cycles after its chip.
The workload sends one word in every cycle on every stream, which is above the
rate of the despreader, so it keeps the word order but not the chip timing.

In every test a stream whose ``sym_valid`` bit is 0 carries random data, and
while ``rst_n`` is low the valid bits are random too, as on a real bus. This
data comes from a generator of its own, seeded from the test's seed, so it
changes no word of the test.

=============== ========= =========================================================
Test            Cycles    Purpose and stimulus
=============== ========= =========================================================
workload        18,316    The throughput and the power virus. All 32 users with
                          all 8 fingers, one word a cycle on all eight streams,
                          on channels that take the whole sample range: 200
                          words a finger of random 16QAM data, then without a
                          pause in the reads 210 words on the outer points
                          only, the virus. Stream 7 runs one cycle early in the
                          first part, so that its one idle cycle ends that
                          part's run of valid cycles without delaying a read.
                          Prints ``FIGURE slice_msym_per_s``, and the virus
                          window, the longest run of cycles with every stream
                          valid (11,397 to 18,116, the virus part), as ``FIGURE
                          virus_from_ns`` and ``virus_to_ns``; sign-off takes
                          power over it. Every lane and every SRAM works in
                          every cycle of the window, and both LLR streams are
                          valid in each of them.
                          With stream 0's valid bit cleared in every line of
                          a copy of the case, the run printed ``BENCH FAIL no
                          cycle with every stream valid`` and failed.
latency         3,509     Isolated words at real chip timing: two users a slice,
                          one with 8 and one with 4 fingers, both codes and both
                          phases. Prints ``FIGURE llr_latency_cycles``.
four_users      6,629     Four users a slice, each read every 8 cycles for 160
                          words, so that the decision loop runs back to back.
                          Then slice 0 goes on alone. User 7 reads 12 words at
                          one index every 32 cycles, and its finger 2 sends
                          each word 12 cycles after the other fingers, so that
                          every read waits for it. Four more users join with
                          two fingers each, and all eight users compete for the
                          reader for 16 rounds of 32 cycles. User 5 gets each
                          index just in time, together with word ``n+30`` of
                          its finger 1, so that it is led while it is ready and
                          waits more than 24 cycles for its turn, without being
                          forced.
few_users       3,428     One, two and three users a slice, and two users with
                          partial finger maps, each read every 8 cycles. A scale
                          write carried out after a user starts is merged into
                          its first code-2 symbol.
slot_boundary   41,465    One user a slice through slot 0 into slot 1, fingers
                          40 chips apart, at real chip timing from chip 2,300 of
                          slot 0 on. Map, gain and scale writes in the middle of
                          slot 0, a gain write carried out in the cycle of the
                          move, scale writes one cycle before the first symbol of
                          slot 1 reaches the band register and in that cycle, a
                          noise read in the cycle of a merged write, and a
                          lagging finger whose pilot is accepted in the cycle of
                          the move.
pilot_loss      118,504   Three slots, at real chip timing from chip 2,200 of slot
                          0 on. In every slice and on both streams, a lost pilot
                          (the finger's first word of that slot finds its count
                          full, and the finger rejoins with the next slot) and a
                          lost word (the next one arrives with the wrong pair
                          bit). Symbol words before the first pilot, symbol words
                          and pilots on the wrong stream, and fingers that stop
                          late in slot 0 and in the middle of slot 1. The finger
                          that stops in slot 0 keeps its sync flag and its count,
                          so in slot 2, whose parity is its own again, only its
                          old flag keeps it out of the reads. In every slice, 17
                          pairs of words on the wrong stream, one on each stream
                          in the same cycle, so that the sequence error counter
                          takes two events at once and reads between 32 and 63
                          at its first read. From chip 300 of slot 1 on, slice 0
                          takes such a pair in 32,747 of the cycles that its
                          streams have free, which fills its counter, and near
                          the end one word on the wrong stream alone, the last
                          error before the last read. The status counters are
                          read three times.
overwrite       16,545    Fingers beyond the 40-chip bound: one 50 chips behind,
                          one that jumps 45 chips ahead and alone leads its user,
                          one that drifts from 30 to 50 chips behind. In the slice
                          of the finger 50 chips behind, fingers 3 and 7 send a
                          word 32 places ahead in the cycle that makes its write
                          meet the read of the same address, at four words, and
                          the read returns the written word. Forced reads and
                          overflows are read back. Then user 1 of slice 0 reads
                          fingers 0 and 4, and finger 4's words 32 to 51 reach
                          the west edge in the cycles of the code-1 picks of
                          indices 0 to 19, so that 20 reads in flight take the
                          word that overwrites theirs. The overflow counter
                          must rise by exactly 20 between two reads around
                          them. The run starts from random register and memory
                          values (see Random starts).
dense           49,155    Every finger of all 32 users completes its first 48
                          words on the same chips at real chip timing, so that
                          every stream takes bursts of 64 words, the last one
                          63 cycles after its chip. In slice 0 one user has a
                          finger 40 chips ahead of its others and one a finger
                          38 chips ahead, both sent first and the other fingers
                          last: the first user is forced, the second is not. In
                          slice 3 two users that lost a finger send their words
                          last in every burst and overwrite two unread words.
                          Then five users of slice 2 and four of slice 3, each
                          down to one finger, are forced at once, with the
                          leaders' word ``n+30`` as late as the bound allows and
                          word ``n+32`` early: slice 2 overflows once, slice 3
                          not. In slice 1 users 0 and 5 go on into slot 1
                          (12-cycle chips up to chip 2,300), user 5 12 cycles
                          later, each with one finger 40 chips ahead (finger 0
                          and finger 5). That finger loses a word and rejoins at
                          its pilot while its user reads slot 0, and the user
                          stays ready and reads the rest of slot 0 without it.
                          Both users read slot 1 with all fingers, and nothing
                          overflows.
ring            28,795    Every register of every node written and read back,
                          writes to read-only and unused addresses, busy frames
                          sent again, frames that no node takes, noise reads
                          during traffic that skip noise updates, and a scale
                          write held pending with the top busy behind it. A
                          lone read to each node is sent again 40, 45, 70, 100
                          or 200 ring cycles after it comes back busy, and must
                          be done on its second frame, a gain or map read with
                          the value written.
                          The users also reach the corners of both LLR units: samples
                          of pure noise, whose noise samples saturate at 65535
                          while the average climbs through many values, read
                          back once it has settled; small channels with scales
                          from 0x0C00 to 0x8600, whose LLRs of both signs stay
                          inside the 8 bits; and full-size channels with scales
                          up to 0xFFFF, whose LLRs saturate both ways. At the
                          end each slice gets two reads in flight, the second
                          6, 7, 8 or 11 ring cycles after the first (0x10 and
                          0x0D in slice 1), each sent again in the ring cycle
                          after its frame comes back busy. Each read must be
                          done by its fourth frame, because it waits at most
                          for the other read's transfer and collection, and
                          the gain or map read must return the value written.
ring_reset      9,928     ``rst_ring_n`` falling in each ring cycle from one before
                          to nine after the cycle in which a node opens a
                          gain-write transfer, one transfer for each offset, and
                          in three read transfers. A ring reset in the middle of
                          ring traffic to every node, with a write in the first
                          line that the ring accepts afterwards. Alongside, five
                          users on clean channels read 120 words at real chip
                          timing with scale 0x4000: one in each slice with
                          ``G`` of 64, 100, 130 and 255, and one in slice 0 with
                          ``G`` of 1. Their eight fingers lie within 600 cycles,
                          the samples take 24 units a constellation unit (8 for
                          ``G`` of 1) through channels of magnitude 0.8, and each
                          pilot carries the estimate at which ``z = R*d``. Every
                          LLR from word 4 on must have the sign of its bit. The
                          pilots carry the settled estimate rounded to whole
                          units, so the 8 symbols left out only give the loop
                          room to correct that rounding. At the end a scale
                          write that the top has taken waits behind a pending
                          scale when ``rst_ring_n`` alone falls for 2 ring
                          cycles. Once the pending scale is merged, the held
                          write must reach its idle user, whose first code-0
                          LLR word must then equal the word that the generator
                          computes from its pilot and samples with scale
                          0x0600. Beside it, user 2 of slice 0 reads 24 words
                          with ``G`` of 200. Its fingers 3 and 7, which share
                          lane 3, take pilots with an in-phase estimate of
                          1,800, far above the settled one, so that lane 3
                          must update at least 8 in-phase estimates to values
                          outside -1,024 to 1,023 with the step for ``G`` from
                          128 on.
clk_reset       11,136    ``rst_n`` alone in the middle of the traffic of all 32
                          users, with a scale write pending, a gain write that
                          the slice takes just before the reset and carries out
                          after it, and a second gain write sent during the
                          reset, which comes back busy and is taken when it is
                          sent again. Every finger that was
                          in sync sends symbol words after the reset and before
                          its next pilot, and the first accepted line carries such
                          a word and a pilot. Before and after the reset the users
                          of every slice are started one at a time, each by a
                          pilot on stream 1 alone, and one user of each round with
                          the other parity. After the reset each user's first slot
                          is a forced read with its leading finger alone, and the
                          other fingers join later in the slot with their running
                          estimates. Settings and every status counter are read
                          back afterwards. Then ``rst_n`` is low for 16 ring
                          cycles with ``rst_ring_n`` high, and each node decides
                          a write at one of the 4th to 9th ``clk_ring`` edges
                          after the fall. Every such frame must come back busy
                          and change nothing: the gain factors read 64
                          afterwards, and the user-code whose scale was sent
                          keeps its noise. Last, a gain read of 167 that the
                          ``clk`` side carries out just before ``rst_n`` falls
                          for 4 cycles, after the ring side's second flop has
                          taken the acknowledge, must complete with 167 or 64.
                          At the end a gain write to slice 0 whose request
                          rises 1.2 ns before ``rst_n`` falls for 4 cycles is
                          carried out one ``clk_ring`` edge after the request,
                          and must read back.
idle            82,357    Settings and scales written to idle users, a user that
                          stops and goes idle after 76,800 cycles, a scale held
                          pending until then with the top busy behind it, the
                          user started again with a new gain factor, and an idle
                          user started by two pilots of different parity in one
                          cycle. A user that has words on stream 1 alone for
                          77,734 cycles, longer than a slot period, stays running
                          and then reads 40 more words. While the stopped user
                          waits, 27 other users, six or seven in each slice, run
                          through a whole slot into the next one. Two of their
                          fingers, on stream 1 of slice 1 and stream 0 of slice
                          0, send the end of slot 0, the pilot and 40 words of
                          slot 1 as fast as their streams allow, so that they go
                          ahead and overwrite unread words. The one in slice 0
                          must overflow at least 8 times while its user reads
                          the last 32 words of slot 0. User 5 of slice 3
                          reads fingers 0 and 1, one index every 24 cycles.
                          Finger 1 breaks its pair order at word 1,890, takes
                          the pilot of slot 1 and sends 45 words of it as fast
                          as its stream allows, so that its words 32 to 44
                          overwrite words 0 to 12 of slot 1, which the user
                          reads 26 times after its slot move. The overflow
                          counter of slice 3 must rise by at least 13 from a
                          read before the break. The status counters are read
                          at the end.
=============== ========= =========================================================

The throughput figure is taken from each LLR stream from its 17th word to its
last, as ``(words - 1) / (last cycle - first cycle)``, divided by 2 for the two
slices of a stream and by the ``clk`` period. The slower stream is printed.
The latency figure is the largest difference, over all LLR words, between the
cycle of the word and the source cycle of its line in ``llr.hex``.

A run fails on any LLR word or ring byte that differs in cycle, stream or
data from the next expected one, on a missing or an extra word or byte, and on
a case file whose length does not match ``meta.hex``. It prints the first
eight differences of each kind with their cycles and a progress line every
20,000 cycles, and it ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
ends a run that overruns its case in simulated time.

You build the testbench with Verilator 5 (``--binary --timing``, timescale
``1ns/1ps``) from ``tb/rake_tb.sv``, the RTL, and the PDK's Verilog models of
the two SRAMs and of the clock gate cell, which Verilator accepts as they are.
Run it from the repository root with ``+test=NAME +period_ns=8.68``. The
twelve runs take about 40 s together on the RTL, as the sign-off bench check
measures them on a machine shared with other runs: 37.8 s and 42.0 s in two
runs with the tests on clean channels, reads in flight, resets against ring
transfers and overflows in flight, where the same check gave 38.3 s on the
stimulus before them.
Sign-off asks for 40 s at most, because its gate-level and mutation checks
repeat the runs, so a longer test must save its time elsewhere.

Power virus
-----------

Sign-off takes power over the workload's virus window. Four more stimuli
that could draw more were written and measured with sign-off's own power
check at both levels. They are not bench runs, because the bench holds
sign-off's limit of twelve runs, and ``python3 tests/cases/gen_cases.py
NAME`` writes them.

=================== ===========================================================
Case                Stimulus in its window
=================== ===========================================================
``virus_outer``     the workload's full-rate traffic on the outer points only,
                    with channels that take the whole sample range at random
                    phases
``virus_ring``      the same, with ring frames back to back through the window:
                    writes of the slices' gain factors with the values they
                    hold, and reads of the slices' settings and counters and of
                    the top's noise averages
``virus_slot_edge`` the same traffic through slot 0, one word index every 33
                    cycles, then the window at full rate over the last 100
                    words of slot 0, the pilots of slot 1 and its first 100
                    words, so that every user is seeded again inside it
``virus_llr_busy``  the same traffic, with the window bounded by one idle cycle
                    of stream 7 before it and of stream 6 after it, so that the
                    lanes, the SRAMs and both LLR streams work in every cycle
                    of it
=================== ===========================================================

The testbench prints the window of every run that has a cycle with every
stream valid, and fails the workload alone when it has none. To measure a
case, give sign-off a configuration of your own that includes the level's
configuration and sets ``workload = "+test=NAME"`` in its ``[power]`` table
(at the top also ``macro_mw.rake_slice``, the slice's power from the same
case). ``virus_llr_busy`` drew the most, and the workload now ends with its
traffic. The figures are in the project's run notes, under Power virus
search.

Random starts
-------------

The sign-off gate-level check runs every test from three random starts and
from all ones. The ``overwrite`` run of the testbench starts from random
values as well, with Verilator's ``+verilator+rand+reset+2
+verilator+seed+9``. In that start the reset synchronizer of slice 0 comes up
at 0, so ``rst_n`` never falls at its output, and a flop behind a closed
clock gate sees no reset. The finger 50 chips behind in slice 0 misses the
seed slot and is left out of every forced read, so its running estimate is
never written until the other fingers stop near the end of the run. It then
contributes with the random value that the reset should have cleared. The
slice now opens every clock gate while it is in reset. Before that change
the run failed from LLR cycle 13,165 on, as did 32 of 150 seeds on the RTL.

A failing input
---------------

The testbench was run once on a copy of the ``latency`` case in which one bit
of one expected LLR word and one bit of one expected ring byte were flipped.
It failed the run with these lines, as it must:

::

  BENCH FAIL ring cycle 38: expected 04, observed 05
  BENCH FAIL LLR cycle 1752 stream 0: expected 221a1bce, observed 221a1bde
  BENCH FAIL 1 LLR and 1 ring errors

Mutation check
--------------

The sign-off mutation check runs the bench runs on mutants of the RTL, in
slice 0 alone in the slice's draw and in every instance in the top's.
Several parts of the stimulus exist only because a mutant once survived: the
ring writes held over the ``rst_n`` reset for an even and an odd number of
``clk_ring`` edges (the odd one in slice 0 at the end of ``clk_reset``), the
paired wrong-stream words of ``pilot_loss`` and the pairs and the lone word
that fill the counter of its slice 0, the meeting reads and writes of
``overwrite``, the burst, the keeper on stream 1 and the final counter reads
of ``idle``, in slice 0 of ``idle`` the burst of finger 1 of user 6, in slice
0 of ``ring_reset`` the high pilot estimates of user 2, in slice 0 of
``four_users`` the lagging finger 2 of user 7 and the led user 5 among eight
users, and in slice 1 of ``dense`` the rejoining finger 5 of user 5. The users
and fingers chosen there matter too, because a mutant often sits in the logic
of one user or finger. Keep them when you change a test.

In run ``mutants-3`` (the stimulus as committed with this section, RTL of
commit 83aa17b), 28 of the 30 mutants drawn over all modules and 19 of the 20
drawn in control logic were caught. The two survivors of the first draw
change no output by the reasoning below, which has not been proved formally;
each also passed all eleven runs when applied by hand:

* ``second_half`` of ``rake_deskew_buffer`` without its reset. The flop then
  takes ``pick_valid`` at every edge, also in reset. ``pick_valid`` is 0 while
  the scheduler is in reset, and in functional mode every ``rst_n`` pulse
  holds the slice in reset over at least one rising edge of ``clk``, so the
  flop is 0 after that edge, as with its reset. In the cycles before that
  edge, every register that the flop drives is held in reset.
* ``read_en`` held at 1 in the collision flag of lane 2. The flag then also
  rises for a write to the last read address in a cycle without a read, and
  the lane word takes the written word in the next cycle. The datapath uses a
  lane word only in cycles S+3 and S+4 of a slot, and those words are loaded
  at the end of cycles with read data, in which the flag is the same as
  without the mutant. In every other cycle the lanes zero the sample.

The third survivor, in the control draw, held the ready flag of user 5 at 0.
Its force count then also runs while the user is ready, so a led user that
waits more than 24 cycles for its turn becomes forced and is picked ahead of
the rotation. A later draw of the slice left it again, together with a
stuck-at-0 of the parity compare of finger 2 of user 7 in its rejoined flag.
That mutant lets the user be read without that finger while the finger has
not yet written the word. The tail of ``four_users`` now covers both (see
Test runs). In the run of this change (``signoff run
signoff/rake_slice.toml --only mutants``, same draw, RTL of commit b7bf3d8),
29 of the 30 mutants over all modules and all 20 in control logic were
caught, both of these by ``four_users``.

``second_half`` without its reset survived that draw as well, and it passes
all twelve runs when applied by hand. The reasoning above also holds in test
mode, where ``rst_n`` reaches the slice without the synchronizer. A reset
pulse without a ``clk`` edge then leaves the flop at 1 after a pick, and the
buffer reads one half word after the release. The lanes sample a lane word
only while a slot is in the datapath, though, and the two reads of every
slot load the lane words before that, so no output changes.

The top's draw on the stimulus of commit 50ae8dd (``signoff run
signoff/rake_top.toml --only mutants``) left two survivors in the scheduler
and one in the status counters:

* ``finger_ahead[45]`` of slice 1 held at 1 in the ``rejoined`` term, so that
  finger 5 of user 5 never counts as rejoined. The only run with that user,
  ``pilot_loss``, never lets it be ready after slot 0, because its finger 4
  is old. The second rejoining user of ``dense`` now catches it.
* ``user_started`` of slice 2 without its reset. It changes no output. The
  flag is read only together with ``user_run``, which has the same reset in
  the same process. The flop without reset can differ only from the
  assertion of a reset up to the first edge with ``rst_n`` high, and
  ``user_run`` is 0 in all that time. At that edge both versions load
  ``user_start``. This holds for a reset pulse of any length, so also in
  test mode.
* The saturation constant of the sequence error counter of slice 0 (0xFEFF
  instead of 0xFFFF after one event at 0xFFFF). The two-event sum saturates
  on its own, so the mutant shows only when the full counter takes a single
  event. The counter cannot be preset, and the two streams give at most two
  events a cycle, so this needs at least 32,769 cycles with events.
  ``pilot_loss`` now sends them as words on the wrong stream in the free
  cycles of slice 0, within its 118,504 cycles, and ends with one such word
  alone before the last read.

On the new stimulus the same draw caught 29 of the 30 mutants over all
modules and 19 of the 20 in control logic, the first of these survivors in
``dense``. With the filled counter of ``pilot_loss`` it caught the third as
well, 20 of the 20 in control logic. The bench time did not change
measurably, because the run kept its length.

On the mended RTL the slice's draw left three more survivors, in lines that
the mends changed: ``xfer_write`` of the ring node inverted at every
``clk_ring`` edge without a transfer start, the saturation check of lane 3's
in-phase update for ``G`` from 128 on, and bit 9 of the overflow limit of a
finger that is ahead on stream 0. The held write of ``clk_reset``, the high
estimates of ``ring_reset`` and the burst in slice 0 of ``idle`` catch them,
and the slice's draw now catches 29 of 30 and 20 of 20. The top's draw keeps
two survivors, ``user_started`` as above and the last step of the
finger-state lookup, held at 0 in its OR with the bits before it. The lookup
ORs the states of the fingers whose select bit is set. The select is a
register that is cleared by reset and loaded at every edge from a decoder of
the word's user and finger, which sets at most one of its 32 bits. When the
last bit is set no earlier bit is, so the term that the mutant holds at 0 is
0 already, and no input can show it. The figures and the full argument are
in the run record Mutants of the first passing testbench, section Survivors
of the mended RTL.

Four-state reset simulation
---------------------------

``tests/xsim/run.sh`` runs ``rake_top`` in Icarus Verilog 13 with the PDK's
models of the SRAMs and the clock gate. Every input is held at a known value
while both resets are asserted. After the release the run lasts 700 ``clk``
cycles, with one ring setting and a few stream words. From the second edge
after each reset's release, every control output must be 0 or 1: the top's
``llr_valid`` and ``ring_out_valid``, the ``cmb_phase`` register, and each
slice's ``cmb_valid``, ``cmb_idle`` and ``ring_out_valid``, 43 bits in all.
Data buses are printed but not judged. Icarus 12 is refused, because its
clock gate model keeps the gated clock unknown. The run takes about 10 s
and is part of CI. It was seen to fail on a copy of ``rake_top.sv`` whose
``cmb_phase`` register had lost its reset (3 outputs unknown).

LLR placement check
-------------------

``model/llr_placement.py`` is the placement generator of the Interface
specification (LLR placement), written from that section and the sections
it rests on, with ``D`` = 0. It reads a case's ``stim.hex`` for the headers
and ``rst_n``, and its ``ring.hex`` for the finger map notices, and labels
every LLR word with its slice, user, code, symbol and slot.
``tests/placement/check.py`` runs it beside the reference model on
``workload``, ``dense``, ``overwrite``, ``pilot_loss``, ``slot_boundary`` and
``idle`` and compares every
word's cycle, stream, slice, user, code, symbol and slot parity with the pick
that the model records for it. It also holds the model's LLR words to
``llr.hex``, so the chain to the testbench is closed. It fails on a count or
field that differs, a lost or unplaced slice, an ``llr_valid`` that the
generator does not expect, a map write whose frame comes back busy, a missing
case file and a crash. ``make placement`` runs it in CI in about 28 s. With
``--broken-schedule`` the reference skips a user in its round robin, and the
check fails four of the six cases (run record, LLR placement check).

Scan shift simulation
---------------------

``scripts/scan_shift/scan_shift.py`` traces every chain of a gate-level
netlist back from its ``scan_out`` port, through buffers, the lockup latch
and, at the top, the slices' netlists. It fails on a cut or branching
chain, a chain that changes clock without a lockup latch, or a flop that is
on no chain. It then builds cell models from the typical Liberty file with
Yosys, shifts a random pattern twice as long as the longest chain through
all chains at once in Verilator with ``test_mode`` and ``scan_en`` at 1,
and compares each ``scan_out`` bit with the pattern delayed by the traced
length. The simulation is two-state and without delays, and the resets stay
released. CI runs it on the placed slice (about 75 s). It was seen to fail
on a netlist with one scan input moved to another net (chain 2 broken after
1,033 of 2,066 cells).

Checks across the levels
------------------------

Sign-off judges each level alone, so scripts of the project cover what
spans both levels or what the command does not measure. ``make signoff``
runs the first five after the two sign-off runs (``scripts/signoff.sh``), and
CI runs the placement check (``make placement``).

================================== =====================================================
Script                             What it checks
================================== =====================================================
``scripts/flat/timing.tcl``        Both final netlists linked flat in OpenSTA, with the
                                   top's SPEF and the slice's SPEF at each slice's path,
                                   in each mode at the slow and fast corners, under the
                                   top's SDC and each slice's own exceptions carried
                                   onto every instance. It fails on negative setup or
                                   hold slack, on a loaded net without parasitics, on
                                   an exception that matches nothing, and on a missing
                                   file.
``scripts/scan_shift/``            Every chain of the stitched final netlists followed
chain_domains.py``                 from ``scan_in`` to ``scan_out``, each cell's clock
                                   traced to ``clk`` or ``clk_ring``. It fails on a hop
                                   that a shift-mode hold exemption covers, on a change
                                   of clock without a lockup latch open while the
                                   launching clock is low, and on a cut, branching or
                                   looping chain.
``scripts/flat/clock_window.tcl``  Every ``clk`` register and SRAM clock pin of the
                                   flat design at the slow corner, without variation
                                   derates, must see the clock between 4.5 and 5.1 ns.
``scripts/ir_sum.py``              For each slice instance and supply net, the top's
                                   drop at the slice's supply pins plus the slice's own
                                   worst drop must stay within 1.6% of 1.2 V, and plus
                                   its drop at the SRAMs' supply pins within 1.2%.
``scripts/check_utilization.tcl``  The slice's standard-cell utilization of the core
                                   less the SRAMs must be 52% within 2 points.
``tests/placement/check.py``       The placement generator's label of every LLR word
                                   must equal the reference model's pick for it, in
                                   cycle, stream, slice, user, code, symbol and slot
                                   parity, and the model's words must equal
                                   ``llr.hex``.
================================== =====================================================

The flat scripts and the IR sum need the top's sign-off outputs, which the
first pass did not reach, so none of them has run on the design yet. The
flat timing script was run without the top's netlist and stopped with
``build/signoff/rake_top/layout/final.v does not exist`` (exit 1). The IR
sum was run on the slice's real voltage files with a hand-made top file that
puts 1.25% of drop at every slice's pins. It reported the rails within
1.6% (1.319% on VDD) and the SRAM pins over 1.2% (1.253%) and exited 1, and
without the top's VSS file it stopped on the missing file. The utilization
check passes the placed slice (51.1%) and fails the routed one (54.4%).
