// ============================================================================
// tm_queue_mgr.sv -- packet chains, splices, queue chains and chases
// ============================================================================

module tm_queue_mgr
  import tm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Link stage, cycle 0: cells as allocated
  input  logic [PORTS-1:0]                      cell_valid,
  input  logic [PORTS-1:0]                      cell_ok,
  input  logic [PORTS-1:0]                      cell_first,
  input  logic [PORTS-1:0]                      cell_eop,
  input  logic [PORTS-1:0][ADDR_W-1:0]          cell_addr,
  input  logic [PORTS-1:0][QUEUE_W-1:0]         cell_queue,
  input  logic [PORTS-1:0][QUEUES-1:0]          cell_queue_hot,
  input  logic [PORTS-1:0][PORTS-1:0]           same_queue,
  input  logic [PORTS-1:0][QUEUES-1:0]          next_queue_hot,
  input  logic [PORTS-1:0]                      next_first,
  input  logic [PORTS-1:0]                      cell_epoch,

  // Discard state for the allocator
  output logic [PORTS-1:0]                      drop_state,
  output logic [PORTS-1:0]                      drop_epoch,

  // Link writes of the cycle, a packet link and four splices per ingress port
  output logic [LINK_RAMS-1:0][PORTS*LINK_WRITES-1:0][LINK_WRITES-1:0] source_lane,
  output logic [PORTS*LINK_WRITES-1:0][ADDR_W-1:0] source_cell,
  output logic [PORTS*LINK_WRITES-1:0][LINK_W-1:0] source_entry,
  input  logic [LINK_RAMS-1:0][LINK_WRITES:1]   link_space,
  output logic [LINK_RAMS-1:0][LINK_WRITES:1]   link_requested,
  input  logic                                  inject_link,
  output logic                                  inject_link_taken,

  // Cells freed without a walk, and cells accepted
  output logic [PORTS-1:0]                      direct_free,
  output logic [PORTS-1:0]                      accepted,
  output logic [PORTS-1:0][PRIO_W-1:0]          accepted_prio,
  output logic [2:0]                            drop_no_cell_step,
  output logic [2:0]                            drop_link_full_step,

  // Scheduler
  input  logic [QUEUES-1:0]                     dequeue,
  input  logic [QUEUES-1:0]                     dequeue_second,
  input  logic [QUEUES-1:0]                     close_taken,
  input  logic [CHANNELS-1:0]                   sel_valid,
  input  logic [CHANNELS-1:0][QUEUE_W-1:0]      sel_queue,
  input  logic [CHANNELS-1:0][1:0]              sel_chain,
  output logic [QUEUES-1:0][COUNT_W-1:0]        queue_length,
  output logic [QUEUES-1:0]                     queue_nonempty,
  output logic [QUEUES-1:0]                     queue_blocked,
  output logic [QUEUES-1:0]                     queue_close,
  output logic [QUEUES-1:0][1:0][ADDR_W-1:0]    head_cell,
  output logic [QUEUES-1:0][1:0][PORT_W-1:0]    head_ingress,
  output logic [QUEUES-1:0][1:0]                head_chain,
  output logic [QUEUES-1:0][1:0]                head_ready,

  // Chase results, the cycle after the read
  input  logic [CHANNELS-1:0]                   chase_return,
  input  logic [CHANNELS-1:0][LINK_W-1:0]       chase_entry,

  // Watchdog
  input  logic [QUEUES-1:0]                     drain_request,
  output logic [QUEUES-1:0]                     drain_taken,

  // Link parity flush, and the snapshot that takes its cells
  output logic                                  flush_event,
  output logic                                  flush_clear,
  output logic [PRIO_W-1:0]                     flush_clear_prio,

  // Discard jobs for the walker
  output logic [PORTS-1:0]                      job_valid,
  output logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0] job_head,
  output logic [PORTS-1:0][COUNT_W-1:0]         job_count,
  output logic [PORTS-1:0]                      job_link_full,
  output logic [PORTS-1:0][PRIO_W-1:0]          job_prio,
  input  logic [PORTS-1:0]                      job_take,

  // Drain and flush jobs for the walker
  output logic                                  snap_valid,
  output logic                                  snap_flush,
  output logic [QUEUE_W-1:0]                    snap_queue,
  output logic [CHAINS-1:0][ADDR_W-1:0]         snap_head,
  output logic [CHAINS-1:0][PORT_W-1:0]         snap_ingress,
  output logic [CHAINS-1:0]                     snap_broken,
  output logic [COUNT_W-1:0]                    snap_count,
  input  logic                                  snap_take
);

  localparam int SOURCES = PORTS * LINK_WRITES;

  function automatic logic [2:0] macro_of(input logic [ADDR_W-1:0] address);
    return {address[ADDR_W-1 -: PART_W], address[ROW_W]};
  endfunction

  // Chain numbers as one-hot vectors, so that sums modulo 4 are rotations
  function automatic logic [CHAINS-1:0] chain_hot(input logic [1:0] chain);
    return CHAINS'(1) << chain;
  endfunction

  function automatic logic [1:0] chain_number(input logic [CHAINS-1:0] hot);
    return {hot[3] | hot[2], hot[3] | hot[1]};
  endfunction

  // Short counts saturate at 7, which decides every test of a chain
  function automatic logic [2:0] short_of(input logic [COUNT_W-1:0] value);
    return (value[COUNT_W-1:3] != '0) ? 3'd7 : value[2:0];
  endfunction

  function automatic logic [2:0] short_sum(input logic [5:0] value);
    return (value > 6'd7) ? 3'd7 : value[2:0];
  endfunction

  function automatic logic [CHAINS-1:0] hot_add(input logic [CHAINS-1:0] x, input logic [CHAINS-1:0] y);
    logic [CHAINS-1:0] sum;
    for (int c = 0; c < CHAINS; c++) begin
      sum[c] = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        sum[c] = sum[c] | (x[(c - k + CHAINS) % CHAINS] & y[k]);
      end
    end
    return sum;
  endfunction

  function automatic logic [LINK_W-1:0] make_entry(input logic next_sop, input logic [PORT_W-1:0] ingress, input logic [ADDR_W-1:0] next);
    link_t entry;
    entry.next     = next;
    entry.ingress  = ingress;
    entry.next_sop = next_sop;
    entry.parity   = ^{next_sop, ingress, next};
    return entry;
  endfunction

  typedef struct packed {
    logic [CHAINS-1:0]              append;
    logic [CHAINS-1:0]              filled;
    logic [CHAINS-1:0][ADDR_W-1:0]  tail;
  } view_t;

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [QUEUES-1:0][COUNT_W-1:0]              length;
  logic [QUEUES-1:0][1:0]                      next_chain;
  logic [QUEUES-1:0][CHAINS-1:0]               next_hot;
  logic [QUEUES-1:0][1:0]                      append_chain;
  logic [QUEUES-1:0][CHAINS-1:0][ADDR_W-1:0]   head;
  logic [QUEUES-1:0][CHAINS-1:0]               head_sop;
  logic [QUEUES-1:0][CHAINS-1:0][PORT_W-1:0]   head_port;
  logic [QUEUES-1:0][CHAINS-1:0][ADDR_W-1:0]   tail;
  logic [QUEUES-1:0]                           hold;
  logic [QUEUES-1:0]                           flush_pending;
  logic [QUEUES-1:0][CHAINS-1:0]               broken;
  logic [QUEUES-1:0]                           close_owed;
  logic [QUEUES-1:0]                           dequeued_last;
  logic [QUEUES-1:0]                           dequeued_two_last;
  logic [QUEUES-1:0][CHAINS-1:0]               chase_wait;
  logic [QUEUES-1:0]                           nonempty;
  logic [QUEUES-1:0][1:0]                      ready;

  // ==========================================================================
  // Splice register
  // ==========================================================================

  // Accepted splices are registered per port and reach the queue state one
  // edge later, which keeps the queue multiplexers and adders out of the
  // splice loop. The next cycle's plan takes them from here, and the chains
  // they filled count as occupied meanwhile.
  logic [PORTS-1:0]                            spliced_valid;
  logic [PORTS-1:0][QUEUES-1:0]                spliced_hot;
  logic [PORTS-1:0][COUNT_W-1:0]               spliced_count;
  logic [PORTS-1:0][CHAINS-1:0]                spliced_append;
  logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0]    spliced_tail;
  logic [PORTS-1:0][CHAINS-1:0]                spliced_cover;
  logic [PORTS-1:0][CHAINS-1:0]                spliced_direct;
  logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0]    spliced_head;
  logic [PORTS-1:0][CHAINS-1:0]                spliced_sop;

  logic [QUEUES-1:0][CHAINS-1:0]               covered_last;
  logic [QUEUES-1:0]                           pending_valid;
  logic [QUEUES-1:0][1:0]                      pending_port;
  logic [QUEUES-1:0][PORTS-1:0][COUNT_W-1:0]   pending_part;
  logic [QUEUES-1:0][COUNT_W-1:0]              length_sum;
  logic [QUEUES-1:0][COUNT_W-1:0]              length_less;
  logic [QUEUES-1:0][COUNT_W-1:0]              length_less_two;
  logic [QUEUES-1:0][COUNT_W-1:0]              added;
  logic [QUEUES-1:0][COUNT_W-1:0]              added_sum;
  logic [QUEUES-1:0][2:0]                      short_total;

  // The spliced cells are summed into added first and into length at the
  // next edge, so that no adder follows another. Chain occupancy reads
  // both through short_total.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      covered_last[q]  = '0;
      pending_valid[q] = 1'b0;
      pending_port[q]  = '0;
      for (int i = 0; i < PORTS; i++) begin
        pending_part[q][i] = '0;
        if (spliced_valid[i] & spliced_hot[i][q]) begin
          covered_last[q]    = covered_last[q] | spliced_cover[i];
          pending_part[q][i] = spliced_count[i];
          pending_valid[q]   = 1'b1;
          pending_port[q]    = 2'(i);
        end
      end
      added_sum[q]   = pending_part[q][0] + pending_part[q][1] + pending_part[q][2] + pending_part[q][3];
      length_sum[q]  = length[q] + added[q];
      length_less[q] = length_sum[q] - COUNT_W'(1);
      length_less_two[q] = length_sum[q] - COUNT_W'(2);
      short_total[q] = short_sum(6'(short_of(length[q])) + 6'(short_of(added[q])));
    end
  end

  logic                                        snap_go;
  logic [QUEUE_W-1:0]                          snap_go_queue;
  logic [QUEUES-1:0]                           snap_go_hot;
  logic [QUEUES-1:0]                           snap_pick_hot;
  logic                                        snap_pick;
  logic [QUEUE_W-1:0]                          snap_pick_queue;

  // The watchdog request is dropped at the edge that takes the snapshot
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      drain_taken[q] = snap_go & snap_go_hot[q];
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_length[q]   = length[q];
      queue_nonempty[q] = nonempty[q];
      queue_blocked[q]  = hold[q];
      queue_close[q]    = close_owed[q];
      head_chain[q]     = next_chain[q];
      head_ready[q]     = ready[q];
      head_cell[q]      = '0;
      head_ingress[q]   = '0;
      for (int c = 0; c < CHAINS; c++) begin
        head_cell[q][0]    = head_cell[q][0] | ({ADDR_W{next_hot[q][c]}} & head[q][c]);
        head_ingress[q][0] = head_ingress[q][0] | ({PORT_W{next_hot[q][c]}} & head_port[q][c]);
        head_cell[q][1]    = head_cell[q][1] | ({ADDR_W{next_hot[q][c]}} & head[q][(c + 1) % CHAINS]);
        head_ingress[q][1] = head_ingress[q][1] | ({PORT_W{next_hot[q][c]}} & head_port[q][(c + 1) % CHAINS]);
      end
    end
  end

  // ==========================================================================
  // Packet state per ingress port
  // ==========================================================================

  logic [PORTS-1:0]                            building;
  logic [PORTS-1:0]                            dropping;
  logic [PORTS-1:0]                            drop_link_full;
  logic [PORTS-1:0][COUNT_W-1:0]               packet_count;
  logic [PORTS-1:0][CHAINS+1:1]                packet_least;
  logic [PORTS-1:0][CHAINS-1:0]                packet_next;
  logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0]    packet_head;
  logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0]    packet_tail;

  assign drop_state = dropping;

  // ==========================================================================
  // Cells of the cycle, assuming every one is accepted
  // ==========================================================================

  logic [PORTS-1:0]                            in_packet;
  logic [PORTS-1:0]                            linking;
  logic [PORTS-1:0]                            splicing;
  logic [PORTS-1:0][COUNT_W-1:0]               count_before;
  logic [PORTS-1:0][CHAINS+1:1]                least_before;
  logic [PORTS-1:0][CHAINS-1:0]                chain_now;
  logic [PORTS-1:0][QUEUE_W-1:0]               queue_now;
  logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0]    final_head;
  logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0]    final_tail;
  logic [PORTS-1:0][COUNT_W-1:0]               final_count;
  logic [PORTS-1:0][CHAINS-1:0]                final_mod;
  logic [PORTS-1:0][CHAINS-1:0]                final_holds;
  logic [PORTS-1:0][2:0]                       final_short;

  // The count is also kept as flags (at least 1 to 5 cells) and the
  // chain as a one-hot vector, both worked out a cycle ahead for the next
  // cell of each port, so that the splice plan starts from registers. They
  // take this cycle's cell as linked, because a refused cell leaves its
  // port without a packet.
  // The packet link of the next cell goes to the tail of its chain, which
  // this cycle's cell never changes, so its target is registered too.
  logic [PORTS-1:0][CHAINS+1:1]                least_next;
  logic [PORTS-1:0][CHAINS-1:0]                chain_next;
  logic [PORTS-1:0][ADDR_W-1:0]                link_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      least_next <= '0;
      chain_next <= {PORTS{CHAINS'(1)}};
      link_next  <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        logic [CHAINS-1:0] chain;
        if (next_first[i]) begin
          least_next[i] <= '0;
          chain = CHAINS'(1);
        end else if (linking[i]) begin
          least_next[i] <= {least_before[i][CHAINS:1], 1'b1};
          chain = final_mod[i];
        end else begin
          least_next[i] <= packet_least[i];
          chain = packet_next[i];
        end
        chain_next[i] <= chain;
        link_next[i]  <= '0;
        for (int k = 0; k < CHAINS; k++) begin
          if (chain[k]) begin
            link_next[i] <= packet_tail[i][k];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      in_packet[i]    = cell_valid[i] & (cell_first[i] ? ~job_valid[i] : building[i]);
      linking[i]      = in_packet[i] & cell_ok[i];
      splicing[i]     = linking[i] & cell_eop[i];
      count_before[i] = cell_first[i] ? '0 : packet_count[i];
      least_before[i] = least_next[i];
      chain_now[i]    = chain_next[i];
      queue_now[i]    = cell_queue[i];
      final_count[i]  = count_before[i] + COUNT_W'(1);
      final_mod[i]    = {chain_now[i][CHAINS-2:0], chain_now[i][CHAINS-1]};
      final_holds[i]  = {least_before[i][CHAINS-1:1], 1'b1};
      final_short[i]  = 3'd1 + 3'(least_before[i][1]) + 3'(least_before[i][2]) + 3'(least_before[i][3]) + 3'(least_before[i][4]) + 3'(least_before[i][5]);
      for (int k = 0; k < CHAINS; k++) begin
        logic at_count;
        at_count = (k == 0) ? ~least_before[i][1] : (least_before[i][k] & ~least_before[i][k+1]);
        final_head[i][k] = at_count ? cell_addr[i] : packet_head[i][k];
        final_tail[i][k] = chain_now[i][k] ? cell_addr[i] : packet_tail[i][k];
      end
    end
  end

  // ==========================================================================
  // Queue view for the next cycle's cells
  // ==========================================================================

  // The queue of every cell is known a cycle ahead, so its state is read
  // and registered then, as it stands after this edge's updates. A dequeue
  // at this edge only changes the dequeued chain, so both outcomes are kept
  // and the next cycle picks the outcome of its one or two dequeues. Splices
  // of this cycle come in through the
  // splice register.
  logic [PORTS-1:0][CHAINS-1:0]               view_append;
  logic [PORTS-1:0][CHAINS-1:0]               view_turn;
  logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0]   view_tail;
  logic [PORTS-1:0][CHAINS-1:0]               view_filled;
  logic [PORTS-1:0][1:0]                      view_long;
  logic [PORTS-1:0][CHAINS-1:0]               view_chain;
  logic [PORTS-1:0]                           view_assumed;
  logic [PORTS-1:0][1:0]                      view_assumed_port;
  logic [PORTS-1:0]                           refused_last;

  logic [QUEUES-1:0][CHAINS-1:0]              filled_after;
  logic [QUEUES-1:0][5:0]                     short_length;
  logic [QUEUES-1:0][2:0]                     short_after;
  logic [QUEUES-1:0]                          snapped;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [PORTS-1:0][5:0] part;
      for (int i = 0; i < PORTS; i++) begin
        part[i] = (spliced_valid[i] & spliced_hot[i][q]) ? 6'(short_of(spliced_count[i])) : '0;
      end
      short_length[q] = 6'(short_total[q]) + part[0] + part[1] + part[2] + part[3];
      for (int c = 0; c < CHAINS; c++) begin
        logic [1:0] place;
        place              = 2'(c) - next_chain[q];
        filled_after[q][c] = short_length[q] > 6'(place);
      end
      short_after[q] = short_sum(short_length[q]);
      snapped[q]    = (snap_go & snap_go_hot[q]) | (snap_pick & snap_pick_hot[q]);
      if (snapped[q]) begin
        filled_after[q] = '0;
        short_after[q]  = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      logic [CHAINS-1:0]             append_value;
      logic [CHAINS-1:0][ADDR_W-1:0] tail_value;
      logic [CHAINS-1:0]             filled_value;
      logic [CHAINS-1:0]             chain_value;
      logic                          assumed_value;
      logic [1:0]                    assumed_port;
      logic [5:0]                    short_value;
      logic [PORTS-1:0][5:0]         short_part;
      logic [CHAINS-1:0]             cover_value;
      append_value = '0;
      tail_value   = '0;
      filled_value = '0;
      chain_value  = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (next_queue_hot[i][q]) begin
          append_value = append_value | chain_hot(snapped[q] ? 2'd0 : append_chain[q]);
          tail_value   = tail_value | tail[q];
          filled_value = filled_value | filled_after[q];
          chain_value  = chain_value | chain_hot(next_chain[q]);
        end
      end
      // Splices registered in this cycle reach the queue state at this edge
      for (int j = 0; j < PORTS; j++) begin
        if (spliced_valid[j] & ((spliced_hot[j] & next_queue_hot[i]) != '0) & ((spliced_hot[j] & next_queue_hot[i] & snapped) == '0)) begin
          append_value = spliced_append[j];
          tail_value   = spliced_tail[j];
        end
      end
      // Splices planned in this cycle are taken as accepted. A refusal among
      // them is found in the next cycle, which then refuses the splices
      // planned on top of it.
      assumed_value = 1'b0;
      assumed_port  = '0;
      short_value   = '0;
      short_part    = '0;
      cover_value   = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (next_queue_hot[i][q]) begin
          short_value = short_value | 6'(short_after[q]);
        end
      end
      for (int j = 0; j < PORTS; j++) begin
        if (splicing[j] & ~cascade[j] & ((cell_queue_hot[j] & next_queue_hot[i]) != '0) & ~(snap_pick & ((next_queue_hot[i] & snap_pick_hot) != '0))) begin
          assumed_value = 1'b1;
          assumed_port  = 2'(j);
          append_value  = view_after[j].append;
          tail_value    = view_after[j].tail;
          cover_value   = cover_value | splice_cover[j];
          short_part[j] = 6'(final_short[j]);
        end
      end
      short_value = short_value + short_part[0] + short_part[1] + short_part[2] + short_part[3];
      view_assumed[i]      <= assumed_value;
      view_assumed_port[i] <= assumed_port;
      view_append[i] <= append_value;
      view_turn[i]   <= append_value;
      view_tail[i]   <= tail_value;
      view_filled[i] <= filled_value | cover_value;
      view_long[i]   <= {short_value > 6'd5, short_value > 6'd4};
      view_chain[i]  <= chain_value;
    end
  end

  // ==========================================================================
  // Splice plans, lower ingress port first
  // ==========================================================================

  view_t [PORTS-1:0]                        view_before;
  view_t [PORTS-1:0]                        view_after;
  logic  [PORTS-1:0][CHAINS-1:0]            splice_write;
  logic  [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0] splice_target;
  logic  [PORTS-1:0][CHAINS-1:0]            splice_direct;
  logic  [PORTS-1:0][CHAINS-1:0][CHAINS-1:0] splice_place;
  logic  [PORTS-1:0][CHAINS-1:0]            splice_cover;
  logic  [PORTS-1:0][CHAINS-1:0]            chain_write;
  logic  [PORTS-1:0][CHAINS-1:0][LINK_RAMS-1:0] chain_macro;

  // splice_place[i][c][k]: queue chain c takes packet chain k of port i.
  // The earlier splices of the same queue in the cycle act on one view, so
  // the view of each port is built from that view and those splices side
  // by side, not through the views of the ports in between.
  always_comb begin
    logic [PORTS-1:0][CHAINS-1:0]              base_filled;
    logic [PORTS-1:0][PORTS-1:0]               ahead;
    logic [PORTS-1:0][CHAINS-1:0][ADDR_W-1:0]  new_tail;
    logic [PORTS-1:0][CHAINS-1:0]              wide_append;
    view_before   = '0;
    view_after    = '0;
    splice_write  = '0;
    splice_direct = '0;
    splice_target = '0;
    splice_place  = '0;
    splice_cover  = '0;
    new_tail      = '0;

    // Queue view and the earlier splices of the same queue
    for (int i = 0; i < PORTS; i++) begin
      logic [CHAINS-1:0] second_chain;
      second_chain   = {view_chain[i][CHAINS-2:0], view_chain[i][CHAINS-1]};
      base_filled[i] = view_filled[i];
      if ((cell_queue_hot[i] & dequeued_last) != '0) begin
        base_filled[i] = (base_filled[i] & ~view_chain[i]) | (view_chain[i] & {CHAINS{view_long[i][0]}});
      end
      if ((cell_queue_hot[i] & dequeued_two_last) != '0) begin
        base_filled[i] = (base_filled[i] & ~second_chain) | (second_chain & {CHAINS{view_long[i][1]}});
      end
      for (int j = 0; j < PORTS; j++) begin
        ahead[i][j] = (j < i) & splicing[j] & same_queue[j][i];
      end
    end

    // Append chain of each port: the view's, turned by the earlier splices
    for (int i = 0; i < PORTS; i++) begin
      logic [PORTS-1:0][CHAINS-1:0] turn;
      for (int j = 0; j < PORTS; j++) begin
        turn[j] = ahead[i][j] ? final_mod[j] : CHAINS'(1);
      end
      view_before[i].append = hot_add(view_append[i], hot_add(hot_add(turn[0], turn[1]), turn[2]));
      view_after[i].append  = hot_add(view_before[i].append, final_mod[i]);
    end

    // Chains that each packet covers, and its tails by queue chain. The
    // wide turns of the tails take a copy of the append register of their
    // own, which halves its load.
    for (int i = 0; i < PORTS; i++) begin
      logic [PORTS-1:0][CHAINS-1:0] turn;
      for (int j = 0; j < PORTS; j++) begin
        turn[j] = ahead[i][j] ? final_mod[j] : CHAINS'(1);
      end
      wide_append[i] = hot_add(view_turn[i], hot_add(hot_add(turn[0], turn[1]), turn[2]));
      for (int c = 0; c < CHAINS; c++) begin
        for (int k = 0; k < CHAINS; k++) begin
          splice_place[i][c][k] = view_before[i].append[(c - k + CHAINS) % CHAINS];
          splice_cover[i][c]    = splice_cover[i][c] | (splice_place[i][c][k] & final_holds[i][k]);
          new_tail[i][c]        = new_tail[i][c] | ({ADDR_W{wide_append[i][(c - k + CHAINS) % CHAINS]}} & final_tail[i][k]);
        end
      end
    end

    // Tails and filled chains each port finds, the latest splice first
    for (int i = 0; i < PORTS; i++) begin
      view_before[i].tail   = view_tail[i];
      view_before[i].filled = base_filled[i];
      for (int j = 0; j < PORTS; j++) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (ahead[i][j] & splice_cover[j][c]) begin
            view_before[i].tail[c]   = new_tail[j][c];
            view_before[i].filled[c] = 1'b1;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        view_after[i].tail[c]   = splice_cover[i][c] ? new_tail[i][c] : view_before[i].tail[c];
        view_after[i].filled[c] = view_before[i].filled[c] | splice_cover[i][c];
        chain_write[i][c]       = splicing[i] & splice_cover[i][c] & view_before[i].filled[c];
        chain_macro[i][c]       = LINK_RAMS'(1) << macro_of(view_before[i].tail[c]);
      end
      for (int k = 0; k < CHAINS; k++) begin
        logic filled;
        filled = 1'b0;
        for (int c = 0; c < CHAINS; c++) begin
          filled              = filled | (splice_place[i][c][k] & view_before[i].filled[c]);
          splice_target[i][k] = splice_target[i][k] | ({ADDR_W{wide_append[i][(c - k + CHAINS) % CHAINS]}} & view_before[i].tail[c]);
        end
        splice_write[i][k]  = splicing[i] & final_holds[i][k] & filled;
        splice_direct[i][k] = splicing[i] & final_holds[i][k] & ~filled;
      end
    end
  end

  // ==========================================================================
  // Link write sources and their space
  // ==========================================================================

  logic [SOURCES-1:0]                      source_request;
  logic [SOURCES-1:0]                      inject_here;
  logic [SOURCES-1:0][LINK_RAMS-1:0]       source_macro;
  logic [PORTS-1:0][LINK_RAMS-1:0]         macro_fits;
  logic [PORTS-1:0]                        port_fits;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      source_request[LINK_WRITES*i] = linking[i] & least_before[i][CHAINS];
      source_cell[LINK_WRITES*i]    = link_next[i];
      source_entry[LINK_WRITES*i]   = make_entry(1'b0, PORT_W'(i), cell_addr[i]);
      for (int k = 0; k < CHAINS; k++) begin
        source_request[LINK_WRITES*i+1+k] = splice_write[i][k];
        source_cell[LINK_WRITES*i+1+k]    = splice_target[i][k];
        source_entry[LINK_WRITES*i+1+k]   = make_entry(k == 0, PORT_W'(i), final_head[i][k]);
      end
    end

    // The first requested write of the cycle takes the parity injection
    inject_here = '0;
    for (int s = SOURCES-1; s >= 0; s--) begin
      if (source_request[s]) begin
        inject_here = '0;
        inject_here[s] = inject_link;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (inject_here[s]) begin
        source_entry[s][LINK_W-1] = ~source_entry[s][LINK_W-1];
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      source_macro[s] = LINK_RAMS'(1) << macro_of(source_cell[s]);
    end
  end

  // Writes are ranked per macro in source order. Every write of a port fits
  // when the writes at each of its macros, counted up to and including its
  // own, do not exceed the space there, so the ports are judged whole and
  // the ranks serve only to place the writes in their queue. Counts are
  // thermometer codes (at least 1 to 6 writes), which add without carries.
  function automatic logic [LINK_WRITES+1:1] count_add(input logic [LINK_WRITES+1:1] x, input logic [LINK_WRITES+1:1] y);
    logic [LINK_WRITES+1:1] sum;
    for (int k = 1; k <= LINK_WRITES + 1; k++) begin
      sum[k] = x[k] | y[k];
      for (int j = 1; j < k; j++) begin
        sum[k] = sum[k] | (x[j] & y[k-j]);
      end
    end
    return sum;
  endfunction

  function automatic logic [LINK_WRITES+1:1] count_of(input logic [LINK_WRITES-1:0] bits);
    logic [LINK_WRITES+1:1] low;
    logic [LINK_WRITES+1:1] high;
    low  = count_add((LINK_WRITES+1)'(bits[0]), (LINK_WRITES+1)'(bits[1]));
    high = count_add((LINK_WRITES+1)'(bits[2]), (LINK_WRITES+1)'(bits[3]));
    return count_add(count_add(low, high), (LINK_WRITES+1)'(bits[4]));
  endfunction

  always_comb begin
    for (int m = 0; m < LINK_RAMS; m++) begin
      logic [PORTS-1:0][LINK_WRITES-1:0] here;
      logic [PORTS-1:0][LINK_WRITES+1:1] own;
      logic [PORTS-1:0][LINK_WRITES+1:1] prior;
      logic [PORTS-1:0][LINK_WRITES+1:1] upto;
      logic [LINK_WRITES+1:1]            space_over;
      // A port's own count takes its splice writes by queue chain, which
      // needs no turn of the queue view. Ranks take them by packet chain.
      for (int i = 0; i < PORTS; i++) begin
        logic [LINK_WRITES-1:0] by_chain;
        by_chain[0] = source_request[LINK_WRITES*i] & source_macro[LINK_WRITES*i][m];
        for (int c = 0; c < CHAINS; c++) begin
          by_chain[1+c] = chain_write[i][c] & chain_macro[i][c][m];
        end
        for (int k = 0; k < LINK_WRITES; k++) begin
          here[i][k] = source_request[LINK_WRITES*i+k] & source_macro[LINK_WRITES*i+k][m];
        end
        own[i] = count_of(by_chain);
      end
      prior[0] = '0;
      prior[1] = own[0];
      prior[2] = count_add(own[0], own[1]);
      prior[3] = count_add(prior[2], own[2]);
      upto[0]  = own[0];
      upto[1]  = prior[2];
      upto[2]  = prior[3];
      upto[3]  = count_add(prior[2], count_add(own[2], own[3]));
      link_requested[m] = upto[3][LINK_WRITES:1];

      // space_over[k]: a count of k writes does not fit
      space_over = {1'b1, ~link_space[m]};
      for (int i = 0; i < PORTS; i++) begin
        macro_fits[i][m] = ~own[i][1] | ((upto[i] & space_over) == '0);
      end

      // Lane of each write: the writes prior it at this macro
      for (int i = 0; i < PORTS; i++) begin
        for (int k = 0; k < LINK_WRITES; k++) begin
          logic [LINK_WRITES+1:1] rank;
          rank = prior[i];
          for (int t = 0; t < k; t++) begin
            rank = count_add(rank, (LINK_WRITES+1)'(here[i][t]));
          end
          source_lane[m][LINK_WRITES*i+k][0] = here[i][k] & ~rank[1];
          for (int r = 1; r < LINK_WRITES; r++) begin
            source_lane[m][LINK_WRITES*i+k][r] = here[i][k] & rank[r] & ~rank[r+1];
          end
        end
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      port_fits[i] = &macro_fits[i];
    end
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // A splice planned after a refused splice of the same queue is refused
  // too, because its plan assumed the earlier packet in front of it. The
  // splices of one queue in one cycle are judged together, each behind
  // every earlier one.
  logic [SOURCES-1:0] source_enqueue;
  logic [PORTS-1:0] writes_fit;
  logic [PORTS-1:0] own_fit;
  logic [PORTS-1:0] cell_accept;
  logic [PORTS-1:0] cascade;
  logic [PORTS-1:0] refuse_no_cell;
  logic [PORTS-1:0] refuse_link;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      cascade[i] = splicing[i] & view_assumed[i] & refused_last[view_assumed_port[i]];
      own_fit[i] = port_fits[i] & ~cascade[i];
    end
    for (int i = 0; i < PORTS; i++) begin
      writes_fit[i] = own_fit[i];
      for (int j = 0; j < i; j++) begin
        if (splicing[i] & splicing[j] & same_queue[j][i] & ~own_fit[j]) begin
          writes_fit[i] = 1'b0;
        end
      end
      cell_accept[i]    = linking[i] & writes_fit[i];
      refuse_no_cell[i] = in_packet[i] & ~cell_ok[i];
      refuse_link[i]    = linking[i] & ~writes_fit[i];
    end

    for (int s = 0; s < SOURCES; s++) begin
      source_enqueue[s] = source_request[s] & cell_accept[s/LINK_WRITES];
    end
    inject_link_taken = |(inject_here & source_enqueue);
  end

  // ==========================================================================
  // Drops, frees and counts
  // ==========================================================================

  logic [PORTS-1:0] stray;
  logic [PORTS-1:0] stray_link_full;

  always_comb begin
    logic [2:0] no_cell;
    logic [2:0] link_full;
    no_cell   = '0;
    link_full = '0;
    for (int i = 0; i < PORTS; i++) begin
      stray[i]           = cell_valid[i] & ~in_packet[i];
      stray_link_full[i] = (cell_first[i] & job_valid[i]) ? job_link_full[i] : drop_link_full[i];
      direct_free[i]     = cell_valid[i] & cell_ok[i] & ~cell_accept[i];
      accepted[i]        = cell_accept[i];
      accepted_prio[i]   = queue_now[i][PRIO_W-1:0];
      if (refuse_no_cell[i] | (stray[i] & ~stray_link_full[i])) begin
        no_cell = no_cell + 3'd1;
      end
      if (refuse_link[i] | (stray[i] & stray_link_full[i])) begin
        link_full = link_full + 3'd1;
      end
    end
    drop_no_cell_step   = no_cell;
    drop_link_full_step = link_full;
  end

  // ==========================================================================
  // Packet state update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building       <= '0;
      dropping       <= '0;
      drop_link_full <= '0;
      drop_epoch     <= '0;
      packet_count   <= '0;
      packet_least   <= '0;
      packet_next    <= {PORTS{CHAINS'(1)}};
      job_valid      <= '0;
      job_count      <= '0;
      job_link_full  <= '0;
      job_prio       <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        if (job_take[i]) begin
          job_valid[i] <= 1'b0;
        end

        // The packet chains follow every linking cell. A refused cell ends
        // its packet, so what it leaves there is never used.
        if (linking[i]) begin
          packet_count[i] <= final_count[i];
          packet_least[i] <= {least_before[i][CHAINS:1], 1'b1};
          packet_next[i]  <= final_mod[i];
        end

        if (cell_accept[i]) begin
          building[i]     <= ~cell_eop[i];
          dropping[i]     <= 1'b0;
        end else if (refuse_no_cell[i] | refuse_link[i]) begin
          building[i]       <= 1'b0;
          dropping[i]       <= ~cell_eop[i];
          drop_link_full[i] <= refuse_link[i];
          drop_epoch[i]     <= cell_epoch[i];
          if (least_before[i][1]) begin
            job_valid[i]     <= 1'b1;
            job_count[i]     <= count_before[i];
            job_link_full[i] <= refuse_link[i];
            job_prio[i]      <= queue_now[i][PRIO_W-1:0];
          end
        end else if (stray[i]) begin
          if (cell_first[i]) begin
            dropping[i]       <= ~cell_eop[i];
            drop_link_full[i] <= stray_link_full[i];
            drop_epoch[i]     <= cell_epoch[i];
          end else if (cell_eop[i]) begin
            dropping[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (linking[i]) begin
        packet_head[i] <= final_head[i];
        packet_tail[i] <= final_tail[i];
      end
      if ((refuse_no_cell[i] | refuse_link[i]) & least_before[i][1]) begin
        job_head[i] <= packet_head[i];
      end
    end
  end

  // ==========================================================================
  // Chase pipeline
  // ==========================================================================

  logic [CHANNELS-1:0]               chase_valid;
  logic [CHANNELS-1:0][QUEUE_W-1:0]  chase_queue;
  logic [CHANNELS-1:0][1:0]          chase_chain;
  logic [CHANNELS-1:0][QUEUES-1:0]   chase_hot;
  logic [CHANNELS-1:0][CHAINS-1:0]   chase_chain_hot;

  // The chase is needed only if the chain still holds a cell once the
  // dequeue is done, otherwise the entry is stale and is not checked. The
  // queue has already moved past the cells dequeued with this one, so its
  // distance from the new head (1 or 2) says how many of them to count
  // back in: the chain goes on when those and the remaining cells reach
  // five.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chase_valid     <= '0;
      chase_queue     <= '0;
      chase_chain     <= '0;
      chase_hot       <= '0;
      chase_chain_hot <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        logic [1:0] distance;
        logic [2:0] remaining;
        distance  = next_chain[sel_queue[ch]] - sel_chain[ch];
        remaining = short_total[sel_queue[ch]];
        chase_hot[ch]       <= QUEUES'(1) << sel_queue[ch];
        chase_chain_hot[ch] <= CHAINS'(1) << sel_chain[ch];
        chase_valid[ch]     <= sel_valid[ch] & ((remaining > 3'd3) | ((remaining == 3'd3) & distance[1]) | covered_last[sel_queue[ch]][sel_chain[ch]]);
        chase_queue[ch]     <= sel_queue[ch];
        chase_chain[ch]     <= sel_chain[ch];
      end
    end
  end

  logic  [CHANNELS-1:0] chase_live;
  logic  [CHANNELS-1:0] chase_bad;
  link_t [CHANNELS-1:0] chase_link;

  // A head is loaded whatever its parity, which keeps the parity tree out
  // of the head registers' enables. A bad entry holds its queue at the
  // same edge and marks the chain broken, so that head is never granted
  // and the walker skips it.
  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      chase_link[ch] = chase_entry[ch];
      chase_live[ch] = chase_valid[ch] & chase_return[ch];
      chase_bad[ch]  = chase_live[ch] & (^chase_entry[ch]);
    end
    flush_event = |chase_bad;
  end

  // ==========================================================================
  // Drain and flush snapshots
  // ==========================================================================

  // The lowest ready queue is taken, also as a one-hot vector. A queue
  // under snapshot is still held, but no pick is made in that cycle.
  logic [QUEUES-1:0] snap_ready;

  always_comb begin
    snap_pick       = 1'b0;
    snap_pick_queue = '0;
    for (int q = QUEUES-1; q >= 0; q--) begin
      snap_ready[q] = hold[q] & ~dequeued_last[q];
      if (snap_ready[q]) begin
        snap_pick       = 1'b1;
        snap_pick_queue = QUEUE_W'(q);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      snap_pick_hot[q] = snap_ready[q] & ((snap_ready & ((QUEUES'(1) << q) - QUEUES'(1))) == '0);
    end
    snap_pick = snap_pick & ~snap_go & ~snap_settle & (~snap_valid | snap_take);
  end

  // The count is summed a cycle after the snapshot, and only then is the
  // job offered to the walker.
  logic                          snap_settle;
  logic [COUNT_W-1:0]            snap_length;
  logic [COUNT_W-1:0]            snap_length_added;
  logic [PORTS-1:0][COUNT_W-1:0] snap_added;

  // A due queue is held only when its snapshot can follow at once, so that
  // it is never blocked while earlier drains are walked. Drains start one
  // at a time, when no queue is held and the snapshot register is free or
  // taken in this cycle, and the due queues take turns.
  logic                 start_free;
  logic [QUEUES-1:0]    start_hot;
  logic [QUEUE_W-1:0]   start_turn;
  logic [QUEUE_W-1:0]   start_queue;
  logic                 start_found;

  always_comb begin
    logic [2*QUEUES-1:0] doubled;
    logic [QUEUES-1:0]   turned;
    start_free  = ~snap_go & ~snap_settle & (~snap_valid | snap_take) & (hold == '0);
    doubled     = {drain_request, drain_request} >> start_turn;
    turned      = doubled[QUEUES-1:0];
    start_found = 1'b0;
    start_queue = '0;
    for (int k = QUEUES-1; k >= 0; k--) begin
      if (turned[k]) begin
        start_found = 1'b1;
        start_queue = start_turn + QUEUE_W'(k);
      end
    end
    start_hot = (start_free & start_found) ? (QUEUES'(1) << start_queue) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_turn <= '0;
    end else if (start_free & start_found) begin
      start_turn <= start_queue + QUEUE_W'(1);
    end
  end

  // A flush clears the PFC counters of its priority in its snapshot cycle,
  // so the clear covers exactly the cells that the flush walk frees without
  // a decrement, also those that join the blocked queue while an earlier
  // snapshot waits for the walker. The counters add a cell one edge after
  // its acceptance, so the cells of the splice register are cleared here
  // and those accepted now are counted after the clear.
  always_comb begin
    flush_clear      = snap_go & ((snap_go_hot & flush_pending) != '0);
    flush_clear_prio = snap_go_queue[PRIO_W-1:0];
  end

  // Heads set directly by the registered splices land at the snapshot edge,
  // so the snapshot takes them from the splice register.
  logic [CHAINS-1:0][ADDR_W-1:0] snap_source_head;
  logic [CHAINS-1:0][PORT_W-1:0] snap_source_port;
  logic [CHAINS-1:0]             snap_source_sop;

  always_comb begin
    for (int j = 0; j < CHAINS; j++) begin
      logic [1:0] c;
      c = next_chain[snap_go_queue] + 2'(j);
      snap_source_head[j] = head[snap_go_queue][c];
      snap_source_port[j] = head_port[snap_go_queue][c];
      snap_source_sop[j]  = head_sop[snap_go_queue][c];
      for (int i = 0; i < PORTS; i++) begin
        if (spliced_valid[i] & spliced_hot[i][snap_go_queue] & spliced_direct[i][c]) begin
          snap_source_head[j] = spliced_head[i][c];
          snap_source_port[j] = PORT_W'(i);
          snap_source_sop[j]  = spliced_sop[i][c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_go       <= 1'b0;
      snap_go_queue <= '0;
      snap_go_hot   <= '0;
      snap_settle   <= 1'b0;
      snap_length   <= '0;
      snap_length_added <= '0;
      snap_added    <= '0;
      snap_valid    <= 1'b0;
      snap_flush    <= 1'b0;
      snap_queue    <= '0;
      snap_count    <= '0;
      snap_broken   <= '0;
      snap_head     <= '0;
      snap_ingress  <= '0;
    end else begin
      snap_go       <= snap_pick;
      snap_go_queue <= snap_pick_queue;
      snap_go_hot   <= snap_pick_hot;
      if (snap_take) begin
        snap_valid <= 1'b0;
      end
      snap_settle <= snap_go;
      if (snap_settle) begin
        snap_valid <= 1'b1;
        snap_count <= snap_length + snap_length_added + snap_added[0] + snap_added[1] + snap_added[2] + snap_added[3];
      end
      if (snap_go) begin
        snap_flush  <= flush_pending[snap_go_queue];
        snap_queue  <= snap_go_queue;
        snap_length       <= length[snap_go_queue];
        snap_length_added <= added[snap_go_queue];
        for (int i = 0; i < PORTS; i++) begin
          snap_added[i] <= (spliced_valid[i] & spliced_hot[i][snap_go_queue]) ? spliced_count[i] : '0;
        end
        for (int j = 0; j < CHAINS; j++) begin
          snap_head[j]    <= snap_source_head[j];
          snap_ingress[j] <= snap_source_port[j];
          snap_broken[j]  <= broken[snap_go_queue][next_chain[snap_go_queue] + 2'(j)];
        end
      end
    end
  end

  // ==========================================================================
  // Queue update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spliced_valid  <= '0;
      spliced_hot    <= '0;
      spliced_count  <= '0;
      spliced_direct <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        spliced_valid[i] <= cell_accept[i] & cell_eop[i];
        spliced_hot[i]   <= cell_queue_hot[i];
        spliced_count[i] <= final_count[i];
        for (int c = 0; c < CHAINS; c++) begin
          logic direct;
          direct = 1'b0;
          for (int k = 0; k < CHAINS; k++) begin
            direct = direct | (splice_direct[i][k] & splice_place[i][c][k]);
          end
          spliced_direct[i][c] <= direct;
        end
      end
    end
  end

  // Heads of the chains that a splice fills directly, by queue chain
  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      spliced_append[i] <= view_after[i].append;
      spliced_tail[i]   <= view_after[i].tail;
      spliced_cover[i]  <= splice_cover[i];
      for (int c = 0; c < CHAINS; c++) begin
        logic [ADDR_W-1:0] head_value;
        head_value = '0;
        for (int k = 0; k < CHAINS; k++) begin
          head_value = head_value | ({ADDR_W{splice_place[i][c][k]}} & final_head[i][k]);
        end
        spliced_head[i][c] <= head_value;
        spliced_sop[i][c]  <= splice_place[i][c][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length        <= '0;
      added         <= '0;
      next_chain    <= '0;
      next_hot      <= {QUEUES{CHAINS'(1)}};
      append_chain  <= '0;
      hold          <= '0;
      flush_pending <= '0;
      broken        <= '0;
      close_owed    <= '0;
      dequeued_last <= '0;
      dequeued_two_last <= '0;
      chase_wait    <= '0;
      refused_last  <= '0;
      nonempty      <= '0;
      ready         <= '0;
    end else begin
      dequeued_last     <= dequeue;
      dequeued_two_last <= dequeue & dequeue_second;
      refused_last      <= splicing & ~cell_accept;
      for (int q = 0; q < QUEUES; q++) begin
        logic               snap_here;
        logic               two;
        logic [COUNT_W-1:0] base_length;
        snap_here = snap_go & snap_go_hot[q];
        two       = dequeue[q] & dequeue_second[q];

        // The splice register of the snapshot cycle is part of the snapshot
        if (snap_here) begin
          append_chain[q] <= '0;
          base_length     = '0;
        end else begin
          if (pending_valid[q]) begin
            append_chain[q] <= chain_number(spliced_append[pending_port[q]]);
            tail[q]         <= spliced_tail[pending_port[q]];
          end
          base_length = dequeue[q] ? (two ? length_less_two[q] : length_less[q]) : length_sum[q];
        end

        if (snap_here) begin
          next_chain[q] <= '0;
          next_hot[q]   <= CHAINS'(1);
        end else if (two) begin
          next_chain[q] <= next_chain[q] + 2'd2;
          next_hot[q]   <= {next_hot[q][CHAINS-3:0], next_hot[q][CHAINS-1:CHAINS-2]};
        end else if (dequeue[q]) begin
          next_chain[q] <= next_chain[q] + 2'd1;
          next_hot[q]   <= {next_hot[q][CHAINS-2:0], next_hot[q][CHAINS-1]};
        end
        length[q] <= base_length;
        added[q]  <= snap_here ? '0 : added_sum[q];

        // The same outcomes as tests of the new counts, worked out for no,
        // one and two dequeues beside the adders, so that the scheduler
        // starts from registers. Every splice adds one cell or more. A
        // chain dequeued in this cycle has its next head registered three
        // edges later, so it is marked for the next cycle, and none of the
        // two head slots after this edge can be a chain dequeued now.
        begin
          logic [CHAINS-1:0] waiting;
          logic [2:0]        stays;
          logic [2:0]        first;
          logic [2:0]        second;
          for (int o = 0; o < CHAINS; o++) begin
            waiting[o] = 1'b0;
            for (int c = 0; c < CHAINS; c++) begin
              waiting[o] = waiting[o] | (next_hot[q][c] & chase_wait[q][(c + o) % CHAINS]);
            end
          end
          for (int n = 0; n < 3; n++) begin
            stays[n]  = (short_total[q] > 3'(n)) | pending_valid[q];
            first[n]  = (short_length[q] > 6'(n)) & ~waiting[n];
            second[n] = first[n] & (short_length[q] > 6'(n + 1)) & ~waiting[n + 1];
          end
          if (snap_here) begin
            nonempty[q]   <= 1'b0;
            ready[q]      <= '0;
            chase_wait[q] <= '0;
          end else if (two) begin
            nonempty[q]   <= stays[2];
            ready[q]      <= {second[2], first[2]};
            chase_wait[q] <= next_hot[q] | {next_hot[q][CHAINS-2:0], next_hot[q][CHAINS-1]};
          end else if (dequeue[q]) begin
            nonempty[q]   <= stays[1];
            ready[q]      <= {second[1], first[1]};
            chase_wait[q] <= next_hot[q];
          end else begin
            nonempty[q]   <= stays[0];
            ready[q]      <= {second[0], first[0]};
            chase_wait[q] <= '0;
          end
        end

        // Hold, flush and closing cell
        if (snap_here) begin
          hold[q]          <= 1'b0;
          flush_pending[q] <= 1'b0;
          broken[q]        <= '0;
          if (((length[q] != '0) | (added[q] != '0) | pending_valid[q]) & (broken[q][next_chain[q]] | ~snap_source_sop[0])) begin
            close_owed[q] <= 1'b1;
          end
        end else begin
          for (int ch = 0; ch < CHANNELS; ch++) begin
            if (chase_bad[ch] & chase_hot[ch][q]) begin
              hold[q]                    <= 1'b1;
              flush_pending[q]           <= 1'b1;
              broken[q][chase_chain[ch]] <= 1'b1;
            end
          end
          if (start_hot[q]) begin
            hold[q] <= 1'b1;
          end
        end
        if (close_taken[q]) begin
          close_owed[q] <= 1'b0;
        end
      end
    end
  end

  // Chase results by egress port and chain parity. The two cells that a
  // port is granted in one cycle lie on neighbouring chains, so each
  // route carries one result at most and every head has a single source.
  logic  [PORTS-1:0][1:0]             route_valid;
  logic  [PORTS-1:0][1:0][QUEUES-1:0] route_hot;
  logic  [PORTS-1:0][1:0][CHAINS-1:0] route_chain_hot;
  link_t [PORTS-1:0][1:0]             route_link;

  always_comb begin
    route_valid     = '0;
    route_hot       = '0;
    route_chain_hot = '0;
    route_link      = '0;
    for (int e = 0; e < PORTS; e++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          logic hit;
          hit = chase_live[ch] & (chase_queue[ch][QUEUE_W-1 -: PORT_W] == PORT_W'(e)) & (chase_chain[ch][0] == 1'(parity));
          route_valid[e][parity]     = route_valid[e][parity] | hit;
          route_hot[e][parity]       = route_hot[e][parity] | ({QUEUES{hit}} & chase_hot[ch]);
          route_chain_hot[e][parity] = route_chain_hot[e][parity] | ({CHAINS{hit}} & chase_chain_hot[ch]);
          route_link[e][parity]      = route_link[e][parity] | ({LINK_W{hit}} & chase_link[ch]);
        end
      end
    end
  end

  // Heads: direct set by a splice into an empty chain, or a chase result
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (route_valid[q / PRIOS][c % 2] & route_hot[q / PRIOS][c % 2][q] & route_chain_hot[q / PRIOS][c % 2][c]) begin
          head[q][c]      <= route_link[q / PRIOS][c % 2].next;
          head_sop[q][c]  <= route_link[q / PRIOS][c % 2].next_sop;
          head_port[q][c] <= route_link[q / PRIOS][c % 2].ingress;
        end
        for (int i = 0; i < PORTS; i++) begin
          if (spliced_valid[i] & spliced_direct[i][c] & spliced_hot[i][q]) begin
            head[q][c]      <= spliced_head[i][c];
            head_sop[q][c]  <= spliced_sop[i][c];
            head_port[q][c] <= PORT_W'(i);
          end
        end
      end
    end
  end

endmodule
