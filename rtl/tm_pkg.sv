// ============================================================================
// tm_pkg.sv -- Filefish-TM sizes, widths and formats
// ============================================================================

package tm_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SUB_BANKS   = 4;
  localparam int PARTS       = 4;
  localparam int PORTS       = 4;
  localparam int PRIOS       = 8;
  localparam int QUEUES      = PORTS * PRIOS;
  localparam int ROWS        = 256;
  localparam int CELL_BITS   = 256;
  localparam int CELLS       = PARTS * SUB_BANKS * ROWS;
  localparam int LINK_RAMS   = 8;
  localparam int CHANNELS    = 2 * PARTS;
  localparam int CHAINS      = 4;
  localparam int LINK_WRITES = CHAINS + 1;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int ROW_W       = 8;
  localparam int BANK_W      = 2;
  localparam int PART_W      = 2;
  localparam int ADDR_W      = PART_W + BANK_W + ROW_W;
  localparam int PORT_W      = 2;
  localparam int PRIO_W      = 3;
  localparam int QUEUE_W     = PORT_W + PRIO_W;
  localparam int BYTES_W     = 5;
  localparam int META_W      = 14;
  localparam int COUNT_W     = 13;
  localparam int LINK_W      = 16;
  localparam int SCAN_PART   = 4;
  localparam int SCAN_TOP    = 8;
  localparam int SCAN_SLICE  = SCAN_TOP + PARTS * SCAN_PART;

  // --------------------------------------------------------------------------
  // Cell metadata, as stored beside the cell and returned on rsp_meta
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic               sop;
    logic               eop;
    logic [BYTES_W-1:0] bytes;
    logic [PRIO_W-1:0]  prio;
    logic [PORT_W-1:0]  egress;
    logic [PORT_W-1:0]  ingress;
  } meta_t;

  // --------------------------------------------------------------------------
  // Link entry: next cell of a chain, its ingress port and start flag
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic              parity;
    logic              next_sop;
    logic [PORT_W-1:0] ingress;
    logic [ADDR_W-1:0] next;
  } link_t;

  // --------------------------------------------------------------------------
  // Error injection on the write port
  // --------------------------------------------------------------------------
  localparam logic [1:0] INJECT_NONE   = 2'd0;
  localparam logic [1:0] INJECT_SINGLE = 2'd1;
  localparam logic [1:0] INJECT_DOUBLE = 2'd2;

  // --------------------------------------------------------------------------
  // Management registers as seen by the control logic
  // --------------------------------------------------------------------------
  localparam int LIMIT_W  = 8;
  localparam int CREDIT_W = 10;
  localparam int STAT_W   = 16;

  localparam logic [LIMIT_W-1:0] CREDIT_LIMIT_RESET = LIMIT_W'(32);

  typedef struct packed {
    logic [PARTS*SUB_BANKS-1:0]    bank_enable;
    logic [15:0]                   watchdog_period;
    logic [PRIOS-1:0][3:0]         exponent;
    logic [PRIOS-1:0][COUNT_W-1:0] pfc_high;
    logic [PRIOS-1:0][COUNT_W-1:0] pfc_low;
    logic [1:0]                    inject_data;
    logic                          inject_link;
  } cfg_t;

  // --------------------------------------------------------------------------
  // Status from the control logic to the management block
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [QUEUES-1:0][COUNT_W-1:0]  queue_length;
    logic [QUEUES-1:0][CREDIT_W-1:0] credit_count;
    logic [COUNT_W-1:0]              free_count;
    logic [STAT_W-1:0]               drop_admit;
    logic [STAT_W-1:0]               drop_no_cell;
    logic [STAT_W-1:0]               drop_link_full;
    logic [STAT_W-1:0]               link_lost;
    logic [STAT_W-1:0]               drained;
    logic                            link_parity_event;
    logic                            free_parity_event;
    logic                            inject_data_taken;
    logic                            inject_link_taken;
  } status_t;

endpackage
