diff -ru a/rtl/capture_buffer.sv b/rtl/capture_buffer.sv
--- a/rtl/capture_buffer.sv
+++ b/rtl/capture_buffer.sv
@@ -298,7 +298,7 @@
       recent <= new_miss & ~waiting;
       older <= older_next;
       for (int l = 0; l < LANES; l++) begin
-        if (new_miss[l] && miss_count[l] != 8'hff) begin
+        if (new_miss[l]) begin
           miss_count[l] <= miss_count[l] + 8'd1;
         end
       end
diff -ru a/rtl/template_lane.sv b/rtl/template_lane.sv
--- a/rtl/template_lane.sv
+++ b/rtl/template_lane.sv
@@ -159,7 +159,7 @@
   always_ff @(posedge lane_clk or negedge main_rst_n) begin
     if (!main_rst_n) begin
       skipped <= '0;
-    end else if (stall_en_lane && skip && skipped != 8'hff) begin
+    end else if (stall_en_lane && skip) begin
       skipped <= skipped + 8'd1;
     end
   end
diff -ru a/rtl/update_engine.sv b/rtl/update_engine.sv
--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -266,7 +266,7 @@
               finish_count <= 6'd1;
               ready <= 1'b0;
               rmd_req <= 1'b0;
-              if ((framing_error || !rmd_last) && framing != 8'hff) begin
+              if (framing_error || !rmd_last) begin
                 framing <= framing + 8'd1;
               end
             end
