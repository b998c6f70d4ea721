-- msc_slice request pipeline and tracker, cycle by cycle

const
  -- sizes
  SETS : 2;
  ENTRIES : 3;
  REQUESTS : 3;
  ROUND_TRIP_MAX : 2;
  HOLDING_QUEUE : 2;

  -- rules under test
  AHEAD : 2;                  -- unallocated requests ahead compared with the new set hash
  CHECK_LAG : 0;              -- cycles between an allocation and its hash reaching the conflict check
  RELEASE_AT_COMPARE : false; -- every entry releases at its tag compare, not at its last south write
  REQUEST_DATA_QUEUED : true; -- request data waits in the holding queue, south captures go first
  RECENT_INSTALLS : true;     -- recent-install buffer checked before the install table
  REUSE_AFTER_SEEN : true;    -- a released entry is reallocated only after the check has seen it free

  CHANNEL_SLOTS : ROUND_TRIP_MAX + 1;

type
  SetIndex : 0..SETS-1;
  EntryIndex : 0..ENTRIES-1;
  Way : 0..1;
  Opcode : enum { READ, WRITE };
  Age : 0..ROUND_TRIP_MAX;
  ChannelSlot : 0..CHANNEL_SLOTS-1;

  Request : record
    valid : boolean;
    opcode : Opcode;
    set : SetIndex;
    entry : EntryIndex;
    conflict : boolean;
    follows : EntryIndex;
    table_valid : boolean;
    table_way : Way;
    data : boolean;
  end;

  EntryState : enum {
    FREE,
    WAIT,
    WOKEN,
    FIRST_READY,
    READ_FIRST,
    READ_SECOND,
    MISS,
    INSTALL,
    INSTALL_READY
  };

  Entry : record
    state : EntryState;
    opcode : Opcode;
    set : SetIndex;
    live : boolean;
    follows : EntryIndex;
    table_valid : boolean;
    table_way : Way;
    data : boolean;
    alive : boolean;
  end;

  ReadKind : enum { FIRST, SECOND };
  Outcome : enum { HIT, MISS_CLEAN, MISS_DIRTY };

  ReadUnit : record
    valid : boolean;
    entry : EntryIndex;
    kind : ReadKind;
    outcome : Outcome;
  end;

  InFlight : record
    valid : boolean;
    entry : EntryIndex;
    kind : ReadKind;
    age : Age;
  end;

  Command : enum { NO_COMMAND, READ_COMMAND, WRITE_COMMAND };

var
  ready : boolean;
  accepted : 0..REQUESTS;
  north_register : Request;
  hash_stage : Request;
  check_stage : Request;
  allocate_stage : Request;
  last_allocated : Request;
  holding : 0..HOLDING_QUEUE;

  entries : array [EntryIndex] of Entry;
  visible : array [EntryIndex] of boolean;
  visible_set : array [EntryIndex] of SetIndex;
  older : array [EntryIndex] of array [EntryIndex] of boolean;

  channel : array [ChannelSlot] of InFlight;
  south_register : ReadUnit;
  payload_stage : ReadUnit;
  compare_stage : ReadUnit;

  recent_valid : boolean;
  recent_way : Way;
  table_valid : boolean;
  table_way : Way;
  region_valid : boolean;
  region_way : Way;

procedure ClearRequest(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearUnit(var u : ReadUnit);
begin
  undefine u;
  u.valid := false;
end;

function Selectable(e : EntryIndex) : boolean;
begin
  return entries[e].state = FREE & !(CHECK_LAG > 0 & REUSE_AFTER_SEEN & visible[e]);
end;

function FreeEntries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryIndex do
    if Selectable(e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- every south command of an entry must come after the last south command of every older entry of its set
procedure CheckOrder(e : EntryIndex);
begin
  for f : EntryIndex do
    if f != e & entries[f].alive & entries[f].set = entries[e].set then
      assert !older[f][e] "south command passes an older request to the same set";
    endif;
  endfor;
end;

procedure Finish(e : EntryIndex);
begin
  entries[e].alive := false;
  for f : EntryIndex do
    older[e][f] := false;
    older[f][e] := false;
  endfor;
end;

procedure Release(e : EntryIndex);
begin
  entries[e].live := false;
end;

procedure Retire(e : EntryIndex);
begin
  Finish(e);
  Release(e);
  undefine entries[e];
  entries[e].state := FREE;
  entries[e].live := false;
  entries[e].alive := false;
end;

procedure SendRead(e : EntryIndex; kind : ReadKind);
var placed : boolean;
begin
  CheckOrder(e);
  placed := false;
  for i : ChannelSlot do
    if !placed & !channel[i].valid then
      channel[i].valid := true;
      channel[i].entry := e;
      channel[i].kind := kind;
      channel[i].age := 0;
      placed := true;
    endif;
  endfor;
  assert placed "channel slot overflow";
end;

-- request data leaves the holding queue in acceptance order
procedure DataWritten();
var done : boolean;
begin
  done := false;
  for e : EntryIndex do
    if !done & entries[e].alive & entries[e].opcode = WRITE & !entries[e].data
       & !exists f : EntryIndex do
            f != e & entries[f].alive & entries[f].opcode = WRITE & !entries[f].data & older[f][e]
          endexists then
      entries[e].data := true;
      done := true;
    endif;
  endfor;
  if !done & allocate_stage.valid & allocate_stage.opcode = WRITE & !allocate_stage.data then
    allocate_stage.data := true;
    done := true;
  endif;
  if !done & check_stage.valid & check_stage.opcode = WRITE & !check_stage.data then
    check_stage.data := true;
    done := true;
  endif;
  if !done & hash_stage.valid & hash_stage.opcode = WRITE & !hash_stage.data then
    hash_stage.data := true;
    done := true;
  endif;
  assert done "holding queue data without a request";
end;

startstate
begin
  ready := true;
  accepted := 0;
  ClearRequest(north_register);
  ClearRequest(hash_stage);
  ClearRequest(check_stage);
  ClearRequest(allocate_stage);
  ClearRequest(last_allocated);
  holding := 0;
  for e : EntryIndex do
    undefine entries[e];
    entries[e].state := FREE;
    entries[e].live := false;
    entries[e].alive := false;
    visible[e] := false;
    undefine visible_set[e];
    for f : EntryIndex do
      older[e][f] := false;
    endfor;
  endfor;
  for i : ChannelSlot do
    undefine channel[i];
    channel[i].valid := false;
  endfor;
  ClearUnit(south_register);
  ClearUnit(payload_stage);
  ClearUnit(compare_stage);
  recent_valid := false;
  undefine recent_way;
  table_valid := false;
  undefine table_way;
  region_valid := false;
  undefine region_way;
end;

-- One firing is one clock cycle. Inputs: the mesh request (request_valid, opcode, set), the channel slot whose
-- read unit is on chan_rd (returned, CHANNEL_SLOTS for none) with its compare outcome, the entry whose fill
-- arrives (filled, ENTRIES for none), and the LFSR way for an install with no known region way.

ruleset request_valid : boolean; opcode : Opcode; set : SetIndex;
        returned : 0..CHANNEL_SLOTS; outcome : Outcome; filled : 0..ENTRIES; lfsr_way : Way do
rule "cycle"
  (request_valid -> (ready & accepted < REQUESTS))
  & (!request_valid -> (opcode = READ & set = 0))
  -- channel returns a read within its round trip, at most one a cycle
  & (returned = CHANNEL_SLOTS | (channel[returned].valid & channel[returned].age >= 1))
  & (forall i : ChannelSlot do
       (channel[i].valid & channel[i].age = ROUND_TRIP_MAX) -> returned = i
     endforall)
  & (returned = CHANNEL_SLOTS -> outcome = HIT)
  & (filled = ENTRIES | entries[filled].state = MISS)
==>
  var slot_taken : Command;
  var slot_entry : EntryIndex;
  var capture : boolean;
  var way : Way;
  var reader_done : boolean;
  var conflict : boolean;
  var follows : EntryIndex;
  var chosen : boolean;
  var pending : 0..ENTRIES;
  var next_unit : ReadUnit;
  var checked : Request;
  begin
    slot_taken := NO_COMMAND;

    -- write-line write port: a dirty victim from the south cannot wait
    capture := south_register.valid & south_register.kind = SECOND & south_register.outcome = MISS_DIRTY;
    if REQUEST_DATA_QUEUED then
      if !capture & holding > 0 then
        holding := holding - 1;
        DataWritten();
      endif;
    else
      assert !(capture & north_register.valid & north_register.opcode = WRITE)
        "two writers on the write-line write port";
      if north_register.valid & north_register.opcode = WRITE then
        north_register.data := true;
      endif;
    endif;

    -- conflict check, install-table compare and free-entry select
    checked := check_stage;
    if check_stage.valid then
      conflict := false;
      undefine follows;
      for e : EntryIndex do
        if (CHECK_LAG = 0 & entries[e].live & entries[e].set = check_stage.set)
           | (CHECK_LAG > 0 & visible[e] & visible_set[e] = check_stage.set) then
          -- follow the youngest: an entry that nothing waits on
          if !exists f : EntryIndex do
               entries[f].state = WAIT & entries[f].follows = e
             endexists then
            conflict := true;
            follows := e;
          endif;
        endif;
      endfor;
      if AHEAD >= 2 & last_allocated.valid & last_allocated.set = check_stage.set
         & entries[last_allocated.entry].live
         & !exists f : EntryIndex do
              entries[f].state = WAIT & entries[f].follows = last_allocated.entry
            endexists then
        conflict := true;
        follows := last_allocated.entry;
      endif;
      if AHEAD >= 1 & allocate_stage.valid & allocate_stage.set = check_stage.set then
        conflict := true;
        follows := allocate_stage.entry;
      endif;
      checked.conflict := conflict;
      if conflict then
        checked.follows := follows;
      endif;
      checked.table_valid := table_valid;
      if table_valid then
        checked.table_way := table_way;
      endif;
      chosen := false;
      for e : EntryIndex do
        if !chosen & Selectable(e)
           & !(allocate_stage.valid & allocate_stage.entry = e) then
          checked.entry := e;
          chosen := true;
        endif;
      endfor;
      assert chosen "no free tracker entry at the free-entry select";
    endif;


    -- tracker flops as the conflict check sees them one cycle later
    for e : EntryIndex do
      visible[e] := entries[e].live;
      if entries[e].live then
        visible_set[e] := entries[e].set;
      else
        undefine visible_set[e];
      endif;
    endfor;

    -- tag compare
    if compare_stage.valid then
      alias e : compare_stage.entry do
      alias x : entries[e] do
        if compare_stage.outcome = HIT then
          if x.opcode = READ then
            Retire(e);
          else
            -- write hit: the south write leaves from the compare stage
            CheckOrder(e);
            assert x.data "south write before its data reached the write line";
            slot_taken := WRITE_COMMAND;
            Retire(e);
          endif;
        elsif compare_stage.kind = FIRST then
          slot_taken := READ_COMMAND;
          SendRead(e, SECOND);
          x.state := READ_SECOND;
          if RELEASE_AT_COMPARE then
            Release(e);
          endif;
        else
          -- double miss: the install way is chosen now, because the victim depends on it
          if RECENT_INSTALLS & recent_valid then
            way := recent_way;
          elsif x.table_valid then
            way := x.table_way;
          else
            way := lfsr_way;
          endif;
          if region_valid then
            assert way = region_way "install way differs within one region";
          endif;
          region_valid := true;
          region_way := way;
          recent_valid := true;
          recent_way := way;
          table_valid := true;
          table_way := way;
          x.state := MISS;
          if RELEASE_AT_COMPARE then
            Release(e);
          endif;
        endif;
      end;
      end;
    endif;

    -- payload read port: free in a cycle without a read unit at the payload stage
    reader_done := false;
    if !payload_stage.valid then
      for e : EntryIndex do
        if !reader_done & entries[e].state = INSTALL then
          entries[e].state := INSTALL_READY;
          reader_done := true;
        endif;
      endfor;
      for e : EntryIndex do
        if !reader_done & entries[e].state = WOKEN then
          entries[e].state := FIRST_READY;
          reader_done := true;
        endif;
      endfor;
    endif;

    -- issue arbiter: compare stage first, then payload readers, then the new request
    if slot_taken = NO_COMMAND then
      for e : EntryIndex do
        if slot_taken = NO_COMMAND & entries[e].state = INSTALL_READY then
          CheckOrder(e);
          assert entries[e].opcode = READ | entries[e].data
            "south write before its data reached the write line";
          slot_taken := WRITE_COMMAND;
          Retire(e);
        endif;
      endfor;
    endif;
    if slot_taken = NO_COMMAND then
      for e : EntryIndex do
        if slot_taken = NO_COMMAND & entries[e].state = FIRST_READY then
          slot_taken := READ_COMMAND;
          SendRead(e, FIRST);
          entries[e].state := READ_FIRST;
        endif;
      endfor;
    endif;

    -- allocate stage
    if allocate_stage.valid then
      alias e : allocate_stage.entry do
      alias x : entries[e] do
        assert x.state = FREE "allocated entry is not free";
        x.opcode := allocate_stage.opcode;
        x.set := allocate_stage.set;
        x.live := true;
        x.alive := true;
        x.data := allocate_stage.data;
        x.table_valid := allocate_stage.table_valid;
        if allocate_stage.table_valid then
          x.table_way := allocate_stage.table_way;
        endif;
        for f : EntryIndex do
          if f != e & entries[f].alive then
            older[f][e] := true;
          endif;
        endfor;
        if allocate_stage.conflict & entries[allocate_stage.follows].live then
          x.state := WAIT;
          x.follows := allocate_stage.follows;
        elsif slot_taken = NO_COMMAND then
          slot_taken := READ_COMMAND;
          x.state := READ_FIRST;
          SendRead(e, FIRST);
        else
          x.state := WOKEN;
        endif;
      end;
      end;
    endif;

    -- wake the follower of every released entry
    for e : EntryIndex do
      if entries[e].state = WAIT & !entries[entries[e].follows].live then
        entries[e].state := WOKEN;
        undefine entries[e].follows;
      endif;
    endfor;

    -- fill from the east: the line goes north and the install waits for the payload port
    if filled != ENTRIES then
      entries[filled].state := INSTALL;
    endif;

    -- read units: channel to south register, then payload stage, then compare
    ClearUnit(next_unit);
    if returned != CHANNEL_SLOTS then
      next_unit.valid := true;
      next_unit.entry := channel[returned].entry;
      next_unit.kind := channel[returned].kind;
      next_unit.outcome := outcome;
      undefine channel[returned];
      channel[returned].valid := false;
    endif;
    for i : ChannelSlot do
      if channel[i].valid & channel[i].age < ROUND_TRIP_MAX then
        channel[i].age := channel[i].age + 1;
      endif;
    endfor;
    compare_stage := payload_stage;
    payload_stage := south_register;
    south_register := next_unit;

    -- request pipeline
    last_allocated := allocate_stage;
    allocate_stage := checked;
    check_stage := hash_stage;
    hash_stage := north_register;
    if north_register.valid & north_register.opcode = WRITE then
      if REQUEST_DATA_QUEUED then
        assert holding < HOLDING_QUEUE "holding queue overflow";
        holding := holding + 1;
      endif;
    endif;
    ClearRequest(north_register);
    if request_valid then
      accepted := accepted + 1;
      north_register.valid := true;
      north_register.opcode := opcode;
      north_register.set := set;
      north_register.data := false;
    endif;

    -- registered mesh_req_ready: room for every request that still has to reach the free-entry select
    pending := 0;
    if north_register.valid then pending := pending + 1; endif;
    if hash_stage.valid then pending := pending + 1; endif;
    if check_stage.valid then pending := pending + 1; endif;
    ready := FreeEntries() - (allocate_stage.valid ? 1 : 0) > pending
             & holding + ((north_register.valid & north_register.opcode = WRITE) ? 1 : 0) < HOLDING_QUEUE;
  end;
end;

-- properties

invariant "one owner per set"
  forall e : EntryIndex do
    forall f : EntryIndex do
      (e != f
       & entries[e].state != FREE & entries[e].state != WAIT & entries[e].state != WOKEN
       & entries[e].state != FIRST_READY
       & entries[f].state != FREE & entries[f].state != WAIT & entries[f].state != WOKEN
       & entries[f].state != FIRST_READY)
      -> entries[e].set != entries[f].set
    endforall
  endforall;

liveness "every accepted request completes"
  forall e : EntryIndex do entries[e].state = FREE endforall
  & !north_register.valid & !hash_stage.valid & !check_stage.valid & !allocate_stage.valid;
