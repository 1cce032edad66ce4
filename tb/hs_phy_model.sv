// High-speed PHY of one port: receive nibbles on a recovered clock, transmit capture on core_clk
module hs_phy_model #(
  parameter int PORT = 0
) (
  input  logic       rx_clk,
  output logic       rx_rst_n,
  output logic [3:0] rx_data,
  output logic       rx_valid,
  output logic       rx_active,
  output logic [1:0] rx_linestate,
  input  logic [3:0] tx_data,
  input  logic       tx_valid,
  input  logic [1:0] tx_linestate,
  input  logic [7:0] tx_fs_data,
  input  logic       tx_fs_valid,
  input  logic       tx_fs_last,
  input  logic [2:0] tx_fs_bits,
  input  logic [1:0] tx_speed,
  input  logic [1:0] fs_line,
  input  logic       fs_line_enable
);
  import usb_packet_pkg::*;
  import hub_reference::SPEED_LS;

  // Nibbles are stamped as presented this long after the receive edge
  real drive_delay_ns = 0.1;

  // Receive side
  hs_stream send_queue[$];
  hs_stream sent[$];
  hs_stream current;
  int gap_before[$];
  int send_index;
  int idle_cycles = 1000;
  bit release_pending = 0;
  bit [1:0] idle_line = LS_SE0;
  bit [1:0] active_line = LS_J;

  // With echo_drive set, the receiver sees the block's own drive state on the line
  bit echo_drive = 0;

  // With echo_packets set, it also sees the block's own packets: J while tx_valid is high,
  // and the line levels of each byte port packet with its EOP
  bit echo_packets = 0;

  function automatic bit [1:0] line_now(bit [1:0] far_end);
    if (echo_drive && tx_linestate === DRIVE_J)
      return LS_J;
    if (echo_drive && tx_linestate === DRIVE_K)
      return LS_K;
    if (echo_drive && tx_linestate === DRIVE_SE0)
      return LS_SE0;
    if (echo_packets && tx_valid === 1'b1)
      return LS_J;
    if (echo_packets && fs_hold > 0)
      return fs_level;
    return far_end;
  endfunction

  // Byte port packets as line levels, one bit time each, taken at the falling edge of
  // core_clk after the strobe, so they show from the next receive edge on
  bit [1:0] fs_levels[$];
  bit [1:0] fs_level = LS_J;
  int fs_hold = 0;

  // Core cycles in which the block drives the line or sends on it
  longint own_cycles = 0;

  // Stretches of core cycles in which the block holds the port's connect count, as first and
  // last cycle, merged where they touch
  longint hold_first[$];
  longint hold_last[$];

  // Span of a TT packet (hub_repeater_tt specification, Port signalling). The TT may start up to
  // one bit time and 9 cycles before the first strobe, and holds the count up to one bit time
  // after the EOP when it expects no answer. We do not know whether an answer is expected, so
  // the tail is taken after every packet.
  localparam int TT_START_LEAD_BITS = 1;
  localparam int TT_START_LEAD_CYCLES = 9;
  localparam int TT_TAIL_BITS = 1;
  bit fs_packet = 0;
  int fs_tail = 0;

  function automatic void hold(longint first, longint last);
    while (hold_last.size() != 0 && hold_last[$] >= first - 1) begin
      if (hold_first[$] < first)
        first = hold_first[$];
      if (hold_last[$] > last)
        last = hold_last[$];
      void'(hold_first.pop_back());
      void'(hold_last.pop_back());
    end
    hold_first.push_back(first);
    hold_last.push_back(last);
  endfunction

  function automatic void follow_transmit(longint cycle);
    int width;
    int bit_cycles = tx_speed === SPEED_LS ? 80 : 10;
    bit tail_now = 0;
    if (tx_fs_valid === 1'b1) begin
      if (!fs_packet)
        hold(cycle - TT_START_LEAD_BITS * bit_cycles - TT_START_LEAD_CYCLES, cycle);
      fs_packet = tx_fs_last !== 1'b1;
      width = tx_fs_last === 1'b1 && tx_fs_bits != 3'd0 ? int'(tx_fs_bits) : 8;
      for (int b = 0; b < width; b++)
        fs_levels.push_back(tx_fs_data[b] ? LS_J : LS_K);
      if (tx_fs_last === 1'b1) begin
        fs_levels.push_back(LS_SE0);
        fs_levels.push_back(LS_SE0);
        fs_levels.push_back(LS_J);
      end
    end
    if (fs_hold > 0)
      fs_hold--;
    if (fs_hold == 0 && fs_levels.size() != 0) begin
      fs_level = fs_levels.pop_front();
      fs_hold = bit_cycles;
    end

    // Tail after the EOP
    if (fs_hold > 0) begin
      fs_tail = TT_TAIL_BITS * bit_cycles;
    end else if (fs_tail > 0) begin
      fs_tail--;
      tail_now = 1;
    end

    if (fs_hold > 0 || tx_valid === 1'b1 || tx_linestate !== DRIVE_RELEASE)
      own_cycles++;
    if (fs_hold > 0 || tail_now || tx_valid === 1'b1 || tx_linestate !== DRIVE_RELEASE)
      hold(cycle, cycle);
  endfunction

  task automatic send(hs_stream stream, int gap_cycles = 6);
    send_queue.push_back(stream);
    gap_before.push_back(gap_cycles);
  endtask

  function automatic bit busy();
    return current != null || send_queue.size() != 0;
  endfunction

  task automatic wait_sent();
    while (busy())
      @(posedge rx_clk);
  endtask

  // Releases the receive reset together with the first nibble of a packet,
  // so that the design samples both on the same edge
  task automatic release_with(hs_stream stream);
    send(stream, 0);
    release_pending = 1;
  endtask

  // Ends the packet in flight at once, as a PHY does when its receive reset is asserted
  function automatic void abort();
    if (current != null) begin
      current.cut = 1;
      current.cut_ns = $realtime;
      sent.push_back(current);
      current = null;
    end
  endfunction

  // The design samples the receive pins only at the next edge, so they change
  // with the edge itself and each nibble is stamped as presented drive_delay_ns later.
  initial begin
    rx_rst_n = 1'b0;
    rx_data = 4'h0;
    rx_valid = 1'b0;
    rx_active = 1'b0;
    rx_linestate = LS_SE0;
    current = null;
  end

  always @(posedge rx_clk) begin
    if (release_pending) begin
      rx_rst_n <= 1'b1;
      release_pending = 0;
    end
    if (current == null && send_queue.size() != 0 && idle_cycles >= gap_before[0]) begin
      current = send_queue.pop_front();
      void'(gap_before.pop_front());
      current.times.delete();
      send_index = 0;
    end
    if (current != null) begin
      rx_active <= 1'b1;
      rx_valid <= 1'b1;
      rx_data <= current.nibbles[send_index];
      rx_linestate <= line_now(fs_line_enable ? fs_line : active_line);
      current.times.push_back($realtime + drive_delay_ns);
      send_index++;
      if (send_index == current.nibbles.size()) begin
        sent.push_back(current);
        current = null;
        idle_cycles = 0;
      end
    end else begin
      rx_active <= 1'b0;
      rx_valid <= 1'b0;
      rx_data <= 4'($urandom);
      rx_linestate <= line_now(fs_line_enable ? fs_line : idle_line);
      idle_cycles++;
    end
  end

  // Transmit capture. The bench samples the outputs at the falling edge of
  // core_clk and stamps them with the rising edge that launched them.
  bit monitor_enable = 0;
  bit capturing = 0;
  hs_stream capture;
  hs_stream captured[$];
  bit [1:0] last_drive = 2'b00;
  bit [1:0] drive_history[$];
  longint drive_cycles[$];
  real drive_times[$];

  function automatic void sample(longint cycle, real edge_ns);
    follow_transmit(cycle);
    if (!monitor_enable)
      return;
    if (tx_valid === 1'b1) begin
      if (!capturing) begin
        capture = new(PORT);
        capturing = 1;
      end
      capture.nibbles.push_back(tx_data);
      capture.cycles.push_back(cycle);
      capture.times.push_back(edge_ns);
    end else if (capturing) begin
      captured.push_back(capture);
      capturing = 0;
    end
    if (tx_linestate !== last_drive) begin
      drive_history.push_back(tx_linestate);
      drive_cycles.push_back(cycle);
      drive_times.push_back(edge_ns);
      last_drive = tx_linestate;
    end
  endfunction

  function automatic void monitor_start();
    monitor_enable = 1;
    capturing = 0;
    last_drive = tx_linestate;
  endfunction

endmodule
