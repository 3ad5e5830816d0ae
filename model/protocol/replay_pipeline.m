-- Replay pipeline of the transmit path, one rule firing per fab_clk edge

-- A NACK enters the link input register at edge 0 and the decode register at
-- edge 1. In cycle 1 the decode register starts the replay and holds the
-- packetizer, and at edge 2 the replay pointer and the address register are
-- loaded. The macro samples the address at edge 3, when the marker enters the
-- output register, the read data register is loaded at edge 4 and the first
-- replayed flit reaches the output register at edge 5. Port 0 serves one
-- write or one read per edge, and a write goes first.
const
  ENTRIES: 6;
  WINDOW: 6;
  TOTAL: 12;
  MAX_LENGTH: 3;
  LOOP_LIMIT: 7;
  HOLD_FROM_DECODE: true;
  KILL_ON_RESTART: true;

type
  Index: 0..TOTAL;
  Slot: 0..ENTRIES-1;
  Rest: 0..MAX_LENGTH-1;
  Control: enum { NONE, ACK, NACK };
  Operation: enum { IDLE, WRITE, READ };
  Output: enum { EMPTY, FLIT, MARKER };
  Edge: 0..15;

var
  -- link input and decode registers (ACK value counts the flits acknowledged)
  input_kind: Control;
  input_value: Index;
  decode_kind: Control;
  decode_value: Index;

  -- packetizer output register
  packet_valid: boolean;
  packet_index: Index;
  packet_left: Rest;
  made: Index;

  -- port 0 address register, macro output and read data register
  address_op: Operation;
  address_index: Index;
  macro_valid: boolean;
  macro_data: Index;
  macro_want: Index;
  read_valid: boolean;
  read_data: Index;
  read_want: Index;
  memory: array [Slot] of Index;

  -- link output register
  out_kind: Output;
  out_index: Index;

  -- replay controller
  base: Index;
  active: boolean;
  marker_due: boolean;
  replay_first: Index;
  read_next: Index;
  replay_end: Index;

  -- checking only
  far_acked: Index;
  out_expect: Index;
  out_max: Index;
  waiting: Edge;


function maximum(a: Index; b: Index): Index;
begin
  return (a > b ? a : b);
end;

function input_allowed(kind: Control; value: Index): boolean;
begin
  switch kind
  case NONE:
    return value = 0;
  case ACK:
    return value >= far_acked & value >= 1 & value <= out_max;
  case NACK:
    return value >= far_acked & value <= out_max;
  endswitch;
end;

function finished(): boolean;
begin
  return made = TOTAL & packet_left = 0 & base = TOTAL & !active
    & input_kind = NONE & decode_kind = NONE & address_op = IDLE;
end;


procedure clock(kind: Control; value: Index; length: 0..MAX_LENGTH);
var ack: boolean;
var restart: boolean;
var hold: boolean;
var next_base: Index;
var next_out_kind: Output;
var next_out_index: Index;
var next_macro_valid: boolean;
var next_macro_data: Index;
var next_macro_want: Index;
var next_op: Operation;
var next_address: Index;
var sources: 0..3;
var slot: Slot;
begin
  -- edges counted from the NACK in the link input register
  if !isundefined(waiting) then
    waiting := waiting + 1;
  end;

  -- decode register, in the cycle before this edge
  ack := decode_kind = ACK;
  next_base := base;
  if ack then
    next_base := maximum(base, decode_value);
  end;
  restart := false;
  if decode_kind = NACK then
    next_base := maximum(base, decode_value);
    restart := !(active & decode_value = replay_first);
  end;
  -- Any NACK in the decode register holds the packetizer, so no sequence
  -- compare sits on the hold path. When no replay runs, no NACK is ignored.
  hold := active | (HOLD_FROM_DECODE & decode_kind = NACK);

  -- link output register: marker, replayed flit or new flit, never two
  sources := 0;
  if marker_due then sources := sources + 1; end;
  if read_valid then sources := sources + 1; end;
  if packet_valid then sources := sources + 1; end;
  if sources > 1 then
    error "two flits for the output register in one cycle";
  end;
  undefine next_out_index;
  next_out_kind := EMPTY;
  if marker_due then
    next_out_kind := MARKER;
    next_out_index := replay_first;
  elsif read_valid then
    assert read_data = read_want "replay read returned another flit";
    next_out_kind := FLIT;
    next_out_index := read_data;
  elsif packet_valid then
    next_out_kind := FLIT;
    next_out_index := packet_index;
  end;

  -- output stream: after a marker the flits run on from its sequence
  if next_out_kind = MARKER then
    assert next_out_index <= out_max "marker names a flit never sent";
    out_expect := next_out_index;
    if !isundefined(waiting) then
      assert waiting = 3 "marker late";
    end;
  elsif next_out_kind = FLIT then
    assert next_out_index = out_expect "flit out of order on the link";
    if !isundefined(waiting) then
      assert waiting <= LOOP_LIMIT "first replayed flit too late";
      undefine waiting;
    end;
    out_expect := out_expect + 1;
    out_max := maximum(out_max, out_expect);
  end;

  -- macro samples the address register
  next_macro_valid := false;
  undefine next_macro_data;
  undefine next_macro_want;
  if address_op = WRITE then
    slot := address_index % ENTRIES;
    if !isundefined(memory[slot]) then
      assert memory[slot] < base "flit overwritten before it was acknowledged";
      assert !active | memory[slot] < read_next "flit overwritten before it was replayed";
    end;
    memory[slot] := address_index;
  elsif address_op = READ then
    next_macro_valid := true;
    next_macro_data := memory[address_index % ENTRIES];
    next_macro_want := address_index;
  end;

  -- replay start or restart
  if restart then
    assert decode_value >= base "replay from an acknowledged flit";
    active := true;
    marker_due := true;
    replay_first := decode_value;
    read_next := decode_value;
    replay_end := made;
    waiting := 2;
    if replay_first = replay_end then
      undefine waiting;
    end;
    if KILL_ON_RESTART then
      next_macro_valid := false;
      undefine next_macro_data;
      undefine next_macro_want;
      read_valid := false;
    end;
  elsif marker_due then
    marker_due := false;
  end;

  -- port 0: a pending write goes first, the replay read waits a cycle
  next_op := IDLE;
  undefine next_address;
  if packet_valid then
    next_op := WRITE;
    next_address := packet_index;
  elsif active & read_next < replay_end then
    next_op := READ;
    next_address := read_next;
    read_next := read_next + 1;
  end;

  -- read data register
  if restart & KILL_ON_RESTART then
    read_valid := false;
    undefine read_data;
    undefine read_want;
  elsif macro_valid then
    read_valid := true;
    read_data := macro_data;
    read_want := macro_want;
  else
    read_valid := false;
    undefine read_data;
    undefine read_want;
  end;
  macro_valid := next_macro_valid;
  undefine macro_data;
  undefine macro_want;
  if macro_valid then
    macro_data := next_macro_data;
    macro_want := next_macro_want;
  end;
  address_op := next_op;
  undefine address_index;
  if address_op != IDLE then
    address_index := next_address;
  end;

  -- The replay ends once its last read has left the macro, so the
  -- packetizer's next flit follows the last replayed flit directly
  if active then
    if !marker_due & read_next = replay_end & address_op != READ & !macro_valid then
      active := false;
      undefine replay_first;
      undefine read_next;
      undefine replay_end;
    end;
  end;

  -- packetizer, held during a replay; a packet starts only inside the window
  packet_valid := false;
  undefine packet_index;
  if !hold then
    if packet_left > 0 then
      packet_valid := true;
      packet_index := made;
      made := made + 1;
      packet_left := packet_left - 1;
    elsif length > 0 then
      packet_valid := true;
      packet_index := made;
      made := made + 1;
      packet_left := length - 1;
    end;
  end;

  base := next_base;
  out_kind := next_out_kind;
  undefine out_index;
  if out_kind != EMPTY then
    out_index := next_out_index;
  end;

  -- link input pipeline and the far end's view
  decode_kind := input_kind;
  undefine decode_value;
  if decode_kind != NONE then
    decode_value := input_value;
  end;
  input_kind := kind;
  if kind = NONE then
    undefine input_value;
  else
    input_value := value;
    far_acked := value;
  end;
end;


startstate
begin
  input_kind := NONE;
  undefine input_value;
  decode_kind := NONE;
  undefine decode_value;
  packet_valid := false;
  undefine packet_index;
  packet_left := 0;
  made := 0;
  address_op := IDLE;
  undefine address_index;
  macro_valid := false;
  undefine macro_data;
  undefine macro_want;
  read_valid := false;
  undefine read_data;
  undefine read_want;
  undefine memory;
  out_kind := EMPTY;
  undefine out_index;
  base := 0;
  active := false;
  marker_due := false;
  undefine replay_first;
  undefine read_next;
  undefine replay_end;
  far_acked := 0;
  out_expect := 0;
  out_max := 0;
  undefine waiting;
end;

ruleset kind: Control; value: Index; length: 0..MAX_LENGTH do
  rule "clock"
    input_allowed(kind, value)
    & (length = 0 | (packet_left = 0 & made + length <= TOTAL & made + length <= base + WINDOW))
  ==>
  begin
    clock(kind, value, length);
  end;
endruleset;

invariant "window"
  made <= base + WINDOW;

liveness "every flit acknowledged" finished();
