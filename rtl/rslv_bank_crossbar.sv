// Read pipeline and sample-gather crossbar

module rslv_bank_crossbar
  import rslv_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // from RQ
  input  logic                        req_resolve,
  input  logic                        req_ring,
  input  logic [1:0]                  req_pass,
  input  logic                        req_group,
  input  logic [1:0]                  req_filter,
  input  logic [1:0]                  req_sample,

  // macro outputs, sample s in bits [64s+63:64s]
  input  logic [SAMPLE_DATA_BITS-1:0] read_data,

  // RD stage, for the weight select
  output logic                        rd_resolve,
  output logic [1:0]                  rd_pass,
  output logic [1:0]                  rd_filter,

  // XB stage, lane l in bits [64l+63:64l]
  output logic                        xb_resolve,
  output logic [LANES*64-1:0]         xb_values,

  // lane input stage
  output logic                        li_resolve,
  output logic [1:0]                  li_pass,
  output logic                        li_group,

  // ring read response
  output logic                        dbg_rsp_valid,
  output logic [PIXEL_WIDTH-1:0]      dbg_rsp_data
);

  // follow the read through the macro cycle
  logic       mem_resolve;
  logic       mem_ring;
  logic [1:0] mem_pass;
  logic       mem_group;
  logic [1:0] mem_filter;
  logic [1:0] mem_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_resolve <= 1'b0;
      mem_ring <= 1'b0;
    end else begin
      mem_resolve <= req_resolve;
      mem_ring <= req_ring;
    end
  end

  always_ff @(posedge clk) begin
    mem_pass <= req_pass;
    mem_group <= req_group;
    mem_filter <= req_filter;
    mem_sample <= req_sample;
  end

  // register the samples in RD
  logic                        rd_ring;
  logic                        rd_group;
  logic [1:0]                  rd_sample;
  logic [SAMPLE_DATA_BITS-1:0] rd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_resolve <= 1'b0;
      rd_ring <= 1'b0;
    end else begin
      rd_resolve <= mem_resolve;
      rd_ring <= mem_ring;
    end
  end

  always_ff @(posedge clk) begin
    rd_pass <= mem_pass;
    rd_group <= mem_group;
    rd_filter <= mem_filter;
    rd_sample <= mem_sample;
  end

  logic rd_clk;

  rslv_icg u_rd_gate (
    .clk         (clk),
    .enable      (mem_resolve || mem_ring),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= read_data;
  end

  // Gather channel c of the four samples for lane c mod LANES. A ring read
  // takes lane 0 for its one sample instead.
  logic [LANES*64-1:0] gathered;
  logic [63:0]         debug_word;

  assign debug_word = rd_data[64*rd_sample +: 64];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar s = 0; s < SAMPLES; s++) begin : g_sample
      if (LANES == 4) begin : g_full
        assign gathered[64*lane + 16*s +: 16] = rd_data[64*s + 16*lane +: 16];
      end else begin : g_half
        assign gathered[64*lane + 16*s +: 16] = rd_group ? rd_data[64*s + 16*(lane + 2) +: 16]
                                                         : rd_data[64*s + 16*lane +: 16];
      end
    end
  end

  // register the lane words in XB
  logic       xb_ring;
  logic [1:0] xb_pass;
  logic       xb_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_resolve <= 1'b0;
      xb_ring <= 1'b0;
    end else begin
      xb_resolve <= rd_resolve;
      xb_ring <= rd_ring;
    end
  end

  always_ff @(posedge clk) begin
    xb_pass <= rd_pass;
    xb_group <= rd_group;
  end

  logic xb_clk;

  rslv_icg u_xb_gate (
    .clk         (clk),
    .enable      (rd_resolve || rd_ring),
    .test_enable (scan_en),
    .gated_clk   (xb_clk)
  );

  always_ff @(posedge xb_clk) begin
    xb_values <= gathered;
    if (rd_ring) begin
      xb_values[63:0] <= debug_word;
    end
  end

  // mark the lane input stage, whose values the lanes register themselves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      li_resolve <= 1'b0;
      dbg_rsp_valid <= 1'b0;
    end else begin
      li_resolve <= xb_resolve;
      dbg_rsp_valid <= xb_ring;
    end
  end

  always_ff @(posedge clk) begin
    li_pass <= xb_pass;
    li_group <= xb_group;
  end

  always_ff @(posedge clk) begin
    if (xb_ring) begin
      dbg_rsp_data <= xb_values[63:0];
    end
  end

endmodule
