# elster-eco with repeaters and own clones, full-size memctl (tool's view only)

This run is the tool at commit 53b2ad8 on the rebuilt full-size memctl start,
end to end, with three rounds. It adds two candidates to the engine of
runs/memctl-pinswap-local: a repeater that moves the late pin of a setup
stage behind a new SLVT buffer when its net has at least 3 fF of slow-corner
wire, and an own clone of the driver placed beside it for the critical load
alone (engine guide, Repeaters and own clones).

## Commands

```sh
tcl/baseline/judge.sh --start build/memctl/start --top memctl --design tests/cases/memctl/design.json \
    --out build/memctl/judge --cores 12 --no-stock
```

The tool took 3,564.9 s. The build folder, with the judge's signoff runs
still in progress, was lost when the machine was replaced, so this run has
no judged figures and no placement picture. The figures below are the
tool's own re-time after each round's route (driver log, slow TNS summed
over both modes, ps). In runs/memctl-pinswap-local the tool's figure for
the delivered round and the judge's were the same (-6,041.3 ps), but no
judge compared them here.

## The rounds

| round | changes | slow TNS, both modes, check's estimate | routed and re-timed |
|---|---|---|---|
| start | | | -18376.0 |
| 1 | as runs/memctl-pinswap-local | -9131.1 | -9061.9 |
| 2 | 2,513 (2 buffers, 1 clone, 4 pin swaps, 24 upsizings, the rest Vt swaps) | -5901.7 | -5991.6 |
| 3, routed (delivered) | 269 (2 clones, 9 upsizings, 258 Vt swaps) | -5338.8 | -5593.1 |
| 3, swaps alone (not kept) | 258 | | -5890.3 |

The routed round 3 gives a 69.6% cut in the tool's view, against 67.1%
judged for runs/memctl-pinswap-local. It is the first run in which the routed round 3
beat its Vt swaps alone, although it lay 254.3 ps below its check's estimate.
Round 1 gave the figures of runs/memctl-pinswap-local to the last digit.
Its plan refused 856 buffer and 1,176 clone candidates for fast-corner
hold, most of them on a lumped-RC estimate of the old wire (design review,
E17), which commit 9ce1f12 narrows with the snapshot's arrivals
(runs/memctl-repeat-arrival).

A second build of commit 53b2ad8 made the round 3 change list again, byte
for byte, from the same snapshot, so the engine that ran is that commit's.

## Not checked

- No judged figures: setup WNS, hold, slew, area, legality and replay were
  not measured for this run.
- Peak memory was not sampled.
