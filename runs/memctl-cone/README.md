# elster-eco with the cone pass on the full-size memctl start

This run is `elster-eco run` with three rounds on the frozen full-size start
(`runs/memctl-start`, 1,000 ps), after the engine gained the cone pass, the
setup trade allowance of 5 ps and slow-corner hold judged through the fast
corner (doc/engine.rst, section Order of work). It was made and judged by the
four-result judge as `make memctl` runs it:

    make memctl JUDGE_CORES=12

The engine and Tcl layer were those of commit dacf19d, with one change while
round 3 ran: the block reader gained the option `setup_trade_ps` with the
engine's own default of 5, so every round planned with the same value. The
no-edit rerun and the stock repair are those of the earlier run
(`runs/memctl-tool`), whose stamps matched, and were judged again with it.

## Result

From `build/memctl/judge/bars.txt` (each result judged by its own signoff
run with timing, placement, routing, frozen, equiv and drc, and by the
measure script in fresh sta sessions; ps, um2). The judge took 4,774 s.

| bar | start | no-edit rerun | stock repair | elster-eco, round 2 of 3 | limit |
|---|---|---|---|---|---|
| hold coremux.fast violators | 26 | 26 | 0 | 0 | 0 |
| hold func.fast violators | 0 | 0 | 0 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes | -18376.0 | -18376.0 | **-35639.4** | **-6380.0** (65.3% cut) | >= -3675.2 |
| setup WNS func.slow and coremux.slow | -64.179 | -64.179 | **-112.134** | -45.073 | >= -64.179 |
| fast-corner setup, slow-corner hold, pulse width, fanout violators | 0 | 0 | 0 | 0 | <= rerun |
| router markers, DRC violations | 0, 0 | 0, 0 | 0, 0 | 0, 0 | <= rerun |
| cell area | 7133.659 | 7133.659 | 7160.325 | 7136.677 (+0.04%) | <= 7347.67 |
| dont-touch objects changed | 0 | 0 | 0 | 0 | 0 |
| signoff placement, routing, equiv, drc | pass | pass | pass | pass | pass |
| signoff frozen | | pass | **fail** | pass | pass |
| change-list replay | | | | equal | equal |

Every bar but setup TNS is met, and the cut rose from 10.2% in the earlier
run to 65.3%. The measure agrees with the tool's own re-time of round 2 to
the tenth of a ps. Signoff's slack check gives the same figure:

```
fail setup/func/SS: -0.045073 ns (at least 0), u_sched.bank[0][13]$_DFFE_PP_/Q to g_wdb_data[3].u_sram.g_256x32.u_macro/ce_in; 240 of 8226 endpoints miss, by 3.19 ns in all
PASS  frozen       7 of 7 items passed, 121 s
PASS  equiv        6 of 6 items passed, 152 s
PASS  drc          3 of 3 items passed, 929 s
```

The delivered change list, sourced on the start in a fresh session, gave the
delivered block again:

```
replay compare: 55886 delivered and 55886 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 175119 delivered and 175119 replayed rows of pin connection (pin, net), 0 differ
```

## The tool's rounds

| round | changes | of them in the cone pass | slow TNS per mode (tool's re-time) | WNS | hold violators left | round time |
|---|---|---|---|---|---|---|
| start | | | -9188.0 | -64.179 | 26 | |
| 1 | 5,307 | 5,226 | -4565.4 | -46.217 | 1 (coremux.fast, -0.19 ps) | 1,351 s |
| 2 | 1,796 | 1,738 | -3190.0 | -45.073 | 0 | 1,223 s |
| 3 | 225 | 211 | -3352.6 | -51.015 | 0 | 902 s |

Round 3 made slow TNS and WNS worse, so the driver delivered round 2. The
tool took 3,480 s in all, within the two-hour aim. The plan took 390, 258
and 77 s (the cone pass 240, 114 and 33 s of it), against the plan's budget
of 2 minutes. The check withdrew nothing in any round, and each ECO route
was held, one attempt, no marker and no open net (61, 46 and 25 edited nets,
171 to 245 s). The export sessions peaked at 10.0 to 10.4 GB. The engine's
round-one plan, run alone on a copy of the snapshot, peaked at 7.3 GB.

The delivered list has 7,103 changes: 7,043 Vt swaps, 30 in-place upsizings
and one clone for setup, and 18 delay chains and 11 Vt swaps for hold.
`placement.png` shows the delivered block pale, the 22 added cells in magenta
and the swapped or resized cells in orange, almost all in the scheduler.

## Cone pass

Every one of the 339 failing endpoints starts at the scheduler's bank-state
registers, and 8,897 cell outputs carry negative slack, most of them LVT
already. The endpoint phase worked each endpoint's listed path: speeding it
only exposed the path beside it, and a swap on one of several side-by-side
paths gains nothing alone. The cone pass judges all of those cells at once.

Its prediction is pessimistic by design, because moves are not judged again
after each commit. On the start's round-one snapshot (the same plan as round
1), the engine predicted -29,440 ps per mode after the cone pass, where an
OpenSTA re-time of the plan's 5,289 cell swaps on the start's netlist and
SPEF gave:

| scene | setup TNS | WNS | hold TNS | hold WNS |
|---|---|---|---|---|
| func.slow, start | -9188.0 | -64.2 | 0 | 19.1 |
| func.slow, 5,289 swaps | -4677.3 | -46.2 | 0 | 19.1 |
| coremux.fast, start | 0 | | -124.5 | -11.0 |
| coremux.fast, 5,289 swaps | 0 | | -88.7 | -11.0 |

The hold figure improves only by the plan's hold swaps; the delay chains were
not in that re-time. The same re-time with every cell on a violating path
swapped to SLVT (4,192 swaps) gave -3,747.9 ps and WNS -45.2 ps, so Vt alone
gets to about 59% in one round.

## Why setup TNS stays above the bar

The 240 endpoints left in the report all give `no_room`. Most cells on their
paths are SLVT after round 2, so what is left needs upsizing, which may only
grow into free sites on a cell's right, or cells added in the dense scheduler
region.

Round 3 lost 162.6 ps per mode and 5.9 ps of WNS with 225 changes (212 Vt
swaps and 13 in-place upsizings). The swaps did not lose it. An OpenSTA
re-time of round 3's change list as `replace_cell` calls on round 2's routed
netlist and SPEF, with no reroute, gave:

| scene | setup TNS | WNS |
|---|---|---|
| func.slow, round 2 | -3190.0 | -45.1 |
| func.slow, round 2 with round 3's 225 changes, no reroute | -2946.9 | -45.1 |
| func.slow, round 3 routed and extracted | -3352.6 | -51.0 |

The changes gained 243.1 ps per mode as planned, with hold unchanged, and the
routed round is 405.7 ps worse than that. The loss therefore came with the
ECO route and extraction of the 25 nets that the 13 upsizings edited. Which
of those nets lost the time, and why the check step's estimate on them did
not see it, was not examined. The re-time's log was not kept.

## Failed or not checked

- Memory of the tool's sessions together was not measured.
- The review of the cone pass (doc/design_review.rst, E5 to E11) was made
  while this run was going. E5 (hold lost on a short path that no bound
  sees) did not occur here: every round's re-time and the judge show no
  hold violation.
- The what-if re-times above used OpenSTA's `replace_cell` on the start's
  netlist and SPEF (round one) or on round 2's (round 3), without the
  inserted cells and without rerouting.
- The engine of commit d851ea9, which adds the register gain rule, the
  30 ps fast-hold margin and the area check in the cone pass, has not been
  run end to end at full size. Its round-one plan was re-timed in OpenSTA
  only (-4,677.9 ps per mode).
