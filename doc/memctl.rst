Memory controller test block (memctl)
=====================================

``memctl`` is a memory controller that takes read and write commands from a
host port, holds them in SRAM-backed queues and buffers, reorders them by bank
and row, and drives a DFI-like interface to a PHY. Read data is checked and
corrected by a SECDED code and is returned to the host in the order in which
the reads were accepted. A register bus sets the timing and the scheduling
policy and reads the error counters.

The block exists to test the ECO tool on real logic. It is compact,
parameterized SystemVerilog in ``tests/cases/memctl/rtl``, it is taken through
the stock flow without extra closure effort, and it has no logic that serves
only to reach a size.

Clocks and modes
----------------

The design has three clock domains.

.. list-table::
   :header-rows: 1

   * - clock
     - domain
     - contents
   * - ``core_clk``
     - core
     - host ports, command queue, scheduler, write-data buffer, reorder
       buffer, ECC, status counters
   * - ``phy_clk``
     - PHY side
     - DFI command and data registers, bank timers, outstanding-read queue
   * - ``reg_clk``
     - register bus
     - APB slave and the register file

The PHY side is clocked by the output of a clock mux, ``u_phy_clock_mux``,
which is selected by the static input ``phy_clk_sel``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``phy_clk_sel``
     - PHY side clock
   * - ``func``
     - 0
     - ``phy_clk``
   * - ``coremux``
     - 1
     - ``core_clk``

The mux is one AO22x2 cell (``u_phy_clock_mux/u_mux``, A1 = ``phy_clk``,
B1 = ``core_clk``) with an INVx1 (``u_phy_clock_mux/u_select_inv``) on its
select. Both cells are instantiated by name and must be kept as they are
(dont-touch). The mux is not glitch-free, so ``phy_clk_sel`` may change only
while ``phy_rst_n`` is asserted. In ``coremux`` the PHY side and the core run
from one clock, but every crossing between them keeps its synchronizers and
Gray-code FIFOs, so the logic is the same in both modes.

The three clocks are unrelated in ``func``. No path between two domains is
timed as a synchronous path. The crossings are listed under
`Clock-domain crossings`_.

Parameters
----------

``memctl`` with its defaults is the full-size block. ``memctl_small``, in the
same folder, instantiates ``memctl`` with the reduced parameters and is the
top of the reduced configuration, so its instance names are those of
``memctl`` under ``u_memctl``.

.. list-table::
   :header-rows: 1

   * - parameter
     - full
     - reduced
     - meaning
   * - ``DATA_WIDTH``
     - 128
     - 32
     - host data word, bits
   * - ``LANE_WIDTH``
     - 64
     - 32
     - data bits under one SECDED code
   * - ``ROW_BITS``
     - 14
     - 11
     - row address bits (at least 11, see DFI)
   * - ``BANK_BITS``
     - 4
     - 1
     - bank address bits
   * - ``COL_BITS``
     - 7
     - 4
     - column address bits (at most 10)
   * - ``TAG_WIDTH``
     - 8
     - 4
     - host read tag bits
   * - ``QUEUE_DEPTH``
     - 16
     - 4
     - scheduler window entries
   * - ``FIFO_DEPTH``
     - 16
     - 2
     - entries of each asynchronous FIFO, a power of two
   * - ``BUFFER_DEPTH``
     - 64
     - 8
     - entries of the write-data buffer and of the reorder buffer, at most 64

A lane of L data bits carries a Hamming code of r check bits, the smallest r
with 2^r >= L + r + 1, and one overall parity bit. A 64-bit lane therefore
has 8 check bits (72 bits stored) and a 32-bit lane has 7 (39 bits).
``CODE_WIDTH`` is the stored width of one data word, 144 bits at full size.

The data bits take the code positions that are not powers of two, in order
from 3 upward (data bit 0 at 3, bit 1 at 5, bit 2 at 6). Hamming bit i is the
XOR of the data bits whose position has bit i set, and the parity bit is the
XOR of the lane's data and Hamming bits.

Ports
-----

Clocks, resets and mode
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``phy_clk``
     - in
     - 1
     - PHY clock in ``func``
   * - ``phy_rst_n``
     - in
     - 1
     - PHY-side reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     - register bus clock
   * - ``reg_rst_n``
     - in
     - 1
     - register bus reset, active low, asserted asynchronously
   * - ``phy_clk_sel``
     - in
     - 1
     - static, 0 for ``func`` and 1 for ``coremux``

Host command port (``core_clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A command is accepted in a cycle where ``host_cmd_valid`` and
``host_cmd_ready`` are both high. The address is a word address,
``{row, bank, column}`` from the most significant bit down.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``host_cmd_valid``
     - in
     - 1
     - a command is offered
   * - ``host_cmd_ready``
     - out
     - 1
     - the command is accepted in this cycle if valid is high
   * - ``host_cmd_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``host_cmd_addr``
     - in
     - ``ROW_BITS + BANK_BITS + COL_BITS``
     - word address (25 bits at full size)
   * - ``host_cmd_tag``
     - in
     - ``TAG_WIDTH``
     - read tag, returned with the response; ignored on a write
   * - ``host_cmd_wdata``
     - in
     - ``DATA_WIDTH``
     - write data
   * - ``host_cmd_wstrb``
     - in
     - ``DATA_WIDTH/8``
     - write byte enables

Writes are posted and get no response. A lane is written only if all of its
byte enables are set. A lane whose enables are neither all set nor all clear
is not written, and the write is counted in ``PARTIAL_WRITES``, because a
partial lane needs a read-modify-write of its code, which this block does not
have. A write with no lane fully enabled still reaches the DFI as one write
with every lane masked. The read-modify-write drop merges a partial lane
instead (see `Read-modify-write drop`_).

Host response port (``core_clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every accepted read gets exactly one response, in acceptance order, unless a
core reset comes first.
``host_rsp_valid`` stays high with stable outputs until ``host_rsp_ready``
is sampled high.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``host_rsp_valid``
     - out
     - 1
     - a response is offered
   * - ``host_rsp_ready``
     - in
     - 1
     - the host takes the response
   * - ``host_rsp_tag``
     - out
     - ``TAG_WIDTH``
     - tag of the read
   * - ``host_rsp_data``
     - out
     - ``DATA_WIDTH``
     - read data (zero when aborted)
   * - ``host_rsp_status``
     - out
     - 2
     - 0 good, 1 corrected, 2 uncorrectable, 3 aborted

The status is the worst over the lanes of the word. A read is aborted when a
PHY reset takes it (see `Resets`_).

Register bus (``reg_clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^

The register bus is an APB slave with byte addresses. A transfer may be
extended by ``reg_pready`` (see `Registers`_).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``reg_psel``
     - in
     - 1
     - slave selected
   * - ``reg_penable``
     - in
     - 1
     - access phase
   * - ``reg_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``reg_paddr``
     - in
     - 8
     - byte address
   * - ``reg_pwdata``
     - in
     - 32
     - write data
   * - ``reg_prdata``
     - out
     - 32
     - read data, valid in the cycle where ``reg_pready`` is high
   * - ``reg_pready``
     - out
     - 1
     - the transfer ends in this cycle
   * - ``reg_pslverr``
     - out
     - 1
     - the address is not a register

DFI-like PHY interface (PHY side clock)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every output is driven from a flip-flop. One command is issued per cycle at
most, and write data goes out in the same cycle as its write command.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``dfi_cs_n``
     - out
     - 1
     - chip select, low for a command
   * - ``dfi_ras_n``, ``dfi_cas_n``, ``dfi_we_n``
     - out
     - 1 each
     - command code
   * - ``dfi_bank``
     - out
     - ``BANK_BITS``
     - bank
   * - ``dfi_address``
     - out
     - ``ROW_BITS``
     - row for an activate, column for a read or write, 0 for a precharge
       of one bank and only bit 10 set for a precharge of all banks
   * - ``dfi_wrdata_en``
     - out
     - 1
     - write data valid
   * - ``dfi_wrdata``
     - out
     - ``CODE_WIDTH``
     - coded write data. Lane n takes bits n(L + r + 1) upward: its L data
       bits, then its r Hamming bits, then the overall parity bit.
   * - ``dfi_wrdata_mask``
     - out
     - ``DATA_WIDTH/LANE_WIDTH``
     - 1 where a lane is not written
   * - ``dfi_rddata_en``
     - out
     - 1
     - high with each read command
   * - ``dfi_rddata_valid``
     - in
     - 1
     - read data is returned
   * - ``dfi_rddata``
     - in
     - ``CODE_WIDTH``
     - coded read data, with the lanes laid out as in ``dfi_wrdata``

.. list-table::
   :header-rows: 1

   * - command
     - ``ras_n``
     - ``cas_n``
     - ``we_n``
   * - activate
     - 0
     - 1
     - 1
   * - precharge (all banks if ``dfi_address[10]``)
     - 0
     - 1
     - 0
   * - read
     - 1
     - 0
     - 1
   * - write
     - 1
     - 0
     - 0

The memory must return read data in the order of the read commands, one word
for each ``dfi_rddata_valid`` cycle, at any fixed or varying latency. After
``phy_rst_n`` the controller assumes that every bank is precharged and that
no read is in flight.

Operation
---------

Command path
^^^^^^^^^^^^

An accepted command is written into the command queue, a 256-entry FIFO in
SRAM. A write takes a free entry of the write-data buffer, which holds its
coded data and lane enables. A read takes the next entry of the reorder
buffer, which will hold its data, and its tag is written there too. The
command queue entry carries the command, the address and the buffer entry.

The SRAMs have a single port, so the core alternates between a write cycle
(commands accepted, read data stored) and a read cycle (the scheduler window
refilled, a command issued, a response read out). ``host_cmd_ready`` can
therefore be high in every second cycle at most. It is low while any of
these holds: the core or the PHY side is in reset, a drain after a core reset
is in progress, the command queue is full, or either buffer is full.

The scheduler sees a window of ``QUEUE_DEPTH`` commands in flip-flops,
refilled from the head of the command queue in acceptance order. When a
command enters the window, its address is compared with every command already
there, and the matches are recorded as dependencies.

Ordering rules
^^^^^^^^^^^^^^

These rules define the order in which commands reach the PHY and the host.

#. A command never passes an older command to the same address. Read after
   write, write after write, write after read and read after read to one
   address keep their acceptance order.
#. Any other command may be picked in any order. The scheduler picks the
   oldest command whose bank has its row open (a row hit), and otherwise the
   oldest command, for which it issues the precharge or activate that it
   needs. With ``ROW_HIT_FIRST`` clear, the oldest eligible command is always
   picked.
#. Row hits may pass the oldest command at most ``STARVE_LIMIT`` times in a
   row, and the oldest command is then picked. Every pick for the oldest
   command, its precharge and its activate included, restarts the count.
   Once its row is open, the oldest command is also the oldest row hit and is
   picked next, so row hits can pass it at most 2 x ``STARVE_LIMIT`` times
   before its read or write.
#. Commands reach the PHY side through one FIFO, so the PHY executes them in
   issue order.
#. Read responses leave the reorder buffer in acceptance order, whatever the
   order of their return.

Because of rules 1 and 4, a read returns the data of the newest write to its
address accepted before it, unless a reset took that write.

The scheduler issues at most one command every second core cycle. Its bank
state tracks which row it has opened in each bank. The timers that make the
commands legal for the memory are on the PHY side, in PHY-side cycles, so the
scheduler never waits for them.

The ordering rules and the reset rules are model-checked in Murphi (see
Memory controller ordering, which also lists the rules that the RTL must
keep, and ``make model``). The checks name three hazards of
a pick stage that reads the window and bank state and updates them a cycle
later: picking an entry that is already on its way, picking against a bank
state that an activate or precharge on its way will change, and blocking a
new entry on one that leaves in the same cycle. The scheduler has none of
them, because a pick removes its entry from the window and updates the bank
state in the cycle of the pick, and the window is refilled only in the write
cycles, while picks happen in the read cycles.

Two commands to one address share a bank and a row, so they are either both
row hits or both not, and the older one always wins the pick. Rule 1 therefore
already follows from rule 2, and the blocking recorded at refill changes no
pick. It is kept so that rule 1 does not depend on the pick policy.

PHY side
^^^^^^^^

The PHY side takes commands from the command FIFO in order and drives each
onto the DFI when its bank timers allow it.

.. list-table::
   :header-rows: 1

   * - command
     - waits for
     - starts
   * - activate
     - ``T_RP`` since the bank's precharge
     - ``T_RCD`` and ``T_RAS``
   * - read, write
     - ``T_RCD`` since the bank's activate
     -
   * - precharge
     - ``T_RAS`` since the bank's activate
     - ``T_RP``
   * - precharge all
     - ``T_RAS`` of every bank
     - ``T_RP`` of every bank

A read is issued only while the reads in flight and the entries of the return
FIFO together are fewer than ``FIFO_DEPTH``, so returned data always has room
and ``dfi_rddata_valid`` is never held off. The entry and epoch of each read
are kept in the outstanding-read queue until its data returns, and then go
back to the core with the data through the return FIFO.

Read return and reorder buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core stores returned coded data in the reorder buffer at the read's
entry. The oldest read is read out as soon as it is complete, decoded,
corrected and counted, and offered on the response port. The ECC decoder
thus sits between the reorder buffer SRAMs and the response register.

ECC
^^^

``memctl_ecc`` encodes each lane on the way into the write-data buffer and
decodes it on the way out of the reorder buffer, so the code covers the data
through both buffers and the PHY. The module has no state. The ECC test block
instantiates the same module.

.. list-table::
   :header-rows: 1

   * - errors in a lane
     - result with ``ECC_CORRECT`` set
   * - none
     - data as stored, status good
   * - one, in any of the stored bits
     - data corrected, status corrected
   * - two
     - data as stored, status uncorrectable

With ``ECC_CORRECT`` clear, data is returned as stored, the status is good
and nothing is counted.

Registers
---------

Registers are 32 bits wide. Writes to read-only registers and reads or writes
of other addresses end with ``reg_pslverr``. Reset values are the values that
the core and PHY side use after their own reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x00
     - ``PHY_TIMING``
     - rw
     - [4:0] ``T_RCD`` (4), [12:8] ``T_RP`` (4), [20:16] ``T_RAS`` (10), in
       PHY-side cycles, where 0 stands for 32
   * - 0x04
     - ``CORE_CONFIG``
     - rw
     - [0] ``ECC_CORRECT`` (1), [1] ``ROW_HIT_FIRST`` (1), [15:8]
       ``STARVE_LIMIT`` (8)
   * - 0x08
     - ``ECC_CORRECTED``
     - ro
     - responses with status corrected, saturating at 0xffff
   * - 0x0c
     - ``ECC_UNCORRECTABLE``
     - ro
     - responses with status uncorrectable, saturating at 0xffff
   * - 0x10
     - ``PARTIAL_WRITES``
     - ro
     - writes with a partly enabled lane, saturating at 0xffff
   * - 0x14
     - ``ERROR_TAG``
     - ro
     - [31] set after an uncorrectable read, [``TAG_WIDTH``-1:0] the tag of
       the newest uncorrectable read

The read-only registers are counted in the core. A read of one of them
requests a copy of all four through a synchronized handshake, holds the copy
in the register domain and ends in the next cycle, so it waits while the core
is in reset. A write of ``PHY_TIMING`` or
``CORE_CONFIG`` ends at once and starts a handshake that copies the register
to its domain. A second write of the same register waits until its copy is
done, and a write of the other register ends at once. The values held in the
PHY side and the core change only at the end of a handshake, while the
register file holds them steady. Reserved bits read as 0 and are ignored on
writes.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its own clock. No port accepts a
transfer while the logic behind it is in reset.

Logic in one domain never samples a register that another domain's reset
clears asynchronously. A domain that a foreign reset acts on takes its own
copy of that reset through a pulse catcher (asserted asynchronously, released
on this domain's clock) and a two-stage synchronizer, so the copy asserts on
this domain's second or third clock edge after the reset asserts and
releases on the fourth or fifth edge after it is released. Registers that
running logic of this domain reads are cleared by that copy, never by the
reset input itself. The copies have no reset of their own, so every clock
must run while the resets are asserted at power-on.

A reset of the core or of the PHY side flushes both asynchronous FIFOs. Each
end of a FIFO is held in reset while its own domain is in reset or its copy
of the other domain's hold is asserted. Each end has a hold, set by its own
domain's synchronized reset, and the other domain's catcher takes that hold,
so once the far copy of an end's latest reset has asserted, it stays asserted
until that end has left reset. After its own reset, an end stays in reset
until it sees that the far end's copy of that reset has asserted, so the far
end has cleared its pointers before this end reads them again. The proof is a
four-phase exchange that belongs to the latest reset:

1. The reset clears the end's request and sets its synchronized copy of the
   far reply.
2. The end waits until it sees the far reply low, which the far domain gives
   once it has seen the request low, and then raises the request.
3. The far domain raises its reply only while its copy of the end's hold and
   the first synchronizer stage before that copy are both asserted, so no
   release of an earlier reset is left inside its synchronizer to come out
   later.
4. The end leaves reset when it sees the reply high. The reply stays high
   until the end's next reset lowers the request.

A far copy that was asserted by an earlier reset therefore never counts for a
later one, however close together two resets of one domain come. The release
of an earlier reset that was already inside the far synchronizer can still
come out after a new reset, so the far end can be out of reset for a cycle
before the copy of the new reset asserts. This end is still holding then, so
nothing that the far end does in that cycle reaches it, and a read return or
command pushed in that cycle belongs to the time before the reset, which the
core drops or answers as aborted. The request
and the reply each cross through a ``sync_ff`` pair. The Gray-code pointers
cross through three synchronizer stages, so a pointer that one end clears at
its own reset reaches no logic at the far end before the far end's copy of
that reset has cleared the far end too, and a pointer that the far end moves
in a cycle out of reset before its copy asserts again reaches an end that is
still in reset.

The configuration and status handshakes keep their data steady while the
request is high, but a reset of the sending domain clears the sender's
registers at once. Every receiver therefore takes a copy only once two
samples in a row agree, which it checks a cycle later. A copy that such a
reset cuts short is taken either whole from before the reset or whole from
after it.

Read tags carry an epoch bit. The core flips it when its reset is released,
and a PHY reset clears it. The epoch sees both resets through synchronized
copies.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - The core clears its queues, window, buffers, counters and
       configuration copy. Every command that the core held, or that was in
       the command FIFO, is lost, and no response is given for reads that it
       had accepted. The PHY side keeps its timers and finishes the reads it
       has issued. On release, the core flips the epoch, issues a precharge of
       all banks and sends a fence through the command FIFO, and the PHY side
       returns the fence behind every read it held. The core discards every
       read return until the fence comes back. ``host_cmd_ready`` stays low
       from the reset until then, so no old read can be taken as new data.
       The register file copies ``CORE_CONFIG`` to the core again.
   * - ``phy_rst_n``
     - The PHY side clears its timers, its outstanding reads and the DFI
       outputs, which go idle. The core drops every command it holds that has
       not been issued. A read is delivered only if the core stored its data
       in the reorder buffer before the reset. Every other read, including one
       whose data is still in the return FIFO, is answered with status
       aborted, in order. The core's row state is cleared and it
       precharges all banks as soon as the PHY side is out of reset, before
       any other command. ``host_cmd_ready`` goes low with the core's copy
       of the reset, which asserts on the second or third ``core_clk`` edge
       after ``phy_rst_n`` asserts, and stays low until the PHY side is out
       of reset. A command taken before then is one that the core holds at
       the reset, so a write is dropped and a read is answered aborted. The
       register file copies
       ``PHY_TIMING`` to the PHY side again, and the PHY side issues no
       command until that copy has arrived, unless the register bus is
       itself in reset, which leaves the reset values in force.
   * - ``reg_rst_n``
     - The register file returns to its reset values, and both are copied to
       the core and the PHY side when the reset ends. A register access in
       progress is lost. Commands are not affected.

While the PHY side sees a core reset, its end of the return FIFO is held in
reset, and read data that the memory returns in that time is dropped. Such
data can only belong to a read from before the reset, which the core would
discard anyway. The core may push its precharge of all banks and the fence
that ends the drain while the PHY side's end is still in reset, and the PHY
side takes them once its end has left reset.

A write that was accepted but had not reached the DFI when a core or PHY
reset began may or may not have been done, so the memory then holds either
its data or an older write's. A read accepted after the reset sees one of
them.

Because the epoch is one bit, two core resets in a row could bring it back to
the value of a read that the PHY side still holds. Such a read returns before
the fence, while every return is discarded, so it is never delivered.

Clock-domain crossings
----------------------

Every crossing uses one of the schemes below. Synchronizer stages are named
``sync_ff1`` and ``sync_ff2`` and must be kept as they are (dont-touch).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``core_clk``
     - PHY side
     - command FIFO
     - Gray-code FIFO, pointers through three ``sync_ff`` stages
   * - PHY side
     - ``core_clk``
     - return FIFO
     - Gray-code FIFO, pointers through three ``sync_ff`` stages
   * - ``core_clk``, PHY side
     - PHY side, ``core_clk``
     - each FIFO end's hold
     - a pulse catcher (asynchronous assert, release through a ``sync_ff``
       pair), then a second ``sync_ff`` pair: the far copy of the end's reset
   * - ``core_clk``, PHY side
     - PHY side, ``core_clk``
     - each FIFO end's request and the far domain's reply
     - four-phase exchange through ``sync_ff`` pairs, which releases the
       FIFO end
   * - ``reg_clk``
     - ``core_clk``
     - ``CORE_CONFIG``
     - four-phase request and acknowledge through ``sync_ff`` pairs, data
       held steady while the request is high and taken once two samples
       agree
   * - ``reg_clk``
     - PHY side
     - ``PHY_TIMING``
     - as above
   * - ``core_clk``
     - ``reg_clk``
     - status registers
     - as above, the core holds the copy steady while its acknowledge is high
   * - each reset input
     - its own domain
     - reset
     - asynchronous assert, release through a ``sync_ff`` pair
   * - each reset input
     - every other domain that it acts on
     - reset
     - a pulse catcher (asynchronous assert, release through a ``sync_ff``
       pair), then a second ``sync_ff`` pair, so the copy asserts and
       releases on the receiving clock

The data of the handshakes and of the FIFO storage is not synchronized. Its
paths need a maximum delay shorter than two periods of the receiving clock.

SRAMs
-----

The block uses 12 fakeram7 macros at full size and 6 in the reduced
configuration. Each is placed as one instance in ``memctl_sram``.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count (full)
     - bits used
   * - command queue
     - ``fakeram7_256x32``
     - 1
     - 32: write, address 25, buffer entry 6
   * - write-data buffer, data
     - ``fakeram7_256x32``
     - 4
     - 32 each
   * - write-data buffer, code
     - ``fakeram7_64x21``
     - 1
     - 18: check bits 2 x 8, lane enables 2
   * - reorder buffer, data
     - ``fakeram7_256x32``
     - 4
     - 32 each
   * - reorder buffer, code
     - ``fakeram7_64x21``
     - 1
     - 16: check bits 2 x 8
   * - reorder buffer, tag
     - ``fakeram7_64x21``
     - 1
     - 8: host tag

The data macros are 256 deep but only ``BUFFER_DEPTH`` entries are used,
because no 32-bit-wide macro with a model is shallower. The macros have only a
typical Liberty view.

Derivation of the main sizes
----------------------------

The data word is 128 bits. A 256x32 macro is the narrowest one with a model
that holds 32 bits, so each buffer needs 128 / 32 = 4 data macros. With
64-bit lanes the code of a word is 2 x 8 = 16 bits, which fits one 64x21
macro beside the two lane enables. The command queue entry is 1 + 25 + 6 =
32 bits, which fills one 256x32. The reorder buffer needs one more 64x21 for
the tags, so the count is 1 + (4 + 1) + (4 + 1) + 1 = 12.

The buffers hold 64 entries, the depth of the 64x21 macros. A read is in
flight for about 4 core cycles of issue and crossing, 2 to 3 PHY-side cycles
of crossing, up to ``T_RP + T_RCD`` = 8 PHY-side cycles of bank timing at the
reset values, the memory's read latency (about 10) and 4 to 5 cycles of return
crossing and storage, so about 30 core cycles with the two clocks at similar
rates. At one command every two core cycles, 15 reads are in flight at full
rate, and 64 entries leave room for a PHY side running at half the core's
rate and for responses held by the host. The same holds for writes, which
wait in the buffer until they are issued.

The command queue holds at most 64 reads and 64 writes, because each needs a
buffer entry, so its 256 entries never fill.

The memory has 16 banks, the count of a common DRAM device, and the window
has 16 entries, so that every bank can have a command waiting.

A read holds one credit of the return path from its DFI command until the
PHY side sees that the core has taken its data. That is the memory's read
latency, one cycle to push, two synchronizer cycles into the core, up to two
cycles until the next write cycle pops it, and two synchronizer cycles back,
so the read latency plus 7 cycles with the clocks at similar rates. Since the
core issues at most one command every second cycle, a read latency of up to
20 cycles needs (20 + 7) / 2 = 14 credits at full read rate. The FIFOs and
the outstanding-read queue therefore have 16 entries, the next power of two.
The command FIFO needs only 6 for its own pointer round trip, and the rest
holds commands that wait behind bank timing.

The reduced configuration keeps every unit and cuts each size to the least
that works: 32-bit words with one (39,32) code, 2 banks, a 4-entry window,
8-entry buffers and 2-entry FIFOs, which allow two reads in flight. It uses
one command queue macro, one data and one code macro for each buffer and one
tag macro, so 6 in all.

Cell counts
-----------

The counts come from ORFS synthesis for ASAP7 with the RVT, LVT and SLVT
libraries at the WC corner (Yosys with read_slang and ABC), which you run with
``make -f tests/cases/memctl/Makefile.smoke cells``. They count standard cells
after synthesis, so the buffers that placement and repair add are not in
them. The chosen parameters were measured in ``build/memctl-rtl/cells``.

.. list-table::
   :header-rows: 1

   * - configuration
     - standard cells
     - flip-flops
     - cell area (um2)
     - SRAM macros
   * - ``memctl``
     - 46,464
     - 7,806
     - 6,470
     - 12
   * - ``memctl_small``
     - 4,524
     - 861
     - 664
     - 6

The sizes were set by parameters alone. Each trial below is the same
synthesis of ``memctl`` with top-level parameters, in
``build/memctl-rtl/cells/v*`` and ``s*``. The trials ran on the RTL before
a single-bank precharge was made to drive address 0, which added about 270
cells at full size and 90 in the reduced configuration.

.. list-table::
   :header-rows: 1

   * - trial
     - banks
     - window
     - FIFO
     - buffers
     - standard cells
   * - first full size
     - 8
     - 16
     - 8
     - 64
     - 27,122
   * - deeper FIFOs
     - 8
     - 16
     - 16
     - 64
     - 40,305
   * - deeper FIFOs, larger window
     - 8
     - 24
     - 16
     - 64
     - 46,316
   * - deeper FIFOs, 16 banks (chosen)
     - 16
     - 16
     - 16
     - 64
     - 46,193
   * - first reduced
     - 2
     - 4
     - 4
     - 16
     - 5,847
   * - reduced, smaller buffers
     - 2
     - 4
     - 4
     - 8
     - 5,394
   * - reduced, smaller window
     - 2
     - 2
     - 4
     - 8
     - 5,015
   * - reduced, 2-entry FIFOs (chosen)
     - 2
     - 4
     - 2
     - 8
     - 4,516

The FIFOs are built of flip-flops. At full size a command entry is 174 bits
and a return entry 152, so their storage takes (174 + 152) x 16 = 5,216 of the
7,806 flip-flops. The chosen reduced trial counted 4,516 cells with
``memctl`` as its top and 4,433 with ``memctl_small``.

Verification
------------

The smoke test is a self-checking Verilator testbench,
``tests/cases/memctl/tb/memctl_tb.sv``, that drives the full-size ``memctl``
through its ports only. It holds a reference model of the memory at the host
level and a model of the memory behind the DFI, and it checks the following:

* every response against the values that its address may hold, its tag and
  order against the accepted reads, and its status against the errors
  injected into the stored word;
* every DFI command against the bank state and the ``T_RCD``, ``T_RP`` and
  ``T_RAS`` in force, which are the values last written to ``PHY_TIMING`` (the
  reset values after a register-bus reset), with the lesser of the old and
  new values accepted while a copy is in flight, and every DFI write against
  the host write that it carries;
* the reset rules at the ports of the table of resets: ``host_cmd_ready``
  low while the core is in reset and after ``phy_rst_n`` asserts as that
  table gives, no response while the core is in reset, idle DFI outputs while
  the PHY side is in reset and no completed register transfer while the
  register bus is in reset;
* the FIFO end rule of section Resets, on the controller's internal
  signals: each end leaves reset only after the far copy of its latest reset
  has asserted, and that copy never asserts while the end is out of reset;
* the status registers against the responses that the bench has seen.

Errors are injected only into words that no command in flight touches, so
the status of every later read is known.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``traffic``
     - random reads and writes over every bank, two rows in each, with
       stalls on both host ports, partial
       writes and errors injected between rounds, with the PHY clock at 1,
       0.7 and 1.4 times the core's rate
   * - ``coremux``
     - the same traffic with ``phy_clk_sel`` = 1
   * - ``ordering``
     - read after write, write after write, write after read and read after
       read to one address, row hits that may pass an older command, random
       traffic on 8 addresses, the number of row hits that pass an older row
       conflict with ``STARVE_LIMIT`` 255 and 1 and with ``ROW_HIT_FIRST``
       clear, and full buffers behind a slow memory
   * - ``core_reset``, ``core_reset_coremux``
     - three core resets in mid-traffic with a read latency of 40 cycles, so
       reads return after the reset and must be dropped, one of them repeated
       before the old reads return, and a command held on the port so that
       it is offered in the first cycle after each reset
   * - ``phy_reset``, ``phy_reset_coremux``
     - three PHY resets in mid-traffic with reads in flight, one of them with
       every reorder buffer entry waiting, a command offered in the first
       cycle after the last two, a precharge of all banks as the first DFI
       command (after the first reset with no command waiting), and a fourth
       reset with the reorder buffer full of returned reads, none of which may
       be aborted; ``phy_reset`` then programs ``PHY_TIMING`` to 0x00181414
       (``T_RAS`` 24, ``T_RP`` 20, ``T_RCD`` 20), runs the PHY side at 1.123
       times the core's period and the register bus at 7.001 and then 4.001
       times it, offers a command in every cycle and resets the PHY side for
       two core cycles, and last resets the PHY side while the register bus
       is itself in reset, after which traffic must resume with the reset
       values
   * - ``core_reset_pairs``, ``phy_reset_pairs``
     - 161 pairs of resets of one domain with a command offered in every
       cycle and a read latency of 2 to 12 PHY cycles: the reset held for
       3 ns, then a 0.1 ns pulse 2 to 10 ns after its release in steps of
       50 ps, with the PHY side at 1.4 ns (core pairs) or 0.6 ns (PHY pairs)
       against the core's period, the host port open again within 400 core
       cycles of each pair and 8 commands taken after it
   * - ``reset_storm``
     - 3,000 bursts of one to six resets of the core, the PHY side and the
       register bus, 0.02 to 10 ns wide and overlapping or up to 20 ns apart,
       with commands offered in every cycle, the PHY side at 1.4 or 0.6
       times the core's period; after each burst the host port must open
       within a bound derived from the reset scheme, and once traffic has
       settled each FIFO's write and read pointers and their synchronized
       copies must agree, and while an end is out of reset its FIFO must hold
       0 to ``FIFO_DEPTH`` entries
   * - ``reg_reset``
     - register readback, errors on unused and read-only addresses, a larger
       ``T_RCD`` seen on the DFI, a register reset during a status read and
       traffic, an access in the first cycle after it, and the reset values
       copied to the core and the PHY side
   * - ``ecc``
     - one and two flipped bits in each lane, correction switched off, and
       errors under random traffic
   * - ``model_cases``
     - the testbench cases of Memory controller ordering, in order: double
       core reset, PHY reset with reads in flight (and with returned reads
       held in the reorder buffer), PHY reset during a drain, read behind
       write, dependency on a retired entry, entry reused, starvation, bank
       busy and load beside a retire

Signoff's function checks
^^^^^^^^^^^^^^^^^^^^^^^^^

Signoff builds the same bench from ``design.json`` and judges it. The run
``signoff run signoff/memctl.toml --only design,bench,coverage`` (folder
``build/memctl-rtl/signoff/final_dbc``) passed: the design rules, all 12 runs
(0.59 s of simulation), 100% of 392 lines and 208 of 209 branches (the one
missed is the saturation of ``ECC_UNCORRECTABLE``). The run with
``--only bench,mutants`` (folder ``build/memctl-rtl/signoff/official``)
passed at its bars: 26 of 30 mutants caught (bar 26) and 14 of 20 in
control logic (bar 14). Five of the survivors are in the same-address
blocking of the scheduler, which changes no pick under the stated policy (see
`Ordering rules`_), so no test at the ports can catch them. The others are a
write strobe of a reorder buffer SRAM during reads, one bit of the free-entry
OR of the write-data buffer, two conditions that only move the time of a
configuration copy, and a precharge of all banks that a mutant only delays.
Gate-level simulation was not run on the final netlist.

Faults of the ordering models
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The Murphi models (see Memory controller ordering) find a counterexample for
each fault planted in them. Each has its own case in the smoke test, and
``make -f tests/cases/memctl/Makefile.smoke model-faults`` plants the same
fault in a copy of the RTL and runs those cases on it. The faults are listed
in ``tests/cases/memctl/tb/model_faults.tsv``, and the target fails unless
each behaves as listed there.

.. list-table::
   :header-rows: 1

   * - fault in the models
     - fault planted in the RTL
     - runs
     - result
   * - a command passes an older one to the same address
     - blocking ignored
     - ``ordering``, ``traffic``
     - not visible, since the pick policy keeps same-address order (see
       `Ordering rules`_)
   * - the same, with a policy that may pick any command
     - blocking ignored and the youngest command picked first
     - ``ordering``, ``traffic``
     - caught (reads return other data)
   * - the host port opens right after a core reset, without the drain
     - no fence requested after a core reset
     - ``core_reset``, ``core_reset_coremux``, ``model_cases``
     - caught (old reads delivered to new reads in the same entries)
   * - a PHY reset leaves issued reads waiting
     - waiting reads not aborted
     - ``phy_reset``, ``model_cases``
     - caught (the run hangs)
   * - a PHY reset does not end a drain
     - the drain kept through a PHY reset
     - ``model_cases``
     - caught (the host port stays closed)
   * - (rule 4 of the ordering chapter) a read whose data was stored before
       a PHY reset is delivered as usual
     - returned reads aborted too
     - ``model_cases``
     - caught (a read aborted without cause)
   * - no starvation limit
     - the count of passing picks never rises
     - ``ordering``, ``model_cases``
     - caught (12 row hits pass the conflict with ``STARVE_LIMIT`` 1)
   * - the core takes read returns while it drains
     - returns stored during the drain
     - ``core_reset``, ``core_reset_coremux``, ``model_cases``
     - not visible, since such a return can only fill a free entry, which the
       next accepted read overwrites
   * - the pick stage picks an entry already on its way
     - a picked entry stays in the window
     - ``traffic``
     - caught (commands issued again, the run hangs)
   * - the pick stage ignores an activate or precharge on its way
     - bank state not updated at the pick
     - ``traffic``
     - caught (activate of an open bank)

The model's fault of a new entry blocked by one leaving in the same cycle has
no counterpart, because refills and picks never share a cycle.

Smoke test
^^^^^^^^^^

You run the smoke test from the project's root:

.. code-block:: sh

   make -f tests/cases/memctl/Makefile.smoke               # lint, synth, smoke
   make -f tests/cases/memctl/Makefile.smoke bad-input     # must report a failure
   make -f tests/cases/memctl/Makefile.smoke model-faults  # planted faults
   make -f tests/cases/memctl/Makefile.smoke cells         # ORFS synthesis counts
   make -f tests/cases/memctl/Makefile.smoke reset-domains # reset-domain check

The runs are those of the bench in ``tests/cases/memctl/design.json``, so
signoff's bench check runs the same ones. Each prints its progress and ends
with ``BENCH PASS`` or ``BENCH FAIL``, and the make target fails unless all
pass. Outputs go to ``build/memctl-rtl``.

The RTL has no code for simulation only. The smoke test takes the two ASAP7
cells of the clock mux from the behavioural models in
``tests/cases/memctl/tb/asap7_cells.v``, and signoff makes its own from the
Liberty files.

The platform's fakeram7 models OR each write into the old word, which no real
SRAM does. The smoke test therefore compiles copies of them, made under
``build/memctl-rtl/models`` at build time, in which that expression is a
plain write. Signoff's bench makes the same change.

Reset-domain check
^^^^^^^^^^^^^^^^^^

The reset-domain check finds every flip-flop that samples a value which
another domain's reset can change asynchronously. It reads the Yosys netlist
of a top, flattened to generic cells with the fakeram7 macros kept as black
boxes, and ``make smoke`` runs it on ``memctl``, ``memctl_small`` and the
drop's ``memctl``. The drop is checked with its own design file:

.. code-block:: sh

   make -f tests/cases/memctl/Makefile.smoke reset-domains OUT=build/memctl-rmw-rtl \
       DESIGN=tests/cases/memctl-rmw/design.json RESET_TOPS=memctl

Each net is given the set of reset inputs that can change it asynchronously,
and the reset inputs are those named by ``reset`` and ``more_resets`` in the
design file. A reset input's set holds that input, a gate's output has the
union of its inputs' sets, and a macro output has an empty set. A flip-flop
with an asynchronous clear or set passes the set of that pin's net to its
output. It fails when its D, enable or synchronous reset depends on a net
whose set holds a reset that is not in the set of its own asynchronous pin.

A flip-flop without an asynchronous pin holds data and belongs to no reset
domain, so it is not checked itself. Such a holder (a FIFO word, a sample
register, a scheduler window field) passes to its output the union of the
sets of its D, enable and synchronous reset. A reset that can corrupt what a
holder captures therefore counts wherever the holder is read. Holders feed
each other and themselves, so their sets are settled in passes until none
grows.

The first stage of a synchronizer is exempt when its name ends in
``sync_ff1``, it has no enable or synchronous reset, and its D is driven
through buffers at most by one flip-flop, macro or reset input. An exempt
first stage without an asynchronous pin keeps an empty set, because the
crossing is resolved there. The link and core-running synchronizers are such
stages. A synchronizer whose first stages capture two or more bits of one
register still fails when that register's set holds a reset outside the
synchronizer's own, unless the chain has a third stage (``sync_ff3``). Such a
register can change in many bits at once when that reset clears it, and the
capturing side's own copy of the reset arrives up to two of its cycles later.

Accepted crossings
""""""""""""""""""

The crossings that the sections Resets and Clock-domain crossings explain are
listed in ``tests/cases/memctl/reset_domains.allow``, which the three
configurations share. Each entry names the capturing and the sampled
registers by pattern, as the check prints them and with ``*`` as the only
wildcard, and gives a scheme and a written reason:

.. code-block:: tcl

   crossing {
       capture {*u_regs.status_held}
       sampled {*u_regs.first_* *u_regs.held_*}
       scheme two_samples
       reason {...}
   }

A failure goes to the first entry whose patterns name both of its registers.
It is accepted only if the check confirms the entry's scheme in the netlist.
The check knows no clock definitions, so it compares the clock nets of the
flip-flops after buffers. The PHY side's flip-flops share the output of the
clock mux.

.. list-table::
   :header-rows: 1

   * - scheme
     - meaning
     - what the check confirms
   * - ``fifo_word``
     - a FIFO's storage word, which the far end reads only once its
       synchronized write pointer shows the word written
     - The sampled register is a holder inside an instance (its name up to
       the last dot). That instance has a synchronizer of two or more stages
       whose first stage is driven by a register of the same instance on the
       word's clock net, and whose last stage is on the capturing register's
       clock net.
   * - ``two_samples``
     - a handshake copy that the receiver takes only once two samples in a
       row agree
     - The sampled register is one of two samples in series (the D of the
       second is driven by the first) on the capturing register's clock net,
       and neither is part of the capturing register. Both have an enable
       whose cone reaches the last stage of one common synchronizer, and an
       XOR or XNOR gate in the capturing register's data cone compares the
       two.

A holder that an entry names as capturing takes nothing from the entry's
sampled registers once the scheme is confirmed. The outstanding-read queue
keeps each read's tag from a command FIFO word, and the drop's hold register
keeps a return FIFO word. Without this rule the writing side's reset would
reach every register that reads them.

An entry that matches no crossing fails the check, and so does an entry
whose scheme cannot be confirmed for one of its crossings. The crossings of
such an entry are reported as failures.

.. list-table::
   :header-rows: 1

   * - sampled registers
     - capturing registers
     - scheme
   * - command FIFO words (``u_command_fifo.storage``)
     - ``u_phy.dfi_*``, the outstanding-read queue and its counters, the bank
       timers and the FIFO's read pointer
     - ``fifo_word``
   * - return FIFO words (``u_return_fifo.storage``)
     - ``rob_state`` and ``draining``, in the drop also ``hold_valid``,
       ``hold_data`` and ``hold_bad``
     - ``fifo_word``
   * - ``u_phy.sample_new``, ``u_phy.sample_old``
     - ``u_phy.t_ras``, ``t_rcd``, ``t_rp``, ``config_ack`` and
       ``timing_loaded``
     - ``two_samples``
   * - ``config_new``, ``config_old``
     - ``core_config_ack``, ``starve_limit``, ``row_hit_first`` and
       ``ecc_correct``
     - ``two_samples``
   * - ``u_regs.first_*``, ``u_regs.held_*``
     - ``u_regs.status_held``
     - ``two_samples``

Output and limits
"""""""""""""""""

The check prints one ``FAIL`` line for each pair of capturing and sampled
register, with both sets and the bits involved, then a line for each failing
allow entry, then an ``ACCEPT`` line with its scheme for each accepted pair,
and a summary line. An ``ACCEPT`` line of a holder gives the holder's settled
set in place of its own. The check exits with 1 on any failure and with 2
when it cannot run: an unreadable netlist or allow list, an allow entry
without its patterns, scheme or reason, a cell it cannot classify, a
combinational loop or a top without flip-flops. Note these points about what
it does not see:

* A holder is checked only where a flip-flop reads it, so a holder that
  captures another domain's register and is read only by ports or macros is
  never reported. The register file's ``u_regs.held_*`` are checked only
  through ``u_regs.status_held``, which reads them in its comparison, and
  not on their way to ``reg_prdata``.
* Macro inputs are not checked, so an SRAM write whose enable or address a
  reset changes is not reported.
* The schemes are confirmed from structure and names alone. For
  ``fifo_word`` the check does not confirm that the far end reads a word only
  after the synchronized pointer shows it written, nor that the synchronized
  register is the write pointer in Gray code. For ``two_samples`` it does not
  confirm that the sender holds its data steady while the request is high,
  nor that the commit waits for the second sample.
* The exemption of a first stage rests on its name and its direct drive, and
  nothing checks that the first stage feeds only its second.
* Registers are named from the wires that flip-flops drove before
  flattening. Where Yosys merged two equal flip-flops (the top bits of a FIFO's
  binary and Gray pointers), the bit is reported under both names. Memory
  words keep the names that Yosys gives them (``u_command_fifo.storage[3]``).
* Clock pins are not data inputs. The two clock mux cells are read with their
  Liberty functions, so flattening turns them into gates.

Own cases
"""""""""

The check's own cases, in ``tests/cases/reset_domains``, run first in the
same target. Each must give its exit code and exactly its listed failures and
accepted crossings (``expected.tsv``), with its own allow list where a case
has one (``<case>.allow``).

.. list-table::
   :header-rows: 1

   * - case
     - design
     - result
   * - ``pair_bad``
     - a register of domain A copied to domain B through a request
       handshake, with the copy reset by B's reset alone
     - fails on the copy
   * - ``pair_mended``
     - the same, with the copy also reset by A's reset synchronized in B
     - passes
   * - ``bus_bad``
     - a 4-bit Gray counter of A read in B through two stages
     - fails on the synchronizer
   * - ``bus_mended``
     - the same with three stages
     - passes
   * - ``holder_bad``
     - an accumulator of A without a reset, which feeds itself, and its copy,
       read by a register of B
     - fails on that register
   * - ``holder_mended``
     - the same, read by a register of A
     - passes
   * - ``copy_listed``
     - a copy from A to B taken once two samples agree, listed as
       ``two_samples``
     - passes with four accepted crossings
   * - ``copy_uncompared``
     - the same, taken from the second sample without a comparison
     - fails, entry not confirmed
   * - ``copy_one_sample``
     - the same with one sample register
     - fails, entry not confirmed
   * - ``unmatched``
     - ``pair_mended`` with an entry that matches no crossing
     - fails
   * - ``fifo_listed``
     - a Gray-code FIFO from A to B whose read word a holder of B keeps,
       listed as ``fifo_word``
     - passes with four accepted crossings
   * - ``mailbox_listed``
     - two words of A read in B after a request handshake, listed as
       ``fifo_word``
     - fails, entry not confirmed
   * - ``latch_only``, ``gates_only``
     - a latch, and gates without a flip-flop
     - exit 2
   * - ``cut``
     - the first 4,096 bytes of the ``pair_bad`` netlist
     - exit 2
   * - ``short_allow``
     - ``pair_mended`` with an entry that has no sampled registers or reason
     - exit 2

Results
"""""""

The check passes on all three tops of the present RTL, and it fails on the
RTL of 9193bed, from before the reset of one domain reached the others
through synchronized copies (run ``runs/memctl-reset-domains``, which groups
the failures).

.. list-table::
   :header-rows: 1

   * - RTL
     - top
     - flip-flops
     - holders
     - failing
     - accepted crossings
     - failing allow entries
   * - present
     - ``memctl``
     - 7,956
     - 6,767
     - 0
     - 586
     - 0
   * - present
     - ``memctl_small``
     - 995
     - 517
     - 0
     - 68
     - 0
   * - present
     - drop ``memctl``
     - 8,232
     - 7,025
     - 0
     - 634
     - 0
   * - 9193bed
     - ``memctl``
     - 7,806
     - 6,649
     - 608
     - 272
     - 3
   * - 9193bed
     - ``memctl_small``
     - 861
     - 403
     - 159
     - 34
     - 3
   * - 9193bed
     - drop ``memctl``
     - 8,082
     - 6,907
     - 608
     - 272
     - 3

Read-modify-write drop
----------------------

The read-modify-write drop is a second version of ``memctl`` in
``tests/cases/memctl-rmw``. It has the same top, ports, parameters, registers
and constraints, and everything in this specification holds for it unless
this section says otherwise. It writes a partial lane by reading the stored
word, checking and correcting it, merging the new bytes, encoding the lane
again and writing the word back.

Partial writes
^^^^^^^^^^^^^^

A write with at least one partial lane is a partial write. Its full lanes
are encoded on the way into the write-data buffer as before. A partial lane
has no code yet, so the buffer keeps the lane's byte enables in place of its
check bits. That needs ``LANE_WIDTH/8`` bits to be at most ``CHECK_BITS``,
which holds for lanes of up to 64 bits. The command queue entry is 32 bits
wide and has no spare bit, so one flip-flop for each buffer entry marks the
partial writes, and a window entry takes that mark when it is loaded.

In the window a partial write is picked like any write. When it is a row hit,
the scheduler issues a read of the word with the top bit of its tag set and
leaves the entry valid, now waiting for its data. The PHY side handles that
read like any other. When its data comes back through the return FIFO, the
core checks and corrects each lane and keeps the corrected word and a
double-error flag for each lane in the hold register. From the next read
cycle the entry is eligible again. When it is picked as a row hit, it issues
the write-back, retires and frees the hold register. One cycle later the
word goes to the command FIFO as follows:

* a full lane carries its data and check bits from the buffer;
* a partial lane takes its enabled bytes from the buffer and the other
  bytes from the corrected word, with a new code;
* a lane with no enabled byte is masked.

The scheduler keeps the stalls below and no others. Nothing is bypassed, so
a younger read of the same word is never served from the hold register and
reads the memory after the write-back.

.. list-table::
   :header-rows: 1

   * - stall
     - reason
   * - A partial write is not picked for its read while another partial
       write waits for its data.
     - The core has one hold register.
   * - A partial write that waits is not eligible until its data is in the
       hold register.
     - The write-back merges that data.
   * - A partial write that waits keeps its valid bit until its write-back
       is issued.
     - Younger commands to its address keep their dependency on it.
   * - Once the starvation limit below is reached while the hold register
       holds the oldest ready command off, nothing but the partial write in
       the hold register is picked until its write-back is issued.
     - Otherwise a younger partial write takes the hold register again, or
       a younger command closes or reopens the bank that the oldest ready
       command needs.

Commands to other addresses are picked while a partial write waits for its
data. In this drop the starvation limit of rule 3 of `Ordering rules`_
counts the picks that pass the oldest ready command, which is the oldest
command in the window that has no older command to its address and does not
wait for its own data. A partial write that waits for its data is therefore
not passed over, and row hits to other addresses may go ahead of it for as
long as it waits. A partial write that the hold register holds off is ready,
so every pick that passes it is counted.

The precharge and activate issued for the oldest ready command keep the
count, and only its column command (a read, a write, or the read or
write-back of a partial write) restarts it. Once ``STARVE_LIMIT`` picks in a
row have passed the oldest ready command, the scheduler picks only for that
command. While the hold register holds it off, the scheduler picks only for
the partial write that holds the register, up to its write-back, and waits
for that write's data if it has not come back. While a command stays the
oldest ready command, at most ``STARVE_LIMIT`` + 3 picks for other commands
therefore go ahead of its column command: ``STARVE_LIMIT`` counted picks,
then the precharge, activate and write-back of the partial write in the
hold register. An older command that becomes ready meanwhile (a partial
write whose data returns, or one that an older write-back unblocks) takes
over as the oldest ready command, and its column command restarts the
count. A command can therefore wait ``STARVE_LIMIT`` + 3 picks more for each
older partial write to one word that becomes ready while it waits, and
every accepted command is issued. With ``STARVE_LIMIT`` 0 every pick is for
the oldest ready command.

Order on one address
^^^^^^^^^^^^^^^^^^^^

The ordering rules of `Ordering rules`_ hold with a partial write counted as
a write. Its read and write-back both stay in acceptance order against every
other command to its address.

.. list-table::
   :header-rows: 1

   * - older
     - younger
     - outcome
   * - partial write
     - read
     - The read is issued after the write-back and returns the merged word.
   * - partial write
     - full write
     - The full write is issued after the write-back, so the memory ends
       with the full write's data.
   * - partial write
     - partial write
     - The younger one reads after the older one's write-back, so the bytes
       of both are kept.
   * - read, full write or partial write
     - partial write
     - The partial write's read is issued after the older command, and the
       PHY side runs commands in issue order, so it merges into the older
       command's result.

Errors in the stored word
^^^^^^^^^^^^^^^^^^^^^^^^^

The read of a partial write is checked and corrected whatever
``ECC_CORRECT`` says, so that a new code never covers a flipped bit.

.. list-table::
   :header-rows: 1

   * - stored partial lane
     - result
   * - no error
     - the new bytes are merged and the lane is written with a new code
   * - one flipped bit
     - the bit is corrected, the new bytes are merged and the lane is
       written with a new code, so the error is gone. Nothing is counted.
   * - two flipped bits
     - the lane is masked in the write-back. It keeps its error, so a later
       read reports it as uncorrectable, and its new bytes are dropped.

The other lanes of the same write are written as usual. In this drop
``PARTIAL_WRITES`` counts the writes that dropped the bytes of at least one
lane for a double-bit error, once each, when the write-back is formed.

Resets during a read-modify-write
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A partial write is in flight from its acceptance until its write-back reaches
the DFI. The write-back is one DFI write, so the memory ends with either the
old word or the merged word, never with part of the merge.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect on a partial write in flight
   * - ``core_rst_n``
     - The core drops the window entry, its buffer entry and the hold
       register. A read that the PHY side still holds returns during the
       drain and is discarded with every other return. The memory keeps the
       old word unless the PHY side had already taken the write-back.
   * - ``phy_rst_n``
     - The core drops every command it holds, including a partial write
       that waits for its data or has its data in the hold register, and
       clears the hold register. The memory keeps the old word unless the
       write-back had reached the DFI.
   * - ``reg_rst_n``
     - None. The read-modify-write completes.

A partial write accepted after either reset reads the word again, in the
first cycle after the reset as at any other time. The host port stays
closed while the logic behind it is in reset, as before.

Files and flow
^^^^^^^^^^^^^^

``memctl.sv`` and ``memctl_sched.sv`` are the changed modules. Every other
file under ``rtl``, ``sdc`` and ``flow`` in ``tests/cases/memctl-rmw`` is a
symbolic link to the first start's file, apart from ``flow/config.mk``, which
holds the first start's settings. The flow scripts find their case folder
from their own path, so the linked ``flow.sh`` builds the drop's RTL. The
synthesis run below read the nine files under ``tests/cases/memctl-rmw/rtl``
(ORFS ``print-VERILOG_FILES``), and its netlist contains the hold register.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make memctl-rmw-smoke``
     - lint, full-size smoke test and corrupted-reference run, in CI
   * - ``make memctl-rmw-start``
     - full-size start in ``build/memctl-rmw/start/``, with the first
       start's settings and clock, run folder ``build/memctl-rmw/flow``
   * - ``make memctl-rmw``
     - the four-result judge of that start in ``build/memctl-rmw/judge``
   * - ``make -f tests/cases/memctl-rmw/Makefile.smoke``
     - lint, Yosys check and both smoke benches, and with ``model-faults``
       the planted faults below

The counts below come from the flow's synthesis stage, stopped after
synthesis, on the present RTL of the controller (run
``build/memctl-synth/flow``, 146 s) and of the drop (run
``build/memctl-rmw/flow``, 163 s), counted alike.

.. list-table::
   :header-rows: 1

   * - netlist
     - standard cells
     - flip-flops
     - cell area (um2)
     - SRAM macros
   * - memory controller
     - 46,465
     - 7,956
     - 6,546
     - 12
   * - read-modify-write drop
     - 50,437
     - 8,232
     - 6,998
     - 12

The drop adds 3,972 cells (8.5%). The starvation rule of `Partial writes`_
accounts for 1,093 of them, since the same stage without it gave 49,344
cells and 6,926 um2 (run ``build/memctl-rmw-prior/flow``). The drop's 276
new flip-flops are the hold register (128 data bits, 2 error flags and a
valid bit), the 64 buffer marks, 2 bits for each of the 16 window entries,
one tag bit in each of the 16 entries of the command FIFO, the return FIFO
and the outstanding-read queue, and the issue stage's mark.

Verification of the drop
^^^^^^^^^^^^^^^^^^^^^^^^

The drop's bench, ``tests/cases/memctl-rmw/tb/memctl_rmw_tb.sv``, includes
the same body as the first start's bench with ``RMW`` set, which changes the
reference model for partial writes and adds cases to existing runs, so the
bench keeps 12 runs. With ``RMW`` clear the body behaves as before: the 24
runs of the first start's two benches gave the same logs with the changed
body as with the one before it, wall times aside (``build/memctl-rmw-frozen``
against ``build/memctl-rmw-frozen-orig``).

.. list-table::
   :header-rows: 1

   * - run
     - what ``RMW`` adds
   * - ``traffic``, ``coremux``
     - 20% partial writes, half of them with random byte enables
   * - ``ordering``
     - random traffic on 8 addresses with 40% partial writes and a read
       latency of 20 cycles, then with every clock at the core's period and
       ``CORE_CONFIG`` 0x0403, a partial write to row 5 of bank 1 behind which
       partial writes, full writes and reads of row 0 of banks 0 and 1 keep
       coming, one every second cycle; every accepted command must reach the
       DFI, and the old partial write within a bound that the bench derives
       from the starvation rule, at ``STARVE_LIMIT`` 4, 1 and 255
   * - ``core_reset``, ``phy_reset`` (and their ``coremux`` runs),
       ``reg_reset``
     - that reset alone while a partial write waits for its data, then a
       partial write to the same word offered in the first cycle after the
       reset, and a read of it
   * - ``ecc``
     - partial writes on words with one and two flipped bits in each lane,
       and one with ``ECC_CORRECT`` clear
   * - ``model_cases``
     - the cases of the read-modify-write model (see Memory controller
       ordering)

The reference model merges the enabled bytes into every value that a word
may hold, and checks each DFI write-back against the word as last written.
After a reset it allows the memory's word with any first few of the pending
writes to that address applied, since writes to one address reach the DFI in
order. Errors are not injected in the reset runs, so the bench does not
check a double-bit error on a partial write that a reset drops.

These results were run on the drop:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - folder
   * - ``make -f tests/cases/memctl-rmw/Makefile.smoke all bad-input``
     - lint of both tops, Yosys check (38,105 cells generic, 4,171 for
       ``memctl_small``), 24 of 24 runs pass, the corrupted reference fails
     - ``build/rmw-rtl``
   * - ``signoff run signoff/memctl.toml -D
       design=tests/cases/memctl-rmw/design.json --only
       design,bench,coverage``
     - pass: design rules, 12 runs (1.34 s of simulation), 455 of 455 lines
       and 248 of 249 branches (the saturation of ``ECC_UNCORRECTABLE`` is
       missed, as in the first start)
     - ``build/rmw-rtl/signoff/dbc``
   * - ``model-faults``
     - the 7 faults below caught, as listed
     - ``build/rmw-rtl/faults``
   * - the same signoff command with ``--only bench,mutants``
     - pass: 29 of 30 mutants caught and 1 more proved equivalent (bar
       85%), 18 of 20 in control logic (bar 70%). The survivors are a
       write strobe of a reorder buffer SRAM, the hold of the PHY link's
       reset handshake and the sample check of the PHY timing copy, and
       they were not analysed further. ``phy_reset`` aborts exactly the 64
       reads that it asks for at least, so that run has no margin left.
     - ``build/rmw-rtl/signoff/mutants``

The faults of the read-modify-write model are planted in copies of the RTL
from ``tests/cases/memctl-rmw/tb/model_faults.tsv``. Each is caught by
``model_cases``, and the table names the other run that was tried.

.. list-table::
   :header-rows: 1

   * - fault planted in the RTL
     - ``model_cases``
     - other run
   * - a partial write stops blocking once its read is issued
     - caught (a read returns the old word)
     - ``ordering`` caught
   * - a second partial write reads while one waits
     - caught (its read came before the first write-back)
     - ``ordering`` caught
   * - the write-back is eligible before its data returns
     - caught (write-back with wrong data)
     - ``ordering`` caught
   * - read-modify-write data taken during a drain
     - caught (write-back with stale data)
     - ``core_reset`` passes
   * - the hold register kept through a PHY reset
     - caught (write-back with stale data)
     - ``phy_reset`` passes
   * - a lane with a double-bit error merged and written
     - caught (lane written that should be masked)
     - ``ecc`` caught
   * - a new entry takes no dependency on a partial write that waits
     - caught (a read returns the old word)
     - ``ordering`` caught

The stale-data faults need a partial write to the same word after the reset,
and only ``model_cases`` aims its reset at the short time in which the hold
register is full. Gate-level simulation, the full flow and the judge were
not run on the drop.
