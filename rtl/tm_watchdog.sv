// ============================================================================
// tm_watchdog.sv -- paused-queue timers that request drains
// ============================================================================

module tm_watchdog
  import tm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [15:0]        period,
  input  logic [QUEUES-1:0]  queue_nonempty,
  input  logic [QUEUES-1:0]  credit_ok,
  input  logic [QUEUES-1:0]  drain_taken,

  output logic [QUEUES-1:0]  drain_request
);

  logic [QUEUES-1:0][15:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      drain_request <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (drain_taken[q]) begin
          drain_request[q] <= 1'b0;
          count[q]         <= '0;
        end else if (drain_request[q]) begin
          count[q] <= '0;
          if (~queue_nonempty[q] | credit_ok[q]) begin
            drain_request[q] <= 1'b0;
          end
        end else if (queue_nonempty[q] & ~credit_ok[q] & (period != '0)) begin
          if (count[q] + 16'd1 >= period) begin
            drain_request[q] <= 1'b1;
            count[q]         <= '0;
          end else begin
            count[q] <= count[q] + 16'd1;
          end
        end else begin
          count[q] <= '0;
        end
      end
    end
  end

endmodule
