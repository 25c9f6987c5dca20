// Gila-HDR staggered exposure merge

module gila_hdr #(
    parameter int NOISE_SEGMENTS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,
    input  logic [23:0] lexp_tdata,
    input  logic        lexp_tuser,
    input  logic        lexp_tlast,
    input  logic        lexp_tvalid,
    output logic        lexp_tready,
    input  logic [23:0] sexp_tdata,
    input  logic        sexp_tuser,
    input  logic        sexp_tlast,
    input  logic        sexp_tvalid,
    output logic        sexp_tready,
    output logic [39:0] hdr_tdata,
    output logic        hdr_tuser,
    output logic        hdr_tlast,
    output logic        hdr_tvalid,
    input  logic        hdr_tready,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        test_mode,
    input  logic        scan_en,
    // Chains are stitched after placement
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    localparam int NOISE_BITS = NOISE_SEGMENTS * 16;

    // Resets. The core reset is also read as data, by the design checks in disable iff and by
    // the pclk side's synchronizer.
    // verilator lint_off SYNCASYNCNET
    logic core_rst_n;
    // verilator lint_on SYNCASYNCNET
    logic apb_rst_n;

    // Stall enable, one copy for each region
    logic advance_east;
    logic advance_channel;
    logic advance_banks;
    logic advance_west;

    // Commit handshake and events
    logic       commit_request;
    logic       commit_ack;
    logic       frame_waiting;
    logic       frame_token;
    logic       frame_loaded;
    logic [3:0] event_pulse;
    logic [3:0] event_toggle;
    logic [3:0] event_seen;

    // Shadow set
    logic [10:0]           shadow_width;
    logic [10:0]           shadow_height;
    logic [11:0]           shadow_black_long;
    logic [11:0]           shadow_black_short;
    logic [15:0]           shadow_ratio;
    logic [11:0]           shadow_sat_knee;
    logic [15:0]           shadow_sat_gain;
    logic [15:0]           shadow_motion_gain;
    logic [NOISE_BITS-1:0] shadow_noise_x;
    logic [NOISE_BITS-1:0] shadow_noise_y;
    logic [NOISE_BITS-1:0] shadow_noise_s;

    // Committed geometry and frame set
    logic [10:0]           committed_width;
    logic [10:0]           committed_height;
    logic [11:0]           frame_black_long;
    logic [11:0]           frame_black_short;
    logic [15:0]           frame_ratio;
    logic [11:0]           frame_sat_knee;
    logic [15:0]           frame_sat_gain;
    logic [15:0]           frame_motion_gain;
    logic [NOISE_BITS-1:0] frame_noise_x;
    logic [NOISE_BITS-1:0] frame_noise_y;
    logic [NOISE_BITS-1:0] frame_noise_s;

    // Long stream
    logic        long_beat_valid;
    logic [23:0] long_beat_data;
    logic        long_beat_start;
    logic        long_beat_in_frame;
    logic        long_beat_drop;
    logic        long_beat_error;
    logic        long_beat_odd;
    logic        long_beat_row_first;
    logic        long_beat_row_last;
    logic        long_frame_open;
    logic        long_frame_complete;
    logic        long_beat_missing;
    logic        long_beat_ghost_end;
    logic        long_ghost_active;
    logic        long_take;
    logic        long_enter;
    logic        long_block_any;
    logic        long_block_row_start;
    logic        long_block_frame_start;
    logic [10:0] long_width;
    logic [10:0] long_height;

    // Stream outputs that only the other stream uses
    // verilator lint_off UNUSEDSIGNAL
    logic        long_unused_full_row;
    logic        long_unused_frame_end;
    logic        short_unused_row_first;
    logic        short_unused_ghost;
    logic [10:0] short_unused_width;
    logic [10:0] short_unused_height;
    // verilator lint_on UNUSEDSIGNAL

    // Short stream
    logic        short_beat_valid;
    logic [23:0] short_beat_data;
    logic        short_beat_start;
    logic        short_beat_in_frame;
    logic        short_beat_drop;
    logic        short_beat_error;
    logic        short_beat_odd;
    logic        short_beat_row_last;
    logic        short_beat_full_row;
    logic        short_beat_frame_end;
    logic        short_frame_open;
    logic        short_beat_ghost_end;
    logic        short_unused_frame_complete;
    logic        short_beat_missing;
    logic [10:0] short_start_width;
    logic [10:0] short_start_height;
    logic        short_take;
    logic        short_enter;
    logic        short_abort;

    // Long writer and delay line
    logic        long_write;
    logic        long_odd;
    logic        long_row_close;
    logic [4:0]  write_slot;
    logic        queue_space;
    logic [1:0]  queue_valid;
    logic [9:0]  queue_slot;
    logic [17:0] queue_quad;
    logic [95:0] queue_data;
    logic [1:0]  queue_written;
    logic [4:0]  query_slot;
    logic [8:0]  query_quad;
    logic        query_ready;
    logic        read_request;
    logic [4:0]  read_slot;
    logic [8:0]  read_quad;
    logic [2:0]  read_rows;

    // Short history
    logic        issue_beat;
    logic        issue_pad;
    logic        issue_full_row;
    logic        issue_row_last;
    logic [9:0]  issue_column;
    logic [1:0]  issue_row_mod3;
    logic        issue_row_ge1;
    logic        issue_row_ge2;

    // Row muxes and items
    logic        mux_load;
    logic [2:0]  mux_bank;
    logic        mux_half;
    logic        mux_quad_odd;
    logic        item_valid;
    logic        item_pad;
    logic        item_tuser;
    logic [2:0]  item_row_ok;
    logic [23:0] item_short;
    logic [71:0] item_long_raw;
    logic [47:0] item_short_prev;

    // Arithmetic chain
    logic         normalize_valid;
    logic         normalize_pad;
    logic         normalize_tuser;
    logic [2:0]   normalize_row_ok;
    logic [119:0] normalize_long_norm;
    logic [119:0] normalize_short_norm;
    logic [23:0]  normalize_long_raw;
    logic         normalize_busy;
    logic         motion_valid;
    logic         motion_tuser;
    logic         motion_tlast;
    logic [47:0]  motion_dsum;
    logic [47:0]  motion_bsum;
    logic [39:0]  motion_long_norm;
    logic [39:0]  motion_short_norm;
    logic [23:0]  motion_long_raw;
    logic         motion_busy;
    logic         noise_valid;
    logic         noise_tuser;
    logic         noise_tlast;
    logic [47:0]  noise_dsum;
    logic [47:0]  noise_threshold;
    logic [39:0]  noise_long_norm;
    logic [39:0]  noise_short_norm;
    logic [23:0]  noise_long_raw;
    logic         noise_busy;
    logic         weight_valid;
    logic         weight_tuser;
    logic         weight_tlast;
    logic [17:0]  weight_weight;
    logic [39:0]  weight_long_norm;
    logic [39:0]  weight_short_norm;
    logic         weight_busy;
    logic         blend_valid;
    logic         blend_tuser;
    logic         blend_tlast;
    logic [39:0]  blend_pixel;
    logic         blend_busy;
    logic         chain_busy;

    // Reset synchronizers
    hdr_reset_sync u_reset_sync_core (
        .clk      (clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    hdr_reset_sync u_reset_sync_apb (
        .clk      (pclk),
        .rst_n_in (presetn),
        .test_mode(test_mode),
        .rst_n_out(apb_rst_n)
    );

    // Registers and parameter sets
    hdr_apb_regs #(
        .NOISE_SEGMENTS(NOISE_SEGMENTS)
    ) u_apb_regs (
        .pclk              (pclk),
        .presetn           (apb_rst_n),
        .scan_en           (scan_en),
        .core_rst_n        (core_rst_n),
        .paddr             (apb_paddr),
        .psel              (apb_psel),
        .penable           (apb_penable),
        .pwrite            (apb_pwrite),
        .pwdata            (apb_pwdata),
        .prdata            (apb_prdata),
        .pready            (apb_pready),
        .pslverr           (apb_pslverr),
        .commit_request    (commit_request),
        .commit_ack        (commit_ack),
        .frame_waiting     (frame_waiting),
        .event_toggle      (event_toggle),
        .event_seen        (event_seen),
        .shadow_width      (shadow_width),
        .shadow_height     (shadow_height),
        .shadow_black_long (shadow_black_long),
        .shadow_black_short(shadow_black_short),
        .shadow_ratio      (shadow_ratio),
        .shadow_sat_knee   (shadow_sat_knee),
        .shadow_sat_gain   (shadow_sat_gain),
        .shadow_motion_gain(shadow_motion_gain),
        .shadow_noise_x    (shadow_noise_x),
        .shadow_noise_y    (shadow_noise_y),
        .shadow_noise_s    (shadow_noise_s)
    );

    hdr_frame_params #(
        .NOISE_SEGMENTS(NOISE_SEGMENTS)
    ) u_frame_params (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .commit_request    (commit_request),
        .commit_ack        (commit_ack),
        .frame_waiting     (frame_waiting),
        .shadow_width      (shadow_width),
        .shadow_height     (shadow_height),
        .shadow_black_long (shadow_black_long),
        .shadow_black_short(shadow_black_short),
        .shadow_ratio      (shadow_ratio),
        .shadow_sat_knee   (shadow_sat_knee),
        .shadow_sat_gain   (shadow_sat_gain),
        .shadow_motion_gain(shadow_motion_gain),
        .shadow_noise_x    (shadow_noise_x),
        .shadow_noise_y    (shadow_noise_y),
        .shadow_noise_s    (shadow_noise_s),
        .frame_token       (frame_token),
        .event_pulse       (event_pulse),
        .event_toggle      (event_toggle),
        .event_seen        (event_seen),
        .committed_width   (committed_width),
        .committed_height  (committed_height),
        .frame_black_long  (frame_black_long),
        .frame_black_short (frame_black_short),
        .frame_ratio       (frame_ratio),
        .frame_sat_knee    (frame_sat_knee),
        .frame_sat_gain    (frame_sat_gain),
        .frame_motion_gain (frame_motion_gain),
        .frame_noise_x     (frame_noise_x),
        .frame_noise_y     (frame_noise_y),
        .frame_noise_s     (frame_noise_s),
        .frame_loaded      (frame_loaded)
    );

    // Input streams
    hdr_stream_in u_stream_long (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .tdata            (lexp_tdata),
        .tuser            (lexp_tuser),
        .tlast            (lexp_tlast),
        .tvalid           (lexp_tvalid),
        .tready           (lexp_tready),
        .start_width      (committed_width),
        .start_height     (committed_height),
        .take             (long_take),
        .enter            (long_enter),
        .abort            (1'b0),
        .block_any        (long_block_any),
        .block_row_start  (long_block_row_start),
        .block_frame_start(long_block_frame_start),
        .beat_valid       (long_beat_valid),
        .beat_data        (long_beat_data),
        .beat_start       (long_beat_start),
        .beat_in_frame    (long_beat_in_frame),
        .beat_drop        (long_beat_drop),
        .beat_error       (long_beat_error),
        .beat_odd         (long_beat_odd),
        .beat_row_first   (long_beat_row_first),
        .beat_row_last    (long_beat_row_last),
        .beat_full_row    (long_unused_full_row),
        .beat_frame_end   (long_unused_frame_end),
        .frame_open       (long_frame_open),
        .frame_complete   (long_frame_complete),
        .beat_missing     (long_beat_missing),
        .beat_ghost_end   (long_beat_ghost_end),
        .ghost_active     (long_ghost_active),
        .frame_width      (long_width),
        .frame_height     (long_height)
    );

    hdr_stream_in u_stream_short (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .tdata            (sexp_tdata),
        .tuser            (sexp_tuser),
        .tlast            (sexp_tlast),
        .tvalid           (sexp_tvalid),
        .tready           (sexp_tready),
        .start_width      (short_start_width),
        .start_height     (short_start_height),
        .take             (short_take),
        .enter            (short_enter),
        .abort            (short_abort),
        .block_any        (1'b0),
        .block_row_start  (1'b0),
        .block_frame_start(1'b0),
        .beat_valid       (short_beat_valid),
        .beat_data        (short_beat_data),
        .beat_start       (short_beat_start),
        .beat_in_frame    (short_beat_in_frame),
        .beat_drop        (short_beat_drop),
        .beat_error       (short_beat_error),
        .beat_odd         (short_beat_odd),
        .beat_row_first   (short_unused_row_first),
        .beat_row_last    (short_beat_row_last),
        .beat_full_row    (short_beat_full_row),
        .beat_frame_end   (short_beat_frame_end),
        .frame_open       (short_frame_open),
        .frame_complete   (short_unused_frame_complete),
        .beat_missing     (short_beat_missing),
        .beat_ghost_end   (short_beat_ghost_end),
        .ghost_active     (short_unused_ghost),
        .frame_width      (short_unused_width),
        .frame_height     (short_unused_height)
    );

    // Pairing, occupancy and item issue
    hdr_issue_control u_issue_control (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .advance               (advance_west),
        .chain_busy            (chain_busy),
        .short_beat_valid      (short_beat_valid),
        .short_beat_data       (short_beat_data),
        .short_beat_start      (short_beat_start),
        .short_beat_in_frame   (short_beat_in_frame),
        .short_beat_drop       (short_beat_drop),
        .short_beat_error      (short_beat_error),
        .short_beat_odd        (short_beat_odd),
        .short_beat_row_last   (short_beat_row_last),
        .short_beat_full_row   (short_beat_full_row),
        .short_beat_frame_end  (short_beat_frame_end),
        .short_frame_open      (short_frame_open),
        .short_beat_ghost_end  (short_beat_ghost_end),
        .short_beat_missing    (short_beat_missing),
        .short_take            (short_take),
        .short_enter           (short_enter),
        .short_abort           (short_abort),
        .short_start_width     (short_start_width),
        .short_start_height    (short_start_height),
        .long_beat_valid       (long_beat_valid),
        .long_beat_start       (long_beat_start),
        .long_beat_in_frame    (long_beat_in_frame),
        .long_beat_drop        (long_beat_drop),
        .long_beat_error       (long_beat_error),
        .long_beat_odd         (long_beat_odd),
        .long_beat_row_first   (long_beat_row_first),
        .long_beat_row_last    (long_beat_row_last),
        .long_frame_open       (long_frame_open),
        .long_frame_complete   (long_frame_complete),
        .long_beat_missing     (long_beat_missing),
        .long_beat_ghost_end   (long_beat_ghost_end),
        .long_ghost_active     (long_ghost_active),
        .long_start_width      (committed_width),
        .long_start_height     (committed_height),
        .long_width            (long_width),
        .long_height           (long_height),
        .long_take             (long_take),
        .long_enter            (long_enter),
        .long_block_any        (long_block_any),
        .long_block_row_start  (long_block_row_start),
        .long_block_frame_start(long_block_frame_start),
        .write_slot            (write_slot),
        .queue_space           (queue_space),
        .query_ready           (query_ready),
        .query_slot            (query_slot),
        .query_quad            (query_quad),
        .long_write            (long_write),
        .long_odd              (long_odd),
        .long_row_close        (long_row_close),
        .read_request          (read_request),
        .read_slot             (read_slot),
        .read_quad             (read_quad),
        .read_rows             (read_rows),
        .issue_beat            (issue_beat),
        .issue_pad             (issue_pad),
        .issue_full_row        (issue_full_row),
        .issue_row_last        (issue_row_last),
        .issue_column          (issue_column),
        .issue_row_mod3        (issue_row_mod3),
        .issue_row_ge1         (issue_row_ge1),
        .issue_row_ge2         (issue_row_ge2),
        .mux_load              (mux_load),
        .mux_bank              (mux_bank),
        .mux_half              (mux_half),
        .mux_quad_odd          (mux_quad_odd),
        .item_valid            (item_valid),
        .item_pad              (item_pad),
        .item_tuser            (item_tuser),
        .item_row_ok           (item_row_ok),
        .item_short            (item_short),
        .frame_token           (frame_token),
        .event_pulse           (event_pulse)
    );

    // Long rows into the delay line
    hdr_long_writer u_long_writer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .beat_write   (long_write),
        .beat_odd     (long_odd),
        .beat_data    (long_beat_data),
        .row_close    (long_row_close),
        .write_slot   (write_slot),
        .queue_space  (queue_space),
        .queue_valid  (queue_valid),
        .queue_slot   (queue_slot),
        .queue_quad   (queue_quad),
        .queue_data   (queue_data),
        .queue_written(queue_written),
        .query_slot   (query_slot),
        .query_quad   (query_quad),
        .query_ready  (query_ready)
    );

    hdr_delay_line u_delay_line (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .advance      (advance_banks),
        .read_request (read_request),
        .read_slot    (read_slot),
        .read_quad    (read_quad),
        .read_rows    (read_rows),
        .queue_valid  (queue_valid),
        .queue_slot   (queue_slot),
        .queue_quad   (queue_quad),
        .queue_data   (queue_data),
        .queue_written(queue_written),
        .mux_load     (mux_load),
        .mux_bank     (mux_bank),
        .mux_half     (mux_half),
        .long_raw     (item_long_raw)
    );

    hdr_short_history u_short_history (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance       (advance_banks),
        .issue_beat    (issue_beat),
        .issue_pad     (issue_pad),
        .issue_full_row(issue_full_row),
        .issue_row_last(issue_row_last),
        .issue_column  (issue_column),
        .issue_row_mod3(issue_row_mod3),
        .issue_row_ge1 (issue_row_ge1),
        .issue_row_ge2 (issue_row_ge2),
        .issue_data    (short_beat_data),
        .mux_load      (mux_load),
        .mux_quad_odd  (mux_quad_odd),
        .mux_half      (mux_half),
        .short_prev    (item_short_prev)
    );

    // Pixel arithmetic
    hdr_normalize u_normalize (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance       (advance_channel),
        .in_valid      (item_valid),
        .in_pad        (item_pad),
        .in_tuser      (item_tuser),
        .in_row_ok     (item_row_ok),
        .in_long_raw   (item_long_raw),
        .in_short_raw  ({item_short_prev, item_short}),
        .frame_loaded  (frame_loaded),
        .black_long    (frame_black_long),
        .black_short   (frame_black_short),
        .ratio         (frame_ratio),
        .out_valid     (normalize_valid),
        .out_pad       (normalize_pad),
        .out_tuser     (normalize_tuser),
        .out_row_ok    (normalize_row_ok),
        .out_long_norm (normalize_long_norm),
        .out_short_norm(normalize_short_norm),
        .out_long_raw  (normalize_long_raw),
        .busy          (normalize_busy)
    );

    hdr_motion u_motion (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance       (advance_channel),
        .in_valid      (normalize_valid),
        .in_pad        (normalize_pad),
        .in_tuser      (normalize_tuser),
        .in_row_ok     (normalize_row_ok),
        .in_long_norm  (normalize_long_norm),
        .in_short_norm (normalize_short_norm),
        .in_long_raw   (normalize_long_raw),
        .out_valid     (motion_valid),
        .out_tuser     (motion_tuser),
        .out_tlast     (motion_tlast),
        .out_dsum      (motion_dsum),
        .out_bsum      (motion_bsum),
        .out_long_norm (motion_long_norm),
        .out_short_norm(motion_short_norm),
        .out_long_raw  (motion_long_raw),
        .busy          (motion_busy)
    );

    hdr_noise_model #(
        .NOISE_SEGMENTS(NOISE_SEGMENTS)
    ) u_noise_model (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance       (advance_east),
        .in_valid      (motion_valid),
        .in_tuser      (motion_tuser),
        .in_tlast      (motion_tlast),
        .in_dsum       (motion_dsum),
        .in_bsum       (motion_bsum),
        .in_long_norm  (motion_long_norm),
        .in_short_norm (motion_short_norm),
        .in_long_raw   (motion_long_raw),
        .noise_x       (frame_noise_x),
        .noise_y       (frame_noise_y),
        .noise_s       (frame_noise_s),
        .out_valid     (noise_valid),
        .out_tuser     (noise_tuser),
        .out_tlast     (noise_tlast),
        .out_dsum      (noise_dsum),
        .out_threshold (noise_threshold),
        .out_long_norm (noise_long_norm),
        .out_short_norm(noise_short_norm),
        .out_long_raw  (noise_long_raw),
        .busy          (noise_busy)
    );

    hdr_weight u_weight (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance       (advance_east),
        .in_valid      (noise_valid),
        .in_tuser      (noise_tuser),
        .in_tlast      (noise_tlast),
        .in_dsum       (noise_dsum),
        .in_threshold  (noise_threshold),
        .in_long_norm  (noise_long_norm),
        .in_short_norm (noise_short_norm),
        .in_long_raw   (noise_long_raw),
        .frame_loaded  (frame_loaded),
        .sat_knee      (frame_sat_knee),
        .sat_gain      (frame_sat_gain),
        .motion_gain   (frame_motion_gain),
        .out_valid     (weight_valid),
        .out_tuser     (weight_tuser),
        .out_tlast     (weight_tlast),
        .out_weight    (weight_weight),
        .out_long_norm (weight_long_norm),
        .out_short_norm(weight_short_norm),
        .busy          (weight_busy)
    );

    hdr_blend u_blend (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .advance      (advance_east),
        .in_valid     (weight_valid),
        .in_tuser     (weight_tuser),
        .in_tlast     (weight_tlast),
        .in_weight    (weight_weight),
        .in_long_norm (weight_long_norm),
        .in_short_norm(weight_short_norm),
        .out_valid    (blend_valid),
        .out_tuser    (blend_tuser),
        .out_tlast    (blend_tlast),
        .out_pixel    (blend_pixel),
        .busy         (blend_busy)
    );

    assign chain_busy = normalize_busy | motion_busy | noise_busy | weight_busy | blend_busy;

    // Output stage and advance
    hdr_out_stage u_out_stage (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .in_valid       (blend_valid),
        .in_tuser       (blend_tuser),
        .in_tlast       (blend_tlast),
        .in_pixel       (blend_pixel),
        .hdr_tready     (hdr_tready),
        .hdr_tvalid     (hdr_tvalid),
        .hdr_tuser      (hdr_tuser),
        .hdr_tlast      (hdr_tlast),
        .hdr_tdata      (hdr_tdata),
        .advance_east   (advance_east),
        .advance_channel(advance_channel),
        .advance_banks  (advance_banks),
        .advance_west   (advance_west)
    );

    assign scan_out = '0;

endmodule
