deliberate test bug: FLUSH decoded at 0x0B
--- a/build/eco/src/rtl/dcc_cmd_decoder.sv
+++ b/build/eco/src/rtl/dcc_cmd_decoder.sv
@@ -28,7 +28,7 @@
   localparam logic [7:0] ADDRESS_STATUS_REQUEST = 8'h05;
   localparam logic [7:0] ADDRESS_CMD_ERRORS = 8'h07;
   localparam logic [7:0] ADDRESS_HIGH_WATER = 8'h08;
-  localparam logic [7:0] ADDRESS_FLUSH = 8'h0A;
+  localparam logic [7:0] ADDRESS_FLUSH = 8'h0B;
   localparam logic [7:0] ADDRESS_LINK_COUNT = 8'h10;
 
   localparam logic [15:0] DEVICE_ID = 16'hDCC2;
