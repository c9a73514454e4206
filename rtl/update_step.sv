// Normalized step from the gain-weighted regressor
module update_step (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    select_valid,
  input  logic                    select_first,
  input  logic                    select_last,
  input  logic [3:0][11:0]        samples,
  input  logic [13:0]             reference,
  input  logic [22:0]             gain,
  input  logic [5:0]              shift,
  input  logic [2:0]              fine_shift,
  input  logic [3:0][11:0]        taps,
  output logic [3:0][5:0]         digit_negative,
  output logic [3:0][5:0]         digit_one,
  output logic [3:0][5:0]         digit_two,
  output logic [13:0]             digit_reference,
  output logic [3:0][52:0]        step_aligned,
  output logic [5:0]              step_lead,
  output logic [5:0]              step_trailing,
  output logic [5:0]              step_shift,
  output logic [31:0]             step_upper
);

  localparam int WEIGHT_WIDTH = 35;
  localparam int STEP_WIDTH   = 53;
  localparam int ROWS         = 4 * 7 + 2;

  // Position of the highest one, 0 for zero
  function automatic logic [5:0] leading_position(input logic [52:0] value);
    leading_position = 6'd0;
    for (int bit_index = 0; bit_index < 53; bit_index++) begin
      if (value[bit_index]) begin
        leading_position = 6'(bit_index);
      end
    end
  endfunction

  // Number of zeros below the lowest one, 63 for zero
  function automatic logic [5:0] trailing_zeros(input logic [52:0] value);
    trailing_zeros = 6'd63;
    for (int bit_index = 52; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        trailing_zeros = 6'(bit_index);
      end
    end
  endfunction

  // Stage flags, one set for each register stage from the select on
  logic                              sample_valid;
  logic                              sample_first;
  logic                              sample_last;
  logic                              digit_valid;
  logic                              digit_first;
  logic                              digit_last;
  logic                              weight_valid;
  logic                              weight_first;
  logic                              weight_last;
  logic                              ready_valid;
  logic                              ready_first;
  logic                              ready_last;
  logic                              partial_valid;
  logic                              partial_first;
  logic                              partial_last;
  logic                              total_valid;
  logic                              total_last;

  logic [3:0][5:0]                   negative;
  logic [3:0][5:0]                   one;
  logic [3:0][5:0]                   two;
  logic [3:0][1:0][WEIGHT_WIDTH-1:0] weight_partial;
  logic [3:0][WEIGHT_WIDTH-1:0]      weights;
  logic [3:0][WEIGHT_WIDTH-1:0]      weight_offsets;

  logic [6:0]                        reference_negative;
  logic [6:0]                        reference_one;
  logic [6:0]                        reference_two;
  logic [6:0]                        reference_digit_negative;
  logic [6:0]                        reference_digit_one;
  logic [6:0]                        reference_digit_two;
  logic [7:0][STEP_WIDTH-1:0]        reference_rows;
  logic [STEP_WIDTH-1:0]             reference_offset;
  logic [1:0][STEP_WIDTH-1:0]        reference_reduced;
  logic [1:0][STEP_WIDTH-1:0]        reference_partial;
  logic [1:0][STEP_WIDTH-1:0]        reference_held;

  logic [3:0][STEP_WIDTH-1:0]        tap_offsets;
  logic [STEP_WIDTH-1:0]             offset_total;
  logic [ROWS-1:0][STEP_WIDTH-1:0]   rows;
  logic [4:0][STEP_WIDTH-1:0]        reduced;
  logic [4:0][STEP_WIDTH-1:0]        partial;
  logic [6:0][STEP_WIDTH-1:0]        accumulate_rows;
  logic [1:0][STEP_WIDTH-1:0]        accumulate_reduced;
  logic [1:0][STEP_WIDTH-1:0]        total;

  logic                              step_clk;
  logic signed [STEP_WIDTH-1:0]      step_value;
  logic [2:0]                        step_fine;
  logic                              unused_offsets;

  // Encode -u, where u is -Q on an imaginary lane, for the weights and for the error unit
  for (genvar lane = 0; lane < 4; lane++) begin : g_encode
    update_booth_encoder #(
      .WIDTH(12)
    ) u_encoder (
      .value   (samples[lane]),
      .negate  (lane % 2 == 0),
      .negative(negative[lane]),
      .one     (one[lane]),
      .two     (two[lane])
    );
  end

  always_ff @(posedge clk) begin
    digit_negative  <= negative;
    digit_one       <= one;
    digit_two       <= two;
    digit_reference <= reference;
  end

  // The step is formed as r1 r 2^10 + sum of (-r1 u) w, so that the loop holds no product of the
  // error. Weight each regressor value by the gain here, giving -r1 u 2^f.
  for (genvar lane = 0; lane < 4; lane++) begin : g_weight
    logic [6:0][WEIGHT_WIDTH-1:0]   product_rows;
    logic [1:0][WEIGHT_WIDTH-1:0]   product_reduced;

    update_booth_rows #(
      .MULTIPLICAND_WIDTH(24),
      .DIGITS            (6),
      .PRODUCT_WIDTH     (WEIGHT_WIDTH)
    ) u_rows (
      .multiplicand({1'b0, gain}),
      .negative    (digit_negative[lane]),
      .one         (digit_one[lane]),
      .two         (digit_two[lane]),
      .rows        (product_rows),
      .sign_offset (weight_offsets[lane])
    );

    update_compressor #(
      .ROWS (7),
      .WIDTH(WEIGHT_WIDTH)
    ) u_tree (
      .rows   (product_rows),
      .reduced(product_reduced)
    );

    always_ff @(posedge clk) begin
      weight_partial[lane] <= product_reduced;
    end

    always_ff @(posedge clk) begin
      weights[lane] <= weight_partial[lane][0] + weight_partial[lane][1];
    end
  end

  // Weight the reference, r1 r 2^(10+f), and add every sign constant of the tap products
  always_comb begin
    offset_total = '0;
    for (int lane = 0; lane < 4; lane++) begin
      offset_total = offset_total + tap_offsets[lane];
    end
  end

  update_booth_encoder #(
    .WIDTH(14)
  ) u_reference_encoder (
    .value   (reference),
    .negate  (1'b0),
    .negative(reference_negative),
    .one     (reference_one),
    .two     (reference_two)
  );

  always_ff @(posedge clk) begin
    reference_digit_negative <= reference_negative;
    reference_digit_one      <= reference_one;
    reference_digit_two      <= reference_two;
  end

  update_booth_rows #(
    .MULTIPLICAND_WIDTH(34),
    .DIGITS            (7),
    .PRODUCT_WIDTH     (STEP_WIDTH)
  ) u_reference_rows (
    .multiplicand({1'b0, gain, 10'd0}),
    .negative    (reference_digit_negative),
    .one         (reference_digit_one),
    .two         (reference_digit_two),
    .rows        (reference_rows),
    .sign_offset (reference_offset)
  );

  update_compressor #(
    .ROWS (9),
    .WIDTH(STEP_WIDTH)
  ) u_reference_tree (
    .rows   ({offset_total, reference_rows}),
    .reduced(reference_reduced)
  );

  always_ff @(posedge clk) begin
    reference_partial <= reference_reduced;
  end

  // Hold the weighted reference in carry-save form. Its two rows join the tap tree, which leaves the
  // carry-propagate add to the step's final adder, out of this stage.
  always_ff @(posedge clk) begin
    reference_held <= reference_partial;
  end

  // Multiply the weights by the upper 12 bits of the newest taps
  for (genvar lane = 0; lane < 4; lane++) begin : g_tap
    logic [5:0] tap_negative;
    logic [5:0] tap_one;
    logic [5:0] tap_two;

    update_booth_encoder #(
      .WIDTH(12)
    ) u_encoder (
      .value   (taps[lane]),
      .negate  (1'b0),
      .negative(tap_negative),
      .one     (tap_one),
      .two     (tap_two)
    );

    update_booth_rows #(
      .MULTIPLICAND_WIDTH(WEIGHT_WIDTH),
      .DIGITS            (6),
      .PRODUCT_WIDTH     (STEP_WIDTH),
      .WITH_CONSTANT     (1'b0)
    ) u_rows (
      .multiplicand(weights[lane]),
      .negative    (tap_negative),
      .one         (tap_one),
      .two         (tap_two),
      .rows        (rows[lane*7 +: 7]),
      .sign_offset (tap_offsets[lane])
    );
  end

  assign rows[ROWS-1 -: 2] = reference_held;

  update_compressor #(
    .ROWS   (ROWS),
    .WIDTH  (STEP_WIDTH),
    .OUTPUTS(5)
  ) u_tap_tree (
    .rows   (rows),
    .reduced(reduced)
  );

  always_ff @(posedge clk) begin
    partial <= reduced;
  end

  // Accumulate the tap groups in carry-save form
  assign accumulate_rows = {partial_first ? '0 : total, partial};

  update_compressor #(
    .ROWS (7),
    .WIDTH(STEP_WIDTH)
  ) u_accumulate_tree (
    .rows   (accumulate_rows),
    .reduced(accumulate_reduced)
  );

  always_ff @(posedge clk) begin
    total <= accumulate_reduced;
  end

  // Add up after the last tap group and hold the step, one copy for each lane
  clock_gate u_gate_step (
    .clk        (clk),
    .enable     (total_valid && total_last),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      step_aligned[lane] <= total[0] + total[1];
    end
    step_shift <= shift;
    step_fine  <= fine_shift;
  end

  // Bound the step's magnitude, count its trailing zeros and undo the alignment for the log
  assign step_value = step_aligned[0];

  always_ff @(posedge clk) begin
    step_lead     <= leading_position(step_value ^ {STEP_WIDTH{step_value[STEP_WIDTH-1]}});
    step_trailing <= trailing_zeros(step_value);
    step_upper    <= 32'((step_value >>> step_fine) >>> 14);
  end

  // Sign constants of the weights and the reference are inside their rows
  assign unused_offsets = ^{weight_offsets, reference_offset};

  // Stage flags
  always_ff @(posedge clk) begin
    sample_first  <= select_first;
    sample_last   <= select_last;
    digit_first   <= sample_first;
    digit_last    <= sample_last;
    weight_first  <= digit_first;
    weight_last   <= digit_last;
    ready_first   <= weight_first;
    ready_last    <= weight_last;
    partial_first <= ready_first;
    partial_last  <= ready_last;
    total_last    <= partial_last;
    if (reset) begin
      sample_valid  <= 1'b0;
      digit_valid   <= 1'b0;
      weight_valid  <= 1'b0;
      ready_valid   <= 1'b0;
      partial_valid <= 1'b0;
      total_valid   <= 1'b0;
    end else begin
      sample_valid  <= select_valid;
      digit_valid   <= sample_valid;
      weight_valid  <= digit_valid;
      ready_valid   <= weight_valid;
      partial_valid <= ready_valid;
      total_valid   <= partial_valid;
    end
  end

endmodule
