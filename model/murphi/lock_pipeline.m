const
  SLOTS: 2;
  STRIPES: 2;
  LINES: 2;
  HOSTS: 2;
  RUNS: 2;                    -- fresh allocations in one run of the model
  SETTLE: 8;                  -- cycles from allocation to the first cycle READ_STRIPE may be offered
  WINDOW: 6;                  -- host path enqueues a go write within this many cycles of the answer
  STALL: 2;                   -- longest run of cmd_ready low in the model
  PORT: 2;                    -- commands the port holds (output and skid registers)
  HOLD_LIMIT: 42;             -- cycles from the first hold answer to the go answer
  STUCK_LIMIT: 5;             -- cycles a slot may wait for a read or a rewrite without moving on
  FAULT: 0;                   -- planted fault for make model-faults, 0 for none

type
  slot_t: 0..SLOTS-1;
  stripe_t: 0..STRIPES-1;
  line_t: 0..LINES-1;
  host_t: 0..HOSTS-1;
  run_t: 0..RUNS;
  kind_t: enum { PATROL, REBUILD };
  lineset_t: array [line_t] of boolean;
  settle_t: 0..SETTLE;
  window_t: 0..WINDOW;
  stall_t: 0..STALL;
  wait_t: 0..HOLD_LIMIT;
  stuck_t: 0..STUCK_LIMIT;

  entry_t: record
    valid: boolean;
    kind: kind_t;
    overwritten: boolean;
    writes: 0..PORT;          -- committed rewrites not yet done; writing is writes != 0
    stripe: stripe_t;
  end;

  -- host-write port registers, with the model's tag of the host write
  request_t: record
    valid: boolean;
    stripe: stripe_t;
    host: host_t;
  end;
  answer_t: record
    valid: boolean;
    hold: boolean;
    host: host_t;
  end;

  cmd_op_t: enum { READ, WRITE };
  cmd_t: record
    op: cmd_op_t;
    slot: slot_t;
    line: line_t;
  end;
  done_t: record
    valid: boolean;
    slot: slot_t;
  end;

  engine_phase_t: enum { E_IDLE, E_SETTLE, E_READ, E_OUTCOME };
  engine_t: record
    phase: engine_phase_t;
    count: settle_t;
    reread: boolean;
    pending: lineset_t;
    read_done: boolean;
    stale: boolean;
    stale_line: lineset_t;
    waiting: stuck_t;
  end;

  host_phase_t: enum { H_IDLE, H_REQ, H_WAIT, H_GO, H_DONE };
  host_rec_t: record
    phase: host_phase_t;
    late: boolean;            -- a retry that has already waited one cycle
    count: window_t;
    held: boolean;
    wait: wait_t;
  end;

  run_rec_t: record
    stripe: stripe_t;
    kind: kind_t;
  end;

var
  -- lock
  entry: array [slot_t] of entry_t;
  request: request_t;
  answer: answer_t;
  last_go_hit: array [slot_t] of boolean;

  -- engine and command port
  engine: array [slot_t] of engine_t;
  port: array [0..PORT-1] of cmd_t;
  port_count: 0..PORT;
  stall: stall_t;
  write_done: done_t;         -- registered a cycle after the last beat is accepted
  runs: run_t;
  run: array [0..RUNS-1] of run_rec_t;

  -- host write path
  host: array [host_t] of host_rec_t;
  host_stripe: array [host_t] of stripe_t;
  host_lines: array [host_t] of lineset_t;

  -- media and checks
  media_stale: array [stripe_t] of lineset_t;
  held_by: array [host_t] of array [slot_t] of boolean;
  ownership_error: boolean;
  order_error: boolean;

-- COMPARE

function hit(k: slot_t): boolean;
begin
  return request.valid & entry[k].valid & entry[k].stripe = request.stripe;
end;

function answer_hold(): boolean;
begin
  return exists k: slot_t do hit(k) & (entry[k].kind = REBUILD | entry[k].writes != 0) end;
end;

function go_hit(k: slot_t): boolean;
begin
  return hit(k) & !answer_hold();
end;

function commit_blocked(k: slot_t): boolean;
begin
  if FAULT = 1 then
    return last_go_hit[k];
  elsif FAULT = 3 then
    return hit(k);
  else
    return go_hit(k);
  end;
end;

-- HOST CHOICES

function answer_for(h: host_t): boolean;
begin
  return host[h].phase = H_WAIT & answer.valid & answer.host = h;
end;

function can_drive(h: host_t): boolean;
begin
  return host[h].phase = H_IDLE | host[h].phase = H_REQ | (answer_for(h) & answer.hold & FAULT != 5);
end;

function must_drive(h: host_t): boolean;
begin
  return host[h].phase = H_REQ & host[h].late;
end;

function can_enqueue(h: host_t): boolean;
begin
  return host[h].phase = H_GO | (answer_for(h) & (!answer.hold | FAULT = 5));
end;

function must_enqueue(h: host_t): boolean;
begin
  return host[h].phase = H_GO & host[h].count = 0;
end;

-- ENGINE CHOICES

function port_holds_write(k: slot_t): boolean;
begin
  return exists i: 0..PORT-1 do i < port_count & port[i].op = WRITE & port[i].slot = k end;
end;

function port_holds_stripe_write(s: stripe_t): boolean;
begin
  return exists i: 0..PORT-1 do
    i < port_count & port[i].op = WRITE & entry[port[i].slot].stripe = s
  end;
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

function finishing(k: slot_t): boolean;
begin
  return engine[k].phase = E_OUTCOME & !any_pending(engine[k].pending)
    & entry[k].writes = 0 & !port_holds_write(k) & !(write_done.valid & write_done.slot = k);
end;

-- the free and allocate ports take one slot a cycle, lowest first
function finish_slot(): slot_t;
begin
  for k: slot_t do
    if finishing(k) then
      return k;
    end;
  end;
  error "no finishing slot";
end;

function any_finishing(): boolean;
begin
  return exists k: slot_t do finishing(k) end;
end;

function rereading(): boolean;
begin
  return any_finishing() & entry[finish_slot()].overwritten & !engine[finish_slot()].reread;
end;

-- slots are alike, so a fresh allocation takes the lowest idle slot
function idle_slot(): slot_t;
begin
  for k: slot_t do
    if engine[k].phase = E_IDLE then
      return k;
    end;
  end;
  error "no idle slot";
end;

function can_allocate(): boolean;
begin
  return runs < RUNS & (exists k: slot_t do engine[k].phase = E_IDLE end) & !rereading()
    & !(exists j: slot_t do entry[j].valid & entry[j].stripe = run[runs].stripe end);
end;

function quiet(): boolean;
begin
  return runs = RUNS & (forall h: host_t do host[h].phase = H_DONE end)
    & (forall k: slot_t do engine[k].phase = E_IDLE end);
end;

-- MEDIA

procedure media_host_write(h: host_t);
begin
  if host[h].held then
    if port_holds_stripe_write(host_stripe[h]) then
      order_error := true;
    end;
    for k: slot_t do
      if held_by[h][k] & entry[k].kind = REBUILD then
        order_error := true;
      end;
    end;
  end;
  for k: slot_t do
    held_by[h][k] := false;
  end;
  for k: slot_t do
    if engine[k].phase != E_IDLE & entry[k].stripe = host_stripe[h] & engine[k].read_done then
      engine[k].stale := true;
      for l: line_t do
        if host_lines[h][l] then
          engine[k].stale_line[l] := true;
        end;
      end;
    end;
  end;
  for l: line_t do
    if host_lines[h][l] then
      media_stale[host_stripe[h]][l] := false;
    end;
  end;
  undefine host[h];
  host[h].phase := H_DONE;
end;

procedure media_accept(outcome: 0..3);
var
  k: slot_t;
  l: line_t;
begin
  k := port[0].slot;
  if port[0].op = READ then
    engine[k].phase := E_OUTCOME;
    engine[k].read_done := true;
    engine[k].stale := false;
    engine[k].stale_line[0] := false;
    engine[k].stale_line[1] := false;
    engine[k].pending[0] := outcome = 1 | outcome = 3;
    engine[k].pending[1] := outcome = 2 | outcome = 3;
  else
    if engine[k].phase = E_IDLE then
      error "write accepted for a freed slot";
    end;
    if engine[k].stale then
      ownership_error := true;
    end;
    l := port[0].line;
    media_stale[entry[k].stripe][l] := engine[k].stale_line[l];
  end;
  if PORT = 2 & port_count = 2 then
    port[0] := port[1];
  end;
  port_count := port_count - 1;
  undefine port[port_count];
end;

procedure start_settle(k: slot_t);
begin
  engine[k].phase := E_SETTLE;
  engine[k].count := SETTLE - 2;
  engine[k].read_done := false;
  engine[k].stale := false;
  for l: line_t do
    engine[k].stale_line[l] := false;
    engine[k].pending[l] := false;
  end;
end;

-- CLOCK

-- accept 0 is cmd_ready low or an empty port. Values 1 to 8 take the command at the head with the
-- read's outcome (accept - 1) mod 4, and 5 to 8 also put a host write of the same cycle first.
ruleset accept: 0..8; drive: 0..HOSTS; enqueue: 0..HOSTS; allocate: boolean do
  rule "cycle"
    (accept = 0 -> (port_count = 0 | stall < STALL))
    & (accept > 0 -> port_count > 0)
    & ((accept > 1 & accept != 5) -> port[0].op = READ)
    & (accept > 4 -> enqueue < HOSTS)
    -- host request pins
    & (drive = HOSTS -> !(exists h: host_t do must_drive(h) end))
    & (drive < HOSTS -> can_drive(drive))
    & (drive < HOSTS -> (forall h: host_t do must_drive(h) -> h = drive end))
    -- host enqueue to the scheduler
    & (enqueue = HOSTS -> !(exists h: host_t do must_enqueue(h) end))
    & (enqueue < HOSTS -> can_enqueue(enqueue))
    & (enqueue < HOSTS -> (forall h: host_t do must_enqueue(h) -> h = enqueue end))
    -- fresh allocation
    & (allocate -> can_allocate())
    & !quiet()
  ==>
  var
    ready: boolean;
    host_first: boolean;
    outcome: 0..3;
    alloc: slot_t;
    next_entry: array [slot_t] of entry_t;
    next_request: request_t;
    next_answer: answer_t;
    hold: boolean;
    taken: boolean;
    next_done: done_t;
    commit_slot: slot_t;
    commit_ok: boolean;
    picked: boolean;
    finish: boolean;
    finish_k: slot_t;
    reread: boolean;
    read_slot: slot_t;
    read_accepted: boolean;
    moved: array [slot_t] of boolean;
    l: line_t;
  begin
    for j: slot_t do
      moved[j] := false;
    end;
    ready := accept > 0;
    host_first := accept > 4;
    outcome := (accept + 3) % 4;
    if allocate then
      alloc := idle_slot();
    end;
    next_entry := entry;
    hold := answer_hold();
    finish := any_finishing();
    if finish then
      finish_k := finish_slot();
      reread := entry[finish_k].overwritten & !engine[finish_k].reread;
    end;

    -- compare and answer
    next_answer.valid := request.valid;
    if request.valid then
      next_answer.hold := hold;
      next_answer.host := request.host;
    else
      undefine next_answer.hold;
      undefine next_answer.host;
    end;
    cover "hold answered on a rebuild entry" exists j: slot_t do hit(j) & entry[j].kind = REBUILD end;
    cover "hold answered on a writing patrol entry" exists j: slot_t do hit(j) & entry[j].kind = PATROL & entry[j].writes != 0 end;
    cover "two rewrites of one slot committed at once" exists j: slot_t do entry[j].valid & entry[j].writes = 2 end;
    cover "request checked in the cycle of its stripe's allocation" request.valid & allocate & run[runs].stripe = request.stripe;
    cover "request hits an entry freed in the same cycle" finish & !reread & hit(finish_k);
    cover "request hits an entry read again in the same cycle" finish & reread & hit(finish_k);
    for j: slot_t do
      if go_hit(j) & entry[j].kind = PATROL then
        next_entry[j].overwritten := true;
      end;
      if hit(j) & hold then
        held_by[request.host][j] := true;
      end;
    end;

    -- host answers seen this cycle
    for h: host_t do
      if answer_for(h) then
        if answer.hold & FAULT = 5 then
          host[h].held := true;
          host[h].phase := H_GO;
          host[h].count := WINDOW;
        elsif answer.hold then
          host[h].phase := H_REQ;
          host[h].late := false;
          if !host[h].held then
            host[h].held := true;
            host[h].wait := 0;
          end;
        else
          host[h].phase := H_GO;
          host[h].count := WINDOW;
          undefine host[h].wait;
        end;
      end;
    end;
    for h: host_t do
      if (host[h].phase = H_REQ | host[h].phase = H_WAIT) & host[h].held then
        if host[h].wait = HOLD_LIMIT then
          error "hold: a held host write has waited HOLD_LIMIT cycles";
        end;
        host[h].wait := host[h].wait + 1;
      end;
    end;

    -- host request pins
    if drive < HOSTS then
      next_request.valid := true;
      next_request.stripe := host_stripe[drive];
      next_request.host := drive;
      if host[drive].phase = H_IDLE then
        host[drive].held := false;
      end;
      host[drive].phase := H_WAIT;
      undefine host[drive].late;
    else
      next_request.valid := false;
      undefine next_request.stripe;
      undefine next_request.host;
    end;
    for h: host_t do
      if host[h].phase = H_REQ & h != drive then
        if host[h].late then
          error "host retry could not be driven";
        end;
        host[h].late := true;
      end;
    end;

    -- command port acceptance and host enqueue, in scheduler order
    taken := port_count > 0 & ready;
    next_done.valid := taken & port[0].op = WRITE;
    if next_done.valid then
      next_done.slot := port[0].slot;
    else
      undefine next_done.slot;
    end;
    cover "host write ahead of an engine command in one cycle" host_first;
    cover "engine command ahead of a host write in one cycle" taken & enqueue < HOSTS & !host_first;
    cover "host write enqueued in the last cycle of its window" enqueue < HOSTS & must_enqueue(enqueue);
    if host_first then
      media_host_write(enqueue);
    end;
    read_accepted := taken & port[0].op = READ;
    if read_accepted then
      read_slot := port[0].slot;
    end;
    if taken then
      moved[port[0].slot] := true;
      media_accept(outcome);
    end;
    if enqueue < HOSTS & !host_first then
      media_host_write(enqueue);
    end;
    for h: host_t do
      if host[h].phase = H_GO then
        host[h].count := host[h].count - 1;
      end;
    end;

    if taken | port_count = 0 then
      stall := 0;
    else
      stall := stall + 1;
    end;

    -- arbiter: one read or one rewrite header a cycle into the port, lowest slot first
    picked := false;
    commit_ok := false;
    if port_count < PORT then
      for j: slot_t do
        if !picked & !(read_accepted & read_slot = j) then
          if engine[j].phase = E_SETTLE & engine[j].count = 0 & entry[j].valid then
            picked := true;
            moved[j] := true;
            engine[j].phase := E_READ;
            port[port_count].op := READ;
            port[port_count].slot := j;
            port_count := port_count + 1;
          elsif engine[j].phase = E_OUTCOME & any_pending(engine[j].pending) then
            picked := true;
            commit_slot := j;
            l := first_pending(engine[j].pending);
            commit_ok := entry[j].valid & !entry[j].overwritten & !commit_blocked(j);
            cover "commit in the cycle of a hold hit on its entry" commit_ok & hit(j);
            cover "commit blocked by a go hit in its cycle" !commit_ok & !entry[j].overwritten & go_hit(j);
            cover "commit refused after an overwrite" !commit_ok & entry[j].overwritten;
            cover "commit in the cycle of a write done of its slot" commit_ok & write_done.valid & write_done.slot = j;
            if commit_ok then
              moved[j] := true;
              engine[j].pending[l] := false;
              port[port_count].op := WRITE;
              port[port_count].slot := j;
              port[port_count].line := l;
              port_count := port_count + 1;
            elsif entry[j].overwritten then
              moved[j] := true;
              engine[j].pending[0] := false;
              engine[j].pending[1] := false;
            end;
          end;
        end;
      end;
    end;

    -- settle counters
    for j: slot_t do
      if engine[j].phase = E_SETTLE & engine[j].count > 0 then
        engine[j].count := engine[j].count - 1;
      end;
    end;

    -- writing counts committed rewrites until their write done
    if FAULT = 4 then
      if write_done.valid then
        next_entry[write_done.slot].writes := 0;
      end;
      if commit_ok then
        next_entry[commit_slot].writes := 1;
      end;
    else
      if write_done.valid then
        next_entry[write_done.slot].writes := next_entry[write_done.slot].writes - 1;
      end;
      if commit_ok then
        next_entry[commit_slot].writes := next_entry[commit_slot].writes + 1;
      end;
    end;

    -- finish: free, or read again once after an overwrite
    cover "stripe read again after an overwrite" finish & reread;
    cover "stripe discarded after a second overwrite" finish & entry[finish_k].overwritten & engine[finish_k].reread;
    if finish then
      moved[finish_k] := true;
      for h: host_t do
        held_by[h][finish_k] := false;
      end;
      if reread then
        next_entry[finish_k].overwritten := false;
        next_entry[finish_k].writes := 0;
        start_settle(finish_k);
        engine[finish_k].reread := true;
      else
        undefine next_entry[finish_k];
        next_entry[finish_k].valid := false;
        undefine engine[finish_k];
        engine[finish_k].phase := E_IDLE;
      end;
    end;

    -- fresh allocation
    if allocate then
      next_entry[alloc].valid := true;
      next_entry[alloc].kind := run[runs].kind;
      next_entry[alloc].stripe := run[runs].stripe;
      next_entry[alloc].overwritten := false;
      next_entry[alloc].writes := 0;
      start_settle(alloc);
      engine[alloc].reread := false;
      runs := runs + 1;
    end;

    -- slots waiting on the port or on their own write
    for j: slot_t do
      if engine[j].phase = E_READ | engine[j].phase = E_OUTCOME then
        if moved[j] then
          engine[j].waiting := 0;
        elsif engine[j].waiting = STUCK_LIMIT then
          error "stuck: a slot has waited STUCK_LIMIT cycles without moving on";
        else
          engine[j].waiting := engine[j].waiting + 1;
        end;
      elsif engine[j].phase = E_SETTLE then
        undefine engine[j].waiting;
      end;
    end;

    if FAULT = 1 then
      for j: slot_t do
        last_go_hit[j] := go_hit(j);
      end;
    end;
    entry := next_entry;
    request := next_request;
    answer := next_answer;
    write_done := next_done;
  end;
end;

rule "rest"
  quiet()
==>
begin
end;

-- START

ruleset s1: stripe_t; r0: stripe_t; r1: stripe_t; k0: kind_t; k1: kind_t do
  startstate
  begin
    for k: slot_t do
      undefine entry[k];
      entry[k].valid := false;
      undefine engine[k];
      engine[k].phase := E_IDLE;
      for h: host_t do
        held_by[h][k] := false;
      end;
      last_go_hit[k] := false;
      if FAULT != 1 then
        undefine last_go_hit[k];
      end;
    end;
    undefine request;
    request.valid := false;
    undefine answer;
    answer.valid := false;
    undefine port;
    port_count := 0;
    undefine write_done;
    write_done.valid := false;
    stall := 0;
    runs := 0;
    run[0].stripe := r0;
    run[0].kind := k0;
    run[1].stripe := r1;
    run[1].kind := k1;
    for h: host_t do
      undefine host[h];
      host[h].phase := H_IDLE;
      host_lines[h][0] := true;
    end;
    -- stripes are alike, so the first host write takes stripe 0
    -- it also writes the parity line
    host_stripe[0] := 0;
    host_stripe[1] := s1;
    host_lines[0][1] := true;
    host_lines[1][1] := false;
    for s: stripe_t do
      for l: line_t do
        media_stale[s][l] := false;
      end;
    end;
    ownership_error := false;
    order_error := false;
  end;
end;

-- PROPERTIES

invariant "data: no media line older than its newest host write"
  forall s: stripe_t do forall l: line_t do !media_stale[s][l] end end;

invariant "ownership: no engine write from a read older than a go host write"
  !ownership_error;

invariant "order: a held write reaches the scheduler after the engine writes of its stripe"
  !order_error;
