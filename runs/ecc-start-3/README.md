# ECC block start at 530 ps, and its first judge

This start replaces the one in runs/ecc-start-2, whose func.slow WNS was
4.1% of 550 ps, below the window. Its inputs are those of commit 0d6b8b9:
the RTL, floorplan (87.48 um square core) and full TNS repair of
runs/ecc-start-2, the period set to 530 ps in the SDCs and `design.json`
(runs/ecc-trial-530), and the tree step estimating the tree's wires before
it reads the SDC, so that the port budgets count from a register at the
mean clock arrival. `make ecc-start ECC_CORES=4` built it into
`build/ecc/start` beside the full-size and reduced memory controller flows.

| stage | synth | floorplan | place | cts | grt | route | finish | gds |
|---|---|---|---|---|---|---|---|---|
| seconds | 66 | 94 | 161 | 698 | 1,001 | 1,518 | 93 | 6 |

The tree step's setup repair worked on all 5,095 violating endpoints and
ended at WNS -50.1 ps over 3,075 on placement parasitics; its hold repair
found 1,703 hold violations and inserted 1,965 hold buffers (+3.0% area,
hold WNS +10.0 ps). Global route repaired setup on all 4,273 violating
endpoints to -45.0 ps over 3,137 and inserted 186 more hold buffers.

## Start figures

From `tcl/judge/measure.tcl` on signoff's extracted parasitics, in the
judge's start stage (`make ecc JUDGE_CORES=6` at 0d6b8b9, the picture stage
again at 9062683); ps, um2. `figures.tsv` beside this file is the measure's
table.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -48.3 | -14,205.1 | 1,501 | 0.0 | 0.0 | 0 | 141 | 0 |
| func.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 175 | 0 |
| bypass.slow | -48.3 | -8,512.7 | 879 | 0.0 | 0.0 | 0 | 141 | 0 |
| bypass.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 175 | 0 |

func.slow WNS is 9.1% of the period, inside the window of 5 to 10%, and
equal to the period trial's. Slow TNS summed over both modes is -22,717.8
ps, so the tool's setup bar is -4,543.6 ps. Standard-cell area without fill
and taps is 4,953.82 um2, 64.7% of the 7,652.8 um2 core. The routed netlist
has 35,787 standard cells (21,982 RVT, 4,768 LVT, 9,037 SLVT). There are no
fanout or pulse-width violations and no router markers. Signoff, in the
judge, passed placement, routing, equiv and drc (0 violations).

## First judge of this start

The tool of 0d6b8b9, whose engine and Tcl layer are those of a91525a, ran
in the same judge. The judge took 5,989 s at 6 cores: the tool 3,490 s, the
stock repair 708 + 1,227 s, and each signoff run with drc about 2,160 s,
four at once. Its picture stage stopped on three cells that the change
list adds and then resizes, which the picture script did not count; with
that mended (9062683) `make ecc` ran the picture stage alone and judged.

| bar | start | no-edit rerun | stock repair | elster-eco | limit |
|---|---|---|---|---|---|
| fast hold violators, func / bypass | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0 |
| slow slew violators, func / bypass | 141 / 141 | 141 / 141 | 172 / 172 | 0 / 0 | 0 |
| fast slew violators, func / bypass | 175 / 175 | 175 / 175 | 193 / 193 | 0 / 0 | 0 |
| slow setup TNS, both modes (ps) | -22,717.8 | -22,717.8 | -16,310.6 | -3,440.9 (84.9% cut) | -4,543.6 |
| slow setup WNS, func / bypass (ps) | -48.3 / -48.3 | -48.3 / -48.3 | -86.5 / -86.5 | -45.9 / -45.9 | -48.3 |
| cell area (um2) | 4,953.82 | 4,953.82 | 4,968.25 | 4,964.39 (+0.21%) | 5,102.43 |
| placement, routing, equiv, drc | pass | pass | pass | pass | pass |
| frozen | | pass | fail | pass | pass |
| change-list replay | | | | equal | equal |
| report rows against the judge | | | | 134 mismatches | 0 |

The tool ran three rounds (1,997, 219 and 151 changes; slow TNS -5,393.3,
-4,310.1 and -3,814.0 ps in its own view). Round 3's ECO route lost 2,374.5
ps of slow TNS against its check, so the tool timed its 145 Vt swaps alone,
which reached -3,440.9 ps, and delivered that. Every bar is met but the
check of the delivered report: 134 of its 521 slow setup rows, all in
func.slow, are endpoints that the judge's measure does not list as
violated (`_26259_/A1` at -12.9 ps in the report, for one). That is known
issue 40, which the start of 550 ps showed with 12 such rows. The stock
repair cut slow TNS by 28.2% but made WNS and slew worse, and its frozen
check fails as before.

`placement.png` is the judge's picture of the tool's result: the block
pale, the cells that the change list adds in magenta and the cells it
swaps or resizes in orange.
