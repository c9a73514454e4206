// Tap delta of one lane
module update_delta #(
  parameter bit NEGATE = 1'b0
) (
  input  logic        clk,
  input  logic [11:0] sample,
  input  logic [5:0]  shift,
  input  logic [52:0] step_aligned,
  input  logic [5:0]  step_lead,
  input  logic [5:0]  step_trailing,
  input  logic        load_enable,
  input  logic [11:0] load_tap,
  output logic [22:0] delta,
  output logic        overflow,
  output logic        sign,
  output logic        replace
);

  localparam int DIGITS = 6;
  localparam int WIDTH  = 66;

  // Position of the highest one, 0 for zero
  function automatic logic [3:0] leading_position(input logic [10:0] value);
    leading_position = 4'd0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (value[bit_index]) begin
        leading_position = 4'(bit_index);
      end
    end
  endfunction

  // Number of zeros below the lowest one of a nonzero value
  function automatic logic [3:0] trailing_zeros(input logic [11:0] value);
    trailing_zeros = 4'd0;
    for (int bit_index = 11; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        trailing_zeros = 4'(bit_index);
      end
    end
  endfunction

  logic [DIGITS-1:0]          negative;
  logic [DIGITS-1:0]          one;
  logic [DIGITS-1:0]          two;

  logic [DIGITS-1:0]          digit_negative;
  logic [DIGITS-1:0]          digit_one;
  logic [DIGITS-1:0]          digit_two;
  logic [3:0]                 digit_lead;
  logic [3:0]                 digit_trailing;
  logic                       digit_zero;

  logic [DIGITS:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           offset;
  logic [1:0][WIDTH-1:0]      reduced;
  logic [6:0]                 overflow_limit;
  logic [6:0]                 sticky_limit;

  logic [1:0][WIDTH-1:0]      product_rows;
  logic [6:0]                 product_overflow_limit;
  logic [6:0]                 product_sticky_limit;
  logic                       product_zero;

  logic [WIDTH-1:0]           product;
  logic [WIDTH-9:0]           sum_upper;
  logic                       sum_overflow;
  logic                       sum_sticky;

  logic [63:0]                upper;
  logic [23:0]                window;
  logic signed [22:0]         half;
  logic                       round_up;
  logic                       unused_bits;

  // Encode u, which is -Q for an imaginary lane, and bound |u| by its leading and trailing bits
  update_booth_encoder #(
    .WIDTH(12)
  ) u_encoder (
    .value   (sample),
    .negate  (NEGATE),
    .negative(negative),
    .one     (one),
    .two     (two)
  );

  always_ff @(posedge clk) begin
    digit_negative <= negative;
    digit_one      <= one;
    digit_two      <= two;
    digit_lead     <= leading_position(sample[10:0] ^ {11{sample[11]}});
    digit_trailing <= trailing_zeros(sample);
    digit_zero     <= sample == 12'd0;
  end

  // Form the carry-save product of the aligned step and u
  update_booth_rows #(
    .MULTIPLICAND_WIDTH(53),
    .DIGITS            (DIGITS),
    .PRODUCT_WIDTH     (WIDTH)
  ) u_rows (
    .multiplicand(step_aligned),
    .negative    (digit_negative),
    .one         (digit_one),
    .two         (digit_two),
    .rows        (rows),
    .sign_offset (offset)
  );

  update_compressor #(
    .ROWS (DIGITS + 1),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows   (rows),
    .reduced(reduced)
  );

  // The leading bits bound |step u| within a factor of 4, so a product that reaches 2^(shift + 21)
  // saturates the tap and any other fits the 24-bit window. The trailing zeros of step and u tell
  // whether a bit below the rounding point is set.
  assign overflow_limit = 7'(shift) + 7'd21 - 7'(digit_lead);
  assign sticky_limit   = 6'(digit_trailing) >= shift ? 7'd0 : 7'(shift) - 7'(digit_trailing);

  always_ff @(posedge clk) begin
    product_rows           <= reduced;
    product_overflow_limit <= overflow_limit;
    product_sticky_limit   <= sticky_limit;
    product_zero           <= digit_zero;
  end

  // Add the rows and compare the bounds, where a zero u never saturates or rounds
  assign product = product_rows[0] + product_rows[1];

  always_ff @(posedge clk) begin
    sum_upper    <= product[WIDTH-1:8];
    sum_overflow <= !product_zero && 7'(step_lead) >= product_overflow_limit;
    sum_sticky   <= !product_zero && 7'(step_trailing) < product_sticky_limit;
  end

  // Take the 24 bits from the rounding point up and round half to even
  assign upper = {{(72 - WIDTH){sum_upper[WIDTH-9]}}, sum_upper};

  always_comb begin
    case (shift[5:3])
      3'd1:    window = upper[23:0];
      3'd2:    window = upper[31:8];
      3'd3:    window = upper[39:16];
      3'd4:    window = upper[47:24];
      3'd5:    window = upper[55:32];
      default: window = upper[63:40];
    endcase
  end

  assign half     = 23'(signed'(window) >>> 1);
  assign round_up = window[0] & (sum_sticky | window[1]);

  // Replace the trained tap by a loaded one, through the same adder
  always_ff @(posedge clk) begin
    delta    <= load_enable ? 23'(signed'({load_tap, 8'd0})) : half + 23'(round_up);
    overflow <= sum_overflow && !load_enable;
    sign     <= sum_upper[WIDTH-9];
    replace  <= load_enable;
  end

  // Sign constant inside the rows, and low product bits that only feed the carries
  assign unused_bits = ^{offset, product[7:0]};

endmodule
