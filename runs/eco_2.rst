eco-2: repair planned from the extracted read data lines
========================================================

eco-2 runs the repair step of the ECO stage (``flow/eco_plan.tcl`` and
``flow/eco_repair.tcl``, commit 1903285 without the SRAM net hold) on the
database that eco-1 wrote, with route-5's global routes. It was run by
hand at 6 threads to judge the step before a full run. Only the step's
own extraction was read, and no sign-off group was run on it.

Cause
-----

eco-1 left a -0.183 ns miss on the history enable, an SRAM data input at
1.057 ns and five pins over their capacitance limit. Its own extraction
at typical RC had reported +0.277 ns on the same database, so the ECO
could not see what it had to fix. The platform's RC settings leave a
tenth of the kit's via resistance in the database (Via1 2 ohm against
20), and the enable's chain of twenty-five ``sg13g2_buf_2`` repeaters
crosses many vias. With each cut layer's technology LEF resistance and
the capacitance times 1.12 for the slow corner, as the hand-off views
extract, the step's figures match sign-off's::

   Extracted LIBRARY with the kit's via resistance, capacitance times 1.12 slow and 0.88 fast
   worst slack max -0.183

Two tool limits set the structure of the step. The extraction rewrites
every routed wire into its own segment order, after which the detailed
router rejects 65 nets::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3288.48, 1144.08) end=(3276.48, 1144.5), layer Metal3 on net hdr_tdata[39]

so the repairs are chosen in one session (the plan, written to
``5_5_eco_plan.tcl``) and applied in another that never extracts before
routing. The resizer also rejects a buffer insertion after database size
changes under incremental global routing (``EST-0104 inconsistent
parasitics state``), so the buffers are inserted before the sizing.

Fix
---

The plan sizes up to ``sg13g2_buf_8`` every buffer on the 3 paths with
less than 0.1 ns of setup slack (40 cells, the enable's chain among
them), sizes up the driver of every pin over 0.57 ns (95 cells), and
adds a ``sg13g2_buf_8`` in front of the far loads of 21 nets whose driver
has no stronger size and of 6 nets over 95% of their capacitance limit.
Tie cells and the clock root, at 0.30 pF, are reported and left alone::

   Plan: 135 cells to size up, 27 buffers to add
   Repair: 2352 nets to route again
   [INFO ANT-0002] Found 17 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.

The step took 39 minutes, two of its antenna rounds routing again.

Results
-------

=========================================  ===================  ===================
figure (step's extraction, slow corner)    eco-1                eco-2
=========================================  ===================  ===================
setup WNS, func                            -0.183 ns (1)        +0.244 ns
hold WNS (fast)                            +0.069 ns            +0.068 ns
pins over the 0.3 pF design limit          5                    0
SRAM read pins over 64 fF                  1                    1
pins over the flow's 0.6 ns transition     254                  16
router violations, antenna violations      0, 0                 0, 0
=========================================  ===================  ===================

The read pin over 64 fF is a different one (bank 1 ``A_DOUT[17]``): it
was under 58 fF in the plan and rose when legalizing moved its register
aside for a sized-up neighbour and its net was routed again. The
committed step therefore holds every cell on an SRAM pin's net in place
unless the plan changes it. Of the 16 pins over 0.6 ns, two are tie
cell nets and the rest lie under 0.77 ns; sign-off judges slew against
the Liberty limits only.

eco-2 also left the net of one resized driver without wires, which its
report did not show (run record eco-3). Not checked: sign-off was not
run on eco-2, and the hold of the SRAM
nets' cells was tried only as far as legal placement (4,784 cells held,
largest move 61.9 um).
