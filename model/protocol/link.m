-- Flit link replay protocol, message level

-- RECEIVE_SIDE false is our request stream: we send, and the fabric receives
-- and acknowledges every flit in order. RECEIVE_SIDE true is the response
-- side: each fabric source sends its own stream and our receiver commits and
-- acknowledges whole packets. run.sh sets these lines for each check.
const
  -- side and size
  RECEIVE_SIDE: false;
  SOURCES: 1;
  WINDOW: 2;
  SEQ_SPACE: 4;
  PACKETS: 3;
  LAST_SOURCE_PACKETS: 3;
  MAX_LENGTH: 2;

  -- faults and resets in one run
  FAULTS: 2;
  LOSSES: 0;
  RESETS: 1;
  LIVES: 2;

  -- timers, and the replays allowed between two accepted flits
  PATIENT_TIMERS: false;
  REPLAY_LIMIT: 3;

  -- flits in flight each way (SLOTS is the larger)
  FORWARD_SLOTS: 3;
  REVERSE_SLOTS: 2;
  SLOTS: 3;

  -- rules that the seeded faults break
  INIT_EPOCH: true;
  NACK_EVERY_ERROR: false;
  SKIP_ACKED: false;
  MARKER_ACK: true;
  MARKER_ONLY_REPLAY: true;

type
  Source: 0..SOURCES-1;
  Seq: 0..SEQ_SPACE-1;
  Index: 0..PACKETS*MAX_LENGTH;
  Slot: 0..WINDOW-1;
  Length: 1..MAX_LENGTH;
  Rest: 0..MAX_LENGTH-1;
  Life: 0..LIVES;

  Kind: enum { SINGLE, HEAD, DATA, TAIL, BAD, MARKER, ACK, NACK, INIT, READY };

  -- Wire fields are kind, source, seq, length and epoch. Data and tail flits
  -- carry no source and no sequence. The others are for checking only.
  Flit: record
    kind: Kind;
    source: Source;
    seq: Seq;
    length: Length;
    epoch: Life;
    origin: Source;
    index: Index;
    life: Life;
  end;

  Channel: record
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of Flit;
  end;

  Sender: record
    up: boolean;
    base: Index;
    next: Index;
    send: Index;
    marker: boolean;
    replay: Index;
    packets: 0..PACKETS;
    quota: 0..PACKETS;
    left: Rest;
    store: array [Slot] of Flit;
    life: Life;
    replays: 0..REPLAY_LIMIT;
  end;

  Stream: record
    expect: Index;
    drop: boolean;
    skip: 0..WINDOW;
    skipped: Index;
    ack_due: boolean;
    nack_due: boolean;
    life: Life;
  end;

  -- One packet is open on the wire at a time. keep is false for a packet
  -- that is being discarded (duplicate, or its stream is dropping).
  Receiver: record
    up: boolean;
    stream: array [Source] of Stream;
    open: Source;
    left: Rest;
    keep: boolean;
    length: Length;
    head: Index;
    intact: boolean;
  end;

var
  forward: Channel;
  reverse: Channel;
  owner: Source;
  sender: array [Source] of Sender;
  receiver: Receiver;
  epoch: Life;
  init_due: boolean;
  ready_due: boolean;
  fabric_epoch: Life;
  fabric_life: Life;
  faults: 0..FAULTS;
  losses: 0..LOSSES;
  resets: 0..RESETS;


-- Sequence arithmetic

function seq_of(index: Index): Seq;
begin
  return index % SEQ_SPACE;
end;

function ahead(origin: Seq; target: Seq): Seq;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;


-- Channels

procedure push(var c: Channel; f: Flit);
begin
  assert c.count < SLOTS "channel overflow";
  c.slot[c.count] := f;
  c.count := c.count + 1;
end;

procedure pop(var c: Channel);
begin
  for i := 0 to SLOTS - 2 do
    c.slot[i] := c.slot[i + 1];
  end;
  undefine c.slot[SLOTS - 1];
  c.count := c.count - 1;
end;

function forward_room(): boolean;
begin
  return forward.count < FORWARD_SLOTS;
end;

function reverse_room(): boolean;
begin
  return reverse.count < REVERSE_SLOTS;
end;

-- Packets from several sources never interleave on the wire
function wire_free(s: Source; k: Kind): boolean;
begin
  if !forward_room() then
    return false;
  end;
  if !RECEIVE_SIDE then
    return true;
  end;
  if k = HEAD | k = SINGLE then
    return isundefined(owner) | owner = s;
  end;
  return !isundefined(owner) & owner = s;
end;

procedure claim_wire(s: Source; k: Kind);
begin
  if RECEIVE_SIDE then
    if k = HEAD then
      owner := s;
    elsif k = TAIL then
      undefine owner;
    end;
  end;
end;

function control(k: Kind; s: Source; seq: Seq; index: Index; life: Life): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := k;
  f.source := s;
  f.seq := seq;
  f.index := index;
  f.life := life;
  return f;
end;


-- Timers that fire only once the link is quiet model timeouts longer than
-- the round trip and any packet. Otherwise they may fire at any time.

function quiet(): boolean;
begin
  if forward.count > 0 | reverse.count > 0 | init_due | ready_due then
    return false;
  end;
  for s: Source do
    if sender[s].marker | !isundefined(sender[s].replay) | sender[s].left > 0 then
      return false;
    end;
    if receiver.stream[s].ack_due | receiver.stream[s].nack_due then
      return false;
    end;
  end;
  return true;
end;

function in_replay(s: Source): boolean;
begin
  return !isundefined(sender[s].replay);
end;

function our_up(): boolean;
begin
  if RECEIVE_SIDE then
    return receiver.up;
  end;
  return sender[0].up;
end;

function done(): boolean;
begin
  if !our_up() then
    return false;
  end;
  for s: Source do
    if sender[s].packets < sender[s].quota | sender[s].left > 0 | in_replay(s) then
      return false;
    end;
    if sender[s].base != sender[s].next then
      return false;
    end;
    if receiver.stream[s].expect != sender[s].next | receiver.stream[s].life != sender[s].life then
      return false;
    end;
    if receiver.stream[s].drop | receiver.stream[s].nack_due then
      return false;
    end;
  end;
  return true;
end;


-- Sender

-- Stored flits stay until they are acknowledged and a replay in progress
-- has passed them, because the receiver counts replayed flits by position.
procedure release(var s: Sender);
var low: Index;
begin
  low := s.base;
  if !isundefined(s.replay) & s.send < low then
    low := s.send;
  end;
  for slot: Slot do
    if !isundefined(s.store[slot].kind) then
      if s.store[slot].index < low then
        undefine s.store[slot];
      end;
    end;
  end;
end;

procedure finish_replay(var s: Sender);
begin
  if !isundefined(s.replay) & !s.marker & s.send = s.next then
    undefine s.replay;
  end;
end;

procedure start_replay(var s: Sender; first: Index);
begin
  s.marker := true;
  s.replay := first;
  s.send := first;
  if PATIENT_TIMERS & receiver.up then
    assert s.replays < REPLAY_LIMIT "replays without progress";
    s.replays := s.replays + 1;
  end;
end;

procedure take_ack(var s: Sender; f: Flit);
var count: Seq;
begin
  count := ahead(seq_of(s.base), (f.seq + 1) % SEQ_SPACE);
  if count > s.next - s.base then
    error "ACK names a flit not sent";
  end;
  assert f.index = s.base + count "ACK aliased to another flit";
  s.base := s.base + count;
  release(s);
end;

procedure take_nack(var s: Sender; f: Flit);
var count: Seq;
begin
  count := ahead(seq_of(s.base), f.seq);
  if count > s.next - s.base then
    error "NACK names a flit not sent";
  end;
  assert f.index = s.base + count "NACK aliased to another flit";
  s.base := s.base + count;
  if !isundefined(s.replay) & seq_of(s.replay) = f.seq & !NACK_EVERY_ERROR then
    assert s.replay = f.index "NACK matched a different replay";
  elsif s.base < s.next | MARKER_ONLY_REPLAY then
    start_replay(s, s.base);
  end;
  release(s);
end;

procedure reset_sender(var s: Sender; source: Source; life: Life);
begin
  undefine s;
  s.quota := (source = SOURCES - 1 ? LAST_SOURCE_PACKETS : PACKETS);
  s.up := false;
  s.base := 0;
  s.next := 0;
  s.send := 0;
  s.marker := false;
  s.packets := 0;
  s.left := 0;
  s.life := life;
  s.replays := 0;
end;


-- Receiver

procedure close_packet();
begin
  undefine receiver.open;
  receiver.left := 0;
  undefine receiver.keep;
  undefine receiver.length;
  undefine receiver.head;
  undefine receiver.intact;
end;

procedure open_packet(s: Source; f: Flit; keep: boolean);
begin
  receiver.open := s;
  receiver.left := f.length - 1;
  receiver.keep := keep;
  receiver.length := f.length;
  if keep then
    receiver.head := f.index;
    receiver.intact := true;
  end;
end;

procedure fail(s: Source);
begin
  if !receiver.stream[s].drop then
    receiver.stream[s].nack_due := true;
  end;
  receiver.stream[s].drop := !NACK_EVERY_ERROR;
  receiver.stream[s].skip := 0;
  undefine receiver.stream[s].skipped;
end;

procedure progress(s: Source);
begin
  receiver.stream[s].ack_due := true;
  sender[s].replays := 0;
end;

procedure reset_stream(var st: Stream; life: Life);
begin
  st.expect := 0;
  st.drop := false;
  st.skip := 0;
  undefine st.skipped;
  st.ack_due := false;
  st.nack_due := false;
  st.life := life;
end;

-- The fabric acknowledges each flit accepted in order and keeps a partial
-- packet across an error, so a replay may start inside a packet.
procedure flit_level(f: Flit);
var d: Seq;
begin
  alias st: receiver.stream[0] do
    if st.drop then
      return;
    end;
    if st.skip > 0 then
      assert f.life = st.life & f.index = st.skipped "count-off out of step";
      st.skip := st.skip - 1;
      if st.skip = 0 then
        undefine st.skipped;
      else
        st.skipped := st.skipped + 1;
      end;
      return;
    end;

    if receiver.left > 0 then
      if (receiver.left = 1 & f.kind = TAIL) | (receiver.left > 1 & f.kind = DATA) then
        assert f.life = st.life & f.index = st.expect "flit accepted out of order";
        st.expect := st.expect + 1;
        receiver.left := receiver.left - 1;
        if receiver.left = 0 then
          close_packet();
        end;
        progress(0);
      else
        fail(0);
      end;
      return;
    end;

    if f.kind = DATA | f.kind = TAIL then
      fail(0);
      return;
    end;

    assert f.life = st.life "header from another link init";
    d := ahead(seq_of(st.expect), f.seq);
    if d = 0 then
      assert f.index = st.expect "header accepted out of order";
      st.expect := st.expect + 1;
      if f.kind = HEAD then
        open_packet(0, f, true);
      end;
      progress(0);
    elsif d < WINDOW then
      assert f.index > st.expect "gap aliased";
      fail(0);
    else
      assert f.index < st.expect "duplicate aliased";
      st.ack_due := true;
      st.skip := f.length - 1;
      if st.skip > 0 then
        st.skipped := f.index + 1;
      end;
    end;
  endalias;
end;

-- Our receiver writes a packet as it arrives and commits it at the tail.
-- An error inside a packet discards it, so the stream stays at its header.
procedure packet_level(f: Flit);
var d: Seq;
var s: Source;
begin
  if f.kind = SINGLE | f.kind = HEAD then
    if !isundefined(receiver.open) then
      fail(receiver.open);
      close_packet();
      return;
    end;
    s := f.source;
    alias st: receiver.stream[s] do
      if st.drop then
        if f.kind = HEAD then
          open_packet(s, f, false);
        end;
        return;
      end;
      assert f.life = st.life "header from another link init";
      d := ahead(seq_of(st.expect), f.seq);
      if d = 0 then
        assert f.origin = s & f.index = st.expect "header accepted out of order";
        if f.kind = SINGLE then
          st.expect := st.expect + 1;
          progress(s);
        else
          open_packet(s, f, true);
        end;
      elsif d < WINDOW then
        assert f.index > st.expect "gap aliased";
        fail(s);
        if f.kind = HEAD then
          open_packet(s, f, false);
        end;
      else
        assert f.index < st.expect "duplicate aliased";
        st.ack_due := true;
        if f.kind = HEAD then
          open_packet(s, f, false);
        end;
      end;
    endalias;
    return;
  end;

  -- A data or tail flit names no source: outside a packet it is dropped
  if isundefined(receiver.open) then
    return;
  end;
  s := receiver.open;
  if !((receiver.left = 1 & f.kind = TAIL) | (receiver.left > 1 & f.kind = DATA)) then
    fail(s);
    close_packet();
    return;
  end;
  receiver.left := receiver.left - 1;
  if receiver.keep then
    if f.origin != s | f.life != receiver.stream[s].life | f.index != receiver.head + receiver.length - 1 - receiver.left then
      receiver.intact := false;
    end;
  end;
  if receiver.left = 0 then
    if receiver.keep then
      assert receiver.intact "packet committed from flits of other packets";
      assert receiver.head = receiver.stream[s].expect "packet committed out of order";
      receiver.stream[s].expect := receiver.stream[s].expect + receiver.length;
      progress(s);
    end;
    close_packet();
  end;
end;

procedure take_flit(f: Flit);
begin
  if !receiver.up then
    return;
  end;
  if f.kind = BAD then
    if RECEIVE_SIDE then
      if !isundefined(receiver.open) then
        fail(receiver.open);
        close_packet();
      end;
    else
      fail(0);
    end;
    return;
  end;
  if RECEIVE_SIDE then
    packet_level(f);
  else
    flit_level(f);
  end;
end;

procedure take_marker(f: Flit);
var back: Seq;
begin
  if !receiver.up | NACK_EVERY_ERROR then
    return;
  end;
  alias st: receiver.stream[f.source] do
    assert f.life = st.life "marker from another link init";
    back := ahead(f.seq, seq_of(st.expect));
    if back > WINDOW then
      error "replay marker ahead of the expected sequence";
    end;
    assert f.index + back = st.expect "marker aliased";
    st.drop := false;
    if back > 0 & MARKER_ACK then
      st.ack_due := true;
    end;
    if RECEIVE_SIDE then
      if !isundefined(receiver.open) then
        if receiver.open = f.source then
          close_packet();
        end;
      end;
    else
      st.skip := back;
      undefine st.skipped;
      if back > 0 then
        st.skipped := f.index;
      end;
    end;
  endalias;
end;


-- Link init

procedure fabric_init(f: Flit);
begin
  ready_due := true;
  if INIT_EPOCH & f.epoch = fabric_epoch then
    return;
  end;
  fabric_epoch := f.epoch;
  if RECEIVE_SIDE then
    if fabric_life < LIVES then
      fabric_life := fabric_life + 1;
    end;
    for s: Source do
      reset_sender(sender[s], s, fabric_life);
    end;
    undefine owner;
  else
    reset_stream(receiver.stream[0], f.epoch);
    close_packet();
  end;
end;

procedure our_ready(f: Flit);
begin
  if our_up() then
    return;
  end;
  if INIT_EPOCH & f.epoch != epoch then
    return;
  end;
  init_due := false;
  if RECEIVE_SIDE then
    receiver.up := true;
    for s: Source do
      receiver.stream[s].life := f.life;
      sender[s].replays := 0;
    end;
  else
    sender[0].up := true;
  end;
end;


startstate
begin
  undefine forward;
  undefine reverse;
  forward.count := 0;
  reverse.count := 0;
  undefine owner;
  for s: Source do
    reset_sender(sender[s], s, 0);
    sender[s].up := true;
  end;
  undefine receiver;
  receiver.up := true;
  for s: Source do
    reset_stream(receiver.stream[s], 0);
  end;
  close_packet();
  epoch := 0;
  init_due := false;
  ready_due := false;
  fabric_epoch := 0;
  fabric_life := 0;
  faults := 0;
  losses := 0;
  resets := 0;
end;


-- Sender rules

ruleset s: Source do

  ruleset length: Length do
    rule "start packet"
      sender[s].up & !in_replay(s) & sender[s].left = 0 & sender[s].packets < sender[s].quota
      & sender[s].next - sender[s].base + length <= WINDOW
      & wire_free(s, (length = 1 ? SINGLE : HEAD))
    ==>
    var f: Flit;
    begin
      alias t: sender[s] do
        undefine f;
        f.kind := (length = 1 ? SINGLE : HEAD);
        f.source := s;
        f.seq := seq_of(t.next);
        f.length := length;
        f.origin := s;
        f.index := t.next;
        f.life := t.life;
        assert isundefined(t.store[t.next % WINDOW].kind) "stored flit overwritten";
        t.store[t.next % WINDOW] := f;
        push(forward, f);
        claim_wire(s, f.kind);
        t.next := t.next + 1;
        t.send := t.next;
        t.packets := t.packets + 1;
        t.left := length - 1;
      endalias;
    end;
  endruleset;

  rule "continue packet"
    sender[s].up & !in_replay(s) & sender[s].left > 0
    & wire_free(s, (sender[s].left = 1 ? TAIL : DATA))
  ==>
  var f: Flit;
  begin
    alias t: sender[s] do
      undefine f;
      f.kind := (t.left = 1 ? TAIL : DATA);
      f.origin := s;
      f.index := t.next;
      f.life := t.life;
      assert isundefined(t.store[t.next % WINDOW].kind) "stored flit overwritten";
      t.store[t.next % WINDOW] := f;
      push(forward, f);
      claim_wire(s, f.kind);
      t.next := t.next + 1;
      t.send := t.next;
      t.left := t.left - 1;
    endalias;
  end;

  rule "send replay marker"
    sender[s].marker & forward_room()
  ==>
  begin
    alias t: sender[s] do
      push(forward, control(MARKER, s, seq_of(t.replay), t.replay, t.life));
      if !isundefined(owner) then
        if owner = s then
          undefine owner;
        end;
      end;
      t.marker := false;
      finish_replay(t);
    endalias;
  end;

  rule "replay stored flit"
    in_replay(s) & !sender[s].marker & sender[s].send < sender[s].next
    & wire_free(s, sender[s].store[sender[s].send % WINDOW].kind)
  ==>
  begin
    alias t: sender[s] do
      assert t.store[t.send % WINDOW].index = t.send "stored flit read from the wrong slot";
      push(forward, t.store[t.send % WINDOW]);
      claim_wire(s, t.store[t.send % WINDOW].kind);
      t.send := t.send + 1;
      if SKIP_ACKED & t.send < t.base then
        t.send := t.base;
      end;
      finish_replay(t);
      release(t);
    endalias;
  end;

  rule "replay timer"
    sender[s].up & !in_replay(s) & sender[s].base < sender[s].next
    & (!PATIENT_TIMERS | quiet())
  ==>
  begin
    start_replay(sender[s], sender[s].base);
  end;

endruleset;


-- Receiver rules

ruleset s: Source do

  rule "send ACK"
    receiver.up & receiver.stream[s].ack_due & reverse_room()
  ==>
  begin
    alias st: receiver.stream[s] do
      push(reverse, control(ACK, s, (seq_of(st.expect) + SEQ_SPACE - 1) % SEQ_SPACE, st.expect, st.life));
      st.ack_due := false;
    endalias;
  end;

  rule "send NACK"
    receiver.up & receiver.stream[s].nack_due & reverse_room()
  ==>
  begin
    alias st: receiver.stream[s] do
      push(reverse, control(NACK, s, seq_of(st.expect), st.expect, st.life));
      st.nack_due := false;
    endalias;
  end;

  rule "NACK timer"
    receiver.up & receiver.stream[s].drop & !receiver.stream[s].nack_due
    & (!PATIENT_TIMERS | quiet())
  ==>
  begin
    receiver.stream[s].nack_due := true;
  end;

endruleset;


-- Delivery

rule "deliver forward"
  forward.count > 0
==>
var f: Flit;
begin
  f := forward.slot[0];
  pop(forward);
  switch f.kind
  case INIT:
    if RECEIVE_SIDE then
      error "link init on the fabric's output";
    end;
    fabric_init(f);
  case READY:
    if !RECEIVE_SIDE then
      error "link ready on our output";
    end;
    our_ready(f);
  case MARKER:
    take_marker(f);
  case SINGLE, HEAD, DATA, TAIL, BAD:
    take_flit(f);
  else
    error "acknowledgement on the data channel";
  endswitch;
end;

rule "deliver reverse"
  reverse.count > 0
==>
var f: Flit;
begin
  f := reverse.slot[0];
  pop(reverse);
  switch f.kind
  case ACK, NACK:
    alias t: sender[f.source] do
      if t.up then
        assert f.life = t.life "acknowledgement from another link init";
        if f.kind = ACK then
          take_ack(t, f);
        else
          take_nack(t, f);
        end;
      end;
    endalias;
  case INIT:
    if !RECEIVE_SIDE then
      error "link init on the fabric's output";
    end;
    fabric_init(f);
  case READY:
    if RECEIVE_SIDE then
      error "link ready on our output";
    end;
    our_ready(f);
  else
    error "data flit on the acknowledgement channel";
  endswitch;
end;


-- Link init after one of our resets

rule "fabric reset on our side"
  resets < RESETS
==>
begin
  resets := resets + 1;
  epoch := epoch + 1;
  if RECEIVE_SIDE then
    receiver.up := false;
    for s: Source do
      reset_stream(receiver.stream[s], receiver.stream[s].life);
    end;
    close_packet();
  else
    reset_sender(sender[0], 0, epoch);
  end;
  init_due := true;
end;

rule "send link init"
  init_due & (RECEIVE_SIDE ? reverse_room() : forward_room())
==>
var f: Flit;
begin
  undefine f;
  f.kind := INIT;
  f.epoch := epoch;
  if RECEIVE_SIDE then
    push(reverse, f);
  else
    push(forward, f);
  end;
  init_due := false;
end;

rule "repeat link init"
  !our_up() & !init_due & (!PATIENT_TIMERS | quiet())
==>
begin
  init_due := true;
end;

rule "send link ready"
  ready_due & (RECEIVE_SIDE ? forward_room() : reverse_room())
==>
var f: Flit;
begin
  undefine f;
  f.kind := READY;
  f.epoch := fabric_epoch;
  f.life := fabric_life;
  if RECEIVE_SIDE then
    push(forward, f);
    for s: Source do
      sender[s].up := true;
    end;
  else
    push(reverse, f);
  end;
  ready_due := false;
end;


-- Faults

-- A flit lost without trace needs four framing errors in one flit, more
-- than the framing code is sure to detect, so a run allows one at most
rule "lose flit without trace"
  faults < FAULTS & losses < LOSSES & forward.count > 0 & forward.slot[0].kind != BAD
==>
begin
  faults := faults + 1;
  losses := losses + 1;
  pop(forward);
end;

rule "corrupt flit"
  faults < FAULTS & forward.count > 0 & forward.slot[0].kind != BAD
==>
begin
  faults := faults + 1;
  undefine forward.slot[0];
  forward.slot[0].kind := BAD;
end;

rule "corrupt control flit of the other direction"
  faults < FAULTS & forward_room()
==>
var f: Flit;
begin
  faults := faults + 1;
  undefine f;
  f.kind := BAD;
  push(forward, f);
end;

rule "lose acknowledgement"
  faults < FAULTS & reverse.count > 0
==>
begin
  faults := faults + 1;
  pop(reverse);
end;


rule "finished"
  done()
==>
begin
end;

liveness "every packet delivered" done();
