// Long-exposure delay line

module hdr_delay_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance,
    input  logic        read_request,
    input  logic [4:0]  read_slot,
    input  logic [8:0]  read_quad,
    input  logic [2:0]  read_rows,
    input  logic [1:0]  queue_valid,
    input  logic [9:0]  queue_slot,
    input  logic [17:0] queue_quad,
    input  logic [95:0] queue_data,
    output logic [1:0]  queue_written,
    input  logic        mux_load,
    input  logic [2:0]  mux_bank,
    input  logic        mux_half,
    output logic [71:0] long_raw
);

    logic [4:0]  role_slot [3];
    logic [2:0]  role_bank [3];
    logic [1:0]  role_group [3];
    logic [2:0]  entry_bank [2];
    logic [10:0] entry_address [2];
    logic [5:0]  bank_hit;
    logic [5:0]  bank_read;
    logic [10:0] bank_read_address [6];
    logic [1:0]  grant;
    logic [47:0] capture [6];
    logic [71:0] long_q;
    logic        mux_clk;

    // Place rows n, n-1 and n-2 in their banks
    always_comb begin
        for (int role = 0; role < 3; role++) begin
            role_slot[role] = (read_slot >= 5'(role)) ? read_slot - 5'(role) : read_slot + 5'd24 - 5'(role);
            role_bank[role] = 3'(role_slot[role] % 5'd6);
            role_group[role] = 2'(role_slot[role] / 5'd6);
        end
    end

    // Decode banks without the late read request and advance, which are applied last
    always_comb begin
        for (int bank = 0; bank < 6; bank++) begin
            bank_hit[bank] = 1'b0;
            bank_read_address[bank] = '0;
            for (int role = 0; role < 3; role++) begin
                if (read_rows[role] && role_bank[role] == 3'(bank)) begin
                    bank_hit[bank] = 1'b1;
                    bank_read_address[bank] = {role_group[role], read_quad};
                end
            end
        end
    end

    assign bank_read = {6{advance & read_request}} & bank_hit;

    // Write queued words to banks that no read claims
    always_comb begin
        for (int entry = 0; entry < 2; entry++) begin
            entry_bank[entry] = 3'(queue_slot[entry*5 +: 5] % 5'd6);
            entry_address[entry] = {2'(queue_slot[entry*5 +: 5] / 5'd6), queue_quad[entry*9 +: 9]};
        end
        grant[0] = queue_valid[0] & ~bank_read[entry_bank[0]];
        grant[1] = queue_valid[1] & ~bank_read[entry_bank[1]] & ~(grant[0] & (entry_bank[0] == entry_bank[1]));
    end

    assign queue_written = grant;

    for (genvar bank = 0; bank < 6; bank++) begin : gen_bank
        logic [1:0]  entry_hit;
        logic        write;
        logic [10:0] write_address;
        logic [10:0] address;
        logic [47:0] write_data;
        // Bits 63:48 are written as zero and never read back
        // verilator lint_off UNUSEDSIGNAL
        logic [63:0] read_data;
        // verilator lint_on UNUSEDSIGNAL
        logic        capture_clk;
        logic        capture_load;
        logic [47:0] capture_q;
        logic        pending_q;
        logic        aged_q;

        // Prepare the queued write from registers, so a read only steers the final gates
        assign entry_hit[0] = queue_valid[0] & (entry_bank[0] == 3'(bank));
        assign entry_hit[1] = queue_valid[1] & (entry_bank[1] == 3'(bank));
        assign write_address = entry_hit[0] ? entry_address[0] : entry_address[1];
        assign write_data = entry_hit[0] ? queue_data[47:0] : queue_data[95:48];
        assign write = |entry_hit & ~bank_read[bank];
        assign address = bank_read[bank] ? bank_read_address[bank] : write_address;

        hdr_sram_2048x64 u_sram (
            .clk       (clk),
            .enable    (bank_read[bank] | (|entry_hit)),
            .write     (write),
            .address   (address),
            .write_data({16'h0000, write_data}),
            .read_data (read_data)
        );

        // Capture the read at the pins on the second advance after it.
        // The macro's clock-to-output takes most of a cycle at the slow corner, so the read
        // is a two-cycle path in the constraints. It holds because a bank is never read on
        // two consecutive edges and a write leaves A_DOUT as it was, which the checks below
        // and the multicycle argument in the specification cover.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending_q <= 1'b0;
                aged_q <= 1'b0;
            end else if (advance) begin
                pending_q <= bank_read[bank];
                aged_q <= pending_q;
            end
        end

        assign capture_load = advance & aged_q;

        hdr_clock_gate u_clock_gate_capture (
            .clk        (clk),
            .enable     (capture_load),
            .test_enable(scan_en),
            .gated_clk  (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            capture_q <= read_data[47:0];
        end

        // Check the two-cycle read: no read on the next edge, no capture on the first edge
        assert property (@(posedge clk) disable iff (!rst_n) bank_read[bank] |=> !bank_read[bank])
        else $error("delay line bank %0d read on two consecutive edges", bank);

        assert property (@(posedge clk) disable iff (!rst_n) capture_load |-> !$past(bank_read[bank]))
        else $error("delay line bank %0d captured on the first edge after its read", bank);

        assign capture[bank] = capture_q;

        // Check that no read overtakes a queued write of its word
        for (genvar entry = 0; entry < 2; entry++) begin : gen_check
            assert property (@(posedge clk) disable iff (!rst_n)
                !(bank_read[bank] && queue_valid[entry] && entry_bank[entry] == 3'(bank)
                  && entry_address[entry] == bank_read_address[bank]))
            else $error("delay line bank %0d read of a quad still in the write queue", bank);
        end
    end

    // Pick each row's half quad from its bank's capture.
    // A capture holds quad q from the second advance after the read until the next read of
    // the bank is captured. That read comes from item 2q+2 at the earliest, issued no earlier
    // than the first advance after the odd item 2q+1, so it is captured at the third advance
    // after item 2q+1 at the earliest. This stage samples item 2q+1 at exactly that edge,
    // when it reaches the third item stage, and bubbles only move both edges later.
    hdr_clock_gate u_clock_gate_mux (
        .clk        (clk),
        .enable     (mux_load),
        .test_enable(scan_en),
        .gated_clk  (mux_clk)
    );

    always_ff @(posedge mux_clk) begin
        for (int role = 0; role < 3; role++) begin
            for (int pixel = 0; pixel < 2; pixel++) begin
                long_q[(role*2+pixel)*12 +: 12] <=
                    capture[bank_of_role(mux_bank, 2'(role))][(int'(mux_half)*2+pixel)*12 +: 12];
            end
        end
    end

    assign long_raw = long_q;

    function automatic logic [2:0] bank_of_role(input logic [2:0] bank, input logic [1:0] role);
        logic [3:0] wrapped;
        wrapped = {1'b0, bank} + 4'd6 - {2'b00, role};
        return (wrapped >= 4'd6) ? 3'(wrapped - 4'd6) : 3'(wrapped);
    endfunction

endmodule
