// Stream input register and framing check

module hdr_stream_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [23:0] tdata,
    input  logic        tuser,
    input  logic        tlast,
    input  logic        tvalid,
    output logic        tready,
    input  logic [10:0] start_width,
    input  logic [10:0] start_height,
    input  logic        take,
    input  logic        enter,
    input  logic        abort,
    input  logic        block_any,
    input  logic        block_row_start,
    input  logic        block_frame_start,
    output logic        beat_valid,
    output logic [23:0] beat_data,
    output logic        beat_start,
    output logic        beat_in_frame,
    output logic        beat_drop,
    output logic        beat_error,
    output logic        beat_odd,
    output logic        beat_row_first,
    output logic        beat_row_last,
    output logic        beat_full_row,
    output logic        beat_frame_end,
    output logic        frame_open,
    output logic        frame_complete,
    output logic        beat_missing,
    output logic        beat_ghost_end,
    output logic        ghost_active,
    output logic [10:0] frame_width,
    output logic [10:0] frame_height
);

    // DISCARD drops beats at an unknown position, FOLLOW drops the rest of a frame whose position is known
    typedef enum logic [1:0] {
        DISCARD  = 2'd0,
        IN_FRAME = 2'd1,
        COMPLETE = 2'd2,
        FOLLOW   = 2'd3
    } mode_t;

    logic        open_q;
    logic        hold_valid_q;
    logic [23:0] hold_data_q;
    logic        hold_tuser_q;
    logic        hold_tlast_q;
    logic        load;
    logic        hold_clk;

    // Keep the state binary. Yosys's recoding of this state machine leaves an unnamed copy of
    // the state register, which the comparison of the netlist with the RTL cannot pair.
    (* fsm_encoding = "none" *)
    mode_t       mode_q;

    logic [9:0]  column_q;
    logic [10:0] row_q;
    logic [10:0] width_q;
    logic [10:0] height_q;
    logic        ghost_q;
    logic        ghost_next;
    logic        ghost_last_q;
    logic        ghost_step_last;
    logic [9:0]  ghost_column_q;
    logic [10:0] ghost_row_q;
    logic        ghost_last_column;
    logic        ghost_due_q;
    logic        known_q;
    logic        after_error_q;
    logic        cut_q;
    logic        cut_row;
    logic        realign;
    logic        frame_missing;
    logic        last_column;
    logic        last_column_q;
    logic        take_geometry;
    logic [10:0] width_next;
    logic        last_row;
    logic        row_last;
    mode_t       mode_next;
    logic [9:0]  column_next;
    logic [10:0] row_next;
    logic        next_row_start;
    logic        next_frame_start;
    logic        misplaced_start;

    // Accept a beat into an empty or emptying register once out of reset, unless the
    // position of the next beat shows that it would have to wait there
    assign next_row_start = (mode_next == COMPLETE) | ((mode_next == IN_FRAME) & (column_next == 10'd0));
    assign next_frame_start = (mode_next == COMPLETE);
    assign tready = open_q & (~hold_valid_q | take) & ~block_any
                  & ~(next_row_start & block_row_start) & ~(next_frame_start & block_frame_start);
    assign load = tvalid & tready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q <= 1'b0;
        end else begin
            open_q <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid_q <= 1'b0;
        end else if (load) begin
            hold_valid_q <= 1'b1;
        end else if (take) begin
            hold_valid_q <= 1'b0;
        end
    end

    // Hold the beat
    hdr_clock_gate u_clock_gate_hold (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_data_q  <= tdata;
        hold_tuser_q <= tuser;
        hold_tlast_q <= tlast;
    end

    // Classify the held beat against the frame position.
    // The row's last column is worked out a beat ahead into a flop, because the decode of
    // one stream reaches the other stream's tready through the pairing logic.
    assign last_column = last_column_q;
    assign last_row = (row_q + 11'd1) == height_q;
    assign row_last = hold_tlast_q | last_column;

    // A row cut by an early or late tlast may still go on to its own tlast
    assign cut_row = hold_tlast_q ^ last_column;
    assign realign = cut_q & hold_tlast_q & ~last_column;

    // A frame without its tuser shows at its first beat, or after a cut last row at the
    // end of a whole row, since until then its beats may be the rest of that row
    assign frame_missing = (mode_q == COMPLETE) & ~hold_tuser_q & (~cut_q | last_column);

    always_comb begin
        beat_start = 1'b0;
        beat_in_frame = 1'b0;
        beat_drop = 1'b0;
        beat_error = 1'b0;
        beat_row_last = 1'b0;
        beat_full_row = 1'b0;
        beat_frame_end = 1'b0;
        case (mode_q)
            IN_FRAME: begin
                if (hold_tuser_q) begin
                    beat_drop = 1'b1;
                    beat_error = 1'b1;
                end else begin
                    beat_in_frame = 1'b1;
                    beat_error = hold_tlast_q ^ last_column;
                    beat_row_last = row_last;
                    beat_full_row = last_column;
                    beat_frame_end = beat_row_last & (beat_error | last_row);
                end
            end
            COMPLETE: begin
                beat_start = hold_tuser_q;
                beat_drop = ~hold_tuser_q;
                beat_error = frame_missing & ~ghost_q;
            end
            FOLLOW: begin
                beat_start = hold_tuser_q & (after_error_q | ghost_due_q);
                beat_drop = ~beat_start;
            end
            default: begin
                beat_start = hold_tuser_q;
                beat_drop = ~beat_start;
            end
        endcase

        // A frame start with tlast is an early tlast on a one-beat row
        if (beat_start) begin
            beat_error = hold_tlast_q;
            beat_row_last = hold_tlast_q;
            beat_frame_end = hold_tlast_q;
        end
    end

    assign beat_valid = hold_valid_q;
    assign beat_data = hold_data_q;
    assign beat_odd = column_q[0] & (mode_q == IN_FRAME);
    assign beat_row_first = (column_q == 10'd0) | (mode_q != IN_FRAME);
    assign frame_open = (mode_q == IN_FRAME);
    assign frame_complete = (mode_q == COMPLETE) & ~ghost_q;
    assign beat_missing = frame_missing & ~ghost_q;
    assign misplaced_start = ((mode_q == IN_FRAME) | ((mode_q == FOLLOW) & ~after_error_q & ~ghost_due_q))
                           & hold_tuser_q;
    assign beat_ghost_end = ghost_last_q & ~hold_tuser_q;
    assign ghost_active = ghost_q;
    assign ghost_last_column = ({1'b0, ghost_column_q} + 11'd1) == {1'b0, width_q[10:1]};
    assign ghost_step_last = ghost_q & ~hold_tuser_q & ~ghost_last_q & ((ghost_row_q + 11'd1) == height_q)
                           & (({1'b0, ghost_column_q} + 11'd2) == {1'b0, width_q[10:1]});
    assign frame_width = width_q;
    assign take_geometry = take & (beat_start | frame_missing) & (enter | known_q | ~beat_start);
    assign width_next = take_geometry ? start_width : width_q;

    // Check the registered last column against the position
    assert property (@(posedge clk) disable iff (!rst_n)
        last_column_q == (({1'b0, column_q} + 11'd1) == {1'b0, width_q[10:1]}))
    else $error("registered last column differs from the position");
    assign frame_height = height_q;

    // Follow the dropped beats after a tuser in mid-frame as a frame of the cut geometry.
    // The ghost frame runs beside the frame position, which follows the cut frame in case
    // the tuser was a stray, and the frames after it that come without tuser. A later tuser
    // before either ends starts the ghost frame again. Where the ghost frame ends without a
    // tuser next, both readings have lost one frame, so it starts again from the next beat.
    always_comb begin
        ghost_next = ghost_q;
        if (take && beat_start) begin
            ghost_next = 1'b0;
        end else if (take && misplaced_start) begin
            ghost_next = 1'b1;
        end
    end

    // Advance the frame position on each taken beat.
    // Beats are dropped in FOLLOW at the known position, so that the next tuser, or its
    // absence, is judged where the dropped frame ends. A row cut by an early or late tlast
    // ends there, but a tlast before the next row is complete is then taken as the cut row's
    // own, since the rest of the row may follow. After a cut last row the frame is complete,
    // and beats without tuser are taken as the rest of that row until a whole row shows a
    // frame without its tuser. A start taken without entering follows only once a frame has
    // entered since reset, because the geometry is not known before.
    always_comb begin
        mode_next = mode_q;
        column_next = column_q;
        row_next = row_q;
        if (take && frame_missing && cut_q) begin
            column_next = '0;
            row_next = 11'd1;
            mode_next = (start_height == 11'd1) ? COMPLETE : FOLLOW;
        end else if (take && (beat_start || frame_missing)) begin
            column_next = hold_tlast_q ? 10'd0 : 10'd1;
            row_next = hold_tlast_q ? 11'd1 : 11'd0;
            if (beat_start && enter && !beat_error) begin
                mode_next = IN_FRAME;
            end else if (!beat_start || enter || known_q) begin
                mode_next = (hold_tlast_q && start_height == 11'd1) ? COMPLETE : FOLLOW;
            end else begin
                mode_next = DISCARD;
            end
        end else if (take && (mode_q == IN_FRAME || mode_q == FOLLOW || mode_q == COMPLETE)) begin
            if (realign) begin
                column_next = '0;
            end else if (row_last) begin
                column_next = '0;
                row_next = row_q + 11'd1;
                if (last_row) begin
                    mode_next = COMPLETE;
                end else if (beat_error || cut_row) begin
                    mode_next = FOLLOW;
                end
            end else begin
                column_next = column_q + 10'd1;
                if (beat_error) begin
                    mode_next = FOLLOW;
                end
            end
        end

        // Drop the rest of a frame that the other stream's error cuts
        if (abort && mode_next == IN_FRAME) begin
            mode_next = FOLLOW;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q <= DISCARD;
            column_q <= '0;
            row_q <= '0;
            width_q <= 11'd16;
            last_column_q <= 1'b0;
            height_q <= 11'd1;
            known_q <= 1'b0;
            after_error_q <= 1'b0;
            cut_q <= 1'b0;
            ghost_q <= 1'b0;
            ghost_due_q <= 1'b0;
            ghost_last_q <= 1'b0;
            ghost_column_q <= '0;
            ghost_row_q <= '0;
        end else begin
            mode_q <= mode_next;
            column_q <= column_next;
            row_q <= row_next;

            ghost_q <= ghost_next;

            // Count the ghost frame from the misplaced tuser, or again after its end
            if (take && misplaced_start) begin
                ghost_column_q <= 10'd1;
                ghost_row_q <= '0;
            end else if (take && beat_ghost_end) begin
                ghost_column_q <= '0;
                ghost_row_q <= '0;
            end else if (take && ghost_q) begin
                if (ghost_last_column) begin
                    ghost_column_q <= '0;
                    ghost_row_q <= ghost_row_q + 11'd1;
                end else begin
                    ghost_column_q <= ghost_column_q + 10'd1;
                end
            end

            // Flag the last beat of the frame that a tuser in mid-frame may have started
            if (take) begin
                ghost_last_q <= ghost_step_last;
                ghost_due_q <= beat_ghost_end;
            end

            // Take the geometry of a frame that starts, entered or followed
            if (take_geometry) begin
                width_q <= start_width;
                height_q <= start_height;
            end
            last_column_q <= ({1'b0, column_next} + 11'd1) == {1'b0, width_next[10:1]};
            if (take && beat_start && enter) begin
                known_q <= 1'b1;
            end

            // Let a tuser right after a framing error start a frame, since the error may end it
            if (take) begin
                after_error_q <= beat_error & ~misplaced_start;
            end

            // Note a cut row whose own tlast may still come
            if (take && beat_start) begin
                cut_q <= hold_tlast_q;
            end else if (take && frame_missing) begin
                cut_q <= cut_q ? ~hold_tlast_q : hold_tlast_q;
            end else if (take && (mode_q == IN_FRAME || mode_q == FOLLOW || mode_q == COMPLETE)) begin
                cut_q <= ~realign & (row_last ? cut_row : cut_q);
            end
        end
    end

endmodule
