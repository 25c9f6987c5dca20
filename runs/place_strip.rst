place-strip: parameter registers under the south history bank
=============================================================

Runs ``make place`` before commit 7ef980f, with NOISE_SEGMENTS 16 and then
8, and ``scripts/check_floorplan.tcl`` on the placed block.

Cause
-----

With flat synthesis most flops are named after a top-level net, so the
check could not tell a parameter register from any other. Once synthesis
kept the module hierarchy (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``), the check found frame parameters in the
strip, where the global placer had spread them from the crowded column 4::

    FAIL  no parameter register south of the south history bank (184 of 3458: ...)
    south: u_frame_params.committed_noise_s_q 33 ... u_frame_params.spare_noise_s_q 34 ...

Fix
---

The strip became a fence region that holds only the port buffers of the
south pins, and ports are buffered in the floorplan stage so that those
buffers join the region before placement (``DONT_BUFFER_PORTS = 1``). The
placer still left a dozen cells in the strip, which the legalizer could
not move out of it within its window::

    [INFO DPL-0034] Detailed placement failed on the following 12 instances:
    [ERROR DPL-0036] Detailed placement failed.

``flow/place_repair.tcl`` now lifts such cells above the bank before
legalization (14 in the latest run).

==============================  ============  =========
item                            before        after
==============================  ============  =========
parameter registers in strip    184           0
strip density                   31.2%         1.0%
column 4 density                57.1%         58.2%
legalization                    DPL-0036      clean
==============================  ============  =========

Routability-driven placement was switched off in the same step. It read
the SRAMs' blocked layers as congestion and inflated the cells by 19% to
68% (``GPL-1012 ... +68.45%``). Global-route congestion has not been read
yet.
