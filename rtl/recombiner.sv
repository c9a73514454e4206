// Subband mixer and sum
module recombiner (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [13:0] sb0_phase0_i,
  input  logic signed [13:0] sb0_phase1_i,
  input  logic signed [13:0] sb0_phase1_q,
  input  logic signed [13:0] sb0_phase2_q,
  input  logic signed [13:0] sb0_phase3_i,
  input  logic signed [13:0] sb0_phase3_q,
  input  logic signed [13:0] sb1_phase0_i,
  input  logic signed [13:0] sb1_phase1_i,
  input  logic signed [13:0] sb1_phase1_q,
  input  logic signed [13:0] sb1_phase2_q,
  input  logic signed [13:0] sb1_phase3_i,
  input  logic signed [13:0] sb1_phase3_q,
  input  logic               parity,
  input  logic               valid_in,
  output logic [55:0]        out_sample,
  output logic               out_valid
);

  localparam int SUM_WIDTH = 16;
  localparam int PHASE2_WIDTH = 15;
  localparam int PRODUCT_WIDTH = 30;
  localparam int QUOTIENT_WIDTH = PRODUCT_WIDTH - 13;

  // Scale by 11585 and round at bit 14. This gives the same result as the constant 23170 rounded at
  // bit 15, and saves a product bit that is always zero.
  localparam logic signed [15:0] MIX_FACTOR = 16'sd11585;

  logic signed [SUM_WIDTH-1:0]     sum_phase0;
  logic signed [SUM_WIDTH-1:0]     sum_phase1;
  logic signed [PHASE2_WIDTH-1:0]  sum_phase2;
  logic signed [SUM_WIDTH-1:0]     sum_phase3;
  logic signed [SUM_WIDTH-1:0]     mixed_phase0;
  logic signed [SUM_WIDTH-1:0]     mixed_phase1;
  logic signed [PHASE2_WIDTH-1:0]  mixed_phase2;
  logic signed [SUM_WIDTH-1:0]     mixed_phase3;
  logic signed [SUM_WIDTH-1:0]     scaled_phase0;
  logic signed [PRODUCT_WIDTH-1:0] scaled_phase1;
  logic signed [PHASE2_WIDTH-1:0]  scaled_phase2;
  logic signed [PRODUCT_WIDTH-1:0] scaled_phase3;
  logic                            valid_sum;
  logic                            valid_scaled;

  // Sum the subbands for each phase
  // Each sum keeps its width after negation, because phase 0 lies in -16384 to 16382, phase 2 in -16383
  // to 16383 and the odd phases in -32765 to 32767.
  assign sum_phase0 = SUM_WIDTH'(sb0_phase0_i) + SUM_WIDTH'(sb1_phase0_i);
  assign sum_phase1 = SUM_WIDTH'(sb0_phase1_i) - SUM_WIDTH'(sb0_phase1_q)
                      - SUM_WIDTH'(sb1_phase1_i) - SUM_WIDTH'(sb1_phase1_q);
  assign sum_phase2 = PHASE2_WIDTH'(sb1_phase2_q) - PHASE2_WIDTH'(sb0_phase2_q);
  assign sum_phase3 = SUM_WIDTH'(sb1_phase3_i) - SUM_WIDTH'(sb0_phase3_i)
                      - SUM_WIDTH'(sb0_phase3_q) - SUM_WIDTH'(sb1_phase3_q);

  // Apply the mixer sign of odd k
  always_ff @(posedge clk) begin
    mixed_phase0 <= parity ? -sum_phase0 : sum_phase0;
    mixed_phase1 <= parity ? -sum_phase1 : sum_phase1;
    mixed_phase2 <= parity ? -sum_phase2 : sum_phase2;
    mixed_phase3 <= parity ? -sum_phase3 : sum_phase3;
  end

  // Scale the odd phases by 1/sqrt(2)
  always_ff @(posedge clk) begin
    scaled_phase0 <= mixed_phase0;
    scaled_phase1 <= MIX_FACTOR * mixed_phase1;
    scaled_phase2 <= mixed_phase2;
    scaled_phase3 <= MIX_FACTOR * mixed_phase3;
  end

  // Round half to even and saturate
  function automatic logic signed [13:0] round_saturate(input logic signed [PRODUCT_WIDTH-1:0] value);
    logic signed [QUOTIENT_WIDTH-1:0] quotient;
    logic                             round_up;

    quotient = QUOTIENT_WIDTH'(value >>> 14);
    round_up = value[13] & ((|value[12:0]) | value[14]);
    quotient = quotient + QUOTIENT_WIDTH'(round_up);
    if (quotient > 8191) begin
      return 14'sd8191;
    end else if (quotient < -8192) begin
      return -14'sd8192;
    end
    return quotient[13:0];
  endfunction

  // Saturate the even phases
  function automatic logic signed [13:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    if (value > 8191) begin
      return 14'sd8191;
    end else if (value < -8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  // Register the output, zero while invalid
  always_ff @(posedge clk) begin
    if (reset || !valid_scaled) begin
      out_sample <= '0;
    end else begin
      out_sample[13:0] <= saturate(scaled_phase0);
      out_sample[27:14] <= round_saturate(scaled_phase1);
      out_sample[41:28] <= saturate(SUM_WIDTH'(scaled_phase2));
      out_sample[55:42] <= round_saturate(scaled_phase3);
    end
  end

  // Delay the valid bit
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_sum <= 1'b0;
      valid_scaled <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_sum <= valid_in;
      valid_scaled <= valid_sum;
      out_valid <= valid_scaled;
    end
  end

endmodule
