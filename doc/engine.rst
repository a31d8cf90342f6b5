elster-eco engine
=================

The engine ``elster-eco-engine`` makes every decision of an ECO round. It
reads one snapshot of the routed block and the Liberty files that the
snapshot names, predicts the effect of each candidate change in all four
scenes, and keeps only the changes that pass the acceptance rules of the
specification (section Engine acceptance rules). You normally never call it
yourself, because the Tcl layer calls ``plan`` and ``check`` in each round,
but you can run it on a saved snapshot to see what it would do and why it
left a violation.

Running a plan
--------------

.. code-block:: sh

   elster-eco-engine plan --snapshot run/round1/snapshot --out /tmp/plan1
   elster-eco-engine plan --snapshot run/round2/snapshot --start run/round1/snapshot \
       --round 2 --out /tmp/plan2 --option area_budget_pct=1.5

``--start`` gives the slacks that the acceptance rules compare against and
the area that the budget is counted from. Leave it out in the first round.
``--option`` overrides one value of ``options.tsv`` for this call only. The
command prints each step with its run time, and exits with 0 when it wrote a
plan, 2 on bad input (the message names the file and the object, and only
``error.txt`` is written to the output folder), and 1 when a step failed
after the input was accepted.

The plan folder contains these files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``changes.tcl``
     - the change list, in the format of the specification (section Change
       list)
   * - ``regions.tsv``
     - the bounds each change was accepted on, read by ``check``
   * - ``predicted.tsv``
     - every endpoint a change reaches, with its slacks before and after
   * - ``report.tsv``
     - one row for every violation the plan leaves, with its reason
   * - ``summary.tsv``
     - WNS, TNS and violation count of each scene and check, before and
       after the plan
   * - ``report.txt``
     - the same as counts by reason, with the changes by kind, the area and
       the run time of each step
   * - ``plan.log``
     - every accepted change with its figures, and each phase's run time

The design name on the change list's second line is taken from a ``design``
row of ``options.tsv``. Without that row the list is written for ``block``.

Running a check
---------------

.. code-block:: sh

   elster-eco-engine check --snapshot run/round1/snapshot --plan run/round1/plan \
       --timing pass1/timing.tsv --electrical pass1/electrical.tsv --out pass1 --pass 1

``check`` compares the re-timed slacks, slews and loads with the bounds in the
plan's ``regions.tsv`` and withdraws every change whose bound broke, with its
dependants. It writes ``withdrawn.tsv``, the reduced ``changes.tcl`` and
``regions.tsv``, and ``check.log`` to the output folder, which then serves as
the plan folder of the next pass. The exit codes are those of ``plan``.

Order of work
-------------

Violations are worked in four phases, always in this order:

1. electrical: every net with a slew or capacitance violation, the worst
   ratio of value to limit first;
2. setup: every endpoint below zero setup slack, the worst first;
3. hold: every endpoint below zero hold slack, the worst first;
4. setup cone: every cell on a violating slow-corner setup path at once.

Hold comes last because a hold fix costs slow-corner delay, and it may spend
only the positive setup room that is left after the electrical and setup
moves. Within a phase the engine takes one violation at a time, builds its
candidates, judges all of them and accepts the best one. It repeats this
until the violation is predicted fixed or no candidate passes. Every accepted
change becomes part of the predicted state, so the next candidate is judged
on the block with all earlier changes applied.

The setup phase works on each endpoint's listed path, which it takes from the
snapshot and never traces again. On a block whose violations share one deep
fan-in, speeding the listed path only exposes the next path beside it, and a
swap on one of several paths that run side by side gains nothing alone. The
cone pass handles that. It judges every cell that drives a pin below zero
slow-corner setup slack (its faster Vt variants, its next two sizes and its like-pin swaps) on the
predicted state at the start of the pass, takes the moves that gain at least
1 ps of slow TNS by gain, and then the Vt swaps of logic cells that gain
nothing alone, worst slack first. A register is swapped only for a gain of
its own, because the SLVT DFFHQx4 has the longer setup time for a falling D.

Like-pin swaps are tried in the cone pass only. A swap moves a short path
to a faster pin as often as a long one, and taken one by one in the setup
phase, swaps spent the fast hold room of registers with wide fan-in cones
down to the hold guard. In a round-one plan on the full-size memory
controller's start (the round-one snapshot of runs/memctl-cone2), the cone
pass then passed 186 of 37,464 candidates, against 7,302 of 20,181 without
swaps, because nearly every move in those cones lowered that room further.
In the cone pass their hold losses are summed per endpoint with the others,
and a swap must gain at least 5 ps of slow TNS, because both of its nets are
rerouted (see Slack prediction). The held ECO route reroutes a net whole, and
a long or shared net can come back heavier. In round 3 of
runs/memctl-pinswap a swap on an OR4 rerouted a net of three loads from
7.0 fF to 11.3 fF, and the worst endpoints' paths were 12 ps later at that
gate. Over the round the routed figures lay 1,738 ps per mode below the
check's. A swap therefore trades only nets of at most two loads and 3 fF of
wire.

A cell takes one move. Moves are not judged again after
each commit, because every commit adds the worst case of its prediction to
the predicted state, and after a few hundred of them that state is far below
the block's. Instead each move's fast-corner hold losses, and a resize's
setup losses, are summed per endpoint against what the acceptance rules left
that endpoint at the start of the pass. A swap toward a faster Vt slows only
its drivers, by the larger input capacitance of the faster variant, so its
setup losses are not summed. The check's re-time withdraws any move whose
bound the block breaks.

The predicted figures of a plan with a large cone pass are therefore far
below what the check's re-time finds. On the full-size memory controller's
start, a round-one plan took 5,226 cone moves and predicted a slow TNS of
-29,440 ps per mode, where OpenSTA gave -4,677 ps with the plan's cell swaps
(runs/memctl-cone, section Cone pass).

Moves
-----

.. list-table::
   :header-rows: 1

   * - move
     - kind
     - used for
     - candidates
     - cost
   * - Vt swap toward SLVT
     - ``vt_swap``
     - setup
     - the eight cells of the worst listed path with the largest arc delay
       and the register that captures it, each to every faster Vt (a faster
       register also has a shorter setup time)
     - no area, less hold slack
   * - upsizing
     - ``resize``
     - setup, slew, capacitance
     - the next two drives (three for an electrical fix) of the same family
       and Vt; for setup, of the eight cells of the path with the largest
       arc delay
     - free sites on the right of the cell
   * - load split
     - ``buffer``
     - slew, capacitance, setup
     - for an electrical fix, the farther half of the loads behind an RVT
       buffer up to x8, and clusters of loads around the farthest one that
       fill 70%, 45% and 25% of the load the buffer may drive (see
       Electrical splits); for setup, every load of a critical net except the
       next pin of the path, and separately only those of them with positive
       setup slack, behind each of the two smallest RVT buffers up to x4
       that can drive them
     - a new cell and net
   * - repeater
     - ``buffer``
     - setup
     - on a path stage whose net has at least 3 fF of wire at the slow
       corner, the next pin of the path alone behind the smallest SLVT
       buffer of drive 4 or more and that of drive 6 or more that can drive
       it; beside
       the driver when the pin is the net's only load, half way to it
       otherwise
     - a new cell and net, the repeater's own delay on the path; it must
       gain at least 5 ps of slow TNS, because it reroutes a long net
   * - driver clone
     - ``clone``
     - slew, capacitance, setup
     - a copy of a combinational driver with one output, taking the farther
       half of the loads; for setup also every load but the next pin of the
       path, and those of them with positive setup slack, and on a net
       with at least 3 fF of wire the next pin of the path alone, from an
       SLVT clone beside the driver whose input nets are as short as those
       of a like-pin swap, for a gain of at least 5 ps. A driver whose master is in ``dont_use`` is
       copied as the next usable drive of its family
     - a new cell and net, more load on the driver's inputs
   * - like-pin swap
     - ``pin_swap``
     - setup
     - in the cone pass only, every pair of like input pins of a
       combinational cell with one output on a violating slow-corner path,
       where one of the two carries such a path; the pair must have the same
       arc sense, and both nets must be editable, with at most two loads and
       3 fF of wire each
     - no area, a reroute of both nets, less hold slack on the signal that
       moves to the faster pin
   * - Vt swap toward RVT, downsizing
     - ``vt_swap``, ``resize``
     - hold
     - every cell of the worst hold path, to each slower Vt and one drive
       smaller
     - no area or less, less setup slack
   * - delay insertion
     - ``delay``
     - hold
     - a chain of buffers in front of the endpoint or of another input pin
       of the hold path
     - new cells and nets, slow-corner delay

A candidate is judged by the prediction in every scene. Among the candidates
that pass, the electrical phase takes the largest reduction of the net's
worst violation, the setup phase the largest gain of slow-corner TNS summed
over both modes (a move that adds area counts half), and the hold phase the
largest gain of hold slack at the endpoint.

New masters never match a pattern of the ``dont_use`` option and never come
from a clock-only family such as the CK cells. Give ``dont_use`` the flow's
own list, because without it the engine also places the fractional drives
(``HB1xp67``, ``NAND2xp5``) that the ASAP7 flow keeps out for their poor pin
access. With the flow's list every ``HB*xp67`` cell is excluded, so the delay
cells are ``BUFx2`` to ``BUFx4f`` of each Vt. A cell that the start already
uses with a ``dont_use`` master is still swapped and resized, but only to
usable masters.

Electrical splits
-----------------

A net with a slew or capacitance violation is worked up to 16 times in a
row. Each time the engine judges an upsizing of the driver, a clone of it
and load splits, and takes the candidate that lowers the net's worst
violation the most, until the net is clean or no candidate lowers it.

A load split moves either the farther half of the net's movable loads or
one cluster of them. A cluster starts at the load farthest from the driver
and takes the loads nearest to it in turn while their pin capacitance plus
the star wire from their centre (the layer capacitance of the lowest routing
layers, times 1.3 for detour) stays within 70%, 45% or 25% of the load that
the new buffer may drive. That load is the smaller of the buffer's own
Liberty limit and the limit at the net's driver in the slow scenes, which
carries the SDC's ``set_max_capacitance``, and the same limit is given to
the new buffer's output in the prediction. A net of 60 loads under a 20 fF
limit is therefore split in several clusters, each behind its own buffer,
while half of the loads behind one buffer would put that buffer over the
limit. The net that the electrical phase split may be split again within
the round, and each split depends on the one before.

A split speeds up the loads that stay on the driver, which costs hold on
their short paths. Where any load of the net has fast hold slack less than
60 ps above the guard, the loads are also grouped from the most critical
one, nearest first or by slack, so that those loads go behind the buffer.
A load that stays loses the speed-up of the driver's arc and of its own
wire, and the wire's part is bounded by the delay that the wire had (section
Slack prediction). Without that bound, the reset net ``u_memctl.core_reset_n``
of the reduced memory controller (56 loads and 6.25 kohm of extracted
resistance in the electrical test's round-one snapshot) charged each kept
load with the resistance times the whole load change, over 100 ps of fast
hold for a cluster of 20 fF, and every split after the first was refused at
the removal checks of the loads near the driver.

One cluster can take less load off the driver than the estimate's own
error, so the net is cleared in steps. A step is taken when it takes at
least 1 fF off the driver's predicted load and leaves the net's worst
violation no more than 2% above what it was, and a pin of the net already
over its slew limit when the round began is held to 2% above that slew,
not to its value after the last step. The same 2% applies to the input of a
split's new buffer, which stands at the centre of loads that had that slew.
The driver's wire after a split is estimated from the extracted wire, scaled
by the rectilinear spanning tree of the driver and the loads it keeps
against that of the net before the round, with a 15% margin; from below, it
is bounded by two thirds of that spanning tree, since a rectilinear Steiner
tree is never shorter. Nets of more than 400 loads keep the star estimate.

Clock-arrival moves
-------------------

Where the data paths have no faster cell left, a setup violation can often be
fixed by clocking its launching register earlier or its capturing register
later. The plan has three such moves, taken after the setup moves and before
the hold step, on the predicted state that the setup moves leave. This engine
builds ``clock_tap`` only; ``clock_delay`` and ``clock_resize`` are specified
but not yet made (section What is left out). The moves are made only with the block
option ``clock_moves`` set to 1.

.. list-table::
   :header-rows: 1

   * - move
     - change
     - effect at the sink
   * - ``clock_tap``
     - the sink's clock pin moves to the net that drives its leaf buffer, or
       to another leaf net driven from that net
     - earlier (one level up, a buffer delay less) or later or earlier (a
       sibling leaf)
   * - ``clock_delay``
     - a buffer in front of one sink's clock pin
     - later
   * - ``clock_resize``
     - a leaf clock buffer resized within its family
     - earlier or later at every sink of that buffer

The candidates come from the slow-corner setup violations left. For the
worst path of each, the engine tries to clock the launching sink earlier
(``clock_tap`` one level up, or to an earlier sibling leaf) and the capturing
sink later (``clock_tap`` to a later sibling leaf). It judges every candidate
once, then takes them best gain first. A gain judged before the last accepted
move is judged again, and the move is taken only while it still beats the
next candidate's older figure and gains at least 1 ps of slow TNS summed over
both modes. Each sink moves once in a round. Slow-corner hold is judged by
the slow prediction alone for a clock move, because the fast corner does not
follow its arrivals.

The new arrival at a moved sink is predicted from ``clock.tsv``. For a
``clock_tap`` it is the arrival at the nearest pin of the new net, plus the
Elmore delay of a straight wire from there to the sink on the clock layer's
rc, plus the new net's driver delay change for its added load; the sink's
clock transition is that pin's transition, degraded along the wire. The old
net's driver gets faster by the load it loses. A ``clock_delay`` adds the
buffer's delay at the sink's pin load and the wire to it. The change in late
and early arrival in each scene is then applied as in the specification
(section Engine acceptance rules): every path launched at the sink moves by
it, every check captured there moves the other way, and the sink's own
clock-to-output delay follows its new clock transition. Every other sink
below a net whose load changed moves by that net's delay change, which is
usually well below a picosecond.

A clock pin keeps the clock's own checks, so a move that would leave any
clock pin's transition above its limit, or a leaf buffer without a load, is
refused. The tree above the leaf nets is never changed, so the route step
reroutes only the two nets a ``clock_tap`` touches (or the one net and the new
net of a ``clock_delay``), on the clock layers, with every other net held.

Acceptance rules
----------------

Each rule applies to the predicted value of every pin the move reaches. A
value that already breaks its bound before the move only has to get no worse.

.. list-table::
   :header-rows: 1

   * - check
     - scenes
     - the move is refused when
   * - slew, capacitance
     - all
     - a pin goes over its limit, or a pin already over it gets worse
   * - hold
     - fast corner
     - an endpoint falls below the hold guard (``hold_guard_ps``), or below
       its slack before the move where that is already lower
   * - hold
     - slow corner
     - an endpoint falls below the smaller of zero and its start slack, where
       the value is the better of the slow prediction and the start slack
       less a ratio times the fast corner's loss since the start in the same
       mode (the larger of three and the move's own slow loss over its fast
       loss); a move that lowers slow hold and leaves fast hold is judged by
       the slow prediction alone
   * - setup
     - fast corner
     - an endpoint falls below the smaller of zero and its start slack
   * - setup
     - slow corner
     - an endpoint falls below its mode's starting WNS
   * - setup, electrical and setup moves
     - slow corner
     - an endpoint falls more than ``setup_trade_ps`` below the smaller of
       zero and its start slack (with ``trade_ratio`` above 0, a setup move
       may go further, down to the starting WNS, if its TNS gain is at least
       ``trade_ratio`` times the sum of its losses below those floors), or
       (setup moves outside the cone pass) the slow-corner TNS summed over
       both modes does not rise
   * - setup, hold moves
     - slow corner
     - an endpoint falls below the smaller of zero and its slack before the
       move, so a hold move spends only positive room

The start slack is the slack in the ``--start`` snapshot. A pin that is new
since the start uses its slack in the current snapshot.

Hold fixes and hold-setup conflicts
-----------------------------------

For each hold endpoint the engine first tries the moves that cost no area:
Vt swaps back toward RVT and downsizing on the worst hold path. It then
inserts delay.

A delay cell gives less at the fast corner than it costs at the slow one, and
cells come in whole units, so the engine costs every insertion as a whole
chain. Each usable buffer and HB cell of every Vt is given a fast-corner
gain (its smaller arc delay at the fast corner with the fast scenes' early
derate) and a slow-corner cost (its larger arc delay at the slow corner with
the slow scenes' late derate), both at a nominal input slew and a load of
its own input plus 0.3 fF. The cheapest chain of up to eight cells whose
gains add up to the need (the hold guard minus the worst fast-corner slack)
is found by dynamic programming in 0.1 ps steps, so a cheap cell ranked by
cost per picosecond is preferred until a smaller one finishes the need.

Every input pin of the hold path is an insertion point, from the endpoint
back to the launching flop. A delay there also delays every setup path
through the pin, so a point passes only if its own setup room, the smallest
setup slack through the pin over both slow scenes, covers the chain's cost.
Points that pass are judged by the prediction, the shortest chain first and
then the point with the most room left after the chain. A side branch before
the short and long paths join usually has more room than the endpoint, so it
is used first and the endpoint keeps the room that its own setup path needs.
The first point whose prediction brings the endpoint to the hold guard is
taken. When none does, the one that comes closest is taken, because a point
on one branch gains only up to the endpoint's other short paths.

The chain is costed at a nominal transition and load. When the prediction
leaves the endpoint short of the hold guard, a chain for the need plus the
shortfall is costed and judged at the same point, up to three times, as long
as the point's room covers it and the longer chain brings the endpoint at
least 0.5 ps closer.

An endpoint is worked with up to four insertions in a row. A pin of the hold
path that an earlier delay chain of the same round moved stays an insertion
point, on the net that the chain's last cell now drives, and a further chain
there goes between that cell and the pin. Its room is the pin's setup slack
after the earlier chain, and it depends on that chain. Without this, an
SRAM write-data input whose path has two nets takes one chain on each and
stops a few picoseconds short, because both of its path's nets have been
split. Such a point on an earlier chain's net does not count when the
engine decides whether the endpoint is a conflict, and it is never the
closest point below, since a chain that has stopped gaining there shows
nothing about the room on the path's own nets.

When no point on the path's own nets passes, or every point that passed was
refused by a slow-corner setup rule, the endpoint is a hold-setup conflict.
The engine then takes the point on the path's own nets that came closest, follows the worst setup path through it in the
limiting slow scene (back to its startpoint by the worst input slack and on
to its endpoint by the worst load slack), and swaps up to four cells of that
path that are not on the hold path toward SLVT. These swaps are hold moves
(``purpose=hold``), and each must raise the predicted setup room of the
insertion point over both slow scenes. The prediction of a swap walks the
whole changed cone for this, without the cut-off at safe slack. The insertion
is then tried again, and depends on the swaps. If it still fails, the
endpoint is reported as ``hold_setup_conflict`` with the needed delay, the
best point, its cost, its room and the limiting scene.

The swaps raise the room only where the point's other paths are provably
better (section Slack prediction). Because the snapshot lists no path for an
endpoint that meets setup, the traced path is the engine's own guess, and a
swap off the real worst path through the point gives no room and is not
taken.

Placement
---------

The site map starts from the free intervals of ``sites.tsv``. A new cell (or a
chain of cells, which abut in one interval) goes to the nearest site-aligned
position whose centre is within ``search_radius_um`` of the target point,
measured as Manhattan distance. The target is the pin in front of which a
delay chain goes, the centre of the moved loads for a buffer or clone, the
midpoint between driver and load for a buffer that takes one load, and the
driver's output pin for a repeater on a net with one load and for a clone that
takes the critical load alone. Every
free interval in reach is tried in each gcell column it crosses, nearest
first.

New cells take the orientation of their row. ``place_inst -origin`` places
the origin of the master's own frame, so a cell in an FS row (``MX``) is given
the upper-left corner of its box, not the lower-left one.

A position is usable only where routing stays possible. Its gcell must keep
``spare_tracks`` free M2 tracks and M3 tracks after every fix already placed
there, counting one track on each layer for every new pin, and each of its
four neighbours must keep ``spare_tracks`` as it is. A layer with no capacity
in a neighbour, such as over a macro, is not counted. This is a filter, not a
ranking: the nearest usable position wins. A fix that finds none is refused
with ``no_room``.

A resized cell keeps its origin and grows into free sites on its right, so
no other cell moves. ``replace_cell`` keeps the origin of the master's frame,
which for a cell in orientation FN or S lies on its right edge, so such a
cell would grow to the left. Its change therefore gives a ``place_inst``
after the ``replace_cell`` that puts the lower-left corner back. Sites that a
smaller cell frees go back to the map. A
cell with a pin on a clock or dont-touch net is resized only where that pin's
shapes, placed with the cell's orientation, stay exactly where they were. The
same test is applied to Vt swaps, which share the layout.

Protected objects
-----------------

The engine never edits a clock net, a clock cell (``kind`` clock), a macro, a
tap, a filler, a tie cell or a dont-touch cell or net. In practice this means:

* only ``logic``, ``sequential`` and ``port`` cells are swapped, resized or
  cloned;
* loads are moved only off nets that are neither clock, dont-touch nor
  special, and only load pins of editable cells are moved;
* a clone is made only when every input net of the driver is editable,
  because the clone connects to them;
* a flop keeps its clock pin shape through the resize rule above.

Area budget
-----------

The base is the standard-cell area of the ``--start`` snapshot without
fillers, taps and macros, from the Liberty areas. Changes of earlier rounds
count against the budget as the growth of the current snapshot over that
base. A move that adds area is refused once the total would pass
``area_budget_pct`` of the base, and a move that frees area gives it back.
The default of 2.5% leaves a reserve below the 3% bar for later rounds.

Dependencies and regions
------------------------

Every change lists in ``depends`` the earlier changes it relies on:

* a change to a cell that an earlier change swapped or resized, or on a net
  that an earlier change split;
* a hold move that lowers an endpoint's slow setup slack into room that
  earlier changes made there (without their gains it would break its floor),
  and likewise a move that lowers a fast hold slack into hold slack that
  earlier changes made;
* a delay insertion on the Vt swaps of its setup speed-up, and a delay chain
  on the net of an earlier chain on that chain;
* a move of the cone pass on every change that made fast hold slack at an
  endpoint where the move loses hold, because the cone judges its moves on
  the state before the pass and the rule above would compare against the
  wrong state.

Within one round a load pin is moved at most once, and a net is split at
most once, with two exceptions. The electrical phase may split the net it is
fixing again (see Electrical splits), and the hold phase may put a further
delay chain on the net of its own earlier chain, so that the pin moves again
(see Hold fixes and hold-setup conflicts). No other change needs a net that
an earlier change of the same round created. A like-pin
swap owns its cell and its two pins. It is made only on a cell, pins and nets
that no earlier change of the round touched, because its commands name the
snapshot's nets, and no later change of the round moves its pins.

``regions.tsv`` lists, for each change, every pin and scene on which the
prediction lowered a value, with the bound the change was accepted on. The
``check`` command withdraws a change when the re-timed value breaks one of
its bounds: a setup or hold slack below the bound, a slew or load above it.
Pins of new cells appear under their new names.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - change
     - the change number
   * - object
     - the endpoint or pin
   * - scene
     - the scene name
   * - check
     - ``setup``, ``hold``, ``slew`` or ``cap``
   * - bound
     - the bound, in ps or fF
   * - predicted
     - the predicted value after the change

Reports
-------

``report.tsv`` has one row for every violation the plan leaves in the
prediction, in every scene, for setup and hold slack at endpoints and for
slew and capacitance at every pin. After a cone pass, an endpoint's hold
slack in the report is its slack when the pass began plus the change that
each accepted cone move predicted there, which is how the pass budgets hold,
because every cone move is judged on the state the pass began with and
committing them one after another piles up their worst cases far below the
block. Setup slack, slew and capacitance come from the state after every
commit, because the summed gains of moves on one fan-in overstate what they
give together, so a setup row after a cone pass can be a violation that the
block no longer has. A hold endpoint that the plan leaves
between zero and the hold guard gets no row, because it is not a violation.
The guard bounds what a move may do to other endpoints, and a hold fix that
cannot reach the guard within the room is still taken when it improves its
own endpoint. An endpoint left between zero and the guard shows only in
``predicted.tsv``. ``start`` and ``final`` are the slack in
ps, or the value over the limit for slew (ps) and capacitance (fF), in the
start snapshot and after the plan. Each row has one reason.

.. list-table::
   :header-rows: 1

   * - reason
     - given when
   * - ``clock_network``
     - the pin is on the clock network, or every move was refused because it
       would touch it
   * - ``hold_setup_conflict``
     - no insertion point had the setup room for the cheapest chain, even
       after the setup speed-up
   * - ``dont_touch``
     - no candidate could be built because every move would touch a
       dont-touch cell or net
   * - ``macro_pin``
     - the pin is a macro pin and no candidate could be built
   * - ``area_budget``
     - at least one candidate was refused because the budget was spent
   * - ``no_room``
     - at least one candidate found no usable site, or no free sites on the
       right for a resize, and none was refused for area
   * - ``no_legal_move``
     - every candidate was refused by the acceptance rules, or none could be
       built for another cause
   * - ``not_realised``
     - not given by the plan. It marks a violation that a change was
       predicted to fix but that the re-timed or routed block still shows

The ``detail`` column gives the figures behind the reason: the number of
candidates and the cause each was refused for, the last rule broken with its
pin, scene and value, and for a conflict the needed delay, the cost and the
room.

``summary.tsv`` has one row per scene and check (``setup``, ``hold``,
``slew``, ``cap``) with ``wns_before``, ``tns_before``, ``count_before``,
``wns_after``, ``tns_after`` and ``count_after``. For slew and capacitance
the values are the limit minus the value, so negative is a violation here
too. ``predicted.tsv`` has the endpoint and, for each scene,
``setup_slack_before``, ``setup_slack_after``, ``hold_slack_before`` and
``hold_slack_after`` with the scene name after a dot.

Slack prediction
----------------

Every candidate is judged on a prediction of the block after the change, in
all four scenes. The prediction never re-times the block. It starts from the
snapshot's own slacks, transitions and loads, and adds only what the change
alters: each changed delay is the NLDM value after the change minus the NLDM
value before it, both looked up at the snapshot's transition and load, so
most of the difference between the table lookup and the timer cancels.

.. list-table::
   :header-rows: 1

   * - what the change alters
     - how it is predicted
   * - the arcs of the changed cell
     - delay and output transition for each output edge from the new
       master's tables, at the snapshot's input transition and load; the
       scene's late cell derate for setup and early cell derate for hold; of
       several state conditions the largest delay for setup and the smallest
       for hold. Hold lookups use the early load, in which every load pin
       counts with the lower end of its Liberty capacitance range, as the
       timer's min analysis does
   * - the driver of each input net
     - the change of input capacitance is added to the driver's load and its
       arcs are looked up again
   * - the transition one stage on
     - the change of output transition, per edge, is added at every load pin,
       and the load cell's arcs (or the setup and hold constraints of a
       register input, each data edge in its own table) are looked up again
       at the new transition. A clock pin that the snapshot gives no
       transition, as with an ideal clock, takes the transition that the
       scene's listed paths start with
   * - a like-pin swap
     - each signal is timed through the arc of the pin it moves to, at its
       own transition, and each input net's driver sees the other pin's
       capacitance. Both wires keep their SPEF delays in the prediction,
       although both nets are rerouted, so the check re-times them on the
       estimate and the routed round on new SPEF. On a small driver the
       difference can be a few ps, which the 5 ps least gain of a swap
       allows for
   * - the wire of a net whose load changes
     - each driver-to-load delay moves by at most the net's SPEF resistance
       times the change of load, the Elmore bound. A wire cannot get faster
       by more than its own old delay, so in a hold scene the gain of each
       load is also bounded by its old wire delay, upper estimate (see a
       load moved behind a new cell). On a long net that keeps loads near
       its driver the lumped bound charges each of them with many times the
       delay that its wire has
   * - a new net
     - Elmore delay on the RC of the three lowest routing layers of
       ``layers.tsv``, over the Manhattan distance from the new driver to
       each load stretched by the old net's detour (its wire capacitance
       over the largest capacitance per micron times the sum of its
       driver-to-load distances, at least 1), but no more than the load's
       old wire delay (upper estimate) plus the Elmore delay of the step
       from the old driver to the new one driving the whole old wire. The
       old route already reaches the load, while the highest resistance of
       the three layers over tens of microns gives several times the delay
       of a routed net
   * - a load moved behind a new cell
     - its old wire delay comes from a listed path of the same corner where
       there is one. Otherwise the snapshot's arrivals give it: the load's
       arrival less its driver's, over the net derate, is at most the wire
       delay in a setup scene and at least that in a hold scene, because the
       driver's arrival is its latest or earliest. That bound is joined with
       the estimate that errs on the safe side for the check (the net's
       lumped resistance times capacitance above, the star over the
       Manhattan distance below). The lumped RC of a long net lies far above
       the delay to any one load. On a net of 68 loads of the reduced
       memory controller under tight sign-off limits, it charged each load
       that a split moved with 272 ps of slow-corner hold loss, where the
       fast corner's arrivals put the loads' wire delays at 4 to 32 ps, and
       so every split of that net was refused. So in a setup scene the upper
       estimate also takes the bound from each hold scene's arrivals,
       scaled by the ratio of the net's lumped RC in the two corners
   * - the load of a clock net
     - the clock of every register below the net moves by the driver's delay
       change, launch and capture separately

A net whose shape the change alters has two load estimates. The large one
keeps the old wire and adds the largest capacitance per micron over the
distance to the new pin, or takes the largest capacitance per micron over the
sum of the driver-to-load distances, stretched by the old net's detour, where
that is less, as for a driver that keeps only the new cell's input beside it.
A net with an output port keeps the old rule, because the port's load is not
known pin by pin. A net driven by an input port has no Liberty arcs at its
driver, since the SDC's driving cell is not in the snapshot, so after a
split the port's transition is scaled by its new load over its old one, and
its delay moves by a third of that transition change, as an RC stage's does.
The smaller load drives the transition of the loads that stay and the hold
estimate, the larger one the setup estimate. For a new net it is the smaller of that sum and the old
net's wire with the step from the old driver. The small
one takes the smallest capacitance per micron over the half-perimeter of the
pins. Setup is predicted with the large load and hold
with the small one, so each check sees the smaller of its two slacks.

Propagation to the endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed arcs reach the endpoints through the netlist: the connectivity of
``nets.tsv`` and the combinational arcs of the Liberty cells, with their
unateness. The cone stops at registers and macros, and at a pin that the
snapshot gives neither setup nor hold slack in the scene (a net that case
analysis holds constant, or one that no constrained path passes), since no
endpoint's slack can change through it there. The snapshot gives the
worst slack S of the paths through every pin for each edge at the pin, but
lists only the worst path of each violating endpoint, so the engine bounds the
paths it cannot see. A pin's S on one edge is a floor for the old slack of
every path that passes the pin on that edge, and a path's loss is the sum of
its changed arcs. The edges must be kept apart because they can differ a
great deal. When a DFFASRHQNx1 capture register goes from RVT to SLVT, its
slow-corner setup time falls from 26.3 to 18.4 ps for a rising D but rises
from 0 to 1 ps for a falling one (SS Liberty tables at 40 ps data and clock
transition), so a floor shared by both edges would charge the rising path
with the falling one's loss. A clock pin is the exception: its slack
describes the clock network, so it gives no floor for the paths that its
register launches. Walking the cone in topological order,
for each pin q and each edge,

.. code-block:: text

   V(q) = min over changed fanins r of ( max(V(r), S(q) - D(r)) - loss(r, q) )
   D(q) = max over changed fanins r of ( D(r) + loss(r, q) )

V is a lower bound on the new slack of every changed path through q, and D the
largest loss that any of them has taken so far. The paths through q that no
change has reached keep their old slack, which is at least the worst slack of
every pin they pass, so

.. code-block:: text

   U(q) = max( S(q), min over unchanged arcs r -> q of U(r) ),   U(r) = S(r) for a pin the walk did not reach

bounds them. An arc that changed turns the unchanged paths over it into
changed ones that have lost only that arc. Every path through q is then at or
above min(V, U), and that is q's new worst slack, at an endpoint as anywhere
else. The bound holds whatever the paths that the snapshot does not list,
which is why a degradation is never under-predicted by the propagation. It
can also lie above the old slack: when the changed paths gained and the
unchanged ones were already better, the gain counts without a listed path.
A branch whose paths moved by 0.001 ps or less, up or down, is not followed.

Along the endpoint's listed worst path, while that path is still the
endpoint's worst on its edge (its slack equals the endpoint's on that edge
within 0.01 ps), the new
slack is the exact change along the path, edge by edge, bounded by V and U of
the endpoint, so the paths that the snapshot does not list still limit it. A
path that lists only driver pins has its input pins restored from the
connectivity.

Propagation by arrival
~~~~~~~~~~~~~~~~~~~~~~

When ``pins.tsv`` gives arrivals, the check that each scene is judged for
(setup at the slow corner, hold at the fast one) is also predicted from them.
The bound is loose wherever a pin lies on paths to worse endpoints, because
its S then reflects those endpoints and not the one being fixed. Arrivals
depend only on what lies upstream, so a gain reaches the endpoint it was made
for.

Walking the changed cone in topological order, each pin's new arrival A' on
each edge is the latest (for hold, the earliest) over the ways into it:

.. code-block:: text

   A'(q) = max over fan-ins r of ( A'(r) + d(r, q) + change(r, q) )

For the way that sets the old arrival, d is exact, because A(q) - A(r) is the
arc's old delay there. That way is the one the pin's listed path takes, as
long as the path's arrival at the pin still equals the pin's own, and
otherwise the way with the latest estimate A(r) + d, where d is the arc's
NLDM delay at the present transition and load with the scene's derate. Every
other way keeps its estimated distance below that one, less 1 ps and 10% of
the arc delay for the error of the estimate, so a way that comes within that
of the worst counts as the worst. Only differences between estimates are
used, so an error they share, such as the NLDM delay at the full load against
the timer's effective capacitance, cancels. With the block option
``side_slack_offsets`` 1, at a cell with one output whose arcs into the edge
are all unate, every path through a fan-in edge has the
same required time at the output, so the fan-ins' slacks on their edges differ
by exactly the distance between their ways. There the margin is dropped as far
as the slacks confirm the estimate: a way's distance is at least the smaller
of its slack above the lowest fan-in slack and its estimated distance. The
estimate still caps it, because a committed change moves the arrivals but
leaves a side pin's slack at its bound. On the full-size start's round-three
snapshot, the margin alone had hidden a 1.7 ps gain where two branches of one
trunk meet at an OR5 gate (runs/memctl-trunk-probe). The option and the
trade exception are off by default, because on the full-size start's
round-one snapshot the confirmed offsets changed ten setup-phase moves, one of
which left the fast hold of ``issued_address[2]`` at the guard, and the cone
pass then passed 249 of 26,081 candidates (runs/memctl-trade-offset). Net arcs have a single fan-in and
need no estimate. An endpoint's new slack on each edge is its old one less
its arrival change, and a change of its own setup or hold time counts as a
change at the pin.

The bound runs as well, and an endpoint takes the higher of the two values.
The bound is a floor under the predicted arc changes, drawn from the pins'
slacks downstream. The walk draws on the arrivals upstream and errs low
wherever its margin makes a side way count as the worst, so it raises an
endpoint only where the bound cannot see the gain. An endpoint that
the bound does not reach lies behind pins that stayed at or above the safe
level or moved by a negligible amount, so its bound there is the lower of its
old slack and the safe level. The bound alone judges the other check of each
scene and every cone in which a pin has a slack but no arrival on either
edge. After a change is accepted, the bound keeps the slack of every pin that
is not an endpoint, endpoints take the higher value per edge, and the
arrivals of the cone move by their predicted change. New cells take the
latest arrival of the pins they stand for, and a clone takes the arrivals of
the cell it copies. A snapshot without arrivals is planned exactly as before.

Judging and committing
~~~~~~~~~~~~~~~~~~~~~~

When a candidate is judged, the walk stops at a pin whose bound is at or above
zero for setup (the hold guard for hold) once no changed arc lies beyond it,
because no acceptance rule can fail behind that pin. A candidate that names
pins to watch, as the setup speed-up does, is walked in full. When a change
is accepted, the whole cone is walked, and the fan-in cone as well, where the
same bound seen from the endpoints lowers the worst slack of every pin
upstream of the change. Each edge of each pin in the cone takes min(V, U)
less the largest loss after it, so its slack falls where the change used room
up and rises where every path through it gained, and the pin's worst slack is
the lower edge. The next candidate is then judged on these values, so a
positive slack that an accepted change used up is not counted again, and room
that an accepted change made on one edge is seen by the next. New cells take
the worst slack of the loads they drive, edge by edge through the inversions
of an inserted chain. The inputs of a clone take the loads' worst edge on
both edges.

The prediction gives the new setup and hold slack of every endpoint that the
change reaches, the new transition, load and limits of every pin whose
electrical state changes (pins of new cells included), and the TNS and WNS of
each scene. A Liberty limit of a resized cell follows the new master; a limit
set in the SDC stays.

What is left out
~~~~~~~~~~~~~~~~

These choices make the prediction err on the safe side:

* a snapshot without the edge columns, such as a hand-written one, gives one
  slack per pin, so every path through a pin is assumed to be as critical as
  the pin's worst on both edges. At an ASAP7 flop input the rising and
  falling hold times differ by about 15 ps at the fast corner, and in the
  unit case hold_delay the rising data edge has 17 ps more hold slack than
  the falling one (OpenSTA, ``report_checks -rise_to``), so a hold chain is
  predicted about 5 ps short there and a degradation on the better edge is
  overstated by as much. Both edges of every pin are also kept at the pin's
  worst after each commit, so such a snapshot is planned exactly as it was
  before the edge columns existed;
* a gain counts only where every path that could be worse took it, so a gain
  on one of several equally critical fan-ins is not counted;
* the small load estimate of a split net drops the net's old wire and takes
  the smallest capacitance per micron over the half-perimeter of its pins;
* the wire of a net that loses loads keeps its old capacitance for setup;
* a clock shift moves launch and capture apart without the common-path
  credit;
* an arrival way that comes within 1 ps and 10% of its arc delay of a pin's
  worst way counts as the worst, so its own change reaches the pin in full,
  unless ``side_slack_offsets`` is on and the fan-ins' slacks confirm a
  larger distance.

These effects are not modelled, and their error can go either way:

* the route of a new net, and of a net that loses loads. Their wires are
  bounded by the old route's, or by the star stretched by the old detour,
  which hold only if the router finds a path no longer than those. In the
  full-size start, 139 of 480 single-load nets with 3 fF of wire or more
  carry more wire than the star at the largest capacitance per micron, up to
  1.36 times;
* a transition change two or more stages on;
* the delay of an input port's driving cell when its load changes;
* separate rise and fall input transitions and pin capacitances (the worst
  transition and the Liberty ``capacitance`` are used, or the lower end of
  the capacitance ranges for hold);
* the NLDM estimate that ranks the ways into a pin when no listed path shows
  the worst one. A way ranked below its true place by more than the margin
  hides its share of a change at the pin;
* the clock behind an arrival. ``pins.tsv`` gives the arrival of each pin's
  worst path, so where paths of two launch clocks meet, the ways into a pin
  can carry arrivals of different clocks;
* for a ``clock_tap``: the route of the new branch and of the whole new net,
  which the held route reroutes, so every sink below it moves by more than
  the driver's load change; the moved sink's own setup and hold times at its
  new clock transition; and the common-path credit on its setup paths to its
  old leaf's other sinks.

A combinational loop is cut where the topological sort meets it. A candidate
whose cone takes more than two million pins is not judged, and is refused
as one the prediction cannot judge.

Limits of the current engine
----------------------------

* Of the clock-arrival moves only ``clock_tap`` is made. ``clock_delay`` and
  ``clock_resize`` are not built.
* A clock move's gain is judged one move at a time, so a set of launchers
  that must all move before their common endpoints gain is found only where
  one of them shows a gain alone.

* A load that is a top-level port is never moved, so an output port with a
  hold violation can be fixed only on a side branch.
* Setup moves use the paths listed in ``paths.tsv``. An endpoint without a
  listed path is not worked.
* A load pin is moved at most once per round, and a net is split at most
  once outside the electrical phase, except by a hold chain on the net of
  an earlier chain. Further splits wait for the next round's snapshot.
* Plan time grows with the failing setup endpoints, because each one is
  worked with up to eight accepted moves and about 40 candidates a move. On
  the scaling block of the export guide (43,583 instances, 3,536 failing
  endpoints in each slow scene) the plan of commit 416b463 took 291 s and
  0.84 GB on a shared machine, over the two-minute aim. The reduced memory
  controller takes about 3 s (run record Reduced memory controller through
  the tool).
