-- Each rule is one edge of one clock, and every flop of that domain takes its
-- next value from the values before the edge. The two clocks interleave
-- freely. The first flop of a synchroniser whose input has just changed may
-- keep its old value for one edge, so a level crosses in one or two edges.

const
  ACCESSES: 3;                          -- host accesses in one run
  RESETS: 2;                            -- resets of each side in one run
  BRIDGE_RESET: 0;                      -- 0 clock loss, 1 stretched, 2 any length
  CORE_RESET: 0;                        -- 0 seen by the core view, 1 any length
  PLANT: 0;                             -- planted bug, 0 for none
  SPLITS: (PLANT = 3 ? 7 : 0);          -- decision flops that may disagree

type
  access_t: 1..ACCESSES;
  fields_t: 0..ACCESSES;                -- 0 is a mix of two accesses
  count_t: 0..ACCESSES;
  budget_t: 0..RESETS;
  outcome_t: enum {NONE, OK, IN_RESET, ABANDONED};
  bridge_state_t: enum {U_IDLE, U_PEND, U_WAIT};
  core_state_t: enum {C_IDLE, C_BUSY, C_DONE};
  split_t: 0..SPLITS;                   -- 1 state, 2 request, 4 done

  sync_t: record
    meta: boolean;
    sync: boolean;
    late: boolean;                      -- first flop kept its old value
  end;

var
  -- BRIDGE DOMAIN
  usb_rst: boolean;
  bridge_state: bridge_state_t;
  req_level: boolean;
  hold: fields_t;                       -- no reset
  hold_fresh: boolean;                  -- changed since the last core edge
  core_run: sync_t;
  ready_s: sync_t;
  ack_s: sync_t;
  core_running: boolean;                -- bridge reset only
  core_ready: boolean;                  -- bridge reset only

  -- CORE DOMAIN
  core_rst: boolean;
  core_state: core_state_t;
  ready_level: boolean;
  ack_level: boolean;
  req_s: sync_t;
  m_fields: fields_t;                   -- no reset
  answer: fields_t;                     -- no reset

  -- HOST AND CHECKS
  b_access: access_t;                   -- undefined while no access is open
  issued: count_t;
  outcome: array [access_t] of outcome_t;
  performed: array [access_t] of boolean;
  overlap: array [access_t] of boolean; -- a core reset met the access
  bridge_resets: budget_t;
  core_resets: budget_t;

-- SYNCHRONISERS

procedure step_sync(var s: sync_t; input: boolean; keep: boolean);
begin
  s.sync := s.meta;
  if s.meta != input & keep & !s.late then
    s.late := true;
  else
    s.meta := input;
    s.late := false;
  endif;
end;

procedure clear_sync(var s: sync_t; value: boolean);
begin
  s.meta := value;
  s.sync := value;
  s.late := false;
end;

-- CHECKS

procedure finish(result: outcome_t);
begin
  if isundefined(b_access) then
    error "answer with no access open";
  endif;
  assert outcome[b_access] = NONE "access answered twice";
  if result = IN_RESET then
    assert overlap[b_access] "IN_RESET with no core reset during the access";
  endif;
  if result = OK then
    assert answer = b_access "answer belongs to another access";
  endif;
  outcome[b_access] := result;
  undefine b_access;
end;

procedure perform(fields: fields_t);
begin
  if isundefined(fields) then
    error "core performed an access that was never issued";
  endif;
  assert fields != 0 "core performed an access with mixed fields";
  assert !performed[fields] "access performed twice";
  assert outcome[fields] = NONE | outcome[fields] = ABANDONED "access performed after its answer";
  for later: access_t do
    if later > fields then
      assert !performed[later] "access performed after a later one";
    endif;
  endfor;
  performed[fields] := true;
end;

-- A bridge reset that follows a clock loss asserts and releases only after
-- the core has caught up with the frozen request, because the USB clock has
-- then been stopped for far longer than a core access. A stretched reset may
-- assert at any time but releases only after the core has caught up.
function core_settled(): boolean;
begin
  return core_rst
       | (req_s.meta = req_level & req_s.sync = req_level & !req_s.late
          & ((core_state = C_DONE & req_s.sync)
             | (core_state = C_IDLE & ready_level != req_s.sync)));
end;

-- BRIDGE DECISION

procedure decide(start: boolean; in_reset: boolean; ready_seen: boolean; ack_seen: boolean;
                 var next_state: bridge_state_t; var next_request: boolean;
                 var result: outcome_t);
begin
  next_state := bridge_state;
  next_request := req_level;
  result := NONE;

  switch bridge_state
  case U_IDLE:
    if start then
      if in_reset then
        result := IN_RESET;
      else
        next_state := U_PEND;
      endif;
    endif;
  case U_PEND:
    if in_reset then
      next_state := U_IDLE;
      result := IN_RESET;
    elsif ready_seen & (!ack_seen | PLANT = 2) then
      next_state := U_WAIT;
      next_request := true;
    endif;
  case U_WAIT:
    if ack_seen then
      next_state := U_IDLE;
      next_request := false;
      result := OK;
    elsif !ready_seen then
      next_state := U_IDLE;
      next_request := false;
      result := IN_RESET;
    endif;
  endswitch;
end;

-- CORE RESET

procedure assert_core_reset();
begin
  core_resets := core_resets + 1;
  core_rst := true;
  core_state := C_IDLE;
  ready_level := false;
  ack_level := false;
  clear_sync(req_s, PLANT != 1);
  clear_sync(core_run, false);
  clear_sync(ready_s, false);
  if !isundefined(b_access) then
    overlap[b_access] := true;
  endif;
end;

-- BRIDGE EDGE
-- A core reset that lands on the edge clears the synchronisers inside the
-- setup window of the flops that read them, so each of those flops takes
-- either the value before the clear or the cleared one, independently of the
-- others. With PLANT 3 the decision reads the synchronisers directly, so
-- bridge_state, req_level and done with its status are the flops that may
-- disagree.

procedure bridge_edge(start: boolean; keep_run: boolean; keep_ready: boolean;
                      keep_ack: boolean; lands: boolean;
                      running_cleared: boolean; ready_cleared: boolean; split: split_t);
var
  in_reset: boolean;
  ready_seen: boolean;
  ack_seen: boolean;
  run_before: boolean;
  ready_before: boolean;
  next_state: bridge_state_t;
  next_request: boolean;
  result: outcome_t;
  cleared_state: bridge_state_t;
  cleared_request: boolean;
  cleared_result: outcome_t;
begin
  -- core view
  if PLANT = 3 then
    in_reset := !core_run.sync;
    ready_seen := ready_s.sync;
  else
    in_reset := !core_running;
    ready_seen := core_ready;
  endif;
  ack_seen := ack_s.sync;
  run_before := core_run.sync;
  ready_before := ready_s.sync;

  -- synchronisers
  if !core_rst then
    step_sync(core_run, true, keep_run);
  endif;
  if !core_rst then
    step_sync(ready_s, ready_level, keep_ready);
  endif;
  step_sync(ack_s, ack_level, keep_ack);
  core_running := run_before & !running_cleared;
  core_ready := ready_before & !ready_cleared;

  -- host start
  if start then
    issued := issued + 1;
    b_access := issued;
    overlap[b_access] := core_rst | in_reset | !run_before;
    hold := b_access;
    hold_fresh := true;
  endif;

  -- bridge state
  if lands & !isundefined(b_access) then
    overlap[b_access] := true;
  endif;
  decide(start, in_reset, ready_seen, ack_seen, next_state, next_request, result);
  if split != 0 then
    decide(start, true, false, ack_seen, cleared_state, cleared_request, cleared_result);
    if split % 2 = 1 then
      next_state := cleared_state;
    endif;
    if split / 2 % 2 = 1 then
      next_request := cleared_request;
    endif;
    if split / 4 = 1 then
      result := cleared_result;
    endif;
  endif;
  bridge_state := next_state;
  req_level := next_request;
  if result != NONE then
    finish(result);
  endif;

  if lands then
    assert_core_reset();
  endif;
end;

ruleset start: boolean; keep_run: boolean; keep_ready: boolean; keep_ack: boolean do
rule "usb_clk edge"
  !usb_rst
  & (start -> (bridge_state = U_IDLE & isundefined(b_access) & issued < ACCESSES))
==>
begin
  bridge_edge(start, keep_run, keep_ready, keep_ack, false, false, false, 0);
end;
endruleset;

ruleset start: boolean; keep_ack: boolean; running_cleared: boolean; ready_cleared: boolean;
        split: split_t do
rule "usb_clk edge as the core reset asserts"
  !usb_rst & !core_rst & core_resets < RESETS
  & (start -> (bridge_state = U_IDLE & isundefined(b_access) & issued < ACCESSES))
==>
begin
  bridge_edge(start, false, false, keep_ack, true, running_cleared, ready_cleared, split);
end;
endruleset;

-- CORE EDGE

ruleset unit_ack: boolean; keep_req: boolean do
rule "core_clk edge"
  !core_rst & (unit_ack -> core_state = C_BUSY)
==>
var
  req_seen: boolean;
begin
  req_seen := req_s.sync;
  step_sync(req_s, req_level, keep_req);

  switch core_state
  case C_IDLE:
    if !ready_level then
      if !req_seen then
        ready_level := true;
      endif;
    elsif req_seen then
      if hold_fresh then
        m_fields := 0;
      else
        m_fields := hold;
      endif;
      perform(m_fields);
      core_state := C_BUSY;
    endif;
  case C_BUSY:
    if unit_ack then
      answer := m_fields;
      ack_level := true;
      core_state := C_DONE;
    endif;
  case C_DONE:
    if !req_seen then
      ack_level := false;
      core_state := C_IDLE;
    endif;
  endswitch;

  hold_fresh := false;
end;
endruleset;

-- RESETS

rule "core reset asserts"
  !core_rst & core_resets < RESETS
==>
begin
  assert_core_reset();
end;

-- The transmit sequencer holds every core reset for many bridge cycles, so
-- by default it releases only once the core view registers have taken it.
rule "core reset releases"
  core_rst & (CORE_RESET = 1 | (!core_running & !core_ready))
==>
begin
  core_rst := false;
end;

rule "bridge reset asserts"
  !usb_rst & bridge_resets < RESETS & (BRIDGE_RESET != 0 | core_settled())
==>
begin
  bridge_resets := bridge_resets + 1;
  usb_rst := true;
  bridge_state := U_IDLE;
  req_level := false;
  clear_sync(ready_s, false);
  clear_sync(ack_s, true);
  core_running := false;
  core_ready := false;
  if !isundefined(b_access) then
    outcome[b_access] := ABANDONED;
    undefine b_access;
  endif;
end;

rule "bridge reset releases"
  usb_rst & (BRIDGE_RESET = 2 | core_settled())
==>
begin
  usb_rst := false;
end;

-- END OF RUN

function quiet(): boolean;
begin
  return issued = ACCESSES & isundefined(b_access) & !usb_rst & !core_rst
       & bridge_state = U_IDLE & core_state = C_IDLE & ready_level & !ack_level
       & !req_s.meta & !req_s.sync & core_run.sync & ready_s.sync & !ack_s.sync
       & core_running & core_ready;
end;

rule "run finished"
  quiet()
==>
begin
end;

startstate
begin
  usb_rst := false;
  bridge_state := U_IDLE;
  req_level := false;
  undefine hold;
  hold_fresh := false;
  clear_sync(core_run, false);
  clear_sync(ready_s, false);
  clear_sync(ack_s, true);
  core_running := false;
  core_ready := false;

  core_rst := false;
  core_state := C_IDLE;
  ready_level := false;
  ack_level := false;
  clear_sync(req_s, true);
  undefine m_fields;
  undefine answer;

  undefine b_access;
  issued := 0;
  for a: access_t do
    outcome[a] := NONE;
    performed[a] := false;
    overlap[a] := false;
  endfor;
  bridge_resets := 0;
  core_resets := 0;
end;

-- PROPERTIES

invariant "request only while waiting"
  req_level -> (bridge_state = U_WAIT & !usb_rst);

invariant "acknowledge only after an access"
  ack_level -> core_state = C_DONE;

invariant "no access left open in U_IDLE"
  bridge_state = U_IDLE -> isundefined(b_access);

liveness "every run can finish"
  quiet();

cover "OK after a core reset"
  core_resets > 0 & exists a: access_t do outcome[a] = OK endexists;

cover "IN_RESET for an access the core performed"
  exists a: access_t do outcome[a] = IN_RESET & performed[a] endexists;

cover "abandoned access performed"
  exists a: access_t do outcome[a] = ABANDONED & performed[a] endexists;
