// Weighted FP16 reduction lane

module rslv_lane #(
  parameter bit UNIT_WEIGHTS = 1'b0
) (
  input  logic        clk,
  input  logic [63:0] values,
  input  logic [63:0] weights,
  output logic [15:0] result
);

  import rslv_pkg::*;

  // The exact sum is held as a signed fixed-point word with LSB 2^-38. A product
  // m * k < 2^26 is shifted left by at most 29, so four of them fit in 58 bits.
  localparam int PRODUCT_BITS = 27;
  localparam int SUM_BITS = 58;
  localparam int MAGNITUDE_BITS = SUM_BITS - 1;
  localparam int COUNT_BITS = 6;

  // Normalisation stops at a shift of 32, where bit 14 of the magnitude (2^-24,
  // the subnormal quantum) reaches the result's LSB. The exponent field is then
  // 33 minus the shift, and 0 for subnormals.
  localparam int SHIFT_LIMIT = 32;

  localparam logic [14:0] INFINITY = 15'h7C00;

  // register inputs
  logic [63:0] values_q;
  logic [63:0] weights_q;

  always_ff @(posedge clk) begin
    values_q <= values;
  end

  // Tie the weights to 1.0 for a plain sum, so that synthesis reduces the multipliers to wires.
  if (UNIT_WEIGHTS) begin : g_unit_weights
    assign weights_q = {SAMPLES{WEIGHT_ONE}};
  end else begin : g_weights
    always_ff @(posedge clk) begin
      weights_q <= weights;
    end
  end

  // decode samples
  logic [SAMPLES-1:0] sample_nan;
  logic [SAMPLES-1:0] sample_inf;
  logic [SAMPLES-1:0] weight_zero;
  logic [SAMPLES-1:0] product_negative;
  logic [4:0] shift [SAMPLES];
  logic signed [PRODUCT_BITS-1:0] product [SAMPLES];

  for (genvar s = 0; s < SAMPLES; s++) begin : g_sample
    logic sign;
    logic [4:0] exponent;
    logic [9:0] fraction;
    logic signed [15:0] weight;
    logic [10:0] mantissa;
    logic signed [15:0] sign_weight;
    logic [10:0] sign_mantissa;

    assign sign = values_q[16*s+15];
    assign exponent = values_q[16*s+10 +: 5];
    assign fraction = values_q[16*s +: 10];
    assign weight = weights_q[16*s +: 16];

    // flag special operands
    assign sample_nan[s] = (exponent == 5'h1F) && (fraction != '0);
    assign sample_inf[s] = (exponent == 5'h1F) && (fraction == '0);
    assign weight_zero[s] = (weight == '0);
    assign product_negative[s] = sign ^ weight[15];

    // Form the signed product as m * ~k + m for a negative value. Inverting k and
    // adding m into the partial products avoids a carry chain ahead of the multiplier.
    assign mantissa = {exponent != '0, fraction};
    assign sign_weight = weight ^ {16{sign}};
    assign sign_mantissa = sign ? mantissa : '0;
    assign product[s] = PRODUCT_BITS'($signed({1'b0, mantissa}) * sign_weight) + PRODUCT_BITS'(sign_mantissa);

    // subnormals share the exponent of the smallest normal
    assign shift[s] = (exponent == '0) ? 5'd0 : exponent - 5'd1;
  end

  // combine special cases
  typedef struct packed {
    logic nan;
    logic inf;
    logic sign;
  } special_t;

  logic positive_inf;
  logic negative_inf;
  special_t special;

  assign positive_inf = |(sample_inf & ~weight_zero & ~product_negative);
  assign negative_inf = |(sample_inf & ~weight_zero & product_negative);
  assign special.nan = |(sample_nan | (sample_inf & weight_zero)) || (positive_inf && negative_inf);
  assign special.inf = positive_inf || negative_inf;
  assign special.sign = negative_inf;

  // delay special flags, indexed by register rank
  special_t special_q [1:4];

  always_ff @(posedge clk) begin
    special_q[1] <= special;
    for (int i = 2; i <= 4; i++) begin
      special_q[i] <= special_q[i-1];
    end
  end

  // register products
  logic signed [PRODUCT_BITS-1:0] product_q [SAMPLES];
  logic [4:0] shift_q [SAMPLES];

  always_ff @(posedge clk) begin
    product_q <= product;
    shift_q <= shift;
  end

  // align products to the fixed-point word
  logic signed [SUM_BITS-1:0] aligned [SAMPLES];

  for (genvar s = 0; s < SAMPLES; s++) begin : g_align
    assign aligned[s] = SUM_BITS'(product_q[s]) <<< shift_q[s];
  end

  // add aligned products
  logic signed [SUM_BITS-1:0] sum;
  logic signed [SUM_BITS-1:0] sum_q;

  assign sum = aligned[0] + aligned[1] + aligned[2] + aligned[3];

  always_ff @(posedge clk) begin
    sum_q <= sum;
  end

  // take magnitude
  logic sum_negative;
  logic [MAGNITUDE_BITS-1:0] magnitude;

  assign sum_negative = sum_q[SUM_BITS-1];
  assign magnitude = sum_negative ? MAGNITUDE_BITS'(-sum_q) : MAGNITUDE_BITS'(sum_q);

  // count leading zeros
  logic [COUNT_BITS-1:0] leading_zeros;

  always_comb begin
    leading_zeros = COUNT_BITS'(MAGNITUDE_BITS);
    for (int i = 0; i < MAGNITUDE_BITS; i++) begin
      if (magnitude[i]) begin
        leading_zeros = COUNT_BITS'(MAGNITUDE_BITS - 1 - i);
      end
    end
  end

  // register magnitude and count
  logic [MAGNITUDE_BITS-1:0] magnitude_q;
  logic [COUNT_BITS-1:0] leading_zeros_q;
  logic sum_sign_q [3:4];

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    leading_zeros_q <= leading_zeros;
    sum_sign_q[3] <= sum_negative;
    sum_sign_q[4] <= sum_sign_q[3];
  end

  // normalise, stopping at the subnormal range
  logic subnormal;
  logic [COUNT_BITS-1:0] normalize_shift;
  logic [MAGNITUDE_BITS-1:0] normalized;

  assign subnormal = leading_zeros_q > COUNT_BITS'(SHIFT_LIMIT);
  assign normalize_shift = subnormal ? COUNT_BITS'(SHIFT_LIMIT) : leading_zeros_q;
  assign normalized = magnitude_q << normalize_shift;

  // register exponent, fraction, guard and sticky
  logic [4:0] exponent_q;
  logic [9:0] fraction_q;
  logic guard_q;
  logic sticky_q;
  logic overflow_q;

  always_ff @(posedge clk) begin
    exponent_q <= subnormal ? 5'd0 : 5'(6'd33 - leading_zeros_q);
    fraction_q <= normalized[MAGNITUDE_BITS-2 -: 10];
    guard_q <= normalized[MAGNITUDE_BITS-12];
    sticky_q <= |normalized[MAGNITUDE_BITS-13:0];
    overflow_q <= leading_zeros_q < 6'd3;
  end

  // round to nearest even
  logic round_up;
  logic [14:0] rounded;

  assign round_up = guard_q && (sticky_q || fraction_q[0]);
  assign rounded = {exponent_q, fraction_q} + 15'(round_up);

  // select special values
  always_ff @(posedge clk) begin
    if (special_q[4].nan) begin
      result <= FP16_QNAN;
    end else if (special_q[4].inf) begin
      result <= {special_q[4].sign, INFINITY};
    end else if (overflow_q) begin
      result <= {sum_sign_q[4], INFINITY};
    end else begin
      result <= {sum_sign_q[4], rounded};
    end
  end

endmodule
