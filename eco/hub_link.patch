--- a/rtl/hub_link.v
+++ b/rtl/hub_link.v
@@ -1,8 +1,11 @@
 // Hub controller link
 // Packets for the hub's own address pass through two 64-byte buffers of the bulk SRAM, so that the controller can
-// stall hc_out and hc_in for as long as it likes while the high-speed side never waits. A SETUP or OUT data packet
-// is stored in buffer 0, answered with ACK, NAK or nothing, and forwarded on hc_out only once its CRC16 has passed.
-// A packet from hc_in is stored whole in buffer 1 and sent on the next IN to its endpoint; until then an IN gets NAK.
+// stall hc_out and hc_in for as long as it likes while the high-speed side never waits. An OUT data packet is stored
+// in buffer 0, answered with ACK, NAK or nothing, and forwarded on hc_out only once its CRC16 has passed. SETUP data
+// lands in one of three 8-byte slots and is always accepted when good; a newer SETUP drops an older one that has not
+// been shown yet, with the OUT data that followed it. A packet from hc_in is stored whole in buffer 1 and sent on the
+// next IN to its endpoint; until then an IN gets NAK, and an endpoint 0 frame begun before the controller took the
+// latest SETUP is discarded.
 
 module hub_link (
   input clk,
@@ -50,6 +53,7 @@
   localparam [3:0] PID_PING = 4'b0100;
   localparam [3:0] PID_ACK = 4'b0010;
   localparam [3:0] PID_NAK = 4'b1010;
+  localparam [3:0] PID_DATA0 = 4'b0011;
 
   localparam [1:0] OUT_FREE = 2'd0;
   localparam [1:0] OUT_FILL = 2'd1;
@@ -211,6 +215,49 @@
   wire receive_repeat = (out_pid == PID_OUT) & (receive_data_one != expected_data_one);
   wire receive_drained = ~receive_write_pending & ~receive_flush;
 
+  // SETUP slots
+  // A SETUP's data lands in the slot that is neither shown nor pending, so a damaged packet never overwrites a
+  // SETUP that was acknowledged. Only endpoint 0 is a control endpoint; SETUP data to any other endpoint is ignored.
+  reg [63:0] setup_slot_0;
+  reg [63:0] setup_slot_1;
+  reg [63:0] setup_slot_2;
+  reg setup_receiving;
+  reg setup_bad;
+  reg [3:0] setup_count;
+  reg [1:0] landing_slot;
+  reg pending_valid;
+  reg [1:0] pending_slot;
+  reg shown_valid;
+  reg [1:0] shown_slot;
+  reg [3:0] shown_count;
+  reg out_after_pending;
+
+  wire setup_data_start = data_start_event & expect_data & (token_pid == PID_SETUP) & (token_endp == 4'd0);
+  wire out_data_start = data_start_event & expect_data & (token_pid != PID_SETUP);
+  wire setup_store = byte_event & setup_receiving & (setup_count != 4'd8);
+  wire setup_good = dec_crc_ok & ~setup_bad & (setup_count == 4'd8);
+  wire setup_accept = data_end_event & setup_receiving & setup_good;
+
+  wire [2:0] slot_busy = (shown_valid ? (3'b001 << shown_slot) : 3'b000) | (pending_valid ? (3'b001 << pending_slot) : 3'b000);
+  wire [1:0] free_slot = ~slot_busy[0] ? 2'd0 : (~slot_busy[1] ? 2'd1 : 2'd2);
+  wire [63:0] setup_lane_mask = 64'h00000000000000FF << {setup_count[2:0], 3'b000};
+  wire [63:0] setup_lane_value = {56'd0, dec_byte} << {setup_count[2:0], 3'b000};
+
+  wire output_free = ~hc_out_valid | hc_out_ready;
+  // An OUT frame acknowledged ahead of the pending SETUP goes out first, and one in progress is finished.
+  wire out_ahead = (out_state != OUT_FREE) & ~out_after_pending;
+  wire setup_show = output_free & pending_valid & ~shown_valid & ~out_ahead;
+  wire load_setup = output_free & shown_valid & (shown_count != 4'd8);
+  wire setup_last_taken = shown_valid & (shown_count == 4'd8) & hc_out_valid & hc_out_ready & hc_out_last;
+  wire out_dropped = setup_accept & pending_valid & ~setup_show & out_after_pending & (out_state != OUT_FREE);
+  wire [63:0] shown_data = (shown_slot == 2'd0) ? setup_slot_0 : ((shown_slot == 2'd1) ? setup_slot_1 : setup_slot_2);
+  wire [7:0] shown_byte = shown_data[{shown_count[2:0], 3'b000} +: 8];
+
+  wire pending_valid_next = setup_accept | (pending_valid & ~setup_show);
+  wire shown_valid_next = setup_show | (shown_valid & ~setup_last_taken);
+  wire setup_open = pending_valid | shown_valid;
+  wire setup_open_next = pending_valid_next | shown_valid_next;
+
   // Buffer 0 to hc_out
   reg forward_header_done;
   reg [6:0] forward_sent;
@@ -220,7 +267,7 @@
   reg forward_fetch_pending;
 
   wire [4:0] out_words = out_length[6:2] + {4'd0, |out_length[1:0]};
-  wire forward_last_accepted = hc_out_valid & hc_out_ready & hc_out_last;
+  wire forward_last_accepted = hc_out_valid & hc_out_ready & hc_out_last & ~shown_valid;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -242,7 +289,7 @@
       out_length <= 7'd0;
     end else begin
       // packet start
-      if (data_start_event & expect_data) begin
+      if (out_data_start) begin
         if (out_state == OUT_FREE) begin
           out_state <= OUT_FILL;
           receive_active <= 1'b1;
@@ -300,27 +347,100 @@
 
       // stored, or dropped
       if ((out_state == OUT_DRAIN) & receive_drained) begin
-        out_state <= keep_packet ? OUT_FULL : OUT_FREE;
+        out_state <= (keep_packet & ~out_dropped) ? OUT_FULL : OUT_FREE;
       end
-      if ((out_state == OUT_FULL) & forward_last_accepted) begin
+      if ((out_state == OUT_FULL) & (forward_last_accepted | out_dropped)) begin
         out_state <= OUT_FREE;
       end
+      if (out_dropped) begin
+        keep_packet <= 1'b0;
+      end
+
+      // A SETUP always restarts the OUT toggle, whatever buffer 0 holds.
+      if (setup_accept) begin
+        expected_data_one <= 1'b1;
+      end
     end
   end
 
   // Forwarding on hc_out
 
-  assign want_forward = (out_state == OUT_FULL) & ~forward_word_valid & ~forward_fetch_pending & (forward_fetched != out_words) & ~receive_active & (response_state == RESPONSE_IDLE);
+  assign want_forward = (out_state == OUT_FULL) & ~out_after_pending & ~forward_word_valid & ~forward_fetch_pending & (forward_fetched != out_words) & ~receive_active & (response_state == RESPONSE_IDLE);
 
   wire [1:0] forward_lane = forward_sent[1:0];
-  wire forward_header_ready = (out_state == OUT_FULL) & ~forward_header_done;
+  wire forward_header_ready = (out_state == OUT_FULL) & ~forward_header_done & ~out_after_pending & ~shown_valid;
   wire forward_byte_ready = (out_state == OUT_FULL) & forward_header_done & forward_word_valid;
-  wire output_free = ~hc_out_valid | hc_out_ready;
   wire load_header = output_free & forward_header_ready;
   wire load_payload = output_free & forward_byte_ready;
   wire [7:0] forward_byte = forward_word[{forward_lane, 3'b000} +: 8];
   wire forward_final = (forward_sent + 7'd1 == out_length);
 
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      setup_slot_0 <= 64'd0;
+      setup_slot_1 <= 64'd0;
+      setup_slot_2 <= 64'd0;
+      setup_receiving <= 1'b0;
+      setup_bad <= 1'b0;
+      setup_count <= 4'd0;
+      landing_slot <= 2'd0;
+      pending_valid <= 1'b0;
+      pending_slot <= 2'd0;
+      shown_valid <= 1'b0;
+      shown_slot <= 2'd0;
+      shown_count <= 4'd0;
+      out_after_pending <= 1'b0;
+    end else begin
+      // landing
+      if (setup_data_start) begin
+        setup_receiving <= 1'b1;
+        setup_bad <= (dec_pid != PID_DATA0);
+        setup_count <= 4'd0;
+        landing_slot <= free_slot;
+      end
+      if (byte_event & setup_receiving) begin
+        if (setup_count == 4'd8) begin
+          setup_bad <= 1'b1;
+        end else begin
+          setup_count <= setup_count + 4'd1;
+        end
+      end
+      if (setup_store & (landing_slot == 2'd0)) begin
+        setup_slot_0 <= (setup_slot_0 & ~setup_lane_mask) | setup_lane_value;
+      end
+      if (setup_store & (landing_slot == 2'd1)) begin
+        setup_slot_1 <= (setup_slot_1 & ~setup_lane_mask) | setup_lane_value;
+      end
+      if (setup_store & (landing_slot == 2'd2)) begin
+        setup_slot_2 <= (setup_slot_2 & ~setup_lane_mask) | setup_lane_value;
+      end
+      if (data_end_event) begin
+        setup_receiving <= 1'b0;
+      end
+
+      // pending and shown
+      pending_valid <= pending_valid_next;
+      shown_valid <= shown_valid_next;
+      if (setup_accept) begin
+        pending_slot <= landing_slot;
+      end
+      if (setup_show) begin
+        shown_slot <= pending_slot;
+        shown_count <= 4'd0;
+      end else if (load_setup) begin
+        shown_count <= shown_count + 4'd1;
+      end
+
+      // OUT data that follows a pending SETUP belongs to its transfer.
+      if (out_data_start & (out_state == OUT_FREE)) begin
+        out_after_pending <= pending_valid & ~setup_show;
+      end else if (setup_show) begin
+        out_after_pending <= 1'b0;
+      end
+    end
+  end
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hc_out_data <= 8'd0;
@@ -333,7 +453,15 @@
       forward_fetched <= 5'd0;
       forward_fetch_pending <= 1'b0;
     end else begin
-      if (load_header) begin
+      if (setup_show) begin
+        hc_out_data <= {PID_SETUP, 4'd0};
+        hc_out_valid <= 1'b1;
+        hc_out_last <= 1'b0;
+      end else if (load_setup) begin
+        hc_out_data <= shown_byte;
+        hc_out_valid <= 1'b1;
+        hc_out_last <= (shown_count == 4'd7);
+      end else if (load_header) begin
         hc_out_data <= {out_pid, out_endp};
         hc_out_valid <= 1'b1;
         hc_out_last <= (out_length == 7'd0);
@@ -391,6 +519,7 @@
   reg [3:0] in_write_address;
   reg [3:0] in_word_address;
   reg release_in;
+  reg in_stale;
 
   assign want_in = in_write_pending & ~receive_active;
 
@@ -448,6 +577,7 @@
       in_write_address <= 4'd0;
       in_word_address <= 4'd0;
       hc_in_ready <= 1'b0;
+      in_stale <= 1'b0;
     end else begin
       in_state <= in_state_next;
       in_word_full <= in_word_full_next;
@@ -456,6 +586,15 @@
       // Ready is a register, so it drops whenever the next byte could find no room.
       hc_in_ready <= (in_state_next == IN_FREE) & ~in_word_full_next;
 
+      // An endpoint 0 frame begun before the controller took the latest SETUP belongs to an aborted transfer.
+      if (release_in) begin
+        in_stale <= 1'b0;
+      end else if (in_accept & ~in_header_done) begin
+        in_stale <= setup_open_next & (hc_in_data[3:0] == 4'd0);
+      end else if (setup_accept & (in_endp == 4'd0) & (in_header_done | (in_state == IN_COMMIT) | (in_state == IN_FULL))) begin
+        in_stale <= 1'b1;
+      end
+
       if (release_in) begin
         in_header_done <= 1'b0;
         in_length <= 7'd0;
@@ -504,7 +643,8 @@
 
   wire in_data_pid = (in_pid[1:0] == 2'b11);
   wire [4:0] in_words = in_length[6:2] + {4'd0, |in_length[1:0]};
-  wire in_match = (in_state == IN_FULL) & (in_endp == dec_endp);
+  wire in_match = (in_state == IN_FULL) & (in_endp == dec_endp) & ~in_stale & ~((dec_endp == 4'd0) & setup_open);
+  wire in_discard = (in_state == IN_FULL) & in_stale & ~release_in & (response_state == RESPONSE_IDLE);
   wire send_active = (response_state != RESPONSE_IDLE) & response_from_buffer & (in_length != 7'd0);
   wire send_slot_free = ~send_current_valid | ~send_next_valid;
 
@@ -531,7 +671,10 @@
   always @* begin
     data_answer = 1'b0;
     data_answer_pid = PID_NAK;
-    if (data_end_event & receive_active & receive_good) begin
+    if (setup_accept) begin
+      data_answer = 1'b1;
+      data_answer_pid = PID_ACK;
+    end else if (data_end_event & receive_active & receive_good) begin
       data_answer = 1'b1;
       data_answer_pid = PID_ACK;
     end else if (data_end_event & receive_refused & dec_crc_ok) begin
@@ -562,7 +705,7 @@
       if (token_event | data_start_event | handshake_event) begin
         awaiting_ack <= 1'b0;
       end
-      if (ack_event) begin
+      if (ack_event | in_discard) begin
         release_in <= 1'b1;
       end
 
@@ -697,6 +840,6 @@
 
   assign link_status = {in_state == IN_FULL, out_state != OUT_FREE};
 
-  assign link_busy = (out_state != OUT_FREE) | receive_active | receive_refused | receive_write_pending | receive_flush | (in_state == IN_COMMIT) | in_word_full | in_write_pending | release_in | (response_state != RESPONSE_IDLE) | enc_req | lock_valid | (|wants) | (owner_count != 2'd0) | hc_out_valid | ((in_state == IN_FREE) & ~hc_in_ready);
+  assign link_busy = (out_state != OUT_FREE) | receive_active | receive_refused | receive_write_pending | receive_flush | (in_state == IN_COMMIT) | in_word_full | in_write_pending | release_in | (response_state != RESPONSE_IDLE) | enc_req | lock_valid | (|wants) | (owner_count != 2'd0) | hc_out_valid | ((in_state == IN_FREE) & ~hc_in_ready) | setup_receiving | pending_valid | shown_valid | in_stale;
 
 endmodule
