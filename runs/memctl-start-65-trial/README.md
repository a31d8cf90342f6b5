# Full-size memctl flow on the mended RTL at 1,000 ps

The flow driver built the full-size memory controller from the inputs of
commit a91525a (mended RTL, 65% floorplan, tree stage split into setup and
hold stages) into `build/memctl/start`, at 8 cores beside the ECC flows and
judges, and `make memctl-measure` measured it (signoff's parasitics, then
`tcl/judge/measure.tcl`). It is not frozen and is not a start: its WNS lies
below the window of 5 to 10%, and its hold figures disagree with the flow's
own. `figures.tsv` beside this file is the measure's table.

| stage | synth | floorplan | place | cts | hold | grt | route | finish | gds |
|---|---|---|---|---|---|---|---|---|---|
| seconds | 114 | 56 | 263 | 5,485 | 81 | 1,307 | 1,742 | 126 | 8 |

The tree stage's setup repair (5% of 2,202 violating endpoints) ended at
WNS +0.4 ps on placement parasitics, the hold stage inserted 743 hold
buffers and ended at +8.1 ps in its own view, global route repaired setup
to -25.7 ps on its routes, and detailed routing ended with 0 violations.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -28.6 | -1,077.2 | 180 | -10.9 | -277.3 | 66 | 0 | 0 |
| func.fast | 0.0 | 0.0 | 0 | -16.4 | -1,440.3 | 391 | 0 | 0 |
| coremux.slow | -28.6 | -1,077.2 | 180 | -1.4 | -1.4 | 1 | 0 | 0 |
| coremux.fast | 0.0 | 0.0 | 0 | -18.2 | -238.5 | 60 | 0 | 0 |

Standard-cell area is 7,105.02 um2, 64.6% of the core with the macros.

- func.slow WNS is 2.9% of the period, below the window: the denser core
  made the worst path faster than the first start's (-64.2 ps at 1,000 ps
  on the 59% floorplan). The next start needs a shorter period, found by a
  trial.
- All 391 func.fast hold violations are at the D pins of the return FIFO's
  words, which `dfi_rddata` writes in the PHY-side clock (-16.4 ps at
  `u_return_fifo.storage[1][133]`). The hold stage found 500 hold
  violations and ended at +8.1 ps, and none of its rows named those words,
  so it timed those input paths differently from the measure. The first
  start, repaired in one tree step, had none. Why was not looked into; the
  hold stage reads the tree step's written SDC before it reads the block's
  SDC again, which the single step did not.
