#!/usr/bin/env tclsh
# Listed misses of a judge run
#
# tclsh tests/tool/known_misses.tcl BARS_TXT LIST_TSV
#
# Passes when the bars that elster-eco's result missed are exactly the ones
# listed. A miss that is not listed fails, and so does a listed miss that is
# now met, so that the list is kept true.

if {[llength $argv] != 2} {
    puts stderr "usage: known_misses.tcl BARS_TXT LIST_TSV"
    exit 2
}
lassign $argv bars_file list_file

# read the judge's verdict line
set channel [open $bars_file]
set text [read $channel]
close $channel
set names ""
set count 0
set found 0
foreach line [split $text "\n"] {
    if {[regexp {^elster-eco result: every bar and check met$} $line]} {
        set found 1
    } elseif {[regexp {^elster-eco result: (\d+) bars or checks missed: (.+)$} $line -> count names]} {
        set found 1
    }
}
if {!$found} {
    puts stderr "known_misses: $bars_file has no elster-eco result line"
    exit 2
}

# read the listed misses
set listed {}
set channel [open $list_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || [lindex $fields 1] eq ""} {
        puts stderr "known_misses: $list_file line $number: want a bar and a reason, tab separated"
        exit 2
    }
    dict set listed [lindex $fields 0] [lindex $fields 1]
}
close $channel

# take the listed names out first, since a bar's name can hold a comma
set failed 0
set passed 0
set rest ", $names, "
set matched 0
dict for {name reason} $listed {
    set index [string first ", $name, " $rest]
    if {$index >= 0} {
        set rest [string replace $rest $index [expr {$index + [string length $name] + 1}] ""]
        puts "known_misses: listed miss: $name ($reason)"
        incr passed
        incr matched
    } else {
        puts "known_misses: FAIL, listed miss is now met, take it off $list_file: $name"
        incr failed
    }
}
set rest [string trim $rest ", "]
if {$matched != $count} {
    puts "known_misses: FAIL, new miss: $rest"
    incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
