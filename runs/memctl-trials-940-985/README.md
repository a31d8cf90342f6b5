# Full-size memctl flows at 940, 970 and 985 ps, stopped in the tree step

The flow driver built the full-size memory controller from the inputs of
commit 3e306f1 (RTL of 8466b8a, the tree step that clocks later
synchronizer stages from their first stage's net) four times side by side:
at the committed 940 ps with `make memctl-start MEMCTL_CORES=14`, and as
period trials at 970, 985 and 1,000 ps with `make memctl-trial
MEMCTL_CORES=8` (`reg_clk` at twice the period in each). The trial at
1,000 ps, the longest period that the limits file allows, set the committed
period and goes on as the start. The other three were
stopped in the tree step's setup repair, so none of them was routed or
measured, and no tree database was kept.

| period (ps) | tree step started | stopped | iterations | first WNS (ps) | last WNS (ps) | last worst endpoint |
|---|---|---|---|---|---|---|
| 940 | 04:01 | 05:30 | 2,390 | -417.6 over 3,590 | -198.5 | `count_uncorrectable[0]` |
| 970 | 04:11 | 05:30 | 1,490 | -385.3 over 3,542 | -154.8 | `count_corrected[5]` |
| 985 | 04:37 | 06:28 | 2,500 | -397.3 over 3,303 | -129.2 | `count_uncorrectable[0]` |

At 940 ps the WNS stayed at -198.5 ps from iteration 810 to 2,390, and at
985 ps at -129.2 ps from iteration 1,287 to 2,500, each time on the ECC
decode path from the reorder buffer's code SRAM into the uncorrectable
error counter. A start at any of these would lie above the window of 5 to
10%.

## Placement

OpenROAD on each trial's `3_place.odb` with its SDC, both corners' NLDM
libraries and the platform's wire RC (`tests/cases/memctl/flow/grt_timing.tcl`
with `MEMCTL_STAGE=3_place`, ideal clocks), slow corner:

| period (ps) | WNS (ps) | write-data SRAM address, arrival (ps) | decode path into `count_uncorrectable`, arrival (ps) |
|---|---|---|---|
| 940 | -322.0 | 1,192.0 | 1,116.6 |
| 970 | -301.2 | 1,201.2 | 1,145.6 |
| 1,000 | -286.0 | 1,216.0 | 1,131.0 |

The placed arrivals do not depend on the period. The worst path runs from
the scheduler's bank registers (`u_sched.bank[0][24]`, fanout 35 after two
buffers) through the pick and the write-data slot into the address of a
write-data SRAM, 27 stages.

## The clock tree

The tree step loses about 100 ps against placement at every period (first
WNS against placed WNS). To see where, the tree step of the trial at
1,000 ps was run again on its `3_place.odb` up to the setup repair (the
flow's pre- and post-tree scripts, the tree, the wire estimate and the SDC),
with reports in place of the repair:

```
 440.00 ^ clkbuf_leaf_121_core_clk_regs/Y   launch, u_sched.bank[0][24]/CLK
 349.64 ^ g_wdb_data[0].u_sram.g_256x32.u_macro/clk   capture, 1,000 ps earlier
 -386.42 slack (VIOLATED)
```

The register tree reaches its leaves 420 to 440 ps after the clock edge at
the port, and the SRAM tree reaches the SRAM clock pins after 315 to 405
ps. Its two delay buffers (CTS-0033) left it about 90 ps early for the
write-data SRAMs, so every register-to-SRAM path loses that much. One leaf
buffer of the SRAM tree (`clkbuf_leaf_0_core_clk`) drives four SRAM clock
pins over 108.5 fF with 104 ps of delay. The `core_clk` port net has a
221 ps slew and reaches the register tree's root 31 ps later than the SRAM
tree's.

The same run without the step that moves synchronizer stages gave the same
WNS (-386.4 ps), and without the tie of the PHY clock mux to the root net
-384.6 ps, so neither flow step causes it. At 960 ps on the flow and RTL
before (runs/memctl-trial-880, which quotes it) the tree step had started at
-236.7 ps, so that tree gained on the SRAM paths where this one loses.

Not checked: the tree of that earlier flow, whose database is gone; which
setting of the tree builder would balance the SRAM tree against the
register tree.
