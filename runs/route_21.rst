Route-21: main's RTL from a clean build to sign-off
===================================================

Route-21 is main's RTL (7236258) laid out from an empty build folder at
4 threads, 8 from global routing on. ``make hold`` at a02b8fb built it
up to the first round of the hold stage, whose second round a stop of
the machine ended. The hold stage then went on from round 1's mended
result with the hold recipe's own commands, and ``make signoff`` at
0520b83 took the build on from the spare stage. Its sign-off step was
stopped as it started and ran as three runs of the sign-off command side
by side (by group), followed by the view comparison and the own checks
as ``make signoff`` runs them. Every stage ran on the content of 0520b83,
whose flow differs from a02b8fb's only in the spare plan.

The hold stage of the flow before a02b8fb stopped ``make signoff`` with
this output on a clean checkout:

::

   Hold: 30 routing violations, passed on to the mending session
   u_delay_line/gen_bank[2].u_sram/place25902/A    0.60    0.65   -0.05 (VIOLATED)
   u_delay_line/_2974_/Y                   0.60    0.65   -0.05 (VIOLATED)
   u_delay_line/gen_bank[1].u_sram/u_macro/A_DOUT[29]    0.06    0.07   -0.01 (VIOLATED)
   Error: hold_repair.tcl, 144 Hold: misses left after the repair

Up to detailed routing
----------------------

The stages up to detailed routing gave route-20's figures: +0.19 ns
setup and +0.15 ns hold after the clock tree, no overflow after global
routing with +0.28 ns and +0.10 ns after its repair, and detailed
routing with no fault (3,809,538 um) after 71 antenna faults were
cleared by 106 diodes.

The ECO's global routing
------------------------

The ECO's read data step routed its 3,782 changed nets incrementally and
left -0.074 ns at ``lexp_tready``, which the plan's sizes bring to 0.000 ns
(281 cells resized, 86 buffers added). The repair's incremental global
routing then stopped as in route-20:

::

   Repair: 2964 nets to route again
   [ERROR GRT-0183] Net eco_split_3235899: heap underflow during 3D maze routing.
   Repair: incremental global routing stopped (GRT-0183), so every net is routed globally again

The full global routing that follows clears its overflow by moving nets
aside. A net whose wires were taken out because a cell on it was resized
or legalized then took the new guides. ``u_delay_line/_0721_`` joins an
inverter at x = 503 um to loads at x = 500 and 952 um, and its new guides
led it west to x = 14 um and back, so it read 0.67 pF. That repair
(route-21a) ran a02b8fb's flow without ``keep_start_guides``, and route-21
ran it again from the same plan with it. The ECO results read as follows:

=============================  =================  =================
ECO routed (own extraction)    route-21a, new     route-21, start
                               guides for every   guides kept
                               net                (a02b8fb)
=============================  =================  =================
setup WNS, slow                -0.483 ns          +0.194 ns
setup TNS                      -0.676 ns          0.000 ns
hold WNS, fast                 +0.097 ns          +0.097 ns
pins over the 0.6 ns aim       151                44
worst transition               4.057 ns           3.725 ns
read pins over 57.6 fF         2                  1
faults left to the mending     9                  11
=============================  =================  =================

Each net whose pins lie inside its guides from the start of the session
now keeps them (56,410 nets), and the other 9,004 take the new ones
(``keep_start_guides`` in ``flow/eco_common.tcl``). Nets whose cells were
moved by the repair's legalization are among the latter, and the few
that still run around a bank (``u_delay_line/_2964_/Y``, 0.58 pF) pass
to the hold stage.

The stopped search also leaves its database callback in place. In
route-20 the diode round that followed in the same session routed the
whole design again (62,876 faults in its first iteration). The diode
rounds now run in a session of their own (``flow/antenna_rounds.tcl``),
which every stage that routes changes starts when its search stopped.
On the first ECO result it inserted 74 diodes and its routing began with
40 faults, and on the second 42 diodes and 351 faults.

The hold stage
--------------

The hold stage plans and repairs in rounds, each ending with the mending
session, whose extraction lists every miss left in ``hold_misses.rpt``.
A round starts again while the list holds a miss or a pin over the 0.6 ns
aim and the plan changes something, for up to three rounds. The plan
now also sizes up the buffers on paths that miss setup and the driver of
a slow net whose path has no slack for another stage. What the last
round leaves is printed, the later stages run on the result, and
``make signoff`` fails at its end with the list.

A trial of the plan on the first ECO result planned 85 cells and 23
resizes, among them splits of the nets above 0.3 pF and of the read pin
``u_delay_line/gen_bank[0].u_sram/u_macro/A_DOUT[23]`` at 68.5 fF.

Route-21's first round planned 42 cells (splits and repeaters for 34
nets over 0.57 ns and 8 nets over 0.285 pF, no hold delay and no size),
and its incremental global routing of 81 nets ran without a stop. The
repair left 22 router faults, which the mending session cleared, and its
extraction read:

::

   Worst max slack at slow: 0.196 ns
   Worst min slack at fast: 0.097 ns
   Largest load: u_delay_line/place31552/X 0.2844 pF
   Mend routed: 0 misses and 3 pins over the transition aim, listed in .../hold_misses.rpt
   transition u_motion/hold_slew_35978/A 0.6089 ns, limit 0.6000 ns
   transition u_normalize/offset_long_raw_q[18]$_DFF_P_/SCD 0.6081 ns, limit 0.6000 ns
   transition u_normalize/gen_pixel[5].long_level_q[5]$_DFF_P_/Q 0.6081 ns, limit 0.6000 ns

The three pins over the aim started a second round. It planned four
cells (three splits and a repeater, no resize) and routed 10 nets again
with no stop. Its mending session cleared the 4 router faults, changed
none of the 700 held nets, and its extraction left the list empty, so
the loop ended after two rounds:

::

   Worst max slack at slow: 0.196 ns
   Worst min slack at fast: 0.097 ns
   Largest load: u_delay_line/place31552/X 0.2844 pF
   Mend routed: 0 misses and 0 pins over the transition aim, listed in .../hold_misses.rpt

The list is seen to fail on a bad input. The mending session on
route-21a's ECO result, whose nets took new guides and run around the
banks, lists 20 capacitance misses (up to 0.6739 pF at
``u_delay_line/_3017_/Y`` against 0.3 pF) and 130 pins over the
transition aim, and the sign-off target's test of the list finds the
misses and fails:

::

   Mend routed: 20 misses and 130 pins over the transition aim, listed in .../hold_misses.rpt
   capacitance u_delay_line/_3017_/Y 0.6739 pF, limit 0.3000 pF
   capacitance u_delay_line/place26072/X 0.6300 pF, limit 0.3000 pF

The spare stage
---------------

The spare plan stopped twice on the hold result. A group placed where no
candidate centre was near opens room for each of its two registers by
shifting a logic cell, and the second such call joined the run that the
first had opened, so the first register's run was gone:

::

   Spare plan: round 2: 2984 candidate centres left
   ValueError: list.remove(x): x not in list

With that run kept whole, the plan ran ten rounds and still left 16 bins
beyond 200 um. One register near the west delay-line banks had no single
movable cell between two fill runs within 286 um, and cells at (465, 931)
and (2450, 447) lay up to 243.7 um from the nearest spare of the small
kinds, with no candidate centre near them:

::

   Spare plan: round 10: 79 groups, largest distance to a spare kind 243.7 um, 16 bins beyond 200 um
   Spare plan: coverage not reached in 10 rounds

The plan now packs up to four movable cells of a row to one end of a
window of fill runs and cells, and where no candidate centre helps it
also opens room near cells that the small kinds leave uncovered
(0520b83). It then met the rule in six rounds:

::

   Spare plan: round 6: 75 groups, largest distance to a spare kind 199.8 um, 0 bins beyond 200 um
   Spare plan: 75 groups (channel 46, column 4 25, strip 4), 1125 spare and tie cells, 32 logic cells moved in their rows, 2213 fill cells taken out, 664 put back

The stage routed 358 nets again. Its diode round put 8 diodes on two
nets, and the legalizer placed some of them far from the pins in the
full channel. Three of them went on ``net33615``, the scan enable of
three clock gate cells of the orphan queue, one beside a load and two 45
and 91 um away, and its transition rose over the aim:

::

   Spare mend routed: 7 pins over the 0.6 ns transition aim on this stage's extraction
   ANTENNA_280/A                           0.600    0.732   -0.132 (VIOLATED)
   u_issue_control/u_orphan_geometry/gen_slot[9].u_clock_gate/u_cell_region1/SCE    0.600    0.731   -0.131 (VIOLATED)

No stage after the hold stage repairs transition, so the seven pins
reach the final layout. The aim is the flow's own. Sign-off's
``electrical`` check passed, but both modes hold ``scan_en`` constant,
so it does not time this net. The leaf stage found no clock leaf over 1,000 um and
changed nothing.

Sign-off
--------

The final stage wrote the GDS (picture ``route_21.png``, drawn by
``scripts/layout_picture.py``), and ``make views`` wrote and checked the
hand-off views. Sign-off ran as three runs side by side from 06:23:
timing, layout, logic and project at 6 threads, DRC and LVS at 3, and
function at 3, all with ``--record``. The view comparison and the own
checks followed the first.

==========================  ================================================
run                         result
==========================  ================================================
timing, layout, logic,      21 passed, among them ``rtl`` (proved but for
project (69 min)            160 of 22,515 points, which held over 20,000
                            random cycles), ``slack``, ``electrical``,
                            ``power`` and ``ir``; ``goals`` failed because
                            this run measures no bench throughput
DRC and LVS                 both passed (DRC 88 min, LVS 39 min); ``record``
                            failed, as no check of this run gives a figure
function                    still running at commit time; ``design``
                            passed, and the bench runs ``staggers`` and
                            ``workload`` passed (throughput 99.91%)
==========================  ================================================

::

   PASS  slack        39 of 39 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 226 s
   PASS  rtl          7 of 7 items passed, 546 s
   PASS  drc          3 of 3 items passed, 5292 s
   PASS  lvs          11 of 11 items passed, 2331 s
   figures: synth_cells=48363 ... cell_area_um2=9.8495e+05 wire_length_um=3.9036e+06 power_mw=44.223
            period_ns=10 setup_slack_ns=0.1516 hold_slack_ns=0.095865

=============================  ====================  ====================
figure                         route-18b             route-21
=============================  ====================  ====================
setup WNS, slow                +0.213 ns             +0.152 ns
hold WNS, fast                 +0.099 ns             +0.096 ns
``clk`` latest, skew (own)     2.220 ns, 0.513 ns    2.151 ns, 0.430 ns
``pclk`` latest, skew (own)    1.632 ns, 0.321 ns    1.560 ns, 0.284 ns
power, typical                 45.55 mW              44.22 mW
IR drop                        0.06%                 0.05%
cells in the layout            61,483                66,383
cell area                      0.908 mm2             0.985 mm2
wire                           n/a                   3,903,553 um
=============================  ====================  ====================

The worst setup path ends at ``lexp_tready`` from
``u_frame_params/committed_height[4]``. The worst slew at the slow corner
is 0.5704 ns at ``u_delay_line/gen_bank[5].u_sram/u_macro/A_DIN[22]``
against 0.5952 ns, and the worst read pin load 57.54 fF at
``gen_bank[3]`` ``A_DOUT[21]`` against 64 fF. The pins that stopped the
hold stage at b6a64de (0.65 ns, 0.07 pF) were over the limits on that
flow's own extraction, and on route-21 sign-off reads every pin within
its limits at every corner.

The view comparison passed (13 items), and the own checks read as
follows at commit time:

::

   Own check passed: scan_shift (scan_shift_sim: PASS: 8 chains, 6796 scan flops, each shifted exactly, in 135 s)
   Own check passed: clock_tree (Clock tree check: PASS, clk and pclk within the limits ...)
   Own check passed: sram_loads (SRAM load check: PASS, 384 pins, worst 0.0575 pF at u_delay_line/gen_bank[3].u_sram/u_macro/A_DOUT[21] against 0.0576 pF, margin +0.0001 pF ...)
   Own check passed: floorplan (Floorplan check: passed, with 3 open items listed in signoff/pending)
   Own check passed: broadcast (Broadcast report: PASS (stall enable 78 nets, 239 loads, slack 0.342 ns, slew 0.472 ns; frame parameters 850 nets, 2134 loads, slack 3.807 ns, slew 0.561 ns; ...))
   Own check passed: spares (Spares: PASS: 75 groups, 1125 cells, every kind within 200 um (largest 199.8 um))
   Own check FAILED: sustained_run (sustained run: RTL log build/signoff/gila_hdr/bench/run.test=stalls,seed=1,period_ns=10.0.log is missing)

Seventeen passed: ``abstract`` and ``abstract_changed``, ``scan_shift``,
``reset_xprop``, ``clock_tree``, ``clock_path``, ``sram_loads``,
``sram_straps``, ``floorplan`` (with its three open rows),
``congestion``, ``broadcast``, ``spares`` and ``spares_one_deleted``,
``clock_power``, ``power_breakdown``, ``power_floor`` and
``power_floor_raised``. ``sustained_run`` failed, because it reads the
bench logs from the first run's folder and the split sign-off writes
them to the function run's. ``new_line_mutants`` passed (12 of 12
killed) and ``multicycle_mutants`` passed (2 of 2 caught by the
assertions), so the own checks ended with 19 passed and 1 failed.

Not checked
-----------

Both modes' constraints hold ``scan_en`` constant, so no sign-off check
times the scan enable net above. The floorplan's three densities stay open as
on route-20 (``signoff/pending``). The function run had written
no ``stalls`` log at commit time, so the sustained run is not recorded
for route-21, and coverage, mutants and gate-level simulation have not
judged it.
