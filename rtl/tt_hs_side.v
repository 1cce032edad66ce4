// High-speed side of one translator: start-splits and complete-splits from the host.
// A SPLIT token and the token after it are latched, the token is looked up in the periodic or the
// non-periodic table, and the next cycle acts on the registered result. Start-split data goes word
// by word into the descriptor's slot of the SS buffer or into a bulk buffer, and is committed when
// the data packet ends with a good CRC. Complete-split answers are a handshake or data read back from
// the CS buffer or a bulk buffer, two words ahead of the encoder.
module tt_hs_side #(
  parameter TT_NUMBER = 1,
  parameter INDEX_BITS = 5,
  parameter SLOT_WORDS = 16
) (
  input                   clk,
  input                   rst_n,
  input                   accept,
  input                   microframe_start,
  output                  idle,

  input                   dec_selected,
  input                   dec_split_valid,
  input                   dec_split_sc,
  input  [1:0]            dec_split_et,
  input                   dec_token_valid,
  input  [3:0]            dec_pid,
  input  [6:0]            dec_addr,
  input  [3:0]            dec_endp,
  input                   dec_data_start,
  input                   dec_byte_valid,
  input  [7:0]            dec_byte,
  input                   dec_data_end,
  input                   dec_crc_ok,

  output                  enc_req,
  output [3:0]            enc_pid,
  output                  enc_has_data,
  output [7:0]            enc_byte,
  output                  enc_byte_valid,
  output                  enc_byte_last,
  input                   enc_byte_ready,
  input                   enc_done,

  output [6:0]            key_addr,
  output [3:0]            key_endp,
  output                  key_in,
  output [1:0]            key_token,
  output                  key_complete,

  output                  periodic_lookup,
  input                   periodic_match_valid,
  input  [INDEX_BITS-1:0] periodic_match_index,
  input                   periodic_free_valid,
  input  [INDEX_BITS-1:0] periodic_free_index,
  input  [2:0]            periodic_match_state,
  input                   periodic_match_expired,
  input  [2:0]            periodic_match_result,
  input  [6:0]            periodic_match_length,
  output                  periodic_allocate,
  output                  periodic_allocate_iso,
  output                  periodic_expire_match,
  output                  periodic_release_match,
  output                  periodic_receive_end,
  output                  periodic_receive_ok,
  output [INDEX_BITS-1:0] periodic_receive_index,
  output [6:0]            periodic_receive_length,
  output                  periodic_receive_toggle,

  output                  bulk_lookup,
  input                   bulk_match_valid,
  input  [3:0]            bulk_match_index,
  input                   bulk_reclaim_valid,
  input  [3:0]            bulk_reclaim_index,
  input  [2:0]            bulk_match_state,
  input  [2:0]            bulk_match_result,
  input  [6:0]            bulk_match_length,
  output                  bulk_load,
  output [3:0]            bulk_load_index,
  output                  bulk_load_toggle,
  output [6:0]            bulk_load_length,
  output                  bulk_retire_match,

  output                  alloc_req,
  input                   alloc_done,
  input                   alloc_ok,
  input  [3:0]            alloc_id,
  output                  free_req,
  output [3:0]            free_id,

  output                  ss_req,
  output [8:0]            ss_addr,
  output [31:0]           ss_wdata,
  input                   ss_grant,

  output                  cs_req,
  output [8:0]            cs_addr,
  input                   cs_grant,
  input                   cs_read_valid,
  input  [31:0]           cs_read_data,

  output                  buffer_req,
  output                  buffer_write,
  output [7:0]            buffer_addr,
  output [31:0]           buffer_wdata,
  input                   buffer_grant,
  input                   buffer_read_valid,
  input  [31:0]           buffer_read_data
);

  localparam SLOT_BYTES = SLOT_WORDS * 4;
  localparam BUFFER_BYTES = 64;

  localparam H_IDLE    = 4'd0;
  localparam H_SPLIT   = 4'd1;
  localparam H_LOOKUP  = 4'd2;
  localparam H_ACTION  = 4'd3;
  localparam H_ALLOC   = 4'd4;
  localparam H_DATA    = 4'd5;
  localparam H_DRAIN   = 4'd6;
  localparam H_COMMIT  = 4'd7;
  localparam H_FETCH   = 4'd8;
  localparam H_RESPOND = 4'd9;

  localparam READ_NONE    = 2'd0;
  localparam READ_REQUEST = 2'd1;
  localparam READ_WAIT    = 2'd2;

  localparam TOKEN_OUT   = 2'd0;
  localparam TOKEN_IN    = 2'd1;
  localparam TOKEN_SETUP = 2'd2;

  localparam PID_ACK   = 4'b0010;
  localparam PID_NAK   = 4'b1010;
  localparam PID_NYET  = 4'b0110;
  localparam PID_ERR   = 4'b1100;

  localparam PERIODIC_FREE = 3'd0;
  localparam PERIODIC_DONE = 3'd4;
  localparam BULK_PENDING  = 3'd1;
  localparam BULK_RUNNING  = 3'd2;
  localparam BULK_OLD      = 3'd4;

  // Result codes to PIDs: ACK, NAK, STALL, ERR, DATA0, DATA1
  function [3:0] result_pid;
    input [2:0] code;
    begin
      case (code)
        3'd0: result_pid = 4'b0010;
        3'd1: result_pid = 4'b1010;
        3'd2: result_pid = 4'b1110;
        3'd3: result_pid = 4'b1100;
        3'd4: result_pid = 4'b0011;
        default: result_pid = 4'b1011;
      endcase
    end
  endfunction

  reg  [3:0]            phase;
  reg                   seen_sc;
  reg  [1:0]            seen_et;
  reg                   split_waiting;
  reg                   split_sc;
  reg  [1:0]            split_et;
  reg  [1:0]            token;
  reg  [6:0]            token_addr;
  reg  [3:0]            token_endp;

  wire                  periodic;
  wire                  iso;
  wire                  split_seen;
  wire                  token_seen;
  wire                  token_usable;
  wire [1:0]            token_code;

  assign periodic = split_et[0];
  assign iso = (split_et == 2'b01);
  assign split_seen = dec_selected && dec_split_valid && accept;
  assign token_seen = dec_selected && dec_token_valid;
  assign token_code = (dec_pid == 4'b1001) ? TOKEN_IN : ((dec_pid == 4'b1101) ? TOKEN_SETUP : TOKEN_OUT);
  assign token_usable = (dec_pid == 4'b1001) || (dec_pid == 4'b1101) || (dec_pid == 4'b0001);

  // Split time-out
  // A SPLIT whose token the decoder no longer routes here is dropped after SPLIT_WAIT_CYCLES. That is longer than
  // the decoder's window of 55 cycles plus the longest token, so a bound token always finds its SPLIT.
  localparam [7:0] SPLIT_WAIT_CYCLES = 8'd160;

  reg  [7:0]            split_wait_count;
  wire                  split_expired;

  assign split_expired = split_waiting && !split_seen && (split_wait_count == SPLIT_WAIT_CYCLES - 8'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_wait_count <= 8'd0;
    end else if (split_seen || !split_waiting) begin
      split_wait_count <= 8'd0;
    end else begin
      split_wait_count <= split_wait_count + 8'd1;
    end
  end

  assign key_addr = token_addr;
  assign key_endp = token_endp;
  assign key_in = (token == TOKEN_IN);
  assign key_token = token;
  assign key_complete = split_sc;

  // Start-split target
  reg                   target_valid;
  reg                   target_fresh;
  reg                   target_repeat;
  reg  [INDEX_BITS-1:0] target_periodic;
  reg  [3:0]            target_bulk;

  // Response
  reg  [3:0]            response_pid;
  reg                   response_data;
  reg                   response_periodic;
  reg                   release_after;

  // Data path: bytes in for start-splits, words out for complete-splits
  reg  [31:0]           word_current;
  reg  [31:0]           word_next;
  reg                   current_valid;
  reg                   next_valid;
  reg  [1:0]            read_state;
  reg  [7:0]            byte_count;
  reg  [6:0]            data_length;
  reg  [3:0]            word_index;
  reg  [4:0]            fetch_index;
  reg                   write_pending;
  reg                   data_toggle;
  reg                   data_ok;
  reg                   data_seen;
  reg                   write_overrun;

  wire                  bulk_id_reserved;
  wire [3:0]            target_bulk_id;
  wire [3:0]            alloc_index;
  wire [8:0]            target_slot;
  wire [8:0]            match_slot;

  assign alloc_index = alloc_id[3] ? {1'b0, alloc_id[2:0]} + 4'd2 : {3'd0, alloc_id[0]};
  assign bulk_id_reserved = (target_bulk < 4'd2);
  assign target_bulk_id = bulk_id_reserved ? {1'b0, TT_NUMBER[1:0], target_bulk[0]} : {1'b1, target_bulk[2:0] - 3'd2};
  assign target_slot = target_periodic * SLOT_WORDS;
  assign match_slot = periodic_match_index * SLOT_WORDS;

  // Decisions of the action stage
  wire periodic_found;
  wire periodic_busy;
  wire bulk_busy;

  assign periodic_found = periodic_match_valid && (periodic_match_state != PERIODIC_FREE) && !periodic_match_expired;
  assign periodic_busy = (periodic_match_state != PERIODIC_DONE);
  assign bulk_busy = (bulk_match_state == BULK_PENDING) || (bulk_match_state == BULK_RUNNING);

  reg  alloc_req_q;
  reg  free_req_q;
  reg  periodic_allocate_q;
  reg  periodic_expire_q;
  reg  periodic_release_q;
  reg  periodic_receive_end_q;
  reg  periodic_receive_ok_q;
  reg  bulk_load_q;
  reg  bulk_retire_q;

  wire       streaming;
  wire [7:0] byte_limit;
  wire       word_complete;
  wire       byte_taken;
  wire       word_used;
  wire       last_byte;
  wire       fetch_done;
  wire [1:0] words_held;
  wire       fetch_start;
  wire       read_granted;
  wire       read_arrived;
  wire       write_granted;
  wire       stream_ready;
  wire [31:0] word_in;

  assign streaming = (phase == H_FETCH) || (phase == H_RESPOND);
  assign byte_taken = enc_byte_ready && current_valid && response_data && (phase == H_RESPOND);
  assign word_used = byte_taken && (byte_count[1:0] == 2'd3);
  assign last_byte = ({1'b0, byte_count[6:0]} == {1'b0, data_length} - 8'd1);
  assign fetch_done = ({1'b0, fetch_index, 2'b00} >= {1'b0, data_length});
  assign words_held = {1'b0, current_valid} + {1'b0, next_valid} + {1'b0, (read_state != READ_NONE)};
  assign fetch_start = streaming && response_data && !fetch_done && (read_state == READ_NONE) && (words_held < 2'd2);
  assign read_granted = (read_state == READ_REQUEST) && (response_periodic ? cs_grant : buffer_grant);
  assign read_arrived = (read_state == READ_WAIT) && (response_periodic ? cs_read_valid : buffer_read_valid);
  assign word_in = response_periodic ? cs_read_data : buffer_read_data;
  assign write_granted = write_pending && (periodic ? ss_grant : buffer_grant);
  assign stream_ready = current_valid && (next_valid || (read_state != READ_NONE) || fetch_done);
  assign byte_limit = periodic ? SLOT_BYTES[7:0] : BUFFER_BYTES[7:0];
  assign word_complete = dec_selected && dec_byte_valid && (byte_count[1:0] == 2'd3) && (byte_count < byte_limit);

  // Two-word queue in front of the encoder
  reg [31:0] current_after;
  reg [31:0] next_after;
  reg        current_valid_after;
  reg        next_valid_after;

  always @(*) begin
    current_after = word_current;
    next_after = word_next;
    current_valid_after = current_valid;
    next_valid_after = next_valid;
    if (word_used) begin
      current_after = word_next;
      current_valid_after = next_valid;
      next_valid_after = 1'b0;
    end
    if (read_arrived) begin
      if (!current_valid_after) begin
        current_after = word_in;
        current_valid_after = 1'b1;
      end else begin
        next_after = word_in;
        next_valid_after = 1'b1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= H_IDLE;
      seen_sc <= 1'b0;
      seen_et <= 2'b00;
      split_waiting <= 1'b0;
      split_sc <= 1'b0;
      split_et <= 2'b00;
      token <= TOKEN_OUT;
      token_addr <= 7'd0;
      token_endp <= 4'd0;
      target_valid <= 1'b0;
      target_fresh <= 1'b0;
      target_repeat <= 1'b0;
      target_periodic <= {INDEX_BITS{1'b0}};
      target_bulk <= 4'd0;
      response_pid <= PID_NAK;
      response_data <= 1'b0;
      response_periodic <= 1'b0;
      release_after <= 1'b0;
      word_current <= 32'd0;
      word_next <= 32'd0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      read_state <= READ_NONE;
      byte_count <= 8'd0;
      data_length <= 7'd0;
      word_index <= 4'd0;
      fetch_index <= 5'd0;
      write_pending <= 1'b0;
      data_toggle <= 1'b0;
      data_ok <= 1'b0;
      data_seen <= 1'b0;
      write_overrun <= 1'b0;
      alloc_req_q <= 1'b0;
      free_req_q <= 1'b0;
      periodic_allocate_q <= 1'b0;
      periodic_expire_q <= 1'b0;
      periodic_release_q <= 1'b0;
      periodic_receive_end_q <= 1'b0;
      periodic_receive_ok_q <= 1'b0;
      bulk_load_q <= 1'b0;
      bulk_retire_q <= 1'b0;
    end else begin
      alloc_req_q <= 1'b0;
      free_req_q <= 1'b0;
      periodic_allocate_q <= 1'b0;
      periodic_expire_q <= 1'b0;
      periodic_release_q <= 1'b0;
      periodic_receive_end_q <= 1'b0;
      periodic_receive_ok_q <= 1'b0;
      bulk_load_q <= 1'b0;
      bulk_retire_q <= 1'b0;

      // A SPLIT is remembered in every phase, and becomes the working one with its token, so a
      // SPLIT that cuts a start-split short cannot change the type of the one being closed.
      if (split_seen) begin
        seen_sc <= dec_split_sc;
        seen_et <= dec_split_et;
        split_waiting <= 1'b1;
      end else if (split_expired) begin
        split_waiting <= 1'b0;
      end

      // start-split words out, before a new word can ask again
      if (write_granted) begin
        write_pending <= 1'b0;
        word_index <= word_index + 4'd1;
      end

      case (phase)
        H_IDLE: begin
          if (split_seen || split_waiting) begin
            phase <= H_SPLIT;
          end
        end

        H_SPLIT: begin
          if (token_seen) begin
            split_waiting <= 1'b0;
            split_sc <= seen_sc;
            split_et <= seen_et;
            token <= token_code;
            token_addr <= dec_addr;
            token_endp <= dec_endp;
            phase <= token_usable ? H_LOOKUP : H_IDLE;
          end else if (split_expired) begin
            phase <= H_IDLE;
          end
        end

        H_LOOKUP: begin
          phase <= H_ACTION;
        end

        H_ACTION: begin
          target_valid <= 1'b0;
          target_fresh <= 1'b0;
          target_repeat <= 1'b0;
          response_data <= 1'b0;
          response_periodic <= periodic;
          release_after <= 1'b0;
          byte_count <= 8'd0;
          word_index <= 4'd0;
          fetch_index <= 5'd0;
          data_seen <= 1'b0;
          write_overrun <= 1'b0;
          current_valid <= 1'b0;
          next_valid <= 1'b0;
          phase <= H_IDLE;
          if (periodic && !split_sc) begin
            // periodic start-split: a new descriptor replaces the live one of its endpoint
            periodic_expire_q <= periodic_match_valid;
            periodic_allocate_q <= periodic_free_valid;
            target_valid <= periodic_free_valid;
            target_periodic <= periodic_free_index;
            if (token != TOKEN_IN) begin
              phase <= H_DATA;
            end
          end else if (periodic) begin
            // periodic complete-split, ERR when nothing live matches
            response_pid <= PID_ERR;
            phase <= H_RESPOND;
            if (periodic_found) begin
              if (periodic_busy) begin
                response_pid <= PID_NYET;
                phase <= H_RESPOND;
              end else if (periodic_match_result[2]) begin
                response_pid <= result_pid(periodic_match_result);
                response_data <= 1'b1;
                data_length <= periodic_match_length;
                release_after <= 1'b1;
                phase <= H_FETCH;
              end else begin
                response_pid <= result_pid(periodic_match_result);
                periodic_release_q <= 1'b1;
                phase <= H_RESPOND;
              end
            end
          end else if (!split_sc) begin
            // non-periodic start-split
            if (bulk_match_valid && bulk_match_state != BULK_OLD) begin
              target_repeat <= 1'b1;
              response_pid <= PID_ACK;
              phase <= (token == TOKEN_IN) ? H_RESPOND : H_DATA;
            end else if (bulk_match_valid) begin
              target_valid <= 1'b1;
              target_bulk <= bulk_match_index;
              phase <= (token == TOKEN_IN) ? H_COMMIT : H_DATA;
            end else begin
              alloc_req_q <= 1'b1;
              phase <= H_ALLOC;
            end
          end else begin
            // non-periodic complete-split
            if (bulk_match_valid) begin
              if (bulk_busy) begin
                response_pid <= PID_NYET;
                phase <= H_RESPOND;
              end else begin
                bulk_retire_q <= 1'b1;
                response_pid <= result_pid(bulk_match_result);
                target_bulk <= bulk_match_index;
                if (bulk_match_result[2]) begin
                  response_data <= 1'b1;
                  data_length <= bulk_match_length;
                  phase <= H_FETCH;
                end else begin
                  phase <= H_RESPOND;
                end
              end
            end
          end
        end

        H_ALLOC: begin
          if (alloc_done) begin
            if (alloc_ok) begin
              target_valid <= 1'b1;
              target_fresh <= 1'b1;
              target_bulk <= alloc_index;
            end else if (bulk_reclaim_valid) begin
              target_valid <= 1'b1;
              target_bulk <= bulk_reclaim_index;
            end
            phase <= (token == TOKEN_IN) ? H_COMMIT : H_DATA;
          end
        end

        H_DATA: begin
          if (split_seen || microframe_start) begin
            // the data packet never came
            data_ok <= 1'b0;
            phase <= H_DRAIN;
          end else if (dec_selected && dec_data_start) begin
            data_toggle <= dec_pid[3];
            data_seen <= 1'b1;
            byte_count <= 8'd0;
          end else if (dec_selected && dec_byte_valid && data_seen) begin
            if (byte_count != 8'd255) begin
              byte_count <= byte_count + 8'd1;
            end
            if (byte_count < byte_limit) begin
              case (byte_count[1:0])
                2'd0: word_current[7:0] <= dec_byte;
                2'd1: word_current[15:8] <= dec_byte;
                2'd2: word_current[23:16] <= dec_byte;
                default: word_current[31:24] <= dec_byte;
              endcase
            end
            if (word_complete) begin
              word_next <= {dec_byte, word_current[23:0]};
              write_pending <= target_valid && !target_repeat;
              write_overrun <= write_overrun || (write_pending && !write_granted);
            end
          end else if (dec_selected && dec_data_end && data_seen) begin
            data_ok <= dec_crc_ok && (byte_count <= byte_limit) && !write_overrun;
            if (byte_count[1:0] != 2'd0 && byte_count < byte_limit) begin
              word_next <= word_current;
              write_pending <= target_valid && !target_repeat;
            end
            phase <= H_DRAIN;
          end
        end

        H_DRAIN: begin
          if (!write_pending) begin
            phase <= H_COMMIT;
          end
        end

        H_COMMIT: begin
          phase <= H_IDLE;
          if (periodic) begin
            periodic_receive_end_q <= target_valid;
            periodic_receive_ok_q <= data_ok;
          end else if (token == TOKEN_IN) begin
            if (target_valid) begin
              bulk_load_q <= 1'b1;
              response_pid <= PID_ACK;
              phase <= H_RESPOND;
            end else begin
              response_pid <= PID_NAK;
              phase <= H_RESPOND;
            end
          end else if (data_ok) begin
            if (target_repeat) begin
              response_pid <= PID_ACK;
            end else if (target_valid) begin
              bulk_load_q <= 1'b1;
              response_pid <= PID_ACK;
            end else begin
              response_pid <= PID_NAK;
            end
            phase <= H_RESPOND;
          end else if (target_valid && target_fresh) begin
            free_req_q <= 1'b1;
          end
        end

        H_FETCH: begin
          if (stream_ready || data_length == 7'd0) begin
            phase <= H_RESPOND;
          end
        end

        default: begin
          if (enc_done) begin
            periodic_release_q <= release_after;
            release_after <= 1'b0;
            response_data <= 1'b0;
            phase <= split_waiting ? H_SPLIT : H_IDLE;
          end
        end
      endcase

      // complete-split words in
      if (fetch_start) begin
        read_state <= READ_REQUEST;
      end
      if (read_granted) begin
        read_state <= READ_WAIT;
        fetch_index <= fetch_index + 5'd1;
      end
      if (read_arrived) begin
        read_state <= READ_NONE;
      end
      if (streaming) begin
        word_current <= current_after;
        word_next <= next_after;
        current_valid <= current_valid_after;
        next_valid <= next_valid_after;
      end
      if (byte_taken) begin
        byte_count <= byte_count + 8'd1;
      end
    end
  end

  // Requests to the tables and the bulk buffer
  // idle is part of the TT's clock gate enable, so it stays low until the edge that takes every request.
  // A request left high behind a closed gate would wait for some later edge and be taken again there.
  wire requests_out;

  assign requests_out = alloc_req_q || free_req_q || periodic_allocate_q || periodic_expire_q || periodic_release_q
                      || periodic_receive_end_q || periodic_receive_ok_q || bulk_load_q || bulk_retire_q;

  assign idle = (phase == H_IDLE) && !split_waiting && !requests_out;

  // Encoder
  assign enc_req = (phase == H_RESPOND);
  assign enc_pid = response_pid;
  assign enc_has_data = response_data && (data_length != 7'd0);
  assign enc_byte = word_current[8*byte_count[1:0] +: 8];
  assign enc_byte_valid = current_valid && response_data;
  assign enc_byte_last = last_byte;

  // Table writes
  assign periodic_lookup = (phase == H_LOOKUP) && periodic;
  assign periodic_allocate = periodic_allocate_q;
  assign periodic_allocate_iso = iso;
  assign periodic_expire_match = periodic_expire_q;
  assign periodic_release_match = periodic_release_q;
  assign periodic_receive_end = periodic_receive_end_q;
  assign periodic_receive_ok = periodic_receive_ok_q;
  assign periodic_receive_index = target_periodic;
  assign periodic_receive_length = byte_count[6:0];
  assign periodic_receive_toggle = data_toggle;

  assign bulk_lookup = (phase == H_LOOKUP) && !periodic;
  assign bulk_load = bulk_load_q;
  assign bulk_load_index = target_bulk;
  assign bulk_load_toggle = data_toggle;
  assign bulk_load_length = byte_count[6:0];
  assign bulk_retire_match = bulk_retire_q;

  assign alloc_req = alloc_req_q;
  assign free_req = free_req_q;
  assign free_id = target_bulk_id;

  // Buffer ports
  wire [3:0] read_bulk_id;

  assign read_bulk_id = target_bulk_id;

  assign ss_req = write_pending && periodic;
  assign ss_addr = target_slot + {5'd0, word_index};
  assign ss_wdata = word_next;

  assign cs_req = (read_state == READ_REQUEST) && response_periodic;
  assign cs_addr = match_slot + {5'd0, fetch_index[3:0]};

  assign buffer_req = (write_pending && !periodic) || ((read_state == READ_REQUEST) && !response_periodic);
  assign buffer_write = write_pending;
  assign buffer_addr = write_pending ? {target_bulk_id, word_index} : {read_bulk_id, fetch_index[3:0]};
  assign buffer_wdata = word_next;

endmodule
