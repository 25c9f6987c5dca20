// Short-exposure row history

module hdr_short_history (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance,
    input  logic        issue_beat,
    input  logic        issue_pad,
    input  logic        issue_full_row,
    input  logic        issue_row_last,
    input  logic [9:0]  issue_column,
    input  logic [1:0]  issue_row_mod3,
    input  logic        issue_row_ge1,
    input  logic        issue_row_ge2,
    input  logic [23:0] issue_data,
    input  logic        mux_load,
    input  logic        mux_quad_odd,
    input  logic        mux_half,
    output logic [47:0] short_prev
);

    logic [23:0] even_q;
    logic [23:0] odd_q;
    logic        even_clk;
    logic        odd_clk;
    logic [8:0]  quad_next;
    logic [8:0]  quad_this;
    logic [8:0]  quad_done;
    logic [1:0]  row_prev1;
    logic [1:0]  row_prev2;
    logic [1:0]  bank_read;
    logic [1:0]  bank_role;
    logic [1:0]  bank_write;
    logic [9:0]  read_address [2];
    logic [9:0]  write_address;
    logic        read_prev1;
    logic        read_prev2;
    logic        write_row;
    logic [9:0]  prev1_address;
    logic        prev1_bank;
    logic [47:0] capture [2][2];
    logic [47:0] prev_q;
    logic        mux_clk;

    // Hold the two beats of the current quad for its write
    hdr_clock_gate u_clock_gate_even (
        .clk        (clk),
        .enable     (issue_beat & ~issue_column[0]),
        .test_enable(scan_en),
        .gated_clk  (even_clk)
    );

    hdr_clock_gate u_clock_gate_odd (
        .clk        (clk),
        .enable     (issue_beat & issue_column[0]),
        .test_enable(scan_en),
        .gated_clk  (odd_clk)
    );

    always_ff @(posedge even_clk) begin
        even_q <= issue_data;
    end

    always_ff @(posedge odd_clk) begin
        odd_q <= issue_data;
    end

    // Decode the access slots of the issued item
    assign quad_next = issue_column[9:1] + 9'd1;
    assign quad_this = issue_column[9:1];
    assign quad_done = issue_column[9:1] - 9'd1;
    assign row_prev1 = (issue_row_mod3 == 2'd0) ? 2'd2 : issue_row_mod3 - 2'd1;
    assign row_prev2 = (issue_row_mod3 == 2'd2) ? 2'd0 : issue_row_mod3 + 2'd1;

    // Odd beat 2q-1 reads row n-1 quad q, the padding item reads quad 0 of its own row
    assign read_prev1 = (issue_beat & issue_column[0] & ~issue_row_last & issue_row_ge1)
                      | (issue_pad & issue_full_row);
    assign prev1_address = issue_pad ? {issue_row_mod3, 8'd0} : {row_prev1, quad_next[8:1]};
    assign prev1_bank = issue_pad ? 1'b0 : quad_next[0];

    // Even beat 2q reads row n-2 quad q
    assign read_prev2 = issue_beat & ~issue_column[0] & issue_row_ge2;

    // Item 2q+2 writes row n quad q
    assign write_row = (issue_beat & ~issue_column[0] & (issue_column != 10'd0))
                     | (issue_pad & issue_full_row);
    assign write_address = {issue_row_mod3, quad_done[8:1]};

    always_comb begin
        bank_read = '0;
        bank_role = '0;
        bank_write = '0;
        read_address[0] = '0;
        read_address[1] = '0;
        if (read_prev1) begin
            bank_read[prev1_bank] = 1'b1;
            read_address[prev1_bank] = prev1_address;
        end
        if (read_prev2) begin
            bank_read[quad_this[0]] = 1'b1;
            bank_role[quad_this[0]] = 1'b1;
            read_address[quad_this[0]] = {row_prev2, quad_this[8:1]};
        end
        if (write_row) begin
            bank_write[quad_done[0]] = 1'b1;
        end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
        // Bits 63:48 are written as zero and never read back
        // verilator lint_off UNUSEDSIGNAL
        logic [63:0] read_data;
        // verilator lint_on UNUSEDSIGNAL

        hdr_sram_1024x64 u_sram (
            .clk       (clk),
            .enable    (bank_read[bank] | bank_write[bank]),
            .write     (bank_write[bank]),
            .address   (bank_write[bank] ? write_address : read_address[bank]),
            .write_data({16'h0000, odd_q, even_q}),
            .read_data (read_data)
        );

        // Capture each read in the register of its row at the next advance
        for (genvar role = 0; role < 2; role++) begin : gen_role
            logic        capture_clk;
            logic        read_role;
            logic [47:0] capture_q;
            logic        pending_q;

            assign read_role = bank_read[bank] & (bank_role[bank] == 1'(role));

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pending_q <= 1'b0;
                end else if (read_role) begin
                    pending_q <= 1'b1;
                end else if (advance) begin
                    pending_q <= 1'b0;
                end
            end

            hdr_clock_gate u_clock_gate_capture (
                .clk        (clk),
                .enable     (advance & pending_q),
                .test_enable(scan_en),
                .gated_clk  (capture_clk)
            );

            always_ff @(posedge capture_clk) begin
                capture_q <= read_data[47:0];
            end

            assign capture[bank][role] = capture_q;
        end

        // Check that the fixed schedule never puts two accesses on a bank
        assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[bank] && bank_write[bank]))
        else $error("short history bank %0d read and write in one cycle", bank);
    end

    // Pick rows n-1 and n-2 of the item's half quad
    hdr_clock_gate u_clock_gate_mux (
        .clk        (clk),
        .enable     (mux_load),
        .test_enable(scan_en),
        .gated_clk  (mux_clk)
    );

    always_ff @(posedge mux_clk) begin
        for (int role = 0; role < 2; role++) begin
            for (int pixel = 0; pixel < 2; pixel++) begin
                prev_q[(role*2+pixel)*12 +: 12] <=
                    capture[mux_quad_odd][role][(int'(mux_half)*2+pixel)*12 +: 12];
            end
        end
    end

    assign short_prev = prev_q;

endmodule
