# Planted faults

CI plants faults in copies of the engine, the Tcl layer and the memory
controller's constraints, and fails unless a check catches each one. The
faults are the rows of `faults.tsv`. `draw.tcl` adds rows and `run.tcl`
plants and judges them. `make faults` runs the whole stage.

```sh
make faults                                             # every live row
tclsh tests/faults/run.tcl --only f1                    # one row
tclsh tests/faults/draw.tcl --engine 1 --tcl 1 --sdc 1  # add rows
```

## How a fault is judged

Each row is planted in its own copy of the tracked files in
`build/faults/ID/tree`, and its catcher is run on that copy and on an
unfaulted copy in `build/faults/base/CATCHER/tree`. The copies take the
files as they are in the checkout, so they hold uncommitted edits too. A
fault is caught when a check that passes on the unfaulted copy fails on the
faulted one. Because some unit tests still fail, pass sets are compared
rather than exit codes.

| catcher | runs | caught when |
|---|---|---|
| unit | an incremental build of the copy in `build/faults/ID/engine`, then the row's expected check alone, and the other ctest tests labelled `unit` that pass on the unfaulted copy only when that check still passes | one of them fails |
| tool | `tests/tool/apply_route.tcl` and `tests/tool/driver.sh` on a copy of the gcd start | a check that passes unfaulted fails, or its script ends without a result |
| sdc | `signoff run --early` on the routed start of the reduced memory controller | an item of the `sdc`, `constrained` or `exceptions` check passes unfaulted and fails |

signoff refuses `--only` together with `--early`, so the early run also
judges the taps, which are not compared. `tests/tool/route_failure.tcl` is
left out of the tool catcher to keep the stage within its time, because it
routes a walled-in cell several times and takes longer than the other two
scripts together. A fault that only it would see is reported as missed.

A row whose copy does not build, whose anchor is not found exactly once, or
whose catcher cannot run on the unfaulted copy is reported as not judged.
The runner prints its progress and one line per row, and ends with
`N passed, N failed`, where a caught fault counts as passed. Its exit code is
1 when any row is missed or not judged.

Results are kept with the SHA-256 of their inputs (every tracked file, the
row, and the gcd start or the database that the catcher reads), so a rerun
with nothing changed reuses them.

| option | default |
|---|---|
| `--jobs N` | 3 cores, one job for every four cores |
| `--only ID` | every row that is `open` or `caught` |
| `--table FILE` | `tests/faults/faults.tsv` |
| `--out DIR` | `build/faults` |
| `--gcd-start DIR` | `build/gcd/start` |
| `--signoff-config FILE` | `signoff/memctl.toml`, with `-D` setting `result`, `start` and `top` to the reduced start |
| `--signoff-database FILE` | `build/memctl-small/start/memctl_small.odb` |
| `-D NAME=VALUE` | passed on to signoff, in place of the defaults above |

## Operators

The operator list is fixed. Every operator acts on code only, never on a
comment or a string literal.

| files | operator | change |
|---|---|---|
| C++, Tcl | `relational` | `<` and `<=`, `>` and `>=`, `==` and `!=` swapped (in Tcl also `eq` and `ne`), where the operator stands between spaces |
| C++, Tcl | `negate` | the condition of an `if` or `while` (in Tcl also `elseif`) replaced by its negation |
| C++, Tcl | `plus_minus` | a binary `+` and `-` swapped, where the operator stands between spaces and not beside a string literal |
| C++, Tcl | `constant` | a numeric literal set to zero, or one added or subtracted |
| C++, Tcl | `delete` | one statement or command deleted |
| C++, Tcl | `true_false` | `true` and `false` swapped |
| SDC | `scale` | a number scaled the way that loosens the constraint: a derate set to 1.00, a period, `set_max_delay` or a `-min` port delay times 1.1, an uncertainty, a load or a `-max` port delay times 0.9 |
| SDC | `delete` | one command line deleted |

A C++ statement is a candidate for `delete` only when it is a whole simple
statement on its own line (an assignment, a call, an increment, `break`,
`continue`, `throw` or a one-line `if`), never a declaration or a `return`,
so that the copy still builds. A Tcl or SDC command is a candidate only when
it is complete on one line inside a script body.

## Drawing rows

The pools are `src/*.cpp` for the engine, `tcl/*.tcl` for the Tcl layer and
`tests/cases/memctl/sdc/*.sdc` for the constraints, read at `HEAD`. A line
is a candidate when an operator applies to it and its trimmed text occurs
once in its file. The draw picks a line at random from the pool, then one of
its operators, then one place on the line. The seed and the commit go into
the `drawn` column. `--commit REV` reads the pools at another commit, so a
draw can be repeated with its seed and commit on a table that holds only the
rows drawn before it. Without `--seed` the draw takes one from the clock and
prints it.

A draw only appends rows. Commit `faults.tsv` before the runner first
plants a new row.

## Columns

| column | contents |
|---|---|
| `id` | `f` and a number, never reused |
| `drawn` | seed and commit of the draw |
| `file` | path from the repository's root |
| `anchor` | trimmed text of the faulted line |
| `operator` | one from the list above |
| `original` | part of the anchor that the fault changes, found once in it |
| `mutated` | its replacement (empty for `delete`, which blanks the line) |
| `catcher` | `unit`, `tool` or `sdc` |
| `check` | the test, tool check or signoff check expected to fail (`*` for any) |
| `status` | `open`, `caught`, `equivalent: REASON` or `removed: REASON` |

The runner plants and judges rows whose status is `open` or `caught`. The
`check` column is a prediction and is printed beside what failed, but any
check of the catcher that passes unfaulted and fails faulted catches the
fault.

## Keeping a row when its line changes

A fault belongs to the logic of its line, not to a line number. The runner
finds the anchor as the whole trimmed text of exactly one line of the file,
then the original text exactly once in that line, and stops with an error
otherwise. When you edit code that carries a fault:

- If you move the line, nothing changes in the table.
- If you rename the file, change `file`.
- If you rewrite the line, change `anchor`, `original` and `mutated` so
  that the same operator hits the same logic. For example, a flip of
  `slack < guard` stays a flip of that comparison after it becomes
  `slack < hold_guard`.
- If the anchor's text comes to occur on two lines, rewrite the row onto
  the line that keeps the logic and make its text unique there.
- If you delete the logic, set the status to `removed:` with the reason,
  and draw a new row from the same pool.
- If the copy no longer builds with the fault, set the status to
  `removed: does not build`, and draw a new row.

A fault that is shown to be equivalent, so that no test can tell it from
the unfaulted code, keeps its row with `equivalent:` and the reason, and a
new row is drawn in its place. A missed fault stays `open`, and the stage
fails, until a test that catches it is added.
