// Receive checker. Every flit from the fabric is registered on the always-on clock, corrected and framing-checked,
// and registered again with its type, error flags and the result of its sequence compare. The raw sequence is compared
// with all 16 expected entries while the syndrome is formed, and the correction mask then adjusts the results. The
// gated stage behind it keeps each node's expected sequence and drop mode and the one open packet, writes accepted
// response beats toward the receive buffer, and tells the ACK generator what to send.
module niu_rx_check
  import niu_pkg::*;
(
  input  logic         clk,
  input  logic         clk_on,
  input  logic         rst_n,

  input  logic [79:0]  link_in_flit,
  output logic         link_active,
  input  logic [1:0]   epoch,

  output logic         rx_ack_valid,
  output logic [9:0]   rx_ack_seq,
  output logic         rx_nack_valid,
  output logic [9:0]   rx_nack_seq,
  output logic         link_ready_seen,

  output logic         acc_valid,
  output logic [3:0]   acc_node,
  output logic [9:0]   acc_seq,
  output logic         nack_req,
  output logic [3:0]   nack_node,
  output logic [9:0]   nack_seq,
  output logic         marker_seen,
  output logic [3:0]   marker_node,

  output logic         wr_valid,
  output logic [71:0]  wr_code,
  output logic [3:0]   wr_node,
  output logic [3:0]   wr_id,
  output logic [1:0]   wr_resp,
  output logic         wr_write,
  output logic [3:0]   wr_beat,
  output logic         wr_last,
  output logic         commit,
  output logic         wr_abort,
  input  logic [9:0]   buffer_free,

  output logic         cfg_req_valid,
  output cfg_request_t cfg_req,

  output logic         ev_corrected,
  output logic         ev_uncorrectable,
  output logic         ev_framing,
  output logic         ev_gap,
  output logic         ev_dropped,
  output logic         busy
);

  // Per-node state, written by the gated stage
  logic [9:0]  expected [16];
  logic [15:0] dropping;

  // Link input register
  logic [79:0] in_flit;

  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      in_flit <= '0;
    end else begin
      in_flit <= link_in_flit;
    end
  end

  // Syndrome and correction
  logic [63:0] in_payload;
  logic [7:0]  in_check;
  logic [7:0]  in_framing;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic [7:0]  check_flip;
  logic        in_uncorrectable;
  logic        in_corrected;
  logic        in_frame_error;
  logic [63:0] fixed_payload;
  logic [7:0]  fixed_check;

  assign in_payload       = in_flit[63:0];
  assign in_check         = in_flit[71:64];
  assign in_framing       = in_flit[79:72];
  assign syndrome         = ecc_syndrome(in_payload, in_check);
  assign flip             = ecc_flip_mask(syndrome);
  assign check_flip       = ($countones(syndrome) == 1) ? syndrome : 8'd0;
  assign in_uncorrectable = ecc_uncorrectable(syndrome);
  assign in_corrected     = (syndrome != 8'd0) && !in_uncorrectable;
  assign in_frame_error   = !frame_valid(in_framing);
  assign fixed_payload    = in_payload ^ flip;
  assign fixed_check      = in_check ^ check_flip;

  // Raw sequence against every node, in parallel with the syndrome
  logic [9:0]  seq_diff [16];
  logic [9:0]  seq_near [16];
  logic [15:0] seq_same;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      seq_diff[n] = in_payload[9:0] ^ expected[n];
      seq_same[n] = (seq_diff[n] == 10'd0);
      for (int k = 0; k < 10; k++) begin
        seq_near[n][k] = (seq_diff[n] == (10'd1 << k));
      end
    end
  end

  // Correction mask adjusts the results and the raw node picks one. A corrected
  // sequence bit turns a raw hit into a miss, and a raw miss in exactly that bit
  // into a hit. A corrected node bit is rare, and a select by the corrected node
  // would come late, so such a header is compared again in the gated stage.
  logic        seq_flipped;
  logic [15:0] seq_hit;
  logic        node_flipped;
  logic        in_match;

  assign seq_flipped  = (flip[9:0] != 10'd0);
  assign node_flipped = (flip[13:10] != 4'd0);

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      seq_hit[n] = (seq_same[n] && !seq_flipped) || ((seq_near[n] & flip[9:0]) != 10'd0);
    end
  end

  assign in_match = seq_hit[in_payload[13:10]];

  // Our own stream's ACK and NACK
  logic in_control;
  logic in_ack;
  logic in_nack;

  assign in_control = !in_frame_error && !in_uncorrectable && (in_framing[3:0] == FT_CONTROL);
  assign in_ack     = in_control && (fixed_payload[17:14] == CTRL_ACK);
  assign in_nack    = in_control && (fixed_payload[17:14] == CTRL_NACK);

  // Decode register
  logic        dec_active;
  logic [3:0]  dec_type;
  logic        dec_frame_error;
  logic        dec_uncorrectable;
  logic        dec_corrected;
  logic [63:0] dec_payload;
  logic [7:0]  dec_check;
  logic        dec_match;
  logic        dec_node_flipped;
  logic        dec_ack;
  logic        dec_nack;

  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      dec_active        <= 1'b0;
      dec_type          <= FT_IDLE;
      dec_frame_error   <= 1'b0;
      dec_uncorrectable <= 1'b0;
      dec_corrected     <= 1'b0;
      dec_payload       <= '0;
      dec_check         <= '0;
      dec_match         <= 1'b0;
      dec_node_flipped  <= 1'b0;
      dec_ack           <= 1'b0;
      dec_nack          <= 1'b0;
    end else begin
      dec_active        <= (in_flit != '0);
      dec_type          <= in_framing[3:0];
      dec_frame_error   <= in_frame_error;
      dec_uncorrectable <= in_uncorrectable;
      dec_corrected     <= in_corrected;
      dec_payload       <= fixed_payload;
      dec_check         <= fixed_check;
      dec_match         <= in_match;
      dec_node_flipped  <= node_flipped;
      dec_ack           <= in_ack;
      dec_nack          <= in_nack;
    end
  end

  assign rx_ack_valid  = dec_ack;
  assign rx_ack_seq    = dec_payload[9:0];
  assign rx_nack_valid = dec_nack;
  assign rx_nack_seq   = dec_payload[9:0];

  // Wakes the gated stage for the flit behind these registers
  assign link_active = (in_flit != '0) || dec_active;

  // Flit classes. Until the LINK_READY of our epoch has come, every other flit
  // is left over from the link before our reset and is ignored.
  logic linked;
  logic dec_control;
  logic dec_good;
  logic dec_bad;
  logic is_single;
  logic is_header;
  logic is_data;
  logic is_tail;
  logic is_strobe;
  logic is_body;
  logic is_control;

  assign dec_control = dec_active && !dec_frame_error && !dec_uncorrectable && (dec_type == FT_CONTROL);
  assign dec_good    = dec_active && linked && !dec_frame_error && !dec_uncorrectable;
  assign dec_bad     = dec_active && linked && (dec_frame_error || dec_uncorrectable);
  assign is_single   = dec_good && (dec_type == FT_SINGLE);
  assign is_header   = dec_good && (dec_type == FT_HEAD_REQ || dec_type == FT_HEAD_RSP || dec_type == FT_HEAD_CFG || dec_type == FT_SINGLE);
  assign is_data     = dec_good && (dec_type == FT_DATA);
  assign is_tail     = dec_good && (dec_type == FT_TAIL);
  assign is_strobe   = dec_good && (dec_type == FT_STROBE);
  assign is_body     = is_data || is_tail || is_strobe;
  assign is_control  = dec_good && (dec_type == FT_CONTROL);

  // Header and control fields
  logic [9:0]  head_seq;
  logic [3:0]  head_node;
  logic [3:0]  head_id;
  logic [2:0]  head_opcode;
  logic [3:0]  head_len;
  logic [1:0]  head_resp;
  logic [7:0]  head_index;
  logic [1:0]  head_epoch;
  logic [3:0]  control_kind;

  assign head_seq     = dec_payload[9:0];
  assign head_node    = dec_payload[13:10];
  assign head_id      = dec_payload[17:14];
  assign head_opcode  = dec_payload[20:18];
  assign head_len     = dec_payload[24:21];
  assign head_resp    = dec_payload[34:33];
  assign head_index   = dec_payload[42:35];
  assign head_epoch   = dec_payload[63:62];
  assign control_kind = dec_payload[17:14];

  // Open packet
  logic        pkt_open;
  logic        pkt_discard;
  logic        pkt_store;
  logic        pkt_config;
  logic        pkt_count_drop;
  logic [3:0]  pkt_node;
  logic [3:0]  pkt_id;
  logic [1:0]  pkt_resp;
  logic [3:0]  pkt_len;
  logic [3:0]  pkt_beats;
  logic [9:0]  pkt_seq;
  logic [9:0]  pkt_head_seq;
  logic [7:0]  pkt_index;

  // Last cycle's sequence update and rollback, for the header behind them
  logic        bypass_valid;
  logic [3:0]  bypass_node;
  logic [9:0]  bypass_seq;
  logic [4:0]  rollback;

  // Sequence position of the flit's node
  logic [9:0]  node_expected;
  logic        node_dropping;
  logic [9:0]  distance;
  logic        at_or_behind;
  logic        bypass_hit;
  logic        seq_ok;

  assign node_expected = expected[head_node];
  assign node_dropping = dropping[head_node];
  assign distance      = node_expected - head_seq;
  assign at_or_behind  = !distance[9] || (distance[8:0] == 9'd0);
  assign bypass_hit    = bypass_valid && (bypass_node == head_node);
  assign seq_ok        = dec_node_flipped ? (distance == 10'd0) : bypass_hit ? (head_seq == bypass_seq) : dec_match;

  // Flit in the open packet
  logic live;
  logic live_error;
  logic live_data;
  logic live_tail;

  assign live       = pkt_open && !pkt_discard;
  assign live_error = live && (dec_bad || is_header || is_strobe || (is_data && pkt_beats == pkt_len) || (is_tail && pkt_beats != pkt_len));
  assign live_data  = live && is_data && (pkt_beats != pkt_len);
  assign live_tail  = live && is_tail && (pkt_beats == pkt_len);

  // Header outside an accepted packet
  logic fresh_header;
  logic head_accept;
  logic head_duplicate;
  logic head_gap;

  assign fresh_header   = is_header && !live;
  assign head_accept    = fresh_header && !node_dropping && seq_ok;
  assign head_duplicate = fresh_header && !node_dropping && !seq_ok && at_or_behind;
  assign head_gap       = fresh_header && !node_dropping && !seq_ok && !at_or_behind;

  // What an accepted packet is for
  logic       read_response;
  logic       write_response;
  logic       config_request;
  logic [9:0] head_words;
  logic [9:0] room;
  logic       fits;
  logic       head_store;

  assign read_response  = (dec_type == FT_HEAD_RSP) && (head_opcode == OP_RSP_READ);
  assign write_response = (dec_type == FT_SINGLE) && (head_opcode == OP_RSP_WRITE);
  assign config_request = (head_node == SAFETY_NODE) && (((dec_type == FT_HEAD_CFG) && (head_opcode == OP_CFG_WRITE) && (head_len == 4'd0)) || ((dec_type == FT_SINGLE) && (head_opcode == OP_CFG_READ)));
  assign head_words     = (dec_type == FT_SINGLE) ? 10'd1 : {6'd0, head_len} + 10'd1;

  // The buffer's count does not yet hold the word we are writing now, nor the
  // words that the abort we are sending gives back.
  assign room       = buffer_free + {5'd0, rollback};
  assign fits       = (head_words + {9'd0, wr_valid}) <= room;
  assign head_store = (head_epoch == epoch) && (read_response || write_response) && fits;

  // Control flits from the fabric. A marker below E from a node that is not
  // dropping tells us that our last ACK to it was lost, so we send it again.
  logic marker;
  logic marker_end;
  logic marker_behind;
  logic marker_close;
  logic link_ready;
  logic control_other;

  assign marker        = is_control && (control_kind == CTRL_REPLAY);
  assign marker_end    = marker && node_dropping && at_or_behind;
  assign marker_behind = marker && !node_dropping && at_or_behind && (head_seq != node_expected);
  assign marker_close  = marker && pkt_open && (pkt_node == head_node);
  assign link_ready    = dec_control && (control_kind == CTRL_LINK_READY) && (head_seq[1:0] == epoch);
  assign control_other = is_control && (control_kind == CTRL_LINK_INIT || control_kind == 4'd0 || control_kind > CTRL_LINK_READY);

  // Link up from the LINK_READY of our epoch; one of another epoch is ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linked <= 1'b0;
    end else if (link_ready) begin
      linked <= 1'b1;
    end
  end

  // Expected sequence update at the end of an accepted packet
  logic       seq_write;
  logic [3:0] seq_write_node;
  logic [9:0] seq_write_value;

  assign seq_write       = (head_accept && is_single) || live_tail;
  assign seq_write_node  = live_tail ? pkt_node : head_node;
  assign seq_write_value = live_tail ? pkt_seq + 10'd1 : head_seq + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        expected[n] <= '0;
      end
      bypass_valid <= 1'b0;
      bypass_node  <= '0;
      bypass_seq   <= '0;
    end else begin
      if (seq_write) begin
        expected[seq_write_node] <= seq_write_value;
      end
      bypass_valid <= seq_write;
      bypass_node  <= seq_write_node;
      bypass_seq   <= seq_write_value;
    end
  end

  // Drop mode: from an error of the node until its replay marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= '0;
    end else begin
      if (live_error) begin
        dropping[pkt_node] <= 1'b1;
      end
      if (head_gap) begin
        dropping[head_node] <= 1'b1;
      end
      if (marker_end) begin
        dropping[head_node] <= 1'b0;
      end
    end
  end

  // Open packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_open       <= 1'b0;
      pkt_discard    <= 1'b0;
      pkt_store      <= 1'b0;
      pkt_config     <= 1'b0;
      pkt_count_drop <= 1'b0;
      pkt_node       <= '0;
      pkt_id         <= '0;
      pkt_resp       <= '0;
      pkt_len        <= '0;
      pkt_beats      <= '0;
      pkt_seq        <= '0;
      pkt_head_seq   <= '0;
      pkt_index      <= '0;
    end else if (fresh_header) begin
      pkt_open       <= !is_single;
      pkt_discard    <= !head_accept;
      pkt_store      <= head_store;
      pkt_config     <= config_request;
      pkt_count_drop <= !head_store && !config_request;
      pkt_node       <= head_node;
      pkt_id         <= head_id;
      pkt_resp       <= head_resp;
      pkt_len        <= head_len;
      pkt_beats      <= '0;
      pkt_seq        <= head_seq + 10'd1;
      pkt_head_seq   <= head_seq;
      pkt_index      <= head_index;
    end else if (live_error) begin
      // A header or a short tail ends the packet; the rest of a broken packet is dropped silently
      pkt_open    <= !(is_header || is_tail);
      pkt_discard <= 1'b1;
    end else if (marker_close) begin
      pkt_open <= 1'b0;
    end else if (live_data) begin
      pkt_beats <= pkt_beats + 4'd1;
      pkt_seq   <= pkt_seq + 10'd1;
    end else if (is_tail && pkt_open) begin
      pkt_open <= 1'b0;
    end
  end

  // Writes toward the receive buffer. An error gives back the open packet's
  // words, and so does its node's marker, since the replay brings them again.
  logic        write_beat;
  logic        write_single;
  logic        write_abort;

  assign write_beat   = (live_data || live_tail) && pkt_store;
  assign write_single = head_accept && is_single && head_store;
  assign write_abort  = (live_error || (marker_close && !pkt_discard)) && pkt_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_code  <= '0;
      wr_node  <= '0;
      wr_id    <= '0;
      wr_resp  <= '0;
      wr_write <= 1'b0;
      wr_beat  <= '0;
      wr_last  <= 1'b0;
      commit   <= 1'b0;
      wr_abort    <= 1'b0;
      rollback <= '0;
    end else begin
      wr_valid <= write_beat || write_single;
      if (live) begin
        wr_code  <= {dec_check, dec_payload};
        wr_node  <= pkt_node;
        wr_id    <= pkt_id;
        wr_resp  <= pkt_resp;
        wr_write <= 1'b0;
        wr_beat  <= pkt_beats;
        wr_last  <= live_tail;
      end else begin
        wr_code  <= '0;
        wr_node  <= head_node;
        wr_id    <= head_id;
        wr_resp  <= head_resp;
        wr_write <= 1'b1;
        wr_beat  <= '0;
        wr_last  <= 1'b1;
      end
      commit   <= write_single || (live_tail && pkt_store);
      wr_abort <= write_abort;
      rollback <= write_abort ? {1'b0, pkt_beats} : 5'd0;
    end
  end

  // Reports toward the ACK generator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid       <= 1'b0;
      acc_node        <= '0;
      acc_seq         <= '0;
      nack_req        <= 1'b0;
      nack_node       <= '0;
      nack_seq        <= '0;
      marker_seen     <= 1'b0;
      marker_node     <= '0;
      link_ready_seen <= 1'b0;
    end else begin
      acc_valid <= (head_accept && is_single) || live_tail || head_duplicate || marker_behind;
      if (live_tail) begin
        acc_node <= pkt_node;
        acc_seq  <= pkt_seq;
      end else if (head_duplicate || marker_behind) begin
        acc_node <= head_node;
        acc_seq  <= node_expected - 10'd1;
      end else begin
        acc_node <= head_node;
        acc_seq  <= head_seq;
      end
      nack_req <= live_error || head_gap;
      if (live_error) begin
        nack_node <= pkt_node;
        nack_seq  <= pkt_head_seq;
      end else begin
        nack_node <= head_node;
        nack_seq  <= node_expected;
      end
      marker_seen     <= marker_end;
      marker_node     <= head_node;
      link_ready_seen <= link_ready;
    end
  end

  // Configuration requests from the safety manager
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_valid <= 1'b0;
      cfg_req       <= '0;
    end else begin
      cfg_req_valid <= (head_accept && is_single && config_request) || (live_tail && pkt_config);
      if (live_tail) begin
        cfg_req.write  <= 1'b1;
        cfg_req.node   <= pkt_node;
        cfg_req.axi_id <= pkt_id;
        cfg_req.index  <= pkt_index;
        cfg_req.data   <= dec_payload[31:0];
      end else begin
        cfg_req.write  <= 1'b0;
        cfg_req.node   <= head_node;
        cfg_req.axi_id <= head_id;
        cfg_req.index  <= head_index;
        cfg_req.data   <= '0;
      end
    end
  end

  // Events
  logic drop_event;

  assign drop_event = ((dec_bad || is_body) && !pkt_open) || (live && is_header) || (head_accept && is_single && !head_store && !config_request) || (live_tail && pkt_count_drop) || control_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_corrected     <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_framing       <= 1'b0;
      ev_gap           <= 1'b0;
      ev_dropped       <= 1'b0;
    end else begin
      ev_corrected     <= dec_active && dec_corrected;
      ev_uncorrectable <= dec_active && dec_uncorrectable;
      ev_framing       <= dec_active && dec_frame_error;
      ev_gap           <= live_error || head_gap;
      ev_dropped       <= drop_event;
    end
  end

  assign busy = pkt_open || (dropping != '0) || link_active || wr_valid || commit || wr_abort || acc_valid || nack_req || marker_seen || link_ready_seen || cfg_req_valid || ev_corrected || ev_uncorrectable || ev_framing || ev_gap || ev_dropped;

  // The checker never gives back words in the cycle that it writes one
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_abort && (wr_valid || commit)));

endmodule
