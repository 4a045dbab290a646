const
  SLOTS: 2;
  STRIPES: 2;
  LINES: 2;
  HOSTS: 2;
  RUNS: 2;                    -- fresh allocations in one run of the model
  FAULT: 0;                   -- planted fault for make model-faults, 0 for none

type
  slot_t: scalarset(SLOTS);
  stripe_t: scalarset(STRIPES);
  line_t: 0..LINES-1;
  host_t: scalarset(HOSTS);
  run_t: 0..RUNS;
  kind_t: enum { PATROL, REBUILD };
  lineset_t: array [line_t] of boolean;

  entry_t: record
    valid: boolean;
    kind: kind_t;
    overwritten: boolean;
    writing: boolean;
    stripe: stripe_t;
  end;

  -- engine and scheduler to lock
  lock_op_t: enum { ALLOC, COMMIT, WRITE_DONE, FREE };
  lock_msg_t: record
    op: lock_op_t;
    slot: slot_t;
    stripe: stripe_t;
    kind: kind_t;
    reread: boolean;
  end;
  lock_count_t: 0..4;

  -- lock to host
  answer_t: record
    host: host_t;
    hold: boolean;
  end;
  host_count_t: 0..HOSTS;

  -- engine to scheduler (command port)
  cmd_op_t: enum { READ, WRITE };
  cmd_t: record
    op: cmd_op_t;
    slot: slot_t;
    line: line_t;
  end;
  cmd_count_t: 0..SLOTS;

  -- lock and scheduler to one engine slot
  reply_op_t: enum { DATA, COMMIT_OK, COMMIT_REFUSED, ACCEPTED };
  inbox_count_t: 0..2;

  engine_phase_t: enum { E_IDLE, E_SETTLE, E_READ, E_OUTCOME, E_COMMIT, E_WRITE };
  engine_t: record
    phase: engine_phase_t;
    stripe: stripe_t;
    kind: kind_t;
    reread: boolean;
    pending: lineset_t;
    line: line_t;
    settle: array [host_t] of boolean;    -- go answers that must reach the scheduler before the read
    allocated: boolean;                   -- the lock has taken this allocation
    read_done: boolean;
    stale: boolean;
    stale_line: lineset_t;
  end;

  host_phase_t: enum { H_IDLE, H_ASK, H_HELD, H_GO, H_DONE };
  host_rec_t: record
    phase: host_phase_t;
    stripe: stripe_t;
    lines: lineset_t;
    held: boolean;
  end;

var
  entry: array [slot_t] of entry_t;
  lock_queue: array [0..3] of lock_msg_t;
  lock_count: lock_count_t;
  request_queue: array [0..HOSTS-1] of host_t;
  request_count: host_count_t;
  answer_queue: array [0..HOSTS-1] of answer_t;
  answer_count: host_count_t;
  cmd_queue: array [0..SLOTS-1] of cmd_t;
  cmd_count: cmd_count_t;
  inbox: array [slot_t] of array [0..1] of reply_op_t;
  inbox_count: array [slot_t] of inbox_count_t;
  engine: array [slot_t] of engine_t;
  host: array [host_t] of host_rec_t;
  go_pending: array [host_t] of boolean;
  unaccepted: array [slot_t] of boolean;       -- committed write not yet at the scheduler
  unaccepted_stripe: array [slot_t] of stripe_t;
  runs: run_t;
  media_stale: array [stripe_t] of lineset_t;
  ownership_error: boolean;
  order_error: boolean;

-- QUEUES

procedure push_lock(op: lock_op_t; k: slot_t);
begin
  assert lock_count < 4 "lock input queue overflow";
  lock_queue[lock_count].op := op;
  lock_queue[lock_count].slot := k;
  lock_count := lock_count + 1;
end;

procedure pop_lock();
begin
  for i: 0..2 do
    if i + 1 < lock_count then
      lock_queue[i] := lock_queue[i + 1];
    end;
  end;
  lock_count := lock_count - 1;
  undefine lock_queue[lock_count];
end;

procedure push_reply(k: slot_t; op: reply_op_t);
begin
  if inbox_count[k] = 2 then
    error "engine inbox overflow";
  end;
  inbox[k][inbox_count[k]] := op;
  inbox_count[k] := inbox_count[k] + 1;
end;

procedure pop_reply(k: slot_t);
begin
  if inbox_count[k] = 2 then
    inbox[k][0] := inbox[k][1];
  end;
  inbox_count[k] := inbox_count[k] - 1;
  undefine inbox[k][inbox_count[k]];
end;

procedure push_cmd(op: cmd_op_t; k: slot_t; l: line_t);
begin
  if cmd_count = SLOTS then
    error "command queue overflow";
  end;
  cmd_queue[cmd_count].op := op;
  cmd_queue[cmd_count].slot := k;
  if op = WRITE then
    cmd_queue[cmd_count].line := l;
  end;
  cmd_count := cmd_count + 1;
end;

procedure pop_cmd();
begin
  for i: 0..SLOTS-2 do
    if i + 1 < cmd_count then
      cmd_queue[i] := cmd_queue[i + 1];
    end;
  end;
  cmd_count := cmd_count - 1;
  undefine cmd_queue[cmd_count];
end;

function any_pending(p: lineset_t): boolean;
begin
  return exists l: line_t do p[l] end;
end;

function first_pending(p: lineset_t): line_t;
begin
  for l: line_t do
    if p[l] then
      return l;
    end;
  end;
  error "no pending line";
end;

function stripe_busy(s: stripe_t): boolean;
begin
  return exists k: slot_t do engine[k].phase != E_IDLE & engine[k].stripe = s end;
end;

function settled(k: slot_t): boolean;
begin
  return forall h: host_t do !(engine[k].settle[h] & go_pending[h]) end;
end;

procedure clear_engine(k: slot_t);
begin
  undefine engine[k];
  engine[k].phase := E_IDLE;
end;

procedure start_read_generation(k: slot_t);
begin
  engine[k].allocated := false;
  engine[k].read_done := false;
  engine[k].stale := false;
  for l: line_t do
    engine[k].stale_line[l] := false;
    engine[k].pending[l] := false;
  end;
  for h: host_t do
    undefine engine[k].settle[h];
  end;
  undefine engine[k].line;
end;

-- MEDIA

procedure media_host_write(h: host_t);
begin
  for k: slot_t do
    if engine[k].phase != E_IDLE & engine[k].stripe = host[h].stripe & engine[k].read_done then
      engine[k].stale := true;
      for l: line_t do
        if host[h].lines[l] then
          engine[k].stale_line[l] := true;
        end;
      end;
    end;
  end;
  for l: line_t do
    if host[h].lines[l] then
      media_stale[host[h].stripe][l] := false;
    end;
  end;
end;

procedure media_engine_write(k: slot_t; l: line_t);
begin
  if engine[k].stale then
    ownership_error := true;
  end;
  media_stale[engine[k].stripe][l] := engine[k].stale_line[l];
end;

-- HOST WRITE PATH

ruleset h: host_t; s: stripe_t; parity: boolean do
  rule "host request"
    host[h].phase = H_IDLE
  ==>
  begin
    host[h].phase := H_ASK;
    host[h].stripe := s;
    host[h].lines[0] := true;
    host[h].lines[1] := parity;
    host[h].held := false;
    request_queue[request_count] := h;
    request_count := request_count + 1;
  end;
end;

ruleset h: host_t do
  rule "host retry"
    host[h].phase = H_HELD
  ==>
  begin
    host[h].phase := H_ASK;
    request_queue[request_count] := h;
    request_count := request_count + 1;
  end;

  -- the host path stands in for the scheduler's receive of the write
  rule "host enqueue"
    host[h].phase = H_GO
  ==>
  begin
    if host[h].held then
      for k: slot_t do
        if unaccepted[k] & unaccepted_stripe[k] = host[h].stripe then
          order_error := true;
        end;
      end;
    end;
    media_host_write(h);
    go_pending[h] := false;
    undefine host[h];
    host[h].phase := H_DONE;
  end;
end;

rule "host answer"
  answer_count > 0
==>
var
  a: answer_t;
begin
  a := answer_queue[0];
  if answer_count = 2 then
    answer_queue[0] := answer_queue[1];
  end;
  answer_count := answer_count - 1;
  undefine answer_queue[answer_count];

  if host[a.host].phase != H_ASK then
    error "answer to a host write that is not waiting";
  end;
  if a.hold then
    host[a.host].held := true;
    if FAULT = 4 then
      host[a.host].phase := H_GO;
    else
      host[a.host].phase := H_HELD;
    end;
  else
    host[a.host].phase := H_GO;
  end;
end;

-- LOCK

rule "lock compare"
  request_count > 0
==>
var
  h: host_t;
  hold: boolean;
begin
  h := request_queue[0];
  if request_count = 2 then
    request_queue[0] := request_queue[1];
  end;
  request_count := request_count - 1;
  undefine request_queue[request_count];

  hold := false;
  for k: slot_t do
    if entry[k].valid & entry[k].stripe = host[h].stripe then
      if entry[k].kind = REBUILD | entry[k].writing then
        hold := true;
      end;
    end;
  end;
  cover "hold answered" hold;
  cover "go answered on a patrol entry" !hold & exists k: slot_t do entry[k].valid & entry[k].stripe = host[h].stripe end;
  if !hold then
    for k: slot_t do
      if entry[k].valid & entry[k].stripe = host[h].stripe & entry[k].kind = PATROL then
        entry[k].overwritten := true;
      end;
    end;
    go_pending[h] := true;
  end;
  answer_queue[answer_count].host := h;
  answer_queue[answer_count].hold := hold;
  answer_count := answer_count + 1;
end;

rule "lock input"
  lock_count > 0
==>
var
  m: lock_msg_t;
  k: slot_t;
begin
  m := lock_queue[0];
  pop_lock();
  k := m.slot;
  switch m.op
  case ALLOC:
    if m.reread then
      if !entry[k].valid | entry[k].stripe != m.stripe | entry[k].writing then
        error "re-read allocation of an entry that does not hold the stripe";
      end;
    else
      if entry[k].valid then
        error "allocation of a valid entry";
      end;
    end;
    entry[k].valid := true;
    entry[k].kind := m.kind;
    entry[k].stripe := m.stripe;
    entry[k].overwritten := false;
    entry[k].writing := false;
    for h: host_t do
      engine[k].settle[h] := go_pending[h];
    end;
    engine[k].allocated := true;
  case COMMIT:
    if !entry[k].valid | entry[k].writing then
      error "commit on an entry that is free or writing";
    end;
    cover "commit refused after an overwrite" entry[k].overwritten;
    if entry[k].overwritten & FAULT != 3 then
      push_reply(k, COMMIT_REFUSED);
    else
      entry[k].writing := true;
      unaccepted[k] := true;
      unaccepted_stripe[k] := entry[k].stripe;
      push_reply(k, COMMIT_OK);
    end;
  case WRITE_DONE:
    if !entry[k].valid | !entry[k].writing then
      error "write done on an entry that is not writing";
    end;
    entry[k].writing := false;
  case FREE:
    if !entry[k].valid | entry[k].writing then
      error "free of an entry that is free or writing";
    end;
    undefine entry[k];
    entry[k].valid := false;
  end;
end;

-- ENGINE SLOTS

ruleset k: slot_t; s: stripe_t; kind: kind_t do
  rule "engine allocate"
    engine[k].phase = E_IDLE & runs < RUNS & !stripe_busy(s)
  ==>
  begin
    runs := runs + 1;
    engine[k].phase := E_SETTLE;
    engine[k].stripe := s;
    engine[k].kind := kind;
    engine[k].reread := false;
    start_read_generation(k);
    push_lock(ALLOC, k);
    lock_queue[lock_count - 1].stripe := s;
    lock_queue[lock_count - 1].kind := kind;
    lock_queue[lock_count - 1].reread := false;
  end;
end;

ruleset k: slot_t do
  rule "engine read"
    engine[k].phase = E_SETTLE & engine[k].allocated & (settled(k) | FAULT = 1)
  ==>
  begin
    cover "read of an entry that waited for an earlier go write" exists h: host_t do engine[k].settle[h] end;
    engine[k].phase := E_READ;
    push_cmd(READ, k, 0);
  end;

  rule "engine commit"
    engine[k].phase = E_OUTCOME & any_pending(engine[k].pending)
  ==>
  begin
    engine[k].phase := E_COMMIT;
    engine[k].line := first_pending(engine[k].pending);
    engine[k].pending[engine[k].line] := false;
    push_lock(COMMIT, k);
  end;

  -- the outcome ends once no rewrite is left
  rule "engine finish"
    engine[k].phase = E_OUTCOME & !any_pending(engine[k].pending)
    & (FAULT != 5 | engine[k].kind = PATROL
       | !(exists h: host_t do host[h].phase != H_IDLE & host[h].phase != H_DONE
                              & host[h].held & host[h].stripe = engine[k].stripe end))
  ==>
  begin
    cover "stripe read again after an overwrite" entry[k].overwritten & !engine[k].reread;
    cover "stripe discarded after a second overwrite" entry[k].overwritten & engine[k].reread;
    if entry[k].overwritten & !engine[k].reread then
      engine[k].phase := E_SETTLE;
      engine[k].reread := true;
      start_read_generation(k);
      push_lock(ALLOC, k);
      lock_queue[lock_count - 1].stripe := engine[k].stripe;
      lock_queue[lock_count - 1].kind := engine[k].kind;
      lock_queue[lock_count - 1].reread := true;
    else
      push_lock(FREE, k);
      clear_engine(k);
    end;
  end;
end;

ruleset k: slot_t; outcome: 0..3 do
  rule "engine reply"
    inbox_count[k] > 0 & (outcome = 0 | (inbox[k][0] = DATA & engine[k].phase = E_READ))
  ==>
  var
    op: reply_op_t;
  begin
    op := inbox[k][0];
    pop_reply(k);
    switch op
    case DATA:
      if engine[k].phase != E_READ then
        error "read data for a slot that is not reading";
      end;
      engine[k].phase := E_OUTCOME;
      engine[k].pending[0] := outcome = 1 | outcome = 3;
      engine[k].pending[1] := outcome = 2 | outcome = 3;
    case COMMIT_OK:
      if engine[k].phase != E_COMMIT then
        error "commit answer for a slot that is not committing";
      end;
      push_cmd(WRITE, k, engine[k].line);
      if FAULT = 2 then
        engine[k].phase := E_OUTCOME;
      else
        engine[k].phase := E_WRITE;
      end;
    case COMMIT_REFUSED:
      if engine[k].phase != E_COMMIT then
        error "commit answer for a slot that is not committing";
      end;
      engine[k].phase := E_OUTCOME;
      for l: line_t do
        engine[k].pending[l] := false;
      end;
      undefine engine[k].line;
    case ACCEPTED:
      if engine[k].phase != E_WRITE then
        error "write acceptance for a slot that is not writing";
      end;
      engine[k].phase := E_OUTCOME;
      undefine engine[k].line;
    end;
  end;
end;

-- SCHEDULER

rule "scheduler receive"
  cmd_count > 0
==>
var
  c: cmd_t;
  k: slot_t;
begin
  c := cmd_queue[0];
  pop_cmd();
  k := c.slot;
  if c.op = READ then
    engine[k].read_done := true;
    push_reply(k, DATA);
  else
    if engine[k].phase = E_IDLE then
      error "engine write of a freed slot";
    end;
    unaccepted[k] := false;
    undefine unaccepted_stripe[k];
    media_engine_write(k, c.line);
    push_lock(WRITE_DONE, k);
    push_reply(k, ACCEPTED);
  end;
end;

-- END OF RUN

function quiet(): boolean;
begin
  return runs = RUNS
    & (forall h: host_t do host[h].phase = H_DONE end)
    & (forall k: slot_t do engine[k].phase = E_IDLE & !entry[k].valid end)
    & lock_count = 0 & cmd_count = 0 & request_count = 0 & answer_count = 0;
end;

rule "rest"
  quiet()
==>
begin
end;

startstate
begin
  for k: slot_t do
    undefine entry[k];
    entry[k].valid := false;
    clear_engine(k);
    inbox_count[k] := 0;
    undefine inbox[k];
    unaccepted[k] := false;
    undefine unaccepted_stripe[k];
  end;
  for h: host_t do
    undefine host[h];
    host[h].phase := H_IDLE;
    go_pending[h] := false;
  end;
  undefine lock_queue;
  undefine request_queue;
  undefine answer_queue;
  undefine cmd_queue;
  lock_count := 0;
  request_count := 0;
  answer_count := 0;
  cmd_count := 0;
  runs := 0;
  for s: stripe_t do
    for l: line_t do
      media_stale[s][l] := false;
    end;
  end;
  ownership_error := false;
  order_error := false;
end;

-- PROPERTIES

invariant "data: no media line older than its newest host write"
  forall s: stripe_t do forall l: line_t do !media_stale[s][l] end end;

invariant "ownership: no engine write from a read older than a go host write"
  !ownership_error;

invariant "order: a held write reaches the scheduler after the engine writes of its stripe"
  !order_error;

liveness "deadlock: every run can finish with all slots free and all host writes done"
  quiet();
