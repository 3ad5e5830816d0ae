// Fabric domain: transmit path, replay, receive path and configuration
module niu_fab_core
  import niu_pkg::*;
#(
  parameter int W_DEPTH    = 24,
  parameter int FIFO_DEPTH = 16,
  localparam int CW        = $clog2(FIFO_DEPTH + 1),
  localparam int WCW       = $clog2(W_DEPTH + 1),
  localparam int WIW       = $clog2(W_DEPTH)
) (
  input  logic                   clk,
  input  logic                   clk_on,
  input  logic                   rst_n,

  input  logic [79:0]            link_in_flit,
  output logic [79:0]            link_out_flit,

  input  logic                   aw_valid,
  input  aw_entry_t              aw_data,
  output logic                   aw_pop,
  input  w_entry_t               w_data,
  input  logic [WCW-1:0]         w_count,
  input  logic [W_DEPTH*W_W-1:0] w_entries,
  input  logic [WIW-1:0]         w_index,
  output logic                   w_pop,
  input  logic                   ar_valid,
  input  ar_entry_t              ar_data,
  output logic                   ar_pop,

  output logic                   r_push,
  output r_entry_t               r_data,
  input  logic [CW-1:0]          r_free,
  output logic                   b_push,
  output b_entry_t               b_data,
  input  logic [CW-1:0]          b_free,

  input  logic                   ready,
  input  logic                   flush_req,
  input  logic                   host_reset,
  output logic                   flush_ok,
  input  logic [1:0]             epoch,

  output logic                   busy,
  output logic                   link_active,
  output logic                   fault_shadow,
  output logic                   fault_link
);

  // Settings from the configuration registers
  logic [15:0] replay_timeout;
  logic [15:0] nack_timeout;
  logic [4:0]  ack_count;
  logic [15:0] ack_timeout;
  logic        selftest_shadow;
  logic        selftest_code;
  logic        selftest_code_done;

  // Our own stream's acknowledgements, from the decode register
  logic        rx_ack_valid;
  logic [9:0]  rx_ack_seq;
  logic        rx_nack_valid;
  logic [9:0]  rx_nack_seq;

  // Control flits waiting for a slot on the link
  logic        ctrl_valid;
  logic [79:0] ctrl_flit;
  logic        ctrl_taken;
  logic        ctrl_pending;
  logic        link_up;

  // Packetizer and replay
  logic        pk_start;
  packet_t     pk_packet;
  logic        pk_ready;
  logic        pk_busy;
  logic [1:0]  pk_strobe_group;
  logic [63:0] pk_strobe_word;
  logic        pk_w_pop;
  logic        pk_valid;
  logic [79:0] pk_flit;
  logic [9:0]  pk_seq;
  logic        tx_hold;
  logic [9:0]  tx_window_free;
  logic        tx_busy;

  // Receive buffer readout against the outstanding table
  logic        rsp_start;
  logic        rsp_write;
  logic [3:0]  rsp_id;
  logic [3:0]  rsp_node;
  logic        rsp_expected;
  logic        rsp_deliver;
  logic        rsp_word;
  logic        rsp_done;

  // Configuration requests and responses
  logic          cfg_req_valid;
  cfg_request_t  cfg_req;
  logic          cfg_rsp_valid;
  cfg_response_t cfg_rsp;
  logic          cfg_rsp_taken;

  // Events for the counters and sticky flags
  logic        ev_replay_nack;
  logic        ev_replay_timeout;
  logic        ev_replay_fault;
  logic        ev_shadow_mismatch;
  logic        ev_corrected;
  logic        ev_uncorrectable;
  logic        ev_framing;
  logic        ev_gap;
  logic        ev_dropped;
  logic        ev_check_dropped;
  logic        ev_buffer_dropped;
  logic        ev_buffer_corrected;
  logic        ev_buffer_fault;

  // Busy terms for the root gate
  logic        tracker_busy;
  logic        rx_busy;
  logic        ack_busy;
  logic        buffer_busy;
  logic        config_busy;

  // Replay buffer macros
  logic        replay_ram_en;
  logic        replay_ram_we;
  logic [8:0]  replay_ram_addr;
  logic [95:0] replay_ram_wdata;
  logic [95:0] replay_ram_rdata;
  logic [8:0]  replay_ram_raddr;

  // Receive buffer macros
  logic        rxbuf_wr_en;
  logic [8:0]  rxbuf_wr_addr;
  logic [95:0] rxbuf_wr_data;
  logic        rxbuf_rd_en;
  logic [8:0]  rxbuf_rd_addr;
  logic [95:0] rxbuf_rd_data;
  logic [8:0]  rxbuf_rd_raddr;

  // Receive path: accepted response flits toward the buffer
  logic        rx_wr_valid;
  logic [71:0] rx_wr_code;
  logic [3:0]  rx_wr_node;
  logic [3:0]  rx_wr_id;
  logic [1:0]  rx_wr_resp;
  logic        rx_wr_write;
  logic [3:0]  rx_wr_beat;
  logic        rx_wr_last;
  logic        rx_commit;
  logic        rx_abort;
  logic [9:0]  rx_buffer_free;

  // Receive path events toward the ACK generator
  logic        acc_valid;
  logic [3:0]  acc_node;
  logic [9:0]  acc_seq;
  logic        nack_req;
  logic [3:0]  nack_node;
  logic [9:0]  nack_seq;
  logic        marker_seen;
  logic [3:0]  marker_node;
  logic        link_ready_seen;

  // A lone control flit holds back only a back-to-back start. The tracker then
  // starts in the packetizer's idle cycle, and the flit leaves in the one free
  // slot after the tail instead of costing three. A queue still holds every start.
  logic ctrl_hold;

  assign ctrl_hold = ctrl_pending | (ctrl_valid & pk_busy);

  niu_txn_tracker #(.W_DEPTH(W_DEPTH)) u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready          (ready),
    .link_up        (link_up),
    .flush_req      (flush_req),
    .host_reset     (host_reset),
    .flush_ok       (flush_ok),
    .epoch          (epoch),
    .aw_valid       (aw_valid),
    .aw_data        (aw_data),
    .aw_pop         (aw_pop),
    .w_count        (w_count),
    .w_entries      (w_entries),
    .w_index        (w_index),
    .ar_valid       (ar_valid),
    .ar_data        (ar_data),
    .ar_pop         (ar_pop),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp        (cfg_rsp),
    .cfg_rsp_taken  (cfg_rsp_taken),
    .ctrl_valid     (ctrl_hold),
    .tx_hold        (tx_hold),
    .tx_window_free (tx_window_free),
    .pk_ready       (pk_ready),
    .pk_busy        (pk_busy),
    .pk_start       (pk_start),
    .pk_packet      (pk_packet),
    .pk_strobe_group(pk_strobe_group),
    .pk_strobe_word (pk_strobe_word),
    .rsp_start      (rsp_start),
    .rsp_write      (rsp_write),
    .rsp_id         (rsp_id),
    .rsp_node       (rsp_node),
    .rsp_expected   (rsp_expected),
    .rsp_deliver    (rsp_deliver),
    .rsp_word       (rsp_word),
    .rsp_done       (rsp_done),
    .busy           (tracker_busy)
  );

  niu_packetizer u_packetizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (tx_hold),
    .start        (pk_start),
    .packet       (pk_packet),
    .ready        (pk_ready),
    .busy         (pk_busy),
    .w_head       (w_data),
    .w_pop        (pk_w_pop),
    .strobe_group (pk_strobe_group),
    .strobe_word  (pk_strobe_word),
    .flit_valid   (pk_valid),
    .flit         (pk_flit),
    .flit_seq     (pk_seq)
  );

  assign w_pop = pk_w_pop;

  niu_shadow_check u_shadow (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (tx_hold),
    .start          (pk_start),
    .packet         (pk_packet),
    .w_head         (w_data),
    .strobe_word    (pk_strobe_word),
    .primary_ready  (pk_ready),
    .primary_busy   (pk_busy),
    .primary_w_pop  (pk_w_pop),
    .primary_group  (pk_strobe_group),
    .primary_valid  (pk_valid),
    .primary_flit   (pk_flit),
    .primary_seq    (pk_seq),
    .selftest       (selftest_shadow),
    .mismatch       (ev_shadow_mismatch)
  );

  niu_replay u_replay (
    .clk               (clk),
    .rst_n             (rst_n),
    .pk_valid          (pk_valid),
    .pk_flit           (pk_flit),
    .pk_seq            (pk_seq),
    .hold              (tx_hold),
    .window_free       (tx_window_free),
    .ctrl_valid        (ctrl_valid),
    .ctrl_flit         (ctrl_flit),
    .ctrl_taken        (ctrl_taken),
    .pk_busy           (pk_busy),
    .rx_ack_valid      (rx_ack_valid),
    .rx_ack_seq        (rx_ack_seq),
    .rx_nack_valid     (rx_nack_valid),
    .rx_nack_seq       (rx_nack_seq),
    .replay_timeout    (replay_timeout),
    .selftest_code     (selftest_code),
    .selftest_code_done(selftest_code_done),
    .ram_en            (replay_ram_en),
    .ram_we            (replay_ram_we),
    .ram_addr          (replay_ram_addr),
    .ram_wdata         (replay_ram_wdata),
    .ram_rdata         (replay_ram_rdata),
    .ram_raddr         (replay_ram_raddr),
    .link_out_flit     (link_out_flit),
    .ev_replay_nack    (ev_replay_nack),
    .ev_replay_timeout (ev_replay_timeout),
    .ev_replay_fault   (ev_replay_fault),
    .busy              (tx_busy)
  );

  // Port 1 of the replay buffer is never used: a replay reads while the packetizer is held
  niu_sram_512x96 u_replay_ram (
    .clk        (clk),
    .p0_en      (replay_ram_en),
    .p0_we      (replay_ram_we),
    .p0_addr    (replay_ram_addr),
    .p0_wdata   (replay_ram_wdata),
    .p0_rdata   (replay_ram_rdata),
    .p0_raddr   (replay_ram_raddr),
    .p1_en      (1'b0),
    .p1_addr    (9'd0),
    .p1_rdata   (),
    .p1_raddr   ()
  );

  niu_rx_check u_rx_check (
    .clk             (clk),
    .clk_on          (clk_on),
    .rst_n           (rst_n),
    .link_in_flit    (link_in_flit),
    .link_active     (link_active),
    .epoch           (epoch),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_seq      (rx_ack_seq),
    .rx_nack_valid   (rx_nack_valid),
    .rx_nack_seq     (rx_nack_seq),
    .link_ready_seen (link_ready_seen),
    .acc_valid       (acc_valid),
    .acc_node        (acc_node),
    .acc_seq         (acc_seq),
    .nack_req        (nack_req),
    .nack_node       (nack_node),
    .nack_seq        (nack_seq),
    .marker_seen     (marker_seen),
    .marker_node     (marker_node),
    .wr_valid        (rx_wr_valid),
    .wr_code         (rx_wr_code),
    .wr_node         (rx_wr_node),
    .wr_id           (rx_wr_id),
    .wr_resp         (rx_wr_resp),
    .wr_write        (rx_wr_write),
    .wr_beat         (rx_wr_beat),
    .wr_last         (rx_wr_last),
    .commit          (rx_commit),
    .wr_abort        (rx_abort),
    .buffer_free     (rx_buffer_free),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req         (cfg_req),
    .ev_corrected    (ev_corrected),
    .ev_uncorrectable(ev_uncorrectable),
    .ev_framing      (ev_framing),
    .ev_gap          (ev_gap),
    .ev_dropped      (ev_check_dropped),
    .busy            (rx_busy)
  );

  niu_ack_gen u_ack_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .ack_count      (ack_count),
    .ack_timeout    (ack_timeout),
    .nack_timeout   (nack_timeout),
    .acc_valid      (acc_valid),
    .acc_node       (acc_node),
    .acc_seq        (acc_seq),
    .nack_req       (nack_req),
    .nack_node      (nack_node),
    .nack_seq       (nack_seq),
    .marker_seen    (marker_seen),
    .marker_node    (marker_node),
    .link_ready_seen(link_ready_seen),
    .epoch          (epoch),
    .ready          (ready),
    .link_up        (link_up),
    .ctrl_valid     (ctrl_valid),
    .ctrl_flit      (ctrl_flit),
    .ctrl_pending   (ctrl_pending),
    .ctrl_taken     (ctrl_taken),
    .busy           (ack_busy)
  );

  niu_rx_buffer #(.FIFO_DEPTH(FIFO_DEPTH)) u_rx_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_reset      (host_reset),
    .wr_valid        (rx_wr_valid),
    .wr_code         (rx_wr_code),
    .wr_node         (rx_wr_node),
    .wr_id           (rx_wr_id),
    .wr_resp         (rx_wr_resp),
    .wr_write        (rx_wr_write),
    .wr_beat         (rx_wr_beat),
    .wr_last         (rx_wr_last),
    .commit          (rx_commit),
    .wr_abort        (rx_abort),
    .free            (rx_buffer_free),
    .ram_wr_en       (rxbuf_wr_en),
    .ram_wr_addr     (rxbuf_wr_addr),
    .ram_wr_data     (rxbuf_wr_data),
    .ram_rd_en       (rxbuf_rd_en),
    .ram_rd_addr     (rxbuf_rd_addr),
    .ram_rd_data     (rxbuf_rd_data),
    .ram_rd_raddr    (rxbuf_rd_raddr),
    .rsp_start       (rsp_start),
    .rsp_write       (rsp_write),
    .rsp_id          (rsp_id),
    .rsp_node        (rsp_node),
    .rsp_expected    (rsp_expected),
    .rsp_deliver     (rsp_deliver),
    .rsp_word        (rsp_word),
    .rsp_done        (rsp_done),
    .r_push          (r_push),
    .r_data          (r_data),
    .r_free          (r_free),
    .b_push          (b_push),
    .b_data          (b_data),
    .b_free          (b_free),
    .ev_corrected    (ev_buffer_corrected),
    .ev_fault        (ev_buffer_fault),
    .ev_dropped      (ev_buffer_dropped),
    .busy            (buffer_busy)
  );

  // Port 0 writes accepted flits at line rate while port 1 reads toward the host
  niu_sram_512x96 u_rx_ram (
    .clk        (clk),
    .p0_en      (rxbuf_wr_en),
    .p0_we      (rxbuf_wr_en),
    .p0_addr    (rxbuf_wr_addr),
    .p0_wdata   (rxbuf_wr_data),
    .p0_rdata   (),
    .p0_raddr   (),
    .p1_en      (rxbuf_rd_en),
    .p1_addr    (rxbuf_rd_addr),
    .p1_rdata   (rxbuf_rd_data),
    .p1_raddr   (rxbuf_rd_raddr)
  );

  niu_config u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req            (cfg_req),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp            (cfg_rsp),
    .cfg_rsp_taken      (cfg_rsp_taken),
    .replay_timeout     (replay_timeout),
    .nack_timeout       (nack_timeout),
    .ack_count          (ack_count),
    .ack_timeout        (ack_timeout),
    .selftest_shadow    (selftest_shadow),
    .selftest_code      (selftest_code),
    .selftest_code_done (selftest_code_done),
    .ev_replay_nack     (ev_replay_nack),
    .ev_replay_timeout  (ev_replay_timeout),
    .ev_replay_fault    (ev_replay_fault),
    .ev_shadow_mismatch (ev_shadow_mismatch),
    .ev_corrected       (ev_corrected),
    .ev_uncorrectable   (ev_uncorrectable),
    .ev_framing         (ev_framing),
    .ev_gap             (ev_gap),
    .ev_dropped         (ev_dropped),
    .ev_buffer_corrected(ev_buffer_corrected),
    .ev_buffer_fault    (ev_buffer_fault),
    .fault_shadow       (fault_shadow),
    .fault_link         (fault_link),
    .busy               (config_busy)
  );

  assign ev_dropped = ev_check_dropped | ev_buffer_dropped;

  // Registered so the root gate enable starts from a flop
  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= tracker_busy | tx_busy | rx_busy | ack_busy | buffer_busy | config_busy | !link_up;
    end
  end

endmodule
