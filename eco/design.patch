--- a/design.json
+++ b/design.json
@@ -51,17 +51,17 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=reset_dp +self_test=fault +sram_fault=u_raw_buffer_0,stuck,45,7,1",
-      "+test=reset_ctl +self_test=fault +sram_fault=u_raw_buffer_1,coupling,9,3,rise,12,3,1",
+      "+test=reset_dp +self_test=fault +sram_fault=u_raw_buffer_0,stuck,45,7,1 +stall=stop_reset",
+      "+test=reset_ctl +self_test=fault +sram_fault=u_raw_buffer_1,coupling,9,3,rise,12,3,1 +stall=control_reset",
       "+test=first_access +self_test=fault +sram_fault=u_cancel_buffer_0,alias,130,2",
-      "+test=backpressure +self_test=fault +sram_fault=u_cancel_buffer_1,coupling,9,30,fall,250,0,invert",
+      "+test=backpressure +self_test=fault +sram_fault=u_cancel_buffer_1,coupling,9,30,fall,250,0,invert +stall=holds",
       "+test=commit +self_test=refused +sram_fault=u_raw_buffer,stuck,128,16,1",
       "+test=commit_wrap +self_test=fault +sram_fault=g_tap[0],stuck,63,63,0",
-      "+test=start_pos +self_test=pass",
+      "+test=start_pos +self_test=pass +stall=paced",
       "+test=frame_wrap +self_test=fault +sram_fault=g_tap[1],coupling,40,12,rise,41,12,1",
       "+test=reset_armed +self_test=resets +sram_fault=g_tap,stuck,5,40,1",
       "+test=reset_tap +self_test=fault +sram_fault=g_tap[2],alias,0,33",
-      "+test=axi_meet +self_test=scan"
+      "+test=axi_meet +self_test=scan +stall=clear"
     ]
   },
   "spec": "doc/specification.rst",
