const
  RETURN_BEATS: 2;
  WRITE_BEATS: 2;
  MAX_BEATS: 2;

  -- cycles in which the arbiter ignores a lane after accepting its request
  -- or granting its write beat, and the shortest mflush in clk_core cycles
  REQUEST_HOLD: 3;
  BEAT_HOLD: 3;
  FLUSH_CYCLES: 4;
  FLUSHES: 1;
  -- write bus registers after the two strip stages, before the buffer write
  WRITE_STAGES: 0;

  -- broken variants, selected by MUTANT
  MUTANT: 0;
  NO_SPACE_CHECK: 1;
  CREDIT_OVERWRITE: 2;
  NO_BEAT_CHECK: 3;
  NO_INFLIGHT_COUNT: 4;
  BEAT_CHECK_OFF_BY_ONE: 5;

type
  lane_t: 0..1;
  beats_t: 1..MAX_BEATS;
  space_t: 0..RETURN_BEATS;
  count_t: 0..WRITE_BEATS;
  hold_t: 0..3;

  request_t: record
    valid: boolean;
    write: boolean;
    beats: beats_t;
    taken: boolean;
  end;

  beat_t: record
    valid: boolean;
    taken: boolean;
  end;

  bus_t: record
    valid: boolean;
    lane: lane_t;
  end;

  burst_state_t: enum { BURST_IDLE, BURST_BEATS, BURST_SENT, BURST_REQUESTED };

  lane_state_t: record
    -- lane registers
    request: request_t;
    ready_in: boolean;
    flush_in: boolean;
    return_in: boolean;
    space: space_t;
    beat: beat_t;
    beat_ready_in: boolean;
    burst: burst_state_t;
    burst_beats: beats_t;
    burst_sent: 0..MAX_BEATS;
    -- top registers in the strip above the lane
    strip_request: request_t;
    ready_out: boolean;
    request_hold: hold_t;
    strip_beat: beat_t;
    strip_take: boolean;
    bus_beat: beat_t;
    delay: array [0..1] of beat_t;
    beat_ready_out: boolean;
    beat_hold: hold_t;
    -- region counts
    owed: 0..2*RETURN_BEATS;
    region: 0..RETURN_BEATS;
    written: count_t;
    claimed: count_t;
    -- read beats reserved by the lane and not yet accepted
    reserved: 0..RETURN_BEATS;
  end;

var
  lane: array [lane_t] of lane_state_t;
  return_bus: array [0..3] of bus_t;
  request_turn: lane_t;
  return_turn: lane_t;
  flush_sync: boolean;
  mflush: boolean;
  flush_age: 0..FLUSH_CYCLES;
  flushes_left: 0..FLUSHES;

function bus_beats(l: lane_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  for s: 0..3 do
    if return_bus[s].valid then
      if return_bus[s].lane = l then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- write beats granted and not yet in the region
function write_inflight(state: lane_state_t): 0..5;
var
  count: 0..5;
begin
  count := 0;
  if state.beat_ready_out then count := count + 1; end;
  if state.strip_take then count := count + 1; end;
  if state.bus_beat.valid then count := count + 1; end;
  if state.delay[0].valid then count := count + 1; end;
  if state.delay[1].valid then count := count + 1; end;
  return count;
end;

function idle(): boolean;
begin
  return !flush_sync & !mflush & flushes_left = 0
    & forall l: lane_t do
        !lane[l].request.valid & lane[l].burst = BURST_IDLE & lane[l].space = RETURN_BEATS
        & lane[l].written = 0 & !lane[l].beat.valid
      end;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

startstate "reset"
begin
  for l: lane_t do
    clear_request(lane[l].request);
    lane[l].ready_in := false;
    lane[l].flush_in := false;
    lane[l].return_in := false;
    lane[l].space := RETURN_BEATS;
    clear_beat(lane[l].beat);
    lane[l].beat_ready_in := false;
    lane[l].burst := BURST_IDLE;
    undefine lane[l].burst_beats;
    undefine lane[l].burst_sent;
    clear_request(lane[l].strip_request);
    lane[l].ready_out := false;
    lane[l].request_hold := 0;
    clear_beat(lane[l].strip_beat);
    lane[l].strip_take := false;
    clear_beat(lane[l].bus_beat);
    clear_beat(lane[l].delay[0]);
    clear_beat(lane[l].delay[1]);
    lane[l].beat_ready_out := false;
    lane[l].beat_hold := 0;
    lane[l].owed := 0;
    lane[l].region := 0;
    lane[l].written := 0;
    lane[l].claimed := 0;
    lane[l].reserved := 0;
  end;
  for s: 0..3 do
    undefine return_bus[s];
    return_bus[s].valid := false;
  end;
  request_turn := 0;
  return_turn := 0;
  flush_sync := false;
  mflush := false;
  flush_age := 0;
  flushes_left := FLUSHES;
end;

-- one firing is one clk_core edge, with the inputs of that cycle:
--   choice of lane 0: 0 nothing, 1 and 2 a read of that many beats, 3 and 4
--   a write burst of one or two beats, 5 the write request once its beats
--   are accepted; lane 1 only makes one-beat reads
--   fill: the clk_fab side writes one read beat into the return region of
--   lane 0 (1) or of lane 1 (2)
--   drain: the clk_fab side sends one claimed write beat of lane 0
--   flush: 1 the synchronized rst_fab_n rises in clk_core, 2 it falls

ruleset choice0: 0..5; choice1: 0..1; fill: 0..2; drain: boolean; flush: 0..2 do
  rule "clock"
    (fill = 0 | (lane[fill - 1].owed > 0 & !flush_sync))
    & (!drain | (lane[0].claimed > 0 & !flush_sync))
    & (flush != 1 | (flushes_left > 0 & !flush_sync))
    & (flush != 2 | (flush_sync & flush_age + 1 >= FLUSH_CYCLES))
  ==>
  var
    old: array [lane_t] of lane_state_t;
    old_bus: array [0..3] of bus_t;
    choice: 0..5;
    freed: 0..1;
    reserve: 0..MAX_BEATS;
    unclaimed: -WRITE_BEATS..WRITE_BEATS;
    eligible: array [lane_t] of boolean;
    pick: 0..2;
  begin
    old := lane;
    old_bus := return_bus;

    -- lane: port input registers
    for l: lane_t do
      lane[l].ready_in := old[l].ready_out;
      lane[l].beat_ready_in := old[l].beat_ready_out;
      lane[l].flush_in := mflush;
      lane[l].return_in := old_bus[3].valid & old_bus[3].lane = l;
    end;

    -- lane: memory client
    for l: lane_t do
      if l = 0 then choice := choice0; else choice := choice1; end;

      if old[l].flush_in then
        clear_request(lane[l].request);
        clear_beat(lane[l].beat);
        lane[l].burst := BURST_IDLE;
        undefine lane[l].burst_beats;
        undefine lane[l].burst_sent;
        lane[l].space := RETURN_BEATS;
        lane[l].reserved := 0;
      else
        freed := 0;
        if old[l].return_in then
          assert old[l].space < RETURN_BEATS "return beat with no read outstanding";
          freed := 1;
        end;

        if old[l].ready_in then
          assert old[l].request.valid "mreq_ready with no request";
          if old[l].request.write then
            lane[l].burst := BURST_IDLE;
            undefine lane[l].burst_beats;
            undefine lane[l].burst_sent;
          end;
          clear_request(lane[l].request);
        end;

        if old[l].beat_ready_in then
          assert old[l].beat.valid "mwr_ready with no beat";
          lane[l].burst_sent := old[l].burst_sent + 1;
          if old[l].burst_sent + 1 = old[l].burst_beats then
            lane[l].burst := BURST_SENT;
            clear_beat(lane[l].beat);
          else
            lane[l].beat.taken := false;
          end;
        end;

        -- a read is checked against the space register, without the beat
        -- freed in the same cycle
        reserve := 0;
        if !lane[l].request.valid then
          if (choice = 1 | choice = 2) & (old[l].space >= choice | MUTANT = NO_SPACE_CHECK) then
            lane[l].request.valid := true;
            lane[l].request.write := false;
            lane[l].request.beats := choice;
            lane[l].request.taken := false;
            reserve := choice;
            lane[l].reserved := choice;
          elsif choice = 5 & lane[l].burst = BURST_SENT then
            lane[l].request.valid := true;
            lane[l].request.write := true;
            lane[l].request.beats := old[l].burst_beats;
            lane[l].request.taken := false;
            lane[l].burst := BURST_REQUESTED;
          end;
        end;

        -- the broken variant lets a reservation overwrite the freed beat
        if MUTANT = CREDIT_OVERWRITE & reserve > 0 then
          lane[l].space := old[l].space - reserve;
        else
          lane[l].space := old[l].space + freed - reserve;
        end;

        if (choice = 3 | choice = 4) & old[l].burst = BURST_IDLE then
          lane[l].burst := BURST_BEATS;
          lane[l].burst_beats := choice - 2;
          lane[l].burst_sent := 0;
          lane[l].beat.valid := true;
          lane[l].beat.taken := false;
        end;
      end;

      -- transfers at the port: the ready seen there takes whatever the
      -- lane's output register holds in that cycle
      if old[l].ready_out & old[l].request.valid then
        assert !old[l].request.taken "request accepted twice";
        if !old[l].ready_in then
          lane[l].request.taken := true;
        end;
      end;
      if old[l].beat_ready_out & old[l].beat.valid then
        assert !old[l].beat.taken "write beat taken twice";
        if !old[l].beat_ready_in then
          lane[l].beat.taken := true;
        end;
      end;
    end;

    -- top: strip input registers and the write bus
    for l: lane_t do
      lane[l].strip_request := old[l].request;
      lane[l].strip_beat := old[l].beat;
      lane[l].strip_take := old[l].beat_ready_out;
      if old[l].strip_take then
        lane[l].bus_beat := old[l].strip_beat;
      else
        clear_beat(lane[l].bus_beat);
      end;
      if WRITE_STAGES >= 1 then
        lane[l].delay[0] := old[l].bus_beat;
      end;
      if WRITE_STAGES >= 2 then
        lane[l].delay[1] := old[l].delay[0];
      end;
      if (WRITE_STAGES = 0 & old[l].bus_beat.valid)
         | (WRITE_STAGES = 1 & old[l].delay[0].valid)
         | (WRITE_STAGES = 2 & old[l].delay[1].valid) then
        assert old[l].written < WRITE_BEATS "write beat into a full write region";
        lane[l].written := old[l].written + 1;
      end;
    end;
    if drain then
      lane[0].written := lane[0].written - 1;
      lane[0].claimed := old[0].claimed - 1;
    end;

    -- top: clk_fab writes into the return regions
    for l: lane_t do
      if fill = l + 1 then
        assert old[l].region < RETURN_BEATS "R beat into a full return region";
        lane[l].owed := old[l].owed - 1;
        lane[l].region := old[l].region + 1;
      end;
    end;

    -- top: return bus, buffer read then four registers to the lane
    return_bus[1] := old_bus[0];
    return_bus[2] := old_bus[1];
    return_bus[3] := old_bus[2];
    undefine return_bus[0];
    return_bus[0].valid := false;
    if !flush_sync then
      if old[return_turn].region > 0 then
        pick := return_turn;
      elsif old[1 - return_turn].region > 0 then
        pick := 1 - return_turn;
      else
        pick := 2;
      end;
      if pick < 2 then
        lane[pick].region := lane[pick].region - 1;
        return_bus[0].valid := true;
        return_bus[0].lane := pick;
        return_turn := 1 - pick;
      end;
    end;

    -- top: request arbiter
    for l: lane_t do
      lane[l].ready_out := false;
      if old[l].request_hold > 0 then
        lane[l].request_hold := old[l].request_hold - 1;
      end;
      unclaimed := old[l].written - old[l].claimed;
      eligible[l] := !flush_sync & old[l].strip_request.valid & old[l].request_hold = 0;
      if eligible[l] & old[l].strip_request.write then
        if MUTANT = BEAT_CHECK_OFF_BY_ONE then
          eligible[l] := unclaimed > old[l].strip_request.beats;
        elsif MUTANT != NO_BEAT_CHECK then
          eligible[l] := unclaimed >= old[l].strip_request.beats;
        end;
      end;
    end;
    if eligible[request_turn] then
      pick := request_turn;
    elsif eligible[1 - request_turn] then
      pick := 1 - request_turn;
    else
      pick := 2;
    end;
    if pick < 2 then
      assert old[pick].request.valid "request accepted that the lane no longer holds";
      lane[pick].ready_out := true;
      lane[pick].request_hold := REQUEST_HOLD;
      if old[pick].strip_request.write then
        assert old[pick].written - old[pick].claimed = old[pick].strip_request.beats
          "write accepted before all its beats are in";
        lane[pick].claimed := lane[pick].claimed + old[pick].strip_request.beats;
      else
        lane[pick].owed := lane[pick].owed + old[pick].strip_request.beats;
        lane[pick].reserved := 0;
      end;
      request_turn := 1 - pick;
    end;

    -- top: write beat grant
    for l: lane_t do
      lane[l].beat_ready_out := false;
      if old[l].beat_hold > 0 then
        lane[l].beat_hold := old[l].beat_hold - 1;
      end;
      if !flush_sync & old[l].strip_beat.valid & old[l].beat_hold = 0
         & (old[l].written + write_inflight(old[l]) < WRITE_BEATS
            | (MUTANT = NO_INFLIGHT_COUNT & old[l].written < WRITE_BEATS)) then
        lane[l].beat_ready_out := true;
        lane[l].beat_hold := BEAT_HOLD;
      end;
    end;

    -- top: rst_fab_n seen in clk_core clears the regions, buses and counts,
    -- and mflush follows it one cycle later at the port
    if flush_sync then
      for l: lane_t do
        lane[l].owed := 0;
        lane[l].region := 0;
        lane[l].written := 0;
        lane[l].claimed := 0;
        lane[l].ready_out := false;
        lane[l].beat_ready_out := false;
        lane[l].request_hold := 0;
        lane[l].beat_hold := 0;
        lane[l].strip_take := false;
        clear_beat(lane[l].bus_beat);
        clear_beat(lane[l].delay[0]);
        clear_beat(lane[l].delay[1]);
      end;
      for s: 0..3 do
        undefine return_bus[s];
        return_bus[s].valid := false;
      end;
      if flush_age < FLUSH_CYCLES then
        flush_age := flush_age + 1;
      end;
    end;
    mflush := flush_sync;
    if flush = 1 then
      flush_sync := true;
      flushes_left := flushes_left - 1;
      flush_age := 0;
    elsif flush = 2 then
      flush_sync := false;
      flush_age := 0;
    end;
  end;
end;

-- properties

invariant "return space is conserved"
  flush_sync | mflush
  | exists l: lane_t do lane[l].flush_in end
  | forall l: lane_t do
      lane[l].space + lane[l].reserved + lane[l].owed + lane[l].region
        + bus_beats(l) + (lane[l].return_in ? 1 : 0) = RETURN_BEATS
    end;

-- checked in the run without a flush, since a flush ends every request
liveness "every request completes"
  FLUSHES > 0 | idle();
