const
  CONTEXTS: 2;
  SLOTS: 2;
  BRICKS: 2;
  RAYS: 2;
  STEPS: 2;
  ITERATIONS: 1;      -- stands for six bisection iterations
  GRADIENTS: 2;       -- stands for six gradient samples
  GROUPS: 2;          -- stands for the 128 groups of a brick
  WORDS: 4;
  BUFFER: 3;

  -- decided rules, set false to replay the counterexamples
  WAITING_SLOT_MISSES: true;
  STRADDLE_NEEDS_FREE_CYCLE: true;

type
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  brick_t: 0..BRICKS-1;
  bank_cycle_t: 0..5;
  refine_slot_t: 0..1;

  phase_t: enum { FREE, LOOKUP, READY, WAIT, PARKED, CROSSED, REFINE, GRADIENT, LEAVING };
  outcome_t: enum { AGAIN, STEP, CROSS, DONE };

  tag_t: record
    valid: boolean;
    brick: brick_t;
  end;

  context_r: record
    phase: phase_t;
    brick: brick_t;
    pinned: boolean;
    slot: slot_t;
    steps: 1..STEPS;
    timer: 0..5;
    straddled: boolean;
    iterations: 0..ITERATIONS;
    gradients: 0..GRADIENTS;
    retried: boolean;
  end;

var
  bank: bank_cycle_t;
  tag: array [slot_t] of tag_t;
  data: array [slot_t] of brick_t;
  context: array [context_t] of context_r;
  owner: array [refine_slot_t] of 0..CONTEXTS;
  turn: context_t;

  -- second word of a straddling sample
  reserved: boolean;
  reserved_context: context_t;

  -- fill side
  header_waiting: boolean;
  header_slot: slot_t;
  header_brick: brick_t;
  filling: boolean;
  words: 0..WORDS-1;
  complete: 0..BUFFER;
  credit: 0..BUFFER;
  sent: 0..GROUPS;
  written: 0..GROUPS;

  reported: array [brick_t] of boolean;
  rays_left: 0..RAYS;

function holds_pin(c: context_t; s: slot_t): boolean;
begin
  return context[c].phase != FREE & context[c].phase != PARKED
    & context[c].pinned & context[c].slot = s;
end;

function hit_slot(b: brick_t): 0..SLOTS;
begin
  for s: slot_t do
    if tag[s].valid & tag[s].brick = b
       & !(WAITING_SLOT_MISSES & header_waiting & header_slot = s) then
      return s;
    end;
  end;
  return SLOTS;
end;

function looks_up(c: context_t): boolean;
begin
  return context[c].phase = LOOKUP
    | (context[c].phase = PARKED & !context[c].retried);
end;

function compares(c: context_t): boolean;
begin
  return context[c].phase = WAIT
    & context[c].timer = (context[c].straddled ? 4 : 3);
end;

function owned_busy(r: refine_slot_t): boolean;
begin
  return owner[r] < CONTEXTS
    | exists c: context_t do context[c].phase = CROSSED end;
end;

procedure read_slot(c: context_t);
begin
  assert context[c].pinned "sample without a pin";
  assert tag[context[c].slot].valid "sample reads an invalid slot";
  assert (filling ? header_slot != context[c].slot : true) "sample reads a slot being written";
  assert data[context[c].slot] = context[c].brick "sample reads another brick";
end;

procedure release(c: context_t);
begin
  context[c].pinned := false;
  undefine context[c].slot;
end;

procedure clear_context(c: context_t);
begin
  undefine context[c];
  context[c].phase := FREE;
  context[c].pinned := false;
end;

procedure issue(c: context_t; straddle: boolean);
begin
  read_slot(c);
  if straddle then
    reserved := true;
    reserved_context := c;
  end;
end;

startstate
  bank := 0;
  for s: slot_t do
    tag[s].valid := false;
    undefine tag[s].brick;
    undefine data[s];
  end;
  for c: context_t do
    clear_context(c);
  end;
  for r: refine_slot_t do
    owner[r] := CONTEXTS;
  end;
  turn := 0;
  reserved := false;
  undefine reserved_context;
  header_waiting := false;
  undefine header_slot;
  undefine header_brick;
  filling := false;
  words := 0;
  complete := 0;
  credit := BUFFER;
  sent := 0;
  written := 0;
  for b: brick_t do
    reported[b] := false;
  end;
  rays_left := RAYS;
end;

ruleset straddle: boolean; word: boolean; hit_ready: boolean;
        header: 0..BRICKS; slot: slot_t;
        outcome0: outcome_t; outcome1: outcome_t; brick: brick_t do
rule "cycle"
  -- unused choices are pinned to one value to keep the branching small
  (header = BRICKS | (!header_waiting & !filling))
  & (header < BRICKS | slot = 0)
  & (word | filling)
  & (compares(0) | outcome0 = AGAIN)
  & (compares(1) | outcome1 = AGAIN)
  & (hit_ready | exists k: context_t do context[k].phase = LEAVING end)
  & (!straddle | exists k: context_t do
       context[k].phase = READY | context[k].phase = GRADIENT
       | context[k].phase = REFINE | context[k].phase = CROSSED
     end)
  & (brick = 0 | outcome0 = STEP | outcome1 = STEP
     | (rays_left > 0 & exists k: context_t do context[k].phase = FREE end))
==>
var
  apply: boolean;
  hit: 0..SLOTS;
  lookup_slot: array [context_t] of 0..SLOTS;
  outcome: array [context_t] of outcome_t;
  granted: boolean;
  completed: boolean;
  next: bank_cycle_t;
  r: refine_slot_t;
  c: 0..CONTEXTS;
begin
  outcome[0] := outcome0;
  outcome[1] := outcome1;
  completed := false;

  -- tag lookups on the registered tags
  for k: context_t do
    lookup_slot[k] := SLOTS;
    if looks_up(k) then
      lookup_slot[k] := hit_slot(context[k].brick);
    end;
  end;

  -- header apply on the registered pins and retry flags
  apply := header_waiting & !filling
    & !(exists k: context_t do holds_pin(k, header_slot) end)
    & (forall k: context_t do context[k].phase != PARKED | context[k].retried end);

  for k: context_t do
    if looks_up(k) then
      if lookup_slot[k] < SLOTS then
        context[k].phase := READY;
        context[k].pinned := true;
        context[k].slot := lookup_slot[k];
        undefine context[k].retried;
      elsif context[k].phase = LOOKUP then
        context[k].phase := PARKED;
        release(k);
        context[k].retried := false;
        reported[context[k].brick] := true;
      else
        context[k].retried := true;
      end;
    end;
  end;

  if apply then
    tag[header_slot].valid := false;
    undefine tag[header_slot].brick;
    header_waiting := false;
    filling := true;
  end;

  -- bank cycle
  granted := false;
  next := (bank + 1) % 6;

  if reserved then
    read_slot(reserved_context);
    reserved := false;
    undefine reserved_context;
    granted := true;
  end;

  if bank = 0 | bank = 3 then
    r := bank / 3;
    if owner[r] < CONTEXTS & context[owner[r]].iterations = 0 then
      context[owner[r]].phase := GRADIENT;
      context[owner[r]].gradients := GRADIENTS;
      undefine context[owner[r]].iterations;
      owner[r] := CONTEXTS;
    end;
    -- a crossing found while the straddle was granted waits for the next frame
    if owner[r] = CONTEXTS & !(granted & STRADDLE_NEEDS_FREE_CYCLE) then
      for k: context_t do
        if owner[r] = CONTEXTS & context[k].phase = CROSSED then
          owner[r] := k;
          context[k].phase := REFINE;
          context[k].iterations := ITERATIONS;
        end;
      end;
    end;
    if owner[r] < CONTEXTS then
      assert !granted "owned bank cycle taken by a straddle";
      context[owner[r]].iterations := context[owner[r]].iterations - 1;
      read_slot(owner[r]);
      if straddle then
        reserved := true;
        reserved_context := owner[r];
      end;
      granted := true;
    end;
  end;

  if !granted then
    c := CONTEXTS;
    for k: context_t do
      if c = CONTEXTS & context[k].phase = GRADIENT & context[k].gradients > 0 then
        c := k;
      end;
    end;
    if c < CONTEXTS
       & !(straddle & STRADDLE_NEEDS_FREE_CYCLE & (next = 0 | next = 3) & owned_busy(next / 3)) then
      issue(c, straddle);
      context[c].gradients := context[c].gradients - 1;
      granted := true;
    end;
  end;

  if !granted & complete > 0 then
    data[header_slot] := header_brick;
    complete := complete - 1;
    written := written + 1;
    credit := credit + 1;
    granted := true;
    if written = GROUPS then
      tag[header_slot].valid := true;
      tag[header_slot].brick := header_brick;
      filling := false;
      undefine header_slot;
      undefine header_brick;
      sent := 0;
      written := 0;
      completed := true;
    end;
  end;

  if !granted then
    c := CONTEXTS;
    for k: context_t do
      if c = CONTEXTS & context[(turn + k) % CONTEXTS].phase = READY then
        c := (turn + k) % CONTEXTS;
      end;
    end;
    if c < CONTEXTS
       & !(straddle & STRADDLE_NEEDS_FREE_CYCLE & (next = 0 | next = 3) & owned_busy(next / 3)) then
      issue(c, straddle);
      context[c].phase := WAIT;
      context[c].timer := 0;
      context[c].straddled := straddle;
      turn := (c + 1) % CONTEXTS;
      granted := true;
    end;
  end;

  -- marching loop, compare and step
  for k: context_t do
    if context[k].phase = WAIT then
      if compares(k) then
        switch outcome[k]
        case AGAIN:
          context[k].phase := READY;
        case STEP:
          if context[k].steps > 1 & brick != context[k].brick then
            context[k].phase := LOOKUP;
            context[k].brick := brick;
            context[k].steps := context[k].steps - 1;
            release(k);
          else
            context[k].phase := READY;
          end;
        case CROSS:
          context[k].phase := CROSSED;
        case DONE:
          clear_context(k);
        end;
        if context[k].phase != FREE then
          undefine context[k].timer;
          undefine context[k].straddled;
        end;
      else
        context[k].timer := context[k].timer + 1;
      end;
    end;
  end;

  -- hit record, new rays
  for k: context_t do
    if context[k].phase = GRADIENT & context[k].gradients = 0 & !reserved then
      context[k].phase := LEAVING;
      undefine context[k].gradients;
    elsif context[k].phase = LEAVING & hit_ready then
      clear_context(k);
    elsif context[k].phase = FREE & rays_left > 0 then
      context[k].phase := LOOKUP;
      context[k].brick := brick;
      context[k].steps := STEPS;
      rays_left := rays_left - 1;
    end;
  end;

  if completed then
    for k: context_t do
      if context[k].phase = PARKED then
        context[k].retried := false;
      end;
    end;
  end;

  -- fill words, one a cycle, a new group only with a credit
  if filling & word then
    if words = 0 & sent < GROUPS & credit > 0 then
      credit := credit - 1;
      sent := sent + 1;
      words := 1;
    elsif words > 0 then
      if words = WORDS - 1 then
        words := 0;
        assert complete < BUFFER "gather buffer overrun";
        complete := complete + 1;
      else
        words := words + 1;
      end;
    end;
  end;

  -- the memory controller may send any brick, and must send the reported ones
  if header < BRICKS then
    header_waiting := true;
    header_slot := slot;
    header_brick := header;
    reported[header] := false;
  end;

  bank := next;
end;
end;

-- ownership, data

ruleset c: context_t do
  invariant "pinned slot is valid, not written and holds the brick"
    (context[c].phase != FREE & context[c].phase != PARKED & context[c].pinned)
    ->
    (tag[context[c].slot].valid
     & (filling ? header_slot != context[c].slot : true)
     & data[context[c].slot] = context[c].brick);
end;

invariant "gather buffer within three groups"
  complete + (words > 0 ? 1 : 0) <= BUFFER;
