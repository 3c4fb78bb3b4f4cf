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

The routed slice of the release run `t-rel`, 3,015 by 926 um: the four
deskew SRAMs at the west end with their pins facing the channel between
them, the logic to the east, the Metal5 straps over rows and SRAMs and the
TopMetal1 straps that are the slice's supply pins.

## Status

Release 1.1 is the second commit titled "Release 1.1", `d0c0a5e`, and it
signs off at both levels in its own clean run. That run, `u-rel`, was
`make signoff THREADS=8` in a fresh clone of `d0c0a5e` with an empty build
folder (see [the release 1.1 record](runs/release_1_1.rst)). It built both
levels to GDS in 154 minutes on a shared machine, and every step of make's
sign-off passed: `signoff run` gave SIGNOFF PASS at `rake_slice` (30
checks) and `rake_top` (31 checks), and the project's own checks passed.
On the same databases `signoff run --release` gave SIGNOFF PASS at
`rake_slice` (30 checks) and `rake_top` (31 checks). The release note is
[doc/release.rst](doc/release.rst).

Release 1.1 adds, against 1.0: the pick events registered ahead of the
slice's status counters (slice setup slack +0.058 to +0.197 ns), clock
drivers kept off the SRAM pin edges, the top's hot-spot stage aimed at the
supply as sign-off sees it (it now lays no straps), the power virus chosen
by search over five stimuli, the LLR placement contract with a generator
checked word by word against the reference model, and a `make signoff`
that runs the slice's sign-off beside the top's stages.

Main has moved on from release 1.1 toward release 1.2, which is not yet
recorded. It adds spare cells at both levels (17 groups of 25 cells in each
slice, 8 at the top; Integration notes, Spare cells), an antenna margin in
the final stage with diodes at the deskew SRAMs' address pins, two `tool:`
rows in `signoff/pending`, the traced cause of the top's excepted endpoints
moving between releases 1.0 and 1.1 ([the release 1.1
record](runs/release_1_1.rst), Excepted endpoints), and a tuning of the
slices' clock chains in the top's repair rounds (`f4f8b57`).

The release candidate `x-rel` (`make signoff THREADS=8` in a fresh clone
of `c45e25f`, [the release 1.2 record](runs/release_1_2.rst)) is no
release. Both levels gave SIGNOFF PASS (slice 30 checks, top 31), the
slice also under `signoff run --release`, and the spare checks passed at
both levels (slice 53.5% utilization; +0.191 ns setup, +0.050 ns hold;
top +0.256 and +0.034 ns). One of make's own steps failed: the flat clock
window, 4.571 to 5.169 ns with 1,112 of 34,434 `clk` pins after 5.1 ns in
three slices, because the slice's own insertion now spans 0.505 ns and the
repair rounds could only add clock delay. `make strict-antenna` passed the
slice and failed the top on one gate inside a state SRAM (254.32 against
200). The chain tuning of `f4f8b57`, run again on a copy of `x-rel`'s
strapped top (trial `x-fix`), gave a flat window of 4.548 to 5.062 ns with
no pin outside; no clean run has used it yet. The runs also showed that the
flow no longer repeats to the byte at a fixed thread count (Open items).
CI passed 11 of 11 steps at `f4f8b57`, in a clean clone with an empty
home; later commits change records, the README and `signoff/pending`.

Main also mends six faults of the RTL that probes showed (Design review,
findings 25 to 30): the decision-directed update diverged for gain factors
from about 150 up, two reads in flight to one ring node could livelock, a
node took transfers while the `clk` logic behind it was in reset, a read cut
by `rst_n` could return 0, `rst_ring_n` alone could drop a top scale write
that had come back done, and the overflow counter missed two kinds of
overwrite. Each has a check in one of the bench's twelve runs, and the RTL
before the mends fails five of them against the new expected outputs
(`ring`, `ring_reset`, `clk_reset`, `overwrite` and `idle`; see [the record
of the mends](runs/rtl_mends.rst)). At `fb69b00` the top's design, bench,
coverage and mutant checks pass (57.604 Msym/s a slice, 26 cycles, 29 of
30 and 19 of 20 mutants caught), and CI passed 11 of 11 steps at `32dafc7`, in a clean clone with an empty home.
No layout of the mended RTL has signed off at both levels yet, so the table
below still gives release 1.1's figures, which do not describe main's RTL.
The run `y-rtl` (`make signoff THREADS=8` in a fresh clone of `fb69b00`,
with an empty build folder) routed the slice with no violation, but its
first repair round put the slice at -0.991 ns, because repair_design took
delay cells as buffers. `84a4aa4` keeps them out of that repair, and the
same build went on from the repair rounds at that commit. The slice's
sign-off then passed 28 checks and failed one, `record`, because the mended
RTL moved two of the figures recorded from release 1.1 by more than 2%
(653 excepted endpoints against 647, and 3.993 m of wire against 3.905 m):
+0.153 ns setup, +0.039 ns hold, 107.3 mW, drop 0.086% VDD and 0.079% VSS,
53.8% utilization, 52,940 cells synthesized, 26 of 30 and 20 of 20 mutants
caught. The slice's own checks that ran (utilization, spares, four-state
reset simulation, scan shift and chain domains) passed. The slice's figures
are recorded again from this run in `runs/signoff.csv` (`76167c3`), and
the slice's sign-off on the same databases then gave SIGNOFF PASS (29
checks), with its own checks passing. The top was routed and repaired to
+0.300 ns setup and +0.052 ns hold (the flow's extraction); with its figures
recorded again (`e5c0391`, 481.6 mW with its slices), its sign-off
(`scripts/signoff.sh top` on `y-rtl`'s build at `e5c0391`) gave SIGNOFF
PASS rake_top (30 checks): +0.290 ns setup, +0.031 ns hold, drop 0.610% VDD
and 0.603% VSS, clock slew 82.3 ps, 23,989 cells synthesized, mutants 29 of
30 and 19 of 20. The top's own checks that had ended when this was written
(spares, scan shift and chain domains) passed; flat func timing then failed at
the slow corner with -0.014 ns of hold (setup +0.153 ns) and passed at the
fast corner, and the clock window and the summed drop were still running,
so the mended RTL is not closed against every target. `signoff/pending` lists
the flat hold miss, the three new mutant survivors and the bench time as
rows with their figures. The top's ten new excepted endpoints come from the
mended RTL (the top port's open write and the new ready synchronizer under
the crossing and reset exceptions) (see [the record of the
mends](runs/rtl_mends.rst)).

Closed at release 1.1: every target in the table below at both levels, with the slice's
hot-spot straps in its final database and timing closed after them. Open:
the items under Open items. On main's flow the clock window target is
unmet in the one complete run (`x-rel`) and met only in the partial
trial, and `make strict-antenna` fails at the top. `signoff/pending`
lists sign-off's antenna count and the deskew SRAMs' write energy as
`tool:` rows with their figures from `x-rel`, and the project's own misses
as rows of their own: the clock window, the top's strict antenna gate and
the lost repeatability, each with its figure.

The table's figures come from run `t-rel` (make's sign-off runs and own
checks, at commit `c94e9cc`'s flow). `u-rel` rebuilt `t-rel`'s final
databases byte for byte and gave every figure of both sign-off reports and
of the own checks again, so they are the release commit's figures too. The
release commit adds to `c94e9cc` `runs/signoff.csv` recorded from `t-rel`'s
databases, one shared `report_power` parser in the hot-spot stages, and
pass-on copies dated when they are written. The RTL figures come from the
bench of that commit. Later commits add records, README text and the
`make strict-antenna` target with its script, which `make signoff` does not
run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | at least 57.6 Msym/s a slice | 57.604 Msym/s | bench `+test=workload`, RTL and sign-off's bench in `t-rel` | met |
| Latency, last finger in to LLR out, both codes | at most 26 cycles | 26 cycles | bench `+test=latency` on RTL | met |
| LLRs equal to the model, bit and cycle | every word | all runs pass on RTL; gate-level simulation of both levels' synthesized and final netlists passes from three random starts and all ones | `signoff` bench and gatesim in `t-rel` | met |
| LLR placement by arrival cycle | every word placeable | the placement generator places every word of six cases as the reference model picked it | `make placement` | met for the cases run; see Open items |
| Slice cells (limit 104,000, planned 52,000) | first estimate 18,000 | 51,985 synthesized | `t-rel` | within the limit; 2.9 times the first estimate |
| Top cells without slices (limit 48,000, planned 24,000) | first estimate 12,000 | 23,972 synthesized | `t-rel` | within the limit; 2.0 times the first estimate |
| Slice outline | at most 2,810,000 um2 | 3,015.36 x 926.10 um, 2,792,525 um2 | `t-rel` | met |
| Top outline | 1.3 times as tall as wide, at most 14,700,000 um2 | 3,296.16 x 4,284.40 um, 1.300, 14,122,068 um2 | `t-rel` | met |
| Slice utilization | 52% +- 2 | 53.1% final | `scripts/check_utilization.tcl` in `t-rel` | met |
| Slice setup and hold, every corner and mode | no negative slack | +0.197 ns setup (slow), +0.050 ns hold | `t-rel` | met |
| Slice slew, capacitance, clock pins | Liberty limits, 150 ps clock pin slew (typical) | none over; 93.9 ps worst clock pin | `t-rel` | met |
| Slice DRC, LVS, antennas, routing | clean | all clean; DRC with the kit's main rules (extra rules left out, as at a release of over 10,000 cells) | `t-rel` | met |
| Slice static IR drop, virus window | 0.8% per level | 0.074% VDD, 0.099% VSS at 106.8 mW | `t-rel` | met |
| Top setup and hold, every corner and mode | no negative slack | +0.311 ns setup (slow), +0.053 ns hold | `t-rel` | met |
| Top slew, capacitance, antennas | Liberty limits, antenna rules | none over | `t-rel` | met |
| Top clock pin slew | at most 150 ps (typical) | 97.5 ps worst | `t-rel` | met |
| Top structure, equivalence, crossings | clean | all pass | `t-rel` | met |
| Top LVS, DRC | clean | both clean; DRC with the kit's main rules, the slices and SRAMs as checked black boxes | `t-rel` | met |
| Top power, virus window | reported | 479.1 mW with its slices | `t-rel` | |
| Top IR drop, virus window | 0.8% | 0.636% VDD, 0.605% VSS, worst over the top's cells | `t-rel` | met |
| IR drop summed over both levels | 1.6% rail, 1.2% SRAM pins | 0.647% rail, 0.556% SRAM pins (VSS, slice 2) | `scripts/ir_sum.py` in `t-rel` | met |
| Mutants caught, slice's draw | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `t-rel` | met |
| Mutants caught, top's draw | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `t-rel` | met; `user_started` without reset stays a survivor, argued unobservable in [the mutant record](runs/mutants.rst) |
| Clock window | every `clk` sink within 4.5 to 5.1 ns | 4.616 to 5.090 ns flat | `scripts/flat/clock_window.tcl` in `t-rel` | met |
| Flat timing, both modes and corners | no negative slack | func +0.197 ns setup, +0.173 ns hold (slow), +0.050 ns hold (fast); shift +0.877 ns setup, +0.050 ns hold (fast) | `scripts/flat/timing.tcl` in `t-rel` | met |
| Scan shift, chains' clock domains | every chain shifts, no hop under an exemption | all 20 chains of the top shift; the hops from `clk` to `clk_ring` each pass a lockup latch | `scripts/scan_shift` in `t-rel` | met |
| Four-state reset simulation | no unknown on a control output after reset | none unknown | `tests/xsim` in `t-rel` | met |
| Hot-spot straps with timing closed after | straps over the hot spots in the final database | slice 84 straps and 336 stacks, routed clean; the top's rails have no hot segment once the stage sees sign-off's supply, so it has none; timing met at sign-off | `t-rel`, [the release 1.1 record](runs/release_1_1.rst) | met |
| Virus drop maps before and after | drawn for both levels | `doc/pictures/hotspot/`: the stage's maps of `t-rel`, and sign-off's maps of releases 1.0 and 1.1, each with its scale in mV | `t-rel`, `s-base`, `s-rc` | met |

![Routed top](doc/pictures/top_routed.png)

The routed top of `t-rel`, 3,296 by 4,284 um, with its supply mesh drawn
thin: four slices in the stack with the band between slices 1 and 2, the
60 um strip to their west and the corridor to their east. The state SRAMs
and the top's own cells (the LLR units and the ring node) lie in the band,
and the crossing nets' repeaters in the strip, the corridor and the
channels, which the top's cells are kept out of.

## Open items

* The power virus is the highest of five measured stimuli (every user at
  full rate on the outer points with both LLR streams busy, ring traffic,
  pilots at slot edges), within 1% of each other ([the virus
  record](runs/virus.rst)). Sign-off counts half of the deskew SRAMs'
  writes, because it takes their tied `A_MEN` and `A_WEN` pins as
  independent; an estimate with every SRAM port enabled in every cycle
  gives 0.717% summed on the rail, inside 1.6%.
* The LLR placement contract rests on three things the block does not yet
  check or give: the release of `rst_n` on one edge at every level (the
  chip must close that path, Integration notes, Resets), the host's finger
  map write rules (no case of `make placement` writes a running user's
  map), and the slot number beyond its parity.
* The top's hot-spot stage scales its own cells' power by one activity
  (the slice's ratio of sign-off to stage power), an estimate; the slices'
  power in its analysis is the slice's own sign-off figure.
* `make strict-antenna` counts a diode only where the layer being etched
  already joins it, which the kit's deck and sign-off do not. On release
  1.1's GDS (`t-rel`) it failed on three nets just over 200. On `x-rel`'s
  GDS the slice passes, with the final stage's margin and the diodes at the
  deskew SRAM address pins, and the top fails on one input of
  `u_llr_1`'s state SRAM at 254.32 from Metal3 up: the top has no diodes
  at its state SRAMs' pins. `signoff/pending` lists sign-off's count as a
  `tool:` row with this check standing in.
* The flat clock window failed in `x-rel` (4.571 to 5.169 ns). The slice's
  own clock insertion spans 0.505 ns of the window's 0.6 (0.406 ns in
  release 1.1's slice), which leaves a slice's pin a band of 0.095 ns; the
  top's chain tuning (`f4f8b57`) met it in the partial trial `x-fix`, and
  a clean run with it is still to come. Narrowing the slice's own spread
  would give more room.
* The flow no longer repeats to the byte at 8 threads: `w-rel` and `x-rel`,
  on the same flow, part at the slice's detailed placement (24,700 and
  24,698 cells mirrored), after which every stage differs a little. The
  cause is not found.
* The top's excepted endpoints follow the antenna diodes on the reset nets,
  because the reset bounds in the functional SDC name no `-to`. Release
  1.0's two extra pins are inferred, not listed, since neither final top
  was rebuilt to the end; a `-to` on both reset lines is proposed, not
  applied.
* The two candidate spare-cell fixes (Integration notes, Spare cells) are
  checked as logic equations only; they need an RTL patch, bench cases and
  an Interface specification change before a metal-only change uses them.
* The top's draw leaves `user_started` without reset (`u_slice_2`) as a
  survivor, argued to change no output in [the mutant record](runs/mutants.rst),
  and the slice's draw leaves the deskew buffer's `second_half` without
  reset, argued equivalent in Verification, section Mutation check. The
  tool's proofs of both did not finish.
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
| `make ci` | the test command: model self-check, test cases, the placement check, `signoff` lock, design, bench, coverage and mutants at the top, the slice through its clock tree with the floorplan check, the scan shift simulation and the spare check's test, the four-state reset simulation, and early sign-off runs of both levels; about 25 minutes on 15 cores |
| `make cases` | writes the test cases with the generator and the model |
| `make placement` | compares the LLR placement generator with the reference model word by word |
| `make slice-place`, `make slice-final`, `make slice-views`, `make top-final` | the flow by stage (synthesis, floorplan, power grid, global placement with scan stitching, placement, clock trees, routing, hot-spot straps, repair rounds on extracted parasitics, final database and GDS); each stage is redone when the content of its inputs changes |
| `make signoff` | writes the test cases, builds both levels to GDS, runs `signoff run` on each and the project's own checks (`scripts/signoff.sh`); the slice's sign-off and its checks run beside the top's stages, which read the slice's power from it; `scripts/signoff.sh --own` runs the own checks alone on the sign-off runs in `build/signoff` |
| `make paths` | excerpts of the worst setup and hold paths of each level, mode and corner from the sign-off runs, into `runs/paths/` |
| `make views` | the hand-off views of both levels in `build/rake_slice/views` and `build/rake_top/views`: GDS and netlist, the checked abstract, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode |
| `make slice-floorplan-check` | holds the placed slice to its floorplan targets |
| `make pictures` | the layout pictures in `doc/pictures` |
| `make slice-spares`, `make top-spares` | checks that every spare group of the final database is complete, fixed, tied and clear of the keep-outs, and writes the counts by type and region and the distances to each region and candidate fix to `build/LEVEL/reports/spares.txt`; `make signoff` runs both; `make slice-spares-test` shows the check failing on a copy of the placed slice with one spare removed |
| `make spare-sites` | writes the spare groups' sites (`flow/LEVEL_spare_sites.tcl`) from the placed databases in `build` |
| `make strict-antenna` | runs the kit's antenna deck on both levels' GDS with a diode counted only where the etched layer already joins it (`scripts/strict_antenna.py`, about an hour at 4 threads); not part of `make signoff` |

Build both levels at one thread count (`THREADS`, 8 by default). Each
stage's stamp holds the count, because runs repeat exactly only at a fixed
count, so a top run at another count builds the slice again.

The documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), verification (`verification.rst`),
integration notes (`integration.rst`) and the design review
(`design_review.rst`). Runs that decided something are recorded in `runs/`.
