elster-eco user guide
=====================

elster-eco takes a block that the stock flow has placed, routed and extracted,
and repairs its timing in at most three ECO rounds. Each round exports the
block's timing, free sites and routing occupancy, lets the engine choose the
changes, checks them on the timer, routes the nets they touched with every
other wire held, extracts the block again and re-times it. You get the best
round's routed block, a Tcl change list that rebuilds it from the starting
DEF, and a report with a reason for every violation that is left.

Running the tool
----------------

Build the engine once with ``make engine``. The command is ``bin/elster-eco``
(a wrapper around the tclsh script ``tcl/elster-eco``), and it needs
``openroad`` on your path.

.. code-block:: sh

   bin/elster-eco run build/gcd/start/gcd.block --out build/gcd/eco
   bin/elster-eco run BLOCK --out DIR --rounds 1
   bin/elster-eco export BLOCK --out DIR
   bin/elster-eco replay BLOCK DIR/final/changes.tcl --out DIR/replay

The block file names the LEF files, the routed DEF and Verilog, SPEF for
each corner, the Liberty sets, the extraction rules, the rc file and one SDC
for each mode. Section Writing the block file below writes one for a block of
your own, and the specification gives the format (section Block file).
``run`` does at most ``--rounds`` rounds (1 to 3, default 3). ``export``
loads and checks the block and writes one snapshot to ``DIR/snapshot``.
``replay`` sources a change list on the block's DEF and writes the DEF, the
Verilog, ``placement.tsv`` and ``connectivity.tsv`` to ``DIR``, without
routing.

These environment variables change the defaults.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``ELSTER_ECO_ENGINE``
     - ``build/engine/elster-eco-engine``
     - the engine program
   * - ``ELSTER_ECO_OPENROAD``
     - ``openroad``
     - the OpenROAD program
   * - ``ELSTER_ECO_THREADS``
     - 4
     - threads of each OpenROAD session and of the detailed router
   * - ``TMPDIR``
     - ``/tmp``
     - where a session's script and log wait until the input is accepted
   * - ``FLOW_HOME``
     - none
     - the ORFS flow folder, for block file paths that use ``$FLOW_HOME``
   * - ``PLATFORM_DIR``
     - ``$FLOW_HOME/platforms/asap7``
     - the ASAP7 platform folder, for block file paths that use
       ``$PLATFORM_DIR``

Every step prints its name and run time as it finishes, and each round's
output is kept in ``DIR/roundN/round.log``.

Exit codes
----------

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - the command finished, whether or not every bar is met
   * - 1
     - a step failed after the input was accepted; the message names the step
       and the log
   * - 2
     - bad or unsupported input; the message names the file and the object,
       and ``DIR/error.txt`` is the only file written to the output folder

The input checks are those of the specification, section Commands. They
run again at the start of every round, and a later round that refuses its
input, which is an earlier round's output, ends with code 1. A change
list given to ``replay`` is input too. A change in it that cannot be applied
on the block, such as a cell placed over another cell, is refused with exit
code 2 and the change's number.

Writing the block file
----------------------

The block file tells the tool where your routed block and its views are. The
example here is a block ``my_block`` that an ORFS asap7 flow has finished,
with one SRAM macro (``fakeram7_256x32``) and two modes, ``func`` and
``scan``. Copy the flow's ``6_final.odb``, ``6_final.def`` and ``6_final.v``
from ``results/asap7/my_block/base`` into a folder of their own, put the two
SDCs in ``sdc/`` beside them, and write the block file and the SPEF there.

Extracting the start
~~~~~~~~~~~~~~~~~~~~

Extract the start with the commands that the tool uses for its own rounds
(section Extraction below). Otherwise the start and the routed rounds are
timed on different parasitics, and the bars compare the two. Run this script
in that folder with ``openroad -exit extract.tcl`` and ``PLATFORM_DIR`` set.

.. code-block:: tcl

   # Start parasitics of my_block
   set platform_dir $::env(PLATFORM_DIR)
   read_db 6_final.odb

   # Set the rc file's via resistances on the cut layers (kohm there, ohm
   # here), because the ASAP7 technology LEF has none. A cut that the rc file
   # leaves out takes the value of the cut below it.
   set ohms {}
   set channel [open $platform_dir/setRC.tcl]
   foreach line [split [read $channel] "\n"] {
       if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
           dict set ohms $via [expr {$kohm * 1000.0}]
       }
   }
   close $channel
   set below ""
   foreach layer [[ord::get_db_tech] getLayers] {
       if {[$layer getType] ne "CUT"} {
           continue
       }
       if {[dict exists $ohms [$layer getName]]} {
           set below [dict get $ohms [$layer getName]]
       }
       if {$below ne ""} {
           $layer setResistance $below
       }
   }

   # Extract once, because the platform has one rules set for both corners
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
   write_spef 6_final.spef

On the gcd development block this script writes the same SPEF as the
block's own start script (``tests/cases/gcd/start.tcl``), apart from the
date line. If the SPEF's name map holds flat names with a slash in them,
change its ``*DIVIDER /`` line to ``*DIVIDER |``, as the tool does for its
rounds, so that the slash is read as part of the name.

The block file
~~~~~~~~~~~~~~

Each line is a Tcl list that starts with a keyword, and a line starting with
``#`` is a comment. ``lef`` and ``liberty`` lines may be repeated, and their
files add up in the order given, so the example lists one Liberty file to a
line. Paths are relative to the block file's folder. A path into the
platform is written with ``$PLATFORM_DIR`` (or ``$FLOW_HOME``), which the
tool takes from the environment, and no other variable is allowed.

.. code-block:: tcl

   elster-eco-block 1
   # my_block, routed by the ORFS asap7 flow
   design    my_block
   lef       $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
   lef       $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef
   lef       $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef
   lef       $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef
   lef       $PLATFORM_DIR/lef/fakeram7_256x32.lef
   def       6_final.def
   verilog   6_final.v

   liberty   slow RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
   liberty   slow RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
   liberty   slow RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
   liberty   slow RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
   liberty   slow RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
   liberty   slow LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
   liberty   slow LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
   liberty   slow LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
   liberty   slow LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
   liberty   slow LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
   liberty   slow SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
   liberty   slow SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
   liberty   slow SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
   liberty   slow SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
   liberty   slow SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
   liberty   slow other $PLATFORM_DIR/lib/NLDM/fakeram7_256x32.lib

   liberty   fast RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz
   liberty   fast RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
   liberty   fast RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz
   liberty   fast RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
   liberty   fast RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
   liberty   fast LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz
   liberty   fast LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
   liberty   fast LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz
   liberty   fast LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
   liberty   fast LVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz
   liberty   fast SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz
   liberty   fast SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
   liberty   fast SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz
   liberty   fast SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
   liberty   fast SLVT $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz
   liberty   fast other $PLATFORM_DIR/lib/NLDM/fakeram7_256x32.lib

   spef      slow 6_final.spef
   spef      fast 6_final.spef
   extract   slow $PLATFORM_DIR/rcx_patterns.rules max
   extract   fast $PLATFORM_DIR/rcx_patterns.rules min
   rc        $PLATFORM_DIR/setRC.tcl
   sdc       func sdc/func.sdc
   sdc       scan sdc/scan.sdc
   option    dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

With ``gcd`` for ``my_block`` and the gcd block's two SDCs, the same lines
load and export on the gcd development block with exit code 0. That block
has no macro, and the ``fakeram7`` lines are then simply not used.

.. list-table::
   :header-rows: 1

   * - keyword
     - arguments
     - what the tool requires
   * - ``elster-eco-block``
     - ``1``
     - the first line that is not blank or a comment
   * - ``design``
     - top module name
     - once, equal to the DEF's DESIGN and the SPEF's ``*DESIGN``, and the
       Verilog must hold a module of that name
   * - ``lef``
     - files
     - the technology LEF first, then the cell LEFs of all three Vt sets
       (a swap needs the LEF of its new master) and the LEF of every macro
   * - ``def``
     - file
     - once, every instance placed and every row on an ASAP7 site
       (``asap7sc7p5t`` or ``asap7sc7p5t_pg``)
   * - ``verilog``
     - file
     - once, with the same instances and masters as the DEF, physical-only
       cells aside
   * - ``liberty``
     - corner, set, files
     - RVT, LVT and SLVT for both ``slow`` and ``fast``. A file under a Vt
       set holds only that set's cells and is characterised at its corner's
       supply (SS 0.63 V, FF 0.77 V). Macros and any other cells go under
       ``other``. Every logic master of the block must be in some file of
       each corner
   * - ``spef``
     - corner, file
     - once for each corner, and both may name one file
   * - ``extract``
     - corner, rules file, ``max`` or ``min``
     - once for each corner, used when a round extracts the routed block
   * - ``rc``
     - file
     - once, a Tcl file of ``set_layer_rc`` and ``set_wire_rc`` commands,
       which the load sources, for the estimate on edited nets and the cut
       resistances of the extraction
   * - ``sdc``
     - mode, file
     - one line for each of the two modes, the functional mode first. A
       mode name is a letter followed by letters, digits or underscores
   * - ``option``
     - name, value
     - at most once for each option of section Engine options

Constraints for each mode
~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode has an SDC of its own that holds all of its constraints. Every SDC
sets 5% early and late derates on cells and nets. A cell with a single
Liberty view is one whose file the block file names under both corners, such
as the ``fakeram7`` macro above, and it is timed with that view at both
corners. It must carry at least 10% early and late cell derate in every SDC,
set on its library cells.

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.95
   set_timing_derate -late -cell_delay 1.05
   set_timing_derate -early -net_delay 0.95
   set_timing_derate -late -net_delay 1.05
   set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
   set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

The load checks the 10% derate from the library-cell and global lines. A
derate set on instances with ``get_cells`` does not count for that check.
The tool sets every clock that is not virtual as propagated, so the routed
tree is timed as it was built, and the SDCs need not do so.

Dont-touch cells and nets
~~~~~~~~~~~~~~~~~~~~~~~~~

Mark every cell and net that must stay exactly as it is with
``set_dont_touch`` in the SDC. A mark in any mode's SDC holds for the whole
block. The tool never swaps, resizes, clones or moves a dont-touch cell,
never moves a load onto or off a dont-touch net, and never moves a clock pin
onto or off one. A cell with a pin on a dont-touch net is resized only where
that pin's shapes stay where they were. The apply step withdraws any change
that would still edit such an object, and the ECO route holds dont-touch nets
with their wires, as it holds the clock nets, and never releases them. A
violation whose every move would touch such an object is reported as
``dont_touch``.

The tool sets the Tcl variable ``clock_tree_built`` to 1 before it reads the
SDCs. If your flow reads the same SDCs before clock tree synthesis, where a
dont-touch mark can stop the flow's own buffering and the tree builder from
reconnecting clock pins, guard the marks with that variable, as the memory
controller's SDCs do for their synchronizer flops and the nets between their
stages.

.. code-block:: tcl

   if {[info exists ::clock_tree_built] && $::clock_tree_built} {
       set_dont_touch [get_cells *sync_ff* -filter "ref_name =~ DFF*"]
       set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells *sync_ff1* -filter "ref_name =~ DFF*"] -filter "direction == output"]]
   }

Mark as dont-touch any cell whose pins your SDC names in a path exception,
a case analysis or a disabled arc, because such a constraint follows the pin
through a like-pin swap and not the signal (section Limits).

What the load refuses
~~~~~~~~~~~~~~~~~~~~~

The load checks the whole input before anything is written. It refuses
these, among others:

* a missing or unreadable file
* a corner without its ``liberty``, ``spef`` or ``extract`` line, or
  without one of the three Vt sets
* fewer than two modes
* a DEF and a Verilog that disagree on an instance or its master
* an unplaced instance
* a row on a site that is not an ASAP7 site
* a single-view cell without its 10% derate in some mode
* a DEF or SPEF of another design
* an SDC that the timer rejects

The run then ends with exit code 2, and the message, also written to
``DIR/error.txt``, names the file and the object that are wrong. These
messages come from ``tests/cases/gcd/bad_inputs.sh`` on the gcd development
block, with the folders shortened.

.. code-block:: text

   elster-eco: .../gcd.block: corner fast: no liberty line names this corner
   elster-eco: .../gcd.block: sdc: a functional and a second mode are needed, the block file names 1
   elster-eco: .../6_final.v: instance _279_: in the layout but not in the Verilog, 1 instance missing in all
   elster-eco: .../6_final.def: instance _279_: not placed, 1 unplaced instance in all
   elster-eco: .../6_final.def: row ROW_0: site coreSite is not an ASAP7 site
   elster-eco: .../func.sdc: lib cell DFFHQx4_ASAP7_75t_SL: has one Liberty view for both corners and needs an early cell derate of 0.90 or less in mode func, the mode sets 0.9500

The file named is the one to change. An instance missing from the Verilog
names the Verilog, one missing from the layout names the DEF, and a derate
names the SDC of the mode that lacks it. A problem in the block file itself
names its line and keyword. Every check and its message are listed in the
export guide (Export and re-time, section Input checks).

Engine options
--------------

``option NAME VALUE`` lines in the block file tune the engine and the
export. An option left out takes its default, and the snapshot's
``options.tsv`` records the values that each round used.

.. list-table::
   :header-rows: 1

   * - option
     - default
     - unit
     - meaning
   * - ``hold_guard_ps``
     - 5
     - ps
     - margin above zero that a fast-corner hold fix aims for and that every
       other fast-corner hold endpoint keeps after a move
   * - ``area_budget_pct``
     - 2.5
     - % of the start's standard-cell area
     - added area after which the engine adds no cell
   * - ``search_radius_um``
     - 20
     - um (Manhattan)
     - largest distance from the target point at which a new cell is placed,
       and the reach of a ``clock_tap``
   * - ``spare_tracks``
     - 2
     - tracks, a whole number
     - free M2 and M3 tracks that a gcell and its four neighbours must keep
       after a fix is placed there
   * - ``max_paths``
     - 20000
     - paths, a whole number
     - most paths that the export lists for one scene and check
   * - ``dont_use``
     - empty
     - Tcl list of glob patterns
     - masters that the engine never places
   * - ``setup_trade_ps``
     - 5
     - ps
     - slow-corner setup that a setup or electrical move may cost an endpoint
       below the smaller of zero and its start slack, never below the mode's
       starting WNS
   * - ``trade_ratio``
     - 0
     - ps of TNS gain per ps of loss
     - above 0, a setup move may take endpoints further below that floor,
       down to the starting WNS, if its TNS gain is at least this many times
       the loss below it
   * - ``side_slack_offsets``
     - 0
     - 0 or 1
     - with 1, the fan-ins' slacks confirm a side way's distance in the
       arrival walk
   * - ``clock_moves``
     - 0
     - 0 or 1
     - with 1, the engine makes clock-arrival moves after its setup moves
   * - ``trace``
     - 0
     - 0 or 1
     - with 1, the plan log gets one line for every candidate judged

Give the ASAP7 flow's own ``dont_use`` list, as in the example above.
Without it the engine also places the fractional drives that the flow keeps
out for their poor pin access (engine guide, section Moves).
The other options that are off by default stay off for these reasons.

* ``clock_moves`` is off because on the full-size memory controller the
  clock pass took capture-side taps that starved the cone pass after it, and
  the run ended worse than one without them (engine guide, section
  Clock-arrival moves, and README, known issues, Clock-arrival moves are
  partly built and off by default).
* ``trade_ratio`` is off because the check can withdraw a trade together
  with every earlier move at the traded endpoint, so a round can lose its
  whole gain there (engine guide, section Propagation by arrival, and
  README, known issues, The trade exception and the confirmed side offsets
  are off by default).
* ``side_slack_offsets`` is off because on the full-size start's round-one
  snapshot it changed setup-phase moves, one of which left a wide register's
  fast hold at the guard and stalled the cone pass (engine guide, section
  Propagation by arrival).
* ``trace`` is off because a full-size plan judges tens of thousands of
  candidates, each a line of the log (engine guide, section Order of work).

The load refuses a value that the engine would refuse, with exit code 2:
a negative number, a flag other than 0 or 1, a fractional ``spare_tracks``
or a ``max_paths`` below one.

What a round does
-----------------

Every round runs in one OpenROAD session, so the block is loaded once a
round. The first round starts from your block, and each later round from the
best result so far.

.. list-table::
   :header-rows: 1

   * - step
     - what happens
     - output
   * - load
     - the block is read and checked
     - nothing on bad input
   * - start
     - round 1 only: the unchanged block is re-timed and written
     - ``DIR/start``
   * - export
     - the snapshot is written
     - ``DIR/roundN/snapshot``
   * - plan
     - ``elster-eco-engine plan`` chooses the changes
     - ``DIR/roundN/plan``
   * - check
     - the changes are applied and re-timed, and ``elster-eco-engine check``
       withdraws those that broke their bounds, until a pass withdraws nothing
     - ``DIR/roundN/check/passK``
   * - route
     - the nets of the accepted changes are routed with every other net held
     - ``DIR/roundN/route``
   * - extract
     - SPEF is written for each corner
     - ``DIR/roundN/route/CORNER.spef``
   * - re-time
     - the routed block is timed on its own parasitics
     - ``DIR/roundN/route/figures.tsv``

A routed round can lose in its ECO route more than its changes gain, because
the check step times edited nets on an estimate. When a round that routed
nets is no better than the result it started from, or its routed slow TNS
lies below its last check pass by more than 1% of the start's slow TNS, its
Vt swaps are applied
alone to the round's input in a session of their own (``DIR/roundNu``). A
swap keeps every pin shape, so the wires and SPEF of the input stand and
nothing is routed. Every other kind of change is left out, with the hold
swaps that such a change relied on and every dependant of those. The kept
swaps go through their own check loop, so each keeps its bounds. If the
swaps alone are better than the routed round, they take its place: the
routed round moves to ``DIR/roundNr``, the swaps alone become
``DIR/roundN``, and ``report.txt`` says so and gives both rounds' bars. A
violation whose change was left out is reported as ``not_realised``, with
the change named in the detail. If the session fails, the run goes on as if
it had not been tried, and ``report.txt`` says that too.

The run stops early when the tool's own view shows every bar met, when a
round accepts no change, or when a round, with its swaps alone too, is no
better than the result it started from. A round started again from the same
result would make the same plan.

Clock-arrival moves
~~~~~~~~~~~~~~~~~~~

Where a setup violation is set by skew rather than by its data path, the
engine can move a register's or macro's clock pin to another net of the same
clock tree: up to the net that feeds its leaf buffer, so that its clock
arrives about one buffer delay earlier, or to a sibling leaf net whose clock
arrives earlier (for a launching register) or later (for a capturing one).
Such a ``clock_tap`` adds no cell. It never touches a clock root, the clock
mux or the nets on either side of it, a dont-touch cell or net, or a leaf
buffer's last load, and it must keep every hold, transition and setup
bound in all four scenes. The snapshot's ``clock.tsv`` gives the arrivals it
is judged on. In the check step an edited clock net keeps its extracted
parasitics, and the moved pin is timed without a wire until the route.
The moves are off by default. Turn them on with ``option clock_moves 1`` in
the block file. On the full-size memory controller they starved the cone
pass that follows them and left a worse result than the engine without them
(README, known issues), so try them on your block against a run without.
Note that a ``clock_tap`` changes which leaf net a sink hangs on, so a check
of your own that compares the clock tree with the start's will report it.
The test blocks' judge leaves the clock tree out of its frozen check for
that reason, whether or not the moves are on.

Applying changes
~~~~~~~~~~~~~~~~

A change list is applied change by change, each command as OpenROAD sources
it. A change is withdrawn, with every change that depends on it, when one of
its commands fails, when it would edit a dont-touch cell or net, or a clock
net by any change other than a clock-arrival move, when a resize moves a pin
on a clock or dont-touch net, or when a new,
resized or moved cell is not legally placed. A cell is legal when it is a core
cell of the row height, lies on the site grid of a row, has the row's
orientation (or its mirror about the y axis), and overlaps no cell, macro,
halo or placement blockage. Filler cells under a legal cell are removed, and
every change can be taken back exactly, fill included, so the check passes
re-apply a reduced list on the same session. New cells get their supply pins
connected to the nets that the placed cells use. Nothing is ever legalized,
so the placement is exactly the one the list gives.

Note that ``place_inst -origin`` gives the transform origin. In a row of
orientation ``MX`` that is the cell's top-left corner, at the row's y plus
the row height, and a cell given the row's own y lands one row down and is
withdrawn.

ECO route
~~~~~~~~~

Only the nets whose pins were edited are routed. The round writes its block
without those nets' wires, and a scratch OpenROAD session reads that DEF,
turns every other routed net into special wires shape by shape, and runs
global and detailed routing. Detailed routing stops after 6 iterations,
because edited nets settle within the first ones, while later iterations work
large tiles for minutes each. A failure is released or withdrawn rather than
left to the router's usual 64 iterations. The router cannot move a special wire, so clock,
dont-touch and all other nets keep their wires exactly. The routed nets are
then checked for router markers and for opens (every pin of a net must be
joined through its wires and vias), and their wiring is read back into the
round's block. The router reports no short or spacing violation between two
fixed objects, and a held wire is fixed, so the session checks the held wires
itself before routing. A held wire or via that overlaps a pin or obstruction
shape of a placed or resized cell, grown by its layer's minimum spacing, is
not held: its net is routed again with the edited nets and read back with
them (``covered_nets`` in the round's ``summary.tsv``). Where that net is a
clock or dont-touch net, the overlap counts as a router marker at the cell,
so the change that placed or resized the cell is withdrawn as below. Signal routing uses the layers from the lowest to the highest
that the input's signal wires use, because a DEF does not carry the flow's
layer range. A clock net that a ``clock_tap`` changed is routed with the rest,
on the layers from the lowest that carries a tenth of the input's clock
wiring to the highest signal layer, and every other clock net stays held.

If the routed nets have markers or opens, the unedited nets that are not
clock or dont-touch nets and that cross the gcells around each failure (one
gcell on every side) are released and routed again with the edited nets. If
that fails too, the changes whose nets, cells or pins the failures reach are
withdrawn with their dependants, the remaining list is applied again, the
input wiring of every net that is no longer routed (released nets included)
is restored from the input DEF, and the edited nets are routed again on their
own, with a release only if that fails once more. A stop of the detailed router on a pin
without an access point (DRT-1231) withdraws the change that owns the pin,
or, where no change touches it, releases that pin's net. A marker that names no
routed net and touches no placed or resized cell lies between held objects
alone, so it was in the input and is left as it is (the route's log counts
them). No round is passed on
with an open. After routing, fill is placed again only in the spans that the
applied changes cleared and no cell now covers, widest filler first, with the
filler masters that the input used. ``DIR/roundN/route/work`` keeps each attempt's
log, result and marker report; the attempts' DEFs are deleted once the route
is done, because each is the size of the block.

Extraction
~~~~~~~~~~

Parasitics are extracted in the round's session with the same commands,
rules and settings as the judge: the cut resistances of the rc file (the
ASAP7 technology LEF has none, and a cut the rc file leaves out takes the
value of the cut below it), ``define_process_corner -ext_model_index 0``,
``extract_parasitics`` with the corner's rules file, and ``write_spef``. A
rules file that two corners share is extracted once. ASAP7 ships one rules
set, so the slow and fast SPEF are the same file, and the ``max`` or ``min``
word of the block file's ``extract`` line does not change the result.

Output folder
-------------

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - ``DIR/start``
     - the start's database, re-time (``timing.tsv``, ``electrical.tsv``,
       ``figures.tsv``), cell area and tables
   * - ``DIR/roundN/snapshot``
     - the round's snapshot
   * - ``DIR/roundN/plan``
     - the engine's plan
   * - ``DIR/roundN/check/passK``
     - each pass's re-time, ``withdrawn.tsv``, ``apply_withdrawn.tsv`` and
       reduced ``changes.tcl``
   * - ``DIR/roundN/check/changes.tcl``
     - the list that the check loop accepted
   * - ``DIR/roundN/route``
     - the routed block (``DESIGN.odb``, ``.def``, ``.v``, ``.block``), SPEF
       per corner, ``changes.tcl`` after the route's withdrawals,
       ``route_withdrawn.tsv``, the re-time and ``figures.tsv``
   * - ``DIR/roundN/summary.tsv``, ``times.tsv``
     - the round's counts and the run time of each step in seconds
   * - ``DIR/final``
     - the delivered block with its block file, the cumulative
       ``changes.tcl``, ``report.tsv``, ``report.txt``, ``placement.tsv`` and
       ``connectivity.tsv``

``DIR/final/changes.tcl`` holds the changes of every round up to the
delivered one, in order and renumbered, each with a ``round=N`` attribute.
Changes withdrawn by a check or a route are not in it. When no round improved
on the start, the start itself is delivered with an empty list.

Reading the report
------------------

``report.txt`` begins with the round that was delivered and the tool's own
view of the bars for the start and each round.

.. list-table::
   :header-rows: 1

   * - bar
     - met when
   * - hold
     - no fast-corner hold endpoint below zero in either mode
   * - electrical
     - no slew or capacitance violation in any scene
   * - setup_tns
     - the slow-corner setup TNS, summed over both modes, is at most 20% of
       the start's
   * - setup_wns
     - no slow-corner WNS below the smaller of zero and the start's, in
       either mode
   * - other
     - the fast-corner setup TNS and the slow-corner hold TNS, summed over
       both modes and added together, are no worse than at the start
   * - area
     - standard-cell area at most 3% above the start's

The best result has the most bars met, then the fewest hold, slew and
capacitance violations, then the best slow-corner TNS, then the least area.
This view is the tool's own timer on its own extraction. The bars that a
release is judged by are measured by signoff and a fresh timer, as the
specification says in section Bars.

``report.tsv`` has one row for every violation left in the delivered block:
setup at the slow corner, hold at the fast corner, and slew and capacitance
everywhere, with the value at the start and at the end. The reason is the
engine's, from the plan of the delivered round or of an earlier one; a
violation that a plan expected to fix gets ``not_realised``. The reasons are
listed in the specification, section Report. The rest of ``report.txt``
counts the rows by scene and reason, gives each result's WNS, TNS and
violation counts, and each round's step times.

Each row's ``detail`` gives the figures behind its reason. For most reasons
it is the last placement that failed (for example the free width that a
resize needs on the right of a cell), the last rule broken with its pin,
scene and value, and then the candidates judged and how many were refused by
the rules, for room and for area, or not built because of a dont-touch or
clock object. These counts cover the endpoint phases only, and a move that
the cone pass refused is not among them (README, known issues, The report's
detail leaves out the cone pass). The reason tells you where to act.

.. list-table::
   :header-rows: 1

   * - reason
     - what you can do
   * - ``hold_setup_conflict``
     - Read the detail as below. Its figures show that no delay fits, so
       the endpoint can be listed as a case shown to be unfixable
       (specification, section Bars), or the setup paths through the best
       point must first be made faster in your own flow.
   * - ``no_room``
     - Raise ``search_radius_um``, or lower ``spare_tracks`` at the risk of
       more route failures, which the route step then withdraws. Otherwise
       free sites near the named cell in your own flow.
   * - ``dont_touch``
     - Check that your SDC's dont-touch marks are meant to cover the cells
       and nets around the violation, and narrow them if not.
   * - ``area_budget``
     - Raise ``area_budget_pct``. The default leaves room below the 3% area
       bar for later rounds (engine guide, section Area budget).
   * - ``macro_pin``
     - The tool never edits a macro and has no move that reaches the pin.
       Fix the path in your own flow.
   * - ``clock_network``
     - The violation is on the clock network, which the tool edits only by
       a ``clock_tap``. Fix it in clock tree synthesis.
   * - ``no_legal_move``
     - Every candidate broke an acceptance rule. Run again with
       ``option trace 1`` and read the refusing rule and bound of each
       candidate in the plan log.
   * - ``not_realised``
     - A plan expected the violation to be gone, but the re-timed or routed
       block still has it, for example because the ECO route made a net
       longer than its estimate. If the detail names a change, that change
       was left out when its round was kept as its Vt swaps alone. A detail
       of ``-`` means that no plan left a row for it, so the last plan
       predicted no violation there. A run with more rounds starts again
       from the routed block's own timing.

To see why a violation was left, add ``option trace 1`` to the block file
and run the tool again. The plan log of each round
(``roundN/plan/plan.log``) then has one line for every candidate the engine
judged, with its kind, cell or net, and either ``ok`` with its predicted TNS
gain or the rule that refused it and the bound it broke, for example
``setup at ... in func.slow: -45.86 against -44.95``.

Reading a hold-setup conflict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``hold_setup_conflict`` row is left when the delay that the endpoint
needs at the fast corner costs more at the slow corner than any insertion
point has in setup room, even after the engine has swapped cells of the
limiting setup path toward SLVT. This row is from the plan of unit case
a2_conflict (``make unit``).

.. code-block:: text

   func.fast  hold  ff_e2/D  -20.000  -11.406  hold_setup_conflict
   needs 16.4 ps at func.fast, best point ff_e2/D costs 39.0 ps against 3.4 ps setup room in func.slow

The moves that cost no area (Vt swaps back toward RVT and a downsizing) took
the endpoint from -20.0 to -11.4 ps. It still ``needs`` 16.4 ps of delay to
reach the hold guard of 5 ps in the fast scene that needs the most. The
``best point`` is the insertion point with the most room left after its
chain, here the endpoint itself, because ff_e2/D has a single path and no
side branch. The cheapest chain that gives those 16.4 ps at the fast corner
``costs`` 39.0 ps at the slow corner, and the point has 3.4 ps of ``setup
room``, the smallest setup slack through it in the slow scene named at the
end. The difference (35.6 ps here) is the setup that the paths through that
point must gain before a chain fits. When the speed-up made Vt swaps that
were not enough, the detail ends with ``after N Vt swaps``. In the plan's
report ``start`` and ``final`` are the plan's own values, and in
``DIR/final/report.tsv`` they are the re-timed ones, with the detail of the
plan that left the row.


Checking a result
-----------------

To see that the change list rebuilds the delivered block, replay it on the
start and compare the tables.

.. code-block:: sh

   bin/elster-eco replay START.block DIR/final/changes.tcl --out DIR/replay
   cmp DIR/replay/placement.tsv DIR/final/placement.tsv
   cmp DIR/replay/connectivity.tsv DIR/final/connectivity.tsv

The placement table lists every cell but fill with its master, location,
orientation and status, and the connectivity table every signal pin with its
net. Fill is left out because the route places fill again after routing,
which a replay does not do.

``make tool-test`` runs the Tcl layer's tests on the gcd development block:
apply and exact undo, placement refusals, the held route (held nets unchanged,
no opens, an open seen when vias are cut), a change whose cell is walled in
with metal and is withdrawn while the others route, a router stop on a pin
(stood in for the router, which could not be made to stop on gcd), extraction, the driver's
exit codes and a replay that equals the routed block. ``make tool-small`` runs
the whole tool on the reduced memory controller (one round, or
``TOOL_SMALL_ROUNDS`` rounds) and compares a replay of its change list with the
delivered block.

Replaying the change list in your own session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DIR/final`` already holds the routed and extracted block. To carry the
changes into a database of your own instead, source ``changes.tcl`` on the
start in an OpenROAD session. Its commands need the technology and cell LEFs
(all three Vt sets, and the macros), the Liberty of at least one corner with
all three Vt sets, because ``replace_cell`` and ``make_instance`` take
Liberty cells, and the start's DEF or ODB. The script below reads the
example block of section Writing the block file, whose run wrote to
``eco/``.

.. code-block:: tcl

   # Replay of the change list on the start
   set platform_dir $::env(PLATFORM_DIR)

   # read the views
   foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef
           asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
           fakeram7_256x32.lef} {
       read_lef $platform_dir/lef/$lef
   }
   foreach vt {RVT LVT SLVT} {
       foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
           read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
       }
   }
   read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
   read_def 6_final.def

   # apply the changes
   source eco/final/changes.tcl

   # clear fill and connect the new cells' supply pins
   remove_fillers
   add_global_connection -net VDD -pin_pattern {^VDD$} -power
   add_global_connection -net VSS -pin_pattern {^VSS$} -ground
   global_connect
   check_placement -verbose

The list places every new and resized cell exactly. Do not legalize after
it, or the placement is no longer the delivered one. The list does not touch
fill, so its cells land on filler cells, and ``check_placement`` fails until
the fill is removed. Its new cells also come without supply connections.
The tool's apply step makes them, and a DEF carries no global connection
rules, so connect them to the block's supply nets (``VDD`` and ``VSS`` in
the ORFS asap7 flow). Route the edited nets with your own router
and then place fill again. The tool's route step does the same, placing fill
again only in the spans that the changes cleared, with the filler masters of
the input, and the list holds none of it.

Source the list only on the start it was made for. OpenROAD's
``disconnect_pin`` takes a pin off whatever net it is on, whatever net the
command names, so on another netlist the list can rewire pins without an
error. ``elster-eco replay`` checks each command first and refuses such a
list.

On the gcd development block, a one-round run of the tool with the block
file of section Writing the block file delivered Vt swaps, resizes, clones
and like-pin swaps. This session, without the macro lines, gave placement and
connectivity tables equal to those of ``DIR/final``, and
``check_placement`` passed.

Limits
------

The tool is built for a routed ASAP7 block of up to 55,000 cells (README)
with two modes and two corners (specification, section Scenes), repaired in
at most three rounds. It has been run and judged on the project's own test
blocks only (README, Status). These are the limits that you will meet on a block of your
own, and every one of them is still open.

* **The setup bar is not met on the test blocks.** The best full-size result
  cuts the memory controller's slow-corner TNS by 68.2% against the 80% bar
  (runs/memctl-repeat-arrival), and the reduced start by 48.3% (CI run of
  b8ab62d). The README gives the attempts and causes (known issues, Setup
  TNS cut on the full-size start is 68.2%, against the 80% bar, and Setup
  TNS cut on the reduced start is 48.3%, against the 80% bar).
* **Clock-arrival moves are off by default and partly built.** Only
  ``clock_tap`` is made, ``clock_delay`` and ``clock_resize`` are specified
  but not built, and a move's gain is judged one move at a time (engine
  guide, section Limits of the current engine, and README, known issues,
  Clock-arrival moves are partly built and off by default).
* **A net is split at most once outside the electrical phase, and a load pin
  is moved at most once a round.** Further splits wait for the next round's
  snapshot. Only the electrical phase splits the net it is fixing again
  (engine guide, sections Limits of the current engine and Electrical
  splits).
* **Setup moves use only the listed paths.** An endpoint without a path in
  ``paths.tsv`` is not worked, and the export lists at most ``max_paths``
  paths for each scene and check (engine guide, section Limits of the
  current engine).
* **An output port is never moved behind a new cell**, so a hold violation
  at an output port can be fixed only on a side branch (engine guide,
  section Limits of the current engine).
* **No cell of the start is moved.** A new cell needs free sites within
  ``search_radius_um`` and an upsized cell free sites on its right, so a
  violation with no free sites around it is left as ``no_room`` (engine
  guide, section Placement).
* **Electrical moves under tight limits are weak.** On the reduced start
  under slew and load limits tighter than the flow's, slew violations stay
  (README, known issues, Electrical moves under tighter sign-off limits
  fail).
* **Routed rounds lose part of what their check predicted**, because the
  check times edited nets on an estimate and the held ECO route can bring
  them back longer or heavier (README, known issues, Routed rounds lose part
  of what their check predicted).
* **Slow-corner hold in the export is pessimistic** on paths through the
  XOR, XNOR and half-adder arcs that only the FF Liberty has, because the
  netlist is linked to the fast corner (README, known issues, Slow-corner
  hold is pessimistic in the export, and Export and re-time, section
  Loading both modes and both corners). A slow-corner hold bound can then
  refuse a move that the block would allow.
* **One set of extraction rules.** The platform has one rules set, so the
  slow and fast SPEF are the same file and only the Liberty differs between
  the corners (README, known issues, The platform has one set of extraction
  rules).
* **An SDC constraint on an instance pin follows the pin through a like-pin
  swap**, not the signal, so mark such cells dont-touch (README, known
  issues, An SDC constraint that names an instance pin follows the pin
  through a like-pin swap).
* **An upsizing may be slower at its own load.** BUFx8 and BUFx10 are slower
  than BUFx6f below about 45 fF (README, known issues, An upsizing may be
  slower at its own load).
* **Plan time at full size.** Plan time grows with the failing setup
  endpoints. On the scaling block of the export guide the plan of commit
  416b463 took 291 s and 0.84 GB (engine guide, section Limits of the
  current engine), and a full-size plan takes longer than the two minutes
  aimed at (design review, E11). Three rounds on the full-size memory
  controller took 3,681 s in all (runs/memctl-repeat-arrival).
* **Memory.** The tool's OpenROAD sessions and engine together peaked at
  18.1 GB on the full-size memory controller, during round 1's plan
  (runs/memctl-repeat-arrival), within the project's 20 GB budget but close
  to it (README, known issues, Memory).

The design review's open findings on the prediction are listed in the
README (known issues, Open review findings).
