// Hub controller link
// Packets for the hub's own address pass through two 64-byte buffers of the bulk SRAM, so that the controller can
// stall hc_out and hc_in for as long as it likes while the high-speed side never waits. An OUT data packet is stored
// in buffer 0, answered with ACK, NAK or nothing, and forwarded on hc_out only once its CRC16 has passed. SETUP data
// lands in one of three 8-byte slots and is always accepted when good; a newer SETUP drops an older one that has not
// been shown yet, with the OUT data that followed it. A packet from hc_in is stored whole in buffer 1 and sent on the
// next IN to its endpoint; until then an IN gets NAK, and an endpoint 0 frame begun before the controller took the
// latest SETUP is discarded.

module hub_link (
  input clk,
  input rst_n,
  input dec_target_hub,
  input dec_token_valid,
  input [3:0] dec_pid,
  input [3:0] dec_endp,
  input dec_data_start,
  input dec_byte_valid,
  input [7:0] dec_byte,
  input dec_data_end,
  input dec_crc_ok,
  input dec_handshake_valid,
  output reg enc_req,
  output reg [3:0] enc_pid,
  output reg enc_has_data,
  output [7:0] enc_byte,
  output enc_byte_valid,
  output enc_byte_last,
  input enc_byte_ready,
  input enc_done,
  output access_req,
  output access_write,
  output [7:0] access_addr,
  output [31:0] access_wdata,
  input access_grant,
  input read_valid,
  input [31:0] read_data,
  output reg [7:0] hc_out_data,
  output reg hc_out_valid,
  output reg hc_out_last,
  input hc_out_ready,
  input [7:0] hc_in_data,
  input hc_in_valid,
  input hc_in_last,
  output reg hc_in_ready,
  output [1:0] link_status,
  output link_busy
);

  localparam [3:0] PID_OUT = 4'b0001;
  localparam [3:0] PID_IN = 4'b1001;
  localparam [3:0] PID_SETUP = 4'b1101;
  localparam [3:0] PID_PING = 4'b0100;
  localparam [3:0] PID_ACK = 4'b0010;
  localparam [3:0] PID_NAK = 4'b1010;
  localparam [3:0] PID_DATA0 = 4'b0011;

  localparam [1:0] OUT_FREE = 2'd0;
  localparam [1:0] OUT_FILL = 2'd1;
  localparam [1:0] OUT_DRAIN = 2'd2;
  localparam [1:0] OUT_FULL = 2'd3;

  localparam [1:0] IN_FREE = 2'd0;
  localparam [1:0] IN_COMMIT = 2'd1;
  localparam [1:0] IN_FULL = 2'd2;

  localparam [1:0] RESPONSE_IDLE = 2'd0;
  localparam [1:0] RESPONSE_FETCH = 2'd1;
  localparam [1:0] RESPONSE_SEND = 2'd2;

  // SRAM sources, highest priority first
  localparam [1:0] SOURCE_SEND = 2'd0;
  localparam [1:0] SOURCE_RECEIVE = 2'd1;
  localparam [1:0] SOURCE_IN = 2'd2;
  localparam [1:0] SOURCE_FORWARD = 2'd3;

  localparam [6:0] BUFFER_BYTES = 7'd64;

  // Decoder events for the hub
  wire token_event = dec_token_valid & dec_target_hub;
  wire data_start_event = dec_data_start & dec_target_hub;
  wire byte_event = dec_byte_valid & dec_target_hub;
  wire data_end_event = dec_data_end & dec_target_hub;
  wire handshake_event = dec_handshake_valid & dec_target_hub;

  reg [1:0] out_state;
  reg [1:0] in_state;
  reg [1:0] response_state;

  // Token memory
  reg expect_data;
  reg [3:0] token_pid;
  reg [3:0] token_endp;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      token_pid <= 4'd0;
      token_endp <= 4'd0;
    end else begin
      if (token_event) begin
        expect_data <= (dec_pid == PID_SETUP) | (dec_pid == PID_OUT);
        token_pid <= dec_pid;
        token_endp <= dec_endp;
      end else if (data_end_event | handshake_event) begin
        expect_data <= 1'b0;
      end
    end
  end

  // SRAM client port

  // The bulk buffer takes a request the cycle before its grant shows, so a request stays locked to one source until
  // the grant comes.
  reg lock_valid;
  reg [1:0] lock_source;
  reg [1:0] owner_first;
  reg [1:0] owner_second;
  reg [1:0] owner_count;

  wire want_send;
  wire want_receive;
  wire want_in;
  wire want_forward;
  wire read_room = (owner_count != 2'd2);
  wire [3:0] wants = {want_forward & read_room, want_in, want_receive, want_send & read_room};

  reg [1:0] choice;

  always @* begin
    if (wants[0]) begin
      choice = SOURCE_SEND;
    end else if (wants[1]) begin
      choice = SOURCE_RECEIVE;
    end else if (wants[2]) begin
      choice = SOURCE_IN;
    end else begin
      choice = SOURCE_FORWARD;
    end
  end

  wire [1:0] presented = lock_valid ? lock_source : choice;
  wire request_up = lock_valid | (|wants);
  wire [3:0] granted = access_grant ? (4'b0001 << lock_source) : 4'b0000;
  wire read_granted = access_grant & ((lock_source == SOURCE_SEND) | (lock_source == SOURCE_FORWARD));
  wire [1:0] read_owner = owner_first;
  wire send_read_back = read_valid & (read_owner == SOURCE_SEND);
  wire forward_read_back = read_valid & (read_owner == SOURCE_FORWARD);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_source <= SOURCE_SEND;
      owner_first <= SOURCE_SEND;
      owner_second <= SOURCE_SEND;
      owner_count <= 2'd0;
    end else begin
      if (access_grant) begin
        lock_valid <= 1'b0;
      end else if (request_up) begin
        lock_valid <= 1'b1;
        lock_source <= presented;
      end

      // owners of reads in flight, oldest first
      if (read_granted & read_valid) begin
        if (owner_count == 2'd2) begin
          owner_first <= owner_second;
          owner_second <= lock_source;
        end else begin
          owner_first <= lock_source;
        end
      end else if (read_granted) begin
        if (owner_count == 2'd0) begin
          owner_first <= lock_source;
        end else begin
          owner_second <= lock_source;
        end
        owner_count <= owner_count + 2'd1;
      end else if (read_valid) begin
        owner_first <= owner_second;
        owner_count <= owner_count - 2'd1;
      end
    end
  end

  // Host to hub: receive into buffer 0

  reg receive_active;
  reg receive_refused;
  reg receive_overflow;
  reg receive_data_one;
  reg [6:0] receive_length;
  reg [31:0] receive_word;
  reg receive_flush;
  reg receive_write_pending;
  reg [31:0] receive_write_word;
  reg [3:0] receive_write_address;
  reg keep_packet;
  reg expected_data_one;
  reg [3:0] out_pid;
  reg [3:0] out_endp;
  reg [6:0] out_length;

  assign want_receive = receive_write_pending;

  wire [1:0] receive_lane = receive_length[1:0];
  wire receive_store = byte_event & receive_active & (receive_length != BUFFER_BYTES);
  wire receive_word_done = receive_store & (receive_lane == 2'd3);
  wire receive_write_free = ~receive_write_pending | granted[SOURCE_RECEIVE];
  wire [31:0] receive_word_merged = (receive_word & ~(32'h000000FF << {receive_lane, 3'b000})) | ({24'd0, dec_byte} << {receive_lane, 3'b000});
  wire receive_good = dec_crc_ok & ~receive_overflow;

  // A repeated packet keeps its old DATA0/DATA1 toggle. It is acknowledged and thrown away.
  wire receive_repeat = (out_pid == PID_OUT) & (receive_data_one != expected_data_one);
  wire receive_drained = ~receive_write_pending & ~receive_flush;

  // SETUP slots
  // A SETUP's data lands in the slot that is neither shown nor pending, so a damaged packet never overwrites a
  // SETUP that was acknowledged. Only endpoint 0 is a control endpoint; SETUP data to any other endpoint is ignored.
  reg [63:0] setup_slot_0;
  reg [63:0] setup_slot_1;
  reg [63:0] setup_slot_2;
  reg setup_receiving;
  reg setup_bad;
  reg [3:0] setup_count;
  reg [1:0] landing_slot;
  reg pending_valid;
  reg [1:0] pending_slot;
  reg shown_valid;
  reg [1:0] shown_slot;
  reg [3:0] shown_count;
  reg out_after_pending;

  wire setup_data_start = data_start_event & expect_data & (token_pid == PID_SETUP) & (token_endp == 4'd0);
  wire out_data_start = data_start_event & expect_data & (token_pid != PID_SETUP);
  wire setup_store = byte_event & setup_receiving & (setup_count != 4'd8);
  wire setup_good = dec_crc_ok & ~setup_bad & (setup_count == 4'd8);
  wire setup_accept = data_end_event & setup_receiving & setup_good;

  wire [2:0] slot_busy = (shown_valid ? (3'b001 << shown_slot) : 3'b000) | (pending_valid ? (3'b001 << pending_slot) : 3'b000);
  wire [1:0] free_slot = ~slot_busy[0] ? 2'd0 : (~slot_busy[1] ? 2'd1 : 2'd2);
  wire [63:0] setup_lane_mask = 64'h00000000000000FF << {setup_count[2:0], 3'b000};
  wire [63:0] setup_lane_value = {56'd0, dec_byte} << {setup_count[2:0], 3'b000};

  wire output_free = ~hc_out_valid | hc_out_ready;
  // An OUT frame acknowledged ahead of the pending SETUP goes out first, and one in progress is finished.
  wire out_ahead = (out_state != OUT_FREE) & ~out_after_pending;
  wire setup_show = output_free & pending_valid & ~shown_valid & ~out_ahead;
  wire load_setup = output_free & shown_valid & (shown_count != 4'd8);
  wire setup_last_taken = shown_valid & (shown_count == 4'd8) & hc_out_valid & hc_out_ready & hc_out_last;
  wire out_dropped = setup_accept & pending_valid & ~setup_show & out_after_pending & (out_state != OUT_FREE);
  wire [63:0] shown_data = (shown_slot == 2'd0) ? setup_slot_0 : ((shown_slot == 2'd1) ? setup_slot_1 : setup_slot_2);
  wire [7:0] shown_byte = shown_data[{shown_count[2:0], 3'b000} +: 8];

  wire pending_valid_next = setup_accept | (pending_valid & ~setup_show);
  wire shown_valid_next = setup_show | (shown_valid & ~setup_last_taken);
  wire setup_open = pending_valid | shown_valid;
  wire setup_open_next = pending_valid_next | shown_valid_next;

  // Buffer 0 to hc_out
  reg forward_header_done;
  reg [6:0] forward_sent;
  reg [31:0] forward_word;
  reg forward_word_valid;
  reg [4:0] forward_fetched;
  reg forward_fetch_pending;

  wire [4:0] out_words = out_length[6:2] + {4'd0, |out_length[1:0]};
  wire forward_last_accepted = hc_out_valid & hc_out_ready & hc_out_last & ~shown_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state <= OUT_FREE;
      receive_active <= 1'b0;
      receive_refused <= 1'b0;
      receive_overflow <= 1'b0;
      receive_data_one <= 1'b0;
      receive_length <= 7'd0;
      receive_word <= 32'd0;
      receive_flush <= 1'b0;
      receive_write_pending <= 1'b0;
      receive_write_word <= 32'd0;
      receive_write_address <= 4'd0;
      keep_packet <= 1'b0;
      expected_data_one <= 1'b0;
      out_pid <= 4'd0;
      out_endp <= 4'd0;
      out_length <= 7'd0;
    end else begin
      // packet start
      if (out_data_start) begin
        if (out_state == OUT_FREE) begin
          out_state <= OUT_FILL;
          receive_active <= 1'b1;
          receive_overflow <= 1'b0;
          receive_data_one <= dec_pid[3];
          receive_length <= 7'd0;
          receive_word <= 32'd0;
          out_pid <= token_pid;
          out_endp <= token_endp;
        end else begin
          receive_refused <= 1'b1;
        end
      end

      // payload bytes
      if (byte_event & receive_active) begin
        if (receive_length == BUFFER_BYTES) begin
          receive_overflow <= 1'b1;
        end else begin
          receive_length <= receive_length + 7'd1;
          receive_word <= receive_word_merged;
        end
      end
      if (receive_word_done) begin
        if (receive_write_free) begin
          receive_write_pending <= 1'b1;
          receive_write_word <= receive_word_merged;
          receive_write_address <= receive_length[5:2];
        end else begin
          receive_overflow <= 1'b1;
        end
      end else if (receive_flush & receive_write_free) begin
        receive_write_pending <= 1'b1;
        receive_write_word <= receive_word;
        receive_write_address <= receive_length[5:2];
        receive_flush <= 1'b0;
      end else if (granted[SOURCE_RECEIVE]) begin
        receive_write_pending <= 1'b0;
      end

      // packet end
      if (data_end_event & receive_active) begin
        receive_active <= 1'b0;
        receive_flush <= (receive_lane != 2'd0) & ~receive_overflow;
        out_length <= receive_length;
        out_state <= OUT_DRAIN;
        keep_packet <= receive_good & ~receive_repeat;
        if (receive_good & ~receive_repeat) begin
          expected_data_one <= (out_pid == PID_SETUP) ? 1'b1 : ~expected_data_one;
        end
      end
      if (data_end_event) begin
        receive_refused <= 1'b0;
      end

      // stored, or dropped
      if ((out_state == OUT_DRAIN) & receive_drained) begin
        out_state <= (keep_packet & ~out_dropped) ? OUT_FULL : OUT_FREE;
      end
      if ((out_state == OUT_FULL) & (forward_last_accepted | out_dropped)) begin
        out_state <= OUT_FREE;
      end
      if (out_dropped) begin
        keep_packet <= 1'b0;
      end

      // A SETUP always restarts the OUT toggle, whatever buffer 0 holds.
      if (setup_accept) begin
        expected_data_one <= 1'b1;
      end
    end
  end

  // Forwarding on hc_out

  assign want_forward = (out_state == OUT_FULL) & ~out_after_pending & ~forward_word_valid & ~forward_fetch_pending & (forward_fetched != out_words) & ~receive_active & (response_state == RESPONSE_IDLE);

  wire [1:0] forward_lane = forward_sent[1:0];
  wire forward_header_ready = (out_state == OUT_FULL) & ~forward_header_done & ~out_after_pending & ~shown_valid;
  wire forward_byte_ready = (out_state == OUT_FULL) & forward_header_done & forward_word_valid;
  wire load_header = output_free & forward_header_ready;
  wire load_payload = output_free & forward_byte_ready;
  wire [7:0] forward_byte = forward_word[{forward_lane, 3'b000} +: 8];
  wire forward_final = (forward_sent + 7'd1 == out_length);


  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_slot_0 <= 64'd0;
      setup_slot_1 <= 64'd0;
      setup_slot_2 <= 64'd0;
      setup_receiving <= 1'b0;
      setup_bad <= 1'b0;
      setup_count <= 4'd0;
      landing_slot <= 2'd0;
      pending_valid <= 1'b0;
      pending_slot <= 2'd0;
      shown_valid <= 1'b0;
      shown_slot <= 2'd0;
      shown_count <= 4'd0;
      out_after_pending <= 1'b0;
    end else begin
      // landing
      if (setup_data_start) begin
        setup_receiving <= 1'b1;
        setup_bad <= (dec_pid != PID_DATA0);
        setup_count <= 4'd0;
        landing_slot <= free_slot;
      end
      if (byte_event & setup_receiving) begin
        if (setup_count == 4'd8) begin
          setup_bad <= 1'b1;
        end else begin
          setup_count <= setup_count + 4'd1;
        end
      end
      if (setup_store & (landing_slot == 2'd0)) begin
        setup_slot_0 <= (setup_slot_0 & ~setup_lane_mask) | setup_lane_value;
      end
      if (setup_store & (landing_slot == 2'd1)) begin
        setup_slot_1 <= (setup_slot_1 & ~setup_lane_mask) | setup_lane_value;
      end
      if (setup_store & (landing_slot == 2'd2)) begin
        setup_slot_2 <= (setup_slot_2 & ~setup_lane_mask) | setup_lane_value;
      end
      if (data_end_event) begin
        setup_receiving <= 1'b0;
      end

      // pending and shown
      pending_valid <= pending_valid_next;
      shown_valid <= shown_valid_next;
      if (setup_accept) begin
        pending_slot <= landing_slot;
      end
      if (setup_show) begin
        shown_slot <= pending_slot;
        shown_count <= 4'd0;
      end else if (load_setup) begin
        shown_count <= shown_count + 4'd1;
      end

      // OUT data that follows a pending SETUP belongs to its transfer.
      if (out_data_start & (out_state == OUT_FREE)) begin
        out_after_pending <= pending_valid & ~setup_show;
      end else if (setup_show) begin
        out_after_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hc_out_data <= 8'd0;
      hc_out_valid <= 1'b0;
      hc_out_last <= 1'b0;
      forward_header_done <= 1'b0;
      forward_sent <= 7'd0;
      forward_word <= 32'd0;
      forward_word_valid <= 1'b0;
      forward_fetched <= 5'd0;
      forward_fetch_pending <= 1'b0;
    end else begin
      if (setup_show) begin
        hc_out_data <= {PID_SETUP, 4'd0};
        hc_out_valid <= 1'b1;
        hc_out_last <= 1'b0;
      end else if (load_setup) begin
        hc_out_data <= shown_byte;
        hc_out_valid <= 1'b1;
        hc_out_last <= (shown_count == 4'd7);
      end else if (load_header) begin
        hc_out_data <= {out_pid, out_endp};
        hc_out_valid <= 1'b1;
        hc_out_last <= (out_length == 7'd0);
      end else if (load_payload) begin
        hc_out_data <= forward_byte;
        hc_out_valid <= 1'b1;
        hc_out_last <= forward_final;
      end else if (output_free) begin
        hc_out_valid <= 1'b0;
        hc_out_last <= 1'b0;
      end

      if (out_state != OUT_FULL) begin
        forward_header_done <= 1'b0;
        forward_sent <= 7'd0;
        forward_word_valid <= 1'b0;
        forward_fetched <= 5'd0;
      end else begin
        if (load_header) begin
          forward_header_done <= 1'b1;
        end
        if (load_payload) begin
          forward_sent <= forward_sent + 7'd1;
          if ((forward_lane == 2'd3) | forward_final) begin
            forward_word_valid <= 1'b0;
          end
        end
        if (granted[SOURCE_FORWARD]) begin
          forward_fetched <= forward_fetched + 5'd1;
        end
        if (forward_read_back) begin
          forward_word <= read_data;
          forward_word_valid <= 1'b1;
        end
      end

      if (granted[SOURCE_FORWARD]) begin
        forward_fetch_pending <= 1'b1;
      end else if (forward_read_back) begin
        forward_fetch_pending <= 1'b0;
      end
    end
  end

  // Controller to hub: hc_in into buffer 1

  reg in_header_done;
  reg [3:0] in_pid;
  reg [3:0] in_endp;
  reg [6:0] in_length;
  reg [31:0] in_word;
  reg in_word_full;
  reg in_write_pending;
  reg [31:0] in_write_word;
  reg [3:0] in_write_address;
  reg [3:0] in_word_address;
  reg release_in;
  reg in_stale;

  assign want_in = in_write_pending & ~receive_active;

  wire in_accept = hc_in_valid & hc_in_ready;
  wire in_payload = in_accept & in_header_done;
  wire [1:0] in_lane = in_length[1:0];
  wire in_store = in_payload & (in_length != BUFFER_BYTES);
  wire [31:0] in_word_merged = (in_word & ~(32'h000000FF << {in_lane, 3'b000})) | ({24'd0, hc_in_data} << {in_lane, 3'b000});
  wire in_write_free = ~in_write_pending | granted[SOURCE_IN];

  // A word completes on its fourth byte, or early on the last byte of the frame.
  wire in_word_done = in_store & ((in_lane == 2'd3) | hc_in_last);
  wire in_close = in_accept & hc_in_last;

  reg [1:0] in_state_next;
  reg in_word_full_next;
  reg in_write_pending_next;

  always @* begin
    in_state_next = in_state;
    if (release_in) begin
      in_state_next = IN_FREE;
    end else if (in_close) begin
      in_state_next = IN_COMMIT;
    end else if ((in_state == IN_COMMIT) & ~in_word_full & ~in_write_pending) begin
      in_state_next = IN_FULL;
    end
    in_word_full_next = in_word_full;
    in_write_pending_next = in_write_pending;
    if (in_word_done) begin
      if (in_write_free) begin
        in_write_pending_next = 1'b1;
      end else begin
        in_word_full_next = 1'b1;
      end
    end else if (in_word_full & in_write_free) begin
      in_word_full_next = 1'b0;
      in_write_pending_next = 1'b1;
    end else if (granted[SOURCE_IN]) begin
      in_write_pending_next = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_state <= IN_FREE;
      in_header_done <= 1'b0;
      in_pid <= 4'd0;
      in_endp <= 4'd0;
      in_length <= 7'd0;
      in_word <= 32'd0;
      in_word_full <= 1'b0;
      in_write_pending <= 1'b0;
      in_write_word <= 32'd0;
      in_write_address <= 4'd0;
      in_word_address <= 4'd0;
      hc_in_ready <= 1'b0;
      in_stale <= 1'b0;
    end else begin
      in_state <= in_state_next;
      in_word_full <= in_word_full_next;
      in_write_pending <= in_write_pending_next;

      // Ready is a register, so it drops whenever the next byte could find no room.
      hc_in_ready <= (in_state_next == IN_FREE) & ~in_word_full_next;

      // An endpoint 0 frame begun before the controller took the latest SETUP belongs to an aborted transfer.
      if (release_in) begin
        in_stale <= 1'b0;
      end else if (in_accept & ~in_header_done) begin
        in_stale <= setup_open_next & (hc_in_data[3:0] == 4'd0);
      end else if (setup_accept & (in_endp == 4'd0) & (in_header_done | (in_state == IN_COMMIT) | (in_state == IN_FULL))) begin
        in_stale <= 1'b1;
      end

      if (release_in) begin
        in_header_done <= 1'b0;
        in_length <= 7'd0;
        end else if (in_accept & ~in_header_done) begin
        in_header_done <= ~hc_in_last;
        in_pid <= hc_in_data[7:4];
        in_endp <= hc_in_data[3:0];
        in_length <= 7'd0;
        in_word <= 32'd0;
      end else if (in_payload) begin
        if (in_store) begin
          in_length <= in_length + 7'd1;
          in_word <= in_word_merged;
        end
        if (hc_in_last) begin
          in_header_done <= 1'b0;
        end
      end

      if (in_word_done) begin
        in_word_address <= in_length[5:2];
        if (in_write_free) begin
          in_write_word <= in_word_merged;
          in_write_address <= in_length[5:2];
        end else begin
          in_word <= in_word_merged;
        end
      end else if (in_word_full & in_write_free) begin
        in_write_word <= in_word;
        in_write_address <= in_word_address;
      end
    end
  end

  // IN responses and handshakes

  reg response_from_buffer;
  reg awaiting_ack;
  reg [31:0] send_current;
  reg send_current_valid;
  reg [31:0] send_next;
  reg send_next_valid;
  reg [6:0] send_remaining;
  reg [4:0] send_fetched;
  reg send_fetch_pending;

  wire in_data_pid = (in_pid[1:0] == 2'b11);
  wire [4:0] in_words = in_length[6:2] + {4'd0, |in_length[1:0]};
  wire in_match = (in_state == IN_FULL) & (in_endp == dec_endp) & ~in_stale & ~((dec_endp == 4'd0) & setup_open);
  wire in_discard = (in_state == IN_FULL) & in_stale & ~release_in & (response_state == RESPONSE_IDLE);
  wire send_active = (response_state != RESPONSE_IDLE) & response_from_buffer & (in_length != 7'd0);
  wire send_slot_free = ~send_current_valid | ~send_next_valid;

  // One word is fetched at a time, and only while a slot is free for it.
  assign want_send = send_active & in_data_pid & ~send_fetch_pending & send_slot_free & (send_fetched != in_words) & ~(send_current_valid & send_next_valid);

  wire [1:0] send_lane = in_length[1:0] - send_remaining[1:0];
  assign enc_byte = send_current[{send_lane, 3'b000} +: 8];
  assign enc_byte_valid = (response_state == RESPONSE_SEND) & send_current_valid;
  assign enc_byte_last = (send_remaining == 7'd1);

  wire send_take = enc_byte_valid & enc_byte_ready;
  wire send_word_used = send_take & ((send_lane == 2'd3) | (send_remaining == 7'd1));

  // Data from buffer 1 goes out only when two words, or all of them, are in hand.
  wire send_ready_to_start = send_current_valid & (send_next_valid | (send_fetched == in_words)) & ~send_fetch_pending;

  wire ack_event = handshake_event & (dec_pid == PID_ACK) & awaiting_ack;

  // Answer to a data packet for buffer 0
  reg data_answer;
  reg [3:0] data_answer_pid;

  always @* begin
    data_answer = 1'b0;
    data_answer_pid = PID_NAK;
    if (setup_accept) begin
      data_answer = 1'b1;
      data_answer_pid = PID_ACK;
    end else if (data_end_event & receive_active & receive_good) begin
      data_answer = 1'b1;
      data_answer_pid = PID_ACK;
    end else if (data_end_event & receive_refused & dec_crc_ok) begin
      data_answer = 1'b1;
      data_answer_pid = PID_NAK;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_state <= RESPONSE_IDLE;
      response_from_buffer <= 1'b0;
      awaiting_ack <= 1'b0;
      enc_req <= 1'b0;
      enc_pid <= PID_NAK;
      enc_has_data <= 1'b0;
      send_current <= 32'd0;
      send_current_valid <= 1'b0;
      send_next <= 32'd0;
      send_next_valid <= 1'b0;
      send_remaining <= 7'd0;
      send_fetched <= 5'd0;
      send_fetch_pending <= 1'b0;
      release_in <= 1'b0;
    end else begin
      release_in <= 1'b0;

      if (token_event | data_start_event | handshake_event) begin
        awaiting_ack <= 1'b0;
      end
      if (ack_event | in_discard) begin
        release_in <= 1'b1;
      end

      case (response_state)
        RESPONSE_IDLE: begin
          response_from_buffer <= 1'b0;
          if (token_event & (dec_pid == PID_IN)) begin
            if (in_match & in_data_pid & (in_length != 7'd0)) begin
              response_state <= RESPONSE_FETCH;
              response_from_buffer <= 1'b1;
              send_remaining <= in_length;
              send_fetched <= 5'd0;
              send_current_valid <= 1'b0;
              send_next_valid <= 1'b0;
            end else if (in_match) begin
              response_state <= RESPONSE_SEND;
              response_from_buffer <= 1'b1;
              enc_req <= 1'b1;
              enc_pid <= in_pid;
              enc_has_data <= 1'b0;
            end else begin
              response_state <= RESPONSE_SEND;
              enc_req <= 1'b1;
              enc_pid <= PID_NAK;
              enc_has_data <= 1'b0;
            end
          end else if (token_event & (dec_pid == PID_PING)) begin
            response_state <= RESPONSE_SEND;
            enc_req <= 1'b1;
            enc_pid <= (out_state == OUT_FREE) ? PID_ACK : PID_NAK;
            enc_has_data <= 1'b0;
          end else if (data_answer) begin
            response_state <= RESPONSE_SEND;
            enc_req <= 1'b1;
            enc_pid <= data_answer_pid;
            enc_has_data <= 1'b0;
          end
        end
        RESPONSE_FETCH: begin
          if (send_ready_to_start) begin
            response_state <= RESPONSE_SEND;
            enc_req <= 1'b1;
            enc_pid <= in_pid;
            enc_has_data <= 1'b1;
          end
        end
        default: begin
          if (enc_done) begin
            response_state <= RESPONSE_IDLE;
            enc_req <= 1'b0;
            if (response_from_buffer & in_data_pid) begin
              awaiting_ack <= 1'b1;
            end else if (response_from_buffer) begin
              release_in <= 1'b1;
            end
          end
        end
      endcase

      // word slots
      if (send_take) begin
        send_remaining <= send_remaining - 7'd1;
      end
      if (granted[SOURCE_SEND]) begin
        send_fetched <= send_fetched + 5'd1;
        send_fetch_pending <= 1'b1;
      end else if (send_read_back) begin
        send_fetch_pending <= 1'b0;
      end
      if (send_word_used) begin
        if (send_read_back) begin
          if (send_next_valid) begin
            send_current <= send_next;
            send_next <= read_data;
          end else begin
            send_current <= read_data;
            send_next_valid <= 1'b0;
          end
        end else begin
          send_current <= send_next;
          send_current_valid <= send_next_valid;
          send_next_valid <= 1'b0;
        end
      end else if (send_read_back) begin
        if (send_current_valid) begin
          send_next <= read_data;
          send_next_valid <= 1'b1;
        end else begin
          send_current <= read_data;
          send_current_valid <= 1'b1;
        end
      end
    end
  end

  // Client port outputs

  reg port_write;
  reg [7:0] port_address;
  reg [31:0] port_wdata;

  always @* begin
    port_write = 1'b0;
    port_address = 8'd0;
    port_wdata = 32'd0;
    case (presented)
      SOURCE_SEND: begin
        port_address = {4'd1, send_fetched[3:0]};
      end
      SOURCE_RECEIVE: begin
        port_write = 1'b1;
        port_address = {4'd0, receive_write_address};
        port_wdata = receive_write_word;
      end
      SOURCE_IN: begin
        port_write = 1'b1;
        port_address = {4'd1, in_write_address};
        port_wdata = in_write_word;
      end
      default: begin
        port_address = {4'd0, forward_fetched[3:0]};
      end
    endcase
  end

  assign access_req = request_up;
  assign access_write = port_write;
  assign access_addr = port_address;
  assign access_wdata = port_wdata;

  // Status and gate enable

  assign link_status = {in_state == IN_FULL, out_state != OUT_FREE};

  assign link_busy = (out_state != OUT_FREE) | receive_active | receive_refused | receive_write_pending | receive_flush | (in_state == IN_COMMIT) | in_word_full | in_write_pending | release_in | (response_state != RESPONSE_IDLE) | enc_req | lock_valid | (|wants) | (owner_count != 2'd0) | hc_out_valid | ((in_state == IN_FREE) & ~hc_in_ready) | setup_receiving | pending_valid | shown_valid | in_stale;

endmodule
