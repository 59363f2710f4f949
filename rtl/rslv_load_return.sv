// Load-return pipeline

module rslv_load_return (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_valid;
  logic [255:0] stage2_data;
  logic         stage2_clk;

  // Keep valid without reset so that a core reset loses no transfer.
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage2_valid <= stage1_valid;
  end

  // gate data stages by valid
  rslv_icg u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  rslv_icg u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data = stage2_data;

endmodule
