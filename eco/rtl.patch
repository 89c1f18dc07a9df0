--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -59,6 +59,8 @@
     input  logic        commit_done,
     input  logic        boundary_missed,
     input  logic [1:0]  bank_in_use,
+    input  logic        stall_capture,
+    output logic        stall_hold,
 
     // Tap window
     output logic        tap_req,
@@ -421,6 +423,7 @@
     logic        commit_done_q;
     logic        boundary_missed_q;
     logic        reset_seen_q;
+    logic        input_stalled_q;
 
     logic                   test_busy_q;
     logic                   test_done_q;
@@ -452,8 +455,8 @@
         case (ar_addr_q)
             ADDR_ID:          read_value = ID_VALUE;
             ADDR_CTRL:        read_value = '0;
-            ADDR_STATUS:      read_value = {26'd0, dp_in_reset, reset_seen_q, boundary_missed_q,
-                                                  commit_done_q, armed_q, running_q};
+            ADDR_STATUS:      read_value = {25'd0, input_stalled_q, dp_in_reset, reset_seen_q,
+                                            boundary_missed_q, commit_done_q, armed_q, running_q};
             ADDR_POSITION:    read_value = {16'd0, position_q};
             ADDR_START_POS:   read_value = {16'd0, start_pos_q, 1'b0};
             ADDR_COMMIT:      read_value = {armed_q, 27'd0, commit_slot_q};
@@ -709,6 +712,23 @@
     assign commit_armed = armed_q;
     assign commit_slot  = commit_slot_q;
 
+    // Input stall flag
+    // It resets asynchronously, unlike the other sticky bits, because a spare
+    // flop carries it and the spare cells hold no tie-high cell. The capture
+    // on the clk side holds its event until this flag is set, and drops it
+    // while the control reset is asserted.
+    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
+        if (!ctl_rst_n) begin
+            input_stalled_q <= 1'b0;
+        end else if (stall_capture) begin
+            input_stalled_q <= 1'b1;
+        end else if (write_status & w_data_q[6]) begin
+            input_stalled_q <= 1'b0;
+        end
+    end
+
+    assign stall_hold = ctl_rst_n & ~input_stalled_q;
+
     // ========================================================================
     // Self-test results
     // ========================================================================
--- a/rtl/eqic.sv
+++ b/rtl/eqic.sv
@@ -121,6 +121,8 @@
     logic [31:0] tap_rdata;
     logic        running_q;
     logic        stopping_q;
+    logic        stall_capture;
+    logic        stall_hold;
     logic [15:0] position_q;
     logic [15:0] port_position_q;
 
@@ -188,6 +190,8 @@
         .commit_done      (commit_done),
         .boundary_missed  (boundary_missed),
         .bank_in_use      (bank_in_use),
+        .stall_capture    (stall_capture),
+        .stall_hold       (stall_hold),
         .tap_req          (tap_req),
         .tap_write        (tap_write),
         .tap_addr         (tap_addr),
@@ -356,7 +360,9 @@
         .raw_room     (raw_room),
         .pair_valid   (pair_valid),
         .pair_data    (pair_data),
-        .pair_take    (pair_take)
+        .pair_take    (pair_take),
+        .stall_hold   (stall_hold),
+        .stall_capture(stall_capture)
     );
 
     assign raw_room = raw_count_0 < 9'd255 && raw_count_1 < 9'd255;
--- a/rtl/sample_port.sv
+++ b/rtl/sample_port.sv
@@ -16,7 +16,9 @@
     input  logic         raw_room,
     output logic         pair_valid,
     output logic [127:0] pair_data,
-    input  logic         pair_take
+    input  logic         pair_take,
+    input  logic         stall_hold,
+    output logic         stall_capture
 );
 
     logic [63:0] skid_head_q;
@@ -93,6 +95,21 @@
     assign pair_valid = pair_count_q == 2'd2;
     assign pair_data = {pair_older_q, pair_newer_q};
 
+    // Input stall capture
+    // A beat refused while the port accepts is held until the control side
+    // has set its flag, so an event at either phase of ctl_clk is seen. The
+    // register has no reset: the control side drops the hold during its reset.
+    logic stall_event;
+    logic stall_capture_q;
+
+    assign stall_event = s_samp_valid & running & ~flush & (skid_count_q == 2'd2);
+
+    always_ff @(posedge clk) begin
+        stall_capture_q <= stall_event | (stall_capture_q & stall_hold);
+    end
+
+    assign stall_capture = stall_capture_q;
+
     // Protocol checks
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pair_take && !pair_valid))
         else $error("sample_port: pair taken before it is complete");
