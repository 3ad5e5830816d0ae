// Asynchronous FIFO between the two clock domains.
// Each side counts its position in a Gray sequence of 2*DEPTH codes, taken
// from the centre of the next power-of-two sequence so that the wrap changes
// one bit too, and the other side sees it through a synchronizer on its
// always-on clock. Pointers have no reset: each side holds its own at zero
// while its clear is asserted, and the reset bridge decides when that is safe.
module niu_async_fifo #(
  parameter int  WIDTH = 8,
  parameter int  DEPTH = 16,
  localparam int CW    = $clog2(DEPTH + 1),
  localparam int IW    = $clog2(DEPTH)
) (
  input  logic                   wr_clk,
  input  logic                   wr_clk_on,
  input  logic                   wr_clear,
  input  logic                   wr_push,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic [CW-1:0]          wr_free,

  input  logic                   rd_clk,
  input  logic                   rd_clk_on,
  input  logic                   rd_clear,
  input  logic                   rd_pop,
  output logic                   rd_valid,
  output logic [WIDTH-1:0]       rd_data,
  output logic [CW-1:0]          rd_count,
  output logic [DEPTH*WIDTH-1:0] rd_entries,
  output logic [IW-1:0]          rd_index
);

  // Pointer codes run from FIRST to LAST and wrap back to FIRST
  localparam int            CODES  = 2 * DEPTH;
  localparam int            PW     = $clog2(CODES);
  localparam int            OFFSET = ((1 << PW) - CODES) / 2;
  localparam logic [PW-1:0] FIRST  = PW'(OFFSET);
  localparam logic [PW-1:0] LAST   = PW'(OFFSET + CODES - 1);
  localparam logic [PW:0]   SPAN   = (PW + 1)'(CODES);
  localparam logic [PW:0]   HALF   = (PW + 1)'(DEPTH);
  localparam logic [IW-1:0] TOP    = IW'(DEPTH - 1);

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] code);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] code;
    code[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code;
  endfunction

  function automatic logic [PW-1:0] next_code(input logic [PW-1:0] code);
    return (code == LAST) ? FIRST : code + PW'(1);
  endfunction

  function automatic logic [IW-1:0] next_index(input logic [IW-1:0] index);
    return (index == TOP) ? '0 : index + IW'(1);
  endfunction

  // Codes from ahead back to behind, modulo the sequence length
  function automatic logic [CW-1:0] distance(input logic [PW-1:0] ahead, input logic [PW-1:0] behind);
    logic [PW:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (ahead < behind) begin
      difference = difference + SPAN;
    end
    return difference[CW-1:0];
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PW-1:0] wr_code;
  logic [IW-1:0] wr_index;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_gray_sync;
  logic [PW:0]   rd_limit_sum;
  logic [PW-1:0] rd_limit;
  logic [CW-1:0] wr_room;

  logic [PW-1:0] rd_code;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] wr_gray_sync;
  logic [PW-1:0] wr_seen;
  logic [CW-1:0] rd_present;

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_code  <= FIRST;
      wr_index <= '0;
      wr_gray  <= to_gray(FIRST);
    end else if (wr_push) begin
      wr_code  <= next_code(wr_code);
      wr_index <= next_index(wr_index);
      wr_gray  <= to_gray(next_code(wr_code));
    end
  end

  // Storage
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_index] <= wr_data;
    end
  end

  // Read pointer seen by the writer, turned into the code at which we are full
  niu_sync #(.WIDTH(PW)) u_rd_sync (
    .clk(wr_clk_on),
    .d  (rd_gray),
    .q  (rd_gray_sync)
  );

  assign rd_limit_sum = {1'b0, from_gray(rd_gray_sync)} + HALF;

  always_ff @(posedge wr_clk_on) begin
    if (rd_limit_sum > {1'b0, LAST}) begin
      rd_limit <= PW'(rd_limit_sum - SPAN);
    end else begin
      rd_limit <= rd_limit_sum[PW-1:0];
    end
  end

  // Free space, registered with this cycle's push taken off
  assign wr_room = distance(rd_limit, wr_code);

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      wr_free <= wr_room - CW'(1);
    end else begin
      wr_free <= wr_room;
    end
  end

  // Full compares the synchronized read pointer, still in Gray code, with the
  // code DEPTH behind ours. Skipping the rd_limit stage frees a slot one cycle
  // sooner, and the W FIFO needs that cycle to keep up with back-to-back bursts.
  logic [PW-1:0] wr_back;
  logic [PW-1:0] wr_back_gray;
  logic [PW-1:0] wr_back_next_gray;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_back           <= PW'(OFFSET + DEPTH);
      wr_back_gray      <= to_gray(PW'(OFFSET + DEPTH));
      wr_back_next_gray <= to_gray(next_code(PW'(OFFSET + DEPTH)));
    end else if (wr_push) begin
      wr_back           <= next_code(wr_back);
      wr_back_gray      <= to_gray(next_code(wr_back));
      wr_back_next_gray <= to_gray(next_code(next_code(wr_back)));
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      wr_full <= (rd_gray_sync == wr_back_next_gray);
    end else begin
      wr_full <= (rd_gray_sync == wr_back_gray);
    end
  end

  // Read pointer
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_code  <= FIRST;
      rd_index <= '0;
      rd_gray  <= to_gray(FIRST);
    end else if (rd_pop) begin
      rd_code  <= next_code(rd_code);
      rd_index <= next_index(rd_index);
      rd_gray  <= to_gray(next_code(rd_code));
    end
  end

  // Write pointer seen by the reader
  niu_sync #(.WIDTH(PW)) u_wr_sync (
    .clk(rd_clk_on),
    .d  (wr_gray),
    .q  (wr_gray_sync)
  );

  always_ff @(posedge rd_clk_on) begin
    wr_seen <= from_gray(wr_gray_sync);
  end

  // Reader's view: empty test on the always-on registers, count registered
  assign rd_valid   = (rd_code != wr_seen);
  assign rd_present = distance(wr_seen, rd_code);

  always_ff @(posedge rd_clk) begin
    if (rd_pop) begin
      rd_count <= rd_present - CW'(1);
    end else begin
      rd_count <= rd_present;
    end
  end

  // Head entry and the whole store
  assign rd_data = storage[rd_index];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign rd_entries[i*WIDTH +: WIDTH] = storage[i];
  end

  // Neither side moves its pointer while it is held at zero
  assert property (@(posedge wr_clk) wr_clear |-> !wr_push);
  assert property (@(posedge rd_clk) rd_clear |-> !rd_pop);
  assert property (@(posedge wr_clk) wr_push |-> !wr_full);
  assert property (@(posedge rd_clk) rd_pop |-> rd_valid);

endmodule
