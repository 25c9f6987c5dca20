Power breakdown of release 1.4 and the plan for release 1.5
===========================================================

Release 1.4 (route-12, signoff-11) draws 43.77 mW on the workload run
(`test=workload`, 7,971 `clk` cycles in 93.77 us) at the typical
corner. Release 1.5 must draw at most 39.39 mW on the same run. The
table sums sign-off's per-instance power (``power/instances.tsv`` of
signoff-11) by kind with ``scripts/power_breakdown.py``. The kinds
follow the flow's names: the clock tree script names its cells by
level, the hold stage and the timer's hold repair name their buffers
``hold*``, and the spare stage ``spare_g*``. A net's switching power is
counted at the cell that drives it, so a leaf's row holds the register
clock pins and wires that it drives.

============================================  =======  =========  ==========  ========  ======
kind                                          cells    internal   switching   total     share
                                                       mW         mW          mW        %
============================================  =======  =========  ==========  ========  ======
clock tree leaves (sg13g2_buf_8)              898      3.238      3.076       6.315     14.4
clock tree roots (sg13g2_buf_16)              253      2.201      1.218       3.420     7.8
clock tree groups (sg13g2_buf_16)             48       0.596      0.427       1.023     2.3
clock tree regions, halves, tap, trunk        19       0.238      0.334       0.571     1.3
clock tree SRAM chains                        24       0.209      0.046       0.256     0.6
clock tree middles and feeds                  41       0.065      0.051       0.115     0.3
clock gates (sg13g2_slgcp_1)                  239      0.558      0.378       0.936     2.1
registers                                     5,744    14.089     1.422       15.513    35.4
SRAMs (8)                                     8        6.681      0.035       6.728     15.4
logic, u_motion                               6,720    0.756      1.462       2.219     5.1
logic, u_normalize                            9,349    0.593      1.022       1.616     3.7
logic, u_delay_line                           4,323    0.388      0.914       1.303     3.0
logic, u_noise_model                          6,610    0.397      0.701       1.099     2.5
logic, u_short_history                        1,131    0.265      0.489       0.755     1.7
logic, top level (port and repair buffers)    1,797    0.144      0.361       0.505     1.2
logic, other units                            15,099   0.369      0.604       0.977     2.2
hold buffers                                  1,324    0.321      0.095       0.417     1.0
spare and tie cells                           6,388    0.002      0.000       0.002     0.0
total (fill cells left out)                   60,015                          43.773    100
============================================  =======  =========  ==========  ========  ======

Leakage is 0.025 mW in all. The clock tree's cells take 11.70 mW, and
with the clock gates 12.64 mW, sign-off's clock figure. Within the
logic, the buffers that repair put in draw 4.45 mW (2,145 sg13g2_buf_8
2.14 mW, 1,947 sg13g2_buf_4 0.78 mW, 2,341 sg13g2_buf_2 1.01 mW and
3,325 sg13g2_buf_1 0.53 mW).

SRAMs
-----

=====================================  ======  ======  ========
macro                                  reads   writes  power mW
=====================================  ======  ======  ========
delay line, banks 0 to 3 (each)        1,440   480     0.680
delay line, bank 4                     960     480     0.414
delay line, bank 5                     480     480     0.220
short history, banks 0 and 1 (each)    2,160   1,440   1.687
=====================================  ======  ======  ========

The counts come from the duty of ``A_REN`` and ``A_WEN`` in sign-off's
activity annotation. ``A_MEN`` is high exactly when one of them is.

The kit's model gives the clock pin's energy by state. With ``A_MEN``,
``A_WEN`` and ``A_REN`` all low it is 0, and with ``A_MEN`` low and one
of the others high it is 0.56 to 2.09 pJ, against 122.4 pJ for a read
and 155.4 pJ for a write. A macro that is neither read nor written in a
cycle therefore draws no power at its clock pin, and gating its clock
would save nothing but the three chain buffers in front of it (0.26 mW
for all eight). The SRAM clocks are not gated, and the RTL is not
changed.

Note that the timer weighs each of the model's states by the product of
the pins' separate duties, as if the enables were independent. For bank
0 that gives 0.62 mW at the clock pin, where counting the accesses
gives 2.68 mW (1,440 reads and 480 writes in 93.77 us). Over all eight
macros, counting accesses gives about 24.6 mW at the clock pins against
sign-off's 6.73 mW for the macros in all. Gating the SRAM clocks would
lower sign-off's figure by about three quarters of the macros' share
through the same product, with no saving in the silicon, so it would
not be a real recovery. The release's power figure is sign-off's, as
the target is.

Correction, made with release 1.6: the 24.6 mW above priced all eight
macros at the 2048x64 macro's energies. The kit's 1024x64 model gives
91.8 pJ per read and 110.9 pJ per write, and with those the count gives
21.81 mW on route-14 (``scripts/sram_access_power.py``, integration
notes, Power).

Plan
----

=====================================  ==============  ====================================================
change                                 saving (est.)   risk
=====================================  ==============  ====================================================
roots sg13g2_buf_16 to 2 or 4,         4 to 5 mW       slower roots and leaves, so a later latest arrival and
leaves sg13g2_buf_8 to 2, 4 or 8                       more skew; clock pin slew at the typical corner is
sized by slew                                          limited to 150 ps by sign-off
groups sg13g2_buf_16 to sg13g2_buf_8   0.4 mW          0.02 to 0.05 ns later arrival everywhere
logic downsized where slack is left    0.5 to 1 mW     slower paths, held above a floor; more hold repair
SRAM clock gating                      none            none, see above
hold buffers                           0.42 mW share   not worth the work: they are the price of hold
=====================================  ==============  ====================================================

Judging before routing
----------------------

``scripts/power_estimate.tcl`` estimates the workload's power on any
database in about 30 s. It takes sign-off's activity only at pins whose
names come from the RTL (ports, register pins, SRAM pins and each clock
gate's output, a copy taking its original's) and lets the timer
propagate the rest, so a new netlist with other cell names is estimated
the same way. On route-12's clock-tree database it gives the figures
below, and ``scripts/power_breakdown.py --calibrate`` scales each group
of a new estimate by its ratio:

=================  ==============  ==============  =====
group              estimate, mW    sign-off, mW    ratio
=================  ==============  ==============  =====
clock tree         11.646          11.702          1.005
clock gates        0.929           0.936           1.007
registers          17.534          15.515          0.885
SRAMs              6.691           6.728           1.005
logic              18.040          8.474           0.470
hold buffers       0.386           0.417           1.079
=================  ==============  ==============  =====

The clock tree, the clock gates and the SRAMs, where the changes are,
are estimated within 1%. The logic's activity propagated without
correlation reads about twice the simulated one, so its ratio carries
the logic's changes only as far as they keep its mix of cells.

What-if swaps on route-12's final database (its own wires and
sign-off's extraction, ``SWAP`` lists for both scripts) gave the size
of each change before the flow was touched. The clock figures are the
own check's, at the slow corner.

======  ============================================  ===========  ============  ========
trial   swap                                          estimate mW  latest ns     skew ns
======  ============================================  ===========  ============  ========
ref     none                                          62.16        2.154         0.402
w1      leaves to sg13g2_buf_4                        60.17        2.304         0.552
w2      w1, roots to sg13g2_buf_4                     58.22        2.422         0.669
w3      w2, groups to buf_8, middles to buf_4         57.84        2.451         0.692
w4      w3 with leaves and roots sg13g2_buf_2         56.64        2.807         1.083
======  ============================================  ===========  ============  ========

(These estimates are uncalibrated, before the tie cells were held at
0, so only their differences count.) w2 to w4 fail the skew limit
because the SRAM chains were left fast, and w4 because sg13g2_buf_2
cannot drive the long leaves. The changes were therefore made in the
tree script, with each root and leaf sized to its load.

Trials at the clock-tree and global-routing stages
--------------------------------------------------

Each trial ran the flow from placement (the placement was the same in
all of them) to the clock tree, or on to global routing, in the
development build. Power is the calibrated estimate; the clock figures
are the own check's on the placement estimate, and the slew is the worst
register clock pin at the typical corner on the same estimate (sign-off
allows 150 ps; route-12's tree read 163 ps here and 136 ps routed).

=====  ==========================================  ======  ======  =====  ======  ======
trial  tree                                        power   clk     clk    pclk    slew
                                                   mW      latest  skew   skew    ps
=====  ==========================================  ======  ======  =====  ======  ======
p1     roots and leaves sg13g2_buf_4, groups       39.80   2.255   0.507  0.597   211
       sg13g2_buf_8, SRAM chains buf_2 and buf_4
p2     roots and leaves sized by slew, 0.19 ns;    38.97   2.210   0.521  0.236   130
       wide pclk branch: root, middles buf_16
p3     p2 with 0.15 ns                             39.34   2.160   0.471  0.235   126
p4     p2 with 0.17 ns, ungated groups cut like    39.08   2.168   0.474  0.236   127
       gated ones
p7     p4 with roots limited to 0.10 ns            39.22   2.122   0.428  0.236   126
       (release 1.5)
=====  ==========================================  ======  ======  =====  ======  ======

p1 cut 3.97 mW but left 84 register clock pins over 150 ps at the
typical corner, because an sg13g2_buf_4 leaf across 636 um drove
``u_blend/out_valid``, and the `pclk` shadow branch's middles and root
made its skew 0.597 ns. Sizing each root and leaf to its load fixed
both. A tighter slew limit shortens the long leaves and lowers the
latest arrival, at a cost in power (p3 against p2). p4's limit keeps
the estimate's worst slew about 20 ps under the bar and the skew under
the 0.50 ns target. The earliest sinks in p2 to p4 are two single
``u_stream_long/frame_height`` registers with a branch of their own
(1.689 to 1.694 ns); cutting ungated groups like gated ones (p4) did
not join them to others, because they lie more than 600 um away.

Intermediate trials on p1's database swapped leaves and roots by their
reach (``scripts/power_estimate.tcl`` and the clock check with a
``SWAP`` list) and showed the same trade: sg13g2_buf_2 for leaves under
150 um and roots under 100 um gave 39.04 mW at 0.482 ns of skew, but
left 210 pins over 150 ps. Size by reach alone does not hold the slew
bar, so the flow sizes by slew.

At global routing p4's tree was kept and the power recovery added
(``POWER_RECOVERY_FLOOR`` 0.6 ns, ``POWER_RECOVERY_SLEW`` 0.45 ns):

===========================================  ========
figure                                       p6
===========================================  ========
downsizings in three passes                  12,097
put back for the floor or the slew           2,477
calibrated estimate, all groups              38.04 mW
logic (calibrated)                           7.99 mW
worst setup slack, global-routing estimate   +0.32 ns
worst hold slack, global-routing estimate    +0.14 ns
===========================================  ========

The largest counts were sg13g2_buf_2 to buf_1 (5,224), buf_4 to buf_2
(3,600), buf_8 to buf_4 (1,428), nand2_2 to nand2_1 (652) and
sdfrbpq_2 to sdfrbpq_1 (570). The first two attempts at this stage
stopped in the repair that follows (EST-0104, inconsistent parasitics):
the estimator keeps every swap made outside a repair command as an
invalid net, and only a placement estimate clears them. The step now
runs inside an incremental routing window and ends with one.

p6 went on to detailed routing (development build, 6 threads). With the
project's extraction of the routed layout the tree read 2.301 ns latest
and 0.653 ns of skew, over the 0.6 ns limit. The latest sink's root, an
sg13g2_buf_2 estimated at 0.156 ns of slew, read 0.369 ns once routed,
because its 228 um net detoured beside the bank. Over all roots the
routed slew was 1.16 times the estimate at the median and up to 2.36
times, while leaves stayed within 1.16 times. Roots were therefore given
a limit of their own, 0.10 ns (p7), which makes 128 of them sg13g2_buf_2,
72 sg13g2_buf_4 and 56 sg13g2_buf_8 and costs 0.14 mW at the clock-tree
stage. The routed layout's worst clock pin slew was 125 ps at the
typical corner.

The ECO stage of p6 then stopped on two Metal2 spacing faults that the
detailed router left against held wires, one at a clock group net and
one at a stall enable repeater net, which release 1.5 now holds (R-17).
Held wires cannot give way, and the mending sessions after the hold and
spare stages route with nothing held, so a held routing now reports its
faults and leaves them to those sessions, which stop on any fault left.

With the faults passed on, p6's ECO (development build, from p6's routed
database) found the power recovery's cost. Its extraction read the
worst setup slack at -0.701 ns and 2,663 slew and capacitance lines
over the flow's limits, against -0.063 ns and 258 lines in route-12.
The repair resized 1,230 cells and added 87 buffers (route-12: 130 and
51) and routed 5,195 nets again (2,198), and the hold stage stopped on
two setup misses, -0.514 ns at its extraction. The worst path is the
short history's enable: twelve repeaters of its 1.3 mm chain had been
taken down to sg13g2_buf_1, because the global-routing estimate read the
chain well inside the floor.

Two more trials fixed the estimate that the step judges on, both on p7's
tree:

=====  ==========================================  ============  ========  ==========
trial  power recovery                              downsizings   estimate  worst setup
                                                                 mW        at global
                                                                           routing
=====  ==========================================  ============  ========  ==========
p6     global-routing estimate, floor 0.6 ns       12,097        38.04     +0.32 ns
p8     placement estimate with the platform's      11,117        38.20     -0.37 ns
       clock wire RC, floor 0.6 ns
p9     placement estimate with the tree's clock    10,008        38.35     +0.38 ns
       wire RC (Metal4, Metal5), floor 2.0 ns
=====  ==========================================  ============  ========  ==========

p8 judged on the placement estimate, which reads the long chains slower
than they route, but the platform's default clock wire estimate (four
times the resistance of the tree's Metal4 and Metal5 wires) moves launch
against capture by hundreds of picoseconds, and the global-routing
estimate read -0.37 ns after the step. p9 estimates the clock wires as
the clock-tree stage does and keeps a floor of 2.0 ns (specification,
Power). p9 is release 1.5's flow up to global routing, run in the
development build with 4 threads for global routing (the release run
uses 8). A session of its own on p7's clock-tree database gave 9,843
downsizings and 38.35 mW with a floor of 2.0 ns and the platform's clock
estimate, against 38.20 mW at 0.6 ns (p8), so the higher floor costs
about 0.15 mW.
