-- Frame set handover of the SHG block: intake, selector, configuration, set manager and streamer

const
  EVENT_LIMIT: 2;
  PACKET_LIMIT: 3;
  CHANGE_LIMIT: 3;
  END_LIMIT: 1;
  LABELS: 4;

type
  set_id: 0..1;
  label_t: 0..LABELS-1;
  count_t: 0..EVENT_LIMIT;
  word_t: enum { EVENT, START, STOP, WRITE };
  set_phase_t: enum { FREE, OPEN, CLOSED, STREAMING };
  answer_t: enum { DONE, REFUSED };
  streamer_phase_t: enum { IDLE, HEADER, WORDS, TAIL };

  request_t: record
    full: boolean;
    kind: word_t;
  end;

  answer_message_t: record
    full: boolean;
    value: answer_t;
  end;

  set_message_t: record
    full: boolean;
    set: set_id;
  end;

var
  -- link budgets
  events_left: count_t;
  packets_left: 0..PACKET_LIMIT;
  changes_left: 0..CHANGE_LIMIT;
  ends_left: 0..END_LIMIT;

  -- intake skid buffers
  lane0: array [0..1] of word_t;
  lane0_fill: 0..2;
  lane1_full: boolean;

  -- selector
  label: label_t;
  switch_pulse: boolean;
  end_pulse: boolean;

  -- configuration
  config_busy: boolean;
  reply_waiting: boolean;

  -- messages
  request: request_t;
  answer: answer_message_t;
  stream_request: set_message_t;
  stream_done: set_message_t;
  clear_done: set_message_t;

  -- set manager
  clearing: boolean;
  running: boolean;
  open: set_id;
  phase: array [set_id] of set_phase_t;
  set_label: array [set_id] of label_t;
  in_flight: array [set_id] of count_t;
  packet_sent: array [set_id] of boolean;
  flip_pending: boolean;
  held: boolean;
  held_kind: word_t;
  order: array [0..1] of set_id;
  order_fill: 0..2;

  -- streamer
  streamer_phase: streamer_phase_t;
  streamer_set: set_id;

  -- reference counts
  tagged: array [set_id] of count_t;
  written: array [set_id] of count_t;
  discarded: array [set_id] of count_t;
  close_rank: array [set_id] of 0..1;
  next_close: 0..1;
  next_stream: 0..1;
  run: 0..1;
  end_run: 0..1;

function both_free(): boolean;
begin
  return phase[0] = FREE & phase[1] = FREE;
end;

function settled(): boolean;
begin
  return !clearing & lane0_fill = 0 & !lane1_full & !config_busy & !reply_waiting &
    !request.full & !answer.full & !stream_request.full & !stream_done.full & !clear_done.full &
    !switch_pulse & !end_pulse & !held & !flip_pending & streamer_phase = IDLE &
    (forall s: set_id do in_flight[s] = 0 & phase[s] != CLOSED & phase[s] != STREAMING end);
end;

procedure send_answer(value: answer_t);
begin
  assert !answer.full "answer overwritten";
  answer.full := true;
  answer.value := value;
end;

procedure open_set(s: set_id);
begin
  assert phase[s] = FREE "opening a set that is not free";
  assert tagged[s] = 0 & written[s] = 0 & discarded[s] = 0 "opening a set that holds counts";
  phase[s] := OPEN;
  set_label[s] := label;
  open := s;
end;

procedure close_set(s: set_id);
begin
  assert phase[s] = OPEN "closing a set that is not open";
  assert order_fill < 2 "close order overflow";
  phase[s] := CLOSED;
  order[order_fill] := s;
  order_fill := order_fill + 1;
  close_rank[s] := next_close;
  next_close := 1 - next_close;
end;

procedure start_run();
begin
  open_set(0);
  running := true;
  run := 1 - run;
end;

procedure stop_run();
begin
  close_set(open);
  running := false;
  flip_pending := false;
  undefine open;
end;

procedure flip();
var
  old: set_id;
begin
  old := open;
  close_set(old);
  open_set(1 - old);
  flip_pending := false;
end;

procedure tag_event();
begin
  if running then
    assert phase[open] = OPEN "event tagged to a set that is not open";
    assert set_label[open] = label | switch_pulse "event tagged after its label changed";
    tagged[open] := tagged[open] + 1;
    in_flight[open] := in_flight[open] + 1;
  end;
end;

procedure pop_lane0();
begin
  if lane0_fill = 2 then
    lane0[0] := lane0[1];
    undefine lane0[1];
  else
    undefine lane0[0];
  end;
  lane0_fill := lane0_fill - 1;
end;

startstate
begin
  events_left := EVENT_LIMIT;
  packets_left := PACKET_LIMIT;
  changes_left := CHANGE_LIMIT;
  ends_left := END_LIMIT;

  undefine lane0;
  lane0_fill := 0;
  lane1_full := false;

  label := 0;
  switch_pulse := false;
  end_pulse := false;

  config_busy := false;
  reply_waiting := false;

  request.full := false;
  undefine request.kind;
  answer.full := false;
  undefine answer.value;
  stream_request.full := false;
  undefine stream_request.set;
  stream_done.full := false;
  undefine stream_done.set;
  clear_done.full := false;
  undefine clear_done.set;

  clearing := true;
  running := false;
  undefine open;
  for s: set_id do
    phase[s] := FREE;
    undefine set_label[s];
    in_flight[s] := 0;
    undefine packet_sent[s];
    tagged[s] := 0;
    written[s] := 0;
    discarded[s] := 0;
    undefine close_rank[s];
  end;
  flip_pending := false;
  held := false;
  undefine held_kind;
  undefine order;
  order_fill := 0;

  streamer_phase := IDLE;
  undefine streamer_set;
  next_close := 0;
  next_stream := 0;
  run := 0;
  undefine end_run;
end;

-- link

ruleset w: word_t do
  rule "lane 0 takes a word"
    !clearing & lane0_fill < 2 &
    ((w = EVENT & events_left > 0) | (w != EVENT & packets_left > 0))
  ==>
  begin
    lane0[lane0_fill] := w;
    lane0_fill := lane0_fill + 1;
    if w = EVENT then
      events_left := events_left - 1;
    else
      packets_left := packets_left - 1;
    end;
  end;
end;

rule "lane 1 takes an event"
  !clearing & !lane1_full & events_left > 0
==>
begin
  lane1_full := true;
  events_left := events_left - 1;
end;

-- reset clear

rule "reset clear ends"
  clearing
==>
begin
  clearing := false;
end;

-- intake

rule "lane 0 event leaves"
  lane0_fill > 0 & lane0[0] = EVENT & !config_busy & !(running & flip_pending)
==>
begin
  tag_event();
  pop_lane0();
end;

rule "lane 1 event leaves"
  lane1_full & !(running & flip_pending)
==>
begin
  tag_event();
  lane1_full := false;
end;

rule "lane 0 packet to configuration"
  lane0_fill > 0 & lane0[0] != EVENT & !config_busy
==>
begin
  assert !request.full "request overwritten";
  config_busy := true;
  request.full := true;
  request.kind := lane0[0];
  pop_lane0();
end;

-- configuration

rule "configuration takes answer"
  answer.full & !reply_waiting
==>
begin
  assert config_busy "answer without a request";
  reply_waiting := true;
  config_busy := false;
  answer.full := false;
  undefine answer.value;
end;

-- bin mapper and increment pipelines

ruleset s: set_id do
  rule "increment written"
    in_flight[s] > 0
  ==>
  begin
    assert phase[s] = OPEN | phase[s] = CLOSED "increment written to a set that is neither open nor closed";
    written[s] := written[s] + 1;
    in_flight[s] := in_flight[s] - 1;
  end;

  rule "event out of range"
    in_flight[s] > 0
  ==>
  begin
    discarded[s] := discarded[s] + 1;
    in_flight[s] := in_flight[s] - 1;
  end;
end;

-- selector

rule "label changes"
  changes_left > 0
==>
begin
  label := (label + 1) % LABELS;
  switch_pulse := true;
  changes_left := changes_left - 1;
end;

rule "frame table ends"
  ends_left > 0 & running & !end_pulse
==>
begin
  end_pulse := true;
  end_run := run;
  ends_left := ends_left - 1;
end;

-- set manager

rule "manager sees switch"
  switch_pulse
==>
begin
  switch_pulse := false;
  if running & !flip_pending & set_label[open] != label then
    if phase[1 - open] = FREE then
      flip();
    else
      flip_pending := true;
    end;
  end;
end;

rule "manager flips held switch"
  running & flip_pending & phase[1 - open] = FREE
==>
begin
  flip();
end;

rule "manager sees frame table end"
  end_pulse
==>
begin
  end_pulse := false;
  assert running "frame table end while stopped";
  assert end_run = run "frame table end of an earlier run";
  stop_run();
  undefine end_run;
end;

-- The end strobe is consumed before any request, because a START released
-- later would otherwise be closed at once by the end of the previous run.

rule "manager takes request"
  request.full & !end_pulse
==>
begin
  assert !held "request while another is held";
  switch request.kind
  case START:
    if running then
      send_answer(REFUSED);
    elsif both_free() then
      start_run();
      send_answer(DONE);
    else
      held := true;
      held_kind := START;
    end;
  case STOP:
    if running then
      stop_run();
    end;
    send_answer(DONE);
  case WRITE:
    if running then
      send_answer(REFUSED);
    elsif both_free() then
      send_answer(DONE);
    else
      held := true;
      held_kind := WRITE;
    end;
  else
    error "event word sent to the set manager";
  end;
  request.full := false;
  undefine request.kind;
end;

rule "manager releases held request"
  held & both_free() & !end_pulse
==>
begin
  assert !running "held request while running";
  if held_kind = START then
    start_run();
  end;
  send_answer(DONE);
  held := false;
  undefine held_kind;
end;

rule "manager hands drained set to streamer"
  order_fill > 0 & !stream_request.full & streamer_phase = IDLE &
  phase[0] != STREAMING & phase[1] != STREAMING &
  phase[order[0]] = CLOSED & in_flight[order[0]] = 0
==>
var
  s: set_id;
begin
  s := order[0];
  phase[s] := STREAMING;
  packet_sent[s] := false;
  stream_request.full := true;
  stream_request.set := s;
  if order_fill = 2 then
    order[0] := order[1];
    undefine order[1];
  else
    undefine order[0];
  end;
  order_fill := order_fill - 1;
end;

rule "manager sees stream done"
  stream_done.full
==>
var
  s: set_id;
begin
  s := stream_done.set;
  assert phase[s] = STREAMING & !packet_sent[s] "unexpected stream done";
  packet_sent[s] := true;
  stream_done.full := false;
  undefine stream_done.set;
end;

rule "manager sees clear done"
  clear_done.full
==>
var
  s: set_id;
begin
  s := clear_done.set;
  assert phase[s] = STREAMING & packet_sent[s] "unexpected clear done";
  phase[s] := FREE;
  undefine set_label[s];
  undefine packet_sent[s];
  undefine close_rank[s];
  clear_done.full := false;
  undefine clear_done.set;
end;

-- streamer

rule "streamer takes set"
  stream_request.full
==>
begin
  assert streamer_phase = IDLE "stream request while streaming";
  streamer_phase := HEADER;
  streamer_set := stream_request.set;
  stream_request.full := false;
  undefine stream_request.set;
end;

rule "streamer sends header"
  streamer_phase = HEADER
==>
begin
  alias s: streamer_set do
    assert phase[s] = STREAMING "streaming a set that the manager has not released";
    assert in_flight[s] = 0 "streaming a set with increments in flight";
    assert phase[1 - s] != STREAMING "both sets streaming";
    assert close_rank[s] = next_stream "packets out of closing order";
  end;
  next_stream := 1 - next_stream;
  streamer_phase := WORDS;
end;

rule "streamer sends last word"
  streamer_phase = WORDS & !stream_done.full
==>
begin
  alias s: streamer_set do
    assert written[s] + discarded[s] = tagged[s] "streamed count differs from tagged events";
    tagged[s] := 0;
    written[s] := 0;
    discarded[s] := 0;
    stream_done.full := true;
    stream_done.set := s;
  end;
  streamer_phase := TAIL;
end;

rule "streamer clears last word"
  streamer_phase = TAIL & !clear_done.full & !stream_done.full
==>
begin
  clear_done.full := true;
  clear_done.set := streamer_set;
  streamer_phase := IDLE;
  undefine streamer_set;
end;

rule "streamer sends reply"
  reply_waiting & (streamer_phase = IDLE | streamer_phase = TAIL)
==>
begin
  assert streamer_phase != WORDS "reply inside a packet";
  reply_waiting := false;
end;

-- quiet link

rule "nothing left to do"
  settled()
==>
begin
end;

-- properties

invariant "open set is open"
  running -> phase[open] = OPEN;

invariant "at most one open set"
  !(phase[0] = OPEN & phase[1] = OPEN);

invariant "no open set while stopped"
  !running -> (phase[0] != OPEN & phase[1] != OPEN);

invariant "streamed set has nothing in flight"
  forall s: set_id do phase[s] = STREAMING -> in_flight[s] = 0 end;

invariant "free set holds nothing"
  forall s: set_id do phase[s] = FREE -> (in_flight[s] = 0 & tagged[s] = 0) end;

invariant "stall only while running"
  flip_pending -> running;

liveness "every request and set settles"
  settled();

cover "held switch merges a second change"
  flip_pending & switch_pulse;

cover "held write with an event behind it"
  held & held_kind = WRITE & lane0_fill > 0 & lane0[0] = EVENT;

cover "held start with an event behind it"
  held & held_kind = START & lane0_fill > 0 & lane0[0] = EVENT;

cover "both sets closed"
  phase[0] = CLOSED & phase[1] = CLOSED;

cover "stop during a held switch"
  flip_pending & request.full & request.kind = STOP;

cover "start refused while running"
  running & request.full & request.kind = START;
