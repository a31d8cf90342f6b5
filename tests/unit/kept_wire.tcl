# Kept-load wire test

# Define the tests before sourcing review2.tcl, whose last sourced script
# runs the test named on the command line.

# Kept-load wire

proc test_split_kept_wire {} {
    set case split_kept_wire
    set driver u_drv/Y
    set net n_big
    set guard 5.0

    # build the snapshot with the SDC capacitance limit
    set snapshot [build_snapshot $case]
    set view [load_snapshot $snapshot]
    set start [time_case_caps [file join $::cases_dir $case] $view start]
    apply_cap_limits $snapshot $start
    set view [load_snapshot $snapshot]

    # check the case
    set loads [split [dict get $view net_index $net loads] " "]
    set resistance [dict get $view net_index $net wire_res.fast]
    check {[llength $loads] >= 45 && $resistance >= 2.0} \
        "$net drives [llength $loads] loads over $resistance kohm of wire"
    set near {}
    foreach pin $loads {
        set distance [point_distance [list [dict get $view pin_index $pin x] [dict get $view pin_index $pin y]] \
            [list [dict get $view pin_index $driver x] [dict get $view pin_index $driver y]]]
        if {$distance <= 10.0} {
            lappend near $pin
        }
    }
    note "loads within 10 um of $driver: [join $near {, }]"
    check {[llength $near] > 0} "some loads lie within 10 um of $driver"
    foreach pin $near {
        foreach scene [fast_scenes] {
            set hold [dict get $view pin_index $pin hold_slack.$scene]
            check {$hold >= $guard + 20 && $hold <= $guard + 50} \
                "$pin starts at $hold ps of hold in $scene, 20 to 50 ps above the guard"
        }
    }
    foreach scene $::scene_names {
        lassign [dict get $start $scene caps $driver] limit load
        check {$limit == 20 && $load >= 2 * $limit} "$driver drives $load fF against $limit fF in $scene"
    }

    # plan and judge the splits
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    set splits [changes_where $model kind buffer purpose {slew cap}]
    note "the plan holds [llength [dict get $model changes]] changes, [llength $splits] of them electrical load splits"
    check {[llength $splits] > 0} "the plan splits $net"
    set kept [lmap pin $near {expr {[pin_net_after $model $pin] eq $net ? $pin : [continue]}}]
    note "near loads kept on $net: [join $kept {, }]"

    # re-time the planned netlist with estimated wires
    set per_micron [wire_cap_per_micron $snapshot]
    set wires {}
    foreach edited [edited_nets $model $view] {
        lappend wires $edited [estimated_wire $model $view [dict get $model pins $edited] $per_micron]
    }
    set folder [write_planned_case $case $model $view $wires [file join $::unit_build $::test_name plan case]]
    set dumps [time_case_caps $folder $view plan]
    foreach scene $::scene_names {
        lassign [dict get $dumps $scene caps $driver] limit load
        lassign [dict get $start $scene caps $driver] - start_load
        check {$load < $start_load} "OpenSTA gives $driver $load fF in $scene after the plan, below the start's $start_load fF"
    }
    foreach pin $kept {
        foreach scene [fast_scenes] {
            set hold [lindex [dict get $dumps $scene pins $pin] 2]
            check {[is_number $hold] && $hold >= $guard} "OpenSTA keeps $pin at $hold ps of hold in $scene, at or above the guard"
        }
    }
}

source [file join [file dirname [info script]] review2.tcl]
