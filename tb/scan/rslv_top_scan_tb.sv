// Top scan shift

`timescale 1ns/1ps

module rslv_top_scan_tb;

  localparam int CHAINS = 5;
  localparam int PARTITIONS = 4;
  localparam int PARTITION_CHAINS = 4;
  localparam int PROBES = CHAINS + PARTITIONS * PARTITION_CHAINS;
  localparam int MAX_LENGTH = 16384;
  localparam int PATTERN_BITS = 256;
  localparam int TRACE = MAX_LENGTH + PATTERN_BITS;
  localparam real HALF_PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [4:0]   scan_in = '0;
  wire  [4:0]   scan_out;

  wire          sw_ready;
  wire          cmd_ready;
  wire          m_axi_awvalid;
  wire [39:0]   m_axi_awaddr;
  wire [7:0]    m_axi_awlen;
  wire [2:0]    m_axi_awsize;
  wire [1:0]    m_axi_awburst;
  wire          m_axi_wvalid;
  wire [127:0]  m_axi_wdata;
  wire [15:0]   m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_bready;
  wire          ring_out_valid;
  wire [31:0]   ring_out_data;
  wire          lr_out_valid;
  wire [255:0]  lr_out_data;

  // Hold every functional input low and every reset inactive, as the tester
  // does. Scan enable stays high throughout, so every flop takes its scan
  // input and the clock gates stay open. Both clocks run together at the
  // shift rate.
  rslv_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .por_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .sw_valid       (1'b0),
    .sw_ready       (sw_ready),
    .sw_data        (256'd0),
    .sw_pixel       (10'd0),
    .sw_mask        (4'd0),
    .sw_subpass     (2'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_subpass    (2'd0),
    .cmd_filter     (2'd0),
    .cmd_format     (2'd0),
    .cmd_width      (6'd0),
    .cmd_height     (6'd0),
    .cmd_base       (40'd0),
    .cmd_pitch      (16'd0),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .lr_in_valid    (1'b0),
    .lr_in_data     (256'd0),
    .lr_out_valid   (lr_out_valid),
    .lr_out_data    (lr_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Probes: the top's ports first, then every chain of every partition at
  // the partition's own pins
  wire [PROBES-1:0] probe_in;
  wire [PROBES-1:0] probe_out;
  assign probe_in[CHAINS-1:0] = scan_in;
  assign probe_out[CHAINS-1:0] = scan_out;
  assign probe_in[CHAINS+3:CHAINS] = dut.u_bank0.scan_in;
  assign probe_out[CHAINS+3:CHAINS] = dut.u_bank0.scan_out;
  assign probe_in[CHAINS+7:CHAINS+4] = dut.u_bank1.scan_in;
  assign probe_out[CHAINS+7:CHAINS+4] = dut.u_bank1.scan_out;
  assign probe_in[CHAINS+11:CHAINS+8] = dut.u_bank2.scan_in;
  assign probe_out[CHAINS+11:CHAINS+8] = dut.u_bank2.scan_out;
  assign probe_in[CHAINS+15:CHAINS+12] = dut.u_bank3.scan_in;
  assign probe_out[CHAINS+15:CHAINS+12] = dut.u_bank3.scan_out;

  int expected_length [PROBES];
  int own_length [CHAINS];
  logic pattern [CHAINS][TRACE];
  logic in_before [PROBES];
  logic out_before [PROBES];
  logic in_trace [PROBES][TRACE];
  logic out_trace [PROBES][TRACE];
  int longest;
  int cycles;
  int passed;
  int failed;

  function automatic string probe_name(int probe);
    if (probe < CHAINS) begin
      return $sformatf("chain %0d", probe);
    end
    return $sformatf("u_bank%0d chain %0d", (probe - CHAINS) / PARTITION_CHAINS, (probe - CHAINS) % PARTITION_CHAINS);
  endfunction

  // Make a pattern per chain: a leading one, then bits of a 16-bit LFSR
  // seeded differently for each chain, then zeros
  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int bit_index = 0; bit_index < TRACE; bit_index++) begin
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

  // Judge one probe: the first change after the flush at its scan input and
  // at its scan output give the length, the flushed values give the
  // inversion, and the output must repeat every later input bit
  task automatic judge(int probe);
    int first_in;
    int first_out;
    int length;
    int mismatches;
    logic inverted;
    logic expected_inversion;
    string name;
    name = probe_name(probe);
    if ($isunknown({in_before[probe], out_before[probe]})) begin
      $display("scan_shift: FAIL %s: scan input %b and scan output %b after the flush", name,
               in_before[probe], out_before[probe]);
      failed++;
      return;
    end

    // Find the pattern's front at both ends
    first_in = -1;
    first_out = -1;
    for (int cycle = 0; cycle < cycles && first_in < 0; cycle++) begin
      if (in_trace[probe][cycle] !== in_before[probe]) begin
        first_in = cycle;
      end
    end
    for (int cycle = 0; cycle < cycles && first_out < 0; cycle++) begin
      if (out_trace[probe][cycle] !== out_before[probe]) begin
        first_out = cycle;
      end
    end
    if (first_in < 0) begin
      $display("scan_shift: FAIL %s: the pattern never reached its scan input", name);
      failed++;
      return;
    end
    if (first_out < 0) begin
      $display("scan_shift: FAIL %s: the pattern reached its scan input after %0d shifts but never its scan output",
               name, first_in);
      failed++;
      return;
    end

    // Compare the bits behind the front
    length = first_out - first_in;
    inverted = in_before[probe] ^ out_before[probe];
    mismatches = 0;
    for (int offset = 0; offset < PATTERN_BITS; offset++) begin
      if (first_out + offset >= cycles
          || out_trace[probe][first_out + offset] !== (in_trace[probe][first_in + offset] ^ inverted)) begin
        mismatches++;
      end
    end

    // Each scan flop passes on its QN, so a chain of odd length inverts
    expected_inversion = expected_length[probe] % 2;
    if (length == expected_length[probe] && inverted == expected_inversion && mismatches == 0) begin
      $display("scan_shift: pass %s: %0d flops, %s, %0d pattern bits intact%s", name, length,
               inverted ? "inverted" : "not inverted", PATTERN_BITS,
               probe < CHAINS ? $sformatf(", %0d of them the top's own", own_length[probe])
                              : $sformatf(", its scan_in %0d shifts behind the top's scan_in[%0d]", first_in,
                                          (probe - CHAINS) % PARTITION_CHAINS));
      passed++;
    end else begin
      $display("scan_shift: FAIL %s: %0d flops against %0d expected, %s against %s expected, %0d of %0d bits wrong",
               name, length, expected_length[probe], inverted ? "inverted" : "not inverted",
               expected_inversion ? "inverted" : "not inverted", mismatches, PATTERN_BITS);
      failed++;
      if (probe < CHAINS && length == own_length[probe] && mismatches == 0) begin
        $display("scan_shift: note %s holds the top's own %0d flops alone, so no partition chain reaches scan_out[%0d]",
                 name, length, probe);
      end
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    longest = 0;

    // Read the expected lengths
    for (int probe = 0; probe < PROBES; probe++) begin
      if (probe < CHAINS) begin
        if (!$value$plusargs($sformatf("chain%0d_length=%%d", probe), expected_length[probe])) begin
          $fatal(1, "scan_shift: no +chain%0d_length given", probe);
        end
        if (!$value$plusargs($sformatf("chain%0d_own=%%d", probe), own_length[probe])) begin
          $fatal(1, "scan_shift: no +chain%0d_own given", probe);
        end
        longest = expected_length[probe] > longest ? expected_length[probe] : longest;
      end else if (!$value$plusargs($sformatf("partition_chain%0d_length=%%d", (probe - CHAINS) % PARTITION_CHAINS),
                                    expected_length[probe])) begin
        $fatal(1, "scan_shift: no +partition_chain%0d_length given", (probe - CHAINS) % PARTITION_CHAINS);
      end
      if (expected_length[probe] < 1 || expected_length[probe] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: %s length %0d out of range", probe_name(probe), expected_length[probe]);
      end
    end
    cycles = longest + PATTERN_BITS;
    make_patterns();

    // Flush every chain with zeros, one shift per clock, so that no flop is unknown
    $display("scan_shift: flushing the chains for %0d cycles", longest + 8);
    repeat (longest + 8) begin
      @(negedge clk);
      scan_in = '0;
    end

    // Sample every probe halfway between the falling and the rising edge,
    // once the new scan inputs have settled
    #(HALF_PERIOD / 2);
    for (int probe = 0; probe < PROBES; probe++) begin
      in_before[probe] = probe_in[probe];
      out_before[probe] = probe_out[probe];
    end

    // Shift the patterns in
    $display("scan_shift: shifting %0d pattern bits through each chain for %0d cycles", PATTERN_BITS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD / 2);
      for (int probe = 0; probe < PROBES; probe++) begin
        in_trace[probe][cycle] = probe_in[probe];
        out_trace[probe][cycle] = probe_out[probe];
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    for (int probe = 0; probe < PROBES; probe++) begin
      judge(probe);
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan_shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
