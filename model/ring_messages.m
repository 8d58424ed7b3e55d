-- Ring slot protocol, message level

const
  STOPS : 3;
  PORTS : 4;
  SLOTS : 4;
  CELLS : 3;
  BUFFER_CELLS : 1;
  RESERVE_THRESHOLD : 2;
  PORT_THRESHOLD : 1;
  FREE_THRESHOLD : 0;
  TOKEN_TIMEOUT : 1;
  CONGESTION : false;

  -- Stops with line traffic, one bit for each stop
  SOURCES : 7;
  CONFIG_REQUESTS : true;
  TOKEN_TESTS : true;

  PROGRESS_CHECK : true;

  -- Planted faults: 0 none, 1 a configuration request is freed by the
  -- zero-fanout rule at any stop, 2 the refused-slot lists are ignored.
  FAULT : 0;

type
  StopId : 0..STOPS-1;
  PortId : 0..PORTS-1;
  SlotId : 0..SLOTS-1;
  Place : 0..SLOTS-1;
  CellId : scalarset(CELLS);
  CellCount : 0..CELLS;
  ListLength : 0..SLOTS;
  EntryId : 0..BUFFER_CELLS-1;
  TokenCount : 0..TOKEN_TIMEOUT*SLOTS;
  Ports : array[PortId] of boolean;

  Kind : enum { DATA, REQUEST, RESPONSE, UNUSED };

  Slot : record
    busy : boolean;
    kind : Kind;
    fanout : Ports;
    cell : CellId;
    target : StopId;
    reserved : boolean;
    owner : StopId;
    token : boolean;
    slot_id : SlotId;
    congested : Ports;
  end;

  Entry : record
    valid : boolean;
    send : Ports;
  end;

  RefusedList : record
    ids : array[0..SLOTS-1] of SlotId;
    length : ListLength;
  end;

  CellQueue : record
    cells : array[0..CELLS-1] of CellId;
    length : CellCount;
  end;

  ConfigState : enum { CFG_IDLE, CFG_EXECUTING, CFG_READY };

  Stop : record
    ingress : CellQueue;
    entries : array[EntryId] of Entry;
    refused : array[PortId] of RefusedList;
    holding : boolean;
    reserve_pending : boolean;
    config : ConfigState;
  end;

  CellPhase : enum { CELL_FREE, CELL_QUEUED, CELL_IN_RING };

  CellRecord : record
    phase : CellPhase;
    source : StopId;
    pending : Ports;
  end;

  RequestPhase : enum { REQ_IDLE, REQ_AT_INJECTOR, REQ_IN_RING, REQ_AT_TARGET,
                        RSP_IN_RING, RSP_AT_INJECTOR };

var
  ring : array[Place] of Slot;
  stops : array[StopId] of Stop;
  cells : array[CellId] of CellRecord;
  expected : array[StopId] of array[PortId] of CellQueue;
  request : RequestPhase;
  request_target : StopId;
  since_token : TokenCount;
  test_remove_token : boolean;
  test_second_token : boolean;

-- Port map

function port_stop(p : PortId) : StopId;
begin
  if p = 0 then
    return 0;
  elsif p <= 2 then
    return 1;
  else
    return 2;
  endif;
end;

-- Egress state

function free_cells(s : StopId) : 0..BUFFER_CELLS;
var n : 0..BUFFER_CELLS;
begin
  n := 0;
  for e : EntryId do
    if !stops[s].entries[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function to_send(p : PortId) : 0..BUFFER_CELLS;
var n : 0..BUFFER_CELLS;
begin
  n := 0;
  for e : EntryId do
    if stops[port_stop(p)].entries[e].valid & stops[port_stop(p)].entries[e].send[p] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function local_congested(p : PortId) : boolean;
begin
  return CONGESTION & (to_send(p) >= PORT_THRESHOLD | free_cells(port_stop(p)) <= FREE_THRESHOLD);
end;

-- Congestion view of a stop

function view_congested(s : StopId; header : Ports; p : PortId) : boolean;
begin
  if port_stop(p) = s then
    return local_congested(p);
  else
    return header[p];
  endif;
end;

function head_held(s : StopId; header : Ports) : boolean;
var c : CellId;
begin
  if stops[s].ingress.length = 0 then
    return false;
  endif;
  c := stops[s].ingress.cells[0];
  for p : PortId do
    if cells[c].pending[p] & view_congested(s, header, p) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Queue helpers

procedure pop_cell(var q : CellQueue);
begin
  assert q.length > 0 "pop from an empty cell queue";
  for i := 0 to CELLS-1 do
    if i + 1 < q.length then
      q.cells[i] := q.cells[i+1];
    endif;
  endfor;
  q.length := q.length - 1;
  undefine q.cells[q.length];
end;

procedure push_cell(var q : CellQueue; c : CellId);
begin
  assert q.length < CELLS "cell queue overflow";
  q.cells[q.length] := c;
  q.length := q.length + 1;
end;

function in_list(l : RefusedList; id : SlotId) : boolean;
begin
  for i := 0 to SLOTS-1 do
    if i < l.length & l.ids[i] = id then
      return true;
    endif;
  endfor;
  return false;
end;

procedure pop_list(var l : RefusedList);
begin
  for i := 0 to SLOTS-2 do
    if i + 1 < l.length then
      l.ids[i] := l.ids[i+1];
    endif;
  endfor;
  l.length := l.length - 1;
  undefine l.ids[l.length];
end;

procedure free_slot(var slot : Slot);
begin
  slot.busy := false;
  undefine slot.kind;
  undefine slot.fanout;
  undefine slot.cell;
  undefine slot.target;
end;

function fanout_empty(f : Ports) : boolean;
begin
  for p : PortId do
    if f[p] then
      return false;
    endif;
  endfor;
  return true;
end;

-- Slot checks common to every station

procedure check_slot(slot : Slot);
begin
  if slot.busy then
    switch slot.kind
    case DATA:
      if fanout_empty(slot.fanout) then
        error "busy data slot with an empty fanout";
      endif;
      if cells[slot.cell].phase != CELL_IN_RING then
        error "data slot carries a cell that is not in the ring";
      endif;
    case REQUEST, RESPONSE:
      if !fanout_empty(slot.fanout) then
        error "configuration slot with a fanout";
      endif;
    else
      error "slot of the unused kind";
    endswitch;
  endif;
  if slot.reserved & isundefined(slot.owner) then
    error "reserved slot without an owner";
  endif;
  if !slot.reserved & !isundefined(slot.owner) then
    error "unreserved slot keeps an owner";
  endif;
end;

-- Stop station

procedure stop_station(s : StopId; var slot : Slot);
var
  admitted : boolean;
  entry : EntryId;
  order_ok : boolean;
  inserted_data : boolean;
  own_return : boolean;
  c : CellId;
  header : Ports;
begin
  check_slot(slot);
  header := slot.congested;
  own_return := slot.reserved & slot.owner = s;
  if own_return & !stops[s].holding then
    error "slot reserved for a stop that holds no reservation";
  endif;

  -- Request a reservation at the token
  if slot.token & stops[s].ingress.length >= RESERVE_THRESHOLD
     & !stops[s].holding & !stops[s].reserve_pending & !head_held(s, header) then
    stops[s].reserve_pending := true;
  endif;

  -- Receive data
  if slot.busy & slot.kind = DATA then
    admitted := false;
    for p : PortId do
      if port_stop(p) = s & slot.fanout[p] then
        order_ok := stops[s].refused[p].length = 0
                    | stops[s].refused[p].ids[0] = slot.slot_id
                    | FAULT = 2;
        if order_ok & (admitted | free_cells(s) > 0) then
          if !admitted then
            for e : EntryId do
              if !stops[s].entries[e].valid then
                entry := e;
              endif;
            endfor;
            stops[s].entries[entry].valid := true;
            for q : PortId do
              stops[s].entries[entry].send[q] := false;
            endfor;
            admitted := true;
          endif;
          stops[s].entries[entry].send[p] := true;
          slot.fanout[p] := false;

          -- Deliver one copy
          c := slot.cell;
          assert cells[c].pending[p] "copy delivered twice or outside the fanout";
          cells[c].pending[p] := false;
          assert expected[cells[c].source][p].length > 0 & expected[cells[c].source][p].cells[0] = c
            "cell delivered out of order";
          pop_cell(expected[cells[c].source][p]);
          if stops[s].refused[p].length > 0 & stops[s].refused[p].ids[0] = slot.slot_id then
            pop_list(stops[s].refused[p]);
          endif;
        else
          if !in_list(stops[s].refused[p], slot.slot_id) then
            assert stops[s].refused[p].length < SLOTS "refused-slot list overflow";
            stops[s].refused[p].ids[stops[s].refused[p].length] := slot.slot_id;
            stops[s].refused[p].length := stops[s].refused[p].length + 1;
          endif;
        endif;
      endif;
    endfor;

    -- Free on zero fanout
    if fanout_empty(slot.fanout) then
      c := slot.cell;
      undefine cells[c];
      cells[c].phase := CELL_FREE;
      free_slot(slot);
    endif;
  endif;

  -- Take a request for this stop
  if slot.busy & slot.kind = REQUEST then
    if slot.target = s then
      if stops[s].config != CFG_IDLE then
        error "second request for a stop with one outstanding";
      endif;
      assert request = REQ_IN_RING "request taken twice";
      request := REQ_AT_TARGET;
      stops[s].config := CFG_EXECUTING;
      free_slot(slot);
    elsif FAULT = 1 then
      free_slot(slot);
    endif;
  endif;

  -- Insert response ahead of data
  inserted_data := false;
  if !slot.busy & (!slot.reserved | slot.owner = s) then
    if stops[s].config = CFG_READY then
      slot.busy := true;
      slot.kind := RESPONSE;
      for p : PortId do
        slot.fanout[p] := false;
      endfor;
      slot.target := s;
      stops[s].config := CFG_IDLE;
      assert request = REQ_AT_TARGET "response without a request";
      request := RSP_IN_RING;
    elsif stops[s].ingress.length > 0 & !head_held(s, header) then
      c := stops[s].ingress.cells[0];
      pop_cell(stops[s].ingress);
      slot.busy := true;
      slot.kind := DATA;
      slot.fanout := cells[c].pending;
      slot.cell := c;
      cells[c].phase := CELL_IN_RING;
      inserted_data := true;
    endif;
  endif;

  -- End the reservation when its slot returns
  if own_return then
    slot.reserved := false;
    undefine slot.owner;
    stops[s].holding := false;
  endif;

  -- Mark the first unreserved slot leaving the stop
  if stops[s].reserve_pending & !slot.reserved then
    stops[s].reserve_pending := false;
    if !inserted_data then
      slot.reserved := true;
      slot.owner := s;
      stops[s].holding := true;
    endif;
  endif;

  -- Write own congestion bits
  for p : PortId do
    if port_stop(p) = s then
      slot.congested[p] := local_congested(p);
    endif;
  endfor;
end;

-- West wrap station

procedure wrap_station(var slot : Slot);
begin
  check_slot(slot);

  -- Remove responses
  if slot.busy & slot.kind = RESPONSE then
    assert request = RSP_IN_RING "response without a waiting entry";
    request := RSP_AT_INJECTOR;
    free_slot(slot);
  endif;
  if slot.busy & slot.kind = REQUEST then
    error "request passed the whole ring without reaching its target";
  endif;

  -- Insert a request
  if !slot.busy & !slot.reserved & request = REQ_AT_INJECTOR then
    slot.busy := true;
    slot.kind := REQUEST;
    for p : PortId do
      slot.fanout[p] := false;
    endfor;
    slot.target := request_target;
    request := REQ_IN_RING;
  endif;

  -- Token watchdog and duplicate removal
  if since_token < TOKEN_TIMEOUT*SLOTS then
    since_token := since_token + 1;
  endif;
  if slot.token & test_remove_token then
    slot.token := false;
    test_remove_token := false;
  endif;
  if slot.token then
    if since_token < SLOTS then
      slot.token := false;
    else
      since_token := 0;
    endif;
  elsif since_token >= TOKEN_TIMEOUT*SLOTS then
    slot.token := true;
    since_token := 0;
  elsif test_second_token then
    slot.token := true;
    test_second_token := false;
  endif;
end;

-- Reset

startstate "reset"
begin
  undefine ring;
  for k : Place do
    ring[k].busy := false;
    ring[k].reserved := false;
    ring[k].token := false;
    ring[k].slot_id := k;
    for p : PortId do
      ring[k].congested[p] := false;
    endfor;
  endfor;
  undefine stops;
  for s : StopId do
    stops[s].ingress.length := 0;
    for e : EntryId do
      stops[s].entries[e].valid := false;
    endfor;
    for p : PortId do
      stops[s].refused[p].length := 0;
    endfor;
    stops[s].holding := false;
    stops[s].reserve_pending := false;
    stops[s].config := CFG_IDLE;
  endfor;
  undefine cells;
  for c : CellId do
    cells[c].phase := CELL_FREE;
  endfor;
  undefine expected;
  for s : StopId do
    for p : PortId do
      expected[s][p].length := 0;
    endfor;
  endfor;
  request := REQ_IDLE;
  undefine request_target;
  -- Start one pass short of the watchdog limit, so that the first pass of
  -- slot 0 injects the token.
  since_token := TOKEN_TIMEOUT*SLOTS - 1;
  test_remove_token := false;
  test_second_token := false;
end;

-- Ring moves one place

rule "ring advance"
var next : array[Place] of Slot;
begin
  wrap_station(ring[0]);
  for s : StopId do
    stop_station(s, ring[s+1]);
  endfor;
  for k : Place do
    next[(k + 1) % SLOTS] := ring[k];
  endfor;
  ring := next;
end;

-- Line cell arrives

ruleset s : StopId; c : CellId; f : 1..15 do
  rule "cell arrives"
    ((SOURCES >> s) & 1) = 1 & cells[c].phase = CELL_FREE
  ==>
  begin
    cells[c].phase := CELL_QUEUED;
    cells[c].source := s;
    for p : PortId do
      cells[c].pending[p] := ((f >> p) & 1) = 1;
      if cells[c].pending[p] then
        push_cell(expected[s][p], c);
      endif;
    endfor;
    push_cell(stops[s].ingress, c);
  end;
endruleset;

-- Transmit port sends a copy

ruleset p : PortId; e : EntryId do
  rule "copy sent"
    stops[port_stop(p)].entries[e].valid & stops[port_stop(p)].entries[e].send[p]
  ==>
  var any : boolean;
  begin
    stops[port_stop(p)].entries[e].send[p] := false;
    any := false;
    for q : PortId do
      any := any | stops[port_stop(p)].entries[e].send[q];
    endfor;
    if !any then
      undefine stops[port_stop(p)].entries[e];
      stops[port_stop(p)].entries[e].valid := false;
    endif;
  end;
endruleset;

-- Configuration path

ruleset t : StopId do
  rule "request issued"
    CONFIG_REQUESTS & request = REQ_IDLE
  ==>
  begin
    request := REQ_AT_INJECTOR;
    request_target := t;
  end;
endruleset;

ruleset s : StopId do
  rule "request executed"
    stops[s].config = CFG_EXECUTING
  ==>
  begin
    stops[s].config := CFG_READY;
  end;
endruleset;

rule "response sent"
  request = RSP_AT_INJECTOR
==>
begin
  request := REQ_IDLE;
  undefine request_target;
end;

-- Token tests

rule "token removal requested"
  TOKEN_TESTS & !test_remove_token
==>
begin
  test_remove_token := true;
end;

rule "second token requested"
  TOKEN_TESTS & !test_second_token
==>
begin
  test_second_token := true;
end;

-- Ownership and data

invariant "every cell in the ring is carried by exactly one matching slot"
  forall c : CellId do
    cells[c].phase = CELL_IN_RING ->
      (exists k : Place do
         ring[k].busy & ring[k].kind = DATA & ring[k].cell = c & ring[k].fanout = cells[c].pending
       endexists)
      & (forall j : Place do
           forall k : Place do
             (j != k & ring[j].busy & ring[j].kind = DATA & ring[j].cell = c
              & ring[k].busy & ring[k].kind = DATA) -> ring[k].cell != c
           endforall
         endforall)
  endforall;

invariant "every queued cell is in exactly one ingress queue"
  forall c : CellId do
    cells[c].phase = CELL_QUEUED ->
      exists s : StopId do
        exists i : 0..CELLS-1 do
          i < stops[s].ingress.length & stops[s].ingress.cells[i] = c
        endexists
      endexists
  endforall;

invariant "a configuration request in flight is carried by exactly one slot"
  request = REQ_IN_RING ->
    (exists k : Place do ring[k].busy & ring[k].kind = REQUEST endexists)
    & (forall j : Place do
         forall k : Place do
           (j != k & ring[j].busy & ring[j].kind = REQUEST) -> !(ring[k].busy & ring[k].kind = REQUEST)
         endforall
       endforall);

invariant "a configuration response in flight is carried by exactly one slot"
  request = RSP_IN_RING ->
    (exists k : Place do ring[k].busy & ring[k].kind = RESPONSE endexists)
    & (forall j : Place do
         forall k : Place do
           (j != k & ring[j].busy & ring[j].kind = RESPONSE) -> !(ring[k].busy & ring[k].kind = RESPONSE)
         endforall
       endforall);

invariant "no configuration slot outside its phase"
  forall k : Place do
    (ring[k].busy & ring[k].kind = REQUEST -> request = REQ_IN_RING)
    & (ring[k].busy & ring[k].kind = RESPONSE -> request = RSP_IN_RING)
  endforall;

invariant "a stop holds a reservation exactly when one slot is reserved for it"
  forall s : StopId do
    (stops[s].holding -> exists k : Place do ring[k].reserved & ring[k].owner = s endexists)
    & (forall j : Place do
         forall k : Place do
           (j != k & ring[j].reserved & ring[j].owner = s) -> !(ring[k].reserved & ring[k].owner = s)
         endforall
       endforall)
    & (!stops[s].holding -> forall k : Place do !(ring[k].reserved & ring[k].owner = s) endforall)
  endforall;

invariant "a refused-slot list names only slots that still carry a cell for the port"
  forall s : StopId do
    forall p : PortId do
      forall i : 0..SLOTS-1 do
        i < stops[s].refused[p].length ->
          exists k : Place do
            ring[k].slot_id = stops[s].refused[p].ids[i]
            & ring[k].busy & ring[k].kind = DATA & ring[k].fanout[p]
          endexists
      endforall
    endforall
  endforall;

-- Progress

liveness "every cell and configuration request can complete"
  !PROGRESS_CHECK | request = REQ_IDLE & forall c : CellId do cells[c].phase = CELL_FREE endforall;

liveness "the ring can return to exactly one token"
  !PROGRESS_CHECK | exists k : Place do
    ring[k].token & forall j : Place do j != k -> !ring[j].token endforall
  endexists;
