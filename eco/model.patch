diff -ru a/model/nm_model_pkg.sv b/model/nm_model_pkg.sv
--- a/model/nm_model_pkg.sv
+++ b/model/nm_model_pkg.sv
@@ -381,8 +381,7 @@
         return;
       end
 
-      if (missed_count[lane] < 255)
-        missed_count[lane]++;
+      missed_count[lane] = (missed_count[lane] + 1) % 256;
       if (!missed[lane]) begin
         missed[lane] = 1;
         miss_stamp[lane] = ac;
@@ -437,8 +436,8 @@
 
       engine_state = ENGINE_FINISH;
       finish_count = 0;
-      if (framing_wrong && framing_count < 255)
-        framing_count++;
+      if (framing_wrong)
+        framing_count = (framing_count + 1) % 256;
       if (stt == 0)
         new_gain = 0;
       else
@@ -534,8 +533,8 @@
       for (int l = 0; l < lanes; l++) begin
         if (!due[l])
           continue;
-        if (state_before[l] == LANE_CLAIMED && skipped_count[l] < 255)
-          skipped_count[l]++;
+        if (state_before[l] == LANE_CLAIMED)
+          skipped_count[l] = (skipped_count[l] + 1) % 256;
         if (state_before[l] == LANE_IDLE)
           open_window(l);
       end
