// ============================================================================
// tm_pfc.sv -- buffered cells per ingress port and priority
// ============================================================================

module tm_pfc
  import tm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Cells accepted into packets, one per ingress port
  input  logic [PORTS-1:0]                    add_valid,
  input  logic [PORTS-1:0][PRIO_W-1:0]        add_prio,

  // Cells dequeued, one per read channel
  input  logic [CHANNELS-1:0]                 sent_valid,
  input  logic [CHANNELS-1:0][PORT_W-1:0]     sent_ingress,
  input  logic [CHANNELS-1:0][PRIO_W-1:0]     sent_prio,

  // Cells freed by the walker
  input  logic                                walk_valid,
  input  logic [PORT_W-1:0]                   walk_ingress,
  input  logic [PRIO_W-1:0]                   walk_prio,

  // Link parity flushes and walk errors, by priority
  input  logic [PRIOS-1:0]                    clear,

  input  logic [PRIOS-1:0][COUNT_W-1:0]       pfc_high,
  input  logic [PRIOS-1:0][COUNT_W-1:0]       pfc_low,

  output logic [PORTS*PRIOS-1:0]              xoff
);

  logic [PORTS-1:0][PRIOS-1:0][COUNT_W-1:0] count;

  // Accepted cells are counted one edge late, which keeps the acceptance
  // out of the counters. A cell leaves three edges after its acceptance at
  // the earliest, so it is always counted before it is taken off.
  logic [PORTS-1:0]              added_valid;
  logic [PORTS-1:0][PRIO_W-1:0]  added_prio;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added_valid <= '0;
      added_prio  <= '0;
    end else begin
      added_valid <= add_valid;
      added_prio  <= add_prio;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        for (int k = 0; k < PRIOS; k++) begin
          logic [3:0]         removed;
          logic [COUNT_W:0]   total;
          removed = '0;
          for (int c = 0; c < CHANNELS; c++) begin
            removed = removed + {3'b000, sent_valid[c] & (sent_ingress[c] == PORT_W'(i)) & (sent_prio[c] == PRIO_W'(k))};
          end
          removed = removed + {3'b000, walk_valid & (walk_ingress == PORT_W'(i)) & (walk_prio == PRIO_W'(k))};
          total   = {1'b0, count[i][k]} + (COUNT_W+1)'(added_valid[i] & (added_prio[i] == PRIO_W'(k)));
          if (clear[k]) begin
            count[i][k] <= '0;
          end else if (total < (COUNT_W+1)'(removed)) begin
            count[i][k] <= '0;
          end else begin
            count[i][k] <= COUNT_W'(total - (COUNT_W+1)'(removed));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pause outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xoff <= '1;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        for (int k = 0; k < PRIOS; k++) begin
          if (count[i][k] > pfc_high[k]) begin
            xoff[PRIOS*i+k] <= 1'b1;
          end else if (count[i][k] <= pfc_low[k]) begin
            xoff[PRIOS*i+k] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
