Runs
====

Each row is one run of the flow or of a sign-off check that decided
something. Timing is at the slow corner with 5% derate and 0.35 ns
setup uncertainty; before the clock tree, clocks are ideal.

==========  ==========  ============  ===========  ===========  ==========  ========  =========  ==========================
run         commit      stage         setup WNS    setup TNS    hold WNS    overflow  DRC        cell area
==========  ==========  ============  ===========  ===========  ==========  ========  =========  ==========================
syn-nseg    54d0579     synthesis     n/a          n/a          n/a         n/a       n/a        0.649 mm2 at 8 segments
place-1     5c300de     placement     -6.031 ns    -1282.9 ns   -0.323 ns   n/a       n/a        0.776 mm2, 51,641 cells
==========  ==========  ============  ===========  ===========  ==========  ========  =========  ==========================

Records: ``synth_noise_segments.rst`` (syn-nseg), ``place_1.rst``
(place-1).
