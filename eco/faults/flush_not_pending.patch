deliberate test bug: a FLUSH that meets a word in P1 is lost
--- a/build/eco/src/rtl/dcc_pack_network.sv
+++ b/build/eco/src/rtl/dcc_pack_network.sv
@@ -166,7 +166,7 @@
     if (!rst_n) begin
       flush_pending <= 1'b0;
     end else begin
-      flush_pending <= flush_request | flush_pending & stage_busy;
+      flush_pending <= 1'b0;
     end
   end
 
