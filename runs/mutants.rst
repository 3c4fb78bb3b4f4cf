Mutants of the first passing testbench
======================================

The first mutant run on the RTL (commit 9e24d45, ``signoff run
signoff/rake_top.toml --only coverage,mutants``) caught too few mutants:

::

  PASS  coverage     3 of 3 items passed, 45 s
  FAIL  mutants      1 of 2 items passed, 529 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Cause
-----

The survivors showed what the stimulus never did. Idle stream cycles carried
zero data, so a slice that accepted words without ``sym_valid`` saw only
dropped words of user 0, finger 0. Sequence errors, words of an unsynced
finger, a start by a stream-1 pilot and a clock reset with words arriving
before the next pilot each happened in one slice only, and the mutants fell
in the others. No test used an estimate after a reset before its finger's
first seeded slot, and the LLR units never saw a saturated noise sample.

Fix
---

The generator now drives random data on every stream that is not valid,
gives every slice the error, start and reset scenarios, lets fingers miss the
first word of a slot after a reset, and adds noisy users and full-range
scales. No RTL, model or testbench code changed.

======================== ============= ==============
Figure                   Before        After
======================== ============= ==============
Mutants, all modules     24 of 30      30 of 30
Mutants, control logic   16 of 20      19 of 20
Lines covered            not measured  99.73%
Branches covered         not measured  98.63%
Bench cycles, 11 runs    410,639       326,809
======================== ============= ==============

The one survivor in control logic is a stuck-at-0 on the sync bit of the
finger-state lookup in ``rtl/rake_finger_state.sv``. The lookup ORs the
states of the selected finger, and its select is one-hot or zero, so the
previous term of the OR is always 0 when a select bit is set. No input can
show the mutant, but the tool's proof did not finish, so it stays a survivor.

Survivors of the slice draw
---------------------------

The slice's own draw (``signoff run signoff/rake_slice.toml --only mutants``,
RTL of commit b7bf3d8) passed both bars but left three survivors:

::

  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
  note: survivor 2 (all): rtl/rake_deskew_buffer.sv:23: u_deskew.second_half is never reset
  note: survivor 26 (all): rtl/rake_scheduler.sv:107: u_scheduler.g_ready[7].g_finger[2].same_slot
        stuck at 0 in '!same_slot', in the logic of u_scheduler.rejoined
  note: survivor 96 (control): rtl/rake_scheduler.sv:137: 'active_map[u] != 8'd0' stuck at 0,
        in the logic of u_scheduler.ready

Cause
~~~~~

Mutant 26 counts finger 2 of user 7 as rejoined whenever it is live and not
ahead, also in the user's own slot. The user is then ready before that finger
has written the word being read, and it is read without the finger. No run
made user 7 of slice 0 wait for finger 2, which goes first on its stream in
the paced runs.

Mutant 96 sits in user 5, as the sign-off's mutated netlist shows (the
compare reads the sixth active map register, whose bit 5 another mutant
names as ``active_map[45]``). It holds the user's ready flag at 0, which only
the force count reads. The count then runs while the user is led, ready or
not, so a led user that waits more than 24 cycles for its turn is forced and
picked ahead of the rotation. A ready user waits that long only when most of
the eight users of its slice compete for the reader, and no run had a led
user among them.

Mutant 2 changes no output. The argument is in Verification, section
Mutation check, and it also covers test mode.

Fix
~~~

The ``four_users`` run gets a tail in slice 0, after its 160 paced words and
without changing them (the expected LLR words and ring bytes of that part are
the same as before). User 7 reads 12 more words at one index every 32 cycles,
with finger 2 sending each word 12 cycles after the other fingers. Then users
1, 3, 4 and 6 join with fingers 0 and 2, and all eight users compete for the
reader for 16 rounds of 32 cycles. User 5 gets each index just in time
together with word ``n+30`` of its finger 1, which leads it while it waits.
The generator checks in the model's result that every read of user 7 comes
after finger 2's word and has all fingers, that user 5 is led and ready for
more than 24 cycles before 13 of its 16 index steps (at least 4 are
required), and that slice 0 has no forced read and no missing finger. Both
new checks were seen to fail on a bad input, the model with finger 2 of
user 7 counted as rejoined in its own slot and with the ready flag of user 5
held at 0. The RTL, the model and the testbench are unchanged.

Each mutant was also made by hand in a copy of ``rtl/`` under ``build/``,
with slice 0 alone given renamed copies of ``rake_slice`` and of the mutated
module, as the draw mutates only that instance. The testbench was built with
Verilator 5.046 (``--binary --timing``) on each copy and on the real RTL, and
every run of ``design.json`` was run with ``+period_ns=8.68``:

============================ ============ ============= ==============
Run                          Mutant 2     Mutant 26     Mutant 96
============================ ============ ============= ==============
``four_users``, mutated RTL  BENCH PASS   37 LLR errors 221 LLR errors
Other 11 runs, mutated RTL   BENCH PASS   BENCH PASS    BENCH PASS
All 12 runs, real RTL        BENCH PASS   BENCH PASS    BENCH PASS
============================ ============ ============= ==============

The first lines of the failing runs:

::

  mutant 26: BENCH FAIL LLR cycle 5253 stream 0: expected 16e5e95f, observed 0e100dee
  mutant 96: BENCH FAIL LLR cycle 6191 stream 0: expected ea9fe596, observed 03030303

The same draw on the new stimulus (``signoff run signoff/rake_slice.toml
--only mutants``, 880 s) caught both mutants in ``four_users``:

::

  PASS  mutants      2 of 2 items passed, 880 s
        96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
        100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
        note: survivor 2 (all): rtl/rake_deskew_buffer.sv:23: u_deskew.second_half is never reset

======================== ============ ============
Figure                   Before       After
======================== ============ ============
Mutants, all modules     28 of 30     29 of 30
Mutants, control logic   19 of 20     20 of 20
``four_users`` cycles    5,251        6,629
LLR words checked there  5,120        5,428
======================== ============ ============

The sign-off bench check passes all twelve runs on the RTL with the new
stimulus (26.3 s of simulation, 57.604 Msym/s, latency 26 cycles). Coverage,
gate-level simulation and the top's mutant draw were not run on this change,
and mutant 2 has no formal proof.

Survivors of the top's draw
---------------------------

The top's draw (``signoff run signoff/rake_top.toml --only mutants``) places
its mutants in every instance, so unlike the slice's draw it reaches the
users and fingers of slices 1 to 3. Run on the stimulus and RTL of commit
50ae8dd, it passed both bars and left three survivors:

::

  PASS  mutants      2 of 2 items passed, 657 s
        pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
        pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
        note: survivor 1 (all): rtl/rake_scheduler.sv:107: u_slice_1.u_finger_state.finger_ahead[45]
              stuck at 1 in '!finger_ahead[I]', in the logic of u_slice_1.u_scheduler.rejoined
        note: survivor 27 (all): rtl/rake_scheduler.sv:239: u_slice_2.u_scheduler.user_started is never reset
        note: survivor 104 (control): rtl/rake_slice_regs.sv:39: bit 8 of a constant inverted in
              '(count == 16'hFFFF) ? 16'hFFFF : count + 16'd1', in the logic of u_slice_0.u_regs.sequence_total

Cause
~~~~~

The scheduler numbers finger ``f`` of user ``u`` as ``8u+f``, so bit 45 of
``finger_ahead`` is finger 5 of user 5. Mutant 1 never counts that finger as
rejoined. It shows only when finger 5 of user 5 in slice 1 rejoins at its
pilot of the next slot while the user still reads, and the other fingers
keep the user ready. The mutated user is then not ready, is forced 24 cycles
after it is led, and is read without the fingers whose words have not come
yet. Only ``pilot_loss`` runs user 5 in slice 1. Its finger 5 loses a word in
slot 1 and rejoins at the pilot of slot 2, but finger 4 stopped in slot 0 and
is old from the move to slot 1 on, so the user is never ready in slots 1 and
2 and every one of its reads is forced with or without the mutant. The
rejoining leader of ``dense`` in slice 1 is finger 0 of user 0.

Mutant 27 changes no output. Without its reset, ``user_started`` takes
``user_start`` at every edge, also in reset. The flag is read only in
``eligible``, together with ``user_run``, which is cleared by the same reset
in the same process. The two versions of the flag can differ only from a
reset's assertion up to the first edge with ``rst_n`` high, and in all that
time ``user_run`` is 0, so no user is eligible. At that edge both load
``user_start``. The argument needs no minimum pulse length, so it also holds
in test mode, where ``rst_n`` reaches the slice without the synchronizer. The
tool's proof did not finish, so the mutant stays a survivor.

Mutant 104 saturates the sequence error counter of slice 0 at 0xFEFF instead
of 0xFFFF after a single event at 0xFFFF. A run would need 65,535 sequence
errors in one slice before a read to show it. The same survivor is named in
Long paths shortened in the RTL. It is not answered by this change.

Fix
~~~

The ``dense`` run gets a second rejoining user in slice 1. User 5 runs
through slot 0 and into slot 1 as user 0 does, 12 cycles after it, with its
finger 5 40 chips ahead of the others. That finger loses word 1780 and
rejoins at its pilot of slot 1 while the user still reads slot 0. The
12-cycle offset keeps the picks of the two users in different phase cycles.
With 8 cycles they met, user 0 was read 2 cycles later, and its leader,
about 32 words ahead of the reads, overflowed from word 84 on. Every other user of
the run, user 0 of slice 1 included, keeps its reads, and only the streams of
slice 1 change.

The generator checks in the model's result that, after each leader's pilot
of slot 1, its user reads slot 0 at least 60 more times, each time ready and
without the leader (124 reads for each user). The check was seen to fail
on a copy of the model that never counts finger 5 of user 5 in slice 1 as
rejoined. That model forced 124 more reads in slice 1, counted 13 overflows
and changed 308 expected LLR words. The RTL, the model and the testbench are
unchanged.

The draw's own bench, built with every mutant behind ``+signoff_mutant``,
was run on the new ``dense`` case for the two scheduler survivors:

::

  mutant 1:  BENCH FAIL LLR cycle 42770 stream 0: expected 231de07f, none seen
  mutant 27: BENCH PASS

The same draw on the new stimulus (``signoff run signoff/rake_top.toml
--only mutants``, 587 s) caught mutant 1 in ``dense``, and no other verdict
changed:

::

  PASS  mutants      2 of 2 items passed, 587 s
        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
        95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
        note: survivor 27 (all): rtl/rake_scheduler.sv:239: u_slice_2.u_scheduler.user_started is never reset
        note: survivor 104 (control): rtl/rake_slice_regs.sv:39: bit 8 of a constant inverted in
              '(count == 16'hFFFF) ? 16'hFFFF : count + 16'd1', in the logic of u_slice_0.u_regs.sequence_total

============================== ============ ============
Figure                         Before       After
============================== ============ ============
Top's draw, all modules        28 of 30     29 of 30
Top's draw, control logic      19 of 20     19 of 20
``dense`` cycles               49,143       49,155
LLR words checked there        7,724        11,668
``dense`` in the draw's bench  3.55 s       3.86 s
Twelve runs in the draw's      27.7 s       28.8 s
bench
============================== ============ ============

The design, bench and coverage checks pass on both levels with the new
stimulus (``--only design,bench,coverage``). The bench check took 34.2 s at
the top and 38.5 s at the slice, each with its Verilator build, on a machine
busy with other runs (load about 9). The twelve runs themselves took 19.3 s
and 18.0 s, with 57.604 Msym/s and a latency of 26 cycles. Coverage is 99.74%
of lines and 98.71% of branches at the top, and 100% and 98.73% at the slice.
The slice's draw (``signoff run signoff/rake_slice.toml --only mutants``)
gives what it gave before, since slice 0 has the same stimulus:

::

  PASS  mutants      2 of 2 items passed, 246 s
        pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
        pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
        note: survivor 2 (all): rtl/rake_deskew_buffer.sv:23: u_deskew.second_half is never reset

Only ``dense`` changed among the written cases, and its other checks still
hold. The gate-level simulation was not run on this change, because this
build has no final netlists. Mutant 27 has no formal proof, and mutant 104
still needs a run with 65,535 sequence errors in one slice.

The sequence error counter at full scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 104 changes only the one-event sum of ``count_up`` at 0xFFFF. The
two-event sum has its own saturation (``count >= 16'hFFFE``), so a cycle
with two events at 0xFFFE or 0xFFFF still gives 0xFFFF. The mutant shows
only when the sequence error counter of slice 0 is full and takes exactly
one event in a cycle. The counter cannot be preset, because address 0x10 is
read-only on the ring. A read leaves it as it is, and only ``rst_n`` clears
it. Each of the slice's two streams gives at most one sequence error a
cycle, a word on the wrong stream or a bad word of a finger in sync. Filling
the counter takes 65,535 events and showing the mutant one more alone, so at
least 32,769 cycles with events are needed before a read.

A word on the wrong stream changes nothing in the slice except this counter.
It is not accepted, selects no finger and does not keep its user running,
in the RTL as in the model. Such words can therefore go into any cycle in
which a stream of slice 0 is free. ``pilot_loss`` is the longest run
(118,504 cycles), and its slice 0 has one user, whose eight fingers at real
chip timing leave most cycles of the two streams free. The counter can be
filled there without a thirteenth run and without lengthening the run.

The generator adds these words to ``pilot_loss`` after every other word of
the run is placed, so no other word moves. From chip 300 of slot 1 on,
after the second counter read, the first 32,747 cycles in which both
streams of slice 0 are free get a word on the wrong stream on each of them
(cycles 47,137 to 85,660). With the 42 other sequence errors of the slice,
the counter is full after the last pair. One more such word comes alone in
cycle 117,479, the last free cycle at least 100 cycles before the ``clk``
side carries out the last read of the counter. The words are symbol words
of fingers 0 and 2 of user 1, each sent on the stream of the other.

The generator now records every sequence error of the model with its cycle
and the count that it found. It checks that every counter equals the
slice's sequence errors limited to 0xFFFF, and that the last sequence error
of slice 0 comes alone in its cycle, finds 0xFFFF and comes before the last
read, which returns 0xFFFF. The new check was seen to fail on a copy of the
generator that sends one pair fewer, where the lone word found 0xFFFE. The
RTL, the model and the testbench are unchanged.

Of the written cases only ``stim.hex`` and ``ring_out.hex`` of
``pilot_loss`` changed. The expected LLR words are the same, and of the ring
bytes only those of the last read of slice 0's counter differ (0x002A
before, 0xFFFF now). The draw's own bench, run on the new case:

::

  mutant 104: BENCH FAIL ring cycle 20447: expected ff, observed 00
  no mutant:  BENCH PASS

The mutated counter reads 0xFF00, not 0xFEFF. Replaying the model's events
through both sums shows why: the first word of slot 2 of finger 4, whose
pilot was lost, also comes alone at full scale (cycle 115,337), and the
lone word then raises 0xFEFF to 0xFF00.

The top's draw on the new stimulus (``signoff run signoff/rake_top.toml
--only mutants``, 507 s) caught mutant 104 in ``pilot_loss``:

::

  PASS  mutants      2 of 2 items passed, 507 s
        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
        100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
        note: survivor 27 (all): rtl/rake_scheduler.sv:239: u_slice_2.u_scheduler.user_started is never reset

No other verdict in ``mutants.csv`` changed. For 17 caught mutants the run
named as the one that caught them is ``few_users`` where it was ``latency``.
Neither case changed.

The bench time was measured on the same machine beside other runs (load 6
to 16), alternating the old and the new cases:

==================================== ================ ================
Figure                               Before           After
==================================== ================ ================
Top's draw, all modules              29 of 30         29 of 30
Top's draw, control logic            19 of 20         20 of 20
``pilot_loss`` cycles                118,504          118,504
Sequence errors in slice 0           42               65,537
Last read of that counter            0x002A           0xFFFF
``pilot_loss``, sign-off bench       5.15 to 7.40 s   5.30 to 5.94 s
``pilot_loss``, draw's bench         9.47 to 11.84 s  9.75 to 11.33 s
``pilot_loss``, gate level           19.56 to 19.60 s 18.06 to 21.75 s
Twelve runs, sign-off bench          17.3 and 18.1 s  16.5 and 18.9 s
Branches covered, top                98.71%           99.35%
Branches covered, slice              98.73%           99.58%
==================================== ================ ================

The added words do not measurably change the simulation time, at RTL or at
gate level. The gate-level figure comes from the bench of the slice's
``gatesim`` check, built on a synthesized netlist of the slice (51,975 cells)
at commit 6e5f9a3's RTL. The new branches are the two saturation arms of
``count_up`` (``rtl/rake_slice_regs.sv``, lines 39 and 40).

The design, bench and coverage checks pass on both levels with the new
stimulus (``--only design,bench,coverage``). The bench check took 34 s at
the top and 33 s at the slice, each with its Verilator build, and the twelve
runs themselves 15.0 s and 15.5 s, with 57.604 Msym/s and a latency of 26
cycles. Lines covered stay at 99.74% at the top and 100% at the slice. The
slice's ``gatesim`` check passed every run on the synthesized netlist from
its three random starts and from all ones, and failed only on the missing
final netlist (``files.odb: there is no file build/rake_slice/final.odb``).
The top's ``gatesim`` check could not run, because this build has no views
of the slice. The slice's own draw, which has no mutant in the saturation
constants, gave the same verdicts as before (``signoff run
signoff/rake_slice.toml --only mutants``, 289 s):

::

  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
  note: survivor 2 (all): rtl/rake_deskew_buffer.sv:23: u_deskew.second_half is never reset

There too, only the run named for some caught mutants (25 of them) moved
from ``latency`` to ``few_users``. Mutant 27 still has no formal proof.

Survivors of the mended RTL
---------------------------

The RTL mends (run record Mends of six RTL faults) changed the ring node,
the estimate update and the overflow rule. On the mended RTL with the
stimulus of ``fb69b00`` (run ``y-rtl``), the slice's draw passed its bar by
one mutant, and the top's draw left the two survivors that it had before:

::

  pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
  note: survivor 13 (all): rtl/rake_ring_node.sv:166: u_ring_node.xfer_write inverted in
        'if (start_write || start_read) begin', in the logic of u_ring_node.xfer_write
  note: survivor 19 (all): rtl/rake_update.sv:186: u_datapath.g_update[3].u_update.total_shift[1]
        inverted as the condition of 'end else if (total_shift[1]) begin', in the logic of
        u_datapath.g_update[3].u_update.spill_i
  note: survivor 25 (all): rtl/rake_finger_state.sv:151: bit 9 of 'far_limit[word_user[s]]' inverted,
        in the logic of u_finger_state.g_stream[0].far (Yosys's $bmux, pin Y, bit 9 of 11)

The other survivors are ``second_half`` without its reset (3, slice's
draw) and ``user_started`` without its reset in slice 2 (28, top's draw),
both argued above, and the stuck-at-0 term of the finger-state lookup (98,
top's draw), whose argument is given in full below.

Cause
~~~~~

Mutant 13 inverts ``xfer_write`` at every ``clk_ring`` edge that starts no
transfer. The ``clk`` side takes the direction 2 or 3 ``clk`` cycles after
the request, before the next ``clk_ring`` edge, and the ring side fills its
read buffer at the third edge after the start, after two inversions. A
transfer shows the mutant only when the ``clk`` side carries it out an odd
number of edges after the request, and that needs a request held over a
``rst_n`` reset. The first such write of ``clk_reset`` is held for two edges
and goes to slice 1, which the slice's draw does not mutate. The second was
meant to be held for an odd number, but since the node refuses frames while
``rst_n`` is low (``1124ee2``), it comes back busy and is taken after the
release.

Mutant 19 inverts the select of the middle shift for the saturation flag of
the in-phase update in lane 3. For ``G`` from 64 to 127 the flag then checks
3 top bits instead of 4. That cannot show, because at this shift the update
never leaves 12 bits: the step scales ``h`` by at most 15/16 in size and adds
at most 96. For ``G`` from 128 on the flag checks 4 bits instead of 3, so
every in-phase update outside -1,024 to 1,023 saturates to 2047 or -2048.
The settled estimate is ``256 a / G`` for ``a`` sample units a constellation
unit, which is at most about 60 for ``G`` from 128 on with 8-bit samples.
Only a pilot far above it gives such an update. Slice 0's users had ``G`` of
85 at most in every run, and no lane 3 in any slice made such an update with
``G`` from 128 on.

Mutant 25 inverts bit 9 of the overflow limit of a finger that is ahead, on
stream 0. The limit is ``ridx - 1888`` and counts only while ``ridx`` is
1888 or more, because below that every write of a finger that is ahead
overflows. The mutant raises it by 512, so an overflow of a finger on stream
0 that is ahead is not counted in the last 32 read indices of a slot (outside
the in-flight case, which has its own limit). Replaying every case through
the model showed that the only such overflows came from finger 3 of user 7
of slice 1 in ``idle``, on stream 1 (37 of them).

Fix
~~~

Three runs get stimulus in slice 0, and each checks in the model's result
that it shows what the stimulus is for:

* ``clk_reset`` ends with a gain write of 0x5A to user 2 of slice 0 whose
  request rises 1.2 ns before ``rst_n`` falls for 4 cycles. The generator
  chooses the length so that the ``clk`` side carries the write out an odd
  number of ``clk_ring`` edges after the request (here 1). The frame must
  come back done, and a later read must return 0x5A. Only lines are added at
  the end of the run.
* ``ring_reset`` runs user 2 of slice 0 beside the final scale test of slice
  2, with ``G`` of 200, scale 0x0040 and 24 words every 16 cycles. Its
  fingers 3 and 7, which share lane 3, take pilots with an in-phase estimate
  of 1,800, and the other fingers take their channels. Lane 3 must update at
  least 8 in-phase estimates to values outside -1,024 to 1,023, none of them
  saturated. The model gives 10, from 1,073 to 1,627. The five added ring
  writes start the slice 2 test later, and its check still holds.
* ``idle`` gives finger 1 of user 6 of slice 0, on stream 0, the burst of
  finger 3 of user 7 of slice 1: its last 31 words of slot 0, its pilot and
  40 words of slot 1 as fast as its stream allows. That finger must overflow
  at least 8 times while it is ahead and its user reads index 1,888 or later,
  and the final counter read must count them. The model gives 35 (``ridx``
  1,893 to 1,897), and the read returns 0x0023. Slice 0 now also counts 46
  forced reads and 46 missing fingers, as slice 1 does. Only stream 0 changes,
  in cycles 72,906 to 75,455.

Each new check was seen to fail on a copy of the generator: with ``rst_n``
falling 2 cycles before the request (the frame came back busy), with a
pilot estimate of 900 (no update outside the range) and without the burst
(no overflow). The generator's probe now also records the model's overflows
and estimate updates. The RTL, the model and the testbench are unchanged.

Each mutant was made by hand in a copy of ``rtl/`` outside the repository,
with slice 0 alone given renamed copies of ``rake_slice`` and of the mutated
module (for mutant 19 lane 3 alone), and the testbench was built with
Verilator 5.046 on each copy and on the real RTL. The draw's own bench, built
on its mutated netlist, was run with ``+signoff_mutant`` on the same cases.
Both gave the same verdicts:

============================ ============= ============== =============
Run                          Mutant 13     Mutant 19      Mutant 25
============================ ============= ============== =============
Its run, old case            BENCH PASS    BENCH PASS     BENCH PASS
Its run, new case            4 ring errors 47 LLR errors  1 ring error
Other 11 runs, new cases     BENCH PASS    BENCH PASS     BENCH PASS
============================ ============= ============== =============

Its run is ``clk_reset``, ``ring_reset`` and ``idle`` in turn. Every run of
the real RTL, and of the draw's bench with no mutant, passed on the new
cases. The first lines of the failing runs:

::

  mutant 13: BENCH FAIL ring cycle 1913: expected 82, observed 84
  mutant 19: BENCH FAIL LLR cycle 9295 stream 0: expected 7f007f01, observed 7f027f01
  mutant 25: BENCH FAIL ring cycle 14152: expected 23, observed 00

With mutant 13 the ``clk`` side carried the write out as a read. The read
that follows then found its address in the read buffer and came back done
with 0x0040 at its first frame, where it should come back busy and return
0x005A at its second.

Both draws on the new stimulus (``signoff run -j 4 signoff/rake_slice.toml
--only mutants``, 463 s, and the same for ``rake_top.toml``, 710 s):

::

  slice: pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
         pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
         note: survivor 3 (all): rtl/rake_deskew_buffer.sv:23: u_deskew.second_half is never reset
  top:   pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
         pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
         note: survivor 28 (all): rtl/rake_scheduler.sv:239: u_slice_2.u_scheduler.user_started is never reset
         note: survivor 98 (control): rtl/rake_finger_state.sv:117: the value after 'if (select[j]) begin'
               stuck at 0 in 'cur_sync | finger_sync[finger_of(s, j)]', in the logic of
               u_slice_0.u_finger_state.g_stream[0].cur_sync

Both draws chose the same mutants as in ``y-rtl``. Mutants 13, 19 and 25
were caught by ``clk_reset``, ``ring_reset`` and ``idle``, and no other
verdict changed. For 23 caught mutants of the slice's draw and 16 of the
top's, the run named as the one that caught them moved from ``latency`` to
``few_users``, as it did before.

============================== =============== ===============
Figure                         Before          After
============================== =============== ===============
Slice's draw, all modules      26 of 30        29 of 30
Slice's draw, control logic    20 of 20        20 of 20
Top's draw, all modules        29 of 30        29 of 30
Top's draw, control logic      19 of 20        19 of 20
``clk_reset`` cycles           10,687          11,136
``ring_reset`` cycles          9,778           9,928
``idle`` cycles                82,357          82,357
Cycles of the twelve runs      389,168         389,767
Top's bench check              40.7 and 46.1 s 43.5 and 46.0 s
Twelve runs in that check      34.6 and 36.4 s 31.6 and 42.6 s
Lines covered, top and slice   99.75%, 100%    99.75%, 100%
Branches covered, top, slice   99.40%, 99.62%  99.40%, 99.62%
============================== =============== ===============

The bench times come from ``signoff run -j 4 signoff/rake_top.toml --only
bench``, alternating a copy of the previous commit with this one, on a
machine with a load of 14 to 16. The runs grew by 599 cycles (0.15%), and the
difference is lost in that spread. The bench check stays above the 40 s that
sign-off asks for on such a machine, as it was before.

The design, bench and coverage checks pass on both levels with the new
stimulus (``--only design,bench,coverage``), with 57.604 Msym/s and a latency
of 26 cycles. There the bench check took 82.2 s at the top and 78.2 s at the
slice, beside the coverage build, and the twelve runs 36.1 s and 34.7 s.
Coverage is the same as before. The gate-level simulation was not run on
this change.

The finger-state lookup
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 98 of the top's draw changes no output. The lookup of
``g_stream[0]`` in ``rtl/rake_finger_state.sv`` walks the 32 select bits in
order and ORs the state of each selected finger into ``cur_sync``. In the
mutated netlist the mutant sits in the last step. With ``select[31]`` set,
the new value is ``finger_sync[61]`` (finger 5 of user 7) ORed with the value
left by bits 0 to 30, and the mutant holds that term at 0. It can change
``cur_sync`` only in a cycle in which bit 31 and an earlier bit are both set.

``word_select`` never has two bits set. It is a register of ``rake_input``,
cleared by the slice's ``rst_n`` and loaded at every ``clk`` edge from
``select_next``. Bit ``j`` of stream ``s`` of that decoder is ``sym_valid[s]``
and finger bit 1 equal to ``s`` and ``{user, finger[2], finger[0]}`` equal to
``j``, and one 5-bit value equals at most one of the 32 constants. So after a
reset or an edge at most one bit is set. With bit 31 set, bits 0 to 30 are 0,
the earlier steps leave ``cur_sync`` at its start value of 0, and the held
term is 0 with or without the mutant.

The reasoning needs no input sequence and no minimum pulse length, so it
also holds in test mode, where ``rst_n`` reaches the slice without the
synchronizer. Before the first reset the register may hold any value (the
draw's runs start from all ones), but ``rst_n`` is low from the first line,
before the first ``clk`` edge, so nothing is taken into any register from
that time, and the testbench judges no output before the reset. In the
netlist a scan shift can load any pattern into the register, but the RTL that
the draw mutates has no scan path. The tool's proof gave no verdict (its log
for this mutant is empty), so the mutant stays a survivor.

Mutants 3, 28 and 98 have no formal proof. The pending row for the slice's
survivors and the README's figures still give the draws of ``y-rtl``.
