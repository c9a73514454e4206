// Update log
module update_log (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        log_write_enable,
  input  logic [7:0]  log_address,
  input  logic [31:0] log_write_data,
  input  logic        fw_enable,
  input  logic [7:0]  fw_address,
  output logic [31:0] fw_read_data
);

  logic        next_enable;
  logic        request_clock;
  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  // Let training win, because firmware reads are refused while it runs
  assign next_enable = log_write_enable | fw_enable;

  // Register the request at the macro
  always_ff @(posedge clk) begin
    request_enable <= next_enable;
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (next_enable),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= log_write_enable;
    request_address <= log_write_enable ? log_address : fw_address;
    request_data <= log_write_data;
  end

  sram_256x32 u_memory (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_enable),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  (request_data),
    .read_data   (fw_read_data)
  );

endmodule
