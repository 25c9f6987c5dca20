Route-20: a geometry for every orphan
=====================================

Route-20 is the layout work on the RTL that keeps the geometry of every
orphan counted, so that each discarded short frame is followed at its own
long frame's ``WIDTH`` and ``HEIGHT``. This record gives the fault, the
RTL change, its run, and the placements and global routes of the layout
attempts. Route-20 had not finished when this record was written.

The fault
---------

The orphan count held one geometry, that of the latest long frame that
left an orphan, and gave it to the short stream input while orphans were
counted. A legal input with one framing error in each of two frames and
a commit between two long frame starts slipped the pairing for good:

- frames 0 to 3 are 32 x 3 at a stagger of 5 rows, and short frame 2
  ends row 1 without ``sexp_tlast`` while long frame 3's start waits, so
  short frame 3 is an orphan of a 3-row long frame;
- a commit sets ``HEIGHT`` = 2 from frame 4 on, and long frame 4 carries
  an early ``lexp_tlast`` while its start waits, so short frame 4 is an
  orphan of a 2-row long frame.

Short frame 3 was discarded and followed as 2 rows. Its third row was
then read as a frame without its ``tuser``, which used up the second
orphan and cleared long frame 5's start, and short frame 5 was merged
with long frame 6, 6 with 7, and so on.

The RTL change
--------------

``hdr_orphan_geometry`` is a queue of 32 slots of ``WIDTH`` (in units
of 8 pixels) and ``HEIGHT``, one for each orphan that the count holds
(31), with a head register. Each orphan that raises the count above zero
pushes its long frame's geometry: a cleared long frame start the geometry
that it took, a lost long frame the geometry that its start would have
taken. An error that clears a waiting start in the cycle in which a lost
long frame is counted pushes the waiting start's geometry first. A short
frame discarded while orphans are counted, or a short frame without its
``tuser`` that uses up an orphan, pops the head. An assertion holds the
queue's fill to the count.

The first version wrote the slots in the cycle of the push (510b957).
Its layout (route-20a, below) lost about 1 ns at ``lexp_tready``, and
7236258 holds the pushes in registers and writes the slots a cycle later.
The entry behind the head is read from the slots or from the held
pushes, so the head register is still loaded in the cycle of the pop or
of a push into an empty queue.

Test
----

``pair_two_orphan_heights`` (7980a9a) sends the input above in two
tries, at stagger 5 with the late beat after the commit and at stagger 4
with the late beat inside it, and checks every output frame against the
model of its own pair. On the RTL before the change (17519fd) it fails
on every seed from 1 to 20, with builds of 8 and 32 noise segments:

::

   BENCH FAIL two_orphan_heights_stagger5: output frame from cycle 1192 is short frame 5 merged with long frame 6, expected frame 5   (32 segments)
   BENCH FAIL two_orphan_heights_stagger4: output frame from cycle 690 is ... merged with long frame 6, expected frame 5   (+try=2)

On the changed RTL each try logs ``frames 0 1 2 5 6 7 8 9 out, each
with its own long frame`` and ``STATUS 0000020b``. The assertion build
(``scripts/assertion_sim.sh``) passes 38 runs with no assertion fired on
9e9a337, and 37 on 510b957 before the run was added. Sign-off's bench on
510b957 read ``OPEN  bench  14 of 16 items passed, 2182 s`` at 10 ns,
``bench_throughput_pct=99.91``, the two misses being ``reset_edges`` and
``reset_seen`` (``signoff/pending``).

Layout attempts
---------------

Synthesis grew from 44,341 cells (17519fd) to 47,966 (510b957). The
queue is 3,268 cells and 54,845 um2 in synthesis, of which 637 are flops
(31,200 um2), and about 81,600 um2 after the scan swap and placement
repair. The floorplan check on route-20a's placement:

::

   FAIL  utilization 58.8% within 3.0 of 52.0% (tool figure 85.9%)
   OPEN  channel density 72.8% (509855 um2 of cells in 699992 um2 free), under 65% (signoff/pending: floorplan_channel_density)
   FAIL  column4 density 67.9% (425154 um2 of cells in 626468 um2 free), under 65%
   PASS  strip density 1.7% (822 um2 of cells in 47984 um2 free), under 65%

Route-19's placement read 67.2% in the channel and 63.6% in column 4.
Global routing had no overflow in either attempt (Metal2 and Metal3 at
about 60%). Timing at 10 ns, slow corner:

=================================  ============  ============  ============
figure                             route-19      route-20a     route-20b
=================================  ============  ============  ============
RTL                                1b4778a       510b957       7236258
worst setup after the tree         not kept      -1.203 ns     -1.223 ns
worst setup, end of global repair  -0.07 ns      -0.725 ns     -0.934 ns
after power recovery               +0.355 ns     -0.868 ns     -0.851 ns
=================================  ============  ============  ============

Every worst path ends at ``lexp_tready``. In route-20a it starts at
``u_stream_short/hold_tuser_q`` and runs through the short stream's
decode, ``hdr_issue_control`` and the long stream's next mode to the
port, with four repeaters of 0.18 to 0.27 ns on long wires. The cause is
where the placer put the queue (median and 10th to 90th percentile of
the cells' x, in um):

=============================  ==================  ==================
cells                          route-20a           route-20b
=============================  ==================  ==================
``u_orphan_geometry``          214 (59 to 541)     357 (64 to 749)
``u_stream_short``             805 (739 to 892)    787 (722 to 902)
``u_stream_long``              763 (648 to 860)    852 (653 to 923)
=============================  ==================  ==================

The queue took the west end of the channel beside its registers, and
the stream inputs landed 650 to 920 um east of their pins. Holding the
pushes in registers (route-20b) did not move it. Route-20b was taken on
to detailed routing, which finished clean in 33 minutes, and was stopped
in its ECO stage once the placements below read better.

Fences for the 608 slot flops, their 32 clock gates and their data
multiplexers (1,248 cells, 35,185 um2 before the scan swap) failed:

- sized at a density of 0.5 in the middle half of the channel at
  x 731.5 um, global placement stopped with GPL-0301 (169%), because the
  placer's capacity check counts the strip's 46,720 um2 of fixed cells
  into every fence;
- sized at 0.3 in the middle 60% of the channel (691 x 170 um, at
  x 731.5 um and at x 1280.6 um), legalization moved cells 10.9 um on
  average against 4.8 um without a fence, HPWL rose 18% against 6%, and
  8 slot flops were left outside the fence (DPL-0033);
- across the channel's full height, 35 repair buffers at the pins of
  delay-line banks 1 and 4 found no place outside the fence (DPL-0036).

Placing the slots instead of fencing them (``flow/orphan_slots.tcl``,
kept at 5ccd1cd and taken out at bbb2119) fixed the slot cells in rows
of the channel's middle band for global placement, east of the stream
inputs, and freed them before scan stitching. Every such placement left
global routing in its extra iterations to remove overflow, where the free
placements needed 8 to 15 of them and ended with none. Timing at 10 ns,
flow figures after the clock tree and its repair:

=============  =======================  ===========  =========================
run            slots                    after tree   global routing
=============  =======================  ===========  =========================
route-20b      free                     -0.900 ns    no overflow, -0.851 ns
route-20e      x 732 to 1228, 0.6       +0.222 ns    stopped after 100 extra
                                                     iterations
route-20f      x 1265, 0.6              -0.553 ns    not run
route-20g      x 732 to 1476, 0.4       -0.01 ns     stopped at 24 of 30
route-20h      x 732 to 2341, 0.21      +0.26 ns     stopped at 21 of 30
route-20i      as 20h, timing-driven    +0.02 ns     stopped at 28 of 30
route-20j      free, timing-driven      +0.19 ns     no overflow after 15,
                                                     DPL-0036 in repair
=============  =======================  ===========  =========================

Timing-driven placement
-----------------------

The stream inputs belong at their west pins, and the placer had no reason
to keep them there: ``GPL_TIMING_DRIVEN`` was off, because the flow's
timing-driven mode first removes every buffer, the strip's port buffers
among them. The flow now passes ``-timing_driven`` to
``global_placement`` directly (808fe42). Route-20j ran 5ccd1cd's flow
with the slot placement left out and this setting added, which is
808fe42's flow before its change to global routing. Route-20j, with the slots free,
kept the short stream input at its pins and the queue beside it (median
and 10th to 90th percentile of the cells' x, in um):

=============================  ==================  ==================
cells                          route-20b           route-20j, route-20
=============================  ==================  ==================
``u_orphan_geometry``          357 (64 to 749)     722 (561 to 902)
``u_stream_short``             787 (722 to 902)    342 (280 to 655)
``u_stream_long``              852 (653 to 923)    868 (201 to 997)
=============================  ==================  ==================

Timing-driven placement repairs the netlist while it places, and its
buffers (``placeN``, 8,585 cells and 75,682 um2 in route-20) are left
out of the utilization, as fanout repair's are. The floorplan check on
route-20's placement reads:

::

   OPEN  utilization 59.0% within 3.0 of 52.0% (tool figure 85.5%) (signoff/pending: floorplan_utilization)
   OPEN  channel density 70.4% (492762 um2 of cells in 699992 um2 free), under 65% (signoff/pending: floorplan_channel_density)
   OPEN  column4 density 67.1% (420260 um2 of cells in 626468 um2 free), under 65% (signoff/pending: floorplan_column4_density)

The outline is frozen, so these three targets stand open with the queue
in it (``signoff/pending``).

Global routing
--------------

Route-20j stopped in the global-route stage's ``repair_design``:

::

   [INFO DPL-0035]  u_delay_line/gen_bank\[1\].u_sram/wire35527
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 121 DPL-0036

On global-route parasitics the resizer reroutes each buffer it inserts
at once, and that reroute legalizes it where it was put, here on a route
over bank 1, out of the legalizer's reach. The bank clear of
``flow/grt_start.tcl`` runs only before the stage's own legalizations.
The stage now runs ``repair_design`` on placement parasitics, legalizes
its buffers with the bank clear (5 cells moved in route-20), routes the
design again and goes on on global-route parasitics (69ae8a4). A first
version without the new routing (808fe42) crashed in
``grt::GlobalRouter::addDirtyNet`` when the bank clear moved a cell under
incremental routing, because the new buffers' nets had no route.

Route-20
--------

Route-20 is the layout of 7236258's RTL with the flow of 69ae8a4, built
from an empty build folder at a fixed 4 threads (8 from global routing
on). Its ECO stage resumed at its repair step with the flow of 80bd72f
(below), whose change leaves the two steps before it as they ran.

=================================  ==================================
stage                              result (flow figures, 10 ns)
=================================  ==================================
placement and clock tree           +0.19 ns setup, +0.15 ns hold
global routing                     no overflow after 15 extra
                                   iterations, 4,875,926 um
after repair and power recovery    +0.28 ns setup, +0.10 ns hold
detailed routing                   0 faults after 4 iterations
                                   (14 min), 71 antenna faults
                                   cleared by diodes, 19 min in all
ECO read data lines                -0.074 ns on the stage's own
                                   extraction, 0.000 ns with the
                                   planned sizes, at ``lexp_tready``
=================================  ==================================

The ECO's repair step stopped in its incremental global routing:

::

   Repair: 281 cells resized, 86 buffers added
   Repair: 2940 nets to route again
   [ERROR GRT-0183] Net net12238: heap underflow during 3D maze routing.

``net12238`` joins ``u_apb_regs/prdata[5]`` above the south history bank
to its port buffer in the strip below it. The plan splits it, and 15 more
``prdata`` nets, with a buffer halfway between driver and loads, which
lies over the bank and is moved out of it by legalization. Dropping the
diodes of the rerouted nets (f892196) did not help, and 80bd72f takes
that out again. The ECO's routing now routes the whole design globally
when the incremental search stops. The repair's detailed routing then
left 9 faults for the mending session, but the antenna round that
followed routed the whole design again in detail: its first iterations
read 62,876, 32,792 and 29,813 faults, at about 12 minutes each.

That run was stopped, and the ECO was started again from the routed
database with the split buffers kept off the macros on their driver's
side (7c45789). Its read data step and plan gave the same figures
(281 cells resized, 86 buffers added, 0.000 ns planned at
``lexp_tready``), and its incremental global routing stopped the same
way on one of the new split nets:

::

   Repair: 2964 nets to route again
   [ERROR GRT-0183] Net eco_split_3235899: heap underflow during 3D maze routing.
   Repair: incremental global routing stopped (GRT-0183), so every net is routed globally again

So the underflow does not come from the buffers over the bank. That
build was in its whole-design routing at commit time, and the hold,
spare, leaf and final stages, the views, sign-off and the own checks
have not run on route-20. The global-route stage's ``repair_design``
wrapper (69ae8a4) also runs a global route without a report file, and
the tool wrote its congestion report under a name of its own making. The
report held one gcell at overflow 1 (x 3045.6 um, y 957.6 um).

Sign-off's bench on the RTL and bench of 7c45789 at 10 ns:

::

   OPEN  bench        14 of 16 items passed, 2772 s
   figures: bench_cycles=8012 bench_throughput_pct=99.91

The two misses are ``reset_edges`` and ``reset_seen`` (``signoff/pending``).
