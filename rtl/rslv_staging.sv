// Writeback staging buffer

module rslv_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         room_available,
  input  logic         reserve,
  input  logic         reserve_fp16,

  // quad_data and quad_fp16 hold from quad_valid until the next quad_valid
  input  logic         quad_valid,
  input  logic         quad_fp16,
  input  logic [255:0] quad_data,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_ready
);

  // Room is counted in beats, one word in each macro. A quad may be reserved before the
  // last beats of the row pair that used its words 128 beats earlier have been read, by up
  // to 8 beats (RGBA8) or 15 (FP16), so 16 beats are kept back beyond the 2 of a quad.
  localparam int CAPACITY = 128;
  localparam int ROOM_MARGIN = 16;
  localparam int ROOM_BITS = $clog2(CAPACITY + 1);
  localparam int ROW_PAIRS = 8;
  localparam int OUTPUT_DEPTH = 2;

  // A row pair's top row starts once this many of its quads are written, so that its
  // beats follow one a cycle while quads keep arriving one a cycle (RGBA8) or one every
  // second cycle (FP16).
  localparam int ROW_START_QUADS = 9;

  // write the quad as it arrives, FP16 in two halves
  logic second_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= quad_valid && quad_fp16;
    end
  end

  // Arm the checks once the reset has been seen low. The flag starts clear even from a
  // random start and drives nothing else, so synthesis drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // check FP16 quads are spaced
  always_ff @(posedge clk) begin
    if (rst_n && reset_applied && quad_valid) begin
      assert (!second_half)
        else $error("quad arrives during the second half of an FP16 quad");
    end
  end

  // place the quad's pixel pairs
  logic [6:0] write_base;
  logic [3:0] write_quad;
  logic write;
  logic write_done;
  logic [6:0] write_address [2];
  logic [63:0] write_data [2];

  assign write = quad_valid || second_half;
  assign write_done = (quad_valid && !quad_fp16) || second_half;

  // Top and bottom pairs of an RGBA8 quad go to opposite macros by quad parity, so one row
  // beat reads one word of each macro at the same address. FP16 keeps left pixels in macro 0.
  always_comb begin
    if (second_half) begin
      write_address[0] = write_base + {2'b01, write_quad};
      write_address[1] = write_base + {2'b01, write_quad};
      write_data[0] = quad_data[191:128];
      write_data[1] = quad_data[255:192];
    end else if (quad_fp16) begin
      write_address[0] = write_base + {3'b000, write_quad};
      write_address[1] = write_base + {3'b000, write_quad};
      write_data[0] = quad_data[63:0];
      write_data[1] = quad_data[127:64];
    end else begin
      write_address[0] = write_base + {3'b000, write_quad[0], write_quad[3:1]};
      write_address[1] = write_base + {3'b000, ~write_quad[0], write_quad[3:1]};
      write_data[0] = write_quad[0] ? quad_data[127:64] : quad_data[63:0];
      write_data[1] = write_quad[0] ? quad_data[63:0] : quad_data[127:64];
    end
  end

  // advance through the row pair
  logic pair_start;
  logic pair_complete;

  assign pair_start = quad_valid && (write_quad == 4'd0);
  assign pair_complete = write_done && (write_quad == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_base <= '0;
      write_quad <= '0;
    end else if (write_done) begin
      write_quad <= write_quad + 1'b1;
      if (pair_complete) begin
        write_base <= write_base + (second_half ? 7'd32 : 7'd16);
      end
    end
  end

  // queue row pairs, from their first quad on
  logic [ROW_PAIRS-1:0] pair_fp16;
  logic [2:0] pair_write_pointer;
  logic [2:0] pair_read_pointer;
  logic [7:0] quads_written;
  logic pair_taken;

  always_ff @(posedge clk) begin
    if (pair_start) begin
      pair_fp16[pair_write_pointer] <= quad_fp16;
    end
  end

  // Count quads written ahead of the row pair being read, at most the 128 words of a macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_write_pointer <= '0;
      pair_read_pointer <= '0;
      quads_written <= '0;
    end else begin
      if (pair_start) begin
        pair_write_pointer <= pair_write_pointer + 1'b1;
      end
      if (pair_taken) begin
        pair_read_pointer <= pair_read_pointer + 1'b1;
      end
      quads_written <= quads_written + 8'(write_done) - (pair_taken ? 8'd16 : 8'd0);
    end
  end

  // read the row pair a beat at a time, in address order
  logic read_row;
  logic [3:0] read_beat;
  logic read_fp16;
  logic [4:0] quads_needed;
  logic quads_ready;
  logic output_room;
  logic read;
  logic [6:0] read_address;
  logic row_end;
  logic [1:0] output_count;
  logic read_pending;
  logic read_swapped;
  logic beat_taken;

  // Beat j of a top row needs quads 2j and 2j+1 (RGBA8) or quad j (FP16). The bottom row
  // follows the whole top row, so its quads are all written.
  always_comb begin
    if (read_row) begin
      quads_needed = 5'd16;
    end else if (read_beat == 4'd0) begin
      quads_needed = 5'(ROW_START_QUADS);
    end else if (read_fp16) begin
      quads_needed = {1'b0, read_beat} + 5'd1;
    end else begin
      quads_needed = {1'b0, read_beat[2:0], 1'b0} + 5'd2;
    end
  end

  assign read_fp16 = pair_fp16[pair_read_pointer];
  assign quads_ready = (quads_written >= {3'b000, quads_needed});
  assign output_room = ({1'b0, output_count} + 3'(read_pending) - 3'(beat_taken)) < 3'(OUTPUT_DEPTH);
  assign read = quads_ready && output_room;
  assign row_end = read_fp16 ? (read_beat == 4'd15) : (read_beat == 4'd7);
  assign pair_taken = read && row_end && read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
      read_row <= 1'b0;
      read_beat <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
      if (read) begin
        read_address <= read_address + 1'b1;
        read_beat <= row_end ? 4'd0 : read_beat + 1'b1;
        if (row_end) begin
          read_row <= ~read_row;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_swapped <= read_row && !read_fp16;
    end
  end

  // staging macros
  logic [63:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    rslv_rf_128x64 u_rf (
      .clk           (clk),
      .write         (write),
      .write_address (write_address[m]),
      .write_data    (write_data[m]),
      .read          (read),
      .read_address  (read_address),
      .read_data     (read_data[m])
    );

    // check no address is read as it is written
    always_ff @(posedge clk) begin
      if (rst_n && reset_applied && write && read) begin
        assert (write_address[m] != read_address)
          else $error("macro %0d reads address %0d as it is written", m, read_address);
      end
    end
  end

  // output FIFO, each entry behind its own clock gate
  logic [OUTPUT_DEPTH-1:0][127:0] output_storage;
  logic output_write_pointer;
  logic output_read_pointer;

  assign beat_taken = beat_valid && beat_ready;

  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : g_output
    logic entry_clk;

    rslv_icg u_gate (
      .clk         (clk),
      .enable      (read_pending && output_write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      output_storage[e] <= read_swapped ? {read_data[0], read_data[1]} : {read_data[1], read_data[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_write_pointer <= '0;
      output_read_pointer <= '0;
      output_count <= '0;
    end else begin
      if (read_pending) begin
        output_write_pointer <= ~output_write_pointer;
      end
      if (beat_taken) begin
        output_read_pointer <= ~output_read_pointer;
      end
      output_count <= output_count + 2'(read_pending) - 2'(beat_taken);
    end
  end

  assign beat_valid = (output_count != '0);
  assign beat_data = output_storage[output_read_pointer];

  // count free room
  logic [ROOM_BITS-1:0] room_free;
  logic [ROOM_BITS-1:0] room_next;

  assign room_next = room_free + ROOM_BITS'(read) - (reserve ? (reserve_fp16 ? ROOM_BITS'(2) : ROOM_BITS'(1)) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_free <= ROOM_BITS'(CAPACITY);
      room_available <= 1'b1;
    end else begin
      room_free <= room_next;
      room_available <= (room_next >= ROOM_BITS'(ROOM_MARGIN + 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_applied && reserve) begin
      assert (room_available)
        else $error("quad reserved without room");
    end
  end

endmodule
