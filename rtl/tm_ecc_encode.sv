// ============================================================================
// tm_ecc_encode.sv -- SEC-DED check bit generator
// ============================================================================

module tm_ecc_encode
  import tm_ecc_pkg::*;
#(
  parameter int DATA_W  = 64,
  parameter int CHECK_W = 8
) (
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  logic [CHECK_W-1:0] term [DATA_W];

  // Check matrix columns
  for (genvar i = 0; i < DATA_W; i++) begin : g_column
    localparam logic [7:0] COLUMN = ecc_column(CHECK_W, i);
    assign term[i] = {CHECK_W{data[i]}} & COLUMN[CHECK_W-1:0];
  end

  // Parity trees
  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_W; i++) begin
      check = check ^ term[i];
    end
  end

endmodule
