Route-18 and route-18b: release 1.6 with dropped frames followed
================================================================

Route-18 is the layout of release 1.6 after the stream inputs were made
to follow the frames that they drop, and signoff-17 its sign-off, which
failed the clock slew at three registers and was stopped. Route-18b is
the same layout with the long clock leaves split, and signoff-18 its
sign-off. This record gives the RTL change, its tests, the flow changes
for the broadcast nets, the spare cells and the clock leaves, the
figures, the sign-off and the own checks.

The RTL change
--------------

Seven input sequences, all legal, made the block lose count of frames or
merge beats of two frames (runs below). In each, a stream was already
dropping beats, after a framing error, after a long error's cut or after
a discarded short frame start. ``hdr_stream_in`` then dropped every beat
up to the next ``tuser`` and took any ``tuser`` as a frame start:

- a second frame in a row without its ``tuser`` went by uncounted, so
  its partner waited and paired with the next frame of the other stream
  (short or long stream, at stagger 0 and a frame ahead);
- a stray ``tuser`` inside a discarded or cut short frame started a
  frame, which was merged with the next long frame and lost that
  frame's own pair.

The stream input now has a fourth mode, ``FOLLOW``. It drops the rest of
a frame whose position is known and counts its rows and beats at the
frame's ``WIDTH`` and ``HEIGHT`` as a processed frame does (a row ends
at ``tlast`` or at its last beat). Where the dropped frame ends, the
stream expects a ``tuser``, so a missing one is a lost frame of its own,
and a ``tuser`` before that point is a ``tuser`` in mid-frame, judged by
the ghost frame count, which now has its own counters beside the frame
position. Two cases keep the older behaviour, because the RTL cannot
tell the frame there: a ``tuser`` on the beat right after a framing
error starts a frame (the error may have ended the frame early, and
``status_burst`` sends exactly that), and a discarded short frame before
the first processed frame after a reset is dropped up to the next
``tuser``, because its geometry is not known yet.

The first version (3b870f6) ended a dropped row at ``tlast`` alone, so
that the position could not run ahead after a late ``tlast``, which the
framing run sends as a row two beats longer. The seven new runs send a
late ``tlast`` as a row of normal length without ``tlast``, and on those
the position lagged a row, so the next frame's ``tuser`` fell inside the
followed frame and that frame was dropped. The version laid out here
(efc049f) ends a dropped row as a processed row ends, and after a row
that reaches its last beat without ``tlast`` it takes a ``tlast`` that
comes before the next row is complete as that longer row's own. Both
forms of a late ``tlast`` then keep the count.

Tests
-----

Seven bench runs, one per sequence, were added to the extra bench in
``signoff/gila_hdr.toml``. Each checks every output frame against the
model, that no output frame holds beats of two frames, the ``STATUS``
flags of its first error, and that both streams end ready. On the RTL of
f185cfb, before the change, each fails:

==========================  =======================================================================
run                         failure on f185cfb
==========================  =======================================================================
pair_short_missing_twice    frame 4 row 0 column 0 expected 22912 got 22000 (short frame 4 merged
                            with long frame 3)
pair_short_cut_missing      frame 4 row 0 column 0 expected 30352 got 0 (short frame 4 merged with
                            long frame 3)
pair_long_missing_twice     frame 4 row 0 column 0 expected 33311 got 27573 (short frame 3 merged
                            with long frame 4)
pair_long_cut_missing       the same at cycle 407
pair_discarded_stray        frame 4 row 0 column 0 expected 49088 got 401 (the stray started a
                            frame merged with long frame 4)
pair_cut_stray              frame 3 row 0 column 1 expected 53296 got 262471 (the stray in row 3
                            of short frame 2 started a frame merged with long frame 3)
pair_error_stray            frame 3 neither came out nor was followed by an expected frame
==========================  =======================================================================

On efc049f every run of design.json and of the extra bench passes at
10 ns on the assertion build (``scripts/assertion_sim.sh``, 21 runs with
no assertion fired, and the seven other design.json runs on the same
binary), except ``reset_edges`` and ``reset_seen``, which fail at 10 ns
as on every earlier RTL (``signoff/pending``) and pass at 11.764 ns.
With the eight runs added for the surviving mutants (below) the
assertion build of b9274f8 passes 29 runs with no assertion fired, in
``make ci`` on a clean clone of b9274f8 (3 CI steps passed, 125 minutes).

Mutants and coverage
--------------------

``tests/cases/follow_mutants.tsv`` holds 30 hand-written mutants of the
changed lines of ``hdr_stream_in``, judged by
``scripts/new_line_mutants.sh`` at 10 ns with the framing, resets,
staggers and ``status_burst`` runs and every pairing run of the extra
bench (fm-1, on efc049f with the first seven new runs, 19 runs): 18
killed, 12 survived. Each survivor got a run that reaches its state,
written from the specification and shown to fail on that mutant:

================================  ================================  =========================================
survivor                          what it changes                   run that now kills it
================================  ================================  =========================================
discard_start_with_ghost,         a ``tuser`` after the cut         ``pair_stray_after_missing``
complete_ghost_stays              frame's end has passed starts a
                                  frame
misplaced_not_in_ghost_discard,   the same ``tuser`` is ignored,    ``pair_stray_after_missing`` (a second
ghost_restart_keeps_count         or the count is not restarted     long start must stay held)
misplaced_not_in_follow           a ``tuser`` inside a dropped      ``pair_dropped_tuser_start``
                                  frame starts no count
ghost_end_to_discard              the beat after a lost counted     ``pair_ghost_then_missing``
                                  frame is not judged
one_row_start_follows             a one-row frame whose first beat  ``pair_one_row_tlast``
                                  carries ``tlast`` does not end
geometry_only_entered             a frame without its ``tuser`` is  ``pair_missing_new_geometry``
                                  followed at the last processed
                                  frame's geometry
after_error_misplaced             a ``tuser`` right after a stray   ``pair_double_stray``
                                  starts a frame
late_last_row_completes,          a late ``tlast`` on a longer      ``pair_late_last_row``
late_long_row_not_complete        last row ends the frame early or
                                  never
late_kept_past_row                the longer-row note outlives the  ``pair_late_then_early``
                                  next row
================================  ================================  =========================================

The first eight survivors were judged again with the five runs that
kill them added (fm-2, ``scripts/new_line_mutants.sh`` at 10 ns on the
bench of 32a9036, 24 runs): 8 killed. The last four were judged one by
one with the assertion build on the bench of f5f7b98, each against its
own run (fm-3): 4 killed, each failing its run with a wrong or
unexpected output frame, while the unmutated RTL passes all 26 runs of
that build:

::

   m_double_stray:      BENCH FAIL unexpected output frame, first beat 06e5b03530 (cycle 505, 5048800)
   m_late_last_row_a:   BENCH FAIL frame late_last_row_short_first:3 row 0 column 0 expected 0 got 30455 (cycle 495, 4948800)
   m_late_last_row_b:   BENCH FAIL frame late_last_row_short_first:3 row 0 column 0 expected 0 got 49088 (cycle 463, 4628800)
   m_late_then_early:   BENCH FAIL frame late_then_early:3 row 0 column 0 expected 22000 got 22912 (cycle 780, 7798800)

The 30 mutants were not judged together again on the final bench.

Sign-off's own coverage and mutant checks stand open at 10 ns
(``signoff/pending``), so they were run as in runs/route_17.rst with
design.json's ``clk`` and every run at 11.764 ns, on 265c8df (RTL of
efc049f, with the first seven new runs, fn-13):

::

   FAIL  bench        16 of 18 items passed, 3396 s
   FAIL  coverage     3 of 4 items passed, 3399 s
           note: lines: 98.9% by the design's own bench alone, which is what binds at a release
           note: branches: 97.4% by the design's own bench alone, which is what binds at a release
   FAIL  mutants      2 of 3 items passed, 4843 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 26 (all): rtl/hdr_issue_control.sv:520: u_issue_control.long_beat_ghost_end
                 stuck at 0 in 'long_beat_valid && long_beat_ghost_end', in the logic of
                 u_issue_control.ghost_partner_q
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 102 (control): rtl/hdr_stream_in.sv:244: 'take && mode_q == COMPLETE &&
                 ghost_q' stuck at 0 as the condition of 'mode_next = DISCARD;'

Every failed item is a pending row written for 10 ns that has nothing to
fail at 11.764 ns, and every run passes. With the extra bench, coverage
reaches 99.1% of lines (928 of 936) and 98.5% of branches (384 of 390),
and the mutants are caught in 29 of 30 (2 more proved equivalent) and
19 of 20 in control logic. The uncovered points were both saturation
arms of the orphan count, one padding branch of a cut row, the noise
model's threshold clamp, and two new lines (the one-row start and a
longer last row), which ``pair_one_row_tlast`` and ``pair_late_last_row``
now reach. Survivor 102 is the hand mutant ``complete_ghost_stays``,
which ``pair_stray_after_missing`` now kills. Survivor 26 keeps the long
ghost frame's partner note past the ghost frame's end. It matters only
for a second long ghost frame ending before the next long frame start,
and no run sends that; it stays a listed survivor, not run again with the
new runs (not measured).

Broadcast nets
--------------

Route-17 left the stall enable's input of ``u_short_history/wire13582``
at 0.647 ns with sign-off's extraction, against the project's 0.6 ns bar
for the broadcast nets (own check ``broadcast``). The ECO plan had sized
that buffer from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` for the net it
drives, and the reroute of the sized cell's input net took the pin from
0.535 ns in the plan's trial to 0.623 ns. The hold plan saw it and split
the net, but the split moved the far half of the loads by count, and the
net's two loads were the buffer, 695.8 um away, and an antenna diode
6 um further out:

::

   Slew: u_short_history/load_slew13583/X 0.62 ns, 1 of 2 loads to a new sg13g2_buf_8 at (1168.2, 691.8)
   plan entry: {hold_slew_ sg13g2_buf_8 1168.1925 691.808 ANTENNA_90/A}

The new buffer took the diode alone, and its input hung on the same long
line. Both plans now choose the loads of a split in one procedure
(``split_loads`` in ``flow/eco_common.tcl``): antenna diodes are left out
of the choice and follow their nearest real load, a split for slew moves
the loads beyond half the farthest one's distance, and when that is every
load the buffer stands halfway as a repeater. On a copy of route-17's ECO
result the hold plan then repeats that line:

::

   Slew: u_short_history/load_slew13583/X 0.62 ns, 2 of 2 loads to a new sg13g2_buf_8 repeater at (1167.2, 693.9), setup 5.455 ns

==========================================  ==================  =================
hold repair on route-17's ECO result        before              after
==========================================  ==================  =================
pins over the 0.6 ns aim (stage report)     3                   0
``wire13582/A``, stage's slow extraction    0.647 ns            0.122 ns
worst setup / hold slow / hold fast         0.351 / 0.310 /     0.351 / 0.310 /
                                            0.093 ns            0.093 ns
==========================================  ==================  =================

That trial did not run the ECO repair with the changed ECO plan, whose
resize list stayed the same while 6 of its 36 split buffers moved, nor
sign-off's extraction. Route-18 runs both. Its ECO stage left 20 pins
over the 0.6 ns aim on its own extraction, and the hold stage and the
mending sessions 5 each. On route-18b,
with sign-off's slow-corner SPEF, the own check passes:

::

   group              roots   nets repeaters  loads end loads   slack ns  slew ns  worst slew at
   stall enable           4     81        77    252       175      0.787    0.567  wire13969/A
   frame parameters     452    764       312   2052      1740      3.838    0.536  u_noise_model/_06826_/A1

Spare cells
-----------

The spare stage of the first ``make signoff`` stopped after ten rounds
with 6 bins beyond 200 um of a spare register:

::

   Spare plan: round 1: 58 groups, largest distance to a spare kind 212.4 um, 9 bins beyond 200 um
   Spare plan: spare_g79_dff1 placed 760.8 um from its group's centre
   Spare plan: round 10: 79 groups, largest distance to a spare kind 212.4 um, 6 bins beyond 200 um
   Spare plan: coverage not reached in 10 rounds

Two faults stood behind it. The plan worked out its candidate centres
once, before round 1, so every later round chose centres whose wide fill
runs round 1's groups had already taken, and each new group's registers
landed 260 to 760 um away without covering anything. With the candidates
worked out again in each round (cc192ed), the plan stopped in round 3
with no candidate left that reached the last cells: 15 cells of the
delay line between the macro rows, at x 819 to 844 um and y 663 to
675 um, whose nearest fill run of 16.8 um, the register's width, lay
208 um away. The hold stage's repair buffers had filled the rows there.

The plan now shifts one combinational cell off the clock tree along its
row where that joins the fill runs on its two sides into a run that
holds a register, once for each register of a new group, choosing the
shift that covers the most of those cells and moves the least.
``flow/spares.tcl`` applies the shifts and allows no other move.

::

   Spare plan: moved u_delay_line/gen_bank\[5\].capture_q\[1\]$_DFF_P__7560 by 5.28 um in its row to open 18.72 um at (824.9, 663.4); 15 of 15 far cells within 200 um, the farthest 20.5 um
   Spare plan: moved u_delay_line/gen_bank\[4\].u_sram/wire11835 by 12.00 um in its row to open 19.68 um at (839.8, 693.6); 15 of 15 far cells within 200 um, the farthest 51.1 um
   Spare plan: round 3: 62 groups, largest distance to a spare kind 197.9 um, 0 bins beyond 200 um
   Spares: 62 groups, 930 spare and tie cells, 248 tie nets, 2 logic cells moved in their rows, 1734 fill cells taken out, 627 put back
   Spares: 251 nets to route again

The first cell is the tie-high cell of a capture register's reset, the
second a buffer of the bank's read data. The three nets of the two cells
were routed again with the 248 tie nets. The first try of the fixed
plan stopped in ``spares.tcl`` because the plan wrote the moved cells'
names, which hold escaped brackets, unbraced (fixed in eb2edd2).

Clock leaves
------------

Route-18's sign-off failed ``clocks`` on three registers of one leaf:

::

   FAIL  clocks       14 of 16 items passed, 5176 s
           fail slew/func/typ_1p20V_25C: 171.85 ps (at most 150), u_motion/centre_long_raw_q[9]$_DFF_P_/CLK; 3 of 5973 pins over
           fail slew/shift/typ_1p20V_25C: 171.85 ps (at most 150), u_motion/centre_long_raw_q[9]$_DFF_P_/CLK; 3 of 5973 pins over

The leaf buffer ``u_motion/window_clk_region12_leaf_0`` (sg13g2_buf_16)
drives eight registers spread over 460 x 410 um, with 1,406 um of wire:
three at y 627 to 696 um, two at the core's east edge and three at
y 1,005 to 1,040 um, with the buffer at (2974.1, 877.0). The three
southern registers read 0.219 ns at the slow corner and 0.172 ns at the
typical corner. Every other register clock pin stays at or under 132 ps
at the typical corner. The leaf's slew is set by its wire, not by its
driver, which is already the largest buffer.

The flow now has a stage after the spares (``make leaves``,
``flow/clock_leaves.tcl``) that splits every leaf net to registers with
more than 1,000 um of wire. It parts the registers into two groups by
position and drives the group farther from the leaf buffer from a new
sg13g2_buf_8 on the leaf buffer's input net, at the same level of the
tree. The changed nets are routed with the inner clock wires held, and a
session with nothing held checks the routing (``flow/leaf_mend.tcl``).
On route-18's spare database the stage split three leaves:

::

   Leaves: u_motion/sum_clk_region8_leaf_1_net has 1063.3 um of wire to 6 pins
   Leaves: u_motion/window_clk_region12_leaf_0_net has 1405.1 um of wire to 8 pins
   Leaves: u_noise_model/threshold_clk_region9_leaf_0_net has 1180.8 um of wire to 6 pins
   Leaves: u_motion/window_clk_region12_leaf_0_split takes 2 of 8 registers at (3247.7, 988.5), the leaf buffer stands at (2974.1, 877.0)
   Leaves: 9 nets to route again
   Leaf mend: no router fault left; 2 of 61085 routed nets changed, 0 of them inner clock nets

The split took the two eastern registers, which carried most of the
leaf's wire, and with the stage's own slow-corner extraction the three
southern registers' clock slew fell from 0.219 ns to 0.091 ns. Route-18b
is route-18's build folder taken on from the spare database with this
stage. A first run of the stage, whose script differed only in a comment,
gave the same splits and the same mending result.

Builds
------

Route-18 is one ``make signoff`` in a clean clone beside the lock, from
an empty build folder, resumed in that folder after each flow fix:

=================================  ============  ===========================================
stage                              clock         note
=================================  ============  ===========================================
synthesis to detailed routing      07:06-08:36   efc049f; the route stage took 51 minutes
ECO and hold stages                08:36-10:20   85b763f, taken in before the ECO began
spare stage                        10:20-10:21   stopped: coverage not reached in 10 rounds
spare stage                        16:20-16:21   cc192ed: stopped on the moved cells' names
spare stage                        16:25-16:57   eb2edd2
final database, GDS and views      16:57-17:06
sign-off command                   17:06-19:59   the bench of b9274f8; stopped for route-18b
=================================  ============  ===========================================

85b763f changes only the ECO and hold stages' inputs, and the resumed
runs reran only the spare stage, so every stage ran on the content of
b9274f8. Route-18b takes route-18's build folder on from the spare
database in a clone at 0a3bbb2, which adds the leaf stage: the stage
hashes of every earlier stage matched, and the leaf stage, the final
database and the views ran from 19:22 to 19:58, and the sign-off
command from 19:58 until it was stopped at 21:10 (Sign-off).

Figures
-------

Figures from the sign-off command's timing files on each layout (worst
slack of the ``func`` mode) and from the own checks:

=================================  ==================  ==================  ==================
figure                             route-17            route-18            route-18b
=================================  ==================  ==================  ==================
setup, slow corner                 +0.341 ns           +0.213 ns           +0.213 ns
hold, fast / typical               +0.095 / +0.176 ns  +0.107 / +0.189 ns  +0.099 / +0.175 ns
clk latest, skew (own check)       2.242, 0.497 ns     not run             2.220, 0.513 ns
pclk latest, skew (own check)      1.583, 0.310 ns     not run             1.632, 0.321 ns
clock pin slew, typical corner     under 150 ps        171.85 ps           127.9 ps
cells in the final layout          not counted         61,480              61,483
=================================  ==================  ==================  ==================

The clock figures come from the own check ``clock_tree``, which did
not run on route-18. The cell count leaves out the macros and fill cells; the leaf stage
adds three buffers. The worst setup path now runs from the long stream
input's column count to the port ``sexp_tready`` (+0.213 ns, and
+0.256 ns to ``lexp_tready``), through the follow logic that decides
whether a beat is taken; the worst path inside the core is the
normalizer's, at +0.383 ns. Hold at the fast corner lost 8 ps to the
leaf split.

Sign-off
--------

The sign-off command judged route-18 as signoff-17 from 17:06. It was
stopped at 19:59, after 8,201 s, to give the machine to route-18b, with
18 checks passed and ``clocks`` failed (above):

::

   PASS  slack        39 of 39 items passed, 688 s
   PASS  equiv        6 of 6 items passed, 2584 s
   PASS  crossings    6 of 6 items passed, 5057 s
   FAIL  clocks       14 of 16 items passed, 5176 s
   PASS  lvs          11 of 11 items passed, 8201 s

The other passed checks were lock, design, size, structure, antenna,
placement, grid, parasitics, electrical, corners, constrained, sdc,
exceptions and macros. DRC, routing, power, IR, rtl, gatesim, bench,
coverage, mutants and the record did not finish, and the own checks did
not run on route-18. Its timing files give setup +0.213 ns at the slow
corner and hold +0.107 ns at the fast corner.

The sign-off command's full run on route-18b (``make signoff``, with
``--record``) was started at 19:58 and stopped at 21:10, after 3,530 s,
with lock, design, size, structure, placement, crossings, grid,
parasitics, electrical, corners, slack, sdc, constrained and exceptions
passed, because its bench and mutant builds held it from the layout
checks, which would not have ended before this record. The layout items
then ran on their own (``--only``, own ``--out``) from 20:51, and DRC
alone from 21:11:

::

   PASS  antenna      1 of 1 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  macros       11 of 11 items passed, 341 s
   PASS  clocks       16 of 16 items passed, 536 s
   PASS  routing      6 of 6 items passed, 1354 s

Later in the layout run:

::

   PASS  power        4 of 4 items passed, 3861 s
   PASS  ir           2 of 2 items passed, 3992 s
   FAIL  rtl          6 of 7 items passed, 4041 s
           fail random: 56 differences from the RTL in 64 random runs of 20000 cycles: u_blend.gen_lane[0].contrast_q[0] in cycle 0, ...

The instance powers of ``power/instances.tsv`` sum to 45.55 mW, and the
worst static IR drop is 0.596 mV (0.05%) on VDD and 0.06% on VSS. The
``rtl`` failure, all in ``u_blend`` contrast registers in cycle 0, was
not traced: the RTL of ``u_blend`` is route-17's, which passed the same
check, and ``equiv`` passes on route-18b. At 22:07, when this record was
written, LVS and DRC had not ended. These runs end with the session, so
both stand unjudged on route-18b.

The function items (bench, coverage, mutants) read the RTL and bench
alone, which are the same at b9274f8, where ``make ci`` gave bench,
coverage and mutants OPEN on the two runs that assume 85 MHz, as in
signoff-16. Gate-level simulation of route-18b's netlist did not run,
and ``runs/signoff.csv`` was not rewritten, because no ``--record`` run
ended.

Own checks
----------

``scripts/own_checks.sh`` ran on route-18b from 21:37 with the stopped
full run's sign-off folder, whose extraction and timing files were
complete and which holds no power results:

::

   Own check passed: abstract (Abstract: build/flow/views/gila_hdr.lef sha256 de207d5545fe..., release 1.4 de207d5545fe...)
   Own check passed: clock_tree (Clock tree check: PASS, clk and pclk within the limits)
   Own check passed: sram_loads (SRAM load check: PASS, 384 pins, worst 0.0519 pF ... against 0.0576 pF)
   Own check passed: floorplan (Floorplan check: passed, with 1 open items listed in signoff/pending)
   Own check passed: broadcast (Broadcast report: PASS (stall enable 81 nets, 252 loads, slack 0.787 ns, slew 0.567 ns; ...)
   Own check passed: spares (Spares: PASS: 62 groups, 930 cells, every kind within 200 um (largest 197.9 um))
   Own check FAILED: clock_power (Clock power: no build/signoff/gila_hdr/power/instances.tsv)
   Own check FAILED: power_breakdown (FileNotFoundError: ... 'build/signoff/gila_hdr/report.json')

``abstract_changed``, ``scan_shift``, ``reset_xprop``, ``clock_path``,
``sram_straps``, ``congestion``, ``spares_one_deleted`` and
``power_floor`` and ``power_floor_raised`` passed too. ``clock_power`` and
``power_breakdown``
failed for the missing power results and stand as not run.
``sustained_run`` failed because it reads the sign-off bench's log,
which the stopped run had not written, and stands as not run too.
``multicycle_mutants`` was still building when this record was written
and is not judged here.
The changed-line mutants of ``hdr_apb_regs`` were stopped inside the
own checks and run on their own beforehand, in the same clone
(``env OUT=... THREADS=4 JOBS=2 PERIOD=11.764
scripts/new_line_mutants.sh``): 12 killed, 0 survived. The floorplan
check reads the channel at 66.8% (467,816 of 699,992 um2), column 4 at
63.4%.

Not checked
-----------

- Sign-off's DRC and LVS on route-18b: not finished when the runs
  were stopped (Sign-off). Its ``rtl`` failure is not traced.
- Gate-level simulation on route-18b's netlist, and a full sign-off
  run with ``--record``.
- The own checks that read sign-off's power results (``clock_power``,
  ``power_breakdown``, ``sustained_run``) and the view comparison with
  sign-off's files, and the integration figures of route-18b.
- Route-18 was never judged by DRC, power or IR, and its own checks
  did not run.
- Mutant survivor 26 of fn-13 has no run that kills it.
- The 30 follow mutants were not judged together on the final bench.

The cause of signoff-18's ``rtl`` failure was found later and is given in
runs/route_19.rst: an unnamed copy of the stream inputs' state register
in ``synth.v`` sent the check to an optimised reading of the RTL that
ties unreset constant-fed registers to 0. The netlists match the RTL.
signoff-18's LVS passed (``lvs 11 of 11 items passed, 3825 s``).
