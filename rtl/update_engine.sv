// NLMS update engine
module update_engine #(
  parameter int TAPS = 7
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic         load_start_set,
  input  logic [3:0]   start_set,
  input  logic [3:0]   target_set,
  input  logic [3:0]   mu_shift,
  output logic         busy,
  output logic         done,
  output logic [7:0]   update_count,

  output logic         snap_read_enable,
  output logic [7:0]   snap_read_address,
  input  logic [511:0] snap_read_data,

  output logic         tap_enable,
  output logic         tap_write,
  output logic [6:0]   tap_address,
  output logic [63:0]  tap_write_data,
  input  logic [63:0]  tap_read_data,

  output logic         log_write_enable,
  output logic [7:0]   log_address,
  output logic [31:0]  log_write_data
);

  // Update period
  localparam int PERIOD      = TAPS + 6;
  localparam int LAST_SLOT   = TAPS - 1;
  localparam int LAST_UPDATE = 127;

  // Every stream handles tap group g in slot g of its own pass. Phase 0 of period m is the fifth
  // power read of update m. The window read of update m + 1 starts in period m, the prediction of
  // update m in period m + 1 and its deltas in period m + 2.
  localparam int READ_PHASE    = PERIOD - 5;
  localparam int PRED_PHASE    = 5;
  localparam int DELTA_PHASE   = 3;
  localparam int INCOMING_READ = TAPS + 5;

  // Delta stages up to the write-back
  localparam int STAGES = 5;

  // Run state
  logic        running;
  logic        launch;
  logic [3:0]  phase;
  logic [7:0]  period;
  logic        period_end;
  logic [11:0] run_cycle;
  logic        config_clk;
  logic [3:0]  run_mu_shift;
  logic        run_load;
  logic [3:0]  run_start_set;
  logic [3:0]  run_target_set;

  // Window reads and their data
  logic        read_launch;
  logic        read_active;
  logic [3:0]  read_index;
  logic [6:0]  read_update;
  logic        read_power;
  logic        read_incoming;
  logic [2:0]  read_slot;
  logic [2:0]  read_power_delay;
  logic [2:0]  read_incoming_delay;
  logic [2:0][2:0] read_slot_delay;

  // Prediction stream
  logic        pred_launch;
  logic        pred_active;
  logic [2:0]  pred_slot;

  // Delta stream and its flags down to the write-back
  logic        delta_launch;
  logic        delta_active;
  logic [2:0]  delta_slot;
  logic        delta_virtual;
  logic        delta_final;
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_virtual;
  logic [STAGES:1] stage_final;
  logic [STAGES:1] stage_last;
  logic [STAGES:1][2:0] stage_slot;
  logic        writeback;
  logic        writeback_last;
  logic        log_second;
  logic        done_pending;

  // Data between the units
  logic [3:0][11:0]  pred_samples;
  logic [13:0]       pred_reference;
  logic [3:0][11:0]  delta_samples;
  logic [27:0]       power;
  logic              power_valid;
  logic              zero_request;
  logic [15:0]       reciprocal_r1;
  logic [4:0]        reciprocal_exponent;
  logic              reciprocal_zero;
  logic              reciprocal_valid;
  logic [22:0]       gain;
  logic [5:0]        gain_shift;
  logic [2:0]        gain_fine_shift;
  logic [3:0][19:0]  newest;
  logic [3:0][11:0]  newest_upper;
  logic [3:0][52:0]  step_aligned;
  logic [5:0]        step_lead;
  logic [5:0]        step_trailing;
  logic [5:0]        step_shift;
  logic [31:0]       step_upper;
  logic [19:0]       error_upper;
  logic [3:0][5:0]   digit_negative;
  logic [3:0][5:0]   digit_one;
  logic [3:0][5:0]   digit_two;
  logic [13:0]       digit_reference;
  logic [3:0][22:0]  delta;
  logic [3:0]        overflow;
  logic [3:0]        sign;
  logic [3:0]        replace;
  logic              unused_tap_bits;

  // Sample the run's settings with the start command
  assign launch = start && !running;

  clock_gate u_gate_config (
    .clk        (clk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    run_mu_shift   <= mu_shift;
    run_load       <= load_start_set;
    run_start_set  <= start_set;
    run_target_set <= target_set;
  end

  // Count the cycles of the run and the phase within each update period
  assign period_end = phase == 4'(PERIOD - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      running   <= 1'b0;
      phase     <= '0;
      period    <= '0;
      run_cycle <= '0;
    end else if (launch) begin
      running   <= 1'b1;
      phase     <= 4'(PERIOD - 4);
      period    <= 8'hFF;
      run_cycle <= 12'd1;
    end else if (running) begin
      running   <= !done;
      phase     <= period_end ? '0 : phase + 4'd1;
      period    <= period_end ? period + 8'd1 : period;
      run_cycle <= run_cycle + 12'd1;
    end
  end

  assign busy = running;

  // Read each window once a cycle for its power, then once more for the regressor store
  assign read_launch = launch || (running && phase == 4'(READ_PHASE) && period < 8'(LAST_UPDATE));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active       <= 1'b0;
      read_index        <= '0;
      read_update       <= '0;
      snap_read_enable  <= 1'b0;
      read_power        <= 1'b0;
      read_incoming     <= 1'b0;
    end else begin
      if (read_launch) begin
        read_active <= 1'b1;
        read_index  <= '0;
        read_update <= launch ? 7'd0 : 7'(period + 8'd1);
      end else if (read_active) begin
        read_active <= read_index != 4'(INCOMING_READ);
        read_index  <= read_index + 4'd1;
      end
      read_power       <= read_launch || (read_active && read_index < 4'(LAST_SLOT));
      read_incoming    <= read_active && read_index == 4'(INCOMING_READ - 1);
      snap_read_enable <= read_launch || (read_active && read_index < 4'(LAST_SLOT))
                       || (read_active && read_index == 4'(INCOMING_READ - 1));
    end
    read_slot <= read_launch ? 3'd0 : 3'(read_index + 4'd1);
  end

  assign snap_read_address = {read_update, 1'b1};

  // Follow each read to its data, three cycles later
  always_ff @(posedge clk) begin
    read_slot_delay[0] <= read_slot;
    read_slot_delay[1] <= read_slot_delay[0];
    read_slot_delay[2] <= read_slot_delay[1];
    if (reset) begin
      read_power_delay    <= '0;
      read_incoming_delay <= '0;
    end else begin
      read_power_delay    <= {read_power_delay[1:0], read_power};
      read_incoming_delay <= {read_incoming_delay[1:0], read_incoming};
    end
  end

  // Launch the prediction of each update
  assign pred_launch = running && phase == 4'(PRED_PHASE) && period >= 8'd1 && period <= 8'(LAST_UPDATE + 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      pred_active <= 1'b0;
      pred_slot   <= '0;
    end else if (pred_launch) begin
      pred_active <= 1'b1;
      pred_slot   <= '0;
    end else if (pred_active) begin
      pred_active <= pred_slot != 3'(LAST_SLOT);
      pred_slot   <= pred_slot + 3'd1;
    end
  end

  // Launch the deltas of each update, and ahead of the first a pass that only rotates or loads the taps
  assign delta_launch = running && phase == 4'(DELTA_PHASE) && period >= 8'd1 && period <= 8'(LAST_UPDATE + 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      delta_active  <= 1'b0;
      delta_slot    <= '0;
      delta_virtual <= 1'b0;
      delta_final   <= 1'b0;
    end else if (delta_launch) begin
      delta_active  <= 1'b1;
      delta_slot    <= '0;
      delta_virtual <= period == 8'd1;
      delta_final   <= period == 8'(LAST_UPDATE + 2);
    end else if (delta_active) begin
      delta_active  <= delta_slot != 3'(LAST_SLOT);
      delta_slot    <= delta_slot + 3'd1;
    end
  end

  // Carry the delta flags down to the write-back
  always_ff @(posedge clk) begin
    stage_virtual[1] <= delta_virtual;
    stage_final[1]   <= delta_final;
    stage_last[1]    <= delta_slot == 3'(LAST_SLOT);
    stage_slot[1]    <= delta_slot;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_virtual[stage] <= stage_virtual[stage-1];
      stage_final[stage]   <= stage_final[stage-1];
      stage_last[stage]    <= stage_last[stage-1];
      stage_slot[stage]    <= stage_slot[stage-1];
    end
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], delta_active};
    end
  end

  assign writeback      = stage_valid[STAGES];
  assign writeback_last = writeback && stage_last[STAGES] && !stage_virtual[STAGES];

  // Regressor store
  update_regressor #(
    .TAPS(TAPS)
  ) u_regressor (
    .clk            (clk),
    .scan_en        (scan_en),
    .snap_read_data (snap_read_data),
    .incoming_load  (read_incoming_delay[2]),
    .pred_slot      (pred_slot),
    .pred_first     (pred_slot == 3'd0),
    .delta_slot     (delta_slot),
    .delta_clear    (delta_virtual),
    .transfer_enable(delta_active && !delta_final),
    .pred_samples   (pred_samples),
    .pred_reference (pred_reference),
    .delta_samples  (delta_samples)
  );

  // Power and its reciprocal, one update ahead of the loop
  update_power #(
    .TAPS(TAPS)
  ) u_power (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .snap_read_data(snap_read_data),
    .select_valid  (read_power_delay[2]),
    .select_slot   (read_slot_delay[2]),
    .select_first  (read_slot_delay[2] == 3'd0),
    .select_last   (read_slot_delay[2] == 3'(LAST_SLOT)),
    .power         (power),
    .power_valid   (power_valid),
    .zero_request  (zero_request)
  );

  reciprocal u_reciprocal (
    .clk      (clk),
    .reset    (reset),
    .power    (power),
    .valid_in (power_valid),
    .r1       (reciprocal_r1),
    .exponent (reciprocal_exponent),
    .zero     (reciprocal_zero),
    .valid_out(reciprocal_valid)
  );

  // Gain, taken as the update's prediction starts
  update_gain u_gain (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .mu_shift           (run_mu_shift),
    .zero_request       (zero_request),
    .reciprocal_valid   (reciprocal_valid),
    .reciprocal_r1      (reciprocal_r1),
    .reciprocal_exponent(reciprocal_exponent),
    .reciprocal_zero    (reciprocal_zero),
    .gain_load          (pred_active && pred_slot == 3'd0),
    .gain               (gain),
    .shift              (gain_shift),
    .fine_shift         (gain_fine_shift)
  );

  // Step from the newest taps, and the error for the log
  for (genvar lane = 0; lane < 4; lane++) begin : g_upper
    assign newest_upper[lane] = newest[lane][19:8];
  end

  update_step u_step (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .select_valid   (pred_active),
    .select_first   (pred_slot == 3'd0),
    .select_last    (pred_slot == 3'(LAST_SLOT)),
    .samples        (pred_samples),
    .reference      (pred_reference),
    .gain           (gain),
    .shift          (gain_shift),
    .fine_shift     (gain_fine_shift),
    .taps           (newest_upper),
    .digit_negative (digit_negative),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .digit_reference(digit_reference),
    .step_aligned   (step_aligned),
    .step_lead      (step_lead),
    .step_trailing  (step_trailing),
    .step_shift     (step_shift),
    .step_upper     (step_upper)
  );

  update_error u_error (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .select_valid   (pred_active),
    .select_first   (pred_slot == 3'd0),
    .select_last    (pred_slot == 3'(LAST_SLOT)),
    .digit_negative (digit_negative),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .digit_reference(digit_reference),
    .taps           (newest_upper),
    .error_upper    (error_upper)
  );

  // Deltas, lanes in tap-word order: sb0 real, sb0 imaginary, sb1 real, sb1 imaginary
  for (genvar lane = 0; lane < 4; lane++) begin : g_delta
    update_delta #(
      .NEGATE(lane % 2 == 1)
    ) u_delta (
      .clk          (clk),
      .sample       (delta_samples[lane]),
      .shift        (step_shift),
      .step_aligned (step_aligned[lane]),
      .step_lead    (step_lead),
      .step_trailing(step_trailing),
      .load_enable  (stage_valid[STAGES-1] && stage_virtual[STAGES-1] && run_load),
      .load_tap     (tap_read_data[12*lane +: 12]),
      .delta        (delta[lane]),
      .overflow     (overflow[lane]),
      .sign         (sign[lane]),
      .replace      (replace[lane])
    );
  end

  // Write-back
  update_taps #(
    .TAPS(TAPS)
  ) u_taps (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_enable(writeback),
    .delta       (delta),
    .overflow    (overflow),
    .sign        (sign),
    .replace     (replace),
    .newest      (newest)
  );

  // Read the start set in time for the first rotation, write the target set after the last update
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_enable  <= 1'b0;
      tap_write   <= 1'b0;
      tap_address <= '0;
    end else if (writeback && stage_final[STAGES]) begin
      tap_enable  <= 1'b1;
      tap_write   <= 1'b1;
      tap_address <= {run_target_set, stage_slot[STAGES]};
    end else if (delta_active && delta_virtual && run_load) begin
      tap_enable  <= 1'b1;
      tap_write   <= 1'b0;
      tap_address <= {run_start_set, delta_slot};
    end else begin
      tap_enable  <= 1'b0;
      tap_write   <= 1'b0;
    end
  end

  assign tap_write_data = {16'd0, newest_upper};

  // Bits of the tap word above the four taps
  assign unused_tap_bits = ^tap_read_data[63:48];

  // Log the error with its stamp, then the step
  always_ff @(posedge clk) begin
    if (reset) begin
      log_write_enable <= 1'b0;
      log_second       <= 1'b0;
      log_address      <= '0;
      log_write_data   <= '0;
    end else if (writeback_last) begin
      log_write_enable <= 1'b1;
      log_second       <= 1'b1;
      log_address      <= {update_count[6:0], 1'b0};
      log_write_data   <= {error_upper, run_cycle};
    end else if (log_second) begin
      log_write_enable <= 1'b1;
      log_second       <= 1'b0;
      log_address      <= {log_address[7:1], 1'b1};
      log_write_data   <= step_upper;
    end else begin
      log_write_enable <= 1'b0;
    end
  end

  // Count updates, and end the run the cycle after the target set's last write
  always_ff @(posedge clk) begin
    if (reset) begin
      update_count <= '0;
      done_pending <= 1'b0;
      done         <= 1'b0;
    end else begin
      if (launch) begin
        update_count <= '0;
      end else if (writeback_last) begin
        update_count <= update_count + 8'd1;
      end
      done_pending <= writeback && stage_final[STAGES] && stage_last[STAGES];
      done         <= done_pending;
    end
  end

  // Check the schedule, skipping windows that hold a reset

  // Tap group g enters the prediction the cycle after its write-back
  loop_closure : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(reset, 1) || $past(reset, 2) || $past(reset, 3) || $past(reset, 4)
    || !$past(pred_active, 4) || $past(writeback));

  // Every gain is taken three cycles after the reciprocal hands it over, and no update starts without one
  gain_taken : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(reset, 1) || $past(reset, 2) || $past(reset, 3)
    || !$past(reciprocal_valid, 3) || (pred_active && pred_slot == 3'd0));

  gain_fresh : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(reset, 1) || $past(reset, 2) || $past(reset, 3)
    || !(pred_active && pred_slot == 3'd0) || $past(reciprocal_valid, 3));

  // The regressor copy lands six cycles before its first tap group moves to the current set
  regressor_moved : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(reset, 1) || $past(reset, 2) || $past(reset, 3) || $past(reset, 4) || $past(reset, 5)
    || $past(reset, 6)
    || !$past(read_incoming_delay[2], 6) || (delta_active && delta_slot == 3'd0 && !delta_final));

  // The deltas of an update start the cycle after its step is held
  step_held : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(reset, 1) || $past(reset, 2) || $past(reset, 3) || $past(reset, 4) || $past(reset, 5)
    || $past(reset, 6) || $past(reset, 7)
    || !$past(pred_active && pred_slot == 3'(LAST_SLOT), 7) || (stage_valid[2] && stage_slot[2] == 3'd0));

endmodule
