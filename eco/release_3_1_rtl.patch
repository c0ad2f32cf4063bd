--- a/rtl/etu_host.v
+++ b/rtl/etu_host.v
@@ -279,7 +279,7 @@
     end
 
     // HOST REGISTERS
-    localparam [31:0] IDENTIFICATION = 32'h4554_5501;
+    localparam [31:0] IDENTIFICATION = 32'h4554_5502;  // [7:0] layout revision
     localparam [31:0] CONFIGURATION = {8'd0, 8'd16, 8'd16, 6'd0, COMPARE_QUEUE_DEPTH[1:0]};
 
     reg  [31:0] scratch;
--- a/rtl/etu_shutdown.v
+++ b/rtl/etu_shutdown.v
@@ -140,7 +140,7 @@
             WORD_MASK1:  read_value = {16'd0, mask1};
             WORD_MASK2:  read_value = {16'd0, mask2};
             WORD_MASK3:  read_value = {16'd0, mask3};
-            WORD_STATUS: read_value = {shutdown_force, 12'd0, detect_flag};
+            WORD_STATUS: read_value = {shutdown_force, 8'd0, detect_sample, detect_flag};
             WORD_CTRL:   read_value = {28'd0, irq_enable};
             default:     read_value = 32'd0;
         endcase
