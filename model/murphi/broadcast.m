-- broadcast, credit and fence protocol between the update sequencer and two
-- lanes, with reads at R1, R5 and R8. left out: lanes 2 and 3, the AHB side,
-- SEC-DED and error injection (a table word is a version number), the bank
-- conflicts inside a lane (a head retires 1 to RETIRE_LIMIT cycles after it
-- reaches the head, which stands for the bubble request and the refusal
-- limiter), a table clear of CLEAR_CYCLES instead of 256 cycles, and more than
-- one core reset. one lookup is in flight at a time, in either lane and from
-- any cycle, because lookups here only observe and never disturb each other.
-- scrub steps may come between any two software writes and obey and arm the
-- fences like them. liveness is checked as a bound on the cycles a waiting
-- software write can be held back.

const
  LANE_COUNT: 2;
  BUFFER_DEPTH: 2;
  DESCRIPTOR_FENCE: 8;
  MEMBER_FENCE: 4;
  RETIRE_LIMIT: 2;
  RESET_LENGTH: 16;
  CLEAR_CYCLES: 2;
  CLEAR_WAIT: 16;
  PROGRAM_LENGTH: 11;
  WAIT_LIMIT: 8;
  DESCRIPTOR_READ: 1;
  MEMBER_READ: 5;
  RANGE_READ: 8;

type
  lane_id: 0..LANE_COUNT-1;
  buffer_slot: 0..BUFFER_DEPTH-1;
  buffer_count: 0..BUFFER_DEPTH;
  program_step: 0..PROGRAM_LENGTH;

  -- descriptor: 0 empty, 1 points at member_old, 2 points at member_new
  -- member_old: 0 empty, 1 next hop range_old, 2 reused for another group
  -- member_new: 0 empty, 1 next hop range_new, 2 moved to range_old
  -- range_old: 0 empty, 1 valid, 2 retired, 3 valid for a new neighbour
  -- range_new: 0 empty, 1 valid, 2 retired
  entry_id: enum { DESCRIPTOR, MEMBER_OLD, MEMBER_NEW, RANGE_OLD, RANGE_NEW };
  version: 0..3;

  write_message: record
    valid: boolean;
    entry: entry_id;
    version: version;
    scrub: boolean;
    epoch: boolean;
  end;

  buffered_write: record
    entry: entry_id;
    version: version;
  end;

  lookup_state: record
    active: boolean;
    stage: 0..RANGE_READ;
    descriptor: version;
    next_hop: entry_id;
    expected: version;
  end;

  lane_state: record
    logic_reset_n: boolean;
    epoch: boolean;
    clearing: 0..CLEAR_CYCLES;
    banks: array [entry_id] of version;
    buffer: array [buffer_slot] of buffered_write;
    count: buffer_count;
    head_age: 0..RETIRE_LIMIT;
    credit: boolean;
    lookup: lookup_state;
  end;

  stage_state: record
    reset_n: boolean;
    write: write_message;
    credit: boolean;
  end;

  update_state: record
    step: program_step;
    descriptor_fence: 0..DESCRIPTOR_FENCE;
    member_fence: 0..MEMBER_FENCE;
    credits: array [lane_id] of buffer_count;
    wait: 0..CLEAR_CYCLES+CLEAR_WAIT;
    command_waiting: boolean;
    held: 0..WAIT_LIMIT;
    output: write_message;
    epoch: boolean;
  end;

var
  retire_first: boolean;
  port_low: 0..RESET_LENGTH;
  reset_used: boolean;
  sync_first_n: boolean;
  sync_second_n: boolean;
  update: update_state;
  stages: array [lane_id] of stage_state;
  lanes: array [lane_id] of lane_state;

-- software program: both ranges, the old member and group, the new member and
-- group, then range_old retired and member_old reused in either order,
-- range_old made again for a new neighbour, member_new moved to it and
-- range_new retired

function program_entry(s: program_step): entry_id;
begin
  switch s
  case 0, 8: return RANGE_OLD;
  case 1, 10: return RANGE_NEW;
  case 2: return MEMBER_OLD;
  case 3, 5: return DESCRIPTOR;
  case 4, 9: return MEMBER_NEW;
  case 6: return (retire_first ? RANGE_OLD : MEMBER_OLD);
  else return (retire_first ? MEMBER_OLD : RANGE_OLD);
  end;
end;

function program_version(s: program_step): version;
begin
  switch s
  case 0, 1, 2, 3, 4: return 1;
  case 8: return 3;
  else return 2;
  end;
end;

function shadow_version(e: entry_id): version;
var
  value: version;
begin
  value := 0;
  for s := 0 to PROGRAM_LENGTH - 1 do
    if s < update.step & program_entry(s) = e then
      value := program_version(s);
    end;
  end;
  return value;
end;

function is_member(e: entry_id): boolean;
begin
  return e = MEMBER_OLD | e = MEMBER_NEW;
end;

function is_range(e: entry_id): boolean;
begin
  return e = RANGE_OLD | e = RANGE_NEW;
end;

function fence_open(e: entry_id): boolean;
begin
  if is_member(e) then
    return update.descriptor_fence = 0;
  elsif is_range(e) then
    return update.descriptor_fence = 0 & update.member_fence = 0;
  else
    return true;
  end;
end;

function scrub_entry(scrub: 1..3): entry_id;
begin
  switch scrub
  case 1: return DESCRIPTOR;
  case 2: return MEMBER_NEW;
  else return RANGE_OLD;
  end;
end;

-- lane view: youngest buffered write, else the bank

function lane_view(k: lane_id; e: entry_id): version;
var
  value: version;
begin
  value := lanes[k].banks[e];
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < lanes[k].count then
      if lanes[k].buffer[i].entry = e then
        value := lanes[k].buffer[i].version;
      end;
    end;
  end;
  return value;
end;

function bit(mask: 0..3; k: lane_id): boolean;
begin
  return (mask / (k = 0 ? 1 : 2)) % 2 = 1;
end;

function all_resets_released(): boolean;
begin
  return port_low = 0 & sync_first_n & sync_second_n
    & (forall k: lane_id do stages[k].reset_n & lanes[k].logic_reset_n end);
end;

function outstanding(k: lane_id): buffer_count;
var
  total: 0..BUFFER_DEPTH + LANE_COUNT + 4;
begin
  total := lanes[k].count;
  if update.output.valid then total := total + 1; end;
  for j := 0 to LANE_COUNT - 1 do
    if j <= k & stages[j].write.valid then total := total + 1; end;
  end;
  if lanes[k].credit then total := total + 1; end;
  if stages[k].credit then total := total + 1; end;
  assert total <= BUFFER_DEPTH "more writes outstanding than the buffer holds";
  return total;
end;

procedure clear_message(var message: write_message);
begin
  message.valid := false;
  undefine message.entry;
  undefine message.version;
  undefine message.scrub;
  undefine message.epoch;
end;

procedure clear_lookup(var lookup: lookup_state);
begin
  lookup.active := false;
  undefine lookup.stage;
  undefine lookup.descriptor;
  undefine lookup.next_hop;
  undefine lookup.expected;
end;

-- one lookup read, checked against make-before-break

procedure lookup_edge(k: lane_id);
var
  member: entry_id;
  value: version;
begin
  lanes[k].lookup.stage := lanes[k].lookup.stage + 1;

  if lanes[k].lookup.stage = DESCRIPTOR_READ then
    lanes[k].lookup.descriptor := lane_view(k, DESCRIPTOR);
    if lanes[k].lookup.descriptor = 0 then
      clear_lookup(lanes[k].lookup);
    end;

  elsif lanes[k].lookup.stage = MEMBER_READ then
    member := (lanes[k].lookup.descriptor = 1 ? MEMBER_OLD : MEMBER_NEW);
    value := lane_view(k, member);
    if lanes[k].lookup.descriptor = 1 then
      assert value = 1 "old descriptor read a member not written for it";
      lanes[k].lookup.next_hop := RANGE_OLD;
      lanes[k].lookup.expected := 1;
    else
      assert value != 0 "new descriptor read its member before it was written";
      lanes[k].lookup.next_hop := (value = 1 ? RANGE_NEW : RANGE_OLD);
      lanes[k].lookup.expected := (value = 1 ? 1 : 3);
    end;

  elsif lanes[k].lookup.stage = RANGE_READ then
    assert lane_view(k, lanes[k].lookup.next_hop) = lanes[k].lookup.expected
      "lookup read a range that was retired or not written for its member";
    clear_lookup(lanes[k].lookup);
  end;
end;

procedure lane_edge(k: lane_id; incoming: write_message; retire: boolean; start: boolean);
begin
  if !lanes[k].logic_reset_n then
    if incoming.valid then
      assert !incoming.epoch "broadcast sent after the core reset reached a lane still in reset";
    end;
    for e: entry_id do
      lanes[k].banks[e] := 0;
    end;
    for i: buffer_slot do
      undefine lanes[k].buffer[i];
    end;
    lanes[k].count := 0;
    lanes[k].head_age := 0;
    lanes[k].credit := false;
    lanes[k].clearing := CLEAR_CYCLES;
    lanes[k].epoch := true;
    clear_lookup(lanes[k].lookup);
    return;
  end;

  if lanes[k].lookup.active then
    lookup_edge(k);
  end;

  -- scrub and ordering checks see the state before this edge
  if incoming.valid then
    assert incoming.epoch = lanes[k].epoch "broadcast from before the core reset reached a cleared lane";
    assert lanes[k].clearing = 0 "broadcast arrived during the table clear";
    assert lanes[k].count < BUFFER_DEPTH "broadcast arrived with the write buffer full";
    if incoming.scrub then
      assert lane_view(k, incoming.entry) = incoming.version "scrub write changed table content";
    end;
  end;

  if lanes[k].clearing > 0 then
    lanes[k].clearing := lanes[k].clearing - 1;
  end;

  lanes[k].credit := retire;
  if retire then
    lanes[k].banks[lanes[k].buffer[0].entry] := lanes[k].buffer[0].version;
    for i := 0 to BUFFER_DEPTH - 2 do
      lanes[k].buffer[i] := lanes[k].buffer[i + 1];
    end;
    undefine lanes[k].buffer[BUFFER_DEPTH - 1];
    lanes[k].count := lanes[k].count - 1;
    lanes[k].head_age := 0;
  elsif lanes[k].count > 0 then
    lanes[k].head_age := lanes[k].head_age + 1;
  end;

  if incoming.valid then
    lanes[k].buffer[lanes[k].count].entry := incoming.entry;
    lanes[k].buffer[lanes[k].count].version := incoming.version;
    lanes[k].count := lanes[k].count + 1;
  end;

  if start then
    lanes[k].lookup.active := true;
    lanes[k].lookup.stage := 0;
  end;
end;

-- the sequencer sends a waiting software write as soon as fences and credits
-- allow, and starts a scrub step only while no software write waits

function can_send(e: entry_id): boolean;
begin
  return sync_second_n & update.wait = 0 & fence_open(e)
    & (forall k: lane_id do update.credits[k] > 0 end);
end;

function software_sends(): boolean;
begin
  return update.command_waiting & can_send(program_entry(update.step));
end;

procedure update_edge(scrub: 0..3; arrives: boolean; returned: array [lane_id] of boolean);
var
  sending: boolean;
  entry: entry_id;
begin
  if !sync_second_n then
    update.step := 0;
    update.descriptor_fence := 0;
    update.member_fence := 0;
    for k: lane_id do
      update.credits[k] := BUFFER_DEPTH;
    end;
    update.wait := CLEAR_CYCLES + CLEAR_WAIT;
    update.command_waiting := false;
    update.held := 0;
    update.epoch := true;
    clear_message(update.output);
    return;
  end;

  sending := software_sends() | scrub != 0;
  if software_sends() then
    entry := program_entry(update.step);
  elsif scrub != 0 then
    entry := scrub_entry(scrub);
  end;

  for k: lane_id do
    if sending then
      update.credits[k] := update.credits[k] - 1;
    end;
    if returned[k] then
      assert update.credits[k] < BUFFER_DEPTH "credit returned with no write outstanding";
      update.credits[k] := update.credits[k] + 1;
    end;
  end;

  if update.wait > 0 then
    update.wait := update.wait - 1;
  end;
  if update.descriptor_fence > 0 then
    update.descriptor_fence := update.descriptor_fence - 1;
  end;
  if update.member_fence > 0 then
    update.member_fence := update.member_fence - 1;
  end;

  if !sending then
    clear_message(update.output);
    if update.command_waiting then
      assert update.held < WAIT_LIMIT "software write held back too long";
      update.held := update.held + 1;
    end;
    update.command_waiting := update.command_waiting | arrives;
    return;
  end;

  update.output.valid := true;
  update.output.entry := entry;
  update.output.scrub := scrub != 0;
  update.output.epoch := update.epoch;
  if scrub = 0 then
    update.output.version := program_version(update.step);
    update.step := update.step + 1;
    update.command_waiting := arrives;
    update.held := 0;
  else
    update.output.version := shadow_version(entry);
  end;
  if entry = DESCRIPTOR then
    update.descriptor_fence := DESCRIPTOR_FENCE;
  elsif is_member(entry) then
    update.member_fence := MEMBER_FENCE;
  end;
end;

-- which choices are meaningful in this cycle

function scrub_allowed(scrub: 0..3): boolean;
begin
  return scrub = 0 | (!update.command_waiting & can_send(scrub_entry(scrub)));
end;

function arrival_allowed(arrives: boolean): boolean;
begin
  if !arrives then
    return true;
  end;
  if !sync_second_n | update.wait > 0 then
    return false;
  end;
  if software_sends() then
    return update.step + 1 < PROGRAM_LENGTH;
  end;
  return !update.command_waiting & update.step < PROGRAM_LENGTH;
end;

function retire_allowed(k: lane_id; retire: boolean): boolean;
begin
  if !lanes[k].logic_reset_n | lanes[k].count = 0 then
    return !retire;
  end;
  if lanes[k].head_age = RETIRE_LIMIT then
    return retire;
  end;
  return true;
end;

function start_allowed(start: 0..LANE_COUNT): boolean;
begin
  return start = 0 | (lanes[start - 1].logic_reset_n
    & forall k: lane_id do !lanes[k].lookup.active end);
end;

ruleset order: boolean do
  startstate "after the table clear"
  begin
    retire_first := order;
    port_low := 0;
    reset_used := false;
    sync_first_n := true;
    sync_second_n := true;

    update.step := 0;
    update.descriptor_fence := 0;
    update.member_fence := 0;
    for k: lane_id do
      update.credits[k] := BUFFER_DEPTH;
    end;
    update.wait := 0;
    update.command_waiting := false;
    update.held := 0;
    update.epoch := false;
    clear_message(update.output);

    for k: lane_id do
      stages[k].reset_n := true;
      clear_message(stages[k].write);
      stages[k].credit := false;

      lanes[k].logic_reset_n := true;
      lanes[k].epoch := false;
      lanes[k].clearing := 0;
      for e: entry_id do
        lanes[k].banks[e] := 0;
      end;
      for i: buffer_slot do
        undefine lanes[k].buffer[i];
      end;
      lanes[k].count := 0;
      lanes[k].head_age := 0;
      lanes[k].credit := false;
      clear_lookup(lanes[k].lookup);
    end;
  end;
end;

-- one clock edge of the whole system

ruleset scrub: 0..3; arrives: boolean; retire_mask: 0..3; start: 0..LANE_COUNT; assert_reset: boolean do
  rule "clock edge"
    scrub_allowed(scrub) & arrival_allowed(arrives)
    & (forall k: lane_id do retire_allowed(k, bit(retire_mask, k)) end)
    & start_allowed(start)
    & (!assert_reset | (!reset_used & port_low = 0))
  ==>
  var
    previous_stages: array [lane_id] of stage_state;
    previous_lane_credit: array [lane_id] of boolean;
    previous_output: write_message;
    returned: array [lane_id] of boolean;
    reset_in_n: boolean;
  begin
    previous_stages := stages;
    previous_output := update.output;
    for k: lane_id do
      previous_lane_credit[k] := lanes[k].credit;
    end;

    for k: lane_id do
      lane_edge(k, previous_stages[k].write, bit(retire_mask, k), start = k + 1);
      lanes[k].logic_reset_n := previous_stages[k].reset_n;
    end;

    for k: lane_id do
      reset_in_n := (k = 0 ? sync_second_n : previous_stages[k - 1].reset_n);
      stages[k].reset_n := reset_in_n;
      if reset_in_n then
        stages[k].write := (k = 0 ? previous_output : previous_stages[k - 1].write);
        stages[k].credit := previous_lane_credit[k];
      else
        clear_message(stages[k].write);
        stages[k].credit := false;
      end;
    end;

    for k: lane_id do
      returned[k] := previous_stages[k].credit;
    end;
    update_edge(scrub, arrives, returned);

    sync_second_n := sync_first_n;
    sync_first_n := port_low = 0;
    if assert_reset then
      port_low := RESET_LENGTH;
      reset_used := true;
    elsif port_low > 0 then
      port_low := port_low - 1;
    end;
  end;
end;

invariant "credits match the writes outstanding"
  all_resets_released()
  -> forall k: lane_id do update.credits[k] + outstanding(k) = BUFFER_DEPTH end;

invariant "lane copy equals the shadow when no write is in flight"
  all_resets_released() & update.wait = 0
  -> forall k: lane_id do
       (update.output.valid | exists j: lane_id do j <= k & stages[j].write.valid end)
       | forall e: entry_id do lane_view(k, e) = shadow_version(e) end
     end;
