# Reduced memctl start, mended RTL

This start replaces the one in runs/memctl-small-start, after the RTL mends
of the reset crossings and the PHY timing after a PHY reset, the SDC rule
that keeps the inverter between synchronizer stages, and the tree stage
split into setup (cts) and hold (hold) stages. Its inputs are those of
commit c793d68. `make memctl-small-start BUILD=... MEMCTL_CORES=4` built it
at 650 ps, the period chosen in runs/memctl-small-start, on a machine that
ran the full-size memory controller and ECC flows beside it. The floorplan
is unchanged: the reduced core is set by its six macros (see the flow guide,
Floorplan), so its utilization (cells and macros over the core) is 41% and
not the full block's 65%.

| stage | synth | floorplan | place | cts | hold | grt | route | finish | gds |
|---|---|---|---|---|---|---|---|---|---|
| seconds | 27 | 61 | 87 | 70 | 25 | 145 | 527 | 53 | 5 |

The tree step's setup repair ended at WNS -77.8 ps over 82 endpoints, the
hold stage inserted 411 hold buffers (hold WNS +4.4 ps against the 10 ps
margin) and global route 8 more.

## Start figures

From `tcl/judge/measure.tcl` on signoff's extracted parasitics, in the
reduced judge's start stage (`make memctl-small-judge`); ps, um2.
`figures.tsv` beside this file is the measure's table.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -48.2 | -2,110.9 | 81 | 0.0 | 0.0 | 0 | 0 | 0 |
| func.fast | 0.0 | 0.0 | 0 | -0.2 | -0.3 | 2 | 0 | 0 |
| coremux.slow | -48.2 | -2,110.9 | 81 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.fast | 0.0 | 0.0 | 0 | -12.0 | -286.5 | 35 | 0 | 0 |

func.slow WNS is 7.4% of the period. Slow TNS summed over both modes is
-4,221.7 ps, so the tool's setup bar is -844.3 ps. Standard-cell area
without fill and taps is 878.74 um2 (the first start's was 797.92 um2). The
routed netlist has 6,420 standard cells (4,528 RVT, 612 LVT, 1,280 SLVT).
There are no fanout or pulse-width violations, and no router markers.

Signoff (`--only timing,placement,routing,equiv,drc` in the judge, drc left
out as in CI) passed equiv, placement, routing, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions, and failed slack, as a start
must. The crossings check with the limits file (`--only crossings`) passed
8 of 8 items.

## First judge of this start

The same judge ran the tool of commit 810c63e, whose engine and Tcl layer
equal those of c793d68:

| bar | start | stock repair | elster-eco | limit |
|---|---|---|---|---|
| fast hold violators, func / coremux | 2 / 35 | 0 / 0 | 0 / 0 | 0 |
| slow setup TNS, both modes (ps) | -4,221.7 | -3,851.9 | -2,682.4 (36.5% cut) | -844.3 |
| slow setup WNS (ps) | -48.2 | -48.3 | -38.8 | -48.2 |
| cell area (um2) | 878.74 | 886.42 | 885.24 | 905.10 |
| frozen | | fail | pass | pass |

The setup bar stays a listed miss (README, known issue 2). Every other bar
that the reduced judge holds was met, with replay equal and 0 report rows
against the judge.

`placement.png` shows the start: macros grey, flip-flops blue, buffers and
inverters added by repair and the tree red, other logic green.
