// Regressor store and group selection
module update_regressor #(
  parameter int TAPS = 7
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [511:0]      snap_read_data,
  input  logic              incoming_load,
  input  logic [2:0]        pred_slot,
  input  logic              pred_first,
  input  logic [2:0]        delta_slot,
  input  logic              delta_clear,
  input  logic              transfer_enable,
  output logic [3:0][11:0]  pred_samples,
  output logic [13:0]       pred_reference,
  output logic [3:0][11:0]  delta_samples
);

  // Bank 7 holds the reference instant t and bank 7 - i holds sample t - i
  localparam int NEWEST_BANK = 7;

  logic                         incoming_clk;
  logic [TAPS-1:0][3:0][11:0]   incoming_samples;
  logic [13:0]                  incoming_reference;

  logic [TAPS-1:0]              current_clk;
  logic [3:0][11:0]             current_samples [TAPS];
  logic [13:0]                  current_reference;

  logic [3:0][11:0]             pred_group;
  logic [3:0][11:0]             delta_group;

  logic [TAPS-1:0][15:0]        unused_fields;
  logic                         unused_bits;

  // Load the whole window when the read data arrives
  clock_gate u_gate_incoming (
    .clk        (clk),
    .enable     (incoming_load),
    .test_enable(scan_en),
    .gated_clk  (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      incoming_samples[tap] <= snap_read_data[64*(NEWEST_BANK-tap) +: 48];
    end
    incoming_reference <= snap_read_data[64*NEWEST_BANK+48 +: 14];
  end

  // Move one tap group to the current set once the deltas of the last update have read it
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_current
    logic [3:0][11:0] samples;

    clock_gate u_gate_current (
      .clk        (clk),
      .enable     (transfer_enable && delta_slot == 3'(tap)),
      .test_enable(scan_en),
      .gated_clk  (current_clk[tap])
    );

    always_ff @(posedge current_clk[tap]) begin
      samples <= incoming_samples[tap];
    end

    assign current_samples[tap] = samples;
  end

  always_ff @(posedge current_clk[0]) begin
    current_reference <= incoming_reference;
  end

  // Select one tap group for the prediction and one for the deltas
  always_comb begin
    pred_group  = '0;
    delta_group = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (pred_slot == 3'(tap)) begin
        pred_group = current_samples[tap];
      end
      if (delta_slot == 3'(tap) && !delta_clear) begin
        delta_group = current_samples[tap];
      end
    end
  end

  // Pass the reference with the first tap group only
  always_ff @(posedge clk) begin
    pred_samples   <= pred_group;
    pred_reference <= pred_first ? current_reference : '0;
    delta_samples  <= delta_group;
  end

  // Bits of the read word that the regressor does not keep
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_unused
    if (tap == 0) begin : g_newest
      assign unused_fields[tap] = {14'd0, snap_read_data[64*NEWEST_BANK+62 +: 2]};
    end else begin : g_older
      assign unused_fields[tap] = snap_read_data[64*(NEWEST_BANK-tap)+48 +: 16];
    end
  end

  if (TAPS < 8) begin : g_unused_banks
    assign unused_bits = ^{unused_fields, snap_read_data[64*(8-TAPS)-1:0]};
  end else begin : g_all_banks
    assign unused_bits = ^unused_fields;
  end

endmodule
