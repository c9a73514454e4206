// Carry-save compressor tree
module update_compressor #(
  parameter int ROWS    = 3,
  parameter int WIDTH   = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  localparam int GROUPS    = ROWS / 3;
  localparam int REMAINDER = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + REMAINDER;

  if (ROWS <= OUTPUTS) begin : g_done
    // Pad with zero rows
    for (genvar row = 0; row < OUTPUTS; row++) begin : g_row
      if (row < ROWS) begin : g_used
        assign reduced[row] = rows[row];
      end else begin : g_zero
        assign reduced[row] = '0;
      end
    end
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Reduce each group of three rows to a sum and a carry row
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = rows[3*group];
      assign b = rows[3*group+1];
      assign c = rows[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign next_rows[2*group]   = a ^ b ^ c;
      assign next_rows[2*group+1] = {majority, 1'b0};
    end

    // Pass the rows left over to the next level
    for (genvar row = 0; row < REMAINDER; row++) begin : g_pass
      assign next_rows[2*GROUPS+row] = rows[3*GROUPS+row];
    end

    update_compressor #(
      .ROWS   (NEXT_ROWS),
      .WIDTH  (WIDTH),
      .OUTPUTS(OUTPUTS)
    ) u_next (
      .rows   (next_rows),
      .reduced(reduced)
    );
  end

endmodule
