route-16 and signoff-15: release 1.6 from one clean build
=========================================================

Route-16 is the layout of release 1.6, built by one uninterrupted
``make signoff`` in a fresh clone of e92b8ba beside the lock folder, with
an empty build folder. It carries the function, RTL and constraints of
route-15 (runs/route_15.rst). Two flow changes stand between them, both
found by a first build of the same kind at b7b7913 that stopped in the
spare stage.

Tie cells
---------

Route-15's abstract failed the own check ``abstract``: its obstruction
rectangles reached y = 1592.365 um instead of 1588.23 um. The wire that
set them was the tie net ``net995``, which the ECO stage rerouted north
out of the core. Tracing the tie cells through route-15's stages
(results of each stage read in OpenROAD) showed the cause:

- the stock floorplan step gives every tie input its own tie cell
  (1,354 tie-low and 4,076 tie-high cells) and then removes synthesis's
  buffers (``REMOVE_ABC_BUFFERS = 1``);
- a tie cell that drove one of those buffers is then left driving all of
  the buffer's loads: 46 of the 5,430 tie cells had two to four loads,
  up to 2.4 mm apart, and each kept the name of the removed buffer, so
  the two in ``u_frame_params`` were fenced with the parameter sets while
  their loads sat in ``u_stream_long`` at the west edge;
- ``net995`` ran from a tie-low cell at (815, 813) um to two motion
  registers, one 779 um east.

The floorplan hook now runs ``repair_tie_fanout`` again after the buffer
removal and stops the flow with FLW-942 if any tie cell drives other than
exactly one pin (``flow/tie_fanout.tcl``). On route-15's floorplan
database the check fails, and after the repair it passes:

::

   Tie fanout: u_normalize/_17838__1007 drives 2 pins on net1006
   [ERROR FLW-0942] Tie fanout: 46 of 5430 tie cells do not drive exactly one pin

   [INFO RSZ-0042] Inserted 1415 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 4078 tie sg13g2_tiehi instances.
   Tie fanout: each of 5493 tie cells drives one pin

The first build with this change (b7b7913) ran through the hold stage:
no tie cell had more than one load, and no signal wire of the routed
database reached above the core (read from the wires of ``routed.odb``).

The slot beside the north history bank
--------------------------------------

That first build stopped in the spare plan:

::

   Spare plan: 59637 logic cells, 67637 fill cells, 8 macros
   Spare plan: group area 255.8 um2, widest cell 16.8 um, 8466 candidate centres of 51666 bins
   Spare plan: no room for spare_g39_dff1 near (2435.1, 1566.3)

Group 39 covers the slot between column 3's north bank and the north
history bank. Its rows are 19.84 um wide between the halos and 356 um
deep, and the placer had put 182 cells of column 4 there. The group's
second register found no free run of 16.8 um within the search band's
limit of 240 um. Three changes to the plan were tried on that build's
hold database (``flow/spare_plan.py`` run by hand, not committed):

- keeping the free area and the register places up to date as each
  group takes its cells, with room for both registers: 98 bins stayed
  uncovered after ten rounds;
- the same with room for one register: five cells stayed 200.4 to
  203.8 um from the nearest spare register;
- the committed plan with its search widened to the whole core, and
  then with a group's second register moved to cover those cells: the
  same five cells, since no free run lay within 200 um of all of them.

The slot's only free runs wide enough for the register lay at its two
ends, at y = 1194.48 um and y = 1583.82 um, and the five cells sat
between them at y = 1374 to 1393 um. The plan could not meet the rule
there on any layout of that placement. The slot is now a placement
blockage from 20 um below the history bank to the core's north edge
(e92b8ba), which the abstract does not show: ``write_abstract_lef`` gave
the same LEF with and without it on route-15's final database. The
floorplan check fails on any cell in the slot (143 in the first build's
placement, 0 in route-16's). The plan's register search now widens to
the whole core before it stops and reports a cell placed over 240 um
from its group's centre; in route-16 none was.

Flow
----

=====================================  ===================================
stage                                  figure (flow's own estimate)
=====================================  ===================================
floorplan                              5,493 tie cells, each driving one
                                       pin; slot blocked above 1231.14 um
placement                              channel 66.2%, column 4 62.5%,
                                       slot 0 cells (floorplan check)
clock tree, after repair               +0.30 ns, hold +0.15 ns
global routing                         no overflow, -0.01 ns, hold
                                       +0.11 ns; 96, 5 then 0 roots and
                                       leaves sized up; power recovery
                                       ends at +0.397 ns
detailed routing                       0 violations
ECO plan, on its extraction            -2.341 ns, TNS -8.682 ns before;
                                       974 pins over 0.57 ns, 78 left
                                       after three rounds; 427 cells
                                       resized, 68 buffers added
ECO routed                             +0.133 ns, hold +0.105 ns; 27 pins
                                       over 0.6 ns
hold plan                              35 cells, 0 endpoints left under
                                       0.05 ns
hold routed                            +0.138 ns, hold +0.105 ns; 4 pins
                                       over 0.6 ns; 18 router faults
                                       passed on
mend routed                            no fault left, 56 of 630 held nets
                                       changed; 4 pins over 0.6 ns
spares                                 64 groups, 960 cells in three
                                       rounds (largest distance 199.5 um)
spare mend routed                      no fault left, 6 nets changed; 4
                                       pins over 0.6 ns
=====================================  ===================================

The ECO stage's first extraction read worse than route-15's (-2.341 ns
and 974 pins over 0.57 ns, against -0.651 ns and 888): the read data
lines and their repeaters were moved by route-16's placement, and the
worst slews sat on the delay line's bank 4 address and capture nets
(up to 4.07 ns). The plan's sizes and buffers cleared them, and the
routed ECO result met setup by 0.133 ns, 0.26 ns less than route-15's.

Sign-off
--------

signoff-15 judged route-16's final database in the same ``make
signoff``:

::

   PASS  electrical   19 of 19 items passed, 204 s
   PASS  slack        39 of 39 items passed, 204 s
   PASS  clocks       16 of 16 items passed, 693 s
   OPEN  bench        14 of 16 items passed, 1533 s
   OPEN  coverage     1 of 2 items passed, 1581 s
   OPEN  mutants      0 of 1 items passed, 1653 s
   OPEN  gatesim      20 of 24 items passed, 1655 s
   PASS  drc          3 of 3 items passed, 3673 s
   SIGNOFF OPEN gila_hdr (not signed off): 25 passed; open: bench, coverage, mutants,
       gatesim; not applicable: frozen, rebuilt, levels, faults, record

As in signoff-14, every open item comes from the two bench runs that
assume the 85 MHz period (runs/speed_1.rst, ``signoff/pending``), and
the release bars (``--release``) were not run. The view comparison
passed (13 items); the written SDC's reference registers see the clock
18.1 ps (``clk``) and 0.5 ps (``pclk``) later than sign-off's at the
fast corner.

=================================  ==================  ==================  ==================
figure                             route-14 (85 MHz)   route-15 (100 MHz)  route-16 (100 MHz)
=================================  ==================  ==================  ==================
setup, slow corner                 +0.382 ns           +0.379 ns           +0.148 ns
hold, fast / typical               +0.097 / +0.164 ns  +0.095 / +0.169 ns  +0.105 / +0.183 ns
clk latest, mean, skew (own)       2.268, -, 0.570 ns  2.192, 1.978,       2.195, 1.990,
                                                       0.500 ns            0.508 ns
pclk latest, skew (own)            1.587, 0.256 ns     1.630, 0.310 ns     1.616, 0.346 ns
power, workload                    37.77 mW            45.21 mW            45.71 mW
workload energy                    3,541.3 nJ          3,621.9 nJ          3,662.6 nJ
IR drop, VDD                       0.535 mV, 0.045%    0.645 mV, 0.054%    0.745 mV, 0.062%
DRC                                0                   0                   0
cell area (sign-off)               0.877 mm2           0.900 mm2           0.902 mm2
wire length (sign-off)             -                   3.857 m             3.858 m
abstract LEF                       release 1.4's       obstructions        release 1.4's
                                                       4.1 um taller
=================================  ==================  ==================  ==================

The worst setup path is the one of route-15, inside the normalizer
from the local ratio copy through the multiply to ``short_norm_q[8]``,
now at +0.148 ns: route-16's ECO result met it by 0.133 ns on the
flow's extraction, where route-15's had +0.393 ns. The routed ``clk``
skew is 0.508 ns, 8 ps over the specification's aim of 0.50 ns (R-22)
and within the 0.6 ns limit. Power rose by 0.50 mW, mostly in the
clock tree and the registers (table below).

===========================  ================  ================  ================
power by kind (mW)           route-14          route-15          route-16
===========================  ================  ================  ================
clock tree cells             7.093             8.532             8.990
clock gates                  0.681             0.796             0.777
registers                    15.297            18.241            18.327
SRAMs (sign-off's model)     6.727             7.840             7.841
logic                        7.621             9.323             9.372
hold buffers                 0.348             0.475             0.408
total                        37.77             45.21             45.71
===========================  ================  ================  ================

The figures are the own check ``power_breakdown`` on sign-off's
instance power file. The clock tree draws 0.46 mW more than in
route-15 with 15 fewer tree cells (1,308 against 1,323); where that
comes from was not analysed.

Own checks
----------

``scripts/own_checks.sh`` ran as the last step of the same ``make
signoff``: ``Own checks: 18 passed, 2 failed``. ``make signoff`` then
ended with exit status 1 (sign-off OPEN and the two failed own checks),
at 08:17 by the machine's clock, 261 minutes after its start. The
changed-line mutants (12 of 12 killed) and the multicycle mutants (2 of
2 caught) passed as part of the same step.

- ``abstract``: the abstract LEF is release 1.4's and 1.5's byte for
  byte (sha256 de207d55...), with the obstruction rectangles at
  y = 1588.23 um again; ``abstract_changed`` shows the check failing on
  a changed copy.
- ``sram_loads`` failed: ``A_DOUT[46]`` of delay-line bank 2 drives
  0.0604 pF with sign-off's slow-corner extraction, against the
  project's bar of 0.0576 pF, a tenth under the end of the SRAM's load
  tables (0.064 pF); the other 383 read pins meet it, and sign-off's
  electrical check passes. The ECO plan read eight read pins over its
  0.052 pF aim on its first extraction and cleared them, but its reroute
  left this pin at 0.0615 pF on its own extraction (the stage lists it
  and goes on), and no later stage repairs read pins. It stands open in
  ``signoff/pending`` (``sram_loads``).
- ``power_floor`` failed: power recovery downsized
  ``u_normalize/gen_pixel[0].short_norm_q[3]$_SDFF_PP1_`` from
  ``sg13g2_sdfrbpq_2`` to ``sg13g2_sdfrbpq_1`` at no less than its
  2.0 ns floor on the flow's estimate, and sign-off's extraction gives
  it 0.1804 ns against the 0.2 ns bar: a difference of at least
  1.82 ns, more than the 1.17 ns that set the floor (specification,
  Power). The other 5,336 judged cells meet the bar. Whether the
  estimate erred or a later stage lengthened the path was not traced.
  It stands open in ``signoff/pending`` (``power_floor``).
- ``floorplan`` passed with the channel density open (66.2%) and no cell
  in the north slot; ``clock_tree`` passed (``clk`` 2.195 ns latest,
  skew 0.508 ns; ``pclk`` 1.616 ns, 0.346 ns); ``broadcast`` passed
  (stall enable 81 nets, slack +0.681 ns, slew 0.538 ns; frame
  parameters 742 nets, +3.707 ns, 0.530 ns); ``spares`` passed (64
  groups, 960 cells, 1.58% of 60,923 placed cells, largest distance
  199.5 um); ``sustained_run``, ``scan_shift``, ``reset_xprop``,
  ``congestion``, ``sram_straps`` and the others passed as listed in
  the run's log.

Pictures
--------

.. image:: route_16.png
   :width: 100%

.. image:: route_16_clock_tree.png
   :width: 100%

The layout (``scripts/layout_picture.py`` on the final GDS) shows the
slot beside the north history bank empty. The clock tree picture
(``scripts/clock_tree_edges.tcl`` and ``scripts/clock_tree_picture.py``
on the final database) colours every connection by its stage.
