// Core and ring reset control

module rslv_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic por_n,
  input  logic ring_rst_n,

  // release conditions
  input  logic drain_done,
  input  logic ring_reset_seen,

  // ready registers of the north ports
  input  logic sw_ready_reg,
  input  logic cmd_ready_reg,

  output logic core_reset,
  output logic axi_por_n,
  output logic ring_reset,
  output logic sw_ready,
  output logic cmd_ready
);

  // Hold every core reset for at least this many cycles after its request ends. The ring
  // node needs about five ring_clk cycles to see a reset and answer it, so a stale
  // acknowledge from an earlier reset cannot release a short one.
  localparam int HOLD_BITS = 6;

  logic                 core_sync_n;
  logic                 por_sync_n;
  logic                 ring_sync_n;
  logic                 seen;
  logic                 core_request;
  logic                 por_request;
  logic                 core_running;
  logic [HOLD_BITS-1:0] hold_count;
  logic                 hold_done;
  logic                 ring_request;
  logic                 ring_reset_q;

  // synchronise reset inputs
  rslv_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  rslv_reset_sync u_por_sync (
    .clk         (clk),
    .async_rst_n (por_n),
    .sync_rst_n  (por_sync_n)
  );

  rslv_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_n)
  );

  // bring back the ring side's view
  rslv_sync u_seen_sync (
    .clk      (clk),
    .async_in (ring_reset_seen),
    .sync_out (seen)
  );

  // stretch the core reset
  assign hold_done = &hold_count;

  // Keep the run state inverted, so that a register that starts at zero holds the core in reset.
  always_ff @(posedge clk) begin
    core_request <= !core_sync_n;
    por_request <= !por_sync_n;
    core_running <= !(core_request || por_request) && (core_running || (hold_done && drain_done && seen));
  end

  always_ff @(posedge clk) begin
    if (core_request || por_request || core_running) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // ring domain
  always_ff @(posedge ring_clk) begin
    ring_request <= !ring_sync_n;
    ring_reset_q <= ring_request;
  end

  // Only the second plain flop drives functional resets and ready gating, so that both the
  // assertion and the release of the core reset fall on a clk edge.
  assign sw_ready = sw_ready_reg && core_running;
  assign cmd_ready = cmd_ready_reg && core_running;

  assign core_reset = !core_running;
  assign axi_por_n = !por_request;

  // Assert the ring reset from the first flop and release it from the second, so that it
  // acts by the second edge and no response of an access that it cuts leaves after that.
  assign ring_reset = ring_request || ring_reset_q;

endmodule
