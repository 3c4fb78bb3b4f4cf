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

Both levels are signed off. The clean run `l-clean`, `make signoff
THREADS=8` in a fresh clone of commit `50ae8dd` with an empty build folder,
built the slice and the top to GDS in one make run, and the sign-off command
ended SIGNOFF PASS at `rake_slice` (30 checks) and at `rake_top` (31
checks): no setup, hold, slew or capacitance miss at any corner in either
mode, LVS and DRC clean, the drop analysis, gate-level simulation from every
random start, the clock pin slews and the mutant draws
([the closure record](runs/closure.rst), section The clean run `l-clean`).
The project's own checks pass on the same databases with the scripts of the
current commit: flat timing in both modes at both corners, the clock window
(4.557 to 5.073 ns), the slice's utilization band, the summed drop, the
scan shift simulation, the chains' clock domains and the four-state reset
simulation. The flat run's port budgets now count from the top's own
registers, as the top's sign-off does (commit `e094c0a`), which removed the
shift-mode miss of `j-top`.

Closed: sign-off of both levels at every target of the table below, on
`l-clean`'s databases without hot-spot straps. Open: the release candidate
run `r-cand` (commit `0e9a51b`, straps on at both levels, see
[the release candidate record](runs/release.rst)) signed off the slice
(SIGNOFF PASS, +0.058 ns setup, VSS drop 0.129% to 0.076%) but failed the
top's DRC on two hot-spot via stacks off the 5 nm grid; its other 30 top
checks passed (+0.317 ns setup, drop 0.660% VDD and 0.669% VSS against
0.665% and 0.744% without straps). Commit `f5ba132` puts new stacks on the
grid and has not been run. Release 1.0 has not been made, and the slice's
final stage is not yet shown to repeat exactly (see `signoff/pending`).
The figures of the table below are still those of `l-clean`.

The commits after `50ae8dd` add tests for the top draw's survivors (the
`dense` and `pilot_loss` runs), add the hot-spot stage between routing and
the repair rounds with its straps on at both levels since `0e9a51b`, and
reroute the final stage's antenna nets in name order.

The RTL is frozen at commit `83aa17b`. Two slice modules changed since then
for failing tests, with the reasons in
[the functional record](runs/functional.rst).

The figures come from `l-clean` (commit `50ae8dd`), with its sign-off runs
recorded in `runs/signoff.csv`, except the RTL figures, which come from the
bench of commit `c403e92` with the `four_users` run of commit `c970cd2`, and
the mutant figures, which come from the draws on the test cases of commit
`b7a4eed`. The hot-spot figures come from the trials on `l-clean`'s routing and
from runs `m-hot` (commit `44dd798`) and `n-hot` (the stage of commit
`a196ae3`), described in [the hot-spot record](runs/hotspot.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | at least 57.6 Msym/s a slice | 57.604 Msym/s | bench `+test=workload` on RTL, and sign-off's bench in `l-clean` | met |
| Latency, last finger in to LLR out, both codes | at most 26 cycles | 26 cycles | bench `+test=latency` on RTL | met |
| LLRs equal to the model, bit and cycle | every word | all 12 runs pass on RTL; gate-level simulation of both levels' synthesized and final netlists passes from three random starts and all ones | `signoff` bench and gatesim in `l-clean`, and again with the cases of `b7a4eed` on its final netlists | met |
| Slice cells (limit 104,000, planned 52,000) | first estimate 18,000 | 51,971 synthesized | `l-clean` | within the limit; 2.9 times the first estimate |
| Top cells without slices (limit 48,000, planned 24,000) | first estimate 12,000 | 23,972 synthesized | `l-clean` | within the limit; 2.0 times the first estimate |
| Slice outline | at most 2,810,000 um2 | 3,015.36 x 926.10 um, 2,792,525 um2 | `l-clean` | met |
| Top outline | 1.3 times as tall as wide, at most 14,700,000 um2 | 3,296.16 x 4,284.40 um, 1.300, 14,122,068 um2 | `l-clean` | met |
| Slice utilization | 52% +- 2 | 53.0% final | `scripts/check_utilization.tcl` on `l-clean` | met |
| Slice setup and hold, every corner and mode | no negative slack | +0.100 ns setup (slow), +0.052 ns hold | `l-clean` | met |
| Slice slew, capacitance, clock pins | Liberty limits, 150 ps clock pin slew (typical) | none over; 83 ps worst clock pin | `l-clean` | met |
| Slice DRC, LVS, antennas, routing | clean | all clean; DRC with the kit's main rules (extra rules left out, as at a release of over 10,000 cells) | `l-clean` | met |
| Slice static IR drop | 0.8% per level | 0.064% VDD, 0.129% VSS at 74.4 mW | `l-clean` | met |
| Top setup and hold, every corner and mode | no negative slack | +0.274 ns setup (slow), +0.058 ns hold | `l-clean` | met |
| Top slew, capacitance, antennas | Liberty limits, antenna rules | none over | `l-clean` | met |
| Top clock pin slew | at most 150 ps (typical) | none over | `l-clean` | met |
| Top structure, equivalence, crossings | clean | all pass | `l-clean` | met |
| Top LVS, DRC | clean | both clean; DRC with the kit's main rules, the slices and SRAMs as checked black boxes | `l-clean` | met |
| Top power | reported | 330.6 mW with the bench's activity | `l-clean` | |
| Top IR drop | 0.8% | 0.665% VDD, 0.744% VSS, worst over the top's cells | `l-clean` | met |
| IR drop summed over both levels | 1.6% rail, 1.2% SRAM pins | 0.732% rail, 0.606% SRAM pins (VSS, slice 2) | `scripts/ir_sum.py` on `l-clean` | met |
| Mutants caught, slice's draw | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `l-clean`, and `--only mutants` on the cases of `b7a4eed` | met |
| Mutants caught, top's draw | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 in `l-clean`; 29 of 30, 20 of 20 on the cases of `b7a4eed` | `l-clean`; `--only mutants` at `b7a4eed` | met; `user_started` without reset stays a survivor, argued unobservable in [the mutant record](runs/mutants.rst) |
| Clock window | every `clk` sink within 4.5 to 5.1 ns | 4.557 to 5.073 ns flat (top registers 4.694 to 4.986) | `scripts/flat/clock_window.tcl` on `l-clean` | met |
| Flat timing, both modes and corners | no negative slack | func +0.100 ns setup, +0.021 ns hold (slow), +0.048 ns hold (fast); shift +0.332 ns setup, +0.021 ns hold (slow), +0.048 ns hold (fast) | `scripts/flat/timing.tcl` of commit `e094c0a` on `l-clean` | met |
| Scan shift, chains' clock domains | every chain shifts, no hop under an exemption | all 20 chains of the top shift (4 of 437 or 435 flops in the top, 16 of 2,066 in the slices); the 5 hops from `clk` to `clk_ring` each pass a lockup latch | `scripts/scan_shift` on `l-clean` | met |
| Four-state reset simulation | no unknown on a control output after reset | 43 control outputs over 700 cycles, none unknown | `tests/xsim` in `l-clean` | met |
| Hot-spot straps with timing closed after | straps over the hot spots in the final database | run `r-cand` (commit `0e9a51b`): slice SIGNOFF PASS with straps, +0.058 ns setup, VSS drop 0.129% to 0.076%; top +0.317 ns setup, drop 0.660%/0.669% (from 0.665%/0.744%), but DRC failed on two stacks off the 5 nm grid; fix `f5ba132` not run | [the release candidate record](runs/release.rst) | open |

![Placed top](doc/pictures/top_placed.png)

The top of run `j-top` after placement, 3,296 by 4,284 um: four slices in
the stack with the band between slices 1 and 2, the 60 um strip to their
west and the corridor to their east. The state SRAMs and the top's own cells
(the LLR units and the ring node) lie in the band, and the crossing nets'
repeaters in the strip, the corridor and the channels, which the top's
cells are kept out of.

## Open items

* Run `r-cand` (commit `0e9a51b`, straps on at both levels) signed off the
  slice, and the top failed sign-off's DRC only: two hot-spot via stacks at
  x 1,554 and 1,573 um, y 2,158.38 um, off the 5 nm grid (192 markers on
  each of Via1 to Via4, 8 on each of Metal2 to Metal4). Commit `f5ba132`
  rounds new stacks to the grid; no run has checked it. `signoff run
  --release` was not run and release 1.0 has not been made. The after maps
  at sign-off are not drawn yet; the before maps of both levels are in
  `doc/pictures/hotspot/signoff_*_before.png` (from `l-clean`).
* No clock buffers were respread at the SRAM pin edges. On `l-clean` the
  20 um strip south of the top's two state SRAMs holds 21 and 9 clock
  drivers at 68% and 75% cell density (`scripts/sram_edge_density.tcl`).
* The final stage of the slice gave a database that differs in bytes from
  `i-slice`'s on the same input, with the same sign-off figures. The
  antenna nets' wires are now destroyed in name order (commit `b44b3a5`),
  which has not yet been shown to make the stage repeat exactly.
* The top's draw leaves `user_started` without reset (`u_slice_2`) as a
  survivor, argued to change no output in [the mutant record](runs/mutants.rst),
  and the slice's draw leaves the deskew buffer's `second_half` without
  reset, argued equivalent in Verification, section Mutation check. The
  tool's proofs of both did not finish.
* The test cases of commit `b7a4eed` (the `dense` and `pilot_loss` runs)
  came after `l-clean`, whose sign-off runs used those of `50ae8dd`.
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
| `make slice-place`, `make slice-final`, `make slice-views`, `make top-final` | the flow by stage (synthesis, floorplan, power grid, global placement with scan stitching, placement, clock trees, routing, hot-spot straps, repair rounds on extracted parasitics, final database and GDS); each stage is redone when the content of its inputs changes |
| `make signoff` | writes the test cases, builds both levels to GDS, runs `signoff run` on each and the project's own checks (`scripts/signoff.sh`; `scripts/signoff.sh --own` runs the own checks alone on the sign-off runs in `build/signoff`) |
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
