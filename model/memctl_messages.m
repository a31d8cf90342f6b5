-- memctl ordering, message model

const
  ADDRS       : 2;
  VALUES      : 2;
  QUEUE_DEPTH : 2;
  ROB_DEPTH   : 2;
  FIFO_DEPTH  : 1;
  SEQS        : 2;

  -- Planted faults for the self-test of the model. 0 is the design.
  -- 1: the scheduler lets a read pass an older write to the same address
  -- 2: the reorder buffer skips the epoch check on a read return
  -- 3: the host port opens right after a core reset, without the drain
  -- 4: a PHY reset leaves issued reads waiting in the reorder buffer
  -- 5: the core takes read returns while it drains
  -- 6: a PHY reset does not end a drain
  FAULT : 0;

type
  -- Addresses are a scalarset, so Rumur folds states that differ only
  -- by a swap of the addresses.
  Addr       : scalarset(ADDRS);
  Value      : 0..VALUES-1;
  Tag        : 0..ROB_DEPTH-1;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  RobCount   : 0..ROB_DEPTH;
  FifoIndex  : 0..FIFO_DEPTH-1;
  FifoCount  : 0..FIFO_DEPTH;
  Seq        : 0..SEQS-1;
  Kind       : enum { READ, WRITE };
  ValueSet   : array [Value] of boolean;

  QueueEntry : record
    valid : boolean;
    kind  : Kind;
    addr  : Addr;
    data  : Value;
    tag   : Tag;
    age   : QueueIndex;
  end;

  RequestKind : enum { REQ_READ, REQ_WRITE, REQ_FENCE };
  Request : record
    kind  : RequestKind;
    addr  : Addr;
    data  : Value;
    tag   : Tag;
    epoch : boolean;
  end;

  ReturnKind : enum { RET_DATA, RET_FENCE };
  Response : record
    kind  : ReturnKind;
    tag   : Tag;
    epoch : boolean;
    data  : Value;
  end;

  SlotState : enum { FREE, WAITING, FILLED, FAILED };
  RobSlot : record
    state   : SlotState;
    data    : Value;
    allowed : ValueSet;   -- ghost: values the read may return
    seq     : Seq;        -- ghost: acceptance order
  end;

var
  -- core domain
  core_in_reset    : boolean;
  core_sees_phy_rst: boolean;
  epoch            : boolean;
  fence_pending    : boolean;
  draining         : boolean;
  queue            : array [QueueIndex] of QueueEntry;
  rob              : array [Tag] of RobSlot;
  rob_head         : Tag;
  rob_count        : RobCount;

  -- asynchronous FIFO pair
  cmd_fifo         : array [FifoIndex] of Request;
  cmd_count        : FifoCount;
  ret_fifo         : array [FifoIndex] of Response;
  ret_count        : FifoCount;

  -- PHY domain
  phy_in_reset     : boolean;
  phy_sees_core_rst: boolean;
  phy_busy         : boolean;
  phy_request      : Request;
  memory           : array [Addr] of Value;

  -- ghost state of the checks
  allowed          : array [Addr] of ValueSet;
  accept_seq       : Seq;
  deliver_seq      : Seq;
  quiet            : boolean;

-- Queries

function queue_count(): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for i: QueueIndex do
    if queue[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function fifo_in_reset(): boolean;
begin
  return core_in_reset | core_sees_phy_rst | phy_in_reset | phy_sees_core_rst;
end;

function older_same_address(i: QueueIndex): boolean;
begin
  return exists j: QueueIndex do
    j != i & queue[j].valid & queue[j].addr = queue[i].addr
    & queue[j].age < queue[i].age
  endexists;
end;

function blocked(i: QueueIndex): boolean;
begin
  return exists j: QueueIndex do
    j != i & queue[j].valid & queue[j].addr = queue[i].addr
    & queue[j].age < queue[i].age
    & !(FAULT = 1 & queue[i].kind = READ & queue[j].kind = WRITE)
  endexists;
end;

function host_ready(): boolean;
begin
  return !core_in_reset & !core_sees_phy_rst & !fence_pending & !draining
         & !quiet & queue_count() < QUEUE_DEPTH;
end;

function drained(): boolean;
begin
  return queue_count() = 0 & rob_count = 0 & cmd_count = 0 & ret_count = 0
         & !phy_busy & !fence_pending & !draining;
end;

-- Shared steps

procedure clear_queue_entry(i: QueueIndex);
begin
  queue[i].valid := false;
  undefine queue[i].kind;
  undefine queue[i].addr;
  undefine queue[i].data;
  undefine queue[i].tag;
  undefine queue[i].age;
end;

procedure clear_rob_slot(t: Tag);
begin
  rob[t].state := FREE;
  undefine rob[t].data;
  undefine rob[t].allowed;
  undefine rob[t].seq;
end;

procedure flush_fifos();
begin
  cmd_count := 0;
  undefine cmd_fifo;
  ret_count := 0;
  undefine ret_fifo;
end;

-- A reset can drop any write that has not reached the memory, so widen
-- each address's allowed values by the memory and every pending write.
procedure widen_allowed();
begin
  for a: Addr do
    allowed[a][memory[a]] := true;
    for i: QueueIndex do
      if queue[i].valid & queue[i].kind = WRITE & queue[i].addr = a then
        allowed[a][queue[i].data] := true;
      endif;
    endfor;
    for f: FifoIndex do
      if f < cmd_count then
        if cmd_fifo[f].kind = REQ_WRITE & cmd_fifo[f].addr = a then
          allowed[a][cmd_fifo[f].data] := true;
        endif;
      endif;
    endfor;
    if phy_busy then
      if phy_request.kind = REQ_WRITE & phy_request.addr = a then
        allowed[a][phy_request.data] := true;
      endif;
    endif;
  endfor;
end;

procedure push_request(r: Request);
begin
  cmd_fifo[cmd_count] := r;
  cmd_count := cmd_count + 1;
end;

procedure push_return(r: Response);
begin
  ret_fifo[ret_count] := r;
  ret_count := ret_count + 1;
end;

startstate "power on"
begin
  core_in_reset := false;
  core_sees_phy_rst := false;
  epoch := false;
  fence_pending := false;
  draining := false;
  for i: QueueIndex do clear_queue_entry(i); endfor;
  for t: Tag do clear_rob_slot(t); endfor;
  rob_head := 0;
  rob_count := 0;

  undefine cmd_fifo;
  cmd_count := 0;
  undefine ret_fifo;
  ret_count := 0;

  phy_in_reset := false;
  phy_sees_core_rst := false;
  phy_busy := false;
  undefine phy_request;
  for a: Addr do memory[a] := 0; endfor;

  for a: Addr do
    for v: Value do allowed[a][v] := (v = 0); endfor;
  endfor;
  accept_seq := 0;
  deliver_seq := 0;
  quiet := false;
end;

-- Host command port

ruleset kind: Kind; addr: Addr; data: Value do
  rule "host accepts command"
    host_ready() & (kind = WRITE | (rob_count < ROB_DEPTH & data = 0))
  ==>
  var slot: QueueIndex; tail: Tag;
  begin
    -- take the lowest free entry, youngest age
    slot := 0;
    for i: QueueIndex do
      if queue[QUEUE_DEPTH-1-i].valid = false then slot := QUEUE_DEPTH-1-i; endif;
    endfor;
    queue[slot].age := queue_count();
    queue[slot].valid := true;
    queue[slot].kind := kind;
    queue[slot].addr := addr;

    if kind = WRITE then
      queue[slot].data := data;
      for v: Value do allowed[addr][v] := (v = data); endfor;
    else
      tail := (rob_head + rob_count) % ROB_DEPTH;
      queue[slot].tag := tail;
      rob[tail].state := WAITING;
      rob[tail].allowed := allowed[addr];
      rob[tail].seq := accept_seq;
      accept_seq := (accept_seq + 1) % SEQS;
      rob_count := rob_count + 1;
    endif;
  end;
endruleset;

-- Scheduler issue across the command FIFO

ruleset i: QueueIndex do
  rule "scheduler issues command"
    !core_in_reset & !fifo_in_reset() & !fence_pending & cmd_count < FIFO_DEPTH
    & queue[i].valid & !blocked(i)
  ==>
  var request: Request;
  begin
    assert !older_same_address(i) "same-address command issued ahead of an older one";

    if queue[i].kind = READ then
      request.kind := REQ_READ;
      request.tag := queue[i].tag;
    else
      request.kind := REQ_WRITE;
      request.data := queue[i].data;
    endif;
    request.addr := queue[i].addr;
    request.epoch := epoch;
    push_request(request);

    for j: QueueIndex do
      if queue[j].valid & queue[j].age > queue[i].age then
        queue[j].age := queue[j].age - 1;
      endif;
    endfor;
    clear_queue_entry(i);
  end;
endruleset;

rule "core sends drain fence"
  !core_in_reset & !fifo_in_reset() & fence_pending & cmd_count < FIFO_DEPTH
==>
var request: Request;
begin
  request.kind := REQ_FENCE;
  request.epoch := epoch;
  push_request(request);
  fence_pending := false;
  draining := true;
end;

-- PHY side

rule "PHY takes request"
  !phy_in_reset & !fifo_in_reset() & !phy_busy & cmd_count > 0
==>
begin
  phy_request := cmd_fifo[0];
  for f: FifoIndex do
    if f + 1 < cmd_count then cmd_fifo[f] := cmd_fifo[f + 1]; endif;
  endfor;
  cmd_count := cmd_count - 1;
  undefine cmd_fifo[cmd_count];
  phy_busy := true;
end;

rule "PHY performs write"
  !phy_in_reset & phy_busy & phy_request.kind = REQ_WRITE
==>
begin
  memory[phy_request.addr] := phy_request.data;
  phy_busy := false;
  undefine phy_request;
end;

rule "PHY returns read"
  !phy_in_reset & !fifo_in_reset() & phy_busy & phy_request.kind = REQ_READ
  & ret_count < FIFO_DEPTH
==>
var response: Response;
begin
  response.kind := RET_DATA;
  response.tag := phy_request.tag;
  response.epoch := phy_request.epoch;
  response.data := memory[phy_request.addr];
  push_return(response);
  phy_busy := false;
  undefine phy_request;
end;

rule "PHY echoes fence"
  !phy_in_reset & !fifo_in_reset() & phy_busy & phy_request.kind = REQ_FENCE
  & ret_count < FIFO_DEPTH
==>
var response: Response;
begin
  response.kind := RET_FENCE;
  response.epoch := phy_request.epoch;
  push_return(response);
  phy_busy := false;
  undefine phy_request;
end;

-- Read return into the reorder buffer

rule "core takes return"
  !core_in_reset & !fifo_in_reset() & ret_count > 0
==>
var response: Response;
begin
  response := ret_fifo[0];
  for f: FifoIndex do
    if f + 1 < ret_count then ret_fifo[f] := ret_fifo[f + 1]; endif;
  endfor;
  ret_count := ret_count - 1;
  undefine ret_fifo[ret_count];

  -- Discard every read return while draining, whatever its epoch, because
  -- two resets in a row bring the epoch back to that of a read still held
  -- by the PHY side. Any fence return ends the drain, since the core issues
  -- nothing while it drains.
  if response.kind = RET_FENCE then
    draining := false;
  elsif (fence_pending | draining) & FAULT != 5 then
    -- read of an earlier reset: discard
  elsif response.epoch != epoch & FAULT != 2 then
    -- stale epoch: discard
  else
    if rob[response.tag].state != WAITING then
      error "read return for a slot that is not waiting";
    endif;
    rob[response.tag].state := FILLED;
    rob[response.tag].data := response.data;
  endif;
end;

rule "ROB delivers to host"
  !core_in_reset & rob_count > 0
  & (rob[rob_head].state = FILLED | rob[rob_head].state = FAILED)
==>
begin
  assert rob[rob_head].seq = deliver_seq "read delivered out of acceptance order";
  if rob[rob_head].state = FILLED then
    assert rob[rob_head].allowed[rob[rob_head].data]
      "read returned a value other than the newest write accepted before it";
  endif;
  deliver_seq := (deliver_seq + 1) % SEQS;
  clear_rob_slot(rob_head);
  rob_head := (rob_head + 1) % ROB_DEPTH;
  rob_count := rob_count - 1;
end;

-- Core reset alone

rule "core reset asserted"
  !core_in_reset & !quiet
==>
begin
  widen_allowed();
  core_in_reset := true;
  phy_sees_core_rst := true;
  flush_fifos();
  for i: QueueIndex do clear_queue_entry(i); endfor;
  for t: Tag do clear_rob_slot(t); endfor;
  rob_head := 0;
  rob_count := 0;
  fence_pending := false;
  draining := false;
  accept_seq := 0;
  deliver_seq := 0;
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;

  -- Flip the epoch and drain, unless the PHY side is in reset, which holds
  -- the epoch clear and leaves no old read behind.
  if !core_sees_phy_rst then
    epoch := !epoch;
    if FAULT != 3 then
      fence_pending := true;
    endif;
  endif;
end;

rule "PHY sees core reset released"
  phy_sees_core_rst & !core_in_reset
==>
begin
  phy_sees_core_rst := false;
end;

-- PHY reset alone

rule "PHY reset asserted"
  !phy_in_reset & !quiet
==>
begin
  widen_allowed();
  phy_in_reset := true;
  core_sees_phy_rst := true;
  flush_fifos();
  phy_busy := false;
  undefine phy_request;

  -- The core drops its queue and fails every read still waiting, and a
  -- PHY reset leaves no read of an old epoch behind, so any drain ends.
  for i: QueueIndex do clear_queue_entry(i); endfor;
  if FAULT != 4 then
    for t: Tag do
      if rob[t].state = WAITING then
        rob[t].state := FAILED;
      endif;
    endfor;
  endif;
  if FAULT != 6 then
    fence_pending := false;
    draining := false;
  endif;
  epoch := false;
end;

rule "PHY reset released"
  phy_in_reset
==>
begin
  phy_in_reset := false;
end;

rule "core sees PHY reset released"
  core_sees_phy_rst & !phy_in_reset
==>
begin
  core_sees_phy_rst := false;
end;

-- Traffic stops so that liveness is checked without rescue by a reset

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "traffic resumes"
  quiet & drained()
==>
begin
  quiet := false;
end;

-- Properties

liveness "every accepted read is delivered or discarded by a reset"
  quiet & drained();

invariant "queue ages are distinct"
  forall i: QueueIndex do forall j: QueueIndex do
    (i != j & queue[i].valid & queue[j].valid) -> queue[i].age != queue[j].age
  endforall endforall;

invariant "reads in the queue own a waiting slot"
  forall i: QueueIndex do
    (queue[i].valid & queue[i].kind = READ) -> rob[queue[i].tag].state = WAITING
  endforall;

cover "stale read return discarded"
  ret_count > 0 & ret_fifo[0].kind = RET_DATA & ret_fifo[0].epoch != epoch
  & !core_in_reset;

cover "read failed by a PHY reset"
  rob_count > 0 & rob[rob_head].state = FAILED;

cover "read waits behind a write to its address"
  exists i: QueueIndex do exists j: QueueIndex do
    queue[i].valid & queue[j].valid & queue[i].kind = WRITE & queue[j].kind = READ
    & queue[i].addr = queue[j].addr & queue[i].age < queue[j].age
  endexists endexists;

cover "read of a written value delivered"
  rob_count > 0 & rob[rob_head].state = FILLED & rob[rob_head].data = 1;
