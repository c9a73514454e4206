// Two-flop synchronizer
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_first <= '0;
      stage_second <= '0;
    end else begin
      stage_first <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
