// Fabric-side flits for the receive path tests, built from the interface document
package rx_link_pkg;

  // Flit types
  localparam logic [3:0] T_IDLE     = 4'd0;
  localparam logic [3:0] T_HEAD_REQ = 4'd1;
  localparam logic [3:0] T_HEAD_RSP = 4'd2;
  localparam logic [3:0] T_HEAD_CFG = 4'd3;
  localparam logic [3:0] T_SINGLE   = 4'd4;
  localparam logic [3:0] T_DATA     = 4'd5;
  localparam logic [3:0] T_TAIL     = 4'd6;
  localparam logic [3:0] T_STROBE   = 4'd7;
  localparam logic [3:0] T_CONTROL  = 4'd8;

  // Opcodes of responses and configuration requests
  localparam logic [2:0] O_CFG_READ  = 3'd2;
  localparam logic [2:0] O_CFG_WRITE = 3'd3;
  localparam logic [2:0] O_READ_DATA = 3'd4;
  localparam logic [2:0] O_WRITE_RSP = 3'd5;

  // Control kinds
  localparam logic [3:0] K_ACK        = 4'd1;
  localparam logic [3:0] K_NACK       = 4'd2;
  localparam logic [3:0] K_REPLAY     = 4'd3;
  localparam logic [3:0] K_LINK_INIT  = 4'd4;
  localparam logic [3:0] K_LINK_READY = 4'd5;

  // Worked out by hand from the parity equations and the column list:
  // CONTROL is 1000, so p0 = p1 = p2 = 1 and p3 = 0, framing 0x78.
  // SINGLE is 0100, so p0 = p1 = p3 = 1 and p2 = 0, framing 0xB4.
  // An ACK has only payload bit 14 set, whose column is the 15th weight-3 byte, 0x2A.
  // A write response from node 3 with seq 5 and ID 2 sets bits 0, 2, 10, 11, 15, 18 and 20,
  // columns 07 0D 23 25 2C 34 43, whose XOR is 0x57.
  localparam logic [7:0]  HAND_FRAMING_CONTROL = 8'h78;
  localparam logic [7:0]  HAND_FRAMING_SINGLE  = 8'hB4;
  localparam logic [63:0] HAND_ACK_PAYLOAD     = 64'h0000_0000_0000_4000;
  localparam logic [7:0]  HAND_ACK_CHECK       = 8'h2A;
  localparam logic [63:0] HAND_BRESP_PAYLOAD   = 64'h0000_0000_0014_8C05;
  localparam logic [7:0]  HAND_BRESP_CHECK     = 8'h57;

  // Column of payload bit i: the 56 weight-3 bytes in rising order, then eight of weight 5
  function automatic logic [7:0] column(input int bit_index);
    logic [7:0] heavy [8];
    int         found;
    heavy = '{8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};
    if (bit_index >= 56) begin
      return heavy[bit_index-56];
    end
    found = 0;
    for (int value = 1; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (found == bit_index) begin
          return value[7:0];
        end
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] check_byte(input logic [63:0] payload);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (payload[i]) begin
        check ^= column(i);
      end
    end
    return check;
  endfunction

  function automatic logic [7:0] framing_byte(input logic [3:0] flit_type);
    logic [3:0] p;
    p[0] = flit_type[1] ^ flit_type[2] ^ flit_type[3];
    p[1] = flit_type[0] ^ flit_type[2] ^ flit_type[3];
    p[2] = flit_type[0] ^ flit_type[1] ^ flit_type[3];
    p[3] = flit_type[0] ^ flit_type[1] ^ flit_type[2];
    return {p, flit_type};
  endfunction

  function automatic logic [79:0] flit(input logic [3:0] flit_type, input logic [63:0] payload);
    return {framing_byte(flit_type), check_byte(payload), payload};
  endfunction

  // Response header: seq, node, AXI ID, opcode, len, RRESP or BRESP in bits 34:33, epoch
  function automatic logic [63:0] header(input logic [9:0] seq, input logic [3:0] node, input logic [3:0] id,
                                         input logic [2:0] opcode, input logic [3:0] len, input logic [1:0] resp,
                                         input logic [1:0] epoch);
    logic [63:0] payload;
    payload        = 64'd0;
    payload[9:0]   = seq;
    payload[13:10] = node;
    payload[17:14] = id;
    payload[20:18] = opcode;
    payload[24:21] = len;
    payload[34:33] = resp;
    payload[63:62] = epoch;
    return payload;
  endfunction

  // Configuration request header: register index in address bits 9:2
  function automatic logic [63:0] config_header(input logic [9:0] seq, input logic [3:0] node, input logic [3:0] id,
                                                input logic [2:0] opcode, input logic [7:0] index);
    logic [63:0] payload;
    payload        = header(seq, node, id, opcode, 4'd0, 2'd0, 2'd0);
    payload[42:35] = index;
    return payload;
  endfunction

  function automatic logic [63:0] control(input logic [3:0] kind, input logic [3:0] node, input logic [9:0] seq);
    logic [63:0] payload;
    payload        = 64'd0;
    payload[9:0]   = seq;
    payload[13:10] = node;
    payload[17:14] = kind;
    return payload;
  endfunction

  function automatic logic [79:0] control_flit(input logic [3:0] kind, input logic [3:0] node, input logic [9:0] seq);
    return flit(T_CONTROL, control(kind, node, seq));
  endfunction

  // Data of beat k of a read from node n, easy to tell apart
  function automatic logic [63:0] beat_data(input logic [3:0] node, input int seq, input int beat);
    return {4'hD, node, 8'(beat), 16'(seq), 32'hC0DE_0000 + 32'(node) * 32'h100 + 32'(beat)};
  endfunction

endpackage
