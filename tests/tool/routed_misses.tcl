#!/usr/bin/env tclsh
# Listed misses of a routed-block test
#
# tclsh tests/tool/routed_misses.tcl TEST LOG LIST_TSV
#
# Passes when the checks that failed in the test's log are exactly the ones
# that the list gives for that test. A failure that is not listed fails, and
# so does a listed miss that now passes, so that the list is kept true. A
# log without the test's closing line fails too.

if {[llength $argv] != 3} {
    puts stderr "usage: routed_misses.tcl TEST LOG LIST_TSV"
    exit 2
}
lassign $argv test log_file list_file

proc read_lines {path} {
    if {[catch {open $path} channel]} {
        puts "routed misses: FAIL, cannot read $path"
        exit 1
    }
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# read the test's verdicts
set results [dict create]
set closed 0
foreach line [read_lines $log_file] {
    if {[regexp {^(PASS|FAIL) (\S+)} $line -> verdict name]} {
        if {![dict exists $results $name] || $verdict eq "FAIL"} { dict set results $name $verdict }
    }
    if {[regexp "^$test test: (PASS|FAIL)\$" $line]} { set closed 1 }
}
if {!$closed} {
    puts "routed misses: FAIL, $log_file has no closing line of the $test test, so it did not finish"
    exit 1
}

# read the listed misses of this test
set listed [dict create]
set number 0
foreach line [read_lines $list_file] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || [lindex $fields 2] eq ""} {
        puts "routed misses: FAIL, $list_file line $number: want a test, a check and a reason, tab separated"
        exit 1
    }
    if {[lindex $fields 0] eq $test} { dict set listed [lindex $fields 1] [lindex $fields 2] }
}

set failed 0
dict for {name reason} $listed {
    if {![dict exists $results $name]} {
        puts "routed misses: FAIL, listed miss $test $name did not run"
        incr failed
    } elseif {[dict get $results $name] eq "PASS"} {
        puts "routed misses: FAIL, listed miss is now met, take it off $list_file: $test $name"
        incr failed
    } else {
        puts "routed misses: listed miss: $test $name ($reason)"
    }
}
dict for {name verdict} $results {
    if {$verdict eq "FAIL" && ![dict exists $listed $name]} {
        puts "routed misses: FAIL, new miss: $test $name"
        incr failed
    }
}
if {$failed} {
    puts "routed misses: $test FAIL"
    exit 1
}
puts "routed misses: $test PASS, [dict size $listed] listed misses"
exit 0
