// One FP32 adder lane with a two-stage pipeline.
module crd_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // UNPACK
  logic        a_exponent_zero;
  logic        b_exponent_zero;
  logic        a_exponent_max;
  logic        b_exponent_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic [7:0]  a_exponent;                  // subnormals count as exponent 1
  logic [7:0]  b_exponent;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_exponent_zero = a[30:23] == 8'h00;
  assign b_exponent_zero = b[30:23] == 8'h00;
  assign a_exponent_max = a[30:23] == 8'hFF;
  assign b_exponent_max = b[30:23] == 8'hFF;
  assign a_nan = a_exponent_max & (a[22:0] != 23'd0);
  assign b_nan = b_exponent_max & (b[22:0] != 23'd0);
  assign a_infinite = a_exponent_max & (a[22:0] == 23'd0);
  assign b_infinite = b_exponent_max & (b[22:0] == 23'd0);
  assign a_exponent = {a[30:24], a[23] | a_exponent_zero};
  assign b_exponent = {b[30:24], b[23] | b_exponent_zero};
  assign a_mantissa = {~a_exponent_zero, a[22:0]};
  assign b_mantissa = {~b_exponent_zero, b[22:0]};

  // ORDER BY MAGNITUDE
  // The encoding orders magnitudes, so one compare of the low 31 bits picks
  // the larger operand, and the exponent difference is taken both ways in
  // parallel with it.
  logic        swap;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  exponent_difference;
  logic [7:0]  large_exponent;
  logic [23:0] large_mantissa;
  logic [23:0] small_mantissa;
  logic        large_sign;

  assign swap = b[30:0] > a[30:0];
  assign difference_ab = a_exponent - b_exponent;
  assign difference_ba = b_exponent - a_exponent;
  assign exponent_difference = swap ? difference_ba : difference_ab;
  assign large_exponent = swap ? b_exponent : a_exponent;
  assign large_mantissa = swap ? b_mantissa : a_mantissa;
  assign small_mantissa = swap ? a_mantissa : b_mantissa;
  assign large_sign = swap ? b[31] : a[31];

  // ALIGN
  // The shifter is 31 bits wider than the operand so that no shifted bit is
  // lost before the sticky OR. A difference of 32 or more sends the whole
  // operand to sticky.
  logic        far;
  logic [54:0] shifted;
  logic [25:0] small_aligned;               // mantissa, guard and round
  logic        sticky;

  assign far = exponent_difference[7:5] != 3'd0;
  assign shifted = {small_mantissa, 31'd0} >> exponent_difference[4:0];
  assign small_aligned = far ? 26'd0 : shifted[54:29];
  assign sticky = far ? (small_mantissa != 24'd0) : (shifted[28:0] != 29'd0);

  // ADD
  // The larger magnitude comes first, so a subtraction never goes negative.
  logic        subtract;
  logic [27:0] large_extended;
  logic [27:0] small_extended;
  logic [27:0] mantissa_sum;

  assign subtract = a[31] ^ b[31];
  assign large_extended = {1'b0, large_mantissa, 3'd0};
  assign small_extended = {1'b0, small_aligned, sticky};
  assign mantissa_sum = large_extended + (small_extended ^ {28{subtract}}) + {27'd0, subtract};

  // SPECIAL CASES
  logic result_nan;
  logic result_infinite;

  assign result_nan = a_nan | b_nan | (a_infinite & b_infinite & subtract);
  assign result_infinite = a_infinite | b_infinite;

  // STAGE 1 REGISTERS
  logic [27:0] sum_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        zero_sign_q;                 // exact zero is -0 only from two negatives
  logic        nan_q;
  logic        infinite_q;

  always_ff @(posedge clk) begin
    sum_q <= mantissa_sum;
    exponent_q <= large_exponent;
    sign_q <= large_sign;
    zero_sign_q <= a[31] & b[31];
    nan_q <= result_nan;
    infinite_q <= result_infinite;
  end

  // NORMALIZE LIMIT
  // A one is planted where the exponent would reach 1, so that the zero
  // count never shifts a result below the subnormal range.
  logic [27:0] limit_mask;
  logic [31:0] search;

  assign limit_mask = 28'h800_0000 >> exponent_q;
  assign search = {sum_q | limit_mask, 4'hF};

  // ZERO COUNT TREE
  // The lowest group of every level holds the padding ones, so its valid
  // flag is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      pair_valid;
  logic [7:0]       quad_valid;
  logic [3:0]       octet_valid;
  logic [1:0]       half_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      pair_count;
  logic [7:0][1:0]  quad_count;
  logic [3:0][2:0]  octet_count;
  logic [1:0][3:0]  half_count;
  logic [4:0]       zero_count;

  for (genvar i = 0; i < 16; i++) begin : g_pair
    assign pair_valid[i] = search[2*i+1] | search[2*i];
    assign pair_count[i] = ~search[2*i+1];
  end

  for (genvar i = 0; i < 8; i++) begin : g_quad
    assign quad_valid[i] = pair_valid[2*i+1] | pair_valid[2*i];
    assign quad_count[i] = pair_valid[2*i+1] ? {1'b0, pair_count[2*i+1]} : {1'b1, pair_count[2*i]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_octet
    assign octet_valid[i] = quad_valid[2*i+1] | quad_valid[2*i];
    assign octet_count[i] = quad_valid[2*i+1] ? {1'b0, quad_count[2*i+1]} : {1'b1, quad_count[2*i]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign half_valid[i] = octet_valid[2*i+1] | octet_valid[2*i];
    assign half_count[i] = octet_valid[2*i+1] ? {1'b0, octet_count[2*i+1]} : {1'b1, octet_count[2*i]};
  end

  assign zero_count = half_valid[1] ? {1'b0, half_count[1]} : {1'b1, half_count[0]};

  // NORMALIZE
  // Bit 27 of the normalized sum is the hidden bit. It is clear only for a
  // subnormal or zero result, whose exponent field is then 0.
  logic [27:0] normalized;
  logic [7:0]  exponent_shifted;
  logic [7:0]  exponent_field;

  assign normalized = sum_q << zero_count;
  assign exponent_shifted = exponent_q + 8'd1 - {3'd0, zero_count};
  assign exponent_field = normalized[27] ? exponent_shifted : 8'd0;

  // ROUND TO NEAREST EVEN
  // A carry out of the fraction moves into the exponent field, which also
  // turns the largest finite value into infinity.
  logic        round_up;
  logic [30:0] rounded;
  logic        overflow;

  assign round_up = normalized[3] & (normalized[4] | (normalized[2:0] != 3'd0));
  assign rounded = {exponent_field, normalized[26:4]} + {30'd0, round_up};
  assign overflow = sum_q[27] & (exponent_q == 8'd254);

  // RESULT
  logic        sum_zero;
  logic [31:0] result;

  assign sum_zero = sum_q == 28'd0;

  always_comb begin
    if (nan_q) begin
      result = 32'h7FC0_0000;
    end else if (infinite_q | overflow) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {zero_sign_q, 31'd0};
    end else begin
      result = {sign_q, rounded};
    end
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
