// AXI4 slave front of the host domain.
// AW, W and AR enter through two-entry slices on the always-on clock, so that
// a waiting transfer keeps the root gate open. Bursts that break the AXI rules
// are answered locally. A write's beats go to the W FIFO as they come, and its
// AW entry goes with the last beat and carries the partial-strobe flag.
module niu_axi_slave
  import niu_pkg::*;
(
  input  logic        clk,
  input  logic        clk_on,
  input  logic        rst_n,

  input  logic [3:0]  axi_awid,
  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [3:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic [2:0]  axi_arprot,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        aw_push,
  output aw_entry_t   aw_data,
  input  logic        aw_full,
  output logic        w_push,
  output w_entry_t    w_data,
  input  logic        w_full,
  output logic        ar_push,
  output ar_entry_t   ar_data,
  input  logic        ar_full,
  input  logic        ready,

  output logic        rd_alloc,
  output logic [3:0]  rd_alloc_id,
  output logic [7:0]  rd_alloc_len,
  output logic        rd_alloc_error,
  input  logic        rd_table_full,
  output logic        wr_alloc,
  output logic [3:0]  wr_alloc_id,
  output logic        wr_alloc_error,
  input  logic        wr_table_full,

  input  logic        r_beat_valid,
  input  r_entry_t    r_beat,
  input  logic [3:0]  r_beat_entry,
  output logic        r_beat_ready,
  output logic        r_done,
  output logic [3:0]  r_done_entry,
  input  logic        b_beat_valid,
  input  b_entry_t    b_beat,
  input  logic [3:0]  b_beat_entry,
  output logic        b_beat_ready,
  output logic        b_done,
  output logic [3:0]  b_done_entry,

  output logic        busy,
  output logic        axi_active
);

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR  = 2'b01;
  localparam logic [1:0] BURST_WRAP  = 2'b10;

  typedef ar_entry_t request_t;

  typedef struct packed {
    logic [7:0]  strb;
    logic [63:0] data;
  } beat_t;

  typedef enum logic [1:0] {
    W_IDLE,
    W_DATA
  } write_state_t;

  // Bursts that we answer with SLVERR without sending them
  function automatic logic burst_error(input logic [11:0] address, input logic [7:0] len,
                                       input logic [2:0] size, input logic [1:0] burst);
    logic [11:0] aligned;
    logic [7:0]  bytes;
    logic [12:0] end_address;
    logic        error;
    error = (len > 8'd15) | (size > 3'd3) | (burst == 2'b11);
    aligned = address & ~((12'd1 << size[1:0]) - 12'd1);
    bytes = {3'd0, len[3:0] + 5'd1} << size[1:0];
    end_address = {1'b0, aligned} + {5'd0, bytes};
    if (burst == BURST_WRAP) begin
      if (!(len[3:0] inside {4'd1, 4'd3, 4'd7, 4'd15})) begin
        error = 1'b1;
      end
      if (address != aligned) begin
        error = 1'b1;
      end
    end
    if (burst == BURST_INCR && end_address > 13'h1000) begin
      error = 1'b1;
    end
    return error;
  endfunction

  // Byte lanes of one beat on the 64-bit bus
  function automatic logic [7:0] beat_lanes(input logic [2:0] address, input logic [1:0] size);
    logic [7:0] container;
    case (size)
      2'd0:    container = 8'b0000_0001 << address;
      2'd1:    container = 8'b0000_0011 << {address[2:1], 1'b0};
      2'd2:    container = 8'b0000_1111 << {address[2], 2'b00};
      default: container = 8'b1111_1111;
    endcase
    return container & (8'hff << address);
  endfunction

  // AW slice
  request_t aw_in;
  request_t aw_main;
  request_t aw_skid;
  logic     aw_main_valid;
  logic     aw_main_stale;
  logic     aw_skid_valid;
  logic     aw_skid_stale;
  logic     aw_ready_q;
  logic     aw_accept;
  logic     aw_take;
  logic     aw_load;

  assign aw_in = '{prot: axi_awprot, burst: axi_awburst, size: axi_awsize, len: axi_awlen,
                   addr: axi_awaddr, id: axi_awid};

  assign axi_awready = aw_ready_q & ready & !wr_table_full;
  assign aw_accept   = axi_awvalid & axi_awready;
  assign aw_load     = !aw_main_valid | aw_take;

  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      aw_main_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
      aw_ready_q    <= 1'b0;
    end else if (aw_load) begin
      aw_main_valid <= aw_skid_valid | aw_accept;
      aw_skid_valid <= 1'b0;
      aw_ready_q    <= 1'b1;
    end else if (aw_accept) begin
      aw_skid_valid <= 1'b1;
      aw_ready_q    <= 1'b0;
    end
  end

  // A request held while ready is low was accepted before a reset and is failed
  always_ff @(posedge clk_on) begin
    if (aw_load) begin
      aw_main_stale <= (aw_skid_valid & aw_skid_stale) | !ready;
    end else begin
      aw_main_stale <= aw_main_stale | !ready;
    end
    if (aw_load || aw_accept) begin
      aw_skid_stale <= !ready;
    end else begin
      aw_skid_stale <= aw_skid_stale | !ready;
    end
  end

  always_ff @(posedge clk_on) begin
    if (aw_load && aw_skid_valid) begin
      aw_main <= aw_skid;
    end else if (aw_load && aw_accept) begin
      aw_main <= aw_in;
    end
    if (!aw_load && aw_accept) begin
      aw_skid <= aw_in;
    end
  end

  // W slice, open only for beats that accepted AWs still owe us
  beat_t      w_in;
  beat_t      w_main;
  beat_t      w_skid;
  logic       w_main_valid;
  logic       w_skid_valid;
  logic       w_ready_q;
  logic       w_accept;
  logic       w_take;
  logic       w_load;
  logic [8:0] w_added;
  logic       w_taken;
  logic [9:0] w_credit;
  logic [9:0] w_credit_next;
  logic       w_owed_one;
  logic       w_owed_more;
  logic       unused_wlast;

  // WLAST is not trusted: the last beat is counted from AWLEN
  assign unused_wlast = axi_wlast;

  assign w_in = '{strb: axi_wstrb, data: axi_wdata};

  assign axi_wready = w_ready_q & ready & (w_owed_more | (w_owed_one & !w_taken));
  assign w_accept   = axi_wvalid & axi_wready;
  assign w_load     = !w_main_valid | w_take;

  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      w_main_valid <= 1'b0;
      w_skid_valid <= 1'b0;
      w_ready_q    <= 1'b0;
    end else if (w_load) begin
      w_main_valid <= w_skid_valid | w_accept;
      w_skid_valid <= 1'b0;
      w_ready_q    <= 1'b1;
    end else if (w_accept) begin
      w_skid_valid <= 1'b1;
      w_ready_q    <= 1'b0;
    end
  end

  always_ff @(posedge clk_on) begin
    if (w_load && w_skid_valid) begin
      w_main <= w_skid;
    end else if (w_load && w_accept) begin
      w_main <= w_in;
    end
    if (!w_load && w_accept) begin
      w_skid <= w_in;
    end
  end

  // Beats owed by accepted AWs. The beat taken from the pins is registered
  // before it is counted, to keep the adder off the input path, and WREADY
  // allows for the one still in flight.
  assign w_credit_next = w_credit + {1'b0, w_added} - {9'd0, w_taken};

  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      w_added     <= 9'd0;
      w_taken     <= 1'b0;
      w_credit    <= 10'd0;
      w_owed_one  <= 1'b0;
      w_owed_more <= 1'b0;
    end else begin
      w_added     <= aw_accept ? {1'b0, axi_awlen} + 9'd1 : 9'd0;
      w_taken     <= w_accept;
      w_credit    <= w_credit_next;
      w_owed_one  <= (w_credit_next == 10'd1);
      w_owed_more <= (w_credit_next > 10'd1);
    end
  end

  // AR slice
  request_t ar_in;
  request_t ar_main;
  request_t ar_skid;
  logic     ar_main_valid;
  logic     ar_main_stale;
  logic     ar_skid_valid;
  logic     ar_skid_stale;
  logic     ar_ready_q;
  logic     ar_accept;
  logic     ar_take;
  logic     ar_load;

  assign ar_in = '{prot: axi_arprot, burst: axi_arburst, size: axi_arsize, len: axi_arlen,
                   addr: axi_araddr, id: axi_arid};

  assign axi_arready = ar_ready_q & ready & !rd_table_full;
  assign ar_accept   = axi_arvalid & axi_arready;
  assign ar_load     = !ar_main_valid | ar_take;

  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      ar_main_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
      ar_ready_q    <= 1'b0;
    end else if (ar_load) begin
      ar_main_valid <= ar_skid_valid | ar_accept;
      ar_skid_valid <= 1'b0;
      ar_ready_q    <= 1'b1;
    end else if (ar_accept) begin
      ar_skid_valid <= 1'b1;
      ar_ready_q    <= 1'b0;
    end
  end

  always_ff @(posedge clk_on) begin
    if (ar_load) begin
      ar_main_stale <= (ar_skid_valid & ar_skid_stale) | !ready;
    end else begin
      ar_main_stale <= ar_main_stale | !ready;
    end
    if (ar_load || ar_accept) begin
      ar_skid_stale <= !ready;
    end else begin
      ar_skid_stale <= ar_skid_stale | !ready;
    end
  end

  always_ff @(posedge clk_on) begin
    if (ar_load && ar_skid_valid) begin
      ar_main <= ar_skid;
    end else if (ar_load && ar_accept) begin
      ar_main <= ar_in;
    end
    if (!ar_load && ar_accept) begin
      ar_skid <= ar_in;
    end
  end

  // Seen on the always-on branch, so the root gate opens for any request
  logic valid_seen;

  always_ff @(posedge clk_on or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
    end else begin
      valid_seen <= axi_awvalid | axi_wvalid | axi_arvalid;
    end
  end

  assign axi_active = valid_seen | aw_main_valid | aw_skid_valid | w_main_valid | w_skid_valid |
                      ar_main_valid | ar_skid_valid;

  // Write control: one write at a time, AW entry pushed with its last beat.
  // The next AW is taken in that same cycle, so the outstanding table is
  // checked at the last beat, where the entry is allocated.
  write_state_t write_state;
  request_t     write_request;
  logic         write_error;
  logic [7:0]   write_beat;
  logic         write_partial;
  logic [6:0]   write_address;
  logic [6:0]   write_wrap_mask;
  logic [6:0]   write_step;
  logic [6:0]   write_next_address;
  logic [7:0]   write_lanes;
  logic         write_last;
  logic         write_done;

  assign aw_take = aw_main_valid & ((write_state == W_IDLE) | write_done);
  assign w_take  = w_main_valid & (write_state == W_DATA) & (write_error | !ready | !w_full) &
                   (!write_last | ((write_error | !ready | !aw_full) & !wr_table_full));
  assign w_push  = w_take & !write_error & ready;

  assign write_last  = (write_beat == write_request.len);
  assign write_lanes = beat_lanes(write_address[2:0], write_request.size[1:0]);
  assign write_step  = 7'd1 << write_request.size[1:0];

  always_comb begin
    case (write_request.burst)
      BURST_INCR: begin
        write_next_address = (write_address & ~(write_step - 7'd1)) + write_step;
      end
      BURST_WRAP: begin
        write_next_address = (write_address & ~write_wrap_mask) |
                             ((write_address + write_step) & write_wrap_mask);
      end
      BURST_FIXED: begin
        write_next_address = write_address;
      end
      default: begin
        write_next_address = write_address;
      end
    endcase
  end

  assign w_data = '{last: write_last, strb: w_main.strb, data: w_main.data};

  assign write_done = w_take & write_last;
  assign aw_push    = write_done & !write_error & ready;
  assign aw_data    = '{partial: write_partial | (w_main.strb != write_lanes), prot: write_request.prot,
                        burst: write_request.burst, size: write_request.size, len: write_request.len,
                        addr: write_request.addr, id: write_request.id};

  assign wr_alloc       = write_done;
  assign wr_alloc_id    = write_request.id;
  assign wr_alloc_error = write_error | !ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= W_IDLE;
    end else begin
      case (write_state)
        W_IDLE: begin
          if (aw_take) begin
            write_state <= W_DATA;
          end
        end
        default: begin
          if (write_done && !aw_take) begin
            write_state <= W_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_request   <= aw_main;
      write_error     <= burst_error(aw_main.addr[11:0], aw_main.len, aw_main.size, aw_main.burst) | aw_main_stale | !ready;
      write_beat      <= 8'd0;
      write_partial   <= 1'b0;
      write_address   <= aw_main.addr[6:0];
      write_wrap_mask <= (7'({3'd0, aw_main.len[3:0]} + 7'd1) << aw_main.size[1:0]) - 7'd1;
    end else begin
      // A reset of the fabric fails the write in progress
      if (!ready) begin
        write_error <= 1'b1;
      end
      if (w_take) begin
        write_beat    <= write_beat + 8'd1;
        write_address <= write_next_address;
        if (w_main.strb != write_lanes) begin
          write_partial <= 1'b1;
        end
      end
    end
  end

  // Read requests: checked into a stage, then sent or failed
  request_t ar_stage;
  logic     ar_stage_valid;
  logic     ar_stage_error;
  logic     ar_stage_done;

  assign ar_stage_done = ar_stage_valid & !rd_table_full & (ar_stage_error | !ready | !ar_full);
  assign ar_take       = ar_main_valid & (!ar_stage_valid | ar_stage_done);
  assign ar_push       = ar_stage_done & !ar_stage_error & ready;
  assign ar_data       = ar_stage;

  assign rd_alloc       = ar_stage_done;
  assign rd_alloc_id    = ar_stage.id;
  assign rd_alloc_len   = ar_stage.len;
  assign rd_alloc_error = ar_stage_error | !ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_stage_valid <= 1'b0;
    end else if (ar_take) begin
      ar_stage_valid <= 1'b1;
    end else if (ar_stage_done) begin
      ar_stage_valid <= 1'b0;
    end
  end

  // A read held here through a reset of the fabric fails like the others
  always_ff @(posedge clk) begin
    if (ar_take) begin
      ar_stage       <= ar_main;
      ar_stage_error <= burst_error(ar_main.addr[11:0], ar_main.len, ar_main.size, ar_main.burst) | ar_main_stale | !ready;
    end else if (!ready) begin
      ar_stage_error <= 1'b1;
    end
  end

  // R output slice
  r_entry_t r_main;
  r_entry_t r_skid;
  logic     [3:0] r_main_entry;
  logic     [3:0] r_skid_entry;
  logic     r_main_valid;
  logic     r_skid_valid;
  logic     r_accept;
  logic     r_load;

  assign r_accept = r_beat_valid & r_beat_ready;
  assign r_load   = !r_main_valid | axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_main_valid <= 1'b0;
      r_skid_valid <= 1'b0;
      r_beat_ready <= 1'b0;
    end else if (r_load) begin
      r_main_valid <= r_skid_valid | r_accept;
      r_skid_valid <= 1'b0;
      r_beat_ready <= 1'b1;
    end else if (r_accept) begin
      r_skid_valid <= 1'b1;
      r_beat_ready <= 1'b0;
    end
  end

  // The output register is reset so that the R outputs are known from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_main       <= '0;
      r_main_entry <= 4'd0;
    end else if (r_load && r_skid_valid) begin
      r_main       <= r_skid;
      r_main_entry <= r_skid_entry;
    end else if (r_load && r_accept) begin
      r_main       <= r_beat;
      r_main_entry <= r_beat_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!r_load && r_accept) begin
      r_skid       <= r_beat;
      r_skid_entry <= r_beat_entry;
    end
  end

  assign axi_rvalid   = r_main_valid;
  assign axi_rid      = r_main.id;
  assign axi_rdata    = r_main.data;
  assign axi_rresp    = r_main.resp;
  assign axi_rlast    = r_main.last;
  // The entry is freed a cycle after the master takes its last beat, so that
  // RREADY only loads the slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_done       <= 1'b0;
      r_done_entry <= 4'd0;
    end else begin
      r_done       <= r_main_valid & axi_rready & r_main.last;
      r_done_entry <= r_main_entry;
    end
  end

  // B output slice
  b_entry_t b_main;
  b_entry_t b_skid;
  logic     [3:0] b_main_entry;
  logic     [3:0] b_skid_entry;
  logic     b_main_valid;
  logic     b_skid_valid;
  logic     b_accept;
  logic     b_load;

  assign b_accept = b_beat_valid & b_beat_ready;
  assign b_load   = !b_main_valid | axi_bready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_main_valid <= 1'b0;
      b_skid_valid <= 1'b0;
      b_beat_ready <= 1'b0;
    end else if (b_load) begin
      b_main_valid <= b_skid_valid | b_accept;
      b_skid_valid <= 1'b0;
      b_beat_ready <= 1'b1;
    end else if (b_accept) begin
      b_skid_valid <= 1'b1;
      b_beat_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_main       <= '0;
      b_main_entry <= 4'd0;
    end else if (b_load && b_skid_valid) begin
      b_main       <= b_skid;
      b_main_entry <= b_skid_entry;
    end else if (b_load && b_accept) begin
      b_main       <= b_beat;
      b_main_entry <= b_beat_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!b_load && b_accept) begin
      b_skid       <= b_beat;
      b_skid_entry <= b_beat_entry;
    end
  end

  assign axi_bvalid   = b_main_valid;
  assign axi_bid      = b_main.id;
  assign axi_bresp    = b_main.resp;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_done       <= 1'b0;
      b_done_entry <= 4'd0;
    end else begin
      b_done       <= b_main_valid & axi_bready;
      b_done_entry <= b_main_entry;
    end
  end

  assign busy = (write_state != W_IDLE) | ar_stage_valid | r_main_valid | r_skid_valid |
                b_main_valid | b_skid_valid;

endmodule
