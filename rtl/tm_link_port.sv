// ============================================================================
// tm_link_port.sv -- one link macro with its write queue and read arbiter
// ============================================================================

module tm_link_port
  import tm_pkg::*;
#(
  parameter int MACRO   = 0,
  parameter int SOURCES = 16,
  parameter int LISTS   = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Dequeue chase, from the selection register
  input  logic                               deq_valid,
  input  logic [ADDR_W-1:0]                  deq_cell,

  // Free-chain successor fetches
  input  logic [LISTS-1:0]                   fetch_request,
  input  logic [LISTS-1:0][ADDR_W-1:0]       fetch_cell,
  output logic [LISTS-1:0]                   fetch_grant,

  // Drain, flush and discard walks
  input  logic                               walk_request,
  input  logic [ADDR_W-1:0]                  walk_cell,
  output logic                               walk_grant,

  // Read result, the cycle after the read
  output logic                               return_deq,
  output logic [LISTS-1:0]                   return_fetch,
  output logic                               return_walk,
  output logic [LINK_W-1:0]                  return_entry,

  // Packet links and splices
  input  logic [SOURCES-1:0]                 source_enqueue,
  input  logic [SOURCES-1:0][ADDR_W-1:0]     source_cell,
  input  logic [SOURCES-1:0][LINK_W-1:0]     source_entry,
  input  logic [SOURCES-1:0][1:0]            source_rank,
  output logic [2:0]                         space,

  // Free-chain pushes
  input  logic [LISTS-1:0]                   push_request,
  input  logic [LISTS-1:0]                   push_urgent,
  input  logic [LISTS-1:0][ADDR_W-1:0]       push_cell,
  input  logic [LISTS-1:0][LINK_W-1:0]       push_entry,
  output logic [LISTS-1:0]                   push_accept
);

  localparam int DEPTH  = 4;
  localparam int WORD_W = 7;

  function automatic logic [2:0] macro_of(input logic [ADDR_W-1:0] address);
    return {address[ADDR_W-1 -: PART_W], address[ROW_W]};
  endfunction

  function automatic logic [WORD_W+1:0] entry_of(input logic [ADDR_W-1:0] address);
    return {address[ROW_W+1], address[ROW_W-1:0]};
  endfunction

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic [DEPTH-1:0]               slot_valid;
  logic [DEPTH-1:0]               slot_free_push;
  logic [DEPTH-1:0][WORD_W+1:0]   slot_entry_addr;
  logic [DEPTH-1:0][LINK_W-1:0]   slot_data;
  logic                           write_en;
  logic [DEPTH-1:0]               write_slot;

  // A sub-bank whose recycle FIFO is full reserves a slot for its push,
  // otherwise pushes take only what the cell writes leave.
  logic [2:0]       free_slots;
  logic [1:0]       push_count;
  logic [DEPTH-1:0] slot_open;

  // A slot written to the macro in this cycle can take a new write at the
  // same edge.
  always_comb begin
    free_slots = '0;
    for (int j = 0; j < DEPTH; j++) begin
      slot_open[j] = ~slot_valid[j] | write_slot[j];
      free_slots   = free_slots + {2'b00, slot_open[j]};
    end
    push_count = '0;
    for (int k = 0; k < LISTS; k++) begin
      push_count = push_count + {1'b0, push_request[k] & push_urgent[k]};
    end
    if (free_slots > 3'(push_count)) begin
      space = free_slots - 3'(push_count);
    end else begin
      space = '0;
    end
  end

  // ==========================================================================
  // Read arbitration: dequeue, then fetches, then the walker
  // ==========================================================================

  logic              read_en;
  logic [ADDR_W-1:0] read_cell;
  logic              take_walk;

  always_comb begin
    logic busy;
    busy        = deq_valid;
    read_cell   = deq_cell;
    fetch_grant = '0;
    for (int k = 0; k < LISTS; k++) begin
      if (~busy & fetch_request[k]) begin
        fetch_grant[k] = 1'b1;
        read_cell      = fetch_cell[k];
        busy           = 1'b1;
      end
    end
    take_walk  = ~busy & walk_request & (macro_of(walk_cell) == 3'(MACRO));
    walk_grant = take_walk;
    if (take_walk) begin
      read_cell = walk_cell;
    end
    read_en = busy | take_walk;
  end

  // ==========================================================================
  // Forwarding from waiting writes
  // ==========================================================================

  logic              forward_hit;
  logic [LINK_W-1:0] forward_data;

  always_comb begin
    forward_hit  = 1'b0;
    forward_data = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (slot_valid[j] & (slot_entry_addr[j] == entry_of(read_cell))) begin
        forward_hit  = 1'b1;
        forward_data = slot_data[j];
      end
    end
  end

  logic              held_deq;
  logic [LISTS-1:0]  held_fetch;
  logic              held_walk;
  logic              held_hit;
  logic [LINK_W-1:0] held_data;
  logic [1:0]        held_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_deq   <= 1'b0;
      held_fetch <= '0;
      held_walk  <= 1'b0;
      held_hit   <= 1'b0;
      held_data  <= '0;
      held_lane  <= '0;
    end else begin
      held_deq   <= deq_valid;
      held_fetch <= fetch_grant;
      held_walk  <= take_walk;
      held_hit   <= forward_hit;
      held_data  <= forward_data;
      held_lane  <= read_cell[1:0];
    end
  end

  // ==========================================================================
  // Write port: packet entries first, never the word being read
  // ==========================================================================

  always_comb begin
    logic [DEPTH-1:0] ready;
    for (int j = 0; j < DEPTH; j++) begin
      ready[j] = slot_valid[j] & ~(read_en & (slot_entry_addr[j][WORD_W+1:2] == entry_of(read_cell)[WORD_W+1:2]));
    end
    write_slot = '0;
    write_en   = 1'b0;
    for (int j = DEPTH-1; j >= 0; j--) begin
      if (ready[j] & ~slot_free_push[j]) begin
        write_slot = '0;
        write_slot[j] = 1'b1;
        write_en   = 1'b1;
      end
    end
    if (~write_en) begin
      for (int j = DEPTH-1; j >= 0; j--) begin
        if (ready[j]) begin
          write_slot = '0;
          write_slot[j] = 1'b1;
          write_en   = 1'b1;
        end
      end
    end
  end

  logic [WORD_W+1:0] write_entry_addr;
  logic [LINK_W-1:0] write_data_entry;

  always_comb begin
    write_entry_addr = '0;
    write_data_entry = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (write_slot[j]) begin
        write_entry_addr = slot_entry_addr[j];
        write_data_entry = slot_data[j];
      end
    end
  end

  // ==========================================================================
  // New writes of this cycle
  // ==========================================================================

  logic [DEPTH-1:0]              lane_valid;
  logic [DEPTH-1:0][WORD_W+1:0]  lane_entry_addr;
  logic [DEPTH-1:0][LINK_W-1:0]  lane_data;

  always_comb begin
    lane_valid      = '0;
    lane_entry_addr = '0;
    lane_data       = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (source_enqueue[s] & (macro_of(source_cell[s]) == 3'(MACRO))) begin
        lane_valid[source_rank[s]]      = 1'b1;
        lane_entry_addr[source_rank[s]] = entry_of(source_cell[s]);
        lane_data[source_rank[s]]       = source_entry[s];
      end
    end
  end

  // Lanes fill the lowest free slots in rank order, and pushes take the
  // highest slots left, urgent ones first.
  logic [DEPTH-1:0]        fill_lane;
  logic [DEPTH-1:0][1:0]   fill_lane_index;
  logic [DEPTH-1:0]        fill_push;
  logic [DEPTH-1:0][0:0]   fill_push_index;

  always_comb begin
    logic [2:0] below;
    logic       taken;
    fill_lane       = '0;
    fill_lane_index = '0;
    below = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (slot_open[j]) begin
        if (below < 3'(DEPTH)) begin
          fill_lane[j]       = lane_valid[below[1:0]];
          fill_lane_index[j] = below[1:0];
        end
        below = below + 3'd1;
      end
    end

    fill_push       = '0;
    fill_push_index = '0;
    push_accept     = '0;
    taken           = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < LISTS; k++) begin
        if (push_request[k] & (push_urgent[k] == (pass == 0))) begin
          taken = 1'b0;
          for (int j = DEPTH-1; j >= 0; j--) begin
            if (~taken & slot_open[j] & ~fill_lane[j] & ~fill_push[j]) begin
              fill_push[j]       = 1'b1;
              fill_push_index[j] = 1'(k);
              push_accept[k]     = 1'b1;
              taken              = 1'b1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Slot update with newest-wins cancellation
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        logic cancel;
        cancel = 1'b0;
        for (int r = 0; r < DEPTH; r++) begin
          if (lane_valid[r] & (lane_entry_addr[r] == slot_entry_addr[j])) begin
            cancel = 1'b1;
          end
        end
        for (int k = 0; k < LISTS; k++) begin
          if (push_accept[k] & (entry_of(push_cell[k]) == slot_entry_addr[j])) begin
            cancel = 1'b1;
          end
        end
        if (fill_lane[j] | fill_push[j]) begin
          slot_valid[j] <= 1'b1;
        end else if (write_slot[j] | cancel) begin
          slot_valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (fill_lane[j]) begin
        slot_entry_addr[j] <= lane_entry_addr[fill_lane_index[j]];
        slot_data[j]       <= lane_data[fill_lane_index[j]];
        slot_free_push[j]  <= 1'b0;
      end else if (fill_push[j]) begin
        slot_entry_addr[j] <= entry_of(push_cell[fill_push_index[j]]);
        slot_data[j]       <= push_entry[fill_push_index[j]];
        slot_free_push[j]  <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [63:0] read_data;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    write_data = '0;
    write_mask = '0;
    write_data[LINK_W*write_entry_addr[1:0] +: LINK_W] = write_data_entry;
    write_mask[LINK_W*write_entry_addr[1:0] +: LINK_W] = '1;
  end

  tm_link_ram u_ram (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (entry_of(read_cell)[WORD_W+1:2]),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_entry_addr[WORD_W+1:2]),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  // ==========================================================================
  // Read result
  // ==========================================================================

  assign return_deq   = held_deq;
  assign return_fetch = held_fetch;
  assign return_walk  = held_walk;
  assign return_entry = held_hit ? held_data : read_data[LINK_W*held_lane +: LINK_W];

endmodule
