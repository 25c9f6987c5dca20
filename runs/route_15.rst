route-15 and signoff-14: release 1.6 at 100 MHz
================================================

Route-15 is the layout of release 1.6, release 1.5's function at
10.000 ns in release 1.5's abstract (runs/speed_1.rst gives the budget
and the trials). It was built by ``make signoff`` in a fresh clone
beside the lock folder with an empty build folder, at 4f1659b, and the
run stopped twice on faults of the project's own scripts. Each time the
script was fixed in a commit of its own and the run went on in the same
build folder, from the stage whose inputs had changed:

- At 4f1659b the flow ran to the hold stage, which stopped on ten router
  faults at held clock wires although setup, hold and capacitance were
  clean (``Hold: misses left after the repair``). The flow's design hands
  such faults to the mending session, and the hold stage's stop predated
  that session. Fixed in 5ce2363, and ``make signoff`` went on from the
  hold stage (the ECO result was 4f1659b's).
- At 5ce2363 the flow ran to the views, where the model check refused
  the two multicycle constraints of the delay-line read in the written
  SDC. Fixed in da2f08d. The views were already written from the final
  database, so the model checks, sign-off (signoff-14), the view
  comparison and the own checks were run on that build with the
  commands of ``make signoff`` at da2f08d.

A later commit (07ed1e0) adds two assertions to ``hdr_motion.sv``, which
change no synthesized logic but change the synthesis stage's inputs.
When the resumed run took them in, it began again from synthesis and
was stopped in the floorplan stage; the synthesis stage was then run
again on 5ce2363's RTL, so the synthesized netlist that sign-off reads
is the one the layout was built from. The first attempt at f430843 was
stopped in detailed routing when the CI flow found the channel density
(runs/speed_1.rst), with no result kept.

A clean ``make signoff`` of one commit, with no stop, was not run for
release 1.6. All stages are deterministic at fixed thread counts, and the
resumed stages had the same inputs as a clean run, but this was not
shown by a second build.

Flow
----

=====================================  ===================================
stage                                  figure (flow's own estimate)
=====================================  ===================================
placement, after repair                -0.012 ns (``sexp_tready``), hold
                                       +0.012 ns
clock tree, after repair               +0.29 ns, hold +0.15 ns; clk latest
                                       2.141 ns, skew 0.442 ns (own script,
                                       placement estimate)
global routing                         no overflow, -0.17 ns, hold +0.12 ns;
                                       100 then 0 roots and leaves sized
                                       up (91, 9)
detailed routing                       0 violations
ECO plan, on its extraction            -0.651 ns, TNS -1.624 ns before; 888
                                       pins over 0.57 ns, 106 left after
                                       three rounds of sizes in place
ECO routed                             +0.393 ns, hold +0.095 ns; 43 pins
                                       over 0.6 ns
hold plan                              31 nets split, 29 cells; figures
                                       +0.393 ns and +0.095 ns
hold routed                            +0.385 ns, hold +0.095 ns; 9 pins
                                       over 0.6 ns; 10 router faults passed
                                       on
mend routed                            no fault left, 49 of 646 held nets
                                       changed; 9 pins over 0.6 ns
spares                                 63 groups, 945 cells, 199.3 um in
                                       four rounds
spare mend routed                      no fault left, 2 nets changed; 9
                                       pins over 0.6 ns
=====================================  ===================================

The ECO stage closed the routed setup from -0.651 ns to +0.393 ns on
the project's extraction. The mending session after the hold stage
rerouted 49 held nets, among them the trunk, the taps, the halves and
regions of both sides and the stall enable's repeater lines, to clear
the hold stage's ten faults. Release 1.5's mending changed few of them.
What that cost the clock is read in the own check ``clock_tree`` below.

The nine pins left over 0.6 ns after the hold stage are two antenna
diodes' nets in ``u_stream_long`` (0.74 ns), a hold split's input in
``u_apb_regs`` (0.68 ns), the input buffer ``input5457`` (0.67 ns) and
two motion pins at 0.615 ns. The hold stage splits only nets over
0.57 ns whose path keeps 0.3 ns of setup, and these were left.

Budget groups and named paths
-----------------------------

Route-15's final database was timed with sign-off's slow-corner
extraction and the functional SDC (``scripts/period_budget.tcl`` with
``SLACK_MAX=2.5``): 676 endpoints lie within 2.5 ns, in 23 groups, and
none fails. Against budget-1 (route-14 at 10 ns):

=================================  ==============  ==============
group or path (worst slack, ns)    budget-1        route-15
=================================  ==============  ==============
delay-line read (bank to capture)  -1.382          +6.759, two
                                                   cycles
window sums (motion to motion)     -0.894          +1.355
short input to short history       -0.525          +1.120
noise model to noise model         -0.481          +0.668
frame set to normalizers           -0.474          +3.732 (to the
                                                   copies); copy to
                                                   product +0.379
long input to delay line           -0.456          over +2.5
long input to ``lexp_tready``      -0.446          +0.631 (long
                                                   input to a port)
issue stages to row muxes          -0.190          +0.998
stall enable                       -0.256          +0.638 (to
                                                   ``sexp_tready``)
worst setup, whole design          -1.382          +0.379
=================================  ==============  ==============

The worst path of route-15 runs inside the normalizer, from the local
ratio copy through the multiply to ``short_norm_q`` (+0.379 ns): the
long wire that budget-1 charged to it now ends at the copy, with
+3.732 ns. The delay-line read holds 6.759 ns in its two cycles
(9.518 ns of macro clock-to-output, then 2.925 ns of buffers to the
capture registers).

Sign-off
--------

signoff-14 judged route-15's final database:

::

   PASS  slack        39 of 39 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 556 s
   OPEN  bench        14 of 16 items passed, 510 s
   OPEN  coverage     1 of 2 items passed, 880 s
   OPEN  mutants      0 of 1 items passed, 1520 s
   OPEN  gatesim      20 of 24 items passed, 1539 s
   PASS  drc          3 of 3 items passed, 2760 s
   SIGNOFF OPEN gila_hdr (not signed off): 25 passed; open: bench, coverage, mutants,
       gatesim; not applicable: frozen, rebuilt, levels, faults, record

Every open item comes from the two bench runs that assume the 85 MHz
period (runs/speed_1.rst, ``signoff/pending``). The release bars
(``--release``) allow nothing open and were not run.

===============================  ==================  ==================
figure                           route-14 (85 MHz)   route-15 (100 MHz)
===============================  ==================  ==================
setup, slow corner               +0.382 ns           +0.379 ns
hold, fast / typical             +0.097 / +0.164 ns  +0.095 / +0.169 ns
clk latest, mean, skew (own)     2.268, -, 0.570 ns  2.192, 1.978,
                                                     0.500 ns
pclk latest, skew (own)          1.587, 0.256 ns     1.630, 0.310 ns
clock pin slew, typical          125 ps              125.9 ps
stall enable slack, slew         +1.508, 0.548 ns    +0.638, 0.568 ns
frame parameters slack, slew     +1.290, 0.568 ns    +3.732, 0.524 ns
power, workload                  37.77 mW            45.21 mW
workload energy                  3,541.3 nJ          3,621.9 nJ
IR drop                          0.535 mV, 0.045%    0.645 mV, 0.054%
DRC                              0                   0
synthesized logic cells          40,977              41,498
placed cells                     60,299              60,903
cell area                        0.877 mm2           0.900 mm2
spare groups                     65, 975 cells,      63, 945 cells,
                                 199.9 um            199.3 um
power floor, least slack         1.160 ns            0.2 ns bar met,
                                                     5,345 cells
===============================  ==================  ==================

The routed `clk` skew is 0.500 ns, at the specification's aim, against
0.570 ns in route-14 (R-22), and the latest sink is 76 ps earlier. The
workload power stays under the 46.3 mW budget. Per cycle the block draws
2.3% more energy than release 1.5, mostly in the registers of the new
stages and copies and in larger repair and tree cells.

===========================  ================  ================
power by kind (mW)           route-14          route-15
===========================  ================  ================
clock tree cells             7.093             8.532
clock gates                  0.681             0.796
registers                    15.297            18.241
SRAMs (sign-off's model)     6.727             7.840
logic                        7.621             9.323
hold buffers                 0.348             0.475
total                        37.77             45.21
===========================  ================  ================

At 100/85 of route-14's figures the tree would take 8.34 mW, the
registers 17.99 mW and the logic 8.97 mW. Counting the SRAM accesses
gives 25.52 mW for the eight macros against sign-off's 7.84 mW, a total
of about 62.9 mW (integration notes, Power).

Own checks
----------

``scripts/own_checks.sh`` ran on the same build: ``Own checks: 18 passed, 2 failed``.

- ``abstract``: the abstract LEF differs from release 1.4's and 1.5's in
  its obstruction rectangles, which reach y = 1592.365 um instead of
  1588.23 um on every layer. Outline, pins, pin order, macro places and
  supply stripes are unchanged. The one signal wire above the stripes'
  end is a tie net (``net995``), from a tie-low cell in the normalizer to
  a motion register's D pin 775 um away, which the router took north out
  of the core to y = 1592.22 um. Why the tie cell lies that far from its
  load was not looked into. It stands open in ``signoff/pending``.
- ``sustained_run``: the script looked for the four-frame run's log
  under its old name, without ``period_ns=10.0``. It now takes the name
  from design.json, and on the same build it passes on the RTL and the
  final netlist (61,440 of 61,440 pixels, none lost or repeated, each
  frame's own parameters from its first pixel); on a design.json that
  names another run it fails on the missing log.

The floorplan check passed with the channel density open (66.3%), and
``broadcast``, ``clock_tree``, ``power_floor``, ``spares``,
``scan_shift``, ``reset_xprop`` and the others passed as listed in the
run's log.
