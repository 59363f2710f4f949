// Multisample resolve unit

module rslv_top (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // sample write stream, north
  input  logic         sw_valid,
  output logic         sw_ready,
  input  logic [255:0] sw_data,
  input  logic [9:0]   sw_pixel,
  input  logic [3:0]   sw_mask,
  input  logic [1:0]   sw_subpass,

  // resolve command, north
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_subpass,
  input  logic [1:0]   cmd_filter,
  input  logic [1:0]   cmd_format,
  input  logic [5:0]   cmd_width,
  input  logic [5:0]   cmd_height,
  input  logic [39:0]  cmd_base,
  input  logic [15:0]  cmd_pitch,

  // AXI4 write channels to L2, south
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  // register ring, south, on ring_clk
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // neighbour load-return bus, west in and east out
  input  logic         lr_in_valid,
  input  logic [255:0] lr_in_data,
  output logic         lr_out_valid,
  output logic [255:0] lr_out_data,

  // scan: four core chains and one ring_clk chain (index 4)
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // The partition is instantiated without overrides, so this must equal rslv_bank's LANES default.
  localparam int BANK_LANES = 4;

  // resets
  logic         core_reset;
  logic         core_rst_n;
  logic         axi_por_n;
  logic         ring_reset;
  logic         drain_done;
  logic         ring_reset_seen;
  logic         sw_ready_reg;
  logic         cmd_ready_reg;

  // command and scoreboard
  logic         cmd_accept;
  logic         reserved_filter;
  logic         sb_active;
  logic [1:0]   sb_epoch;
  logic [8:0]   sb_boundary;
  logic         sb_queued;
  logic [1:0]   sb_queued_epoch;
  logic [1:0]   accepted_epoch;
  logic [1:0]   shown_epoch;
  logic         retire;
  logic [1:0]   active_subpass;
  logic         active_custom;
  logic [1:0]   queued_subpass;
  logic         weights_free;
  logic         weight_pending;

  // tile start
  logic         tile_start;
  logic [1:0]   tile_filter;
  logic [1:0]   tile_format;
  logic [5:0]   tile_width;
  logic [5:0]   tile_height;
  logic [39:0]  tile_base;
  logic [15:0]  tile_pitch;
  logic         tile_done;

  // sample writes
  logic [3:0]   wr_valid;
  logic [7:0]   wr_quad;
  logic [3:0]   wr_mask;
  logic [1:0]   wr_epoch;
  logic [255:0] wr_data;
  logic [3:0]   wr_credit;
  logic         write_accepted;
  logic [1:0]   write_accepted_epoch;
  logic         late_write;

  // resolve reads
  logic         rq_valid;
  logic [7:0]   rq_quad;
  logic [1:0]   rq_pass;
  logic         rq_group;
  logic [1:0]   rq_filter;
  logic [3:0]   rq_credit;
  logic         room_available;
  logic         reserve;
  logic         reserve_fp16;

  // weights and debug reads
  logic [3:0]   cfg_valid;
  logic [4:0]   cfg_index;
  logic [15:0]  cfg_data;
  logic [3:0]   dbg_req_valid;
  logic [7:0]   dbg_req_quad;
  logic [1:0]   dbg_req_sample;
  logic [3:0]   dbg_rsp_valid;
  logic [255:0] dbg_rsp_data;

  // partition results
  logic [3:0]   res_valid;
  logic [7:0]   res_pass;
  logic [255:0] res_data;

  // ring crossing
  logic         ring_request;
  logic [6:0]   ring_address;
  logic         ring_write;
  logic [31:0]  ring_write_data;
  logic         ring_acknowledge;
  logic [31:0]  ring_read_data;

  // datapath between the units
  logic         gather_valid;
  logic [1:0]   gather_format;
  logic [255:0] gather_data;
  logic         convert_valid;
  logic         convert_fp16;
  logic [255:0] convert_data;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;
  logic         response_error;

  // scan chains through the partitions, top flops stitched in by the flow
  logic [3:0]   bank_scan [5];

  assign core_rst_n = !core_reset;

  // resets
  rslv_reset u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .por_n           (por_n),
    .ring_rst_n      (ring_rst_n),
    .drain_done      (drain_done),
    .ring_reset_seen (ring_reset_seen),
    .sw_ready_reg    (sw_ready_reg),
    .cmd_ready_reg   (cmd_ready_reg),
    .core_reset      (core_reset),
    .axi_por_n       (axi_por_n),
    .ring_reset      (ring_reset),
    .sw_ready        (sw_ready),
    .cmd_ready       (cmd_ready)
  );

  // sample-write input
  rslv_sw_input u_sw_input (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .sw_valid             (sw_valid),
    .sw_ready             (sw_ready),
    .sw_data              (sw_data),
    .sw_pixel             (sw_pixel),
    .sw_mask              (sw_mask),
    .sw_subpass           (sw_subpass),
    .sw_ready_reg         (sw_ready_reg),
    .cmd_accept           (cmd_accept),
    .cmd_subpass          (cmd_subpass),
    .accepted_epoch       (accepted_epoch),
    .shown_epoch          (shown_epoch),
    .active               (sb_active),
    .active_subpass       (active_subpass),
    .queued               (sb_queued),
    .queued_subpass       (queued_subpass),
    .wr_valid             (wr_valid),
    .wr_quad              (wr_quad),
    .wr_mask              (wr_mask),
    .wr_epoch             (wr_epoch),
    .wr_data              (wr_data),
    .wr_credit            (wr_credit),
    .write_accepted       (write_accepted),
    .write_accepted_epoch (write_accepted_epoch),
    .late_write           (late_write)
  );

  // command unit
  rslv_command u_command (
    .clk                  (clk),
    .reset                (core_reset),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_subpass          (cmd_subpass),
    .cmd_filter           (cmd_filter),
    .cmd_format           (cmd_format),
    .cmd_width            (cmd_width),
    .cmd_height           (cmd_height),
    .cmd_base             (cmd_base),
    .cmd_pitch            (cmd_pitch),
    .cmd_ready_reg        (cmd_ready_reg),
    .cmd_accept           (cmd_accept),
    .reserved_filter      (reserved_filter),
    .active               (sb_active),
    .active_epoch         (sb_epoch),
    .queued               (sb_queued),
    .retire               (retire),
    .write_accepted       (write_accepted),
    .write_accepted_epoch (write_accepted_epoch),
    .wr_valid             (wr_valid),
    .wr_epoch             (wr_epoch),
    .wr_credit            (wr_credit),
    .weight_pending       (weight_pending),
    .weights_free         (weights_free),
    .active_subpass       (active_subpass),
    .active_custom        (active_custom),
    .queued_subpass       (queued_subpass),
    .tile_done            (tile_done),
    .tile_start           (tile_start),
    .tile_filter          (tile_filter),
    .tile_format          (tile_format),
    .tile_width           (tile_width),
    .tile_height          (tile_height),
    .tile_base            (tile_base),
    .tile_pitch           (tile_pitch)
  );

  // pixel-range scoreboard
  rslv_scoreboard #(
    .LANES (BANK_LANES)
  ) u_scoreboard (
    .clk             (clk),
    .reset           (core_reset),
    .cmd_accept      (cmd_accept),
    .active_custom   (active_custom),
    .rq_credit       (rq_credit),
    .sb_active       (sb_active),
    .sb_epoch        (sb_epoch),
    .sb_boundary     (sb_boundary),
    .sb_queued       (sb_queued),
    .sb_queued_epoch (sb_queued_epoch),
    .accepted_epoch  (accepted_epoch),
    .shown_epoch     (shown_epoch),
    .retire          (retire)
  );

  // read sequencer
  rslv_sequencer #(
    .LANES (BANK_LANES)
  ) u_sequencer (
    .clk            (clk),
    .reset          (core_reset),
    .tile_start     (tile_start),
    .tile_filter    (tile_filter),
    .tile_format    (tile_format),
    .room_available (room_available),
    .reserve        (reserve),
    .reserve_fp16   (reserve_fp16),
    .rq_valid       (rq_valid),
    .rq_quad        (rq_quad),
    .rq_pass        (rq_pass),
    .rq_group       (rq_group),
    .rq_filter      (rq_filter),
    .rq_credit      (rq_credit)
  );

  // partitions, west to east
  assign bank_scan[0] = scan_in[3:0];

  rslv_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_valid        (wr_valid[0]),
    .wr_quad         (wr_quad),
    .wr_mask         (wr_mask),
    .wr_epoch        (wr_epoch),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[0]),
    .rq_valid        (rq_valid),
    .rq_quad         (rq_quad),
    .rq_pass         (rq_pass),
    .rq_group        (rq_group),
    .rq_filter       (rq_filter),
    .rq_credit       (rq_credit[0]),
    .sb_active       (sb_active),
    .sb_epoch        (sb_epoch),
    .sb_boundary     (sb_boundary),
    .sb_queued       (sb_queued),
    .sb_queued_epoch (sb_queued_epoch),
    .cfg_valid       (cfg_valid[0]),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .dbg_req_valid   (dbg_req_valid[0]),
    .dbg_req_quad    (dbg_req_quad),
    .dbg_req_sample  (dbg_req_sample),
    .dbg_rsp_valid   (dbg_rsp_valid[0]),
    .dbg_rsp_data    (dbg_rsp_data[63:0]),
    .res_valid       (res_valid[0]),
    .res_pass        (res_pass[1:0]),
    .res_data        (res_data[63:0]),
    .scan_en         (scan_en),
    .scan_in         (bank_scan[0]),
    .scan_out        (bank_scan[1])
  );

  rslv_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_valid        (wr_valid[1]),
    .wr_quad         (wr_quad),
    .wr_mask         (wr_mask),
    .wr_epoch        (wr_epoch),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[1]),
    .rq_valid        (rq_valid),
    .rq_quad         (rq_quad),
    .rq_pass         (rq_pass),
    .rq_group        (rq_group),
    .rq_filter       (rq_filter),
    .rq_credit       (rq_credit[1]),
    .sb_active       (sb_active),
    .sb_epoch        (sb_epoch),
    .sb_boundary     (sb_boundary),
    .sb_queued       (sb_queued),
    .sb_queued_epoch (sb_queued_epoch),
    .cfg_valid       (cfg_valid[1]),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .dbg_req_valid   (dbg_req_valid[1]),
    .dbg_req_quad    (dbg_req_quad),
    .dbg_req_sample  (dbg_req_sample),
    .dbg_rsp_valid   (dbg_rsp_valid[1]),
    .dbg_rsp_data    (dbg_rsp_data[127:64]),
    .res_valid       (res_valid[1]),
    .res_pass        (res_pass[3:2]),
    .res_data        (res_data[127:64]),
    .scan_en         (scan_en),
    .scan_in         (bank_scan[1]),
    .scan_out        (bank_scan[2])
  );

  rslv_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_valid        (wr_valid[2]),
    .wr_quad         (wr_quad),
    .wr_mask         (wr_mask),
    .wr_epoch        (wr_epoch),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[2]),
    .rq_valid        (rq_valid),
    .rq_quad         (rq_quad),
    .rq_pass         (rq_pass),
    .rq_group        (rq_group),
    .rq_filter       (rq_filter),
    .rq_credit       (rq_credit[2]),
    .sb_active       (sb_active),
    .sb_epoch        (sb_epoch),
    .sb_boundary     (sb_boundary),
    .sb_queued       (sb_queued),
    .sb_queued_epoch (sb_queued_epoch),
    .cfg_valid       (cfg_valid[2]),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .dbg_req_valid   (dbg_req_valid[2]),
    .dbg_req_quad    (dbg_req_quad),
    .dbg_req_sample  (dbg_req_sample),
    .dbg_rsp_valid   (dbg_rsp_valid[2]),
    .dbg_rsp_data    (dbg_rsp_data[191:128]),
    .res_valid       (res_valid[2]),
    .res_pass        (res_pass[5:4]),
    .res_data        (res_data[191:128]),
    .scan_en         (scan_en),
    .scan_in         (bank_scan[2]),
    .scan_out        (bank_scan[3])
  );

  rslv_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_valid        (wr_valid[3]),
    .wr_quad         (wr_quad),
    .wr_mask         (wr_mask),
    .wr_epoch        (wr_epoch),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit[3]),
    .rq_valid        (rq_valid),
    .rq_quad         (rq_quad),
    .rq_pass         (rq_pass),
    .rq_group        (rq_group),
    .rq_filter       (rq_filter),
    .rq_credit       (rq_credit[3]),
    .sb_active       (sb_active),
    .sb_epoch        (sb_epoch),
    .sb_boundary     (sb_boundary),
    .sb_queued       (sb_queued),
    .sb_queued_epoch (sb_queued_epoch),
    .cfg_valid       (cfg_valid[3]),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .dbg_req_valid   (dbg_req_valid[3]),
    .dbg_req_quad    (dbg_req_quad),
    .dbg_req_sample  (dbg_req_sample),
    .dbg_rsp_valid   (dbg_rsp_valid[3]),
    .dbg_rsp_data    (dbg_rsp_data[255:192]),
    .res_valid       (res_valid[3]),
    .res_pass        (res_pass[7:6]),
    .res_data        (res_data[255:192]),
    .scan_en         (scan_en),
    .scan_in         (bank_scan[3]),
    .scan_out        (bank_scan[4])
  );

  assign scan_out[3:0] = bank_scan[4];
  assign scan_out[4] = 1'b0;

  // cross-partition gather
  rslv_gather u_gather (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tile_start  (tile_start),
    .tile_filter (tile_filter),
    .tile_format (tile_format),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .quad_valid  (gather_valid),
    .quad_format (gather_format),
    .quad_data   (gather_data)
  );

  // format conversion
  rslv_convert u_convert (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gather_valid),
    .in_format (gather_format),
    .in_data   (gather_data),
    .out_valid (convert_valid),
    .out_fp16  (convert_fp16),
    .out_data  (convert_data)
  );

  // writeback staging
  rslv_staging u_staging (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .room_available (room_available),
    .reserve        (reserve),
    .reserve_fp16   (reserve_fp16),
    .quad_valid     (convert_valid),
    .quad_fp16      (convert_fp16),
    .quad_data      (convert_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_ready     (beat_ready)
  );

  // AXI4 write master
  rslv_axi_master u_axi_master (
    .clk            (clk),
    .por_n          (axi_por_n),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .drain_done     (drain_done),
    .tile_start     (tile_start),
    .tile_width     (tile_width),
    .tile_height    (tile_height),
    .tile_base      (tile_base),
    .tile_pitch     (tile_pitch),
    .tile_format    (tile_format),
    .tile_done      (tile_done),
    .response_error (response_error),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_ready     (beat_ready),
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
    .m_axi_bresp    (m_axi_bresp)
  );

  // register ring node on ring_clk
  rslv_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_reset      (core_reset),
    .core_reset_seen (ring_reset_seen),
    .request         (ring_request),
    .request_address (ring_address),
    .request_write   (ring_write),
    .request_data    (ring_write_data),
    .acknowledge     (ring_acknowledge),
    .response_data   (ring_read_data)
  );

  // registers on the core clock
  rslv_registers u_registers (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .ring_request     (ring_request),
    .ring_address     (ring_address),
    .ring_write       (ring_write),
    .ring_write_data  (ring_write_data),
    .ring_acknowledge (ring_acknowledge),
    .ring_read_data   (ring_read_data),
    .active           (sb_active),
    .queued           (sb_queued),
    .weights_free     (weights_free),
    .weight_pending   (weight_pending),
    .cfg_valid        (cfg_valid),
    .cfg_index        (cfg_index),
    .cfg_data         (cfg_data),
    .dbg_req_valid    (dbg_req_valid),
    .dbg_req_quad     (dbg_req_quad),
    .dbg_req_sample   (dbg_req_sample),
    .dbg_rsp_valid    (dbg_rsp_valid),
    .dbg_rsp_data     (dbg_rsp_data),
    .response_error   (response_error),
    .late_write       (late_write),
    .reserved_filter  (reserved_filter),
    .write_accepted   (write_accepted),
    .tile_done        (tile_done)
  );

  // load-return pipeline
  rslv_load_return u_load_return (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (lr_in_valid),
    .in_data   (lr_in_data),
    .out_valid (lr_out_valid),
    .out_data  (lr_out_data)
  );

endmodule
