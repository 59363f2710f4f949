// Sample weight registers

module rslv_bank_weights
  import rslv_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               cfg_valid,
  input  logic [4:0]                         cfg_index,
  input  logic [WEIGHT_BITS-1:0]             cfg_data,

  // RD stage of a resolve read
  input  logic                               rd_resolve,
  input  logic [1:0]                         rd_pass,
  input  logic [1:0]                         rd_filter,

  // XB stage, sample s in bits [16s+15:16s]
  output logic [SAMPLES*WEIGHT_BITS-1:0]     xb_weights
);

  localparam int CUSTOM_WEIGHTS = 4 * SAMPLES;

  // register the inputs
  logic                   entry_valid;
  logic [4:0]             entry_index;
  logic [WEIGHT_BITS-1:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= cfg_index;
    entry_data <= cfg_data;
  end

  // write custom w[d][s] at index 4d+s and programmed w[s] at 16+s
  logic [WEIGHT_BITS-1:0] custom [CUSTOM_WEIGHTS];
  logic [WEIGHT_BITS-1:0] programmed [SAMPLES];

  // Reset the weights to zero, as the ring registers that mirror them are.
  for (genvar i = 0; i < CUSTOM_WEIGHTS; i++) begin : g_custom
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        custom[i] <= '0;
      end else if (entry_valid && entry_index == 5'(i)) begin
        custom[i] <= entry_data;
      end
    end
  end

  for (genvar s = 0; s < SAMPLES; s++) begin : g_programmed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        programmed[s] <= '0;
      end else if (entry_valid && entry_index == 5'(CUSTOM_WEIGHTS + s)) begin
        programmed[s] <= entry_data;
      end
    end
  end

  // select the filter's weights a cycle ahead of the lanes
  logic [SAMPLES*WEIGHT_BITS-1:0] selected;

  for (genvar s = 0; s < SAMPLES; s++) begin : g_select
    always_comb begin
      case (rd_filter)
        FILTER_PROGRAMMED: selected[WEIGHT_BITS*s +: WEIGHT_BITS] = programmed[s];
        FILTER_CUSTOM:     selected[WEIGHT_BITS*s +: WEIGHT_BITS] = custom[SAMPLES*rd_pass + s];
        default:           selected[WEIGHT_BITS*s +: WEIGHT_BITS] = WEIGHT_BOX;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rd_resolve) begin
      xb_weights <= selected;
    end
  end

endmodule
