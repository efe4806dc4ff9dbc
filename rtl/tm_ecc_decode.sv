// ============================================================================
// tm_ecc_decode.sv -- SEC-DED correction from a registered syndrome
// ============================================================================

module tm_ecc_decode
  import tm_ecc_pkg::*;
#(
  parameter int DATA_W  = 64,
  parameter int CHECK_W = 8
) (
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] syndrome,
  output logic [DATA_W-1:0]  fixed,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [DATA_W-1:0] flip;
  logic              odd;
  logic              check_bit;
  logic              nonzero;

  // Data bit match
  for (genvar i = 0; i < DATA_W; i++) begin : g_column
    localparam logic [7:0] COLUMN = ecc_column(CHECK_W, i);
    assign flip[i] = (syndrome == COLUMN[CHECK_W-1:0]);
  end

  assign fixed = data ^ flip;

  // Error class
  // An odd syndrome that matches no column comes from three or more errors,
  // so it is reported as uncorrectable rather than corrected.
  assign odd       = ^syndrome;
  assign nonzero   = |syndrome;
  assign check_bit = nonzero && ((syndrome & (syndrome - 1'b1)) == '0);

  assign corrected     = odd && ((|flip) || check_bit);
  assign uncorrectable = nonzero && !corrected;

endmodule
