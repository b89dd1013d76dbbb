-- SIZES
const
  TAGS: 2;
  DEPTH: 3;              -- reads in flight per channel
  RETRY_LIMIT: 2;
  EPOCHS: 4;
  HOLD_EPOCHS: 2;        -- a held retry this many epochs old is dropped by the scheduler
  QUEUE_DEPTH: 2;        -- retry insertion queue
  OUT_DEPTH: 2;          -- bursts in the AXI output stage
  MAX_FAULTS: 1;
  MAX_ECC_FAULTS: 1;     -- uncorrectable copies, besides the channel fault
  MAX_RESETS: 1;
  EXPECT_DEPTH: 4;       -- TAGS + OUT_DEPTH

-- TYPES
type
  tag_t: 0..TAGS-1;
  chan_t: 0..1;
  slot_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  depth_t: 0..DEPTH;
  free_t: 0..TAGS;
  retries_t: 0..RETRY_LIMIT;

  name_t: record       -- address of a read, carried as its data
    tag: tag_t;
    gen: boolean;
  end;

  read_t: record       -- a burst on a channel
    name: name_t;
    retry: boolean;
  end;

  expect_t: record     -- what framing expects next on a channel
    retry: boolean;
    tag: tag_t;        -- retried reads only
    current: boolean;  -- retried reads only: epoch matched at intake
  end;

  state_t: enum { FREE, WAIT, RETRY_WAIT };

  entry_t: record
    state: state_t;
    name: name_t;
    arrived: array [chan_t] of boolean;
    copy: array [chan_t] of name_t;
    bad: array [chan_t] of boolean;   -- the copy is uncorrectable
    retries: retries_t;
  end;

  request_t: record
    valid: boolean;
    tag: tag_t;
    epoch: epoch_t;
    name: name_t;
  end;

  burst_t: record      -- AXI output stage
    id: name_t;
    data: name_t;
    okay: boolean;
  end;

  phase_t: enum { RUN, DRAIN, RESET };

  run_t: enum {        -- valid run of a channel
    IDLE,              -- valid low
    OPEN,              -- framed on burst boundaries
    SHIFTED,           -- cycles lost, later bursts framed early
    SHORT              -- last burst started short, run about to end
  };

-- STATE
var
  epoch: epoch_t;
  phase: phase_t;
  entries: array [tag_t] of entry_t;
  generation: array [tag_t] of boolean;
  alloc: tag_t;
  release: tag_t;
  free: free_t;

  phys: array [chan_t] of array [0..DEPTH-1] of read_t;
  phys_count: array [chan_t] of depth_t;
  frame: array [chan_t] of array [0..DEPTH-1] of expect_t;
  frame_count: array [chan_t] of depth_t;
  next_new: array [chan_t] of tag_t;
  owed: array [chan_t] of free_t;   -- new reads not yet framed on the channel
  run: array [chan_t] of run_t;

  buffer: array [slot_t] of array [chan_t] of name_t;
  last_slot: slot_t;
  request: request_t;
  held: request_t;

  output: array [0..OUT_DEPTH-1] of burst_t;
  output_count: 0..OUT_DEPTH;
  expect: array [0..EXPECT_DEPTH-1] of name_t;
  expect_count: 0..EXPECT_DEPTH;

  intake: boolean;       -- CTRL.INTAKE_EN
  faults: 0..MAX_FAULTS;
  ecc_faults: 0..MAX_ECC_FAULTS;
  lost: boolean;
  resets: 0..MAX_RESETS;

-- HELPERS
function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

function tracked(): free_t;
begin
  return TAGS - free;
end;

function retry_queue_count(c: chan_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for i: 0..DEPTH-1 do
    if i < frame_count[c] then
      if frame[c][i].retry then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure pop_phys(c: chan_t);
begin
  for i: 0..DEPTH-2 do
    phys[c][i] := phys[c][i+1];
  endfor;
  undefine phys[c][DEPTH-1];
  phys_count[c] := phys_count[c] - 1;
end;

procedure pop_frame(c: chan_t);
begin
  for i: 0..DEPTH-2 do
    frame[c][i] := frame[c][i+1];
  endfor;
  undefine frame[c][DEPTH-1];
  frame_count[c] := frame_count[c] - 1;
end;

procedure send(name: name_t; retry: boolean; e: expect_t);
begin
  for c: chan_t do
    phys[c][phys_count[c]].name := name;
    phys[c][phys_count[c]].retry := retry;
    phys_count[c] := phys_count[c] + 1;
    frame[c][frame_count[c]] := e;
    frame_count[c] := frame_count[c] + 1;
  endfor;
end;

procedure clear_entry(t: tag_t);
begin
  undefine entries[t];
  entries[t].state := FREE;
end;

procedure clear_arrivals(t: tag_t);
begin
  for c: chan_t do
    entries[t].arrived[c] := false;
    undefine entries[t].copy[c];
    entries[t].bad[c] := false;
  endfor;
end;

-- A new copy framed on channel c, uncorrectable or not
procedure frame_new(c: chan_t; name: name_t; bad: boolean);
var t: tag_t;
begin
  t := next_new[c];
  next_new[c] := next_tag(t);
  if entries[t].state = FREE | entries[t].arrived[c] then
    error "new copy for a burst not waiting for one";
  endif;
  entries[t].arrived[c] := true;
  entries[t].copy[c] := name;
  entries[t].bad[c] := bad;
  owed[c] := owed[c] - 1;
end;

-- A burst framed against the next expected arrival, carrying data
procedure frame_burst(c: chan_t; data: name_t);
var e: expect_t;
var t: tag_t;
begin
  if frame_count[c] = 0 then
    error "arrival with nothing expected";
  endif;
  e := frame[c][0];
  pop_frame(c);
  if e.retry then
    if e.current then
      t := e.tag;
      if entries[t].state != RETRY_WAIT | entries[t].arrived[c] then
        error "retried copy for a burst not waiting for one";
      endif;
      entries[t].arrived[c] := true;
      entries[t].copy[c] := data;
    endif;
  else
    frame_new(c, data, false);
  endif;
end;

procedure push_request(t: tag_t);
begin
  assert !request.valid "retry request while one is pending";
  request.valid := true;
  request.tag := t;
  request.epoch := epoch;
  request.name := entries[t].name;
  entries[t].retries := entries[t].retries + 1;
  entries[t].state := RETRY_WAIT;
end;

procedure withdraw_request();
begin
  undefine request;
  request.valid := false;
end;

-- The tag is freed in the same step as the burst enters the output stage.
procedure release_head(okay: boolean; data: name_t);
begin
  assert output_count < OUT_DEPTH "output stage overflow";
  output[output_count].id := entries[release].name;
  output[output_count].okay := okay;
  if okay then
    output[output_count].data := data;
  else
    undefine output[output_count].data;
  endif;
  output_count := output_count + 1;
  clear_entry(release);
  release := next_tag(release);
  free := free + 1;
end;

-- INTAKE_EN closes intake to new reads only, so a retry in flight still completes.
function retry_accepted(): boolean;
begin
  return phase = RUN;
end;

-- Arrivals are dropped until the channels are empty, so no run outlasts the drain.
procedure end_runs();
begin
  for c: chan_t do
    run[c] := IDLE;
  endfor;
end;

procedure start_resync();
begin
  assert faults > 0 "loss of lockstep without a fault";
  epoch := (epoch + 1) % EPOCHS;
  phase := DRAIN;
  end_runs();
  withdraw_request();
  undefine buffer;
  undefine last_slot;
  if held.valid & (epoch + EPOCHS - held.epoch) % EPOCHS >= HOLD_EPOCHS then
    undefine held;
    held.valid := false;
  endif;
end;

-- START
startstate "reset"
begin
  epoch := 0;
  phase := RUN;
  for t: tag_t do
    clear_entry(t);
    generation[t] := false;
  endfor;
  alloc := 0;
  release := 0;
  free := TAGS;
  undefine phys;
  undefine frame;
  for c: chan_t do
    phys_count[c] := 0;
    frame_count[c] := 0;
    next_new[c] := 0;
    owed[c] := 0;
    run[c] := IDLE;
  endfor;
  undefine buffer;
  undefine last_slot;
  withdraw_request();
  undefine held;
  held.valid := false;
  undefine output;
  output_count := 0;
  undefine expect;
  expect_count := 0;
  intake := true;
  faults := 0;
  ecc_faults := 0;
  lost := false;
  resets := 0;
end;

-- SCHEDULER
rule "new read"
  phase = RUN & intake & free > 0 & phys_count[0] < DEPTH & phys_count[1] < DEPTH
==>
var e: expect_t;
begin
  generation[alloc] := !generation[alloc];
  entries[alloc].state := WAIT;
  entries[alloc].name.tag := alloc;
  entries[alloc].name.gen := generation[alloc];
  clear_arrivals(alloc);
  entries[alloc].retries := 0;
  e.retry := false;
  undefine e.tag;
  undefine e.current;
  send(entries[alloc].name, false, e);
  for c: chan_t do
    owed[c] := owed[c] + 1;
  endfor;
  expect[expect_count] := entries[alloc].name;
  expect_count := expect_count + 1;
  alloc := next_tag(alloc);
  free := free - 1;
end;

rule "take retry request"
  request.valid & !held.valid
==>
begin
  held := request;
  withdraw_request();
end;

-- A retried read needs no free tag, so it is never queued behind a new read.
rule "retried read"
  retry_accepted() & held.valid & phys_count[0] < DEPTH & phys_count[1] < DEPTH
==>
var e: expect_t;
begin
  e.retry := true;
  e.tag := held.tag;
  e.current := held.epoch = epoch;
  if retry_queue_count(0) >= QUEUE_DEPTH | retry_queue_count(1) >= QUEUE_DEPTH then
    start_resync();
  elsif e.current & !(entries[e.tag].state = RETRY_WAIT & release = e.tag) then
    start_resync();
  else
    send(held.name, true, e);
  endif;
  undefine held;
  held.valid := false;
end;

rule "close intake"
  intake
==>
begin
  intake := false;
end;

rule "open intake"
  !intake
==>
begin
  intake := true;
end;

rule "drop stale retry"
  held.valid & held.epoch != epoch
==>
begin
  undefine held;
  held.valid := false;
end;

-- CHANNELS
ruleset c: chan_t do
  rule "arrival"
    phys_count[c] > 0 & (run[c] = IDLE | run[c] = OPEN)
  ==>
  var r: read_t;
  begin
    r := phys[c][0];
    pop_phys(c);
    if phase != RUN then
      if frame_count[c] > 0 then pop_frame(c); endif;
    else
      frame_burst(c, r.name);
      run[c] := OPEN;
    endif;
  end;

  rule "run ends"
    run[c] = OPEN
  ==>
  begin
    run[c] := IDLE;
  end;

  -- An uncorrectable word in a new read's copy. It is framed as usual, and
  -- a vote counts it as the read that it is framed as.
  rule "uncorrectable copy"
    ecc_faults < MAX_ECC_FAULTS & phys_count[c] > 0 & phase = RUN
    & frame_count[c] > 0 & !frame[c][0].retry & (run[c] = IDLE | run[c] = OPEN)
  ==>
  var r: read_t;
  begin
    r := phys[c][0];
    pop_phys(c);
    pop_frame(c);
    frame_new(c, r.name, true);
    run[c] := OPEN;
    ecc_faults := ecc_faults + 1;
  end;

  rule "lost burst"
    faults < MAX_FAULTS & phys_count[c] > 0
  ==>
  begin
    pop_phys(c);
    faults := faults + 1;
    lost := true;
  end;

  rule "framing error"
    faults < MAX_FAULTS & phys_count[c] > 0 & phase = RUN
  ==>
  begin
    pop_phys(c);
    faults := faults + 1;
    start_resync();
  end;

  -- One to three cycles lost inside a run, with the next burst right behind.
  -- Framing fills the burst with the next burst's first cycles, so its copy
  -- carries another read's data in some word.
  rule "cycles lost in run"
    faults < MAX_FAULTS & phys_count[c] > 1 & phase = RUN
    & (run[c] = IDLE | run[c] = OPEN)
  ==>
  var data: name_t;
  begin
    data := phys[c][1].name;
    pop_phys(c);
    frame_burst(c, data);
    faults := faults + 1;
    run[c] := SHIFTED;
  end;

  rule "misframed burst"
    run[c] = SHIFTED & phys_count[c] > 1
  ==>
  var data: name_t;
  begin
    data := phys[c][1].name;
    pop_phys(c);
    frame_burst(c, data);
  end;

  -- The run's last burst starts short. Framing counts it as started and marks
  -- it from its half-0 beat, so its copy holds the previous owner's half-1 words.
  rule "short burst starts"
    run[c] = SHIFTED & phys_count[c] > 0
  ==>
  var data: name_t;
  begin
    pop_phys(c);
    if frame_count[c] = 0 then
      error "arrival with nothing expected";
    elsif frame[c][0].retry then
      data.tag := frame[c][0].tag;
    else
      data.tag := next_new[c];
    endif;
    data.gen := !generation[data.tag];
    frame_burst(c, data);
    run[c] := SHORT;
  end;

  rule "run ends off a boundary"
    run[c] = SHORT
  ==>
  begin
    start_resync();
  end;
end;

-- SEQUENCER
-- Two good copies must agree. With exactly one uncorrectable copy (ECC_SETTLED)
-- the good one is taken, but only once its channel expects no further burst
-- of any kind and its valid run has ended on a boundary. A channel that lost a
-- burst frames every later one a place early and always expects one more.
-- Counting new reads alone is not enough, since a later retried read can take
-- the lost read's place. Cycles lost inside a run leave nothing owed once the
-- run's last, short burst has started, and only the run's end shows them.
function settled_by(c: chan_t): boolean;
begin
  if run[c] != IDLE then return false; endif;
  return !entries[release].bad[c] & entries[release].bad[1 - c] & frame_count[c] = 0;
end;

function head_agrees(): boolean;
begin
  return !entries[release].bad[0] & !entries[release].bad[1]
         & entries[release].copy[0] = entries[release].copy[1];
end;

ruleset retry: boolean do
  rule "compare head"
    phase = RUN & entries[release].state = WAIT
    & entries[release].arrived[0] & entries[release].arrived[1]
    & output_count < OUT_DEPTH
    & (retry | head_agrees() | settled_by(0) | settled_by(1))
  ==>
  begin
    if !retry then
      if settled_by(1) then
        release_head(true, entries[release].copy[1]);
      else
        release_head(true, entries[release].copy[0]);
      endif;
    else
      buffer[0] := entries[release].copy;
      last_slot := 0;
      clear_arrivals(release);
      push_request(release);
    endif;
  end;
end;

ruleset split: boolean do
  rule "vote head"
    phase = RUN & entries[release].state = RETRY_WAIT
    & entries[release].arrived[0] & entries[release].arrived[1]
    & output_count < OUT_DEPTH
  ==>
  var s: slot_t;
  var name: name_t;
  var votes: 0..4;
  var settled: boolean;
  var result: name_t;
  begin
    s := 1 - last_slot;
    buffer[s] := entries[release].copy;
    last_slot := s;
    if faults = 0 then
      for i: slot_t do
        for c: chan_t do
          assert buffer[i][c] = entries[release].name "vote holds a copy of another address";
        endfor;
      endfor;
    endif;

    settled := false;
    for i: slot_t do
      for c: chan_t do
        name := buffer[i][c];
        votes := 0;
        for j: slot_t do
          for d: chan_t do
            if buffer[j][d] = name then votes := votes + 1; endif;
          endfor;
        endfor;
        if votes >= 3 then
          settled := true;
          result := name;
        endif;
      endfor;
    endfor;

    if settled & !split then
      undefine buffer;
      undefine last_slot;
      release_head(true, result);
    elsif entries[release].retries < RETRY_LIMIT then
      clear_arrivals(release);
      push_request(release);
    else
      undefine buffer;
      undefine last_slot;
      release_head(false, entries[release].name);
    endif;
  end;
end;

-- DEADLINE
-- The deadline is above the skew plus a retry round trip, so it can only pass for a lost
-- copy or for a retried read that the block refuses.
rule "deadline"
  phase = RUN & free < TAGS & (lost | held.valid & !retry_accepted())
==>
begin
  start_resync();
end;

-- RESYNC
rule "resync end burst"
  phase = DRAIN & free < TAGS & output_count < OUT_DEPTH
==>
begin
  release_head(false, entries[release].name);
end;

rule "resync done"
  phase = DRAIN & free = TAGS & phys_count[0] = 0 & phys_count[1] = 0
==>
begin
  undefine frame;
  for c: chan_t do
    frame_count[c] := 0;
    next_new[c] := alloc;
    owed[c] := 0;
  endfor;
  lost := false;
  phase := RUN;
end;

-- CORE RESET
rule "core reset"
  resets < MAX_RESETS & phase != RESET
==>
begin
  resets := resets + 1;
  phase := RESET;
  end_runs();
  for t: tag_t do
    clear_entry(t);
  endfor;
  alloc := 0;
  release := 0;
  free := TAGS;
  undefine frame;
  for c: chan_t do
    frame_count[c] := 0;
    next_new[c] := 0;
    owed[c] := 0;
  endfor;
  undefine buffer;
  undefine last_slot;
  withdraw_request();
  undefine output;
  output_count := 0;
  undefine expect;
  expect_count := 0;
  lost := false;
end;

-- The minimum length covers every read issued before the reset.
rule "core reset end"
  phase = RESET & phys_count[0] = 0 & phys_count[1] = 0
==>
begin
  epoch := (epoch + 1) % EPOCHS;
  if held.valid & (epoch + EPOCHS - held.epoch) % EPOCHS >= HOLD_EPOCHS then
    undefine held;
    held.valid := false;
  endif;
  phase := RUN;
end;

-- AXI MASTER
rule "rready"
  output_count > 0
==>
begin
  if expect_count = 0 then
    error "burst that was never requested";
  endif;
  assert output[0].id = expect[0] "burst out of order or with the wrong ID";
  if output[0].okay then
    assert output[0].data = output[0].id "OKAY burst with another address's data";
  endif;
  for i: 0..OUT_DEPTH-2 do
    output[i] := output[i+1];
  endfor;
  undefine output[OUT_DEPTH-1];
  output_count := output_count - 1;
  for i: 0..EXPECT_DEPTH-2 do
    expect[i] := expect[i+1];
  endfor;
  undefine expect[EXPECT_DEPTH-1];
  expect_count := expect_count - 1;
end;

-- PROPERTIES
invariant "tags counted"
  free = TAGS - (alloc + TAGS - release) % TAGS
  | (free = 0 & alloc = release);

invariant "tags in order"
  forall t: tag_t do
    (entries[t].state = FREE) = ((t + TAGS - release) % TAGS >= TAGS - free)
  end;

invariant "shifted run has a burst to finish"
  forall c: chan_t do run[c] = SHIFTED -> phys_count[c] > 0 end;

invariant "one retry at a time"
  forall t: tag_t do
    entries[t].state = RETRY_WAIT -> t = release
  end;

liveness "retry ends"
  forall t: tag_t do entries[t].state != RETRY_WAIT end;

liveness "all tags return"
  free = TAGS & output_count = 0 & phase = RUN;

-- COVERAGE
cover "old-epoch retry framed"
  exists c: chan_t do exists i: 0..DEPTH-1 do
    i < frame_count[c] & frame[c][i].retry & !frame[c][i].current
  end end;

cover "second retry"
  exists t: tag_t do entries[t].state = RETRY_WAIT & entries[t].retries = RETRY_LIMIT end;

cover "SLVERR without a fault"
  faults = 0 & resets = 0 & output_count > 0 & !output[0].okay;

cover "resync with a retry held"
  phase = DRAIN & held.valid;

cover "settled head waits for its channel"
  phase = RUN & entries[release].state = WAIT
  & entries[release].arrived[0] & entries[release].arrived[1]
  & exists c: chan_t do
      !entries[release].bad[c] & entries[release].bad[1 - c] & frame_count[c] > 0
    end;

cover "settled head waits with every new read framed"
  phase = RUN & entries[release].state = WAIT
  & entries[release].arrived[0] & entries[release].arrived[1]
  & exists c: chan_t do
      !entries[release].bad[c] & entries[release].bad[1 - c] & frame_count[c] > 0 & owed[c] = 0
    end;

cover "settled head waits for its run to end"
  phase = RUN & entries[release].state = WAIT
  & entries[release].arrived[0] & entries[release].arrived[1]
  & exists c: chan_t do
      !entries[release].bad[c] & entries[release].bad[1 - c] & frame_count[c] = 0
      & run[c] = OPEN
    end;

cover "settled head waits on a short burst"
  phase = RUN & entries[release].state = WAIT
  & entries[release].arrived[0] & entries[release].arrived[1]
  & exists c: chan_t do
      !entries[release].bad[c] & entries[release].bad[1 - c] & frame_count[c] = 0
      & run[c] = SHORT
    end;

cover "settled head confirmed"
  phase = RUN & entries[release].state = WAIT
  & entries[release].arrived[0] & entries[release].arrived[1]
  & (settled_by(0) | settled_by(1));

cover "stale retry held over a core reset"
  phase = RUN & resets = 1 & held.valid & held.epoch != epoch;
