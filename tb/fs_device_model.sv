// Full-speed or low-speed device behind a TT port
module fs_device_model #(
  parameter int PORT = 1
) (
  input  logic [7:0] tx_fs_data,
  input  logic       tx_fs_valid,
  input  logic       tx_fs_last,
  input  logic [2:0] tx_fs_bits,
  output logic [1:0] line
);
  import usb_packet_pkg::*;

  bit  low_speed = 0;
  bit  enabled = 0;
  bit  watch = 0;
  bit [6:0] address = 7'd1;

  // The device's own bit rate is off by rate_error (a fraction, +0.0025 is 0.25% fast).
  // USB 2.0 lets a device answer 2 to 6.5 bit times after the EOP. With turnaround_step
  // set, each answer comes that much later than the one before, wrapping within that
  // range, so that answers start at every phase of the TT's bit clock.
  real rate_error = 0.0;
  real turnaround_bits = 4.0;
  real turnaround_step = 0.0;

  function automatic int cycles_per_bit();
    return low_speed ? 80 : 10;
  endfunction

  // Bit time of the TT, which sends at the nominal rate
  function automatic real nominal_bit_ns();
    return low_speed ? 666.667 : 83.333;
  endfunction

  // Bit time of the device's own packets
  function automatic real bit_time_ns();
    return nominal_bit_ns() / (1.0 + rate_error);
  endfunction

  fs_record received[$];
  fs_record log[$];
  fs_answer answers[16][$];
  fs_record sent[$];
  string errors[$];
  longint core_cycle;
  real last_core_edge_ns;
  bit_queue bits;
  longint first_cycle;
  real first_ns;
  longint last_strobe;
  int strobes;
  bit in_packet = 0;
  bit [3:0] last_token_pid;
  bit [3:0] last_token_endp;
  bit token_for_us = 0;

  function automatic void answer(bit [3:0] endp, bit [3:0] pid, byte_queue data, bit silent = 0);
    fs_answer item = new;
    item.pid = pid;
    item.data = data;
    item.silent = silent;
    answers[endp].push_back(item);
  endfunction

  // Byte capture and pacing, sampled by the bench at the falling edge of core_clk
  task automatic sample(longint cycle, real edge_ns);
    core_cycle = cycle;
    last_core_edge_ns = edge_ns;
    if (watch && !enabled && tx_fs_valid !== 1'b0)
      errors.push_back($sformatf("port %0d: FS byte strobe while the port is not in FS or LS mode", PORT));
    if (enabled && tx_fs_valid === 1'b1) begin
      int width;
      if (in_packet) begin
        if (core_cycle - last_strobe != 8 * cycles_per_bit())
          errors.push_back($sformatf("port %0d: byte strobes %0d cycles apart, expected %0d", PORT,
                                     core_cycle - last_strobe, 8 * cycles_per_bit()));
      end else begin
        bits.delete();
        first_cycle = core_cycle;
        first_ns = last_core_edge_ns;
        strobes = 0;
        in_packet = 1;
      end
      strobes++;
      last_strobe = core_cycle;
      width = 8;
      if (tx_fs_last === 1'b1 && tx_fs_bits != 3'd0)
        width = tx_fs_bits;
      for (int b = 0; b < width; b++)
        bits.push_back(tx_fs_data[b]);
      if (tx_fs_last === 1'b1) begin
        in_packet = 0;
        finish_packet(width);
      end
    end
  endtask

  task automatic finish_packet(int last_width);
    fs_record record = new;
    byte_queue bytes;
    string reason;
    record.bit_count = bits.size();
    record.strobes = strobes;
    record.last_bits = last_width;
    record.first_cycle = first_cycle;
    record.first_ns = first_ns;
    record.last_cycle = core_cycle;
    record.end_ns = last_core_edge_ns + (last_width + 3) * nominal_bit_ns();
    if (fs_decode(bits, bytes, reason)) begin
      record.packet = from_bytes(bytes);
      if (!record.packet.crc_ok())
        record.error = "bad PID check or CRC";
    end else begin
      record.error = reason;
    end
    received.push_back(record);
    log.push_back(record);
    if (record.packet != null && record.error == "")
      react(record);
  endtask

  // Device behaviour: handshake after OUT or SETUP data, data or handshake after IN
  task automatic react(fs_record record);
    usb_packet packet = record.packet;
    if (is_token_pid(packet.pid)) begin
      last_token_pid = packet.pid;
      last_token_endp = packet.endp();
      token_for_us = packet.addr() == address;
      if (packet.pid == PID_IN && token_for_us)
        respond(record.end_ns);
    end else if (is_data_pid(packet.pid)) begin
      if (token_for_us && (last_token_pid == PID_OUT || last_token_pid == PID_SETUP))
        respond(record.end_ns);
      token_for_us = 0;
    end else begin
      token_for_us = 0;
    end
  endtask

  task automatic respond(real after_ns);
    fs_answer item;
    fs_record record;
    real start_ns = after_ns + turnaround_bits * bit_time_ns();

    // A detached device gives no answer, and the TT times out
    if (!attached) begin
      record = new;
      sent.push_back(record);
      return;
    end

    if (turnaround_step > 0.0) begin
      turnaround_bits += turnaround_step;
      if (turnaround_bits > 6.5)
        turnaround_bits -= 4.5;
    end
    if (answers[last_token_endp].size() == 0)
      item = default_answer();
    else
      item = answers[last_token_endp].pop_front();
    record = new;
    if (item.silent) begin
      sent.push_back(record);
      return;
    end
    if (is_data_pid(item.pid))
      record.packet = make_data(item.pid, item.data);
    else
      record.packet = make_handshake(item.pid);
    record.bit_count = fs_line_bits(record.packet).size();
    record.end_ns = start_ns + (record.bit_count + 3) * bit_time_ns();
    sent.push_back(record);
    fork
      drive_packet(record.packet, start_ns);
    join_none
  endtask

  function automatic fs_answer default_answer();
    fs_answer item = new;
    item.pid = last_token_pid == PID_IN ? PID_NAK : PID_ACK;
    item.silent = 0;
    return item;
  endfunction

  // Line driver: SYNC and NRZI data, then SE0 SE0 J. sending covers the packet from its
  // first SYNC bit to the end of its EOP, and eop_j_ns is the time of the last SE0-to-J.
  bit [1:0] level_now = LS_J;
  bit driving = 0;
  bit sending = 0;
  real eop_j_ns = -1.0e9;

  // A detached device leaves the line at SE0
  bit attached = 1;
  assign line = attached ? level_now : LS_SE0;

  task automatic drive_packet(usb_packet packet, real start_ns);
    bit_queue line_bits = fs_line_bits(packet);
    real edge_ns = start_ns;
    while (driving)
      #(bit_time_ns());
    driving = 1;
    if (edge_ns > $realtime)
      #(edge_ns - $realtime);
    sending = 1;
    foreach (line_bits[i]) begin
      level_now = line_bits[i] ? LS_J : LS_K;
      edge_ns += bit_time_ns();
      #(edge_ns - $realtime);
    end
    level_now = LS_SE0;
    edge_ns += 2.0 * bit_time_ns();
    #(edge_ns - $realtime);
    level_now = LS_J;
    eop_j_ns = $realtime;
    edge_ns += bit_time_ns();
    #(edge_ns - $realtime);
    sending = 0;
    driving = 0;
  endtask

endmodule
