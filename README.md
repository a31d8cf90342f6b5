# elster-eco

elster-eco is a post-route timing ECO tool for routed ASAP7 blocks of up to
55,000 cells. It reads a routed and extracted block (DEF, Verilog, SPEF for
each corner, the RVT, LVT and SLVT Liberty sets and one SDC for each mode) and
aims to take it to zero hold violations at the fast corner, zero slew and
capacitance violations at both corners, and a slow-corner setup TNS at least
80% below the start, in every mode, within 3% of the start's cell area. It
writes the routed and extracted result, a Tcl change list that rebuilds that
result from the starting DEF, and a report with a reason for every violation
left.

A Tcl layer inside OpenROAD (`tcl/`) loads and checks the block, exports a
snapshot of timing, free sites and routing occupancy, applies changes, routes
the edited nets with every other wire held, and extracts. A C++ engine
(`src/`, `include/eco/`) reads the snapshot and the Liberty files and makes
every decision. The two exchange plain text files, given in the
specification.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | commands, exit codes, block file, snapshot, change list, check loop, acceptance rules, report, bars |
| doc/user_guide.rst | running the tool, the output folder, reading the report |
| doc/engine.rst | how the engine decides, and its slack prediction |
| doc/export.rst | how the snapshot is made, and its accuracy against single-scene timing |
| doc/design_review.rst | the review of the plan: failing cases, fixes, and what covers them |
| doc/memctl.rst | the memory controller test block |
| doc/memctl_ordering.rst | the scheduler's ordering rules and their Murphi models |
| doc/memctl_flow.rst | the test block's stock flow, constraints and period choice |

## Building and testing

You need the tools of this machine: OpenROAD, OpenSTA, Yosys, Verilator,
signoff, KLayout and ORFS with the asap7 platform in `$FLOW_HOME`
(default `/opt/orfs/flow`). The CI script `.ci/run` installs the Debian
packages the project builds with (cmake, g++, zlib, tcl, tcllib) and then
runs the test command:

    make test

`make test` builds the engine, runs the engine unit tests, the memory
controller's lint, synthesis check and smoke test, builds the reduced memory
controller through the stock flow, runs the load and export tests on it,
runs the tool on it and judges the result, and runs the planted faults.
Every stage reruns only when the content of its inputs changes. Put `build/`
on a disk with room: a full-size start takes several GB.

Other targets:

| target | what it does |
|---|---|
| `make engine` | builds `build/engine/elster-eco-engine` |
| `make unit` | the engine unit tests (ctest label `unit`) |
| `make model` | the Murphi models of the scheduler's ordering (outside CI) |
| `make memctl-start` | the full-size memory controller through the stock flow, into `build/memctl/start/` |
| `make memctl-small-start` | the reduced configuration, into `build/memctl-small/start/` |
| `make memctl` | the full-size judging run: start, no-edit rerun, stock repair and the tool's result, each judged, with the bar table |
| `make faults` | the planted faults |

## Running the tool

    make engine
    bin/elster-eco run BLOCK --out DIR [--rounds N]
    bin/elster-eco export BLOCK --out DIR
    bin/elster-eco replay BLOCK DIR/final/changes.tcl --out DIR/replay

`DIR/final` holds the delivered block, the cumulative `changes.tcl`,
`report.tsv` and `report.txt`. The user guide describes the rest.

## Status

Figures come from the runs named in each row. The CI figures are from a run
of `.ci/run` on a clean clone of commit 34ec204 (1,186 s), which passed every
stage but the smoke test: with the full-size period of 1,000 ps in
`design.json`, the testbench ran its reg_reset case with the PHY clock at its
old default of 0.4 ns, 2.5 times the core clock, and that case failed
(known issue 19). The next commit gave the testbench the constraints' clock
ratios as defaults, and the smoke test then passed 24 of 24 runs on this
machine. The same CI run had 34 of 34 unit tests (two listed misses
inverted), 8 block tests, 45 Tcl-layer checks, 3 of 3 planted faults caught,
both freezes and the reduced judge with its two listed misses. The first release's bars are judged on the full-size memory
controller (runs/memctl-tool): every bar is met there except the setup TNS
cut (known issue 1).

| part | state |
|---|---|
| tool specification, snapshot, change list, report | written (doc/specification.rst); pins.tsv now also gives slack and arrival per edge |
| Tcl layer: load with input checks, export, re-time, apply, held ECO route, extraction, driver, replay | built; on the reduced memory controller the export lies within 0.19 ps of the judge on every bar's endpoints (doc/export.rst) |
| engine: Liberty, library, prediction, moves, acceptance rules, placement, check, report | built; 32 of 34 unit tests pass, and a3_dependants and two_clock_side are listed misses (known issues 3 and 5; run `build/unit-t4`) |
| memory controller RTL, smoke test, ordering models | built; 24 smoke runs pass, `make model` passes 12 of 12 checks |
| reduced memory controller start | built at 650 ps and frozen; func slow WNS -43.3 ps (runs/memctl-small-start) |
| tool on the reduced start, judged in CI | fast-corner hold violations 39 to 0, no slew or capacitance violation, slow setup TNS over both modes -3,954.5 to -2,039.1 ps (48.4% cut, bar 80%), WNS -43.3 to -34.5 ps, area +1.2%, replay equal, signoff placement, routing, frozen and equiv pass (CI run above, and the same figures in the run of 64b99d8) |
| full-size memory controller start | built at 1,000 ps and frozen; func.slow WNS -64.2 ps (6.4%), TNS -9,188 ps per mode over 339 endpoints, coremux.fast hold -11.0 ps over 26 endpoints, 50,920 cells (runs/memctl-start) |
| full-size baselines and tool run | tool, 3 rounds, judged: coremux.fast hold violations 26 to 0, no slew or capacitance violation, slow setup TNS over both modes -18,376.0 to -16,496.5 ps (10.2% cut, bar 80%), WNS -64.2 to -63.0 ps, area +0.03%, signoff placement, routing, frozen, equiv and drc pass, 2,661 s; no-edit rerun judged equal to the start; stock post-route repair: hold fixed, slow TNS -35,639.4 ps, WNS -112.1 ps, frozen fails (runs/memctl-tool) |
| planted faults | 3 of 3 caught (engine, Tcl layer, constraints), 2 further rows judged equivalent (tests/faults/faults.tsv) |
| CI | 1,159 s on a clean clone of 64b99d8 and 1,186 s on 34ec204, within the aim of about 20 minutes |
| ECC test block | not started (second release) |

## Known issues

Each entry gives what is missed or open, its best figure where there is
one, and the cause as far as it is known.

1. **Setup TNS cut on the full-size start is 10.2%, against the 80% bar**
   (runs/memctl-tool: slow TNS over both modes -18,376.0 ps at the start and
   -16,496.5 ps after three rounds; every other bar is met). The prediction
   is close to the routed re-time there (round 1: -8,541.0 ps predicted,
   -8,446.1 ps routed, func.slow), so the limit is the moves: 636 report
   rows give `no_room`, because an upsizing may only grow into free sites
   on its right and no start cell may move; no clone or split was accepted;
   and the open-row registers that hold 222 of the 339 failing endpoints end
   on a falling D, where an SLVT register has the longer setup time. The
   1,040 ps trial with the engine before slack per edge reached 19.8% with
   the same limits (runs/memctl-p1040-tool). Moves that could reach the bar
   (moving neighbours to make room, clones placed beside their original,
   repeaters on long nets) are not built.
2. **Setup TNS cut on the reduced start is 48.4%, against the 80% bar**
   (CI run above: slow TNS over both modes -3,954.5 ps at the start,
   -2,039.1 ps for elster-eco, -3,674.7 ps for the stock post-route repair).
   Every endpoint left starts at one SRAM read port and runs through the
   SECDED syndrome and correction logic. The flow had already made most cells
   on those paths SLVT, upsizing finds no free sites on the right of the
   cells, and the register `count_uncorrectable[0]` that bounds many
   candidates has no move left. Three attempts so far: the acceptance rules
   and moves as planned (42.2%), slack per edge in the snapshot (41.9%), and
   prediction by arrival (48.4%). A more exact clone and split model, checked
   against the timer on 20 single changes, planned worse (-2,343.8 ps),
   because one split whose gain came only from the reroute was then refused.
   The bar is a listed miss of the reduced judge in CI
   (tests/cases/memctl/small_misses.tsv).
3. **a3_dependants fails and is a listed miss** (tests/unit/known_misses.tsv).
   The plan makes the slew split that the case needs, then reports the
   hold endpoint behind it as a hold-setup conflict with the setup room of the
   start (4.5 ps at `f/A`) instead of using the new net, where OpenSTA shows
   eight BUFx2 fix it with 82.8 ps of setup left. So withdrawal of a
   dependant through the check command is tested only on the gcd block
   (tests/tool), not by a unit test. The same probe showed the split's hold
   gain predicted at 7.4 ps against 14.1 ps in OpenSTA, and a case where the
   check withdrew a dependent swap and kept the buffer whose bound broke.
4. **DRC is left out of the reduced judge in CI**, because it takes about
   five minutes a result. It is a listed miss of that judge, and the
   full-size judge (`make memctl`) runs it.
5. **The prediction by arrival has open review findings** (doc/design_review.rst):
   where paths of two clocks meet, taking the higher of the walk and the
   bound can be optimistic (E1, 18.6 ps in a constructed case), and a side
   input ranked at the wrong transition can hide up to about 1.3 ps on the
   full-size start (E2). The unit case two_clock_side shows E1 (+0.263 ps
   predicted, -11.33 ps in OpenSTA) and is a listed miss. E3 (an endpoint
   that only the bound lowered kept its old slack on commit) is fixed in the
   engine after the full-size run's build. The new unit cases compare setup
   only, and plans that add cells are not re-timed against OpenSTA in them.
6. **The reduced and full-size starts have no slew or capacitance
   violation**, so the electrical moves are exercised only by unit tests, not
   at block level.
7. **The stock flow's TNS repair covers the worst 5% of the violating
   endpoints** (`TNS_END_PERCENT = 5`) at full size, because a 100% repair
   after the tree had reached 620 of 3,576 endpoints after 55 minutes. The
   two repair steps of the start still took 2.8 hours (runs/memctl-start).
8. **Slow-corner hold is pessimistic in the export** on paths through the
   XOR and half-adder arcs that only the FF Liberty has (12.7 ps on gcd,
   34 ps on the reduced memory controller), because the netlist is linked to
   the fast corner's Liberty. Setup and fast-corner hold are within 0.19 ps
   of the judge on the reduced start (doc/export.rst).
9. **Memory**: the tool's two OpenROAD sessions at full size peaked at about
   21 GB together, over the 20 GB budget, and the stock repair's detailed
   route alone took 18 GB (runs/memctl-p1040-tool).
10. **The re-time of the check step** (SPEF on untouched nets, an estimate
    on edited ones) differed from the routed re-time by up to 18.7 ps on a
    clone's loads on the reduced start.
11. **The signoff SDC helper is wrapped** in the multi-scene session, and
    the wrapper depends on signoff's internal names (doc/export.rst).
12. **The platform has one set of extraction rules**, so the slow and fast
    SPEF files are the same and only the Liberty differs between corners.
13. **Planted faults:** f2 and f4 were judged equivalent by reasoning, not
    by proof, and another row was drawn for each (tests/faults/faults.tsv).
    The Tcl catcher leaves out tests/tool/route_failure.tcl to save time.
14. **Murphi models are cut down** (one-entry FIFOs, one bank in the
    pipeline model, no timers), as doc/memctl_ordering.rst says, and the
    pipeline model takes 157 s against its 300 s limit on a loaded machine.
    The RTL drops a PHY return during a reset, which the models hold
    instead; the smoke test's reset runs cover that variant.
15. **The memory controller drops a lane with partial byte enables** and
    counts it, because there is no read-modify-write path yet (second
    release). Gate-level simulation of the routed netlist was not run.
16. **The ECC test block** is not started (second release).
17. **One unit run failed once**: change_list failed in one of four runs
    when OpenSTA exited without its dump while the case's snapshot was made,
    and passed in every other run.
18. **The full-size judge takes 2.3 hours** (8,231 s at 12 cores), most of
    it the stock repair (6,372 s, whose `repair_timing` repairs every
    violating endpoint) and four signoff runs of about 1,200 s each.
19. **The testbench's reg_reset case fails at uneven clock ratios.** With
    the core clock at 1.0 ns and the PHY clock at 0.4 ns, the shortest tRCD
    and tRP seen after a register-bus reset were 5 and 5 PHY cycles against
    the 4 and 4 programmed, and the case checks for the exact minimum
    (CI run above). At the constraints' ratios (PHY equal to core, register
    bus twice the core period) it passes. Whether the RTL or the case's
    expectation of reaching the exact minimum is at fault was not examined.
