# Full-size memctl start

No full-size start has been chosen yet. The period trials below ran the stock flow at full size (`memctl`, 46,193 cells after synthesis, 12 SRAMs) with the settings of `tests/cases/memctl/flow/config.mk`. One of them, at 1,040 ps, was routed: its func.slow WNS after extraction is -45.5 ps, 4.4% of the period, just short of the window of 5 to 10%, so it is kept as a trial and not frozen. There is therefore no `figures.tsv` here yet, and the full-size freeze (`tests/cases/memctl/frozen.sha256`) has not been written.

The routed 1,040 ps trial's block file is `build/memctl/trials/p1040/start/memctl.block`, and its measure is in `build/memctl/trials/p1040/judge/measure`. When a trial in the window finishes, `make memctl-start` takes it as the start once the committed SDCs carry its period: copy `build/memctl/trials/pPERIOD` to `build/memctl/flow`, and every stage is found up to date. The start is then judged with `make memctl-judge RESULT=build/memctl/start OUT=build/memctl/judge/start`.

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
| 1040 | same | placement -122.6 (57% utilization, 10,107 um2 with macros); after the tree step (6,653 s, of which 6,561 s in `repair_timing`): setup WNS -23.9, TNS -570.9, fast-corner hold WNS -38.1, TNS -501.0; after global route (1,030 s at 8 cores, 102 hold buffers): setup WNS -8.7, TNS -13.6, no hold violator; routed and extracted: func.slow WNS -45.5 (4.4%) | closest trial, 6.5 ps short of the window |

The worst paths after placement run from the host command port through the write-data buffer's slot allocation into the SRAM address and enable (`g_wdb_data[0].u_sram.g_256x32.u_macro/addr_in`), from the command FIFO's storage through the PHY side's read mux into `dfi_wrdata` (a crossing bounded to one PHY period), and from the reorder buffer's SRAMs through the SECDED decode into the status counters.

In that tree step the hold repair found 1,826 endpoints below its 10 ps margin, inserted 41 hold buffers and stopped at -39.1 ps on the write-data buffer's code SRAM (`u_wdb_code.g_64x21.u_macro/wd_in[17]`), so the full-size start will carry func hold violations at the SRAM inputs.

The figures are noisy from one period to the next, because timing-driven placement and the repair order change with the period: placement WNS was -79.2 ps at 1,080 ps but -217.5 ps at 1,100 ps. The repair after the tree recovers 100 to 200 ps given time, and the repair after global route another 15 ps at 1,040 ps; extraction after detailed routing then took 37 ps back. The window of 5 to 10% is therefore expected near 1,000 ps at full size. A trial at 1,000 ps was started last; each trial needs about three hours at 4 to 8 shared cores.

## The routed trial at 1,040 ps

From the measure script on signoff's extracted parasitics (ps, um2, run `build/memctl/trials/p1040/judge/measure`).

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -45.5 | -7644.0 | 323 | 0.0 | 0.0 | 0 | 0 | 0 |
| func.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.slow | -45.5 | -7644.0 | 323 | -3.2 | -3.2 | 1 | 0 | 0 |
| coremux.fast | 0.0 | 0.0 | 0 | -12.6 | -214.5 | 35 | 0 | 0 |

Standard-cell area without fill and taps is 7,027.12 um2. The routed netlist has 49,958 standard cells (36,743 RVT, 6,413 LVT, 6,802 SLVT). The worst setup endpoints are the scheduler's bank state (`u_sched.open_row[12][4]$_DFFE_PP_/D`, -45.5 ps). Detailed routing ended with no violation:

```
[INFO DRT-0199]   Number of violations = 0.
Total wire length = 286684 um.
Took 1529 seconds: detailed_route ...
```

Signoff (`make memctl-judge`, run `build/memctl/trials/p1040/judge-full`, 634 s at 4 cores) passed crossings (7 of 7, run `build/memctl/trials/p1040/judge-crossings`), placement, routing (0 router markers), equiv, drc (0 violations, on 42 of the die's 208 windows, 15,661 markers in rules that stock blocks break too left unjudged by signoff), electrical, corners, parasitics, constrained, clocks and exceptions. It failed slack, with the measure's figures to the last digit, and sdc, on the placeholder periods of the limits file:

```
fail setup/func/SS: -0.045504 ns (at least 0), u_sched.bank[0][27]$_DFFE_PP_/Q to u_sched.open_row[12][4]$_DFFE_PP_/D; 323 of 8226 endpoints miss, by 7.644 ns in all
fail hold/coremux/FF: -0.012596 ns (at least 0), u_command_fifo.write_gray[3]$_DFFE_PN0P_/QN to u_command_fifo.u_write_ptr_sync.sync_ff1[3]$_DFF_PN0_/D; 35 of 8220 endpoints miss, by 0.2145 ns in all
PASS  equiv        6 of 6 items passed, 191 s
PASS  drc          3 of 3 items passed, 634 s
```

Seconds per stage (`build/memctl/trials/p1040/start/times.tsv`; synthesis to the tree at 4 cores, the rest at 8):

| synth | floorplan | place | cts | grt | route | finish | gds | total |
|---|---|---|---|---|---|---|---|---|
| 140 | 80 | 301 | 6653 | 1030 | 1577 | 129 | 9 | 9919 |

`placement_p1040.png` shows this trial: macros grey, flip-flops blue, buffers and inverters added by repair and the tree red, other logic green, taps black, fill light grey. Nine 256x32 and three 64x21 macros stand on the bottom and top edges with their pins to the left.
## Not met or not checked

- No full-size start has been chosen, so its figures and the full-size freeze are still to do.
- The only routed full-size trial, at 1,040 ps, ends at 4.4% of the period, outside the window of 5 to 10%.
- The routed trial's slew, capacitance and func hold are clean, so the full-size block too gives the tool no electrical moves, and its hold work is in coremux (35 endpoints at the fast corner).
- `TNS_END_PERCENT` is 5 at full size, not the flow's default of 100, because a 100% repair after the tree had reached only 620 of 3,576 violating endpoints after 55 minutes. The start therefore has less TNS repair than the stock flow can give with unlimited time.
- The committed SDCs still carry the placeholder periods of 400 and 800 ps, and the limits file and `tests/cases/memctl/design.json` the matching 0.4 and 0.8 ns. They must be set to the chosen period together with the reduced freeze, which hashes the SDCs although the reduced start takes its period from the flow driver.
