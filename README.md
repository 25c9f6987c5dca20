# Gila-HDR

Gila-HDR is the staggered two-exposure HDR merge engine of an automotive camera processor. It takes the long and
the short exposure of a 1920-wide sensor as two AXI4-Stream inputs, two 12-bit pixels per beat, keeps 24 long
rows in six 2048x64 SRAMs and two short rows in two 1024x64 SRAMs, detects motion over a 3x5 window against a
piecewise-linear noise model, and blends each pair into a 20-bit U16.4 pixel. Release 1.6 runs at 100 MHz on
IHP SG13G2, with APB configuration on a separate 50 MHz clock. Release 1.5 is the 85 MHz grade, which pairs
frames after some framing errors by older rules (doc/releases.rst).

The RTL pairs short and long frames after framing errors and resets as the specification (Framing, pairing and
discard) states, also while a stream drops the rest of a frame, and carries every `STATUS` event to `pclk`.
Release 1.6 is commit 0a3bbb2 and its layout `route-18b` (runs/route_18.rst). Its earlier layouts, `route-16` at
e92b8ba and `route-17` at a9a24b4, held the RTL before the pairing mends, and `route-18` at b9274f8 is route-18b
without the split of long clock leaves.

![Routed block of release 1.6 (route-18b)](doc/layout.png)

Main holds a newer RTL than release 1.6. The stream inputs also follow a dropped frame after an early `tlast`
whose row goes on, and after a frame without its `tuser` behind a stray `tuser` or a cut last row (5d65fa6, a74c0ea,
1b4778a, runs/route_19.rst), and every orphan keeps its own long frame's geometry, so each discarded short frame is
followed at that geometry (510b957, 7236258, runs/route_20.rst). Its layout is `route-21` (runs/route_21.rst,
picture runs/route_21.png), built from an empty build folder, resumed after a stop in its hold stage, and finished by
`make signoff` with the flow of 0520b83. Sign-off's runs on it (`signoff-21`) are given in the table below and
in What is closed and what is open. Route-21 does not meet the floorplan's densities, and it is not signed off.

## Targets

Figures of release 1.6 are from run `route-18b` and the sign-off command's runs on it (`signoff-18`,
runs/route_18.rst). Route-18 was built by `make signoff` in one clone beside the lock folder, from an empty build
folder and resumed in that folder after each flow fix, and route-18b took that build folder on from the spare stage
at 0a3bbb2. Every stage ran on the content of commit 0a3bbb2. The sign-off command's full `--record` run on
route-18b was stopped before it ended, and its items ran in runs of their own (What is closed and what is open).

Figures of main are from run `route-21` and the sign-off command's runs on it (`signoff-21`, runs/route_21.rst),
each of its stages on the content of 0520b83. The sign-off step of `make signoff` ran as three runs side by side,
by group, with `--record`.

| target | specification | main (`route-21`, `signoff-21`) | release 1.6 (`route-18b`, `signoff-18`) | release 1.5 (`route-14`) |
|---|---|---|---|---|
| core clock `clk` | 100 MHz (10.000 ns) at the slow corner (1.08 V, 125 C), 5% OCV, 0.35 ns setup uncertainty, hold met at the fast corner | setup WNS +0.152 ns, hold WNS +0.096 ns | setup WNS +0.213 ns, hold WNS +0.099 ns | 85 MHz: +0.382 ns, +0.097 ns |
| APB clock `pclk` | 50 MHz (20.0 ns), asynchronous to `clk` | met | met | met |
| clock tree | insertion delay at most 2.7 ns at the slow corner, skew at most 0.6 ns | `clk` 2.151 ns, skew 0.430 ns; `pclk` 1.560 ns, 0.284 ns | `clk` 2.220 ns, skew 0.513 ns; `pclk` 1.632 ns, 0.321 ns | 2.268 ns, 0.570 ns |
| static IR drop | at most 3% per rail | 0.05% (`ir` passed) | 0.06% (sign-off's `ir` passed) | 0.045% |
| throughput | at least 87.4% of cycles (1080p60 with blanking at two pixels per clock) | 99.91% (sign-off's bench run `workload` on main's RTL, `signoff-21`) | 99.91% (CI's bench at b9274f8, same RTL) | 99.91% |
| power | at most 46.3 mW on the workload at 100 MHz, typical corner (release 1.5's 39.39 mW at the same energy per cycle) | 44.22 mW (`power` passed) | 45.55 mW, the sum of sign-off's instance powers (`power` passed) | 37.77 mW at 85 MHz (3,541 nJ) |
| die outline | 3288.96 x 1598.94 um (5,258,849.7 um2), core 3268.80 x 1576.26 um, frozen at RTL freeze | as specified; the abstract LEF is release 1.4's byte for byte (own check `abstract`) | as specified; the abstract LEF is release 1.5's byte for byte | as specified |
| cells | about 31,000 planned, at most 62,000 | 66,383 in the final layout, 45,669 with buffers and ties aside (`size` passed) | 61,483 in the final layout (sign-off's `size` passed) | 40,977, 60,299 |

## Releases

| release | commit | run | content |
|---|---|---|---|
| release 1.0 | 20e9fac | route-7, signoff-6 (make signoff at ead8c81) | first release, not signed off: clock insertion delay 3.011 ns |
| release 1.1 | e4ccc56 | route-9, signoff-7 (make signoff at b4773c9) | clock tree placed by the flow's own script, not signed off: hold, one capacitance pin, clock skew 0.631 ns |
| release 1.2 | 856e76f | route-10, signoff-9 (make signoff at eecb971) | hold stage after the ECO with the clock tree's wires held, signed off |
| release 1.3 | 08ef852 | route-11, signoff-10 (make signoff at 08ef852) | 66 groups of spare cells after the hold stage, signed off |
| release 1.4 | 04e06fa | route-12, signoff-11 (make signoff at 04e06fa) | `STATUS.CORE_RESET_SEEN` and `ID` = 0x47480101 in metal alone on release 1.3's layout (nine masks), signed off |
| release 1.5 | 2326e2d | route-14, signoff-13 (make signoff from a clean clone at 2326e2d) | new layout of release 1.4's function for power: slew-sized clock roots and leaves, power recovery after global routing, stall enable nets held (R-17); 37.77 mW, SIGNOFF PASS, release bars passed (`--release`, 30), own checks 19 of 19 |
| release 1.6 | 0a3bbb2 | route-18b, signoff-18 (route-18's build folder from `make signoff`, resumed after each flow fix, taken on from the spare stage with the leaf stage; every stage on 0a3bbb2's content) | 100 MHz grade of release 1.5's function in release 1.5's abstract, with the frame pairing after framing errors and resets, also while a stream drops a frame, and the `STATUS` event crossing mended: two-cycle delay-line read, stall term at the banks, local frame parameter copies, shorter window and noise-model logic; sign-off items run on route-18b passed (21 checks) but `rtl` (failed, cause in runs/route_19.rst) and DRC not finished; LVS passed (runs/route_18.rst); own checks passed but the three on power, which did not run; earlier layouts route-16 (e92b8ba), route-17 (a9a24b4) and route-18 (b9274f8) |

A release is named by its commit, and the repository carries no tags. `make signoff` on main builds main's RTL,
which is newer than release 1.6's. Each release is built from its own commit in a clean clone beside the lock,
release 1.6 by `git checkout 0a3bbb2 && make signoff` and release 1.5, the 85 MHz grade, from 2326e2d. Release 1.4 is built the same way from 04e06fa, which rebuilds
release 1.3 from 08ef852 by `git archive` and applies the metal change. The releases document
(doc/releases.rst) gives the history, runs/speed_1.rst the 100 MHz budget and trials, and runs/power_1.rst the
power breakdown of release 1.5.

## What is closed and what is open

Closed on main's RTL (`route-21`): the layout from an empty build folder to GDS and the hand-off views. Its hold
stage ends after two rounds with no miss on its own extraction (+0.196 ns setup, +0.097 ns hold, largest load
0.284 pF, no pin over the 0.6 ns transition aim), and a mending session on a bad ECO result is seen to list 20
misses, which fail the sign-off target. Sign-off's items on route-21 passed: lock, design, size, structure,
crossings, equivalence, rtl, placement, macros, grid, routing, antenna, power, IR drop, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, DRC and LVS. The view comparison passed, and so did the own checks
`abstract`, `scan_shift`, `reset_xprop`, `clock_tree`, `clock_path`, `sram_loads`, `sram_straps`,
`floorplan` (with its three open rows), `congestion`, `broadcast` (stall enable +0.342 ns and 0.472 ns, frame
parameters +3.807 ns and 0.561 ns), `spares`, `clock_power`, `power_breakdown`, `power_floor`,
`new_line_mutants` (12 of 12 killed) and `multicycle_mutants` (2 of 2 caught). The pairing after two orphans of different geometry is closed on this RTL:
the run `pair_two_orphan_heights` fails on 17519fd for every seed and passes now, and the assertion build passes all 46
runs of the bench and the extra bench with no assertion fired. Of 39 hand-written mutants of the changed lines
(fm-5, runs/route_19.rst), 28 were judged and 27 killed. The 28th is equivalent, and 11 were not judged because
their builds ran past the script's limit.

Closed on release 1.6 (`route-18b`): the pairing while a stream drops a frame (seven runs, one per input
sequence, fail on route-17's RTL and pass now), the specification's rules for it, and the own check `broadcast`
(worst 0.567 ns). Sign-off's items that ran on route-18b passed: lock, design, size, structure, placement,
crossings, grid, parasitics, electrical, corners, slack, sdc, constrained, exceptions, antenna, equivalence,
macros, clocks, routing, power and IR drop. Its `rtl` check failed on an unnamed copy of a state register in
synthesis, which main keeps named (runs/route_19.rst), and its DRC and gate-level simulation did not finish. Open:

- Route-21 is not signed off. Its function run (bench, coverage, mutants and gate-level simulation) was still
  running at commit time, and its bench had passed `staggers` and `workload`. The rows of `signoff/pending` for
  the bench runs `reset_edges` and `reset_seen`, coverage, mutants and gate-level simulation stand as before. The
  own check `sustained_run` failed, because it reads the bench logs from the first run's folder, so the sustained
  run is not recorded for route-21. The split run's `goals` check read no bench throughput,
  which only a run with the bench measures, and the decks run's `record` check had no figure to record. The
  main run wrote its 14 figures to `runs/signoff.csv`.
- The orphan geometry queue (608 flops, about 70,000 um2 after the scan swap) does not fit the frozen outline at
  the plan's densities: on route-21's placement, as on route-20's, utilization reads 59.0% against 52% +/- 3, the
  channel 70.4% and column 4 67.1% against about 65%. All three stand open in `signoff/pending`. No cheaper
  storage fits (run area-1, runs/area_1.rst). A queue in flops needs 589 entry flops, about 37,400 um2, and the
  macros' read enables hold in a stall, in which the count can rise to 31 and fall to 0 again.
- The spare stage's diode round placed two diodes 45 and 91 um from their loads on the scan enable net of three
  orphan queue clock gate cells (`net33615`), in the full channel, and the flow's own extraction reads 0.73 ns
  there against its 0.6 ns aim. No stage after the hold stage repairs transition, and sign-off does not time the
  net, because `scan_en` is held constant in both modes.
- The pairing and `STATUS` runs (41, `pair_*` and `status_burst`) are an extra bench in `signoff/gila_hdr.toml`,
  because design.json already holds sign-off's limit of twelve runs. Sign-off runs an extra bench only in coverage
  and mutants, which are open at 10 ns, and not at a release, so the assertion simulation in `make ci` runs them at
  10 ns with the RTL's assertions on.
- The testbench assumes the 85 MHz period in two runs, written when it was locked (only the reference model is
  locked now). At 10.000 ns every `clk` edge falls on a `pclk`
  edge, so `test=reset_edges` never finds some of its edge positions and stops on its watchdog, and
  `test=reset_seen` refuses its own reset placement. Release 1.5's RTL fails both the same way at 10 ns, and both
  pass on this RTL at 11.764 ns (and `reset_edges` at 9.9 and 10.1 ns). They stand in `signoff/pending` with the
  coverage, mutant and gate-level checks that need every run to pass, so sign-off reads OPEN, not PASS, and the
  release bars (`--release`, nothing open) are not met. At 11.764 ns main's RTL reaches 99.1% of lines, 98.5% of
  branches and 29 of 30 and 19 of 20 mutants with the extra bench of 265c8df (fn-13, runs/route_18.rst). The
  control survivor is now killed by a later run; the other, survivor 26, keeps a long ghost frame's partner note
  past its end, which matters only for a second long ghost frame before the next long start, and no run sends
  that.
- The weaknesses below.

## Building

You need the tools installed on this machine: OpenROAD-flow-scripts with
its ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the `signoff` command, which is the
project's sign-off and judges everything built here.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the assertion simulation (which also runs the extra bench's pairing runs), then the flow to global placement with the floorplan, constraint and early sign-off checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `hold`, `spares`, `leaves`, `final` | flow stages, each rerun only when the content of its inputs changes; `eco` is the ECO on the routed database (read data lines, then a repair planned from their extraction), `hold` repairs the hold misses, overloaded nets and slow nets that the ECO result's extraction shows, lets the router mend any fault left at the clock wires that both stages hold, and repeats that from the mended result while its extraction shows a miss, for up to three rounds, listing what the last round leaves in build/flow/hold_misses.rpt, `spares` adds the spare groups where fill cells stood and routes their tie nets, and `leaves` splits the clock leaves with over 1,000 um of wire |
| `make views` | hand-off views in build/flow/views, each checked (see doc/integration.rst) |
| `make signoff` | main's RTL from a clean checkout: the flow from the RTL, GDS and the views, then `signoff run --record` in full, the comparison of the views with sign-off's files and the project's own checks (`scripts/own_checks.sh`); it fails after all of them if one failed or the hold stage left a miss |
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

- The pairing rules have limits that the specification states: at stagger 0 a short frame start must come within
  7 long beats of its long frame start while the long stream drops beats, and after a core reset frames no taller
  than the stagger pair wrongly. Neither saturation arm of the orphan count is reached by any run.
- A dropped frame is followed at the geometry that a frame start takes at that moment. Before the first processed
  short frame after a reset a discarded short frame is not followed, and a stray `tuser` in it starts a frame. Faults close together in one stream can still mispair: by analysis, a stray
  `tuser`, a frame without its `tuser` and a second stray `tuser` close together can leave the count a frame off,
  because no rule that judges each beat alone can tell such a stray from the missing frame's start. No run sends
  them.
- `ID` stays 0x47480101 although the mend changes what `STATUS` and the pairing show after framing errors; the
  register map is unchanged.
- Every stage that routes again lists the pins it leaves over the flow's 0.6 ns transition aim on its own
  extraction (R-24): in route-21 the ECO left 44, the hold stage none, and the spare and leaf stages 7 on one scan
  enable net. Only sign-off's Liberty and SDC limits and the own check `broadcast` judge them further, and sign-off
  leaves out nets that the modes hold constant, such as `scan_en`. The ECO stage also lists the SRAM read pins' loads
  after its reroute. The hold stage splits a read net only over the SRAM's 64 fF limit, not over the own check's
  57.6 fF, so the own check `sram_loads` judges the range between them.
- The incremental global routing of the ECO repair stops with GRT-0183 on a split net across a history bank, so
  that session routes every net globally. Only nets whose pins lie inside their earlier guides keep them (56,410
  of 65,414 in route-21). A net whose cell the repair legalized aside takes a new guide, which can lead it around a
  bank (`u_delay_line/_2964_/Y` at 0.58 pF, 3.6 ns), and the hold stage then has to split it.
- The hold stage repairs for at most three rounds. A setup, hold or capacitance miss that the last one leaves goes
  on to the later stages and sign-off and is listed in build/flow/hold_misses.rpt, and `make signoff` then fails.
- The kit's cumulative antenna ratio has no diode term, so a diode cannot clear a fault over it. The route stage,
  the flow's own script, still spends its five diode rounds on such a fault, the ECO stages stop once a round changes
  nothing, and only the hold stage clears it by sizing the gate up (two gates in route-17).
- The hold stage's routing leaves faults at the held clock wires to the mending session, which routes with nothing
  held. In route-16 it rerouted 56 of the 630 held nets, among them the trunk, tap, half and region nets and the
  stall enable's repeater lines, to clear 18 faults (runs/route_16.rst); in route-17 the hold routing left no
  fault and the session still changed 44 of 607 held nets. The session compares held nets by wire
  encoding, not geometry, and a clock net that receives an antenna diode is no longer held; the own check
  `clock_tree` judges the clock on the final layout.
- `write_timing_model` writes no earliest arc, so each Liberty output has one clock-to-output arc, from its
  latest path, and `lexp_tready` and `sexp_tready` change up to 4.0 ns earlier than the slow model says
  (route-10, route-11). The check arcs carry the 5% derate, and the clock driver left out of the models makes
  them up to 58 ps more lenient in input hold at the slow corner. The integration notes give the margins to
  keep, or time the boundary flat.
- The short history's enables and both row multiplexers' gates still come from the issue decision at the west
  end, so that path crosses the core twice in one cycle (RV-2). The delay line now applies its own copy of the
  stall enable at the banks. The worst such path read -0.17 ns at global routing and was repaired after routing.
- The four-state reset simulation treats the SRAMs as black boxes with unknown outputs, because the kit's SRAM
  model needs a behavioural module that the kit does not hold.
- Throughput is measured over whole rows at full input rate, without vertical blanking. The `drain` bench run applies `rst_n` in test mode with `clk` stopped, the only way found to show a valid bit
  without reset. A cancelled commit behind an earlier acknowledged one that still waits for a frame is covered
  by the commit run's sweep of `presetn` over every cycle of a commit, not as a case of its own.
- 17 of the 76 hand-written mutants of the 100 MHz lines survive because they change no output (runs/speed_1.rst
  gives each reason), and no bench run processes a frame on the power-up parameters, which only the copy
  assertions check.
- The spare stage's routing moves neighbours of the new tie nets (358 nets by up to 14 um in route-11). The strip
  groups are 414 to 544 um from a free register clock leaf, the tied spare registers show as unclocked to
  OpenSTA's own setup check, and the planner's greedy cover is not shown to be minimal. Where no fill run near
  some cells holds a spare register, the plan shifts up to four combinational cells of a row together to open one
  (32 cells in route-21, by up to 15.36 um), and their nets are routed again.
- The clock tree is built on the placement, and a leaf's registers can end far apart after repair. The leaf
  stage splits leaves by routed wire length (over 1,000 um), not by their slew, which sign-off judges.
- The written SDC keeps the slow corner's reference registers, and sign-off takes others at the fast corner.
  `scripts/compare_views.py` measures the offset in every `make signoff` (R-18): on route-17 the written ones see
  the clock 13.1 ps earlier (`clk`) and 1.1 ps later (`pclk`) than sign-off's at the fast corner.
- Sign-off's power weighs the SRAM clock pin's states by the product of the enables' separate duties. Counting
  the workload's accesses gives 25.52 mW for the eight macros against 7.84 mW in sign-off's figure,
  so the silicon may draw about 62.9 mW at 100 MHz (route-17); the integration notes give both (R-25).
- After `presetn` alone `STATUS.CORE_RESET_SEEN` reads 1, because a core reset inside `presetn` cannot be seen.
  Software that resets the APB side alone commits its parameters once more than it must.
