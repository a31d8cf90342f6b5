# Repeater and own-clone tests

source [file join [file dirname [info script]] harness.tcl]

# Wire capacitance at the slow corner from which a path stage gets a repeater
# and a clone of its own (engine guide, Moves).
set repeat_wire_cap 3.0

proc manhattan {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc pin_point {view pin} {
    return [list [dict get $view pin_index $pin x] [dict get $view pin_index $pin y]]
}

# Centre of a new cell's box after replay.
proc cell_centre {model view cell} {
    lassign [dict get $model place $cell] x y
    set master [dict get $view masters [cell_master $model $cell]]
    return [list [expr {$x + [dict get $master width] / 2.0}] [expr {$y + [dict get $master height] / 2.0}]]
}

proc output_pin {model view cell} {
    dict for {pin record} [dict get $view masters [cell_master $model $cell] pins] {
        if {[dict get $record direction] eq "output"} {
            return $cell/$pin
        }
    }
    return ""
}

# Pins that a new cell drives after replay.
proc driven_pins {model view cell} {
    set output [output_pin $model $view $cell]
    set net [pin_net_after $model $output]
    if {$net eq ""} {
        return {}
    }
    return [lsearch -all -inline -not -exact [dict get $model pins $net] $output]
}

# Changes of a kind, each with its new cell and the pins that cell drives.
proc new_cell_changes {model view kind} {
    set result {}
    foreach change [changes_where $model kind $kind] {
        foreach command [change_commands $change] {
            if {[lindex $command 0] eq "make_instance"} {
                set cell [lindex $command 1]
                lappend result [list $change $cell [driven_pins $model $view $cell]]
            }
        }
    }
    return $result
}

# Changes of a kind whose new cell drives a pin, alone or with others.
proc changes_taking {model view kind pin {alone 0}} {
    set result {}
    foreach entry [new_cell_changes $model $view $kind] {
        lassign $entry change cell loads
        if {$pin in $loads && (!$alone || [llength $loads] == 1)} {
            lappend result $entry
        }
    }
    return $result
}

# Repeater masters: the smallest SLVT buffer of drive 4, and of drive 6 or
# more, by LEF area.
proc repeater_masters {view} {
    set best {}
    dict for {name master} [dict get $view masters] {
        if {[master_function $name] ne "BUF" || [master_vt $name] ne "SL" || ![regexp {^BUFx(\d+)} $name -> drive]} {
            continue
        }
        set group [expr {$drive == 4 ? 4 : ($drive >= 6 ? 6 : 0)}]
        if {$group == 0} {
            continue
        }
        set area [master_area [dict get $view masters] $name]
        if {![dict exists $best $group] || $area < [lindex [dict get $best $group] 1]} {
            dict set best $group [list $name $area]
        }
    }
    return [lmap group [dict keys $best] {lindex [dict get $best $group] 0}]
}

# Check a driver that can neither swap toward SLVT nor grow: SLVT, and no
# free interval starting at its right edge. With single_size, its family
# must also have no other SLVT drive.
proc check_fixed_driver {view cell {single_size 1}} {
    set master [dict get $view cell_index $cell master]
    check {[master_vt $master] eq "SL"} "$cell is SLVT ($master)"
    if {$single_size} {
        set others {}
        dict for {name record} [dict get $view masters] {
            if {$name ne $master && [master_function $name] eq [master_function $master] && [master_vt $name] eq "SL"} {
                lappend others $name
            }
        }
        check {[llength $others] == 0} "[master_function $master] has no other SLVT drive ([expr {[llength $others] ? [join $others {, }] : "none"}])"
    }
    set right [expr {[dict get $view cell_index $cell x] + [dict get $view masters $master width]}]
    set y [dict get $view cell_index $cell y]
    set beside {}
    foreach site [tsv_records [dict get $view sites]] {
        if {abs([dict get $site y] - $y) < 0.0005 && abs([dict get $site x_lo] - $right) < 0.0005} {
            lappend beside [dict get $site x_lo]
        }
    }
    check {[llength $beside] == 0} "no free interval starts at the right edge of $cell (x [format %.3f $right])"
}

# Check a net's wire at the slow corner and its loads.
proc check_net {view net wire_check loads} {
    set wire [dict get $view net_index $net wire_cap.slow]
    check [list $wire $wire_check $::repeat_wire_cap] "$net has $wire fF of wire at the slow corner ($wire_check $::repeat_wire_cap fF)"
    set given [lsort [split [dict get $view net_index $net loads] " "]]
    check {$given eq [lsort $loads]} "$net has the loads [join $loads {, }] ($given)"
}

proc check_failing {view endpoint} {
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        check {[is_number $start] && $start < 0} "$endpoint fails setup in $scene ($start ps)"
    }
}

# Check an endpoint's predicted slow setup slack is above its start.
proc check_better {result endpoint} {
    foreach scene [slow_scenes] {
        set start [start_slack [dict get $result view] $endpoint setup $scene]
        set after [predicted_after [dict get $result predicted] $endpoint setup $scene]
        check {[is_number $after] && $after > $start + 0.01} "$endpoint setup in $scene is predicted better ($start to [expr {$after eq "" ? "nothing" : $after}] ps)"
    }
}

# Check a new cell's centre lies within the search radius of a pin.
proc check_near {result cell pin} {
    set view [dict get $result view]
    set radius [option_value $view search_radius_um]
    set distance [manhattan [cell_centre [dict get $result model] $view $cell] [pin_point $view $pin]]
    check {$distance <= $radius + 0.0005} "$cell lies [format %.3f $distance] um from $pin, within the search radius of $radius um"
}

# Words of a command with their quoting, for comparison with a form.
proc quoted_words {entry} {
    return [lmap word [lindex $entry 1] {
        lassign $word style text
        expr {$style eq "braced" ? "{$text}" : ($style eq "command" ? "\[$text\]" : $text)}
    }]
}

# Check a buffer change against the form of the specification's example:
# the new net, the cell and its placement, then the load moved behind it.
proc check_buffer_form {change net load} {
    set number [dict get $change number]
    set entries [dict get $change commands]
    set commands [change_commands $change]
    set cell [lindex [lsearch -inline -index 0 $commands make_instance] 1]
    set new_net [lindex [lsearch -inline -index 0 $commands odb::dbNet_create] 2]
    set master [lindex [lsearch -inline -index 0 $commands make_instance] 2]
    set place [lsearch -inline -index 0 $commands place_inst]
    set origin [lindex $place [expr {[lsearch -exact $place -origin] + 1}]]
    set orientation [lindex $place [expr {[lsearch -exact $place -orientation] + 1}]]
    set expected [list \
        [list odb::dbNet_create {[ord::get_db_block]} "{$new_net}"] \
        [list make_instance "{$cell}" $master] \
        [list place_inst -name "{$cell}" -origin "{$origin}" -orientation $orientation -status PLACED] \
        [list disconnect_pin "{$net}" "{$load}"] \
        [list connect_pin "{$net}" "{$cell/A}"] \
        [list connect_pin "{$new_net}" "{$cell/Y}"] \
        [list connect_pin "{$new_net}" "{$load}"]]
    set given [lmap entry $entries {quoted_words $entry}]
    check {$given eq $expected} "change $number has the buffer form of the specification ([join [lmap words $given {join $words}] {; }])"
    check {[string match eco_r1_c* $cell] && [string match eco_r1_n* $new_net]} "change $number names a new cell and net ($cell, $new_net)"
    foreach {key value} [list purpose setup target $load] {
        check {[dict get $change $key] eq $value} "change $number has $key=$value ([dict get $change $key])"
    }
}

proc test_repeat_single {} {
    set driver u_drv
    set net n_long
    set endpoint ff_dst/D

    # check the case: a weak driver of one far failing load over a long wire
    set snapshot [build_snapshot repeat_single]
    set view [load_snapshot $snapshot]
    check_fixed_driver $view $driver
    check_net $view $net >= [list $endpoint]
    check_failing $view $endpoint
    set radius [option_value $view search_radius_um]
    set length [manhattan [pin_point $view $driver/Y] [pin_point $view $endpoint]]
    check {$length > 2 * $radius} "$endpoint lies [format %.3f $length] um from $driver/Y, so half way would be out of reach"

    # plan and find the repeater
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    dict set result view $view
    set model [dict get $result model]
    set repeaters [changes_where $model kind buffer purpose setup]
    set taking [changes_taking $model $view buffer $endpoint 1]
    check {[llength $taking] == 1} "one buffer change takes $endpoint alone ([llength $taking] of [llength $repeaters] setup buffers)"
    foreach entry $taking {
        lassign $entry change cell loads
        set master [cell_master $model $cell]
        set allowed [repeater_masters $view]
        check {$master in $allowed} "$cell is one of the repeater masters [join $allowed { and }] ($master)"
        check {[pin_net_after $model $cell/A] eq $net} "$cell is driven from $net ([pin_net_after $model $cell/A])"
        set kept [lsort [dict get $model pins $net]]
        check {$kept eq [lsort [list $driver/Y $cell/A]]} "$net keeps only $driver/Y and $cell/A ($kept)"
        check_near $result $cell $driver/Y
        check_buffer_form $change $net $endpoint
    }

    # check the prediction
    # The harness applies only cell swaps and pin moves in OpenSTA, so a plan
    # with a new cell is not re-timed and the prediction stands alone.
    check_better $result $endpoint
}

proc test_repeat_no_room {} {
    set driver u_drv
    set net n_long
    set endpoint ff_dst/D

    # check the case: free sites near the load only
    set snapshot [build_snapshot repeat_no_room]
    set view [load_snapshot $snapshot]
    check_fixed_driver $view $driver
    check_net $view $net >= [list $endpoint]
    check_failing $view $endpoint
    set radius [option_value $view search_radius_um]
    set smallest {}
    foreach master [repeater_masters $view] {
        if {$smallest eq "" || [dict get $view masters $master width] < [dict get $view masters $smallest width]} {
            set smallest $master
        }
    }
    set width [dict get $view masters $smallest width]
    foreach target [list $driver/Y $endpoint] {
        lassign [pin_point $view $target] x y
        set nearest {}
        foreach site [tsv_records [dict get $view sites]] {
            set low [expr {[dict get $site x_lo] + $width / 2.0}]
            set high [expr {[dict get $site x_hi] - $width / 2.0}]
            if {$high < $low} {
                continue
            }
            set centre [list [expr {min(max($x, $low), $high)}] [expr {[dict get $site y] + [dict get $site height] / 2.0}]]
            set distance [manhattan $centre [list $x $y]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set reach [expr {$target eq $endpoint ? "<=" : ">"}]
        check [list $nearest ne "" && $nearest $reach $radius] \
            "the nearest free $smallest centre lies [expr {$nearest eq "" ? "nowhere" : [format %.3f $nearest]}] um from $target ($reach $radius um)"
    }

    # plan and check no repeater and a no_room row
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    set taking [changes_taking $model $view buffer $endpoint]
    check {[llength $taking] == 0} "no buffer change takes $endpoint ([lmap entry $taking {lindex $entry 1}])"
    check_reported [dict get $result report] $endpoint setup [slow_scenes] no_room
}

proc test_repeat_short {} {
    set single ff_ha/D
    set shared ff_hb/D
    set sides {ff_t1/D ff_t2/D ff_t3/D}

    # check the case: both shapes with less wire than the rule asks
    set snapshot [build_snapshot repeat_short]
    set view [load_snapshot $snapshot]
    check_fixed_driver $view u_a
    check_fixed_driver $view u_b 0
    check_net $view n_a < [list $single]
    check_net $view n_b < [concat [list $shared] $sides]
    check_failing $view $single
    check_failing $view $shared
    foreach side $sides {
        foreach scene [slow_scenes] {
            set start [start_slack $view $side setup $scene]
            check {$start > 0} "$side passes setup in $scene ($start ps)"
        }
    }

    # plan and check neither critical load is taken alone
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    foreach endpoint [list $single $shared] {
        set buffers [changes_taking $model $view buffer $endpoint]
        check {[llength $buffers] == 0} "no buffer change takes $endpoint ([lmap entry $buffers {lindex $entry 1}])"
        set clones [changes_taking $model $view clone $endpoint 1]
        check {[llength $clones] == 0} "no clone takes $endpoint alone ([lmap entry $clones {lindex $entry 1}])"
    }
    foreach change [dict get $model changes] {
        note "change [dict get $change number]: [dict get $change kind] for [dict get $change target]"
    }
}

proc test_repeat_shared {} {
    set driver u_drv
    set net n_shared
    set endpoint ff_p/D
    set sides {ff_s1/D ff_s2/D ff_s3/D}

    # check the case: the critical load on one side, the other loads on the far side
    set snapshot [build_snapshot repeat_shared]
    set view [load_snapshot $snapshot]
    check_fixed_driver $view $driver 0
    check_net $view $net >= [concat [list $endpoint] $sides]
    check_failing $view $endpoint
    lassign [pin_point $view $driver/Y] driver_x
    set endpoint_x [lindex [pin_point $view $endpoint] 0]
    foreach side $sides {
        set side_x [lindex [pin_point $view $side] 0]
        check {($side_x - $driver_x) * ($endpoint_x - $driver_x) < 0} "$side lies on the other side of $driver from $endpoint"
        foreach scene [slow_scenes] {
            set start [start_slack $view $side setup $scene]
            check {$start > 0} "$side passes setup in $scene ($start ps)"
        }
    }

    # check the repeater half way would have room
    set radius [option_value $view search_radius_um]
    set middle [lmap a [pin_point $view $driver/Y] b [pin_point $view $endpoint] {expr {($a + $b) / 2.0}}]
    set room 0
    foreach site [tsv_records [dict get $view sites]] {
        set centre [list [expr {min(max([lindex $middle 0], [dict get $site x_lo]), [dict get $site x_hi])}] [dict get $site y]]
        if {[manhattan $centre $middle] < $radius - 1.0} {
            set room 1
        }
    }
    check {$room} "free sites lie within reach of the midpoint between $driver/Y and $endpoint"

    # plan and find the clone
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    dict set result view $view
    set model [dict get $result model]
    set clones [changes_taking $model $view clone $endpoint 1]
    check {[llength $clones] == 1} "one clone change takes $endpoint alone ([llength $clones])"
    foreach entry $clones {
        lassign $entry change cell loads
        set master [cell_master $model $cell]
        set original [dict get $view cell_index $driver master]
        check {$master eq $original} "$cell is a copy of $driver ($master)"
        check {[dict get $change purpose] eq "setup" && [dict get $change target] eq $endpoint} \
            "change [dict get $change number] is for setup at $endpoint ([dict get $change purpose], [dict get $change target])"
        check {[input_nets $model $view $cell] eq [input_nets $model $view $driver]} \
            "$cell takes the inputs of $driver ([input_nets $model $view $cell])"
        check_near $result $cell $driver/Y
    }
    set kept [lsort [dict get $model pins $net]]
    check {$kept eq [lsort [concat [list $driver/Y] $sides]]} "$net keeps $driver/Y and the other loads ($kept)"
    set buffers [changes_taking $model $view buffer $endpoint]
    check {[llength $buffers] == 0} "no buffer change takes $endpoint ([lmap entry $buffers {lindex $entry 1}])"

    # check the prediction, which the harness cannot re-time
    check_better $result $endpoint
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
