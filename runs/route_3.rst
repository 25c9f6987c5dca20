route-3: the first run of the new clock and placement structure
================================================================

route-3 is ``make signoff`` from a fresh clone of commit a671912, the
first commit with every flow change of this round: buffer chains taken
out after each repair, clock gates copied before fanout repair, read
registers moved in front of their SRAM pins, stall-enable copies with
repeater lines, root buffers at the clock gates, the SRAM clock trim and
a capacitance repair after global routing. Three earlier starts of the
same run stopped before the tree and are part of this record, because
each found a fault in a hook:

=====================  ==================================================  ==============================
start                  stopped at                                          fix (commit)
=====================  ==================================================  ==============================
3df2bc4                global placement, GPL-0307 divergence in the read    bands dropped, registers
                       register bands (fences 40 um deep)                   moved after placement (296d4bf)
9727eff                fanout repair, RSZ-3006 on the west copy's net       scan flop left behind the
                       (a held repeater and the next scan flop)             line (6d35d8b)
6d35d8b                after the tree: sexp_tready -0.29 ns, the repeater   line built from the register
                       line doubled back across the core                    outward (a3900df)
a3900df                CI's floorplan check: 20 repeater supply pins        global_connect before the
                       unconnected                                          repeaters are held (a671912)
=====================  ==================================================  ==============================

Tree and repair
---------------

After the tree and its repair the flow's estimate read setup +0.37 ns
and hold +0.15 ns (the margins), with no buffer chain left to remove.
The trim took one or two of six to eight delay buffers off each SRAM
clock::

   Clock padding: u_short_history/gen_bank\[1\].u_sram/u_macro at 2.866 ns, 2 of 6 delay buffers taken out
   Clock fanout: 27 nets split with 54 buffers
   worst slack max 0.37
   worst slack min 0.15

Global routing did not converge
-------------------------------

Global routing ran three rounds of 30 extra iterations without removing
the overflow, and the router began to drop the tree's non-default rules
one net at a time to make room::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_182_clk

The congestion reports put the remaining violations in the channel
between banks 1 and 4 (x 800 to 1,200 um, y 600 to 900 um), 5,821
violations after five iterations and 879 to 6,825 later, oscillating.
route-2 and signoff-3 converged after seven iterations. The same had
happened on a trial of these hooks on the old RTL, where the read
registers had been moved into the single row at each pin edge; spreading
them over four rows did not cure it. The run was stopped during the
third round.

Diagnosis and what followed
---------------------------

Two changes of this round add wiring in the channel. Every clock gate
now has a root buffer, and the tree builder gives the root nets of each
branch double spacing by default, so about 250 more double-spaced clock
nets appeared on Metal4 and Metal5, the only layers clock nets may use;
the router's own remedy was to drop those rules. And the read registers
now sit at the banks, so their outputs, not the read data, run along the
channel to the row multiplexers. Two runs followed from commit ed852cc,
side by side: route-4 builds the tree without the default rule
(``-apply_ndr none``), and route-5 does the same and also leaves the
read registers where the placer puts them.

What was not checked: the figures after global routing, since the stage
did not end.
