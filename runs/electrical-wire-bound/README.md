# Electrical test with the scaled wire bound

The electrical test (`tests/tool/electrical_test.sh`, the reduced memory
controller start under a 160 ps slew and 20 fF load limit, one round) was
run twice on the same start. The first run is the CI run of commit f237e01
on a clone (`.ci/run`), whose engine predates the fix.
The second is the test run by hand on the working tree that became commit
83f8895, at 4 threads, on a machine busy with two full-size flows. Both
results were judged by signoff and the measure script in a fresh process.

## Cause

On the first run every split of the large nets was refused for slow-corner
hold, for example on `net1571` (68 loads, driven by the BUFx6f `place1572`):

```
candidate cap buffer net=net1571 hold (hold at u_memctl.snapshot_error_tag\[0\]$_DFFE_PN0P_/D in func.slow: -150.18 against 0.00)
```

That endpoint starts at +74.4 ps. The slow-corner hold bound charged every
load that a split moved behind the new buffer with 272 ps of loss, because
the upper estimate of the load's old wire delay in a setup scene was the
net's lumped resistance times capacitance. The fast corner's arrivals put
the wire delays of the same loads at 4 to 32 ps (`place1572/Y` to
`_6591_/A2` 4.2 ps, to `_5449_/B` 32.1 ps). The fix takes, in a setup
scene, also the bound that each hold scene's arrivals give, scaled by the
ratio of the net's lumped RC in the two corners (doc/engine.rst, Slack
prediction).

## Result

Judge measure of each result. Figures are per mode, and func and coremux
agree in each of them except the hold row.

| figure | start | f237e01 | 83f8895 |
|---|---|---|---|
| slow slew violations | 239 | 109 | 12 |
| fast slew violations | 52 | 52 | 0 |
| data-driver load violations, slow / fast | 30 / 34 | 13 / 14 | 12 / 16 |
| slow setup WNS, TNS, violators | -43.3, -1,977.3, 71 | -33.7, -1,229.4, 59 | -42.5, -1,285.7, 60 |
| coremux.fast hold violators | 38 | 10 | 11 |
| cell area (um2) | 797.92 | 811.99 | 813.11 |
| tool run time (s) | | 1,818 | 1,082 |
| router markers, signoff placement and routing | 0 | 0, pass, pass | 0, pass, pass |

The 12 slow slew violations left are on the reset net of `_4529_`
(`RESETN` pins and two buffers), whose driver needs 0.108 um of room on its
right that it does not have:

```
func.slow	slew	place1602/A	31.67	4.66	no_room	needs 0.108 um right of _4529_, has 0; last rule: hold at u_memctl.core_config_ack$_DFFE_PN0P_/RESETN in func.fast: -2.62 against 5.00; candidates 376, refused by rules 320, room 8, area 0
```

The test still fails its result check (103 checks, a listed miss). The
slow setup WNS of the result is 0.8 ps above the start, so the WNS bar
holds, but the tool kept less setup gain than the earlier engine (WNS -42.5
against -33.7 ps); the cause was not traced. Neither run was made on an
idle machine, so the run times compare only roughly.
