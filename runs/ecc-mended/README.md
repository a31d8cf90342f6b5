# ECC block, judged on the start of the mended RTL

`make ecc JUDGE_CORES=4` ran on commit 70d41c4 against the start of
runs/ecc-start-2. The tool was not changed for this start, and the tool and
judge scripts of 70d41c4 equal those of b16d0a8 but for the stock repair's
stop at GRT-0228, which this run did not meet. The judge
took 5,420 s on a machine shared with the full-size memory controller flow:
the tool 2,708 s, the stock repair 658 + 1,813 s and each signoff run with
drc about 2,330 s, four at once.

| bar | start | no-edit rerun | stock repair | elster-eco | limit |
|---|---|---|---|---|---|
| fast hold violators, func / bypass | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0 |
| slow slew violators, func / bypass | 135 / 135 | 135 / 135 | 154 / 154 | 0 / 0 | 0 |
| fast slew violators, func / bypass | 132 / 132 | 132 / 132 | 166 / 166 | 0 / 0 | 0 |
| slow setup TNS, both modes (ps) | -1,851.9 | -1,851.9 | -2,575.2 | -228.1 (87.7% cut) | -370.4 |
| slow setup WNS, func / bypass (ps) | -22.6 / -22.6 | -22.6 / -22.6 | -31.7 / -31.7 | -12.0 / -8.4 | -22.6 |
| cell area (um2) | 4,933.60 | 4,933.60 | 4,940.75 | 4,936.19 (+0.05%) | 5,081.60 |
| placement, routing, equiv, drc | pass | pass | pass | pass | pass |
| frozen | | pass | fail | pass | pass |
| change-list replay | | | | equal | equal |
| report rows against the judge | | | | 12 mismatches | 0 |

The tool delivered its second round, 477 changes; its first round kept as
its Vt swaps alone was no better than the routed round. Every bar is met but
the check of the delivered report: 12 of its 54 rows are slow setup rows
that the judge's measure does not list, all at inputs of gates beside the
bypass select, which case analysis holds (`_27363_/B` at -11.0 ps,
`_29823_/C` at -12.0 ps and ten more). That is known issue 40, which the
first start showed with one such row.

The stock repair made slew worse and setup worse than the start, with its
frozen check failing as before.

`placement.png` is the judge's picture of the tool's result: the cells that
the change list adds in magenta and the cells it swaps or resizes in orange.
