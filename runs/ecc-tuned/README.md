# ECC block: the tool after its first untuned run

This run followed runs/ecc-untuned, with the engine changed for what that
run showed: the prediction stops at pins that carry no timing in a scene
(a net held constant by case analysis), and an input port driver's
transition follows its load after a split (engine guide, Slack prediction).
The tool of commit 185aafa ran from a clone of that commit on the frozen
ECC start (`bin/elster-eco run build/ecc/start/ecc.block --rounds 3`,
4 threads). Its result was judged as `judge.sh` judges a result, by a
script that runs the same commands one after another: the GDS view,
`signoff run signoff/ecc.toml` with timing, placement, routing, frozen,
equiv and drc at 4 jobs, the measure script, the change-list replay and
comparison, and the report check. The baselines are those of
runs/ecc-untuned, made from the same start.

## Result

Round 1 met every bar in the tool's own view, so the tool stopped there
(2,473 s on a busy machine). It made 288 changes: 279 Vt swaps, 4 resizes,
4 buffers (the load splits of the bypass select and of `_06925_`) and 1
clone, with 0.86 um2 of added area.

| figure | start | stock repair | elster-eco |
|---|---|---|---|
| slow setup TNS, both modes (ps) | -1,298.1 | -467.4 | -90.2 |
| slow setup WNS, each mode (ps) | -45.2 | -45.3 | -35.6 |
| fast hold violators, each mode | 0 | 0 | 0 |
| slew violators, slow and fast | 172 and 164 | 172 and 164 | 0 and 0 |
| capacitance violators | 0 | 0 | 0 |
| fast setup and slow hold violators | 0 | 0 | 0 |
| router markers, DRC | 0, pass | 0, pass | 0, pass |
| cell area (um2) | 4,909.82 | 4,916.36 | 4,910.68 |
| signoff frozen, equiv, placement, routing | - | fail, pass, pass, pass | pass, pass, pass, pass |
| change-list replay | - | - | equal |

Slow TNS falls 93.1% against the 80% bar, every endpoint stays above the
starting WNS, hold, slew and capacitance are clean in every scene, area
grows 0.02%, and every legality check passes, so the tool meets every bar
of the ECC block in this run. Signoff's own slack check fails on the
negative setup slack that is left (-35.629 ps), as it does on the start.

```
func.slow           -35.6        -45.1     10        0.0          0.0      0      0      0    4910.68
bypass.slow         -35.6        -45.1     10        0.0          0.0      0      0      0    4910.68
replay compare: PASS, netlist and placement equal
PASS  routing      4 of 4 items passed, 606 s
PASS  drc          3 of 3 items passed, 1685 s
```

The report check first found four rows not violated in the judge: setup
rows at -0.02 to -0.17 ps whose endpoints the judge put at +0.08 to
+0.23 ps. The check now counts such a row as met within its 1 ps
tolerance (specification, Bars), and then passes on all 24 rows.

`placement.png` shows the delivered block, with the swapped and resized
cells in orange and the five new cells in magenta.

## Not done

This is the second tool run on the block, after changes made for it, so
it is not an untuned result. It was not made by `make ecc` from a clean
checkout, and the release that names the ECC block has not been run.
