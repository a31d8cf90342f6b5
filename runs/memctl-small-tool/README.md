# Reduced memory controller through the tool

The reduced memory controller start (`make memctl-small-start`, 650 ps,
recorded in `runs/memctl-small-start`) was exported, planned and then taken
through three rounds of `elster-eco run`. All figures below are the tool's
own view: the Tcl layer's timer on the routed and extracted rounds. The
judge (signoff and the measure script) was not run on the result.

| step | command | run folder (not committed) |
|---|---|---|
| export | `bin/elster-eco export build/memctl-small/start/memctl_small.block --out build/e4/small/official` | `build/e4/small/official` |
| plan | `elster-eco-engine plan --snapshot build/e4/small/official/snapshot --out DIR --option "dont_use=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*"` | `build/e4/small/plan10` |
| whole tool | `bin/elster-eco run build/e4/small/block-du/memctl_small.block --out build/e4/small/run4/out` with `ELSTER_ECO_THREADS=2` | `build/e4/small/run4` |
| whole tool, earlier engine | the same, with `ELSTER_ECO_ENGINE` set to the engine built from the sources of commit ba691ab | `build/e4/small/run5` |

The engine and the Tcl layer of the main run were those of commit dede207.
The comparison run used the same Tcl layer and the engine as it stood at
ba691ab, before the fixes listed below. The block file of both tool runs is
the start's block file with absolute paths and one added line,
`option dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}`, because the start's
block file gives no `dont_use` option (see below).

## Result

| figure (tool's view) | start | run5, earlier engine (round 3) | run4 (round 2) |
|---|---|---|---|
| setup WNS / TNS / violators, each slow scene | -43.3 ps / -1977.4 ps / 71 | -42.5 ps / -1939.5 ps / 71 | -35.6 ps / -1143.2 ps / 65 |
| slow TNS over both modes | -3954.9 ps | -3879.0 ps (1.9% cut) | -2286.3 ps (42.2% cut, bar 80%) |
| func.fast hold WNS / violators | -1.4 ps / 1 | 0 / 0 | 0 / 0 |
| coremux.fast hold WNS / TNS / violators | -22.4 ps / -578.3 ps / 38 | 0 / 0 / 0 | 0 / 0 / 0 |
| hold violators after round 1 | | 32 | 0 |
| slew and capacitance violators | 0 | 0 | 0 |
| changes delivered / added cell area | | 75 / 9.89 um2 | 102 / 9.36 um2 |

The added area is 1.2% of the 773.8 um2 that the round summary counts.

```
  start    4 of 6 bars met (not: hold, setup_tns), 39 hold and 0 slew or capacitance violations, slow TNS -3954.9 ps
  round 1  5 of 6 bars met (not: setup_tns), 0 hold and 0 slew or capacitance violations, slow TNS -2508.1 ps
  round 2  5 of 6 bars met (not: setup_tns), 0 hold and 0 slew or capacitance violations, slow TNS -2286.3 ps
  round 3  5 of 6 bars met (not: setup_tns), 0 hold and 0 slew or capacitance violations, slow TNS -2286.3 ps
```

Round 1 accepted 100 changes: 61 Vt swaps for setup (60 of them capturing
registers), one load split, one Vt swap for hold and 37 delay chains of
`BUFx2` to `BUFx4f`. Round 2 accepted a clone and a Vt swap, and round 3
found no move. No change was withdrawn by the check or the route. The whole
run took 644 s, and run5 794 s, on a machine shared with other jobs.

## What is left and why

All 65 endpoints left in each slow scene start at one SRAM read port
(`g_rob_data[0]`, 240 ps clock to output) and run through the ECC syndrome
and correction logic to `host_rsp_data`, `count_corrected`,
`count_uncorrectable` and `error_tag`. The stock flow had already swapped 231
of the 292 cells on these paths to SLVT, so a Vt swap is left only for the
capturing registers, which the plan took. The report gives `no_room` for 49
endpoints, where an upsizing found no free sites on the right of the cell
(`needs 0.054 um right of _5926_, has 0`), and `no_legal_move` for 16. In
both groups every other candidate was refused by the acceptance rules,
because a split or clone on the shared syndrome nets slows another failing
endpoint below its start slack (`setup ... -80.88 against -28.57`). In round 3
no candidate raised the predicted slow TNS at all. The setup TNS bar is not
met on this start.

## Engine faults found on this block and fixed

- Hold chains on one input of the SRAM write-data muxes were predicted to fix
  their endpoint by about 14 ps more than the re-time gave, because the
  credit along the listed path ignored the mux's other input, whose path was
  almost as short. Both run5 and an intermediate run (`build/e4/small/run1`)
  left 32 of 38 coremux.fast hold violations after round 1 and needed a
  second round for them. A listed path's credit is now bounded by the
  endpoint's other paths, and a hold endpoint takes the insertion point that
  reaches the guard (here the SRAM pin itself). Round 1 now leaves none.
- A capturing register swapped to SLVT was predicted 33 ps optimistic on the
  recovery slack of its `RESETN` pin, because recovery and removal tables
  were not read as constraints. They are now.
- Setup moves left the capturing register out, although an SLVT
  `DFFASRHQNx1` has about 9 ps less setup time than the RVT one, and load
  splits moved every side load of a critical net, including critical ones.
  The plan now swaps the capturing register and also splits off only the side
  loads with positive slack. Most of the difference between run5 and run4 in
  setup TNS comes from the 60 register swaps.

## Failed or not checked

- Before the Tcl layer's fixes of this day, the export of the start's block
  file failed in mode coremux (`coremux.sdc, 41 invalid command name "NULL"`,
  then the derate check refused the fakeram cells). The export above ran
  after those fixes.
- The start's block file has no `dont_use` option. Without it the plan places
  `HB1xp67` delay cells and a `NOR2xp67` (plan on the same snapshot without
  the option, `build/e4/small/plan_off`), which the flow keeps out.
- The check step's re-time with the estimated parasitics of edited nets
  differed from the routed re-time by up to 18.7 ps on a clone's loads
  (`count_corrected[15]` at -26.5 ps against -8.0 ps routed, run1 round 2).
- The judge's bars, equivalence, DRC and the change-list replay were not run.
