// Reset X-propagation testbench

`timescale 1ns/1ps

module reset_xprop_sim;

    localparam realtime CLK_PERIOD = 10.0;
    localparam realtime PCLK_PERIOD = 20.0;
    localparam int      CONTROLS = 15;
    localparam int      TVALID = 2;
    localparam int      AFTER_CYCLES = 60;

    // Upstream blocks leave their own reset and drive their valid and select low at this time
    localparam realtime INPUTS_IDLE = 9.0;
    localparam realtime RST_N_RELEASE = 120.3;
    localparam realtime PRESETN_RELEASE = 151.7;
    localparam realtime RESET_SETTLED = 40.0;
    localparam realtime CHECK_START = PRESETN_RELEASE + 5 * PCLK_PERIOD;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic [23:0] lexp_tdata = 'x;
    logic        lexp_tuser = 1'bx;
    logic        lexp_tlast = 1'bx;
    logic        lexp_tvalid = 1'bx;
    logic [23:0] sexp_tdata = 'x;
    logic        sexp_tuser = 1'bx;
    logic        sexp_tlast = 1'bx;
    logic        sexp_tvalid = 1'bx;
    logic        hdr_tready = 1'bx;
    logic [11:0] apb_paddr = 'x;
    logic        apb_psel = 1'bx;
    logic        apb_penable = 1'bx;
    logic        apb_pwrite = 1'bx;
    logic [31:0] apb_pwdata = 'x;
    logic [7:0]  scan_in = 'x;

    wire         lexp_tready;
    wire         sexp_tready;
    wire  [39:0] hdr_tdata;
    wire         hdr_tuser;
    wire         hdr_tlast;
    wire         hdr_tvalid;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [7:0]  scan_out;

    gila_hdr dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .lexp_tdata (lexp_tdata),
        .lexp_tuser (lexp_tuser),
        .lexp_tlast (lexp_tlast),
        .lexp_tvalid(lexp_tvalid),
        .lexp_tready(lexp_tready),
        .sexp_tdata (sexp_tdata),
        .sexp_tuser (sexp_tuser),
        .sexp_tlast (sexp_tlast),
        .sexp_tvalid(sexp_tvalid),
        .sexp_tready(sexp_tready),
        .hdr_tdata  (hdr_tdata),
        .hdr_tuser  (hdr_tuser),
        .hdr_tlast  (hdr_tlast),
        .hdr_tvalid (hdr_tvalid),
        .hdr_tready (hdr_tready),
        .apb_paddr  (apb_paddr),
        .apb_psel   (apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite (apb_pwrite),
        .apb_pwdata (apb_pwdata),
        .apb_prdata (apb_prdata),
        .apb_pready (apb_pready),
        .apb_pslverr(apb_pslverr),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Keep this order in step with CONTROLS of the driver script
    wire [CONTROLS-1:0] controls = {scan_out[7], scan_out[6], scan_out[5], scan_out[4], scan_out[3],
                                    scan_out[2], scan_out[1], scan_out[0], apb_pslverr, apb_pready,
                                    hdr_tlast, hdr_tuser, hdr_tvalid, sexp_tready, lexp_tready};

    int      samples [CONTROLS];
    int      unknown [CONTROLS];
    int      wrong [CONTROLS];
    realtime first_bad [CONTROLS];
    int      reset_samples;
    int      reset_wrong;
    bit      checking;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(PCLK_PERIOD / 2) pclk = ~pclk;

    // Check the control outputs at every falling edge of either clock
    // hdr_tvalid must also stay low, because no beat enters.
    task automatic check_after_reset();
        for (int index = 0; index < CONTROLS; index++) begin
            samples[index]++;
            if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
                unknown[index]++;
                if (first_bad[index] == 0) first_bad[index] = $realtime;
            end else if (index == TVALID && controls[index] !== 1'b0) begin
                wrong[index]++;
                if (first_bad[index] == 0) first_bad[index] = $realtime;
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) check_after_reset();
        if ($realtime > RESET_SETTLED && !rst_n) begin
            reset_samples++;
            if ({lexp_tready, sexp_tready, hdr_tvalid} !== 3'b000) begin
                reset_wrong++;
                $display("reset at %0.3f ns: lexp_tready %b sexp_tready %b hdr_tvalid %b while rst_n is low",
                         $realtime, lexp_tready, sexp_tready, hdr_tvalid);
            end
        end
    end

    always @(negedge pclk) begin
        if (checking) check_after_reset();
        if ($realtime > RESET_SETTLED && !presetn) begin
            reset_samples++;
            if (apb_pready !== 1'b0) begin
                reset_wrong++;
                $display("reset at %0.3f ns: apb_pready %b while presetn is low", $realtime, apb_pready);
            end
        end
    end

    function automatic int unknown_bits(logic [39:0] value, int width);
        int count = 0;
        for (int bit_index = 0; bit_index < width; bit_index++)
            count += (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1);
        return count;
    endfunction

    initial begin
        #1;
        $display("progress at 1 ns: %0d of 40 hdr_tdata bits and %0d of %0d control outputs unknown",
                 unknown_bits(hdr_tdata, 40), unknown_bits({25'd0, controls}, CONTROLS), CONTROLS);

        // Idle the stream and bus controls, leaving data unknown
        #(INPUTS_IDLE - 1);
        lexp_tvalid = 1'b0;
        sexp_tvalid = 1'b0;
        apb_psel = 1'b0;
        hdr_tready = 1'b1;

        #(RST_N_RELEASE - INPUTS_IDLE);
        rst_n = 1'b1;
        $display("progress rst_n released at %0.1f ns", $realtime);
        #(PRESETN_RELEASE - RST_N_RELEASE);
        presetn = 1'b1;
        $display("progress presetn released at %0.1f ns", $realtime);

        #(CHECK_START - PRESETN_RELEASE);
        $display("progress checking from %0.1f ns for %0d clk cycles", $realtime, AFTER_CYCLES);
        checking = 1'b1;
        repeat (AFTER_CYCLES) @(posedge clk);
        checking = 1'b0;

        $display("during_reset %0d %0d", reset_samples, reset_wrong);
        for (int index = 0; index < CONTROLS; index++)
            $display("output %0d %0d %0d %0d %0.3f %b", index, samples[index], unknown[index],
                     wrong[index], first_bad[index], controls[index]);
        $display("data hdr_tdata %0d apb_prdata %0d", unknown_bits(hdr_tdata, 40),
                 unknown_bits({8'd0, apb_prdata}, 32));
        $display("done");
        $finish;
    end

endmodule
