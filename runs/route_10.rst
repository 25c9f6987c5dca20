route-10 and signoff-9: the release run of the held clock wires
===============================================================

route-10 is one uninterrupted ``make signoff`` from a fresh clone of
commit eecb971 beside the folder that holds the lock,
with an empty build folder and the flow's pinned thread counts. It took
122 minutes by the stage files' times (synthesis to placement 8, clock
tree 1, global routing 3, detailed routing 17, ECO 34, hold with its
mending session 10, final and views 4, sign-off 42, own checks 3).
``runs/route_10.png`` is its layout. The run's ``--record`` wrote
``runs/signoff.csv``.

The sign-off command's verdict::

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  electrical   19 of 19 items passed, 118 s
   PASS  slack        39 of 39 items passed, 118 s
   PASS  lvs          11 of 11 items passed, 939 s
   PASS  routing      6 of 6 items passed, 980 s
   PASS  drc          3 of 3 items passed, 2516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gila_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared (2 of 2), and ``signoff/pending`` was empty. The
project's own checks, run by the same target on the same database with
sign-off's slow-corner SPEF::

   Own checks: 10 passed, 0 failed

Its routed, ECO and hold databases are byte for byte those of eco-4
(``routed.odb`` md5 915bc144..., ``eco.odb`` e60ca711..., ``hold.odb``
d63881ef...), and route-9's routed database is the same file as
route-10's. The ECO stage held the wires of 618 inner clock nets, and
every held detailed routing ended with no fault; the hold stage found
no endpoint under its 0.05 ns margin, split the one overloaded stall
enable repeater (0.48 pF at the ECO's extraction) with one sg13g2_buf_8,
and its mending session left no router fault, with 36 of the 618 inner
clock nets' wire encodings changed (the same list as eco-4).

=====================================  ==========================  ==========================
figure                                 route-9 (release 1.1)       route-10
=====================================  ==========================  ==========================
verdict                                FAIL: slack, electrical     PASS, 29 checks
setup WNS, slow corner                 +0.482 ns                   +0.285 ns
hold WNS, fast corner                  -0.110 ns (15 endpoints)    +0.114 ns
hold WNS, typical corner               -0.051 ns (7 endpoints)     +0.211 ns
capacitance pins over                  1 (374.8 fF)                0
clk latest / mean / skew (sign-off)    2.661 / 2.296 / 0.631 ns    2.159 / 1.958 / 0.407 ns
pclk latest / skew (sign-off)          1.600 / 0.328 ns            1.597 / 0.322 ns
worst SRAM read pin                    0.0537 pF                   0.0537 pF
stall enable slack, transition         +1.621 / 0.634 ns           +1.464 / 0.416 ns
frame parameters slack, transition     +1.552 / 0.520 ns           +1.296 / 0.528 ns
placed cells, cell area                59,200, 0.921 mm2           59,229, 0.922 mm2
power (workload, typical)              43.8 mW                     43.75 mW
static IR drop                         0.75 mV                     0.71 mV (0.060%)
DRC, LVS, equivalence                  pass                        pass
bench, coverage, mutants, gate-level   pass                        pass
sustained run (RTL and netlist)        pass                        pass
own checks                             8 of 10                     10 of 10
=====================================  ==========================  ==========================

Against route-7 (release 1.0, the reference for "at least as good"):
setup +0.285 against +0.244 ns, hold +0.114 against +0.057 ns, latest
``clk`` sink 2.159 against 3.011 ns, worst SRAM read pin 53.7 against
63.8 fF, frame parameters +1.296 ns / 0.528 ns against +1.148 / 0.571 ns,
static IR drop 0.71 against 1.40 mV, 0.922 against 0.998 mm2 of cells and
43.75 against 55.8 mW are better. Four figures are worse, all within
their limits: the ``clk`` skew 0.407 against 0.366 ns and the ``pclk``
skew 0.322 against 0.212 ns (limit 0.6 ns), and the stall enable's slack
+1.464 against +1.751 ns and worst transition 0.416 against 0.395 ns (aim
0.6 ns). The stall enable's worst path ends at ``sexp_tready``, whose
budget counts from the registers' mean clock arrival. Its launch
register sees the clock 0.019 ns before that mean here and 0.013 ns
before it in route-7, so the offset is not the cause: the path from the
launch register's clock pin to the port takes 5.27 ns against 4.97 ns in
route-7 (the four sg13g2_buf_16 repeaters of ``advance_west`` 1.02
against 0.90 ns, the part after them to the port 3.84 against 3.65 ns,
read from the two reports). Which wires or cells of that later part
grew was not traced. None of the four was worked on after this run.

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

The worst setup path is bank 5's read data into its capture register
(``A_DOUT[34]``); the worst hold path at the fast corner is a long-writer
register into bank 0's address pin (``A_ADDR[3]``).

The clock tree with sign-off's extraction (own check ``clock_tree``)::

   clock        regs macros   min ns  mean ns   max ns  skew ns  result
   clk          5221      8    1.752    1.958    2.159    0.407  PASS
   pclk          523      0    1.274    1.478    1.597    0.322  PASS

The latest sink is a noise-model register in column 4, nine stages
below the port (own check ``clock_path``)::

   clk_trunk_0                                  sg13g2_buf_16   0.134  0.190  0.325
   clk_trunk_1                                  sg13g2_buf_16   0.044  0.168  0.536
   clk_tap_east                                 sg13g2_buf_16   0.055  0.179  0.770
   clk_east_half_1                              sg13g2_buf_16   0.069  0.216  1.055
   clk_east_region_7                            sg13g2_buf_16   0.027  0.177  1.259
   clk_east_group_28                            sg13g2_buf_16   0.014  0.148  1.421
   u_noise_model/u_clock_gate_threshold/u_cell_region11 sg13g2_slgcp_1 0.014 0.226 1.661
   u_noise_model/threshold_clk_region11_root    sg13g2_buf_16   0.001  0.180  1.842
   u_noise_model/threshold_clk_region11_leaf_0  sg13g2_buf_8    0.028  0.235  2.105
   u_noise_model/out_long_norm[16]$_DFF_P_/CLK  sg13g2_sdfrbpq_2 0.054     -  2.159
   (wire ns, cell ns, arrival ns)

Latest sink of each region, same extraction: column 4 2.159 ns, east end
of the channel 2.066 ns, west end 2.050 ns, SRAM clock pins 1.752 to
1.817 ns. The west tap's net, the trunk's last net and the west half's
net, which route-9's ECO had rerouted (0.209 ns of wire each), read
0.055, 0.044 and 0.049 ns of wire here.

What the sign-off command itself left out or estimated, as its notes
in signoff-9 say:

- equivalence (``rtl``): compared with ``scan_en`` and ``test_mode`` at 0
  only, the eight ``scan_out`` outputs not compared, and not a full
  proof: 174 of 19,798 compare points (bits of the motion unit's window
  sums among them) rest on 20,000 random cycles;
- DRC: the SRAMs are black boxes, not checked inside, and density was
  not checked; signoff-9 ran 862 KLayout rules with the kit's extra rules;
- routing: nets with a non-default rule were held to the LEF's spacing,
  not to that rule's, and the router's checker skips some LEF58_ENCLOSURE
  rules;
- IR drop: static, with ideal supplies on the TopMetal1 pin shapes;
- power: activity from a run without cell delays, so glitch power is
  left out;
- parasitics: the kit's extraction rules are nominal only, maximum and
  minimum RC are the capacitance times 1.12 and 0.88;
- crossings: structure only; Gray coding, pulse widths and data
  stability are left to the bench;
- mutants: two set aside by rule and redrawn, and survivor 25 (the
  delay line's pending flag, a listed weakness in the README);
- timing: ``rst_n`` and ``presetn`` are timed by ``set_max_delay`` alone;
  the shift mode only shifts scan chains and was not searched for
  other paths; antenna diodes count as capacitance, not as fanout;
- coverage: 5 points in constant functions are not counted.

signoff-9r: the release bars
----------------------------

``signoff run signoff/gila_hdr.toml -j 8 --release`` on route-10's build,
with its own output folder, after signoff-9 had ended (19 minutes)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gila_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every group passed as in signoff-9, and the record check compared the
figures in ``runs/signoff.csv`` (17 items). In this run DRC ran 590
KLayout rules: the command leaves the kit's extra rules out of a release
of over 10,000 cells (its note), so signoff-9's DRC, with 862 rules, is
the fuller one.

The hand-off views against sign-off's own files, compared by hand after
the run (no script): ``gila_hdr.v`` and ``gila_hdr_pg.v`` equal
sign-off's ``layout/final.v`` and ``layout/final.pg.v`` byte for byte
(``cmp``); each view SPEF equals sign-off's ``parasitics`` SPEF of its
corner but for the ``*DATE`` line; both written SDCs name the reference
registers of sign-off's slow-corner effective SDC (166 ``pclk`` and 228
``clk`` reference pins), while sign-off picks others at the typical and
fast corners, 2 and 4 ps apart at the fast corner
(``scripts/measure_clock_tree.tcl`` with the fast view SPEF and
libraries: 0.903 against 0.899 ns, 0.630 against 0.628 ns).

Not run or not judged here: the kit's density rules.
