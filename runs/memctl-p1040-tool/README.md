# The tool on the routed 1,040 ps memctl trial

This run took the four-result judge (`tcl/baseline/judge.sh`, as `make memctl`
runs it) through the routed 1,040 ps period trial of the full-size memory
controller, to see the tool and the judge work at full size before the start
is chosen. The trial is not the frozen start (its func.slow WNS is 4.4% of the
period, under the window of 5 to 10%), so nothing here is a release figure.
The engine was rebuilt in the checkout while the run went on: rounds 1 and 2
planned with the engine of commit e8b6e52, and round 3 with the one of
commit b3c740b, whose export and engine use slack per edge (round 3's
snapshot has the edge columns).

    tcl/baseline/judge.sh --start build/memctl/trials/p1040/start --top memctl \
        --design tests/cases/memctl/design.json --out build/memctl/trials/p1040/rehearsal --cores 8

## Result

From `build/memctl/trials/p1040/rehearsal/bars.txt` (signoff's parasitics and
netlist, measure script in fresh sta sessions, ps and um2):

| bar | start | no-edit rerun | elster-eco, 3 rounds | limit |
|---|---|---|---|---|
| hold coremux.fast violators | 35 | 35 | 0 | 0 |
| hold func.fast violators | 0 | 0 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes | -15287.9 | -15287.9 | -12265.8 (19.8% cut) | >= -3057.6 |
| setup WNS func.slow and coremux.slow | -45.504 | -45.504 | -44.445 | >= -45.504 |
| slow-corner hold violators | 1 | 1 | 0 | <= 1 |
| router markers, DRC violations | 0, 0 | 0, 0 | 0, 0 | rerun's |
| cell area | 7027.123 | 7027.123 | 7030.549 (+0.05%) | <= 7237.94 |
| signoff placement, routing, frozen, equiv, drc | pass | pass | pass | pass |
| change-list replay | | | equal | equal |

Every bar but setup TNS was met. The tool delivered 185 changes: 134 Vt swaps,
5 resizes, one clone and one load split for setup, and 26 delay chains and 18
Vt swaps for hold.

| round | changes accepted | slow TNS, both modes (tool's view) | ECO route | round time |
|---|---|---|---|---|
| 1 | 102 | -14140.9 | 860 s (two attempts, 74 nets released) | 1520 s |
| 2 | 53 | -13231.4 | 139 s | 932 s |
| 3 | 30 | -12265.8 | 71 s | 906 s |

The tool took 3,361 s in all, within the two-hour aim. A round's export took
209 to 307 s at a peak of 10.2 GB, the engine's plan 41 s, and loading the
block 156 s, of which 124 s went to reading the SDCs. Each signoff run took
about 1,350 s on two cores.

## Why setup TNS stays high

Of the 323 failing endpoints in each slow scene, about 200 are the
scheduler's open-row registers (`u_sched.open_row[*][*]`), reached from the
bank state through a 53 fF net (`place12931/Y`, 85 ps of wire delay and a
257 ps transition at `_44372_/A`), and most cells on these paths were already
SLVT. The report gives `no_room` for 506 rows and `no_legal_move` for 22. In
the plan's trace (`--option trace=1`) the upsizings find no free site on the
right of the cell, and nearly every clone and load split is refused because
the predicted slack of the endpoint it serves drops by 20 to 55 ps, while the
routed re-time of the round showed gains. The open-row registers (DFFHQx4)
gain nothing from SLVT, since their setup time falls by about 6 ps for a rising
D but rises by about 4.6 ps for a falling one, and these paths end falling.

Each round realized more than it predicted (round 1: func.slow TNS predicted
-7367, realized -7070), so later rounds kept finding room, about 1,000 ps a
round.

## Failed or not checked

- The stock repair was stopped in its detailed route to free memory: with the
  tool's two sessions (11 and 10 GB) and two period trials running, the
  machine had 1 GB left. The stock repair's route alone took 18 GB. So there
  is no stock result in this table.
- The judge script was edited while this run was in flight, and bash stopped
  at the measure loop. Every stage had finished by then, so the table was
  printed afterwards with `tclsh tcl/baseline/table.tcl --out
  build/memctl/trials/p1040/rehearsal --drc 1`.
- The tool's two OpenROAD sessions together peaked at about 21 GB, over the
  memory budget of 20 GB for a 55,000-cell block.
