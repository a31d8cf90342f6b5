# Reset-domain check on the present RTL

The reset-domain check of commit 77f9c34 was run on the RTL of 9193bed, each
configuration into an empty build folder with 4 cores allowed:

```sh
make -f tests/cases/memctl/Makefile.smoke reset-domains OUT=build/timing/memctl-rtl RESET_TOPS=memctl
make -f tests/cases/memctl/Makefile.smoke reset-domains OUT=build/timing/memctl-rtl RESET_TOPS=memctl_small
make -f tests/cases/memctl/Makefile.smoke reset-domains OUT=build/timing/memctl-rmw-rtl \
    DESIGN=tests/cases/memctl-rmw/design.json RESET_TOPS=memctl
```

The files beside this record are the check's output for each top, without
the line that names the netlist: `memctl.txt`, `memctl_small.txt` and
`memctl-rmw.txt` (the drop's `memctl`). The check fails on all three, and
its own cases passed before each.

| top | flip-flops | failing | failing, without a reset | failing registers | failure lines | exempt first stages | wall time |
|---|---|---|---|---|---|---|---|
| `memctl` | 7,806 | 7,253 | 6,649 | 108 | 747 | 9 | 34.2 s |
| `memctl_small` | 861 | 561 | 403 | 62 | 263 | 9 | 4.7 s |
| drop `memctl` | 8,082 | 7,511 | 6,907 | 112 | 825 | 9 | 36 s |

The wall times include Yosys (about 12 s at full size) and reading the JSON
netlist in Tcl (about 10 s). The check's own cases took 4.4 s. The drop's
run took 40.4 s with its cases.

## Failures

Every failure line is of this form:

```
FAIL u_phy.dfi_wrdata (144 of 144 bits) {phy_rst_n} samples u_command_fifo.read_bin (5 of 5 bits) {core_rst_n phy_rst_n}
FAIL u_phy.t_rcd (5 of 5 bits) {phy_rst_n} samples u_regs.phy_config (5 of 15 bits) {reg_rst_n}
FAIL rob_state (128 of 128 bits) {core_rst_n} samples u_core_phy_reset.sync_ff2 {phy_rst_n}
FAIL u_regs.held_corrected (16 of 16 bits) {} samples snapshot_corrected (16 of 16 bits) {core_rst_n}
```

At full size they fall into these groups. The reduced top has the same
groups under `u_memctl`.

| capturing registers | own set | sampled registers | their set |
|---|---|---|---|
| `u_phy.dfi_*`, `u_phy.outstanding_count`, `u_phy.outstanding_tail`, `u_phy.rcd_wait`, `ras_wait`, `rp_wait` | PHY | command FIFO read side (`read_bin`, `read_gray`, write-pointer synchronizer) and return FIFO write side (`write_bin`, `write_gray`, read-pointer synchronizer) | core, PHY |
| `u_phy.t_ras`, `t_rcd`, `t_rp` | PHY | `u_regs.phy_config` | register bus |
| `starve_limit`, `row_hit_first`, `ecc_correct` | core | `u_regs.core_config` | register bus |
| `rob_state`, `rob_tail`, `rob_count`, `count_partial` | core | `queue_count`, `wdb_free` and `u_core_phy_reset.sync_ff2`, through `host_cmd_ready` | core, PHY |
| `rob_state` | core | return FIFO read side, `epoch` | core, PHY |
| `fence_pending`, `draining` | core | scheduler state (`valid`, `bank_open`, `passed`, `precharge_all`), command FIFO write side, and for `draining` the return FIFO read side | core, PHY |
| `epoch` | PHY | `core_started`, `u_core_reset.sync_ff2` | core |
| `u_regs.held_corrected`, `held_uncorrectable`, `held_partial`, `held_error_tag` | none | `snapshot_*` | core |
| the same | none | `status_held`, `status_request`, status acknowledge synchronizer | register bus |
| `u_command_fifo.storage[0..15]` | none | `issued*`, write pointers, read-pointer synchronizer | core, PHY |
| `u_return_fifo.storage[0..15]` | none | `u_phy.outstanding_*`, write pointers, read-pointer synchronizer | PHY, or core and PHY |
| `u_phy.outstanding[0..15]` | none | command FIFO read side, PHY side registers | core and PHY, or PHY |
| `u_sched.row`, `bank`, `column`, `slot`, `write`, `older`, `blocked` | none | `queue_loaded`, `u_sched.valid` | core, PHY |
| `u_sched.open_row[0..15]` | none | scheduler state, command FIFO write side, core registers (`phase`, `fence_pending`, `starve_limit`, `row_hit_first`, `u_phy_up_sync.sync_ff2`) | core, or core and PHY |

The drop adds `hold_data`, `hold_bad`, `wdb_partial` and `u_sched.partial`,
which have no reset, and `u_sched.waiting` and `hold_valid` among the state
that `fence_pending` and `draining` sample. Its `count_partial` samples
`issued*` where the first start's samples `queue_count` and `wdb_free`.

No bus synchronizer fails. The multi-bit synchronizers of the block are the
FIFO pointer synchronizers, and each is held by both the core and the PHY
reset, as is the pointer it captures. The nine exempt first stages are the
single-bit handshake and reset-release synchronizers.

## What was not checked

Macro inputs are not checked, so SRAM writes whose enable or address a reset
changes (the reorder buffer's `return_store`, for example) are not reported.
A flip-flop without a reset fails on its own domain's reset too, since the
rule gives it an empty set. The exemption of a first stage rests on its name
and its direct drive, and nothing checks that the first stage feeds only its
second.

A separate reading of the same three netlists in Python, not committed, gave
the same number of flip-flops whose data set exceeds their own: 7,262, 570
and 7,520, the exempt first stages included.
