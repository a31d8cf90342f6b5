# elster-eco with like-pin swaps on the full-size memctl start

This run is the tool at commit 44bb01b on the rebuilt full-size memctl start
of runs/memctl-cone2, end to end, with three rounds. The engine differs from
that run's by one move: in the cone pass, two like input pins of a
combinational cell (pins whose Liberty function is symmetric in them) may
trade nets, so that a late signal moves to a faster pin. The apply layer
also refuses a `disconnect_pin` whose pin is not on the named net.

## Why the move

On the result of runs/memctl-cone2, 205 of the 233 endpoints left, with
-2,785.5 of the -3,126.7 ps of func.slow TNS, share one trunk: from
`u_sched.bank[0][13]` through two placement buffers, `_44995_` to `_45008_`
and `_45023_` (OR5x2) and `_48077_` (OR3x2). Every cell on it is SLVT and
has no room to grow. The trunk zig-zags (the buffers sit 50 um apart, and
`_45008_` is 32 um from `_45023_`). On three of its gates the critical
signal enters a slower input than an early one, by 3.4, 3 and 4.7 ps
(`report_dcalc`, SS). Four hand-made swaps on those gates, re-timed in the
tool's own session with the estimate on the eight nets, took func.slow TNS
from -3,126.7 to -2,483.6 ps.

## Commands

```sh
tcl/baseline/judge.sh --start build/memctl/start --top memctl --design tests/cases/memctl/design.json \
    --out build/memctl/judge --cores 12 --no-stock
```

The start's and the no-edit rerun's results of runs/memctl-cone2 were
reused by the judge, whose stages rerun only when their inputs change. The
judge took 4,930 s, the tool 3,708 s.

## Result

From `build/memctl/judge/bars.txt` (ps, um2):

| bar | start | no-edit rerun | elster-eco, round 3 of 3 | limit |
|---|---|---|---|---|
| hold coremux.fast violators | 26 | 26 | 0 | 0 |
| hold func.fast violators | 0 | 0 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes | -18376.0 | -18376.0 | **-6399.7** (65.2% cut) | >= -3675.2 |
| setup WNS func.slow and coremux.slow | -64.179 | -64.179 | -45.078 | >= -64.179 |
| fast-corner setup, slow-corner hold, pulse width, fanout violators | 0 | 0 | 0 | <= rerun |
| router markers, DRC violations | 0, 0 | 0, 0 | 0, 0 | <= rerun |
| cell area | 7133.659 | 7133.659 | 7136.633 (+0.04%) | <= 7347.67 |
| dont-touch objects changed | 0 | 0 | 0 | 0 |
| signoff placement, routing, frozen, equiv, drc | pass | pass | pass | pass |
| change-list replay | | | equal | equal |

```
-0.045078 ns (at least 0), u_sched.bank[0][13]$_DFFE_PP_/Q to g_wdb_data[3].u_sram.g_256x32.u_macro/ce_in; 233 of 8226 endpoints miss, by 3.2 ns in all
replay compare: 55886 delivered and 55886 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 175119 delivered and 175119 replayed rows of pin connection (pin, net), 0 differ
```

The cut is 65.2%, 0.8 points below runs/memctl-cone2. The 22 pin swaps of
round 2 passed signoff's frozen logic check (swaps of like pins) and equiv.
The delivered list has 7,273 changes: 7,193 Vt swaps, 28 upsizings, 22 pin
swaps and one clone for setup, and 18 delay chains and 11 Vt swaps for hold.
`placement.png` marks the added cells in magenta and the changed ones in
orange.

## The rounds

| round | changes (pin swaps) | slow TNS, both modes, check's estimate | routed and re-timed |
|---|---|---|---|
| start | | | -18376.0 |
| 1 | 5,296 (4) | -9131.1 | -9061.9 |
| 2 | 1,817 (21) | -5722.9 | -6497.9 |
| 2, swaps alone (round2u, not kept) | 1,768 | | -6654.6 |
| 3, routed (round3r, not kept) | 206 (24) | -5747.5 | -9224.0 |
| 3, swaps alone (delivered) | | | -6399.7 |

Round 1 took few swaps, because the cone takes one move a cell and its cells
were not yet SLVT, so a Vt swap won on most of them. The trunk gates were
never swapped in any round. In a traced round-one plan on the same start,
every pair on `_45008_`, `_45023_` and `_48077_` was refused, by the TNS
rule or by the setup floor at another endpoint, since their other inputs
carry paths nearly as late. That trace was not repeated for rounds 2 and 3.

Both routed rounds lost against their check. Round 2 lay 387.5 ps per mode
below it, spread over 157 endpoints. On the worst, `open_row[13][11]`, the
wire from `place9833` to `place9832` took 13.0 ps in the routed SPEF
against 7.4 ps in the check's placement estimate, so the check is
optimistic on edited nets. Round 3 lost 1,738.2 ps per mode against its
check. One of its swaps moved net `net9912` (three loads) to pin A of the
OR4 `_65038_`; the held route brought that net from 7.0 to 11.3 fF, and the
worst endpoints' paths through the gate came 12 ps later. The driver kept
round 3's Vt swaps alone, as in runs/memctl-cone2.

## What followed

A swap now trades only nets of at most two loads and 3 fF of wire (commit
e30338c). In a round-two plan on the round-two snapshot of
runs/memctl-cone2 that took the pin swaps from 21 to 3, with the cone pass
otherwise unchanged (2,240 candidates passed, 1,750 taken).

A rule against upsizings that are slower at their own load was also tried,
after round 3 of runs/memctl-cone2 resized `place9778` from BUFx6f to BUFx8
(BUFx8 has a small first stage, and took 35.4 ps against 28.9 ps at
14.5 fF and 31.5 ps input transition). In the same round-two plan it changed
three setup-phase resizes, left the fast hold of `u_sched.valid[10]/D` at
the guard, and the cone pass then passed 108 of 11,961 candidates. It was
taken out, and its unit case is a listed miss.

## Not checked

- Peak memory was not sampled in this run.
- The stock repair was not run again on the rebuilt start.
- The DRC deck ran on the windows that signoff samples.
