# Cone pass stalled by the least-gain rule, full-size memctl (stopped after round 1)

This run is the tool at commit 9ce1f12 on the full-size memctl start,
rebuilt once more from the committed sources because the build folder was
lost with the machine. It was stopped in round 2, after round 1 had shown
a fault of the engine.

## The start, rebuilt

`make memctl-start MEMCTL_CORES=12` took 12,511 s (synthesis 133, floorplan
61, place 241, cts 5,809, grt 4,798, route 1,314, finish 130, gds 8, start
17) on a machine that was also running CI and the reduced flow. The tool's
own start figures are those of `runs/memctl-start/figures.tsv` (func.slow
and coremux.slow setup TNS -9,187.98 ps, 26 coremux.fast hold violators).

## What happened

```
elster-eco: round 1: 401 planned, 383 accepted
elster-eco: round 1: 383 changes accepted, 4 of 6 bars met (not: hold, setup_tns), 1 hold and 0 slew or capacitance violations, slow TNS -14491.7 ps (1181.6 s)
setup cone: 11252 cells, 24408 candidates, 432 passed, 320 accepted
```

Round 1 of runs/memctl-pinswap-local and runs/memctl-repeat planned 5,296
changes and routed to -9,061.9 ps. The engine alone, run on this round's
snapshot, gave:

| engine | changes | cone candidates passed |
|---|---|---|
| commit 53b2ad8 | 5,296 | 7,304 of 24,408 |
| commit 84c5ff0 | 401 | 432 of 24,408 |
| commit 9ce1f12 (this run) | 401 | 432 of 24,408 |
| commit 9844f0d | 5,296, the same list as 53b2ad8 | 7,304 of 24,408 |

The first 81 changes (setup and hold phases) were the same in every plan,
so the cone pass was the cause. Commit 84c5ff0 added a least gain of 5 ps for
repeaters and own clones, and its test refused every setup move predicted
below its least gain, which for any other move is zero. A cone Vt swap
without a gain of its own can show a small loss through its driver's larger
load, and the cone pass takes such swaps on purpose (specification,
Acceptance rules), so nearly all of them were refused. The test now applies only to a move with a least gain
above zero (commit 9844f0d).

No unit test had a cone swap with a predicted loss, so the unit tests
passed with the fault. Unit case cone_enabling_loss now has one.

## Not checked

- Rounds 2 and 3 were not run to the end, and the round-1 result was not
  judged.
