# Like-pin swap tests

source [file join [file dirname [info script]] harness.tcl]

# Largest difference between a predicted slack and OpenSTA's re-time of the
# plan that counts as agreement. Both look up the same Liberty tables, so
# what is left is the 0.01 ps rounding of pins.tsv and the transition at
# g/Y, which OpenSTA takes as the worst over the five arcs of OR5x1. On the
# failing falling edge those arcs differ by 0.1 ps (SS, 22 ps input
# transition, 0.87 fF), and the DFFHQNx1 setup tables move by at most 0.4 ps
# per ps of D transition near 20 ps.
set retime_tolerance 0.1

# Least slow TNS over both modes that a like-pin swap must gain in the cone
# pass (specification, Engine acceptance rules).
set swap_least_gain 5.0

# Pin swap changes that name a pin of a cell, with their pins and nets as
# {pin_a net_a pin_b net_b} from the two disconnect_pin commands.
proc pin_swaps_on {model cell} {
    set result {}
    foreach change [changes_where $model kind pin_swap] {
        set commands [change_commands $change]
        set disconnects [lsearch -all -inline -index 0 $commands disconnect_pin]
        set pins [lmap command $disconnects {lindex $command 2}]
        if {[lsearch -glob $pins $cell/*] < 0} {
            continue
        }
        lappend result [list $change [concat {*}[lmap command $disconnects {list [lindex $command 2] [lindex $command 1]}]]]
    }
    return $result
}

# Write a change list with one pin_swap change of the specified form for
# each pair of pins, and return its path.
proc hand_swaps {view folder pairs} {
    set lines [list "# elster-eco change list 1" "# design hand round 1"]
    set number 0
    foreach {pin_a pin_b} $pairs {
        set net_a [dict get $view pin_index $pin_a net]
        set net_b [dict get $view pin_index $pin_b net]
        lappend lines "# change [incr number] kind=pin_swap purpose=setup target={} depends= area_um2=0" \
            "disconnect_pin {$net_a} {$pin_a}" "disconnect_pin {$net_b} {$pin_b}" \
            "connect_pin {$net_b} {$pin_a}" "connect_pin {$net_a} {$pin_b}"
    }
    file mkdir $folder
    set path [file join $folder changes.tcl]
    write_text $path "[join $lines \n]\n"
    return $path
}

# Slow setup TNS that a re-time gains over the start at some endpoints,
# summed over both modes.
proc retimed_tns_gain {view dumps endpoints} {
    set gain 0.0
    foreach endpoint $endpoints {
        foreach scene [slow_scenes] {
            set start [start_slack $view $endpoint setup $scene]
            set after [lindex [dict get $dumps $scene pins $endpoint] 1]
            if {![is_number $start] || ![is_number $after]} {
                abort "no slow setup slack for $endpoint in $scene (start $start, re-timed $after)"
            }
            set gain [expr {$gain + min(0.0, $after) - min(0.0, $start)}]
        }
    }
    return [format %.2f $gain]
}

# Check that every cell is SLVT and no site is free, so that neither a Vt
# swap nor an upsizing nor a new cell is possible.
proc check_no_other_move {view} {
    set faster {}
    foreach cell [tsv_records [dict get $view cells]] {
        if {[master_vt [dict get $cell master]] ne "SL"} {
            lappend faster [dict get $cell instance]
        }
    }
    check {[llength $faster] == 0} "every cell is SLVT already ([expr {[llength $faster] ? $faster : "no other"}])"
    set free [llength [dict get $view sites rows]]
    check {$free == 0} "sites.tsv lists no free interval ($free)"
}

proc test_pin_swap_setup {} {
    set endpoint ff_q/D

    # check the case: the late signal on g/E alone fails setup
    set snapshot [build_snapshot pin_swap_setup]
    set view [load_snapshot $snapshot]
    check_no_other_move $view
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set late [start_slack $view g/E setup $scene]
        set early [start_slack $view g/A setup $scene]
        check {$start < 0 && $late == $start && $early > 20} \
            "$endpoint fails setup in $scene ($start) through g/E, while g/A has $early ps"
    }
    set total [expr {-([start_slack $view $endpoint setup func.slow] + [start_slack $view $endpoint setup mode2.slow])}]
    check {$total >= $::swap_least_gain} "$endpoint fails by $total ps over both modes, enough for the least gain of a swap"

    # plan and find the swap on g
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    set swaps [pin_swaps_on $model g]
    check {[llength $swaps] == 1} "the plan holds one pin_swap on g ([llength $swaps])"
    check {[llength [dict get $model changes]] == [llength $swaps]} "the plan holds nothing else ([llength [dict get $model changes]] changes)"
    foreach swap $swaps {
        lassign $swap change pairs
        lassign $pairs pin_a net_a pin_b net_b
        set number [dict get $change number]
        set commands [change_commands $change]
        set connects [list [list connect_pin $net_b $pin_a] [list connect_pin $net_a $pin_b]]
        check {[llength $commands] == 4 && [lsort [lrange $commands 2 3]] eq [lsort $connects]} \
            "change $number disconnects both pins and connects each to the other's net ([join $commands {; }])"
        foreach pin [list $pin_a $pin_b] net [list $net_a $net_b] {
            check {[dict get $view pin_index $pin net] eq $net} "change $number disconnects $pin from its own net $net"
        }
        check {"g/E" in [list $pin_a $pin_b]} "change $number moves the late signal off g/E ($pin_a, $pin_b)"
        check {[dict get $change purpose] eq "setup" && [dict get $change target] eq $endpoint && [dict get $change area_um2] == 0} \
            "change $number is for setup at $endpoint with no area ([dict get $change purpose], [dict get $change target], [dict get $change area_um2])"
    }
    set moved [lsearch -all -inline -not [lmap pin {g/A g/B g/C g/D} {expr {[pin_net_after $model $pin] eq "n_late" ? $pin : ""}}] ""]
    check {[pin_net_after $model g/E] ne "n_late" && [llength $moved] == 1} "n_late leaves g/E for a faster input ([join $moved])"

    # check the prediction and re-time the plan in OpenSTA
    set dumps [retime_plan pin_swap_setup [file join $plan_dir changes.tcl]]
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set predicted [predicted_after [dict get $result predicted] $endpoint setup $scene]
        set retimed [lindex [dict get $dumps $scene pins $endpoint] 1]
        note "$endpoint setup in $scene: start $start, predicted $predicted, OpenSTA $retimed"
        check {[is_number $predicted] && $predicted >= 0} "$endpoint setup in $scene is predicted fixed ($predicted)"
        check {[llength [report_rows [dict get $result report] $endpoint setup $scene]] == 0} "$endpoint has no setup row for $scene"
        check {[is_number $predicted] && [is_number $retimed] && abs($predicted - $retimed) <= $::retime_tolerance} \
            "$endpoint setup in $scene is predicted within $::retime_tolerance ps of OpenSTA ($predicted against $retimed)"
    }
    set guard [option_value $view hold_guard_ps]
    foreach scene [fast_scenes] {
        set predicted [predicted_after [dict get $result predicted] $endpoint hold $scene]
        set retimed [lindex [dict get $dumps $scene pins $endpoint] 2]
        note "$endpoint hold in $scene: predicted $predicted, OpenSTA $retimed"
        check {[is_number $retimed] && $retimed >= $guard} "$endpoint hold in $scene stays above the hold guard in OpenSTA ($retimed)"
        check {[is_number $predicted] && [is_number $retimed] && $predicted <= $retimed + $::retime_tolerance} \
            "$endpoint hold in $scene is not predicted above OpenSTA ($predicted against $retimed)"
    }
}

proc test_pin_swap_hold {} {
    set endpoint ff_q/D

    # check the case: the swap would fix setup and break the hold guard
    set snapshot [build_snapshot pin_swap_hold]
    set view [load_snapshot $snapshot]
    check_no_other_move $view
    set guard [option_value $view hold_guard_ps]
    set dumps [retime_into pin_swap_hold [hand_swaps $view [file join $::unit_build $::test_name hand] {g/A g/E}] hand]
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set swapped [lindex [dict get $dumps $scene pins $endpoint] 1]
        check {$start < 0 && [is_number $swapped] && $swapped >= 0} \
            "$endpoint fails setup in $scene ($start) and a swap of g/A and g/E fixes it in OpenSTA ($swapped)"
    }
    set gain [retimed_tns_gain $view $dumps [list $endpoint]]
    check {$gain >= $::swap_least_gain} "the swap gains $gain ps of slow TNS in OpenSTA, at least $::swap_least_gain ps"
    foreach scene [fast_scenes] {
        set start [start_slack $view $endpoint hold $scene]
        set through [start_slack $view g/E hold $scene]
        set swapped [lindex [dict get $dumps $scene pins $endpoint] 2]
        set floor [expr {min($guard, $start)}]
        check {$through == $start && $start >= 0 && [is_number $swapped] && $swapped < $floor} \
            "$endpoint hold in $scene is set through g/E ($start) and falls below $floor in OpenSTA after the swap ($swapped)"
    }

    # plan and check that g keeps its pins
    set result [check_plan $view [plan $snapshot]]
    set model [dict get $result model]
    set swaps [pin_swaps_on $model g]
    check {[llength $swaps] == 0} "the plan holds no pin_swap on g ([lmap swap $swaps {dict get [lindex $swap 0] number}])"
    foreach pin {g/A g/B g/C g/D g/E} {
        check {[pin_net_after $model $pin] eq [dict get $view pin_index $pin net]} "$pin keeps its net [dict get $view pin_index $pin net]"
    }
    check_reported [dict get $result report] $endpoint setup [slow_scenes] $::reasons
}

proc test_pin_swap_unlike {} {
    set endpoint ff_q/D

    # check the case: trading g/A2 with the unlike g/B would gain enough
    set snapshot [build_snapshot pin_swap_unlike]
    set view [load_snapshot $snapshot]
    check_no_other_move $view
    set dumps [retime_into pin_swap_unlike [hand_swaps $view [file join $::unit_build $::test_name hand] {g/A2 g/B}] hand]
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set swapped [lindex [dict get $dumps $scene pins $endpoint] 1]
        check {$start < 0 && [is_number $swapped] && $swapped > $start + 1.0} \
            "$endpoint fails setup in $scene ($start) and a swap of g/A2 and g/B would gain in OpenSTA ($swapped)"
    }
    set gain [retimed_tns_gain $view $dumps [list $endpoint]]
    check {$gain >= $::swap_least_gain} "that swap would gain $gain ps of slow TNS in OpenSTA, at least $::swap_least_gain ps"

    # plan and check that no swap pairs A1 or A2 with B
    set result [check_plan $view [plan $snapshot]]
    set model [dict get $result model]
    foreach swap [pin_swaps_on $model g] {
        lassign $swap change pairs
        set ports [lsort [lmap {pin net} $pairs {lindex [split $pin /] end}]]
        check {$ports eq {A1 A2}} "change [dict get $change number] trades A1 with A2 alone ([join $ports { and }])"
    }
    foreach pin {g/A1 g/A2} {
        check {[pin_net_after $model g/B] ne [dict get $view pin_index $pin net]} \
            "g/B never takes the net of $pin ([pin_net_after $model g/B])"
    }
}

proc test_pin_swap_protected {} {
    set gates {g_dt g_late g_ck}
    set endpoints {g_dt ff_q1/D g_late ff_q2/D g_ck ff_q3/D}

    # check the case: each swap of A and E would fix its endpoint
    set snapshot [build_snapshot pin_swap_protected]
    set view [load_snapshot $snapshot]
    check_no_other_move $view
    set nets [dict get $view net_index]
    check {[dict get $nets q_d dont_touch] && [dict get $nets q_l2 dont_touch] && [dict get $nets clk clock]} \
        "q_d and q_l2 are dont-touch and clk is a clock net in nets.tsv"
    set pairs [concat {*}[lmap gate $gates {list $gate/A $gate/E}]]
    set dumps [retime_into pin_swap_protected [hand_swaps $view [file join $::unit_build $::test_name hand] $pairs] hand]
    dict for {gate endpoint} $endpoints {
        foreach scene [slow_scenes] {
            set start [start_slack $view $endpoint setup $scene]
            set swapped [lindex [dict get $dumps $scene pins $endpoint] 1]
            check {$start < 0 && [is_number $swapped] && $swapped >= 0} \
                "$endpoint fails setup in $scene ($start) and a swap of $gate/A and $gate/E fixes it in OpenSTA ($swapped)"
        }
        set gain [retimed_tns_gain $view $dumps [list $endpoint]]
        check {$gain >= $::swap_least_gain} "the swap on $gate gains $gain ps of slow TNS in OpenSTA, at least $::swap_least_gain ps"
    }

    # plan and check the held nets never move
    set result [check_plan $view [plan $snapshot]]
    set model [dict get $result model]
    foreach gate $gates {
        set swaps [pin_swaps_on $model $gate]
        check {[llength $swaps] == 0} "the plan holds no pin_swap on $gate ([lmap swap $swaps {dict get [lindex $swap 0] number}])"
    }
    set named [lsearch -all -inline -regexp [command_words_of $model] {^(q_d|q_l2|clk)$}]
    check {[llength $named] == 0} "the change list never names q_d, q_l2 or clk ([join $named])"
    dict for {gate endpoint} $endpoints {
        check_reported [dict get $result report] $endpoint setup [slow_scenes] $::reasons
    }
}

# Plan pin_swap_unlike, add a spoiled pin_swap to a copy of its change list
# and check that the harness's own rule finds the fault.
proc spoiled_swap {kind} {
    set snapshot [build_snapshot pin_swap_unlike]
    set view [load_snapshot $snapshot]
    set plan_dir [plan $snapshot]
    lassign [replay_change_list $view [file join $plan_dir changes.tcl]] model faults
    check {[llength $faults] == 0} "the plan's own change list keeps the rule ([join $faults {; }])"

    # append one change on the nets that the plan leaves on g
    set text [string trimright [read_text [file join $plan_dir changes.tcl]] "\n"]
    set number [expr {[llength [dict get $model changes]] ? [dict get [lindex [dict get $model changes] end] number] + 1 : 1}]
    switch -- $kind {
        unlike {
            set pin_a g/A2
            set pin_b g/B
            set nets [list [pin_net_after $model $pin_a] [pin_net_after $model $pin_b]]
            set lines [list "disconnect_pin {[lindex $nets 0]} {$pin_a}" "disconnect_pin {[lindex $nets 1]} {$pin_b}" \
                "connect_pin {[lindex $nets 1]} {$pin_a}" "connect_pin {[lindex $nets 0]} {$pin_b}"]
            set pattern {not like pins}
        }
        form {
            # Each pin goes back to its own net, so nothing is traded.
            set pin_a g/A1
            set pin_b g/A2
            set nets [list [pin_net_after $model $pin_a] [pin_net_after $model $pin_b]]
            set lines [list "disconnect_pin {[lindex $nets 0]} {$pin_a}" "disconnect_pin {[lindex $nets 1]} {$pin_b}" \
                "connect_pin {[lindex $nets 0]} {$pin_a}" "connect_pin {[lindex $nets 1]} {$pin_b}"]
            set pattern {does not connect}
        }
    }
    set spoiled [file join [file dirname $snapshot] spoiled changes.tcl]
    file mkdir [file dirname $spoiled]
    write_text $spoiled "$text\n# change $number kind=pin_swap purpose=setup target={ff_q/D} depends= area_um2=0\n[join $lines \n]\n"
    note "spoiled change $number: [join $lines {; }]"
    lassign [replay_change_list $view $spoiled] - faults
    foreach fault $faults {
        note "harness: $fault"
    }
    set found [lsearch -all -inline $faults "change $number: *$pattern*"]
    check {[llength $found] > 0} "the harness finds change $number: $pattern"
}

proc test_bad_pin_swap_unlike {} {
    spoiled_swap unlike
}

proc test_bad_pin_swap_form {} {
    spoiled_swap form
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
