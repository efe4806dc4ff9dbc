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
  // Port registers
  // ==========================================================================

  logic                 wr_valid_q;
  logic [BANK_W-1:0]    wr_bank_q;
  logic [ROW_W-1:0]     wr_row_q;
  logic [CELL_BITS-1:0] wr_data_q;
  logic [META_W-1:0]    wr_meta_q;
  logic [1:0]           wr_inject_q;
  logic                 rd_valid_q;
  logic [BANK_W-1:0]    rd_bank_q;
  logic [ROW_W-1:0]     rd_row_q;
  logic                 wr_port_clk;
  logic                 rd_port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      rd_valid_q <= rd_valid;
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

  tm_clock_gate u_rd_port_gate (
    .clk     (clk),
    .enable  (rd_valid),
    .scan_en (scan_en),
    .gclk    (rd_port_clk)
  );

  always_ff @(posedge rd_port_clk) begin
    rd_bank_q <= rd_bank;
    rd_row_q  <= rd_row;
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

  logic [SUB_BANKS-1:0]                 bank_valid;
  logic [SUB_BANKS-1:0][CELL_BITS-1:0]  bank_data;
  logic [SUB_BANKS-1:0][SIDE_W-1:0]     bank_side;

  for (genvar s = 0; s < SUB_BANKS; s++) begin : g_bank
    tm_sub_bank #(
      .SIDE_W (SIDE_W)
    ) u_bank (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write_sel  (wr_valid_q && (wr_bank_q == BANK_W'(s))),
      .read_sel   (rd_valid_q && (rd_bank_q == BANK_W'(s))),
      .write_row  (wr_row_q),
      .read_row   (rd_row_q),
      .write_data (write_data),
      .write_side (write_side),
      .read_valid (bank_valid[s]),
      .read_data  (bank_data[s]),
      .read_side  (bank_side[s])
    );
  end

  // ==========================================================================
  // Return bus register
  // ==========================================================================

  logic                 return_valid;
  logic [CELL_BITS-1:0] return_data;
  logic [SIDE_W-1:0]    return_side;
  logic [CELL_BITS-1:0] select_data;
  logic [SIDE_W-1:0]    select_side;
  logic                 return_clk;

  // The select is an AND-OR on the read strobes, so a sub-bank that was not
  // read contributes zero even while its read data register holds X.
  always_comb begin
    select_data = '0;
    select_side = '0;
    for (int s = 0; s < SUB_BANKS; s++) begin
      select_data = select_data | ({CELL_BITS{bank_valid[s]}} & bank_data[s]);
      select_side = select_side | ({SIDE_W{bank_valid[s]}} & bank_side[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |bank_valid;
    end
  end

  tm_clock_gate u_return_gate (
    .clk     (clk),
    .enable  (|bank_valid),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= select_data;
    return_side <= select_side;
  end

  // ==========================================================================
  // Syndrome register
  // ==========================================================================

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

  // ==========================================================================
  // Correction and response register
  // ==========================================================================

  logic [CELL_BITS-1:0] fixed_data;
  logic [META_W-1:0]    fixed_meta;
  logic [LANES-1:0]     lane_corrected;
  logic [LANES-1:0]     lane_uncorrectable;
  logic                 meta_corrected;
  logic                 meta_uncorrectable;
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
      rsp_valid         <= 1'b0;
      rsp_meta          <= '0;
      rsp_corrected     <= 1'b0;
      rsp_uncorrectable <= 1'b0;
    end else begin
      rsp_valid         <= check_valid;
      rsp_corrected     <= check_valid && ((|lane_corrected) || meta_corrected);
      rsp_uncorrectable <= check_valid && ((|lane_uncorrectable) || meta_uncorrectable);
      if (check_valid) begin
        rsp_meta <= fixed_meta;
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
    rsp_data <= fixed_data;
  end

endmodule
