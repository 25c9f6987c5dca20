route-8: the first full run of the placed tree, stopped after the ECO
=====================================================================

route-8 was started as the release run of the placed clock tree: one
``make signoff`` from a fresh clone of commit fff38bb with an empty
build folder. It was stopped during the final stage, after the ECO
stage had shown two clock nets over the 0.3 pF design limit, which
sign-off's electrical check would have failed. Its figures below are
those of the flow's own reports and of the project's extraction. No
sign-off group ran on it.

Synthesis, floorplan and placement repeated route-7 (the placed
database is unchanged since route-5). The clock-tree stage took under a
minute, against 6 in route-7, because the tree builder builds nothing.

=====================================  ================  ================
figure                                 route-7           route-8
=====================================  ================  ================
clk at the clock-tree stage (est.)     n/a               2.126 ns, skew 0.377 ns
hold buffers of the tree stage         2,004             979
setup / hold after global routing      +0.32 / +0.14 ns  +0.36 / +0.15 ns
global-route overflow                  0                 0
clk after routing, own extraction      n/a               1.924 / 2.137 / 2.301 ns, skew 0.377 ns
pclk after routing, own extraction     n/a               1.520 ns, skew 0.391 ns
ECO: read pins buffered by the plan    1                 8 (over 52 fF)
ECO: cells resized, buffers added      133, 26           100, 26
ECO: setup / hold (own extraction)     +0.244 / +0.057   +0.451 / +0.029 ns
ECO: worst read pin (own extraction)   63.8 fF           55.9 fF
ECO: clock nets over 0.3 pF            0                 2
=====================================  ================  ================

The ECO plan's report of its extraction, which reads as sign-off's::

   Capacitance: u_apb_regs/shadow_clk_root/X 0.39 (limit 0.28), a clock net, left as it is
   Capacitance: clk_west_half_0/X 0.34 (limit 0.28), a clock net, left as it is
   Capacitance: clk_tap_west/X 0.29 (limit 0.28), a clock net, left as it is
   Resize: clk_region_1 is a held clock tree cell, left as it is

and after the repair::

   u_apb_regs/shadow_clk_root/X            0.30    0.40   -0.10 (VIOLATED)
   clk_west_half_0/X                       0.30    0.33   -0.03 (VIOLATED)
   Read pins: 384 connected, 0 over 0.0576 pF

The APB shadow gate clocks 471 registers across column 4, and its root
drove 8 middle buffers spread over the whole group. ``clk_west_half_0``
drives the four regions of the west side over about 1.3 mm of the
channel, and the west tap drives it from 970 um away. Both nets run
beside the read data lines, and most of their capacitance is coupling.
The fix (commit b4773c9) keeps the trunk, tap, half and region nets and
a wide branch's upper nets at twice the spacing on Metal4 and Metal5,
and gives a branch of more than 64 registers middle levels of 4 loads.
The ``pclk`` tree thereby gains a level (1.439 ns at the estimate).

The plan's line ``Resize: clk_region_1 ...`` is the case of review
finding RV-3: a setup path ran back through an ungated register's feed,
and the plan left the held cell alone.

Not run on route-8: the final stage's end, the views, sign-off and the
own checks.
