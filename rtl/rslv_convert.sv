// Output format conversion

module rslv_convert (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_format,
  input  logic [255:0] in_data,

  // out_data and out_fp16 hold from out_valid until the next out_valid
  output logic         out_valid,
  output logic         out_fp16,
  output logic [255:0] out_data
);

  import rslv_pkg::*;
  import rslv_srgb_pkg::*;

  localparam int CHANNELS = 16;
  localparam int PRODUCT_BITS = 21;

  // Each channel keeps one word between the stages: the scaled mantissa and its rounding
  // position for the UNORM codes, the sRGB segment with the position inside it, or the
  // FP16 value itself.
  logic stage_valid;
  logic [1:0] stage_format;
  logic [CHANNELS-1:0] stage_zero;
  logic [CHANNELS-1:0] stage_full;
  logic [PRODUCT_BITS-1:0] stage_word [CHANNELS];
  logic [4:0] stage_drop [CHANNELS];
  logic [1:0] stage_rest_high [CHANNELS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_format <= in_format;
  end

  // scale each channel by 2^k - 1 and find its rounding position
  for (genvar i = 0; i < CHANNELS; i++) begin : g_scale
    logic [FP16_BITS-1:0] value;
    logic [10:0] mantissa;
    logic [4:0] exponent;
    logic [PRODUCT_BITS-1:0] shifted;

    assign value = in_data[FP16_BITS*i +: FP16_BITS];
    assign mantissa = {value[14:10] != 5'd0, value[9:0]};
    assign exponent = (value[14:10] == 5'd0) ? 5'd1 : value[14:10];

    // select k of the channel's code, so one subtractor serves every format
    always_comb begin
      if (in_format == FORMAT_RGB10A2 && i % 4 == 3) begin
        shifted = PRODUCT_BITS'({mantissa, 2'b0});
      end else if (in_format == FORMAT_RGB10A2) begin
        shifted = PRODUCT_BITS'({mantissa, 10'b0});
      end else begin
        shifted = PRODUCT_BITS'({mantissa, 8'b0});
      end
    end

    // clamp NaN, negatives and values of 1.0 or more
    always_ff @(posedge clk) begin
      stage_zero[i] <= value[15] || (value[14:10] == 5'h1F && value[9:0] != 10'd0);
      stage_full[i] <= (value[14:10] >= 5'd15);
    end

    // The value is mantissa * 2^(exponent - 25), so the code's bits below the binary
    // point start 24 - exponent places up, with one guard bit under the LSB.
    // The sRGB table is read here and interpolated in the next stage, so that neither
    // stage holds the whole table function.
    logic [SRGB_SEGMENT_BITS+3:0] segment;

    assign segment = value[SRGB_REST_BITS+SRGB_SEGMENT_BITS+3:SRGB_REST_BITS];

    if (i % 4 != 3) begin : g_rest
      always_ff @(posedge clk) begin
        stage_rest_high[i] <= value[SRGB_REST_BITS-1:5];
      end
    end

    always_ff @(posedge clk) begin
      if (in_format == FORMAT_FP16) begin
        stage_drop[i] <= 5'd24 - exponent;
        stage_word[i] <= PRODUCT_BITS'(value);
      end else if (in_format == FORMAT_SRGB8 && i % 4 != 3) begin
        stage_drop[i] <= value[4:0];
        stage_word[i] <= PRODUCT_BITS'({srgb_slope(segment), srgb_base(segment)});
      end else begin
        stage_drop[i] <= 5'd24 - exponent;
        stage_word[i] <= shifted - PRODUCT_BITS'(mantissa);
      end
    end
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

    assign shifted = 11'(stage_word[i] >> stage_drop[i]);
    assign below_guard = stage_word[i] & ((PRODUCT_BITS'(1) << stage_drop[i]) - 1'b1);
    assign sticky = (below_guard != '0);
    assign guard = shifted[0];
    assign truncated = shifted[10:1];

    always_comb begin
      if (stage_format == FORMAT_RGB10A2 && i % 4 == 3) begin
        full_code = 10'd3;
      end else if (stage_format == FORMAT_RGB10A2) begin
        full_code = 10'd1023;
      end else begin
        full_code = 10'd255;
      end
    end

    always_comb begin
      if (stage_zero[i]) begin
        unorm_code[i] = 10'd0;
      end else if (stage_full[i]) begin
        unorm_code[i] = full_code;
      end else begin
        unorm_code[i] = truncated + 10'(guard && (sticky || truncated[0]));
      end
    end

    // interpolate in the segment and round half up, as srgb_encode does
    if (i % 4 != 3) begin : g_srgb
      logic [SRGB_SLOPE_BITS+SRGB_REST_BITS-1:0] rise;
      logic [SRGB_BASE_BITS-1:0] fixed;

      assign rise = stage_word[i][SRGB_BASE_BITS +: SRGB_SLOPE_BITS] * {stage_rest_high[i], stage_drop[i]};
      assign fixed = stage_word[i][SRGB_BASE_BITS-1:0] + SRGB_BASE_BITS'(rise >> SRGB_REST_BITS)
                   + SRGB_BASE_BITS'(1 << (SRGB_FRACTION_BITS - 1));

      always_comb begin
        if (stage_zero[i]) begin
          srgb_code[i] = 8'd0;
        end else if (stage_full[i]) begin
          srgb_code[i] = 8'd255;
        end else begin
          srgb_code[i] = fixed[SRGB_BASE_BITS-1:SRGB_FRACTION_BITS];
        end
      end
    end else begin : g_alpha
      assign srgb_code[i] = 8'd0;
    end
  end

  // pack the pixels
  logic [255:0] packed_data;

  always_comb begin
    packed_data = '0;
    for (int p = 0; p < 4; p++) begin
      case (stage_format)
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
          for (int c = 0; c < 4; c++) begin
            packed_data[PIXEL_WIDTH*p + FP16_BITS*c +: FP16_BITS] = stage_word[4*p + c][FP16_BITS-1:0];
          end
        end
      endcase
    end
  end

  // output register, loaded only by a quad so that staging can read an FP16 quad twice
  logic output_clk;

  rslv_icg u_output_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    out_fp16 <= (stage_format == FORMAT_FP16);
    out_data <= packed_data;
  end

endmodule
