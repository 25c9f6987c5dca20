Gila-HDR releases
=================

Gila-HDR is released as a commit of this repository, and the repository
carries no tags. Each release contains the RTL, testbench and reference
model, the constraints by mode, the flow with its hooks and ECO stage,
the sign-off configuration, the documents and the run records. In each
of them ``make views`` writes the hand-off views (GDS with the SRAMs,
abstract LEF, netlists with and without supply pins, SDC by mode, SPEF
and Liberty at the slow and fast corners).

=======  =========  ==============================================  ====================================================
release  commit     run                                             state
=======  =========  ==============================================  ====================================================
1.0      20e9fac    route-7, signoff-6 (make signoff at ead8c81)    not signed off: clock insertion delay 3.011 ns
1.1      e4ccc56    route-9, signoff-7 (make signoff at b4773c9)    not signed off: hold, one capacitance pin, clock
                                                                    skew 0.631 ns; insertion delay met at 2.661 ns
1.2      856e76f    route-10, signoff-9 (make signoff at eecb971)   signed off: SIGNOFF PASS, 29 checks, lock compared,
                                                                    own checks 10 of 10
1.3      08ef852    route-11, signoff-10 (make signoff at 08ef852)  signed off: SIGNOFF PASS, 30 checks with frozen,
                                                                    lock compared, own checks 13 of 13
1.4      04e06fa    route-12, signoff-11 (make signoff at 04e06fa)  signed off: SIGNOFF PASS, 30 checks with frozen
                                                                    against the rebuilt release 1.3, every cell figure
                                                                    0, lock compared, own checks 17 of 17
1.5      2326e2d    route-14, signoff-13 (make signoff from a       signed off: SIGNOFF PASS, 29 checks, lock compared,
                    clean clone at 2326e2d)                         release bars 30, 37.77 mW; own checks 19 of 19
1.6      0a3bbb2    route-18b, signoff-18 (route-18's build         100 MHz grade with the pairing mended, also while
                    folder from make signoff, taken on from the     a stream drops a frame; not signed off: 21 checks
                    spare stage with the leaf stage; every stage    passed item by item, rtl failed, DRC, LVS and
                    on 0a3bbb2's content)                           gate-level runs not finished; setup +0.213 ns,
                                                                    broadcast passes
=======  =========  ==============================================  ====================================================

Releases 1.0 and 1.1
--------------------

Releases 1.0 and 1.1 were not signed off. Release 1.0 missed the clock
insertion delay (3.011 ns against 2.7 ns). It is commit 20e9fac, which
records route-7, and its flow, constraints, RTL and sign-off
configuration are those of ead8c81, at which route-7 ran.

Release 1.1 replaced the clock tree with one placed by the flow's own
script (``flow/clock_tree.tcl``) and met the insertion delay (2.661 ns).
It also holds the SRAM read pins to 57.6 fF and derates the hand-off
models' check arcs. Its ECO stage rerouted three upper clock nets, which
cost hold at the fast corner, one capacitance pin and the skew limit
(0.631 ns). Release 1.1 is commit e4ccc56, which records route-9 and
signoff-7. The flow, constraints, RTL and sign-off configuration there
are those of b4773c9, at which route-9 ran, except ``signoff/pending``,
which lists the misses that signoff-7 found in place of the clock
insertion delay.

Release 1.2
-----------

Release 1.2 adds the hold stage after the ECO (5a7962c) and keeps the
clock tree's inner wires as detailed routing made them through the ECO
and hold stages, with the mending session (dc75ca0 to 8bb16b4,
runs/eco_4.rst). It repairs hold and overloaded nets after the ECO on
its own extraction and lets the router mend the last faults at the held
wires. Release 1.2 is commit 856e76f, which records route-10 and
signoff-9. The flow, constraints, RTL, sign-off configuration and empty
``signoff/pending`` there are those of eecb971, at which route-10 ran,
and only records, documents and pictures differ.

Release 1.3
-----------

Release 1.3 adds 66 groups of spare cells after the hold stage, into
space that fill cells held (``make spares``, ``flow/spare_plan.py`` and
``flow/spares.tcl``). It also adds the ``[frozen]`` comparison to the
sign-off configuration and the project's own spare checks, and sign-off
compared it with the hold stage's layout (runs/route_11.rst). Its flow up
to the end of the hold stage is release 1.2's. Release 1.3 is commit
08ef852, at which route-11 ran. The commits after it up to 163b9a3
change only records and documents.

Release 1.4
-----------

Release 1.4 adds ``STATUS.CORE_RESET_SEEN``, which records a core reset
too short to be seen between two reads of ``STATUS``, and sets
``ID[7:0]`` to 1, so that software can tell that the flag is there
(Gila-HDR interface, APB registers). It is a change of function after
the RTL freeze (7cdce31), made on release 1.3's layout with seven of its
spare cells (Gila-HDR specification, Spare cells). No cell is added,
removed, moved or resized, fill included, and 27 nets are routed again.
Nine layers change (Metal1 to Metal5 and Via1 to Via4), so the change
costs nine masks, and the base layers and the top metals stay as they
are.

The RTL was frozen at commit 2169b20, after the first full sign-off run
had been read, and the outline with it: die 3288.96 x 1598.94 um
(5,258,849.7 um2), core 3268.80 x 1576.26 um. Each later RTL change
names its reason (a report, a review finding or a failing test) in its
commit. Before release 1.4 these were the core reset seen by the APB
side (R-5), the APB access phase (R-6), and the frame token's drain
check and the copies of the stall enable (setup paths of signoff-2).

Sign-off
~~~~~~~~

Release 1.4 was signed off. Its run (route-12, signoff-11) is one
uninterrupted ``make signoff`` from a fresh clone of commit 04e06fa, with
an empty build folder, beside the folder that holds the lock
(runs/route_12.rst). That run first rebuilt release 1.3's layout from its
own commit (08ef852) and found it byte for byte route-11's, then made
release 1.4's change on it in the metal and via layers alone.

The verdict is ``SIGNOFF PASS gila_hdr: 30 passed``. The lock was
compared (2 of 2), and ``frozen`` was judged against the rebuilt release
1.3 database with every cell figure 0. ``equiv`` and ``rtl`` pass against
the new RTL, and ``signoff/pending`` is empty. All 17 of the project's
own checks pass, the base identity check among them. The release bars
(``signoff run --release``, signoff-11r) on the same build give
``SIGNOFF PASS gila_hdr: 31 passed`` (record 17 of 17). In that mode the
command leaves the kit's extra DRC rules out for a design of over 10,000
cells, so its DRC ran 590 rules against the 862 of the main run, which
passed with them.

The worst slacks and clock figures stay within 1 ps and 5 ps of
route-11's. However, 77 endpoint views outside the changed logic move by
more than the 10 ps that the comparison allows, by up to 27.9 ps at the
slow corner, and every one was traced to coupling with the rerouted
wires (runs/route_12.rst, Against route-11).

Figures
~~~~~~~

The figures come from route-12 and signoff-11 at commit 04e06fa, and
``runs/signoff.csv`` holds the figures that signoff-11 recorded.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Target
     - Specification
     - Measured
     - Run
   * - core clock, setup
     - 85 MHz (11.764 ns), slow corner, 5% OCV, 0.35 ns uncertainty
     - WNS +0.284 ns (bank 5 read into its register), as in route-11
     - ``signoff-11``
   * - hold
     - met at the fast corner
     - WNS +0.114 ns at the fast corner, +0.210 ns at the typical, in
       both modes
     - ``signoff-11``
   * - APB clock
     - 50 MHz
     - met, and the changed read paths keep at least 1.101 ns of setup
       slack
     - ``signoff-11``, endpoint comparison
   * - port budgets
     - 4.7 ns west, 5.3 ns east, 10 ns south
     - met (part of the slack check)
     - ``signoff-11``
   * - insertion delay
     - at most 2.7 ns, slow corner
     - 2.154 ns latest register or SRAM clock pin, mean 1.957 ns (own
       script, sign-off's extraction), against 2.159 ns and 1.958 ns in
       route-11
     - own check, ``route-12``
   * - skew
     - at most 0.6 ns
     - 0.402 ns over every register and SRAM clock pin (0.407 ns in
       route-11)
     - own check, ``route-12``
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - met, with the worst SRAM read pin at 0.0537 pF against the
       0.0576 pF margin (check's figure)
     - ``signoff-11``, own check
   * - crossings
     - every crossing declared and synchronized
     - 6 of 6 pass
     - ``signoff-11``
   * - static IR drop
     - at most 3%
     - 0.060% (0.72 mV)
     - ``signoff-11``
   * - DRC, LVS
     - no marker, no mismatch
     - DRC pass, LVS pass
     - ``signoff-11``
   * - size
     - about 31,000 cells
     - 40,977 logic cells in the new RTL's synthesis by sign-off's count
       (41,119 in release 1.3's), 60,219 placed cells with 990 spare and
       tie cells (7 of them in use), 0.939 mm2 of cells, all as placed in
       release 1.3
     - ``signoff-11``
   * - registers
     - ``STATUS.CORE_RESET_SEEN`` and ``ID`` = 0x47480101 (Gila-HDR
       interface)
     - bench run ``reset_seen`` passes on the RTL and both netlists, and
       12 of 12 mutants of the changed lines are killed
     - ``signoff-11``, own check
   * - metal-only change
     - release 1.3's base layers, top metals, ports, pins, outline and
       clock tree kept
     - frozen 11 of 11 (0 cells added, removed, moved or resized, 27 nets
       rerouted), nine masks (Metal1 to Metal5, Via1 to Via4)
     - ``signoff-11``, own check ``layer_changes``
   * - base
     - ``make signoff`` rebuilds release 1.3 and shows it is route-11's
     - odb, DEF, netlist and SDC byte for byte, GDS and SPEF but for their
       dates
     - own check ``base_identity``, ``route-12``
   * - spare cells
     - under 2% of placed cells, every logic cell near a spare of each
       kind
     - 66 groups, 990 cells (1.67% of route-10's 59,229). After the change
       7 are used, and every kind is within 199.5 um of an unused spare
       from every logic cell
     - own check ``spares``, ``route-12``
   * - outline
     - about 2:1, 52% starting utilization, frozen
     - die 3288.96 x 1598.94 um (5,258,849.7 um2, the locked goal), core
       3268.80 x 1576.26 um, 51.8% at placement by the specification's
       measure
     - ``signoff-11``, floorplan check
   * - throughput
     - at least 87.4% of cycles
     - 99.91% over whole 1920-wide rows
     - bench ``workload``, ``signoff-11``
   * - sustained run
     - four 320x48 frames, 30% stalls, new parameters each frame,
       bit-exact
     - pass on the RTL and the final netlist (seed 1, 47,579 cycles), each
       frame on its own parameters from its first pixel
     - own check ``sustained_run``, ``route-12``
   * - stall enable
     - routed slow-corner slack and worst transition, no exception
     - four copies, slack +1.467 ns (+1.463 ns in route-11), worst
       transition 0.416 ns, 87 nets, 260 loads
     - own check ``broadcast``, ``route-12``
   * - broadcast nets
     - routed slow-corner slack and worst transition, no exception
     - slack +1.281 ns, worst transition 0.528 ns, 1,421 nets, 5,048
       loads, as in route-11
     - own check ``broadcast``, ``route-12``
   * - coverage
     - 90% of lines and branches
     - 99.8% of lines, 99.4% of branches
     - ``signoff-11``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 96.7%, 100%
     - ``signoff-11``
   * - power
     - recorded
     - 43.77 mW on the workload at the typical corner, 12.64 mW of it in
       the clock tree's cells (sign-off's split)
     - ``signoff-11``

What release 1.4 closed
~~~~~~~~~~~~~~~~~~~~~~~

With release 1.4 every target of the table above was met. The
specification, interface and review table were complete, with the review
findings up to R-19 and RV-8 fixed or answered. The reference model and
the testbench, whose twelve runs pass the bench, coverage, mutant and
gate-level checks on both netlists, were closed. So were the floorplan,
pins, power grid with the SRAM straps, scan swap and stitching, and the
clock tree's structure and budget (2.154 ns, skew 0.402 ns in the final
layout). Routing had no overflow, no router violation and no antenna
violation. Setup and hold were met in both modes at every corner, and the
SRAM read pins stayed within a tenth of their table end (R-12). GDS, DRC,
LVS and static IR drop passed. The hand-off views were closed with their
own checks, the models derated as the block (R-13) and the comparison
with sign-off's files (R-18). The sustained run, the spare cells and
their spread, and release 1.4's change in metal alone passed, with
equivalence to the new RTL, the rebuilt base shown equal to route-11 and
the spare coverage left after the change (R-19).

No target was left open. The comparison with route-11 allows every
endpoint outside the changed logic 10 ps, and 77 endpoint views (27 in
the functional mode at the slow corner) move by more, up to 27.9 ps,
through coupling with the rerouted wires. They were traced and left, and
those endpoints keep at least 2.593 ns of setup and 0.370 ns of hold
slack.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

You build release 1.4 from its own commit with the repository's history::

   git checkout 04e06fa && make signoff

At 04e06fa, ``make signoff`` runs the new RTL's synthesis (the
equivalence reference), ``make base``, ``make metal-eco``, GDS and the
views, then ``signoff run --record`` in full, the comparison of the views
with sign-off's files and the project's own checks
(``scripts/own_checks.sh``). ``make base`` exports 08ef852 from the
repository's history by ``git archive`` into ``build/base`` and rebuilds
release 1.3's final layout there with that commit's own Makefile and
flow. ``make metal-eco`` then makes release 1.4's change on that layout.
The spare cells are joined by the plan in ``flow/metal_eco_plan.tcl``,
the changed nets are routed by ``flow/metal_eco.tcl``, and the flow's
report and GDS steps run in the flow variant ``metal_eco``.

A checkout without the history of 08ef852 cannot rebuild release 1.4,
and ``make signoff`` stops there with a message that says so. The
commits after 04e06fa change records and documents and the scripts that
read a build for them (the endpoint comparison with route-11 and the
integration figures). The flow, constraints, RTL, sign-off configuration
and the checks that ``make signoff`` runs for release 1.4 are those of
04e06fa.

Weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.4 cannot freeze Metal5 and Via4. ``apb_pwdata[9]`` reaches
  the APB logic only over nets with Metal5 segments, and the documented
  metal-only procedure routes a net whose pins change again whole, so two
  nets' Metal5 segments are drawn anew.
- The metal change's detailed routing also moved three nets whose pins
  did not change (``net15503``, ``u_apb_regs/net9559``,
  ``u_frame_params/net14832``) while it cleared its own violations. The
  coupling of the rerouted wires moves endpoints outside the changed
  logic by up to 27.9 ps (see above).
- Two spares of the patch stand away from the logic they serve. g62's
  select is about 300 um from the APB decode, because the 630 um wire
  from g02 broke the antenna rule, and g63's NAND2 was taken because
  g17's was the only one within 200 um of 259 logic cells. Their wires
  stay within the antenna rule and leave over 1.1 ns of setup slack.
- The comparison of every endpoint with route-11
  (``scripts/judge_against_base.sh``) is not part of ``make signoff``. It
  needs route-11's own sign-off extraction, which the release run does
  not make for the rebuilt base, and it ran by hand on metal-1 and
  route-12.
- The scan check's expected neighbours of the new register are written
  in ``scripts/own_checks.sh``, not read from the plan.

Pictures
~~~~~~~~

``doc/layout.png``, the picture of the README, shows the routed block of
route-12, drawn from its GDS by ``scripts/layout_picture.py``. It shows
the six delay-line banks in two rows, the channel of logic and wiring
between them, the history banks at the north and south of column 4 with
the parameter sets and arithmetic between them, the APB strip along the
south edge, and the TopMetal1 supply stripes over everything.
``doc/units.png`` shows the same placement with the cells coloured by
unit, ``doc/clock_tree.png`` the clock tree, ``doc/spares.png`` the spare
groups with their 200 um reach, and ``doc/metal_eco.png`` release 1.4's
patch, with the seven spare cells it uses and the 24 nets it routed
again.

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's function, built from the RTL
to recover power. The RTL and registers are release 1.4's, and ``ID``
stays 0x47480101. Its target is a sign-off power of at most 39.39 mW,
10% below release 1.4's 43.77 mW. No metal change is made in it, and
``make signoff`` on main builds it from the RTL. The breakdown, the
trials and the plan are in runs/power_1.rst. Its first layout, route-13
at commit 2d77962 (runs/route_13.rst), drew 37.72 mW and had sign-off's
PASS, but the own check ``broadcast`` failed on the transition of two
nets, and its run was resumed at the spare stage after two fixes. The
ECO and hold stages now repair transitions on the extracted wires, and
the spare plan tests its centres for room for the spare register
(runs/eco_5.rst). The release run, route-14 and signoff-13
(runs/route_14.rst), is one ``make signoff`` from a clean clone of
2326e2d. It draws 37.77 mW, passes sign-off and every own check, and
reads +0.382 ns of setup slack against route-13's +0.021 ns.

Release 1.6
-----------

Release 1.6 is the 100 MHz grade of release 1.5's function, in the same
abstract. The registers and ``ID`` are release 1.5's. The delay line's
read takes two cycles, which adds one cycle of latency (20 cycles from a
row's last short beat to its ``hdr_tlast``), the delay line applies the
stall enable at its banks, the normalizers and weight ramps keep local
copies of their frame parameters, and the window and the noise model
have shorter logic (Gila-HDR specification, Period budget). The flow
sizes the clock tree's roots and leaves again on the global routes,
every stage that routes again reports its transitions, and the hold
plan's figures are valid (R-22 to R-24). The integration notes give the
SRAM power by access count beside sign-off's (R-25).

Its first run was route-16 and signoff-15 (runs/route_16.rst), at
e92b8ba: one uninterrupted ``make signoff`` in a fresh clone, with an
empty build folder. It differs from route-15 (runs/route_15.rst, a run
resumed twice after faults of the project's own scripts) in two flow
changes: every tie input gets its own tie cell after the buffer removal,
which brings the abstract back to release 1.5's byte for byte, and the
slot beside the north history bank is kept free of cells, so the spare
plan covers the whole layout. Two of the own checks fail on it by small
margins (``sram_loads``, one read pin at 0.0604 pF against 0.0576 pF, and
``power_floor``, one downsized register at 0.180 ns against 0.2 ns), and
both stand in ``signoff/pending``. Two runs
of the locked testbench assume the 85 MHz period and fail at 10 ns with
release 1.5's RTL as well, so sign-off reads OPEN with them and the
checks that need every run to pass, and the channel's cell density
reads 66.2% against the plan's bound of about 65%. Release 1.5 remains
the signed-off 85 MHz grade, built from 2326e2d.

Release 1.6 was next commit a9a24b4 with its layout route-17 and
sign-off signoff-16 (runs/route_17.rst). Its RTL follows the rules of
the specification (Framing, pairing and discard) for frames cut by
framing errors and resets, and carries every ``STATUS`` event to
``pclk``; the register map and ``ID`` are unchanged. Route-16's RTL
paired a short frame with another frame's long frame for good after six
input sequences (a short frame without its ``tuser``; at stagger 0 a
short start while the long stream drops beats, after a long framing
error or a core reset; a long frame without its ``tuser``; a ``tuser``
in mid-frame; more than three orphans) and could lose a ``STATUS`` flag
when two events of one kind came on consecutive cycles. Route-17 reads
the same 25 passed checks and the same four open items as route-16;
setup is +0.341 ns, 45.19 mW. The own checks ``sram_loads`` and
``power_floor`` pass on it, and ``broadcast`` fails on one stall enable
pin at 0.647 ns against 0.6 ns (``signoff/pending``).

Release 1.6 is now commit 0a3bbb2 with its layout route-18b and
sign-off signoff-18 (runs/route_18.rst). While a stream drops the rest
of a frame, after a framing error, a cut by the other stream's error or
a discarded short frame start, its RTL follows that frame at its
geometry, so a frame that then loses its ``tuser`` is counted lost and a
stray ``tuser`` among the dropped beats starts no frame. Route-17's RTL
dropped beats up to the next ``tuser`` there and took any ``tuser`` as a
frame start, which lost count of frames or merged beats of two frames
after seven legal input sequences. The register map and ``ID`` are
unchanged. Its first layout, route-18, failed sign-off's clock slew at
three registers of one long leaf; route-18b adds the flow's leaf stage,
which splits such leaves.
Route-18b's sign-off checks passed item by item as far as they ran,
but for ``rtl`` (56 random-run differences in ``u_blend`` in cycle 0,
not traced), and the own check ``broadcast`` passes again
(runs/route_18.rst).

Build times
-----------

A whole ``make signoff`` takes 122 to 246 minutes on 15 cores, depending
on the load of the shared machine, and the sign-off command's own share
is about 35 to 72 minutes. In route-10 it took 122 minutes, 34 of them in
the ECO stage, 10 in the hold stage and 42 in the sign-off command. A
rebuild of release 1.2 for review on a loaded machine took 246 minutes,
72 of them in the sign-off command. In route-11 it took 128 minutes. In
route-12 it took 160 minutes: 88 to rebuild release 1.3, 10 for the
metal change, 3 for the views, 40 in the sign-off command and 19 for the
view comparison and the own checks. In route-14 it took 143 minutes, 83 of them in the flow
from the RTL to the GDS and 60 for the views, the sign-off command and
the own checks. Route-15 took 124 minutes in the flow from the RTL to
the GDS, spread over three starts, and 46 in the sign-off command.
Route-16 took 233 minutes to the end of the sign-off command in one
run (03:56 to 07:49 by the machine's clock, beside a CI run and other
work): 168 in the flow and the views and 65 in the sign-off command, of
which DRC took 61. Route-17's clean second build (route-17c), run at a
lower priority beside route-17, took 125 minutes from the RTL to the
end of detailed routing (84 of them in the route stage with its five
diode rounds), 112 in the ECO stage and 25 in the hold stage. Route-17's
sign-off command took about 98 minutes, bound by DRC, which passed at
5,887 s after the command's start.
