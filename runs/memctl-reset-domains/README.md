# Reset-domain check on the present RTL and on that of 9193bed

The reset-domain check of commit 37d7bb7, with its list of accepted
crossings, was run on the present RTL and on the RTL of 9193bed. Each top
went into an empty build folder with 4 cores allowed, and the check's own
cases (16 of 16 as expected) ran first each time:

```sh
make -f tests/cases/memctl/Makefile.smoke reset-domains OUT=build/timing/memctl-rtl RESET_TOPS=memctl
make -f tests/cases/memctl/Makefile.smoke reset-domains OUT=build/timing/memctl_small-rtl RESET_TOPS=memctl_small
make -f tests/cases/memctl/Makefile.smoke reset-domains OUT=build/timing/memctl-rmw-rtl \
    DESIGN=tests/cases/memctl-rmw/design.json RESET_TOPS=memctl
```

The RTL of 9193bed was checked in an export of commit 2a160c7, whose RTL is
that of 9193bed, with the check's files of 37d7bb7 copied in.

## Cause and fix

The check as first written gave a flip-flop without an asynchronous pin an
empty set of its own, so every FIFO word, outstanding-read entry and
scheduler window field failed on its own domain's reset too. On the present
RTL that left 6,756 failing flip-flops of 7,956 in `memctl`, all of them
without a reset. Such flip-flops are now holders. They are not checked
themselves, and their output carries the union of the sets that they
capture, so a holder counts wherever it is read. That left the FIFO words and
the sample registers of the configuration and status copies (599 failing
flip-flops). These crossings are explained by the specification, and the
list of accepted crossings names them with the schemes `fifo_word` and
`two_samples`, which the check confirms in the netlist.

## Results

```
reset-domains: memctl: PASS: flip-flops 7956, holders 6767, failing flip-flops 0, failing registers 0, register failures 0, accepted crossings 586, failing allow entries 0, short bus synchronizers 0, exempt synchronizer first stages 32
reset-domains: memctl: FAIL: flip-flops 7806, holders 6649, failing flip-flops 608, failing registers 29, register failures 211, accepted crossings 272, failing allow entries 3, short bus synchronizers 0, exempt synchronizer first stages 9
```

| RTL | top | flip-flops | holders | failing | failure lines | accepted crossings | failing allow entries | wall time |
|---|---|---|---|---|---|---|---|---|
| present | `memctl` | 7,956 | 6,767 | 0 | 0 | 586 | 0 | 45.7 s |
| present | `memctl_small` | 995 | 517 | 0 | 0 | 68 | 0 | 13.6 s |
| present | drop `memctl` | 8,232 | 7,025 | 0 | 0 | 634 | 0 | 60.1 s |
| 9193bed | `memctl` | 7,806 | 6,649 | 608 | 211 | 272 | 3 | 43.4 s |
| 9193bed | `memctl_small` | 861 | 403 | 159 | 167 | 34 | 3 | 11.8 s |
| 9193bed | drop `memctl` | 8,082 | 6,907 | 608 | 219 | 272 | 3 | 48.5 s |

The wall times include the own cases (8.6 s), Yosys and reading the JSON
netlist. The machine was shared, with a load average between 14 and 17 on 15
cores, so the times vary. The check alone took 20.1 to 24.2 s on the present
full-size `memctl` and 28.8 s on the drop, where the holders that keep a
return FIFO word (the hold register) have wide cones through the ECC
correction.

On the present RTL every accepted crossing belongs to one of the five
entries of the list, and no entry is left unmatched.

| scheme | sampled registers | capturing registers | `memctl` | `memctl_small` | drop |
|---|---|---|---|---|---|
| `fifo_word` | command FIFO words | PHY side DFI outputs, outstanding-read queue and counters, bank timers, FIFO read pointer | 528 | 38 | 528 |
| `fifo_word` | return FIFO words | `rob_state`, `draining`, in the drop also `hold_*` | 32 | 4 | 80 |
| `two_samples` | `u_phy.sample_*` | `u_phy.t_*`, `config_ack`, `timing_loaded` | 10 | 10 | 10 |
| `two_samples` | `config_new`, `config_old` | `core_config_ack`, `starve_limit`, `row_hit_first`, `ecc_correct` | 8 | 8 | 8 |
| `two_samples` | `u_regs.first_*`, `u_regs.held_*` | `u_regs.status_held` | 8 | 8 | 8 |

Of the command FIFO's 528 lines in `memctl`, 256 are the 16 holders of the
outstanding-read queue reading each of the 16 words.

## Failures on the RTL of 9193bed

On the RTL of 9193bed the three `two_samples` entries match nothing, because
each copy there is taken from a single sample, and the failures fall into
these groups. The reduced top has the same groups under `u_memctl`.

| capturing registers | own set | sampled registers | their set |
|---|---|---|---|
| `u_phy.dfi_*`, `outstanding_count`, `outstanding_tail`, `rcd_wait`, `ras_wait`, `rp_wait` | PHY | command FIFO read side (`read_bin`, `read_gray`, write-pointer synchronizer) and return FIFO write side (`write_bin`, `write_gray`, read-pointer synchronizer) | core, PHY |
| `u_phy.outstanding_count`, `outstanding_head` | PHY | `u_phy.outstanding[0..15]` | core, PHY |
| `u_phy.t_ras`, `t_rcd`, `t_rp` | PHY | `u_regs.phy_config` | register bus |
| `starve_limit`, `row_hit_first`, `ecc_correct` | core | `u_regs.core_config` | register bus |
| `rob_state`, `rob_tail`, `rob_count`, `count_partial` | core | `queue_count`, `wdb_free` and `u_core_phy_reset.sync_ff2` | core, PHY, or PHY |
| `rob_state` | core | return FIFO read side, `epoch` | core, PHY, or PHY |
| `fence_pending`, `draining` | core | scheduler state (`u_sched.valid`, `bank_open`, `passed`, `precharge_all`, `older`, `write`, `row`, `bank`, `blocked`, `open_row[0..15]`), command FIFO write side, and for `draining` the return FIFO read side | core, PHY |
| `epoch` | PHY | `core_started`, `u_core_reset.sync_ff2` | core |

The drop adds `hold_bad`, `issued`, `issued_kind`, `issued_partial` and
`issued_tag` among what `count_partial` samples, and `hold_valid`,
`u_sched.waiting` and `u_sched.partial` among what `fence_pending` and
`draining` samples.

The first check also reported the FIFO words, the outstanding-read queue,
the scheduler's window fields and the register file's held status as
failing. Those are holders now. The held status (`u_regs.held_*`) of 9193bed
samples the core's snapshot, which a core reset clears at once, but only
`reg_prdata` reads it there, so the present check does not report it.

## What was not checked

Macro inputs are not checked, so SRAM writes whose enable or address a reset
changes are not reported. A holder that only ports or macros read is never
reported. The schemes are confirmed from structure and names: for
`fifo_word` the check does not confirm that the far end reads a word only
once the synchronized pointer shows it written, and for `two_samples` it
does not confirm that the sender holds its data steady or that the commit
waits for the second sample. The exemption of a synchronizer's first stage
rests on its name and its direct drive.
