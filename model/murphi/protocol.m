-- Avocet-ECE slot, reply and scoreboard protocol

const
  TAGS: 2;
  SLOTS: 2;
  DATA: 2;
  FRAGS: 3;
  REQUESTS: 2;
  GENS: 4;
  VERSIONS: 2;
  EPOCHS: 2;
  POOL: 2;
  SOUTH_CREDITS: 1;
  NORTH_DEPTH: 2;
  RESETS: 1;
  QUERY_LINE: 0;

type
  tag_t: scalarset(TAGS);
  slot_t: scalarset(SLOTS);
  pool_t: scalarset(POOL);
  frag_t: 0..FRAGS-1;
  line_t: 0..DATA-1;
  request_t: 0..REQUESTS-1;
  phase_t: 0..DATA;
  gen_t: 0..GENS-1;
  version_t: 0..VERSIONS-1;
  epoch_t: 0..EPOCHS-1;
  north_index_t: 0..NORTH_DEPTH-1;
  north_count_t: 0..NORTH_DEPTH;
  status_t: 0..1;

  -- VERSIONS in a value stands for a corrupt or unknown page
  value_t: 0..VERSIONS;

  -- stripe word cell: 0 empty, v+1 holds version v, VERSIONS+1 corrupt
  cell_t: 0..VERSIONS+1;

  kind_t: enum { IDLE, WRITE, READ, DREAD };
  slot_state_t: enum { FREE, WRITING, WAITING, REBUILDING };
  pattern_t: enum { LOST0, LOST1 };
  opcode_t: enum { OP_WRITE, OP_READ, OP_DREAD, OP_CANCEL };

  reply_t: record
    degraded: boolean;
    tag: tag_t;
    slot: slot_t;
    gen: gen_t;
    frag: frag_t;
    version: version_t;
    epoch: epoch_t;
    stale: boolean;
  end;

  tag_record_t: record
    kind: kind_t;
    cancelled: boolean;
    gen: gen_t;
    slot: slot_t;
    requested: boolean;
    taken: array[line_t] of boolean;
    left: array[line_t] of boolean;
    older: array[tag_t] of boolean;
    expect: value_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    gen: gen_t;
    tag: tag_t;
    phase: phase_t;
    version: version_t;
    pattern: pattern_t;
    mask: array[frag_t] of boolean;
    word: array[frag_t] of cell_t;
  end;

  north_entry_t: record
    tag: tag_t;
    line: line_t;
    value: value_t;
  end;

  step_t: record
    used: boolean;
    tag: tag_t;
    pass: boolean;
    pass_line: line_t;
    pass_value: value_t;
    row: boolean;
    row_line: line_t;
    row_value: value_t;
  end;

var
  -- resets
  engine_reset: boolean;
  transport_reset: boolean;
  cache_reset: boolean;
  resets_left: 0..RESETS;
  epoch: epoch_t;

  -- engine
  tags: array[tag_t] of tag_record_t;
  slots: array[slot_t] of slot_record_t;
  entry_valid: boolean;
  entry_pattern: pattern_t;
  inbuf_used: boolean;
  inbuf: reply_t;
  step: step_t;
  north: array[north_index_t] of north_entry_t;
  north_count: north_count_t;
  query_used: boolean;
  query_tag: tag_t;
  south_owed: 0..SOUTH_CREDITS;

  -- page cache
  port_used: boolean;
  port_op: opcode_t;
  port_tag: tag_t;
  page_known: boolean;
  draining: boolean;

  -- transport and memory nodes
  south_credits: 0..SOUTH_CREDITS;
  pool: array[pool_t] of record
    used: boolean;
    reply: reply_t;
  end;
  node: array[frag_t] of version_t;

-- Pattern entry

function lost(p: pattern_t): frag_t;
begin
  if p = LOST0 then
    return 0;
  end;
  return 1;
end;

function survivor(p: pattern_t; f: frag_t): boolean;
begin
  return f != lost(p);
end;

function in_use(): boolean;
begin
  return exists s: slot_t do slots[s].state = REBUILDING end;
end;

-- Order of requests and writes

function request_frag(t: tag_t; i: request_t): frag_t;
var n: 0..FRAGS;
begin
  if tags[t].kind = READ then
    return i;
  end;
  n := 0;
  for f: frag_t do
    if survivor(slots[tags[t].slot].pattern, f) then
      if n = i then
        return f;
      end;
      n := n + 1;
    end;
  end;
  error "request beyond the survivors";
  return 0;
end;

function request_pending(u: tag_t; f: frag_t): boolean;
begin
  if tags[u].kind != READ & tags[u].kind != DREAD then
    return false;
  end;
  if tags[u].cancelled | tags[u].requested then
    return false;
  end;
  if tags[u].kind = READ then
    return f < DATA;
  end;

  -- survivors are not known until the slot takes its entry
  return slots[tags[u].slot].state = WAITING
       | survivor(slots[tags[u].slot].pattern, f);
end;

function writes_clear(t: tag_t): boolean;
begin
  return forall u: tag_t do
    u = t | !tags[t].older[u] | tags[u].kind != WRITE
  end;
end;

function fragment_clear(t: tag_t; f: frag_t): boolean;
begin
  return forall u: tag_t do
    u = t | !tags[t].older[u] | !request_pending(u, f)
  end;
end;

-- Room and counts

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do slots[s].state = FREE end;
end;

function slot_commands(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if tags[t].kind = WRITE | tags[t].kind = DREAD then
      n := n + 1;
    end;
  end;
  return n;
end;

function pool_room(): 0..POOL;
var n: 0..POOL;
begin
  n := 0;
  for p: pool_t do
    if !pool[p].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function north_room(): north_count_t;
var n: north_count_t;
begin
  n := NORTH_DEPTH - north_count;
  if step.used then
    if step.pass then
      n := n - 1;
    end;
    if step.row then
      n := n - 1;
    end;
  end;
  return n;
end;

function tag_in_flight(t: tag_t): boolean;
begin
  if step.used & step.tag = t & (step.pass | step.row) then
    return true;
  end;
  return exists i: north_index_t do
    i < north_count & north[i].tag = t
  end;
end;

function cancel_running(): boolean;
begin
  return exists u: tag_t do
    tags[u].kind != IDLE & tags[u].cancelled
  end;
end;

function quiescent(): boolean;
begin
  return !engine_reset & !transport_reset & !cache_reset
       & !port_used & !query_used & !step.used & north_count = 0
       & south_credits = SOUTH_CREDITS
       & (forall t: tag_t do tags[t].kind = IDLE end)
       & (forall s: slot_t do slots[s].state = FREE end);
end;

-- Reply matching

function reply_matches(): boolean;
begin
  alias r: inbuf do
    if r.degraded then
      return slots[r.slot].state = REBUILDING
           & slots[r.slot].gen = r.gen
           & survivor(slots[r.slot].pattern, r.frag)
           & !slots[r.slot].mask[r.frag];
    else
      return tags[r.tag].kind = READ
           & !tags[r.tag].cancelled
           & tags[r.tag].gen = r.gen
           & r.frag < DATA
           & !tags[r.tag].taken[r.frag];
    end;
  end;
end;

function completes(s: slot_t; f: frag_t): boolean;
begin
  return forall g: frag_t do
    !survivor(slots[s].pattern, g) | g = f | slots[s].mask[g]
  end;
end;

function entries_needed(): 0..2;
var n: 0..2;
begin
  alias r: inbuf do
    if !r.degraded then
      return 1;
    end;
    n := 0;
    if r.frag < DATA then
      n := n + 1;
    end;
    if completes(r.slot, r.frag) then
      n := n + 1;
    end;
    return n;
  end;
end;

-- Stripe word

function xor_cell(c: cell_t; v: version_t): cell_t;
begin
  if c = 0 then
    return v + 1;
  end;
  if c = v + 1 then
    return 0;
  end;
  return VERSIONS + 1;
end;

function exact_survivors(s: slot_t): boolean;
begin
  return forall f: frag_t do
    (slots[s].word[f] != 0) = survivor(slots[s].pattern, f)
    & slots[s].word[f] != VERSIONS + 1
  end;
end;

function rebuilt_value(s: slot_t): value_t;
var v: value_t;
begin
  v := VERSIONS;
  for f: frag_t do
    if survivor(slots[s].pattern, f) then
      if slots[s].word[f] = 0 | slots[s].word[f] = VERSIONS + 1 then
        return VERSIONS;
      end;
      if v = VERSIONS then
        v := slots[s].word[f] - 1;
      elsif v != slots[s].word[f] - 1 then
        return VERSIONS;
      end;
    elsif slots[s].word[f] != 0 then
      return VERSIONS;
    end;
  end;
  return v;
end;

-- Versions

-- Versions are counted back from the newest write of the page, which is
-- version 0, because only their difference matters. A new write therefore
-- ages every version held anywhere.

function older_value(v: value_t): value_t;
begin
  if v = VERSIONS then
    return v;
  end;
  return (v + 1) % VERSIONS;
end;

function older_cell(c: cell_t): cell_t;
begin
  if c = 0 | c = VERSIONS + 1 then
    return c;
  end;
  return c % VERSIONS + 1;
end;

-- South input credits

-- Credits go back to the transport in the cycle after a beat leaves the
-- buffer, once both sides of the link are ready.

procedure grant_credits();
begin
  if !engine_reset & !transport_reset then
    south_credits := south_credits + south_owed;
    south_owed := 0;
  end;
end;

procedure release_inbuf();
begin
  inbuf_used := false;
  undefine inbuf;
  south_owed := south_owed + 1;
  grant_credits();
end;

-- Reply retirement

-- Generations are counted from the current one of each slot and tag, which
-- stays 0, because only their difference matters. Advancing a slot or tag
-- therefore ages every reply that names it.

procedure clear_pool(p: pool_t);
begin
  pool[p].used := false;
  undefine pool[p].reply;
end;

procedure retire_tag_replies(t: tag_t);
begin
  -- age the ended read's replies
  for p: pool_t do
    if pool[p].used then
      if !pool[p].reply.degraded & pool[p].reply.tag = t then
        pool[p].reply.stale := true;
        pool[p].reply.gen := (pool[p].reply.gen + GENS - 1) % GENS;

        -- The transport must drop a reply before its generation comes round
        -- again, because the engine cannot tell the two apart.
        if pool[p].reply.gen = tags[t].gen then
          clear_pool(p);
        end;
      end;
    end;
  end;

  -- drop its beat still buffered
  if inbuf_used then
    if !inbuf.degraded & inbuf.tag = t then
      release_inbuf();
    end;
  end;
end;

procedure retire_slot_replies(s: slot_t);
begin
  for p: pool_t do
    if pool[p].used then
      if pool[p].reply.degraded & pool[p].reply.slot = s then
        pool[p].reply.stale := true;
        pool[p].reply.gen := (pool[p].reply.gen + GENS - 1) % GENS;
        if pool[p].reply.gen = slots[s].gen then
          clear_pool(p);
        end;
      end;
    end;
  end;

  if inbuf_used then
    if inbuf.degraded & inbuf.slot = s then
      release_inbuf();
    end;
  end;
end;

-- Slot and tag release

procedure free_slot(s: slot_t);
var t: tag_t;
begin
  t := slots[s].tag;
  undefine tags[t].slot;
  undefine slots[s];
  slots[s].state := FREE;
  slots[s].gen := 0;
  retire_slot_replies(s);
end;

procedure finish(t: tag_t; status: status_t);
var k: kind_t;
begin
  if tags[t].kind = IDLE then
    error "completion for an idle tag";
  end;
  if cache_reset then
    error "completion sent to a page cache in reset";
  end;
  k := tags[t].kind;
  if status = 0 & (k = READ | k = DREAD) then
    assert !tags[t].cancelled "cancelled read reported complete";
    assert forall l: line_t do tags[t].left[l] end "read complete before all its lines left";
  end;
  if status = 1 then
    assert tags[t].cancelled "cancel status without a cancel";
  end;
  if k = WRITE | k = DREAD then
    assert isundefined(tags[t].slot) "command complete while holding its slot";
  end;

  -- release the order of later commands
  for u: tag_t do
    if u != t & tags[u].kind != IDLE then
      tags[u].older[t] := false;
    end;
  end;

  undefine tags[t];
  tags[t].kind := IDLE;
  tags[t].gen := 0;
  if k = READ then
    retire_tag_replies(t);
  end;
end;

procedure try_cancel_done(t: tag_t);
begin
  if tags[t].kind != IDLE then
    if tags[t].cancelled & !tag_in_flight(t) then
      finish(t, 1);
    end;
  end;
end;

procedure grant_query();
begin
  alias t: query_tag do
    if (tags[t].kind = READ | tags[t].kind = DREAD) & !tags[t].cancelled then
      assert tags[t].left[QUERY_LINE] "query granted before its line left north";
    end;
  end;
  query_used := false;
  undefine query_tag;
end;

procedure push_north(t: tag_t; l: line_t; v: value_t);
begin
  if north_count = NORTH_DEPTH then
    error "north queue overflow";
  end;
  north[north_count].tag := t;
  north[north_count].line := l;
  north[north_count].value := v;
  north_count := north_count + 1;
end;

procedure age_versions();
begin
  for f: frag_t do
    node[f] := older_value(node[f]);
  end;
  for t: tag_t do
    if tags[t].kind = READ | tags[t].kind = DREAD then
      tags[t].expect := older_value(tags[t].expect);
    end;
  end;
  for s: slot_t do
    if slots[s].state = WRITING then
      slots[s].version := older_value(slots[s].version);
    end;
    if slots[s].state = REBUILDING then
      for f: frag_t do
        slots[s].word[f] := older_cell(slots[s].word[f]);
      end;
    end;
  end;
  for p: pool_t do
    if pool[p].used then
      pool[p].reply.version := older_value(pool[p].reply.version);
    end;
  end;
  if inbuf_used then
    inbuf.version := older_value(inbuf.version);
  end;
  if step.used then
    if step.pass then
      step.pass_value := older_value(step.pass_value);
    end;
    if step.row then
      step.row_value := older_value(step.row_value);
    end;
  end;
  for i: north_index_t do
    if i < north_count then
      north[i].value := older_value(north[i].value);
    end;
  end;
end;

-- Command acceptance

procedure open_command(t: tag_t; k: kind_t);
begin
  tags[t].kind := k;
  tags[t].cancelled := false;
  for u: tag_t do
    tags[t].older[u] := u != t & tags[u].kind != IDLE;
  end;
  if k = WRITE then
    undefine tags[t].requested;
    undefine tags[t].taken;
    undefine tags[t].left;
    undefine tags[t].expect;
  else
    tags[t].requested := false;
    for l: line_t do
      tags[t].taken[l] := false;
      tags[t].left[l] := false;
    end;
    if page_known then
      tags[t].expect := 0;
    else
      tags[t].expect := VERSIONS;
    end;
  end;
end;

procedure take_entry(s: slot_t);
begin
  slots[s].state := REBUILDING;
  slots[s].pattern := entry_pattern;
  for f: frag_t do
    slots[s].mask[f] := false;
    slots[s].word[f] := 0;
  end;
end;

function can_accept(op: opcode_t): boolean;
begin
  if engine_reset then
    return false;
  end;
  switch op
  case OP_CANCEL:
    return !cancel_running();
  case OP_READ:
    return true;
  else
    return free_slot_exists();
  end;
end;

procedure accept(t: tag_t; op: opcode_t);
var s: slot_t;
begin
  -- take a free slot, all free slots being alike
  if op = OP_WRITE | op = OP_DREAD then
    for u: slot_t do
      if slots[u].state = FREE then
        s := u;
      end;
    end;
  end;

  switch op
  case OP_WRITE:
    age_versions();
    page_known := true;
    open_command(t, WRITE);
    tags[t].slot := s;
    slots[s].state := WRITING;
    slots[s].tag := t;
    slots[s].phase := 0;
    slots[s].version := 0;

  case OP_DREAD:
    open_command(t, DREAD);
    tags[t].slot := s;
    slots[s].state := WAITING;
    slots[s].tag := t;
    if entry_valid then
      take_entry(s);
    end;

  case OP_READ:
    open_command(t, READ);

  case OP_CANCEL:
    -- anything but a busy read is answered at once
    if (tags[t].kind = READ | tags[t].kind = DREAD) & !tags[t].cancelled then
      tags[t].cancelled := true;
      if tags[t].kind = DREAD & !isundefined(tags[t].slot) then
        free_slot(tags[t].slot);
      end;
      if query_used then
        if query_tag = t then
          grant_query();
        end;
      end;
      try_cancel_done(t);
    end;
  end;
end;

-- The page cache offers a write or degraded read only while fewer than SLOTS
-- of its commands hold slots, because a command waiting at the port for a
-- slot would block the cancel that frees one.

function may_offer(t: tag_t; op: opcode_t): boolean;
begin
  if op = OP_CANCEL then
    if draining then
      return (tags[t].kind = READ | tags[t].kind = DREAD) & !tags[t].cancelled;
    end;
    return tags[t].kind != IDLE;
  end;
  if draining | tags[t].kind != IDLE then
    return false;
  end;
  return op = OP_READ | slot_commands() < SLOTS;
end;

-- Initial state

startstate "after power-up"
begin
  engine_reset := true;
  transport_reset := true;
  cache_reset := true;
  resets_left := RESETS;
  epoch := 0;

  for t: tag_t do
    undefine tags[t];
    tags[t].kind := IDLE;
    tags[t].gen := 0;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    slots[s].gen := 0;
  end;
  entry_valid := false;
  entry_pattern := LOST0;
  inbuf_used := false;
  undefine inbuf;
  undefine step;
  step.used := false;
  undefine north;
  north_count := 0;
  query_used := false;
  undefine query_tag;
  south_owed := SOUTH_CREDITS;

  port_used := false;
  undefine port_op;
  undefine port_tag;
  page_known := true;
  draining := false;

  south_credits := 0;
  for p: pool_t do
    clear_pool(p);
  end;
  for f: frag_t do
    node[f] := 0;
  end;
end;

-- Resets

rule "core reset"
  !draining & resets_left > 0
==>
begin
  -- an abandoned write can leave the page torn
  if exists t: tag_t do tags[t].kind = WRITE end then
    page_known := false;
  end;

  resets_left := resets_left - 1;
  engine_reset := true;
  transport_reset := true;
  cache_reset := true;
  epoch := (epoch + 1) % EPOCHS;

  -- mark the replies of the old epoch
  for p: pool_t do
    if pool[p].used then
      if pool[p].reply.epoch = epoch then
        clear_pool(p);
      else
        pool[p].reply.stale := true;
      end;
    end;
  end;

  for t: tag_t do
    undefine tags[t];
    tags[t].kind := IDLE;
    tags[t].gen := 0;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    slots[s].gen := 0;
  end;
  entry_valid := false;
  inbuf_used := false;
  undefine inbuf;
  undefine step;
  step.used := false;
  undefine north;
  north_count := 0;
  query_used := false;
  undefine query_tag;
  south_owed := SOUTH_CREDITS;
  port_used := false;
  undefine port_op;
  undefine port_tag;
  south_credits := 0;
end;

rule "engine leaves reset"
  engine_reset
==>
begin
  engine_reset := false;
  grant_credits();
end;

rule "transport leaves reset"
  transport_reset
==>
begin
  transport_reset := false;
  grant_credits();
end;

rule "page cache leaves reset"
  cache_reset
==>
begin
  cache_reset := false;
end;

-- Register ring

rule "ring clears the pattern valid bit"
  !draining & !engine_reset & entry_valid
==>
begin
  entry_valid := false;
end;

ruleset p: pattern_t do
  rule "ring writes the pattern entry"
    !draining & !engine_reset & !entry_valid & !in_use() & entry_pattern != p
  ==>
  begin
    entry_pattern := p;
  end;
end;

rule "ring sets the pattern valid bit"
  !engine_reset & !entry_valid
==>
begin
  entry_valid := true;
  for s: slot_t do
    if slots[s].state = WAITING then
      take_entry(s);
    end;
  end;
end;

-- Page cache

ruleset t: tag_t; op: opcode_t do
  rule "page cache issues a command"
    !cache_reset & !port_used & may_offer(t, op)
  ==>
  begin
    -- a command that can be taken is taken in the cycle it is offered
    if can_accept(op) then
      accept(t, op);
    else
      port_used := true;
      port_op := op;
      port_tag := t;
    end;
  end;
end;

rule "engine accepts the waiting command"
  port_used & can_accept(port_op)
==>
var t: tag_t;
var op: opcode_t;
begin
  t := port_tag;
  op := port_op;
  port_used := false;
  undefine port_op;
  undefine port_tag;
  accept(t, op);
end;

ruleset t: tag_t do
  rule "page cache asks for a line"
    !cache_reset & !engine_reset & !query_used
    & (tags[t].kind = READ | tags[t].kind = DREAD)
    & !tags[t].cancelled & !tags[t].left[QUERY_LINE]
  ==>
  begin
    query_used := true;
    query_tag := t;
  end;
end;

rule "page cache takes a read beat"
  !cache_reset & !engine_reset & north_count > 0
==>
var t: tag_t;
var l: line_t;
begin
  t := north[0].tag;
  l := north[0].line;

  -- check the beat
  if tags[t].kind != READ & tags[t].kind != DREAD then
    error "read beat for a tag that is not being read";
  end;
  if tags[t].left[l] then
    error "line left north twice";
  end;
  if tags[t].expect != VERSIONS then
    assert north[0].value = tags[t].expect "read beat carries the wrong version of the page";
  end;
  tags[t].left[l] := true;

  -- pop the queue
  for i: north_index_t do
    if i + 1 < north_count then
      north[i] := north[i + 1];
    end;
  end;
  north_count := north_count - 1;
  undefine north[north_count];

  -- grant and complete
  if query_used then
    if query_tag = t & l = QUERY_LINE then
      grant_query();
    end;
  end;
  if !tags[t].cancelled & forall m: line_t do tags[t].left[m] end then
    finish(t, 0);
  else
    try_cancel_done(t);
  end;
end;

rule "page cache stops offering work"
  !draining
==>
begin
  draining := true;
end;

-- South output

ruleset t: tag_t do
  rule "engine sends the read requests"
    !engine_reset & !transport_reset
    & (tags[t].kind = READ | tags[t].kind = DREAD)
    & !tags[t].cancelled & !tags[t].requested
    & (tags[t].kind = READ | slots[tags[t].slot].state = REBUILDING)
    & writes_clear(t) & pool_room() >= REQUESTS
  ==>
  var f: frag_t;
  var i: 0..REQUESTS;
  begin
    -- each node answers from what it holds when the request arrives
    i := 0;
    for p: pool_t do
      if !pool[p].used & i < REQUESTS then
        f := request_frag(t, i);
        pool[p].used := true;
        pool[p].reply.degraded := tags[t].kind = DREAD;
        pool[p].reply.tag := t;
        if tags[t].kind = DREAD then
          pool[p].reply.slot := tags[t].slot;
          pool[p].reply.gen := slots[tags[t].slot].gen;
        else
          pool[p].reply.gen := tags[t].gen;
        end;
        pool[p].reply.frag := f;
        pool[p].reply.version := node[f];
        pool[p].reply.epoch := epoch;
        pool[p].reply.stale := false;
        i := i + 1;
      end;
    end;
    tags[t].requested := true;
  end;
end;

ruleset s: slot_t do
  rule "engine sends a write beat"
    !engine_reset & !transport_reset & !cache_reset
    & slots[s].state = WRITING & slots[s].phase < DATA
    & writes_clear(slots[s].tag) & fragment_clear(slots[s].tag, slots[s].phase)
  ==>
  begin
    node[slots[s].phase] := slots[s].version;
    slots[s].phase := slots[s].phase + 1;
  end;

  rule "engine sends a parity beat"
    !engine_reset & !transport_reset
    & slots[s].state = WRITING & slots[s].phase = DATA
    & fragment_clear(slots[s].tag, DATA)
  ==>
  var t: tag_t;
  begin
    node[DATA] := slots[s].version;
    t := slots[s].tag;
    free_slot(s);
    finish(t, 0);
  end;
end;

-- Transport

procedure deliver(p: pool_t);
begin
  if engine_reset then
    error "reply beat sent to an engine in reset";
  end;
  if inbuf_used then
    error "reply beat overruns the south input buffer";
  end;
  inbuf := pool[p].reply;
  inbuf_used := true;
  south_credits := south_credits - 1;

  -- A beat that does not match when its header is looked up is dropped
  -- there, so it never waits in the buffer.
  if !reply_matches() then
    release_inbuf();
  end;
end;

ruleset p: pool_t do
  rule "transport delivers a reply"
    !transport_reset & south_credits > 0
    & pool[p].used & pool[p].reply.epoch = epoch
  ==>
  begin
    deliver(p);
    clear_pool(p);
  end;

  rule "transport delivers a duplicate"
    !draining & !transport_reset & south_credits > 0
    & pool[p].used & pool[p].reply.epoch = epoch
  ==>
  begin
    deliver(p);
  end;

  rule "transport loses a reply"
    pool[p].used
  ==>
  begin
    clear_pool(p);
  end;

  rule "transport discards a reply of an older epoch"
    pool[p].used & pool[p].reply.epoch != epoch
  ==>
  begin
    clear_pool(p);
  end;
end;

-- South input and array step

rule "engine drops a reply beat"
  !engine_reset & inbuf_used & !reply_matches()
==>
begin
  release_inbuf();
end;

rule "engine takes a reply beat"
  !engine_reset & inbuf_used & !step.used & reply_matches()
  & entries_needed() <= north_room()
==>
var r: reply_t;
var s: slot_t;
var t: tag_t;
begin
  assert !inbuf.stale "reply of an ended command taken";
  r := inbuf;
  release_inbuf();
  step.used := true;
  step.row := false;

  if !r.degraded then
    -- healthy read: the beat passes north
    t := r.tag;
    tags[t].taken[r.frag] := true;
    step.tag := t;
    step.pass := true;
    step.pass_line := r.frag;
    step.pass_value := r.version;
  else
    -- degraded read: accumulate, pass data survivors north
    s := r.slot;
    t := slots[s].tag;
    slots[s].mask[r.frag] := true;
    slots[s].word[r.frag] := xor_cell(slots[s].word[r.frag], r.version);
    step.tag := t;
    step.pass := r.frag < DATA;
    if r.frag < DATA then
      step.pass_line := r.frag;
      step.pass_value := r.version;
    end;

    -- complete word: rebuilt row north, slot free
    if forall g: frag_t do !survivor(slots[s].pattern, g) | slots[s].mask[g] end then
      assert exact_survivors(s) "word complete without exactly the survivor set";
      step.row := true;
      step.row_line := lost(slots[s].pattern);
      step.row_value := rebuilt_value(s);
      free_slot(s);
    end;
  end;
end;

rule "step result enters the north queue"
  !engine_reset & step.used
==>
var t: tag_t;
begin
  if step.pass then
    push_north(step.tag, step.pass_line, step.pass_value);
  end;
  if step.row then
    push_north(step.tag, step.row_line, step.row_value);
  end;
  t := step.tag;
  undefine step;
  step.used := false;
  try_cancel_done(t);
end;

-- Deadlock

-- Once the page cache stops offering work, no reset, ring reload or duplicate
-- follows, and every open command must be able to finish. A state in which
-- nothing can move is then a deadlock unless it is quiescent.

rule "engine is quiescent"
  draining & quiescent()
==>
begin
end;

-- Ownership

invariant "a slot is held by exactly its own command"
  forall s: slot_t do
    slots[s].state = FREE
    | ((tags[slots[s].tag].kind = WRITE | tags[slots[s].tag].kind = DREAD)
       & !isundefined(tags[slots[s].tag].slot)
       & tags[slots[s].tag].slot = s)
  end;

invariant "a command holds at most its own slot"
  forall t: tag_t do
    isundefined(tags[t].slot)
    | (slots[tags[t].slot].state != FREE & slots[tags[t].slot].tag = t)
  end;

invariant "a write holds a slot until its parity leaves"
  forall t: tag_t do
    tags[t].kind != WRITE | !isundefined(tags[t].slot)
  end;

invariant "generations in flight differ from the current ones"
  (forall p: pool_t do
     !pool[p].used | !pool[p].reply.stale | pool[p].reply.epoch != epoch
     | (pool[p].reply.degraded & slots[pool[p].reply.slot].gen != pool[p].reply.gen)
     | (!pool[p].reply.degraded & tags[pool[p].reply.tag].gen != pool[p].reply.gen)
   end)
  & (!inbuf_used | !inbuf.stale
     | (inbuf.degraded & slots[inbuf.slot].gen != inbuf.gen)
     | (!inbuf.degraded & tags[inbuf.tag].gen != inbuf.gen));

invariant "a pattern entry in use is not changed"
  forall s: slot_t do
    slots[s].state != REBUILDING | slots[s].pattern = entry_pattern
  end;

invariant "one cancel at a time"
  forall t: tag_t do
    forall u: tag_t do
      t = u | tags[t].kind = IDLE | tags[u].kind = IDLE
      | !tags[t].cancelled | !tags[u].cancelled
    end
  end;

-- Data

invariant "the arrival mask matches the word"
  forall s: slot_t do
    slots[s].state != REBUILDING
    | forall f: frag_t do slots[s].mask[f] = (slots[s].word[f] != 0) end
  end;

-- Credits and queues

invariant "south input credits are conserved"
  south_credits + south_owed + (inbuf_used ? 1 : 0) = SOUTH_CREDITS;

invariant "north steps stay within the queue"
  north_count + (step.used & step.pass ? 1 : 0) + (step.used & step.row ? 1 : 0) <= NORTH_DEPTH;

invariant "a waiting query has a line to wait for"
  !query_used
  | ((tags[query_tag].kind = READ | tags[query_tag].kind = DREAD)
     & !tags[query_tag].cancelled & !tags[query_tag].left[QUERY_LINE]);
