// Reset synchronizer
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage_first;
  logic stage_second;
  logic distribution;

  // Synchronize both edges of the pin, because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage_first <= reset_n_in;
    stage_second <= stage_first;
    distribution <= ~stage_second;
  end

  assign reset_out = distribution;

endmodule
