// Transaction-level reference model of hub_repeater_tt
package hub_reference;
  import usb_packet_pkg::*;

  localparam int PORTS = 4;

  // Register addresses
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_HUB_CTRL      = 12'h004;
  localparam bit [11:0] REG_HUB_STATUS    = 12'h008;
  localparam bit [11:0] REG_HUB_EVENT     = 12'h00c;
  localparam bit [11:0] REG_UFRAME_LENGTH = 12'h010;
  localparam bit [11:0] REG_PORT_CTRL     = 12'h020;
  localparam bit [11:0] REG_PORT_STATUS   = 12'h030;
  localparam bit [11:0] REG_TT_STATUS     = 12'h040;
  localparam bit [11:0] REG_TT_CTRL       = 12'h04c;
  localparam bit [11:0] REG_LINK_STATUS   = 12'h060;
  localparam bit [31:0] ID_VALUE          = 32'h4855_4200;

  function automatic bit [11:0] port_ctrl_address(int p);
    return REG_PORT_CTRL + 12'(4 * (p - 1));
  endfunction

  function automatic bit [11:0] port_status_address(int p);
    return REG_PORT_STATUS + 12'(4 * (p - 1));
  endfunction

  function automatic bit [11:0] tt_status_address(int n);
    return REG_TT_STATUS + 12'(4 * (n - 1));
  endfunction

  function automatic bit [11:0] tt_ctrl_address(int n);
    return REG_TT_CTRL + 12'(4 * (n - 1));
  endfunction

  // Receive reset in mid-packet: nibbles of any content allowed between its
  // assertion and the regenerated EOP, from the core side's two-flop synchronizer
  localparam int RX_RESET_UNSPECIFIED_NIBBLES = 3;

  // An APB access whose setup phase is sampled within this many apb_pclk edges
  // after core_rst_n rises still gets the error of the core reset
  localparam int APB_CORE_RESET_EDGES = 4;

  // SPLIT window in upstream receive edges, from the SPLIT's P_rx_active fall to the
  // token's rise. The outcome between the two bounds is free, and the bench keeps out of it.
  localparam int SPLIT_TOKEN_KEPT_EDGES = 53;
  localparam int SPLIT_TOKEN_DROPPED_EDGES = 60;

  localparam bit [1:0] SPEED_HS = 2'b00;
  localparam bit [1:0] SPEED_FS = 2'b01;
  localparam bit [1:0] SPEED_LS = 2'b10;

  // Where a host packet goes inside the hub
  localparam int TARGET_NONE = -1;
  localparam int TARGET_HUB  = 0;

  // What the hub must send upstream after one host packet
  class hub_response;
    bit [3:0] pids[$];
    usb_packet packet;
    string what;
    bit optional;

    function bit accepts(usb_packet seen, output string reason);
      bit pid_ok = 0;
      reason = "";
      foreach (pids[i])
        if (seen.pid == pids[i])
          pid_ok = 1;
      if (!pid_ok) begin
        reason = $sformatf("%s answered with %s", what, pid_name(seen.pid));
        return 0;
      end
      if (packet != null && packet.pid == seen.pid && !packet.same_as(seen)) begin
        reason = $sformatf("%s answered with %s, expected %s with other contents", what,
                           seen.describe(), packet.describe());
        return 0;
      end
      return 1;
    endfunction

    function string describe();
      string text = "";
      foreach (pids[i])
        text = {text, i == 0 ? "" : "/", pid_name(pids[i])};
      return $sformatf("%s (%s)", what, text);
    endfunction
  endclass

  function automatic hub_response response_of(string what, bit [3:0] pid, usb_packet packet = null);
    hub_response response = new;
    response.what = what;
    response.pids.push_back(pid);
    response.packet = packet;
    return response;
  endfunction

  // One packet that must appear at one transmit port
  localparam int EXPECT_REPEAT   = 0;
  localparam int EXPECT_RESPONSE = 1;

  class port_expectation;
    int kind;
    hs_stream source;
    hub_response response;
    bit may_be_cut;
    bit any_prefix;
    bit sync_loss_ok;
    bit may_be_absent;
    real start_before_ns;
    bit done;
    hs_stream seen;
  endclass

  // One transaction held by a TT. A non-periodic entry keeps its buffer after
  // its result went out (OLD) and answers a repeated complete-split again,
  // until a start-split of the same endpoint or a TT short of buffers takes it.
  localparam int ENTRY_PENDING = 0;
  localparam int ENTRY_READY   = 1;
  localparam int ENTRY_OLD     = 2;

  class tt_entry;
    bit periodic;
    bit [1:0] et;
    bit low_speed;
    bit [3:0] token_pid;
    bit [6:0] addr;
    bit [3:0] endp;
    usb_packet data;
    int buffer;
    int state;
    bit done;
    bit [3:0] result_pid;
    byte_queue result_data;

    function bit is_in();
      return token_pid == PID_IN;
    endfunction

    function string describe();
      return $sformatf("%s %s addr %0d endp %0d", periodic ? "periodic" : "non-periodic",
                       pid_name(token_pid), addr, endp);
    endfunction
  endclass

  // The full-speed or low-speed transaction that a TT must run on its port
  // A replaced periodic descriptor may or may not have run when it was replaced
  class fs_expected;
    tt_entry entry;
    usb_packet token;
    usb_packet data;
    bit optional;
  endclass

  class tt_model;
    int number;
    tt_entry entries[$];
    bit reserved_used[2];
    fs_expected fs_queue[$];
  endclass

  class hub_model;
    // Registers
    bit [6:0] hub_address;
    bit hub_suspend;
    bit port_enable[PORTS];
    bit [1:0] port_speed[PORTS];
    bit port_suspend[PORTS];
    bit port_reset[PORTS];
    bit babble_disabled[PORTS];
    bit chirp_seen[PORTS];
    bit resume_seen[PORTS];
    bit sof_lost;

    // Frame timer as seen from the host's SOFs
    int sofs_seen;
    bit [10:0] frame_number;
    bit [2:0] uframe;
    bit uframe_known;

    // Packet context of the decoder
    int target;
    usb_packet split;
    usb_packet token;
    bit expect_data;

    // Hub controller link. The OUT toggle is unknown from reset to the first SETUP.
    // out_frames holds the frames for hc_out in the order that the controller must take
    // them, and out_head_shown is set once the first of them has begun on hc_out. out_full
    // is buffer 0, which holds OUT frames only, since SETUPs have slots of their own.
    bit out_full;
    bit out_toggle_known;
    bit [3:0] out_data_pid;
    byte_queue out_frames[$];
    bit out_head_shown;
    bit in_full;
    byte_queue in_frame;
    bit in_sent;

    // A frame arriving on hc_in, and whether it belongs to an aborted transfer
    bit in_arriving;
    bit [3:0] in_arriving_endp;
    bit in_arriving_stale;

    // Translators and the shared bulk buffers
    tt_model tts[PORTS];
    bit shared_used[8];
    tt_entry last_entry;

    function new();
      for (int n = 1; n < PORTS; n++) begin
        tts[n] = new;
        tts[n].number = n;
      end
      reset_core();
    endfunction

    // Core reset returns every register and buffer to its reset state
    function void reset_core();
      hub_address = 7'd0;
      hub_suspend = 0;
      sof_lost = 0;
      sofs_seen = 0;
      frame_number = 0;
      uframe = 0;
      uframe_known = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_enable[p] = 0;
        port_speed[p] = SPEED_HS;
        port_suspend[p] = 0;
        port_reset[p] = 0;
        babble_disabled[p] = 0;
        chirp_seen[p] = 0;
        resume_seen[p] = 0;
      end
      target = TARGET_NONE;
      split = null;
      token = null;
      expect_data = 0;
      out_full = 0;
      out_toggle_known = 0;
      out_data_pid = PID_DATA0;
      out_frames.delete();
      out_head_shown = 0;
      in_full = 0;
      in_sent = 0;
      in_frame.delete();
      in_arriving = 0;
      in_arriving_endp = 0;
      in_arriving_stale = 0;
      for (int n = 1; n < PORTS; n++) begin
        tts[n].entries.delete();
        tts[n].fs_queue.delete();
        tts[n].reserved_used[0] = 0;
        tts[n].reserved_used[1] = 0;
      end
      foreach (shared_used[i])
        shared_used[i] = 0;
    endfunction

    // Registers
    function void write_register(bit [11:0] byte_address, bit [31:0] value);
      bit [11:0] address = {byte_address[11:2], 2'b00};
      case (address)
        REG_HUB_CTRL: begin
          hub_address = value[6:0];
          hub_suspend = value[8];
        end
        REG_HUB_EVENT: begin
          if (value[0])
            sof_lost = 0;
          for (int p = 0; p < PORTS; p++)
            if (value[1+p])
              resume_seen[p] = 0;
        end
        REG_PORT_CTRL, REG_PORT_CTRL + 4, REG_PORT_CTRL + 8: begin
          int p = (address - REG_PORT_CTRL) / 4 + 1;
          port_enable[p] = value[0];
          port_speed[p] = value[2:1];
          port_suspend[p] = value[3];
          port_reset[p] = value[4];
        end
        REG_PORT_STATUS, REG_PORT_STATUS + 4, REG_PORT_STATUS + 8: begin
          int p = (address - REG_PORT_STATUS) / 4 + 1;
          if (value[1])
            chirp_seen[p] = 0;
          if (value[2])
            babble_disabled[p] = 0;
        end
        REG_TT_CTRL, REG_TT_CTRL + 4, REG_TT_CTRL + 8: begin
          int n = (address - REG_TT_CTRL) / 4 + 1;
          if (value[0])
            clear_tt(n);
        end
        default: ;
      endcase
    endfunction

    function bit mapped(bit [11:0] byte_address);
      bit [11:0] address = {byte_address[11:2], 2'b00};
      case (address)
        REG_ID, REG_HUB_CTRL, REG_HUB_STATUS, REG_HUB_EVENT, REG_UFRAME_LENGTH,
        REG_PORT_CTRL, REG_PORT_CTRL + 4, REG_PORT_CTRL + 8,
        REG_PORT_STATUS, REG_PORT_STATUS + 4, REG_PORT_STATUS + 8,
        REG_TT_STATUS, REG_TT_STATUS + 4, REG_TT_STATUS + 8,
        REG_TT_CTRL, REG_TT_CTRL + 4, REG_TT_CTRL + 8,
        REG_LINK_STATUS:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    // Expected read value; bits outside mask are not predicted here
    function void read_register(bit [11:0] byte_address, output bit [31:0] value, output bit [31:0] mask,
                                output bit error);
      bit [11:0] address = {byte_address[11:2], 2'b00};
      value = 0;
      mask = 32'hffff_ffff;
      error = !mapped(address);
      case (address)
        REG_ID:
          value = ID_VALUE;
        REG_HUB_CTRL:
          value = {23'd0, hub_suspend, 1'b0, hub_address};
        REG_HUB_STATUS: begin
          value[0] = sofs_seen >= 2;
          value[1] = sof_lost;
          value[14:4] = frame_number;
          value[18:16] = uframe;
          mask = sofs_seen >= 2 ? 32'h0000_7ff3 : 32'h0000_0002;
          if (uframe_known)
            mask[18:16] = 3'b111;
        end
        REG_HUB_EVENT: begin
          value[0] = sof_lost;
          for (int p = 0; p < PORTS; p++)
            value[1+p] = resume_seen[p];
          mask = 32'h0000_0001;
        end
        REG_UFRAME_LENGTH: begin
          value = 32'd15000;
          mask = sofs_seen >= 2 ? 32'h0 : 32'hffff_ffff;
        end
        REG_PORT_CTRL, REG_PORT_CTRL + 4, REG_PORT_CTRL + 8: begin
          int p = (address - REG_PORT_CTRL) / 4 + 1;
          value = {27'd0, port_reset[p], port_suspend[p], port_speed[p], port_enable[p] && !babble_disabled[p]};
        end
        REG_PORT_STATUS, REG_PORT_STATUS + 4, REG_PORT_STATUS + 8: begin
          int p = (address - REG_PORT_STATUS) / 4 + 1;
          value[2] = babble_disabled[p];
          mask = 32'h0000_0004;
        end
        REG_TT_STATUS, REG_TT_STATUS + 4, REG_TT_STATUS + 8: begin
          int n = (address - REG_TT_STATUS) / 4 + 1;
          value[9:8] = 2'(reserved_in_use(n));
          mask = 32'h0000_0300;
        end
        REG_TT_CTRL, REG_TT_CTRL + 4, REG_TT_CTRL + 8:
          value = 0;
        REG_LINK_STATUS: begin
          value = {30'd0, in_full, out_full};
        end
        default: begin
          value = 0;
          mask = 32'hffff_ffff;
        end
      endcase
    endfunction

    // Repeater connectivity
    function bit downstream_repeats(int p);
      return port_enable[p] && !babble_disabled[p] && !port_suspend[p] && !port_reset[p] &&
             port_speed[p] == SPEED_HS;
    endfunction

    function bit [PORTS-1:0] route(int source);
      bit [PORTS-1:0] ports = 0;
      if (source == 0) begin
        for (int p = 1; p < PORTS; p++)
          ports[p] = downstream_repeats(p);
      end else begin
        ports[0] = downstream_repeats(source);
      end
      return ports;
    endfunction

    function void babble(int p);
      babble_disabled[p] = 1;
      port_enable[p] = 0;
    endfunction

    // One packet from the host with a good or a bad CRC, after idle_cycles of idle line
    function hub_response host_packet(usb_packet packet, int idle_cycles = 0);
      bit good = packet.crc_ok();
      hub_response response = null;

      if (packet.pid == PID_SOF) begin
        if (good) begin
          if (sofs_seen > 0 && packet.frame() != frame_number) begin
            uframe = 0;
            uframe_known = 1;
          end else begin
            uframe++;
          end
          sofs_seen++;
          frame_number = packet.frame();
        end
        target = TARGET_NONE;
        expect_data = 0;
        return null;
      end

      if (packet.pid == PID_SPLIT) begin
        token = null;
        expect_data = 0;
        if (good && packet.split_hub() == hub_address && packet.split_port() >= 1 &&
            packet.split_port() <= 3) begin
          target = packet.split_port();
          split = packet;
        end else begin
          target = TARGET_NONE;
          split = null;
        end
        return null;
      end

      if (is_token_pid(packet.pid)) begin
        expect_data = 0;
        if (!good) begin
          target = TARGET_NONE;
          split = null;
          return null;
        end
        token = packet;
        if (split != null && target > 0 && idle_cycles <= SPLIT_TOKEN_KEPT_EDGES) begin
          usb_packet split_packet = split;
          split = null;
          response = tt_token(target, split_packet, packet);
          if (expect_data)
            split = split_packet;
          else
            target = TARGET_NONE;
          return response;
        end
        split = null;
        if (packet.addr() == hub_address && (packet.pid == PID_SETUP || packet.pid == PID_OUT)) begin
          target = TARGET_HUB;
          expect_data = 1;
          return null;
        end
        if (packet.addr() == hub_address && packet.pid == PID_IN) begin
          target = TARGET_HUB;
          return hub_in(packet.endp());
        end
        if (packet.addr() == hub_address && packet.pid == PID_PING) begin
          target = TARGET_NONE;
          return response_of("PING to the hub", out_full ? PID_NAK : PID_ACK);
        end
        target = TARGET_NONE;
        return null;
      end

      if (is_data_pid(packet.pid)) begin
        if (!expect_data || token == null) begin
          target = TARGET_NONE;
          return null;
        end
        expect_data = 0;
        if (target == TARGET_HUB)
          response = hub_out_data(token, packet);
        else if (target > 0 && split != null)
          response = tt_data(target, split, token, packet);
        target = TARGET_NONE;
        split = null;
        return response;
      end

      if (is_handshake_pid(packet.pid)) begin
        if (packet.pid == PID_ACK && target == TARGET_HUB && in_sent) begin
          in_full = 0;
          in_sent = 0;
          in_frame.delete();
        end
        target = TARGET_NONE;
        return null;
      end

      target = TARGET_NONE;
      return null;
    endfunction

    // Hub controller link, host to hub
    function hub_response hub_out_data(usb_packet token_packet, usb_packet data);
      byte_queue frame;
      if (token_packet.pid == PID_SETUP)
        return hub_setup(token_packet, data);
      if (!data.crc_ok() || data.payload_length() > 64)
        return null;

      // The host lost our ACK and resent the packet: ACK it again and drop it
      if (token_packet.pid == PID_OUT && out_toggle_known && data.pid != out_data_pid)
        return response_of("hub OUT data resent with the last accepted toggle", PID_ACK);

      if (out_full)
        return response_of("hub OUT data while its buffer is full", PID_NAK);
      out_full = 1;
      out_toggle_known = 1;
      out_data_pid = data.pid == PID_DATA0 ? PID_DATA1 : PID_DATA0;
      frame.push_back({token_packet.pid, token_packet.endp()});
      foreach (data.bytes[i])
        if (i > 0 && i < data.bytes.size() - 2)
          frame.push_back(data.bytes[i]);
      out_frames.push_back(frame);
      return response_of("hub OUT data", PID_ACK);
    endfunction

    function bit is_setup_frame(byte_queue frame);
      return frame.size() != 0 && frame[0][7:4] == PID_SETUP;
    endfunction

    // A SETUP is outstanding until the controller has taken its last byte
    function bit setup_outstanding();
      foreach (out_frames[i])
        if (is_setup_frame(out_frames[i]))
          return 1;
      return 0;
    endfunction

    // Every good SETUP to endpoint 0 is taken, whatever the buffers hold. It supersedes a
    // SETUP not yet shown, together with the OUT frame accepted after that one, and aborts
    // an endpoint 0 response on the IN side.
    function hub_response hub_setup(usb_packet token_packet, usb_packet data);
      byte_queue frame;
      int superseded = -1;
      if (token_packet.endp() != 0 || data.pid != PID_DATA0 || !data.crc_ok() || data.payload_length() != 8)
        return null;

      foreach (out_frames[i])
        if (superseded < 0 && is_setup_frame(out_frames[i]) && (i > 0 || !out_head_shown))
          superseded = i;
      while (superseded >= 0 && out_frames.size() > superseded) begin
        if (!is_setup_frame(out_frames[out_frames.size()-1]))
          out_full = 0;
        void'(out_frames.pop_back());
      end

      if (in_full && in_frame.size() != 0 && in_frame[0][3:0] == 4'd0) begin
        in_full = 0;
        in_sent = 0;
        in_frame.delete();
      end
      if (in_arriving && in_arriving_endp == 4'd0)
        in_arriving_stale = 1;

      out_toggle_known = 1;
      out_data_pid = PID_DATA1;
      frame.push_back({PID_SETUP, 4'd0});
      foreach (data.bytes[i])
        if (i > 0 && i < data.bytes.size() - 2)
          frame.push_back(data.bytes[i]);
      out_frames.push_back(frame);
      return response_of("SETUP to the hub", PID_ACK);
    endfunction

    function void out_frame_taken(byte_queue frame);
      if (!is_setup_frame(frame))
        out_full = 0;
      out_head_shown = 0;
    endfunction

    // Hub controller link, hub to host. The controller gives the first byte of a frame, and
    // the bench tells the model once the frame is stored whole.
    function void in_frame_begun(byte_queue frame);
      in_arriving = 1;
      in_arriving_endp = frame[0][3:0];
      in_arriving_stale = in_arriving_endp == 4'd0 && setup_outstanding();
    endfunction

    // An endpoint 0 frame begun before the latest SETUP was taken is dropped, and buffer 1 stays free
    function void in_frame_stored(byte_queue frame);
      in_arriving = 0;
      if (in_arriving_stale) begin
        in_arriving_stale = 0;
        return;
      end
      in_frame = frame;
      in_full = 1;
      in_sent = 0;
    endfunction

    function hub_response hub_in(bit [3:0] endp);
      bit [3:0] pid;
      byte_queue payload;
      if (endp == 4'd0 && setup_outstanding())
        return response_of("IN to endpoint 0 of the hub while a SETUP is outstanding", PID_NAK);
      if (!in_full || in_frame.size() == 0 || in_frame[0][3:0] != endp)
        return response_of("IN to the hub with nothing stored", PID_NAK);
      pid = in_frame[0][7:4];
      if (is_data_pid(pid)) begin
        for (int i = 1; i < in_frame.size(); i++)
          payload.push_back(in_frame[i]);
        in_sent = 1;
        return response_of("IN to the hub", pid, make_data(pid, payload));
      end
      in_full = 0;
      in_frame.delete();
      return response_of("IN to the hub, handshake only", pid, make_handshake(pid));
    endfunction

    // Translators
    function bit take_buffer(int n, output int buffer);
      for (int r = 0; r < 2; r++)
        if (!tts[n].reserved_used[r]) begin
          tts[n].reserved_used[r] = 1;
          buffer = 2 * n + r;
          return 1;
        end
      foreach (shared_used[i])
        if (!shared_used[i]) begin
          shared_used[i] = 1;
          buffer = 8 + i;
          return 1;
        end
      buffer = -1;
      return 0;
    endfunction

    function void give_buffer(int n, int buffer);
      if (buffer >= 8)
        shared_used[buffer - 8] = 0;
      else if (buffer >= 2)
        tts[n].reserved_used[buffer - 2 * n] = 0;
    endfunction

    function void clear_tt(int n);
      foreach (tts[n].entries[i])
        if (!tts[n].entries[i].periodic)
          give_buffer(n, tts[n].entries[i].buffer);
      tts[n].entries.delete();
      tts[n].fs_queue.delete();
    endfunction

    function bit is_periodic(bit [1:0] et);
      return et == ET_ISO || et == ET_INTERRUPT;
    endfunction

    // The key is device address, endpoint number and direction; a complete-split
    // must also carry the token of the start-split
    function int find_entry(int n, usb_packet split_packet, usb_packet token_packet, bit match_token);
      bit periodic = is_periodic(split_packet.split_et());
      foreach (tts[n].entries[i]) begin
        tt_entry entry = tts[n].entries[i];
        if (entry.periodic == periodic && entry.addr == token_packet.addr() && entry.endp == token_packet.endp() &&
            entry.is_in() == (token_packet.pid == PID_IN) &&
            (!match_token || entry.token_pid == token_packet.pid))
          return i;
      end
      return -1;
    endfunction

    function tt_entry new_entry(usb_packet split_packet, usb_packet token_packet, usb_packet data);
      tt_entry entry = new;
      entry.et = split_packet.split_et();
      entry.periodic = is_periodic(entry.et);
      entry.low_speed = entry.et != ET_ISO && split_packet.split_s();
      entry.token_pid = token_packet.pid;
      entry.addr = token_packet.addr();
      entry.endp = token_packet.endp();
      entry.data = data;
      entry.buffer = -1;
      entry.state = ENTRY_PENDING;
      entry.done = 0;
      return entry;
    endfunction

    function void queue_fs(int n, tt_entry entry, usb_packet token_packet, usb_packet data);
      fs_expected item = new;
      item.entry = entry;
      item.token = token_packet;
      item.data = data;
      tts[n].fs_queue.push_back(item);
    endfunction

    // An OLD buffer of this TT, one holding a handshake before one holding IN data.
    // Among equals the choice is the design's, so the bench avoids relying on it.
    function int reclaim_candidate(int n);
      int data_index = -1;
      foreach (tts[n].entries[i]) begin
        tt_entry entry = tts[n].entries[i];
        if (!entry.periodic && entry.state == ENTRY_OLD) begin
          if (!is_data_pid(entry.result_pid))
            return i;
          if (data_index < 0)
            data_index = i;
        end
      end
      return data_index;
    endfunction

    // A start-split: returns null when the TT gives no handshake (periodic)
    function hub_response start_split(int n, usb_packet split_packet, usb_packet token_packet, usb_packet data);
      tt_entry entry = new_entry(split_packet, token_packet, data);
      int index;
      string what = $sformatf("start-split of %s", entry.describe());

      last_entry = null;
      if (entry.periodic) begin
        // a start-split expires the live descriptor of the same endpoint
        index = find_entry(n, split_packet, token_packet, 0);
        if (index >= 0) begin
          foreach (tts[n].fs_queue[i])
            if (tts[n].fs_queue[i].entry == tts[n].entries[index])
              tts[n].fs_queue[i].optional = 1;
          tts[n].entries.delete(index);
        end
        if (!(entry.et == ET_ISO && !entry.is_in())) begin
          tts[n].entries.push_back(entry);
          last_entry = entry;
        end
        queue_fs(n, entry, token_packet, data);
        return null;
      end

      index = find_entry(n, split_packet, token_packet, 0);
      if (index >= 0 && tts[n].entries[index].state != ENTRY_OLD) begin
        last_entry = tts[n].entries[index];
        return response_of({"repeated ", what}, PID_ACK);
      end
      if (index >= 0) begin
        entry.buffer = tts[n].entries[index].buffer;
        tts[n].entries.delete(index);
      end else if (!take_buffer(n, entry.buffer)) begin
        index = reclaim_candidate(n);
        if (index < 0)
          return response_of({what, " with no free buffer"}, PID_NAK);
        entry.buffer = tts[n].entries[index].buffer;
        tts[n].entries.delete(index);
      end
      tts[n].entries.push_back(entry);
      last_entry = entry;
      queue_fs(n, entry, token_packet, data);
      return response_of(what, PID_ACK);
    endfunction

    // A periodic complete-split that matches nothing gets ERR, a non-periodic one nothing
    function hub_response complete_split(int n, usb_packet split_packet, usb_packet token_packet);
      int index = find_entry(n, split_packet, token_packet, 1);
      tt_entry entry;
      string what;
      if (index < 0 && is_periodic(split_packet.split_et()))
        return response_of("periodic complete-split that matches nothing", PID_ERR, make_handshake(PID_ERR));
      if (index < 0)
        return null;
      entry = tts[n].entries[index];
      what = $sformatf("complete-split of %s", entry.describe());
      if (entry.state == ENTRY_PENDING)
        return response_of({what, " before its result"}, PID_NYET);
      if (entry.periodic)
        tts[n].entries.delete(index);
      else
        entry.state = ENTRY_OLD;
      if (is_data_pid(entry.result_pid))
        return response_of(what, entry.result_pid, make_data(entry.result_pid, entry.result_data));
      return response_of(what, entry.result_pid, make_handshake(entry.result_pid));
    endfunction

    // SPLIT then token: IN start-splits and every complete-split are answered here
    function hub_response tt_token(int n, usb_packet split_packet, usb_packet token_packet);
      if (token_packet.pid == PID_PING)
        return null;
      if (split_packet.split_sc())
        return complete_split(n, split_packet, token_packet);
      if (token_packet.pid != PID_IN) begin
        expect_data = 1;
        return null;
      end
      return start_split(n, split_packet, token_packet, null);
    endfunction

    // SPLIT, OUT or SETUP, then data: the start-split of an OUT
    function hub_response tt_data(int n, usb_packet split_packet, usb_packet token_packet, usb_packet data);
      if (split_packet.split_sc() || !data.crc_ok() || data.payload_length() > 64)
        return null;
      return start_split(n, split_packet, token_packet, data);
    endfunction

    // The device's answer on the full-speed side, once the TT has taken it
    function void fs_result(tt_entry entry, bit [3:0] pid, byte_queue data);
      entry.done = 1;
      entry.state = ENTRY_READY;
      entry.result_pid = pid;
      entry.result_data = data;
    endfunction

    function int reserved_in_use(int n);
      return int'(tts[n].reserved_used[0]) + int'(tts[n].reserved_used[1]);
    endfunction

  endclass

endpackage
