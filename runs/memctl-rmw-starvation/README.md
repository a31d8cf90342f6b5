# Read-modify-write drop: an old partial write starved by the hold register

The drop's scheduler (`tests/cases/memctl-rmw/rtl/memctl_sched.sv`) let an
old partial write wait without bound. With `CORE_CONFIG` 0x0403, rows 0 of
banks 0 and 1 open, a partial write A to row 5 of bank 1, and then repeated
groups of a partial write in row 0 of bank 0, a write and a read in row 0 of
bank 1 and a read in row 0 of bank 0, A was never issued.

## Cause and fix

A partial write that had not read its word was not eligible while another
partial write held the hold register, and the starvation count passed only
the oldest eligible entry and restarted at any pick of it. While A was held
off, the picks that passed it were not counted. Each time the register freed,
a younger partial write's row-hit read took it again, and an activate for a
younger command undid the precharge issued for A.

The count now passes the oldest ready command (memory controller
specification, Read-modify-write drop, Partial writes, and rule 17 of Memory
controller ordering). A partial write held off by the hold register is
ready, its precharge and activate keep the count, and only its column
command restarts it. At the limit only that command is picked, or the
partial write in the hold register up to its write-back, so at most
`STARVE_LIMIT` + 3 picks for other commands go ahead of its column command.
A variant in which the precharge and activate restart the count was tried
and not kept, because it still starved A at `STARVE_LIMIT` 255.

## Runs

The scenario and random traffic were driven into `memctl_sched` alone by a
probe bench outside the tree (`build/probe` on the build machine, not
kept), with the read-modify-write data back 20 cycles after its read in the
scenario and 2 to 30 cycles in the random runs.

The model row compares the model before and after this change, and the
rows below it compare the drop's RTL at c793d68 with the same RTL and the
changed scheduler (the RTL is the same at daca1ca, where the synthesis
before was run). The starvation sequences at the end of the drop's
`ordering` run were written into the bench from the specification,
independently of this change.

| run | before | after |
|---|---|---|
| scenario, `STARVE_LIMIT` 1 | A not issued in 20,000 cycles, 1,773 younger column commands | A's read after 2 younger column commands |
| scenario, `STARVE_LIMIT` 4 | A not issued, 1,908 | after 4 |
| scenario, `STARVE_LIMIT` 255 | A not issued, 1,908 | after 252 |
| 300 random runs, check at `STARVE_LIMIT` + 3 picks | 223 fail | none fail, every command retires, most passing picks `STARVE_LIMIT` + 3 for limits 1 to 4 |
| `make model`, read-modify-write design | 511,640 states, 79 s | 652,152 states, 116 s, faults 1 to 8 caught |
| `ordering` run, starvation sequences | fails at `STARVE_LIMIT` 4, 1 and 255: A passed by 73, 46 and 2,332 younger reads and writes on the DFI (bounds 72, 45 and 2,331) | passes: at most 6, 5 and 258 younger reads and writes ahead of the oldest command |
| smoke test (`make -f tests/cases/memctl-rmw/Makefile.smoke`) | `ordering` alone, as above | `all bad-input model-faults`: 24 of 24, corrupted reference caught, 7 of 7 RTL faults as listed |
| `phy_reset` run | not run | 64 reads aborted (64 asked) |
| reset-domain check of the drop | not run | passes, 634 accepted crossings |
| signoff `--only bench,mutants` | not run | passes, 29 of 30 mutants, 18 of 20 in control |
| ORFS synthesis (`flow.sh --until synth`) | 49,344 cells, 6,926 um2 | 50,437 cells, 6,998 um2, 8,232 flip-flops in both |

The model's new fault 8 restores the old count and fails its starvation
check:

```
model: memctl_rmw FAULT=8: PASS, planted fault caught: oldest ready command passed more often than the starvation bound, 121452 states
model: 21 passed, 0 failed
```

The base controller's scheduler (`tests/cases/memctl/rtl`) has no hold
register, so its oldest entry is always eligible and no younger command can
reopen its bank after its precharge. The same random probe on it found every
command retired and at most twice `STARVE_LIMIT` picks passing the oldest.

## Not checked

The model has one bank and two entries, so it reaches `STARVE_LIMIT` + 1
of the bound and cannot show a younger command undoing the head's
precharge. The drop has no start, so the timing of the longer pick path was
not measured, and gate-level simulation was not run.
