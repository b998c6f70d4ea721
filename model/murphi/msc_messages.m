-- msc_slice message model

const
  -- sizes
  SETS : 2;
  TAGS : 2;
  ENTRIES : 2;
  REQUESTS : 3;
  WRITE_LINES : 2;
  CAPTURE_LINES : 1;
  RETURN_LINES : 1;
  CHAN_CREDITS : 2;
  MEM_DEPTH : 1;
  RESETS : 1;

  -- interface and sequencer rules under test
  CHAN_UNIT_ORDER : true;
  MEM_ADDRESS_ORDER : true;
  CHAN_WRITES_SURVIVE_RESET : true;
  CHAN_DROPS_READS_AT_RESET : true;
  MEM_VICTIMS_SURVIVE_RESET : true;
  MEM_DROPS_MISSES_AT_RESET : true;
  INSTALL_AFTER_VICTIM : true;
  RESERVE_RETURN_LINE : true;

  STALE : REQUESTS + 1;
  CHAN_SLOTS : 2 * CHAN_CREDITS;

type
  SetIndex : 0..SETS-1;
  TagValue : 0..TAGS-1;
  Way : 0..1;
  EntryIndex : scalarset(ENTRIES);
  Value : 0..STALE;
  Order : 0..REQUESTS;
  Opcode : enum { READ, WRITE };

  Unit : record
    valid : boolean;
    dirty : boolean;
    tag : TagValue;
    data : Value;
  end;

  EntryState : enum {
    FREE,
    WAITING,
    READ_FIRST,
    REISSUE,
    READ_SECOND,
    WRITE_HIT,
    DECIDE,
    MISS
  };

  VictimState : enum { NO_VICTIM, REREAD, REREADING, HELD, SENT, ACCEPTED };
  MissState : enum { NO_MISS, PENDING, MISS_SENT, MISS_ACCEPTED, FILLED };

  Entry : record
    state : EntryState;
    opcode : Opcode;
    set : SetIndex;
    tag : TagValue;
    order : Order;
    data : Value;
    expect : array [Value] of boolean;
    before : array [Value] of boolean;
    first_way : Way;
    first_unit : Unit;
    way : Way;
    capture : Unit;
    victim : VictimState;
    miss : MissState;
    installed : boolean;
    data_line : boolean;
    capture_line : boolean;
    return_line : boolean;
  end;

  Command : record
    write : boolean;
    set : SetIndex;
    way : Way;
    unit : Unit;
    entry : EntryIndex;
    drain : boolean;
  end;

  EastRequest : record
    full : boolean;
    victim : boolean;
    set : SetIndex;
    tag : TagValue;
    data : Value;
    entry : EntryIndex;
  end;

  ChanSlot : 0..CHAN_SLOTS-1;
  ChanCount : 0..CHAN_SLOTS;
  MemSlot : 0..MEM_DEPTH-1;
  MemCount : 0..MEM_DEPTH;

var
  dram : array [SetIndex] of array [Way] of Unit;
  store : array [SetIndex] of array [TagValue] of Value;
  possible : array [SetIndex] of array [TagValue] of array [Value] of boolean;
  entries : array [EntryIndex] of Entry;
  accepted : Order;
  resets : 0..RESETS;

  write_lines_free : 0..WRITE_LINES;
  request_lines_used : 0..WRITE_LINES;
  return_lines_free : 0..RETURN_LINES;
  credits : 0..CHAN_CREDITS;

  chan : array [ChanSlot] of Command;
  chan_count : ChanCount;
  east : EastRequest;
  mem : array [MemSlot] of EastRequest;
  mem_count : MemCount;

-- helpers

function LinesHeld() : 0..2*ENTRIES;
var n : 0..2*ENTRIES;
begin
  n := 0;
  for e : EntryIndex do
    if entries[e].state != FREE then
      if entries[e].data_line then n := n + 1; endif;
      if entries[e].capture_line then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function DataLinesHeld() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryIndex do
    if entries[e].state != FREE & entries[e].data_line then n := n + 1; endif;
  endfor;
  return n;
end;

function ReturnLinesHeld() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryIndex do
    if entries[e].state != FREE & entries[e].return_line then n := n + 1; endif;
  endfor;
  return n;
end;

function CommandsOnCredit() : 0..CHAN_SLOTS;
var n : 0..CHAN_SLOTS;
begin
  n := 0;
  for i : ChanSlot do
    if i < chan_count & !chan[i].drain then n := n + 1; endif;
  endfor;
  return n;
end;

function SameUnit(a : Unit; b : Unit) : boolean;
begin
  if a.valid != b.valid | a.dirty != b.dirty then
    return false;
  endif;
  return !a.valid | (a.tag = b.tag & a.data = b.data);
end;

function Other(w : Way) : Way;
begin
  return 1 - w;
end;

function Hits(u : Unit; t : TagValue) : boolean;
begin
  return u.valid & u.tag = t;
end;

function OlderLive(e : EntryIndex) : boolean;
begin
  return exists f : EntryIndex do
    f != e & entries[f].state != FREE & entries[f].set = entries[e].set
    & entries[f].order < entries[e].order
  endexists;
end;

procedure ClearEntry(e : EntryIndex);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

procedure FreeLines(e : EntryIndex);
begin
  alias x : entries[e] do
    if x.data_line then
      write_lines_free := write_lines_free + 1;
      request_lines_used := request_lines_used - 1;
      x.data_line := false;
    endif;
    if x.capture_line then
      write_lines_free := write_lines_free + 1;
      x.capture_line := false;
      undefine x.capture;
    endif;
    if x.return_line then
      return_lines_free := return_lines_free + 1;
      x.return_line := false;
    endif;
  end;
end;

procedure Release(e : EntryIndex);
begin
  FreeLines(e);
  ClearEntry(e);
end;

procedure Respond(e : EntryIndex; data : Value);
begin
  alias x : entries[e] do
    if x.opcode = READ then
      assert x.expect[data] "read returned data other than the last write";
    endif;
  end;
end;

procedure ChanSend(is_write : boolean; s : SetIndex; w : Way; u : Unit; e : EntryIndex);
begin
  assert credits > 0 "command sent without a credit";
  assert chan_count < CHAN_SLOTS "channel queue overflow";
  credits := credits - 1;
  undefine chan[chan_count];
  chan[chan_count].write := is_write;
  chan[chan_count].set := s;
  chan[chan_count].way := w;
  if is_write then
    chan[chan_count].unit := u;
  else
    chan[chan_count].entry := e;
  endif;
  chan[chan_count].drain := false;
  chan_count := chan_count + 1;
end;

procedure ChanRemove(i : ChanSlot);
begin
  for j : ChanSlot do
    if j >= i & j + 1 < chan_count then
      chan[j] := chan[j + 1];
    endif;
  endfor;
  chan_count := chan_count - 1;
  undefine chan[chan_count];
end;

procedure MemRemove(i : MemSlot);
begin
  for j : MemSlot do
    if j >= i & j + 1 < mem_count then
      mem[j] := mem[j + 1];
    endif;
  endfor;
  mem_count := mem_count - 1;
  undefine mem[mem_count];
end;

procedure Hit(e : EntryIndex; w : Way; u : Unit);
begin
  alias x : entries[e] do
    if x.opcode = READ then
      Respond(e, u.data);
      Release(e);
    else
      x.way := w;
      x.state := WRITE_HIT;
      undefine x.first_unit;
    endif;
  end;
end;

-- read unit from the south, matched by its tag (the entry index)
procedure ReceiveUnit(e : EntryIndex; u : Unit);
begin
  alias x : entries[e] do
    switch x.state
    case READ_FIRST:
      if Hits(u, x.tag) then
        Hit(e, x.first_way, u);
      else
        x.first_unit := u;
        x.state := REISSUE;
      endif;
    case READ_SECOND:
      if Hits(u, x.tag) then
        write_lines_free := write_lines_free + 1;
        x.capture_line := false;
        Hit(e, Other(x.first_way), u);
      else
        if u.valid & u.dirty then
          x.capture := u;
        endif;
        x.state := DECIDE;
      endif;
    case MISS:
      if x.victim = REREADING then
        assert SameUnit(u, x.first_unit) "victim changed while its set was owned";
        x.capture := u;
        x.victim := HELD;
      else
        error "read unit that the entry does not expect";
      endif;
    else
      error "read unit that the entry does not expect";
    endswitch;
  end;
end;

procedure ReceiveFill(e : EntryIndex; data : Value);
begin
  alias x : entries[e] do
    assert x.state = MISS & x.miss = MISS_ACCEPTED "fill that the entry does not expect";
    x.data := data;
    x.miss := FILLED;
    Respond(e, data);
  end;
end;

function InstallAllowed(e : EntryIndex) : boolean;
begin
  alias x : entries[e] do
    if x.installed then
      return false;
    endif;
    if x.opcode = READ & x.miss != FILLED then
      return false;
    endif;
    if INSTALL_AFTER_VICTIM then
      return x.victim = NO_VICTIM | x.victim = ACCEPTED;
    else
      return x.victim = NO_VICTIM | x.victim = ACCEPTED | x.victim = HELD | x.victim = SENT;
    endif;
  end;
end;

function VictimDone(e : EntryIndex) : boolean;
begin
  return entries[e].victim = NO_VICTIM | entries[e].victim = ACCEPTED;
end;

-- start states: any metadata in the two ways of each set

ruleset c00 : 0..2*TAGS; c01 : 0..2*TAGS; c10 : 0..2*TAGS; c11 : 0..2*TAGS do
startstate "cache contents"
  var code : 0..2*TAGS;
  begin
    for s : SetIndex do
      for t : TagValue do
        store[s][t] := 0;
        for v : Value do
          possible[s][t][v] := (v = 0);
        endfor;
      endfor;
      for w : Way do
        if s = 0 then
          code := (w = 0) ? c00 : c01;
        else
          code := (w = 0) ? c10 : c11;
        endif;
        undefine dram[s][w];
        dram[s][w].valid := code != 0;
        dram[s][w].dirty := code > TAGS;
        if code != 0 then
          dram[s][w].tag := (code - 1) % TAGS;
          dram[s][w].data := 0;
        endif;
      endfor;
      if dram[s][0].valid & dram[s][1].valid & dram[s][0].tag = dram[s][1].tag then
        dram[s][1].valid := false;
        dram[s][1].dirty := false;
        undefine dram[s][1].tag;
        undefine dram[s][1].data;
      endif;
      for w : Way do
        if dram[s][w].valid & dram[s][w].dirty then
          store[s][dram[s][w].tag] := STALE;
        endif;
      endfor;
    endfor;
    for e : EntryIndex do
      ClearEntry(e);
    endfor;
    accepted := 0;
    resets := 0;
    write_lines_free := WRITE_LINES;
    request_lines_used := 0;
    return_lines_free := RETURN_LINES;
    credits := CHAN_CREDITS;
    undefine chan;
    chan_count := 0;
    undefine east;
    east.full := false;
    undefine mem;
    mem_count := 0;
  end;
end;

-- mesh request: ready needs a free entry and a line for request data

ruleset op : Opcode; s : SetIndex; t : TagValue; e : EntryIndex do
rule "mesh request"
  accepted < REQUESTS
  & entries[e].state = FREE
  & request_lines_used < WRITE_LINES - CAPTURE_LINES
  & write_lines_free > 0
==>
  begin
    accepted := accepted + 1;
    alias x : entries[e] do
      undefine x;
      x.state := WAITING;
      x.opcode := op;
      x.set := s;
      x.tag := t;
      x.order := accepted;
      x.victim := NO_VICTIM;
      x.miss := NO_MISS;
      x.installed := false;
      x.data_line := false;
      x.capture_line := false;
      x.return_line := false;
      if op = READ then
        x.expect := possible[s][t];
      else
        x.data := accepted;
        x.before := possible[s][t];
        for v : Value do
          possible[s][t][v] := (v = accepted);
        endfor;
        x.data_line := true;
        write_lines_free := write_lines_free - 1;
        request_lines_used := request_lines_used + 1;
      endif;
    end;
  end;
end;

-- sequencer

ruleset e : EntryIndex do

  ruleset w : Way do
  rule "first read of the predicted way"
    entries[e].state = WAITING & !OlderLive(e) & credits > 0
  ==>
    var none : Unit;
    begin
      undefine none;
      entries[e].first_way := w;
      entries[e].state := READ_FIRST;
      ChanSend(false, entries[e].set, w, none, e);
    end;
  end;

  rule "reissue to the other way"
    entries[e].state = REISSUE & credits > 0 & write_lines_free > 0
  ==>
    var none : Unit;
    begin
      undefine none;
      write_lines_free := write_lines_free - 1;
      entries[e].capture_line := true;
      entries[e].state := READ_SECOND;
      ChanSend(false, entries[e].set, Other(entries[e].first_way), none, e);
    end;

  rule "write hit"
    entries[e].state = WRITE_HIT & credits > 0
  ==>
    var u : Unit;
    begin
      u.valid := true;
      u.dirty := true;
      u.tag := entries[e].tag;
      u.data := entries[e].data;
      ChanSend(true, entries[e].set, entries[e].way, u, e);
      Respond(e, entries[e].data);
      Release(e);
    end;

  -- install way: any choice stands for the predictor and the LFSR
  ruleset w : Way do
  rule "double miss: choose the install way"
    entries[e].state = DECIDE
  ==>
    begin
      alias x : entries[e] do
        x.way := w;
        if w = Other(x.first_way) then
          if isundefined(x.capture.valid) then
            x.victim := NO_VICTIM;
          else
            x.victim := HELD;
          endif;
        else
          undefine x.capture;
          if x.first_unit.valid & x.first_unit.dirty then
            x.victim := REREAD;
          else
            x.victim := NO_VICTIM;
          endif;
        endif;
        if x.victim = NO_VICTIM then
          write_lines_free := write_lines_free + 1;
          x.capture_line := false;
          undefine x.capture;
        endif;
        if x.victim != REREAD then
          undefine x.first_unit;
        endif;
        if x.opcode = READ then
          x.miss := PENDING;
        endif;
        x.state := MISS;
      end;
    end;
  end;

  rule "victim re-read"
    entries[e].state = MISS & entries[e].victim = REREAD & credits > 0
  ==>
    var none : Unit;
    begin
      undefine none;
      entries[e].victim := REREADING;
      ChanSend(false, entries[e].set, entries[e].way, none, e);
    end;

  rule "miss east"
    entries[e].state = MISS & entries[e].miss = PENDING & !east.full
    & (!RESERVE_RETURN_LINE | return_lines_free > 0)
  ==>
    begin
      alias x : entries[e] do
        if RESERVE_RETURN_LINE then
          return_lines_free := return_lines_free - 1;
          x.return_line := true;
        endif;
        undefine east;
        east.full := true;
        east.victim := false;
        east.set := x.set;
        east.tag := x.tag;
        east.entry := e;
        x.miss := MISS_SENT;
      end;
    end;

  rule "victim east"
    entries[e].state = MISS & entries[e].victim = HELD & !east.full
  ==>
    begin
      alias x : entries[e] do
        undefine east;
        east.full := true;
        east.victim := true;
        east.set := x.set;
        east.tag := x.capture.tag;
        east.data := x.capture.data;
        east.entry := e;
        x.victim := SENT;
      end;
    end;

  rule "install"
    entries[e].state = MISS & InstallAllowed(e) & credits > 0
  ==>
    var u : Unit;
    begin
      alias x : entries[e] do
        u.valid := true;
        u.dirty := x.opcode = WRITE;
        u.tag := x.tag;
        u.data := x.data;
        ChanSend(true, x.set, x.way, u, e);
        x.installed := true;
        if x.opcode = WRITE then
          Respond(e, x.data);
        endif;
        if VictimDone(e) then
          Release(e);
        else
          if x.data_line then
            write_lines_free := write_lines_free + 1;
            request_lines_used := request_lines_used - 1;
            x.data_line := false;
          endif;
          if x.return_line then
            return_lines_free := return_lines_free + 1;
            x.return_line := false;
          endif;
        endif;
      end;
    end;

end;

-- channel: any order, except commands to one unit when CHAN_UNIT_ORDER

ruleset i : ChanSlot do
rule "channel serves a command"
  i < chan_count
  & (!CHAN_UNIT_ORDER
     | !exists j : ChanSlot do
          j < i & chan[j].set = chan[i].set & chan[j].way = chan[i].way
        endexists)
==>
  var c : Command;
  begin
    c := chan[i];
    ChanRemove(i);
    if !c.drain then
      credits := credits + 1;
    endif;
    if c.write then
      dram[c.set][c.way] := c.unit;
    else
      ReceiveUnit(c.entry, dram[c.set][c.way]);
    endif;
  end;
end;

-- backing memory: mem_req_ready is free to stay low

rule "backing memory accepts"
  east.full & mem_count < MEM_DEPTH
==>
  var e : EntryIndex;
  begin
    e := east.entry;
    mem[mem_count] := east;
    mem_count := mem_count + 1;
    undefine east;
    east.full := false;
    alias x : entries[e] do
      if mem[mem_count - 1].victim then
        x.victim := ACCEPTED;
        write_lines_free := write_lines_free + 1;
        x.capture_line := false;
        undefine x.capture;
        if x.installed then
          Release(e);
        endif;
      else
        undefine mem[mem_count - 1].data;
        x.miss := MISS_ACCEPTED;
      endif;
    end;
  end;

ruleset i : MemSlot do
rule "backing memory serves a command"
  i < mem_count
  & (!MEM_ADDRESS_ORDER
     | !exists j : MemSlot do
          j < i & mem[j].set = mem[i].set & mem[j].tag = mem[i].tag
        endexists)
  & (mem[i].victim | RESERVE_RETURN_LINE | return_lines_free > 0)
==>
  var r : EastRequest;
  begin
    r := mem[i];
    MemRemove(i);
    if r.victim then
      store[r.set][r.tag] := r.data;
    else
      assert entries[r.entry].state = MISS & entries[r.entry].miss = MISS_ACCEPTED
        "fill that the entry does not expect";
      if !RESERVE_RETURN_LINE then
        assert !entries[r.entry].return_line "second return line for one entry";
        return_lines_free := return_lines_free - 1;
        entries[r.entry].return_line := true;
      endif;
      ReceiveFill(r.entry, store[r.set][r.tag]);
    endif;
  end;
end;

-- core reset (rst_n) with the neighbours reset too

rule "core reset"
  resets < RESETS
==>
  var i : 0..CHAN_SLOTS;
  var k : 0..MEM_DEPTH;
  begin
    resets := resets + 1;

    -- a write dropped in flight may or may not have reached the cache
    for e : EntryIndex do
      alias x : entries[e] do
        if x.state != FREE & x.opcode = WRITE then
          for v : Value do
            if x.before[v] | v = x.data then
              possible[x.set][x.tag][v] := true;
            endif;
          endfor;
        endif;
      end;
      ClearEntry(e);
    endfor;

    i := 0;
    while i < chan_count do
      if (chan[i].write & CHAN_WRITES_SURVIVE_RESET)
         | (!chan[i].write & !CHAN_DROPS_READS_AT_RESET) then
        chan[i].drain := true;
        i := i + 1;
      else
        ChanRemove(i);
      endif;
    endwhile;

    k := 0;
    while k < mem_count do
      if (mem[k].victim & MEM_VICTIMS_SURVIVE_RESET)
         | (!mem[k].victim & !MEM_DROPS_MISSES_AT_RESET) then
        k := k + 1;
      else
        MemRemove(k);
      endif;
    endwhile;

    undefine east;
    east.full := false;
    write_lines_free := WRITE_LINES;
    request_lines_used := 0;
    return_lines_free := RETURN_LINES;
    credits := CHAN_CREDITS;
  end;

rule "idle"
  accepted = REQUESTS & forall e : EntryIndex do entries[e].state = FREE endforall
==>
  begin
  end;

-- properties

invariant "one owner per set"
  forall s : SetIndex do
    forall e : EntryIndex do
      forall f : EntryIndex do
        (e != f & entries[e].state != FREE & entries[e].state != WAITING
         & entries[f].state != FREE & entries[f].state != WAITING)
        -> entries[e].set != entries[f].set
      endforall
    endforall
  endforall;

invariant "a line is held by one way"
  forall s : SetIndex do
    !(dram[s][0].valid & dram[s][1].valid & dram[s][0].tag = dram[s][1].tag)
  endforall;

invariant "write-line and return-line count"
  write_lines_free + LinesHeld() = WRITE_LINES
  & request_lines_used = DataLinesHeld()
  & request_lines_used <= WRITE_LINES - CAPTURE_LINES
  & return_lines_free + ReturnLinesHeld() = RETURN_LINES;

invariant "credit count"
  credits + CommandsOnCredit() = CHAN_CREDITS;

liveness "every accepted request completes"
  forall e : EntryIndex do entries[e].state = FREE endforall;
