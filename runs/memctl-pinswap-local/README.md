# elster-eco with like-pin swaps on short nets, full-size memctl

This run is the tool at commit e30338c on the rebuilt full-size memctl
start, end to end, with three rounds. It differs from runs/memctl-pinswap
by one rule: a like-pin swap trades only nets of at most two loads and 3 fF
of wire, because there a swap that rerouted a net of three loads and 7.0 fF
lost 1,738 ps per mode in round 3.

## Commands

```sh
tcl/baseline/judge.sh --start build/memctl/start --top memctl --design tests/cases/memctl/design.json \
    --out build/memctl/judge --cores 12 --no-stock
```

The start's and the no-edit rerun's results were reused by the judge, which
took 4,565 s. The tool took 3,366 s.

## Result

From `build/memctl/judge/bars.txt` (ps, um2):

| bar | start | no-edit rerun | elster-eco, round 3 of 3 | limit |
|---|---|---|---|---|
| hold coremux.fast violators | 26 | 26 | 0 | 0 |
| hold func.fast violators | 0 | 0 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes | -18376.0 | -18376.0 | **-6041.3** (67.1% cut) | >= -3675.2 |
| setup WNS func.slow and coremux.slow | -64.179 | -64.179 | -45.074 | >= -64.179 |
| fast-corner setup, slow-corner hold, pulse width, fanout violators | 0 | 0 | 0 | <= rerun |
| router markers, DRC violations | 0, 0 | 0, 0 | 0, 0 | <= rerun |
| cell area | 7133.659 | 7133.659 | 7136.677 (+0.04%) | <= 7347.67 |
| dont-touch objects changed | 0 | 0 | 0 | 0 |
| signoff placement, routing, frozen, equiv, drc | pass | pass | pass | pass |
| change-list replay | | | equal | equal |

Every bar but setup TNS is met. The cut is 67.1%, against 66.0% in
runs/memctl-cone2 and 65.2% in runs/memctl-pinswap, short of the 80% bar.

```
-0.045074 ns (at least 0), u_sched.bank[0][13]$_DFFE_PP_/Q to g_wdb_data[3].u_sram.g_256x32.u_macro/ce_in; 232 of 8226 endpoints miss, by 3.021 ns in all
replay compare: 55886 delivered and 55886 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 175119 delivered and 175119 replayed rows of pin connection (pin, net), 0 differ
```

## The rounds

| round | changes (pin swaps) | slow TNS, both modes, check's estimate | routed and re-timed |
|---|---|---|---|
| start | | | -18376.0 |
| 1 | 5,296 (1) | -9131.1 | -9061.9 |
| 2 | 1,801 (3) | -5979.9 | -6163.5 |
| 3, routed (round3r, not kept) | 181 (1) | -5763.0 | -6449.2 |
| 3, swaps alone (delivered) | 169 | | -6041.3 |

Round 2 lay 91.8 ps per mode below its check, against 387.5 ps in
runs/memctl-pinswap, where it routed 21 swaps. It came out 167.2 ps per mode
better than round 2 of runs/memctl-pinswap and 108.6 ps per mode better
than that of runs/memctl-cone2, which had no swaps. Round 3 again lost in
its route (343.1 ps per mode below its check and 142.9 ps below its input),
and the driver kept its 169 Vt swaps alone on round 2's wiring, as in both
earlier runs. The 12 changes left out were 11 upsizings and one pin swap;
their targets are reported as `not_realised` (22 rows) with the change
named, and the 442 other rows give `no_room`.

The delivered list has 7,266 changes: 7,202 Vt swaps, 30 upsizings, 4 pin
swaps and one clone for setup, and 18 delay chains and 11 Vt swaps for hold.
`placement.png` marks the added cells in magenta and the changed ones in
orange.

## Not checked

- Peak memory was not sampled in this run.
- The stock repair was not run again on the rebuilt start.
- Whether the 1.1-point gain over runs/memctl-cone2 comes from the swaps or
  from the different choices that follow them was not separated. One run of
  each is all there is.
