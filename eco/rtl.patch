diff --git a/rtl/bsync.sv b/rtl/bsync.sv
index 6463e87..2c7220a 100644
--- a/rtl/bsync.sv
+++ b/rtl/bsync.sv
@@ -518,6 +518,8 @@ module bsync #(
     .next_sequence      (next_sequence),
     .overflow_count     (overflow_count),
     .detection_count    (detection_count),
+    .s_axis_tvalid      (s_axis_tvalid),
+    .s_axis_tready      (s_axis_tready),
     .pattern_request    (pattern_request),
     .pattern_write      (pattern_write),
     .pattern_index      (pattern_index),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 2898ee7..09b2ce6 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -29,6 +29,10 @@ module register_file (
   input  logic [7:0]  overflow_count,
   input  logic [7:0]  detection_count,
 
+  // sample input handshake
+  input  logic        s_axis_tvalid,
+  input  logic        s_axis_tready,
+
   // pattern store port
   output logic        pattern_request,
   output logic        pattern_write,
@@ -47,7 +51,7 @@ module register_file (
   localparam logic [7:0]  ADDRESS_PATTERN_INDEX = 8'h05;
   localparam logic [7:0]  ADDRESS_PATTERN_DATA  = 8'h06;
 
-  localparam logic [31:0] BLOCK_ID              = 32'h4253_5901;
+  localparam logic [31:0] BLOCK_ID              = 32'h4253_5902;   // layout revision in bits 7:0
 
   localparam logic [1:0]  STATUS_DONE           = 2'd0;
   localparam logic [1:0]  STATUS_REFUSED        = 2'd1;
@@ -79,6 +83,8 @@ module register_file (
   logic [7:0]  index_q;
   logic        pattern_request_q;
 
+  logic        held_q;           // input held since the last clear
+  logic        held_clear;
   logic [31:0] status_word;
   logic [31:0] read_word;
   logic        known_address;
@@ -102,7 +108,7 @@ module register_file (
   end
 
   // READ DATA
-  assign status_word = {detection_count, overflow_count, next_sequence, 4'd0,
+  assign status_word = {detection_count, overflow_count, next_sequence, 3'd0, held_q,
                         mbist_active, refinement_running, search_running, active_set};
 
   always_comb begin
@@ -234,6 +240,19 @@ module register_file (
     end
   end
 
+  // INPUT HELD FLAG
+  // A hold in the cycle of a clearing write wins, so that no hold goes unseen.
+  assign held_clear = state_q == EXECUTE && captured_write && captured_address == ADDRESS_STATUS
+                    && captured_data[4];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_q <= 1'b0;
+    end else begin
+      held_q <= (s_axis_tvalid & ~s_axis_tready) | (held_q & ~held_clear);
+    end
+  end
+
   assign capture_enable  = control_q[0];
   assign set_request     = control_q[1];
   assign threshold       = threshold_q;
