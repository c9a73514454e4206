// Subband equalizer
module equalizer #(
  parameter int TAPS = 7
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               tap_load_enable,
  input  logic [2:0]         tap_load_index,
  input  logic signed [11:0] tap_load_real,
  input  logic signed [11:0] tap_load_imag,
  input  logic               tap_switch,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  // Size each register from the largest magnitude it holds
  function automatic int signed_width(input longint magnitude);
    return $clog2(magnitude + 1) + 1;
  endfunction

  // Largest |a I - b Q| and |a Q + b I| for 12-bit a, b, I and Q. The second reaches 2**23 at a = b = I = Q = -2048.
  localparam longint REAL_MAX = 2 ** 23 - 2048;
  localparam longint IMAGINARY_MAX = 2 ** 23;
  // Largest products a (I + Q), (a + b) Q and (b - a) I
  localparam int COMMON_WIDTH = signed_width(2048 * 4096);
  localparam int Q_WIDTH = signed_width(4096 * 2048);
  localparam int I_WIDTH = signed_width(4095 * 2048);
  localparam int REAL_WIDTH = signed_width(REAL_MAX);
  localparam int IMAGINARY_WIDTH = signed_width(IMAGINARY_MAX);
  localparam int ACCUMULATOR_WIDTH = signed_width(TAPS * IMAGINARY_MAX);
  localparam int QUOTIENT_WIDTH = ACCUMULATOR_WIDTH - 9;
  localparam logic signed [11:0] UNITY = 12'sd1024;

  logic signed [11:0]                  input_i;
  logic signed [11:0]                  input_q;
  logic signed [12:0]                  input_sum;
  logic [TAPS-1:0]                     switch_delay;
  logic signed [ACCUMULATOR_WIDTH-1:0] chain_real [TAPS+1];
  logic signed [ACCUMULATOR_WIDTH-1:0] chain_imag [TAPS+1];

  // Zero invalid samples and form I + Q
  always_ff @(posedge clk) begin
    input_i <= sample_valid ? sample_i : '0;
    input_q <= sample_valid ? sample_q : '0;
    input_sum <= sample_valid ? 13'(sample_i) + 13'(sample_q) : '0;
  end

  // Stagger the tap switch
  // Bit j is the switch pulse delayed by j + 1 cycles. Tap i loads on bit TAPS-1-i, so that tap TAPS-1
  // changes for the switch sample and each lower tap one sample later.
  always_ff @(posedge clk) begin
    if (reset) begin
      switch_delay <= '0;
    end else begin
      switch_delay <= {switch_delay[TAPS-2:0], tap_switch};
    end
  end

  assign chain_real[TAPS] = '0;
  assign chain_imag[TAPS] = '0;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam int TERMS = TAPS - tap;
    localparam int REAL_SUM_WIDTH = signed_width(TERMS * REAL_MAX);
    localparam int IMAGINARY_SUM_WIDTH = signed_width(TERMS * IMAGINARY_MAX);
    localparam logic signed [11:0] RESET_REAL = (tap == 0) ? UNITY : 12'sd0;

    logic                                  shadow_enable;
    logic                                  shadow_clk;
    logic signed [11:0]                    shadow_real;
    logic signed [11:0]                    shadow_imag;
    logic                                  active_enable;
    logic                                  active_clk;
    logic signed [11:0]                    active_real;
    logic signed [12:0]                    active_sum;
    logic signed [12:0]                    active_difference;
    logic signed [11:0]                    broadcast_i;
    logic signed [11:0]                    broadcast_q;
    logic signed [12:0]                    broadcast_sum;
    logic signed [COMMON_WIDTH-1:0]        common_product;
    logic signed [Q_WIDTH-1:0]             q_product;
    logic signed [I_WIDTH-1:0]             i_product;
    logic signed [REAL_WIDTH-1:0]          product_real;
    logic signed [IMAGINARY_WIDTH-1:0]     product_imag;
    logic signed [REAL_SUM_WIDTH-1:0]      sum_real;
    logic signed [IMAGINARY_SUM_WIDTH-1:0] sum_imag;

    // Load the shadow tap
    assign shadow_enable = reset | (tap_load_enable & (tap_load_index == 3'(tap)));

    clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     (shadow_enable),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (reset) begin
        shadow_real <= RESET_REAL;
        shadow_imag <= '0;
      end else begin
        shadow_real <= tap_load_real;
        shadow_imag <= tap_load_imag;
      end
    end

    // Switch the active tap
    // The active tap a + jb is held as a, a + b and b - a, the factors of the three-multiplier complex product.
    assign active_enable = reset | switch_delay[TAPS-1-tap];

    clock_gate u_active_gate (
      .clk        (clk),
      .enable     (active_enable),
      .test_enable(scan_en),
      .gated_clk  (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (reset) begin
        active_real <= RESET_REAL;
        active_sum <= 13'(RESET_REAL);
        active_difference <= -13'(RESET_REAL);
      end else begin
        active_real <= shadow_real;
        active_sum <= 13'(shadow_real) + 13'(shadow_imag);
        active_difference <= 13'(shadow_imag) - 13'(shadow_real);
      end
    end

    // Copy the sample for this tap
    // Each tap has its own copy, so that a sample bit drives the rows of one multiplier alone.
    always_ff @(posedge clk) begin
      broadcast_i <= input_i;
      broadcast_q <= input_q;
      broadcast_sum <= input_sum;
    end

    // Multiply
    always_ff @(posedge clk) begin
      common_product <= active_real * broadcast_sum;
      q_product <= active_sum * broadcast_q;
      i_product <= active_difference * broadcast_i;
    end

    // Form the complex product
    // Real part a I - b Q is a (I + Q) - (a + b) Q, imaginary part a Q + b I is a (I + Q) + (b - a) I.
    always_ff @(posedge clk) begin
      product_real <= REAL_WIDTH'(COMMON_WIDTH'(common_product) - COMMON_WIDTH'(q_product));
      product_imag <= IMAGINARY_WIDTH'(COMMON_WIDTH'(common_product) + COMMON_WIDTH'(i_product));
    end

    // Accumulate in transposed form
    always_ff @(posedge clk) begin
      sum_real <= REAL_SUM_WIDTH'(ACCUMULATOR_WIDTH'(product_real) + chain_real[tap+1]);
      sum_imag <= IMAGINARY_SUM_WIDTH'(ACCUMULATOR_WIDTH'(product_imag) + chain_imag[tap+1]);
    end

    assign chain_real[tap] = ACCUMULATOR_WIDTH'(sum_real);
    assign chain_imag[tap] = ACCUMULATOR_WIDTH'(sum_imag);
  end

  // Round half to even and saturate
  function automatic logic signed [13:0] round_saturate(input logic signed [ACCUMULATOR_WIDTH-1:0] value);
    logic signed [QUOTIENT_WIDTH-1:0] quotient;
    logic                             round_up;

    quotient = QUOTIENT_WIDTH'(value >>> 10);
    round_up = value[9] & ((|value[8:0]) | value[10]);
    quotient = quotient + QUOTIENT_WIDTH'(round_up);
    if (quotient > 8191) begin
      return 14'sd8191;
    end else if (quotient < -8192) begin
      return -14'sd8192;
    end
    return quotient[13:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i <= round_saturate(chain_real[0]);
    out_q <= round_saturate(chain_imag[0]);
  end

  // Keep the shadow taps stable while a switch runs
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(tap_load_enable && (tap_switch || (|switch_delay))));

endmodule
