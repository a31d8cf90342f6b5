# Full-size memctl flow at 920 ps, not a start

The flow driver built the full-size memory controller from the inputs of
commit e52b96c (RTL of 8466b8a with the FIFO end exchange, the tree step
that clocks later synchronizer stages from their first stage's net, 920 ps
for `core_clk` and `phy_clk`, 1,840 ps for `reg_clk`) with `make
memctl-start MEMCTL_CORES=8`, beside the drop's flow at 920 ps until 03:02
and the reduced flow, judge and a clean-clone `make test` before that. The
global route stage was still repairing setup when the working time ended,
so nothing was routed or measured.

| stage | synth | floorplan | place | cts | hold | grt |
|---|---|---|---|---|---|---|
| seconds | 97 | 61 | 211 | 9,845 | 56 | not finished |

The tree step moved 29 later stages of 45 synchronizer chains onto their
first stage's clock net. Its setup repair (5% of the violating endpoints)
went from -451.8 ps over 3,602 endpoints to -129.3 ps over 3,563, last at
`count_corrected[6]`:

       0* | ... | -451.800 |  -154992.3 | ... | 3602 | g_wdb_data[0].u_sram...
    final | ... | -129.336 |   -43325.0 | ... | 3563 | count_corrected[6]$_DFFE_PN0P_/D

The hold stage found 1,892 hold violations and fixed them all with 1,277
buffers (hold WNS +10.0 ps); no synchronizer stage stopped it, where the
960 ps flow had ended with RSZ-0064 at `sync_ff2[3]` of the command FIFO's
read-pointer synchronizer (runs/memctl-trial-960). Global route's setup
repair started at -169.3 ps over 3,673 endpoints on routing parasitics and
was at -133.2 ps after 800 iterations.

At 960 ps the flow before this one had ended its tree step at -22.9 ps and
routed at -38.9 ps. A start near -130 ps would lie at about 14% of the
period, above the window of 5 to 10%, so the committed period became 940
ps. On the 960 ps tree step's database the repaired ECC decode path from
`u_rob_code` into `count_uncorrectable[0]` took 839 ps; here, after
placement and with ideal clocks, it took 1,109 ps (OpenROAD on `3_place.odb`
with the run's SDC and the platform's wire RC), and the repair stopped on
such paths.

The drop's flow at 920 ps was stopped at 03:02 in its tree step, after
1,990 setup repair iterations, at -109.1 ps.

Not checked: why the placement times the ECC decode path so much worse
than at 960 ps; whether the shared synchronizer clocks have any part in
it (they change only the clock pins of synchronizer stages).
