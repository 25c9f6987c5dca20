// Frame parameter sets and commit handshake

module hdr_frame_params #(
    parameter int NOISE_SEGMENTS = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         commit_request,
    output logic                         commit_ack,
    output logic                         frame_waiting,
    // Low WIDTH bits and NOISE_X[0] are constant zero
    // verilator lint_off UNUSEDSIGNAL
    input  logic [10:0]                  shadow_width,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [10:0]                  shadow_height,
    input  logic [11:0]                  shadow_black_long,
    input  logic [11:0]                  shadow_black_short,
    input  logic [15:0]                  shadow_ratio,
    input  logic [11:0]                  shadow_sat_knee,
    input  logic [15:0]                  shadow_sat_gain,
    input  logic [15:0]                  shadow_motion_gain,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [NOISE_SEGMENTS*16-1:0] shadow_noise_x,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [NOISE_SEGMENTS*16-1:0] shadow_noise_y,
    input  logic [NOISE_SEGMENTS*16-1:0] shadow_noise_s,
    input  logic                         frame_token,
    input  logic [3:0]                   event_pulse,
    output logic [3:0]                   event_toggle,
    input  logic [3:0]                   event_seen,
    output logic [10:0]                  committed_width,
    output logic [10:0]                  committed_height,
    output logic [11:0]                  frame_black_long,
    output logic [11:0]                  frame_black_short,
    output logic [15:0]                  frame_ratio,
    output logic [11:0]                  frame_sat_knee,
    output logic [15:0]                  frame_sat_gain,
    output logic [15:0]                  frame_motion_gain,
    output logic [NOISE_SEGMENTS*16-1:0] frame_noise_x,
    output logic [NOISE_SEGMENTS*16-1:0] frame_noise_y,
    output logic [NOISE_SEGMENTS*16-1:0] frame_noise_s,
    output logic                         frame_loaded
);

    localparam int NOISE_BITS = NOISE_SEGMENTS * 16;

    // Register defaults, WIDTH in units of 8 pixels
    localparam logic [7:0]  DEFAULT_WIDTH_UNITS = 8'd240;
    localparam logic [10:0] DEFAULT_HEIGHT      = 11'd1080;
    localparam logic [15:0] DEFAULT_RATIO       = 16'h0800;
    localparam logic [11:0] DEFAULT_SAT_KNEE    = 12'd3584;
    localparam logic [15:0] DEFAULT_SAT_GAIN    = 16'h0080;
    localparam logic [15:0] DEFAULT_MOTION_GAIN = 16'h0100;
    localparam logic [15:0] DEFAULT_NOISE_S     = 16'h0100;

    function automatic logic [NOISE_BITS-1:16] default_noise_x();
        logic [NOISE_BITS-1:16] value;
        for (int i = 1; i < NOISE_SEGMENTS; i++) begin
            value[i*16 +: 16] = 16'(2048 * i);
        end
        return value;
    endfunction

    localparam logic [NOISE_BITS-1:16] DEFAULT_NOISE_X = default_noise_x();

    typedef enum logic [1:0] {
        IDLE,
        COPY,
        CHECK,
        WAIT_LOW
    } state_t;

    state_t state_q;
    logic   settle_q;
    logic   request_sync;
    logic   copy_load;
    logic   transfer;
    logic   frame_load;
    logic   loaded_q;
    logic   waiting_q;
    logic   ack_q;

    // Synchronize the request from pclk
    hdr_sync #(
        .WIDTH(1)
    ) u_sync_request (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (commit_request),
        .q    (request_sync)
    );

    // Step the handshake
    assign copy_load  = (state_q == IDLE) & request_sync;
    assign transfer   = (state_q == CHECK) & request_sync;
    assign frame_load = frame_token & waiting_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q  <= IDLE;
            settle_q <= 1'b0;
            ack_q    <= 1'b0;
        end else begin
            unique case (state_q)
                IDLE: begin
                    settle_q <= 1'b0;
                    if (request_sync) begin
                        state_q <= COPY;
                    end
                end
                COPY: begin
                    settle_q <= 1'b1;
                    if (settle_q) begin
                        state_q <= CHECK;
                    end
                end
                CHECK: begin
                    if (request_sync) begin
                        ack_q   <= 1'b1;
                        state_q <= WAIT_LOW;
                    end else begin
                        state_q <= IDLE;
                    end
                end
                WAIT_LOW: begin
                    if (!request_sync) begin
                        ack_q   <= 1'b0;
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    assign commit_ack = ack_q;

    // Track a committed set waiting for its frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_q <= 1'b0;
        end else if (transfer) begin
            waiting_q <= 1'b1;
        end else if (frame_token) begin
            waiting_q <= 1'b0;
        end
    end

    assign frame_waiting = waiting_q;

    // Toggle the event flags for pclk.
    // A toggle flips again only once pclk has seen its last flip, so events that come closer
    // together are held and sent as one.
    logic [3:0] event_seen_sync;
    logic [3:0] event_hold_q;
    logic [3:0] event_flip;

    hdr_sync #(
        .WIDTH(4)
    ) u_sync_event_seen (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (event_seen),
        .q    (event_seen_sync)
    );

    assign event_flip = ~(event_seen_sync ^ event_toggle) & (event_pulse | event_hold_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_toggle <= '0;
            event_hold_q <= '0;
        end else begin
            event_toggle <= event_toggle ^ event_flip;
            event_hold_q <= (event_hold_q | event_pulse) & ~event_flip;
        end
    end

    // Gate the clock of each parameter set
    logic spare_clk;
    logic committed_clk;
    logic frame_clk;

    hdr_clock_gate u_gate_spare (
        .clk        (clk),
        .enable     (copy_load),
        .test_enable(scan_en),
        .gated_clk  (spare_clk)
    );

    hdr_clock_gate u_gate_committed (
        .clk        (clk),
        .enable     (transfer),
        .test_enable(scan_en),
        .gated_clk  (committed_clk)
    );

    hdr_clock_gate u_gate_frame (
        .clk        (clk),
        .enable     (frame_load),
        .test_enable(scan_en),
        .gated_clk  (frame_clk)
    );

    // Spare set, copied from the shadow set
    logic [10:3]            spare_width_q;
    logic [10:0]            spare_height_q;
    logic [11:0]            spare_black_long_q;
    logic [11:0]            spare_black_short_q;
    logic [15:0]            spare_ratio_q;
    logic [11:0]            spare_sat_knee_q;
    logic [15:0]            spare_sat_gain_q;
    logic [15:0]            spare_motion_gain_q;
    logic [NOISE_BITS-1:16] spare_noise_x_q;
    logic [NOISE_BITS-1:0]  spare_noise_y_q;
    logic [NOISE_BITS-1:0]  spare_noise_s_q;

    // The shadow set crosses from pclk here. It is held still while the
    // request is high, and the copy is enabled only from the synchronized
    // request, so no per-bit synchronizer is needed.
    always_ff @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_width_q       <= DEFAULT_WIDTH_UNITS;
            spare_height_q      <= DEFAULT_HEIGHT;
            spare_black_long_q  <= '0;
            spare_black_short_q <= '0;
            spare_ratio_q       <= DEFAULT_RATIO;
            spare_sat_knee_q    <= DEFAULT_SAT_KNEE;
            spare_sat_gain_q    <= DEFAULT_SAT_GAIN;
            spare_motion_gain_q <= DEFAULT_MOTION_GAIN;
            spare_noise_x_q     <= DEFAULT_NOISE_X;
            spare_noise_y_q     <= '0;
            spare_noise_s_q     <= {NOISE_SEGMENTS{DEFAULT_NOISE_S}};
        end else begin
            spare_width_q       <= shadow_width[10:3];
            spare_height_q      <= shadow_height;
            spare_black_long_q  <= shadow_black_long;
            spare_black_short_q <= shadow_black_short;
            spare_ratio_q       <= shadow_ratio;
            spare_sat_knee_q    <= shadow_sat_knee;
            spare_sat_gain_q    <= shadow_sat_gain;
            spare_motion_gain_q <= shadow_motion_gain;
            spare_noise_x_q     <= shadow_noise_x[NOISE_BITS-1:16];
            spare_noise_y_q     <= shadow_noise_y;
            spare_noise_s_q     <= shadow_noise_s;
        end
    end

    // Committed set
    logic [10:3]            committed_width_q;
    logic [10:0]            committed_height_q;
    logic [11:0]            committed_black_long_q;
    logic [11:0]            committed_black_short_q;
    logic [15:0]            committed_ratio_q;
    logic [11:0]            committed_sat_knee_q;
    logic [15:0]            committed_sat_gain_q;
    logic [15:0]            committed_motion_gain_q;
    logic [NOISE_BITS-1:16] committed_noise_x_q;
    logic [NOISE_BITS-1:0]  committed_noise_y_q;
    logic [NOISE_BITS-1:0]  committed_noise_s_q;

    always_ff @(posedge committed_clk or negedge rst_n) begin
        if (!rst_n) begin
            committed_width_q       <= DEFAULT_WIDTH_UNITS;
            committed_height_q      <= DEFAULT_HEIGHT;
            committed_black_long_q  <= '0;
            committed_black_short_q <= '0;
            committed_ratio_q       <= DEFAULT_RATIO;
            committed_sat_knee_q    <= DEFAULT_SAT_KNEE;
            committed_sat_gain_q    <= DEFAULT_SAT_GAIN;
            committed_motion_gain_q <= DEFAULT_MOTION_GAIN;
            committed_noise_x_q     <= DEFAULT_NOISE_X;
            committed_noise_y_q     <= '0;
            committed_noise_s_q     <= {NOISE_SEGMENTS{DEFAULT_NOISE_S}};
        end else begin
            committed_width_q       <= spare_width_q;
            committed_height_q      <= spare_height_q;
            committed_black_long_q  <= spare_black_long_q;
            committed_black_short_q <= spare_black_short_q;
            committed_ratio_q       <= spare_ratio_q;
            committed_sat_knee_q    <= spare_sat_knee_q;
            committed_sat_gain_q    <= spare_sat_gain_q;
            committed_motion_gain_q <= spare_motion_gain_q;
            committed_noise_x_q     <= spare_noise_x_q;
            committed_noise_y_q     <= spare_noise_y_q;
            committed_noise_s_q     <= spare_noise_s_q;
        end
    end

    // Restore the width, whose low bits are always zero
    assign committed_width  = {committed_width_q, 3'b000};
    assign committed_height = committed_height_q;

    // Frame set, loaded by the frame token
    logic [11:0]            frame_black_long_q;
    logic [11:0]            frame_black_short_q;
    logic [15:0]            frame_ratio_q;
    logic [11:0]            frame_sat_knee_q;
    logic [15:0]            frame_sat_gain_q;
    logic [15:0]            frame_motion_gain_q;
    logic [NOISE_BITS-1:16] frame_noise_x_q;
    logic [NOISE_BITS-1:0]  frame_noise_y_q;
    logic [NOISE_BITS-1:0]  frame_noise_s_q;

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_black_long_q  <= '0;
            frame_black_short_q <= '0;
            frame_ratio_q       <= DEFAULT_RATIO;
            frame_sat_knee_q    <= DEFAULT_SAT_KNEE;
            frame_sat_gain_q    <= DEFAULT_SAT_GAIN;
            frame_motion_gain_q <= DEFAULT_MOTION_GAIN;
            frame_noise_x_q     <= DEFAULT_NOISE_X;
            frame_noise_y_q     <= '0;
            frame_noise_s_q     <= {NOISE_SEGMENTS{DEFAULT_NOISE_S}};
        end else begin
            frame_black_long_q  <= committed_black_long_q;
            frame_black_short_q <= committed_black_short_q;
            frame_ratio_q       <= committed_ratio_q;
            frame_sat_knee_q    <= committed_sat_knee_q;
            frame_sat_gain_q    <= committed_sat_gain_q;
            frame_motion_gain_q <= committed_motion_gain_q;
            frame_noise_x_q     <= committed_noise_x_q;
            frame_noise_y_q     <= committed_noise_y_q;
            frame_noise_s_q     <= committed_noise_s_q;
        end
    end

    assign frame_black_long  = frame_black_long_q;
    assign frame_black_short = frame_black_short_q;
    assign frame_ratio       = frame_ratio_q;
    assign frame_sat_knee    = frame_sat_knee_q;
    assign frame_sat_gain    = frame_sat_gain_q;
    assign frame_motion_gain = frame_motion_gain_q;
    assign frame_noise_x     = {frame_noise_x_q, 16'h0000};
    assign frame_noise_y     = frame_noise_y_q;
    assign frame_noise_s     = frame_noise_s_q;

    // Flag the cycle after a frame set load for the consumers' copies
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded_q <= 1'b0;
        end else begin
            loaded_q <= frame_load;
        end
    end

    assign frame_loaded = loaded_q;

endmodule
