--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -93,6 +93,7 @@
   access_state state;
   logic request_synced;
   logic indication_ack_synced;
+  logic indication_owed;
   logic armed;
   logic request_lost;
   logic accept;
@@ -172,20 +173,35 @@
     .data_out(indication_ack_synced)
   );
 
-  // Hold the reset indication until the ring node has seen it
+  // A core reset owes the ring node an indication until the node has acknowledged one raised after the reset
   always_ff @(posedge clk) begin
     if (reset) begin
-      reset_indication <= 1'b1;
-    end else if (indication_ack_synced) begin
+      indication_owed <= 1'b1;
+    end else if (reset_indication & indication_ack_synced) begin
+      indication_owed <= 1'b0;
+    end
+  end
+
+  // Four-phase reset indication: raise it only while the acknowledge is low, and lower it on the acknowledge once out
+  // of reset. A reset that comes while the acknowledge of an earlier indication is still high raises it only once that
+  // acknowledge has fallen, so that an old acknowledge never answers a new indication.
+  always_ff @(posedge clk) begin
+    if (reset | indication_owed) begin
+      if (~indication_ack_synced) begin
+        reset_indication <= 1'b1;
+      end else if (~reset) begin
+        reset_indication <= 1'b0;
+      end
+    end else begin
       reset_indication <= 1'b0;
     end
   end
 
-  // Arm once the request is seen low after the indication falls
+  // Arm once the request is seen low after the indication has been acknowledged
   always_ff @(posedge clk) begin
     if (reset) begin
       armed <= 1'b0;
-    end else if (~reset_indication & ~request_synced) begin
+    end else if (~indication_owed & ~request_synced) begin
       armed <= 1'b1;
     end
   end
--- a/tb/coypu_rcb_tb.sv
+++ b/tb/coypu_rcb_tb.sv
@@ -1774,6 +1774,111 @@
     end
   endtask
 
+  // Two core resets of eight and three clk edges, the second started clock by clock over the round trip of the first
+  // one's reset indication and acknowledge, with a write of MU_SHIFT whose header the node takes at the k-th ring_clk
+  // rising edge after the first falling edge that follows the end of the first reset, k from 0 to 5. The first reset
+  // starts at a varied clk edge after a ring_clk falling edge. Every write must be answered. One answered RESET must
+  // have no effect; one answered OK must have been performed, before the second reset if the node took its header
+  // before that reset began, and after the second reset only if the node took its header after that reset ended.
+  task automatic test_reset_pair();
+    bit answered;
+    logic [1:0] status;
+    logic [15:0] data;
+    logic [15:0] value;
+    int combination;
+    int lead;
+    int answered_reset;
+    int answered_ok;
+    int performed_before;
+    real header_time;
+    real first_enter;
+    real first_leave;
+    real second_enter;
+    real second_leave;
+    real worst_reset;
+    real lag;
+    load_eq("main", "a");
+    start_up();
+    hold_strobes();
+    combination = 0;
+    answered_reset = 0;
+    answered_ok = 0;
+    performed_before = 0;
+    worst_reset = -1000.0;
+    for (int k = 0; k <= 5; k++) begin
+      for (int second = 0; second <= 60; second++) begin
+        combination++;
+        value = 16'(1 + combination % 15);
+        lead = (combination * 7) % 16;
+        @(negedge ring_clk);
+        wait_cycles(1 + lead);
+        fork
+          begin
+            rst_n = 1'b0;
+            wait_cycles(8);
+            rst_n = 1'b1;
+            wait_cycles(second);
+            rst_n = 1'b0;
+            wait_cycles(3);
+            rst_n = 1'b1;
+          end
+          begin
+            @(posedge rst_n);
+            repeat (k + 1) @(negedge ring_clk);
+            ring_access(1'b1, REG_MU_SHIFT, value, 1'b1, answered, status, data);
+          end
+          begin
+            wait (core_in_reset);
+            wait (!core_in_reset);
+            first_enter = core_enter_time;
+            first_leave = core_leave_time;
+          end
+        join
+        while (core_in_reset) wait_cycles(1);
+        header_time = request_time;
+        second_enter = core_enter_time;
+        second_leave = core_leave_time;
+        if (!answered) begin
+          fail($sformatf("reset pair %0d (second reset %0d cycles after the first, header %0d): write of MU_SHIFT lost",
+                         combination, second, k));
+          continue;
+        end
+        if (status == RING_RESET) begin
+          answered_reset++;
+          lag = header_time - (second_enter <= response_time ? second_leave : first_leave);
+          if (lag > worst_reset) worst_reset = lag;
+          if (lag >= RESET_WINDOW)
+            fail($sformatf("reset pair %0d: write answered RESET with its header %0.3f ns after the core left its last reset",
+                           combination, lag));
+        end else if (status == RING_OK) begin
+          answered_ok++;
+        end else begin
+          fail($sformatf("reset pair %0d: write of MU_SHIFT answered %s", combination, status_name(status)));
+        end
+        read_register(REG_MU_SHIFT, data);
+        if (status == RING_RESET && data !== 16'd0)
+          fail($sformatf("reset pair %0d (second reset %0d cycles after the first, header %0d): write of %0d answered RESET, MU_SHIFT reads %0d",
+                         combination, second, k, value, data));
+        if (status == RING_OK && data === value && header_time < second_leave)
+          fail($sformatf("reset pair %0d (second reset %0d cycles after the first, header %0d): write of %0d answered OK was performed after a reset that began %0.3f ns after its header",
+                         combination, second, k, value, second_enter - header_time));
+        if (status == RING_OK && data === 16'd0) begin
+          performed_before++;
+          if (header_time >= second_enter)
+            fail($sformatf("reset pair %0d (second reset %0d cycles after the first, header %0d): write answered OK, header during or after the second reset, MU_SHIFT reads 0",
+                           combination, second, k));
+        end
+        if (status == RING_OK && data !== value && data !== 16'd0)
+          fail($sformatf("reset pair %0d: MU_SHIFT reads %0d after a write of %0d", combination, data, value));
+      end
+    end
+    resume_strobes();
+    note($sformatf("%0d reset pairs: %0d writes answered RESET, %0d OK, %0d of them performed before the second reset",
+                   combination, answered_reset, answered_ok, performed_before));
+    if (answered_reset > 0)
+      note($sformatf("latest header answered RESET: %0.3f ns after the core left its last reset", worst_reset));
+  endtask
+
   // Ring reset alone, in mid-traffic
   task automatic test_ring_reset();
     bit answered;
@@ -2816,6 +2921,7 @@
       "overrange": test_overrange();
       "overrange_reset": test_overrange_reset();
       "overrange_meeting": test_overrange_meeting();
+      "reset_pair": test_reset_pair();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
@@ -2847,6 +2953,7 @@
       "workload", "capture_phase", "overrange", "overrange_meeting": limit_us = 220.0;
       "corner": limit_us = 180.0;
       "core_reset": limit_us = 150.0;
+      "reset_pair": limit_us = 200.0;
       "parity": limit_us = 120.0;
       default: limit_us = 90.0;
     endcase
--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=resources",
       "+test=overrange",
       "+test=overrange_reset",
-      "+test=overrange_meeting"
+      "+test=overrange_meeting",
+      "+test=reset_pair"
     ],
     "timescale": "1ns/1ps"
   },
