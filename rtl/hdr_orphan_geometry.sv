// Orphan geometry queue

module hdr_orphan_geometry (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pop,
    input  logic        push_first,
    input  logic        push_second,
    input  logic [10:0] first_width,
    input  logic [10:0] first_height,
    input  logic [10:0] second_width,
    input  logic [10:0] second_height,
    output logic [5:0]  entries,
    output logic [10:0] head_width,
    output logic [10:0] head_height
);

    // Entry: WIDTH in units of 8 pixels, then HEIGHT
    logic [18:0] entry [32];
    logic [18:0] first_entry;
    logic [18:0] second_entry;
    logic [18:0] head_q;
    logic [18:0] after_head;
    logic [4:0]  read_q;
    logic [4:0]  write_q;
    logic [4:0]  write_next;
    logic [4:0]  fill;
    logic        head_load;

    assign first_entry = {first_width[10:3], first_height};
    assign second_entry = {second_width[10:3], second_height};
    assign write_next = write_q + 5'd1;
    assign fill = write_q - read_q;

    // Store each new orphan's geometry behind the older ones
    for (genvar slot = 0; slot < 32; slot++) begin : gen_slot
        logic take_first;
        logic take_second;
        logic slot_clk;
        logic [18:0] entry_q;

        assign take_first = push_first & (write_q == 5'(slot));
        assign take_second = push_second & (write_next == 5'(slot));

        hdr_clock_gate u_clock_gate (
            .clk        (clk),
            .enable     (take_first | take_second),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            entry_q <= take_first ? first_entry : second_entry;
        end

        assign entry[slot] = entry_q;
    end

    // Keep the oldest geometry in a register of its own, so that a short frame start reads no
    // multiplexer. The entry behind the head is read before the pop that needs it.
    assign after_head = entry[read_q + 5'd1];
    assign head_load = (pop & (fill != 5'd1)) | (push_first & (fill == {4'd0, pop}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= '0;
            write_q <= '0;
            head_q <= {8'd2, 11'd1};
        end else begin
            read_q <= read_q + {4'd0, pop};
            write_q <= write_q + {4'd0, push_first} + {4'd0, push_second};
            if (head_load) begin
                head_q <= (pop & (fill != 5'd1)) ? after_head : first_entry;
            end
        end
    end

    assign entries = {1'b0, fill};
    assign head_width = {head_q[18:11], 3'b000};
    assign head_height = head_q[10:0];

    // Check the queue's use
    assert property (@(posedge clk) disable iff (!rst_n) !(pop && fill == 5'd0))
    else $error("orphan geometry popped from an empty queue");

    assert property (@(posedge clk) disable iff (!rst_n) !(push_second && !push_first))
    else $error("orphan geometry pushed second without first");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(push_first && (first_width[2:0] != 3'd0)) && !(push_second && (second_width[2:0] != 3'd0)))
    else $error("orphan geometry width not a multiple of 8");

endmodule
