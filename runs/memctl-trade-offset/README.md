# elster-eco with the trade exception and confirmed side offsets, full-size memctl (stopped in round 1)

This run is the tool at commit 49064ca on the full-size memctl start. Its
engine adds two rules to that of runs/memctl-repeat-arrival, both drawn from
runs/memctl-trunk-probe: a setup move may take endpoints below their floors,
down to the starting WNS, when its TNS gain is ten times the loss there
(`trade_ratio` 10), and the arrival walk drops its error margin where the
fan-ins' slacks confirm a side way's distance.

## Commands

```sh
tcl/baseline/judge.sh --start build/memctl/start --top memctl --design tests/cases/memctl/design.json \
    --out build/memctl/judge --cores 12 --no-stock
```

The run was stopped in round 1's check loop, 17 minutes in, so nothing was
routed or judged.

## What happened

Round 1's plan made 233 changes, against 5,296 from the same snapshot in
runs/memctl-repeat-arrival, and the first check pass withdrew 149 of them:

```
setup: 339 endpoints below zero
setup: 155.19 s, 63 changes, 14262 candidates judged
hold: 0.28 s, 91 changes, 14333 candidates judged
setup cone: 11828 cells, 26081 candidates, 249 passed, 142 accepted
check pass 1: 233 applied, 0 refused by apply, 149 withdrawn by the engine
```

The same plan with `trade_ratio` 0 gave the same 233 changes, so the
confirmed offsets alone caused it. They changed the setup phase from 53 to 63
moves, and one of them left the fast hold of `issued_address[2]/D`, a
register with a wide fan-in, at the guard. In a traced plan 9,388 cone
candidates then failed on that endpoint's hold, 4,111 on that of
`g_wdb_data[0]...addr_in[0]`, and 275 passed (known issue 27 of the README).

## Review of the trade exception

A review of both rules, with hand-written cases run through the engine and
OpenSTA, showed that the trade exception can lose a round's whole gain: a
traded endpoint breaks the floor bound that every earlier move there
recorded, and the trade's own bound is its predicted value, so the check
withdraws them all (design review, E19). That case went from -157.36 ps to
-142.56 ps without the exception and stayed at -157.36 ps with it. No fault
of the confirmed offsets themselves was shown (E20).

## What followed

Both rules are now block options, off by default (`trade_ratio` 0,
`side_slack_offsets` 0), so the engine plans as that of
runs/memctl-repeat-arrival. Their unit cases set them. This is the ninth
attempt at the TNS bar of known issue 1, and it did not reach a routed round.

## Not checked

- No round was routed, so the rules' effect on a routed result is unknown.
- Whether the confirmed offsets help in rounds 2 and 3, where the cone pass
  of the earlier engine had already run, was not measured.
