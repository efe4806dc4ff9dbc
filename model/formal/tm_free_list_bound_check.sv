// ============================================================================
// tm_free_list_bound_check.sv -- recycle FIFO bound of one sub-bank list
// ============================================================================

module tm_free_list_bound_check
  import tm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  grant,
  input  logic                  pop,
  input  logic                  refused,
  input  logic                  walk,
  input  logic [2:0][ROW_W-1:0] free_row,
  input  logic                  push_accept,
  input  logic                  fetch_grant,
  input  logic [LINK_W-1:0]     fetch_entry
);

  localparam int DEPTH = 8;

  logic              offer_valid;
  logic [ROW_W-1:0]  offer_row;
  logic              walk_room;
  logic              free_hold;
  logic              push_request;
  logic              push_urgent;
  logic [ADDR_W-1:0] push_cell;
  logic [LINK_W-1:0] push_entry;
  logic              fetch_request;
  logic [ADDR_W-1:0] fetch_cell;
  logic              parity_event;
  logic [ROW_W:0]    lost_count;

  // ==========================================================================
  // Release pipeline and hold, as in the control block
  // ==========================================================================

  logic       selected;
  logic       released;
  logic       hold;
  logic       fetch_return;
  logic [1:0] popped;
  logic [1:0] arriving;

  // DROP_ARRIVING is the bad input that must fail: the hold then looks at
  // the FIFO count alone.
`ifdef DROP_ARRIVING
  assign arriving = 2'd0;
`else
  assign arriving = 2'(selected) + 2'(released);
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected     <= 1'b0;
      released     <= 1'b0;
      hold         <= 1'b0;
      popped       <= '0;
      fetch_return <= 1'b0;
    end else begin
      selected     <= grant;
      released     <= selected;
      hold         <= free_hold;
      popped       <= {popped[0], pop};
      fetch_return <= fetch_grant;
    end
  end

  tm_free_list u_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .offer_valid   (offer_valid),
    .offer_row     (offer_row),
    .pop           (pop),
    .free_valid    ({walk, refused, released}),
    .free_row      (free_row),
    .arriving      (arriving),
    .walk_room     (walk_room),
    .free_hold     (free_hold),
    .push_request  (push_request),
    .push_urgent   (push_urgent),
    .push_cell     (push_cell),
    .push_entry    (push_entry),
    .push_accept   (push_accept),
    .fetch_request (fetch_request),
    .fetch_cell    (fetch_cell),
    .fetch_grant   (fetch_grant),
    .fetch_return  (fetch_return),
    .fetch_entry   (fetch_entry),
    .parity_event  (parity_event),
    .lost_count    (lost_count)
  );

  // ==========================================================================
  // Neighbours and property
  // ==========================================================================

  // The channel grants this list only without a hold. A refused cell is
  // one that the allocator popped two cycles earlier, and the walker frees
  // a cell only into a list with room. Pushes and fetches are granted at
  // will, and a pop may never come.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
    assume (!grant | !hold);
    assume (!pop | offer_valid);
    assume (!refused | popped[1]);
    assume (!walk | walk_room);
    assume (!push_accept | push_request);
    assume (!fetch_grant | fetch_request);
    if (started) begin
      assert (u_list.fifo_count <= 4'(DEPTH));
    end
  end

endmodule
