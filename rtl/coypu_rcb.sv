// COYPU-RCB top
module coypu_rcb #(
  parameter int TAPS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        sb0_valid,
  input  logic [11:0] sb0_i,
  input  logic [11:0] sb0_q,
  input  logic        sb1_valid,
  input  logic [11:0] sb1_i,
  input  logic [11:0] sb1_q,
  input  logic        ref_strobe,
  input  logic [13:0] ref_data,
  output logic        out_valid,
  output logic [55:0] out_sample,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Delays to the recombiner input at stage 10
  localparam int VALID_DELAY = 14;
  localparam int PARITY_DELAY = 9;

  logic               reset;
  logic               ring_reset;

  logic               input_sb0_valid;
  logic signed [11:0] input_sb0_i;
  logic signed [11:0] input_sb0_q;
  logic               input_sb1_valid;
  logic signed [11:0] input_sb1_i;
  logic signed [11:0] input_sb1_q;
  logic               input_strobe;
  logic [13:0]        input_reference;
  logic               input_both_valid;

  logic               capture_clock;
  logic [11:0]        capture_sb0_i;
  logic [11:0]        capture_sb0_q;
  logic [11:0]        capture_sb1_i;
  logic [11:0]        capture_sb1_q;
  logic               capture_valid;

  logic               strobe_delayed;
  logic [13:0]        reference_delayed;
  logic               parity;
  logic               realigned;
  logic               recombiner_parity;
  logic               recombiner_valid;

  logic signed [13:0] equalizer_0_i;
  logic signed [13:0] equalizer_0_q;
  logic signed [13:0] equalizer_1_i;
  logic signed [13:0] equalizer_1_q;
  logic signed [13:0] sb0_phase0_i;
  logic signed [13:0] sb0_phase1_i;
  logic signed [13:0] sb0_phase1_q;
  logic signed [13:0] sb0_phase2_q;
  logic signed [13:0] sb0_phase3_i;
  logic signed [13:0] sb0_phase3_q;
  logic signed [13:0] sb1_phase0_i;
  logic signed [13:0] sb1_phase1_i;
  logic signed [13:0] sb1_phase1_q;
  logic signed [13:0] sb1_phase2_q;
  logic signed [13:0] sb1_phase3_i;
  logic signed [13:0] sb1_phase3_q;
  logic [55:0]        combined_sample;
  logic               combined_valid;

  logic               tap_load_enable;
  logic [2:0]         tap_load_index;
  logic [11:0]        tap_sb0_real;
  logic [11:0]        tap_sb0_imag;
  logic [11:0]        tap_sb1_real;
  logic [11:0]        tap_sb1_imag;
  logic               tap_switch;

  logic [3:0]         ref_delay;
  logic [3:0]         mu_shift;
  logic [3:0]         target_set;
  logic [3:0]         start_set;
  logic               load_start_set;
  logic               capture_start;
  logic               train_start;
  logic               select_start;
  logic [3:0]         select_set;
  logic               capture_busy;
  logic               record_valid;
  logic               train_busy;
  logic               train_done;
  logic [7:0]         update_count;
  logic               select_busy;
  logic [3:0]         active_set;
  logic               active_stored;

  logic               fw_snapshot_enable;
  logic               fw_tap_enable;
  logic               fw_log_enable;
  logic               fw_write;
  logic [10:0]        fw_address;
  logic [63:0]        fw_write_data;
  logic [63:0]        fw_snapshot_read_data;
  logic [63:0]        fw_tap_read_data;
  logic [31:0]        fw_log_read_data;

  logic               snap_read_enable;
  logic [7:0]         snap_read_address;
  logic [511:0]       snap_read_data;
  logic               tap_enable;
  logic               tap_write;
  logic [6:0]         tap_address;
  logic [63:0]        tap_write_data;
  logic [63:0]        tap_read_data;
  logic               log_write_enable;
  logic [7:0]         log_address;
  logic [31:0]        log_write_data;

  logic               ring_request;
  logic               ring_request_write;
  logic [7:0]         ring_request_address;
  logic [15:0]        ring_request_data;
  logic               ring_reset_indication_ack;
  logic               core_acknowledge;
  logic [1:0]         core_response_status;
  logic [15:0]        core_response_data;
  logic               core_reset_indication;

  logic [7:0]         unused_scan_in;

  // Resets
  reset_synchronizer u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset_out (reset)
  );

  reset_synchronizer u_ring_reset (
    .clk       (ring_clk),
    .reset_n_in(ring_rst_n),
    .reset_out (ring_reset)
  );

  // Input port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      input_sb0_valid <= 1'b0;
      input_sb1_valid <= 1'b0;
      input_strobe <= 1'b0;
    end else begin
      input_sb0_valid <= sb0_valid;
      input_sb1_valid <= sb1_valid;
      input_strobe <= ref_strobe;
    end
  end

  always_ff @(posedge clk) begin
    input_sb0_i <= sb0_i;
    input_sb0_q <= sb0_q;
    input_sb1_i <= sb1_i;
    input_sb1_q <= sb1_q;
    input_reference <= ref_data;
  end

  assign input_both_valid = input_sb0_valid & input_sb1_valid;

  // Capture word, stage 1, clocked only while a capture runs
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_busy),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_sb0_i <= input_sb0_valid ? input_sb0_i : '0;
    capture_sb0_q <= input_sb0_valid ? input_sb0_q : '0;
    capture_sb1_i <= input_sb1_valid ? input_sb1_i : '0;
    capture_sb1_q <= input_sb1_valid ? input_sb1_q : '0;
    capture_valid <= input_both_valid;
  end

  // Reference delay and parity of k, stage 1
  reference_align u_reference (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .strobe_in        (input_strobe),
    .reference_in     (input_reference),
    .ref_delay        (ref_delay),
    .strobe_delayed   (strobe_delayed),
    .reference_delayed(reference_delayed),
    .parity           (parity),
    .realigned        (realigned)
  );

  // Equalizers, stage 0 to stage 6
  equalizer #(
    .TAPS(TAPS)
  ) u_equalizer_0 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .sample_valid   (input_sb0_valid),
    .sample_i       (input_sb0_i),
    .sample_q       (input_sb0_q),
    .tap_load_enable(tap_load_enable),
    .tap_load_index (tap_load_index),
    .tap_load_real  (tap_sb0_real),
    .tap_load_imag  (tap_sb0_imag),
    .tap_switch     (tap_switch),
    .out_i          (equalizer_0_i),
    .out_q          (equalizer_0_q)
  );

  equalizer #(
    .TAPS(TAPS)
  ) u_equalizer_1 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .sample_valid   (input_sb1_valid),
    .sample_i       (input_sb1_i),
    .sample_q       (input_sb1_q),
    .tap_load_enable(tap_load_enable),
    .tap_load_index (tap_load_index),
    .tap_load_real  (tap_sb1_real),
    .tap_load_imag  (tap_sb1_imag),
    .tap_switch     (tap_switch),
    .out_i          (equalizer_1_i),
    .out_q          (equalizer_1_q)
  );

  // Interpolators, stage 6 to stage 10
  interpolator u_interpolator_0 (
    .clk         (clk),
    .in_i        (equalizer_0_i),
    .in_q        (equalizer_0_q),
    .out_phase0_i(sb0_phase0_i),
    .out_phase1_i(sb0_phase1_i),
    .out_phase1_q(sb0_phase1_q),
    .out_phase2_q(sb0_phase2_q),
    .out_phase3_i(sb0_phase3_i),
    .out_phase3_q(sb0_phase3_q)
  );

  interpolator u_interpolator_1 (
    .clk         (clk),
    .in_i        (equalizer_1_i),
    .in_q        (equalizer_1_q),
    .out_phase0_i(sb1_phase0_i),
    .out_phase1_i(sb1_phase1_i),
    .out_phase1_q(sb1_phase1_q),
    .out_phase2_q(sb1_phase2_q),
    .out_phase3_i(sb1_phase3_i),
    .out_phase3_q(sb1_phase3_q)
  );

  // Carry the parity and the valid of sample k-4 to stage 10
  delay_line #(
    .WIDTH     (1),
    .DEPTH     (PARITY_DELAY),
    .RESET_USED(1'b0)
  ) u_parity_delay (
    .clk     (clk),
    .reset   (reset),
    .data_in (parity),
    .data_out(recombiner_parity)
  );

  delay_line #(
    .WIDTH     (1),
    .DEPTH     (VALID_DELAY),
    .RESET_USED(1'b1)
  ) u_valid_delay (
    .clk     (clk),
    .reset   (reset),
    .data_in (input_both_valid),
    .data_out(recombiner_valid)
  );

  // Mixers and sum, stage 10 to stage 13
  recombiner u_recombiner (
    .clk         (clk),
    .reset       (reset),
    .sb0_phase0_i(sb0_phase0_i),
    .sb0_phase1_i(sb0_phase1_i),
    .sb0_phase1_q(sb0_phase1_q),
    .sb0_phase2_q(sb0_phase2_q),
    .sb0_phase3_i(sb0_phase3_i),
    .sb0_phase3_q(sb0_phase3_q),
    .sb1_phase0_i(sb1_phase0_i),
    .sb1_phase1_i(sb1_phase1_i),
    .sb1_phase1_q(sb1_phase1_q),
    .sb1_phase2_q(sb1_phase2_q),
    .sb1_phase3_i(sb1_phase3_i),
    .sb1_phase3_q(sb1_phase3_q),
    .parity      (recombiner_parity),
    .valid_in    (recombiner_valid),
    .out_sample  (combined_sample),
    .out_valid   (combined_valid)
  );

  // Output port registers, stage 14
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= combined_valid;
      out_sample <= combined_sample;
    end
  end

  // Snapshot banks
  snapshot u_snapshot (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .sb0_i            (capture_sb0_i),
    .sb0_q            (capture_sb0_q),
    .sb1_i            (capture_sb1_i),
    .sb1_q            (capture_sb1_q),
    .sample_valid     (capture_valid),
    .strobe_delayed   (strobe_delayed),
    .reference_delayed(reference_delayed),
    .capture_start    (capture_start),
    .capture_busy     (capture_busy),
    .record_valid     (record_valid),
    .snap_read_enable (snap_read_enable),
    .snap_read_address(snap_read_address),
    .snap_read_data   (snap_read_data),
    .fw_enable        (fw_snapshot_enable),
    .fw_write         (fw_write),
    .fw_address       (fw_address),
    .fw_write_data    (fw_write_data),
    .fw_read_data     (fw_snapshot_read_data)
  );

  // Tap store and set switch
  tap_store #(
    .TAPS(TAPS)
  ) u_tap_store (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .select_start   (select_start),
    .select_set     (select_set),
    .select_busy    (select_busy),
    .active_set     (active_set),
    .active_stored  (active_stored),
    .tap_load_enable(tap_load_enable),
    .tap_load_index (tap_load_index),
    .sb0_real       (tap_sb0_real),
    .sb0_imag       (tap_sb0_imag),
    .sb1_real       (tap_sb1_real),
    .sb1_imag       (tap_sb1_imag),
    .tap_switch     (tap_switch),
    .tap_enable     (tap_enable),
    .tap_write      (tap_write),
    .tap_address    (tap_address),
    .tap_write_data (tap_write_data),
    .tap_read_data  (tap_read_data),
    .fw_enable      (fw_tap_enable),
    .fw_write       (fw_write),
    .fw_address     (fw_address[6:0]),
    .fw_write_data  (fw_write_data),
    .fw_read_data   (fw_tap_read_data)
  );

  // Update log
  update_log u_update_log (
    .clk             (clk),
    .scan_en         (scan_en),
    .log_write_enable(log_write_enable),
    .log_address     (log_address),
    .log_write_data  (log_write_data),
    .fw_enable       (fw_log_enable),
    .fw_address      (fw_address[7:0]),
    .fw_read_data    (fw_log_read_data)
  );

  // Update engine
  update_engine #(
    .TAPS(TAPS)
  ) u_engine (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .start            (train_start),
    .load_start_set   (load_start_set),
    .start_set        (start_set),
    .target_set       (target_set),
    .mu_shift         (mu_shift),
    .busy             (train_busy),
    .done             (train_done),
    .update_count     (update_count),
    .snap_read_enable (snap_read_enable),
    .snap_read_address(snap_read_address),
    .snap_read_data   (snap_read_data),
    .tap_enable       (tap_enable),
    .tap_write        (tap_write),
    .tap_address      (tap_address),
    .tap_write_data   (tap_write_data),
    .tap_read_data    (tap_read_data),
    .log_write_enable (log_write_enable),
    .log_address      (log_address),
    .log_write_data   (log_write_data)
  );

  // Registers and command control
  core_registers u_registers (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .request             (ring_request),
    .request_write       (ring_request_write),
    .request_address     (ring_request_address),
    .request_data        (ring_request_data),
    .reset_indication_ack(ring_reset_indication_ack),
    .acknowledge         (core_acknowledge),
    .response_status     (core_response_status),
    .response_data       (core_response_data),
    .reset_indication    (core_reset_indication),
    .ref_delay           (ref_delay),
    .mu_shift            (mu_shift),
    .target_set          (target_set),
    .start_set           (start_set),
    .load_start_set      (load_start_set),
    .capture_start       (capture_start),
    .train_start         (train_start),
    .select_start        (select_start),
    .select_set          (select_set),
    .capture_busy        (capture_busy),
    .record_valid        (record_valid),
    .train_busy          (train_busy),
    .train_done          (train_done),
    .update_count        (update_count),
    .select_busy         (select_busy),
    .active_set          (active_set),
    .active_stored       (active_stored),
    .realigned           (realigned),
    .fw_snapshot_enable  (fw_snapshot_enable),
    .fw_tap_enable       (fw_tap_enable),
    .fw_log_enable       (fw_log_enable),
    .fw_write            (fw_write),
    .fw_address          (fw_address),
    .fw_write_data       (fw_write_data),
    .snapshot_read_data  (fw_snapshot_read_data),
    .tap_read_data       (fw_tap_read_data),
    .log_read_data       (fw_log_read_data)
  );

  // Register ring node
  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .reset               (ring_reset),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .request             (ring_request),
    .request_write       (ring_request_write),
    .request_address     (ring_request_address),
    .request_data        (ring_request_data),
    .reset_indication_ack(ring_reset_indication_ack),
    .acknowledge         (core_acknowledge),
    .response_status     (core_response_status),
    .response_data       (core_response_data),
    .reset_indication    (core_reset_indication)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

endmodule
