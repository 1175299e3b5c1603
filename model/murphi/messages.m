-- Frame messages between the ports, the engine threads, the lookup and the free list

const
  PORT_COUNT: 3;
  THREAD_COUNT: 3;
  CHUNK_COUNT: 4;
  FRAME_CHUNKS: 2;
  LAST_CYCLE: 1;
  PORT1_FRAMES: 2;
  DISTURBANCES: 1;

type
  port_t: 1..PORT_COUNT;
  thread_t: scalarset(THREAD_COUNT);
  chunk_t: scalarset(CHUNK_COUNT);
  free_count_t: 0..CHUNK_COUNT;
  length_t: 0..FRAME_CHUNKS;
  position_t: 0..FRAME_CHUNKS-1;
  cycle_t: 0..LAST_CYCLE;
  ask_t: enum { ASK_PENDING, ASK_TAKEN, ASK_HELD, ASK_DONE };
  decision_t: enum { NO_DECISION, FORWARD, FIRST_COPY, DISCARD, HOLD };
  egress_t: enum { E_NONE, E_WAIT, E_STAGED, E_SENDING };

  thread_r: record
    active: boolean;
    port: port_t;
    cycle: cycle_t;
    receiving: boolean;
    bad: boolean;
    ask: ask_t;
    decision: decision_t;
    first: boolean;
    ending: boolean;
    wake: boolean;
    length: length_t;
    chain: array [position_t] of chunk_t;
    egress: array [port_t] of egress_t;
    sent: array [port_t] of length_t;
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

  transmit_r: record
    staged: boolean;
    stage_thread: thread_t;
    sending: boolean;
    send_thread: thread_t;
    written: length_t;
  end;

  read_r: record
    valid: boolean;
    thread: thread_t;
    chunk: chunk_t;
    position: position_t;
    last: boolean;
  end;

var
  threads: array [thread_t] of thread_r;
  receiving: array [port_t] of boolean;
  receive_thread: array [port_t] of thread_t;
  entry: entry_r;
  flight: array [port_t] of flight_r;
  free: array [chunk_t] of boolean;
  free_count: free_count_t;
  transmit: array [port_t] of transmit_r;
  reads: array [port_t] of read_r;
  waiting: array [port_t] of array [0..THREAD_COUNT-1] of thread_t;
  waiting_length: array [port_t] of 0..THREAD_COUNT;
  cycle: cycle_t;
  frames_left: array [port_t] of 0..PORT1_FRAMES;
  disturbances_left: 0..DISTURBANCES;
  delivered: array [cycle_t] of boolean;
  good_end: array [cycle_t] of boolean;
  disturbed: array [cycle_t] of boolean;
  newest_delivered: cycle_t;

function in_flight(c: cycle_t): boolean;
begin
  return exists p: port_t do flight[p].valid & flight[p].cycle = c endexists;
end;

procedure clear_thread(t: thread_t);
begin
  undefine threads[t];
  threads[t].active := false;
end;

procedure clear_transmit(q: port_t);
begin
  undefine transmit[q];
  transmit[q].staged := false;
  transmit[q].sending := false;
end;

procedure clear_read(q: port_t);
begin
  undefine reads[q];
  reads[q].valid := false;
end;

procedure wait_for(t: thread_t; q: port_t);
begin
  threads[t].egress[q] := E_WAIT;
  waiting[q][waiting_length[q]] := t;
  waiting_length[q] := waiting_length[q] + 1;
end;

procedure stop_waiting(t: thread_t; q: port_t);
var
  found: boolean;
begin
  found := false;
  for i := 0 to THREAD_COUNT - 1 do
    if i < waiting_length[q] then
      if waiting[q][i] = t then
        found := true;
      endif;
      if found & i + 1 < waiting_length[q] then
        waiting[q][i] := waiting[q][i + 1];
      endif;
    endif;
  end;
  assert found "frame not in the port's queue";
  undefine waiting[q][waiting_length[q] - 1];
  waiting_length[q] := waiting_length[q] - 1;
end;

-- a port leaves the frame's egress set
procedure leave(t: thread_t; q: port_t);
begin
  if threads[t].egress[q] = E_WAIT then
    stop_waiting(t, q);
  endif;
  threads[t].egress[q] := E_NONE;
end;

procedure clear_flight(p: port_t);
begin
  undefine flight[p];
  flight[p].valid := false;
end;

procedure link_free_list();
begin
  for c: chunk_t do
    free[c] := true;
  end;
  free_count := CHUNK_COUNT;
end;

-- A frame that finds no free chunk goes bad. Free chunks hold nothing, so
-- which one is taken does not matter here; the order of the free list is
-- checked in the pipeline model.
procedure allocate(t: thread_t);
var
  taken: boolean;
begin
  if free_count = 0 then
    threads[t].bad := true;
  else
    taken := false;
    for c: chunk_t do
      if !taken & free[c] then
        taken := true;
        free[c] := false;
        threads[t].chain[threads[t].length] := c;
      endif;
    end;
    threads[t].length := threads[t].length + 1;
    free_count := free_count - 1;
  endif;
end;

procedure free_chain(t: thread_t);
begin
  for i := 0 to FRAME_CHUNKS - 1 do
    if i < threads[t].length then
      assert !free[threads[t].chain[i]] "chunk freed twice";
      free[threads[t].chain[i]] := true;
      free_count := free_count + 1;
    endif;
  end;
end;

procedure abort_transmit(t: thread_t);
begin
  for q: port_t do
    if threads[t].egress[q] = E_STAGED | threads[t].egress[q] = E_SENDING then
      clear_transmit(q);
    endif;
    leave(t, q);
  end;
end;

procedure end_reception(t: thread_t; bad: boolean);
begin
  threads[t].receiving := false;
  threads[t].bad := threads[t].bad | bad;
  if threads[t].first then
    threads[t].ending := true;
  endif;
  if threads[t].bad then
    abort_transmit(t);
  endif;
end;

startstate
begin
  for t: thread_t do
    clear_thread(t);
  end;
  for p: port_t do
    receiving[p] := false;
    undefine receive_thread[p];
    clear_transmit(p);
    clear_read(p);
    clear_flight(p);
    undefine waiting[p];
    waiting_length[p] := 0;
  end;
  entry.valid := true;
  undefine entry.last_cycle;
  entry.last_valid := false;
  entry.forwarded := false;
  link_free_list();
  cycle := 0;
  frames_left[1] := PORT1_FRAMES;
  frames_left[2] := 1;
  frames_left[3] := 0;
  disturbances_left := DISTURBANCES;
  undefine newest_delivered;
  for c: cycle_t do
    delivered[c] := false;
    good_end[c] := false;
    disturbed[c] := false;
  end;
end;

-- receive side

ruleset p: port_t; t: thread_t do
  rule "frame starts"
    !receiving[p] & frames_left[p] > 0 & !threads[t].active
  ==>
  begin
    frames_left[p] := frames_left[p] - 1;
    receiving[p] := true;
    receive_thread[p] := t;
    threads[t].active := true;
    threads[t].port := p;
    threads[t].cycle := cycle;
    threads[t].receiving := true;
    threads[t].bad := false;
    threads[t].ask := ASK_PENDING;
    threads[t].decision := NO_DECISION;
    threads[t].first := false;
    threads[t].ending := false;
    threads[t].wake := false;
    threads[t].length := 0;
    for q: port_t do
      threads[t].egress[q] := E_NONE;
      threads[t].sent[q] := 0;
    end;
    allocate(t);
  end;
end;

-- The first chunk fills at byte 64, long after the decision has returned.
ruleset p: port_t do
  rule "chunk fills"
    receiving[p] & p = 1 & threads[receive_thread[p]].length < FRAME_CHUNKS
    & !threads[receive_thread[p]].bad
    & threads[receive_thread[p]].ask != ASK_PENDING
    & threads[receive_thread[p]].ask != ASK_TAKEN
  ==>
  begin
    allocate(receive_thread[p]);
    if threads[receive_thread[p]].bad then
      abort_transmit(receive_thread[p]);
    endif;
  end;

  -- a good frame ends at byte 64 or later, after its decision
  ruleset bad: boolean do
    rule "frame ends"
      receiving[p]
      & (bad | threads[receive_thread[p]].ask != ASK_PENDING & threads[receive_thread[p]].ask != ASK_TAKEN)
    ==>
    begin
      end_reception(receive_thread[p], bad);
      receiving[p] := false;
      undefine receive_thread[p];
    end;
  end;
end;

-- lookup, one operation at a time

ruleset t: thread_t do
  -- the egress queues take the frame with its decision, so frames wait in
  -- decision order
  rule "decision"
    threads[t].active & threads[t].ask = ASK_PENDING
  ==>
  var
    c: cycle_t;
  begin
    c := threads[t].cycle;
    threads[t].ask := ASK_TAKEN;
    if !entry.valid then
      threads[t].decision := DISCARD;
    elsif entry.last_valid & entry.last_cycle > c then
      threads[t].decision := DISCARD;
    elsif entry.last_valid & entry.last_cycle = c & entry.forwarded then
      if in_flight(c) then
        threads[t].decision := HOLD;
      else
        assert good_end[c] | disturbed[c] "copy discarded though no good copy was received";
        threads[t].decision := DISCARD;
      endif;
    else
      threads[t].decision := FIRST_COPY;
      entry.last_cycle := c;
      entry.last_valid := true;
      entry.forwarded := true;
      flight[threads[t].port].valid := true;
      flight[threads[t].port].thread := t;
      flight[threads[t].port].cycle := c;
      if !threads[t].bad then
        for q: port_t do
          if q = 3 | q = 2 & threads[t].port = 1 then
            wait_for(t, q);
          endif;
        end;
      endif;
    endif;
  end;

  rule "frame end"
    threads[t].active & threads[t].ending
  ==>
  begin
    threads[t].ending := false;
    threads[t].first := false;
    if !threads[t].bad then
      good_end[threads[t].cycle] := true;
    endif;
    for p: port_t do
      if flight[p].valid & flight[p].thread = t then
        if threads[t].bad & entry.last_valid & entry.last_cycle = flight[p].cycle then
          entry.forwarded := false;
        endif;
        clear_flight(p);
      endif;
    end;
    -- first_copy_done also reaches a thread whose decision is still on its
    -- way, since that decision may be a hold taken before this frame end
    for h: thread_t do
      if threads[h].active & (threads[h].ask = ASK_HELD | threads[h].ask = ASK_TAKEN) then
        threads[h].wake := true;
      endif;
    end;
  end;
end;

-- the controller writes the entry again, hardware fields as 0
rule "ring writes the entry"
  disturbances_left > 0
==>
begin
  disturbances_left := disturbances_left - 1;
  undefine entry.last_cycle;
  entry.last_valid := false;
  entry.forwarded := false;
  for c: cycle_t do
    if c <= cycle then
      disturbed[c] := true;
    endif;
  end;
end;

-- engine threads

ruleset t: thread_t do
  rule "thread takes its decision"
    threads[t].active & threads[t].decision != NO_DECISION
  ==>
  begin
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
  end;

  rule "held copy asks again"
    threads[t].active & threads[t].ask = ASK_HELD & threads[t].wake
  ==>
  begin
    threads[t].ask := ASK_PENDING;
    threads[t].wake := false;
  end;

  ruleset q: port_t do
    -- Frames wait for a port in the order of their decisions. A bank read
    -- returns in 4 cycles, and a thread taken again reaches its
    -- decision at least 170 cycles after its SFD, so no word read for the
    -- thread's earlier frame is still on its way.
    rule "first word staged"
      threads[t].active & threads[t].egress[q] = E_WAIT
      & !transmit[q].staged & !transmit[q].sending
      & !(reads[q].valid & reads[q].thread = t)
      & waiting_length[q] > 0 & waiting[q][0] = t
    ==>
    begin
      stop_waiting(t, q);
      threads[t].egress[q] := E_STAGED;
      transmit[q].staged := true;
      transmit[q].stage_thread := t;
    end;

    -- a chunk still being written is read only once reception has ended
    rule "chunk read"
      threads[t].active & threads[t].egress[q] = E_SENDING & !reads[q].valid
      & threads[t].sent[q] < threads[t].length
      & (threads[t].sent[q] + 1 < threads[t].length | !threads[t].receiving)
    ==>
    var
      position: position_t;
    begin
      position := threads[t].sent[q];
      reads[q].valid := true;
      reads[q].thread := t;
      reads[q].chunk := threads[t].chain[position];
      reads[q].position := position;
      reads[q].last := position + 1 = threads[t].length & !threads[t].receiving;
      threads[t].sent[q] := position + 1;
    end;
  end;

  rule "frame freed"
    threads[t].active & !threads[t].receiving & !threads[t].ending
    & threads[t].decision = NO_DECISION
    & (threads[t].ask = ASK_DONE | threads[t].bad & threads[t].ask != ASK_TAKEN)
    & forall q: port_t do threads[t].egress[q] = E_NONE endforall
  ==>
  begin
    free_chain(t);
    clear_thread(t);
  end;
end;

-- transmit side

ruleset q: port_t do
  rule "window opens on the staged word"
    transmit[q].staged
  ==>
  var
    t: thread_t;
  begin
    t := transmit[q].stage_thread;
    assert threads[t].egress[q] = E_STAGED "staged word of a frame not waiting";
    threads[t].egress[q] := E_SENDING;
    transmit[q].staged := false;
    undefine transmit[q].stage_thread;
    transmit[q].sending := true;
    transmit[q].send_thread := t;
    transmit[q].written := 0;
  end;

  rule "word reaches the port"
    reads[q].valid
  ==>
  var
    t: thread_t;
  begin
    t := reads[q].thread;
    if transmit[q].sending & transmit[q].send_thread = t then
      assert threads[t].active & reads[q].position < threads[t].length
        & threads[t].chain[reads[q].position] = reads[q].chunk "word from a chunk the frame does not own";
      assert transmit[q].written = reads[q].position "words out of order";
      transmit[q].written := transmit[q].written + 1;
      if reads[q].last then
        if q = 3 then
          assert !delivered[threads[t].cycle] | disturbed[threads[t].cycle]
            "two copies sent in one cycle";
          delivered[threads[t].cycle] := true;
          assert isundefined(newest_delivered) | newest_delivered <= threads[t].cycle
            | disturbed[threads[t].cycle] "copies sent out of cycle order";
          newest_delivered := threads[t].cycle;
        endif;
        clear_transmit(q);
        threads[t].egress[q] := E_NONE;
      endif;
    endif;
    clear_read(q);
  end;
end;

-- resets and the IRT cycle

-- A port reset is taken as a pulse: while the port is held in reset it
-- only refuses new frames, and decisions already leave it out.
ruleset p: port_t do
  rule "port reset"
    disturbances_left > 0
  ==>
  begin
    disturbances_left := disturbances_left - 1;
    if receiving[p] then
      end_reception(receive_thread[p], true);
      receiving[p] := false;
      undefine receive_thread[p];
    endif;
    clear_transmit(p);
    for t: thread_t do
      if threads[t].active then
        leave(t, p);
      endif;
    end;
  end;
end;

rule "engine reset"
  disturbances_left > 0
==>
begin
  disturbances_left := disturbances_left - 1;
  for c: cycle_t do
    if c <= cycle then
      disturbed[c] := true;
    endif;
  end;
  for t: thread_t do
    clear_thread(t);
  end;
  for p: port_t do
    receiving[p] := false;
    undefine receive_thread[p];
    clear_transmit(p);
    clear_read(p);
    clear_flight(p);
    undefine waiting[p];
    waiting_length[p] := 0;
  end;
  link_free_list();
end;

rule "cycle starts"
  cycle < LAST_CYCLE
==>
begin
  cycle := cycle + 1;
end;

-- Every run is finite, so a state with nothing to do other than this rule
-- has drained, and any other state with nothing to do is a deadlock.
rule "idle"
  free_count = CHUNK_COUNT & forall t: thread_t do !threads[t].active endforall
==>
begin
end;

-- checks

function chunks_in_frames(): 0..CHUNK_COUNT * THREAD_COUNT;
var
  count: 0..CHUNK_COUNT * THREAD_COUNT;
begin
  count := 0;
  for t: thread_t do
    if threads[t].active then
      count := count + threads[t].length;
    endif;
  end;
  return count;
end;

invariant "no chunk lost"
  free_count + chunks_in_frames() = CHUNK_COUNT;
