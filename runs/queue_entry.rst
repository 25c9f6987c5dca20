queue-1: the write queue's second entry
=======================================

The README listed the long writer's second queue entry as never used,
which would leave its logic serving nothing and its overflow assertion
unable to fire. Counters added to a scratch copy of the long writer
showed the opposite: a word held back by a read waits one cycle and is
written at the same edge at which the next word arrives, two long beats
later, and that word takes the second entry.

=========  ============  ======================  =======================
bench run  words pushed  into the second entry   both entries full
=========  ============  ======================  =======================
staggers   8,064         677                     never
stalls     15,360        2,731                   never
=========  ============  ======================  =======================

A single entry that lowers `lexp_tready` while it holds a word takes
the long stream down to two beats in three cycles, and the workload run
then fails its goal::

   BENCH FAIL throughput 74.96% below 87.4%

The entry is kept, and the assertion was shown to fire on the queue
without it. ``tests/cases/long_writer_one_entry.patch`` removes the second
entry (no push reaches it) and restates the assertion for one entry. The
assertion build was run on a copy of the RTL with the patch applied::

   $ mkdir -p "$TMPDIR/one_entry" && cp -r rtl "$TMPDIR/one_entry/rtl"
   $ patch -d "$TMPDIR/one_entry" -p1 < tests/cases/long_writer_one_entry.patch
   $ scripts/assertion_sim.sh "$TMPDIR/one_entry/rtl" "$TMPDIR/one_entry/work"
   assertion sim: +test=staggers +seed=1 FAILED (exit 1)
   [3048000] %Error: hdr_long_writer.sv:163: Assertion failed in gila_hdr_tb.dut.u_long_writer: long write queue overflow
   assertion sim: +test=stalls +seed=1 FAILED (exit 1)
   [16424000] %Error: hdr_long_writer.sv:163: Assertion failed in gila_hdr_tb.dut.u_long_writer: long write queue overflow
   assertion sim: +test=stalls +seed=1 +stagger=10 FAILED (exit 1)
   [30000000] %Error: hdr_long_writer.sv:163: Assertion failed in gila_hdr_tb.dut.u_long_writer: long write queue overflow
   assertion sim: FAIL: 3 of 3 runs failed

On the unpatched RTL the same three cases pass with no assertion
message. The counter figures come from the scratch copy, which is not
committed.
