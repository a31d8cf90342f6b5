# Edge slack and arrival tests

source [file join [file dirname [info script]] harness.tcl]

# Return the replace_cell commands of some changes as {instance master} pairs.
proc replacements {changes} {
    set result {}
    foreach change $changes {
        foreach command [change_commands $change] {
            if {[lindex $command 0] eq "replace_cell"} {
                lappend result [lrange $command 1 2]
            }
        }
    }
    return $result
}

proc column_value {record column} {
    return [expr {[dict exists $record $column] ? [dict get $record $column] : "no column"}]
}

# Largest difference between a prediction and OpenSTA that still counts as
# the same figure. The swap changes only the capture register's setup table
# and the D pin load, which the engine and OpenSTA look up at the same
# transitions, so what remains is rounding and the driver's effective load.
set retime_tolerance 0.5

proc test_edge_setup_swap {} {
    set endpoint ff_c/D
    set register ff_c

    # check the case: only the rising data edge fails setup
    set snapshot [build_snapshot edge_setup_swap]
    set view [load_snapshot $snapshot]
    check {[check_snapshot_form $snapshot] == 0} "the snapshot with edge columns has the specified form"
    foreach scene [slow_scenes] {
        set record [dict get $view pin_index $endpoint]
        set worst [dict get $record setup_slack.$scene]
        set rise [column_value $record setup_slack_rise.$scene]
        set fall [column_value $record setup_slack_fall.$scene]
        check {[is_number $rise] && [is_number $fall] && $worst < 0 && $rise == $worst && $fall > 10} \
            "$endpoint in $scene fails on the rising edge alone (worst $worst, rise $rise, fall $fall)"
    }

    # plan without the columns, where the falling edge is charged at the pin's worst
    set plain [build_snapshot edge_setup_swap plain/snapshot 0]
    set plain_view [load_snapshot $plain]
    set plain_result [check_plan $plain_view [plan $plain]]
    set plain_swaps [lsearch -all -inline -index 0 [replacements [dict get $plain_result model changes]] $register]
    check {[llength $plain_swaps] == 0} "without edge columns $register is not swapped (swaps: $plain_swaps)"
    check_reported [dict get $plain_result report] $endpoint setup [slow_scenes] $::reasons

    # plan with the columns
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    set swaps [lsearch -all -inline -index 0 [replacements [dict get $model changes]] $register]
    check {[llength $swaps] > 0} "with edge columns $register is swapped ([llength $swaps] swaps)"
    set old [dict get $view cell_index $register master]
    set new [cell_master $model $register]
    set rank {R 0 L 1 SL 2}
    check {[master_size $old] eq [master_size $new] && [dict get $rank [master_vt $new]] > [dict get $rank [master_vt $old]]} \
        "$register moves toward SLVT with its size kept ($old to $new)"

    # re-time the plan in OpenSTA and compare
    set dumps [retime_plan edge_setup_swap [file join $plan_dir changes.tcl]]
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set predicted [predicted_after [dict get $result predicted] $endpoint setup $scene]
        set retimed [lindex [dict get $dumps $scene pins $endpoint] 1]
        note "$endpoint setup in $scene: start $start, predicted $predicted, OpenSTA $retimed"
        check {[is_number $predicted] && $predicted > $start} "$endpoint setup in $scene is predicted as a gain ($start to $predicted)"
        check {[is_number $predicted] && [is_number $retimed] && abs($predicted - $retimed) <= $::retime_tolerance} \
            "$endpoint setup in $scene is predicted within $::retime_tolerance ps of OpenSTA ($predicted against $retimed)"
        check {[is_number $retimed] && $retimed >= 0} "$endpoint setup in $scene is met in OpenSTA after the plan ($retimed)"
        check {[llength [report_rows [dict get $result report] $endpoint setup $scene]] == 0} "$endpoint has no setup row for $scene"
    }
    foreach scene [fast_scenes] {
        set retimed [lindex [dict get $dumps $scene pins $endpoint] 2]
        check {[is_number $retimed] && $retimed >= 0} "$endpoint hold in $scene is met in OpenSTA after the plan ($retimed)"
    }
}

proc test_arrival_side_gain {} {
    set target ff_t/D
    set worse ff_w/D

    # check the case: the side input of g lies on paths to a worse endpoint
    # but arrives well before the way that sets the arrival at g/Y
    set snapshot [build_snapshot arrival_side_gain]
    set view [load_snapshot $snapshot]
    set pins [dict get $view pin_index]
    foreach scene [slow_scenes] {
        set start [dict get $pins $target setup_slack.$scene]
        set side [dict get $pins g/B setup_slack.$scene]
        set lead {}
        foreach edge {rise fall} {
            set main [column_value [dict get $pins g/A] arrival_$edge.$scene]
            set branch [column_value [dict get $pins g/B] arrival_$edge.$scene]
            lappend lead [expr {[is_number $main] && [is_number $branch] ? [format %.2f [expr {$main - $branch}]] : "none"}]
        }
        check {$start < 0 && $side < $start && "none" ni $lead && [tcl::mathfunc::min {*}$lead] >= 20} \
            "in $scene $target fails ($start), g/B has the worse slack $side and arrives $lead ps before g/A"
    }

    # plan with the columns and re-time the plan in OpenSTA
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set dumps [retime_plan arrival_side_gain [file join $plan_dir changes.tcl]]
    foreach scene [slow_scenes] {
        set start [start_slack $view $target setup $scene]
        set predicted [predicted_after [dict get $result predicted] $target setup $scene]
        set retimed [lindex [dict get $dumps $scene pins $target] 1]
        # A way into g/Y within 1 ps and 10% of its arc delay of the worst
        # counts as the worst, so the walk may stay that far below OpenSTA.
        set delay 0.0
        foreach edge {rise fall} {
            set output [column_value [dict get $pins g/Y] arrival_$edge.$scene]
            set input [column_value [dict get $pins g/A] arrival_$edge.$scene]
            if {[is_number $output] && [is_number $input]} {
                set delay [expr {max($delay, $output - $input)}]
            }
        }
        set margin [expr {1.0 + 0.1 * $delay + $::retime_tolerance}]
        note "$target setup in $scene: start $start, predicted $predicted, OpenSTA $retimed, margin [format %.2f $margin] ps"
        check {[is_number $predicted] && [is_number $retimed] && $predicted <= $retimed + $::retime_tolerance} \
            "$target setup in $scene is not predicted above OpenSTA ($predicted against $retimed)"
        check {[is_number $predicted] && [is_number $retimed] && $predicted >= $retimed - $margin} \
            "$target setup in $scene is predicted within [format %.2f $margin] ps below OpenSTA ($predicted against $retimed)"
        set predicted [predicted_after [dict get $result predicted] $worse setup $scene]
        set retimed [lindex [dict get $dumps $scene pins $worse] 1]
        note "$worse setup in $scene: predicted $predicted, OpenSTA $retimed"
        check {[is_number $predicted] && [is_number $retimed] && $predicted <= $retimed + $::retime_tolerance} \
            "$worse setup in $scene is not predicted above OpenSTA ($predicted against $retimed)"
    }

    # plan without the columns for comparison
    set plain [build_snapshot arrival_side_gain plain/snapshot 0]
    set plain_predicted [read_predicted [file join [plan $plain] predicted.tsv]]
    foreach scene [slow_scenes] {
        note "$target setup in $scene without the columns: predicted [predicted_after $plain_predicted $target setup $scene]"
    }
}

proc test_two_clock_side {} {
    set endpoint ff_e/D

    # check the case: the clkb path through g/B arrives far earlier than the
    # clka path through g/A, yet its slack is close behind
    set snapshot [build_snapshot two_clock_side]
    set view [load_snapshot $snapshot]
    set pins [dict get $view pin_index]
    foreach scene [slow_scenes] {
        set start [dict get $pins $endpoint setup_slack.$scene]
        set side [dict get $pins g/B setup_slack.$scene]
        set main [column_value [dict get $pins g/A] arrival_rise.$scene]
        set branch [column_value [dict get $pins g/B] arrival_rise.$scene]
        check {[is_number $main] && [is_number $branch] && $start < $side && $side < 0 && $main - $branch >= 100} \
            "in $scene $endpoint fails ($start), g/B fails less ($side) and arrives at $branch ps against $main ps at g/A"
    }

    # plan with the columns and re-time the plan in OpenSTA
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set dumps [retime_plan two_clock_side [file join $plan_dir changes.tcl]]
    foreach scene [slow_scenes] {
        set predicted [predicted_after [dict get $result predicted] $endpoint setup $scene]
        set retimed [lindex [dict get $dumps $scene pins $endpoint] 1]
        note "$endpoint setup in $scene: predicted $predicted, OpenSTA $retimed, g/B in OpenSTA [lindex [dict get $dumps $scene pins g/B] 1]"
        check {[is_number $predicted] && [is_number $retimed] && $predicted <= $retimed + $::retime_tolerance} \
            "$endpoint setup in $scene is not predicted above OpenSTA ($predicted against $retimed)"
        if {[is_number $retimed] && $retimed < 0} {
            check {[llength [report_rows [dict get $result report] $endpoint setup $scene]] > 0} \
                "$endpoint, at $retimed ps in OpenSTA after the plan, has a setup row for $scene"
        }
    }
}

# Side way confirmed by the fan-in slacks

# Accepted moves of the setup phase from plan.log, as dicts.
proc setup_phase_accepts {plan_dir} {
    set accepts {}
    set inside 0
    foreach line [split [read_text [file join $plan_dir plan.log]] "\n"] {
        if {[regexp {^setup: \d+ endpoints below zero} $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[string match "setup: *" $line]} {
            return $accepts
        }
        if {[string match "accept *" $line]} {
            set pattern {^accept (\d+) setup (\S+) target=\S+ cell=(\S+) (\S+)->(\S+) tns_gain=(\S+) }
            if {![regexp $pattern $line -> number kind cell old new gain]} {
                abort "plan.log: cannot read the setup phase line '$line'"
            }
            lappend accepts [dict create kind $kind cell $cell old $old new $new gain $gain]
        }
    }
    abort "plan.log has no complete setup phase"
}

# Setup TNS of the endpoints over the slow scenes of a re-time.
proc retimed_slow_tns {view dumps} {
    set total 0.0
    foreach scene [slow_scenes] {
        dict for {pin record} [dict get $view pin_index] {
            set slack [lindex [dict get $dumps $scene pins $pin] 1]
            if {[dict get $record endpoint] && [is_number $slack] && $slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    return $total
}

# The fan-in slacks of g come from one required time at g/Y, so they give
# the side way's distance to rounding. The estimate of the walk may still
# cap the distance a little below it.
set confirmed_tolerance 0.1

proc test_side_offset_confirmed {} {
    set case side_offset_confirmed
    set target ff_t/D
    set worse ff_w/D
    set mover u_c

    # check the case: g/B trails g/A by 0.5 to 3 ps on the failing edge of
    # ff_t/D, and both carry the paths of the worse ff_w/D through k
    set snapshot [build_snapshot $case]
    set_option $snapshot side_slack_offsets 1
    set view [load_snapshot $snapshot]
    set pins [dict get $view pin_index]
    set failing {}
    set distance {}
    foreach scene [slow_scenes] {
        set record [dict get $pins $target]
        set rise [column_value $record setup_slack_rise.$scene]
        set fall [column_value $record setup_slack_fall.$scene]
        if {![is_number $rise] || ![is_number $fall]} {
            abort "$target has no edge slacks in $scene ($rise, $fall)"
        }
        set edge [expr {$fall < $rise ? "fall" : "rise"}]
        dict set failing $scene $edge
        set start [dict get $record setup_slack.$scene]
        set main [column_value [dict get $pins g/A] setup_slack_$edge.$scene]
        set side [column_value [dict get $pins g/B] setup_slack_$edge.$scene]
        set output [column_value [dict get $pins g/Y] setup_slack_$edge.$scene]
        if {![is_number $main] || ![is_number $side] || ![is_number $output]} {
            abort "g has no $edge slacks in $scene"
        }
        dict set distance $scene [expr {$side - $main}]
        note "$scene $edge edge: $target $start, g/A $main, g/B $side, g/Y $output"
        check {$start < 0 && $main == $output} "$target fails in $scene ($start) and g/A sets g/Y on the $edge edge"
        check {[dict get $distance $scene] >= 0.5 && [dict get $distance $scene] <= 3} \
            "g/B trails g/A by [format %.2f [dict get $distance $scene]] ps of $edge slack in $scene, between 0.5 and 3 ps"
        check {$side < $start} "g/B has a lower slack than $target in $scene ($side against $start), so the bound cannot see a gain at $target"
    }
    set others {}
    dict for {cell record} [dict get $view cell_index] {
        if {$cell ne $mover && [master_vt [dict get $record master]] ne "SL"} {
            lappend others $cell
        }
    }
    check {[llength $others] == 0} "every cell but $mover is SLVT ([expr {[llength $others] ? $others : "none other"}])"
    check {[llength [dict get $view sites rows]] == 0} "sites.tsv lists no free interval"
    check {[dict get $view cell_index g master] eq "OR3x1_ASAP7_75t_SL"} "g is an SLVT OR3x1 ([dict get $view cell_index g master])"

    # check in OpenSTA that the LVT swap of u_c gains more at g/A than the distance
    set swap [file join $::unit_build $::test_name lvt changes.tcl]
    file mkdir [file dirname $swap]
    write_text $swap "replace_cell {$mover} BUFx2_ASAP7_75t_L\n"
    set swapped [retime_into $case $swap lvt]
    foreach scene [slow_scenes] {
        set column [expr {[dict get $failing $scene] eq "rise" ? 4 : 5}]
        set before [column_value [dict get $pins g/A] arrival_[dict get $failing $scene].$scene]
        set after [lindex [dict get $swapped $scene edges g/A] $column]
        set gain [expr {$before - $after}]
        check {$gain >= [dict get $distance $scene] + 1} \
            "$mover at LVT brings the [dict get $failing $scene] arrival at g/A [format %.2f $gain] ps earlier in $scene in OpenSTA, at least 1 ps more than the distance"
    }

    # check the distance lies inside the walk's margin of 1 ps and 10% of the arc delay
    foreach scene [slow_scenes] {
        set edge [dict get $failing $scene]
        set delay [expr {[column_value [dict get $pins g/Y] arrival_$edge.$scene] - [column_value [dict get $pins g/A] arrival_$edge.$scene]}]
        set margin [expr {1.0 + 0.1 * $delay}]
        check {[dict get $distance $scene] <= $margin - 1} \
            "the distance [format %.2f [dict get $distance $scene]] ps lies at least 1 ps inside the margin [format %.2f $margin] ps of the $edge arc of g in $scene"
    }

    # plan and check the setup phase takes the swap for its own gain
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    set old [dict get $view cell_index $mover master]
    set new [cell_master $model $mover]
    set rank {R 0 L 1 SL 2}
    check {[master_size $old] eq [master_size $new] && [dict get $rank [master_vt $new]] > [dict get $rank [master_vt $old]]} \
        "$mover moves toward SLVT with its size kept ($old to $new)"
    set taken [lmap accept [setup_phase_accepts $plan_dir] {
        expr {[dict get $accept cell] eq $mover ? [dict get $accept gain] : [continue]}
    }]
    note "setup phase gains of $mover in plan.log: [expr {[llength $taken] ? $taken : "none"}]"
    check {[llength $taken] > 0 && [lindex $taken 0] > 0} "the setup phase takes the swap of $mover with a predicted slow TNS gain"

    # re-time the plan in OpenSTA and compare the gains
    set dumps [retime_plan $case [file join $plan_dir changes.tcl]]
    set tolerance $::confirmed_tolerance
    foreach scene [slow_scenes] {
        set start [start_slack $view $target setup $scene]
        set predicted [predicted_after [dict get $result predicted] $target setup $scene]
        set retimed [lindex [dict get $dumps $scene pins $target] 1]
        if {![is_number $predicted] || ![is_number $retimed]} {
            check 0 "$target has a predicted and a re-timed setup slack in $scene ($predicted, $retimed)"
            continue
        }
        set predicted_gain [expr {$predicted - $start}]
        set retimed_gain [expr {$retimed - $start}]
        note "$target setup in $scene: start $start, predicted $predicted, OpenSTA $retimed, distance at g [format %.2f [dict get $distance $scene]] ps"
        check {$retimed_gain >= 0.5} "$target gains [format %.2f $retimed_gain] ps in $scene in OpenSTA"
        check {$predicted_gain <= $retimed_gain + $tolerance} \
            "the predicted gain at $target in $scene is not above OpenSTA's by more than $tolerance ps ([format %.2f $predicted_gain] against [format %.2f $retimed_gain])"
        check {$predicted_gain >= $retimed_gain - $tolerance} \
            "the predicted gain at $target in $scene is within $tolerance ps below OpenSTA's ([format %.2f $predicted_gain] against [format %.2f $retimed_gain])"
        set predicted [predicted_after [dict get $result predicted] $worse setup $scene]
        set retimed [lindex [dict get $dumps $scene pins $worse] 1]
        note "$worse setup in $scene: start [start_slack $view $worse setup $scene], predicted $predicted, OpenSTA $retimed"
        check {[is_number $predicted] && [is_number $retimed] && $predicted <= $retimed + $tolerance} \
            "$worse setup in $scene is not predicted above OpenSTA ($predicted against $retimed)"
    }
    set before 0.0
    foreach scene [slow_scenes] {
        dict for {pin record} $pins {
            set slack [start_slack $view $pin setup $scene]
            if {[dict get $record endpoint] && [is_number $slack] && $slack < 0} {
                set before [expr {$before + $slack}]
            }
        }
    }
    set after [retimed_slow_tns $view $dumps]
    lassign [slow_tns [dict get $result summary]] predicted_before predicted_after
    set predicted_gain [expr {$predicted_after - $predicted_before}]
    note "slow TNS over both modes: [format %.2f $before] to [format %.2f $after] ps in OpenSTA, predicted gain [format %.2f $predicted_gain] ps"
    check {$after > $before + 1} "the plan raises the slow TNS over both modes in OpenSTA by more than 1 ps"
    check {$predicted_gain <= $after - $before + 2 * $tolerance} "the predicted slow TNS gain is not above OpenSTA's by more than [expr {2 * $tolerance}] ps"
    set guard [option_value $view hold_guard_ps]
    foreach scene [fast_scenes] {
        dict for {pin record} $pins {
            set hold [lindex [dict get $dumps $scene pins $pin] 2]
            if {[dict get $record endpoint] && [is_number $hold]} {
                check {$hold >= $guard} "$pin fast hold in $scene stays at or above the guard in OpenSTA ($hold)"
            }
        }
    }
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
