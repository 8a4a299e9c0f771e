diff -ru a/rtl/dcc_cmd_decoder.sv b/rtl/dcc_cmd_decoder.sv
--- a/rtl/dcc_cmd_decoder.sv
+++ b/rtl/dcc_cmd_decoder.sv
@@ -10,6 +10,7 @@
   output logic [15:0]       link_mask,
   output logic [15:0]       epoch,
   output logic [15:0]       flush_cycles,
+  output logic              flush_request,
   input  logic [15:0]       link_aligned,
   input  logic [15:0]       link_error_toggle,
   input  logic [15:0]       link_drop_toggle,
@@ -27,9 +28,10 @@
   localparam logic [7:0] ADDRESS_STATUS_REQUEST = 8'h05;
   localparam logic [7:0] ADDRESS_CMD_ERRORS = 8'h07;
   localparam logic [7:0] ADDRESS_HIGH_WATER = 8'h08;
+  localparam logic [7:0] ADDRESS_FLUSH = 8'h0A;
   localparam logic [7:0] ADDRESS_LINK_COUNT = 8'h10;
 
-  localparam logic [15:0] DEVICE_ID = 16'hDCC1;
+  localparam logic [15:0] DEVICE_ID = 16'hDCC2;
   localparam logic [15:0] FLUSH_CYCLES_RESET = 16'h0100;
 
   // BIT SAMPLER
@@ -231,6 +233,10 @@
     end
   end
 
+  // FLUSH COMMAND
+  // The request goes straight to the flush timer, which closes the open record in the next cycle
+  assign flush_request = packet_accept & (write_address == ADDRESS_FLUSH);
+
   // LANE-DOMAIN INPUTS
   logic [15:0] aligned;
   logic [31:0] toggle_sync;
diff -ru a/rtl/dcc_core.sv b/rtl/dcc_core.sv
--- a/rtl/dcc_core.sv
+++ b/rtl/dcc_core.sv
@@ -155,6 +155,7 @@
 
   // PACKING, RECORD BUFFER AND FRAMER
   logic [15:0]      flush_cycles;
+  logic             flush_request;
   logic [15:0]      epoch;
   logic             status_valid;
   logic [7:0][31:0] status_words;
@@ -171,6 +172,7 @@
     .read_pending(read_pending),
     .read_enable(read_enable),
     .flush_cycles(flush_cycles),
+    .flush_request(flush_request),
     .epoch(epoch),
     .status_valid(status_valid),
     .status_words(status_words),
@@ -190,6 +192,7 @@
     .link_mask(link_mask),
     .epoch(epoch),
     .flush_cycles(flush_cycles),
+    .flush_request(flush_request),
     .link_aligned(link_aligned),
     .link_error_toggle(link_error_toggle),
     .link_drop_toggle(link_drop_toggle),
diff -ru a/rtl/dcc_pack_network.sv b/rtl/dcc_pack_network.sv
--- a/rtl/dcc_pack_network.sv
+++ b/rtl/dcc_pack_network.sv
@@ -7,6 +7,7 @@
   input  logic [7:0]       head_valid,
   input  logic [7:0][31:0] head_word,
   input  logic [15:0]      flush_cycles,
+  input  logic             flush_request,
   output logic             stage_busy,    // a word in P1
   output logic [3:0]       stage_count,
   output logic [2:0]       fill,
@@ -49,6 +50,15 @@
     end
   end
 
+  // The state before the first reset is undefined, so the checks wait for one
+  logic reset_seen = 1'b0;
+
+  always_latch begin
+    if (!rst_n) begin
+      reset_seen = 1'b1;
+    end
+  end
+
   // STAGE P1
   logic [INPUTS-1:0]       stage_valid;
   logic [INPUTS-1:0][31:0] stage_word;
@@ -145,13 +155,26 @@
   // FLUSH TIMER
   logic [15:0] flush_start;
   logic [15:0] flush_timer;
+  logic        flush_pending;
   logic        flush;
 
   assign flush_start = (flush_cycles < 16'd16) ? 16'd15 : flush_cycles - 16'd1;
 
+  // A flush command runs the timer out at once. While a word waits in P1 the command stays pending, so the
+  // word joins the record and the record closes in the first cycle without one.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flush_pending <= 1'b0;
+    end else begin
+      flush_pending <= flush_request | flush_pending & stage_busy;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flush_timer <= '0;
+    end else if (flush_request || flush_pending) begin
+      flush_timer <= '0;
     end else if (stage_busy) begin
       flush_timer <= flush_start;
     end else if (flush_timer != '0) begin
@@ -173,7 +196,7 @@
     if (!rst_n) begin
       fill <= '0;
     end else begin
-      no_collision: assert (collision == '0);
+      no_collision: assert (!reset_seen || collision == '0);
       if (flush) begin
         fill <= '0;
       end else begin
diff -ru a/rtl/dcc_pack_path.sv b/rtl/dcc_pack_path.sv
--- a/rtl/dcc_pack_path.sv
+++ b/rtl/dcc_pack_path.sv
@@ -10,6 +10,7 @@
   input  logic [7:0]       read_pending,
   output logic [7:0]       read_enable,
   input  logic [15:0]      flush_cycles,
+  input  logic             flush_request,
   input  logic [15:0]      epoch,
   input  logic             status_valid,
   input  logic [7:0][31:0] status_words,
@@ -101,6 +102,7 @@
     .head_valid(head_valid),
     .head_word(head_word),
     .flush_cycles(flush_cycles),
+    .flush_request(flush_request),
     .stage_busy(stage_busy),
     .stage_count(stage_count),
     .fill(fill),
diff -ru a/rtl/dcc_record_buffer.sv b/rtl/dcc_record_buffer.sv
--- a/rtl/dcc_record_buffer.sv
+++ b/rtl/dcc_record_buffer.sv
@@ -30,6 +30,15 @@
     end
   end
 
+  // The state before the first reset is undefined, so the checks wait for one
+  logic reset_seen = 1'b0;
+
+  always_latch begin
+    if (!rst_n) begin
+      reset_seen = 1'b1;
+    end
+  end
+
   // POINTERS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -37,8 +46,8 @@
       tail <= '0;
       occupancy <= '0;
     end else begin
-      no_push_when_full: assert (!(push && occupancy == 3'd4));
-      no_pop_when_empty: assert (!(pop && occupancy == 3'd0));
+      no_push_when_full: assert (!reset_seen || !(push && occupancy == 3'd4));
+      no_pop_when_empty: assert (!reset_seen || !(pop && occupancy == 3'd0));
       if (push) begin
         tail <= tail + 2'd1;
       end
