// Register ring node

module rslv_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // slotted ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // core reset, seen and answered here
  input  logic        core_reset,
  output logic        core_reset_seen,

  // four-phase handshake to the core, data held while the request is up
  output logic        request,
  output logic [6:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_IN_RESET = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  typedef enum logic [2:0] {
    WAIT_ACK_LOW,
    IDLE,
    TAKEN,
    LOADED,
    REQUEST,
    RELEASE
  } access_state_t;

  typedef enum logic [1:0] {
    BEAT_FORWARD,
    BEAT_TAKE,
    BEAT_FILL
  } beat_action_t;

  access_state_t state;
  beat_action_t  data_action;
  logic          expect_data;
  logic          core_in_reset;
  logic          acknowledged;
  logic          in_reset;
  logic          header;
  logic          full;
  logic          response;
  logic [3:0]    hops;
  logic [15:0]   address;
  logic          address_ok;
  logic          for_node;
  logic          passing;
  logic          busy;
  logic          answer;
  logic [1:0]    answer_status;
  logic          take;
  logic          fill;
  logic [31:0]   header_out;
  logic [6:0]    request_tag;
  logic          response_valid;
  logic [1:0]    response_status;
  logic [31:0]   response_held;

  // synchronise the core side
  rslv_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  rslv_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledged)
  );

  // Report the core reset as seen only once the request is down, so the core never
  // leaves reset while an abandoned request is still up.
  always_ff @(posedge ring_clk) begin
    core_reset_seen <= core_in_reset && !request;
  end

  // Track slot beats without reset, so that framing survives a reset of this node.
  always_ff @(posedge ring_clk) begin
    expect_data <= ring_in_valid && !expect_data;
  end

  assign header = ring_in_valid && !expect_data;
  assign full = ring_in_data[31];
  assign response = ring_in_data[30];
  assign hops = ring_in_data[28:25];
  assign address = ring_in_data[15:0];

  // decode the register map
  assign address_ok = address <= 16'h0006
                   || (address >= 16'h0010 && address <= 16'h0013)
                   || (address >= 16'h0040 && address <= 16'h007f);

  assign for_node = header && full && !response && hops == 4'd0;
  assign passing = header && full && !response && hops != 4'd0;
  assign in_reset = ring_reset || core_in_reset;
  // An access may be taken while the node still waits for a stale acknowledge to fall,
  // so that an access in the first cycle after a ring reset is served.
  assign busy = (state != IDLE && state != WAIT_ACK_LOW) || response_valid;

  // answer in place, take, or fill an empty slot
  always_comb begin
    if (in_reset) begin
      answer_status = STATUS_IN_RESET;
    end else if (!address_ok) begin
      answer_status = STATUS_BAD_ADDRESS;
    end else if (busy) begin
      answer_status = STATUS_BUSY;
    end else begin
      answer_status = STATUS_OK;
    end
  end

  assign answer = for_node && answer_status != STATUS_OK;
  assign take = for_node && answer_status == STATUS_OK;
  // Stop filling once the internal ring reset is up, because the reset clears the buffer
  // on the next edge and the response belongs to an access that the reset cut.
  assign fill = header && !full && response_valid && !ring_reset;

  always_comb begin
    header_out = ring_in_data;
    if (fill) begin
      header_out = {1'b1, 1'b1, request_write, 4'd0, response_status, request_tag, 9'd0, request_address};
    end else if (answer) begin
      header_out[30] = 1'b1;
      header_out[24:23] = answer_status;
    end else if (take) begin
      header_out[31] = 1'b0;
    end else if (passing) begin
      header_out[28:25] = hops - 4'd1;
    end
  end

  // forwarding stage, without reset
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    if (header) begin
      ring_out_data <= header_out;
    end else if (data_action == BEAT_FILL) begin
      ring_out_data <= response_held;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fill) begin
      data_action <= BEAT_FILL;
    end else if (take) begin
      data_action <= BEAT_TAKE;
    end else begin
      data_action <= BEAT_FORWARD;
    end
  end

  // hold the taken request
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= ring_in_data[29];
      request_tag <= ring_in_data[22:16];
      request_address <= address[6:0];
    end
    if (state == TAKEN) begin
      request_data <= ring_in_data;
    end
  end

  // access sequence
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= WAIT_ACK_LOW;
      request <= 1'b0;
      response_valid <= 1'b0;
      response_status <= STATUS_OK;
    end else begin
      if (fill) begin
        response_valid <= 1'b0;
      end
      case (state)
        WAIT_ACK_LOW: begin
          if (take) begin
            state <= TAKEN;
          end else if (!acknowledged) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            state <= TAKEN;
          end
        end
        TAKEN: begin
          state <= LOADED;
        end
        LOADED: begin
          if (!acknowledged) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            request <= 1'b0;
            response_valid <= 1'b1;
            response_status <= STATUS_IN_RESET;
            state <= RELEASE;
          end else if (acknowledged) begin
            request <= 1'b0;
            response_valid <= 1'b1;
            response_status <= STATUS_OK;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledged) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_ACK_LOW;
        end
      endcase
    end
  end

  // response data, held without reset
  always_ff @(posedge ring_clk) begin
    if (state == REQUEST && acknowledged) begin
      response_held <= response_data;
    end
  end

endmodule
