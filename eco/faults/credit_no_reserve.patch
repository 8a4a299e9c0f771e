deliberate test bug: the read credits offer the reserved record buffer entry
--- a/build/eco/src/rtl/dcc_pack_path.sv
+++ b/build/eco/src/rtl/dcc_pack_path.sv
@@ -62,7 +62,7 @@
 
   assign committed = 6'(fill) + 6'(stage_count) + 6'(ones(head_valid)) + 6'(ones(read_pending))
                    + 6'(ones(read_enable)) + 6'(INPUTS);
-  assign room = (occupancy < 3'd3) ? {3'(3'd3 - occupancy), 3'd0} : 6'd0;
+  assign room = (occupancy < 3'd4) ? {3'(3'd4 - occupancy), 3'd0} : 6'd0;
   assign grant = committed <= room;
 
   if (INPUTS == 8) begin : g_read_full
