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
