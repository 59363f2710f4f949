// Epoch readers against the sample-write input's mutant

module rslv_epoch_miter
  import rslv_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 sw_valid,
  input  logic                 sw_ready,
  input  logic [255:0]         sw_data,
  input  logic [9:0]           sw_pixel,
  input  logic [3:0]           sw_mask,
  input  logic [1:0]           sw_subpass,
  input  logic                 cmd_valid,
  input  logic                 cmd_ready,
  input  logic [1:0]           cmd_subpass,
  input  logic [1:0]           cmd_filter,
  input  logic [1:0]           cmd_format,
  input  logic [5:0]           cmd_width,
  input  logic [5:0]           cmd_height,
  input  logic [39:0]          cmd_base,
  input  logic [15:0]          cmd_pitch,
  input  logic                 sb_active,
  input  logic [1:0]           sb_epoch,
  input  logic [QUAD_BITS:0]   sb_boundary,
  input  logic                 sb_queued,
  input  logic [1:0]           sb_queued_epoch,
  input  logic [1:0]           accepted_epoch,
  input  logic [1:0]           shown_epoch,
  input  logic                 retire,
  input  logic                 weight_pending,
  input  logic                 tile_done,
  input  logic [3:0]           dbg_req_valid,
  input  logic [QUAD_BITS-1:0] dbg_req_quad,
  input  logic [1:0]           dbg_req_sample,
  input  logic [3:0]           read_valid,
  input  logic [QUAD_BITS-1:0] read_quad [4],
  input  logic [1:0]           read_pass [4],
  input  logic [3:0]           read_group,
  input  logic [1:0]           read_filter [4],

  output logic                 sample_input_differs,
  output logic                 wr_epoch_differs,
  output logic                 command_differs,
  output logic                 write_queue_differs,
  output logic                 write_epoch_differs,
  output logic                 arbiter_differs
);

  // The copies power up alike. The reset is held in the first two cycles,
  // since the reset control holds every core reset for 64 cycles or more.
  logic first = 1'b1;
  logic second = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    second <= first;
  end

  logic settled;
  assign settled = !first && !second;

  logic reset;
  assign reset = core_reset || first || second;

  // outputs of both copies
  logic                        gold_sw_ready_reg;
  logic                        gate_sw_ready_reg;
  logic [3:0]                  gold_wr_valid;
  logic [3:0]                  gate_wr_valid;
  logic [7:0]                  gold_wr_quad;
  logic [7:0]                  gate_wr_quad;
  logic [3:0]                  gold_wr_mask;
  logic [3:0]                  gate_wr_mask;
  logic [255:0]                gold_wr_data;
  logic [255:0]                gate_wr_data;
  logic                        gold_write_accepted;
  logic                        gate_write_accepted;
  logic [1:0]                  gold_write_accepted_epoch;
  logic [1:0]                  gate_write_accepted_epoch;
  logic                        gold_late_write;
  logic                        gate_late_write;
  logic                        gold_cmd_ready_reg;
  logic                        gate_cmd_ready_reg;
  logic                        gold_cmd_accept;
  logic                        gate_cmd_accept;
  logic                        gold_weights_free;
  logic                        gate_weights_free;
  logic [1:0]                  gold_active_subpass;
  logic [1:0]                  gate_active_subpass;
  logic                        gold_active_custom;
  logic                        gate_active_custom;
  logic [1:0]                  gold_queued_subpass;
  logic [1:0]                  gate_queued_subpass;
  logic                        gold_tile_start;
  logic                        gate_tile_start;
  logic [1:0]                  gold_tile_filter;
  logic [1:0]                  gate_tile_filter;
  logic [1:0]                  gold_tile_format;
  logic [1:0]                  gate_tile_format;
  logic [5:0]                  gold_tile_width;
  logic [5:0]                  gate_tile_width;
  logic [5:0]                  gold_tile_height;
  logic [5:0]                  gate_tile_height;
  logic [39:0]                 gold_tile_base;
  logic [39:0]                 gate_tile_base;
  logic [15:0]                 gold_tile_pitch;
  logic [15:0]                 gate_tile_pitch;
  logic [3:0]                  gold_write_valid;
  logic [3:0]                  gate_write_valid;
  logic [QUAD_BITS-1:0]        gold_write_quad [4];
  logic [QUAD_BITS-1:0]        gate_write_quad [4];
  logic [SAMPLES-1:0]          gold_write_mask [4];
  logic [SAMPLES-1:0]          gate_write_mask [4];
  logic [SAMPLE_DATA_BITS-1:0] gold_write_data [4];
  logic [SAMPLE_DATA_BITS-1:0] gate_write_data [4];
  logic [3:0]                  gold_write_pop;
  logic [3:0]                  gate_write_pop;
  logic [3:0]                  gold_read_pop;
  logic [3:0]                  gate_read_pop;
  logic [3:0]                  gold_wr_credit;
  logic [3:0]                  gate_wr_credit;
  logic [3:0]                  gold_rq_credit;
  logic [3:0]                  gate_rq_credit;
  logic [SAMPLES-1:0]          gold_req_enable [4];
  logic [SAMPLES-1:0]          gate_req_enable [4];
  logic [SAMPLES-1:0]          gold_req_write [4];
  logic [SAMPLES-1:0]          gate_req_write [4];
  logic [QUAD_BITS-1:0]        gold_req_address [4];
  logic [QUAD_BITS-1:0]        gate_req_address [4];
  logic [SAMPLE_DATA_BITS-1:0] gold_req_data [4];
  logic [SAMPLE_DATA_BITS-1:0] gate_req_data [4];
  logic [3:0]                  gold_req_resolve;
  logic [3:0]                  gate_req_resolve;
  logic [3:0]                  gold_req_ring;
  logic [3:0]                  gate_req_ring;
  logic [1:0]                  gold_req_pass [4];
  logic [1:0]                  gate_req_pass [4];
  logic [3:0]                  gold_req_group;
  logic [3:0]                  gate_req_group;
  logic [1:0]                  gold_req_filter [4];
  logic [1:0]                  gate_req_filter [4];
  logic [1:0]                  gold_req_sample [4];
  logic [1:0]                  gate_req_sample [4];
  logic [1:0]                  gold_wr_epoch;
  logic [1:0]                  gate_wr_epoch;
  logic [1:0]                  gold_write_epoch [4];
  logic [1:0]                  gate_write_epoch [4];

  rslv_epoch_scope #(.MUTANT (1'b0)) u_gold (
    .clk, .scan_en, .sw_valid, .sw_ready, .sw_data, .sw_pixel, .sw_mask, .sw_subpass,
    .cmd_valid, .cmd_ready, .cmd_subpass, .cmd_filter, .cmd_format, .cmd_width,
    .cmd_height, .cmd_base, .cmd_pitch, .sb_active, .sb_epoch, .sb_boundary, .sb_queued,
    .sb_queued_epoch, .accepted_epoch, .shown_epoch, .retire, .weight_pending, .tile_done,
    .dbg_req_valid, .dbg_req_quad, .dbg_req_sample,
    .read_valid, .read_quad, .read_pass, .read_group, .read_filter,
    .core_reset           (reset),
    .sw_ready_reg         (gold_sw_ready_reg),
    .wr_valid             (gold_wr_valid),
    .wr_quad              (gold_wr_quad),
    .wr_mask              (gold_wr_mask),
    .wr_data              (gold_wr_data),
    .write_accepted       (gold_write_accepted),
    .write_accepted_epoch (gold_write_accepted_epoch),
    .late_write           (gold_late_write),
    .cmd_ready_reg        (gold_cmd_ready_reg),
    .cmd_accept           (gold_cmd_accept),
    .weights_free         (gold_weights_free),
    .active_subpass       (gold_active_subpass),
    .active_custom        (gold_active_custom),
    .queued_subpass       (gold_queued_subpass),
    .tile_start           (gold_tile_start),
    .tile_filter          (gold_tile_filter),
    .tile_format          (gold_tile_format),
    .tile_width           (gold_tile_width),
    .tile_height          (gold_tile_height),
    .tile_base            (gold_tile_base),
    .tile_pitch           (gold_tile_pitch),
    .write_valid          (gold_write_valid),
    .write_quad           (gold_write_quad),
    .write_mask           (gold_write_mask),
    .write_data           (gold_write_data),
    .write_pop            (gold_write_pop),
    .read_pop             (gold_read_pop),
    .wr_credit            (gold_wr_credit),
    .rq_credit            (gold_rq_credit),
    .req_enable           (gold_req_enable),
    .req_write            (gold_req_write),
    .req_address          (gold_req_address),
    .req_data             (gold_req_data),
    .req_resolve          (gold_req_resolve),
    .req_ring             (gold_req_ring),
    .req_pass             (gold_req_pass),
    .req_group            (gold_req_group),
    .req_filter           (gold_req_filter),
    .req_sample           (gold_req_sample),
    .wr_epoch             (gold_wr_epoch),
    .write_epoch          (gold_write_epoch)
  );

  rslv_epoch_scope #(.MUTANT (1'b1)) u_gate (
    .clk, .scan_en, .sw_valid, .sw_ready, .sw_data, .sw_pixel, .sw_mask, .sw_subpass,
    .cmd_valid, .cmd_ready, .cmd_subpass, .cmd_filter, .cmd_format, .cmd_width,
    .cmd_height, .cmd_base, .cmd_pitch, .sb_active, .sb_epoch, .sb_boundary, .sb_queued,
    .sb_queued_epoch, .accepted_epoch, .shown_epoch, .retire, .weight_pending, .tile_done,
    .dbg_req_valid, .dbg_req_quad, .dbg_req_sample,
    .read_valid, .read_quad, .read_pass, .read_group, .read_filter,
    .core_reset           (reset),
    .sw_ready_reg         (gate_sw_ready_reg),
    .wr_valid             (gate_wr_valid),
    .wr_quad              (gate_wr_quad),
    .wr_mask              (gate_wr_mask),
    .wr_data              (gate_wr_data),
    .write_accepted       (gate_write_accepted),
    .write_accepted_epoch (gate_write_accepted_epoch),
    .late_write           (gate_late_write),
    .cmd_ready_reg        (gate_cmd_ready_reg),
    .cmd_accept           (gate_cmd_accept),
    .weights_free         (gate_weights_free),
    .active_subpass       (gate_active_subpass),
    .active_custom        (gate_active_custom),
    .queued_subpass       (gate_queued_subpass),
    .tile_start           (gate_tile_start),
    .tile_filter          (gate_tile_filter),
    .tile_format          (gate_tile_format),
    .tile_width           (gate_tile_width),
    .tile_height          (gate_tile_height),
    .tile_base            (gate_tile_base),
    .tile_pitch           (gate_tile_pitch),
    .write_valid          (gate_write_valid),
    .write_quad           (gate_write_quad),
    .write_mask           (gate_write_mask),
    .write_data           (gate_write_data),
    .write_pop            (gate_write_pop),
    .read_pop             (gate_read_pop),
    .wr_credit            (gate_wr_credit),
    .rq_credit            (gate_rq_credit),
    .req_enable           (gate_req_enable),
    .req_write            (gate_req_write),
    .req_address          (gate_req_address),
    .req_data             (gate_req_data),
    .req_resolve          (gate_req_resolve),
    .req_ring             (gate_req_ring),
    .req_pass             (gate_req_pass),
    .req_group            (gate_req_group),
    .req_filter           (gate_req_filter),
    .req_sample           (gate_req_sample),
    .wr_epoch             (gate_wr_epoch),
    .write_epoch          (gate_write_epoch)
  );

  // compare every output after the reset, and the epochs where a write is valid
  assign sample_input_differs = settled && (
      gold_sw_ready_reg != gate_sw_ready_reg ||
      gold_wr_valid != gate_wr_valid ||
      gold_wr_quad != gate_wr_quad ||
      gold_wr_mask != gate_wr_mask ||
      gold_wr_data != gate_wr_data ||
      gold_write_accepted != gate_write_accepted ||
      gold_write_accepted_epoch != gate_write_accepted_epoch ||
      gold_late_write != gate_late_write);
  assign command_differs = settled && (
      gold_cmd_ready_reg != gate_cmd_ready_reg ||
      gold_cmd_accept != gate_cmd_accept ||
      gold_weights_free != gate_weights_free ||
      gold_active_subpass != gate_active_subpass ||
      gold_active_custom != gate_active_custom ||
      gold_queued_subpass != gate_queued_subpass ||
      gold_tile_start != gate_tile_start ||
      gold_tile_filter != gate_tile_filter ||
      gold_tile_format != gate_tile_format ||
      gold_tile_width != gate_tile_width ||
      gold_tile_height != gate_tile_height ||
      gold_tile_base != gate_tile_base ||
      gold_tile_pitch != gate_tile_pitch);
  assign write_queue_differs = settled && (
      gold_write_valid != gate_write_valid ||
      gold_write_quad != gate_write_quad ||
      gold_write_mask != gate_write_mask ||
      gold_write_data != gate_write_data);
  assign arbiter_differs = settled && (
      gold_write_pop != gate_write_pop ||
      gold_read_pop != gate_read_pop ||
      gold_wr_credit != gate_wr_credit ||
      gold_rq_credit != gate_rq_credit ||
      gold_req_enable != gate_req_enable ||
      gold_req_write != gate_req_write ||
      gold_req_address != gate_req_address ||
      gold_req_data != gate_req_data ||
      gold_req_resolve != gate_req_resolve ||
      gold_req_ring != gate_req_ring ||
      gold_req_pass != gate_req_pass ||
      gold_req_group != gate_req_group ||
      gold_req_filter != gate_req_filter ||
      gold_req_sample != gate_req_sample);
  assign wr_epoch_differs = settled && gold_wr_valid != 4'd0 && gold_wr_epoch != gate_wr_epoch;

  always_comb begin
    write_epoch_differs = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (settled && gold_write_valid[b] && gold_write_epoch[b] != gate_write_epoch[b]) begin
        write_epoch_differs = 1'b1;
      end
    end
  end

endmodule
