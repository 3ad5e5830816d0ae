// Packetizer: turns one packet from the tracker into flits, one flit a cycle.
// A start takes the packet into a register, so the header is built from flops in the
// next cycle and the start decision never reaches the check-bit tree. Each data beat is
// popped from the W FIFO into a beat register one cycle before its flit is formed, so the
// check bits are computed from flops as well. Every flit takes the next number of our own
// sequence, and hold freezes the whole state, in the middle of a packet too.
module niu_packetizer
  import niu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hold,
  input  logic        start,
  input  packet_t     packet,
  output logic        ready,
  output logic        busy,

  input  w_entry_t    w_head,
  output logic        w_pop,
  output logic [1:0]  strobe_group,
  input  logic [63:0] strobe_word,

  output logic        flit_valid,
  output logic [79:0] flit,
  output logic [9:0]  flit_seq
);

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    HEAD     = 3'd1,
    STROBE   = 3'd2,
    DATA     = 3'd3,
    CFG_TAIL = 3'd4
  } phase_t;

  phase_t      phase;
  packet_t     current;
  logic [3:0]  beat;
  logic [1:0]  group;
  logic [9:0]  seq;

  // Where the packet ends
  logic last_beat;
  logic last_group;
  logic last_flit;
  logic emit;
  logic take;

  assign last_beat  = (beat == current.len);
  assign last_group = (group[0] == current.len[3]);

  always_comb begin
    case (phase)
      HEAD:     last_flit = (current.kind != PK_WRITE) && (current.kind != PK_CFG_RSP);
      DATA:     last_flit = last_beat;
      CFG_TAIL: last_flit = 1'b1;
      default:  last_flit = 1'b0;
    endcase
  end

  assign emit  = !hold && (phase != IDLE);
  assign ready = !hold && ((phase == IDLE) || last_flit);
  assign take  = start && ready;
  assign busy  = (phase != IDLE);

  // W FIFO pops. The first beat leaves the FIFO with the header, or with the last strobe
  // flit, and each later beat while the one before it is sent. The last data cycle pops
  // nothing, so a packet still pops len+1 beats.
  logic pop_due;

  always_comb begin
    case (phase)
      HEAD:    pop_due = (current.kind == PK_WRITE) && !current.strobes;
      STROBE:  pop_due = last_group;
      DATA:    pop_due = !last_beat;
      default: pop_due = 1'b0;
    endcase
  end

  assign w_pop = !hold && pop_due;

  assign strobe_group = group;

  // Phase and counters
  phase_t after_header;

  always_comb begin
    case (current.kind)
      PK_WRITE:   after_header = current.strobes ? STROBE : DATA;
      PK_CFG_RSP: after_header = CFG_TAIL;
      default:    after_header = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      beat  <= '0;
      group <= '0;
    end else if (take) begin
      phase <= HEAD;
      beat  <= '0;
      group <= '0;
    end else if (emit) begin
      case (phase)
        HEAD: begin
          phase <= after_header;
        end
        STROBE: begin
          if (last_group) begin
            phase <= DATA;
          end else begin
            group <= group + 2'd1;
          end
        end
        DATA: begin
          if (last_beat) begin
            phase <= IDLE;
          end else begin
            beat <= beat + 4'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (take) begin
      current <= packet;
    end
  end

  // Header
  header_t    header;
  logic [2:0] opcode;
  logic [3:0] head_type;

  always_comb begin
    case (current.kind)
      PK_WRITE: begin
        opcode    = OP_WRITE;
        head_type = FT_HEAD_REQ;
      end
      PK_CFG_RSP: begin
        opcode    = OP_CFG_RSP;
        head_type = FT_HEAD_CFG;
      end
      default: begin
        opcode    = OP_READ;
        head_type = FT_SINGLE;
      end
    endcase
  end

  always_comb begin
    header.epoch   = current.epoch;
    header.strobes = current.strobes;
    header.addr    = current.addr;
    header.prot    = current.prot;
    header.burst   = current.burst;
    header.size    = current.size;
    header.len     = current.len;
    header.opcode  = opcode;
    header.axi_id  = current.axi_id;
    header.node    = current.node;
    header.seq     = seq;
    if (current.kind == PK_CFG_RSP) begin
      header.addr = {26'd0, current.resp};
    end
  end

  // Beat register
  logic [63:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else if (w_pop) begin
      beat_data <= w_head.data;
    end
  end

  // Strobes travel in their own flits, and the tracker counts the beats
  logic unused;

  assign unused = ^{w_head.strb, w_head.last};

  // Payload and type of this cycle's flit
  logic [63:0] payload;
  logic [3:0]  flit_type;
  logic [7:0]  check;

  always_comb begin
    case (phase)
      STROBE: begin
        payload   = strobe_word;
        flit_type = FT_STROBE;
      end
      DATA: begin
        payload   = beat_data;
        flit_type = last_beat ? FT_TAIL : FT_DATA;
      end
      CFG_TAIL: begin
        payload   = {32'd0, current.data};
        flit_type = FT_TAIL;
      end
      default: begin
        payload   = header;
        flit_type = head_type;
      end
    endcase
  end

  assign check = ecc_check(payload);

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      flit       <= '0;
      flit_seq   <= '0;
      seq        <= '0;
    end else begin
      flit_valid <= emit;
      if (emit) begin
        flit     <= {frame_encode(flit_type), check, payload};
        flit_seq <= seq;
        seq      <= seq + 10'd1;
      end
    end
  end

endmodule
