# Repeater on a resistive wire

# Define the test before sourcing the repeater tests, because their last line
# runs the test named on the command line and this one uses their checks.
proc test_repeat_arrival_bound {} {
    set driver u_drv
    set net n_long
    set endpoint ff_dst/D

    # check the case: a weak driver, a long wire with a large lumped RC
    set snapshot [build_snapshot repeat_arrival_bound]
    set view [load_snapshot $snapshot]
    check_fixed_driver $view $driver
    check_net $view $net >= [list $endpoint]
    check_failing $view $endpoint
    set guard [option_value $view hold_guard_ps]
    foreach scene [fast_scenes] {
        set start [start_slack $view $endpoint hold $scene]
        check {[is_number $start] && $start >= $guard} "$endpoint passes fast hold in $scene ($start ps against the $guard ps guard)"
    }

    # check the arrivals are the only source of the fast wire delay
    set listed [listed_paths_through $snapshot $endpoint hold [fast_scenes]]
    check {[llength $listed] == 0} "no listed fast-corner hold path passes $endpoint ([llength $listed])"
    foreach scene [fast_scenes] {
        foreach edge {rise fall} {
            set driver_arrival [dict get $view pin_index $driver/Y arrival_$edge.$scene]
            set load_arrival [dict get $view pin_index $endpoint arrival_$edge.$scene]
            if {![check {[is_number $driver_arrival] && [is_number $load_arrival]} \
                "$driver/Y and $endpoint have $edge arrivals in $scene ($driver_arrival, $load_arrival)"]} {
                continue
            }
            set wire_delay [expr {$load_arrival - $driver_arrival}]
            check {abs($wire_delay) <= 0.01} "$edge arrivals give $net no wire delay in $scene ([format %.2f $wire_delay] ps)"
        }
    }
    set lumped [expr {[dict get $view net_index $net wire_res.fast] * [dict get $view net_index $net total_cap.fast]}]
    note "$net lumped R times C at the fast corner: [format %.2f $lumped] ps"

    # plan and find the repeater
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    dict set result view $view
    set model [dict get $result model]
    set repeaters [changes_where $model kind buffer purpose setup]
    set taking [changes_taking $model $view buffer $endpoint 1]
    if {![check {[llength $taking] == 1} "one buffer change takes $endpoint alone ([llength $taking] of [llength $repeaters] setup buffers)"]} {
        foreach row [report_rows [dict get $result report] $endpoint] {
            note "report: [dict get $row scene] [dict get $row check] [dict get $row reason]: [dict get $row detail]"
        }
        abort "no repeater to re-time"
    }
    lassign [lindex $taking 0] change cell
    set master [cell_master $model $cell]
    set allowed [repeater_masters $view]
    check {$master in $allowed} "$cell is one of the repeater masters [join $allowed { and }] ($master)"
    check {[pin_net_after $model $cell/A] eq $net} "$cell is driven from $net ([pin_net_after $model $cell/A])"
    check_near $result $cell $driver/Y
    check_buffer_form $change $net $endpoint
    check_better $result $endpoint
    set new_net [pin_net_after $model $endpoint]

    # re-time with the old wire on the new net
    # The moved load keeps the old route, and the stub to the repeater beside
    # the driver is given the case's default wire.
    set settings [case_settings [file join $::cases_dir repeat_arrival_bound]]
    set old_wire [dict get $view net_index $net wire_cap.slow]
    set stub [dict get $settings default_wire_cap]
    set long_route [retime_model repeat_arrival_bound $model $view [list $net $stub $new_net $old_wire] long_route]

    # re-time with the shortest route of the new net
    # A reroute can come back shorter than the old wire, which speeds the
    # repeater and costs hold, so hold is also checked at the half-perimeter
    # times the smallest capacitance per micron of the routing layers.
    set pins [dict get $model pins $new_net]
    set xs [lmap pin $pins {lindex [model_pin_point $model $view $pin] 0}]
    set ys [lmap pin $pins {lindex [model_pin_point $model $view $pin] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set per_micron {}
    foreach layer [tsv_records [read_tsv [file join $snapshot layers.tsv]]] {
        if {[dict get $layer layer] ne "M1"} {
            lappend per_micron [dict get $layer cap.fast]
        }
    }
    set short_wire [format %.2f [expr {$span * [tcl::mathfunc::min {*}$per_micron]}]]
    note "$new_net spans [format %.2f $span] um, so its shortest route carries $short_wire fF"
    set short_route [retime_model repeat_arrival_bound $model $view [list $net $stub $new_net $short_wire] short_route]

    # check the re-time moved the load
    foreach {pin wanted} [list $endpoint $new_net $cell/A $net] {
        set given [lindex [dict get $long_route func.slow pins $pin] 4]
        check {$given eq $wanted} "the re-timed netlist has $pin on $wanted ($given)"
    }

    # check fast hold in both re-times
    set predicted [dict get $result predicted]
    foreach {label dumps} [list "old wire" $long_route "shortest route" $short_route] {
        foreach scene [fast_scenes] {
            foreach pin [dict get $dumps $scene endpoints] {
                set hold [lindex [dict get $dumps $scene pins $pin] 2]
                if {$hold eq "-"} {
                    note "$pin has no hold check in $scene"
                    continue
                }
                check {$hold >= $guard} "$pin fast hold in $scene stays at or above the $guard ps guard with the $label ($hold ps)"
            }
        }
    }
    foreach scene [fast_scenes] {
        set before [start_slack $view $endpoint hold $scene]
        set after [predicted_after $predicted $endpoint hold $scene]
        set retimed [lindex [dict get $short_route $scene pins $endpoint] 2]
        check {[is_number $after] && $after <= $retimed + 0.01} "$endpoint fast hold in $scene is predicted at or below the re-time ($before to $after ps, OpenSTA $retimed ps)"
        set room [expr {$retimed - $guard}]
        check {$room < $lumped - 0.01} "the re-time leaves $endpoint [format %.2f $room] ps above the guard in $scene, less than the lumped R times C of $net"
    }

    # check the slow TNS gain against the prediction
    lassign [slow_tns [dict get $result summary]] predicted_before predicted_after
    set predicted_gain [expr {$predicted_after - $predicted_before}]
    set start_tns 0.0
    set retimed_tns 0.0
    foreach scene [slow_scenes] {
        foreach pin [dict get $long_route $scene endpoints] {
            set start [start_slack $view $pin setup $scene]
            set retimed [lindex [dict get $long_route $scene pins $pin] 1]
            if {[is_number $start] && $start < 0} {
                set start_tns [expr {$start_tns + $start}]
            }
            if {[is_number $retimed] && $retimed < 0} {
                set retimed_tns [expr {$retimed_tns + $retimed}]
            }
        }
        set start [start_slack $view $endpoint setup $scene]
        set after [predicted_after $predicted $endpoint setup $scene]
        set retimed [lindex [dict get $long_route $scene pins $endpoint] 1]
        check {[is_number $retimed] && $after <= $retimed + 0.01} "$endpoint setup in $scene is predicted at or below the re-time ($start to $after ps, OpenSTA $retimed ps)"
    }
    set retimed_gain [expr {$retimed_tns - $start_tns}]
    set tolerance 1.0
    check {abs($retimed_gain - $predicted_gain) <= $tolerance} \
        "OpenSTA gains [format %.2f $retimed_gain] ps of slow setup TNS over both modes, within $tolerance ps of the predicted [format %.2f $predicted_gain] ps"
}

# Paths of some scenes and a check whose rows name a pin.
proc listed_paths_through {snapshot pin check scenes} {
    set found {}
    foreach row [tsv_records [read_tsv [file join $snapshot paths.tsv]]] {
        if {[dict get $row pin] eq $pin && [dict get $row check] eq $check && [dict get $row scene] in $scenes} {
            lappend found [dict get $row path]
        }
    }
    return [lsort -unique $found]
}

# Pin location after replay, new cells included.
proc model_pin_point {model view pin} {
    if {[dict exists $view pin_index $pin]} {
        return [pin_point $view $pin]
    }
    set instance [join [lrange [split $pin /] 0 end-1] /]
    lassign [dict get $model place $instance] x y orient
    set cell [dict create master [cell_master $model $instance] x $x y $y orient $orient]
    return [pin_location $cell [lindex [split $pin /] end] [dict get $view masters]]
}

# Write the netlist after replay as a copy of the case, with the given wire
# capacitance on named nets, and time it in every scene.
proc retime_model {case model view wires label} {
    set case_dir [file join $::cases_dir $case]
    set settings [case_settings $case_dir]
    set test_dir [file join $::unit_build $::test_name $label]
    set planned [file join $test_dir case]
    file mkdir $planned
    note "writing the planned netlist of case $case into $label with wires $wires"

    # ports and nets
    set ports {}
    set declarations {}
    dict for {pin record} [dict get $view pin_index] {
        if {[dict get $record instance] eq "-"} {
            lappend ports $pin
            lappend declarations "  [dict get $record direction] $pin;"
        }
    }
    set wires_declared [lmap net [lsort [dict keys [dict get $model pins]]] {
        expr {$net in $ports ? [continue] : $net}
    }]
    set lines [list "// [dict get $settings design] after the plan" \
        "module [dict get $settings design] ([join [lsort $ports] {, }]);" {*}[lsort $declarations] \
        "  wire [join $wires_declared {, }];" ""]

    # instances
    set connections {}
    dict for {pin net} [dict get $model pin_net] {
        if {[string first / $pin] >= 0} {
            dict lappend connections [join [lrange [split $pin /] 0 end-1] /] ".[lindex [split $pin /] end]($net)"
        }
    }
    foreach instance [lsort [dict keys [dict get $model master]]] {
        set pins [expr {[dict exists $connections $instance] ? [lsort [dict get $connections $instance]] : {}}]
        lappend lines "  [dict get $model master $instance] $instance ([join $pins {, }]);"
    }
    lappend lines endmodule
    write_text [file join $planned design.v] "[join $lines \n]\n"

    # wire loads
    set text [read_text [file join $case_dir case.tcl]]
    append text "\n# wires after the plan\n"
    foreach {net cap} $wires {
        append text [list dict set wire_cap $net $cap] "\n"
    }
    write_text [file join $planned case.tcl] $text

    # time every scene
    set libraries [tsv_records [dict get $view libraries]]
    set dumps {}
    foreach scene $::scene_names {
        set corner [lindex [split $scene .] 1]
        set files {}
        foreach library $libraries {
            if {[dict get $library corner] eq $corner} {
                lappend files [dict get $library path]
            }
        }
        dict set dumps $scene [time_scene $planned $scene $files 0 [file join $test_dir sta.$scene]]
    }
    return $dumps
}

source [file join [file dirname [info script]] repeaters.tcl]
