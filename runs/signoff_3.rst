signoff-3: the clean rebuild of route-2
=======================================

route-2 got the names of its 68 clock-split nets by a rename on its
final database, so no committed file rebuilt it. signoff-3 is ``make
signoff`` from a fresh clone of commit 754aa37 (the flow of route-2 with
the naming fixed in the flow, and the lock with the die-area goal) into
an empty build folder, at 4 threads for placement and the tree and 8 for
routing.

================  =========================  ===================
step              start                      time
================  =========================  ===================
synthesis to GDS  make signoff               49 min
views             same                       1 min
sign-off command  ``-j 8``                   43 min (DRC 36 min)
own checks        ``scripts/own_checks.sh``  8 min
================  =========================  ===================

Result
------

The command's verdict::

   SIGNOFF OPEN gila_hdr (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equals signoff-2's: setup WNS -0.374 ns with 23 of 12,165
endpoints missing by 3.319 ns in all, the same 7 slew pins (worst
2.876 ns at ``u_issue_control/u_clock_gate_stage3/u_cell_region5/SCE``)
and 3 capacitance pins (worst 416.5 fF at ``load_slew10179/X``), DRC 0
and LVS passed, 61,872 cells and 0.986 mm2 of cell area, 53.6 mW. The
verdict reads OPEN, not FAIL as in signoff-2, because the pending rows
were in place before the run. The project's own clock-tree check wrote a
sink table identical to route-2's (5,744 sinks, latest 3.181 ns, skew
0.606 ns), and the other own checks passed as in route-2.

So the rename only changed names: the flow rebuilds route-2 exactly at
fixed thread counts, and signoff-3 is the baseline of the before-and-after
tables of this round.

=============================  ===========================
figure                         signoff-3 (754aa37)
=============================  ===========================
setup WNS, func, slow          -0.374 ns (23 endpoints)
hold WNS                       met in both modes
slew pins over limit           7
capacitance pins over limit    3
clk insertion, latest sink     3.181 ns (own extraction)
clk skew                       0.606 ns
stall enable                   +0.019 ns, 1.418 ns (nominal extraction)
frame parameters               +1.907 ns, 0.464 ns (nominal extraction)
=============================  ===========================

What was not checked: the SRAM read data pins were still held to the
0.3 pF design limit (512 macro pins listed in place of their Liberty
limit), and the stall and broadcast figures used the kit's nominal
extraction; both are changed in the next run.
