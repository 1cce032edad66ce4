// High-speed packet decoder on the upstream receive stream
// We take the upstream EB read stream four line bits a cycle, find the end of SYNC wherever it falls, NRZI-decode,
// drop the stuffed bits and assemble bytes. The parser checks the PID, CRC5 and CRC16 and tags each packet with its
// target: TT n for a SPLIT to this hub's address and port n and for the token and packet after it, the hub link for a
// token to the hub's own address and the packet after it. A token that starts too long after its SPLIT is routed as if
// no SPLIT had come. Stages are the input register, destuffing, byte assembly and the parser, whose registers are the
// outputs.

module hs_decoder (
  input clk,
  input rst_n,
  input [3:0] rd_data,
  input rd_stream,
  input rd_sop,
  input rd_eop,
  input [6:0] hub_address,
  output reg dec_sof_valid,
  output reg [10:0] dec_sof_frame,
  output reg dec_token_valid,
  output reg [3:0] dec_pid,
  output reg [6:0] dec_addr,
  output reg [3:0] dec_endp,
  output reg dec_split_valid,
  output reg [6:0] dec_split_hub,
  output reg dec_split_sc,
  output reg [6:0] dec_split_port,
  output reg dec_split_s,
  output reg dec_split_e,
  output reg [1:0] dec_split_et,
  output reg dec_data_start,
  output reg dec_byte_valid,
  output reg [7:0] dec_byte,
  output reg dec_data_end,
  output reg dec_crc_ok,
  output reg dec_handshake_valid,
  output reg [3:0] dec_target,
  output codec_busy
);

  localparam [3:0] PID_OUT = 4'b0001;
  localparam [3:0] PID_IN = 4'b1001;
  localparam [3:0] PID_SOF = 4'b0101;
  localparam [3:0] PID_SETUP = 4'b1101;
  localparam [3:0] PID_PING = 4'b0100;
  localparam [3:0] PID_SPLIT = 4'b1000;

  // Remainder of the bit-reversed CRC16 register over data and its own CRC
  localparam [15:0] CRC16_RESIDUAL = 16'hB001;

  // Longest data packet: PID, 1024 bytes, CRC16
  localparam [10:0] LAST_DATA_INDEX = 11'd1026;

  integer i;
  integer j;
  integer k;
  integer m;

  // Input register

  // The EB entry arrives without a register of its own, so nothing sits in front of these flops.
  reg [3:0] line_bits;
  reg line_stream;
  reg line_sop;
  reg line_eop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_bits <= 4'b0000;
      line_stream <= 1'b0;
      line_sop <= 1'b0;
      line_eop <= 1'b0;
    end else begin
      line_bits <= rd_data;
      line_stream <= rd_stream;
      line_sop <= rd_sop;
      line_eop <= rd_eop;
    end
  end

  // NRZI decoding

  wire packet_start = line_stream & line_sop & ~line_eop;
  wire eop_tag = line_stream & line_eop;
  wire nibble_valid = line_stream & ~line_eop;

  reg hunting;
  reg receiving;
  reg [6:0] ones_run;
  reg last_line;

  // The first line bit of a packet has no predecessor, so it decodes as a SYNC zero.
  wire previous_line = packet_start ? ~line_bits[0] : last_line;
  wire [3:0] decoded = ~(line_bits ^ {line_bits[2:0], previous_line});

  // SYNC search and destuffing

  // ones_run is one-hot: bit k set after k decoded ones in a row. The last SYNC bit counts as the first one.
  reg hunt_step;
  reg receive_step;
  reg [6:0] ones_step;
  reg [3:0] keep_step;
  reg found_step;
  reg error_step;

  always @* begin
    hunt_step = packet_start | hunting;
    receive_step = receiving & ~packet_start;
    ones_step = ones_run;
    keep_step = 4'b0000;
    found_step = 1'b0;
    error_step = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      if (hunt_step & decoded[i]) begin
        hunt_step = 1'b0;
        receive_step = 1'b1;
        ones_step = 7'b0000010;
        found_step = 1'b1;
      end else if (receive_step & ones_step[6]) begin
        if (decoded[i]) begin
          receive_step = 1'b0;
          error_step = 1'b1;
        end
        ones_step = 7'b0000001;
      end else if (receive_step) begin
        keep_step[i] = 1'b1;
        if (decoded[i]) begin
          ones_step = {ones_step[5:0], 1'b0};
        end else begin
          ones_step = 7'b0000001;
        end
      end
    end
  end

  // A packet that loses its stream or meets the EOP tag before its bit stuff error is cut short.
  wire abort_now = (hunting | receiving) & (eop_tag | ~line_stream | packet_start);

  reg [3:0] stage_bits;
  reg [3:0] stage_keep;
  reg stage_begin;
  reg stage_eop;
  reg stage_abort;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting <= 1'b0;
      receiving <= 1'b0;
      ones_run <= 7'b0000001;
      last_line <= 1'b0;
      stage_bits <= 4'b0000;
      stage_keep <= 4'b0000;
      stage_begin <= 1'b0;
      stage_eop <= 1'b0;
      stage_abort <= 1'b0;
    end else begin
      if (nibble_valid) begin
        hunting <= hunt_step;
        receiving <= receive_step;
        ones_run <= ones_step;
        last_line <= line_bits[3];
      end else begin
        hunting <= 1'b0;
        receiving <= 1'b0;
      end
      stage_bits <= decoded;
      stage_keep <= nibble_valid ? keep_step : 4'b0000;
      stage_begin <= nibble_valid & found_step;
      stage_eop <= nibble_valid & error_step;
      stage_abort <= abort_now;
    end
  end

  // Byte assembly

  reg [6:0] partial_bits;
  reg [2:0] partial_count;
  reg assembling;

  reg [3:0] compact_bits;
  reg [2:0] compact_count;

  always @* begin
    compact_bits = 4'b0000;
    compact_count = 3'd0;
    for (j = 0; j < 4; j = j + 1) begin
      if (stage_keep[j]) begin
        compact_bits[compact_count[1:0]] = stage_bits[j];
        compact_count = compact_count + 3'd1;
      end
    end
  end

  wire [2:0] base_count = stage_begin ? 3'd0 : partial_count;
  wire [6:0] base_bits = stage_begin ? 7'd0 : partial_bits;
  wire [10:0] window = {4'b0000, base_bits} | ({7'b0000000, compact_bits} << base_count);
  wire [3:0] total_count = {1'b0, base_count} + {1'b0, compact_count};
  wire byte_complete = total_count[3];
  wire in_packet = assembling | stage_begin;

  // A proper EOP leaves exactly seven bits, its leading zero and six ones, after the last byte.
  wire end_aligned = (total_count == 4'd7);

  reg byte_valid;
  reg [7:0] byte_data;
  reg byte_begin;
  reg byte_end_good;
  reg byte_end_bad;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_bits <= 7'd0;
      partial_count <= 3'd0;
      assembling <= 1'b0;
      byte_valid <= 1'b0;
      byte_data <= 8'd0;
      byte_begin <= 1'b0;
      byte_end_good <= 1'b0;
      byte_end_bad <= 1'b0;
    end else begin
      if (byte_complete) begin
        partial_bits <= {4'b0000, window[10:8]};
        partial_count <= total_count[2:0];
        byte_data <= window[7:0];
      end else begin
        partial_bits <= window[6:0];
        partial_count <= total_count[2:0];
      end
      byte_valid <= byte_complete & in_packet;
      byte_begin <= stage_begin;
      byte_end_good <= stage_eop & in_packet & end_aligned;
      byte_end_bad <= (stage_eop & in_packet & ~end_aligned) | (stage_abort & assembling);
      if (stage_begin) begin
        assembling <= ~stage_eop;
      end else if (stage_eop | stage_abort) begin
        assembling <= 1'b0;
      end
    end
  end

  // Packet parser

  reg [10:0] byte_count;
  reg [3:0] packet_pid;
  reg pid_good;
  reg data_packet;
  reg overlength;
  reg [7:0] field_one;
  reg [7:0] field_two;
  reg [7:0] field_three;
  reg [7:0] held_newer;
  reg [7:0] held_older;
  reg [15:0] data_crc;

  wire [3:0] byte_pid = byte_data[3:0];
  wire byte_pid_good = (byte_data[3:0] == ~byte_data[7:4]);
  wire first_byte = byte_valid & (byte_count == 11'd0);
  wire later_byte = byte_valid & (byte_count != 11'd0);
  wire start_data = first_byte & byte_pid_good & (byte_pid[1:0] == 2'b11);
  wire emit_byte = later_byte & data_packet & (byte_count >= 11'd3) & (byte_count <= LAST_DATA_INDEX);

  // CRC16 one byte at a time, straight from the assembly register
  reg [15:0] crc_next;

  always @* begin
    crc_next = data_crc;
    for (k = 0; k < 8; k = k + 1) begin
      if (crc_next[0] ^ byte_data[k]) begin
        crc_next = {1'b0, crc_next[15:1]} ^ 16'hA001;
      end else begin
        crc_next = {1'b0, crc_next[15:1]};
      end
    end
  end

  // Field checks

  // The fields are steady for at least two cycles before the EOP is seen, so their checks are registered.
  wire [10:0] token_fields = {field_two[2:0], field_one};
  wire [18:0] split_fields = {field_three[2:0], field_two, field_one};
  reg [4:0] token_crc;
  reg [4:0] split_crc;

  always @* begin
    token_crc = 5'b11111;
    for (m = 0; m < 11; m = m + 1) begin
      if (token_crc[0] ^ token_fields[m]) begin
        token_crc = {1'b0, token_crc[4:1]} ^ 5'b10100;
      end else begin
        token_crc = {1'b0, token_crc[4:1]};
      end
    end
    split_crc = 5'b11111;
    for (m = 0; m < 19; m = m + 1) begin
      if (split_crc[0] ^ split_fields[m]) begin
        split_crc = {1'b0, split_crc[4:1]} ^ 5'b10100;
      end else begin
        split_crc = {1'b0, split_crc[4:1]};
      end
    end
  end

  reg token_crc_good;
  reg split_crc_good;
  reg address_match;
  reg [3:0] split_route;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_crc_good <= 1'b0;
      split_crc_good <= 1'b0;
      address_match <= 1'b0;
      split_route <= 4'b0000;
    end else begin
      token_crc_good <= (~token_crc == field_two[7:3]);
      split_crc_good <= (~split_crc == field_three[7:3]);
      address_match <= (field_one[6:0] == hub_address);
      if (field_one[6:0] != hub_address) begin
        split_route <= 4'b0000;
      end else if (field_two[6:0] == 7'd1) begin
        split_route <= 4'b0010;
      end else if (field_two[6:0] == 7'd2) begin
        split_route <= 4'b0100;
      end else if (field_two[6:0] == 7'd3) begin
        split_route <= 4'b1000;
      end else begin
        split_route <= 4'b0000;
      end
    end
  end

  // Packet end decisions

  wire packet_end = byte_end_good | byte_end_bad;
  wire is_token_pid = (packet_pid == PID_OUT) | (packet_pid == PID_IN) | (packet_pid == PID_SETUP) | (packet_pid == PID_PING);
  wire token_ok = byte_end_good & pid_good & is_token_pid & (byte_count == 11'd3) & token_crc_good;
  wire sof_ok = byte_end_good & pid_good & (packet_pid == PID_SOF) & (byte_count == 11'd3) & token_crc_good;
  wire split_ok = byte_end_good & pid_good & (packet_pid == PID_SPLIT) & (byte_count == 11'd4) & split_crc_good;
  wire handshake_ok = byte_end_good & pid_good & (packet_pid[1:0] == 2'b10) & (byte_count == 11'd1);
  wire data_good = byte_end_good & (byte_count >= 11'd3) & ~overlength & (data_crc == CRC16_RESIDUAL);

  // Routing context: a SPLIT routes the next token, a token routes the next data or handshake packet.
  reg split_context;
  reg [3:0] split_target;
  reg token_context;
  reg [3:0] token_target;

  // SPLIT window
  // 55 cycles (220 bit times) is longer than the host's 192 bit times from a SPLIT to its token and shorter than the
  // 240 bit times after which the host can start its next transaction when a periodic start-split's token is lost.
  localparam [7:0] SPLIT_WINDOW_CYCLES = 8'd55;

  reg [7:0] split_age;
  reg split_followed;

  wire window_open = split_context & ~split_followed & ~packet_start;
  wire split_expired = window_open & (split_age == SPLIT_WINDOW_CYCLES - 8'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_age <= 8'd0;
      split_followed <= 1'b0;
    end else if (split_ok) begin
      split_age <= 8'd0;
      split_followed <= 1'b0;
    end else begin
      if (packet_start) begin
        split_followed <= 1'b1;
      end
      if (window_open) begin
        split_age <= split_age + 8'd1;
      end
    end
  end

  wire [3:0] token_route = split_context ? split_target : {3'b000, address_match};
  wire [3:0] follow_route = token_context ? token_target : 4'b0000;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 11'd0;
      packet_pid <= 4'd0;
      pid_good <= 1'b0;
      data_packet <= 1'b0;
      overlength <= 1'b0;
      field_one <= 8'd0;
      field_two <= 8'd0;
      field_three <= 8'd0;
      held_newer <= 8'd0;
      held_older <= 8'd0;
      data_crc <= 16'hFFFF;
      split_context <= 1'b0;
      split_target <= 4'b0000;
      token_context <= 1'b0;
      token_target <= 4'b0000;
    end else begin
      // byte bookkeeping
      if (byte_begin) begin
        byte_count <= 11'd0;
        pid_good <= 1'b0;
        overlength <= 1'b0;
        data_crc <= 16'hFFFF;
      end else if (byte_valid & (byte_count != 11'h7FF)) begin
        byte_count <= byte_count + 11'd1;
      end
      if (first_byte) begin
        packet_pid <= byte_pid;
        pid_good <= byte_pid_good;
      end
      if (later_byte & (byte_count == 11'd1)) begin
        field_one <= byte_data;
      end
      if (later_byte & (byte_count == 11'd2)) begin
        field_two <= byte_data;
      end
      if (later_byte & (byte_count == 11'd3)) begin
        field_three <= byte_data;
      end
      if (later_byte & data_packet) begin
        data_crc <= crc_next;
        held_newer <= byte_data;
        held_older <= held_newer;
      end
      if (later_byte & (byte_count > LAST_DATA_INDEX)) begin
        overlength <= 1'b1;
      end

      // data packet span
      if (start_data) begin
        data_packet <= 1'b1;
      end else if (packet_end | byte_begin) begin
        data_packet <= 1'b0;
      end

      // routing context
      if (split_ok) begin
        split_context <= 1'b1;
        split_target <= split_route;
        token_context <= 1'b0;
      end else if (token_ok) begin
        split_context <= 1'b0;
        token_context <= 1'b1;
        token_target <= token_route;
      end else if (packet_end) begin
        split_context <= 1'b0;
        token_context <= 1'b0;
      end else if (split_expired) begin
        split_context <= 1'b0;
      end
    end
  end

  // Output registers

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_sof_valid <= 1'b0;
      dec_sof_frame <= 11'd0;
      dec_token_valid <= 1'b0;
      dec_pid <= 4'd0;
      dec_addr <= 7'd0;
      dec_endp <= 4'd0;
      dec_split_valid <= 1'b0;
      dec_split_hub <= 7'd0;
      dec_split_sc <= 1'b0;
      dec_split_port <= 7'd0;
      dec_split_s <= 1'b0;
      dec_split_e <= 1'b0;
      dec_split_et <= 2'd0;
      dec_data_start <= 1'b0;
      dec_byte_valid <= 1'b0;
      dec_byte <= 8'd0;
      dec_data_end <= 1'b0;
      dec_crc_ok <= 1'b0;
      dec_handshake_valid <= 1'b0;
      dec_target <= 4'b0000;
    end else begin
      dec_sof_valid <= sof_ok;
      dec_token_valid <= token_ok;
      dec_split_valid <= split_ok;
      dec_handshake_valid <= handshake_ok;
      dec_data_start <= start_data;
      dec_byte_valid <= emit_byte;
      dec_data_end <= data_packet & packet_end;
      dec_crc_ok <= data_packet & data_good;
      if (sof_ok) begin
        dec_sof_frame <= {field_two[2:0], field_one};
      end
      if (token_ok) begin
        dec_addr <= field_one[6:0];
        dec_endp <= {field_two[2:0], field_one[7]};
      end
      if (token_ok | handshake_ok) begin
        dec_pid <= packet_pid;
      end else if (start_data) begin
        dec_pid <= byte_pid;
      end
      if (split_ok) begin
        dec_split_hub <= field_one[6:0];
        dec_split_sc <= field_one[7];
        dec_split_port <= field_two[6:0];
        dec_split_s <= field_two[7];
        dec_split_e <= field_three[0];
        dec_split_et <= field_three[2:1];
      end
      if (emit_byte) begin
        dec_byte <= held_older;
      end

      // target is held from the first pulse of a packet through its last one
      if (token_ok) begin
        dec_target <= token_route;
      end else if (split_ok) begin
        dec_target <= split_route;
      end else if (handshake_ok | start_data) begin
        dec_target <= follow_route;
      end else if (!data_packet) begin
        dec_target <= 4'b0000;
      end
    end
  end

  // Gate enable term

  wire stage_active = (|stage_keep) | stage_begin | stage_eop | stage_abort;
  wire byte_active = byte_valid | byte_begin | byte_end_good | byte_end_bad;
  wire pulse_active = dec_sof_valid | dec_token_valid | dec_split_valid | dec_data_start | dec_byte_valid | dec_data_end | dec_handshake_valid;

  assign codec_busy = line_stream | hunting | receiving | stage_active | assembling | byte_active | data_packet | pulse_active | (|dec_target) | window_open;

endmodule
