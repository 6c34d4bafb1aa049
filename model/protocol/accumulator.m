const
  REPLAYS: 2;
  REPLAY_PAIRS: 3;
  WINDOWS: 2;
  PAIRS: REPLAYS * REPLAY_PAIRS;
  RECURRENCE: 3;
  MAX_BLOCKS: 2;
  MAX_SUM: MAX_BLOCKS * WINDOWS;

type
  buffer_t: 0 .. 1;
  pair_t: 0 .. PAIRS - 1;
  replay_t: 0 .. REPLAYS - 1;
  replay_pair_t: 0 .. REPLAY_PAIRS - 1;
  window_t: 0 .. WINDOWS - 1;
  age_t: 0 .. RECURRENCE;
  blocks_t: 1 .. MAX_BLOCKS;
  block_count_t: 0 .. MAX_BLOCKS;
  sum_t: 0 .. MAX_SUM;
  word_t: 0 .. PAIRS;
  request_t: 0 .. MAX_BLOCKS;

  buffer_state_t: enum { ACTIVE, FINISHING, QUEUED, READING, FREE };

  beat_t: record
    valid: boolean;
    pair: pair_t;
    first: boolean;
    last: boolean;
    buffer: buffer_t;
    overwrite: boolean;
    ends_integration: boolean;
    sum: sum_t;
  end;

  frame_t: record
    blocks: blocks_t;
    overrun: boolean;
    reported_drop: boolean;
  end;

var
  source_busy: boolean;
  source_replay: replay_t;
  source_window: window_t;
  source_pair: replay_pair_t;
  age: array [pair_t] of age_t;

  integ_register: blocks_t;

  channel_stage: beat_t;
  input_stage: beat_t;
  read_stage: beat_t;
  write_stage: beat_t;

  active: buffer_t;
  buffers: array [buffer_t] of buffer_state_t;
  frames: array [buffer_t] of frame_t;
  memory: array [buffer_t] of array [pair_t] of sum_t;
  integrating: boolean;
  latched_blocks: blocks_t;
  blocks_done: block_count_t;
  overrun_pending: boolean;
  unreported_drop: boolean;

  readout_busy: boolean;
  readout_buffer: buffer_t;
  readout_next: word_t;
  readout_valid: boolean;
  readout_last: boolean;

-- idle fields

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure free_buffer(buffer: buffer_t);
begin
  buffers[buffer] := FREE;
  undefine frames[buffer];
  undefine memory[buffer];
end;

procedure reset_core();
begin
  source_busy := false;
  undefine source_replay;
  undefine source_window;
  undefine source_pair;
  for pair: pair_t do
    age[pair] := RECURRENCE;
  endfor;
  clear_beat(channel_stage);
  clear_beat(input_stage);
  clear_beat(read_stage);
  clear_beat(write_stage);
  active := 0;
  buffers[0] := ACTIVE;
  undefine frames[0];
  undefine memory[0];
  free_buffer(1);
  integrating := false;
  undefine latched_blocks;
  blocks_done := 0;
  overrun_pending := false;
  unreported_drop := false;
  readout_busy := false;
  undefine readout_buffer;
  undefine readout_next;
  readout_valid := false;
  undefine readout_last;
end;

-- partition output: pairs of a replay in order, windows of a replay in order, replays of a block in order

function beat_allowed(): boolean;
var pair: pair_t;
begin
  if !source_busy then return age[0] = RECURRENCE; endif;
  pair := source_replay * REPLAY_PAIRS + source_pair;
  return age[pair] = RECURRENCE;
end;

procedure next_beat(var beat: beat_t);
begin
  if !source_busy then
    source_busy := true;
    source_replay := 0;
    source_window := 0;
    source_pair := 0;
  endif;
  beat.valid := true;
  beat.pair := source_replay * REPLAY_PAIRS + source_pair;
  beat.first := source_window = 0;
  beat.last := source_replay = REPLAYS - 1 & source_window = WINDOWS - 1 & source_pair = REPLAY_PAIRS - 1;
  age[beat.pair] := 0;
  if source_pair < REPLAY_PAIRS - 1 then
    source_pair := source_pair + 1;
  elsif source_window < WINDOWS - 1 then
    source_pair := 0;
    source_window := source_window + 1;
  elsif source_replay < REPLAYS - 1 then
    source_pair := 0;
    source_window := 0;
    source_replay := source_replay + 1;
  else
    source_busy := false;
    undefine source_replay;
    undefine source_window;
    undefine source_pair;
  endif;
end;

-- write port

procedure write_back();
begin
  if write_stage.valid then
    if readout_busy & write_stage.buffer = readout_buffer then
      assert readout_next = 0 | write_stage.pair >= readout_next - 1 "a pair is written after the readout read it";
    endif;
    memory[write_stage.buffer][write_stage.pair] := write_stage.sum;
    if write_stage.ends_integration then
      buffers[write_stage.buffer] := QUEUED;
    endif;
  endif;
end;

-- read port, with the regfile returning the value from before this cycle's write

procedure issue_read(var beat: beat_t);
begin
  if beat.valid then
    assert !(read_stage.valid & read_stage.buffer = beat.buffer & read_stage.pair = beat.pair)
      & !(write_stage.valid & write_stage.buffer = beat.buffer & write_stage.pair = beat.pair)
      "a pair is read while a write to it is pending";
    if beat.overwrite then
      beat.sum := 1;
    else
      beat.sum := memory[beat.buffer][beat.pair] + 1;
    endif;
  endif;
end;

-- dump control, at the accumulator input register

procedure take_beat(var beat: beat_t);
begin
  if beat.valid then
    if !integrating then
      integrating := true;
      latched_blocks := integ_register;
      blocks_done := 0;
    endif;
    beat.buffer := active;
    beat.overwrite := blocks_done = 0 & beat.first;
    beat.ends_integration := false;
    if beat.last then
      blocks_done := blocks_done + 1;
      if blocks_done = latched_blocks then
        integrating := false;
        if buffers[1 - active] = FREE then
          -- up to two earlier beats of this buffer are still in flight, so it is queued when this beat is written
          beat.ends_integration := true;
          buffers[active] := QUEUED;
          frames[active].blocks := latched_blocks;
          frames[active].overrun := overrun_pending;
          frames[active].reported_drop := unreported_drop;
          overrun_pending := false;
          unreported_drop := false;
          active := 1 - active;
          buffers[active] := ACTIVE;
        else
          overrun_pending := true;
          unreported_drop := true;
        endif;
        undefine latched_blocks;
        blocks_done := 0;
      endif;
    endif;
  endif;
end;

-- readout, one regfile read per word, header first

procedure readout_cycle(ready: boolean);
var read_word: boolean;
begin
  if readout_valid & ready then
    readout_valid := false;
    undefine readout_last;
  endif;

  read_word := false;
  if readout_busy & !readout_valid then
    read_word := true;
  endif;

  if read_word then
    if readout_next = 0 then
      assert frames[readout_buffer].overrun = frames[readout_buffer].reported_drop
        "the header's overrun flag does not report the dumps dropped since the last kept frame";
    else
      assert !(input_stage.valid & input_stage.buffer = readout_buffer & input_stage.pair = readout_next - 1)
        & !(read_stage.valid & read_stage.buffer = readout_buffer & read_stage.pair = readout_next - 1)
        & !(write_stage.valid & write_stage.buffer = readout_buffer & write_stage.pair = readout_next - 1)
        "the readout reads a pair before its last write";
      assert memory[readout_buffer][readout_next - 1] = frames[readout_buffer].blocks * WINDOWS
        "a lag-pair word does not hold exactly the integrated blocks";
      undefine memory[readout_buffer][readout_next - 1];
    endif;
    readout_valid := true;
    readout_last := readout_next = PAIRS;
    if readout_next = PAIRS then
      readout_busy := false;
      free_buffer(readout_buffer);
      undefine readout_buffer;
      undefine readout_next;
    else
      readout_next := readout_next + 1;
    endif;
  endif;

  if !readout_busy then
    for buffer: buffer_t do
      if buffers[buffer] = QUEUED then
        buffers[buffer] := READING;
        readout_busy := true;
        readout_buffer := buffer;
        readout_next := 0;
      endif;
    endfor;
  endif;
end;

startstate "core reset"
begin
  integ_register := 1;
  reset_core();
end;

-- one core clock cycle, with a beat or none, readout_ready, and an optional write of INTEG

ruleset beat_offered: boolean; ready: boolean; request: request_t do
  rule "clock"
    !beat_offered | beat_allowed()
  ==>
  var incoming: beat_t;
  begin
    clear_beat(incoming);
    if beat_offered then next_beat(incoming); endif;
    for pair: pair_t do
      if age[pair] < RECURRENCE then age[pair] := age[pair] + 1; endif;
    endfor;

    issue_read(input_stage);
    write_back();
    write_stage := read_stage;
    read_stage := input_stage;
    take_beat(channel_stage);
    input_stage := channel_stage;
    channel_stage := incoming;

    readout_cycle(ready);

    if request != 0 then integ_register := request; endif;
  end;
endruleset;

rule "core reset"
  true
==>
begin
  reset_core();
end;

liveness "every queued dump is sent" !readout_busy & buffers[0] != QUEUED & buffers[1] != QUEUED;
