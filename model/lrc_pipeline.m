-- SIZES
const
  TAGS: 3;
  FIFO_DEPTH: 2;         -- bursts per slice output FIFO, also the read-ahead credit
  RETRY_LIMIT: 2;
  QUEUE_DEPTH: 4;        -- reads in flight per channel
  OUT_DEPTH: 2;          -- beats in the AXI output stage
  TRIM_IDS: true;        -- the retry flush also drops the ID queue behind the head
  LOAD_AT_VERDICT: true; -- the first retry's LOAD leaves with the request, not after the flush
  WRITE_THROUGH: true;   -- a read of the address being written takes the new word

-- TYPES
type
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  chan_t: 0..1;
  slot_t: 0..1;
  half_t: 0..1;
  retries_t: 0..RETRY_LIMIT;

  op_t: enum { READ, LOAD, VOTE };
  verdict_t: enum { CLEAN, RETRY, VOTED, SPLIT, SLVERR };
  mode_t: enum { RUN, DRAIN, WAITING, VOTING };

  burst_t: record        -- a read on a channel
    tag: tag_t;
    gen: boolean;
  end;

  beat_t: record         -- one gearbox delivery or one captured beat
    valid: boolean;
    half: half_t;
    tag: tag_t;
    gen: boolean;
  end;

  write_t: record        -- one SRAM write waiting
    valid: boolean;
    tag: tag_t;
    gen: boolean;
  end;

  command_t: record
    valid: boolean;
    op: op_t;
    tag: tag_t;
    slot: slot_t;
    fail: boolean;       -- READ gives RETRY, VOTE gives SPLIT
    words: array [chan_t] of boolean;  -- gen of the words read so far
  end;

  entry_t: record        -- output FIFO entry
    tag: tag_t;
    verdict: verdict_t;
    gen: boolean;
  end;

  pair_t: record         -- retry buffer slot
    valid: boolean;
    tag: tag_t;
    gen: boolean;
  end;

  out_t: record          -- AXI output stage beat
    tag: tag_t;
    half: half_t;
    id: burst_t;
    okay: boolean;
  end;

-- STATE
var
  -- channels
  queue: array [chan_t] of array [0..QUEUE_DEPTH-1] of burst_t;
  queue_count: array [chan_t] of 0..QUEUE_DEPTH;
  second_half: array [chan_t] of boolean;
  current: array [chan_t] of burst_t;

  -- slice storage
  capture: array [chan_t] of beat_t;
  hold_k: array [chan_t] of write_t;
  hold_k4: array [chan_t] of write_t;
  hold_check: array [chan_t] of write_t;
  sram_k: array [chan_t] of array [tag_t] of boolean;
  sram_k4: array [chan_t] of array [tag_t] of boolean;
  sram_check: array [chan_t] of array [tag_t] of boolean;

  -- slice pipeline
  command: command_t;
  stage1: command_t;
  stage2: command_t;
  fifo: array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count: 0..FIFO_DEPTH;
  head_half: half_t;
  slots: array [slot_t] of pair_t;
  last_slot: slot_t;

  -- scoreboard and sequencer
  generation: array [tag_t] of boolean;
  arrived: array [chan_t] of array [tag_t] of boolean;
  retries: array [tag_t] of retries_t;
  alloc: tag_t;
  release: tag_t;
  read: tag_t;
  tracked: count_t;
  ahead: 0..FIFO_DEPTH;
  free_seen: count_t;
  mode: mode_t;
  ids: array [0..FIFO_DEPTH] of burst_t;
  id_count: 0..FIFO_DEPTH+1;

  -- scheduler and retry port
  request: write_t;
  descriptor_last: boolean;

  -- AXI output stage and master
  output: array [0..OUT_DEPTH-1] of out_t;
  output_count: 0..OUT_DEPTH;
  expect_tag: tag_t;
  expect_half: half_t;

-- HELPERS
function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

function offset(t: tag_t): count_t;
begin
  return (t + TAGS - release) % TAGS;
end;

procedure idle_command(var c: command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure idle_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure idle_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure check_word(g: boolean; t: tag_t);
begin
  if isundefined(g) then
    error "SRAM word read before its first write";
  endif;
  assert g = generation[t] "SRAM word of another owner read";
end;

-- Once the head's RETRY verdict is out, every write to its tag is a retried copy, and it
-- must not land before a LOAD that is still to read this SRAM.
procedure land(var sram: array [tag_t] of boolean; w: write_t; load_pending: boolean);
begin
  assert !(load_pending & w.tag = release) "retried copy written before the LOAD read the head";
  sram[w.tag] := w.gen;
end;

-- Reads win. A write meeting a read of another address waits one cycle in the hold register. A
-- write to the address being read goes ahead, and the read takes the new word.
function through(hold: write_t; incoming: write_t; reading: boolean; read_tag: tag_t): boolean;
begin
  if !WRITE_THROUGH | !reading then
    return false;
  elsif hold.valid then
    return hold.tag = read_tag;
  elsif incoming.valid then
    return incoming.tag = read_tag;
  endif;
  return false;
end;

procedure sram_write(var hold: write_t; var sram: array [tag_t] of boolean;
                     incoming: write_t; reading: boolean; read_tag: tag_t; load_pending: boolean);
var now: boolean;
begin
  assert !(hold.valid & incoming.valid) "two writes wait on one SRAM";
  now := !reading | through(hold, incoming, reading, read_tag);
  if hold.valid then
    if now then
      land(sram, hold, load_pending);
      idle_write(hold);
    endif;
  elsif incoming.valid then
    if now then
      land(sram, incoming, load_pending);
    else
      hold := incoming;
    endif;
  endif;
end;

-- A read checks the word that it takes, the waiting write's on a write-through.
procedure check_read(sram: array [tag_t] of boolean; hold: write_t; incoming: write_t; t: tag_t);
begin
  if through(hold, incoming, true, t) then
    if hold.valid then
      check_word(hold.gen, t);
    else
      check_word(incoming.gen, t);
    endif;
  else
    check_word(sram[t], t);
  endif;
end;

procedure push_queue(c: chan_t; t: tag_t; g: boolean);
begin
  assert queue_count[c] < QUEUE_DEPTH "channel queue overflow";
  queue[c][queue_count[c]].tag := t;
  queue[c][queue_count[c]].gen := g;
  queue_count[c] := queue_count[c] + 1;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  endfor;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure pop_ids();
begin
  for i: 0..FIFO_DEPTH-1 do
    ids[i] := ids[i+1];
  endfor;
  undefine ids[FIFO_DEPTH];
  id_count := id_count - 1;
end;

procedure flush();
begin
  undefine fifo;
  fifo_count := 0;
  head_half := 0;
  idle_command(stage1);
  idle_command(stage2);
end;

procedure issue_read(var issue: command_t; fail: boolean);
begin
  if !command.valid & ahead < FIFO_DEPTH & offset(read) < tracked
     & arrived[0][read] & arrived[1][read] then
    issue.valid := true;
    issue.op := READ;
    issue.tag := read;
    issue.slot := 0;
    issue.fail := fail;
    assert id_count <= FIFO_DEPTH "ID queue overflow";
    ids[id_count].tag := read;
    ids[id_count].gen := generation[read];
    id_count := id_count + 1;
    read := next_tag(read);
    ahead := ahead + 1;
  endif;
end;

procedure issue_load(var issue: command_t);
begin
  issue.valid := true;
  issue.op := LOAD;
  issue.tag := release;
  issue.slot := 0;
  issue.fail := false;
end;

procedure push_request();
begin
  assert !request.valid "retry request while the last one is untaken";
  request.valid := true;
  request.tag := release;
  request.gen := generation[release];
  for c: chan_t do
    arrived[c][release] := false;
  endfor;
  retries[release] := retries[release] + 1;
end;

-- START
startstate "reset"
begin
  undefine queue;
  undefine current;
  undefine sram_k;
  undefine sram_k4;
  undefine sram_check;
  for c: chan_t do
    queue_count[c] := 0;
    second_half[c] := false;
    idle_beat(capture[c]);
    idle_write(hold_k[c]);
    idle_write(hold_k4[c]);
    idle_write(hold_check[c]);
    for t: tag_t do
      arrived[c][t] := false;
    endfor;
  endfor;
  idle_command(command);
  idle_command(stage1);
  idle_command(stage2);
  undefine fifo;
  fifo_count := 0;
  head_half := 0;
  undefine slots;
  for s: slot_t do
    slots[s].valid := false;
  endfor;
  last_slot := 1;
  for t: tag_t do
    generation[t] := false;
    retries[t] := 0;
  endfor;
  alloc := 0;
  release := 0;
  read := 0;
  tracked := 0;
  ahead := 0;
  free_seen := TAGS;
  mode := RUN;
  undefine ids;
  id_count := 0;
  idle_write(request);
  descriptor_last := false;
  undefine output;
  output_count := 0;
  expect_tag := 0;
  expect_half := 0;
end;

-- CYCLE
-- One rule firing is one clk_core cycle. Each unit reads the registers as they were at the
-- start of the cycle, so consumers are updated before their producers.
ruleset start_a: boolean; start_b: boolean; new_read: boolean; retried_read: boolean;
        rready: boolean; fail: boolean do
rule "cycle"
  (start_a -> (!second_half[0] & queue_count[0] > 0))
  & (start_b -> (!second_half[1] & queue_count[1] > 0))
  & !(new_read & retried_read)
  & (new_read -> (free_seen > 0 & !descriptor_last))
  & (retried_read -> (request.valid & !descriptor_last))
  & (rready -> output_count > 0)
==>
var issue: command_t;
var popped: boolean;
var freed: boolean;
var start: array [chan_t] of boolean;
var reading_k: boolean;
var reading_k4: boolean;
var load_k: boolean;
var load_k4: boolean;
var load_now_k: boolean;
var load_now_k4: boolean;
var read_tag_k: tag_t;
var read_tag_k4: tag_t;
var low_write: array [chan_t] of write_t;
var high_write: array [chan_t] of write_t;
var beat: beat_t;
begin
  start[0] := start_a;
  start[1] := start_b;
  idle_command(issue);
  freed := false;

  -- AXI MASTER
  popped := false;
  if rready then
    assert output[0].tag = expect_tag & output[0].half = expect_half "beat out of order";
    if expect_half = 1 then
      expect_tag := next_tag(expect_tag);
      expect_half := 0;
    else
      expect_half := 1;
    endif;
    for i: 0..OUT_DEPTH-2 do
      output[i] := output[i+1];
    endfor;
    undefine output[OUT_DEPTH-1];
    output_count := output_count - 1;
    popped := true;
  endif;

  -- RELEASE
  -- axi_rready drives the skid enables, so a beat can enter in the cycle that one leaves.
  if mode = RUN & fifo_count > 0 & output_count < OUT_DEPTH
     & (fifo[0].verdict = CLEAN | fifo[0].verdict = VOTED | fifo[0].verdict = SLVERR) then
    assert fifo[0].tag = release "FIFO head is not the release tag";
    assert id_count > 0 & ids[0].tag = release "ID queue out of step";
    assert fifo[0].verdict = SLVERR | fifo[0].gen = generation[release] "OKAY burst with another owner's words";
    output[output_count].tag := release;
    output[output_count].half := head_half;
    output[output_count].id := ids[0];
    output[output_count].okay := fifo[0].verdict != SLVERR;
    output_count := output_count + 1;
    if head_half = 1 then
      assert ids[0].gen = generation[release] "ID of another owner";
      pop_ids();
      pop_fifo();
      head_half := 0;
      for c: chan_t do
        arrived[c][release] := false;
      endfor;
      retries[release] := 0;
      release := next_tag(release);
      tracked := tracked - 1;
      ahead := ahead - 1;
      freed := true;
    else
      head_half := 1;
    endif;
  endif;

  -- SEQUENCER
  -- The first retry's LOAD and every retry request leave at the verdict, ahead of the drain.
  -- Read-ahead goes on behind a VOTE.
  switch mode
  case RUN:
    if fifo_count > 0 & fifo[0].verdict = RETRY then
      assert fifo[0].tag = release "retry verdict for a burst behind the head";
      if !command.valid & !request.valid then
        if LOAD_AT_VERDICT then
          issue_load(issue);
        endif;
        push_request();
        mode := DRAIN;
      endif;
    else
      issue_read(issue, fail);
    endif;
  case DRAIN:
    if !command.valid & !stage1.valid & !stage2.valid then
      flush();
      if TRIM_IDS then
        for i: 1..FIFO_DEPTH do
          undefine ids[i];
        endfor;
        id_count := 1;
      endif;
      read := next_tag(release);
      ahead := 1;
      if !LOAD_AT_VERDICT & retries[release] = 1 then
        issue_load(issue);
      endif;
      mode := WAITING;
    endif;
  case WAITING:
    if !command.valid & arrived[0][release] & arrived[1][release] then
      issue.valid := true;
      issue.op := VOTE;
      issue.tag := release;
      issue.slot := 1 - last_slot;
      issue.fail := fail;
      mode := VOTING;
    endif;
  case VOTING:
    if fifo_count > 0 then
      assert fifo[0].tag = release "vote result for another tag";
      if fifo[0].verdict = VOTED then
        mode := RUN;
      elsif retries[release] < RETRY_LIMIT then
        if !command.valid & !request.valid then
          push_request();
          mode := DRAIN;
        endif;
      else
        fifo[0].verdict := SLVERR;
        mode := RUN;
      endif;
    else
      issue_read(issue, fail);
    endif;
  endswitch;

  -- SLICE PIPELINE
  -- The capture registers write the SRAMs in this cycle.
  for c: chan_t do
    idle_write(low_write[c]);
    idle_write(high_write[c]);
    if capture[c].valid then
      if capture[c].half = 0 then
        low_write[c].valid := true;
        low_write[c].tag := capture[c].tag;
        low_write[c].gen := capture[c].gen;
      else
        high_write[c].valid := true;
        high_write[c].tag := capture[c].tag;
        high_write[c].gen := capture[c].gen;
      endif;
    endif;
  endfor;
  reading_k := command.valid;
  reading_k4 := stage1.valid;
  load_now_k := command.valid & command.op = LOAD;
  load_now_k4 := stage1.valid & stage1.op = LOAD;
  read_tag_k := 0;
  read_tag_k4 := 0;
  if reading_k then
    read_tag_k := command.tag;
  endif;
  if reading_k4 then
    read_tag_k4 := stage1.tag;
  endif;
  if stage2.valid then
    if stage2.op != LOAD then
      assert fifo_count < FIFO_DEPTH "output FIFO overflow";
      fifo[fifo_count].tag := stage2.tag;
      fifo[fifo_count].gen := generation[stage2.tag];
      if stage2.op = READ then
        fifo[fifo_count].verdict := stage2.fail ? RETRY : CLEAN;
      else
        fifo[fifo_count].verdict := stage2.fail ? SPLIT : VOTED;
      endif;
      fifo_count := fifo_count + 1;
    endif;
    idle_command(stage2);
  endif;
  if stage1.valid then
    for c: chan_t do
      check_read(sram_k4[c], hold_k4[c], high_write[c], stage1.tag);
    endfor;
    if stage1.op != READ then
      if stage1.op = VOTE then
        assert slots[1 - stage1.slot].valid
               & slots[1 - stage1.slot].tag = stage1.tag
               & slots[1 - stage1.slot].gen = generation[stage1.tag] "vote with another burst's slot";
      endif;
      slots[stage1.slot].valid := true;
      slots[stage1.slot].tag := stage1.tag;
      slots[stage1.slot].gen := generation[stage1.tag];
      last_slot := stage1.slot;
    endif;
    stage2 := stage1;
    idle_command(stage1);
  endif;
  if command.valid then
    for c: chan_t do
      check_read(sram_k[c], hold_k[c], low_write[c], command.tag);
      check_read(sram_check[c], hold_check[c], high_write[c], command.tag);
    endfor;
    stage1 := command;
  endif;
  command := issue;

  -- SRAM WRITES
  -- A LOAD reads beats k and the check bytes from the command register and beats k+4 from stage 1.
  -- A retried copy must not land before its last read, nor with it, which the write-through
  -- would hand to the LOAD.
  load_k := load_now_k | command.valid & command.op = LOAD;
  load_k4 := load_now_k4 | load_k | stage1.valid & stage1.op = LOAD;
  for c: chan_t do
    sram_write(hold_k[c], sram_k[c], low_write[c], reading_k, read_tag_k, load_k);
    sram_write(hold_k4[c], sram_k4[c], high_write[c], reading_k4, read_tag_k4, load_k4);
    sram_write(hold_check[c], sram_check[c], high_write[c], reading_k, read_tag_k, load_k);
  endfor;

  -- GEARBOX
  for c: chan_t do
    idle_beat(beat);
    if second_half[c] then
      beat.valid := true;
      beat.half := 1;
      beat.tag := current[c].tag;
      beat.gen := current[c].gen;
      second_half[c] := false;
      undefine current[c];
    elsif start[c] then
      current[c] := queue[c][0];
      for i: 0..QUEUE_DEPTH-2 do
        queue[c][i] := queue[c][i+1];
      endfor;
      undefine queue[c][QUEUE_DEPTH-1];
      queue_count[c] := queue_count[c] - 1;
      beat.valid := true;
      beat.half := 0;
      beat.tag := current[c].tag;
      beat.gen := current[c].gen;
      second_half[c] := true;
    endif;
    capture[c] := beat;

    -- The arrival mark goes with the half-0 beat. A READ issued in the next cycle meets the
    -- half-1 write at the check SRAMs and takes the check bytes by write-through.
    if beat.valid & beat.half = 0 then
      arrived[c][beat.tag] := true;
    endif;
  endfor;

  -- DESCRIPTORS
  if new_read then
    assert tracked < TAGS "tag allocated with two owners";
    generation[alloc] := !generation[alloc];
    for c: chan_t do
      push_queue(c, alloc, generation[alloc]);
    endfor;
    alloc := next_tag(alloc);
    tracked := tracked + 1;
  elsif retried_read then
    for c: chan_t do
      push_queue(c, request.tag, request.gen);
    endfor;
    idle_write(request);
  endif;
  descriptor_last := new_read | retried_read;
  free_seen := TAGS - tracked;
end;
end;

-- PROPERTIES
invariant "allocation follows release"
  alloc = (release + tracked) % TAGS;

invariant "read pointer inside the tracked tags"
  offset(read) <= tracked & offset(read) = ahead;

invariant "pipeline holds only tracked tags"
  (command.valid -> offset(command.tag) < tracked)
  & (stage1.valid -> offset(stage1.tag) < tracked)
  & (stage2.valid -> offset(stage2.tag) < tracked)
  & forall i: 0..FIFO_DEPTH-1 do i < fifo_count -> offset(fifo[i].tag) < tracked end;

invariant "arrival marks only on tracked tags"
  forall c: chan_t do forall t: tag_t do arrived[c][t] -> offset(t) < tracked end end;

invariant "ID queue matches the read-ahead"
  mode = RUN -> id_count = ahead;

liveness "retry ends"
  mode = RUN;

liveness "all tags return"
  tracked = 0 & output_count = 0 & mode = RUN;

-- COVERAGE
cover "read-ahead full"
  ahead = FIFO_DEPTH & fifo_count = FIFO_DEPTH;

cover "retry with a read-ahead burst"
  mode = DRAIN & ahead = FIFO_DEPTH;

cover "read-ahead behind a vote"
  mode = VOTING & ahead = FIFO_DEPTH;

cover "second retry"
  mode = WAITING & retries[release] = RETRY_LIMIT;

cover "write waits for a read"
  exists c: chan_t do hold_k4[c].valid | hold_check[c].valid | hold_k[c].valid end;

cover "read takes its check bytes by write-through"
  command.valid & command.op = READ
  & exists c: chan_t do capture[c].valid & capture[c].half = 1 & capture[c].tag = command.tag end;

cover "all tags in use"
  tracked = TAGS;
