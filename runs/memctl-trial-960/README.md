# Full-size memctl flow at 960 ps

The flow driver built the full-size memory controller from the inputs of
commit 0d6b8b9 (RTL of a91525a, 65% floorplan, the tree step reading the
SDC after its wire estimate, the hold stage keeping the SDC the tree step
wrote) with `make memctl-start MEMCTL_CORES=8`, into `build/memctl/start`,
beside the reduced and ECC flows and the ECC judge. `make memctl-measure`
(signoff's parasitics, then `tcl/judge/measure.tcl`) measured it.
`figures.tsv` beside this file is the measure's table. It is not frozen and
is not a start, because its WNS lies below the window.

| stage | synth | floorplan | place | cts | hold | grt | route | finish | gds |
|---|---|---|---|---|---|---|---|---|---|
| seconds | 113 | 59 | 235 | 12,558 | 67 | 3,570 | 1,597 | 116 | 8 |

The tree step's setup repair (5% of 3,483 violating endpoints) ended at
WNS -23.0 ps on placement parasitics. The hold stage found 1,972 hold
violations, inserted 670 buffers and ended with RSZ-0064 at -7.6 ps on
`u_command_fifo.u_read_ptr_sync.sync_ff2[3]`. Global route repaired setup
to -32.9 ps on its routes, inserted 26 more hold buffers and ended with
RSZ-0064 at -10.5 ps on the same pin.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -38.9 | -7,533.0 | 350 | 0.0 | 0.0 | 0 | 0 | 0 |
| func.fast | 0.0 | 0.0 | 0 | -4.0 | -7.7 | 2 | 0 | 0 |
| coremux.slow | -38.9 | -7,533.0 | 350 | -3.3 | -3.3 | 1 | 0 | 0 |
| coremux.fast | 0.0 | 0.0 | 0 | -12.0 | -130.5 | 29 | 0 | 0 |

Standard-cell area is 7,218.95 um2 over 51,033 cells.

- func.slow WNS is 4.1% of 960 ps, below the window of 5 to 10%, so the
  period must be shorter still. From 1,000 to 960 ps the WNS went from
  -28.6 to -38.9 ps: the tree step's repair won back most of the 40 ps.
- The DFI inputs' hold violations of the 1,000 ps trial are gone: func.fast
  has 2 hold violations, against 391, so the mend of the flow's SDC reading
  holds on this layout.
- Both func.fast hold violations lie inside the command FIFO's
  read-pointer synchronizer, between stages whose connecting net the SDC
  keeps dont-touch: `sync_ff2[3]/D` at -4.0 ps and `q[2]/D` at -3.7 ps.
  The flow's hold repair cannot buffer there (RSZ-0064), and neither can
  the tool, so a start with them misses the hold bar whatever the tool
  does. The coremux.slow violation is at `u_core_link.u_ack_sync.sync_ff1`.
