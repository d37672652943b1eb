-- Read dedup pipeline, one channel

-- FAULT 0 is the design. FAULT 1 disables the forwarding register.
-- FAULT 2 ends the wait for earlier table writes one edge early, so the
-- valid bits are cleared at the edge of the last write. FAULT 3 does the
-- same but keeps the forwarding select.
const
  FAULT: 0;

type
  index_t: 0..1;
  tag_t: 0..1;
  value_t: 0..1;

  slot_t: enum { EMPTY, READ, OTHER, SYNC };

  -- expect_hit is the compare against the reference table at acceptance
  event_t: record
    slot: slot_t;
    index: index_t;
    tag: tag_t;
    value: value_t;
    expect_hit: boolean;
  end;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    value: value_t;
  end;

  -- garbage marks data read at the edge that wrote its address
  read_data_t: record
    valid: boolean;
    tag: tag_t;
    value: value_t;
    garbage: boolean;
  end;

  decision_t: record
    slot: slot_t;
    hit: boolean;
    expect_hit: boolean;
  end;

var
  -- capture, with ready low while draining
  draining: boolean;

  -- shadow table
  valid_bits: array[index_t] of boolean;
  tag_macro: array[index_t] of tag_t;
  value_macro: array[index_t] of value_t;

  -- pipeline registers
  e0: event_t;
  e1: event_t;
  macro_out: read_data_t;
  e2: event_t;
  read_register: read_data_t;
  forward_select: boolean;
  forward: entry_t;
  e3: decision_t;

  -- entries as written by the accepted reads since the last log start
  reference: array[index_t] of entry_t;

procedure clear_valid_bits();
begin
  for i: index_t do
    valid_bits[i] := false;
    undefine tag_macro[i];
    undefine value_macro[i];
  end;
end;

procedure clear_reference();
begin
  for i: index_t do
    reference[i].valid := false;
    undefine reference[i].tag;
    undefine reference[i].value;
  end;
end;

procedure empty_event(var event: event_t; slot: slot_t);
begin
  undefine event;
  event.slot := slot;
end;

function read_collides(): boolean;
begin
  return e0.slot = READ & e1.slot = READ & e0.index = e1.index;
end;

function writes_pending(): boolean;
begin
  if FAULT = 2 | FAULT = 3 then
    return e0.slot = READ;
  else
    return e0.slot = READ | e1.slot = READ;
  end;
end;

startstate "reset release"
  draining := false;
  clear_valid_bits();
  empty_event(e0, EMPTY);
  empty_event(e1, EMPTY);
  undefine macro_out;
  empty_event(e2, EMPTY);
  undefine read_register;
  forward_select := false;
  undefine forward;
  undefine e3;
  e3.slot := EMPTY;
  clear_reference();
end;

-- Input 0 is a bubble and 1 an event of another type. Inputs 2 to 9 are bus
-- reads, with index, tag and value in bits 2, 1 and 0 of the input less 2.
ruleset input: 0..9; start: boolean; junk: 0..3; meet_valid: boolean do
  rule "clock edge"
    (!draining | (input = 0 & !start)) &
    (junk = 0 | read_collides()) &
    (!meet_valid | (draining & !writes_pending() & e1.slot = READ))
  ==>
  var
    source: read_data_t;
    hit: boolean;
    next_select: boolean;
    sync_slot: boolean;
    expect_hit: boolean;
    index: index_t;
    tag: tag_t;
    value: value_t;
  begin
    -- decide when the log start takes effect
    sync_slot := draining & !writes_pending();

    -- E3 compare through the forwarding mux
    undefine e3;
    e3.slot := e2.slot;
    if e2.slot = READ then
      if forward_select & FAULT != 1 then
        source.valid := forward.valid;
        source.tag := forward.tag;
        source.value := forward.value;
        source.garbage := false;
      else
        source := read_register;
      end;
      assert !source.garbage "undefined read data reaches the hit decision";

      hit := source.valid;
      if hit then
        hit := source.tag = e2.tag & source.value = e2.value;
      end;
      e3.hit := hit;
      e3.expect_hit := e2.expect_hit;
    end;

    -- E2 output register, forwarding register and its select
    next_select := e1.slot = READ & e2.slot = READ & e1.index = e2.index;
    if e2.slot = READ then
      forward.valid := true;
      forward.tag := e2.tag;
      forward.value := e2.value;
    else
      undefine forward;
    end;
    if sync_slot & FAULT != 3 then
      forward_select := false;
    else
      forward_select := next_select;
    end;
    e2 := e1;
    read_register := macro_out;

    -- E1 read port A, sampled before this edge's write
    undefine macro_out;
    if e0.slot = READ then
      if read_collides() then
        macro_out.valid := valid_bits[e0.index];
        macro_out.tag := junk / 2;
        macro_out.value := junk % 2;
        macro_out.garbage := true;
      else
        macro_out.valid := valid_bits[e0.index];
        if valid_bits[e0.index] then
          macro_out.tag := tag_macro[e0.index];
          macro_out.value := value_macro[e0.index];
        end;
        macro_out.garbage := false;
      end;
    end;

    -- clear valid bits, then write through port B
    if sync_slot then
      clear_valid_bits();
    end;
    if e1.slot = READ then
      tag_macro[e1.index] := e1.tag;
      value_macro[e1.index] := e1.value;
      if sync_slot then
        valid_bits[e1.index] := meet_valid;
      else
        valid_bits[e1.index] := true;
      end;
    end;
    e1 := e0;

    -- E0 accept or take the sync slot
    if sync_slot then
      clear_reference();
      empty_event(e0, SYNC);
      draining := false;
    elsif draining then
      empty_event(e0, EMPTY);
    else
      switch input
      case 0:
        empty_event(e0, EMPTY);
      case 1:
        empty_event(e0, OTHER);
      else
        index := (input - 2) / 4;
        tag := (input - 2) / 2 % 2;
        value := (input - 2) % 2;
        expect_hit := reference[index].valid;
        if expect_hit then
          expect_hit := reference[index].tag = tag & reference[index].value = value;
        end;
        e0.slot := READ;
        e0.index := index;
        e0.tag := tag;
        e0.value := value;
        e0.expect_hit := expect_hit;
        reference[index].valid := true;
        reference[index].tag := tag;
        reference[index].value := value;
      end;

      -- ready is a register, so it falls after this edge's acceptance
      if start then
        draining := true;
      end;
    end;
  end;
end;

invariant "hit decision equals the reference compare"
  e3.slot = READ -> e3.hit = e3.expect_hit;
