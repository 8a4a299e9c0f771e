deliberate test bug: bit 1 of the read-credit count inverted
--- a/build/eco/src/rtl/dcc_pack_path.sv
+++ b/build/eco/src/rtl/dcc_pack_path.sv
@@ -63,7 +63,7 @@
   assign committed = 6'(fill) + 6'(stage_count) + 6'(ones(head_valid)) + 6'(ones(read_pending))
                    + 6'(ones(read_enable)) + 6'(INPUTS);
   assign room = (occupancy < 3'd3) ? {3'(3'd3 - occupancy), 3'd0} : 6'd0;
-  assign grant = committed <= room;
+  assign grant = {committed[5:2], ~committed[1], committed[0]} <= room;
 
   if (INPUTS == 8) begin : g_read_full
     // Reads stay enabled while the branch is idle, so this register can sit behind the packing clock gate
