// Regressor power reciprocal
module reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic [27:0] power,
  input  logic        valid_in,
  output logic [15:0] r1,
  output logic [4:0]  exponent,
  output logic        zero,
  output logic        valid_out
);

  // Cycles from valid_in to valid_out
  localparam int RECIPROCAL_LATENCY = 6;

  // Reciprocal of each seed interval's midpoint, 15 fraction bits
  function automatic logic [14:0] seed(input logic [4:0] index);
    case (index)
      5'd0:    seed = 15'd32264;
      5'd1:    seed = 15'd31301;
      5'd2:    seed = 15'd30394;
      5'd3:    seed = 15'd29537;
      5'd4:    seed = 15'd28728;
      5'd5:    seed = 15'd27962;
      5'd6:    seed = 15'd27236;
      5'd7:    seed = 15'd26546;
      5'd8:    seed = 15'd25891;
      5'd9:    seed = 15'd25267;
      5'd10:   seed = 15'd24672;
      5'd11:   seed = 15'd24105;
      5'd12:   seed = 15'd23564;
      5'd13:   seed = 15'd23046;
      5'd14:   seed = 15'd22550;
      5'd15:   seed = 15'd22075;
      5'd16:   seed = 15'd21620;
      5'd17:   seed = 15'd21183;
      5'd18:   seed = 15'd20764;
      5'd19:   seed = 15'd20361;
      5'd20:   seed = 15'd19973;
      5'd21:   seed = 15'd19600;
      5'd22:   seed = 15'd19240;
      5'd23:   seed = 15'd18893;
      5'd24:   seed = 15'd18559;
      5'd25:   seed = 15'd18236;
      5'd26:   seed = 15'd17924;
      5'd27:   seed = 15'd17623;
      5'd28:   seed = 15'd17332;
      5'd29:   seed = 15'd17050;
      5'd30:   seed = 15'd16777;
      default: seed = 15'd16513;
    endcase
  endfunction

  // Number of zeros above the leading one
  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  endfunction

  logic [4:0]  normalize_shift;
  logic        unused_offsets;

  logic [5:1]  stage_valid;
  logic [5:1]  stage_zero;
  logic [4:0]  stage_exponent [5:1];

  logic [15:0] normal_mantissa;

  logic [8:0]  mantissa_negative;
  logic [8:0]  mantissa_one;
  logic [8:0]  mantissa_two;
  logic [14:0] seed_value;
  logic [8:0]  seed_mantissa_negative;
  logic [8:0]  seed_mantissa_one;
  logic [8:0]  seed_mantissa_two;

  logic [9:0][32:0] estimate_rows;
  logic [32:0] estimate_offset;
  logic [1:0][32:0] estimate_reduced;
  logic [14:0] estimate_seed;
  logic [1:0][32:0] estimate_q;

  logic [7:0]  seed_negative;
  logic [7:0]  seed_one;
  logic [7:0]  seed_two;
  logic [16:0] product_upper;
  logic [14:0] product_seed;
  logic [7:0]  product_seed_negative;
  logic [7:0]  product_seed_one;
  logic [7:0]  product_seed_two;

  logic [8:0][33:0] refine_rows;
  logic [33:0] refine_offset;
  logic [9:0][33:0] refine_all;
  logic [1:0][33:0] refine_reduced;
  logic [1:0][33:0] refine_q;

  // Normalize P to a mantissa in [1, 2) with 15 fraction bits
  assign normalize_shift = leading_zeros(power);

  always_ff @(posedge clk) begin
    normal_mantissa <= 16'((power << normalize_shift) >> 12);
  end

  // Look up the seed r0 and encode the mantissa
  update_booth_encoder #(
    .WIDTH(17)
  ) u_mantissa_digits (
    .value   ({1'b0, normal_mantissa}),
    .negate  (1'b0),
    .negative(mantissa_negative),
    .one     (mantissa_one),
    .two     (mantissa_two)
  );

  always_ff @(posedge clk) begin
    seed_value             <= seed(normal_mantissa[14:10]);
    seed_mantissa_negative <= mantissa_negative;
    seed_mantissa_one      <= mantissa_one;
    seed_mantissa_two      <= mantissa_two;
  end

  // Form M16 r0 in carry-save form
  update_booth_rows #(
    .MULTIPLICAND_WIDTH(16),
    .DIGITS            (9),
    .PRODUCT_WIDTH     (33)
  ) u_estimate_rows (
    .multiplicand({1'b0, seed_value}),
    .negative    (seed_mantissa_negative),
    .one         (seed_mantissa_one),
    .two         (seed_mantissa_two),
    .rows        (estimate_rows),
    .sign_offset (estimate_offset)
  );

  update_compressor #(
    .ROWS (10),
    .WIDTH(33)
  ) u_estimate_tree (
    .rows   (estimate_rows),
    .reduced(estimate_reduced)
  );

  always_ff @(posedge clk) begin
    estimate_seed <= seed_value;
    estimate_q    <= estimate_reduced;
  end

  // Add to t1 = floor(M16 r0 / 2^15) and encode -r0
  update_booth_encoder #(
    .WIDTH(16)
  ) u_seed_digits (
    .value   ({1'b0, estimate_seed}),
    .negate  (1'b1),
    .negative(seed_negative),
    .one     (seed_one),
    .two     (seed_two)
  );

  always_ff @(posedge clk) begin
    product_upper         <= 17'((estimate_q[0] + estimate_q[1]) >> 15);
    product_seed          <= estimate_seed;
    product_seed_negative <= seed_negative;
    product_seed_one      <= seed_one;
    product_seed_two      <= seed_two;
  end

  // Form r0 (2^16 - t1) = r0 2^16 - r0 t1 in carry-save form
  update_booth_rows #(
    .MULTIPLICAND_WIDTH(18),
    .DIGITS            (8),
    .PRODUCT_WIDTH     (34)
  ) u_refine_rows (
    .multiplicand({1'b0, product_upper}),
    .negative    (product_seed_negative),
    .one         (product_seed_one),
    .two         (product_seed_two),
    .rows        (refine_rows),
    .sign_offset (refine_offset)
  );

  assign refine_all = {34'(product_seed) << 16, refine_rows};

  update_compressor #(
    .ROWS (10),
    .WIDTH(34)
  ) u_refine_tree (
    .rows   (refine_all),
    .reduced(refine_reduced)
  );

  always_ff @(posedge clk) begin
    refine_q <= refine_reduced;
  end

  // Drop the 15 fraction bits of r0 d, and give r1 = 0 for a zero power
  always_ff @(posedge clk) begin
    r1       <= stage_zero[5] ? 16'd0 : 16'((refine_q[0] + refine_q[1]) >> 15);
    exponent <= stage_zero[5] ? 5'd0 : stage_exponent[5];
    zero     <= stage_zero[5];
  end

  // Carry the exponent and the zero flag along
  always_ff @(posedge clk) begin
    stage_zero[1]     <= power == 28'd0;
    stage_exponent[1] <= 5'd27 - normalize_shift;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_zero[stage]     <= stage_zero[stage-1];
      stage_exponent[stage] <= stage_exponent[stage-1];
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      valid_out   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], valid_in};
      valid_out   <= stage_valid[5];
    end
  end

  // Check the latency that the engine's schedule counts on, skipping windows that hold a reset
  latency_check : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(reset, 1) || $past(reset, 2) || $past(reset, 3) || $past(reset, 4) || $past(reset, 5) || $past(reset, 6)
    || valid_out == $past(valid_in, RECIPROCAL_LATENCY));

  // Sign constants are inside the rows
  assign unused_offsets = ^{estimate_offset, refine_offset};

endmodule
