// Radix-4 Booth partial product rows
module update_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 12,
  parameter int DIGITS             = 6,
  parameter int PRODUCT_WIDTH      = 24,
  parameter bit WITH_CONSTANT      = 1'b1
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0]  multiplicand,
  input  logic [DIGITS-1:0]                     negative,
  input  logic [DIGITS-1:0]                     one,
  input  logic [DIGITS-1:0]                     two,
  output logic [DIGITS:0][PRODUCT_WIDTH-1:0]    rows,
  output logic [PRODUCT_WIDTH-1:0]              sign_offset
);

  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 2;

  // Sum of the sign-extension offsets that the inverted row signs leave out
  function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (ROW_WIDTH - 1 + 2 * digit < PRODUCT_WIDTH) begin
        total = total - (PRODUCT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
      end
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic signed [ROW_WIDTH-1:0] single;
  logic signed [ROW_WIDTH-1:0] double;

  assign single = ROW_WIDTH'(multiplicand);
  assign double = ROW_WIDTH'(multiplicand) <<< 1;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [ROW_WIDTH-1:0]     magnitude;
    logic [ROW_WIDTH-1:0]     selected;
    logic [ROW_WIDTH-1:0]     biased;

    // Select zero, one or two times the multiplicand, then invert for a negative digit
    assign magnitude = ({ROW_WIDTH{one[digit]}} & single) | ({ROW_WIDTH{two[digit]}} & double);
    assign selected  = magnitude ^ {ROW_WIDTH{negative[digit]}};

    // Invert the sign bit so that the row needs no sign extension
    assign biased = {~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]};

    // Place the row and drop the previous row's negation bit into the gap below it
    if (digit == 0) begin : g_first
      assign rows[digit] = PRODUCT_WIDTH'(biased);
    end else begin : g_later
      assign rows[digit] = (PRODUCT_WIDTH'(biased) << (2 * digit))
                         | (PRODUCT_WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  // Close with the last negation bit and, unless the caller adds it elsewhere, the sign constant
  if (WITH_CONSTANT) begin : g_constant
    assign rows[DIGITS] = SIGN_CONSTANT + (PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
  end else begin : g_bare
    assign rows[DIGITS] = PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign sign_offset = SIGN_CONSTANT;

endmodule
