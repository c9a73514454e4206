// 128 x 64 memory wrapper
module sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        read_clock;

  fakeram7_128x64 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (macro_data)
  );

  // Track a read in flight
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write_enable;
  end

  // Register the read word only after a read
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
