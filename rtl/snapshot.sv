// Snapshot capture and banks
module snapshot (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [11:0]   sb0_i,
  input  logic [11:0]   sb0_q,
  input  logic [11:0]   sb1_i,
  input  logic [11:0]   sb1_q,
  input  logic          sample_valid,
  input  logic          strobe_delayed,
  input  logic [13:0]   reference_delayed,
  input  logic          capture_start,
  output logic          capture_busy,
  output logic          record_valid,
  input  logic          snap_read_enable,
  input  logic [7:0]    snap_read_address,
  output logic [511:0]  snap_read_data,
  input  logic          fw_enable,
  input  logic          fw_write,
  input  logic [10:0]   fw_address,
  input  logic [63:0]   fw_write_data,
  output logic [63:0]   fw_read_data
);

  localparam int BANKS = 8;
  localparam int RECORD_LAST = 2047;

  logic             capture_waiting;
  logic             capture_recording;
  logic             capture_finishing;
  logic             capture_accept;
  logic             record_last;
  logic [10:0]      record_cycle;
  logic [63:0]      capture_word;
  logic [BANKS-1:0] next_bank_enable;
  logic             next_write;
  logic [7:0]       next_address;
  logic [63:0]      next_data;
  logic             request_any;
  logic             request_clock;
  logic [BANKS-1:0] request_bank_enable;
  logic             request_write;
  logic [7:0]       request_address;
  logic [63:0]      request_data;
  logic [2:0]       request_bank;
  logic [2:0]       macro_bank;
  logic [BANKS-1:0] return_select;
  logic [63:0]      bank_data [BANKS];

  // Sequence a capture
  assign capture_accept = capture_start & ~capture_busy;
  assign record_last = (record_cycle == 11'(RECORD_LAST));

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_waiting <= 1'b0;
      capture_recording <= 1'b0;
      capture_finishing <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      capture_waiting <= capture_accept | (capture_waiting & ~strobe_delayed);
      capture_recording <= (capture_waiting & strobe_delayed) | (capture_recording & ~record_last);
      capture_finishing <= capture_recording & record_last;
      if (capture_accept) begin
        record_valid <= 1'b0;
      end else if (capture_finishing) begin
        record_valid <= 1'b1;
      end
    end
  end

  // Count record cycles from the word after the strobe
  always_ff @(posedge clk) begin
    if (capture_recording) begin
      record_cycle <= record_cycle + 11'd1;
    end else begin
      record_cycle <= '0;
    end
  end

  assign capture_busy = capture_waiting | capture_recording | capture_finishing;

  // Pack the snapshot word
  assign capture_word = {sample_valid, strobe_delayed, reference_delayed, sb1_q, sb1_i, sb0_q, sb0_i};

  // Choose the request: capture, then training, then firmware
  always_comb begin
    next_bank_enable = '0;
    next_write = 1'b0;
    next_address = fw_address[10:3];
    next_data = fw_write_data;
    if (capture_recording) begin
      next_bank_enable[record_cycle[2:0]] = 1'b1;
      next_write = 1'b1;
      next_address = record_cycle[10:3];
      next_data = capture_word;
    end else if (snap_read_enable) begin
      next_bank_enable = '1;
      next_address = snap_read_address;
    end else if (fw_enable) begin
      next_bank_enable[fw_address[2:0]] = 1'b1;
      next_write = fw_write;
    end
  end

  assign request_any = |next_bank_enable;

  // Register the request at the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      request_bank_enable <= '0;
    end else begin
      request_bank_enable <= next_bank_enable;
    end
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_any),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= next_write;
    request_address <= next_address;
    request_data <= next_data;
    request_bank <= fw_address[2:0];
  end

  // Name each bank plainly, because the floorplan finds the macros by these names
  sram_256x64 u_bank_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_bank_enable[0]),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  (request_data),
    .read_data   (bank_data[0])
  );

  sram_256x64 u_bank_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_bank_enable[1]),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  (request_data),
    .read_data   (bank_data[1])
  );

  sram_256x64 u_bank_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_bank_enable[2]),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  (request_data),
    .read_data   (bank_data[2])
  );

  sram_256x64 u_bank_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_bank_enable[3]),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  (request_data),
    .read_data   (bank_data[3])
  );

  sram_256x64 u_bank_4 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_bank_enable[4]),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  (request_data),
    .read_data   (bank_data[4])
  );

  sram_256x64 u_bank_5 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_bank_enable[5]),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  (request_data),
    .read_data   (bank_data[5])
  );

  sram_256x64 u_bank_6 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_bank_enable[6]),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  (request_data),
    .read_data   (bank_data[6])
  );

  sram_256x64 u_bank_7 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_bank_enable[7]),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  (request_data),
    .read_data   (bank_data[7])
  );

  // Return the whole window to training
  for (genvar b = 0; b < BANKS; b++) begin : g_window
    assign snap_read_data[64*b +: 64] = bank_data[b];
  end

  // Follow the firmware bank to the read data
  always_ff @(posedge clk) begin
    macro_bank <= request_bank;
    return_select <= BANKS'(1) << macro_bank;
  end

  always_comb begin
    fw_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      fw_read_data |= bank_data[b] & {64{return_select[b]}};
    end
  end

  // Capture, training and firmware never meet, because the register file refuses the others while one runs
  // The check stays off while the reset is still unknown after power-up.
  a_one_master : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(capture_recording && (snap_read_enable || fw_enable)) && !(snap_read_enable && fw_enable));

endmodule
