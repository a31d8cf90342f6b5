# Release 1.0 judge from a clean checkout, full-size memctl

This run judges the tool of commit 0422e25 on the full-size memctl start that
`make memctl-start` rebuilt on a clean clone with an empty build folder
(runs/memctl-release-start). The clone was moved from df3de8b to 0422e25,
whose start inputs are the same, so the stamps of the start held.

## Commands

```sh
make memctl JUDGE_CORES=12     # first attempt, stopped with the working period after its rerun
make memctl JUDGE_CORES=14     # this run; the rerun's stamp was kept
tclsh tcl/judge/hold_trades.tcl build/memctl/judge/start/measure build/memctl/judge/eco/measure \
    build/memctl/judge/eco/run/round1/snapshot/cells.tsv build/memctl/judge/eco/run/final/changes.tcl \
    build/memctl/judge/eco/run/final/report.tsv hold_trades.tsv
```

The stock post-route repair ran beside the tool for 11,080 s and was still in
its setup repair (977 iterations, 374 resized gates, 52 buffers, 130 pin
swaps, its own WNS -46.7 ps) when it was stopped by hand, because with its
hold repair and its detailed route of about 2,000 nets still to come it could
not finish before the working period ended. The judge then judged the other
three results, so the table has no stock column. The tool's stamp is kept,
and the next `make memctl` in the clone makes the stock repair alone and
judges it beside these results.

That `make memctl JUDGE_CORES=14` was run in the clone with nothing else on
the machine. The stock repair's setup repair started at 23:07 and reached
200 iterations at 23:40, 6 a minute at about 4.5 busy cores, its own WNS
-56.6 ps and TNS -4,887.0 ps. A profile of 30 s (perf) put most of the time
in the timer's path search (`VertexPathIterator::findNext`, tag matching
and `Search::mutateTag`), so each move re-times a large cone in four scenes.
At that rate the setup repair needs about five hours and the whole repair
about seven (README, known issue 33), so it was stopped and the stock repair
was split into two judge stages with a checkpoint between them.

## Result

From `build/memctl/judge/bars.txt` (each result judged by its own signoff run
with timing, placement, routing, frozen, equiv and drc, and by the measure
script in fresh sta sessions; ps, um2):

| bar | start | no-edit rerun | stock repair | elster-eco, round 3 of 3 | limit |
|---|---|---|---|---|---|
| hold coremux.fast violators | 26 | 26 | not finished | 0 | 0 |
| hold func.fast violators | 0 | 0 | | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | | 0 | 0 |
| setup TNS slow, both modes | -18376.0 | -18376.0 | | **-5825.1** (68.3% cut) | >= -3675.2 |
| setup WNS func.slow and coremux.slow | -64.179 | -64.179 | | -44.361 | >= -64.179 |
| fast-corner setup, slow-corner hold, pulse width, fanout violators | 0 | 0 | | 0 | <= rerun |
| router markers, DRC violations | 0, 0 | 0, 0 | | 0, 0 | <= rerun |
| cell area | 7133.659 | 7133.659 | | 7136.895 (+0.05%) | <= 7347.67 |
| dont-touch objects changed | 0 | 0 | | 0 | 0 |
| signoff placement, routing, frozen, equiv, drc | pass | pass | | pass | pass |
| change-list replay | | | | equal | equal |
| report rows against the judge | | | | 0 mismatches | 0 |

Every bar but setup TNS is met, and the cut is 68.3% against 80%. That is
0.1 point above runs/memctl-repeat-arrival (tool of 9844f0d, -5,849.5 ps),
with WNS 6.2 ps better (-44.4 against -50.6 ps). The judge's slow TNS equals
the tool's own re-time of the delivered round to 0.1 ps.

```
-0.044361 ns (at least 0), u_sched.bank[0][13]$_DFFE_PP_/Q to g_wdb_data[3].u_sram.g_256x32.u_macro/ce_in; 223 of 8226 endpoints miss, by 2.913 ns in all
replay compare: 55888 delivered and 55888 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 175123 delivered and 175123 replayed rows of pin connection (pin, net), 0 differ
```

The worst path still starts at `u_sched.bank[0][13]`, the trunk that known
issue 1 of the README describes. The report gives 446 rows: 424 `no_room`,
14 `not_realised` and 8 `no_legal_move`.

## The rounds

From the tool's own re-time (slow TNS summed over both modes, ps):

| round | changes | check's estimate | routed and re-timed | time |
|---|---|---|---|---|
| start | | | -18376.0 | |
| 1 | 5,295 | -9131.1 | -9061.9 | 3,237.8 s |
| 2 | 2,495 | -6014.4 | -5959.9 | 3,530.0 s |
| 3, routed (not kept) | 194 | -5442.8 | -6216.9 | 2,239.1 s |
| 3, swaps alone (delivered) | 185 | | -5825.0 | 453.8 s |

Round 1 planned 5,295 changes, one fewer than runs/memctl-repeat-arrival,
with the same check estimate and routed figure. Round 2 routed 54.5 ps better than its check, where the same round
of runs/memctl-repeat-arrival had lost 494.5 ps. Round 3's route lost
774.1 ps against its check and ended below its input, so the round was kept
as its 185 Vt swaps alone.

The delivered list has 7,975 changes: 7,907 Vt swaps, 31 upsizings, 5 pin
swaps, 2 repeaters and 1 clone for setup, and 18 delay chains and 11 Vt
swaps for hold. `placement.png` marks the added cells in magenta and the
changed ones in orange.

## Hold against setup

All 26 hold violators are in coremux.fast: 16 first stages of the FIFO
pointer synchronizers and 10 write-data inputs of the `g_rob_data[3]` SRAM.
Each fix spent slow setup room, in the other mode (func.slow) as well as in
coremux.slow, and no endpoint's slow setup slack went from met to violated.

| endpoints | resolved by | setup room spent at the endpoint, each slow scene |
|---|---|---|
| 16 synchronizer first stages | one delay chain each | 14 to 33 ps, from 757 to 860 ps |
| 8 SRAM write-data inputs | one or two cells on the hold path swapped back to RVT | 14 to 22 ps, from 176 to 279 ps |
| 2 SRAM write-data inputs | a delay chain and a swap back to RVT | 24 and 31 ps, from 262 and 270 ps |

No hold endpoint was reported as a hold-setup conflict, and no hold fix
needed a setup speed-up. The worst fast hold slack left among them is
+0.384 ps (`wd_in[29]`). No clock-arrival move was made, because they are
off by default (README, known issue 31), so there is no sink moved and no
clock hold cost to give.

## Run time

The judge took 13,972 s. The tool took 9,466.6 s, against 3,681.0 s for
the tool of 9844f0d on the same start, and above the two-hour aim. Each
round's export took 689 to 745 s, of which writing `pins.tsv` took 578 to
585 s, and each load read the SDCs for 243 to 339 s. Round 1's plan took
1,107 s and round 2's route 1,256 s. The signoff runs of the start, the
rerun and the result took 2,456, 2,369 and 2,189 s, beside a CI run of the
project.

## Not checked

- The stock repair has no result (above), so the four results of the bar
  table do not yet come from one start.
- Why the export's `pins.tsv` and round 1's plan take three times longer
  than in runs/memctl-repeat-arrival was not traced in this run. A later
  export of the reduced start by the tools of 9844f0d and 99c392d wrote the
  same `pins.tsv` in 39.2 and 38.9 s, so the per-edge columns are not the
  cause, and sharing the machine with the stock repair and the signoff runs
  most likely is (README, known issue 42).
- Each round's result was judged once; the ECO route decides much of each
  round, and a second run was not made.
