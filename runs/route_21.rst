Route-21: the ECO and hold stages from a clean build
====================================================

Route-21 is main's RTL (7236258) built by ``make hold`` from an empty
build folder at 4 threads, 8 from global routing on. It repeats route-20
up to detailed routing and then runs the ECO and hold stages with the
changes below. The hold stage of the flow before them stopped
``make signoff`` with this output on a clean checkout:

::

   Hold: 30 routing violations, passed on to the mending session
   u_delay_line/gen_bank[2].u_sram/place25902/A    0.60    0.65   -0.05 (VIOLATED)
   u_delay_line/_2974_/Y                   0.60    0.65   -0.05 (VIOLATED)
   u_delay_line/gen_bank[1].u_sram/u_macro/A_DOUT[29]    0.06    0.07   -0.01 (VIOLATED)
   Error: hold_repair.tcl, 144 Hold: misses left after the repair

Up to detailed routing
----------------------

The stages up to detailed routing gave route-20's figures: +0.19 ns
setup and +0.15 ns hold after the clock tree, no overflow after global
routing with +0.28 ns and +0.10 ns after its repair, and detailed
routing with no fault (3,809,538 um) after 71 antenna faults were
cleared by 106 diodes.

The ECO's global routing
------------------------

The ECO's read data step routed its 3,782 changed nets incrementally and
left -0.074 ns at ``lexp_tready``, which the plan's sizes bring to 0.000 ns
(281 cells resized, 86 buffers added). The repair's incremental global
routing then stopped as in route-20:

::

   Repair: 2964 nets to route again
   [ERROR GRT-0183] Net eco_split_3235899: heap underflow during 3D maze routing.
   Repair: incremental global routing stopped (GRT-0183), so every net is routed globally again

The full global routing that follows clears its overflow by moving nets
aside. A net whose wires were taken out because a cell on it was resized
or legalized then took the new guides. ``u_delay_line/_0721_`` joins an
inverter at x = 503 um to loads at x = 500 and 952 um, and its new guides
led it west to x = 14 um and back, so it read 0.67 pF. That repair
(route-21a) ran a02b8fb's flow without ``keep_start_guides``, and route-21
ran it again from the same plan with it. The ECO results read as follows:

=============================  =================  =================
ECO routed (own extraction)    route-21a, new     route-21, start
                               guides for every   guides kept
                               net                (a02b8fb)
=============================  =================  =================
setup WNS, slow                -0.483 ns          +0.194 ns
setup TNS                      -0.676 ns          0.000 ns
hold WNS, fast                 +0.097 ns          +0.097 ns
pins over the 0.6 ns aim       151                44
worst transition               4.057 ns           3.725 ns
read pins over 57.6 fF         2                  1
faults left to the mending     9                  11
=============================  =================  =================

Each net whose pins lie inside its guides from the start of the session
now keeps them (56,410 nets), and the other 9,004 take the new ones
(``keep_start_guides`` in ``flow/eco_common.tcl``). Nets whose cells were
moved by the repair's legalization are among the latter, and the few
that still run around a bank (``u_delay_line/_2964_/Y``, 0.58 pF) pass
to the hold stage.

The stopped search also leaves its database callback in place. In
route-20 the diode round that followed in the same session routed the
whole design again (62,876 faults in its first iteration). The diode
rounds now run in a session of their own (``flow/antenna_rounds.tcl``),
which every stage that routes changes starts when its search stopped.
On the first ECO result it inserted 74 diodes and its routing began with
40 faults, and on the second 42 diodes and 351 faults.

The hold stage
--------------

The hold stage plans and repairs in rounds, each ending with the mending
session, whose extraction lists every miss left in ``hold_misses.rpt``.
A round starts again while the list holds a miss or a pin over the 0.6 ns
aim and the plan changes something, for up to three rounds. The plan
now also sizes up the buffers on paths that miss setup and the driver of
a slow net whose path has no slack for another stage. What the last
round leaves is printed, the later stages run on the result, and
``make signoff`` fails at its end with the list.

A trial of the plan on the first ECO result planned 85 cells and 23
resizes, among them splits of the nets above 0.3 pF and of the read pin
``u_delay_line/gen_bank[0].u_sram/u_macro/A_DOUT[23]`` at 68.5 fF.

Route-21's first round planned 42 cells (splits and repeaters for 34
nets over 0.57 ns and 8 nets over 0.285 pF, no hold delay and no size),
and its incremental global routing of 81 nets ran without a stop. The
repair left 22 router faults, which the mending session cleared, and its
extraction read:

::

   Worst max slack at slow: 0.196 ns
   Worst min slack at fast: 0.097 ns
   Largest load: u_delay_line/place31552/X 0.2844 pF
   Mend routed: 0 misses and 3 pins over the transition aim, listed in .../hold_misses.rpt
   transition u_motion/hold_slew_35978/A 0.6089 ns, limit 0.6000 ns
   transition u_normalize/offset_long_raw_q[18]$_DFF_P_/SCD 0.6081 ns, limit 0.6000 ns
   transition u_normalize/gen_pixel[5].long_level_q[5]$_DFF_P_/Q 0.6081 ns, limit 0.6000 ns

The three pins over the aim started a second round, which was running at
commit time. The spare, leaf and final stages, the views, sign-off and
the own checks have not run on route-21, so there is no layout picture
of it yet. The list of misses has not yet been seen to hold a miss: a
mending session on route-21a's ECO result, whose extraction holds nets
up to 0.73 pF, was stopped before its listing to leave the cores to
route-21.
