-- Reorder pipeline, cycle by cycle

const
  LANES: 2;
  GROUPS: 2;
  SLOTS: 2;
  LANE_SLOT_LIMIT: 1;
  TRACKER_DEPTH: 2;
  READ_CREDITS: 1;
  EGRESS_DEPTH: 3;
  OUTSTANDING: 1 + TRACKER_DEPTH + 1 + EGRESS_DEPTH;

type
  lane_t: 0..LANES-1;
  group_t: 0..GROUPS-1;
  slot_t: 0..SLOTS-1;
  position_t: 0..OUTSTANDING-1;
  slot_state_t: enum { FREE, WAITING, FILLED };
  mode_t: enum { BOTH_RANDOM, LANE0_STOPPED, LANE1_STOPPED };

  request_t: record
    valid: boolean;
    group: group_t;
    position: position_t;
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

  cell_t: record
    valid: boolean;
    position: position_t;
  end;

var
  mode: mode_t;
  draining: boolean;

  -- dispatch stage and group returns
  pending: array [lane_t] of request_t;
  flight_count: array [group_t] of 0..READ_CREDITS;
  flight: array [group_t] of array [0..READ_CREDITS-1] of slot_t;
  flight_waited: array [group_t] of boolean;
  dispatch_priority: lane_t;

  -- return buffers and trackers
  slot: array [group_t] of array [slot_t] of slot_entry_t;
  tracker_count: array [lane_t] of 0..TRACKER_DEPTH;
  tracker: array [lane_t] of array [0..TRACKER_DEPTH-1] of tracker_entry_t;
  pop_priority: lane_t;

  -- egress
  transit: array [lane_t] of cell_t;
  egress_count: array [lane_t] of 0..EGRESS_DEPTH;
  egress: array [lane_t] of array [0..EGRESS_DEPTH-1] of position_t;

  -- derived from the state above for the input guards
  arrive_open: array [lane_t] of boolean;
  ready_open: array [lane_t] of boolean;
  return_open: array [group_t] of boolean;

function bit(mask: 0..3; index: 0..1): boolean;
begin
  if index = 0 then
    return mask % 2 = 1;
  end;
  return mask / 2 = 1;
end;

function stopped(l: lane_t): boolean;
begin
  return (mode = LANE0_STOPPED & l = 0) | (mode = LANE1_STOPPED & l = 1);
end;

function running(l: lane_t): boolean;
begin
  return (mode = LANE0_STOPPED & l = 1) | (mode = LANE1_STOPPED & l = 0);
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
  if !pending[l].valid then
    return false;
  end;
  g := pending[l].group;
  return free_slot(g) < SLOTS
       & slots_held(g, l) < LANE_SLOT_LIMIT
       & tracker_count[l] < TRACKER_DEPTH
       & flight_count[g] < READ_CREDITS;
end;

function dispatch_contended(): boolean;
begin
  return can_dispatch(0) & can_dispatch(1) & pending[0].group = pending[1].group;
end;

function dispatches(l: lane_t): boolean;
begin
  if dispatch_contended() then
    return dispatch_priority = l;
  end;
  return can_dispatch(l);
end;

function head_filled(l: lane_t): boolean;
begin
  if tracker_count[l] = 0 then
    return false;
  end;
  return slot[tracker[l][0].group][tracker[l][0].slot].state = FILLED;
end;

function egress_room(l: lane_t): boolean;
begin
  return egress_count[l] + (transit[l].valid ? 1 : 0) < EGRESS_DEPTH;
end;

function poppable(l: lane_t): boolean;
begin
  return head_filled(l) & egress_room(l);
end;

function pop_contended(): boolean;
begin
  return poppable(0) & poppable(1) & tracker[0][0].group = tracker[1][0].group;
end;

function outstanding(l: lane_t): 0..OUTSTANDING;
begin
  return (pending[l].valid ? 1 : 0) + tracker_count[l] + (transit[l].valid ? 1 : 0) + egress_count[l];
end;

function drained(): boolean;
begin
  return forall k: lane_t do stopped(k) | outstanding(k) = 0 end;
end;

-- cache what the input guards need, since every clock rule asks for it
procedure update_openings();
begin
  for k: lane_t do
    arrive_open[k] := !pending[k].valid | dispatches(k);
    ready_open[k] := mode = BOTH_RANDOM & egress_count[k] > 0;
  end;
  for g: group_t do
    return_open[g] := flight_count[g] > 0 & !flight_waited[g];
  end;
end;

function inputs_allowed(arrive0: 0..GROUPS; arrive1: 0..GROUPS;
                        early_return: 0..3; ready: 0..3): boolean;
begin
  if draining then
    return arrive0 = 0 & arrive1 = 0 & early_return = 0 & ready = 0;
  end;
  if arrive0 != 0 & !arrive_open[0] then return false; end;
  if arrive1 != 0 & !arrive_open[1] then return false; end;
  for g: group_t do
    if bit(early_return, g) & !return_open[g] then return false; end;
  end;
  for k: lane_t do
    if bit(ready, k) & !ready_open[k] then return false; end;
  end;
  return true;
end;

procedure clock(arrive0: 0..GROUPS; arrive1: 0..GROUPS; early_return: 0..3; ready: 0..3);
var
  arrival: array [lane_t] of 0..GROUPS;
  handshake: array [lane_t] of boolean;
  pop: array [lane_t] of boolean;
  returning: array [group_t] of boolean;
  dispatching: array [lane_t] of boolean;
  dispatch_slot: array [group_t] of 0..SLOTS;
  new_position: array [lane_t] of 0..OUTSTANDING;
  eg_ready: boolean;
  g: group_t;
  s: slot_t;
begin
  arrival[0] := arrive0;
  arrival[1] := arrive1;

  -- take egress handshakes
  for k: lane_t do
    if mode = BOTH_RANDOM & !draining then
      eg_ready := bit(ready, k);
    else
      eg_ready := !stopped(k);
    end;
    handshake[k] := egress_count[k] > 0 & eg_ready;
  end;

  -- select heads
  for k: lane_t do
    pop[k] := poppable(k);
  end;
  if pop_contended() then
    pop[1 - pop_priority] := false;
    pop_priority := 1 - pop_priority;
  end;

  -- return reads in order per group
  for h: group_t do
    returning[h] := flight_count[h] > 0 & (flight_waited[h] | bit(early_return, h) | draining);
  end;

  -- dispatch one read per group
  for h: group_t do
    dispatch_slot[h] := free_slot(h);
  end;
  for k: lane_t do
    dispatching[k] := dispatches(k);
  end;
  if dispatch_contended() then
    dispatch_priority := 1 - dispatch_priority;
  end;

  for k: lane_t do
    new_position[k] := outstanding(k);
  end;

  -- send cells
  for k: lane_t do
    if handshake[k] then
      assert egress[k][0] = 0 "cell sent out of order";
      for i: 0..EGRESS_DEPTH-1 do
        if i > 0 & i < egress_count[k] then
          egress[k][i-1] := egress[k][i];
        end;
      end;
      undefine egress[k][egress_count[k] - 1];
      egress_count[k] := egress_count[k] - 1;
    end;
  end;

  -- land cells read last cycle
  for k: lane_t do
    if transit[k].valid then
      assert egress_count[k] < EGRESS_DEPTH "cell dropped at a full egress buffer";
      egress[k][egress_count[k]] := transit[k].position;
      egress_count[k] := egress_count[k] + 1;
    end;
    undefine transit[k];
    transit[k].valid := false;
  end;

  -- read popped heads
  for k: lane_t do
    if pop[k] then
      g := tracker[k][0].group;
      s := tracker[k][0].slot;
      assert slot[g][s].owner = k "popped a slot owned by the other lane";
      transit[k].valid := true;
      transit[k].position := slot[g][s].position;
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

  -- write returns and set valid bits
  for h: group_t do
    if returning[h] then
      s := flight[h][0];
      assert slot[h][s].state = WAITING "return to a slot that is not waiting";
      slot[h][s].state := FILLED;
      for i: 0..READ_CREDITS-1 do
        if i > 0 & i < flight_count[h] then
          flight[h][i-1] := flight[h][i];
        end;
      end;
      undefine flight[h][flight_count[h] - 1];
      flight_count[h] := flight_count[h] - 1;
      flight_waited[h] := false;
    elsif flight_count[h] > 0 then
      flight_waited[h] := true;
    end;
  end;

  -- allocate slots and tracker entries
  for k: lane_t do
    if dispatching[k] then
      g := pending[k].group;
      s := dispatch_slot[g];
      assert slot[g][s].state = FREE "slot allocated twice";
      slot[g][s].state := WAITING;
      slot[g][s].owner := k;
      slot[g][s].position := pending[k].position;
      tracker[k][tracker_count[k]].group := g;
      tracker[k][tracker_count[k]].slot := s;
      tracker_count[k] := tracker_count[k] + 1;
      assert flight_count[g] < READ_CREDITS "read queue overflow";
      flight[g][flight_count[g]] := s;
      flight_count[g] := flight_count[g] + 1;
      undefine pending[k];
      pending[k].valid := false;
    end;
  end;

  -- take new requests
  for k: lane_t do
    if arrival[k] != 0 then
      assert !pending[k].valid "request stage overflow";
      pending[k].valid := true;
      pending[k].group := arrival[k] - 1;
      pending[k].position := new_position[k];
    end;
  end;

  -- renumber positions after a cell left
  for k: lane_t do
    if handshake[k] then
      if pending[k].valid then
        pending[k].position := pending[k].position - 1;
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
      if transit[k].valid then
        transit[k].position := transit[k].position - 1;
      end;
      for i: 0..EGRESS_DEPTH-1 do
        if i < egress_count[k] then
          egress[k][i] := egress[k][i] - 1;
        end;
      end;
    end;
  end;


  -- stop draining once every lane with eg_ready high is empty
  if draining & drained() then
    draining := false;
  end;

  update_openings();
end;

ruleset start_mode: mode_t do
  startstate
  begin
    mode := start_mode;
    draining := false;
    for k: lane_t do
      undefine pending[k];
      pending[k].valid := false;
      tracker_count[k] := 0;
      undefine tracker[k];
      undefine transit[k];
      transit[k].valid := false;
      egress_count[k] := 0;
      undefine egress[k];
    end;
    for g: group_t do
      flight_count[g] := 0;
      undefine flight[g];
      flight_waited[g] := false;
      for s: slot_t do
        undefine slot[g][s];
        slot[g][s].state := FREE;
      end;
    end;
    dispatch_priority := 0;
    pop_priority := 0;
    update_openings();
  end;
end;

-- From any state, stop new requests and hold eg_ready high on every lane that is not stopped.
-- The clock is then deterministic, so a lane that cannot drain shows up as a stuttering deadlock.
rule "start draining"
  !draining & !drained()
==>
begin
  draining := true;
end;

ruleset arrive0: 0..GROUPS; arrive1: 0..GROUPS; early_return: 0..3; ready: 0..3 do
  rule "clock"
    inputs_allowed(arrive0, arrive1, early_return, ready)
  ==>
  begin
    clock(arrive0, arrive1, early_return, ready);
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

-- egress
invariant "a lane with eg_ready held high always has egress room"
  forall k: lane_t do running(k) -> egress_room(k) end;

invariant "lane slot limit"
  forall g: group_t do forall k: lane_t do slots_held(g, k) <= LANE_SLOT_LIMIT end end;

