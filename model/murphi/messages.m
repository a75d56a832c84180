-- Lassen-PSR message model: replay checks, double-buffer commit and read hold

const
  READERS: 2;
  WORDS: 2;
  MESSAGES: 5;
  FORGED: MESSAGES + 1;
  SEQ_MOD: 8;
  GEN_MOD: 16;
  NONCE_MAX: 3;

  -- Rule options. True selects the proposed rule, false the rule as the
  -- interface specification words it now. murphi.mk runs both.
  FIRST_ACCEPT_ANY_GENERATION: true;
  WRITEBACK_SURVIVES_RESET: true;
  CPU_CHECKS_HOLD: true;

type
  reader_t: 0..READERS-1;
  word_t: 0..WORDS-1;
  copy_t: 0..1;
  message_t: 0..MESSAGES;
  data_t: 0..FORGED;
  seq_t: 0..SEQ_MOD-1;
  unwrapped_t: 0..15;
  nonce_t: 0..NONCE_MAX;
  gen_t: 0..GEN_MOD-1;

  writer_state_t: record
    valid: boolean;
    seq: seq_t;
    nonce: nonce_t;
    gen: gen_t;
  end;

  phase_t: enum { COMPARE, TAG };

  flight_t: record
    busy: boolean;
    message: data_t;
    phase: phase_t;
    reader: reader_t;
    accept: array [reader_t] of boolean;
  end;

  cpu_phase_t: enum { CPU_IDLE, CPU_HELD, CPU_READ, CPU_VERIFY, CPU_DONE };

  cpu_t: record
    phase: cpu_phase_t;
    reader: reader_t;
    copy: copy_t;
    word: word_t;
    data: data_t;
    mixed: boolean;
  end;

var
  -- writer_state SRAM and commit queue
  sram: array [reader_t] of writer_state_t;
  writeback: array [reader_t] of writer_state_t;
  writeback_due: array [reader_t] of boolean;

  -- image flops and SRAMs
  copy_bit: array [reader_t] of copy_t;
  committed: array [reader_t] of boolean;
  pending: array [reader_t] of boolean;
  image: array [copy_t] of array [reader_t] of data_t;

  -- HOLD register
  hold_valid: boolean;
  hold_reader: reader_t;

  flight: flight_t;
  cpu: cpu_t;

  -- reference: last message accepted and last key frame accepted per reader
  last_accepted: array [reader_t] of message_t;
  last_key_frame: array [reader_t] of data_t;

-- Publisher script
--
--   message  generation  nonce  reader 0           reader 1
--   1        14          1      seq 1 key frame    seq 0 key frame
--   2        14          2      seq 4 key frame    -
--   3        14          3      seq 7 keep-alive   seq 1 key frame
--   4        15          1      seq 0 key frame    seq 2 key frame
--   5        0           1      seq 3 key frame    -
--
-- Reader 0 skips sequence numbers and its sequence wraps inside one key
-- generation. The generation wraps from 15 to 0. The channel may deliver any
-- message at any time and any number of times, which covers loss, reordering
-- and replay of this script.

function script_generation(m: message_t): gen_t;
begin
  switch m
  case 1, 2, 3: return 14;
  case 4: return 15;
  else return 0;
  end;
end;

function script_nonce(m: message_t): nonce_t;
begin
  switch m
  case 1, 4, 5: return 1;
  case 2: return 2;
  else return 3;
  end;
end;

function has_dsm(m: message_t; r: reader_t): boolean;
begin
  if r = 0 then
    return m >= 1;
  end;
  return m = 1 | m = 3 | m = 4;
end;

-- Sequence count as the publisher keeps it, before the modulo
function unwrapped_seq(m: message_t; r: reader_t): unwrapped_t;
begin
  if r = 0 then
    switch m
    case 1: return 1;
    case 2: return 4;
    case 3: return 7;
    case 4: return 8;
    else return 11;
    end;
  end;
  switch m
  case 1: return 0;
  case 3: return 1;
  else return 2;
  end;
end;

function is_key_frame(m: data_t; r: reader_t): boolean;
begin
  if m = FORGED then
    return true;
  end;
  return has_dsm(m, r) & !(m = 3 & r = 0);
end;

-- Acceptance rules

function newer_seq(seq: seq_t; last: seq_t): boolean;
var distance: 0..SEQ_MOD-1;
begin
  distance := (seq + SEQ_MOD - last) % SEQ_MOD;
  return distance >= 1 & distance <= SEQ_MOD / 2 - 1;
end;

function newer_nonce(gen: gen_t; nonce: nonce_t; state: writer_state_t): boolean;
var distance: 0..GEN_MOD-1;
begin
  distance := (gen + GEN_MOD - state.gen) % GEN_MOD;
  if distance = 0 then
    return nonce > state.nonce;
  end;
  return distance <= GEN_MOD / 2 - 1;
end;

function accepts(m: message_t; r: reader_t; state: writer_state_t): boolean;
begin
  if !state.valid then
    return FIRST_ACCEPT_ANY_GENERATION
           | newer_nonce(script_generation(m), script_nonce(m), state);
  end;
  return newer_seq(unwrapped_seq(m, r) % SEQ_MOD, state.seq)
         & newer_nonce(script_generation(m), script_nonce(m), state);
end;

-- Publisher view: the message follows the last accepted one closely enough
-- for the sequence window to order them
function fresh(m: message_t; r: reader_t): boolean;
var last: message_t;
begin
  last := last_accepted[r];
  if last = 0 then
    return true;
  end;
  return unwrapped_seq(m, r) > unwrapped_seq(last, r)
         & unwrapped_seq(m, r) - unwrapped_seq(last, r) <= SEQ_MOD / 2 - 1;
end;

function newer_message(m: message_t; r: reader_t): boolean;
begin
  return last_accepted[r] = 0
         | unwrapped_seq(m, r) > unwrapped_seq(last_accepted[r], r);
end;

function latest_state(r: reader_t): writer_state_t;
begin
  if writeback_due[r] then
    return writeback[r];
  end;
  return sram[r];
end;

function held(r: reader_t): boolean;
begin
  return hold_valid & hold_reader = r;
end;

-- Message steps

function has_work(m: data_t; r: reader_t): boolean;
begin
  return m = FORGED | has_dsm(m, r);
end;

procedure next_reader();
var r: 0..READERS;
begin
  r := flight.reader + 1;
  while r < READERS & !has_work(flight.message, r) do
    r := r + 1;
  end;
  if r = READERS then
    flight.phase := TAG;
    undefine flight.reader;
  else
    flight.phase := COMPARE;
    flight.reader := r;
  end;
end;

procedure flip(r: reader_t);
begin
  copy_bit[r] := 1 - copy_bit[r];
  committed[r] := true;
  pending[r] := false;
end;

procedure release_hold();
var r: reader_t;
begin
  if hold_valid then
    r := hold_reader;
    hold_valid := false;
    undefine hold_reader;
    if pending[r] then
      flip(r);
    end;
  end;
end;

procedure end_flight();
begin
  undefine flight;
  flight.busy := false;
end;

-- A copy matters while it is committed, holds a body waiting for its tag or
-- flip, or is being read by the CPU.
function copy_live(c: copy_t; r: reader_t): boolean;
begin
  if c = copy_bit[r] then
    if committed[r] then
      return true;
    end;
  elsif pending[r]
        | (flight.busy & flight.accept[r] & is_key_frame(flight.message, r)) then
    return true;
  end;
  return cpu.phase = CPU_READ & cpu.reader = r & cpu.copy = c;
end;

-- Idle contents are undefined to let states that differ only there merge.
procedure forget_idle();
begin
  for r: reader_t do
    for c: copy_t do
      if !copy_live(c, r) then
        undefine image[c][r];
      end;
    end;
    if !committed[r] & !pending[r] then
      undefine last_key_frame[r];
    end;
  end;
end;

procedure commit(m: message_t);
var state: writer_state_t;
begin
  for r: reader_t do
    if flight.accept[r] then
      if pending[r] then
        error "commit found a flip still waiting on the hold";
      end;
      state.valid := true;
      state.seq := unwrapped_seq(m, r) % SEQ_MOD;
      state.nonce := script_nonce(m);
      state.gen := script_generation(m);
      writeback[r] := state;
      writeback_due[r] := true;
      last_accepted[r] := m;
      if is_key_frame(m, r) then
        last_key_frame[r] := m;
        if held(r) then
          pending[r] := true;
        else
          flip(r);
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for r: reader_t do
    sram[r].valid := false;
    sram[r].seq := 0;
    sram[r].nonce := 0;
    sram[r].gen := 0;
    undefine writeback[r];
    writeback_due[r] := false;
    copy_bit[r] := 0;
    committed[r] := false;
    pending[r] := false;
    last_accepted[r] := 0;
    last_key_frame[r] := 0;
    for c: copy_t do
      image[c][r] := 0;
    end;
  end;
  hold_valid := false;
  undefine hold_reader;
  end_flight();
  undefine cpu;
  cpu.phase := CPU_IDLE;
  forget_idle();
end;

-- Channel

ruleset m: 1..FORGED do
  rule "frame arrives"
    !flight.busy
  ==>
  begin
    flight.busy := true;
    flight.message := m;
    for r: reader_t do
      flight.accept[r] := false;
    end;
    flight.reader := 0;
    flight.phase := COMPARE;
    if !has_work(m, 0) then
      next_reader();
    end;
    forget_idle();
  end;
end;

-- Compare and body write

-- The body is written in one step. The CPU reads the region word by word and
-- still sees two messages when its read straddles a body write.
ruleset forged_accept: boolean do
  rule "DataSetMessage compared and written"
    flight.busy & flight.phase = COMPARE
    & (flight.message = FORGED | !forged_accept)
  ==>
  var r: reader_t;
      m: message_t;
      accept: boolean;
  begin
    r := flight.reader;
    if flight.message = FORGED then
      -- Forged fields can look newer than any state, and the outcome is free.
      accept := !pending[r] & forged_accept;
    else
      m := flight.message;
      accept := !pending[r] & accepts(m, r, latest_state(r));
      if accept & !newer_message(m, r) then
        error "replay accepted";
      end;
      if !pending[r] & fresh(m, r) & !accept then
        error "fresh DataSetMessage rejected";
      end;
    end;
    flight.accept[r] := accept;
    if accept & is_key_frame(flight.message, r) then
      image[1 - copy_bit[r]][r] := flight.message;
    end;
    next_reader();
    forget_idle();
  end;
end;

-- Tag result

rule "tag result"
  flight.busy & flight.phase = TAG
==>
begin
  if flight.message != FORGED then
    commit(flight.message);
  end;
  end_flight();
  forget_idle();
end;

-- Write-back from the commit queue

ruleset r: reader_t do
  rule "writer state written back"
    writeback_due[r]
  ==>
  begin
    sram[r] := writeback[r];
    undefine writeback[r];
    writeback_due[r] := false;
  end;
end;

-- CPU read-hold protocol

ruleset r: reader_t do
  rule "cpu holds reader"
    cpu.phase = CPU_IDLE | cpu.phase = CPU_DONE
  ==>
  begin
    -- From CPU_DONE this moves the hold to another reader.
    release_hold();
    hold_valid := true;
    hold_reader := r;
    undefine cpu;
    cpu.phase := CPU_HELD;
    cpu.reader := r;
    forget_idle();
  end;
end;

rule "cpu reads copy and committed bits"
  cpu.phase = CPU_HELD
==>
begin
  -- A region that is not committed holds no data and is not read.
  if committed[cpu.reader] then
    cpu.copy := copy_bit[cpu.reader];
    cpu.word := 0;
    cpu.phase := CPU_READ;
  else
    undefine cpu;
    cpu.phase := CPU_DONE;
  end;
end;

rule "cpu reads region word"
  cpu.phase = CPU_READ
==>
var data: data_t;
begin
  data := image[cpu.copy][cpu.reader];
  if cpu.word = 0 then
    cpu.data := data;
    cpu.mixed := false;
  elsif data != cpu.data then
    cpu.mixed := true;
  end;
  if cpu.word = WORDS - 1 then
    undefine cpu.word;
    cpu.phase := CPU_VERIFY;
  else
    cpu.word := cpu.word + 1;
  end;
  forget_idle();
end;

rule "cpu checks the read"
  cpu.phase = CPU_VERIFY
==>
var intact: boolean;
begin
  -- With the proposed rule the CPU reads HOLD back and discards the read if
  -- a reset cleared it.
  intact := !CPU_CHECKS_HOLD | held(cpu.reader);
  if intact then
    if cpu.mixed then
      error "consistent read mixes two messages";
    end;
    if cpu.data = FORGED then
      error "consistent read returned data whose tag failed";
    end;
  end;
  undefine cpu;
  cpu.phase := CPU_DONE;
  forget_idle();
end;

rule "cpu releases hold"
  cpu.phase = CPU_DONE
==>
begin
  release_hold();
  undefine cpu;
  cpu.phase := CPU_IDLE;
  forget_idle();
end;

-- Resets

rule "core reset"
  true
==>
begin
  for r: reader_t do
    if writeback_due[r] & WRITEBACK_SURVIVES_RESET then
      sram[r] := writeback[r];
    end;
    undefine writeback[r];
    writeback_due[r] := false;
    copy_bit[r] := 0;
    committed[r] := false;
    pending[r] := false;
  end;
  hold_valid := false;
  undefine hold_reader;
  end_flight();
  forget_idle();
end;

rule "AHB reset"
  hold_valid
==>
begin
  release_hold();
  forget_idle();
end;

-- Properties

invariant "committed copy holds the latest accepted key frame"
  forall r: reader_t do
    (pending[r] -> image[1 - copy_bit[r]][r] = last_key_frame[r])
    & ((committed[r] & !pending[r]) -> image[copy_bit[r]][r] = last_key_frame[r])
  end;

invariant "a waiting flip belongs to the held reader"
  forall r: reader_t do
    pending[r] -> held(r)
  end;
