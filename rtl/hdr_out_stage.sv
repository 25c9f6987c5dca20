// Output register, skid entry and advance

module hdr_out_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_tuser,
    input  logic        in_tlast,
    input  logic [39:0] in_pixel,
    input  logic        hdr_tready,
    output logic        hdr_tvalid,
    output logic        hdr_tuser,
    output logic        hdr_tlast,
    output logic [39:0] hdr_tdata,
    output logic        advance_east,
    output logic        advance_channel,
    output logic        advance_banks,
    output logic        advance_west
);

    logic        out_valid_q;
    logic [39:0] out_q;
    logic [1:0]  out_flags_q;
    logic        skid_valid_q;
    logic [41:0] skid_q;
    logic        arrive;
    logic        out_free;
    logic        out_load;
    logic        skid_load;
    logic        skid_valid_next;
    logic        out_clk;
    logic        skid_clk;
    logic [3:0]  advance_copy_q;

    // A result arrives on advance; the output register frees when empty or taken
    assign arrive = advance_copy_q[0] & in_valid;
    assign out_free = ~out_valid_q | hdr_tready;
    assign out_load = out_free & (skid_valid_q | arrive);
    assign skid_load = ~out_free & ~skid_valid_q & arrive;
    assign skid_valid_next = skid_valid_q ? ~out_free : skid_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid_q <= skid_valid_q | arrive;
            end
            skid_valid_q <= skid_valid_next;
        end
    end

    // Keep one advance register for each region of its loads, so that each copy drives only
    // its region. The copies share their next state, and keep stops synthesis from merging them.
    // Each resets high with the skid entry empty, so every gated pipeline clock runs during reset.
    for (genvar region = 0; region < 4; region++) begin : gen_advance
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                advance_copy_q[region] <= 1'b1;
            end else begin
                advance_copy_q[region] <= ~skid_valid_next;
            end
        end
    end

    // Hand out the copies, east to west
    assign advance_east    = advance_copy_q[0];
    assign advance_channel = advance_copy_q[1];
    assign advance_banks   = advance_copy_q[2];
    assign advance_west    = advance_copy_q[3];

    // Load the output register from the skid entry first
    hdr_clock_gate u_clock_gate_out (
        .clk        (clk),
        .enable     (out_load),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_q <= skid_valid_q ? skid_q[39:0] : in_pixel;
    end

    // Reset tuser and tlast so that no control output is unknown while tvalid is low
    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_flags_q <= 2'b00;
        end else begin
            out_flags_q <= skid_valid_q ? skid_q[41:40] : {in_tuser, in_tlast};
        end
    end

    hdr_clock_gate u_clock_gate_skid (
        .clk        (clk),
        .enable     (skid_load),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_q <= {in_tuser, in_tlast, in_pixel};
    end

    assign hdr_tvalid = out_valid_q;
    assign hdr_tuser = out_flags_q[1];
    assign hdr_tlast = out_flags_q[0];
    assign hdr_tdata = out_q;

endmodule
