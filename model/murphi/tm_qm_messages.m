-- ============================================================================
-- tm_qm_messages.m -- queue manager cell ownership, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CELLS       : 4;
  PORTS       : 2;
  QUEUES      : 1;
  SNAPSHOT    : true;

type
  cell_t   : 0..CELLS-1;
  ptr_t    : 0..CELLS;
  port_t   : 0..PORTS-1;
  queue_t  : 0..QUEUES-1;
  count_t  : 0..CELLS;
  index_t  : 0..CELLS-1;
  state_t  : enum { FREE, BUILDING, SPLICING, QUEUED, LEAVING, DROPPED };
  message_t : enum { NONE, READ, WALK, RELEASE };

  packet_t : record
    open    : boolean;
    queue   : queue_t;
    count   : count_t;
    cells   : array [index_t] of cell_t;
  end;

  splice_t : record
    valid   : boolean;
    queue   : queue_t;
    count   : count_t;
    cells   : array [index_t] of cell_t;
  end;

  fifo_t : record
    count   : count_t;
    cells   : array [index_t] of cell_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  state      : array [cell_t] of state_t;
  net        : array [cell_t] of message_t;
  first      : array [cell_t] of boolean;
  last       : array [cell_t] of boolean;
  pkt        : array [port_t] of packet_t;
  splice     : array [port_t] of splice_t;
  queue      : array [queue_t] of fifo_t;
  draining   : array [queue_t] of boolean;
  drain_left : array [queue_t] of count_t;
  owes_close : array [queue_t] of boolean;
  egress_open : array [queue_t] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure pop_head (q : queue_t);
begin
  for i : index_t do
    if i < queue[q].count - 1 then
      queue[q].cells[i] := queue[q].cells[i + 1];
    endif;
  endfor;
  queue[q].count := queue[q].count - 1;
  undefine queue[q].cells[queue[q].count];
end;

procedure clear_packet (p : port_t);
begin
  pkt[p].open := false;
  pkt[p].count := 0;
  undefine pkt[p].queue;
  undefine pkt[p].cells;
end;

-- ----------------------------------------------------------------------------
-- Ingress: allocate, link, splice, discard
-- ----------------------------------------------------------------------------

ruleset p : port_t; q : queue_t; is_last : boolean do
rule "cell arrives and is allocated"
  !splice[p].valid & (pkt[p].open -> pkt[p].queue = q)
  & exists c : cell_t do state[c] = FREE & net[c] = NONE endexists
==>
var c : cell_t;
    got : boolean;
begin
  got := false;
  for x : cell_t do
    if !got & state[x] = FREE & net[x] = NONE then
      c := x;
      got := true;
    endif;
  endfor;
  if !pkt[p].open then
    pkt[p].open := true;
    pkt[p].queue := q;
    first[c] := true;
  else
    first[c] := false;
  endif;
  last[c] := is_last;
  state[c] := BUILDING;
  pkt[p].cells[pkt[p].count] := c;
  pkt[p].count := pkt[p].count + 1;
  if is_last then
    splice[p].valid := true;
    splice[p].queue := q;
    splice[p].count := pkt[p].count;
    splice[p].cells := pkt[p].cells;
    for i : index_t do
      if i < pkt[p].count then state[pkt[p].cells[i]] := SPLICING; endif;
    endfor;
    clear_packet(p);
  endif;
end;
endruleset;

ruleset p : port_t do
rule "no free cell, packet discarded"
  pkt[p].open
  & !exists c : cell_t do state[c] = FREE & net[c] = NONE endexists
==>
begin
  for i : index_t do
    if i < pkt[p].count then
      assert state[pkt[p].cells[i]] = BUILDING "discard of a cell not in the packet";
      state[pkt[p].cells[i]] := DROPPED;
      net[pkt[p].cells[i]] := RELEASE;
    endif;
  endfor;
  clear_packet(p);
end;

rule "splice reaches the queue"
  splice[p].valid
==>
var q : queue_t;
begin
  q := splice[p].queue;
  for i : index_t do
    if i < splice[p].count then
      assert state[splice[p].cells[i]] = SPLICING "splice of a cell not in the packet";
      state[splice[p].cells[i]] := QUEUED;
      queue[q].cells[queue[q].count] := splice[p].cells[i];
      queue[q].count := queue[q].count + 1;
    endif;
  endfor;
  splice[p].valid := false;
  splice[p].count := 0;
  undefine splice[p].queue;
  undefine splice[p].cells;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Egress: grant, closing cell, read return
-- ----------------------------------------------------------------------------

ruleset q : queue_t do
rule "grant"
  !draining[q] & !owes_close[q] & queue[q].count > 0
==>
var c : cell_t;
begin
  c := queue[q].cells[0];
  assert state[c] = QUEUED & net[c] = NONE "grant of a cell that is not queued";
  if egress_open[q] then
    assert !first[c] "packet start inside an open packet";
  else
    assert first[c] "packet continues after its end";
  endif;
  egress_open[q] := !last[c];
  state[c] := LEAVING;
  net[c] := READ;
  pop_head(q);
end;

rule "closing cell"
  owes_close[q]
==>
begin
  assert egress_open[q] "closing cell without an open packet";
  egress_open[q] := false;
  owes_close[q] := false;
end;

-- ----------------------------------------------------------------------------
-- Watchdog drain
-- ----------------------------------------------------------------------------

rule "drain starts"
  !draining[q] & queue[q].count > 0
==>
begin
  draining[q] := true;
  drain_left[q] := queue[q].count;
  if egress_open[q] then owes_close[q] := true; endif;
end;

rule "drain walks the head"
  draining[q] & queue[q].count > 0 & (SNAPSHOT -> drain_left[q] > 0)
==>
var c : cell_t;
begin
  c := queue[q].cells[0];
  assert state[c] = QUEUED & net[c] = NONE "drain of a cell that is not queued";
  state[c] := LEAVING;
  net[c] := WALK;
  pop_head(q);
  if SNAPSHOT then drain_left[q] := drain_left[q] - 1; endif;
end;

rule "drain stops"
  draining[q] & (SNAPSHOT -> drain_left[q] = 0) & (!SNAPSHOT -> queue[q].count = 0)
==>
begin
  draining[q] := false;
  drain_left[q] := 0;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Message delivery
-- ----------------------------------------------------------------------------

ruleset c : cell_t do
rule "read returns"
  net[c] = READ
==>
begin
  assert state[c] = LEAVING "read return for a cell that is not leaving";
  net[c] := RELEASE;
end;

rule "drain walk returns"
  net[c] = WALK
==>
begin
  assert state[c] = LEAVING "drain return for a cell that is not leaving";
  net[c] := RELEASE;
end;

rule "cell released"
  net[c] = RELEASE
==>
begin
  assert state[c] = LEAVING | state[c] = DROPPED "release of a cell that is not leaving";
  state[c] := FREE;
  net[c] := NONE;
  undefine first[c];
  undefine last[c];
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function holders (c : cell_t) : count_t;
var n : count_t;
begin
  n := 0;
  for p : port_t do
    for i : index_t do
      if i < pkt[p].count then
        if pkt[p].cells[i] = c then n := n + 1; endif;
      endif;
      if splice[p].valid & i < splice[p].count then
        if splice[p].cells[i] = c then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  for q : queue_t do
    for i : index_t do
      if i < queue[q].count then
        if queue[q].cells[i] = c then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "every cell has exactly one owner"
  forall c : cell_t do
    (state[c] = FREE | state[c] = LEAVING | state[c] = DROPPED) = (holders(c) = 0)
    & holders(c) <= 1
  endforall;

invariant "free cells carry no message"
  forall c : cell_t do state[c] = FREE -> net[c] = NONE endforall;

liveness "every queue can drain and every packet close"
  forall q : queue_t do queue[q].count = 0 & !draining[q] endforall
  & forall p : port_t do !pkt[p].open & !splice[p].valid endforall
  & forall c : cell_t do state[c] = FREE endforall;

startstate
begin
  for c : cell_t do
    state[c] := FREE;
    net[c] := NONE;
  endfor;
  for p : port_t do
    clear_packet(p);
    splice[p].valid := false;
    splice[p].count := 0;
  endfor;
  for q : queue_t do
    queue[q].count := 0;
    draining[q] := false;
    drain_left[q] := 0;
    owes_close[q] := false;
    egress_open[q] := false;
  endfor;
end;
