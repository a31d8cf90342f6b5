# ECC block: baselines and the first untuned tool run

The four results of the frozen ECC start (runs/ecc-start) were made and
judged by `tcl/baseline/judge.sh --cores 8` from a clone of commit 84c705e,
the tool's engine and Tcl layer as they were when the start was frozen, with
no setting changed for this block. The judge took 9,115 s beside two
full-size memory controller flows and a CI run; its largest process was
12.9 GB.

## Bar table

From `build/ecc/judge/bars.txt` (signoff's checks and the measure script in
fresh processes):

```
bar                                           start            rerun            stock              eco          limit
hold func.fast violators                          0                0                0                0              0
hold bypass.fast violators                        0                0                0                0              0
slew func.slow violators                 172 MISSED       172 MISSED       172 MISSED       172 MISSED              0
slew func.fast violators                 164 MISSED       164 MISSED       164 MISSED       164 MISSED              0
slew bypass.slow violators               172 MISSED       172 MISSED       172 MISSED       172 MISSED              0
slew bypass.fast violators               164 MISSED       164 MISSED       164 MISSED       164 MISSED              0
setup TNS slow, both modes (ps)      -1298.1 MISSED   -1298.1 MISSED    -467.4 MISSED            -72.0      >= -259.6
setup WNS func.slow (ps)                    -45.206          -45.206   -45.312 MISSED          -35.898     >= -45.206
setup WNS bypass.slow (ps)                  -45.206          -45.206   -45.312 MISSED          -35.898     >= -45.206
router markers                                    0                0                0         1 MISSED           <= 0
DRC violations                                    0                0                0                0           <= 0
cell area (um2)                            4909.815         4909.815         4916.361         4910.238     <= 5057.11
signoff routing                                pass             pass             pass             fail           pass
signoff frozen                                    -             pass             fail             pass           pass
change-list replay                                -                -                -             pass          equal
report rows against the judge                     -                -                -         1 MISSED   0 mismatches
```

Rows with no violation in any result (capacitance, fast setup, slow hold,
pulse width, fanout, dont-touch, placement, equiv, drc) are left out here.

## The tool's result

The tool made three rounds (981, 1,068 and 1,128 s) and delivered round 3:
346 changes, 337 Vt swaps, 7 resizes and 2 clones. Slow setup TNS over
both modes went from -1,298.1 to -72.0 ps, a 94.5% cut against the 80% bar,
and the WNS from -45.2 to -35.9 ps, with 0.4 um2 of added area. Every hold
and area bar is met.

It missed three things.

- Slew. All 172 slow and 164 fast violations stay. Round 1's plan refused
  every split of the bypass select's net for slow hold, predicted at
  -61.09 ps at `counted_corrected[0]/D`, although case analysis holds that
  net constant and no path passes it. `_06925_` found no room beside its
  driver `_25926_`, and `_10211_` none beside `_29684_`.
- Routing. Signoff found one short on M2 between `net7964` and `net8004`
  at 22.498, 39.501 um, beside the round-3 clone `eco_r3_c1` at 22.086,
  39.420, whose input `B` is on `net7964`. The tool's held route of that
  round reported 0 markers and 0 open nets.
- Report. One row of 676 is not a violation in the judge: a setup row at
  `_27525_/C`, an input of an `OR5x1` whose pin `E` is the bypass select.
  The export lists that pin as a setup endpoint (-0.718 ps in round 1's
  snapshot), while the measure's endpoint list has no such check.

The stock repair cut slow TNS to -467.4 ps but took both WNS to -45.3 ps,
below the start, and its frozen check fails.

`placement.png` shows the delivered block, with the swapped and resized
cells in orange and the two clones in magenta.

## What followed

The engine of 5fe43d6 stops its prediction at pins that carry no timing in
a scene, and models an input port driver's transition. On round 1's
snapshot its plan splits the bypass select and `_06925_`. A run of that
engine (185aafa) is in runs/ecc-tuned.
