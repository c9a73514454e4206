// Quarter-band interpolator
module interpolator (
  input  logic               clk,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  output logic signed [13:0] out_phase0_i,
  output logic signed [13:0] out_phase1_i,
  output logic signed [13:0] out_phase1_q,
  output logic signed [13:0] out_phase2_q,
  output logic signed [13:0] out_phase3_i,
  output logic signed [13:0] out_phase3_q
);

  localparam int PAIR_WIDTH = 15;
  localparam int TOTAL_WIDTH = 31;
  localparam int BRANCH_WIDTH = 29;
  localparam int QUOTIENT_WIDTH = BRANCH_WIDTH - 13;

  // Fold the mirrored phases 1 and 3
  // Phase 3 uses the phase 1 coefficients c1 in reverse order. Pair sums x[k-j] + x[k-7+j] weighted by
  // c1[j] + c1[7-j] give S, pair differences x[k-j] - x[k-7+j] weighted by c1[j] - c1[7-j] give D, and
  // phase 1 is (S + D) / 2 and phase 3 is (S - D) / 2, both exact. Phase 2 is symmetric and needs the
  // pair sums alone. Row 0 holds c1[j] + c1[7-j], row 1 c1[j] - c1[7-j] and row 2 c2[j], for j = 0 to 3.
  function automatic logic signed [15:0] coefficient(input int row, input int column);
    case (row * 4 + column)
      0: return -16'sd315;
      1: return 16'sd1296;
      2: return -16'sd3844;
      3: return 16'sd19224;
      4: return 16'sd141;
      5: return -16'sd370;
      6: return 16'sd1004;
      7: return -16'sd10052;
      8: return -16'sd209;
      9: return 16'sd887;
      10: return -16'sd2612;
      default: return 16'sd10114;
    endcase
  endfunction

  // Size each register from the largest magnitude it holds
  function automatic int signed_width(input longint magnitude);
    return $clog2(magnitude + 1) + 1;
  endfunction

  function automatic longint magnitude(input logic signed [15:0] value);
    return (value < 0) ? -longint'(value) : longint'(value);
  endfunction

  // Count the zero low bits of a coefficient
  function automatic int zero_bits(input logic [15:0] value);
    for (int position = 0; position < 16; position++) begin
      if (value[position]) begin
        return position;
      end
    end
    return 0;
  endfunction

  // Round half to even and saturate
  function automatic logic signed [13:0] round_saturate(input logic signed [BRANCH_WIDTH-1:0] value);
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

  logic signed [13:0] history_i [9];
  logic signed [13:0] history_q [8];

  // Shift the sample history
  // Entry j holds x[k-j]. Four cycles after x[k] enters, entry 8 of I holds x[k-4], the phase 0 output of k.
  assign history_i[0] = in_i;
  assign history_q[0] = in_q;

  always_ff @(posedge clk) begin
    for (int j = 1; j < 9; j++) begin
      history_i[j] <= history_i[j-1];
    end
    for (int j = 1; j < 8; j++) begin
      history_q[j] <= history_q[j-1];
    end
  end

  assign out_phase0_i = history_i[8];

  for (genvar part = 0; part < 2; part++) begin : g_part
    localparam int ROWS = (part == 0) ? 2 : 3;

    logic signed [13:0]             sample [8];
    logic signed [PAIR_WIDTH-1:0]   pair [2][4];
    logic signed [TOTAL_WIDTH-1:0]  term [ROWS][2];
    logic signed [BRANCH_WIDTH-1:0] phase1;
    logic signed [BRANCH_WIDTH-1:0] phase3;
    logic signed [13:0]             phase1_out;
    logic signed [13:0]             phase3_out;

    for (genvar j = 0; j < 8; j++) begin : g_sample
      assign sample[j] = (part == 0) ? history_i[j] : history_q[j];
    end

    // Pair the mirrored samples
    always_ff @(posedge clk) begin
      for (int j = 0; j < 4; j++) begin
        pair[0][j] <= PAIR_WIDTH'(sample[j]) + PAIR_WIDTH'(sample[7-j]);
        pair[1][j] <= PAIR_WIDTH'(sample[j]) - PAIR_WIDTH'(sample[7-j]);
      end
    end

    // Form the constant products of each row in two halves
    // The inner half is stored without the zero low bits that both of its coefficients have.
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      localparam int SOURCE = (row == 1) ? 1 : 0;
      localparam longint PAIR_MAX = (row == 1) ? 16383 : 16384;
      localparam logic signed [15:0] OUTER_FACTOR_0 = coefficient(row, 0);
      localparam logic signed [15:0] OUTER_FACTOR_1 = coefficient(row, 1);
      localparam int INNER_SHIFT = zero_bits(coefficient(row, 2) | coefficient(row, 3));
      localparam logic signed [15:0] INNER_FACTOR_2 = coefficient(row, 2) >>> INNER_SHIFT;
      localparam logic signed [15:0] INNER_FACTOR_3 = coefficient(row, 3) >>> INNER_SHIFT;
      localparam int OUTER_WIDTH = signed_width((magnitude(OUTER_FACTOR_0) + magnitude(OUTER_FACTOR_1)) * PAIR_MAX);
      localparam int INNER_WIDTH = signed_width((magnitude(INNER_FACTOR_2) + magnitude(INNER_FACTOR_3)) * PAIR_MAX);

      logic signed [OUTER_WIDTH-1:0] outer;
      logic signed [INNER_WIDTH-1:0] inner;

      always_ff @(posedge clk) begin
        outer <= OUTER_FACTOR_0 * pair[SOURCE][0] + OUTER_FACTOR_1 * pair[SOURCE][1];
        inner <= INNER_FACTOR_2 * pair[SOURCE][2] + INNER_FACTOR_3 * pair[SOURCE][3];
      end

      assign term[row][0] = TOTAL_WIDTH'(outer);
      assign term[row][1] = TOTAL_WIDTH'(inner) <<< INNER_SHIFT;
    end

    // Split into phases 1 and 3
    // S + D and S - D are always even, so the shift drops no bits.
    always_ff @(posedge clk) begin
      phase1 <= BRANCH_WIDTH'((term[0][0] + term[0][1] + term[1][0] + term[1][1]) >>> 1);
      phase3 <= BRANCH_WIDTH'((term[0][0] + term[0][1] - term[1][0] - term[1][1]) >>> 1);
    end

    always_ff @(posedge clk) begin
      phase1_out <= round_saturate(phase1);
      phase3_out <= round_saturate(phase3);
    end

    // Build phase 2 for Q alone
    if (part == 1) begin : g_centre
      logic signed [BRANCH_WIDTH-1:0] phase2;
      logic signed [13:0]             phase2_out;

      always_ff @(posedge clk) begin
        phase2 <= BRANCH_WIDTH'(term[2][0] + term[2][1]);
      end

      always_ff @(posedge clk) begin
        phase2_out <= round_saturate(phase2);
      end
    end
  end

  assign out_phase1_i = g_part[0].phase1_out;
  assign out_phase3_i = g_part[0].phase3_out;
  assign out_phase1_q = g_part[1].phase1_out;
  assign out_phase3_q = g_part[1].phase3_out;
  assign out_phase2_q = g_part[1].g_centre.phase2_out;

endmodule
