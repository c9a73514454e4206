// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int MaxCycles = 65536;

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  logic [Chains-1:0] pattern [MaxCycles];
  int cycles;
  string pattern_file;

  // Both clocks at 100 MHz, in phase
  always #5 clock = ~clock;

  // Functional inputs are left open, so that an unknown reaching a chain shows at its output
  coypu_rcb dut (
    .clk(clock),
    .ring_clk(clock),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +pattern=FILE and +cycles=N");
    end
    if (cycles < 1 || cycles > MaxCycles) begin
      $fatal(1, "scan_shift_tb takes 1 to %0d cycles", MaxCycles);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // Sample scan_out and drive scan_in on the falling edge, away from the shifting edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
