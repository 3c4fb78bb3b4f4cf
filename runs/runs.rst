Runs
====

One row for each run that decided something. Timing is setup at the slow
corner (1.08 V, 125 C) with 5% derates and 0.26 ns uncertainty. Up to
``final-top`` the clocks were ideal and only setup was estimated after
placement. From ``full-slice`` on, clocks are propagated through the built
trees, routed runs are timed by sign-off on extracted parasitics, and hold is
the worst over the corners (the fast one). Overflow is that of global routing
(for placed runs, the estimate made at the end of placement). Cells are
placed cells, with the synthesized count in parentheses.

================= ======= ========= ========= ========== ========= ====== ====== ============== ================
Run               Level   Commit    Stage     WNS (ns)   TNS (ns)  Hold   DRC    Overflow       Cells
================= ======= ========= ========= ========== ========= ====== ====== ============== ================
first-rtl         slice   before    placed    -2.15      -624                    0 (clocks in)  74,778 (59,478)
                          9e24d45
shared-update     slice   before    placed    -0.73      -3.1                    0 (clocks in)  59,177 (48,764)
                          9e24d45
ci-flow           slice   13ae003   placed    -3.118     -640                    11,247         60,685 (48,821)
ci-flow-top       top     13ae003   placed    -1.05      -8.5                    27             27,633 (22,629)
slice-outline     slice   2bc9e1f   placed    -0.770     -34.7                   0              59,926 (48,821)
timing-rtl        slice   before    placed    -0.608     -10.8                   0              61,509 (50,886)
                          d6f24b5
timing-rtl-top    top     before    placed    +0.006     0                                      27,741 (23,751)
                          d6f24b5
final             slice   d6f24b5   placed    +0.253     0                       0              60,802 (51,820)
final-top         top     d6f24b5   placed    -0.047     -0.047                  77             27,863 (23,940)
full-slice        slice   467faa1   routed    -1.570     -651.8    -0.016 open   0              63,830 (51,851)
final-locked      slice   ee9ed38   routed    -1.570     -651.8    -0.016                        63,830 (51,851)
full-top          top     ee9ed38   global    -0.314     -0.429    +0.054        1,648          29,530 (23,978)
                                    route
d-top             top     6b754e0   routed    -1.026     -2.020    -0.160        0              (23,972)
e-slice           slice   2cfe0fe   routed    -0.051     -0.188    +0.050 0      0              64,030 (51,847)
e-top             top     2cfe0fe   global    -2.132     -15.780   +0.054        84             29,784 (23,972)
                                    route
h-top             top     15121f7   routed    -2.303     -7.247    +0.065 open   0              (23,972)
f-slice           slice   520c407   routed    -1.158     -65.1     +0.037        0              (51,851)
g-slice           slice   25a7574   routed    -0.196     -2.18     +0.016        0              (51,851)
h-slice           slice   fa7e631   routed    +0.092     0         +0.049 0      0              (51,975)
top-dev           top     520c407   placed    +0.176     0                       0              28,397 (23,978)
top-trial         top     275d3b0   global    -0.246     -1.860    -0.109        0              30,666 (23,978)
                                    route
top-trial2        top     48cd826   clock     +0.160     0         +0.053                       (23,978)
                                    tree
top-trial3        top     4f999f7   clock     +0.147     0         +0.042        296            (23,978)
                                    tree
i-slice           slice   b7bf3d8   routed    +0.100     0         +0.052 0      0              (51,971)
top-trial5        top     b7bf3d8   global    +0.222     0         +0.051        0              31,036 (23,972)
                                    route
i-top             top     de199f3   routed    +0.240     0         +0.040 0      0              (23,972)
j-top             top     55bf33f   routed    +0.334     0         +0.056 0      0              (23,972)
l-clean           slice   50ae8dd   routed    +0.100     0         +0.052 0      0              (51,971)
l-clean           top     50ae8dd   routed    +0.274     0         +0.058 0      0              (23,972)
r-cand            slice   0e9a51b   routed    +0.058     0         +0.051 0      0              (51,971)
r-cand            top     0e9a51b   routed    +0.317     0         +0.056 792    0              (23,972)
r-virus           slice   79f24c6   routed    +0.058     0         +0.051 0      0              (51,971)
r-virus           top     79f24c6   routed    +0.317     0         +0.056 0      0              (23,972)
r-wide            slice   2bae85f   routed    +0.058     0         +0.051 0      0              (51,971)
r-wide            top     2bae85f   routed    +0.273     0         +0.035 0      0              (23,972)
s-base            slice   57bb717   routed    +0.058     0         +0.051 0      0              (51,971)
s-base            top     57bb717   routed    +0.273     0         +0.035 0      0              (23,972)
s-rc              slice   9a1f9e0   routed    +0.197     0         +0.050 0      0              (51,985)
s-rc              top     9332792   routed    +0.311     0         +0.053 0      0              (23,972)
t-rel             slice   c94e9cc   routed    +0.197     0         +0.050 0      0              (51,985)
t-rel             top     c94e9cc   routed    +0.311     0         +0.053 0      0              (23,972)
u-rel             slice   d0c0a5e   routed    +0.197     0         +0.050 0      0              (51,985)
u-rel             top     d0c0a5e   routed    +0.311     0         +0.053 0      0              (23,972)
================= ======= ========= ========= ========== ========= ====== ====== ============== ================

Area: ``first-rtl`` had 53.1% utilization on a 4,455 um wide slice,
``shared-update`` 43.8% on 4,524 um, ``ci-flow`` 53.0% on 3,966 by 660 um and
``slice-outline`` 52.0% on 2,922 by 896 um, ``timing-rtl`` 51.9% on 2,957
by 907 um. ``timing-rtl`` ran on the first part of the RTL timing changes of
commit d6f24b5, which were not yet committed, and ``timing-rtl-top`` on its
slice views. ``final`` has 50.9% on 2,969 by 911 um, and ``final-top`` an
outline of 3,250 by 4,224 um. Both ran the flow of commit 2bc9e1f. The top's
global placement gave a WNS of 0.598 ns in one run and 0.229 ns in the next
after its power grid stage was run again on the same inputs, so the top's
runs do not yet repeat exactly; the cause was not found. The runs before commit 9e24d45
used RTL that was not committed, with one update unit for each finger in
``first-rtl``; ``first-rtl`` and ``shared-update`` also estimated congestion
with the ideal clock nets routed, so their overflow is not comparable.

``full-slice`` ran the flow of commit 467faa1 on the RTL of commit 83aa17b,
with its timing checks run again on the constraints of commit 1af913a; its
DRC column stays open until the DRC deck's result is recorded.
``final-locked`` repeated only the final stage of ``full-slice`` (antenna
repair with every routed cell locked) and shows that the setup miss does not
come from that stage. ``full-top`` ran placement and clock trees with the
flow of commit 467faa1 on the views of ``full-slice``, and routing from
commit ee9ed38; it stopped in the antenna repair after global routing. Its
cell count is that after the clock tree stage.

``d-top`` is a trial of the top on the views of ``full-slice`` rebuilt with
wire parasitics; its figures are those of the flow's own extraction after
one repair round, not a sign-off run. ``e-slice`` is the slice of
``full-slice`` after three repair rounds on extracted parasitics (rounds 1
and 2 with the repair stage of commit 6b754e0), timed by sign-off, with its
DRC on the kit's main rules. ``h-top`` is timed by sign-off (its worst setup is the output ``scan_out[7]``
and TNS counts the ten register endpoints with it); its hold figure is the
flow's own after the second repair round, and its DRC column stays open
until the run's DRC is recorded. ``e-top`` was stopped in detailed routing
(2,035 violations after nine iterations) because its 20 um TopMetal1 pairs
had taken too many tracks.

``f-slice`` to ``h-slice`` and the trials of the top are described in
``closure.rst``. The slice runs' WNS and hold are the flow's own extraction
(``f-slice`` and ``g-slice`` before any repair round, ``h-slice`` after one);
``h-slice`` was also timed by sign-off, which found no setup or hold miss at
any corner and passed DRC and LVS. ``top-dev`` ran on slice views of a
global placement and ``top-trial`` on views of ``g-slice``'s routed
database; ``top-trial2`` and ``top-trial3`` stopped after the clock tree (``top-trial3``'s tree was
built again with the trunk of commit ``f26d5dc``), and the overflow of
``top-trial3`` is from a global route run on its first tree.
Their figures are the flow's estimates, not sign-off's.

``i-slice`` kept the routing stage of ``h-slice`` (its stamps did not
change) and ran the repair rounds, final stage and views of commit
``b7bf3d8``; its figures are sign-off's, from the run recorded in
``signoff.csv``. ``top-trial5`` ran the top of commit ``b7bf3d8`` on the views
of ``h-slice``'s second repair round; its row is the global route after
repair, and its cell count that after the clock tree. ``i-top`` is the make
run of commit ``de199f3`` on the views of ``i-slice``, and ``j-top`` that of
commit ``55bf33f``; their figures are sign-off's (``i-top``'s sign-off run
failed its netlist checks on a port net naming fault, see
``closure.rst``). ``l-clean`` is ``make signoff`` from a fresh clone of
commit ``50ae8dd`` with an empty build folder, both levels in one make run;
both signed off (SIGNOFF PASS), and its figures are those recorded in
``signoff.csv``. All of them are described in ``closure.rst``. The release
runs ``r-cand``, ``r-virus`` and ``r-wide`` are ``make signoff`` from fresh
clones as well. ``r-cand``'s top DRC count sums its 192 markers on each of
Via1 to Via4 and 8 on each of Metal2 to Metal4; ``r-virus``'s top failed the
drop limit at 0.943%; ``r-wide`` is the release run (``release.rst``).
``s-base`` rebuilt release 1.0 from a fresh clone and ``s-rc`` is release
1.1's candidate; ``s-rc``'s top failed sign-off on one antenna net and one
recorded figure (``release_1_1.rst``). ``t-rel`` is the release 1.1 run of
its flow, and ``u-rel`` the release commit's own clean run, which rebuilt
``t-rel``'s final databases byte for byte (``release_1_1.rst``).

Records
-------

* ``first_synthesis.rst``: cell counts at the first synthesis and the choice
  of ``FINGERS``.
* ``mutants.rst``: the first mutant run and the tests that answered it.
* ``slice_outline.rst``: the slice shaped from the top's stack.
* ``timing_rtl.rst``: the long paths shortened in the RTL.
* ``floorplan_check.rst``: the floorplan check failing on a bad input.
* ``first_full_pass.rst``: clock trees, routing, GDS and the first full
  sign-off run of the slice, and how far the top got.
* ``second_pass.rst``: the repair rounds on extracted parasitics, the wire
  RC fit, the routable top and its clock window and drop.
* ``functional.rst``: the gate-level failure from a random start, the dense
  run and the overwrite rule.
* ``views.rst``: the slice abstract that obstructs its signal layers whole,
  and the hand-off views.
* ``flat_timing.rst``: each level's exceptions in the flat run, and the
  check of the chains' clock domains.
* ``closure.rst``: the gap between placement and routing, the nets that
  cross the stack, the clock window, the closing build and the clean run
  ``l-clean``.
* ``hotspot.rst``: the straps over the drop hot spots at both levels.
* ``release.rst``: the release runs, the top grid for the virus window and
  release 1.0.
* ``placement.rst``: the LLR placement generator against the reference
  model, and the points where its contract was unclear.
* ``release_1_1.rst``: the rebuilt 1.0, the candidate and the release run of
  release 1.1.
* ``virus.rst``: the power virus search over five stimuli at both levels,
  and the workload's new virus window.
* ``release_1_2.rst``: spare cells, the antenna margin, the candidate runs
  ``w-rel`` and ``x-rel`` toward release 1.2, the clock window miss and its
  fix.
