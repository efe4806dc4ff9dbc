// ============================================================================
// tm_slice_scan_tb.sv -- scan shift bench of the slice netlists
// ============================================================================

module tm_slice_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tm_pkg::*;

  logic                       clk;
  logic                       rst_n;
  logic                       scan_en;
  logic [SCAN_SLICE-1:0]      scan_in;
  logic [SCAN_SLICE-1:0]      scan_out;
  logic [PORTS*PRIOS-1:0]     pfc_xoff;
  logic [PORTS-1:0]           eg_valid;
  logic [PORTS-1:0]           eg_sop;
  logic [PORTS-1:0]           eg_eop;
  logic [PORTS*BYTES_W-1:0]   eg_bytes;
  logic [PORTS*PRIO_W-1:0]    eg_prio;
  logic [PORTS-1:0]           eg_err;
  logic [PORTS*CELL_BITS-1:0] eg_data;
  logic                       eg_cfg;

  // Shift clock of 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n   = 1'b1;
    scan_en = 1'b1;
  end

  tm_slice u_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid ('0),
    .in_sop   ('0),
    .in_eop   ('0),
    .in_bytes ('0),
    .in_prio  ('0),
    .in_dest  ('0),
    .in_data  ('0),
    .in_cfg   (1'b0),
    .pfc_xoff (pfc_xoff),
    .eg_valid (eg_valid),
    .eg_sop   (eg_sop),
    .eg_eop   (eg_eop),
    .eg_bytes (eg_bytes),
    .eg_prio  (eg_prio),
    .eg_err   (eg_err),
    .eg_data  (eg_data),
    .eg_cfg   (eg_cfg),
    .cr_valid ('0),
    .cr_prio  ('0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  tm_scan_check #(.CHAINS(SCAN_SLICE), .MAX_LENGTH(16384)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
