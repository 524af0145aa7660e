const
  CHANNELS : 2;
  BANKS : 4;
  SLOTS_PER_BANK : 2;
  LOG_RECORDS : 8;                  -- BANKS * SLOTS_PER_BANK
  SEQ_RANGE : 16;                   -- 2 * LOG_RECORDS

  -- FINDINGS
  -- Each is set false to reproduce its counterexample.
  READ_WAITS_FOR_BANK : true;

type
  channel_t : 0..CHANNELS-1;
  seq_t : 0..SEQ_RANGE-1;
  slot_t : 0..LOG_RECORDS-1;
  bank_t : 0..BANKS-1;
  row_t : 0..1;
  lap_t : 0..1;
  step_t : 0..LOG_RECORDS;
  occupancy_t : enum { FREE, HALF, FULL };
  packet_t : enum { NONE, ACK, NAK };

var
  -- RETENTION
  head : seq_t;
  replay : seq_t;
  commit : seq_t;
  tail : seq_t;

  -- BANK OCCUPANCY
  occupancy : array [slot_t] of occupancy_t;
  occupant : array [slot_t] of lap_t;       -- ghost, lap of the record last written

  -- ARBITER AND WRITE PATH
  ready : array [channel_t] of boolean;     -- log_avail
  last_grant : channel_t;
  part_valid : boolean;                     -- log_valid, the cycle after the grant
  part_channel : channel_t;
  part_seq : seq_t;
  part_row : row_t;
  write_valid : boolean;                    -- spine register, writes the bank
  write_seq : seq_t;
  write_row : row_t;

  -- PACKER
  reading : boolean;
  read_seq : seq_t;
  read_deferred : boolean;
  standby_expect : seq_t;                   -- ghost

-- ARITHMETIC

function distance(low : seq_t; high : seq_t) : seq_t;
begin
  return (high + SEQ_RANGE - low) % SEQ_RANGE;
end;

function advance(s : seq_t; n : step_t) : seq_t;
begin
  return (s + n) % SEQ_RANGE;
end;

function slot_of(s : seq_t) : slot_t;
begin
  return s % LOG_RECORDS;
end;

function bank_of(s : seq_t) : bank_t;
begin
  return s % BANKS;
end;

function lap_of(s : seq_t) : lap_t;
begin
  return (s / LOG_RECORDS) % 2;
end;

-- CYCLE

ruleset arrive0 : boolean; arrive1 : boolean; mc_reset0 : boolean;
        packet : packet_t; ack_step : step_t; tx_space : boolean do
rule "cycle"
  (packet = ACK -> ack_step > 0 & ack_step <= distance(head, standby_expect)
                   & ack_step <= distance(head, commit))
  & (packet != ACK -> ack_step = 0)
==>
var
  next_head : seq_t;
  next_replay : seq_t;
  next_commit : seq_t;
  next_tail : seq_t;
  want : boolean;
  want_seq : seq_t;
  want_row : row_t;
  grant : boolean;
  grant_channel : channel_t;
  candidate : channel_t;
  s : seq_t;
begin
  next_head := head;
  next_replay := replay;
  next_commit := commit;
  next_tail := tail;

  -- BANK WRITE
  if write_valid then
    s := write_seq;
    if write_row = 0 then
      assert occupancy[slot_of(s)] = FREE "row 0 written into an occupied slot";
      occupancy[slot_of(s)] := HALF;
      occupant[slot_of(s)] := lap_of(s);
    else
      assert occupancy[slot_of(s)] = HALF & occupant[slot_of(s)] = lap_of(s)
        "row 1 written into a slot that its row 0 does not hold";
      assert s = commit "records committed out of order";
      occupancy[slot_of(s)] := FULL;
      next_commit := advance(commit, 1);
    end;
  end;

  -- PACKER READ
  want := false;
  if reading then
    want := true;
    want_seq := read_seq;
    want_row := 1;
  elsif replay != commit & tx_space then
    want := true;
    want_seq := replay;
    want_row := 0;
  end;

  if want then
    if write_valid & bank_of(write_seq) = bank_of(want_seq)
       & (READ_WAITS_FOR_BANK | !read_deferred) then
      read_deferred := true;
    else
      assert !(write_valid & bank_of(write_seq) = bank_of(want_seq))
        "write and read of one bank in one cycle";
      assert occupant[slot_of(want_seq)] = lap_of(want_seq)
        & (occupancy[slot_of(want_seq)] = FULL | (want_row = 1 & occupancy[slot_of(want_seq)] = FREE))
        "packer read a slot that does not hold its record";
      read_deferred := false;
      if want_row = 0 then
        reading := true;
        read_seq := want_seq;
        next_replay := advance(replay, 1);
      else
        reading := false;
        undefine read_seq;
        if want_seq = standby_expect then
          standby_expect := advance(standby_expect, 1);
        end;
      end;
    end;
  else
    read_deferred := false;
  end;

  -- ARBITER
  -- No grant in the cycle after a grant, since each record takes the row bus
  -- for two cycles.
  grant := false;
  if !(part_valid & part_row = 0) & distance(head, tail) < LOG_RECORDS then
    for i := 1 to CHANNELS do
      candidate := (last_grant + i) % CHANNELS;
      if !grant & ready[candidate] then
        grant := true;
        grant_channel := candidate;
      end;
    end;
  end;

  -- WRITE PATH
  if part_valid then
    write_valid := true;
    write_seq := part_seq;
    write_row := part_row;
  else
    write_valid := false;
    undefine write_seq;
    undefine write_row;
  end;

  if part_valid & part_row = 0 then
    part_row := 1;
  elsif grant then
    part_valid := true;
    part_channel := grant_channel;
    part_seq := tail;
    part_row := 0;
  else
    part_valid := false;
    undefine part_channel;
    undefine part_seq;
    undefine part_row;
  end;

  if grant then
    ready[grant_channel] := false;
    last_grant := grant_channel;
    next_tail := advance(tail, 1);
  end;

  -- PARTITIONS
  if arrive0 then
    ready[0] := true;
  end;
  if arrive1 then
    ready[1] := true;
  end;
  if mc_reset0 then
    ready[0] := false;
  end;

  -- RECEIVED PACKET
  switch packet
  case ACK:
    for i := 0 to LOG_RECORDS - 1 do
      if i < ack_step then
        s := advance(head, i);
        assert occupancy[slot_of(s)] = FULL & occupant[slot_of(s)] = lap_of(s)
          "acknowledged record not in its slot";
        occupancy[slot_of(s)] := FREE;
      end;
    end;
    next_head := advance(head, ack_step);
    if distance(head, replay) < ack_step then
      next_replay := next_head;
    end;
  case NAK:
    next_replay := head;
    reading := false;
    undefine read_seq;
    read_deferred := false;
  case NONE:
  end;

  head := next_head;
  replay := next_replay;
  commit := next_commit;
  tail := next_tail;
end;
end;

-- START

startstate
begin
  head := 0;
  replay := 0;
  commit := 0;
  tail := 0;
  for i : slot_t do
    occupancy[i] := FREE;
  end;
  undefine occupant;
  for c : channel_t do
    ready[c] := false;
  end;
  last_grant := CHANNELS - 1;
  part_valid := false;
  undefine part_channel;
  undefine part_seq;
  undefine part_row;
  write_valid := false;
  undefine write_seq;
  undefine write_row;
  reading := false;
  undefine read_seq;
  read_deferred := false;
  standby_expect := 0;
end;

-- PROPERTIES

invariant "pointers in order"
  distance(head, replay) <= distance(head, commit)
  & distance(head, commit) <= distance(head, tail)
  & distance(head, tail) <= LOG_RECORDS;

invariant "standby inside the log"
  distance(head, standby_expect) <= distance(head, commit);

liveness "commit reaches tail"
  commit = tail & !part_valid & !write_valid;

liveness "log drains"
  head = tail & !reading;
