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

  import rslv_pkg::*;

  // Two lanes take the pixel in two channel groups. Three would be no faster than two.
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("rslv_bank: LANES must be 2 or 4");
  end

  // queue the requests
  logic                        write_valid;
  logic [QUAD_BITS-1:0]        write_quad;
  logic [SAMPLES-1:0]          write_mask;
  logic [1:0]                  write_epoch;
  logic [SAMPLE_DATA_BITS-1:0] write_data;
  logic                        write_pop;

  logic                        read_valid;
  logic [QUAD_BITS-1:0]        read_quad;
  logic [1:0]                  read_pass;
  logic                        read_group;
  logic [1:0]                  read_filter;
  logic                        read_pop;

  rslv_bank_write_queue u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_quad    (wr_quad),
    .wr_mask    (wr_mask),
    .wr_epoch   (wr_epoch),
    .wr_data    (wr_data),
    .pop        (write_pop),
    .head_valid (write_valid),
    .head_quad  (write_quad),
    .head_mask  (write_mask),
    .head_epoch (write_epoch),
    .head_data  (write_data)
  );

  rslv_bank_read_queue u_read_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .rq_valid    (rq_valid),
    .rq_quad     (rq_quad),
    .rq_pass     (rq_pass),
    .rq_group    (rq_group),
    .rq_filter   (rq_filter),
    .pop         (read_pop),
    .head_valid  (read_valid),
    .head_quad   (read_quad),
    .head_pass   (read_pass),
    .head_group  (read_group),
    .head_filter (read_filter)
  );

  // check, grant and load RQ
  logic [SAMPLES-1:0]          req_enable;
  logic [SAMPLES-1:0]          req_write;
  logic [QUAD_BITS-1:0]        req_address;
  logic [SAMPLE_DATA_BITS-1:0] req_data;
  logic                        req_resolve;
  logic                        req_ring;
  logic [1:0]                  req_pass;
  logic                        req_group;
  logic [1:0]                  req_filter;
  logic [1:0]                  req_sample;

  rslv_bank_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sb_active       (sb_active),
    .sb_epoch        (sb_epoch),
    .sb_boundary     (sb_boundary),
    .sb_queued       (sb_queued),
    .sb_queued_epoch (sb_queued_epoch),
    .dbg_req_valid   (dbg_req_valid),
    .dbg_req_quad    (dbg_req_quad),
    .dbg_req_sample  (dbg_req_sample),
    .write_valid     (write_valid),
    .write_quad      (write_quad),
    .write_mask      (write_mask),
    .write_epoch     (write_epoch),
    .write_data      (write_data),
    .write_pop       (write_pop),
    .read_valid      (read_valid),
    .read_quad       (read_quad),
    .read_pass       (read_pass),
    .read_group      (read_group),
    .read_filter     (read_filter),
    .read_pop        (read_pop),
    .wr_credit       (wr_credit),
    .rq_credit       (rq_credit),
    .req_enable      (req_enable),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_data        (req_data),
    .req_resolve     (req_resolve),
    .req_ring        (req_ring),
    .req_pass        (req_pass),
    .req_group       (req_group),
    .req_filter      (req_filter),
    .req_sample      (req_sample)
  );

  // store one sample in each macro
  logic [SAMPLE_DATA_BITS-1:0] read_data;

  for (genvar s = 0; s < SAMPLES; s++) begin : g_sram
    rslv_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (req_enable[s]),
      .write      (req_write[s]),
      .address    (req_address),
      .write_data (req_data[PIXEL_WIDTH*s +: PIXEL_WIDTH]),
      .read_data  (read_data[PIXEL_WIDTH*s +: PIXEL_WIDTH])
    );
  end

  // route the read data
  logic                     rd_resolve;
  logic [1:0]               rd_pass;
  logic [1:0]               rd_filter;
  logic                     xb_resolve;
  logic [LANES*64-1:0]      xb_values;
  logic                     li_resolve;
  logic [1:0]               li_pass;
  logic                     li_group;

  rslv_bank_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req_resolve   (req_resolve),
    .req_ring      (req_ring),
    .req_pass      (req_pass),
    .req_group     (req_group),
    .req_filter    (req_filter),
    .req_sample    (req_sample),
    .read_data     (read_data),
    .rd_resolve    (rd_resolve),
    .rd_pass       (rd_pass),
    .rd_filter     (rd_filter),
    .xb_resolve    (xb_resolve),
    .xb_values     (xb_values),
    .li_resolve    (li_resolve),
    .li_pass       (li_pass),
    .li_group      (li_group),
    .dbg_rsp_valid (dbg_rsp_valid),
    .dbg_rsp_data  (dbg_rsp_data)
  );

  // select the weights
  logic [SAMPLES*WEIGHT_BITS-1:0] xb_weights;

  rslv_bank_weights u_weights (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_index  (cfg_index),
    .cfg_data   (cfg_data),
    .rd_resolve (rd_resolve),
    .rd_pass    (rd_pass),
    .rd_filter  (rd_filter),
    .xb_weights (xb_weights)
  );

  // reduce in the lanes on a gated clock
  logic                       lane_enable;
  logic                       lane_clk;
  logic [LANES*FP16_BITS-1:0] lane_result;

  rslv_icg u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rslv_lane u_lane (
      .clk     (lane_clk),
      .values  (xb_values[64*lane +: 64]),
      .weights (xb_weights),
      .result  (lane_result[FP16_BITS*lane +: FP16_BITS])
    );
  end

  // assemble the result
  rslv_bank_result #(
    .LANES (LANES)
  ) u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .xb_resolve  (xb_resolve),
    .li_resolve  (li_resolve),
    .li_pass     (li_pass),
    .li_group    (li_group),
    .lane_result (lane_result),
    .lane_enable (lane_enable),
    .res_valid   (res_valid),
    .res_pass    (res_pass),
    .res_data    (res_data)
  );

  // tie off scan until the chains are stitched after synthesis
  assign scan_out = '0;

  // Arm the checks once the reset has been seen low. The flag starts clear even from a
  // random start and drives nothing else, so synthesis drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // check that every read reaches the lane input stage four cycles after RQ, with
  // its owner tag and pass, and that the lanes are clocked while it is there
  property settled(condition);
    @(posedge clk) disable iff (!rst_n || !reset_applied)
      ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, READ_LATENCY))
        |-> condition;
  endproperty

  assert property (settled(li_resolve == $past(req_resolve, READ_LATENCY)))
    else $error("resolve read did not reach LI %0d cycles after RQ", READ_LATENCY);
  assert property (settled(dbg_rsp_valid == $past(req_ring, READ_LATENCY)))
    else $error("ring read did not reach LI %0d cycles after RQ", READ_LATENCY);
  assert property (settled(!li_resolve || (li_pass == $past(req_pass, READ_LATENCY)
                                           && li_group == $past(req_group, READ_LATENCY))))
    else $error("resolve read reached LI with another read's tag");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !(li_resolve && dbg_rsp_valid))
    else $error("owner tags collide at LI");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) (xb_resolve || li_resolve) |-> lane_enable)
    else $error("lane clock stopped with a resolve read in flight");

endmodule
