-- Lookup and free-list pipelines, one rule firing per core cycle

const
  THREAD_COUNT: 2;
  CHUNK_COUNT: 4;
  LAST_CYCLE: 1;
  PORT1_FRAMES: 1;
  PORT2_FRAMES: 1;
  RING_OPERATIONS: 1;
  ENGINE_RESETS: 1;

type
  port_t: 1..2;
  thread_t: scalarset(THREAD_COUNT);
  chunk_t: 0..CHUNK_COUNT-1;
  count_t: 0..CHUNK_COUNT;
  position_t: 0..1;
  length_t: 0..2;
  cycle_t: 0..LAST_CYCLE;
  frame_t: enum { FRAME_X, FRAME_Y };
  phase_t: 0..3;

  ask_t: enum { ASK_PENDING, ASK_TAKEN, ASK_HELD, ASK_DONE };
  decision_t: enum { NO_DECISION, FORWARD, FIRST_COPY, DISCARD, HOLD };
  operation_t: enum { NO_OPERATION, DECIDE, FRAME_END, RING_WRITE, RING_READ };
  access_t: enum { NO_ACCESS, ENGINE_WRITE, ENGINE_READ, PULL_READ, RELINK_WRITE };
  event_t: enum { NO_EVENT, FRAME_STARTS_X, FRAME_STARTS_Y, HEADER, CHUNK_FULL,
                  FRAME_ENDS_GOOD, FRAME_ENDS_BAD, RING_REQUEST_WRITE, RING_REQUEST_READ,
                  CYCLE_STARTS, ENGINE_RESET_ON, ENGINE_RESET_OFF };
  action_t: enum { NO_ACTION, FIRST_CHUNK, NEXT_CHUNK, TAKE_DECISION, ASK_AGAIN,
                   READ_LINK, FREE_CHAIN };

  thread_r: record
    active: boolean;
    port: port_t;
    frame: frame_t;
    cycle: cycle_t;
    receiving: boolean;
    bad: boolean;
    header: boolean;
    need_chunk: boolean;
    length: length_t;
    chain: array [position_t] of chunk_t;
    asking: boolean;
    ask: ask_t;
    decision: decision_t;
    first: boolean;
    ending: boolean;
    wake: boolean;
    walk_done: boolean;
    walk_reading: boolean;
  end;

  entry_r: record
    valid: boolean;
    last_cycle: cycle_t;
    last_valid: boolean;
    forwarded: boolean;
  end;

  flight_r: record
    valid: boolean;
    thread: thread_t;
    cycle: cycle_t;
  end;

  access_r: record
    kind: access_t;
    chunk: chunk_t;
    next: chunk_t;
    thread: thread_t;
  end;

var
  threads: array [thread_t] of thread_r;
  receive_thread: array [port_t] of thread_t;
  receiving: array [port_t] of boolean;

  -- lookup
  table: array [frame_t] of entry_r;
  flight: array [port_t] of flight_r;
  operation: operation_t;
  phase: phase_t;
  op_thread: thread_t;
  op_frame: frame_t;
  op_cycle: cycle_t;
  op_port: port_t;
  op_bad: boolean;
  read_entry: entry_r;
  result: decision_t;
  expected: decision_t;
  op_reset: boolean;
  ring_pending: operation_t;

  -- free list, its queue of two, and the descriptor port
  next: array [chunk_t] of chunk_t;
  list_valid: boolean;
  list_head: chunk_t;
  list_tail: chunk_t;
  pull_busy: boolean;
  front_valid: boolean;
  front: chunk_t;
  back_valid: boolean;
  back: chunk_t;
  free_count: count_t;
  slot: access_r;
  macro_out: access_r;
  read_register: access_r;
  read_data: access_r;
  relinking: boolean;
  relink_index: chunk_t;
  engine_reset: boolean;

  -- environment
  cycle: cycle_t;
  frames_left: array [port_t] of 0..PORT1_FRAMES + PORT2_FRAMES;
  ring_left: 0..RING_OPERATIONS;
  resets_left: 0..ENGINE_RESETS;
  done: boolean;

  -- reference state, changed in request order
  reference_table: array [frame_t] of entry_r;
  reference_flight: array [port_t] of flight_r;
  reference_free: array [0..CHUNK_COUNT-1] of chunk_t;
  reference_count: count_t;

-- helpers

procedure clear_access(var a: access_r);
begin
  undefine a;
  a.kind := NO_ACCESS;
end;

procedure clear_thread(t: thread_t);
begin
  undefine threads[t];
  threads[t].active := false;
end;

procedure clear_flight(var f: array [port_t] of flight_r);
begin
  for p: port_t do
    undefine f[p];
    f[p].valid := false;
  end;
end;

function chunk_available(): boolean;
begin
  return front_valid & !engine_reset;
end;

function queued(): 0..2;
begin
  return (front_valid ? 1 : 0) + (back_valid ? 1 : 0);
end;

-- the reference decision, taken atomically in request order
function reference_decision(f: frame_t; c: cycle_t): decision_t;
begin
  if !reference_table[f].valid then
    return DISCARD;
  elsif f = FRAME_Y then
    return FORWARD;
  elsif reference_table[f].last_valid & reference_table[f].last_cycle > c then
    return DISCARD;
  elsif reference_table[f].last_valid & reference_table[f].last_cycle = c & reference_table[f].forwarded then
    if exists p: port_t do reference_flight[p].valid & reference_flight[p].cycle = c endexists then
      return HOLD;
    else
      return DISCARD;
    endif;
  else
    return FIRST_COPY;
  endif;
end;

procedure reference_free_append(c: chunk_t);
begin
  reference_free[reference_count] := c;
  reference_count := reference_count + 1;
end;

procedure reference_free_take(c: chunk_t);
begin
  assert reference_count > 0 & reference_free[0] = c "free list hands out the wrong chunk";
  for i := 0 to CHUNK_COUNT - 2 do
    if i + 1 < reference_count then
      reference_free[i] := reference_free[i + 1];
    endif;
  end;
  undefine reference_free[reference_count - 1];
  reference_count := reference_count - 1;
end;

-- start state

startstate
begin
  for t: thread_t do
    clear_thread(t);
  end;
  for p: port_t do
    receiving[p] := false;
    undefine receive_thread[p];
  end;
  for f: frame_t do
    table[f].valid := true;
    undefine table[f].last_cycle;
    table[f].last_valid := false;
    table[f].forwarded := false;
  end;
  reference_table := table;
  clear_flight(flight);
  clear_flight(reference_flight);
  operation := NO_OPERATION;
  phase := 0;
  undefine op_thread;
  undefine op_frame;
  undefine op_cycle;
  undefine op_port;
  undefine op_bad;
  undefine read_entry;
  undefine result;
  undefine expected;
  op_reset := false;
  ring_pending := NO_OPERATION;

  -- the free list as the relink leaves it
  for c: chunk_t do
    if c < CHUNK_COUNT - 1 then
      next[c] := c + 1;
    else
      undefine next[c];
    endif;
  end;
  list_valid := true;
  list_head := 0;
  list_tail := CHUNK_COUNT - 1;
  pull_busy := false;
  front_valid := false;
  undefine front;
  back_valid := false;
  undefine back;
  free_count := CHUNK_COUNT;
  clear_access(slot);
  clear_access(macro_out);
  clear_access(read_register);
  clear_access(read_data);
  relinking := false;
  relink_index := 0;
  engine_reset := false;
  undefine reference_free;
  reference_count := 0;
  for c: chunk_t do
    reference_free_append(c);
  end;

  cycle := 0;
  frames_left[1] := PORT1_FRAMES;
  frames_left[2] := PORT2_FRAMES;
  ring_left := RING_OPERATIONS;
  resets_left := ENGINE_RESETS;
  done := false;
end;

-- what may happen in a cycle

function event_possible(p: port_t; e: event_t): boolean;
var
  t: thread_t;
begin
  switch e
  case NO_EVENT:
    return p = 1;
  case FRAME_STARTS_X, FRAME_STARTS_Y:
    return !receiving[p] & frames_left[p] > 0 & !engine_reset & !relinking
      & (e = FRAME_STARTS_X | p = 1)
      & exists u: thread_t do !threads[u].active endexists;
  case HEADER, CHUNK_FULL, FRAME_ENDS_GOOD, FRAME_ENDS_BAD:
    if !receiving[p] then
      return false;
    endif;
    t := receive_thread[p];
    switch e
    case HEADER:
      return !threads[t].header & threads[t].length = 1;
    case CHUNK_FULL:
      -- the first chunk fills at byte 64, after the decision
      return threads[t].header & threads[t].length = 1 & !threads[t].need_chunk & !threads[t].bad
        & (threads[t].ask = ASK_DONE | threads[t].ask = ASK_HELD) & threads[t].decision = NO_DECISION;
    case FRAME_ENDS_GOOD:
      return threads[t].header & !threads[t].need_chunk
        & (threads[t].ask = ASK_DONE | threads[t].ask = ASK_HELD) & threads[t].decision = NO_DECISION;
    case FRAME_ENDS_BAD:
      return true;
    endswitch;
  case RING_REQUEST_WRITE, RING_REQUEST_READ:
    return p = 1 & ring_left > 0 & ring_pending = NO_OPERATION;
  case CYCLE_STARTS:
    return p = 1 & cycle < LAST_CYCLE;
  case ENGINE_RESET_ON:
    return p = 1 & resets_left > 0 & !engine_reset;
  case ENGINE_RESET_OFF:
    return p = 1 & engine_reset & !relinking;
  endswitch;
end;

function action_possible(t: thread_t; a: action_t): boolean;
begin
  if a = NO_ACTION then
    return true;
  endif;
  if !threads[t].active | engine_reset then
    return false;
  endif;
  switch a
  case FIRST_CHUNK:
    return threads[t].length = 0 & !threads[t].bad & chunk_available();
  case NEXT_CHUNK:
    return threads[t].need_chunk & chunk_available();
  case TAKE_DECISION:
    return threads[t].decision != NO_DECISION;
  case ASK_AGAIN:
    return threads[t].ask = ASK_HELD & threads[t].wake;
  case READ_LINK:
    -- the second chunk's link was written when it was taken
    return threads[t].ask = ASK_DONE & (threads[t].first | threads[t].frame = FRAME_Y) & !threads[t].bad
      & !threads[t].walk_done & !threads[t].walk_reading & threads[t].length = 2 & !threads[t].need_chunk;
  case FREE_CHAIN:
    return !threads[t].receiving & !threads[t].ending & !threads[t].asking
      & threads[t].decision = NO_DECISION & !threads[t].walk_reading
      & (threads[t].ask = ASK_DONE | threads[t].ask = ASK_HELD & threads[t].bad)
      & (threads[t].walk_done | threads[t].bad | threads[t].length < 2
         | !threads[t].first & threads[t].frame = FRAME_X);
  endswitch;
  return false;
end;

-- one core cycle

procedure tick(p: port_t; e: event_t; t: thread_t; a: action_t);
var
  engine_access: access_r;
  slot_next: access_r;
  decided: boolean;
  decided_thread: thread_t;
  decided_result: decision_t;
  end_done: boolean;
  u: thread_t;
  pulled: boolean;
  pulled_next: chunk_t;
  allocated: boolean;
  freed: boolean;
  freed_first: chunk_t;
  freed_last: chunk_t;
  freed_length: length_t;
  list_valid_was: boolean;
  list_head_was: chunk_t;
  list_tail_was: chunk_t;
  pull_busy_was: boolean;
  front_valid_was: boolean;
  back_valid_was: boolean;
  take_last: boolean;
  pull_request: boolean;
  pull_grant: boolean;
  relink_grant: boolean;
  push: boolean;
begin
  clear_access(engine_access);
  decided := false;
  end_done := false;
  pulled := false;
  allocated := false;
  freed := false;

  -- descriptor reads come back four cycles after their request
  if read_data.kind = ENGINE_READ & !engine_reset then
    u := read_data.thread;
    if threads[u].active & threads[u].walk_reading then
      assert read_data.next = threads[u].chain[1] "descriptor read returns a wrong link";
      threads[u].walk_reading := false;
      threads[u].walk_done := true;
    endif;
  endif;
  if read_data.kind = PULL_READ & pull_busy & !relinking then
    assert read_data.next = reference_free[queued()] "pull reads a stale link";
    pulled := true;
    pulled_next := read_data.next;
  endif;

  -- descriptor port: output register, read register, macro
  if read_register.kind = ENGINE_READ | read_register.kind = PULL_READ then
    read_data := read_register;
  else
    clear_access(read_data);
  endif;
  read_register := macro_out;
  clear_access(macro_out);
  switch slot.kind
  case ENGINE_WRITE, RELINK_WRITE:
    if isundefined(slot.next) then
      undefine next[slot.chunk];
    else
      next[slot.chunk] := slot.next;
    endif;
  case ENGINE_READ, PULL_READ:
    macro_out := slot;
    macro_out.next := next[slot.chunk];
  endswitch;

  -- lookup pipeline: slice register, read register, compare, write-back
  switch phase
  case 1:
    read_entry := table[op_frame];
  case 2:
    if operation = DECIDE then
      if !read_entry.valid then
        result := DISCARD;
      elsif op_frame = FRAME_Y then
        result := FORWARD;
      elsif read_entry.last_valid & read_entry.last_cycle > op_cycle then
        result := DISCARD;
      elsif read_entry.last_valid & read_entry.last_cycle = op_cycle & read_entry.forwarded then
        if exists q: port_t do flight[q].valid & flight[q].cycle = op_cycle endexists then
          result := HOLD;
        else
          result := DISCARD;
        endif;
      else
        result := FIRST_COPY;
      endif;
    endif;
  case 3:
    switch operation
    case DECIDE:
      -- a decision that meets an engine reset goes nowhere
      assert result = expected | op_reset "decision differs from the decision taken in request order";
      if result = FIRST_COPY then
        table[op_frame].last_cycle := op_cycle;
        table[op_frame].last_valid := true;
        table[op_frame].forwarded := true;
        if !engine_reset then
          flight[op_port].valid := true;
          flight[op_port].thread := op_thread;
          flight[op_port].cycle := op_cycle;
        endif;
      endif;
      decided := true;
      decided_thread := op_thread;
      decided_result := result;
    case FRAME_END:
      if !isundefined(op_cycle) & op_bad & table[FRAME_X].last_valid & table[FRAME_X].last_cycle = op_cycle then
        table[FRAME_X].forwarded := false;
      endif;
      end_done := true;
    case RING_WRITE:
      table[FRAME_X].valid := true;
      undefine table[FRAME_X].last_cycle;
      table[FRAME_X].last_valid := false;
      table[FRAME_X].forwarded := false;
    case RING_READ:
      assert read_entry = reference_table[FRAME_X] "ring reads a wrong entry";
    endswitch;
    assert table = reference_table "table differs from the reference";
  endswitch;
  if operation != NO_OPERATION then
    if phase = 3 then
      operation := NO_OPERATION;
      phase := 0;
      undefine op_thread;
      undefine op_frame;
      undefine op_cycle;
      undefine op_port;
      undefine op_bad;
      undefine read_entry;
      undefine result;
      undefine expected;
      op_reset := false;
    else
      phase := phase + 1;
    endif;
  endif;

  -- while the engine is in reset the lookup forgets its first copies
  if engine_reset then
    clear_flight(flight);
    clear_flight(reference_flight);
    op_reset := operation != NO_OPERATION;
  endif;

  -- lookup accepts one operation: ring, then frame end, then decision
  if operation = NO_OPERATION then
    if ring_pending != NO_OPERATION then
      operation := ring_pending;
      op_frame := FRAME_X;
      ring_pending := NO_OPERATION;
      if operation = RING_WRITE then
        reference_table[FRAME_X].valid := true;
        undefine reference_table[FRAME_X].last_cycle;
        reference_table[FRAME_X].last_valid := false;
        reference_table[FRAME_X].forwarded := false;
      endif;
    elsif !engine_reset & exists v: thread_t do threads[v].active & threads[v].ending endexists then
      for v: thread_t do
        if operation = NO_OPERATION & threads[v].active & threads[v].ending then
          operation := FRAME_END;
          op_thread := v;
          op_frame := FRAME_X;
          op_bad := threads[v].bad;
          threads[v].ending := false;
          -- the frame end takes its first copy's register when it is accepted
          for q: port_t do
            if flight[q].valid & flight[q].thread = v then
              op_port := q;
              op_cycle := flight[q].cycle;
              undefine flight[q];
              flight[q].valid := false;
            endif;
          end;
          for q: port_t do
            if reference_flight[q].valid & reference_flight[q].thread = v then
              if op_bad & reference_table[FRAME_X].last_valid & reference_table[FRAME_X].last_cycle = reference_flight[q].cycle then
                reference_table[FRAME_X].forwarded := false;
              endif;
              undefine reference_flight[q];
              reference_flight[q].valid := false;
            endif;
          end;
        endif;
      end;
    elsif !engine_reset & exists v: thread_t do threads[v].active & threads[v].asking endexists then
      for v: thread_t do
        if operation = NO_OPERATION & threads[v].active & threads[v].asking then
          operation := DECIDE;
          op_thread := v;
          op_frame := threads[v].frame;
          op_cycle := threads[v].cycle;
          op_port := threads[v].port;
          threads[v].asking := false;
          threads[v].ask := ASK_TAKEN;
          expected := reference_decision(op_frame, op_cycle);
          if expected = FIRST_COPY then
            reference_table[op_frame].last_cycle := op_cycle;
            reference_table[op_frame].last_valid := true;
            reference_table[op_frame].forwarded := true;
            reference_flight[op_port].valid := true;
            reference_flight[op_port].thread := v;
            reference_flight[op_port].cycle := op_cycle;
          endif;
        endif;
      end;
    endif;
  endif;

  -- decision and first_copy_done reach the engine
  if decided & !engine_reset then
    if threads[decided_thread].active then
      threads[decided_thread].decision := decided_result;
    endif;
  endif;
  if end_done & !engine_reset then
    for v: thread_t do
      if threads[v].active & (threads[v].ask = ASK_TAKEN | threads[v].ask = ASK_HELD) then
        threads[v].wake := true;
      endif;
    end;
  endif;

  -- the engine's action for this cycle
  if a != NO_ACTION then
    switch a
    case FIRST_CHUNK, NEXT_CHUNK:
      reference_free_take(front);
      threads[t].chain[threads[t].length] := front;
      if a = NEXT_CHUNK then
        engine_access.kind := ENGINE_WRITE;
        engine_access.chunk := threads[t].chain[0];
        engine_access.next := front;
        engine_access.thread := t;
        threads[t].need_chunk := false;
      endif;
      threads[t].length := threads[t].length + 1;
      allocated := true;
    case TAKE_DECISION:
      switch threads[t].decision
      case FORWARD, FIRST_COPY:
        threads[t].ask := ASK_DONE;
        threads[t].first := threads[t].decision = FIRST_COPY;
        if threads[t].first & !threads[t].receiving then
          threads[t].ending := true;
        endif;
      case HOLD:
        threads[t].ask := ASK_HELD;
      case DISCARD:
        threads[t].ask := ASK_DONE;
      endswitch;
      threads[t].decision := NO_DECISION;
    case ASK_AGAIN:
      threads[t].ask := ASK_PENDING;
      threads[t].asking := true;
      threads[t].wake := false;
    case READ_LINK:
      engine_access.kind := ENGINE_READ;
      engine_access.chunk := threads[t].chain[0];
      engine_access.thread := t;
      threads[t].walk_reading := true;
    case FREE_CHAIN:
      for i := 0 to 1 do
        if i < threads[t].length then
          reference_free_append(threads[t].chain[i]);
        endif;
      end;
      if threads[t].length > 0 then
        freed := true;
        freed_first := threads[t].chain[0];
        freed_last := threads[t].chain[threads[t].length - 1];
        freed_length := threads[t].length;
        if list_valid then
          engine_access.kind := ENGINE_WRITE;
          engine_access.chunk := list_tail;
          engine_access.next := freed_first;
          engine_access.thread := t;
        endif;
      endif;
      clear_thread(t);
    endswitch;
  endif;

  -- free list: the last chunk moves into the queue without a read, any
  -- other head is pulled by a read of its descriptor
  list_valid_was := list_valid;
  pull_busy_was := pull_busy;
  front_valid_was := front_valid;
  back_valid_was := back_valid;
  take_last := false;
  pull_request := false;
  if list_valid then
    list_head_was := list_head;
    list_tail_was := list_tail;
    take_last := !pull_busy & !(front_valid & back_valid) & list_head = list_tail & !freed & !relinking;
    pull_request := !pull_busy & !(front_valid & back_valid) & list_head != list_tail & !relinking;
  endif;
  relink_grant := relinking & engine_access.kind = NO_ACCESS;
  pull_grant := pull_request & engine_access.kind = NO_ACCESS & !relinking;
  push := take_last | pull_grant;

  if allocated then
    if back_valid_was then
      front := back;
      back_valid := push;
      if push then
        back := list_head_was;
      else
        undefine back;
      endif;
    else
      front_valid := push;
      if push then
        front := list_head_was;
      else
        undefine front;
      endif;
    endif;
  elsif push then
    if front_valid_was then
      back_valid := true;
      back := list_head_was;
    else
      front_valid := true;
      front := list_head_was;
    endif;
  endif;

  if relinking then
    if relink_grant & relink_index = CHUNK_COUNT - 1 then
      list_valid := true;
      list_head := 0;
      list_tail := CHUNK_COUNT - 1;
      free_count := CHUNK_COUNT;
    endif;
  else
    if take_last then
      list_valid := false;
    endif;
    if pull_grant then
      pull_busy := true;
    elsif pulled then
      pull_busy := false;
      list_head := pulled_next;
    endif;
    if freed then
      list_tail := freed_last;
      if !list_valid_was then
        list_valid := true;
        list_head := freed_first;
      endif;
    endif;
    free_count := free_count + (freed ? freed_length : 0) - (allocated ? 1 : 0);
  endif;
  if !list_valid then
    undefine list_head;
    undefine list_tail;
  endif;

  -- the descriptor port for the next cycle: engine, relink, pull
  clear_access(slot_next);
  if engine_access.kind != NO_ACCESS then
    slot_next := engine_access;
  elsif relink_grant then
    slot_next.kind := RELINK_WRITE;
    slot_next.chunk := relink_index;
    if relink_index < CHUNK_COUNT - 1 then
      slot_next.next := relink_index + 1;
    endif;
    if relink_index = CHUNK_COUNT - 1 then
      relinking := false;
      relink_index := 0;
    else
      relink_index := relink_index + 1;
    endif;
  elsif pull_grant then
    slot_next.kind := PULL_READ;
    slot_next.chunk := list_head_was;
  endif;
  slot := slot_next;

  -- the environment's event for this cycle
  switch e
  case FRAME_STARTS_X, FRAME_STARTS_Y:
    for v: thread_t do
      if !receiving[p] & !threads[v].active then
        receiving[p] := true;
        receive_thread[p] := v;
        frames_left[p] := frames_left[p] - 1;
        threads[v].active := true;
        threads[v].port := p;
        threads[v].frame := e = FRAME_STARTS_X ? FRAME_X : FRAME_Y;
        threads[v].cycle := cycle;
        threads[v].receiving := true;
        threads[v].bad := false;
        threads[v].header := false;
        threads[v].need_chunk := false;
        threads[v].length := 0;
        threads[v].asking := false;
        threads[v].ask := ASK_DONE;
        threads[v].decision := NO_DECISION;
        threads[v].first := false;
        threads[v].ending := false;
        threads[v].wake := false;
        threads[v].walk_done := false;
        threads[v].walk_reading := false;
      endif;
    end;
  case HEADER:
    u := receive_thread[p];
    threads[u].header := true;
    threads[u].asking := true;
    threads[u].ask := ASK_PENDING;
  case CHUNK_FULL:
    threads[receive_thread[p]].need_chunk := true;
  case FRAME_ENDS_GOOD, FRAME_ENDS_BAD:
    u := receive_thread[p];
    threads[u].receiving := false;
    threads[u].need_chunk := false;
    if e = FRAME_ENDS_BAD then
      threads[u].bad := true;
    endif;
    if threads[u].first then
      threads[u].ending := true;
    endif;
    if !threads[u].header then
      threads[u].header := true;
      threads[u].asking := true;
      threads[u].ask := ASK_PENDING;
    endif;
    receiving[p] := false;
    undefine receive_thread[p];
  case RING_REQUEST_WRITE:
    ring_pending := RING_WRITE;
    ring_left := ring_left - 1;
  case RING_REQUEST_READ:
    ring_pending := RING_READ;
    ring_left := ring_left - 1;
  case CYCLE_STARTS:
    cycle := cycle + 1;
  case ENGINE_RESET_ON:
    resets_left := resets_left - 1;
    engine_reset := true;
    relinking := true;
    relink_index := 0;
    list_valid := false;
    undefine list_head;
    undefine list_tail;
    pull_busy := false;
    front_valid := false;
    undefine front;
    back_valid := false;
    undefine back;
    free_count := 0;
    for v: thread_t do
      clear_thread(v);
    end;
    for q: port_t do
      receiving[q] := false;
      undefine receive_thread[q];
    end;
    undefine reference_free;
    reference_count := 0;
    for c: chunk_t do
      reference_free_append(c);
    end;
  case ENGINE_RESET_OFF:
    engine_reset := false;
  endswitch;
end;

ruleset p: port_t; e: event_t do
  rule "cycle, engine idle"
    event_possible(p, e) & !done
  ==>
  var
    picked: boolean;
  begin
    picked := false;
    for t: thread_t do
      if !picked then
        picked := true;
        tick(p, e, t, NO_ACTION);
      endif;
    end;
  end;
end;

ruleset p: port_t; e: event_t; t: thread_t; a: action_t do
  rule "cycle, engine acts"
    a != NO_ACTION & event_possible(p, e) & action_possible(t, a) & !done
  ==>
  begin
    tick(p, e, t, a);
  end;
end;

-- Every run is finite, so the only way to go on forever is this toggle in a
-- drained state; a state that can only repeat itself is a deadlock.
rule "drained"
  operation = NO_OPERATION & ring_pending = NO_OPERATION & !engine_reset & !relinking
  & !pull_busy & (queued() = 2 | !list_valid)
  & slot.kind = NO_ACCESS & macro_out.kind = NO_ACCESS
  & read_register.kind = NO_ACCESS & read_data.kind = NO_ACCESS
  & forall v: thread_t do !threads[v].active endforall
  & frames_left[1] = 0 & frames_left[2] = 0
==>
begin
  done := !done;
end;

-- checks

invariant "queue and list hold the free chunks in order"
  relinking
  | free_count = reference_count
    & (!front_valid | front = reference_free[0])
    & (!back_valid | front_valid & back = reference_free[1])
    & (!list_valid | pull_busy | list_head = reference_free[queued()])
    & (!list_valid | list_tail = reference_free[reference_count - 1])
    & (list_valid | queued() = reference_count);

invariant "flight registers match the reference"
  flight = reference_flight | operation != NO_OPERATION;
