// Receive buffer. Accepted response beats are written in order at the write pointer and become readable only when
// the checker commits their packet, or are given back when it aborts it. The readout reads committed words one per
// cycle while the R and B FIFOs have room for every word in flight, checks each word's code and tag again, asks the
// transaction tracker whether the packet is expected, and pushes its beats or its write response, or drops them.
module niu_rx_buffer
  import niu_pkg::*;
#(
  parameter int  FIFO_DEPTH = 16,
  localparam int CW         = $clog2(FIFO_DEPTH + 1)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          host_reset,

  input  logic          wr_valid,
  input  logic [71:0]   wr_code,
  input  logic [3:0]    wr_node,
  input  logic [3:0]    wr_id,
  input  logic [1:0]    wr_resp,
  input  logic          wr_write,
  input  logic [3:0]    wr_beat,
  input  logic          wr_last,
  input  logic          commit,
  input  logic          wr_abort,
  output logic [9:0]    free,

  output logic          ram_wr_en,
  output logic [8:0]    ram_wr_addr,
  output logic [95:0]   ram_wr_data,
  output logic          ram_rd_en,
  output logic [8:0]    ram_rd_addr,
  input  logic [95:0]   ram_rd_data,
  input  logic [8:0]    ram_rd_raddr,

  output logic          rsp_start,
  output logic          rsp_write,
  output logic [3:0]    rsp_id,
  output logic [3:0]    rsp_node,
  input  logic          rsp_expected,
  input  logic          rsp_deliver,
  output logic          rsp_word,
  output logic          rsp_done,

  output logic          r_push,
  output r_entry_t      r_data,
  input  logic [CW-1:0] r_free,
  output logic          b_push,
  output b_entry_t      b_data,
  input  logic [CW-1:0] b_free,

  output logic          ev_corrected,
  output logic          ev_fault,
  output logic          ev_dropped,
  output logic          busy
);

  // Word layout: codeword, then the fields and a tag over the fields and the word's address
  typedef struct packed {
    logic [7:0]  tag;
    logic [3:0]  beat;
    logic [3:0]  node;
    logic        write;
    logic        last;
    logic [1:0]  resp;
    logic [3:0]  id;
    logic [71:0] code;
  } word_t;

  // Tag bit j is the inverted parity of field bits j and j+8 and address bit j; address bit 8 enters
  // every tag bit, so a wrong address is seen unless all nine of its bits are wrong.
  function automatic logic [7:0] word_tag(input logic [15:0] fields, input logic [8:0] address);
    logic [7:0] tag;
    for (int j = 0; j < 8; j++) begin
      tag[j] = !(fields[j] ^ fields[j+8] ^ address[j] ^ address[8]);
    end
    return tag;
  endfunction

  // Pointers, one wrap bit above the address
  logic [9:0] wr_ptr;
  logic [9:0] committed;
  logic [9:0] visible;
  logic [9:0] rd_ptr;
  logic [9:0] wr_ptr_next;
  logic [9:0] rd_ptr_next;
  logic       issue;

  // Writes
  word_t write_word;

  always_comb begin
    write_word.code  = wr_code;
    write_word.id    = wr_id;
    write_word.resp  = wr_resp;
    write_word.last  = wr_last;
    write_word.write = wr_write;
    write_word.node  = wr_node;
    write_word.beat  = wr_beat;
    write_word.tag   = word_tag({wr_beat, wr_node, wr_write, wr_last, wr_resp, wr_id}, wr_ptr[8:0]);
  end

  assign ram_wr_en   = wr_valid;
  assign ram_wr_addr = wr_ptr[8:0];
  assign ram_wr_data = write_word;

  assign wr_ptr_next = wr_abort ? committed : wr_ptr + {9'd0, wr_valid};
  assign rd_ptr_next = rd_ptr + {9'd0, issue};

  // Free words after this cycle, formed with and without this cycle's read so that
  // the read decision only picks one
  logic [9:0] free_no_read;
  logic [9:0] free_after_read;

  assign free_no_read    = 10'd512 - (wr_ptr_next - rd_ptr);
  assign free_after_read = 10'd513 - (wr_ptr_next - rd_ptr);

  // The reader sees a commit one cycle late, so that no word is read in the
  // cycle in which the macro writes it nor in the cycle after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      committed <= '0;
      visible   <= '0;
      rd_ptr    <= '0;
      free      <= 10'd512;
    end else begin
      wr_ptr <= wr_ptr_next;
      if (commit) begin
        committed <= wr_ptr + {9'd0, wr_valid};
      end
      visible <= committed;
      rd_ptr  <= rd_ptr_next;
      free    <= issue ? free_after_read : free_no_read;
    end
  end

  // Read issue, counted against the FIFO space until the word leaves the push register
  logic [2:0] in_flight;
  logic       room;
  logic       read_1;
  logic       read_2;
  logic       read_3;
  logic       out_valid;

  assign room      = (8'(in_flight) < 8'(r_free)) && (8'(in_flight) < 8'(b_free));
  assign issue     = (rd_ptr != visible) && (room || host_reset);
  assign ram_rd_en   = issue;
  assign ram_rd_addr = rd_ptr[8:0];

  // Read data follows the address by three edges
  logic check_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1    <= 1'b0;
      read_2    <= 1'b0;
      read_3    <= 1'b0;
      in_flight <= '0;
    end else begin
      read_1    <= issue;
      read_2    <= read_1;
      read_3    <= read_2;
      in_flight <= in_flight + {2'd0, issue} - {2'd0, out_valid};
    end
  end

  // Second check of the code and the tag
  word_t       read_word;
  logic [7:0]  read_syndrome;
  logic        read_uncorrectable;
  logic        read_corrected;
  logic        read_tag_error;

  assign read_word          = ram_rd_data;
  assign read_syndrome      = ecc_syndrome(read_word.code[63:0], read_word.code[71:64]);
  assign read_uncorrectable = ecc_uncorrectable(read_syndrome);
  assign read_corrected     = (read_syndrome != 8'd0) && !read_uncorrectable;
  assign read_tag_error     = read_word.tag != word_tag({read_word.beat, read_word.node, read_word.write, read_word.last, read_word.resp, read_word.id}, ram_rd_raddr);

  logic [63:0] check_data;
  logic [3:0]  check_id;
  logic [1:0]  check_resp;
  logic        check_last;
  logic        check_write;
  logic [3:0]  check_node;
  logic [3:0]  check_beat;
  logic        check_corrected;
  logic        check_uncorrectable;
  logic        check_tag_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid         <= 1'b0;
      check_data          <= '0;
      check_id            <= '0;
      check_resp          <= '0;
      check_last          <= 1'b0;
      check_write         <= 1'b0;
      check_node          <= '0;
      check_beat          <= '0;
      check_corrected     <= 1'b0;
      check_uncorrectable <= 1'b0;
      check_tag_error     <= 1'b0;
    end else begin
      check_valid         <= read_3;
      check_data          <= read_word.code[63:0] ^ ecc_flip_mask(read_syndrome);
      check_corrected     <= read_3 && !read_word.write && read_corrected;
      check_uncorrectable <= read_3 && !read_word.write && read_uncorrectable;
      check_tag_error     <= read_3 && read_tag_error;
      // The fields that steer the readout change only with a word, never from an idle read port
      if (read_3) begin
        check_id    <= read_word.id;
        check_resp  <= read_word.resp;
        check_last  <= read_word.last;
        check_write <= read_word.write;
        check_node  <= read_word.node;
        check_beat  <= read_word.beat;
      end
    end
  end

  // Packet being read out, asked of the tracker from its first word to its last
  logic       in_packet;
  logic       packet_write;
  logic [3:0] packet_id;
  logic [3:0] packet_node;
  logic [3:0] packet_beat;
  logic [3:0] expected_beat;
  logic       beat_error;
  logic       word_fault;
  logic       deliver;

  assign rsp_start     = in_packet || check_valid;
  assign rsp_write     = in_packet ? packet_write : check_write;
  assign rsp_id        = in_packet ? packet_id : check_id;
  assign rsp_node      = in_packet ? packet_node : check_node;
  assign rsp_word      = check_valid && rsp_expected;
  assign rsp_done      = check_valid && rsp_expected && check_last;

  assign expected_beat = in_packet ? packet_beat : 4'd0;
  assign beat_error    = (check_beat != expected_beat) || (check_write != rsp_write);
  assign word_fault    = check_uncorrectable || check_tag_error || beat_error;

  // Nothing reaches the host side while its reset is being flushed
  assign deliver = check_valid && rsp_expected && rsp_deliver && !host_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet    <= 1'b0;
      packet_write <= 1'b0;
      packet_id    <= '0;
      packet_node  <= '0;
      packet_beat  <= '0;
    end else if (check_valid) begin
      in_packet    <= !check_last;
      packet_write <= rsp_write;
      packet_id    <= rsp_id;
      packet_node  <= rsp_node;
      packet_beat  <= expected_beat + 4'd1;
    end
  end

  // Pushes toward the host. The FIFOs' write side is held in clear from the
  // first cycle of a host reset, so a push already registered is dropped there.
  logic r_push_q;
  logic b_push_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      r_push_q     <= 1'b0;
      r_data       <= '0;
      b_push_q     <= 1'b0;
      b_data       <= '0;
      ev_corrected <= 1'b0;
      ev_fault     <= 1'b0;
      ev_dropped   <= 1'b0;
    end else begin
      out_valid     <= check_valid;
      r_push_q      <= deliver && !rsp_write;
      r_data.last   <= check_last;
      r_data.resp   <= word_fault ? RESP_SLVERR : check_resp;
      r_data.data   <= check_data;
      r_data.id     <= rsp_id;
      b_push_q      <= deliver && rsp_write;
      b_data.resp   <= word_fault ? RESP_SLVERR : check_resp;
      b_data.id     <= rsp_id;
      ev_corrected  <= check_valid && check_corrected;
      ev_fault      <= check_valid && word_fault;
      ev_dropped    <= check_valid && !rsp_expected && check_last;
    end
  end

  assign r_push = r_push_q && !host_reset;
  assign b_push = b_push_q && !host_reset;

  assign busy = (rd_ptr != committed) || (in_flight != 3'd0);

  // The checker gives back words only between packets' writes
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_abort && (wr_valid || commit)));
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid && free == 10'd0));

endmodule
