clock-bd2: where route-6's clock insertion delay goes
=====================================================

The clock tree check of route-6 fails: the latest ``clk`` sink is at
3.017 ns against 2.7 ns, with sign-off's slow-corner extraction of
signoff-5. This record breaks down that sink's clock path and counts
how far the whole tree stands from the limit, as the starting point of
any further design of the tree. It changes nothing in the flow.

``scripts/clock_path_breakdown.tcl`` was run on route-6's
``6_final.odb`` with ``parasitics/slow_1p08V_125C.spef`` of signoff-5
(the same run is part of the project's own checks, ``clock_path.log``)::

   stage                                  cell            wire ns  cell ns   at ns  slew ns reach um fanout position um
   clk                                    port                  -        -   0.000    0.164        -     -
   clk_trunk_015266                       sg13g2_buf_16     0.135    0.188   0.323    0.063      684     1  (20, 662)
   clk_trunk_115267                       sg13g2_buf_16     0.032    0.157   0.512    0.079      553     1  (563, 798)
   clk_trunk_215268                       sg13g2_buf_16     0.052    0.179   0.743    0.081      548     1  (1105, 801)
   clk_trunk_315269                       sg13g2_buf_16     0.042    0.155   0.940    0.043      165     1  (1647, 801)
   clkbuf_0_clk_trunk_015260              sg13g2_buf_16     0.010    0.154   1.104    0.136      495     2  (1674, 934)
   clkbuf_1_0_0_clk_trunk_015260          sg13g2_buf_8      0.070    0.278   1.452    0.166      388     4  (1183, 934)
   clkbuf_3_2_0_clk_trunk_015260          sg13g2_buf_16     0.034    0.206   1.692    0.092      481     3  (833, 888)
   delaybuf_117_clk                       sg13g2_buf_16     0.030    0.165   1.886    0.068      272     2  (671, 835)
   clkbuf_5_9_0_clk_trunk_015260          sg13g2_buf_16     0.025    0.147   2.058    0.055      247     2  (568, 745)
   delaybuf_104_clk                       sg13g2_buf_16     0.014    0.155   2.228    0.087      328     3  (641, 722)
   clkbuf_leaf_0_clk_trunk_015260         sg13g2_buf_16     0.020    0.137   2.385    0.031       21     2  (461, 692)
   ...gen_bank[5].u_clock_gate_capture/u_cell_region1       sg13g2_slgcp_1  0.001  0.210  2.595  0.129  11  1  (443, 696)
   ...gen_bank[5].u_clock_gate_capture/u_cell_region1_root  sg13g2_buf_16   0.001  0.157  2.754  0.038  62  1  (451, 696)
   clkbuf_0_...capture_clk_region1_root   sg13g2_buf_16     0.005    0.115   2.874    0.043       66     2  (489, 714)
   clkbuf_1_1__f_...capture_clk_region1_root sg13g2_buf_16  0.007    0.124   3.005    0.051      177     6  (500, 665)
   u_delay_line/gen_bank[5].capture_q[35]$_DFF_P_/CLK       0.011        -   3.017    0.055        -     -  (594, 741)

   Clock path breakdown: 3.017 ns at the sink, 0.489 ns in wires, 2.528 ns in cells, 15 stages

===============================================  ========  ==============================================
part                                             ns        note
===============================================  ========  ==============================================
port wire and the four trunk stages              0.940     0.135 ns of it in the port wire
tap root                                         0.164     fanout 2, 495 um to each side
first level west of the tap                      0.348     sg13g2_buf_8 since the ECO; 0.171 ns as a
                                                           buf_16 in route-2's breakdown
two tree levels and the leaf                     0.569
padding by the tree builder, 2 cells             0.364     delaybuf_117 and delaybuf_104
clock gate                                       0.211
gate root buffer and two levels below it         0.419     for 12 registers
===============================================  ========  ==============================================

The tree as a whole, from ``clock_tree.tsv`` of the same check: 5,121 of
the 5,229 ``clk`` sinks arrive after 2.7 ns, 1,309 after 2.9 ns, and
none before 2.55 ns; the SRAM clock pins arrive between 2.677 and
2.881 ns. The routed netlist holds 122 padding buffers
(``delaybuf_*``) beside 172 tree buffers (``clkbuf_*``). The limit is
therefore not missed by one late branch: the tree builder balances every
branch to its deepest, and that level lies 0.15 ns above the limit on
the mean.

What this points to, without having been tried:

- The ECO's sizing of the two loads of the tap root from sg13g2_buf_16
  to sg13g2_buf_8, which held the tap's net under the capacitance
  limit, costs about 0.18 ns on the west half. Two tap buffers side by
  side, each driving one half, would meet the limit without it.
- Below each clock gate, the gate's own root buffer drives only the
  tree builder's root of the same net (66 um away, fanout 2), one level
  more than 12 to 64 registers need under a fanout limit of 8 (about
  0.12 ns on every gated branch).
- Both together come to about 0.3 ns on the latest path, which would
  leave it near 2.72 ns, with no margin for routing. Closing the limit
  with the 0.15 ns margin asked for at the routed stage needs a tree
  whose deepest unpadded branch is itself shallower, not only the two
  local fixes.

What was not checked: the effect of either fix was estimated from the
stage delays above, not run; the breakdown was made for the latest sink
only.
