Stall enable trace: route-10 against route-7
============================================

The stall enable's copy 3 (``advance_west``) leaves
``u_out_stage/advance_west$_DFF_PN1_`` in column 4, crosses the core to
the west end through four sg13g2_buf_16 repeaters and reaches the output
port ``sexp_tready`` through the issue control's fan-out buffers and the
short stream's handshake gates. The path has 23 stages and is the stall
enable's worst in route-10, at +1.464 ns. The same path reads +1.757 ns
in route-7, whose worst copy (+1.751 ns) ended at the north history
bank's enable instead. The launch register sees the clock 0.019 ns
before the mean arrival that the port budget counts from in route-10
and 0.013 ns before it in route-7, which is worth 0.006 ns. The other
0.300 ns is the path itself, 5.270 ns from the clock pin to the port
against 4.970 ns.

Cause
-----

Placement is not the cause. Both runs start from the same placed
database file, and the clock-tree stage moved only three of
the path's cells, by 1.4 to 7.6 um. The time was lost in routing. The
stage nets' wire grew by 1% (5207 to 5256 um), while their loads grew
from 1.302 to 1.381 pF and their coupling from 0.527 to 0.604 pF.

Detailed routing gave 0.176 ns of it (4.903 against 5.079 ns on the
routed databases). The nets kept their lengths and mostly their layers
but got other neighbours. Repeater 1's net runs 710 um on Metal4 and
Metal5 in both runs, and in route-10 it lies beside
``u_normalize/net12181`` (45 fF) and ``u_normalize/net11870`` (30 fF)
and carries 40 fF more than in route-7. ``u_issue_control/_447_``, an
sg13g2_nand2_1, drives the same 143 um of Metal3 with 14.6 fF of
coupling to ``u_issue_control/_148_`` (2.7 fF to its largest neighbour
in route-7) and is 0.072 ns slower. These are plain signal nets without
a rule, and the block's routing around them changed with the placed
clock tree.

The ECO gave the other 0.124 ns, because route-10's ECO added 0.191 ns
to the path where route-7's added 0.067 ns. In the read data step,
incremental global routing took the net from repeater 2 to repeater 3,
whose pins never change in the ECO, out of its straight Metal5 run. Its
guides went from 18 boxes to 103, and detailed routing laid it in a
staircase over Metal2 to Metal5, 796 um long with 50 vias. Its wire
delay rose from 0.058 to 0.133 ns, and repeater 3 took 0.049 ns longer
behind the slower edge at its input. The repair step then rerouted the
nets of ``fanout7784`` and ``u_issue_control/_452_``, which gained 5 and
18 fF.

The clock tree's doubled spacing on Metal4 and Metal5 did not move it.
In the path's corridor (x 1077 to 2914 um, y 700 to 1060 um) route-10's
routed database holds 2.6 mm of Metal4 and 5.2 mm of Metal5 clock wire
under the rule. Even with each of those wires counted twice, the clock
takes no more of the two layers than in route-7 (54.6 against 54.7 mm),
and data wire there is 5% less. The path couples 4.1 fF to clock nets in
route-10 against 24.5 fF in route-7. Route-8's routed database, the
placed tree without the rule, already reads 4.994 ns with 0.570 pF of
coupling, half way from route-7's figure to route-10's. The reroute does
not depend on the held clock wires either. Route-9's ECO, which held
none, took the same net to 903 um on the same routed database. The hold
stage added nothing (5.270 ns before and after). Its one load split was
on repeater 2 of ``advance_banks``, and it found no endpoint under its
0.05 ns margin.

The worst transition is another pin. Route-10's 0.416 ns is at
``fanout10031/A``, the far load of ``net10027`` (sg13g2_buf_4
``fanout10033``, 6 loads, 0.237 pF) in the east part of the stall
enable. Route-7's ECO split that net at 0.30 pF, which left 4 loads and
0.153 pF. Route-10's routing left it at 0.247 pF, under the ECO's
0.285 pF limit, so it stayed whole.

Fix
---

The released layout stays as it is, since its +1.464 ns and 0.416 ns
meet the limits. In a later base, you give the stall enable's long
repeater nets, from each copy's register to its last repeater, the same
care as the clock tree's upper nets:

- Assign them the doubled spacing on Metal4 and Metal5 where the clock
  tree stage assigns it to the upper clock nets, so that their coupling
  no longer depends on the nets that land beside them.
- Set their wires aside through the ECO's incremental global routing and
  hold them through the ECO and hold stages' detailed routing, as is done
  for the inner clock nets. Their pins never change in those stages.

Held as routed, repeater 2's net and repeater 3 would have kept the
0.122 ns that the read data step cost them in route-10. The fix has not
been tried.

Stage table
-----------

The figures are at the slow corner in func mode with sign-off's SPEF of
each run, route-7 first in each pair. The delay is the cell's own plus
its output wire's, so the rows add up to the time from the clock pin to
the port. The slew is at the driver's output and the layers give
Metal2/Metal3/Metal4/Metal5 in um. ``repeater_0`` to ``repeater_3``
stand for
``u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_05570`` to
``..._35573``.

===  =============================  ================  ==  ===============  ===========  ===============  ================  =============  =============
#    instance                       cell              fo  load pF          wire um      layers, route-7  layers, route-10  delay ns       slew ns
===  =============================  ================  ==  ===============  ===========  ===============  ================  =============  =============
1    advance_west$_DFF_PN1_         sg13g2_sdfrbpq_1  1   0.0221 / 0.0202  31 / 31      21/10/0/0        20/11/0/0         0.417 / 0.404  0.137 / 0.128
2    repeater_0                     sg13g2_buf_16     1   0.1481 / 0.1670  729 / 734    0/29/123/577     0/52/130/551      0.235 / 0.235  0.066 / 0.074
3    repeater_1                     sg13g2_buf_16     1   0.1419 / 0.1823  713 / 710    0/0/108/605      0/0/105/605       0.219 / 0.240  0.065 / 0.076
4    repeater_2                     sg13g2_buf_16     1   0.2010 / 0.2013  728 / 796    17/14/104/592    11/185/181/419    0.247 / 0.313  0.078 / 0.054
5    repeater_3                     sg13g2_buf_16     2   0.1799 / 0.1672  719 / 720    1/184/74/459     4/123/75/518      0.261 / 0.298  0.078 / 0.075
6    u_out_stage/_294_              sg13g2_inv_1      1   0.0196 / 0.0222  94 / 96      33/52/8/0        2/56/38/0         0.184 / 0.203  0.152 / 0.170
7    fanout7784                     sg13g2_buf_4      2   0.0532 / 0.0733  214 / 224    4/18/0/192       1/28/3/191        0.260 / 0.294  0.108 / 0.140
8    u_issue_control/fanout7781     sg13g2_buf_2      8   0.0824 / 0.0833  352 / 344    18/133/59/141    26/270/47/0       0.349 / 0.362  0.270 / 0.272
9    u_issue_control/_447_          sg13g2_nand2_1    2   0.0275 / 0.0372  142 / 143    14/128/0/0       15/128/0/0        0.372 / 0.444  0.284 / 0.370
10   u_issue_control/fanout7715     sg13g2_buf_2      4   0.0514 / 0.0464  177 / 166    11/17/149/0      8/7/152/0         0.327 / 0.344  0.144 / 0.142
11   u_issue_control/load_slew7716  sg13g2_buf_8      5   0.0774 / 0.0696  289 / 279    23/254/12/0      31/248/0/0        0.217 / 0.208  0.074 / 0.068
12   u_issue_control/_452_          sg13g2_inv_4      2   0.0887 / 0.1158  399 / 403    4/26/14/355      3/33/11/356       0.156 / 0.182  0.159 / 0.191
13   u_issue_control/fanout7509     sg13g2_buf_4      7   0.0985 / 0.0812  346 / 339    27/174/43/102    29/169/30/110     0.329 / 0.321  0.170 / 0.151
14   u_issue_control/_453_          sg13g2_nor2_1     2   0.0061 / 0.0066  4 / 8        4/0/0/0          8/0/0/0           0.110 / 0.107  0.067 / 0.066
15   u_issue_control/_454_          sg13g2_inv_1      3   0.0172 / 0.0184  54 / 52      43/12/0/0        3/13/35/0         0.131 / 0.137  0.122 / 0.129
16   u_issue_control/_455_          sg13g2_a21oi_1    3   0.0119 / 0.0120  24 / 24      9/15/0/0         9/15/0/0          0.126 / 0.129  0.184 / 0.170
17   u_issue_control/_790_          sg13g2_inv_1      2   0.0069 / 0.0068  7 / 7        7/0/0/0          7/0/0/0           0.118 / 0.113  0.083 / 0.079
18   u_issue_control/_791_          sg13g2_nand2b_1   3   0.0240 / 0.0262  66 / 62      10/56/0/0        5/56/0/0          0.257 / 0.270  0.235 / 0.254
19   u_stream_short/_373_           sg13g2_inv_1      2   0.0083 / 0.0079  15 / 15      4/11/0/0         4/11/0/0          0.140 / 0.142  0.100 / 0.101
20   u_stream_short/_532_           sg13g2_nand2_1    2   0.0076 / 0.0076  12 / 12      8/4/0/0          8/4/0/0           0.127 / 0.128  0.102 / 0.104
21   u_stream_short/_533_           sg13g2_nand3b_1   2   0.0085 / 0.0093  17 / 19      11/6/0/0         13/6/0/0          0.122 / 0.127  0.089 / 0.093
22   u_stream_short/_534_           sg13g2_a21oi_1    1   0.0079 / 0.0081  59 / 59      0/5/54/0         0/5/54/0          0.093 / 0.097  0.106 / 0.108
23   output5563                     sg13g2_buf_1      1   0.0118 / 0.0115  16 / 16      2/14/0/0         2/14/0/0          0.173 / 0.173  0.075 / 0.074
sum                                                       1.3018 / 1.3812  5207 / 5256                                     4.970 / 5.270
===  =============================  ================  ==  ===============  ===========  ===============  ================  =============  =============

The path by database follows. The script extracted the stage databases
as sign-off does, and on both final databases its extraction gives
sign-off's figures to the picosecond. The repeaters' part runs from the
register's output to repeater 3's output and the rest from there to the
port, as report_checks adds them up. The register's own 0.40 to 0.42 ns
makes up the path.

=========================  =======  =========  ==========  ========  ========  ====  =======  ===========  ========
database                   path ns  repeaters  after them  M2+M3 um  M4+M5 um  vias  load pF  coupling pF  slack ns
=========================  =======  =========  ==========  ========  ========  ====  =======  ===========  ========
route-7 routed             4.903    0.867      3.624       1298      3888      257   1.250    0.460        +1.827
route-7 ECO read data      4.964    0.903      3.650       1433      3771      267   1.305    0.528        +1.755
route-7 ECO, final         4.970    0.903      3.652       1433      3771      267   1.302    0.527        +1.757
route-10 routed            5.079    0.908      3.769       1480      3678      255   1.335    0.584        +1.651
route-10 ECO read data     5.212    1.021      3.788       1623      3621      292   1.359    0.593        +1.524
route-10 ECO               5.270    1.024      3.844       1643      3611      287   1.381    0.604        +1.464
route-10 hold, final       5.270    1.024      3.843       1643      3611      287   1.381    0.604        +1.464
route-8 routed             4.994    0.908      3.675       1874      3289      228   1.333    0.570        +1.726
route-9 ECO                5.194    1.004      3.788       1750      3602      285   1.375    0.589        +1.621
=========================  =======  =========  ==========  ========  ========  ====  =======  ===========  ========

The net from repeater 2 to repeater 3
(``u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_35567``):

=========================  =======  ================  ====  ======  =======  =======  ===============
database                   wire um  M2/M3/M4/M5 um    vias  guides  load pF  wire ns  repeater 3 ns
=========================  =======  ================  ====  ======  =======  =======  ===============
route-7 routed             714      1/22/109/582      14    20      0.1783   0.058    0.182
route-7 ECO                728      17/14/104/592     20    12      0.2010   0.078    0.200
route-10 routed            714      8/69/105/532      18    18      0.1848   0.058    0.184
route-10 ECO read data     796      11/185/181/419    50    103     0.2000   0.131    0.232
route-10 ECO               796      11/185/181/419    50    103     0.2013   0.133    0.233
=========================  =======  ================  ====  ======  =======  =======  ===============

Report lines
------------

The script's summary on the two final databases::

   Trace: launch clock 2.836 ns, register 0.415 ns, repeaters 0.903 ns, after them 3.652 ns, clock pin to port 4.970 ns
   Trace: capture clock 2.849 ns, required 9.563 ns, arrival 7.806 ns, slack 1.757 ns
   Trace: launch clock 1.939 ns, register 0.403 ns, repeaters 1.024 ns, after them 3.843 ns, clock pin to port 5.270 ns
   Trace: capture clock 1.958 ns, required 8.672 ns, arrival 7.208 ns, slack 1.464 ns

Its coupling table for two nets, route-7 and then route-10::

   3   u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_25566     0.1257      0.0523  u_motion/net6179 0.0138
   9   u_issue_control/_050_                                             0.0229      0.0046  u_delay_line/_1257_ 0.0027
   3   u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_25566     0.1661      0.1129  u_normalize/net12181 0.0449
   9   u_issue_control/_050_                                             0.0325      0.0196  u_issue_control/_148_ 0.0146

Repeater 2 and its net before and after route-10's read data step::

   4   u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_25572 sg13g2_buf_16     1689,  830   1  0.1848     714     715   18  0.190  0.058  0.081  M2:8 M3:69 M4:105 M5:532
   4   u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_35567     0.1686      0.1064  net8543 0.0234
   4   u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_25572 sg13g2_buf_16     1689,  830   1  0.2000     796     715   50  0.181  0.131  0.054  M2:11 M3:185 M4:181 M5:419
   4   u_out_stage/u_out_stage_advance_west__DFF_PN1__repeater_35567     0.1838      0.1042  u_motion/net7437 0.0068

Route-10's ECO and hold logs::

   Read data: 3853 nets to route again
   Repair: 2198 nets to route again
   Capacitance: u_out_stage/u_out_stage_advance_banks__DFF_PN1__repeater_25566/X 0.48 pF, 1 of 2 loads to a new sg13g2_buf_8 at (1045.3, 818.6), setup 6.259 ns
   Hold: 0 endpoints under 0.05 ns

Running the trace
-----------------

``scripts/trace_stall_path.tcl`` reads one database with the slow
libraries and ``constraints/func.sdc``, finds the worst path from
``FROM`` (``u_out_stage/advance_west*`` by default) to the port ``TO``
(``sexp_tready``), and prints each stage with its load, fanout, wire
length per layer, vias, delay and slew, then the coupling of each stage
net and its largest neighbour. It needs ``FLOW_HOME`` as the flow sets
it, and you give it sign-off's SPEF as ``SPEF``.
Without one it extracts the database as sign-off does (``SPEF_OUT``
keeps the file), which needs detailed routing.
``TABLE`` writes the rows as tab-separated text::

   ODB=build/flow/results/ihp-sg13g2/gila_hdr/base/6_final.odb \
   SPEF=build/signoff/gila_hdr/parasitics/slow_1p08V_125C.spef \
   SRAM_LIB_DIR=build/flow/lib TABLE=stall_path.tsv \
   openroad -no_splash -threads 4 -exit scripts/trace_stall_path.tcl

Route-7's build, with its stage databases and sign-off output, was
found by its log (commit ead8c81, setup +0.244 ns, stall enable
+1.751 ns) in a clone of its own. The three later build folders hold
route-8, route-9 and a run that ended before detailed routing.
Route-8's and route-9's databases served only as the controls in the
second table.

Not checked
-----------

The fix was not tried. The router's reasons for the staircase (the
incremental global routing's congestion around the read data lines)
were not read. Whether the placed tree's own wires or its smaller
netlist after the tree stage (979 against 2,004 hold buffers) gave
repeater 1 and ``_447_`` their new neighbours was not separated. The
other three copies of the stall enable, the frame parameters, the shift
mode and the typical and fast corners were not traced.
