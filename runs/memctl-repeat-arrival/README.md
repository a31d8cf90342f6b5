# elster-eco with repeaters, own clones and the arrival bound, full-size memctl

This run is the tool at commit 9844f0d on the full-size memctl start, end to
end, with three rounds. Its engine adds to that of runs/memctl-repeat
(commit 53b2ad8) the bounds from the review of the repeater and own-clone
candidates (design review, E17), the arrival bound on a moved load's old
wire, and the fix of the least-gain rule that had stalled the cone pass
(runs/memctl-cone-stall). The start is the one rebuilt for that run.

## Commands

```sh
tcl/baseline/judge.sh --start build/memctl/start --top memctl --design tests/cases/memctl/design.json \
    --out build/memctl/judge --cores 12 --no-stock
tcl/baseline/peak_memory.sh OUT 5      # beside the judge
```

The start's signoff and the no-edit rerun were kept from the stopped run of
runs/memctl-cone-stall, because their inputs had not changed. The tool took
3,681.0 s, and its processes peaked at 18.1 GB, during round 1's plan.

## Result

From `build/memctl/judge/bars.txt` (each result judged by its own signoff run
with timing, placement, routing, frozen, equiv and drc, and by the measure
script in fresh sta sessions; ps, um2):

| bar | start | no-edit rerun | elster-eco, round 3 of 3 | limit |
|---|---|---|---|---|
| hold coremux.fast violators | 26 | 26 | 0 | 0 |
| hold func.fast violators | 0 | 0 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes | -18376.0 | -18376.0 | **-5849.5** (68.2% cut) | >= -3675.2 |
| setup WNS func.slow and coremux.slow | -64.179 | -64.179 | -50.569 | >= -64.179 |
| fast-corner setup, slow-corner hold, pulse width, fanout violators | 0 | 0 | 0 | <= rerun |
| router markers, DRC violations | 0, 0 | 0, 0 | 0, 0 | <= rerun |
| cell area | 7133.659 | 7133.659 | 7137.158 (+0.05%) | <= 7347.67 |
| dont-touch objects changed | 0 | 0 | 0 | 0 |
| signoff placement, routing, frozen, equiv, drc | pass | pass | pass | pass |
| change-list replay | | | equal | equal |

Every bar but setup TNS is met. The cut is 68.2%, against 67.1% judged
for runs/memctl-pinswap-local and 69.6% in the tool's own view of
runs/memctl-repeat. The judge's figure for the delivered round equals the
tool's own (-5,849.5 ps). The start's measure gives every figure of
`runs/memctl-start/figures.tsv` again, and 0 router markers and DRC
violations where that record has none.

```
-0.050569 ns (at least 0), u_sched.bank[0][13]$_DFFE_PP_/Q to g_wdb_data[0].u_sram.g_256x32.u_macro/addr_in[4]; 221 of 8226 endpoints miss, by 2.925 ns in all
replay compare: 55888 delivered and 55888 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 175123 delivered and 175123 replayed rows of pin connection (pin, net), 0 differ
```

The report gives 442 rows, 432 of them `no_room` and 10 `no_legal_move`.
The judge took 4,986 s, of which the tool was 3,681 s and the signoffs of
the rerun and the result about 1,060 s each, side by side.

## The rounds

From the tool's own re-time (slow TNS summed over both modes, ps):

| round | changes | check's estimate | routed and re-timed | time |
|---|---|---|---|---|
| start | | | -18376.0 | |
| 1 | 5,296, the list of runs/memctl-pinswap-local | -9131.1 | -9061.9 | 1,190.2 s |
| 2 | 2,511 (1 repeater, 1 load split, 1 clone, 4 pin swaps, 24 upsizings, 2,480 Vt swaps) | -5831.3 | -6325.9 | 1,337.4 s |
| 2, swaps alone (not kept) | 2,464 | | -6652.9 | 230.0 s |
| 3, routed (delivered) | 254 (8 upsizings, 246 Vt swaps) | -5415.6 | -5849.5 | 726.8 s |
| 3, swaps alone (not kept) | 246 | | -6201.0 | 192.9 s |

Round 1 gave the change list of runs/memctl-pinswap-local and
runs/memctl-repeat again, byte for byte. Round 2 took as many buffers and clones
as round 2 of runs/memctl-repeat (2,513 changes, routed to -5,991.6 ps), and its check predicted 70.4 ps better, but its route lost 494.5 ps
against the check where that of runs/memctl-repeat lost 89.9 ps. The loss is
spread over 237 endpoints per mode. The largest, 13.3 ps each, are at the
`addr_in[1]` and `addr_in[3]` pins of the write-data SRAMs, behind the load
split of `net10038`, whose new net the check timed on its placement
estimate (known issue 22). Round 3 again lost in its route (433.8 ps over
220 endpoints per mode, up to 8.2 ps at `u_sched.open_row[15][*]`), but
still beat its input and its swaps alone, so it was delivered.

The delivered list has 8,061 changes: 7,984 Vt swaps, 40 upsizings, 5 pin
swaps, 1 repeater, 1 load split and 1 clone of five loads for setup, and 18 delay chains and 11 Vt
swaps for hold. `placement.png` marks the added cells in magenta and the
changed ones in orange.

## Not checked

- The stock repair was not run on this start (`--no-stock`); its column is
  that of runs/memctl-cone.
- Which of the two repeater-era engines would do better over several runs
  was not measured. Each full-size run was made once, and the ECO route
  decides much of each round.
