Release 1.4: route-12, signoff-11 and signoff-11r
=================================================

.. image:: route_12.png
   :width: 100%

route-12 is one uninterrupted ``make signoff`` from a fresh clone of
commit 04e06fa, beside the folder that holds the lock, with an empty
build folder and the thread counts pinned in the Makefiles. The
picture is drawn from its GDS by ``scripts/layout_picture.py``;
doc/metal_eco.png shows the patched area close up
(``scripts/eco_picture.py``).

=======================================  ========  =======
step                                     ends at   minutes
=======================================  ========  =======
new RTL's synthesis (equivalence ref)    06:22:48  1
release 1.3 exported and rebuilt         07:50:23  88
metal-only change (``make metal-eco``)   08:00:41  10
views                                    08:03:16  3
sign-off (signoff-11)                    08:43:07  40
view comparison and own checks           09:02:12  19
every step                               09:02:12  160
=======================================  ========  =======

The run started at 06:22:03.

The rebuilt base
----------------

``make base`` exported 08ef852 from the clone's history into
``build/base`` and ran that commit's own ``make final``. Every stage ran
(synthesis 06:23, placement 06:31, global routing 06:35, detailed
routing 06:51, ECO 07:26, hold 07:36, spares 07:47). The own check
``base_identity`` then compared its final files with route-11's
manifest (``flow/release_1_3.sha256``)::

   check_base: 6_final.odb    1c90e600db523c82 1c90e600db523c82 match
   check_base: 6_final.def    7a6631a2273e77ea 7a6631a2273e77ea match
   ...
   check_base: 6_final.gds    9fc840d93374eef4 9fc840d93374eef4 match
   check_base: 6_final.spef   7eb05b5d82d07480 7eb05b5d82d07480 match
   check_base: PASS: all 6 files match release_1_3.sha256

The odb, DEF, netlist and SDC are compared byte for byte, the GDS with
the dates of its library and cell records set to zero, and the SPEF
without its ``*DATE`` line, the only parts that differ between two
rebuilds. The same check on the changed layout fails, as the own check
``base_identity_changed`` requires (5 of 6 files differ; the SDC is the
base's own).

The metal-only change
---------------------

The stage is that of metal-1, and its results equal metal-1's byte for
byte (``6_1_fill.odb``, ``6_final.odb``, ``6_final.def`` and
``6_final.v``), so the figures of runs/metal_1.rst on the change hold
for route-12: 24 nets routed again by the stage and 3 more moved by the
router (27 in all: 7 new, 19 signal nets, 1 register clock leaf, no
inner clock net), no cell added, removed, moved or resized, no antenna
fault, and the mending session changed no net. The abstract LEF is
byte for byte route-11's.

``scripts/layer_changes.py`` (own check ``layer_changes``) gives the
masks that the change costs::

   Layer changes: layer       base shapes   changed  removed  added  nets
   Layer changes: Metal1           185380    185388       27     35    24
   Layer changes: Via1             184962    184970       27     35    24
   Layer changes: Metal2           555794    555913      192    311    27
   Layer changes: Via2             167794    167847       69    122    27
   Layer changes: Metal3           328375    328530      132    287    27
   Layer changes: Via3              40633     40653       15     35    13
   Layer changes: Metal4           113627    113658       35     66    13
   Layer changes: Via4              40738     40736        4      2     2
   Layer changes: Metal5            75464     75461        6      3     2
   Layer changes: TopVia1            6685      6685        0      0     0
   Layer changes: TopMetal1          6774      6774        0      0     0
   Layer changes: Metal5: u_apb_regs/_1505_ u_apb_regs/net13602
   Layer changes: PASS, 9 layers changed, none of the 4 frozen

Nine masks change: Metal1 to Metal5 and Via1 to Via4. Metal5 and Via4
change on two nets only, the buffered ``apb_pwdata[9]`` and the
``STATUS`` decode's new run to g62 (runs/metal_1.rst).

Sign-off
--------

``signoff run signoff/gila_hdr.toml -j 8 --record`` (signoff-11) took
40 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 133 s
   PASS  frozen       11 of 11 items passed, 326 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 477 s
   PASS  bench        16 of 16 items passed, 946 s
   PASS  lvs          11 of 11 items passed, 1125 s
   PASS  gatesim      24 of 24 items passed, 1439 s
   PASS  mutants      2 of 2 items passed, 1481 s
   PASS  rtl          7 of 7 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 2390 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gila_hdr: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` was judged against the rebuilt release 1.3 database:
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
are 0 and ``nets_rerouted`` is 27. Ports, pins, pin order, outline, base
layers (fill included) and the clock tree are unchanged but for the one
excepted sink, ``spare_g02_dff1``, and TopVia1, TopMetal1, TopVia2 and
TopMetal2 hold no changed shape. ``equiv`` proved the patched netlist
against the new RTL's synthesis, and ``rtl`` compared it with the new
RTL, with the scan chain's new link held in functional mode. The DRC
ran the kit's 862 rules with no marker, and DRC, LVS and IR drop
(0.717 mV, 0.060%) pass.

==================  ==============  ==============  ==============
slack (ns)          slow            typical         fast
==================  ==============  ==============  ==============
func setup          +0.284          +3.444          +4.577
func hold           +0.367          +0.210          +0.114
shift setup         +31.101         +34.585         +36.503
shift hold          +0.367          +0.210          +0.114
==================  ==============  ==============  ==============

These are route-11's worst slacks to the picosecond. Power on the
workload is 43.77 mW, 12.64 mW of it in the clock tree's cells, as in
route-11. After sign-off, ``scripts/compare_views.py`` passed 13 of 13
items: the views' netlists equal sign-off's byte for byte, each
corner's SPEF equals sign-off's but for ``*DATE``, and the written
SDC's reference registers are ``u_noise_model/gen_lane[1].slope_q[0]``
(``clk``) and ``u_apb_regs/shadow_sat_gain[10]`` (``pclk``), sign-off's
own at the slow corner. At the fast corner sign-off takes
``u_blend/out_pixel[13]`` and ``u_apb_regs/shadow_motion_gain[1]``,
which see the clock 5.9 ps and 2.7 ps earlier than the written ones.

Own checks
----------

``scripts/own_checks.sh`` passed all 17 checks (``Own checks: 17
passed, 0 failed``), and ``make signoff`` ended with exit 0:

=======================  ==================================================================
check                    last line
=======================  ==================================================================
base_identity            ``check_base: PASS: all 6 files match release_1_3.sha256``
base_identity_changed    the check failed as it must on the changed layout
layer_changes            ``Layer changes: PASS, 9 layers changed, none of the 4 frozen``
scan_shift               ``PASS: 8 chains, 5876 scan flops, each shifted exactly, in 63 s``
reset_xprop              ``PASS: 15 control outputs known after reset``
clock_tree               ``PASS, clk and pclk within the limits``
clock_path               the latest sink's stages (a report)
sram_loads               ``PASS, 384 pins, worst 0.0537 pF ... margin +0.0039 pF``
sram_straps              ``PASS, 544 VDD! shapes on 8 SRAMs, every one under a Via4``
floorplan                ``Floorplan check: passed`` (on the rebuilt base's placement)
congestion               ``PASS, no tile over 100.0%`` (on the rebuilt base's global route)
broadcast                stall enable +1.467 ns, 0.416 ns; frame parameters +1.281 ns, 0.528 ns
spares                   ``PASS: 7 spare cells used, every kind within 200 um of an unused
                         spare (largest 199.5 um)``
spares_one_deleted       the check failed as it must with one group deleted (1,212 to
                         1,524 logic cells beyond 200 um, by kind)
clock_power              ``Clock power: PASS``
sustained_run            ``sustained run: pass``
new_line_mutants         ``new line mutants: PASS, every mutant killed`` (12 of 12)
=======================  ==================================================================

The scan check traced chain 0 with 524 flops, one more than release
1.3's 523, with ``spare_g02_dff1`` between ``u_apb_regs/status_q[0]``
and ``status_q[3]``, and every other chain as in the base. The spare
check judged the 200 um rule on the rebuilt base first (66 groups, the
largest distance 199.5 um) and then listed the used spares and the
coverage left by kind::

   Spares:   sg13g2_inv_1         130 of 132 unused,   194.0 um at u_short_history/wire7706, 0 cells beyond 200 um
   Spares:   sg13g2_mux2_1         65 of  66 unused,   193.7 um at u_delay_line/wire13179, 0 cells beyond 200 um
   Spares:   sg13g2_nand2_1        64 of  66 unused,   194.5 um at u_delay_line/wire13169, 0 cells beyond 200 um
   Spares:   sg13g2_o21ai_1        65 of  66 unused,   198.9 um at u_short_history/wire7706, 0 cells beyond 200 um
   Spares:   sg13g2_sdfrbpq_1     131 of 132 unused,   199.5 um at u_delay_line/wire12959, 0 cells beyond 200 um
   Spares: PASS: 7 spare cells used, every kind within 200 um of an unused spare (largest 199.5 um)

Release bars
------------

``signoff run signoff/gila_hdr.toml --release -j 8 --out
build/signoff/release`` (signoff-11r) on the same build, after the main
run had written runs/signoff.csv, took 26 minutes::

   PASS  record       17 of 17 items passed, 0 s
   PASS  drc          3 of 3 items passed, 957 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS gila_hdr: 31 passed; not applicable: rebuilt, levels, faults

In this mode the command leaves the kit's extra DRC rules out for a
design of over 10,000 cells, so its DRC ran 590 rules, where the main
run's ran 862 and passed with them. The record check compared the 17
figures with the row that signoff-11 wrote.

Against route-11
----------------

``scripts/judge_against_base.sh`` timed every endpoint of the rebuilt
base and of route-12 in each mode at each corner, with sign-off's
extraction on both sides (route-11's own sign-off run for the base,
whose database is byte for byte the rebuilt one), and compared them.
It was run by hand after ``make signoff``::

   BASE_ODB=build/base/build/flow/results/ihp-sg13g2/gila_hdr/base/6_final.odb \
   BASE_SPEF_DIR=<route-11 build>/signoff/gila_hdr/parasitics \
   ODB=build/flow/results/ihp-sg13g2/gila_hdr/metal_eco/6_final.odb \
   SPEF_DIR=build/signoff/gila_hdr/parasitics \
   ECO_LOG=build/flow/logs/ihp-sg13g2/gila_hdr/metal_eco/6_0_metal_eco.log \
   OUT=<folder> SESSIONS=4 scripts/judge_against_base.sh

   mode   corner compared  largest setup move     largest hold move    >10 ps  cone
   func   slow      26405  -27.913 ps             +26.389 ps               27    95
   func   typ       26405  -16.284 ps             +16.404 ps               11    95
   func   fast      26405  -10.942 ps             +10.756 ps                2    95
   shift  slow      26405  -27.939 ps             +26.415 ps               24    95
   shift  typ       26405  -16.279 ps             +16.404 ps               11    95
   shift  fast      26405  -10.935 ps             +10.757 ps                2    95
   FAIL: 158430 endpoint pairs outside the cone in 6 views, largest setup move -27.939 ps, largest hold move +26.415 ps, 77 beyond 10 ps; 570 cone endpoints listed; 124 failed items

The summary equals metal-1's line for line. The judged tolerance of
10 ps outside the changed cone is missed at 77 endpoint views (124
setup and hold items), by up to 27.9 ps at the slow corner, 16.4 ps at
the typical and 10.9 ps at the fast. Each move was traced to coupling
(runs/metal_1.rst, Against route-11): every net whose extracted
capacitance changed by more than 1 fF, outside the rerouted ones, lies
within 3 um of a rerouted wire. The moves lower setup slack and raise
hold slack; the least slack among the moved endpoints is 2.593 ns of
setup and 0.370 ns of hold. No limit is missed, and the worst slacks of
the block equal route-11's.

Inside the cone (95 endpoints a view) the least setup slack is 1.101 ns
(``u_apb_regs/prdata[3]``, slow) and the least hold slack 0.166 ns
(``u_apb_regs/status_q[1]``'s SCD, fast). The read paths of ``prdata[0]``
and ``prdata[9]``, which the change lengthened, lost up to 551 ps of
setup slack at the slow corner. The new register has 5.104 ns of setup
and 0.761 ns of hold at D (slow) and 0.270 ns of hold at the fast
corner; its scan input holds by 0.200 ns from ``status_q[0]``, and
``status_q[3]``'s scan input by 0.294 ns from the new register, at the
fast corner in shift mode (0.193 ns on the old link).

==================  ==========  ==========  ==========  ==========
clock figure (ns)   route-11    route-12    move (ps)   judged
==================  ==========  ==========  ==========  ==========
clk latest          2.159       2.154       -5          within 5
clk mean            1.958       1.957       -1          within 5
clk skew            0.407       0.402       -5          within 5
pclk latest         1.597       1.597       0           within 5
pclk mean           1.478       1.477       -1          within 5
pclk skew           0.322       0.322       0           within 5
==================  ==========  ==========  ==========  ==========

The ``clk`` figures moved through ``clk_east_half_1_net``, an upper
net of the tree whose wires stayed, which lost 2.6 fF of coupling where
the change moved its neighbours. ``pclk_region_0_leaf_3_net``, the leaf
that took the new register, was routed again with its eight loads. The
sign-off arrivals at its sinks are reported apart:

===============================  ==================  ==================
sink of the leaf (slow corner)   route-11 (ns)       route-12 (ns)
===============================  ==================  ==================
``u_apb_regs/status_q[0]``       1.2901              1.2919
``u_apb_regs/status_q[1]``       1.2902              1.2921
``u_apb_regs/status_q[2]``       1.2908              1.2931
``u_apb_regs/status_q[3]``       1.2908              1.2931
``u_sync_core_reset/q``          1.2907              1.2930
``commit_request``               1.2909              1.2932
``u_sync_ack/q``                 1.2909              1.2932
``spare_g02_dff1`` (new)         tied, not clocked   1.2931
===============================  ==================  ==================

The leaf's sinks arrive 1.8 to 2.3 ps later with the eighth load on it,
and the new register arrives with its neighbours (own check
``clock_tree``, sign-off's slow extraction). They sit near the middle of
the ``pclk`` range (1.275 to 1.597 ns).

The stall enable's slack is +1.467 ns against +1.463 ns and its worst
transition 0.416 ns as before; the frame parameters keep +1.281 ns and
0.528 ns. No slew, capacitance or fanout limit is missed (sign-off's
``electrical``, 19 of 19).
