# elster-eco on a rebuilt full-size memctl start, with the swaps-alone rule

This run is the tool as it stands at commit 3423afb on the full-size memctl
start, end to end, with three rounds. The engine differs from the one of
runs/memctl-cone (commit dacf19d) by the register gain rule, the 30 ps
fast-hold margin and the area check of the cone pass, the FN and S resize
fix and the cone's hold dependencies. The driver now keeps a round's Vt
swaps alone when the routed round loses in its ECO route (user guide, What
a round does).

## The start, rebuilt

The build folder of the earlier runs was lost, so the start was rebuilt from
the committed sources with `make memctl-start MEMCTL_CORES=12`. It took
11,529 s (synthesis 100, floorplan 56, place 231, cts 5,157, grt 4,464,
route 1,371, finish 141, gds 9), against 12,015 s for the first build. Its
measure in this judge gives every figure of `runs/memctl-start/figures.tsv`
again, to the last digit, and adds the router and DRC counts (0 and 0) that
the frozen record leaves as `-`. No logic cell of it is placed FN or S.

## Commands

```sh
make memctl-start MEMCTL_CORES=12
tcl/baseline/judge.sh --start build/memctl/start --top memctl --design tests/cases/memctl/design.json \
    --out build/memctl/judge --cores 12 --no-stock
tcl/baseline/peak_memory.sh OUT 5      # beside the judge
```

The stock post-route repair was left out (`--no-stock`); its figures on the
same start are those of runs/memctl-cone. The judge took 4,431 s.

## Result

From `build/memctl/judge/bars.txt` (each result judged by its own signoff run
with timing, placement, routing, frozen, equiv and drc, and by the measure
script in fresh sta sessions; ps, um2):

| bar | start | no-edit rerun | elster-eco, round 3 of 3 | limit |
|---|---|---|---|---|
| hold coremux.fast violators | 26 | 26 | 0 | 0 |
| hold func.fast violators | 0 | 0 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes | -18376.0 | -18376.0 | **-6253.4** (66.0% cut) | >= -3675.2 |
| setup WNS func.slow and coremux.slow | -64.179 | -64.179 | -45.074 | >= -64.179 |
| fast-corner setup, slow-corner hold, pulse width, fanout violators | 0 | 0 | 0 | <= rerun |
| router markers, DRC violations | 0, 0 | 0, 0 | 0, 0 | <= rerun |
| cell area | 7133.659 | 7133.659 | 7136.677 (+0.04%) | <= 7347.67 |
| dont-touch objects changed | 0 | 0 | 0 | 0 |
| signoff placement, routing, frozen, equiv, drc | pass | pass | pass | pass |
| change-list replay | | | equal | equal |

Every bar but setup TNS is met. The cut is 66.0%, against 65.3% in
runs/memctl-cone, short of the 80% bar.

```
-0.045074 ns (at least 0), u_sched.bank[0][13]$_DFFE_PP_/Q to g_wdb_data[3].u_sram.g_256x32.u_macro/ce_in; 233 of 8226 endpoints miss, by 3.127 ns in all
replay compare: 55886 delivered and 55886 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 175119 delivered and 175119 replayed rows of pin connection (pin, net), 0 differ
```

## The tool's rounds

| round | changes | slow TNS over both modes, check's estimate | routed and re-timed | time |
|---|---|---|---|---|
| start | | | -18376.0 | |
| 1 | 5,295 | -9285.4 | -9131.6 | 1,285 s |
| 2 | 1,805 | -6208.2 | -6380.7 | 1,004 s |
| 3, routed (round3r, not kept) | 196 | -5986.6 | -6747.7 | 768 s |
| 3, swaps alone (delivered) | 183 | | -6253.3 | 201 s |

Round 3 came out worse than its input once routed, as in runs/memctl-cone,
so the driver timed its 183 Vt swaps alone on round 2's wiring and kept
them. The 13 changes left out were 13 setup upsizings, mostly of placement
buffers in front of SRAM address pins and the scheduler's `open_row`
registers. They are reported as `not_realised` (24 rows) with the change
named, and the 442 other rows as `no_room`. The tool took 3,261 s. The plans
took 373, 178 and 58 s, the exports 225 to 248 s, the held routes about
200 s with one attempt each (61, 46 and 25 nets, no marker, no open). The
peak resident memory of the tool's OpenROAD sessions and engine together was
17.1 GB, during round 1's plan.

The delivered list has 7,283 changes: 7,223 Vt swaps, 30 upsizings and one
clone for setup, and 18 delay chains and 11 Vt swaps for hold.
`placement.png` shows the block pale, the 22 added cells in magenta and the
5,616 swapped or resized cells in orange, almost all in the scheduler.

## Why round 3 loses in its route

The routed round 3 is 761.1 ps below its check's estimate over both modes.
In func.slow, 237 endpoints lost 434.2 ps against the check, in even steps
over groups of endpoints (6.75 ps at each `wdb_free` register, about 7 ps at
SRAM address pins) rather than on a few long detours. The extracted total
capacitance of the 26 nets on the resized cells' pins changed by 6.7 fF in
all against round 2 (the largest, `net9858`, from 6.49 to 9.79 fF), so the
routes themselves did not grow much. The check's placement estimate of wire
capacitance on the edited nets, read with `report_net` after applying round
3's list on round 2 in a separate OpenROAD session, lay within 1.2 fF of
their round-2 SPEF on the 9 nets that the script parsed both ways. Between round 2
and round 3r, 2,039 of 51,445 nets changed their extracted total
capacitance, by 30.1 fF of increases in all, although only 25 nets were
routed. Neither figure explains 761 ps. Wire resistance and the delay of
each stage on the losing paths were not compared, and are the next thing to
look at (README, known issues).

## Not checked

- The stock repair was not run again on the rebuilt start.
- The DRC deck ran on 42 of the die's 208 windows, as signoff samples it.
