Export and re-time
==================

The export layer loads a routed block into one OpenROAD session, checks it,
and writes the snapshot that the engine plans from. The same session later
re-times the block after a change list has been applied, and again after the
ECO route and extraction. Its code is ``tcl/block.tcl`` (the block file),
``tcl/load.tcl`` (loading and input checks), ``tcl/export.tcl`` (the snapshot)
and ``tcl/retime.tcl`` (the re-time). The file formats are those of the
specification, sections Block file, Snapshot and Check loop.

Loading both modes and both corners
-----------------------------------

OpenROAD 26Q2 carries OpenSTA 3, which times several modes and corners in one
session. A scene is one mode at one corner, so a block with two modes has
four scenes, named ``MODE.CORNER``. You get them all from one
``eco::load_block`` call, and every figure of the export is taken from that
one session.

Each scene is given a timer mode of its own, named like the scene, and that
timer mode holds its own copy of the mode's SDC. A block mode therefore
reads its SDC once for each corner. With one timer mode serving both
corners, the timer mixed the corners in a generated clock's latency, and the
coremux mode of memctl_small, whose PHY side runs on a generated clock
behind the clock mux, timed up to 56 ps away from single-scene sessions
(fast-corner hold WNS -47.4 ps against -22.4 ps). With a timer mode for each
scene it matches them (see Accuracy).

The load reads, in this order:

#. the LEF files, the technology LEF first;
#. every Liberty file of both corners, each file once, the fast corner first;
#. the DEF, or the odb given with ``-odb``;
#. the SPEF of each corner with ``read_spef -name CORNER``;
#. the timer modes, created with ``set_mode``, and the scenes, with
   ``define_scene MODE.CORNER -mode MODE.CORNER -liberty FILES -spef CORNER``;
#. each mode's SDC into each of its scenes' timer modes with
   ``read_sdc -mode MODE.CORNER``, after ``set ::clock_tree_built 1``;
#. the SPEF of each corner again;
#. the ``rc`` file, for the estimate on edited nets.

Every clock that is not virtual is then propagated, and the session times
with on-chip variation, recovery and removal checks and clock-gating checks,
as the judge does.

The SDCs are read after the scenes because an SDC that asks for clock
arrivals while it is read (``at_mean_arrival`` of the signoff helper) must
see the extracted parasitics. The SPEF is read once more after the SDCs, as
signoff does, because once an SDC has asked for arrivals the timer keeps each
driver's reduced load model, which a later SDC's ``set_load`` does not reach.
Without the second read, memctl_small's output ports lost their wire at the
fast corner and timed 3.5 ps optimistic.

The signoff helper is written for a session with one scene. While the SDCs
are read, the load guards it in two ways. Each time an SDC sources the
helper, its reader of timing tags is wrapped so that it keeps only the
arrivals of the scene whose SDC is being read, as a single-scene session
would see them. And where the helper looks up a clock of another scene by
name, which the current timer mode does not hold, the lookup returns a clock
of the current mode, whose figures the helper then drops. Without these,
the second SDC stopped with ``invalid command name "NULL"``. The helper's
record of ports that carry a reference-pin input delay is also emptied
before each SDC, because it belongs to one mode's constraints.

Three behaviours of this OpenROAD are worked around and are worth knowing if
you extend the layer:

* ``set_mode`` does not change the command mode once scenes exist. A timer
  mode is selected by ``sta::set_cmd_scene`` on its scene
  (``eco::select_mode`` for a block mode).
* ``define_scene`` fails on a mode that does not exist yet, so the timer
  modes are made with ``set_mode`` first.
* ``write_sdc`` has no ``-mode`` option and writes the command mode. The
  derate check uses it after selecting each mode in turn.

The netlist links to the Liberty cells of the corner read first, and the
other corner's cells are mapped onto them arc by arc. The two corners' files
do not hold the same arcs everywhere. The FF RVT SIMPLE library of this
platform (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, a link to the
250407 release) has an extra non-unate arc from each input of the XOR, XNOR
and half-adder cells, which the SS library lacks, and the timer warns with
STA-1111 for each. An arc that only one corner has is timed in the other
corner's scenes with the linked corner's tables. The load therefore reads the
fast corner first, so that every fast-corner arc is timed as in a fast-only
session. The price is paid at the slow corner, where the extra arcs give
minimum delays that are too short, so slow-corner hold slack is pessimistic
on paths through those cells. Slow-corner setup hardly moves, because the
slower SS arcs set the maximum (0.073 ps at most on the scaling block below).

.. list-table::
   :header-rows: 1

   * - corner read first
     - fast-corner hold, largest error
     - slow-corner hold, largest error
     - run
   * - slow
     - 9.4 ps optimistic (10 of 3,918 endpoints)
     - exact
     - ``build/gcd-array/pre/accuracy``
   * - fast
     - exact
     - 127 ps pessimistic (17 of 3,918 endpoints)
     - ``build/gcd-array/pre/fastfirst``

Both rows come from a scaling block of 110 gcd copies whose outputs meet in
an XOR tree 110 deep (43,583 instances, placed and estimated, built only for
this measurement and not part of the repository). The affected endpoints are
the ends of that tree. An optimistic hold slack at the fast corner would hide
a violation of the hold bar, while a pessimistic slow-corner hold slack costs
nothing unless it falls below zero, so the fast corner links.

Input checks
------------

Every check runs before anything is written, and a refused input raises an
error with the errorcode ``ECO INPUT``, which the driver turns into exit 2
and ``DIR/error.txt``. The message has the form
``elster-eco: FILE: OBJECT: what is wrong``.

.. list-table::
   :header-rows: 1

   * - input
     - refused when
     - file and object named
   * - block file
     - the format line is missing, a keyword or option is unknown, a line
       has the wrong number of words, a value is given twice, or an option
       value is not a number
     - the block file, its line and keyword
   * - any named file
     - it does not exist or cannot be read
     - the block file, the line and the path
   * - corners and modes
     - ``slow`` or ``fast`` has no ``liberty``, ``spef`` or ``extract``
       line, or fewer than two modes are named
     - the block file, the corner or ``sdc``
   * - Vt sets
     - a corner lacks RVT, LVT or SLVT, a file under a set holds a cell of
       another Vt, or a file under a Vt set is characterised at another
       supply than its corner's (SS 0.63 V, FF 0.77 V)
     - the block file and corner, or the Liberty file and the cell or its
       operating conditions
   * - DEF
     - its DESIGN is not the block's design
     - the DEF and its DESIGN
   * - SPEF
     - its ``*DESIGN`` is not the block's design
     - the SPEF and its ``*DESIGN``
   * - netlist
     - a DEF instance is missing from the Verilog, a Verilog instance is
       missing from the DEF, or the masters differ
     - the file that lacks it and the first instance, with the count
   * - placement
     - an instance is unplaced
     - the DEF and the first instance, with the count
   * - rows
     - a row's site is not ``asap7sc7p5t`` or ``asap7sc7p5t_pg``
     - the DEF and the row
   * - Liberty cover
     - a logic master has no Liberty cell at one corner
     - the layout, the master and an instance of it
   * - single-view cells
     - a cell whose Liberty file serves both corners has less than 10%
       early or late cell derate in some mode
     - the mode's SDC and the library cell
   * - SDC
     - the timer rejects a command
     - the SDC, the mode and the line

Physical-only instances (fill, decap, taps, end caps) are left out of the
netlist comparison, as ``write_verilog`` leaves them out of the netlist.
``tests/cases/gcd/bad_inputs.sh`` breaks a copy of the gcd block in 15 ways,
covering every row above apart from the Liberty cover, and expects exit 2
with the file and the object in the message and no snapshot written. All 15
were refused in ``build/gcd/bad-inputs``.

The snapshot
------------

``eco::export_snapshot BLOCK DIR`` writes every file of the specification.
Times are in ps, capacitance in fF, distance in um and resistance in kohm.
Instance, net and pin names are the database's own, escapes included, and
the layer converts them where it asks the timer.

.. list-table::
   :header-rows: 1

   * - file
     - taken from
   * - ``scenes.tsv``
     - the global cell and net derates of each mode, read back with
       ``write_sdc``, and each scene's WNS (clipped at zero) and TNS
   * - ``libraries.tsv``, ``options.tsv``
     - the block file, option defaults included
   * - ``layers.tsv``
     - the routing layers' pitch and the ``rc`` file's layer resistance and
       capacitance as the estimator holds them
   * - ``masters.tsv``, ``master_pins.tsv``
     - every master of the LEF files and every shape of its pins
   * - ``cells.tsv``
     - every instance. The kind follows the master (macro, tap, fill, tie)
       and then the timer (clock when an output is on a clock network,
       sequential for registers, port for a buffer on a block pin's net)
   * - ``nets.tsv``
     - driver and loads from the database's ITerms and BTerms, and per corner
       the net's total and wire capacitance and the total resistance of its
       parasitic network
   * - ``pins.tsv``
     - every signal pin of every logic instance and every block pin, with
       each scene's worst setup and hold slack, slew, capacitance and limits
   * - ``paths.tsv``
     - ``find_timing_paths`` for each scene and check, one path for each
       endpoint below zero, at most ``max_paths``, with the launching
       register's clock pin added ahead of its output
   * - ``sites.tsv``
     - the rows minus every placed instance that is not fill, with macro
       halos and placement blockages, snapped to the site grid
   * - ``gcells.tsv``
     - the layout's GCELLGRID, the routing tracks and the routed wires

Loads come from the database's connectivity and never from the timing graph,
because the output-to-output arcs of ASAP7 full and half adders would make a
second output look like a load of the first (OpenROAD pull request "Prevent
hold repair from buffering internal output arcs").

The slack of a pin in a scene is the smallest slack over the timing tags of
that scene at the pin's vertices. The scene is the second word of a tag's
name. One vertex path iterator per pin, edge and analysis gives all four
scenes at once, which is far cheaper than one report per pin. Slews and
capacitances that have a limit, and the limits themselves, come from the
timer's own limit reports (one report for each scene and kind). Those
reports print two decimals, so slew and its limit are exact to 0.01 ps and
capacitance to 0.01 fF. A pin without a limit gets its slew from the vertex
and ``-`` as the limit. Every line of a limit report must parse, or the
export stops.

A pin ends a timing check when the timer lists it as an endpoint and it
drives nothing, or it is a block output. The timer also lists driver pins
that drive no load (unused adder outputs), and those are not endpoints here.

A gcell's capacity on a layer is the number of that layer's tracks in its
preferred direction inside the gcell, less what macro obstructions and
routing blockages cover. The use on a layer is summed over every routed
segment of every signal net (``dbWirePathItr``) and every special wire: a
shape counts the tracks that lie within its width (at least one), times the
fraction of the gcell's length it runs along. A wire that crosses a gcell on
one track uses 1.00 there, and a 0.57 um strap across a 0.57 um gcell uses
the tracks under it. Vias are not counted. Global routing guides are not
read. Without a GCELLGRID in the layout the grid is 15 M3 pitches.

Re-time after changes
---------------------

``eco::retime BLOCK DIR -edited NETS`` writes ``timing.tsv`` (every endpoint's
setup and hold slack in each scene), ``electrical.tsv`` (every slew and
capacitance violation) and ``figures.tsv`` (for each scene the WNS, TNS and
number of violating endpoints for setup and hold, and the numbers of slew
and capacitance violations). Untouched nets keep their SPEF, and the nets in
NETS get the ``rc`` file's estimate.

When a pin is connected or disconnected, the timer drops that net's SPEF
network, so an edited net would otherwise be timed with no wire at all. The
re-time therefore estimates the edited nets with
``est::estimate_parasitic_net`` (a Steiner tree with the ``rc`` file's layer
values). That command crashes in this OpenROAD until the estimator has run
once, and its first run (``estimate_parasitics -placement``) replaces every
scene's parasitics with a set of its own, named after the scene. The first
re-time with edits therefore runs the full estimate once, reads each corner's
SPEF again into each scene's set, and then estimates the edited nets. Every
later re-time reads the SPEF again first, so a net whose change was withdrawn
gets its SPEF back. After the first estimate the session holds the
parasitics once per scene instead of once per corner.

A Vt swap of a full or half adder needs one more repair. These cells have
arcs between two outputs (CON to SN), and when ``replace_cell`` gives such an
instance a cell with other arcs, the timer keeps the old cell's output-to-output
edges beside the new ones, so the old delays win. With the fast corner
linked, every swap between RVT and LVT or SLVT is of that kind, because the
FF RVT library has the extra arcs. On gcd, one HAxp5 swap from RVT to SLVT
re-timed 11 ps worse than a fresh load of the swapped block. The re-time
therefore disables, in every mode, each output-to-output edge whose arcs
belong to another cell than the instance's own, wherever an edge of the own
cell joins the same pins. The edges are enabled again and the choice made
afresh at each re-time, so a withdrawn change gets its edges back. After
this, the swap, its undo and a second swap each re-timed exactly as a fresh
load (``build/gcd/probe2``, timing tables ``r1``, ``r2``, ``r3`` against
``rf`` and ``r0``). A swap between two cells with the same arcs (LVT and
SLVT) keeps the old output-to-output arcs and gets no new ones, so that edge
keeps the old cell's delay. Swapping five FAx1 and one HAxp5 of gcd from
SLVT to LVT moved no endpoint more than 0.30 ps from a fresh load
(``build/gcd/probe2``, ``l1x`` against ``l0x``).

``eco::read_spef_file CORNER FILE`` reads a new extraction into the right
sets whichever state the session is in, and the route step uses it after
extraction. A re-time with no edited nets and no estimate left in place
reads nothing again.

Accuracy
--------

``tests/cases/gcd/accuracy.tcl BLOCK OUT`` exports the block and times each
scene alone in a fresh ``sta`` session, the way the judge does: that
corner's Liberty, the Verilog netlist, the corner's SPEF read with its own
divider, the signoff SDC helper, the mode's SDC, propagated clocks, on-chip
variation. It compares every endpoint's setup and hold slack and each
scene's WNS and TNS. It fails when an endpoint is missing or differs by more
than the tolerance (0.5 ps unless given), except that slow-corner hold may be
lower than the reference by any amount (see the linked corner above). The
table reports how far the export lies above and below the reference in each
scene and check.

On the gcd development block (``build/gcd/accuracy``), and on a copy of it
whose turbo mode carries 40 ps of hold uncertainty, so that both fast scenes
have hold violations (``build/gcd/holdtest/accuracy``):

.. list-table::
   :header-rows: 1

   * - scene and check
     - endpoints
     - WNS export / reference (ps)
     - TNS export / reference (ps)
     - export above / below reference (ps)
   * - func.slow setup
     - 53
     - -122.656 / -122.656
     - -381.578 / -381.578
     - 0.000 / 0.000
   * - func.slow hold
     - 53
     - 0 / 0
     - 0 / 0
     - 0.000 / 12.704
   * - func.fast setup
     - 53
     - 0 / 0
     - 0 / 0
     - 0.000 / 0.000
   * - func.fast hold
     - 53
     - 0 / 0
     - 0 / 0
     - 0.000 / 0.000
   * - turbo.slow setup
     - 53
     - -178.656 / -178.656
     - -2283.286 / -2283.285
     - 0.000 / 0.000
   * - turbo.fast hold, 40 ps uncertainty
     - 53
     - -27.295 / -27.295
     - -812.293 / -812.290
     - 0.000 / 0.000

The slow-corner hold difference is the linked corner's effect on the XNOR
cells of gcd's output logic (nine endpoints). With the tolerance set to
0.001 ps and the slow corner linked, the check failed as it should
(``build/gcd/accuracy-tight``).

The re-time inside a round was compared the same way. A one-round run on
gcd (``build/gcd/drv-run``, five changes accepted, two of them Vt swaps)
re-timed its routed and extracted result in the round's own session, after
the check loop's estimates. Every endpoint of that re-time equalled a fresh
single-scene session on the delivered block (``build/gcd/drv-run-accuracy``),
apart from slow-corner hold, which lay at most 7.5 ps below it.

Against the judge
-----------------

The reduced memory controller start (memctl_small, 6,025 cells, six SRAMs,
three clocks, the clock mux and its generated clock in coremux) was judged by
signoff and by the judge's measure script (``tcl/judge/measure.tcl``, output
in ``build/memctl-small/judge/start/measure``). The export was run on the
same start with signoff's own SPEF in place of the flow's
(``build/memctl-small-export/judge-spef``), and its per-scene figures and
endpoint slacks were compared with the measure's.

.. list-table::
   :header-rows: 1

   * - scene and check
     - endpoints
     - WNS export / judge (ps)
     - TNS export / judge (ps)
     - export above / below judge, any endpoint (ps)
   * - func.slow setup
     - 1,571
     - -43.333 / -43.333
     - -1977.442 / -1977.257
     - 0.186 / 0.186
   * - func.fast hold
     - 1,543
     - -1.381 / -1.517
     - -1.381 / -1.517
     - 0.136 / 0.136
   * - coremux.slow setup
     - 1,571
     - -43.333 / -43.333
     - -1977.442 / -1977.257
     - 0.186 / 0.186
   * - coremux.fast hold
     - 1,551
     - -22.390 / -22.390
     - -578.276 / -578.410
     - 0.136 / 0.136
   * - slow-corner hold, both modes
     - 1,543 and 1,551
     - -0.336 / -0.605
     - -0.336 / -0.605
     - 0.269 / 34.239
   * - fast-corner setup, both modes
     - 1,571
     - 0 / 0
     - 0 / 0
     - 0.052 / 0.052

The export's fast-corner hold WNS of func is 0.136 ps optimistic (a host
input path whose budget counts from a register chosen by
``at_mean_arrival``), and no endpoint of a bar lies further than 0.19 ps from
the judge. The cause of these last tenths of a picosecond was not traced.
The slow-corner hold figures below the judge's are the linked corner's
pessimism on the ECC logic's XOR cells. The same comparison against
``tests/cases/gcd/accuracy.tcl``'s own single-scene sessions on the flow's
SPEF gave the same figures (``build/memctl-small-export/accuracy``), because
the flow extracts with the same commands as signoff.

Run time and memory
-------------------

Each step prints its time, and the export prints its total and the session's
peak memory. The largest block below is the scaling block named under the
linked corner, here taken through detailed route, fill and an extraction with
the same commands as the gcd start (43,583 logic and tap instances, 88,078
with fill, ``build/gcd-array/start``). It is not part of the repository, and
its SDC measures no clock arrivals. The memory controller's full-size start
will replace it here once it exists.

.. list-table::
   :header-rows: 1

   * - step (s)
     - gcd, 455 logic cells
     - memctl_small, 6,025 cells
     - scaling block, 43,583 instances
   * - read Liberty
     - 17
     - 14
     - 14
   * - read SPEF, twice
     - 1.1
     - 1.8
     - 16
   * - read SDC, four times
     - 0.1
     - 22
     - 16
   * - load in all
     - 19
     - 39
     - 50
   * - timing update
     - 0.3
     - 4.2
     - 26
   * - ``pins.tsv``
     - 1.0
     - 18
     - 58
   * - ``paths.tsv``
     - 0.2
     - 0.6
     - 21
   * - ``gcells.tsv``
     - 0.2
     - 4.1
     - 17
   * - export in all
     - 2.2
     - 29
     - 128
   * - peak memory of the session
     - 731 MB
     - 1.4 GB
     - 4.0 GB

The runs are ``build/gcd/drv-export``, ``build/memctl-small-export/judge-spef``
and ``build/gcd-array/export-final``. Scaled by cell count to 55,000 cells,
the export takes about 165 s and the load about 65 s, within the plan's five
and three minutes. memctl_small's SDCs call ``at_mean_arrival`` three times
each, and every call updates all timing in all four scenes, so their reading
grows with the block and with the number of calls. At 45,000 cells that
reading alone could take several minutes. An attempt to update only the
arrivals up to the register clock pins made the helper choose wrong
registers and was dropped.

On the scaling block (``build/gcd-array/start/retime_perf.log``) the
re-time took 28 s without edits and 54 to 67 s with 100 edited nets, at
2.1 GB. Most of a re-time with edits is the SPEF read into each of the four
scenes (33 to 42 s of the estimate step). On the scaling block every endpoint of the fast
scenes matched the single-scene reference exactly, slow-corner setup lay at
most 0.073 ps below it, and slow-corner hold up to 129 ps below it on the
ends of its XOR tree (``build/gcd-array/accuracy``). The check failed as it
should with a tolerance of 0.05 ps (``build/gcd-array/pre/accuracy-fast-link``).
