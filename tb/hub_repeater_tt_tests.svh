// Test sequences of hub_repeater_tt_tb, one task per run

  // Bring-up: traffic may start after the first SOF; the timer locks at the second
  task automatic bring_up(int first_microframe, bit wait_lock = 0);
    reset_all();
    configure_hub_hs();
    start_sofs(first_microframe, 200);
    wait_sofs(wait_lock ? 2 : 1);
  endtask

  task automatic expect_register_body(bit [11:0] address, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read_body(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value, bit [31:0] mask, string what);
    bench_call call = new(CALL_EXPECT_REG);
    call.address = address;
    call.value = value;
    call.mask = mask;
    call.what = what;
    serve(call);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    reg_read(address, data);
  endtask

  // Runs of six to eight ones between single zeros, then a longer run, so that
  // the encoder stuffs at every bit position of its nibble and a zero follows
  // one or two bits after a stuffed bit
  function automatic byte_queue ones_runs_bytes(int length, int seed);
    byte_queue data;
    bit bits[$];
    int run;
    for (int k = 0; bits.size() < 8 * length; k++) begin
      run = (k % 5 == 4) ? 13 + (seed + k) % 4 : 6 + (seed * 3 + k) % 3;
      repeat (run)
        bits.push_back(1'b1);
      bits.push_back(1'b0);
    end
    for (int i = 0; i < length; i++) begin
      bit [7:0] value;
      for (int b = 0; b < 8; b++)
        value[b] = bits[8 * i + b];
      data.push_back(value);
    end
    return data;
  endfunction

  // High-speed transactions
  task automatic hs_out_body(bit [6:0] addr, bit [3:0] endp, byte_queue data, int gap);
    host_window(data.size() * 5 / 2 + 80);
    host_send_body(make_token(PID_OUT, addr, endp), 32, gap, 0);
    host_send_body(make_data(PID_DATA0, data), 32, gap, 1);
  endtask

  task automatic hs_in_body(int port, bit [6:0] addr, bit [3:0] endp, byte_queue data, int gap, real phase_ns);
    host_window(data.size() * 5 / 2 + 120);
    host_send_body(make_token(PID_IN, addr, endp), 32, gap, 1);
    wait_port_done(port, 4);
    if (phase_ns > 0.0)
      shift_rx_phase(rx_on_b[port], phase_ns);
    device_send_stream_body(port, make_stream(port, make_data(PID_DATA0, data), 32), gap, 0);
    wait_port_done(0, 8);
  endtask

  task automatic hs_out(bit [6:0] addr, bit [3:0] endp, byte_queue data, int gap = 8);
    bench_call call = new(CALL_HS_OUT);
    call.device_address = addr;
    call.endpoint = endp;
    call.data = data;
    call.gap = gap;
    serve(call);
  endtask

  task automatic hs_in(int port, bit [6:0] addr, bit [3:0] endp, byte_queue data, int gap = 8,
                       real phase_ns = 0.0);
    bench_call call = new(CALL_HS_IN);
    call.port = port;
    call.device_address = addr;
    call.endpoint = endp;
    call.data = data;
    call.gap = gap;
    call.phase_ns = phase_ns;
    serve(call);
  endtask

  // Split transactions through TT n
  function automatic bit split_s(int n, bit [1:0] et, bit [3:0] token_pid, bit complete);
    if (et == ET_ISO)
      return !complete && token_pid != PID_IN;
    return model.port_speed[n] == SPEED_LS;
  endfunction

  task automatic start_split_body(int n, bit [1:0] et, bit [3:0] token_pid, bit [6:0] addr, bit [3:0] endp,
                                  bit [3:0] data_pid, byte_queue payload, bit [6:0] hub, output tt_entry entry);
    bit e = et == ET_ISO && token_pid != PID_IN;
    usb_packet split = make_split(hub, 1'b0, 7'(n), split_s(n, et, token_pid, 0), e, et);
    host_window(payload.size() * 5 / 2 + 200);
    host_send_body(split, 32, 8, 0);
    if (token_pid == PID_IN) begin
      host_send_body(make_token(token_pid, addr, endp), 32, 8, 1);
    end else begin
      host_send_body(make_token(token_pid, addr, endp), 32, 8, 0);
      host_send_body(make_data(data_pid, payload), 32, 8, 1);
    end
    entry = model.last_entry;
    model.last_entry = null;
    wait_port_done(0, 40);
  endtask

  task automatic complete_split_body(int n, bit [1:0] et, bit [3:0] token_pid, bit [6:0] addr, bit [3:0] endp,
                                     bit [6:0] hub);
    usb_packet split = make_split(hub, 1'b1, 7'(n), split_s(n, et, token_pid, 1), 1'b0, et);
    host_window(300);
    host_send_body(split, 32, 8, 0);
    host_send_body(make_token(token_pid, addr, endp), 32, 8, 1);
    wait_port_done(0, 40);
  endtask

  task automatic start_split(int n, bit [1:0] et, bit [3:0] token_pid, bit [6:0] addr, bit [3:0] endp,
                             bit [3:0] data_pid, byte_queue payload, output tt_entry entry,
                             input bit [6:0] hub = HUB_ADDRESS);
    bench_call call = new(CALL_START_SPLIT);
    call.translator = n;
    call.endpoint_type = et;
    call.token_pid = token_pid;
    call.device_address = addr;
    call.endpoint = endp;
    call.data_pid = data_pid;
    call.data = payload;
    call.hub = hub;
    serve(call);
    entry = call.entry;
  endtask

  task automatic complete_split(int n, bit [1:0] et, bit [3:0] token_pid, bit [6:0] addr, bit [3:0] endp,
                                input bit [6:0] hub = HUB_ADDRESS);
    bench_call call = new(CALL_COMPLETE_SPLIT);
    call.translator = n;
    call.endpoint_type = et;
    call.token_pid = token_pid;
    call.device_address = addr;
    call.endpoint = endp;
    call.hub = hub;
    serve(call);
  endtask

  // A low-speed transaction takes about 10,000 cycles, so 60,000 means it never ran
  task automatic wait_entry(tt_entry entry);
    int waited = 0;
    if (entry == null)
      return;
    while (!entry.done && waited < 60000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!entry.done)
      fail($sformatf("the full-speed transaction of %s never ended", entry.describe()));
  endtask

  function automatic bit fs_pending(int n);
    if (fs_state[n] != 0)
      return 1;
    foreach (model.tts[n].fs_queue[i])
      if (!model.tts[n].fs_queue[i].optional)
        return 1;
    return 0;
  endfunction

  task automatic wait_fs_idle(int n);
    for (int waited = 0; fs_pending(n) && waited < 60000; waited++)
      @(posedge core_clk);
    if (fs_pending(n))
      fail($sformatf("TT%0d left start-splits unrun on the full-speed bus", n));
    wait_cycles(fs_margin_cycles + 20);
  endtask

  // Periodic complete-splits go in the microframes after the full-speed one,
  // again after a NYET
  task automatic complete_periodic(int n, bit [1:0] et, bit [3:0] token_pid, bit [6:0] addr, bit [3:0] endp,
                                   tt_entry entry);
    for (int attempt = 0; attempt < 3; attempt++) begin
      bit pending = entry != null && !entry.done;
      complete_split(n, et, token_pid, addr, endp);
      if (!pending)
        return;
      wait_sofs(1);
    end
  endtask

  // A short burst of high-speed traffic, so that every run measures latency
  task automatic warm_up_body();
    hs_out_body(7'd21, 4'd1, pattern_bytes(32, 1), 8);
    hs_in_body(1, 7'd21, 4'd2, pattern_bytes(16, 2), 8, 0.0);
    hs_in_body(3, 7'd23, 4'd2, pattern_bytes(16, 3), 8, 0.0);
  endtask

  task automatic warm_up();
    bench_call call = new(CALL_WARM_UP);
    serve(call);
  endtask

  // The call process
  initial begin
    forever begin
      bench_call call;
      while (calls.size() == 0)
        @(call_event);
      call = calls.pop_front();
      case (call.operation)
        CALL_HOST_SEND:
          host_send_stream_body(call.stream, call.gap, call.wait_sent, call.may_be_cut);
        CALL_DEVICE_SEND:
          device_send_stream_body(call.port, call.stream, call.gap, call.may_be_cut);
        CALL_REG_WRITE:
          reg_write_body(call.address, call.value);
        CALL_REG_READ:
          reg_read_body(call.address, call.value);
        CALL_REG_CHECK:
          reg_check_body(call.address, call.what);
        CALL_EXPECT_REG:
          expect_register_body(call.address, call.value, call.mask, call.what);
        CALL_HS_OUT:
          hs_out_body(call.device_address, call.endpoint, call.data, call.gap);
        CALL_HS_IN:
          hs_in_body(call.port, call.device_address, call.endpoint, call.data, call.gap, call.phase_ns);
        CALL_START_SPLIT:
          start_split_body(call.translator, call.endpoint_type, call.token_pid, call.device_address,
                           call.endpoint, call.data_pid, call.data, call.hub, call.entry);
        CALL_COMPLETE_SPLIT:
          complete_split_body(call.translator, call.endpoint_type, call.token_pid, call.device_address,
                              call.endpoint, call.hub);
        default:
          warm_up_body();
      endcase
      call.done = 1;
      ->call_done_event;
    end
  end

  // Translator ports at full and low speed
  task automatic ports_to_tt_mode(bit [1:0] speed1, bit [1:0] speed2, bit [1:0] speed3);
    configure_port(1, 1, speed1);
    configure_port(2, 1, speed2);
    configure_port(3, 1, speed3);
    dev1.address = 7'd31;
    dev2.address = 7'd32;
    dev3.address = 7'd33;
    wait_cycles(40);
    check_port_outputs();
  endtask

  task automatic ports_to_hs();
    for (int p = 1; p < 4; p++)
      configure_port(p, 1, SPEED_HS);
    wait_cycles(40);
    check_port_outputs();
  endtask

  // Device bit rates off by the given fractions, and answers at turnaround times
  // that step through the TT's bit clock
  task automatic device_clocks(real error1, real error2, real error3);
    dev1.rate_error = error1;
    dev2.rate_error = error2;
    dev3.rate_error = error3;
    dev1.turnaround_step = 0.7;
    dev2.turnaround_step = 0.7;
    dev3.turnaround_step = 0.7;
  endtask

  task automatic clear_translators();
    for (int n = 1; n < 4; n++)
      reg_write(tt_ctrl_address(n), 32'h1);
    wait_cycles(100);
    for (int n = 1; n < 4; n++)
      expect_register(tt_status_address(n), 32'h0, 32'h0001_033f, $sformatf("TT%0d after clear_tt", n));
  endtask

  // Sustained traffic, then idle
  task automatic test_workload();
    tt_entry entries[6];
    tt_entry bulk_in;
    int sofs_before;
    watchdog_ns = 1.5e6;
    set_rx_clock(0, 0, 500.0, 0.1);
    set_rx_clock(1, 1, -500.0, 0.1);
    set_rx_clock(2, 0, 500.0, 0.1);
    set_rx_clock(3, 1, -500.0, 0.1);
    bring_up(5);
    load_start_ns = $realtime;

    // 1024-byte packets both ways at high speed
    for (int p = 1; p < 4; p++) begin
      hs_out(7'(20 + p), 4'd1, pattern_bytes(1024, p));
      hs_in(p, 7'(20 + p), 4'd2, pattern_bytes(1024, 10 + p));
    end

    // Back-to-back packets at the shortest interpacket gap that the EB
    // resynchronizes in (8 nibbles), both ways
    host_window(1200);
    for (int i = 0; i < 3; i++)
      host_send(make_token(PID_OUT, 7'd22, 4'd1), 32, 8, 0);
    host_send(make_data(PID_DATA0, pattern_bytes(200, 7)), 32, 8, 0);
    host_send(make_data(PID_DATA1, pattern_bytes(200, 8)), 32, 8, 1);
    wait_port_done(2, 4);
    device_send(2, make_data(PID_DATA0, pattern_bytes(100, 9)), 32, 8);
    device_send(2, make_handshake(PID_ACK), 32, 8);
    device_send(2, make_data(PID_DATA1, pattern_bytes(100, 10)), 32, 8);
    wait_all_done();

    // Splits on all three TTs: periodic start-splits right after an SOF, so that
    // their full-speed transactions run in the next microframe and their
    // complete-splits go in the one after
    ports_to_tt_mode(SPEED_FS, SPEED_FS, SPEED_FS);
    wait_sofs(1);
    dev1.answer(4'd1, PID_DATA0, pattern_bytes(8, 14));
    start_split(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd1, PID_DATA0, no_bytes(), entries[3]);
    dev2.answer(4'd4, PID_DATA0, no_bytes(), 1);
    start_split(2, ET_ISO, PID_OUT, 7'd32, 4'd4, PID_DATA0, pattern_bytes(64, 15), entries[4]);
    dev3.answer(4'd1, PID_ACK, no_bytes());
    start_split(3, ET_INTERRUPT, PID_OUT, 7'd33, 4'd1, PID_DATA1, pattern_bytes(4, 16), entries[5]);
    dev1.answer(4'd2, PID_ACK, no_bytes());
    start_split(1, ET_BULK, PID_OUT, 7'd31, 4'd2, PID_DATA0, pattern_bytes(64, 11), entries[0]);
    dev2.answer(4'd3, PID_DATA1, pattern_bytes(64, 12));
    start_split(2, ET_BULK, PID_IN, 7'd32, 4'd3, PID_DATA0, no_bytes(), entries[1]);
    dev3.answer(4'd0, PID_ACK, no_bytes());
    start_split(3, ET_CONTROL, PID_SETUP, 7'd33, 4'd0, PID_DATA0, pattern_bytes(8, 13), entries[2]);
    dev3.answer(4'd5, PID_DATA1, ones_runs_bytes(64, 7));
    start_split(3, ET_BULK, PID_IN, 7'd33, 4'd5, PID_DATA0, no_bytes(), bulk_in);
    complete_split(1, ET_BULK, PID_OUT, 7'd31, 4'd2);

    // Frames to and from the hub controller while the TTs run. The rounds end well
    // inside this microframe, so the complete-splits still go two SOFs on.
    sofs_before = sofs_sent;
    hub_link_round(160);
    hub_link_round(170);
    if (sofs_sent != sofs_before)
      fail("the hub link rounds ran into the next microframe");
    wait_sofs(2);
    complete_periodic(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd1, entries[3]);
    complete_periodic(3, ET_INTERRUPT, PID_OUT, 7'd33, 4'd1, entries[5]);

    // More hub link traffic while the TTs run their bulk and control transactions
    hub_link_round(180);
    for (int i = 0; i < 3; i++)
      wait_entry(entries[i]);
    wait_fs_idle(2);
    complete_split(1, ET_BULK, PID_OUT, 7'd31, 4'd2);
    complete_split(2, ET_BULK, PID_IN, 7'd32, 4'd3);
    complete_split(3, ET_CONTROL, PID_SETUP, 7'd33, 4'd0);
    wait_entry(bulk_in);
    complete_split(3, ET_BULK, PID_IN, 7'd33, 4'd5);
    wait_all_done();
    load_end_ns = $realtime;

    // Idle: link up at high speed, SOFs only, TTs empty. The window holds one SOF.
    clear_translators();
    reg_check(REG_LINK_STATUS, "before the idle window");
    ports_to_hs();
    wait_sofs(1);
    idle_start_ns = $realtime;
    idle_window = 1;
    wait_sofs(1);
    idle_window = 0;
    idle_end_ns = $realtime;
    for (int n = 1; n < 4; n++)
      expect_register(tt_status_address(n), 32'h0, 32'h0001_033f, $sformatf("TT%0d after the idle window", n));
    reg_check(REG_LINK_STATUS, "after the idle window");
    workload_figures = 1;
  endtask

  // The hub's own endpoint: a SETUP and a 64-byte OUT for the controller, and a
  // 64-byte frame from it that the host reads and acknowledges
  task automatic hub_link_round(int seed);
    byte_queue frame = with_header(8'h31, pattern_bytes(64, seed));
    hub_out(PID_SETUP, 4'd0, pattern_bytes(8, seed + 1));
    hub_out(PID_OUT, 4'd1, pattern_bytes(64, seed + 2));
    hc.send_frame(frame);
    hc_frame_stored(frame);
    hub_in(4'd1);
    host_ack_hub();
  endtask

  // Receive and core clocks at opposite 500 ppm extremes, 1024-byte packets
  // with worst-case stuffing from every port, the start phase swept over a cycle.
  // Each packet moves the receive edges on by 3/32 of a period, a round by 3/8,
  // so that each port's eight packets start at eight phases spread over the cycle.
  task automatic test_ppm(real rx_ppm);
    byte_queue ones = filled_bytes(1024, 8'hff);
    real phase_step = period_ns * 3.0 / 32.0;
    watchdog_ns = 1.5e6;
    for (int p = 0; p < 4; p++)
      set_rx_clock(p, 0, rx_ppm, 0.1);
    sof_interval_cycles = 15000.0 * (1.0 + core_ppm * 1.0e-6) / (1.0 + rx_ppm * 1.0e-6);
    note($sformatf("SOF interval %.2f core cycles", sof_interval_cycles));
    bring_up(0);
    for (int round = 0; round < 8; round++) begin
      host_window(2600);
      shift_rx_phase(0, phase_step);
      host_send(make_token(PID_OUT, 7'(21 + round % 3), 4'd1), 32, 8, 0);
      host_send(make_data(PID_DATA0, ones), 32, 8, 1);
      for (int port = 1; port < 4; port++)
        hs_in(port, 7'(20 + port), 4'd2, ones, 8, phase_step);
    end
    wait_all_done();
  endtask

  // Line states: port reset and chirp, suspend and resume, connectivity, collisions
  task automatic watch_drive(int port, bit [1:0] value, int cycles, output int seen_cycles);
    seen_cycles = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (tx_drive(port) === value)
        seen_cycles++;
    end
  endtask

  // A high-speed device idles at SE0 through a suspend and after it, so every
  // port must keep its connect throughout
  task automatic expect_connect(int first, int last, int cycles, string what);
    longint end_cycle = core_cycle + cycles;
    int reads = 0;
    int lost[4] = '{0, 0, 0, 0};
    while (core_cycle < end_cycle) begin
      for (int p = first; p <= last; p++) begin
        bit [31:0] data;
        read_register(port_status_address(p), data);
        if (data[0] !== 1'b1)
          lost[p]++;
      end
      reads++;
      wait_cycles(100);
    end
    for (int p = first; p <= last; p++)
      if (lost[p] != 0)
        fail($sformatf("%s: PORT%0d_STATUS.connect read 0 in %0d of %0d reads over %0d cycles", what, p, lost[p],
                       reads, cycles));
  endtask

  // Misses of one group of cases, for the log
  task automatic report_misses(string what, int count_before);
    note($sformatf("%s: %0d checks missed", what, errors - count_before));
  endtask

  task automatic suspend_keeps_connect();
    for (int p = 1; p < 4; p++)
      set_idle_line(p, LS_SE0);
    expect_connect(1, 3, 400, "idle high-speed ports");

    // Selective suspend, SOFs go on
    for (int p = 1; p < 4; p++) begin
      configure_port(p, 1, SPEED_HS, 1);
      expect_connect(p, p, 3000, "suspended high-speed port at SE0");
      configure_port(p, 1, SPEED_HS, 0);
      expect_connect(p, p, 800, "high-speed port after its suspend");
    end

    // Hub suspend, no SOFs
    sof_running = 0;
    wait_all_done();
    reg_write(REG_HUB_CTRL, {23'd0, 1'b1, 1'b0, HUB_ADDRESS});
    expect_connect(1, 3, 3000, "high-speed ports at SE0 with the hub suspended");
    reg_write(REG_HUB_CTRL, {24'd0, 1'b0, HUB_ADDRESS});
    expect_connect(1, 3, 800, "high-speed ports after the hub suspend");
    start_sofs(microframe, 100);
    wait_sofs(1);
  endtask

  // The set of ports is taken when a packet from upstream starts, so a port made
  // ineligible in mid-packet still gets all of it. A port put in reset also drives SE0 over it.
  task automatic port_change_in_packet();
    bit [31:0] values[4] = '{32'h0, 32'h9, 32'h11, 32'h3};
    int offsets[5] = '{20, 65, 110, 155, 200};
    int count = 0;
    for (int v = 0; v < 4; v++) begin
      for (int p = 1; p < 4; p++) begin
        hs_stream stream;
        int offset = offsets[count % 5];
        count++;
        activity = $sformatf("PORT%0d_CTRL written %h %0d cycles into a 300-byte packet", p, values[v], offset);
        host_window(900);
        stream = make_stream(0, make_data(PID_DATA0, pattern_bytes(300, 200 + count)), 32);
        host_send_stream(stream, 8, 0);
        while (stream.times.size() == 0)
          @(posedge core_clk);
        wait_cycles(offset);
        if (values[v] == 32'h3)
          configure_port(p, 1, SPEED_FS);
        else if (values[v] == 32'h9)
          configure_port(p, 1, SPEED_HS, 1);
        else if (values[v] == 32'h0)
          configure_port(p, 0, SPEED_HS);
        else
          reg_write(port_ctrl_address(p), values[v]);
        wait_cycles(20);
        if (values[v] == 32'h11 && tx_drive(p) !== DRIVE_SE0)
          fail($sformatf("dn%0d_tx_linestate is %b while PORT%0d_CTRL.reset is set%s", p, tx_drive(p), p,
                         activity_text()));
        wait_all_done();
        configure_port(p, 1, SPEED_HS);
        wait_cycles(40);
        check_port_outputs();
      end
    end
    activity = "";
    hs_out(7'd22, 4'd1, pattern_bytes(40, 190));
  endtask

  task automatic test_linestate();
    int seen;
    int errors_before;
    watchdog_ns = 4.0e6;
    bring_up(0);
    warm_up();

    // Port reset drives SE0 and keeps repeated packets off the port; the chirp K is seen
    reg_write(port_ctrl_address(1), 32'h11);
    wait_cycles(20);
    if (dn1_tx_linestate !== DRIVE_SE0)
      fail($sformatf("dn1_tx_linestate is %b while PORT1_CTRL.reset is set", dn1_tx_linestate));
    hs_out(7'd22, 4'd1, pattern_bytes(40, 20));
    set_idle_line(1, LS_K);
    watch_drive(1, DRIVE_SE0, 1200, seen);
    if (seen != 1200)
      fail("dn1 stopped driving SE0 during the chirp");
    set_idle_line(1, LS_SE0);
    wait_cycles(50);
    expect_register(port_status_address(1), 32'h2, 32'h2, "chirp K during port reset");
    reg_write(port_status_address(1), 32'h2);
    expect_register(port_status_address(1), 32'h0, 32'h2, "chirp_seen after W1C");
    reg_write(port_ctrl_address(1), 32'h1);
    wait_cycles(20);
    if (dn1_tx_linestate !== DRIVE_RELEASE)
      fail($sformatf("dn1_tx_linestate is %b after the port reset", dn1_tx_linestate));
    hs_out(7'd22, 4'd1, pattern_bytes(40, 21));

    // Only high-speed ports that are enabled and not suspended get repeated packets,
    // and a disabled port's packets are not repeated upstream
    configure_port(1, 1, SPEED_FS);
    configure_port(2, 1, SPEED_HS, 1);
    configure_port(3, 0, SPEED_HS);
    wait_cycles(20);
    if (dn2_tx_suspend !== 1'b1 || dn1_tx_suspend !== 1'b0)
      fail("dnN_tx_suspend does not follow PORTn_CTRL.suspend");
    hs_out(7'd22, 4'd1, pattern_bytes(64, 23));
    device_send(3, make_data(PID_DATA0, pattern_bytes(16, 24)), 32, 8);
    wait_all_done();
    ports_to_hs();
    hs_out(7'd22, 4'd1, pattern_bytes(64, 25));

    // Two downstream packets that overlap: the first SOP wins, the other is not repeated at all
    host_window(1000);
    begin
      hs_stream first = make_stream(1, make_data(PID_DATA0, pattern_bytes(80, 26)), 32);
      hs_stream second = make_stream(3, make_data(PID_DATA1, pattern_bytes(80, 27)), 32);
      device_send_stream(1, first, 8);
      wait_cycles(20);
      second.id = next_stream_id++;
      phy_dn3.send(second, 8);
      wait_all_done();
    end

    // A downstream packet that arrives while the hub sends its own packet is not repeated
    hc.send_frame(with_header(8'h31, pattern_bytes(48, 28)));
    while (hc.in_busy())
      @(posedge core_clk);
    wait_cycles(10);
    model.in_frame_stored(with_header(8'h31, pattern_bytes(48, 28)));
    host_window(600);
    host_send(make_token(PID_IN, HUB_ADDRESS, 4'd1), 32, 8, 1);
    while (!phy_up.capturing)
      @(posedge core_clk);
    begin
      hs_stream late = make_stream(2, make_data(PID_DATA0, pattern_bytes(8, 29)), 32);
      late.id = next_stream_id++;
      phy_dn2.send(late, 0);
    end
    wait_all_done(100);
    host_send(make_handshake(PID_ACK), 32, 8, 1);
    wait_all_done(60);
    reg_check(REG_LINK_STATUS, "frame acknowledged");

    // Suspend: no SOFs, the lines idle at J
    sof_running = 0;
    wait_all_done();
    reg_write(REG_HUB_CTRL, {23'd0, 1'b1, 1'b0, HUB_ADDRESS});
    configure_port(2, 1, SPEED_HS, 1);
    wait_cycles(20);
    if (up_tx_suspend !== 1'b1)
      fail("up_tx_suspend does not follow HUB_CTRL.hub_suspend");
    for (int p = 0; p < 4; p++)
      set_idle_line(p, LS_J);
    wait_cycles(200);

    // Resume from the suspended port dn2: K is driven upstream while it lasts
    set_idle_line(2, LS_K);
    watch_drive(0, DRIVE_K, 2400, seen);
    set_idle_line(2, LS_J);
    if (seen == 0)
      fail("resume K on dn2 was not driven upstream");
    wait_cycles(600);
    if (tx_drive(0) !== DRIVE_RELEASE)
      fail($sformatf("up_tx_linestate is %b 600 cycles after the resume K ended", tx_drive(0)));
    expect_register(REG_HUB_EVENT, 32'h8, 32'h8, "resume_seen of port 2");
    reg_write(REG_HUB_EVENT, 32'h8);
    expect_register(REG_HUB_EVENT, 32'h0, 32'h8, "resume_seen after W1C");

    // Resume from the host: K is driven on enabled ports that are not suspended
    set_idle_line(0, LS_K);
    watch_drive(1, DRIVE_K, 2400, seen);
    set_idle_line(0, LS_J);
    if (seen == 0)
      fail("resume K from upstream was not driven on dn1");
    wait_cycles(600);
    for (int p = 1; p < 4; p++)
      if (tx_drive(p) !== DRIVE_RELEASE)
        fail($sformatf("dn%0d_tx_linestate is %b 600 cycles after the host's resume K ended", p, tx_drive(p)));
    expect_register(REG_HUB_EVENT, 32'h2, 32'h2, "resume_seen of port 0");
    reg_write(REG_HUB_EVENT, 32'h2);

    // Back to high-speed operation
    for (int p = 0; p < 4; p++)
      set_idle_line(p, LS_SE0);
    reg_write(REG_HUB_CTRL, {24'd0, 1'b0, HUB_ADDRESS});
    configure_port(2, 1, SPEED_HS, 0);
    wait_cycles(100);
    for (int p = 0; p < 4; p++)
      if (tx_drive(p) !== DRIVE_RELEASE)
        fail($sformatf("port %0d drive is %b after suspend ended", p, tx_drive(p)));
    if (up_tx_suspend !== 1'b0 || dn2_tx_suspend !== 1'b0)
      fail("suspend outputs still high after suspend ended");
    start_sofs(microframe, 100);
    wait_sofs(1);
    warm_up();
    errors_before = errors;
    suspend_keeps_connect();
    report_misses("suspend_keeps_connect", errors_before);
    errors_before = errors;
    port_change_in_packet();
    report_misses("port_change_in_packet", errors_before);
    errors_before = errors;
    own_drive_no_connect();
    report_misses("own_drive_no_connect", errors_before);
    errors_before = errors;
    own_packets_no_connect();
    report_misses("own_packets_no_connect", errors_before);
  endtask

  // Our own drive on a port without a device: connect must stay 0 through it and after it,
  // and a device that comes later must still connect

  function automatic void attach_device(int port, bit attached);
    case (port)
      1: dev1.attached = attached;
      2: dev2.attached = attached;
      default: dev3.attached = attached;
    endcase
  endfunction

  function automatic void echo_drive(bit echo);
    phy_dn1.echo_drive = echo;
    phy_dn2.echo_drive = echo;
    phy_dn3.echo_drive = echo;
  endfunction

  function automatic string echo_text(bit echo);
    if (echo)
      return ", drive seen on the line";
    return "";
  endfunction

  function automatic string speed_name(bit [1:0] speed);
    if (speed == SPEED_HS)
      return "high-speed";
    if (speed == SPEED_FS)
      return "full-speed";
    return "low-speed";
  endfunction

  // Connect moves only after 300 cycles of a changed line, so reads back to back see every change
  task automatic watch_connect(bit [3:1] values, int cycles, string what);
    longint start_cycle = core_cycle;
    int reads = 0;
    int wrong[4] = '{0, 0, 0, 0};
    longint first_wrong[4] = '{0, 0, 0, 0};
    while (core_cycle < start_cycle + cycles) begin
      for (int p = 1; p < 4; p++) begin
        bit [31:0] data;
        read_register(port_status_address(p), data);
        if (data[0] !== values[p]) begin
          if (wrong[p] == 0)
            first_wrong[p] = core_cycle - start_cycle;
          wrong[p]++;
        end
      end
      reads++;
    end
    for (int p = 1; p < 4; p++)
      if (wrong[p] != 0)
        fail($sformatf("%s: PORT%0d_STATUS.connect read %b in %0d of %0d reads over %0d cycles, first at cycle %0d",
                       what, p, !values[p], wrong[p], reads, cycles, first_wrong[p]));
  endtask

  // Cycles that a port spent in one drive state from entry first of its drive history on
  function automatic longint drive_time(int port, int first, bit [1:0] value);
    bit [1:0] history[$];
    longint cycles[$];
    longint total = 0;
    case (port)
      0: begin history = phy_up.drive_history; cycles = phy_up.drive_cycles; end
      1: begin history = phy_dn1.drive_history; cycles = phy_dn1.drive_cycles; end
      2: begin history = phy_dn2.drive_history; cycles = phy_dn2.drive_cycles; end
      default: begin history = phy_dn3.drive_history; cycles = phy_dn3.drive_cycles; end
    endcase
    for (int i = first; i < history.size(); i++)
      if (history[i] == value)
        total += (i + 1 < history.size() ? cycles[i+1] : core_cycle) - cycles[i];
    return total;
  endfunction

  function automatic int drive_entries(int port);
    case (port)
      0: return phy_up.drive_history.size();
      1: return phy_dn1.drive_history.size();
      2: return phy_dn2.drive_history.size();
      default: return phy_dn3.drive_history.size();
    endcase
  endfunction

  // Ports at the given speeds. A full-speed or low-speed device connects from its J and
  // then leaves; a high-speed port is disabled until its connect has fallen at SE0.
  task automatic empty_ports(bit [1:0] speeds[4], string what);
    bit [3:1] present;
    for (int p = 1; p < 4; p++) begin
      present[p] = speeds[p] != SPEED_HS;
      attach_device(p, present[p]);
      configure_port(p, present[p], speeds[p]);
    end
    wait_cycles(450);
    watch_connect(present, 60, {what, ", a full-speed or low-speed device at J"});
    for (int p = 1; p < 4; p++)
      attach_device(p, 0);
    wait_cycles(450);
    for (int p = 1; p < 4; p++)
      if (!present[p])
        configure_port(p, 1, SPEED_HS);
    watch_connect(3'b000, 60, {what, ", every port without a device"});
  endtask

  // Resume from the host with the hub suspended: K on every enabled port while the upstream
  // K lasts, then SE0 and J on the full-speed and low-speed ports
  task automatic host_resume(bit [1:0] speeds[4], int k_cycles, bit [3:1] values, string what);
    int first[4];
    reg_write(REG_HUB_CTRL, {23'd0, 1'b1, 1'b0, HUB_ADDRESS});
    wait_cycles(40);
    for (int p = 0; p < 4; p++)
      first[p] = drive_entries(p);
    fork
      watch_connect(values, k_cycles + 240 + 800, what);
      begin
        wait_cycles(30);
        set_idle_line(0, LS_K);
        wait_cycles(k_cycles);
        set_idle_line(0, LS_SE0);
      end
    join
    for (int p = 1; p < 4; p++) begin
      longint k = drive_time(p, first[p], DRIVE_K);
      longint se0 = drive_time(p, first[p], DRIVE_SE0);
      longint j = drive_time(p, first[p], DRIVE_J);
      bit hs = speeds[p] == SPEED_HS;
      if (k < k_cycles - 40 || k > k_cycles + 40 || se0 != (hs ? 0 : 160) || j != (hs ? 0 : 80))
        fail($sformatf("%s: dn%0d drove K %0d, SE0 %0d and J %0d cycles for an upstream K of %0d", what, p, k, se0,
                       j, k_cycles));
    end
    if (drive_time(0, first[0], DRIVE_K) != 0)
      fail({what, ": K driven upstream, so our own resume was taken for a device's"});
    expect_register(REG_HUB_EVENT, 32'h2, 32'h1e, {what, ", resume_seen"});
    reg_write(REG_HUB_EVENT, 32'h1e);
    reg_write(REG_HUB_CTRL, {24'd0, 1'b0, HUB_ADDRESS});
  endtask

  task automatic own_drive_no_connect();
    bit [1:0] rotation[3] = '{SPEED_HS, SPEED_FS, SPEED_LS};
    int k_lengths[6] = '{400, 900, 650, 520, 780, 900};
    bit [1:0] speeds[4];
    string what;
    sof_running = 0;
    wait_all_done();
    for (int p = 1; p < 4; p++)
      set_idle_line(p, LS_SE0);

    // Resume on empty ports at every speed, with and without the drive seen on the line
    for (int r = 0; r < 6; r++) begin
      for (int p = 1; p < 4; p++)
        speeds[p] = rotation[(p - 1 + r) % 3];
      what = $sformatf("host resume of %0d cycles, dn1 to dn3 %s, %s and %s without a device%s", k_lengths[r],
                       speed_name(speeds[1]), speed_name(speeds[2]), speed_name(speeds[3]), echo_text(r >= 3));
      empty_ports(speeds, what);
      echo_drive(r >= 3);
      host_resume(speeds, k_lengths[r], 3'b000, what);
      echo_drive(0);
    end

    // Port reset on empty ports, each ending at its speed
    for (int r = 0; r < 2; r++) begin
      int first[4];
      for (int p = 1; p < 4; p++)
        speeds[p] = rotation[(p + r) % 3];
      what = $sformatf("port reset, dn1 to dn3 then %s, %s and %s without a device%s", speed_name(speeds[1]),
                       speed_name(speeds[2]), speed_name(speeds[3]), echo_text(r == 1));
      empty_ports(speeds, what);
      echo_drive(r == 1);
      for (int p = 1; p < 4; p++)
        first[p] = drive_entries(p);
      fork
        watch_connect(3'b000, 1000 + 800, what);
        begin
          for (int p = 1; p < 4; p++)
            reg_write(port_ctrl_address(p), {27'd0, 1'b1, 1'b0, speeds[p], 1'b1});
          wait_cycles(1000);
          for (int p = 1; p < 4; p++)
            configure_port(p, 1, speeds[p]);
        end
      join
      echo_drive(0);
      for (int p = 1; p < 4; p++)
        if (drive_time(p, first[p], DRIVE_SE0) < 900)
          fail($sformatf("%s: dn%0d drove SE0 for %0d cycles", what, p, drive_time(p, first[p], DRIVE_SE0)));
      for (int p = 1; p < 4; p++)
        expect_register(port_status_address(p), 32'h0, 32'h2, {what, ", chirp_seen"});
    end

    // Keep-alive and full-speed SOF at two frame starts, each port once at low speed and once
    // at full speed. SOFs restart two microframes before a frame start, so the timer locks in time.
    speeds = '{SPEED_HS, SPEED_LS, SPEED_FS, SPEED_LS};
    for (int r = 0; r < 2; r++) begin
      int first[4];
      int sofs_before[4];
      what = $sformatf("frame start, dn1 to dn3 %s, %s and %s without a device%s", speed_name(speeds[1]),
                       speed_name(speeds[2]), speed_name(speeds[3]), echo_text(r == 1));
      empty_ports(speeds, what);
      if (r == 0)
        start_sofs((microframe / 8 + 1) * 8 + 6, 200);
      else
        wait_uframe_offset(7, 3000);
      for (int p = 1; p < 4; p++) begin
        first[p] = drive_entries(p);
        sofs_before[p] = fs_sofs[p];
      end
      echo_drive(r == 1);
      while (microframe % 8 != 1)
        watch_connect(3'b000, 1000, what);
      watch_connect(3'b000, 1000, what);
      echo_drive(0);
      for (int p = 1; p < 4; p++) begin
        if (speeds[p] == SPEED_FS && fs_sofs[p] == sofs_before[p])
          fail($sformatf("%s: no full-speed SOF on dn%0d", what, p));
        if (speeds[p] == SPEED_LS && drive_time(p, first[p], DRIVE_SE0) == 0)
          fail($sformatf("%s: no keep-alive on dn%0d", what, p));
      end
      speeds = '{SPEED_HS, SPEED_FS, SPEED_LS, SPEED_FS};
    end
    sof_running = 0;
    wait_all_done();

    // Devices that come after all this connect, and keep their connect through a resume
    speeds = '{SPEED_HS, SPEED_FS, SPEED_HS, SPEED_LS};
    for (int p = 1; p < 4; p++) begin
      configure_port(p, 1, speeds[p]);
      attach_device(p, 1);
      if (speeds[p] == SPEED_HS)
        set_idle_line(p, LS_J);
    end
    wait_cycles(450);
    watch_connect(3'b111, 60, "devices that connect after our drives");
    for (int p = 1; p < 4; p++)
      set_idle_line(p, LS_SE0);
    watch_connect(3'b111, 400, "high-speed device at SE0 after its connect");
    host_resume(speeds, 600, 3'b111, "host resume with a device on every port");

    // Back to high-speed operation
    ports_to_hs();
    start_sofs(microframe, 100);
    wait_sofs(1);
    hs_out(7'd22, 4'd1, pattern_bytes(40, 195));
  endtask

  // Our own packets on a port without a device: the PHY shows them on the line, and connect
  // must stay 0 through them. A device that comes or goes during them is still reported.

  // A connect or disconnect takes 300 cycles of the far end's line, which is not counted while
  // we drive the port (for a TT packet, over its whole span) nor for the 16 cycles that the
  // filter then takes. The margin covers the synchronizers.
  localparam int CONNECT_CYCLES = 300;
  localparam int LINE_FILTER_CYCLES = 16;
  localparam int CONNECT_MARGIN_CYCLES = 100;

  // Quiet time after a step's traffic, longer than a low-speed packet's last byte and EOP, the
  // turnaround time-out and a connect together
  localparam int AFTER_TRAFFIC_CYCLES = 2500;

  function automatic void echo_packets(bit echo);
    phy_dn1.echo_packets = echo;
    phy_dn2.echo_packets = echo;
    phy_dn3.echo_packets = echo;
  endfunction

  function automatic longint own_cycles(int port);
    case (port)
      1: return phy_dn1.own_cycles;
      2: return phy_dn2.own_cycles;
      default: return phy_dn3.own_cycles;
    endcase
  endfunction

  // Stretches in which the port's count holds
  function automatic void hold_stretches(int port, output longint first[$], output longint last[$]);
    case (port)
      1: begin first = phy_dn1.hold_first; last = phy_dn1.hold_last; end
      2: begin first = phy_dn2.hold_first; last = phy_dn2.hold_last; end
      default: begin first = phy_dn3.hold_first; last = phy_dn3.hold_last; end
    endcase
  endfunction

  // Cycles from..to-1 in which the port's count holds: our stretches, each with the filter's
  // cycles after it. A filter tail that runs into the next stretch is counted once.
  function automatic longint held_cycles(ref longint first[$], ref longint last[$], input longint from,
                                         input longint to);
    longint covered = from;
    longint held = 0;
    int k;
    k = last.size();
    while (k > 0 && last[k - 1] + LINE_FILTER_CYCLES >= from)
      k--;
    for (; k < first.size() && first[k] < to; k++) begin
      longint start = first[k] > covered ? first[k] : covered;
      longint stop = last[k] + LINE_FILTER_CYCLES + 1 < to ? last[k] + LINE_FILTER_CYCLES + 1 : to;
      if (stop > start) begin
        held += stop - start;
        covered = stop;
      end
    end
    return held;
  endfunction

  // Every read of connect while connect_logging is set, with its cycle
  bit connect_logging = 0;
  longint connect_cycles[4][$];
  bit connect_values[4][$];

  task automatic log_connect();
    for (int p = 1; p < 4; p++) begin
      connect_cycles[p].delete();
      connect_values[p].delete();
    end
    while (connect_logging) begin
      for (int p = 1; p < 4; p++) begin
        bit [31:0] data;
        read_register(port_status_address(p), data);
        connect_cycles[p].push_back(core_cycle);
        connect_values[p].push_back(data[0]);
      end
    end
  endtask

  function automatic void expect_logged_connect(int port, bit value, string what);
    int wrong = 0;
    longint first_wrong = 0;
    longint start = connect_cycles[port].size() != 0 ? connect_cycles[port][0] : core_cycle;
    for (int i = 0; i < connect_values[port].size(); i++)
      if (connect_values[port][i] !== value) begin
        if (wrong == 0)
          first_wrong = connect_cycles[port][i] - start;
        wrong++;
      end
    if (connect_values[port].size() == 0)
      fail($sformatf("%s: PORT%0d_STATUS.connect never read", what, port));
    else if (wrong != 0)
      fail($sformatf("%s: PORT%0d_STATUS.connect read %b in %0d of %0d reads over %0d cycles, first at cycle %0d",
                     what, port, !value, wrong, connect_values[port].size(), core_cycle - start, first_wrong));
  endfunction

  // The device on a port came or left at moved_cycle: connect keeps its old value up to then,
  // takes the new one within CONNECT_CYCLES of the far end's line plus the margin, and keeps it
  longint moved_cycle[4];

  function automatic void expect_connect_move(int port, bit value, string what);
    longint first[$];
    longint last[$];
    longint changed_at = -1;
    longint far_end_at_change = 0;
    int early = 0;
    int late = 0;
    int back = 0;
    hold_stretches(port, first, last);
    for (int i = 0; i < connect_values[port].size(); i++) begin
      longint since = connect_cycles[port][i] - moved_cycle[port];
      longint far_end = since - held_cycles(first, last, moved_cycle[port], connect_cycles[port][i]);
      if (since < 0) begin
        if (connect_values[port][i] === value)
          early++;
      end else if (connect_values[port][i] === value) begin
        if (changed_at < 0) begin
          changed_at = since;
          far_end_at_change = far_end;
        end
      end else if (changed_at >= 0) begin
        back++;
      end else if (far_end > CONNECT_CYCLES + CONNECT_MARGIN_CYCLES) begin
        late++;
      end
    end
    if (early != 0)
      fail($sformatf("%s: PORT%0d_STATUS.connect read %b in %0d reads before the device moved", what, port, value,
                     early));
    if (changed_at < 0)
      fail($sformatf("%s: PORT%0d_STATUS.connect never read %b after the device moved", what, port, value));
    else if (late != 0 || back != 0)
      fail($sformatf("%s: PORT%0d_STATUS.connect read %b %0d cycles after the device moved (%0d of them not ours), %0d reads late, %0d reads back at %b",
                     what, port, value, changed_at, far_end_at_change, late, back, !value));
    else if (verbose)
      note($sformatf("%s: PORT%0d_STATUS.connect read %b %0d cycles after the device moved, %0d of them not ours",
                     what, port, value, changed_at, far_end_at_change));
  endfunction

  // Moves the device offset cycles after the block starts to send or drive on the port. At high
  // speed the device is the PHY's idle line.
  task automatic move_device(int port, int offset, bit attach);
    longint own_before = own_cycles(port);
    while (own_cycles(port) == own_before)
      @(posedge core_clk);
    wait_cycles(offset);
    if (model.port_speed[port] == SPEED_HS)
      set_idle_line(port, attach ? LS_J : LS_SE0);
    else
      attach_device(port, attach);
    moved_cycle[port] = core_cycle;
  endtask

  function automatic int payload_length(bit [1:0] speed, int port, int round);
    int lengths[4] = '{48, 64, 32, 16};
    if (speed == SPEED_LS)
      return 8;
    return lengths[(port + 2 * round) % 4];
  endfunction

  // Bulk start-splits on every TT, OUT with data or IN, and their full-speed or low-speed
  // transactions to the end
  task automatic splits_on_every_port(bit [1:0] speeds[4], bit [3:0] token_pid, bit [3:0] endp, int round);
    tt_entry entries[4];
    for (int n = 1; n < 4; n++)
      if (token_pid == PID_IN)
        start_split(n, ET_BULK, PID_IN, 7'(30 + n), endp, 0, no_bytes(), entries[n]);
      else
        start_split(n, ET_BULK, PID_OUT, 7'(30 + n), endp, PID_DATA0,
                    pattern_bytes(payload_length(speeds[n], n, round), 40 + 4 * round + n), entries[n]);
    for (int n = 1; n < 4; n++)
      wait_entry(entries[n]);
    wait_cycles(AFTER_TRAFFIC_CYCLES);
  endtask

  task automatic own_packets_no_connect();
    bit [1:0] rotation[2] = '{SPEED_FS, SPEED_LS};
    int hs_lengths[3] = '{200, 352, 512};
    bit [1:0] speeds[4];
    string what;
    dev1.address = 7'd31;
    dev2.address = 7'd32;
    dev3.address = 7'd33;

    // Splits to TTs whose device has left, each port at full and at low speed
    for (int r = 0; r < 2; r++) begin
      for (int p = 1; p < 4; p++)
        speeds[p] = rotation[(p + r + 1) % 2];
      for (int t = 0; t < 2; t++) begin
        bit [3:0] token_pid = t == 0 ? PID_OUT : PID_IN;
        what = $sformatf("%s start-splits, dn1 to dn3 %s, %s and %s without a device, packets seen on the line",
                         t == 0 ? "OUT" : "IN", speed_name(speeds[1]), speed_name(speeds[2]), speed_name(speeds[3]));
        if (t == 0)
          empty_ports(speeds, what);
        echo_drive(1);
        echo_packets(1);
        connect_logging = 1;
        fork
          log_connect();
          begin
            splits_on_every_port(speeds, token_pid, 4'(1 + t), r);
            connect_logging = 0;
          end
        join
        for (int p = 1; p < 4; p++)
          expect_logged_connect(p, 1'b0, what);
      end
      echo_drive(0);
      echo_packets(0);
      clear_translators();
    end

    // Repeated high-speed packets on ports that were disabled, lost their device, and were
    // enabled again
    for (int p = 1; p < 4; p++) begin
      configure_port(p, 1, SPEED_HS);
      set_idle_line(p, LS_J);
    end
    wait_cycles(450);
    for (int p = 1; p < 4; p++)
      set_idle_line(p, LS_SE0);
    watch_connect(3'b111, 60, "high-speed devices before they leave");
    speeds = '{SPEED_HS, SPEED_HS, SPEED_HS, SPEED_HS};
    what = "high-speed packets, dn1 to dn3 enabled again without a device, packets seen on the line";
    empty_ports(speeds, what);
    echo_drive(1);
    echo_packets(1);
    connect_logging = 1;
    fork
      log_connect();
      begin
        foreach (hs_lengths[i])
          hs_out(7'd22, 4'd1, pattern_bytes(hs_lengths[i], 196 + i));
        wait_all_done(AFTER_TRAFFIC_CYCLES);
        connect_logging = 0;
      end
    join
    for (int p = 1; p < 4; p++)
      expect_logged_connect(p, 1'b0, what);

    // A device that comes in the middle of such packets still connects. The ports are
    // disabled and enabled again first, so that a connect kept from above does not count.
    what = "high-speed packets, a device comes on dn1 to dn3 while they are sent";
    empty_ports(speeds, what);
    connect_logging = 1;
    fork
      log_connect();
      move_device(1, 100, 1);
      move_device(2, 1200, 1);
      move_device(3, 2300, 1);
      begin
        repeat (4)
          hs_out(7'd22, 4'd1, pattern_bytes(512, 199));
        wait_all_done(AFTER_TRAFFIC_CYCLES);
        connect_logging = 0;
      end
    join
    for (int p = 1; p < 4; p++)
      expect_connect_move(p, 1'b1, what);
    for (int p = 1; p < 4; p++)
      set_idle_line(p, LS_SE0);

    // Full-speed and low-speed devices that come and go while their TT sends
    speeds = '{SPEED_HS, SPEED_FS, SPEED_LS, SPEED_FS};
    what = "OUT start-splits, a device comes on dn1 to dn3 at full, low and full speed while the TT sends";
    empty_ports(speeds, what);

    // A device that comes in mid-transaction has missed its token and stays silent. An answer
    // would end with its own EOP, whose SE0 starts the count again.
    dev1.answer(4'd3, PID_ACK, no_bytes(), 1);
    dev2.answer(4'd3, PID_ACK, no_bytes(), 1);
    dev3.answer(4'd3, PID_ACK, no_bytes(), 1);
    connect_logging = 1;
    fork
      log_connect();
      move_device(1, 150, 1);
      move_device(2, 600, 1);
      move_device(3, 1000, 1);
      begin
        splits_on_every_port(speeds, PID_OUT, 4'd3, 2);
        connect_logging = 0;
      end
    join
    for (int p = 1; p < 4; p++)
      expect_connect_move(p, 1'b1, what);
    what = "OUT start-splits, the device leaves dn1 to dn3 at full, low and full speed while the TT sends";
    connect_logging = 1;
    fork
      log_connect();
      move_device(1, 700, 0);
      move_device(2, 300, 0);
      move_device(3, 2000, 0);
      begin
        splits_on_every_port(speeds, PID_OUT, 4'd4, 3);
        connect_logging = 0;
      end
    join
    for (int p = 1; p < 4; p++)
      expect_connect_move(p, 1'b0, what);
    echo_drive(0);
    echo_packets(0);
    clear_translators();

    // Back to high-speed operation
    for (int p = 1; p < 4; p++)
      attach_device(p, 1);
    ports_to_hs();
    hs_out(7'd22, 4'd1, pattern_bytes(40, 198));
  endtask

  // Microframe timer: interval extremes, a lost SOF, a babbling device
  task automatic check_length(int expected_length, string what);
    bit [31:0] data;
    read_register(REG_UFRAME_LENGTH, data);
    if (data[13:0] != expected_length)
      fail($sformatf("%s: UFRAME_LENGTH %0d, expected %0d", what, data[13:0], expected_length));
  endtask

  // The device on dn2 sends from 400 cycles before the next SOF until past it:
  // upstream connectivity ends at EOF1, and the port is disabled at EOF2
  task automatic babble_through_eof2(string what);
    real sof_ns;
    hs_stream babble;
    port_expectation item;
    hs_stream sof;
    real sync_end_ns;
    real cut_cycles;
    real disable_cycles;
    int prefix;

    sof_ns = next_sof_ns;
    enable_fall_cycle[2] = -1;
    enable_seen[2] = 1;
    if ($realtime < sof_ns - 400 * core_period_ns)
      #(sof_ns - 400 * core_period_ns - $realtime);
    babble = make_stream(2, make_data(PID_DATA0, pattern_bytes(290, 30)), 32);
    babble.id = next_stream_id++;
    item = expect_repeat(0, babble, 1);
    phy_dn2.send(babble, 0);

    // The disable at EOF2 comes before the SOF, so the SOF is not repeated to dn2
    #(sof_ns - 4 * core_period_ns - $realtime);
    model.babble(2);
    wait_sofs(1);
    wait_all_done(40);
    enable_seen[2] = 0;

    sof = null;
    foreach (phy_up.sent[i])
      if (phy_up.sent[i].packet != null && phy_up.sent[i].packet.pid == PID_SOF)
        sof = phy_up.sent[i];
    sync_end_ns = sof.times[sync_end_nibble(sof.sync_bits)];
    if (item.seen == null) begin
      fail($sformatf("%s: the babbling packet was not repeated", what));
    end else begin
      prefix = item.seen.nibbles.size() - 2;
      if (prefix >= babble.nibbles.size() - 1) begin
        fail($sformatf("%s: the babbling packet was not cut at EOF1", what));
      end else begin
        cut_cycles = (item.seen.times[prefix] - sync_end_ns) / core_period_ns;
        note($sformatf("%s: regenerated EOP %.1f cycles before the SOF's SYNC ended", what, -cut_cycles));
        // EOF1 is 560 bit times (140 nibbles) before the end, USB allows no less than 544
        if (cut_cycles < -146.0 || cut_cycles > -136.0)
          fail($sformatf("%s: EOF1 teardown %.1f cycles before the end of the microframe, expected 140",
                         what, -cut_cycles));
      end
    end
    if (enable_fall_cycle[2] < 0) begin
      fail($sformatf("%s: dn2_tx_enable did not fall at EOF2", what));
    end else begin
      disable_cycles = (enable_fall_ns - sync_end_ns) / core_period_ns;
      note($sformatf("%s: dn2 disabled %.1f cycles before the SOF's SYNC ended", what, -disable_cycles));
      // EOF2 is 64 bit times (16 nibbles) before the end, USB allows no less than 54
      if (disable_cycles < -22.0 || disable_cycles > -13.5)
        fail($sformatf("%s: babble disable %.1f cycles before the end of the microframe, expected 16",
                       what, -disable_cycles));
    end
    expect_register(port_status_address(2), 32'h4, 32'h4, {what, ", babble_disabled"});
    expect_register(port_ctrl_address(2), 32'h0, 32'h1, {what, ", enable cleared"});

    // The disabled port neither gets nor sends repeated packets
    hs_out(7'd22, 4'd1, pattern_bytes(40, 31));
    device_send(2, make_data(PID_DATA0, pattern_bytes(20, 32)), 32, 8);
    wait_all_done();

    reg_write(port_status_address(2), 32'h4);
    expect_register(port_status_address(2), 32'h0, 32'h4, {what, ", babble_disabled after W1C"});
    configure_port(2, 1, SPEED_HS);
    wait_cycles(20);
    check_port_outputs();
    hs_out(7'd22, 4'd1, pattern_bytes(40, 33));
  endtask

  task automatic test_microframe();
    watchdog_ns = 2.5e6;

    // Shortest microframe: the host 500 ppm fast, the hub 500 ppm slow
    sof_interval_cycles = 14985.0;
    reset_all();
    reg_check(REG_UFRAME_LENGTH, "reset value");
    reg_check(REG_HUB_STATUS, "reset value");
    configure_hub_hs();
    start_sofs(7, 200);
    wait_sofs(2);
    check_length(14985, "SOF every 14,985 cycles");
    reg_check(REG_HUB_STATUS, "locked, frame 1");
    warm_up();
    babble_through_eof2("14,985-cycle microframe");
    reg_check(REG_HUB_STATUS, "after the babble");

    // Longest microframe
    set_sof_interval(15015.0);
    wait_sofs(1);
    check_length(15015, "SOF every 15,015 cycles");
    babble_through_eof2("15,015-cycle microframe");

    // A lost SOF at a frame start: the timer runs on with the last length,
    // reports it and still moves to the next frame
    while (microframe % 8 != 0)
      wait_sofs(1);
    begin
      real lost_ns = next_sof_ns;
      skip_sofs.push_back(microframe);
      #(lost_ns - $realtime + 600 * core_period_ns);
    end
    model.sof_lost = 1;
    reg_check(REG_HUB_EVENT, "after a lost SOF");
    reg_check(REG_HUB_STATUS, "after a lost SOF");
    check_length(15015, "after a lost SOF");
    hs_out(7'd22, 4'd1, pattern_bytes(64, 34));
    wait_sofs(1);
    check_length(15015, "after the SOF that followed the lost one");
    reg_write(REG_HUB_EVENT, 32'h1);
    reg_check(REG_HUB_EVENT, "sof_lost after W1C");
    reg_check(REG_HUB_STATUS, "sof_lost after W1C");
    warm_up();
  endtask

  // A high-speed hub at another address on dn2: its splits are repeated, never answered here
  task automatic test_second_hub();
    tt_entry entry;
    watchdog_ns = 1.0e6;
    bring_up(0);
    warm_up();

    // Start-split for hub 5, port 1: repeated unchanged, the second hub answers
    start_split(1, ET_BULK, PID_OUT, 7'd40, 4'd1, PID_DATA0, pattern_bytes(16, 40), entry, OTHER_HUB_ADDRESS);
    device_send(2, make_handshake(PID_ACK), 32, 8);
    wait_port_done(0, 40);
    if (entry != null)
      fail("a TT took the start-split of another hub");
    complete_split(1, ET_BULK, PID_OUT, 7'd40, 4'd1, OTHER_HUB_ADDRESS);
    device_send(2, make_handshake(PID_NYET), 32, 8);
    wait_port_done(0, 40);
    complete_split(1, ET_BULK, PID_OUT, 7'd40, 4'd1, OTHER_HUB_ADDRESS);
    device_send(2, make_handshake(PID_ACK), 32, 8);
    wait_port_done(0, 40);

    // IN and periodic splits to the other hub, ports 1 to 3
    for (int p = 1; p < 4; p++) begin
      start_split(p, ET_INTERRUPT, PID_IN, 7'(40 + p), 4'd1, PID_DATA0, no_bytes(), entry, OTHER_HUB_ADDRESS);
      complete_split(p, ET_INTERRUPT, PID_IN, 7'(40 + p), 4'd1, OTHER_HUB_ADDRESS);
      device_send(2, make_data(PID_DATA0, pattern_bytes(8, 41 + p)), 32, 8);
      wait_port_done(0, 40);
      start_split(p, ET_BULK, PID_IN, 7'(40 + p), 4'd2, PID_DATA0, no_bytes(), entry, OTHER_HUB_ADDRESS);
      device_send(2, make_handshake(PID_ACK), 32, 8);
      wait_port_done(0, 40);
    end

    // Our own address with a port outside 1 to 3 is only repeated too
    host_window(300);
    host_send(make_split(HUB_ADDRESS, 1'b0, 7'd0, 1'b0, 1'b0, ET_BULK), 32, 8, 0);
    host_send(make_token(PID_IN, 7'd44, 4'd1), 32, 8, 1);
    wait_all_done(80);
    host_send(make_split(HUB_ADDRESS, 1'b0, 7'd4, 1'b0, 1'b0, ET_BULK), 32, 8, 0);
    host_send(make_token(PID_IN, 7'd44, 4'd1), 32, 8, 1);
    wait_all_done(80);

    wait_cycles(200);
    for (int n = 1; n < 4; n++) begin
      if (fs_transactions[n] != 0)
        fail($sformatf("TT%0d ran a full-speed transaction for another hub", n));
      expect_register(tt_status_address(n), 32'h0, 32'h0001_033f, $sformatf("TT%0d after other hubs' splits", n));
    end
    warm_up();
  endtask

  // Each reset alone in mid-traffic, and the first access after each
  task automatic mark_in_flight();
    port_expectation items[$];
    items = {expected0, expected1, expected2, expected3};
    foreach (items[i])
      items[i].any_prefix = 1;
  endtask

  task automatic check_core_reset_outputs(string what);
    if (up_tx_valid !== 1'b0 || dn1_tx_valid !== 1'b0 || dn2_tx_valid !== 1'b0 || dn3_tx_valid !== 1'b0)
      fail({what, ": P_tx_valid high"});
    if (up_tx_linestate !== 2'b00 || dn1_tx_linestate !== 2'b00 || dn2_tx_linestate !== 2'b00 ||
        dn3_tx_linestate !== 2'b00)
      fail({what, ": a drive state other than release"});
    if (dn1_tx_fs_valid !== 1'b0 || dn2_tx_fs_valid !== 1'b0 || dn3_tx_fs_valid !== 1'b0)
      fail({what, ": FS byte strobe"});
    if (hc_out_valid !== 1'b0 || hc_in_ready !== 1'b0)
      fail({what, ": hc_out_valid or hc_in_ready high"});
  endtask

  task automatic apb_first_cycle(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                                 output bit error);
    bit timed_out;
    apb.access(write, address, data, read_data, error, timed_out, 1);
    if (timed_out)
      fail($sformatf("first APB access after a reset, at %h: no PREADY", address));
  endtask

  // up_rx_rst_n asserted in a short packet from the host and released a few nibbles
  // before its end, while the PHY goes on delivering it. The packet may be cut or not
  // repeated at all, nothing of it may go out after the release, and the next packet
  // goes out whole and alone.
  task automatic rx_reset_release_in_packet();
    int sync_choices[6] = '{12, 16, 20, 24, 28, 32};
    int cases = 0;
    for (int index = 0; cases < 72; index++) begin
      int sync_bits = sync_choices[index % 6];
      int data_bytes = (index / 6 * 5 + index) % 13;
      int left = 3 + index % 3;
      hs_stream stream = make_stream(0, make_data(PID_DATA0, pattern_bytes(data_bytes, 210 + index)), sync_bits);
      hs_stream next;
      port_expectation items[$];
      bit [3:0] ports = model.route(0);
      int length = stream.nibbles.size();
      int assert_at;
      int gap;
      if (length < 14 || length > 40)
        continue;
      cases++;
      assert_at = 1 + index % (length - left - 6);
      gap = 32 + index % 40;
      activity = $sformatf("up_rx_rst_n from nibble %0d to %0d of %0d", assert_at, length - left, length);

      host_window(300);
      shift_rx_phase(0, period_ns * (index % 7) / 7.0);
      stream.id = next_stream_id++;
      for (int p = 1; p < 4; p++)
        if (ports[p]) begin
          port_expectation item = expect_repeat(p, stream, 1);
          item.may_be_absent = 1;
          items.push_back(item);
        end
      phy_up.send(stream, 8);

      while (stream.times.size() < assert_at)
        @(negedge up_rx_clk);
      set_rx_reset(0, 1'b0);
      stream.cut = 1;
      stream.cut_ns = $realtime;
      while (stream.times.size() < length - left)
        @(negedge up_rx_clk);
      set_rx_reset(0, 1'b1);
      foreach (items[i])
        items[i].start_before_ns = $realtime;
      while (stream.times.size() < length)
        @(negedge up_rx_clk);

      wait_cycles(gap);
      next = make_stream(0, make_data(PID_DATA1, pattern_bytes(6 + index % 20, 220 + index)), 32);
      host_send_stream(next, 8, 1);
      wait_all_done();
    end
    activity = "";
  endtask

  task automatic test_resets();
    int errors_before;
    bit [31:0] data;
    bit error;
    bit timed_out;
    longint release_edge;
    hs_stream stream;
    watchdog_ns = 1.0e6;
    bring_up(0);
    warm_up();
    hc.send_frame(with_header(8'h31, pattern_bytes(2, 49)));
    while (hc.in_busy())
      @(posedge core_clk);
    wait_cycles(10);
    model.in_frame_stored(with_header(8'h31, pattern_bytes(2, 49)));

    // Each receive reset alone, in the middle of a packet from that port
    for (int port = 0; port < 4; port++) begin
      int other = port == 1 ? 2 : 1;
      host_window(1800);
      stream = make_stream(port, make_data(PID_DATA0, pattern_bytes(400, 50 + port)), 32);
      if (port == 0) begin
        host_send_stream(stream, 8, 0, 1);
      end else begin
        host_send(make_token(PID_IN, 7'(20 + port), 4'd2), 32, 8, 1);
        wait_port_done(port, 4);
        device_send_stream(port, stream, 8, 1);
      end
      wait_cycles(250);
      case (port)
        0: phy_up.abort();
        1: phy_dn1.abort();
        2: phy_dn2.abort();
        default: phy_dn3.abort();
      endcase
      set_rx_reset(port, 1'b0);
      wait_cycles(30);

      // The other ports carry on, and nothing received on the port in reset is repeated
      if (port != 0)
        hs_out(7'd22, 4'd1, pattern_bytes(32, 60 + port));
      device_send(other, make_data(PID_DATA0, pattern_bytes(16, 64 + port)), 32, 8);
      wait_all_done();
      begin
        hs_stream ignored = make_stream(port, make_data(PID_DATA0, pattern_bytes(8, 68)), 32);
        ignored.id = next_stream_id++;
        phy_send(port, ignored, 8);
      end
      wait_cycles(100);

      // Released on an idle line: the next packet is repeated with its whole SYNC
      set_rx_reset(port, 1'b1);
      wait_cycles(40);
      if (port == 0)
        hs_out(7'd22, 4'd1, pattern_bytes(24, 70));
      else
        device_send(port, make_data(PID_DATA0, pattern_bytes(24, 70 + port)), 32, 8);
      wait_all_done();

      // A packet in the first cycle after the reset ends. The two-edge reset
      // synchronizer may take up to two leading SYNC nibbles.
      set_rx_reset(port, 1'b0);
      wait_cycles(20);
      host_window(400);
      stream = make_stream(port, make_data(PID_DATA0, pattern_bytes(24, 75 + port)), 32);
      stream.id = next_stream_id++;
      for (int p = 0; p < 4; p++) begin
        bit [3:0] ports = model.route(port);
        if (ports[p]) begin
          port_expectation item = expect_repeat(p, stream);
          item.sync_loss_ok = 1;
        end
      end
      case (port)
        0: phy_up.release_with(stream);
        1: phy_dn1.release_with(stream);
        2: phy_dn2.release_with(stream);
        default: phy_dn3.release_with(stream);
      endcase
      wait_all_done();
    end

    errors_before = errors;
    rx_reset_release_in_packet();
    report_misses("rx_reset_release_in_packet", errors_before);

    // APB reset in the middle of an access: the access is dropped
    host_window(1500);
    @(negedge apb_pclk);
    apb.psel = 1'b1;
    apb.penable = 1'b0;
    apb.pwrite = 1'b0;
    apb.paddr = REG_HUB_CTRL;
    @(negedge apb_pclk);
    apb.penable = 1'b1;
    #1;
    apb_presetn = 1'b0;
    hs_out(7'd22, 4'd1, pattern_bytes(48, 56));
    repeat (6) begin
      @(negedge apb_pclk);
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail("PREADY or PSLVERR not low in APB reset");
    end
    apb.psel = 1'b0;
    apb.penable = 1'b0;

    // First access right after the APB reset: held, then performed
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_first_cycle(0, REG_HUB_CTRL, 0, data, error);
    if (error || data != {25'd0, HUB_ADDRESS})
      fail($sformatf("first access after the APB reset: PSLVERR %0d, HUB_CTRL %h", error, data));
    reg_check(port_ctrl_address(1), "configuration kept through the APB reset");
    hs_out(7'd22, 4'd1, pattern_bytes(48, 57));

    // Core reset in mid-traffic, with a frame held for the controller
    host_window(1600);
    stream = make_stream(0, make_data(PID_DATA0, pattern_bytes(400, 58)), 32);
    hc.hold_ready_low(4000);
    host_send(make_token(PID_OUT, HUB_ADDRESS, 4'd0), 32, 8, 0);
    host_send(make_data(PID_DATA0, pattern_bytes(8, 59)), 32, 8, 1);
    wait_port_done(0, 20);
    host_send_stream(stream, 8, 0);
    wait_cycles(200);
    mark_in_flight();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    sof_running = 0;
    wait_cycles(4);
    check_core_reset_outputs("in core reset");

    // The APB side learns of the core reset through a synchronizer, so the
    // accesses start a few apb_pclk cycles into it
    repeat (4)
      @(negedge apb_pclk);
    apb.access(1, REG_HUB_CTRL, 32'h7f, data, error, timed_out, 0);
    if (!error || timed_out || apb.access_cycles != 2)
      fail($sformatf("APB write in core reset: PSLVERR %0d, %0d cycles", error, apb.access_cycles));
    apb.access(0, REG_ID, 0, data, error, timed_out, 0);
    if (!error || timed_out || data != 0 || apb.access_cycles != 2)
      fail($sformatf("APB read in core reset: PSLVERR %0d, PRDATA %h, %0d cycles", error, data,
                     apb.access_cycles));
    wait_cycles(100);
    check_core_reset_outputs("in core reset");
    while (phy_up.busy())
      @(posedge core_clk);
    hc.out_bytes.delete();
    hc.hold_ready_low(0);

    // An access in the first apb_pclk cycle after the core reset still gets the error
    // at once. One whose setup phase follows the fourth edge is performed.
    @(negedge apb_pclk);
    core_rst_n = 1'b1;
    release_edge = apb_edges;
    apb_first_cycle(0, REG_ID, 0, data, error);
    if (!error || data != 0 || apb.access_cycles != 2)
      fail($sformatf("first access after the core reset: PSLVERR %0d, PRDATA %h, %0d cycles", error, data,
                     apb.access_cycles));
    model.reset_core();
    while (apb_edges < release_edge + APB_CORE_RESET_EDGES)
      @(negedge apb_pclk);
    apb_first_cycle(0, REG_ID, 0, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("access after %0d apb_pclk edges out of the core reset: PSLVERR %0d, PRDATA %h",
                     APB_CORE_RESET_EDGES, error, data));
    for (int n = 1; n < 4; n++) begin
      fs_state[n] = 0;
      fs_current[n] = null;
    end
    wait_cycles(8);
    if (up_tx_valid !== 1'b0 || dn1_tx_valid !== 1'b0 || dn2_tx_valid !== 1'b0 || dn3_tx_valid !== 1'b0 ||
        hc_out_valid !== 1'b0)
      fail("P_tx_valid or hc_out_valid high after the core reset");
    reg_check(REG_ID, "after core reset");
    reg_check(REG_HUB_CTRL, "reset value, the write in reset had no effect");
    reg_check(REG_UFRAME_LENGTH, "reset value");
    reg_check(REG_HUB_STATUS, "timer restarts unlocked");
    reg_check(REG_LINK_STATUS, "link buffers emptied");
    for (int p = 1; p < 4; p++)
      reg_check(port_ctrl_address(p), "reset value");
    if (hc_in_ready !== 1'b1)
      fail("hc_in_ready low after the core reset");
    if (hc.out_frames.size() != 0)
      fail("hc_out frame delivered across the core reset");

    // Back in service
    configure_hub_hs();
    start_sofs(microframe, 100);
    wait_sofs(1);
    warm_up();
    host_send(make_token(PID_IN, HUB_ADDRESS, 4'd1), 32, 8, 1);
    wait_all_done();
  endtask

  // SPLIT, then a token after gap idle edges. Up to 200 edges the token is queued
  // behind the SPLIT, so P_rx_active is low on exactly gap edges between them.
  task automatic split_then_token(int n, usb_packet token, int gap, output tt_entry entry);
    host_window(gap + 300);
    host_send(make_split(HUB_ADDRESS, 1'b0, 7'(n), split_s(n, ET_BULK, token.pid, 0), 1'b0, ET_BULK), 32, 8,
              gap > 200);
    if (gap > 200)
      wait_cycles(gap);
    host_send(token, 32, gap > 200 ? 8 : gap, 1);
    entry = model.last_entry;
    model.last_entry = null;
    wait_port_done(0, 40);
  endtask

  task automatic split_token_lost_cases();
    tt_entry entry;

    // The token is lost, and an IN to the hub's own address follows after the
    // host's time-out. The hub link answers it, and no TT takes it.
    for (int n = 1; n < 4; n++) begin
      activity = $sformatf("IN to the hub 1,000 cycles after a SPLIT to port %0d", n);
      split_then_token(n, make_token(PID_IN, HUB_ADDRESS, 4'd1), 1000, entry);
      if (entry != null)
        fail({"the reference model bound a token to a stale SPLIT", activity_text()});
      wait_cycles(600);
      expect_register(tt_status_address(n), 32'h0, 32'h300, {"TT status", activity_text()});
    end

    // Tokens at both bounds of the SPLIT window
    activity = $sformatf("IN to a device %0d edges after its SPLIT", SPLIT_TOKEN_KEPT_EDGES);
    dev1.answer(4'd7, PID_DATA0, pattern_bytes(4, 230));
    split_then_token(1, make_token(PID_IN, 7'd31, 4'd7), SPLIT_TOKEN_KEPT_EDGES, entry);
    if (entry == null)
      fail({"the reference model dropped the SPLIT", activity_text()});
    wait_entry(entry);
    complete_split(1, ET_BULK, PID_IN, 7'd31, 4'd7);
    activity = $sformatf("IN to the hub %0d edges after a SPLIT", SPLIT_TOKEN_DROPPED_EDGES);
    split_then_token(1, make_token(PID_IN, HUB_ADDRESS, 4'd1), SPLIT_TOKEN_DROPPED_EDGES, entry);
    activity = $sformatf("IN to a device %0d edges after a SPLIT", SPLIT_TOKEN_DROPPED_EDGES);
    split_then_token(2, make_token(PID_IN, 7'd32, 4'd7), SPLIT_TOKEN_DROPPED_EDGES, entry);
    wait_cycles(600);
    activity = "";

    // Each TT still takes an ordinary start-split afterwards
    dev1.answer(4'd8, PID_DATA1, pattern_bytes(6, 231));
    start_split(1, ET_BULK, PID_IN, 7'd31, 4'd8, 0, no_bytes(), entry);
    wait_entry(entry);
    complete_split(1, ET_BULK, PID_IN, 7'd31, 4'd8);
    dev2.answer(4'd8, PID_ACK, no_bytes());
    start_split(2, ET_BULK, PID_OUT, 7'd32, 4'd8, PID_DATA0, pattern_bytes(8, 232), entry);
    wait_entry(entry);
    complete_split(2, ET_BULK, PID_OUT, 7'd32, 4'd8);
  endtask

  // With the ports at high speed, a device's answer to a token that follows a
  // SPLIT with a lost token is repeated upstream, and no TT answers in its place
  task automatic split_token_lost_repeated();
    tt_entry entry;
    for (int n = 1; n < 4; n++) begin
      int port = n == 3 ? 1 : n + 1;
      activity = $sformatf("IN to a high-speed device on port %0d after a SPLIT to port %0d", port, n);
      host_window(1600);
      host_send(make_split(HUB_ADDRESS, 1'b0, 7'(n), 1'b0, 1'b0, ET_BULK), 32, 8, 1);
      wait_cycles(1000);
      hs_in(port, 7'(20 + port), 4'd2, pattern_bytes(16, 233 + n));
      host_send(make_handshake(PID_ACK), 32, 8, 1);
      wait_all_done();
    end
    activity = "";
  endtask

  // Non-periodic splits, the 42-bit packet, buffer exhaustion and the protocol cases
  task automatic test_splits();
    int errors_before;
    tt_entry entry;
    tt_entry again;
    tt_entry held[$];
    fs_record record;
    watchdog_ns = 3.0e6;
    bring_up(0);
    warm_up();
    ports_to_tt_mode(SPEED_FS, SPEED_FS, SPEED_LS);
    device_clocks(FS_RATE_TOLERANCE, -FS_RATE_TOLERANCE, -LS_RATE_TOLERANCE);

    // DATA0 with the single byte 0xFF is 42 bits: five bytes and one of 2 bits
    dev1.answer(4'd1, PID_ACK, no_bytes());
    start_split(1, ET_BULK, PID_OUT, 7'd31, 4'd1, PID_DATA0, filled_bytes(1, 8'hff), entry);
    complete_split(1, ET_BULK, PID_OUT, 7'd31, 4'd1);
    wait_entry(entry);
    record = null;
    foreach (dev1.log[i])
      if (dev1.log[i].packet != null && dev1.log[i].packet.pid == PID_DATA0)
        record = dev1.log[i];
    if (record == null)
      fail("DATA0 with 0xFF not seen on dn1");
    else if (record.bit_count != 42 || record.strobes != 6 || record.last_bits != 2)
      fail($sformatf("DATA0 with 0xFF: %0d bits in %0d bytes, %0d in the last", record.bit_count,
                     record.strobes, record.last_bits));

    // An idle full-speed device holds J, which shows as a connect
    expect_register(port_status_address(1), 32'h1, 32'h1, "connect with a full-speed device at J");
    expect_register(port_status_address(2), 32'h1, 32'h1, "connect with a full-speed device at J");

    // The result stays until the endpoint starts again: a repeated complete-split gets it again
    complete_split(1, ET_BULK, PID_OUT, 7'd31, 4'd1);
    complete_split(1, ET_BULK, PID_OUT, 7'd31, 4'd1);

    // OUT answered NAK, then STALL by the device
    dev2.answer(4'd1, PID_NAK, no_bytes());
    start_split(2, ET_BULK, PID_OUT, 7'd32, 4'd1, PID_DATA1, pattern_bytes(64, 60), entry);
    wait_entry(entry);
    complete_split(2, ET_BULK, PID_OUT, 7'd32, 4'd1);
    dev2.answer(4'd1, PID_STALL, no_bytes());
    start_split(2, ET_BULK, PID_OUT, 7'd32, 4'd1, PID_DATA1, pattern_bytes(64, 60), entry);
    wait_entry(entry);
    complete_split(2, ET_BULK, PID_OUT, 7'd32, 4'd1);

    // IN: NAK, then data. A start-split repeated while the first is pending is only ACKed.
    dev2.answer(4'd2, PID_NAK, no_bytes());
    start_split(2, ET_BULK, PID_IN, 7'd32, 4'd2, 0, no_bytes(), entry);
    wait_entry(entry);
    complete_split(2, ET_BULK, PID_IN, 7'd32, 4'd2);
    dev2.answer(4'd2, PID_DATA0, pattern_bytes(64, 61));
    start_split(2, ET_BULK, PID_IN, 7'd32, 4'd2, 0, no_bytes(), entry);
    start_split(2, ET_BULK, PID_IN, 7'd32, 4'd2, 0, no_bytes(), again);
    if (again != entry)
      fail("the repeated start-split was taken as a new transaction by the model");
    complete_split(2, ET_BULK, PID_IN, 7'd32, 4'd2);
    wait_entry(entry);
    complete_split(2, ET_BULK, PID_IN, 7'd32, 4'd2);

    // A repeated OUT start-split (its ACK lost) is ACKed again and sent to the device once
    begin
      int count_before = fs_transactions[1];
      dev1.answer(4'd5, PID_ACK, no_bytes());
      start_split(1, ET_BULK, PID_OUT, 7'd31, 4'd5, PID_DATA1, pattern_bytes(32, 67), entry);
      start_split(1, ET_BULK, PID_OUT, 7'd31, 4'd5, PID_DATA1, pattern_bytes(32, 67), again);
      wait_entry(entry);
      start_split(1, ET_BULK, PID_OUT, 7'd31, 4'd5, PID_DATA1, pattern_bytes(32, 67), again);
      wait_cycles(2000);
      complete_split(1, ET_BULK, PID_OUT, 7'd31, 4'd5);
      if (fs_transactions[1] != count_before + 1)
        fail($sformatf("a repeated start-split ran %0d full-speed transactions", fs_transactions[1] - count_before));
    end

    // A complete-split that matches nothing gets no answer
    complete_split(2, ET_BULK, PID_IN, 7'd32, 4'd9);
    complete_split(3, ET_CONTROL, PID_SETUP, 7'd33, 4'd0);

    // Control transfer to the low-speed device: SETUP, IN data stage, OUT status stage
    dev3.answer(4'd0, PID_ACK, no_bytes());
    start_split(3, ET_CONTROL, PID_SETUP, 7'd33, 4'd0, PID_DATA0, pattern_bytes(8, 62), entry);
    complete_split(3, ET_CONTROL, PID_SETUP, 7'd33, 4'd0);
    wait_entry(entry);
    complete_split(3, ET_CONTROL, PID_SETUP, 7'd33, 4'd0);
    dev3.answer(4'd0, PID_DATA1, pattern_bytes(2, 63));
    start_split(3, ET_CONTROL, PID_IN, 7'd33, 4'd0, 0, no_bytes(), entry);
    wait_entry(entry);
    complete_split(3, ET_CONTROL, PID_IN, 7'd33, 4'd0);
    dev3.answer(4'd0, PID_ACK, no_bytes());
    start_split(3, ET_CONTROL, PID_OUT, 7'd33, 4'd0, PID_DATA1, no_bytes(), entry);
    wait_entry(entry);
    complete_split(3, ET_CONTROL, PID_OUT, 7'd33, 4'd0);

    // TT2 takes three shared buffers, which run in order. The endpoint of the
    // first then starts again on its own buffer, below the last one started.
    // The clear that follows must free the shared buffers for the fill below.
    held.delete();
    for (int i = 3; i <= 5; i++) begin
      dev2.answer(4'(i), PID_DATA0, pattern_bytes(8 + i, 95 + i));
      start_split(2, ET_BULK, PID_IN, 7'd32, 4'(i), 0, no_bytes(), entry);
      held.push_back(entry);
    end
    foreach (held[i])
      wait_entry(held[i]);
    for (int i = 3; i <= 5; i++)
      complete_split(2, ET_BULK, PID_IN, 7'd32, 4'(i));
    dev2.answer(4'd3, PID_DATA1, pattern_bytes(20, 99));
    start_split(2, ET_BULK, PID_IN, 7'd32, 4'd3, 0, no_bytes(), entry);
    wait_entry(entry);
    complete_split(2, ET_BULK, PID_IN, 7'd32, 4'd3);
    wait_fs_idle(2);

    // A complete-split while its start-split waits behind a running low-speed
    // transaction gets NYET
    dev3.answer(4'd1, PID_DATA0, pattern_bytes(8, 64));
    start_split(3, ET_BULK, PID_IN, 7'd33, 4'd1, 0, no_bytes(), entry);
    dev3.answer(4'd2, PID_DATA1, pattern_bytes(8, 65));
    start_split(3, ET_BULK, PID_IN, 7'd33, 4'd2, 0, no_bytes(), again);
    complete_split(3, ET_BULK, PID_IN, 7'd33, 4'd2);
    wait_entry(entry);
    wait_entry(again);
    complete_split(3, ET_BULK, PID_IN, 7'd33, 4'd1);
    complete_split(3, ET_BULK, PID_IN, 7'd33, 4'd2);
    clear_translators();

    // Fill TT1 with nine IN endpoints and one OUT endpoint: its two reserved
    // buffers and all eight shared ones. Results held but not yet returned
    // cannot be reclaimed, so an eleventh endpoint gets NAK.
    held.delete();
    for (int i = 1; i <= 9; i++) begin
      dev1.answer(4'(i), PID_DATA0, pattern_bytes(4, 80 + i));
      start_split(1, ET_BULK, PID_IN, 7'd31, 4'(i), 0, no_bytes(), entry);
      held.push_back(entry);
    end
    dev1.answer(4'd10, PID_ACK, no_bytes());
    start_split(1, ET_BULK, PID_OUT, 7'd31, 4'd10, PID_DATA0, pattern_bytes(8, 90), entry);
    held.push_back(entry);
    expect_register(tt_status_address(1), 32'h200, 32'h300, "TT1 with ten buffers");
    start_split(1, ET_BULK, PID_IN, 7'd31, 4'd11, 0, no_bytes(), entry);

    // Each other port still starts a control transfer on its reserved buffers,
    // and a third endpoint there finds the shared buffers gone
    dev2.answer(4'd0, PID_ACK, no_bytes());
    start_split(2, ET_CONTROL, PID_SETUP, 7'd32, 4'd0, PID_DATA0, pattern_bytes(8, 91), entry);
    held.push_back(entry);
    dev2.answer(4'd1, PID_NAK, no_bytes());
    start_split(2, ET_BULK, PID_IN, 7'd32, 4'd1, 0, no_bytes(), entry);
    held.push_back(entry);
    start_split(2, ET_BULK, PID_IN, 7'd32, 4'd2, 0, no_bytes(), entry);
    dev3.answer(4'd0, PID_ACK, no_bytes());
    start_split(3, ET_CONTROL, PID_SETUP, 7'd33, 4'd0, PID_DATA0, pattern_bytes(8, 92), entry);
    held.push_back(entry);
    foreach (held[i])
      wait_entry(held[i]);
    for (int i = 1; i <= 9; i++)
      complete_split(1, ET_BULK, PID_IN, 7'd31, 4'(i));
    complete_split(1, ET_BULK, PID_OUT, 7'd31, 4'd10);
    complete_split(2, ET_CONTROL, PID_SETUP, 7'd32, 4'd0);
    complete_split(2, ET_BULK, PID_IN, 7'd32, 4'd1);
    complete_split(3, ET_CONTROL, PID_SETUP, 7'd33, 4'd0);

    // A new endpoint reclaims the returned handshake before any IN data, and a
    // retry of that OUT then gets no response rather than a made-up STALL
    dev1.answer(4'd11, PID_DATA0, pattern_bytes(4, 93));
    start_split(1, ET_BULK, PID_IN, 7'd31, 4'd11, 0, no_bytes(), entry);
    complete_split(1, ET_BULK, PID_OUT, 7'd31, 4'd10);
    wait_entry(entry);
    complete_split(1, ET_BULK, PID_IN, 7'd31, 4'd11);

    // With only IN data left to reclaim, one endpoint loses its result. Which one
    // is the design's choice, so exactly one retry must go unanswered (never NAK),
    // and every other retry gets its data again.
    begin
      int victim = model.reclaim_candidate(1);
      tt_entry lost = victim >= 0 ? model.tts[1].entries[victim] : null;
      dev1.answer(4'd12, PID_DATA0, pattern_bytes(4, 94));
      start_split(1, ET_BULK, PID_IN, 7'd31, 4'd12, 0, no_bytes(), entry);
      if (lost != null)
        model.tts[1].entries.push_back(lost);
      wait_entry(entry);
      silent_responses = 0;
      optional_responses = 1;
      for (int i = 1; i <= 11; i++)
        if (i != 10)
          complete_split(1, ET_BULK, PID_IN, 7'd31, 4'(i));
      optional_responses = 0;
      wait_all_done();
      if (silent_responses != 1)
        fail($sformatf("%0d complete-split retries went unanswered after one reclaim, expected 1",
                       silent_responses));
      complete_split(1, ET_BULK, PID_IN, 7'd31, 4'd12);
    end

    clear_translators();

    // clear_tt while a full-speed transaction runs: the transaction ends whole on
    // the bus, and its result never reaches the host
    dev1.answer(4'd6, PID_ACK, no_bytes());
    start_split(1, ET_BULK, PID_OUT, 7'd31, 4'd6, PID_DATA0, pattern_bytes(64, 68), entry);
    for (int waited = 0; fs_state[1] != 1 && waited < 20000; waited++)
      @(posedge core_clk);
    reg_write(tt_ctrl_address(1), 32'h1);

    // A split that arrives while the clear waits is either dropped by the clear
    // or taken after it. Taken, it must get its own result, never the OUT's ACK.
    dev1.answer(4'd7, PID_DATA1, pattern_bytes(8, 69));
    silent_responses = 0;
    optional_responses = 1;
    start_split(1, ET_BULK, PID_IN, 7'd31, 4'd7, 0, no_bytes(), again);
    optional_responses = 0;
    if (silent_responses != 0) begin
      note("the start-split during the clear was dropped");
      model.clear_tt(1);
      dev1.answers[7].delete();
      again = null;
    end
    wait_entry(entry);
    wait_entry(again);
    complete_split(1, ET_BULK, PID_OUT, 7'd31, 4'd6);
    complete_split(1, ET_BULK, PID_IN, 7'd31, 4'd7);
    reg_write(tt_ctrl_address(1), 32'h1);
    wait_cycles(100);
    expect_register(tt_status_address(1), 32'h0, 32'h0000_0300, "TT1 after clear_tt");
    clear_translators();

    shared_buffers_after_broken_split(1, 2, 0);
    clear_translators();
    shared_buffers_after_broken_split(2, 1, 1);
    clear_translators();
    errors_before = errors;
    split_token_lost_cases();
    report_misses("split_token_lost_cases", errors_before);
    clear_translators();
    ports_to_hs();
    warm_up();
    errors_before = errors;
    split_token_lost_repeated();
    report_misses("split_token_lost_repeated", errors_before);
  endtask

  // Periodic splits across a frame boundary: full-speed SOF and low-speed keep-alive.
  // Start-splits go right after the SOF of microframe 7, their full-speed
  // transactions run in microframe 0 of the next frame, and the complete-splits
  // follow in microframe 1.
  task automatic test_periodic();
    tt_entry entries[6];
    int keep_alive;
    int frames;
    int errors_before;
    watchdog_ns = 6.0e6;
    bring_up(6, 1);
    ports_to_tt_mode(SPEED_FS, SPEED_FS, SPEED_LS);
    device_clocks(-FS_RATE_TOLERANCE, FS_RATE_TOLERANCE, LS_RATE_TOLERANCE);
    for (int n = 1; n < 4; n++)
      fs_sofs[n] = 0;
    frames = frame_starts;
    phy_dn3.drive_history.delete();
    phy_dn3.drive_cycles.delete();

    dev1.answer(4'd1, PID_DATA1, pattern_bytes(8, 70));
    start_split(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd1, 0, no_bytes(), entries[0]);
    dev1.answer(4'd3, PID_STALL, no_bytes());
    start_split(1, ET_INTERRUPT, PID_OUT, 7'd31, 4'd3, PID_DATA0, pattern_bytes(8, 71), entries[1]);
    dev2.answer(4'd2, PID_DATA0, no_bytes(), 1);
    start_split(2, ET_ISO, PID_OUT, 7'd32, 4'd2, PID_DATA0, pattern_bytes(40, 72), entries[2]);
    dev2.answer(4'd3, PID_DATA0, pattern_bytes(40, 73));
    start_split(2, ET_ISO, PID_IN, 7'd32, 4'd3, 0, no_bytes(), entries[3]);
    dev3.answer(4'd2, PID_DATA0, pattern_bytes(3, 74));
    start_split(3, ET_INTERRUPT, PID_IN, 7'd33, 4'd2, 0, no_bytes(), entries[4]);

    // A second start-split of the same endpoint replaces the first before it
    // runs, so the device sees one IN and a complete-split in this microframe gets NYET
    dev1.answer(4'd4, PID_DATA0, pattern_bytes(6, 75));
    start_split(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd4, 0, no_bytes(), entries[5]);
    start_split(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd4, 0, no_bytes(), entries[5]);
    complete_split(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd4);
    wait_sofs(2);
    complete_periodic(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd1, entries[0]);
    complete_periodic(1, ET_INTERRUPT, PID_OUT, 7'd31, 4'd3, entries[1]);
    complete_periodic(2, ET_ISO, PID_IN, 7'd32, 4'd3, entries[3]);
    complete_periodic(3, ET_INTERRUPT, PID_IN, 7'd33, 4'd2, entries[4]);
    complete_periodic(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd4, entries[5]);

    // A complete-split that matches no periodic descriptor gets ERR
    complete_split(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd4);
    wait_fs_idle(1);
    wait_fs_idle(2);
    if (fs_transactions[1] != 3 || fs_transactions[2] != 2 || fs_transactions[3] != 1)
      fail($sformatf("full-speed transactions %0d, %0d and %0d on dn1 to dn3, expected 3, 2 and 1",
                     fs_transactions[1], fs_transactions[2], fs_transactions[3]));

    // One frame start has passed
    wait_cycles(1000);
    frames = frame_starts - frames;
    if (frames == 0 || fs_sofs[1] != frames || fs_sofs[2] != frames)
      fail($sformatf("%0d frame starts, full-speed SOFs %0d on dn1 and %0d on dn2", frames, fs_sofs[1],
                     fs_sofs[2]));
    if (fs_sofs[3] != 0)
      fail("full-speed SOF on the low-speed port");
    keep_alive = count_keep_alive(3);
    if (keep_alive != frames)
      fail($sformatf("%0d keep-alives on the low-speed port in %0d frame starts", keep_alive, frames));
    clear_translators();

    early_interrupt_ins();
    periodic_window_end();
    frame_start_order();
    clear_translators();
    errors_before = errors;
    periodic_token_kept();
    report_misses("periodic_token_kept", errors_before);
    errors_before = errors;
    periodic_token_lost_hub_in();
    report_misses("periodic_token_lost_hub_in", errors_before);
    clear_translators();
    ports_to_hs();
    warm_up();
    errors_before = errors;
    periodic_token_lost_hs_device();
    report_misses("periodic_token_lost_hs_device", errors_before);
    clear_translators();
  endtask

  // Gaps in upstream receive edges from a periodic SPLIT to the first packet of the host's
  // next transaction, which is never the SPLIT's token. They run from the host's shortest
  // time after a lost token (88 + 64 + 88 bit times) up to 124, where release 2.1 still bound it.
  function automatic int lost_token_gap(int count);
    int ends[3] = '{60, 61, 124};
    int between[9] = '{63, 66, 71, 77, 85, 94, 103, 112, 120};
    return count % 2 == 0 ? ends[count / 2 % 3] : between[count / 2 % 9];
  endfunction

  function automatic usb_packet periodic_start_split(int n, bit [1:0] et);
    return make_split(HUB_ADDRESS, 1'b0, 7'(n), split_s(n, et, PID_IN, 0), 1'b0, et);
  endfunction

  task automatic expect_no_descriptor(int n);
    expect_register(tt_status_address(n), 32'h0, 32'h3f, {"TT descriptors", activity_text()});
  endtask

  // A periodic IN start-split whose token comes at the last edge of the window still runs
  task automatic periodic_token_kept();
    tt_entry entries[2];
    activity = $sformatf("interrupt and isochronous IN tokens %0d edges after their SPLITs", SPLIT_TOKEN_KEPT_EDGES);
    wait_uframe_offset(2, 300);
    dev1.answer(4'd12, PID_DATA0, pattern_bytes(6, 240));
    dev2.answer(4'd12, PID_DATA0, pattern_bytes(20, 241));
    host_send(periodic_start_split(1, ET_INTERRUPT), 32, 8, 0);
    host_send(make_token(PID_IN, 7'd31, 4'd12), 32, SPLIT_TOKEN_KEPT_EDGES, 1);
    entries[0] = model.last_entry;
    model.last_entry = null;
    host_send(periodic_start_split(2, ET_ISO), 32, 8, 0);
    host_send(make_token(PID_IN, 7'd32, 4'd12), 32, SPLIT_TOKEN_KEPT_EDGES, 1);
    entries[1] = model.last_entry;
    model.last_entry = null;
    wait_all_done(40);
    if (entries[0] == null || entries[1] == null)
      fail({"the reference model dropped a start-split", activity_text()});
    wait_sofs(2);
    complete_periodic(1, ET_INTERRUPT, PID_IN, 7'd31, 4'd12, entries[0]);
    complete_periodic(2, ET_ISO, PID_IN, 7'd32, 4'd12, entries[1]);
    wait_fs_idle(1);
    wait_fs_idle(2);
    activity = "";
  endtask

  // A periodic start-split gets no handshake, so after its lost token the host may send
  // an IN to the hub as soon as 60 edges later. The hub link answers it with NAK (buffer 1
  // is empty), and no TT takes it for a start-split.
  task automatic periodic_token_lost_hub_in();
    bit [1:0] types[2] = '{ET_INTERRUPT, ET_ISO};
    int count = 0;
    int missed = 0;
    if (model.in_full)
      fail("buffer 1 holds a frame, so an IN to the hub would not get NAK");
    for (int n = 1; n < 4; n++) begin
      foreach (types[t]) begin
        for (int k = 0; k < 6; k++) begin
          int gap = lost_token_gap(count);
          int errors_before = errors;
          count++;
          activity = $sformatf("IN to the hub %0d edges after a periodic %s SPLIT to port %0d", gap,
                               types[t] == ET_ISO ? "isochronous" : "interrupt", n);
          host_window(gap + 300);
          host_send(periodic_start_split(n, types[t]), 32, 8, 0);
          host_send(make_token(PID_IN, HUB_ADDRESS, 4'd1), 32, gap, 1);
          if (model.last_entry != null)
            fail({"the reference model bound the IN to the SPLIT", activity_text()});
          model.last_entry = null;
          wait_port_done(0, 40);
          expect_no_descriptor(n);
          if (errors != errors_before)
            missed++;
        end
      end
    end
    note($sformatf("periodic_token_lost_hub_in: %0d of %0d cases missed", missed, count));

    // A descriptor taken by mistake would run in the next microframes
    wait_sofs(2);
    activity = "";
  endtask

  // The same with the ports at high speed and the host's next transaction for a device
  // behind the repeater: an IN, or an OUT with its data. The device's answer is repeated
  // upstream, and no TT answers or keeps a descriptor.
  task automatic periodic_token_lost_hs_device();
    bit [1:0] types[2] = '{ET_INTERRUPT, ET_ISO};
    int count = 0;
    int missed = 0;
    for (int n = 1; n < 4; n++) begin
      foreach (types[t]) begin
        for (int k = 0; k < 4; k++) begin
          int gap = lost_token_gap(count);
          int port = (n + k) % 3 + 1;
          bit is_out = k >= 2;
          int errors_before = errors;
          count++;
          activity = $sformatf("%s to a high-speed device on port %0d %0d edges after a periodic %s SPLIT to port %0d",
                               is_out ? "OUT" : "IN", port, gap, types[t] == ET_ISO ? "isochronous" : "interrupt", n);
          host_window(gap + 800);
          host_send(periodic_start_split(n, types[t]), 32, 8, 0);
          if (is_out) begin
            host_send(make_token(PID_OUT, 7'(20 + port), 4'd3), 32, gap, 0);
            host_send(make_data(PID_DATA0, pattern_bytes(24, 250 + count)), 32, 8, 1);
          end else begin
            host_send(make_token(PID_IN, 7'(20 + port), 4'd2), 32, gap, 1);
          end
          if (model.last_entry != null)
            fail({"the reference model bound the token to the SPLIT", activity_text()});
          model.last_entry = null;
          wait_port_done(port, 4);
          if (is_out) begin
            device_send(port, make_handshake(PID_ACK), 32, 8);
          end else begin
            device_send(port, make_data(PID_DATA1, pattern_bytes(16, 250 + count)), 32, 8);
            wait_port_done(0, 8);
            host_send(make_handshake(PID_ACK), 32, 8, 1);
          end
          wait_all_done(40);
          expect_no_descriptor(n);
          if (errors != errors_before)
            missed++;
        end
      end
    end
    note($sformatf("periodic_token_lost_hs_device: %0d of %0d cases missed", missed, count));
    wait_sofs(2);
    activity = "";
  endtask

  // Waits until the given number of cycles past the SOF of a microframe with this number,
  // in the current microframe when that point is still ahead
  task automatic wait_uframe_offset(int number, int offset);
    if ((microframe - 1) % 8 != number || $realtime > last_sof_ns + offset * core_period_ns)
      wait_uframe(number);
    while ($realtime < last_sof_ns + offset * core_period_ns)
      @(posedge core_clk);
  endtask

  function automatic int device_log_size(int n);
    case (n)
      1: return dev1.log.size();
      2: return dev2.log.size();
      default: return dev3.log.size();
    endcase
  endfunction

  function automatic fs_record device_log(int n, int index);
    case (n)
      1: return dev1.log[index];
      2: return dev2.log[index];
      default: return dev3.log[index];
    endcase
  endfunction

  // First packet with this PID that the TT sent to the device from log entry first on
  function automatic int find_sent(int n, int first, bit [3:0] pid, bit [3:0] endp = 0, bit any_endpoint = 0);
    for (int i = first; i < device_log_size(n); i++) begin
      fs_record record = device_log(n, i);
      if (record.packet != null && record.packet.pid == pid &&
          (any_endpoint || !is_token_pid(pid) || record.packet.endp() == endp))
        return i;
    end
    return -1;
  endfunction

  task automatic drop_answers(int n, bit [3:0] endp);
    case (n)
      1: dev1.answers[endp].delete();
      2: dev2.answers[endp].delete();
      default: dev3.answers[endp].delete();
    endcase
  endtask

  // A periodic IN alone on its TT runs early in the microframe after its start-split, after
  // the full-speed SOF when that is microframe 0. Start-splits go in microframes 7 and 0 to 5
  // at several offsets, on TT1 and TT2 in turn, and each complete-split two microframes on.
  localparam int EARLY_RUN_CYCLES = 1000;

  task automatic early_interrupt_ins();
    int numbers[7] = '{7, 0, 1, 2, 3, 4, 5};
    int offsets[7] = '{150, 5000, 9000, 13000, 2000, 11000, 7000};
    tt_entry entries[7];
    int run_counts[7];
    int logged[7];
    for (int k = 0; k < 9; k++) begin
      if (k == 0)
        wait_uframe(numbers[0]);
      else
        wait_sofs(1);

      // Case k - 2 is in its second microframe
      if (k >= 2) begin
        int i = k - 2;
        int n = i % 2 == 0 ? 1 : 2;
        bit [6:0] address = 7'(30 + n);
        real run_start = microframe_start_ns(run_counts[i]);
        int token = find_sent(n, logged[i], PID_IN, 4'(8 + i));
        int sof = find_sent(n, logged[i], PID_SOF, 0, 1);
        activity = $sformatf("interrupt IN start-split in microframe %0d on TT%0d", numbers[i], n);
        if (token < 0) begin
          fail($sformatf("TT%0d: the IN of the start-split in microframe %0d did not run in microframe %0d", n,
                         numbers[i], run_counts[i] % 8));
        end else begin
          real delay = (device_log(n, token).first_ns - run_start) / core_period_ns;
          if (delay < 0.0 || delay > EARLY_RUN_CYCLES)
            fail($sformatf("TT%0d: the IN of the start-split in microframe %0d ran %.0f cycles after the start of microframe %0d, expected 0 to %0d",
                           n, numbers[i], delay, run_counts[i] % 8, EARLY_RUN_CYCLES));
          if (run_counts[i] % 8 == 0 && (sof < 0 || sof > token))
            fail($sformatf("TT%0d: the IN ran ahead of the full-speed SOF of microframe 0", n));
        end
        if (!entries[i].done)
          fail($sformatf("TT%0d: the IN of the start-split in microframe %0d had not ended before its complete-split in microframe %0d",
                         n, numbers[i], (run_counts[i] + 1) % 8));
        complete_split(n, ET_INTERRUPT, PID_IN, address, 4'(8 + i));
      end

      // Case k
      if (k < 7) begin
        int n = k % 2 == 0 ? 1 : 2;
        wait_uframe_offset(numbers[k], offsets[k]);
        device_answer(n, 4'(8 + k), PID_DATA0, pattern_bytes(3 + k, 170 + k));
        logged[k] = device_log_size(n);
        run_counts[k] = microframe;
        start_split(n, ET_INTERRUPT, PID_IN, 7'(30 + n), 4'(8 + k), 0, no_bytes(), entries[k]);
        if (microframe != run_counts[k])
          fail($sformatf("the start-split at %0d cycles into microframe %0d went into the next", offsets[k],
                         numbers[k]));
      end
    end
    activity = "";
  endtask

  // Low-speed interrupt INs on TT3, all start-split early in microframe 1 (X). The three
  // ahead hold the bus into X+3, so the one to endpoint 6 is still queued when X+3 begins.
  // It must start in X+3, and having ended there, return its data in X+4, its last
  // complete-split microframe (USB 2.0 11.18.4).
  task automatic periodic_window_end();
    bit [3:0] endpoints[4] = '{4'd1, 4'd2, 4'd3, 4'd6};
    int lengths[4] = '{8, 8, 0, 1};
    tt_entry entries[4];
    bit answered[4];
    int logged;
    int run_count;
    int token;
    wait_uframe_offset(1, 300);
    logged = dev3.log.size();
    activity = "low-speed interrupt INs to the end of their window";
    foreach (endpoints[i]) begin
      dev3.answer(endpoints[i], i % 2 == 0 ? PID_DATA0 : PID_DATA1, pattern_bytes(lengths[i], 180 + i));
      start_split(3, ET_INTERRUPT, PID_IN, 7'd33, endpoints[i], 0, no_bytes(), entries[i]);
      answered[i] = 0;
    end
    run_count = microframe;
    wait_sofs(2);

    // Complete-splits in X+2, X+3 and X+4
    for (int k = 0; k < 3; k++) begin
      foreach (endpoints[i]) begin
        if (!answered[i]) begin
          bit pending = !entries[i].done;
          complete_split(3, ET_INTERRUPT, PID_IN, 7'd33, endpoints[i]);
          answered[i] = !pending;
        end
      end
      if (k < 2)
        wait_sofs(1);
    end
    foreach (endpoints[i])
      if (!answered[i])
        fail($sformatf("TT3: no result for the IN to endpoint %0d by its last complete-split, in microframe %0d",
                       endpoints[i], (run_count + 3) % 8));

    // The case needs the IN to endpoint 6 queued at the start of X+3 and ended in it
    token = find_sent(3, logged, PID_IN, 4'd6);
    if (token < 0) begin
      fail("TT3: the IN to endpoint 6 never ran");
    end else begin
      real start_ns = device_log(3, token).first_ns;
      if (start_ns < microframe_start_ns(run_count + 2))
        fail("TT3: the IN to endpoint 6 started before microframe X+3, so the case was not reached");
      else if (start_ns > microframe_start_ns(run_count + 3))
        fail("TT3: the IN to endpoint 6, queued when microframe X+3 began, did not start in it");
      note($sformatf("TT3: the IN to endpoint 6 started %.0f cycles into microframe X+3",
                     (start_ns - microframe_start_ns(run_count + 2)) / core_period_ns));
    end
    wait_fs_idle(3);
    activity = "";
  endtask

  // Bulk and control INs queued in microframe 7, when nothing starts, on the full-speed TT1
  // and the low-speed TT3. At the frame start the SOF and the keep-alive go first. The
  // timer's frame start comes SOF_DECODE_CYCLES after the SOF's SYNC has ended, and from it
  // each may wait one full-speed byte time or one low-speed bit time (80 cycles).
  localparam int SOF_DECODE_CYCLES = 18;
  localparam int FRAME_START_CYCLES = SOF_DECODE_CYCLES + 80;

  task automatic frame_start_order();
    tt_entry bulk;
    tt_entry control;
    int logged1;
    int logged3;
    int drives3;
    int frame_count;
    int sof;
    int token;
    int keep_alive = -1;
    real start_ns;
    wait_uframe_offset(7, 3000);
    activity = "bulk and control INs queued over the frame start";
    start_split(1, ET_BULK, PID_IN, 7'd31, 4'd7, 0, no_bytes(), bulk);
    start_split(3, ET_CONTROL, PID_IN, 7'd33, 4'd0, 0, no_bytes(), control);
    logged1 = dev1.log.size();
    logged3 = dev3.log.size();
    drives3 = phy_dn3.drive_history.size();
    frame_count = microframe;
    if (frame_count % 8 != 0)
      fail("the INs for the frame start were not queued in microframe 7");
    wait_sofs(1);
    wait_entry(bulk);
    wait_entry(control);
    start_ns = microframe_start_ns(frame_count);

    // Full-speed port: the SOF first, then the IN
    sof = find_sent(1, logged1, PID_SOF, 0, 1);
    token = find_sent(1, logged1, PID_IN, 4'd7);
    if (sof < 0) begin
      fail("dn1: no full-speed SOF at the frame start");
    end else begin
      real delay = (dev1.log[sof].first_ns - start_ns) / core_period_ns;
      note($sformatf("dn1: full-speed SOF %.0f cycles after the microframe start", delay));
      if (delay > FRAME_START_CYCLES)
        fail($sformatf("dn1: full-speed SOF %.0f cycles after the microframe start, at most %0d", delay,
                       FRAME_START_CYCLES));
      if (token >= 0 && token < sof)
        fail("dn1: the queued IN went out ahead of the full-speed SOF");
    end

    // Low-speed port: the keep-alive first, then the IN
    for (int i = drives3; i < phy_dn3.drive_history.size() && keep_alive < 0; i++)
      if (phy_dn3.drive_history[i] == DRIVE_SE0 && phy_dn3.drive_times[i] >= start_ns)
        keep_alive = i;
    token = find_sent(3, logged3, PID_IN, 4'd0);
    if (keep_alive < 0) begin
      fail("dn3: no keep-alive at the frame start");
    end else begin
      real delay = (phy_dn3.drive_times[keep_alive] - start_ns) / core_period_ns;
      note($sformatf("dn3: keep-alive %.0f cycles after the microframe start", delay));
      if (delay > FRAME_START_CYCLES)
        fail($sformatf("dn3: keep-alive %.0f cycles after the microframe start, at most %0d", delay,
                       FRAME_START_CYCLES));
      if (token >= 0 && dev3.log[token].first_ns < phy_dn3.drive_times[keep_alive])
        fail("dn3: the queued IN went out ahead of the keep-alive");
    end

    complete_split(1, ET_BULK, PID_IN, 7'd31, 4'd7);
    complete_split(3, ET_CONTROL, PID_IN, 7'd33, 4'd0);
    activity = "";
  endtask

  // A bulk OUT start-split whose data has a bad CRC16 or never comes, on TT n with both
  // reserved buffers holding results. TT m, whose reserved buffers are taken, then gets
  // exactly the eight shared buffers, each for its own transaction, and NAK after them.
  task automatic broken_out_split(int n, bit [6:0] address, bit [3:0] endp, byte_queue payload, bit no_data);
    usb_packet data = make_data(PID_DATA0, payload);
    host_window(payload.size() * 5 / 2 + 600);
    host_send(make_split(HUB_ADDRESS, 1'b0, 7'(n), split_s(n, ET_BULK, PID_OUT, 0), 1'b0, ET_BULK), 32, 8, 0);
    if (no_data) begin
      host_send(make_token(PID_OUT, address, endp), 32, 8, 1);

      // The host's next transaction follows its turnaround time-out
      wait_cycles(300);
    end else begin
      host_send(make_token(PID_OUT, address, endp), 32, 8, 0);
      data.bytes[data.bytes.size() - 1] ^= 8'h40;
      host_send(data, 32, 8, 1);
    end
    wait_port_done(0, 40);
  endtask

  task automatic shared_buffers_after_broken_split(int n, int m, bit no_data);
    tt_entry held[$];
    tt_entry entry;
    bit [6:0] address_n = 7'(30 + n);
    bit [6:0] address_m = 7'(30 + m);
    int granted = 0;
    activity = $sformatf("shared buffers after a bulk OUT start-split on TT%0d %s", n,
                         no_data ? "without data" : "with a bad CRC16");
    for (int i = 1; i <= 2; i++) begin
      device_answer(m, 4'(i), PID_DATA0, pattern_bytes(6 + i, 200 + i));
      start_split(m, ET_BULK, PID_IN, address_m, 4'(i), 0, no_bytes(), entry);
      held.push_back(entry);
      device_answer(n, 4'(i), PID_DATA1, pattern_bytes(4 + i, 210 + i));
      start_split(n, ET_BULK, PID_IN, address_n, 4'(i), 0, no_bytes(), entry);
      held.push_back(entry);
    end
    foreach (held[i])
      wait_entry(held[i]);

    // A frame start opens every TT's clock, so the case keeps clear of one. TT n may keep the
    // buffer of a start-split whose data never came until the next microframe start, so TT m
    // asks only after that.
    while (microframe % 8 == 0 && ($realtime + 8000 * core_period_ns > next_sof_ns || no_data))
      wait_sofs(1);
    broken_out_split(n, address_n, 4'd3, pattern_bytes(32, 220), no_data);
    if (no_data)
      wait_sofs(1);
    for (int i = 3; i <= 11; i++) begin
      if (i % 2 == 0) begin
        device_answer(m, 4'(i), PID_ACK, no_bytes());
        start_split(m, ET_BULK, PID_OUT, address_m, 4'(i), PID_DATA0, pattern_bytes(12 + i, 230 + i), entry);
      end else begin
        device_answer(m, 4'(i), PID_DATA0, pattern_bytes(8 + i, 240 + i));
        start_split(m, ET_BULK, PID_IN, address_m, 4'(i), 0, no_bytes(), entry);
      end
      if (entry != null) begin
        held.push_back(entry);
        granted++;
      end else begin
        drop_answers(m, 4'(i));
      end
    end
    if (granted != 8)
      fail($sformatf("TT%0d got %0d shared buffers, expected 8", m, granted));

    foreach (held[i])
      wait_entry(held[i]);
    for (int i = 1; i <= 2; i++) begin
      complete_split(n, ET_BULK, PID_IN, address_n, 4'(i));
      complete_split(m, ET_BULK, PID_IN, address_m, 4'(i));
    end
    for (int i = 3; i <= 10; i++)
      complete_split(m, ET_BULK, i % 2 == 0 ? PID_OUT : PID_IN, address_m, 4'(i));
    wait_fs_idle(m);
    activity = "";
  endtask

  // Waits for the SOF of the given microframe of a frame
  task automatic wait_uframe(int number);
    wait_sofs(1);
    while ((microframe - 1) % 8 != number)
      wait_sofs(1);
  endtask

  // A periodic start-split that the TT drops, so it never runs and its complete-split finds nothing
  function automatic void drop_periodic(int n, tt_entry entry);
    for (int i = model.tts[n].entries.size() - 1; i >= 0; i--)
      if (model.tts[n].entries[i] == entry)
        model.tts[n].entries.delete(i);
    for (int i = model.tts[n].fs_queue.size() - 1; i >= 0; i--)
      if (model.tts[n].fs_queue[i].entry == entry)
        model.tts[n].fs_queue.delete(i);
  endfunction

  function automatic void may_run(int n, tt_entry entry);
    for (int i = model.tts[n].entries.size() - 1; i >= 0; i--)
      if (model.tts[n].entries[i] == entry)
        model.tts[n].entries.delete(i);
    foreach (model.tts[n].fs_queue[i])
      if (model.tts[n].fs_queue[i].entry == entry)
        model.tts[n].fs_queue[i].optional = 1;
  endfunction

  // Sixteen IN and up to eight OUT interrupt endpoints of one device. IN answers
  // are NAK or short data, and OUT data is one or two bytes, so that 24
  // transactions fit in the two microframes in which they may start.
  task automatic fill_periodic(int n, int count, int stall_at, ref tt_entry entries[$]);
    tt_entry entry;
    bit [6:0] address = 7'(30 + n);
    for (int i = 0; i < count; i++) begin
      if (i < 16) begin
        case (i % 3)
          0: device_answer(n, 4'(i), PID_NAK, no_bytes());
          1: device_answer(n, 4'(i), PID_DATA0, pattern_bytes(i % 2, 100 + i));
          default: device_answer(n, 4'(i), PID_DATA1, pattern_bytes(1, 100 + i));
        endcase
        start_split(n, ET_INTERRUPT, PID_IN, address, 4'(i), 0, no_bytes(), entry);
      end else begin
        device_answer(n, 4'(i - 15), i == stall_at ? PID_STALL : PID_ACK, no_bytes());
        start_split(n, ET_INTERRUPT, PID_OUT, address, 4'(i - 15), PID_DATA0, pattern_bytes(1 + i % 2, 120 + i),
                    entry);
      end
      entries.push_back(entry);
    end
  endtask

  task automatic device_answer(int n, bit [3:0] endp, bit [3:0] pid, byte_queue data);
    case (n)
      1: dev1.answer(endp, pid, data);
      2: dev2.answer(endp, pid, data);
      default: dev3.answer(endp, pid, data);
    endcase
  endtask

  // Full descriptor tables. Start-splits go in microframe 1, their full-speed
  // transactions start in microframes 2 and 3, and the complete-splits go in 4.
  task automatic test_descriptors();
    tt_entry table1[$];
    tt_entry table2[$];
    tt_entry table3[$];
    tt_entry late[$];
    tt_entry entry;
    watchdog_ns = 2.5e6;
    bring_up(7, 1);
    ports_to_tt_mode(SPEED_FS, SPEED_FS, SPEED_FS);
    device_clocks(FS_RATE_TOLERANCE, -FS_RATE_TOLERANCE, FS_RATE_TOLERANCE);

    // TT1 full, then a 25th start-split that finds no free descriptor and is
    // dropped. TT2 with ten descriptors, TT3 with 22 and a STALL in descriptor 20.
    wait_uframe(1);
    fill_periodic(1, 24, -1, table1);
    start_split(1, ET_INTERRUPT, PID_OUT, 7'd31, 4'd9, PID_DATA0, pattern_bytes(2, 130), entry);
    drop_periodic(1, entry);
    fill_periodic(2, 10, -1, table2);
    fill_periodic(3, 22, 20, table3);
    if (microframe % 8 != 2)
      fail($sformatf("start-splits of the full tables spilled into microframe %0d", (microframe - 1) % 8));

    wait_uframe(4);
    foreach (table1[i])
      complete_periodic(1, ET_INTERRUPT, table1[i].token_pid, 7'd31, table1[i].endp, table1[i]);
    complete_split(1, ET_INTERRUPT, PID_OUT, 7'd31, 4'd9);
    foreach (table2[i])
      complete_periodic(2, ET_INTERRUPT, table2[i].token_pid, 7'd32, table2[i].endp, table2[i]);
    foreach (table3[i])
      complete_periodic(3, ET_INTERRUPT, table3[i].token_pid, 7'd33, table3[i].endp, table3[i]);
    for (int n = 1; n < 4; n++)
      wait_fs_idle(n);
    if (fs_transactions[1] != 24 || fs_transactions[2] != 10 || fs_transactions[3] != 22)
      fail($sformatf("full-speed transactions %0d, %0d and %0d on dn1 to dn3, expected 24, 10 and 22",
                     fs_transactions[1], fs_transactions[2], fs_transactions[3]));

    // Seven low-speed INs of 8 bytes on TT3, about 110 us each. Started in
    // microframe 4 or 5, at most four can start before their last
    // complete-split microframe (none starts in microframe 7), and from the
    // fifth on the TT must drop them unrun.
    configure_port(3, 1, SPEED_LS);
    dev3.rate_error = -LS_RATE_TOLERANCE;
    wait_cycles(40);
    for (int i = 1; i <= 7; i++) begin
      dev3.answer(4'(i), PID_DATA0, pattern_bytes(8, 140 + i));
      start_split(3, ET_INTERRUPT, PID_IN, 7'd33, 4'(i), 0, no_bytes(), entry);
      late.push_back(entry);
    end
    for (int i = 1; i < 7; i++)
      if (i < 4)
        may_run(3, late[i]);
      else
        drop_periodic(3, late[i]);
    wait_sofs(2);
    complete_periodic(3, ET_INTERRUPT, PID_IN, 7'd33, 4'd1, late[0]);
    wait_sofs(2);
    wait_fs_idle(3);
    for (int i = 5; i <= 7; i++)
      complete_split(3, ET_INTERRUPT, PID_IN, 7'd33, 4'(i));
    clear_translators();

    // Every entry of each TT's bulk table, one TT at a time, with the device clocks
    // at the other extreme
    configure_port(3, 1, SPEED_FS);
    device_clocks(-FS_RATE_TOLERANCE, FS_RATE_TOLERANCE, -FS_RATE_TOLERANCE);
    wait_cycles(40);
    for (int n = 1; n < 4; n++) begin
      fill_bulk_table(n);
      clear_translators();
    end
    ports_to_hs();
    warm_up();
  endtask

  // A TT with all ten bulk buffers, its two reserved ones and the eight shared ones,
  // holds ten IN endpoints, one in each entry of its bulk table. They first run in the
  // order they were taken. Then each runs again, from the last taken down, and the next
  // one is started only once the one before it runs, so that the round-robin always
  // wraps to the lowest pending entry, and so reaches every entry that way too.
  task automatic fill_bulk_table(int n);
    tt_entry entries[$];
    tt_entry entry;
    bit [6:0] address = 7'(30 + n);
    for (int i = 0; i < 10; i++) begin
      if (i % 2 == 0)
        device_answer(n, 4'(i + 1), PID_DATA0, pattern_bytes(1, 150 + i));
      else
        device_answer(n, 4'(i + 1), PID_NAK, no_bytes());
      start_split(n, ET_BULK, PID_IN, address, 4'(i + 1), 0, no_bytes(), entry);
      entries.push_back(entry);
    end
    expect_register(tt_status_address(n), 32'h200, 32'h300, $sformatf("TT%0d with ten bulk buffers", n));
    foreach (entries[i])
      wait_entry(entries[i]);
    for (int i = 0; i < 10; i++)
      complete_split(n, ET_BULK, PID_IN, address, 4'(i + 1));

    for (int i = 9; i >= 0; i--) begin
      int started = fs_transactions[n];
      if (i % 2 == 0)
        device_answer(n, 4'(i + 1), PID_NAK, no_bytes());
      else
        device_answer(n, 4'(i + 1), PID_DATA1, pattern_bytes(2, 160 + i));
      start_split(n, ET_BULK, PID_IN, address, 4'(i + 1), 0, no_bytes(), entries[i]);
      for (int waited = 0; fs_transactions[n] == started && waited < 20000; waited++)
        @(posedge core_clk);
    end
    foreach (entries[i])
      wait_entry(entries[i]);
    for (int i = 9; i >= 0; i--)
      complete_split(n, ET_BULK, PID_IN, address, 4'(i + 1));
  endtask

  // Low-speed keep-alive: SE0 for two low-speed bit times (160 cycles), then J for one (80)
  function automatic int count_keep_alive(int port);
    int count = 0;
    bit [1:0] history[$];
    longint cycles[$];
    case (port)
      1: begin history = phy_dn1.drive_history; cycles = phy_dn1.drive_cycles; end
      2: begin history = phy_dn2.drive_history; cycles = phy_dn2.drive_cycles; end
      default: begin history = phy_dn3.drive_history; cycles = phy_dn3.drive_cycles; end
    endcase
    for (int i = 0; i + 2 < history.size(); i++) begin
      if (history[i] == DRIVE_SE0 && history[i+1] == DRIVE_J && history[i+2] == DRIVE_RELEASE) begin
        longint se0 = cycles[i+1] - cycles[i];
        longint j = cycles[i+2] - cycles[i+1];
        count++;
        if (se0 < 159 || se0 > 161 || j < 79 || j > 81)
          fail($sformatf("dn%0d keep-alive of SE0 %0d cycles and J %0d cycles", port, se0, j));
      end
    end
    return count;
  endfunction

  // Hub controller link: stalls, a bad CRC, NAK until a frame is stored whole
  task automatic hc_frame_stored(byte_queue frame);
    int waited = 0;
    while (hc.in_busy() && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (hc.in_busy()) begin
      fail($sformatf("frame %s not taken on hc_in in %0d cycles", bytes_text(frame), waited));
      hc.abandon_in();
      return;
    end
    wait_cycles(10);
    model.in_frame_stored(frame);
    if (!model.in_full)
      expect_in_free("an endpoint 0 frame of an aborted transfer");
    else if (hc_in_ready !== 1'b0)
      fail("hc_in_ready high while buffer 1 holds a frame");
  endtask

  task automatic expect_in_free(string what);
    int waited = 0;
    while (hc_in_ready !== 1'b1 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (hc_in_ready !== 1'b1)
      fail($sformatf("%s: buffer 1 not freed, hc_in_ready still low", what));
  endtask

  task automatic hub_in(bit [3:0] endp);
    host_window(400);
    host_send(make_token(PID_IN, HUB_ADDRESS, endp), 32, 8, 1);
    wait_port_done(0, 20);
  endtask

  task automatic host_ack_hub();
    host_send(make_handshake(PID_ACK), 32, 8, 1);
    wait_all_done(40);
  endtask

  // The host's OUT toggle towards the hub. It moves on when the host sees our ACK.
  bit [3:0] host_out_pid = PID_DATA0;

  function automatic bit [3:0] other_data_pid(bit [3:0] pid);
    return pid == PID_DATA0 ? PID_DATA1 : PID_DATA0;
  endfunction

  function automatic bit acked(hs_stream stream);
    port_expectation item;
    usb_packet decoded;
    string reason;
    if (!response_to.exists(stream.id))
      return 0;
    item = response_to[stream.id];
    response_to.delete(stream.id);
    if (item.seen == null || !item.seen.decode(decoded, reason))
      return 0;
    return decoded.pid == PID_ACK;
  endfunction

  // With resend set, the last acknowledged packet goes again with the same toggle,
  // as after an ACK that the host lost
  task automatic hub_out(bit [3:0] token_pid, bit [3:0] endp, byte_queue data, bit bad_crc = 0,
                         bit resend = 0);
    bit [3:0] data_pid = token_pid == PID_SETUP ? PID_DATA0 : host_out_pid;
    usb_packet packet;
    hs_stream stream;
    int last;
    int frames_before = model.out_frames.size();
    if (resend)
      data_pid = other_data_pid(host_out_pid);
    packet = make_data(data_pid, data);
    last = packet.bytes.size() - 1;
    if (bad_crc)
      packet.bytes[last] ^= 8'h40;
    stream = make_stream(0, packet, 32);
    host_window(data.size() * 5 / 2 + 300);
    host_send(make_token(token_pid, HUB_ADDRESS, endp), 32, 8, 0);
    host_send_stream(stream, 8, 1);
    wait_port_done(0, 60);
    if (acked(stream) && !resend)
      host_out_pid = token_pid == PID_SETUP ? PID_DATA1 : other_data_pid(data_pid);

    // With the controller ready, the stored frame must come out on hc_out
    if (model.out_frames.size() > frames_before && hc.ready_low_cycles == 0 && hc.ready_random_percent == 0 &&
        hc.take_limit < 0) begin
      int waited = 0;
      while (model.out_frames.size() != 0 && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      if (model.out_frames.size() != 0) begin
        fail($sformatf("the frame of %s to the hub with %0d bytes did not appear on hc_out", pid_name(token_pid),
                       data.size()));
        model.out_frames.delete();
        model.out_full = 0;
      end
    end
  endtask

  task automatic test_hub_link();
    byte_queue frame;
    int frames_before;
    watchdog_ns = 1.0e6;
    bring_up(0);
    warm_up();

    // SETUP to the hub
    hub_out(PID_SETUP, 4'd0, pattern_bytes(8, 80));
    wait_cycles(100);
    reg_check(REG_LINK_STATUS, "frame taken");

    // The controller holds hc_out_ready low: the next OUT and PING get NAK
    hc.hold_ready_low(2500);
    hub_out(PID_OUT, 4'd1, pattern_bytes(64, 81));
    reg_check(REG_LINK_STATUS, "buffer 0 full");
    hub_out(PID_OUT, 4'd1, pattern_bytes(10, 82));
    host_send(make_token(PID_PING, HUB_ADDRESS, 4'd1), 32, 8, 1);
    wait_port_done(0, 40);
    while (hc.ready_low_cycles > 0)
      @(posedge core_clk);
    wait_cycles(200);
    reg_check(REG_LINK_STATUS, "buffer 0 taken");
    host_send(make_token(PID_PING, HUB_ADDRESS, 4'd1), 32, 8, 1);
    wait_port_done(0, 40);

    // Random ready on a long frame
    hc.ready_random_percent = 60;
    hub_out(PID_OUT, 4'd2, pattern_bytes(64, 83));
    wait_cycles(600);
    hc.ready_random_percent = 0;

    // The same packet resent with its toggle, as after a lost ACK: ACKed again,
    // and the controller sees it once
    frames_before = hc_frames;
    hub_out(PID_OUT, 4'd2, pattern_bytes(64, 83), 0, 1);
    wait_cycles(300);
    if (hc_frames != frames_before)
      fail($sformatf("a resent OUT to the hub reached hc_out, %0d frames", hc_frames - frames_before));
    reg_check(REG_LINK_STATUS, "after the resent packet");

    // A bad CRC16 on a SETUP, and an OUT longer than 64 bytes: no answer, nothing forwarded
    frames_before = hc_frames;
    hub_out(PID_SETUP, 4'd0, pattern_bytes(8, 84), 1);
    hub_out(PID_OUT, 4'd1, pattern_bytes(65, 85));
    wait_cycles(300);
    if (hc_frames != frames_before)
      fail("a damaged or over-long packet reached hc_out");
    hub_out(PID_SETUP, 4'd0, pattern_bytes(8, 86));

    // IN before any frame, then while hc_in_valid stalls in the middle of a frame
    hub_in(4'd1);
    frame = with_header(8'hb1, pattern_bytes(10, 87));
    hc.send_frame(frame, 4, 600);
    wait_cycles(60);
    hub_in(4'd1);
    hub_in(4'd1);
    hc_frame_stored(frame);
    reg_check(REG_LINK_STATUS, "buffer 1 full");

    // Wrong endpoint, then the data, a lost ACK, the data again, and the ACK
    hub_in(4'd2);
    hub_in(4'd1);
    wait_cycles(100);
    hub_in(4'd1);
    host_ack_hub();
    reg_check(REG_LINK_STATUS, "buffer 1 freed by the ACK");
    if (hc_in_ready !== 1'b1)
      fail("hc_in_ready low after the frame was acknowledged");
    hub_in(4'd1);

    // A 40-cycle stall of hc_in_valid in the middle of a 64-byte frame
    frame = with_header(8'h31, pattern_bytes(64, 88));
    hc.send_frame(frame, 30, 40);
    hc_frame_stored(frame);
    hub_in(4'd1);
    host_ack_hub();

    // A handshake-only frame is freed as it is sent
    hc.send_frame(filled_bytes(1, 8'he0));
    hc_frame_stored(filled_bytes(1, 8'he0));
    hub_in(4'd0);
    hub_in(4'd0);
    reg_check(REG_LINK_STATUS, "STALL frame sent");

    // IN data with long runs of ones at every stuffing alignment
    for (int seed = 0; seed < 6; seed++) begin
      frame = with_header(seed % 2 ? 8'hb2 : 8'h32, ones_runs_bytes(64 - seed, seed));
      hc.send_frame(frame);
      hc_frame_stored(frame);
      hub_in(4'd2);
      host_ack_hub();
    end

    // A zero-length OUT, as in the status stage of a control read
    hub_out(PID_OUT, 4'd0, no_bytes());
    wait_cycles(100);
    reg_check(REG_LINK_STATUS, "zero-length frame taken");

    // A controller that raises hc_out_ready only once it sees hc_out_valid, byte by byte.
    // The hub must offer each byte without waiting for ready.
    hc.ready_after_valid = 1;
    hub_out(PID_SETUP, 4'd0, pattern_bytes(8, 89));
    hub_out(PID_OUT, 4'd3, pattern_bytes(64, 90));
    hub_out(PID_OUT, 4'd0, no_bytes());
    hub_out(PID_OUT, 4'd3, pattern_bytes(13, 91));
    wait_cycles(100);
    reg_check(REG_LINK_STATUS, "frames taken by a controller that waits for valid");
    hc.ready_after_valid = 0;

    // SETUP handling
    setup_behind_out();
    out_between_setups();
    setup_supersession();
    setup_retried();
    setup_ignored();
    setup_abort_in();
    link_core_reset();
    warm_up();
  endtask

  // SETUP acceptance, supersession and the abort of IN responses
  function automatic byte_queue setup_frame(byte_queue data);
    return with_header({PID_SETUP, 4'd0}, data);
  endfunction

  function automatic byte_queue out_frame(bit [3:0] endp, byte_queue data);
    return with_header({PID_OUT, endp}, data);
  endfunction

  task automatic hub_ping(bit [3:0] endp);
    host_window(300);
    host_send(make_token(PID_PING, HUB_ADDRESS, endp), 32, 8, 1);
    wait_port_done(0, 40);
  endtask

  // With the controller stalled, the next frame must show its first byte on hc_out
  task automatic wait_shown(byte_queue frame, string what);
    int waited = 0;
    while (!hc.head_shown && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!hc.head_shown || hc.out_bytes.size() != 0 || hc_out_data !== frame[0])
      fail($sformatf("%s: header %02h not shown on hc_out to the stalled controller (hc_out_valid %b, data %02h)",
                     what, frame[0], hc_out_valid, hc_out_data));
  endtask

  // Frames taken since the last check
  function automatic void check_taken(string what, byte_queue wanted[$]);
    string seen_text = "";
    string wanted_text = "";
    bit same = link_log.size() == wanted.size();
    foreach (link_log[i]) begin
      seen_text = {seen_text, "[", bytes_text(link_log[i]), "] "};
      if (same && link_log[i] != wanted[i])
        same = 0;
    end
    foreach (wanted[i])
      wanted_text = {wanted_text, "[", bytes_text(wanted[i]), "] "};
    if (!same)
      fail($sformatf("%s: the controller took %s, expected %s", what, seen_text == "" ? "nothing" : seen_text,
                     wanted_text == "" ? "nothing" : wanted_text));
    link_log.delete();
  endfunction

  // Controller released, then the case's list
  task automatic drain_link(string what, byte_queue wanted[$]);
    int waited = 0;
    hc.release_out();
    while (model.out_frames.size() != 0 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(100);
    if (model.out_frames.size() != 0) begin
      fail($sformatf("%s: %0d frames never reached the controller", what, model.out_frames.size()));
      model.out_frames.delete();
      model.out_full = 0;
      model.out_head_shown = 0;
    end
    check_taken(what, wanted);
  endtask

  // Frame on hc_in, kept or dropped as the sequence intends
  task automatic hc_frame_judged(byte_queue frame, bit kept, string what);
    string intended = kept ? "kept" : "dropped";
    hc_frame_stored(frame);
    if (model.in_full != kept)
      fail($sformatf("%s: the frame was meant to be %s, and its first byte did not move on the intended edge", what,
                     intended));
  endtask

  // SETUP that gets no handshake
  task automatic hub_setup_ignored(string what, bit [3:0] endp, bit [3:0] data_pid, byte_queue data,
                                   bit bad_crc = 0, bit lost_end = 0);
    usb_packet packet = make_data(data_pid, data);
    hs_stream stream;
    int last = packet.bytes.size() - 1;
    int frames_before = model.out_frames.size();
    if (bad_crc)
      packet.bytes[last] ^= 8'h40;
    stream = make_stream(0, packet, 32);

    // The packet stops inside its CRC16 with no EOP. The model gets it one byte short.
    if (lost_end) begin
      repeat (5)
        void'(stream.nibbles.pop_back());
      stream.packet = packet.copy();
      void'(stream.packet.bytes.pop_back());
    end

    activity = what;
    host_window(300);
    host_send(make_token(PID_SETUP, HUB_ADDRESS, endp), 32, 8, 0);
    host_send_stream(stream, 8, 1);
    wait_port_done(0, 60);
    if (response_to.exists(stream.id) || model.out_frames.size() != frames_before)
      fail($sformatf("%s: the reference model takes this SETUP", what));
  endtask

  // SETUP behind an untaken OUT frame
  task automatic setup_behind_out();
    byte_queue out_data = pattern_bytes(20, 100);
    byte_queue setup_data = pattern_bytes(8, 101);
    byte_queue wanted[$];
    activity = "SETUP while buffer 0 holds an OUT frame";
    link_log.delete();
    hc.stall_out();
    hub_out(PID_OUT, 4'd2, out_data);
    wait_shown(out_frame(4'd2, out_data), activity);
    hub_out(PID_OUT, 4'd2, pattern_bytes(4, 102));
    hub_ping(4'd2);
    hub_out(PID_SETUP, 4'd0, setup_data);
    reg_check(REG_LINK_STATUS, activity);
    wanted.push_back(out_frame(4'd2, out_data));
    wanted.push_back(setup_frame(setup_data));
    drain_link(activity, wanted);
    activity = "";
  endtask

  // OUT frame between two SETUPs
  task automatic out_between_setups();
    byte_queue first = pattern_bytes(8, 103);
    byte_queue out_data = pattern_bytes(12, 104);
    byte_queue second = pattern_bytes(8, 105);
    byte_queue wanted[$];
    activity = "OUT frame between two SETUPs";
    link_log.delete();
    hc.stall_out();
    hub_out(PID_SETUP, 4'd0, first);
    wait_shown(setup_frame(first), activity);
    hub_out(PID_OUT, 4'd0, out_data);
    hub_ping(4'd0);
    hub_out(PID_SETUP, 4'd0, second);
    wanted.push_back(setup_frame(first));
    wanted.push_back(out_frame(4'd0, out_data));
    wanted.push_back(setup_frame(second));
    drain_link(activity, wanted);
    activity = "";
  endtask

  // Three SETUPs and an OUT with the controller stalled. The third SETUP supersedes the
  // second before it is shown, so the second and its OUT data never reach the controller.
  task automatic setup_supersession();
    byte_queue first = pattern_bytes(8, 106);
    byte_queue second = pattern_bytes(8, 107);
    byte_queue out_data = pattern_bytes(16, 108);
    byte_queue third = pattern_bytes(8, 109);
    byte_queue next_out = pattern_bytes(24, 110);
    byte_queue wanted[$];
    activity = "three SETUPs and an OUT with the controller stalled";
    link_log.delete();
    hc.stall_out();
    hub_out(PID_SETUP, 4'd0, first);
    wait_shown(setup_frame(first), activity);
    reg_check(REG_LINK_STATUS, "one SETUP shown, buffer 0 free");
    hub_ping(4'd0);
    hub_out(PID_SETUP, 4'd0, second);
    hub_out(PID_OUT, 4'd0, out_data);
    reg_check(REG_LINK_STATUS, "OUT frame of the pending SETUP");
    hub_out(PID_SETUP, 4'd0, third);
    wait_shown(setup_frame(first), "first SETUP still shown after the third");
    reg_check(REG_LINK_STATUS, "OUT frame dropped with the superseded SETUP");
    hub_ping(4'd0);
    wanted.push_back(setup_frame(first));
    wanted.push_back(setup_frame(third));
    drain_link(activity, wanted);

    // The third SETUP's own transfer goes on
    activity = "OUT data after a superseded SETUP";
    hub_out(PID_OUT, 4'd0, next_out);
    wait_cycles(50);
    wanted.delete();
    wanted.push_back(out_frame(4'd0, next_out));
    check_taken(activity, wanted);
    activity = "";
  endtask

  // A SETUP resent after a lost ACK is a SETUP like any other. Once shown it goes to the
  // controller again, and a pending copy is superseded by the resent one.
  task automatic setup_retried();
    byte_queue first = pattern_bytes(8, 147);
    byte_queue second = pattern_bytes(8, 148);
    byte_queue third = pattern_bytes(8, 149);
    byte_queue wanted[$];
    activity = "SETUP resent after a lost ACK";
    link_log.delete();
    hub_out(PID_SETUP, 4'd0, first);
    hub_out(PID_SETUP, 4'd0, first);
    hc.stall_out();
    hub_out(PID_SETUP, 4'd0, second);
    wait_shown(setup_frame(second), activity);
    hub_out(PID_SETUP, 4'd0, third);
    hub_out(PID_SETUP, 4'd0, third);
    wanted.push_back(setup_frame(first));
    wanted.push_back(setup_frame(first));
    wanted.push_back(setup_frame(second));
    wanted.push_back(setup_frame(third));
    drain_link(activity, wanted);
    activity = "";
  endtask

  // SETUPs that get no handshake
  task automatic setup_ignored();
    byte_queue first = pattern_bytes(8, 111);
    byte_queue second = pattern_bytes(8, 112);
    byte_queue out_data = pattern_bytes(9, 119);
    byte_queue wanted[$];
    link_log.delete();
    hub_setup_ignored("SETUP to endpoint 1", 4'd1, PID_DATA0, pattern_bytes(8, 113));
    wait_cycles(200);
    check_taken("SETUP to endpoint 1", wanted);

    activity = "damaged SETUPs with both slots held";
    hc.stall_out();
    hub_out(PID_SETUP, 4'd0, first);
    wait_shown(setup_frame(first), activity);
    hub_out(PID_SETUP, 4'd0, second);
    hub_setup_ignored("SETUP with a bad CRC16, both slots held", 4'd0, PID_DATA0, pattern_bytes(8, 114), 1);
    hub_setup_ignored("SETUP with 7 data bytes, both slots held", 4'd0, PID_DATA0, pattern_bytes(7, 115));
    hub_setup_ignored("SETUP with 9 data bytes, both slots held", 4'd0, PID_DATA0, pattern_bytes(9, 116));
    hub_setup_ignored("SETUP with DATA1, both slots held", 4'd0, PID_DATA1, pattern_bytes(8, 117));
    hub_setup_ignored("SETUP data cut before its EOP, both slots held", 4'd0, PID_DATA0, pattern_bytes(8, 118),
                      0, 1);
    hub_setup_ignored("SETUP to endpoint 1, both slots held", 4'd1, PID_DATA0, pattern_bytes(8, 113));
    activity = "damaged SETUPs with both slots held";
    wait_shown(setup_frame(first), activity);
    wanted.push_back(setup_frame(first));
    wanted.push_back(setup_frame(second));
    drain_link(activity, wanted);

    // OUT data after the ignored SETUPs
    activity = "OUT data after the ignored SETUPs";
    hub_out(PID_OUT, 4'd0, out_data);
    wait_cycles(50);
    wanted.delete();
    wanted.push_back(out_frame(4'd0, out_data));
    check_taken(activity, wanted);
    activity = "";
  endtask

  // IN side of an aborted transfer
  task automatic setup_abort_in();
    byte_queue stale = with_header({PID_DATA1, 4'd0}, pattern_bytes(12, 120));
    byte_queue fresh = with_header({PID_DATA1, 4'd0}, pattern_bytes(5, 121));
    byte_queue other = with_header({PID_DATA0, 4'd1}, pattern_bytes(7, 122));
    byte_queue late = with_header({PID_DATA1, 4'd0}, pattern_bytes(3, 123));
    byte_queue stall = filled_bytes(1, {PID_STALL, 4'd0});
    byte_queue same_edge = with_header({PID_DATA1, 4'd0}, pattern_bytes(4, 124));
    byte_queue early = with_header({PID_DATA1, 4'd0}, pattern_bytes(6, 125));
    byte_queue last = with_header({PID_DATA1, 4'd0}, pattern_bytes(2, 132));
    byte_queue setups[4];
    byte_queue wanted[$];
    for (int i = 0; i < 4; i++)
      setups[i] = pattern_bytes(8, 126 + i);
    link_log.delete();

    // Stale response, sent once without the host's ACK
    activity = "endpoint 0 response stored before a new SETUP";
    hub_out(PID_SETUP, 4'd0, setups[0]);
    hc.send_frame(stale);
    hc_frame_judged(stale, 1, activity);
    hub_in(4'd0);
    hub_setup_ignored("SETUP to endpoint 1 with a response stored", 4'd1, PID_DATA0, pattern_bytes(8, 130));
    hub_setup_ignored("SETUP with a bad CRC16 with a response stored", 4'd0, PID_DATA0, pattern_bytes(8, 131), 1);
    activity = "endpoint 0 response stored before a new SETUP";
    hub_in(4'd0);

    // New SETUP drops it
    hub_out(PID_SETUP, 4'd0, setups[1]);
    expect_in_free(activity);
    hub_in(4'd0);
    reg_check(REG_LINK_STATUS, activity);
    hc.send_frame(fresh);
    hc_frame_judged(fresh, 1, activity);
    hub_in(4'd0);
    host_ack_hub();

    // Frames begun while a SETUP is outstanding
    activity = "frames begun on hc_in while a SETUP is outstanding";
    hc.stall_out();
    hub_out(PID_SETUP, 4'd0, setups[2]);
    wait_shown(setup_frame(setups[2]), activity);
    hc.send_frame(other);
    hc_frame_judged(other, 1, activity);
    hub_in(4'd1);
    host_ack_hub();
    hc.send_frame(late);
    hc_frame_judged(late, 0, activity);
    hub_in(4'd0);
    hc.send_frame(stall);
    hc_frame_judged(stall, 0, activity);
    hub_in(4'd0);

    // First byte with the SETUP's last byte
    activity = "frame begun on the edge that takes the SETUP's last byte";
    if (hc_in_ready !== 1'b1)
      fail($sformatf("%s: hc_in_ready low with buffer 1 free", activity));
    hc.in_align = 0;
    hc.send_frame(same_edge);
    hc.release_out();
    hc_frame_judged(same_edge, 1, activity);
    hub_in(4'd0);
    host_ack_hub();

    // First byte one edge earlier
    activity = "frame begun one edge before the SETUP's last byte";
    hc.stall_out();
    hub_out(PID_SETUP, 4'd0, setups[3]);
    wait_shown(setup_frame(setups[3]), activity);
    if (hc_in_ready !== 1'b1)
      fail($sformatf("%s: hc_in_ready low with buffer 1 free", activity));
    hc.in_align = 1;
    hc.send_frame(early);
    hc.release_out();
    hc_frame_judged(early, 0, activity);
    hub_in(4'd0);
    hc.send_frame(last);
    hc_frame_judged(last, 1, activity);
    hub_in(4'd0);
    host_ack_hub();

    for (int i = 0; i < 4; i++)
      wanted.push_back(setup_frame(setups[i]));
    check_taken("SETUPs of the IN abort cases", wanted);
    activity = "";
  endtask

  // Core reset with both slots held and a SETUP half out on hc_out
  task automatic link_core_reset();
    byte_queue first = pattern_bytes(8, 140);
    byte_queue held = with_header({PID_DATA0, 4'd1}, pattern_bytes(4, 143));
    byte_queue frame = with_header({PID_DATA0, 4'd1}, pattern_bytes(6, 145));
    byte_queue setup_data = pattern_bytes(8, 144);
    byte_queue wanted[$];
    hs_stream stream;
    int waited = 0;
    activity = "core reset with a SETUP half out on hc_out";
    link_log.delete();
    hc.stall_out();
    hub_out(PID_SETUP, 4'd0, first);
    wait_shown(setup_frame(first), activity);
    hc.take_out(4);
    while (hc.out_bytes.size() < 4 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (hc.out_bytes.size() != 4)
      fail($sformatf("%s: the controller took %0d bytes of the SETUP, 4 wanted", activity, hc.out_bytes.size()));
    hub_out(PID_SETUP, 4'd0, pattern_bytes(8, 141));
    hub_out(PID_OUT, 4'd0, pattern_bytes(16, 142));
    hc.send_frame(held);
    hc_frame_stored(held);
    sof_running = 0;
    wait_all_done();

    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(4);
    check_core_reset_outputs(activity);
    hc.release_out();
    wait_cycles(40);
    check_core_reset_outputs(activity);

    // The hub's address is 0 again, so the host's SETUP goes to the default address
    activity = "first cycle after a core reset";
    stream = make_stream(0, make_data(PID_DATA0, setup_data), 32);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    model.reset_core();
    hc.send_frame(frame);
    host_send(make_token(PID_SETUP, 7'd0, 4'd0), 32, 8, 0);

    // The core leaves reset on the second edge, and buffer 1 is free
    repeat (4)
      @(posedge core_clk);
    @(negedge core_clk);
    if (hc_in_ready !== 1'b1)
      fail($sformatf("%s: hc_in_ready still low four cycles after the core reset", activity));
    host_send_stream(stream, 8, 1);
    wait_port_done(0, 60);
    if (acked(stream))
      host_out_pid = PID_DATA1;
    hc_frame_stored(frame);
    wanted.push_back(setup_frame(setup_data));
    drain_link(activity, wanted);

    // Back in service
    configure_hub_hs();
    start_sofs(microframe, 100);
    wait_sofs(1);
    hub_in(4'd1);
    host_ack_hub();
    hub_out(PID_OUT, 4'd0, pattern_bytes(10, 146));
    reg_check(REG_LINK_STATUS, activity);
    activity = "";
  endtask

  // Register map: reset values, access types, unmapped addresses
  task automatic test_registers();
    bit [11:0] unmapped[$];
    watchdog_ns = 1.0e6;
    unmapped = {12'h014, 12'h01c, 12'h02c, 12'h03c, 12'h058, 12'h05c, 12'h064, 12'h100, 12'h800, 12'hffc};
    reset_all();

    // Reset values
    reg_check(REG_ID, "reset value");
    reg_check(REG_ID + 12'h3, "address bits 1 and 0 ignored");
    reg_check(REG_HUB_CTRL, "reset value");
    reg_check(REG_HUB_STATUS, "reset value");
    reg_check(REG_HUB_EVENT, "reset value");
    reg_check(REG_UFRAME_LENGTH, "reset value");
    reg_check(REG_LINK_STATUS, "reset value");
    for (int n = 1; n < 4; n++) begin
      reg_check(port_ctrl_address(n), "reset value");
      expect_register(port_status_address(n), 32'h0, 32'hffff_fffe, "PORT_STATUS reset value");
      expect_register(tt_status_address(n), 32'h0, 32'hffff_ffff, "TT_STATUS reset value");
      reg_check(tt_ctrl_address(n), "reset value");
    end

    // Read-write fields and reserved bits
    reg_write(REG_HUB_CTRL, 32'hffff_ffff);
    expect_register(REG_HUB_CTRL, 32'h0000_017f, 32'hffff_ffff, "HUB_CTRL after all ones");
    wait_cycles(10);
    if (up_tx_suspend !== 1'b1)
      fail("up_tx_suspend does not follow HUB_CTRL.hub_suspend");
    reg_write(REG_HUB_CTRL, {24'd0, 1'b0, HUB_ADDRESS});
    reg_check(REG_HUB_CTRL, "written");
    for (int n = 1; n < 4; n++) begin
      reg_write(port_ctrl_address(n), 32'hffff_ffeb);
      expect_register(port_ctrl_address(n), 32'h0000_000b, 32'hffff_ffff, "PORT_CTRL with reserved bits");
      fs_port[n] = 1;
    end
    wait_cycles(10);
    check_port_outputs();
    if (dn1_tx_suspend !== 1'b1 || dn2_tx_suspend !== 1'b1 || dn3_tx_suspend !== 1'b1)
      fail("dnN_tx_suspend does not follow PORTn_CTRL.suspend");
    reg_write(port_ctrl_address(2), 32'h0000_0015);
    wait_cycles(10);
    if (dn2_tx_linestate !== DRIVE_SE0)
      fail("dn2_tx_linestate does not drive SE0 with PORT2_CTRL.reset");
    for (int n = 1; n < 4; n++)
      configure_port(n, 0, SPEED_HS);
    wait_cycles(10);
    check_port_outputs();
    if (dn2_tx_linestate !== DRIVE_RELEASE)
      fail("dn2_tx_linestate still driven after PORT2_CTRL.reset cleared");

    // Read-only registers ignore writes without an error
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, "after a write");
    reg_write(REG_UFRAME_LENGTH, 32'h1234);
    reg_check(REG_UFRAME_LENGTH, "after a write");
    reg_write(REG_LINK_STATUS, 32'h3);
    reg_check(REG_LINK_STATUS, "after a write");
    reg_write(tt_status_address(2), 32'hffff);
    reg_check(tt_status_address(2), "after a write");
    reg_write(REG_HUB_STATUS, 32'hffff_ffff);
    reg_check(REG_HUB_STATUS, "after a write");

    // W1C with nothing set, and the self-clearing clear_tt
    reg_write(REG_HUB_EVENT, 32'hffff_ffff);
    reg_check(REG_HUB_EVENT, "after W1C");
    reg_write(port_status_address(1), 32'hffff_ffff);
    expect_register(port_status_address(1), 32'h0, 32'h6, "PORT1_STATUS after W1C");
    reg_write(tt_ctrl_address(3), 32'h1);
    reg_check(tt_ctrl_address(3), "clear_tt clears itself");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], "unmapped");
      reg_write(unmapped[i], 32'hffff_ffff);
    end
    reg_check(REG_HUB_CTRL, "after writes to unmapped addresses");

    // Then traffic through a configured hub; one SOF leaves the timer unlocked
    configure_hub_hs();
    start_sofs(0, 200);
    wait_sofs(1);
    reg_check(REG_HUB_STATUS, "one SOF seen");
    warm_up();
  endtask

  // One process per run keeps each test's code apart
  task automatic end_test();
    wait_all_done(100);
    finish_run();
  endtask

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ppm_fast_rx" || test_name == "ppm_slow_rx") begin
      test_ppm(test_name == "ppm_fast_rx" ? 500.0 : -500.0);
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "linestate") begin
      test_linestate();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "microframe") begin
      test_microframe();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "second_hub") begin
      test_second_hub();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "splits") begin
      test_splits();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "periodic") begin
      test_periodic();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "descriptors") begin
      test_descriptors();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "hub_link") begin
      test_hub_link();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (!(test_name inside {"workload", "ppm_fast_rx", "ppm_slow_rx", "linestate", "microframe", "second_hub",
                            "resets", "splits", "periodic", "descriptors", "hub_link", "registers"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end
