// ============================================================================
// tm_walker.sv -- frees drained, flushed and discarded chains
// ============================================================================

module tm_walker
  import tm_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Discard jobs, one per ingress port
  input  logic [PORTS-1:0]                         job_valid,
  input  logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0] job_head,
  input  logic [PORTS-1:0][COUNT_W-1:0]            job_count,
  input  logic [PORTS-1:0]                         job_link_full,
  input  logic [PORTS-1:0][PRIO_W-1:0]             job_prio,
  output logic [PORTS-1:0]                         job_take,

  // Drain or flush job of one queue
  input  logic                                     snap_valid,
  input  logic                                     snap_flush,
  input  logic [QUEUE_W-1:0]                       snap_queue,
  input  logic [CHAINS-1:0][ADDR_W-1:0]            snap_head,
  input  logic [CHAINS-1:0][PORT_W-1:0]            snap_ingress,
  input  logic [CHAINS-1:0]                        snap_broken,
  input  logic [COUNT_W-1:0]                       snap_count,
  output logic                                     snap_take,

  // Link read port, lowest priority
  output logic                                     walk_request,
  output logic [ADDR_W-1:0]                        walk_cell,
  input  logic                                     walk_grant,
  input  logic                                     walk_return,
  input  logic [LINK_W-1:0]                        walk_entry,

  // Freed cell
  input  logic [PARTS*SUB_BANKS-1:0]               free_room,
  output logic                                     free_valid,
  output logic [ADDR_W-1:0]                        free_cell,
  output logic                                     pfc_valid,
  output logic [PORT_W-1:0]                        pfc_ingress,
  output logic [PRIO_W-1:0]                        pfc_prio,

  // Events
  output logic                                     drained_step,
  output logic                                     lost_step,
  output logic                                     no_cell_step,
  output logic                                     link_full_step,
  output logic                                     parity_event
);

  localparam logic [1:0] KIND_DISCARD = 2'd0;
  localparam logic [1:0] KIND_DRAIN   = 2'd1;
  localparam logic [1:0] KIND_FLUSH   = 2'd2;

  // ==========================================================================
  // Walk state
  // ==========================================================================

  logic                            active;
  logic [1:0]                      kind;
  logic                            link_full;
  logic [PRIO_W-1:0]               prio;
  logic [CHAINS-1:0][ADDR_W-1:0]   head;
  logic [CHAINS-1:0][PORT_W-1:0]   port;
  logic [CHAINS-1:0]               pending;
  logic [CHAINS-1:0]               broken;
  logic [COUNT_W-1:0]              remaining;
  logic [1:0]                      position;
  logic [1:0]                      read_chain;

  // ==========================================================================
  // One step per cycle
  // ==========================================================================

  logic              busy;
  logic              need_read;
  logic              room;
  logic              step;
  logic              step_lost;
  logic [ADDR_W-1:0] walk_head;

  // The head under the position is kept in a register of its own, because
  // it fans out to the read ports of every link macro.
  always_comb begin
    logic [BANK_W-1:0] bank;
    bank      = walk_head[ROW_W +: BANK_W];
    room      = free_room[int'(walk_head[ADDR_W-1 -: PART_W]) * SUB_BANKS + int'(bank)];
    busy      = active & (remaining != '0);
    need_read = remaining > COUNT_W'(CHAINS);
  end

  assign walk_request = busy & ~pending[position] & ~broken[position] & need_read & room;
  assign walk_cell    = walk_head;

  always_comb begin
    step_lost = busy & ~pending[position] & broken[position];
    step      = busy & ~pending[position] & ~broken[position] & room & (~need_read | walk_grant);

    free_valid     = step;
    free_cell      = walk_head;
    pfc_valid      = step & (kind != KIND_FLUSH);
    pfc_ingress    = port[position];
    pfc_prio       = prio;
    drained_step   = step & (kind == KIND_DRAIN);
    no_cell_step   = step & (kind == KIND_DISCARD) & ~link_full;
    link_full_step = step & (kind == KIND_DISCARD) & link_full;
    lost_step      = step_lost;
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  link_t returned;
  logic  return_good;

  assign returned     = walk_entry;
  assign return_good  = walk_return & ~(^walk_entry);
  assign parity_event = walk_return & (^walk_entry);

  // ==========================================================================
  // Job selection: queue snapshots first, then ports in order
  // ==========================================================================

  logic idle;
  logic [PORTS-1:0] port_pick;

  always_comb begin
    idle      = ~active | ((remaining == '0) & (pending == '0));
    snap_take = idle & snap_valid;
    port_pick = '0;
    for (int i = PORTS-1; i >= 0; i--) begin
      if (job_valid[i]) begin
        port_pick    = '0;
        port_pick[i] = 1'b1;
      end
    end
    job_take = (idle & ~snap_valid) ? port_pick : '0;
  end

  logic                            active_next;
  logic [1:0]                      kind_next;
  logic                            link_full_next;
  logic [PRIO_W-1:0]               prio_next;
  logic [CHAINS-1:0][ADDR_W-1:0]   head_next;
  logic [CHAINS-1:0][PORT_W-1:0]   port_next;
  logic [CHAINS-1:0]               pending_next;
  logic [CHAINS-1:0]               broken_next;
  logic [COUNT_W-1:0]              remaining_next;
  logic [1:0]                      position_next;
  logic [1:0]                      read_chain_next;

  always_comb begin
    active_next     = active;
    kind_next       = kind;
    link_full_next  = link_full;
    prio_next       = prio;
    head_next       = head;
    port_next       = port;
    pending_next    = pending;
    broken_next     = broken;
    remaining_next  = remaining;
    position_next   = position;
    read_chain_next = read_chain;
    if (snap_take) begin
      active_next    = 1'b1;
      kind_next      = snap_flush ? KIND_FLUSH : KIND_DRAIN;
      link_full_next = 1'b0;
      prio_next      = snap_queue[PRIO_W-1:0];
      head_next      = snap_head;
      port_next      = snap_ingress;
      pending_next   = '0;
      broken_next    = snap_broken;
      remaining_next = snap_count;
      position_next  = '0;
    end else if (job_take != '0) begin
      active_next   = 1'b1;
      kind_next     = KIND_DISCARD;
      pending_next  = '0;
      broken_next   = '0;
      position_next = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (job_take[i]) begin
          link_full_next = job_link_full[i];
          prio_next      = job_prio[i];
          head_next      = job_head[i];
          port_next      = {CHAINS{PORT_W'(i)}};
          remaining_next = job_count[i];
        end
      end
    end else begin
      if (idle) begin
        active_next = 1'b0;
      end
      if (step | step_lost) begin
        remaining_next = remaining - COUNT_W'(1);
        position_next  = position + 2'd1;
      end
      if (walk_request & walk_grant & room) begin
        pending_next[position] = 1'b1;
        read_chain_next        = position;
      end
      if (return_good) begin
        head_next[read_chain]    = returned.next;
        port_next[read_chain]    = returned.ingress;
        pending_next[read_chain] = 1'b0;
      end
      if (parity_event) begin
        broken_next[read_chain]  = 1'b1;
        pending_next[read_chain] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      kind       <= KIND_DISCARD;
      link_full  <= 1'b0;
      prio       <= '0;
      head       <= '0;
      port       <= '0;
      pending    <= '0;
      broken     <= '0;
      remaining  <= '0;
      position   <= '0;
      read_chain <= '0;
      walk_head  <= '0;
    end else begin
      active     <= active_next;
      kind       <= kind_next;
      link_full  <= link_full_next;
      prio       <= prio_next;
      head       <= head_next;
      port       <= port_next;
      pending    <= pending_next;
      broken     <= broken_next;
      remaining  <= remaining_next;
      position   <= position_next;
      read_chain <= read_chain_next;
      walk_head  <= head_next[position_next];
    end
  end

endmodule
