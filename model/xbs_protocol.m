const
  PORTS: 2;
  OUTPUTS: 2;
  ENTRIES: 2;

  -- output 0 may refuse cells (xbar_out_ready = 0); the others never do
  BACKPRESSURE: true;

  -- cell numbers wrap at SEQ_MOD, which covers the outstanding cells of a
  -- port twice over, as 64 covers 27
  SEQ_MOD: 2 * ENTRIES;

  -- numbers are followed for one VOQ, whose output is the one that may
  -- refuse cells, and only that port's new cells are watched for delivery
  TRACKED_PORT: 0;
  TRACKED_OUTPUT: 0;

  -- the pick holds back a VOQ whose oldest unacknowledged cell carries the
  -- number of its next dequeue, because otherwise later cells of that VOQ
  -- overtake a waiting one by a whole turn of the numbers
  SEQ_WINDOW: true;

  -- delivery bound in slots, 2 k RETRY_ENTRIES + 16 with k = PORTS
  AGE_BOUND: 2 * PORTS * ENTRIES + 16;

type
  port_t: 0..PORTS-1;
  output_t: 0..OUTPUTS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  offset_t: 0..SEQ_MOD-1;
  span_t: 0..SEQ_MOD;
  age_t: 0..AGE_BOUND;

  entry_state_t: enum { Free, Pending, Nacked };
  send_kind_t: enum { Idle, Sched, Retry, New };

  -- a cell is named by its VOQ and its place in that VOQ's window of
  -- outstanding numbers; the window moves as the egress releases cells
  cell_t: record
    output: output_t;
    offset: offset_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    output: output_t;
    offset: offset_t;
    spec_used: boolean;
    resend: boolean;
    delivered: boolean;
  end;

  request_t: record
    valid: boolean;
    kind: send_kind_t;
    output: output_t;
    entry: entry_t;
    resend: boolean;
    cell: cell_t;
  end;

  response_t: record
    valid: boolean;
    ack: boolean;
    entry: entry_t;
  end;

  grant_t: record
    valid: boolean;
    output: output_t;
  end;

  offer_t: record
    valid: boolean;
    output: output_t;
    watch: boolean;
  end;

var
  -- retry tracker and retry SRAM of each port
  entry: array[port_t] of array[entry_t] of entry_rec_t;
  sram: array[port_t] of array[entry_t] of cell_t;
  age_list: array[port_t] of array[entry_t] of entry_t;
  age_count: array[port_t] of count_t;

  -- the tracker's pick for the next slot, kept with the state it follows from
  pick_kind: array[port_t] of send_kind_t;
  pick_entry: array[port_t] of entry_t;

  -- answers of the last slot, and of the current one
  rsp_last: array[port_t] of response_t;
  rsp_new: array[port_t] of response_t;

  -- grants for slots n, n+1 and n+2
  grant: array[port_t] of array[0..2] of grant_t;

  -- round-robin pointers
  resolve_ptr: array[output_t] of port_t;
  grant_ptr: array[output_t] of port_t;
  accept_ptr: array[port_t] of output_t;

  -- egress reorder window per VOQ: cells dequeued and not yet released
  span: array[port_t] of array[output_t] of span_t;

  -- speculative resends seen by the resolver since each cell was first sent
  spec_seen: array[port_t] of array[entry_t] of 0..2;

  -- one cell chosen by the environment whose delivery time is bounded
  watching: boolean;
  watch_port: port_t;
  watch_entry: entry_t;
  watch_age: age_t;

  -- environment of the current slot
  offer: array[port_t] of offer_t;
  ready: array[output_t] of boolean;

  -- requests of the current slot
  req: array[port_t] of request_t;

-- tracker

procedure clear_entry(p: port_t; e: entry_t);
begin
  entry[p][e].state := Free;
  undefine entry[p][e].output;
  undefine entry[p][e].offset;
  undefine entry[p][e].spec_used;
  undefine entry[p][e].resend;
  undefine entry[p][e].delivered;
  undefine sram[p][e];
  spec_seen[p][e] := 0;
end;

procedure age_remove(p: port_t; e: entry_t);
var found: boolean;
begin
  found := false;
  for r: entry_t do
    if r < age_count[p] then
      if age_list[p][r] = e then
        found := true;
      end;
      if found then
        if r + 1 < age_count[p] then
          age_list[p][r] := age_list[p][r + 1];
        else
          undefine age_list[p][r];
        end;
      end;
    end;
  end;
  assert found "entry missing from age order";
  age_count[p] := age_count[p] - 1;
end;

procedure apply_response(p: port_t; rsp: response_t);
begin
  if rsp.valid then
    assert entry[p][rsp.entry].state = Pending "answer for an entry not in flight";
    if rsp.ack then
      assert entry[p][rsp.entry].delivered "ack for a cell the egress did not take";
      age_remove(p, rsp.entry);
      clear_entry(p, rsp.entry);
    else
      assert !entry[p][rsp.entry].delivered "nack for a delivered cell";
      entry[p][rsp.entry].state := Nacked;
      entry[p][rsp.entry].resend := true;
    end;
  end;
end;

function requesting(p: port_t; j: output_t): boolean;
begin
  return exists e: entry_t do
    entry[p][e].state != Free & entry[p][e].resend & entry[p][e].output = j
  end;
end;

-- send decision

function tracked(p: port_t; j: output_t): boolean;
begin
  return p = TRACKED_PORT & j = TRACKED_OUTPUT;
end;

function window_full(p: port_t; j: output_t): boolean;
begin
  -- an unacknowledged cell of the VOQ has the number the next dequeue gets
  return exists e: entry_t do
    entry[p][e].state != Free & entry[p][e].output = j
    & !entry[p][e].delivered & tracked(p, j) & entry[p][e].offset + SEQ_MOD = span[p][j]
  end;
end;

-- the tracker's choice for the slot; New means a free entry for an offer
function choice_kind(p: port_t): send_kind_t;
var kind: send_kind_t;
    e: entry_t;
begin
  kind := Idle;
  if grant[p][0].valid then
    for r: entry_t do
      if kind = Idle & r < age_count[p] then
        e := age_list[p][r];
        if entry[p][e].state = Nacked & entry[p][e].output = grant[p][0].output then
          kind := Sched;
        end;
      end;
    end;
  end;
  for r: entry_t do
    if kind = Idle & r < age_count[p] then
      e := age_list[p][r];
      if entry[p][e].state = Nacked & !entry[p][e].spec_used then
        kind := Retry;
      end;
    end;
  end;
  if kind = Idle then
    if exists f: entry_t do entry[p][f].state = Free end then
      kind := New;
    end;
  end;
  return kind;
end;

function choice_entry(p: port_t; kind: send_kind_t): entry_t;
var chosen: boolean;
    e: entry_t;
    found: entry_t;
begin
  chosen := false;
  if kind = New then
    for f: entry_t do
      if !chosen & entry[p][f].state = Free then
        found := f;
        chosen := true;
      end;
    end;
  else
    for r: entry_t do
      if !chosen & r < age_count[p] then
        e := age_list[p][r];
        if entry[p][e].state = Nacked
           & (kind = Sched -> entry[p][e].output = grant[p][0].output)
           & (kind = Retry -> !entry[p][e].spec_used) then
          found := e;
          chosen := true;
        end;
      end;
    end;
  end;
  assert chosen "no entry for the tracker's choice";
  return found;
end;

procedure send_entry(p: port_t; e: entry_t; kind: send_kind_t);
begin
  entry[p][e].state := Pending;
  req[p].valid := true;
  req[p].kind := kind;
  req[p].output := entry[p][e].output;
  req[p].entry := e;
  req[p].resend := entry[p][e].resend;
  req[p].cell := sram[p][e];
end;

procedure decide(p: port_t);
var e: entry_t;
    j: output_t;
begin
  req[p].valid := false;

  if pick_kind[p] = Sched | pick_kind[p] = Retry then
    e := pick_entry[p];
    if pick_kind[p] = Retry then
      entry[p][e].spec_used := true;
    end;
    send_entry(p, e, pick_kind[p]);
  end;

  -- new cell into the lowest free entry
  if pick_kind[p] = New & offer[p].valid then
    e := pick_entry[p];
    j := offer[p].output;
    assert isundefined(sram[p][e].output) "SRAM cell slot written while in use";
    entry[p][e].output := j;
    entry[p][e].spec_used := false;
    entry[p][e].resend := false;
    entry[p][e].delivered := false;
    sram[p][e].output := j;
    if tracked(p, j) then
      assert span[p][j] < SEQ_MOD "two outstanding cells of a VOQ share a number";
      entry[p][e].offset := span[p][j];
      sram[p][e].offset := span[p][j];
      span[p][j] := span[p][j] + 1;
    end;
    age_list[p][age_count[p]] := e;
    age_count[p] := age_count[p] + 1;
    send_entry(p, e, New);
    if offer[p].watch then
      watching := true;
      watch_port := p;
      watch_entry := e;
      watch_age := 0;
    end;
  end;
end;

procedure retry_pick();
begin
  for p: port_t do
    pick_kind[p] := choice_kind(p);
    if pick_kind[p] = Idle then
      undefine pick_entry[p];
    else
      pick_entry[p] := choice_entry(p, pick_kind[p]);
    end;
  end;
end;

-- lookahead matcher, one grant and accept iteration

procedure match(var next: array[port_t] of grant_t);
var granted: array[output_t] of boolean;
    grantee: array[output_t] of port_t;
    accepted: boolean;
    i: port_t;
    j: output_t;
begin
  for o: output_t do
    granted[o] := false;
    undefine grantee[o];
    for k: 0..PORTS-1 do
      i := (grant_ptr[o] + k) % PORTS;
      if !granted[o] & requesting(i, o) then
        granted[o] := true;
        grantee[o] := i;
      end;
    end;
  end;

  for p: port_t do
    accepted := false;
    next[p].valid := false;
    undefine next[p].output;
    for k: 0..OUTPUTS-1 do
      j := (accept_ptr[p] + k) % OUTPUTS;
      if !accepted & granted[j] then
        if grantee[j] = p then
          accepted := true;
          next[p].valid := true;
          next[p].output := j;
          grant_ptr[j] := (p + 1) % PORTS;
          accept_ptr[p] := (j + 1) % OUTPUTS;
        end;
      end;
    end;
  end;
end;

-- egress: release every VOQ's cells in number order

procedure release(p: port_t; j: output_t);
var waiting: boolean;
begin
  waiting := false;
  while span[p][j] > 0 & !waiting do
    waiting := exists e: entry_t do
      entry[p][e].state != Free & entry[p][e].output = j
      & !entry[p][e].delivered & entry[p][e].offset = 0
    end;
    if !waiting then
      span[p][j] := span[p][j] - 1;
      for e: entry_t do
        if entry[p][e].state != Free & entry[p][e].output = j & !entry[p][e].delivered then
          entry[p][e].offset := entry[p][e].offset - 1;
          sram[p][e].offset := sram[p][e].offset - 1;
        end;
      end;
    end;
  end;
end;

procedure deliver(p: port_t);
var e: entry_t;
begin
  e := req[p].entry;
  assert !entry[p][e].delivered "cell delivered twice";
  assert req[p].cell.output = entry[p][e].output "resent cell differs from its first send";
  if tracked(p, req[p].output) then
    assert req[p].cell.offset = entry[p][e].offset "resent cell differs from its first send";
  end;
  assert req[p].resend = entry[p][e].resend "resend flag wrong at the egress";
  entry[p][e].delivered := true;
  undefine entry[p][e].offset;
  undefine sram[p][e];
  if tracked(p, req[p].output) then
    release(p, req[p].output);
  end;
  if watching & watch_port = p & watch_entry = e then
    watching := false;
    undefine watch_port;
    undefine watch_entry;
    undefine watch_age;
  end;
end;

-- collision resolver

procedure resolve();
var won: array[port_t] of boolean;
    found: boolean;
    retries: boolean;
    i: port_t;
begin
  -- requests checked on arrival
  for p: port_t do
    won[p] := false;
    if req[p].valid then
      if req[p].kind = Sched then
        assert grant[p][0].valid & grant[p][0].output = req[p].output
          "scheduled request without a grant";
      end;
      if req[p].kind = Retry then
        assert spec_seen[p][req[p].entry] < 2 "speculative resend count overflow";
        spec_seen[p][req[p].entry] := spec_seen[p][req[p].entry] + 1;
        assert spec_seen[p][req[p].entry] <= 1 "second speculative resend of one cell";
      end;
      assert (req[p].kind = New) = !req[p].resend "new cell flagged as resend";
    end;
  end;

  for j: output_t do
    found := false;
    if ready[j] then
      -- scheduled
      for p: port_t do
        if req[p].valid & req[p].output = j & req[p].kind = Sched then
          assert !found "two scheduled requests for one output";
          found := true;
          won[p] := true;
        end;
      end;

      -- speculative, retries ahead of new cells
      if !found then
        retries := exists p: port_t do
          req[p].valid & req[p].output = j & req[p].kind = Retry
        end;
        for k: 0..PORTS-1 do
          i := (resolve_ptr[j] + k) % PORTS;
          if !found & req[i].valid & req[i].output = j
             & (req[i].kind = Retry | !retries) then
            found := true;
            won[i] := true;
            resolve_ptr[j] := (i + 1) % PORTS;
          end;
        end;
      end;
    end;
  end;

  for p: port_t do
    if req[p].valid then
      rsp_new[p].valid := true;
      rsp_new[p].ack := won[p];
      rsp_new[p].entry := req[p].entry;
      if won[p] then
        deliver(p);
      end;
    else
      rsp_new[p].valid := false;
      undefine rsp_new[p].ack;
      undefine rsp_new[p].entry;
    end;
  end;
end;

-- one slot

procedure slot();
var next: array[port_t] of grant_t;
begin
  -- the decision and the matcher read the same tracker state
  match(next);
  for p: port_t do
    decide(p);
  end;

  resolve();

  -- answers of slot n-1 reach the tracker before the decision for n+1
  for p: port_t do
    apply_response(p, rsp_last[p]);
    rsp_last[p] := rsp_new[p];
    grant[p][0] := grant[p][1];
    grant[p][1] := grant[p][2];
    grant[p][2] := next[p];
  end;
  undefine rsp_new;
  retry_pick();

  -- age of the watched cell counts slots with every output ready
  if watching then
    if forall j: output_t do ready[j] end then
      assert watch_age < AGE_BOUND "cell not delivered within the bound";
      watch_age := watch_age + 1;
    else
      watching := false;
      undefine watch_port;
      undefine watch_entry;
      undefine watch_age;
    end;
  end;

  undefine req;
  undefine offer;
  undefine ready;
end;

startstate
begin
  assert PORTS <= 3 "the environment's rule is written for three ports";

  for p: port_t do
    for e: entry_t do
      clear_entry(p, e);
    end;
    undefine age_list[p];
    age_count[p] := 0;
    undefine rsp_last[p];
    rsp_last[p].valid := false;
    for d: 0..2 do
      undefine grant[p][d];
      grant[p][d].valid := false;
    end;
    accept_ptr[p] := 0;
    for j: output_t do
      span[p][j] := 0;
    end;
  end;
  undefine rsp_new;
  for j: output_t do
    resolve_ptr[j] := 0;
    grant_ptr[j] := 0;
  end;
  watching := false;
  undefine watch_port;
  undefine watch_entry;
  undefine watch_age;
  undefine offer;
  undefine ready;
  undefine req;
  retry_pick();
end;

-- the environment: an offer per port (an output, or none when OUTPUTS),
-- the readiness of output 0 and whether the tracked port's new cell is
-- watched; choices that change nothing are left out

function offer_ok(p: port_t; o: 0..OUTPUTS): boolean;
begin
  return o = OUTPUTS
    | (pick_kind[p] = New & !(SEQ_WINDOW & window_full(p, o)));
end;

function sends_to(p: port_t; o: 0..OUTPUTS; j: output_t): boolean;
begin
  if pick_kind[p] = Sched | pick_kind[p] = Retry then
    return entry[p][pick_entry[p]].output = j;
  end;
  return pick_kind[p] = New & o = j;
end;

function offer_at(p: 0..2; o0: 0..OUTPUTS; o1: 0..OUTPUTS; o2: 0..OUTPUTS): 0..OUTPUTS;
begin
  if p = 0 then return o0; end;
  if p = 1 then return o1; end;
  return o2;
end;

function slot_ok(o0: 0..OUTPUTS; o1: 0..OUTPUTS; o2: 0..OUTPUTS;
                 ready0: boolean; watch: boolean): boolean;
begin
  if PORTS < 3 & o2 != OUTPUTS then
    return false;
  end;
  for p: port_t do
    if !offer_ok(p, offer_at(p, o0, o1, o2)) then
      return false;
    end;
  end;
  if !ready0 then
    if !BACKPRESSURE
       | !(exists p: port_t do sends_to(p, offer_at(p, o0, o1, o2), 0) end) then
      return false;
    end;
  end;
  if watch then
    if watching | offer_at(TRACKED_PORT, o0, o1, o2) = OUTPUTS then
      return false;
    end;
  end;
  return true;
end;

-- one firing is one slot, written out for up to three ports
ruleset o0: 0..OUTPUTS; o1: 0..OUTPUTS; o2: 0..OUTPUTS; ready0: boolean; watch: boolean do
  rule "slot"
    slot_ok(o0, o1, o2, ready0, watch)
  ==>
  var o: 0..OUTPUTS;
  begin
    for p: port_t do
      o := offer_at(p, o0, o1, o2);
      undefine offer[p];
      offer[p].valid := o < OUTPUTS;
      if o < OUTPUTS then
        offer[p].output := o;
        offer[p].watch := watch & p = TRACKED_PORT;
      end;
    end;
    for j: output_t do
      ready[j] := j != 0 | ready0;
    end;
    slot();
  end;
end;

-- properties

invariant "entry and SRAM slot hold one cell from allocation to ack"
  forall p: port_t do forall e: entry_t do
    (entry[p][e].state = Free) = isundefined(entry[p][e].output)
    & (entry[p][e].state != Free & !entry[p][e].delivered
       -> sram[p][e].output = entry[p][e].output
          & (tracked(p, entry[p][e].output) -> sram[p][e].offset = entry[p][e].offset))
  end end;

invariant "age order lists exactly the occupied entries"
  forall p: port_t do forall e: entry_t do
    (entry[p][e].state != Free)
    = (exists r: entry_t do r < age_count[p] & age_list[p][r] = e end)
  end end;

invariant "no two outstanding cells of a VOQ share a number"
  forall p: port_t do forall a: entry_t do forall b: entry_t do
    a != b & entry[p][a].state != Free & entry[p][b].state != Free
    & !entry[p][a].delivered & !entry[p][b].delivered
    & entry[p][a].output = entry[p][b].output & tracked(p, entry[p][a].output)
    -> entry[p][a].offset != entry[p][b].offset
  end end end;

liveness "every port can drain its retry entries"
  forall p: port_t do age_count[p] = 0 end;

-- reachability, so that a property above cannot hold for want of a case

cover "a grant is used"
  exists p: port_t do grant[p][0].valid & pick_kind[p] = Sched end;

cover "a grant finds no nacked entry"
  exists p: port_t do grant[p][0].valid & pick_kind[p] != Sched end;

cover "a port holds only nacked entries"
  exists p: port_t do forall e: entry_t do entry[p][e].state = Nacked end end;

cover "the tracked VOQ fills its number window"
  window_full(TRACKED_PORT, TRACKED_OUTPUT);

cover "a watched cell waits two slots"
  watching & watch_age >= 2;
