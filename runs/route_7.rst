route-7 and signoff-6: the release run
======================================

route-7 is one uninterrupted ``make signoff`` from a fresh clone of
commit ead8c81 with an empty build folder, at the flow's pinned thread
counts (4, and 8 for routing and the ECO). It rebuilt everything from
synthesis to the views, then ran ``signoff run --record`` and the
project's own checks. It took 166 minutes. ``runs/route_7.png`` is its
layout.

Synthesis, floorplan, placement, the clock tree and routing repeated
route-5 exactly: the routed database is bit for bit that of route-5 and
route-6 (md5 ``8d30fc7e``). The ECO stage differs from route-6's,
because route-6's first ECO step ran at an earlier commit that read the
routing stage's guide file, while this one writes the guides from the
database::

   Guides of 61270 nets written to .../5_4_eco_start.guide, 0 of them from
   Read data: 175 lines, 584 repeaters moved and sized up, 0 added
   Read data: 4149 nets to route again
   Read data: every net has wires
   Plan: 133 cells to resize, 26 buffers to add
   Repair: 133 cells resized, 26 buffers added
   Repair: 2225 nets to route again
   [INFO ANT-0002] Found 12 net violations.
   [INFO ANT-0002] Found 0 net violations.
   Repair: every net has wires
   View check: PASS (15 items)
   Model check: PASS

=========================  ==========
stage                      minutes
=========================  ==========
synthesis to placement     11
clock tree                 6
global routing             6
detailed routing           27
ECO, read data lines       40
ECO, plan and repair       28
final stage and views      7
sign-off (-j 8)            44
own checks                 4
=========================  ==========

Sign-off (signoff-6)
--------------------

::

   SIGNOFF PASS gila_hdr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_cycles=7971 bench_throughput_pct=99.91 synth_cells=43292 die_area_um2=5.2588e+06 core_area_um2=5.1525e+06 cell_area_um2=9.9806e+05 wire_length_um=3.9299e+06 power_mw=55.795 period_ns=11.764 setup_slack_ns=0.24377 hold_slack_ns=0.057472 timed_endpoints=28986 exceptions=20 excepted_endpoints=6370 max_delays_ns=81.764
   PASS  electrical   19 of 19 items passed, 154 s
   PASS  slack        39 of 39 items passed, 155 s
   PASS  lvs          11 of 11 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 2625 s

The clone stood outside the folder that holds the lock. The lock was
absent and was not compared in this run. ``--record``
wrote runs/signoff.csv, which is committed from this run.

Worst paths (slow corner for setup, fast for hold) and the tightest
electrical pins::

   Startpoint: u_delay_line/gen_bank[5].u_sram/u_macro
   Endpoint: u_delay_line/gen_bank[5].capture_q[32]$_DFF_P_
                                           0.2438   slack (MET)
   Startpoint: u_long_writer/queue_valid[0]$_DFFE_PN0P_
   Endpoint: u_delay_line/gen_bank[4].u_sram/u_macro
                                           0.0575   slack (MET)
   u_delay_line/gen_bank[1].u_sram/u_macro/A_DOUT[17]   64.000000   63.746696    0.253303 (MET)
   u_delay_line/gen_bank[5].u_sram/u_macro/A_DIN[32]    0.595200    0.533626    0.061574 (MET)

Own checks (``scripts/own_checks.sh``, sign-off's slow-corner SPEF)::

   Own check passed: scan_shift (scan_shift_sim: PASS: 8 chains, 5744 scan flops, each shifted exactly, in 54 s)
   Own check passed: reset_xprop (reset_xprop_sim: PASS: 15 control outputs known after reset, in 11 s)
   Own check FAILED: clock_tree (Clock tree check: FAIL, 1 misses (parasitics from SPEF slow_1p08V_125C.spef))
   Own check passed: clock_path (Clock path breakdown: 3.011 ns at the sink, 0.484 ns in wires, 2.527 ns in cells, 15 stages)
   Own check passed: sram_loads (SRAM load check: PASS, 384 pins, worst 0.0638 pF at u_delay_line/gen_bank[1].u_sram/u_macro/A_DOUT[17] against 0.064 pF (parasitics from SPEF slow_1p08V_125C.spef))
   Own check passed: sram_straps (SRAM strap check: PASS, 544 VDD! shapes on 8 SRAMs, every one under a Via4)
   Own check passed: floorplan (Floorplan check: passed)
   Own check passed: congestion (Congestion: PASS, no tile over 100.0% beside the south history bank or in column 4)
   Own check passed: broadcast (Broadcast report: PASS (stall enable 84 nets, 260 loads, slack 1.751 ns, slew 0.395 ns; frame parameters 1552 nets, 5190 loads, slack 1.148 ns, slew 0.571 ns; parasitics from SPEF slow_1p08V_125C.spef))
   Own check passed: sustained_run (sustained run: pass)
   Own checks: 9 passed, 1 failed

   clock        regs macros   min ns  mean ns   max ns  skew ns  result
   clk          5221      8    2.645    2.849    3.011    0.366  FAIL
   pclk          523      0    1.716    1.861    1.928    0.212  PASS

The stall enable's worst path now ends at the enable pin of the north
history bank (``u_short_history/gen_bank[0].u_sram/u_macro/A_MEN``, at
(2479, 1251) um). Its path to the west edge was reported in a separate
session with the same setup as the broadcast report (the project's
``slow_corner.tcl``, sign-off's SPEF): ``advance_west`` to
``sexp_tready`` at (0, 795) um, slack +1.757 ns.

=============================  ====================  ====================
figure                         signoff-5 (route-6)   signoff-6 (route-7)
=============================  ====================  ====================
setup WNS, func, slow          +0.240 ns             +0.244 ns
hold WNS, fast                 +0.064 ns             +0.057 ns
slew pins over limit           0                     0
capacitance pins over limit    0                     0
SRAM read pin, worst           61.8 fF               63.7 fF
clk insertion, latest sink     3.017 ns              3.011 ns
clk skew                       0.373 ns              0.366 ns
stall enable slack, slew       +1.796 ns, 0.396 ns   +1.751 ns, 0.395 ns
frame parameters slack, slew   +1.167 ns, 0.569 ns   +1.148 ns, 0.571 ns
IR drop                        0.116%                0.116%
cell area, cells               0.998 mm2, 61,613     0.998 mm2, 61,614
power, workload                55.8 mW               55.8 mW
=============================  ====================  ====================

The clock insertion delay still misses (runs/clock_3.rst gives its
breakdown on route-6, which route-7 repeats within 6 ps). The worst
SRAM read pin stands 0.25 fF under its 64 fF limit. The ECO's plan holds
such pins to 58 fF on the database before the repair step, which then
routes 2,225 nets again; where the rest of that margin went was not
traced.

What was not checked in this run: the lock (see above) and the release
bars, which the next run judges.

Release bars (signoff-6r)
-------------------------

signoff-6r ran ``signoff run signoff/gila_hdr.toml -j 8 --release`` from
a clone of commit 3f2b3d0 beside the folder that holds the lock, with
route-7's build folder, in 23 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1337 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS gila_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock and the record (route-7's figures against runs/signoff.csv) are
compared here and pass. The command passes the release although
``signoff/pending`` holds the clock insertion delay: that row's key is
the project's own, which the command lists but does not judge, so the
verdict says nothing about the insertion delay, and the block stays not
signed off. DRC notes that the kit's extra rules were not run (a release
of over 10,000 cells) and that density was not checked; equivalence
notes that 175 of 19,798 compare points rest on 20,000 random cycles
rather than a proof.
