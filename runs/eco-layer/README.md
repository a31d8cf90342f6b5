# Tcl layer on the development blocks

These runs took the apply, ECO route, extraction and driver steps through the
gcd development block (about 670 cells, two modes, slow and fast corners), to
decide whether the held route and the replay can be trusted before the
reduced memory controller exists. The block was built by
`tests/cases/gcd/build.sh` into `build/gcd/start`.

## Held route

The edited nets are routed in a scratch session in which every other net is
special metal, then spliced back. On the hand-written list
`tests/cases/gcd_changes/basic.tcl` (run `build/t2/tooltest`, from
`make tool-test`), four changes applied and three were refused: an overlap, its
dependant and an unknown master. Six nets were routed in one attempt, 511
others were held, and no held net's DEF routing changed. signoff's placement
and routing checks (rules, opens, shorts) passed on that result and on the
two-round result below.

| step (gcd, 4 threads)        | seconds |
|------------------------------|---------|
| load the block               | 12.9    |
| hold 511 nets as special     | 0.2     |
| global route                 | 0.1     |
| detailed route of 2 to 6 nets | 2.7 to 4.2 |
| splice, fill, write          | 0.1     |

Most of the detailed route is the router's pin access over every instance, so
it grows with the block, not with the number of edited nets.

A change whose new cell was walled in with M2 and M3 metal (run
`build/t2/tt3`, `tests/tool/route_failure.tcl`) left two markers, kept them
after seven nearby nets were released, and was withdrawn in the third attempt.
The other changes then routed clean, and the walled change's nets got their
input wiring back.

The same route was taken through a routed trial of the reduced memory
controller (run `build/t2/small`, 20,566 components with fill, six SRAMs,
trial layout `build/memctl-small/trials/p680`). Forty buffer insertions were
generated next to fill, 24 applied legally and 16 were refused (outside the
row or over an earlier insertion). The 48 edited nets routed in one attempt
with 6,315 nets held, and only the 24 existing edited nets had their DEF
routing changed.

| step (reduced trial, 4 threads, machine load about 18) | seconds |
|----------------------------------------------------------|---------|
| apply 40 changes                                         | 0.6     |
| hold 6,315 nets as special                               | 3.8     |
| global route                                             | 0.2     |
| detailed route of 48 nets                                | 48.4    |
| whole route step                                         | 55.2    |
| extraction                                               | 1.3     |

## Whole tool on the reduced trial

The tool then ran three rounds with the real engine on that trial layout (run
`build/t2/small/run2`, block file `build/t2/small/trial.block`). The trial is
not a frozen start: its SDCs are copies of the memory controller's with plain
`-clock` port delays, because the judge's mean-arrival helper did not load in
the second mode, and its timing is far from closed. The figures show the
layer's behaviour, not the bars.

| round | planned | accepted | nets routed (released) | route attempts | route s | round s |
|-------|---------|----------|------------------------|----------------|---------|---------|
| 1     | 881     | 881      | 618 (58)               | 2              | 454     | 548     |
| 2     | 235     | 233      | 14                     | 1              | 51      | 186     |
| 3     | 67      | 67       | 12                     | 1              | 84      | 209     |

The first route left 3 markers after 6 detailed-route iterations, and the
release of 58 nearby nets cleared them. In the tool's own view, fast-corner
hold violations went from 573 to 506 and slow-corner TNS (both modes) from
-257,124 to -189,898 ps. Round 3 was delivered with 1,181 changes in
`final/changes.tcl`, and the whole run took 944 s on 4 threads.

signoff's placement, routing (rules, opens, shorts) and parasitics checks
passed on the delivered database, and the replay of `final/changes.tcl` on
the trial's DEF gave equal placement and connectivity tables.

An earlier run (`build/t2/small/run1`) found two faults that are fixed: 96
resizes next to the SRAMs were refused as outside their row, because the row
index kept one row segment for each y and the macros split rows, and the held
route ran 12 detailed-route iterations, the last seven of them on 6 stubborn
markers at up to 2 minutes each (525 s, against 252 s now).

## Whole tool on the reduced start

On the frozen reduced start (`build/memctl-small/start/memctl_small.block`),
`tests/tool/end_to_end.sh` ran three rounds with the engine built from the
same checkout (run `build/t2/small-start`, 4 threads) and passed its six
checks, the replay among them.

| round | planned | accepted | nets routed (released) | route attempts | route s | round s |
|-------|---------|----------|------------------------|----------------|---------|---------|
| 1     | 102     | 102      | 154 (13)               | 2              | 237     | 330     |
| 2     | 2       | 2        | 6                      | 1              | 65      | 150     |
| 3     | 0       | 0        | 0                      | -              | 1       | 83      |

Round 3 accepted no change, so the run stopped there and delivered round 2
with 104 changes, after 555 s in all. These are the tool's own figures, not
the judge's:

| result  | fast-corner hold violations | slow-corner setup TNS, both modes (ps) |
|---------|-----------------------------|----------------------------------------|
| start   | 39                          | -3,954.9                               |
| round 1 | 0                           | -2,508.9                               |
| round 2 | 0                           | -2,286.9                               |

The TNS cut is 42%, short of the 80% bar, and the 16 coremux setup endpoints
left are reported as no_legal_move. signoff's placement, routing and
parasitics checks passed on the delivered database.

## Extraction

The round's SPEF was compared net by net (total capacitance, sum and count of
resistors) with the SPEF that signoff extracted from the same database.

| layout                                   | nets | nets that differ |
|------------------------------------------|------|------------------|
| ORFS gcd, own flow (`build/t2/gcd`)       | 490  | 0                |
| two-round ECO result (`build/t2/fake/run3`) | 513  | 0                |
| three-round reduced trial (`build/t2/small/run2`) | 6,508 | 0           |
| delivered reduced start (`build/t2/small-start`) | 6,432 | 0            |

## Driver and replay

The driver ran three rounds with a stand-in engine and re-time (run
`build/t2/fake/run3`, scripts under `build/t2/fake`, not committed): round 2
started from round 1's routed DEF, round 3 accepted no change, and round 2
was delivered. With the real engine and the work-in-progress re-time (run
`build/t2/real1`), the engine planned one resize, the route took 3.3 s, round
2 planned nothing, and round 1 was delivered (slow-corner TNS -2664.9 to
-2663.6 ps in the tool's own view).

In both runs, `elster-eco replay` of `final/changes.tcl` on the start DEF in
a fresh session gave a `placement.tsv` and `connectivity.tsv` equal to the
delivered block's.

## Not checked

- The router never stopped with DRT-1231 (a pin without an access point) in
  these runs, even with a new cell's pins buried under M1 and M2 metal (the
  router made shorts instead). `tests/tool/route_stop.tcl` stands the stop in
  for the router's first attempt: the owning change is withdrawn, and a stop
  on an untouched pin releases that pin's net. The real stop is unchecked.
- Nothing here measures run time at the full memory controller's size, and
  the reduced trial was not a frozen start with its own SDCs.
- The stand-in engine made the three-round run; its bars say nothing about
  the engine.
