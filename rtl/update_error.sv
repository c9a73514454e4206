// Prediction error for the update log
module update_error (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              select_valid,
  input  logic              select_first,
  input  logic              select_last,
  input  logic [3:0][5:0]   digit_negative,
  input  logic [3:0][5:0]   digit_one,
  input  logic [3:0][5:0]   digit_two,
  input  logic [13:0]       digit_reference,
  input  logic [3:0][11:0]  taps,
  output logic [19:0]       error_upper
);

  localparam int DIGITS = 6;
  localparam int WIDTH  = 30;
  localparam int ROWS   = 4 * (DIGITS + 1) + 1;

  // Stage flags, aligned with the step unit's stages
  logic                       sample_valid;
  logic                       sample_first;
  logic                       sample_last;
  logic                       digit_valid;
  logic                       digit_first;
  logic                       digit_last;
  logic                       weight_valid;
  logic                       weight_first;
  logic                       weight_last;
  logic                       ready_valid;
  logic                       ready_first;
  logic                       ready_last;
  logic                       partial_valid;
  logic                       partial_first;
  logic                       partial_last;
  logic                       total_valid;
  logic                       total_last;

  logic [3:0][DIGITS-1:0]     weight_negative;
  logic [3:0][DIGITS-1:0]     weight_one;
  logic [3:0][DIGITS-1:0]     weight_two;
  logic [WIDTH-1:0]           weight_reference;
  logic [3:0][DIGITS-1:0]     ready_negative;
  logic [3:0][DIGITS-1:0]     ready_one;
  logic [3:0][DIGITS-1:0]     ready_two;
  logic [WIDTH-1:0]           ready_reference;

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [3:0][WIDTH-1:0]      offsets;
  logic [4:0][WIDTH-1:0]      reduced;
  logic [4:0][WIDTH-1:0]      partial;
  logic [6:0][WIDTH-1:0]      accumulate_rows;
  logic [1:0][WIDTH-1:0]      accumulate_reduced;
  logic [1:0][WIDTH-1:0]      total;

  logic                       error_clk;
  logic                       unused_offsets;

  // Take the step unit's digits of -u, since e = r 2^10 - sum u w, and wait for its weights
  always_ff @(posedge clk) begin
    weight_negative  <= digit_negative;
    weight_one       <= digit_one;
    weight_two       <= digit_two;
    weight_reference <= WIDTH'(signed'(digit_reference)) << 10;
    ready_negative   <= weight_negative;
    ready_one        <= weight_one;
    ready_two        <= weight_two;
    ready_reference  <= weight_reference;
  end

  // Form the partial products of the newest taps' upper 12 bits
  for (genvar lane = 0; lane < 4; lane++) begin : g_rows
    update_booth_rows #(
      .MULTIPLICAND_WIDTH(12),
      .DIGITS            (DIGITS),
      .PRODUCT_WIDTH     (WIDTH)
    ) u_rows (
      .multiplicand(taps[lane]),
      .negative    (ready_negative[lane]),
      .one         (ready_one[lane]),
      .two         (ready_two[lane]),
      .rows        (rows[lane*(DIGITS+1) +: DIGITS+1]),
      .sign_offset (offsets[lane])
    );
  end

  assign rows[ROWS-1] = ready_reference;

  update_compressor #(
    .ROWS   (ROWS),
    .WIDTH  (WIDTH),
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
    .WIDTH(WIDTH)
  ) u_accumulate_tree (
    .rows   (accumulate_rows),
    .reduced(accumulate_reduced)
  );

  always_ff @(posedge clk) begin
    total <= accumulate_reduced;
  end

  // Add up after the last tap group and hold the error's upper 20 bits
  clock_gate u_gate_error (
    .clk        (clk),
    .enable     (total_valid && total_last),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_upper <= 20'((total[0] + total[1]) >> 10);
  end

  // Sign constants are inside the rows
  assign unused_offsets = ^offsets;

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
