// Reference model self-test

// Widen both sides so that one compare serves every result width.
`define CHECK(name, actual, expected) check(name, 128'(actual), 128'(expected))

module rslv_model_test;
  import rslv_model_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [127:0] actual, input logic [127:0] expected);
    if (actual === expected) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: got %0h, expected %0h", name, actual, expected);
    end
  endtask

  function automatic logic [63:0] four(input logic [15:0] first, input logic [15:0] second,
                                       input logic [15:0] third, input logic [15:0] fourth);
    return {fourth, third, second, first};
  endfunction

  function automatic logic [63:0] ones;
    return {4{WEIGHT_ONE}};
  endfunction

  function automatic logic [63:0] box;
    return {4{WEIGHT_BOX}};
  endfunction

  // Same FP16 value in all four channels of each sample.
  function automatic logic [255:0] grey_samples(input logic [63:0] values);
    logic [255:0] samples;

    for (int s = 0; s < 4; s++) begin
      samples[64*s +: 64] = {4{values[16*s +: 16]}};
    end
    return samples;
  endfunction

  function automatic real srgb_curve(input real value);
    if (value <= 0.0031308) begin
      return 12.92 * value;
    end
    return 1.055 * $pow(value, 1.0 / 2.4) - 0.055;
  endfunction

  function automatic real fp16_real(input logic [15:0] value);
    real magnitude;

    if (value[14:10] == 5'd0) begin
      magnitude = real'(value[9:0]) * $pow(2.0, -24.0);
    end else begin
      magnitude = real'({1'b1, value[9:0]}) * $pow(2.0, real'(int'(value[14:10]) - 25));
    end
    return value[15] ? -magnitude : magnitude;
  endfunction

  function automatic longint real_round_even(input real value);
    real lower;
    longint result;

    lower = $floor(value);
    result = longint'(lower);
    if (value - lower > 0.5 || (value - lower == 0.5 && result[0])) begin
      result = result + 1;
    end
    return result;
  endfunction

  logic [1023:0] quad_samples;
  logic [1023:0] custom_weights;
  logic [127:0] data;
  logic [15:0] strobe;
  logic [143:0] sum_cases [400];
  command_t command;
  tile_t tile;
  int misses;
  real worst;

  initial begin
    $display("weighted sums");

    // box and programmed sums
    `CHECK("box 1+1+1+1", weighted_sum(four(16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00), box()), 16'h3C00);
    `CHECK("box 1,2,3,4", weighted_sum(four(16'h3C00, 16'h4000, 16'h4200, 16'h4400), box()), 16'h4100);
    `CHECK("3*0.5 + 0.1", weighted_sum(four(16'h4200, 16'h2E66, 16'h0000, 16'h0000),
                                      four(16'h2000, WEIGHT_ONE, 16'h0000, 16'h0000)), 16'h3E66);
    `CHECK("weight -1", weighted_sum(four(16'h3C00, 16'h0000, 16'h0000, 16'h0000),
                                    four(16'hC000, 16'h0000, 16'h0000, 16'h0000)), 16'hBC00);
    `CHECK("weight -2", weighted_sum(four(16'h3C00, 16'h0000, 16'h0000, 16'h0000),
                                    four(16'h8000, 16'h0000, 16'h0000, 16'h0000)), 16'hC000);
    `CHECK("cancel to subnormal", weighted_sum(four(16'h7BFF, 16'hFBFF, 16'h0001, 16'h0000), ones()), 16'h0001);

    // infinities and NaN
    `CHECK("box +Inf,1,1,1", weighted_sum(four(16'h7C00, 16'h3C00, 16'h3C00, 16'h3C00), box()), 16'h7C00);
    `CHECK("box +Inf,-Inf,1,1", weighted_sum(four(16'h7C00, 16'hFC00, 16'h3C00, 16'h3C00), box()), 16'h7E00);
    `CHECK("Inf times zero weight", weighted_sum(four(16'h7C00, 16'h3C00, 16'h3C00, 16'h3C00),
                                                four(16'h0000, WEIGHT_ONE, WEIGHT_ONE, WEIGHT_ONE)), 16'h7E00);
    `CHECK("+Inf and -Inf times -1", weighted_sum(four(16'h7C00, 16'hFC00, 16'h0000, 16'h0000),
                                                 four(WEIGHT_ONE, 16'hC000, 16'h0000, 16'h0000)), 16'h7C00);
    `CHECK("+Inf times -1", weighted_sum(four(16'h7C00, 16'h3C00, 16'h0000, 16'h0000),
                                        four(16'hC000, WEIGHT_ONE, 16'h0000, 16'h0000)), 16'hFC00);
    `CHECK("signalling NaN", weighted_sum(four(16'h7C01, 16'h0000, 16'h0000, 16'h0000), box()), 16'h7E00);
    `CHECK("negative NaN", weighted_sum(four(16'h3C00, 16'hFE00, 16'h0000, 16'h0000), box()), 16'h7E00);
    `CHECK("NaN times zero weight", weighted_sum(four(16'h7E00, 16'h3C00, 16'h0000, 16'h0000),
                                                four(16'h0000, WEIGHT_ONE, 16'h0000, 16'h0000)), 16'h7E00);

    // subnormals
    `CHECK("box of four 2^-24", weighted_sum(four(16'h0001, 16'h0001, 16'h0001, 16'h0001), box()), 16'h0001);
    `CHECK("2^-26 to +0", weighted_sum(four(16'h0001, 16'h0000, 16'h0000, 16'h0000), box()), 16'h0000);
    `CHECK("-2^-26 to -0", weighted_sum(four(16'h8001, 16'h0000, 16'h0000, 16'h0000), box()), 16'h8000);
    `CHECK("half quantum tie to 0", weighted_sum(four(16'h0002, 16'h0000, 16'h0000, 16'h0000), box()), 16'h0000);
    `CHECK("1.5 quanta tie to 2", weighted_sum(four(16'h0006, 16'h0000, 16'h0000, 16'h0000), box()), 16'h0002);
    `CHECK("2.5 quanta tie to 2", weighted_sum(four(16'h000A, 16'h0000, 16'h0000, 16'h0000), box()), 16'h0002);
    `CHECK("3.5 quanta tie to 4", weighted_sum(four(16'h000E, 16'h0000, 16'h0000, 16'h0000), box()), 16'h0004);
    `CHECK("largest subnormal", weighted_sum(four(16'h03FF, 16'h0000, 16'h0000, 16'h0000), ones()), 16'h03FF);
    `CHECK("subnormals to normal", weighted_sum(four(16'h0200, 16'h0200, 16'h0000, 16'h0000), ones()), 16'h0400);
    `CHECK("2^-24 times 1.99994", weighted_sum(four(16'h0001, 16'h0000, 16'h0000, 16'h0000),
                                              four(16'h7FFF, 16'h0000, 16'h0000, 16'h0000)), 16'h0002);

    // overflow
    `CHECK("4 x 65504", weighted_sum(four(16'h7BFF, 16'h7BFF, 16'h7BFF, 16'h7BFF), ones()), 16'h7C00);
    `CHECK("4 x -65504", weighted_sum(four(16'hFBFF, 16'hFBFF, 16'hFBFF, 16'hFBFF), ones()), 16'hFC00);
    `CHECK("box 65504", weighted_sum(four(16'h7BFF, 16'h7BFF, 16'h7BFF, 16'h7BFF), box()), 16'h7BFF);
    `CHECK("65520 to Inf", weighted_sum(four(16'h7BFF, 16'h4C00, 16'h0000, 16'h0000), ones()), 16'h7C00);
    `CHECK("65512 to 65504", weighted_sum(four(16'h7BFF, 16'h4800, 16'h0000, 16'h0000), ones()), 16'h7BFF);
    `CHECK("65504 times 1.99994", weighted_sum(four(16'h7BFF, 16'h0000, 16'h0000, 16'h0000),
                                              four(16'h7FFF, 16'h0000, 16'h0000, 16'h0000)), 16'h7C00);

    // ties to even
    `CHECK("1 + 2^-11 tie down", weighted_sum(four(16'h3C00, 16'h1000, 16'h0000, 16'h0000), ones()), 16'h3C00);
    `CHECK("1 + 3 * 2^-11 tie up", weighted_sum(four(16'h3C01, 16'h1000, 16'h0000, 16'h0000), ones()), 16'h3C02);
    `CHECK("1 + 2^-11 + 2^-24", weighted_sum(four(16'h3C00, 16'h1000, 16'h0001, 16'h0000), ones()), 16'h3C01);

    // signed zero
    `CHECK("box of -0", weighted_sum(four(16'h8000, 16'h8000, 16'h8000, 16'h8000), box()), 16'h0000);
    `CHECK("1 - 1", weighted_sum(four(16'h3C00, 16'hBC00, 16'h0000, 16'h0000), ones()), 16'h0000);
    `CHECK("0 times -1", weighted_sum(four(16'h0000, 16'h0000, 16'h0000, 16'h0000),
                                     four(16'hC000, 16'h0000, 16'h0000, 16'h0000)), 16'h0000);

    // compare with vectors computed in exact rational arithmetic
    $display("reading tests/cases/weighted_sum_cases.hex");
    // Fill with ones first, because a missing file or line would otherwise leave zeros that pass.
    for (int i = 0; i < 400; i++) begin
      sum_cases[i] = '1;
    end
    $readmemh("tests/cases/weighted_sum_cases.hex", sum_cases);
    misses = 0;
    for (int i = 0; i < 400; i++) begin
      if (weighted_sum(sum_cases[i][143:80], sum_cases[i][79:16]) !== sum_cases[i][15:0]) begin
        misses++;
        $display("FAIL vector %0d: %h", i, sum_cases[i]);
      end
    end
    `CHECK("400 exact vectors", misses, 0);

    $display("pixel resolve");

    // box pixel, channels apart
    `CHECK("box pixel", box_pixel({{16'h3C00, 16'h0000, 16'h3800, 16'h4400},
                                  {16'h3C00, 16'h0000, 16'h3800, 16'h4200},
                                  {16'h3C00, 16'h0000, 16'h3800, 16'h4000},
                                  {16'h3C00, 16'h7C00, 16'h3800, 16'h3C00}}),
          64'h3C00_7C00_3800_4100);
    `CHECK("programmed pixel", programmed_pixel(grey_samples(four(16'h4200, 16'h2E66, 16'h0000, 16'h0000)),
                                               four(16'h2000, WEIGHT_ONE, 16'h0000, 16'h0000)),
          {4{16'h3E66}});

    // custom filter rounds each partition result before the sum
    quad_samples = '0;
    custom_weights = '0;
    quad_samples[0 +: 256] = grey_samples(four(16'h3C00, 16'h1000, 16'h0000, 16'h0000));
    quad_samples[256 +: 256] = grey_samples(four(16'h1000, 16'h0000, 16'h0000, 16'h0000));
    custom_weights[16 * 0 +: 64] = four(WEIGHT_ONE, WEIGHT_ONE, 16'h0000, 16'h0000);
    custom_weights[16 * 4 +: 64] = four(WEIGHT_ONE, 16'h0000, 16'h0000, 16'h0000);
    `CHECK("custom partial b0", custom_partial(quad_samples[0 +: 256], custom_weights, 0, 0), {4{16'h3C00}});
    `CHECK("custom two roundings", custom_pixel(quad_samples, custom_weights, 0), {4{16'h3C00}});
    `CHECK("custom zero weights", custom_pixel(quad_samples, custom_weights, 1), 64'h0);

    // custom destination 2 sums 1 + 2 + 3 + 4
    quad_samples[0 +: 256] = grey_samples({4{16'h3C00}});
    quad_samples[256 +: 256] = grey_samples({4{16'h4000}});
    quad_samples[512 +: 256] = grey_samples({4{16'h4200}});
    quad_samples[768 +: 256] = grey_samples({4{16'h4400}});
    custom_weights[16 * 32 +: 256] = {16{WEIGHT_BOX}};
    `CHECK("custom 1+2+3+4", resolved_pixel(FILTER_CUSTOM, quad_samples, 64'h0, custom_weights, 2), {4{16'h4900}});
    `CHECK("filter box", resolved_pixel(FILTER_BOX, quad_samples, 64'h0, custom_weights, 3), {4{16'h4400}});
    `CHECK("filter programmed", resolved_pixel(FILTER_PROGRAMMED, quad_samples, four(16'h2000, 16'h0, 16'h0, 16'h0),
                                              custom_weights, 1), {4{16'h3C00}});

    $display("conversions");

    // UNORM edges
    `CHECK("unorm8 0.5", unorm8(16'h3800), 8'd128);
    `CHECK("unorm8 0.25", unorm8(16'h3400), 8'd64);
    `CHECK("unorm8 0.75", unorm8(16'h3A00), 8'd191);
    `CHECK("unorm8 1.0", unorm8(16'h3C00), 8'd255);
    `CHECK("unorm8 below 1", unorm8(16'h3BFF), 8'd255);
    `CHECK("unorm8 2^-8", unorm8(16'h1C00), 8'd1);
    `CHECK("unorm8 2^-9", unorm8(16'h1800), 8'd0);
    `CHECK("unorm8 NaN", unorm8(16'h7E00), 8'd0);
    `CHECK("unorm8 -0", unorm8(16'h8000), 8'd0);
    `CHECK("unorm8 -1", unorm8(16'hBC00), 8'd0);
    `CHECK("unorm8 +Inf", unorm8(16'h7C00), 8'd255);
    `CHECK("unorm8 -Inf", unorm8(16'hFC00), 8'd0);
    `CHECK("unorm8 2.0", unorm8(16'h4000), 8'd255);
    `CHECK("unorm10 0.5", unorm_code(16'h3800, 10), 10'd512);
    `CHECK("unorm10 0.25", unorm_code(16'h3400, 10), 10'd256);
    `CHECK("unorm10 1.0", unorm_code(16'h3C00, 10), 10'd1023);
    `CHECK("unorm2 0.5", unorm_code(16'h3800, 2), 10'd2);
    `CHECK("unorm2 0.25", unorm_code(16'h3400, 2), 10'd1);
    `CHECK("unorm2 0.75", unorm_code(16'h3A00, 2), 10'd2);
    `CHECK("unorm2 1.0", unorm_code(16'h3C00, 2), 10'd3);

    // sRGB edges
    `CHECK("srgb 0.5", srgb8(16'h3800), 8'd188);
    `CHECK("srgb 0.1", srgb8(16'h2E66), 8'd89);
    `CHECK("srgb 2^-8", srgb8(16'h1C00), 8'd13);
    `CHECK("srgb 2^-12", srgb8(16'h0C00), 8'd1);
    `CHECK("srgb below 1", srgb8(16'h3BFF), 8'd255);
    `CHECK("srgb 1.0", srgb8(16'h3C00), 8'd255);
    `CHECK("srgb +Inf", srgb8(16'h7C00), 8'd255);
    `CHECK("srgb NaN", srgb8(16'hFE01), 8'd0);
    `CHECK("srgb -0.5", srgb8(16'hB800), 8'd0);

    // pixel words
    `CHECK("rgba8 word", rgba8_unorm(64'h3C00_0000_3800_3C00), 32'hFF00_80FF);
    `CHECK("srgb8 word", rgba8_srgb(64'h3800_3800_3800_3800), 32'h80BC_BCBC);
    `CHECK("rgb10a2 word", rgb10a2_unorm(64'h3800_3C00_3800_0000), 32'hBFF8_0000);
    `CHECK("fp16 word", convert_pixel(64'h1234_5678_9ABC_DEF0, FORMAT_FP16), 64'h1234_5678_9ABC_DEF0);
    `CHECK("rgba8 convert", convert_pixel(64'h3C00_0000_3800_3C00, FORMAT_RGBA8), 64'hFF00_80FF);

    // sweep every value against real arithmetic
    $display("sweeping all FP16 values");
    misses = 0;
    worst = 0.0;
    for (int h = 0; h < 65536; h++) begin
      logic [15:0] value;
      real linear;
      real error;

      value = 16'(h);
      linear = fp16_real(value);
      if (is_nan(value) || value[15]) begin
        misses += (srgb8(value) != 8'd0 || unorm8(value) != 8'd0 || unorm_code(value, 10) != 10'd0) ? 1 : 0;
      end else if (value[14:0] >= 15'h3C00) begin
        misses += (srgb8(value) != 8'd255 || unorm8(value) != 8'd255 || unorm_code(value, 10) != 10'd1023) ? 1 : 0;
      end else begin
        error = real'(srgb8(value)) - 255.0 * srgb_curve(linear);
        error = (error < 0.0) ? -error : error;
        worst = (error > worst) ? error : worst;
        misses += (longint'(unorm8(value)) != real_round_even(linear * 255.0)) ? 1 : 0;
        misses += (longint'(unorm_code(value, 10)) != real_round_even(linear * 1023.0)) ? 1 : 0;
        misses += (longint'(unorm_code(value, 2)) != real_round_even(linear * 3.0)) ? 1 : 0;
      end
    end
    $display("largest sRGB error %0.4f code", worst);
    `CHECK("unorm and clamp sweep", misses, 0);
    `CHECK("srgb within 0.54 code", worst <= 0.54, 1'b1);

    $display("numbering");

    // pixel, quad and partition
    `CHECK("pixel (5,3)", pixel_index(5, 3), 10'd101);
    `CHECK("quad of 101", quad_of_pixel(10'd101), 8'd18);
    `CHECK("partition of 101", partition_of_pixel(10'd101), 2'd3);
    `CHECK("quad 0 partition 1", pixel_of_quad(8'd0, 2'd1), 10'd1);
    `CHECK("quad 0 partition 2", pixel_of_quad(8'd0, 2'd2), 10'd32);
    `CHECK("quad 255 partition 3", pixel_of_quad(8'd255, 2'd3), 10'd1023);
    misses = 0;
    for (int p = 0; p < 1024; p++) begin
      misses += (pixel_of_quad(quad_of_pixel(10'(p)), partition_of_pixel(10'(p))) != 10'(p)) ? 1 : 0;
      misses += (pixel_index(pixel_x(10'(p)), pixel_y(10'(p))) != 10'(p)) ? 1 : 0;
    end
    `CHECK("numbering round trip", misses, 0);

    $display("AXI stream");

    // RGBA8, partial tile, unaligned base
    for (int p = 0; p < 1024; p++) begin
      tile[p] = {16'h3C00, 16'h0000, 16'h3800, p[0] ? 16'h0000 : 16'h3C00};
    end
    command = '{width: 6'd5, height: 6'd3, base: 40'h10_0000_107F, pitch: 16'h1080, format: FORMAT_RGBA8};
    `CHECK("rgba8 burst count", expected_burst_count(command), 3);
    `CHECK("rgba8 burst 0 address", expected_burst_address(command, 0), 40'h10_0000_1000);
    `CHECK("rgba8 burst 2 address", expected_burst_address(command, 2), 40'h10_0000_3100);
    expected_beat(tile, command, 1, 1, data, strobe);
    `CHECK("rgba8 beat data", data, 128'hFF008000_FF0080FF_FF008000_FF0080FF);
    `CHECK("rgba8 beat strobe", strobe, 16'h000F);
    expected_beat(tile, command, 0, 0, data, strobe);
    `CHECK("rgba8 full beat strobe", strobe, 16'hFFFF);
    expected_beat(tile, command, 2, 2, data, strobe);
    `CHECK("rgba8 empty beat strobe", strobe, 16'h0000);
    `CHECK("last beat", expected_last(7), 1'b1);
    `CHECK("not last beat", expected_last(6), 1'b0);

    // sRGB and RGB10A2 beats
    command.format = FORMAT_SRGB8;
    expected_beat(tile, command, 0, 0, data, strobe);
    `CHECK("srgb8 beat data", data, 128'hFF00BC00_FF00BCFF_FF00BC00_FF00BCFF);
    command.format = FORMAT_RGB10A2;
    expected_beat(tile, command, 0, 0, data, strobe);
    `CHECK("rgb10a2 beat data", data, 128'hC0080000_C00803FF_C0080000_C00803FF);

    // FP16, two bursts a row
    for (int p = 0; p < 1024; p++) begin
      tile[p] = 64'h1234_0000_0000_0000 | 64'(p);
    end
    command = '{width: 6'd21, height: 6'd32, base: 40'h20_0000_00FF, pitch: 16'h2180, format: FORMAT_FP16};
    `CHECK("fp16 burst count", expected_burst_count(command), 64);
    `CHECK("fp16 burst 1 address", expected_burst_address(command, 1), 40'h20_0000_0080);
    `CHECK("fp16 burst 3 address", expected_burst_address(command, 3), 40'h20_0000_2180);
    expected_beat(tile, command, 1, 2, data, strobe);
    `CHECK("fp16 beat data", data, {64'h1234_0000_0000_0015, 64'h1234_0000_0000_0014});
    `CHECK("fp16 beat strobe", strobe, 16'h00FF);
    expected_beat(tile, command, 3, 7, data, strobe);
    `CHECK("fp16 last beat data", data, {64'h1234_0000_0000_003F, 64'h1234_0000_0000_003E});
    `CHECK("fp16 last beat strobe", strobe, 16'h0000);

    // heights outside 1..32
    command.height = 6'd0;
    `CHECK("height 0 burst count", expected_burst_count(command), 0);
    command.height = 6'd40;
    `CHECK("height 40 burst count", expected_burst_count(command), 64);

    // strobed compare
    `CHECK("masked equal", masked_equal(128'h11, 128'hFF00_0000_0000_0000_0000_0000_0000_0011, 16'h00FF), 1'b1);
    `CHECK("masked differ", masked_equal(128'h11, 128'h12, 16'h0001), 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reference model self-test failed");
    end
    $finish;
  end

endmodule
