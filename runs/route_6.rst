route-6 and signoff-5: the ECO stage in a full run
===================================================

route-6 is ``make signoff`` from a fresh clone of commit 1903285. Its
routed database is bit for bit that of route-5. The clone was moved to
commit 9c995b3 while the detailed router ran, before the ECO stage
began, so the read data lines and the repair plan are those of 9c995b3.
The first repair step left the net of one resized driver without wires
(run record eco-3), so the clone was moved to e63feb4, the guides of the
routed database were written as that commit's first ECO step writes
them, and the repair step was run again by hand on the read data lines
of route-6. The final stage, the views and ``signoff run --record``
then ran as ``make signoff`` runs them. The stages before the ECO ran
once, from the clean checkout. ``runs/route_6.png`` is its layout.

::

   Read data: 175 lines, 584 repeaters moved and sized up, 0 added
   Plan: 137 cells to resize, 27 buffers to add
   Guides of 61270 nets written to .../5_6_eco_start.guide, 4 of them from 5_4_eco_start
   Repair: 2211 nets to route again
   [INFO ANT-0002] Found 23 net violations.
   [INFO ANT-0002] Found 0 net violations.
   Repair: every net has wires
   View check: PASS (15 items)
   Model check: PASS

The ECO stage took 40 minutes for the read data lines, 1 for the plan
and 27 for the repair at 8 threads.

Sign-off (signoff-5)
--------------------

::

   SIGNOFF FAIL gila_hdr (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  electrical   19 of 21 items passed, 555 s
   FAIL  slack        39 of 40 items passed, 556 s
   PASS  drc          3 of 3 items passed, 2574 s

Setup, capacitance and slew now pass; in signoff-5 they failed only
because their rows still stood in ``signoff/pending`` with nothing
failing under them::

   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row gila_hdr:slack:setup/func/slow_1p08V_125C: remove the row

With the rows removed (commit 0b30c12), the same layout was judged again
(signoff-5b)::

   SIGNOFF PASS gila_hdr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 919 s
   PASS  slack        39 of 39 items passed, 919 s
   PASS  drc          3 of 3 items passed, 2912 s

signoff-5b ran ``signoff run signoff/gila_hdr.toml -j 6 --record`` from
a clone of 0b30c12 whose build folder is route-6's. The clone stands
outside the folder that holds the lock, so the lock was absent and was
not compared there. DRC notes that density was not checked.
runs/signoff.csv holds the figures that signoff-5b recorded.

Worst paths of signoff-5 (slow corner for setup, fast for hold)::

   Startpoint: u_delay_line/gen_bank[5].u_sram/u_macro
   Endpoint: u_delay_line/gen_bank[5].capture_q[32]$_DFF_P_
                                           0.2395   slack (MET)
   Startpoint: u_long_writer/queue_valid[0]$_DFFE_PN0P_
   Endpoint: u_delay_line/gen_bank[4].u_sram/u_macro
                                           0.0644   slack (MET)
   u_delay_line/gen_bank[1].u_sram/u_macro/A_DOUT[17]   64.000000   61.782169    2.217830 (MET)
   u_delay_line/gen_bank[5].u_sram/u_macro/A_DIN[38]    0.595200    0.531170    0.064030 (MET)

Own checks (``scripts/own_checks.sh``, sign-off's slow-corner SPEF)::

   Own check passed: scan_shift (scan_shift_sim: PASS: 8 chains, 5744 scan flops, each shifted exactly, in 73 s)
   Own check passed: reset_xprop (reset_xprop_sim: PASS: 15 control outputs known after reset, in 13 s)
   Own check FAILED: clock_tree (Clock tree check: FAIL, 1 misses (parasitics from SPEF slow_1p08V_125C.spef))
   Own check passed: clock_path (Clock path breakdown: 3.017 ns at the sink, 0.489 ns in wires, 2.528 ns in cells, 15 stages)
   Own check passed: sram_loads (SRAM load check: PASS, 384 pins, worst 0.0618 pF at u_delay_line/gen_bank[1].u_sram/u_macro/A_DOUT[17] against 0.064 pF)
   Own check passed: sram_straps (SRAM strap check: PASS, 544 VDD! shapes on 8 SRAMs, every one under a Via4)
   Own check passed: floorplan (Floorplan check: passed)
   Own check passed: congestion (Congestion: PASS, no tile over 100.0% beside the south history bank or in column 4)
   Own check FAILED: broadcast (Error: report_broadcast.tcl, 196 invalid command name "NULL")
   Own check passed: sustained_run (sustained run: pass)

The broadcast report stopped because the worst stall enable path now
ends at a port (``sexp_tready``), which has no cell to place. With the
script's fix it was run again by hand on the same database and SPEF::

   Broadcast: stall enable has 84 nets from 4 roots, worst path u_out_stage/advance_west$_DFF_PN1_/Q to sexp_tready, endpoint at (0, 795) um
   Broadcast: frame parameters has 1552 nets from 452 roots, worst path u_frame_params/frame_ratio[1]$_DFF_PN0_/Q to u_normalize/gen_pixel[4].short_norm_q[10]$_SDFF_PP1_/D, endpoint at (1185, 790) um
   Broadcast report: PASS (stall enable 84 nets, 260 loads, slack 1.796 ns, slew 0.396 ns; frame parameters 1552 nets, 5188 loads, slack 1.167 ns, slew 0.569 ns)

The clock tree misses its insertion delay::

   clock        regs macros   min ns  mean ns   max ns  skew ns  result
   clk          5221      8    2.643    2.850    3.017    0.373  FAIL
   pclk          523      0    1.722    1.873    1.948    0.225  PASS

=============================  ====================  ====================
figure                         signoff-4 (route-5)   signoff-5 (route-6)
=============================  ====================  ====================
setup WNS, func, slow          -0.072 ns (6)         +0.240 ns
hold WNS, fast                 +0.071 ns             +0.064 ns
slew pins over limit           1                     0
capacitance pins over limit    33                    0
SRAM read pin, worst           79.6 fF               61.8 fF
clk insertion, latest sink     2.940 ns              3.017 ns
clk skew                       0.369 ns              0.373 ns
stall enable slack, slew       +0.457 ns, 0.563 ns   +1.796 ns, 0.396 ns
frame parameters slack, slew   +1.529 ns, 0.639 ns   +1.167 ns, 0.569 ns
IR drop                        0.115%                0.116%
cell area, cells               0.991 mm2, 61,495     0.998 mm2, 61,613
power, workload                55.5 mW               55.8 mW
=============================  ====================  ====================

The clock root's two first-level buffers, sized down by the repair to
keep the root's net under 0.3 pF, moved the latest sink from 2.940 to
3.017 ns. Not run on route-6: ``signoff run --release``, and the
regeneration of the integration notes' tables other than the clock
table.
