-- Migration of one live region, at the level of requests, channel commands and station messages

const
  PAGES : 2;
  LIST_DEPTH : 3;

  -- design switches, false gives the unfixed design
  FIX_STORE_AND_FORWARD : true;
  FIX_RECORD_BEFORE_RELEASE : true;

  -- transactions, in queue order within each port and direction
  DMA_WRITE : 0;
  DMA_READ : 1;
  POST_READ0 : 2;
  POST_READ1 : 3;
  WRITE_A1 : 4;
  WRITE_A0 : 5;
  READ_A1 : 6;
  READ_A0 : 7;
  COPY : 8;

  ADDRESS_A0 : 0;
  ADDRESS_A1 : 1;
  ADDRESS_Q : 2;

  OLD0 : 0;
  OLD1 : 1;
  NEW0 : 2;
  NEW1 : 3;
  LOCATION_Q : 4;

  INITIAL_A0 : 1;
  INITIAL_A1 : 2;
  WRITTEN_A0 : 3;
  WRITTEN_A1 : 4;

type
  Page : 0..PAGES-1;
  Pointer : 0..PAGES;
  Value : 0..4;
  Address : 0..2;
  Location : 0..4;
  Channel : 0..1;
  Port : 0..1;
  Txn : 0..7;
  Source : 0..8;
  Slot : 0..LIST_DEPTH-1;
  Count : 0..LIST_DEPTH;
  ValueSet : array [Value] of boolean;

  Status : enum { IDLE, QUEUED, GRANTED, RETURNED, ACKED, DONE, DEAD };

  TxnState : record
    status : Status;
    value : Value;
    data_ready : boolean;
    data_in : boolean;
    before_start : boolean;
    allowed : ValueSet;
  end;

  Command : record
    is_read : boolean;
    source : Source;
    location : Location;
    value : Value;
    data_in : boolean;
  end;

  UnitState : enum { U_IDLE, U_DRAIN, U_COPY, U_DONE, U_RESTORING };
  CopyState : enum { CE_IDLE, CE_READ_WAIT, CE_HAVE_DATA, CE_WRITE_WAIT, CE_WRITE_SENT, CE_RECORD_WAIT };
  StationState : enum { S_IDLE, S_RUNNING, S_DONE };

  UnitKind : enum { RESTORE_REQUEST, PAGE_DONE, MIGRATION_DONE };
  StationKind : enum { MIGRATION_START, PAGE_RECORDED, MIGRATION_RESTORE };

  UnitMessage : record
    valid : boolean;
    kind : UnitKind;
    page : Pointer;
  end;

  StationMessage : record
    valid : boolean;
    kind : StationKind;
    page : Pointer;
    state : StationState;
  end;

var
  txns : array [Txn] of TxnState;
  acceptable : array [Address] of ValueSet;
  memory : array [Location] of Value;
  lists : array [Channel] of array [Slot] of Command;
  counts : array [Channel] of Count;

  unit_state : UnitState;
  pointer : Pointer;
  copy_state : CopyState;
  chunk : Value;
  restore_requested : boolean;
  done_sent : boolean;

  station_state : StationState;
  station_pointer : Pointer;

  unit_to_station : UnitMessage;
  station_to_unit : StationMessage;

  reset_allowed : boolean;
  reset_done : boolean;

-- script of the masters

function port_of(t : Txn) : Port;
begin
  if t <= POST_READ1 then
    return 0;
  endif;
  return 1;
end;

function is_read(t : Txn) : boolean;
begin
  return t = DMA_READ | t = POST_READ0 | t = POST_READ1 | t = READ_A1 | t = READ_A0;
end;

function address_of(t : Txn) : Address;
begin
  switch t
  case DMA_WRITE: return ADDRESS_Q;
  case DMA_READ, POST_READ0, WRITE_A0, READ_A0: return ADDRESS_A0;
  else return ADDRESS_A1;
  endswitch;
end;

function page_of(a : Address) : Page;
begin
  if a = ADDRESS_A0 then
    return 0;
  endif;
  return 1;
end;

function channel_of(l : Location) : Channel;
begin
  if l = OLD0 | l = OLD1 then
    return 0;
  endif;
  return 1;
end;

function old_location(p : Page) : Location;
begin
  if p = 0 then
    return OLD0;
  endif;
  return OLD1;
end;

function new_location(p : Page) : Location;
begin
  if p = 0 then
    return NEW0;
  endif;
  return NEW1;
end;

-- region unit view

function uses_new_layout(p : Page) : boolean;
begin
  return unit_state = U_DONE | (unit_state = U_COPY & p < pointer);
end;

function map(a : Address) : Location;
begin
  if a = ADDRESS_Q then
    return LOCATION_Q;
  endif;
  if uses_new_layout(page_of(a)) then
    return new_location(page_of(a));
  endif;
  return old_location(page_of(a));
end;

function held(a : Address) : boolean;
begin
  if a = ADDRESS_Q then
    return false;
  endif;
  if unit_state = U_COPY & page_of(a) = pointer then
    return true;
  endif;
  return !FIX_STORE_AND_FORWARD & unit_state = U_DRAIN;
end;

function store_and_forward() : boolean;
begin
  return FIX_STORE_AND_FORWARD & (unit_state = U_DRAIN | unit_state = U_COPY);
end;

function queue_head(t : Txn) : boolean;
begin
  return forall u : Txn do
    (u < t & port_of(u) = port_of(t) & is_read(u) = is_read(t)) -> txns[u].status != QUEUED
  end;
end;

function data_available(c : Command) : boolean;
begin
  if c.data_in | c.source = COPY then
    return true;
  endif;
  return txns[c.source].data_ready;
end;

-- no write goes to a channel while an earlier write granted there lacks data
function write_grant_allowed(c : Channel) : boolean;
begin
  return forall i : Slot do
    (i < counts[c] & !lists[c][i].is_read) -> data_available(lists[c][i])
  end;
end;

procedure append(c : Channel; is_read : boolean; s : Source; l : Location);
begin
  assert counts[c] < LIST_DEPTH "channel list overflow";
  lists[c][counts[c]].is_read := is_read;
  lists[c][counts[c]].source := s;
  lists[c][counts[c]].location := l;
  lists[c][counts[c]].data_in := false;
  undefine lists[c][counts[c]].value;
  counts[c] := counts[c] + 1;
end;

procedure drop_command(c : Channel; i : Slot);
begin
  for j : Slot do
    if j >= i & j + 1 < counts[c] then
      lists[c][j] := lists[c][j + 1];
    endif;
  endfor;
  counts[c] := counts[c] - 1;
  undefine lists[c][counts[c]];
end;

procedure set_only(var values : ValueSet; v : Value);
begin
  for w : Value do
    values[w] := (w = v);
  endfor;
end;

procedure advance_pointer();
begin
  pointer := pointer + 1;
  copy_state := CE_IDLE;
  undefine chunk;
  if pointer = PAGES then
    unit_state := U_DONE;
    done_sent := false;
  endif;
end;

-- one half of the runs has no fabric reset, so that a reset never hides a deadlock
ruleset allow_fabric_reset : boolean do
startstate "reset"
begin
  for t : Txn do
    txns[t].status := IDLE;
    txns[t].data_ready := false;
    txns[t].data_in := false;
    txns[t].before_start := false;
    undefine txns[t].value;
    undefine txns[t].allowed;
  endfor;
  txns[WRITE_A0].value := WRITTEN_A0;
  txns[WRITE_A1].value := WRITTEN_A1;

  for a : Address do
    for v : Value do
      acceptable[a][v] := false;
    endfor;
  endfor;
  acceptable[ADDRESS_A0][INITIAL_A0] := true;
  acceptable[ADDRESS_A1][INITIAL_A1] := true;
  acceptable[ADDRESS_Q][0] := true;

  memory[OLD0] := INITIAL_A0;
  memory[OLD1] := INITIAL_A1;
  memory[NEW0] := 0;
  memory[NEW1] := 0;
  memory[LOCATION_Q] := 0;

  for c : Channel do
    counts[c] := 0;
    undefine lists[c];
  endfor;

  unit_state := U_IDLE;
  pointer := 0;
  copy_state := CE_IDLE;
  undefine chunk;
  restore_requested := false;
  done_sent := false;
  station_state := S_IDLE;
  station_pointer := 0;
  unit_to_station.valid := false;
  undefine unit_to_station.kind;
  undefine unit_to_station.page;
  station_to_unit.valid := false;
  undefine station_to_unit.kind;
  undefine station_to_unit.page;
  undefine station_to_unit.state;
  reset_allowed := allow_fabric_reset;
  reset_done := false;
end;
endruleset;

-- masters

function may_accept(t : Txn) : boolean;
begin
  if unit_state = U_RESTORING then
    return false;
  endif;
  switch t
  case DMA_WRITE: return !reset_done;
  case DMA_READ: return txns[DMA_WRITE].status != IDLE;
  case POST_READ0: return reset_done;
  case POST_READ1: return txns[POST_READ0].status != IDLE;
  case WRITE_A1: return !reset_done;
  case WRITE_A0: return txns[WRITE_A1].status != IDLE;
  case READ_A1: return txns[WRITE_A1].status = ACKED;
  case READ_A0: return txns[WRITE_A0].status = ACKED & txns[READ_A1].status != IDLE;
  endswitch;
  return false;
end;

ruleset t : Txn do
  rule "fabric accepts request"
    txns[t].status = IDLE & may_accept(t)
  ==>
  var a : Address;
  begin
    a := address_of(t);
    txns[t].status := QUEUED;
    if is_read(t) then
      txns[t].allowed := acceptable[a];
      for u : Txn do
        if !is_read(u) & address_of(u) = a & (txns[u].status = QUEUED | txns[u].status = GRANTED)
           & !isundefined(txns[u].value) then
          txns[t].allowed[txns[u].value] := true;
        endif;
      endfor;
    else
      for u : Txn do
        if is_read(u) & address_of(u) = a & (txns[u].status = QUEUED | txns[u].status = GRANTED)
           & !isundefined(txns[t].value) then
          txns[u].allowed[txns[t].value] := true;
        endif;
      endfor;
    endif;
  end;

  rule "W data reach the port buffer"
    !is_read(t) & t != DMA_WRITE & (txns[t].status = QUEUED | txns[t].status = GRANTED)
    & !txns[t].data_ready
    & (forall u : Txn do
         (!is_read(u) & port_of(u) = port_of(t) & u != t) ->
           (txns[u].status = DEAD | txns[u].data_in | (u > t & !txns[u].data_ready))
       end)
  ==>
  begin
    txns[t].data_ready := true;
  end;

  rule "issue grants request"
    txns[t].status = QUEUED & queue_head(t) & unit_state != U_RESTORING & !held(address_of(t))
    & counts[channel_of(map(address_of(t)))] < LIST_DEPTH
    & (is_read(t) | ((!store_and_forward() | txns[t].data_ready)
                     & write_grant_allowed(channel_of(map(address_of(t))))))
  ==>
  var l : Location;
  begin
    l := map(address_of(t));
    append(channel_of(l), is_read(t), t, l);
    txns[t].status := GRANTED;
  end;

  rule "R returns to the master"
    txns[t].status = RETURNED
    & (forall u : Txn do
         (u < t & is_read(u) & port_of(u) = port_of(t)) -> (txns[u].status = DONE | txns[u].status = DEAD)
       end)
  ==>
  begin
    if !txns[t].allowed[txns[t].value] then
      error "read returned data that no write allows";
    endif;
    txns[t].status := DONE;
    if t = DMA_READ & txns[DMA_WRITE].status != DEAD then
      txns[DMA_WRITE].value := txns[t].value;
      txns[DMA_WRITE].data_ready := true;
    endif;
  end;

  rule "B returns to the master"
    !is_read(t) & txns[t].status = GRANTED & txns[t].data_in
    & (forall u : Txn do
         (u < t & !is_read(u) & port_of(u) = port_of(t)) -> (txns[u].status = ACKED | txns[u].status = DEAD)
       end)
  ==>
  begin
    txns[t].status := ACKED;
    set_only(acceptable[address_of(t)], txns[t].value);
  end;
endruleset;

-- write data into the channel write FIFO, in write command order

ruleset c : Channel; i : Slot do
  rule "write data enter the channel FIFO"
    i < counts[c] & !lists[c][i].is_read & !lists[c][i].data_in & data_available(lists[c][i])
    & (forall j : Slot do
         (j < i & !lists[c][j].is_read) -> lists[c][j].data_in
       end)
  ==>
  var s : Source;
  begin
    s := lists[c][i].source;
    lists[c][i].data_in := true;
    if s = COPY then
      lists[c][i].value := chunk;
    else
      lists[c][i].value := txns[s].value;
      txns[s].data_in := true;
    endif;
  end;

  -- the controller keeps per-address order and returns read data in read order
  rule "channel executes command"
    i < counts[c]
    & (lists[c][i].is_read ->
         forall j : Slot do
           j < i -> (!lists[c][j].is_read & lists[c][j].location != lists[c][i].location)
         end)
    & (!lists[c][i].is_read ->
         (lists[c][i].data_in
          & forall j : Slot do
              j < i -> (lists[c][j].is_read & lists[c][j].location != lists[c][i].location)
            end))
  ==>
  var s : Source;
  begin
    s := lists[c][i].source;
    if lists[c][i].is_read then
      if s = COPY then
        if copy_state != CE_READ_WAIT then
          error "copy read data with no copy read owed";
        endif;
        chunk := memory[lists[c][i].location];
        copy_state := CE_HAVE_DATA;
      else
        if txns[s].status != GRANTED then
          error "read data with no read owed";
        endif;
        txns[s].value := memory[lists[c][i].location];
        txns[s].status := RETURNED;
      endif;
    else
      memory[lists[c][i].location] := lists[c][i].value;
      if s = COPY then
        if copy_state != CE_WRITE_WAIT then
          error "copy write sent with no copy write owed";
        endif;
        copy_state := CE_WRITE_SENT;
      endif;
    endif;
    drop_command(c, i);
  end;
endruleset;

-- region unit and copy engine

rule "drain ends"
  unit_state = U_DRAIN
  & forall t : Txn do
      (txns[t].before_start & txns[t].status = GRANTED) -> txns[t].data_in
    end
==>
begin
  unit_state := U_COPY;
  pointer := 0;
  copy_state := CE_IDLE;
end;

-- copy reads wait for old-layout writes to the page that are granted but not yet in a write FIFO
rule "copy read granted"
  unit_state = U_COPY & copy_state = CE_IDLE & counts[0] < LIST_DEPTH
  & forall c : Channel do
      forall i : Slot do
        (i < counts[c] & !lists[c][i].is_read & lists[c][i].location = old_location(pointer))
          -> lists[c][i].data_in
      end
    end
==>
begin
  append(0, true, COPY, old_location(pointer));
  copy_state := CE_READ_WAIT;
end;

rule "copy write granted"
  unit_state = U_COPY & copy_state = CE_HAVE_DATA & counts[1] < LIST_DEPTH & write_grant_allowed(1)
==>
begin
  append(1, false, COPY, new_location(pointer));
  copy_state := CE_WRITE_WAIT;
end;

rule "unit sends PAGE_DONE"
  unit_state = U_COPY & copy_state = CE_WRITE_SENT & !unit_to_station.valid
==>
begin
  unit_to_station.valid := true;
  unit_to_station.kind := PAGE_DONE;
  unit_to_station.page := pointer;
  if FIX_RECORD_BEFORE_RELEASE then
    copy_state := CE_RECORD_WAIT;
  else
    advance_pointer();
  endif;
end;

rule "unit sends MIGRATION_DONE"
  unit_state = U_DONE & !done_sent & !unit_to_station.valid
==>
begin
  unit_to_station.valid := true;
  unit_to_station.kind := MIGRATION_DONE;
  undefine unit_to_station.page;
  done_sent := true;
end;

rule "unit asks to be restored"
  unit_state = U_RESTORING & !restore_requested & !unit_to_station.valid
==>
begin
  unit_to_station.valid := true;
  unit_to_station.kind := RESTORE_REQUEST;
  undefine unit_to_station.page;
  restore_requested := true;
end;

rule "unit takes station message"
  station_to_unit.valid
==>
begin
  switch station_to_unit.kind
  case MIGRATION_START:
    if unit_state = U_IDLE then
      unit_state := U_DRAIN;
      for t : Txn do
        txns[t].before_start := !is_read(t) & txns[t].status = GRANTED & !txns[t].data_in;
      endfor;
    elsif unit_state != U_RESTORING then
      error "MIGRATION_START outside IDLE";
    endif;

  case PAGE_RECORDED:
    if !FIX_RECORD_BEFORE_RELEASE | unit_state = U_RESTORING then
      -- stale answer to a PAGE_DONE sent before a fabric reset, or not awaited at all
    elsif unit_state = U_COPY & copy_state = CE_RECORD_WAIT & station_to_unit.page = pointer then
      advance_pointer();
    else
      error "PAGE_RECORDED not expected";
    endif;

  case MIGRATION_RESTORE:
    if unit_state != U_RESTORING then
      error "MIGRATION_RESTORE outside restore";
    endif;
    switch station_to_unit.state
    case S_IDLE:
      unit_state := U_IDLE;
      pointer := 0;
    case S_RUNNING:
      pointer := station_to_unit.page;
      if pointer = PAGES then
        unit_state := U_DONE;
        done_sent := false;
      else
        unit_state := U_COPY;
      endif;
    case S_DONE:
      pointer := PAGES;
      unit_state := U_DONE;
      done_sent := true;
    endswitch;
    copy_state := CE_IDLE;
    restore_requested := false;
  endswitch;

  station_to_unit.valid := false;
  undefine station_to_unit.kind;
  undefine station_to_unit.page;
  undefine station_to_unit.state;
end;

-- ring station

rule "software starts the migration"
  station_state = S_IDLE & !station_to_unit.valid
==>
begin
  station_state := S_RUNNING;
  station_pointer := 0;
  station_to_unit.valid := true;
  station_to_unit.kind := MIGRATION_START;
end;

rule "station takes unit message"
  unit_to_station.valid & !station_to_unit.valid
==>
begin
  switch unit_to_station.kind
  case RESTORE_REQUEST:
    station_to_unit.valid := true;
    station_to_unit.kind := MIGRATION_RESTORE;
    station_to_unit.state := station_state;
    station_to_unit.page := station_pointer;

  case PAGE_DONE:
    if station_state != S_RUNNING then
      error "PAGE_DONE outside a migration";
    elsif unit_to_station.page = station_pointer then
      station_pointer := station_pointer + 1;
      station_to_unit.valid := true;
      station_to_unit.kind := PAGE_RECORDED;
      station_to_unit.page := unit_to_station.page;
    elsif unit_to_station.page > station_pointer then
      error "PAGE_DONE skips a page";
    endif;

  case MIGRATION_DONE:
    if station_state = S_RUNNING & station_pointer = PAGES then
      station_state := S_DONE;
    elsif station_state != S_DONE then
      error "MIGRATION_DONE before the last page";
    endif;
  endswitch;

  unit_to_station.valid := false;
  undefine unit_to_station.kind;
  undefine unit_to_station.page;
end;

-- fabric reset alone: the memory side finishes every command, the unit restores from the station

ruleset keep_message : boolean do
  rule "fabric reset"
    reset_allowed & !reset_done & (keep_message | unit_to_station.valid)
  ==>
  begin
    for c : Channel do
      for i : Slot do
        if i < counts[c] & !lists[c][i].is_read & lists[c][i].data_in then
          memory[lists[c][i].location] := lists[c][i].value;
        endif;
      endfor;
      counts[c] := 0;
      undefine lists[c];
    endfor;

    for t : Txn do
      if txns[t].status = QUEUED | txns[t].status = GRANTED | txns[t].status = RETURNED then
        if !is_read(t) & !isundefined(txns[t].value) then
          acceptable[address_of(t)][txns[t].value] := true;
        endif;
      endif;
      if txns[t].status != ACKED & txns[t].status != DONE
         & !(txns[t].status = IDLE & (t = POST_READ0 | t = POST_READ1)) then
        txns[t].status := DEAD;
      endif;
      txns[t].before_start := false;
    endfor;

    if !keep_message then
      unit_to_station.valid := false;
      undefine unit_to_station.kind;
      undefine unit_to_station.page;
    endif;
    unit_state := U_RESTORING;
    undefine pointer;
    copy_state := CE_IDLE;
    undefine chunk;
    restore_requested := false;
    done_sent := false;
    reset_done := true;
  end;
endruleset;

-- end of the run

function finished() : boolean;
begin
  return unit_state = U_DONE & done_sent & station_state = S_DONE
    & counts[0] = 0 & counts[1] = 0 & !unit_to_station.valid & !station_to_unit.valid
    & forall t : Txn do
        txns[t].status = ACKED | txns[t].status = DONE | txns[t].status = DEAD
        | (txns[t].status = IDLE & !reset_done & (t = POST_READ0 | t = POST_READ1))
      end;
end;

rule "all transfers and the migration finished"
  finished()
==>
begin
end;

invariant "every page holds an allowed value in the new layout"
  finished() ->
    (acceptable[ADDRESS_A0][memory[NEW0]] & acceptable[ADDRESS_A1][memory[NEW1]]
     & acceptable[ADDRESS_Q][memory[LOCATION_Q]]);

invariant "the unit never runs ahead of the station"
  (FIX_RECORD_BEFORE_RELEASE & (unit_state = U_COPY | unit_state = U_DONE)) -> pointer <= station_pointer;

-- reached at least once, so the checks above are not vacuous
cover "DMA write granted before the start waits for its read"
  unit_state = U_DRAIN & txns[DMA_WRITE].before_start & txns[DMA_READ].status = QUEUED;

cover "DMA read held on the page under copy"
  unit_state = U_COPY & pointer = 0 & txns[DMA_READ].status = QUEUED & txns[DMA_WRITE].status = QUEUED;

cover "write held on the page under copy"
  unit_state = U_COPY & txns[WRITE_A0].status = QUEUED & txns[WRITE_A0].data_ready & pointer = 0;

cover "old-layout write delays a copy read"
  unit_state = U_COPY & copy_state = CE_IDLE & counts[0] > 0 & !lists[0][0].is_read & !lists[0][0].data_in
  & lists[0][0].location = old_location(pointer);

cover "fabric reset while a page is being copied"
  reset_done & unit_state = U_RESTORING & station_state = S_RUNNING & station_pointer = 1;

cover "read after the reset sees the copied page"
  reset_done & txns[POST_READ0].status = DONE & finished();
