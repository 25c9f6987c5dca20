area-1: storage for the orphan geometry queue
=============================================

Run: ``area-1`` on commit 41c17bd. The flow's synthesis (``make synth``)
was run on main's RTL and on a copy with a smaller queue, and Yosys with
the same cell library and ABC mapping was run on two register sketches of
a queue kept in SRAM words. The copies and sketches are not committed.

On route-20's placement the scan netlist fills 59.0% of the free core
(832,286 of 1,409,722 um2) against the specification's 52% +/- 3. To come
back to 55.0% the netlist has to lose about 56,900 um2, so whatever holds
the orphan geometry may cost about 13,000 um2 after the scan swap, and
about 6,000 um2 for 54.5%. The queue holds `WIDTH` in units of 8 pixels
and `HEIGHT` (19 bits) for 31 orphans.

Results
-------

The figure after the scan swap adds 14.52 um2 for each flop
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``). The sketches are
synthesized alone, where main's queue reads 54,173 um2 against 60,311 um2
in the flow, so their flow figures would be about 10% higher.

=========================================  =====  ===============  ===============
storage                                    flops  synthesis (um2)  after scan swap
                                                                   (um2)
=========================================  =====  ===============  ===============
main: 32 slots, two writes a cycle         677    60,311           70,138
31 slots, one write a cycle                658    46,225           55,776
31 entries of 19 bits, flops alone         589    n/a              37,404
SRAM runs in both history banks, sketch    234    18,739 (alone)   22,135
the same, no push registers, two stages    169    14,831 (alone)   17,284
=========================================  =====  ===============  ===============

The lines from the flow's synthesis report, main and the smaller queue::

       3760 5.93E+04   hdr_orphan_geometry$gila_hdr.u_issue_control.u_orphan_geometry
       2187 4.53E+04   hdr_orphan_geometry$gila_hdr.u_issue_control.u_orphan_geometry

The smaller queue would bring the netlist to about 818,000 um2 (58.0%). Any
queue in flops needs at least the 589 entry flops, which alone cost almost
three times the budget.

SRAM words
----------

Spare words exist. The history banks never address ``{3, x}`` (256 words
in each bank), and each delay-line bank leaves quads 480 to 511 of its
four groups unused (128 words). Bits 63:48 cannot be used, because every
write fills the whole word.

The queue cannot be read from them in every case. With advance low every
macro read enable holds (Gila-HDR specification, Data flow and pipeline),
but the stream inputs take no advance. A waiting long frame start that an
error clears adds an orphan, and a short frame start that meets an orphan
is discarded and followed at the oldest geometry, both at line rate while
the output is stalled. One stall can take the count from 0 to 31 and back
to 0, and each short frame start after a discarded one-beat frame needs
the next geometry in the next cycle. None of them can come out of a macro
during that stall, so all 31 entries must be in registers.

The assertion build's runs never add or use up an orphan with advance low.
A probe in a scratch copy counted the queue's traffic in every run, and a
scratch run of `pair_orphans` with a processed frame in front and
`hdr_tready` low on 99% of cycles showed the case above:

=====================  =====  ================  ======  ================  =======
run                    pops   pops with         pushes  pushes with       largest
                              advance low               advance low       count
=====================  =====  ================  ======  ================  =======
`pair_orphans`         68     0                 68      0                 31
`status_burst`         36     0                 72      0                 8
scratch, 99% stalls    31     31 (14 in one     31      31                31
                              stall)
=====================  =====  ================  ======  ================  =======

`status_burst` also pops on two consecutive cycles and pushes two orphans
in one cycle.

If the queue's reads were let through in a stall, a history bank whose
capture still waits for advance could not be read, because the read
replaces `A_DOUT` before the capture takes it. That can be either bank, so
each entry would have to be written to both. Pushes can come in every
cycle (one-beat long frames, each with an early `tlast` that clears a
waiting start), while at full rate a bank is free in one cycle of four.
The queue would then have to keep runs of equal geometry, whose backlog is
bounded only because each new geometry needs a commit. The two sketches of
that queue, without the bank multiplexers and the capture wiring to column
4, already come to 17,300 and 22,100 um2 after the scan swap.

Other logic
-----------

The next largest store is the three parameter sets of `hdr_frame_params`
(1,410 flops). Each set serves the commit rules (Gila-HDR specification,
Parameters and commit), and `NOISE_SEGMENTS` is already at its lower bound
of 8. The hierarchy of the synthesis report shows no other store of the
size needed, and the modules were not searched line by line for smaller
logic that serves no function. The queue's 32nd slot, which a count of 31
never fills, is 19 flops.

Outcome
-------

No storage fits the outline, so the queue stays as it is and the three
floorplan rows stay open in signoff/pending. No placement, floorplan check
or utilization run was made for any variant, and the sketches were not
simulated.
