// Top-level reset check in four states

`timescale 1ns/1ps

module rslv_top_xcheck;

  localparam int CHECKS = 9;
  localparam int RING_RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 700;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         por_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         sw_valid = 1'b0;
  logic [255:0] sw_data = '0;
  logic [9:0]   sw_pixel = '0;
  logic [3:0]   sw_mask = '0;
  logic [1:0]   sw_subpass = '0;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_subpass = '0;
  logic [1:0]   cmd_filter = '0;
  logic [1:0]   cmd_format = '0;
  logic [5:0]   cmd_width = 6'd32;
  logic [5:0]   cmd_height = 6'd32;
  logic [39:0]  cmd_base = '0;
  logic [15:0]  cmd_pitch = 16'd128;
  logic         m_axi_awready = 1'b1;
  logic         m_axi_wready = 1'b1;
  logic         m_axi_bvalid = 1'b0;
  logic [1:0]   m_axi_bresp = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         lr_in_valid = 1'b0;
  logic [255:0] lr_in_data = '0;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;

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
  wire [4:0]    scan_out;

  rslv_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .por_n          (por_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sw_valid       (sw_valid),
    .sw_ready       (sw_ready),
    .sw_data        (sw_data),
    .sw_pixel       (sw_pixel),
    .sw_mask        (sw_mask),
    .sw_subpass     (sw_subpass),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_subpass    (cmd_subpass),
    .cmd_filter     (cmd_filter),
    .cmd_format     (cmd_format),
    .cmd_width      (cmd_width),
    .cmd_height     (cmd_height),
    .cmd_base       (cmd_base),
    .cmd_pitch      (cmd_pitch),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .lr_in_valid    (lr_in_valid),
    .lr_in_data     (lr_in_data),
    .lr_out_valid   (lr_out_valid),
    .lr_out_data    (lr_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(0.4685ns) clk = ~clk;
  always #(4.0ns) ring_clk = ~ring_clk;

  // Control outputs, judged once the reset of their clock domain has acted
  string names[CHECKS] = '{"sw_ready", "cmd_ready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready",
                           "ring_out_valid", "lr_out_valid", "scan_out"};
  localparam logic [CHECKS-1:0] RING_OUTPUTS = 9'b001000000;
  logic [CHECKS-1:0] failed = '0;
  logic judging_core = 1'b0;
  logic judging_ring = 1'b0;
  int cycle = 0;
  int ring_cycle = 0;

  function automatic logic [CHECKS-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(lr_out_valid), $isunknown(ring_out_valid), $isunknown(m_axi_bready),
            $isunknown(m_axi_wlast), $isunknown(m_axi_wvalid), $isunknown(m_axi_awvalid), $isunknown(cmd_ready),
            $isunknown(sw_ready)};
  endfunction

  task automatic judge(input string edge_name);
    logic [CHECKS-1:0] unknown;
    unknown = unknown_outputs();
    for (int i = 0; i < CHECKS; i++) begin
      if ((RING_OUTPUTS[i] ? judging_ring : judging_core) && unknown[i] && !failed[i]) begin
        $error("%s is X or Z at the %s in core cycle %0d", names[i], edge_name, cycle);
        failed[i] = 1'b1;
      end
    end
  endtask

  always @(negedge clk) judge("clk falling edge");
  always @(negedge ring_clk) judge("ring_clk falling edge");
  // The core reset acts after its synchroniser, two flops and one register edge, and the
  // ring's forwarding stage after one ring edge. Both margins are doubled.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 10) begin
      judging_core <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle == 1) begin
      judging_ring <= 1'b1;
    end
  end

  // Answer every burst with OKAY, one response at a time
  int bursts_open = 0;
  always @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready) begin
      m_axi_bvalid <= 1'b0;
      bursts_open <= bursts_open - 1 + (m_axi_wvalid && m_axi_wready && m_axi_wlast);
    end else begin
      m_axi_bvalid <= bursts_open > 0;
      bursts_open <= bursts_open + (m_axi_wvalid && m_axi_wready && m_axi_wlast);
    end
  end

  // Reset from the unknown start, then a command and a sample write
  initial begin
    $display("xcheck rslv_top: all resets low for %0d ring cycles from an unknown start", RING_RESET_CYCLES);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(posedge clk);
    por_n <= 1'b1;
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;

    // one command, one write and one load-return transfer
    @(posedge clk);
    for (int i = 0; i < 100 && cmd_ready !== 1'b1; i++) begin
      @(posedge clk);
    end
    cmd_valid <= 1'b1;
    sw_valid <= 1'b1;
    sw_mask <= 4'hF;
    lr_in_valid <= 1'b1;
    @(posedge clk);
    cmd_valid <= 1'b0;
    lr_in_valid <= 1'b0;
    for (int i = 0; i < 100 && sw_ready !== 1'b1; i++) begin
      @(posedge clk);
    end
    sw_valid <= 1'b0;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("xcheck rslv_top: %0d passed, %0d failed", CHECKS - $countones(failed), $countones(failed));
    $finish;
  end

endmodule
