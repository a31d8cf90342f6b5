# Stock repair with global-route parasitics on changed nets

The stock post-route repair of the first full-size build doubled slow TNS
(-18,376.0 to -35,639.4 ps) and took WNS to -112.1 ps (runs/memctl-cone).
Its log gives the cause: after the start's SPEF was read, OpenROAD's
resizer had no parasitics estimator, so every net it changed was timed with
no wire at all:

```
[WARNING EST-0027] no estimated parasitics. Using wire load models.
```

ASAP7 has no wire-load model, so a removed or moved buffer on a long net
looked free, and the repair kept moves that the extracted result showed to
be worse. This is the baseline script's doing, not the stock repair's, so
the script now starts the estimator on the global routes and reads the SPEF
over it (`tcl/baseline/stock_repair.tcl`, commit 0321f77). Unchanged nets
keep their extracted parasitics, and each net the resizer changes is timed
on its incremental global route, as the flow's own repair after global
routing does.

## Reduced start

Run by hand on `build/memctl-small/start` with the judge's settings, then
signoff's extraction and the measure script (not the whole judge, so
frozen, equiv and routing were not checked here):

| result | slow TNS over both modes | slow WNS | fast hold violators | cell area |
|---|---|---|---|---|
| start | -3,954.5 | -43.3 | 39 | 797.92 |
| stock repair, no estimator (CI run of 7a256f2) | -3,674.7 | -45.8 | 0 | 813.80 |
| stock repair, global-route estimate | -3,326.7 | -39.1 | 0 | 809.95 |

The repair's own view is now pessimistic rather than optimistic (its
setup table ends at -49.7 ps WNS on the estimate, against -39.1 ps after
routing and extraction), since the estimate on a changed net is longer than
its routed wire.

## Full-size start

The same script on `build/memctl/start` at 6 threads. Setup repair worked
all 339 violating endpoints for 7,489 s and ended, in its own view, at
-45.5 ps WNS with 213 endpoints left, having resized 705 cells (375 Vt
swaps), inserted 75 buffers, cloned 17 cells and swapped pins on 206.
Hold repair stopped 15 times on synchronizer nets (RSZ-3009) and finished on
the 16th attempt. The script then put the start's wiring back on 49,727 nets
and began the detailed route of 1,968 nets, at 19.9 GB. The run was stopped
there by hand to give its memory to the tool's full-size run, so this
result was neither routed nor judged, and the bar table's stock column still
comes from the first build of the start.
