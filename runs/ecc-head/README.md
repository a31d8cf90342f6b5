# ECC block with the tool of a5ee094

The tool of commit a5ee094, which adds the held route's check of held wires
over placed cells and the scaled wire bound to the tool of 185aafa, was
judged on the frozen ECC start by `tcl/baseline/judge.sh` from a clone of
that commit, with `--keep-baselines`: the no-edit rerun and the stock repair
are those of runs/ecc-untuned, and all four results were measured again by
signoff in this run. Engine settings were not changed. The run shared the
machine with two full-size memory controller flows.

The tool made 288 changes in one round (1,912 s) and met every bar and
check. `bars.txt` beside this file is the judge's table.

| bar | start | stock | elster-eco | limit |
|---|---|---|---|---|
| slow TNS, both modes (ps) | -1,298.1 | -467.4 | -90.2 | >= -259.6 |
| slow WNS, each mode (ps) | -45.206 | -45.312 | -35.629 | >= -45.206 |
| slew violators, each scene | 172 slow, 164 fast | 172, 164 | 0 | 0 |
| hold and capacitance violators | 0 | 0 | 0 | 0 |
| cell area (um2) | 4,909.815 | 4,916.361 | 4,910.675 | <= 5,057.11 |
| signoff routing, DRC, frozen, equiv | pass, pass, -, pass | pass, pass, fail, pass | pass | pass |
| change-list replay, report rows | - | - | equal, 0 mismatches | |

The figures equal those of runs/ecc-tuned (tool of 185aafa), so neither
change moved the result on this block. No placed cell lay under a held wire
in its route (`covered_nets` 0). This run is not `make ecc` from a clean
checkout, because its baselines were copied from an earlier judge.
