outline: core height for 52%
============================

Runs ``make floorplan`` and ``scripts/measure_utilization.tcl`` on
build/flow/floorplan.odb, before and after the RTL set NOISE_SEGMENTS to 8
(f6499fb).

Cause
-----

At 16 segments the scan netlist held 833,174 um2 of cells, and a core of
3,268.80 x 1,636.74 um gave 51.8%. At 8 segments it holds 730,652 um2, and
the same core gave::

    Utilization: 45.5% of the free core (own figure), 78.7% with macros over the core (tool figure)
    Utilization: 52% needs a core of 3268.80 x 1576.26 um (417 rows), now 3268.80 x 1636.74 um

Fix
---

The core lost 16 rows. The width stays, because the macro columns and
the 59.84 um channel set it.

=================  ==================  ==================
item               433 rows            417 rows
=================  ==================  ==================
core (um)          3268.80 x 1636.74   3268.80 x 1576.26
free area          1.607 mm2           1.410 mm2
utilization        45.5%               51.8%
channel density    46.4%               56.6%
column 4 density   48.6%               58.2%
=================  ==================  ==================

The outline is to be fixed at RTL freeze. Cells added by the clock tree
and later repair are not in this figure.
