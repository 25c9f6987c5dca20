cts-23 to cts-24 and route-8a: the placed clock tree
====================================================

The tree builder's trees missed the 2.7 ns insertion limit three times
(route-1, route-2, route-5, last at 3.011 ns in route-7). clock-bd2
showed why: 15 stages to the latest sink, a trunk that ran east to the
tap and a tree that came 1.1 mm back west, 122 padding buffers, an extra
level under every gate root, and the ECO's down-sizing of the tap loads.
This design replaces the tree builder for both clocks with a tree placed
by ``flow/clock_tree.tcl``, in which every level does fanout and
distance at once and every register sits the same number of stages
below the port. The specification's clocking section gives its stage
budget, the floorplan document how the script places each level.

Runs
----

All three started from route-7's placed database
(``3_6_place_repair_timing.odb``, md5 unchanged since route-5), so only
the tree differs. cts-23 is the flow's clock-tree stage (``make cts``)
at commit 4ab0591, measured with ``scripts/measure_clock_tree.tcl`` and
``scripts/clock_path_breakdown.tcl REGIONS=1`` on the placement
estimate with Metal4 and Metal5 clock wires. cts-24 ran the script of
commit 9860440 (the SRAM chain's first buffer an sg13g2_buf_2) and two
alternatives, each in an OpenROAD session of its own on the same
database, with the same estimate and without the stage's repair. route-8a took cts-23 through global and detailed routing
(``make grt route``, 6 threads) and was measured with the project's own
extraction (the kit's OpenRCX rules, without sign-off's capacitance
scale) on a copy of its routed database.

==========  ================================  ========  ========  ========  ======  ===========
run         tree                              min ns    mean ns   max ns    skew    pclk max
==========  ================================  ========  ========  ========  ======  ===========
route-7     tree builder, routed, sign-off    2.645     2.849     3.011     0.366   1.928
cts-23      placed tree, SRAM chain buf_16    1.695     1.975     2.126     0.431   1.366
cts-24      SRAM chain buf_1 first            1.804     1.974     2.126     0.322   1.366
cts-24      SRAM chain buf_2 first (kept)     1.749     1.974     2.126     0.377   1.366
cts-24      SRAM chain buf_4 first            1.746     1.974     2.126     0.380   1.366
route-8a    cts-23 routed, own extraction     1.841     2.123     2.309     0.468   1.660
==========  ================================  ========  ========  ========  ======  ===========

The latest sink of cts-23, in column 4::

   stage                                        cell               wire ns  cell ns    at ns  slew ns reach um fanout
   clk                                          port                     -        -    0.000    0.237        -     -
   clk_trunk_0                                  sg13g2_buf_16        0.256    0.239    0.495    0.069      970     1
   clk_trunk_1                                  sg13g2_buf_16        0.039    0.156    0.690    0.055      834     2
   clk_tap_east                                 sg13g2_buf_16        0.036    0.153    0.879    0.063     1250     2
   clk_east_half_1                              sg13g2_buf_16        0.063    0.208    1.150    0.097      412     4
   clk_east_region_5                            sg13g2_buf_16        0.013    0.179    1.341    0.077      269     4
   clk_east_group_21                            sg13g2_buf_16        0.007    0.147    1.495    0.051      213     6
   u_motion/u_clock_gate_window/u_cell_region13 sg13g2_slgcp_1       0.001    0.217    1.713    0.124        7     1
   u_motion/window_clk_region13_root            sg13g2_buf_16        0.000    0.148    1.862    0.030        6     1
   u_motion/window_clk_region13_leaf_0          sg13g2_buf_8         0.000    0.192    2.054    0.159      627     8
   u_motion/right_short_norm_q[29]$_DFF_P_/CLK  sg13g2_sdfrbpq_1     0.072        -    2.126    0.208        -     -

Nine stages after the port wire, none of them padding: the tree holds no
delay buffer, and the SRAM chains (three buffers each, one more than the
levels below a root) are its only cells that do not fan out. cts-23's
tree has 1,268 cells on both clocks (826 leaves on ``clk``, 72 on
``pclk``), against 172 tree and 122 padding buffers above the gate roots
in route-7 and the tree builder's levels below them.

At the clock-tree stage cts-23 kept setup at +0.24 ns and hold at
+0.15 ns after repair (the repair's margins are 0.3 and 0.15 ns), with
979 hold buffers against 2,004 in route-7's stage. Global routing
(route-8a) ended with no overflow (40.3% of the resources, 4.70 m of
wire against 4.87 m), setup +0.35 ns and hold +0.09 ns. Detailed routing
took 33 minutes at 6 threads.

route-8a's latest sink after routing, 0.18 ns later than the estimate,
mostly in the wires of the upper levels::

   clk                                          port                     -        -    0.000    0.158        -     -
   clk_trunk_0                                  sg13g2_buf_16        0.126    0.188    0.313    0.074      970     1
   clk_trunk_1                                  sg13g2_buf_16        0.061    0.183    0.558    0.089      834     2
   clk_tap_west                                 sg13g2_buf_16        0.079    0.197    0.834    0.105      967     1
   clk_west_half_0                              sg13g2_buf_16        0.112    0.256    1.202    0.146      597     4
   clk_west_region_3                            sg13g2_buf_16        0.065    0.217    1.483    0.093      263     4
   clk_west_group_15                            sg13g2_buf_16        0.026    0.164    1.673    0.059      182     6
   u_motion/u_clock_gate_window/u_cell_region5  sg13g2_slgcp_1       0.011    0.224    1.908    0.127        7     1
   u_motion/window_clk_region5_root             sg13g2_buf_16        0.001    0.203    2.112    0.098      184     8
   u_motion/window_clk_region5_leaf_0           sg13g2_buf_8         0.011    0.178    2.302    0.076      210     7
   u_motion/right_long_norm_q[36]$_DFF_P_/CLK   sg13g2_sdfrbpq_2     0.007        -    2.309    0.077        -     -

Faults found on the way
-----------------------

- The tree builder has no ``-skip_nets``. It is handed the ``pclk`` port
  net alone, which has one load, so it builds nothing (CTS-0041).
- ``global_connect`` skips a cell marked do not touch (ODB-0383), so the
  supplies are connected before the mark.
- ``repair_timing`` stopped with EST-0104 when the tree was marked before
  the stage's repair, and global routing's repair stopped with RSZ-3006
  when the clock gates were marked (a buffer before a marked gate's
  enable). The mark is set after the stage's repair, on buffers only.
- The first ``pclk`` tree, left to the tree builder below a placed feed,
  had 0.806 ns of skew (its gated branch against the ungated registers),
  so ``pclk`` is built by the same script.
- route-8a's extraction left 8,208 clock drivers unannotated: each new
  net had its driver's name, and the SPEF reader took the net's internal
  nodes for that instance's pins. The nets now end in ``_net``. The
  route-8a figures above come from a copy of the routed database with
  the 1,268 clock nets renamed so.
- The review of the change (RV-3 to RV-8) found that the ECO's plan would
  have resized the ungated registers' sg13g2_buf_1 feeds, which the mark
  forbids. The plan now leaves out every marked cell.

The tree's own fanout check (FLW-0943) was seen to stop the stage on a
bad input: with leaf groups of 12, it stopped at
``u_blend/mix_clk_region7_leaf_0`` with fanout 11.

Not checked here: the routed tree with sign-off's extraction and the
ECO, which come with route-8; the SRAM chain with the sg13g2_buf_2 after
routing; hold at the fast corner after routing.
