-- Credit loop of one port between the dispatch stage and the partition's elastic FIFO

const
  FIFO_DEPTH: 2;
  POINTER_RANGE: 4;
  MIN_LOW_CYCLES: 16;
  READ_CYCLES: 2;
  -- R1 to R5 hold a word's credit, and R6 is the bus register
  CREDIT_STAGES: 5;
  PARTITION_STAGES: 4;

type
  pointer_t: 0..POINTER_RANGE - 1;
  credit_t: 0..FIFO_DEPTH;
  credit_sum_t: 0..FIFO_DEPTH + 2;
  low_t: 0..MIN_LOW_CYCLES;
  read_cycle_t: 0..READ_CYCLES - 1;
  bus_t: enum { IDLE, SEND, RETURN_CREDIT };

  -- Reset synchronizer flops, true once the release has passed them. The first two
  -- clear asynchronously while the pin is asserted.
  reset_sync_t: array [1..4] of boolean;

var
  -- Reset pins and their synchronizers
  core_reset_pin: boolean;
  port_reset_pin: boolean;
  top_core_reset: reset_sync_t;
  partition_core_reset: reset_sync_t;
  port_side_core_reset: reset_sync_t;
  core_side_port_reset: reset_sync_t;
  port_side_port_reset: reset_sync_t;

  -- Top: credit count, the words in R1 to R5 that hold a credit, and R6
  credits: credit_t;
  port_up_seen: boolean;
  reserved: array [1..CREDIT_STAGES] of boolean;
  bus: bus_t;

  -- Partition core side
  block: array [0..PARTITION_STAGES - 1] of boolean;
  write_pointer: pointer_t;
  read_pointer_sync: array [1..2] of pointer_t;
  read_pointer_counted: pointer_t;
  credit: boolean;
  port_up: boolean;
  low_cycles: low_t;

  -- Partition port side
  read_pointer: pointer_t;
  write_pointer_sync: array [1..2] of pointer_t;
  read_cycle: read_cycle_t;

  -- A pointer that a reset moved by more than one step, so the next sample is unknown
  write_pointer_jumped: boolean;
  read_pointer_jumped: boolean;

  -- Core edges since the last port edge: 781.25 MHz against 1.0625 GHz puts one or two
  -- core edges between port edges, and both clocks run through every reset.
  core_edges: 0..2;
  resets_stopped: boolean;

function Released(sync: reset_sync_t): boolean;
begin
  return sync[4];
end;

function TopInReset(): boolean;
begin
  return !Released(top_core_reset);
end;

function CoreSideInReset(): boolean;
begin
  return !Released(partition_core_reset) | !Released(core_side_port_reset);
end;

function PortSideInReset(): boolean;
begin
  return !Released(port_side_core_reset) | !Released(port_side_port_reset);
end;

function Distance(older: pointer_t; newer: pointer_t): pointer_t;
begin
  return (newer + POINTER_RANGE - older) % POINTER_RANGE;
end;

function Next(pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % POINTER_RANGE;
end;

-- Credits held by the top, words and blocks on their way, FIFO entries and returns
function Tokens(): 0..32;
var
  count: 0..32;
begin
  count := credits + Distance(read_pointer_counted, write_pointer);
  for s := 1 to CREDIT_STAGES do
    if reserved[s] then
      count := count + 1;
    end;
  end;
  if bus != IDLE then
    count := count + 1;
  end;
  for s := 0 to PARTITION_STAGES - 1 do
    if block[s] then
      count := count + 1;
    end;
  end;
  if credit then
    count := count + 1;
  end;
  return count;
end;

function InService(): boolean;
begin
  return !TopInReset() & !CoreSideInReset() & port_up & port_up_seen;
end;

function ReserveAllowed(): boolean;
begin
  return !TopInReset() & port_up & port_up_seen & credits > 0;
end;

-- One edge of a reset synchronizer; late keeps the first flop from taking the release
procedure SyncEdge(var sync: reset_sync_t; pin: boolean; late: boolean);
begin
  sync[4] := sync[3];
  sync[3] := sync[2];
  if pin then
    sync[2] := false;
    sync[1] := false;
  else
    sync[2] := sync[1];
    sync[1] := !late;
  end;
end;

procedure AssertPin(var sync: reset_sync_t);
begin
  sync[1] := false;
  sync[2] := false;
end;

-- Synchronizer stage copy that keeps an unknown sample unknown
procedure CopyPointer(var target: pointer_t; source: pointer_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure CoreEdge(reserve: boolean; send: boolean; top_late: boolean; partition_late: boolean);
var
  bus_valid: boolean;
  returned: boolean;
  sum: credit_sum_t;
  step: pointer_t;
  empty: boolean;
  old_port_up: boolean;
  old_read_sync: pointer_t;
  old_write_pointer: pointer_t;
begin
  bus_valid := false;
  old_port_up := port_up;
  old_write_pointer := write_pointer;

  -- Top: R6 drives the bus or returns the credit, R5 decides, R0 reserves
  if TopInReset() then
    credits := 0;
    for s := 1 to CREDIT_STAGES do
      reserved[s] := false;
    end;
    bus := IDLE;
    port_up_seen := false;
  else
    assert !credit | port_up "credit pulse from a port that is down";
    bus_valid := bus = SEND;
    returned := bus = RETURN_CREDIT;
    if !reserved[CREDIT_STAGES] | !port_up then
      bus := IDLE;
    elsif send then
      bus := SEND;
    else
      bus := RETURN_CREDIT;
    end;
    if !port_up then
      credits := 0;
    elsif !port_up_seen then
      credits := FIFO_DEPTH;
    else
      sum := credits;
      if returned then
        sum := sum + 1;
      end;
      if credit then
        sum := sum + 1;
      end;
      if reserve then
        sum := sum - 1;
      end;
      assert sum <= FIFO_DEPTH "credit count above FIFO_DEPTH";
      credits := sum;
    end;
    for s := CREDIT_STAGES to 2 by -1 do
      reserved[s] := reserved[s - 1];
    end;
    reserved[1] := reserve;
    port_up_seen := port_up;
  end;

  -- Partition core side: P0 to P3, FIFO write, read pointer synchronizer, port_up
  if CoreSideInReset() then
    for s := 0 to PARTITION_STAGES - 1 do
      block[s] := false;
    end;
    if write_pointer != 0 then
      write_pointer_jumped := true;
    end;
    write_pointer := 0;
    read_pointer_sync[1] := 0;
    read_pointer_sync[2] := 0;
    read_pointer_counted := 0;
    credit := false;
    port_up := false;
    low_cycles := 0;
  else
    if block[PARTITION_STAGES - 1] then
      cover Distance(read_pointer, write_pointer) = FIFO_DEPTH - 1 "FIFO filled";
      if !PortSideInReset() then
        assert Distance(read_pointer, write_pointer) < FIFO_DEPTH "FIFO written while full";
      end;
      write_pointer := Next(write_pointer);
    end;
    for s := PARTITION_STAGES - 1 to 1 by -1 do
      block[s] := block[s - 1];
    end;
    block[0] := bus_valid & old_port_up;

    old_read_sync := read_pointer_sync[2];
    step := Distance(read_pointer_counted, old_read_sync);
    assert step <= 1 "read pointer moved by two entries in one core cycle";
    credit := step = 1 & old_port_up;
    read_pointer_counted := old_read_sync;
    CopyPointer(read_pointer_sync[2], read_pointer_sync[1]);
    if read_pointer_jumped then
      undefine read_pointer_sync[1];
    else
      read_pointer_sync[1] := read_pointer;
    end;

    empty := old_write_pointer = old_read_sync;
    if !old_port_up & empty & low_cycles >= MIN_LOW_CYCLES then
      cover PortSideInReset() "port_up rises before the port side leaves reset";
      port_up := true;
    end;
    if old_port_up then
      low_cycles := 0;
    elsif low_cycles < MIN_LOW_CYCLES then
      low_cycles := low_cycles + 1;
    end;
  end;
  read_pointer_jumped := false;

  -- Reset synchronizers in the core domain
  SyncEdge(top_core_reset, core_reset_pin, top_late);
  SyncEdge(partition_core_reset, core_reset_pin, partition_late);
  SyncEdge(core_side_port_reset, port_reset_pin, false);
  core_edges := core_edges + 1;
end;

procedure PortEdge();
var
  old_write_sync: pointer_t;
begin
  if PortSideInReset() then
    if read_pointer != 0 then
      read_pointer_jumped := true;
    end;
    read_pointer := 0;
    write_pointer_sync[1] := 0;
    write_pointer_sync[2] := 0;
    read_cycle := 0;
  else
    old_write_sync := write_pointer_sync[2];
    if read_pointer != old_write_sync then
      if !CoreSideInReset() then
        assert Distance(read_pointer, write_pointer) >= 1 "port side reads an entry never written";
      end;
      if read_cycle = READ_CYCLES - 1 then
        read_cycle := 0;
        read_pointer := Next(read_pointer);
      else
        read_cycle := read_cycle + 1;
      end;
    end;
    CopyPointer(write_pointer_sync[2], write_pointer_sync[1]);
    if write_pointer_jumped then
      cover true "unknown write pointer sample";
      undefine write_pointer_sync[1];
    else
      write_pointer_sync[1] := write_pointer;
    end;
  end;
  write_pointer_jumped := false;

  -- Reset synchronizers in the port domain
  SyncEdge(port_side_core_reset, core_reset_pin, false);
  SyncEdge(port_side_port_reset, port_reset_pin, false);
  core_edges := 0;
end;

-- Core clock edge with the choices made in that cycle. Either core synchronizer of
-- core_rst_n may take the release one edge after the other.
ruleset reserve: boolean; send: boolean; top_late: boolean; partition_late: boolean do
  rule "core clock edge"
    core_edges < 2
    & (!reserve | ReserveAllowed())
    & (!send | (!TopInReset() & reserved[CREDIT_STAGES] & port_up))
    & (!top_late | (!core_reset_pin & !top_core_reset[1] & !partition_late & !partition_core_reset[1]))
    & (!partition_late | (!core_reset_pin & !partition_core_reset[1] & !top_late & !top_core_reset[1]))
  ==>
  begin
    CoreEdge(reserve, send, top_late, partition_late);
  end;
end;

rule "port clock edge"
  core_edges >= 1
==>
begin
  PortEdge();
end;

-- Reset pins, released only once every synchronizer they drive has asserted its output
rule "core reset asserted"
  !core_reset_pin & !resets_stopped
==>
begin
  core_reset_pin := true;
  AssertPin(top_core_reset);
  AssertPin(partition_core_reset);
  AssertPin(port_side_core_reset);
end;

rule "core reset released"
  core_reset_pin
  & !Released(top_core_reset) & !Released(partition_core_reset) & !Released(port_side_core_reset)
==>
begin
  core_reset_pin := false;
end;

rule "port reset asserted"
  !port_reset_pin & !resets_stopped
==>
begin
  port_reset_pin := true;
  AssertPin(core_side_port_reset);
  AssertPin(port_side_port_reset);
end;

rule "port reset released"
  port_reset_pin & !Released(core_side_port_reset) & !Released(port_side_port_reset)
==>
begin
  port_reset_pin := false;
end;

rule "resets stop"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

-- Both pins asserted with every synchronizer cleared
startstate "in reset"
begin
  core_reset_pin := true;
  port_reset_pin := true;
  clear top_core_reset;
  clear partition_core_reset;
  clear port_side_core_reset;
  clear core_side_port_reset;
  clear port_side_port_reset;
  credits := 0;
  port_up_seen := false;
  clear reserved;
  bus := IDLE;
  clear block;
  write_pointer := 0;
  clear read_pointer_sync;
  read_pointer_counted := 0;
  credit := false;
  port_up := false;
  low_cycles := 0;
  read_pointer := 0;
  clear write_pointer_sync;
  read_cycle := 0;
  write_pointer_jumped := false;
  read_pointer_jumped := false;
  core_edges := 1;
  resets_stopped := false;
end;

invariant "credits, blocks, entries and returns never exceed FIFO_DEPTH"
  Tokens() <= FIFO_DEPTH;

invariant "no credit is lost while the port is up"
  InService() -> Tokens() = FIFO_DEPTH;

liveness "after the last reset the top holds every credit again"
  !resets_stopped | (InService() & credits = FIFO_DEPTH);
