// Sample write queue

module rslv_bank_write_queue
  import rslv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        wr_valid,
  input  logic [QUAD_BITS-1:0]        wr_quad,
  input  logic [SAMPLES-1:0]          wr_mask,
  input  logic [1:0]                  wr_epoch,
  input  logic [SAMPLE_DATA_BITS-1:0] wr_data,

  input  logic                        pop,
  output logic                        head_valid,
  output logic [QUAD_BITS-1:0]        head_quad,
  output logic [SAMPLES-1:0]          head_mask,
  output logic [1:0]                  head_epoch,
  output logic [SAMPLE_DATA_BITS-1:0] head_data
);

  localparam int TAG_BITS = QUAD_BITS + SAMPLES + 2;

  // register the inputs
  logic                        entry_valid;
  logic [QUAD_BITS-1:0]        entry_quad;
  logic [SAMPLES-1:0]          entry_mask;
  logic [1:0]                  entry_epoch;
  logic [SAMPLE_DATA_BITS-1:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_quad <= wr_quad;
    entry_mask <= wr_mask;
    entry_epoch <= wr_epoch;
  end

  // The data bus is shared by the four partitions, so clock only this partition's writes.
  logic entry_clk;

  rslv_icg u_entry_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= wr_data;
  end

  // queue quad, mask and epoch with a registered head
  logic [TAG_BITS-1:0] head_tag;
  logic                bypass;

  rslv_bank_queue #(
    .WIDTH (TAG_BITS),
    .DEPTH (WRITE_QUEUE_DEPTH)
  ) u_tags (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (entry_valid),
    .push_data  ({entry_quad, entry_mask, entry_epoch}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_tag),
    .bypass     (bypass)
  );

  assign {head_quad, head_mask, head_epoch} = head_tag;

  // keep the data in slots chosen by one-hot pointers
  logic [WRITE_QUEUE_DEPTH-1:0] write_slot;
  logic [WRITE_QUEUE_DEPTH-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= WRITE_QUEUE_DEPTH'(1);
      read_slot <= WRITE_QUEUE_DEPTH'(1);
    end else begin
      if (entry_valid) begin
        write_slot <= {write_slot[WRITE_QUEUE_DEPTH-2:0], write_slot[WRITE_QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[WRITE_QUEUE_DEPTH-2:0], read_slot[WRITE_QUEUE_DEPTH-1]};
      end
    end
  end

  logic [SAMPLE_DATA_BITS-1:0] selected [WRITE_QUEUE_DEPTH];

  for (genvar i = 0; i < WRITE_QUEUE_DEPTH; i++) begin : g_data
    logic                        slot_clk;
    logic [SAMPLE_DATA_BITS-1:0] data;

    rslv_icg u_slot_gate (
      .clk         (clk),
      .enable      (entry_valid && write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= entry_data;
    end

    assign selected[i] = {SAMPLE_DATA_BITS{read_slot[i]}} & data;
  end

  // select the head data, from the entry register while the queue is empty
  always_comb begin
    head_data = '0;
    for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
      head_data |= selected[i];
    end
    if (bypass) begin
      head_data = entry_data;
    end
  end

endmodule
