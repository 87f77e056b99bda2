const
  SLOTS: 2;
  DEPTH: 2;           -- requests waiting on one port
  SEQS: 4;            -- op numbers, modulo
  BAD_CASE: 0;        -- nonzero enables one broken rule of the block

type
  slot_t: 0..SLOTS-1;
  used_t: 0..SLOTS;
  port_t: 0..1;
  upper_t: 0..1;
  line_t: 0..2;
  lines_t: 0..7;      -- one bit per line of the op
  seq_t: 0..SEQS-1;
  entry_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  kind_t: enum { K_LOAD, K_STORE, K_FF_LOAD, K_ILLEGAL };
  phase_t: enum { FREE, ISSUE, WAIT };
  status_t: enum { S_OK, S_FAULT, S_ILLEGAL };

  -- A line is named by its op number and its line in the op, so that a
  -- response carries the identity of the line that was requested.

  request_t: record
    slot: slot_t;
    upper: upper_t;
    seq: seq_t;
    line: line_t;
    store: boolean;
    ff_line0: boolean;
    cut: boolean;     -- the mask has lost the bytes of a first-fault clear
  end;

  channel_t: record
    count: count_t;
    entry: array[entry_t] of request_t;
  end;

  outstanding_t: record
    valid: boolean;
    seq: seq_t;
    line: line_t;
  end;

  op_t: record
    phase: phase_t;
    seq: seq_t;
    kind: kind_t;
    near: port_t;     -- port of lines 0 and 2
    lines: array[line_t] of boolean;
    pushed: array[line_t] of boolean;
    back: array[line_t] of boolean;
    fault: array[line_t] of boolean;
    holds_first: boolean;   -- line 1 holds a byte of the first active element
    straddle: boolean;      -- a clear from line 1 also removes bytes of line 0
    cleared: boolean;
  end;

  -- What the L1D and the ROB know of each op, kept apart from the block

  record_t: record
    live: boolean;
    kind: kind_t;
    lines: array[line_t] of boolean;
    holds_first: boolean;
    straddle: boolean;
    sent: array[line_t] of boolean;
    answered: array[line_t] of boolean;
    faulted: array[line_t] of boolean;
    cleared: boolean;       -- a fault beyond the first active element came back
  end;

var
  op: array[slot_t] of op_t;
  oldest: slot_t;
  used: used_t;
  next_seq: seq_t;
  channel: array[port_t] of channel_t;
  l1d: array[port_t] of array[slot_t] of array[upper_t] of outstanding_t;
  rob_expected: seq_t;
  history: array[seq_t] of record_t;

-- LINE GEOMETRY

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
  switch kind
  case K_ILLEGAL:
    return near = 0 & lines = 0 & !holds_first & !straddle;
  case K_LOAD, K_STORE:
    return !holds_first & !straddle;
  case K_FF_LOAD:
    -- One register spans at most two lines. Line 1 alone holds the first
    -- element, and only an element that straddles both lines is cut from
    -- line 0.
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

function slot_after(slot: slot_t): slot_t;
begin
  return (slot + 1) % SLOTS;
end;

-- Every op older than this one has pushed all its lines of this port.

function older_pushed(slot: slot_t; port: port_t): boolean;
var
  scan: slot_t;
begin
  scan := oldest;
  while scan != slot do
    for line: line_t do
      if op[scan].lines[line] & port_of(op[scan].near, line) = port & !op[scan].pushed[line] then
        return false;
      end;
    end;
    scan := slot_after(scan);
  end;
  return true;
end;

function none_pushed(slot: slot_t): boolean;
begin
  for line: line_t do
    if op[slot].lines[line] & op[slot].pushed[line] then
      return false;
    end;
  end;
  return true;
end;

function all_pushed(slot: slot_t): boolean;
begin
  for line: line_t do
    if op[slot].lines[line] & !op[slot].pushed[line] then
      return false;
    end;
  end;
  return true;
end;

function all_back(slot: slot_t): boolean;
begin
  for line: line_t do
    if op[slot].lines[line] & op[slot].pushed[line] & !op[slot].back[line] then
      return false;
    end;
  end;
  return true;
end;

function faulted_line(slot: slot_t; line: line_t): boolean;
begin
  return op[slot].lines[line] & op[slot].back[line] & op[slot].fault[line];
end;

function seen_fault(seq: seq_t; line: line_t): boolean;
begin
  return history[seq].lines[line] & history[seq].answered[line] & history[seq].faulted[line];
end;

-- OUTCOME AS THE BLOCK SETTLES IT

procedure settle(slot: slot_t; var status: status_t; var cut: boolean);
var
  faulted: boolean;
begin
  cut := false;
  switch op[slot].kind
  case K_ILLEGAL:
    status := S_ILLEGAL;
    return;
  case K_FF_LOAD:
    faulted := faulted_line(slot, 0) | (faulted_line(slot, 1) & op[slot].holds_first);
    cut := faulted_line(slot, 1) & !faulted;
  else
    faulted := faulted_line(slot, 0) | faulted_line(slot, 1) | faulted_line(slot, 2);
  end;
  if faulted then
    status := S_FAULT;
  else
    status := S_OK;
  end;
end;

-- OUTCOME AS THE SPECIFICATION STATES IT
-- The lowest faulting line decides a first-fault load. Line 0, when it is
-- requested, holds the first active byte.

procedure expected(seq: seq_t; var status: status_t; var cut: boolean);
begin
  cut := false;
  alias entry: history[seq] do
    if entry.kind = K_ILLEGAL then
      status := S_ILLEGAL;
    elsif entry.kind = K_FF_LOAD then
      if seen_fault(seq, 0) then
        status := S_FAULT;
      elsif seen_fault(seq, 1) then
        if entry.holds_first then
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

procedure free_slot(slot: slot_t);
begin
  undefine op[slot];
  op[slot].phase := FREE;
end;

-- RESPONSE AT THE BLOCK
-- A response that the slot does not expect is an error.

procedure take_response(port: port_t; slot: slot_t; upper: upper_t; seq: seq_t; line: line_t; fault: boolean);
var
  own: line_t;
begin
  alias entry: op[slot] do
    if entry.phase = FREE then
      error "response for a free op slot";
    end;
    if upper = 1 then
      if port != entry.near then
        error "response with an upper tag on the far port";
      end;
      own := 2;
    elsif port = entry.near then
      own := 0;
    else
      own := 1;
    end;
    if !entry.pushed[own] then
      error "response to a line that was not requested";
    end;
    if entry.back[own] then
      error "second response to one request";
    end;
    if entry.seq != seq | own != line then
      error "returned line lands in another line's place";
    end;
    entry.back[own] := true;
    entry.fault[own] := fault;

    -- A fault on line 1 beyond the first active element clears the
    -- first-fault state, also in the op's requests that still wait.

    if entry.kind = K_FF_LOAD & fault & own = 1 & !entry.holds_first then
      entry.cleared := true;
      if BAD_CASE != 1 then
        for other: port_t do
          for index: entry_t do
            if index < channel[other].count then
              if channel[other].entry[index].slot = slot & channel[other].entry[index].ff_line0 then
                channel[other].entry[index].cut := entry.straddle;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- DISPATCH

ruleset kind: kind_t; near: port_t; lines: lines_t; holds_first: boolean; straddle: boolean do
  rule "dispatch"
    used < SLOTS & shape_ok(kind, near, lines, holds_first, straddle)
  ==>
  var
    slot: slot_t;
  begin
    slot := (oldest + used) % SLOTS;
    assert op[slot].phase = FREE "op slot taken twice";
    alias entry: op[slot] do
      entry.seq := next_seq;
      entry.kind := kind;
      entry.near := near;
      for line: line_t do
        entry.lines[line] := has_line(lines, line);
        if entry.lines[line] then
          entry.pushed[line] := false;
          entry.back[line] := false;
          entry.fault[line] := false;
        end;
      end;
      if kind = K_FF_LOAD then
        entry.holds_first := holds_first;
        entry.straddle := straddle;
        entry.cleared := false;
      end;
      if lines = 0 then
        entry.phase := WAIT;
      else
        entry.phase := ISSUE;
      end;
    end;
    alias entry: history[next_seq] do
      assert !entry.live "op number in use twice";
      entry.live := true;
      entry.kind := kind;
      for line: line_t do
        entry.lines[line] := has_line(lines, line);
        if entry.lines[line] then
          entry.sent[line] := false;
          entry.answered[line] := false;
          entry.faulted[line] := false;
        end;
      end;
      if kind = K_FF_LOAD then
        entry.holds_first := holds_first;
        entry.straddle := straddle;
        entry.cleared := false;
      end;
    end;
    used := used + 1;
    next_seq := (next_seq + 1) % SEQS;
  end;
end;

-- REQUESTS
-- Each port carries its requests in op order, and an op's requests on one
-- port in ascending address. A first-fault load starts only on two empty
-- ports.

ruleset slot: slot_t; line: line_t do
  rule "push request"
    op[slot].phase = ISSUE
    & op[slot].lines[line]
    & !op[slot].pushed[line]
    & channel[port_of(op[slot].near, line)].count < DEPTH
    & older_pushed(slot, port_of(op[slot].near, line))
    & (line != 2 | !op[slot].lines[0] | op[slot].pushed[0])
    & (op[slot].kind != K_FF_LOAD | !none_pushed(slot) | (channel[0].count = 0 & channel[1].count = 0))
  ==>
  var
    port: port_t;
  begin
    port := port_of(op[slot].near, line);
    alias entry: channel[port].entry[channel[port].count] do
      entry.slot := slot;
      entry.upper := upper_of(line);
      entry.seq := op[slot].seq;
      entry.line := line;
      entry.store := op[slot].kind = K_STORE;
      entry.ff_line0 := op[slot].kind = K_FF_LOAD & line = 0;
      entry.cut := entry.ff_line0 & op[slot].cleared & op[slot].straddle;
    end;
    channel[port].count := channel[port].count + 1;
    op[slot].pushed[line] := true;
    if all_pushed(slot) then
      op[slot].phase := WAIT;
    end;
  end;
end;

-- TRANSFER TO THE L1D
-- The L1D holds its ready low for any time, so this rule may wait.

ruleset port: port_t do
  rule "request transfer"
    channel[port].count > 0
  ==>
  var
    head: request_t;
  begin
    head := channel[port].entry[0];
    for index: entry_t do
      if index + 1 < channel[port].count then
        channel[port].entry[index] := channel[port].entry[index + 1];
      end;
    end;
    undefine channel[port].entry[channel[port].count - 1];
    channel[port].count := channel[port].count - 1;

    alias pending: l1d[port][head.slot][head.upper] do
      if pending.valid then
        error "tag reused on a port before its response";
      end;
      pending.valid := true;
      pending.seq := head.seq;
      pending.line := head.line;
    end;

    alias entry: history[head.seq] do
      if !entry.live | !entry.lines[head.line] | entry.sent[head.line] then
        error "request that no op asked for";
      end;
      if head.ff_line0 & entry.cleared & entry.straddle & !head.cut then
        error "request transferred under a stale first-fault mask";
      end;
      if head.cut & !entry.cleared then
        error "first-fault clear acted on a request it does not own";
      end;
      entry.sent[head.line] := true;
    end;
  end;
end;

-- RESPONSES
-- Any outstanding request can be answered next, with or without a fault.

ruleset port: port_t; slot: slot_t; upper: upper_t; fault: boolean do
  rule "response"
    l1d[port][slot][upper].valid
  ==>
  var
    seq: seq_t;
    line: line_t;
  begin
    seq := l1d[port][slot][upper].seq;
    line := l1d[port][slot][upper].line;
    undefine l1d[port][slot][upper];
    l1d[port][slot][upper].valid := false;

    alias entry: history[seq] do
      entry.answered[line] := true;
      entry.faulted[line] := fault;
      if entry.kind = K_FF_LOAD & fault & line = 1 & !entry.holds_first then
        entry.cleared := true;
      end;
    end;

    take_response(port, slot, upper, seq, line, fault);
  end;
end;

-- COMPLETION
-- The oldest op completes once all its requests are out and answered.

rule "complete"
  used > 0
  & op[oldest].phase = WAIT
  & all_back(oldest)
==>
var
  status: status_t;
  cut: boolean;
  want_status: status_t;
  want_cut: boolean;
  seq: seq_t;
begin
  seq := op[oldest].seq;
  settle(oldest, status, cut);

  -- ROB
  if seq != rob_expected then
    error "completion out of order";
  end;
  alias entry: history[seq] do
    for line: line_t do
      if entry.lines[line] then
        if !entry.sent[line] then
          error "completion before every line was requested";
        end;
        if !entry.answered[line] then
          error "completion before the last response";
        end;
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

  undefine history[seq];
  history[seq].live := false;
  rob_expected := (rob_expected + 1) % SEQS;
  free_slot(oldest);
  oldest := slot_after(oldest);
  if BAD_CASE != 2 then
    used := used - 1;
  end;
end;

startstate
begin
  for slot: slot_t do
    free_slot(slot);
  end;
  oldest := 0;
  used := 0;
  next_seq := 0;
  rob_expected := 0;
  for port: port_t do
    undefine channel[port];
    channel[port].count := 0;
    for slot: slot_t do
      for upper: upper_t do
        undefine l1d[port][slot][upper];
        l1d[port][slot][upper].valid := false;
      end;
    end;
  end;
  for seq: seq_t do
    undefine history[seq];
    history[seq].live := false;
  end;
end;

-- OWNERSHIP

invariant "outstanding tag belongs to a live request"
  forall port: port_t do forall slot: slot_t do forall upper: upper_t do
    l1d[port][slot][upper].valid ->
      (op[slot].phase != FREE & op[slot].seq = l1d[port][slot][upper].seq)
  end end end;
