// Delay line
module delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET_USED = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DEPTH == 0) begin : g_wire
    logic unused_clock;
    logic unused_reset;

    // Pass through without a register
    assign unused_clock = clk;
    assign unused_reset = reset;
    assign data_out = data_in;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [DEPTH];

    // Shift one stage a cycle
    if (RESET_USED) begin : g_reset
      always_ff @(posedge clk) begin
        if (reset) begin
          stage <= '{default: '0};
        end else begin
          stage[0] <= data_in;
          for (int i = 1; i < DEPTH; i++) begin
            stage[i] <= stage[i-1];
          end
        end
      end
    end else begin : g_plain
      logic unused_reset;

      assign unused_reset = reset;

      always_ff @(posedge clk) begin
        stage[0] <= data_in;
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end

    assign data_out = stage[DEPTH-1];
  end

endmodule
