elster-eco specification
========================

elster-eco repairs timing on a block that has already been placed, routed and
extracted. You give it the routed DEF, the Verilog netlist, SPEF for each
corner, the RVT, LVT and SLVT Liberty sets and one SDC for each mode. It
returns a routed and extracted block, a Tcl change list that reproduces that
block when it is sourced on the starting DEF, and a report that gives a reason
for every violation it left.

The tool has two halves that talk through plain text files. The Tcl layer
runs inside OpenROAD and owns everything that needs the database: loading and
checking the input, timing, free sites, routing occupancy, applying changes,
the ECO route and extraction. The engine (``elster-eco-engine``) is a C++
program that reads a snapshot and the Liberty files and makes every decision.
Because the files are the only interface, each half can be tested alone and
any round can be replayed from its folder.

Scenes
------

A scene is one mode at one corner. Every block has two modes and two corners,
so there are four scenes, named ``MODE.CORNER`` (for example ``func.slow``).

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty
     - RC
     - judged for
   * - slow
     - SS, 0.63 V, 100 C
     - maximum
     - setup, slew, capacitance
   * - fast
     - FF, 0.77 V, 0 C
     - minimum
     - hold, slew, capacitance

Every SDC sets 5% early and late derates on cells and nets. A cell that has
only one Liberty view, such as a fakeram7 macro, is used at both corners and
must carry at least 10% early and late derate in every SDC.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``elster-eco run BLOCK --out DIR [--rounds N]``
     - loads, checks and repairs the block in at most N rounds (default 3),
       and writes ``DIR/final``
   * - ``elster-eco export BLOCK --out DIR``
     - loads and checks the block and writes one snapshot to
       ``DIR/snapshot``
   * - ``elster-eco replay BLOCK CHANGES --out DIR``
     - sources a change list on the block's DEF and writes DEF, Verilog and
       ``placement.tsv`` without routing
   * - ``elster-eco-engine plan ...``
     - reads a snapshot and writes a change list, predicted slacks and a
       report
   * - ``elster-eco-engine check ...``
     - reads re-timed slacks of an applied change list and withdraws the
       changes that broke their bounds, with their dependants

Every command prints each step with its run time. The exit codes are shared.

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - the command finished, whether or not every bar is met
   * - 1
     - a step failed after the input was accepted (a tool error, a crash, a
       missing output); the message names the step
   * - 2
     - bad or unsupported input; the message names the file and the object,
       and nothing was written to the design or the output folder apart from
       ``DIR/error.txt``

The input is refused, before any change, on any of these: a missing or
unreadable file, a corner or a mode missing from the block file, a corner
without one of the three Vt sets, a DEF instance that the Verilog lacks or the
reverse, an unplaced instance, a row whose site is not an ASAP7 site, a
single-view cell without its 10% derate in some mode, and a SPEF whose design
name differs from the DEF's.

Block file
----------

A block file describes one routed block. Each line is a Tcl list whose first
word is a keyword. Blank lines and lines starting with ``#`` are ignored.
Paths are relative to the block file's folder and may use ``$FLOW_HOME`` and
``$PLATFORM_DIR`` (which defaults to ``$FLOW_HOME/platforms/asap7``). The
first line is the format line.

.. code-block:: tcl

   elster-eco-block 1
   design    memctl
   lef       $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef ...
   def       start/6_final.def
   verilog   start/6_final.v
   liberty   slow RVT  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz ...
   liberty   slow LVT  ...
   liberty   slow SLVT ...
   liberty   slow other $PLATFORM_DIR/lib/NLDM/fakeram7_256x34.lib ...
   liberty   fast RVT  ...
   spef      slow start/slow.spef
   spef      fast start/fast.spef
   extract   slow $PLATFORM_DIR/rcx_patterns.rules max
   extract   fast $PLATFORM_DIR/rcx_patterns.rules min
   rc        $PLATFORM_DIR/setRC.tcl
   sdc       func    sdc/func.sdc
   sdc       coremux sdc/coremux.sdc
   option    hold_guard_ps 5

.. list-table::
   :header-rows: 1

   * - keyword
     - arguments
   * - ``design``
     - top module name, equal to the DEF's DESIGN
   * - ``lef``
     - technology LEF first, then cell and macro LEFs
   * - ``def``, ``verilog``
     - the routed block
   * - ``liberty``
     - corner (``slow`` or ``fast``), set (``RVT``, ``LVT``, ``SLVT`` or
       ``other``), files; ``other`` holds macros and any cell outside the
       three Vt sets
   * - ``spef``
     - corner, file
   * - ``extract``
     - corner, OpenRCX rules file, and the rules' corner (``max`` or ``min``)
       used when the route step extracts that corner
   * - ``rc``
     - a Tcl file of ``set_layer_rc`` and ``set_wire_rc`` commands used for
       the estimate on edited nets
   * - ``sdc``
     - mode name, SDC file; the first mode named is the functional mode
   * - ``option``
     - name and value, from the option table below

.. list-table::
   :header-rows: 1

   * - option
     - default
     - meaning
   * - ``hold_guard_ps``
     - 5
     - margin above zero that a fast-corner hold endpoint keeps after a move
   * - ``area_budget_pct``
     - 2.5
     - added cell area, in percent of the start, after which the engine adds
       no cell
   * - ``search_radius_um``
     - 20
     - largest distance from the target point at which a new cell is placed
   * - ``spare_tracks``
     - 2
     - free M2 and M3 tracks that a gcell and its neighbours must keep after a
       fix is placed there
   * - ``max_paths``
     - 20000
     - most paths exported for one scene and check
   * - ``dont_use``
     - empty
     - masters that the engine never places, as a Tcl list of glob patterns;
       give the flow's own list (for ASAP7 ``*x1p*_ASAP7* *xp*_ASAP7* SDF*
       ICG*``) so that the tool uses the cells the flow was allowed to use
   * - ``setup_trade_ps``
     - 5
     - slow-corner setup that a setup or electrical move may cost an endpoint
       below the smaller of zero and its start slack, never below the mode's
       starting WNS
   * - ``trade_ratio``
     - 0
     - with a value above 0, a setup move may take endpoints further below
       that floor, never below the mode's starting WNS, if its predicted slow
       TNS gain is at least this many times the sum of how far it takes them
       below; 0 turns the exception off
   * - ``side_slack_offsets``
     - 0
     - with 1, the fan-ins' slacks confirm a side way's distance in the
       arrival walk (engine guide, Propagation by arrival)
   * - ``clock_moves``
     - 0
     - with 1, the engine makes clock-arrival moves after its setup moves
   * - ``trace``
     - 0
     - with 1, the plan log gets one line for every candidate judged, with
       its outcome and the rule or bound that refused it

Snapshot
--------

A snapshot is a folder of tab-separated files. Each file begins with a format
line, ``#elster-eco-snapshot``, ``1`` and the file's kind separated by tabs,
followed by one header line of column names. Times are in ps, capacitance in
fF, distance in um and resistance in kohm. A flag is ``0`` or ``1``, and a
value that does not apply is ``-``. Instance and net names are written
exactly as the database stores them (``getName`` of the dbInst or dbNet, so a
flattened register keeps its escapes, as in ``u_sched.q_reg\[3\]``), and a
pin is ``INSTANCE/PIN`` or a port name. OpenSTA's commands accept these names
as they are.
Columns that repeat for each scene or corner carry its name after a dot, in
the order of ``scenes.tsv`` or of the corners in it.

A reader must reject a file with another format line, a missing column, a row
with the wrong number of fields or a number it cannot parse, naming the file
and the line.

``scenes.tsv``

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - scene
     - ``MODE.CORNER``
   * - mode, corner
     - the mode name and ``slow`` or ``fast``
   * - check
     - what the scene is judged for: ``setup`` (slow) or ``hold`` (fast)
   * - cell_early, cell_late, net_early, net_late
     - the SDC's derate factors for standard cells and nets (for example
       0.95 and 1.05)
   * - wns_setup, tns_setup, wns_hold, tns_hold
     - the scene's figures from the Tcl layer's timer

``libraries.tsv``: corner, set (``RVT``, ``LVT``, ``SLVT``, ``other``) and
path, one row for each Liberty file the block file names.

``layers.tsv``: layer, direction (``H`` or ``V``), pitch, and for each corner
``res.CORNER`` (kohm/um) and ``cap.CORNER`` (fF/um) from the ``rc`` file.

``masters.tsv``: master, width, height, site, class (the LEF class such as
``CORE`` or ``BLOCK``). ``master_pins.tsv``: master, pin, direction, layer,
and the rectangle ``xlo ylo xhi yhi`` relative to the origin in orientation
R0, one row for each shape. Both cover every master in the LEF files.

``cells.tsv``

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - instance, master
     - names
   * - x, y
     - lower-left origin of the placed cell
   * - orient
     - DEF orientation (``N``, ``FS`` and so on)
   * - status
     - ``PLACED``, ``FIXED`` or ``FIRM``
   * - dont_touch
     - set by ``set_dont_touch`` in any SDC or in the database
   * - kind
     - ``logic``, ``sequential``, ``clock`` (on the clock network), ``tap``,
       ``fill``, ``macro``, ``tie`` or ``port`` (port buffer)

``nets.tsv``

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - net
     - name
   * - driver
     - the driving pin or input port, or ``-``
   * - fanout
     - number of loads
   * - loads
     - the load pins and output ports, separated by spaces, taken from the
       database's connectivity and never from timing-graph fanout, because
       ASAP7 full and half adders have output-to-output arcs (OpenROAD pull
       request "Prevent hold repair from buffering internal output arcs")
   * - total_cap.CORNER, wire_cap.CORNER, wire_res.CORNER
     - from the corner's SPEF
   * - dont_touch, clock, special
     - flags; ``special`` marks supply and other special nets

``pins.tsv``

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - pin, instance, net
     - names; instance is ``-`` for a port
   * - direction
     - ``input``, ``output`` or ``inout``
   * - x, y
     - centre of the pin's first shape, or of the port
   * - endpoint
     - the pin ends a timing check (a register or macro data or enable
       input, an output port)
   * - clock
     - the pin is on the clock network
   * - setup_slack.SCENE, hold_slack.SCENE
     - worst slack of the paths through the pin
   * - setup_slack_rise.SCENE, setup_slack_fall.SCENE,
       hold_slack_rise.SCENE, hold_slack_fall.SCENE
     - optional: worst slack of the paths that rise or fall at the pin, as
       the timer's path iterator gives the edge there. Where either is
       given, setup_slack.SCENE or hold_slack.SCENE must equal the lower of
       those given. A snapshot has all four for every scene or none of them,
       and an edge without a value (``-``, or no columns) takes the pin's
       worst
   * - arrival_rise.SCENE, arrival_fall.SCENE
     - optional: the arrival at the pin, with derates, of the path that gives
       the edge's slack in the check the scene is judged for (column
       ``check`` of ``scenes.tsv``). That is the late arrival of the path
       behind setup_slack_EDGE.SCENE in a setup scene and the early arrival
       of the path behind hold_slack_EDGE.SCENE in a hold scene. Each value
       is given exactly where that edge slack is given. A snapshot with
       arrivals has both arrival columns for every scene, and the four edge
       slack columns as well
   * - slew.SCENE, max_slew.SCENE
     - worst transition at the pin and the limit that applies (Liberty or
       SDC, the tighter)
   * - cap.SCENE, max_cap.SCENE
     - for a driver, its load and the limit that applies

``paths.tsv`` holds, for every endpoint whose slack in a scene is below zero
(setup at the slow corner, hold at the fast corner) and for every fast-corner
setup and slow-corner hold endpoint below zero, the worst path, one row for
each pin on it from the launching clock pin to the endpoint.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - path
     - a number that groups the rows of one path
   * - scene, check
     - the scene and ``setup`` or ``hold``
   * - endpoint, slack
     - repeated on every row of the path
   * - point
     - the pin's place on the path, from 0
   * - pin, edge
     - the pin and ``r`` or ``f``
   * - arrival, delay
     - arrival time and the increment of the arc that ends at this pin
   * - slew, load
     - transition at the pin, and the load a driver pin sees (``-`` for an
       input)

``clock.tsv`` holds every pin on the clock network: the driver and input
pins of each clock cell, and the clock pin of each register and macro.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - pin, instance, net
     - names, as in ``pins.tsv``
   * - role
     - ``driver`` (a clock cell's output), ``input`` (a clock cell's input)
       or ``sink`` (a register's or macro's clock pin)
   * - root
     - the clock net at the top of the pin's tree: the net that a port or the
       last non-buffer clock cell (the clock mux, a gate) drives
   * - arrival_late.SCENE, arrival_early.SCENE
     - the latest and earliest arrival of the rising clock edge at the pin,
       with derates
   * - slew.SCENE
     - worst transition at the pin

``options.tsv``: option and value, one row for each option of the block file,
defaults included, and a row ``design`` with the block's design name.

``sites.tsv``: row, y, height, orient, site, site_width and a free interval
``x_lo x_hi``, one row for each interval. Filler cells count as free. Taps,
macros, placement blockages and macro halos never do.

``gcells.tsv``: col, row, ``x_lo y_lo x_hi y_hi``, and for each routing layer
``cap.LAYER`` and ``used.LAYER``, the tracks that the gcell offers and the
tracks that the routed wires take, counted from the wires and not from the
global router's guides.

Change list
-----------

A change list is a Tcl file that OpenROAD sources on a loaded block. It uses
only ``replace_cell``, ``odb::dbNet_create``, ``make_instance``,
``place_inst``, ``connect_pin`` and ``disconnect_pin``, always with explicit
names, masters,
locations and orientations, and every name is a braced Tcl word. The file
starts with two comment lines, and each change is a group of commands after a
``# change`` line that gives its number and its attributes as ``key=value``
words.

.. code-block:: tcl

   # elster-eco change list 1
   # design memctl round 1
   # change 3 kind=vt_swap purpose=setup target={u_sched/q_reg[3]/D} depends= area_um2=0
   replace_cell {u_sched/_1234_} NAND2x1_ASAP7_75t_L
   # change 4 kind=buffer purpose=hold target={ram_3/addr_in[2]} depends=3 area_um2=0.0875
   odb::dbNet_create [ord::get_db_block] {eco_r1_n4}
   make_instance {eco_r1_c4} BUFx2_ASAP7_75t_R
   place_inst -name {eco_r1_c4} -origin {41.580 118.260} -orientation R0 -status PLACED
   disconnect_pin {net_812} {ram_3/addr_in[2]}
   connect_pin {net_812} {eco_r1_c4/A}
   connect_pin {eco_r1_n4} {eco_r1_c4/Y}
   connect_pin {eco_r1_n4} {ram_3/addr_in[2]}

.. list-table::
   :header-rows: 1

   * - attribute
     - values
   * - kind
     - ``vt_swap``, ``resize``, ``buffer`` (load split), ``clone``, ``delay``
       (hold delay insertion), ``pin_swap`` (two like input pins of one cell
       trade nets), ``clock_tap``, ``clock_delay`` and ``clock_resize``
       (clock-arrival moves)
   * - purpose
     - ``setup``, ``hold``, ``slew``, ``cap``
   * - target
     - the endpoint or pin the change was made for
   * - depends
     - the changes, by number, that this one relies on through a net they
       created or setup room they made
   * - area_um2
     - added cell area, negative for a smaller cell

New cells are named ``eco_rROUND_cNUMBER`` and new nets ``eco_rROUND_nNUMBER``.
``place_inst -origin`` takes the origin of the master's own frame, as
OpenROAD defines it, so for a cell in orientation ``FS`` the origin is the
upper-left corner of its box and lies one row height above the DEF location
that ``cells.tsv`` gives. A new net is made with ``odb::dbNet_create`` because ``make_net`` in
this OpenROAD appends a number to the name it is given. A resized cell keeps
the lower-left corner of its box. For a cell in orientation ``FN`` or ``S``,
whose frame origin is on its right edge, the resize is followed by a
``place_inst`` that gives that corner again. The apply layer never legalizes, so the
placement after sourcing the file is exactly the one the file gives. A
withdrawn change is removed from the file together with its dependants.

A ``pin_swap`` change is four commands on two input pins of one
combinational cell whose Liberty function keeps its value when the two trade
nets: both pins are disconnected, and each is connected to the other's net.

.. code-block:: tcl

   # change 7 kind=pin_swap purpose=setup target={u_sched/q_reg[5]/D} depends= area_um2=0
   disconnect_pin {net_40} {u_sched/_2001_/A}
   disconnect_pin {net_41} {u_sched/_2001_/B}
   connect_pin {net_41} {u_sched/_2001_/A}
   connect_pin {net_40} {u_sched/_2001_/B}

A ``clock_tap`` change moves the clock pin of one register or macro to
another clock net of the same tree. A ``clock_delay`` change puts one buffer
between a sink's clock pin and its net, with its new net, as a ``delay``
change does on a data pin. A ``clock_resize`` change is a ``replace_cell`` of
a leaf clock buffer.

.. code-block:: tcl

   # change 12 kind=clock_tap purpose=setup target={g_wdb[3]/ce_in} depends= area_um2=0
   disconnect_pin {clknet_leaf_151} {u_sched.bank\[0\]\[13\]$_DFFE_PP_/CLK}
   connect_pin {clknet_5_15__leaf} {u_sched.bank\[0\]\[13\]$_DFFE_PP_/CLK}

``DIR/final/changes.tcl`` holds the accepted changes of every round up to the
round that is delivered, in order, with the changes withdrawn by any check or
route step removed. Of a round kept as its Vt swaps alone, only the swaps
that passed their own check stand. Sourcing it on the starting DEF must give the delivered
netlist and placement, and the judge checks this with ``elster-eco replay``.

Engine commands
---------------

The Tcl layer calls the engine twice in each round. You can call it yourself
on a saved snapshot.

.. code-block:: sh

   elster-eco-engine plan  --snapshot DIR --out DIR [--start DIR] [--round N] [--option NAME=VALUE ...]
   elster-eco-engine check --snapshot DIR --plan DIR --timing FILE --electrical FILE --out DIR [--pass N]

``plan`` reads the snapshot, its ``options.tsv`` (option and value, from the
block file's ``option`` lines) and every Liberty file that ``libraries.tsv``
names. ``--start`` names the first round's snapshot, whose slacks are the start
slacks of the acceptance rules and whose cell area is the base of the area
budget; it defaults to ``--snapshot``. ``--round`` numbers the new cells and
nets. ``--option`` overrides a value of ``options.tsv``. It writes
``changes.tcl``, ``predicted.tsv`` (endpoint, then ``setup_slack.SCENE`` and
``hold_slack.SCENE`` before and after, for every endpoint that a change
reaches), ``report.tsv`` with the violations that the plan does not fix,
``summary.tsv`` (scene, check, predicted WNS, TNS and violation count before
and after) and ``plan.log``.

``check`` reads the plan folder and the re-timed ``timing.tsv`` and
``electrical.tsv``, and writes ``withdrawn.tsv`` (change, the pin and scene
that caused the withdrawal, the bound and the re-timed value, and ``dependant``
for a change withdrawn with another) and the reduced ``changes.tcl``. A pass
that withdraws nothing writes the change list unchanged and an empty
``withdrawn.tsv`` with its header.

Check loop
----------

After a change list is applied, the Tcl layer re-times the block, with the
starting SPEF on untouched nets and the ``rc`` estimate on edited ones, and
writes ``timing.tsv``: pin, then ``setup_slack.SCENE`` and
``hold_slack.SCENE`` for every endpoint, and ``electrical.tsv``: pin, scene,
kind (``slew`` or ``cap``), value and limit for every violation. The engine's
``check`` command withdraws every change whose predicted region holds an
endpoint or pin that now breaks the change's bound, together with its
dependants, and writes the reduced change list. The loop repeats until a pass
withdraws nothing. After two passes a whole dependent group is withdrawn at
once.

Engine acceptance rules
-----------------------

The engine predicts, for every candidate, the slack change in all four scenes
on every pin it can reach, and accepts it only if all of these hold in the
prediction:

* no slew or capacitance limit is newly broken;
* every fast-corner hold endpoint stays at or above the hold guard, or at or
  above its slack before the move where that is already lower;
* every fast-corner setup endpoint stays at or above the smaller of zero and
  its start slack;
* every slow-corner hold endpoint stays at or above the smaller of zero and
  its start slack. The slow-corner value is the better of two lower bounds:
  the slow prediction, and the start slack less a ratio times what the fast
  corner of the same mode has lost since the start. The ratio is the larger
  of three and the move's own slow loss over its fast loss at that endpoint.
  Where the move lowers the slow prediction and leaves fast hold where it
  was, the two corners bind on different paths, and the slow prediction
  alone counts. A clock-arrival move is always judged by the slow prediction
  alone;
* every slow-corner setup endpoint stays at or above its mode's starting WNS;
* a setup or electrical move lowers no slow-corner setup endpoint more than
  ``setup_trade_ps`` below the smaller of zero and its start slack, and a
  setup move must raise the predicted slow-corner TNS summed over both modes,
  except in the cone pass, and a repeater or a clone beside its original for
  the critical load alone, which reroutes a long net, must raise it by at
  least 5 ps. With ``trade_ratio`` above 0, a setup move may still take
  endpoints below that floor, down to the mode's starting WNS, when its
  predicted slow-corner TNS gain is at least ``trade_ratio`` times the sum of
  how far it takes them below the floor;
* a hold move spends only positive setup room, so every slow-corner setup
  endpoint stays at or above the smaller of zero and its slack before the
  move.

Clock-arrival moves follow the same rules as any other setup move. In
addition:

* a move changes only a clock net below the clock mux and its own root, and
  never a dont-touch cell or net, the root net, the clock mux or the nets on
  either side of it;
* a ``clock_tap`` takes a sink from its leaf net to the net that drives the
  leaf buffer (one level up) or to another leaf net driven from that same
  net (its own level), never leaves a leaf buffer without a load, and
  reaches the new net within ``search_radius_um`` of the sink's clock pin;
* a ``clock_delay`` goes in front of one sink only, and a ``clock_resize``
  keeps a leaf buffer in its family and only where every pin shape of the
  buffer stays in place;
* the transition at every clock pin that the move changes stays within the
  limit at that pin in every scene;
* the prediction shifts every path launched at a moved sink by the change in
  its late arrival (setup) and early arrival (hold), and every check captured
  there the other way, in each scene with its own change, and it shifts every
  sink below a net whose load changes by that net's change in delay.

Violations are worked in the order electrical, setup, hold, because hold fixes
need the setup room that the earlier moves make. A cone pass then speeds the
whole fan-in of the setup violations left. It takes every cell that drives a
pin with negative slow-corner setup slack and judges its faster Vt variants,
its next two sizes and its like-pin swaps on the predicted state at the start
of the pass. Moves that raise the slow TNS by at least 1 ps (5 ps for a
like-pin swap, whose two nets are rerouted) go first, by gain, and then Vt swaps
of logic cells without a gain of their own, worst slack first,
because where paths run side by side only the last swap shows the gain of
them all. Each cell takes one move. Such a swap slows nothing but its
drivers, through its larger input capacitance, so its setup losses are left
to the check's re-time. A register must show its own gain, because its
faster variant can have the longer setup time. The fast-corner hold losses of every move, and the setup losses of a
resize or a like-pin swap, are summed per endpoint and may not exceed what the rules above leave
that endpoint at the start of the pass. The engine never edits a
clock net or a clock cell except by a clock-arrival move, and never a macro,
a tap, a filler or a dont-touch cell or net, and stops adding cells when the added area reaches ``area_budget_pct``.

Report
------

``report.tsv`` has one row for every violation left in the delivered block, by
the tool's own timer, in every scene.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - scene, check
     - the scene and ``setup``, ``hold``, ``slew`` or ``cap``
   * - object
     - the endpoint or pin
   * - start, final
     - slack (or value over the limit) at the start and in the delivered
       round
   * - reason
     - one reason from the table below
   * - detail
     - the figures behind the reason, for example the needed delay, the
       setup room and the limiting scene

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - ``hold_setup_conflict``
     - no insertion point or side branch has the slow-corner room that the
       needed delay costs, even after the setup speed-up
   * - ``no_room``
     - no usable site with spare tracks lies within the search radius
   * - ``dont_touch``
     - every move would touch a dont-touch cell or net
   * - ``area_budget``
     - the area budget was spent
   * - ``macro_pin``
     - the violation is on a macro pin that no move can reach
   * - ``clock_network``
     - the violation is on the clock network, which the tool never edits
   * - ``no_legal_move``
     - no candidate passed the acceptance rules
   * - ``not_realised``
     - a change was predicted to fix it but the re-timed or routed block
       still fails, and no later round fixed it; also a change made for it
       was left out when its round was kept as its Vt swaps alone (the
       detail names the change)

``report.txt`` gives the same per scene as counts by reason, with each
round's WNS, TNS and violation counts and each step's run time.

Output folder
-------------

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - ``DIR/roundN/snapshot``
     - the round's snapshot
   * - ``DIR/roundN/plan``
     - ``changes.tcl``, ``predicted.tsv``, ``report.tsv``, ``plan.log``
   * - ``DIR/roundN/check``
     - each pass's ``timing.tsv``, ``electrical.tsv`` and ``withdrawn.tsv``
   * - ``DIR/roundN/route``
     - the routed round: ``DESIGN.odb``, ``DESIGN.def``, ``DESIGN.v``,
       ``slow.spef``, ``fast.spef``, ``changes.tcl`` after the route's
       withdrawals, ``figures.tsv``
   * - ``DIR/roundNu``
     - a routed round's Vt swaps alone on the round's input: ``plan`` (the
       kept swaps, their bounds and the report rows of the changes left out),
       ``check``, ``route`` as above with the input's SPEF, and
       ``unrouted.log``
   * - ``DIR/roundNr``
     - the routed round, moved here when its swaps alone were better and
       took the name ``DIR/roundN``
   * - ``DIR/final``
     - the best round's block, the cumulative ``changes.tcl``, ``report.tsv``,
       ``report.txt`` and a block file that describes the result

Bars
----

The bars are measured by the judge, never by the tool's own timer: signoff's
checks and a measure script in a fresh ``sta`` process on signoff's extracted
parasitics and final netlist.

.. list-table::
   :header-rows: 1

   * - bar
     - measured in
     - met when
   * - hold
     - fast corner, both modes
     - no endpoint below zero, apart from listed cases shown to be unfixable
   * - slew and capacitance
     - both corners, both modes
     - no pin over its Liberty or SDC limit
   * - setup TNS
     - slow corner, summed over both modes
     - at most 20% of the start
   * - setup WNS
     - slow corner, each mode
     - no endpoint below that mode's starting WNS
   * - other violations
     - router and DRC markers, fast-corner setup, slow-corner hold, pulse
       width, fanout
     - no worse than a rerun with no edits
   * - area
     - standard-cell area without fill and taps
     - at most 3% above the start
   * - legality
     - placement, opens, shorts, equivalence, dont-touch, change-list replay
     - clean, proved, dont-touch objects identical, replay equal

The judge also holds the delivered ``report.tsv`` against its measure
(``tcl/judge/report_check.tcl``). Every row must name a violation that the
measure shows in the same scene and check, and its ``final`` value must lie
within 1 ps of the measure's for setup, hold and slew and within 0.5 fF for
capacitance. A setup or hold row just below zero whose endpoint the measure
puts at or above zero counts as met when the two lie within that 1 ps. A
slow-corner hold value may lie below the measure's by any
amount, because the tool's timer is pessimistic there (Export and re-time,
section Loading both modes and both corners). Every violation that the
measure shows in setup at the slow corner, hold at the fast corner, and slew
and capacitance in every scene must have a row. Names are compared with every
backslash removed, and a row whose object is no pin or port of signoff's
netlist stops the check. The judge's table lists the mismatches as ``report
rows against the judge``, which is met at zero.

Hold fixes against setup room
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tcl/judge/hold_trades.tcl`` shows what each hold fix cost at the slow
corner. You run it with tclsh after the judge:

.. code-block:: text

   hold_trades.tcl START_MEASURE RESULT_MEASURE START_CELLS CHANGES REPORT OUT

``START_MEASURE`` and ``RESULT_MEASURE`` are the measure folders of the
start and the result. Each holds one folder per scene, named ``MODE.fast``
or ``MODE.slow``, with ``hold.tsv`` (columns ``endpoint`` and ``slack_ps``
among others) in each fast scene, and ``setup_slack.tsv`` at the top, which
has an ``endpoint`` column and one slack column per slow scene.
``START_CELLS`` is the ``cells.tsv`` of the round-one snapshot,
``CHANGES`` the delivered change list and ``REPORT`` the delivered
``report.tsv``.

An endpoint enters the table when its hold slack is below zero in some fast
scene of the start. Its scene is the one where that slack is lowest. For
every slow scene the table gives the endpoint's setup slack at the start and
in the result, and the endpoint has spent room in that scene's mode when its
slack fell by more than 0.5 ps. The count of broken slacks adds one for
each slow scene where the slack was at or above zero at the start, is below
zero in the result and fell by more than 0.5 ps.

The change list's hold changes are taken by their target. A ``delay``
change counts as a delay chain. A ``vt_swap`` or ``resize`` to a master of
slower threshold voltage (RVT slower than LVT, LVT slower than SLVT) than
the cell had at the start counts as a slower cell on the hold path, and any
other as a setup speed-up. An endpoint is resolved, in this order of
precedence, as ``reported REASON`` when the report has a hold row on it,
``left below zero without a row`` when its result slack in its scene is
still below zero, by the kinds of hold change made for it (``delay chain``,
``slower Vt on the hold path`` and ``setup speed-up``, in that order,
joined with ``and``), or by ``other changes``.

The script writes ``OUT`` as a table with one row per endpoint, sorted by
name, with the columns ``endpoint``, ``scene``, ``hold_start``,
``hold_result``, ``setup_room_SCENES`` (``before>after`` per slow scene),
``room_spent_in`` (modes joined with commas, or ``-``), ``delays``,
``slower``, ``speedups`` and ``resolved``, with every slack as the measure
wrote it, and prints the counts. It stops with exit code 2 and a message
naming the file when an input is missing, when a table lacks a column it
needs or a row has more or fewer fields than its header, when a slack is
not a number, when the report does not begin with the columns ``scene``,
``check``, ``object``, ``start``, ``final`` and ``reason`` or a report row
has fewer than six fields, when an endpoint of the table has no row in
the start's or the result's ``setup_slack.tsv``, when a hold change names a cell that
``START_CELLS`` does not list, and when a master has no Vt suffix. A
measure folder without a fast or a slow scene, and two measure folders with
different scenes, stop it the same way.
