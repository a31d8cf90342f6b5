# Full-size memctl start of the mended RTL

This start replaces runs/memctl-start for every later judge of the full-size
memory controller. Its RTL is that of commit 8466b8a (the mended reset
crossings, PHY timing copy and FIFO end exchange), its flow adds the tree
step of commit 4a0ecfa, which clocks later synchronizer stages from their
first stage's clock net, and its floorplan is the 65% one. It runs at 1,000
ps for `core_clk` and `phy_clk` and 2,000 ps for `reg_clk`, the longest
periods that the limits file allows, because every shorter period tried
stalled far above the window (runs/memctl-trials-940-985). It was built as
the period trial `build/memctl/trials/p1000` (`make memctl-trial
PERIOD=1000 MEMCTL_CORES=8`, inputs of 3e306f1) beside the other trials and
the drop's flow, and the SDCs then took its period (860d569), so that `make
memctl-start` gives the same inputs.

| stage | synth | floorplan | place | cts | hold | grt | route | finish | gds |
|---|---|---|---|---|---|---|---|---|---|
| seconds | 103 | 68 | 247 | 7,151 | 76 | 8,149 | 1,632 | 119 | 8 |

The tree step moved 30 later stages of 45 synchronizer chains. Its setup
repair (5% of 2,563 violating endpoints) ended at -67.7 ps on placement
parasitics, the hold stage repaired all 1,852 hold violations with 1,298
buffers (hold WNS +10.0 ps), and global route's setup repair (5% of 978)
ended at -79.0 ps on its routes and inserted 22 hold buffers. Detailed
routing ended with 0 violations.

## Start figures

From `make memctl-measure RESULT=build/memctl/trials/p1000/start
OUT=/var/cache/elster-eco/measure-1000` (signoff's extracted parasitics, then
`tcl/judge/measure.tcl`); ps, um2. `figures.tsv` beside this file is the
measure's table.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -76.2 | -18,938.6 | 462 | 0.0 | 0.0 | 0 | 0 | 0 |
| func.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.slow | -76.2 | -18,938.6 | 462 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.fast | 0.0 | 0.0 | 0 | -0.8 | -2.4 | 5 | 0 | 0 |

func.slow WNS is 7.6% of the period, inside the window of 5 to 10%. Slow
TNS over both modes is -37,877.3 ps, so the tool's setup bar is -7,575.5 ps (80% cut).
Standard-cell area without fill and taps is 7,185.26 um2 over 50,860 cells;
with the 12 SRAMs (3,345.22 um2) that is 65.4% of the 16,108.44 um2 core
(OpenROAD on the start's database). There are no fanout or pulse-width
violations. The worst slow endpoints are the scheduler's open-row
registers, and the 5 coremux.fast hold violations lie at the write-data
inputs of a reorder buffer SRAM:

```
u_sched.open_row[1][13]$_DFFE_PP_/D	-76.158
u_sched.open_row[9][3]$_DFFE_PP_/D	-75.807
g_rob_data[3].u_sram.g_256x32.u_macro/wd_in[30]	-0.795
```

Signoff's crossings check with the limits file of this commit (`--only
crossings`, its own folder) passed 9 of 9 items in 41 s. The judge and its
baselines are in runs/memctl-start-2-judge.

The trial's folder then became `build/memctl/flow`, and `make memctl-start
MEMCTL_CORES=8` with the committed files found every stage up to date and
gathered the same database into `build/memctl/start`.
