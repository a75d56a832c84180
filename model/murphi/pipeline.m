-- Lassen-PSR seqcheck model: writer-state pipeline, one rule per core cycle

const
  ENTRIES: 2;
  QUEUE: 3;
  DSMS: 3;
  VERSIONS: 4;
  RELOAD: 2;

  -- Rule options. True selects the proposed rule, false the rule as the
  -- unit interfaces word it now. murphi.mk runs both.
  HOST_BETWEEN_MESSAGES: true;
  HOST_WRITE_DROPS_SWEEP: true;
  DROP_OWN_ENTRIES_ONLY: true;

  -- compare outcomes
  REJECT: 0;
  ACCEPT: 1;
  ACCEPT_UNTIMED: 2;

  -- parser actions
  IDLE: 0;
  COMPARE0: 1;
  TAG_PASS: 1 + ENTRIES;
  TAG_FAIL: 2 + ENTRIES;
  ABORT: 3 + ENTRIES;

  -- host actions (0 none, then reads, then writes)
  HOST_ACTIONS: 1 + 2 * ENTRIES;

type
  entry_t: 0..ENTRIES-1;
  slot_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;
  sent_t: 0..DSMS;
  version_t: 0..VERSIONS-1;
  timeout_t: 0..RELOAD;
  parser_action_t: 0..ABORT;
  outcome_t: 0..ACCEPT_UNTIMED;
  host_action_t: 0..HOST_ACTIONS-1;

  -- The version stands for the sequence, nonce sequence, generation and
  -- valid fields together. Each update makes a new version.
  state_t: record
    version: version_t;
    timeout: timeout_t;
  end;

  queue_entry_t: record
    entry: entry_t;
    accept: boolean;
    passed: boolean;
    version: version_t;
    timeout: timeout_t;
    base: version_t;
  end;

  port_t: enum { PORT_NONE, PORT_COMPARE, PORT_WRITEBACK, PORT_HOST_READ,
                 PORT_HOST_WRITE, PORT_SWEEP_READ, PORT_SWEEP_WRITE };

  sweep_phase_t: enum { SWEEP_IDLE, SWEEP_READ, SWEEP_WRITE };

var
  -- writer_state SRAM
  sram: array [entry_t] of state_t;

  -- commit queue, oldest first
  queue: array [slot_t] of queue_entry_t;
  queued: fill_t;

  -- compare read issued in the previous cycle
  compare_busy: boolean;
  compare_entry: entry_t;
  compare_data: state_t;

  -- sweep
  sweep_phase: sweep_phase_t;
  sweep_entry: entry_t;
  sweep_data: state_t;
  sweep_dirty: boolean;

  -- host port
  host_busy: boolean;
  host_write: boolean;
  host_entry: entry_t;

  -- parser side of the compare interface
  in_message: boolean;
  sent: sent_t;
  request: boolean;
  request_entry: entry_t;

  -- reference: state after each linearized update, and the state that the
  -- next compare must see, with the accepted entries of the current message
  committed: array [entry_t] of state_t;
  speculative: array [entry_t] of version_t;
  message_accepts: array [entry_t] of boolean;

-- Queue helpers

function newest_accepted(e: entry_t): fill_t;
var found: fill_t;
begin
  found := QUEUE;
  for s: slot_t do
    if s < queued then
      if queue[s].entry = e & queue[s].accept then
        found := s;
      end;
    end;
  end;
  return found;
end;

function newest_passed(e: entry_t): fill_t;
var found: fill_t;
begin
  found := QUEUE;
  for s: slot_t do
    if s < queued then
      if queue[s].entry = e & queue[s].passed then
        found := s;
      end;
    end;
  end;
  return found;
end;

function current_accepted(e: entry_t): boolean;
begin
  for s: slot_t do
    if s < queued then
      if queue[s].entry = e & queue[s].accept & !queue[s].passed then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure pop_front();
begin
  for s: slot_t do
    if s + 1 < queued then
      queue[s] := queue[s + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- Drops the entries of the current message, and the passed ones too unless
-- keep_passed is set
procedure compact(keep_passed: boolean);
var kept: fill_t;
begin
  kept := 0;
  for s: slot_t do
    if s < queued then
      if queue[s].passed & keep_passed then
        queue[kept] := queue[s];
        kept := kept + 1;
      end;
    end;
  end;
  for s: slot_t do
    if s >= kept then
      undefine queue[s];
    end;
  end;
  queued := kept;
end;

function next_version(v: version_t): version_t;
begin
  return (v + 1) % VERSIONS;
end;

-- Versions are kept relative to the reference state to let states that
-- differ only by a rotation of version numbers merge.
function shift(v: version_t; offset: version_t): version_t;
begin
  return (v + VERSIONS - offset) % VERSIONS;
end;

procedure normalize();
var offset: version_t;
begin
  for e: entry_t do
    offset := committed[e].version;
    if offset != 0 then
      committed[e].version := 0;
      sram[e].version := shift(sram[e].version, offset);
      speculative[e] := shift(speculative[e], offset);
      for s: slot_t do
        if s < queued then
          if queue[s].entry = e then
            if queue[s].accept then
              queue[s].version := shift(queue[s].version, offset);
            end;
            queue[s].base := shift(queue[s].base, offset);
          end;
        end;
      end;
      if compare_busy & compare_entry = e then
        compare_data.version := shift(compare_data.version, offset);
      end;
      if sweep_phase = SWEEP_WRITE & sweep_entry = e then
        sweep_data.version := shift(sweep_data.version, offset);
      end;
    end;
  end;
end;

procedure sweep_advance();
begin
  undefine sweep_data;
  sweep_dirty := false;
  if sweep_entry = ENTRIES - 1 then
    sweep_phase := SWEEP_IDLE;
    undefine sweep_entry;
  else
    sweep_phase := SWEEP_READ;
    sweep_entry := sweep_entry + 1;
  end;
end;

procedure end_message();
begin
  in_message := false;
  sent := 0;
  for e: entry_t do
    speculative[e] := committed[e].version;
    message_accepts[e] := false;
  end;
end;

startstate "reset"
begin
  for e: entry_t do
    sram[e].version := 0;
    sram[e].timeout := 0;
    committed[e] := sram[e];
    speculative[e] := 0;
    message_accepts[e] := false;
  end;
  undefine queue;
  queued := 0;
  compare_busy := false;
  undefine compare_entry;
  undefine compare_data;
  sweep_phase := SWEEP_IDLE;
  undefine sweep_entry;
  undefine sweep_data;
  sweep_dirty := false;
  host_busy := false;
  undefine host_write;
  undefine host_entry;
  in_message := false;
  sent := 0;
  request := false;
  undefine request_entry;
end;

-- One core cycle

ruleset action: parser_action_t;
        host_action: host_action_t;
        tick: boolean;
        outcome: outcome_t do
rule "cycle"
  -- parser: cmp_valid stays up until cmp_ready
  (action = IDLE | !request)
  & (action < COMPARE0 | action >= COMPARE0 + ENTRIES | sent < DSMS)
  -- the tag follows the last cmp_done, an abort may come at any time
  & ((action != TAG_PASS & action != TAG_FAIL) | (in_message & !compare_busy))
  & (action != ABORT | in_message)
  -- host: one request at a time
  & (host_action = 0 | !host_busy)
  -- sweep: a pass starts only when the previous one has ended
  & (!tick | sweep_phase = SWEEP_IDLE)
  -- the outcome of a compare exists only when one is evaluated
  & (outcome = REJECT | compare_busy)
==>
var
  port: port_t;
  ready: boolean;
  wants_compare: boolean;
  compare_at: entry_t;
  host_waiting: boolean;
  host_allowed: boolean;
  front: queue_entry_t;
  base: version_t;
  found: fill_t;
  new_entry: queue_entry_t;
  new_state: state_t;
  readers: array [entry_t] of boolean;
begin
  -- compare request of this cycle
  wants_compare := request | (action >= COMPARE0 & action < COMPARE0 + ENTRIES);
  if request then
    compare_at := request_entry;
  elsif wants_compare then
    compare_at := action - COMPARE0;
  end;

  -- A host write waits for the end of a message, and holds off the first
  -- compare of the next one until it is done.
  host_allowed := !host_busy | !host_write | !HOST_BETWEEN_MESSAGES | !in_message;
  host_waiting := host_busy & host_write & HOST_BETWEEN_MESSAGES & !in_message;

  -- cmp_ready
  ready := queued + (compare_busy ? 1 : 0) < QUEUE & !host_waiting;

  -- dropped sweep write needs no port
  if sweep_phase = SWEEP_WRITE & sweep_dirty then
    sweep_advance();
  end;

  -- port arbitration: compare, write-back, host, sweep
  port := PORT_NONE;
  if wants_compare & ready then
    port := PORT_COMPARE;
  elsif queued > 0 & queue[0].passed then
    port := PORT_WRITEBACK;
  elsif host_busy & host_allowed then
    port := host_write ? PORT_HOST_WRITE : PORT_HOST_READ;
  elsif sweep_phase = SWEEP_WRITE then
    port := PORT_SWEEP_WRITE;
  elsif sweep_phase = SWEEP_READ then
    port := PORT_SWEEP_READ;
  end;

  -- host write takes effect before a compare evaluated in the same cycle
  if port = PORT_HOST_WRITE then
    new_state.version := next_version(committed[host_entry].version);
    new_state.timeout := 0;
    committed[host_entry] := new_state;
    if !current_accepted(host_entry) then
      speculative[host_entry] := new_state.version;
    end;
  end;

  -- compare and update, forwarding from the queue and from the write in flight
  if compare_busy then
    found := newest_accepted(compare_entry);
    if found < QUEUE then
      base := queue[found].version;
    elsif port = PORT_HOST_WRITE & host_entry = compare_entry then
      base := committed[host_entry].version;
    else
      base := compare_data.version;
    end;
    if base != speculative[compare_entry] then
      error "compare saw a stale writer state";
    end;
    if action != ABORT then
      new_entry.entry := compare_entry;
      new_entry.accept := outcome != REJECT;
      new_entry.passed := false;
      new_entry.base := base;
      if new_entry.accept then
        new_entry.version := next_version(base);
        -- a reader timeout of 0 disables the count
        new_entry.timeout := outcome = ACCEPT ? RELOAD : 0;
        speculative[compare_entry] := new_entry.version;
        message_accepts[compare_entry] := true;
      else
        undefine new_entry.version;
        undefine new_entry.timeout;
      end;
    end;
  end;

  -- SRAM access
  switch port
  case PORT_COMPARE:
    request := false;
    undefine request_entry;
    in_message := true;
    sent := sent + 1;
  case PORT_WRITEBACK:
    front := queue[0];
    sram[front.entry].version := front.version;
    sram[front.entry].timeout := front.timeout;
    pop_front();
    if sweep_phase = SWEEP_WRITE & sweep_entry = front.entry then
      sweep_dirty := true;
    end;
  case PORT_HOST_READ:
    if sram[host_entry] != committed[host_entry] then
      error "host read a stale writer state";
    end;
    host_busy := false;
    undefine host_write;
    undefine host_entry;
  case PORT_HOST_WRITE:
    sram[host_entry] := committed[host_entry];
    if HOST_WRITE_DROPS_SWEEP
       & sweep_phase = SWEEP_WRITE & sweep_entry = host_entry then
      sweep_dirty := true;
    end;
    host_busy := false;
    undefine host_write;
    undefine host_entry;
  case PORT_SWEEP_READ:
    if sram[sweep_entry].timeout = 0 then
      sweep_advance();
    else
      sweep_data := sram[sweep_entry];
      sweep_dirty := false;
      sweep_phase := SWEEP_WRITE;
    end;
  case PORT_SWEEP_WRITE:
    new_state := sweep_data;
    new_state.timeout := sweep_data.timeout - 1;
    if committed[sweep_entry].timeout = 0 & new_state.timeout != 0 then
      error "timeout count resurrected by a stale sweep write";
    end;
    if committed[sweep_entry] != sweep_data then
      error "sweep write lost an update";
    end;
    sram[sweep_entry] := new_state;
    committed[sweep_entry] := new_state;
    sweep_advance();
  end;

  -- queue push after the write-back pop of this cycle
  if compare_busy & action != ABORT then
    if queued = QUEUE then
      error "commit queue overflow";
    end;
    queue[queued] := new_entry;
    queued := queued + 1;
  end;

  -- compare read register
  if port = PORT_COMPARE then
    compare_busy := true;
    compare_entry := compare_at;
    compare_data := sram[compare_at];
  else
    compare_busy := false;
    undefine compare_entry;
    undefine compare_data;
  end;

  -- tag result or abort
  if action = TAG_PASS then
    for e: entry_t do
      readers[e] := false;
    end;
    for s: slot_t do
      if s < queued then
        if !queue[s].passed & queue[s].accept then
          if queue[s].base != committed[queue[s].entry].version then
            error "commit decided on a stale writer state";
          end;
          committed[queue[s].entry].version := queue[s].version;
          committed[queue[s].entry].timeout := queue[s].timeout;
          queue[s].passed := true;
          readers[queue[s].entry] := true;
        end;
      end;
    end;
    -- commit_readers
    for e: entry_t do
      if readers[e] != message_accepts[e] then
        error "commit_readers differs from the accepted DataSetMessages";
      end;
    end;
    compact(true);
    end_message();
  elsif action = TAG_FAIL | action = ABORT then
    compact(DROP_OWN_ENTRIES_ONLY);
    end_message();
  end;

  -- requests that wait for a later cycle
  if wants_compare & port != PORT_COMPARE then
    request := true;
    request_entry := compare_at;
  end;
  if host_action != 0 then
    host_busy := true;
    host_write := host_action > ENTRIES;
    host_entry := (host_action - 1) % ENTRIES;
  end;
  if tick then
    sweep_phase := SWEEP_READ;
    sweep_entry := 0;
  end;

  normalize();
end;
end;

-- Properties

invariant "no update is lost"
  forall e: entry_t do
    newest_passed(e) < QUEUE
      ? queue[newest_passed(e)].version = committed[e].version
        & queue[newest_passed(e)].timeout = committed[e].timeout
      : sram[e] = committed[e]
  end;

liveness "pipeline drains"
  queued = 0 & !compare_busy & !request & !host_busy & sweep_phase = SWEEP_IDLE;
