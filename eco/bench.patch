--- a/model/hub_reference.sv
+++ b/model/hub_reference.sv
@@ -178,14 +178,23 @@
     bit expect_data;
 
     // Hub controller link. The OUT toggle is unknown from reset to the first SETUP.
+    // out_frames holds the frames for hc_out in the order that the controller must take
+    // them, and out_head_shown is set once the first of them has begun on hc_out. out_full
+    // is buffer 0, which holds OUT frames only, since SETUPs have slots of their own.
     bit out_full;
     bit out_toggle_known;
     bit [3:0] out_data_pid;
     byte_queue out_frames[$];
+    bit out_head_shown;
     bit in_full;
     byte_queue in_frame;
     bit in_sent;
 
+    // A frame arriving on hc_in, and whether it belongs to an aborted transfer
+    bit in_arriving;
+    bit [3:0] in_arriving_endp;
+    bit in_arriving_stale;
+
     // Translators and the shared bulk buffers
     tt_model tts[PORTS];
     bit shared_used[8];
@@ -225,9 +234,13 @@
       out_toggle_known = 0;
       out_data_pid = PID_DATA0;
       out_frames.delete();
+      out_head_shown = 0;
       in_full = 0;
       in_sent = 0;
       in_frame.delete();
+      in_arriving = 0;
+      in_arriving_endp = 0;
+      in_arriving_stale = 0;
       for (int n = 1; n < PORTS; n++) begin
         tts[n].entries.delete();
         tts[n].fs_queue.delete();
@@ -473,6 +486,8 @@
     // Hub controller link, host to hub
     function hub_response hub_out_data(usb_packet token_packet, usb_packet data);
       byte_queue frame;
+      if (token_packet.pid == PID_SETUP)
+        return hub_setup(token_packet, data);
       if (!data.crc_ok() || data.payload_length() > 64)
         return null;
 
@@ -484,10 +499,7 @@
         return response_of("hub OUT data while its buffer is full", PID_NAK);
       out_full = 1;
       out_toggle_known = 1;
-      if (token_packet.pid == PID_SETUP)
-        out_data_pid = PID_DATA1;
-      else
-        out_data_pid = data.pid == PID_DATA0 ? PID_DATA1 : PID_DATA0;
+      out_data_pid = data.pid == PID_DATA0 ? PID_DATA1 : PID_DATA0;
       frame.push_back({token_packet.pid, token_packet.endp()});
       foreach (data.bytes[i])
         if (i > 0 && i < data.bytes.size() - 2)
@@ -496,12 +508,75 @@
       return response_of("hub OUT data", PID_ACK);
     endfunction
 
-    function void out_frame_taken();
-      out_full = 0;
+    function bit is_setup_frame(byte_queue frame);
+      return frame.size() != 0 && frame[0][7:4] == PID_SETUP;
+    endfunction
+
+    // A SETUP is outstanding until the controller has taken its last byte
+    function bit setup_outstanding();
+      foreach (out_frames[i])
+        if (is_setup_frame(out_frames[i]))
+          return 1;
+      return 0;
+    endfunction
+
+    // Every good SETUP to endpoint 0 is taken, whatever the buffers hold. It supersedes a
+    // SETUP not yet shown, together with the OUT frame accepted after that one, and aborts
+    // an endpoint 0 response on the IN side.
+    function hub_response hub_setup(usb_packet token_packet, usb_packet data);
+      byte_queue frame;
+      int superseded = -1;
+      if (token_packet.endp() != 0 || data.pid != PID_DATA0 || !data.crc_ok() || data.payload_length() != 8)
+        return null;
+
+      foreach (out_frames[i])
+        if (superseded < 0 && is_setup_frame(out_frames[i]) && (i > 0 || !out_head_shown))
+          superseded = i;
+      while (superseded >= 0 && out_frames.size() > superseded) begin
+        if (!is_setup_frame(out_frames[out_frames.size()-1]))
+          out_full = 0;
+        void'(out_frames.pop_back());
+      end
+
+      if (in_full && in_frame.size() != 0 && in_frame[0][3:0] == 4'd0) begin
+        in_full = 0;
+        in_sent = 0;
+        in_frame.delete();
+      end
+      if (in_arriving && in_arriving_endp == 4'd0)
+        in_arriving_stale = 1;
+
+      out_toggle_known = 1;
+      out_data_pid = PID_DATA1;
+      frame.push_back({PID_SETUP, 4'd0});
+      foreach (data.bytes[i])
+        if (i > 0 && i < data.bytes.size() - 2)
+          frame.push_back(data.bytes[i]);
+      out_frames.push_back(frame);
+      return response_of("SETUP to the hub", PID_ACK);
+    endfunction
+
+    function void out_frame_taken(byte_queue frame);
+      if (!is_setup_frame(frame))
+        out_full = 0;
+      out_head_shown = 0;
     endfunction
 
-    // Hub controller link, hub to host
+    // Hub controller link, hub to host. The controller gives the first byte of a frame, and
+    // the bench tells the model once the frame is stored whole.
+    function void in_frame_begun(byte_queue frame);
+      in_arriving = 1;
+      in_arriving_endp = frame[0][3:0];
+      in_arriving_stale = in_arriving_endp == 4'd0 && setup_outstanding();
+    endfunction
+
+    // An endpoint 0 frame begun before the latest SETUP was taken is dropped, and buffer 1 stays free
     function void in_frame_stored(byte_queue frame);
+      in_arriving = 0;
+      if (in_arriving_stale) begin
+        in_arriving_stale = 0;
+        return;
+      end
       in_frame = frame;
       in_full = 1;
       in_sent = 0;
@@ -510,6 +585,8 @@
     function hub_response hub_in(bit [3:0] endp);
       bit [3:0] pid;
       byte_queue payload;
+      if (endp == 4'd0 && setup_outstanding())
+        return response_of("IN to endpoint 0 of the hub while a SETUP is outstanding", PID_NAK);
       if (!in_full || in_frame.size() == 0 || in_frame[0][3:0] != endp)
         return response_of("IN to the hub with nothing stored", PID_NAK);
       pid = in_frame[0][7:4];
--- a/tb/hub_controller_model.sv
+++ b/tb/hub_controller_model.sv
@@ -25,6 +25,12 @@
   int valid_waited = 0;
   int wait_wanted = 0;
 
+  // Bytes that the controller may still take on hc_out, or -1 for no limit
+  int take_limit = -1;
+
+  // A frame has begun on hc_out and is not yet taken whole
+  bit head_shown = 0;
+
   // hc_out as last seen, for the hold rule of the sender
   bit seen_valid = 0;
   bit seen_taken = 0;
@@ -43,6 +49,14 @@
   int stall_length = 0;
   bit in_beat = 0;
 
+  // Frames whose first byte moves at the coming edge, for the bench
+  byte_queue in_begun[$];
+
+  // With in_align at 0 or 1, the next hc_in frame waits for the last byte of the frame on
+  // hc_out, and its first byte moves on the edge that takes that byte or one edge earlier
+  int in_align = -1;
+  bit align_take = 0;
+
   initial begin
     hc_out_ready = 1'b0;
     hc_in_valid = 1'b0;
@@ -62,9 +76,13 @@
       return;
     end
 
-    // A byte offered and not taken stays on hc_out unchanged, unless a core reset clears it
-    if (reset_n !== 1'b1)
+    // A byte offered and not taken stays on hc_out unchanged, unless a core reset clears it.
+    // The reset also ends the frame that the controller was taking.
+    if (reset_n !== 1'b1) begin
       seen_valid = 0;
+      head_shown = 0;
+      out_bytes.delete();
+    end
     if (seen_valid && !seen_taken) begin
       if (hc_out_valid !== 1'b1)
         errors.push_back("hc_out_valid fell before its byte was taken");
@@ -73,7 +91,19 @@
                                    seen_data, seen_last, hc_out_data, hc_out_last));
     end
 
-    if (ready_low_cycles > 0) begin
+    if (align_take) begin
+      hc_out_ready = 1'b1;
+      align_take = 0;
+    end else if (in_align >= 0 && in_index < 0 && in_pending.size() != 0 && hc_out_valid === 1'b1 &&
+                 hc_out_last === 1'b1) begin
+      hc_out_ready = in_align == 0;
+      align_take = in_align == 1;
+      in_align = -1;
+    end else if (take_limit >= 0) begin
+      hc_out_ready = take_limit > 0;
+      if (hc_out_ready && hc_out_valid === 1'b1)
+        take_limit--;
+    end else if (ready_low_cycles > 0) begin
       hc_out_ready = 1'b0;
       ready_low_cycles--;
     end else if (ready_after_valid) begin
@@ -98,7 +128,7 @@
         in_index = -1;
       end
     end
-    if (in_index < 0 && in_pending.size() != 0) begin
+    if (in_index < 0 && in_pending.size() != 0 && in_align < 0) begin
       in_frame = in_pending.pop_front();
       stall_at = in_stall_at.pop_front();
       stall_length = in_stall_cycles.pop_front();
@@ -122,15 +152,20 @@
     end
 
     in_beat = hc_in_valid && hc_in_ready === 1'b1;
+    if (in_beat && in_index == 0)
+      in_begun.push_back(in_frame);
     seen_valid = hc_out_valid === 1'b1;
     seen_taken = hc_out_ready;
     seen_data = hc_out_data;
     seen_last = hc_out_last;
+    if (hc_out_valid === 1'b1)
+      head_shown = 1;
     if (hc_out_ready && hc_out_valid === 1'b1) begin
       out_bytes.push_back(hc_out_data);
       if (hc_out_last === 1'b1) begin
         out_frames.push_back(out_bytes);
         out_bytes.delete();
+        head_shown = 0;
       end
     end
   endfunction
@@ -146,8 +181,29 @@
     return in_index >= 0 || in_pending.size() != 0;
   endfunction
 
+  // After a failure only: drops the frames that the hub did not take, so that the run goes on
+  function automatic void abandon_in();
+    in_pending.delete();
+    in_stall_at.delete();
+    in_stall_cycles.delete();
+    in_index = -1;
+    in_align = -1;
+  endfunction
+
   function automatic void hold_ready_low(int cycles);
     ready_low_cycles = cycles;
   endfunction
 
+  function automatic void stall_out();
+    take_limit = 0;
+  endfunction
+
+  function automatic void take_out(int bytes);
+    take_limit = bytes;
+  endfunction
+
+  function automatic void release_out();
+    take_limit = -1;
+  endfunction
+
 endmodule
--- a/tb/hub_repeater_tt_tb.sv
+++ b/tb/hub_repeater_tt_tb.sv
@@ -300,6 +300,13 @@
     $display("[%0t] %s", $time, text);
   endfunction
 
+  // What a case is doing, for the messages of the common checks
+  string activity = "";
+
+  function automatic string activity_text();
+    return activity == "" ? "" : {" (", activity, ")"};
+  endfunction
+
   // Figures
   bit verbose = 0;
   real latency_max = 0.0;
@@ -658,7 +665,7 @@
     if (!decoded.crc_ok())
       fail($sformatf("hub response %s has a bad CRC", decoded.describe()));
     if (!item.response.accepts(decoded, reason))
-      fail(reason);
+      fail({reason, activity_text()});
     delay = (seen.times[0] - item.source.times[item.source.times.size()-1]) / core_period_ns;
     if (delay > RESPONSE_CYCLES)
       fail($sformatf("%s came %.1f cycles after the host packet", item.response.what, delay));
@@ -700,7 +707,7 @@
                         item.source.packet.pid != PID_SOF))
       fail($sformatf("port %0d sent %s in the idle window, which carries SOFs only", port, stream_text(seen)));
     if (item == null) begin
-      fail($sformatf("port %0d: unexpected packet %s", port, stream_text(seen)));
+      fail($sformatf("port %0d: unexpected packet %s%s", port, stream_text(seen), activity_text()));
       return;
     end
     if (item.any_prefix)
@@ -738,7 +745,8 @@
         fail($sformatf("port %0d: packet %0d from port %0d (%s) was not repeated", port, item.source.id,
                        item.source.port, item.source.packet != null ? item.source.packet.describe() : "raw"));
       else
-        fail($sformatf("no answer to packet %0d: expected %s", item.source.id, item.response.describe()));
+        fail($sformatf("no answer to packet %0d: expected %s%s", item.source.id, item.response.describe(),
+                       activity_text()));
       void'(pop_expectation(port));
       item.done = 1;
     end
@@ -1232,6 +1240,9 @@
   // Hub controller link
   int hc_frames = 0;
 
+  // Every frame that the controller takes, for the cases that check a list of their own
+  byte_queue link_log[$];
+
   function automatic string bytes_text(byte_queue bytes);
     string text = "";
     foreach (bytes[i])
@@ -1258,15 +1269,23 @@
       byte_queue wanted;
       frame = hc.out_frames.pop_front();
       hc_frames++;
+      link_log.push_back(frame);
       if (model.out_frames.size() == 0) begin
-        fail($sformatf("hc_out frame nobody sent: %s", bytes_text(frame)));
+        fail($sformatf("hc_out frame nobody sent: %s%s", bytes_text(frame), activity_text()));
       end else begin
         wanted = model.out_frames.pop_front();
         if (frame != wanted)
-          fail($sformatf("hc_out frame %s, expected %s", bytes_text(frame), bytes_text(wanted)));
-        model.out_frame_taken();
+          fail($sformatf("hc_out frame %s, expected %s%s", bytes_text(frame), bytes_text(wanted), activity_text()));
+        model.out_frame_taken(wanted);
       end
     end
+
+    // A frame that has begun on hc_out can no longer be superseded. A frame that begins on
+    // hc_in in the cycle that takes a SETUP's last byte counts as begun after that SETUP.
+    if (hc.head_shown && model.out_frames.size() != 0)
+      model.out_head_shown = 1;
+    while (hc.in_begun.size() != 0)
+      model.in_frame_begun(hc.in_begun.pop_front());
   endfunction
 
   bit started = 0;
--- a/tb/hub_repeater_tt_tests.svh
+++ b/tb/hub_repeater_tt_tests.svh
@@ -1429,14 +1429,34 @@
 
   // Hub controller link: stalls, a bad CRC, NAK until a frame is stored whole
   task automatic hc_frame_stored(byte_queue frame);
-    while (hc.in_busy())
+    int waited = 0;
+    while (hc.in_busy() && waited < 3000) begin
       @(posedge core_clk);
+      waited++;
+    end
+    if (hc.in_busy()) begin
+      fail($sformatf("frame %s not taken on hc_in in %0d cycles", bytes_text(frame), waited));
+      hc.abandon_in();
+      return;
+    end
     wait_cycles(10);
     model.in_frame_stored(frame);
-    if (hc_in_ready !== 1'b0)
+    if (!model.in_full)
+      expect_in_free("an endpoint 0 frame of an aborted transfer");
+    else if (hc_in_ready !== 1'b0)
       fail("hc_in_ready high while buffer 1 holds a frame");
   endtask
 
+  task automatic expect_in_free(string what);
+    int waited = 0;
+    while (hc_in_ready !== 1'b1 && waited < 100) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (hc_in_ready !== 1'b1)
+      fail($sformatf("%s: buffer 1 not freed, hc_in_ready still low", what));
+  endtask
+
   task automatic hub_in(bit [3:0] endp);
     host_window(400);
     host_send(make_token(PID_IN, HUB_ADDRESS, endp), 32, 8, 1);
@@ -1492,7 +1512,8 @@
       host_out_pid = token_pid == PID_SETUP ? PID_DATA1 : other_data_pid(data_pid);
 
     // With the controller ready, the stored frame must come out on hc_out
-    if (model.out_frames.size() > frames_before && hc.ready_low_cycles == 0 && hc.ready_random_percent == 0) begin
+    if (model.out_frames.size() > frames_before && hc.ready_low_cycles == 0 && hc.ready_random_percent == 0 &&
+        hc.take_limit < 0) begin
       int waited = 0;
       while (model.out_frames.size() != 0 && waited < 300) begin
         @(posedge core_clk);
@@ -1616,9 +1637,416 @@
     wait_cycles(100);
     reg_check(REG_LINK_STATUS, "frames taken by a controller that waits for valid");
     hc.ready_after_valid = 0;
+
+    // SETUP handling
+    setup_behind_out();
+    out_between_setups();
+    setup_supersession();
+    setup_retried();
+    setup_ignored();
+    setup_abort_in();
+    link_core_reset();
     warm_up();
   endtask
 
+  // SETUP acceptance, supersession and the abort of IN responses
+  function automatic byte_queue setup_frame(byte_queue data);
+    return with_header({PID_SETUP, 4'd0}, data);
+  endfunction
+
+  function automatic byte_queue out_frame(bit [3:0] endp, byte_queue data);
+    return with_header({PID_OUT, endp}, data);
+  endfunction
+
+  task automatic hub_ping(bit [3:0] endp);
+    host_window(300);
+    host_send(make_token(PID_PING, HUB_ADDRESS, endp), 32, 8, 1);
+    wait_port_done(0, 40);
+  endtask
+
+  // With the controller stalled, the next frame must show its first byte on hc_out
+  task automatic wait_shown(byte_queue frame, string what);
+    int waited = 0;
+    while (!hc.head_shown && waited < 200) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!hc.head_shown || hc.out_bytes.size() != 0 || hc_out_data !== frame[0])
+      fail($sformatf("%s: header %02h not shown on hc_out to the stalled controller (hc_out_valid %b, data %02h)",
+                     what, frame[0], hc_out_valid, hc_out_data));
+  endtask
+
+  // Frames taken since the last check
+  function automatic void check_taken(string what, byte_queue wanted[$]);
+    string seen_text = "";
+    string wanted_text = "";
+    bit same = link_log.size() == wanted.size();
+    foreach (link_log[i]) begin
+      seen_text = {seen_text, "[", bytes_text(link_log[i]), "] "};
+      if (same && link_log[i] != wanted[i])
+        same = 0;
+    end
+    foreach (wanted[i])
+      wanted_text = {wanted_text, "[", bytes_text(wanted[i]), "] "};
+    if (!same)
+      fail($sformatf("%s: the controller took %s, expected %s", what, seen_text == "" ? "nothing" : seen_text,
+                     wanted_text == "" ? "nothing" : wanted_text));
+    link_log.delete();
+  endfunction
+
+  // Controller released, then the case's list
+  task automatic drain_link(string what, byte_queue wanted[$]);
+    int waited = 0;
+    hc.release_out();
+    while (model.out_frames.size() != 0 && waited < 1000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    wait_cycles(100);
+    if (model.out_frames.size() != 0) begin
+      fail($sformatf("%s: %0d frames never reached the controller", what, model.out_frames.size()));
+      model.out_frames.delete();
+      model.out_full = 0;
+      model.out_head_shown = 0;
+    end
+    check_taken(what, wanted);
+  endtask
+
+  // Frame on hc_in, kept or dropped as the sequence intends
+  task automatic hc_frame_judged(byte_queue frame, bit kept, string what);
+    string intended = kept ? "kept" : "dropped";
+    hc_frame_stored(frame);
+    if (model.in_full != kept)
+      fail($sformatf("%s: the frame was meant to be %s, and its first byte did not move on the intended edge", what,
+                     intended));
+  endtask
+
+  // SETUP that gets no handshake
+  task automatic hub_setup_ignored(string what, bit [3:0] endp, bit [3:0] data_pid, byte_queue data,
+                                   bit bad_crc = 0, bit lost_end = 0);
+    usb_packet packet = make_data(data_pid, data);
+    hs_stream stream;
+    int last = packet.bytes.size() - 1;
+    int frames_before = model.out_frames.size();
+    if (bad_crc)
+      packet.bytes[last] ^= 8'h40;
+    stream = make_stream(0, packet, 32);
+
+    // The packet stops inside its CRC16 with no EOP. The model gets it one byte short.
+    if (lost_end) begin
+      repeat (5)
+        void'(stream.nibbles.pop_back());
+      stream.packet = packet.copy();
+      void'(stream.packet.bytes.pop_back());
+    end
+
+    activity = what;
+    host_window(300);
+    host_send(make_token(PID_SETUP, HUB_ADDRESS, endp), 32, 8, 0);
+    host_send_stream(stream, 8, 1);
+    wait_port_done(0, 60);
+    if (response_to.exists(stream.id) || model.out_frames.size() != frames_before)
+      fail($sformatf("%s: the reference model takes this SETUP", what));
+  endtask
+
+  // SETUP behind an untaken OUT frame
+  task automatic setup_behind_out();
+    byte_queue out_data = pattern_bytes(20, 100);
+    byte_queue setup_data = pattern_bytes(8, 101);
+    byte_queue wanted[$];
+    activity = "SETUP while buffer 0 holds an OUT frame";
+    link_log.delete();
+    hc.stall_out();
+    hub_out(PID_OUT, 4'd2, out_data);
+    wait_shown(out_frame(4'd2, out_data), activity);
+    hub_out(PID_OUT, 4'd2, pattern_bytes(4, 102));
+    hub_ping(4'd2);
+    hub_out(PID_SETUP, 4'd0, setup_data);
+    reg_check(REG_LINK_STATUS, activity);
+    wanted.push_back(out_frame(4'd2, out_data));
+    wanted.push_back(setup_frame(setup_data));
+    drain_link(activity, wanted);
+    activity = "";
+  endtask
+
+  // OUT frame between two SETUPs
+  task automatic out_between_setups();
+    byte_queue first = pattern_bytes(8, 103);
+    byte_queue out_data = pattern_bytes(12, 104);
+    byte_queue second = pattern_bytes(8, 105);
+    byte_queue wanted[$];
+    activity = "OUT frame between two SETUPs";
+    link_log.delete();
+    hc.stall_out();
+    hub_out(PID_SETUP, 4'd0, first);
+    wait_shown(setup_frame(first), activity);
+    hub_out(PID_OUT, 4'd0, out_data);
+    hub_ping(4'd0);
+    hub_out(PID_SETUP, 4'd0, second);
+    wanted.push_back(setup_frame(first));
+    wanted.push_back(out_frame(4'd0, out_data));
+    wanted.push_back(setup_frame(second));
+    drain_link(activity, wanted);
+    activity = "";
+  endtask
+
+  // Three SETUPs and an OUT with the controller stalled. The third SETUP supersedes the
+  // second before it is shown, so the second and its OUT data never reach the controller.
+  task automatic setup_supersession();
+    byte_queue first = pattern_bytes(8, 106);
+    byte_queue second = pattern_bytes(8, 107);
+    byte_queue out_data = pattern_bytes(16, 108);
+    byte_queue third = pattern_bytes(8, 109);
+    byte_queue next_out = pattern_bytes(24, 110);
+    byte_queue wanted[$];
+    activity = "three SETUPs and an OUT with the controller stalled";
+    link_log.delete();
+    hc.stall_out();
+    hub_out(PID_SETUP, 4'd0, first);
+    wait_shown(setup_frame(first), activity);
+    reg_check(REG_LINK_STATUS, "one SETUP shown, buffer 0 free");
+    hub_ping(4'd0);
+    hub_out(PID_SETUP, 4'd0, second);
+    hub_out(PID_OUT, 4'd0, out_data);
+    reg_check(REG_LINK_STATUS, "OUT frame of the pending SETUP");
+    hub_out(PID_SETUP, 4'd0, third);
+    wait_shown(setup_frame(first), "first SETUP still shown after the third");
+    reg_check(REG_LINK_STATUS, "OUT frame dropped with the superseded SETUP");
+    hub_ping(4'd0);
+    wanted.push_back(setup_frame(first));
+    wanted.push_back(setup_frame(third));
+    drain_link(activity, wanted);
+
+    // The third SETUP's own transfer goes on
+    activity = "OUT data after a superseded SETUP";
+    hub_out(PID_OUT, 4'd0, next_out);
+    wait_cycles(50);
+    wanted.delete();
+    wanted.push_back(out_frame(4'd0, next_out));
+    check_taken(activity, wanted);
+    activity = "";
+  endtask
+
+  // A SETUP resent after a lost ACK is a SETUP like any other. Once shown it goes to the
+  // controller again, and a pending copy is superseded by the resent one.
+  task automatic setup_retried();
+    byte_queue first = pattern_bytes(8, 147);
+    byte_queue second = pattern_bytes(8, 148);
+    byte_queue third = pattern_bytes(8, 149);
+    byte_queue wanted[$];
+    activity = "SETUP resent after a lost ACK";
+    link_log.delete();
+    hub_out(PID_SETUP, 4'd0, first);
+    hub_out(PID_SETUP, 4'd0, first);
+    hc.stall_out();
+    hub_out(PID_SETUP, 4'd0, second);
+    wait_shown(setup_frame(second), activity);
+    hub_out(PID_SETUP, 4'd0, third);
+    hub_out(PID_SETUP, 4'd0, third);
+    wanted.push_back(setup_frame(first));
+    wanted.push_back(setup_frame(first));
+    wanted.push_back(setup_frame(second));
+    wanted.push_back(setup_frame(third));
+    drain_link(activity, wanted);
+    activity = "";
+  endtask
+
+  // SETUPs that get no handshake
+  task automatic setup_ignored();
+    byte_queue first = pattern_bytes(8, 111);
+    byte_queue second = pattern_bytes(8, 112);
+    byte_queue out_data = pattern_bytes(9, 119);
+    byte_queue wanted[$];
+    link_log.delete();
+    hub_setup_ignored("SETUP to endpoint 1", 4'd1, PID_DATA0, pattern_bytes(8, 113));
+    wait_cycles(200);
+    check_taken("SETUP to endpoint 1", wanted);
+
+    activity = "damaged SETUPs with both slots held";
+    hc.stall_out();
+    hub_out(PID_SETUP, 4'd0, first);
+    wait_shown(setup_frame(first), activity);
+    hub_out(PID_SETUP, 4'd0, second);
+    hub_setup_ignored("SETUP with a bad CRC16, both slots held", 4'd0, PID_DATA0, pattern_bytes(8, 114), 1);
+    hub_setup_ignored("SETUP with 7 data bytes, both slots held", 4'd0, PID_DATA0, pattern_bytes(7, 115));
+    hub_setup_ignored("SETUP with 9 data bytes, both slots held", 4'd0, PID_DATA0, pattern_bytes(9, 116));
+    hub_setup_ignored("SETUP with DATA1, both slots held", 4'd0, PID_DATA1, pattern_bytes(8, 117));
+    hub_setup_ignored("SETUP data cut before its EOP, both slots held", 4'd0, PID_DATA0, pattern_bytes(8, 118),
+                      0, 1);
+    hub_setup_ignored("SETUP to endpoint 1, both slots held", 4'd1, PID_DATA0, pattern_bytes(8, 113));
+    activity = "damaged SETUPs with both slots held";
+    wait_shown(setup_frame(first), activity);
+    wanted.push_back(setup_frame(first));
+    wanted.push_back(setup_frame(second));
+    drain_link(activity, wanted);
+
+    // OUT data after the ignored SETUPs
+    activity = "OUT data after the ignored SETUPs";
+    hub_out(PID_OUT, 4'd0, out_data);
+    wait_cycles(50);
+    wanted.delete();
+    wanted.push_back(out_frame(4'd0, out_data));
+    check_taken(activity, wanted);
+    activity = "";
+  endtask
+
+  // IN side of an aborted transfer
+  task automatic setup_abort_in();
+    byte_queue stale = with_header({PID_DATA1, 4'd0}, pattern_bytes(12, 120));
+    byte_queue fresh = with_header({PID_DATA1, 4'd0}, pattern_bytes(5, 121));
+    byte_queue other = with_header({PID_DATA0, 4'd1}, pattern_bytes(7, 122));
+    byte_queue late = with_header({PID_DATA1, 4'd0}, pattern_bytes(3, 123));
+    byte_queue stall = filled_bytes(1, {PID_STALL, 4'd0});
+    byte_queue same_edge = with_header({PID_DATA1, 4'd0}, pattern_bytes(4, 124));
+    byte_queue early = with_header({PID_DATA1, 4'd0}, pattern_bytes(6, 125));
+    byte_queue last = with_header({PID_DATA1, 4'd0}, pattern_bytes(2, 132));
+    byte_queue setups[4];
+    byte_queue wanted[$];
+    for (int i = 0; i < 4; i++)
+      setups[i] = pattern_bytes(8, 126 + i);
+    link_log.delete();
+
+    // Stale response, sent once without the host's ACK
+    activity = "endpoint 0 response stored before a new SETUP";
+    hub_out(PID_SETUP, 4'd0, setups[0]);
+    hc.send_frame(stale);
+    hc_frame_judged(stale, 1, activity);
+    hub_in(4'd0);
+    hub_setup_ignored("SETUP to endpoint 1 with a response stored", 4'd1, PID_DATA0, pattern_bytes(8, 130));
+    hub_setup_ignored("SETUP with a bad CRC16 with a response stored", 4'd0, PID_DATA0, pattern_bytes(8, 131), 1);
+    activity = "endpoint 0 response stored before a new SETUP";
+    hub_in(4'd0);
+
+    // New SETUP drops it
+    hub_out(PID_SETUP, 4'd0, setups[1]);
+    expect_in_free(activity);
+    hub_in(4'd0);
+    reg_check(REG_LINK_STATUS, activity);
+    hc.send_frame(fresh);
+    hc_frame_judged(fresh, 1, activity);
+    hub_in(4'd0);
+    host_ack_hub();
+
+    // Frames begun while a SETUP is outstanding
+    activity = "frames begun on hc_in while a SETUP is outstanding";
+    hc.stall_out();
+    hub_out(PID_SETUP, 4'd0, setups[2]);
+    wait_shown(setup_frame(setups[2]), activity);
+    hc.send_frame(other);
+    hc_frame_judged(other, 1, activity);
+    hub_in(4'd1);
+    host_ack_hub();
+    hc.send_frame(late);
+    hc_frame_judged(late, 0, activity);
+    hub_in(4'd0);
+    hc.send_frame(stall);
+    hc_frame_judged(stall, 0, activity);
+    hub_in(4'd0);
+
+    // First byte with the SETUP's last byte
+    activity = "frame begun on the edge that takes the SETUP's last byte";
+    if (hc_in_ready !== 1'b1)
+      fail($sformatf("%s: hc_in_ready low with buffer 1 free", activity));
+    hc.in_align = 0;
+    hc.send_frame(same_edge);
+    hc.release_out();
+    hc_frame_judged(same_edge, 1, activity);
+    hub_in(4'd0);
+    host_ack_hub();
+
+    // First byte one edge earlier
+    activity = "frame begun one edge before the SETUP's last byte";
+    hc.stall_out();
+    hub_out(PID_SETUP, 4'd0, setups[3]);
+    wait_shown(setup_frame(setups[3]), activity);
+    if (hc_in_ready !== 1'b1)
+      fail($sformatf("%s: hc_in_ready low with buffer 1 free", activity));
+    hc.in_align = 1;
+    hc.send_frame(early);
+    hc.release_out();
+    hc_frame_judged(early, 0, activity);
+    hub_in(4'd0);
+    hc.send_frame(last);
+    hc_frame_judged(last, 1, activity);
+    hub_in(4'd0);
+    host_ack_hub();
+
+    for (int i = 0; i < 4; i++)
+      wanted.push_back(setup_frame(setups[i]));
+    check_taken("SETUPs of the IN abort cases", wanted);
+    activity = "";
+  endtask
+
+  // Core reset with both slots held and a SETUP half out on hc_out
+  task automatic link_core_reset();
+    byte_queue first = pattern_bytes(8, 140);
+    byte_queue held = with_header({PID_DATA0, 4'd1}, pattern_bytes(4, 143));
+    byte_queue frame = with_header({PID_DATA0, 4'd1}, pattern_bytes(6, 145));
+    byte_queue setup_data = pattern_bytes(8, 144);
+    byte_queue wanted[$];
+    hs_stream stream;
+    int waited = 0;
+    activity = "core reset with a SETUP half out on hc_out";
+    link_log.delete();
+    hc.stall_out();
+    hub_out(PID_SETUP, 4'd0, first);
+    wait_shown(setup_frame(first), activity);
+    hc.take_out(4);
+    while (hc.out_bytes.size() < 4 && waited < 100) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (hc.out_bytes.size() != 4)
+      fail($sformatf("%s: the controller took %0d bytes of the SETUP, 4 wanted", activity, hc.out_bytes.size()));
+    hub_out(PID_SETUP, 4'd0, pattern_bytes(8, 141));
+    hub_out(PID_OUT, 4'd0, pattern_bytes(16, 142));
+    hc.send_frame(held);
+    hc_frame_stored(held);
+    sof_running = 0;
+    wait_all_done();
+
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    wait_cycles(4);
+    check_core_reset_outputs(activity);
+    hc.release_out();
+    wait_cycles(40);
+    check_core_reset_outputs(activity);
+
+    // The hub's address is 0 again, so the host's SETUP goes to the default address
+    activity = "first cycle after a core reset";
+    stream = make_stream(0, make_data(PID_DATA0, setup_data), 32);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    model.reset_core();
+    hc.send_frame(frame);
+    host_send(make_token(PID_SETUP, 7'd0, 4'd0), 32, 8, 0);
+
+    // The core leaves reset on the second edge, and buffer 1 is free
+    repeat (4)
+      @(posedge core_clk);
+    @(negedge core_clk);
+    if (hc_in_ready !== 1'b1)
+      fail($sformatf("%s: hc_in_ready still low four cycles after the core reset", activity));
+    host_send_stream(stream, 8, 1);
+    wait_port_done(0, 60);
+    if (acked(stream))
+      host_out_pid = PID_DATA1;
+    hc_frame_stored(frame);
+    wanted.push_back(setup_frame(setup_data));
+    drain_link(activity, wanted);
+
+    // Back in service
+    configure_hub_hs();
+    start_sofs(microframe, 100);
+    wait_sofs(1);
+    hub_in(4'd1);
+    host_ack_hub();
+    hub_out(PID_OUT, 4'd0, pattern_bytes(10, 146));
+    reg_check(REG_LINK_STATUS, activity);
+    activity = "";
+  endtask
+
   // Register map: reset values, access types, unmapped addresses
   task automatic test_registers();
     bit [11:0] unmapped[$];
