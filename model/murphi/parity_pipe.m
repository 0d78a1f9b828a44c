-- Parity pipeline and parity drain, plane 1

const
  ADDRESSES: 4;
  DATA_PAGES: 2;
  DATA_MAX: 3;
  STAGES: 5;

type
  address_t: 0..ADDRESSES-1;
  data_t: 0..DATA_MAX;
  stage_t: 0..STAGES-1;
  page_t: 0..DATA_PAGES-1;
  cover_t: 0..ADDRESSES;

  -- P0 port register to P4 write
  stage_r: record
    valid: boolean;
    init: boolean;
    address: address_t;
    word: data_t;
    data: data_t;
  end;

  -- Fill position: plane 0 words come first in every page
  fill_state_t: enum { FILL_IDLE, FILL_OTHER, FILL_THIS };

  -- Parity job: plane 0 pass, then plane 1 pass after P0 to P4 drain
  drain_state_t: enum { DRAIN_NONE, DRAIN_QUEUED, DRAIN_OTHER, DRAIN_WAIT, DRAIN_THIS };

  read_r: record
    valid: boolean;
    address: address_t;
    data: data_t;
    expect: data_t;
  end;

var
  memory: array[address_t] of data_t;
  stage: array[stage_t] of stage_r;

  fill_state: fill_state_t;
  fill_address: address_t;
  fill_other: 0..ADDRESSES-1;
  fill_page: page_t;
  parity_free: boolean;
  count_register: cover_t;
  expected: array[address_t] of data_t;

  drain_state: drain_state_t;
  drain_count: cover_t;
  drain_address: address_t;
  drain_expected: array[address_t] of data_t;
  drain_cover: cover_t;
  read: read_r;

function busy(): boolean;
begin
  return exists k: stage_t do stage[k].valid endexists;
end;

procedure clear_stage(k: stage_t);
begin
  stage[k].valid := false;
  undefine stage[k].init;
  undefine stage[k].address;
  undefine stage[k].word;
  undefine stage[k].data;
end;

procedure clear_read();
begin
  read.valid := false;
  undefine read.address;
  undefine read.data;
  undefine read.expect;
end;

procedure clear_drain();
begin
  drain_state := DRAIN_NONE;
  undefine drain_count;
  undefine drain_address;
  undefine drain_expected;
  undefine drain_cover;
end;

-- The fill may take a word this cycle
function fill_can_go(): boolean;
begin
  -- the first word of a first page takes the plane from the parity drain
  if fill_state = FILL_THIS then
    return !(fill_page = 0 & fill_address = 0 & !parity_free);
  end;
  -- a new stripe's plane 0 words wait for the plane 0 pass of the parity job
  return !(fill_state = FILL_IDLE & (drain_state = DRAIN_QUEUED | drain_state = DRAIN_OTHER));
end;

startstate "reset"
begin
  for a: address_t do
    undefine memory[a];
    undefine expected[a];
  end;
  for k: stage_t do
    clear_stage(k);
  end;
  fill_state := FILL_IDLE;
  undefine fill_address;
  undefine fill_other;
  undefine fill_page;
  parity_free := true;
  undefine count_register;
  clear_drain();
  clear_read();
end;

-- One clk_core cycle. The fill stalls or writes a word, of plane 0 or of
-- plane 1 by its position in the page; last marks in_tlast. The drain stalls
-- or makes progress: in the plane 0 pass it ends that pass, in the plane 1
-- pass it issues one read. Memory, stages and drain registers update at the edge.
ruleset fill_go: boolean; last: boolean; word: data_t; drain_go: boolean do
rule "cycle"
  (fill_go -> fill_can_go())
  & (!fill_go -> (!last & word = 0))
  & ((fill_go & fill_state != FILL_THIS) -> word = 0)
  & (drain_go -> (drain_state = DRAIN_OTHER | drain_state = DRAIN_THIS))
==>
var
  this_word: boolean;
  other_word: boolean;
  first: boolean;
  write_valid: boolean;
  write_address: address_t;
  write_data: data_t;
  fill_read: boolean;
  next_stage: array[stage_t] of stage_r;
  next_read: read_r;
  page_end: boolean;
  closing: boolean;
  covered: cover_t;
begin
  -- decide fill action
  this_word := fill_go & fill_state = FILL_THIS;
  other_word := fill_go & fill_state != FILL_THIS;
  first := this_word & fill_page = 0;

  -- write port A at the edge leaving P4
  write_valid := stage[STAGES-1].valid;
  if write_valid then
    write_address := stage[STAGES-1].address;
    write_data := stage[STAGES-1].data;
  end;

  -- read port B for the fill at the edge leaving P0
  fill_read := stage[0].valid & !stage[0].init;
  if fill_read & write_valid then
    assert write_address != stage[0].address "fill read meets a write on the same edge";
  end;
  if fill_read then
    for k := 1 to STAGES-1 do
      assert !(stage[k].valid & stage[k].address = stage[0].address) "fill read meets a pending write";
    end;
  end;

  -- advance pipeline
  for k: stage_t do
    undefine next_stage[k];
    next_stage[k].valid := false;
  end;
  if stage[0].valid then
    next_stage[1] := stage[0];
    if !stage[0].init then
      next_stage[1].data := memory[stage[0].address];
    end;
  end;
  if stage[1].valid then
    next_stage[2] := stage[1];
  end;
  if stage[2].valid then
    next_stage[3] := stage[2];
    if stage[2].init then
      next_stage[3].data := stage[2].word;
    else
      next_stage[3].data := stage[2].data ^ stage[2].word;
    end;
  end;
  if stage[3].valid then
    next_stage[4] := stage[3];
  end;

  -- drain read path: D0 address, read at the edge leaving D0, checked at D2
  undefine next_read;
  next_read.valid := false;
  if read.valid then
    assert read.data = read.expect "parity sent differs from the XOR of the stripe's pages";
  end;
  if drain_state = DRAIN_THIS & drain_go then
    assert !fill_read "port B taken by the fill and the drain in one cycle";
    if write_valid then
      assert write_address != drain_address "drain read meets a write on the same edge";
    end;
    assert forall k: stage_t do
             !(stage[k].valid & stage[k].address = drain_address)
           endforall "drain reads an address before its last write lands";
    next_read.valid := true;
    next_read.address := drain_address;
    next_read.expect := drain_expected[drain_address];
    if drain_address < drain_count then
      next_read.data := memory[drain_address];
    else
      next_read.data := 0;
    end;
    if drain_address = ADDRESSES - 1 then
      -- release plane after the last read is issued
      parity_free := true;
      clear_drain();
    else
      drain_address := drain_address + 1;
    end;
  end;

  -- drain job steps
  if drain_state = DRAIN_QUEUED then
    drain_state := DRAIN_OTHER;
    drain_count := count_register;
  elsif drain_state = DRAIN_OTHER & drain_go then
    if drain_count = 0 then
      -- plane 1 holds no data of the stripe: sent as zero, never read
      assert forall a: address_t do drain_expected[a] = 0 endforall "parity plane sent as zero holds data";
      clear_drain();
    else
      drain_state := DRAIN_WAIT;
    end;
  elsif drain_state = DRAIN_WAIT & !busy() then
    drain_state := DRAIN_THIS;
    drain_address := 0;
  end;

  -- land write
  if write_valid then
    memory[write_address] := write_data;
  end;

  -- fill words
  page_end := false;
  closing := false;
  if other_word then
    if fill_state = FILL_IDLE then
      fill_page := 0;
      fill_other := 0;
      for a: address_t do
        expected[a] := 0;
      end;
    elsif fill_state = FILL_THIS then
      error "plane 0 word in the middle of plane 1";
    end;
    if last then
      page_end := true;
      covered := 0;
    elsif fill_other = ADDRESSES - 1 then
      fill_state := FILL_THIS;
      fill_address := 0;
      undefine fill_other;
    else
      fill_state := FILL_OTHER;
      fill_other := fill_other + 1;
    end;
  end;
  if this_word then
    next_stage[0].valid := true;
    next_stage[0].init := first;
    next_stage[0].address := fill_address;
    next_stage[0].word := word;
    undefine next_stage[0].data;
    if first & fill_address = 0 then
      parity_free := false;
    end;
    expected[fill_address] := expected[fill_address] ^ word;
    if last | fill_address = ADDRESSES - 1 then
      page_end := true;
      covered := fill_address + 1;
    else
      fill_address := fill_address + 1;
    end;
  end;

  -- close page and stripe
  if page_end then
    if fill_page = 0 then
      count_register := covered;
    end;
    closing := last | fill_page = DATA_PAGES - 1;
    if closing then
      if drain_state = DRAIN_NONE then
        drain_state := DRAIN_QUEUED;
        drain_expected := expected;
      else
        -- a stripe without plane 1 data closes behind a running job
        assert covered = 0 & fill_page = 0 "stripe closes while plane 1 is still draining";
      end;
      fill_state := FILL_IDLE;
      undefine fill_address;
      undefine fill_other;
      undefine fill_page;
      for a: address_t do
        undefine expected[a];
      end;
    else
      fill_state := FILL_OTHER;
      fill_other := 0;
      undefine fill_address;
      fill_page := fill_page + 1;
    end;
  end;

  stage := next_stage;
  read := next_read;
end;
end;

liveness "pipeline and drain can go idle"
  fill_state = FILL_IDLE & drain_state = DRAIN_NONE & !busy() & !read.valid;
