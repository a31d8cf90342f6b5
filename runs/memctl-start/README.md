# Full-size memctl start

No full-size start has been routed yet. The period trials below ran the stock flow at full size (`memctl`, 46,193 cells after synthesis, 12 SRAMs) with the settings of `tests/cases/memctl/flow/config.mk`, and none of them reached detailed routing: the setup repair after the tree runs for one to two hours at this size on 4 shared cores. The trial at 1,040 ps finished that repair after 109 minutes, reached -8.7 ps after global route, and was in detailed routing when this record was written, so the window lies below 1,040 ps. There is therefore no `figures.tsv` here yet, and the full-size freeze (`tests/cases/memctl/frozen.sha256`) has not been written.

When a trial finishes, `make memctl-start` takes it as the start once the committed SDCs carry its period: copy `build/memctl/trials/pPERIOD` to `build/memctl/flow`, and every stage is found up to date. The start is then judged with `make memctl-judge RESULT=build/memctl/start OUT=build/memctl/judge/start`.

## Period trials

Each trial ran in its own folder, `build/memctl/trials/pPERIOD`, at 4 cores on the shared machine, two at a time. Slack figures before routing come from `tests/cases/memctl/flow/grt_timing.tcl` on the stage's database (slow corner, func, ps) and from the flow's repair log.

| period (ps) | settings | last figures | decision |
|---|---|---|---|
| 700 | 27,000-cell RTL | stopped in the tree step | the RTL grew to 46,000 cells |
| 700 | core of 100 x 130 um | stopped in floorplan | core sized for the smaller RTL, enlarged to 120 x 147 um |
| 700 | 8 um channels, no strap rule | stopped in floorplan | the reduced trial showed PSM-0069 on a 64x21 macro; strap rule added |
| 700 | mux input on the tree | placement WNS -448.6, TNS -619,780 | far too tight; the reduced trial showed the mux delay chain, hooks changed |
| 900 | final hooks, TNS repair 100% | placement -249.1; after 34 min of repair after the tree, -206.4 (400 moves, 1,307 violators) | too tight |
| 1080 | same | placement -79.2; repair after the tree at -62.6 after 220 moves | stopped to free cores, likely under 5% |
| 1000 | same | placement -169.1; repair after the tree at -105.5 after 55 min (620 moves for 3,576 violators) | stopped: the 100% TNS repair would have taken hours a stage; `TNS_END_PERCENT` set to 5 |
| 1040 | same | placement -112.5; repair after the tree at -96.6 after 25 min | stopped for the same reason |
| 1100 | TNS repair 5% | placement -217.5; repair after the tree at -30.4 after 40 min | stopped: heading under 5% |
| 990 | same | placement -166.4; repair after the tree at -125.0 after 36 min (480 moves) | stopped so that the 1,040 ps trial could use the cores |
| 1040 | same | placement -122.6 (57% utilization, 10,107 um2 with macros); after the tree step (6,653 s, of which 6,561 s in `repair_timing`): setup WNS -23.9, TNS -570.9, fast-corner hold WNS -38.1, TNS -501.0, 60% utilization; after global route (1,030 s at 8 cores, 843 s of it in `repair_timing`, 102 hold buffers): setup WNS -8.7, TNS -13.6, no hold violator, 60% utilization | routing at 8 cores; at 0.8% of the period after global route it is too loose for the window |

Synthesis took 80 s, floorplan 301 s and placement 140 s in the 1,040 ps trial. The worst paths after placement run from the host command port through the write-data buffer's slot allocation into the SRAM address and enable (`g_wdb_data[0].u_sram.g_256x32.u_macro/addr_in`), from the command FIFO's storage through the PHY side's read mux into `dfi_wrdata` (a crossing bounded to one PHY period), and from the reorder buffer's SRAMs through the SECDED decode into the status counters.

In that tree step the hold repair found 1,826 endpoints below its 10 ps margin, inserted 41 hold buffers and stopped at -39.1 ps on the write-data buffer's code SRAM (`u_wdb_code.g_64x21.u_macro/wd_in[17]`), so the full-size start will carry func hold violations at the SRAM inputs.

The figures are noisy from one period to the next, because timing-driven placement and the repair order change with the period: placement WNS was -79.2 ps at 1,080 ps but -217.5 ps at 1,100 ps. The repair after the tree recovers 100 to 200 ps given time, and the repair after global route another 15 ps at 1,040 ps, so the window of 5 to 10% is expected somewhere between 900 and 1,000 ps at full size. Each trial there needs about three hours at 4 to 8 shared cores.
## Not met or not checked

- No full-size start exists yet, so its figures, run times, placement picture and report excerpts, its judge by signoff and the measure, and the full-size freeze are all still to do.
- No full-size trial has been routed, so the period window (routed func.slow WNS of 5 to 10% of the period) is not yet shown at any period.
- `TNS_END_PERCENT` is 5 at full size, not the flow's default of 100, because a 100% repair after the tree had reached only 620 of 3,576 violating endpoints after 55 minutes. The start therefore has less TNS repair than the stock flow can give with unlimited time.
- The committed SDCs still carry the placeholder periods of 400 and 800 ps, and the limits file and `tests/cases/memctl/design.json` the matching 0.4 and 0.8 ns. They must be set to the chosen period together with the reduced freeze, which hashes the SDCs although the reduced start takes its period from the flow driver.
