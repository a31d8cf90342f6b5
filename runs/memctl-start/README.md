# Full-size memctl start

The full-size start is the stock flow's result at a period of 1,000 ps
(`core_clk` and `phy_clk`, with `reg_clk` at 2,000 ps). `make memctl-start`
rebuilds it from the committed files into `build/memctl/start`, with the
settings of `tests/cases/memctl/flow/config.mk`. The start here was built as
the period trial `build/memctl/trials/p1000` at 12 cores and copied to
`build/memctl/flow` and `build/memctl/start` once the SDCs carried its period,
after which `make memctl-start` found every stage up to date. Its func.slow
WNS after extraction is -64.2 ps, 6.4% of the period, inside the window of
5 to 10%.

## Start figures

From the measure script on signoff's extracted parasitics and netlist
(`make memctl-measure RESULT=build/memctl/trials/p1000/start`, output
`/var/cache/elster-eco/p1000-measure`; ps, um2). `figures.tsv` beside this
file is the measure's table.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -64.2 | -9188.0 | 339 | 0.0 | 0.0 | 0 | 0 | 0 |
| func.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.slow | -64.2 | -9188.0 | 339 | 0.0 | 0.0 | 0 | 0 | 0 |
| coremux.fast | 0.0 | 0.0 | 0 | -11.0 | -124.5 | 26 | 0 | 0 |

Standard-cell area without fill and taps is 7,133.66 um2. The routed netlist
has 50,920 standard cells (36,451 RVT, 7,058 LVT, 7,411 SLVT) and 12 SRAMs.
There are no fanout or pulse-width violations. Slow TNS summed over both
modes is -18,376.0 ps, so the tool's setup bar is -3,675.2 ps.

The failing slow endpoints are the scheduler's open-row registers
(`u_sched.open_row[*][*]`, 222), the write-data buffer's free list
(`wdb_free[*]`, 49), the write-data SRAMs' address and enable inputs (28 and
6 on the code SRAM), the bank-open flags (16), the issued address (11) and
the scheduler's valid bits (6). The worst is the enable of a write-data SRAM:

```
g_wdb_data[3].u_sram.g_256x32.u_macro/ce_in	-64.179	-64.179
g_wdb_data[1].u_sram.g_256x32.u_macro/ce_in	-56.126	-56.126
g_wdb_data[0].u_sram.g_256x32.u_macro/addr_in[4]	-55.983	-55.983
```

The hold violations in coremux mode are on the first stages of the FIFO
pointer synchronizers, which time as one-clock paths once the PHY side runs on
the core clock:

```
u_return_fifo.u_read_ptr_sync.sync_ff1[1]$_DFF_PN0_/D	-10.951
u_return_fifo.u_read_ptr_sync.sync_ff1[3]$_DFF_PN0_/D	-10.005
```

## Run times

Seconds per stage (`build/memctl/start/times.tsv`; synthesis to placement at
4 cores in an earlier session, the rest at 12 cores):

| synth | floorplan | place | cts | grt | route | finish | gds | total |
|---|---|---|---|---|---|---|---|---|
| 103 | 55 | 194 | 5827 | 4497 | 1209 | 122 | 8 | 12015 |

The repair after the tree took 5,773 s (WNS -56.0 ps at its end, 1,272 hold
buffers) and the repair after global route 4,361 s (WNS -36.7 ps on the global
routes, 16 hold buffers), both with TNS repair on the worst 5% of the violating
endpoints. Detailed routing took 1,165 s and ended clean:

```
[INFO DRT-0199]   Number of violations = 0.
Total wire length = 288969 um.
```

`placement.png` shows the start: macros grey, flip-flops blue, buffers and
inverters added by repair and the tree red, other logic green, taps black,
fill light grey. Nine 256x32 and three 64x21 macros stand on the bottom and
top edges with their pins to the left.

## Freeze

The start's RTL, SDCs, flow settings, design files and `figures.tsv` are
listed in `tests/cases/memctl/frozen.sha256`, and `make frozen` fails in CI
if any of them changes. The freeze was committed at 01:41 UTC, and the tool
first ran on this start at 01:44 UTC, in the four-result judge.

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
| 990 | same, a second run from the kept placement | after 1,650 moves of the repair after the tree, WNS -42.6 | stopped once the 1,000 ps trial was routed in the window |
| 1000 | same, resumed from the kept placement at 12 cores | after the tree step (5,827 s): setup WNS -56.0, 1,272 hold buffers, no hold violator; after global route (4,497 s, of which 4,361 s in `repair_timing`): WNS -36.7 on the global routes; routed and extracted: func.slow WNS -64.2 (6.4%) | chosen as the start |

The worst paths after placement run from the host command port through the write-data buffer's slot allocation into the SRAM address and enable (`g_wdb_data[0].u_sram.g_256x32.u_macro/addr_in`), from the command FIFO's storage through the PHY side's read mux into `dfi_wrdata` (a crossing bounded to one PHY period), and from the reorder buffer's SRAMs through the SECDED decode into the status counters.

In the 1,040 ps trial's tree step the hold repair found 1,826 endpoints below its 10 ps margin, inserted 41 hold buffers and stopped at -39.1 ps on the write-data buffer's code SRAM (`u_wdb_code.g_64x21.u_macro/wd_in[17]`). At 1,000 ps the same repair inserted 1,272 buffers and left no func hold violator.

The figures are noisy from one period to the next, because timing-driven placement and the repair order change with the period: placement WNS was -79.2 ps at 1,080 ps but -217.5 ps at 1,100 ps. The repair after the tree recovers 100 to 200 ps given time, and the repair after global route another 15 ps at 1,040 ps; extraction after detailed routing then took 37 ps back. The window of 5 to 10% was therefore expected near 1,000 ps at full size, where the chosen start lies. A routed trial needs three to four hours at 8 to 12 shared cores.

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

Signoff (`make memctl-judge`, run `build/memctl/trials/p1040/judge-full`, 634 s at 4 cores) passed crossings (7 of 7, run `build/memctl/trials/p1040/judge-crossings`), placement, routing (0 router markers), equiv, drc (0 violations, on 42 of the die's 208 windows, 15,661 markers in rules that stock blocks break too left unjudged by signoff), electrical, corners, parasitics, constrained, clocks and exceptions. It failed slack, with the measure's figures to the last digit, and sdc, on the placeholder periods that the limits file then had:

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

## Not met or not checked

- The start's slew, capacitance and func hold are clean, so the full-size
  block gives the tool no electrical moves, and its hold work is in coremux
  (26 endpoints at the fast corner).
- `TNS_END_PERCENT` is 5 at full size, not the flow's default of 100,
  because a 100% repair after the tree had reached only 620 of 3,576
  violating endpoints after 55 minutes. The start therefore has less TNS
  repair than the stock flow could give with unlimited time; the two repair
  steps still took 2.8 hours.
- The figures above come from signoff's parasitics check and the measure
  script. The start's full signoff judge runs as part of the four-result
  judge (`make memctl`), whose record is in `runs/memctl-tool`.
- Synthesis, floorplan and placement of this start ran at 4 cores in an
  earlier session and were kept; the later stages ran at 12 cores.
