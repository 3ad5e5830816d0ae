// Timing model of the 512 x 96 wrapper for the receive tests: inputs registered at edge n, the memory acts at n+1,
// read data and its address registered at n+2. It flags a read of a word in the cycle the memory writes it or the one
// after, and lets a test flip stored bits or read from a wrong address.
module rx_sram_model (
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

  logic [95:0] mem [512];
  longint      written_at [512];
  longint      cycle = 0;
  int          hazards = 0;
  int          writes = 0;
  int          reads = 0;
  logic [8:0]  address_fault = '0;

  logic        p0_en_q;
  logic        p0_we_q;
  logic [8:0]  p0_addr_q;
  logic [95:0] p0_wdata_q;
  logic        p1_en_q;
  logic [8:0]  p1_addr_q;
  logic        p1_read;
  logic [95:0] p1_word;
  logic [8:0]  p1_word_addr;

  initial begin
    for (int i = 0; i < 512; i++) begin
      written_at[i] = -10;
      mem[i] = '0;
    end
    p0_rdata = '0;
    p0_raddr = '0;
    p1_read = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    p0_en_q    <= p0_en;
    p0_we_q    <= p0_we;
    p0_addr_q  <= p0_addr;
    p0_wdata_q <= p0_wdata;
    p1_en_q    <= p1_en;
    p1_addr_q  <= p1_addr;
  end

  // Memory edge
  always @(posedge clk) begin
    p1_read <= p1_en_q;
    if (p1_en_q) begin
      reads++;
      if (written_at[p1_addr_q] == cycle || written_at[p1_addr_q] == cycle - 1) begin
        hazards++;
        $display("ERROR at %0t: word %0d read in the cycle it is written or the one after", $time, p1_addr_q);
      end
      if (p0_en_q && p0_we_q && p0_addr_q == p1_addr_q) begin
        hazards++;
        $display("ERROR at %0t: word %0d read and written together", $time, p1_addr_q);
      end
      p1_word      <= mem[p1_addr_q ^ address_fault];
      p1_word_addr <= p1_addr_q;
    end
    if (p0_en_q && p0_we_q) begin
      writes++;
      mem[p0_addr_q] <= p0_wdata_q;
      written_at[p0_addr_q] <= cycle;
    end
  end

  // Read data register
  always @(posedge clk) begin
    if (p1_read) begin
      p1_rdata <= p1_word;
      p1_raddr <= p1_word_addr;
    end
  end

  task automatic flip(input int address, input int bit_index);
    mem[address][bit_index] = !mem[address][bit_index];
  endtask

endmodule
