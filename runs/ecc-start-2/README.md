# ECC block start, mended RTL and full repair

This start replaces the one in runs/ecc-start. Its inputs are those of
commit 810c63e, whose ECC files equal those of every later commit of this
record: the read credit mended (a credit freed by a response is used in the
same cycle), the core sized for 65% utilization from the first start's
routed area (87.48 um square in place of 90.99 um), the stock flow's TNS
repair on every violating endpoint (`TNS_END_PERCENT` 100 in place of 5),
and the SDC rule that keeps the inverter between the reset synchronizer's
stages. It was built by the flow driver at 550 ps and 4 to 6 cores into
`build/ecc/start`, beside the full-size memory controller flow.

| stage | synth | floorplan | place | cts | grt | route | finish | gds |
|---|---|---|---|---|---|---|---|---|
| seconds | 75 | 105 | 231 | 1,119 | 785 | 1,902 | 125 | 10 |

## The tree step with every endpoint repaired

The first build stopped in the tree step. The setup repair worked on all
5,018 violating endpoints and ended at WNS -34.5 ps over 315, and the hold
repair then found 1,666 hold violations, repaired all but one that it could
not reach, and stopped the flow with RSZ-3009 on the inverter between the
reset synchronizer's stages (`_48150_/Y`). That path had 4.3 ps of hold
slack against the 10 ps margin, and the resizer cannot buffer in front of
the dont-touch second stage. A diagnostic run from the same setup-repaired
database, with the SDC keeping that inverter and its net dont-touch too,
ended the hold repair clean, and the SDCs now do so (README, known issue
46). The rebuilt tree step inserted 1,970 hold buffers (+3.0% area), and
global route repaired setup again (WNS -36.9 ps over 1,255 endpoints on
global routes) and added 115 hold buffers. Detailed routing ended with 0
violations.

## Start figures

From `tcl/judge/measure.tcl` on signoff's extracted parasitics, in the
judge's start stage (`make ecc`); ps, um2. `figures.tsv` beside this file is
the measure's table.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -22.6 | -1,423.0 | 297 | 0.0 | 0.0 | 0 | 135 | 0 |
| func.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 132 | 0 |
| bypass.slow | -22.6 | -428.9 | 103 | 0.0 | 0.0 | 0 | 135 | 0 |
| bypass.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 132 | 0 |

Slow TNS summed over both modes is -1,851.9 ps, so the tool's setup bar is
-370.4 ps, and no slow endpoint may end below -22.6 ps. Standard-cell area
without fill and taps is 4,933.60 um2, 64.5% of the 7,652.8 um2 core. The
routed netlist has 35,635 standard cells (22,481 RVT, 4,987 LVT, 8,167
SLVT). There are no fanout or pulse-width violations and no router markers.
Signoff, in the judge, passed placement, routing, equiv and drc (0
violations).

func.slow WNS is 4.1% of the period, below the window of 5 to 10% that the
requirements give for a start: the full TNS repair on the denser core left
the worst path 22.6 ps short, where the first start's was 45.2 ps (8.2%).
The period was not changed for this record (README, known issue 50).

`placement.png` shows the start: flip-flops blue, buffers and inverters
added by repair and the tree red, other logic green, fill light grey.

## Freeze

The start's RTL (with the controller's ECC module and package that it
takes), SDCs, flow settings, design file and `figures.tsv` are listed in
`tests/cases/ecc/frozen.sha256`, and `make frozen` fails in CI when any of
them changes.
