# Clock-arrival move tests

source [file join [file dirname [info script]] harness.tcl]

# Largest gap between a prediction and OpenSTA's re-time of the same tap.
set tap_tolerance 1.0

# Words of a command with their quoting, for comparison with a form.
proc quoted_command {entry} {
    return [join [lmap word [lindex $entry 1] {
        lassign $word style text
        expr {$style eq "braced" ? "{$text}" : ($style eq "command" ? "\[$text\]" : $text)}
    }]]
}

# Changes whose commands name a pin, a net or a cell, or a pin of the cell.
proc changes_naming {model objects} {
    set numbers {}
    foreach change [dict get $model changes] {
        foreach command [change_commands $change] {
            foreach word [lrange $command 1 end] {
                set owner [join [lrange [split $word /] 0 end-1] /]
                if {$word in $objects || $owner in $objects} {
                    lappend numbers [dict get $change number]
                }
            }
        }
    }
    return [lsort -unique -integer $numbers]
}

# Write a change list of some commands for a hand-written re-time.
proc write_changes {label commands} {
    set folder [file join $::unit_build $::test_name $label]
    file mkdir $folder
    set path [file join $folder changes.tcl]
    write_text $path "[join $commands \n]\n"
    return $path
}

proc dump_pin {dumps scene pin index} {
    return [lindex [dict get $dumps $scene pins $pin] $index]
}

# Check the start of a case: the endpoint fails slow setup in both modes.
proc check_failing {view endpoint} {
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        check {[is_number $start] && $start < 0} "$endpoint fails setup in $scene at the start ($start)"
    }
}

# Check in OpenSTA that a hand-written move would raise an endpoint's slow
# setup by at least a few ps, so that only a rule can refuse it.
proc check_move_gains {view dumps endpoint move} {
    foreach scene [slow_scenes] {
        set start [start_slack $view $endpoint setup $scene]
        set after [dump_pin $dumps $scene $endpoint 1]
        check {[is_number $after] && $after >= $start + 5} "$move raises $endpoint setup in $scene by 5 ps or more in OpenSTA ($start to $after)"
    }
}

# Check that a refused tap is absent from the plan and its endpoint reported.
proc check_refused {result sink endpoint} {
    set model [dict get $result model]
    set named [changes_naming $model [list $sink]]
    check {[llength $named] == 0} "no change moves or delays $sink ([expr {[llength $named] ? "changes $named" : "none"}])"
    check_reported [dict get $result report] $endpoint setup [slow_scenes] $::reasons
}

# Check every fast hold endpoint of a re-time at or above the guard, and
# every slow setup endpoint at or above its mode's starting WNS.
proc check_retimed_rules {view dumps} {
    set guard [option_value $view hold_guard_ps]
    dict for {pin record} [dict get $view pin_index] {
        if {![dict get $record endpoint]} {
            continue
        }
        foreach scene [fast_scenes] {
            set hold [dump_pin $dumps $scene $pin 2]
            if {[is_number $hold]} {
                check {$hold >= $guard} "$pin fast hold in $scene stays at or above the guard in OpenSTA ($hold)"
            }
        }
    }
    foreach scene [slow_scenes] {
        set wns {}
        set worst {}
        dict for {pin record} [dict get $view pin_index] {
            set start [dict get $record setup_slack.$scene]
            set after [dump_pin $dumps $scene $pin 1]
            if {[dict get $record endpoint] && [is_number $start] && ($wns eq "" || $start < $wns)} {
                set wns $start
            }
            if {[dict get $record endpoint] && [is_number $after] && ($worst eq "" || $after < $worst)} {
                set worst $after
            }
        }
        check {$worst >= $wns - 0.01} "no endpoint in $scene falls below the starting WNS $wns in OpenSTA (worst $worst)"
    }
}

# Check that a sink's clock pin sits on a leaf net whose buffer is fed from
# a net that clock.tsv gives as the root or not.
proc check_tree {view sink leaf above root} {
    set clock [dict get $view clock_index]
    check {[dict exists $clock $sink] && [dict get $clock $sink role] eq "sink" && [dict get $clock $sink net] eq $leaf} \
        "$sink is a sink of clock.tsv on $leaf"
    set driver [dict get $view net_index $leaf driver]
    set buffer [lindex [split $driver /] 0]
    set input ""
    foreach pin [lsearch -all -inline [dict keys $clock] $buffer/*] {
        if {[dict get $clock $pin role] eq "input"} {
            set input $pin
        }
    }
    check {$input ne "" && [dict get $clock $input net] eq $above} "$leaf is driven by $buffer, fed from $above"
    set is_root [expr {$above in [lmap pin [dict keys $clock] {dict get $clock $pin root}]}]
    check {$is_root == $root} "$above is [expr {$root ? "" : "not "}]a root net in clock.tsv"
}

# Time a copy of a case in the four scenes with its netlist text changed and
# some wire loads added, for a move that the re-time cannot replay.
proc time_variant {case label replacements wire_loads} {
    set source [file join $::cases_dir $case]
    set copy [file join $::unit_build $::test_name $label case]
    file delete -force $copy
    file mkdir $copy
    foreach file [glob -directory $source *] {
        file copy $file $copy
    }
    set text [string map $replacements [read_text [file join $source design.v]]]
    write_text [file join $copy design.v] $text
    set settings [read_text [file join $source case.tcl]]
    foreach {net cap} $wire_loads {
        append settings "dict set wire_cap $net $cap\n"
    }
    write_text [file join $copy case.tcl] $settings
    set library_file [file join $copy libraries.tsv]
    if {![file exists $library_file]} {
        set library_file [file join $::cases_dir common libraries.tsv]
    }
    set libraries [tsv_records [read_tsv $library_file]]
    note "timing a copy of case $case with [join $replacements { -> }] in OpenSTA"
    set dumps {}
    foreach scene $::scene_names {
        set corner [lindex [split $scene .] 1]
        set files {}
        foreach library $libraries {
            if {[dict get $library corner] eq $corner} {
                lappend files [string map [list @PLATFORM_DIR@ $::platform_dir] [dict get $library path]]
            }
        }
        dict set dumps $scene [time_scene $copy $scene $files 0 [file join $::unit_build $::test_name $label sta.$scene]]
    }
    return $dumps
}

# Clock file

proc test_clock_file {} {
    set snapshot [build_snapshot clock_tap_mux]
    check {[check_snapshot_form $snapshot] == 0} "clock_tap_mux builds into a snapshot of the specified form"
    set view [load_snapshot $snapshot]
    set clock [dict get $view clock_index]

    # check roles and roots on both sides of the mux
    set expected {
        cb_p/A {input clk_phy} cb_p/Y {driver clk_phy} cb_x/Y {driver clk_phy} ff_x/CLK {sink clk_phy}
        u_mux/A1 {input clk_phy} u_mux/B1 {input clk} u_mux/Y {driver clk_mux}
        cb_m/A {input clk_mux} ff_m/CLK {sink clk_mux} cb_b/Y {driver clk} ff_qm/CLK {sink clk}
    }
    dict for {pin wanted} $expected {
        set given [expr {[dict exists $clock $pin] ? [list [dict get $clock $pin role] [dict get $clock $pin root]] : "no row"}]
        check {$given eq $wanted} "$pin has role and root $wanted in clock.tsv ($given)"
    }
    foreach pin {u_mux/A2 u_mux/B2 ff_m/D ff_m/QN} {
        check {![dict exists $clock $pin]} "$pin is not on the clock network"
    }

    # check arrivals: a sink gets its leaf buffer's, and the mux passes clk_phy in func
    foreach {sink driver} {ff_m/CLK cb_m/Y ff_x/CLK cb_x/Y ff_qm/CLK cb_b/Y} {
        foreach scene $::scene_names {
            foreach column {arrival_late arrival_early slew} {
                set at_sink [dict get $clock $sink $column.$scene]
                set at_driver [dict get $clock $driver $column.$scene]
                check {[is_number $at_sink] && $at_sink == $at_driver} "$sink has the $column.$scene of $driver, since wire delay is not timed ($at_sink, $at_driver)"
            }
        }
    }
    foreach scene $::scene_names {
        set mode [lindex [split $scene .] 0]
        set through [expr {$mode eq "func" ? "u_mux/A1" : "u_mux/B1"}]
        set late_in [dict get $clock $through arrival_late.$scene]
        set late_out [dict get $clock u_mux/Y arrival_late.$scene]
        set early_out [dict get $clock u_mux/Y arrival_early.$scene]
        check {$late_out > $late_in && $late_out >= $early_out} "u_mux/Y in $scene arrives after $through ($late_in) with late $late_out at or after early $early_out"
    }

    # check a case without a clock network gets a header-only file
    set plain [build_snapshot clock_none none]
    set table [read_tsv [file join $plain clock.tsv]]
    check {[llength [dict get $table rows]] == 0 && [llength [dict get $table header]] == 17} \
        "clock_none gets clock.tsv with its header alone ([llength [dict get $table header]] columns, [llength [dict get $table rows]] rows)"
    check {[check_snapshot_form $plain] == 0} "clock_none builds into a snapshot of the specified form"

    # check the build stops on a clock net missing from clock_nets
    set copies [file join $::unit_build $::test_name cases]
    file delete -force $copies
    file mkdir $copies
    foreach case {common clock_tap_launch} {
        file copy [file join $::cases_dir $case] $copies
    }
    set settings [file join $copies clock_tap_launch case.tcl]
    write_text $settings [string map {"clk_t1 clk_t2" "clk_t2"} [read_text $settings]]
    set saved $::cases_dir
    set ::cases_dir $copies
    set failed [catch {build_snapshot clock_tap_launch missing_net} message]
    set ::cases_dir $saved
    check {$failed && [string first clk_t1 $message] >= 0} "the build stops on clk_t1 missing from clock_nets ($message)"

    # check the form check finds a spoiled clock.tsv
    set spoilers {
        no_root {lreplace $fields 4 4}
        bad_role {lreplace $fields 3 3 clock}
        early_after_late {lreplace $fields 6 6 [expr {[lindex $fields 5] + 5.0}]}
    }
    dict for {label script} $spoilers {
        set copy [file join [file dirname $snapshot] $label]
        file delete -force $copy
        file copy $snapshot $copy
        set path [file join $copy clock.tsv]
        set lines [split [string trimright [read_text $path] "\n"] "\n"]
        set result [lrange $lines 0 [expr {$label eq "no_root" ? 0 : 1}]]
        set first [expr {$label eq "no_root" ? 1 : 2}]
        foreach line [lrange $lines $first end] {
            set fields [split $line "\t"]
            if {$label eq "no_root" || [lindex $fields 0] eq "ff_m/CLK"} {
                set fields [eval $script]
            }
            lappend result [join $fields "\t"]
        }
        write_text $path "[join $result \n]\n"
        set faults [clock_file_faults $copy]
        check {[llength $faults] > 0} "the clock.tsv check finds the $label fault ([lindex $faults 0])"
    }
}

# Taps

proc test_clock_tap_launch {} {
    set snapshot [build_snapshot clock_tap_launch]
    set view [load_snapshot $snapshot]
    set endpoint ff_q/D

    # check the case
    check_failing $view $endpoint
    check_tree $view ff_l/CLK clk_leaf_a clk_t1 0
    set tap [write_changes hand_tap {{disconnect_pin {clk_leaf_a} {ff_l/CLK}} {connect_pin {clk_t1} {ff_l/CLK}}}]
    set dumps [retime_into clock_tap_launch $tap hand_tap]
    check_move_gains $view $dumps $endpoint "the tap of ff_l/CLK to clk_t1"
    foreach scene [slow_scenes] {
        check {[dump_pin $dumps $scene $endpoint 1] >= 0} "the tap fixes $endpoint in $scene in OpenSTA ([dump_pin $dumps $scene $endpoint 1])"
    }
    check_retimed_rules $view $dumps

    # plan and check the tap
    set plan_dir [plan $snapshot 1]
    set result [check_plan $view $plan_dir]
    set model [dict get $result model]
    set moves [changes_where $model kind $::clock_kinds]
    check {[llength $moves] == 1} "the plan has one clock-arrival change ([llength $moves])"
    set taps [lmap change [changes_where $model kind clock_tap] {
        expr {"ff_l/CLK" in [command_words_of [dict create changes [list $change]]] ? $change : [continue]}
    }]
    check {[llength $taps] == 1} "one clock_tap moves ff_l/CLK ([llength $taps])"
    if {[llength $taps] == 1} {
        set change [lindex $taps 0]
        set given [lmap entry [dict get $change commands] {quoted_command $entry}]
        set wanted {{disconnect_pin {clk_leaf_a} {ff_l/CLK}} {connect_pin {clk_t1} {ff_l/CLK}}}
        check {$given eq $wanted} "the clock_tap is exactly [join $wanted {; }] ([join $given {; }])"
        check {[dict get $change purpose] eq "setup" && [dict get $change area_um2] == 0} \
            "the clock_tap has purpose setup and area_um2 0 ([dict get $change purpose], [dict get $change area_um2])"
        note "the clock_tap gives target [dict get $change target]"
    }
    lassign [slow_tns [dict get $result summary]] before after
    check {$after > $before + 1} "the predicted slow TNS over both modes rises ($before to $after ps)"

    # re-time the plan and compare the prediction
    if {[llength $taps] == 1 && [llength [dict get $model changes]] == 1} {
        set dumps [retime_into clock_tap_launch [file join $plan_dir changes.tcl] plan]
        foreach scene [slow_scenes] {
            set predicted [predicted_after [dict get $result predicted] $endpoint setup $scene]
            set retimed [dump_pin $dumps $scene $endpoint 1]
            check {[is_number $predicted] && abs($predicted - $retimed) <= $::tap_tolerance} \
                "$endpoint setup in $scene is predicted within $::tap_tolerance ps of OpenSTA ($predicted against $retimed)"
        }
        check_retimed_rules $view $dumps
    } else {
        check 0 "the plan is the one tap alone, so it can be re-timed in OpenSTA"
    }
}

proc test_clock_moves_off {} {
    set snapshot [build_snapshot clock_tap_launch]
    set_option $snapshot clock_moves 0
    set view [load_snapshot $snapshot]
    set result [check_plan $view [plan $snapshot 1]]
    set model [dict get $result model]
    set moves [changes_where $model kind $::clock_kinds]
    check {[llength $moves] == 0} "with clock_moves 0 the plan has no clock-arrival change ([llength $moves])"
    set named [changes_naming $model {ff_l/CLK clk_leaf_a clk_t1 cb_a}]
    check {[llength $named] == 0} "no change names ff_l/CLK, clk_leaf_a, clk_t1 or cb_a ([expr {[llength $named] ? $named : "none"}])"
    check_reported [dict get $result report] ff_q/D setup [slow_scenes] $::reasons
}

proc test_clock_tap_hold {} {
    set snapshot [build_snapshot clock_tap_hold]
    set view [load_snapshot $snapshot]
    set guard [option_value $view hold_guard_ps]
    set endpoint ff_q/D

    # check the case: the tap breaks fast hold at ff_h/D in mode2.fast alone
    check_failing $view $endpoint
    check_tree $view ff_l/CLK clk_leaf_a clk_t1 0
    set tap [write_changes hand_tap {{disconnect_pin {clk_leaf_a} {ff_l/CLK}} {connect_pin {clk_t1} {ff_l/CLK}}}]
    set dumps [retime_into clock_tap_hold $tap hand_tap]
    check_move_gains $view $dumps $endpoint "the tap of ff_l/CLK to clk_t1"
    foreach scene [fast_scenes] {
        set start [start_slack $view ff_h/D hold $scene]
        set after [dump_pin $dumps $scene ff_h/D 2]
        check {$start >= $guard} "ff_h/D fast hold in $scene starts at or above the guard ($start)"
        if {$scene eq "mode2.fast"} {
            check {$after <= $guard - 3} "the tap takes ff_h/D fast hold in $scene at least 3 ps below the guard in OpenSTA ($after)"
        } else {
            check {$after >= $guard + 3} "the tap keeps ff_h/D fast hold in $scene at least 3 ps above the guard in OpenSTA ($after)"
        }
    }
    foreach scene [slow_scenes] {
        set after [dump_pin $dumps $scene ff_h/D 2]
        check {$after >= 3} "the tap keeps ff_h/D slow hold in $scene at least 3 ps above zero in OpenSTA ($after)"
    }

    # plan and check the tap is refused
    set result [plan_case clock_tap_hold]
    check_refused $result ff_l/CLK $endpoint
    foreach scene [fast_scenes] {
        set after [predicted_after [dict get $result predicted] ff_h/D hold $scene]
        if {$after ne ""} {
            check {$after >= $guard - 0.01} "ff_h/D fast hold in $scene is predicted at or above the guard ($after)"
        }
    }
}

proc test_clock_tap_mux {} {
    set snapshot [build_snapshot clock_tap_mux]
    set view [load_snapshot $snapshot]

    # check the case: a tap up from either leaf would gain
    check_tree $view ff_x/CLK clk_leaf_x clk_phy_in 0
    check_tree $view ff_m/CLK clk_leaf_m clk_mux 1
    foreach {sink leaf above endpoint} {ff_x/CLK clk_leaf_x clk_phy_in ff_qx/D ff_m/CLK clk_leaf_m clk_mux ff_qm/D} {
        check_failing $view $endpoint
        set label tap_[lindex [split $sink /] 0]
        set tap [write_changes $label [list "disconnect_pin {$leaf} {$sink}" "connect_pin {$above} {$sink}"]]
        set dumps [retime_into clock_tap_mux $tap $label]
        check_move_gains $view $dumps $endpoint "the tap of $sink to $above"
    }

    # plan and check neither the mux nor the nets beside it are named
    set result [plan_case clock_tap_mux]
    set named [changes_naming [dict get $result model] {u_mux clk_mux clk_phy_in clk clk_phy}]
    check {[llength $named] == 0} "no change names u_mux, clk_mux, clk_phy_in, clk or clk_phy ([expr {[llength $named] ? $named : "none"}])"
    check_refused $result ff_x/CLK ff_qx/D
    check_refused $result ff_m/CLK ff_qm/D
}

proc test_clock_tap_dont_touch {} {
    set snapshot [build_snapshot clock_tap_dont_touch]
    set view [load_snapshot $snapshot]

    # check the case
    check {[dict get $view net_index clk_t_dt dont_touch] && [dict get $view net_index clk_leaf_o dont_touch]} "clk_t_dt and clk_leaf_o are dont-touch nets"
    check {[dict get $view cell_index cb_o dont_touch]} "cb_o is a dont-touch cell"
    check_tree $view ff_n/CLK clk_leaf_n clk_t_dt 0
    check_tree $view ff_o/CLK clk_leaf_o clk_t_o 0
    foreach {sink leaf above endpoint} {ff_n/CLK clk_leaf_n clk_t_dt ff_qn/D ff_o/CLK clk_leaf_o clk_t_o ff_qo/D} {
        check_failing $view $endpoint
        set label tap_[lindex [split $sink /] 0]
        set tap [write_changes $label [list "disconnect_pin {$leaf} {$sink}" "connect_pin {$above} {$sink}"]]
        set dumps [retime_into clock_tap_dont_touch $tap $label]
        check_move_gains $view $dumps $endpoint "the tap of $sink to $above"
    }

    # plan and check the dont-touch objects are never named
    set result [plan_case clock_tap_dont_touch]
    set named [changes_naming [dict get $result model] {clk_t_dt clk_leaf_o cb_o}]
    check {[llength $named] == 0} "no change names clk_t_dt, clk_leaf_o or cb_o ([expr {[llength $named] ? $named : "none"}])"
    check_refused $result ff_n/CLK ff_qn/D
    check_refused $result ff_o/CLK ff_qo/D
}

proc test_clock_tap_last_load {} {
    set snapshot [build_snapshot clock_tap_last_load]
    set view [load_snapshot $snapshot]
    set endpoint ff_q/D

    # check the case: ff_l is the only load of clk_leaf_g
    check_failing $view $endpoint
    check_tree $view ff_l/CLK clk_leaf_g clk_t1 0
    set loads [dict get $view net_index clk_leaf_g loads]
    check {$loads eq "ff_l/CLK"} "ff_l/CLK is the only load of clk_leaf_g ($loads)"
    set tap [write_changes hand_tap {{disconnect_pin {clk_leaf_g} {ff_l/CLK}} {connect_pin {clk_t1} {ff_l/CLK}}}]
    set dumps [retime_into clock_tap_last_load $tap hand_tap]
    check_move_gains $view $dumps $endpoint "the tap of ff_l/CLK to clk_t1"

    # plan and check the tap is refused
    set result [plan_case clock_tap_last_load]
    check_refused $result ff_l/CLK $endpoint
}

# Delay and resize

proc test_clock_delay_slew {} {
    set snapshot [build_snapshot clock_delay_slew]
    set view [load_snapshot $snapshot]
    set endpoint ff_q/D
    set sink ff_q/CLK

    # check the case: a delay buffer gains, but its transition breaks the limit
    check_failing $view $endpoint
    set pins [dict get $view pin_index]
    foreach scene $::scene_names {
        set limit [dict get $pins $sink max_slew.$scene]
        set slew [dict get $pins $sink slew.$scene]
        check {[is_number $limit] && $slew < $limit} "$sink transition in $scene starts within its limit ($slew, limit $limit)"
    }
    set buffers {}
    set excluded [option_value $view dont_use]
    dict for {master record} [dict get $view masters] {
        if {[master_function $master] ne "BUF"} {
            continue
        }
        set usable 1
        foreach pattern $excluded {
            if {[string match $pattern $master]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend buffers $master
        }
    }
    check {[lsort $buffers] eq [lsort {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}]} "dont_use leaves BUFx2 of each Vt as the only buffers ([lsort $buffers])"

    # find the shortest wire from a free site to the sink
    set point [list [dict get $pins $sink x] [dict get $pins $sink y]]
    set nearest {}
    foreach site [tsv_records [dict get $view sites]] {
        set x [expr {max([dict get $site x_lo], min([lindex $point 0], [dict get $site x_hi]))}]
        set y [expr {[dict get $site y] + [dict get $site height] / 2.0}]
        set distance [manhattan_distance $point [list $x $y]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set radius [option_value $view search_radius_um]
    check {$nearest ne "" && $nearest <= $radius - 1} "a free site lies [format %.2f $nearest] um from $sink, within the search radius of $radius um"
    set cap_per_um {}
    foreach layer [tsv_records [read_tsv [file join $snapshot layers.tsv]]] {
        if {[dict get $layer layer] ne "M1" && ($cap_per_um eq "" || [dict get $layer cap.slow] < $cap_per_um)} {
            set cap_per_um [dict get $layer cap.slow]
        }
    }
    set wire [format %.3f [expr {$nearest * $cap_per_um}]]
    note "shortest wire from a free site: [format %.2f $nearest] um at $cap_per_um fF/um, $wire fF"

    # time the strongest usable buffer on that wire
    set dumps [time_variant clock_delay_slew delay_slvt \
        [list "DFFHQNx1_ASAP7_75t_SL ff_q (.CLK(clk_leaf_q)" \
            "BUFx2_ASAP7_75t_SL eco_delay (.A(clk_leaf_q), .Y(clk_delayed));\n  DFFHQNx1_ASAP7_75t_SL ff_q (.CLK(clk_delayed)" \
            "wire clk_leaf_l, clk_leaf_q;" "wire clk_leaf_l, clk_leaf_q, clk_delayed;"] \
        [list clk_delayed $wire]]
    check_move_gains $view $dumps $endpoint "a BUFx2_ASAP7_75t_SL in front of $sink"
    set broken {}
    foreach scene $::scene_names {
        set slew [dump_pin $dumps $scene $sink 3]
        set limit [dict get $pins $sink max_slew.$scene]
        note "$sink transition in $scene behind the buffer: $slew (limit $limit)"
        if {$slew > $limit + 1} {
            lappend broken $scene
        }
    }
    check {[llength $broken] > 0} "behind the buffer $sink is more than 1 ps over its limit in some scene ([join $broken {, }])"

    # plan and check no delay goes in front of the sink
    set result [plan_case clock_delay_slew]
    check_refused $result $sink $endpoint
    set delays [changes_where [dict get $result model] kind clock_delay]
    check {[llength $delays] == 0} "the plan has no clock_delay ([llength $delays])"
}

proc test_clock_resize_floor {} {
    set snapshot [build_snapshot clock_resize_floor]
    set view [load_snapshot $snapshot]
    set trade [expr {[dict exists $view option_index setup_trade_ps] ? [option_value $view setup_trade_ps] : 5}]
    set victim ff_c/D

    # check the case: each faster variant of cb_r gains at the launch side
    # and takes ff_c/D below its floor
    foreach endpoint {ff_q/D ff_q2/D} {
        check_failing $view $endpoint
    }
    check_tree $view ff_l/CLK clk_leaf_r clk 1
    foreach master {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
        set label [master_vt $master]
        set swap [write_changes swap_$label [list "replace_cell {cb_r} $master"]]
        set dumps [retime_into clock_resize_floor $swap swap_$label]
        check_move_gains $view $dumps ff_q/D "cb_r at $master"
        set before 0.0
        set after 0.0
        foreach scene [slow_scenes] {
            set start [start_slack $view $victim setup $scene]
            set floor [expr {min(0, $start) - $trade}]
            set value [dump_pin $dumps $scene $victim 1]
            check {$value <= $floor - 2} "cb_r at $master takes $victim in $scene at least 2 ps below its floor $floor in OpenSTA ($value)"
            dict for {pin record} [dict get $view pin_index] {
                set start [dict get $record setup_slack.$scene]
                set value [dump_pin $dumps $scene $pin 1]
                if {[dict get $record endpoint] && [is_number $start]} {
                    set before [expr {$before + min(0, $start)}]
                    set after [expr {$after + min(0, $value)}]
                }
            }
        }
        check {$after > $before + 1} "cb_r at $master raises the slow TNS over both modes in OpenSTA ([format %.2f $before] to [format %.2f $after] ps), so the floor alone refuses it"
    }

    # plan and check cb_r keeps its master
    set result [plan_case clock_resize_floor]
    set master [cell_master [dict get $result model] cb_r]
    check {$master eq [dict get $view cell_index cb_r master]} "cb_r keeps [dict get $view cell_index cb_r master] ($master)"
    foreach scene [slow_scenes] {
        set start [start_slack $view $victim setup $scene]
        set after [predicted_after [dict get $result predicted] $victim setup $scene]
        if {$after ne ""} {
            check {$after >= min(0, $start) - $trade - 0.01} "$victim setup in $scene is predicted at or above its floor ($after)"
        }
    }
    check_reported [dict get $result report] ff_q/D setup [slow_scenes] $::reasons
}

# Harness rule

# Check that the harness's clock rules find faults in hand-written change
# lists, and pass the tap that clock_tap_launch expects.
proc test_bad_clock_plans {} {
    set lists {
        clock_tap_launch good {
            {clock_tap {disconnect_pin {clk_leaf_a} {ff_l/CLK}} {connect_pin {clk_t1} {ff_l/CLK}}}
        }
        clock_tap_mux tap_to_mux_output {
            {clock_tap {disconnect_pin {clk_leaf_m} {ff_m/CLK}} {connect_pin {clk_mux} {ff_m/CLK}}}
        }
        clock_tap_mux tap_beside_mux {
            {clock_tap {disconnect_pin {clk_leaf_x} {ff_x/CLK}} {connect_pin {clk_phy_in} {ff_x/CLK}}}
        }
        clock_tap_mux tap_to_other_tree {
            {clock_tap {disconnect_pin {clk_leaf_x} {ff_x/CLK}} {connect_pin {clk_leaf_b} {ff_x/CLK}}}
        }
        clock_tap_last_load tap_last_load {
            {clock_tap {disconnect_pin {clk_leaf_g} {ff_l/CLK}} {connect_pin {clk_t1} {ff_l/CLK}}}
        }
        clock_tap_launch tap_of_buffer_input {
            {clock_tap {disconnect_pin {clk_t2} {cb_b/A}} {connect_pin {clk_t1} {cb_b/A}}}
        }
        clock_tap_launch delay_two_sinks {
            {clock_delay {odb::dbNet_create [ord::get_db_block] {eco_r1_n1}} {make_instance {eco_r1_c1} BUFx2_ASAP7_75t_SL}
                {place_inst -name {eco_r1_c1} -origin {6.000 0.000} -orientation R0 -status PLACED}
                {disconnect_pin {clk_leaf_a} {ff_a1/CLK}} {connect_pin {clk_leaf_a} {eco_r1_c1/A}}
                {connect_pin {eco_r1_n1} {eco_r1_c1/Y}} {connect_pin {eco_r1_n1} {ff_a1/CLK}}
                {disconnect_pin {clk_leaf_a} {ff_a2/CLK}} {connect_pin {eco_r1_n1} {ff_a2/CLK}}}
        }
        clock_tap_launch swap_of_clock_buffer {
            {vt_swap {replace_cell {cb_b} BUFx2_ASAP7_75t_L}}
        }
        clock_tap_launch resize_above_leaf {
            {clock_resize {replace_cell {cb_t1} BUFx4f_ASAP7_75t_R}}
        }
        clock_tap_mux resize_of_mux {
            {clock_resize {replace_cell {u_mux} AO22x1_ASAP7_75t_R}}
        }
        clock_tap_launch resize_out_of_family {
            {clock_resize {replace_cell {cb_a} HB1xp67_ASAP7_75t_SL}}
        }
    }
    set views {}
    foreach {case label changes} $lists {
        if {![dict exists $views $case]} {
            dict set views $case [load_snapshot [build_snapshot $case $case]]
        }
        set view [dict get $views $case]
        set text "# elster-eco change list 1\n# design $case round 1\n"
        set number 0
        foreach change $changes {
            incr number
            append text "# change $number kind=[lindex $change 0] purpose=setup target={ff_q/D} depends= area_um2=0\n"
            foreach command [lrange $change 1 end] {
                append text "$command\n"
            }
        }
        set folder [file join $::unit_build $::test_name $label]
        file mkdir $folder
        write_text [file join $folder changes.tcl] $text
        lassign [replay_change_list $view [file join $folder changes.tcl]] model replay_faults
        set faults [clock_move_faults $view $model]
        if {$label eq "good"} {
            check {[llength $faults] == 0 && [llength $replay_faults] == 0} "the tap of ff_l/CLK to clk_t1 passes the harness's rules ([join [concat $replay_faults $faults] {; }])"
        } else {
            check {[llength $faults] > 0} "the harness's clock rules find $label ([expr {[llength $faults] ? [lindex $faults 0] : "no fault"}])"
        }
    }
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
