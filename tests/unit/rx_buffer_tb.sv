// Receive buffer: readout in order, rollback of an aborted packet, the second ECC check and the tag check at readout,
// FIFO credits, packets that match nothing, the host reset, and a full buffer. REAL_RAM reads from the wrapper and
// macro models instead of the timing model (the fault cases then need the timing model and are skipped).
module rx_buffer_tb #(
  parameter bit REAL_RAM = 1'b0
);
  import rx_link_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        host_reset;
  logic        wr_valid;
  logic [71:0] wr_code;
  logic [3:0]  wr_node;
  logic [3:0]  wr_id;
  logic [1:0]  wr_resp;
  logic        wr_write;
  logic [3:0]  wr_beat;
  logic        wr_last;
  logic        commit;
  logic        abort;
  logic [9:0]  free;

  logic        ram_wr_en;
  logic [8:0]  ram_wr_addr;
  logic [95:0] ram_wr_data;
  logic        ram_rd_en;
  logic [8:0]  ram_rd_addr;
  logic [95:0] ram_rd_data;
  logic [8:0]  ram_rd_raddr;
  logic [95:0] model_rdata;
  logic [8:0]  model_raddr;
  logic [95:0] real_rdata;
  logic [8:0]  real_raddr;

  logic        rsp_start;
  logic        rsp_write;
  logic [3:0]  rsp_id;
  logic [3:0]  rsp_node;
  logic        rsp_expected;
  logic        rsp_deliver;
  logic        rsp_word;
  logic        rsp_done;
  logic        r_push;
  logic [70:0] r_data;
  logic [4:0]  r_free;
  logic        b_push;
  logic [5:0]  b_data;
  logic [4:0]  b_free;
  logic        ev_corrected;
  logic        ev_fault;
  logic        busy;

  niu_rx_buffer #(.FIFO_DEPTH(16)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .host_reset   (host_reset),
    .wr_valid     (wr_valid),
    .wr_code      (wr_code),
    .wr_node      (wr_node),
    .wr_id        (wr_id),
    .wr_resp      (wr_resp),
    .wr_write     (wr_write),
    .wr_beat      (wr_beat),
    .wr_last      (wr_last),
    .commit       (commit),
    .wr_abort     (abort),
    .free         (free),
    .ram_wr_en    (ram_wr_en),
    .ram_wr_addr  (ram_wr_addr),
    .ram_wr_data  (ram_wr_data),
    .ram_rd_en    (ram_rd_en),
    .ram_rd_addr  (ram_rd_addr),
    .ram_rd_data  (ram_rd_data),
    .ram_rd_raddr (ram_rd_raddr),
    .rsp_start    (rsp_start),
    .rsp_write    (rsp_write),
    .rsp_id       (rsp_id),
    .rsp_node     (rsp_node),
    .rsp_expected (rsp_expected),
    .rsp_deliver  (rsp_deliver),
    .rsp_word     (rsp_word),
    .rsp_done     (rsp_done),
    .r_push       (r_push),
    .r_data       (r_data),
    .r_free       (r_free),
    .b_push       (b_push),
    .b_data       (b_data),
    .b_free       (b_free),
    .ev_corrected (ev_corrected),
    .ev_fault     (ev_fault),
    .ev_dropped   (),
    .busy         (busy)
  );

  // The timing model always runs, so that it checks every access
  rx_sram_model u_ram (
    .clk      (clk),
    .p0_en    (ram_wr_en),
    .p0_we    (ram_wr_en),
    .p0_addr  (ram_wr_addr),
    .p0_wdata (ram_wr_data),
    .p0_rdata (),
    .p0_raddr (),
    .p1_en    (ram_rd_en),
    .p1_addr  (ram_rd_addr),
    .p1_rdata (model_rdata),
    .p1_raddr (model_raddr)
  );

  niu_sram_512x96 u_real_ram (
    .clk      (clk),
    .p0_en    (ram_wr_en),
    .p0_we    (ram_wr_en),
    .p0_addr  (ram_wr_addr),
    .p0_wdata (ram_wr_data),
    .p0_rdata (),
    .p0_raddr (),
    .p1_en    (ram_rd_en),
    .p1_addr  (ram_rd_addr),
    .p1_rdata (real_rdata),
    .p1_raddr (real_raddr)
  );

  assign ram_rd_data  = REAL_RAM ? real_rdata : model_rdata;
  assign ram_rd_raddr = REAL_RAM ? real_raddr : model_raddr;

  int errors = 0;
  int pushed_before;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // Tracker stand-in: outstanding count and node per channel and ID, orphaned by a host reset
  int   outstanding [2][16];
  int   orphaned [2][16];
  int   target [2][16];
  int   released = 0;
  int   finished = 0;

  assign rsp_expected = rsp_start && (outstanding[rsp_write][rsp_id] > 0) && (target[rsp_write][rsp_id] == int'(rsp_node));
  assign rsp_deliver  = rsp_expected && (orphaned[rsp_write][rsp_id] == 0);

  always @(posedge clk) begin
    if (rsp_word) begin
      released++;
    end
    if (rsp_done) begin
      finished++;
      outstanding[rsp_write][rsp_id]--;
      if (orphaned[rsp_write][rsp_id] > 0) begin
        orphaned[rsp_write][rsp_id]--;
      end
    end
    if (host_reset) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int id = 0; id < 16; id++) begin
          orphaned[channel][id] = outstanding[channel][id];
        end
      end
    end
  end

  // The question stays asked, and the same, from a packet's first word to its last
  logic       asking = 1'b0;
  logic [8:0] asked;

  always @(posedge clk) begin
    if (asking && (!rsp_start || {rsp_write, rsp_id, rsp_node} !== asked)) begin
      fail("rsp_start or its fields changed inside a packet");
    end
    if (rsp_word && !rsp_done) begin
      asking <= 1'b1;
      asked  <= {rsp_write, rsp_id, rsp_node};
    end
    if (rsp_done || (rsp_start && !rsp_expected && !asking)) begin
      asking <= 1'b0;
    end
  end

  // Host-side FIFOs
  int fifo_depth = 16;
  int pop_percent = 100;
  int r_count = 0;
  int b_count = 0;
  int r_popped = 0;
  int b_popped = 0;

  assign r_free = 5'(fifo_depth - (r_count - r_popped));
  assign b_free = 5'(fifo_depth - (b_count - b_popped));

  always @(posedge clk) begin
    if ((r_count != r_popped) && ($urandom_range(99) < pop_percent)) begin
      r_popped <= r_popped + 1;
    end
    if ((b_count != b_popped) && ($urandom_range(99) < pop_percent)) begin
      b_popped <= b_popped + 1;
    end
  end

  logic [70:0] expect_r [$];
  logic [5:0]  expect_b [$];
  int          corrected = 0;
  int          faults = 0;

  always @(posedge clk) begin
    if (r_push) begin
      if (r_count - r_popped >= fifo_depth) begin
        fail("R FIFO overflow");
      end
      if (host_reset) begin
        fail("R beat pushed during the host reset");
      end
      r_count <= r_count + 1;
      if (expect_r.size() == 0) begin
        fail($sformatf("unexpected R beat %h", r_data));
      end else begin
        if (r_data !== expect_r[0]) begin
          fail($sformatf("R beat %h, expected %h", r_data, expect_r[0]));
        end
        void'(expect_r.pop_front());
      end
    end
    if (b_push) begin
      if (b_count - b_popped >= fifo_depth) begin
        fail("B FIFO overflow");
      end
      b_count <= b_count + 1;
      if (expect_b.size() == 0) begin
        fail($sformatf("unexpected B %h", b_data));
      end else begin
        if (b_data !== expect_b[0]) begin
          fail($sformatf("B %h, expected %h", b_data, expect_b[0]));
        end
        void'(expect_b.pop_front());
      end
    end
    corrected += int'(ev_corrected);
    faults    += int'(ev_fault);
  end

  // Host reset of 20 cycles, once two beats of the armed case have been pushed
  bit reset_armed = 1'b0;

  always @(negedge clk) begin
    if (reset_armed && r_count >= pushed_before + 2) begin
      reset_armed = 1'b0;
      host_reset = 1'b1;
      repeat (20) @(posedge clk);
      @(negedge clk);
      host_reset = 1'b0;
    end
  end

  // Writer, as the checker drives it: one word a cycle, commit with the last word, abort alone
  task automatic write_word(input logic [63:0] data, input int node, input int id, input logic [1:0] resp,
                            input bit write, input int beat, input bit last, input bit do_commit,
                            input int flip_first = -1, input int flip_second = -1);
    logic [71:0] code;
    code = write ? 72'd0 : {check_byte(data), data};
    if (flip_first >= 0) begin
      code[flip_first] = !code[flip_first];
    end
    if (flip_second >= 0) begin
      code[flip_second] = !code[flip_second];
    end
    @(negedge clk);
    wr_valid = 1'b1;
    wr_code  = code;
    wr_node  = 4'(node);
    wr_id    = 4'(id);
    wr_resp  = resp;
    wr_write = write;
    wr_beat  = 4'(beat);
    wr_last  = last;
    commit   = do_commit;
    @(negedge clk);
    wr_valid = 1'b0;
    commit   = 1'b0;
  endtask

  task automatic abort_packet();
    @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
  endtask

  // A read response of len+1 beats, issued toward the tracker and expected at the host unless told otherwise
  task automatic read_response(input int node, input int id, input int len, input logic [1:0] resp = 2'b00,
                               input bit issued = 1'b1, input bit delivered = 1'b1, input int bad_beat = -1,
                               input int flip_first = -1, input int flip_second = -1);
    if (issued) begin
      outstanding[0][id]++;
      target[0][id] = node;
    end
    for (int beat = 0; beat <= len; beat++) begin
      logic [63:0] data;
      data = beat_data(4'(node), id, beat);
      // An uncorrectable beat goes out as read, with SLVERR
      if (beat == bad_beat && flip_second >= 0) begin
        if (flip_first < 64) begin
          data[flip_first] = !data[flip_first];
        end
        if (flip_second < 64) begin
          data[flip_second] = !data[flip_second];
        end
      end
      if (delivered) begin
        expect_r.push_back({beat == len, (beat == bad_beat && flip_second >= 0) ? 2'b10 : resp, data, 4'(id)});
      end
      if (beat == bad_beat) begin
        write_word(beat_data(4'(node), id, beat), node, id, resp, 1'b0, beat, beat == len, beat == len,
                   flip_first, flip_second);
      end else begin
        write_word(beat_data(4'(node), id, beat), node, id, resp, 1'b0, beat, beat == len, beat == len);
      end
    end
  endtask

  task automatic write_response(input int node, input int id, input logic [1:0] resp = 2'b00,
                                input bit issued = 1'b1, input bit delivered = 1'b1);
    if (issued) begin
      outstanding[1][id]++;
      target[1][id] = node;
    end
    if (delivered) begin
      expect_b.push_back({resp, 4'(id)});
    end
    write_word(64'd0, node, id, resp, 1'b1, 0, 1'b1, 1'b1);
  endtask

  task automatic settle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 10 && waited < 5000) begin
      @(posedge clk);
      waited++;
      if (!busy && r_count == r_popped && b_count == b_popped) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 10) begin
      fail("buffer did not settle");
    end
  endtask

  int errors_before;

  task automatic begin_case();
    errors_before = errors;
  endtask

  task automatic end_case(input string name);
    settle();
    if (expect_r.size() != 0) begin
      fail($sformatf("%s: %0d R beats missing", name, expect_r.size()));
    end
    if (expect_b.size() != 0) begin
      fail($sformatf("%s: %0d B missing", name, expect_b.size()));
    end
    $display("%s %s", (errors == errors_before) ? "ok  " : "BAD ", name);
  endtask

  initial begin
    rst_n      = 1'b0;
    host_reset = 1'b0;
    wr_valid   = 1'b0;
    wr_code    = '0;
    wr_node    = '0;
    wr_id      = '0;
    wr_resp    = '0;
    wr_write   = 1'b0;
    wr_beat    = '0;
    wr_last    = 1'b0;
    commit     = 1'b0;
    abort      = 1'b0;
    for (int channel = 0; channel < 2; channel++) begin
      for (int id = 0; id < 16; id++) begin
        outstanding[channel][id] = 0;
        orphaned[channel][id] = 0;
        target[channel][id] = 0;
      end
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (free !== 10'd512) begin
      fail($sformatf("free %0d after reset", free));
    end

    // Readout in order, R beats and B
    begin_case();
    read_response(1, 2, 3);
    write_response(2, 3, 2'b10);
    read_response(1, 4, 0);
    write_response(3, 5);
    end_case("readout");
    if (released != 7 || finished != 4) begin
      fail($sformatf("%0d words released and %0d packets finished, expected 7 and 4", released, finished));
    end

    // An aborted packet never shows; the words are written again
    begin_case();
    for (int beat = 0; beat < 4; beat++) begin
      write_word(beat_data(4'd6, 1, beat + 100), 6, 1, 2'b00, 1'b0, beat, 1'b0, 1'b0);
    end
    abort_packet();
    write_response(7, 2);
    read_response(6, 1, 7);
    end_case("rollback");

    // Single errors corrected and counted, a double error answered SLVERR on that beat only
    begin_case();
    corrected = 0;
    faults = 0;
    read_response(2, 6, 5, 2'b00, 1'b1, 1'b1, 2, 35);
    read_response(2, 7, 5, 2'b00, 1'b1, 1'b1, 4, 65);
    read_response(2, 8, 3, 2'b00, 1'b1, 1'b1, 1, 3, 60);
    end_case("second code check");
    if (corrected != 2 || faults != 1) begin
      fail($sformatf("%0d corrected and %0d faults, expected 2 and 1", corrected, faults));
    end

    // Stored fields and the word's address, with the timing model only
    if (!REAL_RAM) begin
      begin_case();
      faults = 0;
      fifo_depth = 0;
      read_response(3, 9, 2);
      write_response(3, 10, 2'b00);
      repeat (5) @(posedge clk);
      u_ram.flip(int'(dut.rd_ptr[8:0]) + 1, 76);
      u_ram.flip(int'(dut.rd_ptr[8:0]) + 3, 77);
      expect_r[1][69:68] = 2'b10;
      expect_b[0] = {2'b10, 4'd10};
      fifo_depth = 16;
      end_case("tag check of stored fields");
      if (faults != 2) begin
        fail($sformatf("%0d faults from stored fields, expected 2", faults));
      end

      begin_case();
      faults = 0;
      fifo_depth = 0;
      read_response(4, 11, 1);
      read_response(4, 12, 0);
      repeat (5) @(posedge clk);
      // The first read goes to the word two further on, then reads are right again
      u_ram.address_fault = dut.rd_ptr[8:0] ^ (dut.rd_ptr[8:0] + 9'd2);
      expect_r.delete();
      expect_r.push_back({1'b1, 2'b10, beat_data(4'd4, 12, 0), 4'd12});
      expect_r.push_back({1'b1, 2'b10, beat_data(4'd4, 11, 1), 4'd11});
      fifo_depth = 16;
      wait (u_ram.p1_en_q);
      @(posedge clk);
      #1;
      u_ram.address_fault = 9'd0;
      end_case("address check");
      if (faults < 2) begin
        fail("a word read from the wrong address was not seen");
      end
    end

    // Small FIFOs drained slowly: never more pushed than there is room for
    begin_case();
    fifo_depth = 3;
    pop_percent = 20;
    for (int i = 0; i < 6; i++) begin
      read_response(5, i, 15);
      write_response(5, i);
    end
    end_case("credits against small FIFOs");
    fifo_depth = 16;
    pop_percent = 100;

    // A packet that matches nothing is read out and dropped, and releases nothing
    begin_case();
    released = 0;
    finished = 0;
    read_response(6, 3, 3, 2'b00, 1'b0, 1'b0);
    write_response(6, 4, 2'b00, 1'b0, 1'b0);
    read_response(6, 5, 1);
    end_case("unmatched responses");
    if (released != 2 || finished != 1) begin
      fail($sformatf("%0d words released and %0d packets finished, expected 2 and 1", released, finished));
    end

    // Host reset in the middle of a packet's readout: that packet and the next are finished as dropped
    begin_case();
    released = 0;
    finished = 0;
    pop_percent = 30;
    pushed_before = r_count;
    reset_armed = 1'b1;
    read_response(7, 1, 15);
    write_response(7, 2, 2'b00, 1'b1, 1'b0);
    wait (!reset_armed && !host_reset);
    settle();
    if (expect_r.size() == 0 || expect_r.size() > 14) begin
      fail($sformatf("%0d of 16 beats held back by the host reset", expect_r.size()));
    end
    expect_r.delete();
    if (released != 17 || finished != 2) begin
      fail($sformatf("%0d words released and %0d packets finished, expected 17 and 2", released, finished));
    end
    $display("%s host reset during readout", (errors == errors_before) ? "ok  " : "BAD ");
    pop_percent = 100;
    begin_case();
    read_response(7, 3, 2);
    end_case("delivery after the host reset");

    // All 512 words written before any is read
    begin_case();
    fifo_depth = 0;
    for (int i = 0; i < 32; i++) begin
      read_response(8, i % 16, 15);
    end
    repeat (3) @(posedge clk);
    if (free !== 10'd0) begin
      fail($sformatf("free %0d with 512 words waiting", free));
    end
    fifo_depth = 16;
    end_case("full buffer");
    if (free !== 10'd512) begin
      fail($sformatf("free %0d when empty", free));
    end

    if (u_ram.hazards != 0) begin
      fail($sformatf("%0d reads too close to a write", u_ram.hazards));
    end

    if (errors == 0) begin
      $display("PASS rx_buffer%s", REAL_RAM ? " wrapper" : "");
    end else begin
      $display("FAIL rx_buffer%s: %0d errors", REAL_RAM ? " wrapper" : "", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL rx_buffer: watchdog");
    $finish;
  end

endmodule
