const
  SLOTS: 2;
  SEQS: 4;            -- op numbers, modulo
  PICKS: 4 * SLOTS;   -- responses a return port can carry: slot, upper, fault
  BAD_CASE: 0;        -- nonzero enables one broken rule of the block
  ALL_SHAPES: false;  -- every op shape, or the reduced set of shape_chosen
  INPUT_GAPS: false;  -- dispatch may pause, and the crossbar may refuse the head op

type
  slot_t: 0..SLOTS-1;
  pointer_t: 0..2*SLOTS-1;      -- slot number with wrap bit
  used_t: 0..SLOTS;
  queue_t: 0..2;
  skid_t: 0..1;
  skid_count_t: 0..2;
  port_t: 0..1;
  upper_t: 0..1;
  line_t: 0..2;
  lines_t: 0..7;
  seq_t: 0..SEQS-1;
  pick_t: 0..PICKS;             -- 0 for no response
  age_t: 0..2;
  kind_t: enum { K_LOAD, K_STORE, K_FF_LOAD, K_ILLEGAL };
  phase_t: enum { CHOOSE, SHAPED };
  status_t: enum { S_OK, S_FAULT, S_ILLEGAL };

  shape_t: record
    kind: kind_t;
    near: port_t;
    lines: array[line_t] of boolean;
    holds_first: boolean;
    straddle: boolean;
  end;

  -- A line is named by its op number and its line in the op. The L1D
  -- returns that name as the line's data.

  request_t: record
    slot: slot_t;
    upper: upper_t;
    seq: seq_t;
    line: line_t;
    store: boolean;
    ff_line0: boolean;
    cut: boolean;       -- mask without the bytes of a first-fault clear
  end;

  port_r: record
    out_valid: boolean;
    out: request_t;
    count: skid_count_t;
    skid: array[skid_t] of request_t;
  end;

  table_row_t: record
    seq: seq_t;
    line: line_t;
    cut: boolean;
  end;

  return_r: record
    valid: boolean;
    slot: slot_t;
    upper: upper_t;
    fault: boolean;
    seq: seq_t;
    line: line_t;
  end;

  slot_r: record
    used: boolean;
    seq: seq_t;
    shape: shape_t;
    issued: array[line_t] of boolean;
    returned: array[line_t] of boolean;
    in_bank: array[line_t] of boolean;
    fault: array[line_t] of boolean;
    failed: boolean;
    done: boolean;
  end;

  row_t: record
    valid: boolean;
    seq: seq_t;
    line: line_t;
  end;

  read_r: record
    valid: boolean;
    seq: seq_t;
    line: line_t;
  end;

  -- Lines merged into a window half since its last fresh write

  half_r: record
    empty: boolean;
    seq: seq_t;
    lines: array[line_t] of boolean;
  end;

  block_t: record
    -- intake
    queued: queue_t;
    slots_used: used_t;
    ready_register: boolean;
    -- crack register
    tail: pointer_t;
    valid: boolean;
    op: shape_t;
    op_slot: slot_t;
    op_seq: seq_t;
    pushed: array[line_t] of boolean;
    ffr_cut: boolean;           -- first-fault state cleared
    -- request ports and micro-op tables
    port: array[port_t] of port_r;
    uop_table: array[port_t] of array[slot_t] of array[upper_t] of table_row_t;
    -- return registers and op slots
    ret: array[port_t] of return_r;
    slot: array[slot_t] of slot_r;
    -- head op, line buffer and window
    head: pointer_t;
    next: pointer_t;
    window_slot: slot_t;
    half_used: array[port_t] of boolean;
    read: array[port_t] of read_r;
    bank: array[port_t] of array[slot_t] of array[upper_t] of row_t;
    half: array[port_t] of half_r;
    -- completion
    oldest: pointer_t;
  end;

  outstanding_t: record
    valid: boolean;
    seq: seq_t;
    line: line_t;
    cut: boolean;
  end;

  record_t: record
    live: boolean;
    shape: shape_t;
    sent: array[line_t] of boolean;
    answered: array[line_t] of boolean;
    faulted: array[line_t] of boolean;
    clear_age: age_t;           -- cycles since a clearing fault was on the pins
    cleared: boolean;
    aligned: boolean;
  end;

var
  phase: phase_t;
  shape: shape_t;               -- the op that the crack register takes this cycle
  loading_now: boolean;         -- load_op() of the registers, kept for the guards
  accept_needed: boolean;       -- needs_accept() of the registers
  b: block_t;
  next_seq: seq_t;
  l1d: array[port_t] of array[slot_t] of array[upper_t] of outstanding_t;
  history: array[seq_t] of record_t;
  rob_expected: seq_t;

-- GEOMETRY

function port_of(near: port_t; line: line_t): port_t;
begin
  if line = 1 then
    return 1 - near;
  end;
  return near;
end;

function upper_of(line: line_t): upper_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function line_at(near: port_t; port: port_t; upper: upper_t): line_t;
begin
  if upper = 1 then
    return 2;
  elsif port = near then
    return 0;
  end;
  return 1;
end;

function has_line(lines: lines_t; line: line_t): boolean;
var
  rest: lines_t;
begin
  rest := lines;
  for index: line_t do
    if index = line then
      return rest % 2 = 1;
    end;
    rest := rest / 2;
  end;
  return false;
end;

function shape_ok(kind: kind_t; near: port_t; lines: lines_t; holds_first: boolean; straddle: boolean): boolean;
begin
  if lines = 0 & near = 1 then
    return false;
  end;
  switch kind
  case K_ILLEGAL:
    return lines = 0 & !holds_first & !straddle;
  case K_LOAD, K_STORE:
    return !holds_first & !straddle;
  case K_FF_LOAD:
    if has_line(lines, 2) then
      return false;
    end;
    if !has_line(lines, 1) then
      return !holds_first & !straddle;
    end;
    if !has_line(lines, 0) then
      return holds_first & !straddle;
    end;
    return !(holds_first & straddle);
  end;
  return false;
end;

-- Reduced set: a three-line load on either port, a load of line 1 alone,
-- a one-line store, and a two-line first-fault load with a straddling
-- element or with its first element in line 1.

function shape_chosen(kind: kind_t; near: port_t; lines: lines_t; holds_first: boolean; straddle: boolean): boolean;
begin
  if !shape_ok(kind, near, lines, holds_first, straddle) then
    return false;
  end;
  if ALL_SHAPES then
    return true;
  end;
  switch kind
  case K_LOAD:
    return lines = 7 | (lines = 2 & near = 0);
  case K_STORE:
    return lines = 1 & near = 0;
  case K_FF_LOAD:
    return lines = 3 & near = 0 & (straddle | holds_first);
  end;
  return false;
end;

function slot_of(pointer: pointer_t): slot_t;
begin
  return pointer % SLOTS;
end;

function is_load(slot: slot_t): boolean;
begin
  assert b.slot[slot].used "load lookup of a free op slot";
  return b.slot[slot].shape.kind = K_LOAD | b.slot[slot].shape.kind = K_FF_LOAD;
end;

function in_bank_any(slot: slot_t): boolean;
begin
  if !b.slot[slot].used then
    return false;
  end;
  for line: line_t do
    if b.slot[slot].shape.lines[line] & b.slot[slot].in_bank[line] then
      return true;
    end;
  end;
  return false;
end;

function answered(slot: slot_t): boolean;
begin
  if !b.slot[slot].done then
    return false;
  end;
  for line: line_t do
    if b.slot[slot].shape.lines[line] & b.slot[slot].issued[line] != b.slot[slot].returned[line] then
      return false;
    end;
  end;
  return true;
end;

function fault_of(slot: slot_t; line: line_t): boolean;
begin
  return b.slot[slot].shape.lines[line] & b.slot[slot].returned[line] & b.slot[slot].fault[line];
end;

-- LOAD SEARCH
-- First load at or after a pointer and before the tail. Searching from
-- the slot after the tail itself gives no defined pointer.

procedure find_load(from: pointer_t; after: boolean; var found: pointer_t);
var
  scan: pointer_t;
begin
  if after then
    if from = b.tail then
      undefine found;
      return;
    end;
    scan := (from + 1) % (2 * SLOTS);
  else
    scan := from;
  end;
  while scan != b.tail do
    if is_load(slot_of(scan)) then
      found := scan;
      return;
    end;
    scan := (scan + 1) % (2 * SLOTS);
  end;
  found := b.tail;
end;

-- ISSUE
-- Lines still to send, and whether the crack register finishes this cycle

function space(port: port_t): boolean;
begin
  return b.port[port].count <= 1;
end;

function port_idle(port: port_t): boolean;
begin
  return !b.port[port].out_valid & b.port[port].count = 0;
end;

function any_in_bank(): boolean;
begin
  for slot: slot_t do
    if in_bank_any(slot) then
      return true;
    end;
  end;
  return false;
end;

function remaining(line: line_t): boolean;
begin
  return b.valid & b.op.lines[line] & !b.pushed[line];
end;

function near_take(): boolean;
begin
  return b.valid & !any_in_bank() & space(b.op.near) & (remaining(0) | remaining(2));
end;

function far_take(): boolean;
begin
  return b.valid & !any_in_bank() & space(1 - b.op.near) & remaining(1);
end;

function finish(): boolean;
var
  near: boolean;
  far: boolean;
begin
  if !b.valid then
    return false;
  end;
  near := near_take();
  far := far_take();
  if remaining(0) & !near then
    return false;
  end;
  if remaining(2) & !(near & !remaining(0)) then
    return false;
  end;
  if remaining(1) & !far then
    return false;
  end;
  if b.op.kind = K_FF_LOAD then
    return !remaining(0) & !remaining(1) & !remaining(2) & port_idle(0) & port_idle(1);
  end;
  return true;
end;

function load_op(): boolean;
begin
  return b.queued != 0 & (!b.valid | finish());
end;

-- HEAD OP

function head_valid(): boolean;
begin
  return b.head != b.tail & is_load(slot_of(b.head));
end;

function complete(): boolean;
var
  head: slot_t;
begin
  if !head_valid() | b.read[0].valid | b.read[1].valid then
    return false;
  end;
  head := slot_of(b.head);
  if b.slot[head].failed then
    return true;
  end;
  return b.window_slot = head & answered(head) & !in_bank_any(head);
end;

function needs_accept(): boolean;
begin
  return complete() & !b.slot[slot_of(b.head)].failed;
end;

-- OUTCOME

procedure settle(slot: slot_t; var status: status_t; var cut: boolean);
var
  faulted: boolean;
begin
  cut := false;
  alias entry: b.slot[slot] do
    switch entry.shape.kind
    case K_ILLEGAL:
      status := S_ILLEGAL;
      return;
    case K_FF_LOAD:
      faulted := fault_of(slot, 0) | (fault_of(slot, 1) & entry.shape.holds_first);
      cut := fault_of(slot, 1) & !faulted;
    else
      faulted := fault_of(slot, 0) | fault_of(slot, 1) | fault_of(slot, 2);
    end;
  end;
  if faulted then
    status := S_FAULT;
  else
    status := S_OK;
  end;
end;

function seen_fault(seq: seq_t; line: line_t): boolean;
begin
  return history[seq].shape.lines[line] & history[seq].answered[line] & history[seq].faulted[line];
end;

procedure expected(seq: seq_t; var status: status_t; var cut: boolean);
begin
  cut := false;
  alias entry: history[seq] do
    if entry.shape.kind = K_ILLEGAL then
      status := S_ILLEGAL;
    elsif entry.shape.kind = K_FF_LOAD then
      if seen_fault(seq, 0) then
        status := S_FAULT;
      elsif seen_fault(seq, 1) then
        if entry.shape.holds_first then
          status := S_FAULT;
        else
          status := S_OK;
          cut := true;
        end;
      else
        status := S_OK;
      end;
    elsif seen_fault(seq, 0) | seen_fault(seq, 1) | seen_fault(seq, 2) then
      status := S_FAULT;
    else
      status := S_OK;
    end;
  end;
end;

-- WINDOW MERGE
-- A fresh write replaces the half. A merge into a half that holds another
-- op's line mixes two ops' bytes.

procedure merge(var half: half_r; fresh: boolean; seq: seq_t; line: line_t);
begin
  if fresh | half.empty then
    undefine half;
    half.empty := false;
    half.seq := seq;
    for index: line_t do
      half.lines[index] := false;
    end;
  elsif half.seq != seq then
    error "window half merges lines of two ops";
  end;
  half.lines[line] := true;
end;

-- ONE CORE CYCLE
-- Every register is computed from the registers of the cycle before.

procedure cycle(ready: array[port_t] of boolean; disp: boolean; accept: boolean; pick: array[port_t] of pick_t);
var
  o: block_t;
  take: boolean;
  loading: boolean;
  finishing: boolean;
  near: port_t;
  near_go: boolean;
  far_go: boolean;
  push: array[port_t] of boolean;
  request: array[port_t] of request_t;
  offered: array[port_t] of boolean;
  cut_now: array[port_t] of boolean;
  pin: array[port_t] of return_r;
  head: slot_t;
  target: slot_t;
  target_pointer: pointer_t;
  completing: boolean;
  advance: boolean;
  drop: boolean;
  rotate_load: boolean;
  head_found: pointer_t;
  after_head: pointer_t;
  after_next: pointer_t;
  data_line: array[port_t] of boolean;
  bypass: array[port_t] of boolean;
  bank_write: array[port_t] of boolean;
  read_valid: array[port_t] of boolean;
  read_upper: array[port_t] of upper_t;
  new_target: boolean;
  fresh: array[port_t] of boolean;
  own: line_t;
  retire: boolean;
  retire_slot: slot_t;
  status: status_t;
  cut: boolean;
  want_status: status_t;
  want_cut: boolean;
  queued_next: queue_t;
  used_next: used_t;
  line: line_t;
  seq: seq_t;
begin
  o := b;

  -- RETURN PINS

  for port: port_t do
    undefine pin[port];
    pin[port].valid := pick[port] != 0;
    if pin[port].valid then
      pin[port].slot := (pick[port] - 1) / 4;
      pin[port].upper := ((pick[port] - 1) / 2) % 2;
      pin[port].fault := (pick[port] - 1) % 2 = 1;
      pin[port].seq := l1d[port][pin[port].slot][pin[port].upper].seq;
      pin[port].line := l1d[port][pin[port].slot][pin[port].upper].line;
    end;
  end;

  -- INTAKE AND CRACK REGISTER (D0, D1)

  take := disp & o.ready_register;
  finishing := finish();
  loading := load_op();

  -- ISSUE (D2)

  for port: port_t do
    push[port] := false;
    undefine request[port];
  end;
  near_go := false;
  far_go := false;
  if o.valid then
    near := o.op.near;
    near_go := near_take();
    far_go := far_take();
    if near_go then
      if remaining(0) then
        line := 0;
      else
        line := 2;
      end;
      push[near] := true;
      request[near].line := line;
    end;
    if far_go then
      push[1 - near] := true;
      request[1 - near].line := 1;
    end;
    for port: port_t do
      if push[port] then
        alias entry: request[port] do
          entry.slot := o.op_slot;
          entry.upper := upper_of(entry.line);
          entry.seq := o.op_seq;
          entry.store := o.op.kind = K_STORE;
          entry.ff_line0 := o.op.kind = K_FF_LOAD & entry.line = 0;
          entry.cut := entry.ff_line0 & o.ffr_cut & o.op.straddle;
        end;
      end;
    end;
  end;

  -- REQUEST PORTS
  -- A waiting line 0 of a first-fault op loses the cleared bytes at the
  -- port output.

  for port: port_t do
    offered[port] := o.port[port].out_valid;
    cut_now[port] := false;
    if offered[port] then
      alias out: o.port[port].out do
        cut_now[port] := out.cut;
        if out.ff_line0 & BAD_CASE != 1 then
          if !o.valid | o.op_seq != out.seq then
            error "first-fault request offered after its op left the crack register";
          end;
          cut_now[port] := out.cut | (o.ffr_cut & o.op.straddle);
        end;

        -- micro-op table row, written in every cycle of the offer
        if l1d[port][out.slot][out.upper].valid then
          error "request offered with a tag whose response is outstanding";
        end;
        b.uop_table[port][out.slot][out.upper].seq := out.seq;
        b.uop_table[port][out.slot][out.upper].line := out.line;
        b.uop_table[port][out.slot][out.upper].cut := cut_now[port];

        -- transfer to the L1D
        if ready[port] then
          alias entry: history[out.seq] do
            if !entry.live | !entry.shape.lines[out.line] | entry.sent[out.line] then
              error "request that no op asked for";
            end;
            if out.ff_line0 & entry.shape.straddle & entry.clear_age = 2 & !cut_now[port] then
              error "request transferred under a stale first-fault mask";
            end;
            if cut_now[port] & !entry.cleared then
              error "first-fault clear acted on a request it does not own";
            end;
            entry.sent[out.line] := true;
          end;
          l1d[port][out.slot][out.upper].valid := true;
          l1d[port][out.slot][out.upper].seq := out.seq;
          l1d[port][out.slot][out.upper].line := out.line;
          l1d[port][out.slot][out.upper].cut := cut_now[port];
        end;
      end;
    end;
  end;

  -- port register: output register with a two-entry skid
  for port: port_t do
    alias next_port: b.port[port] do
      if push[port] then
        if o.port[port].count = 2 then
          error "request skid overflow";
        end;
        next_port.skid[next_port.count] := request[port];
        next_port.count := next_port.count + 1;
      end;
      if ready[port] | !o.port[port].out_valid then
        if next_port.count > 0 then
          next_port.out_valid := true;
          next_port.out := next_port.skid[0];
          if next_port.count = 2 then
            next_port.skid[0] := next_port.skid[1];
          end;
          undefine next_port.skid[next_port.count - 1];
          next_port.count := next_port.count - 1;
        else
          next_port.out_valid := false;
          undefine next_port.out;
        end;
      end;
    end;
  end;

  -- HEAD OP (R1)

  head := slot_of(o.head);
  completing := complete();
  advance := completing & (o.slot[head].failed | accept);
  if advance & isundefined(o.next) then
    error "head op leaves with no defined next pointer";
  end;
  drop := advance & o.slot[head].failed;
  rotate_load := advance & !o.slot[head].failed;
  if advance then
    target_pointer := o.next;
  else
    target_pointer := o.head;
  end;
  target := slot_of(target_pointer);

  -- every load line of the target goes into the window, any other load
  -- line into its bank
  for port: port_t do
    data_line[port] := false;
    if o.ret[port].valid then
      alias entry: o.ret[port] do
        if !o.slot[entry.slot].used then
          error "response for a free op slot";
        end;
        if entry.upper = 1 & port != o.slot[entry.slot].shape.near then
          error "upper tag on the far port";
        end;
        own := line_at(o.slot[entry.slot].shape.near, port, entry.upper);
        if !o.slot[entry.slot].shape.lines[own] | !o.slot[entry.slot].issued[own] | o.slot[entry.slot].returned[own] then
          error "response that the op slot does not expect";
        end;
        data_line[port] := !entry.fault & o.slot[entry.slot].shape.kind != K_STORE & !o.slot[entry.slot].failed;
      end;
    end;
    bypass[port] := data_line[port] & o.ret[port].slot = target;
    bank_write[port] := data_line[port] & !bypass[port];
  end;

  -- head-op reads wait while their bank takes a return
  for port: port_t do
    read_valid[port] := false;
    read_upper[port] := 0;
    if b.slot[target].used then
      for upper: upper_t do
        if !read_valid[port] & (upper = 0 | port = o.slot[target].shape.near) then
          own := line_at(o.slot[target].shape.near, port, upper);
          if o.slot[target].shape.lines[own] & o.slot[target].in_bank[own] then
            read_valid[port] := !bank_write[port];
            read_upper[port] := upper;
          end;
        end;
      end;
    end;
  end;

  -- window halves
  -- An advance starts both halves afresh, because the next load can take
  -- the leaving load's slot when the slots wrap.
  new_target := (advance & BAD_CASE != 2) | target != o.window_slot;
  for port: port_t do
    fresh[port] := new_target | !o.half_used[port];
    if bypass[port] then
      merge(b.half[port], fresh[port], o.ret[port].seq, o.ret[port].line);
    end;
    if o.read[port].valid then
      merge(b.half[port], fresh[port] & !bypass[port], o.read[port].seq, o.read[port].line);
    end;
    if new_target then
      b.half_used[port] := bypass[port] | o.read[port].valid;
    else
      b.half_used[port] := o.half_used[port] | bypass[port] | o.read[port].valid;
    end;

    -- An unused half is written fresh next time, so its old lines are dead.
    if !b.half_used[port] then
      undefine b.half[port];
      b.half[port].empty := true;
    end;
  end;
  b.window_slot := target;

  -- the aligned op takes every line that it did not fault on
  if rotate_load then
    alias entry: o.slot[head] do
      for check: line_t do
        if entry.shape.lines[check] & !entry.fault[check] then
          alias half: o.half[port_of(entry.shape.near, check)] do
            if half.empty then
              error "aligned op misses a line in the window";
            elsif half.seq != entry.seq | !half.lines[check] then
              error "aligned op misses a line in the window";
            end;
          end;
        end;
      end;
      history[entry.seq].aligned := true;
    end;
  end;

  -- line buffer rows
  for port: port_t do
    if bank_write[port] then
      alias row: b.bank[port][o.ret[port].slot][o.ret[port].upper] do
        if o.bank[port][o.ret[port].slot][o.ret[port].upper].valid then
          error "line buffer row written while it holds a line";
        end;
        row.valid := true;
        row.seq := o.ret[port].seq;
        row.line := o.ret[port].line;
      end;
    end;
    undefine b.read[port];
    b.read[port].valid := read_valid[port];
    if read_valid[port] then
      alias row: o.bank[port][target][read_upper[port]] do
        if !row.valid then
          error "line buffer read of an empty row";
        end;
        if row.seq != o.slot[target].seq | row.line != line_at(o.slot[target].shape.near, port, read_upper[port]) then
          error "line buffer row holds another line";
        end;
        b.read[port].seq := row.seq;
        b.read[port].line := row.line;
      end;
      undefine b.bank[port][target][read_upper[port]];
      b.bank[port][target][read_upper[port]].valid := false;
    end;
  end;
  if drop then
    for port: port_t do
      for upper: upper_t do
        undefine b.bank[port][head][upper];
        b.bank[port][head][upper].valid := false;
      end;
    end;
  end;

  -- head and next pointers
  find_load(o.head, false, head_found);
  find_load(o.head, true, after_head);
  if advance then
    find_load(o.next, true, after_next);
    b.head := after_head;
    if isundefined(after_next) then
      undefine b.next;
    else
      b.next := after_next;
    end;
  else
    b.head := head_found;
    if isundefined(after_head) then
      undefine b.next;
    else
      b.next := after_head;
    end;
  end;

  -- COMPLETION

  retire_slot := slot_of(o.oldest);
  retire := o.oldest != o.head & answered(retire_slot);
  if retire then
    seq := o.slot[retire_slot].seq;
    settle(retire_slot, status, cut);
    if seq != rob_expected then
      error "completion out of order";
    end;
    for check: line_t do
      if history[seq].shape.lines[check] then
        if !history[seq].sent[check] then
          error "completion before every line was requested";
        end;
        if !history[seq].answered[check] then
          error "completion before the last response";
        end;
      end;
    end;
    expected(seq, want_status, want_cut);
    if status != want_status then
      error "completion with the wrong status";
    end;
    if status = S_OK & cut != want_cut then
      error "completion with the wrong first-fault result";
    end;
    if history[seq].aligned != (status = S_OK & (history[seq].shape.kind = K_LOAD | history[seq].shape.kind = K_FF_LOAD)) then
      error "completion of a load that was not aligned, or of an op that should write nothing";
    end;
    if in_bank_any(retire_slot) then
      error "completion with a line still in the line buffer";
    end;
    undefine history[seq];
    history[seq].live := false;
    rob_expected := (rob_expected + 1) % SEQS;
    b.oldest := (o.oldest + 1) % (2 * SLOTS);
  end;

  -- OP SLOTS

  for slot: slot_t do
    alias entry: b.slot[slot] do
      if o.slot[slot].used then
        if o.valid & o.op_slot = slot then
          for check: line_t do
            if push[port_of(o.op.near, check)] & request[port_of(o.op.near, check)].line = check then
              entry.issued[check] := true;
            end;
          end;
          if finishing then
            entry.done := true;
          end;
        end;
        for port: port_t do
          if o.ret[port].valid & o.ret[port].slot = slot then
            own := line_at(o.slot[slot].shape.near, port, o.ret[port].upper);
            entry.returned[own] := true;
            entry.fault[own] := o.ret[port].fault;
            if o.ret[port].fault then
              if o.slot[slot].shape.kind != K_FF_LOAD | own = 0 | o.slot[slot].shape.holds_first then
                entry.failed := true;
              end;
            end;
            if bank_write[port] then
              entry.in_bank[own] := true;
            end;
          end;
          if read_valid[port] & target = slot then
            entry.in_bank[line_at(o.slot[slot].shape.near, port, read_upper[port])] := false;
          end;
        end;
        if drop & head = slot then
          for check: line_t do
            if entry.shape.lines[check] then
              entry.in_bank[check] := false;
            end;
          end;
        end;
      end;
      if retire & retire_slot = slot then
        undefine entry;
        entry.used := false;
      end;
    end;
  end;

  -- RETURN CAPTURE (R0)
  -- The micro-op table is read with the tag from the pins.

  for port: port_t do
    undefine b.ret[port];
    b.ret[port].valid := pin[port].valid;
    if pin[port].valid then
      alias entry: pin[port] do
        alias row: o.uop_table[port][entry.slot][entry.upper] do
          if isundefined(row.seq) then
            error "response read an unwritten micro-op table row";
          end;
          if row.seq != entry.seq | row.line != entry.line | row.cut != l1d[port][entry.slot][entry.upper].cut then
            error "micro-op table row holds another request's mask";
          end;
        end;
        -- A row is dead once read, so it is undefined to merge states.
        undefine b.uop_table[port][entry.slot][entry.upper];
        b.ret[port].slot := entry.slot;
        b.ret[port].upper := entry.upper;
        b.ret[port].fault := entry.fault;
        if !entry.fault then
          b.ret[port].seq := entry.seq;
          b.ret[port].line := entry.line;
        end;
      end;
    end;
  end;

  -- L1D: responses leave, and the first-fault clock starts
  for seq_index: seq_t do
    if history[seq_index].live & history[seq_index].clear_age = 1 then
      history[seq_index].clear_age := 2;
    end;
  end;
  for port: port_t do
    if pin[port].valid then
      alias entry: history[pin[port].seq] do
        entry.answered[pin[port].line] := true;
        entry.faulted[pin[port].line] := pin[port].fault;
        if entry.shape.kind = K_FF_LOAD & pin[port].fault & pin[port].line = 1 & !entry.shape.holds_first then
          entry.cleared := true;
          entry.clear_age := 1;
        end;
      end;
      undefine l1d[port][pin[port].slot][pin[port].upper];
      l1d[port][pin[port].slot][pin[port].upper].valid := false;
    end;
  end;

  -- CRACK REGISTER AND FIRST-FAULT STATE

  b.valid := loading | (o.valid & !finishing);
  if loading then
    b.tail := (o.tail + 1) % (2 * SLOTS);
    b.op := shape;
    b.op_slot := slot_of(o.tail);
    b.op_seq := next_seq;
    for check: line_t do
      b.pushed[check] := false;
    end;
    b.ffr_cut := false;
    if o.slot[slot_of(o.tail)].used then
      error "op slot allocated while in use";
    end;
    alias entry: b.slot[slot_of(o.tail)] do
      entry.used := true;
      entry.seq := next_seq;
      entry.shape := shape;
      for check: line_t do
        if shape.lines[check] then
          entry.issued[check] := false;
          entry.returned[check] := false;
          entry.in_bank[check] := false;
          entry.fault[check] := false;
        end;
      end;
      entry.failed := false;
      entry.done := false;
    end;
    alias entry: history[next_seq] do
      if entry.live then
        error "op number in use twice";
      end;
      entry.live := true;
      entry.shape := shape;
      for check: line_t do
        if shape.lines[check] then
          entry.sent[check] := false;
          entry.answered[check] := false;
          entry.faulted[check] := false;
        end;
      end;
      entry.clear_age := 0;
      entry.cleared := false;
      entry.aligned := false;
    end;
    next_seq := (next_seq + 1) % SEQS;
  elsif b.valid then
    for port: port_t do
      if push[port] then
        b.pushed[request[port].line] := true;
      end;
    end;
    if o.op.kind = K_FF_LOAD & !o.op.holds_first then
      for port: port_t do
        if o.ret[port].valid & o.ret[port].fault & o.ret[port].slot = o.op_slot & o.ret[port].upper = 0 & port != o.op.near then
          b.ffr_cut := true;
        end;
      end;
    end;
  else
    undefine b.op;
    undefine b.op_slot;
    undefine b.op_seq;
    undefine b.pushed;
    undefine b.ffr_cut;
  end;

  -- INTAKE QUEUE AND READY

  queued_next := o.queued;
  if take then
    queued_next := queued_next + 1;
  end;
  if loading then
    queued_next := queued_next - 1;
  end;
  used_next := o.slots_used;
  if loading then
    used_next := used_next + 1;
  end;
  if retire then
    used_next := used_next - 1;
  end;
  b.queued := queued_next;
  b.slots_used := used_next;
  b.ready_register := queued_next <= 1 & used_next + queued_next <= SLOTS - 1;

  loading_now := load_op();
  accept_needed := needs_accept();
end;

-- OP SHAPE
-- The op that the crack register takes is chosen in the cycle it is taken.

ruleset kind: kind_t; near: port_t; lines: lines_t; holds_first: boolean; straddle: boolean do
  rule "crack"
    phase = CHOOSE & loading_now & shape_chosen(kind, near, lines, holds_first, straddle)
  ==>
  begin
    shape.kind := kind;
    shape.near := near;
    for line: line_t do
      shape.lines[line] := has_line(lines, line);
    end;
    if kind = K_FF_LOAD then
      shape.holds_first := holds_first;
      shape.straddle := straddle;
    end;
    phase := SHAPED;
  end;
end;

-- CLOCK
-- Inputs of the cycle: request ready per port, an offered op, the crossbar
-- taking the head op, and a response per return port.

ruleset ready0: boolean; ready1: boolean; disp: boolean; accept: boolean; pick0: pick_t; pick1: pick_t do
  rule "cycle"
    (phase = SHAPED | (phase = CHOOSE & !loading_now))
    & (ready0 | b.port[0].out_valid)
    & (ready1 | b.port[1].out_valid)
    & (!disp | b.ready_register)
    & (disp | !b.ready_register | INPUT_GAPS)
    & (accept | accept_needed)
    & (accept | INPUT_GAPS)
    & (pick0 = 0 | l1d[0][(pick0 - 1) / 4][((pick0 - 1) / 2) % 2].valid)
    & (pick1 = 0 | l1d[1][(pick1 - 1) / 4][((pick1 - 1) / 2) % 2].valid)
  ==>
  var
    ready: array[port_t] of boolean;
    pick: array[port_t] of pick_t;
  begin
    ready[0] := ready0;
    ready[1] := ready1;
    pick[0] := pick0;
    pick[1] := pick1;
    cycle(ready, disp, accept, pick);
    undefine shape;
    phase := CHOOSE;
  end;
end;

startstate
begin
  phase := CHOOSE;
  undefine shape;
  undefine b;
  b.queued := 0;
  b.slots_used := 0;
  b.ready_register := true;
  b.tail := 0;
  b.valid := false;
  for port: port_t do
    b.port[port].out_valid := false;
    b.port[port].count := 0;
    b.ret[port].valid := false;
    b.half_used[port] := false;
    b.read[port].valid := false;
    b.half[port].empty := true;
    for slot: slot_t do
      for upper: upper_t do
        b.bank[port][slot][upper].valid := false;
        undefine l1d[port][slot][upper];
        l1d[port][slot][upper].valid := false;
      end;
    end;
  end;
  for slot: slot_t do
    b.slot[slot].used := false;
  end;
  b.head := 0;
  b.window_slot := 0;
  b.oldest := 0;
  next_seq := 0;
  rob_expected := 0;
  for seq: seq_t do
    undefine history[seq];
    history[seq].live := false;
  end;
  loading_now := false;
  accept_needed := false;
end;

-- OWNERSHIP

invariant "outstanding tag belongs to its op slot"
  forall port: port_t do forall slot: slot_t do forall upper: upper_t do
    l1d[port][slot][upper].valid ->
      (b.slot[slot].used & b.slot[slot].seq = l1d[port][slot][upper].seq)
  end end end;

invariant "line buffer row belongs to its op slot"
  forall port: port_t do forall slot: slot_t do forall upper: upper_t do
    b.bank[port][slot][upper].valid ->
      (b.slot[slot].used & b.slot[slot].seq = b.bank[port][slot][upper].seq
       & b.slot[slot].in_bank[line_at(b.slot[slot].shape.near, port, upper)])
  end end end;
