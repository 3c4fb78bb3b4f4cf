Release candidate run ``r-cand``
================================

``make signoff THREADS=8`` ran once in a fresh clone of commit ``0e9a51b``
(hot-spot straps on at both levels, the repair round's wider second
legalization) with an empty build folder, from 06:52 to 10:05 UTC (193
minutes). Figures below are read from that run's sign-off logs and
``scripts/ir_sum.py`` output.

=================== ================================ =================================
Figure              ``rake_slice``                   ``rake_top``
=================== ================================ =================================
Verdict             SIGNOFF PASS, 30 checks          SIGNOFF FAIL, 30 passed, DRC failed
Setup, hold (ns)    +0.058, +0.051                   +0.317, +0.056
Power               74.43 mW                         330.68 mW
Worst drop          0.064% VDD, 0.076% VSS           0.660% VDD, 0.669% VSS
=================== ================================ =================================

Without the straps (run ``l-clean``) the top's worst drop was 0.665% VDD
and 0.744% VSS, and the slice's 0.064% and 0.129%. Summed per slice
instance the worst rail drop fell from 0.732% to 0.680% (VSS, slice 2) and
the worst SRAM-pin drop stayed at 0.606% (VSS, slice 2), against 1.6%
and 1.2%. The project's own checks passed 13 of 14 steps; the failed step is
the top's sign-off.

The top's DRC failed on two new via stacks of the hot-spot stage, at
x 1,554.0 and 1,573.1 um over the rail at y 2,158.38 um, off the kit's 5 nm
grid (192 markers on each of Via1 to Via4, 8 on each of Metal2 to Metal4).
Their positions were spaced evenly at 1 nm resolution. Commit ``f5ba132``
rounds every new stack to the manufacturing grid; no run has checked it
yet. ``signoff run --release`` was not run, and release 1.0 has not been
made: the candidate does not sign off at the top.
