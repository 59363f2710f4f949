// Output format conversion

module rslv_convert (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_format,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic         out_fp16,
  output logic [255:0] out_data
);

  import rslv_pkg::*;
  import rslv_srgb_pkg::*;

  localparam int CHANNELS = 16;
  localparam int PRODUCT_BITS = 21;

  // register the quad at entry
  logic input_valid;
  logic [1:0] input_format;
  logic [255:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_format <= in_format;
      input_data <= in_data;
    end
  end

  // scale each channel by 2^k - 1 and find its rounding position
  logic [CHANNELS-1:0] scale_zero;
  logic [CHANNELS-1:0] scale_full;
  logic [PRODUCT_BITS-1:0] scale_product [CHANNELS];
  logic [4:0] scale_drop [CHANNELS];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_scale
    logic [FP16_BITS-1:0] value;
    logic [10:0] mantissa;
    logic [4:0] exponent;

    assign value = input_data[FP16_BITS*i +: FP16_BITS];
    assign mantissa = {value[14:10] != 5'd0, value[9:0]};
    assign exponent = (value[14:10] == 5'd0) ? 5'd1 : value[14:10];

    // clamp NaN, negatives and values of 1.0 or more
    always_ff @(posedge clk) begin
      scale_zero[i] <= value[15] || (value[14:10] == 5'h1F && value[9:0] != 10'd0);
      scale_full[i] <= (value[14:10] >= 5'd15);
    end

    // The value is mantissa * 2^(exponent - 25), so the code's bits below the binary
    // point start 24 - exponent places up, with one guard bit under the LSB.
    always_ff @(posedge clk) begin
      scale_drop[i] <= 5'd24 - exponent;
      if (input_format == FORMAT_RGB10A2 && i % 4 == 3) begin
        scale_product[i] <= PRODUCT_BITS'({mantissa, 2'b0}) - PRODUCT_BITS'(mantissa);
      end else if (input_format == FORMAT_RGB10A2) begin
        scale_product[i] <= PRODUCT_BITS'({mantissa, 10'b0}) - PRODUCT_BITS'(mantissa);
      end else begin
        scale_product[i] <= PRODUCT_BITS'({mantissa, 8'b0}) - PRODUCT_BITS'(mantissa);
      end
    end
  end

  logic scale_valid;
  logic [1:0] scale_format;
  logic [255:0] scale_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_format <= input_format;
    scale_data <= input_data;
  end

  // round each channel to nearest even
  logic [9:0] unorm_code [CHANNELS];
  logic [7:0] srgb_code [CHANNELS];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_round
    logic [10:0] shifted;
    logic [PRODUCT_BITS-1:0] below_guard;
    logic sticky;
    logic guard;
    logic [9:0] truncated;
    logic [9:0] full_code;

    assign shifted = 11'(scale_product[i] >> scale_drop[i]);
    assign below_guard = scale_product[i] & ((PRODUCT_BITS'(1) << scale_drop[i]) - 1'b1);
    assign sticky = (below_guard != '0);
    assign guard = shifted[0];
    assign truncated = shifted[10:1];

    always_comb begin
      if (scale_format == FORMAT_RGB10A2 && i % 4 == 3) begin
        full_code = 10'd3;
      end else if (scale_format == FORMAT_RGB10A2) begin
        full_code = 10'd1023;
      end else begin
        full_code = 10'd255;
      end
    end

    always_comb begin
      if (scale_zero[i]) begin
        unorm_code[i] = 10'd0;
      end else if (scale_full[i]) begin
        unorm_code[i] = full_code;
      end else begin
        unorm_code[i] = truncated + 10'(guard && (sticky || truncated[0]));
      end
    end

    if (i % 4 != 3) begin : g_srgb
      assign srgb_code[i] = srgb_encode(scale_data[FP16_BITS*i +: FP16_BITS]);
    end else begin : g_alpha
      assign srgb_code[i] = 8'd0;
    end
  end

  // pack the pixels
  logic [255:0] packed_data;

  always_comb begin
    packed_data = '0;
    for (int p = 0; p < 4; p++) begin
      case (scale_format)
        FORMAT_RGBA8: begin
          for (int c = 0; c < 4; c++) begin
            packed_data[32*p + 8*c +: 8] = unorm_code[4*p + c][7:0];
          end
        end
        FORMAT_SRGB8: begin
          for (int c = 0; c < 3; c++) begin
            packed_data[32*p + 8*c +: 8] = srgb_code[4*p + c];
          end
          packed_data[32*p + 24 +: 8] = unorm_code[4*p + 3][7:0];
        end
        FORMAT_RGB10A2: begin
          for (int c = 0; c < 3; c++) begin
            packed_data[32*p + 10*c +: 10] = unorm_code[4*p + c];
          end
          packed_data[32*p + 30 +: 2] = unorm_code[4*p + 3][1:0];
        end
        default: begin
          packed_data[PIXEL_WIDTH*p +: PIXEL_WIDTH] = scale_data[PIXEL_WIDTH*p +: PIXEL_WIDTH];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_fp16 <= (scale_format == FORMAT_FP16);
    out_data <= packed_data;
  end

endmodule
