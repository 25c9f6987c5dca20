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
    logic        push_first_q;
    logic        push_second_q;
    logic [18:0] first_q;
    logic [18:0] second_q;
    logic [18:0] head_q;
    logic [18:0] after_head;
    logic [4:0]  read_q;
    logic [4:0]  read_next;
    logic [4:0]  write_q;
    logic [4:0]  write_next;
    logic [4:0]  stored;
    logic [5:0]  fill;
    logic        head_load;

    assign first_entry = {first_width[10:3], first_height};

    // Write each push into the slots a cycle later, so that the pairing decision drives a few
    // flops and not the slots. The two held pushes belong behind the stored entries.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_first_q <= 1'b0;
            push_second_q <= 1'b0;
            first_q <= {8'd2, 11'd1};
            second_q <= {8'd2, 11'd1};
        end else begin
            push_first_q <= push_first;
            push_second_q <= push_second;
            first_q <= first_entry;
            second_q <= {second_width[10:3], second_height};
        end
    end

    assign write_next = write_q + 5'd1;
    assign stored = write_q - read_q;
    assign fill = {1'b0, stored} + {5'd0, push_first_q} + {5'd0, push_second_q};

    // Store the held pushes behind the older entries
    for (genvar slot = 0; slot < 32; slot++) begin : gen_slot
        logic        take_first;
        logic        take_second;
        logic        slot_clk;
        logic [18:0] entry_q;

        assign take_first = push_first_q & (write_q == 5'(slot));
        assign take_second = push_second_q & (write_next == 5'(slot));

        hdr_clock_gate u_clock_gate (
            .clk        (clk),
            .enable     (take_first | take_second),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            entry_q <= take_first ? first_q : second_q;
        end

        assign entry[slot] = entry_q;
    end

    // Read the entry behind the head from the slots or from the held pushes. A pop can pass
    // a held push that has not reached its slot yet, which is then written and never read.
    assign read_next = read_q + 5'd1;

    always_comb begin
        if (stored >= 5'd2) begin
            after_head = entry[read_next];
        end else if (stored == 5'd1) begin
            after_head = first_q;
        end else begin
            after_head = second_q;
        end
    end

    // Keep the oldest geometry in a register of its own, loaded in the cycle of the pop or of
    // a push into an empty queue
    assign head_load = (pop & (fill >= 6'd2)) | (push_first & ((fill == 6'd0) | (pop & (fill == 6'd1))));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= '0;
            write_q <= '0;
            head_q <= {8'd2, 11'd1};
        end else begin
            read_q <= read_q + {4'd0, pop};
            write_q <= write_q + {4'd0, push_first_q} + {4'd0, push_second_q};
            if (head_load) begin
                head_q <= (pop & (fill >= 6'd2)) ? after_head : first_entry;
            end
        end
    end

    assign entries = fill;
    assign head_width = {head_q[18:11], 3'b000};
    assign head_height = head_q[10:0];

    // Check the queue's use
    assert property (@(posedge clk) disable iff (!rst_n) !(pop && fill == 6'd0))
    else $error("orphan geometry popped from an empty queue");

    assert property (@(posedge clk) disable iff (!rst_n) !(push_second && !push_first))
    else $error("orphan geometry pushed second without first");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(push_first && (first_width[2:0] != 3'd0)) && !(push_second && (second_width[2:0] != 3'd0)))
    else $error("orphan geometry width not a multiple of 8");

endmodule
