// ============================================================================
// tm_link_port.sv -- one link macro with its write queue and read arbiter
// ============================================================================

module tm_link_port
  import tm_pkg::*;
#(
  parameter int MACRO   = 0,
  parameter int SOURCES = PORTS * LINK_WRITES,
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
  input  logic [SOURCES-1:0][LINK_WRITES-1:0] source_lane,
  input  logic [PORTS-1:0]                   accepted_last,
  input  logic [SOURCES-1:0][ADDR_W-1:0]     source_cell,
  input  logic [SOURCES-1:0][LINK_W-1:0]     source_entry,
  output logic [LINK_WRITES:1]               space_least,
  input  logic [LINK_WRITES:1]               requested_least,

  // Free-chain pushes
  input  logic [LISTS-1:0]                   push_request,
  input  logic [LISTS-1:0]                   push_urgent,
  input  logic [LISTS-1:0][ADDR_W-1:0]       push_cell,
  input  logic [LISTS-1:0][LINK_W-1:0]       push_entry,
  output logic [LISTS-1:0]                   push_accept
);

  localparam int DEPTH  = LINK_WRITES + 3;
  localparam int LANES  = LINK_WRITES;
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
  logic [DEPTH-1:0]               slot_pending;
  logic [DEPTH-1:0][PORTS-1:0]    slot_port;
  logic [DEPTH-1:0]               slot_free_push;
  logic [DEPTH-1:0][WORD_W+1:0]   slot_entry_addr;
  logic [DEPTH-1:0][LINK_W-1:0]   slot_data;
  logic [DEPTH-1:0]               slot_live;
  logic [DEPTH-1:0]               slot_held;
  logic                           write_en;
  logic [DEPTH-1:0]               write_slot;

  // A cell write enters its slot at the edge that judges its cell, before
  // the judgement is known. The slot keeps the port of the cell and holds
  // a write from the next cycle on only if that cell was accepted, so the
  // acceptance reaches the slots through one register. The newest-wins
  // rule for such a write is applied in that cycle too: an older slot with
  // the same entry no longer counts. That slot is taken again only from the
  // next cycle on, which keeps the address compares out of the space.
  always_comb begin
    logic [DEPTH-1:0] fresh;
    for (int j = 0; j < DEPTH; j++) begin
      fresh[j]     = slot_pending[j] & ((slot_port[j] & accepted_last) != '0);
      slot_held[j] = slot_valid[j] | fresh[j];
    end
    for (int j = 0; j < DEPTH; j++) begin
      logic superseded;
      superseded = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        if ((k != j) & fresh[k] & (slot_entry_addr[k] == slot_entry_addr[j])) begin
          superseded = 1'b1;
        end
      end
      slot_live[j] = (slot_valid[j] & ~superseded) | fresh[j];
    end
  end

  // The space counts the slots empty at the start of the cycle, so it comes
  // from registers and not from this cycle's read and write arbitration. A
  // slot written to the macro in this cycle is taken again from the next
  // edge on. A sub-bank whose recycle FIFO is full reserves a slot for its
  // push, otherwise pushes take only what the requested cell writes leave.
  // Counts are thermometer codes: bit k is set for k or more.
  logic [DEPTH:1]   empty_least;
  logic [1:0]       push_count;
  logic [LANES:1]   reserved_least;

  always_comb begin
    empty_least = '0;
    for (int j = 0; j < DEPTH; j++) begin
      empty_least = ((empty_least << 1) | DEPTH'(1)) & {DEPTH{~slot_held[j]}} | (empty_least & {DEPTH{slot_held[j]}});
    end
    push_count = '0;
    for (int k = 0; k < LISTS; k++) begin
      push_count = push_count + {1'b0, push_request[k] & push_urgent[k]};
    end
    for (int k = 1; k <= LANES; k++) begin
      logic [DEPTH+2:1] padded;
      padded         = {2'b00, empty_least};
      space_least[k] = padded[k + int'(push_count)];
    end
    reserved_least = requested_least & space_least;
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
    forward_hit  = issue_valid & (issue_entry_addr == entry_of(read_cell));
    forward_data = issue_data;
    for (int j = 0; j < DEPTH; j++) begin
      if (slot_live[j] & (slot_entry_addr[j] == entry_of(read_cell))) begin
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

  // A write leaves its slot for an issue register, which drives the macro
  // in the next cycle. The register is forwarded like a slot but ranks
  // below the slots, since a slot with the same entry is younger. A write
  // that meets a read of its word waits there for a cycle, because the read
  // cannot see the lanes that the write leaves alone.
  logic              issue_valid;
  logic [WORD_W+1:0] issue_entry_addr;
  logic [LINK_W-1:0] issue_data;
  logic [3:0]        issue_lane;
  logic              issue_free;
  logic              choose_valid;
  logic [DEPTH-1:0]  choose_slot;
  logic [WORD_W+1:0] choose_entry_addr;
  logic [LINK_W-1:0] choose_data;

  always_comb begin
    choose_slot  = '0;
    choose_valid = 1'b0;
    for (int j = DEPTH-1; j >= 0; j--) begin
      if (slot_live[j] & ~slot_free_push[j]) begin
        choose_slot    = '0;
        choose_slot[j] = 1'b1;
        choose_valid   = 1'b1;
      end
    end
    if (~choose_valid) begin
      for (int j = DEPTH-1; j >= 0; j--) begin
        if (slot_live[j]) begin
          choose_slot    = '0;
          choose_slot[j] = 1'b1;
          choose_valid   = 1'b1;
        end
      end
    end
    choose_entry_addr = '0;
    choose_data       = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (choose_slot[j]) begin
        choose_entry_addr = slot_entry_addr[j];
        choose_data       = slot_data[j];
      end
    end

    write_en   = issue_valid & ~(read_en & (issue_entry_addr[WORD_W+1:2] == entry_of(read_cell)[WORD_W+1:2]));
    issue_free = ~issue_valid | write_en;
    write_slot = issue_free ? choose_slot : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= choose_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free & choose_valid) begin
      issue_entry_addr <= choose_entry_addr;
      issue_data       <= choose_data;
      issue_lane       <= 4'(1) << choose_entry_addr[1:0];
    end
  end

  // ==========================================================================
  // New writes of this cycle
  // ==========================================================================

  logic [LANES-1:0]              lane_request;
  logic [LANES-1:0][WORD_W+1:0]  lane_entry_addr;
  logic [LANES-1:0][LINK_W-1:0]  lane_data;

  // Lanes are filled whether or not their cells are accepted, and a lane
  // is valid when the cell of its port is. Sources come five to a port.
  logic [LANES-1:0][PORTS-1:0]   lane_port;

  always_comb begin
    lane_port       = '0;
    lane_entry_addr = '0;
    lane_data       = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int r = 0; r < LANES; r++) begin
        if (source_lane[s][r]) begin
          lane_port[r][s/LINK_WRITES] = 1'b1;
          lane_entry_addr[r] = lane_entry_addr[r] | entry_of(source_cell[s]);
          lane_data[r]       = lane_data[r] | source_entry[s];
        end
      end
    end
    for (int r = 0; r < LANES; r++) begin
      lane_request[r] = lane_port[r] != '0;
    end
  end

  // Lanes fill the lowest empty slots in rank order, whether or not their
  // cells are accepted. Pushes take the highest slots left, urgent ones
  // first.
  logic [DEPTH-1:0]        fill_lane;
  logic [DEPTH-1:0][2:0]   fill_lane_index;
  logic [DEPTH-1:0]        lane_slot;
  logic [DEPTH-1:0]        fill_push;
  logic [DEPTH-1:0][0:0]   fill_push_index;

  // The lanes take the lowest empty slots and the pushes the highest, so
  // the slot of every lane and every push is known from the registers, and
  // the requested writes only decide how many lanes there are. The n-th
  // push fits when the empty slots exceed the reserved ones by n.
  always_comb begin
    logic [2:0]             below;
    logic [2:0]             above;
    logic [DEPTH-1:0][1:0]  top;
    logic [2:1]             left_pad;
    logic [1:0]             order;
    fill_lane       = '0;
    fill_lane_index = '0;
    lane_slot       = '0;
    below = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (~slot_held[j]) begin
        if (below < 3'(LANES)) begin
          lane_slot[j]       = reserved_least[int'(below) + 1];
          fill_lane[j]       = lane_slot[j] & lane_request[below];
          fill_lane_index[j] = below;
        end
        below = below + 3'd1;
      end
    end

    // top[j]: slot j is the first (1) or second (2) empty slot from the top
    top   = '0;
    above = '0;
    for (int j = DEPTH-1; j >= 0; j--) begin
      if (~slot_held[j]) begin
        if (above < 3'd2) begin
          top[j] = 2'(above + 3'd1);
        end
        above = above + 3'd1;
      end
    end

    // left_pad[n]: at least n empty slots beyond the reserved ones
    left_pad = '0;
    for (int n = 1; n <= 2; n++) begin
      left_pad[n] = empty_least[n];
      for (int r = 1; r <= LANES; r++) begin
        if (r + n <= DEPTH) begin
          left_pad[n] = left_pad[n] & (~reserved_least[r] | empty_least[r + n]);
        end else begin
          left_pad[n] = left_pad[n] & ~reserved_least[r];
        end
      end
    end

    fill_push       = '0;
    fill_push_index = '0;
    push_accept     = '0;
    order           = '0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < LISTS; k++) begin
        if (push_request[k] & (push_urgent[k] == (pass == 0))) begin
          order          = order + 2'd1;
          push_accept[k] = left_pad[order];
          for (int j = 0; j < DEPTH; j++) begin
            if (top[j] == order) begin
              fill_push[j]       = left_pad[order];
              fill_push_index[j] = 1'(k);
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
      slot_valid   <= '0;
      slot_pending <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        logic cancel;
        cancel = 1'b0;
        for (int k = 0; k < LISTS; k++) begin
          if (push_accept[k] & (entry_of(push_cell[k]) == slot_entry_addr[j])) begin
            cancel = 1'b1;
          end
        end
        slot_valid[j]   <= fill_push[j] | (slot_live[j] & ~write_slot[j] & ~cancel);
        slot_pending[j] <= fill_lane[j];
      end
    end
  end

  // An empty slot loads its lane whether or not there is one
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (fill_push[j]) begin
        slot_entry_addr[j] <= entry_of(push_cell[fill_push_index[j]]);
        slot_data[j]       <= push_entry[fill_push_index[j]];
        slot_free_push[j]  <= 1'b1;
      end else if (~slot_held[j]) begin
        slot_entry_addr[j] <= lane_entry_addr[fill_lane_index[j]];
        slot_data[j]       <= lane_data[fill_lane_index[j]];
        slot_port[j]       <= lane_port[fill_lane_index[j]];
        slot_free_push[j]  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [63:0] read_data;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Every lane gets the data, and the mask picks one
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      write_data[LINK_W*l +: LINK_W] = issue_data;
      write_mask[LINK_W*l +: LINK_W] = {LINK_W{issue_lane[l]}};
    end
  end

  tm_link_ram u_ram (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (entry_of(read_cell)[WORD_W+1:2]),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (issue_entry_addr[WORD_W+1:2]),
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
