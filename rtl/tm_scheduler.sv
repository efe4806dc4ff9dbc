// ============================================================================
// tm_scheduler.sv -- egress port to partition matching and grants
// ============================================================================

module tm_scheduler
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Queue state
  input  logic [QUEUES-1:0]                 queue_nonempty,
  input  logic [QUEUES-1:0]                 queue_blocked,
  input  logic [QUEUES-1:0]                 queue_close,
  input  logic [QUEUES-1:0]                 credit_ok,
  input  logic [QUEUES-1:0][ADDR_W-1:0]     head_cell,
  input  logic [QUEUES-1:0][PORT_W-1:0]     head_ingress,
  input  logic [QUEUES-1:0][1:0]            head_chain,

  // Management replies announced
  input  logic                              reply_new,

  // Selection outcome for this edge
  output logic [QUEUES-1:0]                 dequeue,
  output logic [QUEUES-1:0]                 close_taken,
  output logic [QUEUES-1:0]                 credit_spent,

  // Selection register, cycle -1
  output logic [PARTS-1:0]                  sel_valid,
  output logic [PARTS-1:0][ADDR_W-1:0]      sel_cell,
  output logic [PARTS-1:0][QUEUE_W-1:0]     sel_queue,
  output logic [PARTS-1:0][PORT_W-1:0]      sel_ingress,
  output logic [PARTS-1:0][1:0]             sel_chain,

  // Grant register, cycle 0
  output logic [PARTS-1:0]                  grant_valid,
  output logic [PARTS*BANK_W-1:0]           grant_bank,
  output logic [PARTS*ROW_W-1:0]            grant_row,
  output logic [PARTS*PORT_W-1:0]           grant_egress,
  output logic                              grant_reply,
  output logic [PORTS-1:0]                  grant_close,
  output logic [PORTS*PRIO_W-1:0]           grant_close_prio
);

  localparam int REPLY_W = 4;

  // ==========================================================================
  // Pending replies and tie-break pointer
  // ==========================================================================

  logic [REPLY_W-1:0] reply_count;
  logic               reply_ready;
  logic               reply_take;
  logic [1:0]         rotate;

  assign reply_ready = (reply_count != '0) & credit_ok[PRIOS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_count <= '0;
      rotate      <= '0;
    end else begin
      reply_count <= reply_count + REPLY_W'(reply_new) - REPLY_W'(reply_take);
      rotate      <= rotate + 2'd1;
    end
  end

  // ==========================================================================
  // Candidates per port and partition
  // ==========================================================================

  logic [PORTS-1:0][PRIOS-1:0]             eligible;
  logic [PORTS-1:0][PRIOS-1:0][PART_W-1:0] part_of;
  logic [PORTS-1:0][PARTS-1:0]             part_mask;
  logic [PORTS-1:0][2:0]                   part_count;

  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      part_mask[e] = '0;
      for (int k = 0; k < PRIOS; k++) begin
        eligible[e][k] = queue_nonempty[8*e+k] & credit_ok[8*e+k] & ~queue_blocked[8*e+k] & ~queue_close[8*e+k];
        part_of[e][k]  = head_cell[8*e+k][ADDR_W-1 -: PART_W];
        if (eligible[e][k]) begin
          part_mask[e][part_of[e][k]] = 1'b1;
        end
      end
      part_count[e] = 3'(part_mask[e][0]) + 3'(part_mask[e][1]) + 3'(part_mask[e][2]) + 3'(part_mask[e][3]);
    end
  end

  // ==========================================================================
  // Replies and closing cells take the port slot
  // ==========================================================================

  logic [PORTS-1:0]             port_close;
  logic [PORTS-1:0][PRIO_W-1:0] close_prio;
  logic [PORTS-1:0]             port_busy;

  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      port_close[e] = 1'b0;
      close_prio[e] = '0;
      for (int k = 0; k < PRIOS; k++) begin
        if (queue_close[8*e+k] & credit_ok[8*e+k]) begin
          port_close[e] = 1'b1;
          close_prio[e] = PRIO_W'(k);
        end
      end
    end
    reply_take   = reply_ready;
    port_busy    = port_close;
    port_busy[0] = port_close[0] | reply_ready;
  end

  // ==========================================================================
  // First and second choice of every port
  // ==========================================================================

  // The second choice is the best candidate outside the first choice's
  // partition, so it is ready before the first round is arbitrated.
  logic [PORTS-1:0]              has_first;
  logic [PORTS-1:0][PRIO_W-1:0]  first_prio;
  logic [PORTS-1:0][PART_W-1:0]  first_part;
  logic [PORTS-1:0]              has_second;
  logic [PORTS-1:0][PRIO_W-1:0]  second_prio;
  logic [PORTS-1:0][PART_W-1:0]  second_part;

  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      has_first[e]  = 1'b0;
      first_prio[e] = '0;
      for (int k = 0; k < PRIOS; k++) begin
        if (eligible[e][k]) begin
          has_first[e]  = 1'b1;
          first_prio[e] = PRIO_W'(k);
        end
      end
      first_part[e] = part_of[e][first_prio[e]];

      has_second[e]  = 1'b0;
      second_prio[e] = '0;
      for (int k = 0; k < PRIOS; k++) begin
        if (eligible[e][k] & (part_of[e][k] != first_part[e])) begin
          has_second[e]  = 1'b1;
          second_prio[e] = PRIO_W'(k);
        end
      end
      second_part[e] = part_of[e][second_prio[e]];
    end
  end

  // ==========================================================================
  // Port order: fewer partitions first, ties by the rotating pointer
  // ==========================================================================

  logic [PORTS-1:0][PORTS-1:0] beats;

  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      for (int f = 0; f < PORTS; f++) begin
        logic [1:0] order_e;
        logic [1:0] order_f;
        order_e = 2'(e) - rotate;
        order_f = 2'(f) - rotate;
        if (e == f) begin
          beats[e][f] = 1'b0;
        end else if (part_count[e] != part_count[f]) begin
          beats[e][f] = part_count[e] < part_count[f];
        end else begin
          beats[e][f] = order_e < order_f;
        end
      end
    end
  end

  // ==========================================================================
  // Two rounds of partition matching
  // ==========================================================================

  logic [PORTS-1:0] request_first;
  logic [PORTS-1:0] win_first;
  logic [PARTS-1:0] taken_first;
  logic [PORTS-1:0] request_second;
  logic [PORTS-1:0] win_second;

  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      request_first[e] = has_first[e] & ~port_busy[e];
    end

    taken_first = '0;
    for (int e = 0; e < PORTS; e++) begin
      win_first[e] = request_first[e];
      for (int f = 0; f < PORTS; f++) begin
        if (request_first[f] & (first_part[f] == first_part[e]) & beats[f][e]) begin
          win_first[e] = 1'b0;
        end
      end
      if (win_first[e]) begin
        taken_first[first_part[e]] = 1'b1;
      end
    end

    for (int e = 0; e < PORTS; e++) begin
      request_second[e] = request_first[e] & ~win_first[e] & has_second[e] & ~taken_first[second_part[e]];
    end

    for (int e = 0; e < PORTS; e++) begin
      win_second[e] = request_second[e];
      for (int f = 0; f < PORTS; f++) begin
        if (request_second[f] & (second_part[f] == second_part[e]) & beats[f][e]) begin
          win_second[e] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Selection outcome
  // ==========================================================================

  logic [PARTS-1:0]              next_valid;
  logic [PARTS-1:0][QUEUE_W-1:0] next_queue;

  always_comb begin
    dequeue     = '0;
    close_taken = '0;
    next_valid  = '0;
    next_queue  = '0;
    for (int e = 0; e < PORTS; e++) begin
      if (win_first[e]) begin
        dequeue[8*e+int'(first_prio[e])] = 1'b1;
        next_valid[first_part[e]]  = 1'b1;
        next_queue[first_part[e]]  = {PORT_W'(e), first_prio[e]};
      end
      if (win_second[e]) begin
        dequeue[8*e+int'(second_prio[e])] = 1'b1;
        next_valid[second_part[e]]  = 1'b1;
        next_queue[second_part[e]]  = {PORT_W'(e), second_prio[e]};
      end
      if (port_close[e] & ~(e == 0 & reply_ready)) begin
        close_taken[8*e+int'(close_prio[e])] = 1'b1;
      end
    end
    credit_spent = dequeue | close_taken;
    credit_spent[PRIOS-1] = credit_spent[PRIOS-1] | reply_take;
  end

  // ==========================================================================
  // Selection register
  // ==========================================================================

  logic                         sel_reply;
  logic [PORTS-1:0]             sel_close;
  logic [PORTS-1:0][PRIO_W-1:0] sel_close_prio;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid      <= '0;
      sel_reply      <= 1'b0;
      sel_close      <= '0;
      sel_close_prio <= '0;
      sel_queue      <= '0;
      sel_cell       <= '0;
      sel_ingress    <= '0;
      sel_chain      <= '0;
    end else begin
      sel_valid      <= next_valid;
      sel_reply      <= reply_take;
      sel_close_prio <= close_prio;
      for (int e = 0; e < PORTS; e++) begin
        sel_close[e] <= port_close[e] & ~(e == 0 & reply_ready);
      end
      for (int p = 0; p < PARTS; p++) begin
        sel_queue[p]   <= next_queue[p];
        sel_cell[p]    <= head_cell[next_queue[p]];
        sel_ingress[p] <= head_ingress[next_queue[p]];
        sel_chain[p]   <= head_chain[next_queue[p]];
      end
    end
  end

  // ==========================================================================
  // Grant register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid      <= '0;
      grant_reply      <= 1'b0;
      grant_close      <= '0;
      grant_bank       <= '0;
      grant_row        <= '0;
      grant_egress     <= '0;
      grant_close_prio <= '0;
    end else begin
      grant_valid <= sel_valid;
      grant_reply <= sel_reply;
      grant_close <= sel_close;
      for (int p = 0; p < PARTS; p++) begin
        grant_bank[BANK_W*p +: BANK_W]   <= sel_cell[p][ROW_W +: BANK_W];
        grant_row[ROW_W*p +: ROW_W]      <= sel_cell[p][ROW_W-1:0];
        grant_egress[PORT_W*p +: PORT_W] <= sel_queue[p][QUEUE_W-1 -: PORT_W];
      end
      for (int e = 0; e < PORTS; e++) begin
        grant_close_prio[PRIO_W*e +: PRIO_W] <= sel_close_prio[e];
      end
    end
  end

endmodule
