-- Shadow table and replay mirror

-- FAULT 0 is the design. FAULT 1 keeps the valid bits at a log start.
-- FAULT 2 resumes logging after a drain restart without a log start.
const
  FAULT: 0;
  RING_DEPTH: 3;

type
  index_t: 0..1;
  tag_t: 0..1;
  value_t: 0..1;
  sequence_t: 0..3;
  slot_t: 0..RING_DEPTH;
  count_t: 0..RING_DEPTH + 1;

  kind_t: enum { HIT_TOKEN, FULL_READ, FULL_OTHER, SYNC, START_SYNC, RESTART };

  -- A hit token does not carry its tag and value. The model keeps what the
  -- logger compared against, and numbers every event, to check the replayer.
  record_t: record
    kind: kind_t;
    index: index_t;
    tag: tag_t;
    value: value_t;
    sequence: sequence_t;
  end;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    value: value_t;
  end;

  table_t: array[index_t] of entry_t;

var
  -- ring, FIFO and trace port in order, one extra slot for the restart word
  ring: array[slot_t] of record_t;
  count: count_t;

  -- logger channel
  enabled: boolean;
  starting: boolean;
  restarting: boolean;
  shadow: table_t;
  next_sequence: sequence_t;

  -- replayer
  mirror: table_t;
  awaiting_start: boolean;
  expected_sequence: sequence_t;

procedure clear_table(var table: table_t);
begin
  for i: index_t do
    table[i].valid := false;
    undefine table[i].tag;
    undefine table[i].value;
  end;
end;

procedure append(entry: record_t);
begin
  ring[count] := entry;
  count := count + 1;
end;

procedure log_event(kind: kind_t; index: index_t; tag: tag_t; value: value_t);
var
  entry: record_t;
begin
  undefine entry;
  entry.kind := kind;
  entry.sequence := next_sequence;
  if kind != FULL_OTHER then
    entry.index := index;
    entry.tag := tag;
    entry.value := value;
  end;
  append(entry);
  next_sequence := (next_sequence + 1) % 4;
end;

-- Drop every record behind the first kept ones and queue the restart word.
procedure drop_suffix(keep: count_t);
var
  marker: record_t;
begin
  for i: slot_t do
    if i >= keep then
      undefine ring[i];
    end;
  end;
  count := keep;
  undefine marker;
  marker.kind := RESTART;
  append(marker);
end;

function accepting(): boolean;
begin
  return enabled & !starting & !restarting & count < RING_DEPTH;
end;

startstate "reset release"
  undefine ring;
  count := 0;
  enabled := true;
  starting := true;
  restarting := false;
  clear_table(shadow);
  next_sequence := 0;
  clear_table(mirror);
  awaiting_start := true;
  undefine expected_sequence;
end;

-- Logger

ruleset index: index_t; tag: tag_t; value: value_t; fits: boolean do
  rule "accept bus read"
    accepting()
  ==>
  var
    hit: boolean;
  begin
    hit := shadow[index].valid;
    if hit then
      hit := shadow[index].tag = tag & shadow[index].value = value;
    end;

    -- a hit whose delta does not fit is sent in full
    if hit & fits then
      log_event(HIT_TOKEN, index, tag, value);
    else
      log_event(FULL_READ, index, tag, value);
    end;

    shadow[index].valid := true;
    shadow[index].tag := tag;
    shadow[index].value := value;
  end;
end;

rule "accept other event"
  accepting()
==>
  log_event(FULL_OTHER, 0, 0, 0);
end;

rule "send sync for a stale count"
  accepting()
==>
var
  entry: record_t;
begin
  undefine entry;
  entry.kind := SYNC;
  append(entry);
end;

rule "log start"
  enabled & starting & !restarting & count < RING_DEPTH
==>
var
  entry: record_t;
begin
  if FAULT != 1 then
    clear_table(shadow);
  end;

  undefine entry;
  entry.kind := START_SYNC;
  entry.sequence := next_sequence;
  append(entry);
  starting := false;
end;

rule "disable channel"
  enabled
==>
  enabled := false;
end;

rule "enable channel"
  !enabled
==>
  enabled := true;
  starting := true;
end;

ruleset keep: count_t do
  rule "trace reset"
    keep <= count & keep <= RING_DEPTH
  ==>
    drop_suffix(keep);
    restarting := true;
  end;

  rule "core reset"
    keep <= count & keep <= RING_DEPTH
  ==>
    drop_suffix(keep);
    clear_table(shadow);
    enabled := true;
    starting := true;
    restarting := false;
  end;
end;

rule "drain restart ends"
  restarting
==>
  restarting := false;
  if FAULT != 2 then
    starting := true;
  end;
end;

-- Replayer

rule "decode next record"
  count > 0
==>
var
  head: record_t;
begin
  head := ring[0];
  for i: slot_t do
    if i < RING_DEPTH then
      ring[i] := ring[i + 1];
    end;
  end;
  undefine ring[RING_DEPTH];
  count := count - 1;

  switch head.kind
  case RESTART:
    clear_table(mirror);
    awaiting_start := true;
    undefine expected_sequence;

  case START_SYNC:
    if !awaiting_start then
      assert head.sequence = expected_sequence "events lost without a restart";
    end;
    clear_table(mirror);
    awaiting_start := false;
    expected_sequence := head.sequence;

  case SYNC:
    assert !awaiting_start "sync before the start sync";

  else
    assert !awaiting_start "event record before the start sync";
    assert head.sequence = expected_sequence "event lost or out of order";
    expected_sequence := (expected_sequence + 1) % 4;

    if head.kind = HIT_TOKEN then
      assert mirror[head.index].valid "hit token for an invalid entry";
      assert mirror[head.index].tag = head.tag & mirror[head.index].value = head.value
        "hit token decodes to another tag or value";
    end;

    if head.kind = FULL_READ then
      mirror[head.index].valid := true;
      mirror[head.index].tag := head.tag;
      mirror[head.index].value := head.value;
    end;
  end;
end;

-- Invariants

invariant "mirror equals shadow when the ring is empty"
  (count = 0 & !awaiting_start) ->
    forall i: index_t do
      shadow[i].valid = mirror[i].valid &
      (shadow[i].valid -> (shadow[i].tag = mirror[i].tag & shadow[i].value = mirror[i].value))
    end;

invariant "replayer has every logged event when the ring is empty"
  (count = 0 & !awaiting_start) -> expected_sequence = next_sequence;
