# Reduced memctl start, tree step reading the SDC with its wires estimated

This start replaces the one in runs/memctl-small-start-2. Its RTL is that
of commit a91525a; what changed is the flow: the tree step estimates the
tree's wires on M5 before it reads the SDC, and the hold stage keeps the SDC
that the tree step wrote instead of reading it again, so that the port
budgets count from a register that lies at the mean clock arrival (commit
0d6b8b9, whose inputs this start has). `make memctl-small-start
MEMCTL_CORES=4` built it at 650 ps beside the full-size memory controller
and ECC flows. The floorplan is unchanged (41% utilization, set by the six
macros).

| stage | synth | floorplan | place | cts | hold | grt | route | finish | gds |
|---|---|---|---|---|---|---|---|---|---|
| seconds | 70 | 50 | 54 | 90 | 17 | 76 | 418 | 28 | 5 |

The tree step's setup repair started from 213 violating endpoints and ended
at WNS -72.0 ps over 86 on placement parasitics, the hold stage found 182
hold violations and inserted 403 hold buffers (hold WNS +10.1 ps), and
global route repaired setup to -63.9 ps and inserted 5 more hold buffers.

## Start figures

From `tcl/judge/measure.tcl` on signoff's extracted parasitics, in the
reduced judge's start stage (`make memctl-small-judge JUDGE_CORES=4`); ps,
um2. `figures.tsv` beside this file is the measure's table.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -44.2 | -1,460.5 | 78 | 0.0 | 0.0 | 0 | 0 | 0 |
| func.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.slow | -44.2 | -1,460.5 | 78 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.fast | 0.0 | 0.0 | 0 | -9.6 | -250.4 | 33 | 0 | 0 |

func.slow WNS is 6.8% of the period. Slow TNS summed over both modes is
-2,921.1 ps, so the tool's setup bar is -584.2 ps. Standard-cell area
without fill and taps is 880.01 um2. The routed netlist has 6,434 standard
cells (4,501 RVT, 631 LVT, 1,302 SLVT). There are no fanout or pulse-width
violations, and no router markers. The flow times the func mode only, so
the 33 coremux.fast hold violations are the coremux mode's own (the PHY
side on the core clock).

Signoff, in the judge (`--only timing,placement,routing,equiv`, drc left
out as in CI), passed equiv, placement and routing, and the crossings check
with the limits file (`--only crossings`, its own folder) passed 9 of 9
items.

## First judge of this start

The same judge ran the tool of commit 0d6b8b9, whose engine and Tcl layer
are those of a91525a:

| bar | start | stock repair | elster-eco | limit |
|---|---|---|---|---|
| fast hold violators, func / coremux | 0 / 33 | 0 / 0 | 0 / 0 | 0 |
| slow setup TNS, both modes (ps) | -2,921.1 | -2,963.8 | -1,605.2 (45.0% cut) | -584.2 |
| slow setup WNS (ps) | -44.2 | -45.0 | -34.8 | -44.2 |
| cell area (um2) | 880.01 | 886.65 | 886.22 | 906.41 |
| frozen | | fail | pass | pass |

The setup bar stays a listed miss (README, known issue 2). Every other bar
that the reduced judge holds was met, with replay equal and 0 report rows
against the judge. The judge took 15 minutes at 4 cores. The stock
repair's setup repair stopped after its iteration 60 with GRT-0229, the
incremental global router's other usage count error, and ended there as
its workaround list records (README, known issue 48).

`placement.png` shows the start: macros grey, flip-flops blue, buffers and
inverters added by repair and the tree red, other logic green.
