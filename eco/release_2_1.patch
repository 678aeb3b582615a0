--- a/rtl/dubhe_regif.sv
+++ b/rtl/dubhe_regif.sv
@@ -347,7 +347,7 @@
       reg_j0_thresh    <= 16'd2048;
       reg_clip         <= 16'd4096;
       reg_pivot_floor  <= 16'd16;
-      reg_kernel_sig   <= 12'd0;
+      reg_kernel_sig   <= 12'd198;
       reg_frame_len    <= 8'd64;
       reg_p2_count     <= 4'd1;
       reg_closing      <= 1'b0;
