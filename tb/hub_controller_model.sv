// Hub controller on the hc_ link, with stalls on both directions
module hub_controller_model (
  input  logic       reset_n,
  input  logic [7:0] hc_out_data,
  input  logic       hc_out_valid,
  input  logic       hc_out_last,
  output logic       hc_out_ready,
  output logic [7:0] hc_in_data,
  output logic       hc_in_valid,
  output logic       hc_in_last,
  input  logic       hc_in_ready
);
  import usb_packet_pkg::*;

  // Out direction: frames from the hub
  byte_queue out_frames[$];
  byte_queue out_bytes;
  int ready_low_cycles = 0;
  int ready_random_percent = 0;
  bit enable = 0;

  // With ready_after_valid set, hc_out_ready stays low until hc_out_valid has been
  // high for 0 to 3 cycles, for every byte, as a sink may do
  bit ready_after_valid = 0;
  int valid_waited = 0;
  int wait_wanted = 0;

  // Bytes that the controller may still take on hc_out, or -1 for no limit
  int take_limit = -1;

  // A frame has begun on hc_out and is not yet taken whole
  bit head_shown = 0;

  // hc_out as last seen, for the hold rule of the sender
  bit seen_valid = 0;
  bit seen_taken = 0;
  bit [7:0] seen_data;
  bit seen_last;
  string errors[$];

  // In direction: frames to the hub
  byte_queue in_pending[$];
  int in_stall_at[$];
  int in_stall_cycles[$];
  byte_queue in_frame;
  int in_index = -1;
  int stall_at = -1;
  int stall_left = 0;
  int stall_length = 0;
  bit in_beat = 0;

  // Frames whose first byte moves at the coming edge, for the bench
  byte_queue in_begun[$];

  // With in_align at 0 or 1, the next hc_in frame waits for the last byte of the frame on
  // hc_out, and its first byte moves on the edge that takes that byte or one edge earlier
  int in_align = -1;
  bit align_take = 0;

  initial begin
    hc_out_ready = 1'b0;
    hc_in_valid = 1'b0;
    hc_in_last = 1'b0;
    hc_in_data = 8'h00;
  end

  // Called at the falling edge of core_clk. Inputs change here, and a beat moves
  // at the next rising edge when valid and ready are both high in between.
  // hc_in_ready and hc_out_valid come from flops, so they are stable now.
  function automatic void step();
    if (!enable) begin
      hc_out_ready = 1'b0;
      hc_in_valid = 1'b0;
      in_beat = 0;
      seen_valid = 0;
      return;
    end

    // A byte offered and not taken stays on hc_out unchanged, unless a core reset clears it.
    // The reset also ends the frame that the controller was taking.
    if (reset_n !== 1'b1) begin
      seen_valid = 0;
      head_shown = 0;
      out_bytes.delete();
    end
    if (seen_valid && !seen_taken) begin
      if (hc_out_valid !== 1'b1)
        errors.push_back("hc_out_valid fell before its byte was taken");
      else if (hc_out_data !== seen_data || hc_out_last !== seen_last)
        errors.push_back($sformatf("hc_out changed from %02h (last %b) to %02h (last %b) before it was taken",
                                   seen_data, seen_last, hc_out_data, hc_out_last));
    end

    if (align_take) begin
      hc_out_ready = 1'b1;
      align_take = 0;
    end else if (in_align >= 0 && in_index < 0 && in_pending.size() != 0 && hc_out_valid === 1'b1 &&
                 hc_out_last === 1'b1) begin
      hc_out_ready = in_align == 0;
      align_take = in_align == 1;
      in_align = -1;
    end else if (take_limit >= 0) begin
      hc_out_ready = take_limit > 0;
      if (hc_out_ready && hc_out_valid === 1'b1)
        take_limit--;
    end else if (ready_low_cycles > 0) begin
      hc_out_ready = 1'b0;
      ready_low_cycles--;
    end else if (ready_after_valid) begin
      if (hc_out_valid === 1'b1)
        valid_waited++;
      else
        valid_waited = 0;
      hc_out_ready = valid_waited > wait_wanted;
      if (hc_out_ready) begin
        valid_waited = 0;
        wait_wanted = $urandom % 4;
      end
    end else if (ready_random_percent > 0) begin
      hc_out_ready = ($urandom % 100) >= ready_random_percent;
    end else begin
      hc_out_ready = 1'b1;
    end

    if (in_beat) begin
      in_index++;
      if (in_index == in_frame.size()) begin
        in_index = -1;
      end
    end
    if (in_index < 0 && in_pending.size() != 0 && in_align < 0) begin
      in_frame = in_pending.pop_front();
      stall_at = in_stall_at.pop_front();
      stall_length = in_stall_cycles.pop_front();
      in_index = 0;
      stall_left = 0;
    end
    if (in_index >= 0 && in_index == stall_at && stall_length > 0) begin
      stall_left = stall_length;
      stall_length = 0;
    end
    if (in_index >= 0 && stall_left == 0) begin
      hc_in_valid = 1'b1;
      hc_in_data = in_frame[in_index];
      hc_in_last = in_index == in_frame.size() - 1;
    end else begin
      hc_in_valid = 1'b0;
      hc_in_data = 8'($urandom);
      hc_in_last = 1'($urandom);
      if (stall_left > 0)
        stall_left--;
    end

    in_beat = hc_in_valid && hc_in_ready === 1'b1;
    if (in_beat && in_index == 0)
      in_begun.push_back(in_frame);
    seen_valid = hc_out_valid === 1'b1;
    seen_taken = hc_out_ready;
    seen_data = hc_out_data;
    seen_last = hc_out_last;
    if (hc_out_valid === 1'b1)
      head_shown = 1;
    if (hc_out_ready && hc_out_valid === 1'b1) begin
      out_bytes.push_back(hc_out_data);
      if (hc_out_last === 1'b1) begin
        out_frames.push_back(out_bytes);
        out_bytes.delete();
        head_shown = 0;
      end
    end
  endfunction

  // Sends one frame; valid drops for stall_cycles before byte stall_index
  function automatic void send_frame(byte_queue frame, int stall_index = -1, int stall_cycles = 0);
    in_pending.push_back(frame);
    in_stall_at.push_back(stall_index);
    in_stall_cycles.push_back(stall_cycles);
  endfunction

  function automatic bit in_busy();
    return in_index >= 0 || in_pending.size() != 0;
  endfunction

  // After a failure only: drops the frames that the hub did not take, so that the run goes on
  function automatic void abandon_in();
    in_pending.delete();
    in_stall_at.delete();
    in_stall_cycles.delete();
    in_index = -1;
    in_align = -1;
  endfunction

  function automatic void hold_ready_low(int cycles);
    ready_low_cycles = cycles;
  endfunction

  function automatic void stall_out();
    take_limit = 0;
  endfunction

  function automatic void take_out(int bytes);
    take_limit = bytes;
  endfunction

  function automatic void release_out();
    take_limit = -1;
  endfunction

endmodule
