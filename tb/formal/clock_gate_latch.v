// Clock-gate latch as a wire

// Each flop behind a clock gate takes the latch's output as its enable. The
// latch is open while the clock is low, so at the rising edge it holds the
// enable of the cycle that ends there, and a wire gives the same.
(* techmap_celltype = "$dlatch" *)
module clock_gate_latch (EN, D, Q);
  parameter WIDTH = 1;
  parameter EN_POLARITY = 1'b1;

  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = EN_POLARITY;

  assign Q = D;
endmodule
