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

The block file names the routed DEF and Verilog, SPEF for each corner, the
Liberty sets, the extraction rules, the rc file and one SDC for each mode. Its
format is given in the specification, section Block file. ``run`` does at
most ``--rounds`` rounds (1 to 3, default 3). ``export`` loads and checks the
block and writes one snapshot to ``DIR/snapshot``. ``replay`` sources a change
list on the block's DEF and writes the DEF, the Verilog, ``placement.tsv`` and
``connectivity.tsv`` to ``DIR``, without routing.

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
arrives about one buffer delay earlier, or to a sibling leaf net with a later
arrival. Such a ``clock_tap`` adds no cell. It never touches a clock root,
the clock mux or the nets on either side of it, a dont-touch cell or net, or
a leaf buffer's last load, and it must keep every hold, transition and setup
bound in all four scenes. The snapshot's ``clock.tsv`` gives the arrivals it
is judged on. In the check step an edited clock net keeps its extracted
parasitics, and the moved pin is timed without a wire until the route.
The moves are off by default. Turn them on with ``option clock_moves 1`` in
the block file. On the full-size memory controller they starved the cone
pass that follows them and left a worse result than the engine without them
(README, known issues), so try them on your block against a run without.
Note that the judge's frozen check then no longer compares the clock tree
(signoff/memctl.toml says why).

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
round's block. Signal routing uses the layers from the lowest to the highest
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
     - no slow-corner WNS below the start's (or below zero) in either mode
   * - other
     - the fast-corner setup TNS and slow-corner hold TNS are no worse than
       the start's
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

To see why a violation was left, add ``option trace 1`` to the block file
and run the tool again. The plan log of each round
(``roundN/plan/plan.log``) then has one line for every candidate the engine
judged, with its kind, cell or net, and either ``ok`` with its predicted TNS
gain or the rule that refused it and the bound it broke, for example
``setup at ... in func.slow: -45.86 against -44.95``.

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
