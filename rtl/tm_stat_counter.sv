// ============================================================================
// tm_stat_counter.sv -- saturating event counter
// ============================================================================

module tm_stat_counter
  import tm_pkg::*;
#(
  parameter int STEP_W = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STEP_W-1:0] step,
  output logic [STAT_W-1:0] count
);

  logic [STAT_W:0] sum;

  assign sum = {1'b0, count} + (STAT_W+1)'(step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[STAT_W]) begin
      count <= '1;
    end else begin
      count <= sum[STAT_W-1:0];
    end
  end

endmodule
