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

The picture shows the routed block of run `route-7` (drawn from its GDS by
`scripts/layout_picture.py`): the six delay-line banks in two rows, the
channel of logic and wiring between them, the history banks at the north
and south of column 4 with the parameter sets and arithmetic between
them, the APB strip along the south edge, and the TopMetal1 supply
stripes over everything. doc/units.png shows the same placement with
the cells coloured by unit.

## Status

The design is **not signed off**: the clock insertion delay of the
project's own check misses its 2.7 ns limit. The release run is
`route-7` with its sign-off `signoff-6`, one uninterrupted `make signoff`
from a fresh clone of commit ead8c81 with an empty build folder
(runs/route_7.rst). The sign-off command's verdict on it is
`SIGNOFF PASS gila_hdr: 28 passed`, with the lock not compared because
the clone stood outside the folder that holds it. Of the project's own
checks, the clock tree misses (latest sink 3.011 ns) and the other nine
pass. `signoff run --release` on the same build, from a clone of commit
3f2b3d0 where the lock is compared, gave `SIGNOFF PASS gila_hdr: 30
passed` (signoff-6r). The command does not judge the clock insertion
delay: its row in `signoff/pending` has a key of the project's own, so
the release bars pass while the project's own check still fails.
Figures below come from route-7 and signoff-6 at commit ead8c81 unless
the row names another run, and runs/signoff.csv holds the figures that
signoff-6 recorded.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 85 MHz (11.764 ns), slow corner, 5% OCV, 0.35 ns uncertainty | WNS +0.244 ns (bank 5 read into its register); -0.072 ns and 6 endpoints in signoff-4 | `signoff-6` |
| hold | met at the fast corner | met in both modes (worst +0.057 ns at the fast corner) | `signoff-6` |
| APB clock | 50 MHz | met | `signoff-6` |
| port budgets | 4.7 ns west, 5.3 ns east, 10 ns south | met (part of the slack check) | `signoff-6` |
| insertion delay | at most 2.7 ns, slow corner | 3.011 ns latest register or SRAM clock pin, mean 2.849 ns (own script, sign-off's extraction); 5,110 of 5,229 sinks over 2.7 ns | own check, `route-7` |
| skew | at most 0.6 ns | 0.366 ns over every register and SRAM clock pin | own check, `route-7` |
| slew, capacitance, fanout | Liberty and SDC limits | met: worst SRAM read pin 63.7 fF against 64 fF, worst SRAM data input 0.534 ns against 0.595 ns (33 capacitance pins and 1 slew pin over in signoff-4) | `signoff-6` |
| crossings | every crossing declared and synchronized | 6 of 6 pass | `signoff-6` |
| static IR drop | at most 3% | 0.116% (1.40 mV) | `signoff-6` |
| DRC, LVS | no marker, no mismatch | DRC: pass (3 of 3), LVS: pass | `signoff-6` |
| size | about 31,000 cells | 41,119 logic cells, 61,614 placed cells, 0.998 mm2 of cells | `signoff-6` |
| outline | about 2:1, 52% starting utilization, frozen | die 3288.96 x 1598.94 um (5,258,849.7 um2, the locked goal), core 3268.80 x 1576.26 um, 51.8% at placement by the specification's measure | `signoff-6`, floorplan check |
| throughput | at least 87.4% of cycles | 99.91% over whole 1920-wide rows | bench `workload`, `signoff-6` |
| sustained run | four 320x48 frames, 30% stalls, new parameters each frame, bit-exact | pass on the RTL and the final netlist: seed 1, 47,579 cycles, 14,291 with hdr_tready low, 13,133 held, 61,440 pixels bit-exact, none lost or repeated, each frame on its own parameters from its first pixel | own check `sustained_run`, `signoff-6` |
| stall enable | routed slow-corner slack and worst transition, no exception | four copies: slack +1.751 ns, worst transition 0.395 ns, 84 nets, 260 loads; worst path from advance_west to the north history bank's enable at (2479, 1251) um, +1.757 ns to the port sexp_tready on the west edge at (0, 795) um | own check `broadcast`, `route-7` |
| broadcast nets | routed slow-corner slack and worst transition, no exception | slack +1.148 ns, worst transition 0.571 ns, 1,552 nets, 5,190 loads; worst endpoint in the normalizers at (1185, 790) um | own check `broadcast`, `route-7` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | `signoff-6` |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | `signoff-6` |
| power | (recorded) | 55.8 mW on the workload, typical corner | `signoff-6` |

What is closed: the specification, interface and review table, with the
review findings R-5 to R-11 and RV-1 fixed or answered; the reference
model and the testbench, whose eleven runs pass the bench, coverage,
mutant and gate-level checks on both netlists; the floorplan, pins, power
grid with the SRAM straps, scan swap and stitching; routing with no
overflow, no router violation and no antenna violation; setup and hold
in both modes at every corner, slew and capacitance, after the ECO
stage; GDS, DRC and LVS; static IR drop; equivalence; the hand-off views
with their own checks; the two recorded results; the project's own
checks other than the clock tree; one clean `make signoff` at the
release's flow.

What is open: the clock insertion delay, in `signoff/pending` with its
figure and cause. Three designs of the tree (route-1, route-2, route-5)
brought the latest sink from 3.67 ns to 2.94 ns. The ECO stage then
sizes the clock root's two first-level buffers down to keep the root's
net under 0.3 pF beside the new read data lines, and the latest sink
moved to 3.011 ns in route-7. The breakdown of route-6's tree
(runs/clock_3.rst) shows that nearly every sink, not one branch, lies
over the limit, so a fourth design must make the deepest branch
shallower. The read misses and read data loads of route-5 had one cause,
the read registers standing up to 1.85 mm from their bank. The ECO stage
on the routed database (`make eco`, doc/floorplan.rst) builds a line of
strong repeaters from each such pin toward its register, then repairs
what the extraction of those lines shows. Review finding RV-2 (the bank
enables cross the core twice in a cycle) is timed and met, not
restructured.

## Release 1.0

Release 1.0 is tagged `v1.0` on the commit that records route-7,
signoff-6 and signoff-6r. The tag stood first on commit 747c949 with
route-5's figures, then on ead8c81 with route-6's, and was moved here.
The flow, constraints, RTL and sign-off configuration of the tag are
those of ead8c81, at which route-7 ran; the commits since change only
run records, documents, pictures, runs/signoff.csv, the text of the
pending row and scripts/integration_figures.py, which make does not run.
The release contains the RTL, testbench and reference model, the
constraints by mode, the flow with its hooks and ECO stage, the sign-off
configuration, the documents and the run records, and `make views`
writes the hand-off views (GDS with the SRAMs, abstract LEF, netlists
with and without supply pins, SDC by mode, SPEF and Liberty at the slow
and fast corners). Its figures are those of route-7 and signoff-6. It
leaves the clock insertion delay open, so the block is not signed off,
although `signoff run --release` passed on it (signoff-6r), since that
target is measured by the project's own check and not by the command.

## RTL freeze

The RTL was frozen at commit 2169b20, after the first full sign-off run
had been read, and the outline with it: die 3288.96 x 1598.94 um
(5,258,849.7 um2), core 3268.80 x 1576.26 um. Each later RTL change
names its reason (a report, a review finding or a failing test) in its
commit: the core reset seen by the APB side (R-5), the APB access phase
(R-6), the frame token's drain check and the copies of the stall enable
(setup paths of signoff-2).

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts with
its ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the `signoff` command, which is the
project's sign-off and judges everything built here.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the assertion simulation, then the flow to global placement with the floorplan, constraint and early sign-off checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages, each rerun only when the content of its inputs changes; `eco` is the ECO on the routed database (read data lines, then a repair planned from their extraction) |
| `make views` | hand-off views in build/flow/views, each checked (see doc/integration.rst) |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run --record` in full and the project's own checks (`scripts/own_checks.sh`) |
| `make check` | floorplan, scan and grid check on the placed database |
| `make utilization` | the utilization figure of the specification |
| `make unit-picture` | doc/units.png, the cells coloured by unit |

A whole `make signoff` takes about two and three quarter hours on 15 cores (166 minutes in route-7), 68 minutes of it the ECO stage. Build output
goes to build/, which is never committed. The sign-off document lists
the project's own checks and says where the two recorded results come
from; the integration notes describe the hand-off views.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | reference model package and top-level testbench |
| tests/cases/ | inputs the checks use (a one-entry write queue patch) |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | ORFS configuration and hook scripts |
| scripts/ | the project's own checks, the CI scripts and the view writer |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, floorplan, sign-off, integration |
| runs/ | run table and records |

## Known weaknesses

- After the ECO stage, a few nets still exceed the flow's 0.6 ns
  transition aim (up to 0.99 ns on two tie cell nets and 0.72 ns
  elsewhere, at the stage's own extraction). Sign-off judges slew against
  the Liberty limits, which they meet.
- Each output of the Liberty models has one clock-to-output arc, taken
  from its latest path, because `write_timing_model` writes no earliest
  arc. `lexp_tready` and `sexp_tready` therefore change up to 3.8 ns
  earlier than the slow model says. The check arcs carry the 5% derate,
  and the clock driver left out of the models makes them up to 58 ps more
  lenient in input hold at the slow corner. The integration notes give
  the margins to keep, or time the boundary flat.
- The bank macro enables and row-multiplexer gates come from the issue
  decision at the west end, so that path crosses the core twice in one
  cycle (review finding RV-2). It is timed as an ordinary single-cycle
  path; moving the stall term of those enables to the banks was not done.
- The four-state reset simulation treats the SRAMs as black boxes with
  unknown outputs, because the kit's SRAM model needs a behavioural
  module that the kit does not hold.
- Throughput is measured over whole rows at full input rate, without
  vertical blanking.
- One bench case (the `drain` run) applies `rst_n` in test mode with
  `clk` stopped, the only way found to show a valid bit without reset.
- The cancelled-commit case behind an earlier acknowledged commit that
  still waits for a frame is covered by the commit run's sweep of
  `presetn` over every cycle of a commit, but not as a case of its own.
- The tree builder's `-delay_buffer_derate` option has no effect in the
  installed version (its Tcl wrapper never passes it on), so the SRAM
  clock padding is trimmed by the flow's own script instead.
- The mutant in `rtl/hdr_delay_line.sv` (line 111) that never clears a
  bank's pending read flag survives. It only makes the bank's capture
  register load again on later advances, and the SRAM's read data holds
  between reads (`A_REN` is low on writes and idle cycles), so each
  extra load takes the word that the register already holds. No output
  changes, so no bench case can catch it. This rests on that reasoning
  and the SRAM model; the sign-off tool's proof did not decide it on a
  design of this size.
