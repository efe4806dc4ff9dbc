// ============================================================================
// tm_mgmt.sv -- management registers and reply queue
// ============================================================================

module tm_mgmt
  import tm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Management cell in I0
  input  logic                  mgmt_valid,
  input  logic [63:0]           mgmt_data,

  // Control block
  output cfg_t                  cfg,
  input  status_t               status,
  output logic                  credit_adjust_valid,
  output logic [QUEUE_W-1:0]    credit_adjust_queue,
  output logic [CREDIT_W-1:0]   credit_adjust_delta,
  output logic [LIMIT_W-1:0]    credit_adjust_limit,
  output logic                  reply_new,

  // ECC events from the egress, one per read channel
  input  logic [CHANNELS-1:0]   ecc_corrected,
  input  logic [CHANNELS-1:0]   ecc_uncorrectable,

  // Reply at the head of the queue, taken by the egress buffer
  input  logic                  reply_pop,
  output logic [63:0]           reply_data,
  output logic                  reply_err
);

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  localparam logic [15:0] ADDR_ID                = 16'h000;
  localparam logic [15:0] ADDR_BANK_ENABLE       = 16'h001;
  localparam logic [15:0] ADDR_WATCHDOG_PERIOD   = 16'h002;
  localparam logic [15:0] ADDR_ERROR_INJECT      = 16'h003;
  localparam logic [15:0] ADDR_ERROR_STATUS      = 16'h004;
  localparam logic [15:0] ADDR_FREE_COUNT        = 16'h005;
  localparam logic [15:0] ADDR_ADMIT_EXPONENT    = 16'h010;
  localparam logic [15:0] ADDR_PFC_HIGH          = 16'h020;
  localparam logic [15:0] ADDR_PFC_LOW           = 16'h028;
  localparam logic [15:0] ADDR_CREDIT_LIMIT      = 16'h040;
  localparam logic [15:0] ADDR_QUEUE_LENGTH      = 16'h080;
  localparam logic [15:0] ADDR_DROP_ADMIT        = 16'h0A0;
  localparam logic [15:0] ADDR_DROP_NO_CELL      = 16'h0A1;
  localparam logic [15:0] ADDR_DROP_LINK_FULL    = 16'h0A2;
  localparam logic [15:0] ADDR_DROP_MGMT         = 16'h0A3;
  localparam logic [15:0] ADDR_ECC_CORRECTED     = 16'h0A4;
  localparam logic [15:0] ADDR_ECC_UNCORRECTABLE = 16'h0A5;
  localparam logic [15:0] ADDR_LINK_LOST         = 16'h0A6;
  localparam logic [15:0] ADDR_DRAINED           = 16'h0A7;
  localparam logic [15:0] ADDR_CREDIT_COUNT      = 16'h0C0;

  localparam logic [31:0] ID_VALUE    = 32'h46544D31;
  localparam int          REPLY_DEPTH = 8;
  localparam int          POINTER_W   = 3;

  // ==========================================================================
  // Access stage: admit the cell if its reply has room
  // ==========================================================================
  logic [POINTER_W:0] reply_count;
  logic               reply_room;
  logic               access_valid;
  logic [15:0]        access_addr;
  logic               access_write;
  logic [7:0]         access_tag;
  logic [31:0]        access_wdata;
  logic               mgmt_drop;

  // The count holds every reply from admission until it leaves the queue,
  // so a cell is admitted only when its reply is sure to find a slot.
  assign reply_room = reply_count < (POINTER_W+1)'(REPLY_DEPTH);
  assign mgmt_drop  = mgmt_valid & ~reply_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= mgmt_valid & reply_room;
    end
  end

  always_ff @(posedge clk) begin
    access_addr  <= mgmt_data[15:0];
    access_write <= mgmt_data[16];
    access_tag   <= mgmt_data[31:24];
    access_wdata <= mgmt_data[63:32];
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================
  logic write_access;
  logic write_bank_enable;
  logic write_watchdog;
  logic write_inject;
  logic write_status;
  logic write_exponent;
  logic write_pfc_high;
  logic write_pfc_low;
  logic write_credit_limit;

  assign write_access       = access_valid & access_write;
  assign write_bank_enable  = write_access & (access_addr == ADDR_BANK_ENABLE);
  assign write_watchdog     = write_access & (access_addr == ADDR_WATCHDOG_PERIOD);
  assign write_inject       = write_access & (access_addr == ADDR_ERROR_INJECT);
  assign write_status       = write_access & (access_addr == ADDR_ERROR_STATUS);
  assign write_exponent     = write_access & (access_addr[15:3] == ADDR_ADMIT_EXPONENT[15:3]);
  assign write_pfc_high     = write_access & (access_addr[15:3] == ADDR_PFC_HIGH[15:3]);
  assign write_pfc_low      = write_access & (access_addr[15:3] == ADDR_PFC_LOW[15:3]);
  assign write_credit_limit = write_access & (access_addr[15:5] == ADDR_CREDIT_LIMIT[15:5]);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [15:0]                    bank_enable;
  logic [15:0]                    bank_present;
  logic [15:0]                    watchdog_period;
  logic [PRIOS-1:0][3:0]          exponent;
  logic [PRIOS-1:0][COUNT_W-1:0]  pfc_high;
  logic [PRIOS-1:0][COUNT_W-1:0]  pfc_low;
  logic [QUEUES-1:0][LIMIT_W-1:0] credit_limit;
  logic [1:0]                     inject_data;
  logic                           inject_link;
  logic [PRIO_W-1:0]              access_prio;
  logic [QUEUE_W-1:0]             access_queue;

  assign access_prio  = access_addr[PRIO_W-1:0];
  assign access_queue = access_addr[QUEUE_W-1:0];

  always_comb begin
    bank_present = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int s = 0; s < SUB_BANKS; s++) begin
        bank_present[4*p+s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable     <= bank_present;
      watchdog_period <= '0;
      for (int p = 0; p < PRIOS; p++) begin
        exponent[p] <= '0;
        pfc_high[p] <= COUNT_W'(1024);
        pfc_low[p]  <= COUNT_W'(768);
      end
      for (int q = 0; q < QUEUES; q++) begin
        credit_limit[q] <= CREDIT_LIMIT_RESET;
      end
    end else begin
      if (write_bank_enable) begin
        bank_enable <= access_wdata[15:0] & bank_present;
      end
      if (write_watchdog) begin
        watchdog_period <= access_wdata[15:0];
      end
      if (write_exponent) begin
        exponent[access_prio] <= access_wdata[3:0];
      end
      if (write_pfc_high) begin
        pfc_high[access_prio] <= access_wdata[COUNT_W-1:0];
      end
      if (write_pfc_low) begin
        pfc_low[access_prio] <= access_wdata[COUNT_W-1:0];
      end
      if (write_credit_limit) begin
        credit_limit[access_queue] <= access_wdata[LIMIT_W-1:0];
      end
    end
  end

  // Error injection fields clear themselves once applied, unless rewritten
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_data <= INJECT_NONE;
      inject_link <= 1'b0;
    end else if (write_inject) begin
      inject_data <= access_wdata[1:0];
      inject_link <= access_wdata[4];
    end else begin
      if (status.inject_data_taken) begin
        inject_data <= INJECT_NONE;
      end
      if (status.inject_link_taken) begin
        inject_link <= 1'b0;
      end
    end
  end

  // Configuration to the control block
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int s = 0; s < SUB_BANKS; s++) begin
        cfg.bank_enable[SUB_BANKS*p+s] = bank_enable[4*p+s];
      end
    end
    cfg.watchdog_period = watchdog_period;
    cfg.exponent        = exponent;
    cfg.pfc_high        = pfc_high;
    cfg.pfc_low         = pfc_low;
    cfg.inject_data     = inject_data;
    cfg.inject_link     = inject_link;
  end

  // ==========================================================================
  // Credit limit adjustment
  // ==========================================================================
  logic               adjust_valid;
  logic [QUEUE_W-1:0] adjust_queue;
  logic [LIMIT_W-1:0] adjust_new;
  logic [LIMIT_W-1:0] adjust_old;
  logic [LIMIT_W:0]   limit_delta;

  // The old limit is registered before the subtraction to keep the limit
  // select and the adder in separate cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adjust_valid        <= 1'b0;
      credit_adjust_valid <= 1'b0;
    end else begin
      adjust_valid        <= write_credit_limit;
      credit_adjust_valid <= adjust_valid;
    end
  end

  assign limit_delta = {1'b0, adjust_new} - {1'b0, adjust_old};

  always_ff @(posedge clk) begin
    adjust_queue        <= access_queue;
    adjust_new          <= access_wdata[LIMIT_W-1:0];
    adjust_old          <= credit_limit[access_queue];
    credit_adjust_queue <= adjust_queue;
    credit_adjust_delta <= CREDIT_W'(signed'(limit_delta));
    credit_adjust_limit <= adjust_new;
  end

  // ==========================================================================
  // Error status and counters
  // ==========================================================================
  logic [3:0]        error_status;
  logic [3:0]        error_events;
  logic [STAT_W-1:0] drop_mgmt;
  logic [STAT_W-1:0] ecc_corrected_count;
  logic [STAT_W-1:0] ecc_uncorrectable_count;

  assign error_events = {|ecc_uncorrectable, |ecc_corrected, status.free_parity_event, status.link_parity_event};

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
    end else if (write_status) begin
      error_status <= (error_status & ~access_wdata[3:0]) | error_events;
    end else begin
      error_status <= error_status | error_events;
    end
  end

  localparam int EVENT_W = 4;

  logic [EVENT_W-1:0] ecc_corrected_step;
  logic [EVENT_W-1:0] ecc_uncorrectable_step;

  function automatic logic [EVENT_W-1:0] event_count(input logic [CHANNELS-1:0] events);
    logic [EVENT_W-1:0] sum;
    sum = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      sum = sum + EVENT_W'(events[ch]);
    end
    return sum;
  endfunction

  function automatic logic [STAT_W-1:0] saturate_add(input logic [STAT_W-1:0] count, input logic [EVENT_W-1:0] step);
    logic [STAT_W:0] sum;
    sum = {1'b0, count} + (STAT_W+1)'(step);
    return sum[STAT_W] ? '1 : sum[STAT_W-1:0];
  endfunction

  // Events of one cycle are counted first, to keep the adder out of the
  // counter's own cycle. The counters therefore lag the events by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected_step     <= '0;
      ecc_uncorrectable_step <= '0;
    end else begin
      ecc_corrected_step     <= event_count(ecc_corrected);
      ecc_uncorrectable_step <= event_count(ecc_uncorrectable);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_mgmt               <= '0;
      ecc_corrected_count     <= '0;
      ecc_uncorrectable_count <= '0;
    end else begin
      if (mgmt_drop && drop_mgmt != '1) begin
        drop_mgmt <= drop_mgmt + 1'b1;
      end
      ecc_corrected_count     <= saturate_add(ecc_corrected_count, ecc_corrected_step);
      ecc_uncorrectable_count <= saturate_add(ecc_uncorrectable_count, ecc_uncorrectable_step);
    end
  end

  // ==========================================================================
  // Read stage: value after the access
  // ==========================================================================
  logic        read_valid;
  logic [15:0] read_addr;
  logic        read_write;
  logic [7:0]  read_tag;
  logic [31:0] read_value;
  logic        read_mapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr  <= access_addr;
    read_write <= access_write;
    read_tag   <= access_tag;
  end

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    if (read_addr[15:3] == ADDR_ADMIT_EXPONENT[15:3]) begin
      read_value[3:0] = exponent[read_addr[PRIO_W-1:0]];
    end else if (read_addr[15:3] == ADDR_PFC_HIGH[15:3]) begin
      read_value[COUNT_W-1:0] = pfc_high[read_addr[PRIO_W-1:0]];
    end else if (read_addr[15:3] == ADDR_PFC_LOW[15:3]) begin
      read_value[COUNT_W-1:0] = pfc_low[read_addr[PRIO_W-1:0]];
    end else if (read_addr[15:5] == ADDR_CREDIT_LIMIT[15:5]) begin
      read_value[LIMIT_W-1:0] = credit_limit[read_addr[QUEUE_W-1:0]];
    end else if (read_addr[15:5] == ADDR_QUEUE_LENGTH[15:5]) begin
      read_value[COUNT_W-1:0] = status.queue_length[read_addr[QUEUE_W-1:0]];
    end else if (read_addr[15:5] == ADDR_CREDIT_COUNT[15:5]) begin
      read_value[CREDIT_W-1:0] = status.credit_count[read_addr[QUEUE_W-1:0]];
    end else begin
      case (read_addr)
        ADDR_ID:                read_value = ID_VALUE;
        ADDR_BANK_ENABLE:       read_value[15:0] = bank_enable;
        ADDR_WATCHDOG_PERIOD:   read_value[15:0] = watchdog_period;
        ADDR_ERROR_INJECT:      read_value[4:0] = {inject_link, 2'b00, inject_data};
        ADDR_ERROR_STATUS:      read_value[3:0] = error_status;
        ADDR_FREE_COUNT:        read_value[COUNT_W-1:0] = status.free_count;
        ADDR_DROP_ADMIT:        read_value[STAT_W-1:0] = status.drop_admit;
        ADDR_DROP_NO_CELL:      read_value[STAT_W-1:0] = status.drop_no_cell;
        ADDR_DROP_LINK_FULL:    read_value[STAT_W-1:0] = status.drop_link_full;
        ADDR_DROP_MGMT:         read_value[STAT_W-1:0] = drop_mgmt;
        ADDR_ECC_CORRECTED:     read_value[STAT_W-1:0] = ecc_corrected_count;
        ADDR_ECC_UNCORRECTABLE: read_value[STAT_W-1:0] = ecc_uncorrectable_count;
        ADDR_LINK_LOST:         read_value[STAT_W-1:0] = status.link_lost;
        ADDR_DRAINED:           read_value[STAT_W-1:0] = status.drained;
        default:                read_mapped = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // Reply queue
  // ==========================================================================
  logic [63:0]          queue_data [REPLY_DEPTH];
  logic                 queue_err  [REPLY_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 admit;

  assign admit = mgmt_valid & reply_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_count   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      reply_new     <= 1'b0;
    end else begin
      reply_count <= reply_count + (POINTER_W+1)'(admit) - (POINTER_W+1)'(reply_pop);
      if (read_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (reply_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      reply_new <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      queue_data[write_pointer] <= {read_value, read_tag, 7'b0, read_write, read_addr};
      queue_err[write_pointer]  <= ~read_mapped;
    end
  end

  assign reply_data = queue_data[read_pointer];
  assign reply_err  = queue_err[read_pointer];

endmodule
