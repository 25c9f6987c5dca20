route-9 and signoff-7: the release run of the placed tree
=========================================================

route-9 is one uninterrupted ``make signoff`` from a fresh clone of
commit b4773c9 beside the folder that holds the lock,
with an empty build folder and the flow's pinned thread counts. It took
117 minutes by the stage files' times (synthesis to placement 8, clock
tree 1, global routing 4, detailed routing 16, ECO 34, final and views 5,
sign-off 46, own checks 4). ``runs/route_9.png`` is its layout.

The sign-off command's verdict::

   SIGNOFF FAIL gila_hdr (not signed off): 27 passed; failed: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The lock was compared (2 of 2). The project's own checks: 8 of 10 pass;
the clock tree fails on skew and the broadcast report on one transition.

====================================  ========================  ===========================
figure                                route-7                   route-9
====================================  ========================  ===========================
setup WNS, slow corner                +0.244 ns                 +0.482 ns
hold WNS, fast corner                 +0.057 ns                 -0.110 ns (15 endpoints)
hold WNS, typical corner              met                       -0.051 ns (7 endpoints)
capacitance pins over                 0                         1 (374.8 fF)
clk latest / mean / skew (sign-off)   3.011 / 2.849 / 0.366 ns  2.661 / 2.296 / 0.631 ns
pclk latest / skew (sign-off)         1.928 / 0.212 ns          1.600 / 0.328 ns
worst SRAM read pin                   63.8 fF                   53.7 fF
stall enable slack, transition        +1.751 / 0.395 ns         +1.621 / 0.634 ns
frame parameters slack, transition    +1.148 / 0.571 ns         +1.552 / 0.520 ns
placed cells, cell area               61,614, 0.998 mm2         59,200, 0.921 mm2
power (workload, typical)             55.8 mW                   43.8 mW
static IR drop                        1.40 mV                   0.75 mV
DRC, LVS, equivalence                 pass                      pass
bench, coverage, mutants, gate-level  pass                      pass
sustained run (RTL and netlist)       pass                      pass
====================================  ========================  ===========================

The tree met its budget up to detailed routing and lost it in the ECO
stage. Measured with the same extraction (the kit's OpenRCX rules,
without sign-off's 1.12 scale) on route-9's own databases:

=====================  ==========  ==========  ==========  ========
database               min (ns)    mean (ns)   max (ns)    skew
=====================  ==========  ==========  ==========  ========
after detailed route   1.691       1.888       2.061       0.370
after the ECO stage    1.949       2.201       2.536       0.587
=====================  ==========  ==========  ==========  ========

Two nets changed most: the trunk's last net, which feeds both tap
drivers, went from 0.138 to 0.254 pF, and the west tap's net from 0.142
to 0.249 pF. Both run along the channel's centre line, where the ECO
rebuilds the read data lines and routes about 3,850 nets again. Their
cells are held and their pins unchanged, so the ECO never took their
wires out, yet its detailed routing ripped them up and routed them
again in many short pieces. Counted from the wire encoding (vias and
points of each net's wire; an earlier version of this table counted
only the points before each wire's first via and called them vias):

=======================  ==================  ==================
net                      after routing       after the ECO
=======================  ==================  ==================
``clk_trunk_1_net``      11 vias, 31 points  25 vias, 82 points
``clk_tap_west_net``     10 vias, 23 points  28 vias, 97 points
``clk_west_half_0_net``  22 vias, 54 points  63 vias, 202 points
``clk_tap_east_net``     14 vias, 32 points  14 vias, 32 points
=======================  ==================  ==================

eco-4 (runs/eco_4.rst) later found that incremental global routing at
the end of the ECO's first step took these wires, not the detailed
router.

Sign-off's breakdown of the latest sink shows the two wires
at 0.209 ns each, against 0.079 and 0.112 ns in route-8a::

   clk_trunk_1                                  sg13g2_buf_16    0.045    0.166    0.536
   clk_tap_west                                 sg13g2_buf_16    0.209    0.269    1.014
   clk_west_half_0                              sg13g2_buf_16    0.209    0.298    1.521
   ...
   u_motion/right_long_norm_q[36]$_DFF_P_/CLK   sg13g2_sdfrbpq_2 0.008        -    2.661

The west side therefore reaches its registers about 0.4 ns later than
the east side, which is both the skew miss and the cause of every hold
miss (each failing pair has its launch east and its capture west of the
tap, at 1.03 and 1.42 ns at the fast corner in the worst case). The last
hold repair runs at global routing and never saw it. The one
capacitance pin is a repeater of the stall enable's line, whose net grew
in the ECO's reroute after the plan had been made; its transition is the
broadcast report's miss.

What has to change next, none of it run yet:

- The ECO stage must leave the clock tree's wires as they are: the
  detailed router's rip-up must not reach the clock nets (their wires
  fixed before it runs, or the read data lines kept away from the
  tree's upper nets).
- Hold must be checked and repaired after the ECO, on its extraction.
- The ECO's plan must see the capacitance that its own reroute adds, or
  run a second round.

Unchecked here: why the router ripped up those three nets and not the
east side's. The tree's
figures at the clock-tree stage and after detailed routing are in
runs/clock_4.rst and the specification's clocking section.
