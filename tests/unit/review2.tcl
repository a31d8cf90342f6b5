# Electrical cluster, slow hold binding and cone report tests

# Define the tests before sourcing the cone tests, because the last script
# they source runs the test named on the command line.

# Judged rules

# A judge returns a list of results, each {passed key message}. The key
# names the rule and the object, so that a test on a spoiled input can ask
# for the exact faults it planted.
proc judged {passed key message} {
    return [list [expr {$passed ? 1 : 0}] $key $message]
}

proc check_judged {results} {
    foreach result $results {
        lassign $result passed key message
        check {$passed} $message
    }
}

# Keys of the failed results, with each failure printed as a note.
proc failed_keys {results} {
    set keys {}
    foreach result $results {
        lassign $result passed key message
        if {!$passed} {
            note "found: $message"
            lappend keys $key
        }
    }
    return $keys
}

# OpenSTA timing with capacitance checks

# Time a case folder in one scene with sta_dump.tcl and read OpenSTA's own
# max_capacitance check on every net, as the dump does for max_slew, so that
# an SDC set_max_capacitance counts. Returns the dump with a caps entry of
# pin -> {limit load}.
proc time_scene_caps {case_dir scene files prefix} {
    lassign [split $scene .] mode corner
    file mkdir [file dirname $prefix]
    set dump $prefix.tcl
    set caps $prefix.caps
    file delete $dump $caps
    set script $prefix.sta.tcl
    write_text $script [string map [list @DUMP_SCRIPT@ [file join $::unit_dir sta_dump.tcl]] {
source {@DUMP_SCRIPT@}

# read the capacitance check of every net
set caps {}
foreach net [get_nets *] {
    sta::redirect_string_begin
    report_check_types -max_capacitance -verbose -net [get_full_name $net] -max_count 100000
    set text [sta::redirect_string_end]
    set pin ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^Pin (\S+) [\^v]$} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [regexp {^max capacitance\s+(-?[0-9.]+)$} $line -> limit]} {
            continue
        }
        if {$pin ne "" && [regexp {^capacitance\s+(-?[0-9.]+)$} $line -> load]} {
            dict set caps $pin [list [format %.2f $limit] [format %.2f $load]]
            set pin ""
            continue
        }
        if {$line eq "" || $line eq "max capacitance" || [regexp {^-+$} $line] ||
                [regexp {^Slack\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line]} {
            continue
        }
        error "unparsed line in the capacitance check of net [get_full_name $net]: $line"
    }
}
set out [open $env(ECO_CAPS) w]
puts $out $caps
close $out
}]
    set ::env(ECO_CASE_DIR) $case_dir
    set ::env(ECO_MODE) $mode
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_LIBRARIES) [join $files "\n"]
    set ::env(ECO_DUMP) $dump
    set ::env(ECO_CAPS) $caps
    set ::env(ECO_EDGES) 0
    set ::env(ECO_CHANGES) ""
    lassign [run_command 300 sta -no_init -exit $script] code output
    write_text $prefix.log $output
    if {$code != 0 || ![file exists $dump] || ![file exists $caps]} {
        abort "OpenSTA failed on [file tail $case_dir] in scene $scene (see [file tail $prefix].log)"
    }
    set result [read_text $dump]
    dict set result caps [read_text $caps]
    return $result
}

# Time a case folder in every scene with the Liberty files of a view.
proc time_case_caps {case_dir view label} {
    set folder [file join $::unit_build $::test_name $label]
    note "timing $label in OpenSTA with its capacitance checks"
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
        dict set dumps $scene [time_scene_caps $case_dir $scene $files [file join $folder sta.$scene]]
    }
    return $dumps
}

# Give every driving pin of pins.tsv the capacitance limit of OpenSTA's own
# check, which is the SDC's set_max_capacitance where that is tighter than
# the Liberty limit.
proc apply_cap_limits {snapshot dumps} {
    set path [file join $snapshot pins.tsv]
    set table [read_tsv $path]
    set header [dict get $table header]
    set rows {}
    set changed 0
    foreach row [dict get $table rows] {
        set pin [lindex $row 0]
        foreach scene $::scene_names {
            set caps [dict get $dumps $scene caps]
            set column [lsearch -exact $header max_cap.$scene]
            if {[dict exists $caps $pin] && [lindex $row $column] ne "-"} {
                set limit [lindex [dict get $caps $pin] 0]
                if {$limit != [lindex $row $column]} {
                    incr changed
                }
                lset row $column $limit
            }
        }
        lappend rows $row
    }
    write_tsv $path pins $header $rows
    note "pins.tsv: $changed capacitance limits changed to those of OpenSTA's check"
}

# Wire estimates

proc point_distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Rectilinear minimum spanning tree length over a list of points.
proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set reached [lrepeat $count 0]
    set distance [lrepeat $count Inf]
    lset distance 0 0.0
    set total 0.0
    for {set step 0} {$step < $count} {incr step} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $reached $i] && ($next < 0 || [lindex $distance $i] < [lindex $distance $next])} {
                set next $i
            }
        }
        lset reached $next 1
        set total [expr {$total + [lindex $distance $next]}]
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $reached $i]} {
                set length [point_distance [lindex $points $next] [lindex $points $i]]
                if {$length < [lindex $distance $i]} {
                    lset distance $i $length
                }
            }
        }
    }
    return $total
}

# Capacitance per micron of the estimate: the larger of M2 and M3.
proc wire_cap_per_micron {snapshot} {
    set values {}
    foreach layer [tsv_records [read_tsv [file join $snapshot layers.tsv]]] {
        if {[dict get $layer layer] in {M2 M3}} {
            lappend values [dict get $layer cap.slow] [dict get $layer cap.fast]
        }
    }
    return [tcl::mathfunc::max {*}$values]
}

# Location of a pin after replay, new cells included.
proc placed_pin_point {model view pin} {
    if {[dict exists $view pin_index $pin]} {
        return [list [dict get $view pin_index $pin x] [dict get $view pin_index $pin y]]
    }
    set instance [join [lrange [split $pin /] 0 end-1] /]
    lassign [dict get $model place $instance] x y orient
    set cell [dict create master [cell_master $model $instance] x $x y $y orient $orient]
    return [pin_location $cell [lindex [split $pin /] end] [dict get $view masters]]
}

# Estimated wire of a set of pins: their spanning tree times the
# capacitance per micron.
proc estimated_wire {model view pins per_micron} {
    set points [lmap pin $pins {placed_pin_point $model $view $pin}]
    return [format %.2f [expr {[spanning_length $points] * $per_micron}]]
}

# Nets that a replayed plan creates or whose pins it changes.
proc edited_nets {model view} {
    set nets {}
    dict for {net members} [dict get $model pins] {
        if {![dict exists $view net_index $net]} {
            lappend nets $net
            continue
        }
        set record [dict get $view net_index $net]
        set before [lsearch -all -inline -not [concat [dict get $record driver] [split [dict get $record loads] " "]] -]
        if {[lsort $members] ne [lsort $before]} {
            lappend nets $net
        }
    }
    return $nets
}

# Write the netlist of a replayed plan as a copy of a case, with the given
# wire capacitance on named nets. Returns the folder.
proc write_planned_case {case model view wires folder} {
    set case_dir [file join $::cases_dir $case]
    set settings [case_settings $case_dir]
    file mkdir $folder

    # ports and nets
    set ports {}
    set declarations {}
    dict for {pin record} [dict get $view pin_index] {
        if {[dict get $record instance] eq "-"} {
            lappend ports $pin
            lappend declarations "  [dict get $record direction] $pin;"
        }
    }
    set nets [lmap net [lsort [dict keys [dict get $model pins]]] {
        expr {$net in $ports || [llength [dict get $model pins $net]] == 0 ? [continue] : $net}
    }]
    set lines [list "// [dict get $settings design] after the plan" \
        "module [dict get $settings design] ([join [lsort $ports] {, }]);" {*}[lsort $declarations] \
        "  wire [join $nets {, }];" ""]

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
    write_text [file join $folder design.v] "[join $lines \n]\n"

    # wire loads
    set text [read_text [file join $case_dir case.tcl]]
    append text "\n# wires after the plan\n"
    foreach {net cap} $wires {
        append text [list dict set wire_cap $net $cap] "\n"
    }
    write_text [file join $folder case.tcl] $text
    return $folder
}

# Electrical splits

# New cells of a replayed plan, as a dict from cell to change kind.
proc new_cell_kinds {model} {
    set kinds {}
    foreach change [dict get $model changes] {
        foreach cell [dict get $model change_cells [dict get $change number]] {
            if {$cell in [dict get $model new_cells]} {
                dict set kinds $cell [dict get $change kind]
            }
        }
    }
    return $kinds
}

proc cell_output {model view cell} {
    dict for {pin record} [dict get $view masters [cell_master $model $cell] pins] {
        if {[dict get $record direction] eq "output"} {
            return $cell/$pin
        }
    }
    return ""
}

# Re-time a replayed plan of electrical_cluster in OpenSTA, with estimated
# wires on the nets it edits, and judge the driver and every new cell
# against their capacitance limits in every scene, every new buffer against
# half of the loads, and every pin over its slew limit against the start.
proc judge_cluster_plan {model view snapshot start label} {
    set driver u_drv/Y
    set net n_big
    set loads [llength [split [dict get $view net_index $net loads] " "]]
    set results {}

    # estimate the wire of every edited net
    set per_micron [wire_cap_per_micron $snapshot]
    set wires {}
    foreach edited [edited_nets $model $view] {
        set pins [dict get $model pins $edited]
        set wire [estimated_wire $model $view $pins $per_micron]
        note "$label: $edited has [llength $pins] pins and an estimated $wire fF of wire"
        lappend wires $edited $wire
    }
    set folder [write_planned_case electrical_cluster $model $view $wires \
        [file join $::unit_build $::test_name $label case]]
    set dumps [time_case_caps $folder $view $label]

    # judge the new cells
    dict for {cell kind} [new_cell_kinds $model] {
        set output [cell_output $model $view $cell]
        set driven [expr {[llength [dict get $model pins [pin_net_after $model $output]]] - 1}]
        if {$kind eq "buffer"} {
            lappend results [judged [expr {2 * $driven < $loads}] "half $cell" \
                "$label: new buffer $cell drives $driven pins, fewer than half of the $loads loads of $net"]
        }
        foreach scene $::scene_names {
            set caps [dict get $dumps $scene caps]
            if {![dict exists $caps $output]} {
                lappend results [judged 0 "cap $cell $scene" "$label: OpenSTA checks no capacitance at $output in $scene"]
                continue
            }
            lassign [dict get $caps $output] limit load
            lappend results [judged [expr {$load <= $limit}] "cap $cell $scene" \
                "$label: new $kind $cell drives $load fF in $scene, within the $limit fF limit"]
        }
    }

    # judge the driver
    foreach scene $::scene_names {
        lassign [dict get $dumps $scene caps $driver] limit load
        lassign [dict get $start $scene caps $driver] - start_load
        lappend results [judged [expr {$load <= $limit}] "cap u_drv $scene" \
            "$label: $driver drives $load fF in $scene (start $start_load fF), within the $limit fF limit"]
    }

    # judge the slews
    # A new cell's input shares its net's transition, so it is compared with
    # the start slew of that net's driver.
    foreach scene $::scene_names {
        set before [dict get $start $scene pins]
        set carried 0
        set broken {}
        dict for {pin limit} [dict get $dumps $scene limits] {
            set slew [lindex [dict get $dumps $scene pins $pin] 3]
            if {![is_number $slew] || $slew <= $limit} {
                continue
            }
            set reference $pin
            set pin_net [pin_net_after $model $pin]
            if {![dict exists $before $pin] && [dict exists $view net_index $pin_net]} {
                set reference [dict get $view net_index $pin_net driver]
            }
            set old [expr {[dict exists $before $reference] ? [lindex [dict get $before $reference] 3] : "-"}]
            if {[is_number $old] && $old > $limit} {
                incr carried
            } else {
                lappend broken "$pin $slew ps (start $old)"
            }
        }
        set newly [expr {[llength $broken] ? ", newly: [join $broken {, }]" : ""}]
        lappend results [judged [expr {[llength $broken] == 0}] "slew $scene" \
            "$label: no pin goes newly over its slew limit in $scene ($carried over it as at the start$newly)"]
    }
    return $results
}

# Write a change list with the header of a plan and one buffer change that
# takes every load of a net. The buffer goes 1.08 um into the first free
# interval that holds it with room to spare.
proc spoiled_split {view path spoiled net master cell} {
    set header [lrange [split [read_text $path] "\n"] 0 1]
    set new_net eco_r1_n1
    set width [dict get $view masters $master width]
    set height [dict get $view masters $master height]
    set place {}
    foreach interval [tsv_records [dict get $view sites]] {
        if {[dict get $interval x_hi] - [dict get $interval x_lo] >= $width + 2.16} {
            set y [dict get $interval y]
            if {[dict get $interval orient] eq "FS"} {
                set y [expr {$y + $height}]
            }
            set place [list [format %.3f [expr {[dict get $interval x_lo] + 1.08}]] [format %.3f $y] \
                [dict get {N R0 FS MX} [dict get $interval orient]]]
            break
        }
    }
    set moved [split [dict get $view net_index $net loads] " "]
    set area [format %.4f [expr {$width * $height}]]
    set lines [list {*}$header \
        "# change 1 kind=buffer purpose=cap target={[dict get $view net_index $net driver]} depends= area_um2=$area" \
        "odb::dbNet_create \[ord::get_db_block\] {$new_net}" \
        "make_instance {$cell} $master" \
        "place_inst -name {$cell} -origin {[lrange $place 0 1]} -orientation [lindex $place 2] -status PLACED"]
    foreach pin $moved {
        lappend lines "disconnect_pin {$net} {$pin}"
    }
    lappend lines "connect_pin {$net} {$cell/A}" "connect_pin {$new_net} {$cell/Y}"
    foreach pin $moved {
        lappend lines "connect_pin {$new_net} {$pin}"
    }
    file mkdir [file dirname $spoiled]
    write_text $spoiled "[join $lines \n]\n"
    note "spoiled plan: $cell ($master) takes all [llength $moved] loads of $net"
}

proc test_electrical_cluster {} {
    set case electrical_cluster
    set driver u_drv/Y
    set net n_big

    # build the snapshot with the SDC capacitance limit
    set snapshot [build_snapshot $case]
    set view [load_snapshot $snapshot]
    set start [time_case_caps [file join $::cases_dir $case] $view start]
    apply_cap_limits $snapshot $start
    set view [load_snapshot $snapshot]

    # check the case: one net of register inputs well over the limit
    set loads [split [dict get $view net_index $net loads] " "]
    set registers [lmap pin $loads {expr {[string match ff_k*/D $pin] ? $pin : [continue]}}]
    check {[llength $registers] == [llength $loads] && [llength $loads] >= 40} \
        "$net drives [llength $loads] loads, all register D pins"
    set xs [lmap pin $loads {dict get $view pin_index $pin x}]
    set ys [lmap pin $loads {dict get $view pin_index $pin y}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    check {$span_x >= 35 && $span_y >= 35} "the loads spread over [format %.1f $span_x] x [format %.1f $span_y] um"
    set estimate [estimated_wire {} $view [concat [list $driver] $loads] [wire_cap_per_micron $snapshot]]
    set wire [dict get $view net_index $net wire_cap.slow]
    check {abs($wire - $estimate) <= 0.5} "the case gives $net the wire that the re-time estimates ($wire against $estimate fF)"
    foreach scene $::scene_names {
        lassign [dict get $start $scene caps $driver] limit load
        set given [dict get $view pin_index $driver max_cap.$scene]
        check {$limit == 20 && $given == $limit} "$driver has the SDC limit of 20 fF in $scene in OpenSTA and pins.tsv ($limit, $given)"
        check {$load >= 2 * $limit} "$driver drives $load fF in $scene, at least twice the limit"
    }

    # plan and judge the splits in OpenSTA
    set plan_dir [plan $snapshot]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    set splits [changes_where $model kind buffer purpose {slew cap}]
    note "the plan holds [llength [dict get $model changes]] changes, [llength $splits] of them electrical load splits"
    check {[llength $splits] > 0} "the plan splits $net"
    check_judged [judge_cluster_plan $model $view $snapshot $start plan]

    # check the test's own rule finds one buffer given every load
    set spoiled [file join [file dirname $snapshot] spoiled changes.tcl]
    set cell eco_r1_c1
    spoiled_split $view [file join $plan_dir changes.tcl] $spoiled $net BUFx4f_ASAP7_75t_R $cell
    lassign [replay_change_list $view $spoiled] spoiled_model replay_faults
    check {[llength $replay_faults] == 0} "the spoiled change list replays ([join $replay_faults {; }])"
    set found [failed_keys [judge_cluster_plan $spoiled_model $view $snapshot $start spoiled]]
    set wanted [list "half $cell"]
    foreach scene $::scene_names {
        lappend wanted "cap $cell $scene"
    }
    set missed [lmap key $wanted {expr {$key in $found ? [continue] : $key}}]
    check {[llength $missed] == 0} "the test's own rule finds $cell over the limit in every scene and with every load ([expr {[llength $missed] ? "missed: [join $missed {, }]" : "[llength $found] faults"}])"
}

# Slow-corner hold bound on another path than fast hold

# Judge an endpoint's slow-corner hold in an OpenSTA re-time against the
# smaller of zero and its start slack.
proc judge_slow_hold {view dumps endpoint label} {
    set results {}
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint hold $scene]
        set floor [expr {min(0.0, $start)}]
        set retimed [dump_slack $dumps $scene $endpoint hold]
        lappend results [judged [expr {[is_number $retimed] && $retimed >= $floor - 0.01}] "hold $scene" \
            "$label: $endpoint slow hold in $scene stays at or above min(0, start) in OpenSTA ($retimed >= [format %.2f $floor])"]
    }
    return $results
}

proc test_slow_hold_binding {} {
    set case slow_hold_binding
    set endpoint ff_e/D
    set hold_endpoint ff_h/D
    set swapped s
    set snapshot [build_snapshot $case]
    set view [load_snapshot $snapshot]
    set guard [option_value $view hold_guard_ps]

    # check the case: s is the only cell that can change
    set slower {}
    dict for {cell record} [dict get $view cell_index] {
        if {$cell ne $swapped && [master_vt [dict get $record master]] ne "SL"} {
            lappend slower $cell
        }
    }
    check {[llength $slower] == 0} "every cell but $swapped is SLVT (others: [expr {[llength $slower] ? $slower : "none"}])"
    set free [llength [dict get $view sites rows]]
    check {$free == 0} "sites.tsv lists no free interval ($free)"
    foreach mode {func mode2} {
        set setup [start_slack $view $endpoint setup $mode.slow]
        check {$setup < 0} "$endpoint fails setup in $mode.slow ($setup)"
        set slow [start_slack $view $hold_endpoint hold $mode.slow]
        check {$slow > 0 && $slow < 10} "$hold_endpoint slow hold in $mode.slow is a few ps above zero ($slow)"
        set fast [start_slack $view $hold_endpoint hold $mode.fast]
        check {$fast >= $guard + 10} "$hold_endpoint fast hold in $mode.fast is well above the guard ($fast)"
    }

    # check in OpenSTA that a faster s moves slow hold alone
    foreach {label master} {lvt BUFx2_ASAP7_75t_L slvt BUFx2_ASAP7_75t_SL} {
        set dumps [retime_swaps $case $label [list $swapped $master]]
        foreach mode {func mode2} {
            set slow_start [start_slack $view $hold_endpoint hold $mode.slow]
            set slow_after [dump_slack $dumps $mode.slow $hold_endpoint hold]
            set fast_start [start_slack $view $hold_endpoint hold $mode.fast]
            set fast_after [dump_slack $dumps $mode.fast $hold_endpoint hold]
            set setup_start [start_slack $view $endpoint setup $mode.slow]
            set setup_after [dump_slack $dumps $mode.slow $endpoint setup]
            note "$label: $hold_endpoint hold in $mode.slow $slow_start to $slow_after, in $mode.fast $fast_start to $fast_after, $endpoint setup in $mode.slow $setup_start to $setup_after (OpenSTA)"
            if {$label eq "slvt"} {
                set slvt_dumps $dumps
                check {$slow_after <= -1} "slvt: $hold_endpoint slow hold in $mode.slow falls below zero by at least 1 ps ($slow_after)"
                check {abs($fast_after - $fast_start) <= 0.01} "slvt: $hold_endpoint fast hold in $mode.fast is unchanged ($fast_start to $fast_after)"
                check {$setup_after > $setup_start + 1} "slvt: $endpoint setup in $mode.slow gains more than 1 ps ($setup_start to $setup_after)"
            }
        }
    }

    # check the test's own rule finds the SLVT swap
    set found [failed_keys [judge_slow_hold $view $slvt_dumps $hold_endpoint "SLVT swap of $swapped"]]
    check {[llength $found] == [llength [slow_scenes]]} "the test's own rule finds the SLVT swap of $swapped in both slow scenes ($found)"

    # plan and re-time the plan in OpenSTA
    set result [plan_built $snapshot $view]
    set model [dict get $result model]
    note "the plan holds [llength [dict get $model changes]] changes and leaves $swapped at [cell_master $model $swapped]"
    set dumps [retime_plan $case [file join [dict get $result plan_dir] changes.tcl] 0]
    foreach scene [slow_scenes] {
        set predicted [predicted_after [dict get $result predicted] $hold_endpoint hold $scene]
        note "$hold_endpoint slow hold in $scene: start [start_slack $view $hold_endpoint hold $scene], predicted [expr {$predicted eq "" ? "unchanged" : $predicted}], OpenSTA [dump_slack $dumps $scene $hold_endpoint hold]"
    }
    check_judged [judge_slow_hold $view $dumps $hold_endpoint plan]
}

# Report rows after a cone pass

# Judge the setup and hold rows of a report against an OpenSTA re-time. A
# row holds when OpenSTA's slack lies at most a tolerance above the row's
# final value (1 ps for hold, 2 ps plus 10% of the value for setup), and
# every endpoint that OpenSTA leaves below zero in a scene needs a row there.
proc judge_report_rows {view report dumps label} {
    set results {}
    set rowed {}
    foreach row $report {
        set check [dict get $row check]
        if {$check ni {setup hold}} {
            continue
        }
        set object [dict get $row object]
        set scene [dict get $row scene]
        set final [dict get $row final]
        set key "row $object $check $scene"
        dict set rowed $object,$check,$scene 1
        set retimed [dump_slack $dumps $scene $object $check]
        if {![is_number $final] || ![is_number $retimed]} {
            lappend results [judged 0 $key "$label: the $check row of $object in $scene has final '$final' and OpenSTA '$retimed'"]
            continue
        }
        set tolerance [expr {$check eq "hold" ? 1.0 : 2.0 + 0.1 * abs($final)}]
        lappend results [judged [expr {$retimed <= $final + $tolerance}] $key \
            "$label: the $check row of $object in $scene is a violation in OpenSTA ($retimed against [format %.2f $final] + [format %.2f $tolerance] ps)"]
    }
    foreach scene $::scene_names {
        dict for {pin record} [dict get $view pin_index] {
            if {![dict get $record endpoint]} {
                continue
            }
            foreach check {setup hold} {
                set retimed [dump_slack $dumps $scene $pin $check]
                if {[is_number $retimed] && $retimed < 0} {
                    lappend results [judged [dict exists $rowed $pin,$check,$scene] "missing $pin $check $scene" \
                        "$label: $pin, at $retimed ps $check slack in $scene in OpenSTA, has a report row"]
                }
            }
        }
    }
    return $results
}

proc test_cone_report_rows {} {
    set case cone_report_rows
    set endpoint ff_e/D
    set hold_endpoint ff_h/D
    set snapshot [build_snapshot $case]
    set view [load_snapshot $snapshot]
    set guard [option_value $view hold_guard_ps]

    # check the case: two RVT branches into ff_e/D, no free site
    set free [llength [dict get $view sites rows]]
    check {$free == 0} "sites.tsv lists no free interval ($free)"
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set side_a [start_slack $view g/A setup $scene]
        set side_b [start_slack $view g/B setup $scene]
        check {$start < 0 && $side_b < $side_a && $side_a - $side_b <= 1} \
            "$endpoint fails setup in $scene ($start) and g/B is at most 1 ps behind g/A ($side_b, $side_a)"
    }
    foreach scene [fast_scenes] {
        set start [start_slack $view $hold_endpoint hold $scene]
        check {$start >= $guard + 5} "$hold_endpoint fast hold in $scene starts at least 5 ps above the guard ($start)"
    }

    # plan and read the cone pass
    set result [plan_built $snapshot $view]
    set plan_dir [dict get $result plan_dir]
    set accepts [cone_accepts $plan_dir]
    foreach accept $accepts {
        note "cone pass: [dict get $accept cell] [dict get $accept old] to [dict get $accept new], own gain [dict get $accept gain] ps"
    }
    check {[llength $accepts] >= 4} "the cone pass takes several moves ([llength $accepts])"

    # re-time the plan and judge its report
    set dumps [retime_plan $case [file join $plan_dir changes.tcl] 0]
    set report [dict get $result report]
    set predicted [dict get $result predicted]
    foreach {pin check scenes} [list $endpoint setup [slow_scenes] $hold_endpoint hold [fast_scenes]] {
        foreach scene $scenes {
            set rows [report_rows $report $pin $check $scene]
            set final [expr {[llength $rows] ? [dict get [lindex $rows 0] final] : "no row"}]
            note "$pin $check in $scene: start [start_slack $view $pin $check $scene], predicted state [predicted_after $predicted $pin $check $scene], report $final, OpenSTA [dump_slack $dumps $scene $pin $check]"
        }
    }
    check_judged [judge_report_rows $view $report $dumps plan]

    # check the test's own rule finds a false row and a missing one
    set scene [lindex [slow_scenes] 0]
    set spoiled [lmap row $report {
        expr {[dict get $row object] eq $endpoint && [dict get $row check] eq "setup" && [dict get $row scene] eq $scene ? [continue] : $row}
    }]
    set hold_scene [lindex [fast_scenes] 0]
    lappend spoiled [dict create scene $hold_scene check hold object $hold_endpoint \
        start [start_slack $view $hold_endpoint hold $hold_scene] final -20.000 reason no_legal_move detail spoiled]
    note "spoiled report: no setup row of $endpoint in $scene, a hold row of $hold_endpoint at -20 ps in $hold_scene"
    set found [failed_keys [judge_report_rows $view $spoiled $dumps spoiled]]
    set wanted [list "row $hold_endpoint hold $hold_scene"]
    set retimed [dump_slack $dumps $scene $endpoint setup]
    if {[is_number $retimed] && $retimed < 0} {
        lappend wanted "missing $endpoint setup $scene"
    } else {
        note "OpenSTA leaves $endpoint at $retimed ps in $scene, so the missing row is not a fault"
    }
    set missed [lmap key $wanted {expr {$key in $found ? [continue] : $key}}]
    check {[llength $missed] == 0} "the test's own rule finds the spoiled rows ([expr {[llength $missed] ? "missed: [join $missed {, }]" : "[llength $found] faults"}])"
}

source [file join [file dirname [info script]] cone_enabling.tcl]
