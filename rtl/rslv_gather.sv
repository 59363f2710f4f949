// Cross-partition result gather

module rslv_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tile_start,
  input  logic [1:0]   tile_filter,
  input  logic [1:0]   tile_format,

  input  logic [3:0]   res_valid,
  input  logic [255:0] res_data,

  output logic         quad_valid,
  output logic [1:0]   quad_format,
  output logic [255:0] quad_data
);

  import rslv_pkg::*;

  // A partition's granted reads lead the slowest one's by at most the read-queue depth (8),
  // a pop follows a write by one cycle, and pops pause for at most 7 cycles after a custom
  // tile, so a FIFO never holds more than 8 + 1 + 7 = 16 results.
  localparam int FIFO_DEPTH = 16;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  localparam int BOX_PASSES_PER_TILE = QUADS;
  localparam int CUSTOM_PASSES_PER_TILE = 4 * QUADS;
  localparam int PASS_COUNT_BITS = $clog2(CUSTOM_PASSES_PER_TILE);

  // register results at entry
  logic [BANKS-1:0] entry_valid;
  logic [255:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= res_data;
  end

  // Arm the checks once the reset has been seen low. The flag starts clear even from a
  // random start and drives nothing else, so synthesis drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // Result FIFOs, each entry behind its own clock gate. Results leave in request order, so
  // the pass of a custom result follows from the count of aligned sets.
  logic pop;
  logic [BANKS-1:0] fifo_filled;
  logic [PIXEL_WIDTH-1:0] head_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    logic [FIFO_DEPTH-1:0][PIXEL_WIDTH-1:0] storage;
    logic [POINTER_BITS:0] write_pointer;
    logic [POINTER_BITS:0] read_pointer;
    logic [POINTER_BITS:0] occupancy;

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      logic entry_clk;

      rslv_icg u_gate (
        .clk         (clk),
        .enable      (entry_valid[b] && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        storage[e] <= entry_data[PIXEL_WIDTH*b +: PIXEL_WIDTH];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (entry_valid[b]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end

    assign occupancy = write_pointer - read_pointer;
    assign fifo_filled[b] = (write_pointer != read_pointer);
    assign head_data[b] = storage[read_pointer[POINTER_BITS-1:0]];

    // check overflow
    always_ff @(posedge clk) begin
      if (rst_n && reset_applied && entry_valid[b] && !pop) begin
        assert (occupancy < FIFO_DEPTH[POINTER_BITS:0])
          else $error("result FIFO %0d overflows", b);
      end
    end
  end

  // tile queue, the active and one queued tile
  logic [1:0] tile_custom;
  logic [1:0] tile_formats [2];
  logic tile_head;
  logic [1:0] tile_count;
  logic tile_end;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_custom[tile_head ^ tile_count[0]] <= (tile_filter == FILTER_CUSTOM);
      tile_formats[tile_head ^ tile_count[0]] <= tile_format;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_head <= 1'b0;
      tile_count <= 2'd0;
    end else begin
      if (tile_end) begin
        tile_head <= ~tile_head;
      end
      tile_count <= tile_count + 2'(tile_start) - 2'(tile_end);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_applied && tile_start) begin
      assert (tile_count != 2'd2 || tile_end)
        else $error("tile started with two tiles pending");
    end
  end

  // count passes of the head tile
  logic [PASS_COUNT_BITS-1:0] pass_count;
  logic head_custom;
  logic [1:0] head_format;
  logic head_fp16;

  assign head_custom = tile_custom[tile_head];
  assign head_format = tile_formats[tile_head];
  assign head_fp16 = (head_format == FORMAT_FP16);
  assign tile_end = pop && (pass_count == (head_custom ? PASS_COUNT_BITS'(CUSTOM_PASSES_PER_TILE - 1)
                                                       : PASS_COUNT_BITS'(BOX_PASSES_PER_TILE - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n || tile_end) begin
      pass_count <= '0;
    end else if (pop) begin
      pass_count <= pass_count + 1'b1;
    end
  end

  // align the four results of a quad
  logic aligned_valid;
  logic aligned_custom;
  logic [1:0] aligned_pass;
  logic [1:0] aligned_format;
  logic [255:0] aligned_data;
  logic [5:0] lane_valid;
  logic custom_busy;
  logic fp16_pause;

  // Hold a box or programmed quad while custom passes are in the lanes, so that it can't
  // overtake them. FP16 quads leave at most every second cycle for the staging writes.
  assign custom_busy = (aligned_valid && aligned_custom) || (lane_valid != '0);
  assign pop = (&fifo_filled) && (tile_count != 2'd0) && !fp16_pause && !(custom_busy && !head_custom);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      fp16_pause <= 1'b0;
    end else begin
      aligned_valid <= pop;
      fp16_pause <= pop && head_fp16 && !head_custom;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      aligned_custom <= head_custom;
      aligned_pass <= pass_count[1:0];
      aligned_format <= head_format;
    end
  end

  logic aligned_clk;

  rslv_icg u_aligned_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      aligned_data[PIXEL_WIDTH*b +: PIXEL_WIDTH] <= head_data[b];
    end
  end

  // add the four partitions' results per channel
  logic [PIXEL_WIDTH-1:0] lane_result;

  for (genvar c = 0; c < 4; c++) begin : g_lane
    logic [63:0] values;

    for (genvar b = 0; b < BANKS; b++) begin : g_value
      assign values[FP16_BITS*b +: FP16_BITS] = aligned_data[PIXEL_WIDTH*b + FP16_BITS*c +: FP16_BITS];
    end

    rslv_lane #(
      .UNIT_WEIGHTS (1'b1)
    ) u_lane (
      .clk     (clk),
      .values  (values),
      .weights ({BANKS{WEIGHT_ONE}}),
      .result  (lane_result[FP16_BITS*c +: FP16_BITS])
    );
  end

  // track passes through the lanes
  logic [1:0] lane_pass [6];
  logic [1:0] lane_format [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[4:0], aligned_valid && aligned_custom};
    end
  end

  always_ff @(posedge clk) begin
    lane_pass[0] <= aligned_pass;
    lane_format[0] <= aligned_format;
    for (int k = 1; k < 6; k++) begin
      lane_pass[k] <= lane_pass[k-1];
      lane_format[k] <= lane_format[k-1];
    end
  end

  // Pass the box quad straight from the aligned register. A custom quad is assembled from
  // its first three passes and leaves with the lane result of the fourth.
  logic box_ready;
  logic pass_ready;
  logic [2:0][PIXEL_WIDTH-1:0] assembled;

  assign box_ready = aligned_valid && !aligned_custom;
  assign pass_ready = lane_valid[5];

  for (genvar d = 0; d < 3; d++) begin : g_assemble
    logic pixel_clk;

    rslv_icg u_gate (
      .clk         (clk),
      .enable      (pass_ready && lane_pass[5] == 2'(d)),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      assembled[d] <= lane_result;
    end
  end

  assign quad_valid = box_ready || (pass_ready && lane_pass[5] == 2'd3);
  // A custom pass leaves the lanes only while the aligned register still holds a custom set,
  // so the select can come straight from that register.
  assign quad_format = aligned_custom ? lane_format[5] : aligned_format;
  assign quad_data = aligned_custom ? {lane_result, assembled[2], assembled[1], assembled[0]} : aligned_data;

  // check the output order
  always_ff @(posedge clk) begin
    if (rst_n && reset_applied) begin
      assert (!(box_ready && pass_ready))
        else $error("box quad and custom pass meet at the output");
      assert (!pass_ready || aligned_custom)
        else $error("custom pass leaves while a box quad is aligned");
    end
  end

endmodule
