// Gila-HDR reference model

`timescale 1ns/1ps

package hdr_model_pkg;

  localparam int MAX_SEGMENTS = 32;
  localparam longint PIXEL_MAX = 64'h0F_FFFF;
  localparam longint THRESHOLD_MAX = 64'hFF_FFFF;

  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [11:0] black_long;
    logic [11:0] black_short;
    logic [15:0] ratio;
    logic [11:0] sat_knee;
    logic [15:0] sat_gain;
    logic [15:0] motion_gain;
    logic [MAX_SEGMENTS-1:0][15:0] noise_x;
    logic [MAX_SEGMENTS-1:0][15:0] noise_y;
    logic [MAX_SEGMENTS-1:0][15:0] noise_s;
  } hdr_params_t;

  typedef logic [11:0] raw_frame_t[];
  typedef logic [19:0] hdr_frame_t[];

  // Block identifier "GH", major version 1, layout revision 1
  localparam logic [31:0] ID_VALUE = 32'h4748_0101;

  // STATUS bits above the event flags
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0100;
  localparam logic [31:0] STATUS_CORE_RESET_SEEN = 32'h0000_0200;

  // Register reset values
  function automatic hdr_params_t default_params(int segments);
    hdr_params_t p;
    p = '0;
    p.width = 11'd1920;
    p.height = 11'd1080;
    p.ratio = 16'h0800;
    p.sat_knee = 12'd3584;
    p.sat_gain = 16'h0080;
    p.motion_gain = 16'h0100;
    for (int i = 0; i < segments; i++) begin
      p.noise_x[i] = 16'(2048 * i);
      p.noise_s[i] = 16'h0100;
    end
    return p;
  endfunction

  function automatic longint sub_clamp(longint a, longint b);
    return (a > b) ? a - b : 0;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max_of(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Normalization
  function automatic longint normalize_long(longint raw, hdr_params_t p);
    return sub_clamp(raw, longint'(p.black_long)) << 4;
  endfunction

  function automatic longint normalize_short(longint raw, hdr_params_t p);
    longint clamped;
    longint product;
    clamped = sub_clamp(raw, longint'(p.black_short));
    product = clamped * longint'(p.ratio);
    return min_of((product + 64) >> 7, PIXEL_MAX);
  endfunction

  // Noise model
  function automatic int segment_index(longint level, hdr_params_t p, int segments);
    int index;
    index = 0;
    for (int j = 1; j < segments; j++)
      if (longint'(p.noise_x[j]) <= level)
        index++;
    return index;
  endfunction

  function automatic longint noise_threshold(longint level, hdr_params_t p, int segments);
    int index;
    longint start;
    longint offset;
    longint threshold;
    index = segment_index(level, p, segments);
    start = (index == 0) ? 0 : longint'(p.noise_x[index]);
    offset = sub_clamp(level, start);
    threshold = longint'(p.noise_y[index]) * 256 + ((offset * longint'(p.noise_s[index])) >> 4);
    return min_of(threshold, THRESHOLD_MAX);
  endfunction

  // Weight
  function automatic longint motion_weight(longint difference, longint threshold, hdr_params_t p);
    longint excess;
    excess = min_of(sub_clamp(difference, threshold) >> 4, 65535);
    return min_of((excess * longint'(p.motion_gain)) >> 8, 256);
  endfunction

  function automatic longint saturation_weight(longint raw_long, hdr_params_t p);
    longint excess;
    excess = sub_clamp(raw_long, longint'(p.sat_knee));
    return min_of((excess * longint'(p.sat_gain)) >> 8, 256);
  endfunction

  // Blend
  function automatic longint blend(longint weight, longint long_norm, longint short_norm);
    return (weight * short_norm + (256 - weight) * long_norm + 128) >> 8;
  endfunction

  // Merge one pixel from its window sums
  function automatic longint merge_pixel(longint difference, longint brightness, longint raw_long,
                                         longint long_norm, longint short_norm,
                                         hdr_params_t p, int segments);
    longint threshold;
    longint weight;
    threshold = noise_threshold(brightness >> 8, p, segments);
    weight = max_of(saturation_weight(raw_long, p), motion_weight(difference, threshold, p));
    return blend(weight, long_norm, short_norm);
  endfunction

  // Merge a frame pair. Rows 0 to rows-1 are produced, and the last of them has only
  // last_width pixels when a framing error cut it. Columns at or beyond a row's width
  // are outside the frame for every row of that row's window.
  function automatic hdr_frame_t merge_frame(hdr_params_t p, int segments, int width,
                                             int rows, int last_width,
                                             raw_frame_t long_raw, raw_frame_t short_raw);
    hdr_frame_t result;
    longint long_norm[];
    longint short_norm[];
    int total;
    int out_index;

    // Normalize every pixel once
    total = width * rows;
    long_norm = new[total];
    short_norm = new[total];
    for (int i = 0; i < total; i++) begin
      long_norm[i] = normalize_long(longint'(long_raw[i]), p);
      short_norm[i] = normalize_short(longint'(short_raw[i]), p);
    end

    // Walk the output pixels in stream order
    result = new[width * (rows - 1) + last_width];
    out_index = 0;
    for (int row = 0; row < rows; row++) begin
      int row_width;
      row_width = (row == rows - 1) ? last_width : width;
      for (int column = 0; column < row_width; column++) begin
        longint difference;
        longint brightness;
        int centre;
        difference = 0;
        brightness = 0;
        for (int window_row = row - 2; window_row <= row; window_row++) begin
          for (int window_column = column - 2; window_column <= column + 2; window_column++) begin
            int position;
            if (window_row < 0 || window_column < 0 || window_column >= row_width)
              continue;
            position = window_row * width + window_column;
            difference += (long_norm[position] > short_norm[position]) ?
                          long_norm[position] - short_norm[position] :
                          short_norm[position] - long_norm[position];
            brightness += short_norm[position];
          end
        end
        centre = row * width + column;
        result[out_index] = 20'(merge_pixel(difference, brightness, longint'(long_raw[centre]),
                                            long_norm[centre], short_norm[centre], p, segments));
        out_index++;
      end
    end
    return result;
  endfunction

  // Brightness level of one pixel of a complete frame
  function automatic longint window_level(hdr_params_t p, int width, raw_frame_t short_raw,
                                          int row, int column);
    longint brightness;
    brightness = 0;
    for (int window_row = row - 2; window_row <= row; window_row++)
      for (int window_column = column - 2; window_column <= column + 2; window_column++)
        if (window_row >= 0 && window_column >= 0 && window_column < width)
          brightness += normalize_short(longint'(short_raw[window_row * width + window_column]), p);
    return brightness >> 8;
  endfunction

  // Both ramp weights of one pixel of a complete frame
  function automatic void pixel_weights(hdr_params_t p, int segments, int width,
                                        raw_frame_t long_raw, raw_frame_t short_raw,
                                        int row, int column,
                                        output longint saturation, output longint motion);
    longint difference;
    longint brightness;
    difference = 0;
    brightness = 0;
    for (int window_row = row - 2; window_row <= row; window_row++) begin
      for (int window_column = column - 2; window_column <= column + 2; window_column++) begin
        longint long_norm;
        longint short_norm;
        if (window_row < 0 || window_column < 0 || window_column >= width)
          continue;
        long_norm = normalize_long(longint'(long_raw[window_row * width + window_column]), p);
        short_norm = normalize_short(longint'(short_raw[window_row * width + window_column]), p);
        difference += (long_norm > short_norm) ? long_norm - short_norm : short_norm - long_norm;
        brightness += short_norm;
      end
    end
    saturation = saturation_weight(longint'(long_raw[row * width + column]), p);
    motion = motion_weight(difference, noise_threshold(brightness >> 8, p, segments), p);
  endfunction

  // Check the arithmetic against hand-worked values
  function automatic int self_check();
    hdr_params_t p;
    raw_frame_t long_raw;
    raw_frame_t short_raw;
    hdr_frame_t merged;
    int errors;
    errors = 0;

    // Normalization, rounding and saturation
    p = default_params(16);
    p.black_long = 12'd64;
    p.black_short = 12'd10;
    if (normalize_long(1000, p) != 14976) errors++;
    if (normalize_long(20, p) != 0) errors++;
    if (normalize_short(1000, p) != 15840) errors++;
    if (normalize_short(5, p) != 0) errors++;
    p.black_short = 12'd0;
    p.ratio = 16'd21;
    if (normalize_short(3, p) != 0) errors++;
    p.ratio = 16'd22;
    if (normalize_short(3, p) != 1) errors++;
    p.ratio = 16'hFFFF;
    if (normalize_short(4095, p) != 1048575) errors++;
    if (normalize_short(2047, p) != 1048048) errors++;

    // Segment count with unordered breakpoints
    p = default_params(4);
    p.noise_x[1] = 16'd100;
    p.noise_x[2] = 16'd50;
    p.noise_x[3] = 16'd300;
    p.noise_y[1] = 16'd7;
    p.noise_y[2] = 16'd10;
    p.noise_s[2] = 16'h0100;
    if (noise_threshold(75, p, 4) != 7 * 256) errors++;
    if (noise_threshold(120, p, 4) != 3680) errors++;
    if (noise_threshold(49, p, 4) != 49 * 16) errors++;
    p.noise_y[3] = 16'hFFFF;
    p.noise_s[3] = 16'hFFFF;
    if (noise_threshold(1300, p, 4) != THRESHOLD_MAX) errors++;

    // Ramps and blend
    p = default_params(16);
    if (motion_weight(100000, 3680, p) != 256) errors++;
    if (motion_weight(5000, 3680, p) != 82) errors++;
    if (motion_weight(3000, 3680, p) != 0) errors++;
    if (saturation_weight(3700, p) != 58) errors++;
    if (saturation_weight(3000, p) != 0) errors++;
    if (blend(82, 14976, 15840) != 15253) errors++;
    if (blend(256, 0, PIXEL_MAX) != PIXEL_MAX) errors++;

    // Border rule on a flat 16 x 3 frame, then the same frame cut after 4 pixels of row 0
    long_raw = new[48];
    short_raw = new[48];
    foreach (long_raw[i]) begin
      long_raw[i] = 12'd100;
      short_raw[i] = 12'd50;
    end
    merged = merge_frame(p, 16, 16, 3, 16, long_raw, short_raw);
    if (merged.size() != 48) errors++;
    else begin
      if (merged[0] != 1159) errors++;
      if (merged[1] != 1013) errors++;
      if (merged[16] != 800) errors++;
      if (merged[37] != 800) errors++;
      if (merged[15] != 1159) errors++;
    end
    if (window_level(p, 16, short_raw, 2, 5) != 46) errors++;
    merged = merge_frame(p, 16, 16, 1, 4, long_raw, short_raw);
    if (merged.size() != 4) errors++;
    else begin
      if (merged[2] != 1013) errors++;
      if (merged[3] != 1159) errors++;
    end
    return errors;
  endfunction

endpackage
