// ============================================================================
// tm_reset_xcheck_tb.sv -- four-state check of control outputs after reset
// ============================================================================

module tm_reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tm_pkg::*;

  // Minimum reset length of the specification, and cycles checked after it
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 32;

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic                       clk;
  logic                       rst_n;
  logic [PORTS-1:0]           in_valid;
  logic [PORTS-1:0]           in_sop;
  logic [PORTS-1:0]           in_eop;
  logic [PORTS*BYTES_W-1:0]   in_bytes;
  logic [PORTS*PRIO_W-1:0]    in_prio;
  logic [PORTS*PORT_W-1:0]    in_dest;
  logic [PORTS*CELL_BITS-1:0] in_data;
  logic                       in_cfg;
  logic [PORTS*PRIOS-1:0]     pfc_xoff;
  logic [PORTS-1:0]           eg_valid;
  logic [PORTS-1:0]           eg_sop;
  logic [PORTS-1:0]           eg_eop;
  logic [PORTS*BYTES_W-1:0]   eg_bytes;
  logic [PORTS*PRIO_W-1:0]    eg_prio;
  logic [PORTS-1:0]           eg_err;
  logic [PORTS*CELL_BITS-1:0] eg_data;
  logic                       eg_cfg;
  logic [PORTS-1:0]           cr_valid;
  logic [PORTS*PRIO_W-1:0]    cr_prio;
  logic                       scan_en;
  logic [SCAN_SLICE-1:0]      scan_in;
  logic [SCAN_SLICE-1:0]      scan_out;

  tm_slice u_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_sop   (in_sop),
    .in_eop   (in_eop),
    .in_bytes (in_bytes),
    .in_prio  (in_prio),
    .in_dest  (in_dest),
    .in_data  (in_data),
    .in_cfg   (in_cfg),
    .pfc_xoff (pfc_xoff),
    .eg_valid (eg_valid),
    .eg_sop   (eg_sop),
    .eg_eop   (eg_eop),
    .eg_bytes (eg_bytes),
    .eg_prio  (eg_prio),
    .eg_err   (eg_err),
    .eg_data  (eg_data),
    .eg_cfg   (eg_cfg),
    .cr_valid (cr_valid),
    .cr_prio  (cr_prio),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Partition alone
  // ==========================================================================

  logic                 wr_valid;
  logic [BANK_W-1:0]    wr_bank;
  logic [ROW_W-1:0]     wr_row;
  logic [CELL_BITS-1:0] wr_data;
  logic [META_W-1:0]    wr_meta;
  logic [1:0]           wr_inject;
  logic [1:0]           rd_valid;
  logic [1:0]           rd_bank;
  logic [2*ROW_W-1:0]   rd_row;
  logic [1:0]           rsp_valid;
  logic [2*CELL_BITS-1:0] rsp_data;
  logic [2*META_W-1:0]  rsp_meta;
  logic [1:0]           rsp_corrected;
  logic [1:0]           rsp_uncorrectable;
  logic [SCAN_PART-1:0] part_scan_in;
  logic [SCAN_PART-1:0] part_scan_out;

  tm_partition u_part (
    .clk               (clk),
    .rst_n             (rst_n),
    .wr_valid          (wr_valid),
    .wr_bank           (wr_bank),
    .wr_row            (wr_row),
    .wr_data           (wr_data),
    .wr_meta           (wr_meta),
    .wr_inject         (wr_inject),
    .rd_valid          (rd_valid),
    .rd_bank           (rd_bank),
    .rd_row            (rd_row),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_meta          (rsp_meta),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .scan_en           (scan_en),
    .scan_in           (part_scan_in),
    .scan_out          (part_scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // eg_data and rsp_data are left out, because wide data banks have no reset.
  // scan_out is left out too. Once the chains are stitched it shows the last
  // flop of each chain, which may be a data register without reset, and it
  // is read only while the chains shift.
  int slice_errors;
  int part_errors;

  task automatic check_outputs(input int cycle);
    if ($isunknown(pfc_xoff))          report("slice", "pfc_xoff", cycle, pfc_xoff);
    if ($isunknown(eg_valid))          report("slice", "eg_valid", cycle, eg_valid);
    if ($isunknown(eg_sop))            report("slice", "eg_sop", cycle, eg_sop);
    if ($isunknown(eg_eop))            report("slice", "eg_eop", cycle, eg_eop);
    if ($isunknown(eg_cfg))            report("slice", "eg_cfg", cycle, eg_cfg);
    if ($isunknown(eg_err))            report("slice", "eg_err", cycle, eg_err);
    if ($isunknown(eg_bytes))          report("slice", "eg_bytes", cycle, eg_bytes);
    if ($isunknown(eg_prio))           report("slice", "eg_prio", cycle, eg_prio);
    if ($isunknown(rsp_valid))         report("partition", "rsp_valid", cycle, rsp_valid);
    if ($isunknown(rsp_meta))          report("partition", "rsp_meta", cycle, rsp_meta);
    if ($isunknown(rsp_corrected))     report("partition", "rsp_corrected", cycle, rsp_corrected);
    if ($isunknown(rsp_uncorrectable)) report("partition", "rsp_uncorrectable", cycle, rsp_uncorrectable);
  endtask

  task automatic report(input string level, input string name, input int cycle, input logic [63:0] value);
    if (level == "slice") begin
      slice_errors++;
    end else begin
      part_errors++;
    end
    if (slice_errors + part_errors <= 20) begin
      $display("XCHECK %s %s unknown in cycle %0d: %b", level, name, cycle, value);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // A plusarg shortens the reset, so that a run without any reset can show
  // that the check catches unknown outputs.
  int reset_cycles;
  int cycle;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = RESET_CYCLES;
    end

    // Idle inputs
    rst_n        = (reset_cycles == 0);
    in_valid     = '0;
    in_sop       = '0;
    in_eop       = '0;
    in_bytes     = '0;
    in_prio      = '0;
    in_dest      = '0;
    in_data      = '0;
    in_cfg       = 1'b0;
    cr_valid     = '0;
    cr_prio      = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
    wr_valid     = 1'b0;
    wr_bank      = '0;
    wr_row       = '0;
    wr_data      = '0;
    wr_meta      = '0;
    wr_inject    = '0;
    rd_valid     = '0;
    rd_bank      = '0;
    rd_row       = '0;
    part_scan_in = '0;
    slice_errors = 0;
    part_errors  = 0;

    // Reset from the unknown start state
    for (cycle = 0; cycle < reset_cycles; cycle++) begin
      @(posedge clk);
    end
    #0.1;
    rst_n = 1'b1;

    // Outputs in the last reset cycle and after release
    check_outputs(reset_cycles);
    for (cycle = reset_cycles + 1; cycle <= reset_cycles + CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #0.4;
      check_outputs(cycle);
    end

    $display("XCHECK slice %s, %0d unknown samples", slice_errors ? "FAIL" : "PASS", slice_errors);
    $display("XCHECK partition %s, %0d unknown samples", part_errors ? "FAIL" : "PASS", part_errors);
    if (slice_errors || part_errors) begin
      $error("RESET XCHECK FAIL after %0d reset cycles", reset_cycles);
    end else begin
      $display("RESET XCHECK PASS after %0d reset cycles", reset_cycles);
    end
    $finish;
  end

endmodule
