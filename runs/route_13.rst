Release 1.5: route-13 and signoff-12
====================================

.. image:: route_13.png
   :width: 100%

route-13 was release 1.5's first layout, built from the RTL by ``make
signoff`` with the thread counts pinned in the Makefiles. It is
superseded by route-14 (runs/route_14.rst), whose record also corrects
the cause of the stall enable's slack loss given below. The picture is
drawn from its GDS by ``scripts/layout_picture.py``. Its clock tree
picture was committed as doc/clock_tree.png, which now shows route-14's.

The run started from a fresh clone of commit 02f3e2e, beside the folder
that holds the lock, with an empty build folder. It stopped twice at the
spare stage, and each time the fix went in at the next commit and
``make signoff`` was run again in the same build folder:

==========  =========  ===============================================================
commit      stopped    cause and fix
==========  =========  ===============================================================
02f3e2e     13:51      DPL-0033, one overlap: the tie-net routing inserted an antenna
                       diode while the fill cells were set aside, and a fill cell was
                       put back over it. The fill cell now stays out (3464c70).
3464c70     14:06      DPL-0033, 68,464 overlaps: the placer's filler command, run to
                       fill that gap, worked from the placement it had last seen and
                       filled the whole core. The gap is now filled with
                       sg13g2_fill_8 to fill_1 pieces named after the fill cell
                       (2d77962).
2d77962     ends       the spare stage and every step after it ran; the earlier stages
                       were not run again, because the content hashes of their inputs
                       are the same at 2d77962
==========  =========  ===============================================================

==================================  ========  =======
step                                ends at   minutes
==================================  ========  =======
synthesis                           12:38:49  1
floorplan                           12:39:00  0
placement                           12:46:41  8
clock tree                          12:47:38  1
global routing and power recovery   12:54:33  7
detailed routing                    13:12:55  18
ECO                                 13:35:25  23
hold                                13:42:58  8
spares (third attempt)              14:22:28  12
final                               14:24:30  2
views, sign-off, own checks         15:29:06  65
==================================  ========  =======

Sign-off
--------

::

   SIGNOFF PASS gila_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared (3 of 3, the locked testbench among them) and
``signoff/pending`` is empty. ``record`` wrote 15 figures to
runs/signoff.csv. Every check passed: slack (39 of 39), clocks (16 of
16), electrical (19 of 19), DRC (0 violations), LVS (11 of 11), IR,
power, gatesim (24 of 24), equiv (6 of 6) and rtl (7 of 7) among them.

Own checks
----------

``scripts/own_checks.sh`` ran after sign-off on the same build and
ended ``Own checks: 18 passed, 1 failed``:

=====================  ======  ==============================================================
check                  result  line
=====================  ======  ==============================================================
abstract               pass    LEF sha256 de207d55..., equal to release 1.4's
abstract_changed       pass    the check failed as it must on a changed LEF
scan_shift             pass    8 chains, 5,863 scan flops, each shifted exactly
reset_xprop            pass    15 control outputs known after reset
clock_tree             pass    ``clk`` 2.273 ns latest, 0.575 ns skew; ``pclk`` 1.607, 0.251
clock_path             pass    latest sink's stages (a report)
sram_loads             pass    worst 0.0498 pF against 0.0576 pF
sram_straps            pass    544 VDD! shapes, every one under a Via4
floorplan              pass    utilization, keep-outs, pins, chains, layers
congestion             pass    no tile over 100% beside the south bank or in column 4
broadcast              FAIL    transition 0.600 ns at ``u_short_history/wire8277/A`` (stall
                               enable) and 0.666 ns at ``u_normalize/_09123_/A`` (frame
                               parameters), over the check's 0.6 ns; slacks +0.543 and +1.293 ns
spares                 pass    59 groups, 885 cells, every kind within 200 um (199.3 um)
spares_one_deleted     pass    the check failed as it must with one group deleted
clock_power            pass    clock tree cells 7.78 mW (20.6%)
power_breakdown        pass    7,971 ``clk`` cycles (a report, below)
power_floor            pass    6,591 cells judged, least slack 0.831 ns (floor 0.2 ns); 219
                               resized by later repairs, 484 on no constrained path
power_floor_raised     pass    750 cells below a 2.0 ns floor, so the check fails as it must
sustained_run          pass    four frames bit-exact on the RTL and the final netlist
new_line_mutants       pass    12 of 12 mutants of release 1.4's new lines killed
=====================  ======  ==============================================================

``make signoff`` therefore ends with a failure (exit 2 at 15:29). The broadcast check's
0.6 ns transition aim is the flow's design limit, tighter than Liberty's,
which sign-off's electrical check holds and which both nets meet. Both
loads are cells that the power recovery took down
(``u_short_history/wire8277`` from sg13g2_buf_8 to buf_2,
``u_normalize/_09123_`` from sg13g2_inv_2 to inv_1), which lightens
their nets, so the slow edges come from the nets' drivers and wires.
Those were not traced, and it is not shown whether the recovery's 0.45 ns
slew limit on the placement estimate or the new placement made them.
Neither was fixed in this run.

Before and after
----------------

==========================================  ===============  ===============
figure                                      route-12         route-13
==========================================  ===============  ===============
power, workload at the typical corner       43.77 mW         37.72 mW
of it, sign-off's clock figure              12.64 mW         7.78 mW
setup WNS, slow corner                      +0.284 ns        +0.021 ns
hold WNS, fast corner                       +0.114 ns        +0.098 ns
hold WNS, typical corner                    +0.210 ns        +0.166 ns
``clk`` latest / mean / skew (own check)    2.154 / 1.957 /  2.273 / 2.010 /
                                            0.402 ns         0.575 ns
``pclk`` latest / skew (own check)          1.597 / 0.322    1.607 / 0.251
                                            ns               ns
worst clock pin slew, typical corner        136 ps           126 ps
IR drop                                     0.717 mV         0.535 mV
placed cells                                60,219           60,182
spare groups                                66               59
==========================================  ===============  ===============

Power by kind, summed from each run's ``power/instances.tsv`` by
``scripts/power_breakdown.py`` (own check ``power_breakdown``):

=========================================  ========  ========  ========
kind                                       route-12  route-13  change
                                           mW        mW        mW
=========================================  ========  ========  ========
clock tree leaves                          6.315     4.289     -2.026
clock tree roots                           3.420     1.402     -2.018
clock tree groups                          1.023     0.729     -0.294
clock tree regions, halves, tap, trunk     0.571     0.521     -0.050
clock tree SRAM chains                     0.256     0.079     -0.177
clock tree middles and feeds               0.115     0.075     -0.040
clock gates                                0.936     0.681     -0.255
registers                                  15.513    15.296    -0.217
SRAMs                                      6.729     6.727     -0.002
logic                                      8.474     7.587     -0.887
hold buffers                               0.417     0.335     -0.082
spare, tie and fill cells                  0.002     0.000     -0.002
total                                      43.771    37.721    -6.050
=========================================  ========  ========  ========

The clock tree gives 4.6 mW of the saving, the power recovery and the
smaller registers' loads most of the rest. The estimate at global
routing (runs/power_1.rst, p9) read 38.35 mW, 0.63 mW above sign-off.
The SRAMs draw what they drew, as their accesses are the same.

The worst setup path is the short history's SRAM enable, from
``u_stream_long/column_q[0]`` through the issue logic and a chain of
sg13g2_buf_2 repeaters to ``u_short_history/gen_bank[0]``'s ``A_MEN``,
at +0.021 ns. The next paths are at +0.227 and +0.366 ns.

Clock tree
----------

The tree is the one of trial p7 (runs/power_1.rst), byte for byte at the
clock-tree stage: 665 leaves sg13g2_buf_2, 202 sg13g2_buf_4, 27
sg13g2_buf_8 and 2 sg13g2_buf_16, and 128 roots sg13g2_buf_2, 72
sg13g2_buf_4 and 56 sg13g2_buf_8. On the final layout with sign-off's
extraction its earliest sink is ``u_issue_control/row_mod3_q[0]`` at
1.698 ns, a single register with a branch of its own, and its latest
``u_delay_line/gen_bank[1].capture_q[18]`` at 2.273 ns. The skew of
0.575 ns is within the 0.6 ns limit by 25 ps, over the 0.50 ns that the
specification aims at, because the routed roots still read slower than
their estimate.

Stall enable (R-17)
-------------------

The stall enable's repeater nets carried the ``stall_line`` rule and
were held through the ECO, hold and spare routings (``Held the wires of
639 clock and stall enable nets``). Against route-12, with sign-off's
slow-corner extraction (own check ``broadcast``):

===============  ========  ========  ==============================
group            slack ns  slew ns   worst slew at
===============  ========  ========  ==============================
route-12         +1.467    0.416     ``fanout10031/A``
route-13         +0.543    0.600     ``u_short_history/wire8277/A``
===============  ========  ========  ==============================

The slack fell by 0.92 ns. The stall enable is captured by clock gates,
whose clock pins sit three stages (gate, root and leaf) ahead of their
registers, and the slower roots and leaves of the new tree widen that
gap. The power recovery also took down cells of the local trees below
the last repeater. The doubled spacing and the held wires were not
separated from these causes by a trial of their own.

What was not done
-----------------

The run is not one uninterrupted ``make signoff`` from a clean clone of
2d77962, as described above. The endpoint-by-endpoint comparison with
release 1.4 was not made, because release 1.5 is a new layout.
