place-sram-cap: the SRAM output capacitance limit
=================================================

Runs ``make place`` once fanout repair (ORFS stage 3_4) was added to the
place stage.

Cause
-----

Fanout repair stopped at the first SRAM output::

    [ERROR RSZ-0169] Max cap for driver u_short_history/gen_bank\[1\].u_sram/u_macro/A_DOUT[9]
    of type RM_IHPSG13_1P_1024x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's Liberty views of both SRAMs give ``max_capacitance : "6.4e-14"``
on A_DOUT under ``capacitive_load_unit (1,pf)``. The value is 64 fF
written in farads, so it reads as 64 aF.

Fix
---

The Makefile writes run-time copies of the slow and fast SRAM views to
``build/flow/lib`` with the limit restated as 0.064 pF, and the flow reads
those. Nothing of the kit is committed.

==================  ==============  ===================
item                before          after
==================  ==============  ===================
stage 3_4           RSZ-0169        4,609 buffers in 1,168 nets
A_DOUT limit        6.4e-14 pF      0.064 pF
==================  ==============  ===================

Sign-off reads the kit's views, so its electrical check will see the same
64 aF limit on every A_DOUT net. That needs a ``[[timing.macro_pin]]``
entry with this reason; it was not run here.
