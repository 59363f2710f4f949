// Resolve partition

module rslv_bank #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // sample writes from the top, data bus shared by the four partitions
  input  logic         wr_valid,
  input  logic [7:0]   wr_quad,
  input  logic [3:0]   wr_mask,
  input  logic [1:0]   wr_epoch,
  input  logic [255:0] wr_data,
  output logic         wr_credit,

  // resolve read requests
  input  logic         rq_valid,
  input  logic [7:0]   rq_quad,
  input  logic [1:0]   rq_pass,
  input  logic         rq_group,
  input  logic [1:0]   rq_filter,
  output logic         rq_credit,

  // scoreboard copy
  input  logic         sb_active,
  input  logic [1:0]   sb_epoch,
  input  logic [8:0]   sb_boundary,
  input  logic         sb_queued,
  input  logic [1:0]   sb_queued_epoch,

  // weight writes
  input  logic         cfg_valid,
  input  logic [4:0]   cfg_index,
  input  logic [15:0]  cfg_data,

  // ring debug read of one sample
  input  logic         dbg_req_valid,
  input  logic [7:0]   dbg_req_quad,
  input  logic [1:0]   dbg_req_sample,
  output logic         dbg_rsp_valid,
  output logic [63:0]  dbg_rsp_data,

  // resolved pixels
  output logic         res_valid,
  output logic [1:0]   res_pass,
  output logic [63:0]  res_data,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
