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

The routed slice of run `rc`, 3,015 by 926 um:
the four deskew SRAMs at the west end with their pins facing the channel
between them, the logic to the east, the Metal5 straps over rows and SRAMs,
the TopMetal1 straps that are the slice's supply pins, and the spare
groups marked.

## Status

Main holds the RTL with seven faults mended (Design review, findings 25 to
31): the decision-directed update diverged for gain factors from about 150
up, two reads in flight to one ring node could livelock, a node took
transfers while the `clk` logic behind it was in reset, a read cut by
`rst_n` could return 0, `rst_ring_n` alone could drop a top scale write that
had come back done, the overflow counter missed two kinds of overwrite, and
a ring read sent again more than about 37 ring cycles after it came back
busy never completed. Each has a check in one of the bench's twelve runs,
and the RTL before each mend fails its run against the new expected outputs
([the record of the mends](runs/rtl_mends.rst)).

The layout of main's RTL was built from an empty build folder in one run,
`rb` (`make -j6 cases && make signoff THREADS=8` in a fresh clone of
`299ae35`, 4.8 hours). Its flat clock window failed, because the slice's
own `clk` insertion spanned 0.573 ns of the window's 0.6. `b3bf974` adds
two steps to the slice's repair rounds that narrow that insertion at both
ends, and run `rc` took `rb`'s build folder through them: make ran the
slice's repair rounds, final stage and views again, and, after `f516fb0`
made every stage of the top hash the slice's views, the whole top from its
power grid on (18:29 to 22:26, with both sign-offs and the own checks). `rc`'s figures fill the table
below ([the run record](runs/rtl_mends.rst), sections Layout run `rb` and
The slice's clock insertion and layout run `rc`). Both levels sign off:
SIGNOFF PASS at `rake_slice` (29 checks passed, `record` among them, on the
figures that `1402db0` recorded from `rc`'s slice) and at `rake_top` (29
checks passed; `record` not applicable, since that run wrote the figures).
The slice's insertion now spans 0.415 ns (sign-off's clock skew figure),
and every own check of `make signoff` passes (run in `rc` by
`scripts/signoff.sh slice` and `scripts/signoff.sh --own`), the flat clock
window with 4.532 to 5.030 ns.

CI passed 11 of 11 steps at `b3bf974` and at `50f6d96`, in clean clones with an empty home.

Release 1.1 is the second commit titled "Release 1.1", `d0c0a5e`, signed
off at both levels in its own clean run `u-rel` ([the release 1.1
record](runs/release_1_1.rst), [release note](doc/release.rst)). Release
1.2 is not recorded. Its candidate `x-rel` (`c45e25f`, [the release 1.2
record](runs/release_1_2.rst)) signed off at both levels but failed the flat
clock window, and `make strict-antenna` failed its top on one gate inside a
state SRAM. Main has moved past both with the RTL mends, spare cells at both
levels, the final stage's antenna margin and the chain tuning of
`f4f8b57`.

The table's figures come from run `rc`, whose checkout held the files of
`f516fb0` that the flow and sign-off read (the slice's sign-off compared
`runs/signoff.csv` as `1402db0` left it; the top's sign-off wrote the
top's rows that `50f6d96` holds): its slice layout, which is `rb`'s
through the hot-spot straps, its top layout, both levels' sign-off and the
project's own checks. Closed in run `rc`: every target in the table below,
at both levels, but one partly: the virus drop maps stand as drawn for
release 1.1 and were not drawn for `rc`. Open: the items under Open items
and the rows of `signoff/pending`, which lists sign-off's antenna count and
the deskew SRAMs' write energy as `tool:` rows, and the project's own
misses with their figures: the top's strict antenna gates, the lost byte
repeatability and the drop maps not drawn for `rc`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | at least 57.6 Msym/s a slice | 57.604 Msym/s | sign-off's bench (`+test=workload`) in `rc` | met |
| Latency, last finger in to LLR out, both codes | at most 26 cycles | 26 cycles | sign-off's bench (`+test=latency`) in `rc` | met |
| LLRs equal to the model, bit and cycle | every word | all twelve runs pass on RTL; gate-level simulation of both levels' synthesized and final netlists passes | sign-off's bench and gatesim in `rc` | met |
| LLR placement by arrival cycle | every word placeable | the placement generator places every word of six cases as the reference model picked it | `make placement` in CI at `340e2b1` | met for the cases run; see Open items |
| Slice cells (limit 104,000, planned 52,000) | first estimate 18,000 | 52,739 synthesized | `rc` | within the limit; 2.9 times the first estimate |
| Top cells without slices (limit 48,000, planned 24,000) | first estimate 12,000 | 23,928 synthesized | `rc` | within the limit; 2.0 times the first estimate |
| Slice outline | at most 2,810,000 um2 | 3,015.36 x 926.10 um, 2,792,525 um2 | `rc` | met |
| Top outline | 1.3 times as tall as wide, at most 14,700,000 um2 | 3,296.16 x 4,284.40 um, 1.300, 14,122,068 um2 | `rc` | met |
| Slice utilization | 52% +- 2 | 53.8% final | `scripts/check_utilization.tcl` in `rc` | met |
| Slice setup and hold, every corner and mode | no negative slack | +0.313 ns setup (slow), +0.050 ns hold (fast) | `rc` | met |
| Slice slew, capacitance, clock pins | Liberty limits, 150 ps clock pin slew (typical) | none over; 102.8 ps worst clock pin | `rc` | met |
| Slice DRC, LVS, antennas, routing | clean | all clean; DRC with the kit's main rules (extra rules left out, as at a release of over 10,000 cells) | `rc` | met |
| Slice static IR drop, virus window | 0.8% per level | 0.068% VDD, 0.067% VSS at 107.2 mW | `rc` | met |
| Top setup and hold, every corner and mode | no negative slack | +0.279 ns setup (slow), +0.050 ns hold (fast) | `rc` | met |
| Top slew, capacitance, antennas | Liberty limits, antenna rules | none over | `rc` | met |
| Top clock pin slew | at most 150 ps (typical) | 72.9 ps worst | `rc` | met |
| Top structure, equivalence, crossings | clean | all pass | `rc` | met |
| Top LVS, DRC | clean | both clean; DRC with the kit's main rules, the slices and SRAMs as checked black boxes | `rc` | met |
| Top power, virus window | reported | 481.1 mW with its slices | `rc` | |
| Top IR drop, virus window | 0.8% | 0.618% VDD, 0.610% VSS, worst over the top's cells | `rc` | met |
| IR drop summed over both levels | 1.6% rail, 1.2% SRAM pins | 0.616% rail (VDD and VSS, slice 2), 0.558% SRAM pins (VSS, slice 2) | `scripts/ir_sum.py` in `rc` | met |
| Mutants caught, slice's draw | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `rc` | met; `second_half` without reset stays a survivor, argued equivalent in Verification |
| Mutants caught, top's draw | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `rc` | met; `user_started` without reset and a finger-state term stay survivors, argued unobservable in [the mutant record](runs/mutants.rst) |
| Clock window | every `clk` sink within 4.5 to 5.1 ns | 4.532 to 5.030 ns flat, 0 of 34,527 pins outside | `scripts/flat/clock_window.tcl` in `rc` | met; each slice spans 0.415 ns, the top's own pins 4.739 to 5.030 ns |
| Flat timing, both modes and corners | no negative slack | func +0.279 ns setup, +0.147 ns hold (slow), +0.050 ns hold (fast); shift +0.822 ns setup (slow), +0.050 ns hold (fast) | `scripts/flat/timing.tcl` in `rc` | met |
| Scan shift, chains' clock domains | every chain shifts, no hop under an exemption | all chains of both levels shift; the hops from `clk` to `clk_ring` each pass a lockup latch | `scripts/scan_shift` in `rc` | met |
| Four-state reset simulation | no unknown on a control output after reset | none unknown | `tests/xsim` in `rc` | met |
| Hot-spot straps with timing closed after | straps over the hot spots in the final database | slice 72 straps and 288 stacks, routed clean (stage drop 2.32% to 0.69% on VDD at four times the virus power); the top's rails have no hot segment, so it has none; timing met at sign-off | slice `rb`, kept in `rc`; top `rc` | met |
| Virus drop maps before and after | drawn for both levels | `doc/pictures/hotspot/`: the stage's maps of `t-rel`, and sign-off's maps of releases 1.0 and 1.1, each with its scale in mV | `t-rel`, `s-base`, `s-rc` | met for release 1.1; not drawn again for `rc` |

![Routed top](doc/pictures/top_routed.png)

The routed top of run `rc`, 3,296 by 4,284 um, with its supply mesh drawn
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
  already joins it, which the kit's deck and sign-off do not. On run `rc`'s
  GDS the slice passes with no gate over the rule, and the top fails on two
  gates inside `u_llr_0`'s state SRAM at a cumulative ratio of 214.18 from
  Metal3 up (200 allowed), as `rb`'s top did inside `u_llr_1`'s at 211.11,
  `z`'s at 212.18 and `x-rel`'s on one input of `u_llr_1`'s state SRAM at
  254.32: the top has no diodes at its state SRAMs' pins.
  `signoff/pending` lists sign-off's count as a `tool:` row with this check
  standing in.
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
* The top's draw leaves `user_started` without reset (`u_slice_2`) and the
  earlier-bits term of the finger-state lookup held at 0 as survivors, both
  argued to change no output in [the mutant record](runs/mutants.rst), and
  the slice's draw leaves the deskew buffer's `second_half` without reset,
  argued equivalent in Verification, section Mutation check. The tool's
  proofs of all three did not finish.
* Sign-off asks for the bench's twelve runs to take under 40 s together.
  In `rc` they took 34.6 s at the slice and 28.4 s at the top, but 42 s in
  `y-rtl`'s checks on a busier machine, so the margin depends on the load.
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
