// ============================================================================
// tm_partition.sv -- buffer partition, four sub-banks with ECC
// ============================================================================

module tm_partition
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Write port
  input  logic                              wr_valid,
  input  logic [BANK_W-1:0]                 wr_bank,
  input  logic [ROW_W-1:0]                  wr_row,
  input  logic [CELL_BITS-1:0]              wr_data,
  input  logic [META_W-1:0]                 wr_meta,
  input  logic [1:0]                        wr_inject,

  // Read channels, channel k in field k
  input  logic [CHANNELS/PARTS-1:0]         rd_valid,
  input  logic [CHANNELS/PARTS-1:0]         rd_bank,
  input  logic [CHANNELS/PARTS*ROW_W-1:0]   rd_row,

  // Read responses, channel k in field k
  output logic [CHANNELS/PARTS-1:0]         rsp_valid,
  output logic [CHANNELS/PARTS*CELL_BITS-1:0] rsp_data,
  output logic [CHANNELS/PARTS*META_W-1:0]  rsp_meta,
  output logic [CHANNELS/PARTS-1:0]         rsp_corrected,
  output logic [CHANNELS/PARTS-1:0]         rsp_uncorrectable,

  // Scan
  input  logic                              scan_en,
  input  logic [SCAN_PART-1:0]              scan_in,
  output logic [SCAN_PART-1:0]              scan_out
);

  localparam int READS   = CHANNELS / PARTS;
  localparam int LANES   = CELL_BITS / 64;
  localparam int LANE_W  = 64;
  localparam int CHECK_W = 8;
  localparam int META_CW = 6;
  localparam int SIDE_W  = LANES * CHECK_W + META_W + META_CW;

  // Side word layout
  localparam int META_LSB  = LANES * CHECK_W;
  localparam int META_CLSB = META_LSB + META_W;

  assign scan_out = '0;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Write port registers
  // ==========================================================================

  logic                 wr_valid_q;
  logic [BANK_W-1:0]    wr_bank_q;
  logic [ROW_W-1:0]     wr_row_q;
  logic [CELL_BITS-1:0] wr_data_q;
  logic [META_W-1:0]    wr_meta_q;
  logic [1:0]           wr_inject_q;
  logic                 wr_port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
    end
  end

  tm_clock_gate u_wr_port_gate (
    .clk     (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (wr_port_clk)
  );

  always_ff @(posedge wr_port_clk) begin
    wr_bank_q   <= wr_bank;
    wr_row_q    <= wr_row;
    wr_data_q   <= wr_data;
    wr_meta_q   <= wr_meta;
    wr_inject_q <= wr_inject;
  end

  // ==========================================================================
  // Read port registers
  // ==========================================================================

  logic [READS-1:0]            rd_valid_q;
  logic [READS-1:0]            rd_bank_q;
  logic [READS-1:0][ROW_W-1:0] rd_row_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid_q <= '0;
    end else begin
      rd_valid_q <= rd_valid;
    end
  end

  for (genvar k = 0; k < READS; k++) begin : g_read_port
    logic rd_port_clk;

    tm_clock_gate u_rd_port_gate (
      .clk     (clk),
      .enable  (rd_valid[k]),
      .scan_en (scan_en),
      .gclk    (rd_port_clk)
    );

    always_ff @(posedge rd_port_clk) begin
      rd_bank_q[k] <= rd_bank[k];
      rd_row_q[k]  <= rd_row[ROW_W*k +: ROW_W];
    end
  end

  // ==========================================================================
  // Write encoding
  // ==========================================================================

  logic [LANES-1:0][CHECK_W-1:0] lane_check;
  logic [META_CW-1:0]            meta_check;
  logic [CELL_BITS-1:0]          write_data;
  logic [SIDE_W-1:0]             write_side;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
    tm_ecc_encode #(
      .DATA_W  (LANE_W),
      .CHECK_W (CHECK_W)
    ) u_encode (
      .data  (wr_data_q[LANE_W*lane +: LANE_W]),
      .check (lane_check[lane])
    );
  end

  tm_ecc_encode #(
    .DATA_W  (META_W),
    .CHECK_W (META_CW)
  ) u_meta_encode (
    .data  (wr_meta_q),
    .check (meta_check)
  );

  // Error injection flips data bits 0 and 1 of lane 0 after encoding
  always_comb begin
    write_data    = wr_data_q;
    write_data[0] = wr_data_q[0] ^ (wr_inject_q == INJECT_SINGLE || wr_inject_q == INJECT_DOUBLE);
    write_data[1] = wr_data_q[1] ^ (wr_inject_q == INJECT_DOUBLE);
  end

  assign write_side = {meta_check, wr_meta_q, lane_check};

  // ==========================================================================
  // Sub-banks
  // ==========================================================================

  // Sub-bank s is read by channel s % READS, which carries the rest of the
  // bank number on rd_bank.
  logic [SUB_BANKS-1:0]                 write_sel;
  logic [SUB_BANKS-1:0]                 read_sel;
  logic [SUB_BANKS-1:0]                 bank_valid;
  logic [SUB_BANKS-1:0][CELL_BITS-1:0]  bank_data;
  logic [SUB_BANKS-1:0][SIDE_W-1:0]     bank_side;

  for (genvar s = 0; s < SUB_BANKS; s++) begin : g_bank
    localparam int CHANNEL = s % READS;

    assign write_sel[s] = wr_valid_q && (wr_bank_q == BANK_W'(s));
    assign read_sel[s]  = rd_valid_q[CHANNEL] && (rd_bank_q[CHANNEL] == 1'(s / READS));

    tm_sub_bank #(
      .SIDE_W (SIDE_W)
    ) u_bank (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write_sel  (write_sel[s]),
      .read_sel   (read_sel[s]),
      .write_row  (wr_row_q),
      .read_row   (rd_row_q[CHANNEL]),
      .write_data (write_data),
      .write_side (write_side),
      .read_valid (bank_valid[s]),
      .read_data  (bank_data[s]),
      .read_side  (bank_side[s])
    );

    // A sub-bank has one port, and its address register takes the write, so
    // a read that meets a write there would return the wrong row.
    one_request : assert property (
      @(posedge clk) disable iff (!rst_n || !reset_n)
      !(write_sel[s] && read_sel[s])
    );
  end

  // ==========================================================================
  // Read channels
  // ==========================================================================

  for (genvar k = 0; k < READS; k++) begin : g_channel

    // ------------------------------------------------------------------------
    // Return bus register
    // ------------------------------------------------------------------------

    logic                 return_valid;
    logic [CELL_BITS-1:0] return_data;
    logic [SIDE_W-1:0]    return_side;
    logic [CELL_BITS-1:0] select_data;
    logic [SIDE_W-1:0]    select_side;
    logic                 select_valid;
    logic                 return_clk;

    // The select is an AND-OR on the read strobes, so a sub-bank that was
    // not read contributes zero even while its read data register holds X.
    always_comb begin
      select_valid = 1'b0;
      select_data  = '0;
      select_side  = '0;
      for (int s = k; s < SUB_BANKS; s += READS) begin
        select_valid = select_valid | bank_valid[s];
        select_data  = select_data | ({CELL_BITS{bank_valid[s]}} & bank_data[s]);
        select_side  = select_side | ({SIDE_W{bank_valid[s]}} & bank_side[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        return_valid <= 1'b0;
      end else begin
        return_valid <= select_valid;
      end
    end

    tm_clock_gate u_return_gate (
      .clk     (clk),
      .enable  (select_valid),
      .scan_en (scan_en),
      .gclk    (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_data <= select_data;
      return_side <= select_side;
    end

    // ------------------------------------------------------------------------
    // Syndrome register
    // ------------------------------------------------------------------------

    logic [LANES-1:0][CHECK_W-1:0] lane_recheck;
    logic [META_CW-1:0]            meta_recheck;
    logic                          check_valid;
    logic [CELL_BITS-1:0]          check_data;
    logic [META_W-1:0]             check_meta;
    logic [LANES-1:0][CHECK_W-1:0] lane_syndrome;
    logic [META_CW-1:0]            meta_syndrome;
    logic                          check_clk;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_recheck
      tm_ecc_encode #(
        .DATA_W  (LANE_W),
        .CHECK_W (CHECK_W)
      ) u_encode (
        .data  (return_data[LANE_W*lane +: LANE_W]),
        .check (lane_recheck[lane])
      );
    end

    tm_ecc_encode #(
      .DATA_W  (META_W),
      .CHECK_W (META_CW)
    ) u_meta_encode_read (
      .data  (return_side[META_LSB +: META_W]),
      .check (meta_recheck)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        check_valid <= 1'b0;
      end else begin
        check_valid <= return_valid;
      end
    end

    tm_clock_gate u_check_gate (
      .clk     (clk),
      .enable  (return_valid),
      .scan_en (scan_en),
      .gclk    (check_clk)
    );

    always_ff @(posedge check_clk) begin
      check_data    <= return_data;
      check_meta    <= return_side[META_LSB +: META_W];
      lane_syndrome <= lane_recheck ^ return_side[META_LSB-1:0];
      meta_syndrome <= meta_recheck ^ return_side[META_CLSB +: META_CW];
    end

    // ------------------------------------------------------------------------
    // Correction and response register
    // ------------------------------------------------------------------------

    logic [CELL_BITS-1:0] fixed_data;
    logic [META_W-1:0]    fixed_meta;
    logic [LANES-1:0]     lane_corrected;
    logic [LANES-1:0]     lane_uncorrectable;
    logic                 meta_corrected;
    logic                 meta_uncorrectable;
    logic                 response_valid;
    logic [CELL_BITS-1:0] response_data;
    logic [META_W-1:0]    response_meta;
    logic                 response_corrected;
    logic                 response_uncorrectable;
    logic                 rsp_clk;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
      tm_ecc_decode #(
        .DATA_W  (LANE_W),
        .CHECK_W (CHECK_W)
      ) u_decode (
        .data          (check_data[LANE_W*lane +: LANE_W]),
        .syndrome      (lane_syndrome[lane]),
        .fixed         (fixed_data[LANE_W*lane +: LANE_W]),
        .corrected     (lane_corrected[lane]),
        .uncorrectable (lane_uncorrectable[lane])
      );
    end

    tm_ecc_decode #(
      .DATA_W  (META_W),
      .CHECK_W (META_CW)
    ) u_meta_decode (
      .data          (check_meta),
      .syndrome      (meta_syndrome),
      .fixed         (fixed_meta),
      .corrected     (meta_corrected),
      .uncorrectable (meta_uncorrectable)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        response_valid         <= 1'b0;
        response_meta          <= '0;
        response_corrected     <= 1'b0;
        response_uncorrectable <= 1'b0;
      end else begin
        response_valid         <= check_valid;
        response_corrected     <= check_valid && ((|lane_corrected) || meta_corrected);
        response_uncorrectable <= check_valid && ((|lane_uncorrectable) || meta_uncorrectable);
        if (check_valid) begin
          response_meta <= fixed_meta;
        end
      end
    end

    tm_clock_gate u_rsp_gate (
      .clk     (clk),
      .enable  (check_valid),
      .scan_en (scan_en),
      .gclk    (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      response_data <= fixed_data;
    end

    assign rsp_valid[k]                          = response_valid;
    assign rsp_data[CELL_BITS*k +: CELL_BITS]    = response_data;
    assign rsp_meta[META_W*k +: META_W]          = response_meta;
    assign rsp_corrected[k]                      = response_corrected;
    assign rsp_uncorrectable[k]                  = response_uncorrectable;
  end

endmodule
