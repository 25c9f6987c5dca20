bench-2: the APB protocol, reset edges, assertions and the sustained run
========================================================================

The bench gained the cases for review findings R-5, R-6 and R-8 and a
machine-readable record of the sustained run, written from the
specification. Each new check was first run against the RTL before its
change, where it had to fail.

Failing on the old RTL
----------------------

The `apb` case now holds setup phases of one to three cycles and drops
them without an access phase. On the RTL that took the setup phase from
``psel`` alone::

   BENCH FAIL read RATIO after a lone setup phase of 1 cycles at 020: got 0000de6f ... expected 00002190

The new `reset_edges` case moves the falling and rising edges of
``rst_n`` through the setup and access cycles of shadow and COMMIT
writes at five offsets over the ``pclk`` period. On the RTL whose APB
side took the core reset from an asynchronously asserting synchronizer::

   rst_n falls 0.090 ns into the setup cycle, 02c write, setup closes on edge 1 after the fall: pslverr 1, expected 0

On the changed RTL both cases pass, and so does every other run::

   PASS  bench        15 of 15 items passed, 771 s
   PASS  coverage     3 of 3 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 467 s

Coverage rose from 818 of 820 lines and 334 of 336 branches to 834 of
836 and 341 of 343; the two misses are the same as before. The mutant
score stayed at 29 of 30 (control 20 of 20), with the same survivor in
``rtl/hdr_delay_line.sv``.

Assertions in CI (R-8)
----------------------

``scripts/assertion_sim.sh`` builds the bench with Verilator's
``--assert`` and runs `staggers`, `stalls` and `stalls` at stagger 10,
in 1.5 to 2 minutes. On a copy of the RTL whose queue never frees its
second entry it fails as intended::

   %Error: hdr_long_writer.sv:163: Assertion failed in gila_hdr_tb.dut.u_long_writer: long write queue overflow
   assertion sim: FAIL: 3 of 3 runs failed

The one-entry queue of the run record queue-1 fails the same way.

Sustained run
-------------

The `stalls` case prints one ``SUSTAINED`` line, and
``scripts/sustained_run.py`` reads it from the sign-off command's logs of
the RTL and the final netlist. On the RTL of this round:

======  ====  =======  ========  ================  ============  ======  ====  ========  ==========
run     seed  stagger  cycles    hdr_tready low    held output   pixels  lost  repeated  parameters
======  ====  =======  ========  ================  ============  ======  ====  ========  ==========
RTL     1     5        47,579    14,291            13,133        61,440  0     0         own, from the first pixel
======  ====  =======  ========  ================  ============  ======  ====  ========  ==========

Against route-2's netlist, built from the RTL before the drain-check
change, the script failed as it should, because the bench is
deterministic and frame 3 started one cycle earlier there::

   netlist ... 1168 12848 24485 36014, own own own own, FAIL: first differs from the RTL run

It also exits 1 on a truncated log ("holds 0 SUSTAINED lines, expected
1") and on a cut record line ("RTL record lacks held, pixels, ...").

What was not checked here: the netlist row of the sustained run on a
netlist of this RTL, which the full run gives.
