// ============================================================================
// tm_egress.sv -- grant delay line, egress crossbar and eg_ registers
// ============================================================================

module tm_egress
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_pin_n,
  input  logic                       scan_en,

  // Grants, cycle 0
  input  logic [PARTS-1:0]           grant_valid,
  input  logic [PARTS*PORT_W-1:0]    grant_egress,
  input  logic                       grant_reply,
  input  logic [PORTS-1:0]           grant_close,
  input  logic [PORTS*PRIO_W-1:0]    grant_close_prio,

  // Partition responses, cycle 8
  input  logic [PARTS-1:0]           rsp_valid,
  input  logic [PARTS*CELL_BITS-1:0] rsp_data,
  input  logic [PARTS*META_W-1:0]    rsp_meta,
  input  logic [PARTS-1:0]           rsp_corrected,
  input  logic [PARTS-1:0]           rsp_uncorrectable,

  // Management reply at the head of its queue
  input  logic [63:0]                reply_data,
  input  logic                       reply_err,
  output logic                       reply_pop,

  // ECC events, one per partition
  output logic [PARTS-1:0]           ecc_corrected,
  output logic [PARTS-1:0]           ecc_uncorrectable,

  // Egress pins
  output logic [PORTS-1:0]           eg_valid,
  output logic [PORTS-1:0]           eg_sop,
  output logic [PORTS-1:0]           eg_eop,
  output logic [PORTS*BYTES_W-1:0]   eg_bytes,
  output logic [PORTS*PRIO_W-1:0]    eg_prio,
  output logic [PORTS-1:0]           eg_err,
  output logic [PORTS*CELL_BITS-1:0] eg_data,
  output logic                       eg_cfg
);

  localparam int DELAY = 7;

  // ==========================================================================
  // Grant delay line, cycles 1 to 7
  // ==========================================================================
  logic [PARTS-1:0]        line_valid      [1:DELAY];
  logic [PARTS*PORT_W-1:0] line_egress     [1:DELAY];
  logic                    line_reply      [1:DELAY];
  logic [PORTS-1:0]        line_close      [1:DELAY];
  logic [PORTS*PRIO_W-1:0] line_close_prio [1:DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= DELAY; k++) begin
        line_valid[k] <= '0;
        line_reply[k] <= 1'b0;
        line_close[k] <= '0;
      end
    end else begin
      line_valid[1] <= grant_valid;
      line_reply[1] <= grant_reply;
      line_close[1] <= grant_close;
      for (int k = 2; k <= DELAY; k++) begin
        line_valid[k] <= line_valid[k-1];
        line_reply[k] <= line_reply[k-1];
        line_close[k] <= line_close[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_egress[1]     <= grant_egress;
    line_close_prio[1] <= grant_close_prio;
    for (int k = 2; k <= DELAY; k++) begin
      line_egress[k]     <= line_egress[k-1];
      line_close_prio[k] <= line_close_prio[k-1];
    end
  end

  // ==========================================================================
  // Decoded selects, cycle 8
  // ==========================================================================
  logic [PARTS-1:0]        select_part [PORTS];
  logic                    select_reply;
  logic [PORTS-1:0]        select_close;
  logic [PORTS*PRIO_W-1:0] close_prio;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < PORTS; e++) begin
        select_part[e] <= '0;
      end
      select_reply <= 1'b0;
      select_close <= '0;
    end else begin
      for (int e = 0; e < PORTS; e++) begin
        for (int p = 0; p < PARTS; p++) begin
          select_part[e][p] <= line_valid[DELAY][p] & (line_egress[DELAY][p*PORT_W +: PORT_W] == PORT_W'(e));
        end
      end
      select_reply <= line_reply[DELAY];
      select_close <= line_close[DELAY];
    end
  end

  always_ff @(posedge clk) begin
    close_prio <= line_close_prio[DELAY];
  end

  // The reply leaves its queue at edge 9, as it enters the crossbar register
  assign reply_pop = select_reply;

  // ==========================================================================
  // ECC events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      ecc_corrected     <= rsp_valid & rsp_corrected;
      ecc_uncorrectable <= rsp_valid & rsp_uncorrectable;
    end
  end

  // ==========================================================================
  // Egress crossbar, cycle 9, and eg_ registers, cycle 10
  // ==========================================================================
  logic [PORTS-1:0] cross_valid;
  logic             cross_cfg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_cfg <= 1'b0;
    end else begin
      cross_cfg <= select_reply;
    end
  end

  // The port registers are cleared by the rst_n pin itself, so the outputs
  // are idle from the first edge that samples reset.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      eg_cfg <= 1'b0;
    end else begin
      eg_cfg <= cross_cfg;
    end
  end

  for (genvar e = 0; e < PORTS; e++) begin : g_port
    logic                 reply_here;
    logic                 any_valid;
    logic [CELL_BITS-1:0] part_data;
    meta_t                part_meta;
    logic                 part_err;
    logic [CELL_BITS-1:0] next_data;
    logic                 next_sop;
    logic                 next_eop;
    logic [BYTES_W-1:0]   next_bytes;
    logic [PRIO_W-1:0]    next_prio;
    logic                 next_err;

    logic                 cross_sop;
    logic                 cross_eop;
    logic [BYTES_W-1:0]   cross_bytes;
    logic [PRIO_W-1:0]    cross_prio;
    logic                 cross_err;
    logic [CELL_BITS-1:0] cross_data;
    logic [CELL_BITS-1:0] port_data;
    logic                 cross_clk;
    logic                 eg_clk;

    if (e == 0) begin : g_reply
      assign reply_here = select_reply;
    end else begin : g_no_reply
      assign reply_here = 1'b0;
    end

    // Partition response select
    always_comb begin
      part_data = '0;
      part_meta = '0;
      part_err  = 1'b0;
      for (int p = 0; p < PARTS; p++) begin
        part_data = part_data | ({CELL_BITS{select_part[e][p]}} & rsp_data[p*CELL_BITS +: CELL_BITS]);
        part_meta = part_meta | ({META_W{select_part[e][p]}} & rsp_meta[p*META_W +: META_W]);
        part_err  = part_err | (select_part[e][p] & rsp_uncorrectable[p]);
      end
    end

    // Reply and closing cell formats
    always_comb begin
      next_data = part_data;
      if (reply_here) begin
        next_data  = {{(CELL_BITS-64){1'b0}}, reply_data};
        next_sop   = 1'b1;
        next_eop   = 1'b1;
        next_bytes = BYTES_W'(7);
        next_prio  = PRIO_W'(7);
        next_err   = reply_err;
      end else if (select_close[e]) begin
        next_sop   = 1'b0;
        next_eop   = 1'b1;
        next_bytes = '0;
        next_prio  = close_prio[e*PRIO_W +: PRIO_W];
        next_err   = 1'b1;
      end else begin
        next_sop   = part_meta.sop;
        next_eop   = part_meta.eop;
        next_bytes = part_meta.bytes;
        next_prio  = part_meta.prio;
        next_err   = part_err;
      end
    end

    assign any_valid = (|select_part[e]) | select_close[e] | reply_here;

    // Crossbar register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cross_valid[e] <= 1'b0;
      end else begin
        cross_valid[e] <= any_valid;
      end
    end

    always_ff @(posedge clk) begin
      cross_sop   <= next_sop;
      cross_eop   <= next_eop;
      cross_bytes <= next_bytes;
      cross_prio  <= next_prio;
      cross_err   <= next_err;
    end

    tm_clock_gate u_cross_gate (
      .clk     (clk),
      .enable  (any_valid),
      .scan_en (scan_en),
      .gclk    (cross_clk)
    );

    always_ff @(posedge cross_clk) begin
      cross_data <= next_data;
    end

    // Egress port register
    always_ff @(posedge clk) begin
      if (!rst_pin_n) begin
        eg_valid[e] <= 1'b0;
      end else begin
        eg_valid[e] <= cross_valid[e];
      end
    end

    always_ff @(posedge clk) begin
      eg_sop[e]                       <= cross_sop;
      eg_eop[e]                       <= cross_eop;
      eg_bytes[e*BYTES_W +: BYTES_W]  <= cross_bytes;
      eg_prio[e*PRIO_W +: PRIO_W]     <= cross_prio;
      eg_err[e]                       <= cross_err;
    end

    tm_clock_gate u_eg_gate (
      .clk     (clk),
      .enable  (cross_valid[e]),
      .scan_en (scan_en),
      .gclk    (eg_clk)
    );

    always_ff @(posedge eg_clk) begin
      port_data <= cross_data;
    end

    assign eg_data[e*CELL_BITS +: CELL_BITS] = port_data;
  end

endmodule
