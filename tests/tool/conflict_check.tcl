#!/usr/bin/env tclsh
# Hold-setup conflict checks
#
# tclsh tests/tool/conflict_check.tcl confirm START_DIR ENDPOINT SCENES
# tclsh tests/tool/conflict_check.tcl result START_DIR RESULT_DIR SCENES
# tclsh tests/tool/conflict_check.tcl moves CHANGES ENDPOINT
#
# START_DIR and RESULT_DIR hold one folder a scene written by
# conflict_scene.tcl. SCENES is a Tcl list of MODE.CORNER names.

proc fail {message} {
    puts "conflict: FAIL, $message"
    exit 1
}

proc read_table {path} {
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    set table [dict create]
    foreach row $rows {
        set fields [split $row "\t"]
        if {[llength $fields] < 2 || ![string is double -strict [lindex $fields 1]]} { fail "$path: unparsed row: $row" }
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    return $table
}

proc slack_of {dir scene check pin} {
    set table [read_table [file join $dir $scene $check.tsv]]
    if {![dict exists $table $pin]} { fail "$scene has no $check slack at $pin" }
    return [lindex [dict get $table $pin] 0]
}

proc mode_of {scene} { return [lindex [split $scene .] 0] }

proc corner_of {scene} { return [lindex [split $scene .] 1] }

# Confirm the conflict on the start
proc confirm {dir endpoint scenes} {
    puts "conflict: endpoint $endpoint on the start (OpenSTA, ps)"
    puts [format "  %-12s %10s %10s" scene setup hold]
    foreach scene $scenes {
        set setup($scene) [slack_of $dir $scene setup $endpoint]
        set hold($scene) [slack_of $dir $scene hold $endpoint]
        puts [format "  %-12s %10.2f %10.2f" $scene $setup($scene) $hold($scene)]
    }

    # find the hold miss and the other mode
    set missed ""
    foreach scene $scenes {
        if {[corner_of $scene] eq "fast" && ($missed eq "" || $hold($scene) < $hold($missed))} { set missed $scene }
    }
    if {$missed eq "" || $hold($missed) >= 0} { fail "the endpoint meets hold in every fast scene, so there is no conflict to fix" }
    set own_slow [mode_of $missed].slow
    set other_slow ""
    foreach scene $scenes {
        if {[corner_of $scene] eq "slow" && $scene ne $own_slow} { set other_slow $scene }
    }
    if {![info exists setup($own_slow)] || $other_slow eq ""} { fail "the scenes do not give two modes at the slow corner" }
    foreach scene $scenes {
        if {[corner_of $scene] eq "fast" && $scene ne $missed && $hold($scene) < 0} {
            fail "the endpoint also misses hold in $scene, so the miss does not belong to one mode"
        }
    }
    set need [expr {-$hold($missed)}]
    puts [format "conflict: hold miss in %s, %.2f ps short" $missed $need]

    # cheapest single cell at the endpoint that meets the need
    set gains [read_table [file join $dir $missed trials.tsv]]
    set own_costs [read_table [file join $dir $own_slow trials.tsv]]
    set other_costs [read_table [file join $dir $other_slow trials.tsv]]
    set cheapest ""
    dict for {cell row} $gains {
        if {$cell eq "none" || [lindex $row 1] < $need} continue
        if {![dict exists $other_costs $cell] || ![dict exists $own_costs $cell]} { fail "no slow-corner trial of $cell" }
        set cost [expr {-[lindex [dict get $other_costs $cell] 1]}]
        if {$cheapest eq "" || $cost < $best_cost} {
            set cheapest $cell
            set best_cost $cost
            set best_gain [lindex $row 1]
            set best_own [expr {-[lindex [dict get $own_costs $cell] 1]}]
        }
    }
    if {$cheapest eq ""} { fail "no single delay cell at the endpoint meets the hold need" }
    puts [format "conflict: cheapest cell at the endpoint is %s, +%.2f ps hold in %s, costs %.2f ps setup in %s and %.2f ps in %s" \
        $cheapest $best_gain $missed $best_cost $other_slow $best_own $own_slow]
    if {$best_cost <= $setup($other_slow)} {
        fail [format "the cell fits the %.2f ps setup room of %s, so the endpoint has no conflict" $setup($other_slow) $other_slow]
    }
    if {$best_own > $setup($own_slow)} {
        fail [format "the cell also breaks setup in %s, so the conflict does not cross modes" $own_slow]
    }
    puts [format "conflict: confirmed, the cell would leave %s at %.2f ps setup" $other_slow [expr {$setup($other_slow) - $best_cost}]]

    # room on the hold path's other pins
    set own_room [read_table [file join $dir $own_slow side_room.tsv]]
    set other_room [read_table [file join $dir $other_slow side_room.tsv]]
    set best_pin ""
    dict for {pin row} $own_room {
        if {![dict exists $other_room $pin]} { fail "no $other_slow room at $pin" }
        set room [expr {min([lindex $row 0], [lindex [dict get $other_room $pin] 0])}]
        puts [format "  hold path pin %-28s setup room %8.2f ps" $pin $room]
        if {$best_pin eq "" || $room > $best_room} {
            set best_pin $pin
            set best_room $room
        }
    }
    if {$best_pin eq "" || $best_room < $best_cost} { fail "no pin of the hold path has room for the cell" }
    puts [format "conflict: %s has %.2f ps of setup room over both slow scenes" $best_pin $best_room]
    exit 0
}

# Judge the result against the start
proc result {start_dir result_dir scenes} {
    set failures 0
    puts [format "conflict: %-12s %-6s %10s %10s %6s %10s %10s %6s" scene check "WNS start" "TNS start" viol "WNS now" "TNS now" viol]
    foreach scene $scenes {
        set check [expr {[corner_of $scene] eq "slow" ? "setup" : "hold"}]
        set before [read_table [file join $start_dir $scene $check.tsv]]
        set after [read_table [file join $result_dir $scene $check.tsv]]
        set figures {}
        foreach table [list $before $after] {
            set worst 0.0
            set total 0.0
            set count 0
            dict for {pin row} $table {
                set slack [lindex $row 0]
                if {$slack < 0} {
                    incr count
                    set total [expr {$total + $slack}]
                    set worst [expr {min($worst, $slack)}]
                }
            }
            lappend figures $worst $total $count
        }
        puts [format "conflict: %-12s %-6s %10.2f %10.2f %6d %10.2f %10.2f %6d" $scene $check {*}$figures]

        # hold must be met, and no slow endpoint may fall below its floor
        dict for {pin row} $after {
            set slack [lindex $row 0]
            if {$check eq "hold"} {
                if {$slack < 0} {
                    puts [format "conflict: FAIL, %s hold at %s is %.3f ps" $scene $pin $slack]
                    incr failures
                }
                continue
            }
            set floor 0.0
            if {[dict exists $before $pin]} { set floor [expr {min(0.0, [lindex [dict get $before $pin] 0])}] }
            if {$slack < $floor - 0.0005} {
                puts [format "conflict: FAIL, %s setup at %s is %.3f ps, below its floor of %.3f ps" $scene $pin $slack $floor]
                incr failures
            }
        }
        dict for {pin row} $before {
            if {![dict exists $after $pin]} {
                puts "conflict: FAIL, $scene endpoint $pin is missing from the result"
                incr failures
            }
        }
    }
    if {$failures} {
        puts "conflict: $failures checks failed"
        exit 1
    }
    puts "conflict: hold met in every fast scene, every slow endpoint at or above the smaller of zero and its start slack"
    exit 0
}

# Print the changes made for the endpoint
proc moves {changes endpoint} {
    if {[catch {open $changes} channel]} { fail "cannot read $changes" }
    set lines [split [read $channel] "\n"]
    close $channel
    set groups {}
    set current ""
    foreach line $lines {
        if {[regexp {^# change (\d+) (.*)$} $line -> number attributes]} {
            set current $number
            dict set groups $current attributes $attributes
            dict set groups $current commands {}
        } elseif {$current ne "" && $line ne "" && [string index $line 0] ne "#"} {
            dict with groups $current { lappend commands $line }
        }
    }
    if {![dict size $groups]} {
        puts "conflict: the tool made no change"
        return
    }
    set side 0
    set at_endpoint 0
    set speedups 0
    dict for {number group} $groups {
        set attributes [dict get $group attributes]
        regexp {kind=(\S+)} $attributes -> kind
        regexp {purpose=(\S+)} $attributes -> purpose
        regexp {target=\{([^\}]*)\}} $attributes -> target
        set target [string map {\\ ""} $target]
        set new_cells {}
        set new_nets {}
        set detail ""
        foreach command [dict get $group commands] {
            if {[regexp {^replace_cell \{([^\}]*)\} (\S+)} $command -> cell master]} { append detail " $cell to $master" }
            if {[regexp {^make_instance \{([^\}]*)\} (\S+)} $command -> cell master]} {
                lappend new_cells $cell
                append detail " new $master"
            }
            if {[regexp {dbNet_create \S+ \{([^\}]*)\}} $command -> net]} { lappend new_nets $net }
        }

        # the pin the chain was put in front of
        set inserted ""
        foreach command [dict get $group commands] {
            if {[regexp {^connect_pin \{([^\}]*)\} \{([^\}]*)\}} $command -> net pin] && $net in $new_nets} {
                set instance [file dirname $pin]
                if {$instance ni $new_cells} { set inserted [string map {\\ ""} $pin] }
            }
        }
        if {$inserted ne ""} {
            append detail " in front of $inserted"
            if {$target eq $endpoint} {
                if {$inserted eq $endpoint} { incr at_endpoint } else { incr side }
            }
        }
        if {$kind eq "vt_swap" && $purpose eq "setup"} { incr speedups }
        puts "conflict: tool change $number $kind for $purpose at $target:$detail"
    }
    if {$side} {
        puts "conflict: the tool used a side-branch insertion"
    } elseif {$at_endpoint && $speedups} {
        puts "conflict: the tool used a setup speed-up and then an insertion at the endpoint"
    } elseif {$at_endpoint} {
        puts "conflict: the tool inserted delay at the endpoint itself"
    } else {
        puts "conflict: the tool inserted no delay for the endpoint"
    }
}

set command [lindex $argv 0]
switch -- $command {
    confirm {
        if {[llength $argv] != 4} { fail "usage: conflict_check.tcl confirm START_DIR ENDPOINT SCENES" }
        confirm [lindex $argv 1] [lindex $argv 2] [lindex $argv 3]
    }
    result {
        if {[llength $argv] != 4} { fail "usage: conflict_check.tcl result START_DIR RESULT_DIR SCENES" }
        result [lindex $argv 1] [lindex $argv 2] [lindex $argv 3]
    }
    moves {
        if {[llength $argv] != 3} { fail "usage: conflict_check.tcl moves CHANGES ENDPOINT" }
        moves [lindex $argv 1] [lindex $argv 2]
    }
    default { fail "unknown command $command" }
}
