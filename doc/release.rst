Releases
========

Release 1.1
-----------

Release 1.1 is the rake demodulator of release 1.0 with the items that 1.0
left open closed or decided: four slices of 51,985 synthesized cells under
a top of 23,972 cells, routed in IHP SG13G2 at 115.2 MHz. Its release run
signs off at both levels.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- The slice registers the pick's missing-finger and forced-read events
  before they reach the status counters, and a register read adds the
  pending event, so a host reads the same values. The slice's worst setup
  path is no longer a counter, and its slack went from +0.058 to +0.197 ns.
- The clock tree stage keeps clock drivers out of the 20 um of rows beyond
  every SRAM pin edge at both levels. No strip holds a clock driver in the
  final databases, against 8 to 25 in release 1.0.
- The top's hot-spot stage feeds its drop analysis from the six taps a
  rail, loads each slice with the slice's sign-off power and ranks rail
  segments by their own drop. No top rail is hot, so the top has no straps;
  the slice keeps its straps.
- The power virus is the highest of five measured stimuli, and the
  workload ends with it.
- The Interface specification states how the HARQ buffer places each LLR
  word (section LLR placement), reviewed and checked by a generator
  written from it (``make placement``).
- The final stage allows six antenna repair rounds, and ``make signoff``
  runs the slice's sign-off beside the top's stages.
- ``runs/signoff.csv`` holds the release run's own figures at both levels,
  and a hot-spot stage that passes its database on no longer makes the
  next ``make`` run it again.

Sign-off state
~~~~~~~~~~~~~~

Release 1.1 is the second commit titled "Release 1.1" (``d0c0a5e``); the
first (``783cb27``) had no run of its own and kept release 1.0's figures in
the sign-off record. The release run ``t-rel`` was ``make signoff
THREADS=8`` from a fresh clone with an empty build folder (commits in the
run record), and ``signoff run --release`` on its databases gave SIGNOFF
PASS at both levels. The release commit's own clean ``make signoff``,
run ``u-rel``, rebuilt ``t-rel``'s final databases byte for byte; every
step of make's sign-off passed, with SIGNOFF PASS at ``rake_slice`` (30
checks) and ``rake_top`` (31 checks), and ``signoff run --release`` on
its databases gave SIGNOFF PASS at both levels as well.

=============================== ================== ==================
Figure                          Slice              Top
=============================== ================== ==================
``signoff run --release``       SIGNOFF PASS       SIGNOFF PASS
Setup, hold at sign-off (ns)    +0.197, +0.050     +0.311, +0.053
Power over the virus window     106.8 mW           479.1 mW
Worst static drop               0.099% (VSS)       0.636% (VDD)
=============================== ================== ==================

Summed over both levels, the worst drop is 0.647% rail, 0.556% SRAM pins (VSS, slice 2).

What is open
~~~~~~~~~~~~

- Sign-off counts half of the deskew SRAMs' writes. An estimate with every
  SRAM port enabled stays within the limits (project's run notes, Power
  virus search).
- The LLR placement contract needs the chip to release ``rst_n`` on one
  edge at every level, which the block's constraints do not yet check, and
  no case writes a running user's finger map.
- The top's hot-spot stage estimates its own cells' power by one activity.
- The kit's antenna deck with a diode counted only where the etched layer
  joins it (``make strict-antenna``) finds three nets at cumulative ratios
  of 200.29 to 204.90 against 200, which sign-off and the kit's deck pass.

The integration guide describes the pins, grids, clocks and contracts, and
the project's run notes hold the release runs in full.

Release 1.0
-----------

Release 1.0 holds the rake demodulator at full size: four slices of
51,971 synthesized cells and four deskew SRAMs each, under a top of 23,972
cells and two state SRAMs, routed in IHP SG13G2 at 115.2 MHz with hot-spot
straps at both levels. It is signed off at both levels.

Contents
~~~~~~~~

You build every result from the repository with the installed tools.
``make signoff`` rebuilds both levels to GDS and runs the sign-off command
and the project's own checks, and ``make views`` writes the hand-off views
from the final databases.

=============================== ==========================================
View                            Where it lands
=============================== ==========================================
GDS                             ``build/LEVEL/views/LEVEL.gds``
Abstract (LEF)                  ``build/LEVEL/views/LEVEL.lef``; the top's
                                stages read the slice's
Liberty, slow, typical, fast    ``build/LEVEL/views/LEVEL_CORNER.lib``
Netlist                         ``build/LEVEL/views/LEVEL.v``
SPEF, each corner               ``build/LEVEL/views/LEVEL_CORNER.spef``
SDC, ``func`` and ``shift``     ``build/LEVEL/views/LEVEL.MODE.sdc``
=============================== ==========================================

``LEVEL`` is ``rake_slice`` or ``rake_top``, and ``CORNER`` is ``slow``,
``typ`` or ``fast``. The release run built all 22 files.

Sign-off state
~~~~~~~~~~~~~~

The release run ``r-wide`` was ``make signoff THREADS=8`` from a fresh clone
of commit ``2bae85f`` with an empty build folder. Its make sign-off steps
failed on the figures that had moved since the last record and on a stale
pending row. After those figures were recorded, ``signoff run --release``
passed at both levels on the same databases.

=============================== ================== ==================
Figure                          Slice              Top
=============================== ================== ==================
``signoff run --release``       SIGNOFF PASS       SIGNOFF PASS
Setup, hold at sign-off (ns)    +0.058, +0.051     +0.273, +0.035
Power over the virus window     105.6 mW           475.0 mW
Worst static drop               0.093% (VSS)       0.613% (VDD)
=============================== ================== ==================

Summed over both levels, the worst drop is 0.636% on the rail and 0.552% at
the SRAM supply pins, both on VSS at slice 2.

The drop limits apply at 1.25 times virus power and are shared between the
levels, so each level is held to 0.8% and the sum to 1.6% on the rail and
1.2% at the SRAM supply pins, all at virus power.

What is open
~~~~~~~~~~~~

- Power and drop are taken over the workload's virus window, the longest
  stretch in which every stream is valid. That it is the highest draw is
  argued from the SRAMs' port rates in it, not searched for.
- Clock buffers along the SRAM pin edges have not been respread.
- The top's hot-spot stage ranks hot spots by the top's own cells only.

The integration guide describes the pins, grids, clocks and contracts, and
the project's run records hold the release run in full.
