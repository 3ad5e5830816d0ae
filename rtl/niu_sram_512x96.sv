// 512 x 96 buffer in three 512 x 32 macros, with registered inputs and read data.
// The macros sample our input registers one edge later and give read data after the
// falling edge, which we register at the next edge together with the address it
// belongs to, so that the user can compare it with the tag stored in the word.
module niu_sram_512x96 (
  input  logic        clk,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [95:0] p0_wdata,
  output logic [95:0] p0_rdata,
  output logic [8:0]  p0_raddr,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [95:0] p1_rdata,
  output logic [8:0]  p1_raddr
);

  // Port 0 input registers
  logic        p0_csb;
  logic        p0_web;
  logic [8:0]  p0_addr_q;
  logic [95:0] p0_wdata_q;

  always_ff @(posedge clk) begin
    p0_csb     <= !p0_en;
    p0_web     <= !p0_we;
    p0_addr_q  <= p0_addr;
    p0_wdata_q <= p0_wdata;
  end

  // Port 1 input registers
  logic       p1_csb;
  logic [8:0] p1_addr_q;

  always_ff @(posedge clk) begin
    p1_csb    <= !p1_en;
    p1_addr_q <= p1_addr;
  end

  // Macros, one 32-bit slice each
  logic [95:0] p0_dout;
  logic [95:0] p1_dout;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro0 (
    .clk0  (clk),
    .csb0  (p0_csb),
    .web0  (p0_web),
    .wmask0(4'hf),
    .addr0 (p0_addr_q),
    .din0  (p0_wdata_q[31:0]),
    .dout0 (p0_dout[31:0]),
    .clk1  (clk),
    .csb1  (p1_csb),
    .addr1 (p1_addr_q),
    .dout1 (p1_dout[31:0])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro1 (
    .clk0  (clk),
    .csb0  (p0_csb),
    .web0  (p0_web),
    .wmask0(4'hf),
    .addr0 (p0_addr_q),
    .din0  (p0_wdata_q[63:32]),
    .dout0 (p0_dout[63:32]),
    .clk1  (clk),
    .csb1  (p1_csb),
    .addr1 (p1_addr_q),
    .dout1 (p1_dout[63:32])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro2 (
    .clk0  (clk),
    .csb0  (p0_csb),
    .web0  (p0_web),
    .wmask0(4'hf),
    .addr0 (p0_addr_q),
    .din0  (p0_wdata_q[95:64]),
    .dout0 (p0_dout[95:64]),
    .clk1  (clk),
    .csb1  (p1_csb),
    .addr1 (p1_addr_q),
    .dout1 (p1_dout[95:64])
  );

  // Reads in the macros this cycle
  logic       p0_reading;
  logic [8:0] p0_reading_addr;
  logic       p1_reading;
  logic [8:0] p1_reading_addr;

  always_ff @(posedge clk) begin
    p0_reading      <= !p0_csb && p0_web;
    p0_reading_addr <= p0_addr_q;
    p1_reading      <= !p1_csb;
    p1_reading_addr <= p1_addr_q;
  end

  // Read data registers
  always_ff @(posedge clk) begin
    if (p0_reading) begin
      p0_rdata <= p0_dout;
      p0_raddr <= p0_reading_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_reading) begin
      p1_rdata <= p1_dout;
      p1_raddr <= p1_reading_addr;
    end
  end

endmodule
