const
  ENGINES: 2;
  CONTEXTS: 2;
  SLOTS: 2;
  BRICKS: 2;
  GROUPS: 2;          -- stands for the 128 groups of a brick
  CREDITS: 1;         -- stands for the three credits
  QUEUE: 1;
  RAYS: 2;
  MARKERS: 1;
  STEPS: 1;
  ABORTS: 1;
  PREFETCHES: 0;
  FIRST_FRAME: 3;

  -- decided rules, set false to replay the counterexamples
  REPORT_AFTER_ABORT: true;
  DISCARD_PREVIOUS_FRAME: true;

type
  engine_t: 0..ENGINES-1;
  context_t: scalarset(CONTEXTS);
  slot_t: 0..SLOTS-1;
  brick_t: 0..BRICKS-1;
  frame_t: 0..3;

  label_t: record
    brick: brick_t;
    frame: frame_t;
  end;

  tag_t: record
    valid: boolean;
    brick: brick_t;
    frame: frame_t;
  end;

  phase_t: enum { FREE, LOOKUP, MARCH, REFINE, PARKED };

  context_r: record
    phase: phase_t;
    frame: frame_t;
    brick: brick_t;
    slot: slot_t;
    steps: 1..STEPS;
    retried: boolean;
  end;

  packet_kind_t: enum { RAY, MARKER };

  packet_t: record
    kind: packet_kind_t;
    frame: frame_t;
  end;

  message_kind_t: enum { NONE, HEADER };

  message_t: record
    kind: message_kind_t;
    label: label_t;
    slot: slot_t;
  end;

  fill_phase_t: enum { IDLE, PENDING, TAKING, DISCARDING };

  engine_r: record
    frame: frame_t;
    tag: array [slot_t] of tag_t;
    data: array [slot_t] of label_t;
    mixed: array [slot_t] of boolean;
    context: array [context_t] of context_r;
    queue: array [0..QUEUE-1] of packet_t;
    queued: 0..QUEUE;
    fill: fill_phase_t;
    header: message_t;
    buffered: 0..CREDITS;
    written: 0..GROUPS;
  end;

  fetch_phase_t: enum { FETCH_IDLE, FETCH_HEADER, FETCH_ACCEPT, FETCH_DATA };

  fetch_r: record
    phase: fetch_phase_t;
    label: label_t;
    slot: slot_t;
    mask: array [engine_t] of boolean;
    sent: array [engine_t] of boolean;
    accepted: array [engine_t] of boolean;
    credit: array [engine_t] of 0..CREDITS;
    groups: 0..GROUPS;
  end;

var
  engine: array [engine_t] of engine_r;
  fetch: fetch_r;
  reporting: array [engine_t] of array [brick_t] of array [frame_t] of boolean;
  reported: array [engine_t] of array [brick_t] of array [frame_t] of boolean;
  top_frame: frame_t;
  rays_left: 0..RAYS;
  markers_left: 0..MARKERS;
  aborts_left: 0..ABORTS;
  prefetches_left: 0..PREFETCHES;

function next_frame(f: frame_t): frame_t;
begin
  return (f + 1) % 4;
end;

function pinned(e: engine_t; s: slot_t): boolean;
begin
  return exists c: context_t do
    (engine[e].context[c].phase = MARCH | engine[e].context[c].phase = REFINE)
    & engine[e].context[c].slot = s
  end;
end;

function hit_slot(e: engine_t; c: context_t): 0..SLOTS;
begin
  for s: slot_t do
    if engine[e].tag[s].valid
       & engine[e].tag[s].brick = engine[e].context[c].brick
       & engine[e].tag[s].frame = engine[e].context[c].frame
       & !(engine[e].fill = PENDING & engine[e].header.slot = s
           & (engine[e].header.label.frame = engine[e].frame
              | engine[e].header.label.frame = next_frame(engine[e].frame))) then
      return s;
    end;
  end;
  return SLOTS;
end;

function idle_engine(e: engine_t): boolean;
begin
  return forall c: context_t do engine[e].context[c].phase = FREE end;
end;

procedure clear_context(e: engine_t; c: context_t);
begin
  engine[e].context[c].phase := FREE;
  undefine engine[e].context[c].frame;
  undefine engine[e].context[c].brick;
  undefine engine[e].context[c].slot;
  undefine engine[e].context[c].steps;
  undefine engine[e].context[c].retried;
end;

procedure park(e: engine_t; c: context_t);
begin
  engine[e].context[c].phase := PARKED;
  undefine engine[e].context[c].slot;
  engine[e].context[c].retried := false;
  reporting[e][engine[e].context[c].brick][engine[e].context[c].frame] := true;
end;

procedure pin(e: engine_t; c: context_t; s: slot_t);
begin
  engine[e].context[c].phase := MARCH;
  engine[e].context[c].slot := s;
  undefine engine[e].context[c].retried;
end;

procedure end_fill(e: engine_t);
begin
  engine[e].fill := IDLE;
  undefine engine[e].header;
  engine[e].header.kind := NONE;
  engine[e].buffered := 0;
  engine[e].written := 0;
end;

procedure pop_queue(e: engine_t);
var i: 0..QUEUE;
begin
  i := 1;
  while i < QUEUE do
    engine[e].queue[i-1] := engine[e].queue[i];
    i := i + 1;
  end;
  undefine engine[e].queue[QUEUE-1];
  engine[e].queued := engine[e].queued - 1;
end;

startstate
  top_frame := FIRST_FRAME;
  rays_left := RAYS;
  markers_left := MARKERS;
  aborts_left := ABORTS;
  prefetches_left := PREFETCHES;

  for e: engine_t do
    undefine engine[e];
    engine[e].frame := FIRST_FRAME;
    for s: slot_t do
      engine[e].tag[s].valid := false;
      engine[e].mixed[s] := false;
    end;
    for c: context_t do
      clear_context(e, c);
    end;
    engine[e].queued := 0;
    end_fill(e);
    for b: brick_t do
      for f: frame_t do
        reporting[e][b][f] := false;
        reported[e][b][f] := false;
      end;
    end;
  end;

  undefine fetch;
  fetch.phase := FETCH_IDLE;
  for e: engine_t do
    fetch.credit[e] := CREDITS;
  end;
end;

-- command stream

ruleset e: engine_t do
  rule "ray command"
    e = 0 & rays_left > 0 & engine[e].queued < QUEUE
  ==>
  begin
    engine[e].queue[engine[e].queued].kind := RAY;
    engine[e].queue[engine[e].queued].frame := top_frame;
    engine[e].queued := engine[e].queued + 1;
    rays_left := rays_left - 1;
  end;
end;

rule "frame marker"
  markers_left > 0 & forall e: engine_t do engine[e].queued < QUEUE end
==>
begin
  top_frame := next_frame(top_frame);
  for e: engine_t do
    engine[e].queue[engine[e].queued].kind := MARKER;
    engine[e].queue[engine[e].queued].frame := top_frame;
    engine[e].queued := engine[e].queued + 1;
  end;
  markers_left := markers_left - 1;
end;

-- engine, rays and markers

ruleset e: engine_t; c: context_t; b: brick_t do
  rule "take ray"
    engine[e].queued > 0 & engine[e].queue[0].kind = RAY
    & engine[e].context[c].phase = FREE
  ==>
  begin
    assert engine[e].queue[0].frame = engine[e].frame "ray of another frame";
    engine[e].context[c].phase := LOOKUP;
    engine[e].context[c].frame := engine[e].queue[0].frame;
    engine[e].context[c].brick := b;
    engine[e].context[c].steps := STEPS;
    pop_queue(e);
  end;
end;

ruleset e: engine_t do
  rule "apply marker"
    engine[e].queued > 0 & engine[e].queue[0].kind = MARKER & idle_engine(e)
  ==>
  begin
    assert engine[e].queue[0].frame = next_frame(engine[e].frame) "marker skips a frame";
    engine[e].frame := engine[e].queue[0].frame;
    for s: slot_t do
      if engine[e].tag[s].valid & engine[e].tag[s].frame != engine[e].frame then
        engine[e].tag[s].valid := false;
        undefine engine[e].tag[s].brick;
        undefine engine[e].tag[s].frame;
        undefine engine[e].data[s];
        engine[e].mixed[s] := false;
      end;
    end;
    pop_queue(e);
  end;
end;

ruleset e: engine_t; c: context_t do
  rule "lookup"
    engine[e].context[c].phase = LOOKUP
  ==>
  var s: 0..SLOTS;
  begin
    s := hit_slot(e, c);
    if s < SLOTS then
      pin(e, c, s);
    else
      park(e, c);
    end;
  end;

  rule "retry"
    engine[e].context[c].phase = PARKED & !engine[e].context[c].retried
  ==>
  var s: 0..SLOTS;
  begin
    s := hit_slot(e, c);
    if s < SLOTS then
      pin(e, c, s);
    else
      engine[e].context[c].retried := true;
      reporting[e][engine[e].context[c].brick][engine[e].context[c].frame] := true;
    end;
  end;

  rule "miss record"
    engine[e].context[c].phase = MARCH
  ==>
  begin
    clear_context(e, c);
  end;

  rule "crossing"
    engine[e].context[c].phase = MARCH
  ==>
  begin
    engine[e].context[c].phase := REFINE;
  end;

  rule "hit record leaves"
    engine[e].context[c].phase = REFINE
  ==>
  begin
    clear_context(e, c);
  end;
end;

-- miss reports merge in the report queue, so one flag per brick and frame

ruleset e: engine_t; b: brick_t; f: frame_t do
  rule "miss report"
    reporting[e][b][f]
  ==>
  begin
    reported[e][b][f] := true;
    reporting[e][b][f] := false;
  end;
end;

ruleset e: engine_t; c: context_t; b: brick_t do
  rule "next brick"
    engine[e].context[c].phase = MARCH & engine[e].context[c].steps > 1
    & engine[e].context[c].brick != b
  ==>
  begin
    engine[e].context[c].phase := LOOKUP;
    engine[e].context[c].brick := b;
    engine[e].context[c].steps := engine[e].context[c].steps - 1;
    undefine engine[e].context[c].slot;
  end;
end;

-- engine, fill side

ruleset e: engine_t do
  rule "apply header"
    engine[e].fill = PENDING
    & (engine[e].header.label.frame = engine[e].frame
       | engine[e].header.label.frame = next_frame(engine[e].frame))
    & !pinned(e, engine[e].header.slot)
    & forall c: context_t do
        engine[e].context[c].phase != PARKED | engine[e].context[c].retried
      end
  ==>
  begin
    assert (fetch.phase = FETCH_HEADER | fetch.phase = FETCH_ACCEPT)
      & fetch.sent[e] & !fetch.accepted[e] "fill_accept not expected";
    engine[e].tag[engine[e].header.slot].valid := false;
    undefine engine[e].tag[engine[e].header.slot].brick;
    undefine engine[e].tag[engine[e].header.slot].frame;
    undefine engine[e].data[engine[e].header.slot];
    engine[e].mixed[engine[e].header.slot] := false;
    engine[e].fill := TAKING;
    fetch.accepted[e] := true;
  end;

  rule "discard header"
    DISCARD_PREVIOUS_FRAME & engine[e].fill = PENDING
    & next_frame(engine[e].header.label.frame) = engine[e].frame
  ==>
  begin
    assert (fetch.phase = FETCH_HEADER | fetch.phase = FETCH_ACCEPT)
      & fetch.sent[e] & !fetch.accepted[e] "fill_accept not expected";
    engine[e].fill := DISCARDING;
    fetch.accepted[e] := true;
  end;

  rule "write group"
    engine[e].buffered > 0
  ==>
  begin
    -- the slot keeps the label of its latest group and notes any group of another brick
    if engine[e].fill = TAKING then
      if engine[e].written > 0
         & engine[e].data[engine[e].header.slot] != engine[e].header.label then
        engine[e].mixed[engine[e].header.slot] := true;
      end;
      engine[e].data[engine[e].header.slot] := engine[e].header.label;
    end;
    engine[e].buffered := engine[e].buffered - 1;
    engine[e].written := engine[e].written + 1;
    assert fetch.phase = FETCH_DATA & fetch.mask[e] & fetch.credit[e] < CREDITS
      "fill_credit not expected";
    fetch.credit[e] := fetch.credit[e] + 1;

    if engine[e].written = GROUPS then
      if engine[e].fill = TAKING then
        engine[e].tag[engine[e].header.slot].valid := true;
        engine[e].tag[engine[e].header.slot].brick := engine[e].header.label.brick;
        engine[e].tag[engine[e].header.slot].frame := engine[e].header.label.frame;
        for c: context_t do
          if engine[e].context[c].phase = PARKED then
            engine[e].context[c].retried := false;
          end;
        end;
      end;
      end_fill(e);
    end;
  end;
end;

-- brick fetch

ruleset e: engine_t do
  rule "send header"
    fetch.phase = FETCH_HEADER & fetch.mask[e] & !fetch.sent[e]
  ==>
  begin
    assert engine[e].fill = IDLE "header while a fill is open";
    engine[e].header.kind := HEADER;
    engine[e].header.label := fetch.label;
    engine[e].header.slot := fetch.slot;
    engine[e].fill := PENDING;
    fetch.sent[e] := true;
    if forall f: engine_t do !fetch.mask[f] | fetch.sent[f] end then
      fetch.phase := FETCH_ACCEPT;
    end;
  end;
end;

rule "all accepted"
  fetch.phase = FETCH_ACCEPT
  & forall e: engine_t do !fetch.mask[e] | fetch.accepted[e] end
==>
begin
  fetch.phase := FETCH_DATA;
  fetch.groups := 0;
end;

rule "send group"
  fetch.phase = FETCH_DATA & fetch.groups < GROUPS
  & forall e: engine_t do
      !fetch.mask[e] | fetch.credit[e] > 0
    end
==>
begin
  for e: engine_t do
    if fetch.mask[e] then
      assert engine[e].fill = TAKING | engine[e].fill = DISCARDING "data without an applied header";
      assert engine[e].header.label = fetch.label "data of another brick";
      assert engine[e].buffered < CREDITS "gather buffer overrun";
      engine[e].buffered := engine[e].buffered + 1;
      fetch.credit[e] := fetch.credit[e] - 1;
    end;
  end;
  fetch.groups := fetch.groups + 1;
end;

rule "packet done"
  fetch.phase = FETCH_DATA & fetch.groups = GROUPS
  & forall e: engine_t do fetch.credit[e] = CREDITS end
==>
begin
  undefine fetch;
  fetch.phase := FETCH_IDLE;
  for e: engine_t do
    fetch.credit[e] := CREDITS;
  end;
end;

-- memory controller

ruleset e: engine_t; b: brick_t; f: frame_t; s: slot_t; other: boolean do
  rule "deliver reported brick"
    fetch.phase = FETCH_IDLE & reported[e][b][f]
  ==>
  begin
    fetch.phase := FETCH_HEADER;
    fetch.label.brick := b;
    fetch.label.frame := f;
    fetch.slot := s;
    for g: engine_t do
      fetch.mask[g] := g = e | other;
      fetch.sent[g] := false;
      fetch.accepted[g] := false;
      if fetch.mask[g] then
        reported[g][b][f] := false;
      end;
    end;
  end;
end;

ruleset b: brick_t; s: slot_t; first: engine_t; other: boolean do
  rule "prefetch brick"
    fetch.phase = FETCH_IDLE & prefetches_left > 0
  ==>
  begin
    prefetches_left := prefetches_left - 1;
    fetch.phase := FETCH_HEADER;
    fetch.label.brick := b;
    fetch.label.frame := top_frame;
    fetch.slot := s;
    for g: engine_t do
      fetch.mask[g] := g = first | other;
      fetch.sent[g] := false;
      fetch.accepted[g] := false;
    end;
  end;
end;

-- memory reset, fill_abort to every engine

rule "memory reset"
  aborts_left > 0
==>
begin
  undefine fetch;
  fetch.phase := FETCH_IDLE;
  for e: engine_t do
    fetch.credit[e] := CREDITS;
    end_fill(e);
    for b: brick_t do
      for f: frame_t do
        reporting[e][b][f] := false;
        reported[e][b][f] := false;
      end;
    end;
    for c: context_t do
      if REPORT_AFTER_ABORT & engine[e].context[c].phase = PARKED then
        reporting[e][engine[e].context[c].brick][engine[e].context[c].frame] := true;
      end;
    end;
  end;
  aborts_left := aborts_left - 1;
end;

-- ownership, data and order

ruleset e: engine_t; c: context_t do
  invariant "pinned slot is valid and not written"
    (engine[e].context[c].phase = MARCH | engine[e].context[c].phase = REFINE)
    ->
    (engine[e].tag[engine[e].context[c].slot].valid
     & (engine[e].fill = TAKING ? engine[e].header.slot != engine[e].context[c].slot : true));

  invariant "sample reads its own brick and frame"
    (engine[e].context[c].phase = MARCH | engine[e].context[c].phase = REFINE)
    ->
    (!engine[e].mixed[engine[e].context[c].slot]
     & engine[e].data[engine[e].context[c].slot].brick = engine[e].context[c].brick
     & engine[e].data[engine[e].context[c].slot].frame = engine[e].context[c].frame);

  invariant "ray belongs to the engine frame"
    engine[e].context[c].phase != FREE -> engine[e].context[c].frame = engine[e].frame;

  liveness "parked ray resumes"
    engine[e].context[c].phase != PARKED;
end;

ruleset e: engine_t; s: slot_t do
  invariant "valid tag holds its own data"
    engine[e].tag[s].valid ->
    (!engine[e].mixed[s]
     & engine[e].data[s].brick = engine[e].tag[s].brick
     & engine[e].data[s].frame = engine[e].tag[s].frame);
end;

liveness "every ray completes"
  rays_left = 0 & markers_left = 0
  & forall e: engine_t do engine[e].queued = 0 & idle_engine(e) end;

-- a finished run stutters here, so only unfinished states count as stuck

rule "finished"
  rays_left = 0 & markers_left = 0 & fetch.phase = FETCH_IDLE
  & forall e: engine_t do
      engine[e].queued = 0 & idle_engine(e) & engine[e].fill = IDLE
    end
==>
begin
end;
