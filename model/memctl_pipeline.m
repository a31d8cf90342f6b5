-- memctl scheduler pipeline, cycle model

const
  ADDRS        : 2;
  VALUES       : 2;
  QUEUE_DEPTH  : 3;
  ROB_DEPTH    : 2;
  STARVE_LIMIT : 1;

  -- 0: pick by the stated policy (oldest row hit, then oldest, with the
  --    starvation limit)
  -- 1: pick any eligible entry
  POLICY : 0;

  -- Planted faults for the self-test of the model. 0 is the design.
  -- 1: eligibility does not mask dependencies with the valid bits
  -- 2: a read takes no dependency on an older write to the same address
  -- 3: a load does not clear the column of the entry that it reuses
  -- 4: row hits pass the oldest command without the starvation limit
  FAULT : 0;

type
  -- Addresses are a scalarset, so Rumur folds states that differ only
  -- by a swap of the addresses.
  Addr       : scalarset(ADDRS);
  Value      : 0..VALUES-1;
  Tag        : 0..ROB_DEPTH-1;
  Entry      : 0..QUEUE_DEPTH-1;
  EntryCount : 0..QUEUE_DEPTH;
  Choice     : 0..QUEUE_DEPTH;
  RobCount   : 0..ROB_DEPTH;
  Passed     : 0..STARVE_LIMIT;
  Kind       : enum { READ, WRITE };
  BankCommand: enum { ACT, PRE, COL };

  Command : record
    kind : Kind;
    addr : Addr;
    data : Value;
    tag  : Tag;
  end;

  SlotState : enum { FREE, WAITING, FILLED };
  RobSlot : record
    state    : SlotState;
    data     : Value;
    expected : Value;   -- ghost: newest write accepted before the read
  end;

var
  -- command queue in front of the window, one entry here
  queue_valid  : boolean;
  queue_entry  : Command;
  queue_loaded : boolean;

  -- window and its tables
  valid        : array [Entry] of boolean;
  command      : array [Entry] of Command;
  older        : array [Entry] of array [Entry] of boolean;
  blocked      : array [Entry] of array [Entry] of boolean;
  age          : array [Entry] of Entry;   -- ghost: acceptance rank

  -- bank state as the issued commands leave it, one bank with a row for
  -- each address
  bank_open    : boolean;
  open_row     : Addr;
  passed       : Passed;

  -- reorder buffer
  rob          : array [Tag] of RobSlot;
  rob_head     : Tag;
  rob_count    : RobCount;

  -- memory behind the PHY side, which runs the commands in issue order
  memory       : array [Addr] of Value;
  memory_open  : boolean;
  memory_row   : Addr;

  -- ghost state of the checks
  newest       : array [Addr] of Value;
  passed_over  : 0..STARVE_LIMIT;
  quiet        : boolean;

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

function eligible(i: Entry): boolean;
begin
  return valid[i]
         & !(exists j: Entry do blocked[i][j] & (valid[j] | FAULT = 1) endexists);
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

-- oldest eligible entry, of the row hits only or of all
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

function policy_choice(): Choice;
begin
  if oldest(true) != QUEUE_DEPTH & (passed < STARVE_LIMIT | FAULT = 4) then
    return oldest(true);
  endif;
  return oldest(false);
end;

function drained(): boolean;
begin
  return !queue_valid & !queue_loaded & window_count() = 0 & rob_count = 0;
end;

procedure clear_slot(t: Tag);
begin
  rob[t].state := FREE;
  undefine rob[t].data;
  undefine rob[t].expected;
end;

startstate "reset"
begin
  queue_valid := false;
  undefine queue_entry;
  queue_loaded := false;
  for i: Entry do
    valid[i] := false;
    undefine command[i];
    undefine age[i];
    for j: Entry do
      older[i][j] := false;
      blocked[i][j] := false;
    endfor;
  endfor;
  bank_open := false;
  undefine open_row;
  passed := 0;
  for t: Tag do clear_slot(t); endfor;
  rob_head := 0;
  rob_count := 0;
  for a: Addr do memory[a] := 0; newest[a] := 0; endfor;
  memory_open := false;
  undefine memory_row;
  passed_over := 0;
  quiet := false;
end;

-- One pair of core clock cycles. The write cycle accepts a host command and
-- loads the window, the read cycle picks and issues one command and reads
-- out a response. The host offers a command or none, the command FIFO to
-- the PHY side may be full, and with POLICY 1 the pick is any eligible
-- entry or none, which also stands for a full FIFO.

ruleset offer: boolean; kind: Kind; addr: Addr; data: Value;
        fifo_full: boolean; any: Choice do
  rule "write cycle, read cycle"
    (offer | (kind = READ & data = 0))
    & !(offer & quiet)
    & (kind = WRITE | data = 0)
    & (POLICY = 1 | any = QUEUE_DEPTH)
    & !(POLICY = 1 & fifo_full)
  ==>
  var
    choice  : Choice;
    picked  : BankCommand;
    issued  : Command;
    slot    : Entry;
    tail    : Tag;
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
          & !(FAULT = 2 & queue_entry.kind = READ & command[j].kind = WRITE);
        if j != slot & FAULT != 3 then
          older[j][slot] := false;
          blocked[j][slot] := false;
        endif;
      endfor;
      age[slot] := window_count();
      valid[slot] := true;
      command[slot] := queue_entry;
      queue_valid := false;
      undefine queue_entry;
      queue_loaded := false;
    endif;

    -- accept a host command
    if offer & !queue_valid & (kind = WRITE | rob_count < ROB_DEPTH) then
      queue_valid := true;
      queue_entry.kind := kind;
      queue_entry.addr := addr;
      if kind = WRITE then
        queue_entry.data := data;
        newest[addr] := data;
      else
        tail := (rob_head + rob_count) % ROB_DEPTH;
        queue_entry.tag := tail;
        rob[tail].state := WAITING;
        rob[tail].expected := newest[addr];
        rob_count := rob_count + 1;
      endif;
    endif;

    -- pick and issue in the read cycle, unless the command FIFO is full
    old_valid := valid;
    choice := QUEUE_DEPTH;
    if !fifo_full then
      if POLICY = 0 then
        choice := policy_choice();
      elsif any != QUEUE_DEPTH then
        if eligible(any) then choice := any; endif;
      endif;
    endif;

    if choice != QUEUE_DEPTH then
      picked := next_command(choice);
      issued := command[choice];

      -- count the picks that pass the oldest command
      if choice = oldest(false) then
        passed := 0;
      elsif passed < STARVE_LIMIT then
        passed := passed + 1;
      endif;
      if age[choice] = 0 then
        passed_over := 0;
      elsif passed_over = STARVE_LIMIT & POLICY = 0 then
        error "oldest command passed more often than the starvation limit";
      elsif passed_over < STARVE_LIMIT then
        passed_over := passed_over + 1;
      endif;

      -- run the command at the PHY side and update the bank state
      switch picked
        case ACT:
          if memory_open then error "ACT to an open bank"; endif;
          memory_open := true;
          memory_row := issued.addr;
          bank_open := true;
          open_row := issued.addr;
        case PRE:
          if !memory_open then error "PRE to a closed bank"; endif;
          memory_open := false;
          undefine memory_row;
          bank_open := false;
          undefine open_row;
        case COL:
          if !memory_open | memory_row != issued.addr then
            error "column command to a closed bank or another row";
          endif;
          assert !(exists j: Entry do
                     valid[j] & command[j].addr = issued.addr & age[j] < age[choice]
                   endexists)
            "same-address command issued ahead of an older one";
          if issued.kind = WRITE then
            memory[issued.addr] := issued.data;
          else
            if rob[issued.tag].state != WAITING then
              error "read data for a slot that is not waiting";
            endif;
            rob[issued.tag].state := FILLED;
            rob[issued.tag].data := memory[issued.addr];
          endif;

          -- retire in the cycle of the pick, leaving its table bits
          for j: Entry do
            if valid[j] & age[j] > age[choice] then age[j] := age[j] - 1; endif;
          endfor;
          valid[choice] := false;
          undefine command[choice];
          undefine age[choice];
      endswitch;
    endif;

    -- read the command queue for a load in the next cycle
    queue_loaded := queue_valid & (exists i: Entry do !old_valid[i] endexists);

    -- read out the oldest response
    if rob_count > 0 then
      if rob[rob_head].state = FILLED then
        assert rob[rob_head].data = rob[rob_head].expected
          "read returned a value other than the newest write accepted before it";
        clear_slot(rob_head);
        rob_head := (rob_head + 1) % ROB_DEPTH;
        rob_count := rob_count - 1;
      endif;
    endif;
  end;
endruleset;

-- Traffic stops so that liveness is checked without new commands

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

-- Any eligible pick drains the window on some path, so with POLICY 1 the
-- liveness check is left out and only the stated policy is checked for it.
liveness "every accepted command retires and every read is delivered"
  POLICY = 1 | (quiet & drained());

invariant "ages are distinct"
  forall i: Entry do forall j: Entry do
    (i != j & valid[i] & valid[j]) -> age[i] != age[j]
  endforall endforall;

invariant "age table agrees with acceptance order"
  forall i: Entry do forall j: Entry do
    (valid[i] & valid[j]) -> (older[i][j] = (age[j] < age[i]))
  endforall endforall;

invariant "dependencies between valid entries are older ones to the same address"
  forall i: Entry do forall j: Entry do
    (blocked[i][j] & valid[i] & valid[j])
      -> (command[i].addr = command[j].addr & age[j] < age[i])
  endforall endforall;

invariant "core bank state matches the memory"
  bank_open = memory_open & (bank_open -> open_row = memory_row);

cover "read waits behind a write to its address"
  exists i: Entry do exists j: Entry do
    blocked[i][j] & valid[i] & valid[j] & command[i].kind = READ & command[j].kind = WRITE
  endexists endexists;

cover "row hit passes the oldest command"
  passed = STARVE_LIMIT;

cover "entry reused while a stale dependency names it"
  queue_loaded
  & exists i: Entry do exists j: Entry do
      valid[i] & !valid[j] & blocked[i][j]
    endexists endexists;
