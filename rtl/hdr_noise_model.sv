// Piecewise-linear noise threshold

module hdr_noise_model #(
    parameter int NOISE_SEGMENTS = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         advance,
    input  logic                         in_valid,
    input  logic                         in_tuser,
    input  logic                         in_tlast,
    input  logic [47:0]                  in_dsum,
    input  logic [47:0]                  in_bsum,
    input  logic [39:0]                  in_long_norm,
    input  logic [39:0]                  in_short_norm,
    input  logic [23:0]                  in_long_raw,
    input  logic [NOISE_SEGMENTS*16-1:0] noise_x,
    input  logic [NOISE_SEGMENTS*16-1:0] noise_y,
    input  logic [NOISE_SEGMENTS*16-1:0] noise_s,
    output logic                         out_valid,
    output logic                         out_tuser,
    output logic                         out_tlast,
    output logic [47:0]                  out_dsum,
    output logic [47:0]                  out_threshold,
    output logic [39:0]                  out_long_norm,
    output logic [39:0]                  out_short_norm,
    output logic [23:0]                  out_long_raw,
    output logic                         busy
);

    localparam int INDEX_WIDTH = $clog2(NOISE_SEGMENTS);

    logic count_clk;
    logic select_clk;
    logic threshold_clk;

    logic        count_valid_q;
    logic        count_tuser_q;
    logic        count_tlast_q;
    logic [47:0] count_dsum_q;
    logic [39:0] count_long_norm_q;
    logic [39:0] count_short_norm_q;
    logic [23:0] count_long_raw_q;
    logic        select_valid_q;
    logic        select_tuser_q;
    logic        select_tlast_q;
    logic [47:0] select_dsum_q;
    logic [39:0] select_long_norm_q;
    logic [39:0] select_short_norm_q;
    logic [23:0] select_long_raw_q;

    logic [15:0] start_table [NOISE_SEGMENTS];
    logic [15:0] level_table [NOISE_SEGMENTS];
    logic [15:0] slope_table [NOISE_SEGMENTS];

    // Gate every stage on advance
    hdr_clock_gate u_clock_gate_count (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
    );

    hdr_clock_gate u_clock_gate_select (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (select_clk)
    );

    hdr_clock_gate u_clock_gate_threshold (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (threshold_clk)
    );

    // Unpack the segment tables, the first segment starts at zero
    for (genvar segment = 0; segment < NOISE_SEGMENTS; segment++) begin : gen_table
        if (segment == 0) begin : gen_first
            logic [15:0] unused_start;
            assign unused_start = noise_x[15:0];
            assign start_table[segment] = 16'd0;
        end else begin : gen_other
            assign start_table[segment] = noise_x[segment*16 +: 16];
        end
        assign level_table[segment] = noise_y[segment*16 +: 16];
        assign slope_table[segment] = noise_s[segment*16 +: 16];
    end

    // Valid bits
    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_valid_q <= 1'b0;
        end else begin
            count_valid_q <= in_valid;
        end
    end

    always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid_q <= 1'b0;
        end else begin
            select_valid_q <= count_valid_q;
        end
    end

    always_ff @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= select_valid_q;
        end
    end

    // Carry the item along
    always_ff @(posedge count_clk) begin
        count_tuser_q <= in_tuser;
        count_tlast_q <= in_tlast;
        count_dsum_q <= in_dsum;
        count_long_norm_q <= in_long_norm;
        count_short_norm_q <= in_short_norm;
        count_long_raw_q <= in_long_raw;
    end

    always_ff @(posedge select_clk) begin
        select_tuser_q <= count_tuser_q;
        select_tlast_q <= count_tlast_q;
        select_dsum_q <= count_dsum_q;
        select_long_norm_q <= count_long_norm_q;
        select_short_norm_q <= count_short_norm_q;
        select_long_raw_q <= count_long_raw_q;
    end

    always_ff @(posedge threshold_clk) begin
        out_tuser <= select_tuser_q;
        out_tlast <= select_tlast_q;
        out_dsum <= select_dsum_q;
        out_long_norm <= select_long_norm_q;
        out_short_norm <= select_short_norm_q;
        out_long_raw <= select_long_raw_q;
    end

    // Two pixel lanes
    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
        logic [15:0]             brightness;
        logic [7:0]              unused_brightness;
        logic [NOISE_SEGMENTS-1:1] above;
        logic [INDEX_WIDTH-1:0]  segment;
        logic [INDEX_WIDTH-1:0]  segment_q;
        logic [NOISE_SEGMENTS-1:0] reached_q;
        logic [15:0]             brightness_q;
        logic [15:0]             start;
        logic [15:0]             offset_q;
        logic [15:0]             level_q;
        logic [15:0]             slope_q;
        logic [28:0]             threshold;
        logic [3:0]              unused_fraction;

        assign {brightness, unused_brightness} = in_bsum[lane*24 +: 24];

        // Compare against every breakpoint
        for (genvar breakpoint = 1; breakpoint < NOISE_SEGMENTS; breakpoint++) begin : gen_breakpoint
            assign above[breakpoint] = start_table[breakpoint] <= brightness;
        end

        // Count the breakpoints at or below the brightness
        always_comb begin
            segment = '0;
            for (int breakpoint = 1; breakpoint < NOISE_SEGMENTS; breakpoint++) begin
                segment = segment + INDEX_WIDTH'(above[breakpoint]);
            end
        end

        // Keep which starts the brightness has reached, the first one always
        always_ff @(posedge count_clk) begin
            segment_q <= segment;
            brightness_q <= brightness;
            reached_q <= {above, 1'b1};
        end

        // Select the segment and its offset from the start
        assign start = start_table[segment_q];

        // Zero the slope, not the offset, when the selected start lies above the brightness.
        // The offset then wraps, but its product is zero as before, and no clamp follows the subtract.
        always_ff @(posedge select_clk) begin
            offset_q <= brightness_q - start;
            level_q <= level_table[segment_q];
            slope_q <= reached_q[segment_q] ? slope_table[segment_q] : 16'd0;
        end

        // Add the level above the four dropped bits so that it joins the multiplier's adder tree
        assign {threshold, unused_fraction} = offset_q * slope_q + 33'({level_q, 12'd0});

        // Saturate to 24 bits
        always_ff @(posedge threshold_clk) begin
            out_threshold[lane*24 +: 24] <= threshold[28:24] != 5'd0 ? 24'hFFFFFF : threshold[23:0];
        end
    end

    assign busy = count_valid_q | select_valid_q | out_valid;

endmodule
