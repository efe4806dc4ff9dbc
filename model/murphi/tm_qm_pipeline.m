-- ============================================================================
-- tm_qm_pipeline.m -- queue manager and link memory, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

-- Two link macros (the two read channels of one partition) of two words
-- with two lanes each. Cell c lies in macro c % MACROS. Without
-- FREE_CHAIN the lowest free cell is handed out, with no link writes.
const
  CELLS       : 5;
  LANES       : 2;
  MACROS      : 2;
  PORTS       : 1;
  CHAINS      : 4;
  GRANTS      : 2;
  WQ_DEPTH    : 2;
  FIFO_DEPTH  : 1;

  NEWEST_WINS : true;
  FORWARDING  : true;
  EAGER_POP   : false;
  SPLIT_PAIR  : true;
  FREE_CHAIN  : false;

type
  cell_t   : 0..CELLS-1;
  ptr_t    : 0..CELLS;
  macro_t  : 0..MACROS-1;
  chain_t  : 0..CHAINS-1;
  port_t   : 0..PORTS-1;
  grant_t  : 0..GRANTS-1;
  count_t  : 0..CELLS;
  seq_t    : 0..CELLS-1;
  slot_t   : 0..WQ_DEPTH-1;
  fslot_t  : 0..FIFO_DEPTH-1;
  input_t  : enum { IDLE, CELL, LAST };
  owner_t  : enum { FREE, BUILDING, QUEUED, LEAVING };
  reader_t : enum { NOBODY, DEQUEUE, FETCH, WALKER };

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
  -- link macros and their write queues, oldest first
  link_mem   : array [cell_t] of ptr_t;
  wq         : array [macro_t] of array [slot_t] of write_t;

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
  sel        : array [grant_t] of read_t;
  sel_rsp    : array [grant_t] of resp_t;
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
  releases   : 0..GRANTS + 1;

-- ----------------------------------------------------------------------------
-- Link memory
-- ----------------------------------------------------------------------------

function macro (c : cell_t) : macro_t;
begin
  return c % MACROS;
end;

function word (c : cell_t) : count_t;
begin
  return (c / MACROS) / LANES;
end;

function wq_count (m : macro_t) : 0..WQ_DEPTH;
var n : 0..WQ_DEPTH;
begin
  n := 0;
  for i : slot_t do
    if wq[m][i].valid then n := n + 1; endif;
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
      if wq[macro(c)][i].valid & wq[macro(c)][i].entry = c then
        v := wq[macro(c)][i].next;
      endif;
    endfor;
  endif;
  return v;
end;

procedure wq_remove (m : macro_t; k : slot_t);
begin
  for i : slot_t do
    if i >= k & i < WQ_DEPTH - 1 then wq[m][i] := wq[m][i + 1]; endif;
  endfor;
  wq[m][WQ_DEPTH - 1].valid := false;
  undefine wq[m][WQ_DEPTH - 1].entry;
  undefine wq[m][WQ_DEPTH - 1].next;
  undefine wq[m][WQ_DEPTH - 1].push;
end;

procedure wq_issue (c : cell_t; n : ptr_t; is_push : boolean);
var k : 0..WQ_DEPTH;
    m : macro_t;
begin
  m := macro(c);
  if NEWEST_WINS then
    for i : slot_t do
      if wq[m][WQ_DEPTH - 1 - i].valid & wq[m][WQ_DEPTH - 1 - i].entry = c then
        wq_remove(m, WQ_DEPTH - 1 - i);
      endif;
    endfor;
  endif;
  k := wq_count(m);
  if k = WQ_DEPTH then
    error "link write queue overflow";
  endif;
  wq[m][k].valid := true;
  wq[m][k].entry := c;
  wq[m][k].next := n;
  wq[m][k].push := is_push;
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
  if FREE_CHAIN then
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
-- Queue head selection, shared by dequeue and drain
-- ----------------------------------------------------------------------------

-- The tail check sees this cycle's splices, the used flags do not.
procedure take (k : chain_t; tail_before : cell_t; was_spliced : boolean;
                var r : read_t);
var c : cell_t;
    tail_hit : boolean;
begin
  c := q_head[k];
  assert owner[c] = QUEUED "selection of a cell that is not queued";
  assert seq[c] = 0 "selection out of append order";
  tail_hit := tail_before = c & !was_spliced;
  r.valid := true;
  r.cell := c;
  r.chain := k;
  r.tail := tail_hit;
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
end;

procedure clear_read (var r : read_t);
begin
  r.valid := false;
  undefine r.cell;
  undefine r.chain;
  undefine r.tail;
end;

procedure clear_resp (var r : resp_t);
begin
  r.valid := false;
  undefine r.cell;
  undefine r.chain;
  undefine r.tail;
  undefine r.next;
end;

procedure load_resp (var r : resp_t; s : read_t; v : ptr_t);
begin
  r.valid := true;
  r.cell := s.cell;
  r.chain := s.chain;
  r.tail := s.tail;
  r.next := v;
end;

-- Choices that change nothing are left out to save rule firings.
function pair_ready () : boolean;
var k : chain_t;
begin
  k := (q_rot + 1) % CHAINS;
  if q_len < 2 | q_busy[k] then return false; endif;
  if SPLIT_PAIR then return macro(q_head[q_rot]) != macro(q_head[k]); endif;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

ruleset in0 : input_t; in1 : input_t; deq : 0..GRANTS; wd : boolean do
rule "clock"
  !(deq > 0 & wd)
  & (wd -> !draining & q_len > 0)
  & (deq > 0 -> !draining & q_len > 0 & !q_busy[q_rot])
  & (deq = 2 -> pair_ready())
  & (in0 != IDLE -> !pkt[0].discard)
  & (in1 != IDLE -> PORTS = 2 & !pkt[PORTS - 1].discard)
==>
var
  inp        : array [port_t] of input_t;
  occupied   : array [macro_t] of 0..WQ_DEPTH;
  reserve    : array [macro_t] of 0..GRANTS + 1;
  taken      : array [macro_t] of 0..4 * CHAINS;
  need       : array [macro_t] of 0..CHAINS + 1;
  fits       : boolean;
  reader     : array [macro_t] of reader_t;
  rd_word    : array [macro_t] of count_t;
  sel_value  : array [grant_t] of ptr_t;
  fetch_read : boolean;
  fetch_value : ptr_t;
  walk_read  : boolean;
  walk_value : ptr_t;
  wr_slot    : 0..WQ_DEPTH;
  used_fifo  : boolean;
  used_other : boolean;
  c          : cell_t;
  n          : count_t;
  f          : 0..FIFO_DEPTH + GRANTS + 1;
  j          : chain_t;
  k          : chain_t;
  got        : boolean;
  second     : boolean;
  spliced    : array [chain_t] of boolean;
  old_used   : array [chain_t] of boolean;
  old_tail   : array [chain_t] of cell_t;
  old_len    : count_t;
  old_sel    : array [grant_t] of resp_t;
  old_dsel   : resp_t;
  old_fetch  : resp_t;
  old_drain  : boolean;
  old_left   : count_t;
begin
  for p : port_t do
    if p = 0 then inp[p] := in0; else inp[p] := in1; endif;
  endfor;
  releases := 0;
  for m : macro_t do
    occupied[m] := wq_count(m);
    reserve[m] := 0;
    taken[m] := 0;
    reader[m] := NOBODY;
  endfor;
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

  -- read ports: dequeues, then free chain fetch, then drain
  for g : grant_t do
    if sel[g].valid then
      assert reader[macro(sel[g].cell)] = NOBODY "two dequeue reads on one channel";
      reader[macro(sel[g].cell)] := DEQUEUE;
      rd_word[macro(sel[g].cell)] := word(sel[g].cell);
      sel_value[g] := link_read(sel[g].cell);
    endif;
  endfor;
  fetch_read := false;
  if fetch.valid then
    if reader[macro(fetch.cell)] = NOBODY then
      reader[macro(fetch.cell)] := FETCH;
      rd_word[macro(fetch.cell)] := word(fetch.cell);
      fetch_value := link_read(fetch.cell);
      fetch_read := true;
    endif;
  endif;
  walk_read := false;
  if dsel.valid then
    if reader[macro(dsel.cell)] = NOBODY then
      reader[macro(dsel.cell)] := WALKER;
      rd_word[macro(dsel.cell)] := word(dsel.cell);
      walk_value := link_read(dsel.cell);
      walk_read := true;
    endif;
  endif;

  -- write ports: links first, then pushes, never the word being read
  for m : macro_t do
    wr_slot := WQ_DEPTH;
    for i : slot_t do
      if wr_slot = WQ_DEPTH & wq[m][i].valid & !wq[m][i].push then
        if reader[m] = NOBODY | word(wq[m][i].entry) != rd_word[m] then wr_slot := i; endif;
      endif;
    endfor;
    for i : slot_t do
      if wr_slot = WQ_DEPTH & wq[m][i].valid & wq[m][i].push then
        if reader[m] = NOBODY | word(wq[m][i].entry) != rd_word[m] then wr_slot := i; endif;
      endif;
    endfor;
    if wr_slot != WQ_DEPTH then
      link_mem[wq[m][wr_slot].entry] := wq[m][wr_slot].next;
      wq_remove(m, wr_slot);
    endif;
  endfor;

  -- read responses move on
  for g : grant_t do
    clear_resp(sel_rsp[g]);
    if sel[g].valid then
      load_resp(sel_rsp[g], sel[g], sel_value[g]);
      clear_read(sel[g]);
    endif;
  endfor;
  clear_resp(fetch_rsp);
  if fetch_read then
    fetch_rsp.valid := true;
    fetch_rsp.cell := fetch.cell;
    fetch_rsp.next := fetch_value;
    clear_read(fetch);
  endif;
  clear_resp(dsel_rsp);
  if walk_read then
    load_resp(dsel_rsp, dsel, walk_value);
    clear_read(dsel);
  endif;

  -- space kept for the free chain pushes of this cycle
  if FREE_CHAIN then
    f := fifo_n;
    for g : grant_t do
      if old_sel[g].valid then
        if f < FIFO_DEPTH then
          f := f + 1;
        else
          reserve[macro(old_sel[g].cell)] := reserve[macro(old_sel[g].cell)] + 1;
        endif;
      endif;
    endfor;
    if old_dsel.valid then
      if f < FIFO_DEPTH then
        f := f + 1;
      else
        reserve[macro(old_dsel.cell)] := reserve[macro(old_dsel.cell)] + 1;
      endif;
    endif;
  endif;

  -- allocation, packet links and splices, port 0 first
  used_fifo := false;
  used_other := false;
  for p : port_t do
    if inp[p] != IDLE & !pkt[p].discard then
      n := pkt[p].count;
      j := n % CHAINS;
      for m : macro_t do need[m] := 0; endfor;
      if pkt[p].open & n >= CHAINS then
        need[macro(pkt[p].tail[j])] := need[macro(pkt[p].tail[j])] + 1;
      endif;
      if inp[p] = LAST then
        for x : chain_t do
          k := (q_app + x) % CHAINS;
          if x <= n & q_used[k] then need[macro(q_tail[k])] := need[macro(q_tail[k])] + 1; endif;
        endfor;
      endif;
      fits := true;
      for m : macro_t do
        if occupied[m] + taken[m] + need[m] + reserve[m] > WQ_DEPTH then fits := false; endif;
      endfor;

      got := false;
      if fits & !FREE_CHAIN then
        for y : cell_t do
          if !got & owner[y] = FREE then
            c := y;
            got := true;
          endif;
        endfor;
      elsif fits then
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
            fc_succ := CELLS;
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
        for m : macro_t do taken[m] := taken[m] + need[m]; endfor;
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

  -- dequeue selection, up to two cells of the queue in order
  if deq > 0 & !old_drain & old_len > 0 then
    k := q_rot;
    assert old_used[k] "queue length and chains disagree";
    if !q_busy[k] then
      second := false;
      if deq = 2 & old_len >= 2 then
        j := (k + 1) % CHAINS;
        assert old_used[j] "queue length and chains disagree";
        second := !q_busy[j];
        if second & SPLIT_PAIR then second := macro(q_head[k]) != macro(q_head[j]); endif;
      endif;
      take(k, old_tail[k], spliced[k], sel[0]);
      if second then
        take(j, old_tail[j], spliced[j], sel[1]);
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
      take(k, old_tail[k], spliced[k], dsel);
      drain_left := drain_left - 1;
    endif;
  endif;
  if old_drain & old_left = 0 & !dsel.valid & !old_dsel.valid then
    draining := false;
    drain_left := 0;
  endif;

  -- next heads two edges after the selection
  for g : grant_t do
    if old_sel[g].valid & !old_sel[g].tail then
      assert old_sel[g].next = succ[old_sel[g].cell] "dequeue chase returned a stale link";
      q_head[old_sel[g].chain] := old_sel[g].next;
      q_busy[old_sel[g].chain] := false;
    endif;
  endfor;
  if old_dsel.valid & !old_dsel.tail then
    assert old_dsel.next = succ[old_dsel.cell] "drain chase returned a stale link";
    q_head[old_dsel.chain] := old_dsel.next;
    q_busy[old_dsel.chain] := false;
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
  for g : grant_t do
    if old_sel[g].valid then release(old_sel[g].cell); endif;
  endfor;
  if old_dsel.valid then release(old_dsel.cell); endif;

  -- discarded packets, one cell a cycle when the free list can take it
  for p : port_t do
    if pkt[p].discard & releases = 0 then
      got := false;
      for y : cell_t do
        if !got & owner[y] = BUILDING & builder[y] = p then
          got := true;
          c := y;
        endif;
      endfor;
      if got & (fifo_n < FIFO_DEPTH | wq_count(macro(c)) < WQ_DEPTH) then
        release(c);
      endif;
      if !exists y : cell_t do owner[y] = BUILDING & builder[y] = p endexists then
        pkt[p].discard := false;
        pkt[p].open := false;
        pkt[p].count := 0;
        undefine pkt[p].head;
        undefine pkt[p].tail;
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
  for g : grant_t do
    if sel[g].valid then n := n + 1; endif;
    if sel_rsp[g].valid then n := n + 1; endif;
  endfor;
  if dsel.valid then n := n + 1; endif;
  if dsel_rsp.valid then n := n + 1; endif;
  return n;
end;

invariant "free cells are held by the free list"
  FREE_CHAIN -> owned(FREE) = fifo_n + (CELLS - fresh) + fc_len;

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
  for m : macro_t do
    for i : slot_t do
      wq[m][i].valid := false;
    endfor;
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
  for g : grant_t do
    sel[g].valid := false;
    sel_rsp[g].valid := false;
  endfor;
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
  if !FREE_CHAIN then fresh := CELLS; endif;
  fc_len := 0;
  fc_succ := CELLS;
  fc_wait := false;
  releases := 0;
end;
