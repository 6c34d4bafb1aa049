const
  BANKS: 4;
  BLOCK_PAIRS: 11;
  BUFFER_DEPTH: 5;
  MAX_SKEW: 1;
  HOLD_WORDS: 3;
  REPLAYS: 4;
  IDENTITIES: 4;
  DISTURBANCES: 1;
  STALL_LIMIT: 6;

type
  bank_t: 0 .. BANKS - 1;
  pair_t: 0 .. BLOCK_PAIRS - 1;
  written_t: 0 .. BLOCK_PAIRS;
  depth_t: 0 .. BUFFER_DEPTH;
  slot_t: 0 .. BUFFER_DEPTH - 1;
  replay_t: 0 .. REPLAYS - 1;
  identity_t: 0 .. IDENTITIES - 1;
  lane_t: 0 .. 1;
  chain_t: 0 .. 1;
  skew_t: -MAX_SKEW .. MAX_SKEW;
  ahead_t: -1 .. 1;
  disturbance_t: 0 .. DISTURBANCES;
  stall_t: 0 .. STALL_LIMIT;
  hold_t: 0 .. HOLD_WORDS;
  recovery_t: enum { RECOVERED, DISTURBED, RECOVERING };

  word_t: record
    marker: boolean;
    block: identity_t;
    pair: pair_t;
  end;

  lane_state_t: record
    block: identity_t;
    pair: pair_t;
    in_reset: boolean;
    count: depth_t;
    buffer: array [slot_t] of word_t;
  end;

  deskew_state_t: enum { SEARCH, ALIGNED };
  message_kind_t: enum { NO_MESSAGE, FIRST_PAIR, NEXT_PAIR, BLOCK_END_PAIR, BLOCK_DROP };

  pair_message_t: record
    kind: message_kind_t;
    pair: pair_t;
    even: word_t;
    odd: word_t;
  end;

  writer_state_t: enum { WRITER_IDLE, WRITER_FILLING };

  bank_contents_t: record
    block: identity_t;
    clean: boolean;
  end;

  block_message_t: record
    full: boolean;
    bank: bank_t;
    block: identity_t;
    history: boolean;
  end;

  sequencer_state_t: enum { SEQUENCER_IDLE, PRIME_JOB, REPLAY_JOB };
  replay_phase_t: enum { REPLAY_BODY, REPLAY_TAIL };
  chain_use_t: enum { CHAIN_FREE, CHAIN_PRIMING, CHAIN_PRIMED, CHAIN_SERVING, CHAIN_DRAINING };

  chain_contents_t: record
    use: chain_use_t;
    block: identity_t;
    replay: replay_t;
  end;

  job_t: record
    bank: bank_t;
    block: identity_t;
    chain: chain_t;
    replay: replay_t;
    phase: replay_phase_t;
  end;

var
  lanes: array [lane_t] of lane_state_t;
  ahead: ahead_t;
  enable: boolean;
  disturbances_left: disturbance_t;
  recovery: recovery_t;
  stalled_blocks: stall_t;

  deskew: deskew_state_t;
  expected_pair: pair_t;
  hold_count: hold_t;
  to_writer: pair_message_t;

  writer: writer_state_t;
  write_bank: bank_t;
  pairs_written: written_t;
  block_history: boolean;
  banks: array [bank_t] of bank_contents_t;
  to_sequencer: block_message_t;

  sequencer: sequencer_state_t;
  job: job_t;
  pending: block_message_t;
  next_chain: chain_t;
  chains: array [chain_t] of chain_contents_t;
  last_job_valid: boolean;
  last_job_block: identity_t;
  last_job_bank: bank_t;

function previous_bank(bank: bank_t): bank_t;
begin
  return (bank + BANKS - 1) % BANKS;
end;

function previous_block(block: identity_t): identity_t;
begin
  return (block + IDENTITIES - 1) % IDENTITIES;
end;

function clean_word(word: word_t; block: identity_t; pair: pair_t): boolean;
begin
  return word.block = block & word.pair = pair;
end;

-- banks a job reads

function job_reads(bank: bank_t; job_bank: bank_t; history: boolean): boolean;
begin
  return bank = job_bank | (!history & bank = previous_bank(job_bank));
end;

function bank_is_read(bank: bank_t): boolean;
begin
  if sequencer = PRIME_JOB & job_reads(bank, job.bank, true) then return true; endif;
  if sequencer = REPLAY_JOB & job_reads(bank, job.bank, false) then return true; endif;
  if pending.full & job_reads(bank, pending.bank, pending.history) then return true; endif;
  if to_sequencer.full & job_reads(bank, to_sequencer.bank, to_sequencer.history) then return true; endif;
  return false;
end;

-- idle fields

procedure forget_idle_banks();
var live: boolean;
begin
  for bank: bank_t do
    live := bank_is_read(bank);
    if writer = WRITER_FILLING & bank = write_bank then live := true; endif;
    if writer = WRITER_FILLING & !block_history & bank = previous_bank(write_bank) then live := true; endif;
    if !live then undefine banks[bank]; endif;
  endfor;
end;

procedure forget_idle_chain(chain: chain_t);
begin
  if chains[chain].use != CHAIN_PRIMED then
    undefine chains[chain].block;
    undefine chains[chain].replay;
  endif;
end;

-- faults come one at a time: the next waits until a block that began after the last one has completed

function may_disturb(): boolean;
begin
  return disturbances_left > 0 & recovery = RECOVERED;
end;

procedure disturb();
begin
  disturbances_left := disturbances_left - 1;
  recovery := DISTURBED;
  stalled_blocks := 0;
end;

-- states are renumbered so that the even lane's block and the writer's bank are always 0, which removes
-- rotations of one state from the search

procedure renumber_blocks();
begin
  for lane: lane_t do
    lanes[lane].block := previous_block(lanes[lane].block);
    for slot: slot_t do
      if slot < lanes[lane].count then
        lanes[lane].buffer[slot].block := previous_block(lanes[lane].buffer[slot].block);
      endif;
    endfor;
  endfor;
  for bank: bank_t do
    if !isundefined(banks[bank].block) then
      banks[bank].block := previous_block(banks[bank].block);
    endif;
  endfor;
  if to_sequencer.full then to_sequencer.block := previous_block(to_sequencer.block); endif;
  if pending.full then pending.block := previous_block(pending.block); endif;
  if sequencer != SEQUENCER_IDLE then job.block := previous_block(job.block); endif;
  for chain: chain_t do
    if chains[chain].use = CHAIN_PRIMED then chains[chain].block := previous_block(chains[chain].block); endif;
  endfor;
  if last_job_valid then last_job_block := previous_block(last_job_block); endif;
end;

procedure renumber_banks();
var rotated: array [bank_t] of bank_contents_t;
begin
  undefine rotated;
  for bank: bank_t do
    if !isundefined(banks[(bank + 1) % BANKS].block) then
      rotated[bank] := banks[(bank + 1) % BANKS];
    endif;
  endfor;
  banks := rotated;
  write_bank := previous_bank(write_bank);
  if to_sequencer.full then to_sequencer.bank := previous_bank(to_sequencer.bank); endif;
  if pending.full then pending.bank := previous_bank(pending.bank); endif;
  if sequencer != SEQUENCER_IDLE then job.bank := previous_bank(job.bank); endif;
  if last_job_valid then last_job_bank := previous_bank(last_job_bank); endif;
end;

-- lane sources

function lanes_in_reset(): boolean;
begin
  return lanes[0].in_reset | lanes[1].in_reset;
end;

procedure advance(lane: lane_t);
begin
  if lanes[lane].pair = BLOCK_PAIRS - 1 then
    lanes[lane].pair := 0;
    lanes[lane].block := (lanes[lane].block + 1) % IDENTITIES;
    if lane = 0 then
      renumber_blocks();
      if enable & !lanes_in_reset() then
        stalled_blocks := stalled_blocks + 1;
        assert stalled_blocks < STALL_LIMIT "the deskew completes no block while the lanes run clean";
      endif;
    endif;
  else
    lanes[lane].pair := lanes[lane].pair + 1;
  endif;
end;

procedure push_word(lane: lane_t; marker: boolean);
begin
  if !lanes[lane].in_reset & lanes[lane].count < BUFFER_DEPTH then
    lanes[lane].buffer[lanes[lane].count].marker := marker;
    lanes[lane].buffer[lanes[lane].count].block := lanes[lane].block;
    lanes[lane].buffer[lanes[lane].count].pair := lanes[lane].pair;
    lanes[lane].count := lanes[lane].count + 1;
  endif;
  if lane = 0 then ahead := ahead + 1; else ahead := ahead - 1; endif;
end;

procedure pop_word(lane: lane_t);
begin
  for slot: slot_t do
    if slot + 1 < lanes[lane].count then
      lanes[lane].buffer[slot] := lanes[lane].buffer[slot + 1];
    endif;
  endfor;
  lanes[lane].count := lanes[lane].count - 1;
  undefine lanes[lane].buffer[lanes[lane].count];
end;

procedure clear_buffer(lane: lane_t);
begin
  lanes[lane].count := 0;
  undefine lanes[lane].buffer;
end;

function both_heads(): boolean;
begin
  return lanes[0].count > 0 & lanes[1].count > 0;
end;

function both_markers(): boolean;
begin
  return both_heads() & lanes[0].buffer[0].marker & lanes[1].buffer[0].marker;
end;

function searching(): boolean;
begin
  return enable & !lanes_in_reset() & deskew = SEARCH;
end;

-- the core side is far faster than a lane, so a lane word waits until the deskew and the writer are idle

function core_settled(): boolean;
begin
  if !enable then return lanes[0].count = 0 & lanes[1].count = 0; endif;
  if deskew = ALIGNED then return !both_heads(); endif;
  for lane: lane_t do
    if lanes[lane].count > 0 & !lanes[lane].buffer[0].marker then return false; endif;
  endfor;
  return !(searching() & (both_markers() | hold_count = HOLD_WORDS));
end;

function lane_may_send(lane: lane_t): boolean;
begin
  return core_settled() & ((lane = 0 & ahead <= 0) | (lane = 1 & ahead >= 0));
end;

function position(lane: lane_t): 0 .. IDENTITIES * BLOCK_PAIRS - 1;
begin
  return lanes[lane].block * BLOCK_PAIRS + lanes[lane].pair;
end;

function skew_after(lane: lane_t; shift: -1 .. 1): boolean;
var distance: -IDENTITIES * BLOCK_PAIRS .. IDENTITIES * BLOCK_PAIRS;
begin
  distance := (position(lane) + shift + IDENTITIES * BLOCK_PAIRS - position(1 - lane)) % (IDENTITIES * BLOCK_PAIRS);
  if distance > IDENTITIES * BLOCK_PAIRS / 2 then distance := distance - IDENTITIES * BLOCK_PAIRS; endif;
  return distance <= MAX_SKEW & distance >= -MAX_SKEW;
end;

function lane_may_fault(lane: lane_t): boolean;
begin
  return lane_may_send(lane) & may_disturb();
end;

-- deskew to writer

procedure send_pair(kind: message_kind_t; pair: pair_t);
begin
  to_writer.kind := kind;
  to_writer.pair := pair;
  to_writer.even := lanes[0].buffer[0];
  to_writer.odd := lanes[1].buffer[0];
  pop_word(0);
  pop_word(1);
end;

procedure drop_block();
begin
  if deskew = ALIGNED then
    to_writer.kind := BLOCK_DROP;
  endif;
  deskew := SEARCH;
  undefine expected_pair;
  hold_count := 0;
end;

procedure marker_error();
begin
  for lane: lane_t do
    if !lanes[lane].buffer[0].marker then pop_word(lane); endif;
  endfor;
  drop_block();
end;

-- writer

procedure write_pair(pair: pair_t);
begin
  assert !bank_is_read(write_bank) "a bank being written is read by a running or pending job";
  if pair = 0 then
    banks[write_bank].block := to_writer.even.block;
    banks[write_bank].clean := true;
  endif;
  banks[write_bank].clean := banks[write_bank].clean
    & clean_word(to_writer.even, banks[write_bank].block, pair)
    & clean_word(to_writer.odd, banks[write_bank].block, pair);
  pairs_written := pair + 1;
end;

function replay_pending(): boolean;
begin
  return pending.full | to_sequencer.full;
end;

procedure complete_block();
begin
  if replay_pending() then
    block_history := true;
  else
    assert banks[write_bank].clean "a kept block is not exactly one block of both lanes";
    to_sequencer.full := true;
    to_sequencer.bank := write_bank;
    to_sequencer.block := banks[write_bank].block;
    to_sequencer.history := block_history;
    write_bank := (write_bank + 1) % BANKS;
    renumber_banks();
    block_history := false;
  endif;
end;

-- the writer takes each message of the deskew in the cycle it is sent

procedure take_message();
begin
  if to_writer.kind = NO_MESSAGE then return; endif;
  switch to_writer.kind
  case FIRST_PAIR:
    if writer != WRITER_IDLE then error "first pair while a block is in progress"; endif;
    if recovery = DISTURBED then recovery := RECOVERING; endif;
    writer := WRITER_FILLING;
    block_history := true;
    write_pair(0);
  case NEXT_PAIR:
    if writer != WRITER_FILLING | pairs_written != to_writer.pair then error "pair out of order"; endif;
    write_pair(to_writer.pair);
  case BLOCK_END_PAIR:
    if writer != WRITER_FILLING | pairs_written != BLOCK_PAIRS then error "block end before its last pair"; endif;
    complete_block();
    write_pair(0);
    stalled_blocks := 0;
    if recovery = RECOVERING then
      recovery := RECOVERED;
    elsif recovery = DISTURBED then
      recovery := RECOVERING;
    endif;
  case BLOCK_DROP:
    if writer != WRITER_FILLING then error "drop with no block in progress"; endif;
    writer := WRITER_IDLE;
    pairs_written := 0;
  endswitch;
  undefine to_writer;
  to_writer.kind := NO_MESSAGE;
  forget_idle_banks();
end;

-- sequencer

procedure start_replay(replay: replay_t; chain: chain_t);
begin
  assert chains[chain].use = CHAIN_PRIMED "a replay starts on a chain that is not primed";
  assert chains[chain].block = previous_block(job.block) & chains[chain].replay = replay
    "a primed chain does not hold the block before the one it serves";
  assert banks[job.bank].block = job.block & banks[job.bank].clean "a replay reads another block";
  assert banks[previous_bank(job.bank)].block = previous_block(job.block) & banks[previous_bank(job.bank)].clean
    "a replay's history is not its contiguous predecessor";
  chains[chain].use := CHAIN_SERVING;
  job.chain := chain;
  job.replay := replay;
  job.phase := REPLAY_BODY;
  sequencer := REPLAY_JOB;
end;

procedure reset_core();
begin
  for lane: lane_t do
    clear_buffer(lane);
  endfor;
  enable := true;
  deskew := SEARCH;
  undefine expected_pair;
  hold_count := 0;
  undefine to_writer;
  to_writer.kind := NO_MESSAGE;
  writer := WRITER_IDLE;
  write_bank := 0;
  pairs_written := 0;
  block_history := true;
  undefine banks;
  undefine to_sequencer;
  to_sequencer.full := false;
  sequencer := SEQUENCER_IDLE;
  undefine job;
  undefine pending;
  pending.full := false;
  next_chain := 0;
  for chain: chain_t do
    chains[chain].use := CHAIN_FREE;
    forget_idle_chain(chain);
  endfor;
  last_job_valid := false;
  undefine last_job_block;
  undefine last_job_bank;
end;

-- start states: both lane orders of skew

ruleset skew: skew_t do
  startstate "skew"
  begin
    for lane: lane_t do
      lanes[lane].block := 0;
      lanes[lane].pair := 0;
      lanes[lane].in_reset := false;
    endfor;
    ahead := 0;
    disturbances_left := DISTURBANCES;
    recovery := RECOVERED;
    stalled_blocks := 0;
    reset_core();
    for step := 1 to MAX_SKEW do
      if step <= skew then advance(0); endif;
      if step <= -skew then advance(1); endif;
    endfor;
  end;
endruleset;

-- lanes

ruleset lane: lane_t do

  rule "lane word"
    lane_may_send(lane)
  ==>
  begin
    push_word(lane, lanes[lane].pair = 0);
    advance(lane);
  end;

  rule "lane drops a word"
    lane_may_fault(lane) & skew_after(lane, 1)
  ==>
  begin
    disturb();
    advance(lane);
    push_word(lane, lanes[lane].pair = 0);
    advance(lane);
  end;

  rule "lane repeats a word"
    lane_may_fault(lane) & skew_after(lane, -1)
  ==>
  begin
    disturb();
    push_word(lane, lanes[lane].pair = 0);
  end;

  rule "lane misses a marker"
    lane_may_fault(lane) & lanes[lane].pair = 0
  ==>
  begin
    disturb();
    push_word(lane, false);
    advance(lane);
  end;

  rule "lane sends a stray marker"
    lane_may_fault(lane) & lanes[lane].pair != 0
  ==>
  begin
    disturb();
    push_word(lane, true);
    advance(lane);
  end;

  rule "lane reset asserted"
    !lanes[lane].in_reset & may_disturb()
  ==>
  begin
    disturb();
    lanes[lane].in_reset := true;
    clear_buffer(lane);
    drop_block();
    take_message();
  end;

  rule "lane reset released"
    lanes[lane].in_reset
  ==>
  begin
    lanes[lane].in_reset := false;
    stalled_blocks := 0;
  end;

endruleset;

-- deskew

rule "channel disabled"
  enable & may_disturb()
==>
begin
  disturb();
  enable := false;
  drop_block();
  take_message();
end;

rule "channel enabled"
  !enable
==>
begin
  enable := true;
  stalled_blocks := 0;
end;

ruleset lane: lane_t do

  rule "discard while disabled"
    !enable & lanes[lane].count > 0
  ==>
  begin
    pop_word(lane);
  end;

  -- a word discarded while the other lane holds a marker counts towards that marker's hold limit,
  -- except while a lane is in reset

  rule "search discards a word"
    enable & deskew = SEARCH & lanes[lane].count > 0 & !lanes[lane].buffer[0].marker
    & !(searching() & hold_count = HOLD_WORDS)
  ==>
  begin
    pop_word(lane);
    if !lanes_in_reset() & lanes[1 - lane].count > 0 & lanes[1 - lane].buffer[0].marker then
      hold_count := hold_count + 1;
    endif;
  end;

endruleset;

rule "search drops a held marker"
  searching() & hold_count = HOLD_WORDS & !both_markers()
==>
begin
  for lane: lane_t do
    if lanes[lane].count > 0 then pop_word(lane); endif;
  endfor;
  hold_count := 0;
end;

rule "search finds both markers"
  searching() & both_markers()
==>
begin
  send_pair(FIRST_PAIR, 0);
  deskew := ALIGNED;
  expected_pair := 1 % BLOCK_PAIRS;
  hold_count := 0;
  take_message();
end;

rule "aligned pair"
  enable & !lanes_in_reset() & deskew = ALIGNED & both_heads()
==>
var markers: boolean;
begin
  markers := expected_pair = 0;
  if lanes[0].buffer[0].marker = markers & lanes[1].buffer[0].marker = markers then
    if markers then
      send_pair(BLOCK_END_PAIR, 0);
    else
      send_pair(NEXT_PAIR, expected_pair);
    endif;
    expected_pair := (expected_pair + 1) % BLOCK_PAIRS;
  else
    marker_error();
  endif;
  take_message();
end;

-- sequencer

rule "block done"
  to_sequencer.full
==>
begin
  if pending.full then error "block done while the pending slot is full"; endif;
  pending := to_sequencer;
  undefine to_sequencer;
  to_sequencer.full := false;
end;

rule "job starts"
  sequencer = SEQUENCER_IDLE & pending.full
==>
begin
  if last_job_valid then
    assert pending.bank = (last_job_bank + 1) % BANKS "kept blocks are not replayed once each in arrival order";
  endif;
  if !pending.history then
    assert last_job_valid & last_job_block = previous_block(pending.block)
      "a correlated block does not follow its predecessor's job";
  endif;
  last_job_valid := true;
  last_job_block := pending.block;
  last_job_bank := pending.bank;
  job.bank := pending.bank;
  job.block := pending.block;
  if pending.history then
    assert chains[next_chain].use = CHAIN_FREE | chains[next_chain].use = CHAIN_PRIMED
      "a prime job writes a chain in use";
    chains[next_chain].use := CHAIN_PRIMING;
    forget_idle_chain(next_chain);
    job.chain := next_chain;
    sequencer := PRIME_JOB;
  else
    start_replay(0, next_chain);
  endif;
  undefine pending;
  pending.full := false;
end;

rule "prime job ends"
  sequencer = PRIME_JOB
==>
begin
  chains[job.chain].use := CHAIN_PRIMED;
  chains[job.chain].block := banks[job.bank].block;
  chains[job.chain].replay := 0;
  sequencer := SEQUENCER_IDLE;
  undefine job;
  forget_idle_banks();
end;

rule "replay reaches its last 191 cycles"
  sequencer = REPLAY_JOB & job.phase = REPLAY_BODY
==>
begin
  -- the last windows of a replay drain within 64 cycles, long before the next replay reaches its
  -- last 191 cycles, so a chain that was draining is free by now
  if chains[1 - job.chain].use = CHAIN_DRAINING then chains[1 - job.chain].use := CHAIN_FREE; endif;
  assert chains[1 - job.chain].use = CHAIN_FREE | chains[1 - job.chain].use = CHAIN_PRIMED
    "the idle chain is in use when priming starts";
  chains[1 - job.chain].use := CHAIN_PRIMING;
  forget_idle_chain(1 - job.chain);
  job.phase := REPLAY_TAIL;
end;

rule "replay ends"
  sequencer = REPLAY_JOB & job.phase = REPLAY_TAIL
==>
var other: chain_t;
begin
  other := 1 - job.chain;
  chains[other].use := CHAIN_PRIMED;
  if job.replay < REPLAYS - 1 then
    chains[other].block := banks[previous_bank(job.bank)].block;
    chains[other].replay := job.replay + 1;
  else
    chains[other].block := banks[job.bank].block;
    chains[other].replay := 0;
  endif;
  chains[job.chain].use := CHAIN_DRAINING;
  forget_idle_chain(job.chain);
  if job.replay < REPLAYS - 1 then
    start_replay(job.replay + 1, other);
  else
    next_chain := other;
    sequencer := SEQUENCER_IDLE;
    undefine job;
    forget_idle_banks();
  endif;
end;

-- resets

rule "core reset"
  disturbances_left > 0
==>
begin
  disturb();
  reset_core();
end;

