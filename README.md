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

![Placed slice](doc/pictures/slice_placed.png)

The picture shows the placed slice of run `final` (see
[runs](runs/runs.rst)), 2,969 by 911 um: the four deskew SRAMs at the west
end with their pins facing the channel between the rows, the logic to the
east, and the Metal5 and TopMetal1 straps of its power grid.

## Status

This is the trial netlist: specification, reference model, full RTL,
testbench and the flow through placement at both levels. The design is not
signed off. Clock trees, routing, GDS, the power and IR runs and the full
sign-off run come next.

Targets against measured results. The RTL figures and the placed figures
are from commit `d6f24b5` (runs `final` and `final-top`, flow of commit
`2bc9e1f`), and the CI figures from a clean checkout of that commit:

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | at least 57.6 Msym/s a slice | 57.604 Msym/s | bench `+test=workload` on RTL | met |
| Latency, last finger in to LLR out, both codes | at most 26 cycles | 26 cycles | bench `+test=latency` on RTL | met |
| LLRs equal to the model, bit and cycle | every word | all 11 runs pass | `signoff --only bench` | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants` | met |
| Line and branch coverage | 90% | 99.7%, 98.7% | `signoff --only coverage` | met |
| Slice cells (planned 36,000, check at 1.5 times) | estimate 18,000 | 51,820 | slice synthesis | over the estimate, within the check |
| Top cells without slices (planned 24,000) | estimate 12,000 | 23,940 | top synthesis | over the estimate, within the check |
| Slice utilization | 52% | 50.9% placed | `final` | within the floorplan check's 2 points |
| Top outline | 1.3 times as tall as wide | 3,250 x 4,224 um, 1.300 | `final-top` | met |
| Setup at the slow corner, placed, milestone | WNS no worse than -0.43 ns | slice +0.253 ns, top -0.047 ns | `final`, `final-top` | met at both levels |
| Setup and hold, all modes and corners, routed | no negative slack | not run | | open |
| Clock skew and insertion delay | 0.6 ns, 5.1 ns | not run | | open |
| Static IR drop at 1.25 times virus power | 24 mV per rail, 18 mV at SRAM pins | not run | | open |
| DRC and LVS | clean | not run | | open |

## Open items

* The slice is 2.9 times and the top 2.0 times the plan's cell estimates.
  Both pass the size check, but the planned sizes in the specification's
  limits rest on those estimates and must be corrected. `FINGERS` stays at 8
  for the reasons in [the first synthesis record](runs/first_synthesis.rst).
* The slice outline follows from the top's stack and aspect ratio, not from
  the plan's 2,200 by 660 um, which cannot hold the cells at 52%
  ([record](runs/slice_outline.rst)). It joins the limits at RTL freeze.
* A finger that rejoins while its user is forced through the previous slot
  can overwrite its own unread words, even within the 40-chip bound. The
  overflow counter counts it; the Interface specification (section Scheduler)
  states it.
* The despreader's delivery bound of 20 cycles needs fingers spread over the
  chip; fingers aligned to one chip boundary cannot all meet it.
* No clock tree, routing, GDS, power, IR, DRC, LVS, equivalence, crossing or
  gate-level run has been made. The scan chains are stitched at global
  placement, but no scan shift simulation has been run.

## Using the repository

The tools that the project needs are the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD flow scripts' platform files in `$FLOW_HOME` (read at run time),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout and Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, test cases, `signoff` lock, design, bench, coverage and mutants at the top, the slice through placement with the floorplan check, and early sign-off runs of both levels; about 21 minutes on 15 cores |
| `make cases` | writes the test cases with the generator and the model |
| `make slice-place`, `make slice-views`, `make top-place` | the flow by stage; each stage is redone when the content of its inputs changes |
| `make slice-floorplan-check` | holds the placed slice to its floorplan targets |
| `make pictures` | the layout pictures in `doc/pictures` |

The documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), verification (`verification.rst`),
integration notes (`integration.rst`) and the design review
(`design_review.rst`). Runs that decided something are recorded in `runs/`.
