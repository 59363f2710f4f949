// Top-level reset check in four states

`timescale 1ns/1ps

module rslv_top_xcheck;

  localparam int CHECKS = 9;
  localparam int RING_RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 700;
  localparam int RESET_PULSE_CYCLES = 8;
  localparam int RESET_END_CYCLES = 2000;
  localparam int REGISTER_CHECKS = 3;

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

  // In a netlist each scan output is the last flop of its chain, which has no
  // reset, so scan_out is judged in the RTL alone
  localparam logic [CHECKS-1:0] NETLIST_UNJUDGED = 9'b100000000;
  bit netlist = $test$plusargs("netlist");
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
      if ((RING_OUTPUTS[i] ? judging_ring : judging_core) && unknown[i] && !failed[i] && !(netlist && NETLIST_UNJUDGED[i])) begin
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

  // Answer every burst with OKAY, one response at a time. A power-on reset
  // abandons the outstanding bursts, so their responses are dropped with it.
  int bursts_open = 0;
  always @(posedge clk) begin
    if (!por_n) begin
      m_axi_bvalid <= 1'b0;
      bursts_open <= 0;
    end else if (m_axi_bvalid && m_axi_bready) begin
      m_axi_bvalid <= 1'b0;
      bursts_open <= bursts_open - 1 + (m_axi_wvalid && m_axi_wready && m_axi_wlast);
    end else begin
      m_axi_bvalid <= bursts_open > 0;
      bursts_open <= bursts_open + (m_axi_wvalid && m_axi_wready && m_axi_wlast);
    end
  end

  // Ring master
  localparam logic [15:0] ADDRESS_ERROR = 16'h001;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam int RING_ATTEMPTS = 50;
  localparam int RING_WAIT_SLOTS = 400;
  localparam realtime RING_DRIVE = 2.0ns;
  logic [6:0] ring_tag = '0;

  // Sample the node's output at the falling edge, away from the edge that
  // updates it, because the netlist's flops change in the same time step.
  task automatic ring_slot(input logic [31:0] header, input logic [31:0] data,
                           output logic [31:0] out_header, output logic [31:0] out_data);
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_data = data;
    @(negedge ring_clk);
    out_header = ring_out_data;
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    out_data = ring_out_data;
  endtask

  // Read one register, repeating the request while it is answered in place
  task automatic ring_read(input logic [15:0] address, output bit answered, output logic [31:0] data);
    logic [31:0] out_header;
    logic [31:0] out_data;

    answered = 1'b0;
    data = 'x;
    for (int attempt = 0; attempt < RING_ATTEMPTS; attempt++) begin
      // send the request, then empty slots until the response fills one
      ring_slot({1'b1, 1'b0, 1'b0, 4'd0, 2'd0, ring_tag, address}, 32'h0, out_header, out_data);
      ring_tag++;
      if (out_header[31] === 1'b1) begin
        continue;
      end
      for (int slot = 0; slot < RING_WAIT_SLOTS && out_header[31] === 1'b0; slot++) begin
        ring_slot(32'h0, 32'h0, out_header, out_data);
      end
      if (out_header[31] !== 1'b1) begin
        return;
      end
      if (out_header[30] === 1'b1 && out_header[24:23] === STATUS_OK && out_header[15:0] === address) begin
        answered = 1'b1;
        data = out_data;
        return;
      end
    end
  endtask

  // Register checks, each read through the ring once its reset has ended.
  // After the first reset only the bits are judged known, because the
  // sample write above comes with the subpass of the accepted resolve and
  // sets bit 1.
  string register_names[REGISTER_CHECKS] = '{"after the first reset", "after the core reset", "after the power-on reset"};
  localparam logic [REGISTER_CHECKS-1:0] VALUE_JUDGED = 3'b110;
  logic [REGISTER_CHECKS-1:0] register_failed = '0;

  task automatic check_register(input int index);
    bit answered;
    logic [31:0] data;

    @(negedge clk);
    for (int i = 0; i < RESET_END_CYCLES && cmd_ready !== 1'b1; i++) begin
      @(negedge clk);
    end
    $display("xcheck rslv_top: reading register 0x001 %s in core cycle %0d", register_names[index], cycle);
    ring_read(ADDRESS_ERROR, answered, data);
    if (!answered) begin
      $error("register 0x001 not read %s", register_names[index]);
      register_failed[index] = 1'b1;
    end else if ($isunknown(data)) begin
      $error("register 0x001 is X or Z %s, read %b", register_names[index], data);
      register_failed[index] = 1'b1;
    end else if (VALUE_JUDGED[index] && data !== 32'h0) begin
      $error("register 0x001 reads %h %s, 0 expected", data, register_names[index]);
      register_failed[index] = 1'b1;
    end else begin
      $display("xcheck rslv_top: register 0x001 reads %h %s", data, register_names[index]);
    end
  endtask

  // Offer one command with the reserved filter code, which sets bit 2 of
  // register 0x001 from release 1.2 on, and show what the register holds
  // before the reset clears it. The value is shown and not judged, because
  // release 1.1 leaves the bit at 0.
  task automatic set_reserved_filter();
    bit answered;
    logic [31:0] data;

    @(negedge clk);
    for (int i = 0; i < RESET_END_CYCLES && cmd_ready !== 1'b1; i++) begin
      @(negedge clk);
    end
    cmd_filter = 2'd3;
    cmd_valid = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_filter = 2'd0;
    ring_read(ADDRESS_ERROR, answered, data);
    $display("xcheck rslv_top: register 0x001 reads %h after a command with the reserved filter code", data);
  endtask

  // Hold one reset low for a few cycles
  task automatic pulse_reset(ref logic reset_n);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (RESET_PULSE_CYCLES) @(negedge clk);
    reset_n = 1'b1;
  endtask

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
    check_register(0);

    // core reset in mid-resolve
    set_reserved_filter();
    $display("xcheck rslv_top: core reset for %0d cycles in core cycle %0d", RESET_PULSE_CYCLES, cycle);
    pulse_reset(rst_n);
    check_register(1);

    // power-on reset in mid-resolve
    set_reserved_filter();
    $display("xcheck rslv_top: power-on reset for %0d cycles in core cycle %0d", RESET_PULSE_CYCLES, cycle);
    pulse_reset(por_n);
    check_register(2);

    $display("xcheck rslv_top: %0d passed, %0d failed", CHECKS + REGISTER_CHECKS - $countones(failed) - $countones(register_failed),
             $countones(failed) + $countones(register_failed));
    $finish;
  end

endmodule
