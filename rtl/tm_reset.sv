// ============================================================================
// tm_reset.sv -- reset register beside the rst_n pin
// ============================================================================

module tm_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_reg_n
);

  always_ff @(posedge clk) begin
    rst_reg_n <= rst_n;
  end

endmodule
