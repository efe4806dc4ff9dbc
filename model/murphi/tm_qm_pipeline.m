-- ============================================================================
-- tm_qm_pipeline.m -- queue manager and link memory, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

-- One link macro of two words with two lanes each, so four cells fill it.
const
  CELLS       : 4;
  LANES       : 2;
  PORTS       : 2;
  CHAINS      : 3;
  WQ_DEPTH    : 2;
  FIFO_DEPTH  : 1;

  NEWEST_WINS : true;
  FORWARDING  : true;
  EAGER_POP   : false;

type
  cell_t   : 0..CELLS-1;
  ptr_t    : 0..CELLS;
  chain_t  : 0..CHAINS-1;
  port_t   : 0..PORTS-1;
  count_t  : 0..CELLS;
  seq_t    : 0..CELLS-1;
  slot_t   : 0..WQ_DEPTH-1;
  fslot_t  : 0..FIFO_DEPTH-1;
  input_t  : enum { IDLE, CELL, LAST };
  owner_t  : enum { FREE, BUILDING, QUEUED, LEAVING };

  write_t : record
    valid : boolean;
    entry : cell_t;
    next  : ptr_t;
    push  : boolean;
  end;

  read_t : record
    valid : boolean;
    cell  : cell_t;
    chain : chain_t;
    tail  : boolean;
  end;

  resp_t : record
    valid : boolean;
    cell  : cell_t;
    chain : chain_t;
    tail  : boolean;
    next  : ptr_t;
  end;

  packet_t : record
    open    : boolean;
    discard : boolean;
    head    : array [chain_t] of cell_t;
    tail    : array [chain_t] of cell_t;
    count   : count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- link macro and its write queue, oldest first
  link_mem   : array [cell_t] of ptr_t;
  wq         : array [slot_t] of write_t;

  -- queue chains
  q_head     : array [chain_t] of cell_t;
  q_tail     : array [chain_t] of cell_t;
  q_used     : array [chain_t] of boolean;
  q_busy     : array [chain_t] of boolean;
  q_rot      : chain_t;
  q_app      : chain_t;
  q_len      : count_t;
  draining   : boolean;
  drain_left : count_t;

  -- dequeue and drain reads
  sel        : read_t;
  sel_rsp    : resp_t;
  dsel       : read_t;
  dsel_rsp   : resp_t;

  -- packets under construction
  pkt        : array [port_t] of packet_t;

  -- free list
  fifo       : array [fslot_t] of cell_t;
  fifo_n     : 0..FIFO_DEPTH;
  fresh      : count_t;
  fc_head    : cell_t;
  fc_succ    : ptr_t;
  fc_len     : count_t;
  fc_wait    : boolean;
  fetch      : read_t;
  fetch_rsp  : resp_t;

  -- ghost state
  owner      : array [cell_t] of owner_t;
  seq        : array [cell_t] of seq_t;
  pos        : array [cell_t] of 0..CELLS-1;
  builder    : array [cell_t] of port_t;
  succ       : array [cell_t] of ptr_t;
  releases   : 0..2;

-- ----------------------------------------------------------------------------
-- Link memory
-- ----------------------------------------------------------------------------

function word (c : cell_t) : count_t;
begin
  return c / LANES;
end;

function wq_count () : 0..WQ_DEPTH;
var n : 0..WQ_DEPTH;
begin
  n := 0;
  for i : slot_t do
    if wq[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- Youngest waiting write to the entry overrides the macro word.
function link_read (c : cell_t) : ptr_t;
var v : ptr_t;
begin
  v := link_mem[c];
  if FORWARDING then
    for i : slot_t do
      if wq[i].valid & wq[i].entry = c then v := wq[i].next; endif;
    endfor;
  endif;
  return v;
end;

procedure wq_remove (k : slot_t);
begin
  for i : slot_t do
    if i >= k & i < WQ_DEPTH - 1 then wq[i] := wq[i + 1]; endif;
  endfor;
  wq[WQ_DEPTH - 1].valid := false;
  undefine wq[WQ_DEPTH - 1].entry;
  undefine wq[WQ_DEPTH - 1].next;
  undefine wq[WQ_DEPTH - 1].push;
end;

procedure wq_issue (c : cell_t; n : ptr_t; is_push : boolean);
var k : 0..WQ_DEPTH;
begin
  if NEWEST_WINS then
    for i : slot_t do
      if wq[WQ_DEPTH - 1 - i].valid & wq[WQ_DEPTH - 1 - i].entry = c then
        wq_remove(WQ_DEPTH - 1 - i);
      endif;
    endfor;
  endif;
  k := wq_count();
  if k = WQ_DEPTH then
    error "link write queue overflow";
  endif;
  wq[k].valid := true;
  wq[k].entry := c;
  wq[k].next := n;
  wq[k].push := is_push;
  succ[c] := n;
end;

-- ----------------------------------------------------------------------------
-- Free list
-- ----------------------------------------------------------------------------

procedure release (c : cell_t);
begin
  assert owner[c] = LEAVING | owner[c] = BUILDING "free of a cell that is not in use";
  owner[c] := FREE;
  undefine seq[c];
  undefine pos[c];
  undefine builder[c];
  undefine succ[c];
  link_mem[c] := CELLS;
  releases := releases + 1;
  if fifo_n < FIFO_DEPTH then
    fifo[fifo_n] := c;
    fifo_n := fifo_n + 1;
  else
    assert !fc_wait "free chain push while its head is unknown";
    if fc_len > 0 then
      wq_issue(c, fc_head, true);
      fc_succ := fc_head;
    else
      succ[c] := CELLS;
      fc_succ := CELLS;
    endif;
    fc_head := c;
    fc_len := fc_len + 1;
  endif;
end;

-- Takes a cell from the FIFO when asked, else from the counter or the chain.
function can_pop_chain () : boolean;
begin
  if EAGER_POP then
    return fc_len >= 1 & !fc_wait;
  else
    return fc_len = 1 | (fc_len >= 2 & fc_succ != CELLS);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

ruleset in0 : input_t; in1 : input_t; deq : boolean; wd : boolean do
rule "clock"
  !(deq & wd)
==>
var
  inp        : array [port_t] of input_t;
  occupied   : 0..WQ_DEPTH;
  reserve    : 0..1;
  taken      : 0..2 * WQ_DEPTH;
  need       : 0..4;
  rd_valid   : boolean;
  rd_word    : count_t;
  rd_value   : ptr_t;
  rd_who     : 0..2;
  wr_slot    : 0..WQ_DEPTH;
  used_fifo  : boolean;
  used_other : boolean;
  c          : cell_t;
  n          : count_t;
  j          : chain_t;
  k          : chain_t;
  got        : boolean;
  spliced    : array [chain_t] of boolean;
  old_used   : array [chain_t] of boolean;
  old_tail   : array [chain_t] of cell_t;
  old_len    : count_t;
  old_sel    : resp_t;
  old_dsel   : resp_t;
  old_fetch  : resp_t;
  old_drain  : boolean;
  old_left   : count_t;
  sel_free   : boolean;
  tail_hit   : boolean;
begin
  inp[0] := in0;
  inp[1] := in1;
  releases := 0;
  occupied := wq_count();
  old_sel := sel_rsp;
  old_dsel := dsel_rsp;
  old_fetch := fetch_rsp;
  old_len := q_len;
  old_drain := draining;
  old_left := drain_left;
  for x : chain_t do
    spliced[x] := false;
    old_used[x] := q_used[x];
    if q_used[x] then old_tail[x] := q_tail[x]; endif;
  endfor;

  -- read port: dequeue, then free chain fetch, then drain
  rd_valid := true;
  if sel.valid then
    rd_who := 0;
    c := sel.cell;
  elsif fetch.valid then
    rd_who := 1;
    c := fetch.cell;
  elsif dsel.valid then
    rd_who := 2;
    c := dsel.cell;
  else
    rd_valid := false;
  endif;
  if rd_valid then
    rd_word := word(c);
    rd_value := link_read(c);
  endif;

  -- write port: links first, then pushes, never the word being read
  wr_slot := WQ_DEPTH;
  for i : slot_t do
    if wr_slot = WQ_DEPTH & wq[i].valid & !wq[i].push then
      if !rd_valid | word(wq[i].entry) != rd_word then wr_slot := i; endif;
    endif;
  endfor;
  for i : slot_t do
    if wr_slot = WQ_DEPTH & wq[i].valid & wq[i].push then
      if !rd_valid | word(wq[i].entry) != rd_word then wr_slot := i; endif;
    endif;
  endfor;
  if wr_slot != WQ_DEPTH then
    link_mem[wq[wr_slot].entry] := wq[wr_slot].next;
    wq_remove(wr_slot);
  endif;

  -- read responses move on
  sel_rsp.valid := false;
  undefine sel_rsp.cell;
  undefine sel_rsp.chain;
  undefine sel_rsp.tail;
  undefine sel_rsp.next;
  if sel.valid then
    sel_rsp.valid := true;
    sel_rsp.cell := sel.cell;
    sel_rsp.chain := sel.chain;
    sel_rsp.tail := sel.tail;
    sel_rsp.next := rd_value;
    sel.valid := false;
    undefine sel.cell;
    undefine sel.chain;
    undefine sel.tail;
  endif;
  fetch_rsp.valid := false;
  undefine fetch_rsp.cell;
  undefine fetch_rsp.next;
  if rd_valid & rd_who = 1 then
    fetch_rsp.valid := true;
    fetch_rsp.cell := fetch.cell;
    fetch_rsp.next := rd_value;
    fetch.valid := false;
    undefine fetch.cell;
  endif;
  dsel_rsp.valid := false;
  undefine dsel_rsp.cell;
  undefine dsel_rsp.chain;
  undefine dsel_rsp.tail;
  undefine dsel_rsp.next;
  if rd_valid & rd_who = 2 then
    dsel_rsp.valid := true;
    dsel_rsp.cell := dsel.cell;
    dsel_rsp.chain := dsel.chain;
    dsel_rsp.tail := dsel.tail;
    dsel_rsp.next := rd_value;
    dsel.valid := false;
    undefine dsel.cell;
    undefine dsel.chain;
    undefine dsel.tail;
  endif;

  -- space kept for a free chain push this cycle
  sel_free := old_sel.valid | old_dsel.valid;
  reserve := 0;
  if sel_free & fifo_n = FIFO_DEPTH then reserve := 1; endif;
  taken := 0;

  -- allocation, packet links and splices, port 0 first
  used_fifo := false;
  used_other := false;
  for p : port_t do
    if inp[p] != IDLE & !pkt[p].discard then
      n := pkt[p].count;
      j := n % CHAINS;
      need := 0;
      if pkt[p].open & n >= CHAINS then need := 1; endif;
      if inp[p] = LAST then
        for x : chain_t do
          k := (q_app + x) % CHAINS;
          if x <= n & q_used[k] then need := need + 1; endif;
        endfor;
      endif;

      got := false;
      if occupied + taken + need + reserve <= WQ_DEPTH then
        if !used_fifo & fifo_n > 0 then
          c := fifo[0];
          for i : fslot_t do
            if i < FIFO_DEPTH - 1 then fifo[i] := fifo[i + 1]; endif;
          endfor;
          fifo_n := fifo_n - 1;
          undefine fifo[FIFO_DEPTH - 1];
          used_fifo := true;
          got := true;
        elsif !used_other & fresh < CELLS then
          c := fresh;
          fresh := fresh + 1;
          used_other := true;
          got := true;
        elsif !used_other & can_pop_chain() then
          c := fc_head;
          fc_len := fc_len - 1;
          if EAGER_POP then
            if fc_len >= 1 then
              fc_wait := true;
              fetch.valid := true;
              fetch.cell := c;
            endif;
          else
            if fc_len >= 1 then fc_head := fc_succ; endif;
            fc_succ := CELLS;
          endif;
          used_other := true;
          got := true;
        endif;
      endif;

      if got then
        assert owner[c] = FREE "cell handed out twice";
        taken := taken + need;
        owner[c] := BUILDING;
        builder[c] := p;
        if !pkt[p].open then
          pkt[p].open := true;
          n := 0;
          j := 0;
        endif;
        pos[c] := n;
        if n >= CHAINS then
          wq_issue(pkt[p].tail[j], c, false);
        else
          pkt[p].head[j] := c;
        endif;
        pkt[p].tail[j] := c;
        pkt[p].count := n + 1;

        if inp[p] = LAST then
          for x : chain_t do
            if x <= n then
              k := (q_app + x) % CHAINS;
              if q_used[k] then
                wq_issue(q_tail[k], pkt[p].head[x], false);
              else
                q_head[k] := pkt[p].head[x];
                q_used[k] := true;
              endif;
              q_tail[k] := pkt[p].tail[x];
              spliced[k] := true;
            endif;
          endfor;
          for y : cell_t do
            if owner[y] = BUILDING & builder[y] = p then
              owner[y] := QUEUED;
              seq[y] := q_len + pos[y];
              undefine pos[y];
              undefine builder[y];
            endif;
          endfor;
          q_app := (q_app + n + 1) % CHAINS;
          q_len := q_len + n + 1;
          pkt[p].open := false;
          pkt[p].count := 0;
          undefine pkt[p].head;
          undefine pkt[p].tail;
        endif;
      elsif pkt[p].open then
        pkt[p].discard := true;
      endif;
    endif;
  endfor;

  -- dequeue selection, the tail check sees this cycle's splice
  if deq & !old_drain & old_len > 0 then
    k := q_rot;
    assert old_used[k] "queue length and chains disagree";
    if !q_busy[k] then
      c := q_head[k];
      assert owner[c] = QUEUED "dequeue of a cell that is not queued";
      assert seq[c] = 0 "dequeue out of append order";
      tail_hit := old_tail[k] = c & !spliced[k];
      sel.valid := true;
      sel.cell := c;
      sel.chain := k;
      sel.tail := tail_hit;
      owner[c] := LEAVING;
      undefine seq[c];
      for y : cell_t do
        if owner[y] = QUEUED & y != c then seq[y] := seq[y] - 1; endif;
      endfor;
      q_len := q_len - 1;
      q_rot := (q_rot + 1) % CHAINS;
      if tail_hit then
        q_used[k] := false;
        undefine q_head[k];
        undefine q_tail[k];
      else
        q_busy[k] := true;
      endif;
    endif;
  endif;

  -- watchdog drain start, walk and stop
  if wd & !old_drain & old_len > 0 then
    draining := true;
    drain_left := old_len;
  endif;
  if old_drain & old_left > 0 & !dsel.valid then
    k := q_rot;
    assert old_used[k] "drain finds an empty chain";
    if !q_busy[k] then
      c := q_head[k];
      assert owner[c] = QUEUED "drain of a cell that is not queued";
      assert seq[c] = 0 "drain out of append order";
      tail_hit := old_tail[k] = c & !spliced[k];
      dsel.valid := true;
      dsel.cell := c;
      dsel.chain := k;
      dsel.tail := tail_hit;
      owner[c] := LEAVING;
      undefine seq[c];
      for y : cell_t do
        if owner[y] = QUEUED & y != c then seq[y] := seq[y] - 1; endif;
      endfor;
      q_len := q_len - 1;
      drain_left := drain_left - 1;
      q_rot := (q_rot + 1) % CHAINS;
      if tail_hit then
        q_used[k] := false;
        undefine q_head[k];
        undefine q_tail[k];
      else
        q_busy[k] := true;
      endif;
    endif;
  endif;
  if old_drain & old_left = 0 & !dsel.valid & !old_dsel.valid then
    draining := false;
    drain_left := 0;
  endif;

  -- next heads two edges after the selection
  if old_sel.valid then
    if !old_sel.tail then
      assert old_sel.next = succ[old_sel.cell] "dequeue chase returned a stale link";
      q_head[old_sel.chain] := old_sel.next;
      q_busy[old_sel.chain] := false;
    endif;
  endif;
  if old_dsel.valid then
    if !old_dsel.tail then
      assert old_dsel.next = succ[old_dsel.cell] "drain chase returned a stale link";
      q_head[old_dsel.chain] := old_dsel.next;
      q_busy[old_dsel.chain] := false;
    endif;
  endif;

  -- free chain successor
  if old_fetch.valid then
    if EAGER_POP then
      if fc_wait then
        fc_head := old_fetch.next;
        fc_wait := false;
      endif;
    elsif fc_len >= 2 & fc_head = old_fetch.cell & fc_succ = CELLS then
      assert old_fetch.next = succ[old_fetch.cell] "free chain fetch returned a stale link";
      fc_succ := old_fetch.next;
    endif;
  endif;

  -- cells leave
  if old_sel.valid then release(old_sel.cell); endif;
  if old_dsel.valid then release(old_dsel.cell); endif;
  assert releases <= 1 "two dequeue frees in one cycle";

  -- discarded packets, one cell a cycle when the free list can take it
  for p : port_t do
    if pkt[p].discard & releases = 0 then
      if fifo_n < FIFO_DEPTH | wq_count() < WQ_DEPTH then
        got := false;
        for y : cell_t do
          if !got & owner[y] = BUILDING & builder[y] = p then
            got := true;
            release(y);
          endif;
        endfor;
        if !exists y : cell_t do owner[y] = BUILDING & builder[y] = p endexists then
          pkt[p].discard := false;
          pkt[p].open := false;
          pkt[p].count := 0;
          undefine pkt[p].head;
          undefine pkt[p].tail;
        endif;
      endif;
    endif;
  endfor;

  -- successor fetch for the new free chain head
  if !EAGER_POP & !fetch.valid & !fetch_rsp.valid & fc_len >= 2 & fc_succ = CELLS then
    fetch.valid := true;
    fetch.cell := fc_head;
  endif;
  if fc_len = 0 then
    undefine fc_head;
  endif;
  releases := 0;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function owned (o : owner_t) : count_t;
var n : count_t;
begin
  n := 0;
  for c : cell_t do
    if owner[c] = o then n := n + 1; endif;
  endfor;
  return n;
end;

function in_flight () : count_t;
var n : count_t;
begin
  n := 0;
  if sel.valid then n := n + 1; endif;
  if sel_rsp.valid then n := n + 1; endif;
  if dsel.valid then n := n + 1; endif;
  if dsel_rsp.valid then n := n + 1; endif;
  return n;
end;

invariant "free cells are held by the free list"
  owned(FREE) = fifo_n + (CELLS - fresh) + fc_len;

invariant "queued cells match the queue length"
  owned(QUEUED) = q_len;

invariant "leaving cells are in flight"
  owned(LEAVING) = in_flight();

invariant "never-used cells are free"
  forall c : cell_t do c >= fresh -> owner[c] = FREE endforall;

invariant "FIFO cells are free"
  forall i : fslot_t do i < fifo_n -> owner[fifo[i]] = FREE endforall;

invariant "free chain head and successor are free"
  (fc_len > 0 & !fc_wait -> owner[fc_head] = FREE)
  & (fc_succ != CELLS -> owner[fc_succ] = FREE);

invariant "chains never share a cell"
  forall x : chain_t do forall y : chain_t do
    (x != y & q_used[x] & q_used[y]) ->
      (q_head[x] != q_head[y] & q_tail[x] != q_tail[y])
  endforall endforall;

invariant "chain ends are queued"
  forall x : chain_t do
    (q_used[x] -> owner[q_tail[x]] = QUEUED)
    & (q_used[x] & !q_busy[x] -> owner[q_head[x]] = QUEUED)
  endforall;

startstate
begin
  for c : cell_t do
    link_mem[c] := CELLS;
    owner[c] := FREE;
    succ[c] := CELLS;
  endfor;
  for i : slot_t do
    wq[i].valid := false;
  endfor;
  for k : chain_t do
    q_used[k] := false;
    q_busy[k] := false;
  endfor;
  q_rot := 0;
  q_app := 0;
  q_len := 0;
  draining := false;
  drain_left := 0;
  sel.valid := false;
  sel_rsp.valid := false;
  dsel.valid := false;
  dsel_rsp.valid := false;
  fetch.valid := false;
  fetch_rsp.valid := false;
  for p : port_t do
    pkt[p].open := false;
    pkt[p].discard := false;
    pkt[p].count := 0;
  endfor;
  fifo_n := 0;
  fresh := 0;
  fc_len := 0;
  fc_succ := CELLS;
  fc_wait := false;
  releases := 0;
end;
