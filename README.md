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
| doc/ecc.rst | the ECC datapath test block |

## Building and testing

You need the tools of this machine: OpenROAD, OpenSTA, Yosys, Verilator,
signoff, KLayout and ORFS with the asap7 platform in `$FLOW_HOME`
(default `/opt/orfs/flow`). The CI script `.ci/run` installs the Debian
packages the project builds with (cmake, g++, zlib, tcl, tcllib) and then
runs the test command:

    make test

`make test` builds the engine, runs the engine unit tests, the memory
controller's lint, synthesis check and smoke test, the reset-domain check of
its two configurations and of the read-modify-write drop, builds the reduced
memory controller through the stock flow, runs the load and export tests on it,
runs the tool on it and judges the result, runs the two tool tests on routed
blocks (electrical moves under tighter sign-off limits, and a hold miss
whose fix conflicts with setup in the other mode), the ECC block's and the
read-modify-write drop's lint and smoke tests, the judge scripts' own
tests on hand-made inputs (report check, hold trades, replay compare), and
the planted faults.
Every stage reruns only when the content of its inputs changes. Put `build/`
on a disk with room: a full-size start takes several GB. Stages run four at
a time (`TEST_JOBS`), and those off the critical path run at a lower
priority (`TEST_BACKGROUND`, `nice -n 10` by default). The unit tests run
eight at a time (`UNIT_JOBS`) outside make's jobserver.

Other targets:

| target | what it does |
|---|---|
| `make engine` | builds `build/engine/elster-eco-engine` |
| `make unit` | the engine unit tests (ctest label `unit`) |
| `make model` | the Murphi models of the scheduler's ordering (outside CI) |
| `make memctl-start` | the full-size memory controller through the stock flow, into `build/memctl/start/` |
| `make memctl-small-start` | the reduced configuration, into `build/memctl-small/start/` |
| `make memctl` | the full-size judging run: start, no-edit rerun, stock repair and the tool's result, each judged, with the bar table; `JUDGE_ARGS=--keep-baselines` keeps the rerun and stock repair already made, and `JUDGE_ARGS=--no-stock` leaves the stock repair out, and `JUDGE_ARGS=--eco-run DIR` judges a tool run made elsewhere instead of running the tool; a judge that is stopped goes on from its last finished stage, and the stock repair's setup repair is a stage of its own |
| `make faults` | the planted faults |
| `make ecc-start`, `make ecc` | the ECC block's start and its judge (outside CI); `make ecc-trial PERIOD=...` runs a period trial |
| `make memctl-rmw-start`, `make memctl-rmw` | the read-modify-write drop's start and its judge (outside CI) |

## Running the tool

    make engine
    bin/elster-eco run BLOCK --out DIR [--rounds N]
    bin/elster-eco export BLOCK --out DIR
    bin/elster-eco replay BLOCK DIR/final/changes.tcl --out DIR/replay

`DIR/final` holds the delivered block, the cumulative `changes.tcl`,
`report.tsv` and `report.txt`. The user guide describes the rest.

## Status

Figures come from the runs named in each row. The CI figures are from a run
of `.ci/run` with an empty HOME on a clean clone of commit ab7da91, which
passed every stage in 3,017 s on an otherwise idle machine: 133 of 133 unit tests (six
listed misses failing on their checks), 14 block tests, 120 tool tests, both
routed-block tests (the electrical test's result check a listed miss), the
report-check test, 3 of 3 planted faults caught, all three freezes, 45 smoke
runs and the reduced judge with its two listed misses (slow TNS -3,954.5 to
-2,043.1 ps for elster-eco, -3,326.7 ps for the stock repair; report rows 0
mismatches). Later commits add the hold trades test (23 cases, passing
when run by hand on aafe55a) and split the judge's stock repair into two
stages, whose reduced judge was run by hand on bc32e33 (known issue 33);
no CI run of them was made before landing. After the flow's reading of
the SDC after the clock tree changed, `make test NPROC=4` ran on a clean
clone of 9062683 with an empty HOME (not through `.ci/run`, on a machine
busy with the full-size memory controller flow) in about 1,280 s and passed
every stage but the ECC block's freeze, which the next commit wrote again
for the start at 530 ps. After the FIFO end exchange, the shared
synchronizer clocks and the coremux hold exception, `make test NPROC=4` ran
on a clean clone of d277128 with an empty HOME (not through `.ci/run`, on a
machine busy with two full-size tree steps) and passed every stage in
1,646 s: the reduced judge with its two listed misses, whose start and
result matched runs/memctl-small-start-4 to the printed digit (slow TNS
-2,337.4 to -1,256.3 ps for elster-eco, -2,618.7 ps for the stock repair,
coremux hold 32 to 0), the reset-domain check on all three tops, the
electrical test as its listed miss, 16 of 16 runs in each memory
controller bench and the drop's, and all freezes. After the full-size
period became 1,000 ps, `make test NPROC=4` on a clean clone of 860d569
with an empty HOME (not through `.ci/run`, beside the full-size and drop
flows) passed every stage in 1,675 s with the same reduced figures, and
on a clean clone of e8c0c9f (beside the drop's tree step) in 1,501 s, with
the same figures again.

The test blocks changed at commit 2eef56f and after: the memory controller's
reset crossings and its PHY timing after a PHY reset, the ECC block's read
credit and the drop's starvation rule were mended, the SDCs keep the inverter
between synchronizer stages, the floorplans are sized for 65% utilization,
the ECC flow repairs every violating endpoint, and the memory controller's
tree step has its hold repair as a stage of its own, which keeps the SDC
that the tree step read after estimating its wires (0d6b8b9). The ECC
block's start was rebuilt from them at 530 ps (runs/ecc-start-3), on which
the tool met every bar but the check of its report (known issue 40). Each
memory controller FIFO end now leaves reset through a four-phase exchange
with the far domain (8466b8a), the tree step clocks every later
synchronizer stage from its first stage's clock net (4a0ecfa), and coremux
drops the hold check into synchronizer first stages and catcher reset pins.
The reduced start was rebuilt from them (runs/memctl-small-start-4). The
full-size memory controller start was rebuilt from them at 1,000 ps and
frozen (runs/memctl-start-2). `make memctl` with the tool of 853e853 judged
it with all four results (runs/memctl-start-2-judge): every bar is met but
setup TNS, cut by 35.4% against 80% (known issue 1). Release 1.0, the other
full-size figures below and the earlier ECC tool runs come from starts of
the earlier RTL (that of 9193bed and before), whose records stay in runs/.

Release 1.0 is the tool of commit 0422e25, judged on the full-size memory
controller from a clean checkout (runs/memctl-release, section Release 1.0
below). Every bar is met there except the setup TNS cut, 68.3% against 80%
(known issue 1), and the stock repair's column is not yet made (known issue
33). The engine of e3c26f0, which came after, changes the electrical and
hold moves and has not been run at full size.
On the ECC block the tool's first untuned run cut slow TNS by 94.5% and
missed the slew bar (runs/ecc-untuned), and the tool of 185aafa met every
bar there (runs/ecc-tuned).

| part | state |
|---|---|
| tool specification, snapshot, change list, report | written (doc/specification.rst); pins.tsv also gives slack and arrival per edge, and clock.tsv every clock pin's arrivals |
| Tcl layer: load with input checks, export, re-time, apply, held ECO route, extraction, driver with the swaps-alone rule, replay | built; 120 tool tests pass on the gcd block (run by hand on 01caca2), among them the held route's check of held wires over placed cells (known issue 39); on the reduced memory controller the export lies within 0.19 ps of the judge on every bar's endpoints (doc/export.rst) |
| engine: Liberty, library, prediction, moves (like-pin swaps, repeaters and own clones among them), cone pass, clock taps, acceptance rules, placement, check, report | built; 133 unit tests in the CI run of 912637d (77 engine and harness tests and 56 snapshot-form tests, one for each case), with a3_dependants, cone_hold_budget, two_clock_side, slower_upsize, clock_tap_launch and electrical_cluster listed misses failing on their checks (known issues 3, 5, 26, 31 and 37); electrical splits go in clusters and in steps, and the prediction stops at pins that carry no timing in a scene; `clock_delay` and `clock_resize` are not built |
| tool tests on routed blocks | a fast hold miss in one mode whose endpoint delay would break slow setup in the other mode, on the gcd block: resolved by a side-branch buffer, checked in OpenSTA (passes); electrical moves on the reduced start under sign-off limits tighter than the flow's: slow slew violations 371 to 0, data-driver load violations 38 and 48 to 1, coremux hold 32 to 0, 2 new slow setup violators at -1.0 ps, still a listed miss (runs/memctl-small-start-4, run on the tree of e52b96c, known issue 32); on the start of the earlier RTL: slow slew violations 239 to 34, fast ones 52 to 0, load violations 30 and 34 to 3 and coremux hold 38 to 1 with the engine that extends hold chains, still a listed miss (runs/electrical-chain, known issue 32) |
| memory controller RTL, smoke test, ordering models | built; 16 runs pass in each bench (memctl and memctl_small), among them 161 core reset pairs, 161 PHY reset pairs and two reset storms of 3,000 bursts judged by the FIFO end rule, signoff's bench and coverage checks pass (21 of 21 and 3 of 3 items, run of d277128); the design review of the reset scheme and the drop's starvation rule found a deadlock (mended), an early release (mended by a four-phase exchange at each FIFO end's release, known issue 49) and a starvation bound that held only per command (restated) (doc/design_review.rst, M1 to M8), `make model` passes 21 of 21 checks (runs/memctl-rmw-starvation); the reset-domain check passes on all three tops with 586, 68 and 634 accepted crossings and fails on the RTL of 9193bed (runs/memctl-reset-domains) |
| reduced memory controller start | rebuilt from the RTL of 8466b8a (FIFO end exchange) at 650 ps with the flow of 4a0ecfa (later synchronizer stages on their first stage's clock net) and the coremux hold exception into synchronizer first stages, and frozen; func.slow WNS -34.3 ps (5.3%), slow TNS -2,337.4 ps over both modes, 32 coremux.fast hold violators, 908.77 um2, signoff crossings 9 of 9 (runs/memctl-small-start-4); the starts before it are in runs/memctl-small-start-3, runs/memctl-small-start-2 and runs/memctl-small-start |
| tool on the reduced start, judged | on the start of runs/memctl-small-start-4, by `make memctl-small-judge` with the tool of 4a0ecfa: fast-corner hold violators 32 to 0, no slew or capacitance violation, slow setup TNS over both modes -2,337.4 to -1,256.3 ps (46.3% cut, bar 80%), WNS -34.3 to -25.0 ps, area +0.6%, replay equal, report rows 0 against the judge, signoff placement, routing, frozen and equiv pass; stock repair -2,618.7 ps; before the coremux hold exception the tool left 3 coremux.fast hold violations at a catcher's reset pins and a synchronizer's first stage, which no move may buffer; on the starts before it 45.0% (runs/memctl-small-start-3) and 44.8% (runs/memctl-small-start-2), on the start of the earlier RTL 48.3% (CI runs of b8ab62d, df4b9d1, 091e197 and 1016d71) |
| full-size memory controller start | of the mended RTL: built at 1,000 ps with the flow of 4a0ecfa and frozen; func.slow WNS -76.2 ps (7.6%), TNS -18,938.6 ps per mode over 462 endpoints, coremux.fast hold -0.8 ps over 5 endpoints, 50,860 cells, 7,185.26 um2, 65.4% utilization with the SRAMs, signoff crossings 9 of 9 (runs/memctl-start-2); of the RTL of 9193bed: built at 1,000 ps and frozen; func.slow WNS -64.2 ps (6.4%), TNS -9,188 ps per mode over 339 endpoints, coremux.fast hold -11.0 ps over 26 endpoints, 50,920 cells (runs/memctl-start); rebuilt from the committed sources in 11,529 s (runs/memctl-cone2) and 12,511 s (runs/memctl-cone-stall), and from a clean clone of df3de8b for release 1.0 (known issue 33), each time with every frozen figure equal |
| full-size tool run | on the start of the mended RTL (tool of 853e853, judged with the stock repair): coremux.fast hold violations 5 to 0, no slew or capacitance violation, slow setup TNS over both modes -37,877.3 to -24,460.1 ps (35.4% cut, bar 80%), WNS -76.2 to -71.3 ps, area +0.02%, signoff placement, routing, frozen, equiv and drc pass, replay equal, report rows 0 mismatches, 4,680 s (runs/memctl-start-2-judge); on the start of the earlier RTL: release 1.0 (tool of 0422e25, clean checkout, judged): coremux.fast hold violations 26 to 0, no slew or capacitance violation, slow setup TNS over both modes -18,376.0 to -5,825.1 ps (68.3% cut, bar 80%), WNS -64.2 to -44.4 ps, area +0.05%, signoff placement, routing, frozen, equiv and drc pass, replay equal, report rows 0 mismatches, 9,467 s (runs/memctl-release); with clock taps (0321f77): 33 taps routed, every signoff check and the replay pass, slow TNS -18,376.0 to -10,713.0 ps (41.7%), because round 1's taps starved the cone pass (runs/memctl-clock-tap); the bound of the taps was 82.7% like for like (runs/memctl-clock-bound); best result: tool of 9844f0d, 3 rounds, round 3 routed and delivered, judged: coremux.fast hold violations 26 to 0, no slew or capacitance violation, slow setup TNS over both modes -18,376.0 to -5,849.5 ps (68.2% cut, bar 80%), WNS -64.2 to -50.6 ps, area +0.05%, signoff placement, routing, frozen, equiv and drc pass, replay equal, 3,681 s, 18.1 GB peak (runs/memctl-repeat-arrival); the engine of 53b2ad8 reached 69.6% in the tool's own view, not judged (runs/memctl-repeat); like-pin swaps on short nets 67.1% (e30338c, runs/memctl-pinswap-local), on any net 65.2% (44bb01b, runs/memctl-pinswap), the engine without them 66.0% (3423afb, runs/memctl-cone2), the engine of dacf19d 65.3% (runs/memctl-cone) and the first engine 10.2% (runs/memctl-tool); the trade exception with confirmed side offsets (49064ca) was stopped in round 1 when its plan fell to 233 changes, and both rules are now options, off by default (runs/memctl-trade-offset) |
| full-size baselines | on the start of the mended RTL: no-edit rerun judged equal to the start; stock post-route repair, whose setup stage the incremental global router stopped after 450 iterations (known issue 48): hold fixed, slow TNS -41,313.8 ps, WNS -88.4 ps, frozen fails on 38 moved cells (runs/memctl-start-2-judge); on the start of the earlier RTL: no-edit rerun judged equal to the start (runs/memctl-release, runs/memctl-cone2, runs/memctl-repeat-arrival, runs/memctl-clock-tap); stock post-route repair on the first build of the start: hold fixed, slow TNS -35,639.4 ps, WNS -112.1 ps, frozen fails (runs/memctl-cone), which came from changed nets timed with no wire; with global-route parasitics the reduced start goes to -3,326.7 ps and the full-size rerun was stopped before routing (runs/memctl-stock-gr); the stock repair of the release judge was stopped in its setup repair after 11,080 s beside the tool, and again after 46 minutes alone at 6 iterations a minute, so it has no result; it now runs as two judge stages with a checkpoint after its setup repair (runs/memctl-release, known issue 33) |
| planted faults | 3 of 3 caught (engine, Tcl layer, constraints), 2 further rows judged equivalent (tests/faults/faults.tsv) |
| CI | passes on a clean clone with an empty HOME: 3,017 s for ab7da91 on an idle machine, where the reduced flow (22 min) and then the reduced judge (1,682 s) made the critical path; 3,565 s for 912637d on a machine busy with the full-size release judge; 3,933 s for d1b8604 on a machine busy with full-size flows; 1,377 s for 21bd663 on an idle machine; 1,646 s for d277128 (make test NPROC=4, not .ci/run) beside two full-size tree steps; 1,407 s for 9cce36f (make test NPROC=6) beside a full-size global route, 1,675 s for 860d569 (make test NPROC=4) beside the full-size and drop flows, 1,332 s for 853e853 (.ci/run at its landing), and 1,501 s for e8c0c9f (make test NPROC=4) beside the drop's tree step, each with the same reduced figures (known issue 34) |
| ECC test block | specification, RTL, smoke test (11 runs), SDCs, flow and judge targets built; start rebuilt from the mended RTL at 530 ps with every violating endpoint repaired and frozen: func.slow WNS -48.3 ps (9.1%), slow TNS -14,205.1 and -8,512.7 ps, 141 slow and 175 fast slew violations, 35,787 cells, 64.7% utilization (runs/ecc-start-3); judged with the tool of 0d6b8b9: slow TNS -22,717.8 to -3,440.9 ps (84.9%), WNS -45.9 ps, hold, slew and capacitance clean, area +0.21%, placement, routing, DRC, frozen, equiv and replay passing, 134 report rows missed (runs/ecc-start-3, known issue 40); on the start at 550 ps (4.1% WNS, runs/ecc-start-2) the tool of 70d41c4 cut 87.7% with 12 report rows missed (runs/ecc-mended, known issue 50); on the start of the earlier RTL (runs/ecc-start): first untuned tool run (84c705e) judged: slow TNS cut 94.5%, hold and area met, slew missed, one routing short (runs/ecc-untuned, known issue 16); the tool of 185aafa then met every bar: slow TNS -1,298.1 to -90.2 ps (93.1%), WNS -35.6 ps, hold, slew and capacitance clean, area +0.02%, routing, DRC, frozen, equiv and replay passing (runs/ecc-tuned, judged by a script that runs the judge's commands, not by `make ecc`) |
| read-modify-write drop | Murphi model (`make model` 21 of 21, the starvation count on the bound `STARVE_LIMIT` + 3), specification, RTL with the starvation mend and the FIFO end exchange built, its 16 smoke runs pass (runs/memctl-rmw-starvation for the starvation mend); its start is not built (known issue 15) |
| ECC block, current tool | on the start of the earlier RTL, the tool of a5ee094 met every bar, with the figures of the tool of 185aafa (runs/ecc-head, baselines kept from runs/ecc-untuned) |

## Release 1.0

Release 1.0 is the tool of commit 0422e25 on the full-size memory
controller. A clean clone with an empty build folder ran `make
memctl-start` (runs/memctl-release-start, every frozen figure equal) and
then `make memctl` with the stock repair on (runs/memctl-release).

| bar | start | elster-eco | limit | met |
|---|---|---|---|---|
| fast-corner hold violators, both modes | 26 | 0 | 0 | yes |
| slew and capacitance violators, every scene | 0 | 0 | 0 | yes |
| slow setup TNS, both modes (ps) | -18,376.0 | -5,825.1 (68.3% cut) | -3,675.2 (80% cut) | no |
| slow setup WNS, both modes (ps) | -64.2 | -44.4 | -64.2 | yes |
| other violations, against the no-edit rerun | 0 | 0 | 0 | yes |
| cell area (um2) | 7,133.66 | 7,136.90 (+0.05%) | 7,347.67 | yes |
| placement, routing, frozen, equiv and DRC checks | pass | pass | pass | yes |
| change-list replay | | equal | equal | yes |

The setup bar is missed (known issue 1). The stock repair's result, the
fourth column of the judge's table, was not finished (known issue 33), and
the tool took 9,467 s against the two-hour aim (known issue 42).

## Known issues

Each entry gives what is missed or open, its best figure where there is
one, and the cause as far as it is known.

1. **Setup TNS cut on the full-size start is 35.4%, against the 80% bar**
   (start of the mended RTL, tool of 853e853, runs/memctl-start-2-judge:
   slow TNS over both modes -37,877.3 ps at the start and -24,460.1 ps
   delivered, with every other bar met). Of the 327 endpoints left per mode,
   224 are the scheduler's open-row registers, and 217 are reported as
   `no_legal_move`, their moves refused by the floor of a write-data SRAM
   address pin that shares their logic. The worst path runs through 26
   cells, 21 of them SLVT after the flow's own repair, and 60 to 84 ps of
   the worst paths is clock skew from the tree, which the tool may not
   edit. The tool has not been changed for this start; the entries below
   are attempts on the start of the earlier RTL, where the cut was 68.3%
   (release 1.0, runs/memctl-release: slow TNS over both modes -18,376.0 ps
   at the start and -5,825.1 ps delivered, with every other bar met; 68.2%
   for the tool of 9844f0d, runs/memctl-repeat-arrival). There the worst
   path starts at `u_sched.bank[0][13]`. Attempts: the moves and acceptance rules as planned (10.2%,
   runs/memctl-tool), the same with slack per edge and prediction by
   arrival (19.8% on the 1,040 ps trial, runs/memctl-p1040-tool), the cone
   pass (65.3%, runs/memctl-cone), round 3 kept as its Vt swaps alone where
   its ECO route lost (66.0%, runs/memctl-cone2), like-pin swaps (65.2%,
   runs/memctl-pinswap), like-pin swaps on short local nets only (67.1%,
   runs/memctl-pinswap-local), repeaters and own clones (69.6% in the
   tool's own re-time, not judged because the build folder was lost,
   runs/memctl-repeat), the same with tighter wire bounds and the
   arrival bound (68.2%, runs/memctl-repeat-arrival), and a trade exception
   with confirmed side offsets, stopped in round 1 when its plan fell from
   5,296 to 233 changes (runs/memctl-trade-offset, known issue 27), and,
   as the tenth attempt and the first of another kind, clock taps (41.7%,
   runs/memctl-clock-tap). Their bound on the delivered result was 82.7%
   like for like, almost all from moving `u_sched.bank[0][13]` up one level
   of the clock tree (+2,152.6 ps alone, runs/memctl-clock-bound). The
   engine predicts that tap at a loss (-193.6 ps on the round-2 snapshot),
   because it credits an earlier launch only where every near-critical way
   into a pin takes it and charges the parent net's added load to every
   sink below, so it never took it, while its three capture-side taps in
   round 1 starved the cone pass. On the result of
   runs/memctl-pinswap-local, 209 of the 232 endpoints left, with -2,776 of
   the -3,020.7 ps of TNS per mode, share an 11-cell trunk from
   `u_sched.bank[0][13]` through two OR5x2 gates of 64 and 67 ps, whose
   clock arrives 75.6 ps after that of the register that captures its worst
   path (392.2 against 316.6 ps in func.slow). Every cell on it is SLVT,
   no cell has free sites on its right, moving its cells fails the judge's
   frozen placement check (runs/memctl-small-shift), and its clock may not
   be edited. Taking an OR5 input off the trunk would change the logic,
   which the judge's frozen check allows only for sizes, buffers, inverter
   pairs, clones and like-pin swaps, so it was not built. Earlier hand-made
   trials (643 ps per mode with four like-pin swaps on the trunk, 506 ps
   with a clone, 151 ps with a repeater) put the swapped nets on the rc
   estimate against a base on the extracted SPEF, and the estimate alone is
   2 to 3 ps a net optimistic on this trunk (+1,032.5 ps over both modes for
   the register's Q net, runs/memctl-trunk-probe). Compared like for like,
   the best single swaps on the delivered result gain 600.2 ps (`_45008_` A
   and B), 390.1 ps (`_45023_` A and D) and 359.0 ps (`_48077_` B and C) over
   both modes before routing. The engine refuses the first because the
   arrival walk's margin hides its gain where a second branch of the trunk
   joins, 1.7 ps behind, and, once that is confirmed from the slacks,
   because a side endpoint would go 1.9 ps below its floor. Each round's ECO
   route also lands below its check (known issue 22), 247 and 217 ps per
   mode in rounds 2 and 3 of runs/memctl-repeat-arrival.
2. **Setup TNS cut on the reduced start is 46.3%, against the 80% bar**
   (start of the RTL with the FIFO end exchange: slow TNS over both modes
   -2,337.4 ps, -1,256.3 ps for elster-eco and -2,618.7 ps for the stock
   post-route repair, runs/memctl-small-start-4; on the starts before it
   45.0%, runs/memctl-small-start-3, and 44.8%, runs/memctl-small-start-2).
   On the start of the earlier RTL the cut was
   48.3% (-3,954.5 to -2,043.1 ps in the CI run of b8ab62d), and the
   attempts below were made there. Every endpoint
   left starts at one SRAM read port and runs through the SECDED syndrome
   and correction logic. The flow had already made most cells on those paths
   SLVT, upsizing finds no free sites on the right of the cells, and the
   register `count_uncorrectable[0]` that bounds many candidates has no move
   left. Six attempts so far: the acceptance rules and moves as planned
   (42.2%), slack per edge in the snapshot (41.9%), prediction by arrival
   (48.4%), the cone pass (46.4%, 2 points below the one before), like-pin
   swaps on short local nets (48.3%), and repeaters and own clones with the
   arrival bound on moved loads (48.3% again, -2,043.1 ps in the CI run of
   091e197, whose three rounds took no repeater). A resize that shifts its cell left into free sites there reached 48.7% in
   the tool's own view, and was dropped because it moves start cells, which
   the judge's frozen check refuses (runs/memctl-small-shift). A more
   exact clone and split model, checked against the timer on 20 single
   changes, planned worse (-2,343.8 ps), because one split whose gain came
   only from the reroute was then refused. The bar is a listed miss of the
   reduced judge in CI (tests/cases/memctl/small_misses.tsv).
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
5. **Open review findings** (doc/design_review.rst). Where paths of two
   clocks meet, taking the higher of the walk and the bound can be optimistic
   (E1, 18.6 ps in a constructed case; unit case two_clock_side is a listed
   miss), and a side input ranked at the wrong transition can hide up to
   about 1.3 ps on the full-size start (E2). In the cone pass, swaps that
   each leave a short path above the guard can together break fast hold
   where no bound sees it, which the 30 ps margin covers only in part (E5;
   unit case cone_hold_budget, with two swaps that each have a gain, is a
   listed miss); swaps without a gain can lose TNS that the check keeps
   (E6); and the full-size round-one plan took 8 minutes 27 s and 7.3 GB against
   the 2 minutes of the plan (E11). E7 (slow hold judged through the fast
   corner where the two corners bind on different paths) and E10 (false
   hold rows in the plan's report after a cone pass) are fixed, with unit
   cases slow_hold_binding and cone_report_rows; after a cone pass the
   plan's setup rows still come from the committed state, which can list a
   violation that the block no longer has, and cone_report_rows does not
   pile up far enough to show the old fault. For repeaters and own clones,
   the arrival bound on a moved load's old wire assumes that its driver's arrival is its latest or earliest,
   which a driver with paths of several launch clocks breaks, and a clone's
   own input stub is not timed (E17; unit case repeat_arrival_bound covers
   only a zero bound in a hold scene). A hand-written snapshot that lists
   only driver pins in its paths gets no repeater for a load that is not the
   endpoint (E18). E8 and E9 are fixed.
6. **The reduced and full-size starts have no slew or capacitance
   violation** under their own SDCs, so the electrical moves are exercised at
   block level only by the routed-block test with tighter sign-off limits,
   which the tool fails (known issue 32).
7. **The stock flow's TNS repair covers the worst 5% of the violating
   endpoints** (`TNS_END_PERCENT = 5`) at full size, because a 100% repair
   after the tree had reached 620 of 3,576 endpoints after 55 minutes. The
   two repair steps of the start still took 2.8 hours (runs/memctl-start).
8. **Slow-corner hold is pessimistic in the export** on paths through the
   XOR and half-adder arcs that only the FF Liberty has (12.7 ps on gcd,
   34 ps on the reduced memory controller), because the netlist is linked to
   the fast corner's Liberty. Setup and fast-corner hold are within 0.19 ps
   of the judge on the reduced start (doc/export.rst).
9. **Memory**: the tool's OpenROAD sessions and engine together peaked at
   18.1 GB on the full-size start, during round 1's plan
   (runs/memctl-repeat-arrival, sampled every 5 s; 17.1 GB in
   runs/memctl-cone2), within the 20 GB budget but close to it. The stock repair's detailed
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
15. **The read-modify-write drop has no start yet.** Its RTL, model and
    smoke test are built (tests/cases/memctl-rmw), but its start, freeze,
    baselines and first untuned tool run are not done. Its tree stage needs
    hours with the machine to itself: the installed OpenROAD's setup repair
    re-times the whole block after each move (stack samples showed the main
    thread in OpenSTA's parallel search under `Resizer::journalRestore`), at
    6 to 10 iterations a minute, and earlier runs of the drop needed about
    2,000 setup iterations before the hold repair. Every earlier run was
    ended by the end of its working time inside that stage. A run of the
    RTL of 8466b8a at 880 ps was stopped with the full-size one (known
    issue 43), and a run at 920 ps was stopped in its tree step after 1,990
    setup repair iterations (3 h 16 min beside the full-size flow) at
    -109.1 ps, when the full-size run showed 920 ps to be too short. At
    the committed 1,000 ps its tree step was stopped twice by the end of
    the working time: after 1,800 iterations at -38.8 ps, and again after
    2,930 iterations and 5 h 35 min at -21.0 ps, its WNS unchanged since
    iteration 2,600 while its TNS still fell (6 to 10 iterations a minute,
    against about 23 for the full-size start's 2,800). So the tree step
    alone does not fit in one working period; the installed repair_timing's
    -max_iterations would let the flow stop and keep it in parts, which is
    not built. From the tree step to the measure the full-size start lost
    8.5 ps, so at -21 ps the drop's start may land below the window of 5 to
    10% at 1,000 ps. Its placement was also made at 960 and 970 ps
    (`build/memctl-rmw/trials`), not run further. Signoff's mutants check passes on the drop (29 of 30, 18 of
    20 in control logic), but its phy_reset run aborts exactly the 64 reads
    it asks for, so it has no margin left. The reset runs inject no ECC
    errors. Gate-level simulation of the routed netlist was not run.
16. **The ECC block's slew bar and routing check were missed by its
    first untuned run** (runs/ecc-untuned, tool of 84c705e, judged): slow
    setup TNS over both modes -1,298.1 to -72.0 ps (94.5% cut), WNS -45.2
    to -35.9 ps, hold 0 and area +0.01%, but all 172 slow and 164 fast slew
    violations stayed, signoff found one M2 short beside a round-3 clone
    (known issue 39), and one report row is not in the judge (known issue
    40). The stock repair reached -467.4 ps with WNS -45.3 ps, below the
    start, and fails its frozen check. The block has no reduced
    configuration. Two of 30 mutants (a lost reset on a skid register's
    valid bit) survive the smoke test. The engine was then changed for
    what the run showed, and the tool of 185aafa met every bar of the block
    (runs/ecc-tuned); that run is not untuned and was not made by `make
    ecc` from a clean checkout.
17. **Two unit tests failed once each**: change_list failed in one of four
    runs when OpenSTA exited without its dump while the case's snapshot was
    made, and bad_trade_override failed once in a run of the suite at six
    jobs beside a full-size tool run. Both passed alone and in every other
    run; the cause was not found.
18. **The full-size judge takes hours.** It took 8,231 s at 12 cores on
    the first build of the start, most of it the stock repair (6,372 s,
    whose `repair_timing` repairs every violating endpoint) and four signoff
    runs of about 1,200 s each. The release judge (runs/memctl-release, 14
    cores) took 13,972 s without a stock result: 9,469 s for the tool beside
    the stock repair, then three signoff runs of 2,189 to 2,456 s beside a
    CI run. A
    change of the Tcl layer rebuilds the rerun and the stock repair, so a
    new tool build is judged with `JUDGE_ARGS=--keep-baselines`, which keeps
    the ones already made for the start and says so, or with
    `JUDGE_ARGS=--no-stock`, which leaves the stock repair out and judges
    the start beside the tool (4,431 s in runs/memctl-cone2, 4,986 s in
    runs/memctl-repeat-arrival).
19. **A round kept as its Vt swaps alone is tested only in part.** The
    path ran on the reduced start with its two conditions forced
    (runs/memctl-small-unrouted), and the tool tests run its rule and
    session on the gcd block. It fired unforced in round 3 of
    runs/memctl-cone2, runs/memctl-pinswap and runs/memctl-pinswap-local,
    and was tried and not kept in round 2 of runs/memctl-pinswap, and no
    hold fix was left out in any of them. The review's hold case (design review, E12) is not a unit case. The
    session's `plan/report.tsv` gives a `not_realised` row in every scene
    for each left-out change's target, violated or not (the delivered
    report takes only the violated ones). A swap that widens a cell and
    overlaps a neighbour there is withdrawn by the apply step without
    failing the session. Two OpenROAD sessions built differently time the
    same block up to 0.09 ps apart, which can decide a near tie (E13).
20. **The cone pass leaves its predicted state far below the block.** Moves
    are not judged again after each commit, so the round-one plan at full
    size predicts -29,440 ps per mode where OpenSTA gives -4,677 ps for its
    swaps. The endpoint phase and the hold phase therefore run before it,
    the plan's predicted figures after a cone pass mean little, and the
    check's re-time is what the round is judged by (doc/engine.rst, Order of
    work).
21. **The unit harness's own rule checks predate the trade allowance and
    the slow-hold rule**: it holds slow setup at the smaller of zero and the
    start slack, and its slow-hold estimate keeps a fixed ratio of three
    without the exception for a move that leaves fast hold where it was, so
    a case whose plan uses the 5 ps trade fails there, and a slow-hold fault
    of the kind of design review E7 is seen only by a case's OpenSTA
    re-time. The acceptance cases judge
    those two rules themselves, and the trade exception on the plan's summed
    gain and losses, which is weaker than the rule on each move.
22. **Routed rounds lose part of what their check predicted.** The check
    re-times edited nets on a placement estimate, which is optimistic
    against the held ECO route (on the trunk of runs/memctl-trunk-probe by 2
    to 3 ps a net, up to +1,032.5 ps of slow TNS over both modes for one
    net): in round 2 of runs/memctl-pinswap the wire
    from `place9833` to `place9832` took 7.4 ps in the check and 13.0 ps
    once routed, and the round lay 387.5 ps per mode below its check. A
    reroute can also come back heavier: there a pin swap rerouted `net9912`
    (three loads) from 7.0 to 11.3 fF, and round 3 lost 1,738.2 ps per mode
    against its check. In runs/memctl-cone2, round 3 resized `place9778`
    from BUFx6f to BUFx8, which is slower at its load (known issue 26). The
    driver keeps a round's Vt swaps alone when its routed form loses, and
    like-pin swaps now trade only nets of at most two loads and 3 fF of
    wire, which brought round 2's loss to 91.8 ps per mode
    (runs/memctl-pinswap-local). The check still estimates every edited
    net, although a resized cell's net keeps its topology, and the
    prediction keeps both nets' SPEF wires for a pin swap.
23. **The stock post-route repair was not judged on the rebuilt start**, so
    its column comes from the first build (runs/memctl-cone), whose frozen
    figures the rebuild gives again. That result's doubled TNS came from the
    baseline script, which let the resizer time changed nets with no wire
    (EST-0027); the script now times them on their global routes. The
    full-size rerun spent 7,489 s in setup repair, reached -45.5 ps WNS in
    its own view, and was stopped in detailed routing to free memory
    (runs/memctl-stock-gr).
24. **An SDC constraint that names an instance pin follows the pin through
    a like-pin swap**, not the signal (a false path through it, case
    analysis, a disabled arc), because the snapshot does not mark such pins
    (design review, E16). The memory controller's SDCs name only
    dont-touch cells, which are never swapped.
25. **The report's detail leaves out the cone pass.** A row's count of
    candidates and refusals covers the endpoint phase only, so an endpoint
    whose only useful move was a swap that the cone refused for hold
    (unit case pin_swap_hold) reads `no_room` with no word of it.
26. **An upsizing may be slower at its own load** (slower_upsize is a listed
    miss). BUFx8 and BUFx10 have a small first stage and are slower than
    BUFx6f below about 45 fF. A rule that refused such upsizings was tried
    and taken out, because in a round-two plan at full size it changed
    three setup-phase resizes, and the cone pass then passed 108 of 11,961
    candidates against 2,240 without it (runs/memctl-pinswap).
27. **The cone pass stalls when a setup move leaves the fast hold of a
    register with a wide fan-in at the guard.** Every cone candidate in that
    register's fan-in then fails the hold rule on its bound. It was seen
    twice in plans on full-size snapshots: with like-pin swaps in the setup
    phase (186 of 37,464 candidates passed, against 7,302 of 20,181), and
    with the rule of known issue 26. Swaps are therefore tried in the cone
    pass only, but any setup move can still cause it, and it did again on
    the round-one snapshot with `side_slack_offsets` 1, where one of ten
    changed setup-phase moves left `issued_address[2]/D` at the guard and
    9,388 cone candidates failed on it (runs/memctl-trade-offset).
28. **Unit case cone_enabling_loss is finely balanced.** It needs the setup
    phase to take one swap for a 0.06 ps lead, and it reads the cone pass
    from `plan.log` lines that the specification does not fix, so a change
    of either makes it fail rather than pass without testing its rule. It
    has no register in its cones, so the rule that a register is swapped
    only for its own gain is not tested there. The fault it was written for
    (runs/memctl-cone-stall) had passed every unit test before it.
29. **The trade exception and the confirmed side offsets are off by
    default.** With `trade_ratio` above 0 the check can withdraw a trade
    together with every earlier move at the traded endpoint, a trade's gain
    is never checked, and the cone pass cannot trade (design review, E19).
    With `side_slack_offsets` 1 a fan-in's slack stands for its arrival's
    distance even where a false path or another clock gives it a different
    required time (E20), and at full size the option stalled the cone pass
    of round one (known issue 27). Their unit cases set them on.
30. **The engine splits no near-critical loads off a critical net.** Its
    split sets are the side loads with positive slack or every side load,
    so the Q net of `u_sched.bank[0][13]`, whose side loads include the
    critical `clone15779`, gets no candidate that moves only `_44728_` and
    `place13943`. Such a split gained 165.7 ps over both modes before
    routing (runs/memctl-trunk-probe), so its absence costs little there.
31. **Clock-arrival moves are partly built and off by default.** Only
    `clock_tap` is made; `clock_delay` and `clock_resize` are specified and
    not built, and the judge's frozen check no longer compares the clock
    tree, with no exception list of the delivered moves in its place (design
    review E28). The review findings E22 to E26 are open: the moved sink's
    setup and hold times at its new clock transition, the common-path credit
    and branch resistance on the other sinks, the whole parent net that the
    route reroutes, and signoff's typical-corner clock checks. The derived
    clock layer range starts at M2 on the reduced start, because pin access
    puts a tenth of its clock wiring there. Unit case clock_tap_launch is a
    listed miss: its prediction is 1.03 ps below OpenSTA against the 1 ps
    it allows.
32. **Electrical moves under tighter sign-off limits fail** (tool test
    electrical-test, a listed miss in tests/tool/routed_misses.tsv). On the
    reduced start of runs/memctl-small-start-4 (`make electrical-test` on
    the tree of e52b96c) one round took slow slew violations from 371 to 0,
    data-driver load violations from 38 and 48 to 1 in each mode
    (`_7083_/Y` at 34.7 fF against 20 fF) and coremux fast hold from 32 to
    0, added 2 slow setup violators at -1.0 ps (`count_corrected[1]` and
    `[4]`), and left clock-tree drivers that gain load by coupling to
    rerouted nets. The rest of this entry is of the start of the earlier
    RTL. With a
    160 ps slew and 20 fF load limit on the reduced start, the engine that
    extends hold chains and bounds a kept load's wire gain by its old delay,
    in one round judged by signoff and the measure (the test run outside CI,
    on the working tree that became the commit of runs/electrical-chain),
    took slow slew violations from 239 to 34 per mode, fast ones from 52 to
    0, data-driver load violations from 30 and 34 to 3, coremux fast hold
    violations from 38 to 1 and slow setup violators from 71 to 62, with
    the setup WNS bar met and signoff's placement and routing checks
    passing. The engine of 83f8895 had left 12 slow slew, 12 and 16 load
    and 11 hold violations (runs/electrical-wire-bound). Every slew
    violation left is a load of the reset net `core_reset_n`, up to 172 ps,
    where the plan made the same split as before, so the difference most
    likely comes from that net's reroute (not traced). Its driver takes one
    split, and the others are refused for the driver's predicted load or
    for hold at `core_config_ack/RESETN`. That removal check starts at
    48.1 ps of fast hold, far above the guard, but each split speeds the
    loads left on the driver: after round one's single split of four loads
    the plan predicts 25.3 ps and the check's OpenSTA re-time gives 32.1 ps,
    and the next split is predicted at -0.1 ps (a trace of the plan of the
    CI run of ab7da91, re-run by hand). So the split's bound on kept loads is
    about 7 ps pessimistic a step here, and a load that only becomes
    hold-critical through the split is not put behind the buffer first,
    because the hold-first grouping orders loads by their slack at the
    start.
    Ordering them instead by that slack less their wire delay from the
    driver (the arrival columns) was tried on the same snapshot: the plan's
    predicted slow slew violators fell from 47 to 36, but the reset net
    still took one split, because about 40 of its far loads are exposed in
    the same way and one buffer under the 20 fF limit takes about ten. So
    the change was not kept, and the net needs the buffer tree that known
    issue 37 names. Four clock-tree drivers per
    corner end above their start load, by coupling to data nets that the
    round rerouted beside their unchanged wires, which neither the engine
    nor the route step sees. The hold violation left starts at +0.006 ps,
    is reached by no change, and lost 0.15 ps to coupling, because the hold
    phase works only endpoints below zero. The load limit can only be set
    on the whole design, so 8 to 9 clock-tree drivers over it at the start
    are allowed to stay where their load does not grow.
33. **The release judge has no stock-repair result.** The judge of the
    start of the mended RTL has one (runs/memctl-start-2-judge), whose setup
    stage took 2,260 s and its finish stage 1,687 s; the rest of this entry
    concerns the start of the earlier RTL. `make memctl` on
    the clean clone at 0422e25 judged the start, the no-edit rerun and the
    tool's result (runs/memctl-release), but its stock post-route repair,
    run beside the tool, was still in setup repair after 11,080 s (977
    iterations, its own WNS -46.7 ps) and was stopped by hand. Run again in
    the clone with the machine to itself, it made 200 iterations in its
    first 33 minutes, 6 a minute. The earlier full-size run of the same
    script (runs/memctl-stock-gr) made about 1,000 moves in its setup
    repair, and the stopped run needed 1.7 iterations a move, so the setup
    repair alone needs about 1,750 iterations, near five hours, and its hold
    repair (16 attempts there) and detailed route of about 2,000 nets (the
    ECC block's took 2,929 s) then about two more. That does not fit beside
    the signoff runs in the time a judge has, so it was stopped again after
    46 minutes. The stock repair now runs as two judge stages with a
    checkpoint after its setup repair (`stock-setup`, then `stock`; see the
    memory controller stock flow and judge, section Judge). On the reduced
    start the two stages gave the same counts as one session (148 cells
    added, 18 resized, 16 moved, 1 removed, 308 nets rerouted, 785.847 um2),
    and a netlist that differs only in the order in which new hold buffers
    and nets were named, and the reduced judge of bc32e33 (run by hand,
    2,038 s at 6 cores) gave
    the stock result -3,320.2 ps slow TNS, -39.1 ps WNS and 809.948 um2,
    against -3,326.7 ps, -39.1 ps and 809.948 um2 in one session (CI run of
    ab7da91). So the bar table's four results do not yet come from one
    start. The earlier stock result on this start's first build doubled
    slow TNS because the baseline script timed changed nets with no wire,
    which the script no longer does (runs/memctl-stock-gr).
34. **CI takes longer than the aim of about 20 minutes.** The CI runs of
    the last three landings took 3,354, 2,857 and 3,021 s. One cause was
    found in the time-stamped log of a CI run on a clean clone: ctest,
    started by make, joined make's jobserver, took one token and ran each
    unit suite one test at a time (1,798 s for 77 tests whose times add up
    to 1,905 s, and twice more in the engine faults). ctest now runs
    outside the jobserver with its own job count, the snapshot form check
    is one test per case, and a faulted engine copy runs its expected check
    first, so the engine faults took 372 s on a busy machine against 3,853 s
    before. The stages off the critical path run at nice 10 and the judge's
    stock repair at nice 5. The run of 912637d on a machine busy with the
    full-size release judge took 3,565 s: the reduced flow 33.5 minutes,
    then the reduced judge 1,644 s (its tool run of three rounds 1,196 s,
    each round's held route sweeping the whole die in the router's first two
    iterations whatever the number of nets), with the electrical test (18
    minutes) ending before it. On an idle machine the run of ab7da91 took
    3,017 s, about what the landings took before: the unit tests 250 s and
    the engine faults 354 s, but the reduced flow 22 minutes (its detailed
    route 554 s) and then the reduced judge 1,682 s (the rerun 88 s, the
    tool 1,181 s beside the stock repair, then the signoff runs). The
    reduced flow and the tool's routed rounds in series are now the floor of
    CI, so the next step is a smaller reduced configuration for CI, with its
    own frozen start. Two costs in that floor do not shrink with the block.
    Every OpenROAD process reads the 36 Liberty files of both corners, which
    took 24 to 26 s alone (the same for unpacked copies), and the reduced
    flow starts 16 such processes, so about 6.5 of its 22 minutes go to
    reading Liberty; each of the tool's rounds and each signoff and measure
    run reads them again. The detailed router sweeps the whole die in each
    iteration whatever the number of nets: in round 2 of that CI run it took
    46 s for the first sweep over 10 edited nets. The reduced configuration
    cannot lose SRAMs without changing the frozen RTL, because each of its
    six macros comes from one memory of the controller, and the queue's
    fakeram7_256x32 is 42 um tall, which sets the die's height. The
    electrical test also runs on the reduced memory controller, after its
    flow, so moving only the judge to a smaller block would still leave
    about 40 minutes on the critical path.
35. **A judge stage's stamp hashes the tool when the stage starts.** The
    `eco` stage runs copies of the engine and of the Tcl layer taken as it
    starts, so an edit or a rebuild in the same checkout no longer reaches
    its later rounds. The rerun, the stock repair's two stages and the
    replay still read their scripts from the checkout while they run, so
    full-size judges are still run from a clone of their commit, and the
    record names that commit.
36. **The judge's check of the delivered report** (every row a violation
    in the judge's measure, every violation a row) has met real data only
    for slow setup rows (132 of 132 matched on the reduced judge); its hold,
    slew and capacitance branches are tested on hand-made inputs
    (report-check-test), its 0.5 fF capacitance tolerance is not backed by
    a measured figure, slow-corner hold rows may lie below the judge by any
    amount (known issue 8), and the report's `start` column is not compared.
37. **Unit case electrical_cluster is a listed miss**
    (tests/unit/known_misses.tsv). A net of 48 loads and 77.5 fF under a
    20 fF limit is split in five steps, each a buffer at the centre of one
    cluster hung from the driver, and OpenSTA then gives the driver 57.6 fF.
    The next split would take a load kept on the driver below zero slow
    hold in the prediction (-24.8 ps, 1.1 ps in OpenSTA). A buffer tree
    with buffers near the driver for the far clusters, or one change that
    makes the whole split, is not built.
38. **Splits of a net driven by an input port are predicted coarsely.**
    The SDC's driving cell is not in the snapshot, so the port's transition
    is scaled by its load: in unit case port_driver_split it is predicted
    19.5% above OpenSTA after two splits, and in constant_net_split 21.4%
    below it after three, on the side that hides a violation, which only the
    check's re-time and the routed round catch. In port_driver_split the
    plan also stops with 13 loads left on the port's net, because further
    splits are refused for slow hold at `ff_m0/D` (-22.9 to -68.3 ps
    predicted), where OpenSTA keeps 58.25 ps after the next split; the
    bound there seems to fall back to the pin's worst slack, set by a path
    that no split touches, less the loss. This is not yet traced.
39. **The held route checks held wires against changed cells only.** The
    router reports no short or spacing violation between two fixed objects,
    so in the ECC block's untuned run (runs/ecc-untuned) a clone placed
    under an unedited net's M2 wire (`net8004` over pin B of `eco_r3_c1`, an
    XNOR2x1 with M2 pin shapes) passed its held route with 0 markers and
    failed signoff's routing check. The session now finds every held wire
    or via that overlaps a pin or obstruction of a placed or resized cell
    and routes that net again, or withdraws the change where the net is a
    clock or dont-touch net (tool test route_cover). Run again on that
    round's input and change list, the route found `net8004`, and its new
    M2 wiring in the written DEF no longer crosses the pin (read from the
    DEF, not judged by signoff). Other conflicts between two fixed objects still go unseen, and a
    change list whose changes edit no net skips the check.
40. **The export and the judge disagree on what is a setup endpoint at a
    gate held by case analysis.** The export lists `_27525_/C`, an input of
    an `OR5x1` whose other input is the ECC block's bypass select, as a
    setup endpoint (-0.718 ps), which the judge's measure does not list,
    so the delivered report has a row that the judge's check counts as not
    violated (runs/ecc-untuned). On the start of the mended RTL there are 12
    such rows (`_27363_/B` at -11.0 ps, `_29823_/C` at -12.0 ps and ten
    more), so the report check fails there, the only bar missed
    (runs/ecc-mended). On the start at 530 ps there are 134 such rows of
    521, all in func.slow (`_26259_/A1` at -12.9 ps for one), again the
    only bar missed (runs/ecc-start-3); whether they all sit beside the
    bypass select was not checked. Which check OpenSTA infers there was
    not looked into.
41. **The hold phase's chain on a chain has no unit case.** A pin that a
    delay chain of the same round moved stays an insertion point on the
    chain's net (doc/engine.rst, Hold fixes and hold-setup conflicts). It
    took coremux fast hold in the electrical test from 11 to 1
    (runs/electrical-chain), but cases written from the specification did
    not reach it: on a path of two nets with wire loads of 0.3 to 6 fF and
    40 to 84 ps of setup room the engine placed one chain every time,
    because the retry at the first point spends, for the need plus the
    shortfall, the room that a further chain would use. Which stop of that
    retry leads to a chain on a chain was not worked out.
42. **The tool's full-size run took longer than the two-hour aim on the
    start of the earlier RTL.** The release run took 9,467 s (runs/memctl-release), against 3,681 s for the
    tool of 9844f0d on the same start (runs/memctl-repeat-arrival). Each
    round's export took 689 to 745 s, of which writing `pins.tsv` took
    578 to 585 s, since the slack and arrival of every pin are read per edge
    and per path tag through the timer's Tcl interface. Each load read the
    SDCs for 243 to 339 s, most likely because signoff's port-budget helper,
    which the SDCs source, times the whole block to find the mean clock
    arrival. Round 1's plan took 1,107 s and
    round 2's held route 1,256 s. The release run shared the machine with
    the stock repair and three signoff runs, and the export code is not
    slower than that of 9844f0d: on the reduced start, alone beside the
    stock repair's four threads, the export of 9844f0d and that of 99c392d
    wrote the same `pins.tsv` in 39.2 and 38.9 s (whole snapshot 58.3 and
    55.3 s). So the growth is most likely contention, which known issue 15
    also saw in the stock repair. The reduced start's `pins.tsv` walks
    940,758 path tags for 18,763 pins, and reading each tag's scene (the
    timer builds the whole tag string) takes about a quarter of it; a
    rewrite that keeps the walk but drops the dictionaries took 23.2 s
    against 21.0 s, so the walk itself is the cost. None of these
    steps has been made faster yet. On the start of the mended RTL the tool
    took 4,680 s, within the aim, with exports of 247 to 298 s and loads of
    145 to 181 s a round, beside the stock repair and the drop's flow
    (runs/memctl-start-2-judge).
43. **The full-size memory controller start of the mended RTL has no
    margin in its period.** It was built at 1,000 ps and frozen
    (runs/memctl-start-2): func.slow WNS -76.2 ps (7.6%), slow TNS
    -37,877.3 ps over both modes. Signoff's crossings check passes on it (9
    of 9), and `make memctl` judged it (runs/memctl-start-2-judge, known
    issue 1). `make memctl-start` with the committed files finds every
    stage of its flow up to date. Below 1,000 ps the flow of the RTL
    with the FIFO end exchange (8466b8a) ends far above the window of 5 to
    10%. Its tree step's repair stalled at -242.6 ps at 880 ps, -198.5 ps at
    940 ps and -129.2 ps at 985 ps, ended at -129.3 ps at 920 ps, and was at
    -154.8 ps at 970 ps when stopped (runs/memctl-trial-880,
    runs/memctl-trial-920, runs/memctl-trials-940-985). So the committed
    period is 1,000 ps, the longest that the limits file allows, and the
    start has no margin left for a longer one. Part of the gap is the clock
    tree, which clocks the write-data SRAMs about 90 ps before the registers
    that launch their addresses and so costs the worst paths about 100 ps
    against placement (memctl flow guide, section Choosing the period). No
    setting of the tree builder was tried against it. The 960 ps trial's two
    unrepairable hold violations between synchronizer stages, which the tree
    had clocked from branches 36 ps apart (runs/memctl-trial-960), led to
    the tree step's shared synchronizer clocks (4a0ecfa), and the new start
    has no func hold violation. Release 1.0 and every full-size figure in
    this file except those of this start and its judge come from the start
    of the RTL of 9193bed (runs/memctl-start), whose reset crossings the
    reset-domain check fails.
44. **Utilization away from 65%.** The full-size memory controller and ECC
    floorplans are sized for 65% from their first routed starts; the
    full-size start of the mended RTL has 65.4% (runs/memctl-start-2). The
    reduced memory controller's core is set by its six macros (42 um tall,
    99.2 um of width in one row), so its start has 41% (cells and macros
    over the core, runs/memctl-small-start-3). The read-modify-write drop
    keeps the full-size floorplan, as a netlist drop would; its synthesized
    area is 6,998 um2 against the base's 6,471 um2, so it will land above
    65%, by how much only its start will show.
45. **The reset-domain check has blind spots.** Macro inputs are not
    checked, so an SRAM write whose enable a reset changes at once is not
    reported (the reorder buffer's write enable depends on the return FIFO).
    A holder that only ports or macros read is never checked. A
    synchronizer's first stage is exempt on its name and direct drive, and
    nothing checks that it feeds only its second stage (signoff's crossings
    check does). The accepted schemes are confirmed only in part: for a
    FIFO word, not that reads are gated by the synchronized pointer or that
    the pointer is Gray-coded; for a two-sample copy, not that the sender
    holds its data or that the commit waits for the second sample
    (doc/memctl.rst, Reset-domain check).
46. **The installed OpenROAD's hold repair stops with RSZ-3009 in front of a
    dont-touch flop.** In the ECC start's tree step with every endpoint
    repaired, the hold repair reached a 4.3 ps hold path between the reset
    synchronizer's stages (10 ps margin), tried to buffer the net of the
    inverter between them, found no load it may move, and stopped the flow.
    The SDCs now keep that inverter and its net with the stages, as the
    specification asks of the connection between stages, and the repair
    then ends clean (1,970 hold buffers, that path at +4.3 ps).
47. **The bench's time for a PHY_TIMING copy is its own choice.** The
    specification gives no copy time, so while a copy can be in flight (3
    register and 6 PHY-side cycles after a write, 8 and 6 after a register
    bus reset ends) the DFI model accepts the lesser of the old and new
    values. The drop's starvation check holds the old partial write to a
    bound of 9 x `STARVE_LIMIT` + 2 x `FIFO_DEPTH` + 4 commands at the DFI,
    looser than the scheduler's `STARVE_LIMIT` + 3 picks, because the DFI
    count includes the picks of the partial write that holds the register
    and the commands already in the FIFO.
48. **The installed OpenROAD's incremental global router stops the stock
    repair.** In the judge's stock repair, the setup
    repair on the start of a91525a stopped after its iteration 136 with
    GRT-0228 (an edge's usage counted below zero, 65534 in a 16-bit count),
    in the same place on a second run, and `global_route -end_incremental`
    then aborted the process. The stock repair's setup phase now ends where
    the router stopped it and keeps its changes in the checkpoint, and the
    finish phase routes them again in a process of its own; the judge's
    workaround list names it. That repair's last iterations had changed
    nothing (runs/memctl-small-start-2), but on another start the stock
    column could lose repair that the router stopped. On the next reduced
    start (runs/memctl-small-start-3) the setup repair stopped after its
    iteration 60 with GRT-0229, another count error of the same router,
    and ended there the same way. On the start of
    runs/memctl-small-start-4 it ran to its end. On the full-size start of
    runs/memctl-start-2 it stopped after its iteration 450 with GRT-0229
    and ended there, at its own WNS of -72.4 ps, and the finished stock
    result judged worse than the start (-41,313.8 against -37,877.3 ps, runs/memctl-start-2-judge).
49. **The FIFO end reset rule is judged in RTL simulation and by reasoning
    only.** Each end leaves reset through a four-phase exchange with the far
    domain (memory controller specification, section Resets; design review,
    M2), and the bench judges the rule in every run on the controller's
    internal signals, with 161 pairs of core resets and 161 of PHY resets
    in runs core_reset_pairs and phy_reset_pairs. In RTL simulation a
    pointer pulse has no width, and no gate-level simulation with the
    routed delays is run. The far reply samples the first synchronizer
    stage of its copy one cycle after that stage, like the second stage
    does, so it relies on the same settling time as any `sync_ff` pair.
    The bench also passes with the Gray pointer synchronizers cut from
    three stages to two (a probe in a scratch copy of the RTL), because in
    simulation the far copy of a reset and the pointer it clears arrive on
    one edge, so the third stage's margin rests on reasoning alone.
50. **The ECC block's judged figures before runs/ecc-start-3 come from
    easier starts.** The start at 550 ps with every violating endpoint
    repaired had func.slow WNS -22.6 ps, 4.1% of the period, below the
    window of 5 to 10% (runs/ecc-start-2, judged in runs/ecc-mended). The
    start is now built at 530 ps, where WNS is -48.3 ps, 9.1%
    (runs/ecc-start-3); the earlier records stay as they were made.
51. **The tool cannot repair hold at an input of a dont-touch cell.** The
    engine moves only load pins of editable cells, and adds no buffer
    behind a driver whose other loads it may not move, so a hold violation
    at a synchronizer's first stage or at a catcher's reset pin, whose
    flops are dont-touch, gets `no_legal_move`. On the reduced start of the
    RTL with the FIFO end exchange, before coremux dropped the hold check
    there, 3 coremux.fast violations were left this way (-17.3, -16.4 and
    -5.5 ps; runs/memctl-small-start-4). The judged reduced and ECC
    results have none left, but a layout whose tree skew puts one at a
    dont-touch input in a timed check would miss the hold bar.
