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
  input  logic [QUEUES-1:0][COUNT_W-1:0]    queue_length,
  input  logic [QUEUES-1:0]                 queue_blocked,
  input  logic [QUEUES-1:0]                 queue_close,
  input  logic [QUEUES-1:0]                 credit_ok,
  input  logic [QUEUES-1:0][ADDR_W-1:0]     head_cell,
  input  logic [QUEUES-1:0][PORT_W-1:0]     head_ingress,
  input  logic [QUEUES-1:0][1:0]            head_chain,

  // Management replies announced
  input  logic                              reply_new,

  // Partitions whose dequeues wait for their free lists
  input  logic [PARTS-1:0]                  part_hold,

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
      served      <= '0;
    end else begin
      reply_count <= reply_count + REPLY_W'(reply_new) - REPLY_W'(reply_take);
      rotate      <= rotate + 2'd1;
      served      <= matched;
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
  // Best candidate of every port in every partition
  // ==========================================================================

  // The head of each best candidate is picked while the matching runs,
  // so that only a choice among ports follows it.
  logic [PORTS-1:0][PARTS-1:0]              has_part;
  logic [PORTS-1:0][PARTS-1:0][PRIO_W-1:0]  best_prio;
  logic [PORTS-1:0][PARTS-1:0][ADDR_W-1:0]  best_cell;
  logic [PORTS-1:0][PARTS-1:0][PORT_W-1:0]  best_ingress;
  logic [PORTS-1:0][PARTS-1:0][1:0]         best_chain;
  logic [PORTS-1:0][PARTS-1:0][PARTS-1:0]   better;

  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      for (int p = 0; p < PARTS; p++) begin
        has_part[e][p]     = 1'b0;
        best_prio[e][p]    = '0;
        best_cell[e][p]    = '0;
        best_ingress[e][p] = '0;
        best_chain[e][p]   = '0;
        for (int k = 0; k < PRIOS; k++) begin
          if (eligible[e][k] & (part_of[e][k] == PART_W'(p))) begin
            has_part[e][p]     = 1'b1;
            best_prio[e][p]    = PRIO_W'(k);
            best_cell[e][p]    = head_cell[8*e+k];
            best_ingress[e][p] = head_ingress[8*e+k];
            best_chain[e][p]   = head_chain[8*e+k];
          end
        end
      end
      for (int p = 0; p < PARTS; p++) begin
        for (int r = 0; r < PARTS; r++) begin
          if (best_prio[e][p] != best_prio[e][r]) begin
            better[e][p][r] = best_prio[e][p] > best_prio[e][r];
          end else begin
            better[e][p][r] = p < r;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Port order: fewer partitions first, then the port served last cycle
  // ==========================================================================

  // On a tie the port with the longer candidate queue, by powers of two,
  // then the port served last cycle, goes first. A port that streams one
  // queue thus keeps its slot, and a port whose only candidate shares the
  // partition waits one cycle, until the stream has moved on.
  logic [PORTS-1:0][PORTS-1:0]     beats;
  logic [PORTS-1:0]                served;
  logic [PORTS-1:0][COUNT_W-1:0]   backlog;
  logic [PORTS-1:0][PORTS-1:0]     longer;

  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      backlog[e] = '0;
      for (int k = 0; k < PRIOS; k++) begin
        for (int b = 0; b < COUNT_W; b++) begin
          backlog[e][b] = backlog[e][b] | (eligible[e][k] & ((queue_length[8*e+k] >> b) != '0));
        end
      end
    end
    for (int e = 0; e < PORTS; e++) begin
      for (int f = 0; f < PORTS; f++) begin
        longer[e][f] = (backlog[e] & ~backlog[f]) != '0;
      end
    end
  end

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
        end else if (longer[e][f] | longer[f][e]) begin
          beats[e][f] = longer[e][f];
        end else if (served[e] != served[f]) begin
          beats[e][f] = served[e];
        end else begin
          beats[e][f] = order_e < order_f;
        end
      end
    end
  end

  // ==========================================================================
  // Partition matching in rounds
  // ==========================================================================

  // In every round each unmatched port asks for the free partition that
  // holds its best candidate, and each partition takes the asking port
  // with the fewest partitions. A held partition counts as taken from the
  // start, so its ports ask for their next best partitions.
  localparam int ROUNDS = 3;

  logic [PORTS-1:0][PARTS-1:0] granted_part;
  logic [PORTS-1:0]            matched;

  always_comb begin
    logic [PARTS-1:0]            taken;
    logic [PORTS-1:0][PARTS-1:0] asks;
    taken        = part_hold;
    matched      = '0;
    granted_part = '0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int e = 0; e < PORTS; e++) begin
        for (int p = 0; p < PARTS; p++) begin
          asks[e][p] = ~port_busy[e] & ~matched[e] & has_part[e][p] & ~taken[p];
          for (int r = 0; r < PARTS; r++) begin
            if ((r != p) & has_part[e][r] & ~taken[r] & better[e][r][p]) begin
              asks[e][p] = 1'b0;
            end
          end
        end
      end
      for (int p = 0; p < PARTS; p++) begin
        for (int e = 0; e < PORTS; e++) begin
          logic wins;
          wins = asks[e][p];
          for (int f = 0; f < PORTS; f++) begin
            if (asks[f][p] & beats[f][e]) begin
              wins = 1'b0;
            end
          end
          if (wins) begin
            granted_part[e][p] = 1'b1;
            matched[e]         = 1'b1;
            taken[p]           = 1'b1;
          end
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
      for (int p = 0; p < PARTS; p++) begin
        if (granted_part[e][p]) begin
          dequeue[8*e+int'(best_prio[e][p])] = 1'b1;
          next_valid[p] = 1'b1;
          next_queue[p] = {PORT_W'(e), best_prio[e][p]};
        end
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
        logic [ADDR_W-1:0] head;
        logic [PORT_W-1:0] ingress;
        logic [1:0]        chain;
        head    = '0;
        ingress = '0;
        chain   = '0;
        for (int e = 0; e < PORTS; e++) begin
          head    = head | ({ADDR_W{granted_part[e][p]}} & best_cell[e][p]);
          ingress = ingress | ({PORT_W{granted_part[e][p]}} & best_ingress[e][p]);
          chain   = chain | ({2{granted_part[e][p]}} & best_chain[e][p]);
        end
        sel_queue[p]   <= next_queue[p];
        sel_cell[p]    <= head;
        sel_ingress[p] <= ingress;
        sel_chain[p]   <= chain;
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
