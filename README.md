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

The routed slice of run `h-slice` (see [runs](runs/runs.rst)), 3,015 by
926 um: the four deskew SRAMs at the west end with their pins facing the
channel between the rows, the logic to the east, the Metal5 straps over rows
and SRAMs and the TopMetal1 straps that are the slice's supply pins.

## Status

This is the closure pass. The build folder was empty at its start, and both
levels were built again by make on the flow of this pass
([the closure record](runs/closure.rst)).

The slice is closed apart from one class. Its sign-off run of `h-slice`
ends SIGNOFF OPEN with 27 checks passed: no setup or hold miss at any corner
in either mode, DRC, LVS, the drop analysis, gate-level simulation from
every random start, and the mutant check. What stays open is
the slew at four SRAM read-address pins, behind `sg13g2_buf_1` repair
buffers that the one repair round of this build added and that its own
extraction already showed. A second round, run after the sign-off run,
brought them down to two pins at 0.68 and 0.64 ns against 0.60 ns on the
flow's extraction, so the repair needs stronger buffers on those nets. The slice's routed
WNS before any repair round came within 0.12 ns of its placed WNS (it was
1.8 ns behind in `e-slice`), and its utilization is 52.9%.

The top was rebuilt on the new slice views with repeaters on every net that
crosses the stack, a slice abstract that obstructs the slice's signal layers
whole, and a clock trunk that stops short of the window's end. In this
session it was routed with 37 shorts left on Metal5 over one state SRAM,
and it has no sign-off run on these views: the top's figures in the table
below are those of run `h-top` (commit `15121f7`) unless a row names the
closing build. `make signoff` has not run to its end from a clean checkout.
Nothing is signed off.

The RTL is frozen at commit `83aa17b`. Two slice modules changed since then
for failing tests, with the reasons in
[the functional record](runs/functional.rst).

The documents and flow are at the README's own commit; the figures come
from the runs and commits named here. Targets against measured results. The
RTL figures are from commit `c403e92`;
the slice's layout figures are from run `h-slice` (flow of commit `fa7e631`,
final stage and views of commit `1d14caa`, sign-off configuration of commit
`c403e92`); the top's layout figures are from run `h-top` (commit `15121f7`)
unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | at least 57.6 Msym/s a slice | 57.604 Msym/s | bench `+test=workload` on RTL | met |
| Latency, last finger in to LLR out, both codes | at most 26 cycles | 26 cycles | bench `+test=latency` on RTL | met |
| LLRs equal to the model, bit and cycle | every word | all 12 runs pass on RTL; the slice's netlists pass gate-level simulation from three random starts and all ones | `signoff` bench, gatesim (`h-slice`) | met at the slice; the top's gate-level run is to be repeated |
| Slice cells (limit 104,000, planned 52,000) | first estimate 18,000 | 51,975 synthesized | `h-slice` | within the limit; 2.9 times the first estimate |
| Top cells without slices (limit 48,000, planned 24,000) | first estimate 12,000 | 23,978 synthesized | closing build | within the limit; 2.0 times the first estimate |
| Slice outline | at most 2,810,000 um2 | 3,015.36 x 926.10 um, 2,792,525 um2 | `h-slice` | met |
| Top outline | 1.3 times as tall as wide, at most 14,700,000 um2 | 3,296.16 x 4,284.40 um, 1.300, 14,122,068 um2 | closing build | met |
| Slice utilization | 52% +- 2 | 49.6% placed, 52.7% with the clock tree, 52.9% final | `h-slice`, `scripts/check_utilization.tcl` | met |
| Slice setup and hold, routed, every corner and mode | no negative slack | +0.094 ns setup (slow), +0.039 ns hold | `h-slice` | met |
| Slice slew and capacitance | Liberty limits | 4 SRAM read-address pins over the SRAM's 0.595 ns limit (0.979 ns) at the slow corner, 2 at the typical | `h-slice` | missed |
| Slice clock | port skew at most 0.5 ns, clock pin slew at most 150 ps (typical) | 0.119 ns port skew, mean latency 2.625 ns (slow); 83 ps slew | `h-slice` | met |
| Slice DRC, LVS, antennas, routing | clean | all clean; DRC with the kit's main rules (extra rules left out, as at a release of over 10,000 cells) | `h-slice` | met |
| Slice static IR drop | 0.8% per level | 0.06% VDD, 0.13% VSS at 74.4 mW | `h-slice` | met |
| Mutants caught, slice's draw | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `h-slice` | met |
| Top setup, routed | no negative slack | -2.303 ns (`scan_out[7]`), -3.768 ns (`ring_out_data`, shift) | `h-top` | missed in `h-top`; the repeater plan is not yet signed off |
| Top DRC, LVS | clean | LVS: 2 shorts through notches of the old slice abstract; DRC: 10 Metal5 spacing markers | `h-top` | missed in `h-top`; the abstract now obstructs the slice's signal layers whole |
| Clock window | every `clk` sink within 4.5 to 5.1 ns | 4.642 to 5.174 ns flat (`h-top`); 4.539 to 5.051 ns in the closing build's first repair round, on its own extraction with the slices' Liberty insertion delays | `scripts/flat/clock_window.tcl`; closing build | missed in `h-top`; the flat measure of the closing build is to come |
| Top setup and hold, routed, before repair | no negative slack after repair | -0.402 ns setup, -0.616 ns hold (flow's extraction) | closing build | not signed off |
| Top IR drop | 0.8% | 0.675% VDD, 0.632% VSS | `h-top` | met in `h-top` |
| IR drop summed over both levels | 1.6% rail, 1.2% SRAM pins | 0.666% rail, 0.599% SRAM pins | `scripts/ir_sum.py` on `e-slice` and `h-top` | met in `h-top` |

![Placed top](doc/pictures/top_placed.png)

The top of the closing build after its clock tree, 3,296 by 4,284 um: four
slices in the stack with the band between slices 1 and 2, the 60 um strip to
their west and the corridor to their east, the state SRAMs in the band and
the top's cells (the LLR units, the ring node and the crossing nets'
repeaters) in the band and the corridor.

## Open items

* The top has no sign-off run on this pass's slice views. The closing build
  routed it with 37 shorts on Metal5 over the state SRAM of `u_llr_1`, where
  signal wires meet the SRAM grid's straps (the route stage now keeps Metal5
  clear over the state SRAMs, not yet run); its repair rounds, final stage
  and the sign-off runs of the top, flat timing, the clock window, the IR
  sum and the top's scan checks are next.
* `make signoff` has not run to its end from a clean checkout. The closing
  build ran by make from an empty build folder, but in steps: the slice's
  stages up to its repair round under one make run, the rest under a second
  one, and the slice's sign-off run by hand while the top was built (see the
  record).
* The slice misses slew at four SRAM read-address pins (above). The flow now
  runs a second repair round on the slice, which left two of them over the
  limit on its own extraction (0.68 and 0.64 ns against 0.60 ns); the repair
  buffers on those 0.12 pF nets are `sg13g2_buf_1`.
* The top's clock window: the closing build's tree spread the top's own
  registers from 4.08 to 5.00 ns, so the repair stage must raise the early
  groups by up to 0.4 ns. The LLR units spill from the band into the
  corridor, and the tree reaches the corridor's far end late.
* Global routing of the top left 370 overflows in the closing build, nearly
  all in gcells at the slices' east edges, where the `cmb_` pins open into
  the fully obstructed slice abstract.
* The top's rows in `signoff/pending` still describe run `h-top`; the fixes
  of this pass (repeaters, abstract, reset-open clock gates, shift-mode
  exemption) have not been measured at the top yet.
* The hot-spot IR stage, the IR maps before and after it, and release 1.0
  are not started.
* Two mutants of the slice's draw survive: one leaves the deskew buffer's
  `second_half` without reset, and one holds `same_slot` at 0 in the new
  rejoined-finger term of the scheduler. The draw passes (28 of 30), but the
  second asks for a test in which a rejoined finger's readiness matters.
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
