Design review
=============

The plan was reviewed before any design work by engineers who had no part in
it and were given only the requirements and the plan. Each finding below came
with a concrete failing case and was checked against the plan and the
installed platform files. The plan was then changed as the fix column says. A
second reading of the plan and the requirements added the findings from P1
onwards. Later changes of the architecture add rows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 10 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - An SRAM address endpoint starts at -40 ps slow setup and -8 ps fast
       hold. Vt swaps take it to -2 ps, then a hold buffer (13 ps fast, about
       30 ps slow) takes it back to -32 ps. A floor of the smaller of start
       slack and zero accepts this, so most setup gains at SRAM inputs are
       given back and the TNS cut ends near 71%.
     - fatal to the TNS bar
     - A hold move spends only positive setup room. Every slow setup endpoint
       stays at or above the smaller of zero and its slack before the move.
       The engine keeps a running slow TNS for each mode.
     - unit test with a shared setup and hold endpoint; memory controller TNS
       per mode before and after the hold step
   * - A2
     - An endpoint at -20 ps hold needs 25 ps with its guard band and has
       45 ps of slow room, so a plain comparison finds no conflict. Two BUFx2
       cost 70 ps at the slow corner, every insertion fails, and the endpoint
       ends as "no legal move" without the side-branch search.
     - serious for the hold bar
     - Each insertion point is judged by the slow-corner cost of the cheapest
       whole-cell insertion that meets the derated fast need, with delay
       cells ranked by slow cost per fast picosecond. The side-branch search
       and the setup speed-up start whenever no point passes.
     - unit test with that slack pair; count of hold-setup conflicts in each
       full-size report, each with its figures
   * - A3
     - A slew buffer creates net n_split and a hold cell is later placed on
       it. The check withdraws the slew buffer, the hold cell stays, and its
       replay fails on a missing net. A hold buffer accepted on room that a
       withdrawn Vt swap made is likewise routed below its bound.
     - serious, fatal to the round
     - Each change records the changes it relies on. A withdrawal takes its
       dependants, and the reduced list is applied and re-timed until a pass
       withdraws nothing.
     - unit test of withdrawal with a dependent pair; replay of every
       delivered change list
   * - A4
     - A hold fix is placed in an ECC XOR tree where every gcell is full on
       M2 and M3. The held route cannot reach its pins, the retry fails, and
       the round keeps an open. DRT-1231 can also stop the router with no
       markers. Nothing was re-timed after the last round.
     - fatal to legality
     - Sites need spare M2 and M3 tracks in their gcell and its neighbours. A
       change whose nets still fail, or that stops the router, is withdrawn
       with its dependants and its nets' wiring restored. Every round is
       re-timed after its route, and the best round is delivered.
     - reduced-block case with a fix forced into a full region; signoff
       routing check on every delivered block
   * - A5
     - A setup fix upsizes a launch flop whose right neighbour abuts, so it
       grows left by one site. Its origin moves 54 nm, the CLK pin leaves the
       held clock via, and the flop is unclocked.
     - serious for legality
     - A resized cell keeps its origin and grows only to the right. A cell
       with a pin on a clock or dont-touch net is resized only where that
       pin's shape stays where it was.
     - unit test on a site map with a gap on the left only; frozen and
       routing checks at full size
   * - A6
     - The fakeram7 macros have only a typical view (0.7 V, 218 ps clock to
       output, 50 ps hold), used at both corners. With 5% derates signoff's
       SDC check fails every result, and the start is about 11 ps optimistic
       on every SRAM read path.
     - serious, voids the start
     - Every SDC of the memory controller puts 10% early and late derates on
       the fakeram7 cells before the start is built. The load step refuses a
       single-view cell with less.
     - signoff SDC check on the start; a load test with the derate removed
   * - A7
     - The run-time budget left out the check step and priced a plain ECO
       detailed route at 5 minutes, where about 9 minutes at 45,000 cells,
       and 15 to 25 with a DRT-1231 restart, were seen. Three rounds came to
       108 to 168 minutes.
     - minor (an aim)
     - One OpenROAD session per round for load, export, the engine calls,
       the check loop and the re-time. Held routing of edited nets only, with
       the plain route as a fallback.
     - measured step times in each full-size run record
   * - A8
     - CI was planned at 20 minutes, but the reduced block through the stock
       flow, the tool, the measure and planted faults that each rerun a flow
       came to 26 to 50 minutes.
     - serious for CI
     - No planted fault needs a second stock-flow run. Engine faults are
       caught by the unit tests, Tcl faults by a rerun of the tool on the
       reduced start already built, and the constraint fault by signoff's
       early SDC check. The reduced block stays at 3,000 to 5,000 cells.
     - CI time printed by the CI script
   * - P1
     - Round 1 accepts buffers eco_1 and eco_2, and the router stops on
       eco_2, so the route step withdraws it. The round's change list still
       inserts eco_2. Round 2 resizes eco_1 and is delivered. Sourcing round
       2's list on the start fails, and sourcing both inserts eco_2, which is
       not in the judged netlist, while every bar passes.
     - serious, the main output is wrong
     - Each round's list is rewritten after its route without withdrawn
       changes. The delivered list holds every round up to the delivered one
       as one file, and the judge replays it on the start and compares
       netlist and placement.
     - replay comparison in the CI run of the reduced block and in every
       full-size judge run
   * - P2
     - Endpoint A starts at -40 ps and B at -10 ps. Move 1 brings A to 0, so
       TNS is -10 ps. Move 2 upsizes a gate on B's path and loads a driver
       shared with A, so B reaches 0 and A falls to -35 ps. Each endpoint is
       above its own start floor, so the move passes, and the cut drops from
       80% to 30%.
     - serious for the TNS bar
     - A setup move must also raise the predicted slow-corner TNS summed over
       both modes.
     - unit test with that pair of endpoints
   * - P3
     - An SRAM read path holds 58 ps of fast hold and 0 ps of slow hold,
       because the macro's single view gives the same clock to output at both
       corners. A setup move swaps a shared gate to SLVT and slow hold falls
       to -10 ps, a violation that a no-edit rerun does not have. Fast-corner
       setup is unguarded in the same way.
     - serious for the other-violations bar
     - In every scene a move may not take slow-corner hold or fast-corner
       setup below the smaller of zero and its start slack. The check loop
       applies the same bounds.
     - unit test with that slack set
   * - P4
     - A read of address A with tag 3 has crossed to the PHY side when the
       core alone is reset. After reset the host reads address B and tag 3
       is used again. The PHY side returns A's data with tag 3, and the
       reorder buffer delivers it as B's data. ECC passes, because the word
       is valid.
     - serious for the test block's function
     - A reset of either the core or the PHY domain flushes both FIFOs. Read
       tags carry an epoch bit that the core flips at each of its resets, and
       a return with a stale epoch is discarded. Host ready stays low while
       the core is in reset and until every outstanding read has returned or
       been discarded.
     - memory controller smoke test, core-only reset with a read in flight;
       the message model of the scheduler's ordering
   * - E1
     - The prediction by arrival (slack per edge and the arrival of each
       pin's worst path in the snapshot) was reviewed as a change of the
       architecture. Endpoint ff_e/D on clka is fed by an AND gate whose
       other input carries only a path of a second clock. OpenSTA keeps that
       path's arrival unshifted (229.8 ps against 995.6 ps), so the arrival
       walk places the second input far below the worst way and credits the
       whole gain of two swaps: +0.754 ps predicted, -17.800 ps in OpenSTA.
       Taking the higher of the walk and the slack bound overrides the bound,
       which had seen the limit, and the check loop does not see it.
     - serious where paths of two clocks meet; the full-size 1,040 ps trial
       has such inputs only on cells with positive setup slack
     - Export the latest arrival over all of a pin's paths as well, and let
       the walk lift a pin above the bound only where the two agree. Not yet
       made.
     - unit case two_clock_side, a listed miss until the fix is made
   * - E2
     - A NAND's side input is ranked by an NLDM estimate at the pin's worst
       transition (233.1 ps) where the listed path has 168.1 ps, so the
       estimate is 4.5 ps high, over the 1 ps plus 10% margin, and a side
       input 4.0 ps below the worst way is taken as further down. The plan
       predicts -1.428 ps and OpenSTA gives -6.653 ps.
     - minor; on the 1,040 ps trial the largest such error is about 1.3 ps
     - Estimate the reference way at the listed path's own transition and
       the side ways at the pin's worst. Not yet made.
     - not yet covered
   * - E3
     - An endpoint that the bound lowers but the walk does not reach keeps
       its old slack on commit, and that stale value is the floor of the
       next candidate's bound. Four hold moves in a row were each judged on
       +5.406 ps of setup room at ff_e/D, and OpenSTA after them gives
       -10.919 ps, a slow setup violation made by hold moves.
     - serious for the rule that a hold move spends only positive setup room;
       the check loop withdraws such moves when its re-time is exact, at the
       cost of a pass
     - Commit the bound where the walk did not reach an endpoint, as the
       prediction already did.
     - the reduced start's three-round run (same result, -2,039.1 ps); a
       unit case with that hold sequence is still needed
   * - E4
     - No test exercises the edge slack or arrival columns, and the reader's
       refusals of them (worst slack not the lower edge, an arrival without
       its edge slack) are never seen to fail in the project's tests.
     - minor, a check that is not seen to fail
     - The unit harness writes both column sets for a case that asks for
       them, and eight bad-snapshot cases refuse broken columns.
     - unit cases bad_edge_worst to bad_arrival_scene_missing,
       edge_setup_swap and arrival_side_gain
   * - E5
     - The cone pass, the setup trade allowance and slow-corner hold judged
       through the fast corner were reviewed as a change of the
       architecture. Seven cells on a violating slow path also carry a short
       path into ff_e/D whose fast hold is 15.50 ps, while the endpoint's
       worst fast hold (6.47 ps) comes from another path. Each swap alone
       shortens the short path by 2.9 to 4.8 ps, less than the 9.03 ps gap,
       so each is predicted at no loss, nothing is summed and no bound is
       recorded. Together they take ff_e/D to -7.63 ps fast hold in OpenSTA,
       and the check withdraws nothing.
     - serious; fatal to the hold bar in the last round, where no later
       round's hold phase runs
     - In part. A swap without a gain of its own is taken only on a cell
       whose pins have at least 30 ps of fast hold above the guard, room for
       about six such swaps on one short path; on the full-size start 436 of
       the 8,897 cells on violating paths have less. Summing path losses
       rather than endpoint slack changes is not yet made.
     - unit case cone_hold_budget, a listed miss (two swaps with a gain of
       their own); the review's seven-cell case is not yet a unit case
   * - E6
     - A swap that gains nothing alone is taken even where its prediction
       loses TNS, and its setup losses are not summed. Four INVx8 swaps that
       share a weak driver, whose side-by-side partners cannot be swapped,
       lose 13.68 ps of slow TNS in OpenSTA with no endpoint gaining. Where
       the walk stops at safe slack no bound is recorded, so the check keeps
       eight upstream swaps that take q_o from +0.50 to -2.87 ps.
     - serious for the TNS bar
     - Open. Judge the swaps into one reconvergent gate as a group and take
       the group only if its joint prediction raises TNS. On the full-size
       start the swaps gain jointly: without them OpenSTA gives func.slow
       TNS -6,470.8 ps, with them -4,677.3 ps.
     - not yet covered
   * - E7
     - At ff_e/D the fast corner binds on one path (6.50 ps) and the slow
       corner on another (+4.00 ps), with the capture clock 106.88 ps later
       at the slow corner. A swap on the slow-binding path leaves fast hold
       unchanged, so the estimate keeps 4.00 ps, but OpenSTA gives -7.48 ps.
       The factor of three also fails per arc: INVx4/A fall RVT to LVT costs
       7.29 ps at SS against 2.16 ps at FF (3.37 times) with slow
       transitions twice the fast ones. The check then withdraws every change
       with a slow-hold bound there, 16 of them.
     - serious where the slow corner binds hold at the start
     - A move that lowers the slow prediction and leaves fast hold where it
       was is judged by the slow prediction alone, and otherwise the ratio
       is the larger of three and the move's own slow loss over its fast
       loss at the endpoint. The check keeps re-timing slow hold against
       every recorded bound.
     - unit case slow_hold_binding, a swap on the slow-binding path that
       OpenSTA takes to -7.64 ps slow hold, which the engine before the fix
       made (-8.09 ps predicted) and now refuses
   * - E8
     - Four BUFx3 resizes each fit an unspent area budget of 0.04 um2 when
       judged, and the cone took all four (0.06 um2).
     - serious for the area bar where the cone resizes
     - The cone checks the budget again when it takes a move.
     - review case; not yet a unit case
   * - E9
     - The setup phase refused a swap for the TNS rule, and the cone, which
       waives that rule, refused it again from the cache of refusals.
     - minor
     - The cone clears the cache before it judges.
     - unit case cone_parallel
   * - E10
     - The plan's report rows come from the predicted state after the cone,
       which is far below the block: the full-size round-one plan reported
       390 SRAM pins per scene as hold violations (-55.22 ps) that OpenSTA
       shows at +20.36 ps or more, with reason no_legal_move.
     - serious for the report, whose reasons must be true
     - The plan's hold rows after a cone pass come from the state at the
       start of the pass plus each accepted move's own predicted change,
       which is how the pass budgets hold. Setup rows keep the committed
       state, because summed gains of moves on one fan-in overstate what
       they give together (unit case cone_enabling_loss lost a true row that
       way). The delivered report takes its rows from the routed re-time, so
       only its reasons come from the plan.
     - unit case cone_report_rows (every row a violation in OpenSTA, every
       OpenSTA violation a row; its cone does not pile up as far as the
       full-size plan did, so it does not tell the two engines apart); the
       judge's check of the delivered report against the measure
   * - E11
     - The full-size round-one plan took 8 minutes 27 s and 7.3 GB, 314 s of
       it in the cone pass, against the plan's 2 minutes for the engine.
     - minor, run time is an aim
     - Open.
     - full-size run record
   * - E12
     - Keeping a routed round's Vt swaps alone when the round loses in its
       ECO route was reviewed as a change of the architecture. Endpoint E
       has +3 ps fast hold and a 5 ps guard. A delay chain D takes it to
       +15 ps, cone swap S1 to +9 ps (recorded as depending on D) and cone
       swap S2 to +5 ps. S2 was judged on the state before S1, so at its
       accept its own prediction (+11 ps) lies above the state (+9 ps) and
       no dependency on D is recorded. Leaving out D and S1 keeps S2 and
       takes E to -1 ps, with no check to see it.
     - serious for the hold bar
     - The kept swaps go through their own check loop with their bounds,
       which withdraws S2. Every other kind of change is left out with the
       hold swaps it relied on and all their dependants. A cone move also
       depends on every change that made fast hold room at an endpoint
       where the move loses hold, so S2 depends on D.
     - run of the driver on the reduced start with the swaps alone forced
       in round 2 (runs/memctl-small-unrouted); tool test unrouted; the
       review's case is not yet a unit case
   * - E13
     - In the same review: the swaps alone were tried only when the routed
       round was no better than its input, so a round whose route lost
       240 ps against a planned 243 ps would be kept routed. A violation
       whose change was left out had no report row and was given
       ``not_realised`` with no detail, and a failed session left no word
       in the report.
     - moderate for the TNS bar, serious for the report
     - The swaps alone are also tried when the routed slow TNS lies below
       the round's last check pass by more than 1% of the start's slow TNS,
       and the better of the two is kept. Each left-out change gets a ``not_realised`` row that
       names it, and ``report.txt`` gives the routed round's bars, its step
       times and any failed session. Two sessions built differently time
       the same block up to 0.09 ps apart, which can decide a near tie.
     - tool test unrouted; report of the forced run
   * - E14
     - A resize of a cell in orientation FN or S with free sites on its
       right: ``replace_cell`` keeps the origin of the master's frame, which
       is the cell's right edge, so the cell grows left over sites the
       engine never reserved. With a neighbour abutting on the left the
       apply layer withdraws it as an overlap, and over free sites or fill
       the lower-left corner moves and the judge's frozen check fails. A
       left shift of a resized start cell, tried on the reduced start, fails
       the frozen check in the same way.
     - serious for legality, latent (no logic cell of either start has these
       orientations)
     - Such a resize is followed by a ``place_inst`` that puts the
       lower-left corner back. No start cell is shifted or pushed aside.
     - unit cases mirrored_resize, left_room_only, split_room and
       held_left_room
   * - E15
     - The like-pin swap was reviewed as a change of the architecture. A
       swap's commands named the snapshot's nets, and OpenROAD's
       ``disconnect_pin`` ignores the net it is given. A NAND3 whose A and B
       were swapped and then swapped again on A and C was written as
       NAND3(``q2``, ``e_c``, ``e_c``), dropping ``q1``. A swap on a pin that
       a hold chain had moved to a new net put the short path back on the
       undelayed net (fast hold -10.39 ps at the start, -7.64 ps as written,
       +5.91 ps as intended), with no bound for the check to break. Neither
       was caught before the judge's frozen and equivalence checks.
     - fatal to the logic
     - A swap is made only on a cell, pins and nets that no earlier change
       of the round touched, and its pins are not moved later in the round.
       The apply layer refuses a ``disconnect_pin`` whose pin is not on the
       named net and a ``connect_pin`` whose pin is on a net already.
     - unit cases pin_swap_setup, pin_swap_hold, pin_swap_unlike,
       pin_swap_protected and the harness's like-pin rule; tool test
       pin_swap
   * - E16
     - In the same review: a swap was predicted with both nets' SPEF wires
       kept, but both nets are rerouted. Like-pin delay differences of the
       ASAP7 cells are 0.1 to 5 ps at the slow corner, while a small driver
       moves 3 to 13 ps per fF, so the 1.2 fF spread between the check's
       estimate and SPEF can be larger than a swap's gain. A swap also made
       every later change on either of its nets depend on it, and a
       ``^`` in a Liberty function was read with AND binding tighter than
       XOR, the reverse of OpenSTA.
     - serious for the TNS bar, minor for the rest
     - A swap must gain at least 5 ps of slow TNS over both modes in the
       cone pass, and trades only nets of at most two loads and 3 fF of
       wire, after a swap at full size rerouted a net of three loads from
       7.0 to 11.3 fF. It owns its cell and pins, not its nets. XOR binds
       tighter than AND. Open: the prediction still keeps the SPEF wires, and an
       SDC constraint that names an instance pin (a false path through it,
       case analysis) would follow the pin, not the signal, because the
       snapshot does not mark such pins.
     - runs/memctl-pinswap; unit cases above
   * - E17
     - Review of the repeater and own-clone candidates and their wire
       bounds. A ``BUFx2`` 100 um from its single load, with free sites only
       19 um behind it, got a ``BUFx6f`` repeater predicted at +7.8 ps per
       mode, because the step from the old driver to the new one was priced
       as driving the moved pin alone. OpenSTA gives +2.3 ps with the step at
       the old route's RC and -4.7 ps with it on M2. A driver that keeps an
       output port lost the port's 2 fF of SDC load in the star estimate, so
       a clone was predicted to fix the port at +0.9 ps where OpenSTA gives
       -9.9 ps. A beside-driver repeater on a detoured net claimed the
       detour back (+50.0 ps predicted, +23.0 ps in OpenSTA). An own clone
       reroutes its input nets whole, 72 of 132 candidate stages at full size
       have one over the like-pin swap limit, and a round-three repeater on
       the full-size snapshot predicted at 1.7 ps pulled about 1,200 cells
       into the cone pass, which then took 85 moves against 168.
     - serious for the TNS bar and the starting-WNS bar
     - The step drives the whole old wire, star estimates are stretched by
       the old net's detour, a net with an output port keeps the old load
       rule, a repeater or own clone must gain 5 ps of slow TNS, and an own
       clone is SLVT with input nets no longer than a like-pin swap's. A
       moved load's old wire delay, where no listed path gives it, is
       bounded by the snapshot's arrivals (above in a hold scene, below in
       a setup scene), because the lumped net RC refused these moves for
       hold on long nets (a clone of ``place9795`` predicted at -63.5 ps
       fast hold from +81.8 ps). Open: the arrival columns are those of each
       pin's worst-slack path, so where a driver carries paths of several
       launch clocks the hold-scene bound can fall below the real wire
       delay, and a clone's own input stub is not timed (2.1 ps at 19 um).
     - unit cases repeat_single, repeat_shared, repeat_short,
       repeat_no_room and repeat_arrival_bound; runs/memctl-repeat and
       runs/memctl-repeat-arrival
   * - E18
     - A hand-written snapshot whose paths list only driver pins, as the unit
       harness writes them, gives the setup phase the next cell's output pin
       as a stage's next pin, so a repeater or own clone for a critical load
       that is not the endpoint is refused as not predicted, and the setup
       split that should leave the next pin on the driver can move it.
     - minor (the export lists every pin of a path)
     - None yet. The repeater cases end their critical paths at a register
       input.
     - unit case repeat_shared
   * - E19
     - Review of the trade exception (``trade_ratio``). A traded endpoint
       goes below the floor that every earlier move there recorded as its
       bound, and the trade's own bound is its predicted value, so the check
       withdraws the trade and each earlier move at that endpoint. In a
       hand-written case (an INVx1 upsized on each of two branches, a side
       endpoint 1.9 ps below its floor after the second) the round ended at
       the starting -157.36 ps of slow TNS, against -142.56 ps without the
       exception. The check compares bounds only, so a trade whose gain does
       not appear is kept, and the cone pass still sums losses against the
       floors, so it refuses every trading resize or swap.
     - serious for the TNS bar
     - The exception is off by default (``trade_ratio`` 0). Open: lower
       earlier bounds at a traded endpoint to the trade's, give the trade's
       own bound room, and judge a trade's gain in the check.
     - unit case setup_trade; runs/memctl-trade-offset
   * - E20
     - Review of the confirmed side offsets (``side_slack_offsets``). A
       fan-in's slack measures its arrival's distance only where every path
       through it has the same required time. With a false path from one
       launch register the rise slacks of two fan-ins differed by 169.4 ps
       while their arrivals differed by 12.2 ps, so the confirmation then
       rests on the bare estimate without its margin. No wrong prediction
       was shown in three variants of the case. At full size the option
       changed ten setup-phase moves of round one, and one of them starved
       the cone pass (known issue 27).
     - serious for the TNS bar at full size, none shown for the rest
     - The option is off by default. Open: confirm only between fan-ins of
       one clock pair without exceptions, and stop the cone pass from
       stalling on one endpoint's hold.
     - unit case side_offset_confirmed; runs/memctl-trade-offset
   * - E21
     - Review of the clock-arrival moves, on a hand-built tree timed in
       OpenSTA. A ``clock_tap`` moves register R to a sibling leaf, +4.50 ps
       late and +3.33 ps early at the slow corner but -0.49 and -0.73 ps at
       the fast one. The slow-hold rule takes the better of the slow
       prediction (-1.18 ps) and the start less three times the fast loss
       (+4.79 ps), accepts the move, and keeps no bound. OpenSTA gives
       -8.02 ps slow hold at R/D.
     - fatal to the slow-hold bar
     - A clock move's slow-corner hold is judged by the slow prediction alone.
     - none yet; the rule is in the engine's acceptance code
   * - E22
     - The moved sink's own setup and hold times are looked up at its old
       clock transition. In the E21 move the clock slew goes from 51.7 to
       78.2 ps and the hold time rises by 6.85 ps at the slow corner.
     - serious
     - Open. The engine guide lists it among the effects not modelled.
     - none yet
   * - E23
     - Lost common-path credit between a moved sink and its old leaf's other
       sinks, with the branch resistance of the new net left out: a tap up
       one level leaves the old leaf-mate's fast hold predicted at +5.5 ps,
       at the guard, where OpenSTA gives -0.07 ps.
     - serious for the hold bar
     - The credit change is charged to the moved sink's hold and captured
       setup. The branch resistance on the other sinks below the new net
       is open.
     - none yet
   * - E24
     - The check re-times edited clock nets on the rc estimate, which moves
       the skew between two leaves by 10.35 ps at the fast corner in the
       case; on the full-size result the estimate on 40 clock nets took
       448.8 ps off the slow TNS (runs/memctl-clock-bound).
     - serious for the check loop
     - Open. The route step extracts and re-times every round, and the best
       round by the bar table is delivered.
     - runs/memctl-clock-bound
   * - E25
     - A tap one level up reroutes the whole net above the leaves, so every
       sink below it moves; with a 30% longer branch the untouched R/D went
       from +3.32 to -6.51 ps slow hold.
     - serious
     - Open. The post-route re-time and the best-round choice catch it; taps
       to an earlier sibling leaf avoid it.
     - full-size run of the clock moves
   * - E26
     - Signoff's clock checks (clock-pin transition at the typical corner,
       the port-register arrival window) are outside the rules. A BUFx2
       ``clock_delay`` in front of an SRAM clock pin gives 90.5 ps at the
       typical corner.
     - serious for a ``clock_delay``
     - ``clock_delay`` is not built. A tap keeps the parent net's transition
       (48.7 ps at the slow corner on the full-size probe).
     - runs/memctl-clock-bound
   * - E27
     - Clock moves judged on the predicted state after the cone pass, which
       is far more pessimistic than the timer.
     - serious for the TNS bar
     - The clock pass runs after the setup moves and before the hold step
       and the cone pass.
     - engine guide, section Clock-arrival moves
   * - E28
     - With the frozen check's clock_tree item dropped, a forbidden edit of
       the tree (a root buffer resized, a sink tapped onto the root net)
       passes frozen, placement and equiv.
     - serious for legality judging
     - Open: keep clock_tree with an exception list made from the delivered
       clock moves. The engine never names a root net or the mux (unit case
       clock_tap_mux).
     - unit cases clock_tap_mux, clock_tap_dont_touch
   * - E29
     - A ``clock_delay`` on a sink followed by a ``clock_tap`` of it
       disconnects the pin from a net it is no longer on, and the list does
       not apply.
     - minor
     - Each sink takes one clock move a round.
     - engine guide, section Clock-arrival moves
   * - E30
     - ``clock_resize`` is listed in the plan and the specification but no
       candidate rule makes it.
     - minor
     - Open: not built (engine guide, Limits of the current engine).
     - unit case clock_resize_floor (a refusal only)
   * - M1
     - The reset scheme of the memory controller (Memory controller test block,
       sections Resets and Clock-domain crossings) was reviewed as a change of
       the architecture. A core reset alone, with the PHY side clock at 0.29 ns
       and the core clock at 1 ns, holds ``core_rst_n`` low from 136.70 to
       139.70 ns, 0.10 ns after the core edge at 139.60 ns, and the core clock
       rises next at 140.60 and 141.60 ns. The PHY side's copy of the reset
       (``phy_seen_core_n``) is low from 137.11 to 140.59 ns, so it releases 3
       PHY cycles after the reset input, before the core's first edge. ``hold``
       in the core's ``memctl_link_reset`` is forced set until ``core_reset_n``
       releases at 141.60 ns, and it can then clear only on a copy sampled at
       140.60 ns or later, which is already released. ``link_reset_n`` and
       ``host_cmd_ready`` stay low for ever (2,000 core cycles seen). A 0.1 ns
       pulse from 188.37 ns fails the same way, because its copy is low from
       188.73 to 189.60 ns, between the core edges at 188.60 and 189.60 ns. The
       short pulse fails at any PHY period below half the core's, a long one
       below a third, and power-on is the long case when ``core_rst_n`` is
       released within about 0.13 ns after a core edge.
     - fatal to the test block's function (the host port stays closed after a
       core reset alone or at power-on)
     - Each side's catcher takes the far end's hold in place of the far reset
       input. The hold is set by the far domain's synchronized reset and
       clears only when the far end's exchange of M2 is done, so the copy
       stays asserted until the far end has seen it, at any clock ratio. The
       same holds in the other direction.
     - bench traffic run at a PHY period of 0.29 ns: quiet core resets of 3
       cycles and of 0.1 ns released at ten phases of the core clock, each of
       which must open the host port again within 50 core cycles
   * - M2
     - Two core resets, with the PHY side clock at 1.4 ns and the core clock at
       1 ns. The first holds ``core_rst_n`` low from 113.83 to 116.83 ns, and
       the PHY side's catcher of it releases at 118.67 ns. The second is 0.1 ns
       long from 120.17 ns, less than one PHY cycle before the PHY side's copy
       of the first releases, so that copy releases at 121.47 ns for one PHY
       cycle and asserts again at 122.87 ns. The core's acknowledge
       synchronizer still shows the first copy, so ``hold`` clears and the core
       end leaves reset at 122.60 ns, before the PHY side's copy of the second
       reset asserts. At 122.87 ns the PHY end pushes a read return in the same
       edge that resets it again, so bit 0 of the return FIFO's Gray write
       pointer pulses high for the delay of the link reset path while the core
       end samples it. If the first stage takes the pulse, the core's read
       pointer runs ahead of the PHY side's write pointer and the core pops
       stale returns until the next reset.
     - minor, latent (needs the pulse to be sampled, and only at PHY periods
       above the core's), but the release rule of the section Resets does not
       hold
     - Each end leaves reset only after a four-phase exchange that belongs to
       its latest reset (Memory controller test block, section Resets). The
       reset clears the end's request; the end waits for the far reply low,
       raises the request and leaves reset on the reply. The far domain raises
       its reply only while its copy of the end's hold and the synchronizer
       stage before that copy are both asserted, and the hold stays set
       through the exchange, so a far copy asserted by an earlier reset never
       counts and no release of it can come out after the end has left reset.
     - the bench's FIFO end rule, judged in every run: each end leaves reset
       only after the far copy of its latest reset has asserted, and that copy
       never asserts while the end is out of reset; runs core_reset_pairs and
       phy_reset_pairs (161 pairs each) in both benches and the drop's. On the
       RTL of 52eed57 the rule failed in 6 of 161 core pairs and in 3 PHY
       pairs, where the pointer pulse has no width in simulation
   * - M3
     - The read-modify-write drop's starvation rule (Memory controller test
       block, section Partial writes, and rule 17 of Memory controller
       ordering) was reviewed as a change of the architecture. With the core
       and PHY side clocks at 1 ns, ``STARVE_LIMIT`` 8 and a read latency of 2
       PHY cycles, the host sends back to back a read of bank 0 row 0, a read
       of bank 1 row 5, partial writes W1 and W2 to one word of bank 0 row 0, a
       read H of bank 1 row 9 and reads of bank 1 row 5 on new columns. After
       W1's read, H is the oldest ready command, and 5 row hits pass it. W1's
       data returns, W1 becomes the oldest ready command and its write-back
       restarts the count, then W2 (no longer blocked) does the same with its
       read. 6 more row hits pass H, W2's write-back restarts the count again,
       and 8 more pass it before H's precharge, activate and read. From the
       time H first became the oldest ready command, its read has 22 picks for
       other commands ahead of it, 19 of them for younger row hits, against
       ``STARVE_LIMIT`` + 3 = 11. Each older partial write to one word adds up
       to ``STARVE_LIMIT`` more.
     - moderate, the stated bound does not hold (no command is lost, and every
       command is still issued)
     - The bound is now stated for the time a command stays the oldest ready
       command, with up to ``STARVE_LIMIT`` + 3 picks more for each older
       partial write to one word that becomes ready meanwhile (specification,
       Partial writes; rule 17 of Memory controller ordering). The RTL is
       unchanged. The model's ghost count checks the bound as now stated.
     - not covered (the bench counts passes only against the oldest accepted
       command and not while it waits for its data, and the model has two
       window entries); seen in a Verilator 5.046 simulation of the drop's RTL
       of 68a17b2, not kept
   * - M4
     - No flip-flop of a running domain samples a value that another domain's
       reset changes asynchronously. Worked through: each catcher and its
       ``sync_ff`` pair, the acknowledge synchronizers, the three handshakes'
       request synchronizers and two-sample holders, the epoch and ``phy_up``,
       and the FIFO pointers. A pointer that the near end clears at its own
       reset is first taken on the far end's first or second edge and reaches
       the third stage's output on its third or fourth, while the far end's
       copy of that reset asserts on its second or third edge. In the worst
       pairing (pointer taken on the first edge, copy on the second) the far
       end is in reset before an edge samples the third stage. ``link_reset_n``
       combines two flip-flops of its own domain and can pulse high only while
       it should stay low, with no clock edge in the pulse.
     - none found
     - none needed
     - reset-domain check on the three tops (Memory controller test block,
       section Reset-domain check)
   * - M5
     - A copy that a reset of the sender cuts short is never taken
       half-changed. Worked through: a register bus reset at each take edge of
       a ``CORE_CONFIG`` or ``PHY_TIMING`` copy and a core reset at each take
       edge of a status copy, with the register bus clock 1.3 and 9 times the
       core's. The sender's registers change once, asynchronously, and change
       again more than one receiving cycle later at the earliest (a register
       write needs the register file out of reset, and the core's first
       snapshot after its reset equals the reset value), so at most one sample
       in a row is mixed and two agreeing samples are whole. A register bus
       reset that leaves the far acknowledge high cannot start a new copy
       early, because the register file's acknowledge and domain-up
       synchronizers leave reset together, and a status read then needs three
       take edges of an acknowledge that the core drops within three core
       cycles.
     - none found
     - none needed
     - bench reg_reset run; metastable mixtures are not simulated
   * - M6
     - After a PHY reset no command leaves before ``PHY_TIMING`` has been
       copied, unless the register bus is in reset. Worked through: a PHY reset
       with the copy request low, high without an acknowledge, and acknowledged
       just before the reset; two PHY resets that the register bus domain
       merges, with and without its one-cycle release between them; a register
       bus reset across, before and after the PHY reset. ``timing_loaded`` and
       ``reg_up`` take their reset values from the PHY side's own reset, and
       the register file sets ``phy_dirty`` for every PHY reset it catches and
       raises a request only while it sees the PHY side up, so a copy always
       follows the last PHY reset. The stress runs of M7 checked every pop.
     - none found
     - none needed
     - bench phy_reset run, its PHY timing rounds
   * - M7
     - A PHY reset alone or a register bus reset alone, in mid-traffic, lets
       traffic resume, and the FIFO ends stay consistent apart from M2. Worked
       through by reasoning and in 200 throwaway stress runs of 40 rounds each
       (PHY periods 0.29, 0.4, 0.57, 1 and 1.4 and register bus periods 1.3 and
       9 times the core's), each round with one to three resets of random
       domains, 0.02 to 10 ns long and overlapping, and checks of FIFO
       occupancy, of the pop rule of M6 and that every read is answered. Every
       round that did not resume was M1. Three rounds counted a read that the
       design no longer held, a miscount of the stress bench when a core reset
       fell in the same time step as an accept. The runs are not kept.
     - none found
     - none needed
     - bench phy_reset and reg_reset runs
   * - M8
     - Every command accepted by the drop is issued. Worked through: the oldest
       valid window entry is never blocked, so it is ready or waits for its own
       data, which comes back because only a reset that also clears the window
       discards a return. Once ready it has no older command to take over the
       count, so it is issued within ``STARVE_LIMIT`` + 3 picks, and the
       entries behind it follow in turn. The M3 sequence with one to four
       partial writes ahead of H, ``STARVE_LIMIT`` 0, 1, 4, 8 and 255 and read
       latencies of 2, 10 and 30 PHY cycles (75 throwaway runs, not kept)
       issued every command and answered every read.
     - none found
     - none needed
     - read-modify-write model's liveness property; bench starvation sequences
