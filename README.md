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

The figures below come from a run of `.ci/run` on a clean clone of commit
582ab00 (build folders named below are that run's), unless another run is
named. Later commits changed the held route (0d72895, 73b8e4b), on which the
Tcl layer's tests passed (45 of 45). The first release's bars are judged on the full-size memory
controller, which does not exist yet, so no bar of the requirements is met
or missed yet. What follows is what has been built and measured.

| part | state |
|---|---|
| tool specification, snapshot, change list, report | written (doc/specification.rst) |
| Tcl layer: load with input checks, export, re-time, apply, held ECO route, extraction, driver, replay | built; on the reduced memory controller the export lies within 0.19 ps of the judge on every bar's endpoints (doc/export.rst) |
| engine: Liberty, library, prediction, moves, acceptance rules, placement, check, report | built; 21 of 23 unit tests pass, 2 are listed misses (known issue 3) |
| memory controller RTL, smoke test, ordering models | built; 24 smoke runs pass, `make model` passes 12 of 12 checks |
| reduced memory controller start | built at 650 ps and frozen; func slow WNS -43.3 ps (runs/memctl-small-start) |
| tool on the reduced start, judged | fast-corner hold violations 39 to 0, no slew or capacitance violation, slow setup TNS over both modes -3,954.5 to -2,286.3 ps (42.2% cut, bar 80%), WNS -43.3 to -35.6 ps, area +1.2%, replay equal, signoff placement, routing, frozen and equiv pass (run `build/memctl-small/judge`, runs/memctl-small-judge) |
| full-size memory controller start | not built; period trials still running (doc/memctl_flow.rst) |
| baselines and the judge | no-edit rerun, stock post-route repair and the bar table of four results, run on the reduced start; the full-size judge (`make memctl`) has not run |
| planted faults | 3 of 3 caught (engine, Tcl layer, constraints), 2 further rows judged equivalent (tests/faults/faults.tsv) |
| ECC test block | not started (second release) |

## Known issues

Each entry gives what is missed or open, its best figure where there is
one, and the cause as far as it is known.

1. **The full-size memory controller start does not exist yet.** Period
   trials ran from 700 to 1,100 ps at 4 cores each. The only routed one, at
   1,040 ps, ends at func.slow WNS -45.5 ps (4.4% of the period, 6.5 ps short
   of the 5 to 10% window), TNS -7,644 ps over 323 endpoints, after 9,919 s,
   of which 6,561 s were the repair after the tree (runs/memctl-start). A
   trial at 1,000 ps was cut off before routing. The full-size start is
   therefore not chosen, judged as a start or frozen (`make frozen` checks
   only the reduced start and says so), and the first release's bars, the
   full-size baselines and the full-size tool run are still open. The SDCs,
   limits and design files still carry the 400 ps placeholder period, so
   setting the chosen period will change the reduced start's frozen inputs,
   and that freeze will be rewritten with a rerun of the reduced start.
2. **Setup TNS cut on the reduced start is 42%, against the 80% bar.** The
   judge's table on the reduced start (run `build/memctl-small/judge`, 3
   rounds) gives slow TNS over both modes -3,954.5 ps at the start and
   -2,286.3 ps for elster-eco, against -3,674.7 ps for the stock post-route
   repair. Every endpoint left starts at one SRAM read port and runs through
   the SECDED syndrome and correction logic. The flow had already made 231
   of the 292 cells on those paths SLVT, upsizing finds no free sites on the
   right of the cells, and splits or clones on the shared syndrome nets slow
   another failing endpoint below its start slack, so the acceptance rules
   refuse them (runs/memctl-small-tool). The bar is listed as a known miss of
   the reduced judge in CI (tests/cases/memctl/small_misses.tsv).
3. **Two engine unit tests fail and are listed misses**
   (tests/unit/known_misses.tsv). In a3_dependants and p2_tns, a re-time in
   OpenSTA shows that the case has no move that the acceptance rules refuse
   in the way the test expects, so the cases need new figures. Withdrawal of
   a dependant through the check command is therefore tested only on the
   gcd block (tests/tool), not by a unit test.
4. **DRC is left out of the reduced judge in CI**, because it takes about
   five minutes a result. It is a listed miss of that judge, and the
   full-size judge (`make memctl`) runs it.
5. **CI takes about 47 minutes, against an aim of 20** (2,820 s in the run
   above, on a machine shared with other jobs). The reduced memory
   controller through the stock flow takes about 15 minutes of it (detailed
   routing alone about 6), the reduced judge, which runs the no-edit rerun,
   the stock repair and the tool and judges all four with signoff, about 14,
   and the planted faults about 3. The routed reduced block has 6,025 cells, above the 3,000 to
   5,000 planned, because the tree and hold repair added 1,500.
6. **The reduced start has no slew or capacitance violation**, so the
   electrical moves are exercised only by unit tests, not at block level.
7. **The snapshot gives one slack per pin for both edges**, so the
   prediction overstates degradations (7.3 ps on a 12.9 ps change on gcd)
   and hold chains can be predicted short. Per-edge slacks would need a
   change of the snapshot format.
8. **Slow-corner hold is pessimistic in the export** on paths through the
   XOR and half-adder arcs that only the FF Liberty has (12.7 ps on gcd,
   34 ps on the reduced memory controller), because the netlist is linked to
   the fast corner's Liberty. Setup and fast-corner hold are within 0.19 ps
   of the judge on the reduced start (doc/export.rst).
9. **Plan time on a 43,583-instance block is 291 s**, over the engine's
   two-minute aim (doc/engine.rst), on a scaling block with 3,536 failing
   endpoints.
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
