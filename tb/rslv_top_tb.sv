// Top-level testbench of the resolve unit

`timescale 1ns / 1ps

module rslv_top_tb;

  import rslv_model_pkg::*;

  localparam int MAX_RESOLVES = 64;
  localparam int LR_HISTORY = 4096;
  localparam int TILE_BEATS = 512;

  // filter code 3, resolved as the box filter

  // ring header fields
  localparam int HEADER_FULL = 31;
  localparam int HEADER_RESPONSE = 30;
  localparam int HEADER_WRITE = 29;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_IN_RESET = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  // register addresses
  localparam logic [15:0] REG_STATUS = 16'h000;
  localparam logic [15:0] REG_ERROR = 16'h001;
  localparam logic [15:0] REG_RESOLVE_COUNT = 16'h002;
  localparam logic [15:0] REG_WRITE_COUNT = 16'h003;
  localparam logic [15:0] REG_DEBUG_SELECT = 16'h004;
  localparam logic [15:0] REG_DEBUG_DATA_LO = 16'h005;
  localparam logic [15:0] REG_DEBUG_DATA_HI = 16'h006;
  localparam logic [15:0] REG_WEIGHT_P = 16'h010;
  localparam logic [15:0] REG_WEIGHT_C = 16'h040;

  // ERROR bits
  localparam logic [31:0] ERROR_AXI_RESPONSE = 32'h1;
  localparam logic [31:0] ERROR_LATE_SUBPASS = 32'h2;
  localparam logic [31:0] ERROR_RESERVED_FILTER = 32'h4;

  // clocks and resets
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         por_n = 1'b1;
  logic         ring_rst_n = 1'b1;

  // sample write stream
  logic         sw_valid = 1'b0;
  logic         sw_ready;
  logic [255:0] sw_data = '0;
  logic [9:0]   sw_pixel = '0;
  logic [3:0]   sw_mask = '0;
  logic [1:0]   sw_subpass = '0;

  // resolve command
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_subpass = '0;
  logic [1:0]   cmd_filter = '0;
  logic [1:0]   cmd_format = '0;
  logic [5:0]   cmd_width = '0;
  logic [5:0]   cmd_height = '0;
  logic [39:0]  cmd_base = '0;
  logic [15:0]  cmd_pitch = '0;

  // AXI write channels
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = 2'b00;

  // register ring
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  // load-return bus
  logic         lr_in_valid = 1'b0;
  logic [255:0] lr_in_data = '0;
  logic         lr_out_valid;
  logic [255:0] lr_out_data;

  // scan, held off
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  rslv_top dut (.*);

  // Clocks

  real clk_period_ns = 0.937;
  real clk_high_ns;
  real clk_drive_ns;
  real ring_period_ns = 8.0;
  real ring_drive_ns = 2.0;
  real ring_phase_ns;

  string test_name = "workload";
  int seed = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Split the period on whole picoseconds, so 0.937 ns stays exact.
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_drive_ns = clk_period_ns / 4.0;
    ring_phase_ns = real'($urandom_range(7999)) / 1000.0;
  end

  always begin
    #(clk_period_ns - clk_high_ns);
    clk = 1'b1;
    #(clk_high_ns);
    clk = 1'b0;
  end

  // A stopped ring clock finishes its high phase and stays low. A locked ring clock
  // toggles every ring_lock_half clk cycles, three eighths into the clk period, which keeps
  // its edges clear of both clk edges and of the drive point. A ring access then reaches
  // the core in the same clk cycle every time.
  bit ring_clock_stopped = 0;
  int ring_lock_half = 0;

  initial begin
    #(ring_phase_ns);
    forever begin
      if (ring_lock_half > 0) begin
        repeat (ring_lock_half) @(posedge clk);
        #(clk_period_ns * 0.375);
      end else begin
        #(ring_period_ns / 2.0);
      end
      if (!ring_clock_stopped || ring_clk) begin
        ring_clk = ~ring_clk;
      end
    end
  end

  // Progress and failure

  longint cycle = 0;

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  task automatic fail(input string message);
    $display("[%0d] BENCH FAIL: %s", cycle, message);
    $fatal(1, "BENCH FAIL");
  endtask

  // Model state

  typedef struct {
    command_t   command;
    logic [1:0] filter;
    logic [1:0] subpass;
    longint     accept_cycle;
    longint     first_w_cycle;
    longint     last_w_cycle;
    int         bursts;
    int         responses;
    bit         abandoned;
    bit         finished;
  } resolve_t;

  typedef struct {
    command_t   command;
    logic [1:0] filter;
    logic [1:0] subpass;
  } command_request_t;

  typedef struct {
    logic [9:0]   pixel;
    logic [3:0]   mask;
    logic [1:0]   subpass;
    logic [255:0] data;
  } write_t;

  logic [255:0] tile_memory [TILE_PIXELS];
  logic [63:0]  expected_pixels [MAX_RESOLVES][TILE_PIXELS];
  logic [127:0] tile_beats [MAX_RESOLVES][TILE_BEATS];
  logic [15:0]  tile_strobes [MAX_RESOLVES][TILE_BEATS];
  logic [63:0]  programmed_weights = '0;
  logic [1023:0] custom_weights = '0;

  resolve_t     resolves [MAX_RESOLVES];
  int           resolve_total = 0;
  int           resolves_issued = 0;
  int           resolves_completed = 0;
  int           resolves_started = 0;
  int           resolve_count_model = 0;
  int           write_total = 0;
  int           write_epoch_index [TILE_PIXELS];
  longint       last_write_cycle = 0;
  longint       last_command_cycle = -1;

  // weight write in flight through the ring
  bit           weight_in_flight = 0;
  longint       weight_issue_cycle = 0;
  logic [63:0]  pending_programmed_weights;
  logic [1023:0] pending_custom_weights;

  // driver queues
  command_request_t command_queue [$];
  write_t       write_queue [$];
  int           write_gap_percent = 0;
  bit           command_after_writes = 0;
  longint       write_cycles [$];

  // Random sample data

  // Most values lie in [0, 1], the rest anywhere, specials included.
  function automatic logic [15:0] random_half(input int special_percent);
    int choice;

    choice = $urandom_range(99);
    if (choice < special_percent) begin
      case ($urandom_range(7))
        0: return 16'h0000;
        1: return 16'h8000;
        2: return 16'h7C00;
        3: return 16'hFC00;
        4: return 16'h7E00 | 16'($urandom_range(511));
        5: return 16'($urandom_range(1023));
        6: return 16'h7BFF;
        default: return 16'($urandom);
      endcase
    end
    return {1'b0, 5'($urandom_range(14, 7)), 10'($urandom)};
  endfunction

  function automatic logic [255:0] random_samples(input int special_percent);
    logic [255:0] samples;

    for (int i = 0; i < 16; i++) begin
      samples[16*i +: 16] = random_half(special_percent);
    end
    return samples;
  endfunction

  // Expected tile of a resolve, from the memory as it stands

  function automatic void resolve_tile(input int index, input logic [1:0] filter);
    logic [1023:0] quad_samples;
    logic [9:0] pixel;

    for (int q = 0; q < 256; q++) begin
      for (int b = 0; b < 4; b++) begin
        quad_samples[256*b +: 256] = tile_memory[pixel_of_quad(8'(q), 2'(b))];
      end
      for (int b = 0; b < 4; b++) begin
        pixel = pixel_of_quad(8'(q), 2'(b));
        expected_pixels[index][pixel] = resolved_pixel(filter, quad_samples, programmed_weights,
                                                       custom_weights, b);
      end
    end
  endfunction

  // Reset tracking

  bit     outputs_known = 0;
  bit     core_reset_open = 0;
  bit     core_reset_por = 0;
  int     reset_low_edges = 0;
  int     reset_high_edges = 0;
  longint core_ready_cycle = 0;

  // AXI slave state

  int     burst_resolve [$];
  int     burst_number [$];
  int     aw_count = 0;
  int     w_burst = 0;
  int     w_beat = 0;
  int     b_count = 0;
  int     aw_ready_percent = 100;
  int     w_ready_percent = 100;
  int     b_delay_max = 3;
  int     b_delay = 0;
  int     slverr_burst = -1;
  int     slverr_sent = 0;
  bit     b_hold = 0;

  logic         last_awvalid = 0;
  logic         last_awready = 0;
  logic [39:0]  last_awaddr;
  logic [7:0]   last_awlen;
  logic [2:0]   last_awsize;
  logic [1:0]   last_awburst;
  logic         last_wvalid = 0;
  logic         last_wready = 0;
  logic [127:0] last_wdata;
  logic [15:0]  last_wstrb;
  logic         last_wlast;

  // Load-return state

  bit     lr_enable = 0;
  int     lr_percent = 60;
  int     lr_sequence = 0;
  longint lr_in_cycle [LR_HISTORY];
  logic [255:0] lr_in_record [LR_HISTORY];
  logic   lr_valid_history [3];
  int     lr_checked_edges = 0;
  int     lr_transfers = 0;
  longint lr_latency_min = 1000;
  longint lr_latency_max = -1;

  // Clock-domain monitor

  always @(posedge clk) begin
    cycle++;
    monitor_resets();
    monitor_commands();
    monitor_writes();
    monitor_axi();
    monitor_load_return();
  end

  task automatic monitor_resets();
    logic in_reset;

    in_reset = !rst_n || !por_n;
    if (in_reset) begin
      if (!core_reset_open) begin
        core_reset_open = 1;
        core_reset_por = 0;
        reset_low_edges = 0;
      end
      if (!por_n) begin
        core_reset_por = 1;
      end
      reset_low_edges++;
      reset_high_edges = 0;

      // abandon the core state at the internal reset, which also clears the weights
      if (reset_low_edges == 2) begin
        abandon_resolves();
        programmed_weights = '0;
        custom_weights = '0;
      end
      if (!por_n && reset_low_edges >= 1) begin
        clear_axi_slave();
      end
    end else if (core_reset_open) begin
      reset_high_edges++;
    end

    // no port accepts a transfer while the core is in reset
    if (core_reset_open && (in_reset ? reset_low_edges >= 3 : reset_high_edges <= 4)) begin
      if (sw_ready !== 1'b0 || cmd_ready !== 1'b0) begin
        fail($sformatf("sw_ready %b cmd_ready %b during the core reset", sw_ready, cmd_ready));
      end
      if (core_reset_por && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)) begin
        fail($sformatf("AWVALID %b WVALID %b during the power-on reset", m_axi_awvalid, m_axi_wvalid));
      end
      if (reset_low_edges >= 3) begin
        outputs_known = 1;
      end
    end

    // ready returns on both ports in one cycle
    if (core_reset_open && !in_reset && reset_high_edges > 4 && (sw_ready !== 1'b0 || cmd_ready !== 1'b0)) begin
      if (sw_ready !== 1'b1 || cmd_ready !== 1'b1) begin
        fail($sformatf("sw_ready %b and cmd_ready %b do not rise together after the reset", sw_ready, cmd_ready));
      end
      core_reset_open = 0;
      core_ready_cycle = cycle;
      end_of_drain();
      note($sformatf("core out of reset, %0d cycles after the reset input rose", reset_high_edges));
    end

    // no control output unknown once reset has acted
    if (outputs_known && !core_reset_open) begin
      if ($isunknown({sw_ready, cmd_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready})) begin
        fail("control output unknown after reset");
      end
    end
  endtask

  task automatic abandon_resolves();
    for (int n = 0; n < resolve_total; n++) begin
      if (!resolves[n].finished) begin
        resolves[n].abandoned = 1;
        note($sformatf("resolve %0d abandoned by the core reset", n));
      end
    end

    // Writes not known to be in the banks may be lost, so their pixels become unknown.
    for (int p = 0; p < TILE_PIXELS; p++) begin
      if (write_epoch_index[p] >= resolves_started) begin
        tile_memory[p] = 'x;
      end
    end
  endtask

  // Every burst whose address was accepted has completed and responded.
  task automatic end_of_drain();
    if (w_beat != 0 || w_burst != aw_count) begin
      fail($sformatf("drain ended with %0d bursts addressed, %0d complete, beat %0d", aw_count, w_burst, w_beat));
    end
    if (b_count != aw_count) begin
      fail($sformatf("drain ended with %0d of %0d responses collected", b_count, aw_count));
    end
    while (burst_resolve.size() > aw_count) begin
      void'(burst_resolve.pop_back());
      void'(burst_number.pop_back());
    end
    for (int n = 0; n < resolve_total; n++) begin
      if (resolves[n].abandoned) begin
        resolves[n].finished = 1;
      end
    end
    resolves_completed = resolve_total;
    resolves_started = resolve_total;
    resolve_count_model = 0;
    weight_in_flight = 0;
  endtask

  // L2 is held in reset with por_n.
  task automatic clear_axi_slave();
    burst_resolve.delete();
    burst_number.delete();
    aw_count = 0;
    w_burst = 0;
    w_beat = 0;
    b_count = 0;
    last_awvalid = 0;
    last_wvalid = 0;
  endtask

  task automatic monitor_commands();
    if (cmd_valid && cmd_ready === 1'b1) begin
      if (resolve_total >= MAX_RESOLVES) begin
        fail("too many resolves for the bench");
      end

      // weights in place when the command was accepted
      if (weight_in_flight) begin
        if (cycle - weight_issue_cycle < 200) begin
          fail("command accepted while a weight write was on its way to the core");
        end
        programmed_weights = pending_programmed_weights;
        custom_weights = pending_custom_weights;
      end

      resolves[resolve_total].command = command_queue[0].command;
      resolves[resolve_total].filter = command_queue[0].filter;
      resolves[resolve_total].subpass = command_queue[0].subpass;
      resolves[resolve_total].accept_cycle = cycle;
      resolves[resolve_total].first_w_cycle = -1;
      resolves[resolve_total].last_w_cycle = -1;
      resolves[resolve_total].bursts = expected_burst_count(command_queue[0].command);
      resolves[resolve_total].responses = 0;
      resolves[resolve_total].abandoned = 0;
      resolves[resolve_total].finished = 0;
      resolve_tile(resolve_total, (command_queue[0].filter == FILTER_RESERVED) ? FILTER_BOX : command_queue[0].filter);
      for (int k = 0; k < resolves[resolve_total].bursts; k++) begin
        burst_resolve.push_back(resolve_total);
        burst_number.push_back(k);
      end
      note($sformatf("resolve %0d accepted: filter %0d format %0d %0dx%0d base %h pitch %0d",
                     resolve_total, command_queue[0].filter, command_queue[0].command.format,
                     command_queue[0].command.width, command_queue[0].command.height,
                     command_queue[0].command.base, command_queue[0].command.pitch));
      last_command_cycle = cycle;
      resolve_total++;
      void'(command_queue.pop_front());
    end
  endtask

  task automatic monitor_writes();
    if (sw_valid && sw_ready === 1'b1) begin
      for (int s = 0; s < 4; s++) begin
        if (write_queue[0].mask[s]) begin
          tile_memory[write_queue[0].pixel][64*s +: 64] = write_queue[0].data[64*s +: 64];
        end
      end
      write_epoch_index[write_queue[0].pixel] = resolve_total;
      write_total++;
      last_write_cycle = cycle;
      write_cycles.push_back(cycle);
      void'(write_queue.pop_front());
    end
  endtask

  // AXI slave checks

  task automatic monitor_axi();
    int n;
    int k;
    int outstanding;
    logic [127:0] expected_data;
    logic [15:0] expected_strobe;
    bit b_handshake;

    if (!outputs_known || (core_reset_por && core_reset_open)) begin
      last_awvalid = 0;
      last_wvalid = 0;
      return;
    end

    // address and data held while waiting
    if (last_awvalid && !last_awready) begin
      if (m_axi_awvalid !== 1'b1 || m_axi_awaddr !== last_awaddr || m_axi_awlen !== last_awlen
          || m_axi_awsize !== last_awsize || m_axi_awburst !== last_awburst) begin
        fail("AWVALID or the address changed before AWREADY");
      end
    end
    if (last_wvalid && !last_wready) begin
      if (m_axi_wvalid !== 1'b1 || m_axi_wdata !== last_wdata || m_axi_wstrb !== last_wstrb
          || m_axi_wlast !== last_wlast) begin
        fail("WVALID or the write data changed before WREADY");
      end
    end

    // BREADY follows the responses outstanding after the last edge
    outstanding = aw_count - b_count;
    if (m_axi_bready !== (outstanding > 0)) begin
      fail($sformatf("BREADY %b with %0d bursts outstanding", m_axi_bready, outstanding));
    end

    // first beat no earlier than its address
    if (m_axi_wvalid && w_beat == 0 && !(aw_count > w_burst || (m_axi_awvalid && aw_count == w_burst))) begin
      fail($sformatf("WVALID for burst %0d before its AWVALID", w_burst));
    end

    // new burst of a tile that the core reset abandoned
    if (m_axi_awvalid && !(last_awvalid && !last_awready) && aw_count < burst_resolve.size()) begin
      if (resolves[burst_resolve[aw_count]].abandoned && core_reset_open
          && (reset_low_edges >= 4 || reset_high_edges > 0)) begin
        fail($sformatf("burst %0d of abandoned resolve %0d raised after the core reset",
                       burst_number[aw_count], burst_resolve[aw_count]));
      end
    end

    b_handshake = m_axi_bvalid && m_axi_bready;

    // address channel
    if (m_axi_awvalid && m_axi_awready) begin
      if (m_axi_awlen !== BURST_AWLEN || m_axi_awsize !== BURST_AWSIZE || m_axi_awburst !== BURST_AWBURST) begin
        fail($sformatf("burst attributes len %0d size %0d burst %0d", m_axi_awlen, m_axi_awsize, m_axi_awburst));
      end
      if (int'(m_axi_awaddr[11:0]) + BURST_BYTES > 4096) begin
        fail($sformatf("burst at %h crosses a 4 KB boundary", m_axi_awaddr));
      end
      if (aw_count >= burst_resolve.size()) begin
        fail($sformatf("burst at %h with no resolve expecting it", m_axi_awaddr));
      end
      n = burst_resolve[aw_count];
      k = burst_number[aw_count];
      if (!inside_surface(resolves[n].command, m_axi_awaddr)) begin
        fail($sformatf("burst at %h outside the surface of resolve %0d", m_axi_awaddr, n));
      end
      if (m_axi_awaddr !== expected_burst_address(resolves[n].command, k)) begin
        fail($sformatf("burst %0d of resolve %0d at %h, expected %h", k, n, m_axi_awaddr,
                       expected_burst_address(resolves[n].command, k)));
      end
      if (aw_count + 1 - b_count - int'(b_handshake) > 4) begin
        fail("more than four bursts outstanding");
      end
      aw_count++;
    end

    // data channel
    if (m_axi_wvalid && m_axi_wready) begin
      if (w_burst >= burst_resolve.size()) begin
        fail("write beat with no resolve expecting it");
      end
      n = burst_resolve[w_burst];
      k = burst_number[w_burst];
      expected_beat(expected_pixels[n], resolves[n].command, k, w_beat, expected_data, expected_strobe);
      if (m_axi_wlast !== expected_last(w_beat)) begin
        fail($sformatf("WLAST %b on beat %0d of burst %0d of resolve %0d", m_axi_wlast, w_beat, k, n));
      end

      // A drained beat of an abandoned resolve has no strobes.
      if (!(resolves[n].abandoned && m_axi_wstrb === 16'h0000)) begin
        if (m_axi_wstrb !== expected_strobe) begin
          fail($sformatf("WSTRB %h, expected %h, beat %0d of burst %0d of resolve %0d", m_axi_wstrb,
                         expected_strobe, w_beat, k, n));
        end
        if (!masked_equal(expected_data, m_axi_wdata, expected_strobe)) begin
          report_beat_mismatch(n, k, expected_data, expected_strobe);
        end
      end
      tile_beats[n][BURST_BEATS * k + w_beat] = m_axi_wdata;
      tile_strobes[n][BURST_BEATS * k + w_beat] = m_axi_wstrb;
      if (resolves[n].first_w_cycle < 0) begin
        resolves[n].first_w_cycle = cycle;
        if (resolves_started < n + 1) begin
          resolves_started = n + 1;
        end
      end
      resolves[n].last_w_cycle = cycle;
      w_beat++;
      if (w_beat == BURST_BEATS) begin
        w_beat = 0;
        w_burst++;
      end
    end

    // response channel
    if (b_handshake) begin
      if (b_count >= aw_count || b_count >= w_burst) begin
        fail("write response taken before its burst completed");
      end
      n = burst_resolve[b_count];
      resolves[n].responses++;
      b_count++;
      if (resolves[n].responses == resolves[n].bursts && !resolves[n].abandoned) begin
        resolves[n].finished = 1;
        resolves_completed = n + 1;
        resolve_count_model++;
        note($sformatf("resolve %0d complete: %0d cycles from command to last beat, %0d streaming",
                       n, resolves[n].last_w_cycle - resolves[n].accept_cycle,
                       resolves[n].last_w_cycle - resolves[n].first_w_cycle + 1));
      end
    end

    last_awvalid = m_axi_awvalid;
    last_awready = m_axi_awready;
    last_awaddr = m_axi_awaddr;
    last_awlen = m_axi_awlen;
    last_awsize = m_axi_awsize;
    last_awburst = m_axi_awburst;
    last_wvalid = m_axi_wvalid;
    last_wready = m_axi_wready;
    last_wdata = m_axi_wdata;
    last_wstrb = m_axi_wstrb;
    last_wlast = m_axi_wlast;
  endtask

  function automatic bit inside_surface(input command_t command, input logic [39:0] address);
    logic [39:0] alignment;
    logic [39:0] base;
    logic [39:0] pitch;
    logic [39:0] row_bytes;

    alignment = (command.format == FORMAT_FP16) ? 40'hFF : 40'h7F;
    base = command.base & ~alignment;
    pitch = 40'(command.pitch) & ~alignment;
    row_bytes = (command.format == FORMAT_FP16) ? 40'd256 : 40'd128;
    for (int row = 0; row < valid_rows(command); row++) begin
      if (address >= base + 40'(row) * pitch && address + 40'd128 <= base + 40'(row) * pitch + row_bytes) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic report_beat_mismatch(input int n, input int k, input logic [127:0] expected_data,
                                      input logic [15:0] expected_strobe);
    int row;
    int column;
    logic [63:0] actual;
    logic [63:0] expected;

    row = expected_burst_row(resolves[n].command, k);
    for (int i = 0; i < 4; i++) begin
      if (resolves[n].command.format == FORMAT_FP16) begin
        if (i >= 2) break;
        column = 2 * (8 * (k % 2) + w_beat) + i;
        actual = m_axi_wdata[64*i +: 64];
        expected = expected_data[64*i +: 64];
      end else begin
        column = 4 * w_beat + i;
        actual = 64'(m_axi_wdata[32*i +: 32]);
        expected = 64'(expected_data[32*i +: 32]);
      end
      if (actual !== expected) begin
        note($sformatf("resolve %0d pixel (%0d, %0d): got %h, expected %h, resolved %h, strobe %h",
                       n, column, row, actual, expected, expected_pixels[n][32 * row + column], expected_strobe));
      end
    end
    fail($sformatf("write data of beat %0d of burst %0d of resolve %0d", w_beat, k, n));
  endtask

  // Load-return monitor

  task automatic monitor_load_return();
    int tag;
    longint latency;

    // Outputs are judged from the third edge, once both stages hold known data.
    if (lr_checked_edges >= 2) begin
      if (lr_out_valid !== lr_valid_history[1]) begin
        fail($sformatf("lr_out_valid %b, the input two cycles earlier was %b", lr_out_valid, lr_valid_history[1]));
      end
      if (lr_out_valid === 1'b1) begin
        tag = int'(lr_out_data[31:0]) % LR_HISTORY;
        if (lr_out_data !== lr_in_record[tag]) begin
          fail("lr_out_data differs from the transfer that came in");
        end
        latency = cycle - lr_in_cycle[tag];
        if (latency < lr_latency_min) lr_latency_min = latency;
        if (latency > lr_latency_max) lr_latency_max = latency;
        lr_transfers++;
      end
    end
    if (lr_checked_edges < 2) begin
      lr_checked_edges++;
    end

    // record this cycle's input
    if (lr_in_valid) begin
      tag = int'(lr_in_data[31:0]) % LR_HISTORY;
      lr_in_cycle[tag] = cycle;
      lr_in_record[tag] = lr_in_data;
    end
    lr_valid_history[1] = lr_valid_history[0];
    lr_valid_history[0] = lr_in_valid;
  endtask

  // Clock-domain drivers

  always @(posedge clk) begin
    #(clk_drive_ns);
    drive_writes();
    drive_command();
    drive_axi();
    drive_load_return();
  end

  task automatic drive_writes();
    if (write_queue.size() == 0) begin
      sw_valid = 1'b0;
      return;
    end
    if (!sw_valid && $urandom_range(99) < write_gap_percent) begin
      return;
    end
    sw_valid = 1'b1;
    sw_pixel = write_queue[0].pixel;
    sw_mask = write_queue[0].mask;
    sw_subpass = write_queue[0].subpass;
    sw_data = write_queue[0].data;
  endtask

  task automatic drive_command();
    if (command_queue.size() == 0 || (command_after_writes && write_queue.size() != 0)) begin
      cmd_valid = 1'b0;
      return;
    end
    cmd_valid = 1'b1;
    cmd_subpass = command_queue[0].subpass;
    cmd_filter = command_queue[0].filter;
    cmd_format = command_queue[0].command.format;
    cmd_width = command_queue[0].command.width;
    cmd_height = command_queue[0].command.height;
    cmd_base = command_queue[0].command.base;
    cmd_pitch = command_queue[0].command.pitch;
  endtask

  task automatic drive_axi();
    bit eligible;

    m_axi_awready = ($urandom_range(99) < aw_ready_percent);
    m_axi_wready = ($urandom_range(99) < w_ready_percent);

    // one response at a time, in order
    if (!por_n) begin
      m_axi_bvalid = 1'b0;
      return;
    end
    if (m_axi_bvalid && last_b_taken()) begin
      m_axi_bvalid = 1'b0;
      b_delay = $urandom_range(b_delay_max);
    end
    eligible = !b_hold && b_count < aw_count && b_count < w_burst;
    if (!m_axi_bvalid && eligible) begin
      if (b_delay == 0) begin
        m_axi_bvalid = 1'b1;
        m_axi_bresp = (b_count == slverr_burst) ? 2'b10 : 2'b00;
        if (b_count == slverr_burst) begin
          slverr_sent++;
        end
      end else begin
        b_delay--;
      end
    end
  endtask

  // The monitor has already counted a response taken at this edge.
  int b_count_seen = 0;

  function automatic bit last_b_taken();
    bit taken;

    taken = b_count != b_count_seen;
    b_count_seen = b_count;
    return taken;
  endfunction

  task automatic drive_load_return();
    if (lr_enable && $urandom_range(99) < lr_percent) begin
      lr_in_valid = 1'b1;
      lr_in_data = {random_samples(100)[255:32], 32'(lr_sequence)};
      lr_sequence++;
    end else begin
      lr_in_valid = 1'b0;
      lr_in_data = {random_samples(100)[255:32], 32'hFFFF_FFFF};
    end
  endtask

  // Ring master

  int     ring_tag = 0;
  bit     ring_outstanding = 0;
  logic [6:0] ring_outstanding_tag;
  logic [6:0] ring_stale_tags [$];
  bit     ring_taken_event = 0;
  bit     ring_in_place = 0;
  int     ring_requests_driven = 0;
  int     ring_reset_edges = 0;
  realtime ring_reset_fall_ns = -1.0;
  realtime ring_taken_ns = 0.0;
  logic   ring_last_in_valid;
  int     ring_edges = 0;

  // ring_out_valid is ring_in_valid one ring cycle later, in every reset state
  always @(posedge ring_clk) begin
    if (ring_edges >= 2 && ring_out_valid !== ring_last_in_valid) begin
      fail($sformatf("ring_out_valid %b, ring_in_valid one cycle earlier %b", ring_out_valid, ring_last_in_valid));
    end
    ring_last_in_valid = ring_in_valid;
    if (ring_edges < 2) begin
      ring_edges++;
    end

    // An access taken before a ring reset gets no response once the reset has acted.
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges == 4 && ring_outstanding) begin
        ring_stale_tags.push_back(ring_outstanding_tag);
        ring_outstanding = 0;
      end
    end else begin
      ring_reset_edges = 0;
    end
  end

  function automatic logic [31:0] ring_header(input bit full, input bit response, input bit write,
                                              input logic [3:0] hops, input logic [1:0] status,
                                              input logic [6:0] tag, input logic [15:0] address);
    return {full, response, write, hops, status, tag, address};
  endfunction

  task automatic ring_slot(input logic [31:0] header, input logic [31:0] data,
                           output logic [31:0] out_header, output logic [31:0] out_data);
    logic valid_header;
    logic valid_data;

    @(posedge ring_clk);
    #(ring_drive_ns);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    if (header[HEADER_FULL] && !header[HEADER_RESPONSE]) begin
      ring_requests_driven++;
    end
    @(posedge ring_clk);
    #(ring_drive_ns);
    ring_in_data = data;
    @(posedge ring_clk);
    valid_header = ring_out_valid;
    out_header = ring_out_data;
    check_ring_response(out_header);
    #(ring_drive_ns);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    @(posedge ring_clk);
    valid_data = ring_out_valid;
    out_data = ring_out_data;
    if (valid_header !== 1'b1 || valid_data !== 1'b1) begin
      fail("slot did not leave the node as two valid beats");
    end
  endtask

  // A filled slot must answer the outstanding access and no other. The ring side's
  // internal reset acts by the second edge after ring_rst_n falls, so a response
  // placed at the third edge or later belongs to an access that the reset cut.
  task automatic check_ring_response(input logic [31:0] header);
    int fill_edge;

    if (header[HEADER_FULL] !== 1'b1 || header[HEADER_RESPONSE] !== 1'b1 || header[28:25] !== 4'd0) begin
      return;
    end
    foreach (ring_stale_tags[i]) begin
      if (header[22:16] === ring_stale_tags[i]) begin
        fail($sformatf("response %h to tag %0d, an access cut by a ring reset", header, header[22:16]));
      end
    end
    if (ring_outstanding && header[22:16] === ring_outstanding_tag && ring_reset_fall_ns > ring_taken_ns) begin
      fill_edge = int'(($realtime - ring_period_ns - ring_reset_fall_ns + ring_drive_ns) / ring_period_ns + 0.5);
      if (fill_edge >= 3) begin
        fail($sformatf("response %h placed at ring edge %0d after ring_rst_n fell", header, fill_edge));
      end
    end
  endtask

  task automatic ring_empty_slot(output logic [31:0] out_header, output logic [31:0] out_data);
    ring_slot(32'h0, 32'h0, out_header, out_data);
  endtask

  // One access: the request slot, then empty slots until the answer arrives.
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                             input int max_slots, output bit answered, output logic [1:0] status,
                             output logic [31:0] read_data);
    logic [6:0] tag;
    logic [31:0] request;
    logic [31:0] out_header;
    logic [31:0] out_data;

    tag = 7'(ring_tag);
    ring_tag++;
    foreach (ring_stale_tags[i]) begin
      if (ring_stale_tags[i] == tag) begin
        ring_stale_tags.delete(i);
        break;
      end
    end
    request = ring_header(1'b1, 1'b0, write, 4'd0, 2'd0, tag, address);
    ring_slot(request, write_data, out_header, out_data);
    answered = 1;
    ring_in_place = out_header[HEADER_FULL];

    // answered in place
    if (out_header[HEADER_FULL]) begin
      if (out_header[HEADER_RESPONSE] !== 1'b1 || out_header[28:25] !== 4'd0 || out_header[HEADER_WRITE] !== write
          || out_header[22:16] !== tag || out_header[15:0] !== address || out_data !== write_data
          || out_header[24:23] === STATUS_OK) begin
        fail($sformatf("in-place answer %h %h to request %h %h", out_header, out_data, request, write_data));
      end
      status = out_header[24:23];
      read_data = out_data;
      return;
    end

    // taken, wait for the response in an empty slot
    ring_outstanding = 1;
    ring_outstanding_tag = tag;
    ring_taken_ns = $realtime;
    ring_taken_event = 1;
    for (int slot = 0; slot < max_slots && ring_outstanding; slot++) begin
      ring_empty_slot(out_header, out_data);
      if (out_header[HEADER_FULL]) begin
        if (!ring_outstanding) begin
          fail($sformatf("response %h after the access was cut by a ring reset", out_header));
        end
        if (out_header[HEADER_RESPONSE] !== 1'b1 || out_header[28:25] !== 4'd0
            || out_header[HEADER_WRITE] !== write || out_header[22:16] !== tag || out_header[15:0] !== address) begin
          fail($sformatf("response %h to request %h", out_header, request));
        end
        status = out_header[24:23];
        if (status == STATUS_OK && write && out_data !== 32'h0) begin
          fail($sformatf("write response carries data %h", out_data));
        end
        if (status != STATUS_OK && status != STATUS_IN_RESET) begin
          fail($sformatf("response status %0d after the access was taken", status));
        end
        read_data = out_data;
        ring_outstanding = 0;
        ring_taken_event = 0;
        return;
      end
    end
    ring_taken_event = 0;
    answered = 0;
    status = 2'bxx;
    read_data = 'x;
  endtask

  // Repeat an access answered busy or in reset.
  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    bit answered;
    logic [1:0] status;
    logic [31:0] read_data;

    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(1'b1, address, data, 400, answered, status, read_data);
      if (!answered) begin
        fail($sformatf("no response to the write of register %h", address));
      end
      if (status == STATUS_OK) begin
        return;
      end
      if (status == STATUS_BAD_ADDRESS) begin
        fail($sformatf("write of register %h answered bad address", address));
      end
    end
    fail($sformatf("write of register %h never served", address));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    bit answered;
    logic [1:0] status;

    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(1'b0, address, 32'h0, 400, answered, status, data);
      if (!answered) begin
        fail($sformatf("no response to the read of register %h", address));
      end
      if (status == STATUS_OK) begin
        return;
      end
      if (status == STATUS_BAD_ADDRESS) begin
        fail($sformatf("read of register %h answered bad address", address));
      end
    end
    fail($sformatf("read of register %h never served", address));
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;

    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
    note($sformatf("%s: register %h = %h", what, address, data));
  endtask

  // Weight writes and the model of the weights that resolves will use

  task automatic write_programmed_weight(input int sample, input logic [15:0] value);
    pending_programmed_weights = programmed_weights;
    pending_custom_weights = custom_weights;
    pending_programmed_weights[16*sample +: 16] = value;
    weight_in_flight = 1;
    weight_issue_cycle = cycle;
    ring_write(REG_WEIGHT_P + 16'(sample), {16'h0, value});
    programmed_weights = pending_programmed_weights;
    weight_in_flight = 0;
  endtask

  task automatic write_custom_weight(input int index, input logic [15:0] value);
    pending_programmed_weights = programmed_weights;
    pending_custom_weights = custom_weights;
    pending_custom_weights[16*index +: 16] = value;
    weight_in_flight = 1;
    weight_issue_cycle = cycle;
    ring_write(REG_WEIGHT_C + 16'(index), {16'h0, value});
    custom_weights = pending_custom_weights;
    weight_in_flight = 0;
  endtask

  // Debug read of one sample, checked against the model
  task automatic debug_read_check(input logic [9:0] pixel, input int sample);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;

    ring_write(REG_DEBUG_SELECT, {20'h0, 2'(sample), pixel});
    ring_read(REG_DEBUG_DATA_LO, low);
    ring_read(REG_DEBUG_DATA_HI, high);
    expected = tile_memory[pixel][64*sample +: 64];
    if ({high, low} !== expected) begin
      fail($sformatf("debug read of pixel %0d sample %0d: %h, expected %h", pixel, sample, {high, low}, expected));
    end
    note($sformatf("debug read of pixel %0d sample %0d = %h", pixel, sample, {high, low}));
  endtask

  // Stimulus helpers

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_clocks(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic write_pixel(input logic [9:0] pixel, input logic [3:0] mask, input logic [1:0] subpass,
                             input logic [255:0] data);
    write_t write;

    write.pixel = pixel;
    write.mask = mask;
    write.subpass = subpass;
    write.data = data;
    write_queue.push_back(write);
  endtask

  task automatic fill_tile(input logic [1:0] subpass, input int special_percent);
    note("filling the tile memory");
    for (int p = 0; p < TILE_PIXELS; p++) begin
      write_pixel(10'(p), 4'hF, subpass, random_samples(special_percent));
    end
    wait_writes();
  endtask

  task automatic wait_writes();
    longint start;

    start = cycle;
    while (write_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("sample writes not accepted");
      end
    end
  endtask

  task automatic issue(input logic [1:0] filter, input logic [1:0] format, input logic [1:0] subpass,
                       input int width, input int height, input logic [39:0] base, input logic [15:0] pitch,
                       output int index);
    command_request_t request;

    request.filter = filter;
    request.subpass = subpass;
    request.command.format = format;
    request.command.width = 6'(width);
    request.command.height = 6'(height);
    request.command.base = base;
    request.command.pitch = pitch;
    command_queue.push_back(request);
    index = resolves_issued;
    resolves_issued++;
  endtask

  task automatic wait_resolve(input int index, input int limit);
    longint start;

    start = cycle;
    while (!(index < resolve_total && resolves[index].finished)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("resolve %0d not complete after %0d cycles", index, limit));
      end
    end
  endtask

  task automatic wait_commands();
    longint start;

    start = cycle;
    while (command_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("command not accepted");
      end
    end
  endtask

  // Power-on with all three resets, released together
  task automatic power_up(input int hold_cycles);
    #(0.1);
    por_n = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks(hold_cycles);
    ring_clocks(5);
    @(posedge clk);
    #(clk_drive_ns + real'($urandom_range(400)) / 1000.0);
    por_n = 1'b1;
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(ring_drive_ns);
    ring_rst_n = 1'b1;
    wait_ready(2000);
    note("power-on reset complete");
  endtask

  task automatic wait_ready(input int limit);
    longint start;

    start = cycle;
    while (core_reset_open) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("core did not leave reset");
      end
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(clk_drive_ns);
    rst_n = 1'b0;
    clocks(cycles);
    #(clk_drive_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(posedge ring_clk);
    #(ring_drive_ns);
    ring_rst_n = 1'b0;
    ring_reset_fall_ns = $realtime;
    ring_clocks(cycles);
    #(ring_drive_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic axi_pressure(input int aw_percent, input int w_percent, input int b_max);
    aw_ready_percent = aw_percent;
    w_ready_percent = w_percent;
    b_delay_max = b_max;
  endtask

  task automatic print_lr_figure();
    if (lr_transfers == 0) begin
      fail("no load-return transfer was checked");
    end
    if (lr_latency_min != 2 || lr_latency_max != 2) begin
      fail($sformatf("load-return latency %0d to %0d cycles", lr_latency_min, lr_latency_max));
    end
    note($sformatf("%0d load-return transfers, each two cycles", lr_transfers));
    $display("FIGURE lr_latency_cycles %0d", lr_latency_max);
  endtask

  // Runs

  task automatic figure_tile(input int index);
    longint tile_cycles;
    longint stream_cycles;

    tile_cycles = resolves[index].last_w_cycle - resolves[index].accept_cycle;
    stream_cycles = resolves[index].last_w_cycle - resolves[index].first_w_cycle + 1;
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE stream_cycles %0d", stream_cycles);
    if (tile_cycles > 299) begin
      fail($sformatf("tile took %0d cycles from command to last beat, limit 299", tile_cycles));
    end
    if (stream_cycles > 256) begin
      fail($sformatf("tile streamed in %0d cycles, limit 256", stream_cycles));
    end
  endtask

  task automatic test_workload();
    int first;
    int second;
    int third;

    power_up(20);
    fill_tile(2'd0, 3);
    clocks(30);

    // measure one tile alone
    note("box RGBA8 tile, no competing writes");
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h00_1000_0000, 16'd4096, first);
    wait_resolve(first, 2000);
    figure_tile(first);

    // sustain two more back to back
    note("two more tiles, the second queued behind the first");
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h00_1000_0080, 16'd4096, second);
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h00_1000_0100, 16'd4096, third);
    wait_resolve(third, 3000);
  endtask

  // Write pixel of a quad, optionally with a random partial mask
  task automatic write_quad(input int quad, input logic [1:0] subpass, input bit partial);
    logic [3:0] mask;

    mask = partial ? 4'($urandom) : 4'hF;
    write_pixel(pixel_of_quad(8'(quad), 2'($urandom)), mask, subpass, random_samples(3));
  endtask

  // Writes around and ahead of the resolve's progress, one at a time
  task automatic hazard_writes(input int count, input logic [1:0] subpass, input longint start_cycle);
    int quad;
    int progress;

    for (int i = 0; i < count; i++) begin
      progress = int'(cycle - start_cycle) - 4;
      case (i % 4)
        0: quad = $urandom_range(255, 128);
        1: quad = (progress > 0) ? $urandom_range(progress > 255 ? 255 : progress) : 0;
        2: quad = progress + $urandom_range(8) - 4;
        default: quad = $urandom_range(255);
      endcase
      if (quad < 0) quad = 0;
      if (quad > 255) quad = 255;
      write_quad(quad, subpass, i % 3 == 0);
      wait_writes();
    end
  endtask

  task automatic test_hazard();
    int first;
    int second;
    int third;
    logic [255:0] data;

    power_up(20);
    fill_tile(2'd0, 3);
    clocks(20);
    epoch_drains();
    queued_writes();

    // a write in the command's own cycle belongs to the next epoch
    note("command with a write to quad 0 in the same cycle");
    write_pixel(10'd0, 4'hF, 2'd1, random_samples(3));
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h00_2000_0000, 16'd4096, first);
    wait_commands();
    wait_writes();
    if (last_write_cycle != resolves[first].accept_cycle) begin
      fail("the write and the command were not accepted in one cycle");
    end

    // next cycle, before the partitions' copies show the command
    write_pixel(10'd1, 4'hF, 2'd1, random_samples(3));
    write_pixel(10'd33, 4'h5, 2'd1, random_samples(3));

    // Two writes to one sample, back to back: the second must win.
    data = random_samples(3);
    write_pixel(10'd40, 4'hF, 2'd1, random_samples(3));
    write_pixel(10'd40, 4'h2, 2'd1, data);

    note("next-subpass writes to read and unread quads during the resolve");
    hazard_writes(40, 2'd1, resolves[first].accept_cycle);

    // Writes to unread quads just before the next command must reach it.
    note("writes to unread quads, then a queued command");
    write_pixel(10'd1023, 4'hF, 2'd1, random_samples(3));
    write_pixel(10'd990, 4'hF, 2'd1, random_samples(3));
    wait_writes();
    issue(FILTER_BOX, FORMAT_RGB10A2, 2'd1, 32, 32, 40'h00_2001_0000, 16'd4096, second);
    wait_commands();
    if (!resolves[first].finished && resolves[first].first_w_cycle < 0) begin
      note("second command queued before the first tile streamed");
    end

    // later epoch while a resolve is queued, held until the queued one has read
    note("writes of the following subpass while a resolve is queued");
    hazard_writes(40, 2'd2, resolves[first].accept_cycle);
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd2, 32, 32, 40'h00_2002_0000, 16'd4096, third);
    wait_commands();
    hazard_writes(24, 2'd3, resolves[third].accept_cycle);

    wait_resolve(first, 5000);
    wait_resolve(second, 5000);
    wait_resolve(third, 5000);

    // Writes still queued in one partition when two commands arrive must not wait
    // for the queued resolve, because the active one drains them.
    note("writes into one partition, then two commands at once");
    for (int i = 0; i < 24; i++) begin
      write_pixel(pixel_index(2 * (i % 16), 2 * (i / 16)), 4'hF, 2'd3, random_samples(3));
    end
    while (write_queue.size() > 14) begin
      @(posedge clk);
    end
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h00_2003_0000, 16'd4096, first);
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd1, 32, 32, 40'h00_2004_0000, 16'd4096, second);
    wait_resolve(second, 5000);

    ordering_cases();
    ring_expect(REG_ERROR, 32'h0, "no late subpass write");
    ring_expect(REG_WRITE_COUNT, 32'(write_total), "sample writes accepted");
  endtask

  // A burst into one partition just ahead of each command, one partition for each epoch
  task automatic epoch_drains();
    int index;
    int epoch;

    note("eight writes into one partition ahead of each of five commands");
    command_after_writes = 1;
    for (int k = 0; k < 5; k++) begin
      epoch = resolve_total % 4;
      for (int q = 0; q < 8; q++) begin
        write_pixel(pixel_of_quad(8'(q), 2'(epoch)), 4'hF, 2'(epoch), random_samples(3));
      end
      issue(FILTER_BOX, FORMAT_RGBA8, 2'(epoch), 32, 32, 40'h00_2200_0000 + 40'(k) * 40'h1_0000, 16'd4096, index);
      wait_commands();
      if (resolves[index].accept_cycle != write_cycle_back(0) + 1) begin
        fail("command not accepted in the cycle after the burst");
      end
      wait_resolve(index, 3000);
    end
    command_after_writes = 0;
  endtask

  // Writes two epochs ahead of the active resolve, to quads that it reads first, must wait
  // for the queued resolve. The four partitions take turns, so each gets writes before the
  // stream stalls on a held head.
  task automatic queued_writes();
    int first;
    int second;
    int third;
    int first_write;

    note("writes behind a queued resolve, to quads the active one has read");
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd1, 32, 32, 40'h00_2300_0000, 16'd4096, first);
    issue(FILTER_BOX, FORMAT_FP16, 2'd2, 32, 32, 40'h00_2301_0000, 16'd8192, second);
    wait_commands();
    if (resolves[second].accept_cycle != resolves[first].accept_cycle + 1) begin
      fail("the two commands were not accepted in consecutive cycles");
    end
    first_write = write_total;
    for (int i = 0; i < 32; i++) begin
      write_pixel(pixel_of_quad(8'(2 * (i / 4)), 2'(i)), 4'hF, 2'd3, random_samples(3));
    end
    wait_writes();
    if (write_cycles[first_write + 15] > resolves[first].accept_cycle + 200) begin
      fail("the first sixteen writes came too late to meet the queued resolve");
    end
    wait_resolve(second, 5000);
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd3, 32, 32, 40'h00_2302_0000, 16'd4096, third);
    wait_resolve(third, 3000);
  endtask

  // Cycle of the n-th last accepted write
  function automatic longint write_cycle_back(input int n);
    return write_cycles[write_cycles.size() - 1 - n];
  endfunction

  // Traces of the ordering models, one block per case
  task automatic ordering_cases();
    int first;
    int second;
    int index;
    int quad;
    longint start;

    // O2: writes to quad 0 in the command's cycle and the next
    note("ordering O2: writes to quad 0 with the command and one cycle after");
    write_pixel(pixel_of_quad(8'd0, 2'd0), 4'hF, 2'd1, random_samples(3));
    issue(FILTER_BOX, FORMAT_FP16, 2'd0, 32, 32, 40'h00_2100_0000, 16'd8192, first);
    write_pixel(pixel_of_quad(8'd0, 2'd1), 4'hF, 2'd1, random_samples(3));
    wait_commands();
    wait_writes();
    if (write_cycle_back(1) != resolves[first].accept_cycle || write_cycle_back(0) != resolves[first].accept_cycle + 1) begin
      fail("O2 writes not placed in the command's cycle and the next");
    end
    wait_resolve(first, 3000);

    // O4: write to quad 0, command one cycle later
    note("ordering O4: write to quad 0, command in the next cycle");
    command_after_writes = 1;
    write_pixel(pixel_of_quad(8'd0, 2'd2), 4'hF, 2'd1, random_samples(3));
    issue(FILTER_BOX, FORMAT_FP16, 2'd1, 32, 32, 40'h00_2101_0000, 16'd8192, first);
    wait_commands();
    if (resolves[first].accept_cycle != write_cycle_back(0) + 1) begin
      fail("O4 command not accepted in the cycle after the write");
    end
    wait_resolve(first, 3000);

    // O1: burst into partition 0, then two commands in consecutive cycles
    note("ordering O1: eight writes into partition 0, then two commands");
    for (int q = 0; q < 8; q++) begin
      write_pixel(pixel_of_quad(8'(q), 2'd0), 4'hF, 2'd2, random_samples(3));
    end
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd2, 32, 32, 40'h00_2102_0000, 16'd4096, first);
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd3, 32, 32, 40'h00_2103_0000, 16'd4096, second);
    wait_commands();
    command_after_writes = 0;
    if (resolves[first].accept_cycle != write_cycle_back(0) + 1
        || resolves[second].accept_cycle != resolves[first].accept_cycle + 1) begin
      fail("O1 commands not accepted in the two cycles after the writes");
    end
    wait_resolve(second, 5000);

    // O3: next-epoch writes to the quads just requested
    note("ordering O3: writes into partition 0 at the quads just requested");
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h00_2104_0000, 16'd4096, first);
    wait_commands();
    start = resolves[first].accept_cycle;
    while (cycle - start < 280) begin
      if (write_queue.size() < 2) begin
        quad = int'(cycle - start) - 5 + $urandom_range(4) - 2;
        if (quad < 0) quad = 0;
        if (quad > 255) quad = 255;
        write_pixel(pixel_of_quad(8'(quad), 2'd0), 4'($urandom_range(15, 1)), 2'd1, random_samples(3));
      end
      @(posedge clk);
    end
    wait_writes();
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd1, 32, 32, 40'h00_2105_0000, 16'd4096, second);
    wait_resolve(second, 5000);

    // O6 and O7: one pixel written back to back, whole and by sample
    note("ordering O6 and O7: back-to-back writes to one pixel");
    write_pixel(10'd100, 4'hF, 2'd2, random_samples(3));
    write_pixel(10'd100, 4'hF, 2'd2, random_samples(3));
    for (int s = 0; s < 4; s++) begin
      write_pixel(10'd102, 4'(1 << s), 2'd2, random_samples(3));
    end
    wait_writes();

    // O9 and O5: a held head with a stream into its partition behind it, in the first
    // and the last partition
    for (int bank = 0; bank < 4; bank += 3) begin
      note($sformatf("ordering O9 and O5: sixteen writes behind a held write in partition %0d", bank));
      issue(FILTER_BOX, FORMAT_RGBA8, 2'd2, 32, 32, 40'h00_2106_0000 + 40'(bank) * 40'h1_0000, 16'd4096, first);
      wait_commands();
      write_pixel(pixel_of_quad(8'd250, 2'(bank)), 4'hF, 2'd3, random_samples(3));
      for (int q = 0; q < 16; q++) begin
        write_pixel(pixel_of_quad(8'(20 + q), 2'(bank)), 4'hF, 2'd3, random_samples(3));
      end
      wait_writes();
      issue(FILTER_BOX, FORMAT_RGBA8, 2'd3, 32, 32, 40'h00_2107_0000 + 40'(bank) * 40'h1_0000, 16'd4096, second);
      wait_resolve(second, 5000);
    end

    // O8: a debug read is not starved by a write stream to its partition
    note("ordering O8: debug read during writes at one per cycle to its partition");
    for (int i = 0; i < 700; i++) begin
      quad = 16 + i % 240;
      write_pixel(pixel_of_quad(8'(quad), 2'd0), 4'hF, 2'd0, random_samples(3));
    end
    clocks(40);
    debug_read_check(pixel_of_quad(8'd5, 2'd0), 2);
    if (write_queue.size() == 0) begin
      fail("O8 debug read finished only after the write stream");
    end
    wait_writes();
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h00_2108_0000, 16'd4096, index);
    wait_resolve(index, 3000);
  endtask

  task automatic program_weights_random();
    for (int s = 0; s < 4; s++) begin
      write_programmed_weight(s, 16'($urandom_range(24576) - 8192));
    end
  endtask

  task automatic test_formats();
    int index;
    int last;

    power_up(20);
    write_gap_percent = 20;
    fill_tile(2'd0, 25);
    write_gap_percent = 0;
    note("programming the per-sample weights");
    program_weights_random();
    axi_pressure(60, 70, 6);

    // Ignored low bits are set in base and pitch.
    note("partial tiles, odd pitches and every format under back-pressure");
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 17, 9, 40'h01_2000_00B5, 16'(128 * 37 + 17), index);
    issue(FILTER_PROGRAMMED, FORMAT_SRGB8, 2'd0, 32, 32, 40'h01_3000_0000, 16'(128 * 37), index);
    issue(FILTER_BOX, FORMAT_RGB10A2, 2'd0, 32, 5, 40'h01_4000_0F80, 16'(128 * 3), index);
    issue(FILTER_PROGRAMMED, FORMAT_FP16, 2'd0, 7, 32, 40'h01_5000_01C0, 16'(256 * 3 + 64), index);
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 1, 1, 40'h01_6000_0000, 16'd128, index);
    issue(FILTER_PROGRAMMED, FORMAT_RGB10A2, 2'd0, 31, 31, 40'h01_7000_0000, 16'(128 * 45), last);
    wait_resolve(last, 12000);

    srgb_sweep();
  endtask

  // Every FP16 code from 0 to just below 1.0 passes the sRGB encoder once, as R, G or B of
  // one pixel in five box tiles. The four samples of a pixel are equal, so the box result is
  // the code itself and every entry of every table segment is compared with the model.
  task automatic srgb_sweep();
    int index;
    int code;
    logic [63:0] pixel;

    note("sRGB over all 15360 codes below 1.0, five box tiles");
    for (int tile = 0; tile < 5; tile++) begin

      // fill the tile with the next 3072 codes
      for (int p = 0; p < TILE_PIXELS; p++) begin
        code = 3 * (TILE_PIXELS * tile + p);
        pixel = {16'(code), 16'(code + 2), 16'(code + 1), 16'(code)};
        write_pixel(10'(p), 4'hF, 2'd0, {4{pixel}});
      end
      wait_writes();

      // resolve it to sRGB
      issue(FILTER_BOX, FORMAT_SRGB8, 2'd0, 32, 32, 40'h01_8000_0000 + 40'(tile) * 40'h1_0000, 16'd4096, index);
      wait_resolve(index, 3000);
    end
  endtask

  task automatic test_fp16();
    int index;

    power_up(20);
    fill_tile(2'd0, 10);
    axi_pressure(70, 60, 5);
    note("full FP16 tile under back-pressure");
    issue(FILTER_BOX, FORMAT_FP16, 2'd0, 32, 32, 40'h02_0000_0000, 16'd8192, index);
    wait_resolve(index, 5000);
  endtask

  task automatic test_custom();
    int first;
    int second;
    int third;
    int index;
    longint cycles;
    logic [15:0] value;
    bit cmd_ready_dropped;

    power_up(20);
    fill_tile(2'd0, 3);
    check_weight_registers();

    // Weights near 1/16 keep most results inside [0, 1].
    note("programming the custom weights");
    for (int i = 0; i < 64; i++) begin
      write_custom_weight(i, 16'($urandom_range(2560) - 512));
    end
    ring_expect(REG_WEIGHT_C + 16'd7, {16'h0, custom_weights[16*7 +: 16]}, "custom weight 7");
    ring_expect(REG_WEIGHT_C + 16'd63, {16'h0, custom_weights[16*63 +: 16]}, "custom weight 63");

    note("custom RGBA8 tile");
    issue(FILTER_CUSTOM, FORMAT_RGBA8, 2'd0, 32, 32, 40'h03_0000_0000, 16'd4096, first);
    wait_resolve(first, 3000);
    cycles = resolves[first].last_w_cycle - resolves[first].accept_cycle;
    $display("FIGURE custom_tile_cycles %0d", cycles);

    // weight write during a resolve, which keeps the old weights
    note("weight write during a custom resolve");
    issue(FILTER_CUSTOM, FORMAT_SRGB8, 2'd0, 32, 32, 40'h03_0001_0000, 16'd4096, second);
    wait_commands();
    clocks(50);
    cmd_ready_dropped = 0;
    fork
      write_custom_weight(5, 16'h3000);
      begin
        clocks(200);
        cmd_ready_dropped = (cmd_ready === 1'b0) && !resolves[second].finished;
      end
    join
    if (!cmd_ready_dropped) begin
      fail("cmd_ready stayed high while a weight write waited");
    end
    if (resolves[second].last_w_cycle < 0) begin
      fail("weight write answered before the resolve wrote anything");
    end
    wait_resolve(second, 3000);

    note("custom tile with the new weight");
    issue(FILTER_CUSTOM, FORMAT_RGBA8, 2'd0, 32, 32, 40'h03_0002_0000, 16'd4096, third);
    wait_resolve(third, 3000);

    // Two resolves are accepted, a weight write waits and a third command is offered.
    note("weight write behind two accepted resolves, third command held");
    program_weights_random();
    issue(FILTER_PROGRAMMED, FORMAT_RGBA8, 2'd0, 32, 32, 40'h03_0003_0000, 16'd4096, index);
    issue(FILTER_PROGRAMMED, FORMAT_RGBA8, 2'd0, 32, 32, 40'h03_0004_0000, 16'd4096, index);
    wait_commands();
    value = 16'h2A00;
    fork
      write_programmed_weight(0, value);
      begin
        clocks(10);
        issue(FILTER_PROGRAMMED, FORMAT_RGBA8, 2'd0, 32, 32, 40'h03_0005_0000, 16'd4096, index);
      end
    join
    wait_resolve(index, 3000);
    if (programmed_weights[15:0] !== value) begin
      fail("programmed weight model not updated");
    end
    check_weight_registers();

    // Resolve to FP16, where the NaN of infinities of both signs differs from an infinity.
    note("custom FP16 tile with special values");
    fill_tile(2'd1, 20);
    write_tree_infinities();
    issue(FILTER_CUSTOM, FORMAT_FP16, 2'd1, 32, 32, 40'h03_0006_0000, 16'd8192, index);
    wait_resolve(index, 4000);
  endtask

  // Read back every weight register against the model.
  task automatic check_weight_registers();
    logic [15:0] address;
    logic [15:0] expected;
    logic [31:0] data;

    for (int i = 0; i < 68; i++) begin
      address = (i < 4) ? REG_WEIGHT_P + 16'(i) : REG_WEIGHT_C + 16'(i - 4);
      expected = (i < 4) ? programmed_weights[16*i +: 16] : custom_weights[16*(i-4) +: 16];
      ring_read(address, data);
      if (data !== {16'h0, expected}) begin
        fail($sformatf("weight register %h reads %h, expected %h", address, data, expected));
      end
    end
    note("all 68 weight registers read back");
  endtask

  // Put +Inf in one partition's pixel and -Inf in another's, for every ordered pair of
  // partitions, so that the adder tree adds infinities of both signs in every pass.
  task automatic write_tree_infinities();
    int positive;
    int negative;
    logic [255:0] samples;

    for (int b = 0; b < 4; b++) begin
      for (int d = 0; d < 4; d++) begin
        write_custom_weight(16 * d + 4 * b, 16'h0800);
      end
    end
    for (int q = 0; q < 12; q++) begin
      positive = q % 4;
      negative = (positive + 1 + q / 4) % 4;
      for (int b = 0; b < 4; b++) begin
        samples = random_samples(0);
        if (b == positive) samples[63:0] = {4{FP16_POSITIVE_INF}};
        if (b == negative) samples[63:0] = {4{FP16_NEGATIVE_INF}};
        write_pixel(pixel_of_quad(8'(q), 2'(b)), 4'hF, 2'd1, samples);
      end
    end
    wait_writes();
  endtask

  task automatic test_reset_core();
    int first;
    int second;
    int third;
    int fourth;
    bit answered;
    logic [1:0] status;
    logic [31:0] data;
    int writes_before;

    lr_enable = 1;
    power_up(20);
    fill_tile(2'd0, 3);
    clocks(20);
    axi_pressure(80, 50, 4);

    // core reset in mid-burst with a register write in flight
    note("core reset during a burst and a register write");
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h04_0000_0000, 16'd4096, first);
    wait_streaming(first, 3);
    fork
      begin
        ring_access(1'b1, REG_DEBUG_SELECT, 32'h2AB, 400, answered, status, data);
        if (!answered || (status != STATUS_OK && status != STATUS_IN_RESET)) begin
          fail($sformatf("register write cut by the core reset answered %0d, status %0d", answered, status));
        end
        note($sformatf("register write cut by the core reset answered with status %0d", status));
      end
      begin
        wait (ring_taken_event);
        clocks(3);
        wait_mid_burst();
        fork
          core_reset_pulse(12);
          offer_in_reset(second);
        join
      end
    join
    wait_ready(3000);
    check_first_cycle(second);
    ring_expect(REG_DEBUG_SELECT, 32'h0, "select after the core reset");
    wait_resolve(second, 3000);

    // core reset during a debug read, long enough for a ring access inside it
    note("core reset during a debug read");
    ring_write(REG_DEBUG_SELECT, {20'h0, 2'd2, 10'd77});
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h04_0001_0000, 16'd4096, third);
    wait_streaming(third, 1);
    fork
      begin
        ring_access(1'b0, REG_DEBUG_DATA_LO, 32'h0, 400, answered, status, data);
        if (!answered) begin
          fail("debug read cut by the core reset got no answer");
        end
        if (status == STATUS_OK && data !== tile_memory[77][128 +: 32]) begin
          fail($sformatf("debug read cut by the core reset returned %h", data));
        end
        note($sformatf("debug read cut by the core reset answered with status %0d", status));

        // an access during the reset is answered in reset
        if (!rst_n) begin
          ring_access(1'b0, REG_STATUS, 32'h0, 400, answered, status, data);
          if (status != STATUS_IN_RESET) begin
            fail($sformatf("access during the core reset answered with status %0d", status));
          end
          note("access during the core reset answered in reset");
        end
      end
      begin
        wait (ring_taken_event);
        clocks(4);
        fork
          core_reset_pulse(200);
          offer_in_reset(fourth);
        join
      end
    join
    wait_ready(3000);
    check_first_cycle(fourth);
    writes_before = write_total - 1;

    // ring access as soon as the core is out of reset
    ring_expect(REG_RESOLVE_COUNT, 32'h0, "resolves after the core reset");
    wait_resolve(fourth, 3000);
    ring_expect(REG_RESOLVE_COUNT, 32'(resolve_count_model), "resolves after one more tile");
    ring_expect(REG_WRITE_COUNT, 32'(write_total - writes_before), "writes since the core reset");
    debug_read_check(10'd77, 2);

    core_reset_sweep();

    // A core reset while rows beyond the height are skipped still waits for the held responses.
    note("core reset while skipping rows, with two responses held back");
    for (int p = 0; p < 64; p++) begin
      write_pixel(10'(p), 4'hF, 2'd1, random_samples(3));
    end
    wait_writes();
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 2, 40'h04_2000_0000, 16'd4096, first);
    wait_commands();
    b_hold = 1;
    while (w_burst < burst_resolve.size()) begin
      @(posedge clk);
    end
    clocks(20);
    fork
      core_reset_pulse(6);
      begin
        clocks(100);
        b_hold = 0;
      end
    join
    wait_ready(3000);

    // The core reset lasts until the ring side has seen it, so it outlasts a stopped ring clock.
    // Let the ring side see the end of the last reset first, whose echo would otherwise stay up.
    note("core reset while the ring clock is stopped");
    ring_clocks(8);
    ring_clock_stopped = 1;
    core_reset_pulse(8);
    clocks(300);
    if (!core_reset_open) begin
      fail("the core left reset while the ring clock was stopped");
    end
    ring_clock_stopped = 0;
    wait_ready(3000);
    clocks(20);
    print_lr_figure();
  endtask

  // Core reset at every phase of a register write and of a debug read
  task automatic core_reset_sweep();
    bit answered;
    logic [1:0] status;
    logic [31:0] data;
    int driven;
    int served;
    int cut;
    bit write;

    note("core reset at each phase of a ring access");
    served = 0;
    cut = 0;
    for (int delay = 0; delay < 64; delay += 3) begin
      write = (delay % 2 == 0);
      if (!write) begin
        ring_write(REG_DEBUG_SELECT, {20'h0, 2'(delay), 10'(delay * 13)});
      end
      driven = ring_requests_driven;
      fork
        begin
          ring_access(write, write ? REG_DEBUG_SELECT : REG_DEBUG_DATA_LO, 32'(delay), 400, answered, status, data);
          if (!answered || (status != STATUS_OK && status != STATUS_IN_RESET)) begin
            fail($sformatf("access cut by a core reset after %0d cycles answered %0d, status %0d", delay, answered,
                           status));
          end
          if (!write && status == STATUS_OK && data !== tile_memory[delay * 13][64 * (delay % 4) +: 32]) begin
            fail($sformatf("debug read cut by a core reset after %0d cycles returned %h", delay, data));
          end
          if (status == STATUS_OK) served++;
          else cut++;
        end
        begin
          wait (ring_requests_driven != driven);
          clocks(delay);
          core_reset_pulse(6);
        end
      join
      wait_ready(3000);
      ring_expect(REG_DEBUG_SELECT, 32'h0, $sformatf("select after a core reset at cycle %0d", delay));
    end
    note($sformatf("%0d accesses served and %0d answered in reset", served, cut));
    if (served == 0 || cut == 0) begin
      fail("the reset sweep did not reach both outcomes");
    end
  endtask

  // Ring reset at every phase of a register write and of a debug read
  task automatic ring_reset_sweep();
    bit answered;
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] select;
    logic [31:0] value;
    int driven;
    int served;
    int cut;
    bit write;

    note("ring reset at each phase of a ring access");
    served = 0;
    cut = 0;
    select = {20'h0, 2'd1, 10'd300};
    ring_write(REG_DEBUG_SELECT, select);
    for (int delay = 0; delay < 16; delay++) begin
      write = (delay % 2 == 0);
      value = {20'h0, 2'(delay), 10'(delay * 29)};
      driven = ring_requests_driven;
      fork
        begin
          ring_access(write, write ? REG_DEBUG_SELECT : REG_DEBUG_DATA_LO, value, 12, answered, status, data);
          if (answered && status != STATUS_OK) begin
            fail($sformatf("access across a ring reset answered with status %0d", status));
          end
          if (answered && !write && data !== tile_memory[select[9:0]][64 * select[11:10] +: 32]) begin
            fail($sformatf("debug read across a ring reset returned %h", data));
          end
          if (answered) served++;
          else cut++;
          if (answered && write) select = value;
        end
        begin
          wait (ring_requests_driven != driven);
          ring_clocks(delay / 2);
          ring_reset_pulse(4);
        end
      join

      // A cut write may have been made or not.
      if (write && !answered) begin
        ring_read(REG_DEBUG_SELECT, data);
        if (data !== select && data !== value) begin
          fail($sformatf("select reads %h after a cut write of %h", data, value));
        end
        select = data;
      end

      // The next access is a weight write, which must be made.
      write_programmed_weight(delay % 4, 16'(delay * 311));
      ring_expect(REG_WEIGHT_P + 16'(delay % 4), 32'(16'(delay * 311)), "weight after a ring reset");
      debug_read_check(select[9:0], int'(select[11:10]));
      select = {20'h0, select[11:0]};
    end
    note($sformatf("%0d accesses served and %0d cut by the ring reset", served, cut));
    if (served == 0 || cut == 0) begin
      fail("the ring reset sweep did not reach both outcomes");
    end
  endtask

  // Wait until the resolve has sent the given number of bursts' beats.
  task automatic wait_streaming(input int index, input int bursts);
    longint start;

    start = cycle;
    while (!(index < resolve_total && resolves[index].first_w_cycle >= 0 && w_burst >= bursts)) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("resolve %0d did not start writing", index));
      end
    end
  endtask

  task automatic wait_mid_burst();
    while (!(w_beat >= 2 && w_beat <= 5)) begin
      @(posedge clk);
    end
  endtask

  // Offer a write and a command through the reset, once the reset has acted.
  task automatic offer_in_reset(output int index);
    while (reset_low_edges < 2 || !core_reset_open) begin
      @(posedge clk);
    end
    write_pixel(10'd5, 4'hF, 2'd1, random_samples(3));
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h04_1000_0000 + 40'(resolves_issued) * 40'h1_0000,
          16'd4096, index);
  endtask

  // Both transfers are taken in the first cycle that the ports are ready.
  task automatic check_first_cycle(input int index);
    wait_commands();
    if (resolves[index].accept_cycle != core_ready_cycle || last_write_cycle != core_ready_cycle) begin
      fail($sformatf("command at %0d and write at %0d, ports ready at %0d", resolves[index].accept_cycle,
                     last_write_cycle, core_ready_cycle));
    end
    note("command and write accepted in the first cycle after the reset");
  endtask

  task automatic test_reset_ring();
    int first;
    int second;
    bit answered;
    logic [1:0] status;
    logic [31:0] data;
    logic [15:0] old_weight;
    longint start;

    power_up(20);
    fill_tile(2'd0, 3);
    program_weights_random();
    old_weight = programmed_weights[31:16];

    // ring reset while a weight write waits behind a resolve
    note("ring reset during a waiting weight write");
    issue(FILTER_PROGRAMMED, FORMAT_FP16, 2'd0, 32, 32, 40'h05_0000_0000, 16'd8192, first);
    wait_commands();
    fork
      begin
        ring_access(1'b1, REG_WEIGHT_P + 16'd1, 32'h0000_1357, 30, answered, status, data);
        if (answered) begin
          fail($sformatf("weight write answered with status %0d across the ring reset", status));
        end
      end
      begin
        wait (ring_taken_event);
        ring_clocks(6);
        if (cmd_ready !== 1'b0) begin
          fail("cmd_ready high while a weight write waits");
        end
        ring_reset_pulse(5);
      end
    join

    // The dropped write releases cmd_ready while one resolve is active.
    fork
      first_access_read(0, REG_WEIGHT_P + 16'd1, {16'h0, old_weight}, "dropped weight write");
      begin
        start = cycle;
        while (cmd_ready !== 1'b1) begin
          @(posedge clk);
          if (cycle - start > 200) begin
            fail("cmd_ready not released after the ring reset dropped the weight write");
          end
        end
        if (resolves[first].finished) begin
          fail("resolve ended before the release could be checked");
        end
        note($sformatf("cmd_ready released %0d cycles after the ring reset ended", cycle - start));
      end
    join
    write_programmed_weight(1, 16'h1357);
    ring_expect(REG_WEIGHT_P + 16'd1, 32'h0000_1357, "repeated weight write");
    wait_resolve(first, 3000);

    // ring reset during a debug read, then a weight write that must be made
    note("ring reset during a debug read");
    ring_write(REG_DEBUG_SELECT, {20'h0, 2'd1, 10'd300});
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h05_0001_0000, 16'd4096, second);
    wait_commands();
    fork
      begin
        ring_access(1'b0, REG_DEBUG_DATA_LO, 32'h0, 30, answered, status, data);
        if (answered && status == STATUS_OK && data !== tile_memory[300][64 +: 32]) begin
          fail($sformatf("debug read across the ring reset returned %h", data));
        end
      end
      begin
        wait (ring_taken_event);
        ring_clocks(1);
        ring_reset_pulse(4);
      end
    join
    first_access_write(1, REG_DEBUG_SELECT, {20'h0, 2'd3, 10'd301});
    write_programmed_weight(2, 16'h0ACE);
    ring_expect(REG_WEIGHT_P + 16'd2, 32'h0000_0ACE, "weight write after the ring reset");
    debug_read_check(10'd301, 3);
    wait_resolve(second, 3000);

    ring_reset_sweep();

    // idle ring resets, first access two and three cycles after
    note("idle ring resets");
    ring_write(REG_DEBUG_SELECT, {20'h0, 2'd3, 10'd301});
    ring_reset_pulse(4);
    first_access_read(2, REG_DEBUG_SELECT, {20'h0, 2'd3, 10'd301}, "select after an idle ring reset");
    ring_reset_pulse(4);
    first_access_read(3, REG_DEBUG_SELECT, {20'h0, 2'd3, 10'd301}, "select after an idle ring reset");
  endtask

  // Repeat one access from the given cycle after the ring reset until it is served.
  task automatic first_access_read(input int delay, input logic [15:0] address, input logic [31:0] expected,
                                   input string what);
    bit answered;
    logic [1:0] status;
    logic [31:0] data;
    int in_reset;

    ring_clocks(delay);
    in_reset = 0;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(1'b0, address, 32'h0, 400, answered, status, data);
      if (!answered) begin
        fail($sformatf("%s: no answer", what));
      end
      if (status == STATUS_OK) begin
        if (data !== expected) begin
          fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
        end
        note($sformatf("%s: read %h after %0d answers in reset", what, data, in_reset));
        return;
      end
      if (status != STATUS_IN_RESET) begin
        fail($sformatf("%s: status %0d", what, status));
      end
      in_reset++;
    end
    fail($sformatf("%s: still in reset", what));
  endtask

  task automatic first_access_write(input int delay, input logic [15:0] address, input logic [31:0] value);
    bit answered;
    logic [1:0] status;
    logic [31:0] data;

    ring_clocks(delay);
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(1'b1, address, value, 400, answered, status, data);
      if (!answered) begin
        fail("write after the ring reset got no answer");
      end
      if (status == STATUS_OK) begin
        note($sformatf("write of %h served after the ring reset", address));
        return;
      end
      if (status != STATUS_IN_RESET) begin
        fail($sformatf("write after the ring reset answered %0d", status));
      end
    end
    fail("write after the ring reset never served");
  endtask

  task automatic test_ring();
    int first;
    int second;
    bit answered;
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] out_header;
    logic [31:0] out_data;
    logic [31:0] header;
    logic [15:0] bad_addresses [7] = '{16'h007, 16'h00F, 16'h014, 16'h03F, 16'h080, 16'h1FF, 16'hFFFF};

    power_up(20);
    fill_tile(2'd0, 3);

    // idle registers
    ring_expect(REG_STATUS, 32'h0, "idle status");
    ring_expect(REG_ERROR, 32'h0, "no error");
    ring_expect(REG_WRITE_COUNT, 32'd1024, "sample writes");
    ring_expect(REG_RESOLVE_COUNT, 32'h0, "no resolve");

    // bad addresses are answered in place
    foreach (bad_addresses[i]) begin
      ring_access(i % 2 == 1, bad_addresses[i], 32'h1234, 400, answered, status, data);
      if (status != STATUS_BAD_ADDRESS || !ring_in_place) begin
        fail($sformatf("access to %h answered with status %0d", bad_addresses[i], status));
      end
    end
    note("bad addresses answered in place");

    // read-only, unused bits and weights
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_expect(REG_STATUS, 32'h0, "status after a write");
    ring_write(REG_DEBUG_SELECT, 32'hFFFF_FFFF);
    ring_expect(REG_DEBUG_SELECT, 32'h0000_0FFF, "select with unused bits");
    write_custom_weight(63, 16'hABCD);
    ring_expect(REG_WEIGHT_C + 16'd63, 32'h0000_ABCD, "custom weight 63");

    // slots for other nodes are forwarded
    header = ring_header(1'b1, 1'b0, 1'b1, 4'd3, 2'd0, 7'h21, 16'h0004);
    ring_slot(header, 32'hCAFE_F00D, out_header, out_data);
    if (out_header !== ring_header(1'b1, 1'b0, 1'b1, 4'd2, 2'd0, 7'h21, 16'h0004) || out_data !== 32'hCAFE_F00D) begin
      fail($sformatf("request for another node left as %h %h", out_header, out_data));
    end
    header = ring_header(1'b1, 1'b1, 1'b0, 4'd0, 2'd0, 7'h55, 16'h0010);
    ring_slot(header, 32'h0BAD_BEEF, out_header, out_data);
    if (out_header !== header || out_data !== 32'h0BAD_BEEF) begin
      fail($sformatf("response of another node left as %h %h", out_header, out_data));
    end
    note("slots of other nodes forwarded");

    // two resolves, an AXI error response in the first
    slverr_burst = 2;
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h06_0000_0000, 16'd4096, first);
    issue(FILTER_BOX, FORMAT_SRGB8, 2'd1, 32, 32, 40'h06_0001_0000, 16'd4096, second);
    wait_commands();
    ring_expect(REG_STATUS, 32'h3, "one resolve active and one queued");

    // late subpass write
    write_pixel(10'd9, 4'hF, 2'd1, random_samples(3));
    wait_writes();

    // debug reads during a resolve
    debug_read_check(10'd600, 3);
    debug_read_check(10'd1023, 0);

    // second access while the first, a waiting weight write, is outstanding
    note("second access while a weight write waits");
    pending_programmed_weights = programmed_weights;
    pending_custom_weights = custom_weights;
    pending_programmed_weights[47:32] = 16'h0C00;
    weight_in_flight = 1;
    weight_issue_cycle = cycle;
    header = ring_header(1'b1, 1'b0, 1'b1, 4'd0, 2'd0, 7'h60, REG_WEIGHT_P + 16'd2);
    ring_slot(header, 32'h0000_0C00, out_header, out_data);
    if (out_header[HEADER_FULL] !== 1'b0) begin
      fail($sformatf("weight write not taken: %h", out_header));
    end
    ring_outstanding = 1;
    ring_outstanding_tag = 7'h60;
    header = ring_header(1'b1, 1'b0, 1'b0, 4'd0, 2'd0, 7'h61, REG_STATUS);
    ring_slot(header, 32'h0, out_header, out_data);
    if (out_header !== ring_header(1'b1, 1'b1, 1'b0, 4'd0, STATUS_BUSY, 7'h61, REG_STATUS)) begin
      fail($sformatf("second access answered %h, expected busy", out_header));
    end
    note("second access answered busy");
    for (int slot = 0; slot < 400 && ring_outstanding; slot++) begin
      ring_empty_slot(out_header, out_data);
      if (out_header[HEADER_FULL]) begin
        if (out_header !== ring_header(1'b1, 1'b1, 1'b1, 4'd0, STATUS_OK, 7'h60, REG_WEIGHT_P + 16'd2)) begin
          fail($sformatf("weight write answered %h", out_header));
        end
        ring_outstanding = 0;
      end
    end
    if (ring_outstanding) begin
      fail("waiting weight write never answered");
    end
    programmed_weights = pending_programmed_weights;
    weight_in_flight = 0;
    if (!resolves[first].finished && resolves[first].last_w_cycle < 0) begin
      fail("weight write answered before the first resolve wrote anything");
    end

    wait_resolve(first, 3000);
    wait_resolve(second, 3000);
    if (slverr_sent != 1) begin
      fail("no error response was sent");
    end

    // error flags and counters
    ring_expect(REG_ERROR, 32'h3, "AXI error and late subpass write");
    ring_write(REG_ERROR, 32'h1);
    ring_expect(REG_ERROR, 32'h2, "after clearing bit 0");
    ring_write(REG_ERROR, 32'h2);
    ring_expect(REG_ERROR, 32'h0, "after clearing bit 1");
    ring_expect(REG_RESOLVE_COUNT, 32'(resolve_count_model), "resolves complete");
    ring_expect(REG_WRITE_COUNT, 32'd1025, "sample writes");
    ring_expect(REG_WEIGHT_P + 16'd2, 32'h0000_0C00, "weight written behind the resolves");

    // A resolve counts once its last response has arrived.
    note("resolve count while the last responses of a tile are held back");
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd2, 32, 32, 40'h06_0002_0000, 16'd4096, first);
    wait_commands();
    while (resolves[first].responses < resolves[first].bursts - 2) begin
      @(posedge clk);
    end
    b_hold = 1;
    while (w_burst < burst_resolve.size()) begin
      @(posedge clk);
    end
    ring_expect(REG_RESOLVE_COUNT, 32'(resolve_count_model), "resolve count with responses held");
    b_hold = 0;
    wait_resolve(first, 3000);
    ring_expect(REG_RESOLVE_COUNT, 32'(resolve_count_model), "resolve count after the responses");
  endtask

  task automatic test_load_return();
    lr_enable = 1;
    power_up(20);
    note("load-return traffic through a core reset");
    clocks(200);
    core_reset_pulse(30);
    wait_ready(3000);
    clocks(100);
    note("load-return traffic through a ring reset");
    ring_reset_pulse(6);
    lr_percent = 100;
    clocks(100);
    lr_percent = 50;
    core_reset_pulse(8);
    clocks(20);
    wait_ready(3000);
    clocks(20);
    print_lr_figure();
  endtask

  task automatic test_power_on();
    int first;
    int second;
    int third;

    lr_enable = 1;
    power_up($urandom_range(40, 4));
    fill_tile(2'd0, 3);
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h07_0000_0000, 16'd4096, first);
    wait_resolve(first, 3000);

    // power-on reset in mid-tile, with L2 reset alongside
    note("power-on reset during a tile");
    axi_pressure(70, 60, 4);
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h07_0001_0000, 16'd4096, second);
    wait_streaming(second, 2);
    wait_mid_burst();
    @(posedge clk);
    #(clk_drive_ns);
    por_n = 1'b0;
    rst_n = 1'b0;
    clocks($urandom_range(12, 5));
    #(clk_drive_ns);
    por_n = 1'b1;
    rst_n = 1'b1;
    wait_ready(3000);

    // tile memory is kept
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h07_0002_0000, 16'd4096, third);
    wait_resolve(third, 3000);
    print_lr_figure();
  endtask

  // Reserved filter code

  // Compare the write data of a reserved-filter tile with a box tile of the same memory.
  task automatic compare_tiles(input int reserved, input int box);
    int beats;

    if (!resolves[reserved].finished || !resolves[box].finished || resolves[reserved].abandoned
        || resolves[box].abandoned) begin
      fail($sformatf("resolves %0d and %0d are not both complete", reserved, box));
    end
    if (resolves[reserved].command.format != resolves[box].command.format
        || resolves[reserved].command.width != resolves[box].command.width
        || resolves[reserved].bursts != resolves[box].bursts) begin
      fail($sformatf("resolves %0d and %0d differ in format or size", reserved, box));
    end
    beats = resolves[box].bursts * BURST_BEATS;
    for (int i = 0; i < beats; i++) begin
      if (tile_strobes[reserved][i] !== tile_strobes[box][i]
          || !masked_equal(tile_beats[box][i], tile_beats[reserved][i], tile_strobes[box][i])) begin
        fail($sformatf("beat %0d of reserved-filter resolve %0d is %h strobe %h, box resolve %0d %h strobe %h", i,
                       reserved, tile_beats[reserved][i], tile_strobes[reserved][i], box, tile_beats[box][i],
                       tile_strobes[box][i]));
      end
    end
    note($sformatf("reserved-filter resolve %0d equals box resolve %0d in all %0d beats", reserved, box, beats));
  endtask

  // Poll STATUS until no resolve is active or queued.
  task automatic wait_status_idle();
    logic [31:0] data;

    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_read(REG_STATUS, data);
      if (data === 32'h0) begin
        return;
      end
    end
    fail($sformatf("STATUS still reads %h", data));
  endtask

  task automatic test_reserved_filter();
    int box_tile;
    int reserved_tile;
    int index;
    int first;
    int second;

    // Lock the ring clock to eight clk cycles for the serve-cycle sweep.
    ring_lock_half = 4;
    ring_period_ns = 8.0 * clk_period_ns;
    power_up(20);
    fill_tile(2'd0, 10);
    note("programming the per-sample weights");
    program_weights_random();
    ring_expect(REG_ERROR, 32'h0, "no error after power-on");

    // box, then reserved, on one memory
    note("box and reserved-filter FP16 tiles of one tile memory");
    issue(FILTER_BOX, FORMAT_FP16, 2'd0, 32, 32, 40'h08_0000_0000, 16'd8192, box_tile);
    wait_resolve(box_tile, 3000);
    ring_expect(REG_ERROR, 32'h0, "box tile");
    issue(FILTER_RESERVED, FORMAT_FP16, 2'd0, 32, 32, 40'h08_0001_0000, 16'd8192, reserved_tile);
    wait_resolve(reserved_tile, 3000);
    compare_tiles(reserved_tile, box_tile);
    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "reserved-filter tile");

    // write-1-to-clear of bit 2
    note("write-1-to-clear of the reserved-filter bit");
    ring_write(REG_ERROR, ERROR_AXI_RESPONSE | ERROR_LATE_SUBPASS);
    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "after writing 1 to bits 0 and 1");
    ring_write(REG_ERROR, 32'hFFFF_FFF8);
    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "after writing 1 to the unused bits");
    ring_write(REG_ERROR, 32'h0);
    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "after writing 0");
    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");
    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2 again");

    // The bit is set when the command is accepted into the queue, not when it starts.
    note("reserved-filter tile queued behind a programmed tile");
    wait_status_idle();
    issue(FILTER_PROGRAMMED, FORMAT_RGB10A2, 2'd0, 32, 32, 40'h08_0004_0000, 16'd4096, index);
    issue(FILTER_RESERVED, FORMAT_RGB10A2, 2'd0, 32, 32, 40'h08_0005_0000, 16'd4096, reserved_tile);
    wait_commands();
    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "reserved-filter command queued");
    ring_expect(REG_STATUS, 32'h3, "programmed tile active and reserved-filter tile queued");
    wait_resolve(reserved_tile, 5000);
    issue(FILTER_BOX, FORMAT_RGB10A2, 2'd0, 32, 32, 40'h08_0006_0000, 16'd4096, box_tile);
    wait_resolve(box_tile, 3000);
    compare_tiles(reserved_tile, box_tile);
    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");

    // A command held at the port sets nothing until it is accepted.
    note("reserved-filter command held behind a box and a custom tile");
    wait_status_idle();
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h08_0007_0000, 16'd4096, first);
    issue(FILTER_CUSTOM, FORMAT_RGBA8, 2'd0, 32, 32, 40'h08_0008_0000, 16'd4096, second);
    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 32, 40'h08_0009_0000, 16'd4096, reserved_tile);
    while (resolve_total <= second) begin
      @(posedge clk);
    end
    ring_expect(REG_ERROR, 32'h0, "reserved-filter command held at the port");
    if (resolve_total > reserved_tile) begin
      fail("the held command was accepted before ERROR was read");
    end
    wait_resolve(reserved_tile, 5000);
    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "held reserved-filter command accepted");
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h08_000A_0000, 16'd4096, box_tile);
    wait_resolve(box_tile, 3000);
    compare_tiles(reserved_tile, box_tile);

    // reserved active with box queued, partial sRGB with ignored low bits set
    note("reserved-filter and box sRGB partial tiles back to back");
    issue(FILTER_RESERVED, FORMAT_SRGB8, 2'd0, 17, 9, 40'h08_000B_00B5, 16'(128 * 37 + 17), reserved_tile);
    issue(FILTER_BOX, FORMAT_SRGB8, 2'd0, 17, 9, 40'h08_000C_0000, 16'(128 * 37), box_tile);
    wait_resolve(box_tile, 5000);
    compare_tiles(reserved_tile, box_tile);
    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");

    // bits 0 and 1 from box tiles alone
    note("AXI error and late subpass write with box tiles only");
    slverr_burst = b_count + 3;
    issue(FILTER_BOX, FORMAT_RGBA8, 2'd1, 32, 32, 40'h08_000D_0000, 16'd4096, first);
    issue(FILTER_BOX, FORMAT_SRGB8, 2'd2, 32, 32, 40'h08_000E_0000, 16'd4096, second);
    wait_commands();
    write_pixel(10'd9, 4'hF, 2'd1, random_samples(3));
    wait_writes();
    wait_resolve(second, 5000);
    if (slverr_sent != 1) begin
      fail("no error response was sent");
    end
    slverr_burst = -1;
    ring_expect(REG_ERROR, ERROR_AXI_RESPONSE | ERROR_LATE_SUBPASS, "AXI error and late subpass write");

    // each bit cleared alone with all three set
    note("reserved filter with both other error bits set");
    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 4, 40'h08_000F_0000, 16'd4096, index);
    wait_resolve(index, 3000);
    ring_expect(REG_ERROR, 32'h7, "all three error bits");
    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
    ring_expect(REG_ERROR, 32'h3, "after clearing bit 2 alone");
    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 4, 40'h08_0010_0000, 16'd4096, index);
    wait_resolve(index, 3000);
    ring_expect(REG_ERROR, 32'h7, "bit 2 set again");
    ring_write(REG_ERROR, ERROR_AXI_RESPONSE);
    ring_expect(REG_ERROR, 32'h6, "after clearing bit 0");
    ring_write(REG_ERROR, ERROR_LATE_SUBPASS);
    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "after clearing bit 1");
    ring_write(REG_ERROR, 32'h7);
    ring_expect(REG_ERROR, 32'h0, "after clearing all bits");

    set_clear_sweep();
  endtask

  // Trial from a clear bit 2: a reserved-filter command accepted offset cycles after a ring
  // edge, and a read or a clear of ERROR in the slot that starts at the next ring edge. The
  // result is bit 2 as the read returned it, or as it reads after the clear.
  task automatic error_trial(input bit write, input int offset, output bit seen);
    longint start;
    int index;
    int accepted;
    bit answered;
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] after;
    string what;

    // start from an idle unit and a clear bit
    wait_status_idle();
    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
    ring_read(REG_ERROR, data);
    if (data !== 32'h0) begin
      fail($sformatf("ERROR reads %h before the trial", data));
    end

    // command and access against one ring edge
    @(posedge ring_clk);
    start = cycle;
    fork
      begin
        ring_access(write, REG_ERROR, write ? ERROR_RESERVED_FILTER : 32'h0, 400, answered, status, data);
        if (!answered || status != STATUS_OK) begin
          fail($sformatf("timed access of ERROR answered %0d, status %0d", answered, status));
        end
      end
      begin
        while (cycle < start + longint'(offset) - 2) begin
          @(negedge clk);
        end
        issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 1, 40'h09_0000_0000 + 40'(resolves_issued) * 40'h1000,
              16'd4096, index);
        wait_commands();
      end
    join
    accepted = int'(resolves[index].accept_cycle - start);
    if (accepted != offset) begin
      fail($sformatf("command accepted %0d cycles after the ring edge, intended %0d", accepted, offset));
    end

    // read back after a clear, and after a read that missed the set
    ring_read(REG_ERROR, after);
    if (write) begin
      data = after;
    end else if (after !== ERROR_RESERVED_FILTER) begin
      fail($sformatf("ERROR reads %h after the trial read, expected %h", after, ERROR_RESERVED_FILTER));
    end
    if (data !== 32'h0 && data !== ERROR_RESERVED_FILTER) begin
      fail($sformatf("ERROR reads %h in the trial", data));
    end
    seen = data[2];
    if (write) begin
      what = "clear";
    end else begin
      what = "read";
    end
    note($sformatf("%s of ERROR after a ring edge, command at +%0d: bit 2 %0d", what, offset, seen));
    wait_resolve(index, 3000);
  endtask

  // Find the serve cycle with reads, then clear in that cycle with the command around it.
  task automatic set_clear_sweep();
    int low;
    int high;
    int middle;
    int serve;
    bit seen;

    note("serve cycle of an ERROR read against reserved-filter commands");
    low = 2;
    high = 160;
    error_trial(1'b0, low, seen);
    if (!seen) begin
      fail($sformatf("a read missed a command accepted at +%0d, before its slot started", low));
    end
    error_trial(1'b0, high, seen);
    if (seen) begin
      fail($sformatf("a read saw a command accepted %0d cycles after its ring edge", high));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      error_trial(1'b0, middle, seen);
      if (seen) begin
        low = middle;
      end else begin
        high = middle;
      end
    end

    // The first offset whose read misses the set is the serve cycle itself.
    serve = high;
    note($sformatf("serve cycle %0d cycles after the ring edge", serve));

    note("reads and clears of bit 2 around the serve cycle");
    for (int offset = serve - 2; offset <= serve + 2; offset++) begin
      error_trial(1'b0, offset, seen);
      if (seen != (offset < serve)) begin
        fail($sformatf("read with the command at +%0d saw bit 2 %0d, so the serve cycle moved", offset, seen));
      end
      error_trial(1'b1, offset, seen);
      if (seen != (offset >= serve)) begin
        fail($sformatf("clear served at +%0d with the command accepted at +%0d leaves bit 2 %0d, expected %0d",
                       serve, offset, seen, offset >= serve));
      end
    end
    note("a set in the serve cycle of a clear wins");
  endtask

  task automatic power_on_pulse(input int cycles);
    @(posedge clk);
    #(clk_drive_ns);
    por_n = 1'b0;
    clocks(cycles);
    #(clk_drive_ns);
    por_n = 1'b1;
  endtask

  // Offer a reserved-filter command and a write through the reset, once the reset has acted.
  // The write puts back the samples that the pixel holds, so the memory stays that of the
  // box tile before the reset.
  task automatic offer_reserved_in_reset(input logic [1:0] format, output int index);
    while (reset_low_edges < 2 || !core_reset_open) begin
      @(posedge clk);
    end
    if ($isunknown(tile_memory[5])) begin
      fail("pixel 5 unknown to the model at the reset");
    end
    write_pixel(10'd5, 4'hF, 2'd1, tile_memory[5]);
    issue(FILTER_RESERVED, format, 2'd0, 32, 32, 40'h0A_1000_0000 + 40'(resolves_issued) * 40'h1_0000,
          (format == FORMAT_FP16) ? 16'd8192 : 16'd4096, index);
  endtask

  // Two reserved-filter tiles, the first streaming, and next-epoch writes with its subpass
  task automatic reserved_traffic(input logic [39:0] base);
    int first;
    int second;

    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 32, base, 16'd4096, first);
    issue(FILTER_RESERVED, FORMAT_FP16, 2'd1, 32, 32, base + 40'h1_0000, 16'd8192, second);
    wait_commands();
    for (int i = 0; i < 400; i++) begin
      write_pixel(10'((37 * i) % TILE_PIXELS), 4'($urandom_range(15, 1)), 2'd0, random_samples(3));
    end
    wait_streaming(first, 2);
    ring_expect(REG_ERROR, ERROR_LATE_SUBPASS | ERROR_RESERVED_FILTER, "reserved filter and late subpass write");
    wait_mid_burst();
    if (write_queue.size() == 0) begin
      fail("no sample write left in flight");
    end
  endtask

  task automatic test_reserved_reset();
    int box_tile;
    int index;

    power_up(20);
    fill_tile(2'd0, 3);
    program_weights_random();
    axi_pressure(80, 60, 4);

    // core reset in mid-traffic
    note("core reset during reserved-filter tiles and sample writes");
    reserved_traffic(40'h0A_0000_0000);
    core_reset_pulse(12);
    wait_ready(3000);
    ring_expect(REG_ERROR, 32'h0, "after the core reset");
    wait_writes();

    // reserved filter in the first cycle after a core reset
    note("reserved-filter command in the first cycle after a core reset");
    fill_tile(2'd1, 3);
    issue(FILTER_BOX, FORMAT_FP16, 2'd0, 32, 32, 40'h0A_0002_0000, 16'd8192, box_tile);
    wait_resolve(box_tile, 3000);
    fork
      core_reset_pulse(8);
      offer_reserved_in_reset(FORMAT_FP16, index);
    join
    wait_ready(3000);
    check_first_cycle(index);
    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "reserved filter in the first cycle after the core reset");
    wait_resolve(index, 3000);
    compare_tiles(index, box_tile);

    // power-on reset alone in mid-traffic
    note("power-on reset alone during reserved-filter tiles and sample writes");
    reserved_traffic(40'h0A_0003_0000);
    power_on_pulse(10);
    wait_ready(3000);
    ring_expect(REG_ERROR, 32'h0, "after the power-on reset");
    wait_writes();

    // reserved filter in the first cycle after a power-on reset
    note("reserved-filter command in the first cycle after a power-on reset");
    fill_tile(2'd2, 3);
    issue(FILTER_BOX, FORMAT_SRGB8, 2'd0, 32, 32, 40'h0A_0005_0000, 16'd4096, box_tile);
    wait_resolve(box_tile, 3000);
    fork
      power_on_pulse(8);
      offer_reserved_in_reset(FORMAT_SRGB8, index);
    join
    wait_ready(3000);
    check_first_cycle(index);
    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "reserved filter in the first cycle after the power-on reset");
    wait_resolve(index, 3000);
    compare_tiles(index, box_tile);

    // ring reset alone, with the bit set before it
    note("ring reset during a reserved-filter tile");
    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");
    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 32, 40'h0A_0006_0000, 16'd4096, index);
    wait_streaming(index, 1);
    ring_reset_pulse(4);
    first_access_read(0, REG_ERROR, ERROR_RESERVED_FILTER, "reserved-filter bit after a ring reset");
    wait_resolve(index, 3000);

    // reserved command accepted while the ring side is in reset
    note("reserved-filter command during a ring reset");
    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");
    fork
      ring_reset_pulse(6);
      begin
        ring_clocks(2);
        issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 32, 40'h0A_0007_0000, 16'd4096, index);
        wait_commands();
        if (ring_rst_n !== 1'b0) begin
          fail("command not accepted while the ring side was in reset");
        end
      end
    join
    first_access_read(0, REG_ERROR, ERROR_RESERVED_FILTER, "reserved filter during a ring reset");
    wait_resolve(index, 3000);
  endtask

  // Watchdog

  initial begin
    #(60000.0);
    fail("watchdog: the run did not finish");
  end

  // Test selection

  bit selected = 0;

  initial begin
    for (int p = 0; p < TILE_PIXELS; p++) begin
      write_epoch_index[p] = 0;
      tile_memory[p] = 'x;
    end
    lr_valid_history[0] = 1'b0;
    lr_valid_history[1] = 1'b0;
    note($sformatf("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns));

    case (test_name)
      "workload", "hazard", "formats", "fp16", "custom", "reset_core", "reset_ring", "ring", "load_return",
      "power_on", "reserved_filter", "reserved_reset": selected = 1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  task automatic finish_run();
    clocks(20);
    $display("BENCH PASS");
    $finish;
  endtask

  // Give every run a process of its own, so that the simulator compiles each one as a
  // separate routine rather than one very large one.
  initial begin wait (selected); if (test_name == "workload") begin test_workload(); finish_run(); end end
  initial begin wait (selected); if (test_name == "hazard") begin test_hazard(); finish_run(); end end
  initial begin wait (selected); if (test_name == "formats") begin test_formats(); finish_run(); end end
  initial begin wait (selected); if (test_name == "fp16") begin test_fp16(); finish_run(); end end
  initial begin wait (selected); if (test_name == "custom") begin test_custom(); finish_run(); end end
  initial begin wait (selected); if (test_name == "reset_core") begin test_reset_core(); finish_run(); end end
  initial begin wait (selected); if (test_name == "reset_ring") begin test_reset_ring(); finish_run(); end end
  initial begin wait (selected); if (test_name == "ring") begin test_ring(); finish_run(); end end
  initial begin wait (selected); if (test_name == "load_return") begin test_load_return(); finish_run(); end end
  initial begin wait (selected); if (test_name == "power_on") begin test_power_on(); finish_run(); end end
  initial begin wait (selected); if (test_name == "reserved_filter") begin test_reserved_filter(); finish_run(); end end
  initial begin wait (selected); if (test_name == "reserved_reset") begin test_reserved_reset(); finish_run(); end end

endmodule
