Spare cells on route-10's hold layout: spares-1 and spares-2
============================================================

Both runs start from a copy of route-10's build, so every stage up to
the hold stage is route-10's own, and add the spare stage
(``make spares``) and the final stage after it. spares-1 ran the flow of
95c4826, whose spare stage equals that of the release, and then
``make signoff`` with the sign-off configuration of 9cabe71 and the own
checks of 590d0d5. spares-2 tried clocked spare registers (98c38a9) and
was dropped before sign-off.

Planning
--------

The planner was run on route-10's hold database at three distances. At
150 um greedy cover had not reached every logic cell after ten rounds
and 136 groups, at 175 um it took 80 groups (1,200 cells, 2.03% of
route-10's placed cells) and at 200 um 66 groups (990 cells, 1.67%), so
the rule is 200 um::

   Spare plan: round 1: 57 groups, largest distance to a spare kind 223.4 um, 58 bins beyond 200 um
   Spare plan: round 2: 63 groups, largest distance to a spare kind 207.8 um, 11 bins beyond 200 um
   Spare plan: round 3: 66 groups, largest distance to a spare kind 199.5 um, 0 bins beyond 200 um
   Spare plan: 66 groups (channel 39, column 4 24, strip 3), 990 spare and tie cells, 1866 fill cells taken out, 621 put back

The first routing of the 264 tie nets, with the fill cells in place,
started at 1,450 router violations (774 Metal2 and 177 Metal3 shorts
among them) and fell to 1,013, 1,119, 19 and 0. Taking the fill cells
out gave the same counts, so the fill cells were not the cause, but the
stage still sets them aside for routing and puts them back under their
own names (``flow/keep_fillers.tcl``). The mending session then found
one violation and changed one signal net (``u_apb_regs/net9559``) and
no inner clock net.

spares-1
--------

Sign-off gave ``SIGNOFF PASS gila_hdr: 30 passed; not applicable:
rebuilt, levels, faults, record``, with the lock compared (2 of 2). The
frozen group was judged against route-10's hold database:

::

   PASS  frozen       8 of 8 items passed, 326 s
           note: clock_tree: frozen.except allows 132 changes
           note: logic: frozen.except allows 132 changes
   figures: cells_added=990 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=622

A first ``--only frozen`` run with ``except = ["FILLER_*"]`` failed, because
placement does not count fill cells and the clock tree and logic items
count each added spare register (``fail clock_tree: 132 changes:
spare_g01_dff0 (added)``). The exception now names the spare registers
alone. The structure check reported no spare cell, so no entry lists
one. Equivalence passed (6 of 6) with the spares in, with the same note
as route-10's (174 of 19,798 points rest on random cycles).

``scripts/compare_release.py`` printed the comparison with route-10
below (shortened). No judged figure moved beyond its tolerance.

::

   figure                                              base           new      change  judged
   hold slack func_fast_1p32V_m40C ns                0.1141        0.1136     -0.0005  within 10 ps
   hold slack func_typ_1p20V_25C ns                  0.2111        0.2102     -0.0009  within 10 ps
   setup slack func_slow_1p08V_125C ns               0.2854        0.2843     -0.0011  within 10 ps
   clock_arrival_clk_func_slow_1p08V_125C ns         1.8649        1.8653      0.0004  within 5 ps
   clk max ns                                        2.1590        2.1590      0.0000  within 5 ps
   clk skew ns                                       0.4070        0.4070      0.0000  within 5 ps
   pclk min ns                                       1.2740        1.2750      0.0010  within 5 ps
   stall enable slack ns                             1.4640        1.4630     -0.0010
   frame parameters slack ns                         1.2960        1.2810     -0.0150
   worst SRAM read pin pF                            0.0537        0.0537      0.0000
   ir_drop_mv                                        0.7140        0.7160      0.0020
   power_mw                                         43.7502       43.7706      0.0204
   clock_power_mw                                   12.6280       12.6374      0.0094
   Compare: 34 checks in the new report, not passed: none
   Compare: 0 judged figures moved beyond their tolerance

The frame parameters' worst path lost 15 ps. Its 46 nets keep their
wires exactly (compared by wire encoding), and their loads grew by coupling to new tie nets routed
beside them, for example ``u_normalize/net11867`` (sign-off's slow SPEF,
total capacitance and largest couplings)::

   route-10   u_normalize/net11867 0.05799   cc 0.01338  u_delay_line/net13252 0.00589, u_delay_line/net13241 0.00486
   spares-1   u_normalize/net11867 0.05879   cc 0.01461  u_delay_line/net13252 0.00589, u_delay_line/net13241 0.00486,
                                                          spare_g28_tielo1_net 0.00124

The 622 rerouted nets are the 264 new tie nets and 358 nets that the
router moved to make room for them. No inner clock net changed::

   Rerouted: new                  264
   Rerouted: signal               322
   Rerouted: clock, to registers  36
   Rerouted: clock, inner         0
   Rerouted: existing nets' length change +18.5 um in all, -14.3 to +13.0 um each, mean +0.05 um

Two own checks failed (11 of 13 passed) and were fixed in 08ef852:

- ``clock_tree`` counted the 132 spare registers as sinks that see no
  rising clock edge. It now leaves out sinks held at a constant and
  names them. On spares-1's layout it then passed with clk 1.752 /
  1.958 / 2.159 ns and skew 0.407 ns, equal to route-10.
- ``spares_one_deleted`` passed the checks folder on to its second
  run as the table path (``IsADirectoryError``). With its own table
  path it failed the layout with ``spare_g01`` deleted, as it must
  (1,212 to 1,564 logic cells beyond 200 um, by kind).

spares-2
--------

OpenSTA's own setup check lists the tied spare registers as unclocked
(``There are 132 unclocked register/latch pins``), so spares-2 joined
each spare register to the nearest register clock leaf with a free load
(126 registers on 113 leaves, the farthest 90.5 um from another pin of
its leaf) and left the strip's groups without registers. The mending
session then changed three inner clock nets, among them
``clk_region_1_root_net``. spares-1's sign-off showed that the
constrained check leaves out pins held at a constant and passed the
tied registers (19 of 19), so spares-2 was dropped and the tree keeps
no new load. It was not signed off.

Failing inputs
--------------

Each new check was run once on a bad input:

- ``scripts/scan_shift_sim.py`` on spares-1's netlist with
  ``spare_g01_dff0``'s scan input moved to ``scan_en``:
  ``failed: 1 scan flops on no chain, first spare_g01_dff0``.
- ``scripts/check_spares.py`` on spares-1's layout with ``spare_g01``
  deleted: ``FAIL: 11 failures``, exit 3.
- ``scripts/clock_power.py`` with route-10's power table less its rows
  named ``*_leaf_3``: ``101 clock tree cells have no row``, exit 1.
- ``scripts/rerouted_nets.py`` with the hold database as both layouts:
  ``no net differs, so the two layouts are the same``, exit 1.
- ``scripts/compare_release.py`` with a sign-off folder that holds no
  report: ``Compare: FAIL: no <folder>/report.json``, exit 1.
