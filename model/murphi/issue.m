-- Issue loop and request crossbar, one grant decision per fclk cycle

const
  FABRIC_RING : 3;
  TRACKER : 2;
  LIST_DEPTH : 3;
  WRITE_BUFFER : 2;
  BYPASS_LIMIT : 1;

  -- design switches, false gives the unfixed design
  FIX_ONE_DECISION : true;
  FIX_PRIORITY_HOLD : true;

  -- requesters in priority order; the copy engine is the last one
  P0_READ : 0;
  P0_WRITE : 1;
  P1_READ : 2;
  P1_WRITE : 3;
  COPY : 4;

  -- request slots; the copy engine uses slot COPY_SLOT in channel lists and rings
  REQUESTS : 5;
  COPY_SLOT : 5;
  NONE : 6;

type
  Channel : 0..1;
  Port : 0..1;
  Requester : 0..4;
  Queue : 0..3;
  Request : 0..REQUESTS-1;
  Owner : 0..NONE;
  Fragment : 0..1;
  Size : 1..3;
  Slot : 0..LIST_DEPTH-1;
  Count : 0..LIST_DEPTH;
  RingSlot : 0..FABRIC_RING-1;
  RingCount : 0..FABRIC_RING;
  Entries : 0..FABRIC_RING;
  Bypasses : 0..BYPASS_LIMIT+1;

  Scenario : enum { CROSSED_SPLITS, SHORT_READ_STREAM, WRITE_DATA_FROM_READ };
  Status : enum { ABSENT, QUEUED, GRANTED, DONE };
  Migration : enum { M_IDLE, M_DRAIN, M_COPY, M_END };
  CopyState : enum { CE_WAIT, CE_READ, CE_READ_GRANTED, CE_READ_RETURNED, CE_WRITE, CE_WRITE_GRANTED, CE_FINISHED };

  RequestState : record
    queue : Queue;
    is_read : boolean;
    fragments : 1..2;
    channel : array [Fragment] of Channel;
    size : array [Fragment] of Size;
    page : 0..1;
    data_source : Owner;
    stream : boolean;
    pending : boolean;

    status : Status;
    granted : array [Fragment] of boolean;
    returned : array [Fragment] of boolean;
    consumed : array [Fragment] of boolean;
    data_ready : boolean;
    data_in : array [Fragment] of boolean;
    before_start : boolean;
  end;

  Command : record
    owner : Owner;
    fragment : Fragment;
    is_read : boolean;
    data_in : boolean;
  end;

  RingItem : record
    owner : Owner;
    fragment : Fragment;
    size : Size;
  end;

var
  scenario : Scenario;
  requests : array [Request] of RequestState;
  before : array [Request] of array [Request] of boolean;

  priority : Requester;
  channel_priority : array [Channel] of Requester;

  lists : array [Channel] of array [Slot] of Command;
  counts : array [Channel] of Count;
  rings : array [Channel] of array [RingSlot] of RingItem;
  ring_counts : array [Channel] of RingCount;
  reserved : array [Channel] of 0..3 * FABRIC_RING;

  migration : Migration;
  copy_state : CopyState;
  copy_ring_used : boolean;

  bypasses : Bypasses;

-- request tables

function port_of(q : Queue) : Port;
begin
  if q = P0_READ | q = P0_WRITE then
    return 0;
  endif;
  return 1;
end;

function head(q : Queue) : Owner;
begin
  for r : Request do
    if requests[r].status = QUEUED & requests[r].queue = q then
      return r;
    endif;
  endfor;
  return NONE;
end;

function reads_in_flight(p : Port) : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := 0;
  for r : Request do
    if requests[r].status = GRANTED & requests[r].is_read & port_of(requests[r].queue) = p then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function needs(r : Request; c : Channel) : boolean;
begin
  return exists f : Fragment do
    f < requests[r].fragments & requests[r].channel[f] = c & !requests[r].granted[f]
  end;
end;

function entries_needed(r : Request; c : Channel) : Entries;
var n : Entries;
begin
  n := 0;
  for f : Fragment do
    if f < requests[r].fragments & requests[r].channel[f] = c & !requests[r].granted[f] then
      n := n + requests[r].size[f];
    endif;
  endfor;
  return n;
end;

function write_data_available(o : Owner) : boolean;
begin
  if o = COPY_SLOT then
    return true;
  endif;
  return requests[o].data_ready;
end;

-- a write may go to a channel only when every write granted there has all its data buffered
function write_grant_allowed(c : Channel) : boolean;
begin
  return forall i : Slot do
    (i < counts[c] & !lists[c][i].is_read) -> (lists[c][i].data_in | write_data_available(lists[c][i].owner))
  end;
end;

function held(r : Request) : boolean;
begin
  return migration = M_COPY & requests[r].page = 0;
end;

function store_and_forward() : boolean;
begin
  return migration = M_DRAIN | migration = M_COPY;
end;

-- everything but bank space
function fits_except_space(r : Request; c : Channel) : boolean;
begin
  if counts[c] = LIST_DEPTH then
    return false;
  endif;
  if !requests[r].is_read then
    return write_grant_allowed(c) & (!store_and_forward() | requests[r].data_ready);
  endif;
  return true;
end;

function space_fits(r : Request; c : Channel) : boolean;
begin
  return !requests[r].is_read | reserved[c] + entries_needed(r, c) <= FABRIC_RING;
end;

function request_ready(r : Request) : boolean;
begin
  if held(r) then
    return false;
  endif;
  if requests[r].is_read & reads_in_flight(port_of(requests[r].queue)) = TRACKER then
    return false;
  endif;
  return true;
end;

function copy_hazard() : boolean;
begin
  return exists r : Request do
    !requests[r].is_read & requests[r].page = 0 & requests[r].status = GRANTED
    & exists f : Fragment do f < requests[r].fragments & !requests[r].data_in[f] end
  end;
end;

function copy_eligible() : boolean;
begin
  if migration != M_COPY then
    return false;
  endif;
  if copy_state = CE_READ then
    return !copy_ring_used & counts[1] < LIST_DEPTH & !copy_hazard();
  endif;
  if copy_state = CE_WRITE then
    return counts[0] < LIST_DEPTH & write_grant_allowed(0);
  endif;
  return false;
end;

procedure append(c : Channel; o : Owner; f : Fragment; is_read : boolean);
begin
  assert counts[c] < LIST_DEPTH "channel command list overflow";
  lists[c][counts[c]].owner := o;
  lists[c][counts[c]].fragment := f;
  lists[c][counts[c]].is_read := is_read;
  lists[c][counts[c]].data_in := false;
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

procedure reserve(c : Channel; o : Owner; f : Fragment; s : Size);
begin
  assert ring_counts[c] < FABRIC_RING "ring list overflow";
  rings[c][ring_counts[c]].owner := o;
  rings[c][ring_counts[c]].fragment := f;
  rings[c][ring_counts[c]].size := s;
  ring_counts[c] := ring_counts[c] + 1;
  reserved[c] := reserved[c] + s;
end;

-- grant order check: r taken on c ahead of every request still waiting there
procedure note_order(r : Request; c : Channel);
begin
  for other : Request do
    if other != r & requests[other].status != ABSENT & needs(other, c) then
      if before[other][r] then
        error "two channels granted the same two requests in opposite orders";
      endif;
      before[r][other] := true;
    endif;
  endfor;
end;

procedure grant_fragment(r : Request; f : Fragment);
var c : Channel;
begin
  c := requests[r].channel[f];
  note_order(r, c);
  if requests[r].is_read then
    reserve(c, r, f, requests[r].size[f]);
  endif;
  append(c, r, f, requests[r].is_read);
  requests[r].granted[f] := true;
  if forall g : Fragment do g < requests[r].fragments -> requests[r].granted[g] end then
    requests[r].status := GRANTED;
  endif;
end;

procedure grant_copy();
begin
  if copy_state = CE_READ then
    append(1, COPY_SLOT, 0, true);
    copy_ring_used := true;
    copy_state := CE_READ_GRANTED;
  else
    append(0, COPY_SLOT, 0, false);
    copy_state := CE_WRITE_GRANTED;
  endif;
end;

-- scenarios

procedure clear_request(r : Request);
begin
  requests[r].status := ABSENT;
  requests[r].fragments := 1;
  requests[r].is_read := true;
  requests[r].queue := 0;
  requests[r].page := 1;
  requests[r].data_source := NONE;
  requests[r].stream := false;
  requests[r].pending := false;
  for f : Fragment do
    requests[r].channel[f] := 0;
    requests[r].size[f] := 1;
    requests[r].granted[f] := false;
    requests[r].returned[f] := false;
    requests[r].consumed[f] := false;
    requests[r].data_in[f] := false;
  endfor;
  requests[r].data_ready := false;
  requests[r].before_start := false;
end;

procedure define_request(r : Request; q : Queue; c0 : Channel; s0 : Size; c1 : Channel; s1 : Size; split : boolean);
begin
  requests[r].status := QUEUED;
  requests[r].queue := q;
  requests[r].is_read := (q = P0_READ | q = P1_READ);
  requests[r].channel[0] := c0;
  requests[r].size[0] := s0;
  if split then
    requests[r].fragments := 2;
    requests[r].channel[1] := c1;
    requests[r].size[1] := s1;
  endif;
end;

ruleset s : Scenario; first : Requester; first0 : Requester; first1 : Requester do
startstate "reset"
begin
  scenario := s;
  for r : Request do
    clear_request(r);
    for other : Request do
      before[r][other] := false;
    endfor;
  endfor;

  switch s
  -- port 0 at offset 0x0C0 and port 1 at 0x1C0, 256 B granule over two channels
  case CROSSED_SPLITS:
    define_request(0, P0_WRITE, 0, 1, 1, 1, true);
    define_request(1, P1_WRITE, 1, 1, 0, 1, true);
    define_request(2, P0_READ, 0, 1, 1, 3, true);
    define_request(3, P1_READ, 1, 1, 0, 3, true);
    define_request(4, P0_WRITE, 1, 1, 0, 1, false);

  -- one-channel region: an eight-beat read against a stream of short reads
  case SHORT_READ_STREAM:
    define_request(0, P0_READ, 0, 3, 0, 1, false);
    requests[0].status := ABSENT;
    requests[0].pending := true;
    define_request(1, P1_READ, 0, 1, 0, 1, false);
    define_request(2, P1_READ, 0, 1, 0, 1, false);
    requests[1].stream := true;
    requests[2].stream := true;

  -- W data of request 0 come from read 1, both on channel 0 in the page under copy
  case WRITE_DATA_FROM_READ:
    define_request(0, P0_WRITE, 0, 1, 0, 1, false);
    define_request(1, P0_READ, 0, 1, 0, 1, false);
    define_request(2, P1_WRITE, 0, 1, 0, 1, false);
    define_request(3, P1_READ, 1, 1, 0, 1, false);
    requests[0].data_source := 1;
    requests[1].page := 0;
    requests[2].page := 0;
    requests[2].data_ready := true;
  endswitch;

  priority := first;
  if FIX_ONE_DECISION then
    undefine channel_priority;
  else
    channel_priority[0] := first0;
    channel_priority[1] := first1;
  endif;
  for c : Channel do
    counts[c] := 0;
    undefine lists[c];
    ring_counts[c] := 0;
    undefine rings[c];
    reserved[c] := 0;
  endfor;
  migration := M_IDLE;
  copy_state := CE_WAIT;
  copy_ring_used := false;
  bypasses := 0;
end;
endruleset;

-- one crossbar decision per cycle

function eligible(q : Requester) : boolean;
var r : Owner;
begin
  if q = COPY then
    return copy_eligible();
  endif;
  r := head(q);
  if r = NONE then
    return false;
  endif;
  if !request_ready(r) then
    return false;
  endif;
  return forall c : Channel do
    needs(r, c) -> (fits_except_space(r, c) & space_fits(r, c))
  end;
end;

-- the first requester from the priority pointer on that has a request waiting
function priority_holder() : Requester;
var q : Requester;
begin
  q := priority;
  for k : Requester do
    if q = COPY then
      if copy_eligible() then
        return q;
      endif;
    elsif head(q) != NONE then
      return q;
    endif;
    q := (q + 1) % (COPY + 1);
  endfor;
  return priority;
end;

-- the fabric read holding priority lacks bank space, so it keeps priority and blocks its banks
function space_blocked(q : Requester) : boolean;
var r : Owner;
begin
  if q = COPY | q = P0_WRITE | q = P1_WRITE then
    return false;
  endif;
  r := head(q);
  if r = NONE then
    return false;
  endif;
  return exists c : Channel do needs(r, c) & !space_fits(r, c) end;
end;

function blocked_by_holder(q : Requester; holder : Requester) : boolean;
var r : Owner;
var h : Owner;
begin
  if q = holder | q = COPY | q = P0_WRITE | q = P1_WRITE then
    return false;
  endif;
  r := head(q);
  h := head(holder);
  return exists c : Channel do needs(r, c) & needs(h, c) end;
end;

function hold_active() : boolean;
begin
  return FIX_PRIORITY_HOLD & space_blocked(priority_holder());
end;

function grantable(q : Requester) : boolean;
begin
  return eligible(q) & !(hold_active() & blocked_by_holder(q, priority_holder()));
end;

procedure count_bypass(q : Requester);
begin
  if scenario = SHORT_READ_STREAM & q = P1_READ & requests[0].status = QUEUED & bypasses <= BYPASS_LIMIT then
    bypasses := bypasses + 1;
  endif;
end;

rule "crossbar decision"
  FIX_ONE_DECISION & exists q : Requester do grantable(q) end
==>
var q : Requester;
var holder : Requester;
var hold : boolean;
var chosen : boolean;
var r : Owner;
begin
  holder := priority_holder();
  hold := hold_active();
  chosen := false;
  q := priority;
  for k : Requester do
    if !chosen & grantable(q) then
      chosen := true;
      count_bypass(q);
      if q = COPY then
        grant_copy();
      else
        r := head(q);
        for f : Fragment do
          if f < requests[r].fragments then
            grant_fragment(r, f);
          endif;
        endfor;
      endif;
      if hold & q != holder then
        priority := holder;
      else
        priority := (q + 1) % (COPY + 1);
      endif;
    endif;
    q := (q + 1) % (COPY + 1);
  endfor;
end;

-- the pointer parks on a fabric read that holds priority without bank space
rule "priority parks on the waiting read"
  FIX_ONE_DECISION & hold_active() & priority != priority_holder()
==>
begin
  priority := priority_holder();
end;

-- unfixed: every channel runs its own round-robin over the fragments waiting for it
rule "per-channel arbiters"
  !FIX_ONE_DECISION
  & exists c : Channel do
      exists q : Requester do
        q != COPY & head(q) != NONE & request_ready(head(q)) & needs(head(q), c)
        & fits_except_space(head(q), c) & space_fits(head(q), c)
      end
    end
==>
var q : Requester;
var r : Owner;
var done : boolean;
begin
  for c : Channel do
    done := false;
    q := channel_priority[c];
    for k : Requester do
      if !done & q != COPY then
        r := head(q);
        if r != NONE then
          if request_ready(r) & needs(r, c) & fits_except_space(r, c) & space_fits(r, c) then
            done := true;
            for f : Fragment do
              if f < requests[r].fragments & requests[r].channel[f] = c & !requests[r].granted[f] then
                grant_fragment(r, f);
              endif;
            endfor;
            channel_priority[c] := (q + 1) % (COPY + 1);
          endif;
        endif;
      endif;
      q := (q + 1) % (COPY + 1);
    endfor;
  endfor;
end;

rule "copy engine under the unfixed arbiters"
  !FIX_ONE_DECISION & copy_eligible()
==>
begin
  grant_copy();
end;

-- write data

function buffered(p : Port) : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := 0;
  for r : Request do
    if !requests[r].is_read & port_of(requests[r].queue) = p & requests[r].data_ready
       & exists f : Fragment do f < requests[r].fragments & !requests[r].data_in[f] end then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

ruleset r : Request do
  rule "W data reach the port buffer"
    !requests[r].is_read & requests[r].status != ABSENT & !requests[r].data_ready
    & (requests[r].data_source = NONE | requests[requests[r].data_source].status = DONE)
    & (forall o : Request do
         (o < r & !requests[o].is_read & requests[o].queue = requests[r].queue & requests[o].status != ABSENT)
           -> requests[o].data_ready
       end)
    & buffered(port_of(requests[r].queue)) < WRITE_BUFFER
  ==>
  begin
    requests[r].data_ready := true;
  end;
endruleset;

ruleset c : Channel; i : Slot do
  rule "write data enter the channel FIFO"
    i < counts[c] & !lists[c][i].is_read & !lists[c][i].data_in & write_data_available(lists[c][i].owner)
    & (forall j : Slot do
         (j < i & !lists[c][j].is_read) -> lists[c][j].data_in
       end)
  ==>
  var o : Owner;
  begin
    o := lists[c][i].owner;
    lists[c][i].data_in := true;
    if o != COPY_SLOT then
      requests[o].data_in[lists[c][i].fragment] := true;
    endif;
  end;

  -- read data return in read order, past writes still waiting for data
  rule "channel executes command"
    i < counts[c]
    & (lists[c][i].is_read -> forall j : Slot do j < i -> !lists[c][j].is_read end)
    & (!lists[c][i].is_read ->
         (lists[c][i].data_in & forall j : Slot do j < i -> lists[c][j].is_read end))
  ==>
  var o : Owner;
  var f : Fragment;
  begin
    o := lists[c][i].owner;
    f := lists[c][i].fragment;
    if lists[c][i].is_read then
      if o = COPY_SLOT then
        if copy_state != CE_READ_GRANTED then
          error "copy data with no copy read owed";
        endif;
        copy_state := CE_READ_RETURNED;
      else
        if !(exists k : RingSlot do k < ring_counts[c] & rings[c][k].owner = o & rings[c][k].fragment = f end) then
          error "read data for entries nobody reserved";
        endif;
        requests[o].returned[f] := true;
      endif;
    else
      if o = COPY_SLOT then
        if copy_state != CE_WRITE_GRANTED then
          error "copy write sent with no copy write owed";
        endif;
        copy_state := CE_FINISHED;
        migration := M_END;
      else
        requests[o].returned[f] := true;
        if requests[o].status = GRANTED
           & forall g : Fragment do g < requests[o].fragments -> (g = f | requests[o].returned[g]) end then
          requests[o].status := DONE;
        endif;
      endif;
    endif;
    drop_command(c, i);
  end;
endruleset;

-- merge and free: fragments of a read leave in order, entries free in ring order

ruleset r : Request; f : Fragment do
  rule "merge reads a fragment"
    requests[r].is_read & f < requests[r].fragments
    & requests[r].returned[f] & !requests[r].consumed[f]
    & (forall g : Fragment do g < f -> requests[r].consumed[g] end)
  ==>
  begin
    requests[r].consumed[f] := true;
    if forall g : Fragment do g < requests[r].fragments -> (g = f | requests[r].consumed[g]) end then
      requests[r].status := DONE;
    endif;
  end;
endruleset;

ruleset c : Channel do
  rule "ring frees its oldest fragment"
    ring_counts[c] > 0 & requests[rings[c][0].owner].consumed[rings[c][0].fragment]
  ==>
  begin
    reserved[c] := reserved[c] - rings[c][0].size;
    for k : RingSlot do
      if k + 1 < ring_counts[c] then
        rings[c][k] := rings[c][k + 1];
      endif;
    endfor;
    ring_counts[c] := ring_counts[c] - 1;
    undefine rings[c][ring_counts[c]];
  end;
endruleset;

rule "copy data leave the copy ring"
  copy_state = CE_READ_RETURNED
==>
begin
  copy_ring_used := false;
  copy_state := CE_WRITE;
end;

rule "long read arrives"
  requests[0].pending
==>
begin
  requests[0].pending := false;
  requests[0].status := QUEUED;
end;

-- a finished short read comes back as a new one while the long read waits
ruleset r : Request do
  rule "short read stream continues"
    requests[r].stream & requests[r].status = DONE & requests[0].status != DONE
    & !(exists c : Channel do exists k : RingSlot do k < ring_counts[c] & rings[c][k].owner = r end end)
  ==>
  begin
    requests[r].status := QUEUED;
    for f : Fragment do
      requests[r].granted[f] := false;
      requests[r].returned[f] := false;
      requests[r].consumed[f] := false;
    endfor;
    for other : Request do
      before[r][other] := false;
      before[other][r] := false;
    endfor;
  end;
endruleset;

-- migration

rule "migration starts"
  scenario = WRITE_DATA_FROM_READ & migration = M_IDLE
==>
begin
  migration := M_DRAIN;
  for r : Request do
    requests[r].before_start := !requests[r].is_read & requests[r].status = GRANTED
      & exists f : Fragment do f < requests[r].fragments & !requests[r].data_in[f] end;
  endfor;
end;

rule "drain ends"
  migration = M_DRAIN
  & forall r : Request do
      requests[r].before_start -> forall f : Fragment do f < requests[r].fragments -> requests[r].data_in[f] end
    end
==>
begin
  migration := M_COPY;
  copy_state := CE_READ;
end;

-- end of the run

function finished() : boolean;
begin
  return (forall r : Request do (requests[r].status = ABSENT & !requests[r].pending) | requests[r].status = DONE end)
    & counts[0] = 0 & counts[1] = 0 & ring_counts[0] = 0 & ring_counts[1] = 0
    & (migration = M_IDLE | migration = M_END);
end;

rule "all requests finished"
  finished()
==>
begin
end;

-- properties

function ring_total(c : Channel) : 0..3 * FABRIC_RING;
var n : 0..3 * FABRIC_RING;
begin
  n := 0;
  for k : RingSlot do
    if k < ring_counts[c] then
      n := n + rings[c][k].size;
    endif;
  endfor;
  return n;
end;

invariant "bank entries never over-allocated"
  forall c : Channel do
    ring_total(c) <= FABRIC_RING & reserved[c] = ring_total(c)
  end;

invariant "every ring entry belongs to one granted read fragment"
  forall c : Channel do
    forall k : RingSlot do
      k < ring_counts[c] ->
        (requests[rings[c][k].owner].is_read & requests[rings[c][k].owner].granted[rings[c][k].fragment]
         & requests[rings[c][k].owner].channel[rings[c][k].fragment] = c
         & forall j : RingSlot do
             (j < ring_counts[c] & j != k) ->
               !(rings[c][j].owner = rings[c][k].owner & rings[c][j].fragment = rings[c][k].fragment)
           end)
    end
  end;

invariant "a stream of short reads never starves the long read"
  bypasses <= BYPASS_LIMIT;

cover "both crossed writes granted"
  scenario = CROSSED_SPLITS & requests[0].status != QUEUED & requests[1].status != QUEUED;

cover "long read holds priority without space"
  scenario = SHORT_READ_STREAM & requests[0].status = QUEUED & ring_counts[0] > 0 & priority = P0_READ;

cover "cut-through write waits for its own read"
  scenario = WRITE_DATA_FROM_READ & requests[0].status = GRANTED & !requests[0].data_ready
  & requests[1].status = GRANTED;

cover "copy write sent during the run"
  scenario = WRITE_DATA_FROM_READ & migration = M_END & requests[0].status = DONE;
