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
  output logic [CHANNELS-1:0]        grant_valid,
  output logic [CHANNELS-1:0]        grant_bank,
  output logic [CHANNELS*ROW_W-1:0]  grant_row,
  output logic [CHANNELS*PORT_W-1:0] grant_egress,
  output logic [CHANNELS-1:0]        grant_second,
  output logic                       grant_reply,
  output logic [PORTS-1:0]           grant_close,
  output logic [PORTS*PRIO_W-1:0]    grant_close_prio,

  // Cells loaded into the eg_ registers
  input  logic [PORTS-1:0]           eg_sent,

  // Management
  input  logic                       reply_new,
  input  logic                       credit_adjust_valid,
  input  logic [QUEUE_W-1:0]         credit_adjust_queue,
  input  logic [CREDIT_W-1:0]        credit_adjust_delta,
  input  logic [LIMIT_W-1:0]         credit_adjust_limit,
  input  cfg_t                       cfg,
  output status_t                    status,

  // Flow control state, registered again at the west edge
  output logic [PORTS*PRIOS-1:0]     xoff
);

  localparam int LISTS      = PARTS * SUB_BANKS;
  localparam int PORT_LISTS = (SUB_BANKS + 1) / 2;
  localparam int SOURCES    = PORTS * LINK_WRITES;

  // ==========================================================================
  // Admission, cycles -3 and -2
  // ==========================================================================

  logic [QUEUES-1:0][COUNT_W-1:0] queue_length;
  logic [COUNT_W-1:0]             free_count;

  logic [PORTS-1:0]               req_valid;
  logic [PORTS-1:0]               req_first;
  logic [PORTS-1:0]               req_eop;
  logic [PORTS-1:0][BYTES_W-1:0]  req_bytes;
  logic [PORTS-1:0][QUEUE_W-1:0]  req_queue;
  logic [PORTS-1:0]               req_epoch;
  logic [2:0]                     drop_admit_step;

  tm_admission u_admission (
    .clk          (clk),
    .rst_n        (rst_n),
    .i0_valid     (i0_valid),
    .i0_sop       (i0_sop),
    .i0_eop       (i0_eop),
    .i0_bytes     (i0_bytes),
    .i0_prio      (i0_prio),
    .i0_dest      (i0_dest),
    .queue_length (queue_length),
    .free_count   (free_count),
    .exponent     (cfg.exponent),
    .req_valid    (req_valid),
    .req_first    (req_first),
    .req_eop      (req_eop),
    .req_bytes    (req_bytes),
    .req_queue    (req_queue),
    .req_epoch    (req_epoch),
    .drop_count   (drop_admit_step)
  );

  // ==========================================================================
  // Allocation, cycle -1
  // ==========================================================================

  logic [CHANNELS-1:0]               sel_valid;
  logic [CHANNELS-1:0]               channel_hold;
  logic [CHANNELS-1:0][ADDR_W-1:0]   sel_cell;
  logic [CHANNELS-1:0][QUEUE_W-1:0]  sel_queue;
  logic [CHANNELS-1:0][PORT_W-1:0]   sel_ingress;
  logic [CHANNELS-1:0][1:0]          sel_chain;

  logic [LISTS-1:0]               offer_valid;
  logic [LISTS-1:0][ROW_W-1:0]    offer_row;
  logic [LISTS-1:0]               pop;

  logic [PORTS-1:0]               drop_state;
  logic [PORTS-1:0]               drop_epoch;
  logic [PORTS-1:0]               cell_valid;
  logic [PORTS-1:0]               cell_ok;
  logic [PORTS-1:0]               cell_first;
  logic [PORTS-1:0]               cell_eop;
  logic [PORTS-1:0][ADDR_W-1:0]   cell_addr;
  logic [PORTS-1:0][QUEUE_W-1:0]  cell_queue;
  logic [PORTS-1:0][QUEUES-1:0]   cell_queue_hot;
  logic [PORTS-1:0][PORTS-1:0]    same_queue;
  logic [PORTS-1:0][QUEUES-1:0]   next_queue_hot;
  logic [PORTS-1:0]               next_first;
  logic [PORTS-1:0]               cell_epoch;

  tm_allocator u_allocator (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_first         (req_first),
    .req_eop           (req_eop),
    .req_bytes         (req_bytes),
    .req_queue         (req_queue),
    .req_epoch         (req_epoch),
    .drop_state        (drop_state),
    .drop_epoch        (drop_epoch),
    .offer_valid       (offer_valid),
    .offer_row         (offer_row),
    .pop               (pop),
    .sel_valid         (sel_valid),
    .sel_cell          (sel_cell),
    .bank_enable       (cfg.bank_enable[LISTS-1:0]),
    .inject_data       (cfg.inject_data),
    .inject_data_taken (status.inject_data_taken),
    .alloc_valid       (alloc_valid),
    .alloc_source      (alloc_source),
    .alloc_bank        (alloc_bank),
    .alloc_row         (alloc_row),
    .alloc_meta        (alloc_meta),
    .alloc_inject      (alloc_inject),
    .cell_valid        (cell_valid),
    .cell_ok           (cell_ok),
    .cell_first        (cell_first),
    .cell_eop          (cell_eop),
    .cell_addr         (cell_addr),
    .cell_queue        (cell_queue),
    .cell_queue_hot    (cell_queue_hot),
    .same_queue        (same_queue),
    .next_queue_hot    (next_queue_hot),
    .next_first        (next_first),
    .cell_epoch        (cell_epoch)
  );

  // ==========================================================================
  // Queue manager
  // ==========================================================================

  logic [LINK_RAMS-1:0][SOURCES-1:0][LINK_WRITES-1:0] source_lane;
  logic [SOURCES-1:0][ADDR_W-1:0]      source_cell;
  logic [SOURCES-1:0][LINK_W-1:0]      source_entry;
  logic [LINK_RAMS-1:0][LINK_WRITES:1] link_space;
  logic [LINK_RAMS-1:0][LINK_WRITES:1] link_requested;

  logic [PORTS-1:0]                   direct_free;
  logic [PORTS-1:0]                   accepted;
  logic [PORTS-1:0][PRIO_W-1:0]       accepted_prio;
  logic [2:0]                         drop_no_cell_step;
  logic [2:0]                         drop_link_full_step;

  logic [QUEUES-1:0]                  dequeue;
  logic [QUEUES-1:0]                  dequeue_second;
  logic [QUEUES-1:0]                  close_taken;
  logic [QUEUES-1:0][1:0]             credit_spent;
  logic [QUEUES-1:0]                  queue_nonempty;
  logic [QUEUES-1:0]                  queue_blocked;
  logic [QUEUES-1:0]                  queue_close;
  logic [QUEUES-1:0][1:0][ADDR_W-1:0] head_cell;
  logic [QUEUES-1:0][1:0][PORT_W-1:0] head_ingress;
  logic [QUEUES-1:0][1:0]             head_chain;
  logic [QUEUES-1:0][1:0]             head_ready;

  logic [CHANNELS-1:0]                chase_return;
  logic [CHANNELS-1:0][LINK_W-1:0]    chase_entry;

  logic [QUEUES-1:0]                  drain_request;
  logic [QUEUES-1:0]                  drain_taken;
  logic                               flush_event;
  logic                               flush_clear;
  logic [PRIO_W-1:0]                  flush_clear_prio;

  logic [PORTS-1:0]                   job_valid;
  logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0] job_head;
  logic [PORTS-1:0][COUNT_W-1:0]      job_count;
  logic [PORTS-1:0]                   job_link_full;
  logic [PORTS-1:0][PRIO_W-1:0]       job_prio;
  logic [PORTS-1:0]                   job_take;

  logic                               snap_valid;
  logic                               snap_flush;
  logic [QUEUE_W-1:0]                 snap_queue;
  logic [CHAINS-1:0][ADDR_W-1:0]      snap_head;
  logic [CHAINS-1:0][PORT_W-1:0]      snap_ingress;
  logic [CHAINS-1:0]                  snap_broken;
  logic [COUNT_W-1:0]                 snap_count;
  logic                               snap_take;

  tm_queue_mgr u_queue_mgr (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cell_valid          (cell_valid),
    .cell_ok             (cell_ok),
    .cell_first          (cell_first),
    .cell_eop            (cell_eop),
    .cell_addr           (cell_addr),
    .cell_queue          (cell_queue),
    .cell_queue_hot      (cell_queue_hot),
    .same_queue          (same_queue),
    .next_queue_hot      (next_queue_hot),
    .next_first          (next_first),
    .cell_epoch          (cell_epoch),
    .drop_state          (drop_state),
    .drop_epoch          (drop_epoch),
    .source_lane         (source_lane),
    .source_cell         (source_cell),
    .source_entry        (source_entry),
    .link_space          (link_space),
    .link_requested      (link_requested),
    .inject_link         (cfg.inject_link),
    .inject_link_taken   (status.inject_link_taken),
    .direct_free         (direct_free),
    .accepted            (accepted),
    .accepted_prio       (accepted_prio),
    .drop_no_cell_step   (drop_no_cell_step),
    .drop_link_full_step (drop_link_full_step),
    .dequeue             (dequeue),
    .dequeue_second      (dequeue_second),
    .close_taken         (close_taken),
    .sel_valid           (sel_valid),
    .sel_queue           (sel_queue),
    .sel_chain           (sel_chain),
    .queue_length        (queue_length),
    .queue_nonempty      (queue_nonempty),
    .queue_blocked       (queue_blocked),
    .queue_close         (queue_close),
    .head_cell           (head_cell),
    .head_ingress        (head_ingress),
    .head_chain          (head_chain),
    .head_ready          (head_ready),
    .chase_return        (chase_return),
    .chase_entry         (chase_entry),
    .drain_request       (drain_request),
    .drain_taken         (drain_taken),
    .flush_event         (flush_event),
    .flush_clear         (flush_clear),
    .flush_clear_prio    (flush_clear_prio),
    .job_valid           (job_valid),
    .job_head            (job_head),
    .job_count           (job_count),
    .job_link_full       (job_link_full),
    .job_prio            (job_prio),
    .job_take            (job_take),
    .snap_valid          (snap_valid),
    .snap_flush          (snap_flush),
    .snap_queue          (snap_queue),
    .snap_head           (snap_head),
    .snap_ingress        (snap_ingress),
    .snap_broken         (snap_broken),
    .snap_count          (snap_count),
    .snap_take           (snap_take)
  );

  // ==========================================================================
  // Scheduler and credits
  // ==========================================================================

  logic [QUEUES-1:0][CREDIT_W-1:0] credit_count;
  logic [QUEUES-1:0]               credit_ok;
  logic [QUEUES-1:0]               credit_two;

  tm_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .queue_nonempty   (queue_nonempty),
    .queue_blocked    (queue_blocked),
    .queue_close      (queue_close),
    .credit_ok        (credit_ok),
    .credit_two       (credit_two),
    .head_cell        (head_cell),
    .head_ingress     (head_ingress),
    .head_chain       (head_chain),
    .head_ready       (head_ready),
    .reply_new        (reply_new),
    .channel_hold     (channel_hold),
    .eg_sent          (eg_sent),
    .dequeue          (dequeue),
    .dequeue_second   (dequeue_second),
    .close_taken      (close_taken),
    .credit_spent     (credit_spent),
    .sel_valid        (sel_valid),
    .sel_cell         (sel_cell),
    .sel_queue        (sel_queue),
    .sel_ingress      (sel_ingress),
    .sel_chain        (sel_chain),
    .grant_valid      (grant_valid),
    .grant_bank       (grant_bank),
    .grant_row        (grant_row),
    .grant_egress     (grant_egress),
    .grant_second     (grant_second),
    .grant_reply      (grant_reply),
    .grant_close      (grant_close),
    .grant_close_prio (grant_close_prio)
  );

  tm_credit u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .c0_valid     (c0_valid),
    .c0_prio      (c0_prio),
    .credit_spent (credit_spent),
    .adjust_valid (credit_adjust_valid),
    .adjust_queue (credit_adjust_queue),
    .adjust_delta (credit_adjust_delta),
    .adjust_limit (credit_adjust_limit),
    .credit_count (credit_count),
    .credit_ok    (credit_ok),
    .credit_two   (credit_two)
  );

  tm_watchdog u_watchdog (
    .clk            (clk),
    .rst_n          (rst_n),
    .period         (cfg.watchdog_period),
    .queue_nonempty (queue_nonempty),
    .credit_ok      (credit_ok),
    .drain_taken    (drain_taken),
    .drain_request  (drain_request)
  );

  // ==========================================================================
  // Walker
  // ==========================================================================

  logic                walk_request;
  logic [ADDR_W-1:0]   walk_cell;
  logic                walk_grant;
  logic                walk_return;
  logic [LINK_W-1:0]   walk_entry;
  logic [LISTS-1:0]    walk_room;
  logic                walk_free;
  logic [ADDR_W-1:0]   walk_free_cell;
  logic                walk_pfc;
  logic [PORT_W-1:0]   walk_pfc_ingress;
  logic [PRIO_W-1:0]   walk_pfc_prio;
  logic                walk_drained;
  logic                walk_lost;
  logic                walk_no_cell;
  logic                walk_link_full;
  logic                walk_parity;

  tm_walker u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (job_valid),
    .job_head       (job_head),
    .job_count      (job_count),
    .job_link_full  (job_link_full),
    .job_prio       (job_prio),
    .job_take       (job_take),
    .snap_valid     (snap_valid),
    .snap_flush     (snap_flush),
    .snap_queue     (snap_queue),
    .snap_head      (snap_head),
    .snap_ingress   (snap_ingress),
    .snap_broken    (snap_broken),
    .snap_count     (snap_count),
    .snap_take      (snap_take),
    .walk_request   (walk_request),
    .walk_cell      (walk_cell),
    .walk_grant     (walk_grant),
    .walk_return    (walk_return),
    .walk_entry     (walk_entry),
    .free_room      (walk_room),
    .free_valid     (walk_free),
    .free_cell      (walk_free_cell),
    .pfc_valid      (walk_pfc),
    .pfc_ingress    (walk_pfc_ingress),
    .pfc_prio       (walk_pfc_prio),
    .drained_step   (walk_drained),
    .lost_step      (walk_lost),
    .no_cell_step   (walk_no_cell),
    .link_full_step (walk_link_full),
    .parity_event   (walk_parity)
  );

  // ==========================================================================
  // Free lists, one per sub-bank
  // ==========================================================================

  // A dequeued cell is released one edge after its selection, when its own
  // link read is done, so that a free-chain write of that cell can never be
  // forwarded to the read.
  logic [CHANNELS-1:0]             released;
  logic [CHANNELS-1:0][ADDR_W-1:0] released_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released      <= '0;
      released_cell <= '0;
    end else begin
      released      <= sel_valid;
      released_cell <= sel_cell;
    end
  end

  // A channel holds its dequeues while a recycle FIFO of one of its
  // sub-banks, counted with the cells already selected for it, nears its
  // limit. The hold comes through a register, so the scheduler starts from
  // registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_hold <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic hold;
        hold = 1'b0;
        for (int s = c % 2; s < SUB_BANKS; s += 2) begin
          hold = hold | free_hold[(c/2)*SUB_BANKS + s];
        end
        channel_hold[c] <= hold;
      end
    end
  end

  // Cells refused at the link stage return to their lists one edge later,
  // which keeps the acceptance away from the FIFO writes.
  logic [PORTS-1:0]               refused_free;
  logic [PORTS-1:0][ADDR_W-1:0]   refused_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_free <= '0;
      refused_cell <= '0;
    end else begin
      refused_free <= direct_free;
      refused_cell <= cell_addr;
    end
  end

  logic [LISTS-1:0]               free_hold;
  logic [LISTS-1:0]               push_request;
  logic [LISTS-1:0]               push_urgent;
  logic [LISTS-1:0][ADDR_W-1:0]   push_cell;
  logic [LISTS-1:0][LINK_W-1:0]   push_entry;
  logic [LISTS-1:0]               push_accept;
  logic [LISTS-1:0]               fetch_request;
  logic [LISTS-1:0][ADDR_W-1:0]   fetch_cell;
  logic [LISTS-1:0]               fetch_grant;
  logic [LISTS-1:0]               fetch_return;
  logic [LISTS-1:0][LINK_W-1:0]   fetch_entry;
  logic [LISTS-1:0]               list_parity;
  logic [LISTS-1:0][ROW_W:0]      list_lost;

  for (genvar g = 0; g < LISTS; g++) begin : g_free
    localparam int P = g / SUB_BANKS;
    localparam int S = g % SUB_BANKS;
    localparam int C = 2 * P + S % 2;

    logic [2:0]            free_valid;
    logic [2:0][ROW_W-1:0] free_row;
    logic [1:0]            arriving;

    // Cells selected or released for this sub-bank that its FIFO has not
    // taken yet
    always_comb begin
      arriving = 2'(sel_valid[C] & (sel_cell[C][ROW_W +: BANK_W] == BANK_W'(S)))
               + 2'(released[C] & (released_cell[C][ROW_W +: BANK_W] == BANK_W'(S)));
    end

    always_comb begin
      free_valid[0] = released[C] & (released_cell[C][ROW_W +: BANK_W] == BANK_W'(S));
      free_row[0]   = released_cell[C][ROW_W-1:0];
      free_valid[1] = 1'b0;
      free_row[1]   = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (refused_free[i] & (refused_cell[i][ADDR_W-1:ROW_W] == (PART_W+BANK_W)'(P * 4 + S))) begin
          free_valid[1] = 1'b1;
          free_row[1]   = refused_cell[i][ROW_W-1:0];
        end
      end
      free_valid[2] = walk_free & (walk_free_cell[ADDR_W-1:ROW_W] == (PART_W+BANK_W)'(P * 4 + S));
      free_row[2]   = walk_free_cell[ROW_W-1:0];
    end

    tm_free_list #(
      .PART (P),
      .BANK (S)
    ) u_list (
      .clk           (clk),
      .rst_n         (rst_n),
      .offer_valid   (offer_valid[g]),
      .offer_row     (offer_row[g]),
      .pop           (pop[g]),
      .free_valid    (free_valid),
      .free_row      (free_row),
      .arriving      (arriving),
      .walk_room     (walk_room[g]),
      .free_hold     (free_hold[g]),
      .push_request  (push_request[g]),
      .push_urgent   (push_urgent[g]),
      .push_cell     (push_cell[g]),
      .push_entry    (push_entry[g]),
      .push_accept   (push_accept[g]),
      .fetch_request (fetch_request[g]),
      .fetch_cell    (fetch_cell[g]),
      .fetch_grant   (fetch_grant[g]),
      .fetch_return  (fetch_return[g]),
      .fetch_entry   (fetch_entry[g]),
      .parity_event  (list_parity[g]),
      .lost_count    (list_lost[g])
    );
  end

  // ==========================================================================
  // Link macros, each with its write queue
  // ==========================================================================

  // The write queues learn a cycle late which cells were accepted
  logic [PORTS-1:0] accepted_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_last <= '0;
    end else begin
      accepted_last <= accepted;
    end
  end

  logic [LINK_RAMS-1:0]              walk_grants;
  logic [LINK_RAMS-1:0]              walk_returns;
  logic [LINK_RAMS-1:0]              deq_returns;
  logic [LINK_RAMS-1:0][LINK_W-1:0]  return_entry;

  for (genvar m = 0; m < LINK_RAMS; m++) begin : g_link
    localparam int P  = m / 2;
    localparam int S0 = m % 2;

    logic [PORT_LISTS-1:0]               port_fetch_request;
    logic [PORT_LISTS-1:0][ADDR_W-1:0]   port_fetch_cell;
    logic [PORT_LISTS-1:0]               port_fetch_grant;
    logic [PORT_LISTS-1:0]               port_fetch_return;
    logic [PORT_LISTS-1:0]               port_push_request;
    logic [PORT_LISTS-1:0]               port_push_urgent;
    logic [PORT_LISTS-1:0][ADDR_W-1:0]   port_push_cell;
    logic [PORT_LISTS-1:0][LINK_W-1:0]   port_push_entry;
    logic [PORT_LISTS-1:0]               port_push_accept;

    for (genvar k = 0; k < PORT_LISTS; k++) begin : g_list
      localparam int L = P * SUB_BANKS + S0 + 2 * k;
      assign port_fetch_request[k] = fetch_request[L];
      assign port_fetch_cell[k]    = fetch_cell[L];
      assign fetch_grant[L]        = port_fetch_grant[k];
      assign fetch_return[L]       = port_fetch_return[k];
      assign fetch_entry[L]        = return_entry[m];
      assign port_push_request[k]  = push_request[L];
      assign port_push_urgent[k]   = push_urgent[L];
      assign port_push_cell[k]     = push_cell[L];
      assign port_push_entry[k]    = push_entry[L];
      assign push_accept[L]        = port_push_accept[k];
    end

    tm_link_port #(
      .MACRO   (m),
      .SOURCES (SOURCES),
      .LISTS   (PORT_LISTS)
    ) u_link (
      .clk            (clk),
      .rst_n          (rst_n),
      .deq_valid      (sel_valid[m]),
      .deq_cell       (sel_cell[m]),
      .fetch_request  (port_fetch_request),
      .fetch_cell     (port_fetch_cell),
      .fetch_grant    (port_fetch_grant),
      .walk_request   (walk_request),
      .walk_cell      (walk_cell),
      .walk_grant     (walk_grants[m]),
      .return_deq     (deq_returns[m]),
      .return_fetch   (port_fetch_return),
      .return_walk    (walk_returns[m]),
      .return_entry   (return_entry[m]),
      .source_lane    (source_lane[m]),
      .accepted_last  (accepted_last),
      .source_cell    (source_cell),
      .source_entry   (source_entry),
      .space_least    (link_space[m]),
      .requested_least(link_requested[m]),
      .push_request   (port_push_request),
      .push_urgent    (port_push_urgent),
      .push_cell      (port_push_cell),
      .push_entry     (port_push_entry),
      .push_accept    (port_push_accept)
    );
  end

  always_comb begin
    walk_grant  = |walk_grants;
    walk_return = |walk_returns;
    walk_entry  = '0;
    for (int m = 0; m < LINK_RAMS; m++) begin
      if (walk_returns[m]) begin
        walk_entry = return_entry[m];
      end
    end
    chase_return = deq_returns;
    chase_entry  = return_entry;
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================

  logic [CHANNELS-1:0][PRIO_W-1:0] sel_prio;
  logic [PRIOS-1:0]                pfc_clear;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      sel_prio[c] = sel_queue[c][PRIO_W-1:0];
    end
  end

  // A flush snapshot and a walker parity error can meet in one cycle
  always_comb begin
    pfc_clear = '0;
    for (int k = 0; k < PRIOS; k++) begin
      pfc_clear[k] = (flush_clear & (flush_clear_prio == PRIO_W'(k)))
                   | (walk_parity & (walk_pfc_prio == PRIO_W'(k)));
    end
  end

  tm_pfc u_pfc (
    .clk          (clk),
    .rst_n        (rst_n),
    .add_valid    (accepted),
    .add_prio     (accepted_prio),
    .sent_valid   (sel_valid),
    .sent_ingress (sel_ingress),
    .sent_prio    (sel_prio),
    .walk_valid   (walk_pfc),
    .walk_ingress (walk_pfc_ingress),
    .walk_prio    (walk_pfc_prio),
    .clear        (pfc_clear),
    .pfc_high     (cfg.pfc_high),
    .pfc_low      (cfg.pfc_low),
    .xoff         (xoff)
  );

  // ==========================================================================
  // Free cell count
  // ==========================================================================

  // Freed, allocated and lost cells are counted first and added a cycle
  // later, which keeps the late acceptance and the link read data out of
  // the adder.
  logic [3:0]                freed_step;
  logic [2:0]                allocated_step;
  logic [LISTS-1:0][ROW_W:0] lost_part;
  logic [COUNT_W-1:0]        lost_step;

  always_comb begin
    lost_step = '0;
    for (int g = 0; g < LISTS; g++) begin
      lost_step = lost_step + COUNT_W'(lost_part[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count     <= COUNT_W'(CELLS);
      freed_step     <= '0;
      allocated_step <= '0;
      lost_part      <= '0;
    end else begin
      for (int g = 0; g < LISTS; g++) begin
        lost_part[g] <= list_parity[g] ? list_lost[g] : '0;
      end
      freed_step     <= 4'($countones(released)) + 4'($countones(refused_free)) + 4'(walk_free);
      allocated_step <= 3'($countones(alloc_valid));
      free_count     <= free_count + COUNT_W'(freed_step) - COUNT_W'(allocated_step) - lost_step;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // Drops at the link stage are counted one edge late
  logic [2:0]        link_no_cell_step;
  logic [2:0]        link_full_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_no_cell_step <= '0;
      link_full_step    <= '0;
    end else begin
      link_no_cell_step <= drop_no_cell_step;
      link_full_step    <= drop_link_full_step;
    end
  end

  logic [STAT_W-1:0] drop_admit;
  logic [STAT_W-1:0] drop_no_cell;
  logic [STAT_W-1:0] drop_link_full;
  logic [STAT_W-1:0] link_lost;
  logic [STAT_W-1:0] drained;

  tm_stat_counter u_drop_admit (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (drop_admit_step),
    .count (drop_admit)
  );

  tm_stat_counter u_drop_no_cell (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (link_no_cell_step + 3'(walk_no_cell)),
    .count (drop_no_cell)
  );

  tm_stat_counter u_drop_link_full (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (link_full_step + 3'(walk_link_full)),
    .count (drop_link_full)
  );

  tm_stat_counter u_link_lost (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (3'(walk_lost)),
    .count (link_lost)
  );

  tm_stat_counter u_drained (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (3'(walk_drained)),
    .count (drained)
  );

  always_comb begin
    status.queue_length      = queue_length;
    status.credit_count      = credit_count;
    status.free_count        = free_count;
    status.drop_admit        = drop_admit;
    status.drop_no_cell      = drop_no_cell;
    status.drop_link_full    = drop_link_full;
    status.link_lost         = link_lost;
    status.drained           = drained;
    status.link_parity_event = flush_event | walk_parity;
    status.free_parity_event = |list_parity;
  end

endmodule
