# Full-size memctl flow at 880 ps, stopped in the tree step

The flow driver built the full-size memory controller from the inputs of
commit 4a0ecfa (RTL of 8466b8a with the FIFO end exchange, the tree step
that clocks later synchronizer stages from their first stage's net, 880 ps
for `core_clk` and `phy_clk`) with `make memctl-start MEMCTL_CORES=12`,
beside the reduced flow and the drop's flow at 880 ps. It was stopped in
the tree step's setup repair after 1,550 iterations, so nothing was routed
or measured, and no database of the tree step was kept.

| stage | synth | floorplan | place | cts |
|---|---|---|---|---|
| seconds | 86 | 57 | 199 | stopped after about 54 minutes |

The tree step moved 27 later stages of 45 synchronizer chains. Its setup
repair (5% of the violating endpoints) ran as follows:

    [INFO RSZ-0094] Found 3634 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 181 out of 3634 (5.00%) violating endpoints...
       0* | ... | -485.622 |  -188963.2 | ... g_wdb_data[0].u_sram.g_256x32.u_macro/addr_in[2]
     900* | ... | -247.753 |  -105377.7 | ... g_wdb_data[3].u_sram.g_256x32.u_macro/addr_in[3]
    1040* | ... | -242.589 |  -102862.8 | ... count_uncorrectable[10]$_DFFE_PN0P_/D
    1550* | ... | -242.589 |   -95386.4 | ... count_uncorrectable[10]$_DFFE_PN0P_/D

From about iteration 1,040 the WNS stayed at -242.6 ps on the ECC decode
path from the reorder buffer's code SRAM (`u_rob_code`) into
`count_uncorrectable[10]`, which placement already timed at -297.2 ps with
ideal clocks (OpenROAD on `3_place.odb` with the run's SDC and the
platform's wire RC). At 960 ps the same endpoint's routed slack had been
above zero (runs/memctl-trial-960), and the tree step's repair there
started at -236.7 ps. A start whose WNS stays near -240 ps would lie far
above the window of 5 to 10%, so the run was stopped and the period set to
920 ps. The drop's flow at 880 ps, stopped at the same time, had taken its
own tree step from -317.3 to -201.0 ps in 520 iterations.

Not checked: why the placement at 880 ps times the ECC decode path so much
worse than the trend from 1,000 and 960 ps suggests.
