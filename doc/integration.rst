Gila-HDR integration
====================

Gila-HDR is delivered as a hard block, ``gila_hdr``, for IHP SG13G2. It is
a rectangle of 3288.96 x 1598.94 um with its signal pins on the west,
east and south edges and its supply stripes on TopMetal1. Release 1.6
runs on ``clk`` at 100 MHz (10.000 ns) and on ``pclk`` at 50 MHz and
holds eight SRAM macros of the kit.

Release 1.6 is a new layout of release 1.5's function at the shorter
period. Its registers and ``ID`` are release 1.5's, and so are its
outline, pins, pin order, SRAM places, power grid and abstract LEF. The
delay line's SRAM read takes two cycles, so the latency from a row's end
to its ``hdr_tlast`` is 20 cycles instead of 19. After framing errors
and resets it pairs short and long frames, and sets ``STATUS`` flags, by
the rules that the specification now states (Framing, pairing and
discard), which differ from release 1.5's in the cases listed in the
releases document. Release 1.5 (``route-14``, commit 2326e2d) stays
the 85 MHz grade.

Every figure names the run it comes from. ``route-18b`` is the release
database of release 1.6 (commit 0a3bbb2). It was built by ``make
signoff`` in one clone beside the folder that holds the lock, from an
empty build folder and resumed after each flow fix (``route-18``), and
then taken on from the spare stage with the stage that splits long
clock leaves; every stage ran on the content of 0a3bbb2
(runs/route_18.rst). Its RTL pairs short and long frames after framing
errors and resets, also while a stream drops a frame, as the Gila-HDR
specification (Framing, pairing and discard) states, and carries every
``STATUS`` event to ``pclk``. Its ports, registers, ``ID``,
constraints, outline, pins, grid and abstract are those of ``route-17``
(signoff-16) and ``route-15`` (signoff-14), from which the tables below
were printed. The sign-off command judged route-18b item by item, and
no run on it wrote the report that ``scripts/integration_figures.py``
reads, so route-18b's power, IR drop and port timing figures are not in
this document. Its worst setup slack, +0.213 ns, is on the path to the
port ``sexp_tready`` through the stream input's new logic, where
route-17's worst was +0.341 ns inside the core.

The complete output of ``scripts/integration_figures.py`` for route-17's
build folder is kept beside this document as
``doc/integration_figures_route17.txt``, and it gives route-17's
figures. The tables below were printed from route-15's build folder
unless they name route-17; where route-15's figures differ from the file,
the file holds. The figures that differ are these:

=======================================  ====================  ====================
figure                                   route-15              route-17
=======================================  ====================  ====================
abstract obstructions, top edge          y = 1592.365 um       y = 1588.23 um
                                                               (release 1.5's LEF)
``clk`` slow: min, mean, latest, skew    1.692, 1.978, 2.192,  1.745, 2.014, 2.242,
                                         0.500 ns              0.497 ns
``clk`` fast: min, mean, latest, skew    0.756, 0.877, 0.947,  0.792, 0.911, 0.995,
                                         0.191 ns              0.203 ns
``pclk`` slow: min, mean, latest, skew   1.320, 1.506, 1.630,  1.272, 1.482, 1.583,
                                         0.310 ns              0.310 ns
``pclk`` fast: min, mean, latest, skew   0.548, 0.631, 0.680,  0.530, 0.622, 0.658,
                                         0.131 ns              0.128 ns
reference register arrival, ``clk``      1.884 / 0.835 ns      1.919 / 0.868 ns
slow / fast
reference register arrival, ``pclk``     1.434 / 0.601 ns      1.411 / 0.592 ns
slow / fast
sign-off power, workload                 45.21 mW              45.19 mW
worst static IR drop (sign-off)          0.645 mV, 0.054%      0.651 mV, 0.054%
access-count total power and IR drop     62.89 mW, 0.897 mV    62.88 mW, 0.906 mV
SRAM power by access count / sign-off    25.52 / 7.84 mW       25.52 / 7.84 mW
view comparison, ``clk`` / ``pclk``      +10.5 / -1.1 ps       -13.1 / +1.1 ps
fast reference offset
=======================================  ====================  ====================

Port loads, scan chain heads and the view step times also differ; the
file gives route-17's.

Outline and pins
----------------

The abstract has its origin at the lower left corner of the die and is
of class BLOCK. The core sits 10.08 um inside the east and west edges and
11.34 um inside the north and south edges. Between the core and the die
edge the block has only its pins, the wires to its port buffers and the
ends of its supply stripes.

The abstract of ``route-17`` is release 1.5's byte for byte (the own
check ``abstract``). Route-15's obstructions reached y = 1592.365 um,
because a tie net was routed north out of the core; route-17 has one tie
cell beside each tie input, and no signal wire above the core.

The pin table is generated from the final database by
``scripts/pin_table.tcl``. On ``route-15`` it printed the table below,
which is unchanged from release 1.5 (``route-14``). A place is the
middle of the pin along its edge, y for the west and east edges and x
for the south edge.

=================  ===============  =========  ====  =====  ======  ==================  ==========
interface          port             direction  bits  edge   layer   place (um)          pitch (um)
=================  ===============  =========  ====  =====  ======  ==================  ==========
clocks and resets  ``clk``          input      1     west   Metal3  26.88
                   ``rst_n``        input      1     south  Metal2  2486.88
                   ``pclk``         input      1     south  Metal2  2745.60
                   ``presetn``      input      1     south  Metal2  2753.28
long exposure      ``lexp_tdata``   input      24    west   Metal3  804.30 to 916.44    5.04
                   ``lexp_tuser``   input      1     west   Metal3  921.48
                   ``lexp_tlast``   input      1     west   Metal3  926.10
                   ``lexp_tvalid``  input      1     west   Metal3  931.14
                   ``lexp_tready``  output     1     west   Metal3  936.18
short exposure     ``sexp_tdata``   input      24    west   Metal3  662.76 to 774.90    5.04
                   ``sexp_tuser``   input      1     west   Metal3  779.94
                   ``sexp_tlast``   input      1     west   Metal3  784.98
                   ``sexp_tvalid``  input      1     west   Metal3  789.60
                   ``sexp_tready``  output     1     west   Metal3  794.64
merged output      ``hdr_tdata``    output     40    east   Metal3  465.36 to 1144.08   17.22
                   ``hdr_tuser``    output     1     east   Metal3  1161.30
                   ``hdr_tlast``    output     1     east   Metal3  1178.94
                   ``hdr_tvalid``   output     1     east   Metal3  1196.16
                   ``hdr_tready``   input      1     east   Metal3  1213.80
APB                ``apb_paddr``    input      12    south  Metal2  2631.36 to 2715.36  7.68
                   ``apb_psel``     input      1     south  Metal2  2722.56
                   ``apb_penable``  input      1     south  Metal2  2730.24
                   ``apb_pwrite``   input      1     south  Metal2  2737.92
                   ``apb_pwdata``   input      32    south  Metal2  2760.96 to 2997.12  7.68
                   ``apb_prdata``   output     32    south  Metal2  3004.80 to 3240.48  7.68
                   ``apb_pready``   output     1     south  Metal2  3248.16
                   ``apb_pslverr``  output     1     south  Metal2  3255.84
test and scan      ``test_mode``    input      1     south  Metal2  2494.08
                   ``scan_en``      input      1     south  Metal2  2501.76
                   ``scan_in``      input      8     south  Metal2  2509.44 to 2562.72  7.68
                   ``scan_out``     output     8     south  Metal2  2570.40 to 2623.68  7.68
=================  ===============  =========  ====  =====  ======  ==================  ==========

Every signal pin is one rectangle at the die edge, 0.20 x 0.72 um on
Metal2 and 0.72 x 0.20 um on Metal3. Bit 0 of a bus lies at the low end
of its stretch, and the north edge has no pin. ``apb_paddr[1:0]`` and
``apb_pwdata[31:16]`` are not read by the block (Gila-HDR interface, APB
registers), and on ``route-15`` these 18 inputs are wired to nothing
inside it. ``apb_penable`` is read, and the block decodes the setup and
access phases as the AMBA APB protocol defines them.

The specification places the neighbours. The sensor receiver abuts the
west edge, the tone mapper sits across a channel from the east edge, and
the APB and the chip's test logic connect at the south edge.

Clocks
------

``clk`` enters on Metal3 at the west edge, 26.88 um above the south
edge, next to the chip's clock generator. Your clock buffer drives the
port wire directly. That wire is about 640 um long and runs north at
double width on Metal4 and Metal5 to the southwest corner of the channel
between the two SRAM rows, because no rows are left beside the bank for
a repeater. There the first of two sg13g2_buf_16 trunk buffers stands,
and the trunk carries the clock east along the channel to a tap on the
channel's centre line (x = 1,668.7 um on ``route-12``). The whole tree
is placed by the flow's own script, and every register is nine stages
below the port (Gila-HDR floorplan, Clock tree). The upper levels are
sg13g2_buf_16 and the group drivers sg13g2_buf_8. The root and leaf
buffers above the registers are sized by slew. Each starts as
sg13g2_buf_2 and takes the next size only while the slew at its loads
exceeds its limit (Gila-HDR specification, Clocking). ``pclk`` enters on
Metal2 at the south edge. Its tree is placed by the same script from a
feed in column 4 above the south history bank, and feeds only the APB
registers and their synchronizers.

The insertion delay and skew in the table below are what your
neighbours on the same root balance against. You take each clock pin of
the block as a sink with that insertion delay. The earliest,
mean and latest figures are late arrivals at every register and SRAM
clock pin, with the 5% derate of the constraints and the sg13g2_buf_4
that the constraints put on the pin. They were measured by
``scripts/measure_clock_tree.tcl`` with the corner's SPEF of the views.
The ``clk`` sinks are 5,370 registers and the 8 SRAMs. The model's clock
tree path is the range that the model check prints for the corner's
model. It starts from an ideal edge at the pin and carries no derate.
The pin load is the pin capacitance of the model, mostly the wire from
the pin to the first buffer of the tree.

=====  ======  =====  =============  =========  ===========  =========  ====================  =============  ========
clock  corner  sinks  earliest (ns)  mean (ns)  latest (ns)  skew (ns)  model tree path (ns)  pin load (pF)  run
=====  ======  =====  =============  =========  ===========  =========  ====================  =============  ========
clk    slow    5378   1.692          1.978      2.192        0.500      1.420 to 1.896        0.073          route-15
clk    fast    5378   0.756          0.877      0.947        0.191      0.658 to 0.840        0.063          route-15
pclk   slow    524    1.320          1.506      1.630        0.310      0.937 to 1.233        0.188          route-15
pclk   fast    524    0.548          0.631      0.680        0.131      0.433 to 0.558        0.153          route-15
=====  ======  =====  =============  =========  ===========  =========  ====================  =============  ========

The clock periods are 10.000 ns for ``clk`` and 20.000 ns for ``pclk``.
The specification limits the insertion delay to 2.7 ns and the skew to
0.6 ns at the slow corner. On ``route-15`` the insertion delay and the
skew of both clocks are within the limits, the ``clk`` skew by 100 ps.
At the slow corner the earliest ``clk`` sink is
``u_stream_long/frame_height[5]`` and the latest
``u_motion/difference_long_norm_q[34]``.

Port budgets and loads
----------------------

The block was closed with the budgets in the second table below, which
the functional constraints take from the specification's targets. A
budget is the external delay on the port, counted from the moment the
clock edge reaches the block's registers at their mean insertion delay.
The constraints name one register close to that mean as the reference
pin of every port delay. The mean is taken over the registers, midway
between early and late arrival, so it is lower than the mean of the
clock table. On ``route-15`` it is as follows, read with the sign-off's
``mean_clock_arrival`` from the views' SPEF of each corner. Sign-off's
own extraction in ``signoff-14`` gives the same figures.

=====  =========  =========  ========
clock  slow (ns)  fast (ns)  run
=====  =========  =========  ========
clk    1.884      0.835      route-15
pclk   1.434      0.601      route-15
=====  =========  =========  ========

If your launching and capturing registers see the clock at the block's
mean insertion delay, the budgets hold as written. The input and output
delays are given as maximum / minimum.

===================================  =====  =================  =================  =========  ===================
ports                                clock  input delay (ns)   output delay (ns)  load (fF)  model pin load (fF)
===================================  =====  =================  =================  =========  ===================
``lexp_*``, ``sexp_*``               clk    4.7 / 0.0          4.7 / 0.0          10         2.1 to 12.1
``hdr_*``                            clk    5.3 / 0.0          5.3 / 0.0          50         0.9 to 42.1
``apb_*`` inputs                     pclk   10.0 / 0.0                            20         0.0 to 25.0
``apb_*`` outputs                    pclk                      10.0 / 0.0         20         1.3 to 184.0
``scan_in[0]``, ``scan_out[0]``      pclk   2.0 / 0.0          2.0 / 0.0          20         4.8 to 5.6
``scan_in[7:1]``, ``scan_out[7:1]``  clk    2.0 / 0.0          2.0 / 0.0          20         2.7 to 7.7
``rst_n``                            clk    bound, see Resets                     20         3.8
``presetn``                          pclk   bound, see Resets                     20         17.2
``test_mode``                               held at 0                             20         5.2
``scan_en``                                 held at 0                             20         86.6
===================================  =====  =================  =================  =========  ===================

Every input is driven by an sg13g2_buf_4 in the constraints. The clock
uncertainty is 0.35 ns for setup and 0.05 ns for hold, and cell and net
delays are derated by 5% early and late. The two clocks are
asynchronous. The path from each of the six 2048x64 banks of the delay
line through its read data to the capture register has two cycles in
the functional constraints (``set_multicycle_path 2 -setup`` from the
banks, with hold left on the launch edge), and the written SDC carries
both lines (Gila-HDR specification, Memories). The model pin loads are
those of the slow model of ``route-15``. They are 0 for the 18 APB
inputs that the block does not read. The ten bits of ``apb_prdata`` that
always read 0 are driven by tie cells, carry no timing arc in the model
and show 77.2 to 184.0 fF. Every other APB output is at most 32.1 fF.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The APB side never uses ``rst_n`` itself.
It reads the core's reset state through a two-flop level synchronizer on
``pclk``, so it sees each change of that state two or three ``pclk``
edges later. Both clocks must run while a reset is low, because the
minimum lengths are counted in cycles of both (Gila-HDR interface,
Resets).

===========  =====================================  =================  =======================
reset        minimum length                         at nominal clocks  bound from the pin (ns)
===========  =====================================  =================  =======================
``rst_n``    3 cycles of ``clk`` and 4 of ``pclk``  80 ns              10.0
``presetn``  3 cycles of ``pclk`` and 6 of ``clk``  60 ns              20.0
===========  =====================================  =================  =======================

The bound is a ``set_max_delay`` from the pin to the synchronizers that
ignores the clock latency, and hold is not checked on either reset.
After the core's release, each stream drops its beats until its next
``tuser``. The ``pclk`` edges at which APB writes are refused and
accepted again around a reset are given in the interface document
(Gila-HDR interface, Resets). In ``test_mode`` the synchronizers are
bypassed and the pins drive the resets directly.

A core reset of the minimum length can start and end between two reads
of ``STATUS``. ``STATUS.CORE_RESET_SEEN`` records it until software
writes 1 to bit 9, and it also reads 1 after every ``presetn``, so
driver software that finds it set must commit its parameter set again.

Registers
---------

The register map, with every field and reset value, is in the interface
document (Gila-HDR interface, APB registers). Release 1.6 has release
1.5's register map and behaviour, which are release 1.4's,
``STATUS.CORE_RESET_SEEN`` included, so nothing changes for driver
software. ``ID`` reads 0x47480101 as in releases 1.4 and 1.5.
``ID[31:16]`` holds the block identifier 0x4748, ``ID[15:8]`` the major
version 1, and ``ID[7:0]`` counts revisions of the function that
software sees. A new layout of the same function keeps
that count at 0x01.

Power
-----

The block has one supply, VDD, and one ground, VSS. The SRAMs' array
supply joins VDD inside the block. Both are pins on TopMetal1 stripes that
run from south to north across the block. The specification allows the
block at most 46.3 mW on the bench's workload at 100 MHz and the typical
corner, which is release 1.5's 39.39 mW at 85 MHz at the same energy per
cycle (Gila-HDR specification, Power). In ``signoff-14`` the workload
draws 45.21 mW, and its energy is 3,621.9 nJ against release 1.5's
3,541.3 nJ.

======  =========  =======  ==========  ================  ==========  ================
supply  layer      stripes  width (um)  x (um)            pitch (um)  y (um)
======  =========  =======  ==========  ================  ==========  ================
VSS     TopMetal1  44       3.20        26.48 to 3277.28  75.60       10.71 to 1587.82
VDD     TopMetal1  45       3.20        64.28 to 3239.48  75.60       11.12 to 1588.23
======  =========  =======  ==========  ================  ==========  ================

VDD and VSS stripes alternate every 37.8 um. Two of the VDD stripes are
short, both at x = 2453.14 um in the channel beside the history banks.
The grid is release 1.4's, and the stripes above were read on
``route-15``. TopMetal2 is left to you. Run your TopMetal2 straps from
east to west across the block and drop TopVia2 at every crossing with a
stripe of the same net, so that each stripe is fed along its whole
length.

The static IR drop of the block is given below, at 1.2 V with the power
of each run's workload at the typical corner. The analysis holds every
TopMetal1 stripe at the supply over its whole length. The specification
allows 3% per rail, and in a hierarchy that limit is shared between the
levels. In ``signoff-14`` (route-15), with a workload power of 45.21 mW
at 100 MHz, the block takes 1.8% of the budget (0.645 of 36 mV), which
leaves 2.946% (35.4 mV) for the drop from your pads to the block's
stripes. The worst drop is on VSS. The table also gives the earlier
runs, starting with ``signoff-2`` at 53.6 mW.

=========  =============  =============  ==================  ===============================
run        VDD drop (mV)  VSS drop (mV)  worst (% of 1.2 V)  share of the 3% budget
=========  =============  =============  ==================  ===============================
signoff-2  0.841          0.899          0.075               2.5%
route-5    0.993          1.381          0.115               3.8%
route-6    0.998          1.397          0.116               3.9%
route-7    0.997          1.397          0.116               3.9%
route-9    0.748          0.584          0.062               2.1%
route-10   0.714          0.578          0.059               2.0%
route-11   0.716          0.568          0.060               2.0%
route-12   0.717          0.568          0.060               2.0%
route-13   0.524          0.535          0.045               1.5%
route-14   0.527          0.535          0.045               1.5%
route-15   0.531          0.645          0.054               1.8%
=========  =============  =============  ==================  ===============================

Sign-off's power figure understates the SRAMs. For each macro the timer
weighs the energy of every state of the clock pin by the product of the
separate duties of ``A_MEN``, ``A_REN`` and ``A_WEN``, as if the enables
were independent (Power breakdown of release 1.4 and the plan for
release 1.5, SRAMs). Because ``A_MEN`` is high in exactly the cycles
that read or write, the product puts most of each access into states of
almost no energy. Size your supply from the access-count figures below.
The specification's limit of 46.3 mW is held against sign-off's
figure.

The access-count estimate takes the reads and writes of each macro in
the workload from the duty of ``A_REN`` and ``A_WEN`` in sign-off's
activity annotation. Each read and write is given the clock pin's energy
for that state (``A_MEN & A_REN & !A_WEN`` and ``A_MEN & A_WEN &
!A_REN``) in the kit's SRAM model at the typical corner. That is
122.4 pJ per read and 155.4 pJ per write for the 2048x64 macros of the
delay line, and 91.8 pJ and 110.9 pJ for the 1024x64 macros of the
short history. The energy is divided by the length of the run. The
workload now runs at 100 MHz, 8,012 ``clk`` cycles of 10.0 ns in
80.12 us. The adjusted total is sign-off's total with its SRAM share
replaced by the access-count figure, which covers the macros' clock
pins only. On ``signoff-14`` (route-15) the two give the figures below.

====================================  ========  ============
figure                                sign-off  access count
====================================  ========  ============
SRAM power (mW)                       7.84      25.52
total power (mW)                      45.21     62.89
worst static IR drop (mV)             0.645     0.897
share of the 3% budget                1.8%      2.5%
left for the drop from the pads (mV)  35.4      35.1
====================================  ========  ============

The access-count IR drop is sign-off's worst drop scaled by the ratio of
the two totals, 1.391. Scaling a static drop linearly with the total
current is an estimate, not an analysis. The added current is drawn at
the eight macros, and the drop near them can rise by more than that
ratio. ``scripts/integration_figures.py`` prints the counts, energies
and both figures of every macro under SRAM access-count power.

Keep-outs
---------

The abstract of ``route-17`` obstructs Metal1 to TopMetal1 from the
west, south and east edges up to y = 1588.23 um, where the supply
stripes end, as the abstracts of release 1.4 and 1.5 do. TopMetal2 is
free over the whole block, and a strip of 10.71 um along the north edge
is free on every layer. Signal routing inside the block stays at or
below Metal5.

The block asks for no halo of its own. Its cells and SRAMs stay inside
the core, and the 20 um halo around each SRAM lies inside the block. An
abutting neighbour must keep the kit's spacing to the pins at the edge.

Scan
----

Every register is a scan flop on one of eight chains, stitched by
location after placement (Gila-HDR specification, Scan). Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and no chain mixes the two
clocks. The lengths are those that the scan check traced in the final
netlist. The chains of release 1.6 were stitched on its new placement,
and ``STATUS.CORE_RESET_SEEN`` is on chain 0 as a register of the RTL
like any other.

=======  =====  ========  ========
chain    clock  flops     run
=======  =====  ========  ========
0        pclk   524       route-15
1 to 6   clk    767 each  route-15
7        clk    768       route-15
all      both   5,894     route-15
=======  =====  ========  ========

The tester shifts both clocks at 20 MHz with ``test_mode`` and
``scan_en`` high, and drives and strobes the scan ports at a fifth of the
shift period (10 ns). Each ``scan_out`` is gated by ``scan_en``, so it
reads 0 in functional use, where ``test_mode`` and ``scan_en`` must be
held low.

The spare registers are on no chain (Spare cells below).

Spare cells
-----------

The block carries groups of spare cells for a later fix in the metal
and via layers alone (Gila-HDR specification, Spare cells). The spare
stage plans them on the routed layout after the hold stage and places
them where fill cells stood, so that every logic cell lies within 200 um
of a spare of each kind. A few combinational cells may shift along their
rows to make room for a spare register, and no other cell moves or
changes for them.
They appear in both netlist views as ordinary instances named after
their group and kind, for example ``spare_g07_nand2`` and
``spare_g07_dff0``, with the group's tie cells ``spare_g07_tiehi0`` and
``spare_g07_tielo0`` to ``spare_g07_tielo2`` and the tie nets
``spare_g07_tielo0_net`` and so on. Every spare output is open and every
spare input is held by a tie cell, so the spares switch nothing. The
spare registers are held in reset with their clock pins tied low, so
they carry no arc in the timing models. The fill cells around them are
named ``FILLER_spare_`` and a number.

A fix made with them changes the netlists, the SPEF, the timing models
and the metal and via layers of the GDS, and leaves its base layers as
they are.

Release 1.6 is not such a fix. Like release 1.5 it was built from the
RTL, so its spare groups were planned anew on its own layout.
``STATUS.CORE_RESET_SEEN`` is synthesized from the RTL like every other
register. Every layer of the GDS is redrawn, so a chip that has release
1.5's masks needs a full new mask set for release 1.6. The pins and the
power grid are unchanged, so the chip's floorplan needs no change, but
routing over the north part of the block must be checked against the
new obstructions (Keep-outs).

SRAM test and margin pins
-------------------------

The test and margin pins of the eight SRAMs are tied inside the block and
do not reach its ports. You therefore cannot run the macros' BIST or
change their read timing from the chip, and scan does not reach the
arrays.

==============================================  =======  =========================================================
SRAM pin                                        tied to  effect
==============================================  =======  =========================================================
``A_DLY``                                       1        selects one of the two internal pulse delays of the macro
``A_BM``                                        all 1    every write writes the whole word
``A_BIST_EN``                                   0        the BIST port is never selected
``A_BIST_CLK``                                  0        idle BIST port
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``  0        idle BIST port
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``  all 0    idle BIST port
==============================================  =======  =========================================================

Views
-----

``make views`` writes the views into ``build/flow/views`` from the final
database, checks them and compares the models. Each corner and each mode
gets an OpenROAD session of its own, because with several corners loaded
the fast model would take the slow clock-to-output. You can also call
the scripts with their inputs in the environment, for example
``ODB=<database> OUT_DIR=<folder> SRAM_LIB_DIR=<folder> CORNER=slow
openroad -exit scripts/write_views.tcl``, then with ``CORNER=fast``,
``MODE=func`` and ``MODE=shift``.

The slow corner is 1.08 V and 125 C with maximum RC, and the fast corner
1.32 V and -40 C with minimum RC. The kit's SRAM views of the fast corner
are characterized at -55 C. The extraction is that of sign-off. It uses
the kit's ``IHP_rcx_patterns.rules``, which are nominal only, with the
via resistances of the kit's technology LEF, and it scales the
capacitance by 1.12 for maximum and by 0.88 for minimum RC.

======================  ======  ===================================  ================================  =====================================
file                    corner  made by                              checked by                        result on route-15
======================  ======  ===================================  ================================  =====================================
``gila_hdr.gds``        any     the flow's GDS, SRAM layouts merged  ``check_views.tcl`` with KLayout  1 top cell, 6 and 2 SRAM cells
                                                                     DRC and LVS of sign-off           with 11,173 and 10,646 shapes,
                                                                                                       DRC and LVS pass (signoff-14)
``gila_hdr.lef``        any     ``write_abstract_lef``               ``check_views.tcl``               size, origin, 205 pins and
                                ``-bloat_occupied_layers``           own check ``abstract``            292 pin shapes agree;
                                                                                                       obstructions differ from
                                                                                                       release 1.5's; equal on
                                                                                                       route-17 (``abstract``)
``gila_hdr.v``          any     ``write_verilog``, fill left out     ``compare_views.py``, bytes       equal to sign-off's netlist
``gila_hdr_pg.v``       any     as above, ``-include_pwr_gnd``       ``compare_views.py``, bytes       equal to sign-off's
``gila_hdr_func.sdc``   any     ``write_sdc`` after the mode's       ``compare_views.py``, reference   those of sign-off's slow corner;
                                SDC, tree built, slow SPEF           registers at both corners         see below
``gila_hdr_shift.sdc``  any     as above                             as above                          as above
``gila_hdr_slow.spef``  slow    OpenRCX, capacitance times 1.12      read back; ``compare_views.py``,  every loaded driver annotated;
                                                                     lines                             equal but for ``*DATE``
``gila_hdr_fast.spef``  fast    OpenRCX, capacitance times 0.88      as above                          as above
``gila_hdr_slow.lib``   slow    ``write_timing_model``, slow SPEF,   ``compare_models.tcl``            see Model accuracy
                                derate added to the check arcs
``gila_hdr_fast.lib``   fast    as above, fast SPEF                  ``compare_models.tcl``            see Model accuracy
======================  ======  ===================================  ================================  =====================================

Every view of release 1.6 replaces release 1.5's. The GDS, both
netlists, the SPEF, the models and the figures in the SDC (the reference
registers and their arrivals) are those of the new layout, and the
written SDC also carries the new clock period and the two-cycle read of
the delay line. The LEF differs from release 1.5's in its obstructions
only (Keep-outs).

``make signoff`` compares the views with the files that sign-off wrote
from the same database once sign-off has run
(``scripts/compare_views.py``, which writes ``compare_views.json`` into
the views folder and fails the target on any mismatch). On
``route-15`` it passed 13 of 13 items. Sign-off judged the same
database, ``gila_hdr.v`` and ``gila_hdr_pg.v`` equal its ``final.v`` and
``final.pg.v`` byte for byte (10,036,635 and 11,864,239 bytes), and each
corner's SPEF equals its ``parasitics/<corner>.spef`` in all 2,382,356
lines but the ``*DATE`` line.

The written SDC names one reference register for each clock, the one
nearest the mean arrival at the slow corner, as sign-off's own rule
picks it. Sign-off picks again at each corner, so at the fast corner
your port budgets read from the written SDC are off by the difference
between the two registers' arrivals. ``compare_views.py`` times each
mode at each corner with the view SPEF in a session of its own and
measures it:

=====  ========  ======  ========================================  ============  ========================================  ============  ===========
mode   clock     corner  written SDC's register                    arrival (ns)  sign-off's register                       arrival (ns)  offset (ps)
=====  ========  ======  ========================================  ============  ========================================  ============  ===========
both   ``clk``   slow    ``u_frame_params/spare_noise_x_q[17]``    1.8844        the same                                  1.8844        +0.0
both   ``clk``   fast    ``u_frame_params/spare_noise_x_q[17]``    0.8455        see below                                 0.8350        +10.5
both   ``pclk``  slow    ``u_apb_regs/noise_x_q[83]``              1.4340        the same                                  1.4340        +0.0
both   ``pclk``  fast    ``u_apb_regs/noise_x_q[83]``              0.6002        ``u_apb_regs/noise_x_q[19]``              0.6013        -1.1
=====  ========  ======  ========================================  ============  ========================================  ============  ===========

The arrival is midway between the early and late latency of the rising
edge, as sign-off takes it, and the offset is the written register's
arrival less sign-off's. The functional and shift modes give the same
figures on ``route-15``. Sign-off's ``clk`` register at the fast corner
is ``u_short_history/gen_bank[0].gen_role[1].capture_q[6]``. At the fast
corner the written SDC's ``clk`` reference therefore sees the clock
10.5 ps later than sign-off's, so budgets read from it are that much
late, while its ``pclk`` reference sees the clock 1.1 ps early. The
reference registers are those of the new layout. Release 1.5's SDC named
``u_frame_params/spare_noise_s_q[41]`` and
``u_apb_regs/shadow_height[4]``, with offsets of 14.4 ps and 2.3 ps on
route-14.

The models are written from the functional constraints without their
``set_driving_cell`` and ``set_load`` lines. A driver on the clock pin
would be counted into every arc, and on ``route-2`` it made every ``clk``
arc 0.209 ns late at the slow corner. The loads would be counted twice,
because this release of ``write_timing_model`` keeps them in the pin
capacitances and clock-to-output arcs and then adds its own load table.
You add your own drivers and loads. The supply pins are written as
``pg_pin`` at the corner's voltage.

``scripts/check_views.tcl`` reads the LEF back as a library next to the
final database, compares the outline and every pin, and opens the GDS
with KLayout. It exits with 1 on any mismatch or unreadable file. With
one pin taken out of the LEF it reported::

   pins                                 205                              204                                          FAIL
   pins missing from the LEF                                             1                                            FAIL
   pin shapes                           292                              291                                          FAIL
     on Metal3                          101                              100                                          FAIL
   FAIL  1 pins missing from the LEF: hdr_tready
   View check: FAIL (4 of 15 items)

=================  ==================  ===============================
step               seconds, route-15   last line
=================  ==================  ===============================
slow corner views  46                  ``Views: PASS``
fast corner views  48                  ``Views: PASS``
functional SDC     18                  ``Views: PASS``
shift SDC          17                  ``Views: PASS``
view check         4                   ``View check: PASS (15 items)``
model check, slow  3855                ``Model check: PASS``
model check, fast  0                   ``Model check: PASS``
every step         3987                ``Model check: PASS``
=================  ==================  ===============================

Every step but the view check ran with 4 threads, and the view check's
log does not give its thread count. Each step is timed from the last
write of the log before it, and the first from the end of the final
stage. The two model checks of ``route-15`` cannot be timed this way.
The slow check's log was last written 3855 s after the view check's, and
the fast check's log less than a second after the slow check's, although
the Makefile runs the fast check after the slow one. Their figures and
the total are therefore not durations, and the cause was not traced. On
``route-14`` each model check took 20 s and every step 158 s.

Model accuracy
--------------

``write_timing_model`` sets the constraints' derate aside while it times
the arcs. On ``route-7`` the slow model written with the 5% derate in
force was byte for byte the model written with it removed.
``scripts/write_views.tcl`` therefore times every input a second time
without the derate and raises each setup and hold arc by the change in
that input's latest or earliest allowed arrival. The first table below
gives the amounts as the views logs of ``route-14`` print them (``Views:
setup arcs raised by``), where the derate took the worst setup slack of
the slow session from 1.024 to 0.382 ns. The amounts of ``route-15``
were not collected with its figures. The clock-to-output arcs
are left as the tool writes them, without derate. Apply your own cell
delay derate to them, as the model check does. Keep any ``-cell_check``
derate off the model, because its check arcs already hold the block's.

======  ================  ================  ========
corner  setup arcs (ns)   hold arcs (ns)    run
======  ================  ================  ========
slow    +0.028 to +0.422  +0.080 to +0.193  route-14
fast    +0.010 to +0.160  +0.034 to +0.079  route-14
======  ================  ================  ========

``scripts/compare_models.tcl`` times the block at one corner with its own
constraints and that corner's SPEF. It then places the model in a chip
with the same ports, reads the block's written functional SDC there
without its reference pins, and times the model in a second session.
Before that session it also takes out the two multicycle lines of the
delay line's read, because the model holds no path of the banks. For
each input it compares the latest and the earliest arrival that the timer
allows, and for each output the latest and the earliest arrival, all
counted from the clock edge at the source. Every port goes to
``compare_<corner>.csv`` beside the views. The second table gives the
model's figure less the block's. A positive difference on a setup row or on an
earliest clock-to-output row, and a negative one on a hold row or on a
latest clock-to-output row, means that the model is more lenient than
the block's own timing.

================================  ========================  ================  ================
ports                             check                     slow (ns)         fast (ns)
================================  ========================  ================  ================
``lexp_*``, ``sexp_*``            setup                     -0.048 to -0.038  -0.009 to -0.007
``lexp_*``, ``sexp_*``            hold                      -0.058 to -0.051  -0.013 to -0.010
``hdr_tready``                    setup                     -0.022            -0.004
``hdr_tready``                    hold                      -0.024            -0.004
``apb_*``                         setup                     -0.040 to -0.018  +0.005 to +0.013
``apb_*``                         hold                      -0.050 to -0.032  +0.004 to +0.010
``scan_in[0]``                    setup                     -0.035            +0.007
``scan_in[0]``                    hold                      -0.054            +0.004
``scan_in[7:1]``                  setup                     -0.034 to -0.028  -0.006 to -0.003
``scan_in[7:1]``                  hold                      -0.051 to -0.050  -0.010 to -0.009
``rst_n``                         bound                     +1.652            +0.742
``presetn``                       bound                     +1.020            +0.457
``hdr_*`` outputs                 latest clock-to-output    -0.081 to -0.078  -0.021 to -0.019
``hdr_*`` outputs                 earliest clock-to-output  -0.073 to -0.070  -0.018 to -0.017
``apb_*`` outputs                 latest clock-to-output    -0.082 to -0.080  -0.005 to -0.004
``apb_*`` outputs                 earliest clock-to-output  -0.074 to -0.072  -0.005 to -0.003
``lexp_tready``, ``sexp_tready``  latest clock-to-output    -0.078            -0.018
``lexp_tready``, ``sexp_tready``  earliest clock-to-output  +3.049 to +3.281  +1.213 to +1.332
================================  ========================  ================  ================

The second table comes from the views that ``make views`` wrote in
``route-15`` with the derate step in force, and no view was written
again afterwards. On ``route-7``, whose models were written without the step,
the model was up to 0.40 ns more lenient than the block in setup and
0.24 ns in hold at the slow corner. The ten tied bits of ``apb_prdata``
have no arc and are not compared, and neither are the scan outputs, which
the functional mode holds at 0.

The remaining differences have three causes.

- The constraints put an sg13g2_buf_4 on every input, the clock pins
  included, and the model is written without them. In the block's own
  timing the slow edge of that driver also slows the first trunk buffer.
  In the chip the driver's delay into the model pin is counted but not
  that slower edge, so the model sees the clock early. At the slow corner
  of ``route-15`` this makes its setup checks up to 48 ps stricter than the block's, its
  hold checks up to 58 ps more lenient and its clock-to-output up to
  82 ps early. At the fast corner the APB inputs and ``scan_in[0]``
  come out up to 13 ps more lenient in setup. On ``route-7``,
  with the drivers taken out of both timings, every setup and hold check of the model,
  the reset bounds aside, equalled the block's to the picosecond at both
  corners, and every clock-to-output apart from the two earliest ones
  below was within 3 ps.
- ``write_timing_model`` writes one clock-to-output arc for each output
  and takes its delay from the latest arrival only. It has no option for
  an earliest arc or a minimum delay (it takes only ``-scene``,
  ``-library_name`` and ``-cell_name``), so the model's earliest arrival
  follows the latest path. ``lexp_tready`` and ``sexp_tready`` also have
  a short path and change 3.0 to 3.3 ns earlier than the model says at
  the slow corner (route-15).
- The resets are bounded without the clock latency, while the model's
  arcs for them have the insertion delay taken out. The same bound read
  through the model allows about the insertion delay more.

To cover them, keep 0.06 ns of hold margin at the block's inputs at the
slow corner, where the model is already stricter than the block in setup,
and 0.02 ns of setup and of hold margin at the fast corner. Keep 0.09 ns
on every clock-to-output, because the model cannot carry the edge of
your clock driver. The model cannot give the short path of
``lexp_tready`` and ``sexp_tready`` either, so take the hold of their
receivers from the block's earliest arrival on ``route-17``, 2.487 and
2.526 ns at the slow corner and 1.096 and 1.111 ns at the fast corner.
Keep the reset bounds of the block's own constraints. Otherwise time the
boundary flat with ``gila_hdr.v`` and the corner's SPEF.

Open items
----------

The sign-off command judges ``route-17`` as ``signoff-16``, with the
locked limits compared, and the project's own checks run on the same
layout in the same ``make signoff``. Sign-off judges setup and hold in
both modes at every corner, slew, capacitance, fanout, crossings, IR
drop, DRC and LVS, and it computes the workload power, which the
specification holds to at most 46.3 mW at 100 MHz. ``signoff-16`` reads
``SIGNOFF OPEN`` with 25 checks passed. It gives a workload power of
45.19 mW, a setup slack of +0.341 ns at the slow corner, hold slacks of
+0.095 ns at the fast corner and +0.176 ns at the typical corner, and an
IR drop of 0.651 mV (0.054%). The open checks are ``bench``,
``coverage``, ``mutants`` and ``gatesim``. All four rest on two runs of
the testbench, written when it was locked, that assume the 85 MHz
period. Release 1.6 is therefore not signed off, and release 1.5
(``signoff-13``) remains the signed-off grade.

The own checks hold the clock insertion delay and skew to the
specification's limits (Clocks) and the abstract to release 1.4's. On
``route-17`` the clock check passes at the slow corner (``clk`` latest
2.242 ns, mean 2.014 ns, skew 0.497 ns, ``pclk`` latest 1.583 ns, skew
0.310 ns), and the abstract is release 1.4's and 1.5's byte for byte.
One own check fails by a small margin: ``broadcast`` (one stall enable
pin, the input of ``u_short_history/wire13582``, has a transition of
0.647 ns against the project's 0.6 ns; sign-off's Liberty limits pass).

The model check of ``route-17`` times the block with its own constraints
and the views' SPEF. At the slow corner the worst slacks are 0.341 ns for
setup and 0.311 ns for hold, and at the fast corner 3.139 ns for setup
and 0.095 ns for hold.

The following is open on release 1.6 or not covered by the views or
their checks.

- ``signoff-16`` is open on ``bench``, ``coverage``, ``mutants`` and
  ``gatesim``, because two testbench runs assume the 85 MHz period.
- The own check ``broadcast`` fails on one pin (above); it is not a
  sign-off limit.
- The models cover the functional mode only. The shift mode is given by
  its SDC and must be timed flat.
- The models carry no power, no leakage and no transition or
  capacitance limit on their pins. The block was closed with
  sg13g2_buf_4 drivers and the loads above.
- The SPEF of the two corners differ in capacitance only. The kit's rules
  give no corner spread of resistance, and sign-off does the same.
- The IR drop is static, with ideal supplies on the TopMetal1 stripes.
  Dynamic drop and the electromigration limits of your grid are not
  included. On ``signoff-16`` it takes 1.8% of the budget, and 2.5% with
  the SRAMs' access-count power (doc/integration_figures_route17.txt).
- The LEF carries no antenna figures for the pins.
- The GDS check finds the SRAM cells and their shapes but does not
  compare the layout with the LEF. The layout is judged by the DRC and
  LVS of sign-off, which run without a neighbour at the edges.
- The comparison of the views with sign-off's files runs after sign-off
  in ``make signoff``, not in ``make views`` alone (Views).
- The step times of the two model checks on ``route-15`` are not
  durations (Views).
- Release 1.6 is a new layout at a shorter period, so every timing
  figure of its views differs from release 1.5's. If you derived timing
  budgets from release 1.5's views, write them again from release 1.6's.
