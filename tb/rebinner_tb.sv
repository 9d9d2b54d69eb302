`timescale 1ns/1ps

module rebinner_tb;

  localparam int TAPS = `REBINNER_TAPS;
  localparam int LATENCY = 13 + TAPS;
  localparam int TAP_WORDS = TAPS / 2 + 1;
  localparam int RAY_WORDS = TAP_WORDS + 1;
  localparam int BEATS = 2048;
  localparam int SLOTS = 4;
  localparam int RING_POLLS = 64;
  localparam int PARTIAL_RAYS = 16;
  localparam int PARTIAL_PERCENT = 24;
  localparam int TIMED_SKEWS = 40;
  localparam int END_CYCLES_IN_OUTPUT = 5;
  localparam int END_CYCLES_AFTER = 3;
  localparam real SAMPLE_WINDOW = 0.5;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam logic [9:0] GEOMETRY_BASE = 10'h200;
  localparam logic [9:0] GEOMETRY_ANGLE_STEP = 10'h201;
  localparam logic [9:0] GEOMETRY_CHANNEL_STEP = 10'h202;
  localparam logic [9:0] GEOMETRY_COMMIT = 10'h203;
  localparam logic [9:0] ACTIVE_BASE = 10'h204;
  localparam logic [9:0] ACTIVE_ANGLE_STEP = 10'h205;
  localparam logic [9:0] ACTIVE_CHANNEL_STEP = 10'h206;
  localparam logic [9:0] STATUS = 10'h207;
  localparam logic [9:0] CONFIG = 10'h208;

  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  localparam logic [1:0] RESPONSE_OK = 2'd0;
  localparam logic [1:0] RESPONSE_ERROR = 2'd2;
  localparam logic [1:0] RESPONSE_BUSY = 2'd3;

  localparam int DEFAULT_ANGLE_STEP = 32'h0001_0000;

  // metal revision that CONFIG must report
  localparam logic [3:0] EXPECTED_REVISION = 4'd0;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = 32'd0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_out;

  rebinner dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // run control
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  int     max_errors = 5;
  real    clk_period = 13.333;
  real    ring_period = 100.0;
  real    watchdog_us = 5000.0;
  bit     checks_on = 1'b0;

  // added once to a low phase of ring_clk, to move its phase against clk
  realtime ring_stretch = 0.0;

  // clocks
  longint  cycle = 0;
  longint  ring_edges = 0;
  realtime last_clk_rise = 0.0;
  realtime last_ring_rise = 0.0;
  realtime clk_rise_period = 13.333;
  realtime ring_rise_period = 100.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    fork
      begin
        #5.0;
        forever begin
          clk = 1'b1;
          #(clk_period / 2.0);
          clk = 1'b0;
          #(clk_period / 2.0);
        end
      end
      begin
        #23.7;
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0 + ring_stretch);
          ring_stretch = 0.0;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (last_clk_rise > 0.0)
      clk_rise_period <= $realtime - last_clk_rise;
    last_clk_rise <= $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (last_ring_rise > 0.0)
      ring_rise_period <= $realtime - last_ring_rise;
    last_ring_rise <= $realtime;
  end

  // rising edges of each clock since both resets were last high
  int clk_edges_both_high = 0;
  int ring_edges_both_high = 0;

  always @(posedge clk or negedge rst_n or negedge ring_rst_n) begin
    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1)
      clk_edges_both_high <= 0;
    else
      clk_edges_both_high <= clk_edges_both_high + 1;
  end

  always @(posedge ring_clk or negedge rst_n or negedge ring_rst_n) begin
    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1)
      ring_edges_both_high <= 0;
    else
      ring_edges_both_high <= ring_edges_both_high + 1;
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog expired at %0t in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL (%0d errors, test %s)", errors, test_name);
      $finish;
    end
  endfunction

  // random numbers
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'(64'(random32()) % span));
  endfunction

  // reference model state
  typedef struct {
    logic [31:0] value;
    bit          known;
    longint      t_min;
    longint      t_max;
  } word_version_t;

  typedef struct {
    int     base;
    int     angle_step;
    int     channel_step;
    longint t_min;
    longint t_max;
  } geometry_version_t;

  typedef struct {
    int     index;
    int     slot;
    longint t_last;
  } tile_t;

  word_version_t     table_history [512][$];
  geometry_version_t geometry_history [$];
  int                staging_base = 0;
  int                staging_angle_step = DEFAULT_ANGLE_STEP;
  int                staging_channel_step = 0;

  int          samples [SLOTS][16][64][4];
  logic [31:0] got_beats [SLOTS][BEATS];
  int          position_view [16][64];
  int          position_weight [16][64];

  logic [31:0] tap_image [256];
  logic [31:0] row_image [256];

  // statistics
  int  tiles_checked = 0;
  int  tiles_ambiguous = 0;
  longint beats_checked = 0;
  longint beats_unchecked = 0;
  bit  check_last_word = 1'b0;
  int  last_word_tiles = 0;
  bit  count_saturation = 1'b0;
  bit  saturation_wanted = 1'b0;
  int  saturated_high = 0;
  int  saturated_low = 0;
  bit  compare_file = 1'b0;
  logic [31:0] file_expected [BEATS];

  initial begin
    for (int w = 0; w < 512; w++)
      table_history[w].push_back('{value: 32'd0, known: 1'b0, t_min: 0, t_max: 0});
    geometry_history.push_back('{base: 0, angle_step: DEFAULT_ANGLE_STEP, channel_step: 0, t_min: 0, t_max: 0});
  end

  function automatic logic [31:0] table_latest(int word);
    return table_history[word][table_history[word].size() - 1].value;
  endfunction

  function automatic bit table_known(int word);
    return table_history[word][table_history[word].size() - 1].known;
  endfunction

  function automatic void set_positions(int base, int angle_step, int channel_step);
    longint position;
    longint view;
    int a;
    int c;
    for (int i = 0; i < 1024; i++) begin
      a = i >> 6;
      c = i & 63;
      position = longint'(base) + longint'(a) * longint'(angle_step) - longint'(c) * longint'(channel_step);
      if (position < 0)
        position = 0;
      if (position > 15 * 65536)
        position = 15 * 65536;
      view = position >>> 16;
      if (view > 14)
        view = 14;
      position_view[a][c] = int'(view);
      position_weight[a][c] = int'((position - view * 65536) >>> 1);
    end
  endfunction

  function automatic int model_lane(int slot, int angle, logic [31:0] tap0, logic [31:0] tap1,
                                    logic [31:0] tap2, logic [31:0] row);
    longint weight [5];
    longint sum [4];
    longint radial [4];
    longint difference;
    longint azimuthal;
    longint gain;
    longint result;
    int first;
    int channel;
    int view;
    int lower;
    first = int'($signed(tap0[7:0]));
    weight[0] = longint'($signed(tap0[31:16]));
    weight[1] = longint'($signed(tap1[15:0]));
    weight[2] = longint'($signed(tap1[31:16]));
    weight[3] = longint'($signed(tap2[15:0]));
    weight[4] = longint'($signed(tap2[31:16]));
    for (int q = 0; q < 4; q++)
      sum[q] = 0;
    for (int j = 0; j < TAPS; j++) begin
      channel = first + j;
      if (channel < 0)
        channel = 0;
      if (channel > 63)
        channel = 63;
      view = position_view[angle][channel];
      for (int q = 0; q < 4; q++) begin
        difference = longint'(samples[slot][view + 1][channel][q]) - longint'(samples[slot][view][channel][q]);
        azimuthal = longint'(samples[slot][view][channel][q]) +
                    ((difference * longint'(position_weight[angle][channel])) >>> 15);
        sum[q] = sum[q] + weight[j] * azimuthal;
      end
    end
    for (int q = 0; q < 4; q++)
      radial[q] = sum[q] >>> 14;
    lower = int'(row[1:0]);
    if (lower == 3)
      lower = 2;
    gain = longint'(row[31:16]);
    if (gain > 32768)
      gain = 32768;
    result = radial[lower] + (((radial[lower + 1] - radial[lower]) * gain + 16384) >>> 15);
    if (count_saturation && result > 32767)
      saturated_high++;
    if (count_saturation && result < -32768)
      saturated_low++;
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return int'(result);
  endfunction

  // table versions that reads between t_first and t_last can see
  function automatic void word_range(int word, longint t_first, longint t_last, output int low, output int high);
    low = 0;
    high = 0;
    for (int i = 0; i < table_history[word].size(); i++) begin
      if (table_history[word][i].t_max <= t_first)
        low = i;
      if (table_history[word][i].t_min <= t_last)
        high = i;
    end
    if (high < low)
      high = low;
  endfunction

  function automatic int evaluate_tile(int slot, longint t_last, int geometry_index, bit report,
                                       output int checked, output bit ambiguous);
    int low [512];
    int high [512];
    int floor [512];
    int word [RAY_WORDS];
    int start [RAY_WORDS];
    int best [RAY_WORDS];
    int version [RAY_WORDS];
    int combinations;
    int rest;
    int mismatches;
    int printed;
    int m;
    int r;
    int k;
    bit unknown;
    bit matched;
    logic [31:0] tap [3];
    logic [31:0] row;
    logic [31:0] expected;
    logic [31:0] first_expected;
    geometry_version_t geometry;
    geometry = geometry_history[geometry_index];
    set_positions(geometry.base, geometry.angle_step, geometry.channel_step);
    for (int w = 0; w < 512; w++) begin
      word_range(w, t_last - 2, t_last + LATENCY + BEATS + 2, low[w], high[w]);
      floor[w] = low[w];
    end
    mismatches = 0;
    printed = 0;
    checked = 0;
    ambiguous = 1'b0;
    for (int b = 0; b < BEATS; b++) begin
      m = b >> 8;
      r = (b >> 2) & 63;
      k = b & 3;
      for (int i = 0; i < TAP_WORDS; i++)
        word[i] = 4 * r + i;
      word[TAP_WORDS] = 256 + 4 * r + k;
      unknown = 1'b0;
      combinations = 1;
      for (int i = 0; i < RAY_WORDS; i++) begin
        start[i] = floor[word[i]];
        best[i] = high[word[i]];
        if (high[word[i]] > start[i])
          ambiguous = 1'b1;
        for (int v = start[i]; v <= high[word[i]]; v++)
          if (!table_history[word[i]][v].known)
            unknown = 1'b1;
        combinations = combinations * (high[word[i]] - start[i] + 1);
      end
      if (unknown)
        continue;

      // every mix of the versions the reads can see
      matched = 1'b0;
      first_expected = 32'd0;
      for (int n = 0; n < combinations; n++) begin
        rest = n;
        for (int i = 0; i < RAY_WORDS; i++) begin
          version[i] = start[i] + rest % (high[word[i]] - start[i] + 1);
          rest = rest / (high[word[i]] - start[i] + 1);
        end
        tap[2] = 32'd0;
        for (int i = 0; i < TAP_WORDS; i++)
          tap[i] = table_history[word[i]][version[i]].value;
        row = table_history[word[TAP_WORDS]][version[TAP_WORDS]].value;
        expected[15:0] = 16'(model_lane(slot, 2 * m, tap[0], tap[1], tap[2], row));
        expected[31:16] = 16'(model_lane(slot, 2 * m + 1, tap[0], tap[1], tap[2], row));
        if (n == 0)
          first_expected = expected;
        if (expected === got_beats[slot][b]) begin
          for (int i = 0; i < RAY_WORDS; i++)
            if (!matched || version[i] < best[i])
              best[i] = version[i];
          matched = 1'b1;
        end
      end
      if (matched) begin
        checked++;
        for (int i = 0; i < RAY_WORDS; i++)
          floor[word[i]] = best[i];
      end else begin
        mismatches++;
        if (report && printed < 6) begin
          printed++;
          $display("  beat %0d (angle pair %0d, ray %0d, row %0d): expected %08h, got %08h", b, m, r, k,
                   first_expected, got_beats[slot][b]);
          for (int i = 0; i < RAY_WORDS; i++)
            for (int v = 0; v < table_history[word[i]].size(); v++)
              if (table_history[word[i]][v].t_max > t_last - 4 * BEATS && table_history[word[i]][v].t_min < t_last + 2 * BEATS)
                $display("    word %03h version %0d = %08h, lands %0d to %0d cycles after the last beat%s", word[i], v,
                         table_history[word[i]][v].value, table_history[word[i]][v].t_min - t_last,
                         table_history[word[i]][v].t_max - t_last, v < start[i] ? " (excluded by earlier reads)" : "");
          // fields of the tap words that explain the beat
          row = table_history[word[TAP_WORDS]][high[word[TAP_WORDS]]].value;
          for (int mix = 0; mix < (1 << (TAPS + 1)); mix++) begin
            logic [31:0] older [3];
            logic [31:0] newer [3];
            older[2] = 32'd0;
            newer[2] = 32'd0;
            for (int i = 0; i < TAP_WORDS; i++) begin
              older[i] = table_history[word[i]][low[word[i]]].value;
              newer[i] = table_history[word[i]][high[word[i]]].value;
            end
            tap[0] = {mix[1] ? newer[0][31:16] : older[0][31:16], 8'd0, mix[0] ? newer[0][7:0] : older[0][7:0]};
            tap[1] = {mix[3] ? newer[1][31:16] : older[1][31:16], mix[2] ? newer[1][15:0] : older[1][15:0]};
            tap[2] = {16'd0, mix[4] ? newer[2][15:0] : older[2][15:0]};
            expected[15:0] = 16'(model_lane(slot, 2 * m, tap[0], tap[1], tap[2], row));
            expected[31:16] = 16'(model_lane(slot, 2 * m + 1, tap[0], tap[1], tap[2], row));
            if (expected === got_beats[slot][b])
              $display("    matches with fields from the new words in mask %0b (c0 in bit 0, w_j in bit j + 1)", mix);
          end
        end
      end
    end
    return mismatches;
  endfunction

  function automatic void check_tile(tile_t tile);
    int low;
    int high;
    int mismatches;
    int checked;
    int differing;
    int unused;
    bit ambiguous;
    bit passed;
    int saved [2];
    low = 0;
    high = 0;
    for (int i = 0; i < geometry_history.size(); i++) begin
      if (geometry_history[i].t_max <= tile.t_last)
        low = i;
      if (geometry_history[i].t_min <= tile.t_last)
        high = i;
    end
    if (high < low)
      high = low;
    passed = 1'b0;
    checked = 0;
    ambiguous = 1'b0;
    for (int g = high; g >= low && !passed; g--) begin
      mismatches = evaluate_tile(tile.slot, tile.t_last, g, 1'b0, checked, ambiguous);
      if (mismatches == 0)
        passed = 1'b1;
    end
    if (!passed) begin
      $display("tile %0d (last beat at edge %0d) differs from the model:", tile.index, tile.t_last);
      mismatches = evaluate_tile(tile.slot, tile.t_last, high, 1'b1, checked, ambiguous);
      fail($sformatf("tile %0d: %0d of %0d output beats wrong", tile.index, mismatches, BEATS));
    end
    tiles_checked++;
    if (ambiguous || high > low)
      tiles_ambiguous++;
    beats_checked += checked;
    beats_unchecked += BEATS - checked;

    // saturation statistics on the latest setup
    if (passed && count_saturation == 1'b0 && saturation_wanted) begin
      count_saturation = 1'b1;
      void'(evaluate_tile(tile.slot, tile.t_last, high, 1'b0, unused, ambiguous));
      count_saturation = 1'b0;
    end

    // the last word of the tile must change some output
    if (passed && check_last_word) begin
      saved[0] = samples[tile.slot][15][63][2];
      saved[1] = samples[tile.slot][15][63][3];
      samples[tile.slot][15][63][2] = saved[0] ^ 32'h5a5a;
      samples[tile.slot][15][63][3] = saved[1] ^ 32'h3c3c;
      samples[tile.slot][15][63][2] = int'($signed(16'(samples[tile.slot][15][63][2])));
      samples[tile.slot][15][63][3] = int'($signed(16'(samples[tile.slot][15][63][3])));
      differing = evaluate_tile(tile.slot, tile.t_last, high, 1'b0, unused, ambiguous);
      samples[tile.slot][15][63][2] = saved[0];
      samples[tile.slot][15][63][3] = saved[1];
      if (differing == 0)
        fail($sformatf("tile %0d: no output depends on the last input word, so it goes unchecked", tile.index));
      else
        last_word_tiles++;
    end

    // vectors of the reference model
    if (compare_file) begin
      mismatches = 0;
      for (int b = 0; b < BEATS; b++)
        if (got_beats[tile.slot][b] !== file_expected[b]) begin
          if (mismatches < 6)
            $display("  model vector beat %0d: expected %08h, got %08h", b, file_expected[b], got_beats[tile.slot][b]);
          mismatches++;
        end
      if (mismatches != 0)
        fail($sformatf("tile %0d: %0d beats differ from expected.hex", tile.index, mismatches));
    end
  endfunction

  // input stream
  bit     stream_on = 1'b0;
  int     stream_tile_limit = 0;
  int     stream_beat_limit = BEATS;
  int     gap_permille = 0;
  int     first_beat_stall = 0;
  int     last_beat_stall = 0;
  int     long_stall_tile = -1;
  int     long_stall_cycles = 0;
  int     data_mode = 0;
  logic [31:0] file_input [BEATS];
  int          carry_samples [64][4];

  logic        drive_valid = 1'b0;
  logic [31:0] drive_data = 32'd0;
  bit          ready_seen = 1'b0;
  int          stall_left = 0;
  int          in_beat = 0;
  int          in_tile = 0;
  longint      core_up_from = NEVER;
  tile_t       out_queue [$];
  longint      tile_ends [$];

  // output observation
  longint first_valid_cycle = -1;
  longint last_valid_cycle = -1;
  longint valid_beats = 0;
  int     latency_seen = -1;
  int     latency_rises = 0;
  bit     previous_out_valid = 1'b0;

  // status and out_valid of each cycle, for STATUS reads
  logic [31:0] status_value [4096];
  bit          output_seen [4096];

  function automatic logic [15:0] make_sample();
    case (data_mode)
      1: begin
        if (random_range(0, 1) == 1)
          return 16'h8000 + 16'(random_range(0, 255));
        return 16'h7fff - 16'(random_range(0, 255));
      end
      default: return 16'(random32());
    endcase
  endfunction

  // adjacent views differ by 1 or 2 modulo 32768, so a view product at weight 0x7fff leaves 0x7ffe,
  // 0x7fff, 1 or 2 in its low 15 bits, and an error of a few units carries into bit 15
  function automatic int carry_sample(int previous);
    int next;
    next = previous + (random_range(0, 1) == 1 ? 1 : -1) * random_range(1, 2) + 32768 * random_range(-1, 1);
    if (next > 32767)
      next = next - 65536;
    if (next < -32768)
      next = next + 65536;
    return next;
  endfunction

  function automatic logic [31:0] next_beat_data();
    int view;
    int channel;
    int pair;
    if (data_mode == 2)
      return file_input[in_beat];
    if (data_mode == 3) begin
      view = in_beat >> 7;
      channel = (in_beat >> 1) & 63;
      pair = in_beat & 1;
      for (int q = 2 * pair; q < 2 * pair + 2; q++)
        carry_samples[channel][q] = (view == 0) ? random_range(-32768, 32767) : carry_sample(carry_samples[channel][q]);
      return {16'(carry_samples[channel][2 * pair + 1]), 16'(carry_samples[channel][2 * pair])};
    end
    if (data_mode == 1 && random_range(0, 3) != 0)
      return {make_sample(), make_sample()};
    return random32();
  endfunction

  function automatic void accept_beat(logic [31:0] data);
    int slot;
    int view;
    int channel;
    int pair;
    slot = in_tile % SLOTS;
    view = in_beat >> 7;
    channel = (in_beat >> 1) & 63;
    pair = in_beat & 1;
    samples[slot][view][channel][2 * pair] = int'($signed(data[15:0]));
    samples[slot][view][channel][2 * pair + 1] = int'($signed(data[31:16]));
    if (in_beat == BEATS - 1) begin
      out_queue.push_back('{index: in_tile, slot: slot, t_last: cycle});
      tile_ends.push_back(cycle);
      if (tile_ends.size() > 2)
        void'(tile_ends.pop_front());
      in_tile++;
      in_beat = 0;
      stall_left = first_beat_stall;
    end else begin
      in_beat++;
      if (in_beat == BEATS - 1)
        stall_left = (in_tile == long_stall_tile) ? long_stall_cycles : last_beat_stall;
    end
  endfunction

  // STATUS[11] is 1 from the cycle after a tile's last beat is accepted to the cycle of its last output beat
  function automatic void record_status();
    bit pending;
    pending = 1'b0;
    foreach (tile_ends[i])
      if (cycle >= tile_ends[i] && cycle - tile_ends[i] < LATENCY + BEATS)
        pending = 1'b1;
    status_value[cycle[11:0]] = {16'(in_tile), 4'd0, pending, 11'(in_beat)};
    output_seen[cycle[11:0]] = (out_valid === 1'b1);
  endfunction

  function automatic void check_output();
    bit expected_valid;
    longint offset;
    tile_t head;
    expected_valid = 1'b0;
    offset = 0;
    if (out_queue.size() > 0) begin
      head = out_queue[0];
      offset = cycle - head.t_last - LATENCY;
      if (offset >= 0 && offset < BEATS)
        expected_valid = 1'b1;
    end
    if (!checks_on)
      return;
    if (out_valid === 1'b1 && !previous_out_valid && tile_ends.size() > 0) begin
      latency_seen = int'(cycle - tile_ends[tile_ends.size() - 1]);
      latency_rises++;
    end
    previous_out_valid = (out_valid === 1'b1);
    if (out_valid === 1'b1) begin
      if (first_valid_cycle < 0)
        first_valid_cycle = cycle;
      last_valid_cycle = cycle;
      valid_beats++;
    end
    if (out_valid !== expected_valid) begin
      if (expected_valid)
        fail($sformatf("out_valid %b at edge %0d, expected beat %0d of tile %0d (last input beat at edge %0d)",
                       out_valid, cycle, offset, head.index, head.t_last));
      else
        fail($sformatf("out_valid %b at edge %0d outside every read phase", out_valid, cycle));
    end
    if (expected_valid) begin
      got_beats[head.slot][offset] = out_data;
      if (offset == BEATS - 1) begin
        check_tile(head);
        void'(out_queue.pop_front());
      end
    end
  endfunction

  function automatic void reset_stream();
    in_beat = 0;
    in_tile = 0;
    out_queue.delete();
    tile_ends.delete();
    stall_left = first_beat_stall;
  endfunction

  always @(negedge clk) begin
    bit accepted;
    bit expected_ready;
    accepted = drive_valid && ready_seen;
    if (accepted)
      accept_beat(drive_data);
    if (rst_n !== 1'b1)
      reset_stream();

    expected_ready = (rst_n === 1'b1) && (cycle >= core_up_from);
    if (checks_on && in_ready !== expected_ready)
      fail($sformatf("in_ready %b at edge %0d, expected %b", in_ready, cycle, expected_ready));
    check_output();
    record_status();
    ready_seen = (in_ready === 1'b1);

    // next beat
    if (accepted || !drive_valid) begin
      if (stream_on && in_tile < stream_tile_limit && !(in_tile == stream_tile_limit - 1 && in_beat >= stream_beat_limit)
          && stall_left == 0 && random_range(0, 999) >= gap_permille) begin
        drive_valid = 1'b1;
        drive_data = next_beat_data();
      end else begin
        if (stall_left > 0 && rst_n === 1'b1)
          stall_left--;
        drive_valid = 1'b0;
        drive_data = random32();
      end
    end
    in_valid = drive_valid;
    in_data = drive_data;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_tiles_checked(int count);
    longint limit;
    limit = cycle + longint'(count - tiles_checked + 2) * 4 * BEATS + 100000;
    while (tiles_checked < count && cycle < limit)
      @(negedge clk);
    if (tiles_checked < count)
      fail($sformatf("only %0d of %0d tiles came out", tiles_checked, count));
  endtask

  task automatic wait_input_beats(int tile, int beat);
    while (!(in_tile > tile || (in_tile == tile && in_beat >= beat)))
      @(negedge clk);
  endtask

  task automatic drain_stream();
    longint limit;
    stream_beat_limit = BEATS;
    stream_tile_limit = (in_beat == 0) ? in_tile : in_tile + 1;
    limit = cycle + 4 * BEATS + long_stall_cycles;
    while ((out_queue.size() > 0 || in_beat != 0) && cycle < limit)
      @(negedge clk);
    if (in_beat != 0 || out_queue.size() > 0)
      fail($sformatf("stream did not drain, tile %0d beat %0d", in_tile, in_beat));
    stream_on = 1'b0;
    wait_cycles(LATENCY + 4);
  endtask

  task automatic wait_mid_tile(int beat);
    while (!(in_tile >= 1 && in_beat == beat))
      @(negedge clk);
  endtask

  // ring model
  logic [9:0]  model_last_address = 10'd0;
  logic [31:0] model_response = 32'd0;
  bit          model_error = 1'b0;
  int          model_toggles = 0;
  bit          command_in_flight = 1'b0;
  longint      flight_update_edge = 0;
  longint      flight_earliest = 0;
  longint      flight_latest = 0;
  int          flight_word = -1;
  bit          flight_geometry = 1'b0;
  bit          read_pending = 1'b0;
  int          read_kind = 0;
  logic [31:0] read_value = 32'd0;
  longint      status_first = 0;
  longint      status_last = 0;
  longint      update_cycle = 0;
  longint      update_edge = 0;
  realtime     update_time = 0.0;
  bit          busy_excused = 1'b0;
  int          late_acknowledges_checked = 0;
  int          config_reads_checked = 0;
  logic [9:0]  read_address = 10'd0;
  int          table_reads_checked = 0;

  task automatic ring_drive(bit capture, bit shift, bit update, bit data);
    ring_capture = capture;
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
  endtask

  function automatic bit is_table(logic [9:0] address);
    return address < 10'h200;
  endfunction

  function automatic void model_ring_reset();
    model_last_address = 10'd0;
    model_response = 32'd0;
    model_error = 1'b0;
    model_toggles = 0;
    command_in_flight = 1'b0;
    read_pending = 1'b0;
    flight_word = -1;
    flight_geometry = 1'b0;
    busy_excused = 1'b1;
  endfunction

  function automatic void model_core_reset();
    staging_base = 0;
    staging_angle_step = DEFAULT_ANGLE_STEP;
    staging_channel_step = 0;
    geometry_history.push_back('{base: 0, angle_step: DEFAULT_ANGLE_STEP, channel_step: 0, t_min: cycle, t_max: cycle});
    busy_excused = 1'b1;
  endfunction

  // first and last ring edge after the update at which a capture can first show the command complete
  function automatic void plan_completion(logic [1:0] op, logic [9:0] address);
    int first_edge;
    int last_edge;
    realtime sample;
    realtime acknowledge_early;
    realtime acknowledge_late;

    // acknowledge edges of Rebinner interface, section Operations and status
    first_edge = 4;
    last_edge = 4;
    if (is_table(address) && op == OP_WRITE) begin
      first_edge = 7;
      last_edge = 8;
    end else if (is_table(address)) begin
      first_edge = 8;
      last_edge = 8;
    end

    // first clk rise after the update edge
    sample = last_clk_rise;
    while (sample > update_time)
      sample = sample - clk_rise_period;
    while (sample < update_time)
      sample = sample + clk_rise_period;
    acknowledge_early = sample + (first_edge - 1) * clk_rise_period;
    acknowledge_late = sample + (last_edge - 1) * clk_rise_period;
    if (sample - update_time < SAMPLE_WINDOW)
      acknowledge_late = acknowledge_late + clk_rise_period;

    // the ring samples the acknowledge at the next ring edge and shows the completed status from the third edge after
    flight_earliest = longint'($floor((acknowledge_early - update_time) / ring_period)) + 1 + 3;
    flight_latest = longint'($ceil((acknowledge_late + SAMPLE_WINDOW - update_time) / ring_period)) + 3;
  endfunction

  // an accepted read or write
  function automatic void model_accept(logic [1:0] op, logic [9:0] address, logic [31:0] data);
    geometry_version_t latest;
    model_last_address = address;
    model_toggles++;
    command_in_flight = 1'b1;
    flight_update_edge = update_edge;
    plan_completion(op, address);
    latest = geometry_history[geometry_history.size() - 1];
    if (op == OP_READ) begin
      read_pending = 1'b1;
      read_kind = 0;
      read_address = address;
      if (is_table(address)) begin
        read_value = table_latest(int'(address));
        if (!table_known(int'(address)))
          read_kind = 2;
      end else begin
        case (address)
          GEOMETRY_BASE: read_value = staging_base;
          GEOMETRY_ANGLE_STEP: read_value = staging_angle_step;
          GEOMETRY_CHANNEL_STEP: read_value = staging_channel_step;
          GEOMETRY_COMMIT: read_value = 32'd0;
          ACTIVE_BASE: read_value = latest.base;
          ACTIVE_ANGLE_STEP: read_value = latest.angle_step;
          ACTIVE_CHANNEL_STEP: read_value = latest.channel_step;
          STATUS: begin
            read_value = 32'd0;
            read_kind = 1;
            plan_execution(update_time, status_first, status_last);
            if (status_first <= update_cycle)
              fail($sformatf("STATUS read timed from an update edge at %0.3f ns, before its own", update_time));
          end
          CONFIG: begin
            read_value = {12'd0, EXPECTED_REVISION, 3'd0, 5'(LATENCY), 4'd0, 4'(TAPS)};
            read_kind = 3;
          end
          default: begin
            read_value = 32'd0;
            model_error = 1'b1;
          end
        endcase
      end
    end else begin
      if (is_table(address)) begin
        table_history[address].push_back('{value: data, known: 1'b1, t_min: update_cycle, t_max: NEVER});
        flight_word = int'(address);
        if (address < 10'h100)
          tap_image[address[7:0]] = data;
        else
          row_image[address[7:0]] = data;
      end else begin
        case (address)
          GEOMETRY_BASE: staging_base = data;
          GEOMETRY_ANGLE_STEP: staging_angle_step = data;
          GEOMETRY_CHANNEL_STEP: staging_channel_step = data;
          GEOMETRY_COMMIT: begin
            geometry_history.push_back('{base: staging_base, angle_step: staging_angle_step,
                                         channel_step: staging_channel_step,
                                         t_min: update_cycle + 8, t_max: NEVER});
            flight_geometry = 1'b1;
          end
          default: model_error = 1'b1;
        endcase
      end
    end
  endfunction

  function automatic void model_update(logic [1:0] op, logic [9:0] address, logic [31:0] data, bit accepted);
    if (op == OP_CLEAR)
      model_error = 1'b0;
    else if (op != OP_NOP) begin
      if (accepted)
        model_accept(op, address, data);
      else
        model_error = 1'b1;
    end
  endfunction

  // the command in flight has completed
  function automatic void model_complete();
    if (!command_in_flight)
      return;
    if (flight_word >= 0)
      table_history[flight_word][table_history[flight_word].size() - 1].t_max = cycle;
    if (flight_geometry)
      geometry_history[geometry_history.size() - 1].t_max = cycle + 8;
    flight_word = -1;
    flight_geometry = 1'b0;
    command_in_flight = 1'b0;
  endfunction

  // first cycle of the window whose status matches the read in the bits of care, or -1
  function automatic longint status_in_window(logic [31:0] data, logic [31:0] care, longint first, longint last);
    for (longint t = first; t <= last; t++)
      if (((data ^ status_value[t[11:0]]) & care) == 32'd0)
        return t;
    return -1;
  endfunction

  // cycles after the edges from first to last in which the core may execute a register command.
  // an update edge within SAMPLE_WINDOW of a clk rise may be taken at that rise or the next.
  function automatic void plan_execution(realtime update_rise, output longint first, output longint last);
    longint rise_after;
    realtime next_rise;
    rise_after = cycle + longint'($floor((update_rise - last_clk_rise) / clk_rise_period)) + 1;
    next_rise = last_clk_rise + real'(rise_after - cycle) * clk_rise_period;

    // acknowledge at the fourth rise from rise_after, execution in the cycle before it
    first = rise_after + 2;
    last = rise_after + 2;
    if (next_rise - update_rise < SAMPLE_WINDOW)
      last = last + 1;
    if (update_rise - (next_rise - clk_rise_period) < SAMPLE_WINDOW)
      first = first - 1;
  endfunction

  // CONFIG fields of Rebinner interface, section Register map
  function automatic void check_config(logic [31:0] value, string what);
    if (value[3:0] !== 4'(TAPS))
      fail($sformatf("%s: CONFIG %08h, TAPS field [3:0] %0d, expected %0d", what, value, value[3:0], TAPS));
    if (value[7:4] !== 4'd0)
      fail($sformatf("%s: CONFIG %08h, zero field [7:4] reads %h", what, value, value[7:4]));
    if (value[12:8] !== 5'(LATENCY))
      fail($sformatf("%s: CONFIG %08h, L field [12:8] %0d, expected %0d", what, value, value[12:8], LATENCY));
    if (value[15:13] !== 3'd0)
      fail($sformatf("%s: CONFIG %08h, zero field [15:13] reads %h", what, value, value[15:13]));
    if (value[19:16] !== EXPECTED_REVISION)
      fail($sformatf("%s: CONFIG %08h, metal revision [19:16] %0d, expected %0d", what, value, value[19:16],
                     EXPECTED_REVISION));
    if (value[31:20] !== 12'd0)
      fail($sformatf("%s: CONFIG %08h, zero field [31:20] reads %h", what, value, value[31:20]));
    config_reads_checked++;
  endfunction

  // compares a capture that reported not busy
  function automatic void check_capture(logic [43:0] got, string what);
    longint matched;
    if (read_pending) begin
      case (read_kind)
        0: begin
          model_response = read_value;
          if (is_table(read_address))
            table_reads_checked++;
        end
        3: begin
          check_config(got[33:2], what);
          model_response = read_value;
        end
        1: begin
          if (status_in_window(got[33:2], 32'hffff_ffff, status_first, status_last) < 0) begin
            matched = status_in_window(got[33:2], 32'hffff_f7ff, status_first, status_last);
            if (matched >= 0)
              fail($sformatf("%s: STATUS %08h executed in the cycle after edge %0d, STATUS[11] %b, expected %b", what,
                             got[33:2], matched, got[13], status_value[matched[11:0]][11]));
            else
              fail($sformatf("%s: STATUS read %08h matches no cycle from edge %0d to %0d", what, got[33:2],
                             status_first, status_last));
          end
          model_response = got[33:2];
        end
        default: model_response = got[33:2];
      endcase
      read_pending = 1'b0;
    end
    if (got[1:0] !== (model_error ? RESPONSE_ERROR : RESPONSE_OK))
      fail($sformatf("%s: ring status %0d, expected %0d", what, got[1:0], model_error ? RESPONSE_ERROR : RESPONSE_OK));
    if (got[43:34] !== model_last_address)
      fail($sformatf("%s: ring last address %03h, expected %03h", what, got[43:34], model_last_address));
    if (got[33:2] !== model_response)
      fail($sformatf("%s: ring response data %08h, expected %08h", what, got[33:2], model_response));
  endfunction

  task automatic ring_shift_word(logic [43:0] word, bit wait_first, output logic [43:0] got);
    for (int i = 0; i < 44; i++) begin
      if (i > 0 || wait_first)
        @(negedge ring_clk);
      got[i] = ring_out;
      ring_drive(1'b0, 1'b1, 1'b0, word[i]);
    end
  endtask

  // called at the falling edge after the update edge
  function automatic void note_update_edge();
    update_edge = ring_edges;
    update_time = last_ring_rise;
  endfunction

  task automatic ring_update_pulse();
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
    update_cycle = cycle;
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    note_update_edge();
  endtask

  // capture until not busy, then shift the word in and the capture out
  task automatic ring_capture_idle(logic [43:0] word, string what, output logic [43:0] got);
    int polls;
    longint since;
    @(negedge ring_clk);
    ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    @(negedge ring_clk);
    polls = 0;
    while (ring_out === 1'b1 && polls <= RING_POLLS) begin
      polls++;
      @(negedge ring_clk);
    end
    if (polls > RING_POLLS)
      fail($sformatf("%s: ring still busy after %0d captures", what, RING_POLLS));
    if (ring_out !== 1'b0 && polls <= RING_POLLS)
      fail($sformatf("%s: ring_out %b after capture", what, ring_out));

    // busy time
    // status 3 needs a command in flight or a reset since the last capture that was not busy. The acknowledge
    // returns through a two-flop synchronizer, so the captures up to the second edge after an update are busy.
    since = ring_edges - flight_update_edge;
    if (polls > 0 && polls <= RING_POLLS && !command_in_flight && !busy_excused)
      fail($sformatf("%s: status 3 for %0d captures with no command in flight and no reset", what, polls));
    if (command_in_flight && !busy_excused && polls <= RING_POLLS) begin
      if (since <= 2)
        fail($sformatf("%s: capture %0d ring edges after an accepted update was not busy", what, since));
      if (since < flight_earliest)
        fail($sformatf("%s: first capture that was not busy %0d ring edges after the update, expected %0d to %0d",
                       what, since, flight_earliest, flight_latest));
      if (polls > 0 && since > flight_latest)
        fail($sformatf("%s: status 3 until %0d ring edges after the update, expected %0d to %0d", what, since,
                       flight_earliest, flight_latest));
      if (polls > 0 && flight_earliest >= 5)
        late_acknowledges_checked++;
    end
    busy_excused = 1'b0;
    model_complete();
    ring_shift_word(word, 1'b0, got);
    check_capture(got, what);
  endtask

  // Commands from every test go through this one process. Verilator inlines each task call, so a
  // direct call per command made the build several times slower.
  typedef struct {
    logic [1:0]  op;
    logic [9:0]  address;
    logic [31:0] data;
    bit          settle;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int            ring_issued = 0;
  int            ring_done = 0;
  event          ring_posted;
  event          ring_finished;

  initial begin
    ring_request_t request;
    logic [43:0] got;
    forever begin
      while (ring_issued == ring_done)
        @(ring_posted);
      request = ring_requests.pop_front();
      if (request.settle) begin
        ring_capture_idle(44'd0, "idle capture", got);
        @(negedge ring_clk);
        ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      end else begin
        ring_capture_idle({request.address, request.data, request.op},
                          $sformatf("command %0d at %03h", request.op, request.address), got);
        ring_update_pulse();
        model_update(request.op, request.address, request.data, 1'b1);
      end
      ring_done++;
      ->ring_finished;
    end
  end

  task automatic ring_request(logic [1:0] op, logic [9:0] address, logic [31:0] data, bit settle);
    int ticket;
    ring_requests.push_back('{op: op, address: address, data: data, settle: settle});
    ring_issued++;
    ticket = ring_issued;
    ->ring_posted;
    while (ring_done < ticket)
      @(ring_finished);
  endtask

  task automatic ring_command(logic [1:0] op, logic [9:0] address, logic [31:0] data);
    ring_request(op, address, data, 1'b0);
  endtask

  task automatic ring_settle();
    ring_request(OP_NOP, 10'd0, 32'd0, 1'b1);
  endtask

  task automatic ring_read(logic [9:0] address);
    ring_command(OP_READ, address, 32'd0);
  endtask

  task automatic ring_write(logic [9:0] address, logic [31:0] data);
    ring_command(OP_WRITE, address, data);
  endtask

  // resets
  task automatic start_up();
    // the first core reset waits until the core has left reset from its power-up state, so that the
    // synchronized reset falls. RTL simulation clears an asynchronously reset register only at that edge,
    // and the writer's counters get no clock while the core is in reset.
    repeat (3) @(posedge clk);
    reset_both();
  endtask

  task automatic reset_both();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_ring_reset();
    repeat (4) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0)
        fail($sformatf("ring_out %b during ring reset", ring_out));
    end
    ring_rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (3) @(negedge ring_clk);
    @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    core_up_from = cycle + 2;
    model_core_reset();
    wait_cycles(4);
  endtask

  task automatic read_config();
    int reads_before;
    reads_before = config_reads_checked;
    ring_read(CONFIG);
    ring_settle();
    if (config_reads_checked == reads_before)
      fail("CONFIG read gave no data to check");
  endtask

  task automatic core_reset(int low_cycles);
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    core_up_from = NEVER;
    busy_excused = 1'b1;
    repeat (low_cycles) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    core_up_from = cycle + 2;
    model_core_reset();
  endtask

  // true when no clk rise falls between start and finish
  function automatic bit clk_quiet(realtime start, realtime finish);
    realtime edge_time;
    edge_time = last_clk_rise;
    while (edge_time < start)
      edge_time = edge_time + clk_rise_period;
    return edge_time > finish;
  endfunction

  task automatic ring_reset_pulse(int low_edges, bit settle);
    ring_rst_n = 1'b0;
    model_ring_reset();
    repeat (low_edges) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0)
        fail($sformatf("ring_out %b during ring reset", ring_out));
    end
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    ring_rst_n = 1'b1;
    if (settle)
      @(negedge ring_clk);
  endtask

  // setups
  function automatic void random_tables();
    int first;
    for (int r = 0; r < 64; r++) begin
      first = r - TAPS / 2 + random_range(-3, 3);
      if (random_range(0, 15) == 0)
        first = random_range(-128, 127);
      tap_image[4 * r] = {16'(random_range(-4000, 20000)), 8'(random32()), 8'(first)};
      tap_image[4 * r + 1] = {16'(random_range(-4000, 20000)), 16'(random_range(-4000, 20000))};
      tap_image[4 * r + 2] = {16'(random32()), 16'(random_range(-4000, 20000))};
      tap_image[4 * r + 3] = random32();
      for (int k = 0; k < 4; k++)
        row_image[4 * r + k] = {(random_range(0, 7) == 0) ? 16'(random_range(32769, 65535)) : 16'(random_range(0, 32768)),
                                14'(random32()), 2'(random_range(0, 3))};
    end
  endfunction

  // tap words past the last weight in use are not loaded
  task automatic load_tables(int rays);
    for (int r = 0; r < rays; r++)
      for (int w = 0; w < TAP_WORDS; w++)
        ring_write(10'(4 * r + w), tap_image[4 * r + w]);
    for (int i = 0; i < 4 * rays; i++)
      ring_write(10'(256 + i), row_image[i]);
  endtask

  task automatic load_geometry(int base, int angle_step, int channel_step);
    ring_write(GEOMETRY_BASE, base);
    ring_write(GEOMETRY_ANGLE_STEP, angle_step);
    ring_write(GEOMETRY_CHANNEL_STEP, channel_step);
    ring_write(GEOMETRY_COMMIT, 32'd0);
  endtask

  task automatic random_geometry();
    load_geometry(random_range(-98304, 131071), random_range(49152, 72089), random_range(-3932, 3932));
  endtask

  task automatic stream_tiles(int count);
    stream_tile_limit = in_tile + count;
    stream_beat_limit = BEATS;
    stream_on = 1'b1;
  endtask

  task automatic finish_run(int minimum_tiles, int checked_percent);
    drain_stream();
    ring_read(STATUS);
    ring_settle();
    wait_cycles(8);
    if (tiles_checked < minimum_tiles)
      fail($sformatf("%0d tiles checked, at least %0d expected", tiles_checked, minimum_tiles));
    if (beats_checked * 100 < longint'(checked_percent) * (beats_checked + beats_unchecked))
      fail($sformatf("%0d output beats checked and %0d unchecked, at least %0d%% should be checked", beats_checked,
                     beats_unchecked, checked_percent));
    $display("test %s: %0d tiles checked (%0d with old and new table words or geometry), %0d beats checked, %0d unchecked",
             test_name, tiles_checked, tiles_ambiguous, beats_checked, beats_unchecked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, test %s)", errors, test_name);
    $finish;
  endtask

  // runs
  task automatic run_workload();
    random_tables();
    tap_image[4 * 63] = {16'h2000, 8'h00, 8'(65 - TAPS)};
    tap_image[4 * 63 + 1] = {16'h1800, 16'h1000};
    tap_image[4 * 63 + 2] = {16'h0000, 16'h3000};
    row_image[4 * 63 + 3] = {16'h4000, 14'd0, 2'd2};
    load_tables(64);
    load_geometry(32'h0000_4ccd, 32'h0000_f852, 32'h0000_028f);
    ring_settle();
    check_last_word = 1'b1;
    stream_tiles(6);
    wait_tiles_checked(6);
    if (last_word_tiles != 6)
      fail($sformatf("last input word observed in %0d of 6 tiles", last_word_tiles));
    $display("FIGURE tile_cycles %0d", (last_valid_cycle - first_valid_cycle + 1) / 6);
    $display("FIGURE latency_cycles %0d", latency_seen);
    if (valid_beats != 6 * BEATS || last_valid_cycle - first_valid_cycle + 1 != 6 * BEATS)
      fail($sformatf("%0d output beats over %0d cycles for 6 tiles", valid_beats, last_valid_cycle - first_valid_cycle + 1));
    finish_run(6, 100);
  endtask

  task automatic run_gaps();
    int reads;
    random_tables();
    load_tables(PARTIAL_RAYS);
    random_geometry();
    ring_settle();
    gap_permille = 200;
    last_beat_stall = 23;
    first_beat_stall = 5;
    long_stall_tile = 2;
    long_stall_cycles = BEATS + LATENCY + 40;
    stream_tiles(5);

    // table reads of known words during a read phase, alternating between the tables
    wait_input_beats(1, 300);
    reads = table_reads_checked;
    for (int i = 0; i < 8; i++)
      ring_read(i % 2 == 0 ? 10'(4 * i) : 10'(256 + 4 * i + 1));
    ring_settle();
    if (table_reads_checked - reads != 8)
      fail($sformatf("%0d of 8 table reads in traffic checked against the written words",
                     table_reads_checked - reads));

    wait_tiles_checked(5);
    if (latency_seen != LATENCY || latency_rises < 2)
      fail($sformatf("latency %0d over %0d output starts", latency_seen, latency_rises));
    finish_run(5, PARTIAL_PERCENT);
  endtask

  task automatic run_load_during_traffic();
    int address;
    int skew;
    bit row;
    longint expected_update;
    longint update_slack;
    random_tables();
    load_tables(PARTIAL_RAYS);
    random_geometry();
    ring_settle();
    stream_tiles(1000);
    wait_tiles_checked(2);

    // new tables for rays 0 to 7 and a new geometry, with tiles streaming
    for (int r = 0; r < 8; r++) begin
      ring_write(10'(4 * r), {16'(random_range(-4000, 20000)), 8'(random32()), 8'(random_range(-4, 10))});
      for (int w = 1; w < TAP_WORDS; w++)
        ring_write(10'(4 * r + w), random32());
    end
    for (int i = 0; i < 32; i++)
      ring_write(10'(256 + i), random32());
    random_geometry();
    ring_settle();
    wait_tiles_checked(tiles_checked + 3);

    // single words timed against the lane reads of the same word
    // with the ring idle, a write posted at a falling ring_clk edge updates 46.5 ring periods later.
    // the lanes read each word once in 256 cycles, so a skew swept from -L meets one read per table.
    // update_cycle is taken half a ring period ahead of the update edge.
    update_slack = longint'($ceil(ring_period / (2.0 * clk_period))) + 4;
    for (int i = 0; i < 2 * TIMED_SKEWS; i++) begin
      row = i < TIMED_SKEWS;
      skew = i % TIMED_SKEWS - LATENCY;
      ring_settle();
      do begin
        @(negedge ring_clk);
        expected_update = cycle + longint'($floor(($realtime + 46.5 * ring_period - last_clk_rise) / clk_period));
        address = int'(expected_update + skew - tile_ends[tile_ends.size() - 1]) & 255;
      end while (address >= 4 * PARTIAL_RAYS || (!row && address % 4 >= TAP_WORDS));
      ring_write(row ? 10'(256 + address) : 10'(address), random32());
      if (update_cycle > expected_update || update_cycle + update_slack <= expected_update)
        fail($sformatf("timed write to word %0d updated after edge %0d, planned for edge %0d", address, update_cycle,
                       expected_update));
    end
    ring_settle();
    wait_tiles_checked(tiles_checked + 2);
    finish_run(8, PARTIAL_PERCENT);
  endtask

  task automatic make_last_command_staging(bit odd, int value);
    if ((model_toggles % 2 == 0) != odd)
      ring_read(CONFIG);
    ring_write(GEOMETRY_BASE, value);
    ring_settle();
    if ((model_toggles % 2 == 1) != odd)
      fail("command count parity not as planned");
  endtask

  task automatic read_back_after_reset();
    ring_read(GEOMETRY_BASE);
    ring_read(GEOMETRY_ANGLE_STEP);
    ring_read(ACTIVE_BASE);
    ring_read(ACTIVE_ANGLE_STEP);
    ring_read(ACTIVE_CHANNEL_STEP);
    ring_read(STATUS);
    ring_settle();
  endtask

  task automatic run_core_reset();
    logic [43:0] got;
    random_tables();
    load_tables(PARTIAL_RAYS);
    random_geometry();

    // odd command count, reset mid tile and mid read phase
    make_last_command_staging(1'b1, 32'h0003_8000);
    stream_tiles(1000);
    wait_input_beats(2, 700);
    core_reset(6);
    read_back_after_reset();
    wait_tiles_checked(tiles_checked + 2);

    // even command count, long reset with a dropped update
    random_geometry();
    make_last_command_staging(1'b0, 32'h0005_4000);
    wait_mid_tile(1500);
    fork
      core_reset(900);
      begin
        repeat (6) @(negedge ring_clk);
        ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
        @(negedge ring_clk);
        if (ring_out !== 1'b1)
          fail("capture during core reset did not report busy");
        ring_shift_word({GEOMETRY_BASE, 32'h0007_0000, OP_WRITE}, 1'b0, got);
        if (got !== {model_last_address, model_response, RESPONSE_BUSY})
          fail($sformatf("capture during core reset %011h, expected %011h", got,
                         {model_last_address, model_response, RESPONSE_BUSY}));
        ring_update_pulse();
        model_update(OP_WRITE, GEOMETRY_BASE, 32'h0007_0000, 1'b0);
      end
    join
    read_back_after_reset();
    ring_command(OP_CLEAR, 10'd0, 32'd0);
    random_geometry();
    ring_settle();
    wait_tiles_checked(tiles_checked + 2);
    finish_run(5, PARTIAL_PERCENT);
  endtask

  task automatic run_ring_reset();
    logic [43:0] got;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int word;
    random_tables();
    load_tables(PARTIAL_RAYS);
    random_geometry();
    ring_write(GEOMETRY_BASE, 32'h0001_2000);
    ring_settle();
    stream_tiles(1000);
    wait_tiles_checked(1);

    // reset one nanosecond after an update, before the core can see it
    ring_capture_idle({GEOMETRY_BASE, 32'h0009_9000, OP_WRITE}, "write cut by ring reset", got);
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    while (!clk_quiet($realtime + ring_period / 2.0 - 0.5, $realtime + ring_period / 2.0 + 3.0))
      @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
    @(posedge ring_clk);
    #1.0;
    ring_reset_pulse(6, 1'b0);

    // a scan one edge early loses its capture and its update is dropped
    @(negedge ring_clk);
    ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    ring_shift_word({GEOMETRY_BASE, 32'h000a_a000, OP_WRITE}, 1'b1, got);
    if (got !== 44'd0)
      fail($sformatf("ring shifted out %011h after reset, expected zero", got));
    ring_update_pulse();
    model_update(OP_WRITE, GEOMETRY_BASE, 32'h000a_a000, 1'b0);
    ring_read(GEOMETRY_BASE);
    ring_command(OP_CLEAR, 10'd0, 32'd0);
    ring_settle();

    // a scan at the third edge works
    ring_reset_pulse(5, 1'b0);
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    ring_shift_word({GEOMETRY_BASE, 32'h000b_b000, OP_WRITE}, 1'b1, got);
    if (got !== 44'd0)
      fail($sformatf("first capture after ring reset %011h, expected zero", got));
    ring_update_pulse();
    model_update(OP_WRITE, GEOMETRY_BASE, 32'h000b_b000, 1'b1);
    ring_read(GEOMETRY_BASE);
    ring_settle();

    // two captures after an odd-count reset
    if (model_toggles % 2 == 0)
      ring_read(CONFIG);
    ring_settle();
    ring_reset_pulse(5, 1'b0);
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    @(negedge ring_clk);
    if (ring_out !== 1'b0)
      fail("capture at the third ring edge after an odd-count ring reset reported busy");
    ring_shift_word({GEOMETRY_BASE, 32'h000c_c000, OP_WRITE}, 1'b1, got);
    if (got !== 44'd0)
      fail($sformatf("capture at the fourth ring edge after an odd-count ring reset %011h, expected zero", got));
    ring_update_pulse();
    model_update(OP_WRITE, GEOMETRY_BASE, 32'h000c_c000, 1'b1);
    ring_read(GEOMETRY_BASE);
    ring_settle();

    // table write pending at the reset, executed or not
    word = 256 + random_range(0, 4 * PARTIAL_RAYS - 1);
    old_value = table_latest(word);
    new_value = ~old_value;
    ring_write(10'(word), new_value);
    #25.0;
    ring_reset_pulse(4, 1'b1);
    ring_read(10'(word));
    read_kind = 2;
    ring_settle();
    if (model_response === new_value)
      table_history[word][table_history[word].size() - 1].t_max = cycle;
    else if (model_response === old_value)
      void'(table_history[word].pop_back());
    else
      fail($sformatf("row word %0d reads %08h after a cut write, neither %08h nor %08h", word - 256,
                     model_response, old_value, new_value));

    // next command after the reset executes
    ring_write(10'(word ^ 1), 32'h1234_5678);
    ring_read(10'(word ^ 1));
    ring_read(GEOMETRY_BASE);
    ring_settle();
    wait_tiles_checked(tiles_checked + 2);
    finish_run(4, PARTIAL_PERCENT);
  endtask

  task automatic run_clamp();
    random_tables();
    tap_image[0] = {16'h2000, 8'h00, 8'(-(TAPS / 2))};
    tap_image[4] = {16'h1000, 8'h00, 8'(65 - TAPS)};
    tap_image[8] = {16'h4000, 8'h00, 8'h80};
    tap_image[12] = {16'h4000, 8'h00, 8'h7f};
    tap_image[16] = {16'h7fff, 8'hff, 8'hff};
    tap_image[17] = {16'h7fff, 16'h7fff};
    tap_image[18] = {16'h0000, 16'h7fff};
    tap_image[20] = {16'h8000, 8'h00, 8'd60};
    tap_image[21] = {16'h8000, 16'h8000};
    tap_image[22] = {16'h0000, 16'h8000};
    row_image[0] = {16'h8000, 14'd0, 2'd2};
    row_image[1] = {16'h9000, 14'h3fff, 2'd3};
    row_image[2] = {16'hffff, 14'h1555, 2'd1};
    row_image[3] = {16'h8001, 14'd0, 2'd0};
    row_image[4] = {16'h8000, 14'd0, 2'd3};
    row_image[5] = {16'h0000, 14'd0, 2'd3};
    load_tables(PARTIAL_RAYS);
    load_geometry(-16384, DEFAULT_ANGLE_STEP, -16384);
    ring_settle();
    data_mode = 1;
    saturation_wanted = 1'b1;
    stream_tiles(2);
    wait_tiles_checked(2);
    drain_stream();
    load_geometry(81920, DEFAULT_ANGLE_STEP, 16384);
    ring_settle();
    data_mode = 0;
    stream_tiles(2);
    wait_tiles_checked(4);
    if (saturated_high == 0 || saturated_low == 0)
      fail($sformatf("saturation seen %0d times high and %0d times low", saturated_high, saturated_low));

    // view sums on the edge of a carry into bit 15
    drain_stream();
    load_geometry(32'h0000_ffff, DEFAULT_ANGLE_STEP, 0);
    ring_settle();
    data_mode = 3;
    stream_tiles(1);
    wait_tiles_checked(5);
    finish_run(5, PARTIAL_PERCENT);
  endtask

  task automatic run_latency_tables();
    random_tables();
    tap_image[0] = {16'h3000, 8'h00, 8'(1 - TAPS)};
    load_tables(PARTIAL_RAYS);
    random_geometry();
    ring_settle();
    first_beat_stall = LATENCY + 40;
    stream_tiles(2);
    wait_tiles_checked(2);
    drain_stream();
    ring_write(10'h000, {16'h2800, 8'h00, 8'd20});
    ring_write(10'h001, {16'h0800, 16'hf800});
    ring_write(10'h002, {16'h0000, 16'h0400});
    random_geometry();
    ring_settle();
    stream_tiles(2);
    wait_tiles_checked(4);
    drain_stream();
    ring_write(10'h000, {16'h2000, 8'h00, 8'(64 - TAPS / 2)});
    ring_settle();
    first_beat_stall = 0;
    stream_tiles(2);
    wait_tiles_checked(6);
    if (latency_seen != LATENCY || latency_rises != 5)
      fail($sformatf("latency %0d over %0d output starts, expected %0d over 5", latency_seen, latency_rises, LATENCY));
    finish_run(6, PARTIAL_PERCENT);
  endtask

  task automatic run_ring_rules();
    logic [43:0] got;
    logic [31:0] value;
    int late_before;

    // identity and reset values
    ring_read(CONFIG);
    ring_read(STATUS);
    ring_read(ACTIVE_BASE);
    ring_read(ACTIVE_ANGLE_STEP);
    ring_read(ACTIVE_CHANNEL_STEP);
    ring_read(GEOMETRY_BASE);
    ring_read(GEOMETRY_ANGLE_STEP);
    ring_read(GEOMETRY_CHANNEL_STEP);
    ring_read(GEOMETRY_COMMIT);

    // staging, commit and tables
    ring_write(GEOMETRY_BASE, 32'h8765_4321);
    ring_write(GEOMETRY_ANGLE_STEP, 32'h0001_2345);
    ring_write(GEOMETRY_CHANNEL_STEP, 32'hffff_f123);
    ring_read(GEOMETRY_BASE);
    ring_read(GEOMETRY_ANGLE_STEP);
    ring_read(GEOMETRY_CHANNEL_STEP);
    ring_read(GEOMETRY_COMMIT);
    ring_read(ACTIVE_BASE);
    ring_write(GEOMETRY_COMMIT, 32'hffff_ffff);
    ring_read(ACTIVE_BASE);
    ring_read(ACTIVE_ANGLE_STEP);
    ring_read(ACTIVE_CHANNEL_STEP);
    ring_write(10'h000, random32());
    ring_write(10'h0ff, random32());
    ring_write(10'h100, random32());
    ring_write(10'h1ff, random32());
    ring_write(10'h0aa, random32());
    ring_write(10'h155, random32());
    ring_read(10'h000);
    ring_read(10'h0ff);
    ring_read(10'h100);
    ring_read(10'h1ff);
    ring_read(10'h0aa);
    ring_read(10'h155);

    // table reads at both phases of the update edge against clk
    late_before = late_acknowledges_checked;
    for (int i = 0; i < 6; i++) begin
      ring_read(i % 2 == 0 ? 10'h0ff : 10'h100);
      if (i % 2 == 1)
        @(negedge ring_clk);
    end
    ring_read(CONFIG);

    // a table read is acknowledged at the eighth clk edge, which only a ring period shorter than
    // eight clk periods can see after its first edge
    if (ring_period < 8.0 * clk_period && late_acknowledges_checked - late_before < 2)
      fail($sformatf("%0d of 6 table reads acknowledged after the first ring edge, at least 2 expected",
                     late_acknowledges_checked - late_before));

    // full capture while busy, whose update is then accepted
    ring_write(GEOMETRY_BASE, 32'h0000_1111);
    @(negedge ring_clk);
    ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    ring_shift_word({GEOMETRY_BASE, 32'd0, OP_READ}, 1'b1, got);
    if (got !== {model_last_address, model_response, RESPONSE_BUSY})
      fail($sformatf("capture right after a write %011h, expected %011h", got,
                     {model_last_address, model_response, RESPONSE_BUSY}));
    ring_update_pulse();
    model_complete();
    model_update(OP_READ, GEOMETRY_BASE, 32'd0, 1'b1);

    // update without a capture is dropped
    ring_write(GEOMETRY_BASE, 32'h0000_2222);
    ring_shift_word({GEOMETRY_BASE, 32'h0000_3333, OP_WRITE}, 1'b1, got);
    if (got !== {GEOMETRY_BASE, 32'h0000_2222, OP_WRITE})
      fail($sformatf("ring register held %011h after an update, expected the command shifted in", got));
    ring_update_pulse();
    model_update(OP_WRITE, GEOMETRY_BASE, 32'h0000_3333, 1'b0);
    ring_read(GEOMETRY_BASE);
    ring_read(CONFIG);
    ring_command(OP_CLEAR, 10'h3ff, 32'hffff_ffff);
    ring_read(CONFIG);

    // clear while busy, from the op bits of a busy capture
    ring_shift_word({GEOMETRY_BASE, 32'h0000_4444, OP_WRITE}, 1'b1, got);
    ring_update_pulse();
    model_update(OP_WRITE, GEOMETRY_BASE, 32'h0000_4444, 1'b0);
    ring_write(GEOMETRY_ANGLE_STEP, 32'h0000_c000);
    @(negedge ring_clk);
    ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    @(negedge ring_clk);
    if (ring_out !== 1'b1)
      fail("capture right after a write did not report busy");
    ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    model_error = 1'b0;
    ring_read(GEOMETRY_ANGLE_STEP);

    // update held for two edges acts once
    ring_capture_idle({GEOMETRY_BASE, 32'h0000_5555, OP_WRITE}, "held update", got);
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
    update_cycle = cycle;
    @(negedge ring_clk);
    note_update_edge();
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    model_update(OP_WRITE, GEOMETRY_BASE, 32'h0000_5555, 1'b1);
    ring_read(GEOMETRY_BASE);

    // shift wins over update, and the update needs a new pulse
    ring_capture_idle({GEOMETRY_BASE, 32'h0000_6666, OP_WRITE}, "shift with update", got);
    ring_drive(1'b0, 1'b1, 1'b1, GEOMETRY_BASE[9]);
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
    update_cycle = cycle;
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    note_update_edge();
    model_update(OP_WRITE, GEOMETRY_BASE, 32'h0000_6666, 1'b1);
    ring_read(GEOMETRY_BASE);

    // capture wins over update
    ring_capture_idle({GEOMETRY_BASE, 32'h0000_7777, OP_WRITE}, "capture with update", got);
    @(negedge ring_clk);
    ring_drive(1'b1, 1'b0, 1'b1, 1'b0);
    @(negedge ring_clk);
    ring_shift_word({GEOMETRY_BASE, 32'd0, OP_READ}, 1'b0, got);
    model_complete();
    check_capture(got, "capture with update");
    ring_update_pulse();
    model_update(OP_READ, GEOMETRY_BASE, 32'd0, 1'b1);

    // read-only and unmapped addresses
    ring_write(ACTIVE_BASE, 32'h1111_1111);
    ring_read(ACTIVE_BASE);
    ring_command(OP_CLEAR, 10'd0, 32'd0);
    ring_write(STATUS, 32'hffff_ffff);
    ring_write(CONFIG, 32'h0000_0000);
    ring_read(CONFIG);
    ring_command(OP_CLEAR, 10'd0, 32'd0);
    ring_read(10'h209);
    ring_command(OP_CLEAR, 10'd0, 32'd0);
    ring_read(10'h3ff);
    ring_write(10'h2aa, 32'h5555_aaaa);
    ring_read(GEOMETRY_ANGLE_STEP);
    ring_command(OP_CLEAR, 10'd0, 32'd0);
    ring_read(GEOMETRY_CHANNEL_STEP);

    // beat index, tile count and read phase
    stream_tile_limit = 1;
    stream_beat_limit = 100;
    stream_on = 1'b1;
    wait_input_beats(0, 100);
    wait_cycles(4);
    ring_read(STATUS);
    ring_settle();
    stream_tile_limit = 2;
    stream_beat_limit = 37;
    wait_input_beats(1, 37);
    ring_read(STATUS);
    ring_settle();
    wait_cycles(BEATS + 2 * LATENCY);
    ring_read(STATUS);
    ring_settle();
    stream_tile_limit = 2;
    stream_beat_limit = BEATS;
    wait_tiles_checked(2);
    ring_read(STATUS);
    ring_settle();

    // tile count past 64, read in traffic and again after the drain
    stream_tiles(66);
    wait_input_beats(66, 600);
    ring_read(STATUS);
    ring_settle();
    wait_tiles_checked(68);
    finish_run(68, 0);
  endtask

  // ring accesses at the edges around a core reset
  task automatic release_core_reset();
    wait_cycles(3);
    @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    core_up_from = cycle + 2;
    model_core_reset();
  endtask

  task automatic expect_busy_capture(bit wait_first, string what);
    logic [43:0] got;
    if (wait_first) begin
      @(negedge ring_clk);
      ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    end
    ring_shift_word(44'd0, 1'b1, got);
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    if (got !== {model_last_address, model_response, RESPONSE_BUSY})
      fail($sformatf("%s: capture %011h, expected %011h", what, got,
                     {model_last_address, model_response, RESPONSE_BUSY}));
  endtask

  // command scanned in before rst_n falls, update at the given ring edge after the fall
  task automatic update_after_reset_falls(logic [1:0] op, logic [9:0] address, logic [31:0] data, int update_at,
                                          string what);
    logic [43:0] got;
    ring_capture_idle({address, data, op}, what, got);
    for (int i = 1; i <= update_at; i++) begin
      @(negedge ring_clk);
      ring_drive(1'b0, 1'b0, i == update_at, 1'b0);
      update_cycle = cycle;
      if (i == 1) begin
        #(ring_period / 5.0);
        rst_n = 1'b0;
        core_up_from = NEVER;
        busy_excused = 1'b1;
      end
    end
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    note_update_edge();
    model_update(op, address, data, 1'b0);
    expect_busy_capture(1'b1, {what, ", capture in reset"});
    release_core_reset();
  endtask

  task automatic capture_after_reset_falls(string what);
    @(negedge ring_clk);
    ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    #(ring_period / 5.0);
    rst_n = 1'b0;
    core_up_from = NEVER;
    busy_excused = 1'b1;
    expect_busy_capture(1'b0, what);
    release_core_reset();
  endtask

  // command scanned in during the reset, update at the first ring edge after the core leaves reset. The update edge
  // is kept at least 2 ns from the clk edges on either side, so the core is certainly out of reset and re-aligning.
  task automatic update_as_reset_ends(logic [1:0] op, logic [9:0] address, logic [31:0] data, string what);
    logic [43:0] got;
    realtime update_rise;
    realtime release_rise;
    bit planned;
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    core_up_from = NEVER;
    busy_excused = 1'b1;
    @(negedge ring_clk);
    ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    ring_shift_word({address, data, op}, 1'b1, got);
    if (got !== {model_last_address, model_response, RESPONSE_BUSY})
      fail($sformatf("%s: capture in reset %011h, expected %011h", what, got,
                     {model_last_address, model_response, RESPONSE_BUSY}));
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);

    // update edge and release edge
    // rst_n rises 1.5 clk periods before the release edge, so with a fast ring_clk the update edge is
    // planned some ring edges ahead
    update_rise = $realtime + ring_period / 2.0 - ring_period;
    planned = 1'b0;
    while (!planned) begin
      update_rise = update_rise + ring_period;
      release_rise = last_clk_rise;
      while (release_rise + clk_rise_period < update_rise - 2.0)
        release_rise = release_rise + clk_rise_period;
      planned = update_rise - release_rise <= clk_rise_period - 2.0
             && release_rise - 1.5 * clk_rise_period >= $realtime;
    end

    fork
      begin
        #(release_rise - 1.5 * clk_rise_period - $realtime);
        rst_n = 1'b1;
        core_up_from = cycle + 2;
        model_core_reset();
      end
      begin
        while ($realtime < update_rise - 0.75 * ring_period)
          @(negedge ring_clk);
        ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
        update_cycle = cycle;
      end
    join
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    note_update_edge();
    model_update(op, address, data, 1'b0);
  endtask

  task automatic run_first_ring_edge_in_core_reset();
    logic [9:0] word [4];
    word[0] = 10'h009;
    word[1] = 10'h10d;
    word[2] = 10'h015;
    word[3] = 10'h11e;

    // every case reports, so the run stops later than usual
    max_errors = 40;

    for (int i = 0; i < 4; i++)
      ring_write(word[i], random32());
    ring_read(word[3]);
    ring_settle();

    // update at the first ring edge after rst_n falls
    update_after_reset_falls(OP_WRITE, word[0], ~table_latest(word[0]), 1,
                             "write at the first ring edge in core reset");
    ring_read(word[0]);
    ring_command(OP_CLEAR, 10'd0, 32'd0);
    update_after_reset_falls(OP_READ, word[1], 32'd0, 1, "read at the first ring edge in core reset");
    ring_read(word[1]);
    ring_command(OP_CLEAR, 10'd0, 32'd0);

    // update at the second edge
    update_after_reset_falls(OP_WRITE, word[2], ~table_latest(word[2]), 2,
                             "write at the second ring edge in core reset");
    ring_read(word[2]);
    ring_command(OP_CLEAR, 10'd0, 32'd0);

    // capture at the first edge
    capture_after_reset_falls("capture at the first ring edge in core reset");
    ring_read(word[2]);

    // update at the first ring edge after the core leaves reset
    update_as_reset_ends(OP_WRITE, word[3], ~table_latest(word[3]),
                         "write at the first ring edge after core reset");
    ring_read(word[3]);
    ring_command(OP_CLEAR, 10'd0, 32'd0);

    // first command after re-alignment
    ring_write(word[3], random32());
    ring_read(word[3]);
    ring_read(word[0]);
    ring_settle();
    finish_run(0, 0);
  endtask

  // test_mode changes only once both resets have been high for three edges of each clock
  task automatic change_test_mode(bit value);
    @(negedge clk);
    while (clk_edges_both_high < 3 || ring_edges_both_high < 3)
      @(negedge clk);
    test_mode = value;
  endtask

  task automatic expect_core_reset_levels(string what);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("test mode, %s: in_ready %b and out_valid %b while rst_n is low, expected 0 and 0", what,
                     in_ready, out_valid));
  endtask

  task automatic run_test_mode();
    bit output_on;
    bit ring_on;
    longint release_edge;

    // functional traffic, with tile 0 in its output and ones in the ring register
    stream_tiles(2);
    @(negedge ring_clk);
    ring_drive(1'b0, 1'b1, 1'b0, 1'b1);
    repeat (44) @(negedge ring_clk);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    if (ring_out !== 1'b1)
      fail($sformatf("ring_out %b after 44 ones were shifted in", ring_out));
    wait_input_beats(1, 200);

    // the stream is not defined with test_mode high, so its checks pause
    checks_on = 1'b0;
    stream_on = 1'b0;
    change_test_mode(1'b1);
    wait_cycles(4);

    // core reset levels, before and after the first clk edge
    output_on = out_valid === 1'b1;
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    core_up_from = NEVER;
    #1.0;
    expect_core_reset_levels("1 ns after rst_n falls");
    repeat (4) begin
      @(negedge clk);
      expect_core_reset_levels("at a clk edge");
    end

    // in_ready is high after the first clk edge after rst_n rises, where the synchronizer alone
    // would hold it low until the second
    @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    release_edge = cycle + 1;
    while (cycle < release_edge)
      @(negedge clk);
    repeat (3) begin
      if (in_ready !== 1'b1)
        fail($sformatf("test mode: in_ready %b at clk edge %0d after rst_n rose, expected 1 from the first",
                       in_ready, cycle - release_edge + 1));
      @(negedge clk);
    end

    // ring reset level
    @(negedge ring_clk);
    #(ring_period / 4.0);
    ring_on = ring_out === 1'b1;
    ring_rst_n = 1'b0;
    #1.0;
    if (ring_out !== 1'b0)
      fail($sformatf("test mode: ring_out %b 1 ns after ring_rst_n falls, expected 0", ring_out));
    repeat (4) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0)
        fail($sformatf("test mode: ring_out %b at a ring_clk edge in ring reset, expected 0", ring_out));
    end
    ring_rst_n = 1'b1;
    $display("test mode: out_valid was %b when rst_n fell and ring_out %b when ring_rst_n fell", output_on,
             ring_on);

    // functional use again after both resets
    change_test_mode(1'b0);
    reset_both();
    read_config();
    random_tables();
    load_tables(PARTIAL_RAYS);
    ring_settle();
    stream_tiles(1);
    wait_tiles_checked(1);
    finish_run(1, PARTIAL_PERCENT);
  endtask

  // moves the ring_clk rises to the given time after the clk rises, with the ring idle
  task automatic set_ring_phase(realtime offset);
    realtime stretch;
    @(posedge ring_clk);
    stretch = offset - ($realtime - last_clk_rise);
    while (stretch < 0.0)
      stretch = stretch + clk_rise_period;
    ring_stretch = stretch;
    @(posedge ring_clk);
    if ($realtime - last_clk_rise < offset - 0.01 || $realtime - last_clk_rise > offset + 0.01)
      fail($sformatf("ring_clk rises %0.3f ns after clk, planned %0.3f ns", $realtime - last_clk_rise, offset));
  endtask

  // STATUS reads executed in the last cycles of a tile's output and in the cycles after it, two per cycle
  task automatic run_status_end();
    longint target;
    longint first;
    longint last;
    longint from_end;
    realtime planned_update;
    logic [31:0] value;
    int offset;
    int reads;
    int reads_in_output;
    int reads_at_last_beat;
    int reads_after;

    // the update edge can be stepped one cycle at a time only with ring_clk at the clk period
    if (ring_period < clk_period - 0.001 || ring_period > clk_period + 0.001) begin
      fail($sformatf("status_end needs ring_clk at the clk period, got %0.3f ns against %0.3f ns", ring_period,
                     clk_period));
      finish_run(0, 0);
    end
    random_tables();
    load_tables(PARTIAL_RAYS);
    ring_settle();
    reads_in_output = 0;
    reads_at_last_beat = 0;
    reads_after = 0;

    reads = 2 * (END_CYCLES_IN_OUTPUT + END_CYCLES_AFTER);
    for (int i = 0; i < reads; i++) begin
      offset = i / 2 - END_CYCLES_IN_OUTPUT + 1;

      // update edge a quarter or three quarters of a period after a clk rise, half a period later each read
      set_ring_phase(clk_rise_period * (i % 2 == 0 ? 0.25 : 0.75));

      // the next tile is sent during this one's output, except its last beat, which waits for the read
      stream_tiles(1);
      wait_input_beats(i + 1, 0);
      if (i + 1 < reads) begin
        stream_tile_limit = i + 2;
        stream_beat_limit = BEATS - 1;
      end
      target = tile_ends[tile_ends.size() - 1] + LATENCY + BEATS - 1 + offset;

      // with the ring idle, a read posted at a falling ring_clk edge updates at the 47th rise after it
      do begin
        @(negedge ring_clk);
        planned_update = last_ring_rise + 47.0 * ring_rise_period;
        plan_execution(planned_update, first, last);
      end while (first < target);
      if (first != target || last != target)
        fail($sformatf("status_end read %0d: execution after edges %0d to %0d, planned after edge %0d", i, first,
                       last, target));
      ring_read(STATUS);
      if (update_time < planned_update - 0.01 || update_time > planned_update + 0.01)
        fail($sformatf("status_end read %0d: update edge at %0.3f ns, planned at %0.3f ns", i, update_time,
                       planned_update));
      ring_settle();
      value = model_response;
      wait_tiles_checked(i + 1);

      // bit 11 against out_valid at the ports, beside the window check of every read
      from_end = target - last_valid_cycle;
      if (output_seen[target[11:0]]) begin
        reads_in_output++;
        if (from_end == 0)
          reads_at_last_beat++;
        if (value[11] !== 1'b1)
          fail($sformatf("status_end read %0d: STATUS[11] 0 with out_valid high, after edge %0d, %0d from the %s (%08h)",
                         i, target, from_end, "last output beat", value));
      end else if (from_end > 0) begin
        reads_after++;
        if (value[11] !== 1'b0)
          fail($sformatf("status_end read %0d: STATUS[11] 1 after edge %0d, %0d after the last output beat (%08h)",
                         i, target, from_end, value));
      end
    end

    $display("status_end: %0d reads with out_valid high, %0d of them at the last beat, %0d after the output",
             reads_in_output, reads_at_last_beat, reads_after);
    if (reads_in_output != 2 * END_CYCLES_IN_OUTPUT || reads_at_last_beat != 2 || reads_after != 2 * END_CYCLES_AFTER)
      fail($sformatf("status_end: reads planned as %0d with out_valid high, 2 at the last beat and %0d after",
                     2 * END_CYCLES_IN_OUTPUT, 2 * END_CYCLES_AFTER));
    finish_run(reads, PARTIAL_PERCENT);
  endtask

  logic [31:0] file_geometry [3];

  task automatic run_model();
    string case_folder;
    case_folder = $sformatf("tests/cases/model_case/taps_%0d", TAPS);
    for (int i = 0; i < BEATS; i++) begin
      file_input[i] = 32'hdead_0000 | i;
      file_expected[i] = 32'hdead_0000 | i;
    end
    for (int i = 0; i < 256; i++) begin
      tap_image[i] = 32'hdead_0000 | i;
      row_image[i] = 32'hdead_0000 | i;
    end
    file_geometry[0] = 32'hdead_0000;
    file_geometry[1] = 32'hdead_0001;
    file_geometry[2] = 32'hdead_0002;
    $readmemh({case_folder, "/input.hex"}, file_input);
    $readmemh({case_folder, "/expected.hex"}, file_expected);
    $readmemh({case_folder, "/tap_table.hex"}, tap_image);
    $readmemh({case_folder, "/row_table.hex"}, row_image);
    $readmemh({case_folder, "/geometry.hex"}, file_geometry);
    if (file_input[BEATS - 1] == (32'hdead_0000 | (BEATS - 1)) || file_expected[BEATS - 1] == (32'hdead_0000 | (BEATS - 1))
        || tap_image[255] == 32'hdead_00ff || row_image[255] == 32'hdead_00ff || file_geometry[2] == 32'hdead_0002) begin
      fail($sformatf("model vectors in %s are missing or short", case_folder));
      finish_run(0, 0);
    end
    read_config();
    load_tables(64);
    load_geometry(file_geometry[0], file_geometry[1], file_geometry[2]);
    ring_settle();
    data_mode = 2;
    compare_file = 1'b1;
    stream_tiles(1);
    wait_tiles_checked(1);
    finish_run(1, 100);
  endtask

  initial begin
    #0.5;
    random_state = random_state ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random32());
    void'(random32());
    start_up();
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "load_during_traffic": run_load_during_traffic();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "clamp": run_clamp();
      "latency_tables": run_latency_tables();
      "ring_rules": run_ring_rules();
      "model": run_model();
      "first_ring_edge_in_core_reset": run_first_ring_edge_in_core_reset();
      "test_mode": run_test_mode();
      "status_end": run_status_end();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(0, 0);
      end
    endcase
  end

endmodule
