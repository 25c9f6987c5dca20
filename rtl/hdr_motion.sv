// Motion window sums

module hdr_motion (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         in_valid,
    input  logic         in_pad,
    input  logic         in_tuser,
    input  logic [2:0]   in_row_ok,
    input  logic [119:0] in_long_norm,
    input  logic [119:0] in_short_norm,
    input  logic [23:0]  in_long_raw,
    output logic         out_valid,
    output logic         out_tuser,
    output logic         out_tlast,
    output logic [47:0]  out_dsum,
    output logic [47:0]  out_bsum,
    output logic [39:0]  out_long_norm,
    output logic [39:0]  out_short_norm,
    output logic [23:0]  out_long_raw,
    output logic         busy
);

    logic difference_clk;
    logic window_clk;
    logic sum_clk;
    logic window_shift;

    logic        difference_valid_q;
    logic        difference_pad_q;
    logic        difference_tuser_q;
    logic [39:0] difference_long_norm_q;
    logic [39:0] difference_short_norm_q;
    logic [23:0] difference_long_raw_q;
    logic [19:0] difference_q [3][2];
    logic [19:0] brightness_q [3][2];

    logic [21:0] column_difference [2];
    logic [21:0] column_brightness [2];

    logic        window_fresh_q;
    logic        right_pad_q;
    logic        right_tuser_q;
    logic [39:0] right_long_norm_q;
    logic [39:0] right_short_norm_q;
    logic [23:0] right_long_raw_q;
    logic [21:0] right_difference_q [2];
    logic [21:0] right_brightness_q [2];
    logic        centre_pad_q;
    logic        centre_tuser_q;
    logic [39:0] centre_long_norm_q;
    logic [39:0] centre_short_norm_q;
    logic [23:0] centre_long_raw_q;
    logic [22:0] centre_pair_difference_q;
    logic [22:0] centre_pair_brightness_q;
    logic [21:0] centre_odd_difference_q;
    logic [21:0] centre_odd_brightness_q;
    logic [23:0] partial_difference_q [2];
    logic [23:0] partial_brightness_q [2];

    logic [22:0] right_pair_difference;
    logic [22:0] right_pair_brightness;
    logic [23:0] window_difference [2];
    logic [23:0] window_brightness [2];

    // Gate the stages on advance, the window also on a valid item
    assign window_shift = advance & difference_valid_q;

    hdr_clock_gate u_clock_gate_difference (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (difference_clk)
    );

    hdr_clock_gate u_clock_gate_window (
        .clk        (clk),
        .enable     (window_shift),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
    );

    hdr_clock_gate u_clock_gate_sum (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (sum_clk)
    );

    // Difference stage
    always_ff @(posedge difference_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid_q <= 1'b0;
        end else begin
            difference_valid_q <= in_valid;
        end
    end

    always_ff @(posedge difference_clk) begin
        difference_pad_q <= in_pad;
        difference_tuser_q <= in_tuser;
        difference_long_norm_q <= in_long_norm[39:0];
        difference_short_norm_q <= in_short_norm[39:0];
        difference_long_raw_q <= in_long_raw;
    end

    for (genvar row = 0; row < 3; row++) begin : gen_row
        logic row_used;

        // Zero rows outside the frame and every padding column
        assign row_used = in_row_ok[row] & ~in_pad;

        for (genvar pixel = 0; pixel < 2; pixel++) begin : gen_pixel
            logic [19:0] long_norm;
            logic [19:0] short_norm;

            assign long_norm = in_long_norm[(row*2+pixel)*20 +: 20];
            assign short_norm = in_short_norm[(row*2+pixel)*20 +: 20];

            always_ff @(posedge difference_clk) begin
                if (!row_used) begin
                    difference_q[row][pixel] <= 20'd0;
                end else if (long_norm > short_norm) begin
                    difference_q[row][pixel] <= long_norm - short_norm;
                end else begin
                    difference_q[row][pixel] <= short_norm - long_norm;
                end
                brightness_q[row][pixel] <= row_used ? short_norm : 20'd0;
            end
        end
    end

    // Column sums over three rows
    for (genvar pixel = 0; pixel < 2; pixel++) begin : gen_column
        assign column_difference[pixel] = 22'(difference_q[0][pixel])
                                        + 22'(difference_q[1][pixel])
                                        + 22'(difference_q[2][pixel]);
        assign column_brightness[pixel] = 22'(brightness_q[0][pixel])
                                        + 22'(brightness_q[1][pixel])
                                        + 22'(brightness_q[2][pixel]);
    end

    // Window flags, empty slots count as padding
    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            right_pad_q <= 1'b1;
            centre_pad_q <= 1'b1;
        end else begin
            right_pad_q <= difference_pad_q;
            centre_pad_q <= right_pad_q;
        end
    end

    // Pair the columns of the right slot
    assign right_pair_difference = 23'(right_difference_q[0]) + 23'(right_difference_q[1]);
    assign right_pair_brightness = 23'(right_brightness_q[0]) + 23'(right_brightness_q[1]);

    // Shift the window by one item
    always_ff @(posedge window_clk) begin
        right_tuser_q <= difference_tuser_q;
        right_long_norm_q <= difference_long_norm_q;
        right_short_norm_q <= difference_short_norm_q;
        right_long_raw_q <= difference_long_raw_q;
        right_difference_q <= column_difference;
        right_brightness_q <= column_brightness;
        centre_tuser_q <= right_tuser_q;
        centre_long_norm_q <= right_long_norm_q;
        centre_short_norm_q <= right_short_norm_q;
        centre_long_raw_q <= right_long_raw_q;
    end

    // Keep what the left slot will add. A padding item is zeroed here, because the slots hold
    // stale data after reset, and a mask in front of the sum stage's adders would cost its timing.
    always_ff @(posedge window_clk) begin
        centre_pair_difference_q <= right_pad_q ? 23'd0 : right_pair_difference;
        centre_pair_brightness_q <= right_pad_q ? 23'd0 : right_pair_brightness;
        centre_odd_difference_q <= right_pad_q ? 22'd0 : right_difference_q[1];
        centre_odd_brightness_q <= right_pad_q ? 22'd0 : right_brightness_q[1];
    end

    // Check that a padding item adds nothing and that a pair sum never wraps below its odd column
    assert property (@(posedge clk) disable iff (!rst_n)
        window_shift && right_pad_q |=> centre_pair_difference_q == '0 && centre_pair_brightness_q == '0
                                        && centre_odd_difference_q == '0 && centre_odd_brightness_q == '0)
    else $error("motion window kept the sums of a padding item");

    assert property (@(posedge clk) disable iff (!rst_n)
        !centre_pad_q |-> centre_pair_difference_q >= 23'(centre_odd_difference_q)
                          && centre_pair_brightness_q >= 23'(centre_odd_brightness_q))
    else $error("motion window pair sum below its odd column");

    // Sum the next left and centre slots, columns 2b-2 to 2b+1 and 2b-1 to 2b+1
    always_ff @(posedge window_clk) begin
        partial_difference_q[0] <= 24'(centre_pair_difference_q)
                                 + 24'(right_difference_q[0])
                                 + 24'(right_difference_q[1]);
        partial_difference_q[1] <= 24'(centre_odd_difference_q)
                                 + 24'(right_difference_q[0])
                                 + 24'(right_difference_q[1]);
        partial_brightness_q[0] <= 24'(centre_pair_brightness_q)
                                 + 24'(right_brightness_q[0])
                                 + 24'(right_brightness_q[1]);
        partial_brightness_q[1] <= 24'(centre_odd_brightness_q)
                                 + 24'(right_brightness_q[0])
                                 + 24'(right_brightness_q[1]);
    end

    // Note a shift so that the sum stage sees a new centre
    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_fresh_q <= 1'b0;
        end else begin
            window_fresh_q <= difference_valid_q;
        end
    end

    // Add the right slot, columns 2b-2 to 2b+2 and 2b-1 to 2b+3
    assign window_difference[0] = partial_difference_q[0] + 24'(right_difference_q[0]);
    assign window_difference[1] = partial_difference_q[1]
                                + 24'(right_difference_q[0])
                                + 24'(right_difference_q[1]);
    assign window_brightness[0] = partial_brightness_q[0] + 24'(right_brightness_q[0]);
    assign window_brightness[1] = partial_brightness_q[1]
                                + 24'(right_brightness_q[0])
                                + 24'(right_brightness_q[1]);

    // Sum stage, no output for a padding centre
    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= window_fresh_q & ~centre_pad_q;
        end
    end

    always_ff @(posedge sum_clk) begin
        out_tuser <= centre_tuser_q;
        out_tlast <= right_pad_q;
        out_dsum <= {window_difference[1], window_difference[0]};
        out_bsum <= {window_brightness[1], window_brightness[0]};
        out_long_norm <= centre_long_norm_q;
        out_short_norm <= centre_short_norm_q;
        out_long_raw <= centre_long_raw_q;
    end

    // A beat in the right slot still waits for its neighbour
    assign busy = difference_valid_q | ~right_pad_q | (window_fresh_q & ~centre_pad_q) | out_valid;

endmodule
