// Reference alignment
module reference_align (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        strobe_in,
  input  logic [13:0] reference_in,
  input  logic [3:0]  ref_delay,
  output logic        strobe_delayed,
  output logic [13:0] reference_delayed,
  output logic        parity,
  output logic        realigned
);

  localparam int LENGTH = 15;

  logic [LENGTH:0]       strobe_tap;
  logic [LENGTH:0][13:0] reference_tap;
  logic [3:0]            delay_select;
  logic                  strobe_selected;
  logic [13:0]           reference_selected;

  // Tap 0 is the port register itself
  assign strobe_tap[0] = strobe_in;
  assign reference_tap[0] = reference_in;

  // Shift the strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_tap[LENGTH:1] <= '0;
    end else begin
      strobe_tap[LENGTH:1] <= strobe_tap[LENGTH-1:0];
    end
  end

  // Move each reference only behind its own strobe, because only strobed words are ever selected
  for (genvar i = 1; i <= LENGTH; i++) begin : g_reference
    logic        gated_clock;
    logic [13:0] held;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (strobe_tap[i-1]),
      .test_enable(scan_en),
      .gated_clk  (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      held <= reference_tap[i-1];
    end

    assign reference_tap[i] = held;
  end

  // Select the programmed delay from a local copy, because the register file lies across the die
  always_ff @(posedge clk) begin
    delay_select <= ref_delay;
  end

  assign strobe_selected = strobe_tap[delay_select];
  assign reference_selected = reference_tap[delay_select];

  // Register the pair and the parity of k
  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_delayed <= 1'b0;
      reference_delayed <= '0;
      parity <= 1'b0;
      realigned <= 1'b0;
    end else begin
      strobe_delayed <= strobe_selected;
      reference_delayed <= strobe_selected ? reference_selected : '0;
      parity <= strobe_selected ? 1'b0 : ~parity;
      realigned <= strobe_selected & ~parity;
    end
  end

endmodule
