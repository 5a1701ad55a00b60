const
  LANES: 2;
  FIELDS: 2;
  MAX_BEATS: 2;
  RETURN_BEATS: 2;
  WRITE_BEATS: 2;
  QUEUE_DEPTH: 2;
  MAX_WRITES: 2;
  EXPECT_SLOTS: 3;
  MEMORY_DEPTH: 1;
  PENDING_SLOTS: 4;

  CORE_RESETS: 1;
  FAB_RESETS: 1;
  -- requests per lane, 0 for no limit
  REQUESTS: 0;

  -- broken variants, selected by MUTANT
  MUTANT: 0;
  NO_SPACE_CHECK: 1;
  EARLY_READ: 2;
  NO_RESPONSE_DROP: 3;
  NO_W_COMPLETION: 4;
  DROP_HELD_ADDRESS: 5;
  FLUSH_KEEPS_QUEUES: 6;
  NO_MDONE_CLEAR: 7;
  RETURN_MISROUTE: 8;

  -- the field value left by a partly strobed burst
  INITIAL: 3;
  TORN: 4;

type
  lane_t: 0..LANES-1;
  field_t: 0..FIELDS-1;
  beats_t: 1..MAX_BEATS;
  index_t: 0..MAX_BEATS-1;
  sent_t: 0..MAX_BEATS;
  read_tag_t: 0..2;
  write_tag_t: 0..2;
  value_t: 0..4;
  space_t: 0..RETURN_BEATS;
  owed_t: 0..2*RETURN_BEATS;
  owed_write_t: 0..2*MAX_WRITES+2;

  request_t: record
    valid: boolean;
    write: boolean;
    field: field_t;
    beats: beats_t;
    tag: read_tag_t;
  end;

  expect_t: record
    tag: read_tag_t;
    index: index_t;
    field: field_t;
  end;

  written_t: record
    tag: write_tag_t;
    field: field_t;
  end;

  lane_state_t: record
    request: request_t;
    space: space_t;
    expect: array [0..EXPECT_SLOTS-1] of expect_t;
    expect_count: 0..EXPECT_SLOTS;
    writes: array [0..MAX_WRITES-1] of written_t;
    write_count: 0..MAX_WRITES;
    burst_valid: boolean;
    burst_tag: write_tag_t;
    burst_field: field_t;
    burst_beats: beats_t;
    burst_sent: sent_t;
    known: array [field_t] of boolean;
    value: array [field_t] of value_t;
    requests_left: 0..REQUESTS;
  end;

  entry_t: record
    lane: lane_t;
    field: field_t;
    beats: beats_t;
    tag: read_tag_t;
  end;

  queue_t: record
    entry: array [0..QUEUE_DEPTH-1] of entry_t;
    count: 0..QUEUE_DEPTH;
  end;

  return_beat_t: record
    tag: read_tag_t;
    index: index_t;
    field: field_t;
    value: value_t;
  end;

  return_region_t: record
    beat: array [0..RETURN_BEATS-1] of return_beat_t;
    count: 0..RETURN_BEATS;
  end;

  write_beat_t: record
    tag: write_tag_t;
    index: index_t;
  end;

  write_region_t: record
    beat: array [0..WRITE_BEATS-1] of write_beat_t;
    count: 0..WRITE_BEATS;
  end;

  address_t: record
    valid: boolean;
    entry: entry_t;
  end;

  w_burst_t: record
    entry: entry_t;
    sent: sent_t;
    cut: boolean;
  end;

  w_list_t: record
    burst: array [0..1] of w_burst_t;
    count: 0..2;
  end;

  pending_t: record
    tag: array [0..PENDING_SLOTS-1] of write_tag_t;
    count: 0..PENDING_SLOTS;
  end;

  memory_read_t: record
    entry: entry_t;
    sent: sent_t;
  end;

  memory_reads_t: record
    read: array [0..MEMORY_DEPTH-1] of memory_read_t;
    count: 0..MEMORY_DEPTH;
  end;

  memory_writes_t: record
    entry: array [0..MEMORY_DEPTH-1] of entry_t;
    count: 0..MEMORY_DEPTH;
  end;

  w_beat_t: record
    lane: lane_t;
    tag: read_tag_t;
    index: index_t;
    last: boolean;
    strobe: boolean;
  end;

  w_channel_t: record
    beat: array [0..MAX_BEATS-1] of w_beat_t;
    count: 0..MAX_BEATS;
  end;

  b_list_t: record
    tag: array [0..MEMORY_DEPTH-1] of read_tag_t;
    count: 0..MEMORY_DEPTH;
  end;

  core_phase_t: enum { CORE_RUN, CORE_RESET, CORE_SEEN };
  fab_phase_t: enum { FAB_RUN, FAB_RESET };

var
  core: core_phase_t;
  fab: fab_phase_t;
  mflush: boolean;
  core_resets_left: 0..1;
  fab_resets_left: 0..1;

  lane: array [lane_t] of lane_state_t;

  read_queue: queue_t;
  write_queue: queue_t;
  return_region: array [lane_t] of return_region_t;
  write_region: array [lane_t] of write_region_t;
  mdone_pending: array [lane_t] of pending_t;

  ar: address_t;
  aw: address_t;
  w_list: w_list_t;
  read_owed: array [lane_t] of owed_t;
  write_owed: array [lane_t] of owed_write_t;
  read_drop: array [lane_t] of owed_t;
  write_drop: array [lane_t] of owed_write_t;

  memory: array [lane_t] of array [field_t] of value_t;
  memory_reads: array [lane_t] of memory_reads_t;
  memory_writes: memory_writes_t;
  w_channel: w_channel_t;
  b_list: array [lane_t] of b_list_t;

-- queue helpers

procedure queue_push(var queue: queue_t; entry: entry_t);
begin
  queue.entry[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure queue_pop(var queue: queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i+1];
    else
      undefine queue.entry[i];
    end;
  end;
  undefine queue.entry[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure queue_clear(var queue: queue_t);
begin
  undefine queue.entry;
  queue.count := 0;
end;

procedure return_clear(var region: return_region_t);
begin
  undefine region.beat;
  region.count := 0;
end;

procedure write_clear(var region: write_region_t);
begin
  undefine region.beat;
  region.count := 0;
end;

procedure pending_clear(var pending: pending_t);
begin
  undefine pending.tag;
  pending.count := 0;
end;

-- lane state

procedure lane_idle(var state: lane_state_t);
begin
  undefine state.request;
  state.request.valid := false;
  state.space := RETURN_BEATS;
  undefine state.expect;
  state.expect_count := 0;
  undefine state.writes;
  state.write_count := 0;
  state.burst_valid := false;
  undefine state.burst_tag;
  undefine state.burst_field;
  undefine state.burst_beats;
  undefine state.burst_sent;
end;

function writes_to(state: lane_state_t; field: field_t): boolean;
begin
  if state.burst_valid & state.burst_field = field then
    return true;
  end;
  for i: 0..MAX_WRITES-1 do
    if i < state.write_count then
      if state.writes[i].field = field then
        return true;
      end;
    end;
  end;
  return false;
end;

function reads_from(state: lane_state_t; field: field_t): boolean;
begin
  if state.request.valid & !state.request.write & state.request.field = field then
    return true;
  end;
  for i: 0..EXPECT_SLOTS-1 do
    if i < state.expect_count then
      if state.expect[i].field = field then
        return true;
      end;
    end;
  end;
  return false;
end;

-- tags are the lowest free ones, so that no counter enters the state
function free_read_tag(state: lane_state_t): read_tag_t;
begin
  for t: read_tag_t do
    if forall i: 0..EXPECT_SLOTS-1 do i >= state.expect_count | state.expect[i].tag != t end then
      return t;
    end;
  end;
  error "no free read tag";
end;

function free_write_tag(state: lane_state_t): write_tag_t;
begin
  for t: write_tag_t do
    if forall i: 0..MAX_WRITES-1 do i >= state.write_count | state.writes[i].tag != t end then
      return t;
    end;
  end;
  error "no free write tag";
end;

function region_holds_burst(region: write_region_t; skip: 0..WRITE_BEATS; tag: write_tag_t; beats: beats_t): boolean;
begin
  if region.count < skip + beats then
    return false;
  end;
  for i: 0..MAX_BEATS-1 do
    if i < beats then
      if region.beat[skip+i].tag != tag | region.beat[skip+i].index != i then
        return false;
      end;
    end;
  end;
  return true;
end;

-- beats of a lane's issued bursts still waiting in its write region
function beats_claimed(l: lane_t): 0..WRITE_BEATS;
var
  claimed: 0..2*MAX_BEATS;
begin
  claimed := 0;
  for i: 0..1 do
    if i < w_list.count then
      if w_list.burst[i].entry.lane = l & !w_list.burst[i].cut then
        claimed := claimed + w_list.burst[i].entry.beats - w_list.burst[i].sent;
      end;
    end;
  end;
  return claimed;
end;

function drops_pending(): boolean;
begin
  return exists l: lane_t do read_drop[l] > 0 | write_drop[l] > 0 end;
end;

function quiet(): boolean;
begin
  return core = CORE_RUN & fab = FAB_RUN & !mflush
    & core_resets_left = 0 & fab_resets_left = 0
    & !ar.valid & !aw.valid & w_list.count = 0
    & read_queue.count = 0 & write_queue.count = 0
    & forall l: lane_t do
        !lane[l].request.valid & !lane[l].burst_valid
        & lane[l].expect_count = 0 & lane[l].write_count = 0
        & read_owed[l] = 0 & write_owed[l] = 0
      end;
end;

-- start: every field holds a value its lane knows

startstate "idle"
  begin
    core := CORE_RUN;
    fab := FAB_RUN;
    mflush := false;
    core_resets_left := CORE_RESETS;
    fab_resets_left := FAB_RESETS;
    for l: lane_t do
      lane_idle(lane[l]);
      lane[l].requests_left := REQUESTS;
      for f: field_t do
        lane[l].known[f] := true;
        lane[l].value[f] := INITIAL;
        memory[l][f] := INITIAL;
      end;
      return_clear(return_region[l]);
      write_clear(write_region[l]);
      pending_clear(mdone_pending[l]);
      read_owed[l] := 0;
      write_owed[l] := 0;
      read_drop[l] := 0;
      write_drop[l] := 0;
      undefine memory_reads[l].read;
      memory_reads[l].count := 0;
      undefine b_list[l].tag;
      b_list[l].count := 0;
    end;
    queue_clear(read_queue);
    queue_clear(write_queue);
    undefine ar;
    ar.valid := false;
    undefine aw;
    aw.valid := false;
    undefine w_list.burst;
    w_list.count := 0;
    undefine memory_writes.entry;
    memory_writes.count := 0;
    undefine w_channel.beat;
    w_channel.count := 0;
  end;

-- lane: reads

ruleset l: lane_t; f: field_t; b: beats_t do
  rule "lane presents a read"
    -- field 0 is written and read back, field 1 is only read
    core = CORE_RUN & !lane[l].request.valid
    & lane[l].known[f]
    & (!writes_to(lane[l], f) | MUTANT = EARLY_READ)
    & (lane[l].space >= b | MUTANT = NO_SPACE_CHECK)
    & lane[l].expect_count + b <= EXPECT_SLOTS
    & (l = 0 | b = 1)
    & (REQUESTS = 0 | lane[l].requests_left > 0)
  ==>
  var
    tag: read_tag_t;
  begin
    tag := free_read_tag(lane[l]);
    if REQUESTS > 0 then
      lane[l].requests_left := lane[l].requests_left - 1;
    end;
    lane[l].request.valid := true;
    lane[l].request.write := false;
    lane[l].request.field := f;
    lane[l].request.beats := b;
    lane[l].request.tag := tag;
    for i: 0..MAX_BEATS-1 do
      if i < b then
        lane[l].expect[lane[l].expect_count].tag := tag;
        lane[l].expect[lane[l].expect_count].index := i;
        lane[l].expect[lane[l].expect_count].field := f;
        lane[l].expect_count := lane[l].expect_count + 1;
      end;
    end;
    if lane[l].space >= b then
      lane[l].space := lane[l].space - b;
    else
      lane[l].space := 0;
    end;
  end;
end;

-- lane: write bursts, beats first

ruleset l: lane_t; f: 0..0; b: beats_t do
  rule "lane starts a write burst"
    core = CORE_RUN & !lane[l].burst_valid
    & lane[l].write_count < MAX_WRITES
    & !reads_from(lane[l], f)
    & l = 0
    & (REQUESTS = 0 | lane[l].requests_left > 0)
  ==>
  begin
    lane[l].burst_valid := true;
    if REQUESTS > 0 then
      lane[l].requests_left := lane[l].requests_left - 1;
    end;
    lane[l].burst_tag := free_write_tag(lane[l]);
    lane[l].burst_field := f;
    lane[l].burst_beats := b;
    lane[l].burst_sent := 0;
  end;
end;

ruleset l: lane_t do
  rule "mwr beat into the write region"
    core = CORE_RUN & !mflush & lane[l].burst_valid
    & lane[l].burst_sent < lane[l].burst_beats
    & write_region[l].count < WRITE_BEATS
  ==>
  begin
    write_region[l].beat[write_region[l].count].tag := lane[l].burst_tag;
    write_region[l].beat[write_region[l].count].index := lane[l].burst_sent;
    write_region[l].count := write_region[l].count + 1;
    lane[l].burst_sent := lane[l].burst_sent + 1;
  end;

  rule "lane presents a write"
    core = CORE_RUN & !lane[l].request.valid & lane[l].burst_valid
    & lane[l].burst_sent = lane[l].burst_beats
  ==>
  begin
    lane[l].request.valid := true;
    lane[l].request.write := true;
    lane[l].request.field := lane[l].burst_field;
    lane[l].request.beats := lane[l].burst_beats;
    lane[l].request.tag := lane[l].burst_tag;
  end;
end;

-- arbiter

ruleset l: lane_t do
  rule "arbiter accepts a read"
    core = CORE_RUN & !mflush & lane[l].request.valid & !lane[l].request.write
    & read_queue.count < QUEUE_DEPTH
  ==>
  var
    entry: entry_t;
  begin
    entry.lane := l;
    entry.field := lane[l].request.field;
    entry.beats := lane[l].request.beats;
    entry.tag := lane[l].request.tag;
    queue_push(read_queue, entry);
    undefine lane[l].request;
    lane[l].request.valid := false;
  end;

  rule "arbiter accepts a write"
    core = CORE_RUN & !mflush & lane[l].request.valid & lane[l].request.write
    & write_queue.count < QUEUE_DEPTH
    & write_region[l].count >= lane[l].request.beats
    & region_holds_burst(write_region[l], write_region[l].count - lane[l].request.beats,
                         lane[l].request.tag, lane[l].request.beats)
  ==>
  var
    entry: entry_t;
  begin
    entry.lane := l;
    entry.field := lane[l].request.field;
    entry.beats := lane[l].request.beats;
    entry.tag := lane[l].request.tag;
    queue_push(write_queue, entry);
    lane[l].writes[lane[l].write_count].tag := lane[l].request.tag;
    lane[l].writes[lane[l].write_count].field := lane[l].request.field;
    lane[l].write_count := lane[l].write_count + 1;
    undefine lane[l].request;
    lane[l].request.valid := false;
    lane[l].burst_valid := false;
    undefine lane[l].burst_tag;
    undefine lane[l].burst_field;
    undefine lane[l].burst_beats;
    undefine lane[l].burst_sent;
  end;
end;

-- return bus and mdone

ruleset l: lane_t do
  rule "mret beat to the lane"
    core = CORE_RUN & !mflush & return_region[l].count > 0
  ==>
  var
    beat: return_beat_t;
    target: lane_t;
  begin
    beat := return_region[l].beat[0];
    -- the broken variant decodes the lane valid from the wrong region
    if MUTANT = RETURN_MISROUTE then
      target := LANES - 1 - l;
    else
      target := l;
    end;
    assert lane[target].expect_count > 0 "return beat with no read outstanding";
    assert beat.tag = lane[target].expect[0].tag & beat.index = lane[target].expect[0].index
      "return beat of another request";
    assert lane[target].known[beat.field] & beat.value = lane[target].value[beat.field]
      "read data differs from the last completed write";
    for i: 0..EXPECT_SLOTS-2 do
      if i + 1 < lane[target].expect_count then
        lane[target].expect[i] := lane[target].expect[i+1];
      else
        undefine lane[target].expect[i];
      end;
    end;
    undefine lane[target].expect[EXPECT_SLOTS-1];
    lane[target].expect_count := lane[target].expect_count - 1;
    if lane[target].space < RETURN_BEATS then
      lane[target].space := lane[target].space + 1;
    end;
    for i: 0..RETURN_BEATS-2 do
      if i + 1 < return_region[l].count then
        return_region[l].beat[i] := return_region[l].beat[i+1];
      else
        undefine return_region[l].beat[i];
      end;
    end;
    undefine return_region[l].beat[RETURN_BEATS-1];
    return_region[l].count := return_region[l].count - 1;
  end;

  rule "mdone to the lane"
    core = CORE_RUN & !mflush & mdone_pending[l].count > 0
  ==>
  var
    tag: write_tag_t;
    field: field_t;
  begin
    tag := mdone_pending[l].tag[0];
    assert lane[l].write_count > 0 "mdone with no write outstanding";
    assert lane[l].writes[0].tag = tag "mdone of another write";
    field := lane[l].writes[0].field;
    for i: 0..MAX_WRITES-2 do
      if i + 1 < lane[l].write_count then
        lane[l].writes[i] := lane[l].writes[i+1];
      else
        undefine lane[l].writes[i];
      end;
    end;
    undefine lane[l].writes[MAX_WRITES-1];
    lane[l].write_count := lane[l].write_count - 1;
    if !writes_to(lane[l], field) then
      lane[l].known[field] := true;
      lane[l].value[field] := tag;
    end;
    for i: 0..PENDING_SLOTS-2 do
      if i + 1 < mdone_pending[l].count then
        mdone_pending[l].tag[i] := mdone_pending[l].tag[i+1];
      else
        undefine mdone_pending[l].tag[i];
      end;
    end;
    undefine mdone_pending[l].tag[PENDING_SLOTS-1];
    mdone_pending[l].count := mdone_pending[l].count - 1;
  end;
end;

-- AXI master, clk_fab side

rule "AR issued from the read queue"
  fab = FAB_RUN & !ar.valid & read_queue.count > 0 & !drops_pending()
==>
begin
  ar.valid := true;
  ar.entry := read_queue.entry[0];
  read_owed[ar.entry.lane] := read_owed[ar.entry.lane] + ar.entry.beats;
  queue_pop(read_queue);
end;

rule "AW issued from the write queue"
  fab = FAB_RUN & !aw.valid & write_queue.count > 0 & !drops_pending()
  & w_list.count < 2
==>
var
  entry: entry_t;
begin
  entry := write_queue.entry[0];
  assert region_holds_burst(write_region[entry.lane], beats_claimed(entry.lane), entry.tag, entry.beats)
    "AW issued before all its beats are in the write region";
  aw.valid := true;
  aw.entry := entry;
  w_list.burst[w_list.count].entry := entry;
  w_list.burst[w_list.count].sent := 0;
  w_list.burst[w_list.count].cut := false;
  w_list.count := w_list.count + 1;
  write_owed[entry.lane] := write_owed[entry.lane] + 1;
  queue_pop(write_queue);
end;

rule "W beat sent"
  fab = FAB_RUN & w_list.count > 0 & w_channel.count < MAX_BEATS
  & (w_list.burst[0].cut | write_region[w_list.burst[0].entry.lane].count > 0)
==>
var
  burst: w_burst_t;
  beat: w_beat_t;
  l: lane_t;
begin
  burst := w_list.burst[0];
  l := burst.entry.lane;
  beat.lane := l;
  beat.tag := burst.entry.tag;
  beat.index := burst.sent;
  beat.last := burst.sent + 1 = burst.entry.beats;
  beat.strobe := !burst.cut;
  if !burst.cut then
    assert write_region[l].beat[0].tag = burst.entry.tag & write_region[l].beat[0].index = burst.sent
      "W beat taken from another burst";
    for i: 0..WRITE_BEATS-2 do
      if i + 1 < write_region[l].count then
        write_region[l].beat[i] := write_region[l].beat[i+1];
      else
        undefine write_region[l].beat[i];
      end;
    end;
    undefine write_region[l].beat[WRITE_BEATS-1];
    write_region[l].count := write_region[l].count - 1;
  end;
  w_channel.beat[w_channel.count] := beat;
  w_channel.count := w_channel.count + 1;
  if beat.last then
    if w_list.count = 2 then
      w_list.burst[0] := w_list.burst[1];
    else
      undefine w_list.burst[0];
    end;
    undefine w_list.burst[1];
    w_list.count := w_list.count - 1;
  else
    w_list.burst[0].sent := burst.sent + 1;
  end;
end;

-- memory behind the AXI port, in order within an ID

rule "memory accepts AR"
  ar.valid & memory_reads[ar.entry.lane].count < MEMORY_DEPTH
==>
var
  l: lane_t;
begin
  l := ar.entry.lane;
  memory_reads[l].read[memory_reads[l].count].entry := ar.entry;
  memory_reads[l].read[memory_reads[l].count].sent := 0;
  memory_reads[l].count := memory_reads[l].count + 1;
  undefine ar;
  ar.valid := false;
end;

rule "memory accepts AW"
  aw.valid & memory_writes.count < MEMORY_DEPTH
==>
begin
  memory_writes.entry[memory_writes.count] := aw.entry;
  memory_writes.count := memory_writes.count + 1;
  undefine aw;
  aw.valid := false;
end;

rule "memory completes a write"
  memory_writes.count > 0 & w_channel.count >= memory_writes.entry[0].beats
  & b_list[memory_writes.entry[0].lane].count < MEMORY_DEPTH
==>
var
  entry: entry_t;
  strobed: 0..MAX_BEATS;
begin
  entry := memory_writes.entry[0];
  strobed := 0;
  for i: 0..MAX_BEATS-1 do
    if i < entry.beats then
      assert w_channel.beat[i].lane = entry.lane & w_channel.beat[i].tag = entry.tag
        "W beat of another burst";
      assert w_channel.beat[i].index = i & w_channel.beat[i].last = (i + 1 = entry.beats)
        "WLAST out of place";
      if w_channel.beat[i].strobe then
        strobed := strobed + 1;
      end;
    end;
  end;
  if strobed = entry.beats then
    memory[entry.lane][entry.field] := entry.tag;
  elsif strobed > 0 then
    memory[entry.lane][entry.field] := TORN;
  end;
  for i: 0..MAX_BEATS-1 do
    if i + entry.beats < w_channel.count then
      w_channel.beat[i] := w_channel.beat[i + entry.beats];
    else
      undefine w_channel.beat[i];
    end;
  end;
  w_channel.count := w_channel.count - entry.beats;
  b_list[entry.lane].tag[b_list[entry.lane].count] := entry.tag;
  b_list[entry.lane].count := b_list[entry.lane].count + 1;
  for i: 0..MEMORY_DEPTH-1 do
    if i + 1 < memory_writes.count then
      memory_writes.entry[i] := memory_writes.entry[i+1];
    else
      undefine memory_writes.entry[i];
    end;
  end;
  undefine memory_writes.entry[MEMORY_DEPTH-1];
  memory_writes.count := memory_writes.count - 1;
end;

ruleset l: lane_t do
  rule "R beat"
    memory_reads[l].count > 0
  ==>
  var
    read: memory_read_t;
    beat: return_beat_t;
  begin
    read := memory_reads[l].read[0];
    assert read_owed[l] > 0 "R beat with no read owed";
    read_owed[l] := read_owed[l] - 1;
    beat.tag := read.entry.tag;
    beat.index := read.sent;
    beat.field := read.entry.field;
    beat.value := memory[l][read.entry.field];
    if read_drop[l] > 0 then
      read_drop[l] := read_drop[l] - 1;
    else
      assert return_region[l].count < RETURN_BEATS "R beat into a full return region";
      return_region[l].beat[return_region[l].count] := beat;
      return_region[l].count := return_region[l].count + 1;
    end;
    if read.sent + 1 = read.entry.beats then
      for i: 0..MEMORY_DEPTH-1 do
        if i + 1 < memory_reads[l].count then
          memory_reads[l].read[i] := memory_reads[l].read[i+1];
        else
          undefine memory_reads[l].read[i];
        end;
      end;
      undefine memory_reads[l].read[MEMORY_DEPTH-1];
      memory_reads[l].count := memory_reads[l].count - 1;
    else
      memory_reads[l].read[0].sent := read.sent + 1;
    end;
  end;

  rule "B response"
    b_list[l].count > 0
  ==>
  var
    tag: write_tag_t;
  begin
    tag := b_list[l].tag[0];
    assert write_owed[l] > 0 "B response with no write owed";
    write_owed[l] := write_owed[l] - 1;
    if write_drop[l] > 0 then
      write_drop[l] := write_drop[l] - 1;
    else
      assert mdone_pending[l].count < PENDING_SLOTS "model bound: mdone pending";
      mdone_pending[l].tag[mdone_pending[l].count] := tag;
      mdone_pending[l].count := mdone_pending[l].count + 1;
    end;
    for i: 0..MEMORY_DEPTH-1 do
      if i + 1 < b_list[l].count then
        b_list[l].tag[i] := b_list[l].tag[i+1];
      else
        undefine b_list[l].tag[i];
      end;
    end;
    undefine b_list[l].tag[MEMORY_DEPTH-1];
    b_list[l].count := b_list[l].count - 1;
  end;
end;

-- rst_core_n alone

rule "rst_core_n asserted"
  core_resets_left > 0 & core = CORE_RUN & fab = FAB_RUN & !mflush
==>
begin
  core_resets_left := core_resets_left - 1;
  core := CORE_RESET;
  for l: lane_t do
    lane_idle(lane[l]);
    for f: field_t do
      lane[l].known[f] := false;
      undefine lane[l].value[f];
    end;
  end;
end;

-- the clk_fab side sees the reset through its synchronizer: queues, regions
-- and the mdone count clear, owed responses are counted for dropping
rule "rst_core_n seen in clk_fab"
  core = CORE_RESET
==>
begin
  core := CORE_SEEN;
  for l: lane_t do
    if MUTANT != NO_RESPONSE_DROP then
      read_drop[l] := read_owed[l];
      write_drop[l] := write_owed[l];
    end;
    return_clear(return_region[l]);
    write_clear(write_region[l]);
    if MUTANT != NO_MDONE_CLEAR then
      pending_clear(mdone_pending[l]);
    end;
  end;
  queue_clear(read_queue);
  queue_clear(write_queue);
  if MUTANT = NO_W_COMPLETION then
    undefine w_list.burst;
    w_list.count := 0;
  else
    for i: 0..1 do
      if i < w_list.count then
        w_list.burst[i].cut := true;
      end;
    end;
  end;
  if MUTANT = DROP_HELD_ADDRESS then
    undefine ar;
    ar.valid := false;
    undefine aw;
    aw.valid := false;
  end;
end;

rule "rst_core_n released"
  core = CORE_SEEN
==>
begin
  core := CORE_RUN;
end;

-- rst_fab_n with mflush

rule "rst_fab_n asserted"
  fab_resets_left > 0 & fab = FAB_RUN & core = CORE_RUN & !mflush
==>
begin
  fab_resets_left := fab_resets_left - 1;
  fab := FAB_RESET;
  for l: lane_t do
    for f: field_t do
      if exists i: 0..MEMORY_DEPTH-1 do
           i < memory_writes.count & memory_writes.entry[i].lane = l & memory_writes.entry[i].field = f
         end
         | (aw.valid & aw.entry.lane = l & aw.entry.field = f)
         | exists i: 0..1 do
             i < w_list.count & w_list.burst[i].entry.lane = l & w_list.burst[i].entry.field = f
           end then
        memory[l][f] := TORN;
      end;
    end;
    read_owed[l] := 0;
    write_owed[l] := 0;
    read_drop[l] := 0;
    write_drop[l] := 0;
    pending_clear(mdone_pending[l]);
    undefine memory_reads[l].read;
    memory_reads[l].count := 0;
    undefine b_list[l].tag;
    b_list[l].count := 0;
  end;
  undefine ar;
  ar.valid := false;
  undefine aw;
  aw.valid := false;
  undefine w_list.burst;
  w_list.count := 0;
  undefine memory_writes.entry;
  memory_writes.count := 0;
  undefine w_channel.beat;
  w_channel.count := 0;
end;

-- clk_core sees rst_fab_n: mflush rises and each lane drops its bursts,
-- pending requests and counts
rule "mflush raised"
  fab = FAB_RESET & !mflush
==>
begin
  mflush := true;
  if MUTANT != FLUSH_KEEPS_QUEUES then
    queue_clear(read_queue);
    queue_clear(write_queue);
  end;
  for l: lane_t do
    return_clear(return_region[l]);
    write_clear(write_region[l]);
    for f: field_t do
      if writes_to(lane[l], f) then
        lane[l].known[f] := false;
        undefine lane[l].value[f];
      end;
    end;
    lane_idle(lane[l]);
  end;
end;

rule "rst_fab_n released"
  fab = FAB_RESET & mflush
==>
begin
  fab := FAB_RUN;
end;

rule "mflush lowered"
  fab = FAB_RUN & mflush
  & ((read_queue.count = 0 & write_queue.count = 0) | MUTANT = FLUSH_KEEPS_QUEUES)
  & forall l: lane_t do return_region[l].count = 0 & write_region[l].count = 0 end
==>
begin
  mflush := false;
end;

-- properties

invariant "return space covers the return region"
  MUTANT = NO_SPACE_CHECK
  | forall l: lane_t do
      core != CORE_RUN | mflush | fab != FAB_RUN
      | return_region[l].count + read_owed[l] + lane[l].space <= RETURN_BEATS + read_drop[l]
    end;

-- with a request limit every run ends, so a stuck state other than this
-- one is a deadlock
rule "every request completed"
  REQUESTS > 0 & quiet()
==>
begin
end;
