check-fail: the floorplan check on a wrong expectation
======================================================

Runs ``scripts/check_floorplan.tcl`` on build/flow/placed.odb of commit
5c300de twice: once as CI runs it, once with ``UTIL_TARGET=40``, which no
outline of this design meets.

Result
------

The second run fails on that item alone and exits 1::

    FAIL  utilization 51.8% within 3.0 of 40.0% (tool figure 82.6%)
    Floorplan check: FAILED, 1 misses

=============================  ==========  =========
run                            exit code   misses
=============================  ==========  =========
as in CI                       0           0
``UTIL_TARGET=40``             1           1
=============================  ==========  =========

The earlier runs of this check also failed for real: on unplaced cells
(check_power_grid before legalization), on port buffers without supply
connections (9,218 pins before ``global_connect`` was added after fanout
repair) and on a scan chain that ran through a hold delay cell
(5,621 of 5,736 flops) until the check followed such cells.
