# Unit cases

Each folder holds one small hand-written block for the engine tests. The
test harness turns it into a snapshot in `build/unit/TEST/snapshot`.

| file | contents |
|---|---|
| `design.v` | the netlist, with real ASAP7 masters |
| `case.tcl` | the design name, wire loads, dont-touch and clock nets, `edge_columns` (1 for the edge slack and arrival columns of `pins.tsv`, 0 by default), and a `constraints` procedure that sets the clocks for a mode and corner |
| `cells.tsv` | placement, dont-touch flags and kinds, in snapshot form |
| `sites.tsv` | the free site intervals, in snapshot form; space not listed is taken |
| `gcells.tsv`, `options.tsv`, `libraries.tsv` | optional, to replace the ones in `common` |

`common` holds `libraries.tsv`, `layers.tsv`, `gcells.tsv` and
`options.tsv`. The common options set `area_budget_pct` to 100, because the
default 2.5% of a few cells is less than one buffer. Only `area_budget` sets
its own budget. `@PLATFORM_DIR@` in any of these files is replaced by the
platform folder. `masters.tsv` and `master_pins.tsv` are written from the
platform's cell LEFs.

`scenes.tsv`, `pins.tsv`, `nets.tsv`, `clock.tsv` and `paths.tsv` are not kept here. The
harness times the netlist with OpenSTA in each of the four scenes
(`func.slow`, `func.fast`, `mode2.slow`, `mode2.fast`), with the SS or FF
Liberty files of `libraries.tsv`, the wire loads of `case.tcl` and 5% early
and late derates, and writes the files from the result. Their delays, slews
and loads are therefore those of the Liberty tables, and the slacks are set
by the clock periods and latencies in `case.tcl`. Wire resistance is given
in `nets.tsv` but not timed, so wire delay is zero. A case with a
propagated clock must name every net of its clock tree in `clock_nets`, and
its transition limits are those of OpenSTA's slew check, so a
`set_max_transition` in `constraints` tightens them.

To change a slack, edit the case's `constraints` procedure and look at the
result with `tclsh tests/unit/snapshot.tcl CASE`.
