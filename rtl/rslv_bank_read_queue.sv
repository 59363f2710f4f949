// Resolve read queue

module rslv_bank_read_queue
  import rslv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rq_valid,
  input  logic [QUAD_BITS-1:0] rq_quad,
  input  logic [1:0]           rq_pass,
  input  logic                 rq_group,
  input  logic [1:0]           rq_filter,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [QUAD_BITS-1:0] head_quad,
  output logic [1:0]           head_pass,
  output logic                 head_group,
  output logic [1:0]           head_filter
);

  localparam int TAG_BITS = QUAD_BITS + 5;

  // register the inputs
  logic                 entry_valid;
  logic [QUAD_BITS-1:0] entry_quad;
  logic [1:0]           entry_pass;
  logic                 entry_group;
  logic [1:0]           entry_filter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_quad <= rq_quad;
    entry_pass <= rq_pass;
    entry_group <= rq_group;
    entry_filter <= rq_filter;
  end

  // queue behind the entry register
  logic [TAG_BITS-1:0] head_tag;

  rslv_bank_queue #(
    .WIDTH (TAG_BITS),
    .DEPTH (READ_QUEUE_DEPTH)
  ) u_requests (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (entry_valid),
    .push_data  ({entry_quad, entry_pass, entry_group, entry_filter}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_tag),
    .bypass     ()
  );

  assign {head_quad, head_pass, head_group, head_filter} = head_tag;

endmodule
