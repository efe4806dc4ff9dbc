// ============================================================================
// tm_allocator.sv -- partition and sub-bank choice for accepted cells
// ============================================================================

module tm_allocator
  import tm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Request register, cycle -1
  input  logic [PORTS-1:0]                    req_valid,
  input  logic [PORTS-1:0]                    req_first,
  input  logic [PORTS-1:0]                    req_eop,
  input  logic [PORTS-1:0][BYTES_W-1:0]       req_bytes,
  input  logic [PORTS-1:0][QUEUE_W-1:0]       req_queue,
  input  logic [PORTS-1:0]                    req_epoch,

  // Packets being discarded at the link stage
  input  logic [PORTS-1:0]                    drop_state,
  input  logic [PORTS-1:0]                    drop_epoch,

  // Free cells and the same-cycle read
  input  logic [PARTS*SUB_BANKS-1:0]          offer_valid,
  input  logic [PARTS*SUB_BANKS-1:0][ROW_W-1:0] offer_row,
  output logic [PARTS*SUB_BANKS-1:0]          pop,
  input  logic [CHANNELS-1:0]                 sel_valid,
  input  logic [CHANNELS-1:0][ADDR_W-1:0]     sel_cell,
  input  logic [PARTS*SUB_BANKS-1:0]          bank_enable,

  input  logic [1:0]                          inject_data,
  output logic                                inject_data_taken,

  // Allocation register, cycle 0
  output logic [PARTS-1:0]                    alloc_valid,
  output logic [PARTS*PORT_W-1:0]             alloc_source,
  output logic [PARTS*BANK_W-1:0]             alloc_bank,
  output logic [PARTS*ROW_W-1:0]              alloc_row,
  output logic [PARTS*META_W-1:0]             alloc_meta,
  output logic [PARTS*2-1:0]                  alloc_inject,

  // Link stage, cycle 0
  output logic [PORTS-1:0]                    cell_valid,
  output logic [PORTS-1:0]                    cell_ok,
  output logic [PORTS-1:0]                    cell_first,
  output logic [PORTS-1:0]                    cell_eop,
  output logic [PORTS-1:0][ADDR_W-1:0]        cell_addr,
  output logic [PORTS-1:0][QUEUE_W-1:0]       cell_queue,
  output logic [PORTS-1:0][QUEUES-1:0]        cell_queue_hot,
  output logic [PORTS-1:0][PORTS-1:0]         same_queue,
  output logic [PORTS-1:0][QUEUES-1:0]        next_queue_hot,
  output logic [PORTS-1:0]                    next_first,
  output logic [PORTS-1:0]                    cell_epoch
);

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      next_queue_hot[i] = QUEUES'(1) << req_queue[i];
    end
    next_first = req_first;
  end

  // ==========================================================================
  // Usable sub-banks and partitions
  // ==========================================================================

  // A sub-bank is usable when neither read channel of its partition reads
  // it in this cycle. The best sub-bank is found for each value of bank[0],
  // so that the port given the partition only picks one of two.
  logic [PARTS-1:0][SUB_BANKS-1:0] usable;
  logic [PARTS-1:0]                part_usable;
  logic [PARTS-1:0][1:0]           side_usable;
  logic [PARTS-1:0][1:0][BANK_W-1:0] side_bank;
  logic [PARTS-1:0][1:0]           bank_pointer;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int s = 0; s < SUB_BANKS; s++) begin
        logic read;
        read = sel_valid[2*p + s%2] & (sel_cell[2*p + s%2][ROW_W +: BANK_W] == BANK_W'(s));
        usable[p][s] = offer_valid[p*SUB_BANKS+s] & bank_enable[p*SUB_BANKS+s] & ~read;
      end

      // Rotating choice of sub-bank on each side of the partition
      side_usable[p] = '0;
      side_bank[p]   = '0;
      for (int j = SUB_BANKS-1; j >= 0; j--) begin
        int s;
        s = (int'(bank_pointer[p]) + j) % SUB_BANKS;
        if (usable[p][s]) begin
          side_usable[p][s%2] = 1'b1;
          side_bank[p][s%2]   = BANK_W'(s);
        end
      end
      part_usable[p] = side_usable[p] != '0;
    end
  end

  // ==========================================================================
  // Cells to partitions
  // ==========================================================================

  logic [PORTS-1:0] wants;
  logic [1:0]       port_pointer;
  logic [1:0]       part_pointer;
  logic [2:0]       part_step;
  logic [1:0]       part_turn;
  logic [15:0]      part_lfsr;

  // The partitions' pointer runs through an order of eight steps in which
  // every partition stands once at an even and once at an odd step, and so
  // does its distance from the ports' pointer, so that in every eight
  // cycles in which all four ports send, each port is given each partition
  // twice. The order is turned by a number from 0 to 3 that is drawn anew
  // for every eight steps from the two low bits of a 16-bit maximal-length
  // shift register (x^16 + x^15 + x^13 + x^4 + 1), which takes two steps a
  // cycle. A queue whose cells arrive in step with the order is thus given
  // the partitions at random rather than one of them, and the turns repeat
  // only after 65,535 orders.
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
  endfunction

  function automatic logic [1:0] part_order(input logic [2:0] step);
    case (step)
      3'd0:    return 2'd0;
      3'd1:    return 2'd2;
      3'd2:    return 2'd1;
      3'd3:    return 2'd3;
      3'd4:    return 2'd2;
      3'd5:    return 2'd0;
      3'd6:    return 2'd3;
      default: return 2'd1;
    endcase
  endfunction

  logic [PORTS-1:0] granted;
  logic [PORTS-1:0][PART_W-1:0] granted_part;

  always_comb begin
    logic [2:0] port_rank [PORTS];
    logic [2:0] part_rank [PARTS];
    logic [2:0] seen;
    for (int i = 0; i < PORTS; i++) begin
      wants[i] = req_valid[i] & ~(~req_first[i] & drop_state[i] & (drop_epoch[i] == req_epoch[i]));
    end

    // Every rank is cleared before the rotated stores below, so that no rank
    // reads its own old value, which a reader of the RTL takes for a loop.
    for (int i = 0; i < PORTS; i++) begin
      port_rank[i] = '0;
    end
    for (int p = 0; p < PARTS; p++) begin
      part_rank[p] = '0;
    end

    seen = '0;
    for (int j = 0; j < PORTS; j++) begin
      int i;
      i = (int'(port_pointer) + j) % PORTS;
      port_rank[i] = seen;
      seen = seen + 3'(wants[i]);
    end
    seen = '0;
    for (int j = 0; j < PARTS; j++) begin
      int p;
      p = (int'(part_pointer) + j) % PARTS;
      part_rank[p] = seen;
      seen = seen + 3'(part_usable[p]);
    end
    for (int i = 0; i < PORTS; i++) begin
      granted[i]      = 1'b0;
      granted_part[i] = '0;
      for (int p = 0; p < PARTS; p++) begin
        if (wants[i] & part_usable[p] & (part_rank[p] == port_rank[i])) begin
          granted[i]      = 1'b1;
          granted_part[i] = PART_W'(p);
        end
      end
    end
  end

  // ==========================================================================
  // Sub-bank of every granted cell
  // ==========================================================================

  // Each ingress port takes the other bank[0] than its last cell in the
  // same partition, wherever a sub-bank of that value is usable. A
  // partition takes at most one cell a cycle, so in any stretch of cycles
  // the cells that one port writes to it alternate between its two read
  // channels, and the counts of the two channels differ by at most one cell
  // for each port that wrote there, whatever queues the cells belong to.
  logic [PORTS-1:0][PARTS-1:0]  last_side;
  logic [PARTS-1:0]             part_side;
  logic [PARTS-1:0][BANK_W-1:0] part_bank;
  logic [PORTS-1:0][BANK_W-1:0] granted_bank;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic wanted;
      wanted = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        wanted = wanted | (granted[i] & (granted_part[i] == PART_W'(p)) & ~last_side[i][p]);
      end
      part_side[p] = side_usable[p][1] & (wanted | ~side_usable[p][0]);
      part_bank[p] = side_bank[p][part_side[p]];
    end
    for (int i = 0; i < PORTS; i++) begin
      granted_bank[i] = part_bank[granted_part[i]];
    end
  end

  // ==========================================================================
  // Free-list pops and error injection
  // ==========================================================================

  logic [PORTS-1:0] inject_here;

  always_comb begin
    pop = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (granted[i]) begin
        pop[int'(granted_part[i]) * SUB_BANKS + int'(granted_bank[i])] = 1'b1;
      end
    end
    inject_here = '0;
    for (int i = PORTS-1; i >= 0; i--) begin
      if (granted[i]) begin
        inject_here    = '0;
        inject_here[i] = inject_data != INJECT_NONE;
      end
    end
    inject_data_taken = |inject_here;
  end

  // ==========================================================================
  // Allocation and link stage registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pointer <= '0;
      part_pointer <= part_order(3'd0);
      part_step    <= '0;
      part_turn    <= '0;
      part_lfsr    <= 16'h0001;
      bank_pointer <= '0;
      last_side    <= '0;
      alloc_valid  <= '0;
      alloc_source <= '0;
      alloc_bank   <= '0;
      alloc_row    <= '0;
      alloc_meta   <= '0;
      alloc_inject <= '0;
      cell_valid   <= '0;
      cell_ok      <= '0;
      cell_first   <= '0;
      cell_eop     <= '0;
      cell_addr    <= '0;
      cell_queue     <= '0;
      cell_queue_hot <= '0;
      same_queue     <= '0;
      cell_epoch     <= '0;
    end else begin
      port_pointer <= port_pointer + 2'd1;
      part_lfsr    <= lfsr_step(lfsr_step(part_lfsr));
      part_step    <= part_step + 3'd1;
      if (part_step == 3'd7) begin
        part_turn    <= part_lfsr[1:0];
        part_pointer <= part_order(3'd0) + part_lfsr[1:0];
      end else begin
        part_pointer <= part_order(part_step + 3'd1) + part_turn;
      end
      for (int p = 0; p < PARTS; p++) begin
        bank_pointer[p] <= bank_pointer[p] + 2'd1;
      end
      for (int i = 0; i < PORTS; i++) begin
        if (granted[i]) begin
          last_side[i][granted_part[i]] <= granted_bank[i][0];
        end
      end

      alloc_valid  <= '0;
      alloc_inject <= '0;
      for (int i = 0; i < PORTS; i++) begin
        if (granted[i]) begin
          meta_t meta;
          meta.sop     = req_first[i];
          meta.eop     = req_eop[i];
          meta.bytes   = req_bytes[i];
          meta.prio    = req_queue[i][PRIO_W-1:0];
          meta.egress  = req_queue[i][QUEUE_W-1 -: PORT_W];
          meta.ingress = PORT_W'(i);
          for (int p = 0; p < PARTS; p++) begin
            if (granted_part[i] == PART_W'(p)) begin
              alloc_valid[p]                   <= 1'b1;
              alloc_source[PORT_W*p +: PORT_W] <= PORT_W'(i);
              alloc_bank[BANK_W*p +: BANK_W]   <= part_bank[p];
              alloc_row[ROW_W*p +: ROW_W]      <= offer_row[p * SUB_BANKS + int'(part_bank[p])];
              alloc_meta[META_W*p +: META_W]   <= meta;
              alloc_inject[2*p +: 2]           <= inject_here[i] ? inject_data : INJECT_NONE;
            end
          end
        end
      end

      cell_valid <= req_valid;
      cell_ok    <= granted;
      cell_first <= req_first;
      cell_eop   <= req_eop;
      cell_queue <= req_queue;
      for (int i = 0; i < PORTS; i++) begin
        cell_queue_hot[i] <= QUEUES'(1) << req_queue[i];
        for (int j = 0; j < PORTS; j++) begin
          same_queue[j][i] <= req_queue[j] == req_queue[i];
        end
      end
      cell_epoch <= req_epoch;
      for (int i = 0; i < PORTS; i++) begin
        cell_addr[i] <= {granted_part[i], granted_bank[i], offer_row[int'(granted_part[i]) * SUB_BANKS + int'(granted_bank[i])]};
      end
    end
  end

endmodule
