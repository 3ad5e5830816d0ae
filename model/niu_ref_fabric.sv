// Far end of the fabric link: the receiver of our stream, 16 answering nodes and the safety manager
module niu_ref_fabric (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [79:0] link_out_flit,
  output logic [79:0] link_in_flit
);

  import niu_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ACK allowance after the coalescing trigger. The interface allows the pipeline from the fabric's tail flit to the
  // block's ACK in link_out_flit (8 cycles), one packet of ours that had started (20) and one cycle for each other
  // node's ACK and a NACK ahead of it (16). The block lets new packets start between ACKs that are due, so the runs
  // allow 100 cycles, and a directed case of the link_errors run holds it to the interface's 44.
  localparam int ACK_ALLOWANCE_SPEC = 44;
  localparam int ACK_ALLOWANCE_RUNS = 100;

  // settings, written by the testbench
  int latency_min [16];
  int latency_max [16];
  bit hold [16];
  int ack_latency;
  int ack_interval;
  int replay_delay;
  int replay_timeout;
  int nack_timeout;
  int link_ready_delay;
  int ignore_link_init;
  int idle_between;
  int idle_inside;
  int control_inside;
  int error_responses;
  bit reorder;
  bit random_order;
  int in_fault_rate;
  int out_fault_rate;
  int stale_node;
  int ready_repeat_delay;
  int cut_node;
  int cut_index;
  bit ack_check;
  int ack_allowance;
  bit exact_replay_slot;

  // faults waiting for their flit
  niu_ref_fault in_faults [$];
  niu_ref_fault out_faults [$];
  int           in_burst_left;
  int           out_burst_left;

  // memories
  bit [63:0] memory [16][bit [24:0]];

  // statistics
  longint out_seq_flits;
  longint out_control_flits;
  longint out_new_flits;
  longint in_seq_flits;
  longint in_control_flits;
  int     write_headers;
  longint last_write_header_cycle;
  int     read_headers;
  int     requests_seen;
  int     write16_max;
  int     write16_count;
  int     write16_strobe_max;
  int     strobe_writes;
  int     in_corrections;
  int     in_uncorrectable;
  int     in_framing;
  int     in_faults_fired;
  int     out_faults_fired;
  int     out_corrections;
  int     selftest_flips;
  int     selftest_flips_seen;
  int     link_inits;
  bit     link_epoch_valid;
  bit [1:0] link_epoch;
  bit [1:0] ready_epoch;
  int     wrong_ready;
  bit     ack_hold;
  longint ack_limit;
  int     window_max;
  int     window_limit;
  longint our_acknowledged;
  longint our_starts;
  int     window_at_start;
  int     window_at_start_max;
  int     epoch_link_inits;
  longint link_init_cycle;
  longint link_init_gap;
  int     link_readies;
  longint link_ready_cycle;
  bit     link_up;
  int     our_nacks;
  longint our_nack_cycle;
  bit [9:0] our_nack_seq;
  int     our_markers;
  bit [9:0] our_marker_seq;
  longint our_marker_cycle;
  int     replay_latency_max;
  int     replay_latency_last;
  int     marker_latency_last;
  int     replay_timelines;
  int     nacks_ignored;
  int     acks_in_replay;
  int     ack_wait_max;
  longint node_marker_cycle [16];
  longint node_ack_cycle [16];
  longint out_duplicates;
  int     timed_control_sent;
  int     node_nacks [16];
  bit [9:0] node_nack_seq [16];
  longint node_nack_cycle [16];
  int     node_acks [16];
  int     node_replays [16];
  int     node_timer_replays [16];
  int     node_packets [16];
  longint last_response_cycle;
  int     responses_started;
  longint in_response_header_cycle;
  int     in_response_headers;
  int     stray_sent;

  // our stream, as received
  longint   rx_expect;
  bit       rx_dropping;
  bit       rx_silent;
  int       rx_nack_timer;
  longint   rx_skip_to;
  longint   rx_wire_pos;
  longint   rx_wire_high;
  bit       rx_wait_init;
  int       rx_state;
  header_t  rx_head;
  longint   rx_head_cycle;
  real      rx_head_time;
  bit       rx_head_new;
  bit       rx_interrupted;
  bit       rx_replay_in_packet;
  int       rx_index;
  int       rx_strobe_left;
  int       rx_beats_left;
  bit [7:0] rx_strobe [16];
  bit [63:0] rx_beats [$];
  bit [79:0] rx_history [1024];
  int       await_stage;
  longint   await_nack_cycle;
  bit [9:0] await_seq;
  bit       await_new_at_2;
  bit       replay_open;
  int       replay_left;
  bit [9:0] replay_from_seq;
  longint   replay_close_cycle;
  int       rx_last_cycles;
  bit       rx_last_clean;
  bit       armed;

  // acknowledgements of our stream
  longint ack_queue_seq [$];
  longint ack_queue_cycle [$];
  longint ack_ready;
  longint ack_sent;
  longint ack_last_cycle;

  // control flits waiting to go
  bit       nack_wanted;
  bit       ack_wanted;
  bit       ready_wanted;
  longint   ready_at;
  bit [79:0] extra_control [$];
  bit [79:0] timed_control [$];
  longint   timed_control_at [$];

  // packets of each node that the block has accepted and not yet acknowledged
  longint   ack_due_cycle [16][$];
  bit [9:0] ack_due_last [16][$];
  int       ack_due_flits [16][$];
  bit       ack_check_off [16];
  bit       ack_reported [16];

  // response streams
  niu_ref_item   pending [16][$];
  niu_ref_packet stored [16][$];
  niu_ref_packet last_packet [16];
  bit [9:0] next_seq [16];
  bit [9:0] acked_to [16];
  int       replay_timer [16];
  bit       replay_wanted [16];
  bit [9:0] replay_from [16];
  longint   replay_at [16];
  bit       replay_by_timer [16];
  bit       replay_active [16];
  bit [9:0] replay_seq [16];
  bit       marker_since_nack [16];
  longint   nack_allowed_until [16];
  bit       dup_wanted [16];
  niu_ref_packet job [$];
  int       job_node;
  niu_ref_packet current;
  int       current_index;
  bit       current_dup;
  bit       current_poisoned;

  // safety manager
  niu_ref_config cfg_current;

  bit [79:0] next_in;

  function automatic void set_defaults();
    for (int n = 0; n < 16; n++) begin
      latency_min[n] = 4;
      latency_max[n] = 24;
      hold[n] = 1'b0;
    end
    ack_latency = 8;
    ack_interval = 8;
    replay_delay = 2;
    replay_timeout = 600;
    nack_timeout = 400;
    link_ready_delay = 12;
    ignore_link_init = 0;
    idle_between = 0;
    idle_inside = 0;
    control_inside = 0;
    error_responses = 0;
    reorder = 1'b0;
    random_order = 1'b0;
    in_fault_rate = 0;
    out_fault_rate = 0;
    stale_node = -1;
    ready_repeat_delay = 0;
    cut_node = -1;
    cut_index = 0;
    ack_check = 1'b1;
    ack_allowance = ACK_ALLOWANCE_RUNS;
    exact_replay_slot = 1'b0;
  endfunction

  function automatic void clear_stats();
    out_seq_flits = 0;
    out_control_flits = 0;
    out_new_flits = 0;
    in_seq_flits = 0;
    in_control_flits = 0;
    write_headers = 0;
    last_write_header_cycle = 0;
    read_headers = 0;
    requests_seen = 0;
    write16_max = 0;
    write16_count = 0;
    write16_strobe_max = 0;
    strobe_writes = 0;
    in_corrections = 0;
    in_uncorrectable = 0;
    in_framing = 0;
    in_faults_fired = 0;
    out_faults_fired = 0;
    out_corrections = 0;
    selftest_flips = 0;
    selftest_flips_seen = 0;
    our_nacks = 0;
    our_markers = 0;
    our_starts = 0;
    window_at_start = 0;
    window_at_start_max = 0;
    replay_latency_max = 0;
    replay_latency_last = -1;
    marker_latency_last = -1;
    replay_timelines = 0;
    ack_wait_max = 0;
    nacks_ignored = 0;
    acks_in_replay = 0;
    out_duplicates = 0;
    timed_control_sent = 0;
    for (int n = 0; n < 16; n++) begin
      node_nacks[n] = 0;
      node_acks[n] = 0;
      node_replays[n] = 0;
      node_timer_replays[n] = 0;
      node_packets[n] = 0;
      node_marker_cycle[n] = -1;
      node_ack_cycle[n] = -1;
    end
    responses_started = 0;
    in_response_headers = 0;
    stray_sent = 0;
  endfunction

  function automatic void clear_receiver();
    rx_expect = 0;
    rx_dropping = 1'b0;
    rx_silent = 1'b0;
    rx_nack_timer = 0;
    rx_skip_to = 0;
    rx_wire_pos = 0;
    rx_wire_high = 0;
    rx_state = 0;
    rx_index = 0;
    rx_interrupted = 1'b0;
    rx_replay_in_packet = 1'b0;
    rx_beats.delete();
    ack_queue_seq.delete();
    ack_queue_cycle.delete();
    ack_ready = -1;
    ack_sent = -1;
    our_acknowledged = -1;
    ack_last_cycle = 0;
    nack_wanted = 1'b0;
    ack_wanted = 1'b0;
    await_stage = 0;
    replay_open = 1'b0;
    replay_left = 0;
    replay_from_seq = 10'd0;
    replay_close_cycle = -1000;
  endfunction

  function automatic void clear_streams(bit keep_stale);
    niu_ref_item kept [$];
    for (int n = 0; n < 16; n++) begin
      kept.delete();
      if (keep_stale && n == stale_node)
        foreach (pending[n][k])
          if (pending[n][k].kind == PK_RESPONSE) begin
            pending[n][k].stale = 1'b1;
            kept.push_back(pending[n][k]);
          end
      pending[n] = kept;
      stored[n].delete();
      last_packet[n] = null;
      next_seq[n] = 10'd0;
      acked_to[n] = 10'h3FF;
      replay_timer[n] = 0;
      replay_wanted[n] = 1'b0;
      replay_active[n] = 1'b0;
      marker_since_nack[n] = 1'b1;
      dup_wanted[n] = 1'b0;
      ack_due_cycle[n].delete();
      ack_due_last[n].delete();
      ack_due_flits[n].delete();
      ack_check_off[n] = 1'b0;
      ack_reported[n] = 1'b0;
    end
    job.delete();
    job_node = -1;
    current = null;
    extra_control.delete();
    timed_control.delete();
    timed_control_at.delete();
  endfunction

  initial begin
    link_in_flit = '0;
    in_burst_left = 0;
    out_burst_left = 0;
    set_defaults();
    clear_stats();
    clear_receiver();
    clear_streams(1'b0);
    for (int n = 0; n < 16; n++)
      nack_allowed_until[n] = -1;
    rx_wait_init = 1'b1;
    armed = 1'b0;
    link_up = 1'b0;
    ready_wanted = 1'b0;
    link_inits = 0;
    link_epoch_valid = 1'b0;
    link_epoch = 2'd0;
    ready_epoch = 2'd0;
    wrong_ready = 0;
    ack_hold = 1'b0;
    ack_limit = -1;
    window_max = 0;
    window_limit = 0;
    epoch_link_inits = 0;
    link_init_cycle = 0;
    link_init_gap = -1;
    link_readies = 0;
    link_ready_cycle = 0;
    cfg_current = null;
    last_response_cycle = 0;
  end

  function automatic bit [63:0] read_word(int node, bit [27:0] addr);
    bit [24:0] word;
    word = addr[27:3];
    if (memory[node].exists(word))
      return memory[node][word];
    return initial_word(node, word);
  endfunction

  function automatic void write_word(int node, bit [27:0] addr, bit [63:0] data, bit [7:0] strobe);
    bit [63:0] old;
    old = read_word(node, addr);
    for (int b = 0; b < 8; b++)
      if (strobe[b])
        old[8 * b +: 8] = data[8 * b +: 8];
    memory[node][addr[27:3]] = old;
  endfunction

  // is this flit held by the node's stored packets?
  function automatic int stored_index(int node, bit [9:0] seq);
    foreach (stored[node][k])
      if (stored[node][k].seq == seq)
        return k;
    return -1;
  endfunction

  function automatic bit [9:0] packet_last(niu_ref_packet p);
    return p.seq + 10'(p.flits.size() - 1);
  endfunction

  function automatic int unacked(int node);
    if (stored[node].size() == 0)
      return 0;
    return int'(next_seq[node] - stored[node][0].seq);
  endfunction

  // requests arriving from the block

  function automatic niu_ref_txn match_request(header_t h, bit write);
    niu_ref_txn t;
    niu_ref_txn q [$];
    int found;
    found = -1;
    q = write ? sb_write[h.axi_id] : sb_read[h.axi_id];
    foreach (q[k])
      if (found < 0 && q[k].state == TX_ACCEPTED && !q[k].local_error)
        found = k;
    if (found >= 0) begin
      t = q[found];
      if (t.addr[31:28] == h.node && t.addr[27:0] == h.addr && t.len[3:0] == h.len && t.size == h.size &&
          t.burst == h.burst && t.prot == h.prot) begin
        if (t.reset_hit && $realtime > t.reset_time + 2.0 * fab_period_ns)
          fail($sformatf("ID %0d %s accepted before the fabric reset left after it", h.axi_id, write ? "write" : "read"));
        for (int k = 0; k < found; k++)
          if (!q[k].local_error && !q[k].reset_hit && q[k].addr[31:28] != h.node && !q[k].answer_sent)
            fail($sformatf("ID %0d %s to node %0d left before the earlier one to node %0d was answered",
                           h.axi_id, write ? "write" : "read", h.node, q[k].addr[31:28]));
        return t;
      end
    end
    foreach (orphans[k]) begin
      t = orphans[k];
      if (t.write == write && t.state == TX_ACCEPTED && t.id == h.axi_id && t.addr[31:28] == h.node &&
          t.addr[27:0] == h.addr && t.len[3:0] == h.len && t.size == h.size && t.burst == h.burst) begin
        if ($realtime - host_reset_time > 48.0 * fab_period_ns)
          fail($sformatf("request queued before the host reset left %0.1f ns after it: %s",
                         $realtime - host_reset_time, flit_text({framing_code(FLIT_SINGLE), 8'h00, h})));
        orphans.delete(k);
        return t;
      end
    end
    if (found >= 0)
      fail($sformatf("request does not match the next %s of ID %0d (node %0d addr %h len %0d size %0d burst %0d prot %0d): got node %0d addr %h len %0d size %0d burst %0d prot %0d",
                     write ? "write" : "read", h.axi_id, q[found].addr[31:28], q[found].addr[27:0], q[found].len,
                     q[found].size, q[found].burst, q[found].prot, h.node, h.addr, h.len, h.size, h.burst, h.prot));
    else
      fail($sformatf("request that the host never issued: %s id %0d node %0d addr %h", write ? "write" : "read",
                     h.axi_id, h.node, h.addr));
    return null;
  endfunction

  function automatic void check_epoch(niu_ref_txn t, bit [1:0] epoch);
    if (t.orphan)
      return;
    if (!host_epoch_known) begin
      host_epoch = epoch;
      host_epoch_known = 1'b1;
      t.epoch = epoch;
      t.epoch_known = 1'b1;
    end
    if (!t.epoch_known) begin
      t.epoch = host_epoch;
      t.epoch_known = 1'b1;
    end
    if (epoch != t.epoch)
      fail($sformatf("request ID %0d carries epoch %0d, expected %0d", t.id, epoch, t.epoch));
  endfunction

  function automatic void queue_response(niu_ref_txn t, int node, bit [3:0] id, bit write, bit [7:0] len,
                                         bit [1:0] epoch, bit [63:0] data [$]);
    niu_ref_item item;
    longint ready;
    item = new;
    item.kind = PK_RESPONSE;
    item.txn = t;
    item.node = node;
    item.id = id;
    item.write = write;
    item.len = len;
    item.epoch = epoch;
    item.data = data;
    item.resp = RESP_OKAY;
    if (chance(error_responses))
      item.resp = chance(500) ? RESP_SLVERR : RESP_DECERR;
    ready = fab_cycle + random_range(latency_min[node], latency_max[node]);
    if (!reorder && pending[node].size() > 0 && pending[node][$].ready > ready)
      ready = pending[node][$].ready;
    item.ready = ready;
    item.stale = 1'b0;
    pending[node].push_back(item);
    if (t != null) begin
      t.resp = item.resp;
      t.rdata = data;
      t.state = TX_AT_FABRIC;
    end
  endfunction

  function automatic void write_received(header_t h);
    niu_ref_txn t;
    bit [31:0] a;
    bit [7:0] lanes;
    bit [7:0] strobe;
    bit [63:0] none [$];
    requests_seen++;
    t = match_request(h, 1'b1);
    for (int k = 0; k <= h.len; k++) begin
      a = beat_address({h.node, h.addr}, h.len, h.size, h.burst, k);
      lanes = beat_lanes(a, h.size);
      strobe = h.strobes ? rx_strobe[k] : lanes;
      if (t != null) begin
        if (strobe != t.wstrb[k])
          fail($sformatf("write ID %0d beat %0d: strobes %h on the link, WSTRB was %h", h.axi_id, k, strobe,
                         t.wstrb[k]));
        for (int b = 0; b < 8; b++)
          if (t.wstrb[k][b] && rx_beats[k][8 * b +: 8] != t.wdata[k][8 * b +: 8])
            fail($sformatf("write ID %0d beat %0d byte %0d: %h on the link, WDATA was %h", h.axi_id, k, b,
                           rx_beats[k], t.wdata[k]));
      end
      write_word(h.node, a[27:0], rx_beats[k], strobe);
    end
    if (h.strobes)
      for (int k = h.len + 1; k < 16; k++)
        if (rx_strobe[k] != 8'h00)
          fail($sformatf("write ID %0d: strobe flit byte for unused beat %0d is %h", h.axi_id, k, rx_strobe[k]));
    if (t != null) begin
      t.link_cycles = rx_last_cycles;
      t.link_head_time = rx_head_time;
      t.link_clean = rx_last_clean;
      t.link_strobes = h.strobes;
      if (h.strobes != strobes_needed(t))
        fail($sformatf("write ID %0d addr %h len %0d size %0d burst %0d: strobes bit %0d, expected %0d", t.id, t.addr,
                       t.len, t.size, t.burst, h.strobes, strobes_needed(t)));
      check_epoch(t, h.epoch);
    end
    queue_response(t, h.node, h.axi_id, 1'b1, 8'd0, h.epoch, none);
  endfunction

  function automatic void read_received(header_t h);
    niu_ref_txn t;
    bit [31:0] a;
    bit [63:0] data [$];
    requests_seen++;
    read_headers++;
    if (h.strobes)
      fail("read request with the strobes bit set");
    t = match_request(h, 1'b0);
    if (t != null) begin
      check_epoch(t, h.epoch);
      t.link_head_time = $realtime;
    end
    for (int k = 0; k <= h.len; k++) begin
      a = beat_address({h.node, h.addr}, h.len, h.size, h.burst, k);
      data.push_back(read_word(h.node, a[27:0]));
    end
    queue_response(t, h.node, h.axi_id, 1'b0, {4'h0, h.len}, h.epoch, data);
  endfunction

  function automatic void config_response(header_t h, bit [63:0] tail);
    if (cfg_current == null || cfg_current.node != 15) begin
      fail($sformatf("configuration response with no configuration request outstanding: resp %0d data %h",
                     h.addr[1:0], tail[31:0]));
      return;
    end
    if (h.node != 4'd15)
      fail($sformatf("configuration response addressed to node %0d", h.node));
    cfg_current.resp = h.addr[1:0];
    cfg_current.result = tail[31:0];
    cfg_current.response_cycle = fab_cycle;
    cfg_current.done = 1'b1;
    cfg_current.done_time = $realtime;
    cfg_current = null;
  endfunction

  // Flits of ours sent and not acknowledged once the packet of this header is out, counted from what has reached us
  // and what we have acknowledged. We have received no flit that the block has not sent, and the block has taken
  // no ACK or NACK that we have not sent, so the count is never above the block's own.
  function automatic void check_window(bit [3:0] flit_type, header_t h);
    int flits;
    case (flit_type)
      FLIT_HEAD_REQ: flits = h.len + 2 + (h.strobes ? (h.len + 8) / 8 : 0);
      FLIT_HEAD_CFG: flits = 2;
      default:       flits = 1;
    endcase
    our_starts++;
    window_at_start = int'(rx_expect + flits - 1 - our_acknowledged);
    if (window_at_start > window_at_start_max)
      window_at_start_max = window_at_start;
    if (window_limit > 0 && window_at_start > window_limit)
      fail($sformatf("window: %s seq %0d of %0d flits leaves %0d flits sent and not acknowledged, over %0d",
                     type_name(flit_type), h.seq, flits, window_at_start, window_limit));
  endfunction

  // one sequenced flit of ours, in order
  function automatic void accept_flit(bit [3:0] flit_type, bit [63:0] payload, bit is_new);
    header_t h;
    h = payload;
    rx_history[rx_expect[9:0]] = {framing_code(flit_type), ecc_encode(payload), payload};
    case (rx_state)
      0: begin
        if (!is_header(flit_type)) begin
          fail($sformatf("%s flit where a header was expected, seq %0d", type_name(flit_type), rx_expect[9:0]));
        end else begin
          if (h.seq != rx_expect[9:0])
            fail($sformatf("header seq %0d where %0d was expected: %s", h.seq, rx_expect[9:0],
                           flit_text({framing_code(flit_type), 8'h00, payload})));
          check_window(flit_type, h);
          rx_head = h;
          rx_head_cycle = fab_cycle;
          rx_head_time = $realtime;
          rx_head_new = is_new;
          rx_interrupted = 1'b0;
          rx_replay_in_packet = 1'b0;
          rx_index = 1;
          rx_beats.delete();
          for (int k = 0; k < 16; k++)
            rx_strobe[k] = 8'h00;
          case (flit_type)
            FLIT_SINGLE: begin
              if (h.opcode != OP_READ)
                fail($sformatf("SINGLE with opcode %0d", h.opcode));
              else
                read_received(h);
            end
            FLIT_HEAD_REQ: begin
              if (h.opcode != OP_WRITE)
                fail($sformatf("HEAD_REQ with opcode %0d", h.opcode));
              write_headers++;
              last_write_header_cycle = fab_cycle;
              rx_strobe_left = h.strobes ? (h.len + 8) / 8 : 0;
              rx_beats_left = h.len + 1;
              rx_state = h.strobes ? 1 : 2;
            end
            FLIT_HEAD_CFG: begin
              if (h.opcode != OP_CFG_RESP)
                fail($sformatf("HEAD_CFG with opcode %0d", h.opcode));
              rx_beats_left = 1;
              rx_state = 3;
            end
            default: fail($sformatf("%s header on our stream", type_name(flit_type)));
          endcase
        end
      end
      1: begin
        if (flit_type != FLIT_STROBE) begin
          fail($sformatf("%s where a STROBE flit was expected", type_name(flit_type)));
          rx_state = 0;
        end else begin
          for (int j = 0; j < 8; j++)
            rx_strobe[(rx_index - 1) * 8 + j] = payload[8 * j +: 8];
          rx_index++;
          rx_strobe_left--;
          if (rx_strobe_left == 0)
            rx_state = 2;
        end
      end
      2, 3: begin
        if (flit_type != (rx_beats_left == 1 ? FLIT_TAIL : FLIT_DATA)) begin
          fail($sformatf("%s where %s was expected in a packet of ID %0d", type_name(flit_type),
                         rx_beats_left == 1 ? "TAIL" : "DATA", rx_head.axi_id));
          rx_state = 0;
        end else begin
          rx_beats.push_back(payload);
          rx_beats_left--;
          rx_index++;
          if (rx_beats_left == 0) begin
            if (rx_state == 3) begin
              config_response(rx_head, payload);
            end else begin
              rx_last_cycles = int'(fab_cycle - rx_head_cycle + 1);
              rx_last_clean = rx_head_new && is_new && !rx_interrupted;
              if (rx_last_clean && rx_head.len == 4'd15) begin
                if (rx_head.strobes) begin
                  strobe_writes++;
                  if (int'(fab_cycle - rx_head_cycle + 1) > write16_strobe_max)
                    write16_strobe_max = int'(fab_cycle - rx_head_cycle + 1);
                end else begin
                  write16_count++;
                  if (int'(fab_cycle - rx_head_cycle + 1) > write16_max)
                    write16_max = int'(fab_cycle - rx_head_cycle + 1);
                end
              end
              write_received(rx_head);
            end
            rx_state = 0;
          end
        end
      end
      default: rx_state = 0;
    endcase
    ack_queue_seq.push_back(rx_expect);
    ack_queue_cycle.push_back(fab_cycle);
    rx_expect++;
  endfunction

  function automatic void receiver_error(bit silent);
    if (rx_dropping)
      return;
    rx_dropping = 1'b1;
    rx_silent = silent;
    rx_nack_timer = 0;
    rx_skip_to = rx_expect;
    if (!rx_silent)
      nack_wanted = 1'b1;
  endfunction

  // a value of ours within 512 at or below the reference
  function automatic longint unwrap(longint reference, bit [9:0] seq);
    bit [9:0] behind;
    behind = reference[9:0] - seq;
    if (behind > 10'd512)
      return reference + longint'(10'(seq - reference[9:0]));
    return reference - longint'(behind);
  endfunction

  // ACK coalescing deadlines of the block, per node

  function automatic void ack_suspend(int node);
    if (node < 0)
      return;
    ack_check_off[node] = 1'b1;
    ack_reported[node] = 1'b0;
    ack_due_cycle[node].delete();
    ack_due_last[node].delete();
    ack_due_flits[node].delete();
  endfunction

  function automatic void ack_due_add(int node, bit [9:0] last, int flits);
    if (ack_check_off[node])
      return;
    ack_due_cycle[node].push_back(fab_cycle);
    ack_due_last[node].push_back(last);
    ack_due_flits[node].push_back(flits);
  endfunction

  function automatic void ack_due_release(int node, bit [9:0] seq);
    int count;
    int flits;
    longint due;
    count = cfg_ack_coalesce[4:0] == 0 ? 1 : int'(cfg_ack_coalesce[4:0]);
    if (!ack_check_off[node] && ack_due_cycle[node].size() > 0 && 10'(seq - ack_due_last[node][0]) < 10'd512) begin
      due = ack_due_cycle[node][0] + int'(cfg_ack_coalesce[31:16]);
      flits = 0;
      foreach (ack_due_cycle[node][k]) begin
        flits += ack_due_flits[node][k];
        if (flits >= count) begin
          if (ack_due_cycle[node][k] < due)
            due = ack_due_cycle[node][k];
          break;
        end
      end
      if (fab_cycle - due > ack_wait_max)
        ack_wait_max = int'(fab_cycle - due);
    end
    ack_reported[node] = 1'b0;
    while (ack_due_last[node].size() > 0 && 10'(seq - ack_due_last[node][0]) < 10'd512) begin
      void'(ack_due_cycle[node].pop_front());
      void'(ack_due_last[node].pop_front());
      void'(ack_due_flits[node].pop_front());
    end
  endfunction

  // after a change of ACK_COALESCE, an ACK already waiting may follow either setting: judge from the next one on
  function automatic void ack_settings_changed();
    for (int n = 0; n < 16; n++)
      ack_suspend(n);
  endfunction

  function automatic void ack_deadlines();
    int count;
    int timeout;
    int flits;
    longint due;
    count = cfg_ack_coalesce[4:0] == 0 ? 1 : int'(cfg_ack_coalesce[4:0]);
    timeout = int'(cfg_ack_coalesce[31:16]);
    for (int n = 0; n < 16; n++) begin
      if (ack_check_off[n] && stored[n].size() == 0 && !replay_wanted[n] && !replay_active[n] &&
          !(current != null && current.node == n))
        ack_check_off[n] = 1'b0;
      if (!ack_check || ack_settings_changing || ack_check_off[n] || ack_reported[n] || ack_due_cycle[n].size() == 0)
        continue;
      due = ack_due_cycle[n][0] + timeout + ack_allowance;
      flits = 0;
      foreach (ack_due_cycle[n][k]) begin
        flits += ack_due_flits[n][k];
        if (flits >= count) begin
          if (ack_due_cycle[n][k] + ack_allowance < due)
            due = ack_due_cycle[n][k] + ack_allowance;
          break;
        end
      end
      if (fab_cycle > due) begin
        fail($sformatf("no ACK to node %0d for seq %0d, accepted %0d cycles ago (%0d flits waiting, ACK_COALESCE count %0d timeout %0d)",
                       n, ack_due_last[n][0], fab_cycle - ack_due_cycle[n][0], flits, count, timeout));
        ack_reported[n] = 1'b1;
      end
    end
  endfunction

  function automatic void block_ack(int node, bit [9:0] seq);
    int k;
    node_acks[node]++;
    node_ack_cycle[node] = fab_cycle;
    ack_due_release(node, seq);
    k = -1;
    foreach (stored[node][i])
      if (k < 0 && packet_last(stored[node][i]) == seq)
        k = i;
    if (k < 0) begin
      if (seq != acked_to[node])
        fail($sformatf("ACK(%0d, %0d) is not the end of a packet in flight (acknowledged to %0d, next %0d)", node, seq,
                       acked_to[node], next_seq[node]));
      return;
    end
    for (int i = 0; i <= k; i++)
      if (stored[node][i].poisoned)
        fail($sformatf("ACK(%0d, %0d) covers packet seq %0d that the block never received intact", node, seq,
                       stored[node][i].seq));
    for (int i = 0; i <= k; i++)
      void'(stored[node].pop_front());
    acked_to[node] = seq;
    replay_timer[node] = 0;
  endfunction

  function automatic void block_nack(int node, bit [9:0] seq);
    node_nacks[node]++;
    ack_suspend(node);
    if (fab_cycle > nack_allowed_until[node])
      fail($sformatf("NACK(%0d, %0d) with no error on node %0d's stream", node, seq, node));
    if (seq == node_nack_seq[node] && !marker_since_nack[node] &&
        fab_cycle - node_nack_cycle[node] < longint'(cfg_nack_timeout) - 8)
      fail($sformatf("NACK(%0d, %0d) repeated after %0d cycles, before the NACK timer (%0d)", node, seq,
                     fab_cycle - node_nack_cycle[node], cfg_nack_timeout));
    node_nack_seq[node] = seq;
    node_nack_cycle[node] = fab_cycle;
    marker_since_nack[node] = 1'b0;
    if (stored_index(node, seq) < 0) begin
      fail($sformatf("NACK(%0d, %0d) names no packet header in flight (acknowledged to %0d, next %0d)", node, seq,
                     acked_to[node], next_seq[node]));
      // a marker with nothing behind it still lets the block leave its drop state
      if (seq == next_seq[node] && stored[node].size() == 0)
        extra_control.push_back(make_control(CTRL_REPLAY, node[3:0], seq));
      return;
    end
    if (replay_active[node] && replay_seq[node] == seq)
      return;
    if (replay_wanted[node] && replay_from[node] == seq)
      return;
    replay_wanted[node] = 1'b1;
    replay_from[node] = seq;
    replay_at[node] = fab_cycle + replay_delay;
    replay_by_timer[node] = 1'b0;
  endfunction

  function automatic void our_control(bit [63:0] payload);
    control_t c;
    longint r;
    c = payload;
    if (c.zero != 0)
      fail($sformatf("control flit with non-zero spare bits: %h", payload));
    case (c.kind)
      CTRL_ACK: begin
        if (!rx_wait_init)
          block_ack(c.node, c.seq);
      end
      CTRL_NACK: begin
        if (!rx_wait_init)
          block_nack(c.node, c.seq);
      end
      CTRL_REPLAY: begin
        if (c.node != 0)
          fail($sformatf("REPLAY marker with node %0d", c.node));
        our_markers++;
        our_marker_seq = c.seq;
        our_marker_cycle = fab_cycle;
        r = unwrap(rx_dropping ? rx_skip_to : rx_expect, c.seq);
        if (rx_dropping) begin
          if (r > rx_skip_to)
            fail($sformatf("REPLAY(%0d) beyond the expected %0d", c.seq, rx_skip_to[9:0]));
          rx_dropping = 1'b0;
        end else if (r > rx_expect) begin
          fail($sformatf("REPLAY(%0d) beyond the expected %0d", c.seq, rx_expect[9:0]));
        end
        rx_wire_pos = r;
        rx_skip_to = rx_expect;
        if (rx_state != 0) begin
          rx_replay_in_packet = 1'b1;
          rx_interrupted = 1'b1;
        end
        // a marker below the expected flit asks for the last ACK again
        if (r < rx_expect) begin
          ack_queue_seq.delete();
          ack_queue_cycle.delete();
          ack_ready = rx_expect - 1;
          ack_sent = ack_ready - 1;
        end
      end
      CTRL_LINK_INIT: begin
        if (c.node != 0 || c.seq[9:2] != 0)
          fail($sformatf("LINK_INIT with node %0d seq %0d", c.node, c.seq));
        if (host_epoch_known && c.seq[1:0] != host_epoch && host_epoch_other_ok && c.seq[1:0] == host_epoch_other)
          take_other_epoch();
        if (host_epoch_known && c.seq[1:0] != host_epoch)
          fail($sformatf("LINK_INIT carries epoch %0d, expected %0d", c.seq[1:0], host_epoch));
        host_epoch_other_ok = 1'b0;
        link_init(c.seq[1:0]);
      end
      default: fail($sformatf("control flit of kind %0d from the block", c.kind));
    endcase
  endfunction

  // resets that did not overlap may count as both together or as one after the other
  function automatic void take_other_epoch();
    for (int i = 0; i < 16; i++) begin
      foreach (sb_read[i][k])
        if (sb_read[i][k].epoch_known && sb_read[i][k].epoch == host_epoch && sb_read[i][k].accept_time > fab_reset_time)
          sb_read[i][k].epoch = host_epoch_other;
      foreach (sb_write[i][k])
        if (sb_write[i][k].epoch_known && sb_write[i][k].epoch == host_epoch && sb_write[i][k].accept_time > fab_reset_time)
          sb_write[i][k].epoch = host_epoch_other;
    end
    host_epoch = host_epoch_other;
  endfunction

  function automatic void link_init(bit [1:0] epoch);
    link_inits++;
    if (epoch_link_inits > 0)
      link_init_gap = fab_cycle - link_init_cycle;
    epoch_link_inits++;
    link_init_cycle = fab_cycle;
    if (!expect_link_init)
      fail("LINK_INIT without a fabric reset");
    if (ignore_link_init > 0) begin
      ignore_link_init--;
      return;
    end
    ready_epoch = epoch;
    rx_wait_init = 1'b0;
    // a repeat for the epoch already acted on gets LINK_READY alone, here a second one if the first is still held
    if (link_epoch_valid && link_epoch == epoch) begin
      if (ready_wanted && ready_repeat_delay > 0) begin
        send_control_later(make_control(CTRL_LINK_READY, 4'd0, {8'h00, epoch}), ready_repeat_delay);
        return;
      end
      ready_wanted = 1'b1;
      ready_at = fab_cycle + link_ready_delay;
      return;
    end
    link_epoch_valid = 1'b1;
    link_epoch = epoch;
    clear_receiver();
    clear_streams(stale_node >= 0);
    rx_wait_init = 1'b0;
    link_up = 1'b0;
    ready_wanted = 1'b1;
    ready_at = fab_cycle + link_ready_delay;
    foreach (orphans[k])
      if (orphans[k].state == TX_ACCEPTED && orphans[k].reset_hit)
        orphans[k].state = TX_ANSWERED;
    for (int i = 0; i < 16; i++) begin
      foreach (sb_read[i][k])
        if (sb_read[i][k].reset_hit && sb_read[i][k].state == TX_ACCEPTED)
          sb_read[i][k].state = TX_AT_FABRIC;
      foreach (sb_write[i][k])
        if (sb_write[i][k].reset_hit && sb_write[i][k].state == TX_ACCEPTED)
          sb_write[i][k].state = TX_AT_FABRIC;
    end
    if (cfg_current != null) begin
      config_queue.push_front(cfg_current);
      cfg_current = null;
    end
  endfunction

  // Replay timeline of the block. With our NACK in its link input register at edge 0, REPLAY(E) must be in
  // link_out_flit at edge 3 and the first replayed flit at edge 5, or at edge 6 when a new flit left at edge 2.
  // Every run holds the marker to edge 3 and the first replayed flit to its slot or later, up to edge 7;
  // exact_replay_slot holds it to the slot itself. Edge k shows here k + 1 cycles after the cycle that drove the NACK.
  function automatic void replay_timeline(bit [79:0] raw, bit raw_sequenced, bit replayed);
    int edge_now;
    bit is_marker;
    if (await_stage == 0)
      return;
    edge_now = int'(fab_cycle - await_nack_cycle - 1);
    is_marker = raw[75:72] == FLIT_CONTROL && raw[17:14] == CTRL_REPLAY;
    if (await_stage == 1) begin
      if (edge_now == 2 && raw_sequenced && !replayed)
        await_new_at_2 = 1'b1;
      if (edge_now < 3)
        return;
      if (!is_marker || raw[9:0] != await_seq) begin
        fail($sformatf("REPLAY(%0d) not in link_out_flit at edge 3 after our NACK, found %s", await_seq,
                       flit_text(raw)));
        await_stage = 0;
        return;
      end
      marker_latency_last = edge_now;
      // a marker naming the next flit to be sent has nothing behind it
      if (raw[9:0] == rx_wire_high[9:0]) begin
        replay_timelines++;
        await_stage = 0;
      end else begin
        await_stage = 2;
      end
      return;
    end
    if (edge_now < (await_new_at_2 ? 6 : 5)) begin
      if (raw_sequenced) begin
        fail($sformatf("replayed flit at edge %0d after our NACK, before its slot: %s", edge_now, flit_text(raw)));
        await_stage = 0;
      end
      return;
    end
    if (!raw_sequenced && (exact_replay_slot || edge_now >= 7)) begin
      fail($sformatf("first replayed flit not at edge %0d after our NACK (new flit at edge 2: %0d), found %s at edge %0d",
                     await_new_at_2 ? 6 : 5, await_new_at_2, flit_text(raw), edge_now));
      await_stage = 0;
      return;
    end
    if (!raw_sequenced)
      return;
    replay_latency_last = edge_now;
    if (replay_latency_last > replay_latency_max)
      replay_latency_max = replay_latency_last;
    replay_timelines++;
    note($sformatf("replay of %0d: marker at edge 3, first replayed flit at edge %0d, new flit at edge 2: %0d", await_seq,
                   edge_now, await_new_at_2));
    await_stage = 0;
  endfunction

  // which of our flits belong to a replay, from the block's markers as sent
  function automatic void follow_replay(bit [79:0] raw, bit raw_sequenced);
    if (raw[75:72] == FLIT_CONTROL && framing_valid(raw[79:72]) && raw[17:14] == CTRL_REPLAY) begin
      replay_from_seq = raw[9:0];
      replay_left = int'(10'(rx_wire_high[9:0] - raw[9:0]));
      replay_open = replay_left != 0;
      // A marker damaged on the way never reaches our_control, which rewinds the position, so the marker as sent
      // rewinds it here too; otherwise the replayed flits count as new ones
      rx_wire_pos = rx_wire_high - replay_left;
      if (!replay_open)
        replay_close_cycle = fab_cycle;
    end else if (raw_sequenced && replay_open) begin
      replay_left--;
      if (replay_left <= 0) begin
        replay_open = 1'b0;
        replay_close_cycle = fab_cycle;
      end
    end
  endfunction

  // An ACK(s) or a NACK(s + 1) of ours has left undamaged: the block may take every flit up to s as acknowledged
  function automatic void acknowledge_leaving(bit [79:0] f);
    longint last;
    if (rx_wait_init || f[75:72] != FLIT_CONTROL || !(f[17:14] == CTRL_ACK || f[17:14] == CTRL_NACK))
      return;
    last = unwrap(rx_expect, f[9:0]);
    if (f[17:14] == CTRL_NACK)
      last--;
    if (last > our_acknowledged)
      our_acknowledged = last;
  endfunction

  // a NACK to the block has left undamaged: decide whether the block must replay on it
  function automatic void nack_leaving(bit [9:0] seq);
    if (rx_wait_init || !link_up)
      return;
    if (await_stage == 1 && seq == await_seq) begin
      nacks_ignored++;
      return;
    end
    if (await_stage != 0) begin
      await_stage = 0;
      return;
    end
    if (replay_open && seq == replay_from_seq) begin
      if (replay_left > 4)
        nacks_ignored++;
      return;
    end
    if (seq == replay_from_seq && fab_cycle - replay_close_cycle <= 4)
      return;
    await_stage = 1;
    await_nack_cycle = fab_cycle;
    await_seq = seq;
    await_new_at_2 = 1'b0;
  endfunction

  // receive one flit of ours
  function automatic void receive(bit [79:0] raw);
    bit [79:0] f;
    bit injected;
    bit silent;
    bit [3:0] raw_type;
    bit raw_sequenced;
    bit [3:0] flit_type;
    bit [63:0] payload;
    bit [7:0] syndrome;
    ecc_t status;
    longint position;
    bit duplicate;
    bit replayed;
    int pick;
    niu_ref_fault fault;

    // the flit loaded on the edge before a fabric reset may still show for one cycle
    if (fab_rst_n !== 1'b1 && $realtime - fab_reset_time <= fab_period_ns)
      return;

    f = raw;
    injected = 1'b0;
    silent = 1'b0;
    raw_type = raw[75:72];
    raw_sequenced = framing_valid(raw[79:72]) && is_sequenced(raw_type);
    position = rx_wire_pos;
    duplicate = position < rx_skip_to;
    replayed = position < rx_wire_high;
    if (!rx_wait_init) begin
      replay_timeline(raw, raw_sequenced, replayed);
      follow_replay(raw, raw_sequenced);
    end

    if (raw == '0) begin
      if (rx_state != 0 && !rx_dropping && !duplicate && !replayed && !rx_wait_init && fab_rst_n &&
          !rx_replay_in_packet) begin
        fail($sformatf("idle flit inside a new packet (header %s)",
                       flit_text({framing_code(FLIT_HEAD_REQ), 8'h00, rx_head})));
        rx_interrupted = 1'b1;
      end
      return;
    end

    // damage or drop the flit as the link would
    if (out_burst_left > 0 && raw_sequenced && !rx_wait_init) begin
      out_burst_left--;
      injected = 1'b1;
      f = raw ^ mask_ecc_double();
    end else if (!rx_wait_init && (!rx_dropping || raw_type == FLIT_CONTROL) && link_up && framing_valid(raw[79:72])) begin
      pick = -1;
      foreach (out_faults[k])
        if (pick < 0) begin
          fault = out_faults[k];
          if ((fault.flit_type < 0 ? is_sequenced(raw_type) : fault.flit_type == raw_type) &&
              (fault.control_kind < 0 || (raw_type == FLIT_CONTROL && raw[17:14] == fault.control_kind)) &&
              (fault.node < 0 || raw_type != FLIT_CONTROL || raw[13:10] == fault.node) &&
              (fault.index < 0 || (!duplicate && raw_type != FLIT_CONTROL && fault.index == (rx_state == 0 ? 0 : rx_index))) &&
              (!fault.replayed_only || replayed)) begin
            if (fault.skip > 0)
              fault.skip--;
            else
              pick = k;
          end
        end
      if (pick < 0 && out_fault_rate > 0 && chance(out_fault_rate)) begin
        fault = new_fault(-1, -1, -1, '0, 1'b0);
        case (random_below(5))
          0: fault.mask = mask_ecc_single();
          1: fault.mask = mask_ecc_double();
          2: fault.mask = mask_framing_single();
          3: fault.mask = mask_framing_double();
          default: fault.drop = 1'b1;
        endcase
        out_faults.push_front(fault);
        pick = 0;
      end
      if (pick >= 0) begin
        fault = out_faults[pick];
        out_faults.delete(pick);
        fault.fired = 1'b1;
        fault.cycle = fab_cycle;
        fault.seq = position[9:0];
        out_faults_fired++;
        out_burst_left = fault.burst;
        injected = 1'b1;
        silent = fault.drop;
        f = raw ^ fault.mask;
        note($sformatf("our flit damaged: %s, mask %h drop %0d", flit_text(raw), fault.mask, fault.drop));
      end
    end

    // an ACK of the block lost here is the block's due ACK no more
    if (injected && raw_type == FLIT_CONTROL && raw[17:14] == CTRL_ACK)
      ack_suspend(raw[13:10]);

    if (raw_sequenced && !rx_wait_init) begin
      rx_wire_pos++;
      if (rx_wire_pos > rx_wire_high)
        rx_wire_high = rx_wire_pos;
    end

    if (silent) begin
      if (raw_sequenced)
        receiver_error(1'b1);
      return;
    end

    if (!framing_valid(f[79:72])) begin
      if (!injected)
        fail($sformatf("framing error on our stream: %s", flit_text(raw)));
      if (!rx_wait_init)
        receiver_error(1'b0);
      return;
    end

    status = ecc_decode(f[71:0], payload, syndrome);
    if (status == ECC_BAD) begin
      if (!injected)
        fail($sformatf("uncorrectable flit on our stream: %s", flit_text(raw)));
      if (!rx_wait_init)
        receiver_error(1'b0);
      return;
    end
    if (status != ECC_CLEAN) begin
      out_corrections++;
      if (!injected) begin
        selftest_flips_seen++;
        if (!(status == ECC_CHECK_FIXED && syndrome == 8'h01 && selftest_flips > 0))
          fail($sformatf("corrected error (syndrome %h) on our stream: %s", syndrome, flit_text(raw)));
        else
          selftest_flips--;
      end
    end
    flit_type = f[75:72];

    if (flit_type == FLIT_CONTROL) begin
      out_control_flits++;
      if (rx_state != 0 && !rx_dropping && !duplicate && !replayed && !rx_wait_init &&
          !rx_replay_in_packet && payload[17:14] != CTRL_REPLAY) begin
        fail($sformatf("control flit inside a new packet: %s", flit_text(raw)));
        rx_interrupted = 1'b1;
      end
      if (rx_wait_init && payload[17:14] != CTRL_LINK_INIT) begin
        if (fab_rst_n)
          fail($sformatf("control flit before LINK_INIT: %s", flit_text(raw)));
        return;
      end
      our_control(payload);
      return;
    end

    if (!is_sequenced(flit_type)) begin
      fail($sformatf("idle type with a non-zero flit: %s", flit_text(raw)));
      return;
    end

    out_seq_flits++;
    if (!replayed)
      out_new_flits++;
    if (rx_wait_init || !link_up) begin
      fail($sformatf("sequenced flit before LINK_READY: %s", flit_text(raw)));
      return;
    end
    expect_link_init = 1'b0;

    if (rx_dropping)
      return;
    if (duplicate) begin
      out_duplicates++;
      if (rx_history[position[9:0]][75:72] != flit_type || rx_history[position[9:0]][63:0] != payload)
        fail($sformatf("replayed flit %0d differs: %s, first sent %s", position[9:0], flit_text(f),
                       flit_text(rx_history[position[9:0]])));
      return;
    end
    accept_flit(flit_type, payload, !replayed);
  endfunction

  // choose and send one flit toward the block

  function automatic bit [79:0] damage(bit [79:0] flit, int node, int index, bit control);
    int pick;
    niu_ref_fault fault;
    bit [3:0] flit_type;
    flit_type = flit[75:72];
    if (in_burst_left > 0 && !control && current != null) begin
      in_burst_left--;
      current_poisoned = 1'b1;
      ack_suspend(current.node);
      nack_allowed_until[current.node] = fab_cycle + 6000;
      in_uncorrectable++;
      return flit ^ mask_ecc_double();
    end
    pick = -1;
    foreach (in_faults[k])
      if (pick < 0) begin
        fault = in_faults[k];
        if ((fault.node < 0 || fault.node == node) &&
            (fault.flit_type < 0 ? !control : fault.flit_type == flit_type) &&
            (fault.control_kind < 0 || (control && flit[17:14] == fault.control_kind)) &&
            (fault.index < 0 || fault.index == index) &&
            (!fault.replayed_only || (current != null && current.sends > 1))) begin
          if (fault.skip > 0)
            fault.skip--;
          else
            pick = k;
        end
      end
    if (pick < 0 && in_fault_rate > 0 && chance(in_fault_rate)) begin
      fault = new_fault(-1, -1, -1, '0, 1'b0);
      case (random_below(5))
        0, 1: fault.mask = mask_ecc_single();
        2: fault.mask = mask_ecc_double();
        3: fault.mask = mask_framing_single();
        default: fault.mask = mask_framing_double();
      endcase
      in_faults.push_front(fault);
      pick = 0;
    end
    if (pick < 0)
      return flit;
    fault = in_faults[pick];
    in_faults.delete(pick);
    fault.fired = 1'b1;
    fault.cycle = fab_cycle;
    in_faults_fired++;
    in_burst_left = fault.burst;
    note($sformatf("flit to the block damaged: %s, mask %h drop %0d", flit_text(flit), fault.mask, fault.drop));
    if (fault.mask[79:72] != 0)
      in_framing++;
    else if ($countones(fault.mask[71:0]) >= 2)
      in_uncorrectable++;
    else
      in_corrections++;
    if (fatal_mask(fault.mask)) begin
      if (current != null) begin
        current_poisoned = 1'b1;
        ack_suspend(current.node);
        nack_allowed_until[current.node] = fab_cycle + 6000;
      end
    end
    return flit ^ fault.mask;
  endfunction

  function automatic bit [79:0] take_control();
    bit [79:0] f;
    if (ready_wanted && fab_cycle >= ready_at) begin
      // a LINK_READY of another epoch first, which the block must ignore
      if (wrong_ready > 0) begin
        wrong_ready--;
        ready_at = fab_cycle + 40;
        return make_control(CTRL_LINK_READY, 4'd0, {8'h00, ready_epoch + 2'd1});
      end
      ready_wanted = 1'b0;
      link_up = 1'b1;
      link_readies++;
      link_ready_cycle = fab_cycle;
      return make_control(CTRL_LINK_READY, 4'd0, {8'h00, ready_epoch});
    end
    if (timed_control.size() > 0 && fab_cycle >= timed_control_at[0]) begin
      timed_control_sent++;
      void'(timed_control_at.pop_front());
      return timed_control.pop_front();
    end
    if (nack_wanted) begin
      nack_wanted = 1'b0;
      our_nacks++;
      our_nack_seq = rx_skip_to[9:0];
      our_nack_cycle = fab_cycle;
      return make_control(CTRL_NACK, 4'd0, rx_skip_to[9:0]);
    end
    if (extra_control.size() > 0) begin
      f = extra_control.pop_front();
      if (f[17:14] == CTRL_NACK)
        our_nacks++;
      return f;
    end
    if (ack_wanted) begin
      ack_wanted = 1'b0;
      // while ACKs are held, the bench lets them go up to ack_limit
      if (ack_hold && ack_limit > ack_sent && ack_limit < ack_ready)
        ack_sent = ack_limit;
      else
        ack_sent = ack_ready;
      ack_last_cycle = fab_cycle;
      if (replay_open)
        acks_in_replay++;
      return make_control(CTRL_ACK, 4'd0, ack_sent[9:0]);
    end
    return '0;
  endfunction

  function automatic bit control_waiting();
    return (ready_wanted && fab_cycle >= ready_at) || nack_wanted || ack_wanted || extra_control.size() > 0 ||
           (timed_control.size() > 0 && fab_cycle >= timed_control_at[0]);
  endfunction

  function automatic niu_ref_packet build_packet(niu_ref_item item);
    niu_ref_packet p;
    header_t h;
    p = new;
    p.item = item;
    p.node = item.node;
    p.seq = next_seq[item.node];
    p.poisoned = 1'b0;
    p.sends = 0;
    h = '0;
    h.seq = p.seq;
    h.node = item.node;
    h.axi_id = item.id;
    h.epoch = item.epoch;
    case (item.kind)
      PK_CONFIG: begin
        h.addr = {18'h0, item.cfg.index[7:0], 2'b00};
        if (item.cfg.write) begin
          h.opcode = OP_CFG_WRITE;
          p.flits.push_back(make_flit(FLIT_HEAD_CFG, h));
          p.flits.push_back(make_flit(FLIT_TAIL, {32'h0, item.cfg.data}));
        end else begin
          h.opcode = OP_CFG_READ;
          p.flits.push_back(make_flit(FLIT_SINGLE, h));
        end
      end
      default: begin
        h.addr = {26'h0, item.resp};
        if (item.write) begin
          h.opcode = OP_WRITE_RESP;
          p.flits.push_back(make_flit(FLIT_SINGLE, h));
        end else begin
          h.opcode = OP_READ_DATA;
          h.len = item.len[3:0];
          p.flits.push_back(make_flit(FLIT_HEAD_RSP, h));
          for (int k = 0; k <= item.len; k++)
            p.flits.push_back(make_flit(k == item.len ? FLIT_TAIL : FLIT_DATA, item.data[k]));
        end
      end
    endcase
    next_seq[item.node] = next_seq[item.node] + 10'(p.flits.size());
    return p;
  endfunction

  function automatic int eligible(int node);
    bit blocked [16];
    if (pending[node].size() == 0)
      return -1;
    if (!reorder)
      return pending[node][0].ready <= fab_cycle ? 0 : -1;
    for (int i = 0; i < 16; i++)
      blocked[i] = 1'b0;
    foreach (pending[node][k]) begin
      if (!blocked[pending[node][k].id] && pending[node][k].ready <= fab_cycle)
        return k;
      blocked[pending[node][k].id] = 1'b1;
    end
    return -1;
  endfunction

  function automatic niu_ref_packet next_new_packet();
    int best_node;
    int best_index;
    longint best_ready;
    int start;
    int n;
    int k;
    niu_ref_item item;
    niu_ref_packet p;
    best_node = -1;
    best_index = -1;
    best_ready = 0;
    start = random_order ? int'(random_below(16)) : 0;
    for (int i = 0; i < 16; i++) begin
      n = (start + i) % 16;
      if (hold[n] || unacked(n) > 400)
        continue;
      k = eligible(n);
      if (k < 0)
        continue;
      if (pending[n][k].stale && fab_cycle < link_ready_cycle + 8)
        continue;
      if (best_node < 0 || (!random_order && pending[n][k].ready < best_ready)) begin
        best_node = n;
        best_index = k;
        best_ready = pending[n][k].ready;
      end
    end
    if (best_node < 0)
      return null;
    item = pending[best_node][best_index];
    pending[best_node].delete(best_index);
    p = build_packet(item);
    stored[best_node].push_back(p);
    last_packet[best_node] = p;
    node_packets[best_node]++;
    if (item.kind == PK_RESPONSE)
      responses_started++;
    return p;
  endfunction

  function automatic void start_packet(niu_ref_packet p, bit dup);
    current = p;
    current_index = 0;
    current_dup = dup;
    current_poisoned = 1'b0;
    if (!dup)
      p.sends++;
    if (p.sends == 1 && !dup)
      p.first_cycle = fab_cycle;
  endfunction

  function automatic void finish_packet();
    niu_ref_packet p;
    p = current;
    current = null;
    if (current_dup)
      return;
    // A damaged copy of a packet that the block already holds (a replay after our ACK was lost) leaves it held. A
    // clean copy is held only if every earlier unacknowledged packet of its node is held.
    if (current_poisoned && !p.held)
      p.poisoned = 1'b1;
    if (!current_poisoned) begin
      if (p.sends > 1)
        p.poisoned = 1'b0;
      p.held = 1'b1;
      foreach (stored[p.node][k]) begin
        if (stored[p.node][k] == p)
          break;
        if (!stored[p.node][k].held)
          p.held = 1'b0;
      end
    end
    if (p.sends == 1 && !current_poisoned)
      ack_due_add(p.node, packet_last(p), p.flits.size());
    if (!p.completed) begin
      p.completed = 1'b1;
      if (p.item.txn != null && !p.item.stale) begin
        p.item.txn.answer_sent = 1'b1;
        p.item.txn.answer_time = $realtime;
        if (p.item.txn.state == TX_AT_FABRIC)
          p.item.txn.state = TX_ANSWERED;
      end
      if (p.item.kind == PK_CONFIG)
        p.item.cfg.tail_cycle = fab_cycle;
      last_response_cycle = fab_cycle;
    end
    if (job.size() == 0 && job_node >= 0 && p.node == job_node) begin
      replay_active[job_node] = 1'b0;
      job_node = -1;
    end
  endfunction

  function automatic bit [79:0] packet_flit();
    bit [79:0] f;
    int index;
    index = current_index;
    if (index == 0) begin
      in_response_headers++;
      in_response_header_cycle = fab_cycle;
    end
    f = damage(current.flits[index], current.node, index, 1'b0);
    current_index++;
    in_seq_flits++;
    if (current_index == current.flits.size())
      finish_packet();
    return f;
  endfunction

  function automatic bit start_replay();
    int k;
    for (int n = 0; n < 16; n++)
      if (replay_wanted[n] && fab_cycle >= replay_at[n] && (job.size() == 0 || job_node == n)) begin
        replay_wanted[n] = 1'b0;
        k = stored_index(n, replay_from[n]);
        if (k < 0 && stored[n].size() > 0)
          k = 0;
        if (k < 0)
          continue;
        job.delete();
        for (int i = k; i < stored[n].size(); i++)
          job.push_back(stored[n][i]);
        job_node = n;
        ack_suspend(n);
        replay_active[n] = 1'b1;
        replay_seq[n] = stored[n][k].seq;
        replay_timer[n] = 0;
        marker_since_nack[n] = 1'b1;
        node_replays[n]++;
        if (replay_by_timer[n])
          node_timer_replays[n]++;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit [79:0] transmit();
    bit [79:0] f;
    bit [79:0] sent;
    niu_ref_packet p;
    if (control_waiting() && (current == null || chance(control_inside))) begin
      in_control_flits++;
      f = take_control();
      sent = damage(f, -1, -1, 1'b1);
      if (sent == f && f[75:72] == FLIT_CONTROL && f[17:14] == CTRL_NACK)
        nack_leaving(f[9:0]);
      if (sent == f)
        acknowledge_leaving(f);
      return sent;
    end
    if (current != null && !current_dup && current.sends == 1 && current.node == cut_node &&
        current_index == cut_index) begin
      note($sformatf("node %0d packet seq %0d cut after %0d flits for a replay", cut_node, current.seq, cut_index));
      replay_wanted[cut_node] = 1'b1;
      replay_from[cut_node] = current.seq;
      replay_at[cut_node] = fab_cycle;
      replay_by_timer[cut_node] = 1'b0;
      current = null;
      cut_node = -1;
    end
    if (current != null) begin
      if (idle_inside > 0 && chance(idle_inside))
        return '0;
      return packet_flit();
    end
    if (!link_up)
      return '0;
    if (idle_between > 0 && chance(idle_between))
      return '0;
    if (start_replay()) begin
      in_control_flits++;
      node_marker_cycle[job[0].node] = fab_cycle;
      return damage(make_control(CTRL_REPLAY, job[0].node, job[0].seq), -1, -1, 1'b1);
    end
    if (job.size() > 0) begin
      start_packet(job.pop_front(), 1'b0);
      return packet_flit();
    end
    for (int n = 0; n < 16; n++)
      if (dup_wanted[n]) begin
        dup_wanted[n] = 1'b0;
        if (last_packet[n] != null) begin
          ack_suspend(n);
          start_packet(last_packet[n], 1'b1);
          return packet_flit();
        end
      end
    p = next_new_packet();
    if (p != null) begin
      start_packet(p, 1'b0);
      return packet_flit();
    end
    return '0;
  endfunction

  // per-cycle housekeeping

  function automatic void tick();
    niu_ref_item item;
    ack_deadlines();

    // acknowledgements of our stream
    while (ack_queue_cycle.size() > 0 && ack_queue_cycle[0] + ack_latency <= fab_cycle) begin
      ack_ready = ack_queue_seq.pop_front();
      void'(ack_queue_cycle.pop_front());
    end
    if (ack_ready > ack_sent && !ack_wanted && fab_cycle - ack_last_cycle >= ack_interval && !rx_wait_init &&
        (!ack_hold || ack_sent < ack_limit))
      ack_wanted = 1'b1;
    if (int'(rx_expect - ack_sent - 1) > window_max)
      window_max = int'(rx_expect - ack_sent - 1);

    // NACK repeat
    if (rx_dropping && !rx_silent) begin
      rx_nack_timer++;
      if (rx_nack_timer >= nack_timeout) begin
        rx_nack_timer = 0;
        nack_wanted = 1'b1;
      end
    end

    // our replay timers
    for (int n = 0; n < 16; n++)
      if (link_up && stored[n].size() > 0 && !replay_wanted[n] && !replay_active[n]) begin
        replay_timer[n]++;
        if (replay_timer[n] >= replay_timeout) begin
          replay_timer[n] = 0;
          replay_wanted[n] = 1'b1;
          replay_from[n] = stored[n][0].seq;
          replay_at[n] = fab_cycle;
          replay_by_timer[n] = 1'b1;
        end
      end

    // safety manager
    if (cfg_current == null && config_queue.size() > 0 && link_up) begin
      cfg_current = config_queue.pop_front();
      cfg_current.done = 1'b0;
      cfg_current.sent_time = $realtime;
      item = new;
      item.kind = PK_CONFIG;
      item.cfg = cfg_current;
      item.node = cfg_current.node;
      item.id = 4'd0;
      item.write = cfg_current.write;
      item.epoch = host_epoch;
      item.ready = fab_cycle;
      item.stale = 1'b0;
      pending[cfg_current.node].push_back(item);
      if (cfg_current.node != 15) begin
        cfg_current.done = 1'b1;
        cfg_current = null;
      end
    end
  endfunction

  // A fabric reset ends the link at once: LINK_READY comes again only for a LINK_INIT of the new epoch, and the gap
  // between LINK_INITs is measured within that epoch.
  always @(negedge fab_rst_n)
    if (armed) begin
      link_up = 1'b0;
      ready_wanted = 1'b0;
      epoch_link_inits = 0;
      link_init_gap = -1;
    end

  // the fabric works on the falling edge, half a cycle away from the block's sampling edge
  always @(negedge fab_clk) begin
    fab_cycle++;
    if (armed) begin
      if (fab_rst_n !== 1'b1 && !rx_wait_init) begin
        rx_wait_init = 1'b1;
        rx_state = 0;
        rx_dropping = 1'b0;
        rx_skip_to = rx_expect;
        await_stage = 0;
        for (int n = 0; n < 16; n++)
          ack_suspend(n);
      end
      if (verbose && link_out_flit !== '0)
        note($sformatf("out %s", flit_text(link_out_flit)));
      if ($isunknown(link_out_flit))
        fail($sformatf("link_out_flit is unknown: %h", link_out_flit));
      else
        receive(link_out_flit);
      if (await_stage != 0 && fab_cycle - await_nack_cycle > 12) begin
        fail("bench: the replay timeline after our NACK was left unfinished");
        await_stage = 0;
      end
      tick();
      next_in = transmit();
      if (verbose && next_in != '0)
        note($sformatf("in  %s", flit_text(next_in)));
      link_in_flit <= next_in;
    end
  end

  // settings used by the runs

  // the SoC resets the fabric's port of the block with both domains
  function automatic void port_reset();
    link_epoch_valid = 1'b0;
  endfunction

  function automatic void add_in_fault(niu_ref_fault f);
    in_faults.push_back(f);
  endfunction

  function automatic void add_out_fault(niu_ref_fault f);
    out_faults.push_back(f);
  endfunction

  function automatic void send_control_later(bit [79:0] f, int delay);
    int k;
    k = 0;
    while (k < timed_control_at.size() && timed_control_at[k] <= fab_cycle + delay)
      k++;
    timed_control.insert(k, f);
    timed_control_at.insert(k, fab_cycle + delay);
  endfunction

  function automatic void send_nack_now(bit [9:0] seq);
    extra_control.push_back(make_control(CTRL_NACK, 4'd0, seq));
  endfunction

  function automatic void send_stray(int node, bit write, bit [3:0] id, bit [7:0] len, bit [1:0] epoch);
    niu_ref_item item;
    bit [63:0] data [$];
    item = new;
    item.kind = PK_STRAY;
    item.txn = null;
    item.node = node;
    item.id = id;
    item.write = write;
    item.len = write ? 8'd0 : len;
    item.resp = RESP_OKAY;
    item.epoch = epoch;
    for (int k = 0; k <= item.len; k++)
      data.push_back(random64());
    item.data = data;
    item.ready = fab_cycle;
    item.stale = 1'b0;
    pending[node].push_back(item);
    stray_sent++;
  endfunction

  function automatic bit streams_idle();
    if (current != null || job.size() > 0 || cfg_current != null || config_queue.size() > 0)
      return 1'b0;
    for (int n = 0; n < 16; n++)
      if (pending[n].size() > 0 || stored[n].size() > 0 || replay_wanted[n])
        return 1'b0;
    if (rx_dropping || rx_state != 0 || ack_sent + 1 != rx_expect || ack_queue_seq.size() > 0)
      return 1'b0;
    return !control_waiting();
  endfunction

  function automatic int pending_total();
    int n;
    n = 0;
    for (int i = 0; i < 16; i++)
      n += pending[i].size();
    return n;
  endfunction

endmodule
