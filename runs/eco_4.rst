eco-4: keeping the clock tree's wires through the ECO, on a copy of route-9
===========================================================================

route-9's clock skew (0.631 ns against 0.6 ns) and its hold misses came
from the ECO stage, which rerouted three upper west clock nets whose
pins never changed (runs/route_9.rst). eco-4 found where the wires were
lost and tried the fix on copies of route-9's routed database
(``routed.odb``, byte-identical to the one that the later release runs
build from the same flow), running the ECO and hold stages' scripts by
hand at 8 threads, one attempt after another.

Where the wires were lost
-------------------------

The database written right after the first ECO step's incremental global
routing ends, before any detailed routing, already had no wires on the
three nets, with every pin where it was:

=========================  ============================  ========================
net                        routed database               after global routing
=========================  ============================  ========================
``clk_trunk_1_net``        wires, 11 vias                no wires
``clk_tap_west_net``       wires, 10 vias                no wires
``clk_west_half_0_net``    wires, 22 vias                no wires
``clk_tap_east_net``       wires, 14 vias                wires, 14 vias
=========================  ============================  ========================

The ECO takes out only the wires of nets whose pins changed; incremental
global routing also reroutes nets that cross the grid cells that the
changes crowd, and removes the detailed wires of each net that it
reroutes. 23 of the tree's inner nets lost their wires so. The detailed
router then routed them in many pieces. The record of route-9 put this
on the detailed routing; it was global routing.

Attempts
--------

Each attempt is one change to ``flow/eco_common.tcl``:

1. Hold every clock net for detailed routing as a special net whose
   special wires copy its own: the router stopped on the nets' global
   routing guides (DRT-0218, 125 nets). The guides are now set aside with
   the wires.
2. The same with the guides set aside: the router stayed at 64 Metal2
   shorts and spacing faults from its 7th iteration on, each between a
   net to registers and a signal wire at a register pin. Stopped.
3. Nets within 1 um of a changed cell left free: 29 Metal2 spacing faults,
   again all on nets to registers (a diagnostic run of 6 iterations
   listed them). Only the inner nets are held now: 595 of 1,459.
4. Inner nets held: 0 faults after 7 iterations, then a segmentation
   fault in dbITerm::setAccessPoint while the router wrote its result.
   The database's pin access records from the last routing are now
   cleared first; a short run then wrote its result.
5. With the records cleared: the first routing ended with no fault, and
   the second, after an antenna repair, stopped with DRT-0053. A router
   run after a held run in the same session stopped with DRT-0218 as
   well: the router keeps its own copy of the design between runs in a
   session. The wires are now held once per session, through every
   antenna round.
6. Held once per session: both routings ended with no fault, but
   measuring showed the three nets' wires changed still, which led to
   the table above. The inner nets' wires are now set aside
   while incremental global routing ends and put back afterwards.
7. With that, the first step held 618 inner nets and ended with no
   fault, and the repair step stopped in legalization (DPL-0033): two
   sg13g2_buf_16 data buffers, held with the tree's buffers because of
   their size, overlapped cells that the repair had sized up. Only cells
   that drive a clock net are held now.
8. Cells that drive a clock net held: the ECO and hold stages ran to
   the end (below), but sign-off found shorts at clock wires (below).
9. A last session after the hold stage, ``flow/route_mend.tcl``, in
   which the router mends with no net held: 34 faults at its start, none
   at its end.

Result
------

The last attempt is the flow of commit c1ae6d6: the ECO (read data lines
with two antenna rounds, then a repair of 130 resized cells and 51 added
buffers) and the hold stage, each detailed routing with 618 inner clock
nets held and no router fault left. Measured with the project's
extraction (``scripts/measure_clock_tree.tcl``, the kit's OpenRCX rules
without sign-off's 1.12 scale), ``clk`` over 5,221 registers and 8
SRAMs:

==========================  ==========  ==========  ==========  ========
database                    min (ns)    mean (ns)   max (ns)    skew
==========================  ==========  ==========  ==========  ========
route-9 detailed route      1.691       1.888       2.061       0.370
route-9 after the ECO       1.949       2.201       2.536       0.587
eco-4 after the ECO         1.694       1.892       2.072       0.378
eco-4 after the hold stage  1.694       1.892       2.072       0.378
==========================  ==========  ==========  ==========  ========

The seven upper nets (``clk``, both trunk nets, both tap nets and both
half nets) keep their wires from detailed routing, with the same vias
and points (6, 10, 11, 10, 22, 14 and 25 vias). The ECO's own extraction shows setup +0.286 ns (route-9's ECO:
+0.482 ns), hold +0.114 ns (-0.110 ns), no read pin over 57.6 fF, and
the hold stage's plan found no endpoint under 0.05 ns and split one net
over 0.285 pF.

Sign-off on the held result
---------------------------

The build was then carried on with ``make signoff`` in that checkout
(final stage, views, ``signoff run --record``), which is not beside the
lock, so the lock was not compared. It was stopped during DRC, with
these groups decided::

   PASS  design, size, placement, structure, antenna, crossings, grid,
         parasitics, corners, equiv, clocks, constrained, exceptions, sdc,
         bench, coverage, power, macros, gatesim, mutants, ir, rtl
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row gila_hdr:electrical: remove the row
   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row gila_hdr:slack: remove the row
   FAIL  lvs          10 of 11 items passed
         fail shorts: 11 shorts: u_apb_regs/net9559 [...] with u_frame_params/committed_clk_region6_root_net [...]
   FAIL  routing      4 of 8 items passed
         fail rules/Metal_Spacing/Metal2: 11 [...] fail rules/Metal_Spacing/Metal4: 1 [...]
         fail rules/Short/Metal3: 12 [...]

Slack and electrical pass: they fail only on the two pending rows that
route-9 needed, which have nothing left to cover. Every routing fault
and short lies between a held clock net and a signal net. The held
copies are built from the wire's paths (``dbWirePathItr``), which give
its segments and most of its vias but not the patches (RECT entries of
the wire encoding) that the router adds for the minimum area rule; one
fault at ``clk_west_group_13_net`` lies 0.48 um from a via stack whose
patches the copy left out. The detailed router therefore saw no fault
and routed signal wires over those patches.

The mending session (attempt 9) found the 34 faults in that database
and mended them in its first iterations with every net free. The clock
did not move: ``clk`` 1.691 / 1.889 / 2.069 ns, skew 0.379 ns with the
project's extraction, and the seven upper nets keep the same vias and
points. Its report lists 36 inner clock nets whose wire encoding
changed; the upper nets among them keep their geometry counts, so the
router rewrote their encoding.

signoff-8: sign-off on the mended result
----------------------------------------

The mended database went through the final stage of commit 8bb16b4's
flow (the same files as the checkout, whose Makefile and mending script
were those of that commit), and then ``signoff run --record`` (-j 8, its
own output folder) and ``scripts/own_checks.sh``, again in the checkout
that is not beside the lock. ``runs/eco_4.png`` is its layout. Verdict::

   SIGNOFF FAIL gila_hdr (not signed off): 26 passed; failed: slack, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row gila_hdr:electrical: remove the row
   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row gila_hdr:slack: remove the row
   PASS  routing 6 of 6, lvs 11 of 11, drc 3 of 3 (2470 s), and every other group

The two failures are the pending rows of route-9, which have nothing
left to cover; both rows are now removed, with the skew and transition
rows that the own checks now pass, so ``signoff/pending`` is empty. The
lock was not compared. Power 43.75 mW, cell area 0.922 mm2 (figures in
``runs/eco_4_signoff.csv``, written by ``--record``).

Setup and hold by mode and corner (sign-off's reports):

=====  ===========  ===========  ===========
mode   corner       setup WNS    hold WNS
=====  ===========  ===========  ===========
func   slow         +0.285 ns    +0.367 ns
func   typical      +3.441 ns    +0.211 ns
func   fast         +4.574 ns    +0.114 ns
shift  slow         +31.103 ns   +0.367 ns
shift  typical      +34.586 ns   +0.211 ns
shift  fast         +36.503 ns   +0.114 ns
=====  ===========  ===========  ===========

The project's own checks, on the same database with sign-off's SPEF, all
ten pass::

   clock_tree   clk 1.756 / 1.961 / 2.162 ns (min / mean / latest), skew 0.406 ns, 5,221 registers and 8 SRAMs
                pclk 1.275 / 1.478 / 1.597 ns, skew 0.323 ns
   broadcast    stall enable 87 nets, 260 loads, slack 1.464 ns, slew 0.416 ns;
                frame parameters 1421 nets, 5048 loads, slack 1.306 ns, slew 0.528 ns
   sram_loads   384 pins, worst 0.0537 pF against 0.0576 pF
   scan_shift, reset_xprop, clock_path, sram_straps, floorplan, congestion, sustained_run: pass

Against route-9: setup +0.285 against +0.482 ns (the west registers now
see their clock about 0.5 ns earlier, which takes back skew that setup
had used), hold +0.114 against -0.110 ns, clock skew 0.406 against
0.631 ns and latest sink 2.162 against 2.661 ns with sign-off's
extraction, no capacitance pin over against one.

The fault count that stops the held routings and the mending session
(``count_route_faults``) was run on three inputs: the report of a held
routing cut after two iterations gave 2,390, the mending session's
report 0, and a missing report stopped it with an error.

Not run on eco-4: a whole ``make signoff`` from a clean clone at the
commit beside the lock; the flow's stages up to detailed routing were
not rerun (their database is route-9's, which the commit's flow rebuilds
byte for byte, shown by one clean rebuild of the route stage at 1a35c45).
