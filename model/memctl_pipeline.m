-- memctl scheduler pipeline, cycle model

const
  ADDRS       : 2;
  VALUES      : 2;
  QUEUE_DEPTH : 3;
  ROB_DEPTH   : 2;

  -- bank timers in core cycles, counted from the last ACT or PRE
  T_RCD : 1;
  T_RP  : 1;
  T_RAS : 3;
  TIMER_MAX : 3;
  NO_PICK   : QUEUE_DEPTH;

  -- 0: pick by the stated policy (oldest row hit, then oldest)
  -- 1: pick any ready entry
  POLICY : 0;

  -- Planted faults for the self-test of the model. 0 is the design.
  -- 1: the pick stage may pick the entry that is in the issue stage
  -- 2: the pick stage ignores an ACT or PRE in the issue stage
  -- 3: a new entry takes a blocking bit on the entry retiring that cycle
  -- 4: a read is not blocked by an older write to the same address
  FAULT : 0;

type
  Addr       : 0..ADDRS-1;
  Value      : 0..VALUES-1;
  Tag        : 0..ROB_DEPTH-1;
  Entry      : 0..QUEUE_DEPTH-1;
  EntryCount : 0..QUEUE_DEPTH;
  RobCount   : 0..ROB_DEPTH;
  Timer      : 0..TIMER_MAX;
  Choice     : 0..QUEUE_DEPTH;
  Kind       : enum { READ, WRITE };
  BankCommand: enum { ACT, PRE, COL };

  QueueEntry : record
    valid : boolean;
    kind  : Kind;
    addr  : Addr;
    data  : Value;
    tag   : Tag;
    age   : Entry;
  end;

  SlotState : enum { FREE, WAITING, FILLED };
  RobSlot : record
    state    : SlotState;
    data     : Value;
    expected : Value;   -- ghost: newest write accepted before the read
  end;

var
  -- command queue and same-address blocking table
  queue      : array [Entry] of QueueEntry;
  blocked_by : array [Entry] of array [Entry] of boolean;

  -- bank state, one bank with a row for each address
  bank_open  : boolean;
  bank_row   : Addr;
  bank_timer : Timer;

  -- issue stage register
  issue_valid   : boolean;
  issue_entry   : Entry;
  issue_command : BankCommand;

  -- reorder buffer
  rob        : array [Tag] of RobSlot;
  rob_head   : Tag;
  rob_count  : RobCount;

  -- memory behind the PHY
  memory     : array [Addr] of Value;

  -- ghost state of the checks
  newest     : array [Addr] of Value;
  quiet      : boolean;

-- Queries on the state at the start of the cycle

function entry_count(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for i: Entry do
    if queue[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function retiring(i: Entry): boolean;
begin
  return issue_valid & issue_command = COL & issue_entry = i;
end;

function next_command(i: Entry): BankCommand;
begin
  if !bank_open then
    return ACT;
  elsif bank_row = queue[i].addr then
    return COL;
  else
    return PRE;
  endif;
end;

function timer_met(command: BankCommand): boolean;
begin
  switch command
    case ACT: return bank_timer >= T_RP;
    case PRE: return bank_timer >= T_RAS;
    case COL: return bank_timer >= T_RCD;
  endswitch;
end;

function bank_busy(): boolean;
begin
  return issue_valid & issue_command != COL & FAULT != 2;
end;

function eligible(i: Entry): boolean;
begin
  return queue[i].valid
         & !(exists j: Entry do blocked_by[i][j] endexists)
         & !(issue_valid & issue_entry = i & FAULT != 1)
         & !bank_busy()
         & timer_met(next_command(i));
end;

-- The stated policy takes the oldest eligible row hit, then the oldest.
function policy_choice(): Choice;
var best: Choice;
begin
  best := NO_PICK;
  for i: Entry do
    if eligible(i) then
      if best = NO_PICK then
        best := i;
      elsif next_command(i) = COL & next_command(best) != COL then
        best := i;
      elsif (next_command(i) = COL) = (next_command(best) = COL)
            & queue[i].age < queue[best].age then
        best := i;
      endif;
    endif;
  endfor;
  return best;
end;

function drained(): boolean;
begin
  return entry_count() = 0 & !issue_valid & rob_count = 0;
end;

procedure clear_entry(i: Entry);
begin
  queue[i].valid := false;
  undefine queue[i].kind;
  undefine queue[i].addr;
  undefine queue[i].data;
  undefine queue[i].tag;
  undefine queue[i].age;
  for j: Entry do blocked_by[i][j] := false; endfor;
end;

procedure clear_slot(t: Tag);
begin
  rob[t].state := FREE;
  undefine rob[t].data;
  undefine rob[t].expected;
end;

startstate "reset"
begin
  for i: Entry do clear_entry(i); endfor;
  bank_open := false;
  undefine bank_row;
  bank_timer := TIMER_MAX;
  issue_valid := false;
  undefine issue_entry;
  undefine issue_command;
  for t: Tag do clear_slot(t); endfor;
  rob_head := 0;
  rob_count := 0;
  for a: Addr do memory[a] := 0; newest[a] := 0; endfor;
  quiet := false;
end;

-- One core clock cycle. The host offers a command or none, the pick stage
-- chooses an entry or none, and every stage updates from the registers as
-- they were at the start of the cycle.

ruleset offer: boolean; kind: Kind; addr: Addr; data: Value; choice: Choice do
  rule "clock"
    (offer | (kind = READ & addr = 0 & data = 0))
    & !(offer & quiet)
    & (kind = WRITE | data = 0)
    & (choice = NO_PICK | eligible(choice))
    & (POLICY = 1 | choice = policy_choice())
  ==>
  var
    old_queue   : array [Entry] of QueueEntry;
    old_issue   : boolean;
    old_entry   : Entry;
    old_command : BankCommand;
    accept      : boolean;
    rob_ready   : boolean;
    pick_command: BankCommand;
    slot        : Entry;
    tail        : Tag;
    retire      : boolean;
    live        : EntryCount;
  begin
    old_queue := queue;
    old_issue := issue_valid;
    if issue_valid then
      old_entry := issue_entry;
      old_command := issue_command;
    endif;
    retire := issue_valid & issue_command = COL;
    rob_ready := rob_count < ROB_DEPTH;
    if choice != NO_PICK then pick_command := next_command(choice); endif;

    -- deliver the head of the reorder buffer
    if rob_count > 0 then
      if rob[rob_head].state = FILLED then
        assert rob[rob_head].data = rob[rob_head].expected
          "read returned a value other than the newest write accepted before it";
        clear_slot(rob_head);
        rob_head := (rob_head + 1) % ROB_DEPTH;
        rob_count := rob_count - 1;
      endif;
    endif;

    -- issue stage: send the command to the PHY and update the bank
    if old_issue then
      if !old_queue[old_entry].valid then
        error "issue stage holds an entry that has already retired";
      endif;
      switch old_command
        case ACT:
          if bank_open | bank_timer < T_RP then
            error "ACT to an open bank or before tRP";
          endif;
          bank_open := true;
          bank_row := old_queue[old_entry].addr;
          bank_timer := 0;
        case PRE:
          if !bank_open | bank_timer < T_RAS then
            error "PRE to a closed bank or before tRAS";
          endif;
          bank_open := false;
          undefine bank_row;
          bank_timer := 0;
        case COL:
          if !bank_open | bank_row != old_queue[old_entry].addr | bank_timer < T_RCD then
            error "column command to a closed bank, another row, or before tRCD";
          endif;
          assert !(exists j: Entry do
                     old_queue[j].valid & old_queue[j].addr = old_queue[old_entry].addr
                     & old_queue[j].age < old_queue[old_entry].age
                   endexists)
            "same-address command issued ahead of an older one";
          if old_queue[old_entry].kind = WRITE then
            memory[old_queue[old_entry].addr] := old_queue[old_entry].data;
          else
            if rob[old_queue[old_entry].tag].state != WAITING then
              error "read data for a slot that is not waiting";
            endif;
            rob[old_queue[old_entry].tag].state := FILLED;
            rob[old_queue[old_entry].tag].data := memory[old_queue[old_entry].addr];
          endif;
          if bank_timer < TIMER_MAX then bank_timer := bank_timer + 1; endif;
      endswitch;
    else
      if bank_timer < TIMER_MAX then bank_timer := bank_timer + 1; endif;
    endif;

    -- retire: free the entry, clear its blocking column, age the others
    if retire then
      for j: Entry do
        if old_queue[j].valid & old_queue[j].age > old_queue[old_entry].age then
          queue[j].age := queue[j].age - 1;
        endif;
        blocked_by[j][old_entry] := false;
      endfor;
      clear_entry(old_entry);
    endif;

    -- pick stage: load the issue register from the old state
    if choice != NO_PICK then
      issue_valid := true;
      issue_entry := choice;
      issue_command := pick_command;
    else
      issue_valid := false;
      undefine issue_entry;
      undefine issue_command;
    endif;

    -- host port: accept into the lowest free entry
    accept := offer & (exists i: Entry do !old_queue[i].valid endexists)
              & (kind = WRITE | rob_ready);
    if accept then
      slot := 0;
      for i: Entry do
        if !old_queue[QUEUE_DEPTH-1-i].valid then slot := QUEUE_DEPTH-1-i; endif;
      endfor;

      -- Take blocking bits only on entries that stay valid after this
      -- cycle, because the retiring entry clears its column in this same
      -- cycle and a bit set on it would never clear.
      live := 0;
      for j: Entry do
        if old_queue[j].valid & !(retire & j = old_entry) then live := live + 1; endif;
        blocked_by[slot][j] := old_queue[j].valid & old_queue[j].addr = addr
                               & !(retire & j = old_entry & FAULT != 3)
                               & !(FAULT = 4 & kind = READ & old_queue[j].kind = WRITE);
      endfor;
      queue[slot].valid := true;
      queue[slot].kind := kind;
      queue[slot].addr := addr;
      queue[slot].age := live;

      if kind = WRITE then
        queue[slot].data := data;
        newest[addr] := data;
      else
        tail := (rob_head + rob_count) % ROB_DEPTH;
        queue[slot].tag := tail;
        rob[tail].state := WAITING;
        rob[tail].expected := newest[addr];
        rob_count := rob_count + 1;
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

liveness "every accepted command retires and every read is delivered"
  quiet & drained();

invariant "queue ages are distinct"
  forall i: Entry do forall j: Entry do
    (i != j & queue[i].valid & queue[j].valid) -> queue[i].age != queue[j].age
  endforall endforall;

invariant "blocking bits name older valid entries to the same address"
  forall i: Entry do forall j: Entry do
    blocked_by[i][j] -> (queue[i].valid & queue[j].valid & queue[i].addr = queue[j].addr
                         & queue[j].age < queue[i].age)
  endforall endforall;

cover "read waits behind a write to its address"
  exists i: Entry do exists j: Entry do
    blocked_by[i][j] & queue[i].kind = READ & queue[j].kind = WRITE
  endexists endexists;

cover "row hit picked ahead of an older miss"
  issue_valid & issue_command = COL & queue[issue_entry].valid
  & exists j: Entry do
      queue[j].valid & queue[j].age < queue[issue_entry].age
      & queue[j].addr != queue[issue_entry].addr
    endexists;

cover "entry enqueued in the cycle another retires"
  entry_count() = QUEUE_DEPTH & issue_valid & issue_command = COL;
