// Expected flits of the transmit path, written from the interface document
package tx_expect_pkg;

  // Framing bytes: the type under its (8,4) parity, worked out by hand
  localparam logic [7:0] FRAME_HEAD_REQ = 8'he1;
  localparam logic [7:0] FRAME_HEAD_CFG = 8'h33;
  localparam logic [7:0] FRAME_SINGLE   = 8'hb4;
  localparam logic [7:0] FRAME_DATA     = 8'h55;
  localparam logic [7:0] FRAME_TAIL     = 8'h66;
  localparam logic [7:0] FRAME_STROBE   = 8'h87;
  localparam logic [7:0] FRAME_CONTROL  = 8'h78;

  // Check byte of payload bit i: the weight-3 bytes in rising order, then weight 5
  function automatic logic [7:0] column(input int bit_index);
    int found;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 1; value < 256; value++) begin
        if ($countones(value) == weight) begin
          if (found == bit_index) begin
            return value[7:0];
          end
          found++;
        end
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] check_byte(input logic [63:0] payload);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (payload[i]) begin
        check = check ^ column(i);
      end
    end
    return check;
  endfunction

  function automatic logic [79:0] flit_of(input logic [7:0] framing, input logic [63:0] payload);
    return {framing, check_byte(payload), payload};
  endfunction

  // Request header, field by field from the header table
  function automatic logic [63:0] request_header(
    input logic [9:0]  seq,
    input logic [3:0]  node,
    input logic [3:0]  axi_id,
    input logic [2:0]  opcode,
    input logic [3:0]  len,
    input logic [2:0]  size,
    input logic [1:0]  burst,
    input logic [2:0]  prot,
    input logic [27:0] addr,
    input logic        strobes,
    input logic [1:0]  epoch
  );
    logic [63:0] header;
    header        = 64'd0;
    header[9:0]   = seq;
    header[13:10] = node;
    header[17:14] = axi_id;
    header[20:18] = opcode;
    header[24:21] = len;
    header[27:25] = size;
    header[29:28] = burst;
    header[32:30] = prot;
    header[60:33] = addr;
    header[61]    = strobes;
    header[63:62] = epoch;
    return header;
  endfunction

  function automatic logic [79:0] control_flit(input logic [3:0] kind, input logic [3:0] node, input logic [9:0] seq);
    logic [63:0] payload;
    payload        = 64'd0;
    payload[9:0]   = seq;
    payload[13:10] = node;
    payload[17:14] = kind;
    return flit_of(FRAME_CONTROL, payload);
  endfunction

endpackage
