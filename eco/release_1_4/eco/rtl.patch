--- a/rtl/template_lane.sv
+++ b/rtl/template_lane.sv
@@ -38,6 +38,11 @@
   logic word_ready;
   logic read_pending;
 
+  logic hold;
+  logic engine_enable;
+  logic engine_write;
+  logic gain_load;
+
   logic sram_enable;
   logic sram_write;
   logic [8:0] sram_address;
@@ -102,11 +107,21 @@
     end
   end
 
+  // template hold
+  // Step code 7 keeps the template, gain and trained flag. step_active is
+  // constant from a claim to the release, so the engine's reads, transfers
+  // and counts go on, and its writes to this lane become no access. The hold
+  // joins the engine's terms ahead of the stall enable.
+  assign hold = step_active == 3'd7;
+  assign engine_write = engine_access & bcast_tpl_write & ~hold;
+  assign engine_enable = engine_access & ~(bcast_tpl_write & hold);
+  assign gain_load = gain_write & ~hold;
+
   // template memory
   // The engine drives the macro while it holds the lane, and the lane reads
   // only in its window, so the two never meet.
-  assign sram_enable = (engine_access | read_request) & stall_en_lane;
-  assign sram_write = engine_access & bcast_tpl_write;
+  assign sram_enable = (engine_enable | read_request) & stall_en_lane;
+  assign sram_write = engine_write;
   assign sram_address = engine_access ? bcast_tpl_address : position[8:0];
 
   sram_512x32 u_sram (
@@ -150,7 +165,7 @@
     if (!main_rst_n) begin
       gain <= '0;
       trained <= 1'b0;
-    end else if (stall_en_lane && gain_write) begin
+    end else if (stall_en_lane && gain_load) begin
       gain <= bcast_gain;
       trained <= 1'b1;
     end
@@ -169,4 +184,10 @@
     stall_en_lane && in_window |-> !(engine_access || gain_write)
   );
 
+  // a held engine write cycle is no access, neither a write nor a read
+  held_write_no_access: assert property (
+    @(posedge clk)
+    engine_access && bcast_tpl_write && hold |-> !(sram_enable || sram_write)
+  );
+
 endmodule
