// ACK generator. We owe each node an ACK of the last flit that we accepted from it, and send it once enough flits
// have come in or the coalescing timer of that node runs out. A NACK is sent at once and repeated on the same per-node
// timer until the node's replay marker is seen. LINK_INIT, carrying our epoch, goes out after reset and again on its
// own timer until the fabric answers LINK_READY. One control flit is offered at a time and held until the transmit
// side takes it.
module niu_ack_gen
  import niu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  ack_count,
  input  logic [15:0] ack_timeout,
  input  logic [15:0] nack_timeout,

  input  logic        acc_valid,
  input  logic [3:0]  acc_node,
  input  logic [9:0]  acc_seq,
  input  logic        nack_req,
  input  logic [3:0]  nack_node,
  input  logic [9:0]  nack_seq,
  input  logic        marker_seen,
  input  logic [3:0]  marker_node,
  input  logic        link_ready_seen,
  input  logic [1:0]  epoch,
  input  logic        ready,
  output logic        link_up,

  output logic        ctrl_valid,
  output logic        ctrl_pending,
  output logic [79:0] ctrl_flit,
  input  logic        ctrl_taken,
  output logic        busy
);

  // Per-node state, seen by the choice below
  logic [9:0]  last_seq [16];
  logic [15:0] ack_owed;
  logic [15:0] ack_due;
  logic [15:0] nack_active;
  logic [15:0] nack_due;
  logic [15:0] timer_run;

  // Link init
  logic        init_due;
  logic        init_sent;
  logic [15:0] init_timer;
  logic        init_run;

  // Chosen control word, and the flit on offer built from it
  logic        chosen_valid;
  control_t    chosen;
  logic        chosen_nack;
  logic        chosen_init;
  logic        held_nack;
  logic        held_init;
  logic [3:0]  held_node;
  logic        offer_load;

  // Input stage. The last accepted seq is taken at once, so the next acceptance
  // is counted against it; the count and the NACK act a cycle later.
  logic       in_acc;
  logic [3:0] in_acc_node;
  logic [9:0] in_acc_seq;
  logic [9:0] in_acc_last;
  logic       in_nack;
  logic [3:0] in_nack_node;
  logic       in_marker;
  logic [3:0] in_marker_node;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        last_seq[n] <= 10'h3FF;
      end
      in_acc         <= 1'b0;
      in_acc_node    <= '0;
      in_acc_seq     <= '0;
      in_acc_last    <= '0;
      in_nack        <= 1'b0;
      in_nack_node   <= '0;
      in_marker      <= 1'b0;
      in_marker_node <= '0;
    end else begin
      if (acc_valid) begin
        last_seq[acc_node] <= acc_seq;
      end
      in_acc         <= acc_valid;
      in_acc_node    <= acc_node;
      in_acc_seq     <= acc_seq;
      in_acc_last    <= last_seq[acc_node];
      in_nack        <= nack_req;
      in_nack_node   <= nack_node;
      in_marker      <= marker_seen;
      in_marker_node <= marker_node;
    end
  end

  // Flits that the acceptance adds to its node's count
  logic [9:0] acc_new;
  logic [4:0] in_acc_count;
  logic       in_acc_again;

  assign acc_new      = in_acc_seq - in_acc_last;
  assign in_acc_count = (acc_new > 10'd31) ? 5'd31 : acc_new[4:0];
  assign in_acc_again = (acc_new == 10'd0);

  // E of a node is one past its last accepted flit, which is what the NACK names
  assert property (@(posedge clk) disable iff (!rst_n) nack_req |-> nack_seq == last_seq[nack_node] + 10'd1);

  // Choice of the next control flit: LINK_INIT, then NACK, then ACK, lowest node first
  logic       load;
  logic       pick_init;
  logic       pick_nack;
  logic       pick_ack;
  logic [3:0] nack_pick;
  logic [3:0] ack_pick;

  always_comb begin
    nack_pick = '0;
    for (int n = 15; n >= 0; n--) begin
      if (nack_due[n]) begin
        nack_pick = 4'(n);
      end
    end
  end

  always_comb begin
    ack_pick = '0;
    for (int n = 15; n >= 0; n--) begin
      if (ack_due[n]) begin
        ack_pick = 4'(n);
      end
    end
  end

  // The choice is one stage ahead of the offer and is made only into an empty
  // stage, so the per-node state never waits for the transmit side's take
  assign offer_load = !ctrl_valid || ctrl_taken;
  assign load       = !chosen_valid;
  assign pick_init  = load && init_due && ready;
  assign pick_nack  = load && !init_due && (nack_due != '0);
  assign pick_ack   = load && !init_due && (nack_due == '0) && (ack_due != '0);

  // Timers are deadlines on one cycle count. A timeout of N cycles, taken in
  // cycle c, ends in cycle c + N; 0 acts as 1.
  logic [15:0] now;
  logic [15:0] ack_deadline;
  logic [15:0] nack_deadline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // Registered one cycle ahead, so each holds now plus its timeout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_deadline  <= 16'd1;
      nack_deadline <= 16'd1;
    end else begin
      ack_deadline  <= now + 16'd1 + ((ack_timeout == 16'd0) ? 16'd1 : ack_timeout);
      nack_deadline <= now + 16'd1 + ((nack_timeout == 16'd0) ? 16'd1 : nack_timeout);
    end
  end

  // Per-node ACK, NACK and the timer that they share. A node in NACK mode
  // accepts nothing until its marker, so the coalescing timer is free then.
  for (genvar n = 0; n < 16; n++) begin : g_node
    logic        acc_at;
    logic        acc_hit;
    logic        nack_hit;
    logic        marker_hit;
    logic        ack_sent;
    logic        nack_sent;
    logic        nack_out;
    logic        expired;
    logic        owed;
    logic [5:0]  sum;
    logic [4:0]  flit_count;
    logic [15:0] timer;

    // An ACK chosen now already names the acceptance in the input stage
    assign acc_at     = in_acc && (in_acc_node == 4'(n));
    assign acc_hit    = acc_at && !ack_sent;
    assign nack_hit   = in_nack && (in_nack_node == 4'(n));
    assign marker_hit = in_marker && (in_marker_node == 4'(n));
    assign ack_sent   = pick_ack && (ack_pick == 4'(n));
    assign nack_sent  = pick_nack && (nack_pick == 4'(n));
    assign nack_out   = ctrl_taken && held_nack && (held_node == 4'(n));
    assign expired    = timer_run[n] && (now == timer);
    assign owed       = ack_owed[n] && !ack_sent;
    assign sum        = {1'b0, flit_count} + {1'b0, in_acc_count};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flit_count     <= '0;
        timer          <= '0;
        ack_owed[n]    <= 1'b0;
        ack_due[n]     <= 1'b0;
        nack_active[n] <= 1'b0;
        nack_due[n]    <= 1'b0;
        timer_run[n]   <= 1'b0;
      end else begin
        // Timer
        if (expired) begin
          timer_run[n] <= 1'b0;
        end

        // ACK owed and its count
        if (ack_sent) begin
          ack_owed[n] <= 1'b0;
          ack_due[n]  <= 1'b0;
          flit_count  <= '0;
          if (!nack_active[n]) begin
            timer_run[n] <= 1'b0;
          end
        end
        if (expired && !nack_active[n] && !ack_sent) begin
          ack_due[n] <= 1'b1;
        end
        if (acc_hit) begin
          ack_owed[n] <= 1'b1;
          flit_count  <= (sum > 6'd31) ? 5'd31 : sum[4:0];
          // The same seq again comes from a duplicate: the node missed our ACK.
          // A count of 0 acts as 1, since every other acceptance adds a flit.
          if (in_acc_again || (sum >= {1'b0, ack_count})) begin
            ack_due[n] <= 1'b1;
          end
        end
        // The first flit owed starts the timer; an ACK is chosen only when one is owed
        if (acc_at && !ack_owed[n] && !nack_active[n]) begin
          timer        <= ack_deadline;
          timer_run[n] <= 1'b1;
        end

        // NACK, repeated from the time it goes out
        if (nack_sent) begin
          nack_due[n] <= 1'b0;
        end
        if (expired && nack_active[n]) begin
          nack_due[n] <= 1'b1;
        end
        if (nack_out && nack_active[n] && !nack_hit && !marker_hit) begin
          timer        <= nack_deadline;
          timer_run[n] <= 1'b1;
        end
        if (nack_hit) begin
          nack_active[n] <= 1'b1;
          nack_due[n]    <= 1'b1;
          timer_run[n]   <= 1'b0;
          // Whatever we owe goes out right behind the NACK
          if (owed || acc_hit) begin
            ack_due[n] <= 1'b1;
          end
        end

        // Marker ends the NACK; an ACK still owed gets its timer back
        if (marker_hit) begin
          nack_active[n] <= 1'b0;
          nack_due[n]    <= 1'b0;
          timer_run[n]   <= 1'b0;
          if (owed && !ack_due[n]) begin
            timer        <= ack_deadline;
            timer_run[n] <= 1'b1;
          end
        end
      end
    end
  end

  // Link init and link up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_due   <= 1'b1;
      init_sent  <= 1'b0;
      init_timer <= '0;
      init_run   <= 1'b0;
      link_up    <= 1'b0;
    end else begin
      if (pick_init) begin
        init_due <= 1'b0;
      end
      if (ctrl_taken && held_init) begin
        init_sent  <= 1'b1;
        init_timer <= nack_deadline;
        init_run   <= 1'b1;
      end
      if (init_run && (now == init_timer)) begin
        init_run <= 1'b0;
        init_due <= 1'b1;
      end
      // A LINK_READY before our first LINK_INIT has left belongs to an earlier link
      if (link_ready_seen && init_sent) begin
        link_up  <= 1'b1;
        init_due <= 1'b0;
        init_run <= 1'b0;
      end
      if (link_up) begin
        init_due <= 1'b0;
        init_run <= 1'b0;
      end
    end
  end

  // Control word of the choice
  control_t next_control;

  always_comb begin
    next_control = '0;
    if (pick_init) begin
      next_control.kind = CTRL_LINK_INIT;
      next_control.seq  = {8'd0, epoch};
    end else if (pick_nack) begin
      next_control.kind = CTRL_NACK;
      next_control.node = nack_pick;
      next_control.seq  = last_seq[nack_pick];
    end else begin
      next_control.kind = CTRL_ACK;
      next_control.node = ack_pick;
      next_control.seq  = last_seq[ack_pick];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen       <= '0;
      chosen_nack  <= 1'b0;
      chosen_init  <= 1'b0;
    end else if (load) begin
      chosen_valid <= pick_init || pick_nack || pick_ack;
      chosen       <= next_control;
      chosen_nack  <= pick_nack;
      chosen_init  <= pick_init;
    end else if (offer_load) begin
      chosen_valid <= 1'b0;
    end
  end

  // Flit on offer, stable until taken. A NACK names one past the last accepted flit.
  control_t offer;

  always_comb begin
    offer     = chosen;
    offer.seq = chosen.seq + {9'd0, chosen_nack};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_valid <= 1'b0;
      ctrl_flit  <= '0;
      held_nack  <= 1'b0;
      held_init  <= 1'b0;
      held_node  <= '0;
    end else if (offer_load) begin
      ctrl_valid <= chosen_valid;
      ctrl_flit  <= make_flit(FT_CONTROL, offer);
      held_nack  <= chosen_nack;
      held_init  <= chosen_init;
      held_node  <= chosen.node;
    end
  end

  // More control flits are due behind the one offered: the transmit side starts no new
  // packet meanwhile, so a queue of ACKs leaves back to back instead of one per packet.
  assign ctrl_pending = chosen_valid || (ack_due != '0) || (nack_due != '0);

  assign busy = !link_up || init_due || init_run || chosen_valid || ctrl_valid || (ack_owed != '0) || (ack_due != '0) || (nack_active != '0) || (nack_due != '0) || (timer_run != '0);

endmodule
