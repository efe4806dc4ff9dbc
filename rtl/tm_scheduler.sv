// ============================================================================
// tm_scheduler.sv -- two grants per egress port on eight channels
// ============================================================================

module tm_scheduler
  import tm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Queue state
  input  logic [QUEUES-1:0]                     queue_nonempty,
  input  logic [QUEUES-1:0]                     queue_blocked,
  input  logic [QUEUES-1:0]                     queue_close,
  input  logic [QUEUES-1:0]                     credit_ok,
  input  logic [QUEUES-1:0]                     credit_two,
  input  logic [QUEUES-1:0][1:0][ADDR_W-1:0]    head_cell,
  input  logic [QUEUES-1:0][1:0][PORT_W-1:0]    head_ingress,
  input  logic [QUEUES-1:0][1:0]                head_chain,
  input  logic [QUEUES-1:0][1:0]                head_ready,

  // Management replies announced
  input  logic                                  reply_new,

  // Channels whose dequeues wait for their free lists
  input  logic [CHANNELS-1:0]                   channel_hold,

  // Cells loaded into the eg_ registers
  input  logic [PORTS-1:0]                      eg_sent,

  // Selection outcome for this edge
  output logic [QUEUES-1:0]                     dequeue,
  output logic [QUEUES-1:0]                     dequeue_second,
  output logic [QUEUES-1:0]                     close_taken,
  output logic [QUEUES-1:0][1:0]                credit_spent,

  // Selection register, cycle -1
  output logic [CHANNELS-1:0]                   sel_valid,
  output logic [CHANNELS-1:0][ADDR_W-1:0]       sel_cell,
  output logic [CHANNELS-1:0][QUEUE_W-1:0]      sel_queue,
  output logic [CHANNELS-1:0][PORT_W-1:0]       sel_ingress,
  output logic [CHANNELS-1:0][1:0]              sel_chain,

  // Grant register, cycle 0
  output logic [CHANNELS-1:0]                   grant_valid,
  output logic [CHANNELS-1:0]                   grant_bank,
  output logic [CHANNELS*ROW_W-1:0]             grant_row,
  output logic [CHANNELS*PORT_W-1:0]            grant_egress,
  output logic [CHANNELS-1:0]                   grant_second,
  output logic                                  grant_reply,
  output logic [PORTS-1:0]                      grant_close,
  output logic [PORTS*PRIO_W-1:0]               grant_close_prio
);

  localparam int REPLY_W  = 4;
  localparam int FLIGHT_W = 5;

  // A port may have at most CAP cells granted and not yet in its eg_
  // register, which is what its run-ahead buffer of ten entries absorbs.
  localparam int CAP      = 20;

  // A cell counts in flight for PIPE cycles, from the edge that registers
  // its selection to the edge that loads it into eg_.
  localparam int PIPE     = 11;

  // ==========================================================================
  // Cells in flight, pending replies and tie-break pointer
  // ==========================================================================

  logic [PORTS-1:0][FLIGHT_W-1:0]      flight;
  logic [PORTS-1:0][2:0][FLIGHT_W-1:0] flight_after;
  logic [PORTS-1:0][1:0]               granted_count;
  logic [REPLY_W-1:0]                  reply_count;
  logic                                reply_take;
  logic [1:0]                          rotate;

  // The grants arrive late, so every count that they can give is prepared
  // and the grants only pick one.
  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      for (int n = 0; n < 3; n++) begin
        flight_after[e][n] = flight[e] + FLIGHT_W'(n) - FLIGHT_W'(eg_sent[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight      <= '0;
      reply_count <= '0;
      rotate      <= '0;
    end else begin
      for (int e = 0; e < PORTS; e++) begin
        flight[e] <= flight_after[e][granted_count[e]];
      end
      reply_count <= reply_count + REPLY_W'(reply_new) - REPLY_W'(reply_take);
      rotate      <= rotate + 2'd1;
    end
  end

  // Port limits and ranking, all from registers
  logic [PORTS-1:0]            below_cap;
  logic [PORTS-1:0]            below_cap_two;
  logic [PORTS-1:0]            below_pipe;
  logic [PORTS-1:0][PORTS-1:0] beats;

  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      below_cap[e]     = flight[e] < FLIGHT_W'(CAP);
      below_cap_two[e] = flight[e] < FLIGHT_W'(CAP - 1);
      below_pipe[e]    = flight[e] <= FLIGHT_W'(PIPE);
    end
    for (int e = 0; e < PORTS; e++) begin
      for (int f = 0; f < PORTS; f++) begin
        logic [1:0] order_e;
        logic [1:0] order_f;
        order_e = 2'(e) - rotate;
        order_f = 2'(f) - rotate;
        if (e == f) begin
          beats[e][f] = 1'b0;
        end else if (flight[e] != flight[f]) begin
          beats[e][f] = flight[e] < flight[f];
        end else begin
          beats[e][f] = order_e < order_f;
        end
      end
    end
  end

  // ==========================================================================
  // Replies and closing cells take the port cycle
  // ==========================================================================

  logic                         reply_ready;
  logic [PORTS-1:0]             port_close;
  logic [PORTS-1:0][PRIO_W-1:0] close_prio;
  logic [PORTS-1:0]             port_busy;
  logic [PORTS-1:0]             close_go;

  always_comb begin
    reply_ready = (reply_count != '0) & credit_ok[PRIOS-1];
    for (int e = 0; e < PORTS; e++) begin
      port_close[e] = 1'b0;
      close_prio[e] = '0;
      for (int k = 0; k < PRIOS; k++) begin
        if (queue_close[PRIOS*e+k] & credit_ok[PRIOS*e+k]) begin
          port_close[e] = 1'b1;
          close_prio[e] = PRIO_W'(k);
        end
      end
    end
    port_busy    = port_close;
    port_busy[0] = port_close[0] | reply_ready;
    reply_take   = reply_ready & below_cap[0];
    for (int e = 0; e < PORTS; e++) begin
      close_go[e] = port_close[e] & below_cap[e] & ~((e == 0) & reply_ready);
    end
  end

  // ==========================================================================
  // Request of every port, one per slot
  // ==========================================================================

  // Each queue's channels are decoded beside the priority pick, so that the
  // pick only steers an AND-OR of one-hot vectors. A queue whose next head
  // is not ready keeps its rank and requests no channel, so the port waits
  // rather than taking a lower queue.
  logic [QUEUES-1:0]                      eligible;
  logic [QUEUES-1:0][1:0][CHANNELS-1:0]   queue_channel;
  logic [PORTS-1:0][PRIOS-1:0]            pick;
  logic [PORTS-1:0]                       candidate;
  logic [PORTS-1:0]                       others_active;
  logic [PORTS-1:0]                       second_ok;
  logic [PORTS-1:0][1:0][CHANNELS-1:0]    request;
  logic [PORTS-1:0][1:0][ADDR_W-1:0]      request_cell;
  logic [PORTS-1:0][1:0][PORT_W-1:0]      request_ingress;
  logic [PORTS-1:0][1:0][1:0]             request_chain;
  logic [PORTS-1:0][PRIO_W-1:0]           request_prio;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      eligible[q] = queue_nonempty[q] & credit_ok[q] & ~queue_blocked[q] & ~queue_close[q];
      for (int s = 0; s < 2; s++) begin
        queue_channel[q][s] = {CHANNELS{head_ready[q][s]}} & (CHANNELS'(1) << {head_cell[q][s][ADDR_W-1 -: PART_W], head_cell[q][s][ROW_W]});
      end
    end

    for (int e = 0; e < PORTS; e++) begin
      logic higher;
      higher       = 1'b0;
      candidate[e] = 1'b0;
      for (int k = PRIOS-1; k >= 0; k--) begin
        pick[e][k]   = eligible[PRIOS*e+k] & ~higher;
        higher       = higher | eligible[PRIOS*e+k];
      end
      candidate[e] = higher;
    end

    // A second grant only while some other port is busy, so that a port
    // alone on the buffer never runs ahead of its eg_ register.
    for (int e = 0; e < PORTS; e++) begin
      others_active[e] = 1'b0;
      for (int f = 0; f < PORTS; f++) begin
        if (f != e) begin
          others_active[e] = others_active[e] | candidate[f] | port_busy[f] | (flight[f] != '0);
        end
      end
    end

    for (int e = 0; e < PORTS; e++) begin
      logic [CHANNELS-1:0] first_channel;
      logic [CHANNELS-1:0] second_channel;
      logic                two_ready;
      first_channel = '0;
      second_channel = '0;
      two_ready = 1'b0;
      request_cell[e]    = '0;
      request_ingress[e] = '0;
      request_chain[e]   = '0;
      request_prio[e]    = '0;
      for (int k = 0; k < PRIOS; k++) begin
        int q;
        q = PRIOS * e + k;
        first_channel  = first_channel | ({CHANNELS{pick[e][k]}} & queue_channel[q][0]);
        second_channel = second_channel | ({CHANNELS{pick[e][k]}} & queue_channel[q][1]);
        two_ready      = two_ready | (pick[e][k] & head_ready[q][1] & credit_two[q]);
        for (int s = 0; s < 2; s++) begin
          request_cell[e][s]    = request_cell[e][s] | ({ADDR_W{pick[e][k]}} & head_cell[q][s]);
          request_ingress[e][s] = request_ingress[e][s] | ({PORT_W{pick[e][k]}} & head_ingress[q][s]);
        end
        request_chain[e][0] = request_chain[e][0] | ({2{pick[e][k]}} & head_chain[q]);
        request_prio[e]     = request_prio[e] | ({PRIO_W{pick[e][k]}} & PRIO_W'(k));
      end
      request_chain[e][1] = request_chain[e][0] + 2'd1;

      second_ok[e]  = two_ready & below_cap_two[e] & others_active[e] & ((first_channel & second_channel) == '0);
      // A port left alone with cells in its run-ahead buffer skips grants
      // until the buffer is empty, so that its latency returns to ten
      // cycles. The buffer keeps eg_ busy meanwhile.
      request[e][0] = first_channel & ~channel_hold & {CHANNELS{~port_busy[e] & below_cap[e] & (others_active[e] | below_pipe[e])}};
      request[e][1] = second_channel & ~channel_hold & {CHANNELS{second_ok[e]}};
    end
  end

  // ==========================================================================
  // Arbitration, first grants then second grants
  // ==========================================================================

  // Each channel takes the requesting port with the fewest cells in flight.
  // A port whose request loses does not fall back to another queue, so both
  // rounds are decided per channel in parallel.
  logic [PORTS-1:0][CHANNELS-1:0] won_first;
  logic [PORTS-1:0][CHANNELS-1:0] won_second;
  logic [PORTS-1:0]               first_granted;
  logic [PORTS-1:0]               second_granted;
  logic [CHANNELS-1:0]            first_taken;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < PORTS; e++) begin
        won_first[e][c] = request[e][0][c];
        for (int f = 0; f < PORTS; f++) begin
          if (request[f][0][c] & beats[f][e]) begin
            won_first[e][c] = 1'b0;
          end
        end
      end
    end

    first_taken = '0;
    for (int e = 0; e < PORTS; e++) begin
      first_granted[e] = won_first[e] != '0;
      first_taken      = first_taken | won_first[e];
    end

    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < PORTS; e++) begin
        won_second[e][c] = request[e][1][c] & first_granted[e] & ~first_taken[c];
        for (int f = 0; f < PORTS; f++) begin
          if (request[f][1][c] & first_granted[f] & beats[f][e]) begin
            won_second[e][c] = 1'b0;
          end
        end
      end
    end

    for (int e = 0; e < PORTS; e++) begin
      second_granted[e] = won_second[e] != '0;
    end
  end

  // ==========================================================================
  // Selection outcome
  // ==========================================================================

  always_comb begin
    dequeue        = '0;
    dequeue_second = '0;
    close_taken    = '0;
    for (int e = 0; e < PORTS; e++) begin
      for (int k = 0; k < PRIOS; k++) begin
        dequeue[PRIOS*e+k]        = pick[e][k] & first_granted[e];
        dequeue_second[PRIOS*e+k] = pick[e][k] & second_granted[e];
      end
      if (close_go[e]) begin
        close_taken[PRIOS*e+int'(close_prio[e])] = 1'b1;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      credit_spent[q] = 2'(dequeue[q] | close_taken[q]) + 2'(dequeue_second[q]);
    end
    credit_spent[PRIOS-1] = credit_spent[PRIOS-1] | 2'(reply_take);

    for (int e = 0; e < PORTS; e++) begin
      granted_count[e] = 2'(first_granted[e] | close_go[e]) + 2'(second_granted[e]);
    end
    granted_count[0] = granted_count[0] | 2'(reply_take);
  end

  // ==========================================================================
  // Selection register
  // ==========================================================================

  logic                         sel_reply;
  logic [PORTS-1:0]             sel_close;
  logic [PORTS-1:0][PRIO_W-1:0] sel_close_prio;
  logic [CHANNELS-1:0]          sel_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid      <= '0;
      sel_second     <= '0;
      sel_reply      <= 1'b0;
      sel_close      <= '0;
      sel_close_prio <= '0;
      sel_queue      <= '0;
      sel_cell       <= '0;
      sel_ingress    <= '0;
      sel_chain      <= '0;
    end else begin
      sel_reply      <= reply_take;
      sel_close      <= close_go;
      sel_close_prio <= close_prio;
      for (int c = 0; c < CHANNELS; c++) begin
        logic               valid;
        logic               second;
        logic [ADDR_W-1:0]  address;
        logic [QUEUE_W-1:0] queue;
        logic [PORT_W-1:0]  ingress;
        logic [1:0]         chain;
        valid   = 1'b0;
        second  = 1'b0;
        address = '0;
        queue   = '0;
        ingress = '0;
        chain   = '0;
        for (int e = 0; e < PORTS; e++) begin
          valid   = valid | won_first[e][c] | won_second[e][c];
          second  = second | won_second[e][c];
          address = address | ({ADDR_W{won_first[e][c]}} & request_cell[e][0]) | ({ADDR_W{won_second[e][c]}} & request_cell[e][1]);
          ingress = ingress | ({PORT_W{won_first[e][c]}} & request_ingress[e][0]) | ({PORT_W{won_second[e][c]}} & request_ingress[e][1]);
          chain   = chain | ({2{won_first[e][c]}} & request_chain[e][0]) | ({2{won_second[e][c]}} & request_chain[e][1]);
          queue   = queue | ({QUEUE_W{won_first[e][c] | won_second[e][c]}} & {PORT_W'(e), request_prio[e]});
        end
        sel_valid[c]   <= valid;
        sel_second[c]  <= second;
        sel_cell[c]    <= address;
        sel_queue[c]   <= queue;
        sel_ingress[c] <= ingress;
        sel_chain[c]   <= chain;
      end
    end
  end

  // ==========================================================================
  // Grant register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid      <= '0;
      grant_second     <= '0;
      grant_reply      <= 1'b0;
      grant_close      <= '0;
      grant_bank       <= '0;
      grant_row        <= '0;
      grant_egress     <= '0;
      grant_close_prio <= '0;
    end else begin
      grant_valid  <= sel_valid;
      grant_second <= sel_second;
      grant_reply  <= sel_reply;
      grant_close  <= sel_close;
      for (int c = 0; c < CHANNELS; c++) begin
        grant_bank[c]                    <= sel_cell[c][ROW_W+1];
        grant_row[ROW_W*c +: ROW_W]      <= sel_cell[c][ROW_W-1:0];
        grant_egress[PORT_W*c +: PORT_W] <= sel_queue[c][QUEUE_W-1 -: PORT_W];
      end
      for (int e = 0; e < PORTS; e++) begin
        grant_close_prio[PRIO_W*e +: PRIO_W] <= sel_close_prio[e];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < PORTS; e++) begin
        assert (flight[e] + FLIGHT_W'(granted_count[e]) >= FLIGHT_W'(eg_sent[e]));
        assert (flight[e] <= FLIGHT_W'(CAP));
      end
    end
  end

endmodule
