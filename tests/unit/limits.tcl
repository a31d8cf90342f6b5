# Protected objects and limits

source [file join [file dirname [info script]] harness.tcl]

# Words of the change list that name an object or a pin of it.
proc naming {model objects} {
    set hits {}
    foreach word [command_words_of $model] {
        set owner [lindex [split $word /] 0]
        if {$word in $objects || ([string first / $word] > 0 && $owner in $objects)} {
            lappend hits $word
        }
    }
    return [lsort -unique $hits]
}

proc test_dont_touch {} {
    set result [plan_case dont_touch]
    set model [dict get $result model]

    # check the dont-touch cells and their nets never appear
    set hits [naming $model {dt dt2 q_l1 n_dt q_l2 n_dt2}]
    check {[llength $hits] == 0} "the change list never names dt, dt2 or their nets ([join $hits])"

    # check the path beside dt is fixed and the one through dt2 is reported
    foreach scene [slow_scenes] {
        set after [predicted_after [dict get $result predicted] ff_e1/D setup $scene]
        check {[is_number $after] && $after >= 0} "ff_e1/D setup in $scene is predicted fixed (predicted $after)"
    }
    # Upsizing ff_l2 changes a pin on the dont-touch net q_l2, and the
    # specification leaves open whether that touches the net, so no_room
    # counts as well.
    check_reported [dict get $result report] ff_e2/D setup [slow_scenes] {dont_touch no_room}
}

proc test_clock_network {} {
    set result [plan_case clock_network]
    set model [dict get $result model]
    set view [dict get $result view]
    set report [dict get $result report]

    # check nothing on the clock network is edited
    set hits [naming $model {cb clk clk_leaf ff_k0/CLK ff_k1/CLK ff_k2/CLK ff_k3/CLK}]
    check {[llength $hits] == 0} "the change list never names the clock buffer, the clock nets or clock pins ([join $hits])"

    # check the slew violation on clk_leaf is reported as clock_network
    set leaf_pins [concat [dict get $view net_index clk_leaf driver] [split [dict get $view net_index clk_leaf loads] " "]]
    foreach scene {func.slow mode2.slow} {
        set rows {}
        foreach pin $leaf_pins {
            lappend rows {*}[report_rows $report $pin slew $scene]
        }
        check {[llength $rows] > 0} "the slew violation on clk_leaf has a report row for $scene"
        foreach row $rows {
            check {[dict get $row reason] eq "clock_network"} "[dict get $row object] slew in $scene is reported as clock_network ([dict get $row reason])"
        }
    }
}

proc test_no_room {} {
    set result [plan_case no_room]
    set model [dict get $result model]
    check {[llength [dict get $model changes]] == 0} "the plan adds nothing ([llength [dict get $model changes]] changes)"

    # check both endpoints give no_room: one is far from free sites, one is in full gcells
    check_reported [dict get $result report] ff_i1/D hold [fast_scenes] no_room
    check_reported [dict get $result report] ff_i2/D hold [fast_scenes] no_room
}

proc test_area_budget {} {
    set result [plan_case area_budget]
    set model [dict get $result model]
    set view [dict get $result view]

    # check the added area stays within the budget
    set start 0.0
    dict for {name cell} [dict get $view cell_index] {
        if {[dict get $cell kind] ni {fill tap}} {
            set start [expr {$start + [master_area [dict get $view masters] [dict get $cell master]]}]
        }
    }
    set budget [expr {$start * [option_value $view area_budget_pct] / 100.0}]
    set added 0.0
    dict for {number area} [dict get $model change_area] {
        set added [expr {$added + $area}]
    }
    check {$added <= $budget + 0.0005} "added area [format %.4f $added] um2 is within the budget [format %.4f $budget] um2 ([option_value $view area_budget_pct]% of [format %.4f $start] um2)"

    # check the endpoints left over give area_budget
    set reasons {}
    foreach row [dict get $result report] {
        if {[dict get $row check] eq "hold"} {
            lappend reasons [dict get $row reason]
        }
    }
    check {"area_budget" in $reasons} "some hold violation is reported as area_budget ([lsort -unique $reasons])"
    foreach reason [lsort -unique $reasons] {
        check {$reason eq "area_budget"} "hold rows give area_budget only ($reason)"
    }
}

proc test_full_adder {} {
    set result [plan_case full_adder]
    set model [dict get $result model]
    set view [dict get $result view]

    # check the carry net is worked on
    set fixes [changes_where $model purpose {slew cap}]
    set on_carry {}
    foreach change $fixes {
        foreach command [change_commands $change] {
            if {"n_con" in $command || [dict get $change target] in {u_fa/CON}} {
                lappend on_carry [dict get $change number]
            }
        }
    }
    check {[llength $on_carry] > 0} "a slew or capacitance change works on n_con ([lsort -unique $on_carry])"

    # check the sum output is never taken for a load of the carry net
    set hits [naming $model {n_sn}]
    check {[llength $hits] == 0 && "u_fa/SN" ni [command_words_of $model]} "the change list never names u_fa/SN or n_sn"
    check {[pin_net_after $model u_fa/SN] eq "n_sn"} "u_fa/SN stays on n_sn"
    check {[lsort [dict get $model pins n_sn]] eq [lsort [list u_fa/SN {*}[split [dict get $view net_index n_sn loads] " "]]]} "n_sn keeps exactly its pins"
    set loads [split [dict get $view net_index n_con loads] " "]
    foreach change [dict get $model changes] {
        foreach command [change_commands $change] {
            if {[lindex $command 0] eq "disconnect_pin" && [lindex $command 1] eq "n_con"} {
                check {[lindex $command 2] in $loads} "[lindex $command 2] moved off n_con is one of its loads in nets.tsv"
            }
        }
    }
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
