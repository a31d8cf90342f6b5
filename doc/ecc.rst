ECC datapath test block (ecc)
=============================

``ecc`` is the memory controller's ECC datapath on its own. It sits between a
host and a memory. Every word that the host writes gets SECDED check bits on
its way to the memory, and every word read back is checked and corrected
before it is returned. A scrubbing engine reads the memory in the background,
one word at a time, and writes back every word in which it corrected an error.
A bypass select passes words through without check bits, checks or
correction, which gives the block its second mode.

The block exists to test the ECO tool on wide XOR trees. It is compact,
parameterized SystemVerilog in ``tests/cases/ecc/rtl``. The code itself is the
memory controller's: ``memctl_ecc.sv`` and ``memctl_pkg.sv`` are read from
``tests/cases/memctl/rtl`` and are not copied. The block is taken through the
stock flow without extra closure effort, and it has no logic that serves only
to reach a size.

Structure
---------

Four registered valid/ready stages carry the words, and the SECDED code sits
between them.

.. list-table::
   :header-rows: 1

   * - stage
     - instance
     - holds
     - followed by
   * - host request
     - ``u_host_request``
     - write flag, address, data
     - encoder ``u_write_code``, request select
   * - memory request
     - ``u_memory_request``
     - write and scrub flags, address, data, check bits
     - ``mem_req`` port
   * - memory response
     - ``u_memory_response``
     - data, check bits
     - decoder ``u_read_code``
   * - host response
     - ``u_host_response``
     - corrected data, lane flags
     - ``host_rsp`` port

Each stage is an ``ecc_skid``: an output register and a skid register that
takes a word arriving while the output is held. Every valid and ready output
of the block therefore comes from a flip-flop, and no path runs from an input
port to an output port. The scrubbing engine (``u_scrub``) takes memory
requests ahead of the host and receives its own read responses from the
decoder. The error counters (``ecc_counter``) count the lane flags of every
response that leaves the memory response stage.

Clock, reset and modes
----------------------

The block has one clock, ``clk``, and one reset, ``rst_n``. The reset is
active low, is asserted asynchronously and is released through two flip-flops
(``u_reset_sync``). Every register that holds state is reset from their
output. The data registers of the stages and of the scrubber are not reset.

.. list-table::
   :header-rows: 1

   * - mode
     - ``bypass``
     - words
   * - ``func``
     - 0
     - encoded on writes, checked and corrected on reads, scrubbed
   * - ``bypass``
     - 1
     - passed unchanged, check bits 0, no flags, scrubber idle

``bypass`` is a static configuration input. It may change only while
``rst_n`` is asserted.

Parameters
----------

``ecc`` with its defaults is the full-size block.

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - meaning
   * - ``DATA_WIDTH``
     - 512
     - data bits of a word
   * - ``LANE_WIDTH``
     - 64
     - data bits under one SECDED code
   * - ``ADDR_WIDTH``
     - 20
     - word address bits
   * - ``READ_CREDITS``
     - 32
     - most reads outstanding at the memory port
   * - ``LANES`` (derived)
     - 8
     - ``DATA_WIDTH / LANE_WIDTH``
   * - ``CHECK_BITS`` (derived)
     - 8
     - check bits of a lane, see `Derivation of the main sizes`_
   * - ``CHECK_WIDTH`` (derived)
     - 64
     - ``LANES * CHECK_BITS``

Lane ``n`` holds data bits ``64n`` to ``64n + 63`` and check bits ``8n`` to
``8n + 7``. Within a lane, check bits 0 to 6 are the Hamming bits and bit 7 is
the overall parity of the lane's data and Hamming bits. The code positions
and the data bits that each Hamming bit covers are those of the memory
controller specification (section Parameters).

Ports
-----

A transfer takes place on the rising edge of ``clk`` at which valid and ready
are both high. A valid output, once high, stays high with stable data until
its transfer.

Clock, reset and configuration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``bypass``
     - in
     - 1
     - static, 0 for ``func`` and 1 for ``bypass``
   * - ``scrub_enable``
     - in
     - 1
     - the scrubber runs while this is high and ``bypass`` is low
   * - ``scrub_interval``
     - in
     - 16
     - idle cycles between two scrubs
   * - ``scrub_last``
     - in
     - ``ADDR_WIDTH``
     - last address of a scrub pass

Host request port
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``host_req_valid``
     - in
     - 1
     - a request is offered
   * - ``host_req_ready``
     - out
     - 1
     - the request is taken in this cycle if valid is high
   * - ``host_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``host_req_addr``
     - in
     - ``ADDR_WIDTH``
     - word address
   * - ``host_req_data``
     - in
     - ``DATA_WIDTH``
     - write data, ignored on a read

Host response port
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``host_rsp_valid``
     - out
     - 1
     - a read response is offered
   * - ``host_rsp_ready``
     - in
     - 1
     - the host takes the response
   * - ``host_rsp_data``
     - out
     - ``DATA_WIDTH``
     - read data, corrected where a lane had one error
   * - ``host_rsp_corrected``
     - out
     - ``LANES``
     - 1 for each lane in which one error was corrected
   * - ``host_rsp_uncorrectable``
     - out
     - ``LANES``
     - 1 for each lane with an error that cannot be corrected

Memory request port
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mem_req_valid``
     - out
     - 1
     - a request is offered
   * - ``mem_req_ready``
     - in
     - 1
     - the memory takes the request
   * - ``mem_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``mem_req_scrub``
     - out
     - 1
     - 1 for the scrubber's reads and write-backs, 0 for the host's requests
   * - ``mem_req_addr``
     - out
     - ``ADDR_WIDTH``
     - word address
   * - ``mem_req_data``
     - out
     - ``DATA_WIDTH``
     - write data, undefined on a read
   * - ``mem_req_check``
     - out
     - ``CHECK_WIDTH``
     - check bits of the write data, 0 in ``bypass``, undefined on a read

Memory response port
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mem_rsp_valid``
     - in
     - 1
     - read data is offered
   * - ``mem_rsp_ready``
     - out
     - 1
     - the block takes the read data
   * - ``mem_rsp_data``
     - in
     - ``DATA_WIDTH``
     - data as stored
   * - ``mem_rsp_check``
     - in
     - ``CHECK_WIDTH``
     - check bits as stored, ignored in ``bypass``

Status
^^^^^^

Every status output counts from the last reset (see `Registers`_).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``corrected_count``
     - out
     - 32
     - lanes in which one error was corrected
   * - ``uncorrectable_count``
     - out
     - 32
     - lanes with an uncorrectable error
   * - ``scrub_write_count``
     - out
     - 24
     - write-backs of corrected words
   * - ``scrub_pass_count``
     - out
     - 16
     - completed scrub passes
   * - ``scrub_error_valid``
     - out
     - 1
     - a scrub read has found an uncorrectable word
   * - ``scrub_error_addr``
     - out
     - ``ADDR_WIDTH``
     - address of the last such word

Operation
---------

Writes and reads
^^^^^^^^^^^^^^^^

A host request passes the host request stage and the memory request stage, so
it is offered on ``mem_req`` from the second cycle after its transfer at
``host_req``. A write gets the check bits of its data and has no response. A
read's data passes the memory response stage, the decoder and the host
response stage, so it is offered on ``host_rsp`` from the second cycle after
its transfer at ``mem_rsp``.

Each lane is decoded on its own.

.. list-table::
   :header-rows: 1

   * - errors in a lane
     - data returned
     - flag
   * - none
     - as stored
     - none
   * - one, in any of the 72 stored bits
     - corrected
     - ``corrected``
   * - two
     - as stored
     - ``uncorrectable``
   * - three or more, where the syndrome names no position of the code
     - as stored
     - ``uncorrectable``

Note that three or more errors can also give the syndrome of a single error,
and are then miscorrected and flagged as corrected, as with any SECDED code.

The memory must perform requests in the order in which it takes them and
return read data in the order of the reads, one word for each ``mem_rsp``
transfer, at any fixed or varying latency. The block keeps at most
``READ_CREDITS`` reads outstanding, counted from their ``mem_req`` transfer to
their ``mem_rsp`` transfer, and holds further reads back until a response
returns. The memory must never offer read data with no read outstanding.

Host requests reach the memory in the order in which they were taken, and
host responses leave in the same order, so a read returns the data of the
newest write to its address taken before it.

Scrubbing
^^^^^^^^^

While ``scrub_enable`` is high and ``bypass`` is low, the scrubber repeats
these steps:

#. It waits ``scrub_interval`` cycles.
#. It requests a read of its address, ahead of any waiting host request.
#. It takes its own response from the decoder, and in the next cycle decides.
#. If at least one lane was corrected and no lane was uncorrectable, it
   requests a write-back of the corrected data with new check bits, again
   ahead of the host.
#. It moves to the next address. From an address at or above ``scrub_last``
   it goes back to 0 and counts a pass.

A write-back is dropped when a host write to the same address reaches the
memory request stage after the scrub read, because the host's word is then
newer than the corrected one. With ``mem_req_ready`` and ``host_rsp_ready``
held high, fewer than ``READ_CREDITS`` reads outstanding (as counted in
``reads_out``) and no write-back, a scrub read is taken at ``mem_req``
exactly ``scrub_interval + 5`` cycles after the response of the scrub before
it was taken at ``mem_rsp``.

Clearing ``scrub_enable`` stops the scrubber once the scrub in progress has
ended, and the next scrub continues from the next address. The wait after a
scrub runs on while ``scrub_enable`` is low, and the next read is requested
once the wait has run out and ``scrub_enable`` is high. A change of
``scrub_interval`` takes effect at the end of the scrub in progress, because
each wait takes ``scrub_interval`` as it is when the scrub before it ends. A
change of ``scrub_last`` must come at least two cycles before that end to
take effect for it.

Error counters
^^^^^^^^^^^^^^

``corrected_count`` and ``uncorrectable_count`` add the flags of every read
response that leaves the memory response stage, for the host and the
scrubber alike. Each counter is built of bytes that take the carry of the byte
below one cycle late, so that no adder is wider than a byte. A count is
complete four cycles after the response that it includes has left the memory
response stage. In the cycles between, a byte that has just wrapped is not yet
carried into the byte above, so the count can read lower than before. Read a
counter when no response has left for four cycles, or read it twice. The
counters saturate at their largest value. At the moment of saturation a
counter reads a wrapped value for one cycle before it holds.

Bypass
^^^^^^

In ``bypass`` the write data passes with check bits of 0, read data is
returned as stored with no flag, the error counters stay as they are and the
scrubber makes no request.

Reset
-----

While ``rst_n`` is asserted, every valid and ready output of the block is
low, so no port takes or offers a transfer. A reset loses every transfer in
flight: host requests taken and not yet sent to the memory, and reads sent to
the memory with their responses. The memory side must be reset with the block
and must not answer a read that it took before the reset. The memory's
contents are kept.

The reset clears the error counters, the scrubber's address and pass count,
and ``scrub_error_valid``. ``host_req_ready`` and ``mem_rsp_ready`` rise after
the third rising edge of ``clk`` after ``rst_n`` is released, so a request
held valid across the release is taken on the fourth edge. If
``scrub_enable`` is high, the first scrub read of address 0 is offered on
``mem_req`` from the fourth edge, so it is taken on the fifth at the earliest.

Registers
---------

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset
     - contents
   * - ``u_corrected_count``
     - 32
     - 0
     - lanes with one error, saturating
   * - ``u_uncorrectable_count``
     - 32
     - 0
     - lanes with an uncorrectable error, saturating
   * - ``u_scrub.u_write_count``
     - 24
     - 0
     - scrub write-backs, saturating
   * - ``u_scrub.u_pass_count``
     - 16
     - 0
     - scrub passes, saturating
   * - ``u_scrub.error_valid``, ``u_scrub.error_addr``
     - 1, ``ADDR_WIDTH``
     - 0
     - last uncorrectable scrub read
   * - ``u_scrub.addr``
     - ``ADDR_WIDTH``
     - 0
     - next address to scrub
   * - ``u_scrub.countdown``
     - 16
     - 0
     - idle cycles left before the next scrub read
   * - ``u_scrub.data``, ``u_scrub.check``
     - ``DATA_WIDTH``, ``CHECK_WIDTH``
     - none
     - the corrected word and its new check bits
   * - ``reads_out``
     - 6
     - 0
     - reads outstanding at the memory port or in the block

Derivation of the main sizes
----------------------------

A lane of L data bits needs r Hamming bits, the smallest r with
2^r >= L + r + 1, and one overall parity bit for double-error detection. For
64 data bits r is 7 (128 >= 72), so a lane has 8 check bits and stores 72
bits, the layout of a (72, 64) memory word. The 512-bit word is one 64-byte
line, so it has 8 lanes, 64 check bits and 576 stored bits.

A read holds a credit from the memory request stage to the memory response
stage: a cycle in each, plus the memory's own latency. At one read a cycle,
32 credits therefore keep the port busy for memory latencies of up to 30
cycles. The credit count needs 6 bits.

A scrub of a clean word takes ``scrub_interval + 5`` cycles plus the memory's
latency. With 2^20 words at the largest interval of 65,535 cycles and a
530 ps clock, a pass takes about 36 s and the scrubber uses one memory access
in 65,536. At an interval of 1,000 a pass takes about 0.6 s. The 16-bit pass
counter holds 65,535 passes, about 10 hours at that interval.

The lane counters can gain at most 8 a cycle, so their 32 bits hold at least
2^29 cycles (about 0.3 s at 530 ps) of the worst case, in which every lane of
every read fails, and they saturate beyond it. The write-back counter gains at
most one for each word in a pass, so its 24 bits hold 16 passes in which every
word is written back.

Cell counts
-----------

The counts come from the stock flow's synthesis stage (Yosys with read_slang
and ABC, RVT, LVT and SLVT, WC corner) in the period trial at 550 ps
(``build/ecc/trials/p550``, report ``synth_stat.txt``), which you repeat with
``make -f tests/cases/ecc/Makefile.smoke cells``. They count standard cells
after synthesis, so the buffers that placement and repair add are not in
them.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - flip-flops
     - 5,296
     - 1,934.0
   * - AND-OR and OR-AND gates
     - 8,531
     - 880.1
   * - AND, OR, NAND and NOR gates
     - 5,709
     - 506.6
   * - XOR and XNOR gates
     - 4,007
     - 651.1
   * - buffers and inverters
     - 5,855
     - 314.8
   * - adders and majority gates
     - 19
     - 2.5
   * - tie cell
     - 1
     - 0.0
   * - total
     - 29,418
     - 4,289

Of the 29,418 cells, 23,746 are RVT, 539 LVT and 5,133 SLVT. The four stages
take 4,470 of the flip-flops (two registers each of 533, 598, 576 and 528
bits), and the scrubber's word and check bits another 576.

Verification
------------

The smoke test is a self-checking Verilator testbench,
``tests/cases/ecc/tb/ecc_tb.sv``, that drives the full-size ``ecc`` through
its ports only. It holds its own reference of the code (check bits as the XOR
of the code positions of the data ones) and a model of the memory, in which it
flips stored bits. It checks the following:

* The check bits of every write against the reference, or 0 in ``bypass``.
* Every memory request against the host's requests in order, and every scrub
  request against the scrub address sequence.
* The data and flags of every host response against the stored word and the
  bits flipped in it, and against the data last written by the host.
* That a write-back follows every scrub read with correctable lanes only,
  carries the corrected word and is dropped after a host write to its
  address.
* The counters and the scrub error status at quiet points.
* That no valid or ready output is high during a reset, and that a request
  held across the release is taken on the fourth edge.
* That at most 32 reads are outstanding at the memory.

All four handshakes stall at random in every run.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``single``
     - one flipped bit in every lane of 72 words, each lane visiting all 72
       positions
   * - ``double``
     - two flipped bits in every lane of 72 words, three flipped bits whose
       syndrome names no position in every lane of 16 words, and none, one or
       two in each lane of 40 words
   * - ``bypass``
     - ``bypass`` with the scrubber enabled at interval 0, random traffic and
       flipped bits
   * - ``scrub``
     - two passes over 64 words with single and double errors, a host write
       while a scrub read is in flight (four times, memory latency 30 to 40),
       intervals of 21, 300 and 4,660 timed to the cycle, ``scrub_last`` cut
       below the scrub address, and host traffic beside the scrubber
   * - ``traffic``, ``traffic`` seed 2
     - random traffic on 128 addresses with 20% stalls and flipped bits, the
       scrubber at interval 4 over 64 words
   * - ``stalls`` seed 3
     - the same with 70% stalls, then a slow memory (latency 80 to 90) under
       200 reads, which must reach exactly 32 outstanding reads
   * - ``reset``, ``reset`` seed 4
     - six resets in mid-traffic with the scrubber on, every second one with
       the memory stalled so that both request stages hold a word in their
       skid registers, and a request held across each release
   * - ``credits``, ``credits`` latency 31
     - a host read offered in every cycle, with both ports ready and the
       scrubber off, into a memory that answers each read exactly 30 (31)
       cycles after its request; after warm-up 256 reads must pass in 256
       (264) cycles, and never more than ``READ_CREDITS`` be outstanding

You run the smoke test from the project's root:

.. code-block:: sh

   make -f tests/cases/ecc/Makefile.smoke               # lint, synth, smoke
   make -f tests/cases/ecc/Makefile.smoke bad-input     # must report a failure
   make -f tests/cases/ecc/Makefile.smoke cells         # stock-flow synthesis counts
   make ecc-smoke                                        # lint, smoke and bad-input, as in CI

The runs are those of the bench in ``tests/cases/ecc/design.json``, so
signoff's bench check runs the same ones. Each prints its progress and ends
with ``BENCH PASS`` or ``BENCH FAIL``, and the make target fails unless all
pass. ``bad-input`` runs the traffic test with the reference's overall parity
bit of lane 0 inverted, and passes only if the bench fails. Outputs go to
``build/ecc-rtl``. The run of ``lint``, ``smoke`` and ``bad-input`` with the
bench rebuilt took 50 s at 4 cores on a busy machine, and all 11 runs passed.

Signoff's function checks
^^^^^^^^^^^^^^^^^^^^^^^^^

The run ``signoff run signoff/ecc.toml --only bench,coverage,mutants``
(folder ``build/ecc-rtl/signoff/function``) passed. All 9 runs passed
(0.28 s of simulation), and they reach 99.0% of the lines and 97.2% of the
branches. The branches missed are the counters' saturation, which no short
test reaches. 29 of 30 mutants were caught (bar 26) and 19 of 20 in control
logic (bar 14). Both survivors are a lost reset of a skid register's valid bit
(``u_memory_request`` and ``u_host_request``). That bit is cleared by the first
clock edge of any reset, because the synchronized reset lasts at least two
edges, so no test at the ports can tell. Gate-level simulation was not run.

Faults planted by hand
^^^^^^^^^^^^^^^^^^^^^^

Each of these faults was planted in a copy of the RTL and the seven tests were
run on it once. Each was caught.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
   * - write-back not dropped after a host write
     - ``scrub``, ``stalls``
   * - scrub response counted from the wrong read
     - ``scrub``, ``traffic``, ``stalls``, ``reset``
   * - correction left on in ``bypass``
     - ``bypass``
   * - skid register overwritten while full
     - ``bypass``, ``scrub``, ``traffic``, ``stalls``, ``reset``
   * - no read credit limit
     - ``stalls``
   * - pass ends only at ``scrub_last`` itself
     - ``scrub``
   * - counter carry lost between bytes
     - ``single``, ``double``
   * - write-back with check bits 0
     - ``scrub``, ``traffic``, ``stalls``, ``reset``

Stock flow
----------

The block is taken through the stock ORFS flow on the asap7 platform in the
same way as the memory controller (see the memory controller stock flow and
judge guide), with its own driver ``tests/cases/ecc/flow/flow.sh``. Each stage
leaves a stamp with the SHA-256 of its inputs chained with the stamp of the
stage before it, and runs again only when that hash changes.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make ecc-start``
     - routed start in ``build/ecc/start/``
   * - ``make ecc-trial PERIOD=PS [UNTIL=STAGE]``
     - a period trial in ``build/ecc/trials/pPS/``
   * - ``make ecc``
     - the four results of the start, judged, in ``build/ecc/judge/``

``ECC_CORES`` sets the cores given to ORFS, and defaults to ``MEMCTL_CORES``
(8). A trial writes its own copies of ``func.sdc`` and ``bypass.sdc`` with
``clk_period`` set to ``PERIOD``. A start whose period equals a trial's can
take the trial's folder: copy ``build/ecc/trials/pPS`` to ``build/ecc/flow``
and every stage is found up to date. The start folder holds the same files as
the memory controller's, with ``sdc/bypass.sdc`` as the second mode.

The hook scripts ``pre_cts.tcl`` (clock wires estimated on M5) and
``post_cts.tcl`` (the SDC read again after ``set ::clock_tree_built 1``, then
repair and legalization) are the ECC block's own, because the memory
controller's also move its clock mux. ``start.tcl`` (the extraction of the
start's parasitics) and ``grt_timing.tcl`` (a trial's timing at a stage, from
the database in ``MEMCTL_RESULTS``) are links to the memory controller's,
which serve unchanged.

Flow settings
^^^^^^^^^^^^^

The settings are in ``tests/cases/ecc/flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - value
   * - libraries
     - ``ASAP7_USE_VT``
     - RVT LVT SLVT, so RVT gives the flip-flops, tie cells and clock buffers
   * - libraries
     - ``CORNERS``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``
     - slow and fast, with the WC and BC NLDM lists
   * - synthesis
     - ``CORNER``, ``SYNTH_HDL_FRONTEND``
     - WC, slang
   * - synthesis
     - ``ADDER_MAP_FILE``
     - empty, see below
   * - floorplan
     - ``DIE_AREA``, ``CORE_AREA``
     - see `Floorplan`_
   * - place
     - ``PLACE_DENSITY``
     - 0.65
   * - clock tree
     - ``PRE_CTS_TCL``, ``SKIP_CTS_REPAIR_TIMING``, ``POST_CTS_TCL``
     - ``pre_cts.tcl``, 1, ``post_cts.tcl``
   * - clock tree
     - ``HOLD_SLACK_MARGIN``
     - 10 ps
   * - clock tree, global route
     - ``TNS_END_PERCENT``
     - 100, every violating endpoint
   * - finish
     - ``SKIP_REPORT_METRICS``
     - 1

Every repair step of the stock flow is on, as for the memory controller. The
flow reads only ``func.sdc``, so the ``bypass`` mode is timed first by the
judge.

The platform's adder map builds every sum as a ripple chain of HAxp5 cells.
In the first placement trial (500 ps, ``build/ecc/trials/p500``, on RTL with
32-bit counters in one adder), that chain made the error counters' paths
1,059 ps long against 718 ps for the read decode. The counters were then built
of bytes, and ``ADDER_MAP_FILE`` is left empty so that ABC maps the remaining
sums, of which the scrubber's 20-bit address increment is the widest.

Floorplan
^^^^^^^^^

Synthesis gives 4,289 um2 of standard cells, and the flow's buffering,
repair and clock tree added 14% in the first routed start (4,909.81 um2), so
65% utilization needs a core of about 7,550 um2. The core is square, 324 rows
(87.48 um) by 1,620 sites (87.48 um), 7,653 um2, with a margin of 2.16 um on
every side. The 2,408 signal pins then stand 0.145 um apart on average along
the core's 350 um edge, about three tracks of M4 or M5 each.

Constraints
^^^^^^^^^^^

``tests/cases/ecc/sdc/func.sdc`` and ``bypass.sdc`` are in ps and fF, are
arranged by clock and interface, and differ only in the case analysis on
``bypass``. They use the memory controller's rules:

* Clock uncertainty of 20 ps for setup and 10 ps for hold.
* 5% early and late derates on cells and nets.
* Inputs driven by a BUFx2_ASAP7_75t_R and a 2 fF load on every output.
* Host, memory and status ports given 30% of the period outside the block,
  as input and output delay, counted from the mean clock arrival at the
  registers (``at_mean_arrival``), with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``bypass``
     - both
     - selects the mode
   * - ``set_max_delay -ignore_clock_latency`` of one period and
       ``set_false_path -hold`` from ``rst_n``
     - both
     - asynchronous input, released through ``u_reset_sync``

There is no multicycle path and no false path inside the clock. Signoff's
early check of the committed SDCs (``signoff run signoff/ecc.toml --early``
on the placed database of the 550 ps trial, folder
``build/ecc-rtl/signoff/early``) passed its sdc, constrained and exceptions
checks in both modes. Once
``::clock_tree_built`` is 1, both SDCs mark dont-touch the two flip-flops of
``u_reset_sync`` and the net between them, for the same reasons as the memory
controller's synchronizers.

Choosing the period
^^^^^^^^^^^^^^^^^^^

The period is the one at which the routed block's slow-corner setup WNS in
``func``, measured by the judge after routing and extraction, is 5 to 10% of
the period (negative). The committed SDCs and ``design.json`` carry 530 ps;
the limits file keeps 550 ps as the longest period it allows.

After placement (ideal clocks, placement parasitics, slow corner, from the
stage's database), the worst paths run from the memory response stage through
the decoder into the host response stage and into the scrubber's word, and
from the host request stage through the encoder into the memory request stage.

.. list-table::
   :header-rows: 1

   * - trial
     - placement WNS (ps)
     - placement TNS (ps)
   * - ``build/ecc/trials/p525``
     - -73.9 (14.1%)
     - -94,950.0
   * - ``build/ecc/trials/p550``
     - -47.8 (8.7%)
     - -35,279.9
   * - ``build/ecc/trials/p575``, stopped in the tree step
     - -38.4 (6.7%)
     - -5,693.2
   * - ``build/ecc/trials/p625``, placement only, on RTL with 155 more cells
     - -18.9 (3.0%)
     - -327.1

Routed, measured by the judge's extraction and measure script (run records
of the ECC period trials, of the two ECC starts and of the trial at 530 ps):

.. list-table::
   :header-rows: 1

   * - flow settings
     - period (ps)
     - routed func.slow WNS (ps)
     - decision
   * - first floorplan (59%), TNS repair on the worst 5% of the endpoints
     - 525
     - -101.3 (19.3%)
     - rejected
   * - same
     - 550
     - -45.2 (8.2%)
     - first start
   * - 65% floorplan, TNS repair on every violating endpoint
     - 550
     - -22.6 (4.1%)
     - second start, below the window
   * - same
     - 530
     - -48.3 (9.1%)
     - chosen for the third start

Repairing every violating endpoint took the worst path at 550 ps out of the
window, so the period was shortened by a trial. At 530 ps the repair runs
out of moves on the SECDED trees, and far more endpoints fail than at 550
ps (1,501 against 297 at the slow corner in func).

Judge
^^^^^

``make ecc`` makes and judges the four results of the start with
``tcl/baseline/judge.sh``, which takes the signoff configuration with
``--signoff signoff/ecc.toml``. ``signoff/ecc.limits.toml`` holds the
specification's part (kind, kit, planned cells, clock, port budgets, the
reset crossing) and ``signoff/ecc.toml`` follows the implementation, with the
same ``[vars]`` and ``[frozen]`` keys as the memory controller's. Note that
the bar table script, ``tcl/judge/bars.tcl``, names the modes ``func`` and
``coremux``, so ``make ecc`` stops at the bar table until that script takes
the mode names from the block file.
