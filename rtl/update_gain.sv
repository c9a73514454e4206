// Normalized gain of each update
module update_gain (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  mu_shift,
  input  logic        zero_request,
  input  logic        reciprocal_valid,
  input  logic [15:0] reciprocal_r1,
  input  logic [4:0]  reciprocal_exponent,
  input  logic        reciprocal_zero,
  input  logic        gain_load,
  output logic [22:0] gain,
  output logic [5:0]  shift,
  output logic [2:0]  fine_shift
);

  logic [5:0]  round_shift;
  logic [5:0]  aligned_shift;
  logic [2:0]  alignment;
  logic [15:0] r1_used;

  logic        pending_clk;
  logic [15:0] pending_r1;
  logic [5:0]  pending_shift;
  logic [2:0]  pending_fine;
  logic        pending_valid;

  logic        aligned_clk;
  logic [22:0] aligned_gain;

  logic        gain_clk;

  // Round the shift 6 + MU_SHIFT + E up to a multiple of 8 and scale r1 by the rest
  assign round_shift   = 6'd6 + 6'(mu_shift) + 6'(reciprocal_exponent);
  assign aligned_shift = (round_shift + 6'd7) & 6'b111000;
  assign alignment     = 3'(aligned_shift - round_shift);

  // A zero power, a clear strobe or an invalid word in the window gives a zero step
  assign r1_used = (reciprocal_zero || zero_request) ? 16'd0 : reciprocal_r1;

  // Hold the gain of the next update from the reciprocal, then scale it
  clock_gate u_gate_pending (
    .clk        (clk),
    .enable     (reciprocal_valid),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_r1    <= r1_used;
    pending_shift <= aligned_shift;
    pending_fine  <= alignment;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= reciprocal_valid;
    end
  end

  clock_gate u_gate_aligned (
    .clk        (clk),
    .enable     (pending_valid),
    .test_enable(scan_en),
    .gated_clk  (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_gain <= 23'(pending_r1) << pending_fine;
  end

  // Take it as the update's prediction starts
  clock_gate u_gate_gain (
    .clk        (clk),
    .enable     (gain_load),
    .test_enable(scan_en),
    .gated_clk  (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain       <= aligned_gain;
    shift      <= pending_shift;
    fine_shift <= pending_fine;
  end

endmodule
