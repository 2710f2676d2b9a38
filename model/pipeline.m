-- core ports, request switches and banks, cycle by cycle

#ifndef ENTRY_COUNT
#define ENTRY_COUNT 2
#endif
#ifndef CORE0_BANK_COUNT
#define CORE0_BANK_COUNT 1
#endif
#ifndef USE_CORE0_WRITES
#define USE_CORE0_WRITES true
#endif
#ifndef USE_CORE1
#define USE_CORE1 true
#endif
#ifndef USE_CORE2
#define USE_CORE2 true
#endif
#ifndef COMPETITOR_ENTRY_COUNT
#define COMPETITOR_ENTRY_COUNT 1
#endif
#ifndef COMPETITOR_BANK_COUNT
#define COMPETITOR_BANK_COUNT 1
#endif
#ifndef USE_PERIODIC
#define USE_PERIODIC false
#endif
#ifndef PERIODIC_ANY_PHASE
#define PERIODIC_ANY_PHASE false
#endif
#ifndef PERIODIC_PERIOD
#define PERIODIC_PERIOD 8
#endif
#ifndef USE_AGE
#define USE_AGE true
#endif
#ifndef AGE_LIMIT
#define AGE_LIMIT 7
#endif
#ifndef TOP_COUNT
#define TOP_COUNT 3
#endif
#ifndef REPLAY_LIMIT
#define REPLAY_LIMIT 3
#endif
#ifndef WAIT_LIMIT
#define WAIT_LIMIT 40
#endif
#ifndef USE_WINDOW
#define USE_WINDOW true
#endif
#ifndef WINDOW_LENGTH
#define WINDOW_LENGTH 9
#endif
#ifndef USE_RESERVATION
#define USE_RESERVATION !USE_AGE
#endif
#ifndef USE_LEAD
#define USE_LEAD true
#endif
#ifndef USE_NACK_BYPASS
#define USE_NACK_BYPASS true
#endif
#ifndef USE_LATE_REPLAY
#define USE_LATE_REPLAY true
#endif
#ifndef WINDOW_NACK_RESERVES
#define WINDOW_NACK_RESERVES true
#endif
#ifndef RESERVE_EXCLUSIVE
#define RESERVE_EXCLUSIVE false
#endif
#ifndef RESERVE_BY_SOURCE
#define RESERVE_BY_SOURCE true
#endif
#ifndef USE_TOKEN
#define USE_TOKEN USE_AGE
#endif
#ifndef USE_PASSES
#define USE_PASSES true
#endif
#ifndef SLOT_COUNT
#define SLOT_COUNT 24
#endif
#ifndef TOKEN_LEAD_CYCLES
#define TOKEN_LEAD_CYCLES 11
#endif
#ifndef AGE_SATURATION
#define AGE_SATURATION (USE_TOKEN ? AGE_LIMIT - 1 : AGE_LIMIT)
#endif
#ifndef HOLD_LIMIT
#define HOLD_LIMIT AGE_LIMIT
#endif
#ifndef USE_DISABLED_BANK
#define USE_DISABLED_BANK false
#endif

const
  CORES : 3;
  ENTRIES : ENTRY_COUNT;
  CORE0_BANKS : CORE0_BANK_COUNT;
  CORE0_WRITES : USE_CORE0_WRITES;
  CORE1_ON : USE_CORE1;
  CORE2_ON : USE_CORE2;
  COMPETITOR_ENTRIES : COMPETITOR_ENTRY_COUNT;
  COMPETITOR_BANKS : COMPETITOR_BANK_COUNT;
  BANKS : 2;
  MAX_COUNT : TOP_COUNT;
  AGE_ON : USE_AGE;
  MAX_AGE : AGE_LIMIT;
  SATURATION : AGE_SATURATION;
  HOLD_BOUND : HOLD_LIMIT;
  AGE_UNIT : 8;
  WINDOW : WINDOW_LENGTH;

  -- stage 1 has inputs 0 and 1 (cores 0 and 1), stage 3 adds input 2 (periodic source)
  INPUTS : 3;
  NONE : 3;
  STAGE1_INPUTS : 2;
  PERIODIC_INPUT : 2;
  PERIODIC_SOURCE : 3;
  PERIODIC_ON : USE_PERIODIC;
  PERIOD : PERIODIC_PERIOD;
  ANY_PHASE : PERIODIC_ANY_PHASE;

  -- shift-register position, in cycles after the issue edge
  DEPTH : 10;
  STAGE1_POSITION : 0;
  STAGE3_POSITION : 5;
  BANK_POSITION : 6;
  NACK_POSITION : 9;

  REPLAY_BOUND : REPLAY_LIMIT;
  WAIT_BOUND : WAIT_LIMIT;
  WINDOW_ON : USE_WINDOW;
  RESERVATION_ON : USE_RESERVATION;
  LEAD_ON : USE_LEAD;
  NACK_BYPASS : USE_NACK_BYPASS;
  LATE_REPLAY : USE_LATE_REPLAY;
  WINDOW_RESERVES : WINDOW_NACK_RESERVES;
  SOURCE_RESERVE : RESERVE_BY_SOURCE;
  EXCLUSIVE_RESERVE : RESERVE_EXCLUSIVE;

  -- slot counter, whose low bits are the age prescaler
  TOKEN_ON : USE_TOKEN;
  PASSES_ON : USE_PASSES;
  SLOTS : TOKEN_ON ? SLOT_COUNT : AGE_UNIT;
  TOKEN_LEAD : TOKEN_LEAD_CYCLES;
  CHOSEN : 2 * ENTRIES - 1;

  -- the stage-3 output of bank 1 can be held disabled for a whole run
  DISABLED_ON : USE_DISABLED_BANK;
  DISABLED_BANK : 1;

type
  core_t : 0..CORES-1;
  source_t : 0..CORES;
  entry_t : 0..ENTRIES-1;
  new_entry_t : 0..ENTRIES;
  bank_t : 0..BANKS-1;
  bit_t : 0..1;
  count_t : 0..MAX_COUNT;
  age_t : 0..MAX_AGE;
  hold_t : 0..HOLD_BOUND;
  slot_t : 0..SLOTS-1;
  choices_t : 0..CHOSEN;
  replay_t : 0..REPLAY_BOUND;
  wait_t : 0..WAIT_BOUND;
  position_t : 0..DEPTH-1;
  input_t : 0..INPUTS-1;
  width_t : 1..INPUTS;
  link_t : 0..1;
  choice_t : 0..NONE;
  window_t : 0..WINDOW;
  phase_t : 0..PERIOD-1;

  -- 0 is no request, else 2*bank + write + 1
  arrival_t : 0..2*BANKS;

  entry_state_t : enum { Free, Waiting, Flying };

  -- data is the write data, or for a read of core 0 the value it must return;
  -- every write of core 0 inverts the word, so a write out of order always shows
  entry_r : record
    state : entry_state_t;
    bank : bank_t;
    write : boolean;
    data : bit_t;
    count : count_t;
    age : hold_t;
    lead : boolean;
    replays : replay_t;
    waited : wait_t;
    reached : boolean;
    passed : boolean;
    token : boolean;
    choices : choices_t;
  end;

  slot_r : record
    valid : boolean;
    entry : entry_t;
    age : age_t;
    head : boolean;
    nacked : boolean;
  end;

  output_r : record
    pointer : input_t;
    reserve : choice_t;
    reserve_source : source_t;
  end;

  -- priority is the replay count, or the age when arbitration is by age
  request_r : record
    present : boolean;
    source : source_t;
    count : count_t;
    priority : age_t;
  end;

  requests_t : array[input_t] of request_r;
  flags_t : array[input_t] of boolean;

var
  buffer : array[core_t] of array[entry_t] of entry_r;
  flight : array[core_t] of array[position_t] of slot_r;
  stage1 : output_r;
  stage1_window : array[link_t] of window_t;
  stage3 : array[bank_t] of output_r;
  stage3_window : array[link_t] of array[bank_t] of window_t;
  memory : array[bank_t] of bit_t;
  shadow : array[bank_t] of bit_t;

  periodic_phase : phase_t;
  periodic_count : count_t;
  periodic_replays : replay_t;
  periodic_age : age_t;
  slot_counter : slot_t;

  -- set between a clock edge and the acceptance of the requests of that cycle
  accepting : boolean;
  accept_ready : array[core_t] of boolean;
  accept_bypass : array[core_t] of array[bank_t] of boolean;
  accept_head : array[core_t] of array[bank_t] of boolean;

-- replay buffer

function entry_limit(c : core_t) : entry_t;
begin
  return c = 0 ? ENTRIES - 1 : COMPETITOR_ENTRIES - 1;
end;

function held(c : core_t; k : entry_t) : boolean;
begin
  return buffer[c][k].state != Free;
end;

-- held entries fill the buffer from index 0 in acceptance order
function older(c : core_t; j : entry_t; k : entry_t) : boolean;
begin
  return held(c, j) & held(c, k) & j < k;
end;

function same_bank(c : core_t; j : entry_t; k : entry_t) : boolean;
begin
  return buffer[c][j].bank = buffer[c][k].bank;
end;

function held_count(c : core_t) : new_entry_t;
var n : new_entry_t;
begin
  n := 0;
  for k : entry_t do
    if held(c, k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function oldest_to_bank(c : core_t; k : entry_t) : boolean;
begin
  return !exists j : entry_t do older(c, j, k) & same_bank(c, j, k) endexists;
end;

function oldest_waiting(c : core_t; k : entry_t) : boolean;
begin
  return !exists j : entry_t do
           older(c, j, k) & same_bank(c, j, k) & buffer[c][j].state = Waiting
         endexists;
end;

function nack_arriving(c : core_t; k : entry_t) : boolean;
begin
  return flight[c][NACK_POSITION].valid
       & flight[c][NACK_POSITION].entry = k
       & flight[c][NACK_POSITION].nacked;
end;

-- the nack of the request issued at edge e is used by the issue select of cycle e+9
function waiting_now(c : core_t; k : entry_t) : boolean;
begin
  return buffer[c][k].state = Waiting | (NACK_BYPASS & nack_arriving(c, k));
end;

function flying_now(c : core_t; k : entry_t) : boolean;
begin
  return buffer[c][k].state = Flying & !(NACK_BYPASS & nack_arriving(c, k));
end;

-- an entry confirmed in this cycle no longer makes a new request a non-head
function released_now(c : core_t; k : entry_t) : boolean;
begin
  return flight[c][NACK_POSITION].valid
       & flight[c][NACK_POSITION].entry = k
       & !flight[c][NACK_POSITION].nacked;
end;

function lead_now(c : core_t; k : entry_t) : boolean;
begin
  return held(c, k)
       & (buffer[c][k].lead
          | (LEAD_ON & NACK_BYPASS & nack_arriving(c, k) & oldest_to_bank(c, k)));
end;

-- k = ENTRIES stands for a request arriving in this cycle
function bank_clear(c : core_t; k : new_entry_t; b : bank_t) : boolean;
begin
  return forall j : entry_t do
           (held(c, j) & buffer[c][j].bank = b & (k = ENTRIES ? true : older(c, j, k)))
           -> (flying_now(c, j) & !lead_now(c, j))
         endforall;
end;

function eligible(c : core_t; k : entry_t) : boolean;
begin
  -- as in the RTL, a nacked entry blocks its bank at once and replays a cycle later
  return waiting_now(c, k) & !(LATE_REPLAY & nack_arriving(c, k))
       & bank_clear(c, k, buffer[c][k].bank);
end;

procedure release(c : core_t; k : entry_t);
begin
  for j : entry_t do
    if j >= k & j < ENTRIES - 1 then
      buffer[c][j] := buffer[c][j + 1];
    end;
  end;
  undefine buffer[c][ENTRIES - 1];
  buffer[c][ENTRIES - 1].state := Free;
  for a : position_t do
    if flight[c][a].valid & flight[c][a].entry > k then
      flight[c][a].entry := flight[c][a].entry - 1;
    end;
  end;
end;

function disabled_path(b : bank_t) : boolean;
begin
  return DISABLED_ON & b = DISABLED_BANK;
end;

-- token

-- model cores 0, 1 and 2 stand for cores 0, 1 and 4 of the block
function token_slot(c : core_t) : slot_t;
begin
  return c = 2 ? 4 : c;
end;

function token_now(c : core_t) : boolean;
begin
  return TOKEN_ON & slot_counter = token_slot(c);
end;

function choice_now(c : core_t) : boolean;
begin
  return TOKEN_ON & slot_counter = (token_slot(c) + SLOTS - TOKEN_LEAD) % SLOTS;
end;

function token_entry(c : core_t; k : entry_t) : boolean;
begin
  return held(c, k) & buffer[c][k].token;
end;

-- no older entry to its bank is held, not counting one confirmed in this cycle
function chain_head(c : core_t; k : entry_t) : boolean;
begin
  return held(c, k) & !released_now(c, k)
       & !exists j : entry_t do
            older(c, j, k) & same_bank(c, j, k) & !released_now(c, j)
          endexists;
end;

-- choices that an entry may see go to others while it is held
function choice_limit(c : core_t) : choices_t;
begin
  return 2 * (entry_limit(c) + 1) - 2;
end;

function arrival_allowed(c : core_t; a : arrival_t) : boolean;
begin
  if a = 0 then
    return true;
  end;
  if !accept_ready[c] then
    return false;
  end;
  if c = 0 then
    return (a - 1) / 2 < CORE0_BANKS & (CORE0_WRITES | (a - 1) % 2 = 0);
  end;
  return (c = 1 ? CORE1_ON : CORE2_ON) & (a - 1) % 2 = 0 & (a - 1) / 2 < COMPETITOR_BANKS;
end;

-- request switch output

function next_input(i : input_t; width : width_t) : input_t;
begin
  return i + 1 = width ? 0 : i + 1;
end;

procedure arbitrate(width : width_t;
                    requests : requests_t;
                    window_nacked : flags_t;
                    var output : output_r;
                    var grant : flags_t);
var winner : choice_t;
    i : input_t;
    free : boolean;
begin
  for n : input_t do
    grant[n] := false;
  end;
  winner := NONE;

  -- highest priority first, round robin among equal priorities
  if RESERVATION_ON & output.reserve != NONE
     & requests[output.reserve].present
     & (!SOURCE_RESERVE | requests[output.reserve].source = output.reserve_source) then
    winner := output.reserve;
  elsif RESERVATION_ON & output.reserve != NONE & EXCLUSIVE_RESERVE then
    winner := NONE;
  else
    i := output.pointer;
    for step := 1 to width do
      if requests[i].present then
        if winner = NONE then
          winner := i;
        elsif requests[i].priority > requests[winner].priority then
          winner := i;
        end;
      end;
      i := next_input(i, width);
    end;
  end;

  free := output.reserve = NONE;
  if winner != NONE then
    grant[winner] := true;
    output.pointer := next_input(winner, width);
    if output.reserve = winner & requests[winner].count = MAX_COUNT
       & (!SOURCE_RESERVE | requests[winner].source = output.reserve_source) then
      output.reserve := NONE;
      undefine output.reserve_source;
      free := true;
    end;
  end;

  -- reserve for the first nacked request at the top count
  if RESERVATION_ON & free then
    i := output.pointer;
    for step := 1 to width do
      if output.reserve = NONE
         & ((requests[i].present & !grant[i]) | (WINDOW_RESERVES & window_nacked[i]))
         & requests[i].count = MAX_COUNT then
        output.reserve := i;
        output.reserve_source := requests[i].source;
      end;
      i := next_input(i, width);
    end;
  end;
end;

function live(c : core_t; position : position_t) : boolean;
begin
  return flight[c][position].valid & !flight[c][position].nacked;
end;

procedure clear_requests(var requests : requests_t; var window_nacked : flags_t);
begin
  for i : input_t do
    requests[i].present := false;
    requests[i].source := 0;
    requests[i].count := 0;
    requests[i].priority := 0;
    window_nacked[i] := false;
  end;
end;

-- an open window nacks a request that is not a head before arbitration
procedure present_request(c : core_t; position : position_t; window_open : boolean;
                          var request : request_r; var window_nacked : boolean);
begin
  request.source := c;
  request.count := buffer[c][flight[c][position].entry].count;
  request.priority := AGE_ON ? flight[c][position].age : request.count;
  window_nacked := window_open & !flight[c][position].head;
  request.present := !window_nacked;
end;

procedure step_window(var window : window_t; nacked : boolean);
begin
  if nacked then
    window := WINDOW;
  elsif window > 0 then
    window := window - 1;
  end;
end;

ruleset phase : phase_t do
startstate "reset"
begin
  for c : core_t do
    for k : entry_t do
      undefine buffer[c][k];
      buffer[c][k].state := Free;
    end;
    for a : position_t do
      undefine flight[c][a];
      flight[c][a].valid := false;
    end;
  end;

  stage1.pointer := 0;
  stage1.reserve := NONE;
  undefine stage1.reserve_source;
  for i : link_t do
    stage1_window[i] := 0;
  end;

  for b : bank_t do
    stage3[b].pointer := 0;
    stage3[b].reserve := NONE;
    undefine stage3[b].reserve_source;
    for i : link_t do
      stage3_window[i][b] := 0;
    end;
    memory[b] := 0;
    shadow[b] := 0;
  end;

  -- the cores may start in any cycle, so one phase of the periodic source
  -- covers every phase relative to them but only one relative to the prescaler
  periodic_phase := PERIODIC_ON & ANY_PHASE ? phase : 0;
  periodic_count := 0;
  periodic_replays := 0;
  periodic_age := 0;
  slot_counter := 0;

  accepting := false;
  undefine accept_ready;
  undefine accept_bypass;
  undefine accept_head;
end;
end;

rule "clock edge"
  !accepting
==>
var
  issue_old : array[core_t] of boolean;
  issue_token : array[core_t] of boolean;
  issue_entry : array[core_t] of entry_t;
  choice_made : array[core_t] of boolean;
  choice_entry : array[core_t] of entry_t;
  new_pass : array[core_t] of boolean;
  nack_now : array[core_t] of array[position_t] of boolean;
  requests : requests_t;
  window_nacked : flags_t;
  grant : flags_t;
  slot : slot_r;
  k : entry_t;
  stage3_core : array[link_t] of core_t;
  nacked_pair : array[link_t] of array[bank_t] of boolean;
  accessed : array[bank_t] of boolean;
  periodic_present : boolean;
begin
  -- issue select, the token entry in the token cycle, else the oldest eligible
  -- entry that is not waiting for its token
  for c : core_t do
    issue_old[c] := false;
    issue_token[c] := false;
    undefine issue_entry[c];
    if token_now(c) then
      for k2 : entry_t do
        if token_entry(c, k2) then
          assert eligible(c, k2) "token entry not eligible in its token cycle";
          issue_old[c] := true;
          issue_token[c] := true;
          issue_entry[c] := k2;
        end;
      end;
    end;
    for k2 : entry_t do
      if !issue_old[c] & eligible(c, k2) & !token_entry(c, k2) then
        issue_old[c] := true;
        issue_entry[c] := k2;
      end;
    end;

    -- token choice, oldest chain head whose pass flag is clear
    choice_made[c] := false;
    new_pass[c] := false;
    undefine choice_entry[c];
    if choice_now(c) then
      new_pass[c] := !PASSES_ON
                   | !exists k2 : entry_t do chain_head(c, k2) & !buffer[c][k2].passed endexists;
      for k2 : entry_t do
        if !choice_made[c] & chain_head(c, k2) & (new_pass[c] | !buffer[c][k2].passed) then
          choice_made[c] := true;
          choice_entry[c] := k2;
        end;
      end;
    end;
    for a : position_t do
      nack_now[c][a] := false;
    end;

    -- the oldest waiting request to a bank can issue unless a lead to that bank is flying
    for k2 : entry_t do
      if buffer[c][k2].state = Waiting & oldest_waiting(c, k2) then
        assert eligible(c, k2)
               | exists j : entry_t do
                   older(c, j, k2) & same_bank(c, j, k2) & buffer[c][j].lead
                 endexists
               "circular wait in the core port";
      end;
    end;
  end;

  -- what a request accepted in this cycle will get
  for c : core_t do
    accept_ready[c] := !held(c, entry_limit(c));
    for b : bank_t do
      accept_bypass[c][b] := !issue_old[c] & bank_clear(c, ENTRIES, b);
      accept_head[c][b] := !exists j : entry_t do
                             held(c, j) & buffer[c][j].bank = b & !released_now(c, j)
                           endexists;
    end;
  end;

  -- stage 1
  clear_requests(requests, window_nacked);
  for i : link_t do
    if live(i, STAGE1_POSITION) then
      present_request(i, STAGE1_POSITION, WINDOW_ON & stage1_window[i] > 0,
                      requests[i], window_nacked[i]);
    end;
  end;
  arbitrate(STAGE1_INPUTS, requests, window_nacked, stage1, grant);
  for i : link_t do
    if live(i, STAGE1_POSITION) & !grant[i] then
      assert !(TOKEN_ON & flight[i][STAGE1_POSITION].age = MAX_AGE) "token request nacked";
      nack_now[i][STAGE1_POSITION] := true;
    end;
    step_window(stage1_window[i], live(i, STAGE1_POSITION) & !grant[i]);
  end;

  -- stage 3
  assert !(live(0, STAGE3_POSITION) & live(1, STAGE3_POSITION)) "two requests on one stage-3 input";
  stage3_core[0] := live(1, STAGE3_POSITION) ? 1 : 0;
  stage3_core[1] := 2;
  periodic_present := PERIODIC_ON & periodic_phase = 0;
  for b : bank_t do
    clear_requests(requests, window_nacked);
    for i : link_t do
      nacked_pair[i][b] := false;
      if live(stage3_core[i], STAGE3_POSITION) then
        if buffer[stage3_core[i]][flight[stage3_core[i]][STAGE3_POSITION].entry].bank = b then
          present_request(stage3_core[i], STAGE3_POSITION, WINDOW_ON & stage3_window[i][b] > 0,
                          requests[i], window_nacked[i]);
        end;
      end;
    end;
    if periodic_present & b = 0 then
      requests[PERIODIC_INPUT].present := true;
      requests[PERIODIC_INPUT].source := PERIODIC_SOURCE;
      requests[PERIODIC_INPUT].count := periodic_count;
      requests[PERIODIC_INPUT].priority := AGE_ON ? periodic_age : periodic_count;
    end;
    if DISABLED_ON & b = DISABLED_BANK then
      for n : input_t do
        grant[n] := false;
      end;
    else
      arbitrate(INPUTS, requests, window_nacked, stage3[b], grant);
    end;
    for i : link_t do
      if live(stage3_core[i], STAGE3_POSITION) then
        if buffer[stage3_core[i]][flight[stage3_core[i]][STAGE3_POSITION].entry].bank = b & !grant[i] then
          assert !(TOKEN_ON & flight[stage3_core[i]][STAGE3_POSITION].age = MAX_AGE & !disabled_path(b))
                 "token request nacked";
          nack_now[stage3_core[i]][STAGE3_POSITION] := true;
          nacked_pair[i][b] := true;
        end;
      end;
    end;
    if periodic_present & b = 0 then
      if grant[PERIODIC_INPUT] then
        periodic_count := 0;
        periodic_replays := 0;
        periodic_age := 0;
      else
        if periodic_count < MAX_COUNT then
          periodic_count := periodic_count + 1;
        end;
        assert periodic_replays < REPLAY_BOUND "replay bound exceeded by the periodic source";
        periodic_replays := periodic_replays + 1;
      end;
    end;
  end;
  for b : bank_t do
    for i : link_t do
      step_window(stage3_window[i][b], nacked_pair[i][b]);
    end;
  end;
  if PERIODIC_ON then
    periodic_phase := periodic_phase + 1 = PERIOD ? 0 : periodic_phase + 1;
  end;

  -- entries count prescaler wraps since acceptance, and the issued age saturates
  if AGE_ON then
    if slot_counter % AGE_UNIT = AGE_UNIT - 1 then
      for c : core_t do
        for k2 : entry_t do
          if held(c, k2) then
            if !disabled_path(buffer[c][k2].bank) then
              assert buffer[c][k2].age < HOLD_BOUND "request held through more prescaler periods than the hold limit";
              buffer[c][k2].age := buffer[c][k2].age + 1;
            elsif buffer[c][k2].age < HOLD_BOUND then
              buffer[c][k2].age := buffer[c][k2].age + 1;
            end;
          end;
        end;
      end;
      if PERIODIC_ON & periodic_replays > 0 & periodic_age < SATURATION then
        periodic_age := periodic_age + 1;
      end;
    end;
  end;

  -- banks
  for b : bank_t do
    accessed[b] := false;
  end;
  for c : core_t do
    if live(c, BANK_POSITION) then
      k := flight[c][BANK_POSITION].entry;
      assert !accessed[buffer[c][k].bank] "two requests at one bank in one cycle";
      accessed[buffer[c][k].bank] := true;
      assert !buffer[c][k].reached "request reached its bank twice";
      assert forall j : entry_t do
               (older(c, j, k) & same_bank(c, j, k)) -> buffer[c][j].reached
             endforall "requests of one core reached a bank out of acceptance order";
      if buffer[c][k].write then
        memory[buffer[c][k].bank] := buffer[c][k].data;
      elsif c = 0 then
        assert memory[buffer[c][k].bank] = buffer[c][k].data "read did not return the last write";
      end;
      buffer[c][k].reached := true;
    end;
  end;

  -- core port edge
  for c : core_t do
    slot := flight[c][NACK_POSITION];
    if slot.valid then
      k := slot.entry;
      if slot.nacked then
        assert !buffer[c][k].reached "nacked request reached its bank";
        if !disabled_path(buffer[c][k].bank) then
          assert buffer[c][k].replays < REPLAY_BOUND "replay bound exceeded";
          buffer[c][k].replays := buffer[c][k].replays + 1;
        end;
        if buffer[c][k].count < MAX_COUNT then
          buffer[c][k].count := buffer[c][k].count + 1;
        end;
        if LEAD_ON & oldest_to_bank(c, k) then
          buffer[c][k].lead := true;
        end;
        buffer[c][k].state := Waiting;
      else
        assert buffer[c][k].reached "request released without reaching its bank";
        release(c, k);
        if issue_old[c] & issue_entry[c] > k then
          issue_entry[c] := issue_entry[c] - 1;
        end;
        if choice_made[c] & choice_entry[c] > k then
          choice_entry[c] := choice_entry[c] - 1;
        end;
      end;
    end;

    for a := DEPTH - 1 to 1 by -1 do
      flight[c][a] := flight[c][a - 1];
      if nack_now[c][a - 1] then
        flight[c][a].nacked := true;
      end;
    end;
    undefine flight[c][0];
    flight[c][0].valid := false;

    for k2 : entry_t do
      if buffer[c][k2].state = Waiting & !(issue_old[c] & issue_entry[c] = k2)
         & !disabled_path(buffer[c][k2].bank) then
        assert buffer[c][k2].waited < WAIT_BOUND "wait bound exceeded";
        buffer[c][k2].waited := buffer[c][k2].waited + 1;
      end;
    end;

    if issue_old[c] then
      buffer[c][issue_entry[c]].state := Flying;
      buffer[c][issue_entry[c]].waited := 0;
      flight[c][0].valid := true;
      flight[c][0].entry := issue_entry[c];
      if !AGE_ON then
        flight[c][0].age := 0;
      elsif issue_token[c] then
        flight[c][0].age := MAX_AGE;
      elsif buffer[c][issue_entry[c]].age > SATURATION then
        flight[c][0].age := SATURATION;
      else
        flight[c][0].age := buffer[c][issue_entry[c]].age;
      end;
      flight[c][0].head := oldest_to_bank(c, issue_entry[c]);
      flight[c][0].nacked := false;
    end;

    -- the token entry leaves normal issue from the next cycle to its token cycle
    if token_now(c) | choice_now(c) then
      for k2 : entry_t do
        if held(c, k2) then
          buffer[c][k2].token := false;
        end;
      end;
    end;
    if choice_now(c) then
      for k2 : entry_t do
        if held(c, k2) then
          if new_pass[c] then
            buffer[c][k2].passed := false;
          end;
          if !(choice_made[c] & choice_entry[c] = k2) & buffer[c][k2].choices != CHOSEN
             & !disabled_path(buffer[c][k2].bank) then
            assert buffer[c][k2].choices < choice_limit(c) "token choice bound exceeded";
            buffer[c][k2].choices := buffer[c][k2].choices + 1;
          end;
        end;
      end;
      if choice_made[c] then
        buffer[c][choice_entry[c]].passed := true;
        buffer[c][choice_entry[c]].token := true;
        buffer[c][choice_entry[c]].choices := CHOSEN;
      end;
    end;
  end;

  if AGE_ON | TOKEN_ON then
    slot_counter := slot_counter + 1 = SLOTS ? 0 : slot_counter + 1;
  end;

  accepting := true;
end;

-- requests accepted in the cycle just evaluated take their entries at the same edge
ruleset arrival0 : arrival_t; arrival1 : arrival_t; arrival2 : arrival_t do
rule "accept"
  accepting
  & arrival_allowed(0, arrival0)
  & arrival_allowed(1, arrival1)
  & arrival_allowed(2, arrival2)
==>
var
  arrival : array[core_t] of arrival_t;
  bank : bank_t;
  k : entry_t;
begin
  arrival[0] := arrival0;
  arrival[1] := arrival1;
  arrival[2] := arrival2;

  for c : core_t do
    if arrival[c] != 0 then
      k := held_count(c);
      bank := (arrival[c] - 1) / 2;
      buffer[c][k].bank := bank;
      buffer[c][k].write := (arrival[c] - 1) % 2 = 1;
      if c = 0 then
        if buffer[c][k].write then
          shadow[bank] := 1 - shadow[bank];
        end;
        buffer[c][k].data := shadow[bank];
      end;
      buffer[c][k].count := 0;
      buffer[c][k].age := 0;
      buffer[c][k].lead := false;
      buffer[c][k].replays := 0;
      buffer[c][k].waited := 0;
      buffer[c][k].reached := false;
      buffer[c][k].passed := TOKEN_ON;
      buffer[c][k].token := false;
      buffer[c][k].choices := 0;
      if accept_bypass[c][bank] then
        buffer[c][k].state := Flying;
        flight[c][0].valid := true;
        flight[c][0].entry := k;
        flight[c][0].age := 0;
        flight[c][0].head := accept_head[c][bank];
        flight[c][0].nacked := false;
      else
        buffer[c][k].state := Waiting;
      end;
    end;
  end;

  accepting := false;
  undefine accept_ready;
  undefine accept_bypass;
  undefine accept_head;
end;
end;

invariant "in-flight slots point at flying entries"
  forall c : core_t do forall a : position_t do
    flight[c][a].valid -> buffer[c][flight[c][a].entry].state = Flying
  endforall endforall;

invariant "every flying entry has a slot"
  forall c : core_t do forall k : entry_t do
    buffer[c][k].state = Flying
    -> exists a : position_t do flight[c][a].valid & flight[c][a].entry = k endexists
  endforall endforall;

invariant "held entries are packed from index 0"
  forall c : core_t do forall k : entry_t do
    (k > 0 & held(c, k)) -> held(c, k - 1)
  endforall endforall;
