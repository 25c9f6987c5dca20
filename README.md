# Gila-HDR

Gila-HDR is the staggered two-exposure HDR merge engine of an automotive
camera processor. It takes the long and the short exposure of a
1920-wide sensor as two AXI4-Stream inputs, two 12-bit pixels per beat,
keeps 24 long rows in six 2048x64 SRAMs and two short rows in two
1024x64 SRAMs, detects motion over a 3x5 window against a
piecewise-linear noise model, and blends each pair into a 20-bit U16.4
pixel. It runs at 85 MHz on IHP SG13G2, with APB configuration on a
separate 50 MHz clock.

![Placed block](doc/placed.png)

The picture shows the placed block (run `place-2`, drawn by `make picture`): three delay-line
banks in each row of columns 1 to 3, the channel of logic between them,
the history banks at the north and south of column 4 with the parameter
sets and arithmetic between them, and the APB strip along the south edge.

## Status

The design is not signed off. The RTL, the testbench and the flow
through global placement are complete at full size, and placed timing
meets the clock at the slow corner. The clock tree, routing, GDS and the
full sign-off run have not been done yet. Figures below come from commit
5772f8a (placement) and b9170fb (bench, mutants) unless the row says
otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 85 MHz (11.764 ns), slow corner | setup WNS +0.054 ns, TNS 0 after placement and setup repair (ideal clocks, placement parasitics); -6.03 ns at the first placement | `place-2`, 5772f8a; `place-1`, 5c300de |
| APB clock | 50 MHz | included above (worst APB path +0.124 ns) | `place-2`, 5772f8a |
| hold | met at the fast corner | +0.009 ns after placement, ideal clocks | `place-2`, 5772f8a |
| size | about 31,000 cells | 38,287 logic cells at NOISE_SEGMENTS 8 (43,752 at the planned 16) | `syn-nseg`, 54d0579 |
| outline | about 2:1, 52% starting utilization | die 3288.96 x 1598.94 um (5.259 mm2), core 3268.80 x 1576.26 um, 51.8% (own figure), 82.6% counting macros | `place-1`, 5c300de |
| throughput | at least 87.4% of cycles | 99.91% over whole 1920-wide rows | bench `workload` |
| four-frame stall run | bit-exact, no pixel lost or repeated | passes | bench `stalls` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants`, d24f6c5 |
| insertion delay, skew | at most 2.7 ns, 0.6 ns | not measured (no clock tree yet) | |
| static IR drop | at most 3% | not measured | |
| stall and broadcast nets | routed slack and transition recorded | not measured (not routed) | |

What is closed: the specification, interface and review table (doc/);
the bit-exact reference model and the self-checking testbench, whose ten
runs pass the sign-off bench and mutant checks; the floorplan, pins,
power grid with the SRAM straps, scan swap and per-domain stitching, and
the floorplan check; the early sign-off of the constraints in both
modes; placed setup timing.

What is open: clock tree, routing, GDS and the full sign-off run in both
modes; coverage; the gate-level, four-state and scan-shift simulations;
RTL freeze.

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts with
its ihp-sg13g2 platform, Yosys with read_slang, Verilator, OpenROAD and
KLayout, and the `signoff` command, which is the project's sign-off and
judges everything built here.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, then the flow to global placement with the floorplan, constraint and early sign-off checks |
| `make synth`, `make floorplan`, `make place` | flow stages, each rerun only when the content of its inputs changes |
| `make check` | floorplan, scan and grid check on the placed database |
| `make utilization` | the utilization figure of the specification (standard-cell area over the core left after macros and halos) |
| `signoff run signoff/gila_hdr.toml --only bench --out build/so_bench` | the testbench runs on the RTL |

Build output goes to build/, which is never committed.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | reference model package and top-level testbench |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | ORFS configuration and hook scripts |
| scripts/ | the project's own checks and the CI script |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, floorplan |
| runs/ | run table and records |

## Known weaknesses

- The write queue's second entry is never used: a bank is read at most
  every other cycle and a word takes two long beats, so a queued word
  waits at most one cycle. The overflow assertion therefore cannot fire,
  and the stagger runs cannot exercise it.
- The `pclk` side sees the core reset through a reset synchronizer whose
  assertion is asynchronous, so an APB shadow write whose setup cycle
  meets the falling edge of `rst_n` may load part of its register.
- Throughput is measured over whole rows at full input rate, without
  vertical blanking.
- The reference model and the bench were checked against the RTL only;
  no gate-level simulation has been run yet.
- The sign-off bench build does not enable SystemVerilog assertions, so
  the RTL's queue and bank assertions are checked only in a separate
  build with `--assert`, which was run once on every test (all quiet)
  and is not part of CI.
- One bench case (the `drain` run) applies `rst_n` in test mode with
  `clk` stopped, so the reset lasts its minimum time but holds no `clk`
  cycle. It is the only way found to show a valid bit without reset,
  because in normal mode the pipeline clocks run during reset and clear
  such bits.
- The cancelled-commit case behind an earlier acknowledged commit that
  still waits for a frame is covered by the commit run's sweep of
  `presetn` over every cycle of a commit, but not as a case of its own.
