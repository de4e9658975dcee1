-- command path rules, each switched off alone by model-faults
const
  ORDER_AT_ACCEPT: true;
  STORE_BEFORE_HEAD: true;
  CREDIT_CHECK: true;
  STORE_ROOM_CHECK: true;
  ORDER_ROOM_CHECK: true;
  STREAM_CREDIT_CHECK: true;
  ADVANCE_ON_LAST: true;
  COMMAND_CREDIT_RESET: true;
  ORDER_QUEUE_RESET: true;

-- reset in traffic, off in the run without reset
const
  RESET_IN_TRAFFIC: true;

-- sizes
const
  PARTITIONS: 2;
  CELLS: 2;
  STORE_DEPTH: 2;
  STREAM_REGISTERS: 2;
  ORDER_DEPTH: 2;
  BUFFER_DEPTH: 2;
  COMMANDS: 4;

type
  -- source PARTITIONS is the halo reader
  source_t: 0..PARTITIONS;
  output_t: 0..1;
  cell_t: 0..CELLS-1;
  index_t: 0..CELLS-1;

  -- one entry of slack in each counted structure lets its invariant fail
  store_index_t: 0..STORE_DEPTH;
  store_count_t: 0..STORE_DEPTH+1;
  register_index_t: 0..STREAM_REGISTERS;
  register_count_t: 0..STREAM_REGISTERS+1;
  credit_t: 0..STREAM_REGISTERS;
  order_index_t: 0..ORDER_DEPTH+1;
  order_count_t: 0..ORDER_DEPTH+2;
  buffer_index_t: 0..BUFFER_DEPTH;
  buffer_count_t: 0..BUFFER_DEPTH+1;
  stream_credit_t: 0..BUFFER_DEPTH;
  ghost_index_t: 0..COMMANDS-1;
  ghost_count_t: 0..COMMANDS;

  command_t: record
    source: source_t;
    output: output_t;
    cell: cell_t;
  end;

  store_t: record
    count: store_count_t;
    cells: array [store_index_t] of cell_t;
  end;

  -- register 0 streams, the others hold the next commands
  registers_t: record
    count: register_count_t;
    cells: array [register_index_t] of cell_t;
    sent: index_t;
  end;

  transfer_t: record
    cell: cell_t;
    index: index_t;
  end;

  buffer_t: record
    count: buffer_count_t;
    entries: array [buffer_index_t] of transfer_t;
  end;

  -- entry 0 is the cell in progress
  order_t: record
    count: order_count_t;
    sources: array [order_index_t] of source_t;
  end;

  accepted_t: record
    source: source_t;
    cell: cell_t;
  end;

  ghost_t: record
    count: ghost_count_t;
    entries: array [ghost_index_t] of accepted_t;
  end;

var
  -- command input
  head_valid: boolean;
  head: command_t;
  skid_valid: boolean;
  skid: command_t;

  -- stores, turns and command credits
  stores: array [source_t] of array [output_t] of store_t;
  priority: array [source_t] of output_t;
  credits: array [source_t] of array [output_t] of credit_t;
  order: array [output_t] of order_t;

  -- partitions and halo reader
  registers: array [source_t] of array [output_t] of registers_t;
  credits_to_return: array [source_t] of array [output_t] of credit_t;
  stream_credits: array [source_t] of array [output_t] of stream_credit_t;

  -- stream buffers at the top
  buffers: array [source_t] of array [output_t] of buffer_t;
  stream_credits_owed: array [source_t] of array [output_t] of stream_credit_t;

  -- bounds on the environment
  commands_left: 0..COMMANDS;

  -- reset
  in_reset: boolean;
  reset_allowed: boolean;

  -- checks
  accepted: array [output_t] of ghost_t;
  delivered: array [output_t] of index_t;

-- cell c has c + 1 records
function last_index(c: cell_t): index_t;
begin
  return c;
end;

function order_room(k: output_t): boolean;
begin
  return order[k].count < ORDER_DEPTH + 1 | !ORDER_ROOM_CHECK;
end;

function head_open(): boolean;
begin
  return head_valid & order_room(head.output);
end;

function head_for(s: source_t; k: output_t): boolean;
begin
  return head_open() & head.source = s & head.output = k;
end;

function credit_ok(s: source_t; k: output_t): boolean;
begin
  return credits[s][k] > 0 | !CREDIT_CHECK;
end;

function ready(s: source_t; k: output_t): boolean;
begin
  -- an order recorded at issue needs room at issue
  if !ORDER_AT_ACCEPT & !order_room(k) then
    return false;
  end;
  return credit_ok(s, k) & (stores[s][k].count > 0 | head_for(s, k));
end;

function wins(s: source_t; k: output_t): boolean;
begin
  return !ready(s, 1 - k) | priority[s] = k;
end;

function head_goes_straight(s: source_t; k: output_t): boolean;
begin
  return head_for(s, k) & (stores[s][k].count = 0 | !STORE_BEFORE_HEAD);
end;

function head_issues_now(): boolean;
begin
  return head_goes_straight(head.source, head.output)
         & ready(head.source, head.output) & wins(head.source, head.output);
end;

procedure push_order(k: output_t; s: source_t);
begin
  order[k].sources[order[k].count] := s;
  order[k].count := order[k].count + 1;
end;

procedure pop_order(k: output_t);
begin
  for i: order_index_t do
    if i + 1 < order[k].count then
      order[k].sources[i] := order[k].sources[i + 1];
    end;
  end;
  order[k].count := order[k].count - 1;
  undefine order[k].sources[order[k].count];
end;

procedure head_leaves();
begin
  if ORDER_AT_ACCEPT then
    push_order(head.output, head.source);
  end;
  head := skid;
  head_valid := skid_valid;
  undefine skid;
  skid_valid := false;
  if !head_valid then
    undefine head;
  end;
end;

procedure clear_order(k: output_t);
begin
  undefine order[k];
  order[k].count := 0;
end;

procedure clear_path();
begin
  undefine head;
  head_valid := false;
  undefine skid;
  skid_valid := false;
  for s: source_t do
    priority[s] := 0;
    for k: output_t do
      undefine stores[s][k];
      stores[s][k].count := 0;
      if COMMAND_CREDIT_RESET then
        credits[s][k] := (s = PARTITIONS ? STREAM_REGISTERS : 0);
      end;
      undefine registers[s][k];
      registers[s][k].count := 0;
      registers[s][k].sent := 0;
      credits_to_return[s][k] := 0;
      stream_credits[s][k] := 0;
      undefine buffers[s][k];
      buffers[s][k].count := 0;
      stream_credits_owed[s][k] := 0;
    end;
  end;
  for k: output_t do
    if ORDER_QUEUE_RESET then
      clear_order(k);
    end;
    undefine accepted[k];
    accepted[k].count := 0;
    delivered[k] := 0;
  end;
end;

-- after reset the partitions return their stream registers and the top its buffers
procedure return_credits();
begin
  for s: source_t do
    for k: output_t do
      if s < PARTITIONS then
        credits_to_return[s][k] := STREAM_REGISTERS;
      end;
      stream_credits_owed[s][k] := BUFFER_DEPTH;
    end;
  end;
end;

startstate "every credit returned"
begin
  for k: output_t do
    clear_order(k);
  end;
  clear_path();
  for s: source_t do
    for k: output_t do
      credits[s][k] := STREAM_REGISTERS;
      stream_credits[s][k] := BUFFER_DEPTH;
    end;
  end;
  commands_left := COMMANDS;
  in_reset := false;
  reset_allowed := RESET_IN_TRAFFIC;
end;

-- command input
ruleset s: source_t; k: output_t; c: cell_t do
  rule "command accepted"
    !in_reset & !skid_valid & commands_left > 0
  ==>
  var
    command: command_t;
  begin
    commands_left := commands_left - 1;
    command.source := s;
    command.output := k;
    command.cell := c;
    if head_valid then
      skid := command;
      skid_valid := true;
    else
      head := command;
      head_valid := true;
    end;
    accepted[k].entries[accepted[k].count].source := s;
    accepted[k].entries[accepted[k].count].cell := c;
    accepted[k].count := accepted[k].count + 1;
  end;
end;

-- issue, from the head or the store head
ruleset s: source_t; k: output_t do
  rule "command issues"
    !in_reset & ready(s, k) & wins(s, k)
  ==>
  var
    c: cell_t;
  begin
    if ready(s, 1 - k) then
      priority[s] := 1 - k;
    end;

    if head_goes_straight(s, k) then
      c := head.cell;
      head_leaves();
    else
      c := stores[s][k].cells[0];
      for i: store_index_t do
        if i + 1 < stores[s][k].count then
          stores[s][k].cells[i] := stores[s][k].cells[i + 1];
        end;
      end;
      stores[s][k].count := stores[s][k].count - 1;
      undefine stores[s][k].cells[stores[s][k].count];
    end;

    if !ORDER_AT_ACCEPT then
      push_order(k, s);
    end;
    if credits[s][k] > 0 then
      credits[s][k] := credits[s][k] - 1;
    end;
    registers[s][k].cells[registers[s][k].count] := c;
    registers[s][k].count := registers[s][k].count + 1;
  end;
end;

rule "head enters its store"
  !in_reset & head_open() & !head_issues_now()
  & (stores[head.source][head.output].count < STORE_DEPTH | !STORE_ROOM_CHECK)
==>
var
  s: source_t;
  k: output_t;
begin
  s := head.source;
  k := head.output;
  stores[s][k].cells[stores[s][k].count] := head.cell;
  stores[s][k].count := stores[s][k].count + 1;
  head_leaves();
end;

-- credits owed after reset, each loop in one step
rule "partitions return their command credits"
  !in_reset & exists s: source_t do exists k: output_t do
    credits_to_return[s][k] > 0
  end end
==>
begin
  for s: source_t do
    for k: output_t do
      credits[s][k] := credits[s][k] + credits_to_return[s][k];
      credits_to_return[s][k] := 0;
    end;
  end;
end;

rule "top returns its stream credits"
  !in_reset & exists s: source_t do exists k: output_t do
    stream_credits_owed[s][k] > 0
  end end
==>
begin
  for s: source_t do
    for k: output_t do
      stream_credits[s][k] := stream_credits[s][k] + stream_credits_owed[s][k];
      stream_credits_owed[s][k] := 0;
    end;
  end;
end;

-- stream register 0 sends one record a step
ruleset s: source_t; k: output_t do
  rule "stream sends a record"
    !in_reset & registers[s][k].count > 0
    & (stream_credits[s][k] > 0 | !STREAM_CREDIT_CHECK)
  ==>
  var
    t: transfer_t;
  begin
    t.cell := registers[s][k].cells[0];
    t.index := registers[s][k].sent;
    buffers[s][k].entries[buffers[s][k].count] := t;
    buffers[s][k].count := buffers[s][k].count + 1;
    if stream_credits[s][k] > 0 then
      stream_credits[s][k] := stream_credits[s][k] - 1;
    end;

    if t.index = last_index(t.cell) then
      for i: register_index_t do
        if i + 1 < registers[s][k].count then
          registers[s][k].cells[i] := registers[s][k].cells[i + 1];
        end;
      end;
      registers[s][k].count := registers[s][k].count - 1;
      undefine registers[s][k].cells[registers[s][k].count];
      registers[s][k].sent := 0;
      credits[s][k] := credits[s][k] + 1;
    else
      registers[s][k].sent := t.index + 1;
    end;
  end;
end;

-- output, whole cells from the buffer its order queue selects
ruleset k: output_t do
  rule "output takes a record"
    !in_reset & order[k].count > 0
    & buffers[order[k].sources[0]][k].count > 0
  ==>
  var
    s: source_t;
    t: transfer_t;
    expected: accepted_t;
  begin
    s := order[k].sources[0];
    t := buffers[s][k].entries[0];
    for i: buffer_index_t do
      if i + 1 < buffers[s][k].count then
        buffers[s][k].entries[i] := buffers[s][k].entries[i + 1];
      end;
    end;
    buffers[s][k].count := buffers[s][k].count - 1;
    undefine buffers[s][k].entries[buffers[s][k].count];
    stream_credits[s][k] := stream_credits[s][k] + 1;

    assert accepted[k].count > 0 "each output follows the sources of its commands";
    expected := accepted[k].entries[0];
    if delivered[k] > 0 then
      assert s = expected.source & t.cell = expected.cell & t.index = delivered[k]
        "each output returns whole cells";
    else
      assert t.index = 0 "each output returns whole cells";
      assert s = expected.source "each output follows the sources of its commands";
      assert t.cell = expected.cell "each output follows the cells of its commands";
    end;

    if t.index = last_index(t.cell) then
      for i: ghost_index_t do
        if i + 1 < accepted[k].count then
          accepted[k].entries[i] := accepted[k].entries[i + 1];
        end;
      end;
      accepted[k].count := accepted[k].count - 1;
      undefine accepted[k].entries[accepted[k].count];
      delivered[k] := 0;
    else
      delivered[k] := t.index + 1;
    end;

    if t.index = last_index(t.cell) | !ADVANCE_ON_LAST then
      pop_order(k);
    end;
  end;
end;

-- reset in mid traffic, once
rule "reset"
  reset_allowed & !in_reset
==>
begin
  clear_path();
  in_reset := true;
  reset_allowed := false;
end;

rule "leave reset"
  in_reset
==>
begin
  in_reset := false;
  return_credits();
end;

-- bounds
invariant "no store holds more than two commands"
  forall s: source_t do forall k: output_t do
    stores[s][k].count <= STORE_DEPTH
  end end;

invariant "no source streams more than two commands of an output"
  forall s: source_t do forall k: output_t do
    registers[s][k].count <= STREAM_REGISTERS
  end end;

invariant "no order queue holds more than its depth"
  forall k: output_t do
    order[k].count <= ORDER_DEPTH + 1
  end;

-- credits
invariant "command credits and stream registers add up to two"
  forall s: source_t do forall k: output_t do
    in_reset
    | credits[s][k] + credits_to_return[s][k] + registers[s][k].count
      = STREAM_REGISTERS
  end end;

invariant "stream credits and buffer entries add up to the depth"
  forall s: source_t do forall k: output_t do
    in_reset
    | stream_credits[s][k] + stream_credits_owed[s][k] + buffers[s][k].count
      = BUFFER_DEPTH
  end end;

-- deadlock, checked in runs without a reset
liveness "every accepted command is delivered"
  reset_allowed
  | forall k: output_t do accepted[k].count = 0 end;

liveness "every credit comes back"
  reset_allowed
  | forall s: source_t do forall k: output_t do
      credits[s][k] = STREAM_REGISTERS & stream_credits[s][k] = BUFFER_DEPTH
    end end;
