// ============================================================================
// tm_slice.sv -- Filefish-TM slice top
// ============================================================================

module tm_slice
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Ingress
  input  logic [PORTS-1:0]           in_valid,
  input  logic [PORTS-1:0]           in_sop,
  input  logic [PORTS-1:0]           in_eop,
  input  logic [PORTS*BYTES_W-1:0]   in_bytes,
  input  logic [PORTS*PRIO_W-1:0]    in_prio,
  input  logic [PORTS*PORT_W-1:0]    in_dest,
  input  logic [PORTS*CELL_BITS-1:0] in_data,
  input  logic                       in_cfg,

  // Priority flow control
  output logic [PORTS*PRIOS-1:0]     pfc_xoff,

  // Egress
  output logic [PORTS-1:0]           eg_valid,
  output logic [PORTS-1:0]           eg_sop,
  output logic [PORTS-1:0]           eg_eop,
  output logic [PORTS*BYTES_W-1:0]   eg_bytes,
  output logic [PORTS*PRIO_W-1:0]    eg_prio,
  output logic [PORTS-1:0]           eg_err,
  output logic [PORTS*CELL_BITS-1:0] eg_data,
  output logic                       eg_cfg,

  // Credits
  input  logic [PORTS-1:0]           cr_valid,
  input  logic [PORTS*PRIO_W-1:0]    cr_prio,

  // Scan
  input  logic                       scan_en,
  input  logic [SCAN_SLICE-1:0]      scan_in,
  output logic [SCAN_SLICE-1:0]      scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic rst_reg_n;

  tm_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_reg_n (rst_reg_n)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================
  logic [PORTS-1:0]           i0_valid;
  logic [PORTS-1:0]           i0_sop;
  logic [PORTS-1:0]           i0_eop;
  logic [PORTS*BYTES_W-1:0]   i0_bytes;
  logic [PORTS*PRIO_W-1:0]    i0_prio;
  logic [PORTS*PORT_W-1:0]    i0_dest;
  logic                       mgmt_valid;
  logic [63:0]                mgmt_data;
  logic [PORTS*CELL_BITS-1:0] i3_data;

  tm_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_reg_n),
    .rst_pin_n  (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_bytes   (in_bytes),
    .in_prio    (in_prio),
    .in_dest    (in_dest),
    .in_data    (in_data),
    .in_cfg     (in_cfg),
    .i0_valid   (i0_valid),
    .i0_sop     (i0_sop),
    .i0_eop     (i0_eop),
    .i0_bytes   (i0_bytes),
    .i0_prio    (i0_prio),
    .i0_dest    (i0_dest),
    .mgmt_valid (mgmt_valid),
    .mgmt_data  (mgmt_data),
    .i3_data    (i3_data)
  );

  // ==========================================================================
  // Credit register at the east edge
  // ==========================================================================
  logic [PORTS-1:0]        c0_valid;
  logic [PORTS*PRIO_W-1:0] c0_prio;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      c0_valid <= '0;
    end else begin
      c0_valid <= cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    c0_prio <= cr_prio;
  end

  // ==========================================================================
  // Control block
  // ==========================================================================
  logic [PARTS-1:0]           alloc_valid;
  logic [PARTS*PORT_W-1:0]    alloc_source;
  logic [PARTS*BANK_W-1:0]    alloc_bank;
  logic [PARTS*ROW_W-1:0]     alloc_row;
  logic [PARTS*META_W-1:0]    alloc_meta;
  logic [PARTS*2-1:0]         alloc_inject;
  logic [CHANNELS-1:0]        grant_valid;
  logic [CHANNELS-1:0]        grant_bank;
  logic [CHANNELS*ROW_W-1:0]  grant_row;
  logic [CHANNELS*PORT_W-1:0] grant_egress;
  logic [CHANNELS-1:0]        grant_second;
  logic                       grant_reply;
  logic [PORTS-1:0]           grant_close;
  logic [PORTS*PRIO_W-1:0]    grant_close_prio;
  logic [PORTS-1:0]           eg_sent;
  logic                       reply_new;
  logic                       credit_adjust_valid;
  logic [QUEUE_W-1:0]         credit_adjust_queue;
  logic [CREDIT_W-1:0]        credit_adjust_delta;
  logic [LIMIT_W-1:0]         credit_adjust_limit;
  cfg_t                       cfg;
  status_t                    status;
  logic [PORTS*PRIOS-1:0]     xoff;

  tm_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_reg_n),
    .scan_en             (scan_en),
    .i0_valid            (i0_valid),
    .i0_sop              (i0_sop),
    .i0_eop              (i0_eop),
    .i0_bytes            (i0_bytes),
    .i0_prio             (i0_prio),
    .i0_dest             (i0_dest),
    .c0_valid            (c0_valid),
    .c0_prio             (c0_prio),
    .alloc_valid         (alloc_valid),
    .alloc_source        (alloc_source),
    .alloc_bank          (alloc_bank),
    .alloc_row           (alloc_row),
    .alloc_meta          (alloc_meta),
    .alloc_inject        (alloc_inject),
    .grant_valid         (grant_valid),
    .grant_bank          (grant_bank),
    .grant_row           (grant_row),
    .grant_egress        (grant_egress),
    .grant_second        (grant_second),
    .grant_reply         (grant_reply),
    .grant_close         (grant_close),
    .grant_close_prio    (grant_close_prio),
    .eg_sent             (eg_sent),
    .reply_new           (reply_new),
    .credit_adjust_valid (credit_adjust_valid),
    .credit_adjust_queue (credit_adjust_queue),
    .credit_adjust_delta (credit_adjust_delta),
    .credit_adjust_limit (credit_adjust_limit),
    .cfg                 (cfg),
    .status              (status),
    .xoff                (xoff)
  );

  // ==========================================================================
  // Flow control register at the west edge
  // ==========================================================================

  // Set by the rst_n pin, like the ingress valid, so that pfc_xoff is all
  // ones from the first edge that samples reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pfc_xoff <= '1;
    end else begin
      pfc_xoff <= xoff;
    end
  end

  // ==========================================================================
  // Partition pins: write crossbar and read request
  // ==========================================================================
  logic [PARTS-1:0]           wr_valid;
  logic [PARTS*BANK_W-1:0]    wr_bank;
  logic [PARTS*ROW_W-1:0]     wr_row;
  logic [PARTS*CELL_BITS-1:0] wr_data;
  logic [PARTS*META_W-1:0]    wr_meta;
  logic [PARTS*2-1:0]         wr_inject;
  logic [CHANNELS-1:0]        rd_valid;
  logic [CHANNELS-1:0]        rd_bank;
  logic [CHANNELS*ROW_W-1:0]  rd_row;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    tm_ingress_xbar u_ingress_xbar (
      .clk          (clk),
      .rst_n        (rst_reg_n),
      .scan_en      (scan_en),
      .i3_data      (i3_data),
      .alloc_valid  (alloc_valid[p]),
      .alloc_source (alloc_source[p*PORT_W +: PORT_W]),
      .alloc_bank   (alloc_bank[p*BANK_W +: BANK_W]),
      .alloc_row    (alloc_row[p*ROW_W +: ROW_W]),
      .alloc_meta   (alloc_meta[p*META_W +: META_W]),
      .alloc_inject (alloc_inject[p*2 +: 2]),
      .wr_valid     (wr_valid[p]),
      .wr_bank      (wr_bank[p*BANK_W +: BANK_W]),
      .wr_row       (wr_row[p*ROW_W +: ROW_W]),
      .wr_data      (wr_data[p*CELL_BITS +: CELL_BITS]),
      .wr_meta      (wr_meta[p*META_W +: META_W]),
      .wr_inject    (wr_inject[p*2 +: 2])
    );
  end

  // Channel ch = 2p + k reads partition p, sub-banks with bank[0] = k
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    tm_read_request u_read_request (
      .clk         (clk),
      .rst_n       (rst_reg_n),
      .grant_valid (grant_valid[ch]),
      .grant_bank  (grant_bank[ch]),
      .grant_row   (grant_row[ch*ROW_W +: ROW_W]),
      .rd_valid    (rd_valid[ch]),
      .rd_bank     (rd_bank[ch]),
      .rd_row      (rd_row[ch*ROW_W +: ROW_W])
    );
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================
  localparam int READS = CHANNELS / PARTS;

  logic [CHANNELS-1:0]           rsp_valid;
  logic [CHANNELS*CELL_BITS-1:0] rsp_data;
  logic [CHANNELS*META_W-1:0]    rsp_meta;
  logic [CHANNELS-1:0]           rsp_corrected;
  logic [CHANNELS-1:0]           rsp_uncorrectable;

  // Partition 0, NW
  tm_partition u_part0 (
    .clk               (clk),
    .rst_n             (rst_reg_n),
    .wr_valid          (wr_valid[0]),
    .wr_bank           (wr_bank[0*BANK_W +: BANK_W]),
    .wr_row            (wr_row[0*ROW_W +: ROW_W]),
    .wr_data           (wr_data[0*CELL_BITS +: CELL_BITS]),
    .wr_meta           (wr_meta[0*META_W +: META_W]),
    .wr_inject         (wr_inject[0*2 +: 2]),
    .rd_valid          (rd_valid[0*READS +: READS]),
    .rd_bank           (rd_bank[0*READS +: READS]),
    .rd_row            (rd_row[0*READS*ROW_W +: READS*ROW_W]),
    .rsp_valid         (rsp_valid[0*READS +: READS]),
    .rsp_data          (rsp_data[0*READS*CELL_BITS +: READS*CELL_BITS]),
    .rsp_meta          (rsp_meta[0*READS*META_W +: READS*META_W]),
    .rsp_corrected     (rsp_corrected[0*READS +: READS]),
    .rsp_uncorrectable (rsp_uncorrectable[0*READS +: READS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SCAN_TOP+0*SCAN_PART +: SCAN_PART]),
    .scan_out          (scan_out[SCAN_TOP+0*SCAN_PART +: SCAN_PART])
  );

  // Partition 1, NE
  tm_partition u_part1 (
    .clk               (clk),
    .rst_n             (rst_reg_n),
    .wr_valid          (wr_valid[1]),
    .wr_bank           (wr_bank[1*BANK_W +: BANK_W]),
    .wr_row            (wr_row[1*ROW_W +: ROW_W]),
    .wr_data           (wr_data[1*CELL_BITS +: CELL_BITS]),
    .wr_meta           (wr_meta[1*META_W +: META_W]),
    .wr_inject         (wr_inject[1*2 +: 2]),
    .rd_valid          (rd_valid[1*READS +: READS]),
    .rd_bank           (rd_bank[1*READS +: READS]),
    .rd_row            (rd_row[1*READS*ROW_W +: READS*ROW_W]),
    .rsp_valid         (rsp_valid[1*READS +: READS]),
    .rsp_data          (rsp_data[1*READS*CELL_BITS +: READS*CELL_BITS]),
    .rsp_meta          (rsp_meta[1*READS*META_W +: READS*META_W]),
    .rsp_corrected     (rsp_corrected[1*READS +: READS]),
    .rsp_uncorrectable (rsp_uncorrectable[1*READS +: READS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SCAN_TOP+1*SCAN_PART +: SCAN_PART]),
    .scan_out          (scan_out[SCAN_TOP+1*SCAN_PART +: SCAN_PART])
  );

  // Partition 2, SW
  tm_partition u_part2 (
    .clk               (clk),
    .rst_n             (rst_reg_n),
    .wr_valid          (wr_valid[2]),
    .wr_bank           (wr_bank[2*BANK_W +: BANK_W]),
    .wr_row            (wr_row[2*ROW_W +: ROW_W]),
    .wr_data           (wr_data[2*CELL_BITS +: CELL_BITS]),
    .wr_meta           (wr_meta[2*META_W +: META_W]),
    .wr_inject         (wr_inject[2*2 +: 2]),
    .rd_valid          (rd_valid[2*READS +: READS]),
    .rd_bank           (rd_bank[2*READS +: READS]),
    .rd_row            (rd_row[2*READS*ROW_W +: READS*ROW_W]),
    .rsp_valid         (rsp_valid[2*READS +: READS]),
    .rsp_data          (rsp_data[2*READS*CELL_BITS +: READS*CELL_BITS]),
    .rsp_meta          (rsp_meta[2*READS*META_W +: READS*META_W]),
    .rsp_corrected     (rsp_corrected[2*READS +: READS]),
    .rsp_uncorrectable (rsp_uncorrectable[2*READS +: READS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SCAN_TOP+2*SCAN_PART +: SCAN_PART]),
    .scan_out          (scan_out[SCAN_TOP+2*SCAN_PART +: SCAN_PART])
  );

  // Partition 3, SE
  tm_partition u_part3 (
    .clk               (clk),
    .rst_n             (rst_reg_n),
    .wr_valid          (wr_valid[3]),
    .wr_bank           (wr_bank[3*BANK_W +: BANK_W]),
    .wr_row            (wr_row[3*ROW_W +: ROW_W]),
    .wr_data           (wr_data[3*CELL_BITS +: CELL_BITS]),
    .wr_meta           (wr_meta[3*META_W +: META_W]),
    .wr_inject         (wr_inject[3*2 +: 2]),
    .rd_valid          (rd_valid[3*READS +: READS]),
    .rd_bank           (rd_bank[3*READS +: READS]),
    .rd_row            (rd_row[3*READS*ROW_W +: READS*ROW_W]),
    .rsp_valid         (rsp_valid[3*READS +: READS]),
    .rsp_data          (rsp_data[3*READS*CELL_BITS +: READS*CELL_BITS]),
    .rsp_meta          (rsp_meta[3*READS*META_W +: READS*META_W]),
    .rsp_corrected     (rsp_corrected[3*READS +: READS]),
    .rsp_uncorrectable (rsp_uncorrectable[3*READS +: READS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SCAN_TOP+3*SCAN_PART +: SCAN_PART]),
    .scan_out          (scan_out[SCAN_TOP+3*SCAN_PART +: SCAN_PART])
  );

  // Top chains are stitched after placement
  assign scan_out[SCAN_TOP-1:0] = '0;

  // ==========================================================================
  // Management
  // ==========================================================================
  logic [CHANNELS-1:0] ecc_corrected;
  logic [CHANNELS-1:0] ecc_uncorrectable;
  logic                reply_pop;
  logic [63:0]         reply_data;
  logic                reply_err;

  tm_mgmt u_mgmt (
    .clk                 (clk),
    .rst_n               (rst_reg_n),
    .mgmt_valid          (mgmt_valid),
    .mgmt_data           (mgmt_data),
    .cfg                 (cfg),
    .status              (status),
    .credit_adjust_valid (credit_adjust_valid),
    .credit_adjust_queue (credit_adjust_queue),
    .credit_adjust_delta (credit_adjust_delta),
    .credit_adjust_limit (credit_adjust_limit),
    .reply_new           (reply_new),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .reply_pop           (reply_pop),
    .reply_data          (reply_data),
    .reply_err           (reply_err)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  tm_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_reg_n),
    .rst_pin_n         (rst_n),
    .scan_en           (scan_en),
    .grant_valid       (grant_valid),
    .grant_egress      (grant_egress),
    .grant_second      (grant_second),
    .grant_reply       (grant_reply),
    .grant_close       (grant_close),
    .grant_close_prio  (grant_close_prio),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_meta          (rsp_meta),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .reply_data        (reply_data),
    .reply_err         (reply_err),
    .reply_pop         (reply_pop),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .eg_sent           (eg_sent),
    .eg_valid          (eg_valid),
    .eg_sop            (eg_sop),
    .eg_eop            (eg_eop),
    .eg_bytes          (eg_bytes),
    .eg_prio           (eg_prio),
    .eg_err            (eg_err),
    .eg_data           (eg_data),
    .eg_cfg            (eg_cfg)
  );

endmodule
