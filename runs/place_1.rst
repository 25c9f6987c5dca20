place-1: first placement of the full RTL
========================================

Run ``make place`` at commit 5c300de (NOISE_SEGMENTS 8), then
``scripts/check_constraints.tcl`` with constraints/flow.sdc and
``PATHS=12`` on build/flow/placed.odb. Slow corner, placement
parasitics, ideal clocks, 5% derate, 0.35 ns uncertainty.

Result
------

The placed block meets every floorplan, scan and grid item of
``scripts/check_floorplan.tcl`` and the early sign-off of both modes,
but setup misses badly::

    PASS  check_setup is clean: no unconstrained endpoint, unclocked register or loop
    Timing: setup WNS -6.031 ns, TNS -1282.868 ns, hold WNS -0.323 ns

    Utilization: 51.8% of the free core (own figure), 82.6% with macros over the core (tool figure)

Worst paths
-----------

=================================================  ==========================================  =========
start                                              end                                         slack
=================================================  ==========================================  =========
u_long_writer/gen_entry[1].quad_q[7]               u_delay_line/gen_bank[5].u_sram/u_macro      -6.031 ns
u_long_writer/gen_entry[1].quad_q[7]               u_delay_line/gen_bank[2].u_sram/u_macro      -6.027 ns
apb_paddr[3] (input, 10 ns budget)                 u_apb_regs/prdata[13]                        -1.319 ns
=================================================  ==========================================  =========

The first path has about 45 levels: the write-queue entry is compared
with the quad that the short side wants to issue (is it in the macro
yet), that result decides the item issue, the issue strobe fans out to
every bank's read request, each bank arbitrates the read against its
queued write, and the result selects the macro's enable and address.
Several slow fanout trees on `sg13g2_buf_1` add about 4 ns. The APB
path is the read multiplexer over every shadow register behind an input
that arrives half-way through the 20 ns cycle.

Diagnosis and next step
-----------------------

The miss is structural, not a placement effect. The issue decision must
depend only on registers and `advance`: the availability of the next
quad and the per-bank read requests are to be computed a cycle ahead
into registers, so that the path into each macro pin is `advance`, a few
gates and the wire. The APB read path needs the read data selected from
a registered address. Neither change has been placed yet.

Not checked in this run: hold after a clock tree, global-route
congestion, IR drop.

Later finding
-------------

Run place-2 showed that setup repair after legalization alone, on the
same RTL, took this database to -0.014 ns by resizing 67 cells, so most
of the 6 ns was weak drivers rather than logic depth. The RTL change to
the issue path was made as well and is in place-2.
