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

The picture shows the routed block of run `route-12` (drawn from its GDS by
`scripts/layout_picture.py`): the six delay-line banks in two rows, the
channel of logic and wiring between them, the history banks at the north
and south of column 4 with the parameter sets and arithmetic between
them, the APB strip along the south edge, and the TopMetal1 supply
stripes over everything. doc/units.png shows the same placement with
the cells coloured by unit, doc/clock_tree.png the clock tree,
doc/spares.png the spare groups with their 200 um reach, and
doc/metal_eco.png release 1.4's patch: the seven spare cells it uses and
the 24 nets it routed again.

## Status

The design is **signed off**. Release 1.4 (route-12, signoff-11) is one
uninterrupted `make signoff` from a fresh clone of commit 04e06fa, with
an empty build folder, beside the folder that holds the lock
(runs/route_12.rst). That run first rebuilt release 1.3's layout from
its own commit (08ef852) and found it byte for byte route-11's, then
made release 1.4's change on it in the metal and via layers alone. Its
verdict is `SIGNOFF PASS gila_hdr: 30 passed`, with the lock compared
(2 of 2), `frozen` judged against the rebuilt release 1.3 database with
every cell figure 0, `equiv` and `rtl` passing against the new RTL, and
`signoff/pending` empty. All 17 of the project's own checks pass, the
base identity check among them. The release bars (`signoff run
--release`, signoff-11r) on the same build give `SIGNOFF PASS gila_hdr:
31 passed` (record 17 of 17). In that mode the command leaves the kit's
extra DRC rules out for a design of over 10,000 cells, so its DRC ran
590 rules against the 862 of the main run, which passed with them.

Release 1.4 adds `STATUS.CORE_RESET_SEEN`, which records a core reset
too short to be seen between two reads of `STATUS`, and the layout
revision 1 in `ID[7:0]` (Gila-HDR interface, APB registers). It is a
change of function after RTL freeze, made on release 1.3's layout with
seven of its spare cells (Gila-HDR specification, Spare cells): no cell
is added, removed, moved or resized, fill included, and 27 nets are
routed again. Nine layers change (Metal1 to Metal5 and Via1 to Via4),
so the change costs nine masks; the base layers and the top metals
stay as they are. The worst slacks and clock figures stay within 1 ps
and 5 ps of route-11's, but 77 endpoint views outside the changed logic
move by more than the 10 ps that the comparison allows, by up to
27.9 ps at the slow corner, all traced to coupling with the rerouted
wires (runs/route_12.rst, Against route-11).

Releases 1.0 and 1.1 were not signed off. Release 1.0 missed the clock
insertion delay (3.011 ns against 2.7 ns); release 1.1 replaced the
clock tree with one placed by the flow's own script and met it
(2.661 ns), but its ECO stage rerouted three upper clock nets, which
cost hold at the fast corner, one capacitance pin and the skew limit
(0.631 ns). Release 1.2 keeps the clock tree's inner wires as detailed
routing made them through the ECO and hold stages, repairs hold and
overloaded nets after the ECO on its own extraction, and lets the router
mend the last faults at the held wires (runs/eco_4.rst). Release 1.3
adds 66 groups of spare cells after the hold stage into space that fill
cells held, and sign-off compared it with the hold stage's layout
(runs/route_11.rst).

Figures below come from route-12 and signoff-11 at commit 04e06fa, and
runs/signoff.csv holds the figures that signoff-11 recorded.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 85 MHz (11.764 ns), slow corner, 5% OCV, 0.35 ns uncertainty | WNS +0.284 ns (bank 5 read into its register), as in route-11 | `signoff-11` |
| hold | met at the fast corner | WNS +0.114 ns at the fast corner, +0.210 ns at the typical, in both modes | `signoff-11` |
| APB clock | 50 MHz | met; the changed read paths keep at least 1.101 ns of setup slack | `signoff-11`, endpoint comparison |
| port budgets | 4.7 ns west, 5.3 ns east, 10 ns south | met (part of the slack check) | `signoff-11` |
| insertion delay | at most 2.7 ns, slow corner | 2.154 ns latest register or SRAM clock pin, mean 1.957 ns (own script, sign-off's extraction); 2.159 ns and 1.958 ns in route-11 | own check, `route-12` |
| skew | at most 0.6 ns | 0.402 ns over every register and SRAM clock pin (0.407 ns in route-11) | own check, `route-12` |
| slew, capacitance, fanout | Liberty and SDC limits | met; worst SRAM read pin 0.0537 pF against the 0.0576 pF margin (check's figure) | `signoff-11`, own check |
| crossings | every crossing declared and synchronized | 6 of 6 pass | `signoff-11` |
| static IR drop | at most 3% | 0.060% (0.72 mV) | `signoff-11` |
| DRC, LVS | no marker, no mismatch | DRC: pass, LVS: pass | `signoff-11` |
| size | about 31,000 cells | 40,977 logic cells in the new RTL's synthesis by sign-off's count (41,119 in release 1.3's), 60,219 placed cells with 990 spare and tie cells (7 of them in use), 0.939 mm2 of cells, all as placed in release 1.3 | `signoff-11` |
| registers | `STATUS.CORE_RESET_SEEN` and `ID` = 0x47480101 (Gila-HDR interface) | bench run `reset_seen` passes on the RTL and both netlists; 12 of 12 mutants of the changed lines killed | `signoff-11`, own check |
| metal-only change | release 1.3's base layers, top metals, ports, pins, outline and clock tree kept | frozen 11 of 11: 0 cells added, removed, moved or resized, 27 nets rerouted; nine masks (Metal1 to Metal5, Via1 to Via4) | `signoff-11`, own check `layer_changes` |
| base | `make signoff` rebuilds release 1.3 and shows it is route-11's | odb, DEF, netlist and SDC byte for byte, GDS and SPEF but for their dates | own check `base_identity`, `route-12` |
| spare cells | under 2% of placed cells, every logic cell near a spare of each kind | 66 groups, 990 cells (1.67% of route-10's 59,229); after the change 7 are used, and every kind is within 199.5 um of an unused spare from every logic cell | own check `spares`, `route-12` |
| outline | about 2:1, 52% starting utilization, frozen | die 3288.96 x 1598.94 um (5,258,849.7 um2, the locked goal), core 3268.80 x 1576.26 um, 51.8% at placement by the specification's measure | `signoff-11`, floorplan check |
| throughput | at least 87.4% of cycles | 99.91% over whole 1920-wide rows | bench `workload`, `signoff-11` |
| sustained run | four 320x48 frames, 30% stalls, new parameters each frame, bit-exact | pass on the RTL and the final netlist: seed 1, 47,579 cycles, each frame on its own parameters from its first pixel | own check `sustained_run`, `route-12` |
| stall enable | routed slow-corner slack and worst transition, no exception | four copies: slack +1.467 ns (+1.463 ns in route-11), worst transition 0.416 ns, 87 nets, 260 loads | own check `broadcast`, `route-12` |
| broadcast nets | routed slow-corner slack and worst transition, no exception | slack +1.281 ns, worst transition 0.528 ns, 1,421 nets, 5,048 loads, as in route-11 | own check `broadcast`, `route-12` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | `signoff-11` |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | `signoff-11` |
| power | (recorded) | 43.77 mW on the workload, typical corner, 12.64 mW of it in the clock tree's cells (sign-off's split) | `signoff-11` |

What is closed: every target of the table; the specification, interface
and review table, with the review findings up to R-19 and RV-8 fixed or
answered; the reference model and the testbench, whose twelve runs pass
the bench, coverage, mutant and gate-level checks on both netlists; the
floorplan, pins, power grid with the SRAM straps, scan swap and
stitching; the clock tree's structure and budget (2.154 ns, skew
0.402 ns in the final layout); routing with no overflow, no router
violation and no antenna violation; setup and hold in both modes at
every corner; the SRAM read pins within a tenth of their table end
(R-12); GDS, DRC and LVS; static IR drop; the hand-off views with their
own checks, models derated as the block (R-13) and the comparison with
sign-off's files (R-18); the sustained run; the spare cells and their
spread; release 1.4's change in metal alone, with equivalence to the new
RTL, the rebuilt base shown equal to route-11 and the spare coverage left
after the change (R-19).

What is open: no target. The comparison with route-11 allows every
endpoint outside the changed logic 10 ps, and 77 endpoint views (27 in
the functional mode at the slow corner) move by more, up to 27.9 ps,
through coupling with the rerouted wires; they were traced and left, and
those endpoints keep at least 2.593 ns of setup and 0.370 ns of hold
slack. Review
finding RV-2 (the bank enables cross the core twice in a cycle) is timed
and met, not restructured. The fix that R-17 gives for the stall
enable's routing waits for a later base. The weaknesses below stay as
listed.

## Releases

A release is named by its commit, and the repository carries no tags.

| release | commit | run | state |
|---|---|---|---|
| 1.0 | 20e9fac | route-7, signoff-6 (make signoff at ead8c81) | not signed off: clock insertion delay 3.011 ns |
| 1.1 | e4ccc56 | route-9, signoff-7 (make signoff at b4773c9) | not signed off: hold, one capacitance pin, clock skew 0.631 ns; insertion delay met at 2.661 ns |
| 1.2 | 856e76f | route-10, signoff-9 (make signoff at eecb971) | signed off: SIGNOFF PASS, 29 checks, lock compared, own checks 10 of 10 |
| 1.3 | 08ef852 | route-11, signoff-10 (make signoff at 08ef852) | signed off: SIGNOFF PASS, 30 checks with frozen, lock compared, own checks 13 of 13 |
| 1.4 | 04e06fa | route-12, signoff-11 (make signoff at 04e06fa) | signed off: SIGNOFF PASS, 30 checks with frozen against the rebuilt release 1.3, every cell figure 0, lock compared, own checks 17 of 17 |

Release 1.0 is commit 20e9fac, which records route-7. Its
flow, constraints, RTL and sign-off configuration are those of
ead8c81, at which route-7 ran. Release 1.1 replaces the clock tree with
one placed by the flow's own script (flow/clock_tree.tcl), holds the
SRAM read pins to 57.6 fF, and derates the hand-off models' check arcs.
Release 1.1 is commit e4ccc56, which records route-9 and signoff-7. The
flow, constraints, RTL and sign-off configuration there are those of
b4773c9, at which route-9 ran, except `signoff/pending`, which lists the
misses that signoff-7 found in place of the clock insertion delay.
Release 1.2 adds the hold stage after the ECO (5a7962c) and keeps the
clock tree's wires through the ECO and hold stages with the mending
session (dc75ca0 to 8bb16b4, runs/eco_4.rst). Release 1.2 is commit
856e76f, which records route-10 and signoff-9. The flow,
constraints, RTL, sign-off configuration and empty `signoff/pending`
there are those of eecb971, at which route-10 ran, and only records,
documents and pictures differ. Release 1.3 adds the spare stage after
the hold stage (`make spares`, flow/spare_plan.py and flow/spares.tcl),
the `[frozen]` comparison in the sign-off configuration and the own
spare checks; its flow up to the end of the hold stage is release 1.2's.
Release 1.3 is commit 08ef852, at which route-11 ran. The commits after it
up to 163b9a3 change only records and documents. Release 1.4 changes the
RTL (7cdce31) and makes the change on release 1.3's layout in the metal
and via layers alone: `make signoff` exports 08ef852 from the
repository's history and rebuilds its layout with that commit's own
flow, and the stage `make metal-eco` (flow/metal_eco.tcl and its plan
flow/metal_eco_plan.tcl) joins the spare cells and routes the changed
nets. Release 1.4 is commit 04e06fa, at which route-12 ran. The commits
after it change records and documents and the scripts that read a build
for them (the endpoint comparison with route-11 and the integration
figures); the flow, constraints, RTL, sign-off configuration and the
checks that `make signoff` runs are those of 04e06fa. A checkout without the
history of 08ef852 cannot rebuild release 1.4, and `make signoff` stops
there with a message that says so.

Each release contains the RTL, testbench and reference model, the
constraints by mode, the flow with its hooks and ECO stage, the sign-off
configuration, the documents and the run records, and `make views`
writes the hand-off views (GDS with the SRAMs, abstract LEF, netlists
with and without supply pins, SDC by mode, SPEF and Liberty at the slow
and fast corners).

## RTL freeze

The RTL was frozen at commit 2169b20, after the first full sign-off run
had been read, and the outline with it: die 3288.96 x 1598.94 um
(5,258,849.7 um2), core 3268.80 x 1576.26 um. Each later RTL change
names its reason (a report, a review finding or a failing test) in its
commit: the core reset seen by the APB side (R-5), the APB access phase
(R-6), the frame token's drain check and the copies of the stall enable
(setup paths of signoff-2). Release 1.4 changes the function after the
freeze (7cdce31): `STATUS.CORE_RESET_SEEN` and the layout revision in
`ID`, so that software sees a core reset that falls between two reads
of `STATUS` and can tell the layouts apart.

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts with
its ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the `signoff` command, which is the
project's sign-off and judges everything built here.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the assertion simulation, then the flow to global placement with the floorplan, constraint and early sign-off checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `hold`, `spares`, `final` | flow stages, each rerun only when the content of its inputs changes; `eco` is the ECO on the routed database (read data lines, then a repair planned from their extraction), `hold` repairs the hold misses and overloaded nets that the ECO result's extraction shows, then lets the router mend any fault left at the clock wires that both stages hold, and `spares` adds the spare groups where fill cells stood and routes their tie nets |
| `make views` | hand-off views in build/flow/views, each checked (see doc/integration.rst) |
| `make base` | release 1.3's final layout, rebuilt in build/base from commit 08ef852 with that commit's own Makefile and flow |
| `make metal-eco` | release 1.4's change on that layout: the spare cells joined by flow/metal_eco_plan.tcl, the changed nets routed, then the flow's report and GDS steps in the flow variant `metal_eco` |
| `make signoff` | everything from a clean checkout: the new RTL's synthesis (the equivalence reference), the base, the metal change, GDS and the views, then `signoff run --record` in full, the comparison of the views with sign-off's files and the project's own checks (`scripts/own_checks.sh`) |
| `make check` | floorplan, scan and grid check on the placed database |
| `make utilization` | the utilization figure of the specification |
| `make unit-picture` | doc/units.png, the cells coloured by unit |
| `make tree-picture` | doc/clock_tree.png, every clock tree connection coloured by its stage |

A whole `make signoff` takes 122 to 246 minutes on 15 cores, depending on
the load of the shared machine, and the sign-off command's own share is
about 35 to 72 minutes. In route-10 it took 122 minutes, 34 of them in the ECO
stage, 10 in the hold stage and 42 in the sign-off command; a rebuild
of release 1.2 for review on a loaded machine took 246 minutes, 72 of
them in the sign-off command. In route-11 it took 128 minutes. In
route-12 it took 160 minutes: 88 to rebuild release 1.3, 10 for the
metal change, 3 for the views, 40 in the sign-off command and 19 for
the view comparison and the own checks. Build output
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
  transition aim (up to 0.93 ns at a motion register's data pin and
  0.85 ns elsewhere in route-10, at the stage's own extraction). Sign-off judges slew against
  the Liberty limits, which they meet.
- Each output of the Liberty models has one clock-to-output arc, taken
  from its latest path, because `write_timing_model` writes no earliest
  arc. `lexp_tready` and `sexp_tready` therefore change up to 4.0 ns
  earlier than the slow model says (route-10 and route-11). The check arcs carry the 5% derate,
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
- The mutant in `rtl/hdr_delay_line.sv` (line 111) that never clears a
  bank's pending read flag survives. It only makes the bank's capture
  register load again on later advances, and the SRAM's read data holds
  between reads (`A_REN` is low on writes and idle cycles), so each
  extra load takes the word that the register already holds. No output
  changes, so no bench case can catch it. This rests on that reasoning
  and the SRAM model; the sign-off tool's proof did not decide it on a
  design of this size.
- The mending session at the end of the hold stage reports the inner
  clock nets whose wire encoding changed (36 of 618 in route-10). It
  compares the encoding, not the geometry, so the list holds nets whose
  vias and points stayed the same; the clock figures are judged by the
  own check `clock_tree` on the final layout instead.
- An inner clock net that receives an antenna diode counts as a net to
  registers and is no longer held through the ECO and hold stages. None
  did in route-9, eco-4, route-10 or route-11, and the spare stage added
  no diode (990 cells added, all spare and tie cells).
- The spare stage's detailed routing moves neighbours of the new tie
  nets: 358 existing nets (322 signal nets and 36 register clock leaves,
  no inner clock net) were rerouted in route-11, by -14.3 to +13.0 um
  each. Only a hold of every net's wires would keep them, and the copies
  that hold the clock wires already miss the router's patches.
- The tie nets couple to their neighbours as grounded wire, which cost
  the frame parameters' worst path 15 ps (runs/spares_1.rst).
- The three strip groups are 414 to 544 um from the nearest register
  clock leaf with a free load, so their spare registers serve only a fix
  that brings a clock that far. OpenSTA's own setup check lists the 131
  spare registers that are still tied as unclocked; sign-off's
  constrained check leaves them out as held at a constant.
- The spare planner's greedy cover is not shown to be minimal. At
  175 um it needed 80 groups (1,200 cells), 16 cells over the budget of
  2%, so the rule is 200 um.
- The written SDC keeps the slow corner's reference registers. At the
  fast corner sign-off takes others, and `scripts/compare_views.py`
  measures the offset in every `make signoff` (R-18): on route-12 the
  written registers see the clock 5.9 ps (`clk`) and 2.7 ps (`pclk`)
  later than sign-off's, where route-11's build gave 13.8 ps earlier
  and 2.2 ps later. Port budgets read from the written SDC at the fast
  corner are off by that much (integration notes, Views).
- Release 1.4 cannot freeze Metal5 and Via4. `apb_pwdata[9]` reaches
  the APB logic only over nets with Metal5 segments, and the
  documented metal-only procedure routes a net whose pins change again
  whole, so two nets' Metal5 segments are drawn anew.
- The metal change's detailed routing also moved three nets whose pins
  did not change (`net15503`, `u_apb_regs/net9559`,
  `u_frame_params/net14832`) while it cleared its own violations. The
  coupling of the rerouted wires moves endpoints outside the changed
  logic by up to 27.9 ps (see What is open).
- Two spares of the patch stand away from the logic they serve: g62's
  select (about 300 um from the APB decode, because the 630 um wire from
  g02 broke the antenna rule) and g63's NAND2 (because g17's was the only
  one within 200 um of 259 logic cells). Their wires stay within the
  antenna rule and leave over 1.1 ns of setup slack.
- The comparison of every endpoint with route-11
  (`scripts/judge_against_base.sh`) is not part of `make signoff`: it
  needs route-11's own sign-off extraction, which the release run does
  not make for the rebuilt base. It ran by hand on metal-1 and route-12.
- The scan check's expected neighbours of the new register are written
  in `scripts/own_checks.sh`, not read from the plan.
- After `presetn` alone `STATUS.CORE_RESET_SEEN` reads 1, because a core
  reset inside `presetn` cannot be seen; software that resets the APB
  side alone commits its parameters again once more than it must.
