# elster-eco on the full-size memctl start

This is the first release's run: `elster-eco run` with three rounds on the
frozen full-size start (`runs/memctl-start`, 1,000 ps), made and judged with
the no-edit rerun and the stock post-route repair by the four-result judge,
as `make memctl` runs it:

    ELSTER_ECO_ENGINE=<engine of commit 64b99d8> tcl/baseline/judge.sh --start build/memctl/start \
        --top memctl --design tests/cases/memctl/design.json --out build/memctl/judge --cores 12

The engine was the build of commit 64b99d8 (slack per edge, prediction by
arrival, stages ranked with their wire), copied aside so that later builds
could not reach the run. The Tcl layer was that of the same commit.

## Result

From `build/memctl/judge/bars.txt` (each result judged by its own signoff
run with timing, placement, routing, frozen, equiv and drc, and by the measure
script in fresh sta sessions; ps, um2). The judge took 8,231 s in all. The
start, rerun and tool's result were also judged once by hand with the same
commands while the stock repair ran (`/var/cache/elster-eco/early`), with
the same figures.

| bar | start | no-edit rerun | stock repair | elster-eco, 3 rounds | limit |
|---|---|---|---|---|---|
| hold coremux.fast violators | 26 | 26 | 0 | 0 | 0 |
| hold func.fast violators | 0 | 0 | 0 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes | -18376.0 | -18376.0 | **-35639.4** | **-16496.5** (10.2% cut) | >= -3675.2 |
| setup WNS func.slow and coremux.slow | -64.179 | -64.179 | **-112.134** | -62.975 | >= -64.179 |
| fast-corner setup, slow-corner hold, pulse width, fanout violators | 0 | 0 | 0 | 0 | <= rerun |
| router markers, DRC violations | 0, 0 | 0, 0 | 0, 0 | 0, 0 | <= rerun |
| cell area | 7133.659 | 7133.659 | 7160.325 | 7135.831 (+0.03%) | <= 7347.67 |
| dont-touch objects changed | 0 | 0 | 0 | 0 | 0 |
| signoff placement, routing, equiv, drc | pass | pass | pass | pass | pass |
| signoff frozen | | pass | **fail** | pass | pass |
| change-list replay | | | | equal | equal |

The stock repair (OpenROAD's `repair_design` and `repair_timing` on
global-route parasitics, then detailed placement and an ECO route, 6,372 s)
fixed hold but doubled the slow TNS and moved 95 start cells, so it fails
frozen; its repair of hold stopped 16 times on the FIFO pointer nets, which
the script then held as dont-touch for the repair.

The delivered change list, sourced on the start in a fresh session
(`elster-eco replay`, 196 s), gave the delivered netlist and placement:

```
replay compare: 55885 delivered and 55885 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 175114 delivered and 175114 replayed rows of pin connection (pin, net), 0 differ
```

Every bar but setup TNS is met. Signoff failed slack on every result, as a
start does, and passed every other check it ran (electrical, corners,
parasitics, clocks, sdc, constrained, exceptions too). Its figures agree with
the measure's:

```
fail setup/func/SS: -0.062975 ns (at least 0), u_sched.bank[1][14]$_DFFE_PP_/Q to g_wdb_data[3].u_sram.g_256x32.u_macro/ce_in; 318 of 8226 endpoints miss, by 8.248 ns in all
PASS  frozen       7 of 7 items passed, 114 s
PASS  equiv        6 of 6 items passed, 249 s
PASS  drc          3 of 3 items passed, 1030 s
```

The drc check ran the deck on 42 of the die's 208 windows and leaves 15,423
markers in 15 rules that stock blocks break too unjudged, the same for every
result. The start's own judge matches its frozen figures in every row; it
adds 0 router markers and 0 DRC violations, which the parasitics-only
measure behind `runs/memctl-start/figures.tsv` leaves open.


## The tool's rounds

| round | changes accepted | slow TNS, both modes (tool's view) | hold violators left | round time |
|---|---|---|---|---|
| start | | -18376.0 | 26 | |
| 1 | 69 | -16892.2 | 1 (coremux.fast, -0.19 ps) | 940 s |
| 2 | 28 | -16540.0 | 0 | 864 s |
| 3 | 8 | -16496.5 | 0 | 854 s |

The tool took 2,661 s in all, within the two-hour aim. Each round spent 160
to 166 s loading the block, 233 to 295 s exporting, 96 to 122 s in the
engine's plan, 95 to 196 s in the check loop, 81 to 92 s re-timing and 17 s
extracting. Only round 1 added cells, so only its ECO route did work: 60
edited nets, held routing, one attempt, no marker and no open net, 172 s.
Rounds 2 and 3 were Vt swaps alone.

The delivered list has 105 changes: 68 Vt swaps and 8 in-place upsizings for
setup, and 18 delay chains and 11 Vt swaps for hold. `placement.png` shows
the delivered block pale, the 21 added cells in magenta and the 79 swapped or
resized cells in orange. The hold chains sit beside the two FIFO pointer
synchronizers, and most swaps on the scheduler's bank-open and open-row
registers.

## Why setup TNS stays high

The prediction is no longer the limit. Round 1 was predicted to take the
func.slow TNS of the failing endpoints from -9,188.0 to -8,541.0 ps, and the
routed re-time gave -8,446.1 ps, with no endpoint more than 5.6 ps better in
the prediction than in the re-time. What stops the engine is room and the
netlist:

- The report gives `no_room` for 636 of its rows: an upsizing needs free
  sites on the right of the cell, because no start cell may move (signoff's
  frozen placement and the plan's origin-keeping resize), and the scheduler
  logic sits in a dense region.
- No clone or load split was accepted. Their inputs load nets that are
  already critical, and the planner places a clone at its moved loads. On
  the 1,040 ps trial a probe that re-timed single changes with the check
  step's timer gave, for a clone of `_47991_` placed at its loads,
  `addr_in[0]` at -61.2 ps from -30.9 ps, but -23.6 ps for the same clone
  beside the original. A planner that also tried each clone beside the
  original planned the same on the reduced start and on the trial, because
  the engine's clone model still judged those clones too slow, so neither
  change was kept.
- The scheduler's open-row registers (222 of the 339 failing endpoints) end
  on a falling D, where the SLVT DFFHQx4 has a 4.6 ps larger setup time than
  the RVT one, so swapping the capturing register does not help them, and
  most cells on their paths were already SLVT.

Each round found less than the one before (1,484, 352 and 44 ps of slow TNS),
so more rounds of the same moves would not reach the bar.

## Failed or not checked

- Memory was not measured in this run. On the 1,040 ps trial the tool's two
  sessions peaked at about 21 GB together (runs/memctl-p1040-tool).
- The engine was rebuilt after this run with a fix for review finding E3
  (doc/design_review.rst). The fix gave the same result on the reduced start;
  the full-size run was not repeated with it.
