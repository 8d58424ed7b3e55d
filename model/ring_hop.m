-- Ring stop hop pipeline, cycle level

const
  LAP : 4;
  BUFFER_CELLS : 2;
  FREE_THRESHOLD : 0;
  LINKS_MODEL : false;
  LINKS_QUEUE : 4;
  LINKS_CONGESTION_LEVEL : 5;
  ORDER_CHECK : true;
  CONFIG_TRAFFIC : true;
  FOREIGN_TRAFFIC : true;
  RESERVATIONS : true;
  OTHER_RESERVATIONS : true;
  HEADROOM_CHECK : false;

  PROGRESS_CHECK : true;

  -- Planted faults: 0 none, 1 the stop reads its own congestion bits from
  -- the arriving header, 2 the registered admit status misses the admission
  -- in flight, 3 a configuration request is freed by the zero-fanout rule.
  FAULT : 0;

type
  Position : 0..LAP-1;
  SlotId : 0..LAP-1;
  LocalPort : 0..1;
  ListLength : 0..LAP;
  FreeCount : 0..BUFFER_CELLS;
  QueueLevel : 0..LINKS_QUEUE;
  WriteCount : 0..3;

  Kind : enum { DATA, REQUEST, RESPONSE, UNUSED };
  Mark : enum { UNMARKED, FIRST, SECOND };
  MarkPhase : enum { FIRST_NOT_SENT, FIRST_IN_RING, FIRST_ADMITTED };
  Holder : enum { NOBODY, THIS_STOP, OTHER_STOP };

  Slot : record
    busy : boolean;
    kind : Kind;
    ours : array[LocalPort] of boolean;
    others : boolean;
    mark : array[LocalPort] of Mark;
    for_this_stop : boolean;
    reserved : Holder;
    token : boolean;
    congested : boolean;
  end;

  RefusedList : record
    ids : array[0..LAP-1] of SlotId;
    length : ListLength;
  end;

  InsertRegister : record
    valid : boolean;
    ours : array[LocalPort] of boolean;
    others : boolean;
  end;

  WriteRegister : record
    valid : boolean;
    writes : WriteCount;
  end;

  ConfigState : enum { CFG_IDLE, CFG_EXECUTING, CFG_READY };

  Action : enum { FILL_0, FILL_1, FILL_BOTH, FILL_FOREIGN };

var
  ring : array[Position] of Slot;
  phase : SlotId;

  refused : array[LocalPort] of RefusedList;
  free_cells : FreeCount;
  links_level : QueueLevel;
  write_register : WriteRegister;
  admit_status : boolean;
  congested_local : boolean;
  insert : InsertRegister;
  holding : boolean;
  reserve_pending : boolean;
  config : ConfigState;

  ring_acted : boolean;
  first_phase : array[LocalPort] of MarkPhase;
  second_sent : array[LocalPort] of boolean;
  request_here_in_ring : boolean;
  request_elsewhere_in_ring : boolean;
  response_in_ring : boolean;

-- Slot helpers

function slot_id(k : Position) : SlotId;
begin
  return (phase + LAP - k) % LAP;
end;

procedure free_slot(var slot : Slot);
begin
  slot.busy := false;
  undefine slot.kind;
  undefine slot.ours;
  undefine slot.others;
  undefine slot.mark;
  undefine slot.for_this_stop;
end;

function carries_ours(slot : Slot) : boolean;
begin
  return slot.busy & slot.kind = DATA & (slot.ours[0] | slot.ours[1]);
end;

procedure fill_data(var slot : Slot; port0 : boolean; port1 : boolean; others : boolean;
                    mark0 : Mark; mark1 : Mark);
begin
  slot.busy := true;
  slot.kind := DATA;
  slot.ours[0] := port0;
  slot.ours[1] := port1;
  slot.others := others;
  undefine slot.mark;
  if ORDER_CHECK then
    for p : LocalPort do
      if slot.ours[p] then
        slot.mark[p] := p = 0 ? mark0 : mark1;
        if slot.mark[p] = FIRST then
          first_phase[p] := FIRST_IN_RING;
        elsif slot.mark[p] = SECOND then
          second_sent[p] := true;
        endif;
      endif;
    endfor;
  endif;
  undefine slot.for_this_stop;
end;

procedure fill_config(var slot : Slot; kind : Kind; here : boolean);
begin
  slot.busy := true;
  slot.kind := kind;
  slot.ours[0] := false;
  slot.ours[1] := false;
  slot.others := false;
  undefine slot.mark;
  slot.for_this_stop := here;
end;

-- Egress admit status and link writes

function status_from(free : FreeCount; level : QueueLevel; pending : WriteCount) : boolean;
begin
  return free >= 1 & (!LINKS_MODEL | level + pending + 3 <= LINKS_QUEUE);
end;

function link_writes(port0 : boolean; port1 : boolean) : WriteCount;
var n : WriteCount;
begin
  -- Count a tail link for every admitted port, because a loaded port's
  -- queue is never empty.
  n := 1;
  if port0 then n := n + 1; endif;
  if port1 then n := n + 1; endif;
  return n;
end;

-- Refused-slot lists

function in_list(p : LocalPort; id : SlotId) : boolean;
begin
  for i := 0 to LAP-1 do
    if i < refused[p].length & refused[p].ids[i] = id then
      return true;
    endif;
  endfor;
  return false;
end;

procedure pop_list(p : LocalPort);
begin
  for i := 0 to LAP-2 do
    if i + 1 < refused[p].length then
      refused[p].ids[i] := refused[p].ids[i+1];
    endif;
  endfor;
  refused[p].length := refused[p].length - 1;
  undefine refused[p].ids[refused[p].length];
end;

-- Rest of the ring

-- A slot that leaves stage B keeps only what this stop can tell apart on
-- its return. Foreign-only cells are dropped from the model there and
-- other stops' reservations are released, because the environment may
-- recreate either before the slot comes back.
procedure forget_foreign(var slot : Slot);
begin
  if slot.busy & slot.kind = DATA & !slot.ours[0] & !slot.ours[1] then
    free_slot(slot);
  endif;
  if slot.reserved = OTHER_STOP then
    slot.reserved := NOBODY;
  endif;
end;

-- Two cells per port may be marked, the first and a later one. The
-- decision never looks at payloads, so a reordering of any two cells
-- shows up as the marked pair admitted out of order.
function mark_allowed(p : LocalPort; mark : Mark; named : boolean) : boolean;
begin
  switch mark
  case UNMARKED:
    return true;
  case FIRST:
    return ORDER_CHECK & named & first_phase[p] = FIRST_NOT_SENT;
  case SECOND:
    return ORDER_CHECK & named & first_phase[p] != FIRST_NOT_SENT & !second_sent[p];
  endswitch;
  return false;
end;

function tail_open() : boolean;
begin
  return !ring[LAP-1].busy & ring[LAP-1].reserved != THIS_STOP;
end;

-- The rest of the ring acts at most once on each slot in each lap, just
-- before the slot enters stage A.

-- Fill the slot about to enter stage A
ruleset action : Action; others : boolean; mark0 : Mark; mark1 : Mark do
  rule "another stop fills the slot"
    !ring_acted & tail_open()
    & mark_allowed(0, mark0, action = FILL_0 | action = FILL_BOTH)
    & mark_allowed(1, mark1, action = FILL_1 | action = FILL_BOTH)
    & (action = FILL_0 | action = FILL_1 | action = FILL_BOTH | action = FILL_FOREIGN)
    & (FOREIGN_TRAFFIC | !others)
    & (action != FILL_FOREIGN | (FOREIGN_TRAFFIC & others))
    & (action = FILL_FOREIGN | !ring[LAP-1].congested)
  ==>
  begin
    ring_acted := true;
    if ring[LAP-1].reserved = OTHER_STOP then
      ring[LAP-1].reserved := NOBODY;
    endif;
    switch action
    case FILL_0:
      fill_data(ring[LAP-1], true, false, others, mark0, mark1);
    case FILL_1:
      fill_data(ring[LAP-1], false, true, others, mark0, mark1);
    case FILL_BOTH:
      fill_data(ring[LAP-1], true, true, others, mark0, mark1);
    else
      fill_data(ring[LAP-1], false, false, true, mark0, mark1);
    endswitch;
  end;
endruleset;

rule "other stops take their copies"
  !ring_acted & ring[LAP-1].busy & ring[LAP-1].kind = DATA & ring[LAP-1].others
==>
begin
  ring_acted := true;
  ring[LAP-1].others := false;
  if !ring[LAP-1].ours[0] & !ring[LAP-1].ours[1] then
    free_slot(ring[LAP-1]);
  endif;
end;

rule "another stop reserves the slot"
  !ring_acted & OTHER_RESERVATIONS & ring[LAP-1].reserved = NOBODY
==>
begin
  ring_acted := true;
  ring[LAP-1].reserved := OTHER_STOP;
end;

rule "west wrap inserts a request for this stop"
  !ring_acted & CONFIG_TRAFFIC & !ring[LAP-1].busy & ring[LAP-1].reserved = NOBODY
  & !request_here_in_ring & config = CFG_IDLE & !response_in_ring
==>
begin
  ring_acted := true;
  fill_config(ring[LAP-1], REQUEST, true);
  request_here_in_ring := true;
end;

rule "west wrap inserts a request for another stop"
  !ring_acted & CONFIG_TRAFFIC & !ring[LAP-1].busy & ring[LAP-1].reserved = NOBODY
  & !request_elsewhere_in_ring
==>
begin
  ring_acted := true;
  fill_config(ring[LAP-1], REQUEST, false);
  request_elsewhere_in_ring := true;
end;

rule "another stop takes its request"
  !ring_acted & ring[LAP-1].busy & ring[LAP-1].kind = REQUEST & !ring[LAP-1].for_this_stop
==>
begin
  ring_acted := true;
  free_slot(ring[LAP-1]);
  request_elsewhere_in_ring := false;
end;

rule "west wrap removes the response"
  !ring_acted & ring[LAP-1].busy & ring[LAP-1].kind = RESPONSE
==>
begin
  ring_acted := true;
  free_slot(ring[LAP-1]);
  response_in_ring := false;
end;

-- One core clock edge

ruleset tx_free : boolean; urgent : boolean; foreign_congested : boolean do
  rule "clock edge"
    (!urgent | (RESERVATIONS & ring[0].token))
    & (!foreign_congested | (insert.valid & insert.others))
    & (!tx_free | BUFFER_CELLS - free_cells - (write_register.valid ? 1 : 0) >= 1)
  ==>
  var
    stage_a : Slot;
    stage_b : Slot;
    id : SlotId;
    admitted : array[LocalPort] of boolean;
    refusal : boolean;
    own_return : boolean;
    inserted_data : boolean;
    held : boolean;
    order_ok : boolean;
    new_free : FreeCount;
    new_level : QueueLevel;
    new_write : WriteRegister;
    tail : Slot;
  begin
    tail := ring[LAP-1];

    stage_a := ring[0];
    stage_b := stage_a;
    id := slot_id(0);

    -- Reject what this stop never expects
    if stage_a.busy then
      switch stage_a.kind
      case DATA:
        if !stage_a.ours[0] & !stage_a.ours[1] & !stage_a.others then
          error "busy data slot with an empty fanout";
        endif;
      case REQUEST, RESPONSE:
        if stage_a.ours[0] | stage_a.ours[1] | stage_a.others then
          error "configuration slot with a fanout";
        endif;
        if stage_a.kind = REQUEST & stage_a.for_this_stop & config != CFG_IDLE then
          error "second request while one is outstanding";
        endif;
      else
        error "slot of the unused kind";
      endswitch;
    endif;
    own_return := stage_a.reserved = THIS_STOP;
    if own_return & !holding then
      error "slot reserved for this stop while it holds no reservation";
    endif;

    -- Decide whether the head cell is held by congestion
    held := insert.valid & insert.others & foreign_congested;
    for p : LocalPort do
      if insert.valid & insert.ours[p] then
        if FAULT = 1 then
          held := held | stage_a.congested;
        else
          held := held | congested_local;
        endif;
      endif;
    endfor;

    -- Request a reservation at the token
    if stage_a.token & urgent & insert.valid & !holding & !reserve_pending & !held then
      reserve_pending := true;
    endif;

    -- Receive
    refusal := false;
    for p : LocalPort do
      admitted[p] := false;
      if stage_a.busy & stage_a.kind = DATA & stage_a.ours[p] then
        order_ok := refused[p].length = 0 | refused[p].ids[0] = id;
        if order_ok & admit_status then
          admitted[p] := true;
          stage_b.ours[p] := false;
          if ORDER_CHECK then
            if stage_a.mark[p] = FIRST then
              first_phase[p] := FIRST_ADMITTED;
            elsif stage_a.mark[p] = SECOND & first_phase[p] != FIRST_ADMITTED then
              error "cell admitted ahead of an earlier cell for the same port";
            endif;
          endif;
          if refused[p].length > 0 then
            pop_list(p);
          endif;
        else
          refusal := true;
          if !in_list(p, id) then
            assert refused[p].length < LAP "refused-slot list overflow";
            refused[p].ids[refused[p].length] := id;
            refused[p].length := refused[p].length + 1;
          endif;
        endif;
      endif;
    endfor;
    if HEADROOM_CHECK & refusal then
      error "refusal with the thresholds set for one lap";
    endif;

    -- Free
    if stage_b.busy & stage_b.kind = DATA & !stage_b.ours[0] & !stage_b.ours[1] & !stage_b.others then
      free_slot(stage_b);
    endif;
    if stage_b.busy & stage_b.kind = REQUEST then
      if stage_b.for_this_stop then
        request_here_in_ring := false;
        config := CFG_EXECUTING;
        free_slot(stage_b);
      elsif FAULT = 3 then
        free_slot(stage_b);
      endif;
    endif;

    -- Insert, response ahead of data
    inserted_data := false;
    if !stage_b.busy & stage_b.reserved != OTHER_STOP then
      if config = CFG_READY then
        fill_config(stage_b, RESPONSE, false);
        config := CFG_IDLE;
        response_in_ring := true;
      elsif insert.valid & !held then
        fill_data(stage_b, insert.ours[0], insert.ours[1], insert.others, UNMARKED, UNMARKED);
        inserted_data := true;
      endif;
    endif;

    -- End the reservation when its slot returns
    if own_return then
      stage_b.reserved := NOBODY;
      holding := false;
    endif;

    -- Mark the first unreserved slot leaving the stop
    if reserve_pending & stage_b.reserved = NOBODY then
      reserve_pending := false;
      if !inserted_data then
        stage_b.reserved := THIS_STOP;
        holding := true;
      endif;
    endif;

    stage_b.congested := congested_local;

    -- Egress counters at the edge
    new_free := free_cells;
    if admitted[0] | admitted[1] then
      assert free_cells >= 1 "admission without a free buffer cell";
      new_free := new_free - 1;
    endif;
    if tx_free then
      new_free := new_free + 1;
    endif;
    new_level := links_level;
    if LINKS_MODEL & new_level > 0 then
      new_level := new_level - 1;
    endif;
    if LINKS_MODEL & write_register.valid then
      assert new_level + write_register.writes <= LINKS_QUEUE "links write queue overflow";
      new_level := new_level + write_register.writes;
    endif;
    new_write.valid := admitted[0] | admitted[1];
    if LINKS_MODEL & new_write.valid then
      new_write.writes := link_writes(admitted[0], admitted[1]);
    else
      undefine new_write.writes;
    endif;

    if FAULT = 2 then
      admit_status := status_from(free_cells, links_level, (LINKS_MODEL & write_register.valid) ? write_register.writes : 0);
    else
      admit_status := status_from(new_free, new_level, (LINKS_MODEL & new_write.valid) ? new_write.writes : 0);
    endif;
    congested_local := free_cells <= FREE_THRESHOLD
                       | (LINKS_MODEL & links_level >= LINKS_CONGESTION_LEVEL);
    free_cells := new_free;
    links_level := new_level;
    write_register := new_write;

    if inserted_data then
      undefine insert;
      insert.valid := false;
    endif;

    -- Move the ring
    for k := LAP-1 to 2 by -1 do
      ring[k] := ring[k-1];
    endfor;
    forget_foreign(ring[2]);
    ring[1] := stage_b;
    ring[0] := tail;
    phase := (phase + 1) % LAP;
    ring_acted := false;
  end;
endruleset;

-- Ingress and stop control between edges

ruleset load : 1..7 do
  rule "insert register loads"
    !insert.valid & (FOREIGN_TRAFFIC | load < 4)
  ==>
  begin
    insert.valid := true;
    insert.ours[0] := (load & 1) = 1;
    insert.ours[1] := (load & 2) = 2;
    insert.others := (load & 4) = 4;
  end;
endruleset;

rule "response ready"
  config = CFG_EXECUTING
==>
begin
  config := CFG_READY;
end;

-- Reset

startstate "reset"
begin
  undefine ring;
  for k : Position do
    ring[k].busy := false;
    ring[k].reserved := NOBODY;
    ring[k].token := RESERVATIONS & k = 0;
    ring[k].congested := false;
  endfor;
  phase := 0;
  ring_acted := false;
  undefine refused;
  for p : LocalPort do
    refused[p].length := 0;
  endfor;
  free_cells := BUFFER_CELLS;
  links_level := 0;
  undefine write_register;
  write_register.valid := false;
  admit_status := true;
  congested_local := false;
  undefine insert;
  insert.valid := false;
  holding := false;
  reserve_pending := false;
  config := CFG_IDLE;
  for p : LocalPort do
    first_phase[p] := FIRST_NOT_SENT;
    second_sent[p] := false;
  endfor;
  request_here_in_ring := false;
  request_elsewhere_in_ring := false;
  response_in_ring := false;
end;

-- Ownership

invariant "this stop holds a reservation exactly when one slot is reserved for it"
  (holding -> exists k : Position do ring[k].reserved = THIS_STOP endexists)
  & (!holding -> forall k : Position do ring[k].reserved != THIS_STOP endforall)
  & (forall j : Position do
       forall k : Position do
         (j != k & ring[j].reserved = THIS_STOP) -> ring[k].reserved != THIS_STOP
       endforall
     endforall);

invariant "a configuration request for another stop is never lost"
  request_elsewhere_in_ring ->
    exists k : Position do ring[k].busy & ring[k].kind = REQUEST & !ring[k].for_this_stop endexists;

invariant "a response in flight is carried by a slot"
  response_in_ring ->
    exists k : Position do ring[k].busy & ring[k].kind = RESPONSE endexists;

invariant "every refused slot still carries a cell for its port"
  forall p : LocalPort do
    forall i : 0..LAP-1 do
      i < refused[p].length ->
        exists k : Position do
          slot_id(k) = refused[p].ids[i] & carries_ours(ring[k]) & ring[k].ours[p]
        endexists
    endforall
  endforall;

-- Progress

liveness "the ring can drain"
  !PROGRESS_CHECK | forall k : Position do !carries_ours(ring[k]) endforall;
