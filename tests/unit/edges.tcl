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

unit_test [lindex $argv 0] test_[lindex $argv 0]
