-- CONSTANTS
const
  TAG_COUNT: 2;
  PAGE_COUNT: 2;        -- one requested page in each of two slot pairs of one page group
  SOURCE_COUNT: 2;
  SLOT_COUNT: 1;
  QUEUE_DEPTH: 1;
  HOST_LIMIT: 2;        -- outstanding Invalidate Requests at the host, QUEUE_DEPTH + SLOT_COUNT
  PLAIN_REQUESTS: false;  -- host also sends Invalidate Requests without a page change
  FILL_DEPTH: 1;        -- fills between the stale check and the cache
  RESET_COUNT: 0;
  GROUP_MATCH: false;   -- a request matches every tag and window of the page group, as specified

  -- 0 as specified, 1 snapshot of SENT tags only, 2 no Invalidate Request queue,
  -- 3 cache takes the invalidate-all while earlier invalidations are pending,
  -- 4 Invalidate Completion without waiting for completions owed to the snapshot
  VARIANT: 0;

-- TYPES
type
  tag_t: scalarset(TAG_COUNT);
  page_t: 0..PAGE_COUNT-1;
  source_t: scalarset(SOURCE_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  pages_t: array[page_t] of boolean;
  sources_t: array[source_t] of boolean;

  -- A translation carries the age of the host's page table that it was read from. When the host changes a
  -- page, every copy of its translation in flight or in the cache becomes OUTDATED.
  translation_t: enum {ABSENT, CURRENT, OUTDATED};

  tag_state_t: enum {FREE, BUILD, SENT, DONE, DISPATCH};
  window_state_t: enum {WINDOW_IDLE, WINDOW_OPEN, WINDOW_CLOSED};
  reset_state_t: enum {RUNNING, INVALIDATE_ALL_PENDING, INVALIDATE_ALL_WAIT};

  -- An Invalidate Request with the page changes that it completes at the host
  request_t: record
    range: pages_t;
    covers: pages_t;
  end;

  piece_t: record
    pages: pages_t;
    data: array[page_t] of translation_t;
    failed: boolean;
    ahead: 0..HOST_LIMIT;           -- Invalidate Requests ahead of it on the link
  end;

  tag_r: record
    state: tag_state_t;
    pages: pages_t;
    waiters: array[page_t] of sources_t;
    owed: pages_t;
    data: array[page_t] of translation_t;
    failed: boolean;
    stale: boolean;
    pair_done: pages_t;
  end;

  slot_r: record
    busy: boolean;
    request: request_t;
    compared: boolean;
    snapshot: array[tag_t] of boolean;
    owed: array[tag_t] of boolean;  -- a matching snapshot tag still owes its completion
    inv_sent: boolean;
    inv_done: boolean;
  end;

  fill_r: record
    page: page_t;
    data: translation_t;
    waiters: sources_t;
    drain: array[slot_t] of boolean;
  end;

  cache_inv_r: record
    busy: boolean;
    range: pages_t;
  end;

-- STATE
var
  -- host
  pending: array[page_t] of boolean;
  outstanding: 0..HOST_LIMIT;
  host_tr: array[tag_t] of record
    active: boolean;
    remaining: pages_t;
  end;
  resets_left: 0..RESET_COUNT;

  -- link from the host
  link_ir_count: 0..HOST_LIMIT;
  link_ir: array[0..HOST_LIMIT-1] of request_t;
  link_cpl_count: array[tag_t] of 0..PAGE_COUNT;
  link_cpl: array[tag_t] of array[0..PAGE_COUNT-1] of piece_t;

  -- block
  reset_state: reset_state_t;
  reset_slot: slot_t;             -- slot number that the invalidate-all carries
  window: record
    state: window_state_t;
    pages: pages_t;
    waiters: array[page_t] of sources_t;
  end;
  tags: array[tag_t] of tag_r;
  queue_count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of request_t;
  slots: array[slot_t] of slot_r;
  fill_count: 0..FILL_DEPTH;
  fill: array[0..FILL_DEPTH-1] of fill_r;

  -- cache
  cache: array[page_t] of translation_t;
  dma: array[page_t] of translation_t;
  cache_inv: array[slot_t] of cache_inv_r;
  cache_all: boolean;
  cache_all_slot: slot_t;
  waiting: array[source_t] of boolean;
  miss_page: array[source_t] of page_t;

-- FUNCTIONS
function overlaps(a: pages_t; b: pages_t): boolean;
begin
  for p: page_t do
    if a[p] & b[p] then
      return true;
    endif;
  endfor;
  return false;
end;

function none(a: pages_t): boolean;
begin
  for p: page_t do
    if a[p] then
      return false;
    endif;
  endfor;
  return true;
end;

function page_count(a: pages_t): 0..PAGE_COUNT;
var n: 0..PAGE_COUNT;
begin
  n := 0;
  for p: page_t do
    if a[p] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function held(): 0..QUEUE_DEPTH + SLOT_COUNT;
var n: 0..QUEUE_DEPTH + SLOT_COUNT;
begin
  n := queue_count;
  for k: slot_t do
    if slots[k].busy then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function capacity(): 0..QUEUE_DEPTH + SLOT_COUNT;
begin
  if VARIANT = 2 then
    return SLOT_COUNT;
  endif;
  return QUEUE_DEPTH + SLOT_COUNT;
end;

function snapshot_state(state: tag_state_t): boolean;
begin
  if VARIANT = 1 then
    return state = SENT;
  endif;
  return state = SENT | state = DONE | state = DISPATCH;
end;

procedure outdate(p: page_t);
begin
  for t: tag_t do
    for j: 0..PAGE_COUNT-1 do
      if j < link_cpl_count[t] then
        if link_cpl[t][j].data[p] = CURRENT then
          link_cpl[t][j].data[p] := OUTDATED;
        endif;
      endif;
    endfor;
    if tags[t].state != FREE then
      if tags[t].data[p] = CURRENT then
        tags[t].data[p] := OUTDATED;
      endif;
    endif;
  endfor;
  for j: 0..FILL_DEPTH-1 do
    if j < fill_count then
      if fill[j].page = p & fill[j].data = CURRENT then
        fill[j].data := OUTDATED;
      endif;
    endif;
  endfor;
  if cache[p] = CURRENT then
    cache[p] := OUTDATED;
  endif;
  if dma[p] = CURRENT then
    dma[p] := OUTDATED;
  endif;
end;

procedure free_tag(t: tag_t);
begin
  undefine tags[t];
  tags[t].state := FREE;
end;

procedure reissue(t: tag_t);
begin
  tags[t].state := BUILD;
  tags[t].stale := false;
  tags[t].failed := false;
  undefine tags[t].owed;
  for p: page_t do
    tags[t].data[p] := ABSENT;
  endfor;
end;

procedure release(t: tag_t);
begin
  for k: slot_t do
    if slots[k].busy then
      slots[k].snapshot[t] := false;
    endif;
  endfor;
  free_tag(t);
end;

procedure free_slot(k: slot_t);
begin
  undefine slots[k];
  slots[k].busy := false;
end;

procedure clear_block();
begin
  undefine window;
  window.state := WINDOW_IDLE;
  for t: tag_t do
    free_tag(t);
  endfor;
  queue_count := 0;
  undefine queue;
  for k: slot_t do
    free_slot(k);
  endfor;
  fill_count := 0;
  undefine fill;
end;

function waiter_records(s: source_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if window.state != WINDOW_IDLE then
    for p: page_t do
      if window.waiters[p][s] then
        n := n + 1;
        if !waiting[s] then
          return 8;
        elsif miss_page[s] != p then
          return 8;
        endif;
      endif;
    endfor;
  endif;
  for t: tag_t do
    if tags[t].state != FREE then
      for p: page_t do
        if tags[t].waiters[p][s] & !tags[t].pair_done[p] then
          n := n + 1;
          if !waiting[s] then
            return 8;
          elsif miss_page[s] != p then
            return 8;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for j: 0..FILL_DEPTH-1 do
    if j < fill_count then
      if fill[j].waiters[s] then
        n := n + 1;
        if !waiting[s] then
          return 8;
        elsif miss_page[s] != fill[j].page then
          return 8;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return reset_state = RUNNING
       & window.state = WINDOW_IDLE
       & fill_count = 0
       & !cache_all
       & (forall k: slot_t do !cache_inv[k].busy endforall)
       & (forall t: tag_t do tags[t].state = FREE endforall)
       & outstanding = 0
       & (forall s: source_t do !waiting[s] endforall);
end;

-- START
ruleset resets: 0..RESET_COUNT do
startstate "start"
begin
  for p: page_t do
    pending[p] := false;
    cache[p] := ABSENT;
    dma[p] := ABSENT;
  endfor;
  outstanding := 0;
  for t: tag_t do
    undefine host_tr[t];
    host_tr[t].active := false;
    link_cpl_count[t] := 0;
    undefine link_cpl[t];
  endfor;
  resets_left := resets;
  link_ir_count := 0;
  undefine link_ir;
  reset_state := RUNNING;
  undefine reset_slot;
  clear_block();
  for k: slot_t do
    undefine cache_inv[k];
    cache_inv[k].busy := false;
  endfor;
  cache_all := false;
  undefine cache_all_slot;
  for s: source_t do
    waiting[s] := false;
    undefine miss_page[s];
  endfor;
end;
endruleset;

-- HOST
ruleset p: page_t; whole: boolean do
rule "host changes a page and sends an Invalidate Request"
  !pending[p] & outstanding < HOST_LIMIT
==>
begin
  outdate(p);
  pending[p] := true;
  outstanding := outstanding + 1;
  for q: page_t do
    link_ir[link_ir_count].range[q] := whole | q = p;
    link_ir[link_ir_count].covers[q] := q = p;
  endfor;
  link_ir_count := link_ir_count + 1;
end;
endruleset;

ruleset p: page_t; whole: boolean do
rule "host sends an Invalidate Request without a change"
  PLAIN_REQUESTS & outstanding < HOST_LIMIT & (p = 0 | !whole)
==>
begin
  outstanding := outstanding + 1;
  for q: page_t do
    link_ir[link_ir_count].range[q] := whole | q = p;
    link_ir[link_ir_count].covers[q] := false;
  endfor;
  link_ir_count := link_ir_count + 1;
end;
endruleset;

-- The host translates one TLP at a time, so a page change can fall between the TLPs of one response.
ruleset t: tag_t; kind: 0..2 do
rule "host sends a completion TLP"
  host_tr[t].active & (kind != 1 | page_count(host_tr[t].remaining) > 1)
==>
var
  piece: piece_t;
  first: boolean;
begin
  first := true;
  for p: page_t do
    piece.pages[p] := host_tr[t].remaining[p] & (kind != 1 | first);
    if host_tr[t].remaining[p] then
      first := false;
    endif;
    if piece.pages[p] & kind != 2 then
      piece.data[p] := CURRENT;
    else
      piece.data[p] := ABSENT;
    endif;
    if piece.pages[p] then
      host_tr[t].remaining[p] := false;
    endif;
  endfor;
  piece.failed := kind = 2;
  piece.ahead := link_ir_count;
  link_cpl[t][link_cpl_count[t]] := piece;
  link_cpl_count[t] := link_cpl_count[t] + 1;
  if none(host_tr[t].remaining) then
    undefine host_tr[t];
    host_tr[t].active := false;
  endif;
end;
endruleset;

-- The controller's reset with rst_n discards the link. The host re-sends every Invalidate Request that was
-- lost after its time-out.
-- zero is the slot number that the invalidate-all carries, slot 0 of the interface.
ruleset zero: slot_t do
rule "core reset"
  resets_left > 0
==>
var
  lost: array[0..HOST_LIMIT-1] of request_t;
  lost_count: 0..HOST_LIMIT;
begin
  undefine lost;
  resets_left := resets_left - 1;
  lost_count := 0;
  for k: slot_t do
    if slots[k].busy then
      lost[lost_count] := slots[k].request;
      lost_count := lost_count + 1;
    endif;
  endfor;
  for j: 0..QUEUE_DEPTH-1 do
    if j < queue_count then
      lost[lost_count] := queue[j];
      lost_count := lost_count + 1;
    endif;
  endfor;
  for j: 0..HOST_LIMIT-1 do
    if j < link_ir_count then
      lost[lost_count] := link_ir[j];
      lost_count := lost_count + 1;
    endif;
  endfor;
  link_ir := lost;
  link_ir_count := lost_count;
  for t: tag_t do
    undefine host_tr[t];
    host_tr[t].active := false;
    link_cpl_count[t] := 0;
    undefine link_cpl[t];
  endfor;
  clear_block();
  reset_state := INVALIDATE_ALL_PENDING;
  reset_slot := zero;
end;
endruleset;

-- CACHE
ruleset s: source_t; p: page_t do
rule "cache hands over a miss"
  !waiting[s] & cache[p] = ABSENT & reset_state = RUNNING & window.state != WINDOW_CLOSED
==>
begin
  waiting[s] := true;
  miss_page[s] := p;
  if window.state = WINDOW_IDLE then
    window.state := WINDOW_OPEN;
    for q: page_t do
      window.pages[q] := false;
      for r: source_t do
        window.waiters[q][r] := false;
      endfor;
    endfor;
  endif;
  window.pages[p] := true;
  window.waiters[p][s] := true;
end;
endruleset;

ruleset p: page_t do
rule "DMA starts"
  cache[p] != ABSENT & dma[p] = ABSENT
==>
begin
  dma[p] := cache[p];
end;

rule "DMA ends"
  dma[p] != ABSENT
==>
begin
  dma[p] := ABSENT;
end;
endruleset;

rule "cache takes a fill and its wake"
  fill_count > 0
==>
begin
  if fill[0].data != ABSENT then
    cache[fill[0].page] := fill[0].data;
  endif;
  for s: source_t do
    if fill[0].waiters[s] then
      if !waiting[s] then
        error "wake for a source that is not waiting";
      elsif miss_page[s] != fill[0].page then
        error "wake for a source that waits for another page";
      endif;
      waiting[s] := false;
      undefine miss_page[s];
    endif;
  endfor;
  for j: 0..FILL_DEPTH-1 do
    if j + 1 < fill_count then
      fill[j] := fill[j + 1];
    endif;
  endfor;
  undefine fill[fill_count - 1];
  fill_count := fill_count - 1;
end;

procedure done_pulse(k: slot_t);
begin
  -- Pulses of invalidations taken before core reset arrive only until the invalidate-all is taken, and the
  -- block ignores them.
  if reset_state = INVALIDATE_ALL_PENDING then
    return;
  endif;

  if reset_state = INVALIDATE_ALL_WAIT then
    if k != reset_slot then
      error "done pulse for another slot while the invalidate-all is pending";
    endif;
    reset_state := RUNNING;
    undefine reset_slot;
  elsif !slots[k].busy then
    error "done pulse for a free slot";
  elsif !slots[k].inv_sent | slots[k].inv_done then
    error "done pulse for a slot that waits for none";
  else
    slots[k].inv_done := true;
  endif;
end;

ruleset k: slot_t do
rule "cache returns a done pulse"
  cache_inv[k].busy & !(exists p: page_t do cache_inv[k].range[p] & dma[p] != ABSENT endexists)
==>
begin
  undefine cache_inv[k];
  cache_inv[k].busy := false;
  done_pulse(k);
end;
endruleset;

rule "cache returns the done pulse of the invalidate-all"
  cache_all & (forall p: page_t do dma[p] = ABSENT endforall)
==>
var
  k: slot_t;
begin
  k := cache_all_slot;
  cache_all := false;
  undefine cache_all_slot;
  done_pulse(k);
end;

-- COALESCER AND REQUEST BUILDER
rule "window closes"
  window.state = WINDOW_OPEN
==>
begin
  window.state := WINDOW_CLOSED;
end;

ruleset t: tag_t do
rule "closed window takes a tag"
  window.state = WINDOW_CLOSED & tags[t].state = FREE
==>
begin
  if host_tr[t].active | link_cpl_count[t] != 0 then
    error "tag given while its last request is still answered";
  endif;
  tags[t].state := BUILD;
  tags[t].pages := window.pages;
  tags[t].waiters := window.waiters;
  tags[t].stale := false;
  tags[t].failed := false;
  for p: page_t do
    tags[t].data[p] := ABSENT;
    tags[t].pair_done[p] := false;
  endfor;
  undefine window;
  window.state := WINDOW_IDLE;
end;

rule "Translation Request sent"
  tags[t].state = BUILD
==>
begin
  if host_tr[t].active | link_cpl_count[t] != 0 then
    error "Translation Request for a tag whose last request is still answered";
  endif;
  tags[t].state := SENT;
  tags[t].owed := tags[t].pages;
  host_tr[t].active := true;
  host_tr[t].remaining := tags[t].pages;
end;
endruleset;

-- FRAGMENT TRACKER
-- A completion TLP never passes an Invalidate Request that the host sent before it, while an Invalidate Request
-- may pass completions (PCIe ordering of completions behind posted requests).
ruleset t: tag_t do
rule "completion TLP taken"
  link_cpl_count[t] > 0 & link_cpl[t][0].ahead = 0
==>
begin
  if tags[t].state != SENT then
    error "completion for a tag that is not SENT";
  endif;
  for p: page_t do
    if link_cpl[t][0].pages[p] then
      if !tags[t].owed[p] then
        error "completion entry for a page that is not owed";
      endif;
      tags[t].owed[p] := false;
      tags[t].data[p] := link_cpl[t][0].data[p];
    endif;
  endfor;
  if link_cpl[t][0].failed then
    tags[t].failed := true;
  endif;
  for j: 0..PAGE_COUNT-1 do
    if j + 1 < link_cpl_count[t] then
      link_cpl[t][j] := link_cpl[t][j + 1];
    endif;
  endfor;
  undefine link_cpl[t][link_cpl_count[t] - 1];
  link_cpl_count[t] := link_cpl_count[t] - 1;

  if none(tags[t].owed) then
    for k: slot_t do
      if slots[k].busy then
        slots[k].owed[t] := false;
      endif;
    endfor;
    if tags[t].stale then
      reissue(t);
    else
      tags[t].state := DONE;
      undefine tags[t].owed;
    endif;
  endif;
end;
endruleset;

-- DISPATCHER
ruleset t: tag_t do
rule "slot pair at the output stage"
  (tags[t].state = DONE | tags[t].state = DISPATCH) & fill_count < FILL_DEPTH
==>
var
  p: page_t;
  found: boolean;
begin
  found := false;
  for q: page_t do
    if !found & tags[t].pages[q] & !tags[t].pair_done[q] then
      p := q;
      found := true;
    endif;
  endfor;
  if !found then
    error "dispatching a tag with no pair left";
  endif;

  if tags[t].stale then
    reissue(t);
  else
    fill[fill_count].page := p;
    if tags[t].failed then
      fill[fill_count].data := ABSENT;
    else
      fill[fill_count].data := tags[t].data[p];
    endif;
    fill[fill_count].waiters := tags[t].waiters[p];
    for k: slot_t do
      fill[fill_count].drain[k] := false;
    endfor;
    fill_count := fill_count + 1;
    tags[t].state := DISPATCH;
    tags[t].pair_done[p] := true;
    if forall q: page_t do tags[t].pages[q] -> tags[t].pair_done[q] endforall then
      release(t);
    endif;
  endif;
end;
endruleset;

-- INVALIDATION RECONCILER
rule "Invalidate Request taken"
  link_ir_count > 0 & queue_count < QUEUE_DEPTH & held() < capacity()
==>
begin
  queue[queue_count] := link_ir[0];
  queue_count := queue_count + 1;
  for j: 0..HOST_LIMIT-1 do
    if j + 1 < link_ir_count then
      link_ir[j] := link_ir[j + 1];
    endif;
  endfor;
  undefine link_ir[link_ir_count - 1];
  link_ir_count := link_ir_count - 1;
  for t: tag_t do
    for j: 0..PAGE_COUNT-1 do
      if j < link_cpl_count[t] then
        if link_cpl[t][j].ahead > 0 then
          link_cpl[t][j].ahead := link_cpl[t][j].ahead - 1;
        endif;
      endif;
    endfor;
  endfor;
end;

ruleset k: slot_t do
rule "slot takes the oldest request"
  queue_count > 0 & !slots[k].busy
==>
begin
  slots[k].busy := true;
  slots[k].request := queue[0];
  slots[k].compared := false;
  slots[k].inv_sent := false;
  slots[k].inv_done := false;
  for t: tag_t do
    slots[k].snapshot[t] := snapshot_state(tags[t].state);
    slots[k].owed[t] := false;
  endfor;
  for j: 0..QUEUE_DEPTH-1 do
    if j + 1 < queue_count then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

rule "compare ends"
  slots[k].busy & !slots[k].compared
==>
var
  range: pages_t;
begin
  range := slots[k].request.range;
  for t: tag_t do
    if slots[k].snapshot[t] then
      if GROUP_MATCH | overlaps(range, tags[t].pages) then
        tags[t].stale := true;
        slots[k].owed[t] := tags[t].state = SENT;
      endif;
    endif;
    slots[k].snapshot[t] := false;
  endfor;
  for j: 0..FILL_DEPTH-1 do
    if j < fill_count then
      fill[j].drain[k] := true;
    endif;
  endfor;
  if window.state = WINDOW_OPEN then
    if GROUP_MATCH | overlaps(range, window.pages) then
      window.state := WINDOW_CLOSED;
    endif;
  endif;
  slots[k].compared := true;
end;

rule "cache takes the invalidation"
  slots[k].busy & slots[k].compared & !slots[k].inv_sent & reset_state = RUNNING & !cache_inv[k].busy
  & !(exists j: 0..FILL_DEPTH-1 do j < fill_count & fill[j].drain[k] endexists)
==>
begin
  for p: page_t do
    if slots[k].request.range[p] then
      cache[p] := ABSENT;
    endif;
  endfor;
  cache_inv[k].busy := true;
  cache_inv[k].range := slots[k].request.range;
  slots[k].inv_sent := true;
end;

rule "Invalidate Completion sent"
  slots[k].busy & slots[k].compared & slots[k].inv_done
  & (VARIANT = 4 | forall t: tag_t do !slots[k].owed[t] endforall)
==>
begin
  if outstanding = 0 then
    error "Invalidate Completion for a request that is not outstanding";
  endif;
  for p: page_t do
    if slots[k].request.covers[p] then
      pending[p] := false;
    endif;
  endfor;
  outstanding := outstanding - 1;
  free_slot(k);
end;
endruleset;

rule "cache takes the invalidate-all"
  reset_state = INVALIDATE_ALL_PENDING & !cache_all
  & ((forall k: slot_t do !cache_inv[k].busy endforall) | VARIANT = 3)
==>
begin
  for p: page_t do
    cache[p] := ABSENT;
  endfor;
  for s: source_t do
    waiting[s] := false;
    undefine miss_page[s];
  endfor;
  cache_all := true;
  cache_all_slot := reset_slot;
  reset_state := INVALIDATE_ALL_WAIT;
end;

-- PROPERTIES
invariant "no outdated translation in the cache or in use after its Invalidate Completion"
  forall p: page_t do
    !pending[p] -> (cache[p] != OUTDATED & dma[p] != OUTDATED)
  endforall;

invariant "every waiting source is a waiter of exactly one request"
  reset_state = INVALIDATE_ALL_PENDING
  | forall s: source_t do
      waiting[s] -> waiter_records(s) = 1
    endforall;

invariant "no waiter record without a waiting source"
  forall s: source_t do
    !waiting[s] -> waiter_records(s) = 0
  endforall;

invariant "a free tag owes no completion"
  forall t: tag_t do
    tags[t].state = FREE -> (!host_tr[t].active & link_cpl_count[t] = 0)
  endforall;

liveness "every request and every miss can finish"
  quiescent();
