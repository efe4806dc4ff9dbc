// ============================================================================
// tm_ctrl.sv -- admission, allocation, queue manager and scheduler
// ============================================================================

module tm_ctrl
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Ingress control, stage I0
  input  logic [PORTS-1:0]           i0_valid,
  input  logic [PORTS-1:0]           i0_sop,
  input  logic [PORTS-1:0]           i0_eop,
  input  logic [PORTS*BYTES_W-1:0]   i0_bytes,
  input  logic [PORTS*PRIO_W-1:0]    i0_prio,
  input  logic [PORTS*PORT_W-1:0]    i0_dest,

  // Credits, stage C0
  input  logic [PORTS-1:0]           c0_valid,
  input  logic [PORTS*PRIO_W-1:0]    c0_prio,

  // Allocation, edge 0 of the write path
  output logic [PARTS-1:0]           alloc_valid,
  output logic [PARTS*PORT_W-1:0]    alloc_source,
  output logic [PARTS*BANK_W-1:0]    alloc_bank,
  output logic [PARTS*ROW_W-1:0]     alloc_row,
  output logic [PARTS*META_W-1:0]    alloc_meta,
  output logic [PARTS*2-1:0]         alloc_inject,

  // Grants, edge 0 of the read path
  output logic [PARTS-1:0]           grant_valid,
  output logic [PARTS*BANK_W-1:0]    grant_bank,
  output logic [PARTS*ROW_W-1:0]     grant_row,
  output logic [PARTS*PORT_W-1:0]    grant_egress,
  output logic                       grant_reply,
  output logic [PORTS-1:0]           grant_close,
  output logic [PORTS*PRIO_W-1:0]    grant_close_prio,

  // Management
  input  logic                       reply_new,
  input  logic                       credit_adjust_valid,
  input  logic [QUEUE_W-1:0]         credit_adjust_queue,
  input  logic [CREDIT_W-1:0]        credit_adjust_delta,
  input  cfg_t                       cfg,
  output status_t                    status,

  // Flow control state, registered again at the west edge
  output logic [PORTS*PRIOS-1:0]     xoff
);

endmodule
