#!/usr/bin/env tclsh
# Bar table of the four results

package require json

set judge_dir [file join [file dirname [file dirname [file normalize [info script]]]] judge]
set results {start rerun stock eco}

proc fail {message} {
    puts stderr "table: $message"
    exit 2
}

proc read_text {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

set out ""
set drc 1
for {set i 0} {$i < [llength $argv]} {incr i} {
    switch -- [lindex $argv $i] {
        --out { set out [lindex $argv [incr i]] }
        --drc { set drc [lindex $argv [incr i]] }
        default { fail "unknown argument [lindex $argv $i]" }
    }
}
if {$out eq ""} {
    fail "usage: table.tcl --out DIR \[--drc 0|1\]"
}
set stamps [file join $out stamps]

# A result is judged only when every stage of its chain holds a stamp
set judged {}
foreach name $results {
    set chain [expr {$name eq "start" ? {measure signoff} : {"" gds signoff measure}}]
    set complete 1
    foreach step $chain {
        set stamp [expr {$step eq "" ? $name : "$name.$step"}]
        if {![file exists [file join $stamps $stamp.hash]]} {
            set complete 0
        }
    }
    dict set judged $name $complete
    if {!$complete} {
        puts "table: $name has no complete judge, see $stamps"
    }
}
if {![dict get $judged start]} {
    fail "the start was not judged, so no bar can be judged"
}

# Run the bar script on each result against the start and the rerun
set bars {}
set order {}
set limits {}
foreach name $results {
    if {![dict get $judged $name]} {
        continue
    }
    set arguments [list --start [file join $out start measure]]
    if {[dict get $judged rerun]} {
        lappend arguments --rerun [file join $out rerun measure]
    }
    set code [catch {exec tclsh [file join $judge_dir bars.tcl] {*}$arguments [file join $out $name measure]} text options]
    if {$code && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        fail "bars.tcl on $name: $text"
    }
    set status [expr {$code ? [lindex [dict get $options -errorcode] 2] : 0}]
    regsub {\n?child process exited abnormally$} $text {} text
    set channel [open [file join $out $name bars.txt] w]
    puts $channel $text
    close $channel
    if {$status > 1} {
        fail "bars.tcl could not judge $name: $text"
    }
    foreach line [split $text "\n"] {
        if {[string match "bar *" $line] || [string match "bars: *" $line] || [string trim $line] eq ""} {
            continue
        }
        # Split from the right: verdict, limit (a word or a comparison), then
        # rerun, start and value, and the bar's name is what is left
        if {![regexp {^(.*\S)\s+(met|MISSED|not judged)$} $line -> rest verdict]
                || !([regexp {^(.*\S)\s+([<>]= \S+)$} $rest -> rest limit]
                    || [regexp {^(.*\S)\s+(\S+)$} $rest -> rest limit])
                || ![regexp {^(.*\S)\s+(\S+)\s+(\S+)\s+(\S+)$} $rest -> bar value start rerun]} {
            fail "$name/bars.txt: unparsed line: $line"
        }
        if {$bar ni $order} {
            lappend order $bar
        }
        dict set bars $bar $name [list $value $verdict]
        dict set limits $bar $limit
    }
}

# Legality from each signoff run
set legality {placement routing frozen equiv drc}
set checks {}
foreach name $results {
    if {![dict get $judged $name]} {
        continue
    }
    set report [::json::json2dict [read_text [file join $out $name signoff report.json]]]
    foreach check $legality {
        if {$check eq "frozen" && $name eq "start"} {
            set status -
        } elseif {[dict exists $report checks $check status]} {
            set status [dict get $report checks $check status]
        } else {
            set status "not run"
        }
        dict set checks $check $name $status
    }
}

# The replay of the delivered change list
set replay "not run"
if {[file exists [file join $stamps eco.compare.hash]]} {
    set text [read_text [file join $out eco compare.txt]]
    if {[regexp {replay compare: (PASS|FAIL)} $text -> replay]} {
        set replay [string tolower $replay]
    } else {
        fail "$out/eco/compare.txt holds no verdict"
    }
}

# The delivered report against the judge's measure
set report_check "not run"
if {[file exists [file join $stamps eco.report_check.hash]]} {
    set text [read_text [file join $out eco report_check.txt]]
    if {![regexp {report check: (PASS|FAIL), [^\n]*: (\d+) rows not violated in the judge, (\d+) judge violations without a row, (\d+) values outside tolerance, (\d+) unknown reasons} \
            $text -> verdict not_violated no_row outside unknown]} {
        fail "$out/eco/report_check.txt holds no verdict"
    }
    set mismatches [expr {$not_violated + $no_row + $outside + $unknown}]
    if {($verdict eq "PASS") != ($mismatches == 0)} {
        fail "$out/eco/report_check.txt: verdict $verdict with $mismatches mismatches"
    }
    set report_check [string tolower $verdict]
    set report_counts "$not_violated rows not violated in the judge, $no_row judge violations without a row,\
        $outside values outside tolerance, $unknown unknown reasons"
}

# Write the table
set format "%-36s %14s %16s %16s %16s %14s"
set lines [list [format $format bar start rerun stock eco limit]]
proc cell {table bar name} {
    if {![dict exists $table $bar $name]} {
        return "no result"
    }
    lassign [dict get $table $bar $name] value verdict
    return [expr {$verdict eq "met" ? $value : "$value [string map {{not judged} ?} $verdict]"}]
}
foreach bar $order {
    lappend lines [format $format $bar [cell $bars $bar start] [cell $bars $bar rerun] \
        [cell $bars $bar stock] [cell $bars $bar eco] [dict get $limits $bar]]
}
foreach check $legality {
    set row [list "signoff $check"]
    foreach name $results {
        lappend row [expr {[dict exists $checks $check $name] ? [dict get $checks $check $name] : "no result"}]
    }
    lappend lines [format $format {*}$row pass]
}
lappend lines [format $format "change-list replay" - - - $replay equal]
set cell [expr {$report_check eq "pass" ? 0 : $report_check eq "fail" ? "$mismatches MISSED" : $report_check}]
lappend lines [format $format "report rows against the judge" - - - $cell "0 mismatches"]
if {$report_check ne "not run"} {
    lappend lines "    $report_counts (eco/report_check.txt)"
}

# The tool's verdict: every bar met, every legality check passed, replay equal
set missed {}
if {![dict get $judged eco]} {
    lappend missed "no judged result"
} else {
    foreach bar $order {
        if {[lindex [dict get $bars $bar eco] 1] ne "met"} {
            lappend missed $bar
        }
    }
    foreach check $legality {
        set status [dict get $checks $check eco]
        if {$status ne "pass" && !($check eq "drc" && !$drc)} {
            lappend missed "signoff $check"
        }
    }
    if {$replay ne "pass"} {
        lappend missed "change-list replay"
    }
    if {$report_check ne "pass"} {
        lappend missed "report rows against the judge"
    }
}
lappend lines ""
lappend lines "A value marked MISSED breaks its limit, and ? marks a bar that could not be judged."
if {!$drc} {
    lappend lines "drc was left out of this judge, so no result was held to the DRC deck."
}
if {[llength $missed]} {
    lappend lines "elster-eco result: [llength $missed] bars or checks missed: [join $missed {, }]"
} else {
    lappend lines "elster-eco result: every bar and check met"
}
set channel [open [file join $out bars.txt] w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $missed] ? 1 : 0}]
