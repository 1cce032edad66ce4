`timescale 1ns / 1ps
// Self-checking top-level testbench of hub_repeater_tt
module hub_repeater_tt_tb;
  import usb_packet_pkg::*;
  import hub_reference::*;
  import hub_bench_pkg::*;

  localparam bit [6:0] HUB_ADDRESS = 7'd9;
  localparam bit [6:0] OTHER_HUB_ADDRESS = 7'd5;

  // USB 2.0 allows a device 192 bit times from the end of the host's EOP to its SYNC
  localparam int RESPONSE_CYCLES = 48;

  // USB 2.0 bit-rate tolerances of full-speed and low-speed devices
  localparam real FS_RATE_TOLERANCE = 0.0025;
  localparam real LS_RATE_TOLERANCE = 0.015;

  // Host traffic keeps this far from the next SOF, clear of EOF1
  localparam int GUARD_CYCLES = 300;

  // The design's latency is 4.5 to 6.5 cycles (Ports and registers, Transmit)
  localparam real LATENCY_MIN_CYCLES = 4.5;

  // Run settings
  string test_name = "workload";
  real period_ns = 8.333;
  real core_ppm = 0.0;
  real core_period_ns = 8.333;
  real watchdog_ns = 2.0e6;

  // Clocks
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  real core_next_ns = 0.7;
  real apb_next_ns = 3.1;
  longint core_cycle = 0;

  initial begin
    forever begin
      if (core_next_ns > $realtime)
        #(core_next_ns - $realtime);
      core_clk = ~core_clk;
      core_next_ns = core_next_ns + core_period_ns / 2.0;
    end
  end

  initial begin
    forever begin
      if (apb_next_ns > $realtime)
        #(apb_next_ns - $realtime);
      apb_pclk = ~apb_pclk;
      apb_next_ns = apb_next_ns + 10.0;
    end
  end

  real last_posedge_ns = 0.0;
  longint apb_edges = 0;

  always @(posedge apb_pclk)
    apb_edges++;

  // Receive clocks: two generators, each port on one of them. Ports that share
  // a generator share its edges, which keeps the simulation fast.
  logic rx_clock_a = 1'b0;
  logic rx_clock_b = 1'b0;
  real rx_ppm_a = 0.0;
  real rx_ppm_b = 0.0;
  real rx_next_a_ns = 2.9;
  real rx_next_b_ns = 5.3;
  bit [3:0] rx_on_b = 4'b0000;

  initial begin
    forever begin
      if (rx_next_a_ns > $realtime)
        #(rx_next_a_ns - $realtime);
      rx_clock_a = ~rx_clock_a;
      rx_next_a_ns = rx_next_a_ns + period_ns / (1.0 + rx_ppm_a * 1.0e-6) / 2.0;
    end
  end

  initial begin
    forever begin
      if (rx_on_b == 4'b0000) begin
        wait (rx_on_b != 4'b0000);
        rx_next_b_ns = $realtime + period_ns / 2.0;
      end
      if (rx_next_b_ns > $realtime)
        #(rx_next_b_ns - $realtime);
      rx_clock_b = ~rx_clock_b;
      rx_next_b_ns = rx_next_b_ns + period_ns / (1.0 + rx_ppm_b * 1.0e-6) / 2.0;
    end
  end

  // Design ports
  logic       core_rst_n;
  wire        up_rx_clk = rx_on_b[0] ? rx_clock_b : rx_clock_a;
  logic       up_rx_rst_n;
  logic [3:0] up_rx_data;
  logic       up_rx_valid;
  logic       up_rx_active;
  logic [1:0] up_rx_linestate;
  wire        dn1_rx_clk = rx_on_b[1] ? rx_clock_b : rx_clock_a;
  logic       dn1_rx_rst_n;
  logic [3:0] dn1_rx_data;
  logic       dn1_rx_valid;
  logic       dn1_rx_active;
  logic [1:0] dn1_rx_linestate;
  wire        dn2_rx_clk = rx_on_b[2] ? rx_clock_b : rx_clock_a;
  logic       dn2_rx_rst_n;
  logic [3:0] dn2_rx_data;
  logic       dn2_rx_valid;
  logic       dn2_rx_active;
  logic [1:0] dn2_rx_linestate;
  wire        dn3_rx_clk = rx_on_b[3] ? rx_clock_b : rx_clock_a;
  logic       dn3_rx_rst_n;
  logic [3:0] dn3_rx_data;
  logic       dn3_rx_valid;
  logic       dn3_rx_active;
  logic [1:0] dn3_rx_linestate;
  logic [3:0] up_tx_data;
  logic       up_tx_valid;
  logic [1:0] up_tx_linestate;
  logic       up_tx_suspend;
  logic [3:0] dn1_tx_data;
  logic       dn1_tx_valid;
  logic [1:0] dn1_tx_linestate;
  logic [7:0] dn1_tx_fs_data;
  logic       dn1_tx_fs_valid;
  logic       dn1_tx_fs_last;
  logic [2:0] dn1_tx_fs_bits;
  logic       dn1_tx_enable;
  logic [1:0] dn1_tx_speed;
  logic       dn1_tx_suspend;
  logic [3:0] dn2_tx_data;
  logic       dn2_tx_valid;
  logic [1:0] dn2_tx_linestate;
  logic [7:0] dn2_tx_fs_data;
  logic       dn2_tx_fs_valid;
  logic       dn2_tx_fs_last;
  logic [2:0] dn2_tx_fs_bits;
  logic       dn2_tx_enable;
  logic [1:0] dn2_tx_speed;
  logic       dn2_tx_suspend;
  logic [3:0] dn3_tx_data;
  logic       dn3_tx_valid;
  logic [1:0] dn3_tx_linestate;
  logic [7:0] dn3_tx_fs_data;
  logic       dn3_tx_fs_valid;
  logic       dn3_tx_fs_last;
  logic [2:0] dn3_tx_fs_bits;
  logic       dn3_tx_enable;
  logic [1:0] dn3_tx_speed;
  logic       dn3_tx_suspend;
  logic [7:0] hc_out_data;
  logic       hc_out_valid;
  logic       hc_out_last;
  logic       hc_out_ready;
  logic [7:0] hc_in_data;
  logic       hc_in_valid;
  logic       hc_in_last;
  logic       hc_in_ready;
  logic        apb_presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Device line levels of the TT ports
  logic [1:0] dev1_line;
  logic [1:0] dev2_line;
  logic [1:0] dev3_line;
  logic [3:1] fs_port = 3'b000;

  // Models
  hs_phy_model #(.PORT(0)) phy_up (
    .rx_clk         (up_rx_clk),
    .rx_rst_n       (up_rx_rst_n),
    .rx_data        (up_rx_data),
    .rx_valid       (up_rx_valid),
    .rx_active      (up_rx_active),
    .rx_linestate   (up_rx_linestate),
    .tx_data        (up_tx_data),
    .tx_valid       (up_tx_valid),
    .tx_linestate   (up_tx_linestate),
    .tx_fs_data     (8'h00),
    .tx_fs_valid    (1'b0),
    .tx_fs_last     (1'b0),
    .tx_fs_bits     (3'd0),
    .tx_speed       (2'b00),
    .fs_line        (2'b01),
    .fs_line_enable (1'b0)
  );

  hs_phy_model #(.PORT(1)) phy_dn1 (
    .rx_clk         (dn1_rx_clk),
    .rx_rst_n       (dn1_rx_rst_n),
    .rx_data        (dn1_rx_data),
    .rx_valid       (dn1_rx_valid),
    .rx_active      (dn1_rx_active),
    .rx_linestate   (dn1_rx_linestate),
    .tx_data        (dn1_tx_data),
    .tx_valid       (dn1_tx_valid),
    .tx_linestate   (dn1_tx_linestate),
    .tx_fs_data     (dn1_tx_fs_data),
    .tx_fs_valid    (dn1_tx_fs_valid),
    .tx_fs_last     (dn1_tx_fs_last),
    .tx_fs_bits     (dn1_tx_fs_bits),
    .tx_speed       (dn1_tx_speed),
    .fs_line        (dev1_line),
    .fs_line_enable (fs_port[1])
  );

  hs_phy_model #(.PORT(2)) phy_dn2 (
    .rx_clk         (dn2_rx_clk),
    .rx_rst_n       (dn2_rx_rst_n),
    .rx_data        (dn2_rx_data),
    .rx_valid       (dn2_rx_valid),
    .rx_active      (dn2_rx_active),
    .rx_linestate   (dn2_rx_linestate),
    .tx_data        (dn2_tx_data),
    .tx_valid       (dn2_tx_valid),
    .tx_linestate   (dn2_tx_linestate),
    .tx_fs_data     (dn2_tx_fs_data),
    .tx_fs_valid    (dn2_tx_fs_valid),
    .tx_fs_last     (dn2_tx_fs_last),
    .tx_fs_bits     (dn2_tx_fs_bits),
    .tx_speed       (dn2_tx_speed),
    .fs_line        (dev2_line),
    .fs_line_enable (fs_port[2])
  );

  hs_phy_model #(.PORT(3)) phy_dn3 (
    .rx_clk         (dn3_rx_clk),
    .rx_rst_n       (dn3_rx_rst_n),
    .rx_data        (dn3_rx_data),
    .rx_valid       (dn3_rx_valid),
    .rx_active      (dn3_rx_active),
    .rx_linestate   (dn3_rx_linestate),
    .tx_data        (dn3_tx_data),
    .tx_valid       (dn3_tx_valid),
    .tx_linestate   (dn3_tx_linestate),
    .tx_fs_data     (dn3_tx_fs_data),
    .tx_fs_valid    (dn3_tx_fs_valid),
    .tx_fs_last     (dn3_tx_fs_last),
    .tx_fs_bits     (dn3_tx_fs_bits),
    .tx_speed       (dn3_tx_speed),
    .fs_line        (dev3_line),
    .fs_line_enable (fs_port[3])
  );

  fs_device_model #(.PORT(1)) dev1 (
    .tx_fs_data  (dn1_tx_fs_data),
    .tx_fs_valid (dn1_tx_fs_valid),
    .tx_fs_last  (dn1_tx_fs_last),
    .tx_fs_bits  (dn1_tx_fs_bits),
    .line        (dev1_line)
  );

  fs_device_model #(.PORT(2)) dev2 (
    .tx_fs_data  (dn2_tx_fs_data),
    .tx_fs_valid (dn2_tx_fs_valid),
    .tx_fs_last  (dn2_tx_fs_last),
    .tx_fs_bits  (dn2_tx_fs_bits),
    .line        (dev2_line)
  );

  fs_device_model #(.PORT(3)) dev3 (
    .tx_fs_data  (dn3_tx_fs_data),
    .tx_fs_valid (dn3_tx_fs_valid),
    .tx_fs_last  (dn3_tx_fs_last),
    .tx_fs_bits  (dn3_tx_fs_bits),
    .line        (dev3_line)
  );

  hub_controller_model hc (
    .reset_n      (core_rst_n),
    .hc_out_data  (hc_out_data),
    .hc_out_valid (hc_out_valid),
    .hc_out_last  (hc_out_last),
    .hc_out_ready (hc_out_ready),
    .hc_in_data   (hc_in_data),
    .hc_in_valid  (hc_in_valid),
    .hc_in_last   (hc_in_last),
    .hc_in_ready  (hc_in_ready)
  );

  apb_master apb (
    .pclk    (apb_pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  hub_repeater_tt dut (.*);

  // Errors and the end of a run
  int errors = 0;
  hub_model model = new;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("[%0t] ERROR %s", $time, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // What a case is doing, for the messages of the common checks
  string activity = "";

  function automatic string activity_text();
    return activity == "" ? "" : {" (", activity, ")"};
  endfunction

  // Figures
  bit verbose = 0;
  real latency_max = 0.0;
  real latency_min = 1.0e9;
  real drift_max = 0.0;
  longint skew_max = 0;
  longint repeated_packets = 0;
  real repeat_bits[4];
  real repeat_ns[4];
  real load_start_ns = 0.0;
  real load_end_ns = 0.0;
  real idle_start_ns = 0.0;
  real idle_end_ns = 0.0;
  bit workload_figures = 0;
  bit idle_window = 0;

  task automatic finish_run();
    if (repeated_packets > 0) begin
      $display("FIGURE latency_cycles %.3f", latency_max);
      $display("FIGURE port_skew_cycles %0d", skew_max);
      $display("FIGURE drift_cycles %.3f", drift_max);
      note($sformatf("%0d repeated packets, latency %.3f to %.3f cycles", repeated_packets, latency_min,
                     latency_max));
    end
    if (workload_figures) begin
      real slowest = 1.0e9;
      for (int p = 0; p < 4; p++) begin
        if (repeat_ns[p] > 0.0) begin
          real rate = repeat_bits[p] / repeat_ns[p] * 1000.0;
          note($sformatf("port %0d repeated %.0f bits at %.2f Mb/s", p, repeat_bits[p], rate));
          if (rate < slowest)
            slowest = rate;
        end
      end
      if (slowest > 1.0e8)
        fail("no repeated traffic to measure");
      else
        $display("FIGURE repeat_mbps %.2f", slowest);
      $display("FIGURE load_start_ns %.1f", load_start_ns);
      $display("FIGURE load_end_ns %.1f", load_end_ns);
      $display("FIGURE idle_start_ns %.1f", idle_start_ns);
      $display("FIGURE idle_end_ns %.1f", idle_end_ns);
    end
    check_all_consumed();
    if (drive_checks > 0)
      note($sformatf("%0d TT packets checked against the device's last EOP", drive_checks));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %.0f ns in test %s", watchdog_ns, test_name));
    finish_run();
  end

  // Port tasks
  task automatic phy_send(int port, hs_stream stream, int gap);
    case (port)
      0: phy_up.send(stream, gap);
      1: phy_dn1.send(stream, gap);
      2: phy_dn2.send(stream, gap);
      default: phy_dn3.send(stream, gap);
    endcase
  endtask

  function automatic bit phy_busy(int port);
    case (port)
      0: return phy_up.busy();
      1: return phy_dn1.busy();
      2: return phy_dn2.busy();
      default: return phy_dn3.busy();
    endcase
  endfunction

  function automatic bit phy_capturing(int port);
    case (port)
      0: return phy_up.capturing;
      1: return phy_dn1.capturing;
      2: return phy_dn2.capturing;
      default: return phy_dn3.capturing;
    endcase
  endfunction

  task automatic set_rx_reset(int port, bit value);
    case (port)
      0: phy_up.rx_rst_n = value;
      1: phy_dn1.rx_rst_n = value;
      2: phy_dn2.rx_rst_n = value;
      default: phy_dn3.rx_rst_n = value;
    endcase
  endtask

  // Puts a port on generator a or b, sets that generator's offset and the port's drive delay
  task automatic set_rx_clock(int port, bit on_b, real ppm, real delay_ns);
    rx_on_b[port] = on_b;
    if (on_b)
      rx_ppm_b = ppm;
    else
      rx_ppm_a = ppm;
    case (port)
      0: phy_up.drive_delay_ns = delay_ns;
      1: phy_dn1.drive_delay_ns = delay_ns;
      2: phy_dn2.drive_delay_ns = delay_ns;
      default: phy_dn3.drive_delay_ns = delay_ns;
    endcase
  endtask

  // Stretches one low phase of a generator, to move its edges against the core clock.
  // Only done while no port on it is receiving.
  task automatic shift_rx_phase(bit on_b, real delay_ns);
    if (on_b) begin
      @(posedge rx_clock_b);
      rx_next_b_ns = rx_next_b_ns + delay_ns;
      @(posedge rx_clock_b);
    end else begin
      @(posedge rx_clock_a);
      rx_next_a_ns = rx_next_a_ns + delay_ns;
      @(posedge rx_clock_a);
    end
  endtask

  task automatic set_idle_line(int port, bit [1:0] value);
    case (port)
      0: phy_up.idle_line = value;
      1: phy_dn1.idle_line = value;
      2: phy_dn2.idle_line = value;
      default: phy_dn3.idle_line = value;
    endcase
  endtask

  function automatic bit [1:0] tx_drive(int port);
    case (port)
      0: return up_tx_linestate;
      1: return dn1_tx_linestate;
      2: return dn2_tx_linestate;
      default: return dn3_tx_linestate;
    endcase
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // Scoreboard of the HS transmit ports
  port_expectation expected0[$];
  port_expectation expected1[$];
  port_expectation expected2[$];
  port_expectation expected3[$];
  int next_stream_id = 1;
  bit optional_responses = 0;
  int silent_responses = 0;

  function automatic void push_expectation(int port, port_expectation item);
    case (port)
      0: expected0.push_back(item);
      1: expected1.push_back(item);
      2: expected2.push_back(item);
      default: expected3.push_back(item);
    endcase
  endfunction

  function automatic int expectation_count(int port);
    case (port)
      0: return expected0.size();
      1: return expected1.size();
      2: return expected2.size();
      default: return expected3.size();
    endcase
  endfunction

  function automatic port_expectation pop_expectation(int port);
    case (port)
      0: return expected0.size() != 0 ? expected0.pop_front() : null;
      1: return expected1.size() != 0 ? expected1.pop_front() : null;
      2: return expected2.size() != 0 ? expected2.pop_front() : null;
      default: return expected3.size() != 0 ? expected3.pop_front() : null;
    endcase
  endfunction

  function automatic port_expectation head_expectation(int port);
    case (port)
      0: return expected0.size() != 0 ? expected0[0] : null;
      1: return expected1.size() != 0 ? expected1[0] : null;
      2: return expected2.size() != 0 ? expected2[0] : null;
      default: return expected3.size() != 0 ? expected3[0] : null;
    endcase
  endfunction

  function automatic port_expectation expect_repeat(int port, hs_stream source, bit may_be_cut = 0);
    port_expectation item = new;
    item.kind = EXPECT_REPEAT;
    item.source = source;
    item.may_be_cut = may_be_cut;
    push_expectation(port, item);
    return item;
  endfunction

  function automatic port_expectation expect_response(hs_stream source, hub_response response);
    port_expectation item = new;
    item.kind = EXPECT_RESPONSE;
    item.source = source;
    item.response = response;
    push_expectation(0, item);
    return item;
  endfunction

  function automatic string stream_text(hs_stream stream);
    usb_packet decoded;
    string reason;
    if (stream.decode(decoded, reason))
      return decoded.describe();
    return $sformatf("%0d nibbles, undecodable (%s)", stream.nibbles.size(), reason);
  endfunction

  function automatic string tail_text(nibble_queue nibbles, int length);
    string text = "";
    for (int k = (length > 6 ? length - 6 : 0); k < length && k < nibbles.size(); k++)
      text = {text, $sformatf("%h", nibbles[k])};
    return text;
  endfunction

  // A repeated packet: the same nibbles, one per cycle, or a prefix ended by a regenerated EOP
  function automatic void check_repeat(int port, port_expectation item, hs_stream seen);
    hs_stream source = item.source;
    int length = seen.nibbles.size();
    int dropped = 0;
    int whole = source.nibbles.size();
    int compared;
    int sync_end = sync_end_nibble(source.sync_bits);
    real lowest = 1.0e9;
    real highest = -1.0e9;
    string where = $sformatf("port %0d, packet %0d from port %0d (%s)", port, source.id, source.port,
                             source.packet != null ? source.packet.describe() : "raw");

    if (item.start_before_ns > 0.0 && seen.times[0] >= item.start_before_ns)
      fail($sformatf("%s: %0d nibbles that began %.1f cycles after the receive reset was released%s", where, length,
                     (seen.times[0] - item.start_before_ns) / core_period_ns, activity_text()));

    for (int k = 1; k < length; k++) begin
      if (seen.cycles[k] != seen.cycles[0] + k) begin
        fail($sformatf("%s: P_tx_valid gap before nibble %0d", where, k));
        break;
      end
    end

    // The first packet after a receive reset may lose up to two leading SYNC nibbles
    if (item.sync_loss_ok && length < whole && whole - length <= 2) begin
      dropped = whole - length;
      for (int k = 0; k < length; k++) begin
        if (seen.nibbles[k] != source.nibbles[k + dropped]) begin
          fail($sformatf("%s: nibble %0d differs after %0d dropped SYNC nibbles", where, k, dropped));
          break;
        end
      end
      note($sformatf("%s: %0d leading SYNC nibbles dropped after the receive reset", where, dropped));
      repeated_packets++;
      item.seen = seen;
      return;
    end

    compared = length;
    if (length != whole || source.cut) begin
      bit [3:0] end_level;
      int prefix = length - 2;
      if (!(item.may_be_cut || source.cut)) begin
        fail($sformatf("%s: %0d nibbles repeated, %0d sent%s", where, length, whole, activity_text()));
        compared = length < whole ? length : whole;
      end else if (prefix < 1 || prefix > source.times.size()) begin
        fail($sformatf("%s: cut packet of %0d nibbles, %0d were received", where, length, source.times.size()));
        compared = 0;
      end else begin
        end_level = {4{~seen.nibbles[prefix-1][3]}};
        if (seen.nibbles[prefix] != end_level || seen.nibbles[prefix+1] != end_level)
          fail($sformatf("%s: cut after %0d nibbles without a regenerated EOP, ends %s, sent %s", where, prefix,
                         tail_text(seen.nibbles, prefix + 2), tail_text(source.nibbles, prefix + 2)));
        compared = prefix;
        item.seen = seen;
      end

      // A receive reset reaches the core through a synchronizer, so the nibbles sent
      // from its assertion up to the regenerated EOP may hold anything
      if (source.cut && compared > 0) begin
        int exact = 0;
        while (exact < compared && seen.times[exact] < source.cut_ns)
          exact++;
        if (compared - exact > RX_RESET_UNSPECIFIED_NIBBLES)
          fail($sformatf("%s: %0d nibbles between the receive reset and the regenerated EOP, at most %0d allowed",
                         where, compared - exact, RX_RESET_UNSPECIFIED_NIBBLES));
        else if (verbose)
          note($sformatf("%s: %0d nibbles after the receive reset, then the EOP", where, compared - exact));
        compared = exact;
      end
    end

    for (int k = 0; k < compared; k++) begin
      if (seen.nibbles[k] != source.nibbles[k]) begin
        fail($sformatf("%s: nibble %0d is %h, %h was received", where, k, seen.nibbles[k], source.nibbles[k]));
        break;
      end
    end

    for (int k = 0; k < compared && k < source.times.size(); k++) begin
      real latency = (seen.times[k] - source.times[k]) / core_period_ns;
      if (latency < lowest)
        lowest = latency;
      if (latency > highest)
        highest = latency;
      if (k == sync_end) begin
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > 7.0)
          fail($sformatf("%s: latency %.2f cycles at the end of SYNC", where, latency));

        // An EB that starts reading below 12 bits of fill repeats the packet early
        if (latency < LATENCY_MIN_CYCLES)
          fail($sformatf("%s: latency %.2f cycles at the end of SYNC, below %.1f", where, latency,
                         LATENCY_MIN_CYCLES));
      end
    end
    if (compared > sync_end && highest - lowest > drift_max)
      drift_max = highest - lowest;
    if (verbose && highest - lowest > 2.5)
      note($sformatf("%s: drift %.2f over %0d nibbles, latency %.2f to %.2f", where, highest - lowest, compared,
                     lowest, highest));

    // Skew between ports that repeat the same packet
    source.first_cycle_at[port] = seen.cycles[0];
    for (int p = 0; p < 4; p++) begin
      if (p != port && source.first_cycle_at[p] >= 0) begin
        longint skew = seen.cycles[0] - source.first_cycle_at[p];
        if (skew < 0)
          skew = -skew;
        if (skew > skew_max)
          skew_max = skew;
        if (skew != 0)
          fail($sformatf("%s: %0d cycles of skew against port %0d", where, skew, p));
      end
    end

    repeated_packets++;
    repeat_bits[port] += 4.0 * length;
    repeat_ns[port] += (seen.cycles[length-1] - seen.cycles[0] + 1) * core_period_ns;
    item.seen = seen;
  endfunction

  function automatic void check_response(port_expectation item, hs_stream seen);
    usb_packet decoded;
    string reason;
    real delay;
    if (!seen.decode(decoded, reason)) begin
      fail($sformatf("hub response to packet %0d is undecodable: %s", item.source.id, reason));
      return;
    end
    if (!decoded.crc_ok())
      fail($sformatf("hub response %s has a bad CRC", decoded.describe()));
    if (!item.response.accepts(decoded, reason))
      fail({reason, activity_text()});
    delay = (seen.times[0] - item.source.times[item.source.times.size()-1]) / core_period_ns;
    if (delay > RESPONSE_CYCLES)
      fail($sformatf("%s came %.1f cycles after the host packet", item.response.what, delay));
    if (seen.sync_bits != 32)
      fail($sformatf("hub response with %0d SYNC bits", seen.sync_bits));
    begin
      bit_queue wanted = hs_line_bits(decoded, 32);
      bit_queue line = nibbles_to_bits(seen.nibbles);
      if (seen.nibbles.size() != (wanted.size() + 3) / 4)
        fail($sformatf("hub response %s is %0d nibbles, expected %0d with an 8-bit EOP", decoded.describe(),
                       seen.nibbles.size(), (wanted.size() + 3) / 4));
      else
        foreach (wanted[i])
          if (line[i] != wanted[i]) begin
            fail($sformatf("hub response %s differs from its encoding at line bit %0d", decoded.describe(), i));
            break;
          end
    end
    item.seen = seen;
  endfunction

  // What was in flight when the core reset came may be cut anywhere, with no EOP
  function automatic void check_prefix(int port, port_expectation item, hs_stream seen);
    if (item.kind != EXPECT_REPEAT)
      return;
    for (int k = 0; k < seen.nibbles.size(); k++) begin
      if (k >= item.source.nibbles.size() || seen.nibbles[k] != item.source.nibbles[k]) begin
        fail($sformatf("port %0d: packet %0d cut by the core reset differs at nibble %0d", port, item.source.id, k));
        return;
      end
    end
  endfunction

  function automatic void check_capture(int port, hs_stream seen);
    port_expectation item = pop_expectation(port);
    if (verbose)
      note($sformatf("port %0d sent %s", port, stream_text(seen)));
    if (idle_window && (item == null || item.kind != EXPECT_REPEAT || item.source.packet == null ||
                        item.source.packet.pid != PID_SOF))
      fail($sformatf("port %0d sent %s in the idle window, which carries SOFs only", port, stream_text(seen)));
    if (item == null) begin
      fail($sformatf("port %0d: unexpected packet %s%s", port, stream_text(seen), activity_text()));
      return;
    end
    if (item.any_prefix)
      check_prefix(port, item, seen);
    else if (item.kind == EXPECT_REPEAT)
      check_repeat(port, item, seen);
    else
      check_response(item, seen);
    item.done = 1;
  endfunction

  // A packet that should have started long ago and has not
  function automatic void check_missing(int port);
    port_expectation item = head_expectation(port);
    real waited;
    int limit;
    if (item == null || phy_capturing(port))
      return;
    if (item.source.times.size() == 0 && item.any_prefix && !phy_busy(item.source.port)) begin
      void'(pop_expectation(port));
      item.done = 1;
      return;
    end
    if (!item.source.fully_sent() || item.source.times.size() == 0)
      return;
    waited = ($realtime - item.source.times[item.source.times.size()-1]) / core_period_ns;
    limit = item.kind == EXPECT_REPEAT ? 24 : RESPONSE_CYCLES + 16;
    if (waited > limit && (item.any_prefix || item.may_be_absent ||
                           (item.kind == EXPECT_RESPONSE && item.response.optional))) begin
      void'(pop_expectation(port));
      if (item.kind == EXPECT_RESPONSE && item.response.optional)
        silent_responses++;
      item.done = 1;
    end else if (waited > limit) begin
      if (item.kind == EXPECT_REPEAT)
        fail($sformatf("port %0d: packet %0d from port %0d (%s) was not repeated", port, item.source.id,
                       item.source.port, item.source.packet != null ? item.source.packet.describe() : "raw"));
      else
        fail($sformatf("no answer to packet %0d: expected %s%s", item.source.id, item.response.describe(),
                       activity_text()));
      void'(pop_expectation(port));
      item.done = 1;
    end
  endfunction

  function automatic hs_stream pop_captured(int port);
    case (port)
      0: return phy_up.captured.size() != 0 ? phy_up.captured.pop_front() : null;
      1: return phy_dn1.captured.size() != 0 ? phy_dn1.captured.pop_front() : null;
      2: return phy_dn2.captured.size() != 0 ? phy_dn2.captured.pop_front() : null;
      default: return phy_dn3.captured.size() != 0 ? phy_dn3.captured.pop_front() : null;
    endcase
  endfunction

  function automatic void check_transmit();
    for (int p = 0; p < 4; p++) begin
      hs_stream seen;
      seen = pop_captured(p);
      while (seen != null) begin
        check_capture(p, seen);
        seen = pop_captured(p);
      end
      check_missing(p);
    end
  endfunction

  function automatic void check_all_consumed();
    for (int p = 0; p < 4; p++) begin
      port_expectation item = head_expectation(p);
      if (item != null)
        fail($sformatf("port %0d: %0d expected packets never came, first from packet %0d", p,
                       expectation_count(p), item.source.id));
    end
  endfunction

  // Host and device traffic
  port_expectation response_to[int];

  task automatic host_send_stream_body(hs_stream stream, int gap, bit wait_sent, bit may_be_cut);
    bit [3:0] ports = model.route(0);
    hub_response response = null;
    stream.id = next_stream_id++;
    if (verbose && stream.packet != null)
      note($sformatf("host sends %s", stream.packet.describe()));
    if (idle_window && (stream.packet == null || stream.packet.pid != PID_SOF))
      fail("the host sent a packet other than an SOF in the idle window");
    // Idle edges before the packet: its gap when queued, else the idle time so far
    if (stream.packet != null)
      response = model.host_packet(stream.packet, phy_up.busy() || phy_up.idle_cycles < gap ? gap :
                                                  phy_up.idle_cycles + 1);
    for (int p = 1; p < 4; p++)
      if (ports[p])
        void'(expect_repeat(p, stream, may_be_cut));
    if (response != null) begin
      response.optional = optional_responses;
      response_to[stream.id] = expect_response(stream, response);
    end
    phy_up.send(stream, gap);
    if (wait_sent)
      while (!stream.fully_sent())
        @(posedge core_clk);
  endtask

  task automatic host_send_body(usb_packet packet, int sync_bits, int gap, bit wait_sent);
    host_send_stream_body(make_stream(0, packet, sync_bits), gap, wait_sent, 0);
  endtask

  task automatic device_send_stream_body(int port, hs_stream stream, int gap, bit may_be_cut);
    bit [3:0] ports = model.route(port);
    stream.id = next_stream_id++;
    if (ports[0])
      void'(expect_repeat(0, stream, may_be_cut));
    phy_send(port, stream, gap);
  endtask

  // Calls from the test sequences, served by one process
  bench_call calls[$];
  event call_event;
  event call_done_event;

  task automatic serve(bench_call call);
    calls.push_back(call);
    ->call_event;
    while (!call.done)
      @(call_done_event);
  endtask

  task automatic host_send_stream(hs_stream stream, int gap = 8, bit wait_sent = 1, bit may_be_cut = 0);
    bench_call call = new(CALL_HOST_SEND);
    call.stream = stream;
    call.gap = gap;
    call.wait_sent = wait_sent;
    call.may_be_cut = may_be_cut;
    serve(call);
  endtask

  task automatic host_send(usb_packet packet, int sync_bits = 32, int gap = 8, bit wait_sent = 1);
    host_send_stream(make_stream(0, packet, sync_bits), gap, wait_sent);
  endtask

  task automatic device_send_stream(int port, hs_stream stream, int gap = 8, bit may_be_cut = 0);
    bench_call call = new(CALL_DEVICE_SEND);
    call.port = port;
    call.stream = stream;
    call.gap = gap;
    call.may_be_cut = may_be_cut;
    serve(call);
  endtask

  task automatic device_send(int port, usb_packet packet, int sync_bits = 32, int gap = 8);
    device_send_stream(port, make_stream(port, packet, sync_bits), gap);
  endtask

  // Waits until every expected packet at a port has come, then a quiet time
  task automatic wait_port_done(int port, int quiet = 64);
    while (expectation_count(port) != 0 || phy_capturing(port))
      @(posedge core_clk);
    wait_cycles(quiet);
  endtask

  task automatic wait_all_done(int quiet = 64);
    for (int p = 0; p < 4; p++)
      wait_port_done(p, 0);
    wait_cycles(quiet);
  endtask

  // SOFs from the host
  bit sof_running = 0;
  real next_sof_ns = 0.0;
  real sof_interval_cycles = 15000.0;
  int microframe = 0;
  int sofs_sent = 0;
  int frame_starts = 0;
  int skip_sofs[$];
  real sof_times[$];
  hs_stream sof_streams[int];

  real last_sof_ns = 0.0;

  task automatic start_sofs(int first_microframe, int delay_cycles);
    microframe = first_microframe;
    next_sof_ns = $realtime + delay_cycles * core_period_ns;
    sof_running = 1;
  endtask

  // Takes effect from the next SOF on
  function automatic void set_sof_interval(real cycles);
    sof_interval_cycles = cycles;
    if (sof_running && last_sof_ns > 0.0)
      next_sof_ns = last_sof_ns + cycles * core_period_ns;
  endfunction

  initial begin
    forever begin
      wait (sof_running);
      while (next_sof_ns - $realtime >= 0.001)
        #(next_sof_ns - $realtime);
      if (!sof_running)
        continue;
      if (skip_sofs.size() != 0 && skip_sofs[0] == microframe) begin
        void'(skip_sofs.pop_front());
        // The timer stands in for the lost SOF. Once it has seen a frame
        // start, a lost one still moves the frame number on.
        if (microframe % 8 == 0 && model.uframe_known) begin
          model.frame_number = 11'(microframe / 8);
          model.uframe = 0;
        end else begin
          model.uframe++;
        end
        note($sformatf("SOF of microframe %0d left out", microframe));
      end else begin
        hs_stream stream;
        stream = make_stream(0, make_sof(11'(microframe / 8)), 32);
        if (microframe % 8 == 0)
          frame_starts++;
        sof_times.push_back($realtime);
        sof_streams[microframe] = stream;
        host_send_stream_body(stream, 2, 0, 0);
        sofs_sent++;
      end
      microframe++;
      last_sof_ns = next_sof_ns;
      next_sof_ns = next_sof_ns + sof_interval_cycles * core_period_ns;
    end
  end

  // Start of a microframe: the end of its SOF's SYNC at the upstream receive pins
  function automatic real microframe_start_ns(int count);
    if (!sof_streams.exists(count) || sof_streams[count].times.size() <= sync_end_nibble(32))
      return -1.0;
    return sof_streams[count].times[sync_end_nibble(32)];
  endfunction

  task automatic wait_sofs(int count);
    int target = sofs_sent + count;
    while (sofs_sent < target)
      @(posedge core_clk);
    wait_cycles(80);
  endtask

  // Host traffic starts only when it ends clear of the next SOF
  task automatic host_window(int cycles);
    while (sof_running && $realtime + (cycles + GUARD_CYCLES) * core_period_ns > next_sof_ns)
      wait_sofs(1);
  endtask

  // Registers
  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                            output bit error);
    bit timed_out;
    apb.access(write, address, data, read_data, error, timed_out);
    if (timed_out)
      fail($sformatf("APB %s at %h: no PREADY", write ? "write" : "read", address));
  endtask

  task automatic reg_write_body(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    reg_access(1, address, data, read_data, error);
    if (error != !model.mapped(address))
      fail($sformatf("APB write at %h: PSLVERR %0d", address, error));
    model.write_register(address, data);
  endtask

  task automatic reg_read_body(bit [11:0] address, output bit [31:0] data);
    bit error;
    reg_access(0, address, 0, data, error);
    if (error != !model.mapped(address))
      fail($sformatf("APB read at %h: PSLVERR %0d", address, error));
  endtask

  task automatic reg_check_body(bit [11:0] address, string what);
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] mask;
    bit error;
    bit expected_error;
    reg_access(0, address, 0, data, error);
    model.read_register(address, value, mask, expected_error);
    if (error != expected_error)
      fail($sformatf("read of %h %s: PSLVERR %0d", address, what, error));
    if ((data & mask) != (value & mask))
      fail($sformatf("read of %h %s: %h, expected %h under mask %h", address, what, data, value, mask));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bench_call call = new(CALL_REG_WRITE);
    call.address = address;
    call.value = data;
    serve(call);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bench_call call = new(CALL_REG_READ);
    call.address = address;
    serve(call);
    data = call.value;
  endtask

  task automatic reg_check(bit [11:0] address, string what = "");
    bench_call call = new(CALL_REG_CHECK);
    call.address = address;
    call.what = what;
    serve(call);
  endtask

  task automatic configure_port(int port, bit enable, bit [1:0] speed, bit suspend = 0);
    reg_write(port_ctrl_address(port), {27'd0, 1'b0, suspend, speed, enable});
    fs_port[port] = enable && speed != SPEED_HS;
    case (port)
      1: begin dev1.enabled = fs_port[1]; dev1.low_speed = speed == SPEED_LS; end
      2: begin dev2.enabled = fs_port[2]; dev2.low_speed = speed == SPEED_LS; end
      default: begin dev3.enabled = fs_port[3]; dev3.low_speed = speed == SPEED_LS; end
    endcase
  endtask

  // Reset of every domain, then the monitors start
  task automatic reset_all();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    for (int p = 0; p < 4; p++)
      set_rx_reset(p, 1'b0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    wait_cycles(16);
    if (hc_out_valid !== 1'b0 || hc_in_ready !== 1'b0)
      fail("hc_out_valid or hc_in_ready high during reset");
    for (int p = 0; p < 4; p++)
      set_rx_reset(p, 1'b1);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(16);
    phy_up.monitor_start();
    phy_dn1.monitor_start();
    phy_dn2.monitor_start();
    phy_dn3.monitor_start();
    dev1.watch = 1;
    dev2.watch = 1;
    dev3.watch = 1;
    hc.enable = 1;
    model.reset_core();
    check_idle_outputs();
  endtask

  function automatic void check_idle_outputs();
    if (up_tx_valid !== 1'b0 || dn1_tx_valid !== 1'b0 || dn2_tx_valid !== 1'b0 || dn3_tx_valid !== 1'b0)
      fail("P_tx_valid not low after reset");
    if (dn1_tx_fs_valid !== 1'b0 || dn2_tx_fs_valid !== 1'b0 || dn3_tx_fs_valid !== 1'b0)
      fail("P_tx_fs_valid not low after reset");
    if (dn1_tx_enable !== 1'b0 || dn2_tx_enable !== 1'b0 || dn3_tx_enable !== 1'b0)
      fail("P_tx_enable not low after reset");
    if (hc_out_valid !== 1'b0)
      fail("hc_out_valid not low after reset");
  endfunction

  // Ports of the hub at high speed
  task automatic configure_hub_hs();
    reg_write(REG_HUB_CTRL, {24'd0, 1'b0, HUB_ADDRESS});
    for (int p = 1; p < 4; p++)
      configure_port(p, 1, SPEED_HS);
    reg_check(REG_HUB_CTRL);
    for (int p = 1; p < 4; p++)
      reg_check(port_ctrl_address(p));
    wait_cycles(20);
    check_port_outputs();
  endtask

  function automatic void check_port_outputs();
    bit [1:0] speeds[4];
    bit enables[4];
    enables[1] = dn1_tx_enable;
    enables[2] = dn2_tx_enable;
    enables[3] = dn3_tx_enable;
    speeds[1] = dn1_tx_speed;
    speeds[2] = dn2_tx_speed;
    speeds[3] = dn3_tx_speed;
    for (int p = 1; p < 4; p++) begin
      bit enable = model.port_enable[p] && !model.babble_disabled[p];
      if (enables[p] !== enable)
        fail($sformatf("dn%0d_tx_enable is %b, PORT%0d_CTRL says %b", p, enables[p], p, enable));
      if (speeds[p] !== model.port_speed[p])
        fail($sformatf("dn%0d_tx_speed is %b, PORT%0d_CTRL says %b", p, speeds[p], p, model.port_speed[p]));
    end
  endfunction

  // Full-speed and low-speed side of the translators
  fs_expected fs_current[4];
  fs_record fs_reply[4];
  int fs_state[4];
  int fs_transactions[4];
  int fs_sofs[4];
  int fs_margin_cycles = 120;

  function automatic fs_record device_reply(int n);
    case (n)
      1: return dev1.sent.size() != 0 ? dev1.sent.pop_front() : null;
      2: return dev2.sent.size() != 0 ? dev2.sent.pop_front() : null;
      default: return dev3.sent.size() != 0 ? dev3.sent.pop_front() : null;
    endcase
  endfunction

  // The TT takes the device's answer; the model learns it a little later so that
  // a complete-split sent in between is not judged.
  task automatic post_result(tt_entry entry, fs_record reply, real at_ns);
    bit [3:0] pid;
    byte_queue data;
    if (entry == null)
      return;
    pid = reply != null && reply.packet != null ? reply.packet.pid : PID_ERR;
    if (reply != null && reply.packet != null && is_data_pid(pid))
      data = reply.packet.payload();
    fork
      begin
        // the TT may take a few bit times after the bus goes idle
        if (at_ns + 2.0 * (entry.low_speed ? 666.667 : 83.333) > $realtime)
          #(at_ns + 2.0 * (entry.low_speed ? 666.667 : 83.333) - $realtime);
        wait_cycles(fs_margin_cycles);
        model.fs_result(entry, pid, data);
      end
    join_none
  endtask

  // A transaction that the model expects comes first; once it runs, a replaced
  // descriptor of the same endpoint can no longer run
  function automatic int find_fs_expected(int n, usb_packet token);
    int index = -1;
    foreach (model.tts[n].fs_queue[i])
      if (index < 0 && !model.tts[n].fs_queue[i].optional && model.tts[n].fs_queue[i].token.same_as(token))
        index = i;
    if (index < 0) begin
      foreach (model.tts[n].fs_queue[i])
        if (index < 0 && model.tts[n].fs_queue[i].token.same_as(token))
          index = i;
      return index;
    end
    for (int i = index - 1; i >= 0; i--)
      if (model.tts[n].fs_queue[i].optional && model.tts[n].fs_queue[i].token.same_as(token)) begin
        model.tts[n].fs_queue.delete(i);
        index--;
      end
    return index;
  endfunction

  task automatic check_fs(int n, fs_record record);
    usb_packet packet = record.packet;
    fs_expected item;
    fs_record reply;
    int index;
    if (verbose)
      note($sformatf("dn%0d full-speed %s", n, record.packet != null ? record.packet.describe() : record.error));
    if (record.error != "") begin
      fail($sformatf("dn%0d full-speed packet of %0d bits: %s", n, record.bit_count, record.error));
      return;
    end
    if (packet.pid == PID_SOF) begin
      fs_sofs[n]++;
      if (packet.frame() != model.frame_number)
        fail($sformatf("dn%0d full-speed SOF for frame %0d, the host is in frame %0d", n, packet.frame(),
                       model.frame_number));
      return;
    end
    case (fs_state[n])
      0: begin
        if (!is_token_pid(packet.pid)) begin
          fail($sformatf("dn%0d: TT sent %s with no transaction open", n, packet.describe()));
          return;
        end
        index = find_fs_expected(n, packet);
        if (index < 0) begin
          fail($sformatf("dn%0d: TT sent %s, which no start-split asked for", n, packet.describe()));
          return;
        end
        item = model.tts[n].fs_queue[index];
        model.tts[n].fs_queue.delete(index);
        fs_current[n] = item;
        fs_transactions[n]++;
        if (packet.pid != PID_IN) begin
          fs_state[n] = 1;
          return;
        end
        reply = device_reply(n);
        fs_reply[n] = reply;
        if (reply == null) begin
          fail($sformatf("dn%0d: the device did not answer %s", n, packet.describe()));
          return;
        end

        // A silent device: the TT times out
        if (reply.packet == null) begin
          post_result(item.entry, reply, $realtime);
          return;
        end
        if (is_data_pid(reply.packet.pid) && item.entry != null && item.entry.et != ET_ISO) begin
          fs_state[n] = 2;
          return;
        end
        post_result(item.entry, reply, reply.end_ns);
      end
      1: begin
        item = fs_current[n];
        fs_state[n] = 0;
        if (!packet.same_as(item.data)) begin
          fail($sformatf("dn%0d: TT sent %s after %s, expected %s", n, packet.describe(),
                         item.token.describe(), item.data.describe()));
          return;
        end
        reply = device_reply(n);
        post_result(item.entry, reply, reply != null && reply.packet != null ? reply.end_ns : $realtime);
      end
      default: begin
        item = fs_current[n];
        fs_state[n] = 0;
        if (packet.pid != PID_ACK)
          fail($sformatf("dn%0d: TT answered the device's data with %s, expected ACK", n, packet.describe()));
        post_result(item.entry, fs_reply[n], record.end_ns);
      end
    endcase
  endtask

  function automatic fs_record pop_received(int n);
    case (n)
      1: return dev1.received.size() != 0 ? dev1.received.pop_front() : null;
      2: return dev2.received.size() != 0 ? dev2.received.pop_front() : null;
      default: return dev3.received.size() != 0 ? dev3.received.pop_front() : null;
    endcase
  endfunction

  task automatic check_translators();
    for (int n = 1; n < 4; n++) begin
      fs_record record;
      record = pop_received(n);
      while (record != null) begin
        check_fs(n, record);
        record = pop_received(n);
      end
    end
    while (dev1.errors.size() != 0)
      fail(dev1.errors.pop_front());
    while (dev2.errors.size() != 0)
      fail(dev2.errors.pop_front());
    while (dev3.errors.size() != 0)
      fail(dev3.errors.pop_front());
  endtask

  // Hub controller link
  int hc_frames = 0;

  // Every frame that the controller takes, for the cases that check a list of their own
  byte_queue link_log[$];

  function automatic string bytes_text(byte_queue bytes);
    string text = "";
    foreach (bytes[i])
      text = {text, $sformatf("%02h ", bytes[i])};
    return text;
  endfunction

  // A frame waiting for the controller must show on hc_out_valid with hc_out_ready low,
  // because a valid/ready sender never waits for ready
  int out_unoffered_cycles = 0;

  function automatic void check_link();
    while (hc.errors.size() != 0)
      fail(hc.errors.pop_front());
    if (core_rst_n === 1'b1 && hc.enable && model.out_frames.size() != 0 && hc_out_valid !== 1'b1 &&
        hc_out_ready !== 1'b1)
      out_unoffered_cycles++;
    else
      out_unoffered_cycles = 0;
    if (out_unoffered_cycles == 400)
      fail("a frame for the controller waits with hc_out_valid low until hc_out_ready rises");
    while (hc.out_frames.size() != 0) begin
      byte_queue frame;
      byte_queue wanted;
      frame = hc.out_frames.pop_front();
      hc_frames++;
      link_log.push_back(frame);
      if (model.out_frames.size() == 0) begin
        fail($sformatf("hc_out frame nobody sent: %s%s", bytes_text(frame), activity_text()));
      end else begin
        wanted = model.out_frames.pop_front();
        if (frame != wanted)
          fail($sformatf("hc_out frame %s, expected %s%s", bytes_text(frame), bytes_text(wanted), activity_text()));
        model.out_frame_taken(wanted);
      end
    end

    // A frame that has begun on hc_out can no longer be superseded. A frame that begins on
    // hc_in in the cycle that takes a SETUP's last byte counts as begun after that SETUP.
    if (hc.head_shown && model.out_frames.size() != 0)
      model.out_head_shown = 1;
    while (hc.in_begun.size() != 0)
      model.in_frame_begun(hc.in_begun.pop_front());
  endfunction

  bit started = 0;

  // Gate-level runs fill uninitialised bench variables at random
  initial begin
    for (int p = 0; p < 4; p++) begin
      fs_state[p] = 0;
      fs_transactions[p] = 0;
      fs_sofs[p] = 0;
      fs_current[p] = null;
      fs_reply[p] = null;
      repeat_bits[p] = 0.0;
      repeat_ns[p] = 0.0;
      enable_seen[p] = 0;
      enable_fall_cycle[p] = -1;
      drive_reported[p] = 0;
    end
    enable_fall_ns = 0.0;
  end

  // One process at each edge of core_clk does the bench's per-cycle work
  bit enable_seen[4];
  longint enable_fall_cycle[4];
  real enable_fall_ns;

  always @(posedge core_clk) begin
    core_cycle++;
    last_posedge_ns = $realtime;
    check_transmit();
    check_translators();
    check_link();
    if (idle_window)
      check_idle();
  end

  // Nothing but SOFs in the idle window of the workload
  function automatic void check_idle();
    if (dn1_tx_fs_valid !== 1'b0 || dn2_tx_fs_valid !== 1'b0 || dn3_tx_fs_valid !== 1'b0)
      fail("FS byte strobe in the idle window");
    if (hc_out_valid !== 1'b0 || hc_in_valid !== 1'b0)
      fail("hub link traffic in the idle window");
    if (apb_psel !== 1'b0)
      fail("APB access in the idle window");
    if (dn1_rx_active !== 1'b0 || dn2_rx_active !== 1'b0 || dn3_rx_active !== 1'b0)
      fail("a downstream packet in the idle window");
  endfunction

  // TT port drive against the device's packets: no byte or drive state while the device
  // sends, and our SYNC at least 4 bit times after the SE0-to-J of its EOP
  // (Transaction translators, fs_codec events)
  localparam real FS_GAP_BITS = 4.0;
  bit drive_reported[4];
  int drive_checks = 0;

  function automatic void check_port_drive(int n, bit strobe, bit first_byte, bit [1:0] drive, bit sending,
                                           real eop_j_ns, real bit_ns);
    bit driven = drive !== DRIVE_RELEASE && !model.port_reset[n];
    real gap;
    if (!fs_port[n] || core_rst_n !== 1'b1)
      return;
    if (!sending)
      drive_reported[n] = 0;
    if ((strobe || driven) && sending && !drive_reported[n]) begin
      fail($sformatf("dn%0d: the TT drives %s while the device sends its packet%s", n,
                     strobe ? "a byte" : $sformatf("line state %b", drive), activity_text()));
      drive_reported[n] = 1;
    end
    if (first_byte) begin
      drive_checks++;
      gap = (last_posedge_ns - eop_j_ns) / bit_ns;
      if (gap < FS_GAP_BITS - core_period_ns / bit_ns)
        fail($sformatf("dn%0d: SYNC %.2f bit times after the device's EOP, at least %.1f", n, gap, FS_GAP_BITS));
    end
  endfunction

  always @(negedge core_clk) begin
    check_port_drive(1, dn1_tx_fs_valid === 1'b1 && dev1.enabled, dn1_tx_fs_valid === 1'b1 && dev1.enabled &&
                     !dev1.in_packet, dn1_tx_linestate, dev1.sending, dev1.eop_j_ns, dev1.nominal_bit_ns());
    check_port_drive(2, dn2_tx_fs_valid === 1'b1 && dev2.enabled, dn2_tx_fs_valid === 1'b1 && dev2.enabled &&
                     !dev2.in_packet, dn2_tx_linestate, dev2.sending, dev2.eop_j_ns, dev2.nominal_bit_ns());
    check_port_drive(3, dn3_tx_fs_valid === 1'b1 && dev3.enabled, dn3_tx_fs_valid === 1'b1 && dev3.enabled &&
                     !dev3.in_packet, dn3_tx_linestate, dev3.sending, dev3.eop_j_ns, dev3.nominal_bit_ns());
    phy_up.sample(core_cycle, last_posedge_ns);
    phy_dn1.sample(core_cycle, last_posedge_ns);
    phy_dn2.sample(core_cycle, last_posedge_ns);
    phy_dn3.sample(core_cycle, last_posedge_ns);
    dev1.sample(core_cycle, last_posedge_ns);
    dev2.sample(core_cycle, last_posedge_ns);
    dev3.sample(core_cycle, last_posedge_ns);
    hc.step();
    if (enable_seen[2] && dn2_tx_enable === 1'b0 && enable_fall_cycle[2] < 0) begin
      enable_fall_cycle[2] = core_cycle;
      enable_fall_ns = last_posedge_ns;
    end
  end

  `include "hub_repeater_tt_tests.svh"

  // Run selection
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($test$plusargs("verbose"))
      verbose = 1;
    if (test_name == "ppm_fast_rx")
      core_ppm = -500.0;
    else if (test_name == "ppm_slow_rx")
      core_ppm = 500.0;
    core_period_ns = period_ns / (1.0 + core_ppm * 1.0e-6);
    for (int p = 0; p < 4; p++)
      set_rx_clock(p, 0, 0.0, 0.1);
    note($sformatf("test %s, core period %.4f ns", test_name, core_period_ns));
    started = 1;
  end

endmodule
