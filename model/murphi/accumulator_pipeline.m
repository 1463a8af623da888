-- SIZES
const
  HOST_COUNT: 3;
  SLOT_COUNT: 2;
  BEAT_COUNT: 2;
  EGRESS_DEPTH: 2;                    -- beats in the egress buffer
  EGRESS_WAIT: 2;                     -- cycles before an egress read takes the port
  LANDING_COUNT: HOST_COUNT * BEAT_COUNT;

-- Host h adds 2^h, so a complete entry holds FULL_SUM and any lost, repeated
-- or stale operand leaves a different value modulo MODULUS.
  MODULUS: 16;
  FULL_SUM: 7;

-- MECHANISMS
const
  SKIP_ON: true;                      -- no pick of the entry picked in the previous cycle
  HOLD_FORWARD_ON: true;              -- H stage forwards at distance 4
  CLOSE_AFTER_WRITE: true;            -- false closes at the last pick

type
  Slot: scalarset(SLOT_COUNT);
  Host: 0..HOST_COUNT - 1;
  Beat: 0..BEAT_COUNT - 1;
  Value: 0..MODULUS - 1;
  Landings: 0..LANDING_COUNT;

  Mode: enum {FIRST, FORWARD, READ};
  ChunkState: enum {FREE, OPEN, CLOSED};

  Entry: record
    slot: Slot;
    beat: Beat;
  end;

  Update: record                      -- R stage register
    valid: boolean;
    entry: Entry;
    host: Host;
    mode: Mode;
    data: Value;                      -- SRAM read data
  end;

  Stage: record                       -- A1, A2, W and H registers
    valid: boolean;
    entry: Entry;
    sum: Value;
  end;

  EgressBeat: record
    slot: Slot;
    beat: Beat;
    value: Value;
  end;

  Chunk: record
    state: ChunkState;
    picked: array [Host] of array [Beat] of boolean;
    landings: Landings;               -- written updates
    next_read: 0..BEAT_COUNT;
    left: 0..BEAT_COUNT;              -- beats that have left the channel
  end;

var
  chunks: array [Slot] of Chunk;
  sram: array [Slot] of array [Beat] of Value;
  r: Update;
  a1: Stage;
  a2: Stage;
  w: Stage;
  h: Stage;
  egress: array [0..EGRESS_DEPTH - 1] of EgressBeat;
  egress_count: 0..EGRESS_DEPTH;
  egress_wait: 0..EGRESS_WAIT;

-- FUNCTIONS
function same(x: Entry; s: Slot; b: Beat): boolean;
begin
  return x.slot = s & x.beat = b;
end;

function weight(host: Host): Value;
var value: Value;
begin
  value := 1;
  for i: Host do
    if i < host then
      value := value * 2;
    end;
  end;
  return value;
end;

function picked_count(s: Slot; b: Beat): 0..HOST_COUNT;
var count: 0..HOST_COUNT;
begin
  count := 0;
  for i: Host do
    if chunks[s].picked[i][b] then
      count := count + 1;
    end;
  end;
  return count;
end;

function partial_sum(s: Slot; b: Beat; host: Host): Value;
var sum: Value;
begin
  sum := 0;
  for i: Host do
    if i != host & chunks[s].picked[i][b] then
      sum := (sum + weight(i)) % MODULUS;
    end;
  end;
  return sum;
end;

-- Read or forward is decided at I from the stages the update will meet in R.
function pick_mode(s: Slot; b: Beat): Mode;
begin
  if picked_count(s, b) = 0 then
    return FIRST;
  end;
  if (a1.valid & same(a1.entry, s, b)) |
     (a2.valid & same(a2.entry, s, b)) |
     (HOLD_FORWARD_ON & w.valid & same(w.entry, s, b)) then
    return FORWARD;
  end;
  return READ;
end;

function readable(s: Slot): boolean;
begin
  return chunks[s].state = CLOSED & chunks[s].next_read < BEAT_COUNT;
end;

function egress_pending(): boolean;
begin
  return exists s: Slot do readable(s) end;
end;

function egress_reads(accumulate_read: boolean): boolean;
begin
  return !accumulate_read & egress_count < EGRESS_DEPTH & egress_pending();
end;

function egress_priority(): boolean;
begin
  return egress_wait = EGRESS_WAIT & egress_count < EGRESS_DEPTH & egress_pending();
end;

function in_pipeline(s: Slot; b: Beat): boolean;
begin
  return (r.valid & same(r.entry, s, b)) |
         (a1.valid & same(a1.entry, s, b)) |
         (a2.valid & same(a2.entry, s, b)) |
         (w.valid & same(w.entry, s, b));
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

-- ONE CLOCK CYCLE
procedure cycle(pick: boolean; s: Slot; host: Host; b: Beat; egress_slot: Slot; leave: boolean);
var mode: Mode;
    accumulate_read: boolean;
    egress_read: boolean;
    operand: Value;
    read_data: Value;
    egress_beat: EgressBeat;
    next_a1: Stage;
begin
  -- I stage
  accumulate_read := false;
  if pick then
    mode := pick_mode(s, b);
    accumulate_read := mode = READ;
  end;
  egress_read := egress_reads(accumulate_read);
  assert !(accumulate_read & egress_read) "read port used twice in one cycle";

  -- R: correct and forward select
  clear_stage(next_a1);
  if r.valid then
    if r.mode = FIRST then
      operand := 0;
    elsif a2.valid & a2.entry = r.entry then
      operand := a2.sum;
    elsif w.valid & w.entry = r.entry then
      operand := w.sum;
    elsif HOLD_FORWARD_ON & h.valid & h.entry = r.entry then
      operand := h.sum;
    else
      assert r.mode = READ "R selects SRAM data that was never read";
      operand := r.data;
    end;
    assert operand = partial_sum(r.entry.slot, r.entry.beat, r.host) "update lost or repeated";
    next_a1.valid := true;
    next_a1.entry := r.entry;
    next_a1.sum := (operand + weight(r.host)) % MODULUS;
  end;

  -- SRAM reads sample the word before this cycle's write
  if accumulate_read then
    read_data := sram[s][b];
  end;
  if egress_read then
    alias chunk: chunks[egress_slot] do
      assert !in_pipeline(egress_slot, chunk.next_read) &
             picked_count(egress_slot, chunk.next_read) = HOST_COUNT
        "egress read before the last write of its entry";
      egress_beat.slot := egress_slot;
      egress_beat.beat := chunk.next_read;
      egress_beat.value := sram[egress_slot][chunk.next_read];
      chunk.next_read := chunk.next_read + 1;
    end;
  end;

  -- W: write and count the landing
  if w.valid then
    sram[w.entry.slot][w.entry.beat] := w.sum;
    alias chunk: chunks[w.entry.slot] do
      assert chunk.state = OPEN | (!CLOSE_AFTER_WRITE & chunk.state = CLOSED)
        "write to a chunk that is not open";
      chunk.landings := chunk.landings + 1;
      if CLOSE_AFTER_WRITE & chunk.landings = LANDING_COUNT then
        chunk.state := CLOSED;
        chunk.next_read := 0;
        chunk.left := 0;
      end;
    end;
  end;

  -- Egress buffer
  if leave then
    assert egress[0].value = FULL_SUM "egress beat leaves with a wrong sum";
    alias chunk: chunks[egress[0].slot] do
      chunk.left := chunk.left + 1;
      if chunk.left = BEAT_COUNT then
        undefine chunk;
        chunk.state := FREE;
      end;
    end;
    for i: 0..EGRESS_DEPTH - 2 do
      egress[i] := egress[i + 1];
    end;
    undefine egress[EGRESS_DEPTH - 1];
    egress_count := egress_count - 1;
  end;
  if egress_read then
    egress[egress_count] := egress_beat;
    egress_count := egress_count + 1;
  end;

  if egress_read | !egress_pending() then
    egress_wait := 0;
  elsif egress_wait < EGRESS_WAIT then
    egress_wait := egress_wait + 1;
  end;

  -- Advance
  h := w;
  w := a2;
  a2 := a1;
  a1 := next_a1;
  undefine r;
  r.valid := false;
  if pick then
    r.valid := true;
    r.entry.slot := s;
    r.entry.beat := b;
    r.host := host;
    r.mode := mode;
    if accumulate_read then
      r.data := read_data;
    end;
    chunks[s].picked[host][b] := true;
    if !CLOSE_AFTER_WRITE &
       (forall i: Host do forall j: Beat do chunks[s].picked[i][j] end end) then
      chunks[s].state := CLOSED;
      chunks[s].next_read := 0;
      chunks[s].left := 0;
    end;
  end;
end;

-- Every word starts with the complete sum of an earlier use, so any update
-- that reads a word it should not read leaves a wrong sum.
startstate "reset"
begin
  for s: Slot do
    undefine chunks[s];
    chunks[s].state := FREE;
    for b: Beat do
      sram[s][b] := FULL_SUM;
    end;
  end;
  undefine r;
  r.valid := false;
  clear_stage(a1);
  clear_stage(a2);
  clear_stage(w);
  clear_stage(h);
  undefine egress;
  egress_count := 0;
  egress_wait := 0;
end;

-- ALLOCATION
ruleset s: Slot do
  rule "allocate"
    chunks[s].state = FREE
  ==>
  begin
    chunks[s].state := OPEN;
    chunks[s].landings := 0;
    for i: Host do
      for b: Beat do
        chunks[s].picked[i][b] := false;
      end;
    end;
  end;
end;

-- CYCLES
ruleset s: Slot; host: Host; b: Beat; egress_slot: Slot; leave: boolean do
  rule "cycle with a pick"
    chunks[s].state = OPEN & !chunks[s].picked[host][b] &
    !(SKIP_ON & r.valid & same(r.entry, s, b)) &
    !(egress_priority() & pick_mode(s, b) = READ) &
    (!egress_reads(pick_mode(s, b) = READ) | readable(egress_slot)) &
    (!leave | egress_count > 0)
  ==>
  begin
    cycle(true, s, host, b, egress_slot, leave);
  end;
end;

ruleset egress_slot: Slot; leave: boolean do
  rule "cycle without a pick"
    (!egress_reads(false) | readable(egress_slot)) &
    (!leave | egress_count > 0)
  ==>
  begin
    cycle(false, egress_slot, 0, 0, egress_slot, leave);
  end;
end;

-- PROPERTIES
invariant "a closed chunk has every landing written"
  forall s: Slot do
    (CLOSE_AFTER_WRITE & chunks[s].state = CLOSED) ->
      (chunks[s].landings = LANDING_COUNT &
       forall b: Beat do sram[s][b] = FULL_SUM end)
  end;

-- Same-entry updates at each distance that the plan names
cover "distance 2 takes the sum from A2"
  r.valid & r.mode = FORWARD & a2.valid & a2.entry = r.entry;
cover "distance 3 takes the sum from W"
  r.valid & r.mode = FORWARD & w.valid & w.entry = r.entry &
  !(a2.valid & a2.entry = r.entry);
cover "distance 4 takes the sum from H"
  r.valid & r.mode = FORWARD & h.valid & h.entry = r.entry &
  !(a2.valid & a2.entry = r.entry) & !(w.valid & w.entry = r.entry);
cover "distances 2 and 4 at once take the younger sum from A2"
  r.valid & r.mode = FORWARD & a2.valid & a2.entry = r.entry & h.valid & h.entry = r.entry;
cover "distance 5 or more reads the SRAM"
  r.valid & r.mode = READ;
cover "egress read takes the port by priority"
  egress_wait = EGRESS_WAIT & egress_pending() & egress_count < EGRESS_DEPTH &
  (exists s: Slot do chunks[s].state = OPEN end);
