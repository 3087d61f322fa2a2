-- Avocet-ECE arrival-mask pipeline

const
  SLOTS: 2;
  DATA: 2;
  FRAGS: 3;
  GENS: 2;
  BUFFER: 2;
  NORTH_DEPTH: 3;
  UNKNOWN: 64;

type
  slot_t: 0..SLOTS-1;
  frag_t: 0..FRAGS-1;
  lost_t: 0..DATA-1;
  gen_t: 0..GENS-1;
  next_t: 0..DATA;
  buffer_index_t: 0..BUFFER-1;
  buffer_count_t: 0..BUFFER;
  north_count_t: 0..NORTH_DEPTH;
  free_count_t: -2*NORTH_DEPTH..NORTH_DEPTH;
  lines_t: 0..DATA;
  beat_input_t: 0..SLOTS*FRAGS*GENS+1;
  order_input_t: 0..SLOTS*(DATA+1);

  -- A contribution is fragment f of generation g, bit g * FRAGS + f of a set.
  -- A stripe word holds the set of contributions XORed into it, or UNKNOWN
  -- after a read that collided with a write.
  set_t: 0..UNKNOWN-1;
  word_t: 0..UNKNOWN;

  source_t: enum { HEALTHY, DEGRADED };
  slot_state_t: enum { FREE, WRITING, REBUILDING };

  beat_t: record
    kind: source_t;
    slot: slot_t;
    frag: frag_t;
    gen: gen_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    gen: gen_t;
    lost: lost_t;
    mask: array[frag_t] of boolean;
    next: next_t;
    accepted: set_t;
    lines: lines_t;
  end;

  -- command register of the slices, loaded at edge 2
  command_register_t: record
    valid: boolean;
    accumulate: boolean;
    slot: slot_t;
    first: boolean;
    product: set_t;
    pass_north: boolean;
    north_row: boolean;
    south_row: boolean;
    expect: set_t;
  end;

  -- product and read data, registered at edge 3
  stage_t: record
    valid: boolean;
    slot: slot_t;
    first: boolean;
    product: set_t;
    read: word_t;
    north_row: boolean;
    south_row: boolean;
    expect: set_t;
  end;

  forward_t: record
    valid: boolean;
    slot: slot_t;
    value: word_t;
  end;

var
  -- spine
  slots: array[slot_t] of slot_record_t;
  buffer: array[buffer_index_t] of beat_t;
  buffer_count: buffer_count_t;
  write_valid: boolean;
  write_slot: slot_t;
  write_frag: frag_t;
  north_free: free_count_t;

  -- slices
  command: command_register_t;
  stage: stage_t;
  forward: forward_t;
  ram: array[slot_t] of word_t;
  north_count: north_count_t;

-- Contribution sets

function bit(f: frag_t; g: gen_t): set_t;
var b: set_t;
begin
  b := 1;
  for i := 1 to g * FRAGS + f do
    b := b * 2;
  end;
  return b;
end;

function xor_word(w: word_t; p: set_t): word_t;
begin
  if w = UNKNOWN then
    return UNKNOWN;
  end;
  return w ^ p;
end;

function survivors(s: slot_t): set_t;
var v: set_t;
begin
  v := 0;
  for f: frag_t do
    if f != slots[s].lost then
      v := v ^ bit(f, slots[s].gen);
    end;
  end;
  return v;
end;

function page_data(s: slot_t): set_t;
var v: set_t;
begin
  v := 0;
  for f: lost_t do
    v := v ^ bit(f, slots[s].gen);
  end;
  return v;
end;

function mask_set(s: slot_t): set_t;
var v: set_t;
begin
  v := 0;
  for f: frag_t do
    if slots[s].mask[f] then
      v := v ^ bit(f, slots[s].gen);
    end;
  end;
  return v;
end;

-- Spine look-up

function head_matches(): boolean;
begin
  alias h: buffer[0] do
    return h.kind = DEGRADED
         & slots[h.slot].state = REBUILDING
         & slots[h.slot].gen = h.gen
         & h.frag != slots[h.slot].lost
         & !slots[h.slot].mask[h.frag];
  end;
end;

function head_completes(): boolean;
begin
  alias h: buffer[0] do
    return forall f: frag_t do
      f = slots[h.slot].lost | f = h.frag | slots[h.slot].mask[f]
    end;
  end;
end;

function head_entries(): 0..2;
var n: 0..2;
begin
  alias h: buffer[0] do
    if h.kind = HEALTHY then
      return 1;
    end;
    n := 0;
    if h.frag < DATA then
      n := n + 1;
    end;
    if head_completes() then
      n := n + 1;
    end;
    return n;
  end;
end;

function entries_in_flight(): 0..NORTH_DEPTH;
var n: 0..NORTH_DEPTH;
begin
  n := 0;
  if command.valid then
    if command.pass_north then
      n := n + 1;
    end;
    if command.north_row then
      n := n + 1;
    end;
  end;
  if stage.valid then
    if stage.north_row then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_slot(s: slot_t);
var g: gen_t;
begin
  g := (slots[s].gen + 1) % GENS;
  undefine slots[s];
  slots[s].state := FREE;
  slots[s].gen := g;
end;

-- Initial state

startstate "after reset"
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    slots[s].gen := 0;
    ram[s] := UNKNOWN;
  end;
  undefine buffer;
  buffer_count := 0;
  write_valid := false;
  undefine write_slot;
  undefine write_frag;
  north_free := NORTH_DEPTH;

  undefine command;
  command.valid := false;
  undefine stage;
  stage.valid := false;
  undefine forward;
  forward.valid := false;
  north_count := 0;
end;

-- One clock edge

-- Inputs of one cycle: a reply beat on the south pins (none, healthy, or one
-- of the degraded beats numbered by slot, fragment and generation), a write
-- beat on the north pins, north_rd_ready, and a newly accepted command (none,
-- a write into a slot, or a degraded read into a slot with its lost fragment).

function beat_slot(b: beat_input_t): slot_t;
begin
  return (b - 2) / (FRAGS * GENS);
end;

function beat_frag(b: beat_input_t): frag_t;
begin
  return ((b - 2) / GENS) % FRAGS;
end;

function beat_gen(b: beat_input_t): gen_t;
begin
  return (b - 2) % GENS;
end;

function order_slot(c: order_input_t): slot_t;
begin
  if c <= SLOTS then
    return c - 1;
  end;
  return (c - SLOTS - 1) / DATA;
end;

ruleset beat: beat_input_t; offer_write: boolean; pop: boolean; order: order_input_t do
  rule "clock edge"
    (beat = 0 | buffer_count < BUFFER)
    & (!offer_write
       | exists s: slot_t do slots[s].state = WRITING & slots[s].next < DATA end)
    & (!pop | north_count > 0)
    & (order = 0
       | (slots[order_slot(order)].state = FREE
          & (order > SLOTS | !exists s: slot_t do slots[s].state = WRITING end)))
  ==>
  var issue: command_register_t;
  var next_stage: stage_t;
  var result: word_t;
  var base: word_t;
  var take_head: boolean;
  var needed: 0..2;
  var pushes: 0..2;
  var s: slot_t;
  var f: frag_t;
  begin
    undefine issue;
    issue.valid := false;
    take_head := false;
    needed := 0;

    -- cycle 1: spine decides the step for the slices
    if write_valid then
      -- write beats have the array in the cycle after they are captured
      s := write_slot;
      f := write_frag;
      issue.valid := true;
      issue.accumulate := true;
      issue.slot := s;
      issue.first := f = 0;
      issue.product := bit(f, slots[s].gen);
      issue.pass_north := false;
      issue.north_row := false;
      issue.south_row := f = DATA - 1;
      slots[s].accepted := slots[s].accepted ^ issue.product;
      issue.expect := slots[s].accepted;
      if f = DATA - 1 then
        assert issue.expect = page_data(s) "parity row without exactly the page data";
        free_slot(s);
      end;
    end;

    if buffer_count > 0 then
      alias h: buffer[0] do
        if h.kind = DEGRADED & !head_matches() then
          -- repeat, erased fragment, idle slot or old generation
          take_head := true;
        elsif !issue.valid & head_entries() <= north_free then
          take_head := true;
          needed := head_entries();
          issue.valid := true;
          issue.south_row := false;
          if h.kind = HEALTHY then
            issue.accumulate := false;
            issue.pass_north := true;
            issue.north_row := false;
          else
            s := h.slot;
            issue.accumulate := true;
            issue.slot := s;
            issue.first := forall g: frag_t do !slots[s].mask[g] end;
            issue.product := bit(h.frag, h.gen);
            issue.pass_north := h.frag < DATA;
            issue.north_row := head_completes();
            slots[s].mask[h.frag] := true;
            slots[s].accepted := slots[s].accepted ^ issue.product;
            assert slots[s].lines + needed <= DATA "a line of the word goes north twice";
            slots[s].lines := slots[s].lines + needed;
            issue.expect := slots[s].accepted;
            if issue.north_row then
              assert issue.expect = survivors(s) "word complete without exactly the survivor set";
              assert slots[s].lines = DATA "rebuilt word without each of its lines going north once";
              free_slot(s);
            end;
          end;
        end;
      end;
    end;

    -- edge 4: write-back, forward register and rows
    if stage.valid then
      if stage.first then
        base := 0;
      elsif forward.valid & forward.slot = stage.slot then
        base := forward.value;
      else
        base := stage.read;
      end;
      result := xor_word(base, stage.product);
      assert result = stage.expect "stripe word differs from the contributions accepted for it";

      -- A finished word is never read again, so its value is dropped to keep
      -- the state space small. A read of it would give UNKNOWN.
      if stage.north_row | stage.south_row then
        ram[stage.slot] := UNKNOWN;
      else
        ram[stage.slot] := result;
      end;
      forward.valid := true;
      forward.slot := stage.slot;
      forward.value := result;
    else
      undefine forward;
      forward.valid := false;
    end;

    -- edge 3: product registered, stripe word read
    undefine next_stage;
    next_stage.valid := false;
    if command.valid & command.accumulate then
      next_stage.valid := true;
      next_stage.slot := command.slot;
      next_stage.first := command.first;
      next_stage.product := command.product;
      next_stage.north_row := command.north_row;
      next_stage.south_row := command.south_row;
      next_stage.expect := command.expect;
      if command.first then
        undefine next_stage.read;
      elsif stage.valid & stage.slot = command.slot then
        -- read and write of one word on one edge
        next_stage.read := UNKNOWN;
      else
        next_stage.read := ram[command.slot];
      end;
    end;

    -- north queue: rows at edge 4, pass beats at edge 3
    pushes := 0;
    if stage.valid & stage.north_row then
      pushes := pushes + 1;
    end;
    if command.valid & command.pass_north then
      pushes := pushes + 1;
    end;
    assert north_count + pushes - (pop ? 1 : 0) <= NORTH_DEPTH "north queue overflow";
    north_count := north_count + pushes - (pop ? 1 : 0);
    north_free := north_free - needed + (pop ? 1 : 0);

    stage := next_stage;
    command := issue;

    -- edge 2 side of the spine: buffer, write input and new commands
    if take_head then
      for i: buffer_index_t do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
    end;
    if beat = 1 then
      buffer[buffer_count].kind := HEALTHY;
      buffer_count := buffer_count + 1;
    elsif beat > 1 then
      buffer[buffer_count].kind := DEGRADED;
      buffer[buffer_count].slot := beat_slot(beat);
      buffer[buffer_count].frag := beat_frag(beat);
      buffer[buffer_count].gen := beat_gen(beat);
      buffer_count := buffer_count + 1;
    end;

    undefine write_slot;
    undefine write_frag;
    write_valid := false;
    if offer_write then
      for w: slot_t do
        if slots[w].state = WRITING & slots[w].next < DATA then
          write_valid := true;
          write_slot := w;
          write_frag := slots[w].next;
          slots[w].next := slots[w].next + 1;
        end;
      end;
    end;

    if order > 0 then
      alias c: slots[order_slot(order)] do
        c.accepted := 0;
        if order <= SLOTS then
          c.state := WRITING;
          c.next := 0;
        else
          c.state := REBUILDING;
          c.lost := (order - SLOTS - 1) % DATA;
          c.lines := 0;
          for g: frag_t do
            c.mask[g] := false;
          end;
        end;
      end;
    end;
  end;
end;

-- Credits and tables

invariant "the spine counts every north entry"
  north_free + north_count + entries_in_flight() = NORTH_DEPTH;

invariant "the arrival mask names the accepted contributions"
  forall s: slot_t do
    slots[s].state != REBUILDING | slots[s].accepted = mask_set(s)
  end;
