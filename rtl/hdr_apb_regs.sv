// APB register file

module hdr_apb_regs #(
    parameter int NOISE_SEGMENTS = 16
) (
    input  logic                         pclk,
    input  logic                         presetn,
    input  logic                         core_rst_n,
    input  logic                         scan_en,
    // Byte lanes and upper data bits are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]                  paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic                         psel,
    input  logic                         penable,
    input  logic                         pwrite,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]                  pwdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]                  prdata,
    output logic                         pready,
    output logic                         pslverr,
    output logic                         commit_request,
    input  logic                         commit_ack,
    input  logic                         frame_waiting,
    input  logic [3:0]                   event_toggle,
    output logic [3:0]                   event_seen,
    output logic [10:0]                  shadow_width,
    output logic [10:0]                  shadow_height,
    output logic [11:0]                  shadow_black_long,
    output logic [11:0]                  shadow_black_short,
    output logic [15:0]                  shadow_ratio,
    output logic [11:0]                  shadow_sat_knee,
    output logic [15:0]                  shadow_sat_gain,
    output logic [15:0]                  shadow_motion_gain,
    output logic [NOISE_SEGMENTS*16-1:0] shadow_noise_x,
    output logic [NOISE_SEGMENTS*16-1:0] shadow_noise_y,
    output logic [NOISE_SEGMENTS*16-1:0] shadow_noise_s
);

    localparam int NOISE_BITS = NOISE_SEGMENTS * 16;

    // Register offsets
    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CONFIG      = 12'h004;
    localparam logic [11:0] ADDR_COMMIT      = 12'h008;
    localparam logic [11:0] ADDR_STATUS      = 12'h00C;
    localparam logic [11:0] ADDR_WIDTH       = 12'h010;
    localparam logic [11:0] ADDR_HEIGHT      = 12'h014;
    localparam logic [11:0] ADDR_BLACK_LONG  = 12'h018;
    localparam logic [11:0] ADDR_BLACK_SHORT = 12'h01C;
    localparam logic [11:0] ADDR_RATIO       = 12'h020;
    localparam logic [11:0] ADDR_SAT_KNEE    = 12'h024;
    localparam logic [11:0] ADDR_SAT_GAIN    = 12'h028;
    localparam logic [11:0] ADDR_MOTION_GAIN = 12'h02C;
    localparam logic [7:0]  NOISE_ROW_FIRST  = 8'h10;

    // Block identifier "GH", major version 1, layout revision 1 (release 1.4; 0 before)
    localparam logic [31:0] BLOCK_ID = 32'h4748_0101;

    // Register defaults, WIDTH in units of 8 pixels
    localparam logic [7:0]  DEFAULT_WIDTH_UNITS = 8'd240;
    localparam logic [10:0] DEFAULT_HEIGHT      = 11'd1080;
    localparam logic [15:0] DEFAULT_RATIO       = 16'h0800;
    localparam logic [11:0] DEFAULT_SAT_KNEE    = 12'd3584;
    localparam logic [15:0] DEFAULT_SAT_GAIN    = 16'h0080;
    localparam logic [15:0] DEFAULT_MOTION_GAIN = 16'h0100;
    localparam logic [15:0] DEFAULT_NOISE_S     = 16'h0100;

    // WIDTH limits
    localparam logic [7:0] WIDTH_UNITS_MIN = 8'd2;
    localparam logic [7:0] WIDTH_UNITS_MAX = 8'd240;

    function automatic logic [NOISE_BITS-1:16] default_noise_x();
        logic [NOISE_BITS-1:16] value;
        for (int i = 1; i < NOISE_SEGMENTS; i++) begin
            value[i*16 +: 16] = 16'(2048 * i);
        end
        return value;
    endfunction

    localparam logic [NOISE_BITS-1:16] DEFAULT_NOISE_X = default_noise_x();

    // Synchronize the clk-side levels
    logic       core_reset_n;
    logic       ack_sync;
    logic       waiting_sync;
    logic [3:0] event_sync;

    hdr_sync #(
        .WIDTH(1)
    ) u_sync_core_reset (
        .clk  (pclk),
        .rst_n(presetn),
        .d    (core_rst_n),
        .q    (core_reset_n)
    );

    hdr_sync #(
        .WIDTH(1)
    ) u_sync_ack (
        .clk  (pclk),
        .rst_n(presetn),
        .d    (commit_ack),
        .q    (ack_sync)
    );

    hdr_sync #(
        .WIDTH(1)
    ) u_sync_waiting (
        .clk  (pclk),
        .rst_n(presetn),
        .d    (frame_waiting),
        .q    (waiting_sync)
    );

    hdr_sync #(
        .WIDTH(4)
    ) u_sync_event (
        .clk  (pclk),
        .rst_n(presetn),
        .d    (event_toggle),
        .q    (event_sync)
    );

    // Count the first edges after presetn, until the synchronizers hold the clk side's state
    logic [2:0] settled_q;
    logic       core_known;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            settled_q <= '0;
        end else begin
            settled_q <= {settled_q[1:0], 1'b1};
        end
    end

    assign core_known = settled_q[1];

    // Decode the address
    logic [11:0] address;
    logic [7:0]  noise_row;
    logic [7:0]  noise_index;
    logic [1:0]  noise_field;
    logic        noise_hit;
    logic        parameter_hit;
    logic        register_hit;
    logic        read_only_hit;

    assign address     = {paddr[11:2], 2'b00};
    assign noise_row   = paddr[11:4];
    assign noise_index = noise_row - NOISE_ROW_FIRST;
    assign noise_field = paddr[3:2];

    assign noise_hit = (noise_row >= NOISE_ROW_FIRST)
                     & (noise_index < 8'(NOISE_SEGMENTS))
                     & (noise_field != 2'd3);

    assign parameter_hit = (address >= ADDR_WIDTH) & (address <= ADDR_MOTION_GAIN);
    assign read_only_hit = (address == ADDR_ID) | (address == ADDR_CONFIG);

    assign register_hit = read_only_hit
                        | (address == ADDR_COMMIT)
                        | (address == ADDR_STATUS)
                        | parameter_hit
                        | noise_hit;

    // Classify the access
    logic [31:0] prdata_q;
    logic        pready_q;
    logic        pslverr_q;
    logic request_q;
    logic pending_q;
    logic busy;
    logic setup;
    logic held_write;
    logic start_wait;
    logic finish_wait;
    logic abort_wait;
    logic complete;
    logic write_now;
    logic shadow_write;
    logic commit_write;
    logic status_write;
    logic access_error;

    assign busy = (request_q | ack_sync) & core_reset_n;

    // Decode in the setup phase. An access phase with no answer under way had its setup
    // phase inside presetn, and is decoded in its first cycle after the release.
    assign setup = psel & (~penable | (~pready_q & ~pending_q));

    // Hold shadow and commit writes during a handshake, and after presetn until the core's
    // reset state has been sampled
    assign held_write  = pwrite & (parameter_hit | noise_hit | (address == ADDR_COMMIT));
    assign start_wait  = setup & held_write & (busy | ~core_known);
    assign finish_wait = pending_q & psel & core_known & core_reset_n & ~busy;
    assign abort_wait  = pending_q & psel & core_known & ~core_reset_n;

    assign access_error = ~register_hit
                        | (pwrite & read_only_hit)
                        | (held_write & ~core_reset_n);

    // Write as the access phase completes, so that a setup phase alone changes nothing
    assign complete  = psel & penable & pready_q;
    assign write_now = complete & pwrite & ~pslverr_q;

    assign shadow_write = write_now & (parameter_hit | noise_hit);
    assign commit_write = write_now & (address == ADDR_COMMIT) & pwdata[0];
    assign status_write = write_now & (address == ADDR_STATUS);

    // Commit request
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            request_q <= 1'b0;
        end else if (!core_reset_n) begin
            request_q <= 1'b0;
        end else if (commit_write) begin
            request_q <= 1'b1;
        end else if (ack_sync) begin
            request_q <= 1'b0;
        end
    end

    assign commit_request = request_q;

    // Status flags
    logic [3:0] event_last_q;
    logic [3:0] event_edge;
    logic [3:0] event_edge_q;
    logic [3:0] event_set;
    logic [3:0] status_q;

    // Ignore toggle edges until the synchronizer holds real data after presetn
    assign event_edge = (event_sync ^ event_last_q) & {4{settled_q[2]}};

    // Drop edges while the core is in reset, because the clk side clears its toggles then.
    // The edge waits a cycle first, so the reset state is seen even when its synchronizer
    // takes one edge longer than the toggles' own.
    assign event_set = event_edge_q & {4{core_reset_n}};
    assign event_seen = event_last_q;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            event_last_q <= '0;
            event_edge_q <= '0;
            status_q     <= '0;
        end else begin
            event_last_q <= event_sync;
            event_edge_q <= event_edge;
            if (status_write) begin
                status_q <= (status_q & ~pwdata[3:0]) | event_set;
            end else begin
                status_q <= status_q | event_set;
            end
        end
    end

    // Core reset seen: set in every cycle in which the synchronized core reset state is
    // low, cleared by writing 1 to STATUS[9]; a set in the cycle of a clearing write wins
    logic core_reset_seen_q;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            core_reset_seen_q <= 1'b0;
        end else if (!core_reset_n) begin
            core_reset_seen_q <= 1'b1;
        end else if (status_write && pwdata[9]) begin
            core_reset_seen_q <= 1'b0;
        end
    end

    // Shadow set behind its own clock gate
    logic shadow_clk;

    hdr_clock_gate u_gate_shadow (
        .clk        (pclk),
        .enable     (shadow_write),
        .test_enable(scan_en),
        .gated_clk  (shadow_clk)
    );

    logic [7:0]             width_units;
    logic [10:0]            height;
    logic [10:3]            width_q;
    logic [10:0]            height_q;
    logic [11:0]            black_long_q;
    logic [11:0]            black_short_q;
    logic [15:0]            ratio_q;
    logic [11:0]            sat_knee_q;
    logic [15:0]            sat_gain_q;
    logic [15:0]            motion_gain_q;
    logic [NOISE_BITS-1:16] noise_x_q;
    logic [NOISE_BITS-1:0]  noise_y_q;
    logic [NOISE_BITS-1:0]  noise_s_q;

    // Clamp the frame geometry
    always_comb begin
        width_units = pwdata[10:3];
        if (width_units < WIDTH_UNITS_MIN) begin
            width_units = WIDTH_UNITS_MIN;
        end else if (width_units > WIDTH_UNITS_MAX) begin
            width_units = WIDTH_UNITS_MAX;
        end
    end

    assign height = (pwdata[10:0] == 11'd0) ? 11'd1 : pwdata[10:0];

    always_ff @(posedge shadow_clk or negedge presetn) begin
        if (!presetn) begin
            width_q       <= DEFAULT_WIDTH_UNITS;
            height_q      <= DEFAULT_HEIGHT;
            black_long_q  <= '0;
            black_short_q <= '0;
            ratio_q       <= DEFAULT_RATIO;
            sat_knee_q    <= DEFAULT_SAT_KNEE;
            sat_gain_q    <= DEFAULT_SAT_GAIN;
            motion_gain_q <= DEFAULT_MOTION_GAIN;
            noise_x_q     <= DEFAULT_NOISE_X;
            noise_y_q     <= '0;
            noise_s_q     <= {NOISE_SEGMENTS{DEFAULT_NOISE_S}};
        end else begin
            unique case (address)
                ADDR_WIDTH:       width_q       <= width_units;
                ADDR_HEIGHT:      height_q      <= height;
                ADDR_BLACK_LONG:  black_long_q  <= pwdata[11:0];
                ADDR_BLACK_SHORT: black_short_q <= pwdata[11:0];
                ADDR_RATIO:       ratio_q       <= pwdata[15:0];
                ADDR_SAT_KNEE:    sat_knee_q    <= pwdata[11:0];
                ADDR_SAT_GAIN:    sat_gain_q    <= pwdata[15:0];
                ADDR_MOTION_GAIN: motion_gain_q <= pwdata[15:0];
                default:          ;
            endcase
            for (int i = 0; i < NOISE_SEGMENTS; i++) begin
                if (noise_hit && (noise_index == 8'(i))) begin
                    if ((noise_field == 2'd0) && (i != 0)) begin
                        noise_x_q[i*16 +: 16] <= pwdata[15:0];
                    end
                    if (noise_field == 2'd1) begin
                        noise_y_q[i*16 +: 16] <= pwdata[15:0];
                    end
                    if (noise_field == 2'd2) begin
                        noise_s_q[i*16 +: 16] <= pwdata[15:0];
                    end
                end
            end
        end
    end

    assign shadow_width       = {width_q, 3'b000};
    assign shadow_height      = height_q;
    assign shadow_black_long  = black_long_q;
    assign shadow_black_short = black_short_q;
    assign shadow_ratio       = ratio_q;
    assign shadow_sat_knee    = sat_knee_q;
    assign shadow_sat_gain    = sat_gain_q;
    assign shadow_motion_gain = motion_gain_q;
    assign shadow_noise_x     = {noise_x_q, 16'h0000};
    assign shadow_noise_y     = noise_y_q;
    assign shadow_noise_s     = noise_s_q;

    // Select the read data
    logic [31:0] read_data;

    always_comb begin
        read_data = '0;
        unique case (address)
            ADDR_ID:          read_data = BLOCK_ID;
            ADDR_CONFIG:      read_data[5:0] = 6'(NOISE_SEGMENTS);
            ADDR_COMMIT:      read_data[1:0] = {waiting_sync, busy};
            ADDR_STATUS:      read_data[9:0] = {core_reset_seen_q, ~core_reset_n, 4'h0, status_q};
            ADDR_WIDTH:       read_data[10:0] = shadow_width;
            ADDR_HEIGHT:      read_data[10:0] = height_q;
            ADDR_BLACK_LONG:  read_data[11:0] = black_long_q;
            ADDR_BLACK_SHORT: read_data[11:0] = black_short_q;
            ADDR_RATIO:       read_data[15:0] = ratio_q;
            ADDR_SAT_KNEE:    read_data[11:0] = sat_knee_q;
            ADDR_SAT_GAIN:    read_data[15:0] = sat_gain_q;
            ADDR_MOTION_GAIN: read_data[15:0] = motion_gain_q;
            default:          ;
        endcase
        for (int i = 0; i < NOISE_SEGMENTS; i++) begin
            if (noise_hit && (noise_index == 8'(i))) begin
                unique case (noise_field)
                    2'd0:    read_data[15:0] = shadow_noise_x[i*16 +: 16];
                    2'd1:    read_data[15:0] = noise_y_q[i*16 +: 16];
                    default: read_data[15:0] = noise_s_q[i*16 +: 16];
                endcase
            end
        end
    end

    // Answer from flops, decoding in the setup phase

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            pending_q <= 1'b0;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q  <= '0;
        end else begin
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            // Drop a wait whose transfer the master has given up
            if (!psel) begin
                pending_q <= 1'b0;
            end else if (start_wait) begin
                pending_q <= 1'b1;
            end else if (setup) begin
                pready_q  <= 1'b1;
                pslverr_q <= access_error;
                prdata_q  <= pwrite ? 32'h0 : read_data;
            end
            if (finish_wait || abort_wait) begin
                pending_q <= 1'b0;
                pready_q  <= 1'b1;
                pslverr_q <= abort_wait;
            end
        end
    end

    assign prdata  = prdata_q;
    assign pready  = pready_q;
    assign pslverr = pslverr_q;

endmodule
