# Bound of the clock-arrival moves on the full-size memctl result

Before the clock-arrival moves were built, their gain was bounded on the
delivered result of `runs/memctl-repeat-arrival` (engine 9844f0d), whose slow
setup TNS over both modes is -5,849.5 ps against the bar of -3,675.2 ps. The
moves had to add at least 2,174.3 ps.

## Windows

`run_windows.sh` times the judge's netlist and parasitics of that result
(`build/memctl/judge/eco/signoff`) in four sta processes, one per scene, with
the start's SDCs. For every register and SRAM it writes the clock arrival and
transition and the worst setup and hold slack over its data pins (captured
paths) and its outputs (launched paths), and for every violating slow-corner
endpoint the worst slack per startpoint down to +100 ps (`windows.tcl`). The
endpoint lists were cut at 2,000 paths, which left some SRAM endpoints listed
only down to -27.5 ps, so bound 1 can be optimistic there. `tree.tcl` writes
every clock driver with its place and arrivals, and every sink's place.
`bound.py` reads them:

    runs/memctl-clock-bound/run_windows.sh build/memctl/judge/eco/signoff build/memctl/start/memctl.block OUT 100
    python3 runs/memctl-clock-bound/bound.py OUT build/memctl/judge/start/measure/setup_slack.tsv 0

The 221 violating endpoints of each mode are launched by 20 sinks and
captured by 193. `u_sched.bank[0][13]` launches the worst path of 185 of
them, `u_sched.bank[0][18]` 28. Every launcher is a DFFHQx4 of the
scheduler's bank table whose clock arrives 385 to 395 ps late at the slow
corner, against 327 to 365 ps at the write-data SRAMs. A window is how far a
sink's clock can move before one of its own paths breaks a bound in any scene
(slow setup at the smaller of zero and its start slack, hold at zero, fast
corner shifts taken as the sink's fast-to-slow arrival ratio, about 0.48):

| sinks | earlier (slow ps) | later (slow ps) | limited by |
|---|---|---|---|
| 17 bank-table launchers | 104 to 165 | 0 | fast hold of their launched paths (53 to 86 ps at the fast corner) |
| open_row[8][3], [11][1], [1][12] | 0.7, 6.8, 0 | 0 | their own captured setup |
| write-data SRAMs | 0 | 25 to 54 | fast hold at their inputs (11.8 to 26.9 ps) |

## Bounds

| bound | slow TNS over both modes | share of what is left that it removes |
|---|---|---|
| delivered result | -5,849.4 | |
| 1: every sink at the edge of its own window | 0.0 | 100% |
| 2: each launcher on the net that feeds its leaf buffer (one level up), within its window | -213.5 | 96.4% |

Bound 2 estimates the arrival on the parent net from the tree: every clock
buffer in it is a BUFx24, a leaf buffer takes 39 to 81 ps at the slow corner
(mean 46.9), and a sink's wire from its driver fits 0.34 ps + 0.374 ps/um
over 7,818 sinks. The parent net lies 0.5 to 20 um from each launcher and
gives it 42 to 53 ps earlier (`bound_sinks.tsv` of the run, not kept). Both
bounds assume that each sink moves alone on its own paths, so the load that a
tap adds to the parent net, which delays every other sink below it, is left
out.

## Probe of the tree

`probe.tcl` makes the 20 taps in OpenROAD on the delivered result, one at a
time and then all together, with every clock net that any tap touches on the
rc estimate before and after, so that each figure is like for like:

    ELSTER_ECO_ROOT=$PWD BLOCK=build/memctl/judge/eco/run/final/memctl.block \
        ODB=build/memctl/judge/eco/run/final/memctl.odb MOVES="{CELL CLK NET} ..." \
        openroad -no_init -no_splash -exit runs/memctl-clock-bound/probe.tcl

```
probe base: slow setup TNS -5400.7 ps over 400 endpoints, WNS -50.6; fast hold 0 violators (worst 0.0); slow hold 0; fast setup 0
probe u_sched.bank[0][13]$_DFFE_PP_ to clknet_5_15__leaf_core_clk_regs: slow setup TNS -3248.1 ps over 302 endpoints, WNS -41.5; ...
probe all moves: slow setup TNS -2723.9 ps over 252 endpoints, WNS -44.8; fast hold 0 violators (worst 0.0); slow hold 0; fast setup 0
probe delta all 2676.8
```

| tap | slow TNS change alone (ps) |
|---|---|
| u_sched.bank[0][13] | +2,152.6 |
| u_sched.bank[1][27], [1][23], [1][5], [1][4] | +434.1, +353.0, +183.1, +173.6 |
| twelve other bank-table registers | -83.4 to 0.0 |
| open_row[1][12], [8][3], [11][1] | -112.1, -84.2, -43.1 |
| all 20 together | +2,676.8 |

The base here is 448.8 ps better than the judge's figure, because the 40
clock nets are on the estimate. Most single taps lose, because the tap adds
load to a parent net that clocks other launchers of the same endpoints and
an endpoint gains only once all its launchers move. No hold endpoint fails
in any scene, and the parent nets' transitions rise to 31.8 to 48.7 ps.

## Decision

On the delivered result the taps add 2,676.8 ps like for like, which would
take slow TNS to about -3,172.7 ps, an 82.7% cut against the 80% bar, so the
moves were built (`clock_tap` only, engine guide section Clock-arrival
moves). The margin is 502 ps, so a result that keeps fewer of these taps, or
loses more to the rerouted parent nets, will miss the bar. The `clock_delay`
and `clock_resize` moves were not bounded further: the capturing SRAMs have
25 to 54 ps of window but no delay cell was priced, and every leaf buffer is
already the largest BUFx24.
