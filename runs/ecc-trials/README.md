# ECC block period trials

Each trial is the stock flow of `tests/cases/ecc/flow/config.mk` at one
period, run as `make ecc-trial PERIOD=P MEMCTL_CORES=4` into
`build/ecc/trials/pP`, and measured by the judge's extraction and measure
script:

    signoff run signoff/ecc.toml -D result=R -D start=R -D top=ecc -D sdc=R/sdc \
        -D design=tests/cases/ecc/design.json --only parasitics --out O/signoff
    tclsh tcl/judge/measure.tcl --block R/ecc.block --out O/measure O/signoff

The window for a start is a routed func.slow WNS of 5 to 10% of the period.

| period (ps) | placed WNS, ideal clocks | routed func.slow WNS | func.slow TNS | bypass.slow TNS | in window | flow time (s, 4 cores) |
|---|---|---|---|---|---|---|
| 500 | probe only, placement | | | | | |
| 525 | -73.9 (14.1%) | -101.3 (19.3%) | -35,621.0 over 1,985 endpoints | -15,567.9 | no | 5,139 |
| 550 | -47.8 (8.7%) | -45.2 (8.2%) | -766.1 over 140 endpoints | -532.0 | yes | 3,161 |
| 575 | -38.4 (6.7%), stopped in the clock tree step | | | | | |

550 ps is chosen, which is the period the committed SDCs, `design.json` and
the limits file already carry. Its routed netlist has 35,450 standard cells
without taps and fill (23,652 RVT, 4,535 LVT, 7,263 SLVT), 4,909.81 um2 of
standard-cell area, no hold violation in either fast scene, and 172 slow and
164 fast pins over the 320 ps Liberty slew limit, up to 1,061 ps, which the
stock flow's repair left.

The p550 trial is not yet the frozen start: `make ecc-start` must build it
into `build/ecc/start` from the committed files, and its freeze, per-scene record, baselines and first tool run are still to
come. The p575 and placement-only probes are kept in `build/ecc/trials`.
