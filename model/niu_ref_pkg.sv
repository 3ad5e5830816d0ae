// Reference model of the NIU link format, the AXI burst rules and the scoreboard
package niu_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // flit types
  localparam bit [3:0] FLIT_IDLE     = 4'd0;
  localparam bit [3:0] FLIT_HEAD_REQ = 4'd1;
  localparam bit [3:0] FLIT_HEAD_RSP = 4'd2;
  localparam bit [3:0] FLIT_HEAD_CFG = 4'd3;
  localparam bit [3:0] FLIT_SINGLE   = 4'd4;
  localparam bit [3:0] FLIT_DATA     = 4'd5;
  localparam bit [3:0] FLIT_TAIL     = 4'd6;
  localparam bit [3:0] FLIT_STROBE   = 4'd7;
  localparam bit [3:0] FLIT_CONTROL  = 4'd8;

  // header opcodes
  localparam bit [2:0] OP_READ       = 3'd0;
  localparam bit [2:0] OP_WRITE      = 3'd1;
  localparam bit [2:0] OP_CFG_READ   = 3'd2;
  localparam bit [2:0] OP_CFG_WRITE  = 3'd3;
  localparam bit [2:0] OP_READ_DATA  = 3'd4;
  localparam bit [2:0] OP_WRITE_RESP = 3'd5;
  localparam bit [2:0] OP_CFG_RESP   = 3'd6;

  // control kinds
  localparam bit [3:0] CTRL_ACK        = 4'd1;
  localparam bit [3:0] CTRL_NACK       = 4'd2;
  localparam bit [3:0] CTRL_REPLAY     = 4'd3;
  localparam bit [3:0] CTRL_LINK_INIT  = 4'd4;
  localparam bit [3:0] CTRL_LINK_READY = 4'd5;

  // AXI responses
  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  // configuration register indices
  localparam int REG_ID             = 8'h00;
  localparam int REG_SELFTEST       = 8'h01;
  localparam int REG_REPLAY_TIMEOUT = 8'h02;
  localparam int REG_NACK_TIMEOUT   = 8'h03;
  localparam int REG_ACK_COALESCE   = 8'h04;
  localparam int REG_FAULT          = 8'h05;
  localparam int REG_STATUS         = 8'h06;
  localparam int REG_COUNT          = 8'h08;
  localparam int COUNTERS           = 11;

  // event counters
  localparam int CNT_CORRECTED     = 0;
  localparam int CNT_UNCORRECTABLE = 1;
  localparam int CNT_FRAMING       = 2;
  localparam int CNT_GAP           = 3;
  localparam int CNT_DROPPED       = 4;
  localparam int CNT_REPLAY_NACK   = 5;
  localparam int CNT_REPLAY_TIMER  = 6;
  localparam int CNT_SHADOW        = 10;

  typedef struct packed {
    bit [1:0]  epoch;
    bit        strobes;
    bit [27:0] addr;
    bit [2:0]  prot;
    bit [1:0]  burst;
    bit [2:0]  size;
    bit [3:0]  len;
    bit [2:0]  opcode;
    bit [3:0]  axi_id;
    bit [3:0]  node;
    bit [9:0]  seq;
  } header_t;

  typedef struct packed {
    bit [45:0] zero;
    bit [3:0]  kind;
    bit [3:0]  node;
    bit [9:0]  seq;
  } control_t;

  typedef enum int {ECC_CLEAN, ECC_DATA_FIXED, ECC_CHECK_FIXED, ECC_BAD} ecc_t;

  // Hsiao (72,64) columns
  bit [7:0] hsiao_column [64];

  // run time and cycle counts
  longint fab_cycle;
  longint host_cycle;
  real    host_period_ns;
  real    fab_period_ns;

  // error reporting
  int errors;
  int error_limit;
  bit verbose;

  function automatic void fail(string what);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.3f ns (fab cycle %0d): %s", $realtime, fab_cycle, what);
  endfunction

  function automatic void note(string what);
    if (verbose)
      $display("%0.3f ns: %s", $realtime, what);
  endfunction

  // seeded generator, so that a run repeats in any simulator
  bit [63:0] random_state;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // a number in [0, n)
  function automatic int unsigned random_below(int unsigned n);
    bit [63:0] r;
    if (n <= 1)
      return 0;
    r = random64();
    return int'(r[62:31] % n);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // ECC and framing

  function automatic void build_columns();
    int n;
    n = 0;
    for (int v = 1; v < 256; v++)
      if ($countones(v[7:0]) == 3 && n < 56) begin
        hsiao_column[n] = v[7:0];
        n++;
      end
    for (int v = 1; v < 256; v++)
      if ($countones(v[7:0]) == 5 && n < 64) begin
        hsiao_column[n] = v[7:0];
        n++;
      end
    if (hsiao_column[0] != 8'h07 || hsiao_column[1] != 8'h0B || hsiao_column[2] != 8'h0D ||
        hsiao_column[56] != 8'h1F || hsiao_column[61] != 8'h3E || hsiao_column[63] != 8'h57)
      fail("Hsiao column table does not match the interface document");
  endfunction

  function automatic bit [7:0] ecc_encode(bit [63:0] payload);
    bit [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++)
      if (payload[i])
        check ^= hsiao_column[i];
    return check;
  endfunction

  // decode a codeword; fixed gets the corrected payload
  function automatic ecc_t ecc_decode(bit [71:0] codeword, output bit [63:0] fixed, output bit [7:0] syndrome);
    fixed = codeword[63:0];
    syndrome = codeword[71:64] ^ ecc_encode(codeword[63:0]);
    if (syndrome == 8'h00)
      return ECC_CLEAN;
    if ($countones(syndrome) == 1)
      return ECC_CHECK_FIXED;
    for (int i = 0; i < 64; i++)
      if (hsiao_column[i] == syndrome) begin
        fixed[i] = ~fixed[i];
        return ECC_DATA_FIXED;
      end
    return ECC_BAD;
  endfunction

  function automatic bit [7:0] framing_code(bit [3:0] flit_type);
    bit [3:0] parity;
    parity[0] = flit_type[1] ^ flit_type[2] ^ flit_type[3];
    parity[1] = flit_type[0] ^ flit_type[2] ^ flit_type[3];
    parity[2] = flit_type[0] ^ flit_type[1] ^ flit_type[3];
    parity[3] = flit_type[0] ^ flit_type[1] ^ flit_type[2];
    return {parity, flit_type};
  endfunction

  function automatic bit framing_valid(bit [7:0] framing);
    return framing == framing_code(framing[3:0]) && framing[3:0] <= FLIT_CONTROL;
  endfunction

  function automatic bit [79:0] make_flit(bit [3:0] flit_type, bit [63:0] payload);
    return {framing_code(flit_type), ecc_encode(payload), payload};
  endfunction

  function automatic bit [79:0] make_control(bit [3:0] kind, bit [3:0] node, bit [9:0] seq);
    control_t c;
    c = '0;
    c.kind = kind;
    c.node = node;
    c.seq = seq;
    return make_flit(FLIT_CONTROL, c);
  endfunction

  function automatic bit is_header(bit [3:0] flit_type);
    return flit_type >= FLIT_HEAD_REQ && flit_type <= FLIT_SINGLE;
  endfunction

  function automatic bit is_sequenced(bit [3:0] flit_type);
    return flit_type >= FLIT_HEAD_REQ && flit_type <= FLIT_STROBE;
  endfunction

  function automatic string type_name(bit [3:0] flit_type);
    case (flit_type)
      FLIT_IDLE:     return "IDLE";
      FLIT_HEAD_REQ: return "HEAD_REQ";
      FLIT_HEAD_RSP: return "HEAD_RSP";
      FLIT_HEAD_CFG: return "HEAD_CFG";
      FLIT_SINGLE:   return "SINGLE";
      FLIT_DATA:     return "DATA";
      FLIT_TAIL:     return "TAIL";
      FLIT_STROBE:   return "STROBE";
      FLIT_CONTROL:  return "CONTROL";
      default:       return "BAD";
    endcase
  endfunction

  function automatic string flit_text(bit [79:0] flit);
    header_t h;
    control_t c;
    h = flit[63:0];
    c = flit[63:0];
    if (flit[75:72] == FLIT_CONTROL)
      return $sformatf("CONTROL kind %0d node %0d seq %0d [%h]", c.kind, c.node, c.seq, flit);
    if (is_header(flit[75:72]))
      return $sformatf("%s seq %0d node %0d id %0d op %0d len %0d size %0d burst %0d addr %h strobes %0d epoch %0d [%h]",
                       type_name(flit[75:72]), h.seq, h.node, h.axi_id, h.opcode, h.len, h.size, h.burst, h.addr,
                       h.strobes, h.epoch, flit);
    return $sformatf("%s [%h]", type_name(flit[75:72]), flit);
  endfunction

  // corruption masks
  function automatic bit [79:0] mask_bits(int low, int high, int count);
    bit [79:0] m;
    int b;
    m = '0;
    while ($countones(m) < count) begin
      b = random_range(low, high);
      m[b] = 1'b1;
    end
    return m;
  endfunction

  function automatic bit [79:0] mask_ecc_single();
    return mask_bits(0, 71, 1);
  endfunction

  function automatic bit [79:0] mask_ecc_double();
    return mask_bits(0, 71, 2);
  endfunction

  function automatic bit [79:0] mask_framing_single();
    return mask_bits(72, 79, 1);
  endfunction

  function automatic bit [79:0] mask_framing_double();
    return mask_bits(72, 79, 2);
  endfunction

  // AXI burst rules

  function automatic bit burst_error(bit [31:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst);
    longint unsigned bytes;
    longint unsigned first;
    longint unsigned last;
    if (len > 15 || size > 3 || burst == 2'd3)
      return 1'b1;
    bytes = 64'd1 << size;
    if (burst == 2'd2) begin
      if (!(len == 1 || len == 3 || len == 7 || len == 15))
        return 1'b1;
      if ((addr & (bytes - 1)) != 0)
        return 1'b1;
    end
    if (burst == 2'd1) begin
      first = addr;
      last = (addr & ~(bytes - 1)) + (len + 1) * bytes - 1;
      if ((first >> 12) != (last >> 12))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit [31:0] beat_address(bit [31:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst, int beat);
    bit [31:0] bytes;
    bit [31:0] aligned;
    bit [31:0] wrap_bytes;
    bit [31:0] wrap_low;
    bit [31:0] a;
    bytes = 32'd1 << size;
    aligned = addr & ~(bytes - 1);
    if (burst == 2'd0)
      return addr;
    if (burst == 2'd2) begin
      wrap_bytes = bytes * (len + 1);
      wrap_low = (addr / wrap_bytes) * wrap_bytes;
      a = addr + beat * bytes;
      if (a >= wrap_low + wrap_bytes)
        a -= wrap_bytes;
      return a;
    end
    if (beat == 0)
      return addr;
    return aligned + beat * bytes;
  endfunction

  // byte lanes that AXI gives a beat
  function automatic bit [7:0] beat_lanes(bit [31:0] beat_addr, bit [2:0] size);
    int unsigned bytes;
    int unsigned low;
    int unsigned high;
    bit [7:0] lanes;
    bytes = 1 << size;
    low = beat_addr[2:0];
    high = ((beat_addr & ~(bytes - 1)) & 7) + bytes - 1;
    lanes = '0;
    for (int i = 0; i < 8; i++)
      if (i >= low && i <= high)
        lanes[i] = 1'b1;
    return lanes;
  endfunction

  function automatic bit [63:0] initial_word(int node, bit [24:0] word);
    bit [63:0] x;
    x = {node[3:0], 3'b101, word, 32'h0} ^ ({39'h0, word} * 64'h9E37_79B9_7F4A_7C15);
    return x ^ (x >> 29);
  endfunction

  // transactions

  typedef enum int {TX_QUEUED, TX_ACCEPTED, TX_AT_FABRIC, TX_ANSWERED} txn_state_t;

  class niu_ref_txn;
    int unsigned serial;
    bit          write;
    bit [3:0]    id;
    bit [31:0]   addr;
    bit [7:0]    len;
    bit [2:0]    size;
    bit [1:0]    burst;
    bit [2:0]    prot;
    bit [63:0]   wdata [$];
    bit [7:0]    wstrb [$];
    bit          wlast_wrong;
    int          pause_after;
    real         pause_ns;
    bit          w_early;
    bit          local_error;
    bit [1:0]    epoch;
    bit          epoch_known;
    txn_state_t  state;
    bit          reset_hit;
    bit          reset_strict;
    real         reset_time;
    bit [1:0]    resp;
    bit [63:0]   rdata [$];
    bit          answer_sent;
    real         answer_time;
    int          beats_done;
    bit          error_seen;
    real         accept_time;
    longint      accept_fab_cycle;
    real         w_last_time;
    bit          w_done;
    real         done_time;
    bit          orphan;
    int          link_cycles;
    real         link_head_time;
    bit          link_clean;
    bit          link_strobes;
  endclass

  int unsigned next_serial;

  // requests waiting for the AXI master, and the W queue in AW order
  niu_ref_txn host_aw_queue [$];
  niu_ref_txn host_ar_queue [$];
  niu_ref_txn host_w_queue [$];

  // accepted transactions per ID, in acceptance order
  niu_ref_txn sb_read [16][$];
  niu_ref_txn sb_write [16][$];
  niu_ref_txn orphans [$];

  // host-side epoch as the block should keep it, and the one other value that a LINK_INIT may carry
  bit [1:0] host_epoch;
  bit       host_epoch_known;
  bit [1:0] host_epoch_other;
  bit       host_epoch_other_ok;

  // reset bookkeeping
  real fab_reset_time;
  real host_reset_time;
  real fab_reset_release_time;
  real host_reset_release_time;
  bit  fab_reset_active;
  bit  host_reset_active;
  int  fab_resets;
  int  host_resets;
  bit  expect_link_init;
  bit  double_reset;

  // a fabric reset has started and READY of the channel has not yet been seen low: what is accepted meanwhile
  // must be answered SLVERR
  bit  aw_reset_window;
  bit  ar_reset_window;

  // completion counts
  int reads_done;
  int writes_done;
  int beats_read;
  int local_errors_seen;
  int reset_errors_seen;
  int strict_errors_seen;

  // R handshake log for ordering checks
  int  r_log_serial [$];
  real r_log_time [$];

  function automatic niu_ref_txn new_txn(bit write, bit [3:0] id, bit [31:0] addr, bit [7:0] len, bit [2:0] size,
                                         bit [1:0] burst);
    niu_ref_txn t;
    t = new;
    t.serial = next_serial;
    next_serial++;
    t.write = write;
    t.id = id;
    t.addr = addr;
    t.len = len;
    t.size = size;
    t.burst = burst;
    t.prot = random_below(8);
    t.pause_after = -1;
    t.pause_ns = 0.0;
    t.local_error = burst_error(addr, len, size, burst);
    t.state = TX_QUEUED;
    return t;
  endfunction

  // strobe kinds: 0 the lanes AXI gives, 1 some beat partial, 2 every beat random
  function automatic void fill_write(niu_ref_txn t, int strobe_kind);
    bit [7:0] lanes;
    bit [7:0] s;
    bit differs;
    differs = 1'b0;
    for (int k = 0; k <= t.len; k++) begin
      lanes = beat_lanes(beat_address(t.addr, t.len, t.size, t.burst, k), t.size > 3 ? 3'd3 : t.size);
      s = lanes;
      if (strobe_kind == 2 || (strobe_kind == 1 && chance(300)))
        s = lanes & random64();
      if (s != lanes)
        differs = 1'b1;
      t.wdata.push_back(random64());
      t.wstrb.push_back(s);
    end
    if (strobe_kind != 0 && !differs) begin
      s = t.wstrb[t.len];
      t.wstrb[t.len] = s & (s - 8'd1);
    end
  endfunction

  function automatic niu_ref_txn make_write(bit [3:0] id, bit [31:0] addr, bit [7:0] len, bit [2:0] size,
                                            bit [1:0] burst, int strobe_kind);
    niu_ref_txn t;
    t = new_txn(1'b1, id, addr, len, size, burst);
    fill_write(t, strobe_kind);
    return t;
  endfunction

  function automatic niu_ref_txn make_read(bit [3:0] id, bit [31:0] addr, bit [7:0] len, bit [2:0] size,
                                           bit [1:0] burst);
    return new_txn(1'b0, id, addr, len, size, burst);
  endfunction

  // W beats go in AW order; a write without w_early waits for its AW handshake
  function automatic void issue(niu_ref_txn t);
    if (t.write) begin
      host_aw_queue.push_back(t);
      host_w_queue.push_back(t);
    end else begin
      host_ar_queue.push_back(t);
    end
  endfunction

  function automatic int outstanding();
    int n;
    n = host_aw_queue.size() + host_ar_queue.size();
    for (int i = 0; i < 16; i++)
      n += sb_read[i].size() + sb_write[i].size();
    return n;
  endfunction

  function automatic bit strobes_needed(niu_ref_txn t);
    for (int k = 0; k <= t.len; k++)
      if (t.wstrb[k] != beat_lanes(beat_address(t.addr, t.len, t.size, t.burst, k), t.size))
        return 1'b1;
    return 1'b0;
  endfunction

  // reset events, called at the moment a reset is asserted

  function automatic void host_reset_event(real now, bit with_fabric);
    host_reset_time = now;
    host_resets++;
    for (int i = 0; i < 16; i++) begin
      foreach (sb_read[i][k]) begin
        sb_read[i][k].orphan = 1'b1;
        orphans.push_back(sb_read[i][k]);
      end
      foreach (sb_write[i][k]) begin
        sb_write[i][k].orphan = 1'b1;
        orphans.push_back(sb_write[i][k]);
      end
      sb_read[i].delete();
      sb_write[i].delete();
    end
    host_aw_queue.delete();
    host_ar_queue.delete();
    host_w_queue.delete();
    // a host reset alone keeps the epoch; both resets together start it at 0
    if (with_fabric) begin
      host_epoch = 2'd0;
      host_epoch_known = 1'b1;
    end
  endfunction

  function automatic void fab_reset_event(real now);
    fab_reset_time = now;
    fab_resets++;
    expect_link_init = 1'b1;
    for (int i = 0; i < 16; i++) begin
      foreach (sb_read[i][k]) begin
        sb_read[i][k].reset_hit = 1'b1;
        sb_read[i][k].reset_time = now;
      end
      foreach (sb_write[i][k]) begin
        sb_write[i][k].reset_hit = 1'b1;
        sb_write[i][k].reset_time = now;
      end
    end
    foreach (orphans[k])
      orphans[k].reset_hit = 1'b1;
    // the handshake edge fell after the reset started
    for (int i = 0; i < 16; i++) begin
      foreach (sb_read[i][k])
        if (sb_read[i][k].accept_time > now)
          sb_read[i][k].reset_strict = 1'b1;
      foreach (sb_write[i][k])
        if (sb_write[i][k].accept_time > now)
          sb_write[i][k].reset_strict = 1'b1;
    end
    aw_reset_window = 1'b1;
    ar_reset_window = 1'b1;
    if (double_reset)
      host_epoch = 2'd0;
    else
      host_epoch = host_epoch + 2'd1;
  endfunction

  // configuration registers as the bench believes them to be
  bit [31:0] cfg_replay_timeout;
  bit [31:0] cfg_nack_timeout;
  bit [31:0] cfg_ack_coalesce;
  bit        ack_settings_changing;

  function automatic void config_defaults();
    cfg_replay_timeout = 512;
    cfg_nack_timeout = 256;
    cfg_ack_coalesce = 32'h0020_0010;
  endfunction

  // configuration requests from the safety manager
  class niu_ref_config;
    bit        write;
    int        index;
    bit [31:0] data;
    int        node;
    bit        done;
    bit [1:0]  resp;
    bit [31:0] result;
    real       sent_time;
    real       done_time;
    longint    tail_cycle;
    longint    response_cycle;
  endclass

  niu_ref_config config_queue [$];

  // a flit to damage or drop on the link
  class niu_ref_fault;
    int        node;
    int        index;
    int        flit_type;
    int        control_kind;
    bit        replayed_only;
    int        skip;
    int        burst;
    bit [79:0] mask;
    bit        drop;
    bit        fired;
    longint    cycle;
    bit [9:0]  seq;
  endclass

  function automatic niu_ref_fault new_fault(int node, int index, int flit_type, bit [79:0] mask, bit drop);
    niu_ref_fault f;
    f = new;
    f.node = node;
    f.index = index;
    f.flit_type = flit_type;
    f.control_kind = -1;
    f.replayed_only = 1'b0;
    f.skip = 0;
    f.burst = 0;
    f.mask = mask;
    f.drop = drop;
    f.fired = 1'b0;
    return f;
  endfunction

  // a mask that the receiver cannot correct
  function automatic bit fatal_mask(bit [79:0] mask);
    return mask[79:72] != 0 || $countones(mask[71:0]) >= 2;
  endfunction

  // packets of the fabric's response streams
  typedef enum int {PK_RESPONSE, PK_CONFIG, PK_STRAY} packet_kind_t;

  class niu_ref_item;
    packet_kind_t  kind;
    niu_ref_txn    txn;
    niu_ref_config cfg;
    int            node;
    bit [3:0]      id;
    bit            write;
    bit [7:0]      len;
    bit [1:0]      resp;
    bit [1:0]      epoch;
    bit [63:0]     data [$];
    longint        ready;
    bit            stale;
  endclass

  class niu_ref_packet;
    niu_ref_item item;
    int          node;
    bit [9:0]    seq;
    bit [79:0]   flits [$];
    bit          poisoned;
    bit          held;
    bit          completed;
    int          sends;
    longint      first_cycle;
  endclass

  function automatic void model_init();
    build_columns();
    fab_cycle = 0;
    host_cycle = 0;
    errors = 0;
    error_limit = 20;
    next_serial = 0;
    host_epoch = 2'd0;
    host_epoch_known = 1'b0;
    host_epoch_other_ok = 1'b0;
    fab_reset_time = -1.0e9;
    host_reset_time = -1.0e9;
    fab_reset_release_time = -1.0e9;
    host_reset_release_time = -1.0e9;
    fab_reset_active = 1'b0;
    host_reset_active = 1'b0;
    fab_resets = 0;
    host_resets = 0;
    expect_link_init = 1'b1;
    double_reset = 1'b0;
    aw_reset_window = 1'b0;
    ar_reset_window = 1'b0;
    reads_done = 0;
    writes_done = 0;
    beats_read = 0;
    local_errors_seen = 0;
    reset_errors_seen = 0;
    strict_errors_seen = 0;
    ack_settings_changing = 1'b0;
    config_defaults();
  endfunction

endpackage
