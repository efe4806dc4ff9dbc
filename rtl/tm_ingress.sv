// ============================================================================
// tm_ingress.sv -- ingress port registers and data stages I1 to I3
// ============================================================================

module tm_ingress
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_pin_n,
  input  logic                       scan_en,

  // Ingress pins
  input  logic [PORTS-1:0]           in_valid,
  input  logic [PORTS-1:0]           in_sop,
  input  logic [PORTS-1:0]           in_eop,
  input  logic [PORTS*BYTES_W-1:0]   in_bytes,
  input  logic [PORTS*PRIO_W-1:0]    in_prio,
  input  logic [PORTS*PORT_W-1:0]    in_dest,
  input  logic [PORTS*CELL_BITS-1:0] in_data,
  input  logic                       in_cfg,

  // Traffic cells in I0, to the control block
  output logic [PORTS-1:0]           i0_valid,
  output logic [PORTS-1:0]           i0_sop,
  output logic [PORTS-1:0]           i0_eop,
  output logic [PORTS*BYTES_W-1:0]   i0_bytes,
  output logic [PORTS*PRIO_W-1:0]    i0_prio,
  output logic [PORTS*PORT_W-1:0]    i0_dest,

  // Management cell in I0 of port 0
  output logic                       mgmt_valid,
  output logic [63:0]                mgmt_data,

  // Cell data in I3, to the ingress crossbar
  output logic [PORTS*CELL_BITS-1:0] i3_data
);

  // ==========================================================================
  // I0: port registers at the west edge
  // ==========================================================================
  logic [PORTS-1:0]           port_valid;
  logic                       port_cfg;

  // Valid is gated by the rst_n pin, not by the reset register, so that a
  // cell in the first cycle after reset ends is accepted.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_cfg <= in_cfg;
    i0_sop   <= in_sop;
    i0_eop   <= in_eop;
    i0_bytes <= in_bytes;
    i0_prio  <= in_prio;
    i0_dest  <= in_dest;
  end

  // Management split-off
  assign mgmt_valid = port_valid[0] & port_cfg;
  assign i0_valid   = port_valid & ~{{(PORTS-1){1'b0}}, port_cfg};

  // ==========================================================================
  // I1 and I2 valid
  // ==========================================================================
  logic [PORTS-1:0] i1_valid;
  logic [PORTS-1:0] i2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= '0;
      i2_valid <= '0;
    end else begin
      i1_valid <= i0_valid;
      i2_valid <= i1_valid;
    end
  end

  // ==========================================================================
  // Data stages, one clock gate per port and stage
  // ==========================================================================
  for (genvar i = 0; i < PORTS; i++) begin : g_port
    logic                 i0_clk;
    logic                 i1_clk;
    logic                 i2_clk;
    logic                 i3_clk;
    logic [CELL_BITS-1:0] data0;
    logic [CELL_BITS-1:0] data1;
    logic [CELL_BITS-1:0] data2;
    logic [CELL_BITS-1:0] data3;

    tm_clock_gate u_i0_gate (
      .clk     (clk),
      .enable  (in_valid[i]),
      .scan_en (scan_en),
      .gclk    (i0_clk)
    );

    tm_clock_gate u_i1_gate (
      .clk     (clk),
      .enable  (i0_valid[i]),
      .scan_en (scan_en),
      .gclk    (i1_clk)
    );

    tm_clock_gate u_i2_gate (
      .clk     (clk),
      .enable  (i1_valid[i]),
      .scan_en (scan_en),
      .gclk    (i2_clk)
    );

    tm_clock_gate u_i3_gate (
      .clk     (clk),
      .enable  (i2_valid[i]),
      .scan_en (scan_en),
      .gclk    (i3_clk)
    );

    always_ff @(posedge i0_clk) begin
      data0 <= in_data[i*CELL_BITS +: CELL_BITS];
    end

    always_ff @(posedge i1_clk) begin
      data1 <= data0;
    end

    always_ff @(posedge i2_clk) begin
      data2 <= data1;
    end

    always_ff @(posedge i3_clk) begin
      data3 <= data2;
    end

    assign i3_data[i*CELL_BITS +: CELL_BITS] = data3;

    // Management cells use the low word of port 0
    if (i == 0) begin : g_mgmt
      assign mgmt_data = data0[63:0];
    end
  end

endmodule
