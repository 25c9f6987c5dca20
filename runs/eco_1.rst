eco-1: read data repeater lines on route-5
==========================================

eco-1 runs ``flow/eco.tcl`` (commit 040746e, the stage that ``make eco``
runs) on the routed database of route-5, then the flow's final stage and
GDS, and then sign-off's timing and layout groups (``signoff run
--only corners,parasitics,slack,electrical,clocks,routing,antenna,placement``).
DRC, LVS, IR, power, function and logic groups were not run on it.
``runs/eco_1.png`` is its layout.

Cause
-----

In route-5 the read registers of delay-line banks 1, 2, 4 and 5 stand
0.5 to 1.85 mm from their SRAM pins, next to the row muxes in the
channel's west half (bank 2's registers have a median x of 480 um, its
macro spans x 1634 to 2419 um). Of 480 read registers, 382 lie more than
150 um from their pin. Repair drove each such net through five or six
``sg13g2_buf_4`` repeaters, about 0.27 ns each, so the read of bank 5
arrived 0.072 ns late and 30 ``A_DOUT`` pins carried up to 79.6 fF.

Fix
---

Each read data net whose register lies more than 300 um from its pin
keeps its repeaters, but they are sized up to ``sg13g2_buf_8`` and
spaced evenly from just outside the macro halo in front of the pin
toward the register. 175 nets and 584 repeaters were changed. Deleting
cells under incremental global routing crashed it in
``GlobalRouter::updateDirtyRoutes`` (signal 11), both with deleted
repeaters and without the stored guides, so the script moves and resizes
only, and loads ``route.guide`` first. The 4,149 nets whose pins moved
lost their wires and were routed again: 0 router violations, 0 antenna
violations. The stage took 37 minutes at 8 threads, most of it in
incremental global routing, which runs on one thread.

Results
-------

::

   ECO: Read data: 175 lines, 584 repeaters moved and sized up, 0 added
   ECO: Read data: 4149 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

   SIGNOFF PARTIAL gila_hdr (not signed off): 6 passed; open: slack, electrical
   fail setup/func/slow_1p08V_125C: -0.18252 ns (at least 0), u_stream_long/column_q[0]$_DFF_PN0_/Q to u_short_history/gen_bank[0].u_sram/u_macro/A_MEN; 1 of 12202 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_delay_line/gen_bank[5].u_sram/u_macro/A_DIN[29] 1.057 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_apb_regs/fanout8024/X 360.5 fF (at most 300), fanout8897/X 334.6 fF (at most 300)

==============================  =====================  =====================
figure (sign-off, slow corner)  signoff-4 (route-5)    eco-1
==============================  =====================  =====================
setup WNS, func                 -0.072 ns (6)          -0.183 ns (1)
worst delay-line read           -0.072 ns              met
hold WNS (fast)                 +0.071 ns              +0.069 ns
A_DOUT pins over 64 fF          30                     1 (69.2 fF, history)
other pins over 0.3 pF          3                      4 (up to 360.5 fF)
slew pins over limit            1 (0.607 ns)           1 (1.057 ns)
routing, antenna, placement     pass                   pass
cell area                       0.991 mm2              0.996 mm2
==============================  =====================  =====================

Every delay-line read now meets. The one setup miss is the short
history's macro enable, which leaves the long input's column counter at
the west end and reaches bank 0 of the history in column 4 through a
chain of twenty ``sg13g2_buf_2`` wire repeaters (``wire6442`` to
``wire6461``, 0.2 ns each). It missed by 0.030 ns in route-5 and lost
another 0.15 ns where its repeaters' neighbours moved. The rerouting also
lengthened the net into ``A_DIN[29]`` of bank 5, and two repair buffers
(``fanout8897``, ``fanout10033``) and the clock root
(``clkbuf_0_clk_trunk_015260``, 302.5 fF) went over 0.3 pF.

Next
----

- Give the history's enable and address nets the same treatment
  (``sg13g2_buf_8`` repeaters spaced along the net), or register them
  near the history banks.
- Add a second round that reads the extraction and repairs slew and
  capacitance. ``repair_design`` on extracted parasitics works only
  outside incremental global routing (EST-0104 inside it), so that round
  needs a full global route or a script that sizes drivers and splits
  loads without deleting cells.
- Then one ``make signoff`` from a clean checkout with the ECO stage.

Not checked: the ECO stage has not yet run inside ``make signoff``;
eco-1 was assembled from route-5's results in a separate folder. The own
checks (clock tree, SRAM loads, broadcast, scan shift, sustained run on
the netlist) were not run on eco-1.
