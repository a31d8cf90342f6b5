# Reduced memctl start, FIFO end exchange and shared synchronizer clocks

This start replaces the one in runs/memctl-small-start-3. Its RTL is that of
commit 8466b8a, where each FIFO end leaves reset through a four-phase
exchange that belongs to its latest reset. Its flow adds the step of commit
4a0ecfa, which clocks every later synchronizer stage from its first stage's
clock net, and its coremux SDC drops the hold check into synchronizer first
stages and catcher reset pins (memctl flow guide, section Exceptions). `make
memctl-small-start MEMCTL_CORES=3` built it at 650 ps beside the full-size
and drop flows. The floorplan is unchanged.

| stage | synth | floorplan | place | cts | hold | grt | route | finish | gds |
|---|---|---|---|---|---|---|---|---|---|
| seconds | 24 | 46 | 65 | 85 | 14 | 96 | 490 | 39 | 3 |

The tree step moved 12 later stages of its 33 synchronizer chains onto
their first stage's clock net. Its setup repair started from 228 violating
endpoints and ended at WNS -58.9 ps over 73 on placement parasitics, at
`count_uncorrectable[9]`. Global route repaired setup to -59.1 ps and
inserted 39 hold buffers.

## Start figures

From `tcl/judge/measure.tcl` on signoff's extracted parasitics, in the
reduced judge's start stage (`make memctl-small-judge JUDGE_CORES=3`); ps,
um2. `figures.tsv` beside this file is the measure's table.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -34.3 | -1,168.7 | 65 | 0.0 | 0.0 | 0 | 0 | 0 |
| func.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.slow | -34.3 | -1,168.7 | 65 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.fast | 0.0 | 0.0 | 0 | -8.8 | -226.4 | 32 | 0 | 0 |

func.slow WNS is 5.3% of the period, inside the window of 5 to 10%. Slow
TNS over both modes is -2,337.4 ps, so the tool's setup bar is -467.5 ps.
Standard-cell area without fill and taps is 908.77 um2, over 6,735 cells
(4,711 RVT, 669 LVT, 1,355 SLVT). There are no fanout, pulse-width or
router violations.

Signoff's crossings check with the limits file of this commit (`--only
crossings`, its own folder) passed 9 of 9 items. On the first pass it
failed: the reset row named `hold_n`, a net, where the check takes the
`hold` register, and synthesis had kept the command FIFO's `read_bin[1]` in
place of the top bit of its Gray pointer. The rows now name the registers,
and each FIFO side's pointers by `write_*` and `read_*`.

## First judge of this start

Before the coremux exception, the same judge left 3 coremux.fast hold
violations, each at an endpoint that no move may buffer: the reset pins of
the core's catcher of the PHY side's hold (-17.3 and -16.4 ps) and the
first stage of the core's synchronizer of the PHY side's reply (-5.5 ps).
The tool's report gave `no_legal_move` for all three.

With the exception, `make memctl-small-judge JUDGE_CORES=3` on the tool of
4a0ecfa:

| bar | start | stock repair | elster-eco | limit |
|---|---|---|---|---|
| fast hold violators, func / coremux | 0 / 32 | 0 / 0 | 0 / 0 | 0 |
| slow setup TNS, both modes (ps) | -2,337.4 | -2,618.7 | -1,256.3 (46.3% cut) | -467.5 |
| slow setup WNS (ps) | -34.3 | -34.9 | -25.0 | -34.3 |
| cell area (um2) | 908.77 | 916.28 | 914.37 | 936.03 |
| frozen | | fail | pass | pass |

The setup bar stays a listed miss (README, known issue 2). Every other bar
that the reduced judge holds was met: placement, routing, frozen and equiv
pass, replay is equal (8,556 cells and 21,335 pin connections) and the
report has 0 rows against the judge. The tool delivered round 2, with 119
changes. DRC was left out, as in CI.

`placement.png` is the judge's picture of the tool's result: macros grey,
flip-flops blue, logic green, cells that the list adds magenta and cells
that it swaps or resizes orange.
