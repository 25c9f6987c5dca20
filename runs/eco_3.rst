eco-3: the repair step on a reproduced route-5, and an unrouted net
===================================================================

eco-3 is ``make signoff`` from a fresh clone of commit 51b7cf7, stopped
after routing, with the ECO stage of commit 9c995b3 put in its place and
run by hand (the repair step once more after a script had been replaced
under it). Its routed database is bit for bit that of route-5::

   8d30fc7ed258a32ac0905a137118e615  run of 51b7cf7, build/flow/routed.odb
   8d30fc7ed258a32ac0905a137118e615  route-5, build/flow/routed.odb

The read data lines and the repair step gave, at the step's own
extraction::

   Plan: 137 cells to resize, 27 buffers to add
   Repair: 2211 nets to route again
   [INFO ANT-0002] Found 19 net violations.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.238
   worst slack min 0.062

with no pin over its capacitance limit, the clock root's two first-level
buffers being one size down. The final stage ran, and the hand-off views
stopped at their SPEF check::

   FAIL  gila_hdr_slow.spef misses 1 loaded drivers (fanout17485/X) and 0 partly

Cause
-----

The net of ``fanout17485`` (``net17479``, the enable of five clock gates
in the motion unit) had no wires. Its driver was sized from
``sg13g2_buf_1`` to ``sg13g2_buf_8``, so the step took its wires out, but
incremental global routing never routed it. The guide file that the
routing stage writes misses 151 nets that repair made after writing it,
this net among them, and incremental global routing leaves a changed net
that it has no guides for without a route and drops its guides from the
database. eco-2 had the same open net, which its own report did not
show.

Fix
---

Commit 9368847 writes the guide file from the guides that the database
keeps for every net, and the ECO stops on any net left without wires.
Commit e63feb4 lets the repair step take the guides of a net that its
database lost from the file written at the start of the ECO. Sign-off
was not run on eco-3.
