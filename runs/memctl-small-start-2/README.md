# Reduced memctl start, mended RTL

This start replaces the one in runs/memctl-small-start, after the RTL mends
of the reset crossings (with the design review's deadlock mend) and of the
PHY timing after a PHY reset, the SDC rule that keeps the inverter between
synchronizer stages, and the tree stage split into setup (cts) and hold
(hold) stages. Its inputs are those of commit a91525a.
`make memctl-small-start BUILD=... MEMCTL_CORES=4` built it at 650 ps, the
period chosen in runs/memctl-small-start, on a machine that ran the
full-size memory controller and ECC flows beside it. The floorplan is
unchanged: the reduced core is set by its six macros (see the flow guide,
Floorplan), so its utilization (cells and macros over the core) is 41% and
not the full block's 65%.

| stage | synth | floorplan | place | cts | hold | grt | route | finish | gds |
|---|---|---|---|---|---|---|---|---|---|
| seconds | 31 | 55 | 74 | 65 | 17 | 103 | 391 | 48 | 4 |

The tree step's setup repair started from 213 violating endpoints and ended
at WNS -72.0 ps over 86, the hold stage inserted 393 hold buffers (hold WNS
+10.1 ps) and global route 11 more.

## Start figures

From `tcl/judge/measure.tcl` on signoff's extracted parasitics, in the
reduced judge's start stage (`make memctl-small-judge`); ps, um2.
`figures.tsv` beside this file is the measure's table.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -46.9 | -1,749.5 | 80 | 0.0 | 0.0 | 0 | 0 | 0 |
| func.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.slow | -46.9 | -1,749.5 | 80 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.fast | 0.0 | 0.0 | 0 | -10.1 | -250.8 | 33 | 0 | 0 |

func.slow WNS is 7.2% of the period. Slow TNS summed over both modes is
-3,498.9 ps, so the tool's setup bar is -699.8 ps. Standard-cell area
without fill and taps is 878.98 um2 (the first start's was 797.92 um2). The
routed netlist has 6,429 standard cells (4,503 RVT, 631 LVT, 1,295 SLVT).
There are no fanout or pulse-width violations, and no router markers.

Signoff, in the judge (`--only timing,placement,routing,equiv`, drc left
out as in CI), passed equiv, placement and routing, and the crossings check
with the limits file (`--only crossings`) passed 9 of 9 items.

## First judge of this start

The same judge ran the tool of commit a91525a (`make memctl-small-judge`):

| bar | start | stock repair | elster-eco | limit |
|---|---|---|---|---|
| fast hold violators, func / coremux | 0 / 33 | 0 / 0 | 0 / 0 | 0 |
| slow setup TNS, both modes (ps) | -3,498.9 | -3,360.8 | -1,932.4 (44.8% cut) | -699.8 |
| slow setup WNS (ps) | -46.9 | -47.0 | -37.5 | -46.9 |
| cell area (um2) | 878.98 | 885.88 | 885.53 | 905.35 |
| frozen | | fail | pass | pass |

The setup bar stays a listed miss (README, known issue 2). Every other bar
that the reduced judge holds was met, with replay equal and 0 report rows
against the judge.

The stock repair's setup repair stopped after its iteration 136 with GRT-0228:
the incremental global router had counted an edge's usage below zero
(65534 in a 16-bit count). It did so in the same place on a second run. Its
routes could then be neither used nor ended (`global_route -end_incremental`
aborted the process), so the setup repair now ends where it stood and its
checkpoint keeps its changes; the finish phase routes them again in a
process of its own (README, known issue 48). Its last iterations had
changed nothing, at WNS -57.4 ps on the global routes.

`placement.png` shows the start: macros grey, flip-flops blue, buffers and
inverters added by repair and the tree red, other logic green.
