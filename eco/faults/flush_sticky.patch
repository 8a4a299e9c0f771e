deliberate test bug: a FLUSH stays pending for good
--- a/build/eco/src/rtl/dcc_pack_network.sv
+++ b/build/eco/src/rtl/dcc_pack_network.sv
@@ -166,7 +166,7 @@
     if (!rst_n) begin
       flush_pending <= 1'b0;
     end else begin
-      flush_pending <= flush_request | flush_pending & stage_busy;
+      flush_pending <= flush_request | flush_pending;
     end
   end
 
