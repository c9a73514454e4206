// Regressor power accumulation
module update_power #(
  parameter int TAPS = 7
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [511:0] snap_read_data,
  input  logic         select_valid,
  input  logic [2:0]   select_slot,
  input  logic         select_first,
  input  logic         select_last,
  output logic [27:0]  power,
  output logic         power_valid,
  output logic         zero_request
);

  // Bank 7 holds the reference instant t and bank 7 - i holds sample t - i
  localparam int NEWEST_BANK = 7;

  logic [3:0][11:0]      group;
  logic [TAPS-1:0]       window_valid;

  logic [3:0][5:0]       negative;
  logic [3:0][5:0]       one;
  logic [3:0][5:0]       two;

  logic                  sample_valid;
  logic                  sample_first;
  logic                  sample_last;
  logic [3:0][11:0]      samples;
  logic [3:0][5:0]       sample_negative;
  logic [3:0][5:0]       sample_one;
  logic [3:0][5:0]       sample_two;
  logic                  sample_zero_request;

  logic [3:0][1:0][27:0] squares;
  logic                  square_valid;
  logic                  square_first;
  logic                  square_last;
  logic                  square_zero_request;
  logic [3:0][27:0]      offsets;

  logic [7:0][27:0]      sum_rows;
  logic [2:0][27:0]      sum_reduced;
  logic [2:0][27:0]      sums;
  logic                  sum_valid;
  logic                  sum_first;
  logic                  sum_last;
  logic                  sum_zero_request;

  logic [4:0][27:0]      total_rows;
  logic [1:0][27:0]      total_reduced;
  logic [1:0][27:0]      total;
  logic                  total_valid;
  logic                  total_zero_request;

  logic                  request_clk;
  logic [TAPS-1:0][14:0] unused_fields;
  logic                  unused_bits;

  // Take one tap group from each read of the window
  always_comb begin
    group = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (select_slot == 3'(tap)) begin
        group = snap_read_data[64*(NEWEST_BANK-tap) +: 48];
      end
    end
  end

  // Flag a clear strobe at t or a clear valid bit in the window, either of which zeroes the step
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_window
    assign window_valid[tap] = snap_read_data[64*(NEWEST_BANK-tap)+63];
  end

  // Encode each sample for its square
  for (genvar lane = 0; lane < 4; lane++) begin : g_encode
    update_booth_encoder #(
      .WIDTH(12)
    ) u_encoder (
      .value   (group[lane]),
      .negate  (1'b0),
      .negative(negative[lane]),
      .one     (one[lane]),
      .two     (two[lane])
    );
  end

  always_ff @(posedge clk) begin
    samples             <= group;
    sample_negative     <= negative;
    sample_one          <= one;
    sample_two          <= two;
    sample_zero_request <= ~snap_read_data[64*NEWEST_BANK+62] | ~&window_valid;
  end

  // Square each sample in carry-save form
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [6:0][27:0] rows;
    logic [1:0][27:0] reduced;

    update_booth_rows #(
      .MULTIPLICAND_WIDTH(12),
      .DIGITS            (6),
      .PRODUCT_WIDTH     (28)
    ) u_rows (
      .multiplicand(samples[lane]),
      .negative    (sample_negative[lane]),
      .one         (sample_one[lane]),
      .two         (sample_two[lane]),
      .rows        (rows),
      .sign_offset (offsets[lane])
    );

    update_compressor #(
      .ROWS (7),
      .WIDTH(28)
    ) u_tree (
      .rows   (rows),
      .reduced(reduced)
    );

    always_ff @(posedge clk) begin
      squares[lane] <= reduced;
    end
  end

  // Add the four squares of a tap group
  assign sum_rows = squares;

  update_compressor #(
    .ROWS   (8),
    .WIDTH  (28),
    .OUTPUTS(3)
  ) u_sum_tree (
    .rows   (sum_rows),
    .reduced(sum_reduced)
  );

  always_ff @(posedge clk) begin
    sums <= sum_reduced;
  end

  // Accumulate the tap groups in carry-save form, starting afresh with tap 0
  assign total_rows = {sum_first ? '0 : total, sums};

  update_compressor #(
    .ROWS (5),
    .WIDTH(28)
  ) u_total_tree (
    .rows   (total_rows),
    .reduced(total_reduced)
  );

  always_ff @(posedge clk) begin
    total <= total_reduced;
  end

  // Add up once the last tap group is in
  always_ff @(posedge clk) begin
    power <= total[0] + total[1];
  end

  // Hold the strobe and valid verdict of the window while its power goes through the reciprocal
  clock_gate u_gate_request (
    .clk        (clk),
    .enable     (total_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    zero_request <= total_zero_request;
  end

  // Stage flags
  always_ff @(posedge clk) begin
    sample_first        <= select_first;
    sample_last         <= select_last;
    square_first        <= sample_first;
    square_last         <= sample_last;
    square_zero_request <= sample_zero_request;
    sum_first           <= square_first;
    sum_last            <= square_last;
    sum_zero_request    <= square_zero_request;
    total_zero_request  <= sum_zero_request;
    if (reset) begin
      sample_valid <= 1'b0;
      square_valid <= 1'b0;
      sum_valid    <= 1'b0;
      total_valid  <= 1'b0;
      power_valid  <= 1'b0;
    end else begin
      sample_valid <= select_valid;
      square_valid <= sample_valid;
      sum_valid    <= square_valid;
      total_valid  <= sum_valid && sum_last;
      power_valid  <= total_valid;
    end
  end

  // Bits of the read word that the power does not use, and sign constants that are inside the rows
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_unused
    if (tap == 0) begin : g_newest
      assign unused_fields[tap] = {1'b0, snap_read_data[64*NEWEST_BANK+48 +: 14]};
    end else begin : g_older
      assign unused_fields[tap] = snap_read_data[64*(NEWEST_BANK-tap)+48 +: 15];
    end
  end

  if (TAPS < 8) begin : g_unused_banks
    assign unused_bits = ^{unused_fields, snap_read_data[64*(8-TAPS)-1:0], offsets};
  end else begin : g_all_banks
    assign unused_bits = ^{unused_fields, offsets};
  end

endmodule
