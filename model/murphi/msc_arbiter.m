-- msc_slice issue arbiter, cycle by cycle

const
  -- channel round trip, from the command on chan_cmd to its unit on chan_rd
  ROUND_TRIP_MIN : 2;
  ROUND_TRIP_MAX : 4;
  FIXED_LATENCY : false;
  MISPREDICTS : true;

  -- arbiter rules under test
  EMPTY_SLOTS : true;
  HOLD_AFTER : 13;
  HOLD_GRANTED_READS : false; -- reads of readers that already had their payload cycle wait under the hold

  -- waiters at one time
  RESPONSE_WAITERS : 1;
  PAYLOAD_WAITERS : 1;

  -- bounds checked, in cycles of waiting
  RESPONSE_BOUND : 20;
  PAYLOAD_BOUND : 26;
  HOLD_LIMIT : 26;

  TIMER_MAX : 27;

type
  Age : 1..ROUND_TRIP_MAX;
  Command : enum { NO_COMMAND, FIRST_READ, REISSUE, OTHER_READ, WRITE };
  Unit : enum { NO_UNIT, LINE, MISPREDICT, QUIET };
  Timer : 0..TIMER_MAX;
  ResponseIndex : 1..RESPONSE_WAITERS;
  PayloadIndex : 1..PAYLOAD_WAITERS;
  FollowUp : enum { FOLLOW_WRITE, FOLLOW_READ };

var
  command : Command;
  channel : array [Age] of Command;
  south_register : Unit;
  payload_stage : Unit;
  compare_stage : Unit;

  response_wait : array [ResponseIndex] of Timer;
  response_count : 0..RESPONSE_WAITERS;
  payload_wait : array [PayloadIndex] of Timer;
  payload_follow : array [PayloadIndex] of FollowUp;
  payload_count : 0..PAYLOAD_WAITERS;
  pending_writes : 0..PAYLOAD_WAITERS;
  pending_reads : 0..PAYLOAD_WAITERS;
  empty_slots_owed : 0..RESPONSE_WAITERS + PAYLOAD_WAITERS;
  held_run : 0..TIMER_MAX;

function IsRead(c : Command) : boolean;
begin
  return c = FIRST_READ | c = REISSUE | c = OTHER_READ;
end;

function Holding() : boolean;
begin
  return (exists i : ResponseIndex do i <= response_count & response_wait[i] >= HOLD_AFTER endexists)
       | (exists i : PayloadIndex do i <= payload_count & payload_wait[i] >= HOLD_AFTER endexists);
end;

function Tick(t : Timer) : Timer;
begin
  if t < TIMER_MAX then
    return t + 1;
  endif;
  return t;
end;

startstate
begin
  command := NO_COMMAND;
  for a : Age do
    channel[a] := NO_COMMAND;
  endfor;
  south_register := NO_UNIT;
  payload_stage := NO_UNIT;
  compare_stage := NO_UNIT;
  undefine response_wait;
  response_count := 0;
  undefine payload_wait;
  undefine payload_follow;
  payload_count := 0;
  pending_writes := 0;
  pending_reads := 0;
  empty_slots_owed := 0;
  held_run := 0;
end;

-- One rule firing is one clock cycle. The parameters are the inputs of that cycle:
-- returned is the channel age of the read unit on chan_rd (0 for none), outcome its tag compare,
-- new_read a request at the allocate stage, and the two new_* flags a fill response or write
-- completion that starts to wait for the north port and a reader that starts to wait for the payload port.

ruleset returned : 0..ROUND_TRIP_MAX; outcome : boolean; new_read : boolean;
        new_response : boolean; new_payload : boolean; follow : FollowUp do
rule "cycle"
  -- channel: a unit returns within its round trip, one per cycle
  (returned = 0
   | (channel[returned] != NO_COMMAND & returned >= ROUND_TRIP_MIN
      & (!FIXED_LATENCY | returned = ROUND_TRIP_MAX)))
  & (channel[ROUND_TRIP_MAX] = NO_COMMAND | returned = ROUND_TRIP_MAX)
  & (returned != 0 | outcome = false)
  & (MISPREDICTS | returned = 0 | outcome | channel[returned] != FIRST_READ)
  & (!new_response | response_count < RESPONSE_WAITERS)
  & (!new_payload | payload_count + pending_writes + pending_reads < PAYLOAD_WAITERS)
  & (new_payload | follow = FOLLOW_WRITE)
==>
  var arrived : Unit;
  var next_command : Command;
  var holding : boolean;
  begin
    -- read unit on chan_rd and its compare result
    arrived := NO_UNIT;
    if returned != 0 then
      switch channel[returned]
      case FIRST_READ:
        arrived := outcome ? LINE : MISPREDICT;
      case REISSUE:
        arrived := outcome ? LINE : QUIET;
      case OTHER_READ:
        arrived := QUIET;
      endswitch;
      channel[returned] := NO_COMMAND;
    endif;

    -- north output register: a hit line from the compare stage has the first claim
    if compare_stage != LINE & response_count > 0 then
      for i : ResponseIndex do
        if i < response_count then
          response_wait[i] := response_wait[i + 1];
        endif;
      endfor;
      undefine response_wait[response_count];
      response_count := response_count - 1;
      if empty_slots_owed > response_count + payload_count then
        empty_slots_owed := empty_slots_owed - 1;
      endif;
    endif;

    -- payload port: free when no read unit is at the payload stage
    if payload_stage = NO_UNIT & payload_count > 0 then
      if payload_follow[1] = FOLLOW_WRITE then
        pending_writes := pending_writes + 1;
      else
        pending_reads := pending_reads + 1;
      endif;
      for i : PayloadIndex do
        if i < payload_count then
          payload_wait[i] := payload_wait[i + 1];
          payload_follow[i] := payload_follow[i + 1];
        endif;
      endfor;
      undefine payload_wait[payload_count];
      undefine payload_follow[payload_count];
      payload_count := payload_count - 1;
      if empty_slots_owed > response_count + payload_count then
        empty_slots_owed := empty_slots_owed - 1;
      endif;
    endif;

    -- issue arbiter for the south command register
    holding := Holding();
    next_command := NO_COMMAND;
    if compare_stage = MISPREDICT then
      next_command := REISSUE;
    elsif pending_writes > 0 then
      next_command := WRITE;
      pending_writes := pending_writes - 1;
    elsif pending_reads > 0 & !(HOLD_GRANTED_READS & holding) then
      next_command := OTHER_READ;
      pending_reads := pending_reads - 1;
    elsif new_read & !holding & (!EMPTY_SLOTS | empty_slots_owed = 0) then
      next_command := FIRST_READ;
    endif;
    if !IsRead(next_command) & empty_slots_owed > 0 then
      empty_slots_owed := empty_slots_owed - 1;
    endif;
    if holding then
      held_run := Tick(held_run);
    else
      held_run := 0;
    endif;

    -- waiting time
    for i : ResponseIndex do
      if i <= response_count then
        response_wait[i] := Tick(response_wait[i]);
      endif;
    endfor;
    for i : PayloadIndex do
      if i <= payload_count then
        payload_wait[i] := Tick(payload_wait[i]);
      endif;
    endfor;

    -- new waiters
    if new_response then
      response_count := response_count + 1;
      response_wait[response_count] := 0;
      if EMPTY_SLOTS then
        empty_slots_owed := empty_slots_owed + 1;
      endif;
    endif;
    if new_payload then
      payload_count := payload_count + 1;
      payload_wait[payload_count] := 0;
      payload_follow[payload_count] := follow;
      if EMPTY_SLOTS then
        empty_slots_owed := empty_slots_owed + 1;
      endif;
    endif;

    -- advance the pipeline and the channel
    compare_stage := payload_stage;
    payload_stage := south_register;
    south_register := arrived;
    for a := ROUND_TRIP_MAX to 2 by -1 do
      channel[a] := channel[a - 1];
    endfor;
    channel[1] := IsRead(command) ? command : NO_COMMAND;
    command := next_command;
  end;
end;

invariant "response wait within bound"
  forall i : ResponseIndex do i <= response_count -> response_wait[i] <= RESPONSE_BOUND endforall;

invariant "payload wait within bound"
  forall i : PayloadIndex do i <= payload_count -> payload_wait[i] <= PAYLOAD_BOUND endforall;

invariant "new reads held back within limit"
  held_run <= HOLD_LIMIT;
