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

The picture shows the routed block of run `route-5` (drawn from its GDS by
`scripts/layout_picture.py`): the six delay-line banks in two rows, the
channel of logic and wiring between them, the history banks at the north
and south of column 4 with the parameter sets and arithmetic between
them, the APB strip along the south edge, and the TopMetal1 supply
stripes over everything. doc/units.png shows the same placement with
the cells coloured by unit.

## Status

The design is **not signed off**. The last full run, `route-5` with its
sign-off `signoff-4`, is `make signoff` from a fresh clone whose tree is
that of commit 19fc2e9. The commits up to 747c949 add only run records,
documents, the pending list, the recorded figures and one crossing
entry; commit 040746e adds the read data ECO stage, which no full run
has used yet. The command's verdict was `SIGNOFF FAIL (25 passed; failed: crossings, slack, electrical)`. What it missed stands in
`signoff/pending` with its figure and cause, and so do the project's own
checks that missed. Figures below come from route-5 and signoff-4 unless
the row names another run; runs/ holds the records and runs/signoff.csv
the figures that signoff-4 recorded.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 85 MHz (11.764 ns), slow corner, 5% OCV, 0.35 ns uncertainty | WNS -0.072 ns, 6 of 12,202 endpoints, 0.218 ns in all: SRAM reads into the read registers of bank 5 (-0.374 ns and 23 endpoints in signoff-3) | `signoff-4` |
| hold | met at the fast corner | met in both modes (worst +0.071 ns at the fast corner) | `signoff-4` |
| APB clock | 50 MHz | met | `signoff-4` |
| port budgets | 4.7 ns west, 5.3 ns east, 10 ns south | met (part of the slack check) | `signoff-4` |
| insertion delay | at most 2.7 ns, slow corner | 2.940 ns latest register or SRAM clock pin, mean 2.750 ns (own script, sign-off's extraction); 3.18 ns in signoff-3 | own check, `route-5` |
| skew | at most 0.6 ns | 0.369 ns over every register and SRAM clock pin (0.606 ns in signoff-3) | own check, `route-5` |
| slew, capacitance, fanout | Liberty and SDC limits | 1 slew pin (an SRAM data input, 0.607 ns against 0.595 ns), 33 capacitance pins (30 SRAM read data pins up to 79.6 fF against 64 fF, 3 repair buffers up to 360.5 fF); 7 and 3 in signoff-3, when the read data pins were held to 0.3 pF | `signoff-4` |
| crossings | every crossing declared and synchronized | the new core-reset crossing was unlisted in signoff-4; with its entry, 6 of 6 pass on the same layout | `signoff-4`, crossings-only rerun |
| static IR drop | at most 3% | 0.115% (1.38 mV) | `signoff-4` |
| DRC, LVS | no marker, no mismatch | DRC: no marker, main and extra rules; LVS: pass | `signoff-4` |
| size | about 31,000 cells | 41,119 logic cells, 61,495 placed cells, 0.991 mm2 of cells | `signoff-4` |
| outline | about 2:1, 52% starting utilization, frozen | die 3288.96 x 1598.94 um (5,258,849.7 um2, the locked goal), core 3268.80 x 1576.26 um, 51.8% at placement by the specification's measure | `signoff-4`, floorplan check |
| throughput | at least 87.4% of cycles | 99.91% over whole 1920-wide rows | bench `workload` |
| sustained run | four 320x48 frames, 30% stalls, new parameters each frame, bit-exact | pass on the RTL and the final netlist: seed 1, 47,579 cycles, 14,291 with hdr_tready low, 13,133 held, 61,440 pixels bit-exact, none lost or repeated, each frame on its own parameters from its first pixel | own check `sustained_run` on `signoff-4`'s logs |
| stall enable | routed slow-corner slack and worst transition, no exception | four copies: slack +0.457 ns, worst transition 0.563 ns, 83 nets, 256 loads; worst path from advance_west to the endpoint A_MEN of history bank 0 at (2479, 1251) um (-0.342 ns and 1.568 ns in signoff-3 at sign-off RC) | own check `broadcast`, `route-5` |
| broadcast nets | routed slow-corner slack and worst transition, no exception | slack +1.529 ns, worst transition 0.639 ns (over the 0.6 ns aim, open), 1,552 nets, 5,179 loads; worst endpoint in the normalizers at (473, 733) um | own check `broadcast`, `route-5` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | `signoff-4` |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | `signoff-4` |
| power | (recorded) | 55.5 mW on the workload, typical corner | `signoff-4` |

What is closed: the specification, interface and review table, with the
review findings R-5 to R-11 and RV-1 fixed or answered; the reference
model and the testbench, whose eleven runs pass the bench, coverage,
mutant and gate-level checks on both netlists; the floorplan, pins, power
grid with the SRAM straps, scan swap and stitching; routing with no
overflow, no router violation and no antenna violation; GDS and LVS;
static IR drop; equivalence; the hand-off views with their own checks;
the project's own checks that pass (listed in the sign-off document).

What is open: timing and electrical misses, and the clock insertion
delay, each in `signoff/pending` with its figure and cause. The read
misses and the read data loads of route-5 share one cause: the read
registers sit where the placer puts them, up to 1.85 mm from their bank,
and moving them to their pins made global routing fail (run records
route-3 and route-5). The flow now ends with a read data ECO stage
(`flow/eco.tcl`, `make eco`) on the routed database, which sizes up
each long read data net's repeaters and spaces them from the pin toward
the register. Run on route-5's database (eco-1, timing and layout groups
only, runs/eco_1.rst), it meets every delay-line read and leaves one
`A_DOUT` pin over 64 fF. It also leaves a -0.183 ns miss on the short
history's macro enable, an SRAM data input at 1.057 ns, and five pins
over their capacitance limit. The ECO stage therefore gained a second
step (`flow/eco_plan.tcl` and `flow/eco_repair.tcl`), which extracts the
routed lines as sign-off does, sizes up the repeaters of paths short of
0.1 ns and the drivers of slow nets, and splits nets near their
capacitance limit. Run by hand on eco-1's database it gave setup
+0.244 ns and hold +0.068 ns at its own extraction and left one read pin
just over 64 fF, which the committed step now holds in place. No
`make signoff` has run with the ECO stage yet, so the table above still
gives signoff-4. Review finding RV-2 (the bank enables cross
the core twice in a cycle) is timed and met, not restructured.

## Release 1.0

Release 1.0 is tagged `v1.0` on the commit that adds this section. It
contains the RTL, testbench and reference model, the constraints by
mode, the flow with its hooks, the sign-off configuration, the documents
and the run records, and `make views` writes the hand-off views (GDS
with the SRAMs, abstract LEF, netlists with and without supply pins, SDC
by mode, SPEF and Liberty at the slow and fast corners). Its figures are
those of route-5 and signoff-4. It leaves open what `signoff/pending`
lists, so the block is not signed off, and `signoff run --release` on
signoff-4's layout gave `SIGNOFF FAIL` (26 passed; failed: crossings, slack, electrical), run on the configuration of commit 19fc2e9, before the crossing entry was corrected; it must fail while anything is pending.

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

A whole `make signoff` takes about two hours on 15 cores. Build output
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

- The Liberty models are kinder than the block's own timing at every
  check, by up to 0.46 ns of input setup and 0.25 ns of input hold at the
  slow corner: their checks carry no 5% derate, and each output has one
  arc taken from its latest path. The integration notes give the margins
  to keep, or time the boundary flat.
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
