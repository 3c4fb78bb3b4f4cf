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

The picture shows the routed slice of run `full-slice` (see
[runs](runs/runs.rst)), 2,969 by 911 um: the four deskew SRAMs at the west
end with their pins facing the channel between the rows, the logic to the
east, the Metal5 straps over rows and SRAMs and the TopMetal1 straps that
are the slice's supply pins.

## Status

This is the first full pass. The slice has been taken through clock trees,
routing and GDS, and `signoff run` has been made on it with every check.
The top has been placed and its clock trees built on the slice's views, but
its detailed routing was not reached in this pass, so it has no GDS and no
sign-off run yet, and `make signoff` has not yet run to its end. Nothing is
signed off. Since the slice's views were written without wire parasitics
(see the open items), the next pass rebuilds them and the top.

The RTL is frozen at commit `83aa17b`. A later RTL change needs a reason from
a report, a review or a failing test, and is recorded with it.

Targets against measured results. The RTL figures are from commit `83aa17b`,
the slice's layout figures from run `full-slice` (flow of commit `467faa1`,
timing checks again with the constraints of commit `1af913a`) and the top's
from run `full-top` (flow of commits `467faa1` and `ee9ed38`):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | at least 57.6 Msym/s a slice | 57.604 Msym/s | bench `+test=workload` on RTL | met |
| Latency, last finger in to LLR out, both codes | at most 26 cycles | 26 cycles | bench `+test=latency` on RTL | met |
| LLRs equal to the model, bit and cycle | every word | all 11 runs pass on RTL; slice netlists pass gate-level simulation | `signoff` bench, gatesim | met |
| Mutants caught, top's draw | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants` (d6f24b5) | met |
| Mutants caught, slice's draw | 26 of 30, 14 of 20 in control | 22 of 30, 16 of 20 | `full-slice` | missed |
| Line and branch coverage | 90% | 99.7%, 98.7% | `signoff --only coverage` (d6f24b5); passes again in `full-slice` | met |
| Slice cells (planned 36,000, check at 1.5 times) | estimate 18,000 | 51,851 synthesized, 63,830 routed | `full-slice` | over the estimate, within the check |
| Top cells without slices (planned 24,000) | estimate 12,000 | 23,978 synthesized | `full-top` | over the estimate, within the check |
| Slice utilization | 52% | 54.4% routed (51.1% placed) | `full-slice`, `scripts/check_utilization.tcl` | missed by 0.4 points beyond the 2-point band |
| Top outline | 1.3 times as tall as wide | 3,249.6 x 4,223.9 um, 1.300 | `full-top` | met |
| Slice setup, slow corner, routed | no negative slack | -1.570 ns, 965 endpoints | `full-slice` | missed |
| Slice hold, fast corner, routed | no negative slack | -0.016 ns, 2 endpoints | `full-slice` | missed |
| Slice slew and capacitance | Liberty limits | 12 pins over slew, 4 over capacitance | `full-slice` | missed |
| Slice DRC, LVS, antennas, routing | clean | LVS, antennas and routing clean; DRC without a verdict (7 of 9 deck parts clean, 2 unfinished) | `full-slice` | DRC open |
| Slice static IR drop at virus power | 0.8% per level | 0.069% VDD, 0.051% VSS | `full-slice` | met |
| Top setup and hold, routed | no negative slack | not measured; -0.314 ns at global routing | `full-top` | open |
| Clock skew and insertion delay | every `clk` sink within 4.5 to 5.1 ns | slice registers alone span 0.64 ns (2.19 to 2.83 ns); flat window not measured | `full-slice` | missed in the slice, open at the top |
| IR drop summed over both levels | 1.6% rail, 1.2% SRAM pins | not measured | | open |
| Top DRC, LVS | clean | not run | | open |

## Open items

* The slice misses setup by 1.57 ns. The flow estimates long wires lighter
  than sign-off's extraction, so it left a 118 fF net on a `sg13g2_nor4_1`
  unbuffered ([record](runs/first_full_pass.rst)). Its own extraction also
  never reached the timer, so the slice's timing views carry no wire
  parasitics and understate its clock insertion delay by about 0.7 ns.
* The slice's clock tree spreads its registers over 0.64 ns, more than the
  whole 0.6 ns window, because the gated `seed` branches are not balanced
  against the rest.
* The slice's own mutant draw catches 22 of 30; the survivors are listed in
  the record and need sharper tests.
* The top's global routing ends with 1,648 overflows, because the routed
  slices block every routing layer and the top's nets must use the 17 um
  strip west of the slices, the channels and the corridor. Its detailed
  routing did not finish in this pass (the antenna repair's incremental
  global route did not end, a second run stopped in placement checks, and
  a third reached detailed routing with about 16,800 violations in its
  first iteration).
  Placing the top's pins in line with the slices' pins and widening the
  strip are the next steps.
* The repair stage on extracted parasitics (`flow/eco.tcl`) stops in
  detailed routing with `DRT-1010` and is not yet part of the flow.
* The flat timing, the flat clock window and the IR drop summed over both
  levels need the top's extracted layout and have not run. The scripts are
  `scripts/flat/timing.tcl`, `scripts/flat/clock_window.tcl` and
  `scripts/ir_sum.py`. The IR sum has been seen to fail on a hand-made top
  file and the flat timing script on a missing netlist; the clock window
  script has not run.
* The top's drop analysis is fed at six TopMetal2 taps a rail
  (`signoff/rake_top.power.toml`), but has not run, so whether it treats a
  slice's supply pin as one node is not yet established.
* The locked planned cells (36,000 slice, 24,000 top) rest on estimates that
  the design misses by 2.9 and 2.0 times, and the outline has not yet joined
  the limits. `FINGERS` stays at 8 for the reasons in
  [the first synthesis record](runs/first_synthesis.rst).
* A finger that rejoins while its user is forced through the previous slot
  can overwrite its own unread words, even within the 40-chip bound. The
  overflow counter counts it; the Interface specification (section Scheduler)
  states it.
* The despreader's delivery bound of 20 cycles needs fingers spread over the
  chip; fingers aligned to one chip boundary cannot all meet it.

## Using the repository

The tools that the project needs are the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD flow scripts' platform files in `$FLOW_HOME` (read at run time),
Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus
Verilog 13, KLayout and Python 3, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, test cases, `signoff` lock, design, bench, coverage and mutants at the top, the slice through placement with the floorplan check and the scan shift simulation, the four-state reset simulation, and early sign-off runs of both levels; about 25 minutes on 15 cores |
| `make cases` | writes the test cases with the generator and the model |
| `make slice-place`, `make slice-final`, `make slice-views`, `make top-final` | the flow by stage (synthesis, floorplan, power grid, global placement with scan stitching, placement, clock trees, routing, final database and GDS); each stage is redone when the content of its inputs changes |
| `make signoff` | builds both levels to GDS, runs `signoff run` on each and the project's own checks (`scripts/signoff.sh`) |
| `make slice-floorplan-check` | holds the placed slice to its floorplan targets |
| `make pictures` | the layout pictures in `doc/pictures` |

The documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), verification (`verification.rst`),
integration notes (`integration.rst`) and the design review
(`design_review.rst`). Runs that decided something are recorded in `runs/`.
