// ============================================================================
// tm_ingress_xbar.sv -- ingress crossbar register of one partition
// ============================================================================

module tm_ingress_xbar
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Cell data in I3, every ingress port
  input  logic [PORTS*CELL_BITS-1:0] i3_data,

  // Allocation for this partition, cycle 0
  input  logic                       alloc_valid,
  input  logic [PORT_W-1:0]          alloc_source,
  input  logic [BANK_W-1:0]          alloc_bank,
  input  logic [ROW_W-1:0]           alloc_row,
  input  logic [META_W-1:0]          alloc_meta,
  input  logic [1:0]                 alloc_inject,

  // Partition write port, cycle 1
  output logic                       wr_valid,
  output logic [BANK_W-1:0]          wr_bank,
  output logic [ROW_W-1:0]           wr_row,
  output logic [CELL_BITS-1:0]       wr_data,
  output logic [META_W-1:0]          wr_meta,
  output logic [1:0]                 wr_inject
);

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank   <= alloc_bank;
    wr_row    <= alloc_row;
    wr_meta   <= alloc_meta;
    wr_inject <= alloc_inject;
  end

  // ==========================================================================
  // Data
  // ==========================================================================
  logic data_clk;

  tm_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (alloc_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= i3_data[alloc_source*CELL_BITS +: CELL_BITS];
  end

endmodule
