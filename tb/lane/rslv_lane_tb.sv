// Lane unit testbench

`timescale 1ns/100fs

module rslv_lane_tb;

  import rslv_pkg::*;

  localparam real PERIOD_NS = 0.937;

  logic        clk = 1'b0;
  logic [63:0] values = '0;
  logic [63:0] weights = '0;
  logic [15:0] result;

  rslv_lane dut (
    .clk(clk),
    .values(values),
    .weights(weights),
    .result(result)
  );

  // plain-sum lane, as the top's adder tree uses it
  logic [15:0] unit_result;

  rslv_lane #(
    .UNIT_WEIGHTS(1'b1)
  ) unit_dut (
    .clk(clk),
    .values(values),
    .weights(weights),
    .result(unit_result)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // run settings
  int unsigned vector_count = 200000;
  int unsigned seed = 1;
  bit fixed_weights = 1'b0;

  // outcome counters
  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned cycle = 0;
  int unsigned tie_count = 0;
  int unsigned subnormal_count = 0;
  int unsigned overflow_count = 0;
  int unsigned negative_zero_count = 0;
  int unsigned exact_zero_count = 0;
  int unsigned nan_count = 0;
  int unsigned infinity_count = 0;

  typedef struct {
    int unsigned cycle;
    logic [63:0] values;
    logic [63:0] weights;
    logic [15:0] expected;
    string label;
  } entry_t;

  entry_t pending[$];

  // Exact weighted sum in units of 2^-38, rounded by quotient and remainder.
  function automatic logic [15:0] reference_sum(input logic [63:0] sample_values,
                                                input logic [63:0] sample_weights,
                                                output bit tie, output bit overflow);
    bit any_nan = 1'b0;
    bit positive_inf = 1'b0;
    bit negative_inf = 1'b0;
    longint total = 0;
    longint magnitude;
    longint unit;
    longint quotient;
    longint remainder;
    int exponent;
    bit sign;

    tie = 1'b0;
    overflow = 1'b0;
    for (int s = 0; s < 4; s++) begin
      logic [15:0] value;
      logic signed [15:0] weight;
      longint significand;
      longint term;
      int field;

      value = sample_values[16*s +: 16];
      weight = sample_weights[16*s +: 16];
      field = int'(value[14:10]);
      if (field == 31) begin
        if (value[9:0] != 0 || weight == 0) begin
          any_nan = 1'b1;
        end else if (value[15] ^ weight[15]) begin
          negative_inf = 1'b1;
        end else begin
          positive_inf = 1'b1;
        end
      end else begin
        significand = (field == 0) ? longint'(value[9:0]) : longint'(value[9:0]) + 1024;
        term = significand * longint'(weight);
        term = term * (longint'(1) << ((field == 0) ? 0 : field - 1));
        total += value[15] ? -term : term;
      end
    end

    if (any_nan || (positive_inf && negative_inf)) begin
      return 16'h7E00;
    end
    if (positive_inf) begin
      return 16'h7C00;
    end
    if (negative_inf) begin
      return 16'hFC00;
    end
    if (total == 0) begin
      return 16'h0000;
    end

    sign = total < 0;
    magnitude = sign ? -total : total;
    if (magnitude >= (longint'(1) << 54)) begin
      overflow = 1'b1;
      return {sign, 15'h7C00};
    end

    // find the binade, or the subnormal range
    exponent = 15;
    while (exponent > -14 && magnitude < (longint'(1) << (exponent + 38))) begin
      exponent--;
    end

    // divide by the quantum of that binade
    unit = longint'(1) << (exponent + 28);
    quotient = magnitude / unit;
    remainder = magnitude % unit;
    tie = (2 * remainder == unit);
    if (2 * remainder > unit || (tie && quotient[0])) begin
      quotient++;
    end

    // rebuild the encoding from exponent and quotient
    if (quotient == 2048) begin
      quotient = 1024;
      exponent++;
    end
    if (exponent > 15) begin
      overflow = 1'b1;
      return {sign, 15'h7C00};
    end
    if (quotient < 1024) begin
      return {sign, 5'd0, quotient[9:0]};
    end
    return {sign, 5'(exponent + 15), quotient[9:0]};
  endfunction

  // Tally the classes that the random stream reaches.
  function automatic void count_class(input logic [15:0] expected, input bit tie, input bit overflow);
    if (tie) tie_count++;
    if (overflow) overflow_count++;
    if (expected == 16'h7E00) nan_count++;
    else if (expected[14:0] == 15'h7C00) infinity_count++;
    if (expected == 16'h8000) negative_zero_count++;
    if (expected == 16'h0000) exact_zero_count++;
    if (expected[14:10] == 0 && expected[9:0] != 0) subnormal_count++;
  endfunction

  // Wait for a falling edge and check every result due there.
  task automatic step();
    entry_t entry;
    @(negedge clk);
    cycle++;
    while (pending.size() > 0 && pending[0].cycle + LANE_LATENCY + 1 == cycle) begin
      entry = pending.pop_front();
      if (fixed_weights && unit_result !== entry.expected) begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL %s: plain-sum lane, values %h result %h expected %h", entry.label,
                   entry.values, unit_result, entry.expected);
        end
      end
      if (result === entry.expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL %s: values %h weights %h result %h expected %h", entry.label,
                   entry.values, entry.weights, result, entry.expected);
        end
      end
    end
  endtask

  // Compare the reference with the project's model.
  int unsigned model_disagreements = 0;

  function automatic void compare_model(input logic [63:0] sample_values, input logic [63:0] sample_weights,
                                        input logic [15:0] expected);
    logic [15:0] model;
    model = rslv_model_pkg::weighted_sum(sample_values, sample_weights);
    if (model !== expected) begin
      model_disagreements++;
      failed++;
      if (model_disagreements <= 20) begin
        $display("FAIL model: values %h weights %h model %h reference %h", sample_values,
                 sample_weights, model, expected);
      end
    end
  endfunction

  // Apply one vector after a falling edge and queue its expected result.
  task automatic apply(input logic [63:0] sample_values, input logic [63:0] sample_weights,
                       input logic [15:0] expected, input string label);
    entry_t entry;
    step();
    entry.cycle = cycle;
    entry.values = sample_values;
    entry.weights = sample_weights;
    entry.expected = expected;
    entry.label = label;
    pending.push_back(entry);
    values = sample_values;
    weights = sample_weights;
  endtask

  // Check a hand-computed case against the reference, then stream it.
  task automatic directed(input logic [63:0] sample_values, input logic [63:0] sample_weights,
                          input logic [15:0] expected, input string label);
    bit tie;
    bit overflow;
    logic [15:0] model;
    model = reference_sum(sample_values, sample_weights, tie, overflow);
    compare_model(sample_values, sample_weights, expected);
    if (model !== expected) begin
      failed++;
      $display("FAIL reference %s: values %h weights %h reference %h hand %h", label,
               sample_values, sample_weights, model, expected);
    end
    apply(sample_values, sample_weights, expected, label);
  endtask

  // Draw one FP16 value around a base exponent.
  function automatic logic [15:0] random_value(input int base);
    logic [15:0] value;
    int field;
    value = 16'($urandom);
    case ($urandom_range(0, 9))
      0, 1, 2: begin
      end
      3, 4, 5: begin
        field = base + int'($urandom_range(0, 3));
        value[14:10] = 5'(field > 30 ? 30 : field);
      end
      6: begin
        case ($urandom_range(0, 11))
          0: value = 16'h0000;
          1: value = 16'h8000;
          2: value = 16'h0001;
          3: value = 16'h8001;
          4: value = 16'h03FF;
          5: value = 16'h0400;
          6: value = 16'h7BFF;
          7: value = 16'hFBFF;
          8: value = 16'h7C00;
          9: value = 16'hFC00;
          10: value = 16'h3C00;
          default: value = 16'h7E00;
        endcase
      end
      7: begin
        value[14:10] = 5'($urandom_range(0, 1));
      end
      8: begin
        value[14:10] = 5'($urandom_range(28, 30));
      end
      default: begin
        value[14:10] = 5'($urandom_range(0, 30));
      end
    endcase
    return value;
  endfunction

  // Draw one Q2.14 weight.
  function automatic logic [15:0] random_weight();
    case ($urandom_range(0, 11))
      0: return 16'h0000;
      1: return WEIGHT_ONE;
      2: return WEIGHT_BOX;
      3: return 16'hC000;
      4: return 16'h7FFF;
      5: return 16'h8000;
      6: return 16'h0001;
      7: return 16'hFFFF;
      8: return 16'(1 << $urandom_range(0, 14));
      default: return 16'($urandom);
    endcase
  endfunction

  // Draw a vector, sometimes with cancelling samples.
  task automatic random_vector(output logic [63:0] sample_values, output logic [63:0] sample_weights);
    int base;
    int style;
    base = int'($urandom_range(0, 30));
    style = int'($urandom_range(0, 7));
    for (int s = 0; s < 4; s++) begin
      sample_values[16*s +: 16] = random_value(base);
    end
    if (fixed_weights) begin
      sample_weights = {4{WEIGHT_ONE}};
    end else if (style == 0) begin
      sample_weights = {4{WEIGHT_BOX}};
    end else if (style == 1) begin
      sample_weights = {4{random_weight()}};
    end else begin
      for (int s = 0; s < 4; s++) begin
        sample_weights[16*s +: 16] = random_weight();
      end
    end
    if (style == 2 || style == 3) begin
      sample_values[31:16] = sample_values[15:0] ^ 16'h8000;
      sample_weights[31:16] = sample_weights[15:0];
      if (style == 3) begin
        sample_values[31:16] = sample_values[31:16] + 16'($urandom_range(0, 2)) - 16'd1;
      end
    end
  endtask

  initial begin
    logic [63:0] sample_values;
    logic [63:0] sample_weights;
    logic [15:0] expected;
    bit tie;
    bit overflow;

    void'($value$plusargs("vectors=%d", vector_count));
    void'($value$plusargs("seed=%d", seed));
    fixed_weights = $test$plusargs("fixed_weights");
    void'($urandom(seed));
    $display("lane test: %0d random vectors, seed %0d, %0s weights", vector_count, seed,
             fixed_weights ? "fixed 1.0" : "random");


    // directed cases with box, unit and extreme weights
    $display("directed cases");
    if (!fixed_weights) begin
      directed({16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00}, {4{WEIGHT_BOX}}, 16'h3C00, "box of ones");
      directed({16'h4000, 16'h3C00, 16'h3800, 16'h0000}, {4{WEIGHT_BOX}}, 16'h3B00, "box mixed");
      directed({16'h7BFF, 16'h7BFF, 16'h7BFF, 16'h7BFF}, {4{16'h7FFF}}, 16'h7C00, "largest weight overflow");
      directed({16'h0000, 16'h0000, 16'h0000, 16'h7BFF}, {16'h0000, 16'h0000, 16'h0000, 16'h8000}, 16'hFC00, "weight -2 overflow");
      directed({16'h0000, 16'h0000, 16'h0000, 16'h3C00}, {16'h0000, 16'h0000, 16'h0000, 16'h8000}, 16'hC000, "weight -2");
      directed({16'h0000, 16'h0000, 16'h0000, 16'h3C00}, {16'h0000, 16'h0000, 16'h0000, 16'h7FFF}, 16'h4000, "weight below 2 rounds up");
      directed({16'h0000, 16'h0000, 16'h0000, 16'h0001}, {16'h0000, 16'h0000, 16'h0000, 16'h0001}, 16'h0000, "tiny positive to +0");
      directed({16'h0000, 16'h0000, 16'h0000, 16'h8001}, {16'h0000, 16'h0000, 16'h0000, 16'h0001}, 16'h8000, "tiny negative to -0");
      directed({16'h0000, 16'h0000, 16'h0000, 16'h0001}, {16'h0000, 16'h0000, 16'h0000, 16'hFFFF}, 16'h8000, "negative weight to -0");
      directed({16'h0000, 16'h0000, 16'h3C00, 16'h7C00}, {16'h0000, 16'h0000, 16'h4000, 16'h0000}, 16'h7E00, "Inf with zero weight");
      directed({16'h0000, 16'h0000, 16'h7C00, 16'h7C00}, {16'h0000, 16'h0000, 16'hC000, 16'h4000}, 16'h7E00, "Inf with weights of both signs");
      directed({16'h3C00, 16'h3C00, 16'h3C00, 16'h7C00}, {4{WEIGHT_BOX}}, 16'h7C00, "box with +Inf");
      directed({16'h3C00, 16'h3C00, 16'h3C00, 16'h7C00}, {16'h1000, 16'h1000, 16'h1000, 16'hF000}, 16'hFC00, "+Inf with negative weight");
      directed({16'h7BFF, 16'h7BFF, 16'h7BFF, 16'hFC00}, {16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h0001}, 16'hFC00, "-Inf beats finite overflow");
      directed({16'h7E00, 16'h3C00, 16'h3C00, 16'h3C00}, {16'h0000, 16'h1000, 16'h1000, 16'h1000}, 16'h7E00, "NaN with zero weight");
      directed({16'h3C00, 16'h3C00, 16'h3C00, 16'h0001}, {16'h4000, 16'h4000, 16'h4000, 16'h0000}, 16'h4200, "zero weight");
      directed({16'h0400, 16'h0000, 16'h0000, 16'h0000}, {16'h1000, 16'h0000, 16'h0000, 16'h0000}, 16'h0100, "normal to subnormal");
      directed({16'h03FF, 16'h0000, 16'h0000, 16'h0000}, {16'h3000, 16'h0000, 16'h0000, 16'h0000}, 16'h02FF, "subnormal times 0.75");
      directed({16'h0003, 16'h0000, 16'h0000, 16'h0000}, {16'h2000, 16'h0000, 16'h0000, 16'h0000}, 16'h0002, "subnormal tie to even up");
      directed({16'h0005, 16'h0000, 16'h0000, 16'h0000}, {16'h2000, 16'h0000, 16'h0000, 16'h0000}, 16'h0002, "subnormal tie to even down");
      directed({16'h0001, 16'h0000, 16'h0000, 16'h0000}, {16'h2000, 16'h0000, 16'h0000, 16'h0000}, 16'h0000, "half quantum to zero");
      directed({16'h0001, 16'h0000, 16'h0000, 16'h0000}, {16'h2001, 16'h0000, 16'h0000, 16'h0000}, 16'h0001, "above half quantum");
    end

    $display("directed cases with unit weights");
    directed({16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00}, {4{WEIGHT_ONE}}, 16'h4400, "four ones");
    directed({16'h0000, 16'h0000, 16'h3C00, 16'h6800}, {4{WEIGHT_ONE}}, 16'h6800, "2048 + 1 tie down");
    directed({16'h0000, 16'h0000, 16'h4200, 16'h6800}, {4{WEIGHT_ONE}}, 16'h6802, "2048 + 3 tie up");
    directed({16'h0000, 16'h0000, 16'h4C00, 16'h7BFF}, {4{WEIGHT_ONE}}, 16'h7C00, "65504 + 16 overflows");
    directed({16'h0000, 16'h4B80, 16'h0000, 16'h7BFF}, {4{WEIGHT_ONE}}, 16'h7BFF, "65504 + 15 stays finite");
    directed({16'h7BFF, 16'h7BFF, 16'hFBFF, 16'hFBFF}, {4{WEIGHT_ONE}}, 16'h0000, "cancellation to +0");
    directed({16'h8000, 16'h8000, 16'h8000, 16'h8000}, {4{WEIGHT_ONE}}, 16'h0000, "negative zeros to +0");
    directed({16'h0000, 16'h0000, 16'h3C00, 16'hBC00}, {4{WEIGHT_ONE}}, 16'h0000, "one minus one");
    directed({16'h0001, 16'h0001, 16'h0001, 16'h03FF}, {4{WEIGHT_ONE}}, 16'h0402, "subnormals to normal");
    directed({16'h8001, 16'h0000, 16'h0000, 16'h0000}, {4{WEIGHT_ONE}}, 16'h8001, "smallest negative subnormal");
    directed({16'h7BFF, 16'h7BFF, 16'h7BFF, 16'h7BFF}, {4{WEIGHT_ONE}}, 16'h7C00, "four maxima");
    directed({16'hFBFF, 16'hFBFF, 16'h0000, 16'h0000}, {4{WEIGHT_ONE}}, 16'hFC00, "negative overflow");
    directed({16'h7C00, 16'h3C00, 16'h3C00, 16'h3C00}, {4{WEIGHT_ONE}}, 16'h7C00, "+Inf");
    directed({16'hFC00, 16'h7BFF, 16'h7BFF, 16'h7BFF}, {4{WEIGHT_ONE}}, 16'hFC00, "-Inf");
    directed({16'h7C00, 16'hFC00, 16'h3C00, 16'h3C00}, {4{WEIGHT_ONE}}, 16'h7E00, "opposite infinities");
    directed({16'h7C00, 16'h7C00, 16'h0000, 16'h0000}, {4{WEIGHT_ONE}}, 16'h7C00, "two +Inf");
    directed({16'h3C00, 16'h7C01, 16'h3C00, 16'h3C00}, {4{WEIGHT_ONE}}, 16'h7E00, "signalling NaN");
    directed({16'hFFFF, 16'h3C00, 16'h3C00, 16'h3C00}, {4{WEIGHT_ONE}}, 16'h7E00, "negative NaN");
    directed({16'h7E00, 16'h7C00, 16'h3C00, 16'h3C00}, {4{WEIGHT_ONE}}, 16'h7E00, "NaN and Inf");
    directed({16'h3C01, 16'h0FFF, 16'h0000, 16'h0000}, {4{WEIGHT_ONE}}, 16'h3C01, "addend below half ulp");
    directed({16'h3C01, 16'h1000, 16'h0000, 16'h0000}, {4{WEIGHT_ONE}}, 16'h3C02, "tie up to even");

    // random stream, one vector every cycle
    $display("random stream");
    for (int unsigned n = 0; n < vector_count; n++) begin
      random_vector(sample_values, sample_weights);
      expected = reference_sum(sample_values, sample_weights, tie, overflow);
      count_class(expected, tie, overflow);
      compare_model(sample_values, sample_weights, expected);
      apply(sample_values, sample_weights, expected, "random");
      if ((n + 1) % 50000 == 0) begin
        $display("  %0d vectors, %0d failed", n + 1, failed);
      end
    end

    // drain the pipeline
    repeat (LANE_LATENCY + 2) step();
    if (pending.size() != 0) begin
      failed++;
      $display("FAIL %0d results never checked", pending.size());
    end

    $display("reached: %0d ties, %0d subnormal, %0d overflow, %0d -0, %0d exact +0, %0d NaN, %0d Inf",
             tie_count, subnormal_count, overflow_count, negative_zero_count, exact_zero_count,
             nan_count, infinity_count);
    $display("%0d disagreements with the model", model_disagreements);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("lane test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    int unsigned limit;
    limit = 200000;
    void'($value$plusargs("vectors=%d", limit));
    repeat (limit + 1000) @(posedge clk);
    $error("watchdog expired");
    $finish;
  end

endmodule
