# Move tests

source [file join [file dirname [info script]] harness.tcl]

set vt_rank {R 0 L 1 SL 2}

# Check that an endpoint is predicted fixed and has no report row. The hold
# guard is a floor for the acceptance of a move, so a fixed hold endpoint
# counts from zero, and one left below the guard is noted.
proc check_fixed {result endpoint kind scenes {floor 0}} {
    foreach scene $scenes {
        set after [predicted_after [dict get $result predicted] $endpoint $kind $scene]
        if {$kind eq "hold" && [is_number $after] && $after < [option_value [dict get $result view] hold_guard_ps]} {
            note "$endpoint hold in $scene is predicted at $after ps, below the hold guard"
        }
        check {[is_number $after] && $after >= $floor - 0.01} "$kind at $endpoint in $scene is predicted at or above $floor (predicted [expr {$after eq "" ? "nothing" : $after}])"
        check {[llength [report_rows [dict get $result report] $endpoint $kind $scene]] == 0} "$endpoint has no $kind row for $scene in report.tsv"
    }
}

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

proc test_vt_swap_setup {} {
    set result [plan_case vt_swap_setup]
    set model [dict get $result model]
    set view [dict get $result view]
    set swaps [changes_where $model kind vt_swap purpose setup]
    check {[llength $swaps] > 0} "the plan holds a Vt swap for setup"

    # check every swap keeps the size and moves toward SLVT
    foreach pair [replacements $swaps] {
        lassign $pair instance master
        set old [dict get $view cell_index $instance master]
        check {[master_size $old] eq [master_size $master]} "swap of $instance keeps the size ($old to $master)"
        check {[dict get $::vt_rank [master_vt $master]] > [dict get $::vt_rank [master_vt $old]]} "swap of $instance moves toward SLVT ($old to $master)"
    }

    # check nothing but swaps, because no site is free within reach
    check {[llength [dict get $model changes]] == [llength $swaps]} "every change is a Vt swap ([llength [dict get $model changes]] changes)"
    check_fixed $result ff_b/D setup [slow_scenes]
}

proc test_hold_swap_back {} {
    set result [plan_case hold_swap_back]
    set model [dict get $result model]
    set view [dict get $result view]
    set moves [changes_where $model kind {vt_swap resize} purpose hold]
    check {[llength $moves] > 0} "the plan holds a Vt swap or a resize for hold"

    # check every move slows the cell without adding area
    foreach change $moves {
        check {[dict get $change area_um2] <= 0.0005} "hold change [dict get $change number] adds no area ([dict get $change area_um2] um2)"
    }
    foreach pair [replacements $moves] {
        lassign $pair instance master
        set old [dict get $view cell_index $instance master]
        set back [expr {[dict get $::vt_rank [master_vt $master]] < [dict get $::vt_rank [master_vt $old]]}]
        set smaller [expr {[master_function $master] eq [master_function $old] &&
            [dict get $view masters $master width] <= [dict get $view masters $old width] && $master ne $old}]
        check {$back || $smaller} "$instance goes back toward RVT or down in size ($old to $master)"
    }
    check {[llength [changes_where $model kind {buffer clone delay}]] == 0} "no cell is added for the hold fix"
    check_fixed $result ff_d/D hold [fast_scenes]
}

proc test_upsize_setup {} {
    set result [plan_case upsize_setup]
    set model [dict get $result model]
    set view [dict get $result view]
    set resizes [changes_where $model kind resize purpose {setup slew}]
    set pairs [replacements $resizes]
    check {[lsearch -exact -index 0 $pairs u6] >= 0} "the plan resizes the driver u6"

    # check the new size fits the free sites on the right and keeps the origin
    foreach pair $pairs {
        lassign $pair instance master
        if {$instance ne "u6"} {
            continue
        }
        set old [dict get $view cell_index u6 master]
        check {[master_function $master] eq [master_function $old]} "u6 keeps its function ($old to $master)"
        check {[dict get $view masters $master width] > [dict get $view masters $old width]} "u6 grows ($old to $master)"
        set x [dict get $view cell_index u6 x]
        lassign [dict get $model place u6] x_after y_after
        check {abs($x_after - $x) < 0.0005} "u6 keeps its origin x $x"
    }
    check_fixed $result ff_f/D setup [slow_scenes]
}

# Rise and fall delays of a cell from the late arrivals at its input and
# output, each given as {rise fall}.
proc arc_delays {input output} {
    foreach value [concat $input $output] {
        if {![is_number $value]} {
            abort "no arrival to take an arc delay from ($input, $output)"
        }
    }
    return [lmap from $input to $output {format %.2f [expr {$to - $from}]}]
}

# Arc delays of a buffer in the snapshot, and in an OpenSTA re-time.
proc start_arcs {view instance scene} {
    set arrivals {}
    foreach pin [list $instance/A $instance/Y] {
        lappend arrivals [list [dict get $view pin_index $pin arrival_rise.$scene] \
            [dict get $view pin_index $pin arrival_fall.$scene]]
    }
    return [arc_delays {*}$arrivals]
}

proc retimed_arcs {dumps instance scene} {
    set arrivals {}
    foreach pin [list $instance/A $instance/Y] {
        lappend arrivals [lrange [dict get $dumps $scene edges $pin] 4 5]
    }
    return [arc_delays {*}$arrivals]
}

# Slow setup TNS over both modes, at the start or in re-timed dumps.
proc endpoint_tns {view {dumps ""}} {
    set total 0.0
    foreach scene [slow_scenes] {
        dict for {pin record} [dict get $view pin_index] {
            if {![dict get $record endpoint]} {
                continue
            }
            set slack [expr {$dumps eq "" ? [start_slack $view $pin setup $scene] : [lindex [dict get $dumps $scene pins $pin] 1]}]
            if {[is_number $slack] && $slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    return [format %.2f $total]
}

# Write a change list that resizes one cell, and return its path.
proc hand_resize {view folder instance master target} {
    set old [dict get $view cell_index $instance master]
    set area [format %.5f [expr {[master_area [dict get $view masters] $master] - [master_area [dict get $view masters] $old]}]]
    file mkdir $folder
    set path [file join $folder changes.tcl]
    write_text $path [join [list "# elster-eco change list 1" "# design hand round 1" \
        "# change 1 kind=resize purpose=setup target={$target} depends= area_um2=$area" \
        "replace_cell {$instance} {$master}"] \n]\n
    return $path
}

proc test_slower_upsize {} {
    set endpoint ff_dst/D
    set buffer u_buf
    set sides {ff_side1/D ff_side2/D}
    set slower {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}

    # check the case: u_buf is the only cell that can change
    set snapshot [build_snapshot slower_upsize]
    set view [load_snapshot $snapshot]
    set masters [dict get $view masters]
    set master [dict get $view cell_index $buffer master]
    check {$master eq "BUFx6f_ASAP7_75t_SL"} "$buffer is a BUFx6f_ASAP7_75t_SL ($master)"
    set faster {}
    foreach cell [tsv_records [dict get $view cells]] {
        if {[master_vt [dict get $cell master]] ne "SL"} {
            lappend faster [dict get $cell instance]
        }
    }
    check {[llength $faster] == 0} "every cell is SLVT already ([expr {[llength $faster] ? $faster : "no other"}])"
    set sites [tsv_records [dict get $view sites]]
    set right [expr {[dict get $view cell_index $buffer x] + [dict get $masters $master width]}]
    set room [expr {[llength $sites] == 1 && abs([dict get [lindex $sites 0] x_lo] - $right) < 0.0005 ?
        [dict get [lindex $sites 0] x_hi] - $right : 0.0}]
    check {[llength $sites] == 1 && $room > 0} "the only free interval of sites.tsv starts at the right edge of $buffer ([format %.3f $room] um)"
    foreach to $slower {
        set growth [expr {[dict get $masters $to width] - [dict get $masters $master width]}]
        check {$growth <= $room + 0.0005} "$to fits there ([format %.3f $growth] um more than $master)"
    }

    # check the load, the input transition and the failing endpoints
    foreach scene [slow_scenes] {
        set load [dict get $view pin_index $buffer/Y cap.$scene]
        set transition [dict get $view pin_index $buffer/A slew.$scene]
        check {$load >= 10 && $load <= 20 && $transition >= 20 && $transition <= 40} \
            "$buffer drives $load fF from a $transition ps input transition in $scene"
        set start [start_slack $view $endpoint setup $scene]
        set through [start_slack $view $buffer/Y setup $scene]
        check {$start < 0 && $through == $start} "$endpoint fails setup in $scene ($start) through $buffer"
        foreach side $sides {
            set side_start [start_slack $view $side setup $scene]
            check {$side_start < $start} "$side on the input net of $buffer fails by more in $scene ($side_start)"
        }
    }

    # re-time hand-written resizes to the slower drives
    foreach to $slower {
        set size [master_size $to]
        set changes [hand_resize $view [file join $::unit_build $::test_name hand_$size] $buffer $to $endpoint]
        set dumps [retime_into slower_upsize $changes hand_$size]
        foreach scene [slow_scenes] {
            lassign [start_arcs $view $buffer $scene] rise_before fall_before
            lassign [retimed_arcs $dumps $buffer $scene] rise_after fall_after
            check {$rise_after > $rise_before && $fall_after > $fall_before} \
                "$to is slower than $master in OpenSTA in $scene (rise $rise_before to $rise_after ps, fall $fall_before to $fall_after ps)"
            set start [start_slack $view $endpoint setup $scene]
            set retimed [lindex [dict get $dumps $scene pins $endpoint] 1]
            check {[is_number $retimed] && $retimed < $start} "$endpoint setup in $scene falls with $to in OpenSTA ($start to $retimed ps)"
            foreach side $sides {
                note "$side setup in $scene with $to: [start_slack $view $side setup $scene] to [lindex [dict get $dumps $scene pins $side] 1] ps"
            }
        }
        note "slow setup TNS over both modes in OpenSTA: [endpoint_tns $view] ps at the start, [endpoint_tns $view $dumps] ps with $to"
    }

    # plan and check u_buf never takes a slower drive
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    set resizes [lmap pair [lsearch -all -inline -index 0 [replacements [dict get $model changes]] $buffer] {lindex $pair 1}]
    set slower_resizes [lmap to $resizes {expr {$to in $slower ? $to : [continue]}}]
    check {[llength $slower_resizes] == 0} "$buffer is never resized to BUFx8 or BUFx10 (resizes: [expr {[llength $resizes] ? [join $resizes {, }] : "none"}])"
    if {[llength $resizes]} {
        set final [cell_master $model $buffer]
        set dumps [retime_plan slower_upsize [file join $plan_dir changes.tcl]]
        foreach scene [slow_scenes] {
            lassign [start_arcs $view $buffer $scene] rise_before fall_before
            lassign [retimed_arcs $dumps $buffer $scene] rise_after fall_after

            # Allow 0.02 ps, since each arc is the difference of two arrivals rounded to 0.01 ps.
            check {$rise_after <= $rise_before + 0.02 && $fall_after <= $fall_before + 0.02} \
                "$final is no slower than $master in OpenSTA in $scene (rise $rise_before to $rise_after ps, fall $fall_before to $fall_after ps)"
        }
    } else {
        note "$buffer keeps $master, so the plan is not re-timed"
    }
    check_reported [dict get $result report] $endpoint setup [slow_scenes] $::reasons
}

proc test_load_split_slew {} {
    set result [plan_case load_split_slew]
    set model [dict get $result model]
    set view [dict get $result view]
    set buffers [changes_where $model kind buffer purpose {slew cap}]
    check {[llength $buffers] > 0} "the plan holds a load-splitting buffer for slew or capacitance"

    # check the buffer takes some loads of n_fan and is driven from it
    set loads [split [dict get $view net_index n_fan loads] " "]
    foreach cell [dict get $model new_cells] {
        set input [pin_net_after $model $cell/A]
        set output [pin_net_after $model $cell/Y]
        check {$input eq "n_fan" || [string match eco_* $input]} "new cell $cell is driven from n_fan or another new net ($input)"
        if {$output eq ""} {
            continue
        }
        set moved [lsearch -all -inline -not [dict get $model pins $output] $cell/Y]
        foreach pin $moved {
            check {$pin in $loads || [string match eco_* $pin]} "$pin moved behind $cell was a load of n_fan"
        }
    }
    check {[llength [dict get $model pins n_fan]] < [llength $loads] + 1} "n_fan drives fewer pins after the split ([expr {[llength [dict get $model pins n_fan]] - 1}] loads)"
    foreach pin $loads {
        check {[pin_net_after $model $pin] ne ""} "$pin is still connected"
    }
}

proc test_clone_setup {} {
    set result [plan_case clone_setup]
    set model [dict get $result model]
    set view [dict get $result view]
    set clones [changes_where $model kind clone purpose setup]
    check {[llength $clones] > 0} "the plan holds a driver clone for setup"

    # check the clone copies u_drv and takes some of its loads
    set loads [split [dict get $view net_index n_c loads] " "]
    foreach cell [dict get $model new_cells] {
        set master [cell_master $model $cell]
        check {[master_function $master] eq "INV"} "clone $cell is an inverter like u_drv ($master)"
        check {[pin_net_after $model $cell/A] eq "q_src"} "clone $cell is driven from q_src like u_drv"
        set output [pin_net_after $model $cell/Y]
        set moved [lsearch -all -inline -not [dict get $model pins $output] $cell/Y]
        check {[llength $moved] > 0} "clone $cell drives some loads ([llength $moved])"
        foreach pin $moved {
            check {$pin in $loads} "$pin moved to $cell was a load of n_c"
        }
    }
    foreach endpoint $loads {
        check_fixed $result $endpoint setup [slow_scenes]
    }
}

proc test_hold_delay {} {
    set result [plan_case hold_delay]
    set model [dict get $result model]
    set view [dict get $result view]
    set delays [changes_where $model kind delay purpose hold target ff_i/D]
    check {[llength $delays] > 0} "the plan holds a delay insertion for ff_i/D"

    # check ff_i/D now hangs off new cells fed from q_h
    set net [pin_net_after $model ff_i/D]
    check {[string match eco_r1_n* $net]} "ff_i/D is on a new net after replay ($net)"
    set cell [lindex [split [net_driver $model $view $net] /] 0]
    check {[string match eco_r1_c* $cell]} "the new net is driven by a new cell ($cell)"
    for {set step 0} {$step < 8 && [string match eco_r1_c* $cell]} {incr step} {
        set net [lindex [input_nets $model $view $cell] 0]
        set cell [lindex [split [net_driver $model $view $net] /] 0]
    }
    check {$net eq "q_h"} "the inserted cells are fed from q_h ($net)"
    check_fixed $result ff_i/D hold [fast_scenes]
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
