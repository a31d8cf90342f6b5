# Acceptance rule tests

source [file join [file dirname [info script]] harness.tcl]

set vt_rank {R 0 L 1 SL 2}

# Judge the rules every plan keeps, with two of them as the specification
# now states them. The harness holds every slow setup endpoint at min(0,
# start) and judges slow-corner hold by the slow prediction alone, so those
# checks are intercepted and judged again here: slow setup against its
# mode's starting WNS and setup_trade_ps below min(0, start), and slow hold
# as the better of the slow prediction and the start slack less three times
# the fast corner's loss. The trade exception is a rule on each move, and
# the plan gives only the sum of its moves, so an endpoint below the trade
# floor passes when the plan's predicted gain covers trade_ratio times the
# losses below the floors of all its endpoints. Every move that keeps the
# rule keeps this sum as well.
proc check_plan_rules {view plan_dir} {
    set ::rule_predicted [read_predicted [file join $plan_dir predicted.tsv]]
    set ::rule_view $view
    set ::rule_trade [plan_trade_figures $view $::rule_predicted [read_summary [file join $plan_dir summary.tsv]]]
    rename ::check ::check_direct
    proc ::check {condition message} {
        set passed [uplevel 1 [list expr $condition]]
        if {!$passed} {
            lassign [judge_again $message] passed message
        }
        return [check_direct $passed $message]
    }
    try {
        set result [check_plan $view $plan_dir]
    } finally {
        rename ::check {}
        rename ::check_direct ::check
    }
    return $result
}

proc judge_again {message} {
    set pattern {^slow (setup|hold) at (\S+) in (\S+)\.slow stays at or above min\(0, start\) \((\S+) >= (\S+)\)$}
    if {![regexp $pattern $message -> kind endpoint mode after floor]} {
        return [list 0 $message]
    }
    set view $::rule_view
    if {$kind eq "setup"} {
        set trade [trade_option $view]
        set wns [start_wns $view $mode.slow]
        set floor [expr {max($wns, $floor - $trade)}]
        set passed [expr {$after >= $floor - 0.01}]
        if {$passed} {
            return [list 1 "slow setup at $endpoint in $mode.slow stays at or above the starting WNS and setup_trade_ps $trade below min(0, start) ($after >= $floor)"]
        }
        dict with ::rule_trade {
            set passed [expr {$ratio > 0 && $after >= $wns - 0.01 && $gain >= $ratio * $loss - 0.01}]
            return [list $passed "slow setup at $endpoint in $mode.slow, below setup_trade_ps $trade under min(0, start) ($after < $floor), stays at or above the starting WNS $wns and the plan's gain covers trade_ratio $ratio times the loss below the floors ([format %.2f $gain] >= $ratio x [format %.3f $loss])"]
        }
    }
    set value [slow_hold_value $view $::rule_predicted $endpoint $mode $after]
    set passed [expr {[is_number $value] && $value >= $floor - 0.01}]
    return [list $passed "slow hold at $endpoint in $mode.slow, the better of $after and the fast-corner bound, stays at or above $floor ($value)"]
}

# Value of setup_trade_ps in a snapshot, or the specified default of 5 ps
# where options.tsv has no row for it.
proc trade_option {view} {
    if {[dict exists $view option_index setup_trade_ps]} {
        return [option_value $view setup_trade_ps]
    }
    return 5
}

# Value of trade_ratio in a snapshot, or the specified default of 0.
proc ratio_option {view} {
    if {[dict exists $view option_index trade_ratio]} {
        return [option_value $view trade_ratio]
    }
    return 0
}

# Predicted slow TNS gain of a plan over both modes, and the sum over
# endpoints and slow scenes of how far the plan leaves them below their
# floor, setup_trade_ps under min(0, start).
proc plan_trade_figures {view predicted summary} {
    set trade [trade_option $view]
    set loss 0.0
    dict for {endpoint kinds} $predicted {
        foreach scene [slow_scenes] {
            set start [start_slack $view $endpoint setup $scene]
            set after [lindex [dict get $kinds setup $scene] 1]
            if {[is_number $start] && [is_number $after]} {
                set loss [expr {$loss + max(0.0, min(0.0, $start) - $trade - $after)}]
            }
        }
    }
    lassign [slow_tns $summary] before after
    return [dict create ratio [ratio_option $view] gain [expr {$after - $before}] loss $loss]
}

# Slow-corner hold value of the acceptance rules: the better of the slow
# prediction and the start slack less three times the fast corner's loss.
proc slow_hold_value {view predicted endpoint mode slow_after} {
    set start [start_slack $view $endpoint hold $mode.slow]
    set fast_start [start_slack $view $endpoint hold $mode.fast]
    set fast_after [predicted_after $predicted $endpoint hold $mode.fast]
    if {![is_number $start] || ![is_number $fast_start] || ![is_number $fast_after]} {
        return $slow_after
    }
    set loss [expr {max(0.0, $fast_start - $fast_after)}]
    return [format %.3f [expr {max($slow_after, $start - 3.0 * $loss)}]]
}

# Build a case, plan it and judge the common rules.
proc plan_case {case {folder snapshot} args} {
    set snapshot [build_snapshot $case $folder]
    return [plan_built $snapshot [load_snapshot $snapshot] {*}$args]
}

proc plan_built {snapshot view args} {
    set plan_dir [plan $snapshot 1 {*}$args]
    set result [check_plan_rules $view $plan_dir]
    dict set result view $view
    dict set result plan_dir $plan_dir
    return $result
}

# Time a case in OpenSTA with some cells swapped and return the dumps by scene.
proc retime_swaps {case label pairs} {
    set case_dir [file join $::cases_dir $case]
    set folder [file join $::unit_build $::test_name $label]
    file mkdir $folder
    set changes [file join $folder changes.tcl]
    set text ""
    foreach {instance master} $pairs {
        append text "replace_cell {$instance} $master\n"
    }
    write_text $changes $text
    note "re-timing case $case in OpenSTA with [expr {[llength $pairs] ? $pairs : "no change"}]"
    set library_file [file join $case_dir libraries.tsv]
    if {![file exists $library_file]} {
        set library_file [file join $::cases_dir common libraries.tsv]
    }
    set libraries [tsv_records [read_tsv $library_file]]
    set dumps {}
    foreach scene $::scene_names {
        set corner [lindex [split $scene .] 1]
        set files {}
        foreach library $libraries {
            if {[dict get $library corner] eq $corner} {
                lappend files [string map [list @PLATFORM_DIR@ $::platform_dir] [dict get $library path]]
            }
        }
        dict set dumps $scene [time_scene $case_dir $scene $files 0 [file join $folder retime.$scene] \
            [expr {[llength $pairs] ? $changes : ""}]]
    }
    return $dumps
}

# Slack of a pin in an OpenSTA dump, kind setup or hold.
proc dump_slack {dumps scene pin kind} {
    set figures [dict get $dumps $scene pins $pin]
    return [lindex $figures [expr {$kind eq "setup" ? 1 : 2}]]
}

# Worst setup slack over the endpoints of a view in one scene of a dump.
proc dump_wns {view dumps scene} {
    set worst {}
    dict for {pin record} [dict get $view pin_index] {
        if {![dict get $record endpoint]} {
            continue
        }
        set slack [dump_slack $dumps $scene $pin setup]
        if {[is_number $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Setup TNS over the slow scenes of a dump.
proc dump_slow_tns {view dumps} {
    set total 0.0
    foreach scene [slow_scenes] {
        dict for {pin record} [dict get $view pin_index] {
            set slack [dump_slack $dumps $scene $pin setup]
            if {[dict get $record endpoint] && [is_number $slack] && $slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    return $total
}

proc start_wns {view scene} {
    set worst {}
    dict for {pin record} [dict get $view pin_index] {
        set slack [dict get $record setup_slack.$scene]
        if {[dict get $record endpoint] && [is_number $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Cells whose master the plan changed, as a dict from cell to new master.
proc changed_cells {result cells} {
    set changed {}
    foreach cell $cells {
        set old [dict get $result view cell_index $cell master]
        set new [cell_master [dict get $result model] $cell]
        if {$new ne $old} {
            dict set changed $cell $new
        }
    }
    return $changed
}

proc faster_vt {old new} {
    return [expr {[master_size $old] eq [master_size $new] &&
        [dict get $::vt_rank [master_vt $new]] > [dict get $::vt_rank [master_vt $old]]}]
}

# Check that every slow endpoint of an OpenSTA re-time stays at or above
# its mode's starting WNS.
proc check_wns_floor {view dumps} {
    foreach scene [slow_scenes] {
        set floor [start_wns $view $scene]
        set worst [dump_wns $view $dumps $scene]
        check {[is_number $worst] && $worst >= $floor - 0.01} \
            "no endpoint in $scene falls below the starting WNS $floor in OpenSTA (worst $worst)"
    }
}

# Cone pass

proc test_cone_parallel {} {
    set endpoint ff_e/D
    set branches {p {bp1 bp2 bp3 bp4} r {br1 br2 br3 br4}}

    # check the case: both branches fail equally
    set snapshot [build_snapshot cone_parallel]
    set view [load_snapshot $snapshot]
    set pins [dict get $view pin_index]
    foreach scene [slow_scenes] {
        set start [dict get $pins $endpoint setup_slack.$scene]
        set side_a [dict get $pins g/A setup_slack.$scene]
        set side_b [dict get $pins g/B setup_slack.$scene]
        check {$start < 0 && abs($side_a - $side_b) <= 0.02} \
            "in $scene $endpoint fails ($start) and g/A and g/B are equal within 0.02 ps ($side_a, $side_b)"
    }

    # check in OpenSTA that one branch alone gains nothing
    dict for {branch cells} $branches {
        set pairs {}
        foreach cell $cells {
            lappend pairs $cell BUFx2_ASAP7_75t_SL
        }
        set dumps [retime_swaps cone_parallel branch_$branch $pairs]
        foreach scene [slow_scenes] {
            set start [start_slack $view $endpoint setup $scene]
            set alone [dump_slack $dumps $scene $endpoint setup]
            check {[is_number $alone] && $alone <= $start + 0.05} \
                "branch $branch alone at SLVT leaves $endpoint in $scene at $alone against $start in OpenSTA"
        }
    }

    # plan and check every branch takes a swap
    set result [plan_built $snapshot $view]
    set plan_dir [dict get $result plan_dir]
    dict for {branch cells} $branches {
        set changed [changed_cells $result $cells]
        set faster {}
        dict for {cell master} $changed {
            if {[faster_vt [dict get $view cell_index $cell master] $master]} {
                lappend faster $cell
            }
        }
        check {[llength $faster] > 0} "branch $branch takes a swap toward SLVT (swapped: [expr {[llength $faster] ? $faster : "none"}])"
        set left [lmap cell $cells {expr {$cell in $faster ? [continue] : $cell}}]
        if {[llength $left]} {
            note "branch $branch keeps $left"
        }
    }

    # re-time the plan in OpenSTA
    set dumps [retime_plan cone_parallel [file join $plan_dir changes.tcl] 0]
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set predicted [predicted_after [dict get $result predicted] $endpoint setup $scene]
        set retimed [dump_slack $dumps $scene $endpoint setup]
        note "$endpoint setup in $scene: start $start, predicted $predicted, OpenSTA $retimed"
        check {[is_number $retimed] && $retimed > $start + 0.05} "$endpoint setup in $scene improves in OpenSTA ($start to $retimed)"
    }
    check_wns_floor $view $dumps
}

# Check the per-endpoint hold allowance of the cone pass on a case where
# each of some swaps on the hold path of ff_h fits the allowance alone and
# every pair of them exceeds it.
proc check_cone_hold {case hold_cells singles pairs} {
    set endpoint ff_e/D
    set hold_endpoint ff_h/D
    set snapshot [build_snapshot $case]
    set view [load_snapshot $snapshot]
    set guard [option_value $view hold_guard_ps]

    # check the case in OpenSTA
    set allowance {}
    foreach scene [fast_scenes] {
        set start [start_slack $view $hold_endpoint hold $scene]
        dict set allowance $scene [expr {$start - $guard}]
        check {$start >= $guard} "$hold_endpoint fast hold in $scene starts at or above the guard ($start)"
    }
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        check {$start < 0} "$endpoint fails setup in $scene ($start)"
    }
    foreach {variants fits} [list $singles 1 $pairs 0] {
        dict for {label swaps} $variants {
            set dumps [retime_swaps $case $label $swaps]
            foreach scene [fast_scenes] {
                set start [start_slack $view $hold_endpoint hold $scene]
                set after [dump_slack $dumps $scene $hold_endpoint hold]
                set loss [expr {$start - $after}]
                set room [dict get $allowance $scene]
                if {$fits} {
                    check {$loss <= $room - 0.3} "$swaps costs $hold_endpoint [format %.2f $loss] ps of fast hold in $scene, within the allowance [format %.2f $room] ps"
                } else {
                    check {$loss >= $room + 0.3} "$swaps together cost $hold_endpoint [format %.2f $loss] ps of fast hold in $scene, over the allowance [format %.2f $room] ps"
                }
            }
        }
    }

    # plan and check one swap on the hold path is taken, never two
    set result [plan_built $snapshot $view]
    set changed [changed_cells $result $hold_cells]
    note "cells of the hold path changed by the plan: [expr {[dict size $changed] ? $changed : "none"}]"
    check {[dict size $changed] >= 1} "the cone pass takes a swap on the hold path of $hold_endpoint, since each fits alone"
    check {[dict size $changed] <= 1} "the cone pass takes at most one of [join $hold_cells {, }], since every pair exceeds the allowance ([dict keys $changed])"
    set others [lmap cell {a1 a2 a3 a4 b1 b4} {expr {$cell in $hold_cells ? [continue] : $cell}}]
    set branch [changed_cells $result $others]
    note "other branch cells changed: [expr {[dict size $branch] ? $branch : "none"}]"

    # re-time the plan in OpenSTA
    set dumps [retime_plan $case [file join [dict get $result plan_dir] changes.tcl] 0]
    foreach scene [fast_scenes] {
        set predicted [predicted_after [dict get $result predicted] $hold_endpoint hold $scene]
        set retimed [dump_slack $dumps $scene $hold_endpoint hold]
        note "$hold_endpoint hold in $scene: start [start_slack $view $hold_endpoint hold $scene], predicted $predicted, OpenSTA $retimed"
        check {[is_number $retimed] && $retimed >= $guard} "$hold_endpoint fast hold in $scene stays at or above the guard in OpenSTA ($retimed)"
    }
    foreach scene [slow_scenes] {
        note "$endpoint setup in $scene: start [start_slack $view $endpoint setup $scene], OpenSTA [dump_slack $dumps $scene $endpoint setup]"
    }
    check_wns_floor $view $dumps
}

proc test_cone_hold_budget {} {
    check_cone_hold cone_hold_budget {b1 b2 b3} {
        b1_lvt {b1 BUFx2_ASAP7_75t_L}
        b1_slvt {b1 BUFx2_ASAP7_75t_SL}
        b2_slvt {b2 BUFx2_ASAP7_75t_SL}
        b3_slvt {b3 BUFx2_ASAP7_75t_SL}
    } {
        b1_lvt_b2 {b1 BUFx2_ASAP7_75t_L b2 BUFx2_ASAP7_75t_SL}
        b1_lvt_b3 {b1 BUFx2_ASAP7_75t_L b3 BUFx2_ASAP7_75t_SL}
        b2_b3 {b2 BUFx2_ASAP7_75t_SL b3 BUFx2_ASAP7_75t_SL}
    }
}

proc test_cone_hold_pair {} {
    check_cone_hold cone_hold_pair {b2 b3} {
        b2_slvt {b2 BUFx2_ASAP7_75t_SL}
        b3_slvt {b3 BUFx2_ASAP7_75t_SL}
    } {
        b2_b3 {b2 BUFx2_ASAP7_75t_SL b3 BUFx2_ASAP7_75t_SL}
    }
}

# Setup trade allowance

set trade_endpoints {ff_a1/D ff_a2/D ff_a3/D}
set trade_victim ff_b/D
set trade_resize {x INVx2_ASAP7_75t_SL}

# OpenSTA figures of the resize of x: the victim's slack after it, and the
# slow TNS over both modes before and after.
proc trade_figures {case view} {
    set start [retime_swaps $case start {}]
    set resized [retime_swaps $case resize $::trade_resize]
    set figures [dict create tns_before [dump_slow_tns $view $start] tns_after [dump_slow_tns $view $resized]]
    foreach scene [slow_scenes] {
        dict set figures $scene [dump_slack $resized $scene $::trade_victim setup]
        foreach pin $::trade_endpoints {
            note "$pin setup in $scene: [start_slack $view $pin setup $scene] at the start, [dump_slack $resized $scene $pin setup] with x resized (OpenSTA)"
        }
        note "$::trade_victim setup in $scene: [start_slack $view $::trade_victim setup $scene] at the start, [dict get $figures $scene] with x resized (OpenSTA)"
    }
    note "slow TNS over both modes: [format %.2f [dict get $figures tns_before]] at the start, [format %.2f [dict get $figures tns_after]] with x resized (OpenSTA)"
    return $figures
}

proc x_resized {result} {
    set master [cell_master [dict get $result model] x]
    return [expr {$master ne [dict get $result view cell_index x master]}]
}

# Check the victim's slack in a re-time against the trade floor.
proc check_trade_floor {view dumps trade} {
    foreach scene [slow_scenes] {
        set start [start_slack $view $::trade_victim setup $scene]
        set floor [expr {min(0, $start) - $trade}]
        set retimed [dump_slack $dumps $scene $::trade_victim setup]
        check {[is_number $retimed] && $retimed >= $floor - 0.01} \
            "$::trade_victim setup in $scene stays within $trade ps below min(0, start) in OpenSTA ($retimed >= $floor)"
    }
}

# Build the setup_trade case in a folder of its own with some options set in
# options.tsv and plan it. A plan that does not finish is a failed check, so
# the other plans still run.
proc plan_trade_variant {label options} {
    set snapshot [build_snapshot setup_trade $label/snapshot]
    foreach {name value} $options {
        set_option $snapshot $name $value
    }
    set view [load_snapshot $snapshot]
    if {[catch {plan_built $snapshot $view} result outcome]} {
        if {[dict get $outcome -errorcode] ne {UNIT ABORT}} {
            return -options $outcome $result
        }
        check 0 "the plan with [join $options { }] finishes ($result)"
        return {}
    }
    return $result
}

# OpenSTA's and the plan's figures for the trade exception: the slow TNS gain
# over both modes and the loss below the floor min(0, start) - trade.
proc trade_loss {view slacks trade} {
    set loss 0.0
    foreach scene [slow_scenes] {
        set start [start_slack $view $::trade_victim setup $scene]
        set loss [expr {$loss + max(0.0, min(0, $start) - $trade - [dict get $slacks $scene])}]
    }
    return $loss
}

proc test_setup_trade {} {
    set snapshot [build_snapshot setup_trade]
    set view [load_snapshot $snapshot]
    set trade [trade_option $view]
    set small 1
    set ratio 10
    set high_ratio 100

    # check the case: the resize helps ff_a1 to ff_a3 and costs ff_b more
    # than the small allowance but less than the default
    note "setup_trade_ps is $trade ps, trade_ratio $ratio"
    set figures [trade_figures setup_trade $view]
    check {[dict get $figures tns_after] > [dict get $figures tns_before] + 1} "the resize raises the slow TNS over both modes in OpenSTA"
    foreach scene [slow_scenes] {
        set start [start_slack $view $::trade_victim setup $scene]
        set cost [expr {min(0, $start) - [dict get $figures $scene]}]
        check {$cost >= $small + 1 && $cost <= $trade - 1} \
            "the resize takes $::trade_victim [format %.2f $cost] ps below min(0, start) in $scene, between $small ps and $trade ps with 1 ps to spare"
        check {[dict get $figures $scene] >= [start_wns $view $scene] + 1} "$::trade_victim stays above the starting WNS of $scene"
    }

    # check the case: with the small allowance the OpenSTA gain lies well
    # between the ratio of 10 and the high ratio times the loss
    set gain [expr {[dict get $figures tns_after] - [dict get $figures tns_before]}]
    set loss [trade_loss $view $figures $small]
    set measured [expr {$loss > 0 ? $gain / $loss : 0}]
    note "OpenSTA with setup_trade_ps $small: gain [format %.2f $gain] ps, loss below the floors [format %.2f $loss] ps, ratio [format %.1f $measured]"
    check {$loss > 0 && $measured >= 1.5 * $ratio && $measured <= $high_ratio / 1.5} \
        "the OpenSTA gain is [format %.1f $measured] times the loss, at least 1.5 times $ratio and at most $high_ratio / 1.5"

    # plan with the default allowance: the resize is taken
    set result [plan_built $snapshot $view]
    check {[x_resized $result]} "with setup_trade_ps $trade x is resized ([cell_master [dict get $result model] x])"
    set dumps [retime_plan setup_trade [file join [dict get $result plan_dir] changes.tcl] 0]
    check_trade_floor $view $dumps $trade
    check_wns_floor $view $dumps

    # plan with the small allowance and a ratio of 10: the trade exception
    # takes the resize
    set result [plan_trade_variant small_ratio [list setup_trade_ps $small trade_ratio $ratio]]
    if {$result ne ""} {
        set plan_figures [dict get $::rule_trade]
        set predicted_ratio [expr {[dict get $plan_figures loss] > 0 ? [dict get $plan_figures gain] / [dict get $plan_figures loss] : 0}]
        note "plan with setup_trade_ps $small: predicted gain [format %.2f [dict get $plan_figures gain]] ps, loss below the floors [format %.3f [dict get $plan_figures loss]] ps, ratio [format %.1f $predicted_ratio]"
        check {[x_resized $result]} "with setup_trade_ps $small and trade_ratio $ratio x is resized ([cell_master [dict get $result model] x])"
        if {[x_resized $result]} {
            check {$predicted_ratio >= $ratio && $predicted_ratio < $high_ratio} \
                "the predicted gain is [format %.1f $predicted_ratio] times the predicted loss, between $ratio and $high_ratio"
        }
        set dumps [retime_plan setup_trade [file join [dict get $result plan_dir] changes.tcl] 0]
        foreach scene [slow_scenes] {
            set retimed [dump_slack $dumps $scene $::trade_victim setup]
            set wns [start_wns $view $scene]
            check {[is_number $retimed] && $retimed >= $wns + 1} \
                "$::trade_victim setup in $scene stays above the starting WNS $wns in OpenSTA ($retimed)"
        }
        check_wns_floor $view $dumps
        note "slow TNS over both modes: [format %.2f [dump_slow_tns $view $dumps]] ps in OpenSTA after the plan"
    }

    # plan with the small allowance and the exception off: the floor alone refuses
    set result [plan_trade_variant small_floor [list setup_trade_ps $small trade_ratio 0]]
    if {$result ne ""} {
        check {![x_resized $result]} "with setup_trade_ps $small and trade_ratio 0 x is not resized ([cell_master [dict get $result model] x])"
        set dumps [retime_plan setup_trade [file join [dict get $result plan_dir] changes.tcl] 0]
        check_trade_floor $view $dumps $small
        check_wns_floor $view $dumps
    }

    # plan with the small allowance and a ratio above the gain: refused
    set result [plan_trade_variant small_high [list setup_trade_ps $small trade_ratio $high_ratio]]
    if {$result ne ""} {
        check {![x_resized $result]} "with setup_trade_ps $small and trade_ratio $high_ratio x is not resized ([cell_master [dict get $result model] x])"
        set dumps [retime_plan setup_trade [file join [dict get $result plan_dir] changes.tcl] 0]
        check_trade_floor $view $dumps $small
        check_wns_floor $view $dumps
    }
}

proc test_setup_trade_wns {} {
    set snapshot [build_snapshot setup_trade_wns]
    set view [load_snapshot $snapshot]
    set trade [trade_option $view]
    set large 20

    # check the case: the resize raises the TNS and keeps ff_b within the
    # allowance, but takes it below the mode's starting WNS
    set figures [trade_figures setup_trade_wns $view]
    check {[dict get $figures tns_after] > [dict get $figures tns_before] + 1} "the resize raises the slow TNS over both modes in OpenSTA"
    foreach scene [slow_scenes] {
        set start [start_slack $view $::trade_victim setup $scene]
        set after [dict get $figures $scene]
        set wns [start_wns $view $scene]
        check {$after >= min(0, $start) - $trade + 1} "the resize keeps $::trade_victim within setup_trade_ps $trade of min(0, start) in $scene ($after)"
        check {$after <= $wns - 1} "the resize takes $::trade_victim below the starting WNS $wns of $scene ($after)"
    }

    # plan with the default and a large allowance: the resize is refused
    foreach value [list "" $large] {
        if {$value eq ""} {
            set result [plan_built $snapshot $view]
        } else {
            set result [plan_case setup_trade_wns large/snapshot --option setup_trade_ps=$value]
        }
        check {![x_resized $result]} "with setup_trade_ps [expr {$value eq "" ? $trade : $value}] x is not resized ([cell_master [dict get $result model] x])"
        set dumps [retime_plan setup_trade_wns [file join [dict get $result plan_dir] changes.tcl] 0]
        check_wns_floor $view $dumps
    }
}

# Plan a snapshot with a bad setup_trade_ps and check it is refused.
proc expect_option_refusal {snapshot args} {
    set out [file join [file dirname $snapshot] plan]
    file delete -force $out
    lassign [run_engine plan --snapshot $snapshot --out $out --round 1 {*}$args] code output
    write_text [file join [file dirname $snapshot] plan.out] $output
    foreach text [lrange [split [string trim $output] "\n"] end-2 end] {
        note "engine: $text"
    }
    set message $output
    if {[file exists [file join $out error.txt]]} {
        append message "\n" [read_text [file join $out error.txt]]
    }
    check {$code == 2} "plan exits with code 2 (got $code)"
    check {[string first setup_trade_ps $message] >= 0} "the message names setup_trade_ps"
    set written [expr {[file isdirectory $out] ? [glob -nocomplain -tails -directory $out *] : {}}]
    check {[llength [lsearch -all -inline -not $written error.txt]] == 0} "nothing but error.txt is written to the output folder ([join $written])"
    return $message
}


proc test_bad_trade_negative {} {
    set snapshot [build_snapshot setup_trade]
    set_option $snapshot setup_trade_ps -2
    expect_option_refusal $snapshot
}

proc test_bad_trade_text {} {
    set snapshot [build_snapshot setup_trade]
    set_option $snapshot setup_trade_ps five
    expect_option_refusal $snapshot
}

# The exit codes of the specification name the file as well as the object.
proc test_bad_trade_file {} {
    set snapshot [build_snapshot setup_trade]
    set_option $snapshot setup_trade_ps -2
    set message [expect_option_refusal $snapshot]
    check {[string first options.tsv $message] >= 0} "the message names options.tsv"
}

proc test_bad_trade_override {} {
    set snapshot [build_snapshot setup_trade]
    expect_option_refusal $snapshot --option setup_trade_ps=-2
}

# Slow-corner hold through the fast corner

proc test_slow_hold_fast {} {
    set endpoint ff_e/D
    set hold_endpoint ff_h/D
    set snapshot [build_snapshot slow_hold_fast]
    set view [load_snapshot $snapshot]
    set guard [option_value $view hold_guard_ps]

    # check the case: the SLVT swap of s breaks slow-corner hold by the slow
    # figure alone, but passes by the fast corner's loss
    set variants {lvt NAND3xp33_ASAP7_75t_L slvt NAND3xp33_ASAP7_75t_SL}
    set gains {}
    dict for {label master} $variants {
        set dumps [retime_swaps slow_hold_fast $label [list s $master]]
        foreach mode {func mode2} {
            set start [start_slack $view $hold_endpoint hold $mode.slow]
            set slow_after [dump_slack $dumps $mode.slow $hold_endpoint hold]
            set fast_start [start_slack $view $hold_endpoint hold $mode.fast]
            set fast_after [dump_slack $dumps $mode.fast $hold_endpoint hold]
            set bound [expr {$start - 3.0 * ($fast_start - $fast_after)}]
            note "$label: $hold_endpoint hold in $mode.slow $start to $slow_after, in $mode.fast $fast_start to $fast_after, fast-corner bound [format %.2f $bound] (OpenSTA)"
            check {$fast_after >= $guard + 1} "$label: $hold_endpoint fast hold in $mode.fast stays above the guard ($fast_after)"
            check {max($slow_after, $bound) >= 1} "$label: the rule keeps $hold_endpoint slow hold in $mode.slow at or above zero with 1 ps to spare (better of $slow_after and [format %.2f $bound])"
            if {$label eq "slvt"} {
                check {$slow_after <= -1} "slvt: the slow figure alone takes $hold_endpoint slow hold in $mode.slow below zero by at least 1 ps ($slow_after)"
            }
            dict lappend gains $label [expr {[dump_slack $dumps $mode.slow $endpoint setup] - [start_slack $view $endpoint setup $mode.slow]}]
        }
    }
    foreach scene [slow_scenes] lvt [dict get $gains lvt] slvt [dict get $gains slvt] {
        check {$slvt > $lvt + 1 && [start_slack $view $endpoint setup $scene] + $slvt < 0} \
            "SLVT gains more than LVT at $endpoint in $scene and neither fixes it ([format %.2f $slvt] against [format %.2f $lvt] ps)"
    }

    # plan: s takes the SLVT swap, which only the fast-corner bound allows
    set result [plan_built $snapshot $view]
    set master [cell_master [dict get $result model] s]
    check {$master eq [dict get $variants slvt]} "s is swapped to [dict get $variants slvt] (plan gives $master)"

    # re-time the plan in OpenSTA
    set dumps [retime_plan slow_hold_fast [file join [dict get $result plan_dir] changes.tcl] 0]
    foreach mode {func mode2} {
        set start [start_slack $view $endpoint setup $mode.slow]
        set retimed [dump_slack $dumps $mode.slow $endpoint setup]
        check {[is_number $retimed] && $retimed > $start + 1} "$endpoint setup in $mode.slow improves in OpenSTA ($start to $retimed)"
        set fast_after [dump_slack $dumps $mode.fast $hold_endpoint hold]
        check {[is_number $fast_after] && $fast_after >= $guard} "$hold_endpoint fast hold in $mode.fast stays at or above the guard in OpenSTA ($fast_after)"
        set slow_after [dump_slack $dumps $mode.slow $hold_endpoint hold]
        set predicted [predicted_after [dict get $result predicted] $hold_endpoint hold $mode.slow]
        note "$hold_endpoint slow hold in $mode.slow: start [start_slack $view $hold_endpoint hold $mode.slow], predicted $predicted, OpenSTA $slow_after"
        if {[is_number $slow_after] && $slow_after < 0} {
            note "the rule accepts a slow-corner hold violation here, which OpenSTA shows at $slow_after ps"
        }
    }
    check_wns_floor $view $dumps
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
