-- memctl read-modify-write, cycle model

const
  ADDRS        : 2;
  BYTES        : 2;
  QUEUE_DEPTH  : 2;
  ROB_DEPTH    : 1;
  STARVE_LIMIT : 1;

  -- Planted faults for the self-test of the model. 0 is the design.
  -- 1: a read-modify-write stops blocking younger commands to its address
  --    once its read is issued
  -- 2: a second read-modify-write may read while one waits for its data
  -- 3: the write-back is eligible before its data has returned
  -- 4: the core takes read-modify-write data while it drains
  -- 5: a PHY reset leaves the hold register full
  -- 6: a word with a double-bit error is merged and written with a new code
  -- 7: a new entry takes no dependency on a read-modify-write whose read
  --    is on its way
  -- 8: the starvation count passes over a partial write that the hold
  --    register holds off, and any pick of the oldest eligible command
  --    restarts it
  FAULT : 0;

type
  -- Addresses and bytes are scalarsets, so Rumur folds states that differ
  -- only by a swap of either.
  Addr       : scalarset(ADDRS);
  Bit        : 0..1;
  ByteIndex  : scalarset(BYTES);
  Word       : array [ByteIndex] of Bit;
  Tag        : 0..ROB_DEPTH-1;
  Entry      : 0..QUEUE_DEPTH-1;
  EntryCount : 0..QUEUE_DEPTH;
  Choice     : 0..QUEUE_DEPTH;
  RobCount   : 0..ROB_DEPTH;
  Passed     : 0..STARVE_LIMIT;
  BankCommand: enum { ACT, PRE, COL };

  -- A full write clears every byte of the word, and a partial write sets
  -- one byte. That is enough to tell a lost, stale or misplaced write from
  -- the right result.
  Kind : enum { READ, WRITE, PARTIAL };
  Command : record
    kind     : Kind;
    addr     : Addr;
    position : ByteIndex;
    tag      : Tag;
  end;

  RequestKind : enum { REQ_PREA, REQ_ACT, REQ_PRE, REQ_READ, REQ_FETCH, REQ_WRITE, REQ_FENCE };
  Request : record
    kind  : RequestKind;
    addr  : Addr;
    data  : Word;
    write : boolean;   -- false for a write whose lane is masked
    tag   : Tag;
  end;

  ReturnKind : enum { RET_READ, RET_FETCH, RET_FENCE };
  Response : record
    kind : ReturnKind;
    tag  : Tag;
    data : Word;
    bad  : boolean;
  end;

  SlotState : enum { FREE, WAITING, FILLED, FAILED };
  RobSlot : record
    state        : SlotState;
    data         : Word;
    bad          : boolean;
    expected     : Word;      -- ghost: newest write accepted before the read
    expected_bad : boolean;
  end;

var
  -- command queue in front of the window, one entry
  queue_valid  : boolean;
  queue_entry  : Command;
  queue_loaded : boolean;

  -- window and its tables
  valid        : array [Entry] of boolean;
  command      : array [Entry] of Command;
  waiting      : array [Entry] of boolean;   -- read of a partial write issued
  older        : array [Entry] of array [Entry] of boolean;
  blocked      : array [Entry] of array [Entry] of boolean;
  age          : array [Entry] of Entry;     -- ghost: acceptance rank

  -- bank state as the issued commands leave it, one bank with a row for
  -- each address, and the precharge of all banks after a reset
  bank_open    : boolean;
  open_row     : Addr;
  precharge_all: boolean;
  passed       : Passed;

  -- hold register of the read-modify-write
  hold_valid   : boolean;
  hold_data    : Word;
  hold_bad     : boolean;

  -- drain after a core reset
  fence_pending: boolean;
  draining     : boolean;

  -- reorder buffer
  rob          : array [Tag] of RobSlot;
  rob_head     : Tag;
  rob_count    : RobCount;

  -- command FIFO, one entry, and the PHY side, which holds one read or
  -- fence until the core takes it. A core reset flushes the FIFO and
  -- leaves the held return, as the return FIFO does with the reads that
  -- the PHY side still has in flight.
  command_full : boolean;
  command_fifo : Request;
  phy_busy     : boolean;
  phy_held     : Response;

  -- memory, with a flag for a double-bit error in each word
  memory       : array [Addr] of Word;
  memory_bad   : array [Addr] of boolean;
  memory_open  : boolean;
  memory_row   : Addr;

  -- ghost state of the checks
  newest       : array [Addr] of Word;
  newest_bad   : array [Addr] of boolean;
  passed_over  : 0..STARVE_LIMIT+3;

-- Queries on the registers at the start of the cycle

function window_count(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for i: Entry do
    if valid[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function fetch_in_flight(): boolean;
begin
  return exists i: Entry do valid[i] & waiting[i] endexists;
end;

-- A partial write reads only while no other waits for its data, and
-- writes back only once its data is in the hold register.
function eligible(i: Entry): boolean;
begin
  return valid[i]
         & !(exists j: Entry do blocked[i][j] & valid[j] & !(FAULT = 1 & waiting[j]) endexists)
         & !(command[i].kind = PARTIAL & !waiting[i] & fetch_in_flight() & FAULT != 2)
         & !(waiting[i] & !hold_valid & FAULT != 3);
end;

-- A partial write held off only by the hold register is still ready to be
-- served, and picks that pass it are counted.
function held_off(i: Entry): boolean;
begin
  return valid[i]
         & !(exists j: Entry do blocked[i][j] & valid[j] & !(FAULT = 1 & waiting[j]) endexists)
         & command[i].kind = PARTIAL & !waiting[i] & fetch_in_flight();
end;

function ready(i: Entry): boolean;
begin
  return eligible(i) | held_off(i);
end;

function hit(i: Entry): boolean;
begin
  return bank_open & open_row = command[i].addr;
end;

function next_command(i: Entry): BankCommand;
begin
  if hit(i) then
    return COL;
  elsif !bank_open then
    return ACT;
  else
    return PRE;
  endif;
end;

function oldest(hits_only: boolean): Choice;
begin
  for i: Entry do
    if eligible(i) & (!hits_only | hit(i))
       & !(exists j: Entry do
             eligible(j) & (!hits_only | hit(j)) & older[i][j]
           endexists) then
      return i;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;

-- the oldest ready entry
function head(): Choice;
begin
  for i: Entry do
    if ready(i) & !(exists j: Entry do ready(j) & older[i][j] endexists) then
      return i;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;

-- the partial write in the hold register, once its data is there
function holder(): Choice;
begin
  for i: Entry do
    if valid[i] & waiting[i] & eligible(i) then return i; endif;
  endfor;
  return QUEUE_DEPTH;
end;

-- Once STARVE_LIMIT picks in a row have passed the head, serve only the
-- head, or the holder while the head is held off.
function policy_choice(): Choice;
var h: Choice;
begin
  h := head();
  if FAULT = 8 then
    if oldest(true) != QUEUE_DEPTH & passed < STARVE_LIMIT then
      return oldest(true);
    endif;
    return oldest(false);
  endif;
  if passed = STARVE_LIMIT then
    if h != QUEUE_DEPTH & !eligible(h) then return holder(); endif;
    return h;
  endif;
  if oldest(true) != QUEUE_DEPTH then return oldest(true); endif;
  return oldest(false);
end;

-- ghost: the ready entry accepted first, by acceptance rank and address
function first_ready(): Choice;
var best: Choice;
begin
  best := QUEUE_DEPTH;
  for i: Entry do
    if valid[i] & !(waiting[i] & !hold_valid)
       & !(exists j: Entry do
             valid[j] & command[j].addr = command[i].addr & age[j] < age[i]
           endexists) then
      if best = QUEUE_DEPTH then
        best := i;
      elsif age[i] < age[best] then
        best := i;
      endif;
    endif;
  endfor;
  return best;
end;

function drained(): boolean;
begin
  return !queue_valid & !queue_loaded & window_count() = 0 & rob_count = 0
         & !command_full & !phy_busy & !hold_valid
         & !fence_pending & !draining & !precharge_all;
end;

procedure clear_slot(t: Tag);
begin
  rob[t].state := FREE;
  undefine rob[t].data;
  undefine rob[t].bad;
  undefine rob[t].expected;
  undefine rob[t].expected_bad;
end;

-- A retire clears the entry's row and column of both tables. The RTL
-- leaves them, which the pipeline model covers, and clearing them here
-- keeps the states down.
procedure clear_entry(i: Entry);
begin
  valid[i] := false;
  waiting[i] := false;
  undefine command[i];
  undefine age[i];
  for j: Entry do
    older[i][j] := false;
    blocked[i][j] := false;
    older[j][i] := false;
    blocked[j][i] := false;
  endfor;
end;

procedure clear_hold();
begin
  hold_valid := false;
  undefine hold_data;
  undefine hold_bad;
end;

-- Both resets lose every command in the core, so the memory then holds
-- what has reached it, and new reads expect exactly that.
procedure reset_core_side(keep_hold: boolean);
begin
  queue_valid := false;
  undefine queue_entry;
  queue_loaded := false;
  for i: Entry do clear_entry(i); endfor;
  bank_open := false;
  undefine open_row;
  precharge_all := true;
  passed := 0;
  passed_over := 0;
  if !keep_hold then clear_hold(); endif;
  command_full := false;
  undefine command_fifo;
  for a: Addr do
    newest[a] := memory[a];
    newest_bad[a] := memory_bad[a];
  endfor;
end;

procedure push_request(r: Request);
begin
  if command_full then error "issue into a full command FIFO"; endif;
  command_full := true;
  command_fifo := r;
end;

startstate "reset"
begin
  for a: Addr do
    for b: ByteIndex do memory[a][b] := 0; endfor;
    memory_bad[a] := false;
  endfor;
  memory_open := false;
  undefine memory_row;
  phy_busy := false;
  undefine phy_held;
  for t: Tag do clear_slot(t); endfor;
  rob_head := 0;
  rob_count := 0;
  reset_core_side(false);
  fence_pending := false;
  draining := false;
end;

-- One pair of core clock cycles. The write cycle loads the window, accepts
-- a host command and takes a return, the read cycle picks and issues one
-- command and reads out a response. The host offers a command or none, and
-- the PHY side's held read or fence returns in this step or a later one.

ruleset offer: boolean; kind: Kind; addr: Addr; position: ByteIndex; returned: boolean do
  rule "write cycle, read cycle"
    (offer | kind = READ) & (phy_busy | !returned)
  ==>
  var
    choice    : Choice;
    picked    : BankCommand;
    issued    : Command;
    request   : Request;
    response  : Response;
    slot      : Entry;
    tail      : Tag;
    old_valid : array [Entry] of boolean;
  begin
    -- load the window's lowest free entry
    if queue_loaded then
      slot := 0;
      for i: Entry do
        if !valid[QUEUE_DEPTH-1-i] then slot := QUEUE_DEPTH-1-i; endif;
      endfor;
      if valid[slot] then error "load into a full window"; endif;

      for j: Entry do
        older[slot][j] := valid[j];
        blocked[slot][j] := valid[j] & command[j].addr = queue_entry.addr
          & !(FAULT = 7 & waiting[j]);
      endfor;
      age[slot] := window_count();
      valid[slot] := true;
      waiting[slot] := false;
      command[slot] := queue_entry;
      queue_valid := false;
      undefine queue_entry;
      queue_loaded := false;
    endif;

    -- accept a host command
    if offer & !queue_valid & !fence_pending & !draining
       & (kind != READ | rob_count < ROB_DEPTH) then
      queue_valid := true;
      queue_entry.kind := kind;
      queue_entry.addr := addr;
      switch kind
        case WRITE:
          for b: ByteIndex do newest[addr][b] := 0; endfor;
          newest_bad[addr] := false;
        case PARTIAL:
          queue_entry.position := position;
          if !newest_bad[addr] then newest[addr][position] := 1; endif;
        case READ:
          tail := (rob_head + rob_count) % ROB_DEPTH;
          queue_entry.tag := tail;
          rob[tail].state := WAITING;
          rob[tail].expected := newest[addr];
          rob[tail].expected_bad := newest_bad[addr];
          rob_count := rob_count + 1;
      endswitch;
    endif;

    -- take a return once the PHY side has it; every one is dropped while
    -- a drain is pending
    if returned then
      response := phy_held;
      phy_busy := false;
      undefine phy_held;
      if response.kind = RET_FENCE then
        draining := false;
      elsif (fence_pending | draining) & !(FAULT = 4 & response.kind = RET_FETCH) then
        -- read of an earlier reset: discard
      elsif response.kind = RET_FETCH then
        if hold_valid then error "read-modify-write data with the hold register full"; endif;
        hold_valid := true;
        hold_data := response.data;
        hold_bad := response.bad;
      else
        if rob[response.tag].state != WAITING then
          error "read return for a slot that is not waiting";
        endif;
        rob[response.tag].state := FILLED;
        rob[response.tag].data := response.data;
        rob[response.tag].bad := response.bad;
      endif;
    endif;

    -- pick and issue in the read cycle, unless the command FIFO is full
    old_valid := valid;
    if !command_full then
      if precharge_all then
        request.kind := REQ_PREA;
        push_request(request);
        precharge_all := false;
      elsif fence_pending then
        request.kind := REQ_FENCE;
        push_request(request);
        fence_pending := false;
        draining := true;
      else
        choice := policy_choice();
        if choice != QUEUE_DEPTH then
          picked := next_command(choice);
          issued := command[choice];

          -- count the picks that pass the head, and restart at its column
          -- command
          if FAULT = 8 then
            if choice = oldest(false) then
              passed := 0;
            elsif passed < STARVE_LIMIT then
              passed := passed + 1;
            endif;
          elsif choice = head() then
            if picked = COL then passed := 0; endif;
          elsif passed < STARVE_LIMIT then
            passed := passed + 1;
          endif;

          -- check the bound: STARVE_LIMIT counted picks, then at most the
          -- precharge, activate and write-back of the holder
          if choice = first_ready() then
            if picked = COL then passed_over := 0; endif;
          elsif passed_over = STARVE_LIMIT + 3 then
            error "oldest ready command passed more often than the starvation bound";
          else
            passed_over := passed_over + 1;
          endif;

          request.addr := issued.addr;
          switch picked
            case ACT:
              request.kind := REQ_ACT;
              bank_open := true;
              open_row := issued.addr;
              push_request(request);
            case PRE:
              request.kind := REQ_PRE;
              bank_open := false;
              undefine open_row;
              push_request(request);
            case COL:
              assert !(exists j: Entry do
                         valid[j] & command[j].addr = issued.addr & age[j] < age[choice]
                       endexists)
                "same-address command issued ahead of an older one";
              if issued.kind = PARTIAL & !waiting[choice] then
                -- read of a read-modify-write: the entry stays
                request.kind := REQ_FETCH;
                push_request(request);
                waiting[choice] := true;
              else
                request.kind := REQ_WRITE;
                request.write := true;
                if issued.kind = READ then
                  request.kind := REQ_READ;
                  request.tag := issued.tag;
                  undefine request.write;
                elsif issued.kind = WRITE then
                  for b: ByteIndex do request.data[b] := 0; endfor;
                else
                  -- write-back: the new byte into the corrected word, unless
                  -- the stored word could not be corrected
                  if !hold_valid then error "write-back issued before its data returned"; endif;
                  request.data := hold_data;
                  request.data[issued.position] := 1;
                  request.write := !hold_bad | FAULT = 6;
                  clear_hold();
                endif;
                push_request(request);

                -- retire at the pick
                for j: Entry do
                  if valid[j] & age[j] > age[choice] then age[j] := age[j] - 1; endif;
                endfor;
                clear_entry(choice);
              endif;
          endswitch;
        endif;
      endif;
    endif;

    -- read the command queue for a load in the next cycle
    queue_loaded := queue_valid & (exists i: Entry do !old_valid[i] endexists);

    -- read out the oldest response
    if rob_count > 0 then
      if rob[rob_head].state = FILLED | rob[rob_head].state = FAILED then
        if rob[rob_head].state = FILLED then
          assert rob[rob_head].bad = rob[rob_head].expected_bad
            "read status other than that of the newest write accepted before it";
          assert rob[rob_head].bad | rob[rob_head].data = rob[rob_head].expected
            "read returned a value other than the newest write accepted before it";
        endif;
        clear_slot(rob_head);
        rob_head := (rob_head + 1) % ROB_DEPTH;
        rob_count := rob_count - 1;
      endif;
    endif;
  end;
endruleset;

-- PHY side, in the order of issue

rule "PHY takes command"
  command_full & !phy_busy
==>
var request: Request;
begin
  request := command_fifo;
  command_full := false;
  undefine command_fifo;
  switch request.kind
    case REQ_PREA:
      memory_open := false;
      undefine memory_row;
    case REQ_ACT:
      if memory_open then error "ACT to an open bank"; endif;
      memory_open := true;
      memory_row := request.addr;
    case REQ_PRE:
      if !memory_open then error "PRE to a closed bank"; endif;
      memory_open := false;
      undefine memory_row;
    case REQ_FENCE:
      phy_busy := true;
      phy_held.kind := RET_FENCE;
    else
      if !memory_open | memory_row != request.addr then
        error "column command to a closed bank or another row";
      endif;
      if request.kind = REQ_WRITE then
        if request.write then
          memory[request.addr] := request.data;
          memory_bad[request.addr] := false;
        endif;
      else
        phy_busy := true;
        if request.kind = REQ_READ then
          phy_held.kind := RET_READ;
          phy_held.tag := request.tag;
        else
          phy_held.kind := RET_FETCH;
        endif;
        phy_held.data := memory[request.addr];
        phy_held.bad := memory_bad[request.addr];
      endif;
  endswitch;
end;

-- A double-bit error strikes a stored word while no command is on its way.
-- An error that strikes during traffic changes only when it is seen.

ruleset a: Addr do
  rule "double-bit error in a stored word"
    !memory_bad[a] & drained()
  ==>
  begin
    memory_bad[a] := true;
    newest_bad[a] := true;
  end;
endruleset;

-- Resets, each alone and over within one step. The core reset leaves the
-- PHY side's held read or fence, which returns into the drain.

rule "core reset"
  true
==>
begin
  reset_core_side(false);
  for t: Tag do clear_slot(t); endfor;
  rob_head := 0;
  rob_count := 0;
  fence_pending := true;
  draining := false;
end;

rule "PHY reset"
  true
==>
begin
  reset_core_side(FAULT = 5);
  phy_busy := false;
  undefine phy_held;
  for t: Tag do
    if rob[t].state = WAITING then rob[t].state := FAILED; endif;
  endfor;
  fence_pending := false;
  draining := false;
end;

-- Properties

-- Rumur proves that this state can be reached from every state, which the
-- host reaches by sending nothing more.
liveness "every accepted command retires and every read is delivered"
  drained();

invariant "memory holds the newest write once idle"
  drained() -> forall a: Addr do
                 memory_bad[a] = newest_bad[a] & (memory_bad[a] | memory[a] = newest[a])
               endforall;

invariant "ages are distinct"
  forall i: Entry do forall j: Entry do
    (i != j & valid[i] & valid[j]) -> age[i] != age[j]
  endforall endforall;

invariant "age table agrees with acceptance order"
  forall i: Entry do forall j: Entry do
    (valid[i] & valid[j]) -> (older[i][j] = (age[j] < age[i]))
  endforall endforall;

invariant "only a partial write waits"
  forall i: Entry do waiting[i] -> (valid[i] & command[i].kind = PARTIAL) endforall;

invariant "core bank state matches the memory"
  precharge_all | command_full
  | (bank_open = memory_open & (bank_open -> open_row = memory_row));

cover "read waits behind a read-modify-write to its address"
  exists i: Entry do exists j: Entry do
    blocked[i][j] & valid[i] & valid[j] & command[i].kind = READ & waiting[j]
  endexists endexists;

cover "write waits behind a read-modify-write to its address"
  exists i: Entry do exists j: Entry do
    blocked[i][j] & valid[i] & valid[j] & command[i].kind != READ & waiting[j]
  endexists endexists;

cover "partial write waits for another's data"
  exists i: Entry do exists j: Entry do
    valid[i] & valid[j] & command[i].kind = PARTIAL & !waiting[i] & waiting[j]
    & command[i].addr != command[j].addr
  endexists endexists;

cover "row hit passes a read-modify-write waiting for its data"
  exists i: Entry do valid[i] & waiting[i] & !hold_valid endexists
  & passed = STARVE_LIMIT;

cover "holder served while the hold register holds the head off"
  passed_over > STARVE_LIMIT;

cover "partial write on a word with a double-bit error"
  hold_valid & hold_bad;

cover "read-modify-write data dropped in a drain"
  phy_busy & phy_held.kind = RET_FETCH & (fence_pending | draining);

cover "read-modify-write data on its way when a reset may strike"
  exists i: Entry do valid[i] & waiting[i] endexists & phy_busy;
