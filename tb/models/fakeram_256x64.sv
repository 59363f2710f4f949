// Simulation model of the 256x64 tile-memory macro

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // A write replaces the whole word, and a read of the word being written returns
  // the old data. With the macro disabled the output keeps its last value.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      corrupt();
    end
  end

  // Unknown controls give unknown data, and an access that may write spoils the word
  // it may reach, or every word when the address is unknown.
  task automatic corrupt();
    rd_out <= 'x;
    if (we_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end else begin
        memory[addr_in] <= 'x;
      end
    end
  endtask

endmodule
