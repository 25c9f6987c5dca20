route-17 and signoff-16: release 1.6 with the pairing mended
============================================================

Route-17 is the layout of release 1.6 after the repair of its frame
pairing and of its ``STATUS`` event crossing, and signoff-16 is its
sign-off, both made by ``make signoff`` at a9a24b4 in one clone,
resumed in its own folder after each flow fix. This record gives the
RTL change, its tests, the flow faults that the builds met, the
figures, the sign-off and the own checks, and a second clean build that
reproduced route-17's databases up to the hold stage.

The RTL change
--------------

Six input sequences made the block pair a short frame with a long frame
that was not its own, and every later pair stayed off by one. A seventh
lost ``STATUS`` flags. Each comes from a rule of the specification
(Framing, pairing and discard) that the RTL did not follow:

- a short frame without its ``tuser``, at stagger 0 ahead of its long
  frame start, recorded nothing, so that long frame waited for the next
  short frame;
- at stagger 0 a short frame start that came while the long stream still
  dropped the rest of a frame (after a long framing error or a core
  reset) was discarded, and its own long frame then waited for the next
  one;
- a long frame without its ``tuser`` left no orphan, so its short frame
  paired with the next long frame when the long stream ran more than a
  frame ahead;
- a ``tuser`` in mid-frame that cleared a waiting long start left no
  orphan either, which is right only when that ``tuser`` was the next
  frame's own;
- the orphan count saturated at 3;
- two events of one kind on consecutive ``clk`` cycles flipped their
  toggle twice inside one ``pclk`` period, and ``pclk`` saw no change.

``hdr_issue_control`` now keeps one signed count (-32 to 31) in place
of the 2-bit orphan count. Above zero it discards short frame starts,
below zero it drops long frame starts. Every framing error that clears a
waiting long start orphans its short frame unless the error loses that
short frame, and a frame lost without its ``tuser`` takes its partner
with it through the count. A short frame start waits for the long
stream's next frame start also while the long stream drops beats, until
the 8th dropped long beat. ``hdr_stream_in`` follows the beats dropped
after a ``tuser`` in mid-frame as a frame of the cut geometry: a whole
frame dropped before the next ``tuser`` means that the misplaced one
started a frame, which then counts as lost. The event toggles flip again
only once ``pclk``'s seen value has come back through a two-flop
synchronizer, and events in between are held and sent as one.

Eight new bench runs (``tb/gila_hdr_tb.sv``, listed as an extra bench in
``signoff/gila_hdr.toml``, because design.json holds sign-off's maximum
of twelve runs) drive the input sequences above. The assertion simulation now
runs them too, at 10.0 ns with the RTL's assertions on:

::

   RTL of 125f6bd:  assertion sim: FAIL: 7 of 13 runs failed
                    (pair_short_missing, pair_long_dropping, pair_reset_stagger0,
                    pair_long_missing, pair_mid_tuser_stray, pair_orphans, status_burst)
   RTL of 83a9ca9:  assertion sim: pass, 13 runs with no assertion fired

``pair_mid_tuser_start``, the case where a ``tuser`` in mid-frame is the
next frame's own, passes on both, as it must.

``pair_long_tuser_start`` was added after the mutant check at 11.764 ns
(below) left one survivor in the new logic. The RTL of 83a9ca9 passes it
(0.19 s), and a copy of that RTL with ``~hold_tuser_q`` inverted in
``ghost_step_last`` of ``hdr_stream_in`` fails it (short frame 3 merged
with long frame 4).

Function checks at 11.764 ns
----------------------------

The bench, coverage and mutants at 10.0 ns stand open on the runs
``reset_edges`` and ``reset_seen`` (``signoff/pending``), so they were
run as in runs/speed_1.rst with design.json's ``clk`` and every run at
11.764 ns, on 83a9ca9 with the eight pairing runs that came before
``pair_long_tuser_start`` (fn-11):

::

   FAIL  bench        16 of 18 items passed, 3505 s
           fail pending/run/test=reset_edges,...: nothing fails under the pending row ...: remove the row
           fail pending/run/test=reset_seen,...: nothing fails under the pending row ...: remove the row
   FAIL  coverage     3 of 4 items passed, 4507 s
           note: lines: 99.1% by the design's own bench alone, which is what binds at a release
           note: branches: 98.4% by the design's own bench alone, which is what binds at a release
   FAIL  mutants      2 of 3 items passed, 4624 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 9 (all): rtl/hdr_stream_in.sv:163: '~hold_tuser_q' inverted, in the logic
                 of u_stream_long.ghost_step_last
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

Every failed item is a pending row written for 10.0 ns that has nothing
to fail at 11.764 ns. Every run passes. With the extra bench, coverage
reaches 99.1% of lines (905 of 913) and 98.6% of branches (363 of 368),
and the mutants are caught in 29 of 30 drawn over all modules (2 more
proved equivalent) and 20 of 20 in control logic; design.json's twelve
runs alone, which bind at a release, give 99.1%, 98.4%, 90.0% and 100%.
The lines left uncovered include both saturation arms of the orphan
count (no legal input reaches 31 orphans, and pair_orphans reaches 21)
and the note of a short frame start discarded while the long stream
counts a ghost frame, which ``pair_long_tuser_start`` is meant to reach (not measured). The one
survivor is answered by that run. The mutant check alone, run again in
the same way on 8b89efc with it (fn-12), catches all 30 and 20:

::

   FAIL  mutants      2 of 3 items passed, 1461 s
           fail pending/run: nothing fails under the pending row gila_hdr:mutants:run: remove the row
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

   mutants.csv: 9,all,caught,"gila_hdr_tb.test=pair_long_tuser_start,seed=1,period_ns=11.764",
                rtl/hdr_stream_in.sv:163: '~hold_tuser_q' inverted, in the logic of u_stream_long.ghost_step_last

Builds
------

Every build ran ``make signoff`` in a fresh clone beside the lock folder
with an empty build folder, and a stopped one was resumed in its own
folder after the fix. The Makefile reruns a stage only when the content
of its inputs changes, so each stage of route-17 ran on the inputs of
632ea5a: synthesis to placement ran at 83a9ca9, the clock tree, global
and detailed routing at f23462a, and the ECO stage onwards at 632ea5a,
and no later commit changed an input of an earlier stage.

=========  ========  ============================================  ===================================
build      commit    stopped in                                    cause and fix
=========  ========  ============================================  ===================================
route-17a  f761b4c   detailed placement, DPL-0036 on               fanout repair put a scan_in buffer
                     ``u_delay_line/wire19214``                    inside delay-line bank 5, beyond the
                                                                   legalizer's window; cells over a
                                                                   bank now move to its channel side
                                                                   (c9479ed)
route-17b  660654b   global routing, DPL-0036 on four wire         the same after repair at global
                     buffers; ``lexp_tready`` -0.124 ns at the     routing; the banks are cleared
                     clock tree                                    before each legalization of that
                                                                   stage, and the lost short beat is
                                                                   read from the frame state, not the
                                                                   beat's error flag (83a9ca9)
route-17   83a9ca9   global routing, the hook's folder variable    set globally (df5d843)
           df5d843   global routing, RSZ-0074 on                   buffer chain removal now runs under
                     ``u_noise_model/_05002_``                     incremental global routing
                                                                   (f23462a)
           f23462a   ECO stage, stopped by hand: five diode        the hold stage sizes up gates whose
                     rounds of about 15 minutes each on a fault    antenna faults diodes cannot clear
                     that diodes cannot clear                      (042f076)
           042f076   ECO stage, stopped by hand, for the same      the ECO's diode rounds stop once a
                     rounds                                        round leaves the faults as they
                                                                   were (632ea5a)
           632ea5a   sign-off: crossings failed on the four        the entry names the port
                     return bits of the event crossing             ``u_apb_regs.event_seen``
                     (``u_apb_regs.event_seen``, unlisted)          (a9a24b4); sign-off restarted
           a9a24b4   finished: GDS, views, sign-off, own checks
route-17c  4e5456f,  stopped by hand after the hold stage, its     a second clean build for
           632ea5a   databases equal to route-17's                 comparison (below)
=========  ========  ============================================  ===================================

In route-17b the path to ``lexp_tready`` ran from
``u_stream_short/column_q[0]`` through the short stream's row-end
comparator, the new hold of the long frame start on a lost short beat,
and ``long_take``:

::

   Startpoint: u_stream_short/column_q[0]$_DFF_PN0_
   Endpoint: lexp_tready (output port clocked by clk)
                                     7.706   data arrival time
                                     7.582   data required time
                                    -0.124   slack (VIOLATED)

A dropped short beat with its stream complete is exactly a missing
``tuser``, so the hold now reads the frame state and the ghost end flag,
which come from flops. Route-17's clock tree then read +0.29 ns after
repair, as route-16's +0.30 ns.

Antenna faults that diodes cannot clear
---------------------------------------

Route-17's detailed routing left one antenna fault after the route
stage's five diode rounds:

::

   Net: scan_in_buffered_3
     Pin:   u_issue_control/wire18976/A (sg13g2_buf_2)
       Layer: Metal2
         Cumulative area ratio:  392.72
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net runs from the ``scan_in[3]`` port buffer in the strip up the
blocked channel beside the south history bank on Metal2, and the kit's
cumulative area ratio has no diode term, so each of the five diodes
left it as it was. Two flow changes answer it:

- The hold stage swaps such a gate's cell for the smallest larger one of
  its kind whose gate area brings the ratio under 90% of the limit
  (``flow/antenna_sizing.tcl``), and legalizes and reroutes it with the
  hold cells. In route-17 it took two gates:

  ::

     Antenna sizing: u_issue_control/wire18976 from sg13g2_buf_2 to sg13g2_buf_8 (1.96 times the limit)
     Antenna sizing: u_delay_line/_3740_ from sg13g2_a21oi_1 to sg13g2_a21oi_2 (1.08 times the limit)

  The second fault came up in the ECO repair's routing. The hold
  stage's routing then found no antenna fault, and sign-off's antenna
  check passed (below).
- The ECO stages (read data lines, repair, hold, spares) stop their
  diode rounds once a round leaves the list of faults (pin, kind, ratio
  and limit) as it was. In route-17 the read data lines went from 32 to
  3 to 1 fault and stopped after the third round, and the repair from
  10 to 1 and stopped after its third. The build stopped at 042f076
  had spent 74 minutes in the read data lines and was in its fourth
  round, each about 15 minutes. The route stage is the flow's own
  script and still runs its five rounds: it took 76 minutes in route-17,
  25 of them in the first detailed routing.

Flow
----

=====================================  ===================================
stage                                  figure (flow's own estimate)
=====================================  ===================================
placement                              183 cells moved off the banks, 16
                                       lifted out of the strip; setup
                                       repaired to +0.008 ns
clock tree, after repair               +0.29 ns, hold +0.15 ns
global routing                         no overflow (40.05% of resources),
                                       +0.22 ns, hold +0.10 ns; 94, 4 then
                                       0 roots and leaves sized up; power
                                       recovery ends at +0.318 ns with
                                       9,028 cells downsized
detailed routing                       0 violations (24.7 minutes), one
                                       antenna fault left (above)
ECO, read data lines                   151 lines, 472 repeaters moved and
                                       sized up, 2,674 nets routed again
                                       to 0 violations
ECO plan, on its extraction            -0.348 ns, TNS -2.089 ns before;
                                       766 pins over 0.57 ns, 45 left
                                       after four rounds; 289 cells
                                       resized, 36 buffers added
ECO routed                             +0.363 ns, hold +0.092 ns; 30 pins
                                       over 0.6 ns; read pins at most
                                       0.0537 pF, none over 0.0576 pF
hold plan                              26 cells, 0 endpoints left under
                                       0.05 ns
hold routed                            +0.351 ns, hold +0.093 ns; 3 pins
                                       over 0.6 ns; 0 router faults
                                       passed on
mend routed                            no fault left, 44 of 607 held nets
                                       changed; 3 pins over 0.6 ns
spares                                 64 groups, 960 cells in six
                                       rounds (largest distance 198.0 um)
spare mend routed                      no fault left, 9 nets changed (one
                                       inner clock net); 3 pins over
                                       0.6 ns
=====================================  ===================================

The ECO stage's first extraction read much better than route-16's
(-0.348 ns and 766 pins over 0.57 ns, against -2.341 ns and 974), and
the routed ECO result met setup by 0.363 ns on the flow's extraction,
against route-16's 0.133 ns.

Sign-off
--------

The first sign-off of route-17 (at 632ea5a) failed ``crossings``:

::

   FAIL  crossings    4 of 6 items passed, 311 s
       fail unlisted/func: 4 crossings with no [[crossing]] entry: u_apb_regs.event_seen[3] (pclk)
            to u_frame_params.u_sync_event_seen.stage1_q[3] (clk). ...
       fail synchroniser/u_apb_regs.commit_request: u_apb_regs.event_last_q: matches no crossing ...

The entry of the event crossing named the register behind the return
path, and the netlist gives the crossing from the port that carries it.
The entry now names ``u_apb_regs.event_seen`` (a9a24b4), and ``make
signoff`` was started again in the same folder, where every flow stage
and the views stood (no input of theirs had changed). signoff-16 judged
route-17's final database:

::

   PASS  crossings    6 of 6 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 338 s
   PASS  slack        39 of 39 items passed, 341 s
   PASS  clocks       16 of 16 items passed, 2700 s
   OPEN  bench        14 of 16 items passed, 3251 s
   OPEN  coverage     1 of 2 items passed, 4280 s
   OPEN  mutants      0 of 1 items passed, 4287 s
   OPEN  gatesim      20 of 24 items passed, 5037 s
   PASS  drc          3 of 3 items passed, 5887 s
   SIGNOFF OPEN gila_hdr (not signed off): 25 passed; open: bench, coverage, mutants,
       gatesim; not applicable: frozen, rebuilt, levels, faults, record

As in signoff-15, every open item comes from the two bench runs that
assume the 85 MHz period (``signoff/pending``), and the release bars
(``--release``) were not run. The run's ``--record`` wrote
``runs/signoff.csv``. The view comparison passed (13 items); the written
SDC's reference registers see the clock 13.1 ps earlier (``clk``) and
1.1 ps later (``pclk``) than sign-off's at the fast corner.

=================================  ==================  ==================  ==================
figure                             route-14 (85 MHz)   route-16 (100 MHz)  route-17 (100 MHz)
=================================  ==================  ==================  ==================
setup, slow corner                 +0.382 ns           +0.148 ns           +0.341 ns
hold, fast / typical               +0.097 / +0.164 ns  +0.105 / +0.183 ns  +0.095 / +0.176 ns
clk latest, mean, skew (own)       2.268, -, 0.570 ns  2.195, 1.990,       2.242, 2.014,
                                                       0.508 ns            0.497 ns
pclk latest, skew (own)            1.587, 0.256 ns     1.616, 0.346 ns     1.583, 0.310 ns
power, workload                    37.77 mW            45.71 mW            45.19 mW
workload energy                    3,541.3 nJ          3,662.6 nJ          3,620.7 nJ
IR drop, worst rail                0.535 mV, 0.045%    0.745 mV, 0.062%    0.651 mV, 0.054%
DRC                                0                   0                   0
cell area (sign-off)               0.877 mm2           0.902 mm2           0.897 mm2
wire length (sign-off)             -                   3.858 m             3.752 m
placed cells                       60,299              60,923              60,635
abstract LEF                       release 1.4's       release 1.4's       release 1.4's
=================================  ==================  ==================  ==================

The worst setup path ends at
``u_normalize/gen_pixel[0].short_norm_q[4]``, the normalizer path that
was also route-16's worst, now at +0.341 ns. Hold is worst at
``u_normalize/gen_pixel[5].long_level_q[7]`` (scan input) at the fast
corner.

Own checks
----------

``scripts/own_checks.sh`` ran as the last step of the same ``make
signoff``. ``new_line_mutants`` (the changed-line mutants of
``hdr_apb_regs``, one build at a time) was stopped by hand after three
of its twelve mutants, because at about six minutes a mutant it would
have taken over an hour more, and the own checks recorded it as
failed: ``Own checks: 18 passed, 2 failed`` (``broadcast`` and the
stopped ``new_line_mutants``), and ``make signoff`` ended with exit
status 1. The changed-line mutants were then run on their own in the
same clone with three builds of four threads at a time
(``env OUT=... THREADS=4 JOBS=3 PERIOD=11.764 scripts/new_line_mutants.sh``):

::

   new line mutants: 12 killed, 0 survived, 0 errors of 12
   new line mutants: PASS, every mutant killed

The multicycle mutants passed in the own checks (2 of 2 caught by the
assertions).


- ``broadcast`` failed: the stall enable's net into
  ``u_short_history/wire13582/A`` has a transition of 0.647 ns with
  sign-off's slow-corner extraction, against the project's bar of
  0.6 ns; the stall enable meets setup by 0.657 ns and the frame
  parameters (706 nets) by 3.885 ns at 0.551 ns. The ECO plan sized
  ``wire13582`` from sg13g2_buf_2 to sg13g2_buf_8 for the slew at the
  input of ``wire13581``, which it drives (0.63 ns), and so loaded its
  own input more. The hold plan read that input at 0.62 ns on its own
  extraction and planned no split for its net (not traced why), and
  every later stage listed it at 0.647 ns among the pins over the
  0.6 ns aim. Sign-off's electrical check passes. It stands open in
  ``signoff/pending`` (``broadcast``).
- ``sram_loads`` passed: 384 read pins, the worst 0.0537 pF
  (``A_DOUT[43]`` of delay-line bank 5) against 0.0576 pF. Route-16's
  row for it is gone from ``signoff/pending``.
- ``power_floor`` passed: 5,299 judged cells at or above 0.2 ns.
  Route-16's row for it is gone from ``signoff/pending``.
- ``abstract`` passed: the abstract LEF is release 1.4's byte for byte
  (sha256 de207d55...), and ``abstract_changed`` failed as it must on a
  changed copy.
- ``floorplan`` passed with the channel density open at 66.1%
  (``floorplan_channel_density``); ``clock_tree`` passed (figures
  above); ``spares`` passed (64 groups, 960 cells, largest distance
  198.0 um); ``congestion``, ``scan_shift``, ``reset_xprop``,
  ``sram_straps``, ``clock_power``, ``sustained_run`` and the others
  passed as listed in the run's log.

A second clean build
--------------------

Route-17c was ``make signoff`` in a fresh clone of 4e5456f with an empty
build folder, started beside route-17 at a lower priority and updated to
632ea5a before its ECO stage began (that commit changed only
``flow/eco_common.tcl``, which no earlier stage reads). It was stopped
after its hold stage to give the machine to route-17's sign-off. Its
databases against route-17's (sha256, first 12 digits):

=================  ============  ============
database           route-17      route-17c
=================  ============  ============
synth.v            541f907f10da  541f907f10da
floorplan.odb      cf674e28650c  cf674e28650c
placed.odb         f144f9b909aa  f144f9b909aa
cts.odb            d4744ff84584  d4744ff84584
grt.odb            26059d914dfe  2611721b5a8d
routed.odb         1d35c337b2ae  1d35c337b2ae
eco.odb            d12043f33942  d12043f33942
hold.odb           0c782bc9e605  0c782bc9e605
=================  ============  ============

Every database is equal except the global routing one, whose bytes
differ while the routed database made from it is equal; what differs in
it was not traced. So the resumed build gives what one clean build gives
at the same thread counts, up to the hold stage; the spare and final
stages, the views and sign-off of route-17c did not run.

Pictures
--------

.. image:: route_17.png
   :width: 100%

.. image:: route_17_clock_tree.png
   :width: 100%

The layout (``scripts/layout_picture.py`` on the final GDS) and the
clock tree (``scripts/clock_tree_edges.tcl`` and
``scripts/clock_tree_picture.py`` on the final database) are also
``doc/layout.png`` and ``doc/clock_tree.png``.

What is open
------------

- Sign-off reads OPEN on ``bench``, ``coverage``, ``mutants`` and
  ``gatesim``, for the two testbench runs that assume the 85 MHz period.
- The own check ``broadcast`` fails on one pin (above).
- The channel's cell density is 66.1% against the plan's bound of about
  65%.
- The route stage still spends five diode rounds on a fault that only
  the hold stage's sizing clears.
