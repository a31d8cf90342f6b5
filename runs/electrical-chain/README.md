# Electrical test with hold chains extended and the kept loads' wire bound

The electrical test (`tests/tool/electrical_test.sh`, the reduced memory
controller start under a 160 ps slew and 20 fF load limit, one round) was
run by hand on the working tree that became the commit of this record, at 2
threads, beside a full-size stock flow. Its result was judged by signoff and
the measure script in a fresh process. The figures of 83f8895 are those of
runs/electrical-wire-bound.

## Causes and fixes

The loads that a split keeps on the driver were charged, in the hold
scenes, with the net's whole extracted resistance times the change of load.
On the reset net `u_memctl.core_reset_n` (56 loads, 6.25 kohm in the round's
snapshot) that came to over 100 ps of fast hold for a cluster of 20 fF,
where each kept load's own wire delay is a few ps, so the removal check at
`core_config_ack/RESETN` (48.1 ps at the start) refused every split after
the first at -2.62 ps. A kept load now gets faster by at most its own old
wire delay, upper estimate (doc/engine.rst, Slack prediction).

The 11 coremux.fast hold violations left by 83f8895 were SRAM write-data
inputs whose paths have two nets. The hold phase put one delay chain on
each and then had no insertion point left, a few ps short. A pin that a
chain of the same round moved now stays an insertion point on the chain's
net, and a further chain there depends on the earlier one. Such a point
does not decide whether the endpoint is a hold-setup conflict
(doc/engine.rst, Hold fixes and hold-setup conflicts).

## Result

Judge measure, figures per mode. func and coremux agree except in the hold
row.

| figure | start | 83f8895 | this change |
|---|---|---|---|
| slow slew violations | 239 | 12 | 34 |
| fast slew violations | 52 | 0 | 0 |
| data-driver load violations, slow / fast | 30 / 34 | 12 / 16 | 3 / 3 |
| clock-tree drivers whose load grew past the start's, slow / fast | | 5 / 6 | 4 / 4 |
| slow setup WNS, TNS, violators | -43.3, -1,977.3, 71 | -42.5, -1,285.7, 60 | -37.7, -1,338.3, 62 |
| coremux.fast hold violators | 38 | 11 | 1 |
| cell area (um2) | 797.92 | 813.11 | 814.69 |
| changes | | 215 | 260 |
| tool run time (s) | | 1,082 (8 threads) | 2,093 (2 threads) |
| router markers, signoff placement and routing | 0 | 0, pass, pass | 0, pass, pass |

The test still fails its result check (97 checks against 103, a listed
miss). Every slow slew violation left is a load of `core_reset_n`, up to 172
ps against 165 ps for 83f8895. The plan made the same split there as before
(a BUFx8 at 66.474, 30.240), so the difference most likely comes from the
net's reroute, which was not traced. Its driver `_4529_` takes one split,
and the others fail on the driver's predicted load or on hold at
`core_config_ack/RESETN` (-0.11 ps predicted):

```
slew	place1602/A	31.67	11.59	no_room	needs 0.108 um right of _4529_, has 0; last rule: hold at u_memctl.core_config_ack$_DFFE_PN0P_/RESETN in func.fast: -0.11 against 5.00; candidates 376, refused by rules 296, room 8, area 0
```

## Not fixed

- Clock-tree drivers over the limit drive only clock buffer inputs, and
  their routing is that of the start. Their load grows by coupling to data
  nets that the round rerouted: on `clknet_2_1__leaf_core_clk_regs` the
  coupling to `net1561`, which a split created, went from 0.03 to 1.63 fF
  in the run of 83f8895 (signoff's fast SPEF), the whole growth from 32.99
  to 33.96 fF. The engine does not predict coupling, and the route step does
  not compare such a driver's load after extraction.
- The coremux.fast hold violation left, at `wd_in[6]` of
  `u_rob_code.g_64x21.u_macro`, starts at +0.006 ps and no change reaches
  its path. Its launch flop's Q net lost coupling to rerouted neighbours
  (1.113 to 1.070 fF), so the flop got faster, and it ended at -0.149 ps.
  The hold phase works only endpoints below zero.
- Whether two steps on one net can each claim a kept load's whole old wire
  delay was not checked, nor which changes added the two slow setup
  violators.
