# ECC block start

The ECC block's start is the stock flow's result at 550 ps, built by
`make ecc-start ECC_CORES=6` from the committed files of commit d993e99 into
`build/ecc/start`, on a machine that ran two full-size memory controller
flows beside it. It gives every figure of the 550 ps period trial
(runs/ecc-trials) again. Its func.slow WNS after extraction is -45.2 ps,
8.2% of the period, inside the window of 5 to 10%.

## Start figures

From signoff's extraction and the measure script, run from a clone of commit
84c705e (`signoff run signoff/ecc.toml ... --only parasitics`, then
`tcl/judge/measure.tcl`); ps, um2. `figures.tsv` beside this file is the
measure's table.

| scene | setup WNS | setup TNS | setup violators | hold WNS | hold TNS | hold violators | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func.slow | -45.2 | -766.1 | 140 | 0.0 | 0.0 | 0 | 172 | 0 |
| func.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 164 | 0 |
| bypass.slow | -45.2 | -532.0 | 86 | 0.0 | 0.0 | 0 | 172 | 0 |
| bypass.fast | 0.0 | 0.0 | 0 | 0.0 | 0.0 | 0 | 164 | 0 |

Standard-cell area without fill and taps is 4,909.81 um2. The routed
netlist has 35,450 standard cells (23,652 RVT, 4,535 LVT and 7,263 SLVT) and
no macro. There are no fanout or pulse-width violations. Slow TNS summed
over both modes is -1,298.1 ps, so the tool's setup bar is -259.6 ps, and
no slow endpoint may end below -45.2 ps.

The 172 slow-corner slew violations lie on three nets that the stock
repair left: the bypass select's input port net (133 pins, up to 1,061 ps
against the 320 ps limit of the Liberty), `_06925_` (30 pins) and `_10211_`
(8 pins).

```
_28850_/A                             320.00 1061.44 -741.44 (VIOLATED)
_28733_/A                             320.00 1061.41 -741.41 (VIOLATED)
```

## Run times

Seconds per stage (`build/ecc/flow/stamps`, 6 cores, with the two
memory controller flows and unit tests on the same 15 cores):

| synth | floorplan | place | cts | grt | route | finish | gds | total |
|---|---|---|---|---|---|---|---|---|
| 137 | 126 | 326 | 914 | 1624 | 3729 | 177 | 11 | 7059 |

Detailed routing ended clean (`Number of violations = 0` after the sixth
stubborn-tiles iteration).

`placement.png` shows the start: flip-flops blue, buffers and inverters
added by repair and the tree red, other logic green, taps black, fill light
grey.

## Freeze

The start's RTL (with the controller's ECC module and package that it
takes), SDCs, flow settings, design file and `figures.tsv` are listed in
`tests/cases/ecc/frozen.sha256`, and `make frozen` fails in CI when any of
them changes.
