-- SIZES
const
  HOST_COUNT: 2;
  SLOT_COUNT: 2;
  BEAT_COUNT: 2;                      -- beats in a chunk
  POOL_SIZE: 3;                       -- reads one host can hold
  EPOCH_COUNT: 4;
  LANDING_COUNT: HOST_COUNT * BEAT_COUNT;

-- MECHANISMS
-- Each one is switched off in turn by the run script to show what it protects.
const
  QUARANTINE_ON: true;
  COOLING_ON: true;
  EPOCH_ON: true;
  GENERATION_ON: true;
  DUPLICATE_DROP_ON: true;
  REFRAME_ON: true;                   -- station restarts framing when quarantine ends

-- REACHABILITY TARGETS
-- A nonzero value turns one target into an invariant that must fail.
const
  REACH: 0;

type
  Host: scalarset(HOST_COUNT);
  Slot: scalarset(SLOT_COUNT);
  ReadIndex: scalarset(POOL_SIZE);
  Position: 0..BEAT_COUNT - 1;
  Size: 1..BEAT_COUNT;
  Epoch: 0..EPOCH_COUNT - 1;
  Landings: 0..LANDING_COUNT;

  Age: enum {CURRENT, OLD_USE, OLD_EPOCH};
  SlotState: enum {FREE, BUSY, COOLING};
  ChunkState: enum {IDLE, OPEN, CLOSED};
  ResetKind: enum {NO_RESET, CORE_RESET, JOINT_RESET};

  Tag: record
    epoch: Epoch;
    generation: boolean;
    slot: Slot;
  end;

  Header: record
    tag: Tag;
    byte_count: Size;                 -- in beats
    length: 0..BEAT_COUNT;            -- in beats, 0 when unsuccessful
    unsuccessful: boolean;
    poisoned: boolean;
  end;

  Read: record
    valid: boolean;
    tag: Tag;
    next: Position;                   -- first position not yet answered
    timed_out: boolean;
    age: Age;                         -- model only
  end;

  Wire: record
    valid: boolean;
    header: Header;
    sent: 0..BEAT_COUNT - 1;
    first: Position;                  -- true position of beat 0
    age: Age;                         -- model only
    interrupted: boolean;             -- model only
  end;

  Station: record
    framed: boolean;
    last: Header;
    seen: Size;
  end;

  Chunk: record
    state: ChunkState;
    landed: array [Host] of array [Position] of boolean;
    count: Landings;
    poison: array [Position] of boolean;
    failed: boolean;
    poisoned_first: array [Host] of boolean;   -- model only
  end;

  RequestSlot: record
    state: SlotState;
    generation: boolean;
  end;

var
  epoch: Epoch;
  quarantine: boolean;
  slots: array [Slot] of RequestSlot;
  chunks: array [Slot] of Chunk;
  stations: array [Host] of Station;
  reads: array [Host] of array [ReadIndex] of Read;
  wires: array [Host] of Wire;
  last_reset: ResetKind;
  reached: boolean;

-- FUNCTIONS
function beats(header: Header): Size;
begin
  if header.unsuccessful then
    return 1;
  end;
  return header.length;
end;

function in_flight(slot: Slot): boolean;
begin
  return exists h: Host do
           (wires[h].valid & wires[h].header.tag.slot = slot) |
           (exists e: ReadIndex do reads[h][e].valid & reads[h][e].tag.slot = slot end)
         end;
end;

function switch_empty(): boolean;
begin
  return forall h: Host do
           !wires[h].valid & (forall e: ReadIndex do !reads[h][e].valid end)
         end;
end;

function read_count(h: Host): 0..POOL_SIZE;
var count: 0..POOL_SIZE;
begin
  count := 0;
  for e: ReadIndex do
    if reads[h][e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_chunk(s: Slot);
begin
  undefine chunks[s];
  chunks[s].state := IDLE;
end;

procedure clear_station(h: Host);
begin
  undefine stations[h];
  stations[h].framed := false;
end;

procedure clear_read(h: Host; e: ReadIndex);
begin
  undefine reads[h][e];
  reads[h][e].valid := false;
end;

procedure clear_wire(h: Host);
begin
  undefine wires[h];
  wires[h].valid := false;
end;

-- LANDING
procedure land(h: Host; header: Header; position: Position; truth: Position; age: Age);
var accept: boolean;
begin
  alias chunk: chunks[header.tag.slot] do
    accept := (!EPOCH_ON | header.tag.epoch = epoch) &
              chunk.state = OPEN &
              (!GENERATION_ON | header.tag.generation = slots[header.tag.slot].generation) &
              (!DUPLICATE_DROP_ON | !chunk.landed[h][position]);

    if !accept then
      assert !(age = CURRENT & chunk.state = OPEN & !chunk.landed[h][truth])
        "beat of the open use dropped";
      return;
    end;

    assert age = CURRENT "beat from another use lands";
    assert position = truth "beat lands at the wrong position";

    if REACH = 1 & !header.unsuccessful & !header.poisoned & header.byte_count < BEAT_COUNT &
       chunk.poisoned_first[h] then
      reached := true;
    end;

    chunk.landed[h][position] := true;
    chunk.count := chunk.count + 1;
    if header.poisoned | header.unsuccessful then
      chunk.poison[position] := true;
      if REACH = 1 & position = 0 & header.poisoned then
        chunk.poisoned_first[h] := true;
      end;
    end;
    if header.unsuccessful then
      chunk.failed := true;
    end;

    if chunk.count = LANDING_COUNT then
      assert forall g: Host do forall p: Position do chunk.landed[g][p] end end
        "chunk closes without one landing per host and beat";
      chunk.state := CLOSED;
    end;
  end;
end;

-- WEST STATION
procedure take_beat(h: Host);
var header: Header;
    index: 0..BEAT_COUNT;
    truth: Position;
    position: 0..2 * BEAT_COUNT;
begin
  alias wire: wires[h]; station: stations[h] do
    header := wire.header;

    if !station.framed then
      index := 0;
    elsif station.last != header then
      index := 0;
    else
      index := station.seen;
    end;

    if (REACH = 2 & wire.age = OLD_EPOCH & last_reset = CORE_RESET) |
       (REACH = 3 & wire.age = OLD_EPOCH & last_reset = JOINT_RESET) |
       (REACH = 4 & wire.age = OLD_USE) |
       (REACH = 5 & wire.interrupted) then
      reached := true;
    end;

    -- Error beats
    if header.unsuccessful then
      for p: Position do
        if p >= BEAT_COUNT - header.byte_count then
          land(h, header, p, p, wire.age);
        end;
      end;

    -- Data beats
    else
      truth := wire.first + wire.sent;
      position := BEAT_COUNT - header.byte_count + index;
      if position < BEAT_COUNT then
        land(h, header, position, truth, wire.age);
      else
        assert !(wire.age = CURRENT & chunks[header.tag.slot].state = OPEN &
                 !chunks[header.tag.slot].landed[h][truth])
          "beat of the open use dropped as malformed";
      end;
    end;

    -- Framing
    if index + 1 = beats(header) then
      clear_station(h);
    else
      station.framed := true;
      station.last := header;
      station.seen := index + 1;
    end;

    if wire.sent + 1 = beats(header) then
      clear_wire(h);
    else
      wire.sent := wire.sent + 1;
    end;
  end;
end;

startstate "joint reset"
begin
  epoch := 0;
  quarantine := false;
  for s: Slot do
    slots[s].state := FREE;
    slots[s].generation := false;
    clear_chunk(s);
  end;
  for h: Host do
    clear_station(h);
    clear_wire(h);
    for e: ReadIndex do
      clear_read(h, e);
    end;
  end;
  last_reset := NO_RESET;
  reached := false;
end;

-- REQUEST GENERATOR
ruleset s: Slot do
  rule "allocate a slot and read from every host"
    !quarantine & slots[s].state = FREE &
    (forall h: Host do read_count(h) < POOL_SIZE end)
  ==>
  var placed: boolean;
  begin
    assert chunks[s].state = IDLE "allocation of a slot that is still open";

    if GENERATION_ON then
      slots[s].generation := !slots[s].generation;
    end;
    slots[s].state := BUSY;

    chunks[s].state := OPEN;
    chunks[s].count := 0;
    chunks[s].failed := false;
    for p: Position do
      chunks[s].poison[p] := false;
    end;
    for h: Host do
      for p: Position do
        chunks[s].landed[h][p] := false;
      end;
      if REACH = 1 then
        chunks[s].poisoned_first[h] := false;
      end;
    end;

    for h: Host do
      placed := false;
      for e: ReadIndex do
        if !placed & !reads[h][e].valid then
          reads[h][e].valid := true;
          reads[h][e].tag.epoch := epoch;
          reads[h][e].tag.generation := slots[s].generation;
          reads[h][e].tag.slot := s;
          reads[h][e].next := 0;
          reads[h][e].timed_out := false;
          reads[h][e].age := CURRENT;
          placed := true;
        end;
      end;
    end;
  end;

  rule "cooling ends"
    slots[s].state = COOLING & !in_flight(s)
  ==>
  begin
    slots[s].state := FREE;
  end;
end;

-- The quarantine and cooling timers are modelled by what their length must
-- guarantee: no completion sent before the timer started is still on its way.
rule "quarantine ends"
  quarantine & switch_empty()
==>
begin
  quarantine := false;
  if REFRAME_ON then
    for h: Host do
      clear_station(h);
    end;
  end;
end;

-- EGRESS AND RELEASE
ruleset s: Slot do
  rule "last beat leaves, slot released"
    chunks[s].state = CLOSED
  ==>
  begin
    assert slots[s].state = BUSY "release of a slot that is not allocated";
    if COOLING_ON & chunks[s].failed then
      slots[s].state := COOLING;
    else
      slots[s].state := FREE;
    end;
    clear_chunk(s);

    for h: Host do
      for e: ReadIndex do
        if reads[h][e].valid & reads[h][e].tag.slot = s & reads[h][e].age = CURRENT then
          reads[h][e].age := OLD_USE;
        end;
      end;
      if wires[h].valid & wires[h].header.tag.slot = s & wires[h].age = CURRENT then
        wires[h].age := OLD_USE;
      end;
    end;
  end;
end;

-- SWITCH
ruleset h: Host; e: ReadIndex; length: Size; poisoned: boolean do
  rule "switch starts a completion"
    !wires[h].valid & reads[h][e].valid & length <= BEAT_COUNT - reads[h][e].next
  ==>
  begin
    alias read: reads[h][e]; wire: wires[h] do
      wire.valid := true;
      wire.header.tag := read.tag;
      wire.header.byte_count := BEAT_COUNT - read.next;
      wire.header.length := length;
      wire.header.unsuccessful := false;
      wire.header.poisoned := poisoned;
      wire.sent := 0;
      wire.first := read.next;
      wire.age := read.age;
      if REACH = 5 then
        wire.interrupted := false;
      end;

      if read.next + length = BEAT_COUNT then
        clear_read(h, e);
      else
        read.next := read.next + length;
      end;
    end;
  end;
end;

ruleset h: Host; e: ReadIndex do
  rule "switch times out a read"
    !wires[h].valid & reads[h][e].valid & !reads[h][e].timed_out
  ==>
  begin
    alias read: reads[h][e]; wire: wires[h] do
      wire.valid := true;
      wire.header.tag := read.tag;
      wire.header.byte_count := BEAT_COUNT - read.next;
      wire.header.length := 0;
      wire.header.unsuccessful := true;
      wire.header.poisoned := false;
      wire.sent := 0;
      wire.first := read.next;
      wire.age := read.age;
      if REACH = 5 then
        wire.interrupted := false;
      end;
      read.timed_out := true;
    end;
  end;

  rule "switch forgets a timed-out read"
    reads[h][e].valid & reads[h][e].timed_out
  ==>
  begin
    clear_read(h, e);
  end;
end;

ruleset h: Host do
  rule "station takes a beat"
    wires[h].valid
  ==>
  begin
    take_beat(h);
  end;
end;

-- RESETS
ruleset joint: boolean do
  rule "core reset"
    true
  ==>
  begin
    if joint then
      epoch := 0;
    elsif EPOCH_ON then
      epoch := (epoch + 1) % EPOCH_COUNT;
    end;
    quarantine := QUARANTINE_ON;

    for s: Slot do
      slots[s].state := FREE;
      slots[s].generation := false;
      clear_chunk(s);
    end;

    for h: Host do
      clear_station(h);
      for e: ReadIndex do
        if reads[h][e].valid then
          reads[h][e].age := OLD_EPOCH;
        end;
      end;
      if wires[h].valid then
        wires[h].age := OLD_EPOCH;
        if REACH = 5 then
          wires[h].interrupted := wires[h].sent > 0;
        end;
      end;
    end;

    if REACH = 2 | REACH = 3 then
      last_reset := joint ? JOINT_RESET : CORE_RESET;
    end;
  end;
end;

-- PROPERTIES
invariant "one open use per tag"
  forall s: Slot do
    (slots[s].state = BUSY) = (chunks[s].state != IDLE) &
    (forall h: Host do
       forall e: ReadIndex do
         forall f: ReadIndex do
           (reads[h][e].valid & reads[h][f].valid & e != f &
            reads[h][e].tag.slot = s & reads[h][f].tag.slot = s) ->
             !(reads[h][e].age = CURRENT & reads[h][f].age = CURRENT)
         end
       end
     end)
  end;

-- Every landing still missing from an open chunk must be owed by a read that the
-- switch has not timed out or by the completion on the wire. With the switch
-- answering every read in the end, this is what keeps every chunk closing.
invariant "every missing landing is owed by the switch"
  forall s: Slot do forall h: Host do forall p: Position do
    (chunks[s].state = OPEN & !chunks[s].landed[h][p]) ->
      ((wires[h].valid & wires[h].age = CURRENT & wires[h].header.tag.slot = s &
        ((wires[h].header.unsuccessful & p >= wires[h].first) |
         (p >= wires[h].first + wires[h].sent & p < wires[h].first + wires[h].header.length))) |
       (exists e: ReadIndex do
          reads[h][e].valid & reads[h][e].age = CURRENT & reads[h][e].tag.slot = s &
          !reads[h][e].timed_out & reads[h][e].next <= p
        end))
  end end end;

invariant "read pool never limits the full protocol"
  !(QUARANTINE_ON & COOLING_ON & EPOCH_ON & GENERATION_ON & DUPLICATE_DROP_ON & REFRAME_ON) |
  (forall h: Host do read_count(h) <= SLOT_COUNT end);

invariant "reachability target"
  REACH = 0 | !reached;
