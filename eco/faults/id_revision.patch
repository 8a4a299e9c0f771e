deliberate test bug: ID reads as revision 1.0
--- a/build/eco/src/rtl/dcc_cmd_decoder.sv
+++ b/build/eco/src/rtl/dcc_cmd_decoder.sv
@@ -31,7 +31,7 @@
   localparam logic [7:0] ADDRESS_FLUSH = 8'h0A;
   localparam logic [7:0] ADDRESS_LINK_COUNT = 8'h10;
 
-  localparam logic [15:0] DEVICE_ID = 16'hDCC2;
+  localparam logic [15:0] DEVICE_ID = 16'hDCC1;
   localparam logic [15:0] FLUSH_CYCLES_RESET = 16'h0100;
 
   // BIT SAMPLER
