// Outstanding reads and writes of the host side, 16 of each.
// Entries of one AXI id form a list in issue order, and only the head of a
// list may answer. A fabric response answers the head of its id unless that
// head is failed; failed heads are answered here with SLVERR. A reset of the
// fabric fails every entry, and a read in progress finishes with SLVERR beats.
module niu_host_tracker
  import niu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ready,
  input  logic       fab_reset,

  input  logic       rd_alloc,
  input  logic [3:0] rd_alloc_id,
  input  logic [7:0] rd_alloc_len,
  input  logic       rd_alloc_error,
  output logic       rd_table_full,
  input  logic       wr_alloc,
  input  logic [3:0] wr_alloc_id,
  input  logic       wr_alloc_error,
  output logic       wr_table_full,

  input  logic       r_valid,
  input  r_entry_t   r_data,
  output logic       r_pop,
  input  logic       b_valid,
  input  b_entry_t   b_data,
  output logic       b_pop,

  output logic       r_beat_valid,
  output r_entry_t   r_beat,
  output logic [3:0] r_beat_entry,
  input  logic       r_beat_ready,
  input  logic       r_done,
  input  logic [3:0] r_done_entry,
  output logic       b_beat_valid,
  output b_entry_t   b_beat,
  output logic [3:0] b_beat_entry,
  input  logic       b_beat_ready,
  input  logic       b_done,
  input  logic [3:0] b_done_entry,

  output logic       busy
);

  localparam int ENTRIES = 16;

  function automatic logic [3:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] onehot_index(input logic [ENTRIES-1:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (bits[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [3:0] index);
    return ENTRIES'(1) << index;
  endfunction

  // Read table
  logic [ENTRIES-1:0] rd_valid;
  logic [ENTRIES-1:0] rd_error;
  logic [ENTRIES-1:0] rd_head;
  logic [ENTRIES-1:0] rd_linked;
  logic [ENTRIES-1:0] rd_sent;
  logic [ENTRIES-1:0] rd_single;
  logic [3:0]         rd_id [ENTRIES];
  logic [7:0]         rd_len [ENTRIES];
  logic [3:0]         rd_next [ENTRIES];
  logic [3:0]         rd_slot;
  logic [ENTRIES-1:0] rd_freed;
  logic [ENTRIES-1:0] rd_promoted;
  logic [ENTRIES-1:0] rd_tail;
  logic [ENTRIES-1:0] rd_finish;

  assign rd_table_full = &rd_valid;
  assign rd_slot       = lowest(~rd_valid);
  assign rd_freed      = r_done ? decode(r_done_entry) : '0;
  assign rd_promoted   = (r_done && rd_linked[r_done_entry]) ? decode(rd_next[r_done_entry]) : '0;

  // The youngest entry of the new request's id, which the new entry follows
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      rd_tail[i] = rd_valid[i] & !rd_linked[i] & !rd_freed[i] & (rd_id[i] == rd_alloc_id);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid  <= '0;
      rd_error  <= '0;
      rd_head   <= '0;
      rd_linked <= '0;
      rd_sent   <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (fab_reset) begin
          rd_error[i] <= 1'b1;
        end
        if (rd_finish[i]) begin
          rd_sent[i] <= 1'b1;
        end
        if (rd_freed[i]) begin
          rd_valid[i]  <= 1'b0;
          rd_head[i]   <= 1'b0;
          rd_linked[i] <= 1'b0;
        end
        if (rd_promoted[i]) begin
          rd_head[i] <= 1'b1;
        end
        if (rd_alloc && rd_tail[i]) begin
          rd_linked[i] <= 1'b1;
        end
        if (rd_alloc && rd_slot == 4'(i)) begin
          rd_valid[i]  <= 1'b1;
          rd_error[i]  <= rd_alloc_error | fab_reset;
          rd_head[i]   <= !(|rd_tail);
          rd_linked[i] <= 1'b0;
          rd_sent[i]   <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rd_alloc && rd_slot == 4'(i)) begin
        rd_id[i]     <= rd_alloc_id;
        rd_len[i]    <= rd_alloc_len;
        rd_single[i] <= (rd_alloc_len == 8'd0);
      end
      if (rd_alloc && rd_tail[i]) begin
        rd_next[i] <= rd_slot;
      end
    end
  end

  // Write table
  logic [ENTRIES-1:0] wr_valid;
  logic [ENTRIES-1:0] wr_error;
  logic [ENTRIES-1:0] wr_head;
  logic [ENTRIES-1:0] wr_linked;
  logic [ENTRIES-1:0] wr_sent;
  logic [3:0]         wr_id [ENTRIES];
  logic [3:0]         wr_next [ENTRIES];
  logic [3:0]         wr_slot;
  logic [ENTRIES-1:0] wr_freed;
  logic [ENTRIES-1:0] wr_promoted;
  logic [ENTRIES-1:0] wr_tail;
  logic [ENTRIES-1:0] wr_finish;

  assign wr_table_full = &wr_valid;
  assign wr_slot       = lowest(~wr_valid);
  assign wr_freed      = b_done ? decode(b_done_entry) : '0;
  assign wr_promoted   = (b_done && wr_linked[b_done_entry]) ? decode(wr_next[b_done_entry]) : '0;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      wr_tail[i] = wr_valid[i] & !wr_linked[i] & !wr_freed[i] & (wr_id[i] == wr_alloc_id);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid  <= '0;
      wr_error  <= '0;
      wr_head   <= '0;
      wr_linked <= '0;
      wr_sent   <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (fab_reset) begin
          wr_error[i] <= 1'b1;
        end
        if (wr_finish[i]) begin
          wr_sent[i] <= 1'b1;
        end
        if (wr_freed[i]) begin
          wr_valid[i]  <= 1'b0;
          wr_head[i]   <= 1'b0;
          wr_linked[i] <= 1'b0;
        end
        if (wr_promoted[i]) begin
          wr_head[i] <= 1'b1;
        end
        if (wr_alloc && wr_tail[i]) begin
          wr_linked[i] <= 1'b1;
        end
        if (wr_alloc && wr_slot == 4'(i)) begin
          wr_valid[i]  <= 1'b1;
          wr_error[i]  <= wr_alloc_error | fab_reset;
          wr_head[i]   <= !(|wr_tail);
          wr_linked[i] <= 1'b0;
          wr_sent[i]   <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (wr_alloc && wr_slot == 4'(i)) begin
        wr_id[i] <= wr_alloc_id;
      end
      if (wr_alloc && wr_tail[i]) begin
        wr_next[i] <= wr_slot;
      end
    end
  end

  // Registered lookups: the head entry of the FIFO head's id, and a failed
  // head to answer locally. A lookup is used only if the FIFO did not pop in
  // between, and one that names the entry just finished is left out.
  logic [ENTRIES-1:0] r_match;
  logic [ENTRIES-1:0] r_failed_heads;
  logic               r_look_valid;
  logic               r_look_hit;
  logic               r_look_error;
  logic               r_look_single;
  logic [3:0]         r_look_entry;
  logic               r_fail_valid;
  logic [3:0]         r_fail_entry;

  logic [ENTRIES-1:0] b_match;
  logic [ENTRIES-1:0] b_failed_heads;
  logic               b_look_valid;
  logic               b_look_hit;
  logic               b_look_error;
  logic [3:0]         b_look_entry;
  logic               b_fail_valid;
  logic [3:0]         b_fail_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      r_match[i]        = rd_valid[i] & rd_head[i] & !rd_sent[i] & (rd_id[i] == r_data.id);
      r_failed_heads[i] = rd_valid[i] & rd_head[i] & rd_error[i] & !rd_sent[i] & !rd_finish[i];
      b_match[i]        = wr_valid[i] & wr_head[i] & !wr_sent[i] & (wr_id[i] == b_data.id);
      b_failed_heads[i] = wr_valid[i] & wr_head[i] & wr_error[i] & !wr_sent[i] & !wr_finish[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_look_valid <= 1'b0;
      r_fail_valid <= 1'b0;
      b_look_valid <= 1'b0;
      b_fail_valid <= 1'b0;
    end else begin
      r_look_valid <= r_valid & !r_pop & ready;
      r_fail_valid <= |r_failed_heads;
      b_look_valid <= b_valid & !b_pop & ready;
      b_fail_valid <= |b_failed_heads;
    end
  end

  always_ff @(posedge clk) begin
    r_look_hit    <= |r_match;
    r_look_error  <= |(r_match & rd_error);
    r_look_single <= |(r_match & rd_single);
    r_look_entry  <= onehot_index(r_match);
    r_fail_entry  <= lowest(r_failed_heads);
    b_look_hit    <= |b_match;
    b_look_error  <= |(b_match & wr_error);
    b_look_entry  <= onehot_index(b_match);
    b_fail_entry  <= lowest(b_failed_heads);
  end

  // R responses, one at a time; the first beat leaves in the cycle we choose
  logic       r_busy;
  logic       r_local;
  logic [3:0] r_entry;
  logic [7:0] r_count;
  logic [7:0] r_len;
  logic [3:0] r_id;
  logic       r_prefer_local;
  logic       r_fabric_go;
  logic       r_pick_local;
  logic       r_pick_fabric;
  logic       r_emit;

  assign r_fabric_go   = !r_busy & r_look_valid & r_look_hit & !r_look_error & r_valid & ready;
  assign r_pick_local  = !r_busy & r_fail_valid & (r_prefer_local | !r_fabric_go);
  assign r_pick_fabric = r_fabric_go & !r_pick_local;

  always_comb begin
    if (r_busy) begin
      r_beat_valid = r_local | (r_valid & ready);
      r_beat_entry = r_entry;
      r_beat.id    = r_id;
      r_beat.last  = (r_count == r_len);
    end else if (r_pick_local) begin
      r_beat_valid = 1'b1;
      r_beat_entry = r_fail_entry;
      r_beat.id    = rd_id[r_fail_entry];
      r_beat.last  = rd_single[r_fail_entry];
    end else begin
      r_beat_valid = r_pick_fabric;
      r_beat_entry = r_look_entry;
      r_beat.id    = r_data.id;
      r_beat.last  = r_look_single;
    end
    if (r_busy ? r_local : r_pick_local) begin
      r_beat.data = 64'd0;
      r_beat.resp = RESP_SLVERR;
    end else begin
      r_beat.data = r_data.data;
      r_beat.resp = r_data.resp;
    end
  end

  assign r_emit    = r_beat_valid & r_beat_ready;
  assign r_pop     = r_emit & (r_busy ? !r_local : r_pick_fabric);
  assign rd_finish = (r_emit && r_beat.last) ? decode(r_beat_entry) : '0;

  // The fabric sends exactly len+1 beats for every read
  assert property (@(posedge clk) disable iff (!rst_n) r_pop |-> (r_data.last == r_beat.last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_busy         <= 1'b0;
      r_local        <= 1'b0;
      r_prefer_local <= 1'b0;
    end else begin
      if (r_emit && r_beat.last) begin
        r_busy         <= 1'b0;
        r_prefer_local <= !(r_busy ? r_local : r_pick_local);
      end else if (r_emit && !r_busy) begin
        r_busy  <= 1'b1;
        r_local <= r_pick_local | fab_reset;
      end else if (fab_reset) begin
        r_local <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_emit && !r_busy) begin
      r_entry <= r_beat_entry;
      r_count <= 8'd1;
      r_len   <= rd_len[r_beat_entry];
      r_id    <= r_beat.id;
    end else if (r_emit) begin
      r_count <= r_count + 8'd1;
    end
  end

  // B responses, one beat each
  logic b_prefer_local;
  logic b_fabric_go;
  logic b_pick_local;
  logic b_pick_fabric;
  logic b_emit;

  assign b_fabric_go   = b_look_valid & b_look_hit & !b_look_error & b_valid & ready;
  assign b_pick_local  = b_fail_valid & (b_prefer_local | !b_fabric_go);
  assign b_pick_fabric = b_fabric_go & !b_pick_local;

  assign b_beat_valid = b_pick_local | b_pick_fabric;
  assign b_beat_entry = b_pick_local ? b_fail_entry : b_look_entry;
  assign b_beat.id    = b_pick_local ? wr_id[b_fail_entry] : b_data.id;
  assign b_beat.resp  = b_pick_local ? RESP_SLVERR : b_data.resp;
  assign b_emit       = b_beat_valid & b_beat_ready;
  assign b_pop        = b_emit & b_pick_fabric;
  assign wr_finish    = b_emit ? decode(b_beat_entry) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_prefer_local <= 1'b0;
    end else if (b_emit) begin
      b_prefer_local <= !b_pick_local;
    end
  end

  assign busy = (|rd_valid) | (|wr_valid) | r_busy;

endmodule
