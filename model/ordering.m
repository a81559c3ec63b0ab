-- Write and read ordering

const
  LANES: 2;
  GROUPS: 2;
  ADDRESSES: 2;
  SKID_DEPTH: 2;
  FIFO_DEPTH: 2;
  WRITE_FIRST_LEVEL: 2;
  READ_QUEUE_DEPTH: 1;
  SLOTS: 1;
  LANE_SLOT_LIMIT: 1;
  TRACKER_DEPTH: 2;
  OUTSTANDING: TRACKER_DEPTH + 1;
  RANKS: LANES * SKID_DEPTH;
  READS_IN_FLIGHT: 1;

  -- Addresses map to groups alike, so watching one address covers both
  WATCH_WRITES: true;
  WATCHED_ADDRESS: 1;

  -- Late flag covers every write held past its first credit check
  FLAG_QUEUED_WRITES: true;

  -- A group's write may lose its cycle to a read of another row in its bank
  SAME_BANK_READS: true;

  -- Registers between the top's late flag and the dispatch decision
  LATE_FLAG_STAGES: 1;

  -- Lane 0 enters the FIFO first, so it is never granted beside an older lane 1 write
  ORDERED_PAIR_GRANT: true;

  -- Replay a testbench case instead of free inputs: 1 same-address pair, 2 write behind a held write
  SCENARIO: 0;
  SCENARIO_END: 24;

type
  lane_t: 0..LANES-1;
  group_t: 0..GROUPS-1;
  address_t: 0..ADDRESSES-1;
  slot_t: 0..SLOTS-1;
  rank_t: 0..RANKS-1;
  position_t: 0..OUTSTANDING-1;
  value_t: enum { OLD_DATA, NEW_DATA };
  slot_state_t: enum { FREE, WAITING, FILLED };
  hold_t: enum { NO_HOLD, HOLD_GROUP0, HOLD_GROUP1 };

  write_t: record
    address: address_t;
    value: value_t;
  end;

  held_write_t: record
    address: address_t;
    value: value_t;
    rank: rank_t;
  end;

  read_t: record
    valid: boolean;
    address: address_t;
    check: boolean;
    position: position_t;
  end;

  request_t: record
    slot: slot_t;
    address: address_t;
    check: boolean;
  end;

  slot_entry_t: record
    state: slot_state_t;
    owner: lane_t;
    position: position_t;
  end;

  tracker_entry_t: record
    group: group_t;
    slot: slot_t;
  end;

var
  draining: boolean;
  cycle: 0..SCENARIO_END+1;

  -- top write path
  skid_count: array [lane_t] of 0..SKID_DEPTH;
  skid: array [lane_t] of array [0..SKID_DEPTH-1] of held_write_t;
  spine_valid: array [group_t] of array [lane_t] of boolean;
  spine: array [group_t] of array [lane_t] of write_t;
  credit: array [group_t] of 0..FIFO_DEPTH;
  late_flag: array [group_t] of boolean;

  -- bank groups
  fifo_count: array [group_t] of 0..FIFO_DEPTH;
  fifo: array [group_t] of array [0..FIFO_DEPTH-1] of write_t;
  bank: value_t;
  queue_count: array [group_t] of 0..READ_QUEUE_DEPTH;
  queue: array [group_t] of array [0..READ_QUEUE_DEPTH-1] of request_t;

  -- read dispatch and reorder
  front: array [lane_t] of read_t;
  late_sample: array [group_t] of boolean;
  late_extra: array [group_t] of boolean;
  request_valid: array [group_t] of boolean;
  request: array [group_t] of request_t;
  read_credit: array [group_t] of 0..READ_QUEUE_DEPTH;
  slot: array [group_t] of array [slot_t] of slot_entry_t;
  tracker_count: array [lane_t] of 0..TRACKER_DEPTH;
  tracker: array [lane_t] of array [0..TRACKER_DEPTH-1] of tracker_entry_t;
  dispatch_priority: lane_t;
  pop_priority: lane_t;

  -- one write to the watched address, picked at random, and the reads that must see it
  armed_lane: 0..LANES;
  watching: boolean;
  watch_age: 0..2;

  -- derived from the state above for the input guards
  write_open: array [lane_t] of boolean;
  read_open: array [lane_t] of boolean;
  hold_open: array [group_t] of boolean;
  reads_open: 0..READS_IN_FLIGHT;

function group_of(address: address_t): group_t;
begin
  return address % GROUPS;
end;

function older(rank_a: rank_t; lane_a: lane_t; rank_b: rank_t; lane_b: lane_t): boolean;
begin
  return rank_a < rank_b | (rank_a = rank_b & lane_a < lane_b);
end;

function head_group(l: lane_t): group_t;
begin
  return group_of(skid[l][0].address);
end;

function matches_write(g: group_t; address: address_t): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count[g] then
      if fifo[g][i].address = address then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_can_issue(g: group_t): boolean;
begin
  return queue_count[g] > 0 & !matches_write(g, queue[g][0].address);
end;

function write_wanted(g: group_t): boolean;
begin
  return fifo_count[g] > 0 & (fifo_count[g] >= WRITE_FIRST_LEVEL | !read_can_issue(g));
end;

function head_filled(l: lane_t): boolean;
begin
  if tracker_count[l] = 0 then
    return false;
  end;
  return slot[tracker[l][0].group][tracker[l][0].slot].state = FILLED;
end;

function slots_held(g: group_t; l: lane_t): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if slot[g][s].state != FREE then
      if slot[g][s].owner = l then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function free_slot(g: group_t): 0..SLOTS;
begin
  for s: slot_t do
    if slot[g][s].state = FREE then
      return s;
    end;
  end;
  return SLOTS;
end;

function can_dispatch(l: lane_t): boolean;
var
  g: group_t;
begin
  if !front[l].valid then
    return false;
  end;
  g := group_of(front[l].address);
  return !late_sample[g]
       & read_credit[g] > 0
       & free_slot(g) < SLOTS
       & slots_held(g, l) < LANE_SLOT_LIMIT
       & tracker_count[l] < TRACKER_DEPTH;
end;

function dispatch_contended(): boolean;
begin
  return can_dispatch(0) & can_dispatch(1)
       & group_of(front[0].address) = group_of(front[1].address);
end;

function dispatches(l: lane_t): boolean;
begin
  if dispatch_contended() then
    return dispatch_priority = l;
  end;
  return can_dispatch(l);
end;

function reads_in_flight(): 0..LANES*OUTSTANDING;
var
  count: 0..LANES*OUTSTANDING;
begin
  count := 0;
  for k: lane_t do
    count := count + tracker_count[k];
    if front[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function drained(): boolean;
begin
  return reads_in_flight() = 0
       & forall k: lane_t do skid_count[k] = 0 end
       & forall g: group_t do fifo_count[g] = 0 & queue_count[g] = 0 & !request_valid[g]
           & !spine_valid[g][0] & !spine_valid[g][1] end;
end;

procedure update_openings();
begin
  reads_open := READS_IN_FLIGHT - reads_in_flight();
  for k: lane_t do
    write_open[k] := skid_count[k] < SKID_DEPTH;
    read_open[k] := !front[k].valid | dispatches(k);
  end;
  -- A write yields to a read of another row in its bank only below the write-first level
  for g: group_t do
    hold_open[g] := SAME_BANK_READS & write_wanted(g) & fifo_count[g] < WRITE_FIRST_LEVEL;
  end;
end;

function inputs_allowed(write0: 0..ADDRESSES; write1: 0..ADDRESSES;
                        read0: 0..ADDRESSES; read1: 0..ADDRESSES;
                        hold: hold_t): boolean;
begin
  if draining then
    return write0 = 0 & write1 = 0 & read0 = 0 & read1 = 0 & hold = NO_HOLD;
  end;
  if (read0 != 0 ? 1 : 0) + (read1 != 0 ? 1 : 0) > reads_open then return false; end;
  if write0 != 0 & !write_open[0] then return false; end;
  if write1 != 0 & !write_open[1] then return false; end;
  if read0 != 0 & !read_open[0] then return false; end;
  if read1 != 0 & !read_open[1] then return false; end;
  if hold = HOLD_GROUP0 then return hold_open[0]; end;
  if hold = HOLD_GROUP1 then return hold_open[1]; end;
  return true;
end;

-- Inputs of the replayed cases, by cycle (write and read: 0 none, else address + 1)
function scripted(write0: 0..ADDRESSES; write1: 0..ADDRESSES;
                  read0: 0..ADDRESSES; read1: 0..ADDRESSES;
                  hold: hold_t): boolean;
var
  next: 0..SCENARIO_END+2;
  expected: array [0..4] of 0..ADDRESSES;
  expected_hold: hold_t;
begin
  next := cycle + 1;
  for i: 0..4 do
    expected[i] := 0;
  end;
  expected_hold := NO_HOLD;
  if SCENARIO = 1 then
    switch next
      case 1, 2, 3, 4: expected[0] := 1; expected[1] := 1;
      case 5: expected[1] := 2;
      case 6: expected[0] := 2;
      case 8, 22: expected[2] := 2;
    end;
  else
    switch next
      case 1, 8: expected[1] := 1;
      case 2, 3, 7: expected[0] := 1; expected[1] := 1;
      case 4, 10: expected[0] := 1; expected[1] := 1; expected_hold := HOLD_GROUP0;
      case 5, 11: expected[1] := 2;
      case 6: expected[0] := 2;
      case 9: expected[0] := 1; expected_hold := HOLD_GROUP0;
      case 13: expected[3] := 2;
    end;
  end;
  return write0 = expected[0] & write1 = expected[1]
       & read0 = expected[2] & read1 = expected[3] & hold = expected_hold;
end;

procedure clock(write0: 0..ADDRESSES; write1: 0..ADDRESSES;
                read0: 0..ADDRESSES; read1: 0..ADDRESSES;
                hold: hold_t);
var
  write_choice: array [lane_t] of 0..ADDRESSES;
  read_choice: array [lane_t] of 0..ADDRESSES;
  blocked: array [lane_t] of boolean;
  grant: array [lane_t] of boolean;
  first: lane_t;
  late_next: array [group_t] of boolean;
  dispatching: array [lane_t] of boolean;
  dispatch_slot: array [group_t] of 0..SLOTS;
  issue_read: array [group_t] of boolean;
  issue_write: array [group_t] of boolean;
  pop: array [lane_t] of boolean;
  new_position: array [lane_t] of 0..OUTSTANDING;
  g: group_t;
  s: slot_t;
  watched_lane: 0..LANES;
  rank_used: array [0..RANKS] of boolean;
  rank_map: array [0..RANKS] of rank_t;
  next_rank: 0..RANKS;
  new_rank: array [lane_t] of array [0..SKID_DEPTH-1] of 0..RANKS;
begin
  write_choice[0] := write0;
  write_choice[1] := write1;
  read_choice[0] := read0;
  read_choice[1] := read1;

  -- check write credits
  for k: lane_t do
    blocked[k] := false;
    grant[k] := false;
    if skid_count[k] > 0 then
      for i: 0..SKID_DEPTH-1 do
        if i > 0 & i < skid_count[1-k] then
          if group_of(skid[1-k][i].address) = head_group(k)
           & older(skid[1-k][i].rank, 1-k, skid[k][0].rank, k) then
            blocked[k] := true;
          end;
        end;
      end;
    end;
  end;
  if skid_count[0] > 0 & skid_count[1] > 0 & head_group(0) = head_group(1) then
    g := head_group(0);
    if older(skid[1][0].rank, 1, skid[0][0].rank, 0) then
      first := 1;
    else
      first := 0;
    end;
    grant[first] := !blocked[first] & credit[g] >= 1;
    grant[1-first] := !blocked[1-first] & grant[first] & credit[g] >= 2;
    if ORDERED_PAIR_GRANT & first = 1 then
      grant[0] := false;
    end;
  else
    for k: lane_t do
      if skid_count[k] > 0 then
        grant[k] := !blocked[k] & credit[head_group(k)] >= 1;
      end;
    end;
  end;

  -- raise late flags
  for h: group_t do
    late_next[h] := false;
  end;
  for k: lane_t do
    for i: 0..SKID_DEPTH-1 do
      if i < skid_count[k] & !(i = 0 & grant[k]) & (FLAG_QUEUED_WRITES | i = 0) then
        late_next[group_of(skid[k][i].address)] := true;
      end;
    end;
  end;

  -- pick one read per group
  for h: group_t do
    dispatch_slot[h] := free_slot(h);
  end;
  for k: lane_t do
    dispatching[k] := dispatches(k);
  end;
  if dispatch_contended() then
    dispatch_priority := 1 - dispatch_priority;
  end;

  -- schedule each group
  for h: group_t do
    issue_read[h] := read_can_issue(h) & !write_wanted(h);
    issue_write[h] := write_wanted(h);
  end;
  if hold = HOLD_GROUP0 then
    issue_write[0] := false;
  end;
  if hold = HOLD_GROUP1 then
    issue_write[1] := false;
  end;

  -- select heads
  for k: lane_t do
    pop[k] := head_filled(k);
  end;
  if pop[0] & pop[1] & tracker[0][0].group = tracker[1][0].group then
    pop[1 - pop_priority] := false;
    pop_priority := 1 - pop_priority;
  end;

  -- number new reads behind the outstanding ones
  for k: lane_t do
    new_position[k] := tracker_count[k];
    if front[k].valid then
      new_position[k] := new_position[k] + 1;
    end;
  end;

  -- pop heads to egress
  for k: lane_t do
    if pop[k] then
      g := tracker[k][0].group;
      s := tracker[k][0].slot;
      assert slot[g][s].owner = k "popped a slot owned by the other lane";
      assert slot[g][s].position = 0 "cell left out of order";
      undefine slot[g][s];
      slot[g][s].state := FREE;
      for i: 0..TRACKER_DEPTH-1 do
        if i > 0 & i < tracker_count[k] then
          tracker[k][i-1] := tracker[k][i];
        end;
      end;
      undefine tracker[k][tracker_count[k] - 1];
      tracker_count[k] := tracker_count[k] - 1;
    end;
  end;

  -- issue in each group
  for h: group_t do
    if issue_read[h] then
      s := queue[h][0].slot;
      assert slot[h][s].state = WAITING "return to a slot that is not waiting";
      if queue[h][0].check then
        assert bank = NEW_DATA "read returned data older than a write accepted before it";
      end;
      slot[h][s].state := FILLED;
      for i: 0..READ_QUEUE_DEPTH-1 do
        if i > 0 & i < queue_count[h] then
          queue[h][i-1] := queue[h][i];
        end;
      end;
      undefine queue[h][queue_count[h] - 1];
      queue_count[h] := queue_count[h] - 1;
      assert read_credit[h] < READ_QUEUE_DEPTH "read credit returned beyond its count";
      read_credit[h] := read_credit[h] + 1;
    end;
    if issue_write[h] then
      if fifo[h][0].address = WATCHED_ADDRESS then
        bank := fifo[h][0].value;
      end;
      for i: 0..FIFO_DEPTH-1 do
        if i > 0 & i < fifo_count[h] then
          fifo[h][i-1] := fifo[h][i];
        end;
      end;
      undefine fifo[h][fifo_count[h] - 1];
      fifo_count[h] := fifo_count[h] - 1;
      assert credit[h] < FIFO_DEPTH "write credit returned beyond its count";
      credit[h] := credit[h] + 1;
    end;
  end;

  -- move the dispatch register into the read queue
  for h: group_t do
    if request_valid[h] then
      assert queue_count[h] < READ_QUEUE_DEPTH "read queue overflow";
      queue[h][queue_count[h]] := request[h];
      queue_count[h] := queue_count[h] + 1;
    end;
    request_valid[h] := false;
    undefine request[h];
  end;

  -- load the dispatch register
  for k: lane_t do
    if dispatching[k] then
      g := group_of(front[k].address);
      s := dispatch_slot[g];
      assert slot[g][s].state = FREE "slot allocated twice";
      slot[g][s].state := WAITING;
      slot[g][s].owner := k;
      slot[g][s].position := front[k].position;
      request_valid[g] := true;
      request[g].slot := s;
      request[g].address := front[k].address;
      request[g].check := front[k].check;
      read_credit[g] := read_credit[g] - 1;
      tracker[k][tracker_count[k]].group := g;
      tracker[k][tracker_count[k]].slot := s;
      tracker_count[k] := tracker_count[k] + 1;
      undefine front[k];
      front[k].valid := false;
    end;
  end;

  -- write the spine register into the collision FIFO, lane 0 first
  for h: group_t do
    for k: lane_t do
      if spine_valid[h][k] then
        assert fifo_count[h] < FIFO_DEPTH "collision FIFO overflow";
        fifo[h][fifo_count[h]] := spine[h][k];
        fifo_count[h] := fifo_count[h] + 1;
      end;
      spine_valid[h][k] := false;
      undefine spine[h][k];
    end;
  end;

  -- load the spine register
  for k: lane_t do
    if grant[k] then
      g := head_group(k);
      spine_valid[g][k] := true;
      spine[g][k].address := skid[k][0].address;
      if skid[k][0].address = WATCHED_ADDRESS then
        spine[g][k].value := skid[k][0].value;
      end;
      credit[g] := credit[g] - 1;
      for i: 0..SKID_DEPTH-1 do
        if i > 0 & i < skid_count[k] then
          skid[k][i-1] := skid[k][i];
        end;
      end;
      undefine skid[k][skid_count[k] - 1];
      skid_count[k] := skid_count[k] - 1;
    end;
  end;

  -- accept writes
  if watching & watch_age < 2 then
    watch_age := watch_age + 1;
  end;
  watched_lane := LANES;
  if armed_lane != LANES then
    if write_choice[armed_lane] = WATCHED_ADDRESS + 1 then
      watched_lane := armed_lane;
      watching := true;
      watch_age := 0;
      armed_lane := LANES;
    end;
  end;
  for k: lane_t do
    if write_choice[k] != 0 then
      skid[k][skid_count[k]].address := write_choice[k] - 1;
      if write_choice[k] = WATCHED_ADDRESS + 1 then
        if watching & !(watched_lane = 1 & k = 0) then
          skid[k][skid_count[k]].value := NEW_DATA;
        else
          skid[k][skid_count[k]].value := OLD_DATA;
        end;
      end;
      skid_count[k] := skid_count[k] + 1;
    end;
  end;

  -- renumber skid ages
  for r: 0..RANKS do
    rank_used[r] := false;
  end;
  for k: lane_t do
    for i: 0..SKID_DEPTH-1 do
      if i < skid_count[k] then
        if i = skid_count[k] - 1 & write_choice[k] != 0 then
          new_rank[k][i] := RANKS;
        else
          new_rank[k][i] := skid[k][i].rank;
        end;
        rank_used[new_rank[k][i]] := true;
      end;
    end;
  end;
  next_rank := 0;
  for r: 0..RANKS do
    if rank_used[r] then
      rank_map[r] := next_rank;
      next_rank := next_rank + 1;
    end;
  end;
  for k: lane_t do
    for i: 0..SKID_DEPTH-1 do
      if i < skid_count[k] then
        skid[k][i].rank := rank_map[new_rank[k][i]];
      end;
    end;
  end;

  -- register the late flags
  for h: group_t do
    if LATE_FLAG_STAGES = 2 then
      late_sample[h] := late_extra[h];
      late_extra[h] := late_flag[h];
    else
      late_sample[h] := late_flag[h];
    end;
    late_flag[h] := late_next[h];
  end;

  -- Take each read as accepted two edges before it reaches dispatch. A read that waited
  -- upstream was accepted earlier, so this holds it to at least the rule it is owed.
  for k: lane_t do
    if read_choice[k] != 0 then
      assert !front[k].valid "read request stage overflow";
      front[k].valid := true;
      front[k].address := read_choice[k] - 1;
      front[k].check := watching & watch_age = 2 & read_choice[k] = WATCHED_ADDRESS + 1;
      front[k].position := new_position[k];
    end;
  end;

  -- renumber read positions after a cell left
  for k: lane_t do
    if pop[k] then
      if front[k].valid then
        front[k].position := front[k].position - 1;
      end;
      for h: group_t do
        for t: slot_t do
          if slot[h][t].state != FREE then
            if slot[h][t].owner = k then
              slot[h][t].position := slot[h][t].position - 1;
            end;
          end;
        end;
      end;
    end;
  end;


  -- step the replayed case, then alternate so the idle end is not a stutter
  if SCENARIO != 0 then
    if cycle < SCENARIO_END then
      cycle := cycle + 1;
    else
      cycle := 2 * SCENARIO_END + 1 - cycle;
    end;
  end;

  -- stop draining once empty
  if draining & drained() then
    draining := false;
  end;
  update_openings();
end;

startstate
begin
  draining := false;
  if SCENARIO = 0 then
    undefine cycle;
  else
    cycle := 0;
  end;
  for k: lane_t do
    skid_count[k] := 0;
    undefine skid[k];
    undefine front[k];
    front[k].valid := false;
    tracker_count[k] := 0;
    undefine tracker[k];
  end;
  for g: group_t do
    for k: lane_t do
      spine_valid[g][k] := false;
      undefine spine[g][k];
    end;
    credit[g] := FIFO_DEPTH;
    late_flag[g] := false;
    late_sample[g] := false;
    late_extra[g] := false;
    fifo_count[g] := 0;
    undefine fifo[g];
    queue_count[g] := 0;
    undefine queue[g];
    request_valid[g] := false;
    undefine request[g];
    read_credit[g] := READ_QUEUE_DEPTH;
    for s: slot_t do
      undefine slot[g][s];
      slot[g][s].state := FREE;
    end;
  end;
  bank := OLD_DATA;
  dispatch_priority := 0;
  pop_priority := 0;
  armed_lane := LANES;
  watching := false;
  undefine watch_age;
  update_openings();
end;

-- From any state, stop all input and let every write issue. The clock is then
-- deterministic, so anything that cannot drain shows up as a stuttering deadlock.
rule "start draining"
  SCENARIO = 0 & !draining & !drained()
==>
begin
  draining := true;
end;

-- watch the next write of a lane to the watched address
ruleset k: lane_t do
  rule "watch the next write"
    WATCH_WRITES & !draining & !watching & armed_lane = LANES
    & (SCENARIO = 0 | (SCENARIO = 1 & k = 0 & cycle = 0) | (SCENARIO = 2 & k = 1 & cycle = 5))
  ==>
  begin
    armed_lane := k;
  end;
end;

ruleset write0: 0..ADDRESSES; write1: 0..ADDRESSES;
        read0: 0..ADDRESSES; read1: 0..ADDRESSES;
        hold: hold_t do
  rule "clock"
    inputs_allowed(write0, write1, read0, read1, hold)
    & (SCENARIO = 0 | scripted(write0, write1, read0, read1, hold))
  ==>
  begin
    clock(write0, write1, read0, read1, hold);
  end;
end;

-- slot ownership
invariant "every busy slot has exactly one tracker entry of its owner"
  forall g: group_t do forall s: slot_t do
    slot[g][s].state != FREE ->
      exists i: 0..TRACKER_DEPTH-1 do i < tracker_count[slot[g][s].owner]
        & tracker[slot[g][s].owner][i].group = g & tracker[slot[g][s].owner][i].slot = s end
  end end;

invariant "every tracker entry holds its own busy slot"
  forall k: lane_t do forall i: 0..TRACKER_DEPTH-1 do
    i < tracker_count[k] ->
      (slot[tracker[k][i].group][tracker[k][i].slot].state != FREE
       & slot[tracker[k][i].group][tracker[k][i].slot].owner = k
       & forall j: 0..TRACKER_DEPTH-1 do
           (j < tracker_count[k] & j != i) ->
             !(tracker[k][j].group = tracker[k][i].group & tracker[k][j].slot = tracker[k][i].slot) end)
  end end;

invariant "lane slot limit"
  forall g: group_t do forall k: lane_t do slots_held(g, k) <= LANE_SLOT_LIMIT end end;

-- credits
invariant "write credits match writes in flight"
  forall g: group_t do
    credit[g] + fifo_count[g] + (spine_valid[g][0] ? 1 : 0) + (spine_valid[g][1] ? 1 : 0) = FIFO_DEPTH
  end;

invariant "read credits match reads in flight"
  forall g: group_t do
    read_credit[g] + queue_count[g] + (request_valid[g] ? 1 : 0) = READ_QUEUE_DEPTH
  end;

