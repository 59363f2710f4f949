// Weighted FP16 reduction lane

module rslv_lane (
  input  logic        clk,
  input  logic [63:0] values,
  input  logic [63:0] weights,
  output logic [15:0] result
);

endmodule
