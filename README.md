# Zilina-RAKE

Zilina-RAKE is the HSUPA 16QAM uplink rake demodulator of a 3G base-station
receiver, in IHP SG13G2 at 115.2 MHz. Four identical slices of eight users
each derotate the despread E-DPDCH symbols of up to eight fingers a user by
their channel estimates, combine them, decide the 16QAM point and update
each finger's estimate from the decision. A top level turns the combined
symbols of all 32 users into max-log LLRs for the HARQ buffer and holds a
byte-wide register ring for gain factors, finger maps and scales. The RTL is
SystemVerilog, and the implementation flow is the project's own Yosys and
OpenROAD Tcl, driven by make.

![Routed slice](doc/pictures/slice_routed.png)

The routed slice of run `i-slice` (see [runs](runs/runs.rst)), 3,015 by
926 um: the four deskew SRAMs at the west end with their pins facing the
channel between the rows, the logic to the east, the Metal5 straps over rows
and SRAMs and the TopMetal1 straps that are the slice's supply pins.

## Status

The slice is signed off. Its sign-off run of `i-slice` ends SIGNOFF PASS
with 29 checks passed: no setup, hold, slew or capacitance miss at any
corner in either mode, DRC, LVS, the drop analysis, gate-level simulation
from every random start and the mutant check. The stronger drivers of the
SRAM address nets closed the slew class that `h-slice` had left open
([the closure record](runs/closure.rst), section The second closing build).

The top is not signed off yet. Its make run `j-top` on the views of
`i-slice` routed with no overflow and no violation, and in its sign-off run
every check passed except those that failed only on pending rows of earlier
runs, which the run found mended (`nothing fails under the pending row`):
setup, hold, slew, capacitance, the clock pin slew, LVS, DRC and the
gate-level simulation of `test=overwrite`. With those rows removed the run
is being repeated for its verdict. Two of the project's own
checks fail on `j-top`. The clock window holds the top's registers and
slices 0 to 2, but a buffer that the repair round's balance put at slice
3's clock pin moved its registers to 4.968 to 5.410 ns; the balance is
mended at commit `5dd1dfa`, which came after `j-top` and has not been
built to the end. The flat run misses hold at the `clk_ring` scan outputs
in shift mode, because there the budget's reference, the mean `clk_ring`
arrival, counts the slices' own registers (see Open items). `make signoff`
has not run to its end from a clean checkout.

The RTL is frozen at commit `83aa17b`. Two slice modules changed since then
for failing tests, with the reasons in
[the functional record](runs/functional.rst).

The figures come from these runs. RTL figures are from commit `c403e92`
(the bench, with the `four_users` run of commit `c970cd2`). Slice layout
figures are from `i-slice`, whose routing stage is that of `h-slice` (flow of
commit `fa7e631`) and whose repair rounds, final stage and views are of
commit `b7bf3d8`, signed off with the configuration of commit `9741fca`. Top
layout figures are from `j-top`, the make run of the flow of commit
`55bf33f` with the Makefile of commit `bdfae46`, signed off with the
configuration of commit `9741fca` plus the crossing entry of commit
`55bf33f`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | at least 57.6 Msym/s a slice | 57.604 Msym/s | bench `+test=workload` on RTL | met |
| Latency, last finger in to LLR out, both codes | at most 26 cycles | 26 cycles | bench `+test=latency` on RTL | met |
| LLRs equal to the model, bit and cycle | every word | all 12 runs pass on RTL; gate-level simulation of both levels' synthesized and final netlists passes from three random starts and all ones | `signoff` bench, gatesim (`i-slice`, `j-top`) | met |
| Slice cells (limit 104,000, planned 52,000) | first estimate 18,000 | 51,971 synthesized | `i-slice` | within the limit; 2.9 times the first estimate |
| Top cells without slices (limit 48,000, planned 24,000) | first estimate 12,000 | 23,972 synthesized | `j-top` | within the limit; 2.0 times the first estimate |
| Slice outline | at most 2,810,000 um2 | 3,015.36 x 926.10 um, 2,792,525 um2 | `i-slice` | met |
| Top outline | 1.3 times as tall as wide, at most 14,700,000 um2 | 3,296.16 x 4,284.40 um, 1.300, 14,122,068 um2 | `j-top` | met |
| Slice utilization | 52% +- 2 | 52.9% final | `scripts/check_utilization.tcl` on `i-slice` | met |
| Slice setup and hold, every corner and mode | no negative slack | +0.100 ns setup (slow), +0.052 ns hold | `i-slice` | met |
| Slice slew and capacitance | Liberty limits | none over | `i-slice` | met |
| Slice DRC, LVS, antennas, routing | clean | all clean; DRC with the kit's main rules (extra rules left out, as at a release of over 10,000 cells) | `i-slice` | met |
| Slice static IR drop | 0.8% per level | 0.064% VDD, 0.129% VSS at 74.4 mW | `i-slice` | met |
| Mutants caught, slice's draw | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `i-slice` | met |
| Top setup and hold, every corner and mode | no negative slack | +0.334 ns setup (slow), +0.056 ns hold | `j-top` | met; the pending rows of `h-top` are removed |
| Top slew, capacitance, antennas | Liberty limits, antenna rules | none over | `j-top` | met |
| Top clock pin slew | at most 150 ps (typical) | none over | `j-top` | met |
| Top structure, equivalence, crossings | clean | all pass | `j-top` | met (`i-top` failed them on a port net naming fault of the final stage, now mended) |
| Top LVS, DRC | clean | both clean; DRC with the kit's main rules, the slices and SRAMs as checked black boxes | `j-top` | met |
| Top power | reported | 330.6 mW with the bench's activity | `j-top` | |
| Mutants caught, top's draw | 85% of 30, 70% of 20 in control | the draw passes; two survivors in the slices' scheduler | `j-top` | met; the survivors need tests (Open items) |
| Clock window | every `clk` sink within 4.5 to 5.1 ns | 4.596 to 5.410 ns flat; top registers 4.694 to 4.986, slices 0 to 2 within 4.596 to 5.073, slice 3 4.968 to 5.410 | `scripts/flat/clock_window.tcl` on `j-top` | missed at slice 3; mended at `5dd1dfa`, not yet built |
| Flat timing, both modes and corners | no negative slack | func: +0.100 ns setup, +0.019 ns hold (slow), +0.052 ns hold (fast); shift: -1.440 ns hold (slow), -0.399 ns (fast) at the `clk_ring` scan outputs | `scripts/flat/timing.tcl` on `j-top` | missed in shift mode |
| Top IR drop | 0.8% | 0.660% VDD, 0.745% VSS, worst over the top's cells | `j-top` | met |
| IR drop summed over both levels | 1.6% rail, 1.2% SRAM pins | 0.732% rail, 0.606% SRAM pins (VSS, slice 2) | `scripts/ir_sum.py` on `i-slice` and `j-top` | met |
| Scan shift, chains' clock domains | every chain shifts, no hop under an exemption | all 20 chains of the top shift; the 5 hops from `clk` to `clk_ring` each pass a lockup latch | `scripts/scan_shift` on `j-top` | met |

![Placed top](doc/pictures/top_placed.png)

The top of run `j-top` after placement, 3,296 by 4,284 um: four slices in
the stack with the band between slices 1 and 2, the 60 um strip to their
west and the corridor to their east. The state SRAMs and the top's own cells
(the LLR units and the ring node) lie in the band, and the crossing nets'
repeaters in the strip, the corridor and the channels, which the top's
cells are kept out of.

## Open items

* The top's clock window: slice 3's registers lie 0.31 ns late in `j-top`,
  behind one balance buffer at its clock pin. Commit `5dd1dfa` keeps such a
  buffer only while the slice's latest registers meet the window's end;
  run again on `j-top`'s routed database, the balance put the whole window
  at 4.504 to 5.027 ns on the flow's extraction, but the build with it has
  not ended.
* Flat timing in shift mode misses hold at the `scan_out` ports of the
  `clk_ring` chains (-1.440 ns at `scan_out[3]`, slow). The top's sign-off run
  times the same ports against the mean `clk_ring` arrival of its own
  registers and passes; the flat run takes that mean over the slices'
  registers as well, 3.3 ns later. Which reference the tester's budget
  means is not settled in the Interface specification.
* `make signoff` has not run to its end from a clean checkout, and the
  slice's final stage did not repeat exactly when make ran it a second time
  on the same input (see the closure record).
* The hot-spot IR stage (`flow/hotspot.tcl`, [its record](runs/hotspot.rst))
  ran on a copy of the routed slice and is not yet part of the make flow.
  The IR maps before and after it and release 1.0 are still to come.
* The deskew buffer's `second_half` without reset survives the slice's
  mutant draw; it is argued equivalent in Verification, section Mutation
  check. The top's draw of `j-top` passes but leaves two survivors in the
  slices' scheduler, which need tests: `finger_ahead` held at 1 in the
  `rejoined` term (`u_slice_1`), and `user_started` without reset
  (`u_slice_2`).
* Four or more users forced at once can overflow the deskew ring
  (run `dense`, five users overflow once); the Interface specification
  guarantees three.
* The despreader's delivery bound of 20 cycles cannot hold when every finger
  of a stream completes on the same chip; the Interface specification and
  the integration guide state the ordering rules the block needs instead.

## Using the repository

The tools that the project needs are the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD flow scripts' platform files in `$FLOW_HOME` (read at run time),
Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus
Verilog 13, KLayout and Python 3, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, test cases, `signoff` lock, design, bench, coverage and mutants at the top, the slice through its clock tree with the floorplan check and the scan shift simulation, the four-state reset simulation, and early sign-off runs of both levels; about 25 minutes on 15 cores |
| `make cases` | writes the test cases with the generator and the model |
| `make slice-place`, `make slice-final`, `make slice-views`, `make top-final` | the flow by stage (synthesis, floorplan, power grid, global placement with scan stitching, placement, clock trees, routing, repair rounds on extracted parasitics, final database and GDS); each stage is redone when the content of its inputs changes |
| `make signoff` | writes the test cases, builds both levels to GDS, runs `signoff run` on each and the project's own checks (`scripts/signoff.sh`) |
| `make views` | the hand-off views of both levels in `build/rake_slice/views` and `build/rake_top/views`: GDS and netlist, the checked abstract, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode |
| `make slice-floorplan-check` | holds the placed slice to its floorplan targets |
| `make pictures` | the layout pictures in `doc/pictures` |

Build both levels at one thread count (`THREADS`, 8 by default). Each
stage's stamp holds the count, because runs repeat exactly only at a fixed
count, so a top run at another count builds the slice again.

The documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), verification (`verification.rst`),
integration notes (`integration.rst`) and the design review
(`design_review.rst`). Runs that decided something are recorded in `runs/`.
