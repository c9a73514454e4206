// Radix-4 Booth digit encoder
module update_booth_encoder #(
  parameter int WIDTH  = 12,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic                    negate,
  output logic [DIGITS-1:0]       negative,
  output logic [DIGITS-1:0]       one,
  output logic [DIGITS-1:0]       two
);

  logic [2*DIGITS:0] extended;

  // Sign-extend and append the implicit zero below bit 0
  assign extended = {(2 * DIGITS)'(value), 1'b0};

  // Encode each overlapping bit triple as sign, single and double
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    assign high   = extended[2*digit+2];
    assign middle = extended[2*digit+1];
    assign low    = extended[2*digit];
    assign one[digit]      = middle ^ low;
    assign two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high ^ negate;
  end

endmodule
