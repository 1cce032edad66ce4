// Full-speed and low-speed packet codec of one transaction translator.
// The transmit side serializes SYNC, PID, token field or payload and CRC one bit a cycle, stuffs and
// NRZI-encodes them into a line byte, and hands that byte to the PHY every 8 bit times. The receive
// side samples the port's line state with a DPLL that restarts on every J/K edge, then decodes NRZI,
// removes stuffing and checks PID and CRC16. The codec is half duplex, so both directions share the
// shift register, the CRC, the NRZI level and the bit time counter.
module fs_codec (
  input         clk,
  input         rst_n,
  input         low_speed,

  input         tx_start,
  input  [3:0]  tx_pid,
  input  [1:0]  tx_kind,
  input  [10:0] tx_field,
  input         tx_expect_response,
  input         tx_byte_valid,
  input  [7:0]  tx_byte,
  input         tx_payload_end,
  output        tx_byte_take,
  output        tx_done,
  input         keep_alive,
  input         cancel,

  input  [1:0]  linestate,
  output        rx_byte_valid,
  output [7:0]  rx_byte,
  output        rx_end,
  output        rx_ok,
  output [3:0]  rx_pid,
  output        rx_timeout,

  output [7:0]  fs_data,
  output        fs_valid,
  output        fs_last,
  output [2:0]  fs_bits,
  output [1:0]  line_drive,
  output        line_driven,
  output        busy
);

  localparam KIND_HANDSHAKE = 2'd0;
  localparam KIND_TOKEN     = 2'd1;
  localparam KIND_DATA      = 2'd2;

  localparam PHASE_IDLE    = 3'd0;
  localparam PHASE_SEND    = 3'd1;
  localparam PHASE_TAIL    = 3'd2;
  localparam PHASE_LISTEN  = 3'd3;
  localparam PHASE_RECEIVE = 3'd4;
  localparam PHASE_KEEP    = 3'd5;

  localparam NEXT_PID        = 3'd0;
  localparam NEXT_FIELD_LOW  = 3'd1;
  localparam NEXT_FIELD_HIGH = 3'd2;
  localparam NEXT_PAYLOAD    = 3'd3;
  localparam NEXT_CRC_LOW    = 3'd4;
  localparam NEXT_CRC_HIGH   = 3'd5;
  localparam NEXT_END        = 3'd6;
  localparam NEXT_DONE       = 3'd7;

  localparam RX_SYNC  = 2'd0;
  localparam RX_DATA  = 2'd1;
  localparam RX_DRAIN = 2'd2;

  integer i;

  reg  [2:0]  phase;
  reg  [1:0]  kind;
  reg         expect_response;
  reg  [4:0]  slot_bits;
  reg  [6:0]  bit_phase;
  reg  [7:0]  shift_byte;
  reg  [2:0]  bit_index;
  reg  [2:0]  ones_run;
  reg         level;
  reg  [15:0] crc;

  wire        receiving;
  wire        bit_tick;
  wire        slot_zero;
  wire [6:0]  bit_period_last;

  assign receiving = (phase == PHASE_RECEIVE);
  assign bit_tick = (bit_phase == 7'd0);
  assign slot_zero = (slot_bits == 5'd0);
  assign bit_period_last = low_speed ? 7'd79 : 7'd9;

  // Line state edges
  // Edges are taken between J and K only, so the short SE0 seen while D+ and D- cross is ignored.
  wire        line_j;
  wire        line_k;
  wire        line_se0;
  reg         last_jk;
  reg         se0_previous;
  wire        line_edge;
  wire        resync;
  wire        sample;

  assign line_j = (linestate == 2'b01);
  assign line_k = (linestate == 2'b10);
  assign line_se0 = (linestate == 2'b00);
  assign line_edge = (line_j || line_k) && (line_j != last_jk);
  assign resync = line_edge && (phase == PHASE_LISTEN || receiving);
  assign sample = bit_tick && !resync && receiving;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_jk <= 1'b1;
      se0_previous <= 1'b0;
    end else begin
      se0_previous <= line_se0;
      if (line_j || line_k) begin
        last_jk <= line_j;
      end
    end
  end

  // CRC5 of the token field
  reg [4:0] token_crc;
  reg       token_feedback;

  always @(*) begin
    token_crc = 5'h1f;
    for (i = 0; i < 11; i = i + 1) begin
      token_feedback = token_crc[0] ^ tx_field[i];
      token_crc = {1'b0, token_crc[4:1]} ^ (token_feedback ? 5'h14 : 5'h00);
    end
    token_crc = ~token_crc;
  end

  // Transmit bit source
  // A byte is loaded whenever the shift register is empty, and one bit a cycle goes to the line
  // byte while it has room. The packet is marked done on the cycle its final line bit is made, so
  // the line byte that holds that bit leaves already tagged as the last one.
  reg  [2:0]  next_byte;
  reg         source_loaded;
  reg         source_payload;
  reg  [7:0]  line_byte;
  reg  [3:0]  line_count;
  reg         strobe_q;

  wire        sending;
  wire        line_room;
  wire        stuff_now;
  wire        emit_source;
  wire        emit_bit;
  wire        emit_value;
  wire        line_value;
  wire [2:0]  ones_after;
  wire        final_source_bit;
  wire        final_stuff_bit;
  wire        byte_emptied;
  wire        load_source;
  wire        take_payload;
  wire        packet_done;
  wire        line_ready;
  wire        strobe;

  assign sending = (phase == PHASE_SEND) && (next_byte != NEXT_DONE);
  assign line_room = (line_count != 4'd8);
  assign stuff_now = sending && line_room && (ones_run == 3'd6);
  assign emit_source = sending && line_room && (ones_run != 3'd6) && source_loaded;
  assign emit_bit = stuff_now || emit_source;
  assign emit_value = emit_source && shift_byte[0];
  assign line_value = emit_value ? level : ~level;
  assign ones_after = emit_value ? ones_run + 3'd1 : 3'd0;
  assign byte_emptied = emit_source && (bit_index == 3'd7);
  assign final_source_bit = byte_emptied && (next_byte == NEXT_END) && (ones_after != 3'd6);
  assign final_stuff_bit = stuff_now && !source_loaded && (next_byte == NEXT_END);
  assign load_source = (phase == PHASE_SEND) && (!source_loaded || byte_emptied)
                     && (next_byte != NEXT_END) && (next_byte != NEXT_DONE)
                     && ((next_byte != NEXT_PAYLOAD) || tx_byte_valid || tx_payload_end);
  assign take_payload = load_source && (next_byte == NEXT_PAYLOAD) && tx_byte_valid;
  assign packet_done = (next_byte == NEXT_DONE);
  assign line_ready = (line_count == 4'd8) || (packet_done && line_count != 4'd0);
  assign strobe = (phase == PHASE_SEND) && line_ready && slot_zero && bit_tick;

  // Receive decoding
  reg  [1:0]  rx_state;
  reg         rx_first_byte;
  reg  [1:0]  rx_data_count;
  reg         rx_byte_valid_q;
  reg         rx_end_q;
  reg         rx_ok_q;
  reg  [3:0]  rx_pid_q;
  reg         rx_pid_ok;
  reg         rx_timeout_q;
  reg         tx_done_q;

  wire        start_of_packet;
  wire        rx_bit;
  wire        end_of_packet;
  wire        rx_stuffed;
  wire        rx_take;
  wire        rx_byte_done;
  wire        rx_is_data;
  wire        rx_crc_good;
  wire        rx_packet_ok;
  wire [7:0]  shift_next;

  assign start_of_packet = (phase == PHASE_LISTEN) && line_edge && line_k;
  assign rx_bit = (line_j == level);
  assign end_of_packet = sample && line_se0 && se0_previous;
  assign rx_stuffed = (ones_run == 3'd6);
  assign rx_take = sample && !line_se0 && (rx_state == RX_DATA) && !rx_stuffed;
  assign rx_byte_done = rx_take && (bit_index == 3'd7);
  assign rx_is_data = (rx_pid_q[1:0] == 2'b11);
  assign rx_crc_good = (crc == 16'hb001) && (rx_data_count == 2'd2);
  assign rx_packet_ok = rx_pid_ok && (rx_state == RX_DATA) && (bit_index == 3'd0) && !rx_first_byte
                      && (!rx_is_data || rx_crc_good);
  assign shift_next = {receiving & rx_bit, shift_byte[7:1]};

  // Shared bit path
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_byte <= NEXT_DONE;
      shift_byte <= 8'd0;
      bit_index <= 3'd0;
      source_loaded <= 1'b0;
      source_payload <= 1'b0;
      ones_run <= 3'd0;
      level <= 1'b1;
      line_byte <= 8'd0;
      line_count <= 4'd0;
      strobe_q <= 1'b0;
      rx_state <= RX_SYNC;
      rx_first_byte <= 1'b1;
      rx_data_count <= 2'd0;
      rx_byte_valid_q <= 1'b0;
      rx_end_q <= 1'b0;
      rx_ok_q <= 1'b0;
      rx_pid_q <= 4'd0;
      rx_pid_ok <= 1'b0;
    end else begin
      strobe_q <= strobe;
      rx_byte_valid_q <= 1'b0;
      rx_end_q <= 1'b0;

      if (cancel) begin
        next_byte <= NEXT_DONE;
        source_loaded <= 1'b0;
        line_count <= 4'd0;
      end else if (tx_start) begin
        shift_byte <= 8'h80;
        bit_index <= 3'd0;
        source_loaded <= 1'b1;
        source_payload <= 1'b0;
        next_byte <= NEXT_PID;
        ones_run <= 3'd0;
        level <= 1'b1;
        line_count <= 4'd0;
      end else if (start_of_packet) begin
        rx_state <= RX_SYNC;
        level <= 1'b1;
        ones_run <= 3'd0;
        bit_index <= 3'd0;
        rx_first_byte <= 1'b1;
        rx_data_count <= 2'd0;
        rx_pid_ok <= 1'b0;
      end else if (end_of_packet) begin
        rx_end_q <= 1'b1;
        rx_ok_q <= rx_packet_ok;
      end else if (sample && !line_se0) begin
        level <= line_j;
        case (rx_state)
          RX_SYNC: begin
            if (rx_bit) begin
              rx_state <= RX_DATA;
              ones_run <= 3'd1;
            end
          end
          RX_DATA: begin
            if (rx_stuffed) begin
              ones_run <= 3'd0;
              if (rx_bit) begin
                rx_state <= RX_DRAIN;
              end
            end else begin
              ones_run <= rx_bit ? ones_run + 3'd1 : 3'd0;
              shift_byte <= shift_next;
              bit_index <= bit_index + 3'd1;
              if (rx_byte_done) begin
                rx_first_byte <= 1'b0;
                if (rx_first_byte) begin
                  rx_pid_q <= shift_next[3:0];
                  rx_pid_ok <= (shift_next[7:4] == ~shift_next[3:0]);
                end else begin
                  rx_byte_valid_q <= 1'b1;
                  if (rx_data_count != 2'd2) begin
                    rx_data_count <= rx_data_count + 2'd1;
                  end
                end
              end
            end
          end
          default: begin
            // a broken packet ends at its EOP or after eight bit times without a transition
            if (rx_bit) begin
              ones_run <= ones_run + 3'd1;
              if (ones_run == 3'd7) begin
                rx_end_q <= 1'b1;
                rx_ok_q <= 1'b0;
              end
            end else begin
              ones_run <= 3'd0;
            end
          end
        endcase
      end else begin
        // transmit: bit out
        if (emit_bit) begin
          line_byte[line_count[2:0]] <= line_value;
          level <= line_value;
          line_count <= line_count + 4'd1;
          ones_run <= ones_after;
        end
        if (emit_source) begin
          shift_byte <= shift_next;
          bit_index <= bit_index + 3'd1;
          if (bit_index == 3'd7) begin
            source_loaded <= 1'b0;
          end
        end
        if (final_source_bit || final_stuff_bit) begin
          next_byte <= NEXT_DONE;
        end

        // transmit: next byte in
        if (load_source) begin
          source_loaded <= 1'b1;
          source_payload <= 1'b0;
          case (next_byte)
            NEXT_PID: begin
              shift_byte <= {~tx_pid, tx_pid};
              if (kind == KIND_TOKEN) begin
                next_byte <= NEXT_FIELD_LOW;
              end else if (kind == KIND_DATA) begin
                next_byte <= NEXT_PAYLOAD;
              end else begin
                next_byte <= NEXT_END;
              end
            end
            NEXT_FIELD_LOW: begin
              shift_byte <= tx_field[7:0];
              next_byte <= NEXT_FIELD_HIGH;
            end
            NEXT_FIELD_HIGH: begin
              shift_byte <= {token_crc, tx_field[10:8]};
              next_byte <= NEXT_END;
            end
            NEXT_PAYLOAD: begin
              if (tx_byte_valid) begin
                shift_byte <= tx_byte;
                source_payload <= 1'b1;
              end else begin
                source_loaded <= 1'b0;
                next_byte <= NEXT_CRC_LOW;
              end
            end
            NEXT_CRC_LOW: begin
              shift_byte <= ~crc[7:0];
              next_byte <= NEXT_CRC_HIGH;
            end
            default: begin
              shift_byte <= ~crc[15:8];
              next_byte <= NEXT_END;
            end
          endcase
        end

        // the last line byte keeps its count for fs_bits
        if (strobe && !packet_done) begin
          line_count <= 4'd0;
        end
      end
    end
  end

  // The line byte is rewritten only after the cycle of fs_valid, which is when the PHY side takes it.
  assign fs_data = line_byte;
  assign fs_valid = strobe_q;
  assign fs_last = packet_done;
  assign fs_bits = line_count[2:0];
  assign tx_byte_take = take_payload;

  assign rx_byte_valid = rx_byte_valid_q;
  assign rx_byte = shift_byte;
  assign rx_end = rx_end_q;
  assign rx_ok = rx_ok_q;
  assign rx_pid = rx_pid_q;
  assign rx_timeout = rx_timeout_q;

  // CRC16, shared by transmit and receive
  wire crc_step;
  wire crc_bit;
  wire crc_feedback;

  assign crc_step = (emit_source && source_payload) || (rx_take && !rx_first_byte);
  assign crc_bit = receiving ? rx_bit : shift_byte[0];
  assign crc_feedback = crc[0] ^ crc_bit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hffff;
    end else if (tx_start || start_of_packet) begin
      crc <= 16'hffff;
    end else if (crc_step) begin
      crc <= {1'b0, crc[15:1]} ^ (crc_feedback ? 16'ha001 : 16'h0000);
    end
  end

  // Operation sequence and bit time counter
  // The bit time counter also serves as the receive DPLL: an edge while listening or receiving
  // reloads it at half a bit, so its zero falls mid-bit. Tail counts are in bit times from the strobe
  // of the last byte: its valid bits and three bits of EOP, then one bit before the receiver is
  // armed or two before another packet may start. The turnaround time-out comes 16 bit times after
  // the receiver is armed, 17 after the end of EOP.
  wire [3:0] last_bits;

  assign last_bits = (line_count[2:0] == 3'd0) ? 4'd8 : {1'b0, line_count[2:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      kind <= KIND_HANDSHAKE;
      expect_response <= 1'b0;
      slot_bits <= 5'd0;
      bit_phase <= 7'd0;
      tx_done_q <= 1'b0;
      rx_timeout_q <= 1'b0;
    end else begin
      tx_done_q <= 1'b0;
      rx_timeout_q <= 1'b0;

      if (resync) begin
        bit_phase <= low_speed ? 7'd39 : 7'd4;
      end else if ((phase == PHASE_IDLE && keep_alive && slot_zero) || bit_tick) begin
        bit_phase <= bit_period_last;
      end else begin
        bit_phase <= bit_phase - 7'd1;
      end

      if (bit_tick && !slot_zero) begin
        slot_bits <= slot_bits - 5'd1;
      end

      if (cancel) begin
        phase <= PHASE_IDLE;
        slot_bits <= 5'd0;
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (tx_start) begin
              phase <= PHASE_SEND;
              kind <= tx_kind;
              expect_response <= tx_expect_response;
            end else if (keep_alive) begin
              phase <= PHASE_KEEP;
              if (slot_zero) begin
                slot_bits <= 5'd2;
              end else begin
                slot_bits <= slot_bits + (bit_tick ? 5'd2 : 5'd3);
              end
            end
          end
          PHASE_SEND: begin
            if (strobe) begin
              if (packet_done) begin
                phase <= PHASE_TAIL;
                slot_bits <= {1'b0, last_bits} + (expect_response ? 5'd3 : 5'd4);
              end else begin
                slot_bits <= 5'd7;
              end
            end
          end
          PHASE_TAIL: begin
            if (bit_tick && slot_zero) begin
              if (expect_response) begin
                phase <= PHASE_LISTEN;
                slot_bits <= 5'd15;
              end else begin
                phase <= PHASE_IDLE;
                tx_done_q <= 1'b1;
              end
            end
          end
          PHASE_LISTEN: begin
            if (start_of_packet) begin
              phase <= PHASE_RECEIVE;
            end else if (bit_tick && slot_zero) begin
              phase <= PHASE_IDLE;
              rx_timeout_q <= 1'b1;
            end
          end
          PHASE_RECEIVE: begin
            if (rx_end_q) begin
              phase <= PHASE_IDLE;
              slot_bits <= 5'd5;
            end
          end
          default: begin
            if (bit_tick && slot_zero) begin
              phase <= PHASE_IDLE;
              tx_done_q <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  assign tx_done = tx_done_q;
  // The keep-alive first waits out what is left of the gap after a received EOP, so its SE0 starts
  // where a packet's first byte would, and it drives SE0 only in its last two bit times before the J.
  assign line_drive = (phase != PHASE_KEEP || slot_bits > 5'd2) ? 2'b00 : (slot_zero ? 2'b01 : 2'b11);

  // Our packet is on the line from its first byte to the end of its EOP
  assign line_driven = (phase == PHASE_SEND) || (phase == PHASE_TAIL) || (line_drive != 2'b00);
  assign busy = (phase != PHASE_IDLE) || !slot_zero || strobe_q || tx_done_q || rx_timeout_q || rx_end_q;

endmodule
