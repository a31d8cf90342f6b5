#!/usr/bin/env tclsh
# Electrical checks of a result against its start
#
# tclsh tests/tool/electrical_check.tcl START_MEASURE START_SIGNOFF RESULT_MEASURE RESULT_SIGNOFF CLOCK_PINS...
#
# The measure folders are written by tcl/judge/measure.tcl on the signoff
# folders, both with the same block file. CLOCK_PINS files list the start's
# clock network drivers, one a line. Exits 0 when every check passes, 1 when
# one fails and 2 when an input cannot be read.

package require json

proc fail {message} {
    puts "electrical: cannot check, $message"
    exit 2
}

proc read_text {path} {
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    return $text
}

proc read_figures {dir} {
    set figures [dict create]
    foreach row [lrange [split [string trim [read_text [file join $dir figures.tsv]]] "\n"] 1 end] {
        lassign [split $row "\t"] scene figure value
        # rows of the whole block, such as router markers, are not scenes
        if {$scene eq "block"} continue
        dict set figures $scene $figure $value
    }
    return $figures
}

proc read_slacks {path} {
    set slacks [dict create]
    foreach row [lrange [split [string trim [read_text $path]] "\n"] 1 end] {
        lassign [split $row "\t"] pin slack
        if {![string is double -strict $slack]} { fail "$path: unparsed row: $row" }
        dict set slacks $pin $slack
    }
    return $slacks
}

# Violating pins of a limit report, by section
proc read_violations {path} {
    set found [dict create max_slew {} max_capacitance {} max_fanout {}]
    set kind ""
    set number 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        set trimmed [string trim $line]
        if {$trimmed eq "" || [regexp {^-+$} $trimmed] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $trimmed]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $trimmed -> what]} { set kind max_$what; continue }
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $trimmed -> pin limit value slack verdict]} {
            if {$kind eq ""} { fail "$path:$number: row before any section" }
            if {$verdict eq "VIOLATED"} { dict lappend found $kind [list $pin $value $limit] }
            continue
        }
        fail "$path:$number: unparsed line: $line"
    }
    return $found
}

proc read_signoff {dir} {
    set report [::json::json2dict [read_text [file join $dir report.json]]]
    if {![dict exists $report figures router_violations]} { fail "$dir/report.json has no router_violations figure" }
    set result [dict create markers [dict get $report figures router_violations]]
    foreach check {placement routing} {
        if {![dict exists $report checks $check status]} { fail "$dir/report.json has no $check check" }
        dict set result $check [dict get $report checks $check status]
    }
    return $result
}

if {[llength $argv] < 5} {
    puts stderr "usage: electrical_check.tcl START_MEASURE START_SIGNOFF RESULT_MEASURE RESULT_SIGNOFF CLOCK_PINS..."
    exit 2
}
lassign $argv start_measure start_signoff result_measure result_signoff
set clock_pins [dict create]
foreach file [lrange $argv 4 end] {
    foreach pin [split [string trim [read_text $file]] "\n"] { dict set clock_pins $pin 1 }
}
if {![dict size $clock_pins]} { fail "the clock pin lists are empty" }

set before [read_figures $start_measure]
set after [read_figures $result_measure]
set scenes [dict keys $before]
if {[lsort $scenes] ne [lsort [dict keys $after]]} { fail "the start and the result were measured in different scenes" }
set failures 0
proc miss {message} {
    puts "electrical: FAIL, $message"
    incr ::failures
}

# Compare the limits, scene by scene
puts [format "electrical: %-13s %11s %11s %11s %16s %16s" scene "slew" "cap, data" "cap, clock" "setup viol" "hold viol"]
foreach scene $scenes {
    set counts {}
    foreach dir [list $start_measure $result_measure] {
        set violations [read_violations [file join $dir $scene electrical.rpt]]
        set data {}
        set clock {}
        foreach row [dict get $violations max_capacitance] {
            if {[dict exists $clock_pins [lindex $row 0]]} { lappend clock $row } else { lappend data $row }
        }
        set figures [dict get [read_figures $dir] $scene]
        if {[llength [dict get $violations max_slew]] != [dict get $figures slew_violators]
                || [llength $data] + [llength $clock] != [dict get $figures cap_violators]} {
            fail "$dir/$scene/electrical.rpt does not give the counts of figures.tsv"
        }
        dict set counts $dir slew [dict get $violations max_slew]
        dict set counts $dir data $data
        dict set counts $dir clock $clock
    }
    set was [dict get $counts $start_measure]
    set now [dict get $counts $result_measure]
    puts [format "electrical: %-13s %5d %5d %5d %5d %5d %5d %7d %8d %7d %8d" $scene \
        [llength [dict get $was slew]] [llength [dict get $now slew]] \
        [llength [dict get $was data]] [llength [dict get $now data]] \
        [llength [dict get $was clock]] [llength [dict get $now clock]] \
        [dict get $before $scene setup_violators] [dict get $after $scene setup_violators] \
        [dict get $before $scene hold_violators] [dict get $after $scene hold_violators]]

    foreach row [dict get $now slew] {
        miss "$scene slew at [lindex $row 0] is [lindex $row 1] ps against [lindex $row 2] ps"
    }
    foreach row [dict get $now data] {
        miss "$scene load of [lindex $row 0] is [lindex $row 1] fF against [lindex $row 2] fF"
    }

    # A clock driver may stay over the limit only where it was already over
    # it, because the tool never edits the clock tree.
    set old_clock [dict create]
    foreach row [dict get $was clock] { dict set old_clock [lindex $row 0] [lindex $row 1] }
    foreach row [dict get $now clock] {
        lassign $row pin value limit
        if {![dict exists $old_clock $pin]} {
            miss "$scene clock driver $pin is newly over the load limit ($value fF)"
        } elseif {$value > [dict get $old_clock $pin] + 0.01} {
            miss "$scene clock driver $pin drives $value fF, more than the start's [dict get $old_clock $pin] fF"
        }
    }

    # no endpoint that met a check at the start may miss it now
    foreach check {setup hold} {
        set start_slacks [read_slacks [file join $start_measure $scene $check.tsv]]
        set result_slacks [read_slacks [file join $result_measure $scene $check.tsv]]
        dict for {pin slack} $result_slacks {
            if {$slack >= 0} continue
            if {![dict exists $start_slacks $pin] || [dict get $start_slacks $pin] >= 0} {
                miss "$scene new $check violation at $pin ($slack ps)"
            }
        }
    }
}

puts "electrical: clock-tree drivers over the load limit count as misses only where the start had none,\
    because the tool never edits the clock tree"

# Compare the layout checks
set was [read_signoff $start_signoff]
set now [read_signoff $result_signoff]
puts "electrical: router markers [dict get $was markers] at the start, [dict get $now markers] in the result"
puts "electrical: signoff placement [dict get $now placement], routing [dict get $now routing] on the result"
if {[dict get $now markers] > [dict get $was markers]} { miss "the result has more router markers than the start" }
foreach check {placement routing} {
    if {[dict get $now $check] ne "pass"} { miss "signoff $check is [dict get $now $check] on the result" }
}

if {$failures} {
    puts "electrical: $failures checks failed"
    exit 1
}
puts "electrical: no slew or data-driver load violation left, no new setup, hold, clock load or router violation"
exit 0
