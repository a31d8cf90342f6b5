# Cone pass swaps without a gain of their own

# Define the test before sourcing the acceptance tests, because their last
# line runs the test named on the command line and this one uses their procs.

# Accepted moves of the cone pass from plan.log, in order, as dicts of
# number, kind, cell, old, new and gain. The pass follows the hold phase.
proc cone_accepts {plan_dir} {
    set log [read_text [file join $plan_dir plan.log]]
    set state before
    set accepts {}
    foreach line [split $log \n] {
        if {$state eq "before" && [regexp {^hold: \S+ s, } $line]} {
            set state cone
        } elseif {$state eq "cone" && [string match "setup cone: *" $line]} {
            set state after
            break
        } elseif {$state eq "cone" && [string match "accept *" $line]} {
            set pattern {^accept (\d+) setup (\S+) target=\S+ cell=(\S+) (\S+)->(\S+) tns_gain=(\S+) }
            if {![regexp $pattern $line -> number kind cell old new gain] || ![string is double -strict $gain]} {
                abort "plan.log: cannot read the cone pass line '$line'"
            }
            lappend accepts [dict create number $number kind $kind cell $cell old $old new $new gain $gain]
        }
    }
    if {$state ne "after"} {
        abort "plan.log has no cone pass after the hold phase"
    }
    return $accepts
}

proc test_cone_enabling_loss {} {
    set case cone_enabling_loss
    set endpoint ff_e/D
    set side_endpoint ff_x/D
    set branch_p {bp1 bp2 bp3}
    set branch_r {br1 br2 br3 br4}
    set lossy bp1

    # check the case: two branches side by side, d and ff_x fixed
    set snapshot [build_snapshot $case]
    set view [load_snapshot $snapshot]
    set slower {}
    foreach cell {ff_a ff_b d g ff_e ff_x} {
        if {[master_vt [dict get $view cell_index $cell master]] ne "SL"} {
            lappend slower $cell
        }
    }
    check {[llength $slower] == 0} "d, g and the registers are SLVT already (others: [expr {[llength $slower] ? $slower : "none"}])"
    set free [llength [dict get $view sites rows]]
    check {$free == 0} "sites.tsv lists no free interval ($free)"
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set side_a [start_slack $view g/A setup $scene]
        set side_b [start_slack $view g/B setup $scene]
        set wns [start_wns $view $scene]
        check {$start < 0 && $start == $wns && $side_a <= $side_b && $side_b - $side_a <= 0.1} \
            "in $scene $endpoint sets the WNS ($start) and g/A is at most 0.1 ps behind g/B ($side_a, $side_b)"
        set side [start_slack $view $side_endpoint setup $scene]
        check {$side < 0 && $side > $wns + 5} "$side_endpoint fails setup in $scene ($side), well above the WNS $wns"
    }

    # check in OpenSTA that the r branch alone gains nothing
    set pairs {}
    foreach cell $branch_r {
        lappend pairs $cell BUFx2_ASAP7_75t_SL
    }
    set dumps [retime_swaps $case branch_r $pairs]
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set alone [dump_slack $dumps $scene $endpoint setup]
        check {[is_number $alone] && $alone <= $start + 0.1} \
            "branch r alone at SLVT leaves $endpoint in $scene at $alone against $start in OpenSTA"
    }

    # check in OpenSTA that bp1 loses slow TNS once branch p is ahead
    set ahead [retime_swaps $case bp2_lvt {bp2 BUFx2_ASAP7_75t_L}]
    set both [retime_swaps $case bp2_bp1_lvt {bp2 BUFx2_ASAP7_75t_L bp1 BUFx2_ASAP7_75t_L}]
    set tns_ahead [dump_slow_tns $view $ahead]
    set tns_both [dump_slow_tns $view $both]
    foreach scene [slow_scenes] {
        note "$side_endpoint setup in $scene: [dump_slack $ahead $scene $side_endpoint setup] with bp2 at LVT, [dump_slack $both $scene $side_endpoint setup] with bp1 as well (OpenSTA)"
    }
    check {$tns_both < $tns_ahead - 0.05} \
        "with bp2 at LVT, bp1 at LVT lowers the slow TNS from [format %.2f $tns_ahead] to [format %.2f $tns_both] ps in OpenSTA"

    # plan and read the cone pass
    set result [plan_built $snapshot $view]
    set plan_dir [dict get $result plan_dir]
    set accepts [cone_accepts $plan_dir]
    foreach accept $accepts {
        note "cone pass: [dict get $accept cell] [dict get $accept old] to [dict get $accept new], own gain [dict get $accept gain] ps"
    }

    # check every branch cell ends faster
    set changed [changed_cells $result [concat $branch_p $branch_r]]
    foreach cell [concat $branch_p $branch_r] {
        set old [dict get $view cell_index $cell master]
        set new [expr {[dict exists $changed $cell] ? [dict get $changed $cell] : $old}]
        check {[faster_vt $old $new]} "$cell is swapped to a faster Vt ($old to $new)"
    }

    # check bp1 is a cone swap with a small loss of its own, after the gains
    set position -1
    set lossy_accepts {}
    foreach accept $accepts {
        incr position
        if {[dict get $accept cell] eq $lossy} {
            lappend lossy_accepts $position
        }
    }
    if {[check {[llength $lossy_accepts] == 1} "the cone pass accepts one move of $lossy ([llength $lossy_accepts])"]} {
        set position [lindex $lossy_accepts 0]
        set accept [lindex $accepts $position]
        set gain [dict get $accept gain]
        check {[dict get $accept kind] eq "vt_swap" && [faster_vt [dict get $accept old] [dict get $accept new]]} \
            "the move of $lossy is a swap to a faster Vt ([dict get $accept kind] [dict get $accept old] to [dict get $accept new])"
        check {$gain < 0 && $gain > -1} "$lossy shows a small slow TNS loss of its own in the plan ($gain ps)"
        set later {}
        foreach other [lrange $accepts $position+1 end] {
            if {[dict get $other gain] >= 1} {
                lappend later [dict get $other cell]
            }
        }
        check {[llength $later] == 0} "no move that gains 1 ps comes after $lossy ([expr {[llength $later] ? $later : "none"}])"
    }

    # re-time the plan in OpenSTA
    set dumps [retime_plan $case [file join $plan_dir changes.tcl] 0]
    set start_tns 0.0
    foreach scene [slow_scenes] {
        dict for {pin record} [dict get $view pin_index] {
            set slack [dict get $record setup_slack.$scene]
            if {[dict get $record endpoint] && [is_number $slack] && $slack < 0} {
                set start_tns [expr {$start_tns + $slack}]
            }
        }
    }
    set planned_tns [dump_slow_tns $view $dumps]
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set predicted [predicted_after [dict get $result predicted] $endpoint setup $scene]
        note "$endpoint setup in $scene: start $start, predicted $predicted, OpenSTA [dump_slack $dumps $scene $endpoint setup]"
    }
    check {$planned_tns > $start_tns + 1} \
        "the plan raises the slow TNS in OpenSTA ([format %.2f $start_tns] to [format %.2f $planned_tns] ps)"
    set guard [option_value $view hold_guard_ps]
    foreach scene [fast_scenes] {
        foreach pin [list $endpoint $side_endpoint] {
            set hold [dump_slack $dumps $scene $pin hold]
            check {[is_number $hold] && $hold >= $guard} "$pin fast hold in $scene stays at or above the guard in OpenSTA ($hold)"
        }
    }
    check_wns_floor $view $dumps

    # re-time the plan without bp1 in OpenSTA
    if {[dict exists $changed $lossy]} {
        set pairs [dict remove $changed $lossy]
        set without [dump_slow_tns $view [retime_swaps $case without_$lossy $pairs]]
        check {$planned_tns > $without + 1} \
            "$lossy is needed: the plan gives [format %.2f $planned_tns] ps of slow TNS in OpenSTA, and [format %.2f $without] ps without it"
    } else {
        note "the plan is not re-timed without $lossy, since it leaves $lossy unchanged"
    }
}

source [file join [file dirname [info script]] acceptance.tcl]
