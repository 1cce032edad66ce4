// Hub repeater: connectivity of the repeated HS stream and of non-packet
// signalling. A packet from upstream is repeated to every HS downstream port
// that may take it, and the first downstream packet that starts owns the
// upstream transmitter until it ends. The encoder gets the upstream
// transmitter when no repeated packet is on it. A packet cut short gets a
// regenerated EOP, and line states drive reset, resume, chirp and connect.
module repeater (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] rd_data,
  input  wire [3:0]  rd_stream,
  input  wire [3:0]  rd_sop,
  input  wire [3:0]  rd_eop,
  input  wire [3:0]  rd_pending,
  input  wire [7:0]  linestate,
  input  wire [3:0]  active,
  input  wire [3:0]  rx_in_reset,
  input  wire [3:1]  port_enable,
  input  wire [6:1]  port_speed,
  input  wire [3:1]  port_suspend,
  input  wire [3:1]  port_reset,
  input  wire        hub_suspend,
  input  wire        eof1,
  input  wire        eof2,
  input  wire        enc_request,
  input  wire [3:0]  enc_data,
  input  wire        enc_valid,
  input  wire [3:1]  babble_clear,
  input  wire [3:1]  chirp_clear,
  input  wire [3:0]  resume_clear,
  input  wire [3:1]  codec_driven,
  output wire [3:0]  tx_load,
  output wire [15:0] tx_load_data,
  output wire [3:0]  tx_load_valid,
  output wire [7:0]  tx_drive,
  output wire        enc_grant,
  output reg         stream_clk_en,
  output reg  [3:1]  babble_disabled,
  output wire [3:1]  connect,
  output wire [3:1]  chirp_seen,
  output reg  [3:0]  resume_seen
);

  localparam [1:0] LINE_SE0 = 2'b00;
  localparam [1:0] LINE_J = 2'b01;
  localparam [1:0] LINE_K = 2'b10;

  localparam [1:0] DRIVE_RELEASE = 2'b00;
  localparam [1:0] DRIVE_J = 2'b01;
  localparam [1:0] DRIVE_K = 2'b10;
  localparam [1:0] DRIVE_SE0 = 2'b11;

  localparam [1:0] RESUME_IDLE = 2'd0;
  localparam [1:0] RESUME_K = 2'd1;
  localparam [1:0] RESUME_SE0 = 2'd2;
  localparam [1:0] RESUME_J = 2'd3;

  // 2.5 us of a stable line for connect and for a device chirp
  localparam [8:0] LINE_EVENT_CYCLES = 9'd300;

  // Low-speed EOP that ends resume: two bit times of SE0, one of J
  localparam [7:0] RESUME_SE0_CYCLES = 8'd160;
  localparam [7:0] RESUME_J_CYCLES = 8'd80;

  // Port qualification
  wire [3:1] port_hs;
  wire [3:1] port_ok;

  assign port_hs[1] = port_speed[2:1] == 2'b00;
  assign port_hs[2] = port_speed[4:3] == 2'b00;
  assign port_hs[3] = port_speed[6:5] == 2'b00;
  assign port_ok = port_enable & port_hs & ~port_suspend & ~port_reset & ~babble_disabled & {3{~hub_suspend}};

  // Downstream connectivity: upstream packet to the HS ports
  // The set of ports is taken once per packet and kept to its end, so a
  // port that becomes ineligible in mid-packet still gets the whole packet.
  reg        down_armed;
  reg        down_streaming;
  reg        down_regen;
  reg        down_regen_level;
  reg        down_last_bit;
  reg  [3:1] down_route;
  wire       down_select;
  wire       down_cut;
  wire       down_pass;
  wire       down_nibble;
  wire       down_eop_level;
  wire       down_busy;
  wire [3:0] down_data;
  wire       down_valid;

  assign down_select = ~down_armed & ~down_streaming & ~down_regen & rd_pending[0] & ~rd_stream[0] & ~rx_in_reset[0];
  assign down_cut = down_streaming & rx_in_reset[0];
  assign down_pass = (down_armed | down_streaming) & ~rx_in_reset[0];
  assign down_nibble = down_pass & rd_stream[0] & ~rd_eop[0];
  assign down_eop_level = (down_cut & ~down_last_bit) | (down_regen & down_regen_level);
  assign down_busy = down_armed | down_streaming | down_regen;
  assign down_data = ({4{down_pass}} & rd_data[3:0]) | {4{down_eop_level}};
  assign down_valid = down_nibble | down_cut | down_regen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_armed <= 1'b0;
      down_streaming <= 1'b0;
      down_regen <= 1'b0;
      down_regen_level <= 1'b0;
      down_last_bit <= 1'b0;
      down_route <= 3'b000;
    end else begin
      down_armed <= down_select | (down_armed & rd_pending[0] & ~rd_sop[0] & ~rx_in_reset[0]);
      down_streaming <= (down_armed & rd_sop[0]) | (down_streaming & ~rx_in_reset[0] & ~(rd_stream[0] & rd_eop[0]));
      down_regen <= down_cut;
      if (down_cut) begin
        down_regen_level <= ~down_last_bit;
      end
      if (down_nibble) begin
        down_last_bit <= rd_data[3];
      end
      if (down_select) begin
        down_route <= port_ok;
      end
    end
  end

  // Upstream connectivity: first downstream packet, or the encoder
  reg  [3:0] tx_valid_held;
  reg  [3:1] up_owner;
  reg        enc_owner;
  reg        up_streaming;
  reg        up_regen;
  reg        up_regen_level;
  reg        up_last_bit;
  reg        eof1_block;
  wire [3:1] up_candidate;
  wire [3:1] up_first;
  wire       up_select;
  wire       up_stop;
  wire       up_cut;
  wire [3:1] up_pass;
  wire       up_source_sop;
  wire       up_source_end;
  wire       up_source_pending;
  wire       up_nibble;
  wire       enc_sending;
  wire       up_eop_level;
  wire [3:0] up_data;
  wire       up_valid;

  assign up_candidate = rd_pending[3:1] & ~rd_stream[3:1] & ~rx_in_reset[3:1] & port_ok & {3{~eof1_block & ~eof1}};
  assign up_first[1] = up_candidate[1];
  assign up_first[2] = up_candidate[2] & ~up_candidate[1];
  assign up_first[3] = up_candidate[3] & ~up_candidate[2] & ~up_candidate[1];
  assign up_select = ~(|up_owner) & ~up_regen & ~enc_request & ~enc_valid & (|up_candidate);

  // The cut decision uses registered signals only, so that it steers the
  // selector multiplexer early and stays off the EB crossing.
  assign up_stop = (|(up_owner & (rx_in_reset[3:1] | ~port_ok))) | eof1;
  assign up_cut = up_streaming & up_stop;
  assign up_pass = up_owner & {3{~up_stop}};
  assign up_source_sop = |(up_owner & rd_sop[3:1]);
  assign up_source_end = |(up_owner & rd_stream[3:1] & rd_eop[3:1]);
  assign up_source_pending = |(up_owner & rd_pending[3:1]);
  assign up_nibble = |(up_pass & rd_stream[3:1] & ~rd_eop[3:1]);

  // After a regenerated EOP the encoder waits one cycle, so that its SYNC
  // does not follow the EOP without an idle nibble.
  assign enc_grant = stream_clk_en & ~(|up_owner) & ~up_regen & (enc_owner | ~tx_valid_held[0]);
  assign enc_sending = enc_grant & enc_valid;

  assign up_eop_level = (up_cut & ~up_last_bit) | (up_regen & up_regen_level);
  assign up_data = ({4{up_pass[1]}} & rd_data[7:4]) | ({4{up_pass[2]}} & rd_data[11:8]) | ({4{up_pass[3]}} & rd_data[15:12]) | ({4{enc_grant}} & enc_data) | {4{up_eop_level}};
  assign up_valid = up_nibble | enc_sending | up_cut | up_regen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_owner <= 3'b000;
      enc_owner <= 1'b0;
      up_streaming <= 1'b0;
      up_regen <= 1'b0;
      up_regen_level <= 1'b0;
      up_last_bit <= 1'b0;
      eof1_block <= 1'b0;
    end else begin
      if (up_select) begin
        up_owner <= up_first;
        up_streaming <= 1'b0;
      end else if (up_stop | (up_streaming & up_source_end) | (~up_streaming & ~up_source_sop & ~up_source_pending)) begin
        up_owner <= 3'b000;
        up_streaming <= 1'b0;
      end else if (up_source_sop) begin
        up_streaming <= 1'b1;
      end
      enc_owner <= enc_sending;
      up_regen <= up_cut;
      if (up_cut) begin
        up_regen_level <= ~up_last_bit;
      end
      if (up_nibble | enc_sending) begin
        up_last_bit <= up_data[3];
      end
      eof1_block <= eof1 | (eof1_block & ~down_select);
    end
  end

  // Selector register inputs. A register that still holds a valid nibble is
  // loaded once more, with valid low, after its connectivity has ended.
  wire       down_load;

  assign down_load = down_busy | down_cut;
  assign tx_load[0] = (|up_owner) | up_regen | enc_sending | tx_valid_held[0];
  assign tx_load[1] = (down_route[1] & down_load) | tx_valid_held[1];
  assign tx_load[2] = (down_route[2] & down_load) | tx_valid_held[2];
  assign tx_load[3] = (down_route[3] & down_load) | tx_valid_held[3];
  assign tx_load_data = {down_data, down_data, down_data, up_data};
  assign tx_load_valid = {down_route & {3{down_valid}}, up_valid};

  // The gate passes the next edge exactly when stream_clk_en is set now,
  // so this copy of each selector valid bit is exact.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid_held <= 4'b0000;
    end else if (stream_clk_en) begin
      tx_valid_held <= (tx_load & tx_load_valid) | (~tx_load & tx_valid_held);
    end
  end

  // Stream clock gate enable, registered. A read half shows rd_pending at
  // least one cycle before it can start, which covers the gate latency.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_clk_en <= 1'b0;
    end else begin
      stream_clk_en <= (|rd_pending) | (|rd_stream) | (|tx_valid_held) | down_busy | (|up_owner) | up_regen | enc_request | enc_valid;
    end
  end

  // Babble: a downstream port still sending at EOF2 is disabled
  wire [3:1] port_sending;
  wire [3:1] babble_set;
  wire       unused_active_up;

  assign unused_active_up = active[0];

  assign port_sending = active[3:1] | rd_stream[3:1];
  assign babble_set = {3{eof2}} & port_enable & port_hs & ~port_suspend & port_sending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      babble_disabled <= 3'b000;
    end else begin
      babble_disabled <= babble_set | (babble_disabled & ~babble_clear);
    end
  end

  // Line state filters. A port we drive reads as J until its line has been
  // stable for 16 cycles after the drive ends, so our own signalling is
  // never taken for the far end's. Our packets drive the line too, since the
  // PHY's receivers see the bus while it sends.
  reg  [1:0] resume_state;
  reg  [3:1] resume_ports;
  reg  [7:0] resume_timer;
  reg        up_repeat_k;
  wire [7:0] drive_state;
  wire [3:0] port_driven;
  wire [7:0] line_filtered;

  wire [3:1] line_settled;

  // Drive state, HS packets, and a TT's packets and keep-alive
  assign port_driven[0] = (drive_state[1:0] != DRIVE_RELEASE) | tx_valid_held[0];
  assign port_driven[1] = (drive_state[3:2] != DRIVE_RELEASE) | tx_valid_held[1] | codec_driven[1];
  assign port_driven[2] = (drive_state[5:4] != DRIVE_RELEASE) | tx_valid_held[2] | codec_driven[2];
  assign port_driven[3] = (drive_state[7:6] != DRIVE_RELEASE) | tx_valid_held[3] | codec_driven[3];

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_filter
      reg  [3:0] stable_count;
      reg  [1:0] line_last;
      reg  [1:0] line_stable;
      wire [1:0] line_raw;

      assign line_raw = linestate[2 * port + 1:2 * port];
      assign line_filtered[2 * port + 1:2 * port] = line_stable;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stable_count <= 4'd0;
          line_last <= LINE_SE0;
          line_stable <= LINE_SE0;
        end else begin
          line_last <= line_raw;
          if (port_driven[port]) begin
            stable_count <= 4'd0;
            line_stable <= LINE_J;
          end else if (line_raw != line_last) begin
            stable_count <= 4'd0;
          end else if (stable_count != 4'd15) begin
            stable_count <= stable_count + 4'd1;
          end else begin
            line_stable <= line_raw;
          end
        end
      end

      // Set once the filter has taken the line after our drive
      if (port != 0) begin : g_taken
        reg line_taken;

        assign line_settled[port] = line_taken;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            line_taken <= 1'b0;
          end else if (port_driven[port]) begin
            line_taken <= 1'b0;
          end else if ((line_raw == line_last) && (stable_count == 4'd15)) begin
            line_taken <= 1'b1;
          end
        end
      end
    end
  endgenerate

  // Connect and chirp, one 2.5 us timer per downstream port. In reset the
  // timer measures a device chirp K on the raw line state, otherwise a
  // change of the filtered line between SE0 and not SE0. An enabled HS port
  // idles at SE0, suspended or not, so it never loses connect from the line
  // state. While the filter shows our own drive as J the timer holds its
  // count, and it goes on once the filter has taken the line again, so a
  // device that comes during our traffic is still seen.
  generate
    for (port = 1; port < 4; port = port + 1) begin : g_line_timer
      reg  [8:0] line_timer;
      reg        reset_seen;
      reg        connect_q;
      reg        chirp_q;
      wire [1:0] line_raw;
      wire       present;
      wire       hold_connect;
      wire       connect_change;

      assign line_raw = linestate[2 * port + 1:2 * port];
      assign present = line_filtered[2 * port + 1:2 * port] != LINE_SE0;
      assign hold_connect = port_enable[port] & port_hs[port];
      assign connect_change = (present != connect_q) & ~(connect_q & hold_connect);
      assign connect[port] = connect_q;
      assign chirp_seen[port] = chirp_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          line_timer <= 9'd0;
          reset_seen <= 1'b0;
          connect_q <= 1'b0;
          chirp_q <= 1'b0;
        end else begin
          reset_seen <= port_reset[port];
          if (chirp_clear[port]) begin
            chirp_q <= 1'b0;
          end
          if (port_reset[port] != reset_seen) begin
            line_timer <= 9'd0;
          end else if (port_reset[port]) begin
            if (line_raw != LINE_K) begin
              line_timer <= 9'd0;
            end else if (line_timer != LINE_EVENT_CYCLES) begin
              line_timer <= line_timer + 9'd1;
              if (line_timer == LINE_EVENT_CYCLES - 9'd1) begin
                chirp_q <= 1'b1;
              end
            end
          end else if (!line_settled[port] & ~(connect_q & hold_connect)) begin
            line_timer <= line_timer;
          end else if (!connect_change) begin
            line_timer <= 9'd0;
          end else if (line_timer == LINE_EVENT_CYCLES - 9'd1) begin
            line_timer <= 9'd0;
            connect_q <= present;
          end else begin
            line_timer <= line_timer + 9'd1;
          end
        end
      end
    end
  endgenerate

  // Resume from upstream: while the hub is suspended, K on the upstream line
  // is driven on the enabled downstream ports (not the selectively suspended
  // ones). When it ends, HS ports are released and FS/LS ports get a
  // low-speed EOP.
  wire       up_k;
  wire [3:1] resume_fs_ports;
  wire       resume_start;

  assign up_k = line_filtered[1:0] == LINE_K;
  assign resume_fs_ports = resume_ports & ~port_hs;
  assign resume_start = (resume_state == RESUME_IDLE) & hub_suspend & up_k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_state <= RESUME_IDLE;
      resume_ports <= 3'b000;
      resume_timer <= 8'd0;
    end else begin
      case (resume_state)
        RESUME_IDLE: begin
          resume_timer <= 8'd0;
          if (resume_start) begin
            resume_state <= RESUME_K;
            resume_ports <= port_enable & ~port_suspend & ~port_reset & ~babble_disabled;
          end
        end
        RESUME_K: begin
          if (!up_k) begin
            if (|resume_fs_ports) begin
              resume_state <= RESUME_SE0;
            end else begin
              resume_state <= RESUME_IDLE;
            end
          end
        end
        RESUME_SE0: begin
          if (resume_timer == RESUME_SE0_CYCLES - 8'd1) begin
            resume_timer <= 8'd0;
            resume_state <= RESUME_J;
          end else begin
            resume_timer <= resume_timer + 8'd1;
          end
        end
        default: begin
          if (resume_timer == RESUME_J_CYCLES - 8'd1) begin
            resume_timer <= 8'd0;
            resume_state <= RESUME_IDLE;
          end else begin
            resume_timer <= resume_timer + 8'd1;
          end
        end
      endcase
    end
  end

  // Resume from downstream: K on an enabled port in suspend is reported, and
  // repeated upstream as K while the hub is suspended.
  reg  [3:1] wake_seen;
  wire [3:1] wake;
  wire [3:1] wake_port;

  assign wake[1] = line_filtered[3:2] == LINE_K;
  assign wake[2] = line_filtered[5:4] == LINE_K;
  assign wake[3] = line_filtered[7:6] == LINE_K;
  assign wake_port = wake & port_enable & ~babble_disabled & ~port_reset & (port_suspend | {3{hub_suspend}});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_seen <= 3'b000;
      up_repeat_k <= 1'b0;
      resume_seen <= 4'b0000;
    end else begin
      wake_seen <= wake_port;
      up_repeat_k <= hub_suspend & (resume_state == RESUME_IDLE) & (|wake_port);
      resume_seen <= {wake_port & ~wake_seen, resume_start} | (resume_seen & ~resume_clear);
    end
  end

  // Line drive per port
  wire resume_drive_k;
  wire resume_drive_se0;
  wire resume_drive_j;

  assign resume_drive_k = resume_state == RESUME_K;
  assign resume_drive_se0 = resume_state == RESUME_SE0;
  assign resume_drive_j = resume_state == RESUME_J;
  assign drive_state[1:0] = up_repeat_k ? DRIVE_K : DRIVE_RELEASE;

  generate
    for (port = 1; port < 4; port = port + 1) begin : g_drive
      assign drive_state[2 * port + 1:2 * port] = port_reset[port] ? DRIVE_SE0 :
                                                 (resume_ports[port] & resume_drive_k) ? DRIVE_K :
                                                 (resume_fs_ports[port] & resume_drive_se0) ? DRIVE_SE0 :
                                                 (resume_fs_ports[port] & resume_drive_j) ? DRIVE_J :
                                                 DRIVE_RELEASE;
    end
  endgenerate

  assign tx_drive = drive_state;

endmodule
