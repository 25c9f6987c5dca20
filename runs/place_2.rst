place-2: setup repair at placement
==================================

Runs ``make place`` at commit 5772f8a (RTL of f3c1ff3, NOISE_SEGMENTS 8),
then ``scripts/ci_flow.sh``. Slow corner, placement parasitics, ideal
clocks, 5% derate, 0.35 ns setup uncertainty.

Cause
-----

Stage 3_5 repairs fanout with sg13g2_buf_1 trees and sizes nothing for
setup. On the netlist of place-1 that gave -6.031 ns. The same database
through ORFS stage 3_6 (``repair_timing -repair_tns 100``) reached
-0.014 ns with 67 cells resized and 33 buffers added, so most of that miss
was weak drivers rather than logic depth::

       0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -6.031 | -639.4 | -1282.9 | 439 | u_delay_line/gen_bank\[5\].u_sram/u_macro/A_MEN
    final | 13 | 67 | 33 | 0 | 20 | +0.0% |  0.008 | -190.0 |     0.0 |   0 | u_apb_regs/prdata\[2\]$_DFFE_PN0P_/D

Fix
---

Stage 3_6 is now part of ``make place``, with a hook that joins the new
cells to the supply nets. Hold repair in that stage puts delay cells on
some scan links, so the floorplan check follows them.

=====================  ==============  ===============
item                   place-1         place-2
=====================  ==============  ===============
setup WNS (func)       -6.031 ns       +0.054 ns
setup TNS (func)       -1282.9 ns      0.000 ns
hold WNS               -0.323 ns       +0.009 ns
cells, cell area       51,641          51,788, 0.775 mm2
utilization            51.8%           51.8%
=====================  ==============  ===============

Worst setup endpoints::

    u_noise_model/gen_lane[0].offset_q[2]/D       0.05  segment select into the offset product
    sexp_tready (output)                          0.11  advance to the west edge, 4.7 ns budget
    u_delay_line/gen_bank[2].capture_q[40]/D      0.16  SRAM clock-to-output into the capture
    u_motion/out_dsum[47]/D                       0.22  window difference sum
    u_apb_regs/prdata[2]/D                        0.12  APB read multiplexer (pclk)

The early sign-off passes lock, sdc, constrained and exceptions in both
modes (SIGNOFF PARTIAL). Fast-corner hold is repaired by the flow but was
not reported by the project's scripts, and nothing after placement ran.
