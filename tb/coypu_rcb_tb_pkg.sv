// COYPU-RCB testbench arithmetic and register map

package coypu_rcb_tb_pkg;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_REF_DELAY = 8'h02;
  localparam logic [7:0] REG_MU_SHIFT = 8'h03;
  localparam logic [7:0] REG_TRAIN_CONFIG = 8'h04;
  localparam logic [7:0] REG_COMMAND = 8'h05;
  localparam logic [7:0] REG_ACTIVE_SET = 8'h06;
  localparam logic [7:0] REG_UPDATES = 8'h07;
  localparam logic [7:0] REG_MEM_SELECT = 8'h08;
  localparam logic [7:0] REG_MEM_ADDR = 8'h09;
  localparam logic [7:0] REG_MEM_COMMAND = 8'h0A;
  localparam logic [7:0] REG_MEM_WDATA0 = 8'h0C;
  localparam logic [7:0] REG_MEM_RDATA0 = 8'h10;

  localparam logic [15:0] ID_VALUE = 16'h5243;

  // STATUS bits
  localparam int STATUS_CAPTURE_BUSY = 0;
  localparam int STATUS_TRAIN_BUSY = 1;
  localparam int STATUS_SELECT_BUSY = 2;
  localparam int STATUS_RECORD_VALID = 3;
  localparam int STATUS_REALIGNED = 4;
  localparam int STATUS_TRAIN_DONE = 5;

  // Commands and memories
  localparam logic [15:0] COMMAND_CAPTURE = 16'd1;
  localparam logic [15:0] COMMAND_TRAIN = 16'd2;
  localparam logic [15:0] COMMAND_SELECT = 16'd3;
  localparam logic [15:0] MEMORY_SNAPSHOT = 16'd0;
  localparam logic [15:0] MEMORY_TAPS = 16'd1;
  localparam logic [15:0] MEMORY_LOG = 16'd2;
  localparam logic [15:0] MEM_READ = 16'd1;
  localparam logic [15:0] MEM_WRITE = 16'd2;

  // Ring statuses
  localparam logic [1:0] RING_OK = 2'b00;
  localparam logic [1:0] RING_BUSY = 2'b01;
  localparam logic [1:0] RING_RESET = 2'b10;
  localparam logic [1:0] RING_ERROR = 2'b11;

  localparam longint MIX_CONSTANT = 23170;

  function automatic string status_name(logic [1:0] status);
    case (status)
      RING_OK: return "OK";
      RING_BUSY: return "BUSY";
      RING_RESET: return "RESET";
      default: return "ERROR";
    endcase
  endfunction

  // Round half to even after a right shift of s bits
  function automatic longint rne(longint x, int s);
    longint quotient;
    longint remainder;
    longint half;
    if (s == 0) return x;
    quotient = x >>> s;
    remainder = x - (quotient <<< s);
    half = 64'sd1 <<< (s - 1);
    if (remainder > half || (remainder == half && quotient[0])) return quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat(longint x, int n);
    longint high;
    longint low;
    high = (64'sd1 <<< (n - 1)) - 1;
    low = -(64'sd1 <<< (n - 1));
    if (x > high) return high;
    if (x < low) return low;
    return x;
  endfunction

  function automatic longint field(logic [63:0] word, int low, int width);
    logic [63:0] shifted;
    longint value;
    shifted = word >> low;
    value = longint'(shifted & ((64'd1 << width) - 1));
    if (shifted[width-1]) value = value - (64'sd1 <<< width);
    return value;
  endfunction

  function automatic longint coefficient(int p, int j);
    case (p)
      1: case (j)
           0: return -87;
           1: return 463;
           2: return -1420;
           3: return 4586;
           4: return 14638;
           5: return -2424;
           6: return 833;
           default: return -228;
         endcase
      2: case (j)
           0: return -209;
           1: return 887;
           2: return -2612;
           3: return 10114;
           4: return 10114;
           5: return -2612;
           6: return 887;
           default: return -209;
         endcase
      default: case (j)
           0: return -228;
           1: return 833;
           2: return -2424;
           3: return 14638;
           4: return 4586;
           5: return -1420;
           6: return 463;
           default: return -87;
         endcase
    endcase
  endfunction

  // Interpolator phase p from x[k - j], j = 0 to 7, packed 14 bits each
  function automatic longint interpolate(int p, logic [111:0] window);
    longint total;
    if (p == 0) return field(64'(window[56 +: 14]), 0, 14);
    total = 0;
    for (int j = 0; j < 8; j++) total += coefficient(p, j) * field(64'(window[14*j +: 14]), 0, 14);
    return sat(rne(total, 14), 14);
  endfunction

  // Four output phases from the interpolated subbands, packed as out_sample
  function automatic logic [55:0] recombine(logic [111:0] sb0_i, logic [111:0] sb0_q,
                                            logic [111:0] sb1_i, logic [111:0] sb1_q,
                                            bit parity);
    longint z0 [4];
    longint y0 [4];
    longint z1 [4];
    longint y1 [4];
    longint sums [4];
    logic [55:0] word;
    for (int p = 0; p < 4; p++) begin
      z0[p] = interpolate(p, sb0_i);
      y0[p] = interpolate(p, sb0_q);
      z1[p] = interpolate(p, sb1_i);
      y1[p] = interpolate(p, sb1_q);
    end
    sums[0] = 32768 * (z0[0] + z1[0]);
    sums[1] = MIX_CONSTANT * (z0[1] - y0[1] - z1[1] - y1[1]);
    sums[2] = 32768 * (-y0[2] + y1[2]);
    sums[3] = MIX_CONSTANT * (-z0[3] - y0[3] + z1[3] - y1[3]);
    word = '0;
    for (int p = 0; p < 4; p++) begin
      longint value;
      value = sat(rne(parity ? -sums[p] : sums[p], 15), 14);
      word[14*p +: 14] = value[13:0];
    end
    return word;
  endfunction

endpackage
