# Gila-HDR

Gila-HDR is the staggered two-exposure HDR merge engine of an automotive
camera processor. It takes the long and the short exposure of a
1920-wide sensor as two AXI4-Stream inputs, two 12-bit pixels per beat,
keeps 24 long rows in six 2048x64 SRAMs and two short rows in two
1024x64 SRAMs, detects motion over a 3x5 window against a
piecewise-linear noise model, and blends each pair into a 20-bit U16.4
pixel. It runs at 85 MHz on IHP SG13G2, with APB configuration on a
separate 50 MHz clock.

![Routed block](doc/layout.png)

The picture shows the routed block of run `route-2` (drawn from its GDS
by `scripts/layout_picture.py`): the six delay-line banks in two rows,
the channel of logic and wiring between them, the history banks at the
north and south of column 4 with the parameter sets and arithmetic
between them, the APB strip along the south edge, and the TopMetal1
supply stripes over everything.

## Status

The design is not signed off. The first full pass is done: RTL, bench,
scan, clock tree, routing, GDS and a whole `signoff run` in both modes,
every group and both decks. The last run, signoff-2, ended in
`SIGNOFF FAIL` with 27 checks passed and two failed (slack and
electrical), because its misses were listed in `signoff/pending` only
after it had started. The RTL is frozen at commit 2169b20. What
the last run missed stands in `signoff/pending` with its figure. Figures
come from the commits and runs named in each row; runs/ holds the
records.

Runs: `route-1` and `signoff-1` on the flow of commit 4d2938c (GDS merge
2178581); `route-2` and `signoff-2` on the flow of commit 9568089, with
the net renaming of e46d4c8 applied to the routed database. All timing
is at the slow corner unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 85 MHz (11.764 ns), slow corner, 5% OCV, 0.35 ns uncertainty | WNS -0.374 ns, 23 of 12,165 endpoints (SRAM enables of the history banks, the stall enable into the short input's west end, four SRAM reads); -1.503 ns and 148 endpoints in signoff-1 | `signoff-2`; `signoff-1` |
| hold | met at the fast corner | met in both modes (-0.014 ns, 22 endpoints, in signoff-1) | `signoff-2` |
| APB clock | 50 MHz | met | `signoff-2` |
| port budgets | 4.7 ns west, 5.3 ns east, 10 ns south | met (part of the slack check) | `signoff-2` |
| insertion delay | at most 2.7 ns, slow corner | 3.18 ns latest register or SRAM clock pin (own script, late arrival with derate); the tool's mean register arrival 2.74 ns, skew 0.59 ns | own check, `route-2` |
| skew | at most 0.6 ns | 0.606 ns over registers and SRAM clock pins, including the intended 0.3 ns delay of the delay-line capture clocks | own check, `route-2` |
| slew, capacitance, fanout | Liberty and SDC limits | 7 pins over the slew limit (scan enable of copied clock gates), 3 over 0.3 pF; 199, 132 and 21 in signoff-1 | `signoff-2` |
| static IR drop | at most 3% | 0.075% (0.90 mV) | `signoff-2` |
| DRC, LVS | no marker, no mismatch | DRC: no marker, main and extra rules; LVS: pass | `signoff-2` |
| size | about 31,000 cells | 41,394 logic cells (1.5 times the plan is allowed) | `signoff-1` |
| outline | about 2:1, 52% starting utilization | die 3288.96 x 1598.94 um (5,258,849.7 um2), core 3268.80 x 1576.26 um, 51.8% at placement by the specification's measure | `place-2`, floorplan check |
| throughput | at least 87.4% of cycles | 99.91% over whole 1920-wide rows | bench `workload` |
| four-frame stall run | bit-exact, no pixel lost or repeated | passes on the RTL and on both netlists | bench `stalls`, `gatesim` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | `signoff-1` |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | `signoff-1` |
| stall enable net | routed slow-corner slack and worst transition | `advance`: slack +0.019 ns, worst transition 1.418 ns, 91 nets, 260 loads (nominal extraction) | `report_broadcast.tcl`, `route-2` |
| broadcast nets | routed slow-corner slack and worst transition | frame parameters: slack +1.907 ns, worst transition 0.464 ns, 1,435 nets, 5,055 loads (nominal extraction) | `report_broadcast.tcl`, `route-2` |
| power | (recorded) | 53.6 mW on the workload, typical corner | `signoff-2` |


What is closed: the specification, interface and review table (doc/);
the reference model and the self-checking testbench, whose ten runs pass
the bench, coverage, mutant and gate-level checks; the floorplan, pins,
power grid with the SRAM straps, scan swap and stitching; the clock
trunk and tree; routing with no overflow, no router violation and no
antenna violation; GDS, DRC and LVS; static IR drop; the hand-off views; equivalence of the final netlist with the
synthesized one and with the RTL; the crossings; the project's own
checks of scan shift, four-state reset, SRAM straps and congestion.

What is open: the setup misses, the clock insertion delay and skew limits, and the
remaining slew and capacitance pins, each with its figure and cause in
`signoff/pending`; `make signoff` has not yet been run from a clean
checkout (the second routing got its net names by an in-place rename,
described in runs/route_2.rst).

## RTL freeze

The RTL is frozen at commit 2169b20, after the first full sign-off run
had been read. From there on an RTL change needs a reason from a report,
a review or a failing test, named in its commit. The outline is frozen
with it: die 3288.96 x 1598.94 um (5,258,849.7 um2), core 3268.80 x
1576.26 um.

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts with
its ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the `signoff` command, which is the
project's sign-off and judges everything built here.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, then the flow to global placement with the floorplan, constraint and early sign-off checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, each rerun only when the content of its inputs changes |
| `make views` | hand-off views in build/flow/views: GDS, abstract LEF, netlist, SDC, and Liberty and SPEF at the slow and fast corners |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run` in full and the project's own checks (`scripts/own_checks.sh`) |
| `make check` | floorplan, scan and grid check on the placed database |
| `make utilization` | the utilization figure of the specification |

A whole `make signoff` takes about two hours on 15 cores. Build output
goes to build/, which is never committed. doc/signoff.rst lists the
project's own checks and says where the two recorded results come from.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | reference model package and top-level testbench |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | ORFS configuration and hook scripts |
| scripts/ | the project's own checks, the CI script and the view writer |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, floorplan, sign-off |
| runs/ | run table and records |

## Known weaknesses

- The clock insertion delay misses the specification (3.18 ns against
  2.7 ns). About 1 ns goes in the port's wire up the west edge and the
  trunk to the tap, and the rest in the tree to the far corners of column
  4 and the clock gates, whose only cell in the kit has drive strength 1.
- Copying the clock gates by region (218 gates for 40 in the RTL) gives
  the stall enable `advance` and the scan enable many more loads. The
  stall enable now misses setup into the short input's clock gates at
  the west end by up to 0.30 ns, and the scan enable tree has 7 pins
  over the slew limit.
- The clock tree check counts the delay-line capture registers, whose
  clock is delayed on purpose by one delay cell to give the SRAM reads
  time, so its skew includes that delay.
- The stall-enable and broadcast figures come from the project's own
  script with the kit's nominal extraction; the tool's timing uses the
  maximum RC and reads up to about 0.6 ns worse on the same paths.
- The four-state reset simulation treats the SRAMs as black boxes with
  unknown outputs, because the kit's SRAM model needs a behavioural
  module that the kit does not hold.
- The write queue never fills: a word held back by a read is written in
  the next cycle, while the next word takes the second entry. Its
  `lexp_tready` path is therefore never exercised, and the overflow
  assertion cannot fire.
- Throughput is measured over whole rows at full input rate, without
  vertical blanking.
- The sign-off bench build does not enable SystemVerilog assertions, so
  the RTL's queue and bank assertions are checked only in a separate
  build with `--assert`, which was run once and is not part of CI.
- One bench case (the `drain` run) applies `rst_n` in test mode with
  `clk` stopped, the only way found to show a valid bit without reset.
- The cancelled-commit case behind an earlier acknowledged commit that
  still waits for a frame is covered by the commit run's sweep of
  `presetn` over every cycle of a commit, but not as a case of its own.
- The hand-off SPEF is the kit's nominal extraction; the Liberty models
  of both corners were timed with it.
