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
