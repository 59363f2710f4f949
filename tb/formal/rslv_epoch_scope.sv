// Readers of the sample-write epoch

// The sample-write input, the command unit, and each partition's write queue
// and arbiter, wired as in rslv_top and rslv_bank. Everything else that
// drives them is an input here.
module rslv_epoch_scope
  import rslv_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,

  // north ports
  input  logic                        sw_valid,
  input  logic                        sw_ready,
  input  logic [255:0]                sw_data,
  input  logic [9:0]                  sw_pixel,
  input  logic [3:0]                  sw_mask,
  input  logic [1:0]                  sw_subpass,
  input  logic                        cmd_valid,
  input  logic                        cmd_ready,
  input  logic [1:0]                  cmd_subpass,
  input  logic [1:0]                  cmd_filter,
  input  logic [1:0]                  cmd_format,
  input  logic [5:0]                  cmd_width,
  input  logic [5:0]                  cmd_height,
  input  logic [39:0]                 cmd_base,
  input  logic [15:0]                 cmd_pitch,

  // scoreboard, sequencer and weights
  input  logic                        sb_active,
  input  logic [1:0]                  sb_epoch,
  input  logic [QUAD_BITS:0]          sb_boundary,
  input  logic                        sb_queued,
  input  logic [1:0]                  sb_queued_epoch,
  input  logic [1:0]                  accepted_epoch,
  input  logic [1:0]                  shown_epoch,
  input  logic                        retire,
  input  logic                        weight_pending,
  input  logic                        tile_done,

  // ring debug requests and the heads of the read queues
  input  logic [3:0]                  dbg_req_valid,
  input  logic [QUAD_BITS-1:0]        dbg_req_quad,
  input  logic [1:0]                  dbg_req_sample,
  input  logic [3:0]                  read_valid,
  input  logic [QUAD_BITS-1:0]        read_quad [4],
  input  logic [1:0]                  read_pass [4],
  input  logic [3:0]                  read_group,
  input  logic [1:0]                  read_filter [4],

  // sample-write input
  output logic                        sw_ready_reg,
  output logic [3:0]                  wr_valid,
  output logic [7:0]                  wr_quad,
  output logic [3:0]                  wr_mask,
  output logic [1:0]                  wr_epoch,
  output logic [255:0]                wr_data,
  output logic                        write_accepted,
  output logic [1:0]                  write_accepted_epoch,
  output logic                        late_write,

  // command unit
  output logic                        cmd_ready_reg,
  output logic                        cmd_accept,
  output logic                        weights_free,
  output logic [1:0]                  active_subpass,
  output logic                        active_custom,
  output logic [1:0]                  queued_subpass,
  output logic                        tile_start,
  output logic [1:0]                  tile_filter,
  output logic [1:0]                  tile_format,
  output logic [5:0]                  tile_width,
  output logic [5:0]                  tile_height,
  output logic [39:0]                 tile_base,
  output logic [15:0]                 tile_pitch,

  // write queues
  output logic [3:0]                  write_valid,
  output logic [QUAD_BITS-1:0]        write_quad [4],
  output logic [SAMPLES-1:0]          write_mask [4],
  output logic [1:0]                  write_epoch [4],
  output logic [SAMPLE_DATA_BITS-1:0] write_data [4],

  // arbiters
  output logic [3:0]                  write_pop,
  output logic [3:0]                  read_pop,
  output logic [3:0]                  wr_credit,
  output logic [3:0]                  rq_credit,
  output logic [SAMPLES-1:0]          req_enable [4],
  output logic [SAMPLES-1:0]          req_write [4],
  output logic [QUAD_BITS-1:0]        req_address [4],
  output logic [SAMPLE_DATA_BITS-1:0] req_data [4],
  output logic [3:0]                  req_resolve,
  output logic [3:0]                  req_ring,
  output logic [1:0]                  req_pass [4],
  output logic [3:0]                  req_group,
  output logic [1:0]                  req_filter [4],
  output logic [1:0]                  req_sample [4]
);

  logic core_rst_n;
  assign core_rst_n = !core_reset;

  // sample-write input, original or mutant
  if (MUTANT) begin : g_input
    rslv_sw_input_mutant u_sw_input (
      .clk, .scan_en, .sw_valid, .sw_ready, .sw_data, .sw_pixel, .sw_mask, .sw_subpass,
      .sw_ready_reg, .cmd_accept, .cmd_subpass, .accepted_epoch, .shown_epoch,
      .active_subpass, .queued_subpass, .wr_valid, .wr_quad, .wr_mask, .wr_epoch,
      .wr_data, .wr_credit, .write_accepted, .write_accepted_epoch, .late_write,
      .reset  (core_reset),
      .active (sb_active),
      .queued (sb_queued)
    );
  end else begin : g_input
    rslv_sw_input u_sw_input (
      .clk, .scan_en, .sw_valid, .sw_ready, .sw_data, .sw_pixel, .sw_mask, .sw_subpass,
      .sw_ready_reg, .cmd_accept, .cmd_subpass, .accepted_epoch, .shown_epoch,
      .active_subpass, .queued_subpass, .wr_valid, .wr_quad, .wr_mask, .wr_epoch,
      .wr_data, .wr_credit, .write_accepted, .write_accepted_epoch, .late_write,
      .reset  (core_reset),
      .active (sb_active),
      .queued (sb_queued)
    );
  end

  // command unit
  rslv_command u_command (
    .clk, .cmd_valid, .cmd_ready, .cmd_subpass, .cmd_filter, .cmd_format, .cmd_width,
    .cmd_height, .cmd_base, .cmd_pitch, .cmd_ready_reg, .cmd_accept, .retire,
    .write_accepted, .write_accepted_epoch, .wr_valid, .wr_epoch, .wr_credit,
    .weight_pending, .weights_free, .active_subpass, .active_custom, .queued_subpass,
    .tile_done, .tile_start, .tile_filter, .tile_format, .tile_width, .tile_height,
    .tile_base, .tile_pitch,
    .reset        (core_reset),
    .active       (sb_active),
    .active_epoch (sb_epoch),
    .queued       (sb_queued)
  );

  // write queue and arbiter of each partition
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rslv_bank_write_queue u_write_queue (
      .clk, .scan_en, .wr_quad, .wr_mask, .wr_epoch, .wr_data,
      .rst_n      (core_rst_n),
      .wr_valid   (wr_valid[b]),
      .pop        (write_pop[b]),
      .head_valid (write_valid[b]),
      .head_quad  (write_quad[b]),
      .head_mask  (write_mask[b]),
      .head_epoch (write_epoch[b]),
      .head_data  (write_data[b])
    );

    rslv_bank_arbiter u_arbiter (
      .clk, .scan_en, .sb_active, .sb_epoch, .sb_boundary, .sb_queued, .sb_queued_epoch,
      .dbg_req_quad, .dbg_req_sample,
      .rst_n         (core_rst_n),
      .dbg_req_valid (dbg_req_valid[b]),
      .write_valid   (write_valid[b]),
      .write_quad    (write_quad[b]),
      .write_mask    (write_mask[b]),
      .write_epoch   (write_epoch[b]),
      .write_data    (write_data[b]),
      .write_pop     (write_pop[b]),
      .read_valid    (read_valid[b]),
      .read_quad     (read_quad[b]),
      .read_pass     (read_pass[b]),
      .read_group    (read_group[b]),
      .read_filter   (read_filter[b]),
      .read_pop      (read_pop[b]),
      .wr_credit     (wr_credit[b]),
      .rq_credit     (rq_credit[b]),
      .req_enable    (req_enable[b]),
      .req_write     (req_write[b]),
      .req_address   (req_address[b]),
      .req_data      (req_data[b]),
      .req_resolve   (req_resolve[b]),
      .req_ring      (req_ring[b]),
      .req_pass      (req_pass[b]),
      .req_group     (req_group[b]),
      .req_filter    (req_filter[b]),
      .req_sample    (req_sample[b])
    );
  end

endmodule
