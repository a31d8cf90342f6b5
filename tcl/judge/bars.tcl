#!/usr/bin/env tclsh
# Judge bar table

proc fail {message} {
    puts stderr "bars: $message"
    exit 2
}

# Read one figures table into a dict of scene and figure
proc read_figures {dir} {
    set path [file join $dir figures.tsv]
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines 0] ne "scene\tfigure\tvalue"} { fail "$path: header is not scene, figure, value" }
    set figures [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line "\t"]
        if {[llength $fields] != 3} { fail "$path:$number: expected three fields" }
        lassign $fields scene figure value
        if {$value ne "-" && ![string is double -strict $value]} { fail "$path:$number: $value is not a number" }
        dict set figures $scene $figure $value
    }
    return $figures
}

# The two modes, in the order the measure wrote them
proc modes_of {figures path} {
    set modes {}
    foreach scene [dict keys $figures] {
        if {[regexp {^(.+)\.slow$} $scene -> mode] && $mode ni $modes} { lappend modes $mode }
    }
    if {[llength $modes] != 2} { fail "$path names [llength $modes] modes at the slow corner, not two" }
    return $modes
}

# Every figure the bars need, in every scene
proc check_figures {figures path modes} {
    foreach scene [concat {*}[lmap mode $modes { list $mode.slow $mode.fast }]] {
        foreach figure {setup_wns setup_tns setup_violators hold_wns hold_violators slew_violators
                cap_violators fanout_violators pulse_width_violators cell_area_um2} {
            if {![dict exists $figures $scene $figure]} { fail "$path has no $figure for $scene" }
        }
    }
    return $figures
}

set start_dir ""
set rerun_dir ""
set result_dir ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        --start { set start_dir [lindex $argv [incr i]] }
        --rerun { set rerun_dir [lindex $argv [incr i]] }
        default {
            if {[string match -* $word] || $result_dir ne ""} { fail "unknown argument $word" }
            set result_dir $word
        }
    }
}
if {$start_dir eq "" || $result_dir eq ""} { fail "usage: bars.tcl --start DIR \[--rerun DIR\] RESULT_DIR" }
set result [read_figures $result_dir]
set start [read_figures $start_dir]
set rerun [expr {$rerun_dir eq "" ? "" : [read_figures $rerun_dir]}]
set modes [modes_of $result $result_dir]
lassign $modes first second
set scenes [list $first.slow $first.fast $second.slow $second.fast]
check_figures $result $result_dir $modes
check_figures $start $start_dir $modes
if {$rerun ne ""} { check_figures $rerun $rerun_dir $modes }

proc value {figures scene figure} { return [dict get $figures $scene $figure] }
proc total {figures pairs} {
    set sum 0
    foreach {scene figure} $pairs {
        set value [dict get $figures $scene $figure]
        if {$value eq "-"} { return "-" }
        set sum [expr {$sum + $value}]
    }
    return $sum
}

set rows {}
set missed 0
proc bar {name measured start rerun limit met} {
    lappend ::rows [list $name $measured $start $rerun $limit [expr {$met eq "" ? "not judged" : $met ? "met" : "MISSED"}]]
    if {$met ne "" && !$met} { incr ::missed }
}

# Hold at the fast corner
foreach mode $modes {
    set count [value $result $mode.fast hold_violators]
    bar "hold $mode.fast violators" $count [value $start $mode.fast hold_violators] - 0 [expr {$count == 0}]
}

# Slew and capacitance at both corners
foreach scene $scenes {
    foreach {kind figure} {slew slew_violators cap cap_violators} {
        set count [value $result $scene $figure]
        bar "$kind $scene violators" $count [value $start $scene $figure] - 0 [expr {$count == 0}]
    }
}

# Setup TNS, summed over both modes at the slow corner
set pairs [list $first.slow setup_tns $second.slow setup_tns]
set tns [total $result $pairs]
set start_tns [total $start $pairs]
set limit [expr {0.2 * $start_tns}]
bar "setup TNS slow, both modes (ps)" [format %.1f $tns] [format %.1f $start_tns] - [format ">= %.1f" $limit] \
    [expr {$tns >= $limit}]

# Setup WNS per mode at the slow corner
foreach mode $modes {
    set wns [value $result $mode.slow setup_wns]
    set start_wns [value $start $mode.slow setup_wns]
    bar "setup WNS $mode.slow (ps)" $wns $start_wns - ">= $start_wns" [expr {$wns >= $start_wns}]
}

# Other violations against a rerun with no edits
set others [list \
    "fast-corner setup violators" [list $first.fast setup_violators $second.fast setup_violators] \
    "slow-corner hold violators" [list $first.slow hold_violators $second.slow hold_violators] \
    "pulse width violators" [concat {*}[lmap scene $scenes { list $scene pulse_width_violators }]] \
    "fanout violators" [concat {*}[lmap scene $scenes { list $scene fanout_violators }]] \
    "router markers" {block router_violations} \
    "DRC violations" {block drc_violations}]
foreach {name pairs} $others {
    set count [total $result $pairs]
    set start_count [total $start $pairs]
    if {$rerun eq ""} {
        bar $name $count $start_count - "<= rerun" ""
    } else {
        set rerun_count [total $rerun $pairs]
        if {$count eq "-" || $rerun_count eq "-"} {
            bar $name $count $start_count $rerun_count "<= rerun" ""
        } else {
            bar $name $count $start_count $rerun_count "<= $rerun_count" [expr {$count <= $rerun_count}]
        }
    }
}

# Standard-cell area
set area [value $result $first.slow cell_area_um2]
set start_area [value $start $first.slow cell_area_um2]
set limit [expr {1.03 * $start_area}]
bar "cell area (um2)" $area $start_area - [format "<= %.2f" $limit] [expr {$area <= $limit}]

# Dont-touch cells and nets, by master and connections
proc dont_touch_rows {dir} {
    set path [file join $dir $::first.slow dont_touch.tsv]
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set rows [split [string trim [read $channel]] "\n"]
    close $channel
    return $rows
}
set before [dont_touch_rows $start_dir]
set after [dont_touch_rows $result_dir]
set changed 0
foreach row $before {
    if {$row ni $after} { incr changed }
}
incr changed [expr {max(0, [llength $after] - [llength $before])}]
bar "dont-touch objects changed" $changed [llength $before] - 0 [expr {$changed == 0}]

# Print the table
puts [format "%-36s %12s %12s %10s %14s  %s" bar result start rerun limit verdict]
foreach row $rows {
    puts [format "%-36s %12s %12s %10s %14s  %s" {*}$row]
}
if {$rerun eq ""} { puts "bars: no rerun given, so other violations are not judged" }
puts "bars: [expr {$missed ? "$missed bars missed" : "every judged bar met"}]"
exit [expr {$missed ? 1 : 0}]
