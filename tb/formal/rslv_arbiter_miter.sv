// Arbiter against its mutant

module rslv_arbiter_miter
  import rslv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        sb_active,
  input  logic [1:0]                  sb_epoch,
  input  logic [QUAD_BITS:0]          sb_boundary,
  input  logic                        sb_queued,
  input  logic [1:0]                  sb_queued_epoch,
  input  logic                        dbg_req_valid,
  input  logic [QUAD_BITS-1:0]        dbg_req_quad,
  input  logic [1:0]                  dbg_req_sample,
  input  logic                        write_valid,
  input  logic [QUAD_BITS-1:0]        write_quad,
  input  logic [SAMPLES-1:0]          write_mask,
  input  logic [1:0]                  write_epoch,
  input  logic [SAMPLE_DATA_BITS-1:0] write_data,
  input  logic                        read_valid,
  input  logic [QUAD_BITS-1:0]        read_quad,
  input  logic [1:0]                  read_pass,
  input  logic                        read_group,
  input  logic [1:0]                  read_filter,

  output logic                        write_pop_differs,
  output logic                        read_pop_differs,
  output logic                        wr_credit_differs,
  output logic                        rq_credit_differs,
  output logic                        req_enable_differs,
  output logic                        req_write_differs,
  output logic                        req_address_differs,
  output logic                        req_data_differs,
  output logic                        req_resolve_differs,
  output logic                        req_ring_differs,
  output logic                        req_pass_differs,
  output logic                        req_group_differs,
  output logic                        req_filter_differs,
  output logic                        req_sample_differs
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

  logic reset_n;
  assign reset_n = rst_n && !first && !second;

  typedef struct packed {
    logic                        write_pop;
    logic                        read_pop;
    logic                        wr_credit;
    logic                        rq_credit;
    logic [SAMPLES-1:0]          req_enable;
    logic [SAMPLES-1:0]          req_write;
    logic [QUAD_BITS-1:0]        req_address;
    logic [SAMPLE_DATA_BITS-1:0] req_data;
    logic                        req_resolve;
    logic                        req_ring;
    logic [1:0]                  req_pass;
    logic                        req_group;
    logic [1:0]                  req_filter;
    logic [1:0]                  req_sample;
  } outputs_t;

  outputs_t gold;
  outputs_t gate;

  rslv_bank_arbiter u_gold (
    .clk, .scan_en, .sb_active, .sb_epoch, .sb_boundary, .sb_queued, .sb_queued_epoch,
    .dbg_req_valid, .dbg_req_quad, .dbg_req_sample,
    .write_valid, .write_quad, .write_mask, .write_epoch, .write_data,
    .read_valid, .read_quad, .read_pass, .read_group, .read_filter,
    .rst_n       (reset_n),
    .write_pop   (gold.write_pop),
    .read_pop    (gold.read_pop),
    .wr_credit   (gold.wr_credit),
    .rq_credit   (gold.rq_credit),
    .req_enable  (gold.req_enable),
    .req_write   (gold.req_write),
    .req_address (gold.req_address),
    .req_data    (gold.req_data),
    .req_resolve (gold.req_resolve),
    .req_ring    (gold.req_ring),
    .req_pass    (gold.req_pass),
    .req_group   (gold.req_group),
    .req_filter  (gold.req_filter),
    .req_sample  (gold.req_sample)
  );

  rslv_bank_arbiter_mutant u_gate (
    .clk, .scan_en, .sb_active, .sb_epoch, .sb_boundary, .sb_queued, .sb_queued_epoch,
    .dbg_req_valid, .dbg_req_quad, .dbg_req_sample,
    .write_valid, .write_quad, .write_mask, .write_epoch, .write_data,
    .read_valid, .read_quad, .read_pass, .read_group, .read_filter,
    .rst_n       (reset_n),
    .write_pop   (gate.write_pop),
    .read_pop    (gate.read_pop),
    .wr_credit   (gate.wr_credit),
    .rq_credit   (gate.rq_credit),
    .req_enable  (gate.req_enable),
    .req_write   (gate.req_write),
    .req_address (gate.req_address),
    .req_data    (gate.req_data),
    .req_resolve (gate.req_resolve),
    .req_ring    (gate.req_ring),
    .req_pass    (gate.req_pass),
    .req_group   (gate.req_group),
    .req_filter  (gate.req_filter),
    .req_sample  (gate.req_sample)
  );

  // compare every output after the reset
  assign write_pop_differs = settled && gold.write_pop != gate.write_pop;
  assign read_pop_differs = settled && gold.read_pop != gate.read_pop;
  assign wr_credit_differs = settled && gold.wr_credit != gate.wr_credit;
  assign rq_credit_differs = settled && gold.rq_credit != gate.rq_credit;
  assign req_enable_differs = settled && gold.req_enable != gate.req_enable;
  assign req_write_differs = settled && gold.req_write != gate.req_write;
  assign req_address_differs = settled && gold.req_address != gate.req_address;
  assign req_data_differs = settled && gold.req_data != gate.req_data;
  assign req_resolve_differs = settled && gold.req_resolve != gate.req_resolve;
  assign req_ring_differs = settled && gold.req_ring != gate.req_ring;
  assign req_pass_differs = settled && gold.req_pass != gate.req_pass;
  assign req_group_differs = settled && gold.req_group != gate.req_group;
  assign req_filter_differs = settled && gold.req_filter != gate.req_filter;
  assign req_sample_differs = settled && gold.req_sample != gate.req_sample;

endmodule
