Long paths shortened in the RTL
===============================

Runs ``ci-flow`` (commit 13ae003) and ``slice-outline`` left the slice's
worst paths in the scheduler and the top's in the LLR unit's scale multiply:

::

  Startpoint: u_finger_state.far_limit[12]_reg
  Endpoint: u_deskew.read_addr[0]_reg               29 stages   -3.12 ns
  Startpoint: u_llr_0.stage2_booth_two[1]_reg
  Endpoint: u_llr_0.stage3_product_low[27]_reg      34 stages   -1.05 ns

In the slice the path ran from the overflow limits through the readiness
compare of 8 users by 8 fingers, the lead and force terms and the round-robin
pick to the read address, the users' wait counters and the status counters.
The decision of the slicer also fanned out to all four update units before
the ``G*h*D`` product.

Fix
---

No cycle at a port or in a register read changed. The scheduler registers,
for each finger, whether it has the word being read if it is left alone and
if it is written, and selects between them with the late write and sync
flags. The lead margin moved to the count side, the slot's pair, seed and
first bits are decoded after the slot register, and the status counters keep
registered plus-one values. The slicer decides the outer level from the sign
of a carry-save sum and keeps one decision register for each update unit.
The LLR unit compresses its Booth rows with carry-save adders in ``t+2`` and
adds them in ``t+3``, in front of the saturation. Every step passed all eleven
bench runs, and the final RTL passed coverage and mutants.

Run ``final`` (commit d6f24b5, flow of commit 2bc9e1f, 8 threads):

::

  synth: rake_slice 51820 cells (866558 um2), 51811 without buffers (866493 um2), 8264 flops
  timing: global placement wns 0.664 ns tns 0.000 ns
  timing: detailed placement wns 0.253 ns tns 0.000 ns
  utilization: placement 60802 cells, 1056603 um2 of 2074269 um2, 50.9%
  congestion: routing usage 33.01%, overflow 0

=============================== ============== ==============
Figure                          slice-outline  final
=============================== ============== ==============
Slice WNS, placed               -0.770 ns      +0.253 ns
Slice TNS, placed               -34.7 ns       0
Slice cells, synthesis          48,821         51,820
Slice cells, placed             59,926         60,802
Slice outline                   2,922 x 896    2,969 x 911
Top WNS, placed                 -1.05 ns       -0.047 ns
Top TNS, placed                 -8.5 ns        -0.047 ns
=============================== ============== ==============

The top's last miss runs from the band register of an LLR unit to the first
squares of its slicer errors (``u_llr_0.band_word`` to
``g_square[1].upper``); two ports still break slew or capacitance after
repair.

The mutant check on the final RTL caught 29 of 30 and 18 of 20 in control
logic, with 99.7% of lines and 98.7% of branches covered. Its survivors are a
flag whose reset value no input can observe (``user_started``, because no user
can start in the first cycle after reset), the finger-state lookup term of
``runs/mutants.rst``, and the saturation constant of the sequence error
counter, which no test drives to 0xFFFF. Hold was not examined: there is no
clock tree yet.
