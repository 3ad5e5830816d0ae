// Request arbiter and outstanding-transaction table of the fabric side.
// Each cycle we check the heads of the configuration response, AR and AW queues against
// the ID rules, the receive-buffer reservation, the replay window and the W FIFO, and
// register the result, so that a start in the next cycle only waits for the packetizer.
// A head that was just taken is checked again once its queue shows the next one, and the
// margins below cover the starts that the registered check cannot see yet.
module niu_txn_tracker
  import niu_pkg::*;
#(
  parameter int  W_DEPTH = 24,
  localparam int WCW     = $clog2(W_DEPTH + 1),
  localparam int WIW     = $clog2(W_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ready,
  input  logic                   link_up,
  input  logic                   flush_req,
  input  logic                   host_reset,
  output logic                   flush_ok,
  input  logic [1:0]             epoch,

  input  logic                   aw_valid,
  input  aw_entry_t              aw_data,
  output logic                   aw_pop,
  input  logic [WCW-1:0]         w_count,
  input  logic [W_DEPTH*W_W-1:0] w_entries,
  input  logic [WIW-1:0]         w_index,
  input  logic                   ar_valid,
  input  ar_entry_t              ar_data,
  output logic                   ar_pop,

  input  logic                   cfg_rsp_valid,
  input  cfg_response_t          cfg_rsp,
  output logic                   cfg_rsp_taken,

  input  logic                   ctrl_valid,
  input  logic                   tx_hold,
  input  logic [9:0]             tx_window_free,

  input  logic                   pk_ready,
  input  logic                   pk_busy,
  output logic                   pk_start,
  output packet_t                pk_packet,
  input  logic [1:0]             pk_strobe_group,
  output logic [63:0]            pk_strobe_word,

  input  logic                   rsp_start,
  input  logic                   rsp_write,
  input  logic [3:0]             rsp_id,
  input  logic [3:0]             rsp_node,
  output logic                   rsp_expected,
  output logic                   rsp_deliver,
  input  logic                   rsp_word,
  input  logic                   rsp_done,

  output logic                   busy
);

  // Flits that may be on their way to the replay window without being counted in
  // tx_window_free at a start: four cycles of packetizer output
  localparam logic [9:0] WINDOW_MARGIN = 10'd4;

  // Receive-buffer words that two starts may have reserved without the registered check
  // seeing them: the one of the cycle before and the one before that, which is only
  // added to the count a cycle after its start
  localparam logic [9:0] BUFFER_WORDS  = 10'd512;
  localparam logic [9:0] BUFFER_MARGIN = 10'd32;

  // Outstanding table, index {write, id}
  logic [3:0] count  [32];
  logic [3:0] node   [32];
  logic [3:0] orphan [32];

  // Receive-buffer words reserved, and W FIFO beats claimed by started writes but not popped
  logic [9:0]     reserved;
  logic [5:0]     owed;
  logic [WIW-1:0] last_index;
  logic           popped;

  assign popped = (w_index != last_index);

  // Head fields
  logic [3:0] aw_node;
  logic [3:0] aw_len;
  logic [4:0] aw_beats;
  logic [4:0] aw_flits;
  logic [3:0] ar_node;
  logic [3:0] ar_len;

  assign aw_node  = aw_data.addr[31:28];
  assign aw_len   = aw_data.len[3:0];
  assign aw_beats = {1'b0, aw_len} + 5'd1;
  assign ar_node  = ar_data.addr[31:28];
  assign ar_len   = ar_data.len[3:0];

  always_comb begin
    aw_flits = aw_beats + 5'd1;
    if (aw_data.partial) begin
      aw_flits = aw_beats + (aw_len[3] ? 5'd3 : 5'd2);
    end
  end

  // Per-ID rule: same (channel, id) only toward the node it already waits on, at most 15
  logic aw_id_ok;
  logic ar_id_ok;

  assign aw_id_ok = ((count[{1'b1, aw_data.id}] == '0) || (node[{1'b1, aw_data.id}] == aw_node)) && (count[{1'b1, aw_data.id}] != 4'd15);
  assign ar_id_ok = ((count[{1'b0, ar_data.id}] == '0) || (node[{1'b0, ar_data.id}] == ar_node)) && (count[{1'b0, ar_data.id}] != 4'd15);

  // Registered eligibility
  logic write_ok;
  logic read_ok;
  logic cfg_ok;
  logic write_fits;
  logic read_fits;
  logic beats_here;

  assign write_fits = (reserved + 10'd1 + BUFFER_MARGIN <= BUFFER_WORDS) && ({5'd0, aw_flits} + WINDOW_MARGIN <= tx_window_free);
  assign read_fits  = (reserved + {6'd0, ar_len} + 10'd1 + BUFFER_MARGIN <= BUFFER_WORDS) && (10'd1 + WINDOW_MARGIN <= tx_window_free);

  // A pop seen this cycle frees one owed beat; it only selects between two compares
  logic [6:0] beats_needed;
  logic       beats_there;
  logic       beats_there_after_pop;

  assign beats_needed          = 7'(aw_beats) + 7'(owed);
  assign beats_there           = (7'(w_count) >= beats_needed);
  assign beats_there_after_pop = (7'(w_count) + 7'd1 >= beats_needed);
  assign beats_here            = popped ? beats_there_after_pop : beats_there;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ok <= 1'b0;
      read_ok  <= 1'b0;
      cfg_ok   <= 1'b0;
    end else begin
      write_ok <= ready && aw_valid && !aw_pop && aw_id_ok && write_fits && beats_here;
      read_ok  <= ready && ar_valid && !ar_pop && ar_id_ok && read_fits;
      cfg_ok   <= ready && cfg_rsp_valid && !cfg_rsp_taken && (10'd2 + WINDOW_MARGIN <= tx_window_free);
    end
  end

  // Start: a configuration response first, then reads and writes in turn
  logic go;
  logic last_was_write;
  logic pick_cfg;
  logic pick_write;
  logic pick_read;

  assign go = ready && link_up && !flush_req && !tx_hold && !ctrl_valid && pk_ready;

  always_comb begin
    pick_cfg   = cfg_ok;
    pick_write = !cfg_ok && write_ok && (!read_ok || !last_was_write);
    pick_read  = !cfg_ok && read_ok && (!write_ok || last_was_write);
  end

  assign pk_start      = go && (pick_cfg || pick_write || pick_read);
  assign cfg_rsp_taken = go && pick_cfg;
  assign aw_pop        = go && pick_write;
  assign ar_pop        = go && pick_read;

  always_comb begin
    pk_packet        = '0;
    pk_packet.epoch  = epoch;
    if (pick_cfg) begin
      pk_packet.kind   = PK_CFG_RSP;
      pk_packet.node   = cfg_rsp.node;
      pk_packet.axi_id = cfg_rsp.axi_id;
      pk_packet.resp   = cfg_rsp.resp;
      pk_packet.data   = cfg_rsp.data;
    end else if (pick_write) begin
      pk_packet.kind    = PK_WRITE;
      pk_packet.node    = aw_node;
      pk_packet.axi_id  = aw_data.id;
      pk_packet.len     = aw_len;
      pk_packet.size    = aw_data.size;
      pk_packet.burst   = aw_data.burst;
      pk_packet.prot    = aw_data.prot;
      pk_packet.addr    = aw_data.addr[27:0];
      pk_packet.strobes = aw_data.partial;
    end else begin
      pk_packet.kind   = PK_READ;
      pk_packet.node   = ar_node;
      pk_packet.axi_id = ar_data.id;
      pk_packet.len    = ar_len;
      pk_packet.size   = ar_data.size;
      pk_packet.burst  = ar_data.burst;
      pk_packet.prot   = ar_data.prot;
      pk_packet.addr   = ar_data.addr[27:0];
    end
  end

  // Bookkeeping of a start. Sums are formed from the early pick and the late go only
  // selects between results; the reservation is added a cycle later, from a register.
  logic       pick_request;
  logic [9:0] pick_words;
  logic [9:0] reserving;
  logic [5:0] owed_claimed;
  logic [5:0] owed_popped;
  logic [5:0] owed_kept;
  logic [5:0] owed_taken;

  assign pick_request = pick_write || pick_read;
  assign pick_words   = pick_write ? 10'd1 : ({6'd0, ar_len} + 10'd1);
  assign owed_claimed = owed + {1'b0, aw_beats};
  assign owed_popped  = {5'd0, popped && (owed != '0)};
  assign owed_kept    = owed - owed_popped;
  assign owed_taken   = owed_claimed - owed_popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved       <= '0;
      reserving      <= '0;
      owed           <= '0;
      last_index     <= '0;
      last_was_write <= 1'b0;
      flush_ok       <= 1'b0;
    end else begin
      reserving  <= (go && pick_request) ? pick_words : 10'd0;
      reserved   <= reserved + reserving - {9'd0, rsp_word && (reserved != '0)};
      owed       <= aw_pop ? owed_taken : owed_kept;
      last_index <= w_index;
      if (go && pick_request) begin
        last_was_write <= pick_write;
      end
      flush_ok <= !pk_busy && !pk_start;
    end
  end

  // Outstanding table
  logic [4:0] pick_entry;
  logic [3:0] pick_node;
  logic [4:0] done_entry;

  assign pick_entry = pick_write ? {1'b1, aw_data.id} : {1'b0, ar_data.id};
  assign pick_node  = pick_write ? aw_node : ar_node;
  assign done_entry = {rsp_write, rsp_id};

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic       picked;
    logic       add;
    logic       remove;
    logic [3:0] count_kept;
    logic [3:0] count_added;
    logic [3:0] count_next;

    assign picked      = pick_request && (pick_entry == 5'(e));
    assign add         = go && picked;
    assign remove      = rsp_done && (done_entry == 5'(e)) && (count[e] != '0);
    assign count_kept  = count[e] - {3'd0, remove};
    assign count_added = count_kept + 4'd1;
    assign count_next  = add ? count_added : count_kept;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[e]  <= '0;
        node[e]   <= '0;
        orphan[e] <= '0;
      end else begin
        count[e] <= count_next;
        if (add) begin
          node[e] <= pick_node;
        end
        if (host_reset) begin
          orphan[e] <= count_kept;
        end else if (remove && (orphan[e] != '0)) begin
          orphan[e] <= orphan[e] - 4'd1;
        end
      end
    end
  end

  // Readout lookup
  assign rsp_expected = rsp_start && (count[done_entry] != '0) && (node[done_entry] == rsp_node);
  assign rsp_deliver  = rsp_expected && (orphan[done_entry] == '0);

  // Strobes of the 16 beats from the head on, rotated by the head index in one stage
  // per index bit and registered. They are read one cycle later, after the header,
  // when no pop has moved the head since.
  logic [3:0] strobe_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_len <= '0;
    end else if (aw_pop) begin
      strobe_len <= aw_len;
    end
  end

  for (genvar s = 0; s <= WIW; s++) begin : g_rotate
    logic [W_DEPTH*8-1:0] beats;

    if (s == 0) begin : g_first
      for (genvar i = 0; i < W_DEPTH; i++) begin : g_beat
        assign beats[8*i +: 8] = w_entries[i*W_W + 64 +: 8];
      end
    end else begin : g_next
      for (genvar i = 0; i < W_DEPTH; i++) begin : g_beat
        assign beats[8*i +: 8] = w_index[s-1] ? g_rotate[s-1].beats[8*((i + (1 << (s - 1))) % W_DEPTH) +: 8] : g_rotate[s-1].beats[8*i +: 8];
      end
    end
  end

  logic [127:0] strobes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobes <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        strobes[8*k +: 8] <= (4'(k) <= strobe_len) ? g_rotate[WIW].beats[8*k +: 8] : 8'd0;
      end
    end
  end

  always_comb begin
    case (pk_strobe_group)
      2'd0:    pk_strobe_word = strobes[63:0];
      2'd1:    pk_strobe_word = strobes[127:64];
      default: pk_strobe_word = '0;
    endcase
  end

  // Busy while anything is outstanding or waiting
  logic [31:0] outstanding;

  for (genvar e = 0; e < 32; e++) begin : g_busy
    assign outstanding[e] = (count[e] != '0);
  end

  assign busy = (outstanding != '0) || aw_valid || ar_valid || cfg_rsp_valid;

  // Fields that the fabric side does not use
  logic unused;

  assign unused = ^{aw_data.len[7:4], ar_data.len[7:4], w_entries};

endmodule
