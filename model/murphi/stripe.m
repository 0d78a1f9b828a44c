-- Stripe sequencer protocol

const
  SLOTS: 2;
  CHANNELS: 2;
  DIES: 4;
  DATA_PAGES: 2;
  PLANES: 2;
  CONTEXTS: 2;
  ROWS: 2;
  FLUSH_EVENT: true;
  CORE_RESET_EVENT: true;
  CHANNEL_RESET_EVENT: true;

type
  slot_t: 0..SLOTS-1;
  channel_t: 0..CHANNELS-1;
  die_t: 0..DIES-1;
  plane_t: 0..PLANES-1;
  context_t: 0..CONTEXTS-1;
  row_t: 0..ROWS-1;
  page_t: 0..DATA_PAGES-1;
  item_t: 0..DATA_PAGES;
  count_t: 1..PLANES;

  slot_state_t: enum { SLOT_FREE, SLOT_FILLING, SLOT_FULL, SLOT_DRAINING };
  slot_r: record
    state: slot_state_t;
    context: context_t;
    page: page_t;
    written: 0..PLANES;
    count: count_t;
  end;

  -- Stripe context of the sequencer, with the expected parity contents
  context_r: record
    active: boolean;
    row: row_t;
    filled: 0..DATA_PAGES;
    closed: boolean;
    assigned: 0..DATA_PAGES+1;
    drained: 0..DATA_PAGES+1;
    dies: array[die_t] of boolean;
    waiting: array[die_t] of boolean;
    pushed: boolean;
    first_count: count_t;
    plane_pages: array[plane_t] of array[page_t] of boolean;
  end;

  job_r: record
    valid: boolean;
    parity: boolean;
    slot: slot_t;
    count: count_t;
    context: context_t;
    die: die_t;
  end;

  engine_state_t: enum { ENGINE_IDLE, ENGINE_BUSY, ENGINE_RESET };
  engine_r: record
    state: engine_state_t;
    parity: boolean;
    slot: slot_t;
    count: count_t;
    context: context_t;
    die: die_t;
    plane: plane_t;
  end;

  -- Die as seen through the flash command sequencer
  die_state_t: enum { DIE_READY, DIE_LOADING, DIE_LOADED, DIE_PROGRAM, DIE_DONE };
  die_r: record
    state: die_state_t;
    row: row_t;
  end;

var
  -- fill
  fill_open: boolean;
  fill_slot: slot_t;
  fill_planes: 0..PLANES-1;
  fill_in_stripe: boolean;
  fill_pages: 0..DATA_PAGES-1;
  fill_context: context_t;
  parity_free: array[plane_t] of boolean;

  -- parity macros, by the pages folded into them
  parity_row: array[plane_t] of row_t;
  parity_pages: array[plane_t] of array[page_t] of boolean;

  -- stripe sequencer
  slot: array[slot_t] of slot_r;
  context: array[context_t] of context_r;
  older: context_t;
  first_count: count_t;
  row_armed: boolean;
  next_row: row_t;
  settling: boolean;
  die_pending: array[die_t] of boolean;
  cmd_valid: boolean;
  cmd_die: die_t;
  cmd_context: context_t;
  cmd_parity: boolean;
  cmd_slot: slot_t;
  job: array[channel_t] of job_r;
  record_valid: boolean;
  record_context: context_t;
  record_row: row_t;
  expected_record_row: row_t;

  -- drain engines
  engine: array[channel_t] of engine_r;

  -- resets stop at some point, so that a stuck state shows as a deadlock
  resets_on: boolean;

  -- flash command sequencer and dies
  die: array[die_t] of die_r;
  channel_load: array[channel_t] of die_t;
  status_valid: boolean;
  status_die: die_t;

function channel_of(d: die_t): channel_t;
begin
  return d % CHANNELS;
end;

function ready_busy(d: die_t): boolean;
begin
  return die[d].state != DIE_PROGRAM;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := SLOT_FREE;
  undefine slot[s].context;
  undefine slot[s].page;
  undefine slot[s].written;
  undefine slot[s].count;
end;

procedure clear_context(c: context_t);
begin
  context[c].active := false;
  undefine context[c].row;
  undefine context[c].filled;
  undefine context[c].closed;
  undefine context[c].assigned;
  undefine context[c].drained;
  undefine context[c].dies;
  undefine context[c].waiting;
  undefine context[c].pushed;
  undefine context[c].first_count;
  undefine context[c].plane_pages;
end;

procedure clear_job(c: channel_t);
begin
  job[c].valid := false;
  undefine job[c].parity;
  undefine job[c].slot;
  undefine job[c].count;
  undefine job[c].context;
  undefine job[c].die;
end;

procedure clear_engine(c: channel_t; s: engine_state_t);
begin
  engine[c].state := s;
  undefine engine[c].parity;
  undefine engine[c].slot;
  undefine engine[c].count;
  undefine engine[c].context;
  undefine engine[c].die;
  undefine engine[c].plane;
end;

procedure clear_command();
begin
  cmd_valid := false;
  undefine cmd_die;
  undefine cmd_context;
  undefine cmd_parity;
  undefine cmd_slot;
end;

procedure clear_record();
begin
  record_valid := false;
  undefine record_context;
  undefine record_row;
end;

-- Fill takes parity_plane_read in the cycle the drain raises it
procedure pulse_parity_read(p: plane_t);
begin
  assert !parity_free[p] "parity_plane_read for a free plane";
  parity_free[p] := true;
end;

-- Pass a finished or cut page on to its die
procedure end_load(c: channel_t);
begin
  if !isundefined(channel_load[c]) then
    die[channel_load[c]].state := DIE_LOADED;
    undefine channel_load[c];
  end;
end;

-- Sequencer takes job_done in the cycle the engine raises it
procedure job_done(x: context_t; parity: boolean; s: slot_t);
begin
  assert context[x].active "job_done for a free context";
  assert context[x].drained < context[x].assigned "job_done without a job";
  context[x].drained := context[x].drained + 1;
  if !parity then
    assert slot[s].state = SLOT_DRAINING "job_done for a slot not draining";
    clear_slot(s);
  end;
end;

-- Drop a job or a running page as failed
procedure fail_job(c: channel_t; parity: boolean; x: context_t; s: slot_t; from: 0..PLANES; count: count_t);
begin
  if parity then
    for p: plane_t do
      if p >= from & p < count then
        pulse_parity_read(p);
      end;
    end;
  end;
  job_done(x, parity, s);
  end_load(c);
end;

function context_free(): boolean;
begin
  return exists x: context_t do !context[x].active endexists;
end;

function lowest_free_context(): context_t;
begin
  for x: context_t do
    if !context[x].active then
      return x;
    end;
  end;
  error "no free context";
end;

function lowest_free_slot(): slot_t;
begin
  for s: slot_t do
    if slot[s].state = SLOT_FREE then
      return s;
    end;
  end;
  error "no free slot";
end;

function slot_free(): boolean;
begin
  return exists s: slot_t do slot[s].state = SLOT_FREE endexists;
end;

-- A context with an item that can get a die now
function item_ready(x: context_t): boolean;
begin
  if !context[x].active then
    return false;
  end;
  if context[x].assigned < context[x].filled then
    return true;
  end;
  return context[x].closed & context[x].assigned = context[x].filled;
end;

-- The older stripe keeps the lead until its parity page has a die
function next_context(): context_t;
begin
  if context[older].active then
    if context[older].assigned <= context[older].filled then
      return older;
    end;
  end;
  return 1 - older;
end;

function die_free(x: context_t; d: die_t): boolean;
begin
  return ready_busy(d)
       & !die_pending[d]
       & !context[x].dies[d]
       & engine[channel_of(d)].state = ENGINE_IDLE
       & !job[channel_of(d)].valid;
end;

function page_slot(x: context_t; i: page_t): slot_t;
begin
  for s: slot_t do
    if slot[s].state = SLOT_FULL & slot[s].context = x & slot[s].page = i then
      return s;
    end;
  end;
  error "filled page has no full slot";
end;

startstate "reset"
begin
  fill_open := false;
  undefine fill_slot;
  undefine fill_planes;
  fill_in_stripe := false;
  undefine fill_pages;
  undefine fill_context;
  for p: plane_t do
    parity_free[p] := true;
    undefine parity_row[p];
    undefine parity_pages[p];
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  for x: context_t do
    clear_context(x);
  end;
  older := 0;
  undefine first_count;
  row_armed := false;
  next_row := 0;
  settling := false;
  for d: die_t do
    die_pending[d] := false;
    die[d].state := DIE_READY;
    undefine die[d].row;
  end;
  clear_command();
  for c: channel_t do
    clear_job(c);
    clear_engine(c, ENGINE_IDLE);
    undefine channel_load[c];
  end;
  clear_record();
  undefine expected_record_row;
  status_valid := false;
  undefine status_die;
  resets_on := true;
end;

-- Fill: one plane of a page per step, with an optional flush
ruleset last: boolean do
rule "fill plane"
  (FLUSH_EVENT | !last)
  & (fill_open | slot_free())
  & (fill_in_stripe | (row_armed & context_free()))
  & (fill_in_stripe & fill_pages > 0
     | parity_free[fill_open ? fill_planes + 1 : 0])
==>
var
  s: slot_t;
  p: plane_t;
  x: context_t;
  page: page_t;
  closing: boolean;
begin
  -- begin stripe
  if !fill_in_stripe then
    x := lowest_free_context();
    if !context[older].active then
      older := x;
    end;
    context[x].active := true;
    context[x].row := next_row;
    next_row := (next_row + 1) % ROWS;
    context[x].filled := 0;
    context[x].closed := false;
    context[x].assigned := 0;
    context[x].drained := 0;
    context[x].pushed := false;
    for d: die_t do
      context[x].dies[d] := false;
      context[x].waiting[d] := false;
    end;
    for q: plane_t do
      for i: page_t do
        context[x].plane_pages[q][i] := false;
      end;
    end;
    if isundefined(expected_record_row) then
      expected_record_row := context[x].row;
    end;
    fill_in_stripe := true;
    fill_pages := 0;
    fill_context := x;
  end;
  x := fill_context;
  page := fill_pages;

  -- claim slot
  if !fill_open then
    s := lowest_free_slot();
    slot[s].state := SLOT_FILLING;
    slot[s].context := x;
    slot[s].page := page;
    slot[s].written := 0;
    fill_open := true;
    fill_slot := s;
    p := 0;
  else
    s := fill_slot;
    p := fill_planes + 1;
  end;

  -- write page buffer
  assert slot[s].state = SLOT_FILLING "fill writes a slot it does not own";
  assert forall c: channel_t do
           !(engine[c].state = ENGINE_BUSY & !engine[c].parity & engine[c].slot = s)
         endforall "fill writes a slot that a drain reads";
  slot[s].written := p + 1;

  -- fold into parity
  if page = 0 then
    assert parity_free[p] "first page initializes a plane still owned by the parity drain";
    parity_free[p] := false;
    parity_row[p] := context[x].row;
    for i: page_t do
      parity_pages[p][i] := (i = page);
    end;
  else
    assert parity_row[p] = context[x].row "parity plane holds another stripe";
    parity_pages[p][page] := true;
  end;
  context[x].plane_pages[p][page] := true;

  -- close page
  if last | p = PLANES - 1 then
    fill_open := false;
    undefine fill_slot;
    undefine fill_planes;
    slot[s].state := SLOT_FULL;
    slot[s].count := p + 1;
    context[x].filled := context[x].filled + 1;
    if page = 0 then
      first_count := p + 1;
      context[x].first_count := p + 1;
    end;
    closing := last | page = DATA_PAGES - 1;
    if closing then
      context[x].closed := true;
      fill_in_stripe := false;
      undefine fill_pages;
      undefine fill_context;
    else
      fill_pages := page + 1;
    end;
  else
    fill_planes := p;
  end;
end;
end;

-- Sequencer: choose a die for the next item in stripe order
rule "sequencer issues command"
  !cmd_valid & !settling
  & (item_ready(older) | item_ready(1 - older))
  & exists d: die_t do die_free(next_context(), d) endexists
==>
var
  x: context_t;
  chosen: die_t;
  found: boolean;
begin
  x := next_context();
  assert item_ready(x) "younger stripe ahead of older";
  found := false;
  for d: die_t do
    if !found & die_free(x, d) then
      chosen := d;
      found := true;
    end;
  end;
  cmd_valid := true;
  cmd_die := chosen;
  cmd_context := x;
  cmd_parity := context[x].assigned = context[x].filled;
  if !cmd_parity then
    cmd_slot := page_slot(x, context[x].assigned);
  end;
end;

-- Flash sequencer accepts the command and the sequencer starts the drain
rule "flash sequencer accepts command"
  cmd_valid
==>
var
  d: die_t;
  x: context_t;
  c: channel_t;
begin
  d := cmd_die;
  x := cmd_context;
  c := channel_of(d);

  -- check die
  assert die[d].state = DIE_READY "second program command before status accepted";
  assert isundefined(channel_load[c]) "second page load on a channel";
  assert !context[x].dies[d] "die used twice in a stripe";
  assert x = next_context() "command out of stripe order";
  die[d].state := DIE_LOADING;
  die[d].row := context[x].row;
  channel_load[c] := d;

  -- record die
  die_pending[d] := true;
  context[x].dies[d] := true;
  context[x].waiting[d] := true;
  context[x].assigned := context[x].assigned + 1;

  -- post job
  assert !job[c].valid "job posted to a busy channel";
  job[c].valid := true;
  job[c].parity := cmd_parity;
  job[c].context := x;
  job[c].die := d;
  if cmd_parity then
    job[c].count := first_count;
  else
    assert slot[cmd_slot].state = SLOT_FULL "drain of a slot that is not full";
    slot[cmd_slot].state := SLOT_DRAINING;
    job[c].slot := cmd_slot;
    job[c].count := slot[cmd_slot].count;
  end;
  clear_command();
end;

-- Drain engine takes its job, or fails it while the channel is in reset
ruleset c: channel_t do
rule "engine starts job"
  job[c].valid & engine[c].state != ENGINE_BUSY
==>
begin
  if engine[c].state = ENGINE_RESET then
    if job[c].parity then
      fail_job(c, true, job[c].context, 0, 0, job[c].count);
    else
      fail_job(c, false, job[c].context, job[c].slot, 0, 1);
    end;
  else
    engine[c].state := ENGINE_BUSY;
    engine[c].parity := job[c].parity;
    if !job[c].parity then
      engine[c].slot := job[c].slot;
    end;
    engine[c].count := job[c].count;
    engine[c].context := job[c].context;
    engine[c].die := job[c].die;
    engine[c].plane := 0;
  end;
  clear_job(c);
end;
end;

-- Drain engine sends one plane
ruleset c: channel_t do
rule "engine sends plane"
  engine[c].state = ENGINE_BUSY
==>
var
  p: plane_t;
  x: context_t;
  s: slot_t;
begin
  p := engine[c].plane;
  x := engine[c].context;
  assert channel_load[c] = engine[c].die "page sent to a die without a command";
  assert die[engine[c].die].row = context[x].row "page sent to a die for another row";
  if engine[c].parity then
    -- check parity plane
    assert engine[c].count = context[x].first_count "parity drain uses another stripe's count";
    if p < engine[c].count then
      assert parity_row[p] = context[x].row "parity plane overwritten before it was read";
      assert forall i: page_t do parity_pages[p][i] = context[x].plane_pages[p][i] endforall
        "parity plane differs from the stripe's pages";
      pulse_parity_read(p);
    else
      assert forall i: page_t do !context[x].plane_pages[p][i] endforall
        "parity plane sent as zero holds data";
    end;
  else
    s := engine[c].slot;
    assert slot[s].state = SLOT_DRAINING & slot[s].context = x "drain reads a slot it does not own";
    assert !(fill_open & fill_slot = s) "drain reads a slot being filled";
    assert slot[s].written = slot[s].count "page count differs from words written";
  end;

  -- finish job
  if p = PLANES - 1 then
    if engine[c].parity then
      job_done(x, true, 0);
    else
      job_done(x, false, engine[c].slot);
    end;
    end_load(c);
    clear_engine(c, ENGINE_IDLE);
  else
    engine[c].plane := p + 1;
  end;
end;
end;

-- Die confirms and programs the page
ruleset d: die_t do
rule "die programs"
  die[d].state = DIE_LOADED
==>
begin
  die[d].state := DIE_PROGRAM;
end;
end;

ruleset d: die_t do
rule "die reports status"
  die[d].state = DIE_PROGRAM & !status_valid
==>
begin
  die[d].state := DIE_DONE;
  status_valid := true;
  status_die := d;
end;
end;

-- Sequencer accepts a status; one with no command outstanding is ignored
rule "sequencer accepts status"
  status_valid
==>
var
  d: die_t;
begin
  d := status_die;
  assert die[d].state = DIE_DONE "status from a die that is not done";
  if die_pending[d] then
    die_pending[d] := false;
    for x: context_t do
      if context[x].active then
        if context[x].waiting[d] then
          context[x].waiting[d] := false;
        end;
      end;
    end;
  end;
  die[d].state := DIE_READY;
  undefine die[d].row;
  status_valid := false;
  undefine status_die;
end;

-- Sequencer pushes the oldest finished stripe's record
rule "sequencer pushes record"
  !record_valid
  & context[older].active
  & context[older].closed
  & context[older].drained = context[older].filled + 1
  & !context[older].pushed
  & forall d: die_t do !context[older].waiting[d] endforall
==>
begin
  record_valid := true;
  record_context := older;
  record_row := context[older].row;
  context[older].pushed := true;
end;

-- Configuration acknowledges the record
rule "config acknowledges record"
  record_valid
==>
var
  x: context_t;
begin
  x := record_context;
  assert record_row = expected_record_row "record out of stripe order";
  expected_record_row := (expected_record_row + 1) % ROWS;
  assert x = older "record of the younger stripe first";
  clear_context(x);
  older := 1 - x;
  clear_record();
end;

-- Software writes START_ROW
rule "software arms row"
  !row_armed
==>
begin
  row_armed := true;
end;

-- Hold-off after a core reset ends once every earlier command has settled
rule "hold-off ends"
  settling & !status_valid
  & forall d: die_t do die[d].state = DIE_READY endforall
==>
begin
  settling := false;
end;

-- Core reset
rule "core reset"
  CORE_RESET_EVENT & resets_on
==>
begin
  fill_open := false;
  undefine fill_slot;
  undefine fill_planes;
  fill_in_stripe := false;
  undefine fill_pages;
  undefine fill_context;
  for p: plane_t do
    parity_free[p] := true;
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  for x: context_t do
    clear_context(x);
  end;
  older := 0;
  undefine first_count;
  row_armed := false;
  settling := true;
  for d: die_t do
    die_pending[d] := false;
  end;
  clear_command();
  for c: channel_t do
    clear_job(c);
    if engine[c].state = ENGINE_BUSY then
      clear_engine(c, ENGINE_IDLE);
    end;
    -- the clk_nand half completes the cut page
    end_load(c);
  end;
  clear_record();
  undefine expected_record_row;
end;

-- Channel reset and its release
ruleset c: channel_t do
rule "channel reset"
  CHANNEL_RESET_EVENT & resets_on & engine[c].state != ENGINE_RESET
==>
begin
  if engine[c].state = ENGINE_BUSY then
    if engine[c].parity then
      fail_job(c, true, engine[c].context, 0, engine[c].plane, engine[c].count);
    else
      fail_job(c, false, engine[c].context, engine[c].slot, engine[c].plane, 1);
    end;
  end;
  clear_engine(c, ENGINE_RESET);
end;

rule "channel reset ends"
  engine[c].state = ENGINE_RESET
==>
begin
  engine[c].state := ENGINE_IDLE;
end;
end;

rule "resets stop"
  resets_on
==>
begin
  resets_on := false;
end;

invariant "die pending only while its status is due"
  forall d: die_t do
    die_pending[d] -> die[d].state != DIE_READY
  endforall;

invariant "slot owned by one side"
  forall s: slot_t do
    (fill_open & fill_slot = s) -> slot[s].state = SLOT_FILLING
  endforall;
