-- request protocol of the core ports, request switches and banks, message by message

-- variants, set with cpp -D
#ifndef USE_WINDOW
#define USE_WINDOW true
#endif
#ifndef USE_HEAD
#define USE_HEAD true
#endif
#ifndef USE_LEAD
#define USE_LEAD true
#endif
#ifndef ARBITER
#define ARBITER 0
#endif
#ifndef PERIODIC
#define PERIODIC 0
#endif
#ifndef CHECK_REPLAYS
#define CHECK_REPLAYS PERIODIC
#endif
#ifndef REPLAY_BOUND
#define REPLAY_BOUND 3
#endif
#ifndef CHECK_LIVENESS
#define CHECK_LIVENESS 0
#endif
#ifndef QUEUE_SLOTS
#define QUEUE_SLOTS 1
#endif
#ifndef CORE1_ENTRIES
#define CORE1_ENTRIES 1
#endif
#ifndef CORE0_BANK1
#define CORE0_BANK1 true
#endif

const
  CORES : 3;
  BANKS : 2;
  ENTRIES : 2;
  INPUTS : 2;
  AGE_MAX : 3;

  -- the issue register and the link hold one message each, as the design moves one per cycle
  QUEUE_DEPTH : QUEUE_SLOTS;
  WINDOW_MAX : 4;

  WINDOW_ON : USE_WINDOW;
  HEAD_ON : USE_HEAD;
  LEAD_ON : USE_LEAD;

  -- 0 oldest first and round robin among equal ages, 1 round robin only, 2 any contender
  AGE_ON : ARBITER = 0;
  POINTER_ON : ARBITER != 2;
  FREE_ARBITER : ARBITER = 2;

  -- core 2 meets the others at stage 2 only, and stands for a periodic stream when set
  SECOND_ENTRIES : CORE1_ENTRIES;
  CORE0_READS_BANK1 : CORE0_BANK1;
  PERIODIC_CORE : 2;
#if PERIODIC
  PERIODIC_ON : true;
#else
  PERIODIC_ON : false;
#endif

#if CHECK_REPLAYS
  REPLAYS_CHECKED : true;
  REPLAY_CAP : REPLAY_BOUND + 1;
#else
  REPLAYS_CHECKED : false;
  REPLAY_CAP : 0;
#endif

type
  core_t : 0..CORES-1;
  bank_t : 0..BANKS-1;
  entry_t : 0..ENTRIES-1;
  count_t : 0..ENTRIES;
  input_t : 0..INPUTS-1;
  mask_t : 1..3;
  stage_t : 1..2;
  age_t : 0..AGE_MAX;
  replay_t : 0..REPLAY_CAP;
  window_t : 0..WINDOW_MAX;
  depth_t : 0..QUEUE_DEPTH;
  bit_t : 0..1;

  entry_state_t : enum { Free, Waiting, Flying };
  request_kind_t : enum { Request, WindowEnd };
  result_kind_t : enum { Grant, Nack };

  -- data is the write data, or the value that a checked read must return
  entry_r : record
    state : entry_state_t;
    bank : bank_t;
    write : boolean;
    data : bit_t;
    age : age_t;
    rank : entry_t;
    lead : boolean;
    replays : replay_t;
    reached : boolean;
  end;

  request_r : record
    kind : request_kind_t;
    core : core_t;
    entry : entry_t;
    bank : bank_t;
    write : boolean;
    data : bit_t;
    head : boolean;
    age : age_t;
    stage : stage_t;
  end;

  queue_r : record
    count : depth_t;
    slot : array[0..QUEUE_DEPTH-1] of request_r;
  end;

  result_r : record
    kind : result_kind_t;
    stage : stage_t;
  end;

  response_r : record
    value : bit_t;
    expect : bit_t;
  end;

  response_queue_r : record
    count : count_t;
    slot : array[entry_t] of response_r;
  end;

  issued_r : record
    count : count_t;
    slot : array[entry_t] of entry_t;
  end;

  port_r : record
    entry : array[entry_t] of entry_r;
    issued : issued_r;
    result : array[entry_t] of result_r;
    outstanding : count_t;
    path : queue_r;
    responses : response_queue_r;
  end;

  requests_t : array[input_t] of request_r;
  flags_t : array[input_t] of boolean;

var
  port : array[core_t] of port_r;
  link : queue_r;
  stage1_window : array[input_t] of window_t;
  stage1_pointer : input_t;
  stage2_window : array[input_t] of array[bank_t] of window_t;
  stage2_pointer : array[bank_t] of input_t;
  memory : array[bank_t] of bit_t;
  written : array[bank_t] of bit_t;

-- queues

procedure push(var q : queue_r; m : request_r);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_r);
begin
  for n : 0..QUEUE_DEPTH-1 do
    if n + 1 < q.count then
      q.slot[n] := q.slot[n + 1];
    end;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

function has_room(q : queue_r) : boolean;
begin
  return q.count < QUEUE_DEPTH;
end;

function carries_request(q : queue_r) : boolean;
begin
  return q.count > 0 & q.slot[0].kind != WindowEnd;
end;

function carries_end(q : queue_r) : boolean;
begin
  return q.count > 0 & q.slot[0].kind = WindowEnd;
end;

-- replay buffer

function held(c : core_t; k : entry_t) : boolean;
begin
  return port[c].entry[k].state != Free;
end;

function older(c : core_t; j : entry_t; k : entry_t) : boolean;
begin
  return held(c, j) & held(c, k) & port[c].entry[j].rank < port[c].entry[k].rank;
end;

function older_to_bank(c : core_t; j : entry_t; k : entry_t) : boolean;
begin
  return older(c, j, k) & port[c].entry[j].bank = port[c].entry[k].bank;
end;

function entry_count(c : core_t) : count_t;
begin
  return c = 0 ? ENTRIES : (c = 1 ? SECOND_ENTRIES : 1);
end;

function has_free(c : core_t) : boolean;
begin
  return exists k : entry_t do !held(c, k) & k < entry_count(c) endexists;
end;

function held_count(c : core_t) : count_t;
var n : count_t;
begin
  n := 0;
  for k : entry_t do
    if held(c, k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(c : core_t; k : entry_t) : boolean;
begin
  return port[c].entry[k].state = Waiting
       & forall j : entry_t do
           older_to_bank(c, j, k)
           -> (port[c].entry[j].state = Flying & !port[c].entry[j].lead)
         endforall;
end;

function oldest_eligible(c : core_t) : entry_t;
var winner : entry_t;
    found : boolean;
begin
  found := false;
  winner := 0;
  for k : entry_t do
    if eligible(c, k) & (!found | port[c].entry[k].rank < port[c].entry[winner].rank) then
      winner := k;
      found := true;
    end;
  end;
  return winner;
end;

function periodic(c : core_t) : boolean;
begin
  return PERIODIC_ON & c = PERIODIC_CORE;
end;

procedure release(c : core_t; k : entry_t);
begin
  for j : entry_t do
    if older(c, k, j) then
      port[c].entry[j].rank := port[c].entry[j].rank - 1;
    end;
  end;
  undefine port[c].entry[k];
  port[c].entry[k].state := Free;
end;

-- switch outcomes

procedure send_result(m : request_r; kind : result_kind_t; stage : stage_t);
begin
  assert port[m.core].entry[m.entry].state = Flying "result for an entry that is not in flight";
  assert isundefined(port[m.core].result[m.entry].kind) "second result for one issue";
  port[m.core].result[m.entry].kind := kind;
  if kind = Nack then
    port[m.core].result[m.entry].stage := stage;
  end;
end;

procedure open_window(var window : window_t);
begin
  assert window < WINDOW_MAX "window count overflow";
  window := window + 1;
end;

procedure close_window(var window : window_t);
begin
  assert window > 0 "window end without an open window";
  window := window - 1;
end;

-- oldest first, then round robin from the pointer
function pick(contender : flags_t; requests : requests_t; pointer : input_t; choice : input_t) : input_t;
var best : age_t;
    winner : input_t;
    found : boolean;
    i : input_t;
begin
  if FREE_ARBITER then
    return contender[choice] ? choice : 1 - choice;
  end;

  best := 0;
  if AGE_ON then
    for n : input_t do
      if contender[n] & requests[n].age > best then
        best := requests[n].age;
      end;
    end;
  end;
  found := false;
  winner := pointer;
  i := pointer;
  for step := 1 to INPUTS do
    if !found & contender[i] & requests[i].age = best then
      winner := i;
      found := true;
    end;
    i := (i + 1) % INPUTS;
  end;
  assert found "no contender";
  return winner;
end;

function window_nacks(m : request_r; window : window_t) : boolean;
begin
  return WINDOW_ON & window > 0 & !(HEAD_ON & m.head);
end;

-- bank access and its checks

procedure reach_bank(m : request_r);
var response : response_r;
begin
  alias p : port[m.core] do
    assert !p.entry[m.entry].reached "request reaches its bank twice";
    for j : entry_t do
      if older_to_bank(m.core, j, m.entry) then
        assert p.entry[j].reached "order per core and bank";
      end;
    end;
    p.entry[m.entry].reached := true;

    undefine response;
    if m.write then
      memory[m.bank] := m.data;
    elsif !isundefined(m.data) then
      response.value := memory[m.bank];
      response.expect := m.data;
    end;
    assert p.responses.count < ENTRIES "response queue overflow";
    p.responses.slot[p.responses.count] := response;
    p.responses.count := p.responses.count + 1;
  end;
end;

-- stage 2 input 0 is the link from stage 1, input 1 the path of core 2

function stage2_queue(i : input_t) : queue_r;
begin
  return i = 0 ? link : port[PERIODIC_CORE].path;
end;

procedure stage2_pop(i : input_t);
begin
  if i = 0 then
    pop(link);
  else
    pop(port[PERIODIC_CORE].path);
  end;
end;

startstate
begin
  for c : core_t do
    undefine port[c];
    for k : entry_t do
      port[c].entry[k].state := Free;
    end;
    port[c].issued.count := 0;
    port[c].outstanding := 0;
    port[c].path.count := 0;
    port[c].responses.count := 0;
  end;
  undefine link;
  link.count := 0;
  for i : input_t do
    stage1_window[i] := 0;
    for b : bank_t do
      stage2_window[i][b] := 0;
    end;
  end;
  stage1_pointer := 0;
  for b : bank_t do
    stage2_pointer[b] := 0;
    memory[b] := 0;
    written[b] := 0;
  end;
end;

-- core port

-- core 0 is the only writer, of bank 0, and its reads of bank 0 are checked;
-- the other cores read bank 0 only, and no core waits on more responses than it has entries
function may_request(c : core_t; b : bank_t; w : boolean) : boolean;
begin
  return c = 0 ? (b = 0 | (!w & CORE0_READS_BANK1)) : (!w & b = 0);
end;

ruleset c : core_t; b : bank_t; w : boolean do
rule "accept"
  may_request(c, b, w)
  & port[c].outstanding < entry_count(c)
  & has_free(c)
==>
var k : entry_t;
begin
  k := 0;
  while held(c, k) do
    k := k + 1;
  end;

  alias e : port[c].entry[k] do
    undefine e;
    e.state := Waiting;
    e.bank := b;
    e.write := w;
    e.age := 0;
    e.rank := held_count(c) - 1;
    e.lead := false;
    e.replays := 0;
    e.reached := false;
    if w then
      written[b] := 1 - written[b];
      e.data := written[b];
    elsif c = 0 & b = 0 then
      e.data := written[b];
    end;
  end;
  port[c].outstanding := port[c].outstanding + 1;
end;
end;

ruleset c : core_t do
rule "issue"
  has_room(port[c].path)
  & exists k : entry_t do eligible(c, k) endexists
==>
var k : entry_t;
    m : request_r;
begin
  k := oldest_eligible(c);
  alias e : port[c].entry[k] do
    undefine m;
    m.kind := Request;
    m.core := c;
    m.entry := k;
    m.bank := e.bank;
    m.write := e.write;
    if !isundefined(e.data) then
      m.data := e.data;
    end;
    m.head := !exists j : entry_t do older_to_bank(c, j, k) endexists;
    m.age := e.age;
    e.state := Flying;
  end;
  push(port[c].path, m);
  port[c].issued.slot[port[c].issued.count] := k;
  port[c].issued.count := port[c].issued.count + 1;
end;
end;

-- results come back in issue order, because the nack path has one fixed latency
ruleset c : core_t do
rule "result"
  port[c].issued.count > 0
  & !isundefined(port[c].result[port[c].issued.slot[0]].kind)
  & (port[c].result[port[c].issued.slot[0]].kind = Grant | has_room(port[c].path))
==>
var k : entry_t;
    r : result_r;
    m : request_r;
begin
  k := port[c].issued.slot[0];
  r := port[c].result[k];
  undefine port[c].result[k];
  for n : entry_t do
    if n + 1 < port[c].issued.count then
      port[c].issued.slot[n] := port[c].issued.slot[n + 1];
    end;
  end;
  undefine port[c].issued.slot[port[c].issued.count - 1];
  port[c].issued.count := port[c].issued.count - 1;

  alias e : port[c].entry[k] do
    assert e.state = Flying "result for an entry that is not in flight";
    if r.kind = Grant then
      assert e.reached "grant before the bank access";
      release(c, k);
    else
      assert !e.reached "nack after the bank access";
      e.state := Waiting;
      -- a replay takes 11 cycles, so the age grows by one or two prescaler units;
      -- the model always adds one
      if AGE_ON & !periodic(c) & e.age < AGE_MAX then
        e.age := e.age + 1;
      end;
      if e.replays < REPLAY_CAP then
        e.replays := e.replays + 1;
      end;
      e.lead := LEAD_ON & !exists j : entry_t do older_to_bank(c, j, k) endexists;

      -- the window of the nacking stage ends for the requests issued after this point,
      -- so a marker takes that point down the request path in order
      undefine m;
      m.kind := WindowEnd;
      m.core := c;
      m.bank := e.bank;
      m.stage := r.stage;
      push(port[c].path, m);
    end;
  end;
end;
end;

ruleset c : core_t do
rule "response"
  port[c].responses.count > 0
==>
var r : response_r;
begin
  r := port[c].responses.slot[0];
  for n : entry_t do
    if n + 1 < port[c].responses.count then
      port[c].responses.slot[n] := port[c].responses.slot[n + 1];
    end;
  end;
  undefine port[c].responses.slot[port[c].responses.count - 1];
  port[c].responses.count := port[c].responses.count - 1;

  assert port[c].outstanding > 0 "response without a request";
  port[c].outstanding := port[c].outstanding - 1;
  if !isundefined(r.expect) then
    assert r.value = r.expect "read does not return the last write of its core";
  end;
end;
end;

-- stage 1, cores 0 and 1 on inputs 0 and 1, one output towards both banks

ruleset i : input_t do
rule "stage 1 window end"
  carries_end(port[i].path)
  & (port[i].path.slot[0].stage = 1 | has_room(link))
==>
begin
  if port[i].path.slot[0].stage = 1 then
    close_window(stage1_window[i]);
  else
    push(link, port[i].path.slot[0]);
  end;
  pop(port[i].path);
end;
end;

-- the mask selects the inputs whose requests meet in one cycle
ruleset mask : mask_t; choice : input_t do
rule "stage 1 arbitration"
  (choice = 0 | (FREE_ARBITER & mask = 3))
  & has_room(link)
  & forall i : input_t do ((mask >> i) % 2 = 1) -> carries_request(port[i].path) endforall
==>
var requests : requests_t;
    contender : flags_t;
    winner : input_t;
    any : boolean;
begin
  any := false;
  for i : input_t do
    contender[i] := false;
    undefine requests[i];
    if (mask >> i) % 2 = 1 then
      requests[i] := port[i].path.slot[0];
      pop(port[i].path);
      if window_nacks(requests[i], stage1_window[i]) then
        send_result(requests[i], Nack, 1);
        open_window(stage1_window[i]);
      else
        contender[i] := true;
        any := true;
      end;
    end;
  end;

  if any then
    winner := pick(contender, requests, stage1_pointer, choice);
    if POINTER_ON then
      stage1_pointer := (winner + 1) % INPUTS;
    end;
    push(link, requests[winner]);
    for i : input_t do
      if contender[i] & i != winner then
        send_result(requests[i], Nack, 1);
        open_window(stage1_window[i]);
      end;
    end;
  end;
end;
end;

-- stage 2, the link on input 0 and core 2 on input 1, one output per bank;
-- it stands for the last stage of the design, because the middle stage adds no collision here

ruleset i : input_t do
rule "stage 2 window end"
  carries_end(stage2_queue(i))
==>
var q : queue_r;
    m : request_r;
begin
  q := stage2_queue(i);
  m := q.slot[0];
  assert m.stage = 2 "stage 1 window end at stage 2";
  close_window(stage2_window[i][m.bank]);
  stage2_pop(i);
end;
end;

ruleset mask : mask_t; choice : input_t do
rule "stage 2 arbitration"
  (choice = 0 | (FREE_ARBITER & mask = 3))
  & forall i : input_t do ((mask >> i) % 2 = 1) -> carries_request(stage2_queue(i)) endforall
==>
var requests : requests_t;
    contender : flags_t;
    winner : input_t;
    any : boolean;
    q : queue_r;
begin
  for i : input_t do
    undefine requests[i];
    if (mask >> i) % 2 = 1 then
      q := stage2_queue(i);
      requests[i] := q.slot[0];
      stage2_pop(i);
    end;
  end;

  for b : bank_t do
    any := false;
    for i : input_t do
      contender[i] := false;
      if (mask >> i) % 2 = 1 then
        if requests[i].bank = b then
          if window_nacks(requests[i], stage2_window[i][b]) then
            send_result(requests[i], Nack, 2);
            open_window(stage2_window[i][b]);
          else
            contender[i] := true;
            any := true;
          end;
        end;
      end;
    end;

    if any then
      winner := pick(contender, requests, stage2_pointer[b], choice);
      if POINTER_ON then
        stage2_pointer[b] := (winner + 1) % INPUTS;
      end;
      reach_bank(requests[winner]);
      send_result(requests[winner], Grant, 2);
      for i : input_t do
        if contender[i] & i != winner then
          send_result(requests[i], Nack, 2);
          open_window(stage2_window[i][b]);
        end;
      end;
    end;
  end;
end;
end;

-- properties

function before_bank(c : core_t) : count_t;
var n : count_t;
begin
  n := 0;
  for k : entry_t do
    if held(c, k) & !port[c].entry[k].reached then
      n := n + 1;
    end;
  end;
  return n;
end;

-- every accepted request is held short of its bank or has exactly one response on its way
invariant "one response per accepted request"
  forall c : core_t do
    port[c].outstanding = before_bank(c) + port[c].responses.count
  endforall;

invariant "replay bound"
  REPLAYS_CHECKED ->
  forall c : core_t do
    forall k : entry_t do
      (!periodic(c) & held(c, k)) -> port[c].entry[k].replays <= REPLAY_BOUND
    endforall
  endforall;

invariant "results only for flying entries"
  forall c : core_t do
    forall k : entry_t do
      !isundefined(port[c].result[k].kind) -> port[c].entry[k].state = Flying
    endforall
  endforall;

#if CHECK_LIVENESS
liveness "every core can drain"
  forall c : core_t do
    forall k : entry_t do
      port[c].entry[k].state = Free
    endforall
  endforall;
#endif
