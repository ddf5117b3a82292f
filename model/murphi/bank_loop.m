-- One bank of the SHG increment pipeline and its macros of set 0 and set 1, one rule firing per clock cycle

const
  BIN_MAX: 3;
  WORDS: 2;
  HALVES: 1;
  FRAME_LIMIT: 4;
  PAIRS: WORDS * HALVES;
  HEADS: 1 + 3 * PAIRS;

type
  set_id: 0..1;
  word_id: 0..WORDS-1;
  half_id: 0..HALVES-1;
  bin_t: 0..BIN_MAX;
  garbage_t: 0..(BIN_MAX + 1) * (BIN_MAX + 1) - 1;
  data_t: array [half_id] of bin_t;
  set_phase_t: enum { FREE, OPEN, CLOSED, STREAMING };

  increment_t: record
    valid: boolean;
    set: set_id;
    word: word_id;
    half: half_id;
  end;

  staged_t: record
    valid: boolean;
    set: set_id;
    word: word_id;
    half: half_id;
    data: data_t;
  end;

  write_t: record
    valid: boolean;
    set: set_id;
    word: word_id;
    data: data_t;
  end;

  read_port_t: record
    valid: boolean;
    word: word_id;
  end;

  write_port_t: record
    valid: boolean;
    word: word_id;
    mask: array [half_id] of boolean;
    data: data_t;
  end;

  stream_read_t: record
    valid: boolean;
    word: word_id;
  end;

var
  -- macros
  memory: array [set_id] of array [word_id] of data_t;
  read_port: array [set_id] of read_port_t;
  write_port: array [set_id] of write_port_t;

  -- loop stages
  stage_r: increment_t;
  stage_m: staged_t;
  stage_w: staged_t;
  written_1: write_t;
  written_2: write_t;

  -- set manager
  phase: array [set_id] of set_phase_t;
  open: set_id;
  closed_queued: boolean;
  left: array [set_id] of 0..FRAME_LIMIT;

  -- streamer
  stream_next: 0..WORDS;
  stream_read: stream_read_t;

  -- reference counts, saturating like the bins
  reference: array [set_id] of array [word_id] of data_t;

  -- port 1 data of a same-edge read and write
  garbage: data_t;

function saturate(value: bin_t): bin_t;
begin
  if value = BIN_MAX then
    return BIN_MAX;
  else
    return value + 1;
  end;
end;

function head_set(head: 0..HEADS-1): set_id;
begin
  if head > PAIRS then
    return 1 - open;
  else
    return open;
  end;
end;

function matches(entry_valid: boolean; entry_set: set_id; entry_word: word_id; set: set_id; word: word_id): boolean;
begin
  return entry_valid & entry_set = set & entry_word = word;
end;

startstate
begin
  -- both sets cleared after reset, set 0 opened by START
  for s: set_id do
    for w: word_id do
      for h: half_id do
        memory[s][w][h] := 0;
        reference[s][w][h] := 0;
      end;
    end;
    read_port[s].valid := false;
    undefine read_port[s].word;
    write_port[s].valid := false;
    undefine write_port[s].word;
    undefine write_port[s].mask;
    undefine write_port[s].data;
  end;

  undefine stage_r;
  stage_r.valid := false;
  undefine stage_m;
  stage_m.valid := false;
  undefine stage_w;
  stage_w.valid := false;
  undefine written_1;
  written_1.valid := false;
  undefine written_2;
  written_2.valid := false;

  phase[0] := OPEN;
  phase[1] := FREE;
  open := 0;
  closed_queued := false;
  left[0] := FRAME_LIMIT;
  left[1] := 0;

  stream_next := 0;
  undefine stream_read;
  stream_read.valid := false;
  undefine garbage;
end;

-- One clock cycle. The queue head enters stage A, and the switch and the
-- readout handshake are inputs. The head is 0 for none, then the open set's
-- (word, half) pairs, then the closed set's, then the closed set's last entry.

function collision(): boolean;
begin
  return exists s: set_id do
    read_port[s].valid & write_port[s].valid & read_port[s].word = write_port[s].word
  end;
end;

ruleset value: garbage_t do
  rule "port 1 returns garbage"
    collision() & isundefined(garbage[0]) & (HALVES = 2 | value <= BIN_MAX)
  ==>
  begin
    for h: half_id do
      garbage[h] := (h = 0 ? value % (BIN_MAX + 1) : value / (BIN_MAX + 1));
    end;
  end;
end;

ruleset head: 0..HEADS-1; flip: 0..2; readout_ready: boolean do

rule "clock"
  -- closed set's entries only while the queue still holds them
  (head = 0 | left[head_set(head)] > 0) &
  (head <= PAIRS | (phase[1 - open] = CLOSED & closed_queued)) &

  -- flip: 1 leaves no entry of the closing set in the queue, 2 leaves some
  (flip = 0 | phase[1 - open] = FREE) &

  -- readout handshake matters only while words are left to read
  (!readout_ready | (phase[1 - open] = STREAMING & stream_next < WORDS)) &

  (!collision() | !isundefined(garbage[0]))
==>
var
  dout: array [set_id] of data_t;
  merged: data_t;
  result: data_t;
  next_read_port: array [set_id] of read_port_t;
  next_write_port: array [set_id] of write_port_t;
  next_stage_m: staged_t;
  next_stage_w: staged_t;
  opened: set_id;
  streaming: set_id;
  head_valid: boolean;
  head_closed: boolean;
  head_last: boolean;
  head_word: word_id;
  head_half: half_id;
begin
  head_valid := head != 0;
  head_closed := head > PAIRS;
  head_last := head > 2 * PAIRS;
  if head_valid then
    head_word := ((head - 1) % PAIRS) / HALVES;
    head_half := ((head - 1) % PAIRS) % HALVES;
  end;
  undefine dout;
  undefine merged;
  undefine result;
  undefine next_stage_m;
  undefine next_stage_w;
  for s: set_id do
    next_read_port[s].valid := false;
    undefine next_read_port[s].word;
    next_write_port[s].valid := false;
    undefine next_write_port[s].word;
    undefine next_write_port[s].mask;
    undefine next_write_port[s].data;
  end;
  opened := open;
  streaming := 1 - open;

  -- macros read and write after the falling edge
  for s: set_id do
    if read_port[s].valid then
      if write_port[s].valid & write_port[s].word = read_port[s].word then
        dout[s] := garbage;
      else
        dout[s] := memory[s][read_port[s].word];
      end;
    end;
    if write_port[s].valid then
      for h: half_id do
        if write_port[s].mask[h] then
          memory[s][write_port[s].word][h] := write_port[s].data[h];
        end;
      end;
    end;
  end;

  -- stage W drives port 0
  if stage_w.valid then
    assert phase[stage_w.set] = OPEN | phase[stage_w.set] = CLOSED "write to a set that is neither open nor closed";
    alias port: next_write_port[stage_w.set] do
      port.valid := true;
      port.word := stage_w.word;
      for h: half_id do
        port.mask[h] := (h = stage_w.half);
      end;
      port.data := stage_w.data;
    end;
  end;

  -- stage M merges and adds
  next_stage_w.valid := stage_m.valid;
  if stage_m.valid then
    alias m: stage_m do
      if matches(stage_w.valid, stage_w.set, stage_w.word, m.set, m.word) then
        merged := stage_w.data;
      elsif matches(written_1.valid, written_1.set, written_1.word, m.set, m.word) then
        merged := written_1.data;
      elsif matches(written_2.valid, written_2.set, written_2.word, m.set, m.word) then
        merged := written_2.data;
      else
        merged := m.data;
      end;
      assert merged = reference[m.set][m.word] "merged word differs from the reference count";
      result := merged;
      result[m.half] := saturate(merged[m.half]);
      reference[m.set][m.word][m.half] := saturate(reference[m.set][m.word][m.half]);
      next_stage_w.set := m.set;
      next_stage_w.word := m.word;
      next_stage_w.half := m.half;
      next_stage_w.data := result;
    end;
  end;

  -- stage R registers dout1
  next_stage_m.valid := stage_r.valid;
  if stage_r.valid then
    assert read_port[stage_r.set].valid & read_port[stage_r.set].word = stage_r.word "port 1 lost the address of stage R";
    next_stage_m.set := stage_r.set;
    next_stage_m.word := stage_r.word;
    next_stage_m.half := stage_r.half;
    next_stage_m.data := dout[stage_r.set];
  end;

  -- stage A drives port 1
  if head_valid then
    alias port: next_read_port[head_closed ? streaming : opened] do
      port.valid := true;
      port.word := head_word;
    end;
  end;

  -- streamer checks and clears the word read at the previous edge
  if stream_read.valid then
    assert phase[streaming] = STREAMING "streamer read without a streaming set";
    assert dout[streaming] = reference[streaming][stream_read.word] "streamed word differs from the reference count";
    for h: half_id do
      reference[streaming][stream_read.word][h] := 0;
    end;
    alias port: next_write_port[streaming] do
      assert !port.valid "streamer clear meets a pipeline write on port 0";
      port.valid := true;
      port.word := stream_read.word;
      for h: half_id do
        port.mask[h] := true;
        port.data[h] := 0;
      end;
    end;
  end;

  -- streamer reads the next word
  if readout_ready then
    alias port: next_read_port[streaming] do
      assert !port.valid "streamer read meets a pipeline read on port 1";
      port.valid := true;
      port.word := stream_next;
    end;
  end;

  -- set manager at the edge
  if phase[streaming] = CLOSED & !closed_queued &
     !(stage_r.valid & stage_r.set = streaming) &
     !(stage_m.valid & stage_m.set = streaming) then
    -- the in-flight count has fallen to zero, counting stage W as written
    phase[streaming] := STREAMING;
    stream_next := 0;
  elsif phase[streaming] = STREAMING & stream_next = WORDS & stream_read.valid then
    -- last clear registered this edge
    phase[streaming] := FREE;
    stream_next := 0;
  end;
  if head_valid then
    left[head_closed ? streaming : opened] := left[head_closed ? streaming : opened] - 1;
  end;
  if head_last | (head_closed & left[streaming] = 0) then
    closed_queued := false;
  end;
  if flip != 0 then
    for w: word_id do
      for h: half_id do
        assert memory[streaming][w][h] = 0 "set opened before it was cleared";
      end;
    end;
    phase[opened] := CLOSED;
    phase[streaming] := OPEN;
    open := streaming;
    closed_queued := (flip = 2) & left[opened] > 0;
    left[streaming] := FRAME_LIMIT;
  end;
  if phase[1 - open] = FREE | phase[1 - open] = STREAMING then
    left[1 - open] := 0;
  end;

  -- registers at the edge
  read_port := next_read_port;
  write_port := next_write_port;
  written_2 := written_1;
  written_1.valid := stage_w.valid;
  if stage_w.valid then
    written_1.set := stage_w.set;
    written_1.word := stage_w.word;
    written_1.data := stage_w.data;
  else
    undefine written_1.set;
    undefine written_1.word;
    undefine written_1.data;
  end;
  stage_w := next_stage_w;
  stage_m := next_stage_m;
  stage_r.valid := head_valid;
  if head_valid then
    stage_r.set := head_closed ? streaming : opened;
    stage_r.word := head_word;
    stage_r.half := head_half;
  else
    undefine stage_r.set;
    undefine stage_r.word;
    undefine stage_r.half;
  end;
  undefine garbage;
  if readout_ready then
    stream_read.valid := true;
    stream_read.word := stream_next;
    stream_next := stream_next + 1;
  else
    stream_read.valid := false;
    undefine stream_read.word;
  end;
end;

end;

invariant "one set open"
  phase[open] = OPEN & phase[1 - open] != OPEN;

invariant "free set is cleared"
  phase[1 - open] = FREE ->
    forall w: word_id do forall h: half_id do
      reference[1 - open][w][h] = 0
    end end;

cover "same-edge read and write"
  collision();

cover "increment meets a saturated bin"
  stage_m.valid & reference[stage_m.set][stage_m.word][stage_m.half] = BIN_MAX;

cover "closed set streamed"
  phase[1 - open] = STREAMING & stream_read.valid;
