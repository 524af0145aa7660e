const
  CHANNELS : 2;
  XFIFO_DEPTH : 2;
  LOG_RECORDS : 2;
  FRAME_RECORDS : 2;
  TX_DEPTH : 1;
  RX_DEPTH : 1;
  SEQ_RANGE : 5;
  GENERATIONS : 2;
  EPOCHS : 2;

  -- FINDINGS
  -- Each is set false to reproduce its counterexample.
  RESTART_GATE : true;
  READ_RETRY : true;
  ACK_ENDS_FRAME : true;

type
  channel_t : 0..CHANNELS-1;
  seq_t : 0..SEQ_RANGE-1;
  held_t : 0..LOG_RECORDS;
  gen_t : 0..GENERATIONS-1;
  epoch_t : 0..EPOCHS-1;
  tag_t : 0..1;

  flit_kind_t : enum { DATA, TRAILER, STATUS, MARKER };
  status_t : enum { RESTART, CLOSE, READ_DATA };

  flit_t : record
    kind : flit_kind_t;
    status : status_t;
    seq : seq_t;
    count : 0..FRAME_RECORDS;
    epoch : epoch_t;
    gen : gen_t;
    tag : tag_t;
  end;

  packet_kind_t : enum { ACK, NAK, CONFIRM_RESTART, CONFIRM_CLOSE, READ };

  packet_t : record
    kind : packet_kind_t;
    seq : seq_t;
    gen : gen_t;
    epoch : epoch_t;
    tag : tag_t;
  end;


var
  -- RESETS
  core_reset : boolean;
  link_reset : boolean;
  joint_reset : boolean;
  mc_reset : array [channel_t] of boolean;
  quiet : boolean;                  -- no further reset, link error or request

  -- PARTITIONS
  xfifo : array [channel_t] of array [0..XFIFO_DEPTH-1] of epoch_t;
  xfifo_count : array [channel_t] of 0..XFIFO_DEPTH;
  switched : array [channel_t] of boolean;

  -- LOG
  generation : gen_t;
  epoch : epoch_t;
  barrier : boolean;
  head : seq_t;
  held : held_t;                    -- tail - head
  packed : held_t;                  -- replay - head
  log : array [0..LOG_RECORDS-1] of epoch_t;

  -- PACKER
  in_frame : boolean;
  frame_first : seq_t;
  frame_count : 0..FRAME_RECORDS;
  frame_epoch : epoch_t;
  marker_due : boolean;
  restart_held : boolean;
  restart_due : boolean;
  close_held : boolean;
  close_due : boolean;
  close_epoch : epoch_t;
  close_seq : seq_t;
  close_passed : boolean;
  read_waiting : boolean;
  read_tag : tag_t;

  -- LINK
  tx : array [0..TX_DEPTH-1] of flit_t;
  tx_count : 0..TX_DEPTH;
  rx : array [0..RX_DEPTH-1] of packet_t;
  rx_count : 0..RX_DEPTH;
  adapter_wait : boolean;

  -- STANDBY
  standby_started : boolean;
  standby_current : boolean;        -- ghost, holds the core's present incarnation
  standby_gen : gen_t;
  standby_expect : seq_t;
  standby_epoch : epoch_t;
  standby_close_pending : boolean;
  standby_close_seq : seq_t;
  standby_frame_open : boolean;
  standby_frame_bad : boolean;
  standby_frame_first : seq_t;
  standby_frame_count : 0..FRAME_RECORDS;
  standby_frame_epoch : epoch_t;
  standby_read_out : boolean;
  standby_tag : tag_t;
  standby_ack_due : boolean;

-- ARITHMETIC

function distance(low : seq_t; high : seq_t) : seq_t;
begin
  return (high + SEQ_RANGE - low) % SEQ_RANGE;
end;

function advance(s : seq_t; n : held_t) : seq_t;
begin
  return (s + n) % SEQ_RANGE;
end;

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

-- FIFOS

procedure tx_push(f : flit_t);
begin
  assert tx_count < TX_DEPTH "transmit FIFO overflow";
  tx[tx_count] := f;
  tx_count := tx_count + 1;
end;

procedure tx_pop();
begin
  for i := 0 to TX_DEPTH - 1 do
    if i + 1 < tx_count then
      tx[i] := tx[i + 1];
    else
      undefine tx[i];
    end;
  end;
  tx_count := tx_count - 1;
end;

procedure tx_clear();
begin
  undefine tx;
  tx_count := 0;
end;

procedure rx_pop();
begin
  for i := 0 to RX_DEPTH - 1 do
    if i + 1 < rx_count then
      rx[i] := rx[i + 1];
    else
      undefine rx[i];
    end;
  end;
  rx_count := rx_count - 1;
end;

procedure rx_clear();
begin
  undefine rx;
  rx_count := 0;
end;

procedure xfifo_pop(c : channel_t);
begin
  for i := 0 to XFIFO_DEPTH - 1 do
    if i + 1 < xfifo_count[c] then
      xfifo[c][i] := xfifo[c][i + 1];
    else
      undefine xfifo[c][i];
    end;
  end;
  xfifo_count[c] := xfifo_count[c] - 1;
end;

procedure xfifo_clear(c : channel_t);
begin
  undefine xfifo[c];
  xfifo_count[c] := 0;
end;

-- Packets sent while either reset is asserted are discarded.
function can_send() : boolean;
begin
  return core_reset | link_reset | rx_count < RX_DEPTH;
end;

procedure send(p : packet_t);
begin
  if !core_reset & !link_reset then
    rx[rx_count] := p;
    rx_count := rx_count + 1;
    if p.kind = NAK then
      adapter_wait := true;
    end;
  end;
end;

procedure send_kind(k : packet_kind_t);
var p : packet_t;
begin
  undefine p;
  p.kind := k;
  send(p);
end;

-- CORE

procedure replay_from_head();
begin
  packed := 0;
  in_frame := false;
  undefine frame_first;
  undefine frame_count;
  undefine frame_epoch;
  marker_due := true;
  restart_due := restart_held;
  close_due := close_held;
end;

procedure clear_close();
begin
  close_held := false;
  close_due := false;
  close_passed := false;
  undefine close_epoch;
  undefine close_seq;
end;

function drained(c : channel_t) : boolean;
begin
  return mc_reset[c] | (switched[c] & (xfifo_count[c] = 0 | xfifo[c][0] != epoch));
end;

function line_epoch(c : channel_t) : epoch_t;
begin
  if barrier & switched[c] then
    return next_epoch(epoch);
  end;
  return epoch;
end;

function frame_ends() : boolean;
begin
  if frame_count = FRAME_RECORDS | packed = held then
    return true;
  end;
  if log[packed] != frame_epoch then
    return true;
  end;
  return ACK_ENDS_FRAME & advance(frame_first, frame_count) != advance(head, packed);
end;

function close_ready() : boolean;
begin
  if RESTART_GATE & restart_held then
    return false;
  end;
  return close_due & (close_passed | distance(head, close_seq) <= packed);
end;

procedure take_ack(p : packet_t);
var step : seq_t;
begin
  step := distance(head, p.seq);
  if p.gen = generation & step > 0 & step <= held & !(RESTART_GATE & restart_held) then
    assert standby_current & step <= distance(head, standby_expect)
      "record left the log before the standby held it";
    if close_held & !close_passed & distance(head, close_seq) <= step then
      close_passed := true;
    end;
    for i := 0 to LOG_RECORDS - 1 do
      if i + step < held then
        log[i] := log[i + step];
      else
        undefine log[i];
      end;
    end;
    held := held - step;
    if packed >= step then
      packed := packed - step;
    else
      packed := 0;
    end;
    head := advance(head, step);
  end;
end;

procedure take_packet(p : packet_t);
begin
  switch p.kind
  case ACK:
    take_ack(p);
  case NAK:
    replay_from_head();
  case CONFIRM_RESTART:
    if restart_held & p.gen = generation then
      restart_held := false;
      restart_due := false;
    end;
  case CONFIRM_CLOSE:
    if close_held & p.epoch = close_epoch then
      clear_close();
    end;
  case READ:
    if !read_waiting | (READ_RETRY & p.tag != read_tag) then
      read_waiting := true;
      read_tag := p.tag;
    end;
  end;
end;

-- STANDBY

procedure standby_send_read();
var p : packet_t;
begin
  undefine p;
  p.kind := READ;
  p.tag := standby_tag;
  send(p);
end;

procedure standby_confirm_close(e : epoch_t);
var p : packet_t;
begin
  undefine p;
  p.kind := CONFIRM_CLOSE;
  p.epoch := e;
  send(p);
end;

procedure standby_close_done();
begin
  standby_confirm_close(standby_epoch);
  standby_epoch := next_epoch(standby_epoch);
  standby_close_pending := false;
  undefine standby_close_seq;
end;

procedure standby_drop_frame();
begin
  standby_frame_open := false;
  standby_frame_bad := false;
  undefine standby_frame_first;
  undefine standby_frame_count;
  undefine standby_frame_epoch;
end;

procedure standby_data(f : flit_t);
var offset : seq_t;
begin
  if !standby_frame_open then
    standby_frame_open := true;
    standby_frame_first := f.seq;
    standby_frame_count := 0;
    standby_frame_epoch := f.epoch;
  end;
  assert standby_frame_count < FRAME_RECORDS "frame longer than its limit";
  assert f.seq = advance(standby_frame_first, standby_frame_count)
    "frame records not consecutive";
  assert f.epoch = standby_frame_epoch "frame holds two epochs";
  standby_frame_count := standby_frame_count + 1;

  if standby_current then
    offset := distance(head, f.seq);
    if offset < held then
      assert log[offset] = f.epoch "record changed on its way to the standby";
    else
      assert distance(f.seq, standby_expect) >= 1 & distance(f.seq, standby_expect) <= LOG_RECORDS
        "record left the log before the standby held it";
    end;
  end;
end;

procedure standby_trailer(f : flit_t);
var behind : seq_t;
begin
  if !standby_frame_open | standby_frame_bad | f.seq != standby_frame_first
     | f.count != standby_frame_count | f.epoch != standby_frame_epoch then
    send_kind(NAK);
  else
    assert standby_started & f.gen = standby_gen "frame of a generation the standby has not seen";
    behind := distance(f.seq, standby_expect);
    if distance(standby_expect, f.seq) >= 1 & distance(standby_expect, f.seq) <= LOG_RECORDS then
      send_kind(NAK);
    elsif behind >= f.count then
      standby_ack_due := true;
    else
      assert standby_current "standby took a record of an old incarnation";
      assert f.epoch = standby_epoch "record not in the epoch the standby expects";
      if standby_close_pending then
        assert distance(standby_expect, advance(f.seq, f.count)) <= distance(standby_expect, standby_close_seq)
          "frame runs past its barrier";
      end;
      standby_expect := advance(f.seq, f.count);
      standby_ack_due := true;
      if standby_close_pending & standby_expect = standby_close_seq then
        standby_close_done();
      end;
    end;
  end;
  standby_drop_frame();
end;

procedure standby_restart(f : flit_t);
var p : packet_t;
begin
  if RESTART_GATE | !standby_started | f.gen != standby_gen then
    standby_started := true;
    standby_current := true;
    standby_gen := f.gen;
    standby_expect := 0;
    standby_epoch := 0;
    standby_close_pending := false;
    undefine standby_close_seq;
    standby_ack_due := false;
    standby_drop_frame();
  end;
  undefine p;
  p.kind := CONFIRM_RESTART;
  p.gen := f.gen;
  send(p);
end;

procedure standby_close(f : flit_t);
begin
  assert standby_started & f.gen = standby_gen "close notice of another generation";
  if f.epoch = standby_epoch then
    if standby_close_pending then
      assert f.seq = standby_close_seq "close notice changed its barrier";
    else
      assert distance(standby_expect, f.seq) <= LOG_RECORDS "close notice after records of the next epoch";
      standby_close_pending := true;
      standby_close_seq := f.seq;
      if standby_expect = f.seq then
        standby_close_done();
      end;
    end;
  else
    standby_confirm_close(f.epoch);
  end;
end;

procedure standby_read_data(f : flit_t);
begin
  if standby_read_out & (!READ_RETRY | f.tag = standby_tag) then
    standby_read_out := false;
    standby_tag := 1 - standby_tag;
  else
    assert READ_RETRY "read data without a read outstanding";
  end;
end;

procedure standby_take(f : flit_t);
begin
  switch f.kind
  case DATA:
    standby_data(f);
  case TRAILER:
    standby_trailer(f);
  case MARKER:
    standby_drop_frame();
    if READ_RETRY & standby_read_out then
      standby_send_read();
    end;
  case STATUS:
    switch f.status
    case RESTART:
      standby_restart(f);
    case CLOSE:
      standby_close(f);
    case READ_DATA:
      standby_read_data(f);
    end;
  end;
end;

-- RESET RULES

rule "core reset asserted"
  !quiet & !core_reset
==>
begin
  core_reset := true;
  joint_reset := link_reset;
  epoch := 0;
  barrier := false;
  head := 0;
  held := 0;
  packed := 0;
  undefine log;
  for c : channel_t do
    xfifo_clear(c);
    switched[c] := false;
  end;
  in_frame := false;
  undefine frame_first;
  undefine frame_count;
  undefine frame_epoch;
  marker_due := false;
  restart_held := false;
  restart_due := false;
  clear_close();
  read_waiting := false;
  undefine read_tag;
  tx_clear();
  rx_clear();
  adapter_wait := false;
  standby_current := false;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
  if joint_reset then
    generation := 0;
  else
    generation := (generation + 1) % GENERATIONS;
  end;
  joint_reset := false;
  restart_held := true;
  restart_due := true;
  marker_due := true;
end;

rule "link reset asserted"
  !quiet & !link_reset
==>
begin
  link_reset := true;
  if core_reset then
    joint_reset := true;
  end;
  tx_clear();
  rx_clear();
  adapter_wait := false;
  if !core_reset then
    replay_from_head();
  end;
end;

rule "link reset released"
  link_reset
==>
begin
  link_reset := false;
end;

-- Channel 0 alone has a reset, because the channels are alike.
rule "mc reset asserted"
  !quiet & !mc_reset[0]
==>
begin
  mc_reset[0] := true;
  xfifo_clear(0);
end;

ruleset c : channel_t do
  rule "mc reset released"
    mc_reset[c]
  ==>
  begin
    mc_reset[c] := false;
    switched[c] := barrier;
  end;
end;

rule "quiet from here"
  !quiet
==>
begin
  quiet := true;
end;

-- PARTITION RULES

ruleset c : channel_t do
  rule "line"
    !quiet & !mc_reset[c] & !core_reset & xfifo_count[c] < XFIFO_DEPTH
  ==>
  begin
    xfifo[c][xfifo_count[c]] := line_epoch(c);
    xfifo_count[c] := xfifo_count[c] + 1;
  end;

  rule "epoch switch"
    barrier & !switched[c] & !mc_reset[c]
  ==>
  begin
    switched[c] := true;
  end;

  rule "grant"
    !core_reset & xfifo_count[c] > 0 & held < LOG_RECORDS & xfifo[c][0] = epoch
  ==>
  begin
    log[held] := xfifo[c][0];
    held := held + 1;
    xfifo_pop(c);
  end;
end;

-- CHECKPOINT RULES

-- A checkpoint starts only when neither the log nor the open frame holds a
-- record of an earlier epoch. This keeps the one-bit model epoch from
-- wrapping inside the log.
rule "checkpoint request"
  !quiet & !core_reset & !barrier & !close_held
  & forall i : 0..LOG_RECORDS-1 do i < held -> log[i] = epoch end
  & (in_frame -> frame_epoch = epoch)
==>
begin
  barrier := true;
  for c : channel_t do
    switched[c] := false;
  end;
end;

rule "barrier closed"
  !core_reset & barrier & forall c : channel_t do drained(c) end
==>
begin
  close_held := true;
  close_due := true;
  close_passed := false;
  close_epoch := epoch;
  close_seq := advance(head, held);
  epoch := next_epoch(epoch);
  barrier := false;
  for c : channel_t do
    switched[c] := false;
  end;
end;

-- RECEIVE RULES

rule "core takes packet"
  !core_reset & rx_count > 0
==>
var p : packet_t;
begin
  p := rx[0];
  rx_pop();
  take_packet(p);
end;

-- PACKER RULES

rule "marker"
  !core_reset & !link_reset & tx_count < TX_DEPTH & marker_due
==>
var f : flit_t;
begin
  undefine f;
  f.kind := MARKER;
  f.gen := generation;
  f.seq := advance(head, packed);
  tx_push(f);
  marker_due := false;
end;

rule "restart notice"
  !core_reset & !link_reset & tx_count < TX_DEPTH & !marker_due & restart_due
==>
var f : flit_t;
begin
  undefine f;
  f.kind := STATUS;
  f.status := RESTART;
  f.gen := generation;
  tx_push(f);
  restart_due := false;
end;

rule "trailer"
  !core_reset & !link_reset & tx_count < TX_DEPTH & !marker_due & !restart_due
  & in_frame & frame_ends()
==>
var f : flit_t;
begin
  undefine f;
  f.kind := TRAILER;
  f.seq := frame_first;
  f.count := frame_count;
  f.epoch := frame_epoch;
  f.gen := generation;
  tx_push(f);
  in_frame := false;
  undefine frame_first;
  undefine frame_count;
  undefine frame_epoch;
end;

rule "close notice"
  !core_reset & !link_reset & tx_count < TX_DEPTH & !marker_due & !restart_due
  & !in_frame & close_ready()
==>
var f : flit_t;
begin
  undefine f;
  f.kind := STATUS;
  f.status := CLOSE;
  f.gen := generation;
  f.epoch := close_epoch;
  f.seq := close_seq;
  tx_push(f);
  close_due := false;
end;

rule "read data"
  !core_reset & !link_reset & tx_count < TX_DEPTH & !marker_due & !restart_due
  & !in_frame & read_waiting
==>
var f : flit_t;
begin
  undefine f;
  f.kind := STATUS;
  f.status := READ_DATA;
  f.gen := generation;
  f.tag := read_tag;
  tx_push(f);
  read_waiting := false;
  undefine read_tag;
end;

rule "data"
  !core_reset & !link_reset & tx_count < TX_DEPTH & !marker_due & !restart_due
  & packed < held & !(RESTART_GATE & restart_held)
  & (in_frame -> !frame_ends()) & (!in_frame -> !close_ready())
==>
var f : flit_t;
begin
  if !in_frame then
    in_frame := true;
    frame_first := advance(head, packed);
    frame_count := 0;
    frame_epoch := log[packed];
  end;
  undefine f;
  f.kind := DATA;
  f.seq := advance(head, packed);
  f.epoch := log[packed];
  tx_push(f);
  frame_count := frame_count + 1;
  packed := packed + 1;
end;

-- ADAPTER RULES

rule "adapter drops flit"
  !link_reset & tx_count > 0 & adapter_wait & (tx[0].kind = DATA | tx[0].kind = TRAILER)
==>
begin
  tx_pop();
end;

rule "adapter sends flit"
  !link_reset & tx_count > 0 & !(adapter_wait & (tx[0].kind = DATA | tx[0].kind = TRAILER))
  & can_send()
==>
var f : flit_t;
begin
  f := tx[0];
  tx_pop();
  if f.kind = MARKER then
    adapter_wait := false;
  end;
  standby_take(f);
end;

-- STANDBY RULES

rule "standby ACK"
  standby_ack_due & can_send()
==>
var p : packet_t;
begin
  undefine p;
  p.kind := ACK;
  p.seq := standby_expect;
  p.gen := standby_gen;
  send(p);
  standby_ack_due := false;
end;

rule "standby read"
  !quiet & !standby_read_out & can_send()
==>
begin
  standby_read_out := true;
  standby_send_read();
end;

rule "link error"
  !quiet & standby_frame_open & !standby_frame_bad
==>
begin
  standby_frame_bad := true;
end;

-- START

startstate
begin
  core_reset := true;
  link_reset := true;
  joint_reset := true;
  quiet := false;
  for c : channel_t do
    mc_reset[c] := true;
    xfifo_clear(c);
    switched[c] := false;
  end;

  generation := 0;
  epoch := 0;
  barrier := false;
  head := 0;
  held := 0;
  packed := 0;
  undefine log;

  in_frame := false;
  undefine frame_first;
  undefine frame_count;
  undefine frame_epoch;
  marker_due := false;
  restart_held := false;
  restart_due := false;
  clear_close();
  read_waiting := false;
  undefine read_tag;

  tx_clear();
  rx_clear();
  adapter_wait := false;

  standby_started := false;
  standby_current := false;
  undefine standby_gen;
  standby_expect := 0;
  standby_epoch := 0;
  standby_close_pending := false;
  undefine standby_close_seq;
  standby_drop_frame();
  standby_read_out := false;
  standby_tag := 0;
  standby_ack_due := false;
end;

-- PROPERTIES

invariant "standby within the log"
  standby_current -> distance(head, standby_expect) <= held;

invariant "replay inside the log"
  packed <= held;

-- Once quiet, every state must lead here. The verifier reports a quiet state
-- with no enabled rule as a deadlock.
rule "settled"
  quiet & !core_reset & !link_reset
  & forall c : channel_t do !mc_reset[c] & xfifo_count[c] = 0 end
  & held = 0 & !in_frame & tx_count = 0 & rx_count = 0
  & !marker_due & !restart_held & !close_held & !barrier & !read_waiting
  & standby_current & !standby_read_out & !standby_ack_due & !standby_close_pending
==>
begin
end;
