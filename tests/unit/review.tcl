# Design review tests

source [file join [file dirname [info script]] harness.tcl]

# Return the replace_cell commands of a change as {instance master} pairs.
proc replacements {change} {
    set result {}
    foreach command [change_commands $change] {
        if {[lindex $command 0] eq "replace_cell"} {
            lappend result [lrange $command 1 2]
        }
    }
    return $result
}

# Changes whose commands name any of some objects.
proc changes_naming {changes objects} {
    set result {}
    foreach change $changes {
        set hit 0
        foreach command [change_commands $change] {
            foreach word [lrange $command 1 end] {
                set owner [lindex [split $word /] 0]
                if {$word in $objects || ([string first / $word] > 0 && $owner in $objects)} {
                    set hit 1
                }
            }
        }
        if {$hit} {
            lappend result $change
        }
    }
    return $result
}

proc test_a1_shared_endpoint {} {
    set result [plan_case a1_shared_endpoint]
    set model [dict get $result model]
    set view [dict get $result view]
    set predicted [dict get $result predicted]

    # check no hold move spends setup room that is not positive
    set setup_path {ff_l1 g1 g2 g3 ff_e q_l1 n_g1 n_g2 n_g3 n_m ff_e/D m/A m/Y}
    set hold_changes [changes_where $model purpose hold]
    set on_path [changes_naming $hold_changes $setup_path]
    foreach change $hold_changes {
        if {[lsearch -exact -index 0 [replacements $change] m] < 0 || $change in $on_path} {
            continue
        }
        lappend on_path $change
    }
    foreach scene [slow_scenes] {
        set after [predicted_after $predicted ff_e/D setup $scene]
        check {[is_number $after] && $after >= -40.01} "ff_e/D setup in $scene is predicted at or above its start (predicted $after)"
        if {[llength $on_path]} {
            check {[is_number $after] && $after >= 0} "hold changes [lmap c $on_path {dict get $c number}] on the setup path of ff_e/D leave it at or above zero in $scene (predicted $after)"
        }
    }
    note "hold changes on the setup path of ff_e/D: [llength $on_path]"

    # check the hold violation is fixed or reported as a conflict
    set guard [option_value $view hold_guard_ps]
    foreach scene [fast_scenes] {
        set after [predicted_after $predicted ff_e/D hold $scene]
        set rows [report_rows [dict get $result report] ff_e/D hold $scene]
        set reason [expr {[llength $rows] ? [dict get [lindex $rows 0] reason] : ""}]
        check {([is_number $after] && $after >= 0 && [llength $rows] == 0) || $reason eq "hold_setup_conflict"} \
            "ff_e/D hold in $scene is fixed or reported as hold_setup_conflict (predicted $after, reason '$reason')"
    }
}

proc test_a2_conflict {} {
    set result [plan_case a2_conflict]
    set model [dict get $result model]
    set view [dict get $result view]
    set report [dict get $result report]
    set predicted [dict get $result predicted]

    # check ff_e is fixed on its side branch, away from the setup path
    set setup_path {ff_l1 g1 g2 g3 ff_e q_l1 n_g1 n_g2 n_g3 n_m ff_e/D m/A m/Y}
    set hold_changes [changes_where $model purpose hold]
    set on_path [changes_naming $hold_changes $setup_path]
    check {[llength $on_path] == 0} "no hold change touches the setup path of ff_e/D (changes [lmap c $on_path {dict get $c number}])"
    set branch [changes_naming $hold_changes {ff_l2 s1 q_l2 n_s1 m/B}]
    check {[llength $branch] > 0} "a hold change sits on the side branch ff_l2, s1, m/B"
    check_fixed_hold $result ff_e/D

    # check the single-path endpoint is a reported conflict, never no_legal_move
    check_reported $report ff_e2/D hold [fast_scenes] hold_setup_conflict
    foreach row [concat [report_rows $report ff_e2/D hold] [report_rows $report ff_e/D hold]] {
        check {[dict get $row detail] ni {"" -}} "the [dict get $row scene] row of [dict get $row object] gives its figures ([dict get $row detail])"
    }
}

proc check_fixed_hold {result endpoint} {
    set guard [option_value [dict get $result view] hold_guard_ps]
    foreach scene [fast_scenes] {
        set after [predicted_after [dict get $result predicted] $endpoint hold $scene]
        if {[is_number $after] && $after < $guard} {
            note "$endpoint hold in $scene is predicted at $after ps, below the hold guard"
        }
        check {[is_number $after] && $after >= 0} "$endpoint hold in $scene is predicted at or above zero (predicted $after)"
        check {[llength [report_rows [dict get $result report] $endpoint hold $scene]] == 0} "$endpoint has no hold row for $scene"
    }
}

# Write the re-timed files of the check command from the prediction, with
# one value breaking the bound of the given change.
proc write_retimed {view predicted change folder} {
    set header pin
    foreach kind {setup_slack hold_slack} {
        foreach scene $::scene_names {
            lappend header $kind.$scene
        }
    }
    set target [dict get $change target]
    set purpose [dict get $change purpose]
    set rows {}
    dict for {pin record} [dict get $view pin_index] {
        if {![dict get $record endpoint]} {
            continue
        }
        set row [list $pin]
        foreach kind {setup hold} {
            foreach scene $::scene_names {
                set value [predicted_after $predicted $pin $kind $scene]
                if {![is_number $value]} {
                    set value [dict get $record ${kind}_slack.$scene]
                }
                if {$pin eq $target && $purpose eq $kind && [is_number $value]} {
                    set start [dict get $record ${kind}_slack.$scene]
                    set value [format %.2f [expr {min(0, $start) - 20}]]
                }
                lappend row $value
            }
        }
        lappend rows $row
    }
    write_tsv [file join $folder timing.tsv] timing $header $rows

    set rows {}
    if {$purpose in {slew cap} && [dict exists $view pin_index $target]} {
        foreach scene $::scene_names {
            set limit [dict get $view pin_index $target max_$purpose.$scene]
            if {[is_number $limit]} {
                lappend rows [list $target $scene $purpose [format %.2f [expr {$limit * 1.5}]] $limit]
            }
        }
    }
    write_tsv [file join $folder electrical.tsv] electrical {pin scene kind value limit} $rows
    return [llength $rows]
}

proc test_a3_dependants {} {
    set result [plan_case a3_dependants]
    set model [dict get $result model]
    set view [dict get $result view]
    set changes [dict get $model changes]

    # find a change that another one depends on
    set dependants {}
    foreach change $changes {
        foreach depend [split [dict get $change depends] ", "] {
            if {$depend ne ""} {
                dict lappend dependants $depend [dict get $change number]
            }
        }
    }
    check {[dict size $dependants] > 0} "the plan makes a dependent pair, so that withdrawal can be tested"
    if {[dict size $dependants] == 0} {
        return
    }
    set first [lindex [dict keys $dependants] 0]
    set withdrawn [list $first]
    for {set index 0} {$index < [llength $withdrawn]} {incr index} {
        set number [lindex $withdrawn $index]
        if {[dict exists $dependants $number]} {
            foreach dependant [dict get $dependants $number] {
                if {$dependant ni $withdrawn} {
                    lappend withdrawn $dependant
                }
            }
        }
    }
    set first_change [lindex [changes_where $model number $first] 0]
    note "breaking change $first ([dict get $first_change kind] for [dict get $first_change purpose] at [dict get $first_change target]), dependants [lrange $withdrawn 1 end]"

    # run the check on re-timed files that break the first change's bound
    set test_dir [file dirname [dict get $result snapshot]]
    set retimed [file join $test_dir retimed]
    file mkdir $retimed
    write_retimed $view [dict get $result predicted] $first_change $retimed
    set out [file join $test_dir check]
    file delete -force $out
    lassign [run_engine check --snapshot [dict get $result snapshot] --plan [dict get $result plan_dir] \
        --timing [file join $retimed timing.tsv] --electrical [file join $retimed electrical.tsv] \
        --out $out --pass 1] code output
    write_text [file join $test_dir check.out] $output
    if {$code != 0} {
        abort "check exited with code $code, expected 0"
    }

    # check the reduced list drops the change and its dependants, and replays
    set reduced [check_change_list $view [file join $out changes.tcl]]
    set kept [lmap change [dict get $reduced changes] {dict get $change number}]
    foreach number $withdrawn {
        check {$number ni $kept} "change $number is withdrawn"
    }
    set original {}
    foreach change $changes {
        dict set original [dict get $change number] [dict get $change text]
    }
    foreach change [dict get $reduced changes] {
        set number [dict get $change number]
        check {[dict exists $original $number] && [dict get $original $number] eq [dict get $change text]} "kept change $number is unchanged from the plan"
    }

    # check withdrawn.tsv names them and marks the dependants
    set table [read_tsv [file join $out withdrawn.tsv]]
    set listed [lmap row [dict get $table rows] {lindex $row 0}]
    foreach number $withdrawn {
        check {$number in $listed} "withdrawn.tsv lists change $number"
    }
    foreach number [lrange $withdrawn 1 end] {
        set rows [lsearch -all -inline -index 0 [dict get $table rows] $number]
        check {[string first dependant [join $rows]] >= 0} "withdrawn.tsv marks change $number as a dependant"
    }
}

proc test_a5_left_gap {} {
    set result [plan_case a5_left_gap]
    set model [dict get $result model]
    set view [dict get $result view]

    # check ff_p is never resized, since its only free site is on its left
    set width [dict get $view masters [dict get $view cell_index ff_p master] width]
    set after [cell_master $model ff_p]
    check {abs([dict get $view masters $after width] - $width) < 0.0005} "ff_p keeps its width ($after)"
    lassign [dict get $model place ff_p] x y
    check {abs($x - [dict get $view cell_index ff_p x]) < 0.0005} "ff_p keeps its origin"
    check_reported [dict get $result report] ff_q/D setup [slow_scenes] {no_room no_legal_move}
}

proc test_p2_tns {} {
    set result [plan_case p2_tns]
    set model [dict get $result model]
    set view [dict get $result view]

    # check ff_a/D gains more than an upsized g would take from it
    # (6.5 ps in OpenSTA), so that only the summed TNS rule can refuse g
    foreach scene [slow_scenes] {
        set start [start_slack $view ff_a/D setup $scene]
        set after [predicted_after [dict get $result predicted] ff_a/D setup $scene]
        check {[is_number $after] && $after >= $start + 6.5} "ff_a/D setup in $scene is predicted at least 6.5 ps above its start $start (predicted $after)"
    }

    # check g is not upsized, which helps ff_b/D less than it costs ff_a/D
    set on_g [changes_naming [dict get $model changes] {g}]
    check {[llength $on_g] == 0} "no change touches g (changes [lmap c $on_g {dict get $c number}])"
    check_reported [dict get $result report] ff_b/D setup [slow_scenes] $::reasons
    lassign [slow_tns [dict get $result summary]] before after
    note "predicted slow TNS over both modes $before to $after ps"
}

proc test_p3_other_checks {} {
    set result [plan_case p3_other_checks]
    set model [dict get $result model]
    set report [dict get $result report]

    # check the setup swap of s is refused because of ff_e4 slow-corner hold
    set on_s [changes_naming [dict get $model changes] {s}]
    check {[llength $on_s] == 0} "no change touches s (changes [lmap c $on_s {dict get $c number}])"
    check_reported $report ff_e3/D setup [slow_scenes] $::reasons

    # check the hold fix of ff_e5 is refused because of its fast-corner setup
    set on_e5 [changes_naming [dict get $model changes] {ff_l5 ff_e5 q_l5}]
    check {[llength $on_e5] == 0} "no change touches the path of ff_e5 (changes [lmap c $on_e5 {dict get $c number}])"
    check_reported $report ff_e5/D hold [fast_scenes] $::reasons
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
