-- CONSTANTS
const
  TAG_COUNT: 2;
  PAIR_COUNT: 2;        -- slot pairs of one page group, one requested page each
  SLOT_COUNT: 2;
  QUEUE_DEPTH: 1;
  HOST_LIMIT: 3;        -- outstanding Invalidate Requests at the host, QUEUE_DEPTH + SLOT_COUNT
  GROUP_MATCH: false;   -- a request matches every tag of the page group, as specified
  OTHER_TAGS: false;    -- completion beats of tags outside the model also take the tracker
  OWN_TAG_CHECK: true;  -- no dispatch read is presented while the tracker writes a pair of the same tag

  -- 0 as specified, 1 snapshot of SENT tags only, 2 completion wait set without the same-edge bypass,
  -- 3 snapshot taken at compare end, 4 reissue clears the pair-done bits, 5 no drain before cache_inv,
  -- 6 stale check at the read stage instead of the output stage, 7 done pulse taken only after the completions,
  -- 8 STALE set through a register one edge after compare end and the drain one edge later,
  -- 9 STALE set one edge after compare end with the drain unchanged,
  -- 10 every write wins as in release 1.0 (no read priority), 11 the grant also over a beat's second pair,
  -- 12 a displaced first pair is dropped instead of holding the tracker, 13 the done register not held,
  -- 14 the done pulse not masked during a hold, 15 the request builder goes on past a displaced waiter write,
  -- 16 the grant also on the read's own tag, 17 a tag starts dispatch at the edge at which it goes DONE
  VARIANT: 0;

-- TYPES
type
  tag_t: scalarset(TAG_COUNT);
  pair_t: 0..PAIR_COUNT-1;
  slot_t: scalarset(SLOT_COUNT);
  pairs_t: array[pair_t] of boolean;
  tags_t: array[tag_t] of boolean;

  tag_state_t: enum {FREE, BUILD, SENT, DONE, DISPATCH};
  cache_entry_t: enum {EMPTY, CURRENT, OUTDATED};
  slot_phase_t: enum {SLOT_FREE, COMPARE_1, COMPARE_2, APPLY, DRAIN, INV_OFFER, INV_WAIT, IC_OFFER};

  request_t: record
    range: pairs_t;
    covers: pairs_t;
  end;

  tag_r: record
    state: tag_state_t;
    pairs: pairs_t;                 -- range copy of the reconciler
    owed: pairs_t;
    outdated: pairs_t;              -- entry read before the host's last change of its page
    stale: boolean;
    pair_done: pairs_t;
    woken: pairs_t;                 -- wakes sent for this allocation
    early: pairs_t;                 -- host may have translated the pair before its last change
    written: pairs_t;               -- fragment entry written for this response
    waiters: pairs_t;               -- waiter record written for this allocation
  end;

  slot_r: record
    phase: slot_phase_t;
    request: request_t;
    snapshot: tags_t;
    match: tags_t;
    wait: tags_t;                   -- completion still owed to a matching snapshot tag
    done: boolean;                  -- done pulse returned
  end;

  tlp_r: record
    valid: boolean;
    other: boolean;                 -- beat of a tag outside the model
    tag: tag_t;
    pairs: pairs_t;                 -- pairs still to write
    outdated: pairs_t;
    second: boolean;                -- the write registers hold the beat's second pair
    last: boolean;                  -- the beat ends the tag's completion
    again: boolean;                 -- the first pair is presented again after a hold
  end;

  entry_r: record
    valid: boolean;
    tag: tag_t;
    pair: pair_t;
    outdated: boolean;
  end;

-- STATE
var
  -- host
  pending: array[pair_t] of boolean;
  host_count: 0..HOST_LIMIT;
  host_ir: array[0..HOST_LIMIT-1] of request_t;

  -- block registers
  tags: array[tag_t] of tag_r;
  tracker: tlp_r;                   -- beat in the tracker's write registers
  done_count: 0..TAG_COUNT;
  done_queue: array[0..TAG_COUNT-1] of tag_t;
  dispatch_active: boolean;
  dispatch_tag: tag_t;
  dispatch_left: pairs_t;           -- pairs still to read
  lost_count: 0..3;                 -- consecutive cycles that the read has lost
  read: entry_r;                    -- fragment store read register
  fill: entry_r;                    -- fill output register at the port
  queue_count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of request_t;
  slots: array[slot_t] of slot_r;
  stale_set: tags_t;                -- STALE to set at the next edge (variants 8 and 9)
  building: boolean;                -- the request builder writes waiter records
  build_tag: tag_t;
  build_pair: pair_t;

  -- cache
  cache: array[pair_t] of cache_entry_t;
  cache_busy: array[slot_t] of boolean;   -- cache_inv taken, done pulse not yet returned

  -- From any state the checker may stop new work and let the host, controller and cache answer at once.
  -- The block must then reach a quiescent state, so a state that repeats itself is a deadlock.
  settling: boolean;

  -- port inputs of the current cycle
  sampled: boolean;
  in_inv: boolean;
  in_cpl_kind: 0..3;
  in_cpl_tag: tag_t;

-- FUNCTIONS
function overlaps(a: pairs_t; b: pairs_t): boolean;
begin
  for p: pair_t do
    if a[p] & b[p] then
      return true;
    endif;
  endfor;
  return false;
end;

function none(a: pairs_t): boolean;
begin
  for p: pair_t do
    if a[p] then
      return false;
    endif;
  endfor;
  return true;
end;

function held(): 0..QUEUE_DEPTH + SLOT_COUNT;
var n: 0..QUEUE_DEPTH + SLOT_COUNT;
begin
  n := queue_count;
  for k: slot_t do
    if slots[k].phase != SLOT_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_flight(state: tag_state_t): boolean;
begin
  if VARIANT = 1 then
    return state = SENT;
  endif;
  return state = SENT | state = DONE | state = DISPATCH;
end;

-- Control never depends on the age of a translation, so an entry that the host may have read before the change
-- is taken as outdated, which covers both cases.
procedure outdate(p: pair_t);
begin
  for t: tag_t do
    if tags[t].state = SENT then
      if tags[t].owed[p] then
        tags[t].early[p] := true;
      elsif tags[t].pairs[p] then
        tags[t].outdated[p] := true;
      endif;
    elsif tags[t].state = DONE | tags[t].state = DISPATCH then
      if tags[t].pairs[p] then
        tags[t].outdated[p] := true;
      endif;
    endif;
  endfor;
  if tracker.valid & !tracker.other then
    if tracker.pairs[p] then
      tracker.outdated[p] := true;
    endif;
  endif;
  if read.valid then
    if read.pair = p then
      read.outdated := true;
    endif;
  endif;
  if fill.valid then
    if fill.pair = p then
      fill.outdated := true;
    endif;
  endif;
  if cache[p] = CURRENT then
    cache[p] := OUTDATED;
  endif;
end;

-- A reissue drops the entries of the response and keeps the pair-done bits and the waiter records.
procedure reissue(t: tag_t);
begin
  tags[t].state := BUILD;
  tags[t].stale := false;
  for q: pair_t do
    tags[t].outdated[q] := false;
    tags[t].written[q] := false;
    if VARIANT = 4 then
      tags[t].pair_done[q] := false;
    endif;
  endfor;
end;

function completion_owed(t: tag_t): boolean;
begin
  return tags[t].state = SENT & !none(tags[t].owed);
end;

procedure clear_entry(var e: entry_r);
begin
  undefine e;
  e.valid := false;
end;

function quiescent(): boolean;
begin
  return host_count = 0
       & queue_count = 0
       & !tracker.valid
       & !read.valid
       & !fill.valid
       & !dispatch_active
       & !building
       & done_count = 0
       & (forall t: tag_t do tags[t].state = FREE endforall)
       & (forall k: slot_t do slots[k].phase = SLOT_FREE & !cache_busy[k] endforall);
end;

-- START
startstate "start"
begin
  for p: pair_t do
    pending[p] := false;
    cache[p] := EMPTY;
  endfor;
  host_count := 0;
  undefine host_ir;
  for t: tag_t do
    undefine tags[t];
    tags[t].state := FREE;
  endfor;
  undefine tracker;
  tracker.valid := false;
  done_count := 0;
  undefine done_queue;
  dispatch_active := false;
  undefine dispatch_tag;
  undefine dispatch_left;
  lost_count := 0;
  clear_entry(read);
  clear_entry(fill);
  queue_count := 0;
  undefine queue;
  for k: slot_t do
    undefine slots[k];
    slots[k].phase := SLOT_FREE;
    cache_busy[k] := false;
  endfor;
  for t: tag_t do
    stale_set[t] := false;
  endfor;
  building := false;
  undefine build_tag;
  undefine build_pair;
  settling := false;
  sampled := false;
  undefine in_inv;
  undefine in_cpl_kind;
  undefine in_cpl_tag;
end;

rule "settling starts"
  !settling & !sampled
==>
begin
  settling := true;
end;

rule "settling ends"
  settling & quiescent()
==>
begin
  settling := false;
end;

-- PORT INPUTS
-- The inputs of one cycle are chosen first and taken at the clock edge that follows: a page change at the host
-- (pair change - 1), an Invalidate Request on ctl_inv, and a completion beat on ctl_cpl (kind 1 the rest of the
-- tag, 2 its first owed pair only, 3 two pairs of a tag outside the model). The tracker's port and decode
-- stages are left out, so a beat taken at an edge is in the write registers from that edge: its first pair for
-- one cycle, then its second pair. A beat is taken only at the edge that ends a second pair or an idle cycle,
-- as ctl_cpl_ready is low while a first pair is written and while it is presented again after a hold. Beats of
-- other tags come only while a dispatch read is presented, since at other times they act as a slower
-- controller.
ruleset
  change: 0..PAIR_COUNT;
  inv_valid: boolean;
  cpl_kind: 0..3; cpl_tag: tag_t
do
rule "port inputs"
  !settling & !sampled
  & (change = 0 | (!pending[change - 1] & host_count + held() < HOST_LIMIT))
  & (!inv_valid | host_count > 0)
  & (cpl_kind = 0 | ((!tracker.valid | tracker.second) & (completion_owed(cpl_tag) | cpl_kind = 3)))
  & (cpl_kind != 3 | (OTHER_TAGS & dispatch_active))
  & (cpl_kind != 2 | (tags[cpl_tag].state = SENT & (forall p: pair_t do tags[cpl_tag].owed[p] endforall)))
==>
var
  p: pair_t;
begin
  if change != 0 then
    p := change - 1;
    outdate(p);
    pending[p] := true;
    for q: pair_t do
      host_ir[host_count].range[q] := q = p;
      host_ir[host_count].covers[q] := q = p;
    endfor;
    host_count := host_count + 1;
  endif;
  sampled := true;
  in_inv := inv_valid;
  in_cpl_kind := cpl_kind;
  if cpl_kind = 1 | cpl_kind = 2 then
    in_cpl_tag := cpl_tag;
  endif;
end;
endruleset;

-- CLOCK EDGE
-- One rule firing is one clk edge. Its parameters are the rest of the cycle: one event of the request builder
-- (1 to 3 a window closes with that pair mask and the waiter writes start, 4 ctl_tr taken), a done pulse on
-- cache_inv_done for a slot whose cache_inv the cache took at an earlier edge, and whether the tracker's write
-- and the builder's waiter write of the cycle need the bank of the dispatcher's read (fs_conflict and
-- ws_conflict). cache_inv_ready and ctl_ic_ready are held high. While settling, the port inputs are those of a
-- host and controller that answer at once, with the completion for settle_tag.
ruleset
  builder: 0..4; builder_tag: tag_t;
  fs_conflict: boolean; ws_conflict: boolean;
  pulse: boolean; pulse_slot: slot_t;
  settle_tag: tag_t
do
rule "clock edge"
  (settling | sampled) & !(settling & sampled) & (settling | settle_tag = builder_tag)
  & (!pulse | cache_busy[pulse_slot])
  & (builder = 0 | builder = 4 | (!settling & !building & tags[builder_tag].state = FREE))
  & (builder != 4 | (!building & tags[builder_tag].state = BUILD))
  & (!fs_conflict | (dispatch_active & tracker.valid))
  & (!ws_conflict | (dispatch_active & building))
  & (!settling | ((builder = 4) = (!building & exists u: tag_t do tags[u].state = BUILD endexists)
               & pulse = (exists k: slot_t do cache_busy[k] endexists)
               & (completion_owed(settle_tag) | !(exists u: tag_t do completion_owed(u) endexists))))
==>
var
  old_tags: array[tag_t] of tag_r;
  old_slots: array[slot_t] of slot_r;
  old_fill: entry_r;
  old_read: entry_r;
  old_tracker: tlp_r;
  old_done_count: 0..TAG_COUNT;
  old_stale_set: tags_t;
  new_fill: entry_r;
  new_read: entry_r;
  new_tracker: tlp_r;
  leaving_sent: tags_t;
  released: tags_t;
  set_stale: tags_t;
  first: boolean;
  t: tag_t;
  p: pair_t;
  found: boolean;
  entered: boolean;
  inv_ready: boolean;
  inv_valid: boolean;
  cpl_kind: 0..3;
  cpl_tag: tag_t;
  own_tag: boolean;
  priority: boolean;
  grant: boolean;
  fs_displaced: boolean;
  ws_displaced: boolean;
  hold: boolean;
  lost: boolean;
  done_report: boolean;
begin
  if settling then
    inv_valid := host_count > 0;
    if (!tracker.valid | tracker.second) & completion_owed(settle_tag) then
      cpl_kind := 1;
      cpl_tag := settle_tag;
    else
      cpl_kind := 0;
    endif;
  else
    inv_valid := in_inv;
    cpl_kind := in_cpl_kind;
    if cpl_kind = 1 | cpl_kind = 2 then
      cpl_tag := in_cpl_tag;
    endif;
    sampled := false;
    undefine in_inv;
    undefine in_cpl_kind;
    undefine in_cpl_tag;
  endif;
  inv_ready := held() < QUEUE_DEPTH + SLOT_COUNT;
  old_tags := tags;
  old_slots := slots;
  old_fill := fill;
  old_read := read;
  old_tracker := tracker;
  old_done_count := done_count;
  old_stale_set := stale_set;
  clear_entry(new_fill);
  clear_entry(new_read);
  undefine new_tracker;
  new_tracker.valid := false;
  for u: tag_t do
    leaving_sent[u] := false;
    released[u] := false;
    set_stale[u] := false;
  endfor;

  -- CACHE PORTS
  -- The fill of this cycle is taken first, then cache_inv, then the done pulse of last cycle's cache_inv.
  if old_fill.valid then
    if old_fill.outdated then
      cache[old_fill.pair] := OUTDATED;
    else
      cache[old_fill.pair] := CURRENT;
    endif;
  endif;
  for k: slot_t do
    if old_slots[k].phase = INV_OFFER then
      for q: pair_t do
        if old_slots[k].request.range[q] then
          cache[q] := EMPTY;
        endif;
      endfor;
    endif;
  endfor;

  -- BANK ARBITRATION
  -- The read takes the banks after two lost cycles, except from a second pair or a write of its own tag. The
  -- grant serves both stores, and a write that needs the read's bank then gives way.
  own_tag := dispatch_active & tracker.valid & !tracker.other & tracker.tag = dispatch_tag;
  priority := dispatch_active & lost_count >= 2 & VARIANT != 10;
  grant := priority & (!(tracker.valid & tracker.second) | VARIANT = 11) & (!own_tag | VARIANT = 16);
  fs_displaced := grant & fs_conflict;
  ws_displaced := grant & ws_conflict;
  hold := fs_displaced & VARIANT != 12;
  lost := dispatch_active & ((!grant & (fs_conflict | ws_conflict)) | (own_tag & VARIANT != 16));

  -- FRAGMENT TRACKER
  -- A held tracker keeps every register, the done register included, so DONE is reported at the edge that
  -- writes the first pair. Variants 13 and 14 report it at the hold as well.
  done_report := false;
  if old_tracker.valid & hold then
    if old_tracker.again then
      error "a first pair displaced in two consecutive cycles";
    endif;
    new_tracker := old_tracker;
    new_tracker.again := true;
    done_report := !old_tracker.other & !old_tracker.second & old_tracker.last & (VARIANT = 13 | VARIANT = 14);
  elsif old_tracker.valid & old_tracker.other then
    if old_tracker.second then
      undefine new_tracker;
      new_tracker.valid := false;
    else
      new_tracker := old_tracker;
      new_tracker.second := true;
      new_tracker.again := false;
    endif;
  elsif old_tracker.valid then
    t := old_tracker.tag;
    found := false;
    for q: pair_t do
      if !found & old_tracker.pairs[q] then
        p := q;
        found := true;
      endif;
    endfor;

    -- A second pair that is written after its tag went back to BUILD belongs to the dropped response.
    if !(fs_displaced & VARIANT = 12) & old_tags[t].state != BUILD then
      tags[t].written[p] := true;
      tags[t].outdated[p] := old_tracker.outdated[p];
    endif;

    if !old_tracker.second then
      done_report := old_tracker.last & !(VARIANT = 13 & old_tracker.again);
      new_tracker := old_tracker;
      new_tracker.pairs[p] := false;
      new_tracker.outdated[p] := false;
      if none(new_tracker.pairs) then
        undefine new_tracker;
        new_tracker.valid := false;
      else
        new_tracker.second := true;
        new_tracker.again := false;
        undefine new_tracker.last;
      endif;
    endif;
  endif;

  if done_report then
    t := old_tracker.tag;
    if old_tags[t].state != SENT then
      error "DONE reported for a tag that is not SENT";
    endif;
    leaving_sent[t] := true;
    undefine tags[t].owed;
    if old_tags[t].stale then
      reissue(t);
    else
      tags[t].state := DONE;
      done_queue[done_count] := t;
      done_count := done_count + 1;
    endif;
  endif;

  if cpl_kind != 0 & new_tracker.valid then
    error "a completion beat taken at the port was lost in a hold";
  endif;
  if cpl_kind = 3 then
    new_tracker.valid := true;
    new_tracker.other := true;
    new_tracker.second := false;
    new_tracker.again := false;
  elsif cpl_kind != 0 then
    new_tracker.valid := true;
    new_tracker.other := false;
    new_tracker.tag := cpl_tag;
    new_tracker.second := false;
    new_tracker.again := false;
    first := true;
    for q: pair_t do
      new_tracker.pairs[q] := old_tags[cpl_tag].owed[q] & (cpl_kind != 2 | first);
      if old_tags[cpl_tag].owed[q] then
        first := false;
      endif;
      new_tracker.outdated[q] := new_tracker.pairs[q] & old_tags[cpl_tag].early[q];
      if new_tracker.pairs[q] then
        tags[cpl_tag].owed[q] := false;
      endif;
    endfor;
    new_tracker.last := none(tags[cpl_tag].owed);
  endif;

  -- DISPATCHER OUTPUT STAGE
  -- The stale check reads the STALE flag as registered before this edge.
  if old_read.valid then
    t := old_read.tag;
    if old_tags[t].stale & VARIANT != 6 then
      reissue(t);
      if dispatch_active & dispatch_tag = t then
        dispatch_active := false;
        undefine dispatch_tag;
        undefine dispatch_left;
      endif;
    else
      if tags[t].woken[old_read.pair] then
        error "second wake for one miss";
      endif;
      new_fill := old_read;
      undefine new_fill.tag;
      tags[t].pair_done[old_read.pair] := true;
      tags[t].woken[old_read.pair] := true;
      if forall q: pair_t do tags[t].pairs[q] -> tags[t].pair_done[q] endforall then
        released[t] := true;
        undefine tags[t];
        tags[t].state := FREE;
      endif;
    endif;
  endif;

  -- DISPATCHER READ STAGE
  if !(dispatch_active & lost) then
    lost_count := 0;
  endif;
  if dispatch_active & lost then
    if lost_count = 3 then
      error "a dispatch read lost its banks in four consecutive cycles";
    endif;
    lost_count := lost_count + 1;
  elsif dispatch_active & VARIANT = 6 & tags[dispatch_tag].stale then
    t := dispatch_tag;
    reissue(t);
    dispatch_active := false;
    undefine dispatch_tag;
    undefine dispatch_left;
  elsif dispatch_active then
    t := dispatch_tag;
    found := false;
    for q: pair_t do
      if !found & dispatch_left[q] then
        p := q;
        found := true;
      endif;
    endfor;
    if !old_tags[t].written[p] then
      error "a dispatch read of a fragment entry that the tracker has not written";
    endif;
    if !old_tags[t].waiters[p] then
      error "a dispatch read of a waiter record that the builder has not written";
    endif;
    new_read.valid := true;
    new_read.tag := t;
    new_read.pair := p;
    new_read.outdated := tags[t].outdated[p];
    dispatch_left[p] := false;
    if none(dispatch_left) then
      dispatch_active := false;
      undefine dispatch_tag;
      undefine dispatch_left;
    endif;
  elsif old_done_count > 0 | (VARIANT = 17 & done_count > 0) then
    t := done_queue[0];
    for j: 0..TAG_COUNT-1 do
      if j + 1 < done_count then
        done_queue[j] := done_queue[j + 1];
      endif;
    endfor;
    undefine done_queue[done_count - 1];
    done_count := done_count - 1;
    if tags[t].state != DONE then
      error "queued tag is not DONE";
    endif;
    -- Variant 17 takes the page map with the done report of the same edge.
    if old_tracker.valid & !old_tracker.other & old_tracker.tag = t & !old_tracker.second
       & !(VARIANT = 17 & done_report) then
      error "dispatch started before the tag's page map was complete";
    endif;
    tags[t].state := DISPATCH;
    dispatch_active := true;
    dispatch_tag := t;
    for q: pair_t do
      dispatch_left[q] := tags[t].pairs[q] & !tags[t].pair_done[q];
    endfor;
    if none(dispatch_left) then
      error "dispatch of a tag with no pair left";
    endif;
  endif;

  -- INVALIDATION SLOTS
  entered := false;
  for k: slot_t do
    switch old_slots[k].phase
    case SLOT_FREE:
      if queue_count > 0 & !entered then
        entered := true;
        slots[k].phase := COMPARE_1;
        slots[k].request := queue[0];
        for u: tag_t do
          slots[k].snapshot[u] := in_flight(old_tags[u].state) & !released[u];
          slots[k].wait[u] := false;
        endfor;
        for j: 0..QUEUE_DEPTH-1 do
          if j + 1 < queue_count then
            queue[j] := queue[j + 1];
          endif;
        endfor;
        undefine queue[queue_count - 1];
        queue_count := queue_count - 1;
      endif;

    case COMPARE_1:
      for u: tag_t do
        slots[k].match[u] := old_tags[u].state != FREE;
        if slots[k].match[u] & !GROUP_MATCH then
          slots[k].match[u] := overlaps(old_slots[k].request.range, old_tags[u].pairs);
        endif;
        if released[u] then
          slots[k].snapshot[u] := false;
        endif;
      endfor;
      slots[k].phase := COMPARE_2;

    case COMPARE_2:
      for u: tag_t do
        if VARIANT = 3 then
          slots[k].snapshot[u] := in_flight(old_tags[u].state);
        endif;
        if slots[k].match[u] & slots[k].snapshot[u] & !released[u] then
          if VARIANT = 8 | VARIANT = 9 then
            stale_set[u] := true;
          else
            set_stale[u] := true;
          endif;
          if VARIANT = 2 then
            slots[k].wait[u] := old_tags[u].state = SENT;
          else
            slots[k].wait[u] := old_tags[u].state = SENT & !leaving_sent[u];
          endif;
        endif;
      endfor;
      undefine slots[k].snapshot;
      undefine slots[k].match;
      if VARIANT = 8 then
        slots[k].phase := APPLY;
      elsif new_fill.valid & VARIANT != 5 then
        slots[k].phase := DRAIN;
      else
        slots[k].phase := INV_OFFER;
      endif;

    case APPLY:
      if new_fill.valid then
        slots[k].phase := DRAIN;
      else
        slots[k].phase := INV_OFFER;
      endif;

    case DRAIN:
      slots[k].phase := INV_OFFER;

    case INV_OFFER:
      slots[k].phase := INV_WAIT;
      slots[k].done := false;
      cache_busy[k] := true;

    case INV_WAIT:
      if old_slots[k].done & (forall u: tag_t do !old_slots[k].wait[u] endforall) then
        slots[k].phase := IC_OFFER;
      endif;
      if pulse & pulse_slot = k then
        cache_busy[k] := false;
        if VARIANT != 7 | (forall u: tag_t do !old_slots[k].wait[u] endforall) then
          slots[k].done := true;
        endif;
      endif;

    case IC_OFFER:
      for q: pair_t do
        if old_slots[k].request.covers[q] then
          pending[q] := false;
        endif;
      endfor;
      undefine slots[k];
      slots[k].phase := SLOT_FREE;
    endswitch;

    if old_slots[k].phase = APPLY | old_slots[k].phase = DRAIN | old_slots[k].phase = INV_OFFER
       | old_slots[k].phase = INV_WAIT then
      for u: tag_t do
        if leaving_sent[u] then
          slots[k].wait[u] := false;
        endif;
      endfor;
    endif;
  endfor;

  for u: tag_t do
    if old_stale_set[u] then
      stale_set[u] := false;
      if old_tags[u].state != FREE & !released[u] then
        set_stale[u] := true;
      endif;
    endif;
    if set_stale[u] then
      tags[u].stale := true;
    endif;
  endfor;

  -- INVALIDATE REQUEST PORT
  if inv_valid & inv_ready then
    queue[queue_count] := host_ir[0];
    queue_count := queue_count + 1;
    for j: 0..HOST_LIMIT-1 do
      if j + 1 < host_count then
        host_ir[j] := host_ir[j + 1];
      endif;
    endfor;
    undefine host_ir[host_count - 1];
    host_count := host_count - 1;
  endif;

  -- REQUEST BUILDER
  -- The waiter records of every pair are written one a cycle, and a displaced write is presented again in the
  -- next cycle. ctl_tr waits for the last of them.
  if building & !(ws_displaced & VARIANT != 15) then
    if !ws_displaced then
      tags[build_tag].waiters[build_pair] := true;
    endif;
    if build_pair = PAIR_COUNT - 1 then
      building := false;
      undefine build_tag;
      undefine build_pair;
    else
      build_pair := build_pair + 1;
    endif;
  endif;

  if builder >= 1 & builder <= 3 then
    tags[builder_tag].state := BUILD;
    for q: pair_t do
      tags[builder_tag].pairs[q] := (q = 0 & builder != 2) | (q = 1 & builder != 1);
      tags[builder_tag].outdated[q] := false;
      tags[builder_tag].pair_done[q] := false;
      tags[builder_tag].woken[q] := false;
      tags[builder_tag].early[q] := false;
      tags[builder_tag].written[q] := false;
      tags[builder_tag].waiters[q] := false;
    endfor;
    tags[builder_tag].stale := false;
    building := true;
    build_tag := builder_tag;
    build_pair := 0;
  elsif builder = 4 & tags[builder_tag].state = BUILD then
    tags[builder_tag].state := SENT;
    tags[builder_tag].owed := tags[builder_tag].pairs;
    for q: pair_t do
      tags[builder_tag].early[q] := false;
    endfor;
  endif;

  fill := new_fill;
  read := new_read;
  tracker := new_tracker;
end;
endruleset;

-- PROPERTIES
invariant "no outdated translation in the cache after its Invalidate Completion"
  forall p: pair_t do
    !pending[p] -> cache[p] != OUTDATED
  endforall;

invariant "a released tag leaves nothing in the dispatcher"
  forall t: tag_t do
    tags[t].state = FREE -> (!(read.valid & read.tag = t) & !(dispatch_active & dispatch_tag = t)
                             & !(tracker.valid & !tracker.other & tracker.tag = t)
                             & !(building & build_tag = t))
  endforall;

invariant "no dispatch read meets a tracker write of its own tag"
  OWN_TAG_CHECK
    -> !(dispatch_active & tracker.valid & !tracker.other & tracker.tag = dispatch_tag);

invariant "every completion end is reported"
  forall t: tag_t do
    (tags[t].state = SENT & none(tags[t].owed))
      -> (tracker.valid & !tracker.other & tracker.tag = t & !tracker.second)
  endforall;
