// Exposure normalizers

module hdr_normalize (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         in_valid,
    input  logic         in_pad,
    input  logic         in_tuser,
    input  logic [2:0]   in_row_ok,
    input  logic [71:0]  in_long_raw,
    input  logic [71:0]  in_short_raw,
    input  logic         frame_loaded,
    input  logic [11:0]  black_long,
    input  logic [11:0]  black_short,
    input  logic [15:0]  ratio,
    output logic         out_valid,
    output logic         out_pad,
    output logic         out_tuser,
    output logic [2:0]   out_row_ok,
    output logic [119:0] out_long_norm,
    output logic [119:0] out_short_norm,
    output logic [23:0]  out_long_raw,
    output logic         busy
);

    localparam logic [15:0] DEFAULT_RATIO = 16'h0800;

    logic params_clk;
    logic offset_clk;
    logic scale_clk;

    logic [11:0] black_long_q;
    logic [11:0] black_short_q;
    logic [15:0] ratio_q;

    logic        offset_valid_q;
    logic        offset_pad_q;
    logic        offset_tuser_q;
    logic [2:0]  offset_row_ok_q;
    logic [23:0] offset_long_raw_q;

    // Copy the frame parameters next to the datapath one cycle after the frame set loads. This is
    // safe because the pipeline is drained before a frame token, and the token's item passes four
    // issue stages before it reaches this unit.
    hdr_clock_gate u_clock_gate_params (
        .clk        (clk),
        .enable     (frame_loaded),
        .test_enable(scan_en),
        .gated_clk  (params_clk)
    );

    // Reset to the frame set's defaults
    always_ff @(posedge params_clk or negedge rst_n) begin
        if (!rst_n) begin
            black_long_q  <= '0;
            black_short_q <= '0;
            ratio_q       <= DEFAULT_RATIO;
        end else begin
            black_long_q  <= black_long;
            black_short_q <= black_short;
            ratio_q       <= ratio;
        end
    end

    // Check the copy against the frame set outside the cycle after a load
    assert property (@(posedge clk) disable iff (!rst_n)
        !frame_loaded |-> {black_long_q, black_short_q, ratio_q} == {black_long, black_short, ratio})
    else $error("normalizer parameter copy differs from the frame set");

    // Gate both stages on advance
    hdr_clock_gate u_clock_gate_offset (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (offset_clk)
    );

    hdr_clock_gate u_clock_gate_scale (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (scale_clk)
    );

    // Offset stage control
    always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_valid_q <= 1'b0;
        end else begin
            offset_valid_q <= in_valid;
        end
    end

    always_ff @(posedge offset_clk) begin
        offset_pad_q <= in_pad;
        offset_tuser_q <= in_tuser;
        offset_row_ok_q <= in_row_ok;
        offset_long_raw_q <= in_long_raw[23:0];
    end

    // Scale stage control
    always_ff @(posedge scale_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= offset_valid_q;
        end
    end

    always_ff @(posedge scale_clk) begin
        out_pad <= offset_pad_q;
        out_tuser <= offset_tuser_q;
        out_row_ok <= offset_row_ok_q;
        out_long_raw <= offset_long_raw_q;
    end

    // Per pixel datapath, three rows by two columns
    for (genvar pixel = 0; pixel < 6; pixel++) begin : gen_pixel
        logic [11:0] long_raw;
        logic [11:0] short_raw;
        logic [11:0] long_offset_q;
        logic [11:0] short_offset_q;
        logic [11:0] long_level_q;
        logic [20:0] short_rounded;
        logic [6:0]  unused_fraction;
        logic [19:0] short_norm_q;

        assign long_raw = in_long_raw[pixel*12 +: 12];
        assign short_raw = in_short_raw[pixel*12 +: 12];

        // Remove the black levels, clamping at zero
        always_ff @(posedge offset_clk) begin
            long_offset_q <= long_raw > black_long_q ? long_raw - black_long_q : 12'd0;
            short_offset_q <= short_raw > black_short_q ? short_raw - black_short_q : 12'd0;
        end

        // Scale the short pixel by the ratio and round half up
        assign {short_rounded, unused_fraction} = short_offset_q * ratio_q + 28'd64;

        // Saturate to U16.4
        always_ff @(posedge scale_clk) begin
            long_level_q <= long_offset_q;
            short_norm_q <= short_rounded[20] ? 20'hFFFFF : short_rounded[19:0];
        end

        assign out_long_norm[pixel*20 +: 20] = {4'd0, long_level_q, 4'd0};
        assign out_short_norm[pixel*20 +: 20] = short_norm_q;
    end

    assign busy = offset_valid_q | out_valid;

endmodule
