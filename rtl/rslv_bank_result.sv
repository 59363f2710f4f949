// Lane tracking and result register

module rslv_bank_result
  import rslv_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      xb_resolve,
  input  logic                      li_resolve,
  input  logic [1:0]                li_pass,
  input  logic                      li_group,

  // lane l in bits [16l+15:16l]
  input  logic [LANES*FP16_BITS-1:0] lane_result,
  output logic                      lane_enable,

  output logic                      res_valid,
  output logic [1:0]                res_pass,
  output logic [PIXEL_WIDTH-1:0]    res_data
);

  // follow each resolve read through the lanes
  logic [LANE_LATENCY-1:0] busy;
  logic [1:0]              pass [LANE_LATENCY];
  logic                    group [LANE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= {busy[LANE_LATENCY-2:0], li_resolve};
    end
  end

  always_ff @(posedge clk) begin
    pass[0] <= li_pass;
    group[0] <= li_group;
    for (int i = 1; i < LANE_LATENCY; i++) begin
      pass[i] <= pass[i-1];
      group[i] <= group[i-1];
    end
  end

  // The lanes register their inputs at the end of the XB cycle and produce the result
  // LANE_LATENCY edges later, so their clock runs from XB until the last stage loads.
  assign lane_enable = xb_resolve || li_resolve || (|busy[LANE_LATENCY-2:0]);

  logic done;

  assign done = busy[LANE_LATENCY-1];

  // Arm the checks once the reset has been seen low. The flag starts clear even from a
  // random start and drives nothing else, so synthesis drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // assemble the pixel
  if (LANES == 4) begin : g_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_valid <= 1'b0;
      end else begin
        res_valid <= done;
      end
    end

    always_ff @(posedge clk) begin
      if (done) begin
        res_pass <= pass[LANE_LATENCY-1];
        res_data <= lane_result;
      end
    end
  end else begin : g_half
    // hold red and green until the second group brings blue and alpha
    logic                   done_group;
    logic                   half_valid;
    logic [2*FP16_BITS-1:0] half_data;

    assign done_group = group[LANE_LATENCY-1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_valid <= 1'b0;
        res_valid <= 1'b0;
      end else begin
        if (done) begin
          half_valid <= !done_group;
        end
        res_valid <= done && done_group;
      end
    end

    always_ff @(posedge clk) begin
      if (done && !done_group) begin
        half_data <= lane_result;
      end
    end

    always_ff @(posedge clk) begin
      if (done && done_group) begin
        res_pass <= pass[LANE_LATENCY-1];
        res_data <= {lane_result, half_data};
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_applied && done) begin
        assert (half_valid == done_group)
          else $error("channel group %0d out of order", done_group);
      end
    end
  end

endmodule
