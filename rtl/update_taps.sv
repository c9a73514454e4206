// Trained taps and write-back
module update_taps #(
  parameter int TAPS = 7
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              write_enable,
  input  logic [3:0][22:0]  delta,
  input  logic [3:0]        overflow,
  input  logic [3:0]        sign,
  input  logic [3:0]        replace,
  output logic [3:0][19:0]  newest
);

  localparam logic signed [19:0] TAP_MAX  = 20'sh7FFFF;
  localparam logic signed [19:0] TAP_MIN  = {1'b1, 19'd0};
  localparam logic signed [19:0] TAP_UNIT = 20'sd262144;

  logic                            ring_clk;
  logic [TAPS-1:0][3:0][19:0]      ring;
  logic [3:0][19:0]                updated;

  // Add the delta to the oldest group, or to zero for a loaded tap, and saturate
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [19:0] current;
    logic signed [22:0] step_delta;
    logic signed [23:0] total;
    logic               clipped;

    assign current    = replace[lane] ? '0 : ring[0][lane];
    assign step_delta = delta[lane];
    assign total      = 24'(current) + 24'(step_delta);
    assign clipped    = total > 24'(TAP_MAX) || total < 24'(TAP_MIN);

    always_comb begin
      if (overflow[lane] || clipped) begin
        updated[lane] = (overflow[lane] ? sign[lane] : total[23]) ? TAP_MIN : TAP_MAX;
      end else begin
        updated[lane] = total[19:0];
      end
    end
  end

  // Rotate the ring, so that the oldest group leaves the head and its update enters the tail
  clock_gate u_gate_ring (
    .clk        (clk),
    .enable     (write_enable || reset),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        ring[tap] <= '0;
      end
      ring[0][0] <= TAP_UNIT;
      ring[0][2] <= TAP_UNIT;
    end else begin
      for (int tap = 0; tap < TAPS - 1; tap++) begin
        ring[tap] <= ring[tap+1];
      end
      ring[TAPS-1] <= updated;
    end
  end

  assign newest = ring[TAPS-1];

endmodule
