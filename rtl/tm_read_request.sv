// ============================================================================
// tm_read_request.sv -- read request register at the partition pins
// ============================================================================

module tm_read_request
  import tm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Grant on one read channel, edge 0
  input  logic             grant_valid,
  input  logic             grant_bank,
  input  logic [ROW_W-1:0] grant_row,

  // Partition read port of that channel, edge 1
  output logic             rd_valid,
  output logic             rd_bank,
  output logic [ROW_W-1:0] rd_row
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= grant_bank;
    rd_row  <= grant_row;
  end

endmodule
