clock-bd and cts-7 to cts-22: the clock tree redesign
=====================================================

route-2 missed the clock targets: the latest register or SRAM clock pin
at 3.18 ns against 2.7 ns, and a skew of 0.606 ns against 0.6 ns
(``scripts/measure_clock_tree.tcl``, own extraction). With sign-off's
extraction the same sink reads 3.28 ns. This record breaks that path
down, finds where the time goes, and gives the experiments on the tree
that led to the settings of the next flow run.

Breakdown of the latest sink (clock-bd)
---------------------------------------

``scripts/clock_path_breakdown.tcl`` walks the late clock path to the
latest sink of ``clk`` and prints each stage's wire delay (from the
driving pin to the stage's input) and cell delay, with its position and
the distance to its farthest load. It was run on route-2's final
database with sign-off's slow-corner SPEF of signoff-2::

   stage                              cell                 wire ns  cell ns   at ns  slew ns reach um fanout  position um
   clk                                port                       -        -   0.000    0.179        -     -
   clk_trunk_015485                   sg13g2_buf_16          0.153    0.197   0.349    0.065      549     1  (20, 801)
   clk_trunk_115486                   sg13g2_buf_16          0.029    0.156   0.534    0.080      552     1  (563, 801)
   clk_trunk_215487                   sg13g2_buf_16          0.045    0.173   0.752    0.080      552     1  (1105, 798)
   clk_trunk_315488                   sg13g2_buf_16          0.043    0.154   0.949    0.041      173     1  (1647, 801)
   clkbuf_0_clk_trunk_015479          sg13g2_buf_16          0.007    0.133   1.089    0.072      347     2  (1682, 934)
   clkbuf_1_0_0_clk_trunk_015479      sg13g2_buf_16          0.022    0.149   1.261    0.061      460     1  (1343, 934)
   clkbuf_1_0_1_clk_trunk_015479      sg13g2_buf_16          0.027    0.145   1.432    0.053      346     2  (1061, 748)
   delaybuf_201_clk                   sg13g2_buf_16          0.010    0.133   1.576    0.055      224     2  (1094, 764)
   delaybuf_200_clk                   sg13g2_buf_16          0.011    0.126   1.713    0.043      174     2  (921, 771)
   clkbuf_3_1_0_clk_trunk_015479      sg13g2_buf_16          0.011    0.133   1.857    0.077      490     2  (759, 790)
   clkbuf_4_3_0_clk_trunk_015479      sg13g2_buf_16          0.026    0.166   2.049    0.069      195     2  (626, 730)
   clkbuf_5_6__f_clk_trunk_015479     sg13g2_buf_16          0.012    0.145   2.207    0.061      173     3  (455, 718)
   clkbuf_leaf_3_clk_trunk_015479     sg13g2_buf_16          0.016    0.129   2.352    0.040       66     3  (591, 699)
   delaybuf_157_clk                   sg13g2_buf_16          0.004    0.102   2.459    0.026       44     1  (566, 699)
   capture_clock_delay_615496         sg13g2_dlygate4sd1_1   0.001    0.224   2.684    0.062       11     1  (534, 692)
   ...gen_bank[5].u_clock_gate_capture/u_cell_region1  sg13g2_slgcp_1  0.001  0.268  2.953  0.181  68  1  (524, 688)
   clkbuf_0_...capture_clk_region1    sg13g2_buf_16          0.004    0.184   3.141    0.046       60     2  (578, 699)
   clkbuf_1_1__f_...capture_clk_region1  sg13g2_buf_16       0.006    0.127   3.274    0.051      144     6  (546, 665)
   u_delay_line/gen_bank[5].capture_q[34]$_DFF_P_/CLK         0.006        -   3.280    0.052        -     -  (675, 673)

   Clock path breakdown: 3.280 ns at the sink, 0.435 ns in wires, 2.845 ns in cells, 18 stages

The 3.28 ns divide as follows.

===============================================  ========  ===========================================
part                                             ns        note
===============================================  ========  ===========================================
port wire, 775 um up the west edge, unbuffered   0.153     driven by the port's sg13g2_buf_4
first trunk buffer                               0.197     slow input slew (0.179 ns) from that wire
three more trunk stages to the tap               0.600     550 um each, wire 0.03 to 0.05 ns a stage
tree from the tap, 7 levels                      1.070     backtracks 1.2 mm west from the tap
padding inserted by the tree builder, 3 cells    0.361     delaybuf_201, 200, 157
delay cell before the capture gate               0.224     intended offset for the SRAM read
clock gate (drive 1) and two levels below it     0.579     the gate alone 0.268 ns
===============================================  ========  ===========================================

Wire is 0.435 ns of the total, so neither a wider trunk nor a better tap
position alone can close 0.6 ns. Three findings followed from the other
sinks' breakdowns. The delay-line read misses that the delay cell was
added for come from read registers placed up to 1 mm from their bank
(six repeaters between ``A_DOUT`` and the register in signoff-2), not
from the clock. The tree builder pads every branch to its deepest
gated branch, and the register ``u_out_stage/advance`` carried five delay
buffers (0.55 ns). The gated branches are deep because each gate's
drive-1 output drove a wire of up to 400 um to the root buffer that the
tree builder placed at its own topology point (0.39 ns for the gate,
0.25 ns for the next buffer).

Experiments (cts-7 to cts-22)
-----------------------------

Each variant ran the trunk hook and the tree builder on route-2's placed
database (``3_6_place_repair_timing.odb``) and was measured at the slow
corner on the placement estimate with Metal4 and Metal5 clock wires. This
estimate reads about 0.17 ns above the routed figure with sign-off's
extraction, and the port wire about 0.2 ns above it; it does not model
the wider wires, so only the differences between rows count.

======  ===============================================================  ======  ======  ======  =====
run     change                                                           min     mean    max     skew
======  ===============================================================  ======  ======  ======  =====
cts-7   route-2's trunk and tree, no delay cell, no fanout split          2.877   2.999   3.119   0.242
cts-8   tree builder's delay buffer derate 0 (option ignored)             2.877   2.999   3.119   0.242
cts-9   buffer distance 800 um                                            2.743   2.912   3.113   0.371
cts-11  no insertion delay (no padding at all)                            2.104   2.838   3.097   0.993
cts-13  cts-7, then each gate moved beside its root buffer                2.620   2.976   3.119   0.499
cts-15  cts-13 with every delay buffer removed                            2.252   2.817   3.030   0.778
cts-17  strong root buffer at each gate, at most 64 registers a gate      2.718   2.871   3.030   0.313
cts-19  cts-17 with 32 registers a gate                                   2.801   2.949   3.099   0.298
cts-20  two placed distribution levels below the tap (own tree)           1.858   2.770   3.086   1.228
cts-21  cts-17, SRAM padding cut to 0.2 ns before the register median     2.717   2.870   2.985   0.269
cts-22  cts-21 with a buffer distance of 600 um                           2.607   2.758   2.958   0.351
======  ===============================================================  ======  ======  ======  =====

The tree builder's ``-delay_buffer_derate`` has no effect in this
version, because its Tcl wrapper tests the option with a malformed
``info exists`` and never passes it on, and setting the option directly
changed nothing either. Without insertion-delay balancing the SRAMs come
out 0.9 ns before the registers. In cts-17 every SRAM was padded with up
to ten delay buffers to 3.03 ns, past every register, so the SRAMs set
the insertion delay. The deepest branch without any padding (counted by
subtracting the delay buffers on each sink's path) was a parameter-set
register in column 4 at 2.864 ns in cts-21: six tree levels from the tap
to its gate, the gate, its root buffer, a root with sixteen leaves and
the leaf.

Fix
---

The next flow run takes cts-22's tree with these changes in the flow:

- The delay cell in front of the delay-line capture gates is removed
  (``flow/cts_repair.tcl``). The read registers were also to be moved to
  their bank's ``A_DOUT`` pins, but that kept global routing from
  converging (route-3), so they stay where the placer puts them.
- Clock gates are copied by region before fanout repair, at most 64
  registers a copy, and each gate gets an sg13g2_buf_16 root buffer at
  its output; ungated registers are fed by sg13g2_buf_16 instead of
  sg13g2_buf_4 (``flow/clock_trunk.tcl``, ``flow/clock_groups.tcl``).
- The SRAM clock padding is cut until each SRAM clock arrives about
  0.2 ns before the register median, which also gives each read that
  much more time (``flow/cts_repair.tcl``).
- The first trunk buffer moves to the channel's southwest corner, 160 um
  nearer the port, and the port wire is routed at double width on Metal4
  and Metal5 (``flow/clock_trunk.tcl``); the trunk nets keep the default
  rule, because at double width they overflowed the channel on a trial.
- The tree builder puts no default rule on branch roots
  (``-apply_ndr none``), since every gate now starts a branch.
- The buffer distance of the tree builder is 600 um.

A tree below the tap with two placed distribution levels of its own
(cts-20) reached the gates no earlier than the tree builder's, because
the tap net's long wires were buffered again by the tree builder's wire
repair, and the gated branches below it were left unbalanced (1.23 ns of
skew); it was not taken further.

What was not checked: the experiments ran on route-2's netlist without
the RTL changes of the same commit, and none of them was routed; the
routed figures of the next run are in its own record.
