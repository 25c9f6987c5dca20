Runs
====

Each row is one run of the flow or of a sign-off check that decided
something. Timing is at the slow corner with 5% derate and 0.35 ns
setup uncertainty; before the clock tree, clocks are ideal. Rows up to
the clock tree give the flow's own estimate; route-2 gives the flow's
figure at global routing, and the sign-off rows the tool's figures on
the extracted layout (hold at the fast corner).

===========  ==========  ============  ===========  ===========  ==========  ========  =========  ==========================
run          commit      stage         setup WNS    setup TNS    hold WNS    overflow  DRC        cell area
===========  ==========  ============  ===========  ===========  ==========  ========  =========  ==========================
syn-nseg     54d0579     synthesis     n/a          n/a          n/a         n/a       n/a        0.649 mm2 at 8 segments
place-1      5c300de     placement     -6.031 ns    -1282.9 ns   -0.323 ns   n/a       n/a        0.776 mm2, 51,641 cells
place-cap    7ef980f     placement     n/a          n/a          n/a         n/a       n/a        stopped at RSZ-0169
place-strp   7ef980f     placement     n/a          n/a          n/a         n/a       n/a        184 then 0 in strip
outline      7ef980f     floorplan     n/a          n/a          n/a         n/a       n/a        45.5% then 51.8%
chk-fail     5c300de     check         n/a          n/a          n/a         n/a       n/a        exit 1 as intended
place-2      5772f8a     placement     +0.054 ns    0.000 ns     +0.009 ns   n/a       n/a        0.775 mm2, 51,788 cells
cts-1        942913f     clock tree    n/a          n/a          n/a         n/a       n/a        clk 6.28 ns insertion
cts-4        942913f     clock tree    -0.03 ns     n/a          +0.08 ns    n/a       n/a        clk 4.26 ns, skew 1.16 ns
cts-6        4d2938c     clock tree    +0.06 ns     n/a          +0.08 ns    n/a       n/a        clk 3.67 ns, skew 0.52 ns
route-1      4d2938c     GDS           n/a          n/a          n/a         0         0 router   0.870 mm2, 54,738 cells
signoff-1    4d2938c     sign-off      -1.503 ns    -51.28 ns    -0.014 ns   0         0          FAIL: slack, clocks, electrical
route-2      9568089     GDS           -0.188 ns    n/a          +0.150 ns   0         0 router   0.986 mm2, 61,872 cells
signoff-2    9568089     sign-off      -0.374 ns    -3.319 ns    met         0         0          FAIL: slack, electrical
clock-bd     754aa37     check         n/a          n/a          n/a         n/a       n/a        clk 3.280 ns at sign-off RC
cts-7..22    64bfc6c     clock tree    n/a          n/a          n/a         n/a       n/a        max 3.119 to 2.958 ns (est.)
signoff-3    754aa37     sign-off      -0.374 ns    -3.319 ns    met         0         0          OPEN: slack, electrical
route-3      a671912     global route  +0.37 (cts)  n/a          +0.15 ns    no conv.  n/a        stopped
route-4      ed852cc     global route  +0.37 (cts)  n/a          +0.15 ns    no conv.  n/a        stopped
signoff-4    19fc2e9     sign-off      -0.072 ns    -0.218 ns    +0.071 ns   0         0          FAIL: slack, electrical, crossings
eco-1        040746e     ECO, timing   -0.183 ns    -0.183 ns    +0.069 ns   n/a       0 router   0.996 mm2, reads met
eco-2        1903285     ECO, own RC   +0.244 ns    0.000 ns     +0.068 ns   n/a       0 router   1 read pin at 64 fF
eco-3        9c995b3     ECO, views    +0.238 ns    0.000 ns     +0.062 ns   n/a       0 router   views FAIL: 1 net unrouted
route-6      e63feb4     GDS, ECO      +0.240 ns    0.000 ns     +0.064 ns   0         0 router   0.998 mm2, 61,613 cells
signoff-5    e63feb4     sign-off      +0.240 ns    0.000 ns     +0.064 ns   0         0          FAIL: stale pending rows
signoff-5b   0b30c12     sign-off      +0.240 ns    0.000 ns     +0.064 ns   0         0          SIGNOFF PASS
clock-bd2    ead8c81     check         n/a          n/a          n/a         n/a       n/a        clk 3.017 ns, 5,121 sinks > 2.7
route-7      ead8c81     GDS, ECO      +0.244 ns    0.000 ns     +0.057 ns   0         0 router   0.998 mm2, 61,614 cells
signoff-6    ead8c81     sign-off      +0.244 ns    0.000 ns     +0.057 ns   0         0          SIGNOFF PASS
signoff-6r   3f2b3d0     release       +0.244 ns    0.000 ns     +0.057 ns   0         0          SIGNOFF PASS (30)
cts-23       4ab0591     clock tree    +0.24 ns     n/a          +0.15 ns    n/a       n/a        clk 2.126 ns, skew 0.431 ns
cts-24       9860440     clock tree    n/a          n/a          n/a         n/a       n/a        clk 2.126 ns, skew 0.377 ns
route-8a     4ab0591     detail route  +0.35 (grt)  n/a          +0.09(grt)  0         n/a        clk 2.309 ns, skew 0.468 ns
route-8      fff38bb     ECO, stopped  +0.451 ns    0.000 ns     +0.029 ns   0         n/a        2 clock nets over 0.3 pF
route-9      b4773c9     GDS, ECO      +0.482 ns    0.000 ns     -0.110 ns   0         0 router   0.921 mm2, 59,200 cells
signoff-7    b4773c9     sign-off      +0.482 ns    0.000 ns     -0.110 ns   0         0          FAIL: slack, electrical
hold-1       5a7962c     hold stage    +0.492 ns    0.000 ns     +0.050 ns   n/a       n/a        timing groups pass
eco-4        c1ae6d6     ECO, hold     +0.286 ns    0.000 ns     +0.114 ns   0         34 mended  clk 2.069 ns, skew 0.379 ns
signoff-8    8bb16b4     eco-4 + mend  +0.285 ns    0.000 ns     +0.114 ns   0         0          FAIL: stale pending rows
route-10     eecb971     GDS, ECO      +0.285 ns    0.000 ns     +0.114 ns   0         0 router   0.922 mm2, 59,229 cells
signoff-9    eecb971     sign-off      +0.285 ns    0.000 ns     +0.114 ns   0         0          SIGNOFF PASS (29)
signoff-9r   eecb971     release       +0.285 ns    0.000 ns     +0.114 ns   0         0          SIGNOFF PASS (30)
spares-1     9cabe71     spares, GDS   +0.284 ns    0.000 ns     +0.114 ns   0         0          PASS (30), 990 spare cells
spares-2     98c38a9     spares, GDS   n/a          n/a          n/a         0         0 router   dropped: clocked spares
route-11     08ef852     GDS, spares   +0.284 ns    0.000 ns     +0.114 ns   0         0 router   0.939 mm2, 60,219 cells
signoff-10   08ef852     sign-off      +0.284 ns    0.000 ns     +0.114 ns   0         0          SIGNOFF PASS (30)
signoff-10r  08ef852     release       +0.284 ns    0.000 ns     +0.114 ns   0         0          SIGNOFF PASS (31)
metal-t1..3  7cdce31     metal ECO     n/a          n/a          n/a         0         0 router   antenna fault, g02 select
metal-1      1474584     metal ECO     +0.284 ns    0.000 ns     +0.114 ns   0         0          30 passed, record vs 1.3
route-12     04e06fa     base, metal   +0.284 ns    0.000 ns     +0.114 ns   0         0 router   0.939 mm2, 7 spares used
signoff-11   04e06fa     sign-off      +0.284 ns    0.000 ns     +0.114 ns   0         0          SIGNOFF PASS (30)
signoff-11r  04e06fa     release       +0.284 ns    0.000 ns     +0.114 ns   0         0          SIGNOFF PASS (31)
power-p1..4  f414770     clock tree    n/a          n/a          n/a         n/a       n/a        39.80 to 38.97 mW (est.)
power-p6     69e1c0f     GDS (dev)     n/a          n/a          n/a         0         2 faults   ECO -0.70 ns, hold stop
power-p7..9  02f3e2e     global route  +0.38 ns     n/a          +0.11 ns    n/a       n/a        p9: 38.35 mW (est.)
route-13     2d77962     GDS, spares   +0.021 ns    0.000 ns     +0.098 ns   0         0 router   0.875 mm2, 60,182 cells
signoff-12   2d77962     sign-off      +0.021 ns    0.000 ns     +0.098 ns   0         0          SIGNOFF PASS (29), 37.72 mW
eco-5        8aadfb3     ECO, hold     +0.384 ns    0.000 ns     +0.098 ns   n/a       0 router   0 pins over 0.6 ns
route-14     2326e2d     GDS, spares   +0.382 ns    0.000 ns     +0.097 ns   0         0 router   0.877 mm2, 60,299 cells
signoff-13   2326e2d     sign-off      +0.382 ns    0.000 ns     +0.097 ns   0         0          SIGNOFF PASS (29), 37.77 mW
signoff-13r  2326e2d     release       +0.382 ns    0.000 ns     +0.097 ns   0         0          SIGNOFF PASS (30)
budget-1     2326e2d     timing 10 ns  -1.382 ns    -154.6 ns    +0.260 ns   n/a       n/a        368 endpoints, 8 groups
hold-2       b29a02e     hold plan     +0.384 ns    0.000 ns     +0.098 ns   n/a       n/a        same plan, figure traced
speed-1      b29a02e-    global route  +0.09 (grt)  n/a          +0.15 grt   0         n/a        clk 2.143 ns, skew 0.391 (cts)
speed-2      b29a02e-    global route  -0.07 (grt)  n/a          +0.12 grt   0         n/a        91 clock buffers sized up
route-15     5ce2363     GDS, spares   +0.379 ns    0.000 ns     +0.095 ns   0         0 router   0.900 mm2, 60,903 cells
signoff-14   da2f08d     sign-off      +0.379 ns    0.000 ns     +0.095 ns   0         0          OPEN (25), 45.21 mW
route-16a    b7b7913     GDS, hold     +0.296 ns    0.000 ns     +0.086 ns   0         0 router   stopped in the spare plan
route-16     e92b8ba     GDS, spares   +0.148 ns    0.000 ns     +0.105 ns   0         0 router   0.902 mm2, 60,923 cells
signoff-15   e92b8ba     sign-off      +0.148 ns    0.000 ns     +0.105 ns   0         0          OPEN (25), 45.71 mW
route-17a    f761b4c     placement     n/a          n/a          n/a         n/a       n/a        stopped at DPL-0036
route-17b    660654b     global route  -0.124 cts   n/a          n/a         n/a       n/a        stopped at DPL-0036
fn-11        83a9ca9     function      n/a          n/a          n/a         n/a       n/a        11.764 ns: 29/30, 20/20
fn-12        8b89efc     mutants       n/a          n/a          n/a         n/a       n/a        11.764 ns: 30/30, 20/20
route-17     a9a24b4     GDS, spares   +0.341 ns    0.000 ns     +0.095 ns   0         0 router   0.897 mm2, 60,635 cells
route-17c    632ea5a     hold          n/a          n/a          n/a         n/a       0 router   databases equal to route-17
signoff-16   a9a24b4     sign-off      +0.341 ns    0.000 ns     +0.095 ns   0         0          OPEN (25), 45.19 mW
fm-1         efc049f     mutants       n/a          n/a          n/a         n/a       n/a        30 hand: 18 killed
fn-13        265c8df     function      n/a          n/a          n/a         n/a       n/a        11.764 ns: 29/30, 19/20
fm-2         32a9036     mutants       n/a          n/a          n/a         n/a       n/a        8 of 12 survivors killed
fm-3         f5f7b98     mutants       n/a          n/a          n/a         n/a       n/a        4 of 4 survivors killed
route-18a    efc049f     spares        n/a          n/a          n/a         n/a       n/a        stopped: spare coverage
route-18     b9274f8     GDS, spares   +0.213 ns    0.000 ns     +0.107 ns   0         0 router   0.908 mm2, 61,480 cells
signoff-17   b9274f8     sign-off      +0.213 ns    0.000 ns     +0.107 ns   0         n/a        clocks FAIL, stopped
route-18b    0a3bbb2     GDS, leaves   +0.213 ns    0.000 ns     +0.099 ns   0         0 router   0.908 mm2, 61,483 cells
signoff-18   0a3bbb2     sign-off      +0.213 ns    0.000 ns     +0.099 ns   0         not run    22 passed (lvs), rtl FAIL
fn-14        5d65fa6     function      n/a          n/a          n/a         n/a       n/a        10 ns: bench 14/16 (open 2)
fm-4         b3b7941     mutants       n/a          n/a          n/a         n/a       n/a        29 hand: 16 killed
route-19a    5d65fa6     global route  -1.239 grt   n/a          n/a         n/a       n/a        stopped: lexp_tready
route-19b    a74c0ea     global route  n/a          n/a          n/a         n/a       n/a        stopped at DPL-0036
route-19     1b4778a     route (ECO)   -0.07 grt    n/a          +0.11 grt   n/a       n/a        stopped in ECO, lost
fn-15        510b957     function      n/a          n/a          n/a         n/a       n/a        10 ns: bench 14/16 (open 2)
route-20a    510b957     global route  -0.868 grt   n/a          n/a         0         n/a        stopped: lexp_tready
route-20b    7236258     route (ECO)   -0.851 grt   n/a          n/a         0         0 router   stopped: lexp_tready
route-20e    9e9a337     global route  +0.222 cts   n/a          n/a         >0        n/a        stopped: overflow
route-20f    9e9a337     clock tree    -0.553 cts   n/a          n/a         n/a       n/a        stopped
route-20g    9e9a337     global route  -0.01 cts    n/a          +0.15 cts   >0        n/a        stopped: overflow
route-20h    5ccd1cd     global route  +0.26 cts    n/a          +0.15 cts   >0        n/a        stopped: overflow
route-20i    5ccd1cd     global route  +0.02 cts    n/a          +0.15 cts   >0        n/a        stopped: overflow
route-20j    5ccd1cd+    global route  +0.19 cts    n/a          +0.15 cts   0         n/a        stopped at DPL-0036
route-20     69ae8a4     route (ECO)   +0.28 grt    n/a          +0.10 grt   0         0 router   stopped in its ECO
fm-5         a6ace59     mutants       n/a          n/a          n/a         n/a       n/a        39 hand: 27 of 28 killed
route-21a    see record  ECO           -0.483 own   -0.676 ns    +0.097 own  0         9 router   new guides: 4.06 ns slew
route-21     0520b83     GDS, leaves   +0.152 ns    0.000 ns     +0.096 ns   0         0 router   0.985 mm2, 66,383 cells
signoff-21   0520b83     sign-off      +0.152 ns    0.000 ns     +0.096 ns   0         0          24 passed, function running
area-1       41c17bd     synthesis     n/a          n/a          n/a         n/a       n/a        queue 60,311 um2, no fit
===========  ==========  ============  ===========  ===========  ==========  ========  =========  ==========================

Records: ``synth_noise_segments.rst`` (syn-nseg), ``place_1.rst``
(place-1), ``place_sram_cap.rst`` (place-cap), ``place_strip.rst``
(place-strp), ``outline.rst`` (outline), ``check_fail.rst`` (chk-fail),
``place_2.rst`` (place-2), ``cts_1.rst`` (cts-1 to cts-6), ``route_1.rst``
(route-1), ``signoff_1.rst`` (signoff-1), ``route_2.rst`` (route-2),
``signoff_2.rst`` (signoff-2), ``clock_2.rst`` (clock-bd, cts-7 to
cts-22), ``signoff_3.rst`` (signoff-3), ``route_3.rst`` (route-3,
route-4), ``signoff_4.rst`` (route-5, signoff-4), ``bench_2.rst``,
``queue_entry.rst`` (queue-1), ``eco_1.rst`` (eco-1), ``eco_2.rst``
(eco-2), ``eco_3.rst`` (eco-3), ``route_6.rst``
(route-6, signoff-5, signoff-5b), ``clock_3.rst`` (clock-bd2), ``route_7.rst``
(route-7, signoff-6, signoff-6r), ``clock_4.rst`` (cts-23, cts-24,
route-8a), ``route_8.rst`` (route-8), ``route_9.rst`` (route-9,
signoff-7), ``hold_1.rst`` (hold-1), ``eco_4.rst`` (eco-4, signoff-8),
``route_10.rst`` (route-10, signoff-9, signoff-9r),
``stall_enable_trace.rst`` (the stall enable against route-7),
``spares_1.rst`` (spares-1, spares-2), ``route_11.rst`` (route-11,
signoff-10, signoff-10r), ``metal_1.rst`` (metal-t1 to metal-t3,
metal-1), ``route_12.rst`` (route-12, signoff-11, signoff-11r),
``power_1.rst`` (the breakdown of release 1.4 and power-p1 to p9),
``route_13.rst`` (route-13, signoff-12), ``eco_5.rst`` (eco-5),
``route_14.rst`` (route-14, signoff-13, signoff-13r),
``speed_1.rst`` (budget-1, speed-1, speed-2), ``hold_2.rst`` (hold-2),
``route_15.rst`` (route-15, signoff-14), ``route_16.rst`` (route-16a, route-16, signoff-15),
``route_17.rst`` (route-17a, route-17b, fn-11, fn-12, route-17, route-17c, signoff-16),
``route_18.rst`` (fm-1, fn-13, fm-2, fm-3, route-18a, route-18, signoff-17, route-18b, signoff-18),
``route_19.rst`` (fn-14, fm-4, fm-5, route-19a, route-19b, route-19; route-18b's rtl failure),
``route_20.rst`` (fn-15, route-20a to route-20j, route-20),
``route_21.rst`` (route-21a, route-21, signoff-21),
``area_1.rst`` (area-1),
``own_checks.rst``
and ``db_checks.rst`` (the project's own checks and their failing
inputs).
