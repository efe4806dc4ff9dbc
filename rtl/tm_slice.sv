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

endmodule
