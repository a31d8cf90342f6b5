# Full-size judge on the start of the mended RTL

This run is the first judge on the start of runs/memctl-start-2, with the
tool of commit 853e853 and the stock repair on. It ran from the checkout of
that commit, with the drop's flow in its tree step on 8 cores beside it.

## Commands

```sh
make memctl JUDGE_CORES=12
```

`make memctl-start` found every stage of the start's flow up to date. The
judge took 6,515 s: the no-edit rerun 248 s, then the tool (4,680 s) beside
the stock repair's setup stage (2,260 s) and finish stage (1,687 s), then
the four signoff runs side by side (1,152 to 1,304 s each).

## Result

From `build/memctl/judge/bars.txt` (each result judged by its own signoff run
with timing, placement, routing, frozen, equiv and drc, and by the measure
script in fresh sta sessions; ps, um2):

| bar | start | no-edit rerun | stock repair | elster-eco, round 3 of 3 | limit |
|---|---|---|---|---|---|
| hold coremux.fast violators | 5 | 5 | 0 | 0 | 0 |
| hold func.fast violators | 0 | 0 | 0 | 0 | 0 |
| slew and capacitance violators, every scene | 0 | 0 | 0 | 0 | 0 |
| setup TNS slow, both modes | -37,877.3 | -37,877.2 | -41,313.8 | **-24,460.1** (35.4% cut) | >= -7,575.5 |
| setup WNS func.slow and coremux.slow | -76.158 | -76.158 | -88.360 | -71.277 | >= -76.158 |
| fast-corner setup, slow-corner hold, pulse width, fanout violators | 0 | 0 | 0 | 0 | <= rerun |
| router markers, DRC violations | 0, 0 | 0, 0 | 0, 0 | 0, 0 | <= rerun |
| cell area | 7,185.257 | 7,185.257 | 7,196.775 | 7,186.555 (+0.02%) | <= 7,400.81 |
| dont-touch objects changed | 0 | 0 | 0 | 0 | 0 |
| signoff placement, routing, equiv, drc | pass | pass | pass | pass | pass |
| signoff frozen | | pass | fail | pass | pass |
| change-list replay | | | | equal | equal |
| report rows against the judge | | | | 0 mismatches | 0 |

Every bar but setup TNS is met. The tool fixed the 5 coremux.fast hold
violations and cut slow TNS by 35.4%, against 80%. The judge's figure for
the delivered round equals the tool's own (-24,460.3 ps). The start's
measure gives every figure of `runs/memctl-start-2/figures.tsv` again.

```
eco  setup/func/SS fail -0.071277 ns (at least 0), u_sched.bank[0][12]$_DFFE_PP_/Q to u_sched.open_row[9][3]$_DFFE_PP_/D; 327 of 8384 endpoints miss, by 12.23 ns in all
eco  hold/coremux/FF pass 0.00094 ns (at least 0), u_return_fifo.storage[14][122]$_DFFE_PP_/Q to g_rob_data[3].u_sram.g_256x32.u_macro/wd_in[18]
replay compare: 55625 delivered and 55625 replayed rows of cell (name, master, x, y, orientation), 0 differ
replay compare: 173984 delivered and 173984 replayed rows of pin connection (pin, net), 0 differ
report check: PASS, 654 rows: 0 rows not violated in the judge, 0 judge violations without a row, 0 values outside tolerance, 0 unknown reasons
```

The stock repair's setup stage stopped after its iteration 450 with
GRT-0229 in the incremental global router (known issue 48) and kept its
changes in the checkpoint. Its finish stage fixed 39 hold violations with
26 buffers and routed 545 nets to 0 violations. Its result is worse than the
start at the slow corner, and its legalization moved 38 cells that it had
not changed, so the frozen check fails on it:

```
stock setup/func/SS fail -0.08836 ns (at least 0), u_sched.bank[1][25]$_DFFE_PP_/Q to u_sched.open_row[9][9]$_DFFE_PP_/D; 464 of 8384 endpoints miss, by 20.66 ns in all
stock repair: 120 cells added, 83 resized, 36 moved, 2 removed
```

## The rounds

From the tool's own re-time (slow TNS summed over both modes, ps):

| round | changes | check's estimate | routed and re-timed | time |
|---|---|---|---|---|
| start | | | -37,877.1 | |
| 1 | 195 (167 Vt swaps, 16 upsizings, 3 clones, 3 pin swaps, 1 buffer for setup, 5 Vt swaps for hold) | -30,067.3 | -30,478.9 | 1,624.4 s |
| 1, swaps alone (not kept) | 171 | -32,084.4 | | 224.6 s |
| 2 | 168 (161 Vt swaps, 7 upsizings) | -29,149.8 | -29,156.7 | 1,207.0 s |
| 3, routed (delivered) | 4,835 (4,824 Vt swaps, 9 upsizings, 1 clone, 1 pin swap) | -24,229.2 | -24,460.3 | 1,609.1 s |

The delivered list has 5,198 changes, 5 of them added cells. The cone pass
accepted 89 and 98 moves in rounds 1 and 2 (229 and 309 candidates passed
its rules) and 4,808 in round 3 (7,585 passed). Why round 3 passed so many
more was not looked into. `placement.png` marks the added cells in magenta
and the changed ones in orange; nearly all of them lie in the scheduler.

## Cause of the missed cut

The report leaves 327 setup endpoints per mode, 217 as `no_legal_move` and
110 as `no_room`. The scheduler's open-row registers hold 224 of them and
-9,978.0 of the -12,230.1 ps per mode, and the write-data SRAM address and
enable pins another 35. The refusals name a rule at a write-data SRAM
address pin, for example:

```
u_sched.open_row[1][13]$_DFFE_PP_/D	-76.158	-71.260	no_legal_move	setup at g_wdb_data\[0\].u_sram.g_256x32.u_macro/addr_in[0] in func.slow: -77.25 against -57.04; candidates 30, refused by rules 30
```

The start's worst path, read with sta on the judge's netlist and SPEF
(func.slow), runs through 26 cells after `u_sched.bank[0][21]`, 21 of them
SLVT and 4 LVT after the flow's own repair, so few Vt swaps remain. Its
launch clock arrives at 382.9 ps and its capture clock at 323.3 ps. The
worst SRAM address path launches at 383.0 ps into an SRAM clock of 299.5 ps.
So 60 to 84 ps of each worst path is clock skew from the tree (memory
controller flow guide, section Choosing the period), and the tool may not
edit the clock. On the start of the earlier RTL the same tool cut 68.3%
(release 1.0), where the worst path's skew was 75.6 ps but the tool's first
round found 5,296 changes, most of them Vt swaps (runs/memctl-repeat-arrival).

## Not checked

- Each result was made once, on a machine shared with the drop's flow.
- The stock repair's setup stage was ended by the router's error, so its
  column is not a full stock repair (known issue 48).
- Gate-level simulation of the delivered netlist was not run; signoff's
  equiv check proves it equal to the start's.
