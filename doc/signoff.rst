Gila-HDR sign-off
=================

The block is judged by the installed ``signoff`` command, configured in
``signoff/gila_hdr.toml``, which includes the specification's limits in
``signoff/gila_hdr.limits.toml``. It reads the synthesized netlist, the
routed database and the GDS of the flow, extracts parasitics itself and
times both modes (``func`` and ``shift``) at the slow and the fast
corner. The project's own checks in ``scripts/own_checks.sh`` cover what
the command does not measure. ``make signoff`` builds the layout from
the RTL, writes the GDS and the views from a clean checkout, and runs
both. Release 1.4 was a metal-only change on release 1.3's layout and
was judged with a ``[frozen]`` section against the rebuilt base (the
releases document). Release 1.5 is a new layout and has none.

After the command, ``scripts/compare_views.py`` compares the hand-off
views with the netlists and SPEF that sign-off wrote and measures the
written SDC's reference registers at both corners (integration notes,
Views). A mismatch fails ``make signoff`` as an own check does. So does
any setup, hold or capacitance miss, or load without parasitics, that
the hold stage's last round leaves in ``build/flow/hold_misses.rpt``
(floorplan document, Hold repair after the ECO). The layout still goes
on to the command and the own checks, which judge it as it is.

Gila-HDR has one level. It contains no hardened partition, so the
command's level checks and a flat timing run across a hierarchy do not
apply to it: the command's own timing is already flat over the whole
block.

Own checks
----------

==============================  ==================================================  ===========================
check                           what it holds                                       script
==============================  ==================================================  ===========================
abstract                        the written abstract LEF equals release 1.4's       ``own_checks.sh``
                                byte for byte (``flow/release_1_4_abstract``
                                ``.sha256``); the check fails on a copy with one
                                pin moved
scan shift                      every scan flop on one chain, but spare registers   ``scan_shift_sim.py``
                                (output unread, scan input tied), which are
                                counted apart; a pattern shifted through every
                                chain returns after the chain's length
reset four-state                no control output is X or Z after both resets in    ``reset_xprop_sim.py``
                                Icarus, flops starting at X
clock tree                      insertion delay at most 2.7 ns and skew at most     ``measure_clock_tree.tcl``
                                0.6 ns at the slow corner, over every register
                                and SRAM clock pin, with sign-off's extraction;
                                clock pins held at a constant (the spare
                                registers) are named and left out
clock path                      the stages of the latest sink's clock path, with    ``clock_path_breakdown.tcl``
                                wire and cell delay (a report)
SRAM read loads                 every connected ``A_DOUT`` pin drives at most        ``report_sram_loads.tcl``
                                0.0576 pF, a tenth under the end of the SRAM's
                                load tables, with sign-off's extraction
SRAM straps (DR-8)              a Via4 on every VDD! shape of every SRAM            ``check_sram_straps.tcl``
congestion (DR-6, DR-7)         no global-route tile over 100% beside the south     ``congestion_map.tcl``
                                history bank or in column 4
floorplan                       utilization, keep-outs (the channel beside the      ``check_floorplan.tcl``
                                south history bank and the slot beside the north
                                one free of cells), pin sides, macro
                                orientation, chains, routing layers
stall and broadcast nets        slow-corner slack at least 0 and worst transition   ``report_broadcast.tcl``
                                at most 0.6 ns of every copy of the stall enable
                                and of the frame-parameter nets, with sign-off's
                                extraction, and no timing exception on them
spare cells                     every group holds the specification's mix; every    ``check_spares.py``
                                spare input is held by a tie cell of at most 8
                                loads and every output is open; every logic cell
                                lies within 200 um of a spare of each kind; each
                                group outside the strip has free register clock
                                leaf loads within 200 um
spare cells, one group deleted  the check fails with the group nearest to most      ``check_spares.py``
                                logic cells deleted
clock power                     sign-off's power by instance split into the clock   ``clock_power.py``
                                tree's cells, the spare and tie cells and the rest
                                (a report; fails if a tree cell has no row)
power breakdown                 sign-off's power by instance summed by clock tree   ``power_breakdown.py``
                                level, clock gates, registers, SRAMs, logic by
                                unit and hold buffers, with each SRAM's reads and
                                writes (a report; fails on an unread row)
power floor                     every cell that power recovery downsized, and no    ``check_power_floor.tcl``
                                later stage resized, has at least 0.2 ns of setup
                                slack through it with sign-off's slow-corner
                                extraction (specification, Power); the check
                                fails at a floor of 2.0 ns
sustained run                   the four-frame run on the RTL and on the final      ``sustained_run.py``
                                netlist, read from sign-off's bench and gate-level
                                logs: bit-exact, no pixel lost or repeated, each
                                frame's parameters from its first pixel
changed RTL lines               12 mutants of the lines that release 1.4 changed,   ``new_line_mutants.sh``
                                each killed by the bench runs ``reset_seen``,
                                ``apb`` or ``resets`` at 11.764 ns, the period
                                for which ``reset_seen`` places its resets
two-cycle read                  the delay line's two assertions fire on a copy      ``multicycle_mutants.sh``
                                that captures on the first edge after a read and
                                on one that reads on every beat
==============================  ==================================================  ===========================

The timing checks read the slow-corner SPEF that the sign-off command
wrote in the same run (``build/signoff/gila_hdr/parasitics``), so they
see the same extraction as its slack check.

Each check was seen to fail on a damaged input, as its run record shows.

Names of the two results
------------------------

The stall enable leaves the output stage as four registers,
``u_out_stage/advance_east``, ``advance_channel``, ``advance_banks`` and
``advance_west`` (the synthesized names of ``advance_copy_q[0]`` to
``[3]``), each followed by a line of placed sg13g2_buf_16 repeaters
where its loads lie far away. The frame-parameter broadcast nets are the
outputs of the ``u_frame_params/frame_*`` registers, which the layout
keeps under their port names (for example ``frame_ratio[3]``).
``scripts/report_broadcast.tcl`` starts from these registers and follows
every buffer and inverter behind them, and it fails if the constraints
hold a timing exception on either group.

Recorded results
----------------

Both results are measured by ``make signoff`` on the final layout: the
sustained run from the sign-off's own bench and gate-level logs, the
stall and broadcast figures with the sign-off's slow-corner extraction.
The figures below are those of route-11 and signoff-10 (commit 08ef852).
In release 1.5 (route-14, runs/route_14.rst) the stall enable reads
+1.508 ns and 0.548 ns and the frame parameters +1.290 ns and 0.568 ns.
Its first layout, route-13, failed the check on transition (0.600 ns and
0.666 ns), which the ECO and hold stages now repair (runs/eco_5.rst).

The sustained run is the bench case ``stalls`` with seed 1. It sends four
320 x 48 frames, holds ``hdr_tready`` low on a random 30% of the cycles
and commits new parameters for every frame.

=======  ====  ======  ==============  ===========  ======  ====  ========
netlist  seed  cycles  hdr_tready low  held output  pixels  lost  repeated
=======  ====  ======  ==============  ===========  ======  ====  ========
RTL      1     47,579  14,291          13,133       61,440  0     0
final    1     47,579  14,291          13,133       61,440  0     0
=======  ====  ======  ==============  ===========  ======  ====  ========

Every pixel matches the reference model bit for bit, and each frame is
processed with its own parameters from its first pixel.

No timing exception covers the stall enable or the broadcast nets, and
``scripts/report_broadcast.tcl`` fails if the constraints hold one on
either group. In route-11 it passes: the worst transition on the stall
enable is 0.416 ns, at the input of ``fanout10031``, and on the frame
parameters 0.528 ns, both under the 0.6 ns aim. (In route-9 one
stall-enable repeater drove 374.8 fF after the ECO's reroute and its load
saw 0.634 ns; the hold stage after the ECO now repairs such nets on the
ECO result's extraction.)

================  =====  =====  ==========  ===============  ==========================================
nets              nets   loads  slack (ns)  transition (ns)  worst endpoint
================  =====  =====  ==========  ===============  ==========================================
stall enable      87     260    +1.463      0.416            ``sexp_tready`` on the west edge, (0, 795) um
frame parameters  1,421  5,048  +1.281      0.528            normalizer register, (1185, 790) um
================  =====  =====  ==========  ===============  ==========================================

The stall enable starts at the east edge, and its worst path now ends at
the far side of the outline, the short stream's ``tready`` port on the
west edge. It crosses the core on the four sg13g2_buf_16 repeaters of
``advance_west``::

   Startpoint: u_out_stage/advance_west$_DFF_PN1_
   Endpoint: sexp_tready (output port clocked by clk)
        1    0.020    0.128    0.403    2.342 v u_out_stage/advance_west$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
        1    0.166    0.074    0.183    2.524 v u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_05570/X (sg13g2_buf_16)
        1    0.182    0.076    0.234    2.758 v u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_15571/X (sg13g2_buf_16)
        1    0.202    0.054    0.241    2.999 v u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_25572/X (sg13g2_buf_16)
        2    0.167    0.075    0.367    3.366 v u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_35573/X (sg13g2_buf_16)
        ...
        1    0.012    0.074    0.173    7.209 v output5563/X (sg13g2_buf_1)
                   0.074    0.001    7.210 v sexp_tready (out)
                           -4.700    8.673   output external delay
                                     1.463   slack (MET)

The worst frame-parameter path runs from ``frame_ratio[1]`` through the
normalizer's fanout buffers and arithmetic into a normalizer register,
with +1.281 ns, 15 ps less than in route-10 (+1.296 ns) because tie
nets of the spare cells were routed beside its fanout nets
(runs/spares_1.rst). The route-7 figures were +1.751 ns and 0.395 ns for the
stall enable and +1.148 ns and 0.571 ns for the frame parameters; the
route-9 figures +1.621 ns and 0.634 ns, and +1.552 ns and 0.520 ns.
