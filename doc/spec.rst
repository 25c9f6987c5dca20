Gila-HDR specification
======================

Gila-HDR merges the long and the short exposure of a staggered-HDR sensor
into one 20-bit pixel stream. The sensor reads each row twice, the long
exposure first and the short exposure up to 21 rows later. The block
keeps the long rows in an SRAM delay line until their short rows arrive,
normalizes both exposures, measures local motion over a 3-row by 5-column
window, and blends the pair with a weight from 0 to 256. It runs on
`clk` at 100 MHz and takes two pixels in each cycle. Configuration comes
over APB on `pclk` (50 MHz, asynchronous to `clk`).

The ports and registers, with the outcome of every collision, are
specified in the interface document (Gila-HDR interface). This document
gives the function, the arithmetic, the pipeline, the memories, the
resets and the physical plan. The bit-exact reference model is
``tb/hdr_model_pkg.sv``.

Streams and pixel format
------------------------

All three streams are AXI4-Stream. A beat carries two pixels: pixel 0 is
the even column and sits in the low bits. An input beat holds two 12-bit
raw pixels in `tdata[11:0]` and `tdata[23:12]`. An output beat holds two
20-bit pixels in `hdr_tdata[19:0]` and `hdr_tdata[39:20]`. `tuser`
marks the first beat of a frame and `tlast` the last beat of a row.

A frame is `HEIGHT` rows of `WIDTH` pixels, so a row is `WIDTH/2` beats
and `WIDTH/4` quads (a quad is four pixels, two beats). `WIDTH` is a
multiple of 8 from 16 to 1920 and `HEIGHT` is from 1 to 2047. The long
and the short frame of a pair have the same geometry.

Arithmetic
----------

Every value is an unsigned integer. U16.4 means a 20-bit value with four
fractional bits. ``a ⊖ b`` is ``max(a - b, 0)``.

Normalization (`hdr_normalize`)
  For each raw long pixel L and raw short pixel S, with the frame's
  parameters:

  * ``Ln = (L ⊖ BLACK_LONG) << 4`` (U16.4, never saturates)
  * ``Sc = S ⊖ BLACK_SHORT`` (12 bits)
  * ``P = Sc * RATIO`` (28 bits, RATIO is U5.11)
  * ``Sn = min((P + 64) >> 7, 2^20 - 1)`` (rounded half-up to U16.4,
    then saturated)

Window sums (`hdr_motion`)
  The window of the pixel at row n and column c covers rows n-2, n-1
  and n, and columns c-2 to c+2 of the same frame. For each of its 15
  positions the block forms the difference ``|Ln - Sn|`` and the
  brightness ``Sn``.

  **Border rule.** A position outside the frame (a row before row 0, a
  column before 0 or at `WIDTH` and beyond) contributes zero to both
  sums. Rows of a frame never reach into the previous frame, and the
  memories' contents at those rows are ignored, so unwritten words after
  power-up never reach an output. `hdr_motion` applies the rule from
  row-valid flags and padding items (see the pipeline below).

  * ``D = Σ |Ln - Sn|`` over the window (24 bits, at most
    15 × (2^20 - 1))
  * ``B = Σ Sn`` over the window (24 bits)

  A row cut short by a framing error ends where it was cut: the columns
  after its last processed beat are outside the frame.

Noise model (`hdr_noise_model`)
  The threshold is a piecewise-linear function of ``Bq = B >> 8``
  (16 bits) with `NOISE_SEGMENTS` segments (8 to 32, parameter of
  `gila_hdr`). Segment i starts at `NOISE_X[i]`, where `NOISE_X[0]` is
  zero and not stored.

  * ``i = Σ [NOISE_X[j] <= Bq]`` for j = 1 to NOISE_SEGMENTS-1 (a count,
    so it is defined for any order of breakpoints; for ascending
    breakpoints it is the segment that holds Bq)
  * ``d = Bq ⊖ NOISE_X[i]`` (16 bits)
  * ``T = min(NOISE_Y[i] * 256 + ((d * NOISE_S[i]) >> 4), 2^24 - 1)``

Weight (`hdr_weight`)
  * ``Wm = min((min((D ⊖ T) >> 4, 65535) * MOTION_GAIN) >> 8, 256)``
  * ``Ws = min(((L ⊖ SAT_KNEE) * SAT_GAIN) >> 8, 256)``, on the raw long
    pixel L of the centre
  * ``W = max(Ws, Wm)`` (0 to 256)

Blend (`hdr_blend`)
  ``Y = (W * Sn + (256 - W) * Ln + 128) >> 8`` with Ln and Sn of the
  centre pixel. Y is U16.4 and cannot overflow 20 bits.

Data flow and pipeline
----------------------

Long beats are written raw into the delay line. When a short beat of row
n enters, the delay line is read for long rows n, n-1 and n-2 and the
short history for short rows n-1 and n-2, so each short beat becomes an
*item*: two columns of three long and three short raw pixels, with the
frame's row-valid flags. Items pass the row muxes, the normalizers, the
difference and column-sum stage and the window, then the noise model,
the weight ramps, the blend and the output stage.

Advance
  `hdr_out_stage` holds the output register and one skid entry. The
  port's `hdr_tready` goes only to flops at the east edge: the output
  register's load enable and the skid control. The advance signal is the
  inverse of the skid entry's valid flag. In a cycle with advance high
  every pipeline register from the short input to the output stage
  loads, and a valid result of the last stage enters the output stage.
  With advance low every pipeline register, every window register and
  every macro read enable holds. No other skid buffer exists inside the
  block.

  Advance is held in four identical flops in `hdr_out_stage`,
  ``advance_copy_q[0]`` to ``advance_copy_q[3]``, one for each region of
  its loads, so that each copy drives only its own region. Each copy
  has the same next state and resets high, so every copy equals advance
  in every cycle. Each carries the ``keep`` attribute, which stops
  synthesis from merging them. All four flops are placed beside the skid
  control at the east edge, so `hdr_tready` reaches only flops there,
  and each copy whose loads lie far away reaches them through a line of
  placed repeaters with the whole cycle (copy 3 crosses the core to the
  west end). `gila_hdr` routes each copy only to the modules of its
  region:

  ====  ===================  ===============================================  ==============================
  copy  net in `gila_hdr`    modules                                          region
  ====  ===================  ===============================================  ==============================
  0     `advance_east`       `hdr_out_stage`, `hdr_blend`, `hdr_weight`,      column 4, beside the east edge
                             `hdr_noise_model`
  1     `advance_channel`    `hdr_normalize`, `hdr_motion`                    east half of the channel
  2     `advance_banks`      `hdr_delay_line`, `hdr_short_history`            the banks
  3     `advance_west`       `hdr_issue_control`                              west end, with both stream
                                                                              inputs
  ====  ===================  ===============================================  ==============================

  The stream inputs (`hdr_stream_in`) take no advance.

  Note that the short history's macro enables and the gates of both row
  multiplexers come from the issue decision in `hdr_issue_control`,
  which copy 3 drives, and not from copy 2. That path runs from the east
  edge to the west end and back to the banks (the short history in
  column 4) within one cycle. The delay line's enables take copy 2 at the
  banks, with a read request from the issue logic that does not depend
  on advance. Every stall path is timed as an ordinary single-cycle
  path, with no exception.

Items and bubbles
  The pipeline is an ordinary valid-bit pipeline clocked on advance:
  bubbles travel with it. The only exception is the window: its
  registers shift only on advance with a valid item at their input, so
  bubbles never enter the window. An item enters (is *issued*) in a
  cycle with advance high in which the short input register holds a beat
  that may go (see stalls below), or in which a padding item is due.

Padding item
  After the last processed beat of every row (the `tlast` beat, or the
  last beat before a framing error cut the row) the input issues one
  padding item before the next beat. It carries no pixel, is outside the
  frame for the border rule, and pushes the row's last beat through the
  window, so a row empties with no further input. A padding item
  produces no output. While it is issued, the short input register is
  not emptied, so `sexp_tready` is low in that cycle if that register is
  full.

Window and output framing
  The window holds the column sums of three consecutive items. When an
  item enters on the right, the centre item's two output pixels are
  computed, unless the centre is a padding item. The output beat carries
  `hdr_tuser` if the centre beat was the first beat of its frame and
  `hdr_tlast` if the item on the right is a padding item. Every output
  row therefore ends with `hdr_tlast`, including a row cut by a framing
  error.

Frame start and parameter switch
  The first beat of a processed short frame (its `tuser` beat) is the
  frame token. It is issued only when no item of the previous frame is
  left in the pipeline between the input and the blend, which costs at
  most the pipeline depth plus one in advancing cycles once a frame. The
  pipeline depth is 17 advancing cycles: an item issued at one edge
  leaves the blend's last stage at the 17th advancing edge after it. At
  full rate with no stalls, the next frame's second short beat is
  therefore taken 21 cycles after the previous frame's last short beat.
  The drain check in `hdr_issue_control` reads only registers: the valid
  flags of the four issue stages, and ``chain_busy_q``, the OR of the
  busy flags of the normalizers through the blend and of the last issue
  stage's valid flag as they were in the previous cycle. The token
  therefore issues at the earliest one cycle after the pipeline has
  emptied, one advancing cycle later than a check of the busy flags
  themselves would allow. In the cycle in which the token is issued, the
  frame parameter set is loaded from the committed set if a commit is
  waiting. Every consumer stage therefore switches exactly between the
  last pixel of one frame and the first of the next, and no frame ever
  sees a mixture.

Latency
  An item's output leaves the blend a fixed number of advancing cycles
  after its right neighbour was issued. With no stalls, the `hdr_tlast`
  beat of a row is taken 20 `clk` cycles after the edge that takes the
  row's last short beat (19 in release 1.5, before the two-cycle read).
  After the last input beat of a frame, the final `hdr_tlast` beat
  reaches the output register within the pipeline depth plus two
  advancing cycles.

Short-input stalls
  A short beat in the input register is issued only when all of these
  hold: advance is high; no padding item is due; for an even beat of
  quad q of row n, the paired long row n has quad q in the macro (not in
  the write queue); and, for the frame token, the pipeline is drained.
  `sexp_tready` is high when the input register is empty or is being
  emptied in that cycle, and low during reset. Beats of a discarded
  frame are taken at line rate once the cut row's last processed beat
  and its padding item have issued, which needs advance.

Memories
--------

Every macro is a single-port kit SRAM behind a wrapper
(`hdr_sram_2048x64`, `hdr_sram_1024x64`). Byte masks are tied high,
unused data bits are written as zero, `A_DLY` is tied high and the BIST
port is off. Each bank's read data is captured in a register at the
bank's pins with no logic in between. The short history captures on
the first advancing edge after the read. The delay line captures on the
second advancing edge after the read, because the 2048-word macro's
clock-to-output (9.505 ns at the slow corner with the derate) is more
than the 9.32 ns that the cycle leaves it (see Period budget).

Two-cycle delay-line read
  The path from each delay-line bank through `A_DOUT` to its capture
  register has two cycles in the constraints (``set_multicycle_path 2
  -setup`` from the banks, with hold left on the launch edge). It holds
  for three reasons:

  - A bank is read only for an even beat or a frame token, once per
    quad, and the next read of the same bank comes from an item issued
    on a later advancing edge, so a bank is never read on two
    consecutive edges.
  - A write has `A_REN` low, and a write or an idle cycle leaves `A_DOUT`
    as it was (the kit's datasheet and model), so only a read changes the
    data between the read and its capture.
  - Each bank's capture register loads on the second advancing edge
    after the read (a two-flop age chain clocked on advance), which is at
    least two cycles after the read.

  So a capture on edge t takes the data of a read on edge t-2 or
  earlier, with no read on edge t-1. Two assertions in
  `hdr_delay_line` check both conditions on every bank in the project's
  assertion simulation (no read on the edge after a read, no capture on
  the first edge after a read). ``scripts/multicycle_mutants.sh`` shows
  them firing on a copy that captures on the first edge and on one that
  reads on every beat. The row multiplexers load from the third issue
  stage, one stage later than in release 1.5, and a fourth issue stage
  carries the item to the normalizers. A capture holds its quad until
  the next read of the bank is captured, which is never before the row
  multiplexer has taken the odd beat of the quad.

Delay line (`hdr_delay_line`)
  Six RM_IHPSG13_1P_2048x64_c2_bm_bist banks. Long rows are counted
  without regard to frames, modulo 24 (the row slot r). Slot r lives in
  bank ``r mod 6`` at address ``{r div 6, q}`` (2 + 9 bits) for quad q.
  A word holds four raw pixels in bits [47:0], pixel 0 lowest; bits
  [63:48] are written as zero.

  Rows n, n-1 and n-2 lie in three different banks, each read once per
  quad, when the even beat of the quad is issued. The write port belongs
  to `hdr_long_writer` and is not held by advance: a word in the write
  queue is written in any cycle in which no read is issued to its bank.
  Only an issued read beats a queued write. The write of a long row lands
  on a bank being read when the stagger is 0, 4 or 5 modulo 6, which
  loads that bank to 100% at full rate.

  The queue holds two words and `lexp_tready` is low when both entries
  are full. Reads are issued only on even beats and tokens, never in two
  consecutive cycles, so a word that a read holds back is written in the
  next cycle and waits at most one cycle. A word takes two long beats, so
  at full rate the next word can arrive in exactly that cycle. It then
  takes the second entry while the first is written. This happens often
  at a stagger of 0, 4 or 5 modulo 6, and under `hdr_tready` stalls,
  which shift the reads against the long stream. Both entries are
  therefore never full when a word arrives, and an assertion in the RTL
  fires if one ever does. A single entry is not enough: it would have to
  take the next word in the cycle in which its own word is written, and
  the long input's flow control would then depend on the read decision
  of the same cycle.

  Rows n-2 up to the row being written must stay resident, so a long row
  may start only while it is at most 21 rows ahead of the short row
  being processed, which is row n from the padding item of row n-1 to
  its own: writing slot r overwrites the row 24 rows older.
  `lexp_tready` is low while the next long row would overwrite row n-2.
  The stagger is therefore at most 21 rows. A larger one throttles the
  long stream with no loss.

Short history (`hdr_short_history`)
  Two RM_IHPSG13_1P_1024x64_c2_bm_bist banks hold raw short pixels of
  rows n-1 and n-2. Quad q lives in bank ``q mod 2`` at address
  ``{n mod 3, q div 2}`` (2 + 8 bits), where n is the row number in the
  frame. Differences are not stored: those of rows n-1 and n-2 are
  recomputed from the raw long pixels that the delay line keeps.

  The schedule follows the count of issued items of the row (beats and
  the padding item), so each bank serves its quad's three accesses in
  fixed slots, 75% of its cycles at full rate:

  ============================  ============================================
  issued item                   access
  ============================  ============================================
  odd beat 2q-1 (q >= 1)        read row n-1, quad q
  padding item of row n-1       read row n-1, quad 0 (for row n)
  even beat 2q                  read row n-2, quad q
  item 2q+2 (beat or padding)   write row n, quad q (beats 2q and 2q+1)
  ============================  ============================================

  Because `WIDTH` is a multiple of 8, a row has an even number of quads,
  and the write of the last quad (bank 1) never meets the read of the
  next row's quad 0 (bank 0).

Period budget
-------------

Release 1.6 runs `clk` at 10.000 ns (100 MHz), on release 1.5's outline,
pins, macro places and power grid. The budget below comes from release
1.5's routed layout (route-14) timed at 10.000 ns with sign-off's
slow-corner extraction, the 5% derates and the 0.35 ns setup
uncertainty, before any change (``scripts/period_budget.tcl``, run
budget-1). 368 endpoints failed, in eight groups by start and end unit.
Each row is the group's worst path. Cells and wires are the data path
after its start cell, CRPR is the common clock path's pessimism that the
timer gives back, and the derate share is the part of the path's delays
that the 5% derates add. Every row carries 0.350 ns of uncertainty, so
the slack is 10.000 ns plus the capture clock and CRPR, less the
uncertainty, the setup and the arrival (launch clock, start cell, cells
and wires). Times are in nanoseconds.

=============================  =====  ======  =====  =====  =====  =======  ======  =====  ======  ======
group (start to end)           ends   launch  start  cells  wires  capture  setup   CRPR   derate  slack
                                      clock   cell                 clock                   share
=============================  =====  ======  =====  =====  =====  =======  ======  =====  ======  ======
delay line to delay line       252    1.809   9.505  1.086  0.165  1.800    0.319   0.051  0.693   -1.382
motion to motion               23     2.029   0.365  9.429  0.165  1.705    0.335   0.073  0.661   -0.894
short input to short history   6      2.017   0.460  8.784  0.191  1.673    0.447   0.051  0.633   -0.525
noise model to noise model     38     1.895   0.344  9.340  0.111  1.799    0.374   0.134  0.651   -0.481
frame set to normalizers       39     2.018   0.531  8.830  0.184  1.871    0.483   0.051  0.649   -0.474
long input to delay line       4      1.876   0.428  9.919  0.096  1.637    -0.525  0.051  0.673   -0.456
long input to `lexp_tready`    1      1.875   0.414  5.076  0.040  2.010    4.700   0.000  0.458   -0.446
issue stages to row muxes      5      1.877   0.366  9.043  0.155  1.825    0.322   0.097  0.641   -0.190
=============================  =====  ======  =====  =====  =====  =======  ======  =====  ======  ======

The three paths that the plan names read as follows. The stall enable
runs from `advance_west` to bank 2's `A_ADDR[9]` at -0.256 ns (2.375 ns
at the launch register's output, 9.441 ns of cells, 0.324 ns of wires).
The frame parameters are the frame set's row of the table, and the
delay-line read its first row. In the rows with a negative setup time
the endpoint is an SRAM address pin, whose setup time is negative in
the kit's model. The output port's setup is its 4.7 ns budget.

Delay-line read
  The 2048-word macro's clock-to-output alone is 9.505 ns with the late
  derate, and the cycle leaves 9.32 ns for it and the wire to its
  capture register (10.000 ns, less the uncertainty and setup, plus the
  capture clock's lead). No placement or sizing closes this, so the read
  is given two cycles (see Memories). It costs one cycle of latency.

Stall enable
  Advance must reach every pipeline clock gate, the row multiplexers and,
  at each bank, `A_MEN` and `A_WEN` (a read beats a queued write) and the
  select between the read and the write address, because a queued write
  goes ahead exactly when no read is issued. The write data needs no
  advance. In release 1.5 the delay line's read enable was formed in
  `hdr_issue_control` from the west copy of advance and then decoded at
  the banks, so the stall path crossed the issue logic. The issue logic
  now sends a read request without advance, and the delay line applies
  its own copy (copy 2) at the banks, as the last gate before each
  bank's enable and address select. About 5.0 ns of the 9.441 ns on the
  stall path were a line of 20 repeaters on one address bit, 19 of them
  sg13g2_buf_1 that power recovery had downsized from sg13g2_buf_2
  because the path had 1.5 ns to spare at 85 MHz. At 10 ns the same
  floor leaves them larger.

Frame parameters
  The normalizers keep their own copy of the black levels and the ratio,
  and the weight ramps of the knee and both gains, loaded one cycle
  after the frame set through a clock gate. A new frame's first item reaches
  the normalizers at least four cycles after the frame set loads,
  because the pipeline is drained before every frame token, so the copy
  is always in place for it. The path from the frame set then ends at a
  register with no logic in front of it, and the multiply starts from
  the local copy.

Window sums
  Each window sum added five operands, one of them masked by the left
  slot's padding flag. The window now keeps, as each item shifts in,
  the padding-masked pair sum of the centre slot and the masked odd
  column, and adds them to the new centre's two columns in the same
  shift. The sum stage then adds only the right slot to that partial
  sum. The results and their cycles are unchanged.

Noise model
  The segment's offset was clamped at zero when the selected start lay
  above the brightness, a compare and a subtract in series after the
  table select. The offset is now the plain difference, and the slope is
  taken as zero in that case, from a flag registered with the segment.
  The product and the threshold are unchanged.

Control paths
  The paths from the stream inputs to the short history's and the delay
  line's enables, and to `lexp_tready`, miss by up to 0.53 ns, and most
  of their delay is repeaters that power recovery downsized at 85 MHz.
  The row multiplexers' select from the issue stage (now stage 3) to the
  captured rows misses by 0.190 ns with the same logic as before. They
  are left to synthesis at 10 ns and to the flow's repair.

Framing, pairing and discard
----------------------------

`hdr_stream_in` checks each stream against the pair's geometry, and
`hdr_issue_control` pairs each short frame with its long frame.

Framing errors
  Each is flagged in `STATUS` for its stream:

  * early `tlast`: `tlast` on a beat before the last beat of a row;
  * late `tlast`: the last beat of a row without `tlast`;
  * `tuser` in mid-frame: `tuser` on any beat before the frame's
    `HEIGHT` rows are complete;
  * missing `tuser`: a beat after a complete frame without `tuser`.

  With early or late `tlast` the erroneous beat is the row's last. With
  `tuser` in mid-frame the row in progress ends at the previous beat, and
  the `tuser` beat is dropped with the rest of the frame.
  The rest of the frame is then discarded: its beats are taken at line
  rate and dropped, and the block follows them at the frame's `WIDTH`
  and `HEIGHT` until the frame ends. A row of a dropped frame ends at
  `tlast` or at its last beat, as in a processed frame. Errors inside a
  dropped frame are not flagged and clear nothing.

  An early `tlast` may stop its row, or the rest of the row may follow
  up to the row's own `tlast`. A row without `tlast` may stop at its last
  beat, or go on to a late `tlast`. The block therefore ends a row at the
  early or late `tlast` and, until the next row is complete, takes a
  further `tlast` as the end of that cut row. Both forms give the same
  frame count. After a cut last row the frame is complete, and beats
  without `tuser` are taken as the rest of that row until its `tlast`. If
  a whole row of `WIDTH` pixels passes instead, the frame ended at the
  cut, and that row is the first row of a frame without its `tuser`,
  which is flagged at the row's last beat.

  Where a processed or dropped frame ends, the next beat must carry
  `tuser`. A `tuser` on the beat right after a flagged early or late
  `tlast` or missing `tuser` also starts a frame, because the error may
  have ended the frame early.

Pairing
  A long frame start records its first row slot and waits to be paired.
  A short frame is processed only if its long frame started after the
  last reset or framing error of either stream. After a core reset this
  holds for frames taller than the stagger. With shorter frames, reset
  the core only while the sensor is stopped.

  The block keeps an orphan count from -32 to 31. Above zero it counts
  short frames still to come whose long frames were cleared or lost.
  Below zero it counts short frames lost before their long frames
  started. At a short frame start:

  * with orphans counted, the short frame is discarded and the count
    falls by one, even when a newer long frame start waits, because that
    start belongs to a later short frame;
  * else, with a long frame start waiting, the two are paired;
  * else, with the long stream idle after a complete frame, idle after
    reset, or dropping beats, the short frame start waits for the long
    stream's next frame start (`sexp_tready` low), which is the stagger-0
    case;
  * otherwise the short frame is discarded.

  A waiting short frame start is discarded when the long stream drops its
  8th beat before the next long frame start. At stagger 0 a long frame
  must start within 7 long beats of its short frame, and a long frame
  start further away belongs to a later short frame. This is how the
  block tells, after a core reset or a long framing error, a stagger-0
  short frame from one whose long frame the reset or the error cut.

  A long frame start with the count below zero is dropped, and the count
  rises by one. A second long frame start while one is still waiting is
  held (`lexp_tready` low) until the first is paired.

  A discarded short frame is followed as it is dropped, at the geometry
  of its own long frame, and so is the rest of a short frame that a long
  framing error cuts. Each orphan keeps the `WIDTH` and `HEIGHT` of the
  long frame that left it, in the order of the orphans, for every orphan
  that the count holds: a cleared long frame start keeps the geometry
  that it took, and a lost long frame the geometry that its start would
  have taken. When an error clears a waiting start in the cycle in which
  a lost long frame is counted, the waiting start's orphan comes first.
  A short frame discarded while orphans are counted is followed at the
  oldest orphan's geometry, and a short frame without its `tuser` that
  uses up an orphan uses up the oldest. An orphan that only cancels a
  count below zero, or that the count cannot hold at 31, keeps no
  geometry. Without orphans, a discarded short frame is followed at the
  geometry of the long stream's latest frame start. Before the first
  processed short frame after a reset the geometry is not known, so a
  discarded short frame is then dropped up to the next `tuser`, which
  starts a frame.

Lost frames
  A framing error on either stream clears a waiting long frame start,
  and its short frame becomes an orphan, unless the error loses that
  short frame itself.

  A short frame without its `tuser` uses up an orphan if one is counted.
  Otherwise it takes its long frame with it: a waiting long frame start
  is cleared and the rest of that frame dropped, or, with none waiting,
  the count falls below zero and the next long frame start is dropped.
  A long frame without its `tuser` adds an orphan, or cancels one such
  drop below zero.

  A frame without its `tuser` is followed as it is dropped, at the
  geometry that its frame start would have taken, so a second frame in a
  row without its `tuser` is lost as well.

  A `tuser` in mid-frame, in a processed or a dropped frame, is either a
  stray or the next frame's own `tuser` after lost beats. The block keeps
  following the cut frame and, beside it, counts the beats from the
  `tuser` on as a frame of the cut frame's `WIDTH` and `HEIGHT`. If the
  next `tuser` comes where the cut frame ends, the misplaced one was a
  stray, and the new frame starts. If the cut frame ends without one, the
  block follows the next frame as a frame without its `tuser`, but does
  not flag it yet. When the counted frame ends, one frame is lost under
  either reading, and it is counted like a frame without its `tuser`. A
  `tuser` on the next beat then starts a frame. Without one, the count
  starts again from that beat beside the followed frame, and the next
  `tuser` is due where either of them ends. A `tuser` anywhere else
  restarts the count from that beat.
  A short frame start that was discarded after waiting while the long
  stream dropped such a frame is that lost long frame's short frame, so
  the lost long frame adds no orphan.

Discard
  When a short frame is discarded, in part or whole, the rest of its long
  frame is taken at line rate and dropped, ignoring occupancy, and
  flagged (`LONG_DROPPED`). When a long frame has a framing error, its
  short frame is discarded from that point. A short frame discarded at
  its start sets `SHORT_DROPPED`, and so does a long framing error that
  cuts its short frame. `LONG_DROPPED` is set only when beats of the long
  frame are left to drop. The delay line then keeps no claim of the
  discarded short frame: occupancy restarts from the next long frame
  start, so the long stream can never be blocked for good. Both row
  pointers are set again at the next pair of frame starts.

Parameters and commit
---------------------

`hdr_apb_regs` holds the shadow set on `pclk`. Software writes the
shadow set and then writes 1 to `COMMIT.REQUEST`. The request crosses to
`clk` through a two-flop synchronizer, and `hdr_frame_params` runs the
handshake:

#. On the synchronized request it copies the shadow set into a spare set.
   The shadow set is stable, because shadow writes wait while a
   handshake is in progress.
#. Three `clk` cycles later it checks the synchronized request again. If
   it is still high, it transfers the spare set to the committed set in
   one cycle, marks the committed set as waiting, and raises the
   acknowledge. If it has fallen (`presetn` was asserted during the
   copy), the copy is dropped: the committed set and its waiting flag are
   unchanged.
#. The acknowledge crosses to `pclk`, which clears the request. The
   acknowledge falls once the request is seen low, and the handshake is
   over when the acknowledge is seen low on `pclk`.

A shadow write or a commit write that arrives during a handshake waits
(`apb_pready` low) until the handshake is over, at most 7 `pclk` cycles
plus 11 `clk` cycles (about 250 ns at the nominal clocks). A commit that has been acknowledged survives
`presetn`, and an earlier acknowledged commit survives a later cancelled
one. `presetn` that falls before the fourth rising `clk` edge after the
`pclk` edge that completes the commit write cancels it, and one that
falls after the fifth lets it stand. Between them, or too close to the
fourth edge to be sampled, either can happen. Either way the committed set
holds the old or the new set, never defaults or a mixture.

The frame parameter set is loaded from the committed set when the next
processed short frame token is issued. The geometry (`WIDTH`, `HEIGHT`)
is taken from the committed set at the long frame start and kept for the
pair, because the long frame starts first. If a transfer and a frame
token fall in the same cycle, the frame loads the committed set as it was
before that cycle and the new set waits for the following frame.

Resets
------

`rst_n` resets the `clk` domain and `presetn` the `pclk` domain. Each is
asserted asynchronously and released through a two-flop reset
synchronizer in its own domain (`hdr_reset_sync`). In `test_mode` the
synchronizers are bypassed and the port drives the reset directly.

The `pclk` side never uses `rst_n` itself. It takes the core's reset
state from the output of the core's reset synchronizer
(`u_reset_sync_core`) through a two-flop synchronizer on `pclk`
(`u_apb_regs/u_sync_core_reset`) that only `presetn` resets, so every
APB decision is made on a level that is already synchronous to `pclk`.
That source is a single flop output in functional mode, and it releases
only after the `clk` domain has left reset, so the `pclk` side never
accepts a commit while the handshake's `clk` half is still held in
reset. The edges at which writes are refused and accepted again are
given in the interface document.

=========  ==========================================  ======================
reset      minimum length                              at nominal clocks
=========  ==========================================  ======================
`rst_n`    3 cycles of `clk` and 4 cycles of `pclk`    80 ns
`presetn`  3 cycles of `pclk` and 6 cycles of `clk`    60 ns
=========  ==========================================  ======================

The core's reset state reaches the `pclk` logic at the second or third
rising `pclk` edge after `rst_n` falls, and a commit request is cleared
one edge later. Four `pclk` cycles of `rst_n` therefore clear the request
before the core leaves reset and samples it again, so an interrupted
commit is always lost and never resumes. The same length keeps the core
reset visible on `pclk` until after the event toggles, which the reset
clears, have crossed, so the reset sets no `STATUS` flag. The `presetn`
length is longer than the `clk` side's check window (synchronizer plus
three cycles), so a request that `presetn` drops is seen low before it
could rise again.

`rst_n` alone
  Clears the pipeline, the output stage (`hdr_tvalid` falls, and an
  output frame in progress is not completed), the delay-line and history
  pointers, the pairing state, the spare, committed and frame sets (to
  their defaults) and the handshake. `lexp_tready`, `sexp_tready` are
  low. Once the `pclk` side sees the reset, a handshake in progress is
  aborted (`COMMIT.BUSY` clears), `STATUS.CORE_RESET` reads 1, and shadow
  writes and commit writes are answered with `apb_pslverr` and have no
  effect, until the `pclk` side sees the release. Reads and `STATUS`
  writes complete normally. `STATUS.CORE_RESET_SEEN` is set one edge
  after the `pclk` side first sees the reset and stays set until
  software clears it, so that a reset of the minimum length, which can
  start and end between two reads of `STATUS`, is not missed. After the
  release both streams drop beats until their next `tuser`. These beats
  set no `STATUS` flag. A `tuser` among them starts a frame, even a stray
  one inside the frame that the reset cut.

`presetn` alone
  Returns the shadow set to its defaults, clears `STATUS` and the
  request. `apb_pready` is low during the reset, so no access completes.
  The core keeps running with its committed and frame sets. A commit in
  progress is cancelled or stands as given under Parameters and commit.
  For two cycles after the release the `pclk` side has not yet
  sampled the core's reset state. A shadow or commit write decoded then
  waits until it has, and `STATUS.CORE_RESET` reads 1.
  `STATUS.CORE_RESET_SEEN` is set at the first of these two edges and
  reads 1 from the second: while `presetn` holds the synchronizer, the
  `pclk` side cannot tell whether the core was reset too, and the flag
  errs on the side of a reset rather than lose one.

Both together
  The block returns to its reset state. No port accepts a transfer while
  the logic behind it is in reset. `STATUS.CORE_RESET_SEEN` reads 1 from
  the second sampling edge after the `pclk` side's release, as after
  `presetn` alone.

The edges at which `STATUS.CORE_RESET_SEEN` is set, and at which a
clearing write acts, are given in the interface document (Resets). A
clearing write and a set in the same cycle leave the flag set.

Clocking
--------

`clk` enters at the southwest corner, next to the chip's clock
generator. The registers and macros lie to the east and north. The
tree is placed by the flow's own script, and every register sits the
same number of stages below the port:

- a trunk of two sg13g2_buf_16 along the channel, the first in its
  southwest corner, the second halfway to the tap,
- a tap at the middle of the branches with one driver for each side,
  west and east,
- three levels of distribution on each side: halves of up to 4 regions,
  regions of up to 4 groups, and groups of up to 8 branches, each driver
  at the middle of its loads,
- the branch: a clock gate (an `hdr_clock_gate`, sg13g2_slgcp_1) or,
  for ungated registers within 300 um of each other, a feed buffer
  (sg13g2_buf_1, about the gate's delay), then a root buffer beside it
  and one leaf buffer for each group of up to 8 registers.

The trunk, the tap drivers, the halves and the regions are
sg13g2_buf_16, and the groups sg13g2_buf_8. Each root and leaf is sized
to its load: it starts as sg13g2_buf_2 and takes the next size (4, 8,
16) while the slew at its loads on the placement estimate at the slow
corner exceeds its limit, 0.17 ns for a leaf and 0.10 ns for a root.
Sign-off holds the clock pin slew to 150 ps at the typical corner. On
route-12's clock-tree database the estimate read the worst register
clock pin at 163 ps typical against 136 ps after routing with sign-off's
extraction, and the slow corner reads 1.3 to 1.5 times the typical, so
a leaf at 0.17 ns is about 120 ps typical. A leaf's routed slew stayed
within 1.2 times its estimate, but a root's reached 2.4 times, where
its net detours around the banks (trial p6 of runs/power_1.rst, where
roots had the leaves' limit and the routed skew came to 0.653 ns), so
roots take the lower limit. In the release 1.5 tree 665 leaves are
sg13g2_buf_2, 202 sg13g2_buf_4, 27 sg13g2_buf_8 and 2 sg13g2_buf_16, and
128 roots sg13g2_buf_2, 72 sg13g2_buf_4 and 56 sg13g2_buf_8. A branch
whose registers need middle levels (the shadow set's gate on `pclk`)
keeps sg13g2_buf_16 for its root and middles, because their nets span
the branch.

Release 1.4's tree used sg13g2_buf_16 for every root and sg13g2_buf_8
for every leaf. Those two levels drew 9.7 mW of its 43.8 mW, and the
sizes above were chosen for power (see Power).

Each SRAM's branch is a chain of three buffers in front of its clock pin
in place of gate, root and leaf, an sg13g2_buf_2 and two sg13g2_buf_4,
so its clock arrives 0.10 to 0.24 ns before the registers' median. The
read path uses that time. The chain is one buffer longer than the levels
below a root, so it follows the tree's depth. Every driver
has at most 8 loads, the kit's fanout limit. A clock gate whose registers
spread over more than 300 um is copied by region in the layout, each copy
with the same enable, so that each branch stays local. No level is padded
to balance another: the balance comes from the equal stage counts and
from placing each driver at the middle of its loads.

Insertion delay is at most 2.7 ns and skew at most 0.6 ns at the slow
corner, over every register and macro clock pin, with the 5% late derate
and the SRAMs' offset included. The tree is designed to a latest arrival
of 2.55 ns after routing. The estimate at the clock-tree stage has read
up to 0.17 ns away from the routed figure with sign-off's extraction, so
its target is 2.38 ns. Skew grew by 0.03 ns from the clock-tree stage to
the routed layout in release 1.4, so the target at the clock-tree stage
is 0.50 ns.

At 10 ns the limits and the aims stay as they are, because they bound
the balance with the neighbouring blocks rather than a share of the
cycle. The skew aim of 0.50 ns is 5% of the period. In release 1.5 the
routed skew came to 0.570 ns, because root nets that detour beside a bank
read up to 2.36 times their slew on the placement estimate once routed.
After global routing the flow therefore sizes every root and leaf again,
on the global-route estimate, which carries the detours, with the same
slew limits (``flow/grt_finish.tcl``). The tree's cells are otherwise
left as placed.

The stage budget below follows the latest path at the clock-tree
stage, to the blend unit in column 4. Delays are late and derated, each
stage's wire included, and the budget column is what each stage may
take at the clock-tree stage.

=====================  ======================  =============  ===========  ===========  ===========
stage                  cell                    longest wire   release 1.5  release 1.6  budget at
                                                              (ns)         (ns)         10 ns (ns)
=====================  ======================  =============  ===========  ===========  ===========
port wire, trunk 1     sg13g2_buf_16           640 + 970 um   0.495        0.495        0.50
trunk 2                sg13g2_buf_16           840 um         0.195        0.194        0.20
tap driver             sg13g2_buf_16           1,240 um       0.188        0.187        0.20
half                   sg13g2_buf_16, 4 loads  430 um         0.268        0.229        0.26
region                 sg13g2_buf_16, 4 loads  170 um         0.183        0.178        0.20
group                  sg13g2_buf_8, 6 loads   210 um         0.172        0.196        0.20
clock gate or feed     sg13g2_slgcp_1          10 um          0.174        0.186        0.19
root                   sg13g2_buf_4, 4 loads   120 um         0.193        0.192        0.24
leaf and its wire      sg13g2_buf_2 or 4,      80 um          0.254        0.284        0.30
                       7 loads
total                                                         2.122        2.141        2.29
=====================  ======================  =============  ===========  ===========  ===========

The release 1.6 column is the latest path at its clock-tree stage, to
``u_noise_model/out_short_norm[21]`` in column 4
(``scripts/clock_path_breakdown.tcl`` on the placement estimate). The
budget at 10 ns keeps the total of 2.29 ns and moves 0.02 ns from the
half to the group and 0.01 ns from the root to the gate, where that
path's group and gate sit further from their loads.

The other regions use the same stages with shorter wires or larger
drivers. Their latest sinks at the clock-tree stage of release 1.5
(flow estimate with Metal4 and Metal5 clock wires) give the margin of
each:

===============================  =================  ===============
region                           latest sink (ns)   budget (ns)
===============================  =================  ===============
column 4                         2.122              2.29
east end of the channel          2.086              2.29
west end of the channel          2.010              2.29
short-history SRAM clock pins    1.877 to 1.907     2.05
delay-line SRAM clock pins       1.768 to 1.844     2.05
APB registers (`pclk`)           1.479              2.29
===============================  =================  ===============

The mean over every register and SRAM clock pin of `clk` is 2.000 ns
and the skew 0.428 ns at that stage. The earliest pins are single
registers that lie more than 600 um from any other ungated register, so
each has a branch of its own whose feed, root and leaf drive one load
(`u_stream_long/frame_height[9]` at 1.694 ns). In release 1.4 the tree
read 1.974 ns mean and 0.377 ns of skew at this stage, and 2.159 ns
latest, 1.958 ns mean and 0.407 ns of skew on the final layout with
sign-off's extraction. The ECO, hold and spare stages leave the tree's
inner wires as detailed routing made them (route-9 showed what a
reroute of the trunk costs).

The tree holds no padding cell, so no delay on the latest path is
padding. The port wire stays unbuffered, because no rows are left beside
the bank at the west edge. It is routed at double width, and its
0.26 ns at the estimate read 0.13 ns after routing (route-8a). Each tap
driver drives one side, so that no later step has to size a tree cell.
The trunk, tap, half and region nets run up to 1.3 mm, much of it beside
the read data lines, and at the default spacing two of them came over
the 0.3 pF design limit by coupling (route-8). They are therefore routed
at twice the spacing on Metal4 and Metal5.

A clock gate's clock pin is three stages (gate, root and leaf) ahead of
its registers, 0.4 to 0.7 ns earlier. A signal into a gate's enable
therefore has that much less time than one into a register, as under any
tree with a root below each gate. The stall
enable (advance), launched in column 4 where the tree is latest and
captured by clock gates at the west end, loses most: about 0.6 ns
against a path between registers of the same clock arrival, and the
SRAM enables lose the SRAMs' offset as well. The routed slack of every
copy of the stall enable is a recorded result, checked with sign-off's
extraction. Its repeater lines (placement structure, one sg13g2_buf_16
every 600 um) carry the upper clock nets' doubled spacing on Metal4 and
Metal5, and the ECO, hold and spare stages hold their wires as they hold
the tree's inner nets, so that no incremental routing redraws them.

`pclk` drives only the APB registers and their synchronizers, which sit
in column 4 just north of the south history bank; the south strip holds
the APB pins and their port buffers. Its tree is built the same way from
a feed at the middle of its branches. A root drives up to 8 leaves. The
shadow set's gate clocks 471 registers, so every `pclk` branch has two
middle levels of up to 4 loads between its root and its leaves, and
those upper nets keep the doubled spacing too. Every pipeline
register group is behind an `hdr_clock_gate` enabled by advance, with
its test enable on `scan_en`.

Scan
----

Every register is a scan flop on one of eight chains (`scan_in[7:0]`,
`scan_out[7:0]`), stitched by location after placement. A chain never
mixes `clk` and `pclk` and never ends on a synchronizer's first stage.
The shift mode runs both clocks at 20 MHz with `test_mode` and `scan_en`
high. The RTL declares the scan ports and ties `scan_out` low; the flow
connects the chains and gates each `scan_out` with `scan_en`, so the
scan outputs are 0 in functional use.

The spare registers (see Spare cells) are on no chain. Their scan enable
and scan input are tied low and their output is open, and the scan check
lists them apart from the chains. Release 1.4 uses one of them as
`STATUS.CORE_RESET_SEEN` and joins it to the `pclk` chain, which is then
one register longer.

Power
-----

The block draws at most 46.3 mW on the bench's workload run
(`test=workload`, seed 1) at 100 MHz and the typical corner, as
sign-off's power check computes it. This is release 1.5's budget of
39.39 mW at 85 MHz (10% below release 1.4's 43.77 mW) at the same energy
per cycle. The integration notes give an access-count estimate of the
SRAMs beside sign-off's figure, for sizing the supply. Most of
release 1.4's power went to the clock: 11.70 mW in the tree's cells,
0.94 mW in the clock gates and 15.51 mW in the registers, nearly all of
it at their clock pins. The SRAMs drew 6.73 mW and the logic 8.47 mW, of
which 4.45 mW in buffers that repair put in (runs/power_1.rst).

Release 1.5 saves power in two places. The clock tree's roots and leaves
are sized to their loads (see Clocking). After global routing, the flow
downsizes every logic cell that has slack to spare by one drive step a
pass, in three passes. Clock tree cells, clock gates, cells marked do
not touch (the stall enable's repeaters), fixed cells, tie and fill
cells and the spare groups are left alone.

A cell is downsized only while its outputs keep a setup slack floor of
2.0 ns at the slow corner on the placement estimate, with the clock
tree's wires estimated on Metal4 and Metal5 as at the clock-tree stage,
and its output slew stays within 0.45 ns. The floor is set so that no
downsized path comes near the critical ones at sign-off, whatever the
estimate's error on that path. The flow's estimates and sign-off have
differed by up to 1.1 ns on single paths: route-12's short-history
enable read 0.74 ns on the placement estimate and 1.81 ns at sign-off,
and trials judged at 0.6 ns on either estimate left paths short once
routed or read from the other estimate (runs/power_1.rst). A downsized
path must keep 0.2 ns at sign-off. 1.1 ns plus 0.2 ns is 1.3 ns, and the
floor of 2.0 ns leaves 0.7 ns for errors not seen so far. It costs about
0.15 mW against a floor of 0.6 ns, because most of the logic has several
nanoseconds of slack. The own check `power_floor` times every cell that
the recovery changed, and that no later stage resized, with sign-off's
slow-corner extraction and fails below 0.2 ns. In route-13 the least of
them was 0.831 ns (``u_short_history/wire7980``, which read at least
2.0 ns on the estimate), so the estimate erred by up to 1.17 ns there,
within the floor's spare. In route-14, the released layout, the least is
1.160 ns (``u_apb_regs/_3004_``), an error of up to 0.84 ns. The slew
limit is the flow's 0.6 ns transition aim less its 20% repair margin,
rounded down.

At 10 ns the floor stays 2.0 ns. The errors that set it are absolute
differences between two parasitic models on the same wires, and none of
the measured ones (1.17 ns in route-13, 0.84 ns in route-14) grows with
the period. The largest plus the 0.2 ns bar is 1.37 ns, and 2.0 ns
keeps 0.63 ns for errors not seen so far. Because the same floor is now
a larger share of a shorter cycle, fewer cells qualify, and the
recovery saves less than at 85 MHz.

The SRAMs' clocks are not gated. In the kit's model a macro whose
`A_MEN`, `A_WEN` and `A_REN` are all low draws no power at its clock
pin, and the wrappers keep `A_WEN` and `A_REN` low when `A_MEN` is, so
gating would save only the three clock buffers in front of each macro.

Floorplan
---------

See the floorplan document (Gila-HDR floorplan), which derives the
outline from the synthesized scan netlist at 52% standard-cell
utilization (standard-cell area over the core area left after macros and
their halos).

Spare cells
-----------

The released layout carries groups of spare cells, so that a late fix
of function or timing can be made in the metal and via layers alone.
They are added after the hold stage into space that fill cells held.
Where no run of fill near some logic cells can hold a spare register, up
to four neighbouring combinational cells off the clock tree are shifted
along their row, so that the fill between them joins into such a run. No other cell of the
hold stage's layout moves, and no cell changes or loses a connection.
The RTL, constraints, outline and clock tree are not changed for them.

A group holds the cells below, all of kinds that the design already
uses. The scan flop is the one on the chains, so a new register matches
its neighbours in reset, clocking and timing views.

==================  =====  =========  ===============================================
cell                count  width um   use
==================  =====  =========  ===============================================
sg13g2_sdfrbpq_1    2      16.80      a new register with reset
sg13g2_nand2_1      1      1.92       any function, with the inverters
sg13g2_nor2_1       1      1.92       any function, with the inverters
sg13g2_a21oi_1      1      2.40       a gated term or an enable
sg13g2_o21ai_1      1      2.40       a gated term or an enable
sg13g2_mux2_1       1      4.80       a select, or a load-or-hold register input
sg13g2_xor2_1       1      3.84       a compare, a parity bit or a controlled inversion
sg13g2_inv_1        2      1.44       polarity
sg13g2_buf_8        1      6.24       a long net or a large fanout
sg13g2_tiehi        1      1.92       holds 8 inputs high
sg13g2_tielo        3      1.92       holds the other 20 inputs low
==================  =====  =========  ===============================================

A group is 15 cells, 67.68 um of row and 255.8 um2. No clock gate is
needed in a group. Each tie cell drives at most 8 inputs, the library's
fanout limit, so the group's 28 inputs need four. The spare registers
are held in reset (`RESET_B` low) with `D`, `SCD`, `SCE` and `CLK` low.
Every spare output is left open.

The spread follows one rule: every logic cell lies within a Manhattan
distance of 200 um, centre to centre, of a spare cell of each kind. The
distance is set by the cell budget. Spare and tie cells must stay under
2% of the placed cells, 1,184 of route-10's 59,229, which allows 78
groups. The rows are not the limit: after the hold stage they hold
0.455 mm2 of fill, about 1,780 groups' worth. Covering the hold stage's
layout took more than 136 groups at 150 um (not reached in ten rounds),
80 groups (1,200 cells, 2.03%) at 175 um and 66 groups at 200 um.

Groups stand where the logic is, so their count follows the data flow:

=========  ======  ===============================================================
region     groups  logic served
=========  ======  ===============================================================
channel    39      stream inputs, long writer, delay-line write, read capture and
                   row muxes, the normalizers and the window's column sums
column 4   24      normalizers' east end, window sums, noise model, weight, blend,
                   output stage, and the parameter sets and APB registers in their
                   band
strip      3       the APB, reset and test port buffers
=========  ======  ===============================================================

The 66 groups hold 990 cells, 1.67% of route-10's placed cells.

A spare register gets its clock from an existing register clock leaf
that has a free load near its group, joined in metal by the fix. A leaf
drives at most 8 loads, so a free load keeps the fanout limit, and the
new register then sits at the leaf's level of the tree, where its
arrival is the leaf's plus its own short wire and the skew limit holds.
A spare sg13g2_buf_8 as a new leaf was not chosen, because its input
would take a load on an upper net of the tree and the extra level would
make the register arrive later than its neighbours. Until a fix
uses them, the spare registers' clock pins are tied low, so the tree's
nets carry no new load and its figures stay those of the hold stage.
OpenSTA's own setup check lists those 132 clock pins as unclocked, and
sign-off's check that everything is constrained leaves out pins held at
a constant, so they pass it.
The spare check counts the free leaf loads within 200 um of every group
on the final layout. Most pipeline registers are clocked behind a gate
enabled by advance, so the count gives gated and ungated leaves apart:
a register that must see every edge needs an ungated leaf. The strip
holds only port buffers and no register clock runs there, so its three
groups are 414 to 544 um from the nearest leaf with a free load, and
their registers serve only a fix that brings its clock that far.

Release 1.4's change
~~~~~~~~~~~~~~~~~~~~

This subsection describes the change of release 1.4, which adds
`STATUS.CORE_RESET_SEEN` and sets `ID[7:0]` to 1 (interface document,
APB registers). It is made on
release 1.3's layout in the metal and via layers alone, from seven
spare cells of four groups in column 4 around the APB registers, and no cell
is added, removed, moved or resized, fill included. The list of joins
is `flow/metal_eco_plan.tcl`.

The new RTL's synthesized cone is small. The flag is one register whose
next state is `~core_reset_n | (q & ~(status_write & pwdata[9]))`. The
`STATUS` read adds the flag at bit 9 of the read data, and the `ID` read
adds a 1 at bit 0. Release 1.3's netlist already holds every input of
that cone as a net of its own, so the patch maps it onto spare gates
and names these nets:

===========================  ============================================================
net                          function in release 1.3's netlist
===========================  ============================================================
`u_apb_regs/core_reset_n`    output of `u_sync_core_reset`, 0 while the `pclk` side sees
                             the core in reset
`u_apb_regs/_0552_`          inverted `STATUS` write strobe, as the clear terms of
                             `status_q` use it
`u_apb_regs/net13602`        `apb_pwdata[9]` after its input buffers
`u_apb_regs/_1505_`          0 when the address decodes to `STATUS`
`u_apb_regs/net7404`         bit 9 of the read data, before the load term of `prdata`
`u_apb_regs/_1101_`          0 when a read of `ID` loads `prdata`
`u_apb_regs/_0315_`          next state of `prdata[0]`
===========================  ============================================================

The `prdata` registers load `(load & data) | (hold & prdata)` through
two levels of NAND gates, and the read data of bit 9 is 0 at the
`STATUS` address in release 1.3, so a select at that address is enough
there. Bit 0 takes the `ID` term at its next-state net.

=============================  ===================  =================================================
spare cell                     function             joins
=============================  ===================  =================================================
`spare_g02_dff1`               the flag register    D from `spare_g02_nand2`; CLK on
                                                    `pclk_region_0_leaf_3_net` (7 loads, now 8);
                                                    RESET_B on `u_apb_regs/net8907`, the `pclk`
                                                    domain's synchronized reset of `status_q`;
                                                    SCD from `status_q[0]`, SCE on
                                                    `u_apb_regs/net14482` (3 loads, now 4);
                                                    Q to `status_q[3]`'s SCD and two gates below
`spare_g02_inv0`               `~pwdata[9]`         A on `u_apb_regs/net13602`
`spare_g02_oai21`              `~(q & ~clear)`      A1 from the inverter, A2 on `_0552_`, B1 on Q
`spare_g02_nand2`              next state           A on `core_reset_n`, B from the OAI gate
`spare_g62_mux2`               `STATUS[9]` read     S on `_1505_`, A0 on Q, A1 on `net7404`;
                                                    X to `u_apb_regs/_3503_`'s A, which leaves
                                                    `net7404`
`spare_g17_inv0`               `~next(prdata[0])`   A on `_0315_`
`spare_g63_nand2`              `ID[0]` read         A from the inverter, B on `_1101_`; Y to
                                                    `prdata[0]`'s D, which leaves `_0315_`
=============================  ===================  =================================================

The flag takes the same gates as the new RTL's synthesis (an inverter
on `pwdata[9]`, an OAI21 and a NAND2 into the register). Group g02
holds a free ungated load on the `pclk` leaf of `status_q` itself, 15 um
from its spare register, so the flag is clocked at the level of its
neighbours. The register joins the `pclk` chain between `status_q[0]`
and `status_q[3]`, which share its leaf, so the chain gets one register
longer and the new shift path has no skew of its own. No other chain
changes. Its reset is that of `status_q`, and it holds the reset value
0 that the RTL gives the flag.

Two choices follow from the layout. The read data of bit 9 (`net7404`)
runs from a repeater 330 um north of the APB logic. With the select in
g02, its new wire to the select's input was 630 um long and broke the
antenna rule on Metal3 (cumulative ratio 275 against 200), and a diode
would add a cell, so the select is g62's, next to that wire. Group
g17's NAND2 is the only one within 200 um of 259 logic cells, so `ID[0]`
takes g63's, 115 um further east, which keeps every kind's spread
within 200 um.

These tie loads are cut: from `spare_g02_tielo0_net` the D, CLK, SCD and
SCE of `spare_g02_dff1` (4 loads left), from `spare_g02_tielo1_net` its
RESET_B and the three inputs of `spare_g02_oai21` (4 left), from
`spare_g02_tiehi0_net` the inputs of `spare_g02_inv0` and
`spare_g02_nand2` (5 left), from `spare_g62_tielo2_net` the three inputs
of `spare_g62_mux2` (1 left), from `spare_g17_tiehi0_net` the input of
`spare_g17_inv0` (7 left), and from `spare_g63_tiehi0_net` the inputs of
`spare_g63_nand2` (6 left). The rest of these groups stays as placed.

The change costs nine masks: it redraws Metal1 to Metal5 and Via1 to
Via4, and leaves every base layer, TopVia1, TopMetal1, TopVia2 and
TopMetal2 as they are. Metal5 and Via4 change on two nets only.
`apb_pwdata[9]` reaches the APB logic over the input buffer's net and a
repeater's net, both with Metal5 segments, and a net whose pins change
is routed again whole, so its Metal5 segments are drawn anew; the new
select input on `_1505_` took a Metal5 segment too.

A spare that a change uses is gone from the spread. The spare check
therefore judges the 200 um rule on release 1.3's layout and, on the
changed one, lists the spares used and the coverage left: the largest
distance from a logic cell to an unused spare of each kind, and the
logic cells beyond 200 um of one.

Keeping a metal change to few masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a new layout built from the RTL and makes no metal
change. The metal-change stage stays as the procedure for the next such
change. ``flow/metal_eco_plan.tcl`` holds the plan, which is release
1.4's, ``flow/metal_eco.tcl`` joins the spares and routes the changed
nets, and ``flow/metal_eco_mend.tcl`` lets the router mend the result
with nothing held.

Release 1.4's change redrew Metal1 to Metal5 and Via1 to Via4, nine
masks. Its spares came from four groups (g02, g62, g17 and g63), so its
new wires ran up to about a millimetre between them. Every net whose
pins changed was routed again whole by the detailed router, so the
repeater net of `apb_pwdata[9]` lost its Metal5 segments. The select first
placed in g02 drew a 630 um Metal3 wire that broke the antenna rule, and
the decode's run to g62, where the select went instead, took a Metal5
segment of its own.

A later metal change keeps to fewer masks by these rules:

* Every spare of the change is taken from one group, or from adjacent
  groups within the 200 um reach, so that new wires stay short.
* The change is routed on Metal1 to Metal3 with Via1 and Via2 only, set
  as the layer range of the global and the detailed router for the
  change.
* Every net whose pins do not change is held, as the ECO stages hold the
  clock tree's inner nets (``hold_clock_wires`` in
  ``flow/eco_common.tcl`` lends a net's wires to it as special wires),
  so that only the changed nets are drawn. In release 1.4 the router
  moved three such nets.
* A net with wires on Metal4 or Metal5 is not routed again. Its signal
  is taken at the pin of a cell on a lower-layer net near the group,
  through a spare buffer or inverter placed there where the load or the
  polarity needs one. Where no such pin exists, the new pin joins the
  net's kept wires by a branch on the lower layers. Note that a net
  routed again on the lower layers still changes the upper masks,
  because it loses its wires there.

Judged by these rules on release 1.3's layout, release 1.4's change
would have touched the upper layers as follows:

=========================  ===================  ==============================================
net                        wires in release     under the rules
                           1.3
=========================  ===================  ==============================================
`u_apb_regs/net13602`      Metal2 to Metal5     not joined: the inverter `u_apb_regs/_2403_`,
(`apb_pwdata[9]`)                               about 155 um from g02, already drives `~pwdata[9]`
                                                on `u_apb_regs/_0644_` (Metal2 and Metal3),
                                                which the OAI21 takes, so g02's inverter is
                                                not needed
`u_apb_regs/_1505_`        Metal2, Metal3       select in g02, 76 um from the decode, with no
                                                run to g62
`status_q[0]`'s output     7 um of Metal4       new register between `status_q[1]` and
(scan link)                                     `status_q[0]`, whose link net has only Metal2
                                                and Metal3 wires, on the same clock leaf
`u_apb_regs/net9559`       Metal2 to Metal5     held, with the two other nets that the router
                                                moved
`u_apb_regs/net7404`       315 um of Metal4     a branch onto its kept wires, because the
(`STATUS[9]` read data)                         select must take it
`u_apb_regs/_1101_`        73 um of Metal4      a branch onto its kept wires, because the
(`ID` read load)                                `ID[0]` gate must take it
`u_apb_regs/net14482`      24 um of Metal4      a branch onto its kept wires, unless another
(scan enable)                                   branch of the scan enable has a free load
                                                near g02 (not looked for)
=========================  ===================  ==============================================

Metal5 and Via4 would then stay as they are. Metal4 and Via3 stay only
if the last three nets keep their wires and gain just a branch, which
the flow does not do today, because it routes again the whole of every
net whose pins change. With such branches the change would have cost
five masks (Metal1 to Metal3, Via1 and Via2). Without them the three
nets lose their Metal4 shapes, and the change costs seven (Metal1 to
Metal4, Via1 to Via3). The read data of bit 9 also keeps one long branch
whichever group holds the select, because its gate in the read path
(`u_apb_regs/_3503_`) lies about 300 um east of g02 and 270 um from the
decode.

No trial of these rules was run, and the counts rest on reasoning alone.
It is not shown that the router joins a new pin to a net's kept wires,
that Metal1 to Metal3 have room for the change around the APB
registers, or that a 300 um branch on Metal3 passes the antenna rule.
Holding every unchanged net may also leave the router unable to clear
its own faults. When the clock nets to registers were held as well as
the inner ones, 29 Metal2 spacing faults at register pins stayed, so the
changed nets' neighbours may have to be left free.

RTL freeze
----------

The RTL is frozen at commit 2169b20, after the first whole sign-off run
had been read. From there on an RTL change needs a reason from a report,
a review or a failing test, named in its commit. The outline is frozen
with it: die 3288.96 x 1598.94 um (5,258,849.7 um2), core 3268.80 x
1576.26 um.

Release 1.4 changes the function after the freeze, at commit 7cdce31:
`STATUS.CORE_RESET_SEEN` and the layout revision in `ID`. It is made on
release 1.3's layout with spare cells (see Spare cells), so the
released netlist is release 1.3's with seven spare cells joined, and the
new RTL's own synthesis serves only as the reference of the
equivalence check.
