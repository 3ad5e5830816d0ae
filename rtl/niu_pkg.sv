// Link format, FIFO entries and the codes shared by every unit
package niu_pkg;

  // Flit layout
  localparam int FLIT_W    = 80;
  localparam int PAYLOAD_W = 64;
  localparam int SEQ_W     = 10;
  localparam int NODE_W    = 4;
  localparam int ID_W      = 4;

  // Flit types, carried in framing[75:72] under the parity in framing[79:76]
  localparam logic [3:0] FT_IDLE     = 4'd0;
  localparam logic [3:0] FT_HEAD_REQ = 4'd1;
  localparam logic [3:0] FT_HEAD_RSP = 4'd2;
  localparam logic [3:0] FT_HEAD_CFG = 4'd3;
  localparam logic [3:0] FT_SINGLE   = 4'd4;
  localparam logic [3:0] FT_DATA     = 4'd5;
  localparam logic [3:0] FT_TAIL     = 4'd6;
  localparam logic [3:0] FT_STROBE   = 4'd7;
  localparam logic [3:0] FT_CONTROL  = 4'd8;

  // Header opcodes
  localparam logic [2:0] OP_READ      = 3'd0;
  localparam logic [2:0] OP_WRITE     = 3'd1;
  localparam logic [2:0] OP_CFG_READ  = 3'd2;
  localparam logic [2:0] OP_CFG_WRITE = 3'd3;
  localparam logic [2:0] OP_RSP_READ  = 3'd4;
  localparam logic [2:0] OP_RSP_WRITE = 3'd5;
  localparam logic [2:0] OP_CFG_RSP   = 3'd6;

  // Control flit kinds
  localparam logic [3:0] CTRL_ACK        = 4'd1;
  localparam logic [3:0] CTRL_NACK       = 4'd2;
  localparam logic [3:0] CTRL_REPLAY     = 4'd3;
  localparam logic [3:0] CTRL_LINK_INIT  = 4'd4;
  localparam logic [3:0] CTRL_LINK_READY = 4'd5;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Node of the safety manager, the only source of configuration packets
  localparam logic [3:0] SAFETY_NODE = 4'd15;

  // Header payload, in field order from bit 0
  typedef struct packed {
    logic [1:0]  epoch;     // 63:62
    logic        strobes;   // 61
    logic [27:0] addr;      // 60:33, resp in 34:33 on responses
    logic [2:0]  prot;      // 32:30
    logic [1:0]  burst;     // 29:28
    logic [2:0]  size;      // 27:25
    logic [3:0]  len;       // 24:21
    logic [2:0]  opcode;    // 20:18
    logic [3:0]  axi_id;    // 17:14
    logic [3:0]  node;      // 13:10
    logic [9:0]  seq;       // 9:0
  } header_t;

  // Control flit payload
  typedef struct packed {
    logic [45:0] zero;
    logic [3:0]  kind;      // 17:14
    logic [3:0]  node;      // 13:10
    logic [9:0]  seq;       // 9:0
  } control_t;

  // Host-to-fabric FIFO entries
  typedef struct packed {
    logic        partial;   // some beat's strobes differ from the lanes of addr, size and burst
    logic [2:0]  prot;
    logic [1:0]  burst;
    logic [2:0]  size;
    logic [7:0]  len;
    logic [31:0] addr;
    logic [3:0]  id;
  } aw_entry_t;

  typedef struct packed {
    logic [2:0]  prot;
    logic [1:0]  burst;
    logic [2:0]  size;
    logic [7:0]  len;
    logic [31:0] addr;
    logic [3:0]  id;
  } ar_entry_t;

  typedef struct packed {
    logic        last;
    logic [7:0]  strb;
    logic [63:0] data;
  } w_entry_t;

  // Fabric-to-host FIFO entries
  typedef struct packed {
    logic        last;
    logic [1:0]  resp;
    logic [63:0] data;
    logic [3:0]  id;
  } r_entry_t;

  typedef struct packed {
    logic [1:0]  resp;
    logic [3:0]  id;
  } b_entry_t;

  localparam int AW_W = $bits(aw_entry_t);
  localparam int AR_W = $bits(ar_entry_t);
  localparam int W_W  = $bits(w_entry_t);
  localparam int R_W  = $bits(r_entry_t);
  localparam int B_W  = $bits(b_entry_t);

  // Packet kinds that the transaction tracker hands to the packetizer
  localparam logic [1:0] PK_READ    = 2'd0;
  localparam logic [1:0] PK_WRITE   = 2'd1;
  localparam logic [1:0] PK_CFG_RSP = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  node;      // destination
    logic [3:0]  axi_id;
    logic [3:0]  len;       // beats - 1 of reads and writes
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [2:0]  prot;
    logic [27:0] addr;
    logic        strobes;   // strobe flits follow the header
    logic [1:0]  epoch;
    logic [1:0]  resp;      // configuration response
    logic [31:0] data;      // configuration read data
  } packet_t;

  // Configuration request taken from an accepted configuration packet
  typedef struct packed {
    logic        write;
    logic [3:0]  node;
    logic [3:0]  axi_id;
    logic [7:0]  index;     // register index, address bits 9:2
    logic [31:0] data;
  } cfg_request_t;

  // Configuration response waiting for the transmit path
  typedef struct packed {
    logic [3:0]  node;
    logic [3:0]  axi_id;
    logic [1:0]  resp;
    logic [31:0] data;
  } cfg_response_t;

  // Hsiao (72,64) code: data bit i has column i, the 56 weight-3 bytes in rising order and then
  // the first eight weight-5 bytes; check bit j is the parity of the data bits whose column has bit j.
  function automatic logic [8*64-1:0] hsiao_columns();
    logic [8*64-1:0] columns;
    int              count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3 && count < 64) begin
        columns[8*count +: 8] = value[7:0];
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 5 && count < 64) begin
        columns[8*count +: 8] = value[7:0];
        count++;
      end
    end
    return columns;
  endfunction

  localparam logic [8*64-1:0] HSIAO_COLUMNS = hsiao_columns();

  function automatic logic [7:0] ecc_check(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        check = check ^ HSIAO_COLUMNS[8*i +: 8];
      end
    end
    return check;
  endfunction

  function automatic logic [7:0] ecc_syndrome(input logic [63:0] data, input logic [7:0] check);
    return ecc_check(data) ^ check;
  endfunction

  // Data bits to flip for a syndrome; zero when the syndrome names no data bit
  function automatic logic [63:0] ecc_flip_mask(input logic [7:0] syndrome);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = (syndrome == HSIAO_COLUMNS[8*i +: 8]);
    end
    return mask;
  endfunction

  // A syndrome that no single error gives: even weight, or odd weight without a column
  function automatic logic ecc_uncorrectable(input logic [7:0] syndrome);
    logic single;
    single = ($countones(syndrome) == 1) || (ecc_flip_mask(syndrome) != '0);
    return (syndrome != '0) && !single;
  endfunction

  // Framing: type in the low nibble, (8,4) extended Hamming parity above it
  function automatic logic [7:0] frame_encode(input logic [3:0] flit_type);
    logic [3:0] parity;
    parity[0] = flit_type[1] ^ flit_type[2] ^ flit_type[3];
    parity[1] = flit_type[0] ^ flit_type[2] ^ flit_type[3];
    parity[2] = flit_type[0] ^ flit_type[1] ^ flit_type[3];
    parity[3] = flit_type[0] ^ flit_type[1] ^ flit_type[2];
    return {parity, flit_type};
  endfunction

  function automatic logic frame_valid(input logic [7:0] framing);
    return (framing == frame_encode(framing[3:0])) && (framing[3:0] <= FT_CONTROL);
  endfunction

  function automatic logic [79:0] make_flit(input logic [3:0] flit_type, input logic [63:0] payload);
    return {frame_encode(flit_type), ecc_check(payload), payload};
  endfunction

endpackage
