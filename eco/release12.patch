diff -ruN a/rtl/rslv_command.sv b/rtl/rslv_command.sv
--- a/rtl/rslv_command.sv
+++ b/rtl/rslv_command.sv
@@ -16,6 +16,7 @@
   input  logic [15:0] cmd_pitch,
   output logic        cmd_ready_reg,
   output logic        cmd_accept,
+  output logic        reserved_filter,
 
   // scoreboard state
   input  logic        active,
@@ -81,6 +82,7 @@
   logic [1:0] pop_pointer [4];
 
   assign cmd_accept = cmd_valid && cmd_ready;
+  assign reserved_filter = cmd_accept && cmd_filter == rslv_pkg::FILTER_RESERVED;
 
   assign incoming.subpass = cmd_subpass;
   assign incoming.filter = cmd_filter;
diff -ruN a/rtl/rslv_pkg.sv b/rtl/rslv_pkg.sv
--- a/rtl/rslv_pkg.sv
+++ b/rtl/rslv_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [1:0] FILTER_BOX = 2'd0;
   localparam logic [1:0] FILTER_PROGRAMMED = 2'd1;
   localparam logic [1:0] FILTER_CUSTOM = 2'd2;
+  localparam logic [1:0] FILTER_RESERVED = 2'd3;
 
   // output formats
   localparam logic [1:0] FORMAT_RGBA8 = 2'd0;
diff -ruN a/rtl/rslv_registers.sv b/rtl/rslv_registers.sv
--- a/rtl/rslv_registers.sv
+++ b/rtl/rslv_registers.sv
@@ -34,6 +34,7 @@
   // events
   input  logic         response_error,
   input  logic         late_write,
+  input  logic         reserved_filter,
   input  logic         write_accepted,
   input  logic         tile_done
 );
@@ -64,7 +65,7 @@
   logic         weight_address;
   logic         programmed_address;
   logic         weight_write;
-  logic [1:0]   error;
+  logic [2:0]   error;
   logic [31:0]  resolve_count;
   logic [31:0]  write_count;
   logic [11:0]  debug_select;
@@ -169,7 +170,7 @@
   always_comb begin
     case (copy_address)
       ADDRESS_STATUS: read_value = {29'd0, weight_pending, queued, active};
-      ADDRESS_ERROR: read_value = {30'd0, error};
+      ADDRESS_ERROR: read_value = {29'd0, error};
       ADDRESS_RESOLVE_COUNT: read_value = resolve_count;
       ADDRESS_WRITE_COUNT: read_value = write_count;
       ADDRESS_DEBUG_SELECT: read_value = {20'd0, debug_select};
@@ -209,7 +210,7 @@
     if (reset) begin
       error <= '0;
     end else begin
-      for (int i = 0; i < 2; i++) begin
+      for (int i = 0; i < 3; i++) begin
         if (state == SERVE && copy_write && copy_address == ADDRESS_ERROR && copy_data[i]) begin
           error[i] <= 1'b0;
         end
@@ -220,6 +221,9 @@
       if (late_write) begin
         error[1] <= 1'b1;
       end
+      if (reserved_filter) begin
+        error[2] <= 1'b1;
+      end
     end
   end
 
diff -ruN a/rtl/rslv_top.sv b/rtl/rslv_top.sv
--- a/rtl/rslv_top.sv
+++ b/rtl/rslv_top.sv
@@ -76,6 +76,7 @@
 
   // command and scoreboard
   logic         cmd_accept;
+  logic         reserved_filter;
   logic         sb_active;
   logic [1:0]   sb_epoch;
   logic [8:0]   sb_boundary;
@@ -226,6 +227,7 @@
     .cmd_pitch            (cmd_pitch),
     .cmd_ready_reg        (cmd_ready_reg),
     .cmd_accept           (cmd_accept),
+    .reserved_filter      (reserved_filter),
     .active               (sb_active),
     .active_epoch         (sb_epoch),
     .queued               (sb_queued),
@@ -560,6 +562,7 @@
     .dbg_rsp_data     (dbg_rsp_data),
     .response_error   (response_error),
     .late_write       (late_write),
+    .reserved_filter  (reserved_filter),
     .write_accepted   (write_accepted),
     .tile_done        (tile_done)
   );
diff -ruN a/tb/rslv_top_tb.sv b/tb/rslv_top_tb.sv
--- a/tb/rslv_top_tb.sv
+++ b/tb/rslv_top_tb.sv
@@ -6,8 +6,11 @@
 
   import rslv_model_pkg::*;
 
-  localparam int MAX_RESOLVES = 32;
+  localparam int MAX_RESOLVES = 64;
   localparam int LR_HISTORY = 4096;
+  localparam int TILE_BEATS = 512;
+
+  // filter code 3, resolved as the box filter
 
   // ring header fields
   localparam int HEADER_FULL = 31;
@@ -29,6 +32,11 @@
   localparam logic [15:0] REG_WEIGHT_P = 16'h010;
   localparam logic [15:0] REG_WEIGHT_C = 16'h040;
 
+  // ERROR bits
+  localparam logic [31:0] ERROR_AXI_RESPONSE = 32'h1;
+  localparam logic [31:0] ERROR_LATE_SUBPASS = 32'h2;
+  localparam logic [31:0] ERROR_RESERVED_FILTER = 32'h4;
+
   // clocks and resets
   logic         clk = 1'b0;
   logic         ring_clk = 1'b0;
@@ -122,13 +130,22 @@
     clk = 1'b0;
   end
 
-  // A stopped ring clock finishes its high phase and stays low.
+  // A stopped ring clock finishes its high phase and stays low. A locked ring clock
+  // toggles every ring_lock_half clk cycles, three eighths into the clk period, which keeps
+  // its edges clear of both clk edges and of the drive point. A ring access then reaches
+  // the core in the same clk cycle every time.
   bit ring_clock_stopped = 0;
+  int ring_lock_half = 0;
 
   initial begin
     #(ring_phase_ns);
     forever begin
-      #(ring_period_ns / 2.0);
+      if (ring_lock_half > 0) begin
+        repeat (ring_lock_half) @(posedge clk);
+        #(clk_period_ns * 0.375);
+      end else begin
+        #(ring_period_ns / 2.0);
+      end
       if (!ring_clock_stopped || ring_clk) begin
         ring_clk = ~ring_clk;
       end
@@ -178,6 +195,8 @@
 
   logic [255:0] tile_memory [TILE_PIXELS];
   logic [63:0]  expected_pixels [MAX_RESOLVES][TILE_PIXELS];
+  logic [127:0] tile_beats [MAX_RESOLVES][TILE_BEATS];
+  logic [15:0]  tile_strobes [MAX_RESOLVES][TILE_BEATS];
   logic [63:0]  programmed_weights = '0;
   logic [1023:0] custom_weights = '0;
 
@@ -452,7 +471,7 @@
       resolves[resolve_total].responses = 0;
       resolves[resolve_total].abandoned = 0;
       resolves[resolve_total].finished = 0;
-      resolve_tile(resolve_total, command_queue[0].filter);
+      resolve_tile(resolve_total, (command_queue[0].filter == FILTER_RESERVED) ? FILTER_BOX : command_queue[0].filter);
       for (int k = 0; k < resolves[resolve_total].bursts; k++) begin
         burst_resolve.push_back(resolve_total);
         burst_number.push_back(k);
@@ -582,6 +601,8 @@
           report_beat_mismatch(n, k, expected_data, expected_strobe);
         end
       end
+      tile_beats[n][BURST_BEATS * k + w_beat] = m_axi_wdata;
+      tile_strobes[n][BURST_BEATS * k + w_beat] = m_axi_wstrb;
       if (resolves[n].first_w_cycle < 0) begin
         resolves[n].first_w_cycle = cycle;
         if (resolves_started < n + 1) begin
@@ -2304,6 +2325,403 @@
     print_lr_figure();
   endtask
 
+  // Reserved filter code
+
+  // Compare the write data of a reserved-filter tile with a box tile of the same memory.
+  task automatic compare_tiles(input int reserved, input int box);
+    int beats;
+
+    if (!resolves[reserved].finished || !resolves[box].finished || resolves[reserved].abandoned
+        || resolves[box].abandoned) begin
+      fail($sformatf("resolves %0d and %0d are not both complete", reserved, box));
+    end
+    if (resolves[reserved].command.format != resolves[box].command.format
+        || resolves[reserved].command.width != resolves[box].command.width
+        || resolves[reserved].bursts != resolves[box].bursts) begin
+      fail($sformatf("resolves %0d and %0d differ in format or size", reserved, box));
+    end
+    beats = resolves[box].bursts * BURST_BEATS;
+    for (int i = 0; i < beats; i++) begin
+      if (tile_strobes[reserved][i] !== tile_strobes[box][i]
+          || !masked_equal(tile_beats[box][i], tile_beats[reserved][i], tile_strobes[box][i])) begin
+        fail($sformatf("beat %0d of reserved-filter resolve %0d is %h strobe %h, box resolve %0d %h strobe %h", i,
+                       reserved, tile_beats[reserved][i], tile_strobes[reserved][i], box, tile_beats[box][i],
+                       tile_strobes[box][i]));
+      end
+    end
+    note($sformatf("reserved-filter resolve %0d equals box resolve %0d in all %0d beats", reserved, box, beats));
+  endtask
+
+  // Poll STATUS until no resolve is active or queued.
+  task automatic wait_status_idle();
+    logic [31:0] data;
+
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      ring_read(REG_STATUS, data);
+      if (data === 32'h0) begin
+        return;
+      end
+    end
+    fail($sformatf("STATUS still reads %h", data));
+  endtask
+
+  task automatic test_reserved_filter();
+    int box_tile;
+    int reserved_tile;
+    int index;
+    int first;
+    int second;
+
+    // Lock the ring clock to eight clk cycles for the serve-cycle sweep.
+    ring_lock_half = 4;
+    ring_period_ns = 8.0 * clk_period_ns;
+    power_up(20);
+    fill_tile(2'd0, 10);
+    note("programming the per-sample weights");
+    program_weights_random();
+    ring_expect(REG_ERROR, 32'h0, "no error after power-on");
+
+    // box, then reserved, on one memory
+    note("box and reserved-filter FP16 tiles of one tile memory");
+    issue(FILTER_BOX, FORMAT_FP16, 2'd0, 32, 32, 40'h08_0000_0000, 16'd8192, box_tile);
+    wait_resolve(box_tile, 3000);
+    ring_expect(REG_ERROR, 32'h0, "box tile");
+    issue(FILTER_RESERVED, FORMAT_FP16, 2'd0, 32, 32, 40'h08_0001_0000, 16'd8192, reserved_tile);
+    wait_resolve(reserved_tile, 3000);
+    compare_tiles(reserved_tile, box_tile);
+    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "reserved-filter tile");
+
+    // write-1-to-clear of bit 2
+    note("write-1-to-clear of the reserved-filter bit");
+    ring_write(REG_ERROR, ERROR_AXI_RESPONSE | ERROR_LATE_SUBPASS);
+    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "after writing 1 to bits 0 and 1");
+    ring_write(REG_ERROR, 32'hFFFF_FFF8);
+    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "after writing 1 to the unused bits");
+    ring_write(REG_ERROR, 32'h0);
+    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "after writing 0");
+    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
+    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");
+    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
+    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2 again");
+
+    // The bit is set when the command is accepted into the queue, not when it starts.
+    note("reserved-filter tile queued behind a programmed tile");
+    wait_status_idle();
+    issue(FILTER_PROGRAMMED, FORMAT_RGB10A2, 2'd0, 32, 32, 40'h08_0004_0000, 16'd4096, index);
+    issue(FILTER_RESERVED, FORMAT_RGB10A2, 2'd0, 32, 32, 40'h08_0005_0000, 16'd4096, reserved_tile);
+    wait_commands();
+    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "reserved-filter command queued");
+    ring_expect(REG_STATUS, 32'h3, "programmed tile active and reserved-filter tile queued");
+    wait_resolve(reserved_tile, 5000);
+    issue(FILTER_BOX, FORMAT_RGB10A2, 2'd0, 32, 32, 40'h08_0006_0000, 16'd4096, box_tile);
+    wait_resolve(box_tile, 3000);
+    compare_tiles(reserved_tile, box_tile);
+    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
+    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");
+
+    // A command held at the port sets nothing until it is accepted.
+    note("reserved-filter command held behind a box and a custom tile");
+    wait_status_idle();
+    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h08_0007_0000, 16'd4096, first);
+    issue(FILTER_CUSTOM, FORMAT_RGBA8, 2'd0, 32, 32, 40'h08_0008_0000, 16'd4096, second);
+    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 32, 40'h08_0009_0000, 16'd4096, reserved_tile);
+    while (resolve_total <= second) begin
+      @(posedge clk);
+    end
+    ring_expect(REG_ERROR, 32'h0, "reserved-filter command held at the port");
+    if (resolve_total > reserved_tile) begin
+      fail("the held command was accepted before ERROR was read");
+    end
+    wait_resolve(reserved_tile, 5000);
+    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "held reserved-filter command accepted");
+    issue(FILTER_BOX, FORMAT_RGBA8, 2'd0, 32, 32, 40'h08_000A_0000, 16'd4096, box_tile);
+    wait_resolve(box_tile, 3000);
+    compare_tiles(reserved_tile, box_tile);
+
+    // reserved active with box queued, partial sRGB with ignored low bits set
+    note("reserved-filter and box sRGB partial tiles back to back");
+    issue(FILTER_RESERVED, FORMAT_SRGB8, 2'd0, 17, 9, 40'h08_000B_00B5, 16'(128 * 37 + 17), reserved_tile);
+    issue(FILTER_BOX, FORMAT_SRGB8, 2'd0, 17, 9, 40'h08_000C_0000, 16'(128 * 37), box_tile);
+    wait_resolve(box_tile, 5000);
+    compare_tiles(reserved_tile, box_tile);
+    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
+    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");
+
+    // bits 0 and 1 from box tiles alone
+    note("AXI error and late subpass write with box tiles only");
+    slverr_burst = b_count + 3;
+    issue(FILTER_BOX, FORMAT_RGBA8, 2'd1, 32, 32, 40'h08_000D_0000, 16'd4096, first);
+    issue(FILTER_BOX, FORMAT_SRGB8, 2'd2, 32, 32, 40'h08_000E_0000, 16'd4096, second);
+    wait_commands();
+    write_pixel(10'd9, 4'hF, 2'd1, random_samples(3));
+    wait_writes();
+    wait_resolve(second, 5000);
+    if (slverr_sent != 1) begin
+      fail("no error response was sent");
+    end
+    slverr_burst = -1;
+    ring_expect(REG_ERROR, ERROR_AXI_RESPONSE | ERROR_LATE_SUBPASS, "AXI error and late subpass write");
+
+    // each bit cleared alone with all three set
+    note("reserved filter with both other error bits set");
+    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 4, 40'h08_000F_0000, 16'd4096, index);
+    wait_resolve(index, 3000);
+    ring_expect(REG_ERROR, 32'h7, "all three error bits");
+    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
+    ring_expect(REG_ERROR, 32'h3, "after clearing bit 2 alone");
+    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 4, 40'h08_0010_0000, 16'd4096, index);
+    wait_resolve(index, 3000);
+    ring_expect(REG_ERROR, 32'h7, "bit 2 set again");
+    ring_write(REG_ERROR, ERROR_AXI_RESPONSE);
+    ring_expect(REG_ERROR, 32'h6, "after clearing bit 0");
+    ring_write(REG_ERROR, ERROR_LATE_SUBPASS);
+    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "after clearing bit 1");
+    ring_write(REG_ERROR, 32'h7);
+    ring_expect(REG_ERROR, 32'h0, "after clearing all bits");
+
+    set_clear_sweep();
+  endtask
+
+  // Trial from a clear bit 2: a reserved-filter command accepted offset cycles after a ring
+  // edge, and a read or a clear of ERROR in the slot that starts at the next ring edge. The
+  // result is bit 2 as the read returned it, or as it reads after the clear.
+  task automatic error_trial(input bit write, input int offset, output bit seen);
+    longint start;
+    int index;
+    int accepted;
+    bit answered;
+    logic [1:0] status;
+    logic [31:0] data;
+    logic [31:0] after;
+    string what;
+
+    // start from an idle unit and a clear bit
+    wait_status_idle();
+    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
+    ring_read(REG_ERROR, data);
+    if (data !== 32'h0) begin
+      fail($sformatf("ERROR reads %h before the trial", data));
+    end
+
+    // command and access against one ring edge
+    @(posedge ring_clk);
+    start = cycle;
+    fork
+      begin
+        ring_access(write, REG_ERROR, write ? ERROR_RESERVED_FILTER : 32'h0, 400, answered, status, data);
+        if (!answered || status != STATUS_OK) begin
+          fail($sformatf("timed access of ERROR answered %0d, status %0d", answered, status));
+        end
+      end
+      begin
+        while (cycle < start + longint'(offset) - 2) begin
+          @(negedge clk);
+        end
+        issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 1, 40'h09_0000_0000 + 40'(resolves_issued) * 40'h1000,
+              16'd4096, index);
+        wait_commands();
+      end
+    join
+    accepted = int'(resolves[index].accept_cycle - start);
+    if (accepted != offset) begin
+      fail($sformatf("command accepted %0d cycles after the ring edge, intended %0d", accepted, offset));
+    end
+
+    // read back after a clear, and after a read that missed the set
+    ring_read(REG_ERROR, after);
+    if (write) begin
+      data = after;
+    end else if (after !== ERROR_RESERVED_FILTER) begin
+      fail($sformatf("ERROR reads %h after the trial read, expected %h", after, ERROR_RESERVED_FILTER));
+    end
+    if (data !== 32'h0 && data !== ERROR_RESERVED_FILTER) begin
+      fail($sformatf("ERROR reads %h in the trial", data));
+    end
+    seen = data[2];
+    if (write) begin
+      what = "clear";
+    end else begin
+      what = "read";
+    end
+    note($sformatf("%s of ERROR after a ring edge, command at +%0d: bit 2 %0d", what, offset, seen));
+    wait_resolve(index, 3000);
+  endtask
+
+  // Find the serve cycle with reads, then clear in that cycle with the command around it.
+  task automatic set_clear_sweep();
+    int low;
+    int high;
+    int middle;
+    int serve;
+    bit seen;
+
+    note("serve cycle of an ERROR read against reserved-filter commands");
+    low = 2;
+    high = 160;
+    error_trial(1'b0, low, seen);
+    if (!seen) begin
+      fail($sformatf("a read missed a command accepted at +%0d, before its slot started", low));
+    end
+    error_trial(1'b0, high, seen);
+    if (seen) begin
+      fail($sformatf("a read saw a command accepted %0d cycles after its ring edge", high));
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      error_trial(1'b0, middle, seen);
+      if (seen) begin
+        low = middle;
+      end else begin
+        high = middle;
+      end
+    end
+
+    // The first offset whose read misses the set is the serve cycle itself.
+    serve = high;
+    note($sformatf("serve cycle %0d cycles after the ring edge", serve));
+
+    note("reads and clears of bit 2 around the serve cycle");
+    for (int offset = serve - 2; offset <= serve + 2; offset++) begin
+      error_trial(1'b0, offset, seen);
+      if (seen != (offset < serve)) begin
+        fail($sformatf("read with the command at +%0d saw bit 2 %0d, so the serve cycle moved", offset, seen));
+      end
+      error_trial(1'b1, offset, seen);
+      if (seen != (offset >= serve)) begin
+        fail($sformatf("clear served at +%0d with the command accepted at +%0d leaves bit 2 %0d, expected %0d",
+                       serve, offset, seen, offset >= serve));
+      end
+    end
+    note("a set in the serve cycle of a clear wins");
+  endtask
+
+  task automatic power_on_pulse(input int cycles);
+    @(posedge clk);
+    #(clk_drive_ns);
+    por_n = 1'b0;
+    clocks(cycles);
+    #(clk_drive_ns);
+    por_n = 1'b1;
+  endtask
+
+  // Offer a reserved-filter command and a write through the reset, once the reset has acted.
+  // The write puts back the samples that the pixel holds, so the memory stays that of the
+  // box tile before the reset.
+  task automatic offer_reserved_in_reset(input logic [1:0] format, output int index);
+    while (reset_low_edges < 2 || !core_reset_open) begin
+      @(posedge clk);
+    end
+    if ($isunknown(tile_memory[5])) begin
+      fail("pixel 5 unknown to the model at the reset");
+    end
+    write_pixel(10'd5, 4'hF, 2'd1, tile_memory[5]);
+    issue(FILTER_RESERVED, format, 2'd0, 32, 32, 40'h0A_1000_0000 + 40'(resolves_issued) * 40'h1_0000,
+          (format == FORMAT_FP16) ? 16'd8192 : 16'd4096, index);
+  endtask
+
+  // Two reserved-filter tiles, the first streaming, and next-epoch writes with its subpass
+  task automatic reserved_traffic(input logic [39:0] base);
+    int first;
+    int second;
+
+    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 32, base, 16'd4096, first);
+    issue(FILTER_RESERVED, FORMAT_FP16, 2'd1, 32, 32, base + 40'h1_0000, 16'd8192, second);
+    wait_commands();
+    for (int i = 0; i < 400; i++) begin
+      write_pixel(10'((37 * i) % TILE_PIXELS), 4'($urandom_range(15, 1)), 2'd0, random_samples(3));
+    end
+    wait_streaming(first, 2);
+    ring_expect(REG_ERROR, ERROR_LATE_SUBPASS | ERROR_RESERVED_FILTER, "reserved filter and late subpass write");
+    wait_mid_burst();
+    if (write_queue.size() == 0) begin
+      fail("no sample write left in flight");
+    end
+  endtask
+
+  task automatic test_reserved_reset();
+    int box_tile;
+    int index;
+
+    power_up(20);
+    fill_tile(2'd0, 3);
+    program_weights_random();
+    axi_pressure(80, 60, 4);
+
+    // core reset in mid-traffic
+    note("core reset during reserved-filter tiles and sample writes");
+    reserved_traffic(40'h0A_0000_0000);
+    core_reset_pulse(12);
+    wait_ready(3000);
+    ring_expect(REG_ERROR, 32'h0, "after the core reset");
+    wait_writes();
+
+    // reserved filter in the first cycle after a core reset
+    note("reserved-filter command in the first cycle after a core reset");
+    fill_tile(2'd1, 3);
+    issue(FILTER_BOX, FORMAT_FP16, 2'd0, 32, 32, 40'h0A_0002_0000, 16'd8192, box_tile);
+    wait_resolve(box_tile, 3000);
+    fork
+      core_reset_pulse(8);
+      offer_reserved_in_reset(FORMAT_FP16, index);
+    join
+    wait_ready(3000);
+    check_first_cycle(index);
+    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "reserved filter in the first cycle after the core reset");
+    wait_resolve(index, 3000);
+    compare_tiles(index, box_tile);
+
+    // power-on reset alone in mid-traffic
+    note("power-on reset alone during reserved-filter tiles and sample writes");
+    reserved_traffic(40'h0A_0003_0000);
+    power_on_pulse(10);
+    wait_ready(3000);
+    ring_expect(REG_ERROR, 32'h0, "after the power-on reset");
+    wait_writes();
+
+    // reserved filter in the first cycle after a power-on reset
+    note("reserved-filter command in the first cycle after a power-on reset");
+    fill_tile(2'd2, 3);
+    issue(FILTER_BOX, FORMAT_SRGB8, 2'd0, 32, 32, 40'h0A_0005_0000, 16'd4096, box_tile);
+    wait_resolve(box_tile, 3000);
+    fork
+      power_on_pulse(8);
+      offer_reserved_in_reset(FORMAT_SRGB8, index);
+    join
+    wait_ready(3000);
+    check_first_cycle(index);
+    ring_expect(REG_ERROR, ERROR_RESERVED_FILTER, "reserved filter in the first cycle after the power-on reset");
+    wait_resolve(index, 3000);
+    compare_tiles(index, box_tile);
+
+    // ring reset alone, with the bit set before it
+    note("ring reset during a reserved-filter tile");
+    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
+    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");
+    issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 32, 40'h0A_0006_0000, 16'd4096, index);
+    wait_streaming(index, 1);
+    ring_reset_pulse(4);
+    first_access_read(0, REG_ERROR, ERROR_RESERVED_FILTER, "reserved-filter bit after a ring reset");
+    wait_resolve(index, 3000);
+
+    // reserved command accepted while the ring side is in reset
+    note("reserved-filter command during a ring reset");
+    ring_write(REG_ERROR, ERROR_RESERVED_FILTER);
+    ring_expect(REG_ERROR, 32'h0, "after clearing bit 2");
+    fork
+      ring_reset_pulse(6);
+      begin
+        ring_clocks(2);
+        issue(FILTER_RESERVED, FORMAT_RGBA8, 2'd0, 32, 32, 40'h0A_0007_0000, 16'd4096, index);
+        wait_commands();
+        if (ring_rst_n !== 1'b0) begin
+          fail("command not accepted while the ring side was in reset");
+        end
+      end
+    join
+    first_access_read(0, REG_ERROR, ERROR_RESERVED_FILTER, "reserved filter during a ring reset");
+    wait_resolve(index, 3000);
+  endtask
+
   // Watchdog
 
   initial begin
@@ -2326,7 +2744,7 @@
 
     case (test_name)
       "workload", "hazard", "formats", "fp16", "custom", "reset_core", "reset_ring", "ring", "load_return",
-      "power_on": selected = 1;
+      "power_on", "reserved_filter", "reserved_reset": selected = 1;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   end
@@ -2349,5 +2767,7 @@
   initial begin wait (selected); if (test_name == "ring") begin test_ring(); finish_run(); end end
   initial begin wait (selected); if (test_name == "load_return") begin test_load_return(); finish_run(); end end
   initial begin wait (selected); if (test_name == "power_on") begin test_power_on(); finish_run(); end end
+  initial begin wait (selected); if (test_name == "reserved_filter") begin test_reserved_filter(); finish_run(); end end
+  initial begin wait (selected); if (test_name == "reserved_reset") begin test_reserved_reset(); finish_run(); end end
 
 endmodule
diff -ruN a/tb/xcheck/rslv_top_xcheck.sv b/tb/xcheck/rslv_top_xcheck.sv
--- a/tb/xcheck/rslv_top_xcheck.sv
+++ b/tb/xcheck/rslv_top_xcheck.sv
@@ -7,6 +7,9 @@
   localparam int CHECKS = 9;
   localparam int RING_RESET_CYCLES = 6;
   localparam int RUN_CYCLES = 700;
+  localparam int RESET_PULSE_CYCLES = 8;
+  localparam int RESET_END_CYCLES = 2000;
+  localparam int REGISTER_CHECKS = 3;
 
   logic         clk = 1'b0;
   logic         ring_clk = 1'b0;
@@ -110,6 +113,11 @@
   string names[CHECKS] = '{"sw_ready", "cmd_ready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready",
                            "ring_out_valid", "lr_out_valid", "scan_out"};
   localparam logic [CHECKS-1:0] RING_OUTPUTS = 9'b001000000;
+
+  // In a netlist each scan output is the last flop of its chain, which has no
+  // reset, so scan_out is judged in the RTL alone
+  localparam logic [CHECKS-1:0] NETLIST_UNJUDGED = 9'b100000000;
+  bit netlist = $test$plusargs("netlist");
   logic [CHECKS-1:0] failed = '0;
   logic judging_core = 1'b0;
   logic judging_ring = 1'b0;
@@ -126,7 +134,7 @@
     logic [CHECKS-1:0] unknown;
     unknown = unknown_outputs();
     for (int i = 0; i < CHECKS; i++) begin
-      if ((RING_OUTPUTS[i] ? judging_ring : judging_core) && unknown[i] && !failed[i]) begin
+      if ((RING_OUTPUTS[i] ? judging_ring : judging_core) && unknown[i] && !failed[i] && !(netlist && NETLIST_UNJUDGED[i])) begin
         $error("%s is X or Z at the %s in core cycle %0d", names[i], edge_name, cycle);
         failed[i] = 1'b1;
       end
@@ -151,10 +159,14 @@
     end
   end
 
-  // Answer every burst with OKAY, one response at a time
+  // Answer every burst with OKAY, one response at a time. A power-on reset
+  // abandons the outstanding bursts, so their responses are dropped with it.
   int bursts_open = 0;
   always @(posedge clk) begin
-    if (m_axi_bvalid && m_axi_bready) begin
+    if (!por_n) begin
+      m_axi_bvalid <= 1'b0;
+      bursts_open <= 0;
+    end else if (m_axi_bvalid && m_axi_bready) begin
       m_axi_bvalid <= 1'b0;
       bursts_open <= bursts_open - 1 + (m_axi_wvalid && m_axi_wready && m_axi_wlast);
     end else begin
@@ -163,6 +175,124 @@
     end
   end
 
+  // Ring master
+  localparam logic [15:0] ADDRESS_ERROR = 16'h001;
+  localparam logic [1:0] STATUS_OK = 2'd0;
+  localparam int RING_ATTEMPTS = 50;
+  localparam int RING_WAIT_SLOTS = 400;
+  localparam realtime RING_DRIVE = 2.0ns;
+  logic [6:0] ring_tag = '0;
+
+  // Sample the node's output at the falling edge, away from the edge that
+  // updates it, because the netlist's flops change in the same time step.
+  task automatic ring_slot(input logic [31:0] header, input logic [31:0] data,
+                           output logic [31:0] out_header, output logic [31:0] out_data);
+    @(posedge ring_clk);
+    #(RING_DRIVE);
+    ring_in_valid = 1'b1;
+    ring_in_data = header;
+    @(posedge ring_clk);
+    #(RING_DRIVE);
+    ring_in_data = data;
+    @(negedge ring_clk);
+    out_header = ring_out_data;
+    @(posedge ring_clk);
+    #(RING_DRIVE);
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+    @(negedge ring_clk);
+    out_data = ring_out_data;
+  endtask
+
+  // Read one register, repeating the request while it is answered in place
+  task automatic ring_read(input logic [15:0] address, output bit answered, output logic [31:0] data);
+    logic [31:0] out_header;
+    logic [31:0] out_data;
+
+    answered = 1'b0;
+    data = 'x;
+    for (int attempt = 0; attempt < RING_ATTEMPTS; attempt++) begin
+      // send the request, then empty slots until the response fills one
+      ring_slot({1'b1, 1'b0, 1'b0, 4'd0, 2'd0, ring_tag, address}, 32'h0, out_header, out_data);
+      ring_tag++;
+      if (out_header[31] === 1'b1) begin
+        continue;
+      end
+      for (int slot = 0; slot < RING_WAIT_SLOTS && out_header[31] === 1'b0; slot++) begin
+        ring_slot(32'h0, 32'h0, out_header, out_data);
+      end
+      if (out_header[31] !== 1'b1) begin
+        return;
+      end
+      if (out_header[30] === 1'b1 && out_header[24:23] === STATUS_OK && out_header[15:0] === address) begin
+        answered = 1'b1;
+        data = out_data;
+        return;
+      end
+    end
+  endtask
+
+  // Register checks, each read through the ring once its reset has ended.
+  // After the first reset only the bits are judged known, because the
+  // sample write above comes with the subpass of the accepted resolve and
+  // sets bit 1.
+  string register_names[REGISTER_CHECKS] = '{"after the first reset", "after the core reset", "after the power-on reset"};
+  localparam logic [REGISTER_CHECKS-1:0] VALUE_JUDGED = 3'b110;
+  logic [REGISTER_CHECKS-1:0] register_failed = '0;
+
+  task automatic check_register(input int index);
+    bit answered;
+    logic [31:0] data;
+
+    @(negedge clk);
+    for (int i = 0; i < RESET_END_CYCLES && cmd_ready !== 1'b1; i++) begin
+      @(negedge clk);
+    end
+    $display("xcheck rslv_top: reading register 0x001 %s in core cycle %0d", register_names[index], cycle);
+    ring_read(ADDRESS_ERROR, answered, data);
+    if (!answered) begin
+      $error("register 0x001 not read %s", register_names[index]);
+      register_failed[index] = 1'b1;
+    end else if ($isunknown(data)) begin
+      $error("register 0x001 is X or Z %s, read %b", register_names[index], data);
+      register_failed[index] = 1'b1;
+    end else if (VALUE_JUDGED[index] && data !== 32'h0) begin
+      $error("register 0x001 reads %h %s, 0 expected", data, register_names[index]);
+      register_failed[index] = 1'b1;
+    end else begin
+      $display("xcheck rslv_top: register 0x001 reads %h %s", data, register_names[index]);
+    end
+  endtask
+
+  // Offer one command with the reserved filter code, which sets bit 2 of
+  // register 0x001 from release 1.2 on, and show what the register holds
+  // before the reset clears it. The value is shown and not judged, because
+  // release 1.1 leaves the bit at 0.
+  task automatic set_reserved_filter();
+    bit answered;
+    logic [31:0] data;
+
+    @(negedge clk);
+    for (int i = 0; i < RESET_END_CYCLES && cmd_ready !== 1'b1; i++) begin
+      @(negedge clk);
+    end
+    cmd_filter = 2'd3;
+    cmd_valid = 1'b1;
+    @(negedge clk);
+    cmd_valid = 1'b0;
+    cmd_filter = 2'd0;
+    ring_read(ADDRESS_ERROR, answered, data);
+    $display("xcheck rslv_top: register 0x001 reads %h after a command with the reserved filter code", data);
+  endtask
+
+  // Hold one reset low for a few cycles
+  task automatic pulse_reset(ref logic reset_n);
+    @(negedge clk);
+    reset_n = 1'b0;
+    repeat (RESET_PULSE_CYCLES) @(negedge clk);
+    reset_n = 1'b1;
+  endtask
+
   // Reset from the unknown start, then a command and a sample write
   initial begin
     $display("xcheck rslv_top: all resets low for %0d ring cycles from an unknown start", RING_RESET_CYCLES);
@@ -189,8 +319,22 @@
     end
     sw_valid <= 1'b0;
     repeat (RUN_CYCLES) @(posedge clk);
+    check_register(0);
+
+    // core reset in mid-resolve
+    set_reserved_filter();
+    $display("xcheck rslv_top: core reset for %0d cycles in core cycle %0d", RESET_PULSE_CYCLES, cycle);
+    pulse_reset(rst_n);
+    check_register(1);
+
+    // power-on reset in mid-resolve
+    set_reserved_filter();
+    $display("xcheck rslv_top: power-on reset for %0d cycles in core cycle %0d", RESET_PULSE_CYCLES, cycle);
+    pulse_reset(por_n);
+    check_register(2);
 
-    $display("xcheck rslv_top: %0d passed, %0d failed", CHECKS - $countones(failed), $countones(failed));
+    $display("xcheck rslv_top: %0d passed, %0d failed", CHECKS + REGISTER_CHECKS - $countones(failed) - $countones(register_failed),
+             $countones(failed) + $countones(register_failed));
     $finish;
   end
 
