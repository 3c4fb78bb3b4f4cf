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
