# Gila-HDR

Gila-HDR is the staggered two-exposure HDR merge engine of an automotive camera processor. It takes the long and
the short exposure of a 1920-wide sensor as two AXI4-Stream inputs, two 12-bit pixels per beat, keeps 24 long
rows in six 2048x64 SRAMs and two short rows in two 1024x64 SRAMs, detects motion over a 3x5 window against a
piecewise-linear noise model, and blends each pair into a 20-bit U16.4 pixel. It runs at 85 MHz on IHP SG13G2,
with APB configuration on a separate 50 MHz clock.

![Routed block of release 1.5 (route-14)](doc/layout.png)

## Targets

Figures of release 1.5 are from run `route-14` and its sign-off `signoff-13`, one `make signoff` from a clean
clone of commit 2326e2d (runs/route_14.rst). The commits after 2326e2d change only the records and the documents.

| target | specification | release 1.5 (`route-14`, `signoff-13`) | release 1.4 (`route-12`) |
|---|---|---|---|
| core clock `clk` | 85 MHz (11.764 ns) at the slow corner (1.08 V, 125 C), 5% OCV, 0.35 ns setup uncertainty, hold met at the fast corner | setup WNS +0.382 ns, hold WNS +0.097 ns | +0.284 ns, +0.114 ns |
| APB clock `pclk` | 50 MHz (20.0 ns), asynchronous to `clk` | met | met |
| clock tree | insertion delay at most 2.7 ns at the slow corner, skew at most 0.6 ns | 2.268 ns, skew 0.570 ns | 2.154 ns, 0.402 ns |
| static IR drop | at most 3% per rail | 0.045% | 0.060% |
| throughput | at least 87.4% of cycles (1080p60 with blanking at two pixels per clock) | 99.91% | 99.91% |
| power | at most 39.39 mW on the workload at the typical corner, 10% below release 1.4 | 37.77 mW | 43.77 mW |
| die outline | 3288.96 x 1598.94 um (5,258,849.7 um2), core 3268.80 x 1576.26 um, frozen at RTL freeze | as specified, abstract byte for byte release 1.4's | as specified |
| cells | about 31,000 planned, at most 62,000 | 40,977 logic cells in synthesis, 60,299 placed | 40,977, 60,219 |

## Releases

| release | commit | run | content |
|---|---|---|---|
| release 1.0 | 20e9fac | route-7, signoff-6 (make signoff at ead8c81) | first release, not signed off: clock insertion delay 3.011 ns |
| release 1.1 | e4ccc56 | route-9, signoff-7 (make signoff at b4773c9) | clock tree placed by the flow's own script, not signed off: hold, one capacitance pin, clock skew 0.631 ns |
| release 1.2 | 856e76f | route-10, signoff-9 (make signoff at eecb971) | hold stage after the ECO with the clock tree's wires held, signed off |
| release 1.3 | 08ef852 | route-11, signoff-10 (make signoff at 08ef852) | 66 groups of spare cells after the hold stage, signed off |
| release 1.4 | 04e06fa | route-12, signoff-11 (make signoff at 04e06fa) | `STATUS.CORE_RESET_SEEN` and `ID` = 0x47480101 in metal alone on release 1.3's layout (nine masks), signed off |
| release 1.5 | 2326e2d | route-14, signoff-13 (make signoff from a clean clone at 2326e2d) | new layout of release 1.4's function for power: slew-sized clock roots and leaves, power recovery after global routing, stall enable nets held (R-17); 37.77 mW, SIGNOFF PASS, release bars passed (`--release`, 30), own checks 19 of 19 |

A release is named by its commit, and the repository carries no tags. Release 1.5 has release 1.4's RTL,
registers, `ID` and abstract, and `make signoff` on main builds it from the RTL. Its first layout, route-13
(commit 2d77962), failed the own check `broadcast` and is superseded. Release 1.4 is still built
from its own commit 04e06fa with the repository's history: `git checkout 04e06fa && make signoff` rebuilds
release 1.3 from 08ef852 by `git archive` and applies the metal change. The releases document
(doc/releases.rst) gives the history, and runs/power_1.rst the power breakdown and the trials of release 1.5.

## What is open

- Nothing of release 1.5's targets. `make signoff` from a clean clone of 2326e2d ended with SIGNOFF PASS (lock
  compared, `signoff/pending` empty) and `Own checks: 19 passed, 0 failed`.
- The `clk` skew is 0.570 ns against the 0.6 ns limit, a margin of 30 ps, over the 0.50 ns that the
  specification aims at because the routed roots read slower than their estimate.
- The weaknesses below.

## Building

You need the tools installed on this machine: OpenROAD-flow-scripts with
its ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the `signoff` command, which is the
project's sign-off and judges everything built here.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the assertion simulation, then the flow to global placement with the floorplan, constraint and early sign-off checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `hold`, `spares`, `final` | flow stages, each rerun only when the content of its inputs changes; `eco` is the ECO on the routed database (read data lines, then a repair planned from their extraction), `hold` repairs the hold misses and overloaded nets that the ECO result's extraction shows, then lets the router mend any fault left at the clock wires that both stages hold, and `spares` adds the spare groups where fill cells stood and routes their tie nets |
| `make views` | hand-off views in build/flow/views, each checked (see doc/integration.rst) |
| `make signoff` | release 1.5 from a clean checkout: the flow from the RTL, GDS and the views, then `signoff run --record` in full, the comparison of the views with sign-off's files and the project's own checks (`scripts/own_checks.sh`) |
| `make base`, `metal-eco` | the metal-only procedure, kept for the next such change and not part of the release build: release 1.3 rebuilt in build/base from 08ef852 with that commit's own Makefile and flow, then release 1.4's plan (flow/metal_eco_plan.tcl) joined and routed in the flow variant `metal_eco` |
| `make check`, `utilization` | floorplan, scan and grid check on the placed database, and the utilization figure of the specification |
| `make unit-picture`, `tree-picture` | doc/units.png, the cells coloured by unit, and doc/clock_tree.png, every clock tree connection coloured by its stage |

## Documents and run records

doc/ holds the specification, interface, design review, floorplan, sign-off, integration and releases documents.
The sign-off document lists the project's own checks and says where the two recorded results come from, the
integration notes describe the hand-off views, and the floorplan document shows the clock tree, the spare groups
and release 1.4's patch. runs/ holds the run table (runs/index.rst) and the records. The RTL is in rtl/ (one
module per file), the reference model and testbench in tb/, the checks' inputs in tests/cases/, the SDC in
constraints/, the ORFS configuration and hooks in flow/, the own checks, CI scripts and view writer in scripts/,
and the sign-off configuration, locked limits and pending items in signoff/. Build output goes to build/, which
is never committed.

## Known weaknesses

- The ECO's reroute leaves nets a few hundredths of a nanosecond over the flow's 0.6 ns transition aim (30 pins up
  to 0.63 ns in route-14, at the stage's own extraction), which the hold stage then splits. Nets that the hold
  stage itself reroutes, and the spare stage's, are judged only by sign-off against the Liberty limits and by the
  own check `broadcast` on the stall enable and frame parameters.
- After the hold plan inserts its trial cells, the timer's worst setup figure in that session reads -12.650 ns on
  route-14 although the routed result reads +0.382 ns at sign-off. No decision uses it, and its cause was not traced
  (runs/eco_5.rst).
- `write_timing_model` writes no earliest arc, so each Liberty output has one clock-to-output arc, from its
  latest path, and `lexp_tready` and `sexp_tready` change up to 4.0 ns earlier than the slow model says
  (route-10, route-11). The check arcs carry the 5% derate, and the clock driver left out of the models makes
  them up to 58 ps more lenient in input hold at the slow corner. The integration notes give the margins to
  keep, or time the boundary flat.
- The bank macro enables and row-multiplexer gates come from the read decision at the west end, so that path
  crosses the core twice in one cycle (RV-2). It is timed and met as an ordinary single-cycle path, and moving
  the stall term of those enables to the banks was not done.
- The four-state reset simulation treats the SRAMs as black boxes with unknown outputs, because the kit's SRAM
  model needs a behavioural module that the kit does not hold.
- Throughput is measured over whole rows at full input rate, without vertical blanking.
- The `drain` bench run applies `rst_n` in test mode with `clk` stopped, the only way found to show a valid bit
  without reset. A cancelled commit behind an earlier acknowledged one that still waits for a frame is covered
  by the commit run's sweep of `presetn` over every cycle of a commit, not as a case of its own.
- The mutant in `rtl/hdr_delay_line.sv` (line 111) that never clears a bank's pending read flag survives. The
  capture register then loads again on later advances, but the SRAM's read data holds between reads (`A_REN` is
  low on writes and idle cycles), so no output changes and no bench case can catch it. This rests on that
  reasoning and the SRAM model, as the sign-off tool's proof did not decide it on a design of this size.
- The hold stage's mending session compares held nets by wire encoding, not geometry, and an inner clock net that
  receives an antenna diode is no longer held. The own check `clock_tree` judges the clock on the final layout.
- The spare stage's routing moves neighbours of the new tie nets (358 nets by up to 14 um in route-11). The strip
  groups are 414 to 544 um from a free register clock leaf, the tied spare registers show as unclocked to
  OpenSTA's own setup check, and the planner's greedy cover is not shown to be minimal.
- The written SDC keeps the slow corner's reference registers, and sign-off takes others at the fast corner.
  `scripts/compare_views.py` measures the offset in every `make signoff` (R-18): on route-14 the written ones see
  the clock 14.4 ps (`clk`) and 2.3 ps (`pclk`) later than sign-off's at the fast corner.
- Sign-off's power weighs the SRAM clock pin's states by the product of the enables' separate duties. Counting
  the workload's accesses gives about 24.6 mW at the eight clock pins, against 6.73 mW for the macros in
  sign-off's figure, so the silicon may draw more than the signed-off 37.77 mW (runs/power_1.rst, SRAMs).
- After `presetn` alone `STATUS.CORE_RESET_SEEN` reads 1, because a core reset inside `presetn` cannot be seen.
  Software that resets the APB side alone commits its parameters once more than it must.
