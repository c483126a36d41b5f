diff --git a/tb/bsync_tb.sv b/tb/bsync_tb.sv
index 5765355..f8f50f3 100644
--- a/tb/bsync_tb.sv
+++ b/tb/bsync_tb.sv
@@ -37,11 +37,12 @@ module bsync_tb;
   localparam logic [7:0] REG_PATTERN_INDEX = 8'h05;
   localparam logic [7:0] REG_PATTERN_DATA = 8'h06;
 
-  localparam logic [31:0] ID_VALUE = 32'h4253_5901;
+  localparam logic [31:0] ID_VALUE = 32'h4253_5902;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0028;
   localparam logic [31:0] LOOP_RESET = 32'h0000_0801;
   localparam logic [31:0] IDCODE_VALUE = 32'h1B5C_1001;
+  localparam logic [31:0] STATUS_HELD = 32'h0000_0010;
 
   localparam int STATUS_DONE = 0;
   localparam int STATUS_REFUSED = 1;
@@ -322,6 +323,18 @@ module bsync_tb;
   bit out_pending;
   logic [33:0] out_held;
 
+  // INPUT HELD FLAG
+  // STATUS[4] as the ports show it. The flag takes holds from the third core edge after
+  // core_rst_n rises, the first after the reset synchronizer has let the core go. A read's
+  // bit is known when the first hold since the last clear came before the read was sent, or
+  // when every hold came before the last clear was sent.
+  int core_edges;              // core edges since core_rst_n rose, up to 3
+  longint held_first;          // first hold after the last clear's response, -1 for none
+  longint held_last;           // last hold since the core reset, -1 for none
+  longint clear_sent;          // cycle at which the last clearing write was sent
+  int held_reads;
+  int held_known;
+
   function automatic void clear_datapath();
     packet_queue.delete();
     packet_open = 1'b0;
@@ -496,6 +509,9 @@ module bsync_tb;
         clear_datapath();
       core_reset_cleared = 1'b1;
       after_core_release = 1'b1;
+      core_edges = 0;
+      held_first = -1;
+      held_last = -1;
       in_pending = 1'b0;
       out_pending = 1'b0;
     end else begin
@@ -517,6 +533,13 @@ module bsync_tb;
       out_held = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
 
       // sample input
+      if (core_edges < 3)
+        core_edges++;
+      if (core_edges == 3 && s_axis_tvalid && !s_axis_tready) begin
+        if (held_first < 0)
+          held_first = cycle;
+        held_last = cycle;
+      end
       if (s_axis_tvalid && !s_axis_tready) begin
         if (capture_open)
           flag($sformatf("open capture %0d stalled at sample %0d", input_capture, input_sample));
@@ -624,23 +647,51 @@ module bsync_tb;
       flag($sformatf("ring response to register %02h carries data %08h with status %0d", address, data, status));
   endfunction
 
+  // Judges bit 4 of a STATUS read, or takes note of a clearing write, sent at cycle sent.
+  function automatic void held_access(bit write, logic [31:0] write_data, logic [31:0] read_data,
+                                      longint sent);
+    bit expected;
+    if (write) begin
+      if (write_data[4]) begin
+        clear_sent = sent;
+        held_first = -1;
+      end
+      return;
+    end
+    held_reads++;
+    if (held_first >= 0 && held_first <= sent)
+      expected = 1'b1;
+    else if (held_last <= clear_sent)
+      expected = 1'b0;
+    else
+      return;
+    held_known++;
+    if (read_data[4] !== expected)
+      flag($sformatf("STATUS bit 4 reads %0d, expected %0d from the holds at the ports", read_data[4], expected));
+  endfunction
+
   task automatic ring_access(bit write, logic [7:0] address, logic [31:0] write_data,
                              output int status, output logic [31:0] read_data);
     bit got;
     ring_packet_t packet;
+    longint sent;
     if (ring_rx_queue.size() != 0) begin
       packet = ring_rx_queue.pop_front();
       flag($sformatf("unexpected ring packet %0d bytes %014h", packet.length, packet.data[55:0]));
       ring_rx_queue.delete();
     end
     ring_send(request_bytes(8'h00, write, address, write_data), 7, 1'b0);
+    sent = cycle;
     ring_receive(RING_TIMEOUT, got, packet);
     status = STATUS_ANY;
     read_data = '0;
-    if (!got)
+    if (!got) begin
       fatal($sformatf("no ring response to %s of register %02h", write ? "write" : "read", address));
-    else
+    end else begin
       check_response(packet, write, address, status, read_data);
+      if (address == REG_STATUS && status == STATUS_DONE)
+        held_access(write, write_data, read_data, sent);
+    end
   endtask
 
   task automatic ring_write(logic [7:0] address, logic [31:0] data, int expected_status);
@@ -665,6 +716,13 @@ module bsync_tb;
       flag($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
   endtask
 
+  task automatic expect_held(bit value, string when);
+    logic [31:0] data;
+    ring_read(REG_STATUS, data, STATUS_DONE);
+    if (data[4] !== value)
+      flag($sformatf("STATUS bit 4 reads %0d %s, expected %0d", data[4], when, value));
+  endtask
+
   task automatic load_set(int set, bit decoy);
     ring_write(REG_PATTERN_INDEX, set == 0 ? 32'h00 : 32'h80, STATUS_DONE);
     for (int w = 0; w < 128; w++)
@@ -796,7 +854,8 @@ module bsync_tb;
   endtask
 
   // Asserts the core reset with a capture flushed, checks that the ring node
-  // answers not-ready, and releases with the next capture already offered.
+  // answers not-ready, and releases with the next capture already offered, if
+  // one is given.
   task automatic core_reset_pulse(int next_capture);
     logic [31:0] data;
     @(posedge core_clk);
@@ -805,7 +864,8 @@ module bsync_tb;
     core_rst_n = 1'b0;
     repeat (4) @(posedge ring_clk);
     ring_read(REG_ID, data, STATUS_NOT_READY);
-    send(next_capture, 4);
+    if (next_capture >= 0)
+      send(next_capture, 4);
     wait_cycles(3);
     @(negedge core_clk);
     core_rst_n = 1'b1;
@@ -946,7 +1006,7 @@ module bsync_tb;
     ring_expect(REG_LOOP, 32'h0000_0F0F, 32'hFFFF_FFFF);
     ring_write(REG_LOOP, LOOP_RESET, STATUS_DONE);
     ring_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
-    ring_write(REG_STATUS, 32'hFFFF_FFFF, STATUS_ANY);
+    ring_write(REG_STATUS, 32'hFFFF_FFFF, STATUS_DONE);
     ring_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
     ring_expect(REG_PATTERN_INDEX, 32'h0, 32'hFFFF_FFFF);
     ring_write(REG_PATTERN_INDEX, 32'h0000_01FF, STATUS_DONE);
@@ -1016,8 +1076,29 @@ module bsync_tb;
     ring_write(REG_THRESHOLD, THRESHOLD_RESET, STATUS_DONE);
     ring_expect(REG_LOOP, LOOP_RESET, 32'hFFFF_FFFF);
 
-    // capture 0 searched with set 0
+    // Capture 0 is held at its first sample with capture disabled, and the
+    // clearing write meets the hold.
+    ring_write(REG_CONTROL, 32'h0, STATUS_DONE);
     send(0, 4);
+    wait_cycles(50);
+    expect_held(1'b1, "while capture 0 is held");
+    ring_write(REG_STATUS, STATUS_HELD, STATUS_DONE);
+    expect_held(1'b1, "after a clear during the hold");
+    ring_write(REG_CONTROL, CONTROL_RESET, STATUS_DONE);
+    wait_sample(0, 0);
+
+    // only a STATUS write with bit 4 clears
+    ring_access(1'b0, REG_STATUS, 32'hFFFF_FFFF, status, data);
+    if (status != STATUS_DONE || !data[4])
+      flag($sformatf("STATUS read with bit 4 in its ignored data answered with status %0d data %08h", status, data));
+    ring_write(REG_ID, STATUS_HELD, STATUS_DONE);
+    ring_write(8'h12, STATUS_HELD, STATUS_NO_REGISTER);
+    ring_write(REG_STATUS, ~STATUS_HELD, STATUS_DONE);
+    expect_held(1'b1, "after accesses that do not clear it");
+    ring_write(REG_STATUS, STATUS_HELD, STATUS_DONE);
+    expect_held(1'b0, "after the clear");
+
+    // capture 0 searched with set 0
     wait_sample(0, SEARCH_LAST_SAMPLE + 60);
     ring_expect(REG_STATUS, 32'h0000_0102, 32'h0000_FF03);
     ring_write(REG_PATTERN_INDEX, 32'h05, STATUS_DONE);
@@ -1035,12 +1116,18 @@ module bsync_tb;
     $display("%0d of 128 writes of set 1 ended before the header of capture 0", early_writes);
     if (early_writes < 64)
       flag("most of set 1 was loaded after the search of capture 0 had ended");
-    ring_write(REG_CONTROL, 32'h3, STATUS_DONE);
-    ring_expect(REG_CONTROL, 32'h3, 32'hFFFF_FFFF);
+    ring_write(REG_CONTROL, 32'h2, STATUS_DONE);
+    ring_expect(REG_CONTROL, 32'h2, 32'hFFFF_FFFF);
 
-    // captures 1 and 2 searched with set 1
+    // captures 1 and 2 searched with set 1, capture 1 held first
     send(1, 4);
     send(2, 4);
+    while (input_capture != 1)
+      @(posedge core_clk);
+    wait_cycles(50);
+    expect_held(1'b1, "while capture 1 is held");
+    ring_write(REG_CONTROL, 32'h3, STATUS_DONE);
+    ring_expect(REG_CONTROL, 32'h3, 32'hFFFF_FFFF);
     wait_sample(1, SEARCH_LAST_SAMPLE + 60);
     while (headers_total < 1)
       @(posedge core_clk);
@@ -1053,6 +1140,8 @@ module bsync_tb;
     ring_write(REG_PATTERN_DATA, pattern_set0[7], STATUS_DONE);
     ring_expect(REG_PATTERN_INDEX, 32'h08, 32'hFFFF_FFFF);
     wait_idle();
+    ring_expect(REG_STATUS, 32'h0300_0311, 32'hFFFF_FFFF);
+    ring_write(REG_STATUS, STATUS_HELD, STATUS_DONE);
     ring_expect(REG_STATUS, 32'h0300_0301, 32'hFFFF_FFFF);
   endtask
 
@@ -1095,10 +1184,17 @@ module bsync_tb;
     // a LOOP value that the reset must restore
     ring_write(REG_LOOP, 32'h0000_0302, STATUS_DONE);
 
-    // reset in mid-capture
+    // Reset in mid-capture with the input held flag set and no sample offered
+    // at the release. The STATUS read goes out in the first ring cycle after it.
+    ring_write(REG_CONTROL, 32'h0, STATUS_DONE);
     send(0, 4);
+    wait_cycles(50);
+    ring_write(REG_CONTROL, CONTROL_RESET, STATUS_DONE);
     wait_sample(0, 2000);
-    core_reset_pulse(1);
+    expect_held(1'b1, "before the core reset");
+    core_reset_pulse(-1);
+    expect_held(1'b0, "right after the core reset");
+    send(1, 4);
     wait_cycles(100);
     check_register_resets();
     send(2, 4);
@@ -1110,18 +1206,22 @@ module bsync_tb;
     if (!packet_open)
       flag("the second core reset did not fall inside an output packet");
     core_reset_pulse(2);
+    expect_held(1'b1, "after a sample was offered across the core reset's release");
     wait_idle();
   endtask
 
-  // Lets a packet start in the first ring cycle after a ring reset. The node
+  // Lets a read start in the first ring cycle after a ring reset. The node
   // may serve it whole or drop it whole. Its trailing bytes would form a
-  // write of 0 to THRESHOLD if the node lost the first three.
-  task automatic ring_reset_release_with_packet();
+  // write to the same register if the node lost the first three, of 0 to
+  // THRESHOLD or of bit 4 to STATUS.
+  task automatic ring_reset_release_with_packet(logic [7:0] address);
     @(negedge ring_clk);
     ring_rst_n = 1'b1;
-    ring_send({8'h00, 8'h03, 8'h01, 8'h00, REG_THRESHOLD, 8'h00, 8'h00}, 7, 1'b1);
+    ring_send({address == REG_STATUS ? STATUS_HELD[7:0] : 8'h00, address, 8'h01, 8'h00, address, 8'h00, 8'h00}, 7, 1'b1);
   endtask
 
+  // A served read of THRESHOLD must give its reset value, and one of STATUS
+  // a set input held flag.
   task automatic check_ring_reset_responses(bit allow_data_write, output bit data_written);
     ring_packet_t packet;
     int status;
@@ -1141,6 +1241,11 @@ module bsync_tb;
           $display("%0d: packet after the ring reset served", cycle);
         if (status != STATUS_DONE || data != THRESHOLD_RESET)
           flag($sformatf("packet after the ring reset answered with status %0d data %08h", status, data));
+      end else if (packet.data[23:16] == REG_STATUS && !packet.data[8]) begin
+        check_response(packet, 1'b0, REG_STATUS, status, data);
+        $display("STATUS read in the first ring cycle after the ring reset served, bit 4 %0d", data[4]);
+        if (status != STATUS_DONE || !data[4])
+          flag($sformatf("STATUS read after the ring reset answered with status %0d data %08h", status, data));
       end else begin
         flag($sformatf("unexpected ring packet after the ring reset: %0d bytes %014h", packet.length, packet.data[55:0]));
       end
@@ -1154,7 +1259,11 @@ module bsync_tb;
     bit acknowledged;
     bit unused;
 
+    // input held flag set by capture 0 before the traffic
+    ring_write(REG_CONTROL, 32'h0, STATUS_DONE);
     send_all(4);
+    wait_cycles(50);
+    ring_write(REG_CONTROL, CONTROL_RESET, STATUS_DONE);
     wait_sample(0, SEARCH_LAST_SAMPLE + 60);
 
     // reset while a write of set 1 word 0 crosses to the core
@@ -1164,8 +1273,9 @@ module bsync_tb;
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
     repeat (4) @(negedge ring_clk);
-    ring_reset_release_with_packet();
+    ring_reset_release_with_packet(REG_STATUS);
     check_ring_reset_responses(1'b1, acknowledged);
+    expect_held(1'b1, "after the ring reset");
 
     // the write landed whole or not at all
     ring_read(REG_PATTERN_INDEX, index, STATUS_DONE);
@@ -1189,13 +1299,13 @@ module bsync_tb;
     ring_in_data = '0;
     ring_rst_n = 1'b0;
     repeat (4) @(negedge ring_clk);
-    ring_reset_release_with_packet();
+    ring_reset_release_with_packet(REG_THRESHOLD);
     check_ring_reset_responses(1'b0, unused);
     ring_expect(REG_PATTERN_INDEX, 32'h81, 32'hFFFF_FFFF);
     ring_expect(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF);
 
     wait_idle();
-    ring_expect(REG_STATUS, 32'h0300_0300, 32'hFFFF_FF0E);
+    ring_expect(REG_STATUS, 32'h0300_0310, 32'hFFFF_FF1E);
   endtask
 
   // Test mode bypasses the reset synchronizers, so the TAP leaves
@@ -1528,6 +1638,7 @@ module bsync_tb;
       $display("first header %0d cycles after sample %0d", first_header_latency, SEARCH_LAST_SAMPLE);
     $display("run %s: %0d packets and %0d words compared, %0d samples sent, %0d core cycles",
              test_name, packets_done, words_checked, accepted_total, cycle);
+    $display("STATUS bit 4 known in %0d of %0d reads", held_known, held_reads);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1598,6 +1709,12 @@ module bsync_tb;
     out_pending = 1'b0;
     in_held = '0;
     out_held = '0;
+    core_edges = 0;
+    held_first = -1;
+    held_last = -1;
+    clear_sent = -1;
+    held_reads = 0;
+    held_known = 0;
     ring_rx_queue.delete();
     ring_edges = 0;
     ring_rx_length = 0;
