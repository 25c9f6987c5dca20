// Exposure blend

module hdr_blend (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance,
    input  logic        in_valid,
    input  logic        in_tuser,
    input  logic        in_tlast,
    input  logic [17:0] in_weight,
    input  logic [39:0] in_long_norm,
    input  logic [39:0] in_short_norm,
    output logic        out_valid,
    output logic        out_tuser,
    output logic        out_tlast,
    output logic [39:0] out_pixel,
    output logic        busy
);

    logic contrast_clk;
    logic mix_clk;

    logic contrast_valid_q;
    logic contrast_tuser_q;
    logic contrast_tlast_q;

    // Gate both stages on advance
    hdr_clock_gate u_clock_gate_contrast (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (contrast_clk)
    );

    hdr_clock_gate u_clock_gate_mix (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (mix_clk)
    );

    // Valid bits
    always_ff @(posedge contrast_clk or negedge rst_n) begin
        if (!rst_n) begin
            contrast_valid_q <= 1'b0;
        end else begin
            contrast_valid_q <= in_valid;
        end
    end

    always_ff @(posedge mix_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= contrast_valid_q;
        end
    end

    // Carry the framing flags
    always_ff @(posedge contrast_clk) begin
        contrast_tuser_q <= in_tuser;
        contrast_tlast_q <= in_tlast;
    end

    always_ff @(posedge mix_clk) begin
        out_tuser <= contrast_tuser_q;
        out_tlast <= contrast_tlast_q;
    end

    // Two pixel lanes
    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
        logic [19:0]        long_norm;
        logic [19:0]        short_norm;
        logic [8:0]         weight_q;
        logic [19:0]        long_norm_q;
        logic signed [20:0] contrast_q;
        logic signed [30:0] mix;
        logic [2:0]         unused_sign;
        logic [7:0]         unused_fraction;
        logic [19:0]        pixel;

        assign long_norm = in_long_norm[lane*20 +: 20];
        assign short_norm = in_short_norm[lane*20 +: 20];

        // Signed difference of the exposures
        always_ff @(posedge contrast_clk) begin
            weight_q <= in_weight[lane*9 +: 9];
            long_norm_q <= long_norm;
            contrast_q <= $signed({1'b0, short_norm}) - $signed({1'b0, long_norm});
        end

        // Form 256*Ln + 128 + W*(Sn - Ln), equal to the two-product blend but with one multiplier
        assign mix = 31'($signed({1'b0, long_norm_q, 8'h80})) + $signed({1'b0, weight_q}) * contrast_q;
        assign {unused_sign, pixel, unused_fraction} = mix;

        always_ff @(posedge mix_clk) begin
            out_pixel[lane*20 +: 20] <= pixel;
        end
    end

    assign busy = contrast_valid_q | out_valid;

endmodule
