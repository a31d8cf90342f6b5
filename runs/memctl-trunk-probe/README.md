# Probes of the trunk left by runs/memctl-repeat-arrival

This record holds no tool run. It probes the delivered result of
runs/memctl-repeat-arrival (tool of 9844f0d) and that run's round-two result,
to find why the engine leaves the trunk that carries most of the remaining
setup TNS. Its findings led to commit 49064ca.

## Commands

`trunk_paths.tcl` runs in sta on the judge's final netlist and SS parasitics of
the delivered result, func mode. `probe.tcl` runs in openroad on a routed
result through the tool's own load, with the tool's rc estimate on the nets
named (the check loop's re-time does the same for edited nets):

```sh
sta -no_init -no_splash -exit runs/memctl-trunk-probe/trunk_paths.tcl   # LIBS, NETLIST, SPEF, SDC, OUT set
ELSTER_ECO_ROOT=$PWD BLOCK=.../round3/route/memctl.block ODB=.../round3/route/memctl.odb \
    PROBE=nets|pairs|split openroad -no_init -no_splash -exit runs/memctl-trunk-probe/probe.tcl
```

The delivered result is `round3/route` of that run, and the round-two result
is `round2/route`, whose snapshot fed the engine in round 3. Every TNS below
is slow-corner setup TNS summed over func and coremux, in ps.

## The trunk

185 of the 221 violating endpoints of func.slow, with -2,439.2 of the
-2,924.7 ps of TNS, share one path from `u_sched.bank[0][13]` to
`place10572`:

```
  4   14.47   36.87   73.46  465.88 v u_sched.bank[0][13]$_DFFE_PP_/Q (DFFHQx4_ASAP7_75t_SL)
  7   22.72   21.79   24.24  493.15 v place13952/Y (BUFx12f_ASAP7_75t_SL)
              72.87   23.36  516.51 v place13949/A (BUFx12f_ASAP7_75t_SL)
  1    7.39   50.43   64.25  700.46 v _45008_/Y (OR5x2_ASAP7_75t_SL)
              51.55    4.29  704.75 v _45023_/A (OR5x2_ASAP7_75t_SL)
  2    5.57   42.66   66.68  771.43 v _45023_/Y (OR5x2_ASAP7_75t_SL)
  2    4.33   29.46   46.27  819.98 v _48077_/Y (OR3x2_ASAP7_75t_SL)
                                -50.57   slack (VIOLATED)
```

A second branch from the same register, through `clone15779`, enters
`_45023_` at D 0.6 ps behind A. The wire from `place13952` to `place13949`
takes 23.4 ps.

## Estimate against extraction

Each trunk net was put on the rc estimate alone (PROBE=nets, delivered
result, base -5,849.47 ps with every net on the extracted SPEF):

| net | driver | TNS change on the estimate |
|---|---|---|
| `u_sched.bank[0][13]` | register Q | +1,032.5 |
| `net13951` | `place13952` | +602.2 |
| `_14603_` | `_45023_` | +623.9 |
| `_14588_` | `_45008_` | +617.1 |
| `_14579_` | `_44999_` | +192.6 |
| `net10571` | `place10572` | -210.5 |

The estimate is optimistic by 2 to 3 ps a net on this trunk. The hand-made
trials in known issue 1 of the README (643 ps a mode for four like-pin swaps,
506 ps for a clone, 151 ps for a repeater) compared swapped nets on the
estimate against a base on the extracted SPEF, so most of those gains were
the estimate's and not the moves'.

## Like-pin swaps, like for like

PROBE=pairs puts both nets of a pair on the estimate before and after the swap:

| cell | pins | round-two result | delivered result |
|---|---|---|---|
| `_45008_` | A, B | +624.1 | +600.2 |
| `_45023_` | A, D | +393.7 | +390.1 |
| `_48077_` | B, C |  | +359.0 |
| `_45008_` | B, E | -1,951.2 | -1,908.0 |

The round-two snapshot is what round 3 planned on. There the engine predicted
-1,144.2 ps for `_45008_` A and B and refused it. The arc model was right
(the trunk's falling arc is 2.34 ps faster on A), but the arrival walk's
error margin at `_45023_` (1 ps and 10% of the 66 ps arc) counted the
branch at D, 1.7 ps behind, as the worst way, so the gain stopped there and
only the pessimistic slack bound reached the endpoints. With the fan-ins'
slacks confirming the distance (commit 49064ca), the same swap is predicted
at +186.3 ps and refused by the setup floor instead, because it takes
`g_wdb_data[1]...addr_in[5]` 1.9 ps further below its floor. Under the trade
exception of that commit, the plan takes a repeater on `net13951` first
(predicted +171.3 ps).

## Load split at the register

PROBE=split moves the two least critical loads of the register's Q net
(`_44728_` at -23.4 ps and `place13943` at -10.8 ps) behind a new SLVT
buffer placed beside the register, with the Q net estimated in the base too
(-4,816.95 ps): +165.7 ps with BUFx2 and +53.2 ps with BUFx4f. The clock-to-Q
falls by only 0.8 ps. The engine does not make this candidate, because its
split sets are the side loads with positive slack or every side load, and
the side loads here include the critical `clone15779`.

## Not checked

- The pair probes time only the swap, not its ECO route.
- The probes ran once each, on these two results only.
