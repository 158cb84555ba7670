-- one lane cycle by cycle, with the read points R1, R5 and R8, the bubble
-- request after 8 cycles and the refusal limiter of one in 16 cycles, but a
-- write buffer of depth 2. left out: SEC-DED, the hash and the member index
-- (each read stage picks its address freely), the stages after the range
-- read, the table clear and the resets, and the update partition beyond a
-- credit counter. each table keeps the value of one tracked address, row 0 of
-- bank 0. the other addresses stand for a second row in the same bank and a
-- row in the other bank, and only their bank and their compare matter.

const
  BUFFER_DEPTH: 2;
  DESCRIPTOR_READ: 1;
  MEMBER_READ: 5;
  RANGE_READ: 8;
  BUBBLE_WAIT: 8;
  WINDOW: 16;
  AGE_LIMIT: 17;

type
  table_id: enum { DESCRIPTOR, MEMBER, RANGE };
  stage_id: 0..RANGE_READ-1;
  buffer_slot: 0..BUFFER_DEPTH-1;
  buffer_count: 0..BUFFER_DEPTH;

  -- 0 tracked (bank 0, row 0), 1 bank 0 row 1, 2 bank 1; range has rows 0 and 1
  address: 0..2;

  buffered_write: record
    table: table_id;
    address: address;
    value: boolean;
  end;

var
  occupied: array [stage_id] of boolean;
  request_ready: boolean;
  buffer: array [buffer_slot] of buffered_write;
  count: buffer_count;
  head_age: 0..AGE_LIMIT;
  limiter: 0..WINDOW-1;
  credit: boolean;
  credits: buffer_count;
  banks: array [table_id] of boolean;
  reference: array [table_id] of boolean;
  cycles_since_refusal: 0..WINDOW-1;

function bank_of(t: table_id; a: address): 0..1;
begin
  return (t != RANGE & a = 2 ? 1 : 0);
end;

function read_stage(t: table_id): stage_id;
begin
  switch t
  case DESCRIPTOR: return DESCRIPTOR_READ - 1;
  case MEMBER: return MEMBER_READ - 1;
  else return RANGE_READ - 1;
  end;
end;

function write_table(w: 0..8): table_id;
begin
  return (w <= 3 ? DESCRIPTOR : (w <= 6 ? MEMBER : RANGE));
end;

function write_address(w: 0..8): address;
begin
  return (w <= 3 ? w - 1 : (w <= 6 ? w - 4 : w - 7));
end;

function read_address(t: table_id; descriptor_address: address; member_address: address; range_address: 0..1): address;
begin
  switch t
  case DESCRIPTOR: return descriptor_address;
  case MEMBER: return member_address;
  else return range_address;
  end;
end;

-- read of one table at this edge, forwarded from the youngest match or from the bank

procedure check_read(t: table_id; a: address; retiring: boolean);
var
  hit: boolean;
  value: boolean;
begin
  if retiring & buffer[0].table = t & bank_of(t, buffer[0].address) = bank_of(t, a) then
    error "bank read and written in the same cycle";
  end;

  hit := false;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < count then
      if buffer[i].table = t & buffer[i].address = a then
        hit := true;
        if a = 0 then
          value := buffer[i].value;
        end;
      end;
    end;
  end;

  if a = 0 then
    if !hit then
      value := banks[t];
    end;
    assert value = reference[t] "read did not return the table state of its cycle";
  end;
end;

-- the head retires unless the read stage of its table uses its bank

function head_can_retire(descriptor_address: address; member_address: address; range_address: 0..1): boolean;
var
  t: table_id;
begin
  if count = 0 then
    return false;
  end;
  t := buffer[0].table;
  if !occupied[read_stage(t)] then
    return true;
  end;
  if t = RANGE then
    return false;
  end;
  return bank_of(t, buffer[0].address)
    != bank_of(t, read_address(t, descriptor_address, member_address, range_address));
end;

startstate "after the table clear"
begin
  for s: stage_id do
    occupied[s] := false;
  end;
  request_ready := true;
  for i: buffer_slot do
    undefine buffer[i];
  end;
  count := 0;
  head_age := 0;
  limiter := WINDOW - 1;
  credit := false;
  credits := BUFFER_DEPTH;
  for t: table_id do
    banks[t] := false;
    reference[t] := false;
  end;
  cycles_since_refusal := WINDOW - 1;
end;

ruleset request: boolean; descriptor_address: address; member_address: address; range_address: 0..1; write: 0..8 do
  rule "clock edge"
    (request_ready | !request)
    & (occupied[DESCRIPTOR_READ - 1] | descriptor_address = 0)
    & (occupied[MEMBER_READ - 1] | member_address = 0)
    & (occupied[RANGE_READ - 1] | range_address = 0)
    & (write = 0 | credits > 0)
  ==>
  var
    retiring: boolean;
    bubble: boolean;
    t: table_id;
  begin
    retiring := head_can_retire(descriptor_address, member_address, range_address);

    -- refusal window
    if !request_ready then
      assert cycles_since_refusal = WINDOW - 1 "limiter refused twice in one window";
      cycles_since_refusal := 0;
    elsif cycles_since_refusal < WINDOW - 1 then
      cycles_since_refusal := cycles_since_refusal + 1;
    end;

    -- reads against the state before this edge
    if occupied[DESCRIPTOR_READ - 1] then
      check_read(DESCRIPTOR, descriptor_address, retiring);
    end;
    if occupied[MEMBER_READ - 1] then
      check_read(MEMBER, member_address, retiring);
    end;
    if occupied[RANGE_READ - 1] then
      if retiring & buffer[0].table = RANGE then
        error "range bank read and written in the same cycle";
      end;
      check_read(RANGE, range_address, false);
    end;

    -- pipeline advance
    for s := RANGE_READ - 1 to 1 by -1 do
      occupied[s] := occupied[s - 1];
    end;
    occupied[0] := request;

    -- credit return from the previous pulse
    if credit then
      assert credits < BUFFER_DEPTH "credit returned with no write outstanding";
      credits := credits + 1;
    end;
    credit := retiring;

    -- retirement
    if retiring then
      if buffer[0].address = 0 then
        banks[buffer[0].table] := buffer[0].value;
      end;
      for i := 0 to BUFFER_DEPTH - 2 do
        buffer[i] := buffer[i + 1];
      end;
      undefine buffer[BUFFER_DEPTH - 1];
      count := count - 1;
      head_age := 0;
    elsif count > 0 then
      assert head_age < AGE_LIMIT - 1 "write starved in the buffer";
      head_age := head_age + 1;
    end;

    -- broadcast write
    if write != 0 then
      assert count < BUFFER_DEPTH "broadcast arrived with the write buffer full";
      credits := credits - 1;
      t := write_table(write);
      buffer[count].table := t;
      buffer[count].address := write_address(write);
      if write_address(write) = 0 then
        reference[t] := !reference[t];
        buffer[count].value := reference[t];
      else
        undefine buffer[count].value;
      end;
      count := count + 1;
    end;

    -- bubble request and refusal limiter
    bubble := count > 0 & head_age >= BUBBLE_WAIT & limiter = WINDOW - 1;
    if bubble then
      limiter := 0;
    elsif limiter < WINDOW - 1 then
      limiter := limiter + 1;
    end;
    request_ready := !bubble;
  end;
end;
