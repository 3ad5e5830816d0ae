// Replay buffer control and the transmit multiplexer in front of the link output register.
// Every packetizer flit goes to the link and into the replay RAM at its sequence number.
// A NACK or a replay timeout holds the packetizer, sends a REPLAY marker and then the
// stored flits from E on, one a cycle, before new flits resume right behind them.
// Control flits go out between packets, or in a gap that we open in a replay.
module niu_replay
  import niu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pk_valid,
  input  logic [79:0] pk_flit,
  input  logic [9:0]  pk_seq,
  input  logic        pk_busy,
  output logic        hold,
  output logic [9:0]  window_free,

  input  logic        ctrl_valid,
  input  logic [79:0] ctrl_flit,
  output logic        ctrl_taken,

  input  logic        rx_ack_valid,
  input  logic [9:0]  rx_ack_seq,
  input  logic        rx_nack_valid,
  input  logic [9:0]  rx_nack_seq,

  input  logic [15:0] replay_timeout,
  input  logic        selftest_code,
  output logic        selftest_code_done,

  output logic        ram_en,
  output logic        ram_we,
  output logic [8:0]  ram_addr,
  output logic [95:0] ram_wdata,
  input  logic [95:0] ram_rdata,
  input  logic [8:0]  ram_raddr,

  output logic [79:0] link_out_flit,

  output logic        ev_replay_nack,
  output logic        ev_replay_timeout,
  output logic        ev_replay_fault,
  output logic        busy
);

  // Odd parity over the stored sequence and flit, bit i in group i mod 6, so that
  // neither an all-zero nor an all-one word passes
  function automatic logic [5:0] word_parity(input logic [9:0] seq, input logic [79:0] flit);
    logic [89:0] bits;
    logic [5:0]  parity;
    bits   = {seq, flit};
    parity = '1;
    for (int i = 0; i < 90; i++) begin
      parity[i % 6] = parity[i % 6] ^ bits[i];
    end
    return parity;
  endfunction

  // Window state: base is the oldest unacknowledged flit, sent the next to be written
  logic [9:0] base;
  logic [9:0] sent;
  logic       unacked;
  logic       no_wrap;

  assign unacked = (base != sent);
  assign no_wrap = (base <= sent);

  // Replay state
  logic        replaying;
  logic [9:0]  replay_seq;
  logic        marker_pending;
  logic [9:0]  read_seq;
  logic        slot_reserved;
  logic        timeout;

  // Reads on their way through the RAM: address register, macro, data register
  logic        address_valid;
  logic [9:0]  address_seq;
  logic        macro_valid;
  logic [9:0]  macro_seq;
  logic        data_valid;
  logic [9:0]  data_seq;

  assign hold = replaying || rx_nack_valid || timeout;

  // ACK: frees up to s when base <= s < sent
  logic ack_above_base;
  logic ack_below_sent;
  logic ack_accept;

  assign ack_above_base = (rx_ack_seq >= base);
  assign ack_below_sent = (rx_ack_seq < sent);
  assign ack_accept     = rx_ack_valid && (no_wrap ? (ack_above_base && ack_below_sent) : (ack_above_base || ack_below_sent));

  // NACK: accepted when base <= E <= sent and it does not name the replay in progress.
  // The far end has taken every flit before E, so an accepted NACK also frees them.
  logic nack_above_base;
  logic nack_below_sent;
  logic nack_in_window;
  logic nack_same;
  logic nack_accept;
  logic timeout_accept;
  logic trigger;
  logic [9:0] trigger_seq;
  logic [9:0] trigger_after;

  assign nack_above_base = (rx_nack_seq >= base);
  assign nack_below_sent = (rx_nack_seq <= sent);
  assign nack_in_window  = no_wrap ? (nack_above_base && nack_below_sent) : (nack_above_base || nack_below_sent);
  assign nack_same       = replaying && (rx_nack_seq == replay_seq);
  assign nack_accept     = rx_nack_valid && nack_in_window && !nack_same;
  assign timeout_accept  = timeout && !nack_accept && !replaying && unacked;
  assign trigger         = nack_accept || timeout_accept;
  assign trigger_seq     = nack_accept ? rx_nack_seq : base;
  assign trigger_after   = nack_accept ? rx_nack_seq + 10'd1 : base + 10'd1;

  // Output slot of this cycle, in priority order
  logic in_packet;
  logic send_new;
  logic send_marker;
  logic send_replayed;
  logic send_ctrl;

  assign send_new      = pk_valid;
  assign send_marker   = !pk_valid && marker_pending;
  assign send_replayed = !pk_valid && !marker_pending && data_valid;
  assign send_ctrl     = ctrl_valid && !pk_valid && !marker_pending && !data_valid && (replaying || !in_packet);
  assign ctrl_taken    = send_ctrl;

  // RAM port: a packetizer write first. A NACK or timeout reads its E at once, before
  // it is known to be accepted, since a read has no effect and this saves the decision
  // from the path into the address register. Replay reads leave one gap for a control
  // flit that is waiting, but not before the marker has gone: until the first replayed
  // flit arrives the link has empty slots of its own, and a gap there would delay it.
  logic reads_left;
  logic early_read;
  logic replay_read;
  logic first_read;

  assign reads_left  = (read_seq != sent);
  assign early_read  = !pk_valid && (rx_nack_valid || timeout);
  assign replay_read = !pk_valid && !early_read && replaying && reads_left && !(ctrl_valid && !slot_reserved && !send_ctrl && !marker_pending);
  assign first_read  = early_read && (nack_accept ? (rx_nack_seq != sent) : (!rx_nack_valid && unacked));

  always_comb begin
    ram_en    = pk_valid || early_read || replay_read;
    ram_we    = pk_valid;
    ram_wdata = {word_parity(pk_seq, pk_flit), pk_seq, pk_flit};
    if (pk_valid) begin
      ram_addr = pk_seq[8:0];
    end else if (early_read) begin
      ram_addr = rx_nack_valid ? rx_nack_seq[8:0] : base[8:0];
    end else begin
      ram_addr = read_seq[8:0];
    end
  end

  // Window and timer
  logic [15:0] timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base        <= '0;
      sent        <= '0;
      window_free <= 10'd512;
    end else begin
      if (ack_accept) begin
        base <= rx_ack_seq + 10'd1;
      end else if (nack_accept) begin
        base <= rx_nack_seq;
      end
      if (pk_valid) begin
        sent <= pk_seq + 10'd1;
      end
      window_free <= 10'd512 - (sent - base);
    end
  end

  // The timer runs while flits wait for their ACK and no replay is on, and starts again
  // on ACK progress and on every replay. It counts the cycles without progress from one,
  // so that the replay starts replay_timeout cycles after the last progress.
  logic counting;

  assign counting = unacked && !replaying && !trigger && !ack_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer   <= 16'd1;
      timeout <= 1'b0;
    end else begin
      if (!counting) begin
        timer <= 16'd1;
      end else if (timer != 16'hffff) begin
        timer <= timer + 16'd1;
      end
      timeout <= counting && !timeout && (timer >= replay_timeout);
    end
  end

  // Replay sequencing. The replay ends once its last read is in the macro, so that the
  // first new flit reaches the link right behind the last replayed one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replaying      <= 1'b0;
      replay_seq     <= '0;
      marker_pending <= 1'b0;
      read_seq       <= '0;
      slot_reserved  <= 1'b0;
    end else begin
      if (trigger) begin
        replaying      <= 1'b1;
        replay_seq     <= trigger_seq;
        marker_pending <= 1'b1;
        read_seq       <= first_read ? trigger_after : trigger_seq;
      end else begin
        if (send_marker) begin
          marker_pending <= 1'b0;
        end
        if (replay_read) begin
          read_seq <= read_seq + 10'd1;
        end
        if (replaying && !reads_left && !address_valid) begin
          replaying <= 1'b0;
        end
      end
      if (trigger || send_ctrl || !replaying) begin
        slot_reserved <= 1'b0;
      end else if (ctrl_valid && reads_left) begin
        slot_reserved <= 1'b1;
      end
    end
  end

  // Read pipeline; a new replay drops the reads of the old one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_seq   <= '0;
      macro_valid   <= 1'b0;
      macro_seq     <= '0;
      data_valid    <= 1'b0;
      data_seq      <= '0;
    end else begin
      if (trigger) begin
        address_valid <= first_read;
        address_seq   <= trigger_seq;
        macro_valid   <= 1'b0;
        data_valid    <= 1'b0;
      end else begin
        address_valid <= replay_read;
        address_seq   <= read_seq;
        macro_valid   <= address_valid;
        data_valid    <= macro_valid;
      end
      macro_seq <= address_seq;
      data_seq  <= macro_seq;
    end
  end

  // Stored word checks
  logic [79:0] stored_flit;
  logic [9:0]  stored_seq;
  logic [5:0]  stored_parity;
  logic        word_fault;

  assign stored_flit   = ram_rdata[79:0];
  assign stored_seq    = ram_rdata[89:80];
  assign stored_parity = ram_rdata[95:90];
  assign word_fault    = (stored_seq != data_seq) || (stored_seq[8:0] != ram_raddr) || (stored_parity != word_parity(stored_seq, stored_flit));

  // REPLAY marker
  control_t marker;

  always_comb begin
    marker      = '0;
    marker.kind = CTRL_REPLAY;
    marker.node = 4'd0;
    marker.seq  = replay_seq;
  end

  // Link output register. Self-test flips check bit 0 of one sequenced flit on the link
  // only; the RAM keeps the correct copy.
  logic [79:0] out_flit;
  logic        code_flip;
  logic        out_valid;

  assign code_flip = selftest_code && !selftest_code_done && (send_new || send_replayed);

  always_comb begin
    if (send_new) begin
      out_flit = pk_flit;
    end else if (send_marker) begin
      out_flit = make_flit(FT_CONTROL, marker);
    end else if (send_replayed) begin
      out_flit = stored_flit;
    end else if (send_ctrl) begin
      out_flit = ctrl_flit;
    end else begin
      out_flit = '0;
    end
    out_flit[64] = out_flit[64] ^ code_flip;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_out_flit      <= '0;
      out_valid          <= 1'b0;
      in_packet          <= 1'b0;
      selftest_code_done <= 1'b0;
    end else begin
      link_out_flit      <= out_flit;
      out_valid          <= send_new || send_marker || send_replayed || send_ctrl;
      selftest_code_done <= code_flip;
      if (send_new) begin
        in_packet <= (pk_flit[75:72] != FT_SINGLE) && (pk_flit[75:72] != FT_TAIL);
      end
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_replay_nack    <= 1'b0;
      ev_replay_timeout <= 1'b0;
      ev_replay_fault   <= 1'b0;
    end else begin
      ev_replay_nack    <= nack_accept;
      ev_replay_timeout <= timeout_accept;
      ev_replay_fault   <= send_replayed && word_fault;
    end
  end

  assign busy = unacked || replaying || marker_pending || address_valid || macro_valid || data_valid || pk_valid || pk_busy || out_valid || timeout;

endmodule
