// Configuration and status registers, reached only by configuration packets from the safety manager. A request is
// executed in the cycle it arrives and its response waits here until the transmit side takes it. Event inputs count
// in 16-bit saturating counters and set sticky STATUS bits; an event always wins over a clear in the same cycle.
module niu_config
  import niu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          cfg_req_valid,
  input  cfg_request_t  cfg_req,
  output logic          cfg_rsp_valid,
  output cfg_response_t cfg_rsp,
  input  logic          cfg_rsp_taken,

  output logic [15:0]   replay_timeout,
  output logic [15:0]   nack_timeout,
  output logic [4:0]    ack_count,
  output logic [15:0]   ack_timeout,
  output logic          selftest_shadow,
  output logic          selftest_code,
  input  logic          selftest_code_done,

  input  logic          ev_replay_nack,
  input  logic          ev_replay_timeout,
  input  logic          ev_replay_fault,
  input  logic          ev_shadow_mismatch,
  input  logic          ev_corrected,
  input  logic          ev_uncorrectable,
  input  logic          ev_framing,
  input  logic          ev_gap,
  input  logic          ev_dropped,
  input  logic          ev_buffer_corrected,
  input  logic          ev_buffer_fault,

  output logic          fault_shadow,
  output logic          fault_link,
  output logic          busy
);

  localparam logic [31:0] ID_VALUE = 32'h4E49_0001;
  localparam int          COUNTERS = 11;

  // Register indices
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_SELFTEST       = 8'h01;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_NACK_TIMEOUT   = 8'h03;
  localparam logic [7:0] REG_ACK_COALESCE   = 8'h04;
  localparam logic [7:0] REG_FAULT          = 8'h05;
  localparam logic [7:0] REG_STATUS         = 8'h06;
  localparam logic [7:0] REG_COUNT_FIRST    = 8'h08;
  localparam logic [7:0] REG_COUNT_LAST     = 8'h12;

  logic [15:0] counter [COUNTERS];
  logic [COUNTERS-1:0] status;
  logic [1:0]  fault;

  // Request taken only while no response waits
  logic        execute;
  logic        request_dropped;
  logic        write;
  logic [7:0]  index;
  logic [31:0] data;
  logic        is_counter;
  logic [3:0]  counter_index;

  assign execute         = cfg_req_valid && (!cfg_rsp_valid || cfg_rsp_taken);
  assign request_dropped = cfg_req_valid && !execute;
  assign write           = execute && cfg_req.write;
  assign index           = cfg_req.index;
  assign data            = cfg_req.data;
  assign is_counter      = (index >= REG_COUNT_FIRST) && (index <= REG_COUNT_LAST);
  assign counter_index   = 4'(index - REG_COUNT_FIRST);

  // Events in counter order
  logic [COUNTERS-1:0] event_hit;
  logic [1:0]          dropped_count;

  assign dropped_count = {1'b0, ev_dropped} + {1'b0, request_dropped};
  assign event_hit     = {ev_shadow_mismatch, ev_buffer_fault, ev_buffer_corrected, ev_replay_fault, ev_replay_timeout, ev_replay_nack, (dropped_count != 2'd0), ev_gap, ev_framing, ev_uncorrectable, ev_corrected};

  // Read data
  logic [31:0] read_data;
  logic        read_known;

  always_comb begin
    read_data  = '0;
    read_known = 1'b1;
    case (index)
      REG_ID: begin
        read_data = ID_VALUE;
      end
      REG_SELFTEST: begin
        read_data = {30'd0, selftest_code, selftest_shadow};
      end
      REG_REPLAY_TIMEOUT: begin
        read_data = {16'd0, replay_timeout};
      end
      REG_NACK_TIMEOUT: begin
        read_data = {16'd0, nack_timeout};
      end
      REG_ACK_COALESCE: begin
        read_data = {ack_timeout, 11'd0, ack_count};
      end
      REG_FAULT: begin
        read_data = {30'd0, fault};
      end
      REG_STATUS: begin
        read_data = {21'd0, status};
      end
      default: begin
        if (is_counter) begin
          read_data = {16'd0, counter[counter_index]};
        end else begin
          read_known = 1'b0;
        end
      end
    endcase
  end

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_timeout  <= 16'd512;
      nack_timeout    <= 16'd256;
      ack_count       <= 5'd16;
      ack_timeout     <= 16'd32;
      selftest_shadow <= 1'b0;
      selftest_code   <= 1'b0;
    end else begin
      if (selftest_code_done) begin
        selftest_code <= 1'b0;
      end
      if (write) begin
        case (index)
          REG_SELFTEST: begin
            selftest_shadow <= data[0];
            selftest_code   <= data[1];
          end
          REG_REPLAY_TIMEOUT: begin
            replay_timeout <= data[15:0];
          end
          REG_NACK_TIMEOUT: begin
            nack_timeout <= data[15:0];
          end
          REG_ACK_COALESCE: begin
            ack_count   <= data[4:0];
            ack_timeout <= data[31:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Sticky flags, set by their events after any clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault  <= '0;
      status <= '0;
    end else begin
      fault[0] <= (fault[0] && !(write && index == REG_FAULT && data[0])) || ev_shadow_mismatch;
      fault[1] <= (fault[1] && !(write && index == REG_FAULT && data[1])) || ev_replay_fault || ev_buffer_fault;
      status   <= (status & ~((write && index == REG_STATUS) ? data[COUNTERS-1:0] : '0)) | event_hit;
    end
  end

  assign fault_shadow = fault[0];
  assign fault_link   = fault[1];

  // Event counters: a write clears, then the event counts. The sum does not
  // wait for the index decode, which only picks the result.
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        cleared;
    logic [1:0]  step;
    logic [16:0] sum;

    assign cleared = write && is_counter && (counter_index == 4'(n));
    assign step    = (n == 4) ? dropped_count : {1'b0, event_hit[n]};
    assign sum     = {1'b0, counter[n]} + {15'd0, step};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[n] <= '0;
      end else if (cleared) begin
        counter[n] <= {14'd0, step};
      end else begin
        counter[n] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Response, held until taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp       <= '0;
    end else if (execute) begin
      cfg_rsp_valid  <= 1'b1;
      cfg_rsp.node   <= cfg_req.node;
      cfg_rsp.axi_id <= cfg_req.axi_id;
      cfg_rsp.resp   <= read_known ? RESP_OKAY : RESP_SLVERR;
      cfg_rsp.data   <= (read_known && !cfg_req.write) ? read_data : 32'd0;
    end else if (cfg_rsp_taken) begin
      cfg_rsp_valid <= 1'b0;
    end
  end

  assign busy = cfg_rsp_valid;

endmodule
