// AXI4 writeback master

module rslv_axi_master (
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         drain_done,

  input  logic         tile_start,
  input  logic [5:0]   tile_width,
  input  logic [5:0]   tile_height,
  input  logic [39:0]  tile_base,
  input  logic [15:0]  tile_pitch,
  input  logic [1:0]   tile_format,
  output logic         tile_done,
  output logic         response_error,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_ready,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp
);

  import rslv_pkg::*;

  localparam int MAX_OUTSTANDING = 4;
  localparam int ROWS = 32;

  // fixed burst shape
  assign m_axi_awlen = 8'd7;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;

  // Clear at once on power-on reset. On a core reset, clear only once every raised burst
  // has its beats and response, so that the next tile's data can't land in an old burst.
  logic drained;
  logic clear;

  assign clear = !por_n || (!rst_n && drained);

  // tile queue, the tile being written and one more
  logic [5:0] queue_width [2];
  logic [5:0] queue_height [2];
  logic [39:0] queue_base [2];
  logic [15:0] queue_pitch [2];
  logic [1:0] queue_fp16;
  logic queue_head;
  logic [1:0] queue_count;
  logic accept_tile;
  logic w_tile_end;

  assign accept_tile = tile_start && rst_n && por_n;

  always_ff @(posedge clk) begin
    if (accept_tile) begin
      queue_width[queue_head ^ queue_count[0]] <= tile_width;
      queue_height[queue_head ^ queue_count[0]] <= tile_height;
      queue_base[queue_head ^ queue_count[0]] <= tile_base;
      queue_pitch[queue_head ^ queue_count[0]] <= tile_pitch;
      queue_fp16[queue_head ^ queue_count[0]] <= (tile_format == FORMAT_FP16);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (w_tile_end) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + 2'(accept_tile) - 2'(w_tile_end);
    end
  end

  // Arm the check once the master has been cleared. The flag starts clear even from a
  // random start and drives nothing else, so synthesis drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      reset_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (por_n && reset_applied && accept_tile) begin
      assert (queue_count != 2'd2 || w_tile_end)
        else $error("tile started with two tiles pending");
    end
  end

  // address walker
  logic aw_entry;
  logic [1:0] aw_pending;
  logic aw_fresh;
  logic [4:0] aw_row;
  logic aw_half;
  logic [39:0] aw_row_address;
  logic aw_fp16;
  logic aw_last;
  logic aw_raise;
  logic aw_tile_end;
  logic [2:0] outstanding;
  logic b_taken;

  assign aw_fp16 = queue_fp16[aw_entry];
  assign aw_last = (aw_fp16 ? aw_half : 1'b1) && ({1'b0, aw_row} == queue_height[aw_entry] - 1'b1);
  assign aw_raise = rst_n && (aw_pending != 2'd0) && !aw_fresh && !m_axi_awvalid
                    && (outstanding < 3'(MAX_OUTSTANDING));
  assign aw_tile_end = aw_raise && aw_last;

  // Base and pitch are taken in whole bursts, so their low bits are ignored.
  always_ff @(posedge clk) begin
    if (clear) begin
      aw_entry <= 1'b0;
      aw_pending <= 2'd0;
      aw_fresh <= 1'b1;
      aw_row <= '0;
      aw_half <= 1'b0;
    end else begin
      aw_pending <= aw_pending + 2'(accept_tile) - 2'(aw_tile_end);
      if (aw_fresh && aw_pending != 2'd0) begin
        aw_fresh <= 1'b0;
        aw_row_address <= {queue_base[aw_entry][39:8], queue_base[aw_entry][7] && !aw_fp16, 7'd0};
      end
      if (aw_raise) begin
        if (aw_fp16 && !aw_half) begin
          aw_half <= 1'b1;
        end else begin
          aw_half <= 1'b0;
          aw_row <= aw_row + 1'b1;
          aw_row_address <= aw_row_address
                            + {24'd0, queue_pitch[aw_entry][15:8], queue_pitch[aw_entry][7] && !aw_fp16, 7'd0};
        end
        if (aw_last) begin
          aw_entry <= ~aw_entry;
          aw_fresh <= 1'b1;
          aw_row <= '0;
        end
      end
    end
  end

  // address channel
  always_ff @(posedge clk) begin
    if (!por_n) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_raise) begin
      m_axi_awvalid <= 1'b1;
      m_axi_awaddr <= {aw_row_address[39:8], aw_row_address[7] | aw_half, 7'd0};
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  // data walker
  logic w_entry;
  logic [4:0] w_row;
  logic w_half;
  logic [2:0] w_beat;
  logic w_fp16;
  logic w_written;
  logic w_load;
  logic w_fill;
  logic w_skip;
  logic w_burst_end;
  logic [2:0] w_credit;
  logic [15:0] w_strobe;
  logic w_skid_valid;

  assign w_entry = queue_head;
  assign w_fp16 = queue_fp16[w_entry];
  assign w_written = ({1'b0, w_row} < queue_height[w_entry]);

  // While draining, the remaining beats of raised bursts are sent empty. The first cycle
  // of the drain only rewinds a beat count left in a skipped row.
  logic draining;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      draining <= 1'b0;
    end else begin
      draining <= !rst_n;
    end
  end

  assign w_fill = !rst_n && draining && (w_credit != 3'd0) && !w_skid_valid;
  assign w_load = rst_n && (queue_count != 2'd0) && beat_valid && w_written && (w_credit != 3'd0) && !w_skid_valid;
  assign w_skip = rst_n && (queue_count != 2'd0) && beat_valid && !w_written;
  assign beat_ready = w_load || w_skip;
  assign w_burst_end = (w_load || w_fill) && (w_beat == 3'd7);
  assign w_tile_end = beat_ready && (w_beat == 3'd7) && (w_fp16 ? w_half : 1'b1) && (w_row == 5'(ROWS - 1));

  // strobe the pixels inside the valid width
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      w_strobe[4*i +: 4] = {4{(7'({w_beat, 2'(i)}) < {1'b0, queue_width[w_entry]})}};
    end
    if (w_fp16) begin
      for (int i = 0; i < 2; i++) begin
        w_strobe[8*i +: 8] = {8{(7'({w_half, w_beat, 1'(i)}) < {1'b0, queue_width[w_entry]})}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      w_row <= '0;
      w_half <= 1'b0;
      w_beat <= '0;
    end else if (!rst_n && !draining && !w_written) begin
      w_beat <= '0;
    end else if (beat_ready || w_fill) begin
      w_beat <= w_beat + 1'b1;
      if (w_beat == 3'd7 && !w_fill) begin
        if (w_fp16 && !w_half) begin
          w_half <= 1'b1;
        end else begin
          w_half <= 1'b0;
          w_row <= w_row + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      w_credit <= '0;
    end else begin
      w_credit <= w_credit + 3'(aw_raise) - 3'(w_burst_end);
    end
  end

  // Beats are taken from staging only while the skid register is empty, so that the
  // handshake with staging doesn't wait for m_axi_wready.
  logic w_main_free;
  logic w_new;
  logic w_skid_last;
  logic [127:0] w_skid_data;
  logic [15:0] w_skid_strobe;

  assign w_main_free = !m_axi_wvalid || m_axi_wready;
  assign w_new = w_load || w_fill;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      w_skid_valid <= 1'b0;
    end else if (w_new && !w_main_free) begin
      w_skid_valid <= 1'b1;
    end else if (w_main_free) begin
      w_skid_valid <= 1'b0;
    end
  end

  // A beat waiting in the skid register when the drain starts goes out empty too, also
  // when it leaves in the first cycle of the reset.
  logic w_skid_clk;

  rslv_icg u_skid_gate (
    .clk         (clk),
    .enable      (w_new && !w_main_free),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge clk) begin
    if (w_new && !w_main_free) begin
      w_skid_last <= (w_beat == 3'd7);
      w_skid_strobe <= w_load ? w_strobe : '0;
    end else if (!rst_n) begin
      w_skid_strobe <= '0;
    end
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid_data <= w_load ? beat_data : '0;
  end

  // data channel
  always_ff @(posedge clk) begin
    if (!por_n) begin
      m_axi_wvalid <= 1'b0;
    end else if (w_main_free) begin
      m_axi_wvalid <= w_new || w_skid_valid;
    end
  end

  logic w_data_clk;

  rslv_icg u_data_gate (
    .clk         (clk),
    .enable      (w_main_free && (w_skid_valid || w_new)),
    .test_enable (scan_en),
    .gated_clk   (w_data_clk)
  );

  // Clear WLAST on power-on, so that no control output of the port is unknown after reset.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      m_axi_wlast <= 1'b0;
    end else if (w_main_free && w_skid_valid) begin
      m_axi_wlast <= w_skid_last;
      m_axi_wstrb <= rst_n ? w_skid_strobe : '0;
    end else if (w_main_free && w_new) begin
      m_axi_wlast <= (w_beat == 3'd7);
      m_axi_wstrb <= w_load ? w_strobe : '0;
    end
  end

  always_ff @(posedge w_data_clk) begin
    if (w_skid_valid) begin
      m_axi_wdata <= w_skid_data;
    end else begin
      m_axi_wdata <= w_load ? beat_data : '0;
    end
  end

  // response channel
  logic [MAX_OUTSTANDING-1:0] b_last;
  logic [1:0] b_write_pointer;
  logic [1:0] b_read_pointer;
  logic aw_taken;
  logic [2:0] outstanding_next;

  // Count a burst from its address handshake, so that BREADY never rises while the
  // address still waits for AWREADY.
  assign aw_taken = m_axi_awvalid && m_axi_awready;
  assign b_taken = m_axi_bvalid && m_axi_bready;
  assign outstanding_next = outstanding + 3'(aw_taken) - 3'(b_taken);

  always_ff @(posedge clk) begin
    if (aw_raise) begin
      b_last[b_write_pointer] <= aw_last;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      outstanding <= '0;
      b_write_pointer <= '0;
      b_read_pointer <= '0;
      m_axi_bready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      m_axi_bready <= (outstanding_next != 3'd0);
      if (aw_raise) begin
        b_write_pointer <= b_write_pointer + 1'b1;
      end
      if (b_taken) begin
        b_read_pointer <= b_read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!por_n) begin
      tile_done <= 1'b0;
      response_error <= 1'b0;
    end else begin
      tile_done <= rst_n && b_taken && b_last[b_read_pointer];
      response_error <= rst_n && b_taken && (m_axi_bresp != 2'b00);
    end
  end

  // report the end of the drain
  assign drained = !m_axi_awvalid && !m_axi_wvalid && !w_skid_valid && (w_credit == 3'd0) && (outstanding == 3'd0);

  always_ff @(posedge clk) begin
    if (!por_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= !rst_n && drained;
    end
  end

endmodule
