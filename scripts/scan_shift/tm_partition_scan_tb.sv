// ============================================================================
// tm_partition_scan_tb.sv -- scan shift bench of the partition netlist
// ============================================================================

module tm_partition_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tm_pkg::*;

  logic                 clk;
  logic                 rst_n;
  logic                 scan_en;
  logic [SCAN_PART-1:0] scan_in;
  logic [SCAN_PART-1:0] scan_out;
  logic [1:0]             rsp_valid;
  logic [2*CELL_BITS-1:0] rsp_data;
  logic [2*META_W-1:0]    rsp_meta;
  logic [1:0]             rsp_corrected;
  logic [1:0]             rsp_uncorrectable;

  // Shift clock of 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n   = 1'b1;
    scan_en = 1'b1;
  end

  tm_partition u_part (
    .clk               (clk),
    .rst_n             (rst_n),
    .wr_valid          (1'b0),
    .wr_bank           ('0),
    .wr_row            ('0),
    .wr_data           ('0),
    .wr_meta           ('0),
    .wr_inject         ('0),
    .rd_valid          ('0),
    .rd_bank           ('0),
    .rd_row            ('0),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_meta          (rsp_meta),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  tm_scan_check #(.CHAINS(SCAN_PART)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
