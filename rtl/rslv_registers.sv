// Register file on the core clock

module rslv_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // request held by the ring node
  input  logic         ring_request,
  input  logic [6:0]   ring_address,
  input  logic         ring_write,
  input  logic [31:0]  ring_write_data,
  output logic         ring_acknowledge,
  output logic [31:0]  ring_read_data,

  // resolve state
  input  logic         active,
  input  logic         queued,
  input  logic         weights_free,
  output logic         weight_pending,

  // weight writes to the partitions
  output logic [3:0]   cfg_valid,
  output logic [4:0]   cfg_index,
  output logic [15:0]  cfg_data,

  // debug read of one tile-memory sample
  output logic [3:0]   dbg_req_valid,
  output logic [7:0]   dbg_req_quad,
  output logic [1:0]   dbg_req_sample,
  input  logic [3:0]   dbg_rsp_valid,
  input  logic [255:0] dbg_rsp_data,

  // events
  input  logic         response_error,
  input  logic         late_write,
  input  logic         reserved_filter,
  input  logic         write_accepted,
  input  logic         tile_done
);

  localparam logic [6:0] ADDRESS_STATUS = 7'h00;
  localparam logic [6:0] ADDRESS_ERROR = 7'h01;
  localparam logic [6:0] ADDRESS_RESOLVE_COUNT = 7'h02;
  localparam logic [6:0] ADDRESS_WRITE_COUNT = 7'h03;
  localparam logic [6:0] ADDRESS_DEBUG_SELECT = 7'h04;
  localparam logic [6:0] ADDRESS_DEBUG_DATA_LO = 7'h05;
  localparam logic [6:0] ADDRESS_DEBUG_DATA_HI = 7'h06;

  typedef enum logic [2:0] {
    IDLE,
    SERVE,
    WEIGHT_WAIT,
    DEBUG_WAIT,
    FINISH,
    ACKNOWLEDGE
  } serve_state_t;

  serve_state_t state;
  logic         request_seen;
  logic         request_fell;
  logic [6:0]   copy_address;
  logic         copy_write;
  logic [31:0]  copy_data;
  logic         weight_address;
  logic         programmed_address;
  logic         weight_write;
  logic [2:0]   error;
  logic [31:0]  resolve_count;
  logic [31:0]  write_count;
  logic [11:0]  debug_select;
  logic [1:0]   debug_bank;
  logic [31:0]  debug_high;
  logic [15:0]  programmed_weight [4];
  logic [15:0]  custom_weight [64];
  logic [15:0]  weight_read;
  logic [31:0]  read_value;

  // synchronise the request
  rslv_sync u_request_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (request_seen)
  );

  // decode the copied access
  assign programmed_address = copy_address[6:2] == 5'b00100;
  assign weight_address = programmed_address || copy_address[6];
  assign weight_write = state == WEIGHT_WAIT && weights_free && request_seen && !request_fell;
  assign weight_pending = state == WEIGHT_WAIT;
  assign debug_bank = {debug_select[5], debug_select[0]};

  // serve from the copy, and discard the result if the request fell meanwhile
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      request_fell <= 1'b0;
      ring_acknowledge <= 1'b0;
    end else begin
      if (state != IDLE && state != ACKNOWLEDGE && !request_seen) begin
        request_fell <= 1'b1;
      end
      case (state)
        IDLE: begin
          request_fell <= 1'b0;
          if (request_seen) begin
            state <= SERVE;
          end
        end
        SERVE: begin
          if (copy_write && weight_address) begin
            state <= WEIGHT_WAIT;
          end else if (!copy_write && copy_address == ADDRESS_DEBUG_DATA_LO) begin
            state <= DEBUG_WAIT;
          end else begin
            state <= FINISH;
          end
        end
        WEIGHT_WAIT: begin
          if (!request_seen || request_fell) begin
            state <= IDLE;
          end else if (weights_free) begin
            state <= FINISH;
          end
        end
        DEBUG_WAIT: begin
          if (dbg_rsp_valid[debug_bank]) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!request_seen || request_fell) begin
            state <= IDLE;
          end else begin
            ring_acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            ring_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // copy the held request when first seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      copy_address <= ring_address;
      copy_write <= ring_write;
      copy_data <= ring_write_data;
    end
  end

  // read value
  always_comb begin
    if (programmed_address) begin
      weight_read = programmed_weight[copy_address[1:0]];
    end else begin
      weight_read = custom_weight[copy_address[5:0]];
    end
  end

  always_comb begin
    case (copy_address)
      ADDRESS_STATUS: read_value = {29'd0, weight_pending, queued, active};
      ADDRESS_ERROR: read_value = {29'd0, error};
      ADDRESS_RESOLVE_COUNT: read_value = resolve_count;
      ADDRESS_WRITE_COUNT: read_value = write_count;
      ADDRESS_DEBUG_SELECT: read_value = {20'd0, debug_select};
      ADDRESS_DEBUG_DATA_HI: read_value = debug_high;
      default: read_value = {16'd0, weight_read};
    endcase
  end

  // Hold the response without reset. The ring side reads it only while the acknowledge is up.
  always_ff @(posedge clk) begin
    if (state == SERVE && !copy_write && copy_address != ADDRESS_DEBUG_DATA_LO) begin
      ring_read_data <= read_value;
    end else if (state == SERVE && copy_write) begin
      ring_read_data <= '0;
    end else if (state == DEBUG_WAIT && dbg_rsp_valid[debug_bank]) begin
      ring_read_data <= dbg_rsp_data[64 * debug_bank +: 32];
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      debug_select <= '0;
      debug_high <= '0;
    end else begin
      if (state == SERVE && copy_write && copy_address == ADDRESS_DEBUG_SELECT) begin
        debug_select <= copy_data[11:0];
      end
      if (state == DEBUG_WAIT && dbg_rsp_valid[debug_bank]) begin
        debug_high <= dbg_rsp_data[64 * debug_bank + 32 +: 32];
      end
    end
  end

  // error flags, set wins over clear
  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (state == SERVE && copy_write && copy_address == ADDRESS_ERROR && copy_data[i]) begin
          error[i] <= 1'b0;
        end
      end
      if (response_error) begin
        error[0] <= 1'b1;
      end
      if (late_write) begin
        error[1] <= 1'b1;
      end
      if (reserved_filter) begin
        error[2] <= 1'b1;
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      resolve_count <= '0;
      write_count <= '0;
    end else begin
      if (tile_done) begin
        resolve_count <= resolve_count + 32'd1;
      end
      if (write_accepted) begin
        write_count <= write_count + 32'd1;
      end
    end
  end

  // debug read request to the owning partition
  always_ff @(posedge clk) begin
    if (reset) begin
      dbg_req_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        dbg_req_valid[b] <= state == SERVE && !copy_write && copy_address == ADDRESS_DEBUG_DATA_LO && debug_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SERVE) begin
      dbg_req_quad <= {debug_select[9:6], debug_select[4:1]};
      dbg_req_sample <= debug_select[11:10];
    end
  end

  // weight writes to the partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        cfg_valid[b] <= weight_write && (programmed_address || copy_address[3:2] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_write) begin
      cfg_index <= programmed_address ? {3'b100, copy_address[1:0]} : {1'b0, copy_address[5:4], copy_address[1:0]};
    end
  end

  // Copy the weight once per partition, so that no data bit drives all 68 weight copies.
  // Reset clears the copies, and the weights load the cleared value while reset lasts.
  logic [15:0] weight_data [4];
  logic        weight_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_written <= 1'b0;
    end else begin
      weight_written <= weight_write;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_weight_data
    always_ff @(posedge clk) begin
      if (reset) begin
        weight_data[b] <= '0;
      end else if (weight_write) begin
        weight_data[b] <= copy_data[15:0];
      end
    end
  end

  assign cfg_data = weight_data[0];

  // Load the read-back copies in the cycle after the write, from the partition's data copy.
  // The copied address holds until the access is acknowledged.
  for (genvar s = 0; s < 4; s++) begin : g_programmed
    logic        gated_clk;
    logic        enable;
    logic [15:0] weight;
    assign enable = reset || (weight_written && programmed_address && copy_address[1:0] == 2'(s));

    rslv_icg u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      weight <= weight_data[0];
    end

    assign programmed_weight[s] = weight;
  end

  for (genvar i = 0; i < 64; i++) begin : g_custom
    logic        gated_clk;
    logic        enable;
    logic [15:0] weight;
    assign enable = reset || (weight_written && !programmed_address && copy_address[5:0] == 6'(i));

    rslv_icg u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      weight <= weight_data[(i / 4) % 4];
    end

    assign custom_weight[i] = weight;
  end

endmodule
