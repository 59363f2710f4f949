// Hazard check and bank arbiter

module rslv_bank_arbiter
  import rslv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // scoreboard
  input  logic                        sb_active,
  input  logic [1:0]                  sb_epoch,
  input  logic [QUAD_BITS:0]          sb_boundary,
  input  logic                        sb_queued,
  input  logic [1:0]                  sb_queued_epoch,

  // ring debug request
  input  logic                        dbg_req_valid,
  input  logic [QUAD_BITS-1:0]        dbg_req_quad,
  input  logic [1:0]                  dbg_req_sample,

  // head of the write queue
  input  logic                        write_valid,
  input  logic [QUAD_BITS-1:0]        write_quad,
  input  logic [SAMPLES-1:0]          write_mask,
  input  logic [1:0]                  write_epoch,
  input  logic [SAMPLE_DATA_BITS-1:0] write_data,
  output logic                        write_pop,

  // head of the read queue
  input  logic                        read_valid,
  input  logic [QUAD_BITS-1:0]        read_quad,
  input  logic [1:0]                  read_pass,
  input  logic                        read_group,
  input  logic [1:0]                  read_filter,
  output logic                        read_pop,

  // credits
  output logic                        wr_credit,
  output logic                        rq_credit,

  // read-request register (RQ)
  output logic [SAMPLES-1:0]          req_enable,
  output logic [SAMPLES-1:0]          req_write,
  output logic [QUAD_BITS-1:0]        req_address,
  output logic [SAMPLE_DATA_BITS-1:0] req_data,
  output logic                        req_resolve,
  output logic                        req_ring,
  output logic [1:0]                  req_pass,
  output logic                        req_group,
  output logic [1:0]                  req_filter,
  output logic [1:0]                  req_sample
);

  // copy the scoreboard
  logic                 copy_active;
  logic [1:0]           copy_epoch;
  logic [QUAD_BITS:0]   copy_boundary;
  logic                 copy_queued;
  logic [1:0]           copy_queued_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_queued <= 1'b0;
    end else begin
      copy_active <= sb_active;
      copy_queued <= sb_queued;
    end
  end

  always_ff @(posedge clk) begin
    copy_epoch <= sb_epoch;
    copy_boundary <= sb_boundary;
    copy_queued_epoch <= sb_queued_epoch;
  end

  // register the ring debug request
  logic                 debug_valid;
  logic [QUAD_BITS-1:0] debug_quad;
  logic [1:0]           debug_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_valid <= 1'b0;
    end else begin
      debug_valid <= dbg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    debug_quad <= dbg_req_quad;
    debug_sample <= dbg_req_sample;
  end

  // The ring request register holds a read that was not granted in its first cycle.
  logic                 ring_held;
  logic [QUAD_BITS-1:0] held_quad;
  logic [1:0]           held_sample;
  logic                 ring_valid;
  logic [QUAD_BITS-1:0] ring_quad;
  logic [1:0]           ring_sample;
  logic [4:0]           ring_wait;
  logic                 grant_ring;

  assign ring_valid = ring_held || debug_valid;
  assign ring_quad = ring_held ? held_quad : debug_quad;
  assign ring_sample = ring_held ? held_sample : debug_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_held <= 1'b0;
    end else begin
      ring_held <= ring_valid && !grant_ring;
    end
  end

  always_ff @(posedge clk) begin
    held_quad <= ring_quad;
    held_sample <= ring_sample;
  end

  // The head write is held while its quad is unread by an active resolve of an
  // earlier epoch, or while a resolve of an earlier epoch is queued. A write of the
  // active resolve's own epoch is never held, because that resolve waits for it
  // before reading, and a queued command would otherwise hold it for good.
  logic quad_unread;
  logic held_by_active;
  logic held_by_queued;
  logic released;

  assign quad_unread = {1'b0, write_quad} >= copy_boundary;
  assign held_by_active = copy_active && (write_epoch != copy_epoch) && quad_unread;
  assign held_by_queued = copy_queued && (write_epoch != copy_queued_epoch)
                          && !(copy_active && (write_epoch == copy_epoch));
  assign released = write_valid && !held_by_active && !held_by_queued;

  // count waits from the head of each queue
  logic       write_waited;
  logic [1:0] read_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_waited <= 1'b0;
    end else if (write_pop) begin
      write_waited <= 1'b0;
    end else if (released) begin
      write_waited <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else if (read_pop || !read_valid) begin
      read_wait <= '0;
    end else if (read_wait != 2'd3) begin
      read_wait <= read_wait + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wait <= '0;
    end else if (grant_ring || !ring_valid) begin
      ring_wait <= '0;
    end else if (ring_wait != 5'd31) begin
      ring_wait <= ring_wait + 1'b1;
    end
  end

  // grant in fixed priority
  logic write_urgent;
  logic ring_urgent;
  logic read_displaced;
  logic grant_write;
  logic grant_read;

  assign write_urgent = released && write_waited;
  assign ring_urgent = ring_valid && ring_wait[4];
  assign read_displaced = read_valid && (read_wait != 2'd0);

  assign grant_write = released && (write_waited || (!ring_urgent && !read_displaced));
  assign grant_read = read_valid && !write_urgent && !ring_urgent
                      && (read_displaced || !released);
  assign grant_ring = ring_valid && !write_urgent
                      && (ring_urgent || (!released && !read_valid));

  assign write_pop = grant_write;
  assign read_pop = grant_read;

  // load RQ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_enable <= '0;
      req_write <= '0;
      req_resolve <= 1'b0;
      req_ring <= 1'b0;
    end else begin
      req_enable <= {SAMPLES{grant_read || grant_ring}} | ({SAMPLES{grant_write}} & write_mask);
      req_write <= {SAMPLES{grant_write}} & write_mask;
      req_resolve <= grant_read;
      req_ring <= grant_ring;
    end
  end

  always_ff @(posedge clk) begin
    req_address <= ({QUAD_BITS{grant_write}} & write_quad)
                 | ({QUAD_BITS{grant_read}} & read_quad)
                 | ({QUAD_BITS{grant_ring}} & ring_quad);
    req_pass <= read_pass;
    req_group <= read_group;
    req_filter <= read_filter;
    req_sample <= ring_sample;
  end

  // The data follows the head write whether or not it is granted, so the grant
  // never reaches the 256-bit select.
  logic data_clk;

  rslv_icg u_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_data <= write_data;
  end

  // return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit <= 1'b0;
      rq_credit <= 1'b0;
    end else begin
      wr_credit <= grant_write;
      rq_credit <= grant_read;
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

  // check the wait bounds and the request protocol
  always_ff @(posedge clk) begin
    if (rst_n && reset_applied) begin
      assert (!(released && write_waited && !grant_write))
        else $error("released write waited more than 1 cycle");
      assert (!(read_valid && read_wait == 2'd3 && !grant_read))
        else $error("resolve read waited more than 3 cycles");
      assert (!(ring_valid && ring_wait >= 5'd18 && !grant_ring))
        else $error("ring read waited more than 18 cycles");
      assert ($onehot0({grant_write, grant_read, grant_ring}))
        else $error("more than one grant");
      assert (!(debug_valid && ring_held))
        else $error("ring read requested while another is waiting");
    end
  end

endmodule
