deliberate test bug: bit 1 of the read-credit count of head_valid inverted
--- a/build/eco/src/rtl/dcc_pack_path.sv
+++ b/build/eco/src/rtl/dcc_pack_path.sv
@@ -60,7 +60,7 @@
   logic [5:0] room;
   logic       grant;
 
-  assign committed = 6'(fill) + 6'(stage_count) + 6'(ones(head_valid)) + 6'(ones(read_pending))
+  assign committed = 6'(fill) + 6'(stage_count) + 6'(ones(head_valid) ^ 4'b0010) + 6'(ones(read_pending))
                    + 6'(ones(read_enable)) + 6'(INPUTS);
   assign room = (occupancy < 3'd3) ? {3'(3'd3 - occupancy), 3'd0} : 6'd0;
   assign grant = committed <= room;
