Memory controller stock flow and judge
======================================

The memory controller (``memctl``, see the memory controller specification)
is taken through the stock ORFS flow on the asap7 platform. The routed and
extracted result is the start on which the ECO tool is measured, and the
judge described at the end of this guide measures the start and every result
made from it. The flow is run twice from the same RTL: at full size (top
``memctl``) and in the reduced configuration (top ``memctl_small``) that CI
uses.

Running the flow
----------------

You build the starts with make from the top of the checkout.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make memctl-start``
     - full-size start in ``build/memctl/start/``
   * - ``make memctl-small-start``
     - reduced start in ``build/memctl-small/start/``
   * - ``make memctl-trial PERIOD=PS [UNTIL=STAGE]``
     - a period trial in ``build/memctl/trials/pPS/``
   * - ``make memctl-small-trial PERIOD=PS [UNTIL=STAGE]``
     - the same for the reduced configuration

``MEMCTL_CORES`` sets the cores given to ORFS (8 by default). The driver,
``tests/cases/memctl/flow/flow.sh``, runs the ORFS stages synth, floorplan,
place, cts, grt, route, finish and gds in turn, with the clock tree step's
hold repair split off as a stage of its own, hold, after cts. Each stage leaves a stamp
that holds the SHA-256 of its inputs (the RTL, the SDCs, the flow settings
and hook scripts that the stage reads) chained with the stamp of the stage
before it. A stage is run again only when that hash changes, so an edit of a
hook used after the tree keeps synthesis, floorplan and placement. Every ORFS
database stays in ``RUN/orfs/results``, each stage's log is ``RUN/STAGE.log``
and its run time in seconds is ``RUN/stamps/STAGE.seconds``.

At full size the tree step's setup and hold repair each take hours with the
installed OpenROAD, which re-times the block after every move. The two are
therefore separate stages, so a flow that is stopped during the hold repair
starts again from the setup repair's database (``4_1_cts.odb``). The hold
stage runs the same command as the tree step would (``repair_timing`` with
the flow's margins), after a legalization that the single command would
have left to its end.

A trial writes its own copies of the two SDCs with ``core_period`` and
``phy_period`` set to ``PERIOD`` and ``reg_period`` to twice that, and leaves
the committed SDCs alone. The reduced start is built the same way at
``MEMCTL_SMALL_PERIOD`` (650 ps, set in ``mk/memctl.mk``), because its paths
are shorter than the full block's. A start whose period equals a trial's can
take the trial's run folder: copy ``build/memctl/trials/pPS`` to
``build/memctl/flow`` and every stage is found up to date.

The start folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``DESIGN.odb``, ``DESIGN.def``, ``DESIGN.v``, ``DESIGN.gds``
     - the routed block (ORFS ``6_final``)
   * - ``DESIGN.synth.v``
     - the synthesized netlist, which equivalence checks compare against
   * - ``slow.spef``, ``fast.spef``
     - parasitics, extracted as the judge extracts them
   * - ``sdc/func.sdc``, ``sdc/coremux.sdc``
     - the constraints of the start
   * - ``DESIGN.block``
     - the block file, in the format of the ECO tool's specification
   * - ``times.tsv``
     - run time of each stage, in seconds

The parasitics come from ``tests/cases/memctl/flow/start.tcl``, which runs
the same commands as signoff's own extraction: the cut resistances that
signoff uses for ASAP7 (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6
and V7, 6.3 for V8 and V9), ``define_process_corner -ext_model_index 0 X``,
``extract_parasitics`` with the platform's ``rcx_patterns.rules`` and
``write_spef``. The platform has one rules set, so ``slow.spef`` and
``fast.spef`` are the same file.

Flow settings
-------------

The settings are in ``tests/cases/memctl/flow/config.mk``, and
``config_small.mk`` changes the top, the floorplan and the TNS repair.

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
     - slow and fast, with the WC and BC NLDM lists and the fakeram7 Liberty in
       both
   * - synthesis
     - ``CORNER``
     - WC
   * - synthesis
     - ``SYNTH_HDL_FRONTEND``
     - slang
   * - floorplan
     - ``DIE_AREA``, ``CORE_AREA``
     - see `Floorplan`_
   * - floorplan
     - ``MACRO_PLACEMENT_TCL``
     - ``macro_place.tcl``, with ``MEMCTL_SRAM_CHANNEL`` = 6 um
   * - floorplan
     - ``MACRO_PLACE_HALO``
     - 2 um
   * - place
     - ``PLACE_DENSITY``
     - 0.65
   * - clock tree
     - ``PRE_CTS_TCL``
     - ``pre_cts.tcl``: clock wires estimated on M5, and the clock mux's
       ``core_clk`` input taken off the tree (see `Clock mux`_)
   * - clock tree
     - ``SKIP_CTS_REPAIR_TIMING``, ``POST_CTS_TCL``
     - 1 and ``post_cts.tcl``, which ties the mux input back, estimates
       the tree's wires on M5, reads the SDC again after
       ``set ::clock_tree_built 1``, then repairs setup and legalizes;
       ``tree_hold.tcl`` then repairs hold from that database and the SDC
       that the tree step wrote in the hold stage, and legalizes again
   * - clock tree
     - ``HOLD_SLACK_MARGIN``
     - 10 ps
   * - clock tree, global route
     - ``TNS_END_PERCENT``
     - 5 at full size, 100 (the default) in the reduced configuration
   * - global route
     - ``SKIP_INCREMENTAL_REPAIR``
     - 0 (default), so design and timing are repaired after global routing
   * - finish
     - ``SKIP_REPORT_METRICS``
     - 1

At full size the setup repair works on the worst 5% of the violating
endpoints, as the flow suggests for run time. With the default of 100% the
repair after the tree had reached 620 of 3,576 violating endpoints after 55
minutes at 4 cores (trial at 1,000 ps, see the full-size run record), and
that repair alone would have run for hours. At 5% it took 109 minutes in the
trial at 1,040 ps. Every repair step of the stock flow is on: the setup repair
in the floorplan step, the design repair in placement, the setup and hold
repair after the tree and the design and timing repair after global routing.
Synthesis may pick LVT and SLVT cells, and the repair steps swap Vt as they
need. The reduced start has 68% RVT, 11% LVT and 21% SLVT cells.

The SDC counts port budgets from the register whose clock arrival lies
nearest the mean, so the register it picks depends on what the session has
estimated when the SDC is read. The tree step therefore estimates the
tree's wires before it reads the SDC, and the hold stage keeps the SDC that
the tree step wrote instead of reading it again: read with no wire
estimated, the SDC picked a return FIFO word whose fast-corner arrival lies
32 ps after the mean, and the hold repair then missed 391 hold violations
on the DFI inputs that signoff found (full-size trial at 1,000 ps on the
65% floorplan, see its run record). Later stages read the written SDC, so
the register stays the tree step's; signoff picks its own on the routed
layout, and the 10 ps hold margin is there to cover the difference.

The flow reads only ``func.sdc`` (``SDC_FILE``), so the stock flow times and
repairs the func mode alone. The coremux mode is timed first by the judge.
Because ``SDC_FILE`` is unset after synthesis, the flow passes the SDC's path
to ``post_cts.tcl`` as ``MEMCTL_SDC``.

Clock mux
^^^^^^^^^

The PHY clock mux (``u_phy_clock_mux.u_mux``, an AO22x2) takes ``phy_clk``
on A1 and ``core_clk`` on B1. The flow times func only, where B1 is blocked
by case analysis, and the tree builder then treats B1 as a macro sink of
``core_clk`` and balances it against the SRAMs with a string of delay
buffers. In a routed reduced trial at 680 ps (reduced run record) that
string clocked the PHY side 353 ps after the core registers at the fast
corner (110 ps) in coremux, which left 108 hold violators down to -221 ps on
the core-to-PHY crossings.
``pre_cts.tcl`` therefore disconnects B1 before the tree is built, and
``post_cts.tcl`` connects it to the root net of ``core_clk`` (the net of the
input port) again before timing repair. In coremux the PHY side then sees
the port, the mux and its own tree, as a designer would expect from a mux
placed at the clock's root.

Floorplan
---------

Each fakeram7 macro has every signal pin on its left edge, on M4, so the
macros are not rotated. ``macro_place.tcl`` places them in R0 along the
bottom edge of the core, and at full size also along the top edge, widest
first, each on the shorter row. Every macro keeps a channel of at least
``MEMCTL_SRAM_CHANNEL`` = 6 um on its left, which faces its pins and opens
into the logic beside the row. Top-row macros are aligned to the M4 track
pitch (0.048 um) so that their pins sit on tracks.

A macro also starts 0.51 um before a VSS strap of the platform's M5 grid
(pitch 5.4 um). Without this rule, the reduced trial at 680 ps left the VDD
pins of a fakeram7_64x21, which is only 5.51 um wide, between two strap
pairs, and the final report stopped with PSM-0069. The rule moves each macro by up to
5.4 um, so a channel is 7.84 um wide between two 256x32 macros. With the
2 um halo on each side, that leaves 3.84 um of rows beside the 43 inputs of a
256x32 macro, 160 um2, against about 19 um2 for five BUFx2 on every input.

.. list-table::
   :header-rows: 1

   * - configuration
     - macros
     - core (um)
     - rows of macros
   * - full
     - 9 fakeram7_256x32, 3 fakeram7_64x21
     - 120.042 x 134.19
     - bottom and top
   * - reduced
     - 3 fakeram7_256x32, 3 fakeram7_64x21
     - 99.9 x 51.3
     - bottom

At full size the synthesized standard cells take 6,471 um2 (46,193 cells, in
the trial at 700 ps). The flow's buffering, repair and clock tree added 10%
in the first routed start (7,133.66 um2), so with 3,345 um2 of macros, 65%
utilization needs a core of about 16,120 um2. The two rows of macros need
99.2 um of width, and a core of 2,223 sites (120.042 um) by 497 rows
(134.19 um) gives 16,108 um2 with room to the right of both rows. The core
margin is 2.16 um on every side.

The reduced macros are 42 um tall and need 99.2 um of width in one row, so
its core is set by them and cannot be as dense: 1,850 sites (99.9 um) by 190
rows (51.3 um), which leaves nine rows above the macros.

Constraints
-----------

``tests/cases/memctl/sdc/func.sdc`` and ``coremux.sdc`` are in ps and fF,
and are arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - mode
     - ``phy_clk_sel``
     - clocks
   * - func
     - 0 (case analysis)
     - ``core_clk`` and ``phy_clk`` at the period P, ``reg_clk`` at 2P
   * - coremux
     - 1 (case analysis)
     - ``core_clk`` at P, ``phy_side_clk`` generated on the mux output from
       ``core_clk``, ``reg_clk`` at 2P

In coremux the PHY side runs from ``core_clk`` through the mux cell. The
generated clock ``phy_side_clk`` (``-combinational``) only names that clock,
so that the DFI port budgets count from the PHY side's own registers, and it
stays synchronous to ``core_clk``. Paths between the core and the PHY side
are therefore timed as single-cycle paths in coremux, setup and hold, with no
exception.

Port budgets
^^^^^^^^^^^^

Every port budget counts from the mean clock arrival at the registers of its
clock, through ``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``, so the budgets
hold before and after the tree. The host, DFI and register bus ports are each
given 30% of their clock's period outside the block, as input delay and as
output delay, with a minimum of 0. A path from an input to a register or from
a register to an output then has 70% of the period inside the block, and a
path straight through (the APB ``reg_pready`` and ``reg_pslverr`` decode) has
40%. Inputs are driven by a BUFx2_ASAP7_75t_R, and every output has a 2 fF
load.

Uncertainty and derates
^^^^^^^^^^^^^^^^^^^^^^^

Clock uncertainty is 20 ps for setup and 10 ps for hold, on every clock. The
clocks are propagated after the tree, so the uncertainty covers jitter and the
difference between the flow's extraction and the judge's, not skew.

Cell and net delays carry 5% early and late derates (0.95 and 1.05). The
fakeram7 macros have only a typical Liberty view (0.7 V, 25 C), which serves
both corners, so their cell delays carry 10% early and late derates
(0.90 and 1.10) instead.

Exceptions
^^^^^^^^^^

Every exception carries its reason in the SDC, right above it.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``phy_clk_sel``
     - both
     - selects the mode
   * - ``set_max_delay -ignore_clock_latency`` P and ``set_false_path -hold``
       from the three reset inputs
     - both
     - asynchronous inputs, each released through a ``sync_ff`` pair
   * - ``set_max_delay -ignore_clock_latency`` (one period of the receiving
       clock) and ``set_false_path -hold`` between clocks
     - func: every pair of the three clocks; coremux: ``reg_clk`` and the
       other two
     - every crossing ends in a synchronizer or in a FIFO word or handshake
       register that is held steady while it is read
   * - ``set_false_path -hold`` to the ``D`` pin of every synchronizer's
       first stage (``*sync_ff1*``) and to the reset pins of the pulse
       catchers (``*u_far_catch.*``)
     - coremux
     - proof below

The crossing bound is one period of the receiving clock, tighter than the
two periods that the memory controller specification allows, so that a
Gray-code pointer's bits arrive within one receiving cycle of each other.
There is no multicycle path inside one clock. The one false path inside one
clock is the hold exception of coremux, where the core and the PHY side share
``core_clk``, so their crossings are timed as paths of one clock. Each of
those paths ends in the first stage of a synchronizer or at the reset pins
of a pulse catcher, a reset synchronizer whose second stage takes the first
stage's output. Such an endpoint takes its input at any time in func, where
the clocks are unrelated. A sample inside the hold window in coremux can do
no more than a sample at an unrelated time: it leaves the first stage
metastable or takes the new value one cycle early, and the second stage
resolves it. A Gray-code pointer changes one bit at a time, so a pointer
taken that way is the old or the new one. The request and reply of the FIFO
end exchange and the configuration handshakes are levels that the
receiver waits for over an unknown number of cycles, so a cycle early
breaks no rule. A catcher's second stage holds its reset value while the
first stage leaves reset, so only the first can go metastable. Setup and
recovery stay timed. Without the exception, the reduced start of the
mended RTL had three coremux.fast hold violations at such endpoints (the
catcher of the PHY side's hold in the core, -17.3 and -16.4 ps, and the
first stage of the core's synchronizer of the PHY side's reply, -5.5 ps),
which no repair may buffer because the synchronizer flops are dont-touch.

Dont-touch
^^^^^^^^^^

Both SDCs mark dont-touch the synchronizer flops (``*sync_ff*``), the nets
from every first stage to its second stage, the two cells of the PHY clock
mux (``u_phy_clock_mux.u_mux`` and ``u_phy_clock_mux.u_select_inv``) and the
nets on their pins. They are marked only when ``::clock_tree_built`` is 1,
because before the tree the resizer must buffer the reset nets that reach the
synchronizer flops (otherwise RSZ-3006 stops global placement) and the tree
builder must reconnect their clock pins. The flow therefore protects them
from the repair after the tree on, and a tool that reads the SDC must set
``::clock_tree_built`` to 1 first, as signoff does.

Because nothing may buffer between two synchronizer stages, the tree step
(``tests/cases/memctl/flow/sync_clock.tcl``, before it reads the SDC) moves
the clock pin of every later stage onto the clock net of its chain's first
stage. A chain starts at each flop named ``*sync_ff1*`` and follows, through
at most one inverter or buffer, every flop of the same instance that its
output reaches. On one clock net the stages see one edge, and a stage's
clock-to-output delay and the inverter exceed the hold time and the hold
uncertainty. In the full-size trial at 960 ps, without this step, two
stages of the command FIFO's read-pointer synchronizer hung on branches of
the tree 36 ps apart at the fast corner and were left with hold violations
of -4.0 and -3.7 ps that the hold repair could not buffer (RSZ-0064). Run on
that trial's tree, the step found 43 chains and moved 18 later stages.

Names in the SDC start with ``*`` (for example ``*u_phy_clock_mux.u_mux``)
so that the same file serves ``memctl`` and ``memctl_small``, whose
instances sit under ``u_memctl``. Kit Liberty files must be read before the
fakeram7 files, which are in ns and pF, so that the SDC's units are ps and
fF.

Choosing the period
-------------------

The period P is the one at which the routed block's slow-corner setup WNS in
func, measured by the judge after routing and extraction, is 5 to 10% of P
(negative). Each trial ran in its own folder, and the run records of the two
starts list every trial with its last figures.

The first guess came from placement. After global placement and the design
repair, the worst func path at the slow corner arrives about 1,150 ps after
its clock at full size (placement WNS of -448.6 ps at 700 ps, -249.1 ps at
900 ps and -169.1 ps at 1,000 ps, ideal clocks, in the trials of the
full-size run record), mostly in the write-data buffer's slot allocation
into the SRAM address and in the PHY side's DFI write data. The repair after
the tree then recovers 100 to 200 ps, more the longer it runs.

.. list-table::
   :header-rows: 1

   * - configuration
     - period (ps)
     - routed func.slow WNS (ps)
     - share of the period
     - decision
   * - reduced
     - 680
     - -19.9
     - 2.9%
     - rejected
   * - reduced
     - 650
     - -43.3
     - 6.7%
     - chosen
   * - full
     - 1,040
     - -45.5
     - 4.4%
     - rejected
   * - full
     - 1,000
     - -64.2
     - 6.4%
     - first start, RTL of 9193bed, 59% floorplan
   * - full, mended RTL, 65% floorplan
     - 1,000
     - -28.6
     - 2.9%
     - rejected (run record of the full-size trial on the 65% floorplan)
   * - same
     - 960
     - -38.9
     - 4.1%
     - rejected (run record of the full-size trial at 960 ps)
   * - same, with the FIFO end exchange
     - 880
     - not routed (tree step at -242.6 ps after about 1,550 iterations)
     - 
     - rejected, stopped in the tree step (run record of the full-size flow at 880 ps)
   * - same
     - 920
     - not routed (tree step -129.3 ps, global route repair at -133.4 ps)
     - 
     - rejected (run record of the full-size flow at 920 ps)
   * - same
     - 940, 970, 985
     - not routed (tree step at -198.5, -154.8 and -129.2 ps when stopped)
     - 
     - rejected, stopped in the tree step (run record of the full-size flows at 940, 970 and 985 ps)
   * - same
     - 1,000
     - -76.2
     - 7.6%
     - second start, the longest period allowed (start record of the mended RTL)

The committed SDCs carry 1,000 ps for ``core_clk`` and ``phy_clk`` and 2,000
ps for ``reg_clk``, the longest periods that the limits file allows. The
runs of the RTL with the FIFO end exchange, on the flow with the shared
synchronizer clocks, did not follow the trend of the runs before them. After
placement the worst path arrives 1,190 to 1,220 ps after its clock edge at
every period tried (ideal clocks), from the scheduler's bank registers
through the pick and the write-data slot into the address of a write-data
SRAM. The tree step then loses about 100 ps more, because the tree clocks
those SRAMs about 90 ps before the registers that launch into them (tree
of the 1,000 ps trial, run record of the full-size flows at 940, 970 and
985 ps). Its
repair ended at -67.7 ps at 1,000 ps, and stayed at -198.5 ps at 940 ps and
at -129.2 ps at 985 ps on the ECC decode path from the reorder buffer's code
SRAM into ``count_uncorrectable``, which it could not shorten further. At
880 and 920 ps it did the same (run records of those flows). So below 1,000
ps the repair ends far above the window, and how far depends on where it
stalls more than on the period.
On the first start at 1,000 ps the repair after the tree took 96 minutes and
the repair after global route 73 minutes, both on the worst 5% of the
violating endpoints, and detailed routing 19 minutes at 12 cores (full-size
start record). At 1,000 ps on the RTL with the FIFO end exchange the tree
step took 7,150 s at 8 cores and found 2,563 violating endpoints.

The reduced configuration runs at its own period, 650 ps, because its
datapath is a quarter as wide and its scheduler window a quarter as deep.

Judge
-----

Every result is judged by signoff and by the measure script, never by the
flow or the tool's own timer.

Signoff
^^^^^^^

``signoff/memctl.limits.toml`` holds the specification's part (kind, kit,
planned cells, clocks, port budgets, crossing bound and the crossings:
reset inputs, Gray-code pointers and handshake signals into ``sync_ff``
pairs, and the qualified FIFO words, status copies and configuration
registers), and
``signoff/memctl.toml`` follows the implementation. Its ``[vars]`` name the
result's folder (``result``), the start (``start``), the top (``top``) and
the SDC folder (``sdc``), so one configuration judges the start, a rerun with
no edits, the stock repair and the tool's result. The checks that bear on a
result are timing, placement, routing, frozen, equiv and drc. A run empties
its ``--out`` folder, so give every run its own:

.. code-block:: sh

   signoff run signoff/memctl.toml -D result=build/memctl/eco/final \
       --only timing,placement,routing,frozen,equiv,drc \
       --out build/memctl/judge/eco/signoff

``[frozen]`` compares a result with the start's database. It keeps the
ports, the logic (sizes, buffers and clones may differ), the placement of
every start cell, the pins, their order and the outline. The clock tree is
not kept, because the tool's clock-arrival moves change which leaf net a sink
hangs on. Leave
frozen out when you judge the start itself, since signoff refuses a start
that is the result. Every result folder needs ``TOP.odb`` and ``TOP.gds``.

``make memctl-judge RESULT=DIR OUT=DIR`` runs these checks (leaving out
frozen when the result is the start), the measure script and, given
``START_MEASURE`` and ``RERUN_MEASURE``, the bar table, in that order.

Measure script
^^^^^^^^^^^^^^

``tcl/judge/measure.tcl`` reads signoff's final netlist
(``layout/final.v``) and parasitics (``parasitics/SS.spef`` for the slow
corner and ``FF.spef`` for the fast one) from a signoff output folder, and
the Liberty files and SDCs from the start's block file. It times each scene
in a fresh ``sta`` process (``tcl/judge/scene.tcl``), with propagated clocks,
on-chip variation and recovery and removal checks on, as signoff does.

.. code-block:: sh

   tclsh tcl/judge/measure.tcl --block build/memctl/start/memctl.block \
       --out build/memctl/judge/eco/measure build/memctl/judge/eco/signoff
   tclsh tcl/judge/bars.tcl --start build/memctl/judge/start/measure \
       --rerun build/memctl/judge/rerun/measure build/memctl/judge/eco/measure

For every scene (``func.slow``, ``func.fast``, ``coremux.slow``,
``coremux.fast``) it writes WNS, TNS and the violating endpoints for setup
and hold, slew, capacitance, fanout and pulse-width violations, and the
standard-cell area without fill, decap, taps and macros, to
``figures.tsv``, and every endpoint's slow-corner setup slack in both modes
to ``setup_slack.tsv``. It also writes each dont-touch cell with its master
and connections, and each dont-touch net with its pins, to
``SCENE/dont_touch.tsv``, and takes router markers and DRC violations from
signoff's ``report.json`` when its routing and drc checks ran.

The script stops with a message and exit code 2 on bad input: a missing
netlist, SPEF or report, a block file without a corner or mode, a loaded net
without parasitics, a report line that it cannot parse, or a parsed TNS or
electrical count that differs from the timer's own.

``bars.tcl`` prints the bar table of the ECO tool's specification (section
Bars) for a result against the start and, when given, a rerun with no edits.

.. list-table::
   :header-rows: 1

   * - bar
     - met when
   * - hold
     - no fast-corner hold violator in either mode
   * - slew, capacitance
     - no violator in any scene
   * - setup TNS
     - slow-corner TNS summed over both modes at most 20% of the start's
   * - setup WNS
     - each mode's slow-corner WNS at or above the start's
   * - other violations
     - fast-corner setup, slow-corner hold, pulse width, fanout, router
       markers and DRC violations no more than the rerun's
   * - area
     - standard-cell area at most 3% above the start's
   * - dont-touch
     - every dont-touch cell and net has the start's master and connections

It exits 0 when every judged bar is met, 1 when one is missed and 2 on bad
input. Without a rerun the other violations are printed as not judged.

``make memctl`` (and ``make memctl-small-judge`` for the reduced start) makes
and judges all four results in one go with ``tcl/baseline/judge.sh``, and
writes the bar table to ``bars.txt`` in its output folder. It also draws the
tool's result with ``tcl/judge/eco_png.tcl`` into ``eco/placement.png``:
the block pale, the cells that the change list adds in magenta and the cells
that it swaps or resizes in orange.

The judge runs each result as a stage that it stamps with the hash of its
inputs, so a judge that is stopped goes on from the last finished stage
when you run it again. The stock repair is two stages. ``stock-setup``
runs the setup repair and writes a checkpoint to ``stock/checkpoint``: the
repaired database and netlist, the start's SPEF without the nets that the
repair changed, and what the second stage needs (the start's cells and
nets, the fill and the nets held for the repair). ``stock`` loads the
checkpoint, times the changed nets on their global routes again, and runs
the hold repair, the legalization and the ECO route. On the full-size start
the setup repair alone runs for about five hours (runs/memctl-release), so
the two stages can run at different times. Where the incremental global
router stops the setup repair by counting an edge's usage below zero
(GRT-0228), its routes cannot be used or ended any more, so the setup repair
ends there, the checkpoint keeps what it changed, and the workaround list
in ``stock/result/workarounds.txt`` says so.

Freeze
------

Once the start is chosen, ``tests/cases/memctl/frozen.sha256`` lists the
SHA-256 of the RTL, the SDCs, the flow settings and scripts and the start's
figures (``runs/memctl-start/figures.tsv``).
``tests/cases/memctl/check_frozen.sh`` fails if any of them changed or a file
was added to those folders, and ``check_frozen.sh --write`` writes the list
again when a new start is chosen.
