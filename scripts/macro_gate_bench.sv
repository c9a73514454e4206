// Macro clock gate bench

`timescale 1ns / 1ps

module macro_gate_bench;

  localparam real HALF_PERIOD = 0.5;
  localparam real DRIVE_DELAY = 0.1;
  localparam int SHIFT_CYCLES = 600;

  // Request bus shared by every wrapper
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic enable = 1'b0;
  logic write_enable = 1'b0;
  logic [7:0] address = '0;
  logic [63:0] write_data = '0;
  logic reference_valid = 1'b1;

  // Run state
  string case_name = "";
  int seed = 1;
  int cycle = 0;
  int errors = 0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  logic [7:0] hot_address = '0;
  logic [7:0] last_address = '0;

  always #(HALF_PERIOD) clk = ~clk;

  // One gated wrapper beside its ungated reference, for each memory type
  macro_gate_pair #(.KIND(0), .NAME("sram_256x64")) u_pair_256x64 (
    .clk            (clk),
    .scan_en        (scan_en),
    .enable         (enable),
    .write_enable   (write_enable),
    .address        (address),
    .write_data     (write_data),
    .reference_valid(reference_valid)
  );

  macro_gate_pair #(.KIND(1), .NAME("sram_128x64")) u_pair_128x64 (
    .clk            (clk),
    .scan_en        (scan_en),
    .enable         (enable),
    .write_enable   (write_enable),
    .address        (address),
    .write_data     (write_data),
    .reference_valid(reference_valid)
  );

  macro_gate_pair #(.KIND(2), .NAME("sram_256x32")) u_pair_256x32 (
    .clk            (clk),
    .scan_en        (scan_en),
    .enable         (enable),
    .write_enable   (write_enable),
    .address        (address),
    .write_data     (write_data),
    .reference_valid(reference_valid)
  );

  // Draw the next random word
  function automatic logic [63:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] word;
    word = random_word();
    return int'(word[31:0] % limit);
  endfunction

  // Pick an address near recent ones, so that requests often meet on one word
  function automatic logic [7:0] pick_address();
    int choice;
    choice = random_below(8);
    if (choice < 3) begin
      pick_address = random_word();
    end else if (choice < 6) begin
      pick_address = hot_address + 8'(random_below(4));
    end else if (choice == 6) begin
      pick_address = last_address;
    end else begin
      pick_address = last_address ^ 8'd1;
    end
    if (random_below(64) == 0) hot_address = random_word();
    last_address = pick_address;
  endfunction

  // Present one request for the next edge
  task automatic drive(input logic request, input logic write, input logic [7:0] where, input logic [63:0] data,
                       input logic shift);
    enable = request;
    write_enable = write;
    address = where;
    write_data = data;
    scan_en = shift;

    // The reference is clocked in shift, so its words are no longer expected to match
    if (shift) reference_valid = 1'b0;

    @(posedge clk);
    #(DRIVE_DELAY);
    cycle++;
  endtask

  task automatic write_word(input logic [7:0] where, input logic [63:0] data);
    drive(1'b1, 1'b1, where, data, 1'b0);
  endtask

  task automatic read_word(input logic [7:0] where);
    drive(1'b1, 1'b0, where, random_word(), 1'b0);
  endtask

  // Hold the request enable low while the other request bits keep changing
  task automatic idle(input int cycles);
    logic [63:0] word;
    repeat (cycles) begin
      word = random_word();
      drive(1'b0, word[0], word[15:8], random_word(), 1'b0);
    end
  endtask

  // Pick the address before the data, so that every simulator draws the same sequence
  task automatic write_random();
    logic [7:0] where;
    where = pick_address();
    write_word(where, random_word());
  endtask

  task automatic random_request();
    logic [63:0] word;
    word = random_word();
    if (word[0]) begin
      write_random();
    end else begin
      read_word(pick_address());
    end
  endtask

  // Shift cycle with random request registers
  task automatic shift_cycle();
    logic [63:0] word;
    word = random_word();
    drive(word[0], word[1], word[15:8], random_word(), 1'b1);
  endtask

  // Write every word
  task automatic fill();
    for (int where = 0; where < 256; where++) begin
      write_word(8'(where), random_word());
    end
  endtask

  task automatic read_all();
    for (int where = 0; where < 256; where++) begin
      read_word(8'(where));
    end
  endtask

  // Cases
  task automatic first_read_after_reset();
    int lengths [7] = '{1, 2, 3, 4, 7, 16, 40};
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] third;

    $display("running first_read_after_reset");

    // Hold the request enable low from power-up, as the units clear it in reset
    idle(16);

    // Read on the first edge after the reset, before any write
    read_word(8'd3);
    read_word(8'd200);
    idle(2);

    // Write words, hold the enable low, then read them from the first edge on
    for (int round = 0; round < 3; round++) begin
      foreach (lengths[index]) begin
        first = random_word();
        second = first + 8'd1;
        third = random_word();
        write_word(first, random_word());
        write_word(second, random_word());
        if (round == 1) read_word(third);
        idle(lengths[index]);
        read_word(first);
        read_word(second);
        idle(lengths[index]);
        write_word(third, random_word());
        read_word(third);
        idle(lengths[index]);
        read_word(first);
        idle(1);
      end
    end
    idle(4);
  endtask

  task automatic write_read_neighbours();
    logic [7:0] first;
    logic [7:0] second;
    int pattern;

    $display("running write_read_neighbours");

    fill();
    for (int round = 0; round < 600; round++) begin
      first = pick_address();
      case (random_below(4))
        0: second = first;
        1: second = first ^ 8'd1;
        2: second = first + 8'd1;
        default: second = random_word();
      endcase
      idle(random_below(3));
      pattern = random_below(7);
      case (pattern)
        0: begin
          write_word(first, random_word());
          read_word(second);
        end
        1: begin
          read_word(first);
          write_word(second, random_word());
        end
        2: begin
          write_word(first, random_word());
          write_word(second, random_word());
          read_word(first);
        end
        3: begin
          read_word(first);
          read_word(second);
        end
        4: begin
          write_word(first, random_word());
          read_word(first);
          write_word(second, random_word());
          read_word(second);
        end
        5: begin
          read_word(first);
          write_word(first, random_word());
          read_word(second);
        end
        default: begin
          write_word(first, random_word());
          read_word(second);
          read_word(first);
        end
      endcase
    end
    idle(4);
  endtask

  task automatic firmware_training_neighbours();
    $display("running firmware_training_neighbours");
    fill();
    for (int request = 0; request < 8000; request++) begin
      idle(random_below(4));
      random_request();
    end
    idle(4);
  endtask

  task automatic read_register_gate();
    logic [7:0] first;
    logic [7:0] second;

    $display("running read_register_gate");

    fill();
    for (int round = 0; round < 400; round++) begin
      first = pick_address();
      second = pick_address();
      case (random_below(5))
        0: begin
          repeat (2 + random_below(12)) read_word(pick_address());
        end
        1: begin
          read_word(first);
          write_word(first, random_word());
          read_word(first);
        end
        2: begin
          read_word(first);
          write_word(second, random_word());
          read_word(second);
        end
        3: begin
          read_word(first);
          idle(1 + random_below(6));
          read_word(second);
        end
        default: begin
          read_word(first);
          repeat (1 + random_below(5)) write_random();
          read_word(first);
        end
      endcase
      idle(random_below(3));
    end
    idle(4);
  endtask

  task automatic scan_shift_return();
    logic [63:0] word;
    logic [7:0] where;

    $display("running scan_shift_return");

    // Fill, read a few words, then shift with random request registers
    fill();
    repeat (16) read_word(pick_address());
    idle(2);
    repeat (SHIFT_CYCLES) shift_cycle();

    // Leave shift with the enable held low, as the core reset after a scan test does
    idle(4);
    check_memories("after shift");
    read_all();
    idle(2);
    report_lost("after shift");

    // Capture cycles between stretches of shift
    for (int capture = 0; capture < 40; capture++) begin
      repeat (2 + random_below(12)) shift_cycle();
      word = random_word();
      where = pick_address();
      drive(1'b1, word[0], where, random_word(), 1'b0);
    end
    repeat (8) shift_cycle();
    idle(4);
    read_all();
    idle(4);
  endtask

  task automatic core_reset_mid_traffic();
    int length;

    $display("running core_reset_mid_traffic");

    fill();
    for (int reset = 0; reset < 80; reset++) begin
      repeat (8 + random_below(100)) begin
        if (random_below(4) == 0) idle(1 + random_below(3));
        random_request();
      end

      // Drop the enable on the edge of a core reset, then access on the first edge after it
      case (reset % 4)
        0: length = 1;
        1: length = 2;
        2: length = 3;
        default: length = 4 + random_below(40);
      endcase
      idle(length);
      random_request();
      read_word(last_address);
    end
    idle(4);
  endtask

  // Compare the stored words of each pair with what was written
  task automatic check_memories(input string label);
    int wrong;
    u_pair_256x64.check_memory(label, wrong);
    errors += wrong;
    u_pair_128x64.check_memory(label, wrong);
    errors += wrong;
    u_pair_256x32.check_memory(label, wrong);
    errors += wrong;
  endtask

  task automatic report_lost(input string label);
    u_pair_256x64.report_lost(label);
    u_pair_128x64.report_lost(label);
    u_pair_256x32.report_lost(label);
  endtask

  // Run the named case and give the verdict
  initial begin
    int wrong;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no case given, use +case=NAME");
      $fatal(1);
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h0000_0001_0000_01b3);
    hot_address = random_word();
    $display("case %s, seed %0d", case_name, seed);

    if (case_name == "first_read_after_reset") begin
      first_read_after_reset();
    end else if (case_name == "write_read_neighbours") begin
      write_read_neighbours();
    end else if (case_name == "firmware_training_neighbours") begin
      firmware_training_neighbours();
    end else if (case_name == "read_register_gate") begin
      read_register_gate();
    end else if (case_name == "scan_shift_return") begin
      scan_shift_return();
    end else if (case_name == "core_reset_mid_traffic") begin
      core_reset_mid_traffic();
    end else begin
      $display("ERROR unknown case %s", case_name);
      $display("CASE %s FAIL", case_name);
      $fatal(1);
    end

    // Check the stored words and each pair's counts
    check_memories("at the end");
    u_pair_256x64.report(case_name, wrong);
    errors += wrong;
    u_pair_128x64.report(case_name, wrong);
    errors += wrong;
    u_pair_256x32.report(case_name, wrong);
    errors += wrong;

    if (errors == 0) begin
      $display("CASE %s PASS after %0d cycles", case_name, cycle);
    end else begin
      $display("CASE %s FAIL with %0d errors after %0d cycles", case_name, errors, cycle);
    end
    $finish;
  end

endmodule

// Gated wrapper and ungated reference on one request bus
module macro_gate_pair #(
  parameter int KIND = 0,
  parameter NAME = "sram_256x64"
) (
  input logic       clk,
  input logic       scan_en,
  input logic       enable,
  input logic       write_enable,
  input logic [7:0] address,
  input logic [63:0] write_data,
  input logic       reference_valid
);

  localparam int ADDRESS_BITS = (KIND == 1) ? 7 : 8;
  localparam int DATA_BITS = (KIND == 2) ? 32 : 64;
  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam int REPORT_LIMIT = 5;

  logic [ADDRESS_BITS-1:0] word_address;
  logic [DATA_BITS-1:0] word_data;
  logic [DATA_BITS-1:0] gated_read_data;
  logic [DATA_BITS-1:0] reference_read_data;
  logic gated_macro_clock;

  assign word_address = address[ADDRESS_BITS-1:0];
  assign word_data = write_data[DATA_BITS-1:0];

  // Wrappers
  if (KIND == 0) begin : wrapper
    sram_256x64 gated (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (enable),
      .write_enable(write_enable),
      .address     (word_address),
      .write_data  (word_data),
      .read_data   (gated_read_data)
    );

    reference_sram_256x64 reference (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (enable),
      .write_enable(write_enable),
      .address     (word_address),
      .write_data  (word_data),
      .read_data   (reference_read_data)
    );
  end else if (KIND == 1) begin : wrapper
    sram_128x64 gated (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (enable),
      .write_enable(write_enable),
      .address     (word_address),
      .write_data  (word_data),
      .read_data   (gated_read_data)
    );

    reference_sram_128x64 reference (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (enable),
      .write_enable(write_enable),
      .address     (word_address),
      .write_data  (word_data),
      .read_data   (reference_read_data)
    );
  end else begin : wrapper
    sram_256x32 gated (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (enable),
      .write_enable(write_enable),
      .address     (word_address),
      .write_data  (word_data),
      .read_data   (gated_read_data)
    );

    reference_sram_256x32 reference (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (enable),
      .write_enable(write_enable),
      .address     (word_address),
      .write_data  (word_data),
      .read_data   (reference_read_data)
    );
  end

  // The clock pin of the gated macro
  assign gated_macro_clock = wrapper.gated.u_ram.clk;

  // Expected state of the gated wrapper, from the specification
  logic [DATA_BITS-1:0] expected_memory [WORDS];
  logic written [WORDS];
  logic [DATA_BITS-1:0] expected_macro_data = '0;
  logic expected_macro_known = 1'b0;
  logic [DATA_BITS-1:0] expected_read_data = '0;
  logic expected_read_known = 1'b0;
  logic expected_pending = 1'b0;
  logic expected_edge = 1'b0;
  logic sampled_scan_en = 1'b0;

  // Counts
  int accesses = 0;
  int macro_edges = 0;
  int edges_seen = 0;
  int edge_errors = 0;
  int shift_cycles = 0;
  int shift_requests = 0;
  int shift_writes = 0;
  int shift_edges = 0;
  int read_compares = 0;
  int read_mismatches = 0;
  int model_compares = 0;
  int model_mismatches = 0;
  int memory_errors = 0;
  int memory_checks = 0;
  int cycles = 0;

  initial begin
    for (int index = 0; index < WORDS; index++) begin
      written[index] = 1'b0;
    end
  end

  // Sample the request bus at the edge, as the wrappers do
  always @(posedge clk) begin
    cycles++;
    sampled_scan_en = scan_en;
    expected_edge = enable & ~scan_en;

    // Load the read register after a read, and on every shift edge through its test enable
    if (expected_pending | scan_en) begin
      expected_read_data = expected_macro_data;
      expected_read_known = expected_macro_known;
    end
    expected_pending = enable & ~write_enable;

    // Perform the access only with scan_en low
    if (enable & ~scan_en) begin
      accesses++;
      if (write_enable) begin
        expected_memory[word_address] = word_data;
        written[word_address] = 1'b1;
      end else begin
        expected_macro_data = expected_memory[word_address];
        expected_macro_known = written[word_address];
      end
    end

    if (scan_en) begin
      shift_cycles++;
      if (enable) shift_requests++;
      if (enable & write_enable) shift_writes++;
    end
  end

  always @(posedge gated_macro_clock) begin
    macro_edges++;
  end

  // Check each cycle once the edge has settled
  always @(negedge clk) begin
    int edges;

    // Count the macro edges of this cycle
    edges = macro_edges - edges_seen;
    edges_seen = macro_edges;
    if (sampled_scan_en) shift_edges += edges;
    if (edges != int'(expected_edge)) begin
      edge_errors++;
      if (edge_errors <= REPORT_LIMIT) begin
        $display("ERROR %s cycle %0d: %0d macro edges, expected %0d from enable and scan_en at the edge", NAME,
                 cycles, edges, int'(expected_edge));
      end
    end

    // Compare read_data with the reference
    if (reference_valid) begin
      read_compares++;
      if (gated_read_data !== reference_read_data) begin
        read_mismatches++;
        if (read_mismatches <= REPORT_LIMIT) begin
          $display("ERROR %s cycle %0d: read_data %h, reference %h", NAME, cycles, gated_read_data,
                   reference_read_data);
        end
      end
    end

    // Compare read_data with the expected word
    if (expected_read_known) begin
      model_compares++;
      if (gated_read_data !== expected_read_data) begin
        model_mismatches++;
        if (model_mismatches <= REPORT_LIMIT) begin
          $display("ERROR %s cycle %0d: read_data %h, expected %h", NAME, cycles, gated_read_data,
                   expected_read_data);
        end
      end
    end
  end

  // Check every written word in the macros
  task automatic check_memory(input string label, output int wrong);
    int reference_wrong;
    wrong = 0;
    reference_wrong = 0;
    for (int index = 0; index < WORDS; index++) begin
      if (written[index]) begin
        memory_checks++;
        if (wrapper.gated.u_ram.memory[index] !== expected_memory[index]) begin
          wrong++;
          if (wrong <= REPORT_LIMIT) begin
            $display("ERROR %s %s: word %0d holds %h, expected %h", NAME, label, index,
                     wrapper.gated.u_ram.memory[index], expected_memory[index]);
          end
        end
        if (wrapper.reference.u_ram.memory[index] !== expected_memory[index]) reference_wrong++;
      end
    end

    // Hold the reference to the same words until a shift has clocked it
    if (reference_valid && reference_wrong != 0) begin
      $display("ERROR %s %s: the reference holds %0d words other than written", NAME, label, reference_wrong);
      wrong += reference_wrong;
    end
    memory_errors += wrong;
  endtask

  // Tell how many words the reference lost
  task automatic report_lost(input string label);
    int lost;
    lost = 0;
    for (int index = 0; index < WORDS; index++) begin
      if (written[index] && wrapper.reference.u_ram.memory[index] !== expected_memory[index]) lost++;
    end
    $write("INFO %s %s: reference lost %0d of %0d words, ", NAME, label, lost, WORDS);
    $display("in %0d shift cycles with %0d writes requested, gated macro edges in shift %0d", shift_cycles,
             shift_writes, shift_edges);
  endtask

  // Report the counts, and fail a case that checked nothing
  task automatic report(input string case_name, output int errors);
    errors = edge_errors + read_mismatches + model_mismatches + memory_errors;
    $write("RESULT %s accesses %0d macro_edges %0d shift_cycles %0d shift_edges %0d ", NAME, accesses, macro_edges,
           shift_cycles, shift_edges);
    $write("read_compares %0d model_compares %0d memory_checks %0d ", read_compares, model_compares, memory_checks);
    $display("edge_errors %0d read_mismatches %0d model_mismatches %0d memory_errors %0d", edge_errors, read_mismatches,
             model_mismatches, memory_errors);
    if (accesses == 0 || model_compares == 0 || read_compares == 0 || memory_checks == 0) begin
      $display("ERROR %s: the case checked nothing (accesses %0d, model compares %0d, reference compares %0d)", NAME,
               accesses, model_compares, read_compares);
      errors++;
    end
    if (case_name == "scan_shift_return" && (shift_cycles == 0 || shift_requests == 0)) begin
      $display("ERROR %s: no request reached the wrapper in shift", NAME);
      errors++;
    end
  endtask

endmodule

// Behavioural model of the kit's integrated clock gate
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Follow the enables while the clock is low, hold them while it is high
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
