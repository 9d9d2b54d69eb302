module control_registers #(
  parameter int TAPS = 4,
  parameter int LATENCY = 17
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        command_request,
  input  logic [43:0] command_word,
  output logic        command_acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic [31:0] geometry_base,
  output logic [31:0] geometry_angle_step,
  output logic [31:0] geometry_channel_step,
  output logic        geometry_commit,
  output logic        table_request,
  output logic        table_write,
  output logic        table_select,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,
  input  logic [10:0] beat_index,
  input  logic        tile_pending,
  input  logic [15:0] tile_count
);

  localparam logic [1:0] OP_WRITE = 2'd2;

  localparam logic [9:0] GEOMETRY_BASE = 10'h200;
  localparam logic [9:0] GEOMETRY_ANGLE_STEP = 10'h201;
  localparam logic [9:0] GEOMETRY_CHANNEL_STEP = 10'h202;
  localparam logic [9:0] GEOMETRY_COMMIT = 10'h203;
  localparam logic [9:0] ACTIVE_BASE = 10'h204;
  localparam logic [9:0] ACTIVE_ANGLE_STEP = 10'h205;
  localparam logic [9:0] ACTIVE_CHANNEL_STEP = 10'h206;
  localparam logic [9:0] STATUS = 10'h207;
  localparam logic [9:0] CONFIG = 10'h208;

  localparam logic [31:0] BASE_RESET = 32'h0000_0000;
  localparam logic [31:0] ANGLE_STEP_RESET = 32'h0001_0000;
  localparam logic [31:0] CHANNEL_STEP_RESET = 32'h0000_0000;

  // metal revision of this build's base layers
  localparam logic [3:0] METAL_REVISION = 4'd0;

  logic        request_sync;
  logic        ring_running;
  logic        ring_ready;
  logic [1:0]  align_count;
  logic        aligning;
  logic        realign;
  logic        request_seen;
  logic        start;
  logic        finish;
  logic        table_finish;
  logic        executing;
  logic        table_waiting;
  logic [43:0] command;
  logic [9:0]  address;
  logic [31:0] write_data;
  logic        write;
  logic [3:0]  revision;
  logic        table_access;
  logic        commit;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;
  logic [31:0] staging_base;
  logic [31:0] staging_angle_step;
  logic [31:0] staging_channel_step;

  // crossings from the ring
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_request),
    .q     (request_sync)
  );

  // the ring reset clears this chain directly and ring_ready retimes it to
  // clk edges. ring_ready then falls no later than the request toggle cleared
  // by the same reset can reach request_sync.
  synchronizer u_ring_reset_sync (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_running)
  );

  always_ff @(posedge clk) begin
    ring_ready <= ring_running;
  end

  // handshake alignment
  // request_sync is cleared with the core and is valid from the third edge
  // after reset, so the request is copied on each of the first three edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_count <= '0;
    end else if (aligning) begin
      align_count <= align_count + 2'd1;
    end
  end

  assign aligning = align_count != 2'd3;
  assign realign = aligning || !ring_ready;

  assign start = !realign && !executing && !table_waiting && request_sync != request_seen;
  assign table_finish = table_waiting && table_done;
  assign finish = (executing && !table_access) || table_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      command_acknowledge <= 1'b0;
    end else if (realign) begin
      request_seen <= request_sync;
      command_acknowledge <= request_sync;
    end else begin
      if (start) begin
        request_seen <= request_sync;
      end

      if (finish) begin
        command_acknowledge <= request_seen;
      end
    end
  end

  // command capture
  always_ff @(posedge clk) begin
    if (start) begin
      command <= command_word;
    end
  end

  assign address = command[43:34];
  assign write_data = command[33:2];
  assign write = command[1:0] == OP_WRITE;
  assign table_access = !address[9];

  // sequence
  // a command captured before a ring reset still completes. request_seen
  // has been realigned by then, so its acknowledge changes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      executing <= 1'b0;
      table_waiting <= 1'b0;
    end else begin
      executing <= start;
      if (executing && table_access) begin
        table_waiting <= 1'b1;
      end else if (table_done) begin
        table_waiting <= 1'b0;
      end
    end
  end

  // table port
  // no asynchronous reset, to avoid cutting a request that table_store has
  // already seen. the pulse still ends at the first edge in reset because
  // executing is cleared.
  always_ff @(posedge clk) begin
    table_request <= executing && table_access;
  end

  assign table_write = write;
  assign table_select = address[8];
  assign table_address = address[7:0];
  assign table_write_data = write_data;

  // revision ties
  metal_revision #(
    .WIDTH (4),
    .VALUE (METAL_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // register reads
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (address)
      GEOMETRY_BASE: read_value = staging_base;
      GEOMETRY_ANGLE_STEP: read_value = staging_angle_step;
      GEOMETRY_CHANNEL_STEP: read_value = staging_channel_step;
      GEOMETRY_COMMIT: read_value = '0;
      ACTIVE_BASE: read_value = geometry_base;
      ACTIVE_ANGLE_STEP: read_value = geometry_angle_step;
      ACTIVE_CHANNEL_STEP: read_value = geometry_channel_step;
      STATUS: read_value = {tile_count, 4'd0, tile_pending, beat_index};
      CONFIG: read_value = {12'd0, revision, 3'd0, LATENCY[4:0], 4'd0, TAPS[3:0]};
      default: read_mapped = 1'b0;
    endcase
  end

  assign write_mapped = address == GEOMETRY_BASE
                     || address == GEOMETRY_ANGLE_STEP
                     || address == GEOMETRY_CHANNEL_STEP
                     || address == GEOMETRY_COMMIT;

  // staging geometry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_base <= BASE_RESET;
      staging_angle_step <= ANGLE_STEP_RESET;
      staging_channel_step <= CHANNEL_STEP_RESET;
    end else if (executing && write) begin
      case (address)
        GEOMETRY_BASE: staging_base <= write_data;
        GEOMETRY_ANGLE_STEP: staging_angle_step <= write_data;
        GEOMETRY_CHANNEL_STEP: staging_channel_step <= write_data;
        default: ;
      endcase
    end
  end

  // active geometry
  assign commit = executing && write && address == GEOMETRY_COMMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_base <= BASE_RESET;
      geometry_angle_step <= ANGLE_STEP_RESET;
      geometry_channel_step <= CHANNEL_STEP_RESET;
      geometry_commit <= 1'b0;
    end else begin
      geometry_commit <= commit;
      if (commit) begin
        geometry_base <= staging_base;
        geometry_angle_step <= staging_angle_step;
        geometry_channel_step <= staging_channel_step;
      end
    end
  end

  // response
  // no reset. a core reset must not change a response that the ring may
  // still be sampling.
  always_ff @(posedge clk) begin
    if (executing && !table_access) begin
      response_error <= write ? !write_mapped : !read_mapped;
      if (!write) begin
        response_data <= read_value;
      end
    end else if (table_finish) begin
      response_error <= 1'b0;
      if (!write) begin
        response_data <= table_read_data;
      end
    end
  end

endmodule
