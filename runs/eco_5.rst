eco-5: transition repair after the ECO, on route-13's databases
===============================================================

Route-13 (release 1.5's first layout, runs/route_13.rst) failed the own
check ``broadcast``: 0.600 ns at ``u_short_history/wire8277/A`` on the
stall enable and 0.666 ns at ``u_normalize/_09123_/A`` on the frame
parameters, over the flow's 0.6 ns transition aim. This trial traced
both and tried the fix on route-13's own databases before the release
run route-14.

Cause
-----

Both nets came out of the ECO repair over the aim, and no later stage
looked at transitions. The ECO repair's extraction of route-13 listed 23
pins over 0.6 ns (up to 0.67 ns), and the hold plan's extraction the
same 23.

- ``u_normalize/_09123_`` was an ``sg13g2_inv_1`` whose output read
  0.59 ns in the ECO plan (0.57 ns limit there). The plan sized it to
  ``sg13g2_inv_8``, whose larger input loaded the net in front of it,
  driven by ``u_normalize/wire12474`` (``sg13g2_buf_2``, 600 um away), to
  0.67 ns. The plan chose sizes in one round and never read that net
  again.
- ``u_short_history/wire8278`` (``sg13g2_buf_2``) drives a 680 um net to
  ``wire8277``. The plan read 0.59 ns at its input and sized up the
  driver in front of it; its own net read under 0.57 ns in the plan and
  0.600 ns after the repair's reroute.

The power recovery had taken both repeaters from ``sg13g2_buf_8`` to
``sg13g2_buf_2`` (``5_1_power_recovery.txt``), within its 0.45 ns slew
limit on the placement estimate; the ECO is what met or missed the aim
on the extracted wires.

Change
------

Committed as 8aadfb3 (``flow/eco_plan.tcl``, ``flow/hold_plan.tcl``,
``flow/hold_repair.tcl``):

- The ECO plan swaps every size it chooses in place on the extracted
  wires and reads the transition violators again, for up to four
  rounds, until a round names no new driver. A driver still over the
  limit at its new size gets a buffer in front of its far loads too.
- The ECO plan's setup margin is the flow's ``SETUP_SLACK_MARGIN``
  (0.3 ns) in place of 0.1 ns.
- The hold plan splits each net still over 0.57 ns after the ECO when
  its path keeps 0.3 ns of setup, after planning the delay cells.
- The hold repair reports the pins over 0.6 ns after its routing.

Trial
-----

Route-13's build was copied, and the plan and repair sessions were run
on its detailed-routing and read-data-line databases with the thread
count of the release flow (8). The databases before the ECO are the
same as the release run's, whose earlier stages have unchanged inputs.

=================================  ===============  ===================  ===================
figure                             route-13         first try            eco-5
                                   (released flow)  (hold split only)    (8aadfb3)
=================================  ===============  ===================  ===================
ECO plan: setup endpoints, sizes   1 under 0.1 ns,  as route-13          3 under 0.3 ns,
                                   3 buffers                             42 buffers
ECO plan: transition rounds        one              as route-13          232, 8, 1, 0
                                                                         drivers named
ECO plan: cells resized, buffers   225, 32          as route-13          271, 32
after ECO repair: setup WNS        +0.022 ns        +0.022 ns            +0.384 ns
after ECO repair: pins over 0.6    23 (0.67 ns)     23                   30 (0.63 ns)
hold plan: nets over 0.57 split    none             24 (one tie left)    23 (one tie left)
after hold repair: setup WNS       +0.022 ns        -0.016 ns (stage     +0.384 ns
                                                    stops)
after hold repair: hold WNS fast   +0.098 ns        +0.098 ns            +0.098 ns
after hold repair: pins over 0.6   23               3                    0
=================================  ===============  ===================  ===================

The first try added only the hold stage's splits to the released flow.
The reroute of its 48 nets took the short-history enable (``A_MEN`` of
``u_short_history/gen_bank[0]``, through 24 ``sg13g2_buf_2`` repeaters)
from +0.022 to -0.016 ns, and the hold stage stops on a setup miss. With
the ECO margin at 0.3 ns the plan sized 23 of those repeaters to
``sg13g2_buf_8``, and the path read +0.384 ns after both stages.

The plan's worst slack with its sizes swapped in place read 0.000 ns,
at ``u_delay_line/gen_bank[2].capture_q[8]``: a net whose split is
planned, whose buffer the trial leaves out. After the repair the same
design read +0.384 ns.

Spare stage on the new hold database
------------------------------------

The first release run at 8aadfb3 was stopped in its ECO stage, because
this trial, carried on through the route mend and the spare plan, showed
the plan failing on the new hold database:

::

   Spare plan: round 1: 52 groups, largest distance to a spare kind 249.4 um, 64 bins beyond 200 um
   Spare plan: round 2: 55 groups, largest distance to a spare kind 224.3 um, 11 bins beyond 200 um
   ...
   Spare plan: round 10: 63 groups, largest distance to a spare kind 224.3 um, 11 bins beyond 200 um
   Spare plan: coverage not reached in 10 rounds

The kind left short was the spare register (``sg13g2_sdfrbpq_1``,
16.8 um wide): 46 cells around (1990, 663) um. Each new group stood at
(1845, 676), and its registers went 200 to 500 um away along rows of the
first band that had any wide enough run, while a free run 78.7 um from
those cells lay just outside the band. The plan now takes only centres
with a run that holds the register within 25 um, and widens its band
until the nearest run found lies within it (2326e2d):

=============================  ===============  ===============================
hold database                  plan before      plan at 2326e2d
=============================  ===============  ===============================
route-13 (released flow)       59 groups,       62 groups, 200.0 um, 2 rounds
                               199.3 um,
                               4 rounds
this trial (8aadfb3 flow)      stopped after    65 groups, 199.9 um, 2 rounds
                               10 rounds
=============================  ===============  ===============================

On this trial's database the spare stage then placed and routed the
groups (``Spare mend: no router fault left``), and the own check
``spares`` passed on its result: 65 groups, 975 cells, every kind within
200 um (largest 199.9 um).

After the hold plan inserts its trial cells, its own figures report
(``Planned cells before routing``) reads a worst setup slack of
-2.730 ns in this trial and -12.650 ns in route-14. In the trial, a
search for paths below zero in the same session state found none. The
figure is the timer's running worst value after the in-place
insertions and no decision uses it; the hold repair's routed and
extracted result reads +0.384 ns in both. The cause in the timer was
not traced.

What was not done
-----------------

The trial stopped after the spare stage: the final, view and sign-off
steps were left to the release run route-14, which also repeats these
stages from a clean clone. The 30 pins over 0.6 ns after
the ECO repair come from the reroute, which the plan cannot see; the
hold stage's splits are what clears them.
