# Release 1.0 start, rebuilt from a clean checkout

`make memctl-start MEMCTL_CORES=8` ran on a clean clone of commit df3de8b
with an empty build folder (a folder under /var/cache, not the development
checkout). Synthesis to the clock tree ran in one working period and global
routing to the end in the next, resumed from the stage stamps.

| stage | seconds |
|---|---|
| synthesis | 314 |
| floorplan | 150 |
| place | 705 |
| cts | 17,089 |
| grt | 11,725 |
| route | 2,923 |
| finish | 200 |
| gds | 13 |

The tree and global-route stages ran beside the read-modify-write drop's
flow, and their timing repair ran at 5 to 16 iterations a minute, against
5,157 and 4,464 s for the same stages in the rebuild of runs/memctl-cone2
at 12 cores (README, known issue 15).

`make memctl-measure` on the rebuilt start (signoff's parasitics at 3
cores, then tcl/judge/measure.tcl) gives every figure of
runs/memctl-start/figures.tsv again, to the last digit:

```
scene           setup_wns    setup_tns   viol   hold_wns     hold_tns   viol   slew    cap   area_um2
func.slow           -64.2      -9188.0    339        0.0          0.0      0      0      0    7133.66
func.fast             0.0          0.0      0        0.0          0.0      0      0      0    7133.66
coremux.slow        -64.2      -9188.0    339        0.0          0.0      0      0      0    7133.66
coremux.fast          0.0          0.0      0      -11.0       -124.5     26      0      0    7133.66
```

The clone was then moved to commit 0422e25, whose start inputs equal those
of df3de8b, and `make memctl JUDGE_CORES=12` was started. Its no-edit rerun
finished in 363 s, and the stop came during the stock repair and tool
stages, so the bar table was not made.
