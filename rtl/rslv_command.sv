// Resolve command unit

module rslv_command (
  input  logic        clk,
  input  logic        reset,

  // north port, cmd_ready as seen outside
  input  logic        cmd_valid,
  input  logic        cmd_ready,
  input  logic [1:0]  cmd_subpass,
  input  logic [1:0]  cmd_filter,
  input  logic [1:0]  cmd_format,
  input  logic [5:0]  cmd_width,
  input  logic [5:0]  cmd_height,
  input  logic [39:0] cmd_base,
  input  logic [15:0] cmd_pitch,
  output logic        cmd_ready_reg,
  output logic        cmd_accept,
  output logic        reserved_filter,

  // scoreboard state
  input  logic        active,
  input  logic [1:0]  active_epoch,
  input  logic        queued,
  input  logic        retire,

  // writes in flight
  input  logic        write_accepted,
  input  logic [1:0]  write_accepted_epoch,
  input  logic [3:0]  wr_valid,
  input  logic [1:0]  wr_epoch,
  input  logic [3:0]  wr_credit,

  // weight writes
  input  logic        weight_pending,
  output logic        weights_free,

  // resolves held
  output logic [1:0]  active_subpass,
  output logic        active_custom,
  output logic [1:0]  queued_subpass,

  // tile start to the sequencer and the datapath
  input  logic        tile_done,
  output logic        tile_start,
  output logic [1:0]  tile_filter,
  output logic [1:0]  tile_format,
  output logic [5:0]  tile_width,
  output logic [5:0]  tile_height,
  output logic [39:0] tile_base,
  output logic [15:0] tile_pitch
);

  // Keep the lanes' weights steady this many cycles after the last read is granted. The
  // last read reaches a lane about ten cycles after its grant.
  localparam logic [3:0] WEIGHT_TAIL = 4'd15;

  typedef struct packed {
    logic [1:0]  subpass;
    logic [1:0]  filter;
    logic [1:0]  format;
    logic [5:0]  width;
    logic [5:0]  height;
    logic [39:0] base;
    logic [15:0] pitch;
  } command_t;

  command_t   incoming;
  command_t   active_command;
  command_t   queued_command;
  logic       to_active;
  logic       promote;
  logic [1:0] taken_next;
  logic       started;
  logic       drained;
  logic       start_now;
  logic [1:0] tiles_open;
  logic [3:0] tail;
  logic [4:0] outstanding [4];
  logic [1:0] bank_epoch [4][4];
  logic [1:0] push_pointer [4];
  logic [1:0] pop_pointer [4];

  assign cmd_accept = cmd_valid && cmd_ready;
  assign reserved_filter = cmd_accept && cmd_filter == rslv_pkg::FILTER_RESERVED;

  assign incoming.subpass = cmd_subpass;
  assign incoming.filter = cmd_filter;
  assign incoming.format = cmd_format;
  assign incoming.width = cmd_width;
  assign incoming.height = cmd_height;
  assign incoming.base = cmd_base;
  assign incoming.pitch = cmd_pitch;

  // slot moves, mirroring the scoreboard
  assign promote = retire && queued;
  assign to_active = cmd_accept && (!active || (retire && !queued));
  assign taken_next = 2'(active) + 2'(queued) + 2'(cmd_accept) - 2'(retire);

  always_ff @(posedge clk) begin
    if (promote) begin
      active_command <= queued_command;
    end else if (to_active) begin
      active_command <= incoming;
    end
    if (cmd_accept && !to_active) begin
      queued_command <= incoming;
    end
  end

  // ready for another command
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_ready_reg <= 1'b1;
    end else begin
      cmd_ready_reg <= taken_next != 2'd2 && !weight_pending;
    end
  end

  // count writes of each epoch not yet granted
  for (genvar b = 0; b < 4; b++) begin : g_bank_fifo
    always_ff @(posedge clk) begin
      if (reset) begin
        push_pointer[b] <= '0;
        pop_pointer[b] <= '0;
      end else begin
        if (wr_valid[b]) begin
          push_pointer[b] <= push_pointer[b] + 2'd1;
        end
        if (wr_credit[b]) begin
          pop_pointer[b] <= pop_pointer[b] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (wr_valid[b]) begin
        bank_epoch[b][push_pointer[b]] <= wr_epoch;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_outstanding
    logic [2:0] granted;
    always_comb begin
      granted = '0;
      for (int b = 0; b < 4; b++) begin
        granted = granted + 3'(wr_credit[b] && bank_epoch[b][pop_pointer[b]] == e);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[e] <= '0;
      end else begin
        outstanding[e] <= outstanding[e] + 5'(write_accepted && write_accepted_epoch == e) - 5'(granted);
      end
    end
  end

  // start once earlier writes are granted
  assign drained = outstanding[active_epoch] == 5'd0;
  assign start_now = active && !started && drained && tiles_open != 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      tile_start <= 1'b0;
    end else begin
      tile_start <= start_now;
      if (retire) begin
        started <= 1'b0;
      end else if (start_now) begin
        started <= 1'b1;
      end
    end
  end

  // tiles in the datapath
  always_ff @(posedge clk) begin
    if (reset) begin
      tiles_open <= '0;
    end else if (tile_start != tile_done) begin
      tiles_open <= tile_start ? tiles_open + 2'd1 : tiles_open - 2'd1;
    end
  end

  // weight write window
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
    end else if (retire) begin
      tail <= WEIGHT_TAIL;
    end else if (tail != 4'd0) begin
      tail <= tail - 4'd1;
    end
  end

  assign weights_free = !active && !queued && tail == 4'd0 && !cmd_ready_reg;

  assign active_subpass = active_command.subpass;
  assign active_custom = active_command.filter == rslv_pkg::FILTER_CUSTOM;
  assign queued_subpass = queued_command.subpass;
  assign tile_filter = active_command.filter;
  assign tile_format = active_command.format;
  assign tile_width = active_command.width;
  assign tile_height = active_command.height;
  assign tile_base = active_command.base;
  assign tile_pitch = active_command.pitch;

endmodule
