# elster-eco with clock taps on the full-size memctl start

This run is the first at full size with the clock-arrival moves: the engine
of commit 0321f77 with `clock_tap` on, three rounds, judged by the
four-result judge without the stock repair:

    tcl/baseline/judge.sh --start build/memctl/start --top memctl \
        --design tests/cases/memctl/design.json --out build/memctl/judge --cores 12 --no-stock

Round 1 re-timed its check on the Tcl layer of 0321f77, which put edited
clock nets on the rc estimate. Rounds 2 and 3 started new OpenROAD sessions
after commit 93d5ba9 had landed, so their checks kept the clock nets'
extracted parasitics. The judge's frozen check no longer keeps the clock
tree (signoff/memctl.toml says why); every other item stands.

## Result

From `build/memctl/judge/bars.txt` (ps, um2; the judge took 6,670 s):

| bar | start | no-edit rerun | elster-eco, round 3 of 3 | limit |
|---|---|---|---|---|
| hold coremux.fast violators | 26 | 26 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes | -18376.0 | -18376.0 | **-10713.0** (41.7% cut) | >= -3675.2 |
| setup WNS func.slow and coremux.slow | -64.179 | -64.179 | -61.24 | >= -64.179 |
| fast setup, slow hold, pulse width, fanout violators | 0 | 0 | 0 | <= rerun |
| router markers, DRC violations | 0, 0 | 0, 0 | 0, 0 | <= rerun |
| cell area | 7133.659 | 7133.659 | 7136.895 (+0.05%) | <= 7347.67 |
| dont-touch objects changed | 0 | 0 | 0 | 0 |
| signoff placement, routing, frozen, equiv, drc | pass | pass | pass | pass |
| change-list replay | | | equal (55,887 cell rows, 0 differ) | equal |

The delivered list has 33 clock taps. Each was routed on the clock layers
with the other nets held, and frozen, equiv (clock source and edge of every
register) and drc pass, so the move is legal at full size. The TNS cut is
far below the 68.2% of the same engine without the moves
(runs/memctl-repeat-arrival).

## The rounds

| round | planned | withdrawn by the check | clock taps | routed slow TNS (tool's view) | kept |
|---|---|---|---|---|---|
| 1 | 1,429 | 1,100 | 3 | -14,530.3 | routed |
| 2 | 418 | 0 | 11 | -12,052.4 (-13,385.6 as swaps alone) | routed |
| 3 | 373 | 0 | 19 | -10,713.0 (-11,682.0 as swaps alone) | routed, delivered |

Two things went wrong, both in round 1:

- The clock pass runs after the setup moves and before the hold step. It
  took three taps that clock `wdb_free` registers later. The cone pass then
  took 1,345 moves where the same engine without the pass took 5,215
  (plan logs of the two runs), the same kind of stall as known issue 27.
  The cause inside the cone pass was not traced.
- The check re-timed the two leaf nets of each tap on the rc estimate,
  which moved `g_wdb_data[1]` address bit 4 from its bound of -37.47 ps to
  -42.35 ps in func.slow. The taps recorded no bound there, so the check
  withdrew the 1,100 changes that had. Commit 93d5ba9 keeps an edited clock
  net on its extracted parasitics in the check.

The bound of runs/memctl-clock-bound rests on one tap, `u_sched.bank[0][13]`
up one level (+2,152.6 ps alone in OpenROAD). The engine never took it. On
the round-2 snapshot it predicts that tap at -193.6 ps of slow TNS and
refuses it, because the prediction credits the earlier launch only where
every near-critical way into a pin takes it (the arrival walk's margin, as
in known issue 1), while it charges the added load on the parent net to
every sink below it, and one SRAM address endpoint would go 0.4 ps below
its floor. A trade allowance for clock taps was tried on that snapshot and
still took no launcher tap, so it was not kept.

After this run `clock_moves` became a block option, off by default
(commit e468fd4).

## What was not done

The stock repair column is empty: its full-size rerun was stopped before
routing (runs/memctl-stock-gr). The moves `clock_delay` and `clock_resize`
are not built. The run's peak memory was not recorded for the whole process
tree; the largest single process held 12.6 GB.

`placement.png` shows the delivered placement with the ECO's new and changed
cells marked; a clock tap adds no cell, so the taps do not show.
