hold-2: the hold plan's worst-slack figure of -12.650 ns
========================================================

In route-14 the hold plan's own figures after its trial insertions
(``Planned cells before routing``) read a worst setup slack and a setup
TNS of -12.650 ns, while the routed and extracted result after the hold
repair read +0.384 ns (review item R-23). This run traced the figure on
route-14's own databases and showed which figures the plan's decisions
read.

Trace
-----

Route-14's build was copied, and the hold plan stage was run again on
its ECO result as the Makefile's ``hold`` rule runs it (4 threads). It
printed -12.650 ns again. At that point the timer's worst setup vertex
was an antenna diode pin, which has no timing check:

::

   Startpoint: apb_pwdata[12] (input port clocked by pclk)
   Endpoint: ANTENNA_184/A (internal pin)
   Path Group: unconstrained
      0.159    0.511    0.576   12.594 ^ u_apb_regs/wire13852/X (sg13g2_buf_2)
               0.520    0.056   12.650 ^ ANTENNA_184/A (sg13g2_antennanp)
   (Path is unconstrained)

``get_property`` on the pin gave a slack of ``INF``, the worst path of
every group was positive (``clk`` +0.384 ns, ``pclk`` +1.164 ns) and a
search for paths below zero found none.

Cause
-----

The diode stayed on ``u_apb_regs/wire13852/X`` when the plan's 23rd
slew split moved the net's other loads to a new buffer. The split made
the timer compute the pin's arrival again (12.650 ns) and left its
required time at zero. The plan's next query, the slack of a pin in
``u_weight`` at a much higher level, carries required times back only
as far as its own level. The diode was never visited again, and the
worst-slack and TNS totals took its slack as 0 - 12.650 ns. A full
timing update, or ``sta::find_requireds``, gives +0.384 ns and a TNS of
zero.

Which figures the plan reads
----------------------------

No decision reads the totals. The capacitance splits come from
``report_check_types -max_capacitance`` before any insertion, the hold
endpoints from a path search, and the trial loop and slew splits from
``get_property ... slack_max`` and ``slack_min`` on the pin in question.
A pin query carries required times back to that pin's own level, and
every pin in its fanout lies at a higher level, so a pin left stale at
a lower level cannot change a queried slack.

This was checked by running the stage twice on the same copy: once as
it stands, and once with every slack query, path search and limit
report preceded by a full timing update (a probe that renames those
commands, not committed). Both gave the same plan file byte for byte,
the same 27 decision lines and the same 23 cells
(``Plan: 23 cells to add, 0 endpoints left short of 0.05 ns``). Only
the figures differed, -12.650 against +0.384 ns. That build had no hold
endpoint and no capacitance split to plan, so those two branches are
covered by the level argument only, not by data.

Fix
---

``flow/hold_plan.tcl`` calls ``sta::find_requireds`` before it prints
its figures (b29a02e). With the fix the stage printed:

::

   Planned cells before routing
   worst slack max 0.384
   worst slack min 0.098
   tns max 0.000

and the same plan as before. The flow's other figure blocks follow an
extraction, after which the timer is updated in full.

=====================================  ===============  ===========
figure                                 route-14         with the fix
=====================================  ===============  ===========
worst setup slack after the trials     -12.650 ns       +0.384 ns
setup TNS after the trials             -12.650 ns       0.000 ns
cells planned                          23               23, same file
=====================================  ===============  ===========

The earlier trial's -2.730 ns (runs/eco_5.rst) was not reproduced. It
is most likely the same effect on another pin without a check, which
was not shown.

The slew splits count antenna diode pins as loads and may move them to
the new buffer's net (``ANTENNA_257/A`` and ``ANTENNA_254/A`` here).
This does not affect the figure or the plan and was left as it is.
