route-11 and signoff-10: release 1.3 with spare cells
=====================================================

route-11 is one uninterrupted ``make signoff`` from a fresh clone of
commit 08ef852 beside the folder that holds the lock, with an empty
build folder and the flow's pinned thread counts. It took 128 minutes
by the stage files' times (synthesis to placement 8, clock tree 1,
global routing 3, detailed routing 16, ECO 36, hold with its mending
session 10, spares 10, final and views 4, sign-off and own checks 39).
``runs/route_11.png`` is its layout and ``doc/spares.png`` its spare
groups. The run's ``--record`` wrote ``runs/signoff.csv``.

The sign-off command's verdict::

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  slack        39 of 39 items passed, 118 s
   PASS  frozen       8 of 8 items passed, 281 s
           note: clock_tree: frozen.except allows 132 changes
           note: logic: frozen.except allows 132 changes
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  constrained  19 of 19 items passed, 479 s
   PASS  lvs          11 of 11 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 2144 s
   SIGNOFF PASS gila_hdr: 30 passed; not applicable: rebuilt, levels, faults, record

The lock was compared (2 of 2), ``signoff/pending`` was empty, and the
frozen group was judged against the hold stage's database of the same
run (``cells_added=990 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=622``). Its only exception is the 132 spare registers,
which the clock tree and logic items count as added. The structure
check reported no spare cell (7 of 7, no unlisted finding), so no
``[[allow]]`` entry names one. Equivalence and the RTL comparison passed
with the spares in, the latter with route-10's note that 174 of 19,798
points rest on random cycles. DRC ran the kit's 862 rules.

The project's own checks, run by the same target on the same database
with sign-off's slow-corner SPEF::

   Own check passed: clock_tree (Clock tree check: PASS, clk and pclk within the limits ...)
   Own check passed: spares (Spares: PASS: 66 groups, 990 cells, every kind within 200 um (largest 199.5 um))
   Own check passed: spares_one_deleted (Spares: the check failed as it must with one group deleted)
   Own check passed: clock_power (Clock power: PASS)
   Own checks: 13 passed, 0 failed

Its routed, ECO and hold databases are byte for byte those of route-10
(``routed.odb`` md5 915bc144..., ``eco.odb`` e60ca711..., ``hold.odb``
d63881ef...), and its spare stage's databases those of spares-1
(``spares_routed.odb`` 30c0ccbd..., ``spares.odb`` 48a06821...), so
runs/spares_1.rst holds the traces behind the figures below.

The release bars (``signoff run --release``, signoff-10r) on the same
build, with an output folder of their own, gave ``SIGNOFF PASS gila_hdr:
31 passed; not applicable: rebuilt, levels, faults``, with ``record 17
of 17`` against the ``runs/signoff.csv`` that the main run wrote. In that
mode the command leaves the kit's extra DRC rules out for a design of
over 10,000 cells (``the kit's extra rules were not run``), so its DRC
ran 590 rules against the 862 of the main run, which passed with them.

Spare stage
-----------

::

   Spare plan: 66 groups (channel 39, column 4 24, strip 3), 990 spare and tie cells, 1866 fill cells taken out, 621 put back
   Spares: 264 nets to route again
   Held the wires of 618 clock nets (11635 shapes) for detailed routing; 906 nets that clock registers or SRAMs are left to the router
   [INFO DRT-0199]   Number of violations = 0.
   Spare mend: no router fault left; 1 of 59763 routed nets changed, 0 of them inner clock nets: u_apb_regs/net9559

The spare check on the final layout::

   Spares: 66 groups, 990 spare and tie cells, 1.64% of 60219 placed cells
   Spares:   sg13g2_sdfrbpq_1       199.5 um at u_delay_line/wire12959, 0 cells beyond 200 um
   Spares:   sg13g2_nor2_1          198.5 um at u_frame_params/fanout14975, 0 cells beyond 200 um
   Spares: 898 register clock leaves, 748 with a free load
   Spares: free clock leaf loads within 200 um of a group outside the strip: 13 to 146, ungated clk 0 to 58; 25 groups with an ungated clk load, 20 with a pclk load
   Spares: spare_g54 in the strip: nearest clock leaf with a free load 414 um away

and with the group nearest to most logic cells (``spare_g01``) deleted::

   Spares: failed: 1496 logic cells lie beyond 200 um of a sg13g2_a21oi_1
   Spares: FAIL: 11 failures

=========  ======  =======================  ==================  ===========  ===================================
region     groups  free leaf loads, 200 um  with ungated clk    with pclk    units nearest
=========  ======  =======================  ==================  ===========  ===================================
channel    39      13 to 146                15                  1            normalizers 16, motion 11,
                                                                             delay line 6, weight 3, others 3
column 4   24      14 to 114                10                  19           parameter sets 7, blend 6, noise
                                                                             model 5, weight 5, history 1
strip      3       none                     0                   0            port buffers (414 to 544 um away)
=========  ======  =======================  ==================  ===========  ===================================

The 1.64% counts the spares among the final placed cells; against
route-10's 59,229 they are 1.67%. ``runs/route_11_spares.tsv`` is the
check's table of every group (region, nearest unit, centre and the free
loads of gated and ungated ``clk`` and ``pclk`` leaves within 200 um),
copied from the run's checks folder. A fix picks its spare register's
leaf from it.

Against route-10
----------------

``scripts/compare_release.py`` (shortened; every setup and hold slack of
both modes at the three corners is within 1.1 ps)::

   setup slack func_slow_1p08V_125C ns               0.2854        0.2843     -0.0011  within 10 ps
   hold slack func_fast_1p32V_m40C ns                0.1141        0.1136     -0.0005  within 10 ps
   hold slack func_typ_1p20V_25C ns                  0.2111        0.2102     -0.0009  within 10 ps
   clock_arrival_clk_func_slow_1p08V_125C ns         1.8649        1.8653      0.0004  within 5 ps
   clk max ns                                        2.1590        2.1590      0.0000  within 5 ps
   clk skew ns                                       0.4070        0.4070      0.0000  within 5 ps
   pclk min ns                                       1.2740        1.2750      0.0010  within 5 ps
   pclk skew ns                                      0.3220        0.3220      0.0000  within 5 ps
   stall enable slack ns                             1.4640        1.4630     -0.0010
   frame parameters slack ns                         1.2960        1.2810     -0.0150
   worst SRAM read pin pF                            0.0537        0.0537      0.0000
   ir_drop_mv                                        0.7140        0.7160      0.0020
   power_mw                                         43.7502       43.7706      0.0204
   clock_power_mw                                   12.6280       12.6374      0.0094
   Compare: 34 checks in the new report, not passed: none
   Compare: 0 judged figures moved beyond their tolerance

=====================================  ==========================  ==========================
figure                                 route-10 (release 1.2)      route-11 (release 1.3)
=====================================  ==========================  ==========================
verdict                                PASS, 29 checks             PASS, 30 checks with frozen
setup WNS, slow corner                 +0.285 ns                   +0.284 ns
hold WNS, fast / typical corner        +0.114 / +0.211 ns          +0.114 / +0.210 ns
clk min / mean / latest / skew         1.752 / 1.958 / 2.159 /     the same
                                       0.407 ns
pclk min / latest / skew               1.274 / 1.597 / 0.322 ns    1.275 / 1.597 / 0.322 ns
stall enable slack, transition         +1.464 / 0.416 ns           +1.463 / 0.416 ns
frame parameters slack, transition     +1.296 / 0.528 ns           +1.281 / 0.528 ns
worst SRAM read pin                    0.0537 pF                   0.0537 pF
placed cells, cell area                59,229, 0.922 mm2           60,219, 0.939 mm2
wire, vias                             3.823 m, 398,978            3.844 m, 403,539
power, clock tree cells' share         43.75, 12.63 mW             43.77, 12.64 mW (28.9%)
static IR drop                         0.71 mV (0.060%)            0.72 mV (0.060%)
DRC, LVS, equivalence                  pass                        pass
=====================================  ==========================  ==========================

The frame parameters' worst path lost 15 ps. Its nets keep their wires,
and their loads grew by coupling to tie nets routed beside them
(``spare_g28_tielo1_net``, 1.24 fF on ``u_normalize/net11867``;
runs/spares_1.rst). Every other figure moved by 2 ps or less. The 622
rerouted nets are the 264 tie nets and 358 nets that the router moved
to make room for them::

   Rerouted: new                  264
   Rerouted: signal               322
   Rerouted: clock, to registers  36
   Rerouted: clock, inner         0
   Rerouted: existing nets' length change +18.5 um in all, -14.3 to +13.0 um each, mean +0.05 um

The clock tree cells' share of the power comes from sign-off's own
split (``clock_power_mw``) and equals the own report's sum over the
cells that drive clock nets. The spare and tie cells switch nothing and
draw under 1 uW of leakage.

Views
-----

``make views`` passed its view check (15 items) and both model checks.
The abstract LEF is byte for byte route-10's, so the keep-outs are
unchanged. Both netlists hold the 990 spare and tie cells. The written
SDCs name a new reference register for the port budgets
(``u_stream_short/beat_data[9]``), because the mean clock arrival moved
by 0.4 ps, and the models' arcs moved by under 1 ps.

Not checked
-----------

Density is not checked by the DRC deck, and the SRAMs are black boxes to
DRC and LVS, as in route-10. The three strip groups' spare registers have
no register clock leaf within 414 um. The spare registers and their tie
nets are not exercised by any bench, since their outputs are open.
