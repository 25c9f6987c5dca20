Route-19: the second pairing mend, and route-18b's rtl failure
==============================================================

Route-19 is the layout of the RTL that follows a dropped frame after an
early ``tlast`` whose row goes on, after a frame without its ``tuser``
behind a stray ``tuser`` or a cut last row, and at a discarded short
frame's own geometry. This record gives the RTL change, its tests, the
cause of route-18b's ``rtl`` failure, and the stops of route-19's first
two attempts.

The RTL change
--------------

Seven legal input sequences still lost good frames or slipped the
pairing after the follow mend of route-18 (runs below). Four causes stood
behind them in ``hdr_stream_in``:

- A dropped row ended at any ``tlast``, so a row that went on after an
  early ``tlast`` counted as two rows, the followed frame ended a row
  early, and the next beat was taken as a missing ``tuser``.
- After a last row without ``tlast`` the stream stayed in ``FOLLOW`` and
  stepped its row count past ``HEIGHT``, so a frame without its ``tuser``
  after it was never seen.
- Where a cut frame ended without a ``tuser`` while the ghost frame ran,
  the stream stopped following and kept only the ghost count. Where that
  ended, the next beat was a second missing ``tuser``.
- The short stream followed a discarded frame at the long stream's latest
  geometry, which a commit may already have changed.

The stream input now treats an early ``tlast`` as it treated a late one:
the row ends at it, and until the next row is complete a further
``tlast`` is the cut row's own (``cut_q``, ``realign``). A cut last row
completes the frame, and beats without ``tuser`` after it are the rest of
that row until its ``tlast``; a whole row instead is the first row of a
frame without its ``tuser``, flagged at that row's last beat
(``frame_missing``, the new output ``beat_missing``, which
``hdr_issue_control`` now counts in place of a dropped beat of a
complete frame). Where the cut frame ends without a ``tuser`` while a
ghost frame runs, the stream follows the next frame without flagging it.
At the ghost frame's end one frame is counted lost, a ``tuser`` on the
next beat starts a frame (``ghost_due_q``), and otherwise the ghost count
starts again beside the followed frame. ``hdr_issue_control`` notes the
geometry of the latest long frame that leaves an orphan and gives it to
the short stream while orphans are counted.

This is 5d65fa6. Two changes followed from the layout (below): a74c0ea
registers the row's last column a beat ahead, with an assertion that
holds it to the position, and 1b4778a keeps the mode register binary in
synthesis.

Tests
-----

Each of the seven sequences has a run in the extra bench
(``signoff/gila_hdr.toml``), written from the specification, on both
streams where the sequence applies. On the RTL before the change
(f9f7ace) each fails at its first try:

::

   BENCH FAIL frame stray_then_missing:4 row 0 column 0 expected 64916 got 256 (cycle 867, 8668800)
   BENCH FAIL frame late_last_missing_long:4 row 0 column 0 expected 10880 got 6608 (cycle 881, 8808800)
   BENCH FAIL frame discard_new_height5:4 row 0 column 0 expected 32224 got 37467 (cycle 741, 7408800)

and each later try fails when run alone:

::

   stray_then_missing_24x4:3 row 0 column 0 expected 30432 got 19392 (cycle 598)
   stray_then_missing_long:4 row 0 column 0 expected 64916 got 0 (cycle 906)
   late_last_missing:4 row 0 column 1 expected 61911 got 57102 (cycle 703)
   late_last_missing_stagger0:12 row 0 column 0 expected 40272 got 44480 (cycle 3450)
   discard_new_height2:4 row 0 column 0 expected 53696 got 9120 (cycle 711)

The first four sequences (an early ``tlast`` whose row goes on) have
runs of their own (6f40925): ``pair_long_early_goes_on``,
``pair_short_early_goes_on``, ``pair_early_one_pair``,
``pair_early_then_stop`` and ``pair_early_last_row`` (both streams). On
f9f7ace each fails:

::

   pair_long_early_goes_on    output frame from cycle 545 is short frame 5 merged with long frame 4, expected frame 3
   pair_short_early_goes_on   output frame from cycle 700 is short frame 5 merged with long frame 5, expected frame 3
   pair_early_one_pair        early_one_pair_1: frame 0 not out 2000 cycles after the input ended, STATUS 00000004
   pair_early_then_stop       beat 1 of row 0 of short frame 4 held with sexp_tready low for 1000 cycles
   pair_early_last_row        short frame 5 merged with long frame 5, expected frame 4 (long try: 5 with 4, expected 3)

In the short try of ``pair_early_last_row`` long frame 3 has started
before short frame 2's early ``tlast``, so the error clears that waiting
start and short frame 3 is discarded as its orphan, as the Lost frames
rule states; frames 4 on are merged. On 1b4778a the assertion build
passes all 37 runs with no assertion fired, and the design.json runs that
it leaves out pass too, but ``reset_edges`` and ``reset_seen`` at 10 ns.

On 5d65fa6 the assertion build (``scripts/assertion_sim.sh``) passes
every run with no assertion fired (29 runs before the new ones, 32 with
the runs of b3b7941), and so does a74c0ea. Sign-off's bench on 5d65fa6
passed 14 of 16 items at 10 ns, the two misses being ``reset_edges`` and
``reset_seen``, which fail at 10 ns on every RTL (``signoff/pending``):

::

   OPEN  bench        14 of 16 items passed, 2595 s
   figures: bench_cycles=8012 bench_throughput_pct=99.91

``tests/cases/follow_cut_mutants.tsv``, 29 hand-written mutants of the
changed lines (among them survivor 26 of the earlier round, the clear of
the long ghost frame's partner note), was judged by
``scripts/new_line_mutants.sh`` at 10 ns with the framing, resets,
staggers, ``status_burst`` and every pairing run (fm-4): 16 killed, 13
survived. Runs for the survivors were being written when this record was
written; those runs have not landed, and the 13 survivors
stand open.

The orphan geometry queue (510b957, 7236258) removed the text of five
mutants of the table. They were rewritten against the queue's inputs and
``take_geometry``, and ten mutants of the queue and of the issue control's
push and pop lines were added, 39 in all. The table was judged at 10 ns in
three rounds. The first (fm-5a) used the 37 runs of fm-4. The second (fm-5b)
took the fm-5a survivors and the mutants not yet judged, with the seven
new runs of a6ace59 after the old ones, so a mutant killed by a new run
passed every old run. Three mutants (fm-5c) were built with the script's
Verilator command on the final bench and run through the same 44 runs in
the same order.

================================  ========  ==================================
mutant                            round     killed by
================================  ========  ==================================
start_not_cut                     fm-5b     ``pair_start_tlast_goes_on``
cut_kept_at_realign               fm-5b     ``pair_realign_then_early``
cut_kept_in_complete              fm-5b     ``pair_cut_missing_rows``
cut_missing_tlast_swapped         fm-5b     ``pair_cut_missing_rows``
cut_missing_one_row_follows       fm-5c     ``pair_cut_missing_rows`` (one-row try)
ghost_due_misplaced               fm-5b     ``pair_ghost_due_start_tlast``
ghost_partner_kept_past_end       fm-5b     ``pair_ghost_partner_twice``
queue_head_not_loaded_on_pop_push fm-5b     ``pair_lost_at_discard``
queue_held_second_behind_head     fm-5c     ``pair_lost_at_discard`` (start try)
================================  ========  ==================================

::

   cut_missing_one_row_follows:    BENCH FAIL one_row_cut_missing: output frame from cycle 2281 is short frame 6 merged with long frame 5, expected frame 5
   queue_held_second_behind_head:  BENCH FAIL lost_at_discard_start_tlast: output frame from cycle 10003 is short frame 6 merged with long frame 6, expected frame 5

fm-5b ran the bench of a6ace59. For its two survivors the bench then got a
second frame without its ``tuser`` in the one-row try and a try whose lost
long frame is cleared by ``tlast`` on its first beat.

Of the 28 mutants judged, 27 were killed: the nine above by new runs, and
18 by old runs (15 in fm-5a, then ``queue_fill_without_held_first``,
``orphan_push_any_up`` and ``orphan_kept_ignores_pop``, the last through
the queue's fill assertion). ``discard_start_blocked_by_ghost`` survived
as an equivalent mutant. The
table's comments give the reason for it and for ``orphan_second_never``
and ``orphan_lost_first``, which were not judged. Also not judged are
``orphan_pop_discard_only``, ``queue_held_read_from_slot``,
``queue_after_head_is_head``, ``orphan_missing_old_geometry``,
``orphan_geometry_lost_only``, ``orphan_width_from_frame``,
``short_width_ignores_orphan``, ``orphan_start_height_late`` and
``ghost_stops_at_end``, whose fm-5a build ran past the script's 900 s
limit. The assertion build passes all 46 runs with no assertion fired on
the final bench.

Route-18b's rtl failure
-----------------------

Sign-off's ``rtl`` check failed on route-18b (signoff-18):

::

   FAIL  rtl          6 of 7 items passed, 4041 s
           fail random: 56 differences from the RTL in 64 random runs of 20000 cycles:
           u_blend.gen_lane[0].contrast_q[0] in cycle 0, ... and 51 more

The netlists match the RTL there. The ``hdr_blend`` module of route-18b's
``synth.v`` is the same text as route-17's, a Yosys equivalence of it
against ``rtl/hdr_blend.sv`` proves 103 of 103 register points, and
``equiv`` (final netlist against ``synth.v``) passed. What changed is
``hdr_stream_in``: with the fourth mode, Yosys's FSM recoding of
``mode_q`` kept an unnamed copy of the binary state beside the one-hot
register, four flops with numbered names in ``synth.v``:

::

   u_stream_long._1321_ sg13g2_dfrbpq_1 D=\mode_next[0] CLK=clk RESET_B=rst_n   (also _1322_, _1329_, _1330_)

Route-17's ``synth.v`` holds no register with a numbered name. The check
pairs registers by name, so its first comparison was left with
differences through these unpaired registers, and it then compared with
a second reading of the RTL that Yosys had optimised (the folder
``read_slang-optimised``, written only on route-18b). That optimisation
ties the normalizers' unreset registers fed by constant zero bits to 0,
while the netlist keeps them. ``right_long_norm_q`` and
``centre_long_norm_q`` of ``hdr_motion`` are clocked only once
``difference_valid_q`` is set, so they keep their start value through
reset, and the stages after them copy it into ``contrast_q``. In the
random runs the netlist's copies start at random values and the optimised
RTL's at 0, hence the differences in cycle 0. Against the RTL as written
those registers are X, which matches either value.

So the check's fallback loses the RTL's X and reports the fallback's
differences in place of the unpaired registers that caused it. The
design keeps its registers named instead: ``mode_q`` carries
``fsm_encoding = "none"`` (1b4778a), and route-19's ``synth.v`` holds no
register with a numbered name (0, against 4 at 5d65fa6). Whether ``rtl``
passes on route-19 is for its sign-off run to show.

Route-18b's LVS passed in the run of the layout items
(``lvs 11 of 11 items passed, 3825 s``); its DRC did not finish.

Route-19 attempts
-----------------

route-19a (5d65fa6) reached global routing with the stream decode in
front of ``lexp_tready``. Its global-route timing at 10 ns, against
route-18's:

=================================  ============  ============
endpoint (slow, global routes)     route-18      route-19a
=================================  ============  ============
worst setup after power recovery   +0.293 ns     -0.726 ns
``lexp_tready``                    n/a           -1.239 ns
``sexp_tready``                    n/a           -0.324 ns
=================================  ============  ============

The worst path ran from ``u_stream_short/column_q[0]`` through the short
stream's last-column compare, ``frame_missing``, the lost-frame decode
and ``long_take`` into the long stream's next mode and ``lexp_tready``.
Before the change the lost-frame decode read the mode flops alone. The
compare now comes from a flop that is loaded a beat ahead from the next
column and width (a74c0ea), and the run was stopped after routing had
begun.

route-19b (a74c0ea) stopped in global routing:

::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire22361
   [INFO DPL-0035]  wire22363
   [ERROR DPL-0036] Detailed placement failed.

The design repair after global routing had placed two wire repeaters
(``sg13g2_buf_8``) on the core's top edge, at y 1587.6 um, above
delay-line bank 1, whose box reaches that edge. The stage's bank clear
moves cells whose centre lies over a bank, and these centres lay just
above it, beyond the legalizer's window of 100 rows. The clear now
extends a bank's box to the die edge where its halo leaves no row
(b1f2f9e). On the failed database both repeaters move to the channel
side and legalization passes with 11.9 um of largest displacement.

route-19 (1b4778a) was started from synthesis, since the mode register's
encoding changes the netlist.

Route-19's global routing, at 10 ns on the global routes:

::

   Power recovery: pass 3, 65 cells downsized, 1768 put back, worst setup slack 0.355 ns, 356 s
   worst slack max -0.07
   worst slack min 0.11

which is route-18's standing (+0.293 ns after power recovery, -0.05 ns
at the end of the stage). Detailed routing finished at 06:05 and the ECO
stage was running when the session's runs ended. Its build folder was
not kept. A second build of 17519fd was stopped during placement,
because the RTL had changed again (route_20.rst), so route-19 never
finished and nothing of it was judged by sign-off.
