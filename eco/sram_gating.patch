--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -12,9 +12,22 @@
   logic [63:0] macro_data;
   logic        read_pending;
   logic        read_clock;
+  logic        macro_enable;
+  logic        macro_clock;
+
+  // Clock the macro only in an enabled cycle
+  // The test enable is tied low and scan_en closes the gate, so that a scan shift leaves the memory untouched.
+  assign macro_enable = enable & ~scan_en;
+
+  clock_gate u_macro_gate (
+    .clk        (clk),
+    .enable     (macro_enable),
+    .test_enable(1'b0),
+    .gated_clk  (macro_clock)
+  );
 
   fakeram7_128x64 u_ram (
-    .clk    (clk),
+    .clk    (macro_clock),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -12,9 +12,22 @@
   logic [31:0] macro_data;
   logic        read_pending;
   logic        read_clock;
+  logic        macro_enable;
+  logic        macro_clock;
+
+  // Clock the macro only in an enabled cycle
+  // The test enable is tied low and scan_en closes the gate, so that a scan shift leaves the memory untouched.
+  assign macro_enable = enable & ~scan_en;
+
+  clock_gate u_macro_gate (
+    .clk        (clk),
+    .enable     (macro_enable),
+    .test_enable(1'b0),
+    .gated_clk  (macro_clock)
+  );
 
   fakeram7_256x32 u_ram (
-    .clk    (clk),
+    .clk    (macro_clock),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -12,9 +12,22 @@
   logic [63:0] macro_data;
   logic        read_pending;
   logic        read_clock;
+  logic        macro_enable;
+  logic        macro_clock;
+
+  // Clock the macro only in an enabled cycle
+  // The test enable is tied low and scan_en closes the gate, so that a scan shift leaves the memory untouched.
+  assign macro_enable = enable & ~scan_en;
+
+  clock_gate u_macro_gate (
+    .clk        (clk),
+    .enable     (macro_enable),
+    .test_enable(1'b0),
+    .gated_clk  (macro_clock)
+  );
 
   fakeram_256x64 u_ram (
-    .clk    (clk),
+    .clk    (macro_clock),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
