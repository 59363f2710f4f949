// rslv reference model

package rslv_model_pkg;

  // FP16 constants
  localparam logic [15:0] FP16_ZERO = 16'h0000;
  localparam logic [15:0] FP16_NEGATIVE_ZERO = 16'h8000;
  localparam logic [15:0] FP16_QNAN = 16'h7E00;
  localparam logic [15:0] FP16_POSITIVE_INF = 16'h7C00;
  localparam logic [15:0] FP16_NEGATIVE_INF = 16'hFC00;

  // weights, signed Q2.14
  localparam logic [15:0] WEIGHT_ONE = 16'h4000;
  localparam logic [15:0] WEIGHT_BOX = 16'h1000;

  // filters and output formats
  localparam logic [1:0] FILTER_BOX = 2'd0;
  localparam logic [1:0] FILTER_PROGRAMMED = 2'd1;
  localparam logic [1:0] FILTER_CUSTOM = 2'd2;
  localparam logic [1:0] FILTER_RESERVED = 2'd3;
  localparam logic [1:0] FORMAT_RGBA8 = 2'd0;
  localparam logic [1:0] FORMAT_SRGB8 = 2'd1;
  localparam logic [1:0] FORMAT_RGB10A2 = 2'd2;
  localparam logic [1:0] FORMAT_FP16 = 2'd3;

  // tile and AXI geometry
  localparam int TILE_SIZE = 32;
  localparam int TILE_PIXELS = 1024;
  localparam int BURST_BEATS = 8;
  localparam int BURST_BYTES = 128;
  localparam logic [7:0] BURST_AWLEN = 8'd7;
  localparam logic [2:0] BURST_AWSIZE = 3'd4;
  localparam logic [1:0] BURST_AWBURST = 2'b01;

  typedef logic [63:0] tile_t [TILE_PIXELS];

  typedef struct packed {
    logic [5:0]  width;
    logic [5:0]  height;
    logic [39:0] base;
    logic [15:0] pitch;
    logic [1:0]  format;
  } command_t;

  // Pixel, quad and partition numbering

  function automatic logic [9:0] pixel_index(input int x, input int y);
    return 10'(TILE_SIZE * y + x);
  endfunction

  function automatic int pixel_x(input logic [9:0] pixel);
    return int'(pixel[4:0]);
  endfunction

  function automatic int pixel_y(input logic [9:0] pixel);
    return int'(pixel[9:5]);
  endfunction

  function automatic logic [7:0] quad_of_pixel(input logic [9:0] pixel);
    return {pixel[9:6], pixel[4:1]};
  endfunction

  function automatic logic [1:0] partition_of_pixel(input logic [9:0] pixel);
    return {pixel[5], pixel[0]};
  endfunction

  function automatic logic [9:0] pixel_of_quad(input logic [7:0] quad, input logic [1:0] partition);
    return {quad[7:4], partition[1], quad[3:0], partition[0]};
  endfunction

  // FP16 weighted sum

  function automatic logic is_nan(input logic [15:0] value);
    return value[14:10] == 5'h1F && value[9:0] != 10'd0;
  endfunction

  function automatic logic is_inf(input logic [15:0] value);
    return value[14:10] == 5'h1F && value[9:0] == 10'd0;
  endfunction

  // Round a signed fixed-point sum with LSB 2^-38 to FP16, nearest even.
  function automatic logic [15:0] fixed_to_fp16(input logic signed [63:0] sum);
    logic [63:0] magnitude;
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [63:0] half;
    logic [63:0] encoded;
    int msb;
    int shift;

    if (sum == 0) begin
      return FP16_ZERO;
    end
    magnitude = (sum < 0) ? 64'(-sum) : 64'(sum);

    // find the leading one
    msb = 0;
    for (int i = 0; i < 64; i++) begin
      if (magnitude[i]) begin
        msb = i;
      end
    end

    // pick the quantum, 2^-24 or eleven significant bits
    shift = (msb - 10 > 14) ? msb - 10 : 14;
    quotient = magnitude >> shift;
    remainder = magnitude & ((64'd1 << shift) - 64'd1);
    half = 64'd1 << (shift - 1);

    // round to nearest even
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 64'd1;
    end

    // Add the exponent step above the subnormal quantum to the significand.
    // The hidden bit and a rounding carry then land in the exponent field.
    encoded = (64'(shift - 14) << 10) + quotient;
    if (encoded >= 64'(FP16_POSITIVE_INF)) begin
      encoded = 64'(FP16_POSITIVE_INF);
    end
    return {sum < 0, encoded[14:0]};
  endfunction

  // Sum of four FP16 values (value s at [16s+15:16s]) times four Q2.14 weights,
  // rounded once.
  function automatic logic [15:0] weighted_sum(input logic [63:0] values, input logic [63:0] weights);
    logic [15:0] value;
    logic signed [15:0] weight;
    logic [10:0] significand;
    logic signed [63:0] product;
    logic signed [63:0] sum;
    logic nan;
    logic positive_inf;
    logic negative_inf;
    int exponent;

    sum = '0;
    nan = 1'b0;
    positive_inf = 1'b0;
    negative_inf = 1'b0;

    for (int s = 0; s < 4; s++) begin
      value = values[16*s +: 16];
      weight = weights[16*s +: 16];

      // classify special products
      if (is_nan(value)) begin
        nan = 1'b1;
      end else if (is_inf(value)) begin
        if (weight == 16'sd0) begin
          nan = 1'b1;
        end else if (value[15] ^ weight[15]) begin
          negative_inf = 1'b1;
        end else begin
          positive_inf = 1'b1;
        end

      // add the exact finite product, x * w * 2^38 = m * k * 2^(e-1)
      end else begin
        exponent = (value[14:10] == 5'd0) ? 1 : int'(value[14:10]);
        significand = {value[14:10] != 5'd0, value[9:0]};
        product = 64'(significand) * 64'(weight);
        product = product <<< (exponent - 1);
        sum = value[15] ? sum - product : sum + product;
      end
    end

    if (nan || (positive_inf && negative_inf)) begin
      return FP16_QNAN;
    end
    if (positive_inf) begin
      return FP16_POSITIVE_INF;
    end
    if (negative_inf) begin
      return FP16_NEGATIVE_INF;
    end
    return fixed_to_fp16(sum);
  endfunction

  // Resolve of one pixel

  // Samples s at [64s+63:64s] as RGBA16F (R in the low half word), weight s at [16s+15:16s].
  function automatic logic [63:0] resolve_pixel(input logic [255:0] samples, input logic [63:0] weights);
    logic [63:0] channel_values;
    logic [63:0] pixel;

    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++) begin
        channel_values[16*s +: 16] = samples[64*s + 16*c +: 16];
      end
      pixel[16*c +: 16] = weighted_sum(channel_values, weights);
    end
    return pixel;
  endfunction

  function automatic logic [63:0] box_pixel(input logic [255:0] samples);
    return resolve_pixel(samples, {4{WEIGHT_BOX}});
  endfunction

  function automatic logic [63:0] programmed_pixel(input logic [255:0] samples, input logic [63:0] weights);
    return resolve_pixel(samples, weights);
  endfunction

  // Custom weight w[d][b][s] sits at index 16d + 4b + s, bits [16i+15:16i].
  function automatic logic [63:0] custom_weights_of(input logic [1023:0] custom_weights,
                                                    input int destination, input int partition);
    return custom_weights[16 * (16 * destination + 4 * partition) +: 64];
  endfunction

  // Result y[b->d] of partition b in pass d.
  function automatic logic [63:0] custom_partial(input logic [255:0] samples, input logic [1023:0] custom_weights,
                                                 input int destination, input int partition);
    return resolve_pixel(samples, custom_weights_of(custom_weights, destination, partition));
  endfunction

  // Four partitions' results added at weight 1.0, rounded once more.
  function automatic logic [63:0] add_partials(input logic [255:0] partials);
    logic [63:0] channel_values;
    logic [63:0] pixel;

    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        channel_values[16*b +: 16] = partials[64*b + 16*c +: 16];
      end
      pixel[16*c +: 16] = weighted_sum(channel_values, {4{WEIGHT_ONE}});
    end
    return pixel;
  endfunction

  // Destination pixel d of a quad (numbered as the partitions), from the samples of
  // all four partitions (partition b at [256b+255:256b]).
  function automatic logic [63:0] custom_pixel(input logic [1023:0] quad_samples,
                                               input logic [1023:0] custom_weights, input int destination);
    logic [255:0] partials;

    for (int b = 0; b < 4; b++) begin
      partials[64*b +: 64] = custom_partial(quad_samples[256*b +: 256], custom_weights, destination, b);
    end
    return add_partials(partials);
  endfunction

  // Pixel b of a quad for any filter. The reserved code resolves as box, and
  // from release 1.2 it also sets bit 2 of ERROR.
  function automatic logic [63:0] resolved_pixel(input logic [1:0] filter, input logic [1023:0] quad_samples,
                                                 input logic [63:0] programmed_weights,
                                                 input logic [1023:0] custom_weights, input int partition);
    case (filter)
      FILTER_PROGRAMMED: return programmed_pixel(quad_samples[256*partition +: 256], programmed_weights);
      FILTER_CUSTOM: return custom_pixel(quad_samples, custom_weights, partition);
      default: return box_pixel(quad_samples[256*partition +: 256]);
    endcase
  endfunction

  // Format conversion

  // Clamp to [0, 1] and return round-half-even(v * (2^bits - 1)), NaN as 0.
  function automatic logic [9:0] unorm_code(input logic [15:0] value, input int bits);
    longint maximum;
    longint product;
    longint quotient;
    longint remainder;
    longint half;
    int exponent;
    int shift;

    maximum = (longint'(1) << bits) - 1;
    if (is_nan(value) || value[15]) begin
      return 10'd0;
    end
    if (value[14:0] >= 15'h3C00) begin
      return 10'(maximum);
    end

    // v * maximum = m * maximum * 2^(e-25), exactly
    exponent = (value[14:10] == 5'd0) ? 1 : int'(value[14:10]);
    product = longint'({value[14:10] != 5'd0, value[9:0]}) * maximum;
    shift = 25 - exponent;
    quotient = product >> shift;
    remainder = product & ((longint'(1) << shift) - 1);
    half = longint'(1) << (shift - 1);

    // round to nearest even
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return 10'(quotient);
  endfunction

  function automatic logic [7:0] unorm8(input logic [15:0] value);
    return 8'(unorm_code(value, 8));
  endfunction

  function automatic logic [7:0] srgb8(input logic [15:0] value);
    return rslv_srgb_pkg::srgb_encode(value);
  endfunction

  function automatic logic [31:0] rgba8_unorm(input logic [63:0] pixel);
    return {unorm8(pixel[63:48]), unorm8(pixel[47:32]), unorm8(pixel[31:16]), unorm8(pixel[15:0])};
  endfunction

  function automatic logic [31:0] rgba8_srgb(input logic [63:0] pixel);
    return {unorm8(pixel[63:48]), srgb8(pixel[47:32]), srgb8(pixel[31:16]), srgb8(pixel[15:0])};
  endfunction

  function automatic logic [31:0] rgb10a2_unorm(input logic [63:0] pixel);
    logic [9:0] alpha;

    alpha = unorm_code(pixel[63:48], 2);
    return {alpha[1:0], unorm_code(pixel[47:32], 10), unorm_code(pixel[31:16], 10), unorm_code(pixel[15:0], 10)};
  endfunction

  // The 32-bit formats return their word in [31:0], FP16 the pixel unchanged.
  function automatic logic [63:0] convert_pixel(input logic [63:0] pixel, input logic [1:0] format);
    case (format)
      FORMAT_RGBA8: return 64'(rgba8_unorm(pixel));
      FORMAT_SRGB8: return 64'(rgba8_srgb(pixel));
      FORMAT_RGB10A2: return 64'(rgb10a2_unorm(pixel));
      default: return pixel;
    endcase
  endfunction

  // AXI write stream of a tile

  function automatic int bursts_per_row(input command_t command);
    return (command.format == FORMAT_FP16) ? 2 : 1;
  endfunction

  // Widths and heights above 32 are taken as 32.
  function automatic int valid_rows(input command_t command);
    return (command.height > 6'd32) ? TILE_SIZE : int'(command.height);
  endfunction

  function automatic int valid_columns(input command_t command);
    return (command.width > 6'd32) ? TILE_SIZE : int'(command.width);
  endfunction

  function automatic int expected_burst_count(input command_t command);
    return valid_rows(command) * bursts_per_row(command);
  endfunction

  function automatic int expected_burst_row(input command_t command, input int burst);
    return burst / bursts_per_row(command);
  endfunction

  // Base and pitch ignore their low bits: 7 for 32-bit formats, 8 for FP16.
  function automatic logic [39:0] expected_burst_address(input command_t command, input int burst);
    logic [39:0] alignment;
    logic [39:0] base;
    logic [39:0] pitch;
    int row;
    int half;

    alignment = (command.format == FORMAT_FP16) ? 40'hFF : 40'h7F;
    base = command.base & ~alignment;
    pitch = 40'(command.pitch) & ~alignment;
    row = expected_burst_row(command, burst);
    half = burst % bursts_per_row(command);
    return base + 40'(row) * pitch + 40'(half * BURST_BYTES);
  endfunction

  // Beat 0..7 of burst n. Bytes under a zero strobe carry the converted pixel all the same,
  // so compare only strobed bytes (see masked_equal).
  function automatic void expected_beat(input tile_t tile, input command_t command, input int burst, input int beat,
                                        output logic [127:0] data, output logic [15:0] strobe);
    int row;
    int column;
    logic [63:0] converted;

    row = expected_burst_row(command, burst);
    data = '0;
    strobe = '0;

    // FP16, two pixels a beat
    if (command.format == FORMAT_FP16) begin
      for (int i = 0; i < 2; i++) begin
        column = 2 * (BURST_BEATS * (burst % 2) + beat) + i;
        data[64*i +: 64] = tile[TILE_SIZE * row + column];
        strobe[8*i +: 8] = (column < valid_columns(command)) ? 8'hFF : 8'h00;
      end

    // 32-bit formats, four pixels a beat
    end else begin
      for (int i = 0; i < 4; i++) begin
        column = 4 * beat + i;
        converted = convert_pixel(tile[TILE_SIZE * row + column], command.format);
        data[32*i +: 32] = converted[31:0];
        strobe[4*i +: 4] = (column < valid_columns(command)) ? 4'hF : 4'h0;
      end
    end
  endfunction

  function automatic logic expected_last(input int beat);
    return beat == BURST_BEATS - 1;
  endfunction

  function automatic logic masked_equal(input logic [127:0] expected, input logic [127:0] actual,
                                        input logic [15:0] strobe);
    for (int i = 0; i < 16; i++) begin
      if (strobe[i] && actual[8*i +: 8] !== expected[8*i +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
