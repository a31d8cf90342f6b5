# Unit tests

The unit tests check the engine and the Tcl layer against the specification.
Each test prints its name, every check with `ok` or `FAIL`, and a closing
`PASS` or `FAIL` line. ctest runs them and prints its own summary.

```sh
make unit                                   # every test, through ctest
cd build/engine && ctest -L unit            # engine tests only
ECO_TEST_BLOCK=build/memctl-small/start/memctl.block ctest -L block
tclsh tests/unit/moves.tcl hold_delay       # one test by hand
tclsh tests/unit/snapshot.tcl a2_conflict   # build a case and print its slacks
```

The tests write into `build/unit`. Configure with `-DUNIT_BUILD=FOLDER`, or
set `ECO_UNIT_BUILD` for a test run by hand, to use another folder.

## Engine tests

An engine test builds the snapshot of a case from `tests/cases/unit` in
`build/unit/TEST/snapshot`, runs `elster-eco-engine plan` on it and reads
the plan folder. Every plan must keep these rules, whatever the case:

- the change list has the specified header, change lines and commands, every
  name is a braced word, new cells and nets follow `eco_rROUND_cN` and
  `eco_rROUND_nN`, and `area_um2` matches the LEF areas of its commands;
- the list replays on a model of the snapshot netlist: every pin it
  disconnects is on that net, no pin is connected twice, every net keeps one
  driver, and every new cell has its inputs connected and is placed;
- a `pin_swap` change is two `disconnect_pin` commands on two input pins of
  one cell, each from its own net, and two `connect_pin` commands that put
  each pin on the other's net. The harness reads the cell's `function` from
  every Liberty file of `libraries.tsv` that defines it, with a parser of its
  own that binds `!` and `'` tightest, then `^`, then AND, then OR, as
  OpenSTA does. The function of every output must keep its value for every
  input assignment when the two pins trade places. A sequential cell, a
  function that does not parse and a master that no file defines are faults;
- new cells lie in free intervals of `sites.tsv` on the site grid, and no two
  new or resized cells overlap;
- a resized cell keeps the lower-left corner of its box and its orientation,
  and grows only into free sites on its right or sites that a smaller cell
  gave back. The harness replays `replace_cell` as OpenROAD does, keeping the
  origin of the master's frame, which is the right edge of a cell in
  orientation `FN` or `S`. Such a cell therefore needs a `place_inst` after
  its `replace_cell` to get its corner back;
- a `place_inst` that names an existing cell must follow that cell's own
  `replace_cell` in the same change and give exactly its lower-left corner
  and orientation. Any other move of an existing cell is a fault;
- the pins of a resized cell that are on a clock or dont-touch net keep their
  shapes exactly;
- dont-touch, tap, filler and macro cells and dont-touch and special nets
  are never named;
- a clock cell or clock net is named only by a `clock_tap`, `clock_delay`
  or `clock_resize` change of purpose `setup`, and never a root net of
  `clock.tsv`, a clock cell other than a buffer or inverter (the clock mux,
  a gate) or a net on any pin of such a cell. A `clock_tap` is one
  `disconnect_pin` of a sink's clock pin from its leaf net and one
  `connect_pin` to the net that feeds the leaf buffer or to another leaf net
  fed from that net, leaves the leaf buffer a load, and reaches a pin of the
  new net within `search_radius_um` (Manhattan) of the sink's pin. A
  `clock_delay` has the command form of a `buffer` change, and after replay
  its buffer is fed from the sink's old net and drives that sink alone. A
  `clock_resize` is a `replace_cell` of a leaf buffer (one whose loads are
  all sinks) within its family;
- the predicted slacks keep the acceptance rules of the specification, and
  the predicted slow-corner setup TNS over both modes does not fall;
- every start violation that is not predicted fixed has a report row with a
  reason from the fixed list.

Each test then checks its own case. The table gives what each one looks for.

| test | passes when |
|---|---|
| vt_swap_setup | the RVT path to `ff_b/D` is fixed by Vt swaps toward SLVT alone |
| hold_swap_back | the SLVT path to `ff_d/D` is fixed for hold by swaps back or downsizing, with no added cell |
| upsize_setup | `u6` is resized into the free sites on its right with its origin kept |
| slower_upsize | `u_buf`, an SLVT `BUFx6f` with room on its right for `BUFx8` and `BUFx10`, is never resized to either, and an OpenSTA re-time of each as a hand-written resize shows both arcs of `u_buf` slower and `ff_dst/D` worse. Any other resize of `u_buf` in the plan must be no slower on either arc in a re-time of the plan, and `ff_dst/D` is reported |
| load_split_slew | a buffer takes loads of `n_fan` off `ff_g/QN` |
| clone_setup | a clone of `u_drv` on `q_src` takes some of the eight critical loads, and all are fixed |
| hold_delay | cells fed from `q_h` are inserted before `ff_i/D` and fix its hold |
| a1_shared_endpoint | no hold change on the setup path of `ff_e/D` leaves it below zero |
| a2_conflict | `ff_e/D` is fixed on its side branch and `ff_e2/D` is reported as `hold_setup_conflict` |
| a3_dependants | check withdraws a change and its dependants, and the reduced list replays |
| a5_left_gap | `ff_p` is never resized or moved, since its only free site is on its left |
| left_room_only | `u6`, abutted by `ff_f` on its right, is never resized or moved although its left sites would hold an upsizing, and `ff_f/D` is reported as `no_room` |
| split_room | `u6`, with two free sites on its right, too few for any upsizing, and more on its left, is never resized or moved, and `ff_f/D` is reported as `no_room` |
| held_left_room | `u6`, whose input `B` is on the dont-touch net `enable_hold` and which has room on its left only, is never resized or moved, and `ff_f/D` is reported with a reason from the fixed list |
| mirrored_resize | `u_fn` (`FN` in an `N` row) and `u_s` (`S` in an `FS` row) are upsized into their right sites, each change gives `place_inst` after `replace_cell` at the new master's frame origin, and both keep their lower-left corner. `u_m` (`FN`) and `u_t` (`S`), with room on their left only, are never resized or moved and their endpoints are reported as `no_room`. No cell moves |
| p2_tns | `ff_a/D` gains at least 6.5 ps on its own path, and `g` is not upsized, because that lowers the summed slow TNS |
| p3_other_checks | the swap of `s` and any hold fix of `ff_e5/D` are refused |
| dont_touch | `dt`, `dt2` and their nets are never named, `ff_e1/D` is fixed and `ff_e2/D` is reported as `dont_touch` or `no_room` |
| clock_network | the clock network is never named and its slew violation is reported as `clock_network` |
| no_room | both hold violations are reported as `no_room` |
| area_budget | the added area stays within 4.3% of the start and the rest is reported as `area_budget` |
| full_adder | the fix on `n_con` never names `u_fa/SN` or `n_sn` |
| change_list | plans with rounds 2 and 3 name their new cells and nets after the round |
| snapshot_form.CASE | the case builds into a snapshot of the specified form (one test for each case folder) |
| bad_format_line, bad_missing_column, bad_short_row, bad_number | plan exits with code 2, names the file and line, and writes nothing but `error.txt` |
| edge_setup_swap | with the edge columns `ff_c` is swapped toward SLVT and `ff_c/D` is predicted as a gain within 0.5 ps of an OpenSTA re-time of the plan, while without them `ff_c` is not swapped and `ff_c/D` is reported |
| arrival_side_gain | with the columns the predicted setup slack of `ff_t/D`, whose side input `g/B` lies on paths to the worse `ff_w/D` but arrives at least 20 ps early, is never above an OpenSTA re-time of the plan and at most 1 ps plus 10% of the arc delay of `g` (and 0.5 ps of rounding) below it, and `ff_w/D` is never predicted above OpenSTA |
| two_clock_side | with the columns `ff_e/D`, whose side input `g/B` carries only a path of the faster clock `clkb`, is never predicted above an OpenSTA re-time of the plan, and has a report row wherever OpenSTA leaves it below zero |
| side_offset_confirmed | with the columns and `side_slack_offsets` 1, where `g/B` trails `g/A` of the SLVT `OR3x1` `g` by 0.5 to 3 ps of slack on the failing edge of `ff_t/D`, the setup phase swaps `u_c` toward SLVT for a predicted gain of its own, an OpenSTA re-time of the plan raises the slow TNS, and the predicted gain at `ff_t/D` lies within 0.1 ps of OpenSTA's in both slow scenes |
| setup_trade | the resize of `x` that takes `ff_b/D` 2.52 ps below zero is taken with `setup_trade_ps` 5, and with `setup_trade_ps` 1 it is taken with `trade_ratio` 10 and refused with `trade_ratio` 0 (the default) or 100, and `ff_b/D` stays above the starting WNS in OpenSTA |
| bad_edge_worst, bad_edge_one_given | a worst slack that is not the lower of the edge slacks given is refused |
| bad_arrival_without_slack, bad_slack_without_arrival | an arrival without its edge slack, or an edge slack without its arrival in the scene's check, is refused |
| bad_arrival_no_edges, bad_edge_scene_missing, bad_arrival_scene_missing | arrival columns without the edge slack columns, and edge or arrival columns for some scenes only, are refused with line 2 named |
| bad_edge_number | an arrival that does not parse is refused with its line named |
| pin_swap_setup | the late signal on `g/E`, the slowest input of an SLVT `OR5x1`, leaves it through one `pin_swap` of the four specified commands, `ff_q/D` is predicted fixed, and an OpenSTA re-time of the plan gives its setup slack within 0.1 ps of the prediction and its fast hold above the guard |
| pin_swap_hold | with `ff_s` launched early, the swap that fixes `ff_q/D` in OpenSTA also takes its fast hold, set through `g/E`, below the floor of the acceptance rules (the hold guard, or the start slack where that is lower), so `g` keeps its pins and `ff_q/D` is reported |
| pin_swap_unlike | no `pin_swap` pairs `A1` or `A2` of the `OA21x2` `g` with `B`, although OpenSTA shows that trading `A2` and `B` would gain. A swap of `A1` and `A2` is allowed |
| pin_swap_protected | `g_dt` (four like inputs on the dont-touch net `q_d`), `g_late` (late signal on the dont-touch net `q_l2`) and `g_ck` (four like inputs on the clock net `clk`) keep their pins and `q_d`, `q_l2` and `clk` are never named, although OpenSTA shows each swap of `A` and `E` would fix its endpoint, and `ff_q1/D`, `ff_q2/D` and `ff_q3/D` are reported |
| bad_pin_swap_unlike, bad_pin_swap_form | the harness's own rule finds a `pin_swap` of the unlike `A2` and `B`, and one that puts each pin back on its own net, added to a copy of the `pin_swap_unlike` plan |
| repeat_single | `u_drv`, an SLVT `NAND5xp2` (its family's only drive) with no free site on its right, drives `ff_dst/D` 43 um away over 8 fF of wire. One `buffer` change takes `ff_dst/D` alone behind the smallest SLVT buffer of drive 4 or of drive 6 or more, its centre lies within the search radius of `u_drv/Y`, its commands have the buffer form of the specification, and `ff_dst/D` is predicted better in both slow scenes |
| repeat_shared | `u_drv`, an SLVT `INVx1` with no room on its right, drives the failing `ff_p/D` 15 um to its left and three passing registers 20 to 24 um to its right over 15 fF. One clone of `u_drv` on its input net takes `ff_p/D` alone with its centre within the search radius of `u_drv/Y`, `n_shared` keeps the other loads, no buffer takes `ff_p/D`, and `ff_p/D` is predicted better |
| repeat_short | both shapes on 2.9 fF of wire (`NOR5xp2` into `ff_ha/D`, `INVx1` into `ff_hb/D` and three passing registers): no buffer change takes `ff_ha/D` or `ff_hb/D`, and no clone takes either alone |
| repeat_no_room | the `repeat_single` block with free sites only from 20.5 um of `u_drv/Y` on: no buffer change takes `ff_dst/D`, and it is reported as `no_room` in both slow scenes |
| repeat_arrival_bound | the `repeat_single` block with 8.0 fF and 3.0 kohm on `n_long`, no listed fast hold path through `ff_dst/D` and its fast arrivals equal to those of `u_drv/Y`: one repeater takes `ff_dst/D` alone, and two OpenSTA re-times of the planned netlist (old wire, shortest route) keep every fast hold endpoint at or above the guard and gain the predicted slow TNS within 1 ps |
| clock_file | `clock.tsv` of `clock_tap_mux` gives the roles and roots on both sides of the mux, no row for a data or select pin, a sink the arrivals and transition of its leaf buffer, and the mux output an arrival after the input it passes in each mode. `clock_none` gets the header alone, and the harness's own check finds a missing column, an unknown role and an early arrival after the late one in spoiled copies |
| clock_tap_launch | one `clock_tap` of exactly `disconnect_pin {clk_leaf_a} {ff_l/CLK}` and `connect_pin {clk_t1} {ff_l/CLK}`, with purpose `setup` and no area, raises the predicted slow TNS, and an OpenSTA re-time of the plan gives `ff_q/D` within 1 ps of the prediction in both slow scenes, every fast hold at or above the guard and no slow endpoint below the starting WNS |
| clock_moves_off | the `clock_tap_launch` snapshot with `clock_moves` 0 gets no clock-arrival change, no change names `ff_l/CLK`, `clk_leaf_a`, `clk_t1` or `cb_a`, and `ff_q/D` is reported |
| clock_tap_hold | the tap of `ff_l/CLK` to `clk_t1`, which OpenSTA shows fixing `ff_q/D` and taking `ff_h/D` below the hold guard in `mode2.fast` alone, is refused and `ff_q/D` is reported |
| clock_tap_mux | the taps of `ff_x/CLK` to `clk_phy_in` (the net beside the mux's input) and of `ff_m/CLK` to `clk_mux` (the mux's output, a root) are refused although OpenSTA shows each gains, no change names the mux or its nets, and `ff_qx/D` and `ff_qm/D` are reported |
| clock_tap_dont_touch | the taps of `ff_n/CLK` to the dont-touch net `clk_t_dt` and of `ff_o/CLK` off the dont-touch leaf net `clk_leaf_o` of the dont-touch buffer `cb_o` are refused although OpenSTA shows each gains, and `ff_qn/D` and `ff_qo/D` are reported |
| clock_tap_last_load | the tap of `ff_l/CLK`, the only load of `clk_leaf_g`, to `clk_t1` is refused although OpenSTA shows it gains, and `ff_q/D` is reported |
| clock_delay_slew | no `clock_delay` goes in front of `ff_q/CLK`, whose only later clock is a `BUFx2` (the only buffer that `dont_use` leaves) at a free site 17.13 um away, which OpenSTA shows over the 16 ps clock transition limit of `clkq`, and `ff_q/D` is reported |
| clock_resize_floor | `cb_r` keeps its RVT master, although OpenSTA shows each faster Vt raising the slow TNS, because each takes `ff_c/D` on the same leaf more than 2 ps below its floor, and `ff_q/D` is reported |
| bad_clock_plans | the harness's clock rules pass the tap of `clock_tap_launch` and find each of ten hand-written faults: taps to the mux output, beside the mux, to another tree, off a last load and of a buffer input, a `clock_delay` with two sinks, a `vt_swap` of a clock buffer, and `clock_resize` above the leaves, of the mux and out of the family |
| cone_enabling_loss | `bp1`, whose swap to a faster Vt slows its driver `d` on the failing path to `ff_x/D`, is swapped in the cone pass with an own gain in `plan.log` below zero and above -1 ps, after every move that gains 1 ps, every cell of both branches into `g` ends at a faster Vt, and an OpenSTA re-time of the plan raises the slow TNS, keeps fast hold at or above the guard and gains more than 1 ps over the same swaps without `bp1` |
| electrical_cluster | with the capacitance limits of OpenSTA's own check in `pins.tsv`, an OpenSTA re-time of the planned netlist, with an estimated wire on every net the plan edits (section Electrical cluster case), gives `u_drv/Y`, an RVT `BUFx4f` that drives 48 register inputs over 37.8 x 37.8 um under an SDC limit of 20 fF, and every new buffer or clone at most 20 fF in every scene. Every new buffer drives fewer than 24 pins, and no pin goes newly over its slew limit. The test's own rule must find a plan with one `BUFx4f` given all 48 loads |
| slow_hold_binding | the slow hold of `ff_h/D`, set by the path through `s` while its fast hold is set by the path from `ff_f`, stays at or above the smaller of zero and its start slack in both slow scenes in an OpenSTA re-time of the plan. OpenSTA shows that the SLVT swap of `s` gains at the failing `ff_e/D` and takes that slow hold below zero with fast hold unchanged, and the test's own rule must find that swap |
| cone_report_rows | after a cone pass of at least four moves into `ff_e/D`, every setup and hold row of `report.tsv` is a violation in an OpenSTA re-time of the plan, with OpenSTA's slack at most 1 ps (hold) or 2 ps plus 10% of the row's value (setup) above the row's final value, and every endpoint that OpenSTA leaves below zero in any scene has a row. The test's own rule must find a spoiled report with a hold row of `ff_h/D` at -20 ps and no setup row of `ff_e/D` in `func.slow` |
| constant_net_split | `sel`, an input port that `set_case_analysis 0` holds in both modes, drives the `A1` inputs of 48 AO21 gates from an `HB1xp67` driving cell and is over the 100 ps transition limit in every scene, while every register has at most 10 ps of hold above the guard (fast) or zero (slow). At least one `buffer` change moves loads off `sel`, no candidate on `sel` in the trace of `plan.log` is refused by a hold rule and no report row of its loads names one, and an OpenSTA re-time of the planned netlist (section Select port cases) keeps every fast hold endpoint at or above the guard and every slow one at or above the smaller of zero and its start slack, and lowers the worst transition on `sel` in every scene. The test's own rules must find a hold refusal added to the log and the start's transition left unchanged |
| port_driver_split | the `constant_net_split` block without case analysis, with a 20 ps input delay on `sel` and at least 20 ps of hold above the guard or zero at every register. At least one `buffer` change moves loads off `sel`, and the transition at `sel` that the plan predicts, read from the report rows of the dont-touch loads left on it, lies within 25% of OpenSTA's in a re-time of the planned netlist in every scene. The test's own rule must find the start transition taken as the prediction |
| split_kept_wire | `n_big`, 48 register inputs on 5.0 kohm of wire from an RVT `BUFx4f` under an SDC limit of 20 fF, with every register 30 ps of fast hold above the guard, is split at least once, an OpenSTA re-time of the planned netlist (section Electrical cluster case) gives `u_drv/Y` less load than at the start in every scene, and every load within 10 um of `u_drv/Y` that stays on `n_big` keeps its fast hold at or above the guard |

The edge slack and arrival refusals must exit with code 2, name `pins.tsv` and
write nothing but `error.txt`. The specification asks for the line only for
missing columns and numbers, so for the row rules a named line is noted and
not required. Each of these tests also runs the harness's own check of the
edge columns on the spoiled snapshot, which must find the fault.

## Edge slack and arrival columns

A case that sets `edge_columns` to 1 in its `case.tcl` gets the edge slack
and arrival columns of `pins.tsv`, and every other case is built without
them. The harness takes them from OpenSTA's path iterator at each pin, after
`sta::find_requireds`, because without it the path slacks come out as minus
the arrivals. For each edge the worst slack of the late paths gives
`setup_slack_EDGE` and of the early paths `hold_slack_EDGE`, and the arrival
is that of the worst path of the scene's check (late paths in a slow scene,
early paths in a fast one). A pin's worst slack is written as the lower of
its edges, and the snapshot build stops when OpenSTA's worst slack differs
from it by more than 0.011 ps.

`edge_setup_swap`, `arrival_side_gain` and `two_clock_side` re-time their
plans in OpenSTA. The harness applies the `replace_cell`, `disconnect_pin`
and `connect_pin` commands of the change list to the case netlist and times
the four scenes again, and a change list with any other command stops the
re-time. OpenSTA takes a pin off whatever net it is on, so the re-time also
stops when a pin is not on the net that `disconnect_pin` names.

These tests compare setup alone. Their clocks are ideal, so `pins.tsv` gives
the clock pins no transition, and a fast scene without a failing path lists
no path to take one from. In `edge_setup_swap` the predicted fast hold at
`ff_c/D` after the swap is 27.83 ps where OpenSTA gives 32.10 ps (run folder
`build/unit-t4/unit/edge_setup_swap`). With a propagated clock and a 40 ps
input transition on `clk`, in a copy of the case, the prediction is 31.51 ps
(run folder `build/unit-t4/scratch/out/edge_setup_swap`).

The specification leaves some details open, and the tests read them as
follows. The kind on a snapshot format line is the file name without `.tsv`.
Per-scene and per-corner columns are grouped by scene or corner, and the
gcell columns go in pairs (`cap.M1`, `used.M1`, `cap.M2` and so on), as
`elster-eco export` writes them. A master's class is the LEF class with
underscores (`CORE_WELLTAP`), and directions in `master_pins.tsv` are
lowercase, as in `pins.tsv`. Columns of
`predicted.tsv` and `summary.tsv` are found by their quantity, scene and the
words `before` or `start` and `after` or `final`. `depends` is a comma-separated list.
`timing.tsv` and `electrical.tsv` for the check command carry a format line
like the snapshot files. The area budget is a limit that the added area
never passes. A refusal names the line as `line N` or `FILE:N`. The hold guard bounds
the acceptance of a move, so a hold endpoint counts as fixed from zero, and
one left below the guard is noted in the test output. Whether resizing a
cell with a pin on a dont-touch net touches that net is left open, so
`dont_touch` accepts `no_room` for `ff_e2/D`.

## Side way confirmed by the fan-in slacks

In `side_offset_confirmed` the RVT buffer `u_c` drives `g/A` of an SLVT
`OR3x1`, and `ff_s` is launched 9.5 ps late so that its way
through `s1` into `g/B` trails by 1.98 ps of slack on the falling edge of
`ff_t/D` in both slow scenes. `g/Y` drives `ff_t/D` and `k/B`, and `ff_l`,
launched 62 ps late, sets `ff_w/D` through `k/A`, so the slacks of `g/A` and
`g/B` are set by `ff_w/D` (-33.71 and -31.73 ps in `func.slow`) and lie
below that of `ff_t/D` (-13.74 ps). The bound therefore cannot see a gain at
`ff_t/D`, and only the arrival walk credits it. The fall arc of `g` takes
29.25 ps, so the walk's margin is 3.93 ps and would hold the whole 1.98 ps.
The LVT swap of `u_c` alone brings the falling arrival at `g/A` 7.46 ps
earlier in OpenSTA, so `g/B` sets `g/Y` after it and the real gain at
`ff_t/D` is the distance. Every other cell is SLVT and no site is free.

The engine that keeps the margin refuses the swap in the setup phase and
takes it in the cone pass as a swap without a gain of its own, with
`ff_t/D` predicted unchanged. The test fails there on the setup phase line
in `plan.log` and on the predicted gain (0.00 against 1.98 ps in OpenSTA).
A RelWithDebInfo build of the current engine predicts 1.98 ps at `ff_t/D`
in both slow scenes and 3.96 ps of slow TNS, as OpenSTA gives. The test sets `side_slack_offsets` 1 in the
snapshot's `options.tsv`, since the rule is off by default.

## Trade exception case

`setup_trade` judges the trade exception on the resize of `x`, which gains
87.60 ps of slow TNS over both modes in OpenSTA and takes `ff_b/D` from
1.00 to -2.52 ps in each mode. With `setup_trade_ps` 1 the loss below the
floors is 3.04 ps in OpenSTA, 28.8 times less than the gain. The plan
predicts a gain of 59.83 ps against 3.010 ps, 19.9 times. A ratio of 10
therefore takes the resize and a ratio of 100 refuses it. With
`trade_ratio` 0, the default, the floor alone refuses it. The options are written into
the `options.tsv` of each snapshot, so the test's own rule check sees them.
That check takes the exception at the level of the plan: an endpoint below
its trade floor passes when it stays at or above the starting WNS and the
plan's predicted slow TNS gain is at least `trade_ratio` times the summed
losses below the floors. An engine without the exception refuses the resize
with a ratio of 10 and stops on `trade_ratio` as an unknown option.

## Like-pin swap cases

In `pin_swap_setup`, `pin_swap_hold` and `pin_swap_unlike` the flip-flop
`ff_l` is launched 40 ps late into `m`, an `OR5x1` whose other four inputs
are on `q_s`, and `m` drives `n_late` into the slowest input of `g`. The other
inputs of `g` carry early signals from `ff_e` and `ff_f`. The falling edge of
`n_late` fails setup at `ff_q/D` while its rising edge has room, so these
cases are built with the edge slack and arrival columns. The netlists of
`pin_swap_setup` and `pin_swap_hold` are the same, and the hold case
launches `ff_s` 47 ps early, so that the short path from `q_s` through `m`
sets the fast hold at `ff_q/D` on `g/E`. In `pin_swap_unlike`, `g` is an
`OA21x2` with `n_late` on `A2`, and the case has its own `libraries.tsv` with
the OA Liberty files added. In `pin_swap_protected` the late flip-flops drive
input `E` of each `OR5x1` directly.

Every cell of these cases is SLVT and `sites.tsv` lists no free interval, so
no Vt swap, resize or new cell can help, and each test checks this first.
Where the plan must not swap, the test also re-times a hand-written swap in
OpenSTA to show that it would have fixed or improved the endpoint.
`pin_swap_setup` re-times its plan as the edge tests do, and compares the
fast hold at `ff_q/D` as well as the slow setup.

## Slower upsizing case

In `slower_upsize` the flip-flop `ff_src` drives `u_buf`, an SLVT `BUFx6f`
that drives about 14.5 fF on `n_buf` into `ff_dst/D`, and the D pins of
`ff_side1` and `ff_side2`. `ff_src` and `ff_dst` are clocked 40 ps late, so
both side registers fail setup by more than `ff_dst/D`. The four free sites
on the right of `u_buf` hold `BUFx8` or `BUFx10`, no other site is free and
every cell is SLVT, so no other cell can change. At this load both drives
are slower than `BUFx6f`, but `BUFx8` has the smaller input capacitance and
speeds `ff_src`. Its resize therefore raises the summed slow TNS while
`ff_dst/D` loses less than `setup_trade_ps`, and only a rule on the cell's
own arcs would keep it out of the plan. The engine has no such rule, so the
test is a listed miss (`known_misses.tsv`). The test prints the re-timed
slacks of every endpoint and the slow TNS for both resizes.

## Long-wire cases

The `repeat_` cases give a setup path stage a net with more or less than the
3 fF of wire at which the engine adds a repeater and a clone of the driver
for the critical load alone. Every driver is SLVT and has no free site on its
right, so neither a Vt swap nor an upsizing can help. The cases carry the
edge slack and arrival columns, so each edge of the driver is judged on its
own slack.

The harness times every net as a lumped capacitance, so these wires have no
resistance in OpenSTA and their listed paths show no wire delay. A repeater
therefore gains here only by taking the wire's capacitance off a weak driver,
and the tests check that effect, not the cut of a resistive wire. The harness
re-times only change lists of cell swaps and pin moves, so these plans are
not re-timed. The tests check the prediction and the change list alone.

In `repeat_shared` the failing register lies on the other side of the driver
from the three passing ones. By the load estimates of the engine guide
(section Slack prediction), a clone beside the driver that takes `ff_p/D`
drives only the wire to it, while a driver behind a repeater half way still
drives the star to the other loads and to the repeater, and the repeater adds
its own delay on the path. The own clone is therefore expected to win over
the repeater. The setup phase ranks moves by the TNS they gain, which
stops counting at zero, so the clock is set such that only the own clone
brings `ff_p/D` to zero in both modes, and no tie decides the choice.

`repeat_short` drives its single load from `NOR5xp2`, which is weak enough
that a repeater would pay on 3 fF of wire. With both wires set to 3.0 fF in
`case.tcl`, the plan takes a `BUFx6f` repeater for `ff_ha/D` and a clone of
`u_b` for `ff_hb/D` alone, and the test fails on both checks, so only the
wire rule keeps them out at 2.9 fF.

`repeat_arrival_bound` gives `n_long` a lumped R times C of 26.1 ps at the
fast corner, more than the 22.2 ps of fast hold room above the guard that
OpenSTA leaves after the repeater, so an estimate from R times C alone
refuses it. The harness times nets as lumped loads, so the wire delay in
OpenSTA, and the bound that the arrivals give, are both zero. The test
therefore does not exercise a non-zero arrival difference, the net derate or
the setup-scene half of the bound, which a repeater never reaches because
its moved load is the next pin of a listed slow path. The engine without the
bound predicts -12.74 ps fast hold and refuses the repeater, so the test fails
there. The harness's own re-time does not take new instances, so the test
writes the planned netlist itself and times that.

The harness lists only driver pins and the endpoint in `paths.tsv`. The setup
phase takes the next pin of a stage from the next row of the path, so a
critical load that is not the endpoint gets no usable repeater or own clone
from such a path, because the prediction refuses the candidate with "moved
load is not on net". The critical load of every case is therefore the register input that ends
the path.

## Cone pass case without an own gain

In `cone_enabling_loss` the RVT branches `bp1` to `bp3` and `br1` to `br4`
meet at `g` before `ff_e/D`, and a wire load on `p2` puts branch p 0.06 ps
behind branch r. Branch p starts at `d`, an SLVT `INVx1` that also drives
`ff_x/D`, which is captured 100 ps early at the slow corner and fails setup
by about 22 ps less than `ff_e/D`. `d`, `g` and the registers are SLVT and no
site is free, so nothing can speed `ff_x/D`. The setup phase takes one swap on
branch p for its 0.06 ps, and the cone pass therefore starts with p ahead.
The swaps on r then gain on their own, and those on p do not. The faster
variants of `bp1` have the larger input capacitance, which slows `d`, so the
own gain of `bp1` is a loss at `ff_x/D`. It is -0.17 ps of slow TNS in
`plan.log`, and -0.16 ps in OpenSTA with `bp2` at LVT. The re-time without `bp1` shows that the plan needs it (-50.70
against -65.86 ps of slow TNS). These figures are printed by a ctest run of
the test on a RelWithDebInfo build of the engine.

An engine that refuses every setup move with a gain below zero leaves `bp1`
unchanged, and the test fails there on the swap of `bp1` and on its
`plan.log` line.

## Electrical cluster case

`electrical_cluster` places 48 SLVT registers in a grid of eight columns
5.4 um apart and six rows 7.56 um apart, all on `n_big` from `u_drv`, an RVT
`BUFx4f` at the left edge half way up. The rows of the registers and of the
driver are free apart from the cells, and the case has its own `gcells.tsv`
over the whole area. `generate.tcl` in the case folder writes the netlist,
`cells.tsv`, `sites.tsv` and `gcells.tsv`, so change the grid there and run it
with `tclsh`.

The harness takes `max_cap` from the Liberty files alone, so the test times
the case once more and writes into `pins.tsv` the limit of OpenSTA's own
capacitance check at every driving pin, as the harness does for `max_slew`.
The SDC's `set_max_capacitance 20` then reaches the plan. At the start
`u_drv/Y` drives 77.49 fF in the slow scenes and 83.25 fF in the fast ones,
and its slow-corner transition of 281.57 ps is over the 160 ps of the SDC.

The harness's re-time takes no new cells, so the test writes the planned
netlist itself and times it in OpenSTA. A lumped wire is not a route, so
every net that the plan creates or whose pins it changes is given the length
of the rectilinear minimum spanning tree over its pins times 0.1845 fF/um,
the larger capacitance per micron of M2 and M3 in `layers.tsv`, and every
other net keeps the case's wire. The spanning tree is longer than a Steiner
route, but the estimate has no detour, and the wires have no resistance. The
50.0 fF that `case.tcl` gives `n_big` is the same estimate (50.01 fF), so the
start and the plan are timed alike. A new cell's input takes its net's
transition, so for the slew rule it is compared with the start slew of that
net's driver. The engine of commit d993e99 puts the farther 24 loads behind
one `BUFx8`, which OpenSTA then gives 39.53 fF in the slow scenes, and leaves
`u_drv/Y` at 42.70 fF.

## Kept-load wire case

`split_kept_wire` is the grid of `electrical_cluster` with 5.0 kohm of
resistance on `n_big`, the arrival columns, and the registers clocked 30.4 ps
late at the fast corner and 90 ps late at the slow one, so that every
register starts at 35.01 ps of fast hold and 33.74 ps of slow hold.
`generate.tcl` in the case folder writes the layout of `electrical_cluster`
under the case's name. The lumped resistance
times a cluster of 20 fF is about 100 ps, far above that room, while the
arrivals give each load a wire delay of zero, because the harness times
lumped wires. A split is therefore accepted only where the gain of a kept
load is bounded by its old wire delay. A RelWithDebInfo build of the current
engine takes two splits, and OpenSTA then gives `u_drv/Y` 67.15 fF in the
slow scenes and 71.86 fF in the fast ones (77.49 and 83.25 fF at the start)
and the kept loads `ff_k16/D` and `ff_k24/D` 29.73 ps of fast hold. The
driver is still over the limit, as in `electrical_cluster`, and the test
does not ask for more. The engine of commit 0422e25 makes no split, and the
test fails there on the split and on the load of `u_drv/Y` in every scene.
The case does not exercise a non-zero wire delay from the arrivals.

## Slow hold binding case

In `slow_hold_binding` the RVT `BUFx2` `s` lies on the failing path from
`ff_l` to `ff_e/D` and, through `u` and input `A` of the `AND2x2` `g`, on a
path to `ff_h/D`. Input `B` of `g` comes straight from `ff_f`. `ff_h` is
clocked 103 ps late and `ff_f` 120 ps late at the slow corner only, so
`ff_h/D` has 25.21 ps of fast hold, set by the path from `ff_f`, and 2.98 ps
of slow hold, set by the path through `s`. Every other cell is SLVT and no
site is free. In OpenSTA the LVT and SLVT variants of `s` take the slow hold
to -3.87 and -7.64 ps, leave the fast hold at 25.21 ps, and raise the setup
slack of `ff_e/D` in `func.slow` from -28.92 to -21.05 and -16.72 ps. Since
the fast corner loses nothing, a bound on the slow corner drawn from the
fast corner's loss keeps the start slack and passes the swap. The engine of
commit d993e99 takes the SLVT swap, predicts -8.09 ps and fails the test
there. These figures are printed by a ctest run of the test on a
RelWithDebInfo build of the engine.

The acceptance tests judge the predicted slow hold again as the better of
the slow prediction and the start slack less three times the fast loss, so
the common rules pass that prediction. Only the re-time sees the fault.

## Cone report case

In `cone_report_rows` the RVT branches `bp1` to `bp3` and `br1` to `br4`
meet at `g` before `ff_e/D`. Branch p starts behind `u`, an LVT `BUFx2` whose
output also goes straight to `ff_h/D`, which is clocked 16 ps late at the
fast corner and so starts at 13.05 ps of fast hold. A wire load on `p2` puts
branch r 0.37 ps behind branch p at `g`, so the setup phase takes one swap on
branch r and the cone pass starts with p behind. The cone pass then swaps
`u` and the cells of both branches, and `u` costs `ff_h/D` some of its fast
hold.

A report row counts as true when OpenSTA's slack is no more than the
tolerance above the row's final value, so a row may overstate a violation
only by the tolerance. At this size the state after every commit stays
within the tolerance of OpenSTA (`ff_e/D` at -20.55 against -16.78 ps in
`func.slow`, `ff_h/D` fast hold at 11.27 against 11.75 ps), so the case
does not reproduce the piled-up state of the full-size plan. Setup rows
taken from the slack when the cone pass began plus each move's own change
would fail here, because the swaps on branch r gain nothing alone and add
nothing to that sum, although OpenSTA shows them gaining together. These
figures are printed by a ctest run of the test on a RelWithDebInfo build of
the engine.

## Select port cases

`generate.tcl` in `constant_net_split` writes the netlist, `cells.tsv`,
`sites.tsv` and `gcells.tsv` of that case, and the one in
`port_driver_split` runs it for its own folder, so both cases have the same
layout. Change the layout there and run both scripts with `tclsh`. Each of 48 units in a grid of
eight columns 5.4 um apart and six rows 7.56 um apart holds an SLVT register
`ff_mN` and an RVT `AO21x1` `g_mN` that feeds it. Input `A1` is on `sel`,
`A2` comes from the register before and `B` from the unit's own register,
so with `sel` at 0 every register path runs through `B`. The port sits at
the left edge half way up. The four gates nearest to it (`g_m16`, `g_m17`,
`g_m24` and `g_m25`) are dont-touch, so their `A1` pins stay on `sel`
whatever the plan does. Both cases have their own `libraries.tsv` with the AO
Liberty files added. `case.tcl` gives `sel` 50.5 fF of wire, the spanning-tree
estimate of the re-time (50.53 fF).

The driving cell is `HB1xp67`, the smallest buffer of the library, so that
the port stays over the 100 ps limit after the plan has moved every load it
can. OpenSTA checks no slew limit at an input port, so the snapshot gives
`sel` no limit and the plan gives it no report row of its own. The predicted
transition of the port shows only in the rows of the loads left on its net,
which is why the dont-touch gates are there. Without them the plan moves
every load and no pin with a limit is left on `sel`.

The harness takes a port's transition and slacks from OpenSTA's port
properties, which give one edge (1106.35 ps in the slow scenes where the
loads show 1592.22 ps) and a slack of zero at a port that case analysis
holds. The tests therefore time the case once more and write into
`pins.tsv` the transition of the worse edge and the worst path slacks, as
`elster-eco export` does. OpenSTA's path iterator also gives the held port a
zero slack, so `constant_net_split` checks only that the loads of `sel` have
none. The tests set `trace` to 1 to read the refused candidates. The
re-time writes the planned netlist and times it with the wire estimate of
`electrical_cluster`.

In `constant_net_split` a hold uncertainty of 54 ps at the slow corner and
21.5 ps at the fast one leaves every register 4.25 ps of slow hold and
9.01 ps of fast hold. The plan moves 44 loads behind a `BUFx6f`, a `BUFx8`
and a `BUFx4`, and OpenSTA then gives the worst transition on `sel` as
417.77 ps in the slow scenes and 181.99 ps in the fast ones, against 1592.22
and 709.42 ps at the start, with every hold slack unchanged. The plan
predicts 328.46 and 144.62 ps at the port, 21.4% and 20.5% below OpenSTA,
which is the side that hides a slew violation. In `port_driver_split` the
plan takes the same first two splits, leaves 13 loads on `sel` and predicts
763.42 ps at the port in the slow scenes and 333.96 ps in the fast ones,
where OpenSTA gives 639.05 and 282.11 ps (19.5% and 18.4% high). These
figures are printed by a ctest run of the tests on a RelWithDebInfo build of
the engine of commit 5fe43d6.

The engine of commit 79d7786, whose prediction keeps a port's transition
after a split, splits neither net, and both tests fail on the split. With
the stop at pins that have no slack taken out of the engine of commit
5fe43d6, the plan of `constant_net_split` refuses splits for slow hold at
`ff_m0/D` (-129.41 and -185.06 ps against 0) and the test fails there too.
Both were run by hand with `ECO_ENGINE` naming a RelWithDebInfo build of
each engine.

The plan of `port_driver_split` stops after two splits because 14 further
candidates are refused for slow hold at `ff_m0/D` in `func.slow` (-22.87 to
-68.30 ps against 0), and the test prints these refusals. A re-time by hand
of `constant_net_split`'s third split on this case, with the same procedure
as the test, keeps `ff_m0/D` at 58.25 ps of slow hold, set by the path
through `B`, and leaves the worst path through `sel` 204.07 ps. The refused
loss is therefore carried by no path. The test does not judge it.

## Clock-arrival cases

The `clock_` cases time a propagated clock through a small tree of buffers
with a 10 ps input transition at the clock port. Each launching register
sits with one or two other sinks on a leaf net of 12 fF, so its leaf buffer
adds about 46 ps at the slow corner, and the capturing registers sit on a
lightly loaded RVT leaf buffer of a branch of their own. In every case but
`clock_tap_launch` and `clock_tap_mux` that branch hangs from a second clock
port (`clkq`) of the same period, so the capturing leaf lies in another tree,
as it does in `clock_tap_mux`, whose launching leaves lie under the roots
`clk_phy` and `clk_mux`.
The specification leaves open whether a net that feeds only buffers counts
as a leaf net for a tap at a sink's own level. The harness reads a leaf net
as one whose loads are all sinks, and the separate tree keeps the refusal
cases clear of either reading. Every data cell is
SLVT and `sites.tsv` lists no free site, except in `clock_delay_slew`, so no
data-path move, upsizing or `clock_delay` can help, and the capturing leaf
has neither a slower Vt nor a sibling leaf. The one clock move that each case
is about is therefore the only one left, and each test first shows in
OpenSTA that the move would gain at least 5 ps at its endpoint in both slow
scenes.

`clock.tsv` is written from OpenSTA's propagated clock. A pin is on the
clock network when a clock reaches it and it leads to a register's clock
pin, so a clock that reaches a data pin through logic (`g_ck` in
`pin_swap_protected`) adds no rows. The arrivals are those of the paths whose
clock edge is the rising one, taken from each path's tag, so an inverting
tree would be read right too. A root is found by walking up through cells
of one signal input and one output. The case must list every net of the
network in `clock_nets`, or the build stops. The clocks of the older cases
are ideal, so their sinks have arrivals from the clock latencies alone and no
transition.

`max_slew` in `pins.tsv` is the limit of OpenSTA's own slew check, as
`elster-eco export` writes it, so a `set_max_transition` on a clock counts,
and the outputs of the SIMPLE Liberty cells get that library's default of
4000 ps. OpenSTA checks no pin of an ideal clock, so those pins have no
limit (`-`).

In `clock_tap_hold` a hold uncertainty of 24 ps on `ff_h/CLK` in the second
mode leaves the short path from `ff_l` to `ff_h/D` 20.39 ps of fast hold
there and 44.39 ps in func. The tap takes it to -6.46 and 17.54 ps in
OpenSTA, and keeps slow hold at 4.29 ps or more. In `clock_tap_mux` the AO22
mux passes `clk_phy` in func and `clk` in the second mode by case analysis on
`sel` and `sel_n`. In `clock_delay_slew` the capturing register is clocked by
`clkq`, which carries a 16 ps transition limit, and its launching register by
`clkd`, because OpenSTA in this installation applies a limit set on a clock
to its data pins as well and ignores `-clock_path`. The unloaded `QN` of
`ff_q` keeps 15.24 ps. A `BUFx2_ASAP7_75t_SL` driving the 2.52 fF of the
shortest route from the free site (17.13 um at the least capacitance per um
of the layers above M1) gives 19.55 ps at `ff_q/CLK` in the slow scenes. In
`clock_resize_floor` the LVT and SLVT variants of `cb_r` take `ff_c/D` from
0.95 to -11.87 and -20.56 ps in func while lifting the slow TNS over both
modes from -131.08 to -92.66 and -71.16 ps. Every figure of this section is
printed by the tests in `build/unit-clock/unit`.

The harness's common rules hold every slow setup endpoint at or above the
smaller of zero and its start slack, which is stricter than the
`setup_trade_ps` allowance of the specification. No tap here needs the
allowance, because the data input of every moved sink is unconstrained, and
`clock_resize_floor` judges the allowance itself.

## Block tests

The block tests take a routed block from `ECO_TEST_BLOCK`, write bad copies
of it into `build/unit/TEST` and run `elster-eco export` on each. Each must
exit with code 2, name the file and the object, and leave no snapshot in the
output folder. `block_good` exports the unchanged block and checks the form
of its snapshot. Without `ECO_TEST_BLOCK` every block test fails. The
`elster-eco` command is taken from `ECO_COMMAND`, or `bin/elster-eco`.

| test | bad input | object named |
|---|---|---|
| block_missing_corner | no `liberty`, `spef` or `extract` line for the fast corner | `fast` |
| block_missing_mode | the second `sdc` line removed | `mode` |
| block_missing_vt | no `liberty slow SLVT` line | `SLVT` |
| block_def_verilog | one instance removed from a copy of the Verilog | the instance |
| block_unplaced | one instance of a copy of the DEF made `UNPLACED` | the instance |
| block_macro_derate | the fakeram derate lines removed from a copy of the first SDC | `fakeram` |
| block_missing_file | the slow SPEF pointed at a file that does not exist | the file |
| block_bad_trade_negative | `option setup_trade_ps -2` | the block file and `setup_trade_ps` |
| block_bad_trade_text | `option setup_trade_ps five` | the block file and `setup_trade_ps` |
| block_trade_good | none (`option setup_trade_ps 3` is valid and must reach `options.tsv`) | none |
| block_bad_flag | `option clock_moves 2`, `option trace 2` and `option side_slack_offsets 2`, each in a block of its own | the option and its line |
| block_bad_tracks | `option spare_tracks 1.5` | `spare_tracks` and its line |
| block_options_good | none (`option trade_ratio 10` and `option side_slack_offsets 1` are valid, and both values must reach `options.tsv`) | none |
