// USB 2.0 hub repeater and transaction translators, top level.
// The top holds the units, the clock muxes and root clock gates of the power plan, and the core
// reset synchronizer. Each gated group gets its clock from one clock_gate here, enabled from
// ungated logic, so the enables have a full period less the gate's insertion delay.
module hub_repeater_tt #(
  parameter TT_DESCRIPTORS = 24
) (
  input         core_clk,
  input         core_rst_n,

  // Upstream PHY
  input         up_rx_clk,
  input         up_rx_rst_n,
  input  [3:0]  up_rx_data,
  input         up_rx_valid,
  input         up_rx_active,
  input  [1:0]  up_rx_linestate,
  output [3:0]  up_tx_data,
  output        up_tx_valid,
  output [1:0]  up_tx_linestate,
  output        up_tx_suspend,

  // Downstream PHY 1
  input         dn1_rx_clk,
  input         dn1_rx_rst_n,
  input  [3:0]  dn1_rx_data,
  input         dn1_rx_valid,
  input         dn1_rx_active,
  input  [1:0]  dn1_rx_linestate,
  output [3:0]  dn1_tx_data,
  output        dn1_tx_valid,
  output [1:0]  dn1_tx_linestate,
  output [7:0]  dn1_tx_fs_data,
  output        dn1_tx_fs_valid,
  output        dn1_tx_fs_last,
  output [2:0]  dn1_tx_fs_bits,
  output        dn1_tx_enable,
  output [1:0]  dn1_tx_speed,
  output        dn1_tx_suspend,

  // Downstream PHY 2
  input         dn2_rx_clk,
  input         dn2_rx_rst_n,
  input  [3:0]  dn2_rx_data,
  input         dn2_rx_valid,
  input         dn2_rx_active,
  input  [1:0]  dn2_rx_linestate,
  output [3:0]  dn2_tx_data,
  output        dn2_tx_valid,
  output [1:0]  dn2_tx_linestate,
  output [7:0]  dn2_tx_fs_data,
  output        dn2_tx_fs_valid,
  output        dn2_tx_fs_last,
  output [2:0]  dn2_tx_fs_bits,
  output        dn2_tx_enable,
  output [1:0]  dn2_tx_speed,
  output        dn2_tx_suspend,

  // Downstream PHY 3
  input         dn3_rx_clk,
  input         dn3_rx_rst_n,
  input  [3:0]  dn3_rx_data,
  input         dn3_rx_valid,
  input         dn3_rx_active,
  input  [1:0]  dn3_rx_linestate,
  output [3:0]  dn3_tx_data,
  output        dn3_tx_valid,
  output [1:0]  dn3_tx_linestate,
  output [7:0]  dn3_tx_fs_data,
  output        dn3_tx_fs_valid,
  output        dn3_tx_fs_last,
  output [2:0]  dn3_tx_fs_bits,
  output        dn3_tx_enable,
  output [1:0]  dn3_tx_speed,
  output        dn3_tx_suspend,

  // Hub controller link
  output [7:0]  hc_out_data,
  output        hc_out_valid,
  output        hc_out_last,
  input         hc_out_ready,
  input  [7:0]  hc_in_data,
  input         hc_in_valid,
  input         hc_in_last,
  output        hc_in_ready,

  // APB
  input         apb_pclk,
  input         apb_presetn,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  // Test
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // Chains are stitched after placement, which rewires these outputs.
  assign scan_out = 8'b0;

  // Core reset
  wire core_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // Receive clock muxes
  wire up_rx_tree;
  wire dn1_rx_tree;
  wire dn2_rx_tree;
  wire dn3_rx_tree;

  clock_mux u_clk_mux_up (
    .clk0    (up_rx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk     (up_rx_tree)
  );

  clock_mux u_clk_mux_dn1 (
    .clk0    (dn1_rx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk     (dn1_rx_tree)
  );

  clock_mux u_clk_mux_dn2 (
    .clk0    (dn2_rx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk     (dn2_rx_tree)
  );

  clock_mux u_clk_mux_dn3 (
    .clk0    (dn3_rx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk     (dn3_rx_tree)
  );

  // APB clock mux
  wire apb_tree;

  clock_mux u_clk_mux_apb (
    .clk0    (apb_pclk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk     (apb_tree)
  );

  // Root clock gates
  // Every gate is open while the core is in reset, so the gated flops take
  // their reset values on clock edges too and leave reset in a known state.
  wire core_in_reset;

  assign core_in_reset = ~core_rst_sync_n;

  wire stream_clk;
  wire codec_clk;
  wire link_clk;
  wire regs_clk;
  wire [3:1] tt_clk;

  wire stream_clk_en;
  wire codec_clk_en;
  wire link_clk_en;
  wire regs_clk_en;
  wire [3:1] tt_clk_en;

  clock_gate u_cg_stream (
    .clk         (core_clk),
    .enable      (stream_clk_en | core_in_reset),
    .test_enable (test_mode),
    .gclk        (stream_clk)
  );

  clock_gate u_cg_codec (
    .clk         (core_clk),
    .enable      (codec_clk_en | core_in_reset),
    .test_enable (test_mode),
    .gclk        (codec_clk)
  );

  clock_gate u_cg_link (
    .clk         (core_clk),
    .enable      (link_clk_en | core_in_reset),
    .test_enable (test_mode),
    .gclk        (link_clk)
  );

  clock_gate u_cg_regs (
    .clk         (core_clk),
    .enable      (regs_clk_en | core_in_reset),
    .test_enable (test_mode),
    .gclk        (regs_clk)
  );

  clock_gate u_cg_tt1 (
    .clk         (core_clk),
    .enable      (tt_clk_en[1] | core_in_reset),
    .test_enable (test_mode),
    .gclk        (tt_clk[1])
  );

  clock_gate u_cg_tt2 (
    .clk         (core_clk),
    .enable      (tt_clk_en[2] | core_in_reset),
    .test_enable (test_mode),
    .gclk        (tt_clk[2])
  );

  clock_gate u_cg_tt3 (
    .clk         (core_clk),
    .enable      (tt_clk_en[3] | core_in_reset),
    .test_enable (test_mode),
    .gclk        (tt_clk[3])
  );

  // Receive ports
  wire [15:0] rd_data;
  wire [3:0]  rd_stream;
  wire [3:0]  rd_sop;
  wire [3:0]  rd_eop;
  wire [3:0]  rd_pending;
  wire [7:0]  linestate;
  wire [3:0]  rx_active;
  wire [3:0]  rx_in_reset;

  rx_port u_rx_up (
    .rx_clk          (up_rx_tree),
    .rx_rst_n        (up_rx_rst_n),
    .core_clk        (core_clk),
    .stream_clk      (stream_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .test_mode       (test_mode),
    .rx_data         (up_rx_data),
    .rx_valid        (up_rx_valid),
    .rx_active       (up_rx_active),
    .rx_linestate    (up_rx_linestate),
    .rd_data         (rd_data[3:0]),
    .rd_stream       (rd_stream[0]),
    .rd_sop          (rd_sop[0]),
    .rd_eop          (rd_eop[0]),
    .rd_pending      (rd_pending[0]),
    .linestate       (linestate[1:0]),
    .active          (rx_active[0]),
    .rx_in_reset     (rx_in_reset[0])
  );

  rx_port u_rx_dn1 (
    .rx_clk          (dn1_rx_tree),
    .rx_rst_n        (dn1_rx_rst_n),
    .core_clk        (core_clk),
    .stream_clk      (stream_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .test_mode       (test_mode),
    .rx_data         (dn1_rx_data),
    .rx_valid        (dn1_rx_valid),
    .rx_active       (dn1_rx_active),
    .rx_linestate    (dn1_rx_linestate),
    .rd_data         (rd_data[7:4]),
    .rd_stream       (rd_stream[1]),
    .rd_sop          (rd_sop[1]),
    .rd_eop          (rd_eop[1]),
    .rd_pending      (rd_pending[1]),
    .linestate       (linestate[3:2]),
    .active          (rx_active[1]),
    .rx_in_reset     (rx_in_reset[1])
  );

  rx_port u_rx_dn2 (
    .rx_clk          (dn2_rx_tree),
    .rx_rst_n        (dn2_rx_rst_n),
    .core_clk        (core_clk),
    .stream_clk      (stream_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .test_mode       (test_mode),
    .rx_data         (dn2_rx_data),
    .rx_valid        (dn2_rx_valid),
    .rx_active       (dn2_rx_active),
    .rx_linestate    (dn2_rx_linestate),
    .rd_data         (rd_data[11:8]),
    .rd_stream       (rd_stream[2]),
    .rd_sop          (rd_sop[2]),
    .rd_eop          (rd_eop[2]),
    .rd_pending      (rd_pending[2]),
    .linestate       (linestate[5:4]),
    .active          (rx_active[2]),
    .rx_in_reset     (rx_in_reset[2])
  );

  rx_port u_rx_dn3 (
    .rx_clk          (dn3_rx_tree),
    .rx_rst_n        (dn3_rx_rst_n),
    .core_clk        (core_clk),
    .stream_clk      (stream_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .test_mode       (test_mode),
    .rx_data         (dn3_rx_data),
    .rx_valid        (dn3_rx_valid),
    .rx_active       (dn3_rx_active),
    .rx_linestate    (dn3_rx_linestate),
    .rd_data         (rd_data[15:12]),
    .rd_stream       (rd_stream[3]),
    .rd_sop          (rd_sop[3]),
    .rd_eop          (rd_eop[3]),
    .rd_pending      (rd_pending[3]),
    .linestate       (linestate[7:6]),
    .active          (rx_active[3]),
    .rx_in_reset     (rx_in_reset[3])
  );

  // Configuration and status
  wire [6:0]  hub_address;
  wire        hub_suspend;
  wire [3:1]  port_enable;
  wire [6:1]  port_speed;
  wire [3:1]  port_suspend;
  wire [3:1]  port_reset;
  wire [3:1]  tt_clear;
  wire        sof_lost_clear;
  wire [3:0]  resume_clear;
  wire [3:1]  chirp_clear;
  wire [3:1]  babble_clear;
  wire [3:1]  babble_disabled;
  wire [3:1]  connect;
  wire [3:1]  chirp_seen;
  wire [3:0]  resume_seen;
  wire [17:0] tt_descriptors;
  wire [11:0] tt_buffers;
  wire [3:1]  tt_busy;
  wire [1:0]  link_status;

  // Microframe timer
  wire        eof1;
  wire        eof2;
  wire [13:0] uframe_length;
  wire        timer_locked;
  wire [10:0] frame_number;
  wire [2:0]  uframe;
  wire        fs_sof_due;
  wire        sof_lost;

  wire        dec_sof_valid;
  wire [10:0] dec_sof_frame;

  microframe_timer u_frame_timer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .sof_valid     (dec_sof_valid),
    .sof_lost_clear (sof_lost_clear),
    .sof_frame     (dec_sof_frame),
    .eof1          (eof1),
    .eof2          (eof2),
    .uframe_length (uframe_length),
    .locked        (timer_locked),
    .frame_number  (frame_number),
    .uframe        (uframe),
    .fs_sof_due    (fs_sof_due),
    .sof_lost      (sof_lost)
  );

  // Encoder requests, requester 0 the hub link and n the TT n
  wire [3:0]  enc_req;
  wire [15:0] enc_pid;
  wire [3:0]  enc_has_data;
  wire [31:0] enc_byte;
  wire [3:0]  enc_byte_valid;
  wire [3:0]  enc_byte_last;
  wire [3:0]  enc_byte_ready;
  wire [3:0]  enc_done;
  wire        enc_busy;
  wire [3:0]  enc_data;
  wire        enc_valid;
  wire        enc_grant;

  // Repeater
  wire [3:0]  tx_load;
  wire [15:0] tx_load_data;
  wire [3:0]  tx_load_valid;
  wire [7:0]  tx_drive;
  wire [3:1]  codec_driven;
  wire        stream_enable;

  repeater u_repeater (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .rd_data         (rd_data),
    .rd_stream       (rd_stream),
    .rd_sop          (rd_sop),
    .rd_eop          (rd_eop),
    .rd_pending      (rd_pending),
    .linestate       (linestate),
    .active          (rx_active),
    .rx_in_reset     (rx_in_reset),
    .port_enable     (port_enable),
    .port_speed      (port_speed),
    .port_suspend    (port_suspend),
    .port_reset      (port_reset),
    .hub_suspend     (hub_suspend),
    .eof1            (eof1),
    .eof2            (eof2),
    .enc_request     (enc_busy | (|enc_req)),
    .enc_data        (enc_data),
    .enc_valid       (enc_valid),
    .babble_clear    (babble_clear),
    .chirp_clear     (chirp_clear),
    .resume_clear    (resume_clear),
    .tx_load         (tx_load),
    .tx_load_data    (tx_load_data),
    .tx_load_valid   (tx_load_valid),
    .tx_drive        (tx_drive),
    .codec_driven    (codec_driven),
    .enc_grant       (enc_grant),
    .stream_clk_en   (stream_enable),
    .babble_disabled (babble_disabled),
    .connect         (connect),
    .chirp_seen      (chirp_seen),
    .resume_seen     (resume_seen)
  );

  assign stream_clk_en = stream_enable;

  // Packet decoder
  wire        dec_token_valid;
  wire [3:0]  dec_pid;
  wire [6:0]  dec_addr;
  wire [3:0]  dec_endp;
  wire        dec_split_valid;
  wire [6:0]  dec_split_hub;
  wire        dec_split_sc;
  wire [6:0]  dec_split_port;
  wire        dec_split_s;
  wire        dec_split_e;
  wire [1:0]  dec_split_et;
  wire        dec_data_start;
  wire        dec_byte_valid;
  wire [7:0]  dec_byte;
  wire        dec_data_end;
  wire        dec_crc_ok;
  wire        dec_handshake_valid;
  wire [3:0]  dec_target;
  wire        codec_busy;

  hs_decoder u_hs_decoder (
    .clk                 (codec_clk),
    .rst_n               (core_rst_sync_n),
    .rd_data             (rd_data[3:0]),
    .rd_stream           (rd_stream[0]),
    .rd_sop              (rd_sop[0]),
    .rd_eop              (rd_eop[0]),
    .hub_address         (hub_address),
    .dec_sof_valid       (dec_sof_valid),
    .dec_sof_frame       (dec_sof_frame),
    .dec_token_valid     (dec_token_valid),
    .dec_pid             (dec_pid),
    .dec_addr            (dec_addr),
    .dec_endp            (dec_endp),
    .dec_split_valid     (dec_split_valid),
    .dec_split_hub       (dec_split_hub),
    .dec_split_sc        (dec_split_sc),
    .dec_split_port      (dec_split_port),
    .dec_split_s         (dec_split_s),
    .dec_split_e         (dec_split_e),
    .dec_split_et        (dec_split_et),
    .dec_data_start      (dec_data_start),
    .dec_byte_valid      (dec_byte_valid),
    .dec_byte            (dec_byte),
    .dec_data_end        (dec_data_end),
    .dec_crc_ok          (dec_crc_ok),
    .dec_handshake_valid (dec_handshake_valid),
    .dec_target          (dec_target),
    .codec_busy          (codec_busy)
  );

  // Packet encoder
  hs_encoder u_hs_encoder (
    .clk            (codec_clk),
    .rst_n          (core_rst_sync_n),
    .enc_req        (enc_req),
    .enc_pid        (enc_pid),
    .enc_has_data   (enc_has_data),
    .enc_byte       (enc_byte),
    .enc_byte_valid (enc_byte_valid),
    .enc_byte_last  (enc_byte_last),
    .enc_byte_ready (enc_byte_ready),
    .enc_grant      (enc_grant),
    .enc_data       (enc_data),
    .enc_valid      (enc_valid),
    .enc_done       (enc_done),
    .enc_busy       (enc_busy)
  );

  assign codec_clk_en = rd_pending[0] | rd_stream[0] | codec_busy | enc_busy | (|enc_req);

  // Bulk buffer
  wire [3:0]   access_req;
  wire [3:0]   access_write;
  wire [31:0]  access_addr;
  wire [127:0] access_wdata;
  wire [3:0]   access_grant;
  wire [3:0]   read_valid;
  wire [31:0]  read_data;
  wire [2:0]   alloc_req;
  wire [2:0]   alloc_done;
  wire [2:0]   alloc_ok;
  wire [11:0]  alloc_id;
  wire [2:0]   free_req;
  wire [11:0]  free_id;
  wire [5:0]   reserved_free;
  wire [3:0]   shared_free;
  wire         bulk_busy;

  bulk_buffer u_bulk_buffer (
    .clk           (link_clk),
    .rst_n         (core_rst_sync_n),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_grant  (access_grant),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .alloc_req     (alloc_req),
    .alloc_done    (alloc_done),
    .alloc_ok      (alloc_ok),
    .alloc_id      (alloc_id),
    .free_req      (free_req),
    .free_id       (free_id),
    .reserved_free (reserved_free),
    .shared_free   (shared_free),
    .busy          (bulk_busy)
  );

  // Hub controller link
  wire link_busy;

  hub_link u_hub_link (
    .clk                 (link_clk),
    .rst_n               (core_rst_sync_n),
    .dec_target_hub      (dec_target[0]),
    .dec_token_valid     (dec_token_valid),
    .dec_pid             (dec_pid),
    .dec_endp            (dec_endp),
    .dec_data_start      (dec_data_start),
    .dec_byte_valid      (dec_byte_valid),
    .dec_byte            (dec_byte),
    .dec_data_end        (dec_data_end),
    .dec_crc_ok          (dec_crc_ok),
    .dec_handshake_valid (dec_handshake_valid),
    .enc_req             (enc_req[0]),
    .enc_pid             (enc_pid[3:0]),
    .enc_has_data        (enc_has_data[0]),
    .enc_byte            (enc_byte[7:0]),
    .enc_byte_valid      (enc_byte_valid[0]),
    .enc_byte_last       (enc_byte_last[0]),
    .enc_byte_ready      (enc_byte_ready[0]),
    .enc_done            (enc_done[0]),
    .access_req          (access_req[0]),
    .access_write        (access_write[0]),
    .access_addr         (access_addr[7:0]),
    .access_wdata        (access_wdata[31:0]),
    .access_grant        (access_grant[0]),
    .read_valid          (read_valid[0]),
    .read_data           (read_data),
    .hc_out_data         (hc_out_data),
    .hc_out_valid        (hc_out_valid),
    .hc_out_last         (hc_out_last),
    .hc_out_ready        (hc_out_ready),
    .hc_in_data          (hc_in_data),
    .hc_in_valid         (hc_in_valid),
    .hc_in_last          (hc_in_last),
    .hc_in_ready         (hc_in_ready),
    .link_status         (link_status),
    .link_busy           (link_busy)
  );

  assign link_clk_en = link_busy | bulk_busy | dec_target[0] | hc_in_valid
                     | (|access_req[3:1]) | (|alloc_req) | (|free_req);

  // Transaction translators
  // Translator 1
  wire        codec1_tx_start;
  wire [3:0]  codec1_tx_pid;
  wire [1:0]  codec1_tx_kind;
  wire [10:0] codec1_tx_field;
  wire        codec1_tx_expect_response;
  wire        codec1_tx_byte_valid;
  wire [7:0]  codec1_tx_byte;
  wire        codec1_tx_payload_end;
  wire        codec1_tx_byte_take;
  wire        codec1_tx_done;
  wire        codec1_keep_alive;
  wire        codec1_low_speed;
  wire        codec1_rx_byte_valid;
  wire [7:0]  codec1_rx_byte;
  wire        codec1_rx_end;
  wire        codec1_rx_ok;
  wire [3:0]  codec1_rx_pid;
  wire        codec1_rx_timeout;
  wire        codec1_busy;
  wire        codec1_cancel;
  wire [7:0]  codec1_fs_data;
  wire        codec1_fs_valid;
  wire        codec1_fs_last;
  wire [2:0]  codec1_fs_bits;
  wire [1:0]  codec1_line_drive;
  wire        codec1_line_driven;
  wire [1:0]  tt1_buffers_in_use;

  transaction_translator #(
    .TT_NUMBER      (1),
    .TT_DESCRIPTORS (TT_DESCRIPTORS)
  ) u_tt1 (
    .clk                      (tt_clk[1]),
    .rst_n                    (core_rst_sync_n),
    .port_enable              (port_enable[1]),
    .port_speed               (port_speed[2:1]),
    .port_suspend             (port_suspend[1]),
    .clear                    (tt_clear[1]),
    .uframe                   (uframe),
    .frame_number             (frame_number),
    .fs_sof_due               (fs_sof_due),
    .dec_selected             (dec_target[1]),
    .dec_split_valid          (dec_split_valid),
    .dec_split_sc             (dec_split_sc),
    .dec_split_et             (dec_split_et),
    .dec_token_valid          (dec_token_valid),
    .dec_pid                  (dec_pid),
    .dec_addr                 (dec_addr),
    .dec_endp                 (dec_endp),
    .dec_data_start           (dec_data_start),
    .dec_byte_valid           (dec_byte_valid),
    .dec_byte                 (dec_byte),
    .dec_data_end             (dec_data_end),
    .dec_crc_ok               (dec_crc_ok),
    .enc_req                  (enc_req[1]),
    .enc_pid                  (enc_pid[7:4]),
    .enc_has_data             (enc_has_data[1]),
    .enc_byte                 (enc_byte[15:8]),
    .enc_byte_valid           (enc_byte_valid[1]),
    .enc_byte_last            (enc_byte_last[1]),
    .enc_byte_ready           (enc_byte_ready[1]),
    .enc_done                 (enc_done[1]),
    .access_req               (access_req[1]),
    .access_write             (access_write[1]),
    .access_addr              (access_addr[15:8]),
    .access_wdata             (access_wdata[63:32]),
    .access_grant             (access_grant[1]),
    .read_valid               (read_valid[1]),
    .read_data                (read_data),
    .alloc_req                (alloc_req[0]),
    .alloc_done               (alloc_done[0]),
    .alloc_ok                 (alloc_ok[0]),
    .alloc_id                 (alloc_id[3:0]),
    .free_req                 (free_req[0]),
    .free_id                  (free_id[3:0]),
    .codec_tx_start           (codec1_tx_start),
    .codec_tx_pid             (codec1_tx_pid),
    .codec_tx_kind            (codec1_tx_kind),
    .codec_tx_field           (codec1_tx_field),
    .codec_tx_expect_response (codec1_tx_expect_response),
    .codec_tx_byte_valid      (codec1_tx_byte_valid),
    .codec_tx_byte            (codec1_tx_byte),
    .codec_tx_payload_end     (codec1_tx_payload_end),
    .codec_tx_byte_take       (codec1_tx_byte_take),
    .codec_tx_done            (codec1_tx_done),
    .codec_keep_alive         (codec1_keep_alive),
    .codec_low_speed          (codec1_low_speed),
    .codec_rx_byte_valid      (codec1_rx_byte_valid),
    .codec_rx_byte            (codec1_rx_byte),
    .codec_rx_end             (codec1_rx_end),
    .codec_rx_ok              (codec1_rx_ok),
    .codec_rx_pid             (codec1_rx_pid),
    .codec_rx_timeout         (codec1_rx_timeout),
    .codec_busy               (codec1_busy),
    .codec_cancel             (codec1_cancel),
    .tt_busy                  (tt_busy[1]),
    .descriptors_in_use       (tt_descriptors[5:0]),
    .buffers_in_use           (tt1_buffers_in_use)
  );

  assign tt_buffers[3:0] = {2'b00, tt1_buffers_in_use};

  fs_codec u_fs_codec1 (
    .clk                (tt_clk[1]),
    .rst_n              (core_rst_sync_n),
    .low_speed          (codec1_low_speed),
    .tx_start           (codec1_tx_start),
    .tx_pid             (codec1_tx_pid),
    .tx_kind            (codec1_tx_kind),
    .tx_field           (codec1_tx_field),
    .tx_expect_response (codec1_tx_expect_response),
    .tx_byte_valid      (codec1_tx_byte_valid),
    .tx_byte            (codec1_tx_byte),
    .tx_payload_end     (codec1_tx_payload_end),
    .tx_byte_take       (codec1_tx_byte_take),
    .tx_done            (codec1_tx_done),
    .keep_alive         (codec1_keep_alive),
    .cancel             (codec1_cancel),
    .linestate          (linestate[3:2]),
    .rx_byte_valid      (codec1_rx_byte_valid),
    .rx_byte            (codec1_rx_byte),
    .rx_end             (codec1_rx_end),
    .rx_ok              (codec1_rx_ok),
    .rx_pid             (codec1_rx_pid),
    .rx_timeout         (codec1_rx_timeout),
    .fs_data            (codec1_fs_data),
    .fs_valid           (codec1_fs_valid),
    .fs_last            (codec1_fs_last),
    .fs_bits            (codec1_fs_bits),
    .line_drive         (codec1_line_drive),
    .line_driven        (codec1_line_driven),
    .busy               (codec1_busy)
  );

  assign tt_clk_en[1] = tt_busy[1] | codec1_busy | dec_target[1] | fs_sof_due | tt_clear[1];

  // Translator 2
  wire        codec2_tx_start;
  wire [3:0]  codec2_tx_pid;
  wire [1:0]  codec2_tx_kind;
  wire [10:0] codec2_tx_field;
  wire        codec2_tx_expect_response;
  wire        codec2_tx_byte_valid;
  wire [7:0]  codec2_tx_byte;
  wire        codec2_tx_payload_end;
  wire        codec2_tx_byte_take;
  wire        codec2_tx_done;
  wire        codec2_keep_alive;
  wire        codec2_low_speed;
  wire        codec2_rx_byte_valid;
  wire [7:0]  codec2_rx_byte;
  wire        codec2_rx_end;
  wire        codec2_rx_ok;
  wire [3:0]  codec2_rx_pid;
  wire        codec2_rx_timeout;
  wire        codec2_busy;
  wire        codec2_cancel;
  wire [7:0]  codec2_fs_data;
  wire        codec2_fs_valid;
  wire        codec2_fs_last;
  wire [2:0]  codec2_fs_bits;
  wire [1:0]  codec2_line_drive;
  wire        codec2_line_driven;
  wire [1:0]  tt2_buffers_in_use;

  transaction_translator #(
    .TT_NUMBER      (2),
    .TT_DESCRIPTORS (TT_DESCRIPTORS)
  ) u_tt2 (
    .clk                      (tt_clk[2]),
    .rst_n                    (core_rst_sync_n),
    .port_enable              (port_enable[2]),
    .port_speed               (port_speed[4:3]),
    .port_suspend             (port_suspend[2]),
    .clear                    (tt_clear[2]),
    .uframe                   (uframe),
    .frame_number             (frame_number),
    .fs_sof_due               (fs_sof_due),
    .dec_selected             (dec_target[2]),
    .dec_split_valid          (dec_split_valid),
    .dec_split_sc             (dec_split_sc),
    .dec_split_et             (dec_split_et),
    .dec_token_valid          (dec_token_valid),
    .dec_pid                  (dec_pid),
    .dec_addr                 (dec_addr),
    .dec_endp                 (dec_endp),
    .dec_data_start           (dec_data_start),
    .dec_byte_valid           (dec_byte_valid),
    .dec_byte                 (dec_byte),
    .dec_data_end             (dec_data_end),
    .dec_crc_ok               (dec_crc_ok),
    .enc_req                  (enc_req[2]),
    .enc_pid                  (enc_pid[11:8]),
    .enc_has_data             (enc_has_data[2]),
    .enc_byte                 (enc_byte[23:16]),
    .enc_byte_valid           (enc_byte_valid[2]),
    .enc_byte_last            (enc_byte_last[2]),
    .enc_byte_ready           (enc_byte_ready[2]),
    .enc_done                 (enc_done[2]),
    .access_req               (access_req[2]),
    .access_write             (access_write[2]),
    .access_addr              (access_addr[23:16]),
    .access_wdata             (access_wdata[95:64]),
    .access_grant             (access_grant[2]),
    .read_valid               (read_valid[2]),
    .read_data                (read_data),
    .alloc_req                (alloc_req[1]),
    .alloc_done               (alloc_done[1]),
    .alloc_ok                 (alloc_ok[1]),
    .alloc_id                 (alloc_id[7:4]),
    .free_req                 (free_req[1]),
    .free_id                  (free_id[7:4]),
    .codec_tx_start           (codec2_tx_start),
    .codec_tx_pid             (codec2_tx_pid),
    .codec_tx_kind            (codec2_tx_kind),
    .codec_tx_field           (codec2_tx_field),
    .codec_tx_expect_response (codec2_tx_expect_response),
    .codec_tx_byte_valid      (codec2_tx_byte_valid),
    .codec_tx_byte            (codec2_tx_byte),
    .codec_tx_payload_end     (codec2_tx_payload_end),
    .codec_tx_byte_take       (codec2_tx_byte_take),
    .codec_tx_done            (codec2_tx_done),
    .codec_keep_alive         (codec2_keep_alive),
    .codec_low_speed          (codec2_low_speed),
    .codec_rx_byte_valid      (codec2_rx_byte_valid),
    .codec_rx_byte            (codec2_rx_byte),
    .codec_rx_end             (codec2_rx_end),
    .codec_rx_ok              (codec2_rx_ok),
    .codec_rx_pid             (codec2_rx_pid),
    .codec_rx_timeout         (codec2_rx_timeout),
    .codec_busy               (codec2_busy),
    .codec_cancel             (codec2_cancel),
    .tt_busy                  (tt_busy[2]),
    .descriptors_in_use       (tt_descriptors[11:6]),
    .buffers_in_use           (tt2_buffers_in_use)
  );

  assign tt_buffers[7:4] = {2'b00, tt2_buffers_in_use};

  fs_codec u_fs_codec2 (
    .clk                (tt_clk[2]),
    .rst_n              (core_rst_sync_n),
    .low_speed          (codec2_low_speed),
    .tx_start           (codec2_tx_start),
    .tx_pid             (codec2_tx_pid),
    .tx_kind            (codec2_tx_kind),
    .tx_field           (codec2_tx_field),
    .tx_expect_response (codec2_tx_expect_response),
    .tx_byte_valid      (codec2_tx_byte_valid),
    .tx_byte            (codec2_tx_byte),
    .tx_payload_end     (codec2_tx_payload_end),
    .tx_byte_take       (codec2_tx_byte_take),
    .tx_done            (codec2_tx_done),
    .keep_alive         (codec2_keep_alive),
    .cancel             (codec2_cancel),
    .linestate          (linestate[5:4]),
    .rx_byte_valid      (codec2_rx_byte_valid),
    .rx_byte            (codec2_rx_byte),
    .rx_end             (codec2_rx_end),
    .rx_ok              (codec2_rx_ok),
    .rx_pid             (codec2_rx_pid),
    .rx_timeout         (codec2_rx_timeout),
    .fs_data            (codec2_fs_data),
    .fs_valid           (codec2_fs_valid),
    .fs_last            (codec2_fs_last),
    .fs_bits            (codec2_fs_bits),
    .line_drive         (codec2_line_drive),
    .line_driven        (codec2_line_driven),
    .busy               (codec2_busy)
  );

  assign tt_clk_en[2] = tt_busy[2] | codec2_busy | dec_target[2] | fs_sof_due | tt_clear[2];

  // Translator 3
  wire        codec3_tx_start;
  wire [3:0]  codec3_tx_pid;
  wire [1:0]  codec3_tx_kind;
  wire [10:0] codec3_tx_field;
  wire        codec3_tx_expect_response;
  wire        codec3_tx_byte_valid;
  wire [7:0]  codec3_tx_byte;
  wire        codec3_tx_payload_end;
  wire        codec3_tx_byte_take;
  wire        codec3_tx_done;
  wire        codec3_keep_alive;
  wire        codec3_low_speed;
  wire        codec3_rx_byte_valid;
  wire [7:0]  codec3_rx_byte;
  wire        codec3_rx_end;
  wire        codec3_rx_ok;
  wire [3:0]  codec3_rx_pid;
  wire        codec3_rx_timeout;
  wire        codec3_busy;
  wire        codec3_cancel;
  wire [7:0]  codec3_fs_data;
  wire        codec3_fs_valid;
  wire        codec3_fs_last;
  wire [2:0]  codec3_fs_bits;
  wire [1:0]  codec3_line_drive;
  wire        codec3_line_driven;
  wire [1:0]  tt3_buffers_in_use;

  transaction_translator #(
    .TT_NUMBER      (3),
    .TT_DESCRIPTORS (TT_DESCRIPTORS)
  ) u_tt3 (
    .clk                      (tt_clk[3]),
    .rst_n                    (core_rst_sync_n),
    .port_enable              (port_enable[3]),
    .port_speed               (port_speed[6:5]),
    .port_suspend             (port_suspend[3]),
    .clear                    (tt_clear[3]),
    .uframe                   (uframe),
    .frame_number             (frame_number),
    .fs_sof_due               (fs_sof_due),
    .dec_selected             (dec_target[3]),
    .dec_split_valid          (dec_split_valid),
    .dec_split_sc             (dec_split_sc),
    .dec_split_et             (dec_split_et),
    .dec_token_valid          (dec_token_valid),
    .dec_pid                  (dec_pid),
    .dec_addr                 (dec_addr),
    .dec_endp                 (dec_endp),
    .dec_data_start           (dec_data_start),
    .dec_byte_valid           (dec_byte_valid),
    .dec_byte                 (dec_byte),
    .dec_data_end             (dec_data_end),
    .dec_crc_ok               (dec_crc_ok),
    .enc_req                  (enc_req[3]),
    .enc_pid                  (enc_pid[15:12]),
    .enc_has_data             (enc_has_data[3]),
    .enc_byte                 (enc_byte[31:24]),
    .enc_byte_valid           (enc_byte_valid[3]),
    .enc_byte_last            (enc_byte_last[3]),
    .enc_byte_ready           (enc_byte_ready[3]),
    .enc_done                 (enc_done[3]),
    .access_req               (access_req[3]),
    .access_write             (access_write[3]),
    .access_addr              (access_addr[31:24]),
    .access_wdata             (access_wdata[127:96]),
    .access_grant             (access_grant[3]),
    .read_valid               (read_valid[3]),
    .read_data                (read_data),
    .alloc_req                (alloc_req[2]),
    .alloc_done               (alloc_done[2]),
    .alloc_ok                 (alloc_ok[2]),
    .alloc_id                 (alloc_id[11:8]),
    .free_req                 (free_req[2]),
    .free_id                  (free_id[11:8]),
    .codec_tx_start           (codec3_tx_start),
    .codec_tx_pid             (codec3_tx_pid),
    .codec_tx_kind            (codec3_tx_kind),
    .codec_tx_field           (codec3_tx_field),
    .codec_tx_expect_response (codec3_tx_expect_response),
    .codec_tx_byte_valid      (codec3_tx_byte_valid),
    .codec_tx_byte            (codec3_tx_byte),
    .codec_tx_payload_end     (codec3_tx_payload_end),
    .codec_tx_byte_take       (codec3_tx_byte_take),
    .codec_tx_done            (codec3_tx_done),
    .codec_keep_alive         (codec3_keep_alive),
    .codec_low_speed          (codec3_low_speed),
    .codec_rx_byte_valid      (codec3_rx_byte_valid),
    .codec_rx_byte            (codec3_rx_byte),
    .codec_rx_end             (codec3_rx_end),
    .codec_rx_ok              (codec3_rx_ok),
    .codec_rx_pid             (codec3_rx_pid),
    .codec_rx_timeout         (codec3_rx_timeout),
    .codec_busy               (codec3_busy),
    .codec_cancel             (codec3_cancel),
    .tt_busy                  (tt_busy[3]),
    .descriptors_in_use       (tt_descriptors[17:12]),
    .buffers_in_use           (tt3_buffers_in_use)
  );

  assign tt_buffers[11:8] = {2'b00, tt3_buffers_in_use};

  fs_codec u_fs_codec3 (
    .clk                (tt_clk[3]),
    .rst_n              (core_rst_sync_n),
    .low_speed          (codec3_low_speed),
    .tx_start           (codec3_tx_start),
    .tx_pid             (codec3_tx_pid),
    .tx_kind            (codec3_tx_kind),
    .tx_field           (codec3_tx_field),
    .tx_expect_response (codec3_tx_expect_response),
    .tx_byte_valid      (codec3_tx_byte_valid),
    .tx_byte            (codec3_tx_byte),
    .tx_payload_end     (codec3_tx_payload_end),
    .tx_byte_take       (codec3_tx_byte_take),
    .tx_done            (codec3_tx_done),
    .keep_alive         (codec3_keep_alive),
    .cancel             (codec3_cancel),
    .linestate          (linestate[7:6]),
    .rx_byte_valid      (codec3_rx_byte_valid),
    .rx_byte            (codec3_rx_byte),
    .rx_end             (codec3_rx_end),
    .rx_ok              (codec3_rx_ok),
    .rx_pid             (codec3_rx_pid),
    .rx_timeout         (codec3_rx_timeout),
    .fs_data            (codec3_fs_data),
    .fs_valid           (codec3_fs_valid),
    .fs_last            (codec3_fs_last),
    .fs_bits            (codec3_fs_bits),
    .line_drive         (codec3_line_drive),
    .line_driven        (codec3_line_driven),
    .busy               (codec3_busy)
  );

  assign tt_clk_en[3] = tt_busy[3] | codec3_busy | dec_target[3] | fs_sof_due | tt_clear[3];

  // Transmit ports
  tx_port #(.FS(0)) u_tx_up (
    .clk          (stream_clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .load         (tx_load[0]),
    .load_data    (tx_load_data[3:0]),
    .load_valid   (tx_load_valid[0]),
    .tx_data      (up_tx_data),
    .tx_valid     (up_tx_valid),
    .drive        (tx_drive[1:0]),
    .tx_linestate (up_tx_linestate),
    .fs_data      (8'd0),
    .fs_valid     (1'b0),
    .fs_last      (1'b0),
    .fs_bits      (3'd0),
    .tx_fs_data   (),
    .tx_fs_valid  (),
    .tx_fs_last   (),
    .tx_fs_bits   ()
  );

  // Keep-alive drive, for the line filters
  assign codec_driven = {codec3_line_driven, codec2_line_driven, codec1_line_driven};

  // The translator's keep-alive drive takes the line over the repeater's drive.
  wire [1:0] dn1_drive;

  assign dn1_drive = (codec1_line_drive != 2'b00) ? codec1_line_drive : tx_drive[3:2];

  tx_port #(.FS(1)) u_tx_dn1 (
    .clk          (stream_clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .load         (tx_load[1]),
    .load_data    (tx_load_data[7:4]),
    .load_valid   (tx_load_valid[1]),
    .tx_data      (dn1_tx_data),
    .tx_valid     (dn1_tx_valid),
    .drive        (dn1_drive),
    .tx_linestate (dn1_tx_linestate),
    .fs_data      (codec1_fs_data),
    .fs_valid     (codec1_fs_valid),
    .fs_last      (codec1_fs_last),
    .fs_bits      (codec1_fs_bits),
    .tx_fs_data   (dn1_tx_fs_data),
    .tx_fs_valid  (dn1_tx_fs_valid),
    .tx_fs_last   (dn1_tx_fs_last),
    .tx_fs_bits   (dn1_tx_fs_bits)
  );

  // The translator's keep-alive drive takes the line over the repeater's drive.
  wire [1:0] dn2_drive;

  assign dn2_drive = (codec2_line_drive != 2'b00) ? codec2_line_drive : tx_drive[5:4];

  tx_port #(.FS(1)) u_tx_dn2 (
    .clk          (stream_clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .load         (tx_load[2]),
    .load_data    (tx_load_data[11:8]),
    .load_valid   (tx_load_valid[2]),
    .tx_data      (dn2_tx_data),
    .tx_valid     (dn2_tx_valid),
    .drive        (dn2_drive),
    .tx_linestate (dn2_tx_linestate),
    .fs_data      (codec2_fs_data),
    .fs_valid     (codec2_fs_valid),
    .fs_last      (codec2_fs_last),
    .fs_bits      (codec2_fs_bits),
    .tx_fs_data   (dn2_tx_fs_data),
    .tx_fs_valid  (dn2_tx_fs_valid),
    .tx_fs_last   (dn2_tx_fs_last),
    .tx_fs_bits   (dn2_tx_fs_bits)
  );

  // The translator's keep-alive drive takes the line over the repeater's drive.
  wire [1:0] dn3_drive;

  assign dn3_drive = (codec3_line_drive != 2'b00) ? codec3_line_drive : tx_drive[7:6];

  tx_port #(.FS(1)) u_tx_dn3 (
    .clk          (stream_clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .load         (tx_load[3]),
    .load_data    (tx_load_data[15:12]),
    .load_valid   (tx_load_valid[3]),
    .tx_data      (dn3_tx_data),
    .tx_valid     (dn3_tx_valid),
    .drive        (dn3_drive),
    .tx_linestate (dn3_tx_linestate),
    .fs_data      (codec3_fs_data),
    .fs_valid     (codec3_fs_valid),
    .fs_last      (codec3_fs_last),
    .fs_bits      (codec3_fs_bits),
    .tx_fs_data   (dn3_tx_fs_data),
    .tx_fs_valid  (dn3_tx_fs_valid),
    .tx_fs_last   (dn3_tx_fs_last),
    .tx_fs_bits   (dn3_tx_fs_bits)
  );

  // Port control outputs
  assign up_tx_suspend  = hub_suspend;
  assign dn1_tx_enable  = port_enable[1];
  assign dn2_tx_enable  = port_enable[2];
  assign dn3_tx_enable  = port_enable[3];
  assign dn1_tx_speed   = port_speed[2:1];
  assign dn2_tx_speed   = port_speed[4:3];
  assign dn3_tx_speed   = port_speed[6:5];
  assign dn1_tx_suspend = port_suspend[1];
  assign dn2_tx_suspend = port_suspend[2];
  assign dn3_tx_suspend = port_suspend[3];

  // Registers
  apb_regs u_apb_regs (
    .apb_pclk          (apb_tree),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clk),
    .regs_clk          (regs_clk),
    .core_rst_n        (core_rst_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .test_mode         (test_mode),
    .regs_clock_enable (regs_clk_en),
    .hub_address       (hub_address),
    .hub_suspend       (hub_suspend),
    .port_enable       (port_enable),
    .port_speed        (port_speed),
    .port_suspend      (port_suspend),
    .port_reset        (port_reset),
    .tt_clear          (tt_clear),
    .sof_lost_clear    (sof_lost_clear),
    .resume_clear      (resume_clear),
    .chirp_clear       (chirp_clear),
    .babble_clear      (babble_clear),
    .timer_locked      (timer_locked),
    .sof_lost          (sof_lost),
    .frame_number      (frame_number),
    .uframe            (uframe),
    .uframe_length     (uframe_length),
    .resume_seen       (resume_seen),
    .connect           (connect),
    .chirp_seen        (chirp_seen),
    .babble_disabled   (babble_disabled),
    .tt_descriptors    (tt_descriptors),
    .tt_buffers        (tt_buffers),
    .tt_busy           (tt_busy),
    .link_status       (link_status)
  );

endmodule
