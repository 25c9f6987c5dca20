Synthesis size and the number of noise-model segments
=====================================================

Run: ``syn-nseg`` on the first complete RTL (commit 54d0579), the flow's
synthesis settings (ABC area script, slow corner, flat), one run for each
value of `NOISE_SEGMENTS` given as a top-level parameter.

Logic cells count every mapped cell except buffers (``sg13g2_buf_*``) and
tie cells; the eight SRAM macros are counted in the total only.

=================  ============  ==============  ===========  ===========  ===================
NOISE_SEGMENTS     all cells     buffers + ties  logic cells  flip-flops   cell area (mm2)
=================  ============  ==============  ===========  ===========  ===================
8                  46,694        8,407           38,287       5,550        0.649
16 (planned)       87,253        43,501          43,752       7,088        1.182
32                 107,419       53,288          54,131       10,162       1.439
=================  ============  ==============  ===========  ===========  ===================

Cell area is the synthesis report's chip area less the macros
(3.478 mm2). The first synthesis, at the planned 16 segments, gave 43,752
logic cells. The specification's planned size is about 31,000 cells, and
8 segments comes nearest (38,287, 24% above the estimate), so the RTL's
default is set to 8. Each segment adds two breakpoint comparators, a
share of two segment multiplexers and 48 flip-flops in each of the
shadow, spare, committed and frame sets, which matches the step of about
700 logic cells per segment seen here.

The buffer count grows much faster than the logic: at 16 and 32 segments
ABC's area script buffers the wide parameter fan-out heavily. These
buffers are left to placement and repair, which resize and remove them.

The lines from the synthesis report at 8 segments::

       46694 4.13E+06 cells
        6 2.95E+06   RM_IHPSG13_1P_2048x64_c2_bm_bist
        2 5.28E+05   RM_IHPSG13_1P_1024x64_c2_bm_bist
     5550 2.72E+05   sg13g2_dfrbpq_1
       41 1.26E+03   sg13g2_slgcp_1
