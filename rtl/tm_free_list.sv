// ============================================================================
// tm_free_list.sv -- free cells of one sub-bank
// ============================================================================

module tm_free_list
  import tm_pkg::*;
#(
  parameter int PART = 0,
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Next cell for the allocator
  output logic                   offer_valid,
  output logic [ROW_W-1:0]       offer_row,
  input  logic                   pop,

  // Freed cells: dequeue, link stage, walker
  input  logic [2:0]             free_valid,
  input  logic [2:0][ROW_W-1:0]  free_row,
  input  logic [1:0]             arriving,
  output logic                   walk_room,
  output logic                   free_hold,

  // Free-chain push, a link write of the chain tail
  output logic                   push_request,
  output logic                   push_urgent,
  output logic [ADDR_W-1:0]      push_cell,
  output logic [LINK_W-1:0]      push_entry,
  input  logic                   push_accept,

  // Successor fetch on the link read port
  output logic                   fetch_request,
  output logic [ADDR_W-1:0]      fetch_cell,
  input  logic                   fetch_grant,
  input  logic                   fetch_return,
  input  logic [LINK_W-1:0]      fetch_entry,

  // Free-chain parity error
  output logic                   parity_event,
  output logic [ROW_W:0]         lost_count
);

  // A channel's dequeues can free a cell a cycle into the two lists of its
  // link macro, which is all that the macro can write, so a list whose
  // pushes fall behind asks its channel to hold its dequeues. The hold
  // counts the selected and released cells still on their way, so that only
  // the cell selected while the hold register fills can follow it. With
  // refused and walked cells on top, the FIFO then holds at most DEPTH
  // cells (make formal), while a hold on the count alone lets it overflow.
  // A list that keeps up with a stream of dequeues holds PUSH_AT cells with
  // two more on their way, so the hold starts one cell above that, or such
  // a list would hold its channel in most cycles of the stream.
  localparam int DEPTH     = 8;
  localparam int PUSH_AT   = 2;
  localparam int URGENT_AT = 4;
  localparam int HOLD_AT   = 5;
  localparam logic [PART_W+BANK_W-1:0] PLACE = (PART_W+BANK_W)'(PART * 4 + BANK);

  // ==========================================================================
  // State
  // ==========================================================================

  logic [DEPTH-1:0][ROW_W-1:0] fifo;
  logic [2:0]                  read_ptr;
  logic [2:0]                  write_ptr;
  logic [3:0]                  fifo_count;
  logic [ROW_W:0]              fresh;
  logic [ROW_W-1:0]            chain_head;
  logic [ROW_W:0]              chain_count;
  logic [ROW_W-1:0]            successor;
  logic                        successor_valid;
  logic                        fetch_pending;
  logic [ROW_W-1:0]            fetch_row;

  // ==========================================================================
  // Candidate for the offer register
  // ==========================================================================

  logic             take;
  logic             from_fifo;
  logic             from_fresh;
  logic             from_chain;
  logic [ROW_W-1:0] candidate;

  always_comb begin
    take       = ~offer_valid | pop;
    from_fifo  = take & (fifo_count != '0);
    from_fresh = take & (fifo_count == '0) & ~fresh[ROW_W];
    from_chain = take & (fifo_count == '0) & fresh[ROW_W] & ((chain_count == 9'd1) | ((chain_count > 9'd1) & successor_valid));
    if (fifo_count != '0) begin
      candidate = fifo[read_ptr];
    end else if (~fresh[ROW_W]) begin
      candidate = fresh[ROW_W-1:0];
    end else begin
      candidate = chain_head;
    end
  end

  // ==========================================================================
  // Chain push and successor fetch requests
  // ==========================================================================

  // The push moves the second oldest FIFO entry onto the chain head, so it
  // never meets the offer refill, which takes the oldest. Its link write
  // points the pushed cell at the old head, which becomes the successor.
  logic             push_to_empty;
  logic [ROW_W-1:0] push_row;

  assign push_row      = fifo[read_ptr + 3'd1];
  assign push_to_empty = (fifo_count >= 4'(PUSH_AT)) & (chain_count == '0);
  assign push_request  = (fifo_count >= 4'(PUSH_AT)) & (chain_count != '0);
  assign push_urgent   = fifo_count >= 4'(URGENT_AT);
  assign free_hold     = fifo_count + 4'(arriving) >= 4'(HOLD_AT);
  assign push_cell     = {PLACE, push_row};

  // At most three cells arrive in a cycle, so a walker free is taken only
  // while the FIFO holds one cell or none.
  assign walk_room     = fifo_count <= 4'd1;

  always_comb begin
    link_t entry;
    entry.next     = {PLACE, chain_head};
    entry.ingress  = '0;
    entry.next_sop = 1'b0;
    entry.parity   = ^{entry.next_sop, entry.ingress, entry.next};
    push_entry     = entry;
  end

  assign fetch_request = (chain_count > 9'd1) & ~successor_valid & ~fetch_pending;
  assign fetch_cell    = {PLACE, chain_head};

  // ==========================================================================
  // Fetch return
  // ==========================================================================

  // A push between the fetch and its return refills the successor, so the
  // returned entry is then stale and is dropped.
  link_t returned;
  logic  fetch_current;
  logic  fetch_ok;

  assign returned      = fetch_entry;
  assign fetch_current = fetch_return & (fetch_row == chain_head) & ~successor_valid;
  assign fetch_ok      = fetch_current & ~(^fetch_entry);
  assign parity_event  = fetch_current & (^fetch_entry);
  assign lost_count    = chain_count;

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [1:0] removed;
  logic [1:0] added;
  logic       moved;

  assign moved   = push_to_empty | (push_request & push_accept);
  assign removed = 2'(from_fifo) + 2'(moved);
  assign added   = 2'(free_valid[0]) + 2'(free_valid[1]) + 2'(free_valid[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      fifo_count <= '0;
    end else begin
      read_ptr   <= read_ptr + removed;
      write_ptr  <= write_ptr + added;
      fifo_count <= fifo_count + 4'(added) - 4'(removed);
    end
  end

  // The moved entry is refilled from the oldest when the offer does not
  // take it, so the FIFO stays contiguous.
  always_ff @(posedge clk) begin
    logic [2:0] slot;
    if (moved & ~from_fifo) begin
      fifo[read_ptr + 3'd1] <= fifo[read_ptr];
    end
    slot = write_ptr;
    for (int k = 0; k < 3; k++) begin
      if (free_valid[k]) begin
        fifo[slot] <= free_row[k];
        slot = slot + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Offer register, fresh counter and chain
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid     <= 1'b0;
      offer_row       <= '0;
      fresh           <= '0;
      chain_head      <= '0;
      chain_count     <= '0;
      successor       <= '0;
      successor_valid <= 1'b0;
      fetch_pending   <= 1'b0;
      fetch_row       <= '0;
    end else begin

      if (take) begin
        offer_valid <= from_fifo | from_fresh | from_chain;
        offer_row   <= candidate;
      end
      if (from_fresh) begin
        fresh <= fresh + 9'd1;
      end

      if (fetch_request & fetch_grant) begin
        fetch_pending <= 1'b1;
        fetch_row     <= chain_head;
      end
      if (fetch_return) begin
        fetch_pending <= 1'b0;
      end

      // A cell pushed in the cycle of the error starts the chain anew
      if (parity_event) begin
        chain_head      <= push_row;
        chain_count     <= 9'(moved);
        successor_valid <= 1'b0;
      end else begin
        if (fetch_ok) begin
          successor       <= returned.next[ROW_W-1:0];
          successor_valid <= 1'b1;
        end
        if (from_chain) begin
          chain_head      <= successor;
          successor_valid <= 1'b0;
        end
        if (moved) begin
          chain_head      <= push_row;
          successor       <= chain_head;
          successor_valid <= ~push_to_empty;
        end
        chain_count <= chain_count + 9'(moved) - 9'(from_chain);
      end
    end
  end

endmodule
