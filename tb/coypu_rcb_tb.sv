// COYPU-RCB top-level testbench

`timescale 1ns / 1ps

module coypu_rcb_tb;
  import coypu_rcb_tb_pkg::*;

  localparam int PERIOD = 2048;
  localparam int HISTORY = 8192;
  localparam int MASK = HISTORY - 1;
  localparam int TABLES = 16;
  localparam int SETS = 16;
  localparam int TRAIN_WORDS = 296;
  localparam int PATCH_WORDS = 280;
  localparam int CANDIDATES = 128;
  string CASES = "tests/cases";
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_WINDOW = 80.0;
  localparam int RESPONSE_TIMEOUT = 256;

  // Stimulus, reference and set names
  localparam int STIM_MAIN = 0;
  localparam int STIM_ZERO = 1;
  localparam int STIM_FULL = 2;
  localparam int SET_UNITY = 0;
  localparam int SET_A = 1;
  localparam int SET_B = 2;
  localparam int SET_X = 3;
  localparam int SET_UNKNOWN = 15;

  // Tap-store slots written by firmware
  localparam int SLOT_A = 1;
  localparam int SLOT_B = 2;
  localparam int SLOT_X = 12;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic sb0_valid = 1'b0;
  logic [11:0] sb0_i = '0;
  logic [11:0] sb0_q = '0;
  logic sb1_valid = 1'b0;
  logic [11:0] sb1_i = '0;
  logic [11:0] sb1_q = '0;
  logic ref_strobe = 1'b0;
  logic [13:0] ref_data = '0;
  logic out_valid;
  logic [55:0] out_sample;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Build with BENCH_TAPS defined to run the design at another size than its own
`ifdef BENCH_TAPS
  coypu_rcb #(
    .TAPS(`BENCH_TAPS)
  ) dut (
`else
  coypu_rcb dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sb0_valid(sb0_valid),
    .sb0_i(sb0_i),
    .sb0_q(sb0_q),
    .sb1_valid(sb1_valid),
    .sb1_i(sb1_i),
    .sb1_q(sb1_q),
    .ref_strobe(ref_strobe),
    .ref_data(ref_data),
    .out_valid(out_valid),
    .out_sample(out_sample),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 0.678;
  int errors = 0;

  // Constants shared with the case generator
  logic [31:0] constants [0:5];
  int taps = 7;
  int strobe_slot = 7;
  int latency_spec = 14;
  int group_delay = 4;

  // Tables
  logic [49:0] stim_mem [0:3*PERIOD-1];
  logic [13:0] ref_mem [0:4*PERIOD-1];
  logic [55:0] eq_mem [0:TABLES*PERIOD-1];
  logic [55:0] eq_load [0:PERIOD-1];
  logic [56:0] out_load [0:PERIOD-1];
  logic [63:0] word_load [0:PERIOD-1];
  int eq_table_of [0:2][0:SETS-1];
  int eq_tables = 0;
  logic [63:0] set_words [0:SETS-1][0:7];
  int slot_set [0:15];
  logic [63:0] train_case [0:TRAIN_WORDS-1];
  logic [63:0] candidates [0:8*CANDIDATES-1];

  // Clock-domain state per sample, indexed by clk edge
  longint cycle = 0;
  bit rst_pin [0:MASK];
  bit reset_at [0:MASK];
  longint e0_at [0:MASK];
  bit flushed_at [0:MASK];
  int valid_rank [0:MASK];
  byte stim_at [0:MASK];
  bit dstrobe [0:MASK];
  bit dstrobe_seen [0:MASK];
  bit parity_at [0:MASK];
  logic obs_valid [0:MASK];
  logic [55:0] obs_sample [0:MASK];
  bit core_in_reset = 1'b1;
  int reset_edges = 0;
  bit reset_flushed = 1'b0;
  longint zero_before = -1;
  bit ever_reset = 1'b0;
  longint first_input = 0;
  real core_enter_time = 0.0;
  real core_leave_time = -1000.0;
  int core_resets = 0;

  // Stimulus and strobe drivers
  int stim_current = STIM_MAIN;
  int stim_next = STIM_MAIN;
  int ref_current = 0;
  bit strobes_on = 1'b1;
  int d_core = 0;
  int d_grid = 0;
  longint suppress_low [0:1];
  longint suppress_high [0:1];

  // Parity and realignment model
  bit realign_flag = 1'b0;
  int realign_events = 0;

  // Output checking
  bit latency_known = 1'b0;
  int latency = 0;
  int output_errors = 0;
  longint outputs_judged = 0;
  longint hist_from [0:1023];
  int hist_set [0:1023];
  int hist_count = 0;
  bit candidate_active = 1'b0;
  longint candidate_n0 = 0;
  int candidate_set = 0;

  // Pending tap-set switch
  bit pending = 1'b0;
  int pending_old = 0;
  int pending_new = 0;
  longint pending_send = 0;
  longint pending_bad = -1;

  // Error energy at the reference instants
  bit energy_on = 1'b0;
  real energy_sum = 0.0;
  int energy_count = 0;

  // Ring state
  longint ring_cycle = 0;
  bit ring_pin [0:MASK];
  bit ring_reset_at [0:MASK];
  bit ring_in_reset = 1'b1;
  bit ring_ever_reset = 1'b0;
  longint ring_first_input = 0;
  bit monitor_half = 1'b0;
  logic [15:0] monitor_header = '0;
  bit request_open = 1'b0;
  bit request_answered = 1'b0;
  logic [1:0] response_status = '0;
  logic [15:0] response_header = '0;
  logic [15:0] response_data = '0;
  real request_time = 0.0;
  longint request_header_cycle = 0;
  real response_time = 0.0;
  longint response_cycle = 0;
  int stray_allowed = 0;
  int forward_expected = 0;
  int forward_count = 0;
  logic [15:0] forward_header [0:7];
  logic [15:0] forward_data [0:7];
  longint forward_ring_cycle [0:7];
  int mem_select_shadow = -1;
  bit ring_trace = 1'b0;
  longint inject_x_at = -1;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [%0d] %s", cycle, message);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic string kind(bit write);
    return write ? string'("write") : string'("read");
  endfunction

  function automatic int at(longint m);
    return int'(m & MASK);
  endfunction

  function automatic int wrap(longint m);
    return int'(m % PERIOD);
  endfunction

  function automatic int set_index(string name);
    case (name)
      "unity": return SET_UNITY;
      "a": return SET_A;
      "b": return SET_B;
      "x": return SET_X;
      "workload": return 4;
      "parity_even": return 5;
      "parity_odd": return 5;
      "parity_imag": return 6;
      "corner_gap": return 7;
      "corner_full": return 8;
      "corner_zero": return 9;
      "corner_continue": return 10;
      "corner_load": return 11;
      "ring_cut": return 12;
      "corner_tiny": return 13;
      default: return SET_UNKNOWN;
    endcase
  endfunction

  function automatic string stim_name(int stim);
    case (stim)
      STIM_MAIN: return "main";
      STIM_ZERO: return "zero";
      default: return "full";
    endcase
  endfunction

  // Clocks
  // Each clk edge is timed from time zero, not from the edge before it. A half period such as 322.5 ps rounds to
  // the 1 ps precision on every edge otherwise, and the clock then runs at 646 ps where 645 ps was asked for.
  initial begin
    real half;
    longint edges;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    edges = 0;
    forever begin
      edges++;
      #(real'(edges) * half - $realtime) clk = ~clk;
    end
  end

  // Hold ring_clk high once for longer where a test places a ring header at a chosen time
  real ring_offset_ns = 2.0;
  real ring_stretch = 0.0;

  initial begin
    void'($value$plusargs("ring_offset_ns=%f", ring_offset_ns));
    #(ring_offset_ns);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      if (ring_clk && ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  // Time of every clk edge, and the mean period since the first
  real edge_seen [0:MASK];
  real first_edge_time = 0.0;
  real period_seen = 0.0;

  // Core reset model: registers clear at edge e when rst_n was low at edge e - 3
  always @(posedge clk) begin
    longint e;
    bit in_reset;
    cycle = cycle + 1;
    e = cycle;
    edge_seen[at(e)] = $realtime;
    if (e == 1) first_edge_time = $realtime;
    else period_seen = ($realtime - first_edge_time) / real'(e - 1);
    rst_pin[at(e)] = rst_n;
    in_reset = e < 4 || !rst_pin[at(e - 3)];
    reset_at[at(e)] = in_reset;
    if (in_reset) begin
      if (!core_in_reset || !ever_reset) begin_core_reset();
      core_in_reset = 1'b1;
      first_input = e + 1;
      reset_edges++;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      end_core_reset(e);
    end
    e0_at[at(e)] = first_input;
    flushed_at[at(e)] = reset_flushed;

    // Count the valid samples since the reset, for the outputs that may still hold older data
    if (in_reset || e == first_input) valid_rank[at(e)] = 0;
    else valid_rank[at(e)] = valid_rank[at(e - 1)] + int'(sample_valid(e - 1));
    update_parity(e, in_reset);
  end

  function automatic void begin_core_reset();
    ever_reset = 1'b1;
    core_resets++;
    core_enter_time = $realtime;
    reset_edges = 0;
    for (int m = 0; m < HISTORY; m++) dstrobe[m] = 1'b0;
    d_core = 0;
    realign_flag = 1'b0;
    mem_select_shadow = -1;
    if (pending) begin
      note("core reset cancels the pending set switch");
      pending = 1'b0;
    end
  endfunction

  // A reset of 16 cycles or more leaves every filter history at zero
  function automatic void end_core_reset(longint e);
    core_leave_time = $realtime - period_ns;
    reset_flushed = reset_edges >= 16;
    hist_from[hist_count] = e;
    hist_set[hist_count] = SET_UNITY;
    hist_count++;
  endfunction

  // Parity of k: zero at a delayed strobe and after a reset, else the complement
  function automatic void update_parity(longint m, bit in_reset);
    bit strobe;
    strobe = dstrobe[at(m)];
    dstrobe[at(m)] = 1'b0;
    dstrobe_seen[at(m)] = strobe && !in_reset;
    if (in_reset) begin
      parity_at[at(m)] = 1'b0;
    end else if (m == first_input) begin
      parity_at[at(m)] = 1'b0;
    end else if (strobe) begin
      if (!parity_at[at(m - 1)]) begin
        realign_flag = 1'b1;
        realign_events++;
      end
      parity_at[at(m)] = 1'b0;
    end else begin
      parity_at[at(m)] = !parity_at[at(m - 1)];
    end
  endfunction

  // Drive the inputs for the next edge and check the outputs of this one
  always @(negedge clk) begin
    drive_inputs(cycle + 1);
    check_output(cycle);
  end

  function automatic bit suppressed(longint k);
    for (int w = 0; w < 2; w++) if (k >= suppress_low[w] && k < suppress_high[w]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drive_inputs(longint c);
    logic [49:0] word;
    bit strobe;
    if (wrap(c) == 0) stim_current = stim_next;
    stim_at[at(c)] = byte'(stim_current);
    word = stim_mem[stim_current * PERIOD + wrap(c)];
    sb0_i = word[11:0];
    sb0_q = word[23:12];
    sb1_i = word[35:24];
    sb1_q = word[47:36];
    sb0_valid = word[48];
    sb1_valid = word[49];

    // Drive an unknown valid for a check of the four-state simulation itself
    if (inject_x_at >= 0 && c >= inject_x_at && c < inject_x_at + 3) sb0_valid = 1'bx;

    strobe = strobes_on && ((c + d_grid) % 16 == strobe_slot) && !suppressed(c + d_core);
    ref_strobe = strobe;
    if (strobe) begin
      ref_data = ref_mem[ref_current * PERIOD + wrap(c + d_core)];
      if (!(c < 4 || !rst_pin[at(c - 3)])) dstrobe[at(c + d_core)] = 1'b1;
    end else begin
      ref_data = 14'($urandom);
    end
  endfunction

  function automatic bit sample_valid(longint m);
    logic [49:0] word;
    word = stim_mem[stim_at[at(m)] * PERIOD + wrap(m)];
    return word[48] && word[49];
  endfunction

  function automatic int set_at(longint m);
    if (candidate_active && m >= candidate_n0) return candidate_set;
    for (int h = hist_count - 1; h >= 0; h--) if (hist_from[h] <= m) return hist_set[h];
    return SET_UNITY;
  endfunction

  function automatic logic [55:0] eq_value(longint m);
    int table_index;
    if (m < zero_before) return '0;
    table_index = eq_table_of[stim_at[at(m)]][set_at(m)];
    if (table_index < 0) begin
      fail($sformatf("testbench has no equalizer table for stimulus %s and set %0d",
                     stim_name(stim_at[at(m)]), set_at(m)));
      return '0;
    end
    return eq_mem[table_index * PERIOD + wrap(m)];
  endfunction

  function automatic logic [55:0] expected_output(longint n);
    logic [111:0] sb0_window_i;
    logic [111:0] sb0_window_q;
    logic [111:0] sb1_window_i;
    logic [111:0] sb1_window_q;
    for (int j = 0; j < 8; j++) begin
      logic [55:0] eq;
      eq = eq_value(n - j);
      sb0_window_i[14*j +: 14] = eq[13:0];
      sb0_window_q[14*j +: 14] = eq[27:14];
      sb1_window_i[14*j +: 14] = eq[41:28];
      sb1_window_q[14*j +: 14] = eq[55:42];
    end
    return recombine(sb0_window_i, sb0_window_q, sb1_window_i, sb1_window_q, parity_at[at(n)]);
  endfunction

  // Judge the output loaded at edge e against the model
  function automatic bit judge(longint e, bit report);
    logic seen_valid;
    logic [55:0] seen_sample;
    longint n;
    longint m;
    longint first;
    bit expect_valid;
    bit ok;
    bit before_reset;
    logic [55:0] expected;
    string what;
    seen_valid = obs_valid[at(e)];
    seen_sample = obs_sample[at(e)];
    expected = '0;
    before_reset = !rst_pin[at(e - 2)];
    if (reset_at[at(e)]) begin
      expect_valid = 1'b0;
      what = "in reset";
    end else begin
      n = e - latency;
      m = n - group_delay;
      first = e0_at[at(e)];
      expect_valid = m >= first && sample_valid(m);
      what = $sformatf("output %0d", n);
    end
    if (!expect_valid) begin
      ok = seen_valid === 1'b0 && seen_sample === '0;
    end else if (flushed_at[at(e)] || valid_rank[at(m)] >= 16) begin
      zero_before = first;
      expected = expected_output(n);
      zero_before = -1;
      ok = seen_valid === 1'b1 && seen_sample === expected;
      outputs_judged++;
    end else begin
      ok = seen_valid === 1'b1 && !$isunknown(seen_sample);
      what = {what, " (within 16 valid outputs of a short reset, data not judged)"};
    end

    // Registers may clear one edge early, at the third edge after rst_n falls
    if (!ok && before_reset && seen_valid === 1'b0 && seen_sample === '0) ok = 1'b1;
    if (!ok && report) begin
      output_errors++;
      fail($sformatf("edge %0d %s: expected out_valid %0b out_sample %014h, seen %b %014h", e, what,
                     expect_valid, expected, seen_valid, seen_sample));
    end
    return ok;
  endfunction

  function automatic void measure_latency(longint e);
    longint m;
    m = first_input;
    while (!sample_valid(m)) m++;
    latency = int'(e - (m + group_delay));
    latency_known = 1'b1;
    note($sformatf("first valid output after reset at edge %0d, sample %0d: latency %0d cycles", e, m, latency));
  endfunction

  function automatic void check_output(longint e);
    obs_valid[at(e)] = out_valid;
    obs_sample[at(e)] = out_sample;
    if (!ever_reset || e < 8) return;
    if ($isunknown(out_valid)) fail($sformatf("out_valid is unknown at edge %0d", e));
    if (!latency_known) begin
      if (!reset_at[at(e)] && out_valid === 1'b1) begin
        measure_latency(e);
      end else begin
        if (out_valid !== 1'b0 || out_sample !== '0)
          fail($sformatf("edge %0d: output %b %014h before the first sample", e, out_valid, out_sample));
        if (!core_in_reset && e > first_input + 64) begin
          fail("no valid output within 64 cycles of the first sample");
          latency_known = 1'b1;
          latency = latency_spec;
        end
        return;
      end
    end
    accumulate_energy(e);
    if (!pending) begin
      void'(judge(e, 1'b1));
    end else begin
      if (pending_bad < 0) begin
        if (!judge(e, 1'b0)) pending_bad = e;
        else if (e > pending_send + 6000) begin
          fail($sformatf("set switch to set %0d not seen at the outputs within 6000 cycles", pending_new));
          pending = 1'b0;
        end
      end
      if (pending_bad >= 0 && e >= pending_bad + 24) resolve_switch(e);
    end
  endfunction

  // Find the one sample boundary that explains every output around the switch
  function automatic void resolve_switch(longint e_now);
    longint n_bad;
    longint n0;
    bit all_match;
    n_bad = pending_bad - latency;
    all_match = 1'b0;
    candidate_set = pending_new;
    for (n0 = n_bad - 6; n0 <= n_bad && !all_match; n0++) begin
      candidate_active = 1'b1;
      candidate_n0 = n0;
      all_match = 1'b1;
      for (longint e = pending_bad - 8; e <= e_now; e++) if (!judge(e, 1'b0)) all_match = 1'b0;
    end
    candidate_active = 1'b0;
    if (all_match) begin
      n0 = candidate_n0;
    end else begin
      n0 = n_bad;
      fail($sformatf("set switch %0d -> %0d: no single sample boundary near sample %0d explains the outputs",
                     pending_old, pending_new, n_bad));
      candidate_active = 1'b1;
      candidate_n0 = n0;
      for (longint e = pending_bad - 8; e <= e_now; e++) void'(judge(e, 1'b1));
      candidate_active = 1'b0;
    end
    hist_from[hist_count] = n0;
    hist_set[hist_count] = pending_new;
    hist_count++;
    pending = 1'b0;
    note($sformatf("set %0d -> %0d switched at sample boundary %0d (command sent at cycle %0d)",
                   pending_old, pending_new, n0, pending_send));
    if (n0 < pending_send) fail("the set switch took effect before its command was sent");
  endfunction

  // Squared error of the phase-0 output against the reference of its sample
  function automatic void accumulate_energy(longint e);
    longint n;
    longint m;
    longint value;
    longint difference;
    if (!energy_on || reset_at[at(e)]) return;
    n = e - latency;
    m = n - group_delay;
    if (m < e0_at[at(e)] || !dstrobe_seen[at(m)] || obs_valid[at(e)] !== 1'b1) return;
    value = field(64'(obs_sample[at(e)][13:0]), 0, 14);
    difference = field(64'(ref_mem[ref_current * PERIOD + wrap(m)]), 0, 14) - value;
    energy_sum += real'(difference * difference);
    energy_count++;
  endfunction

  // Ring reset model and monitor
  always @(posedge ring_clk) begin
    bit in_reset;
    ring_cycle = ring_cycle + 1;
    ring_pin[at(ring_cycle)] = ring_rst_n;
    in_reset = ring_cycle < 4 || !ring_pin[at(ring_cycle - 3)];
    ring_reset_at[at(ring_cycle)] = in_reset;
    if (in_reset) begin
      if (!ring_in_reset || !ring_ever_reset) begin
        ring_ever_reset = 1'b1;
        monitor_half = 1'b0;
        mem_select_shadow = -1;
      end
      ring_in_reset = 1'b1;
      ring_first_input = ring_cycle + 1;
    end else begin
      ring_in_reset = 1'b0;
    end
  end

  always @(negedge ring_clk) monitor_ring();

  function automatic void monitor_ring();
    logic valid;
    logic [15:0] data;
    valid = ring_out_valid;
    data = ring_out_data;
    if (ring_trace && (valid !== 1'b0 || ring_in_valid))
      note($sformatf("ring cycle %0d: in %b %h, out %b %h", ring_cycle, ring_in_valid, ring_in_data, valid, data));
    if (!ring_ever_reset || ring_cycle < 8) return;
    if ($isunknown(valid)) begin
      fail($sformatf("ring_out_valid is unknown at ring cycle %0d", ring_cycle));
      return;
    end
    if (ring_reset_at[at(ring_cycle)] && valid === 1'b1) begin
      fail($sformatf("ring_out_valid high in ring reset at ring cycle %0d", ring_cycle));
      return;
    end
    if (valid === 1'b0) begin
      if (data !== 16'd0) fail($sformatf("ring_out_data %h while ring_out_valid is low", data));
      if (monitor_half && !ring_reset_at[at(ring_cycle)] && !ring_reset_at[at(ring_cycle + 1)])
        fail($sformatf("packet of one word %h on ring_out", monitor_header));
      monitor_half = 1'b0;
      return;
    end
    if ($isunknown(data)) fail($sformatf("ring_out_data %h unknown while valid", data));
    if (!monitor_half) begin
      monitor_header = data;
      monitor_half = 1'b1;
      return;
    end
    monitor_half = 1'b0;
    take_packet(monitor_header, data);
  endfunction

  function automatic void take_packet(logic [15:0] header, logic [15:0] data);
    if (forward_expected > 0) begin
      store_forward(header, data);
    end else if (header[15:14] == 2'b11) begin
      if (header[13:12] != 2'b00 || header[9:8] != 2'b00)
        fail($sformatf("response header %h has nonzero hop or reserved bits", header));
      if (request_open && !request_answered) begin
        request_answered = 1'b1;
        response_header = header;
        response_status = header[11:10];
        response_data = data;
        response_time = $realtime;
        response_cycle = cycle;
      end else if (stray_allowed > 0) begin
        stray_allowed--;
        note($sformatf("late response %h %h to a request cut by a reset", header, data));
      end else begin
        fail($sformatf("response %h %h without an open request", header, data));
      end
    end else begin
      fail($sformatf("unexpected packet %h %h on ring_out", header, data));
    end
  endfunction

  function automatic void store_forward(logic [15:0] header, logic [15:0] data);
    if (forward_count < 8) begin
      forward_header[forward_count] = header;
      forward_data[forward_count] = data;
      forward_ring_cycle[forward_count] = ring_cycle;
    end
    forward_count++;
    forward_expected--;
  endfunction

  // Send one packet; aligned means the caller already stands at a ring_clk falling edge
  task automatic send_packet(logic [15:0] header, logic [15:0] data, bit aligned);
    if (!aligned) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    request_time = $realtime + RING_PERIOD / 2.0;
    @(posedge ring_clk);
    request_header_cycle = cycle;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // One ring access with hop count zero
  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, bit aligned,
                             output bit answered, output logic [1:0] status, output logic [15:0] read_data);
    int waited;
    request_open = 1'b1;
    request_answered = 1'b0;
    send_packet({write ? 2'b10 : 2'b01, 2'b00, 4'b0000, address}, data, aligned);
    waited = 2;
    while (!request_answered && waited < RESPONSE_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    request_open = 1'b0;
    answered = request_answered;
    status = response_status;
    read_data = response_data;
    if (!answered) return;
    if (response_header[7:0] !== address)
      fail($sformatf("response to address %h names address %h", address, response_header[7:0]));
    if ((write || status != RING_OK) && read_data !== 16'd0)
      fail($sformatf("response data %h to a %s of %h with status %s is not zero", read_data,
                     kind(write), address, status_name(status)));
  endtask

  // Whether the core was in reset within the RESET window of the last request
  function automatic bit reset_allowed();
    if (core_in_reset) return 1'b1;
    if (core_enter_time <= response_time && core_leave_time + RESET_WINDOW > request_time) return 1'b1;
    return 1'b0;
  endfunction

  task automatic access(bit write, logic [7:0] address, logic [15:0] data, logic [1:0] expected,
                        output logic [15:0] read_data);
    bit answered;
    logic [1:0] status;
    ring_access(write, address, data, 1'b0, answered, status, read_data);
    if (!answered) begin
      fail($sformatf("no response to the %s of %h", kind(write), address));
      return;
    end
    if (status == RING_RESET && reset_allowed() && expected != RING_RESET) begin
      note($sformatf("%s of %h answered RESET within the window after a core reset; repeating",
                     kind(write), address));
      access(write, address, data, expected, read_data);
      return;
    end
    if (status !== expected)
      fail($sformatf("%s of %h (data %h): status %s, expected %s", kind(write), address, data,
                     status_name(status), status_name(expected)));
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] ignored;
    access(1'b1, address, data, RING_OK, ignored);
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] data);
    access(1'b0, address, 16'd0, RING_OK, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string what);
    logic [15:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [15:0] status);
    read_register(REG_STATUS, status);
  endtask

  // Wait on the clk side
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // Memory access through MEM_SELECT, MEM_ADDR and MEM_COMMAND
  task automatic select_memory(int memory);
    if (mem_select_shadow == memory) return;
    write_register(REG_MEM_SELECT, 16'(memory));
    mem_select_shadow = memory;
  endtask

  task automatic write_memory(int memory, int address, logic [63:0] word, logic [1:0] expected);
    logic [15:0] ignored;
    select_memory(memory);
    write_register(REG_MEM_ADDR, 16'(address));
    for (int part = 0; part < 4; part++) write_register(REG_MEM_WDATA0 + 8'(part), word[16*part +: 16]);
    access(1'b1, REG_MEM_COMMAND, MEM_WRITE, expected, ignored);
  endtask

  task automatic read_memory(int memory, int address, int parts, logic [1:0] expected, output logic [63:0] word);
    logic [15:0] data;
    select_memory(memory);
    write_register(REG_MEM_ADDR, 16'(address));
    access(1'b1, REG_MEM_COMMAND, MEM_READ, expected, data);
    word = '0;
    if (expected != RING_OK) return;
    for (int part = 0; part < parts; part++) begin
      read_register(REG_MEM_RDATA0 + 8'(part), data);
      word[16*part +: 16] = data;
    end
  endtask

  task automatic write_tap_set(int slot, int set);
    note($sformatf("write set %0d into tap-store slot %0d", set, slot));
    for (int i = 0; i < taps; i++) write_memory(MEMORY_TAPS, 8 * slot + i, set_words[set][i], RING_OK);
    slot_set[slot] = set;
  endtask

  task automatic check_tap_slot(int slot, int set, string what);
    logic [63:0] word;
    for (int i = 0; i < taps; i++) begin
      read_memory(MEMORY_TAPS, 8 * slot + i, 3, RING_OK, word);
      if (word[47:0] !== set_words[set][i][47:0])
        fail($sformatf("%s: tap-store slot %0d word %0d reads %012h, expected %012h", what, slot, i, word[47:0],
                       set_words[set][i][47:0]));
    end
  endtask

  // Stop strobes whose references would pair with samples low to high - 1
  task automatic suppress(int window, longint low, longint high);
    suppress_low[window] = low;
    suppress_high[window] = high;
  endtask

  // Change REF_DELAY while no strobe is in flight, keeping the delayed strobes on their slot
  task automatic set_ref_delay(int delay);
    logic [15:0] ignored;
    longint start;
    start = cycle;
    suppress(0, start, start + 100000);
    wait_cycles(20);
    access(1'b1, REG_REF_DELAY, 16'(delay), RING_OK, ignored);
    if (response_status == RING_OK && request_answered) d_core = delay;
    d_grid = delay;
    suppress(0, 0, 0);
    note($sformatf("REF_DELAY %0d (strobes paused for %0d cycles)", delay, cycle - start));
  endtask

  task automatic clear_status(int bit_index);
    write_register(REG_STATUS, 16'(1 << bit_index));
    if (bit_index == STATUS_REALIGNED) realign_flag = 1'b0;
  endtask

  task automatic wait_status(int bit_index, bit value, int max_reads, string what);
    logic [15:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[bit_index] !== value && reads < max_reads);
    if (status[bit_index] !== value) fail($sformatf("%s: STATUS %h after %0d reads", what, status, reads));
  endtask

  // Check STATUS.REALIGNED against the parity model, unless a realignment raced the read
  task automatic check_realigned(string what);
    logic [15:0] status;
    int events;
    events = realign_events;
    read_status(status);
    if (realign_events != events) return;
    if (status[STATUS_REALIGNED] !== realign_flag)
      fail($sformatf("%s: STATUS.REALIGNED %b, the parity model gives %b", what, status[STATUS_REALIGNED],
                     realign_flag));
  endtask

  // Change the stimulus at the next period boundary
  task automatic use_stimulus(int stim);
    if (stim_next == stim) return;
    stim_next = stim;
    wait_until_cycle((cycle / PERIOD + 1) * PERIOD + 1);
    note($sformatf("stimulus %s from cycle %0d", stim_name(stim), (cycle / PERIOD) * PERIOD));
  endtask

  // Select a stored set and find the sample boundary of the switch
  task automatic select_slot(int slot);
    int new_set;
    logic [15:0] ignored;
    new_set = slot_set[slot];
    pending_old = set_at(cycle);
    pending_new = new_set;
    if (eq_table_of[stim_current][pending_old] == eq_table_of[stim_current][pending_new])
      fail("testbench: the selected set gives the same outputs as the active one");
    pending_bad = -1;
    pending = 1'b1;
    pending_send = cycle;
    note($sformatf("select tap-store slot %0d (set %0d)", slot, new_set));
    access(1'b1, REG_COMMAND, COMMAND_SELECT | 16'(slot << 4), RING_OK, ignored);
    wait_status(STATUS_SELECT_BUSY, 1'b0, 20, "set switch");
    while (pending && cycle < pending_send + 8000) wait_cycles(16);
    if (pending) fail("set switch not resolved");
    expect_register(REG_ACTIVE_SET, 16'h10 | 16'(slot), "ACTIVE_SET after the switch");
    slot_set[slot] = new_set;
  endtask

  // Table loading
  task automatic load_eq(string stim, string set);
    int s;
    s = stim == "main" ? STIM_MAIN : stim == "zero" ? STIM_ZERO : STIM_FULL;
    if (eq_table_of[s][set_index(set)] >= 0) return;
    $readmemh($sformatf("%s/eq_%s_%s.hex", CASES, stim, set), eq_load);
    for (int k = 0; k < PERIOD; k++) eq_mem[eq_tables * PERIOD + k] = eq_load[k];
    if (s == STIM_ZERO) begin
      for (int other = 0; other < SETS; other++) eq_table_of[s][other] = eq_tables;
    end else begin
      eq_table_of[s][set_index(set)] = eq_tables;
    end
    eq_tables++;
  endtask

  task automatic load_set(string name);
    $readmemh($sformatf("%s/taps_%s.hex", CASES, name), word_load);
    for (int i = 0; i < 8; i++) set_words[set_index(name)][i] = i < taps ? word_load[i] : 64'd0;
  endtask

  task automatic load_training(string name);
    for (int w = 0; w < TRAIN_WORDS; w++) train_case[w] = '0;
    $readmemh($sformatf("%s/train_%s.hex", CASES, name), train_case);
    for (int i = 0; i < 8; i++) set_words[set_index(name)][i] = train_case[272 + i];
  endtask

  // Compare the testbench's interpolator and mixer with the model's whole outputs
  task automatic self_test(string stim, string set);
    int s;
    int mismatches;
    logic [55:0] expected;
    logic [111:0] windows [4];
    s = stim == "main" ? STIM_MAIN : stim == "zero" ? STIM_ZERO : STIM_FULL;
    load_eq(stim, set);
    mismatches = 0;
    for (int parity = 0; parity < 2; parity++) begin
      $readmemh($sformatf("%s/out_%s_%s_p%0d.hex", CASES, stim, set, parity), out_load);
      for (int k = 0; k < PERIOD; k++) begin
        logic [49:0] word;
        bit valid;
        for (int j = 0; j < 8; j++) begin
          logic [55:0] eq;
          eq = eq_mem[eq_table_of[s][set_index(set)] * PERIOD + (k - j + PERIOD) % PERIOD];
          for (int part = 0; part < 4; part++) windows[part][14*j +: 14] = eq[14*part +: 14];
        end
        word = stim_mem[s * PERIOD + (k - group_delay + PERIOD) % PERIOD];
        valid = word[48] && word[49];
        expected = valid ? recombine(windows[0], windows[1], windows[2], windows[3], parity[0]) : 56'd0;
        if (out_load[k] !== {valid, expected}) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("testbench self-test %s/%s parity %0d output %0d: model %015h, testbench %015h",
                           stim, set, parity, k, out_load[k], {valid, expected}));
        end
      end
    end
    note($sformatf("testbench interpolator and mixer agree with the model on %s/%s (%0d mismatches)", stim, set,
                   mismatches));
  endtask

  // Start-up: both resets from time zero, then the first sample and the latency
  task automatic start_up();
    #(31.0);
    ring_rst_n = 1'b1;
    #(14.0);
    rst_n = 1'b1;
    while (!latency_known) wait_cycles(1);
    repeat (20) @(negedge ring_clk);
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // Capture with the record starting at a sample congruent to start, modulo the period
  task automatic capture_aligned(int start, output longint record_start);
    longint target;
    target = (cycle / PERIOD) * PERIOD + start;
    while (target - 1 - d_core - 700 < cycle + 32) target += PERIOD;
    capture_from(target, 700);
    record_start = target;
  endtask

  // Capture with the record starting at sample target, the command sent lead cycles ahead of its strobe
  task automatic capture_from(longint target, int lead);
    longint send;
    logic [15:0] ignored;
    send = target - 1 - d_core - lead;

    // Hold back every delayed strobe between the command and the record's first reference
    suppress(1, send, target - 1);
    wait_until_cycle(send);
    note($sformatf("capture command for a record from sample %0d", target));
    access(1'b1, REG_COMMAND, COMMAND_CAPTURE, RING_OK, ignored);
    if (cycle + 8 > target - 1 - d_core) fail("capture command answered too late for the aligned strobe");
    expect_status_bit(STATUS_CAPTURE_BUSY, 1'b1, "capture waiting for its strobe");
    wait_until_cycle(target);
    suppress(1, 0, 0);
  endtask

  task automatic expect_recording();
    logic [15:0] status;
    read_status(status);
    if (!status[STATUS_CAPTURE_BUSY] || status[STATUS_RECORD_VALID])
      fail($sformatf("STATUS %h while the capture records", status));
  endtask

  task automatic expect_status_bit(int bit_index, bit value, string what);
    logic [15:0] status;
    read_status(status);
    if (status[bit_index] !== value) fail($sformatf("%s: STATUS %h, bit %0d should be %b", what, status, bit_index, value));
  endtask

  // Training runs from the generator's cases
  longint train_send = 0;
  longint train_seen_done = 0;
  int stamps [0:127];

  task automatic training(string name, bit capture, int log_mode);
    longint record_start;
    longint gap_low;
    longint gap_high;
    int target_slot;
    logic [15:0] ignored;
    logic [15:0] status;
    load_training(name);
    target_slot = int'(train_case[5][3:0]);
    note($sformatf("training %s: record from %0d, REF_DELAY %0d, MU_SHIFT %0d, TRAIN_CONFIG %h", name,
                   train_case[0], train_case[3], train_case[4], train_case[5][15:0]));
    if (capture) begin
      use_stimulus(int'(train_case[1]));
      ref_current = int'(train_case[2]);
      if (d_core != int'(train_case[3])) set_ref_delay(int'(train_case[3]));
      capture_aligned(int'(train_case[0]), record_start);
      expect_recording();

      // Leave a gap of strobes and change REF_DELAY inside it
      if (train_case[6] != 64'hFFF) begin
        gap_low = record_start + longint'(train_case[6]);
        gap_high = record_start + longint'(train_case[7]);
        suppress(1, gap_low, gap_high);
        wait_until_cycle(gap_low + 2);
        write_register(REG_REF_DELAY, 16'(train_case[8]));
        if (cycle + 20 > gap_high - int'(train_case[8])) fail("REF_DELAY write answered after the strobe gap");
        d_core = int'(train_case[8]);
        d_grid = d_core;
        note($sformatf("REF_DELAY %0d written during the capture", d_core));
      end
      wait_until_cycle(record_start + PERIOD);
      wait_status(STATUS_RECORD_VALID, 1'b1, 10, "record complete");
      expect_status_bit(STATUS_CAPTURE_BUSY, 1'b0, "capture finished");
      suppress(1, 0, 0);
    end

    // Rewrite record words by firmware
    for (int p = 0; p < int'(train_case[10]); p++) begin
      int t;
      t = int'(train_case[PATCH_WORDS + 2 * p]);
      note($sformatf("firmware writes record word %0d: %016h", t, train_case[PATCH_WORDS + 2 * p + 1]));
      write_memory(MEMORY_SNAPSHOT, t, train_case[PATCH_WORDS + 2 * p + 1], RING_OK);
    end

    write_register(REG_MU_SHIFT, 16'(train_case[4]));
    write_register(REG_TRAIN_CONFIG, train_case[5][15:0]);
    clear_status(STATUS_TRAIN_DONE);
    train_send = cycle;
    access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_OK, ignored);
    wait_cycles(1400);
    wait_status(STATUS_TRAIN_BUSY, 1'b0, 40, "training finished");
    train_seen_done = cycle;
    read_status(status);
    if (!status[STATUS_TRAIN_DONE]) fail($sformatf("STATUS %h without TRAIN_DONE after training", status));
    expect_register(REG_UPDATES, 16'd128, "UPDATES after training");
    check_log(name, log_mode);
    check_tap_slot(target_slot, set_index(name), {"trained set ", name});
    slot_set[target_slot] = set_index(name);
  endtask

  // Compare the log: 0 a sample of updates, 1 every update, 2 the first 2 updates, 3 the first 8 and the last 2
  task automatic check_log(string name, int log_mode);
    logic [63:0] word;
    int mismatches;
    int last_stamp;
    mismatches = 0;
    last_stamp = 0;
    for (int j = 0; j < 128; j++) begin
      bit read_this;
      read_this = log_mode == 1 || (log_mode == 0 && (j < 2 || j >= 126 || j % 16 == 0)) || (log_mode == 2 && j < 2)
                  || (log_mode == 3 && (j < 8 || j >= 126));
      if (!read_this) continue;
      read_memory(MEMORY_LOG, 2 * j, 2, RING_OK, word);
      stamps[j] = int'(word[11:0]);
      if (stamps[j] <= last_stamp) fail($sformatf("%s update %0d: stamp %0d not after %0d", name, j, stamps[j], last_stamp));
      last_stamp = stamps[j];
      if (word[31:12] !== train_case[16 + 2 * j][31:12]) begin
        mismatches++;
        fail($sformatf("%s update %0d: logged error field %05h, model %05h", name, j, word[31:12],
                       train_case[16 + 2 * j][31:12]));
      end
      read_memory(MEMORY_LOG, 2 * j + 1, 2, RING_OK, word);
      if (word[31:0] !== train_case[17 + 2 * j][31:0]) begin
        mismatches++;
        fail($sformatf("%s update %0d: logged step %08h, model %08h", name, j, word[31:0],
                       train_case[17 + 2 * j][31:0]));
      end
    end
    if (log_mode != 2 && longint'(stamps[127]) > train_seen_done - train_send)
      fail($sformatf("%s: update 127 stamped at %0d, after the run was seen done %0d cycles from its command",
                     name, stamps[127], train_seen_done - train_send));
    note($sformatf("%s log compared with the model, %0d mismatches", name, mismatches));
  endtask

  // Forwarding: requests for later nodes, responses passing through, dropped packets
  task automatic check_forwarding();
    logic [15:0] packets [0:3][0:1];
    logic [15:0] expected_header;
    longint sent;
    packets[0] = '{16'h5000, 16'h1234};
    packets[1] = '{16'hB0A5, 16'hBEEF};
    packets[2] = '{16'hC803, 16'h00FF};
    packets[3] = '{16'h0001, 16'hFFFF};
    for (int p = 0; p < 4; p++) begin
      forward_count = 0;
      forward_expected = 1;
      @(negedge ring_clk);
      sent = ring_cycle;
      send_packet(packets[p][0], packets[p][1], 1'b1);
      repeat (8) @(negedge ring_clk);
      expected_header = packets[p][0];
      if (expected_header[15:14] != 2'b11) expected_header[13:12] = expected_header[13:12] - 2'd1;
      if (p == 3) begin
        if (forward_count != 0) fail($sformatf("packet of type 00 %h was forwarded", packets[p][0]));
      end else if (forward_count != 1) begin
        fail($sformatf("packet %h %h forwarded %0d times", packets[p][0], packets[p][1], forward_count));
      end else begin
        if (forward_header[0] !== expected_header || forward_data[0] !== packets[p][1])
          fail($sformatf("packet %h %h forwarded as %h %h, expected %h %h", packets[p][0], packets[p][1],
                         forward_header[0], forward_data[0], expected_header, packets[p][1]));
        if (forward_ring_cycle[0] - sent != 2)
          fail($sformatf("packet %h forwarded %0d ring cycles after it was sent", packets[p][0],
                         forward_ring_cycle[0] - sent - 1));
      end
      forward_expected = 0;
    end
    note("ring forwarding checked");
  endtask

  // Workload: sustained traffic, capture, training, selection of the trained set
  task automatic test_workload();
    int longest;
    load_eq("main", "unity");
    load_eq("main", "workload");
    start_up();
    write_register(REG_MU_SHIFT, 16'd2);
    expect_register(REG_MU_SHIFT, 16'd2, "MU_SHIFT");
    training("workload", 1'b1, 1);

    // Figures from the log stamps
    longest = 0;
    for (int j = 1; j < 128; j++) begin
      int interval;
      interval = (stamps[j] - stamps[j - 1] + 4096) % 4096;
      if (interval > longest) longest = interval;
      if (interval == 0) fail($sformatf("stamps of updates %0d and %0d are equal", j - 1, j));
    end
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE update_cycles %0d", longest);
    $display("FIGURE train_cycles %0d", stamps[127]);
    if (latency != latency_spec) fail($sformatf("latency %0d cycles, specified %0d", latency, latency_spec));
    if (latency > 16) fail("latency above the 16-cycle goal");
    if (longest > 15) fail("update loop above its 15-cycle limit");
    if (stamps[127] > 2048) fail("training above the 2,048-cycle goal");
    if (stamps[0] == 0) fail("update 0 stamped at cycle 0 of the run");

    select_slot(3);
    wait_cycles(1500);
  endtask


  // Strobes stop before a core reset and resume once the core has left it
  task automatic hold_strobes();
    suppress(0, cycle, 64'h7FFF_FFFF_FFFF);
    wait_cycles(24);
  endtask

  task automatic resume_strobes();
    longint first;
    while (core_in_reset) wait_cycles(1);
    wait_cycles(1);
    suppress(0, 0, 0);

    // Report the first sample after the reset at its output
    first = first_input;
    wait_until_cycle(first + group_delay + latency);
    note($sformatf("first sample after the reset, %0d (%s), gives out_valid %b at edge %0d", first,
                   sample_valid(first) ? string'("valid") : string'("invalid"), obs_valid[at(first + group_delay + latency)],
                   first + group_delay + latency));
  endtask

  // Judge an access made in the first ring cycle after a core reset
  task automatic judge_first_access(string what, bit answered, logic [1:0] status, output bit performed);
    performed = 1'b0;
    note($sformatf("%s: header at %0.3f ns, core left reset at %0.3f ns: %s", what, request_time, core_leave_time,
                   answered ? status_name(status) : "no response"));
    if (request_time < core_leave_time || request_time - RING_PERIOD > core_leave_time + period_ns)
      fail($sformatf("%s: testbench did not place the header in the first ring cycle after the reset", what));
    if (!answered) fail($sformatf("%s: lost", what));
    else if (status == RING_RESET && !reset_allowed()) fail($sformatf("%s: RESET outside the window", what));
    else if (status == RING_OK) performed = 1'b1;
    else if (status != RING_RESET) fail($sformatf("%s: status %s", what, status_name(status)));
  endtask

  // Check the registers that a core reset must have cleared
  task automatic expect_core_reset_state(string what);
    logic [15:0] status;
    expect_register(REG_REF_DELAY, 16'd0, {what, ": REF_DELAY"});
    expect_register(REG_TRAIN_CONFIG, 16'd0, {what, ": TRAIN_CONFIG"});
    expect_register(REG_ACTIVE_SET, 16'd0, {what, ": ACTIVE_SET"});
    expect_register(REG_UPDATES, 16'd0, {what, ": UPDATES"});
    read_status(status);
    if (status[STATUS_RECORD_VALID] || status[STATUS_TRAIN_BUSY] || status[STATUS_TRAIN_DONE] ||
        status[STATUS_SELECT_BUSY])
      fail($sformatf("%s: STATUS %h", what, status));
  endtask

  // Core reset alone, in mid-traffic
  task automatic test_core_reset();
    bit answered;
    bit performed;
    logic [1:0] status;
    logic [15:0] data;
    logic [15:0] ignored;
    int waited;
    load_eq("main", "a");
    start_up();
    write_tap_set(SLOT_A, SET_A);
    write_tap_set(SLOT_B, SET_B);
    select_slot(SLOT_A);
    set_ref_delay(6);
    write_register(REG_MU_SHIFT, 16'd7);
    write_register(REG_TRAIN_CONFIG, 16'h0021);

    // Reset cutting a running capture and an open write, with a request during it
    note("core reset 1: cutting a capture and an open write");
    access(1'b1, REG_COMMAND, COMMAND_CAPTURE, RING_OK, ignored);
    wait_cycles(300);
    hold_strobes();
    request_open = 1'b1;
    request_answered = 1'b0;
    send_packet({2'b10, 2'b00, 4'b0000, REG_TRAIN_CONFIG}, 16'h0155, 1'b0);
    @(negedge ring_clk);
    #(0.25);
    rst_n = 1'b0;
    waited = 3;
    while (!request_answered && waited < RESPONSE_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    request_open = 1'b0;
    note($sformatf("write cut by the reset: %s", request_answered ? status_name(response_status) : "no response"));
    if (request_answered && response_status != RING_OK && response_status != RING_RESET)
      fail("write cut by the reset answered with neither OK nor RESET");
    ring_access(1'b0, REG_ID, 16'd0, 1'b0, answered, status, data);
    if (!answered || status != RING_RESET)
      fail($sformatf("read during a core reset: %s, expected RESET", answered ? status_name(status) : "no response"));
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_access(1'b1, REG_MU_SHIFT, 16'd9, 1'b1, answered, status, data);
    judge_first_access("write of MU_SHIFT in the first ring cycle after reset 1", answered, status, performed);
    resume_strobes();
    expect_register(REG_MU_SHIFT, performed ? 16'd9 : 16'd0, "MU_SHIFT after reset 1");
    expect_core_reset_state("after reset 1");
    expect_status_bit(STATUS_CAPTURE_BUSY, 1'b0, "capture cut by reset 1");
    wait_cycles(600);

    // Short reset that no ring_clk edge samples
    note("core reset 2: 4 ns, between ring_clk edges");
    write_register(REG_MU_SHIFT, 16'd3);
    hold_strobes();
    @(posedge ring_clk);
    #(2.0);
    rst_n = 1'b0;
    fork
      begin
        #(4.0);
        rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_access(1'b0, REG_MU_SHIFT, 16'd0, 1'b1, answered, status, data);
      end
    join
    judge_first_access("read of MU_SHIFT in the first ring cycle after reset 2", answered, status, performed);
    if (performed && data !== 16'd0) fail($sformatf("MU_SHIFT written before reset 2 reads %h after it", data));
    resume_strobes();
    expect_register(REG_MU_SHIFT, 16'd0, "MU_SHIFT written before reset 2");
    wait_cycles(600);

    // Reset from 1 ns to 12 ns after a ring_clk edge
    note("core reset 3: from 1 ns to 12 ns after a ring_clk edge");
    set_ref_delay(9);
    write_register(REG_TRAIN_CONFIG, 16'h00AB);
    hold_strobes();
    @(posedge ring_clk);
    #(1.0);
    rst_n = 1'b0;
    #(11.0);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_access(1'b1, REG_COMMAND, COMMAND_CAPTURE, 1'b1, answered, status, data);
    judge_first_access("capture command in the first ring cycle after reset 3", answered, status, performed);
    resume_strobes();
    expect_status_bit(STATUS_CAPTURE_BUSY, performed, "capture after reset 3");
    expect_register(REG_REF_DELAY, 16'd0, "REF_DELAY written before reset 3");
    expect_register(REG_TRAIN_CONFIG, 16'd0, "TRAIN_CONFIG written before reset 3");
    if (performed) begin
      wait_status(STATUS_RECORD_VALID, 1'b1, 40, "capture after reset 3");
    end

    // Reset in the middle of a training run
    note("core reset 4: during a training run");
    if (!performed) begin
      access(1'b1, REG_COMMAND, COMMAND_CAPTURE, RING_OK, ignored);
      wait_status(STATUS_RECORD_VALID, 1'b1, 40, "capture before reset 4");
    end
    write_tap_set(14, SET_B);
    write_register(REG_TRAIN_CONFIG, 16'h000E);
    access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_OK, ignored);
    wait_cycles(800);
    expect_status_bit(STATUS_TRAIN_BUSY, 1'b1, "training before reset 4");
    hold_strobes();
    rst_n = 1'b0;
    wait_cycles(60);
    rst_n = 1'b1;
    resume_strobes();
    repeat (12) @(negedge ring_clk);
    expect_core_reset_state("after reset 4");
    access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_ERROR, ignored);
    wait_cycles(2400);
    expect_register(REG_UPDATES, 16'd0, "UPDATES after a training cut by reset 4");
    check_tap_slot(14, SET_B, "target set of a training cut by reset 4");
    wait_cycles(300);
    short_reset_writes();
    one_cycle_resets();
  endtask

  // Short core resets while a write to MU_SHIFT is on its way. The node can raise its request before it sees the
  // reset indication, after the core has left reset, and a write answered RESET must still have no effect.
  task automatic short_reset_writes();
    bit answered;
    logic [1:0] status;
    logic [15:0] data;
    logic [15:0] value;
    for (int offset = -2; offset <= 1; offset++) begin
      value = 16'(10 + offset);
      note($sformatf("core reset of 4 ns, header of a write of MU_SHIFT sampled at %0d ns from the fall of rst_n",
                     10 * offset - 2));
      hold_strobes();

      // Drop rst_n 2 ns after a ring edge and place the header offset ring cycles from that edge
      @(negedge ring_clk);
      fork
        begin
          #(27.0);
          rst_n = 1'b0;
          #(4.0);
          rst_n = 1'b1;
        end
        begin
          repeat (offset + 2) @(negedge ring_clk);
          ring_access(1'b1, REG_MU_SHIFT, value, 1'b1, answered, status, data);
        end
      join
      resume_strobes();

      // Read back once the RESET window has passed
      repeat (12) @(negedge ring_clk);
      read_register(REG_MU_SHIFT, data);
      note($sformatf("write of MU_SHIFT %0d: %s, MU_SHIFT reads %0d", value,
                     answered ? status_name(status) : "no response", data));
      if (!answered)
        fail("write of MU_SHIFT around a short core reset lost");
      else if (status == RING_RESET && data !== 16'd0)
        fail("write of MU_SHIFT answered RESET was performed");
      else if (status == RING_OK && data !== value && data !== 16'd0)
        fail("write of MU_SHIFT answered OK left another value");
      else if (status != RING_RESET && status != RING_OK)
        fail($sformatf("write of MU_SHIFT: status %s", status_name(status)));
    end
  endtask

  // One-cycle core resets from the last cycles of a capture on. Every one must clear RECORD_VALID.
  task automatic one_cycle_resets();
    longint record_start;
    longint reset_edge;
    logic [15:0] status;
    logic [15:0] ignored;
    for (int offset = 0; offset < 16; offset++) begin
      record_start = cycle + 340;
      record_start += ((strobe_slot + 1 + d_core - d_grid - record_start) % 16 + 16) % 16;
      capture_from(record_start, 300);
      reset_edge = record_start + 2040 + offset;
      wait_until_cycle(reset_edge - 40);
      hold_strobes();

      // Hold rst_n low across exactly one clk edge, which puts the core in reset at reset_edge
      wait_until_cycle(reset_edge - 4);
      rst_n = 1'b0;
      wait_cycles(1);
      rst_n = 1'b1;
      resume_strobes();
      read_status(status);
      note($sformatf("one-cycle core reset %0d cycles after the record's first sample: STATUS %h",
                     reset_edge - record_start, status));
      if (status[STATUS_RECORD_VALID] || status[STATUS_CAPTURE_BUSY])
        fail($sformatf("one-cycle core reset %0d cycles after the record's first sample left STATUS %h",
                       reset_edge - record_start, status));
      access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_ERROR, ignored);
    end
  endtask

  // Ring reset alone, in mid-traffic
  task automatic test_ring_reset();
    bit answered;
    logic [1:0] status;
    logic [15:0] data;
    logic [15:0] updates;
    logic [15:0] ignored;
    longint record_start;
    longint released;
    load_training("ring_cut");
    start_up();
    write_tap_set(14, SET_B);
    ref_current = int'(train_case[2]);
    set_ref_delay(int'(train_case[3]));
    capture_aligned(int'(train_case[0]), record_start);
    wait_until_cycle(record_start + PERIOD);
    wait_status(STATUS_RECORD_VALID, 1'b1, 10, "record complete");
    write_register(REG_MU_SHIFT, 16'(train_case[4]));
    write_register(REG_TRAIN_CONFIG, train_case[5][15:0]);

    // Cut the training command by a ring reset while its handshake is open
    note("ring reset 1: cutting a training command");
    request_open = 1'b1;
    request_answered = 1'b0;
    train_send = cycle;
    send_packet({2'b10, 2'b00, 4'b0000, REG_COMMAND}, COMMAND_TRAIN, 1'b0);
    #(0.5);
    ring_rst_n = 1'b0;
    request_open = 1'b0;
    repeat (4) @(negedge ring_clk);

    // A request while the node is in reset is ignored
    send_packet({2'b10, 2'b00, 4'b0000, REG_MU_SHIFT}, 16'd11, 1'b1);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    released = ring_cycle;
    while (ring_cycle < released + 2) @(posedge ring_clk);
    @(negedge ring_clk);
    if (!ring_reset_at[at(ring_cycle)] || ring_first_input != ring_cycle + 1)
      fail("testbench did not reach the last ring_clk cycle of the ring reset");
    ring_access(1'b0, REG_STATUS, 16'd0, 1'b1, answered, status, data);
    note($sformatf("read of STATUS in the first ring cycle after ring reset 1: %s, STATUS %h",
                   answered ? status_name(status) : "no response", data));
    if (!answered || status != RING_OK) fail("access in the first ring cycle after a ring reset not performed");
    expect_register(REG_MU_SHIFT, 16'(train_case[4]), "MU_SHIFT written while the node was in reset");

    // The training ran once or not at all
    wait_cycles(2300);
    wait_status(STATUS_TRAIN_BUSY, 1'b0, 40, "training after ring reset 1");
    train_seen_done = cycle;
    read_register(REG_UPDATES, updates);
    if (updates == 16'd128) begin
      note("the training command cut by the ring reset was performed once");
      expect_status_bit(STATUS_TRAIN_DONE, 1'b1, "training cut by the ring reset");
      check_log("ring_cut", 0);
      check_tap_slot(14, set_index("ring_cut"), "training cut by the ring reset");
    end else if (updates == 16'd0) begin
      note("the training command cut by the ring reset was not performed");
      check_tap_slot(14, SET_B, "training cut by the ring reset, not performed");
    end else begin
      fail($sformatf("UPDATES %0d after a training cut by a ring reset", updates));
    end

    // Ring reset from 1 ns to 12 ns after a ring_clk edge, with a read open
    note("ring reset 2: from 1 ns to 12 ns after a ring_clk edge, cutting a read");
    request_open = 1'b1;
    request_answered = 1'b0;
    send_packet({2'b01, 2'b00, 4'b0000, REG_ID}, 16'd0, 1'b0);
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    request_open = 1'b0;
    #(11.0);
    ring_rst_n = 1'b1;
    released = ring_cycle + 1;
    while (ring_cycle < released + 2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_access(1'b0, REG_ID, 16'd0, 1'b1, answered, status, data);
    if (!answered || status != RING_OK || data != ID_VALUE)
      fail($sformatf("read of ID in the first ring cycle after ring reset 2: %s %h",
                     answered ? status_name(status) : "no response", data));
    else note("read of ID in the first ring cycle after ring reset 2: OK");
    expect_register(REG_MU_SHIFT, 16'(train_case[4]), "MU_SHIFT after ring reset 2");
    wait_cycles(500);
  endtask

  // Tap-set switches in mid-traffic
  task automatic test_switch();
    logic [15:0] ignored;
    load_eq("main", "a");
    load_eq("main", "b");
    load_eq("main", "x");
    start_up();
    write_tap_set(SLOT_A, SET_A);
    write_tap_set(SLOT_B, SET_B);
    write_tap_set(SLOT_X, SET_X);
    check_tap_slot(SLOT_B, SET_B, "tap store read back");
    expect_register(REG_ACTIVE_SET, 16'd0, "ACTIVE_SET with the reset taps");
    select_slot(SLOT_A);
    wait_cycles(300);
    select_slot(SLOT_B);
    wait_cycles(200);
    select_slot(SLOT_X);
    wait_cycles(250);
    select_slot(SLOT_A);
    wait_cycles(170);
    select_slot(SLOT_B);
    wait_cycles(400);
  endtask

  // Time of clk edge c as seen, or ahead of the last edge seen by the mean period
  function automatic real edge_time(longint c);
    if (c <= cycle && c >= 1 && cycle - c < HISTORY) return edge_seen[at(c)];
    if (cycle < 2) return (real'(c) - 0.5) * period_ns;
    return edge_seen[at(cycle)] + real'(c - cycle) * period_seen;
  endfunction

  // Place the next ring header at a chosen time by stretching one ring_clk period; returns at the falling edge
  // ahead of it, where an aligned access starts
  task automatic place_header(real target);
    do @(negedge ring_clk);
    while (target - $realtime >= 25.0);
    if (target - $realtime < 15.0)
      fail($sformatf("testbench: ring header placed %0.3f ns late", 15.0 - (target - $realtime)));
    ring_stretch = target - $realtime - 15.0;
    @(negedge ring_clk);
  endtask

  // Captures commanded at every phase of the strobe, with REF_DELAY varied
  task automatic test_capture_phase();
    logic [63:0] word0;
    logic [63:0] word15;
    logic [63:0] word2047;
    logic [63:0] word;
    logic [15:0] ignored;
    longint header_cycle;
    longint planned;
    longint answer_cycle;
    bit answered;
    logic [1:0] status;
    longint start;
    int found;
    int phase_seen [16];
    $readmemh({CASES, "/capture_candidates.hex"}, candidates);
    start_up();
    write_tap_set(SLOT_A, SET_A);
    write_register(REG_MU_SHIFT, 16'd3);
    write_register(REG_TRAIN_CONFIG, 16'h010F | 16'(SLOT_A << 4));
    for (int p = 0; p < 16; p++) phase_seen[p] = 0;
    for (int j = 0; j < 20; j++) begin
      int delay;
      int phase;
      int wanted;
      wanted = -1;
      for (int p = 15; p >= 0; p--) if (phase_seen[p] == 0) wanted = p;
      if (wanted < 0) break;
      delay = (5 * j + 3) % 16;
      set_ref_delay(delay);

      // Place the command's header in the middle of a clk cycle of the wanted phase. A header that lands in
      // another cycle is measured as it is, and the next capture tries the wanted phase again.
      planned = cycle + 60;
      planned += ((strobe_slot - wanted - planned) % 16 + 16) % 16;
      place_header(edge_time(planned) + period_seen / 2.0);
      ring_access(1'b1, REG_COMMAND, COMMAND_CAPTURE, 1'b1, answered, status, ignored);
      if (!answered || status != RING_OK) fail($sformatf("capture %0d: command not performed", j));
      header_cycle = request_header_cycle;
      if (header_cycle != planned)
        note($sformatf("capture %0d: header taken at cycle %0d, planned for cycle %0d", j, header_cycle, planned));
      answer_cycle = response_cycle;
      wait_cycles(2100);
      wait_status(STATUS_RECORD_VALID, 1'b1, 20, "capture");

      // Identify the record's first sample from words 0 and 15
      read_memory(MEMORY_SNAPSHOT, 0, 4, RING_OK, word0);
      read_memory(MEMORY_SNAPSHOT, 15, 4, RING_OK, word15);
      found = -1;
      for (int c = 0; c < CANDIDATES; c++)
        if (candidates[8 * c + 1] === word0 && candidates[8 * c + 2] === word15) found = c;
      if (found < 0) begin
        fail($sformatf("capture %0d: record words 0 and 15 (%016h %016h) match no record start", j, word0, word15));
        continue;
      end
      start = header_cycle - 16 + ((longint'(candidates[8 * found]) - (header_cycle - 16)) % PERIOD + PERIOD) % PERIOD;
      phase = int'((start - 1 - header_cycle + 4096) % 16);
      phase_seen[phase]++;
      note($sformatf("capture %0d: REF_DELAY %0d, command header at cycle %0d, answered at %0d, record from %0d",
                     j, delay, header_cycle, answer_cycle, start));
      if (!dstrobe_seen[at(start - 1)]) fail($sformatf("capture %0d: sample %0d before the record has no delayed strobe", j, start - 1));
      if (start - 1 < header_cycle) fail($sformatf("capture %0d started before its command", j));
      for (longint m = answer_cycle; m < start - 1; m++)
        if (dstrobe_seen[at(m)]) fail($sformatf("capture %0d skipped the delayed strobe at sample %0d", j, m));
      read_memory(MEMORY_SNAPSHOT, 2047, 4, RING_OK, word2047);
      if (word2047 !== candidates[8 * found + 3])
        fail($sformatf("capture %0d: record word 2047 %016h, model %016h", j, word2047, candidates[8 * found + 3]));

      // Train from set A and compare the first two updates
      clear_status(STATUS_TRAIN_DONE);
      access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_OK, ignored);
      wait_cycles(2000);
      wait_status(STATUS_TRAIN_BUSY, 1'b0, 40, "training");
      for (int w = 0; w < 4; w++) begin
        read_memory(MEMORY_LOG, w, 2, RING_OK, word);
        if ((w % 2 == 0 && word[31:12] !== candidates[8 * found + 4 + w][31:12]) ||
            (w % 2 == 1 && word[31:0] !== candidates[8 * found + 4 + w][31:0]))
          fail($sformatf("capture %0d: log word %0d %08h, model %08h", j, w, word[31:0],
                         candidates[8 * found + 4 + w][31:0]));
      end
    end
    for (int p = 0; p < 16; p++) begin
      note($sformatf("command header %0d cycles, modulo 16, before the strobe that started the record: %0d captures",
                     p, phase_seen[p]));
      if (phase_seen[p] == 0) fail("testbench: not every phase of the strobe was commanded");
    end
  endtask

  // Training after core resets at both strobe parities
  task automatic parity_case(string name, bit realign);
    real error_before;
    real error_after;
    int target_slot;
    note($sformatf("core reset so that the first strobe %s the parity", realign ? string'("realigns") : string'("keeps")));
    hold_strobes();
    rst_n = 1'b0;
    wait_cycles(40);

    // The first delayed strobe after the reset pairs with the first grid sample at or after E0
    forever begin
      longint e0;
      longint first_strobe;
      e0 = cycle + 4;
      first_strobe = e0 + ((strobe_slot - d_grid - e0) % 16 + 32) % 16;
      if (((first_strobe - e0) % 2 == 1) == realign) break;
      wait_cycles(1);
    end
    rst_n = 1'b1;
    suppress(0, cycle, cycle + 4);
    while (core_in_reset) wait_cycles(1);
    wait_cycles(200);
    check_realigned($sformatf("after a reset for %s", name));
    if (realign && realign_events == 0) fail("testbench: the reset did not realign");

    load_training(name);
    target_slot = int'(train_case[5][3:0]);
    training(name, 1'b1, 0);

    // Error energy at the reference instants before and after the switch
    energy_sum = 0.0;
    energy_count = 0;
    energy_on = 1'b1;
    wait_cycles(1600);
    energy_on = 1'b0;
    error_before = energy_sum / (energy_count > 0 ? energy_count : 1);
    select_slot(target_slot);
    energy_sum = 0.0;
    energy_count = 0;
    energy_on = 1'b1;
    wait_cycles(1600);
    energy_on = 1'b0;
    error_after = energy_sum / (energy_count > 0 ? energy_count : 1);
    note($sformatf("%s: mean squared error at the reference instants %0.1f before, %0.1f with the trained set (%0d instants)",
                   name, error_before, error_after, energy_count));
    if (!(error_after < error_before)) fail($sformatf("%s: the trained set does not lower the error", name));
    check_realigned($sformatf("after training %s", name));
  endtask

  task automatic test_parity();
    load_eq("main", "parity_even");
    load_eq("main", "parity_imag");
    start_up();
    parity_case("parity_even", 1'b0);
    parity_case("parity_odd", 1'b1);
    parity_case("parity_imag", 1'b1);
  endtask

  // Zero record, full-scale regressor, starting taps, a strobe gap
  task automatic test_corner();
    load_eq("zero", "unity");
    load_eq("full", "unity");
    load_eq("full", "x");
    load_eq("full", "corner_full");
    load_eq("main", "corner_full");
    load_eq("main", "corner_gap");
    start_up();
    write_tap_set(SLOT_X, SET_X);
    write_tap_set(SLOT_A, SET_A);
    training("corner_zero", 1'b1, 0);
    training("corner_tiny", 1'b0, 3);
    training("corner_full", 1'b1, 0);
    training("corner_continue", 1'b0, 0);
    training("corner_load", 1'b0, 0);
    select_slot(SLOT_X);
    wait_cycles(300);
    select_slot(9);
    wait_cycles(300);
    training("corner_gap", 1'b1, 0);
    select_slot(13);
    wait_cycles(300);
  endtask

  // Register map, statuses and the shared-resource table
  task automatic expect_access(bit write, logic [7:0] address, logic [15:0] data, logic [1:0] expected, string what);
    logic [15:0] ignored;
    access(write, address, data, expected, ignored);
    if (response_status != expected) note({"  (", what, ")"});
  endtask

  function automatic logic [63:0] snapshot_pattern(int t);
    return {64'hC123_4567_89AB_CDEF, 64'hC123_4567_89AB_CDEF} >> (8 * (t % 8));
  endfunction

  task automatic test_resources();
    logic [63:0] word;
    logic [15:0] data;
    logic [15:0] ignored;
    longint record_start;
    start_up();
    check_forwarding();

    // Reset values
    expect_register(REG_STATUS, realign_flag ? 16'h0010 : 16'h0000, "STATUS after reset");
    expect_register(REG_REF_DELAY, 16'd0, "REF_DELAY after reset");
    expect_register(REG_MU_SHIFT, 16'd0, "MU_SHIFT after reset");
    expect_register(REG_TRAIN_CONFIG, 16'd0, "TRAIN_CONFIG after reset");
    expect_register(REG_ACTIVE_SET, 16'd0, "ACTIVE_SET after reset");
    expect_register(REG_UPDATES, 16'd0, "UPDATES after reset");
    expect_register(REG_MEM_SELECT, 16'd0, "MEM_SELECT after reset");
    expect_register(REG_MEM_ADDR, 16'd0, "MEM_ADDR after reset");
    for (int part = 0; part < 4; part++) begin
      expect_register(REG_MEM_WDATA0 + 8'(part), 16'd0, "MEM_WDATA after reset");
      expect_register(REG_MEM_RDATA0 + 8'(part), 16'd0, "MEM_RDATA after reset");
    end

    // Register map
    expect_access(1'b1, REG_ID, 16'h1234, RING_ERROR, "write to ID");
    expect_access(1'b1, REG_UPDATES, 16'h0001, RING_ERROR, "write to UPDATES");
    expect_access(1'b1, REG_ACTIVE_SET, 16'h0001, RING_ERROR, "write to ACTIVE_SET");
    expect_access(1'b0, 8'h0B, 16'd0, RING_ERROR, "read of address 0B");
    expect_access(1'b0, 8'h14, 16'd0, RING_ERROR, "read of address 14");
    expect_access(1'b1, 8'hFF, 16'h5555, RING_ERROR, "write to address FF");
    expect_access(1'b1, REG_COMMAND, 16'h0000, RING_ERROR, "command 0");
    expect_register(REG_ID, ID_VALUE, "ID");
    write_register(REG_MU_SHIFT, 16'hFFFF);
    expect_register(REG_MU_SHIFT, 16'h000F, "MU_SHIFT unlisted bits");
    write_register(REG_TRAIN_CONFIG, 16'hFFFF);
    expect_register(REG_TRAIN_CONFIG, 16'h01FF, "TRAIN_CONFIG unlisted bits");
    write_register(REG_MEM_ADDR, 16'hFFFF);
    expect_register(REG_MEM_ADDR, 16'h07FF, "MEM_ADDR unlisted bits");
    write_register(REG_MEM_SELECT, 16'hFFFE);
    mem_select_shadow = 2;
    expect_register(REG_MEM_SELECT, 16'h0002, "MEM_SELECT unlisted bits");
    for (int part = 0; part < 4; part++) begin
      write_register(REG_MEM_WDATA0 + 8'(part), 16'hA5C3 ^ 16'(part * 16'h1111));
      expect_register(REG_MEM_WDATA0 + 8'(part), 16'hA5C3 ^ 16'(part * 16'h1111), "MEM_WDATA");
    end
    set_ref_delay(15);
    expect_register(REG_REF_DELAY, 16'h000F, "REF_DELAY");
    expect_access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_ERROR, "training without a record");
    select_memory(MEMORY_LOG);
    expect_access(1'b1, REG_MEM_COMMAND, MEM_WRITE, RING_ERROR, "write to the log");

    // Memories while idle, one snapshot word in every bank
    for (int t = 96; t < 104; t++) write_memory(MEMORY_SNAPSHOT, t, snapshot_pattern(t), RING_OK);
    for (int t = 96; t < 104; t++) begin
      read_memory(MEMORY_SNAPSHOT, t, 4, RING_OK, word);
      if (word !== snapshot_pattern(t))
        fail($sformatf("snapshot word %0d (bank %0d) reads %016h, written %016h", t, t % 8, word, snapshot_pattern(t)));
    end
    write_tap_set(4, SET_B);
    check_tap_slot(4, SET_B, "tap store while idle");

    // Check only the read command of the log, whose words are undefined before the first run
    read_memory(MEMORY_LOG, 5, 0, RING_OK, word);

    // Requests during a capture
    load_training("ring_cut");
    ref_current = int'(train_case[2]);
    set_ref_delay(int'(train_case[3]));
    capture_aligned(int'(train_case[0]), record_start);
    note("requests during the capture");
    expect_access(1'b1, REG_COMMAND, COMMAND_CAPTURE, RING_BUSY, "capture during capture");
    expect_access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_BUSY, "training during capture");
    expect_access(1'b1, REG_COMMAND, COMMAND_SELECT | 16'(4 << 4), RING_BUSY, "select during capture");
    select_memory(MEMORY_SNAPSHOT);
    expect_access(1'b1, REG_MEM_COMMAND, MEM_READ, RING_BUSY, "snapshot read during capture");
    expect_access(1'b1, REG_MEM_COMMAND, MEM_WRITE, RING_BUSY, "snapshot write during capture");
    select_memory(MEMORY_TAPS);
    expect_access(1'b1, REG_MEM_COMMAND, MEM_READ, RING_OK, "tap-store read during capture");
    select_memory(MEMORY_LOG);
    expect_access(1'b1, REG_MEM_COMMAND, MEM_READ, RING_OK, "log read during capture");
    write_register(REG_REF_DELAY, 16'(train_case[3]));
    expect_status_bit(STATUS_CAPTURE_BUSY, 1'b1, "testbench: capture still running after its requests");
    wait_until_cycle(record_start + PERIOD);
    wait_status(STATUS_RECORD_VALID, 1'b1, 10, "record complete");
    read_memory(MEMORY_SNAPSHOT, 100, 4, RING_OK, word);
    if (word === snapshot_pattern(100)) fail("capture did not overwrite snapshot word 100");

    // Requests during a training run, which samples its settings at the start
    write_register(REG_MU_SHIFT, 16'(train_case[4]));
    write_register(REG_TRAIN_CONFIG, train_case[5][15:0]);
    clear_status(STATUS_TRAIN_DONE);
    select_memory(MEMORY_LOG);
    train_send = cycle;
    access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_OK, ignored);
    note("requests during a training run");
    expect_access(1'b1, REG_MEM_COMMAND, MEM_READ, RING_BUSY, "log read during training");
    read_register(REG_UPDATES, data);
    if (data == 16'd0 || data >= 16'd128) fail($sformatf("UPDATES %0d during a training run", data));
    write_register(REG_MU_SHIFT, 16'd9);
    write_register(REG_TRAIN_CONFIG, 16'h000A);

    // Confirm that the run outlasts the settings writes. At TAPS = 3 it ends soon after the last request below, so
    // this read comes before the refused commands.
    expect_status_bit(STATUS_TRAIN_BUSY, 1'b1, "testbench: training still running after the settings were written");
    expect_access(1'b1, REG_COMMAND, COMMAND_CAPTURE, RING_BUSY, "capture during training");
    expect_access(1'b1, REG_COMMAND, COMMAND_SELECT | 16'(4 << 4), RING_BUSY, "select during training");
    expect_access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_BUSY, "training during training");
    wait_status(STATUS_TRAIN_BUSY, 1'b0, 40, "training finished");
    train_seen_done = cycle;
    expect_register(REG_UPDATES, 16'd128, "UPDATES");
    expect_register(REG_MU_SHIFT, 16'd9, "MU_SHIFT written during training");
    check_log("ring_cut", 0);
    check_tap_slot(14, set_index("ring_cut"), "training with settings changed while it ran");

    // A second run on the same record, for the memories
    select_memory(MEMORY_TAPS);
    write_register(REG_MEM_ADDR, 16'(8 * 4));
    for (int part = 0; part < 4; part++) write_register(REG_MEM_WDATA0 + 8'(part), 16'h1111);
    access(1'b1, REG_COMMAND, COMMAND_TRAIN, RING_OK, ignored);
    note("memory requests during a second training run");
    expect_access(1'b1, REG_MEM_COMMAND, MEM_READ, RING_BUSY, "tap-store read during training");
    expect_access(1'b1, REG_MEM_COMMAND, MEM_WRITE, RING_BUSY, "tap-store write during training");
    select_memory(MEMORY_SNAPSHOT);
    expect_access(1'b1, REG_MEM_COMMAND, MEM_READ, RING_BUSY, "snapshot read during training");
    expect_status_bit(STATUS_TRAIN_BUSY, 1'b1, "testbench: second training still running after its requests");
    wait_status(STATUS_TRAIN_BUSY, 1'b0, 40, "second training finished");
    check_tap_slot(4, SET_B, "tap-store slot written while idle");

    // Sticky status bits clear on a write of one
    expect_status_bit(STATUS_TRAIN_DONE, 1'b1, "TRAIN_DONE");
    write_register(REG_STATUS, 16'h0000);
    expect_status_bit(STATUS_TRAIN_DONE, 1'b1, "TRAIN_DONE after writing 0");
    write_register(REG_STATUS, 16'h0020);
    expect_status_bit(STATUS_TRAIN_DONE, 1'b0, "TRAIN_DONE after writing 1");
    check_realigned("REALIGNED");
    clear_status(STATUS_REALIGNED);
    check_realigned("REALIGNED after writing 1");

    // A tap-store read racing a set switch may be refused while the switch runs
    write_tap_set(SLOT_A, SET_A);
    load_eq("main", "a");
    select_memory(MEMORY_TAPS);
    pending_old = set_at(cycle);
    pending_new = SET_A;
    pending_bad = -1;
    pending = 1'b1;
    pending_send = cycle;
    access(1'b1, REG_COMMAND, COMMAND_SELECT | 16'(SLOT_A << 4), RING_OK, ignored);
    access(1'b1, REG_MEM_COMMAND, MEM_READ, RING_OK, ignored);
    while (pending) wait_cycles(16);
    wait_cycles(300);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    ring_trace = $test$plusargs("ring_trace");
    void'($value$plusargs("cases=%s", CASES));
    void'($value$plusargs("inject_x=%d", inject_x_at));
    for (int m = 0; m < HISTORY; m++) begin
      rst_pin[m] = 1'b0;
      reset_at[m] = 1'b1;
      e0_at[m] = 0;
      flushed_at[m] = 1'b0;
      valid_rank[m] = 0;
      stim_at[m] = 0;
      dstrobe[m] = 1'b0;
      dstrobe_seen[m] = 1'b0;
      parity_at[m] = 1'b0;
      ring_pin[m] = 1'b0;
      ring_reset_at[m] = 1'b1;
    end
    for (int s = 0; s < 3; s++) for (int set = 0; set < SETS; set++) eq_table_of[s][set] = -1;
    for (int slot = 0; slot < 16; slot++) slot_set[slot] = SET_UNKNOWN;
    for (int w = 0; w < 2; w++) suppress(w, 0, 0);

    $readmemh({CASES, "/constants.hex"}, constants);
    taps = int'(constants[0]);
    strobe_slot = int'(constants[1]);
    latency_spec = int'(constants[2]);
    group_delay = int'(constants[3]);
`ifdef BENCH_TAPS
    if (taps != `BENCH_TAPS) begin
      fail($sformatf("cases are written for TAPS = %0d, the design is built with TAPS = %0d", taps, `BENCH_TAPS));
      finish_run();
    end
`endif
    for (int s = 0; s < 3; s++) begin
      $readmemh($sformatf("%s/stim_%s.hex", CASES, stim_name(s)), word_load);
      for (int k = 0; k < PERIOD; k++) stim_mem[s * PERIOD + k] = word_load[k][49:0];
    end
    for (int r = 0; r < 4; r++) begin
      string names [4];
      names = '{"real", "imag", "zero", "full"};
      $readmemh($sformatf("%s/ref_%s.hex", CASES, names[r]), word_load);
      for (int k = 0; k < PERIOD; k++) ref_mem[r * PERIOD + k] = word_load[k][13:0];
    end
    load_set("unity");
    load_set("a");
    load_set("b");
    load_set("x");
    note($sformatf("test %s, clk period %0.3f ns, TAPS %0d", test_name, period_ns, taps));
    begin
      logic probe;
      probe = 1'bx;
      if (probe === 1'bx) note("simulation holds four states");
      else note("simulation holds two states");
    end
    self_test("main", "a");
    self_test("main", "b");
    self_test("full", "x");
    load_eq("main", "unity");

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "switch": test_switch();
      "capture_phase": test_capture_phase();
      "parity": test_parity();
      "corner": test_corner();
      "resources": test_resources();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(64);
    if (pending) fail("a set switch is still pending at the end");
    note($sformatf("%0d outputs compared with the model, %0d output mismatches, %0d core resets, %0d realignments",
                   outputs_judged, output_errors, core_resets, realign_events));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "testbench found errors");
    end
  endtask

  // Watchdog on simulated time
  initial begin
    real limit_us;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload", "capture_phase": limit_us = 220.0;
      "corner": limit_us = 180.0;
      "core_reset": limit_us = 150.0;
      "parity": limit_us = 120.0;
      default: limit_us = 90.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", limit_us, test_name);
    $fatal(1, "watchdog");
  end

endmodule
