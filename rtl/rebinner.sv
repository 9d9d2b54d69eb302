module rebinner #(
  parameter int TAPS = `REBINNER_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_capture,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int LATENCY = 13 + TAPS;

  logic                   test_enable;
  logic                   core_rst_n;
  logic                   ring_core_rst_n;

  logic                   command_request;
  logic [43:0]            command_word;
  logic                   command_acknowledge;
  logic [31:0]            response_data;
  logic                   response_error;

  logic [31:0]            geometry_base;
  logic [31:0]            geometry_angle_step;
  logic [31:0]            geometry_channel_step;
  logic                   geometry_commit;
  logic                   table_request;
  logic                   table_write;
  logic                   table_select;
  logic [7:0]             table_address;
  logic [31:0]            table_write_data;
  logic                   table_done;
  logic [31:0]            table_read_data;

  logic [8:0]             write_address;
  logic [31:0]            write_data;
  logic [3:0]             write_strobe;
  logic                   write_buffer;
  logic                   fill_buffer;
  logic                   tile_end;
  logic [10:0]            beat_index;
  logic [15:0]            tile_count;
  logic                   read_active;
  logic                   tile_pending;

  logic                   tap_read_enable;
  logic [7:0]             tap_read_address;
  logic [31:0]            tap_read_data;
  logic                   row_read_enable;
  logic [7:0]             row_read_address;
  logic [31:0]            row_read_data;
  logic [7:0]             ray0_first_channel;
  logic [7:0]             ray1_first_channel;
  logic [15:0]            ray1_first_weight;
  logic [TAPS-1:0][15:0]  ray0_weights;

  logic                   lane_enable;
  logic [5:0]             channel;
  logic signed [38:0]     even_angle_origin;
  logic signed [38:0]     odd_angle_origin;
  logic signed [31:0]     channel_step;
  logic signed [33:0]     channel_step_triple;
  logic [5:0]             first_channel;
  logic signed [38:0]     first_even_origin;
  logic signed [38:0]     first_odd_origin;
  logic signed [31:0]     first_channel_step;
  logic signed [33:0]     first_channel_step_triple;
  logic                   first_fetch;
  logic                   fetch_valid;
  logic                   fetch_buffer;
  logic                   capture_buffer;
  logic                   window_load;
  logic [1:0]             row_lower;
  logic [TAPS-1:0][15:0]  tap_weights;
  logic [15:0]            row_weight;
  logic                   output_valid;

  logic [8:0]             lane0_even_view_address;
  logic [8:0]             lane0_odd_view_address;
  logic                   lane0_read_a;
  logic                   lane0_read_b;
  logic [127:0]           lane0_data_a;
  logic [127:0]           lane0_data_b;
  logic [15:0]            lane0_result;
  logic [8:0]             lane1_even_view_address;
  logic [8:0]             lane1_odd_view_address;
  logic                   lane1_read_a;
  logic                   lane1_read_b;
  logic [127:0]           lane1_data_a;
  logic [127:0]           lane1_data_b;
  logic [15:0]            lane1_result;

  initial assert (TAPS >= 2 && TAPS <= 4);

  assign test_enable = scan_en || test_mode;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // register ring and control
  ring_segment u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_core_rst_n),
    .core_rst_n          (core_rst_n),
    .ring_in             (ring_in),
    .ring_capture        (ring_capture),
    .ring_shift          (ring_shift),
    .ring_update         (ring_update),
    .ring_out            (ring_out),
    .command_request     (command_request),
    .command_word        (command_word),
    .command_acknowledge (command_acknowledge),
    .response_data       (response_data),
    .response_error      (response_error)
  );

  control_registers #(
    .TAPS    (TAPS),
    .LATENCY (LATENCY)
  ) u_control (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .ring_rst_n            (ring_core_rst_n),
    .command_request       (command_request),
    .command_word          (command_word),
    .command_acknowledge   (command_acknowledge),
    .response_data         (response_data),
    .response_error        (response_error),
    .geometry_base         (geometry_base),
    .geometry_angle_step   (geometry_angle_step),
    .geometry_channel_step (geometry_channel_step),
    .geometry_commit       (geometry_commit),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_select          (table_select),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data),
    .beat_index            (beat_index),
    .tile_pending          (tile_pending),
    .tile_count            (tile_count)
  );

  // input and transpose buffer
  tile_writer u_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_buffer  (write_buffer),
    .fill_buffer   (fill_buffer),
    .tile_end      (tile_end),
    .beat_index    (beat_index),
    .tile_count    (tile_count)
  );

  transpose_buffer u_buffer (
    .clk                     (clk),
    .write_address           (write_address),
    .write_data              (write_data),
    .write_strobe            (write_strobe),
    .write_buffer            (write_buffer),
    .lane0_even_view_address (lane0_even_view_address),
    .lane0_odd_view_address  (lane0_odd_view_address),
    .lane0_read_a            (lane0_read_a),
    .lane0_read_b            (lane0_read_b),
    .lane0_data_a            (lane0_data_a),
    .lane0_data_b            (lane0_data_b),
    .lane1_even_view_address (lane1_even_view_address),
    .lane1_odd_view_address  (lane1_odd_view_address),
    .lane1_read_a            (lane1_read_a),
    .lane1_read_b            (lane1_read_b),
    .lane1_data_a            (lane1_data_a),
    .lane1_data_b            (lane1_data_b)
  );

  // tables and read schedule
  table_store #(
    .TAPS (TAPS)
  ) u_tables (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .tap_read_enable    (tap_read_enable),
    .tap_read_address   (tap_read_address),
    .tap_read_data      (tap_read_data),
    .row_read_enable    (row_read_enable),
    .row_read_address   (row_read_address),
    .row_read_data      (row_read_data),
    .ray0_first_channel (ray0_first_channel),
    .ray0_weights       (ray0_weights),
    .ray1_first_channel (ray1_first_channel),
    .ray1_first_weight  (ray1_first_weight)
  );

  read_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .tile_end                  (tile_end),
    .fill_buffer               (fill_buffer),
    .geometry_base             (geometry_base),
    .geometry_angle_step       (geometry_angle_step),
    .geometry_channel_step     (geometry_channel_step),
    .geometry_commit           (geometry_commit),
    .ray0_first_channel        (ray0_first_channel),
    .ray1_first_channel        (ray1_first_channel),
    .ray1_first_weight         (ray1_first_weight),
    .ray0_weights              (ray0_weights),
    .tap_read_enable           (tap_read_enable),
    .tap_read_address          (tap_read_address),
    .tap_read_data             (tap_read_data),
    .row_read_enable           (row_read_enable),
    .row_read_address          (row_read_address),
    .row_read_data             (row_read_data),
    .lane_enable               (lane_enable),
    .channel                   (channel),
    .even_angle_origin         (even_angle_origin),
    .odd_angle_origin          (odd_angle_origin),
    .channel_step              (channel_step),
    .channel_step_triple       (channel_step_triple),
    .first_channel             (first_channel),
    .first_even_origin         (first_even_origin),
    .first_odd_origin          (first_odd_origin),
    .first_channel_step        (first_channel_step),
    .first_channel_step_triple (first_channel_step_triple),
    .first_fetch               (first_fetch),
    .fetch_valid               (fetch_valid),
    .fetch_buffer              (fetch_buffer),
    .capture_buffer            (capture_buffer),
    .window_load               (window_load),
    .row_lower                 (row_lower),
    .tap_weights               (tap_weights),
    .row_weight                (row_weight),
    .output_valid              (output_valid),
    .read_active               (read_active)
  );

  // lanes, even angle on port 0 and odd angle on port 1
  rebin_lane #(
    .TAPS (TAPS)
  ) u_lane0 (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .enable                    (lane_enable),
    .test_enable               (test_enable),
    .channel                   (channel),
    .origin                    (even_angle_origin),
    .channel_step              (channel_step),
    .channel_step_triple       (channel_step_triple),
    .fetch_valid               (fetch_valid),
    .fetch_buffer              (fetch_buffer),
    .first_channel             (first_channel),
    .first_origin              (first_even_origin),
    .first_channel_step        (first_channel_step),
    .first_channel_step_triple (first_channel_step_triple),
    .first_fetch               (first_fetch),
    .even_view_address         (lane0_even_view_address),
    .odd_view_address          (lane0_odd_view_address),
    .read_enable_a             (lane0_read_a),
    .read_enable_b             (lane0_read_b),
    .read_data_a               (lane0_data_a),
    .read_data_b               (lane0_data_b),
    .capture_buffer            (capture_buffer),
    .window_load               (window_load),
    .row_lower                 (row_lower),
    .tap_weights               (tap_weights),
    .row_weight                (row_weight),
    .result                    (lane0_result)
  );

  rebin_lane #(
    .TAPS (TAPS)
  ) u_lane1 (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .enable                    (lane_enable),
    .test_enable               (test_enable),
    .channel                   (channel),
    .origin                    (odd_angle_origin),
    .channel_step              (channel_step),
    .channel_step_triple       (channel_step_triple),
    .fetch_valid               (fetch_valid),
    .fetch_buffer              (fetch_buffer),
    .first_channel             (first_channel),
    .first_origin              (first_odd_origin),
    .first_channel_step        (first_channel_step),
    .first_channel_step_triple (first_channel_step_triple),
    .first_fetch               (first_fetch),
    .even_view_address         (lane1_even_view_address),
    .odd_view_address          (lane1_odd_view_address),
    .read_enable_a             (lane1_read_a),
    .read_enable_b             (lane1_read_b),
    .read_data_a               (lane1_data_a),
    .read_data_b               (lane1_data_b),
    .capture_buffer            (capture_buffer),
    .window_load               (window_load),
    .row_lower                 (row_lower),
    .tap_weights               (tap_weights),
    .row_weight                (row_weight),
    .result                    (lane1_result)
  );

  // east edge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_valid;
    end
  end

  // status flag
  // out_valid holds the last beat one cycle after read_active falls
  assign tile_pending = read_active || out_valid;

  always_ff @(posedge clk) begin
    out_data <= {lane1_result, lane0_result};
  end

endmodule
