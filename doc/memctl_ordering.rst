Memory controller ordering
==========================

The memctl scheduler reorders commands, and a reset of the core or of the PHY
side can cut a read in half, so the ordering rules of the block are checked
with Murphi models in ``model/``. The message model follows commands, read
returns and fences across the asynchronous FIFOs through resets of each
domain. The pipeline model follows the scheduler window cycle by cycle, with
its tables. The read-modify-write model does the same for the read-modify-write
drop (see the memory controller specification), whose partial writes read
the stored word and write it back later. All three are run by ``make model``
with Rumur, outside CI.

This chapter belongs to the memory controller specification. The rules in
`Rules the RTL must follow`_ are part of it, and the cases in
`Testbench cases`_ are the ones that the smoke test must contain.

Properties
----------

The models check the same properties. A message or a command that a state
does not expect is an error in every model.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - A read returns the value of the newest write to its address accepted
       before it. Each read carries a ghost copy of the values it may return,
       taken when it is accepted. A reset may lose writes that had not
       reached the memory, so at a reset every address also allows its
       memory value and the value of every write still pending.
   * - order
     - An issued command is asserted to have no older command to its address
       still waiting, by the queue ages in the message model and by a ghost
       acceptance rank in the pipeline model. Responses leave the reorder
       buffer head, the message model checks a ghost acceptance number at
       delivery, and the data check fails if a return lands in the wrong
       slot.
   * - deadlock
     - Rumur's deadlock check (no rule changes the state), and a liveness
       property: from every state, after the host stops sending and no
       reset follows, every accepted command is issued and every accepted
       read is delivered, or answered as aborted after a PHY reset. Reads
       accepted before a core reset get no response by design.

Ownership does not apply. The block has one memory and no cache, and the only
copy of any data in flight is the command or the return that carries it.

Message model
-------------

``model/memctl_messages.m`` has the host port, the command queue, the
reorder buffer with tags and the epoch, the command and return FIFOs, a PHY
side that holds one request at a time and runs requests in order, the memory,
and the core and PHY resets, each asserted and released on its own. Each
domain sees the other's reset asserted at once and released later, as
through its reset synchronizer.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - addresses, data values
     - 2, 2
   * - command queue entries, reorder buffer slots (tags)
     - 2, 2
   * - command FIFO, return FIFO, requests held by the PHY side
     - 1, 1, 1
   * - epoch
     - 1 bit

The model leaves out the following, and the testbench must cover them:

* bank state, timers and the precharge of all banks after a reset;
* the scheduler window (any queue entry with no older entry to its address
  can issue, which is a superset of the stated policy);
* the write-data buffer, the ECC and partial writes;
* response back-pressure (the host takes every response in time);
* the two pointer sides of each FIFO, which are modelled as one ordered
  channel that is flushed and held while either domain sees a reset;
* FIFOs deeper than one entry. A first version with two-entry FIFOs was
  stopped after about ten minutes with its liveness proof unfinished (a
  development run whose log was not kept), so the FIFOs were cut to one
  entry. Order within a FIFO is the same at any depth.

Pipeline model
--------------

``model/memctl_pipeline.m`` follows the scheduler as the specification and
``memctl_sched`` describe it. One rule step is a pair of core cycles. In the
write cycle a host command is accepted into the command queue and the command
read in the previous read cycle is loaded into the lowest free window entry.
In the read cycle one command is picked and issued, unless the command FIFO
is full, the picked entry retires at the end of that cycle if the command is
a read or a write, the command queue is read if the window has a free entry,
and the oldest response is read out.

.. list-table::
   :header-rows: 1

   * - table
     - contents
   * - window entry
     - valid, read or write, address, write data, reorder buffer slot
   * - age table
     - ``older[i][j]``: entry j was loaded before entry i
   * - dependency table
     - ``blocked[i][j]``: entry j is older than entry i and has its address
   * - bank state
     - open, open row
   * - starvation count
     - picks in a row that passed the oldest command

The model has one bank with a row for each of its two addresses, a window of
3 entries, a command queue of 1 entry, 2 reorder buffer slots, 2 data values
and ``STARVE_LIMIT`` = 1. Each address in its own row of one bank is the
smallest case in which a row hit can pass an older command and two commands
still collide on one address. The PHY side runs each command when it is
issued and checks it against its own bank state.

With ``POLICY`` = 0 the pick is the stated one: the oldest eligible row hit
while fewer than ``STARVE_LIMIT`` picks in a row have passed the oldest
command, and otherwise the oldest eligible command. With ``POLICY`` = 1 the
pick is any eligible entry, or none. That run covers every policy, including
``ROW_HIT_FIRST`` = 0, for data and order, and it has no liveness check,
since a pick that is free to choose can always drain the window.

The model leaves out more than one bank, the bank timers (they are on the
PHY side), read latency, response back-pressure, resets with the fence and
the precharge of all banks, and starvation limits other than 1. Its command
queue has one entry, because a version with two ran past five minutes.

Read-modify-write model
-----------------------

``model/memctl_rmw.m`` follows the scheduler of the read-modify-write drop
cycle by cycle, with the same step of two core cycles as the pipeline model
and the tables of the drop: the window entries with their read or write
kind, partial flag and waiting bit, the age and dependency tables, the bank
state with the precharge of all banks after a reset, the starvation count,
the hold register and the drain. A full write clears every byte of a word
and a partial write sets one byte, which is enough to tell a lost, stale or
misplaced write from the right one. Each word in memory carries a flag for a
double-bit error. Behind the one-entry command FIFO, the PHY side runs the
commands in issue order and holds one read or fence until the core takes it,
which may be any later step.

Besides the properties above, the model checks that the memory holds the
newest write of every address whenever the block is idle, that a read of a
word with a double-bit error reports it, and the starvation bound of rule
17. A ghost count of the picks that pass the oldest ready command, which it
names by acceptance rank and address rather than by the scheduler's tables,
must not exceed ``STARVE_LIMIT`` + 3, and the column command of that command
clears it. A core reset or a PHY reset may strike between any two steps.
Each resets the core's side at once, and a core reset leaves the PHY side's
held read or fence, which then returns into the drain. A double-bit error
may strike a word while the block is idle.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - addresses, bytes of a word, values of a byte
     - 2, 2, 2 (both addresses in one bank, each in its own row)
   * - window entries, command queue entries, reorder buffer slots
     - 2, 1, 1
   * - command FIFO, reads held by the PHY side, hold registers
     - 1, 1, 1
   * - ``STARVE_LIMIT``
     - 1

Two entries in the window are enough for a partial write that waits and a
younger command to its address or a partial write to the other address.
Versions with 3 entries were stopped after 900 s. They were development runs
of an earlier version, in which the PHY side's read came back in the next
step, and their logs were not kept. With the resets left out and the
double-bit errors in, one had explored more than 8.4 million states, and with
both left out another had explored about 2.3 million states and still had
about 2.25 million liveness proofs to make. The liveness
property is checked as Rumur defines it, as a state that can be reached from
every state, so the model needs no switch that stops the traffic.

The model leaves out the following, and the testbench must cover them:

* more than one bank, the bank timers and read latency beyond one held read;
* single-bit errors, which the model treats like no error;
* errors that strike while a command to the word is in flight;
* the stale table bits that the RTL leaves at a retire, which this model
  clears and the pipeline model covers;
* the reset synchronizers, the epoch and resets that overlap, which the
  message model covers;
* the reorder buffer's order over more than one read, which the other two
  models cover;
* a younger command that closes or reopens the bank of the oldest ready
  command, and a partial write in the hold register whose write-back needs
  a precharge and an activate. With one bank and two window entries no
  third command can be picked between them. In development runs of copies
  of the model, the starvation check at ``STARVE_LIMIT`` + 1 found no error,
  and neither did the design check on a copy in which the precharge and
  activate of the oldest ready command restart the count (652,152 states
  each, logs in ``build/model-probes/memctl_rmw-bound-plus-1`` and
  ``build/model-probes/memctl_rmw-restart-at-activate``). The model
  therefore reaches only ``STARVE_LIMIT`` + 1 of the bound, and those parts
  of rule 17 rest on the testbench.

Results
-------

You get these results from ``make model``. Each line names its run folder
under ``build/model``.

.. list-table::
   :header-rows: 1

   * - model
     - settings
     - result
     - states
     - time
     - run folder
   * - message
     - design
     - no error found
     - 2,465,728
     - 62 s
     - ``memctl_messages-design-f5ba03dfd5c3106b``
   * - pipeline
     - design (``POLICY`` = 0)
     - no error found
     - 606,344
     - 129 s
     - ``memctl_pipeline-design-9940734c5123fd90``
   * - pipeline
     - ``POLICY`` = 1
     - no error found
     - 846,952
     - 92 s
     - ``memctl_pipeline-policy-1-059260c3504871c3``
   * - read-modify-write
     - design
     - no error found
     - 652,152
     - 116 s
     - ``memctl_rmw-design-2a287fe83737dc29``

The runs used 2 threads each on a machine shared with other jobs, so the
times are only a guide. Every cover property of the message and pipeline
models was hit, so none of the checks above passes for lack of a case: a
stale read return discarded, a read aborted by a PHY reset, a read waiting
behind a write to its address, a row hit passing the oldest command and a
window entry reused while a stale dependency still names it. The
read-modify-write model hit each of its covers: a read and a write waiting
behind a partial write to their address, a partial write waiting for
another's data, a row hit passing a partial write that waits, the partial
write in the hold register picked past the starvation limit while it holds
the oldest ready command off, a partial write on a word with a double-bit
error, read-modify-write data dropped in a drain and a partial write waiting
when a reset may strike.

What the models found
---------------------

The first complete run of the message model, a development run made before
rule 1 existed, failed. ``FAULT`` = 5 puts the same fault back. Two core
resets in a row flip the one-bit epoch twice, so a read that the PHY side held through
both resets came back with the current epoch while no slot was waiting for
it:

.. code-block:: text

   Rule "host accepts command", kind: WRITE, addr: 0, data: 0 fired.
   Rule "host accepts command", kind: READ, addr: 1, data: 0 fired.
   Rule "scheduler issues command", i: 1 fired.
   Rule "PHY takes request" fired.
   Rule "core reset asserted" fired.
   Rule "core reset released" fired.
   Rule "core reset asserted" fired.
   Rule "core reset released" fired.
   Rule "PHY sees core reset released" fired.
   Rule "PHY returns read" fired.
   Rule "core takes return" fired.
   read return for a slot that is not waiting

Had a new read to that slot been waiting, it would have taken the old data.
The fix is rule 1 below: the core discards every read return while it
drains. After that fix the epoch check no longer decides anything. With the
check removed (``FAULT`` = 2) the model still finds no error in 2,465,728
states (run ``build/model-probes/memctl_messages-fault-2-7c58f76655a4383d``,
made with ``MODEL_CHECKS`` pointing at a one-line table). The epoch is kept,
as the specification states, but you should not rely on it alone.

A PHY reset loses every command and return in flight, so a read waiting in
the reorder buffer would wait for ever (``FAULT`` = 4), and a fence lost in
the flush would keep the host port closed (``FAULT`` = 6). Rules 3 and 4
close both.

The first version of the pipeline model, written before the scheduler RTL,
had a registered issue stage after the pick and picked in every cycle. It
needed three stalls, and its planted faults showed what each one prevents:
without the first, the pick chose the entry still in the issue stage and
issued it twice; without the second, the pick read the bank state before an
activate in the issue stage had opened the bank and sent a second activate;
without the third, a command loaded in the cycle in which a command to its
address retired took a dependency on it that never cleared. The
specification's scheduler avoids all three, because it picks only in read
cycles and retires the picked entry in the cycle of its pick. Rule 5 keeps it
so.

With the stated policy, commands to one address are kept in order even
without the dependency table, because they share a bank and a row and the
older one is always preferred. The run with the table removed for reads
behind writes (``FAULT`` = 2, ``POLICY`` = 0, run
``build/model-probes/memctl_pipeline-fault-2-policy-0``) explored 632,264
states, and its only error was that the cover of a read waiting behind a
write was never hit, which that fault removes. The table is needed as soon as
the pick may be any eligible entry, where the same fault is caught, so it is
kept (rule 8).

The scheduler leaves its age and dependency bits set when an entry retires.
That is safe only because of rules 6 and 7, which the planted faults 1 and 3
of the pipeline model break.

The read-modify-write model was written before the drop's RTL, and its
faults show what each rule of the drop prevents. Without rule 13, a read of
the word was issued while the partial write waited and returned the old
word, whether the read was loaded before the partial write's read or after. Without rule 12, a second partial write read its word while the
first one waited and its data found the hold register full. Without the
data stall of rule 11, the write-back was issued before its data had come
back. Without rule 15, the data of a read issued before a core reset was
taken into the hold register during the drain, and a PHY reset that left the
hold register full made the next partial write's data find it full. Without
rule 16, a word with a double-bit error was written with a new code and the
memory no longer reported the error.

The first check of starvation in the model named the oldest command by
acceptance, as the pipeline model does. A partial write that waits for its
data is then the oldest command but cannot be picked, and the check failed
after one row hit to the other address (29,622 states, a development run
with that one line changed, log ``build/model-rmw/dev/probe_age.log``). The
scheduler should not stall the other addresses for a read in flight, so rule
17 does not count the picks that pass a partial write that waits for its
data.

Counting only the picks that pass the oldest eligible command, with any pick
of it restarting the count (``FAULT`` = 8), starves a partial write that the
hold register holds off. It is not eligible then, so nothing that passes it
is counted, and each time the register frees, a younger partial write's row
hit takes it again:

.. code-block:: text

   Rule "write cycle, read cycle", offer: true, kind: READ, addr: Addr_1, ... fired.
   Rule "write cycle, read cycle", offer: true, kind: PARTIAL, addr: Addr_0, ... fired.
   Rule "write cycle, read cycle", offer: true, kind: PARTIAL, addr: Addr_1, ... fired.
   Rule "write cycle, read cycle", offer: false, kind: READ, addr: Addr_1, ..., returned: true fired.
   Rule "write cycle, read cycle", offer: false, kind: READ, addr: Addr_1, ..., returned: true fired.
   Rule "write cycle, read cycle", offer: true, kind: PARTIAL, addr: Addr_1, ... fired.
   Rule "write cycle, read cycle", offer: false, kind: READ, addr: Addr_1, ..., returned: true fired.
   Rule "write cycle, read cycle", offer: true, kind: READ, addr: Addr_1, ... fired.
   oldest ready command passed more often than the starvation bound

The trace is shortened to the steps that accept a command or take a return.
The read opens the row of address 1, and the partial write to address 0
then waits behind two partial writes to address 1 and a read, whose reads
and write-backs are the five picks that pass it. With more banks and
entries than the model has, an activate for a younger command can also undo
the precharge issued for the old partial write. Rule 17 therefore keeps the
count through the precharge and activate of the oldest ready command and,
once the limit is reached, picks only for that command or for the partial
write in the hold register.

One cover, read-modify-write data dropped in a drain, was first written for
the time after the fence was sent and was never hit. The core takes the held
return in the first write cycle after the reset, while the fence is still
pending, so the cover now counts the whole time from the reset until the
fence returns.

Rules the RTL must follow
-------------------------

Rules 11 to 17 belong to the read-modify-write drop.

#. While a drain is in progress, from the release of a core reset until its
   fence returns, the core discards every read return, whatever its epoch.
#. A fence return ends the drain, whatever its epoch. The core issues nothing
   while it drains, so every read older than any fence has returned by then.
   A fence return that comes when no drain is in progress is dropped.
#. A PHY reset ends any drain and clears the epoch. A core reset that is
   released while the core still sees the PHY side in reset starts no drain
   and leaves the epoch clear.
#. A PHY reset drops every command the core holds and answers every read
   still waiting for its data as aborted, in acceptance order. A read is
   delivered only if the core stored its data in the reorder buffer before
   the reset. A read whose data is still in the return FIFO is aborted.
#. The scheduler picks at most once in two cycles, and the picked entry's
   valid bit and the bank state are updated at the end of the cycle of the
   pick. A design that picks in consecutive cycles must keep the next pick
   off the entry and the bank of a command still in flight inside the
   scheduler.
#. An entry is eligible only if every dependency it has names a valid entry.
   A retire does not clear its column, so the valid bit is what releases the
   younger entries.
#. A load clears the column of the entry it takes in the age and dependency
   tables of every other entry. Otherwise a stale bit makes the new command
   look older than a command loaded before it.
#. A command entering the window takes a dependency on every valid entry
   with the same address, reads and writes alike, even though the stated
   policy alone would keep them in order.
#. A pick that passes the oldest command is counted, and after
   ``STARVE_LIMIT`` such picks in a row the oldest command is picked. Every
   pick for the oldest command, its precharge and its activate included,
   restarts the count.
#. While any domain's view of a core or PHY reset is asserted, both FIFOs
   are held empty and take nothing. The model holds a return at the PHY side
   until then. The RTL drops it instead, which is safe because every read
   or fence in flight at that time belongs to an earlier reset. That variant
   is not modelled, and the smoke test's reset runs are what cover it.
#. A partial write is picked like a write. Its first pick as a row hit
   issues a read of the word and leaves the entry valid and waiting, and the
   entry is eligible again only once that data is in the hold register.
#. A partial write is not picked for its read while another entry waits for
   its data, since the core has one hold register.
#. A waiting entry keeps its valid bit until its write-back is issued, so
   every younger command to its address, loaded before or after its read,
   keeps its dependency on it. A command never reads the merged word from
   the hold register.
#. The hold register is freed when the write-back is issued, and the merge
   in the next cycle still reads it.
#. Read-modify-write data is dropped during a drain, like every read return,
   and both a core reset and a PHY reset clear the hold register.
#. A lane whose stored word has a double-bit error is masked in the
   write-back, so it keeps its error.
#. The starvation limit counts the picks that pass the oldest ready
   command, the oldest entry that has no older entry to its address and
   does not wait for its own data. A partial write that the hold register
   holds off is ready and is passed over, and one that waits for its data
   is not. The precharge and activate of the oldest ready command keep the
   count, and only its column command restarts it. Once ``STARVE_LIMIT``
   picks in a row have passed it, only the oldest ready command is picked,
   or, while the hold register holds it off, only the partial write in the
   hold register, up to its write-back. At most ``STARVE_LIMIT`` + 3 picks
   for other commands then go ahead of the column command of the oldest
   ready command, while it stays the oldest ready command. An older command
   that becomes ready takes over the count, so a command can wait that many
   picks more for each older partial write to one word that becomes ready
   while it waits.

Planted faults
--------------

Each fault is a value of the model's ``FAULT`` constant, set in a copy of the
model by ``make model``. A fault passes its check only if the checker exits
with an error and prints the expected message, so every fault below is
caught again in every ``make model`` run.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - states to the error
   * - message
     - 1: a read passes an older write to its address
     - 68
   * - message
     - 3: no drain after a core reset
     - 30,792
   * - message
     - 4: a PHY reset leaves issued reads waiting
     - 2,741
   * - message
     - 5: returns are taken while draining
     - 22,777
   * - message
     - 6: a PHY reset does not end a drain
     - 19,577
   * - pipeline
     - 1: dependencies not masked by valid
     - 4,170
   * - pipeline
     - 2 with ``POLICY`` = 1: a read passes an older write to its address
     - 80
   * - pipeline
     - 3: a load does not clear the reused entry's column
     - 708
   * - pipeline
     - 4: no starvation limit
     - 1,401
   * - read-modify-write
     - 1: a partial write stops blocking once its read is issued
     - 4,740
   * - read-modify-write
     - 2: a second partial write may read while one waits
     - 22,896
   * - read-modify-write
     - 3: the write-back is eligible before its data has returned
     - 2,788
   * - read-modify-write
     - 4: read-modify-write data is taken while the core drains
     - 9,744
   * - read-modify-write
     - 5: a PHY reset leaves the hold register full
     - 132,757
   * - read-modify-write
     - 6: a word with a double-bit error is merged and written
     - 32,825
   * - read-modify-write
     - 7: a new entry takes no dependency on a partial write that waits
     - 1,398
   * - read-modify-write
     - 8: the starvation count passes over a partial write that the hold
       register holds off
     - 121,452

The counts come from the ``make model`` runs of the results above. With 2
threads the number of states to an error changes from run to run. Rumur
printed these error lines, in the order of the table (run folders under
``build/model`` named after the model and fault, path shortened):

.. code-block:: text

   Assertion failed: .../memctl_messages.m:285.5-85: same-address command issued ahead of an older one
   read return for a slot that is not waiting
   deadlock
   read return for a slot that is not waiting
   deadlock
   deadlock
   Assertion failed: .../memctl_pipeline.m:291.11-294.63: same-address command issued ahead of an older one
   invariant "age table agrees with acceptance order" failed
   oldest command passed more often than the starvation limit
   Assertion failed: .../memctl_rmw.m:493.15-496.67: same-address command issued ahead of an older one
   read-modify-write data with the hold register full
   write-back issued before its data returned
   read-modify-write data with the hold register full
   read-modify-write data with the hold register full
   invariant "memory holds the newest write once idle" failed
   Assertion failed: .../memctl_rmw.m:493.15-496.67: same-address command issued ahead of an older one
   oldest ready command passed more often than the starvation bound

Testbench cases
---------------

Each counterexample above is a smoke-test case. The commands are offered
back to back, A and B are two addresses in different rows of one bank, and
``STARVE_LIMIT`` is 1 where it matters.

.. list-table::
   :header-rows: 1

   * - case
     - from
     - sequence
     - expected
   * - double core reset
     - message, first run, faults 3 and 5
     - read A with a read latency longer than two resets, two core resets
       before it returns, then write A = 1 and read A
     - one response, with data 1, and none for the old read
   * - double core reset after a PHY reset
     - message, fault 3
     - read A, read A, PHY reset, then read A and write A = 1, and two core
       resets while the PHY side holds the third read
     - the first two reads are answered as aborted, and the third is never
       delivered
   * - PHY reset with a read in flight
     - message, fault 4
     - read A, PHY reset before the read returns
     - the read is answered as aborted, and ``host_cmd_ready`` rises after
       the reset
   * - PHY reset during a drain
     - message, fault 6
     - core reset, then a PHY reset after the fence is sent and before it
       returns, then a command offered in the first cycle that
       ``host_cmd_ready`` is high
     - the command is accepted and completes
   * - read behind write
     - message fault 1, pipeline fault 2
     - write A = 1, read A
     - the read returns 1
   * - dependency on a retired entry
     - pipeline, fault 1
     - write A = 1, read A, then nothing
     - the read completes with data 1
   * - entry reused
     - pipeline, fault 3
     - write A = 1, read A, read A
     - both reads return 1, in order
   * - starvation
     - pipeline, fault 4
     - read A, write A, read B, read A, write A
     - read B is issued with at most one row hit to A ahead of it
   * - bank busy
     - first pipeline version
     - read A with the bank closed, then read A again in the next read cycle
     - one activate, two reads, and no activate to an open bank on the DFI
   * - load beside a retire
     - first pipeline version
     - write A, read A offered so that the read is loaded in the cycle after
       the write is picked
     - the read completes with the written value

The read-modify-write model's cases run only on the drop, with ``RMW`` set in
the bench, at the end of ``model_cases``. C is an address in another bank,
and the read latency is 40 cycles unless the sequence gives another. The
expected order lists the column commands to the word on the DFI, R for a
read and W for a write.

.. list-table::
   :header-rows: 1

   * - case
     - from
     - sequence
     - expected
   * - read behind a read-modify-write
     - faults 1 and 3
     - partial write A, read A
     - R W R, and the read returns the merged word
   * - read loaded while the read-modify-write reads
     - fault 7
     - partial write A, then read A offered once the partial write's read is
       on the DFI
     - R W R, and the read returns the merged word
   * - write behind a read-modify-write
     - fault 1
     - partial write A, write A, read A
     - R W W R, and the read returns the full write
   * - two read-modify-writes to one word
     - faults 1 and 2
     - partial write A, partial write A, read A
     - R W R W R, and the read has the bytes of both
   * - second read-modify-write waits
     - fault 2
     - partial write A, partial write C, read A, read C
     - C's read reaches the DFI after A's write-back
   * - row hits pass a read-modify-write that waits
     - first starvation check
     - ``STARVE_LIMIT`` 1, partial write A, four reads in A's row
     - at least one read reaches the DFI between A's read and write-back
   * - partial write held off by the hold register
     - fault 8
     - ``CORE_CONFIG`` 0x0403 (``STARVE_LIMIT`` 4), then again with
       ``STARVE_LIMIT`` 1 and 255. Writes to the rows of B and C open
       them, then, one command every second cycle, partial write A,
       followed by groups of a partial write in C's row, a write and a
       read in B's row and a read in C's row, each group on a new column,
       for at least 300 groups
     - A's read reaches the DFI with at most ``STARVE_LIMIT`` + 3 commands
       for younger commands ahead of it, then R W for A
   * - partial write on a word with a double-bit error
     - fault 6
     - two flipped bits in lane 0 of B, a partial write to lane 0 and the
       last lane, read B, at a read latency of 6
     - R W R with lane 0 masked, the read is uncorrectable and
       ``PARTIAL_WRITES`` counts the write
   * - core reset with read-modify-write data on its way
     - fault 4
     - partial write A, a core reset once its read is on the DFI, a partial
       write to A offered in the first cycle after the reset, read A
     - the old read is dropped, then R W R, and the read returns the second
       merge into the memory's word
   * - PHY reset with a write-back waiting
     - fault 5
     - ``STARVE_LIMIT`` 255 and a read latency of 20, partial write A,
       write B to close A's row, 40 writes in C's row, a PHY reset 16
       cycles after A's data is back, then write A, partial write A, read A
     - no write-back of A before the reset, then W R W R, and the read
       returns the new merge

Running the models
------------------

You run the models from the project's root:

.. code-block:: sh

   make model

You need Rumur (Debian package ``rumur``) and a C compiler. The checks are
listed in ``model/checks.tsv``, one a line: the model, the constants to set
(``-`` for none) and the expected result, which is ``pass`` or the error text
that Rumur must print. For each line the script sets the constants in a copy
of the model, generates the checker, compiles it with ``-O2 -mcx16`` and runs
it, printing its progress. Each run goes to
``build/model/<model>-<settings>-<key>``, where the key is a hash of the
model text, the Rumur version, the compiler flags, the thread count, the
time limit, the expected result and the script. A passing run is not
repeated while its key is unchanged. A failing one keeps no verdict and runs
again.

``MODEL_THREADS`` (2 by default) sets the checker's threads and
``MODEL_TIME_LIMIT`` (300 s by default) the time that each run may take.
``make model`` fails if any check fails, and a missing tool, an unparsed line
in the table, a constant that the model does not have, a checker that does
not build, and a time-out are all failures. The script was seen to fail on
bad input: a table with a planted fault expected to pass, an unknown
constant and a line without fields gave ``model: 0 passed, 3 failed``, and a
run without Rumur on the path gave ``model: FAIL, rumur not found``.
