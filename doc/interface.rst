Gila-HDR interface
==================

This document gives what you see at the ports and registers of
`gila_hdr`, enough to build a testbench or a driver from it. The
function behind it is in the Gila-HDR specification.

Ports
-----

=================  =====  ======  =====  ==========================================
port               dir    width   clock  meaning
=================  =====  ======  =====  ==========================================
`clk`              in     1              core clock, 100 MHz, southwest corner
`rst_n`            in     1       async  core reset, active low
`pclk`             in     1              APB clock, 50 MHz, asynchronous to `clk`
`presetn`          in     1       async  APB reset, active low
`lexp_tdata`       in     24      clk    long exposure, two 12-bit pixels
`lexp_tuser`       in     1       clk    first beat of a long frame
`lexp_tlast`       in     1       clk    last beat of a long row
`lexp_tvalid`      in     1       clk
`lexp_tready`      out    1       clk
`sexp_tdata`       in     24      clk    short exposure, two 12-bit pixels
`sexp_tuser`       in     1       clk    first beat of a short frame
`sexp_tlast`       in     1       clk    last beat of a short row
`sexp_tvalid`      in     1       clk
`sexp_tready`      out    1       clk
`hdr_tdata`        out    40      clk    merged output, two U16.4 pixels
`hdr_tuser`        out    1       clk    first beat of an output frame
`hdr_tlast`        out    1       clk    last beat of an output row
`hdr_tvalid`       out    1       clk
`hdr_tready`       in     1       clk    registered at the port
`apb_paddr`        in     12      pclk   byte address, bits [1:0] ignored
`apb_psel`         in     1       pclk
`apb_penable`      in     1       pclk   access phase
`apb_pwrite`       in     1       pclk
`apb_pwdata`       in     32      pclk
`apb_prdata`       out    32      pclk   from flops
`apb_pready`       out    1       pclk   from a flop
`apb_pslverr`      out    1       pclk   from a flop
`test_mode`        in     1       none   1 in scan modes: bypasses reset synchronizers
`scan_en`          in     1       none   1 during scan shift; opens every clock gate
`scan_in`          in     8              scan chain inputs
`scan_out`         out    8              scan chain outputs (tied low before stitching)
=================  =====  ======  =====  ==========================================

The AXI4-Stream ports follow the usual rule: a beat transfers at a rising
edge of `clk` where `tvalid` and `tready` are both high. `tvalid` of an
input may rise and fall freely; the block never waits for `tvalid` before
raising `tready`. `hdr_tvalid` stays high with stable data until the beat
is taken.

With `hdr_tready` high and no gaps, the `hdr_tlast` beat of a row is
taken 20 `clk` cycles after the edge that takes the row's last short beat
(19 in release 1.5). Stalls and input gaps only add cycles.

APB registers
-------------

The slave follows the AMBA APB protocol (AMBA 3 APB and APB4, without
`pprot` and `pstrb`). A transfer begins with a setup phase, one cycle
with `apb_psel` high and `apb_penable` low, at whose closing `pclk` edge
the slave decodes the address and direction and decides the answer. The
access phase follows, with both high, and the transfer completes at the
end of the first access cycle in which `apb_pready` is high.
`apb_prdata` and `apb_pslverr` are valid in that cycle. All three
outputs come from flops, so every access completes with no wait state
(`apb_pready` high in the first access cycle), except the waits named
below. A write takes effect at the edge that completes it, so a setup
phase that is not followed by an access phase changes no register. A
setup phase may follow a completed access directly, with `apb_psel` held
high. An access phase whose setup phase fell inside `presetn` is decoded
at the first edge after the APB reset synchronizer's release (edge 2
after `presetn` rises, or 3 if edge 1 came too close to sample) and
answered one cycle later. A shadow or `COMMIT` write decoded then waits
as given under Resets.

Every register is 32 bits wide; unlisted bits read 0 and are ignored on
write. Shadow registers read back the shadow value, not the committed
one.

=======  ===============  ====  ==========  ===================================================
offset   name             kind  reset       fields
=======  ===============  ====  ==========  ===================================================
0x000    `ID`             RO    0x47480101  [31:16] block identifier 0x4748 ("GH"),
                                            [15:8] major version 1,
                                            [7:0] function revision (see below)
0x004    `CONFIG`         RO    N           [5:0] `NOISE_SEGMENTS` of this build
0x008    `COMMIT`         W/RO  0           write [0] `REQUEST` = 1 to commit the shadow set;
                                            read [0] `BUSY` (handshake in progress),
                                            [1] `WAITING` (a committed set waits for a frame)
0x00C    `STATUS`         W1C   0           [0] `LONG_ERROR`, [1] `SHORT_ERROR`,
                                            [2] `LONG_DROPPED`, [3] `SHORT_DROPPED`,
                                            [8] `CORE_RESET` (read only, core reset as
                                            seen on `pclk`),
                                            [9] `CORE_RESET_SEEN` (core reset seen
                                            since last cleared; 0 in reset, then set
                                            after either reset; see below)
0x010    `WIDTH`          shad  1920        [10:0] pixels per row; bits [2:0] read 0;
                                            stored as 16 if below 16 and 1920 if above
0x014    `HEIGHT`         shad  1080        [10:0] rows per frame; stored as 1 if 0
0x018    `BLACK_LONG`     shad  0           [11:0]
0x01C    `BLACK_SHORT`    shad  0           [11:0]
0x020    `RATIO`          shad  0x0800      [15:0] U5.11 exposure ratio
0x024    `SAT_KNEE`       shad  3584        [11:0] raw long code where the saturation ramp starts
0x028    `SAT_GAIN`       shad  0x0080      [15:0] U8.8 ramp slope per code
0x02C    `MOTION_GAIN`    shad  0x0100      [15:0] U8.8 ramp slope
0x100    `NOISE_X[i]`     shad  2048 × i    at 0x100 + 16 × i, [15:0]; i = 0 reads 0, write ignored
0x104    `NOISE_Y[i]`     shad  0           at 0x104 + 16 × i, [15:0]
0x108    `NOISE_S[i]`     shad  0x0100      at 0x108 + 16 × i, [15:0]
=======  ===============  ====  ==========  ===================================================

The noise registers exist for i = 0 to `NOISE_SEGMENTS` - 1. Offset
0x10C + 16 × i is reserved. An access to an address that holds no
register, and a write to `ID` or `CONFIG`, completes with `apb_pslverr`
high; such a read returns 0 and such a write changes nothing.

`ID[7:0]` counts revisions of the function that software sees (the
register map and its behaviour) within the major version in `ID[15:8]`.
It reads 0x00 in releases 1.0 to 1.3 (`ID` = 0x47480100) and 0x01 from
release 1.4 on (`ID` = 0x47480101), which added `STATUS.CORE_RESET_SEEN`.
A release that changes only the layout, such as release 1.5, keeps the
value.

The `STATUS` flags [3:0] are set within 5 `pclk` cycles and 1 `clk`
cycle after the `clk` edge that takes the causing beat from the input
register. Events of one kind that come less than 4 `pclk` and 3 `clk`
cycles apart cross as one: a later one waits until `pclk` has seen the
earlier one, and then sets the flag again if software has cleared it
meanwhile. `CORE_RESET_SEEN` is set in every `pclk` cycle in which the APB
side sees the core in reset, that is, in which `CORE_RESET` would read 1,
and stays set until software writes 1 to it. It tells software that the
core's committed and frame sets have returned to their defaults since it
last cleared the flag, even when the reset was too short to be seen in
`CORE_RESET` between two reads. Its value after each reset and at the
edges around it is given under Resets below.
`COMMIT.WAITING` follows the `clk` side with a delay of up to 3 `pclk`
cycles.

Where requests meet
-------------------

=====================================================  ================================================
case                                                   outcome
=====================================================  ================================================
shadow or `COMMIT` write during a handshake            waits until the handshake is over, then completes
shadow or `COMMIT` write while the core is in reset    `apb_pslverr`, no effect, no wait
a handshake in progress when `rst_n` is asserted       aborted; `BUSY` clears; the commit is lost
`presetn` falls before the 4th `clk` edge after the    commit cancelled; committed set unchanged
`pclk` edge that completes the commit write
`presetn` falls after the 5th such `clk` edge          the commit stands
`presetn` falls between them, or too close to the      the commit is cancelled or stands, never mixed
4th edge to be sampled
shadow or `COMMIT` write waiting behind a handshake    answered after the release, like an access whose
when `presetn` falls                                   setup phase fell inside `presetn`, and takes
                                                       effect then
`presetn` after the acknowledge                        the committed set stands and loads at the next frame
two commits before a frame start                       the later one replaces the earlier in the
                                                       committed set; the frame uses the later one
transfer and frame token in the same `clk` cycle       the frame takes the set from before that cycle;
                                                       the new set waits for the following frame
`STATUS` write of 1 and a new event in the same cycle  the flag stays set
`STATUS` write of 1 to `CORE_RESET_SEEN` while the     the flag stays set: the set wins, so that no
APB side sees the core in reset                        core reset is lost
read of any register during a handshake                completes at once; shadow value
access whose setup cycle fell inside `presetn`         answered in its access phase after the release
shadow or `COMMIT` write just after `presetn`          waits two cycles at most, then as usual
long write and short read on one bank in one cycle     the read goes first; the write waits a cycle
second long frame start while one waits to be paired   `lexp_tready` low until the first is paired
short frame start with no long start waiting           waits if the long stream is idle after a
                                                       complete frame or a reset, or drops beats, until
                                                       its next frame start or its 8th dropped beat;
                                                       else discarded
=====================================================  ================================================

Resets
------

`rst_n` must stay low for at least 4 `pclk` and 3 `clk` cycles, and
`presetn` for at least 3 `pclk` and 6 `clk` cycles. While `rst_n` is
low, `lexp_tready`, `sexp_tready`, `hdr_tvalid`, `hdr_tuser` and
`hdr_tlast` are low. While `presetn` is low, `apb_pready` is low. The
first `clk` cycle after the core's reset synchronizer releases may
already accept a beat; beats before each stream's next `tuser` are
dropped.

The APB side learns the core's reset state through a two-flop
synchronizer on `pclk`, so it sees each change of that state two rising
`pclk` edges after the change, or three if the first edge falls too close
to the change to sample it. In the table, edges are rising `pclk` edges
counted from the event, and a write is judged at the edge that closes
its setup phase. The core's reset releases at the second rising `clk`
edge after `rst_n` rises, when its reset synchronizer releases.

==========================================  =============================================
setup phase closes at                       shadow or `COMMIT` write
==========================================  =============================================
edge 1 or 2 after `rst_n` falls             completes as outside reset
edge 3 after `rst_n` falls                  `apb_pslverr`, no effect, no wait; as outside
                                            reset if edge 1 came too close to sample
edge 4 after `rst_n` falls, and later       `apb_pslverr`, no effect, no wait
edge 1 or 2 after the core's release        `apb_pslverr`, no effect, no wait
edge 3 after the core's release             accepted; refused if edge 1 came too close
                                            to sample
edge 4 after the core's release, and later  accepted
==========================================  =============================================

A write that the APB side decodes before it sees the reset never loads
part of a register. One answered at once completes and loads its whole
register, and one waiting for a handshake either completes or, once the
reset is seen, ends with `apb_pslverr` and no effect. A commit that
completes this close to the reset is lost with it, like a handshake in
progress. `STATUS.CORE_RESET` follows the same edges: a read whose setup
phase closes at an edge that refuses writes returns 1. `COMMIT.BUSY`
reads 0 at those edges, and the commit request to the core falls at the
first of them.

The APB reset synchronizer releases two rising `pclk` edges after
`presetn` rises (three if the first edge came too close to sample), and
the APB side then samples the core's reset state again over the next two
edges. A shadow or `COMMIT` write whose setup phase closes at one of
these two edges waits until the edge after them, and is then treated as
at any other time. A read at those two edges completes at once, with
`STATUS.CORE_RESET` read as 1.

`STATUS.CORE_RESET_SEEN` is set at every edge before which the APB side
sees the core in reset. The register is set at the edge at which a read
first returns `STATUS.CORE_RESET` as 1, so a read returns the flag as 1
from the next edge on. The sampling edges after `presetn` are the two
edges that follow the APB reset synchronizer's release (edges 3 and 4
after `presetn` rises, or 4 and 5 if the first edge came too close). A write acts at the edge that completes it, one edge
after its setup phase closes, and a write of 1 to bit 9 clears the flag
only if the APB side sees the core out of reset before that edge;
otherwise the set wins and the flag stays 1. The flag's value after each
reset:

==========================  ====================================================
reset                       `STATUS.CORE_RESET_SEEN`
==========================  ====================================================
`rst_n` alone               1 until cleared; a read returns it as 1 from
                            edge 4 after `rst_n` falls (edge 5 if edge 1 came
                            too close to sample), one edge after the first
                            read that returns `STATUS.CORE_RESET` as 1
`presetn` alone             0 at the first of the two sampling edges after the
                            release, then 1 until cleared: the core's reset
                            state is not known while `presetn` holds the
                            synchronizer, so a core reset inside `presetn` is
                            not lost
both together               as `presetn` alone: 0 at the first sampling edge,
                            then 1 until cleared
==========================  ====================================================

Clearing writes near a reset, by the edge at which the setup phase
closes (edges as in the table above):

==========================================  =============================================
setup phase closes at                       write of 1 to `STATUS[9]`
==========================================  =============================================
edge 1 after `rst_n` falls                  clears the flag at edge 2; the reset sets it
                                            again at edge 3 (edge 4 if edge 1 came too
                                            close to sample)
edge 2 after `rst_n` falls                  no effect: the set at edge 3 wins; if edge 1
                                            came too close to sample, clears the flag at
                                            edge 3 and the reset sets it again at edge 4
edge 3 after `rst_n` falls, and later,      no effect: the flag stays 1
while the core is in reset
edge 1 after the core's release             no effect: the flag stays 1
edge 2 after the core's release             clears the flag; no effect if edge 1 came
                                            too close to sample
edge 3 after the core's release, and later  clears the flag
first sampling edge after `presetn`         no effect: the flag stays 1
second sampling edge after `presetn`        clears the flag (if the core is not in reset)
==========================================  =============================================

A read whose setup phase closes at edge 1 after the core's release still
returns `STATUS.CORE_RESET` as 1 and `STATUS.CORE_RESET_SEEN` as 1.
