// Partition testbench with two lanes

module rslv_bank_lanes2_tb;

  logic clk;
  logic rst_n;
  logic wr_valid;
  logic [7:0] wr_quad;
  logic [3:0] wr_mask;
  logic [1:0] wr_epoch;
  logic [255:0] wr_data;
  logic wr_credit;
  logic rq_valid;
  logic [7:0] rq_quad;
  logic [1:0] rq_pass;
  logic rq_group;
  logic [1:0] rq_filter;
  logic rq_credit;
  logic sb_active;
  logic [1:0] sb_epoch;
  logic [8:0] sb_boundary;
  logic sb_queued;
  logic [1:0] sb_queued_epoch;
  logic cfg_valid;
  logic [4:0] cfg_index;
  logic [15:0] cfg_data;
  logic dbg_req_valid;
  logic [7:0] dbg_req_quad;
  logic [1:0] dbg_req_sample;
  logic dbg_rsp_valid;
  logic [63:0] dbg_rsp_data;
  logic res_valid;
  logic [1:0] res_pass;
  logic [63:0] res_data;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  rslv_bank #(.LANES(2)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_quad         (wr_quad),
    .wr_mask         (wr_mask),
    .wr_epoch        (wr_epoch),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit),
    .rq_valid        (rq_valid),
    .rq_quad         (rq_quad),
    .rq_pass         (rq_pass),
    .rq_group        (rq_group),
    .rq_filter       (rq_filter),
    .rq_credit       (rq_credit),
    .sb_active       (sb_active),
    .sb_epoch        (sb_epoch),
    .sb_boundary     (sb_boundary),
    .sb_queued       (sb_queued),
    .sb_queued_epoch (sb_queued_epoch),
    .cfg_valid       (cfg_valid),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .dbg_req_valid   (dbg_req_valid),
    .dbg_req_quad    (dbg_req_quad),
    .dbg_req_sample  (dbg_req_sample),
    .dbg_rsp_valid   (dbg_rsp_valid),
    .dbg_rsp_data    (dbg_rsp_data),
    .res_valid       (res_valid),
    .res_pass        (res_pass),
    .res_data        (res_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  rslv_bank_bench #(.LANES(2)) bench (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_quad         (wr_quad),
    .wr_mask         (wr_mask),
    .wr_epoch        (wr_epoch),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit),
    .rq_valid        (rq_valid),
    .rq_quad         (rq_quad),
    .rq_pass         (rq_pass),
    .rq_group        (rq_group),
    .rq_filter       (rq_filter),
    .rq_credit       (rq_credit),
    .sb_active       (sb_active),
    .sb_epoch        (sb_epoch),
    .sb_boundary     (sb_boundary),
    .sb_queued       (sb_queued),
    .sb_queued_epoch (sb_queued_epoch),
    .cfg_valid       (cfg_valid),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .dbg_req_valid   (dbg_req_valid),
    .dbg_req_quad    (dbg_req_quad),
    .dbg_req_sample  (dbg_req_sample),
    .dbg_rsp_valid   (dbg_rsp_valid),
    .dbg_rsp_data    (dbg_rsp_data),
    .res_valid       (res_valid),
    .res_pass        (res_pass),
    .res_data        (res_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
