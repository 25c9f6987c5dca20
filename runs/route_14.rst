Release 1.5: route-14 and signoff-13
====================================

.. image:: route_14.png
   :width: 100%

route-14 is release 1.5's layout, built from the RTL by one ``make
signoff`` from a fresh clone of commit 2326e2d, beside the folder that
holds the lock, with an empty build folder and the thread counts pinned
in the Makefiles. It replaces route-13 (runs/route_13.rst), whose own
check ``broadcast`` failed and whose run was resumed twice. The changes
after route-13 are in the ECO and hold plans and in the spare plan
(runs/eco_5.rst). The picture is drawn from the GDS by
``scripts/layout_picture.py``; the clock tree below is drawn by ``make
tree-picture`` on the final database.

.. image:: route_14_clock_tree.png
   :width: 100%

==================================  ========  =======
step                                ends at   minutes
==================================  ========  =======
synthesis                           16:59:19  1
floorplan                           16:59:28  0
placement                           17:06:47  7
clock tree                          17:07:47  1
global routing and power recovery   17:14:47  7
detailed routing                    17:33:26  19
ECO                                 17:56:28  23
hold                                18:08:07  12
spares                              18:19:47  12
final                               18:21:45  2
views, sign-off, own checks         19:22:00  60
==================================  ========  =======

The databases up to detailed routing are byte for byte route-13's, and
the hold stage's result is byte for byte that of trial eco-5. The ECO
plan named 232, 8, 1 and 0 drivers in its four transition rounds and
sized 23 of the short-history enable's ``sg13g2_buf_2`` repeaters up
under the 0.3 ns setup margin. The hold stage split 23 nets still over
0.57 ns and ended with ``Hold routed: 0 pins over the 0.6 ns transition
aim`` and +0.384 ns of setup. The spare plan covered the layout in two
rounds with 65 groups (largest distance 199.9 um).

Sign-off
--------

::

   SIGNOFF PASS gila_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared (3 of 3, the locked testbench among them) and
``signoff/pending`` is empty. ``record`` wrote 15 figures to
runs/signoff.csv. Every check passed, among them slack (39 of 39),
clocks (16 of 16), electrical (19 of 19), DRC (862 rules, 0
violations), LVS (11 of 11), IR, power, gatesim (24 of 24), equiv (6 of
6) and rtl (7 of 7).

The release bars were run on the same build, in an output folder of
their own (``signoff run signoff/gila_hdr.toml --release -j 8``, 19:10
to 19:33) and gave ``SIGNOFF PASS gila_hdr: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` (record 17 of 17). In that mode the
command leaves the kit's extra DRC rules out for a design of over 10,000
cells, and checks no density, so its DRC ran 590 rules against the 862
of the main run, which passed with them.

Own checks
----------

``scripts/own_checks.sh`` ran after sign-off on the same build and
ended ``Own checks: 19 passed, 0 failed``, and ``make signoff`` exited
with 0 at 19:22:

=====================  ======  ==============================================================
check                  result  line
=====================  ======  ==============================================================
abstract               pass    LEF sha256 de207d55..., equal to release 1.4's
abstract_changed       pass    the check failed as it must on a changed LEF
scan_shift             pass    8 chains, 5,875 scan flops (the 5,745 on the chains and the
                               130 spare registers), each shifted exactly
reset_xprop            pass    15 control outputs known after reset
clock_tree             pass    ``clk`` 2.268 ns latest, 0.570 ns skew; ``pclk`` 1.587, 0.256
clock_path             pass    latest sink's stages (a report)
sram_loads             pass    worst 0.0495 pF against 0.0576 pF
sram_straps            pass    544 VDD! shapes, every one under a Via4
floorplan              pass    utilization, keep-outs, pins, chains, layers
congestion             pass    no tile over 100% beside the south bank or in column 4
broadcast              pass    stall enable +1.508 ns, 0.548 ns; frame parameters +1.290 ns,
                               0.568 ns; no exception on either
spares                 pass    65 groups, 975 cells, every kind within 200 um (199.9 um)
spares_one_deleted     pass    the check failed as it must with one group deleted
clock_power            pass    clock tree cells 7.77 mW (20.6%)
power_breakdown        pass    7,971 ``clk`` cycles (a report, below)
power_floor            pass    6,582 cells judged, least slack 1.160 ns (floor 0.2 ns); 228
                               resized by later repairs, 483 on no constrained path
power_floor_raised     pass    the check failed as it must with the floor at 2.0 ns
sustained_run          pass    four frames bit-exact on the RTL and the final netlist
new_line_mutants       pass    12 of 12 mutants of release 1.4's new lines killed
=====================  ======  ==============================================================

Before and after
----------------

==========================================  ===============  ===============  ===============
figure                                      route-12         route-13         route-14
                                            (release 1.4)
==========================================  ===============  ===============  ===============
power, workload at the typical corner       43.77 mW         37.72 mW         37.77 mW
of it, sign-off's clock figure              12.64 mW         7.78 mW          7.77 mW
setup WNS, slow corner                      +0.284 ns        +0.021 ns        +0.382 ns
hold WNS, fast corner                       +0.114 ns        +0.098 ns        +0.097 ns
hold WNS, typical corner                    +0.210 ns        +0.166 ns        +0.164 ns
``clk`` latest / mean / skew (own check)    2.154 / 1.957 /  2.273 / 2.010 /  2.268 / 2.009 /
                                            0.402 ns         0.575 ns         0.570 ns
``pclk`` latest / skew (own check)          1.597 / 0.322    1.607 / 0.251    1.587 / 0.256
                                            ns               ns               ns
worst clock pin slew, typical corner        136 ps           126 ps           125 ps
IR drop                                     0.717 mV         0.535 mV         0.535 mV
placed cells                                60,219           60,182           60,299
spare groups                                66               59               65
==========================================  ===============  ===============  ===============

Power by kind, summed from each run's ``power/instances.tsv`` by
``scripts/power_breakdown.py`` (own check ``power_breakdown``):

=========================================  ========  ========  ========  ==================
kind                                       route-12  route-13  route-14  route-14 against
                                           mW        mW        mW        route-12, mW
=========================================  ========  ========  ========  ==================
clock tree leaves                          6.315     4.289     4.290     -2.025
clock tree roots                           3.420     1.402     1.401     -2.019
clock tree groups                          1.023     0.729     0.728     -0.295
clock tree regions, halves, tap, trunk     0.571     0.521     0.520     -0.051
clock tree SRAM chains                     0.256     0.079     0.079     -0.177
clock tree middles and feeds               0.115     0.075     0.075     -0.040
clock gates                                0.936     0.681     0.681     -0.255
registers                                  15.513    15.296    15.297    -0.216
SRAMs                                      6.729     6.727     6.727     -0.002
logic                                      8.474     7.587     7.621     -0.853
hold buffers                               0.417     0.335     0.348     -0.069
spare, tie and fill cells                  0.002     0.000     0.001     -0.001
total                                      43.771    37.721    37.767    -6.004
=========================================  ========  ========  ========  ==================

Against route-13 the block draws 0.05 mW more: 0.034 mW in the logic
that the ECO sized up and 0.013 mW in the hold stage's 23 split buffers.
The clock tree, gates, registers and SRAMs are unchanged, since the
databases up to detailed routing are route-13's.

The worst setup path is now an SRAM read, from ``A_DOUT[34]`` of
``u_delay_line/gen_bank[2]`` to its capture register, at +0.382 ns. The
short-history enable that limited route-13 at +0.021 ns is no longer
the worst, after the ECO sized its repeaters up.

Stall enable (R-17)
-------------------

The stall enable's repeater nets carried the ``stall_line`` rule and
were held through the ECO, hold and spare routings. With sign-off's
slow-corner extraction (own check ``broadcast``):

===============  ========  ========  ==============================
run              slack ns  slew ns   worst slew at
===============  ========  ========  ==============================
route-12         +1.467    0.416     ``fanout10031/A``
route-13         +0.543    0.600     ``u_short_history/wire8277/A``
route-14         +1.508    0.548     ``wire8267/A``
===============  ========  ========  ==============================

The worst stall path now runs from ``u_out_stage/advance_west`` to
``A_ADDR[9]`` of ``u_delay_line/gen_bank[2]``. Route-13's worst stall
path ended at the short history's ``A_MEN`` through the same repeater
chain as its worst setup path, so its loss of 0.92 ns came from that
chain and not, as route-13's record supposed, from the clock gates. The
frame parameters read +1.290 ns and 0.568 ns (route-13: +1.293 ns and
0.666 ns).

What was not done
-----------------

The endpoint-by-endpoint comparison with release 1.4 was not made,
because release 1.5 is a new layout. The hold stage's splits were judged
on the ECO's own extraction and on sign-off's result, not by a trial of
their own against other sizes.
