// Long row writer and write queue

module hdr_long_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        beat_write,
    input  logic        beat_odd,
    input  logic [23:0] beat_data,
    input  logic        row_close,
    output logic [4:0]  write_slot,
    output logic        queue_space,
    output logic [1:0]  queue_valid,
    output logic [9:0]  queue_slot,
    output logic [17:0] queue_quad,
    output logic [95:0] queue_data,
    input  logic [1:0]  queue_written,
    input  logic [4:0]  query_slot,
    input  logic [8:0]  query_quad,
    output logic        query_ready
);

    logic [4:0]  write_slot_q;
    logic [8:0]  write_quad;
    logic [4:0]  write_slot_next;
    logic [8:0]  write_quad_next;
    logic [4:0]  close_slot;
    logic [5:0]  close_distance;
    logic        push_match;
    logic        pushed_open;
    logic        pushed_close;
    logic [1:0]  entry_match;
    logic        query_ready_q;
    logic [23:0] even_q;
    logic        even_clk;
    logic        push;
    logic [1:0]  push_entry;
    logic [1:0]  entry_valid_q;
    logic [5:0]  distance;
    logic        pushed;
    logic        queued;

    // Keep the even beat until its quad is complete
    hdr_clock_gate u_clock_gate_even (
        .clk        (clk),
        .enable     (beat_write & ~beat_odd),
        .test_enable(scan_en),
        .gated_clk  (even_clk)
    );

    always_ff @(posedge even_clk) begin
        even_q <= beat_data;
    end

    // Push each completed quad into a free entry
    assign push = beat_write & beat_odd;
    assign push_entry[0] = push & ~entry_valid_q[0];
    assign push_entry[1] = push & entry_valid_q[0];
    assign queue_space = ~(entry_valid_q[0] & entry_valid_q[1]);

    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
        logic        entry_clk;
        logic [4:0]  slot_q;
        logic [8:0]  quad_q;
        logic [47:0] data_q;

        hdr_clock_gate u_clock_gate_entry (
            .clk        (clk),
            .enable     (push_entry[entry]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            slot_q <= write_slot;
            quad_q <= write_quad;
            data_q <= {beat_data, even_q};
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_valid_q[entry] <= 1'b0;
            end else if (push_entry[entry]) begin
                entry_valid_q[entry] <= 1'b1;
            end else if (queue_written[entry]) begin
                entry_valid_q[entry] <= 1'b0;
            end
        end

        assign entry_match[entry] = entry_valid_q[entry] && (slot_q == query_slot) && (quad_q == query_quad);
        assign queue_slot[entry*5 +: 5] = slot_q;
        assign queue_quad[entry*9 +: 9] = quad_q;
        assign queue_data[entry*48 +: 48] = data_q;
    end

    assign queue_valid = entry_valid_q;

    // Step the write position through quads and row slots
    always_comb begin
        write_slot_next = write_slot_q;
        write_quad_next = write_quad;
        if (row_close) begin
            if (push || write_quad != 9'd0) begin
                write_slot_next = (write_slot_q == 5'd23) ? 5'd0 : write_slot_q + 5'd1;
            end
            write_quad_next = '0;
        end else if (push) begin
            write_quad_next = write_quad + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot_q <= '0;
            write_quad <= '0;
        end else begin
            write_slot_q <= write_slot_next;
            write_quad <= write_quad_next;
        end
    end

    assign write_slot = write_slot_q;

    // Report whether a quad will be in its macro in the next cycle.
    // The query names the next cycle's quad and is checked against the next write state, so the
    // registered answer is exact and the issue decision starts from a flop. Both outcomes of
    // row_close, push and queue_written are compared first because those arrive late.
    assign close_slot = (push || write_quad != 9'd0) ? ((write_slot_q == 5'd23) ? 5'd0 : write_slot_q + 5'd1)
                                                    : write_slot_q;
    assign distance = (write_slot_q >= query_slot) ? {1'b0, write_slot_q} - {1'b0, query_slot}
                                                   : {1'b0, write_slot_q} + 6'd24 - {1'b0, query_slot};
    assign close_distance = (close_slot >= query_slot) ? {1'b0, close_slot} - {1'b0, query_slot}
                                                       : {1'b0, close_slot} + 6'd24 - {1'b0, query_slot};
    assign push_match = (write_slot_q == query_slot) && (write_quad == query_quad);
    assign pushed_open = (distance == 6'd0) ? ((query_quad < write_quad) | (push & push_match))
                                            : (distance <= 6'd22);
    assign pushed_close = (close_distance != 6'd0) && (close_distance <= 6'd22);
    assign pushed = row_close ? pushed_close : pushed_open;

    always_comb begin
        queued = 1'b0;
        for (int entry = 0; entry < 2; entry++) begin
            if (push_entry[entry]) begin
                queued |= push_match;
            end else if (!queue_written[entry]) begin
                queued |= entry_match[entry];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            query_ready_q <= 1'b0;
        end else begin
            query_ready_q <= pushed & ~queued;
        end
    end

    assign query_ready = query_ready_q;

    // Check for a word arriving at a full queue
    assert property (@(posedge clk) disable iff (!rst_n) !(push && entry_valid_q[0] && entry_valid_q[1]))
    else $error("long write queue overflow");

endmodule
