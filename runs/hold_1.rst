hold-1: hold repair after the ECO, on a copy of route-9
=======================================================

route-9 failed sign-off on hold (15 endpoints at the fast corner, worst
-0.110 ns) and on one capacitance pin (a stall-enable repeater at
374.8 fF), both left by the ECO stage's reroute after the flow's last
hold repair at global routing (runs/route_9.rst). hold-1 tried the new
``make hold`` stage (``flow/hold_plan.tcl``, ``flow/hold_repair.tcl``)
on a copy of route-9's build, so only the hold and final stages ran
(18 minutes at 6 threads, 16 of them in the hold stage).

The plan extracts the ECO result as sign-off does, moves the farther
half of the loads of any data net over 0.285 pF to a new sg13g2_buf_8,
and gives every endpoint under 0.05 ns of hold slack the smallest delay
cell (sg13g2_buf_1, then sg13g2_dlygate4sd1_1 to sd3_1) that meets
0.05 ns at both corners while setup keeps 0.3 ns. The repair inserts
them with every other cell held in place, routes the 38 changed nets
and stops on any miss that its own extraction still shows. It inserted
18 delay cells and one buffer. Cells marked as clock tree were left
alone; the over-limit repeater's far load moved to the new buffer.

Sign-off's timing and layout groups on the result (slack, electrical,
parasitics, corners, clocks, placement, routing, antenna) all passed:

===========  ===============  ===============  ===============
mode/corner  route-9 hold     hold-1 hold      hold-1 setup
===========  ===============  ===============  ===============
func slow    met              +0.372 ns        +0.492 ns
func typ     -0.051 ns (7)    +0.199 ns        +4.459 ns
func fast    -0.110 ns (15)   +0.050 ns        +5.050 ns
===========  ===============  ===============  ===============

The shift mode reads the same hold figures. The repeater's net fell
from 374.8 to 243.6 fF, and the own broadcast check passes on it (the
stall enable's worst transition from 0.634 to 0.419 ns). The own clock
tree check still fails on skew (0.632 ns), because the stage leaves the
tree's wires as the ECO left them.

The first try failed sign-off's parasitics check: the new nets shared
their cells' names, and the timer took the nets' internal SPEF nodes for
pins of those cells (STA-1652). New nets are now named apart from their
cells (``hold_delay_net_*``), and the stage checks for partly annotated
drivers.

Not run on hold-1: the other sign-off groups (DRC, LVS, equivalence,
gate-level simulation and the rest), ``make views``, the remaining own
checks, and a whole ``make signoff`` from a clean clone with the stage
in it.
