// SRAM enabled-cycle counters

module enabled_cycles_counter (
  input logic clk,
  input logic core_reset,
  input logic enable,
  input logic scan_en,
  input logic ram_clk
);

  // Whole run, from time zero
  longint cycles = 0;
  longint enabled = 0;
  longint scan_cycles = 0;
  longint enabled_in_scan = 0;
  longint ram_edges = 0;

  // From the first edge after the core leaves reset
  longint run_cycles = 0;
  longint run_enabled = 0;
  longint run_ram_edges = 0;
  bit reset_seen = 1'b0;
  bit core_running = 1'b0;

  // Sample enable, scan_en and the reset before the edge, as the macro and the registers do. The reset register
  // starts low in a two-state run, so the window opens only once it has been high.
  always @(posedge clk) begin
    if (core_reset) reset_seen = 1'b1;
    else if (reset_seen) core_running = 1'b1;
    cycles++;
    if (enable) enabled++;
    if (scan_en) scan_cycles++;
    if (enable && scan_en) enabled_in_scan++;
    if (core_running) begin
      run_cycles++;
      if (enable) run_enabled++;
    end
  end

  // Count the edges that reach the macro's own clock pin. Where ram_clk is clk itself, this block may run before
  // or after the one above on the same edge, so it reads the reset flag itself and not only core_running.
  always @(posedge ram_clk) begin
    ram_edges++;
    if (core_running || (reset_seen && !core_reset)) run_ram_edges++;
  end

  final begin
    $display("SRAM COUNT %m cycles %0d enabled %0d scan_cycles %0d enabled_in_scan %0d ram_edges %0d",
             cycles, enabled, scan_cycles, enabled_in_scan, ram_edges);
    $display("SRAM COUNT AFTER RESET %m cycles %0d enabled %0d ram_edges %0d end_ns %0.3f",
             run_cycles, run_enabled, run_ram_edges, $realtime);
  end

endmodule

// Counters in each wrapper, with the core reset register of the top found by its module name
bind sram_256x64 enabled_cycles_counter u_enabled_cycles (
  .clk       (clk),
  .core_reset(coypu_rcb.reset),
  .enable    (enable),
  .scan_en   (scan_en),
  .ram_clk   (u_ram.clk)
);

bind sram_128x64 enabled_cycles_counter u_enabled_cycles (
  .clk       (clk),
  .core_reset(coypu_rcb.reset),
  .enable    (enable),
  .scan_en   (scan_en),
  .ram_clk   (u_ram.clk)
);

bind sram_256x32 enabled_cycles_counter u_enabled_cycles (
  .clk       (clk),
  .core_reset(coypu_rcb.reset),
  .enable    (enable),
  .scan_en   (scan_en),
  .ram_clk   (u_ram.clk)
);
