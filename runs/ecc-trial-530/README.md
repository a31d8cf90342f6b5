# ECC block period trial at 530 ps

`make ecc-trial PERIOD=530 ECC_CORES=4` built the ECC block from the inputs
of runs/ecc-start-2 with the period set to 530 ps, into
`build/ecc/trials/p530`, beside the full-size memory controller flow, and
signoff's parasitics with `tcl/judge/measure.tcl` measured it. Its purpose
is the start's window: at 550 ps the start's func.slow WNS was 4.1% of the
period (runs/ecc-start-2).

| scene | setup WNS | setup TNS | setup violators | slew |
|---|---|---|---|---|
| func.slow | -48.3 | -14,205.1 | 1,501 | 141 |
| bypass.slow | -48.3 | -8,512.7 | 879 | 141 |
| func.fast, bypass.fast | 0.0 | 0.0 | 0 | 175 |

No hold violations; standard-cell area 4,953.82 um2. func.slow WNS is 9.1%
of 530 ps, inside the window, so 530 ps is the period for the next ECC
start. Far more endpoints fail than at 550 ps (1,501 against 297 at the
slow corner in func), because the repair of every endpoint ran out of moves
on the SECDED trees. `figures.tsv` beside this file is the measure's table.
