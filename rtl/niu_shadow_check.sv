// Shadow packetizer two cycles behind the primary, compared on every cycle.
// The shadow takes the primary's inputs through two register stages, and the primary's
// outputs are delayed by as much, so both sides of the compare belong to the same cycle.
// Self-test inverts bit 0 of the primary's flit on the compare side while it is valid.
module niu_shadow_check
  import niu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hold,
  input  logic        start,
  input  packet_t     packet,
  input  w_entry_t    w_head,
  input  logic [63:0] strobe_word,

  input  logic        primary_ready,
  input  logic        primary_busy,
  input  logic        primary_w_pop,
  input  logic [1:0]  primary_group,
  input  logic        primary_valid,
  input  logic [79:0] primary_flit,
  input  logic [9:0]  primary_seq,

  input  logic        selftest,
  output logic        mismatch
);

  // Inputs, two stages late
  typedef struct packed {
    logic        hold;
    logic        start;
    packet_t     packet;
    w_entry_t    w_head;
    logic [63:0] strobe_word;
  } inputs_t;

  inputs_t inputs_now;
  inputs_t inputs_early;
  inputs_t inputs_late;

  assign inputs_now = '{hold: hold, start: start, packet: packet, w_head: w_head, strobe_word: strobe_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inputs_early <= '0;
      inputs_late  <= '0;
    end else begin
      inputs_early <= inputs_now;
      inputs_late  <= inputs_early;
    end
  end

  // Primary outputs, two stages late. Ready comes out of reset at 1, as the shadow's does.
  typedef struct packed {
    logic        ready;
    logic        busy;
    logic        w_pop;
    logic [1:0]  group;
    logic        valid;
    logic [79:0] flit;
    logic [9:0]  seq;
  } outputs_t;

  localparam outputs_t IDLE_OUTPUTS = '{ready: 1'b1, default: '0};

  outputs_t primary_now;
  outputs_t primary_early;
  outputs_t primary_late;
  outputs_t shadow;

  assign primary_now = '{
    ready: primary_ready,
    busy:  primary_busy,
    w_pop: primary_w_pop,
    group: primary_group,
    valid: primary_valid,
    flit:  primary_flit,
    seq:   primary_seq
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primary_early <= IDLE_OUTPUTS;
      primary_late  <= IDLE_OUTPUTS;
    end else begin
      primary_early <= primary_now;
      primary_late  <= primary_early;
    end
  end

  niu_packetizer u_packetizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (inputs_late.hold),
    .start       (inputs_late.start),
    .packet      (inputs_late.packet),
    .ready       (shadow.ready),
    .busy        (shadow.busy),
    .w_head      (inputs_late.w_head),
    .w_pop       (shadow.w_pop),
    .strobe_group(shadow.group),
    .strobe_word (inputs_late.strobe_word),
    .flit_valid  (shadow.valid),
    .flit        (shadow.flit),
    .flit_seq    (shadow.seq)
  );

  // Compare
  outputs_t compared;

  always_comb begin
    compared = primary_late;
    compared.flit[0] = primary_late.flit[0] ^ (selftest && primary_late.valid);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= (compared != shadow);
    end
  end

endmodule
