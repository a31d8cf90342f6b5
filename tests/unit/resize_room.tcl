# Resize room tests

source [file join [file dirname [info script]] harness.tcl]

# Free width that abuts a cell on its left or right side, from sites.tsv.
proc free_beside {view instance side} {
    set cell [dict get $view cell_index $instance]
    set x_lo [dict get $cell x]
    set x_hi [expr {$x_lo + [dict get $view masters [dict get $cell master] width]}]
    foreach site [tsv_records [dict get $view sites]] {
        if {abs([dict get $site y] - [dict get $cell y]) > 0.0005} {
            continue
        }
        if {($side eq "right" && abs([dict get $site x_lo] - $x_hi) < 0.0005) ||
                ($side eq "left" && abs([dict get $site x_hi] - $x_lo) < 0.0005)} {
            return [expr {[dict get $site x_hi] - [dict get $site x_lo]}]
        }
    }
    return 0.0
}

# Smallest width that any wider master of the same function adds to a cell.
proc smallest_growth {view instance} {
    set master [dict get $view cell_index $instance master]
    set width [dict get $view masters $master width]
    set growth ""
    dict for {name record} [dict get $view masters] {
        set extra [expr {[dict get $record width] - $width}]
        if {[master_function $name] eq [master_function $master] && $extra > 0.0005 &&
                ($growth eq "" || $extra < $growth)} {
            set growth $extra
        }
    }
    return $growth
}

# Check the case itself: the free sites on the right of a cell are too few
# for any upsizing, and the free sites on its left alone would hold one.
proc check_left_room {view instance} {
    set right [free_beside $view $instance right]
    set left [free_beside $view $instance left]
    set growth [smallest_growth $view $instance]
    if {![is_number $growth]} {
        abort "no wider master has the function of $instance"
    }
    check {$right < $growth - 0.0005} \
        "the smallest upsizing of $instance adds [format %.3f $growth] um, more than the [format %.3f $right] um on its right"
    check {$left >= $growth - 0.0005} "the [format %.3f $left] um on the left of $instance would hold that upsizing"
}

# Check that a cell is never named, keeps its master and keeps its corner.
proc check_untouched {result instance} {
    set model [dict get $result model]
    set cell [dict get $result view cell_index $instance]
    set named [lsearch -all -inline -regexp [command_words_of $model] "^[string map {. \\.} $instance](/|\$)"]
    check {[llength $named] == 0} "the change list never names $instance ([join $named])"
    check {[cell_master $model $instance] eq [dict get $cell master]} \
        "$instance keeps its master [dict get $cell master] ([cell_master $model $instance])"
    lassign [dict get $model place $instance] x y orientation
    check {abs($x - [dict get $cell x]) < 0.0005 && abs($y - [dict get $cell y]) < 0.0005 && $orientation eq [dict get $cell orient]} \
        "$instance keeps its corner ([dict get $cell x] [dict get $cell y] [dict get $cell orient]) after replay ([format %.3f $x] [format %.3f $y] $orientation)"
}

# The resize change of a cell, or "".
proc resize_of {model instance} {
    foreach change [changes_where $model kind resize] {
        foreach command [change_commands $change] {
            if {[lindex $command 0] eq "replace_cell" && [lindex $command 1] eq $instance} {
                return $change
            }
        }
    }
    return ""
}

# Check that a mirrored cell is upsized in place. Its change must place it
# again after the replace_cell, at the frame origin of the new master, which
# for FN and S is the right edge of the box.
proc check_grown_in_place {result instance} {
    set model [dict get $result model]
    set view [dict get $result view]
    set cell [dict get $view cell_index $instance]
    set change [resize_of $model $instance]
    check {$change ne ""} "the plan resizes $instance"
    if {$change eq ""} {
        return
    }

    # check the new master
    set old [dict get $cell master]
    set new [cell_master $model $instance]
    set width [dict get $view masters $new width]
    check {[master_function $new] eq [master_function $old]} "$instance keeps its function ($old to $new)"
    check {$width > [dict get $view masters $old width] + 0.0005} "$instance grows ($old to $new)"

    # check the place_inst follows the replace_cell
    set steps {}
    set origin {}
    foreach command [change_commands $change] {
        set name [lindex $command 1]
        if {[lindex $command 0] eq "place_inst"} {
            set name [lindex $command [expr {[lsearch -exact $command -name] + 1}]]
            if {$name eq $instance} {
                set origin [lindex $command [expr {[lsearch -exact $command -origin] + 1}]]
            }
        }
        lappend steps [list [lindex $command 0] $name]
    }
    set replace [lsearch -exact $steps [list replace_cell $instance]]
    set place [lsearch -exact $steps [list place_inst $instance]]
    check {$place > $replace} \
        "change [dict get $change number] gives a place_inst of $instance after its replace_cell ([join [lmap step $steps {lindex $step 0}] {, }])"

    # check the origin is the right edge at the old corner
    set x_origin [expr {[dict get $cell x] + $width}]
    set y_origin [expr {[dict get $cell y] + ([dict get $cell orient] eq "S" ? [dict get $view masters $new height] : 0.0)}]
    check {[llength $origin] == 2 && abs([lindex $origin 0] - $x_origin) < 0.0005 && abs([lindex $origin 1] - $y_origin) < 0.0005} \
        "place_inst of $instance gives the frame origin [format %.3f $x_origin] [format %.3f $y_origin] ($origin)"
    lassign [dict get $model place $instance] x y orientation
    check {abs($x - [dict get $cell x]) < 0.0005 && abs($y - [dict get $cell y]) < 0.0005 && $orientation eq [dict get $cell orient]} \
        "$instance keeps its lower-left corner ([dict get $cell x] [dict get $cell y] [dict get $cell orient]) after replay ([format %.3f $x] [format %.3f $y] $orientation)"
}

# Check that an endpoint's slow setup is predicted better than at the start.
proc check_gain {result endpoint} {
    set view [dict get $result view]
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set after [predicted_after [dict get $result predicted] $endpoint setup $scene]
        check {[is_number $after] && $after > $start + 0.01} "$endpoint setup in $scene is predicted above its start $start (predicted $after)"
    }
}

proc test_left_room_only {} {
    set result [plan_case left_room_only]

    # check u6 stays as it is, since ff_f abuts it on the right
    check_left_room [dict get $result view] u6
    check_untouched $result u6
    check_reported [dict get $result report] ff_f/D setup [slow_scenes] no_room
}

proc test_split_room {} {
    set result [plan_case split_room]
    set view [dict get $result view]

    # check u6 stays as it is, with two free sites on its right and more on its left
    set right [free_beside $view u6 right]
    check {$right > 0.0005} "u6 has free sites on its right ([format %.3f $right] um)"
    check_left_room $view u6
    check_untouched $result u6
    check_reported [dict get $result report] ff_f/D setup [slow_scenes] no_room
}

proc test_held_left_room {} {
    set result [plan_case held_left_room]

    # check u6 stays as it is, since its input B is on a dont-touch net and ff_f abuts it
    check_left_room [dict get $result view] u6
    check_untouched $result u6
    check_reported [dict get $result report] ff_f/D setup [slow_scenes] $::reasons
}

proc test_mirrored_resize {} {
    set result [plan_case mirrored_resize]
    set view [dict get $result view]
    set model [dict get $result model]

    # check the FN and S cells with room on their right grow in place
    foreach instance {u_fn u_s} endpoint {ff_e1/D ff_e2/D} {
        check_grown_in_place $result $instance
        check_gain $result $endpoint
    }

    # check the FN and S cells with room on their left only stay as they are
    foreach instance {u_m u_t} endpoint {ff_e3/D ff_e4/D} {
        check_left_room $view $instance
        check_untouched $result $instance
        check_reported [dict get $result report] $endpoint setup [slow_scenes] no_room
    }

    # check no cell moves
    set moved {}
    dict for {instance cell} [dict get $view cell_index] {
        lassign [dict get $model place $instance] x y orientation
        if {abs($x - [dict get $cell x]) > 0.0005 || abs($y - [dict get $cell y]) > 0.0005 || $orientation ne [dict get $cell orient]} {
            lappend moved $instance
        }
    }
    check {[llength $moved] == 0} "every cell keeps its lower-left corner and orientation after replay ([join $moved])"
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
