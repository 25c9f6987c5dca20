speed-1: the 100 MHz budget and the trials that decided the change
==================================================================

Release 1.6 closes release 1.5's function at 10.000 ns. This record
covers the budget taken from release 1.5's layout, the two trials that
judged the change at placement, the clock tree and global routing, and
what the locked testbench does at the new period. The release run is
route-15 (runs/route_15.rst).

budget-1: route-14 timed at 10 ns
---------------------------------

Route-14's final database and sign-off's slow-corner extraction
(signoff-13) were timed with the functional SDC at a period of 10.000 ns
and nothing else changed (``scripts/endpoint_slacks.tcl``, then
``scripts/period_budget.tcl``). The worst setup slack was -1.382 ns and
hold +0.260 ns. 368 of 14,500 timed endpoints failed:

::

   Period budget: 368 failing endpoints in 8 groups
   Period budget: group u_delay_line -> u_delay_line, 252 endpoints, total -126.487 ns
   Period budget: group u_motion -> u_motion, 23 endpoints, total -9.723 ns
   Period budget: group u_stream_short -> u_short_history, 6 endpoints, total -1.455 ns
   Period budget: group u_noise_model -> u_noise_model, 38 endpoints, total -7.341 ns
   Period budget: group u_frame_params -> u_normalize, 39 endpoints, total -7.536 ns
   Period budget: group u_stream_long -> u_delay_line, 4 endpoints, total -0.970 ns
   Period budget: group u_stream_long -> port, 1 endpoints, total -0.446 ns
   Period budget: group u_issue_control -> u_delay_line, 5 endpoints, total -0.608 ns

The budget of each group's worst path, the three named paths and the
choice made for each are in the specification (Period budget). The
delay-line read cannot fit one cycle: the macro's derated
clock-to-output alone is 9.505 ns against 9.32 ns left. The stall
enable's worst path (``advance_west`` to bank 2's ``A_ADDR[9]``,
-0.256 ns) spent about 5.0 ns in a line of 20 repeaters, 19 of them
``sg13g2_buf_1`` that power recovery had downsized from
``sg13g2_buf_2`` (``5_1_power_recovery.txt``), and the short history's
``A_MEN`` path (-0.525 ns) about 4.5 ns in eleven repeaters downsized
the same way.

speed-1 and speed-2: placement to global routing
------------------------------------------------

Both trials ran on the working tree before it was committed as b29a02e
(``b29a02e-`` in the run table), from the RTL to global routing in the
working build, with the clock at 10.000 ns (ABC at 10 ns, the two-cycle read in
the SDC), 4 threads up to the clock tree and 8 for global routing.
speed-1 had the two-cycle read and the fourth issue stage only. speed-2
added the read request without advance and the second sizing of the
clock tree's roots and leaves on the global routes. The arithmetic
changes (window sums, noise model, parameter copies) came after both
and were judged only by the release run.

=================================  ==================  ==================
figure                             speed-1             speed-2
=================================  ==================  ==================
placement, before repair           -0.674 ns           -1.215 ns
                                   (noise model)       (``sexp_tready``)
placement, after repair            -0.126 ns, 1 end    +0.001 ns
clock tree, after repair           +0.05 ns, hold      +0.30 ns, hold
                                   +0.15 ns            +0.15 ns
clock tree (own script, estimate)  clk 2.143 ns        not measured
                                   latest, skew
                                   0.391 ns
global routing overflow            0                   0
global routing, setup and hold     +0.09 ns, +0.15 ns  -0.07 ns, +0.12 ns
clock roots and leaves sized up    not run             84, then 7
=================================  ==================  ==================

The placed timing at 10 ns met the plan's bar of about -0.5 ns before
the clock tree in both, so the tree and global routing followed. In
speed-2 the first sizing session stopped at ``ODB-0368`` (the tree's
cells are marked do not touch); the sizing lifts the mark for the swap
and restores it. The worst path at speed-2's global routing runs from
the long stream's column counter through the long take, the frame token
and the short take to ``sexp_tready`` (32 cells, 4.6 ns, against the
port's 4.7 ns budget), and was left to the routed repair of the ECO
stage. The next paths, +0.135 to +0.3 ns, were those of the noise model,
the window and the frame parameters that the arithmetic changes address.

The testbench at 10 ns
----------------------

Ten of the twelve bench runs pass at 10.000 ns on this RTL. Two fail,
and release 1.5's RTL fails them the same way at 10.000 ns:

::

   fail run/test=reset_edges,seed=1,period_ns=10.0: BENCH FAIL watchdog: no stream or
       APB transfer for 40000 cycles (cycle 40233, 402328800)
   fail run/test=reset_seen,seed=1,period_ns=10.0: BENCH FAIL bench: rst_n in traffic:
       the core's release falls 0.600 ns after a pclk edge (cycle 1231, 12310700)

``test=reset_edges`` searches, for each case, for a falling ``clk`` edge
inside one of five 4 ns windows of the ``pclk`` cycle. At 10.000 ns
every ``clk`` edge keeps one of two fixed phases of the 20 ns ``pclk``,
so some windows never receive one, and the search runs until the
watchdog stops it. The same run passes at 9.9, 9.95 and 10.1 ns.
``test=reset_seen`` refuses its own placement of the core reset near a
``pclk`` edge at 9.9, 9.95, 10.0 and 10.1 ns. Both pass at 11.764 ns on
this RTL. Both stand in ``signoff/pending``, with the coverage and
mutant checks and the gate-level runs, which need every run to pass.

Two-cycle read checks
---------------------

The assertion simulation (``scripts/assertion_sim.sh``) passes its
three runs at 10 ns with the two new assertions on.
``scripts/multicycle_mutants.sh`` breaks each condition on a copy of the
RTL and sees the assertions fire:

::

   multicycle mutants: first_edge_capture caught: [2781000] %Error: hdr_delay_line.sv:139:
       Assertion failed in gila_hdr_tb.dut.u_delay_line.gen_bank[0]: delay line bank 0
       captured on the first edge after its read
   multicycle mutants: read_every_beat caught: [2781000] %Error: hdr_delay_line.sv:136:
       Assertion failed in gila_hdr_tb.dut.u_delay_line.gen_bank[0]: delay line bank 0
       read on two consecutive edges
   multicycle mutants: pass, 2 of 2 caught by the assertions

A wrong reset value in the normalizer's or the weight unit's parameter
copy passed all twelve bench runs, because no run checks a frame that
uses the defaults after reset. The same holds for the frame set itself
in release 1.5. Two assertions now hold each copy equal to the frame
set outside the cycle after a load, and catch both such copies in the
assertion simulation.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks need every bench run to pass, so at
10 ns they stop on the two runs above (``signoff/pending``). The same RTL
(b29a02e) was judged with design.json at 11.764 ns, the bench's own
period, where all twelve runs pass (``signoff run --only
lock,design,bench,coverage,mutants``):

=====================  ==========================================  ======
item                   figure                                      bar
=====================  ==========================================  ======
lines                  99.773%, 879 of 881                         90%
branches               99.441%, 356 of 358                         90%
mutants, all           30 of 30 caught (1 more proved equivalent)  85%
mutants, control       20 of 20 caught (1 more proved equivalent)  70%
=====================  ==========================================  ======

The only failures of that run were the 10 ns pending rows, which have
nothing to match at 11.764 ns.

The changed lines were judged at 10 ns by hand-written mutants
(``tests/cases/changed_lines_10ns.tsv``, 76 mutants,
``scripts/new_line_mutants.sh`` with ``MUTANTS`` set, the ten runs that
pass at 10 ns): 48 killed, 28 survived, in 104 minutes. Of the
survivors, 17 change no output:

- the reset values of the delay line's pending and aged flags (a capture
  before the first read is overwritten by the first real one),
- the read request built from the go terms (the same at the banks),
- the token without its padding term, and the drain check or the
  chain's busy flag without stage 3 or stage 4 (a row's last beat holds
  the window's right slot until its padding item arrives, so the other
  terms keep the drain check low),
- the row muxes loading on every advance or taking stage 2's bank (they
  differ only for bubbles and padding items, which give no output),
- stage 3's reset value (a padding item that gives no output),
- the parameter copies loaded in every cycle, or the live frame set
  used in place of a copy, and the load flag on every token or set at
  reset (the frame set changes only on a load, and the pipeline is
  drained at every token).

The other 11 were test gaps. Six reset values of the parameter copies
survive because no bench run processes a frame on the power-up
parameters; the copy assertions of f430843 catch all six. Four
unmasked window sums and one narrowed pair sum need stale data after a
reset in mid-row or pair sums beyond 2^22, which only the ``resets``
and ``edges`` runs produce. Two assertions in ``hdr_motion`` catch all
five there, and the assertion simulation now includes both runs (five
runs pass on this RTL). They were added after the release commit and
change no synthesized logic.

What was not run
----------------

Neither trial went past global routing, and neither measured power.
The arithmetic changes were judged at placement only through the
release run.
