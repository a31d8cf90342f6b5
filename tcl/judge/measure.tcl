#!/usr/bin/env tclsh
# Judge measure of one result

package require json

set judge_dir [file dirname [file normalize [info script]]]

proc fail {message} {
    puts stderr "measure: $message"
    exit 2
}

proc read_text {path} {
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    return $text
}

# Parse the arguments
set block_file ""
set out ""
set signoff_dir ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        --block { set block_file [lindex $argv [incr i]] }
        --out { set out [lindex $argv [incr i]] }
        default {
            if {[string match -* $word] || $signoff_dir ne ""} { fail "unknown argument $word" }
            set signoff_dir $word
        }
    }
}
if {$block_file eq "" || $out eq "" || $signoff_dir eq ""} {
    fail "usage: measure.tcl --block START.block --out DIR SIGNOFF_DIR"
}

# Read the block file for libraries and constraints
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$flow_home/platforms/asap7"}]
set block_dir [file dirname [file normalize $block_file]]
proc block_path {path} {
    set path [string map [list {$PLATFORM_DIR} $::platform_dir {$FLOW_HOME} $::flow_home] $path]
    return [file join $::block_dir $path]
}

set text [read_text $block_file]
if {[lindex [split $text "\n"] 0] ne "elster-eco-block 1"} { fail "$block_file: first line is not the format line" }
set design ""
set libraries [dict create]
set modes {}
set number 0
foreach line [lrange [split $text "\n"] 1 end] {
    incr number
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        design { set design [lindex $words 1] }
        liberty {
            lassign $words keyword corner set
            foreach path [lrange $words 3 end] { dict lappend libraries $corner [block_path $path] }
        }
        sdc { lappend modes [lindex $words 1] [block_path [lindex $words 2]] }
        lef - def - verilog - spef - extract - rc - option {}
        default { fail "$block_file:[expr {$number + 1}]: unknown keyword [lindex $words 0]" }
    }
}
if {$design eq ""} { fail "$block_file names no design" }
foreach corner {slow fast} {
    if {![dict exists $libraries $corner]} { fail "$block_file has no $corner Liberty" }
}
if {[llength $modes] != 4} { fail "$block_file must name exactly two modes" }

# Find signoff's final netlist and parasitics
set netlist [file join $signoff_dir layout final.v]
set spefs [dict create slow [file join $signoff_dir parasitics SS.spef] fast [file join $signoff_dir parasitics FF.spef]]
foreach path [list $netlist {*}[dict values $spefs]] {
    if {![file readable $path]} { fail "$path is missing: run signoff's timing checks with --out $signoff_dir first" }
}
set report [file join $signoff_dir report.json]
if {![file readable $report]} { fail "$report is missing" }

# Time each scene in its own sta process
file mkdir $out
set running [dict create]
foreach {mode sdc} $modes {
    foreach corner {slow fast} {
        set scene $mode.$corner
        set settings [list JUDGE_SCENE=$scene JUDGE_OUT=[file join $out $scene] JUDGE_TOP=$design \
            JUDGE_LIBS=[dict get $libraries $corner] JUDGE_NETLIST=$netlist \
            JUDGE_SPEF=[dict get $spefs $corner] JUDGE_SDC=$sdc]
        puts "measure: timing $scene"
        set log [file join $out $scene.log]
        set command {exec sta -no_init -no_splash -exit "$0" > "$JUDGE_LOG" 2>&1}
        set channel [open |[list env {*}$settings JUDGE_LOG=$log sh -c $command [file join $judge_dir scene.tcl]] r]
        dict set running $scene [list $channel $log]
    }
}
set failed {}
dict for {scene entry} $running {
    lassign $entry channel log
    read $channel
    if {[catch {close $channel}]} { lappend failed $scene }
}
foreach scene $failed {
    set lines [split [string trim [read_text [file join $out $scene.log]]] "\n"]
    puts stderr [join [lrange $lines end-4 end] "\n"]
}
if {[llength $failed]} { fail "scenes failed: $failed" }

# Gather the figures
set figures [dict create]
set scenes [dict keys $running]
foreach scene $scenes {
    set rows [lrange [split [string trim [read_text [file join $out $scene figures.tsv]]] "\n"] 1 end]
    foreach row $rows {
        lassign [split $row "\t"] name figure value
        dict set figures $scene $figure $value
    }
}

# Take router markers and DRC violations from signoff's report, where its
# routing and drc checks ran
set json [::json::json2dict [read_text $report]]
proc find_figure {dict name} {
    if {[dict exists $dict figures $name]} { return [dict get $dict figures $name] }
    return ""
}
set markers [find_figure $json router_violations]
set drc [find_figure $json drc_violations]

# Write the figures table
set channel [open [file join $out figures.tsv] w]
puts $channel "scene\tfigure\tvalue"
foreach scene $scenes {
    dict for {figure value} [dict get $figures $scene] { puts $channel "$scene\t$figure\t$value" }
}
puts $channel "block\trouter_violations\t[expr {$markers eq "" ? "-" : $markers}]"
puts $channel "block\tdrc_violations\t[expr {$drc eq "" ? "-" : $drc}]"
close $channel

# Write every endpoint's slow-corner setup slack
set slacks [dict create]
set slow_scenes [lsearch -all -inline $scenes *.slow]
foreach scene $slow_scenes {
    foreach row [lrange [split [string trim [read_text [file join $out $scene setup.tsv]]] "\n"] 1 end] {
        lassign [split $row "\t"] pin slack
        dict set slacks $pin $scene $slack
    }
}
set channel [open [file join $out setup_slack.tsv] w]
puts $channel [join [list endpoint {*}$slow_scenes] "\t"]
foreach pin [lsort [dict keys $slacks]] {
    set row [list $pin]
    foreach scene $slow_scenes {
        lappend row [expr {[dict exists $slacks $pin $scene] ? [dict get $slacks $pin $scene] : "-"}]
    }
    puts $channel [join $row "\t"]
}
close $channel

# Print the scene table
puts [format "%-14s %10s %12s %6s %10s %12s %6s %6s %6s %10s" scene setup_wns setup_tns viol hold_wns hold_tns viol slew cap area_um2]
foreach scene $scenes {
    set f [dict get $figures $scene]
    puts [format "%-14s %10.1f %12.1f %6d %10.1f %12.1f %6d %6d %6d %10.2f" $scene \
        [dict get $f setup_wns] [dict get $f setup_tns] [dict get $f setup_violators] \
        [dict get $f hold_wns] [dict get $f hold_tns] [dict get $f hold_violators] \
        [dict get $f slew_violators] [dict get $f cap_violators] [dict get $f cell_area_um2]]
}
puts "measure: figures in [file join $out figures.tsv]"
