# Reduced memory controller judge

The reduced start (`build/memctl-small/start`, 650 ps, recorded in
`runs/memctl-small-start`) was judged with its four results: the start, the
no-edit rerun (`tcl/baseline/noedit.tcl`), the stock post-route repair
(`tcl/baseline/stock_repair.tcl`) and `elster-eco run` with three rounds.
Each result was judged by its own signoff run and by the measure script, and
the delivered change list was replayed on the start and compared with the
delivered block. The command is the one that `make memctl-small-judge` runs,
called directly with 4 cores so that the start was not rebuilt:

```sh
tcl/baseline/judge.sh --start build/memctl-small/start --top memctl_small \
    --design tests/cases/memctl/design_small.json --out build/memctl-small/judge --cores 4 [--no-drc]
```

| run | checks | wall time | output (not committed) |
|---|---|---|---|
| A | timing, placement, routing, frozen, equiv (the CI form, `--no-drc`) | 1091 s | `build/judge/official-nodrc` (copied, since run B reran every stage in the same folder) |
| B | the same and drc | 1997 s | `build/memctl-small/judge` |

Run B ran with the scripts of commit 8f83d3f, and run A with the same
scripts before the stage hash took in each step's settings, which is why run
B reran every stage. Both used the Tcl layer and engine of that hour, on the
shared machine at a load of about 17. Every figure of the two runs is the
same, so the table below is run B's.

## Bar table

`build/memctl-small/judge/bars.txt`:

| bar | start | rerun | stock | elster-eco | limit |
|---|---|---|---|---|---|
| hold func.fast violators | 1 | 1 | 0 | 0 | 0 |
| hold coremux.fast violators | 38 | 38 | 0 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes (ps) | -3954.5 | -3954.5 | -3674.7 | **-2286.9** | >= -790.9 |
| setup WNS func.slow (ps) | -43.333 | -43.333 | **-45.758** | -35.569 | >= -43.333 |
| setup WNS coremux.slow (ps) | -43.333 | -43.333 | **-45.758** | -35.569 | >= -43.333 |
| fast-corner setup violators | 0 | 0 | 0 | 0 | <= rerun |
| slow-corner hold violators | 2 | 2 | 0 | 0 | <= rerun |
| pulse width and fanout violators | 0 | 0 | 0 | 0 | <= rerun |
| router markers | 0 | 0 | 0 | 0 | <= rerun |
| DRC violations (run B) | 0 | 0 | 0 | 0 | <= rerun |
| cell area (um2) | 797.92 | 797.92 | 813.797 | 806.143 | <= 821.86 |
| dont-touch objects changed | 0 | 0 | 0 | 0 | 0 |
| signoff placement, routing, equiv | pass | pass | pass | pass | pass |
| signoff frozen | - | pass | **fail** | pass | pass |
| signoff drc (run B) | pass | pass | pass | pass | pass |
| change-list replay | - | - | - | equal | equal |

Values in bold break their limit. elster-eco meets every bar but setup TNS,
which it cuts by 42.2% against the 80% of the specification, with the reasons
that `runs/memctl-small-tool` gives (49 endpoints per mode `no_room`, 16
`no_legal_move`). The judge exits 1 for that miss. The rerun equals the
start in every figure, and its DEF holds every net's wiring unchanged, so it
is the reference for the other violations.

The replay of the delivered list (104 changes) matched the delivered block:

```
replay compare: 7885 delivered and 7885 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 19247 delivered and 19247 replayed rows of pin connection (pin, net), 0 differ
replay compare: PASS, netlist and placement equal
```

A hand-edited copy of that list, with one register on SLVT in place of LVT
(`build/judge/official-edited`), was replayed and compared too, and failed:

```
  delivered: u_memctl.count_uncorrectable\[5\]$_DFFE_PN0P_	DFFASRHQNx1_ASAP7_75t_L	100.170	23.220	R0 | replayed: u_memctl.count_uncorrectable\[5\]$_DFFE_PN0P_	DFFASRHQNx1_ASAP7_75t_SL	100.170	23.220	R0
replay compare: FAIL, 1 differences
```

`make replay-compare-test` does the same on gcd with a master and a
connection edited (`tests/cases/replay_compare`), 8 checks passed.

## Stock repair

The stock repair loaded the start as the tool loads it (four scenes, SPEF per
corner), ran `repair_design`, `repair_timing -setup` and `repair_timing -hold
-hold_margin 10` with the flow's don't-use list, legalized only the new and
resized cells, routed the 424 nets whose pins changed or moved with the
plain ECO detailed route, filled again and extracted. It added 201 cells
(136 hold buffers in the last pass), resized 20 and moved 6, and the detailed
route took 719 s of its 810 s at 2 threads. The 6 moved cells are resized
cells that the placer moved, which is why frozen fails
(`placement 6 changes: _5790_ (was 82.836 22.41 MX, is 82.62 22.41 MX), ...`).

It meets the hold bars, but leaves setup WNS 2.4 ps worse than the start.
The resizer timed every net that it changed without wire parasitics
(`EST-0027 no estimated parasitics. Using wire load models`), so it saw its
own setup repair end at `-26.947` ps WNS and `-888.0` ps TNS where the judge
measured -45.758 and -1837.3 ps per mode.

Three traps of this OpenROAD were met on the way, and the script works
around them:

| trap | seen | what the script does |
|---|---|---|
| the resizer crashes (segmentation fault in `GlobalRouter::getPinGridPositions` from `makeBufferedNetGroute`) without a global route, and stops with `RSZ-0074 ... found route to 1 pins, expected 2` on nets to SRAM pins when the route is picked up from the routed wires | trial start, `build/judge/probe` | takes the signal wires off, routes globally afresh, repairs, and puts the start's wires back on every net that the repair left alone |
| `repair_timing -hold` stops with `RSZ-3009 insert_buffer failed` where the only loads are dont-touch synchronizer flops | `u_memctl.u_return_fifo.u_write_ptr_sync.d[0]` | marks that net dont-touch for the repair and runs the step again (once here) |
| `filler_placement` places fill over fill that stands (12,029 overlaps on the trial start) | trial start | puts back each start filler where no cell lands and fills the rest of its span itself |

## Judge on bad input

The judge stopped with exit code 2 on each of these (`build/judge/bad-out`):

| input | what it printed |
|---|---|
| a copy of the start without its GDS | `judge: the start has no .../memctl_small.gds` |
| no `--out` or `--design` | the usage line |
| a copy of the start whose `slow.spef` names another design | each of the three results failed at the load (`*DESIGN not_memctl_small: the block's design is memctl_small`), the table gave `no result` in their columns, and the judge ended with `stages that failed: eco rerun stock` |
| a judge folder without stamps, to `table.tcl` | `table: the start was not judged, so no bar can be judged` |

## Failed or not checked

- The setup TNS bar is missed by elster-eco (see above).
- The start's block file gives no `dont_use` option, and the judge runs the
  tool on the start's own block file. The delivered list therefore places 32
  `HB1xp67` delay cells, an `INVxp33`, an `INVxp67` and a `NOR2xp67`, which
  the flow's don't-use list bars, while the stock repair kept to that list.
- signoff's `sdc` check fails on all four results, on the periods: the
  reduced start runs at 0.65 ns, and the limits give 0.4 ns. The bar table
  does not use that check.
- Run A, the CI form, took 1091 s at 4 cores, against the aim of about 8
  minutes at 8 cores. The tool (701 s) and the stock repair (761 s) ran side
  by side at 2 threads each. The judge was not timed at 8 cores.
- signoff's drc ran on 36 of the die's 66 windows, as it does at this size.
- The full-size judge (`make memctl`) was not run: there is no full-size
  start yet.
