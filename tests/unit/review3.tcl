# Select port split tests

# Define the tests before sourcing the electrical cluster tests, because the
# last script they source runs the test named on the command line.

set select_port sel

# OpenSTA timing of input ports

# Time a case folder in one scene with sta_dump.tcl and read every input
# port's transition on its worse edge and its worst setup and hold path
# slack, as elster-eco export writes them. Returns the dump with a ports
# entry of port -> {slew setup hold}.
proc time_scene_ports {case_dir scene files prefix} {
    lassign [split $scene .] mode corner
    file mkdir [file dirname $prefix]
    set dump $prefix.tcl
    set ports $prefix.ports
    file delete $dump $ports
    set script $prefix.sta.tcl
    write_text $script [string map [list @DUMP_SCRIPT@ [file join $::unit_dir sta_dump.tcl]] {
source {@DUMP_SCRIPT@}

# read the transition and path slacks of every input port
set figures {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_slews $port
    set text [string trim [sta::redirect_string_end]]
    if {![regexp {^(\S+) \^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)$} $text -> reported rise fall] ||
            $reported ne $name} {
        error "unparsed transition report of port $name: $text"
    }
    set slacks {}
    foreach min_max {max min} {
        set worst -
        foreach edge {rise fall} {
            set slack [lindex [worst_edge_path [sta::find_pin $name] $edge $min_max] 0]
            if {$slack ne "-" && ($worst eq "-" || $slack < $worst)} {
                set worst $slack
            }
        }
        lappend slacks $worst
    }
    dict set figures $name [list [format %.2f [expr {max($rise, $fall)}]] {*}$slacks]
}
set out [open $env(ECO_PORTS) w]
puts $out $figures
close $out
}]
    set ::env(ECO_CASE_DIR) $case_dir
    set ::env(ECO_MODE) $mode
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_LIBRARIES) [join $files "\n"]
    set ::env(ECO_DUMP) $dump
    set ::env(ECO_PORTS) $ports
    set ::env(ECO_EDGES) 0
    set ::env(ECO_CHANGES) ""
    lassign [run_command 300 sta -no_init -exit $script] code output
    write_text $prefix.log $output
    if {$code != 0 || ![file exists $dump] || ![file exists $ports]} {
        abort "OpenSTA failed on [file tail $case_dir] in scene $scene (see [file tail $prefix].log)"
    }
    set result [read_text $dump]
    dict set result ports [read_text $ports]
    return $result
}

# Time a case folder in every scene with the Liberty files of a view.
proc time_case_ports {case_dir view label} {
    set folder [file join $::unit_build $::test_name $label]
    note "timing $label in OpenSTA with its input port figures"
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
        dict set dumps $scene [time_scene_ports $case_dir $scene $files [file join $folder sta.$scene]]
    }
    return $dumps
}

# Give every input port of pins.tsv the transition of its worse edge and the
# slack of its paths, as elster-eco export does. The harness takes OpenSTA's
# port properties instead, which give one edge's transition and a slack of
# zero at a port that case analysis holds.
proc apply_port_figures {snapshot dumps} {
    set path [file join $snapshot pins.tsv]
    set table [read_tsv $path]
    set header [dict get $table header]
    set rows {}
    foreach row [dict get $table rows] {
        set pin [lindex $row 0]
        foreach scene $::scene_names {
            set ports [dict get $dumps $scene ports]
            if {![dict exists $ports $pin]} {
                continue
            }
            foreach quantity {slew setup_slack hold_slack} value [dict get $ports $pin] {
                set column [lsearch -exact $header $quantity.$scene]
                if {[lindex $row $column] ne $value} {
                    note "pins.tsv: $pin $quantity.$scene [lindex $row $column] to $value"
                }
                lset row $column $value
            }
        }
        lappend rows $row
    }
    write_tsv $path pins $header $rows
}

# Transition of a port in a port dump.
proc port_slew {dumps scene port} {
    if {![dict exists $dumps $scene ports $port]} {
        abort "OpenSTA gives no figures for port $port in $scene"
    }
    return [lindex [dict get $dumps $scene ports $port] 0]
}

# Worst transition in OpenSTA over a port and every pin on its net.
proc net_worst_slew {dumps scene port} {
    set worst [port_slew $dumps $scene $port]
    set pin_at $port
    dict for {pin figures} [dict get $dumps $scene pins] {
        if {[string first / $pin] < 0 || [lindex $figures 4] ne $port} {
            continue
        }
        set slew [lindex $figures 3]
        if {[is_number $slew] && $slew > $worst} {
            set worst $slew
            set pin_at $pin
        }
    }
    return [list $worst $pin_at]
}

# Snapshot and plan

# Build a case's snapshot with export's port figures and the trace on.
proc build_port_case {case} {
    set snapshot [build_snapshot $case]
    set view [load_snapshot $snapshot]
    set start [time_case_ports [file join $::cases_dir $case] $view start]
    apply_port_figures $snapshot $start
    set_option $snapshot trace 1
    return [list $snapshot [load_snapshot $snapshot] $start]
}

# Check the net of the port: its load count, that every load is the A1 pin
# of an AO21, that dont-touch gates keep some of them, that the case gives
# it the wire the re-time estimates, and that it is over its slew limit in
# every scene.
proc check_port_net {view snapshot} {
    set port $::select_port
    set loads [split [dict get $view net_index $port loads] " "]
    set gates [lmap pin $loads {
        set cell [dict get $view pin_index $pin instance]
        expr {[string match */A1 $pin] && [master_function [dict get $view cell_index $cell master]] eq "AO21" ? $pin : [continue]}
    }]
    check {[llength $gates] == [llength $loads] && [llength $loads] >= 40 && [llength $loads] <= 60} \
        "$port drives [llength $loads] loads, [llength $gates] of them A1 pins of AO21 gates"
    set held [lmap pin $loads {
        expr {[dict get $view cell_index [dict get $view pin_index $pin instance] dont_touch] ? $pin : [continue]}
    }]
    check {[llength $held] > 0 && [llength $held] < [llength $loads] / 4} \
        "dont-touch gates keep [llength $held] loads on $port ([join $held {, }])"
    set estimate [estimated_wire {} $view [concat [list $port] $loads] [wire_cap_per_micron $snapshot]]
    set wire [dict get $view net_index $port wire_cap.slow]
    check {abs($wire - $estimate) <= 0.5} "the case gives $port the wire that the re-time estimates ($wire against $estimate fF)"
    foreach scene $::scene_names {
        set worst 0.0
        set limit -
        foreach pin $loads {
            set slew [dict get $view pin_index $pin slew.$scene]
            if {$slew > $worst} {
                set worst $slew
                set limit [dict get $view pin_index $pin max_slew.$scene]
            }
        }
        set given [dict get $view pin_index $port slew.$scene]
        check {[is_number $limit] && $worst > $limit && abs($given - $worst) <= 0.01} \
            "$port is over its slew limit in $scene at the start ($given ps at the port, $worst ps at its loads, limit $limit ps)"
    }
    return $loads
}

# Buffer changes that take loads off a net.
proc net_splits {model net} {
    set splits {}
    foreach change [changes_where $model kind buffer] {
        set moved 0
        foreach command [change_commands $change] {
            if {[lindex $command 0] eq "disconnect_pin" && [lindex $command 1] eq $net} {
                incr moved
            }
        }
        if {$moved} {
            note "change [dict get $change number] ([dict get $change purpose]) moves $moved loads off $net"
            lappend splits $change
        }
    }
    return $splits
}

# Candidate lines of a plan log that a hold rule refused, for a net.
proc hold_refusals {log net} {
    set refused {}
    set count 0
    foreach line [split $log "\n"] {
        if {![string match "candidate *" $line]} {
            continue
        }
        if {![regexp {^candidate \S+ \S+((?: [a-z]+=\S+)*) (ok|[a-z_]+)\M(.*)$} $line -> fields outcome rest]} {
            check 0 "plan.log line parses as a candidate: $line"
            continue
        }
        if {[lsearch -exact [split [string trim $fields]] net=$net] < 0} {
            continue
        }
        incr count
        if {$outcome ne "ok" && [regexp {\mhold\M} "$outcome$rest"]} {
            lappend refused $line
        }
    }
    return [list $count $refused]
}

# Re-time a replayed plan in OpenSTA on the case's wire estimate: the
# spanning tree of every net that the plan edits times the larger
# capacitance per micron of M2 and M3, the case's own wire elsewhere.
proc retime_planned {case model view snapshot label} {
    set per_micron [wire_cap_per_micron $snapshot]
    set wires {}
    foreach edited [edited_nets $model $view] {
        set pins [dict get $model pins $edited]
        set wire [estimated_wire $model $view $pins $per_micron]
        note "$label: $edited has [llength $pins] pins and an estimated $wire fF of wire"
        lappend wires $edited $wire
    }
    set folder [write_planned_case $case $model $view $wires [file join $::unit_build $::test_name $label case]]
    return [time_case_ports $folder $view $label]
}

# Judge a re-time: fast hold at or above the guard, slow hold at or above
# the smaller of zero and the start slack, and a lower worst transition on
# the port's net than at the start, in every scene.
proc judge_port_retime {view start dumps label} {
    set port $::select_port
    set guard [option_value $view hold_guard_ps]
    set results {}
    foreach scene $::scene_names {
        set corner [lindex [split $scene .] 1]
        set low {}
        set worst {}
        set checked 0
        foreach pin [dict get $dumps $scene endpoints] {
            set slack [lindex [dict get $dumps $scene pins $pin] 2]
            if {![is_number $slack]} {
                continue
            }
            incr checked
            if {$corner eq "fast"} {
                set floor $guard
            } else {
                set begin [expr {[dict exists $view pin_index $pin] ? [start_slack $view $pin hold $scene] : ""}]
                set floor [expr {[is_number $begin] ? min(0.0, $begin) : 0.0}]
            }
            if {$slack < $floor - 0.005} {
                lappend low "$pin $slack < $floor"
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        set rule [expr {$corner eq "fast" ? "the $guard ps guard" : "min(0, start)"}]
        lappend results [judged [expr {$checked > 0 && [llength $low] == 0}] "hold $scene" \
            "$label: every hold endpoint in $scene stays at or above $rule in OpenSTA ($checked endpoints, worst $worst[expr {[llength $low] ? ", below: [join $low {, }]" : ""}])"]
        lassign [net_worst_slew $start $scene $port] before before_pin
        lassign [net_worst_slew $dumps $scene $port] after after_pin
        lappend results [judged [expr {$after < $before}] "slew $scene" \
            "$label: the worst transition on $port falls in $scene in OpenSTA ($before ps at $before_pin to $after ps at $after_pin)"]
    }
    return $results
}

# Read the predicted transition of a port's net from the report rows of the
# loads that the plan leaves on it, per scene. The port has no slew limit,
# so it has no row of its own.
proc predicted_net_slews {model view report port} {
    set slews {}
    foreach row $report {
        if {[dict get $row check] ne "slew"} {
            continue
        }
        set pin [dict get $row object]
        set scene [dict get $row scene]
        if {[string first / $pin] < 0 || [pin_net_after $model $pin] ne $port} {
            continue
        }
        set limit [dict get $view pin_index $pin max_slew.$scene]
        set final [dict get $row final]
        if {![is_number $limit] || ![is_number $final]} {
            check 0 "the slew row of $pin in $scene has a number ($final over $limit)"
            continue
        }
        dict lappend slews $scene [expr {$final + $limit}]
    }
    return $slews
}

proc note_port_transitions {predicted start dumps} {
    set port $::select_port
    foreach scene $::scene_names {
        set value [expr {[dict exists $predicted $scene] ? [format %.2f [lindex [dict get $predicted $scene] 0]] : "none"}]
        note "$port in $scene: start [port_slew $start $scene $port] ps, predicted $value ps, OpenSTA [port_slew $dumps $scene $port] ps"
    }
}

# Judge predicted port transitions against OpenSTA's, within 25%.
proc judge_port_prediction {predicted dumps label} {
    set port $::select_port
    set results {}
    foreach scene $::scene_names {
        set retimed [port_slew $dumps $scene $port]
        if {![dict exists $predicted $scene]} {
            lappend results [judged 0 "transition $scene" "$label: the plan gives a predicted transition of $port in $scene, in a report row of a load left on it"]
            continue
        }
        set values [dict get $predicted $scene]
        set value [tcl::mathfunc::max {*}$values]
        set spread [expr {$value - [tcl::mathfunc::min {*}$values]}]
        set error [expr {$retimed > 0 ? abs($value - $retimed) / $retimed : Inf}]
        lappend results [judged [expr {$spread <= 0.01 && $error <= 0.25}] "transition $scene" \
            "$label: the predicted transition at $port in $scene, [format %.2f $value] ps (spread [format %.2f $spread] ps over the rows), lies within 25% of OpenSTA's [format %.2f $retimed] ps ([format %.1f [expr {100 * $error}]]%)"]
    }
    return $results
}

# Split of a net that case analysis holds constant

proc test_constant_net_split {} {
    set case constant_net_split
    set port $::select_port
    lassign [build_port_case $case] snapshot view start
    set guard [option_value $view hold_guard_ps]

    # check the case: a constant port net over its limit, little hold room
    # OpenSTA gives the held port itself a path of zero slack, as it does in
    # elster-eco export, so only its loads are checked.
    set loads [check_port_net $view $snapshot]
    set timed {}
    foreach pin $loads {
        foreach scene $::scene_names {
            foreach kind {setup hold} {
                if {[start_slack $view $pin $kind $scene] ne ""} {
                    lappend timed "$pin $kind $scene"
                }
            }
        }
    }
    check {[llength $timed] == 0} "the loads of $port have no setup or hold slack in any scene ([expr {[llength $timed] ? [join [lrange $timed 0 3] {, }] : "none"}])"
    foreach scene $::scene_names {
        set corner [lindex [split $scene .] 1]
        set floor [expr {$corner eq "fast" ? $guard : 0.0}]
        set values [lmap {pin record} [dict get $view pin_index] {
            expr {[dict get $record endpoint] ? [dict get $record hold_slack.$scene] : [continue]}
        }]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        check {$low >= $floor && $high <= $floor + 10} \
            "every register has at most 10 ps of hold above [expr {$corner eq "fast" ? "the guard" : "zero"}] in $scene ($low to $high ps)"
    }

    # plan and read the splits and refusals
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    note "the plan holds [llength [dict get $model changes]] changes"
    set splits [net_splits $model $port]
    check {[llength $splits] > 0} "the plan splits $port ([llength $splits] buffer changes move its loads)"
    set log [read_text [file join $plan_dir plan.log]]
    lassign [hold_refusals $log $port] candidates refused
    foreach line [lrange $refused 0 4] {
        note "refused: $line"
    }
    check {$candidates > 0 && [llength $refused] == 0} \
        "no candidate on $port is refused by a hold rule ($candidates judged, [llength $refused] refused for hold)"
    set held_rows [lmap row [dict get $result report] {
        expr {[dict get $row object] in $loads && [regexp {\mhold\M} [dict get $row detail]] ? [dict get $row object] : [continue]}
    }]
    check {[llength $held_rows] == 0} "no report row of a load of $port names a hold rule ([llength $held_rows])"

    # re-time the planned netlist
    set dumps [retime_planned $case $model $view $snapshot plan]
    set predicted [predicted_net_slews $model $view [dict get $result report] $port]
    note_port_transitions $predicted $start $dumps
    check_judged [judge_port_retime $view $start $dumps plan]

    # check the test's own rules find a hold refusal and an unchanged slew
    set spoiled "$log\ncandidate slew buffer net=$port hold (hold at ff_m0/D in func.slow: -56.75 against 0.00)\n"
    lassign [hold_refusals $spoiled $port] - found
    check {[llength $found] == [llength $refused] + 1} "the test's own rule finds a hold refusal added to plan.log ([llength $found])"
    set found [failed_keys [judge_port_retime $view $start $start start]]
    set wanted [lmap scene $::scene_names {list slew $scene}]
    set missed [lmap key $wanted {expr {$key in $found ? [continue] : $key}}]
    check {[llength $missed] == 0} "the test's own rule finds the start's transition unchanged in every scene ([expr {[llength $missed] ? "missed: [join $missed {, }]" : "[llength $found] faults"}])"
}

# Split of a net driven by an input port

proc test_port_driver_split {} {
    set case port_driver_split
    set port $::select_port
    lassign [build_port_case $case] snapshot view start
    set guard [option_value $view hold_guard_ps]

    # check the case: a timed port net over its limit, room everywhere
    set loads [check_port_net $view $snapshot]
    foreach scene $::scene_names {
        set untimed [lmap pin [concat [list $port] $loads] {
            expr {[start_slack $view $pin setup $scene] ne "" && [start_slack $view $pin hold $scene] ne "" ? [continue] : $pin}
        }]
        check {[llength $untimed] == 0} "$port and its loads have setup and hold slack in $scene ([expr {[llength $untimed] ? [join $untimed {, }] : "all"}])"
        set corner [lindex [split $scene .] 1]
        set floor [expr {$corner eq "fast" ? $guard : 0.0}]
        set values [lmap {pin record} [dict get $view pin_index] {
            expr {[dict get $record endpoint] ? [dict get $record hold_slack.$scene] : [continue]}
        }]
        set low [tcl::mathfunc::min {*}$values]
        check {$low >= $floor + 20} "every register has at least 20 ps of hold above [expr {$corner eq "fast" ? "the guard" : "zero"}] in $scene ($low ps)"
    }

    # plan and read the splits
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    note "the plan holds [llength [dict get $model changes]] changes"
    set splits [net_splits $model $port]
    check {[llength $splits] > 0} "the plan splits $port ([llength $splits] buffer changes move its loads)"
    set kept [lmap pin $loads {expr {[pin_net_after $model $pin] eq $port ? $pin : [continue]}}]
    note "[llength $kept] loads stay on $port: [join $kept {, }]"
    lassign [hold_refusals [read_text [file join $plan_dir plan.log]] $port] candidates refused
    note "$candidates candidates on $port judged, [llength $refused] of them refused by a hold rule"
    foreach line [lrange $refused 0 2] {
        note "refused: $line"
    }

    # compare the predicted port transition with a re-time
    set predicted [predicted_net_slews $model $view [dict get $result report] $port]
    set dumps [retime_planned $case $model $view $snapshot plan]
    note_port_transitions $predicted $start $dumps
    check_judged [judge_port_prediction $predicted $dumps plan]

    # check the test's own rule finds a transition that keeps its start value
    set unchanged {}
    foreach scene $::scene_names {
        dict set unchanged $scene [list [port_slew $start $scene $port]]
    }
    set found [failed_keys [judge_port_prediction $unchanged $dumps unchanged]]
    check {[llength $found] == [llength $::scene_names]} \
        "the test's own rule finds the start transition taken as the prediction in every scene ([llength $found] faults)"
}

source [file join [file dirname [info script]] review2.tcl]
