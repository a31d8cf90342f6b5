# Resize with a shift or a pushed neighbour, on the reduced start

This attempt let a resize find room that the free sites on a cell's right
could not give. It was withdrawn before it landed, because it moves start
cells, which the judge's frozen check refuses.

On the reduced start the endpoints left by the tool report `no_room` for
upsizings such as `needs 0.054 um beside _5926_, has 0 on the right`. The
free sites there were mostly one cell away: for the seven cells named in the
report, the nearest free interval lay 0 to 1.4 um to the right or left, with
one to three cells in between.

Two engine variants were built and run with `elster-eco run` (three rounds)
on the reduced start, `ELSTER_ECO_THREADS=2`:

| engine | rule added | delivered | slow TNS over both modes, tool's view (ps) | cut |
|---|---|---|---|---|
| as in CI (run of da405dc) | none | round 3 | -2,117.7 (judge) | 46.4% |
| shift | a cell without a pin on a clock or dont-touch net shifts left into free sites there | round 3 | -2,028.7 | 48.7% |
| shift and push | also one abutting logic neighbour is pushed aside into the free sites beyond it | round 2 | -2,082.5 | 47.3% |

The shift run delivered 13 resizes, of which four shifted (for example
`replace_cell {_4022_} INVx2_ASAP7_75t_SL` followed by
`place_inst -name {_4022_} -origin {81.810 29.160} -orientation MX`), and
every ECO route ended with no marker and no open net. Pushing neighbours
found no further gain.

A review of the shift, worked on small cases, showed that it fails the judge:
`signoff/memctl.toml` keeps `placement` under `[frozen]`, so no start cell
may move. The round-one plan of the shift engine, replayed on the reduced
start, failed `frozen` on exactly the three shifted cells
(`placement: 3 changes`), while its 72 resized and 99 added cells passed.
Moving start cells also goes against the plan's rule that a resized cell
keeps its origin (design review, row A5), so both variants were dropped and
the engine keeps its origin rule.

The same review found that `replace_cell` keeps the origin of the master's
frame, which for a cell in orientation FN or S is its right edge, so such a
cell grew to the left over sites the engine never reserved. No logic cell of
the reduced start has those orientations (all 826 FN and S cells are taps),
but the engine now follows such a resize with a `place_inst` that keeps the
lower-left corner. Unit case `mirrored_resize` covers it.

The run folders were `/var/cache/elster-eco/small-shift` and
`/var/cache/elster-eco/small-push` on the build machine and are not kept.
