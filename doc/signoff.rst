Gila-HDR sign-off
=================

The block is judged by the installed ``signoff`` command, configured in
``signoff/gila_hdr.toml``, which includes the specification's limits in
``signoff/gila_hdr.limits.toml``. It reads the synthesized netlist, the
routed database and the GDS of the flow, extracts parasitics itself and
times both modes (``func`` and ``shift``) at the slow and the fast
corner. The project's own checks in ``scripts/own_checks.sh`` cover what
the command does not measure. ``make signoff`` rebuilds the block from a
clean checkout to GDS and runs both.

Gila-HDR has one level. It contains no hardened partition, so the
command's level checks and a flat timing run across a hierarchy do not
apply to it: the command's own timing is already flat over the whole
block.

Own checks
----------

==============================  ==================================================  ===========================
check                           what it holds                                       script
==============================  ==================================================  ===========================
scan shift                      every scan flop on one chain; a pattern shifted      ``scan_shift_sim.py``
                                through every chain returns after the chain's
                                length
reset four-state                no control output is X or Z after both resets in    ``reset_xprop_sim.py``
                                Icarus, flops starting at X
clock tree                      insertion delay at most 2.7 ns and skew at most     ``measure_clock_tree.tcl``
                                0.6 ns at the slow corner, over every register
                                and SRAM clock pin, with sign-off's extraction
clock path                      the stages of the latest sink's clock path, with    ``clock_path_breakdown.tcl``
                                wire and cell delay (a report)
SRAM read loads                 every connected ``A_DOUT`` pin drives less than      ``report_sram_loads.tcl``
                                0.064 pF, the end of the SRAM's load tables
SRAM straps (DR-8)              a Via4 on every VDD! shape of every SRAM            ``check_sram_straps.tcl``
congestion (DR-6, DR-7)         no global-route tile over 100% beside the south     ``congestion_map.tcl``
                                history bank or in column 4
floorplan                       utilization, keep-outs, pin sides, macro            ``check_floorplan.tcl``
                                orientation, chains, routing layers
stall and broadcast nets        slow-corner slack at least 0 and worst transition   ``report_broadcast.tcl``
                                at most 0.6 ns of every copy of the stall enable
                                and of the frame-parameter nets, with sign-off's
                                extraction, and no timing exception on them
sustained run                   the four-frame run on the RTL and on the final      ``sustained_run.py``
                                netlist, read from sign-off's bench and gate-level
                                logs: bit-exact, no pixel lost or repeated, each
                                frame's parameters from its first pixel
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
