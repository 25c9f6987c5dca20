route-17 and signoff-16: release 1.6 with the pairing mended
==============================================================

Route-17 is the layout of release 1.6 after the repair of its frame
pairing and of its ``STATUS`` event crossing. It is not finished: it
was stopped in its ECO stage, so it has no sign-off, own checks, views
or abstract yet. This record gives the RTL change, its tests, the flow
faults that the build met and the figures it reached.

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
of twelve runs) drive the issue's inputs. The assertion simulation now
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
of its inputs changes, so each stage of the last build ran on the inputs
of 042f076.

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
           f23462a   stopped in the ECO stage (unfinished)         the hold stage sizes up gates whose
           042f076                                                 antenna faults diodes cannot clear
                                                                   (042f076, pulled before the hold
                                                                   stage)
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

Route-17's routing left one antenna fault after the route stage's five
diode rounds:

::

   Net: scan_in_buffered_3
     Pin:   u_issue_control/wire18976/A (sg13g2_buf_2)
       Layer: Metal2
         Cumulative area ratio:  392.72
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net runs from the ``scan_in[3]`` port buffer in the strip up the
blocked channel beside the south history bank on Metal2, and the kit's
cumulative area ratio has no diode term, so each of the five diodes
left it as it was. The hold stage now swaps such a gate's cell for the
smallest larger one of its kind whose gate area brings the ratio under
90% of the limit (``flow/antenna_sizing.tcl``). On the routed database it
takes ``wire18976`` from sg13g2_buf_2 to sg13g2_buf_8 (gate area 0.2132
to 0.7254 um2, ratio about 115) with no displacement. That stage had not
run when the build stopped, so the fix is shown on the routed database
only. The ECO stage repeats the useless diode rounds on that net before
the hold stage sizes it, which costs time but no result.

Figures reached
---------------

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
=====================================  ===================================

What is not done
----------------

The ECO plan and repair, the hold, spare and final stages, the views,
sign-off, the own checks and the abstract comparison of this RTL's
layout did not run. The next build starts from a fresh clone of main;
every flow fix above is in it.

.. image:: route_17.png
   :width: 100%

The picture is ``scripts/placed_picture.py`` on the routed database of
route-17's route stage (cells on Metal1, the SRAM straps on Metal5, the
pins, the blocked channel and the strip).
