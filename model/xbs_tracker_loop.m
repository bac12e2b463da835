const
  ENTRIES: 3;
  OUTPUTS: 2;
  STAGING: 3;
  BEATS: 4;
  LATENCY_MAX: 6;

  -- cycle of the slot in which ing_deq_valid is 1, c3 being c-1 of the next
  -- slot, whose new cell frees the staging cell for it
  DEQ_CYCLE: 3;

  -- every cell alive at once carries its own token
  TOKENS: ENTRIES + STAGING;

  -- slots from reset before a decision can find a complete staged cell at
  -- the longest ingress latency
  WARMUP: 4;

type
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  output_t: 0..OUTPUTS-1;
  stage_t: 0..STAGING-1;
  stage_count_t: 0..STAGING;
  beat_t: 0..BEATS-1;
  token_t: scalarset(TOKENS);
  phase_t: 0..3;

  entry_state_t: enum { Free, Pending, Nacked };
  send_kind_t: enum { Sched, Retry, New };

  -- what the resolver has told about an entry's last send, for checking
  outcome_t: enum { Idle, Flight, Won, Lost };

  entry_rec_t: record
    state: entry_state_t;
    output: output_t;
    token: token_t;
    spec_used: boolean;
    resend: boolean;
  end;

  -- one slot's send, from the decision to the end of its SRAM window
  send_t: record
    valid: boolean;
    kind: send_kind_t;
    entry: entry_t;
    output: output_t;
    token: token_t;
    stage: stage_t;
    ack: boolean;
  end;

  pick_t: record
    sched: boolean;
    sched_entry: entry_t;
    retry: boolean;
    retry_entry: entry_t;
    free: boolean;
    free_entry: entry_t;
  end;

  -- a staging cell can be read out for its send while the next cell fills it
  stage_rec_t: record
    beat: array[beat_t] of token_t;
    sending: boolean;
    filling: boolean;
    token: token_t;
  end;

  -- a dequeue request still owed beats by the ingress buffer
  ingress_rec_t: record
    stage: stage_t;
    token: token_t;
    wait: 0..LATENCY_MAX;
    beat: 0..BEATS;
  end;

  grant_t: record
    valid: boolean;
    output: output_t;
  end;

var
  phase: phase_t;
  slot_count: 0..WARMUP;

  -- every cell acked and a cell ready whenever staging is free; steady adds
  -- the longest ingress latency for every request
  clean: boolean;
  steady: boolean;
  missed: boolean;

  -- tracker
  entry: array[entry_t] of entry_rec_t;
  age_list: array[entry_t] of entry_t;
  age_count: count_t;
  sram: array[entry_t] of array[beat_t] of token_t;

  -- staging, and the requested cells in request order
  stage: array[stage_t] of stage_rec_t;
  stage_list: array[stage_t] of stage_t;
  stage_count: stage_count_t;
  ingress: array[stage_t] of ingress_rec_t;
  ingress_count: stage_count_t;

  -- ingress beat port register, written into staging a cycle later
  beat_valid: boolean;
  beat_stage: stage_t;
  beat_index: beat_t;
  beat_token: token_t;

  -- pipeline registers
  grant: grant_t;
  pick: pick_t;
  decision: send_t;
  current: send_t;
  previous: send_t;

  -- checking state
  outcome: array[entry_t] of outcome_t;
  spec_seen: array[entry_t] of 0..2;

-- helpers

procedure clear_send(var s: send_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := Free;
  undefine sram[e];
  outcome[e] := Idle;
  spec_seen[e] := 0;
end;

function token_used(t: token_t): boolean;
begin
  return
    (exists e: entry_t do entry[e].state != Free & entry[e].token = t end)
    | (exists e: entry_t do exists b: beat_t do
         !isundefined(sram[e][b]) & sram[e][b] = t end end)
    | (exists s: stage_t do
         (stage[s].filling & stage[s].token = t)
         | (exists b: beat_t do !isundefined(stage[s].beat[b]) & stage[s].beat[b] = t end)
       end)
    | (exists s: stage_t do s < stage_count & stage[stage_list[s]].token = t end)
    | (beat_valid & beat_token = t)
    | (decision.valid & decision.token = t)
    | (current.valid & current.token = t)
    | (previous.valid & previous.token = t);
end;

function stage_complete(s: stage_t): boolean;
begin
  return !stage[s].sending & !stage[s].filling
    & forall b: beat_t do !isundefined(stage[s].beat[b]) end;
end;

function stage_free(s: stage_t): boolean;
begin
  return !stage[s].filling
    & (stage[s].sending | forall b: beat_t do isundefined(stage[s].beat[b]) end)
    & !(exists k: stage_t do k < stage_count & stage_list[k] = s end);
end;

function any_stage_free(): boolean;
begin
  return exists s: stage_t do stage_free(s) end;
end;

-- ingress buffer: 0 no beat may come, 1 a beat may come, 2 a beat must come
function beat_due(): 0..2;
begin
  if ingress_count = 0 then
    return 0;
  end;
  if ingress[0].beat > 0 | ingress[0].wait = LATENCY_MAX then
    return 2;
  end;
  if ingress[0].wait >= 1 then
    return 1;
  end;
  return 0;
end;

function beat_choice_ok(present: boolean): boolean;
begin
  return (beat_due() = 2 -> present) & (beat_due() = 0 -> !present);
end;

-- retry SRAM window, beat b of a slot's send on the edge that starts c2+b;
-- a new beat leaves staging on that edge

procedure window(s: send_t; b: beat_t);
begin
  if s.valid then
    if s.kind = New then
      assert !isundefined(stage[s.stage].beat[b]) "staged beat missing when read";
      assert stage[s.stage].beat[b] = s.token "staged beat belongs to another cell";
      assert isundefined(sram[s.entry][b]) "SRAM cell slot overwritten while in use";
      sram[s.entry][b] := stage[s.stage].beat[b];
      undefine stage[s.stage].beat[b];
      if b = BEATS - 1 then
        stage[s.stage].sending := false;
      end;
    else
      assert !isundefined(sram[s.entry][b]) "resent beat read from an empty SRAM slot";
      assert sram[s.entry][b] = s.token "resent beat differs from the first send";
    end;
  end;
end;

-- ingress beat: the port register takes the beat on the pins, and the beat
-- it took a cycle before goes into staging after every read of the cycle

procedure ingress_beat(present: boolean);
var s: stage_t;
    b: beat_t;
begin
  if beat_valid then
    s := beat_stage;
    b := beat_index;
    assert isundefined(stage[s].beat[b]) "staged beat overwritten before it was read";
    stage[s].beat[b] := beat_token;
    if b = BEATS - 1 then
      stage[s].filling := false;
    end;
  end;
  undefine beat_stage;
  undefine beat_index;
  undefine beat_token;
  beat_valid := present;

  if present then
    s := ingress[0].stage;
    b := ingress[0].beat;
    if b = 0 & ingress[0].wait < LATENCY_MAX then
      steady := false;
    end;
    beat_stage := s;
    beat_index := b;
    beat_token := ingress[0].token;
    undefine ingress[0].wait;
    if b = BEATS - 1 then
      for k: stage_t do
        if k + 1 < ingress_count then
          ingress[k] := ingress[k + 1];
        end;
      end;
      undefine ingress[ingress_count - 1];
      ingress_count := ingress_count - 1;
    else
      ingress[0].beat := b + 1;
    end;
  end;
end;

procedure ingress_tick();
begin
  for k: stage_t do
    if k < ingress_count then
      if ingress[k].beat = 0 then
        assert ingress[k].wait < LATENCY_MAX "ingress latency above its bound";
        ingress[k].wait := ingress[k].wait + 1;
      end;
    end;
  end;
end;

-- dequeue request; the VOQ of the cell is chosen when it is sent, because
-- nothing before that depends on it

procedure dequeue(take: boolean);
var s: stage_t;
    t: token_t;
    found: boolean;
begin
  found := false;
  for k: stage_t do
    if !found & stage_free(k) then
      found := true;
      s := k;
    end;
  end;
  if found & !take then
    clean := false;
    steady := false;
  end;
  if found & take then
    found := false;
    for k: token_t do
      if !found & !token_used(k) then
        found := true;
        t := k;
      end;
    end;
    assert found "no token left";
    stage[s].filling := true;
    stage[s].token := t;
    stage_list[stage_count] := s;
    stage_count := stage_count + 1;
    ingress[ingress_count].stage := s;
    ingress[ingress_count].token := t;
    ingress[ingress_count].wait := 0;
    ingress[ingress_count].beat := 0;
    ingress_count := ingress_count + 1;
  end;
end;

-- tracker

procedure age_remove(e: entry_t);
var found: boolean;
begin
  found := false;
  for r: entry_t do
    if r < age_count then
      if age_list[r] = e then
        found := true;
      end;
      if found then
        if r + 1 < age_count then
          age_list[r] := age_list[r + 1];
        else
          undefine age_list[r];
        end;
      end;
    end;
  end;
  assert found "entry missing from age order";
  age_count := age_count - 1;
end;

procedure tracker_update(s: send_t);
begin
  if s.valid then
    assert entry[s.entry].state = Pending "answer for an entry not in flight";
    if s.ack then
      age_remove(s.entry);
      clear_entry(s.entry);
    else
      entry[s.entry].state := Nacked;
      entry[s.entry].resend := true;
    end;
  end;
end;

procedure retry_pick();
var e: entry_t;
begin
  undefine pick;
  pick.sched := false;
  pick.retry := false;
  pick.free := false;
  for r: entry_t do
    if r < age_count then
      e := age_list[r];
      if entry[e].state = Nacked then
        if !pick.sched & grant.valid then
          if entry[e].output = grant.output then
            pick.sched := true;
            pick.sched_entry := e;
          end;
        end;
        if !pick.retry & !entry[e].spec_used then
          pick.retry := true;
          pick.retry_entry := e;
        end;
      end;
    end;
  end;
  for f: entry_t do
    if !pick.free & entry[f].state = Free then
      pick.free := true;
      pick.free_entry := f;
    end;
  end;
end;

procedure send_entry(e: entry_t; kind: send_kind_t);
begin
  assert outcome[e] != Flight "entry sent while in flight";
  assert outcome[e] != Won "acknowledged cell sent again";
  assert outcome[e] = Lost "free entry resent";
  entry[e].state := Pending;
  decision.valid := true;
  decision.kind := kind;
  decision.entry := e;
  decision.output := entry[e].output;
  decision.token := entry[e].token;
end;

function new_cell_next(): boolean;
begin
  return !pick.sched & !pick.retry & pick.free
    & exists k: stage_t do k < stage_count & stage_complete(stage_list[k]) end;
end;

procedure decide(o: output_t);
var s: stage_t;
    found: boolean;
    e: entry_t;
begin
  clear_send(decision);
  if pick.sched then
    send_entry(pick.sched_entry, Sched);
  elsif pick.retry then
    entry[pick.retry_entry].spec_used := true;
    send_entry(pick.retry_entry, Retry);
  elsif pick.free then
    -- oldest complete cell in staging
    found := false;
    for k: stage_t do
      if !found & k < stage_count then
        if stage_complete(stage_list[k]) then
          found := true;
          s := stage_list[k];
          for r: stage_t do
            if r >= k & r + 1 < stage_count then
              stage_list[r] := stage_list[r + 1];
            end;
          end;
          undefine stage_list[stage_count - 1];
          stage_count := stage_count - 1;
        end;
      end;
    end;
    if found then
      e := pick.free_entry;
      assert entry[e].state = Free & outcome[e] = Idle "entry reused while in use";
      assert forall b: beat_t do isundefined(sram[e][b]) end "SRAM cell slot reused while in use";
      entry[e].state := Pending;
      entry[e].output := o;
      entry[e].token := stage[s].token;
      entry[e].spec_used := false;
      entry[e].resend := false;
      age_list[age_count] := e;
      age_count := age_count + 1;
      stage[s].sending := true;
      undefine stage[s].token;
      decision.valid := true;
      decision.kind := New;
      decision.entry := e;
      decision.output := entry[e].output;
      decision.token := entry[e].token;
      decision.stage := s;
    end;
  end;
  undefine pick;
end;

-- checks of a decision against what the resolver has told

procedure check_decision();
var waiting: boolean;
begin
  if grant.valid then
    waiting := exists e: entry_t do
      outcome[e] = Lost & entry[e].output = grant.output
    end;
    if waiting then
      assert decision.valid & decision.kind = Sched & decision.output = grant.output
        "granted nacked entry not sent";
    end;
  end;
  if decision.valid & decision.kind = Sched then
    assert grant.valid & decision.output = grant.output "scheduled send without a grant";
  end;
  -- a cell that came early lets the port run one slot ahead once, and a
  -- late one then costs that slot back
  if clean & slot_count = WARMUP & !decision.valid then
    assert !steady "slot without a cell at the longest ingress latency";
    assert !missed "second slot without a cell while nothing collides";
    missed := true;
  end;
end;

-- request register at c0

procedure request(s: send_t);
begin
  if s.valid then
    outcome[s.entry] := Flight;
    if s.kind = Retry then
      assert spec_seen[s.entry] < 2 "speculative resend count overflow";
      spec_seen[s.entry] := spec_seen[s.entry] + 1;
      assert spec_seen[s.entry] <= 1 "second speculative resend of one cell";
    end;
  end;
end;

startstate
begin
  phase := 0;
  slot_count := 0;
  clean := true;
  steady := true;
  missed := false;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine age_list;
  age_count := 0;
  for s: stage_t do
    undefine stage[s];
    stage[s].sending := false;
    stage[s].filling := false;
  end;
  undefine stage_list;
  stage_count := 0;
  undefine ingress;
  ingress_count := 0;
  beat_valid := false;
  undefine beat_stage;
  undefine beat_index;
  undefine beat_token;
  undefine grant;
  grant.valid := false;
  undefine pick;
  clear_send(decision);
  clear_send(current);
  clear_send(previous);
end;

-- one firing is one clock cycle of one port; the resolver, the matcher and
-- the ingress buffer are its environment

-- every cycle the ingress may present a beat, and in cycle DEQ_CYCLE the
-- pick may issue a dequeue request

function env_ok(d: boolean; present: boolean): boolean;
begin
  return beat_choice_ok(present)
    & (!d | (phase = DEQ_CYCLE & any_stage_free()));
end;

procedure end_of_cycle(d: boolean; present: boolean);
begin
  ingress_beat(present);
  if phase = DEQ_CYCLE then
    dequeue(d);
  end;
  ingress_tick();
end;

-- c0 of this slot, c4 of the previous one: the previous slot's answer and
-- grant are in their port registers, and the tracker takes the answer; a
-- grant for an output that no entry holds is the same as none
ruleset g: 0..OUTPUTS; d: boolean; present: boolean do
  rule "c0"
    phase = 0 & env_ok(d, present)
    & (g = OUTPUTS | exists e: entry_t do entry[e].state != Free & entry[e].output = g end)
  ==>
  begin
    if slot_count < WARMUP then
      slot_count := slot_count + 1;
    end;
    window(previous, 3);
    tracker_update(previous);
    clear_send(previous);
    undefine grant;
    grant.valid := g < OUTPUTS;
    if g < OUTPUTS then
      grant.output := g;
    end;
    end_of_cycle(d, present);
    phase := 1;
  end;
end;

-- c1, c5 of the previous slot: retry pick
ruleset d: boolean; present: boolean do
  rule "c1"
    phase = 1 & env_ok(d, present)
  ==>
  begin
    window(current, 0);
    retry_pick();
    end_of_cycle(d, present);
    phase := 2;
  end;
end;

-- c2, c6 of the previous slot: arbitration, and the send decision for the
-- next slot with the output of a new cell
ruleset ack: boolean; o: output_t; d: boolean; present: boolean do
  rule "c2"
    phase = 2 & env_ok(d, present)
    & (current.valid | !ack)
    & (o = 0 | new_cell_next())
  ==>
  begin
    window(current, 1);
    if current.valid then
      current.ack := ack;
      if !ack then
        clean := false;
        steady := false;
      end;
    end;
    decide(o);
    check_decision();
    end_of_cycle(d, present);
    phase := 3;
  end;
end;

-- c3, c7 of the previous slot: the answer is on the pins, and the request
-- register takes the decision
ruleset d: boolean; present: boolean do
  rule "c3"
    phase = 3 & env_ok(d, present)
  ==>
  begin
    window(current, 2);
    if current.valid then
      if current.ack then
        outcome[current.entry] := Won;
      else
        outcome[current.entry] := Lost;
      end;
    end;
    previous := current;
    current := decision;
    clear_send(decision);
    request(current);
    end_of_cycle(d, present);
    phase := 0;
  end;
end;

invariant "tracker agrees with the resolver's answers"
  forall e: entry_t do
    (entry[e].state = Free -> outcome[e] = Idle)
    & (entry[e].state = Nacked -> outcome[e] = Lost)
  end;

invariant "age order lists exactly the occupied entries"
  forall e: entry_t do
    (entry[e].state != Free) = (exists r: entry_t do r < age_count & age_list[r] = e end)
  end;

-- reachability, so that a property above cannot hold for want of a case

cover "a staging cell refills while its cell is sent"
  exists s: stage_t do stage[s].sending & stage[s].filling end;

cover "a new beat lands one cycle behind the read of the cell before"
  exists s: stage_t do stage[s].sending & stage[s].filling
    & exists b: beat_t do b + 1 < BEATS
      & !isundefined(stage[s].beat[b]) & stage[s].beat[b] = stage[s].token
      & !isundefined(stage[s].beat[b + 1]) & stage[s].beat[b + 1] != stage[s].token
    end
  end;

cover "a scheduled send is decided"
  phase = 3 & decision.valid & decision.kind = Sched;

cover "a grant is not used"
  phase = 3 & grant.valid & !(decision.valid & decision.kind = Sched);

cover "every entry is busy"
  age_count = ENTRIES;

cover "an entry waits for a grant"
  exists e: entry_t do entry[e].state = Nacked & entry[e].spec_used end;

cover "the port runs a slot ahead and gives it back"
  missed;
