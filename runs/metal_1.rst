Metal-only change on release 1.3's layout: metal-1
==================================================

metal-1 is the development run of release 1.4's change. Its base is a
copy of route-11's build, exported from commit 08ef852 into
``build/base``, which ``make base`` found up to date, so the base stage
matched route-11's content stamps. ``make metal-eco``, ``make views``
and ``signoff run signoff/gila_hdr.toml -j 8 --out build/signoff/dev14``
then ran at 04e06fa's flow (the metal ECO stage of 1474584, whose
plan is that of the release), and ``scripts/own_checks.sh`` with
``SIGNOFF_OUT`` set to that run. Three trials of the plan came first,
with uncommitted versions of the stage on top of 7cdce31.

Trials of the plan
------------------

=========  ============================  ================================================
run        plan                          outcome
=========  ============================  ================================================
metal-t1   select in g02, NAND2 of g17   stopped: antenna fault on ``u_apb_regs/net7404``
                                         at ``spare_g02_mux2/A1``
metal-t2   as metal-t1, jumper repair    same fault after two rounds; the repair found
           after detailed routing        it and changed nothing
metal-t3   as metal-t1, jumper repair    stopped: the repair gave the set-aside inner
           after global routing          clock net ``clk`` new wires
metal-1    select in g62, NAND2 of g63   no antenna fault
=========  ============================  ================================================

The read data of bit 9 comes from a repeater 330 um north of the APB
logic. With the select in g02 its new wire to the select's input ran
630 um, mostly on Metal3, and the antenna check gave::

   Net: u_apb_regs/net7404
     Pin:   spare_g02_mux2/A1 (sg13g2_mux2_1)
       Layer: Metal3
         Cumulative area ratio:  275.52
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

A diode would add a cell. The flow's ``repair_antennas -jumper_only``
works on global routes, so after detailed routing it found the fault and
left it, and before detailed routing it routed the inner clock nets,
whose wires the stage had set aside. The select therefore moved to g62,
next to the wire, and every new wire is now at most about 360 um long.

The spare check, on a test copy of the layout, showed that g17's NAND2
is the only one within 200 um of 259 logic cells, so using it would
leave them up to 230.1 um from an unused NAND2. g63's NAND2, 115 um
east, keeps every kind within 200 um, and the plan takes it.

The change
----------

``flow/metal_eco.tcl`` resolved every join on the base database, made
the seven new nets, cut 20 pins from their nets (17 from tie nets) and
joined them, and checked fanout and open inputs::

   Metal ECO: 24 nets to route again: u_apb_regs/_0315_ u_apb_regs/_0552_ u_apb_regs/_1101_ ...
   Set aside 60970 fill cells
   Held the wires of 618 clock nets (11635 shapes) for detailed routing; 905 nets that clock registers or SRAMs are left to the router
   Detailed routing with the clock tree's inner wires held: no fault
   [INFO ANT-0002] Found 0 net violations.
   Metal ECO mend: no router fault left; 0 of 59770 routed nets changed, 0 of them inner clock nets:

The stage took 10 minutes, the report and GDS steps included. No
instance differs from the base in name, master, place, orientation or
placement status, fill included.

``scripts/rerouted_nets.py`` against the base counts 27 changed nets:
the 7 new ones, 19 signal nets and one register clock leaf
(``pclk_region_0_leaf_3_net``, which takes the new register). Of the
19, 10 are nets whose pins changed, 6 are tie nets that lost loads, and
3 (``net15503``, ``u_apb_regs/net9559`` and ``u_frame_params/net14832``)
were moved by the detailed router while it cleared its own violations.
No inner clock net changed. The existing nets' wires grew by 604 um in
all, from -130.7 um (``net7404``) to +315.0 um (``_1505_``).

``scripts/layer_changes.py`` compares every wire, via, special wire and
fill shape by layer::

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

Metal5 and Via4 change on two nets. ``apb_pwdata[9]`` reaches the APB
logic only over the input buffer's net and the repeater's net
``u_apb_regs/net13602``, both with Metal5 segments, and a net whose pins
change is routed again whole, so its Metal5 segments are drawn anew.
The change therefore costs nine masks (Metal1 to Metal5, Via1 to Via4),
and sign-off freezes TopVia1, TopMetal1, TopVia2 and TopMetal2.

Sign-off
--------

``SIGNOFF FAIL gila_hdr (not signed off): 30 passed; failed: record``,
in 45 minutes. The one failure is the record check against the last
recorded row (route-11's): ``excepted_endpoints: 6370, recorded as
6368``, the new register's two timed pins under the reset exceptions. A
``--record`` run writes its own row and does not judge it. Every other
check passed: ``frozen`` 11 of 11 (cells added, removed, resized and
moved 0, ``nets_rerouted`` 27, the clock tree with its one excepted
sink, base layers and the four frozen layers unchanged), ``equiv`` 6 of
6 against the new RTL's synthesis, ``rtl`` 7 of 7, ``gatesim`` 24 of 24
on both netlists, DRC with no marker, LVS, IR drop 0.717 mV.

Own checks
----------

All 17 pass: base identity (and its failure on the changed layout),
layer changes, scan shift against the base with chain 0 one register
longer (524), reset propagation, clock tree, clock paths, SRAM loads and
straps, floorplan, congestion, broadcast, spares with 7 spares used and
every kind within 199.5 um of an unused spare, the spare check's failure
with one group deleted, clock power, the sustained run, and the 12
mutants of the changed lines.

Against route-11
----------------

``scripts/judge_against_base.sh`` timed every endpoint of both layouts
in each mode at each corner, with sign-off's extraction on both sides
(route-11's own sign-off run for the base), and compared them::

   mode   corner compared  largest setup move     largest hold move    >10 ps  cone
   func   slow      26405  -27.913 ps             +26.389 ps               27    95
   func   typ       26405  -16.284 ps             +16.404 ps               11    95
   func   fast      26405  -10.942 ps             +10.756 ps                2    95
   shift  slow      26405  -27.939 ps             +26.415 ps               24    95
   shift  typ       26405  -16.279 ps             +16.404 ps               11    95
   shift  fast      26405  -10.935 ps             +10.757 ps                2    95

Outside the changed cone, 77 endpoint views move by more than the
judged 10 ps, by up to 27.9 ps at the slow corner. Each was traced to
coupling: the extraction differs on 1,758 nets, 63 of them by more than
1 fF, and apart from the rerouted nets every one lies within 3 um of a
rerouted wire, either beside a new wire or where an old one was taken
away. The largest setup move, at
``u_frame_params/spare_noise_s_q[52]``, runs through
``shadow_noise_s[52]`` (+3.7 fF); others run through
``u_noise_model/net7819`` (-6.8 fF), ``u_short_history/net15076``
(-6.2 fF) and the clock net ``clk_east_half_1_net`` (-2.6 fF). Every
slack involved stays above 0.35 ns, and the worst slacks of the block
are route-11's within 1 ps (setup +0.284 ns, hold +0.114 ns fast and
+0.210 ns typical).

Inside the cone (95 endpoints a view), the least setup slack is
1.101 ns at ``u_apb_regs/prdata[3]`` (slow) and the least hold slack
0.166 ns at ``u_apb_regs/status_q[1]``'s SCD (fast). The new register
has 5.104 ns of setup and 0.761 ns of hold at D (slow), and the new scan
link holds by 0.200 ns from ``status_q[0]`` and 0.294 ns into
``status_q[3]`` at the fast corner in shift mode (0.193 ns for the old
link).

The clock figures (own check, sign-off's slow extraction) move by at
most 5 ps: ``clk`` latest 2.154 ns against 2.159 ns, mean 1.957 ns
against 1.958 ns, skew 0.402 ns against 0.407 ns, through the coupling
on ``clk_east_half_1_net``; ``pclk`` 1.275, 1.477 and 1.597 ns against
1.275, 1.478 and 1.597 ns over 524 sinks. The stall enable's slack is
+1.467 ns (+1.463 ns) and the frame parameters' +1.281 ns (+1.281 ns).

Checks seen to fail
-------------------

Each new or changed check was run once on a bad input, on copies of the
route-11 and metal-1 databases, and failed as it must:

=====================  ===================================================  ====  ==================================================================
check                  bad input                                            exit  last line
=====================  ===================================================  ====  ==================================================================
``check_base.py``      route-11's results with one byte of the odb changed  3     ``check_base: FAIL: 1 of 6 files differ from the manifest
                                                                                  (6_final.odb)``
``check_base.py``      the metal change's results (own check                3     ``FAIL: 5 of 6 files differ from the manifest``; in every
                       ``base_identity_changed``)                                 ``make signoff``
``check_spares.py``    a test copy using g17's NAND2 (the first plan)       3     ``failed: sg13g2_nand2_1: 259 logic cells lie beyond 200 um of an
                                                                                  unused one, worst 230.1 um``
``check_spares.py``    the base as the changed layout (no spare used)       3     ``failed: no spare cell is used, so ODB is not a changed layout``
``scan_shift_sim.py``  the base netlist against itself, the register        3     ``failed: spare_g02_dff1 is on no chain``, ``failed: no chain
                       expected                                                   grew``
``scan_shift_sim.py``  a test netlist with the register between             3     ``failed: spare_g02_dff1 sits between u_apb_regs/status_q[1]$_DFF_PN0_
                       ``status_q[1]`` and ``status_q[0]``                        and u_apb_regs/status_q[0]$_DFF_PN0_, expected ...``
``layer_changes.py``   the base database against itself                     3     ``FAIL, no layer changed: the two databases are the same layout``
``new_line_mutants``   only the bench run ``stalls``                        3     ``new line mutants: FAIL, 11 mutants survived``
``compare_views.py``   a copy with one SPEF value and one netlist cell      3     ``View comparison: FAIL (2 of 13 items)``
                       changed
``compare_endpoints``  one setup slack raised by 20 ps by hand              3     ``FAIL: ... largest setup move +20.000 ps, ... 1 beyond 10 ps``
=====================  ===================================================  ====  ==================================================================

Each also exits with 1 on a missing or unreadable input.
