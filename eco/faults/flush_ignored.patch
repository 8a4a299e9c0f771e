deliberate test bug: a FLUSH write does nothing
--- a/build/eco/src/rtl/dcc_cmd_decoder.sv
+++ b/build/eco/src/rtl/dcc_cmd_decoder.sv
@@ -235,7 +235,7 @@
 
   // FLUSH COMMAND
   // The request goes straight to the flush timer, which closes the open record in the next cycle
-  assign flush_request = packet_accept & (write_address == ADDRESS_FLUSH);
+  assign flush_request = 1'b0;
 
   // LANE-DOMAIN INPUTS
   logic [15:0] aligned;
