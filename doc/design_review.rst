Gila-HDR design review
======================

The plan was reviewed before design work by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete
cases through it and reported faults they could show. A second reading
of the plan against the requirements added four more cases (R-1 to R-4).
A review of the first full pass added R-5 to R-11, and the changes made
for them were reviewed again by a reader of only the requirements, the
specification and the change (RV-1 and RV-2). A review of release 1.0
added R-12 to R-14, and the fourth design of the clock tree was read the
same way (RV-3 to RV-8). A review of release 1.2 added R-15 to R-17,
one of release 1.3 added R-18 and R-19, one of release 1.4 added
R-20 and R-21, and one of release 1.5 added R-22 to R-25. The change to
100 MHz was read the same way (RV-9 to RV-11): the reader worked the
two-cycle read through every pattern of stalls, bubbles, padding items,
tokens and writes, the drain check and the late parameter copies, the
window's partial sums after reset, the noise model with an unordered
breakpoint table, and the read request against the old read enable,
and found no fault in the RTL or the constraints.
Each row gives the failing case, its severity, the fix in the
specification, and the test or run that covers it. A row whose cover is
marked *open* has no passing run yet; the README lists it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The receiver leaves about one empty cycle in eight inside a row.
       A bubble that shifts into the window sums a missing column, and a
       row's last beat waits for the next row (or deadlocks at a frame
       end) if shifts need a valid beat.
     - high
     - Bubbles travel through the pipeline but never enter the window,
       which shifts only with a valid item. After each row one padding
       item pushes the last beat through the window.
     - bench runs `stalls` (random gaps on both inputs on top of 30%
       output stalls, frames back to back) and `bubble` (single bubble
       after beat 40, row-end latency bound)
   * - DR-2
     - At stagger 20, output stalls that also stall the long writes let
       three words arrive into two queue entries. At stagger 10 the
       shared bank gives writes too few cycles.
     - high
     - The write port belongs to the long writer and is not held by
       advance; only an issued read beats a queued write; `lexp_tready`
       falls when the queue is full.
     - bench run `staggers` at 10 and 20 with the long stream always
       valid and 30% stalls; RTL assertion on queue overflow, which
       cannot fire because the second queue entry is never needed
   * - DR-3
     - Software commits at boot, then writes one more register. If
       writes waited for the next frame start, `apb_pready` would stay
       low for good, also while `rst_n` is held.
     - high
     - The core copies the shadow set on the synchronized request and
       acknowledges; writes wait only for the handshake; during a core
       reset, shadow and commit writes get `apb_pslverr`.
     - bench run `commit` (commit then write with no video, and with
       `rst_n` held; wait bound, pending bit)
   * - DR-4
     - `rst_n` pulsed while the long stream carries the first rows of
       frame f+1 at stagger 20: the short stream waits about 16 ms or
       merges with the wrong long frame.
     - high
     - A short frame is processed only if its long frame started after
       the last reset or framing error; otherwise it is taken at line
       rate, discarded and flagged.
     - bench run `resets` (frame f+1 dropped and flagged, f+2 bit-exact)
   * - DR-5
     - `presetn` during a pending commit clears the shadow set, and a
       frame start loads defaults or a mixture.
     - medium
     - The copy stands only if the request is still high three cycles
       later, so `presetn` cancels the commit; an acknowledged commit
       survives.
     - bench run `commit` (`presetn` in each `clk` cycle of a commit;
       the next frame uses the old or the new set)
   * - DR-6
     - The parameter sets in the south strip under the south history bank
       need 380 to 1,000 wires north through gaps with about 130 tracks.
     - high
     - Shadow and frame sets sit in the middle of column 4; the strip
       holds only the APB pins and interface registers; a 50 um channel
       runs beside the south history bank.
     - floorplan check (channel width, no parameter register south of
       the bank); congestion check on the global route (run route-1:
       no overflow anywhere, at most 90.0% of a tile's capacity beside
       that bank)
   * - DR-7
     - Column 4 holds about 0.5 mm2 of cells in 0.58 mm2 while the
       channel is nearly empty.
     - medium
     - Normalizers and the window's column sums move into the east half
       of the channel.
     - floorplan check (cell area over free area per region, under 65%);
       congestion check on the global route (run route-1: no tile of
       column 4 over 100%, 929 of 12,765 over 90%)
   * - DR-8
     - A regular Metal5 pitch misses the SRAMs' VDD! stubs, which reach
       only 38.8 um in from the pin edge.
     - medium
     - Each SRAM gets a Metal5 VDD strap inside its pin-edge band,
       placed from the instance's position and orientation.
     - power-grid script and `check_power_grid`; Via4 check on every
       VDD! shape of every SRAM (``check_sram_straps.tcl``, 544 of 544
       on the placed and the final database)
   * - R-1
     - A short framing error at stagger 20 stops the short rows while
       the long writer fills all 24 rows; `lexp_tready` stays low and
       the next long frame start never enters, so the block never
       recovers.
     - high
     - When a short frame is discarded, the rest of its long frame is
       taken and dropped, ignoring occupancy, and the delay line drops
       the discarded frame's claim.
     - bench run `framing` (short error at stagger 20, recovery at the
       next pair)
   * - R-2
     - A cancelled commit B overwrites an acknowledged commit A that
       still waits for a frame, so the frame loads a mixture or loses A.
     - high
     - The copy goes to a spare set and reaches the committed set only
       after the check passes.
     - bench run `commit` covers `presetn` in each cycle of a commit;
       a cancelled commit behind an earlier acknowledged one that still
       waits is not a separate case yet (*open*)
   * - R-3
     - A row cut by `tuser` with no `tlast` leaves its last beat in the
       window, and it comes out ahead of the next good frame.
     - medium
     - A padding item follows the last processed beat of every row,
       including a row cut by a framing error.
     - bench run `framing` (row cut by `tuser`)
   * - R-4
     - The plan gave no value for window positions outside the frame,
       so the memories, the window and the model could disagree at the
       borders, or read stale rows.
     - medium
     - One border rule: positions outside the frame contribute zero to
       both sums; `hdr_motion` applies it and the memories' data for
       missing rows is ignored.
     - bench run `edges` (frames of 16x1, 16x2, 16x5 and 24x3: first
       rows, first and last columns)
   * - R-5
     - A shadow write whose setup cycle meets the falling edge of `rst_n`
       may load part of its register, because the `pclk` side took the
       core reset from a reset synchronizer that asserts asynchronously
       inside its decode.
     - high
     - The core's reset state crosses into `pclk` as a level through a
       two-flop synchronizer reset only by the APB reset. A write is
       completed whole or answered with `apb_pslverr` and no effect.
       The minimum `rst_n` became 4 `pclk` and 3 `clk` cycles.
     - bench run `reset_edges` (shadow and COMMIT writes with setup and
       access cycles at both edges of `rst_n`, several `pclk` phases,
       and an access in the first cycle after the release)
   * - R-6
     - `apb_penable` was unread: the slave took the setup phase from
       `psel` alone, so a master holding `psel` between transfers would
       be misread.
     - medium
     - The setup phase is `psel` with `penable` low and the access phase
       both high; a write takes effect when its access phase completes.
       The unread-input allow for `apb_penable` is gone.
     - bench run `apb` (back-to-back transfers with `psel` held high,
       wait states, a lone setup phase that must change nothing)
   * - R-7
     - The write queue's second entry was said to be never used, so its
       logic would serve nothing and its overflow assertion could never
       fire.
     - medium
     - Kept. A word held back by a read waits one cycle and is written
       at the edge at which the next word arrives, which then takes the
       second entry (677 of 8,064 words in the `staggers` run). With the
       second entry removed, the overflow assertion fires in the first
       write stall of every queue case.
     - assertion build on the RTL with ``tests/cases/long_writer_one_entry.patch``
       applied: `staggers`, `stalls` and `stalls` at stagger 10 each
       stop with "long write queue overflow" (run record queue-1);
       without the patch all three pass
   * - R-8
     - The RTL's assertions ran only in a separate build, once.
     - low
     - ``scripts/assertion_sim.sh`` builds the bench with assertions on
       and runs three queue cases; it is a step of CI.
     - CI step "assertion simulation"; seen to fail on a broken RTL copy
   * - R-9
     - The stall-enable and broadcast figures came from the kit's nominal
       extraction, about 0.3 ns kinder than sign-off's.
     - medium
     - ``scripts/report_broadcast.tcl`` reads sign-off's slow-corner
       SPEF, judges both groups against zero slack and 0.6 ns, and fails
       if the constraints hold an exception on them.
     - own check `broadcast` (route-2 read -0.342 ns and 1.568 ns with
       sign-off's extraction, against +0.019 ns nominal)
   * - R-10
     - The committed pictures did not show where the logic is.
     - low
     - ``make unit-picture`` draws the cells coloured by unit.
     - ``doc/units.png``
   * - R-11
     - The flow constraints repeated the functional ones and could
       drift from them.
     - low
     - ``constraints/flow.sdc`` reads ``func.sdc`` and adds only the
       test inputs and the transition limit.
     - CI's constraint check of mode flow
   * - RV-1
     - The four copies of the stall enable could not meet the stated
       rule wherever they were placed: at the east edge copy 3 still
       crosses the core, and placed with their loads `hdr_tready` would
       reach a flop at the west end.
     - medium
     - All four flops are placed beside the skid control at the east
       edge, and copy 3 crosses the core through placed repeaters with
       the whole cycle; the specification says so.
     - own check `broadcast` (slack and transition of every copy at the
       routed slow corner)
   * - RV-2
     - The bank macro enables and row-multiplexer gates come from the
       issue decision at the west end, driven by copy 3, not copy 2, so
       that path crosses the core twice in one cycle.
     - high
     - The specification states it, and the path is timed as an ordinary
       single-cycle path with no exception. Moving the advance term of
       the enables to the banks was not done in this round.
     - sign-off's setup check at the routed slow corner, and the own
       check `broadcast` (worst stall-enable path)
   * - R-12
     - The worst SRAM read pin drove 63.8 fF against the Liberty's 64 fF
       in route-7 (61.8 fF in route-6, 58 fF planned), so a metal-only
       ECO or a second extraction would tip it over.
     - medium
     - See the ECO section of the floorplan document: the read pins are
       measured and buffered from 52 fF, and the own check requires
       57.6 fF or less with sign-off's extraction.
     - own check ``sram_loads``, route-9 and route-10 (53.7 fF)
   * - R-13
     - The hand-off Liberty models were more lenient than the block's
       timing at every check (up to 0.40 ns of input setup and 0.24 ns of
       hold at the slow corner), and ``lexp_tready`` and ``sexp_tready``
       change up to 3.8 ns earlier than their one clock-to-output arc.
     - medium
     - Each check arc is raised by the derate's effect, timed without
       and with it, because ``write_timing_model`` sets the derate aside.
       The tool writes no earliest arc, so the integration notes keep the
       receivers' hold margin for the two tready outputs.
     - ``compare_models.tcl`` in ``make views``, route-9 and route-10
   * - R-14
     - The README named release 1.0 without its commit, and no tag was
       present.
     - low
     - The README names each release's commit by hash, and both are
       tagged.
     - README
   * - RV-3
     - The ECO's plan sizes every small buffer on a path short of
       0.1 ns, and a path's pins run back through its launch clock. The
       ungated registers' sg13g2_buf_1 feeds are such buffers, marked do
       not touch, so ``swapMaster`` would stop the stage.
     - high
     - The plan leaves out every marked cell, and every split whose
       driver is marked, and prints each one.
     - ECO stage of route-8, route-9 and route-10 (``clk_region_1``
       left alone)
   * - RV-4
     - A clock gate's clock pin is about 0.45 ns ahead of its registers,
       so the stall enable into the west-end gates has about 0.6 ns less
       than the whole cycle that the specification gave it.
     - high
     - The specification states the loss, and the stall enable's routed
       slack with sign-off's extraction is a recorded result. The
       enable is not retimed.
     - own check ``broadcast``, route-10 (+1.464 ns; +1.621 ns in
       route-9)
   * - RV-5
     - The SRAMs' early clock is taken from the macro enable paths as
       well as given to the read path.
     - medium
     - The specification states it. The SRAM offset was cut from 0.17 to
       0.29 ns to 0.1 to 0.25 ns by a small first buffer in each SRAM's
       chain, and the enables' routed slack is part of the recorded
       result.
     - sign-off slack and own check ``broadcast``, route-10 (setup
       +0.285 ns; +0.482 ns in route-9)
   * - RV-6
     - A skew of 0.45 ns at the clock-tree stage plus the 0.17 ns that
       the estimate has read away from the routed figure exceeds 0.6 ns.
     - medium
     - The target is 0.43 ns. The smaller first buffer of each SRAM's
       chain brought the stage's skew from 0.431 to 0.377 ns on route-7's
       placement.
     - own check ``clock_tree``: 0.407 ns with sign-off's extraction
       in route-10; 0.631 ns in route-9, where the ECO stage rerouted
       upper clock nets (0.370 ns after detailed routing)
   * - RV-7
     - The SRAM chain had three buffers whatever the depth below the
       roots, so a branch of more than 64 registers would add a level to
       every register and not to the SRAMs.
     - low
     - The chain has one buffer more than the levels below a root.
     - ``flow/clock_tree.tcl``
   * - RV-8
     - The floorplan document, a configuration comment and the clock-tree
       stage's repair hook still described the tree builder's tree, and
       the hook held a fanout split that could no longer act.
     - medium
     - Rewritten, and the split removed.
     - documents
   * - R-15
     - Run records named folders of the build machine (the clone's
       absolute folder, a cache folder and a temporary folder) and
       quoted the lock message with its path outside the checkout.
     - low
     - The records say that the clone stood beside the folder that holds
       the lock, or that the lock was absent, and give commands with
       paths relative to the checkout or under ``$TMPDIR``.
     - run records route-6, route-7, route-9, route-10, queue-1 and
       own-checks; a search of every tracked file finds no other
       machine folder
   * - R-16
     - The README's release table named the tags ``v1.0``, ``v1.1`` and
       ``v1.2``, but a fresh clone of the landed main holds no tag.
     - low
     - A release is named by its commit. The README gives each
       release's commit by hash, names no tag and states that the
       repository carries none, which replaces the tags of R-14's fix.
     - README
   * - R-17
     - The stall enable's worst path (``advance_west`` to
       ``sexp_tready``) takes 5.270 ns from clock pin to port on
       route-10 against 4.970 ns on route-7, so its slack fell from
       +1.757 to +1.464 ns, within its limit.
     - low
     - Traced to routing. Placement was the same database, and the
       doubled Metal4 and Metal5 clock spacing and the hold stage did
       not move it. Detailed routing put other nets beside the unchanged
       stall nets (0.176 ns of coupling), and the ECO's incremental
       global routing rerouted the repeater 2 to repeater 3 net, whose
       pins never change, into a 796 um staircase with 50 vias
       (0.122 ns). The released layout keeps it. For a later base, the
       stall enable's long repeater nets get the doubled spacing and are
       set aside and held through the ECO and hold routings like the
       inner clock nets. Applied in release 1.5: the repeater nets carry
       the non-default rule ``stall_line`` (Metal4 and Metal5 at twice
       the spacing) from placement on, and ``held_net`` in
       ``flow/eco_common.tcl`` holds them in the ECO, hold and spare
       routings.
     - runs/stall_enable_trace.rst, ``scripts/trace_stall_path.tcl``;
       route-13: slack +0.543 ns and worst transition 0.600 ns against
       route-12's +1.467 ns and 0.416 ns (runs/route_13.rst). The
       transition came from the ECO, which sized cells up in one round
       and left 23 pins over 0.6 ns after its reroute, and the slack
       from a chain of ``sg13g2_buf_2`` repeaters to the short history's
       ``A_MEN`` that the ECO's 0.1 ns setup margin left alone
       (runs/eco_5.rst). With the ECO's sizes tried in place, its margin
       at 0.3 ns and the hold stage's splits, route-14 reads +1.508 ns
       and 0.548 ns (own check ``broadcast``, runs/route_14.rst), so the
       row is closed
   * - R-18
     - The written SDC's reference registers and its fast-corner offset
       against sign-off's choice were measured by hand on route-10 and
       quoted for route-11, whose layout moved the mean arrival.
     - low
     - ``scripts/compare_views.py`` measures them in every ``make
       signoff``, on the build that it hands off, with one timing session
       per mode and corner. After sign-off it also compares the views'
       netlists and SPEF with sign-off's, which was done by hand. The
       integration figures read its report and fail if a view changed
       after it.
     - ``make signoff`` of route-12; route-11's build measured again
       (clk -13.8 ps, pclk +2.2 ps at the fast corner)
   * - R-19
     - Sign-off and the spare check judged the spread of spare cells only
       as placed. A change that uses spares takes them out of the spread
       without any check saying what is left.
     - medium
     - The spare check judges the 200 um rule on release 1.3's layout and
       lists, on the changed one, the spares used, the tie loads cut,
       and for each kind the largest distance from a logic cell to an
       unused spare and the cells beyond 200 um. A shortfall fails it.
       The specification says that a used spare is gone from the spread.
       The plan for release 1.4 took g63's NAND2 instead of g17's, whose
       use would have left 259 cells up to 230.1 um from a NAND2.
     - own check ``spares`` of route-12
   * - R-20
     - The README was not short. It ran to 327 lines, most of them release
       history, run times and method.
     - low
     - The README gives the design, one picture, the targets, one row per
       release, what is open, how to build and where the documents and
       run records are. The history and method moved, with every figure
       and its run, to the releases document (Gila-HDR releases).
     - README under 120 lines (119)
   * - R-21
     - Release 1.4's metal change cost nine masks (Metal1 to Metal5 and
       Via1 to Via4).
     - medium
     - The specification (Spare cells, Keeping a metal change to few
       masks) gives rules for the next metal change: spares from one
       group or adjacent ones, routing on Metal1 to Metal3, every
       unchanged net held, and a net with Metal4 or Metal5 wires joined
       at a cell pin or by a branch, never routed again. By that
       reasoning release 1.4's change would have cost five masks, or
       seven if a branch cannot be drawn onto a net's kept wires.
     - reasoning in the specification, no trial; no metal change in
       release 1.5
   * - R-22
     - The `clk` skew margin was 30 ps. Route-14 read 0.570 ns against the
       0.6 ns limit and the 0.50 ns aim, because routed roots read up to
       2.36 times their slew on the placement estimate (a 228 um root
       net detoured beside a bank). At 10 ns the skew is 6% of the period.
     - medium
     - After global routing the flow sizes every root and leaf again,
       on the global-route estimate, which carries the detours, with the
       same slew limits as the clock-tree stage (``flow/grt_finish.tcl``).
       In route-15 this took 91 and then 9 roots and leaves one size up.
     - route-15: routed `clk` skew 0.500 ns (own check ``clock_tree``
       with sign-off's extraction), latest 2.192 ns; route-16: 0.508 ns,
       8 ps over the aim and within the limit, latest 2.195 ns, with 96
       and then 5 roots and leaves sized up; route-17: 0.497 ns, latest
       2.242 ns, with 94, 4 and then 0 sized up
   * - R-23
     - The hold plan's worst-slack figure read -12.650 ns after its trial
       insertions, while the routed result was positive. A timer state
       that wrong inside the stage that decides hold insertions may steer
       its decisions.
     - medium
     - Traced to a stale required time. A slew split left an antenna diode
       pin (``ANTENNA_184/A``, no timing check) with a new arrival and a
       required time of zero, and the pin slack queries that follow carry
       required times back only to their own level. No decision reads the
       totals, and each decision's own query is complete for its pin. The
       plan now carries required times back through every level before
       it prints its figures (``sta::find_requireds``).
     - runs/hold_2.rst: the stage rerun on route-14's databases with a
       full timing update before every query gave the same plan byte for
       byte and the same 27 decision lines, and the figure reads
       +0.384 ns
   * - R-24
     - A routing stage left faults for a later one. The ECO's reroute left
       about 30 pins up to 0.63 ns against the 0.6 ns transition aim,
       cleared only by the hold stage's splits, and the hold and spare
       stages' reroutes were judged only by sign-off.
     - low
     - Every stage that routes again (ECO, hold, mend, spare mend) reads
       its own extraction and lists every pin it leaves over the aim.
       The hold stage still splits the nets over 0.57 ns.
     - stage logs of route-15: 43 pins left by the ECO, 9 by the hold
       stage, 9 by each mending session (runs/route_15.rst); route-16: 27,
       4 and 4. The ECO stage lists the SRAM read pins' loads after its
       reroute but does not repair them, and route-16 kept one at
       0.0604 pF against the project's 0.0576 pF (own check
       ``sram_loads``); route-17: 30, 3 and 3, read pins at most
       0.0537 pF, and one stall enable pin left at 0.647 ns on sign-off's
       extraction (own check ``broadcast``); route-18: 20, 5 and 5, and
       ``broadcast`` passes on route-18b at 0.567 ns
   * - R-25
     - The hand-off understated the power. The integration notes gave
       sign-off's figure alone, whose SRAM share weighs each clock-pin
       state by the product of the enables' separate duties.
     - medium
     - The integration notes give sign-off's figure and an access-count
       estimate for the SRAMs, with its method, the total with it and the
       IR drop scaled to that total, printed by
       ``scripts/integration_figures.py`` from the build. On route-14 the
       count gives 21.81 mW for the eight macros against 6.73 mW, not
       the 24.6 mW quoted before, which priced the short history's
       macros at the larger macro's energies.
     - integration figures of route-14 and route-15 (25.52 mW against
       7.84 mW at 100 MHz); the estimator fails on a model without a
       read state
   * - RV-9
     - The specification gave the reason for the two-cycle read as a
       clock-to-output longer than the 10 ns cycle, but 9.05 ns with the
       5% derate is 9.505 ns. What it misses is the 9.32 ns that the
       cycle leaves after uncertainty, setup and the clock offset.
     - low
     - The specification (Memories) gives the 9.32 ns figure.
     - reading of the specification
   * - RV-10
     - The period budget's table could not be recomputed from its
       columns: seven of eight slacks differed by 0.05 to 0.13 ns, the
       common clock path's credit, which the table left out.
     - low
     - The table gives the CRPR column and the sum that makes the slack.
     - the table's rows recomputed to within 1 ps
   * - RV-11
     - One failing group of the budget, the row multiplexers' select from
       the issue stage (-0.190 ns), had no remedy in the specification.
     - low
     - The specification (Period budget, control paths) leaves it to
       synthesis and repair at 10 ns, with its figure.
     - route-15: +0.998 ns with sign-off's extraction

Raised and kept
---------------

The sign-off tool's utilization counts macros, so the planned outline
reads about 83% there. The specification keeps 52% as standard-cell area
over the core area left after macros and halos, and the project's own
script measures it; the tool's figure is recorded beside it.

The plan switched parameters with a frame token that travels with the
pipeline. The specification loads one frame set when the token is issued
and holds the token until the previous frame has left the consumer
stages. The outcome is the same (each frame's set from its first pixel),
with one copy of the parameter set instead of one per stage, at a cost of
at most the pipeline depth plus one in advancing cycles once a frame.
