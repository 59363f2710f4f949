// Partition reset check in four states

`timescale 1ns/1ps

module rslv_bank_xcheck;

  localparam int CHECKS = 5;
  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 80;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wr_valid = 1'b0;
  logic [7:0]   wr_quad = '0;
  logic [3:0]   wr_mask = '0;
  logic [1:0]   wr_epoch = '0;
  logic [255:0] wr_data = '0;
  logic         rq_valid = 1'b0;
  logic [7:0]   rq_quad = '0;
  logic [1:0]   rq_pass = '0;
  logic         rq_group = 1'b0;
  logic [1:0]   rq_filter = '0;
  logic         sb_active = 1'b0;
  logic [1:0]   sb_epoch = '0;
  logic [8:0]   sb_boundary = '0;
  logic         sb_queued = 1'b0;
  logic [1:0]   sb_queued_epoch = '0;
  logic         cfg_valid = 1'b0;
  logic [4:0]   cfg_index = '0;
  logic [15:0]  cfg_data = '0;
  logic         dbg_req_valid = 1'b0;
  logic [7:0]   dbg_req_quad = '0;
  logic [1:0]   dbg_req_sample = '0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

  wire          wr_credit;
  wire          rq_credit;
  wire          dbg_rsp_valid;
  wire [63:0]   dbg_rsp_data;
  wire          res_valid;
  wire [1:0]    res_pass;
  wire [63:0]   res_data;
  wire [3:0]    scan_out;

  rslv_bank dut (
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

  always #(0.4685ns) clk = ~clk;

  // Control outputs, each judged from the cycle after the first reset edge
  string names[CHECKS] = '{"wr_credit", "rq_credit", "res_valid", "dbg_rsp_valid", "scan_out"};
  logic [CHECKS-1:0] failed = '0;
  logic judging = 1'b0;
  int cycle = 0;

  always @(negedge clk) begin
    logic [CHECKS-1:0] unknown;
    unknown = {$isunknown(scan_out), $isunknown(dbg_rsp_valid), $isunknown(res_valid), $isunknown(rq_credit),
               $isunknown(wr_credit)};
    if (judging) begin
      for (int i = 0; i < CHECKS; i++) begin
        if (unknown[i] && !failed[i]) begin
          $error("%s is X or Z in cycle %0d", names[i], cycle);
          failed[i] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      judging <= 1'b1;
    end
  end

  // Reset from the unknown start, then one request of each kind
  initial begin
    $display("xcheck rslv_bank: reset for %0d cycles from an unknown start", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_index <= 5'd16;
    cfg_data <= 16'h4000;
    wr_valid <= 1'b1;
    wr_quad <= 8'd1;
    wr_mask <= 4'hF;
    @(posedge clk);
    cfg_valid <= 1'b0;
    wr_valid <= 1'b0;
    repeat (4) @(posedge clk);
    rq_valid <= 1'b1;
    rq_quad <= 8'd1;
    rq_filter <= 2'd1;
    dbg_req_valid <= 1'b1;
    dbg_req_quad <= 8'd1;
    @(posedge clk);
    rq_valid <= 1'b0;
    dbg_req_valid <= 1'b0;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("xcheck rslv_bank: %0d passed, %0d failed", CHECKS - $countones(failed), $countones(failed));
    $finish;
  end

endmodule
