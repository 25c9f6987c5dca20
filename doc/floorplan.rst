Gila-HDR floorplan
==================

.. image:: placed.png
   :width: 100%

The floorplan follows the data flow. Long pixels enter at the west edge
and are written into six delay-line banks that stand in two rows of three
columns. The channel between the rows carries the input registers, the
long writer, the bank control, the read capture at each bank's pins and
the row muxes, and in its east half the normalizers and the window's
column sums. Column 4, at the east end, holds the two history banks at its
north and south ends and, between them, the parameter sets, the window
sums, the noise model, the ramps, the blend and the output stage against
the east edge. A strip under the south history bank carries the APB,
reset and test pins.

The picture shows the legal placement (``make picture``): cells in blue
on Metal1, the SRAM straps on Metal5 and the strip and the blocked channel
outlined at the bottom right.

Macros
------

Every bank is placed by ``flow/floorplan.tcl``, which finds the banks by
master name and takes the bank number from the instance name. Each bank
faces the channel with its pin edge, because all pins of these SRAMs lie
on one edge.

===================  ================  =====================================  ===========
bank                 size (um)         place                                  orientation
===================  ================  =====================================  ===========
delay line 0, 1, 2   784.48 x 626.70   north row, columns 1 to 3, flush       R0
delay line 3, 4, 5   784.48 x 626.70   south row, columns 1 to 3, flush       MX
short history 0      784.48 x 336.46   column 4, flush with the north edge    R0
short history 1      784.48 x 336.46   column 4, 80 um above the south edge   MX
===================  ================  =====================================  ===========

Banks K and K+3 of the delay line share a column. A halo of 20 um is kept
around every macro: the rows are cut there, so no cell is placed in it.

Outline
-------

Utilization is the standard-cell area of the synthesized scan netlist
over the core area that is left after the macros and their halos. The
outline is sized to 52% by that measure and is fixed at RTL freeze.

The width follows from the macro columns. From the west, the core holds a
15.36 um gap for the clock wire, three banks with two gaps of 20.16 um,
the routing channel beside the south history bank, column 4 and a
15.36 um gap at the east edge. With a core of 6,810 sites (3,268.80 um),
the channel comes out at 59.84 um, above its minimum of 50 um.

The height then sets the free area. Every added micron of height widens
the band between the macro rows across the whole core, so the free area
grows by the core width per micron:

   free(H) = 1,409,722 um2 + 3,268.80 um x (H - 1,576.26 um)

At NOISE_SEGMENTS = 8 the scan netlist, with its ties and port buffers,
has 730,872 um2 of cells. 52% asks for 1,405,523 um2 of free area, so H is
1,574.98 um, which rounds up to 417 rows of 3.78 um.

==========================  ========================================
item                        value
==========================  ========================================
core                        3,268.80 x 1,576.26 um (417 rows), 2.07:1
die                         3,288.96 x 1,598.94 um
core margin                 10.08 um east and west, 11.34 um north and south
macro area                  3.478 mm2
free core area              1.410 mm2
utilization                 51.8% (own figure), 82.6% (cells and macros over the core)
==========================  ========================================

When the RTL changes size, ``scripts/measure_utilization.tcl`` prints the
core height that gives 52%. You then change ``DIE_AREA`` and
``CORE_AREA`` in ``flow/config.mk`` by whole rows.

Regions
-------

The channel between the rows is 282.86 um tall between the halos. Column
4 has 783.34 um between its halos. The strip has 60 um of rows under the
south history bank, and a fence region keeps every cell out of it except
the port buffers of the south pins. The parameter registers therefore
stay north of that bank, and the 59.84 um channel beside it is blocked
for cells so that the APB and test wires can pass north.

Before legalization, every cell that global placement or fanout repair
left in the strip is lifted above the south history bank, and every cell
over a bank is moved to the bank's side facing the channel. The banks are
cleared the same way before each legalization after global routing.
Repair places its buffers on the straight line between driver and loads,
and one deep inside a bank lies beyond the legalizer's search window of
100 rows (DPL-0036 in route-17's first two builds, on a ``scan_in``
buffer inside delay-line bank 5 at placement and on four wire buffers at
global routing).

The slot beside the north history bank, between column 3's north bank
and the history bank, is blocked for cells as well, from 20 um below the
history bank to the core's north edge. Its rows are only 19.84 um wide
between the halos and 356 um deep. In route-16's first build the placer
had put 182 cells of column 4 there (stray registers, tie cells and
repair buffers), and the spare plan then found no place for a spare
register within 200 um of five of them: the slot's only free runs wide
enough lay at its two ends, 200.4 to 203.8 um away. Blocked, the slot
holds no logic that needs a spare. The abstract is the same with and
without the blockage (``write_abstract_lef`` on route-15's final
database), and the floorplan check fails on any cell in the slot
(143 in that build's placement).

============  ==================  ==================  ===============  =================
region        free area (mm2)     cell area (mm2)     density          density
                                  (release 1.6)       (release 1.6)    (release 1.5)
============  ==================  ==================  ===============  =================
channel       0.700               0.464               66.3%, open      64.6%
column 4      0.626               0.390               62.3%            61.8%
strip         0.048               0.0008              1.7%             1.7%
============  ==================  ==================  ===============  =================

The cell areas are those of the legal placement, including the buffers
that fanout and setup repair add (``scripts/check_floorplan.tcl`` in the
CI flow of each release commit). Each region should stay under about
65%. Release 1.6 misses that in the channel, and the item stands open in
signoff/pending. The placer already spreads the cells at a uniform 63%
of the free area (it raises the configured 60% itself), and the channel
and column 4 together hold 64.4%, so the bound can only be kept by
taking logic out of the channel, not by a placer setting. The check
prints a listed miss as open and fails on an unlisted one.

A second fence holds the committed, spare and frame parameter sets in a
band of column 4 during placement, sized for their cells at 45% density
(804.5 x 192.4 um). It keeps the three gated branches of the clock tree
short, see Clock tree below.

Tie cells
---------

The stock floorplan step gives each tie input its own tie cell and only
then removes synthesis's buffers, so a tie cell that drove a buffer is
left driving all of that buffer's loads. Route-15 had 46 such tie cells
with two to four loads up to 2.4 mm apart, named after a removed buffer
in another unit, and the router took one of them (``net995``, 775 um)
north out of the core, which raised the abstract's obstruction
rectangles. The floorplan hook therefore runs ``repair_tie_fanout`` again
after the buffer removal and before the fences are drawn
(``flow/tie_fanout.tcl``), and then stops the flow with FLW-942 if any
tie cell drives other than exactly one pin. On route-15's floorplan
database the check fails (46 of 5,430 tie cells) and, after the repair,
passes with 5,493 tie cells. Each new tie cell takes its load's name, so
it is fenced with its load and the placer puts it beside it.

Pins
----

==========================  =====  ====================================================
interface                   edge   stretch
==========================  =====  ====================================================
long exposure (lexp_*)      west   upper half of the channel
short exposure (sexp_*)     west   lower half of the channel
merged output (hdr_*)       east   column 4, between the history banks
APB, resets, test, scan     south  strip, under the south history bank
clk                         west   15 um above the core's south edge
==========================  =====  ====================================================

Signal pins are on Metal2 (south) and Metal3 (west and east), spread
evenly over their stretch on the cells' track grid. The clock enters at
the southwest corner and runs north through the 15.36 um gap to the
channel.

Power grid
----------

TopMetal1 stripes, 3.2 um wide, run north-south every 37.8 um, VDD and VSS
in turn, and are the block's supply pins. The cell rails on Metal1 join
them directly. Metal5 is used for power only over the SRAMs, where it
crosses their upright Metal4 pins VDD!, VDDARRAY! and VSS! (VDDARRAY!
joins VDD). TopMetal2 is left to the chip.

Each SRAM's VDD! stubs reach only 38.825 um in from the pin edge. The
grid script reads that band from the LEF pin shapes and places, for each
instance, 6 um Metal5 straps every 60 um with one VDD strap across the
middle of the band (19.41 um from the pin edge, at the bottom for R0 and
at the top for MX). The VSS straps fall 30 um away, clear of the band.
The floorplan check requires a Via4 on every stub of every SRAM.

Scan
----

Every register is swapped for its scan twin (sg13g2_sdfrbp_1 or
sg13g2_sdfrbpq_1) before the grid is built, and its scan enable is tied
to ``scan_en``. After global placement the chains are stitched by
location: chain 0 holds the 519 ``pclk`` flops and chains 1 to 7 the
``clk`` flops in strips of equal count from west to east. Each chain runs
north through the west half of its strip and back south through the east
half, in 20 um bands of alternating direction. A synchronizer flop never
ends a chain. ``scan_in`` gets a buffer in the strip, and the RTL's
constant on ``scan_out`` is replaced by an AND gate of the last flop and
``scan_en``, so every scan output is 0 outside shift even where the last
flop holds no reset value.

Clock tree
----------

.. image:: clock_tree.png
   :width: 100%

Both clock trees are placed by ``flow/clock_tree.tcl`` before the tree
builder runs, and the tree builder is left nothing to build. The picture
(``make tree-picture``) draws every driver-to-load connection of the
tree as a straight line, coloured by its stage from the port. The
registers' own wires are left out. The specification gives the
structure and its stage budget. This section gives how the script finds
and places each level.

The core clock enters at the southwest corner and runs north through the
15.36 um gap to the channel's southwest corner. That port wire, about
640 um long and driven by the chip's own buffer, is routed at double
width on Metal4 and Metal5, because no rows are left beside the bank for
a repeater. The script then works from the registers up:

1. Every clock gate on ``clk`` gets a root buffer on its own position.
   Its registers are cut by count along the longer side of their extent
   into groups of at most 8, and each group gets a leaf buffer at its
   middle, driven by the root.
2. The ungated registers are grouped as the gate copies are (at most
   300 um across, or 600 um for fewer than 16, and 64 registers) and get
   the same root and leaves, behind an sg13g2_buf_1 feed in the gate's
   place.
3. Each SRAM gets an sg13g2_buf_2 and two sg13g2_buf_4 in a row, 22 um
   in front of the middle of its clock pin.
4. The tap stands at the middle of the branch inputs (gates, feeds and
   SRAM buffers) on the channel's centre line. The branches on each side
   of it are cut by count into groups of at most 8, the groups into
   regions of at most 4, and the regions into halves of at most 4. Each
   driver stands at the middle of its loads.
5. Two sg13g2_buf_16 at the tap, one for each side, drive the halves.
   The trunk runs from the channel's southwest corner to the tap in steps
   of at most 850 um, which gives two buffers. Halves and regions are
   sg13g2_buf_16, groups sg13g2_buf_8.
6. Once every driver stands, the roots and leaves, which start as
   sg13g2_buf_2, are sized up one step at a time (sg13g2_buf_4, 8, 16)
   while the slew at their loads on the placement estimate exceeds
   ``CLOCK_SLEW_LIMIT`` (0.17 ns at the slow corner), leaves first.

The script stops if any new clock net has more than 8 loads or if the
port still drives anything but the first trunk buffer. The APB clock is
built the same way from a feed at the middle of its four branches in
column 4. A branch of more than 64 registers gets middle levels of up to
4 loads between root and leaves, and every branch of the clock the same
number: the shadow set's gate clocks 471 registers, so every ``pclk``
branch has two. The trunk, tap, half and region nets and the upper nets
of such a branch are routed at twice the spacing on Metal4 and Metal5
(the ``clock_upper`` rule), because their coupling to the read data
lines took two of them over 0.3 pF in route-8.

Every new cell is legalized once and then held in place (``FIRM``), and
every clock gate too. After the timing repair of the clock-tree stage,
``flow/cts_repair.tcl`` marks every buffer that drives a clock net as do
not touch. Resizing, buffer removal and the ECO skip such a cell, so no
later step changes a delay that the tree's balance depends on. The
clock gates are only held in place, because the kit has one size of
them and a marked gate would keep repair from buffering its enable.
Global routing keeps every clock net on Metal4 and Metal5.

The tree is built on the placement, and the repair that follows can
pull a leaf's registers apart, so a leaf net can reach well over 1 mm of
wire once routed, and its far registers then see a slow clock edge. The
leaf stage after the spares (``flow/clock_leaves.tcl``, ``make leaves``)
splits every leaf net to registers with more than 1,000 um of routed
wire (``LEAF_WIRE_LIMIT`` in the Makefile). It parts the leaf's
registers into two groups by position and drives the group farther
from the leaf buffer from a new sg13g2_buf_8 (``LEAF_SPLIT_CELL``) on
the leaf buffer's input net, so the registers stay at the leaf's level
of the tree. The new buffer is named after the leaf with ``_split``.
Only the new buffer is legalized, the changed nets are routed with the
tree's inner wires held, and ``flow/leaf_mend.tcl`` then checks the
routing with nothing held, as after the spares.

The gate copies come from placement (``flow/placement_structure.tcl``).
Before fanout repair, each clock gate whose registers span more than
300 um, or that clocks more than 64 registers, is copied, one copy for
each group, with the same enable, test enable and clock, and each gate
is moved to the middle of its registers. The 40 gates of ``clk`` become
238. Because the copies exist before fanout repair, the enables and the
scan enable are buffered for every copy. The committed, spare and frame
parameter sets are fenced in a band across column 4
(``flow/floorplan.tcl``) during placement, as the specification places
them, and the fence is lifted once the cells are placed.

The earlier trees, from the tree builder below a placed trunk, reached
3.011 ns after routing (route-7). Their breakdowns and the reasons for
this structure are in the run records of clock-bd, clock-bd2 and cts-7
to cts-22, and this tree's own figures in the record of cts-23.

``scripts/measure_clock_tree.tcl`` measures insertion delay and skew at
the slow corner over every register and SRAM clock pin. The
specification's limits are 2.7 ns and 0.6 ns.
``scripts/clock_path_breakdown.tcl`` with ``REGIONS=1`` lists the stages
to the latest sink of each region and to every SRAM clock pin.

Running the flow
----------------

You run every stage from the repository root. A stage reruns only when
the content of its inputs changes.

====================================  =================================================
command                               result
====================================  =================================================
``make synth``                        ``build/flow/synth.v``
``make floorplan``                    ``build/flow/floorplan.odb`` (macros, pins, scan swap, grid)
``make place``                        ``build/flow/placed.odb`` (stitched, legal, setup repaired)
``make check``                        ``scripts/check_floorplan.tcl`` on the placed block
``make utilization``                  own and tool utilization, and the height for 52%
``make cts``, ``grt``, ``route``      clock tree, global routing, detailed routing
``make eco``                          the ECO on the routed database (read data lines, then repair)
``make hold``                         hold repair on the ECO result, the final stage's input
``make final``                        ``6_final.odb``, ``6_final.gds`` and the netlist
``make views``                        hand-off views in ``build/flow/views``
``make signoff``                      everything above, the sign-off command and the own checks
``make picture``                      ``doc/placed.png``
``scripts/ci_flow.sh``                the flow, every check and the early sign-off
====================================  =================================================

Each stage keeps its database in ``build/flow/results/ihp-sg13g2/gila_hdr/base``.
The SRAM Liberty views are read from run-time copies in ``build/flow/lib``,
because the kit states A_DOUT's maximum capacitance in farads under a pF
unit, which stops fanout repair.

Placed timing
-------------

After setup repair at placement, the functional mode meets setup at the
slow corner with 5% derates, 0.35 ns uncertainty, placement parasitics
and ideal clocks: WNS +0.054 ns, TNS 0, hold WNS +0.009 ns. The shift
mode has 30 ns of setup slack. ``scripts/check_constraints.tcl`` reports
these figures for each mode.

After routing
-------------

Global routing finishes with no overflow (route-2: 41.8% of the
resources used). The congestion map (``scripts/congestion_map.tcl``)
shows no tile over its capacity beside the south history bank or in
column 4; runs/route_1.rst gives the figures by region. Detailed routing
ends with no violation and no antenna violation, and the static IR drop
reads 0.09% of the supply in signoff-1.

ECO on the routed database
--------------------------

The placer keeps the read registers of the outer banks next to the row
muxes in the channel's west half, up to 1.85 mm from their SRAM pins,
and repair drives those nets through weak repeaters. The ECO stage runs
in two steps on the routed database, each in its own session.

``flow/eco.tcl`` builds the read data lines. Every read data net whose
register lies more than 300 um from its pin gets its repeaters sized up
to ``sg13g2_buf_8`` and spaced evenly from just outside the macro halo in
front of the pin toward the register. The cells keep their names and
only move or change size, because deleting cells under incremental
global routing crashes the router. Every net whose pins moved is routed
again and antennas are repaired. On route-5 this step met every
delay-line read (eco-1, runs/eco_1.rst).

``flow/eco_repair.tcl`` then extracts the routed lines and repairs what
the extraction shows. The extraction uses the kit's rules with each cut
layer's resistance from the technology LEF, and the slow corner reads
the capacitance times 1.12, as the hand-off views do, so its figures
match sign-off's. The step sizes up every buffer on a path with less
than ``SETUP_SLACK_MARGIN`` (0.3 ns) of setup slack to ``sg13g2_buf_8``,
sizes up the driver of every pin over 95% of its transition limit, and
splits every net over
95% of the 0.3 pF design limit by moving its farther half of loads to a
new ``sg13g2_buf_8`` at their centre. An SRAM read pin that drives more
than 52 fF gets a ``sg13g2_buf_8`` just outside the halo in front of it,
which drives every load of the pin. The read pins are measured directly,
because the timer ignores a capacitance limit set on an instance pin.
Sign-off must see 57.6 fF or less, and the reroute that follows the plan
added up to 4.5 fF to a read net on route-7. A driver with no stronger size gets
the same split if its path keeps 0.3 ns of slack. A clock net is never
split, and no clock tree buffer is resized: the tree's buffers are
marked do not touch after the clock-tree stage, and the plan leaves out
every marked cell that a path or a violator names. A clock net over a
limit is reported and left to sign-off. Tie cells are reported and left
alone. A cell sized up for its output loads its own input net more, so
every size chosen is swapped in place on the extracted wires and the
transition violators are read again, for up to four rounds, until a
round names no new driver; a driver still over the limit at its new size
gets the split as well. Split buffers are not tried, since their wires
do not exist yet. Until release 1.5 the margin was 0.1 ns and sizes were
chosen in one round, which left 23 pins over 0.6 ns after the ECO on
route-13 (an ``sg13g2_inv_1`` sized to ``sg13g2_inv_8`` loaded its input
net to 0.67 ns) and the short-history enable at +0.022 ns, the worst
setup slack at sign-off. The clock tree's cells
and every cell on an SRAM pin's net are held in place while the changed
cells are legalized. Only the changed nets
are routed again, the rows are filled, and the stage ends with the
extracted slack, slew, capacitance and the largest read pin loads.

In route-9 the ECO rerouted the trunk's last net, the west tap's net
and the west half's net in many pieces (11 to 25, 10 to 28 and 22 to 63
vias) and nearly doubled the first two's capacitance, though none of
their pins had changed. Incremental global routing took their wires: it
reroutes nets beyond the changed ones where the changes crowd its grid,
and removes the detailed wires of each net that it reroutes. The
detailed router then routed them again. Two measures keep the clock
tree's inner nets, those whose loads are all buffers, inverters or clock
gates, as they are (``flow/eco_common.tcl``). Their wires are set aside
while incremental global routing ends and put back afterwards
(``set_aside_clock_wires``), and every detailed routing of the ECO and
hold stages holds them (``hold_clock_wires``), since the detailed router
also moves wires near a change whatever their wire type or do-not-touch
mark. For the latter, each inner net lends its wires
to itself as special wires, which the router treats as fixed shapes, is
marked special so that the router leaves it alone, and has its own wires
and global routing guides set aside and put back unchanged afterwards.
Shapes of a net with a non-default spacing are widened by the extra
spacing, so new wires keep it. The nets that clock registers and SRAMs
stay free, since held they left 29 Metal2 spacing faults at register
pins that the router could not mend. The router keeps its own copy of
the design from its first run in a session and follows later changes
only in part (a net that was special in one run and regular in the next
stopped it with DRT-0053 and DRT-0218), so the wires are held once,
before a session's first detailed routing, through every antenna round,
and released after the last. Each run is cut at ten iterations, and a
fault left stops the stage. Before the first run, the pin access records
that the database keeps from the last detailed routing are cleared
(``clear_pin_access``): the router loads them, skips the pins of special
nets, and otherwise stopped with a segmentation fault while writing its
result. The held copies hold each wire's segments and vias but not the
small patches that the router adds for the minimum area rule, so the
router can route a signal wire over one of them (34 such faults in
eco-4). The hold stage therefore ends with one more session
(``flow/route_mend.tcl``) that loads the result afresh, lets the router
mend every fault with no net held, reports the inner clock nets whose
wire encoding changed, and stops on any fault left. On eco-4 it mended
all 34 and the clock figures did not move (runs/eco_4.rst). The release
runs route-10 and route-11 built the same routed, ECO and hold databases
byte for byte and read 2.159 ns latest and 0.407 ns of skew with
sign-off's extraction (runs/route_10.rst, runs/route_11.rst).

Both steps start incremental global routing from the guides that the
database keeps for every net, written to a file, because the routing
stage's own guide file misses the nets that repair made after writing
it, and a changed net without guides would be left unrouted. The
incremental search stops (GRT-0183, heap underflow during 3D maze
routing) on a changed net whose pins lie on both sides of a history
bank, such as a ``prdata`` port buffer's net or its split. The session
then routes every net globally. The detailed wires already in place stay,
and only the changed nets are routed again in detail. The stopped search
leaves its database callback in place, which marks every net that the
detailed router writes as changed, and a diode round in that session
would route the whole design again. The diode rounds therefore run on
the session's result in a new session (``flow/antenna_rounds.tcl``),
which every stage that routes changes starts when the search stopped. The plan is
made in a session of its own because the extraction rewrites the routed
wires into a form that the detailed router rejects. Each step stops if
any net is left without wires. On route-7 the stage took 68 minutes at 8
threads (runs/route_7.rst).

Hold repair after the ECO
-------------------------

Hold is repaired at global routing on estimated wires only. After
detailed routing, the west half of the clock tree (``clk_tap_west``,
``clk_west_half_0``, long nets with twice the spacing) is slower than the
east half, so registers fed across the tap see more skew than that repair
saw. The hold stage (``make hold``) repairs what the extraction of the
ECO result shows, in the same two sessions as the ECO's repair.

``flow/hold_plan.tcl`` extracts the ECO result as ``flow/eco_repair.tcl``
does and plans four kinds of change:

- Every buffer of size 1, 2 or 4 on a path that misses setup takes
  ``sg13g2_buf_8``, as in the ECO plan.
- Every net over 0.285 pF, the ECO plan's margin under the 0.3 pF design
  limit, and every SRAM read pin over its 64 fF limit, has its farther
  half of loads moved to a new ``sg13g2_buf_8``. The last repeater of a
  stall enable line is marked do not touch, but its output net is not,
  so that net can be split. Clock nets are left to sign-off.
- Every endpoint with less than 0.05 ns of hold slack at either corner
  gets a delay cell in front of its pin. The candidates are tried in
  place in this order, and the first that meets the margin at both
  corners is kept, unless it takes the endpoint's setup slack under
  ``SETUP_SLACK_MARGIN``: ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``,
  ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``. An endpoint on a
  cell marked do not touch, or on a port, is reported and left.
- Every net still over 0.57 ns of transition, 95% of the flow's 0.6 ns
  aim, has its farther half of loads moved to a new ``sg13g2_buf_8``, or
  a buffer halfway to a single load, if its path keeps 0.3 ns of setup
  slack. Otherwise its driver takes the next stronger size, which adds no
  stage. These are planned after the delay cells, so the hold search
  runs on the extracted wires alone, and a net that feeds a delay cell on
  trial is left. Clock nets, held nets, tie cells and ports are left to
  sign-off, and the own check ``broadcast`` judges the stall enable and
  the frame parameters on the final layout.

The margin is small because this extraction reads the same as
sign-off's, so it only covers the reroute of the changed nets.
``flow/hold_repair.tcl`` inserts the planned cells, sizes the planned
drivers, legalizes them while every other cell is held in place, routes
the changed nets again and fills the rows. It stops if any net is left
without wires. The new nets are named apart from the new cells
(``hold_delay_net_`` and ``hold_delay_`` with a number), because the
timer reads the internal SPEF nodes of a net that shares a cell's name
as that cell's pins and leaves the net's loads unannotated. The plan is
written to ``5_7_hold_plan.tcl`` in the results folder.

The mending session then extracts its result and lists in
``hold_misses.rpt`` every setup or hold miss, every pin over its
capacitance limit and every driver whose loads lack parasitics, with the
pin and its figure, and every pin over the 0.6 ns transition aim. While
that list is not empty, the stage plans and repairs again from the
mended result, for up to three rounds (``HOLD_ROUNDS`` in the Makefile),
and it ends early when a round's plan changes nothing. The stage keeps
the last round's result. A miss that the last round leaves is printed and
stays in ``build/flow/hold_misses.rpt``, the later stages and sign-off
run on that result, and ``make signoff`` then fails after its checks
with the list.

Spare cells
-----------

.. image:: spares.png
   :width: 100%

The specification's Spare cells section gives the group, the distance
rule and the clocking. The picture (``scripts/spare_picture.py`` on the
cell dump of ``scripts/unit_cells.tcl``) shows the spare cells of
route-11 in red, drawn 8 um larger than they are, and each group's
200 um reach around its centre. ``make spares`` adds the groups to the hold
stage's layout as a stage of its own, and ``make final`` starts from its
result. The stage reruns only when the hold stage's database, its
scripts or the flow settings change in content.

``flow/spare_plan.py`` reads the hold stage's database and plans every
cell. It bins the logic cells' centres on a 10 um grid and chooses group
centres by greedy cover with a radius 20 um under the 200 um rule
(``SPARE_DISTANCE`` in ``flow/config.mk``). A centre must have free fill
area for a group within 25 um and, within the same 25 um, a run of fill
cells that holds the widest cell, the spare register. Each group's
cells, widest first, then go into the run of fill cells nearest its
centre that fits them. The search widens its band of rows until the
nearest run it has found lies within the band, up to the whole core, and
a cell placed over 240 um from its group's centre is reported. The plan
then measures every logic cell's distance to the nearest cell of each
kind, works the candidate centres out again from the fill runs left, and
adds groups where a kind lies beyond 200 um, for up to ten rounds.

Where no candidate centre can reach the cells left, the plan opens room
for a new group's two registers by shifting combinational cells off the
clock tree along their row. Up to four neighbouring cells move together
to one end of a window of fill runs and cells, so that the runs join
into one run long enough for a register. The plan picks the window that
brings the most of the cells that no spare register covers within
200 um, or, when every register is near enough, the most of the cells
that other kinds leave uncovered, and then the smallest total shift.
The group's other cells take the nearest runs that fit them. Registers,
clock tree cells, antenna diodes and do-not-touch cells never move, a
cell moves at most once, and a run opened for one register is never
joined into another. In route-21 the plan needed six rounds and moved
32 cells by up to 15.36 um.
The plan is written to ``5_10_spare_plan.tcl`` in the results folder.

``flow/spares.tcl`` takes out the fill cells under the planned cells,
applies the planned shifts, places the spare and tie cells, and fills
the rest of each emptied run with new fill cells (``FILLER_spare_`` and
a number). It joins the spare inputs to their tie cells and marks the
new cells and tie nets do not touch, so that no later repair removes a
cell whose output drives nothing. The tie nets and the nets of the
shifted cells are routed with the clock tree's inner wires held, as in
the ECO and hold stages. All fill cells are set aside while the router
runs and put back under their own names and places, and the stage stops
if any cell of the hold stage other than the planned shifts has moved,
changed or gone. ``flow/spare_mend.tcl`` then loads the result in a
session with nothing held, lets the router mend any fault left against
the held wires' patches, and lists every net whose wires it changed.

The router also reroutes signal nets near a new pin where the tie nets
need their tracks, so more nets are rerouted than were added. The stage
logs give the counts for each run.

Release 1.4's change
--------------------

.. image:: metal_eco.png
   :width: 100%

Release 1.4 uses seven of the spares and moves no cell (specification,
Spare cells). The picture (``scripts/eco_picture.py`` on route-12's
final database) shows the patched area: the used spares in purple with
their names, the other spares of their groups in orange, the 24 nets
that the change routed again in the kit's layer colours, the new nets
with a light halo, and every other cell and wire faint. The flag
register and its gates sit in g02 beside the status registers, the
select of bit 9 in g62 next to the read data's wire from the north, and
the ``ID`` bit's gates in g17 and g63 beside ``prdata[0]``.
``doc/metal_eco_block.png`` marks the same area on the whole block.
