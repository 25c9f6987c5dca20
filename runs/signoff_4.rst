route-5 and signoff-4: the release run
======================================

route-5 is ``make signoff`` from a fresh clone whose tree equals commit
19fc2e9: the flow of route-3 with the tree built without the default rule
on branch roots and the read registers left where the placer puts them.
Global routing converged after 7 extra iterations (route-3 and route-4
did not), detailed routing ended with 0 violations, and the antenna
check found none. Later commits add only records, documents, the
pending list, the recorded figures and one crossing entry.

The command's verdict (signoff-4, with ``--record``)::

   SIGNOFF FAIL gila_hdr (not signed off): 25 passed; failed: crossings, slack, electrical

   fail setup/func/slow_1p08V_125C: -0.071639 ns, u_delay_line/gen_bank[5].u_sram/u_macro/A_DOUT[6] to u_delay_line/gen_bank[5].capture_q[6]$_DFF_P_/D; 6 of 12202 endpoints miss, by 0.2177 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_delay_line/gen_bank[5].u_sram/u_macro/A_DIN[29] 0.6072 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 33 pins over; worst u_apb_regs/fanout8024/X 360.5 fF (at most 300), u_delay_line/gen_bank[5].u_sram/u_macro/A_DOUT[4] 79.6 fF (at most 64)
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset_sync_core.stage2_q (clk) to u_apb_regs.u_sync_core_reset.stage1_q (pclk)

The crossing was declared under a net name that matched nothing; with
the entry of commit f85f13e a crossings-only run on the same layout
passes 6 of 6. ``signoff run --release`` on the same layout, with the
configuration of 19fc2e9, gave ``SIGNOFF FAIL`` (26 passed; failed:
crossings, slack, electrical).

Own checks (sign-off's slow-corner SPEF): scan shift, four-state reset,
SRAM straps, floorplan, congestion and the sustained run pass; the clock
tree (latest 2.940 ns, skew 0.369 ns), the SRAM read loads (31 pins over
0.064 pF) and the broadcast transition (0.639 ns) fail. The stall enable
meets: slack +0.457 ns, worst transition 0.563 ns over its four copies.

=============================  ====================  ====================
figure                         signoff-3 (754aa37)   signoff-4 (19fc2e9)
=============================  ====================  ====================
setup WNS, func, slow          -0.374 ns (23)        -0.072 ns (6)
hold WNS                       met                   +0.071 ns
slew pins over limit           7                     1
capacitance pins over limit    3 (A_DOUT at 0.3 pF)  33 (A_DOUT at 64 fF)
clk insertion, latest sink     3.181 ns (own RC)     2.940 ns (sign-off RC)
clk skew                       0.606 ns              0.369 ns
stall enable slack, slew       -0.342 ns, 1.568 ns   +0.457 ns, 0.563 ns
frame parameters slack, slew   +1.582 ns, 0.507 ns   +1.529 ns, 0.639 ns
IR drop                        0.075%                0.115%
cell area, cells               0.986 mm2, 61,872     0.991 mm2, 61,495
=============================  ====================  ====================

Diagnosis: the read misses and the read data loads come from read
registers placed away from their banks; the next step is a scripted ECO
that buffers each long read data net at its pin. The clock's latest sink
is a bank 5 read register at the end of six tree levels below a tap at
0.9 ns. What was not checked: no ECO was run on route-5.
