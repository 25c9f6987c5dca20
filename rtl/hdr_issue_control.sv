// Frame pairing and item issue

module hdr_issue_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance,
    input  logic        chain_busy,

    // Short stream
    input  logic        short_beat_valid,
    input  logic [23:0] short_beat_data,
    input  logic        short_beat_start,
    input  logic        short_beat_in_frame,
    input  logic        short_beat_drop,
    input  logic        short_beat_error,
    input  logic        short_beat_odd,
    input  logic        short_beat_row_last,
    input  logic        short_beat_full_row,
    input  logic        short_beat_frame_end,
    input  logic        short_frame_open,
    input  logic        short_beat_missing,
    input  logic        short_beat_ghost_end,
    output logic        short_take,
    output logic        short_enter,
    output logic        short_abort,
    output logic [10:0] short_start_width,
    output logic [10:0] short_start_height,

    // Long stream
    input  logic        long_beat_valid,
    input  logic        long_beat_start,
    input  logic        long_beat_in_frame,
    input  logic        long_beat_drop,
    input  logic        long_beat_error,
    input  logic        long_beat_odd,
    input  logic        long_beat_row_first,
    input  logic        long_beat_row_last,
    input  logic        long_frame_open,
    input  logic        long_frame_complete,
    input  logic        long_beat_missing,
    input  logic        long_beat_ghost_end,
    input  logic        long_ghost_active,
    input  logic [10:0] long_start_width,
    input  logic [10:0] long_start_height,
    input  logic [10:0] long_width,
    input  logic [10:0] long_height,
    output logic        long_take,
    output logic        long_enter,
    output logic        long_block_any,
    output logic        long_block_row_start,
    output logic        long_block_frame_start,

    // Long writer
    input  logic [4:0]  write_slot,
    input  logic        queue_space,
    input  logic        query_ready,
    output logic [4:0]  query_slot,
    output logic [8:0]  query_quad,
    output logic        long_write,
    output logic        long_odd,
    output logic        long_row_close,

    // Delay-line reads
    output logic        read_request,
    output logic [4:0]  read_slot,
    output logic [8:0]  read_quad,
    output logic [2:0]  read_rows,

    // Short history accesses
    output logic        issue_beat,
    output logic        issue_pad,
    output logic        issue_full_row,
    output logic        issue_row_last,
    output logic [9:0]  issue_column,
    output logic [1:0]  issue_row_mod3,
    output logic        issue_row_ge1,
    output logic        issue_row_ge2,

    // Row-mux stage
    output logic        mux_load,
    output logic [2:0]  mux_bank,
    output logic        mux_half,
    output logic        mux_quad_odd,

    // Items to the normalizers
    output logic        item_valid,
    output logic        item_pad,
    output logic        item_tuser,
    output logic [2:0]  item_row_ok,
    output logic [23:0] item_short,

    output logic        frame_token,
    output logic [3:0]  event_pulse
);

    // Item pipeline stage contents
    typedef struct packed {
        logic        valid;
        logic        pad;
        logic        tuser;
        logic [2:0]  row_ok;
        logic        half;
        logic        quad_odd;
        logic [2:0]  bank;
        logic [23:0] data;
    } item_t;

    logic        short_active_q;
    logic        pad_due_q;
    logic        pad_full_q;
    logic        pad_frame_end_q;
    logic [9:0]  column_q;
    logic [4:0]  row_slot_q;
    logic [1:0]  row_mod3_q;
    logic        row_ge1_q;
    logic        row_ge2_q;
    logic        waiting_q;
    logic [4:0]  waiting_slot_q;
    logic [5:0]  orphan_q;
    logic        orphan_pos;
    logic        orphan_neg;
    logic [1:0]  orphan_up;
    logic        orphan_down;
    logic [6:0]  orphan_sum;
    logic [3:0]  wait_drops_q;
    logic        ghost_partner_q;
    logic        ghost_partner_now;
    logic [5:0]  orphan_next;
    logic [4:0]  orphan_kept;
    logic [4:0]  orphan_after;
    logic        orphan_pop;
    logic        orphan_push_first;
    logic        orphan_push_second;
    logic [10:0] waiting_width;
    logic [10:0] waiting_height;
    logic [10:0] lost_width;
    logic [10:0] lost_height;
    logic [5:0]  orphan_entries;
    logic [10:0] orphan_width;
    logic [10:0] orphan_height;
    logic        short_lost_held;
    logic        short_lost;
    logic        short_lost_partner;
    logic        long_lost;
    logic        long_start_drop;
    logic        waiting_cleared;
    logic        long_dropping_q;
    logic        long_partner_q;
    logic        token_query_q;
    logic [3:0]  event_q;

    logic        claim_valid;
    logic [4:0]  claim_slot;
    logic [5:0]  ahead;
    logic        row_start_ok;
    logic        row_start_ok_q;
    logic        row_written_q;
    logic        push_next;
    logic [4:0]  write_slot_next;
    logic        claim_valid_next;
    logic [4:0]  claim_slot_next;
    logic [5:0]  ahead_next;
    logic        waiting_next;
    logic        row_step;
    logic        long_start_go;
    logic        long_frame_go;
    logic        long_start_taken;
    logic        long_error_now;
    logic        short_error_now;
    logic        error_clear;
    logic        chain_busy_q;
    logic        drained;
    logic        pad_go;
    logic        wait_for_long;
    logic        token_request;
    logic        token_go;
    logic        beat_request;
    logic        beat_go;
    logic        start_discard;
    logic        short_issue;
    logic        short_cut;
    logic        partner_cut;
    logic        long_drop_start;
    logic [9:0]  column_next;
    logic        pad_due_next;
    logic        item_issue;
    logic [4:0]  slot_issue;
    logic        token_view;
    logic        token_ready;
    logic        beat_ready;
    logic [4:0]  row_slot_next;
    logic [4:0]  waiting_slot_next;
    logic        short_active_next;
    logic        token_query_next;
    logic [4:0]  row_query_slot;
    logic [8:0]  row_query_quad;

    item_t       stage_in;
    item_t       stage1_q;
    item_t       stage2_q;
    item_t       stage3_q;
    logic        stage4_valid_q;
    logic        stage4_pad_q;
    logic        stage4_tuser_q;
    logic [2:0]  stage4_row_ok_q;
    logic [23:0] stage4_data_q;
    logic        stage1_clk;
    logic        stage2_clk;
    logic        stage3_clk;
    logic        stage4_clk;

    // Occupancy claim of the oldest row still to be read
    assign claim_valid = short_active_q | waiting_q;
    assign claim_slot = short_active_q ? row_slot_q : waiting_slot_q;
    assign ahead = (write_slot >= claim_slot) ? {1'b0, write_slot} - {1'b0, claim_slot}
                                              : {1'b0, write_slot} + 6'd24 - {1'b0, claim_slot};
    assign row_start_ok = ~claim_valid | (ahead <= 6'd21);

    // Register the row start check from the next write slot and claim.
    // A slot steps on a row close after at least one quad, which a flag here tracks the same way
    // as the writer's quad count. The check then feeds long_take, and through a long error the
    // token issue, from a flop.
    assign push_next = long_write & long_odd;
    assign write_slot_next = (long_row_close & (push_next | row_written_q))
                           ? ((write_slot == 5'd23) ? 5'd0 : write_slot + 5'd1)
                           : write_slot;
    assign claim_valid_next = short_active_next | waiting_next;
    assign claim_slot_next = short_active_next ? row_slot_next : waiting_slot_next;
    assign ahead_next = (write_slot_next >= claim_slot_next)
                      ? {1'b0, write_slot_next} - {1'b0, claim_slot_next}
                      : {1'b0, write_slot_next} + 6'd24 - {1'b0, claim_slot_next};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_written_q <= 1'b0;
            row_start_ok_q <= 1'b1;
        end else begin
            row_written_q <= ~long_row_close & (push_next | row_written_q);
            row_start_ok_q <= ~claim_valid_next | (ahead_next <= 6'd21);
        end
    end

    // Check the registered row start against the direct one
    assert property (@(posedge clk) disable iff (!rst_n) row_start_ok_q == row_start_ok)
    else $error("registered row start check differs");

    // Hold lexp_tready low while the queue is full, while the next beat would start a row
    // too far ahead, and while a second frame start would have to wait
    assign row_step = long_write & long_beat_row_last;
    assign long_block_any = ~queue_space;
    assign long_block_row_start = claim_valid & ~long_dropping_q & ((ahead + {5'd0, row_step}) > 6'd21);
    assign long_block_frame_start = waiting_q;

    // Take a long beat when its row may start and the queue has room.
    // A frame start waits while a lost short frame is taken, so that the loss is counted first.
    assign long_start_go = long_beat_start & ~waiting_q & row_start_ok_q & ~short_lost_held;
    assign long_frame_go = long_beat_in_frame
                         & (long_dropping_q
                            | ((~long_beat_row_first | row_start_ok_q) & (~long_beat_odd | queue_space)));
    assign long_take = long_beat_valid & (long_beat_drop | long_start_go | long_frame_go);
    assign long_enter = long_beat_start;
    assign long_start_taken = long_take & long_beat_start;
    assign long_start_drop = long_start_taken & orphan_neg;
    assign long_write = long_take & ((long_beat_start & ~orphan_neg) | (long_beat_in_frame & ~long_dropping_q));
    assign long_odd = long_beat_odd;

    // Errors clear a waiting long frame start
    assign long_error_now = long_take & long_beat_error;
    assign short_error_now = short_take & short_beat_error & ~start_discard;
    assign error_clear = long_error_now | short_error_now;

    // Drain everything up to the blend before a frame token.
    // The chain's busy flags come from the far end of the channel, so they are registered here.
    // The item that leaves stage 4 in a cycle is counted with them, because the register shows
    // the chain one cycle late, when that item is already in the normalizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_busy_q <= 1'b0;
        end else begin
            chain_busy_q <= chain_busy | stage4_valid_q;
        end
    end

    assign drained = ~(stage1_q.valid | stage2_q.valid | stage3_q.valid | stage4_valid_q | chain_busy_q);

    // Check that the drain check never passes an item in the chain. The first cycle out of
    // reset is skipped, because the register has not sampled the chain yet.
    assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) && drained |-> !chain_busy)
    else $error("frame token drain check missed an item in the chain");

    // A padding item goes first on any advance
    assign pad_go = advance & pad_due_q;

    // Pair a short frame start, wait for the long one, or discard it.
    // The orphan count runs ahead of the short stream: each orphan discards one short frame
    // start even when a newer long start waits, because that one belongs to a later short frame.
    // Below zero it counts lost short frames whose long frames are still to start.
    // A start waits for the long stream's next frame while fewer than 8 long beats are dropped,
    // which tells a stagger-0 start from one whose long frame was cut before it.
    assign orphan_pos = ~orphan_q[5] & (orphan_q != 6'd0);
    assign orphan_neg = orphan_q[5];
    assign wait_for_long = long_frame_complete | ((~long_frame_open | long_dropping_q) & ~wait_drops_q[3]);
    assign token_request = short_beat_valid & short_beat_start & waiting_q & ~orphan_pos & ~long_error_now
                         & ~pad_due_q & drained & token_ready;
    assign token_go = token_request & advance;
    assign start_discard = short_beat_valid & short_beat_start & ~pad_go
                         & (orphan_pos | (~waiting_q & ~wait_for_long));

    // Issue a short beat once its long quad is in the macro
    assign beat_request = short_beat_valid & short_beat_in_frame & ~pad_due_q & (short_beat_odd | beat_ready);
    assign beat_go = beat_request & advance;
    assign short_issue = token_go | beat_go;
    assign short_take = short_issue | start_discard | (short_beat_valid & short_beat_drop & ~pad_go);
    assign short_enter = token_go;

    // Use the registered quad check only for the kind of query it was made for
    assign token_ready = query_ready & token_query_q;
    assign beat_ready = query_ready & ~token_query_q;

    // Lost frames: a missing tuser, or a tuser in mid-frame followed by a whole dropped frame
    assign short_lost_held = short_beat_valid & short_beat_drop & (short_beat_missing | short_beat_ghost_end);
    assign short_lost = short_lost_held & ~pad_go;
    assign short_lost_partner = short_lost & ~orphan_pos & waiting_q;
    assign ghost_partner_now = start_discard & ~orphan_pos & long_ghost_active;
    assign long_lost = long_beat_valid & long_beat_drop
                     & (long_beat_missing | (long_beat_ghost_end & ~ghost_partner_q & ~ghost_partner_now));

    // An error orphans the waiting start's short frame, unless that short frame is the one lost
    assign waiting_cleared = error_clear & ~token_go & (waiting_q | (long_start_taken & ~orphan_neg))
                           & ~short_lost_partner;
    assign orphan_up = {1'b0, long_lost} + {1'b0, waiting_cleared} + {1'b0, long_start_drop};
    assign orphan_down = (start_discard & orphan_pos) | (short_lost & ~short_lost_partner);
    assign orphan_sum = {orphan_q[5], orphan_q} + {5'd0, orphan_up} - {6'd0, orphan_down};

    // Count orphans from -32 to 31
    always_comb begin
        if (!orphan_sum[6] && orphan_sum[5]) begin
            orphan_next = 6'd31;
        end else if (orphan_sum[6] && !orphan_sum[5]) begin
            orphan_next = 6'b100000;
        end else begin
            orphan_next = orphan_sum[5:0];
        end
    end

    // Queue each orphan's geometry, so that every discarded short frame is followed at the
    // geometry of its own long frame. An error that clears a waiting start and a lost long
    // frame can add two orphans in one cycle, the waiting start's first because its short
    // frame comes first. An orphan that only cancels a count below zero, or that meets a full
    // count, adds no geometry.
    assign orphan_pop = orphan_down & orphan_pos;
    assign orphan_kept = (orphan_pos ? orphan_q[4:0] : 5'd0) - {4'd0, orphan_pop};
    assign orphan_after = orphan_next[5] ? 5'd0 : orphan_next[4:0];
    assign orphan_push_first = orphan_after != orphan_kept;
    assign orphan_push_second = orphan_after == orphan_kept + 5'd2;

    // Take the geometry a long frame start or a long frame without its tuser commits in this
    // cycle directly
    assign waiting_width = long_start_taken ? long_start_width : long_width;
    assign waiting_height = long_start_taken ? long_start_height : long_height;
    assign lost_width = (long_take & long_beat_missing) ? long_start_width : long_width;
    assign lost_height = (long_take & long_beat_missing) ? long_start_height : long_height;

    hdr_orphan_geometry u_orphan_geometry (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .pop          (orphan_pop),
        .push_first   (orphan_push_first),
        .push_second  (orphan_push_second),
        .first_width  (waiting_cleared ? waiting_width : lost_width),
        .first_height (waiting_cleared ? waiting_height : lost_height),
        .second_width (lost_width),
        .second_height(lost_height),
        .entries      (orphan_entries),
        .head_width   (orphan_width),
        .head_height  (orphan_height)
    );

    // Check the queue against the count
    assert property (@(posedge clk) disable iff (!rst_n)
        orphan_entries == (orphan_pos ? {1'b0, orphan_q[4:0]} : 6'd0))
    else $error("orphan geometry queue differs from the orphan count");

    assign short_start_width = orphan_pos ? orphan_width : long_width;
    assign short_start_height = orphan_pos ? orphan_height : long_height;

    // Cut the short frame on its own error or on an error of its long frame
    assign partner_cut = long_error_now & long_frame_open & long_partner_q & short_frame_open
                       & ~(short_issue & short_beat_frame_end);
    assign short_cut = partner_cut | (short_take & short_beat_drop & short_beat_error & short_frame_open);
    assign short_abort = partner_cut;

    // Drop the rest of the long frame whose short frame was discarded
    assign long_drop_start = ~long_dropping_q & long_frame_open & ~long_error_now
                           & ((start_discard & ~waiting_q)
                              | ((long_partner_q | token_go) & short_error_now
                                 & (short_frame_open | short_beat_start))
                              | short_lost_partner);
    assign long_row_close = (long_write & long_beat_row_last)
                          | (long_error_now & long_beat_drop & long_frame_open)
                          | long_drop_start;

    // Values of the item issued in this cycle.
    // Select the token's position from the held start beat rather than from token_go, so the
    // bank and address decode run from registers in parallel with the issue decision. No other
    // item can issue while a start beat is held without a padding item due.
    assign token_view = short_beat_start & ~pad_due_q;
    assign item_issue = pad_go | short_issue;
    assign slot_issue = token_view ? waiting_slot_q : row_slot_q;
    assign issue_beat = short_issue;
    assign issue_pad = pad_go;
    assign issue_full_row = pad_full_q;
    assign issue_row_last = short_beat_row_last;
    assign issue_column = token_view ? 10'd0 : column_q;
    assign issue_row_mod3 = token_view ? 2'd0 : row_mod3_q;
    assign issue_row_ge1 = ~token_view & row_ge1_q;
    assign issue_row_ge2 = ~token_view & row_ge2_q;

    // Request delay-line reads without advance, which the delay line applies at the banks
    assign read_request = token_request | (beat_request & ~column_q[0]);
    assign read_slot = slot_issue;
    assign read_quad = issue_column[9:1];
    assign read_rows = {issue_row_ge2, issue_row_ge1, 1'b1};

    // Row position of the short frame
    always_comb begin
        column_next = column_q;
        pad_due_next = pad_due_q;
        if (pad_go) begin
            column_next = '0;
            pad_due_next = 1'b0;
        end
        if (short_issue) begin
            column_next = issue_column + 10'd1;
            if (short_beat_row_last) begin
                pad_due_next = 1'b1;
            end
        end
    end

    // Next row slot, waiting slot and frame activity
    always_comb begin
        row_slot_next = row_slot_q;
        if (pad_go) begin
            row_slot_next = (row_slot_q == 5'd23) ? 5'd0 : row_slot_q + 5'd1;
        end
        if (token_go) begin
            row_slot_next = waiting_slot_q;
        end

        waiting_slot_next = long_start_taken ? write_slot : waiting_slot_q;

        waiting_next = waiting_q;
        if (token_go || error_clear || short_lost_partner) begin
            waiting_next = 1'b0;
        end else if (long_start_taken && !orphan_neg) begin
            waiting_next = 1'b1;
        end

        short_active_next = short_active_q;
        if (pad_go && pad_frame_end_q) begin
            short_active_next = 1'b0;
        end
        if (token_go) begin
            short_active_next = 1'b1;
        end
        if (short_cut && column_next == 10'd0 && !pad_due_next) begin
            short_active_next = 1'b0;
        end
    end

    // Ask the writer about the quad the next cycle may issue.
    // The answer comes back registered, so it applies to a token only if the query was for the
    // waiting slot and to a beat only if it was for the row. The kind is chosen from registers.
    // A start beat always asks for the token, and the beat after a token is odd and needs no
    // answer. Outside a frame the token is asked for unless an in-frame beat is held. A beat
    // that finds the other kind waits one cycle, which only happens after a cut row.
    assign token_query_next = (short_beat_valid & short_beat_start)
                            | (~short_active_q & ~(short_beat_valid & short_beat_in_frame));

    // Step the row position without token_go, which cannot fire when the row is asked for
    always_comb begin
        row_query_slot = row_slot_q;
        row_query_quad = column_q[9:1] + {8'd0, beat_go & column_q[0]};
        if (pad_go) begin
            row_query_slot = (row_slot_q == 5'd23) ? 5'd0 : row_slot_q + 5'd1;
            row_query_quad = '0;
        end
    end

    assign query_slot = token_query_next ? waiting_slot_next : row_query_slot;
    assign query_quad = token_query_next ? 9'd0 : row_query_quad;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_query_q <= 1'b1;
        end else begin
            token_query_q <= token_query_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            short_active_q <= 1'b0;
            pad_due_q <= 1'b0;
            pad_full_q <= 1'b0;
            pad_frame_end_q <= 1'b0;
            column_q <= '0;
            row_slot_q <= '0;
            row_mod3_q <= '0;
            row_ge1_q <= 1'b0;
            row_ge2_q <= 1'b0;
        end else begin
            column_q <= column_next;
            pad_due_q <= pad_due_next;
            row_slot_q <= row_slot_next;
            short_active_q <= short_active_next;

            // Step to the next row after its padding item
            if (pad_go) begin
                row_mod3_q <= (row_mod3_q == 2'd2) ? 2'd0 : row_mod3_q + 2'd1;
                row_ge1_q <= 1'b1;
                row_ge2_q <= row_ge1_q;
            end

            // Start the paired frame at the long frame's first slot
            if (token_go) begin
                row_mod3_q <= '0;
                row_ge1_q <= 1'b0;
                row_ge2_q <= 1'b0;
            end

            if (short_issue && short_beat_row_last) begin
                pad_full_q <= short_beat_full_row;
                pad_frame_end_q <= short_beat_frame_end;
            end

            // End a cut row with a padding item and close the frame
            if (short_cut) begin
                if (column_next != 10'd0) begin
                    pad_due_q <= 1'b1;
                    pad_full_q <= 1'b0;
                    pad_frame_end_q <= 1'b1;
                end else if (pad_due_next) begin
                    pad_frame_end_q <= 1'b1;
                end
            end
        end
    end

    // Pairing state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_q <= 1'b0;
            waiting_slot_q <= '0;
            orphan_q <= '0;
            wait_drops_q <= '0;
            ghost_partner_q <= 1'b0;
            long_dropping_q <= 1'b0;
            long_partner_q <= 1'b0;
        end else begin
            waiting_slot_q <= waiting_slot_next;
            if (long_start_taken) begin
                long_partner_q <= 1'b0;
                long_dropping_q <= long_start_drop;
            end

            waiting_q <= waiting_next;
            if (token_go) begin
                long_partner_q <= 1'b1;
            end

            orphan_q <= orphan_next;

            // Count long beats dropped while a short frame start waits
            if (!(short_beat_valid && short_beat_start) || short_take || waiting_q) begin
                wait_drops_q <= '0;
            end else if (long_take && !long_write && !wait_drops_q[3]) begin
                wait_drops_q <= wait_drops_q + 4'd1;
            end

            // Note a short frame start discarded while a tuser in mid-frame may have lost its long frame
            if (long_start_taken || (long_beat_valid && long_beat_ghost_end)) begin
                ghost_partner_q <= 1'b0;
            end else if (ghost_partner_now) begin
                ghost_partner_q <= 1'b1;
            end

            if (long_drop_start) begin
                long_dropping_q <= 1'b1;
            end
        end
    end

    // Report stream events one cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_q <= '0;
        end else begin
            event_q[0] <= long_error_now;
            event_q[1] <= short_error_now;
            event_q[2] <= long_drop_start | long_start_drop;
            event_q[3] <= start_discard | partner_cut;
        end
    end

    assign event_pulse = event_q;
    assign frame_token = token_go;

    // Carry items to the row-mux stage and the normalizers
    always_comb begin
        stage_in.valid = item_issue;
        stage_in.pad = pad_go;
        stage_in.tuser = token_go;
        stage_in.row_ok = pad_go ? 3'b000 : {issue_row_ge2, issue_row_ge1, 1'b1};
        stage_in.half = issue_column[0];
        stage_in.quad_odd = issue_column[1];
        stage_in.bank = 3'(slot_issue % 5'd6);
        stage_in.data = short_beat_data;
    end

    hdr_clock_gate u_clock_gate_stage1 (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (stage1_clk)
    );

    hdr_clock_gate u_clock_gate_stage2 (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (stage2_clk)
    );

    hdr_clock_gate u_clock_gate_stage3 (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (stage3_clk)
    );

    hdr_clock_gate u_clock_gate_stage4 (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (stage4_clk)
    );

    always_ff @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= '0;
        end else begin
            stage1_q <= stage_in;
        end
    end

    always_ff @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_q <= '0;
        end else begin
            stage2_q <= stage1_q;
        end
    end

    always_ff @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_q <= '0;
        end else begin
            stage3_q <= stage2_q;
        end
    end

    always_ff @(posedge stage4_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid_q <= 1'b0;
            stage4_pad_q <= 1'b0;
            stage4_tuser_q <= 1'b0;
            stage4_row_ok_q <= '0;
            stage4_data_q <= '0;
        end else begin
            stage4_valid_q <= stage3_q.valid;
            stage4_pad_q <= stage3_q.pad;
            stage4_tuser_q <= stage3_q.tuser;
            stage4_row_ok_q <= stage3_q.row_ok;
            stage4_data_q <= stage3_q.data;
        end
    end

    // Load the row muxes from stage 3, after the delay line's two-cycle capture
    assign mux_load = advance & stage3_q.valid;
    assign mux_bank = stage3_q.bank;
    assign mux_half = stage3_q.half;
    assign mux_quad_odd = stage3_q.quad_odd;

    assign item_valid = stage4_valid_q;
    assign item_pad = stage4_pad_q;
    assign item_tuser = stage4_tuser_q;
    assign item_row_ok = stage4_row_ok_q;
    assign item_short = stage4_data_q;

endmodule
