// ============================================================================
// tm_partition.sv -- buffer partition, four sub-banks with ECC
// ============================================================================

module tm_partition
  import tm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Write port
  input  logic                  wr_valid,
  input  logic [BANK_W-1:0]     wr_bank,
  input  logic [ROW_W-1:0]      wr_row,
  input  logic [CELL_BITS-1:0]  wr_data,
  input  logic [META_W-1:0]     wr_meta,
  input  logic [1:0]            wr_inject,

  // Read port
  input  logic                  rd_valid,
  input  logic [BANK_W-1:0]     rd_bank,
  input  logic [ROW_W-1:0]      rd_row,

  // Read response
  output logic                  rsp_valid,
  output logic [CELL_BITS-1:0]  rsp_data,
  output logic [META_W-1:0]     rsp_meta,
  output logic                  rsp_corrected,
  output logic                  rsp_uncorrectable,

  // Scan
  input  logic                  scan_en,
  input  logic [SCAN_PART-1:0]  scan_in,
  output logic [SCAN_PART-1:0]  scan_out
);

endmodule
