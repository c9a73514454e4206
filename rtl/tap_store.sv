// Tap store and set loader
module tap_store #(
  parameter int TAPS = 7
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        select_start,
  input  logic [3:0]  select_set,
  output logic        select_busy,
  output logic [3:0]  active_set,
  output logic        active_stored,
  output logic        tap_load_enable,
  output logic [2:0]  tap_load_index,
  output logic [11:0] sb0_real,
  output logic [11:0] sb0_imag,
  output logic [11:0] sb1_real,
  output logic [11:0] sb1_imag,
  output logic        tap_switch,
  input  logic        tap_enable,
  input  logic        tap_write,
  input  logic [6:0]  tap_address,
  input  logic [63:0] tap_write_data,
  output logic [63:0] tap_read_data,
  input  logic        fw_enable,
  input  logic        fw_write,
  input  logic [6:0]  fw_address,
  input  logic [63:0] fw_write_data,
  output logic [63:0] fw_read_data
);

  // Words return three cycles after their request
  localparam int LOAD_FIRST = 3;
  localparam int LOAD_END = LOAD_FIRST + TAPS;
  // Hold busy until tap 0, the last to switch, has taken the new set
  localparam int SELECT_LAST = LOAD_END + 1 + TAPS;

  logic [4:0]  select_step;
  logic [3:0]  load_set;
  logic        loader_read;
  logic        load_step;
  logic        load_clock;
  logic        next_enable;
  logic        next_write;
  logic [6:0]  next_address;
  logic [47:0] next_data;
  logic        request_clock;
  logic        request_enable;
  logic        request_write;
  logic [6:0]  request_address;
  logic [47:0] request_data;
  logic [63:0] read_word;
  logic [47:0] unused_spare_bits;

  // Step through a set selection
  always_ff @(posedge clk) begin
    if (reset) begin
      select_busy <= 1'b0;
      select_step <= '0;
      loader_read <= 1'b0;
    end else if (!select_busy) begin
      select_busy <= select_start;
      select_step <= '0;
      loader_read <= select_start;
    end else begin
      select_busy <= (select_step != 5'(SELECT_LAST));
      select_step <= select_step + 5'd1;
      loader_read <= loader_read && (select_step != 5'(TAPS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (select_start && !select_busy) begin
      load_set <= select_set;
    end
  end

  assign load_step = select_busy && (select_step >= 5'(LOAD_FIRST)) && (select_step < 5'(LOAD_END));

  // Load one shadow tap a cycle as the words return
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_load_enable <= 1'b0;
    end else begin
      tap_load_enable <= load_step;
    end
  end

  clock_gate u_load_gate (
    .clk        (clk),
    .enable     (load_step),
    .test_enable(scan_en),
    .gated_clk  (load_clock)
  );

  always_ff @(posedge load_clock) begin
    tap_load_index <= 3'(select_step - 5'(LOAD_FIRST));
    sb0_real <= read_word[11:0];
    sb0_imag <= read_word[23:12];
    sb1_real <= read_word[35:24];
    sb1_imag <= read_word[47:36];
  end

  // Switch both equalizers the cycle after the last load
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_switch <= 1'b0;
      active_set <= '0;
      active_stored <= 1'b0;
    end else begin
      tap_switch <= select_busy && (select_step == 5'(LOAD_END));
      if (select_busy && (select_step == 5'(LOAD_END))) begin
        active_set <= load_set;
        active_stored <= 1'b1;
      end
    end
  end

  // Choose the request: set loader, then training, then firmware
  always_comb begin
    next_enable = 1'b1;
    next_write = 1'b0;
    next_address = fw_address;
    next_data = fw_write_data[47:0];
    if (loader_read) begin
      next_address = {load_set, select_step[2:0]};
    end else if (tap_enable) begin
      next_write = tap_write;
      next_address = tap_address;
      next_data = tap_write_data[47:0];
    end else if (fw_enable) begin
      next_write = fw_write;
    end else begin
      next_enable = 1'b0;
    end
  end

  // Register the request at the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      request_enable <= 1'b0;
    end else begin
      request_enable <= next_enable;
    end
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (next_enable),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= next_write;
    request_address <= next_address;
    request_data <= next_data;
  end

  sram_128x64 u_memory (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_enable),
    .write_enable(request_write),
    .address     (request_address),
    .write_data  ({16'd0, request_data}),
    .read_data   (read_word)
  );

  // Write the spare bits as zero and return them as zero
  assign tap_read_data = {16'd0, read_word[47:0]};
  assign fw_read_data = {16'd0, read_word[47:0]};
  assign unused_spare_bits = {read_word[63:48], tap_write_data[63:48], fw_write_data[63:48]};

  // The loader, training and firmware never meet, because the register file refuses the others while one runs
  // The check stays off while the reset is still unknown after power-up.
  a_one_master : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(loader_read && (tap_enable || fw_enable)) && !(tap_enable && fw_enable));

endmodule
