// ============================================================================
// tm_queue_mgr_start_check.sv -- drain start beside a snapshot
// ============================================================================

module tm_queue_mgr_start_check
  import tm_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               snap_go,
  input logic [QUEUE_W-1:0] snap_go_queue,
  input logic               snap_settle,
  input logic               snap_valid,
  input logic               snap_take,
  input logic [QUEUES-1:0]  hold,
  input logic               start_free
);

  logic seen_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) seen_reset <= 1'b1;
  end

  // The snapshot's own queue stays held through its snap_go cycle, so the
  // start condition needs no snap_go term. DROP_HOLD_TERM is the bad input
  // that must fail.
  always_comb begin
    if (seen_reset) begin
      assert (~snap_go | hold[snap_go_queue]);
`ifdef DROP_HOLD_TERM
      assert (start_free == (~snap_settle & (~snap_valid | snap_take)));
`else
      assert (start_free == (~snap_settle & (~snap_valid | snap_take) & (hold == '0)));
`endif
    end
  end

endmodule

bind tm_queue_mgr tm_queue_mgr_start_check start_check (.*);
