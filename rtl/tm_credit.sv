// ============================================================================
// tm_credit.sv -- signed egress credit count per queue
// ============================================================================

module tm_credit
  import tm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [PORTS-1:0]                   c0_valid,
  input  logic [PORTS*PRIO_W-1:0]            c0_prio,
  input  logic [QUEUES-1:0][1:0]             credit_spent,
  input  logic                               adjust_valid,
  input  logic [QUEUE_W-1:0]                 adjust_queue,
  input  logic [CREDIT_W-1:0]                adjust_delta,
  input  logic [LIMIT_W-1:0]                 adjust_limit,

  output logic [QUEUES-1:0][CREDIT_W-1:0]    credit_count,
  output logic [QUEUES-1:0]                  credit_ok,
  output logic [QUEUES-1:0]                  credit_two
);

  // ==========================================================================
  // Limit of each count
  // ==========================================================================

  // Each count is compared with its own copy of CREDIT_LIMIT, which changes
  // at the edge that adds the difference. The management register changes
  // two cycles earlier and does not belong to the count in between.
  logic [QUEUES-1:0][LIMIT_W-1:0] count_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        count_limit[q] <= CREDIT_LIMIT_RESET;
      end
    end else if (adjust_valid) begin
      count_limit[adjust_queue] <= adjust_limit;
    end
  end

  // ==========================================================================
  // Returned credits and limit writes
  // ==========================================================================

  logic [QUEUES-1:0]                 returned;
  logic [QUEUES-1:0][CREDIT_W-1:0]   base;
  logic [QUEUES-1:0][CREDIT_W-1:0]   base_less_one;
  logic [QUEUES-1:0][CREDIT_W-1:0]   base_less_two;
  logic [QUEUES-1:0][3:0]            base_above;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [CREDIT_W-1:0] limit;
      logic                below_limit;
      limit       = CREDIT_W'(count_limit[q]);
      below_limit = $signed(credit_count[q]) < $signed(limit);
      returned[q] = c0_valid[q/PRIOS] & (c0_prio[PRIO_W*(q/PRIOS) +: PRIO_W] == PRIO_W'(q%PRIOS)) & below_limit;
      base[q]     = credit_count[q] + CREDIT_W'(returned[q]);
      if (adjust_valid & (adjust_queue == QUEUE_W'(q))) begin
        base[q] = base[q] + adjust_delta;
      end
      base_less_one[q] = base[q] - CREDIT_W'(1);
      base_less_two[q] = base[q] - CREDIT_W'(2);
      for (int n = 0; n < 4; n++) begin
        base_above[q][n] = $signed(base[q]) > $signed(CREDIT_W'(n));
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The grant decision arrives late, so every outcome of the tests is
  // prepared and the spent count only steers the final multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        credit_count[q] <= CREDIT_W'(CREDIT_LIMIT_RESET);
        credit_ok[q]    <= CREDIT_LIMIT_RESET != '0;
        credit_two[q]   <= CREDIT_LIMIT_RESET > LIMIT_W'(1);
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        case (credit_spent[q])
          2'd1: begin
            credit_count[q] <= base_less_one[q];
            credit_ok[q]    <= base_above[q][1];
            credit_two[q]   <= base_above[q][2];
          end
          2'd2: begin
            credit_count[q] <= base_less_two[q];
            credit_ok[q]    <= base_above[q][2];
            credit_two[q]   <= base_above[q][3];
          end
          default: begin
            credit_count[q] <= base[q];
            credit_ok[q]    <= base_above[q][0];
            credit_two[q]   <= base_above[q][1];
          end
        endcase
      end
    end
  end

endmodule
