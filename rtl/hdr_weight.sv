// Motion and saturation weight ramps

module hdr_weight (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance,
    input  logic        in_valid,
    input  logic        in_tuser,
    input  logic        in_tlast,
    input  logic [47:0] in_dsum,
    input  logic [47:0] in_threshold,
    input  logic [39:0] in_long_norm,
    input  logic [39:0] in_short_norm,
    input  logic [23:0] in_long_raw,
    input  logic        frame_loaded,
    input  logic [11:0] sat_knee,
    input  logic [15:0] sat_gain,
    input  logic [15:0] motion_gain,
    output logic        out_valid,
    output logic        out_tuser,
    output logic        out_tlast,
    output logic [17:0] out_weight,
    output logic [39:0] out_long_norm,
    output logic [39:0] out_short_norm,
    output logic        busy
);

    localparam logic [11:0] DEFAULT_SAT_KNEE    = 12'd3584;
    localparam logic [15:0] DEFAULT_SAT_GAIN    = 16'h0080;
    localparam logic [15:0] DEFAULT_MOTION_GAIN = 16'h0100;

    logic params_clk;
    logic excess_clk;
    logic product_clk;
    logic weight_clk;

    logic [11:0] sat_knee_q;
    logic [15:0] sat_gain_q;
    logic [15:0] motion_gain_q;

    logic        excess_valid_q;
    logic        excess_tuser_q;
    logic        excess_tlast_q;
    logic [39:0] excess_long_norm_q;
    logic [39:0] excess_short_norm_q;
    logic        product_valid_q;
    logic        product_tuser_q;
    logic        product_tlast_q;
    logic [39:0] product_long_norm_q;
    logic [39:0] product_short_norm_q;

    // Copy the frame parameters one cycle after the frame set loads, well before a new frame's
    // first item can arrive behind the drained pipeline
    hdr_clock_gate u_clock_gate_params (
        .clk        (clk),
        .enable     (frame_loaded),
        .test_enable(scan_en),
        .gated_clk  (params_clk)
    );

    // Reset to the frame set's defaults
    always_ff @(posedge params_clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_knee_q    <= DEFAULT_SAT_KNEE;
            sat_gain_q    <= DEFAULT_SAT_GAIN;
            motion_gain_q <= DEFAULT_MOTION_GAIN;
        end else begin
            sat_knee_q    <= sat_knee;
            sat_gain_q    <= sat_gain;
            motion_gain_q <= motion_gain;
        end
    end

    // Check the copy against the frame set outside the cycle after a load
    assert property (@(posedge clk) disable iff (!rst_n)
        !frame_loaded |-> {sat_knee_q, sat_gain_q, motion_gain_q} == {sat_knee, sat_gain, motion_gain})
    else $error("weight parameter copy differs from the frame set");

    // Gate every stage on advance
    hdr_clock_gate u_clock_gate_excess (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (excess_clk)
    );

    hdr_clock_gate u_clock_gate_product (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (product_clk)
    );

    hdr_clock_gate u_clock_gate_weight (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (weight_clk)
    );

    // Valid bits
    always_ff @(posedge excess_clk or negedge rst_n) begin
        if (!rst_n) begin
            excess_valid_q <= 1'b0;
        end else begin
            excess_valid_q <= in_valid;
        end
    end

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid_q <= 1'b0;
        end else begin
            product_valid_q <= excess_valid_q;
        end
    end

    always_ff @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= product_valid_q;
        end
    end

    // Carry the item along
    always_ff @(posedge excess_clk) begin
        excess_tuser_q <= in_tuser;
        excess_tlast_q <= in_tlast;
        excess_long_norm_q <= in_long_norm;
        excess_short_norm_q <= in_short_norm;
    end

    always_ff @(posedge product_clk) begin
        product_tuser_q <= excess_tuser_q;
        product_tlast_q <= excess_tlast_q;
        product_long_norm_q <= excess_long_norm_q;
        product_short_norm_q <= excess_short_norm_q;
    end

    always_ff @(posedge weight_clk) begin
        out_tuser <= product_tuser_q;
        out_tlast <= product_tlast_q;
        out_long_norm <= product_long_norm_q;
        out_short_norm <= product_short_norm_q;
    end

    // Two pixel lanes
    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
        logic [23:0] dsum;
        logic [23:0] threshold;
        logic [11:0] long_raw;
        logic [19:0] motion_difference;
        logic [3:0]  unused_difference_fraction;
        logic [15:0] motion_excess_q;
        logic [11:0] sat_excess_q;
        logic [23:0] motion_product;
        logic [7:0]  unused_motion_fraction;
        logic [19:0] sat_product;
        logic [7:0]  unused_sat_fraction;
        logic [23:0] motion_product_q;
        logic [19:0] sat_product_q;
        logic [8:0]  motion_weight;
        logic [8:0]  sat_weight;

        assign dsum = in_dsum[lane*24 +: 24];
        assign threshold = in_threshold[lane*24 +: 24];
        assign long_raw = in_long_raw[lane*12 +: 12];

        // Excess over the threshold in 1/16 units, and over the knee
        assign {motion_difference, unused_difference_fraction} = dsum - threshold;

        always_ff @(posedge excess_clk) begin
            if (dsum <= threshold) begin
                motion_excess_q <= 16'd0;
            end else if (motion_difference[19:16] != 4'd0) begin
                motion_excess_q <= 16'hFFFF;
            end else begin
                motion_excess_q <= motion_difference[15:0];
            end
            sat_excess_q <= long_raw > sat_knee_q ? long_raw - sat_knee_q : 12'd0;
        end

        // Apply the gains
        assign {motion_product, unused_motion_fraction} = motion_excess_q * motion_gain_q;
        assign {sat_product, unused_sat_fraction} = sat_excess_q * sat_gain_q;

        always_ff @(posedge product_clk) begin
            motion_product_q <= motion_product;
            sat_product_q <= sat_product;
        end

        // Clamp both ramps to 256 and take the larger
        assign motion_weight = motion_product_q[23:8] != 16'd0 ? 9'd256 : {1'b0, motion_product_q[7:0]};
        assign sat_weight = sat_product_q[19:8] != 12'd0 ? 9'd256 : {1'b0, sat_product_q[7:0]};

        always_ff @(posedge weight_clk) begin
            out_weight[lane*9 +: 9] <= motion_weight > sat_weight ? motion_weight : sat_weight;
        end
    end

    assign busy = excess_valid_q | product_valid_q | out_valid;

endmodule
