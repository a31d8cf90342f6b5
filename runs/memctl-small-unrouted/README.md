# A round kept as its Vt swaps alone, forced on the reduced start

The driver keeps a routed round's Vt swaps alone when the routed round comes
out no better than its input or loses slow TNS in its ECO route against its
check (user guide, section What a round does). On the reduced start no round
does either: the routed re-time is 40 to 200 ps better than the check's
estimate in every round. So the path was run on a copy of the Tcl layer
with two conditions forced, and not in CI:

- the swaps alone are tried in round 2 whatever the figures;
- they are kept whatever their figures.

```sh
ELSTER_ECO_THREADS=3 tclsh COPY/tcl/elster-eco run build/memctl-small/start/memctl_small.block --out OUT --rounds 3
```

| round | changes | slow TNS over both modes, tool's view (ps) |
|---|---|---|
| start | | -3954.9 |
| 1 | 107 | -2330.7 |
| 2r, routed (not kept) | 11 | -2117.7 |
| 2, swaps alone | 8 of the 11 (3 left out: a clone, a resize and a swap that depends on it) | -2302.6 |
| 3, from round 2 | 3 | -2117.7 |

The swaps alone went through their own check pass (8 applied, none
withdrawn) and kept the input's SPEF. Round 3 started from the kept round,
with round 2's snapshot moved back into `round2`. `report.txt` gave the
routed round's bars as `round 2r` and the note on why round 2 is its swaps
alone, and `round2/plan/report.tsv` has 12 `not_realised` rows naming the
three changes left out. The delivered list of 118 changes, replayed on the
start in a fresh session, gave the delivered block again:

```
replay compare: 7885 delivered and 7885 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 19250 delivered and 19250 replayed rows of pin connection (pin, net), 0 differ
replay compare: PASS, netlist and placement equal
```

An unforced run with the first condition forced only (earlier the same
hour) timed the swaps alone at -2302.6 ps and kept the routed round 2
(-2117.7 ps), as the rule says. The judge was not run on either result.
