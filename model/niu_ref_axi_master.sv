// AXI4 master of the host side, checking every response against the scoreboard
module niu_ref_axi_master (
  input  logic        host_clk,
  input  logic        host_rst_n,

  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic [2:0]  axi_awprot,
  output logic        axi_awvalid,
  input  logic        axi_awready,

  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,

  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [2:0]  axi_arprot,
  output logic        axi_arvalid,
  input  logic        axi_arready,

  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  import niu_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // settings, written by the testbench
  bit  armed;
  int  bready_rate;
  int  rready_rate;
  int  aw_gap_rate;
  int  ar_gap_rate;
  int  w_gap_rate;
  real reset_window_cycles;
  real accept_window_cycles;

  // channel state
  niu_ref_txn aw_current;
  niu_ref_txn ar_current;
  niu_ref_txn w_current;
  bit         aw_handshake;
  bit         ar_handshake;
  bit         w_handshake;
  int         w_beat;
  real        w_pause_until;
  bit         b_held;
  bit [3:0]   b_held_id;
  bit [1:0]   b_held_resp;
  real        b_present_time;
  bit         r_held;
  bit [3:0]   r_held_id;
  bit [63:0]  r_held_data;
  bit [1:0]   r_held_resp;
  bit         r_held_last;
  real        r_present_time;
  bit         r_open;
  bit [3:0]   r_open_id;

  // statistics
  longint w_beats;
  longint aw_accepted;
  longint ar_accepted;
  longint r_beats;
  longint b_count;
  real    last_aw_time;
  real    last_ar_time;
  real    first_aw_time;
  real    first_ar_time;

  initial begin
    armed = 1'b0;
    bready_rate = 1000;
    rready_rate = 1000;
    aw_gap_rate = 0;
    ar_gap_rate = 0;
    w_gap_rate = 0;
    reset_window_cycles = 12.0;
    accept_window_cycles = 6.0;
    w_beats = 0;
    aw_accepted = 0;
    ar_accepted = 0;
    r_beats = 0;
    b_count = 0;
    first_aw_time = 0.0;
    first_ar_time = 0.0;
    clear_channels();
  end

  function automatic void clear_channels();
    aw_current = null;
    ar_current = null;
    w_current = null;
    aw_handshake = 1'b0;
    ar_handshake = 1'b0;
    w_handshake = 1'b0;
    w_beat = 0;
    w_pause_until = 0.0;
    b_held = 1'b0;
    r_held = 1'b0;
    r_open = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awid = '0;
    axi_awaddr = '0;
    axi_awlen = '0;
    axi_awsize = '0;
    axi_awburst = '0;
    axi_awprot = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wlast = 1'b0;
    axi_arid = '0;
    axi_araddr = '0;
    axi_arlen = '0;
    axi_arsize = '0;
    axi_arburst = '0;
    axi_arprot = '0;
  endfunction

  // booked when the handshake is certain, half a cycle before its edge
  function automatic void accepted(niu_ref_txn t);
    t.state = TX_ACCEPTED;
    t.accept_time = $realtime + host_period_ns / 2.0;
    t.accept_fab_cycle = fab_cycle;
    t.epoch_known = host_epoch_known;
    t.epoch = host_epoch;
    if (fab_reset_active || $realtime - fab_reset_time < accept_window_cycles * host_period_ns) begin
      t.reset_hit = 1'b1;
      t.reset_time = $realtime;
    end
    if ((t.write ? aw_reset_window : ar_reset_window) && t.accept_time > fab_reset_time) begin
      t.reset_hit = 1'b1;
      t.reset_strict = 1'b1;
      t.reset_time = $realtime;
    end
    if (t.write) begin
      sb_write[t.id].push_back(t);
      aw_accepted++;
      last_aw_time = t.accept_time;
      if (first_aw_time < 0.0)
        first_aw_time = t.accept_time;
    end else begin
      sb_read[t.id].push_back(t);
      ar_accepted++;
      last_ar_time = t.accept_time;
      if (first_ar_time < 0.0)
        first_ar_time = t.accept_time;
    end
  endfunction

  function automatic void aw_step();
    if (aw_handshake) begin
      aw_current = null;
      aw_handshake = 1'b0;
    end
    if (aw_current == null && host_aw_queue.size() > 0 && !chance(aw_gap_rate))
      aw_current = host_aw_queue.pop_front();
    if (aw_current != null) begin
      axi_awid = aw_current.id;
      axi_awaddr = aw_current.addr;
      axi_awlen = aw_current.len;
      axi_awsize = aw_current.size;
      axi_awburst = aw_current.burst;
      axi_awprot = aw_current.prot;
      axi_awvalid = 1'b1;
    end else begin
      axi_awvalid = 1'b0;
      axi_awaddr = random64();
    end
    aw_handshake = axi_awvalid && axi_awready === 1'b1;
    if (aw_handshake)
      accepted(aw_current);
    if (aw_handshake)
      note($sformatf("AW id %0d addr %h len %0d size %0d burst %0d", axi_awid, axi_awaddr, axi_awlen, axi_awsize,
                     axi_awburst));
  endfunction

  function automatic void ar_step();
    if (ar_handshake) begin
      ar_current = null;
      ar_handshake = 1'b0;
    end
    if (ar_current == null && host_ar_queue.size() > 0 && !chance(ar_gap_rate))
      ar_current = host_ar_queue.pop_front();
    if (ar_current != null) begin
      axi_arid = ar_current.id;
      axi_araddr = ar_current.addr;
      axi_arlen = ar_current.len;
      axi_arsize = ar_current.size;
      axi_arburst = ar_current.burst;
      axi_arprot = ar_current.prot;
      axi_arvalid = 1'b1;
    end else begin
      axi_arvalid = 1'b0;
      axi_araddr = random64();
    end
    ar_handshake = axi_arvalid && axi_arready === 1'b1;
    if (ar_handshake)
      accepted(ar_current);
    if (ar_handshake)
      note($sformatf("AR id %0d addr %h len %0d size %0d burst %0d", axi_arid, axi_araddr, axi_arlen, axi_arsize,
                     axi_arburst));
  endfunction

  function automatic void w_step();
    if (w_handshake) begin
      w_handshake = 1'b0;
      axi_wvalid = 1'b0;
      if (w_beat == w_current.len) begin
        w_current = null;
      end else begin
        w_beat++;
        if (w_current.pause_after == w_beat)
          w_pause_until = $realtime + w_current.pause_ns;
      end
    end
    if (w_current == null && host_w_queue.size() > 0) begin
      w_current = host_w_queue.pop_front();
      w_beat = 0;
      if (w_current.pause_after == 0)
        w_pause_until = $realtime + w_current.pause_ns;
    end
    if (!axi_wvalid && w_current != null && $realtime >= w_pause_until && !chance(w_gap_rate) &&
        (w_current.w_early || w_current.state != TX_QUEUED))
      axi_wvalid = 1'b1;
    if (axi_wvalid) begin
      axi_wdata = w_current.wdata[w_beat];
      axi_wstrb = w_current.wstrb[w_beat];
      axi_wlast = (w_beat == w_current.len) ^ (w_current.wlast_wrong && (w_beat == 0 || w_beat == w_current.len));
    end
    if (w_current == null) begin
      axi_wvalid = 1'b0;
      axi_wdata = random64();
    end
    w_handshake = axi_wvalid && axi_wready === 1'b1;
    if (w_handshake) begin
      w_beats++;
      if (w_beat == w_current.len) begin
        w_current.w_done = 1'b1;
        w_current.w_last_time = $realtime + host_period_ns / 2.0;
      end
    end
    if (w_handshake)
      note($sformatf("W data %h strb %h last %0d", axi_wdata, axi_wstrb, axi_wlast));
  endfunction

  function automatic void check_beat(niu_ref_txn t, bit [1:0] resp, bit [63:0] data, bit has_data, real present,
                                     int beat, string what);
    bit real_ok;
    bit error_ok;
    if (t.local_error) begin
      if (resp != RESP_SLVERR || (has_data && data != 0))
        fail($sformatf("%s: burst-check error answered %0d data %h, expected SLVERR and 0", what, resp, data));
      return;
    end
    real_ok = t.state == TX_ANSWERED && resp == t.resp && (!has_data || data == t.rdata[beat]);
    if (t.reset_hit) begin
      error_ok = resp == RESP_SLVERR && (!has_data || data == 0);
      if (t.error_seen || t.reset_strict || present - t.reset_time > reset_window_cycles * host_period_ns)
        real_ok = 1'b0;
      if (error_ok && !real_ok) begin
        if (!t.error_seen)
          reset_errors_seen++;
        if (!t.error_seen && t.reset_strict)
          strict_errors_seen++;
        t.error_seen = 1'b1;
      end
      if (!real_ok && !error_ok)
        fail($sformatf("%s after the fabric reset: resp %0d data %h, expected SLVERR and 0", what, resp, data));
      return;
    end
    if (t.state != TX_ANSWERED) begin
      fail($sformatf("%s arrived before the fabric answered it (resp %0d data %h)", what, resp, data));
      return;
    end
    if (resp != t.resp)
      fail($sformatf("%s: resp %0d, the fabric answered %0d", what, resp, t.resp));
    if (has_data && data != t.rdata[beat])
      fail($sformatf("%s: data %h, the fabric sent %h", what, data, t.rdata[beat]));
  endfunction

  function automatic void take_b(bit [3:0] id, bit [1:0] resp, real present);
    niu_ref_txn t;
    b_count++;
    note($sformatf("B id %0d resp %0d", id, resp));
    if (sb_write[id].size() == 0) begin
      fail($sformatf("B with ID %0d resp %0d and no write of that ID outstanding", id, resp));
      return;
    end
    t = sb_write[id][0];
    if (!t.w_done || t.w_last_time >= $realtime + host_period_ns / 2.0)
      fail($sformatf("B for write ID %0d addr %h before its last W beat", id, t.addr));
    if (t.local_error)
      local_errors_seen++;
    check_beat(t, resp, 64'h0, 1'b0, present, 0,
               $sformatf("B of write ID %0d addr %h len %0d", id, t.addr, t.len));
    t.done_time = $realtime;
    void'(sb_write[id].pop_front());
    writes_done++;
  endfunction

  function automatic void take_r(bit [3:0] id, bit [63:0] data, bit [1:0] resp, bit last, real present);
    niu_ref_txn t;
    bit last_expected;
    r_beats++;
    note($sformatf("R id %0d data %h resp %0d last %0d", id, data, resp, last));
    if (r_open && id != r_open_id)
      fail($sformatf("R beat of ID %0d inside the burst of ID %0d", id, r_open_id));
    if (sb_read[id].size() == 0) begin
      fail($sformatf("R with ID %0d and no read of that ID outstanding (data %h resp %0d)", id, data, resp));
      return;
    end
    t = sb_read[id][0];
    last_expected = t.beats_done == t.len;
    if (last != last_expected)
      fail($sformatf("read ID %0d addr %h beat %0d of %0d: RLAST %0d", id, t.addr, t.beats_done, t.len + 1, last));
    if (t.local_error && t.beats_done == 0)
      local_errors_seen++;
    check_beat(t, resp, data, 1'b1, present, t.beats_done,
               $sformatf("read ID %0d addr %h len %0d beat %0d", id, t.addr, t.len, t.beats_done));
    t.beats_done++;
    beats_read++;
    r_log_serial.push_back(t.serial);
    r_log_time.push_back($realtime);
    if (last_expected) begin
      t.done_time = $realtime;
      void'(sb_read[id].pop_front());
      reads_done++;
      r_open = 1'b0;
    end else begin
      r_open = 1'b1;
      r_open_id = id;
    end
  endfunction

  function automatic void b_step();
    axi_bready = chance(bready_rate);
    if (axi_bvalid !== 1'b1) begin
      if ($isunknown(axi_bvalid))
        fail("axi_bvalid is unknown");
      if (b_held)
        fail($sformatf("BVALID fell before BREADY (ID %0d)", b_held_id));
      b_held = 1'b0;
      return;
    end
    if ($isunknown({axi_bid, axi_bresp}))
      fail("B payload is unknown");
    if (b_held && (axi_bid != b_held_id || axi_bresp != b_held_resp))
      fail($sformatf("B payload changed while BVALID waited: ID %0d resp %0d, then ID %0d resp %0d", b_held_id,
                     b_held_resp, axi_bid, axi_bresp));
    if (!b_held)
      b_present_time = $realtime;
    if (axi_bready) begin
      take_b(axi_bid, axi_bresp, b_present_time);
      b_held = 1'b0;
    end else begin
      b_held = 1'b1;
      b_held_id = axi_bid;
      b_held_resp = axi_bresp;
    end
  endfunction

  function automatic void r_step();
    axi_rready = chance(rready_rate);
    if (axi_rvalid !== 1'b1) begin
      if ($isunknown(axi_rvalid))
        fail("axi_rvalid is unknown");
      if (r_held)
        fail($sformatf("RVALID fell before RREADY (ID %0d)", r_held_id));
      r_held = 1'b0;
      return;
    end
    if ($isunknown({axi_rid, axi_rdata, axi_rresp, axi_rlast}))
      fail("R payload is unknown");
    if (r_held && (axi_rid != r_held_id || axi_rdata != r_held_data || axi_rresp != r_held_resp ||
                   axi_rlast != r_held_last))
      fail($sformatf("R payload changed while RVALID waited (ID %0d to %0d)", r_held_id, axi_rid));
    if (!r_held)
      r_present_time = $realtime;
    if (axi_rready) begin
      take_r(axi_rid, axi_rdata, axi_rresp, axi_rlast, r_present_time);
      r_held = 1'b0;
    end else begin
      r_held = 1'b1;
      r_held_id = axi_rid;
      r_held_data = axi_rdata;
      r_held_resp = axi_rresp;
      r_held_last = axi_rlast;
    end
  endfunction

  // inputs change on the falling edge, so a combinational path from them to an output shows as a mid-cycle change
  always @(negedge host_clk or negedge host_rst_n) begin
    if (axi_awready !== 1'b1)
      aw_reset_window = 1'b0;
    if (axi_arready !== 1'b1)
      ar_reset_window = 1'b0;
    if (host_rst_n !== 1'b1) begin
      clear_channels();
    end else if (armed) begin
      aw_step();
      w_step();
      ar_step();
      b_step();
      r_step();
    end
  end

  function automatic bit quiet();
    return aw_current == null && ar_current == null && w_current == null && !axi_awvalid && !axi_arvalid &&
           !axi_wvalid;
  endfunction

endmodule
