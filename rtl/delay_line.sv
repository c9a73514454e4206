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
    // Keep the stages in one packed vector, so that every register has one plain name
    logic [DEPTH-1:0][WIDTH-1:0] stage;
    logic [DEPTH-1:0][WIDTH-1:0] stage_next;

    // Shift one stage a cycle
    if (DEPTH == 1) begin : g_single
      assign stage_next = data_in;
    end else begin : g_shift
      assign stage_next = {stage[DEPTH-2:0], data_in};
    end

    if (RESET_USED) begin : g_reset
      always_ff @(posedge clk) begin
        if (reset) begin
          stage <= '0;
        end else begin
          stage <= stage_next;
        end
      end
    end else begin : g_plain
      logic unused_reset;

      assign unused_reset = reset;

      always_ff @(posedge clk) begin
        stage <= stage_next;
      end
    end

    assign data_out = stage[DEPTH-1];
  end

endmodule
