// Partition scan shift

`timescale 1ns/1ps

module rslv_bank_scan_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 256;
  localparam real HALF_PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  wire          wr_credit;
  wire          rq_credit;
  wire          dbg_rsp_valid;
  wire [63:0]   dbg_rsp_data;
  wire          res_valid;
  wire [1:0]    res_pass;
  wire [63:0]   res_data;

  // Hold every functional input low. Scan enable stays high throughout, so
  // every flop takes its scan input and the clock gates stay open.
  rslv_bank dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .wr_valid        (1'b0),
    .wr_quad         (8'd0),
    .wr_mask         (4'd0),
    .wr_epoch        (2'd0),
    .wr_data         (256'd0),
    .wr_credit       (wr_credit),
    .rq_valid        (1'b0),
    .rq_quad         (8'd0),
    .rq_pass         (2'd0),
    .rq_group        (1'b0),
    .rq_filter       (2'd0),
    .rq_credit       (rq_credit),
    .sb_active       (1'b0),
    .sb_epoch        (2'd0),
    .sb_boundary     (9'd0),
    .sb_queued       (1'b0),
    .sb_queued_epoch (2'd0),
    .cfg_valid       (1'b0),
    .cfg_index       (5'd0),
    .cfg_data        (16'd0),
    .dbg_req_valid   (1'b0),
    .dbg_req_quad    (8'd0),
    .dbg_req_sample  (2'd0),
    .dbg_rsp_valid   (dbg_rsp_valid),
    .dbg_rsp_data    (dbg_rsp_data),
    .res_valid       (res_valid),
    .res_pass        (res_pass),
    .res_data        (res_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int expected_length [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  logic observed [CHAINS][2 * MAX_LENGTH + PATTERN_BITS];
  logic flushed [CHAINS];
  int longest;
  int passed;
  int failed;

  // Make a pattern per chain: a leading one, then bits of a 16-bit LFSR
  // seeded differently for each chain, then zeros
  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++) begin
        if (bit_index == 0) begin
          pattern[chain][bit_index] = 1'b1;
        end else if (bit_index < PATTERN_BITS) begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          pattern[chain][bit_index] = 1'b0;
        end
      end
    end
  endtask

  // Judge one chain: the first change after the flush gives the length, the
  // flushed value gives the inversion, and every later bit must follow
  task automatic judge(int chain);
    int length;
    int mismatches;
    logic inverted;
    logic expected_inversion;
    length = -1;
    inverted = flushed[chain];
    if ($isunknown(inverted)) begin
      $display("scan_shift: FAIL chain %0d: scan_out is %b after the flush", chain, inverted);
      failed++;
      return;
    end
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      if (observed[chain][cycle] !== inverted) begin
        length = cycle;
        break;
      end
    end
    if (length < 0) begin
      $display("scan_shift: FAIL chain %0d: the pattern never reached scan_out", chain);
      failed++;
      return;
    end
    mismatches = 0;
    for (int cycle = length; cycle < length + PATTERN_BITS; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ inverted)) begin
        mismatches++;
      end
    end

    // Each scan flop passes on its QN, so a chain of odd length inverts
    expected_inversion = expected_length[chain] % 2;
    if (length == expected_length[chain] && inverted == expected_inversion && mismatches == 0) begin
      $display("scan_shift: pass chain %0d: %0d flops, %s, %0d pattern bits intact", chain, length,
               inverted ? "inverted" : "not inverted", PATTERN_BITS);
      passed++;
    end else begin
      $display("scan_shift: FAIL chain %0d: %0d flops against %0d listed, %s against %s expected, %0d of %0d bits wrong",
               chain, length, expected_length[chain], inverted ? "inverted" : "not inverted",
               expected_inversion ? "inverted" : "not inverted", mismatches, PATTERN_BITS);
      failed++;
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), expected_length[chain])) begin
        $fatal(1, "scan_shift: no +chain%0d_length given", chain);
      end
      if (expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d length %0d out of range", chain, expected_length[chain]);
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    make_patterns();

    // Flush every chain with zeros, one shift per clock, so that no flop is unknown
    $display("scan_shift: flushing the chains for %0d cycles", longest + 8);
    repeat (longest + 8) begin
      @(negedge clk);
      scan_in = '0;
    end
    // Strobe scan_out late in the low phase, as a tester does, because the
    // lockup latch ahead of each scan output opens only at the falling edge
    @(negedge clk);
    #(HALF_PERIOD / 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed[chain] = scan_out[chain];
    end

    // Shift the patterns in, sampling scan_out before each new bit
    $display("scan_shift: shifting %0d pattern bits through each chain", PATTERN_BITS);
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
      #(HALF_PERIOD / 2);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan_shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
