-- SIZES
const
  TAGS: 3;
  FIFO_DEPTH: 2;         -- bursts per slice output FIFO, also the read-ahead credit
  RETRY_LIMIT: 2;
  QUEUE_DEPTH: 3;        -- copies owed per channel
  QUIET_CYCLES: 7;
  HOLD_LAST: 6;          -- age of a held READ record in its seventh cycle
  VOTE_WINDOW: 4;        -- quiet cycles after a VOTE in which it is still in the pipeline
  POP_AT_RESYNC: true;   -- a burst with its first beat out has its second word popped at a resync
  VOTE_FLUSH: true;      -- a resync flushes two cycles after it starts while a VOTE is in the pipeline

-- TYPES
type
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  chan_t: 0..1;
  half_t: 0..1;
  stage_t: 1..5;
  retries_t: 0..RETRY_LIMIT;
  quiet_t: 0..QUIET_CYCLES;
  age_t: 0..HOLD_LAST;

  copy_t: enum { NONE, WHOLE, SHORT };
  op_t: enum { READ, LOAD, VOTE };
  verdict_t: enum { CLEAN, RETRY, VOTED, SPLIT };
  mode_t: enum { RUN, RETRY_START, RETRY_DRAIN, RETRY_WAIT, HEAD_ONLY, RESYNC_DRAIN, RESYNC_END };

  command_t: record
    valid: boolean;
    op: op_t;
    tag: tag_t;
    fail: boolean;       -- READ gives RETRY, VOTE gives SPLIT
    whole: boolean;      -- both copies decoded have their half-1 beat
  end;

  entry_t: record        -- output FIFO entry
    tag: tag_t;
    verdict: verdict_t;
    whole: boolean;
    logged: boolean;     -- its record is committed
  end;

-- STATE
var
  -- channels
  queue: array [chan_t] of array [0..QUEUE_DEPTH-1] of tag_t;
  queue_count: array [chan_t] of 0..QUEUE_DEPTH;
  arrived: array [chan_t] of array [tag_t] of boolean;
  short_copy: array [tag_t] of boolean;
  stopped: array [chan_t] of boolean;  -- the channel has sent a short copy
  faulted: boolean;

  -- slice pipeline and FIFO
  command: command_t;
  stage: array [stage_t] of command_t;
  load_done: boolean;
  fifo: array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count: 0..FIFO_DEPTH;
  head_half: half_t;

  -- slice log
  held: boolean;
  held_vote: boolean;
  held_age: age_t;

  -- sequencer
  mode: mode_t;
  release: tag_t;
  read: tag_t;
  tracked: count_t;
  ahead: 0..FIFO_DEPTH;
  retries: retries_t;
  load_sent: boolean;
  request: boolean;      -- retry request not yet taken
  last_vote: boolean;    -- the last command was a VOTE
  quiet: quiet_t;
  flush: boolean;
  pop: boolean;
  emit: boolean;
  release_half: half_t;

  -- R port
  data_unlogged: boolean;  -- a beat of the head burst left with data of an unlogged entry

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

procedure push_queue(c: chan_t; t: tag_t);
begin
  assert queue_count[c] < QUEUE_DEPTH "channel queue overflow";
  queue[c][queue_count[c]] := t;
  queue_count[c] := queue_count[c] + 1;
end;

procedure pop_queue(c: chan_t);
begin
  for i: 1..QUEUE_DEPTH-1 do
    if i < queue_count[c] then
      queue[c][i-1] := queue[c][i];
    endif;
  endfor;
  undefine queue[c][queue_count[c]-1];
  queue_count[c] := queue_count[c] - 1;
end;

procedure clear_queues();
begin
  undefine queue;
  for c: chan_t do
    queue_count[c] := 0;
  endfor;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  endfor;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure clear_tag(t: tag_t);
begin
  for c: chan_t do
    arrived[c][t] := false;
  endfor;
  short_copy[t] := false;
end;

function whole_copies(t: tag_t): boolean;
begin
  return !short_copy[t];
end;

procedure make_command(var c: command_t; op: op_t; t: tag_t; fail: boolean);
begin
  c.valid := true;
  c.op := op;
  c.tag := t;
  if op = LOAD then
    c.fail := false;
    c.whole := true;
  else
    c.fail := fail;
    c.whole := whole_copies(t);
  endif;
end;

-- START
startstate "reset"
begin
  clear_queues();
  for c: chan_t do
    stopped[c] := false;
    for t: tag_t do
      arrived[c][t] := false;
    endfor;
  endfor;
  for t: tag_t do
    short_copy[t] := false;
  endfor;
  faulted := false;
  idle_command(command);
  for s: stage_t do
    idle_command(stage[s]);
  endfor;
  load_done := false;
  undefine fifo;
  fifo_count := 0;
  head_half := 0;
  held := false;
  undefine held_vote;
  undefine held_age;
  mode := RUN;
  release := 0;
  read := 0;
  tracked := 0;
  ahead := 0;
  retries := 0;
  load_sent := false;
  request := false;
  last_vote := false;
  quiet := QUIET_CYCLES;
  flush := false;
  pop := false;
  emit := false;
  release_half := 0;
  data_unlogged := false;
end;

-- CYCLE
-- One rule firing is one clk_core cycle. Every signal below is computed from the registers as
-- they stand at the start of the cycle, and the registers are then loaded together.
ruleset arrive_a: copy_t; arrive_b: copy_t; new_read: boolean; taken: boolean;
        room: boolean; fail: boolean; trigger: boolean do
rule "cycle"
  (arrive_a != NONE -> (queue_count[0] > 0 & !stopped[0]))
  & (arrive_b != NONE -> (queue_count[1] > 0 & !stopped[1]))
  & ((arrive_a = SHORT | arrive_b = SHORT) -> !faulted)
  & !(arrive_a = SHORT & arrive_b = SHORT)
  & (new_read -> (tracked < TAGS & mode != RESYNC_DRAIN & mode != RESYNC_END))
  & (taken -> request)
  & (trigger -> (mode != RESYNC_DRAIN & mode != RESYNC_END))
  -- A short copy starts its resync at the latest when its READ or VOTE reaches the slices.
  & ((command.valid & !command.whole & mode != RESYNC_DRAIN & mode != RESYNC_END) -> trigger)
==>
var arrive: array [chan_t] of copy_t;
var release_mode: boolean;
var all_valid: boolean;
var head_held: boolean;
var push_word: boolean;
var push_last: boolean;
var freeing: boolean;
var both_in: boolean;
var probe: tag_t;
var drained: boolean;
var read_go: boolean;
var fetch_go: boolean;
var retry_go: boolean;
var load_go: boolean;
var vote_go: boolean;
var retry_flush: boolean;
var resync_flush: boolean;
var vote_in_flight: boolean;
var done_go: boolean;
var half_next: half_t;
var resync_end: boolean;
var alloc: tag_t;
var ahead_next: 0..FIFO_DEPTH;
var entry_write: boolean;
var accept: boolean;
var pop_word: boolean;
var pop_entry: boolean;
var last_popped: boolean;
var commit: boolean;
var entry: entry_t;
var issue: command_t;
begin
  arrive[0] := arrive_a;
  arrive[1] := arrive_b;
  alloc := (release + tracked) % TAGS;

  -- SEQUENCER SIGNALS
  release_mode := mode = RUN | mode = HEAD_ONLY;
  all_valid := fifo_count > 0;
  head_held := all_valid & release_half = 0
               & (fifo[0].verdict = RETRY | fifo[0].verdict = SPLIT & retries < RETRY_LIMIT);
  push_word := pop & all_valid & release_mode & !head_held;
  if emit then
    push_last := release_half = 1;
  else
    push_last := head_half = 1;
  endif;
  freeing := (push_word | emit) & push_last;

  probe := release_mode ? read : release;
  both_in := forall c: chan_t do
               arrived[c][probe] | arrive[c] != NONE & queue[c][0] = probe
             end;
  drained := quiet = QUIET_CYCLES;

  read_go := release_mode & !trigger & !head_held & !command.valid
             & ahead - (freeing ? 1 : 0) < FIFO_DEPTH & ahead < tracked & both_in;
  fetch_go := mode = RESYNC_END & ahead < FIFO_DEPTH & ahead < tracked;
  retry_flush := mode = RETRY_DRAIN & (load_sent ? load_done : drained) & !trigger;
  vote_in_flight := last_vote & (command.valid | quiet < VOTE_WINDOW);
  resync_flush := mode = RESYNC_DRAIN & (drained | VOTE_FLUSH & vote_in_flight);
  retry_go := (release_mode & head_held | mode = RETRY_START) & !command.valid & !request & !trigger;
  load_go := retry_go & retries = 0;
  vote_go := mode = RETRY_WAIT & both_in & !command.valid & !trigger;
  resync_end := mode = RESYNC_END;
  done_go := resync_end & tracked = 0 & !emit;

  if (push_word | emit) then
    half_next := push_last ? 0 : 1;
  else
    half_next := release_half;
  endif;
  if done_go | retry_flush then
    ahead_next := done_go ? 0 : 1;
  else
    ahead_next := ahead + ((read_go | fetch_go) ? 1 : 0) - (freeing ? 1 : 0);
  endif;

  -- SLICE SIGNALS
  entry_write := stage[5].valid & stage[5].op != LOAD;
  accept := entry_write & !flush;
  pop_word := pop & fifo_count > 0 & !flush;
  pop_entry := pop_word & head_half = 1;
  last_popped := pop_entry & fifo_count = 1;
  commit := held & (held_vote | !flush & (accept | last_popped | held_age = HOLD_LAST));

  -- LOG COMMIT
  if commit then
    assert fifo[fifo_count-1].whole "a slice logs a decode of a short copy";
    fifo[fifo_count-1].logged := true;
  endif;

  -- R PORT
  -- The port takes a beat one cycle after its push at the earliest, so a record committed
  -- by the push of the burst's last beat shows in the log ports before that beat leaves.
  if release_half = 1 & head_half = 1 & fifo_count > 0 then
    if fifo[0].logged then
      data_unlogged := false;
    endif;
  endif;
  if push_word then
    if push_last then
      assert fifo[0].logged & !data_unlogged "beat left with data from an entry that no slice logs";
    else
      data_unlogged := !fifo[0].logged;
    endif;
  elsif emit & push_last then
    assert !data_unlogged "beat left with data from an entry that no slice logs";
  endif;
  if freeing then
    data_unlogged := false;
  endif;

  -- OUTPUT FIFO
  if flush then
    undefine fifo;
    fifo_count := 0;
    head_half := 0;
  else
    if pop_word then
      if head_half = 0 then
        head_half := 1;
      else
        pop_fifo();
        head_half := 0;
      endif;
    endif;
    if accept then
      assert fifo_count < FIFO_DEPTH "output FIFO overflow";
      entry.tag := stage[5].tag;
      if stage[5].op = READ then
        entry.verdict := stage[5].fail ? RETRY : CLEAN;
      else
        entry.verdict := stage[5].fail ? SPLIT : VOTED;
      endif;
      entry.whole := stage[5].whole;
      entry.logged := false;
      fifo[fifo_count] := entry;
      fifo_count := fifo_count + 1;
    endif;
  endif;

  -- HELD RECORD
  if accept then
    held := true;
    held_vote := stage[5].op = VOTE;
    held_age := 0;
  elsif commit | flush then
    held := false;
    undefine held_vote;
    undefine held_age;
  elsif held then
    held_age := held_age + 1;
  endif;

  -- READ PIPELINE
  -- A flush drops stages 2 to 5 and keeps the command of its own cycle.
  load_done := stage[4].valid & stage[4].op = LOAD & !flush;
  for s := 5 to 2 by -1 do
    if flush | !stage[s-1].valid then
      idle_command(stage[s]);
    else
      stage[s] := stage[s-1];
    endif;
  endfor;
  stage[1] := command;

  -- COMMANDS
  if command.valid then
    quiet := 0;
  elsif quiet < QUIET_CYCLES then
    quiet := quiet + 1;
  endif;
  idle_command(issue);
  if read_go then
    make_command(issue, READ, read, fail);
  elsif load_go then
    make_command(issue, LOAD, release, fail);
  elsif vote_go then
    make_command(issue, VOTE, release, fail);
  endif;
  if issue.valid then
    last_vote := issue.op = VOTE;
  elsif !command.valid & quiet >= VOTE_WINDOW then
    last_vote := false;
  endif;
  command := issue;
  flush := retry_flush | resync_flush;

  -- MODE
  if trigger then
    mode := RESYNC_DRAIN;
  else
    switch mode
    case RUN:
      if head_held then
        mode := retry_go ? RETRY_DRAIN : RETRY_START;
      endif;
    case RETRY_START:
      if retry_go then
        mode := RETRY_DRAIN;
      endif;
    case RETRY_DRAIN:
      if retry_flush then
        mode := RETRY_WAIT;
      endif;
    case RETRY_WAIT:
      if vote_go then
        mode := HEAD_ONLY;
      endif;
    case HEAD_ONLY:
      if head_held then
        mode := retry_go ? RETRY_DRAIN : RETRY_START;
      elsif freeing then
        mode := RUN;
      endif;
    case RESYNC_DRAIN:
      if resync_flush then
        mode := RESYNC_END;
      endif;
    case RESYNC_END:
      if done_go then
        mode := RUN;
      endif;
    endswitch;
  endif;

  -- POINTERS
  if done_go then
    read := release;
  elsif retry_flush then
    read := next_tag(release);
  elsif read_go | fetch_go then
    read := next_tag(read);
  endif;
  ahead := ahead_next;
  if freeing then
    clear_tag(release);
    release := next_tag(release);
  endif;

  -- RETRY
  if freeing | trigger then
    retries := 0;
  elsif retry_go then
    retries := retries + 1;
  endif;
  if load_go then
    load_sent := true;
  elsif retry_flush | trigger then
    load_sent := false;
  endif;
  if retry_go then
    clear_tag(release);
  endif;

  -- BEATS OUT
  -- A burst whose first beat is out has its second word popped in the cycle after a resync
  -- starts, without room and without a push, so that the pop commits its record.
  pop := release_mode & !trigger & !head_held & room & ahead_next > 0
         | POP_AT_RESYNC & trigger & half_next = 1;
  emit := resync_end & room & ahead_next > 0;
  release_half := half_next;

  -- CHANNELS
  if new_read then
    for c: chan_t do
      push_queue(c, alloc);
    endfor;
  endif;
  if taken then
    for c: chan_t do
      push_queue(c, release);
    endfor;
  endif;
  for c: chan_t do
    if arrive[c] != NONE then
      arrived[c][queue[c][0]] := true;
      if arrive[c] = SHORT then
        short_copy[queue[c][0]] := true;
        stopped[c] := true;
        faulted := true;
      endif;
      pop_queue(c);
    endif;
  endfor;
  tracked := tracked + (new_read ? 1 : 0) - (freeing ? 1 : 0);
  request := retry_go | request & !taken & !trigger;

  -- RESYNC
  -- Arrivals are dropped from the start of the resync, and both channels are realigned at its end.
  if trigger then
    clear_queues();
  endif;
  if done_go then
    for c: chan_t do
      stopped[c] := false;
    endfor;
    faulted := false;
  endif;
end;
end;

-- PROPERTIES
invariant "read pointer follows the read-ahead"
  offset(read) = ahead & ahead <= tracked;

invariant "held record is the youngest entry"
  held -> (fifo_count > 0 & !fifo[fifo_count-1].logged);

invariant "tracked tags only"
  forall t: tag_t do
    (short_copy[t] | arrived[0][t] | arrived[1][t]) -> offset(t) < tracked
  end;

invariant "resync ends with the slices empty"
  mode = RESYNC_END & !flush
  -> (!command.valid & !held & fifo_count = 0 & forall s: stage_t do !stage[s].valid end);

liveness "all tags return"
  tracked = 0 & mode = RUN;

-- COVERAGE
cover "second word popped at a resync"
  mode = RESYNC_DRAIN & pop;

cover "resync pop commits the held record"
  mode = RESYNC_DRAIN & pop & held & !held_vote & fifo_count = 1 & head_half = 1;

cover "short READ in the pipeline"
  exists s: stage_t do stage[s].valid & stage[s].op = READ & !stage[s].whole end;

cover "short VOTE in the pipeline"
  exists s: stage_t do stage[s].valid & stage[s].op = VOTE & !stage[s].whole end;

cover "resync flush drops a VOTE"
  mode = RESYNC_END & flush & exists s: stage_t do stage[s].valid & stage[s].op = VOTE end;

cover "flush drops a held READ"
  flush & held & !held_vote;

cover "flush in the cycle a held READ would commit"
  flush & held & !held_vote & held_age = HOLD_LAST;

cover "READ committed by age"
  held & !held_vote & held_age = HOLD_LAST & !flush;

cover "VOTE committed during a resync"
  mode = RESYNC_DRAIN & held & held_vote;

cover "second retry"
  mode = RETRY_WAIT & retries = RETRY_LIMIT;

cover "first beat out at a resync"
  mode = RESYNC_END & release_half = 1;
