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

## Cause of the hold violations at the return FIFO's words

Found afterwards from this run's databases (commit 0d6b8b9 mends it). The
SDC counts the DFI inputs' budgets from the phy_clk register whose clock
arrival lies nearest the mean (`at_mean_arrival`, `-reference_pin`). The
hold stage loaded `4_1_cts.odb` and read the SDC again before estimating
any wire, and with no wires it picked `u_return_fifo.storage[0][17]`. With
the tree's wires estimated on M5, that register's arrival lies 31.9 ps
after the mean at both corners, and `4_cts.sdc` kept it for every later
stage. Signoff's fast session on the routed layout picked
`u_return_fifo.storage[6][48]`, whose early arrival is 21.3 ps before
storage[0][17]'s (164.9 against 186.2 ps), so each DFI input reached the
return FIFO's words about 21 ps earlier at signoff than in the flow:
`dfi_rddata[133]` to `storage[1][133]` has -16.4 ps of hold slack at
signoff and met the flow's 10 ps margin. The probes read `4_cts.odb` with
both corners loaded (no wire estimate: storage[0][17] chosen; M5 clock
wires: storage[6][6], 0.24 ps from the mean) and `final.odb` with
signoff's fast parasitics.
