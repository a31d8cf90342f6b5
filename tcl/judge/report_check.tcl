#!/usr/bin/env tclsh
# Delivered report against the judge

proc fail {message} {
    puts stderr "report check: $message"
    exit 2
}

proc read_lines {path} {
    if {![file isfile $path] || [catch {open $path} channel]} { fail "cannot read $path" }
    set lines [split [read $channel] "\n"]
    close $channel
    if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
    return $lines
}

# Names match when they are equal with every backslash taken out. The
# database escapes a flattened instance's brackets (u_memctl.q\[3\]), while
# signoff's netlist writes the same instance as a Verilog escaped identifier.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_number {value} {
    return [string is double -strict $value]
}

# Parse the arguments
set report_file ""
set measure_dir ""
set netlist_file ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    switch -- [lindex $argv $i] {
        --report { set report_file [lindex $argv [incr i]] }
        --measure { set measure_dir [lindex $argv [incr i]] }
        --netlist { set netlist_file [lindex $argv [incr i]] }
        default { fail "unknown argument [lindex $argv $i]" }
    }
}
if {$report_file eq "" || $measure_dir eq "" || $netlist_file eq ""} {
    fail "usage: report_check.tcl --report REPORT_TSV --measure MEASURE_DIR --netlist SIGNOFF_NETLIST"
}
if {![file isfile $netlist_file]} { fail "cannot read $netlist_file" }

# Tolerances in ps and fF. Slow-corner hold may lie below the judge by any
# amount, because the tool's timer links the fast corner's Liberty and is
# pessimistic there (Export and re-time, sections Loading both modes and both
# corners, and Against the judge).
set tolerance [dict create setup 1.0 hold 1.0 slew 1.0 cap 0.5]
set checks {setup hold slew cap}
set reasons {hold_setup_conflict no_room dont_touch area_budget macro_pin clock_network no_legal_move not_realised}
puts "report check: tolerance 1 ps for setup, hold and slew, 0.5 fF for capacitance, slow-corner hold\
    unbounded below the judge"

# Read the judge's scenes and counts
set figures_file [file join $measure_dir figures.tsv]
set lines [read_lines $figures_file]
if {[lindex $lines 0] ne "scene\tfigure\tvalue"} { fail "$figures_file: header is not scene, figure, value" }
set counts [dict create]
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 3} { fail "$figures_file:$number: unparsed line: $line" }
    lassign $fields scene figure value
    if {$scene ne "block"} { dict set counts $scene $figure $value }
}
set scenes [lsort [dict keys $counts]]
foreach corner {slow fast} {
    if {![llength [lsearch -all $scenes *.$corner]]} { fail "$figures_file has no $corner scene" }
}
foreach scene $scenes {
    if {![regexp {^[^.]+\.(slow|fast)$} $scene]} { fail "$figures_file: scene $scene is not MODE.slow or MODE.fast" }
    if {![file isdirectory [file join $measure_dir $scene]]} { fail "$figures_file names $scene, but $measure_dir/$scene is missing" }
    foreach figure {setup_violators hold_violators slew_violators cap_violators} {
        if {![dict exists $counts $scene $figure] || ![is_number [dict get $counts $scene $figure]]} {
            fail "$figures_file has no $figure for $scene"
        }
    }
}
foreach folder [glob -nocomplain -types d -directory $measure_dir -tails *.slow *.fast] {
    if {$folder ni $scenes} { fail "$measure_dir/$folder is not a scene of $figures_file" }
}

# Keep one judge entry per name, and stop where two of its names become one
proc judge_entry {scene check name value source} {
    set key [plain $name]
    if {[dict exists $::judge $scene $check $key]} {
        lassign [dict get $::judge $scene $check $key] other old
        if {$other ne $name} { fail "$source: $name and $other give one name" }
        if {$check in {slew cap} ? $value <= $old : $value >= $old} return
    }
    dict set ::judge $scene $check $key [list $name $value]
}

# Read each scene's endpoint slacks and limit violators
set judge [dict create]
foreach scene $scenes {
    foreach check {setup hold slew cap} { dict set judge $scene $check {} }
    foreach check {setup hold} {
        set file [file join $measure_dir $scene $check.tsv]
        set lines [read_lines $file]
        if {[lindex $lines 0] ne "endpoint\tslack_ps"} { fail "$file: header is not endpoint, slack_ps" }
        set number 1
        foreach line [lrange $lines 1 end] {
            incr number
            set fields [split $line "\t"]
            if {[llength $fields] != 2 || ![is_number [lindex $fields 1]]} { fail "$file:$number: unparsed line: $line" }
            judge_entry $scene $check {*}$fields $file:$number
        }
    }

    # Rows of the limit report give the value over the limit
    set file [file join $measure_dir $scene electrical.rpt]
    set section ""
    set number 0
    foreach line [read_lines $file] {
        incr number
        set trimmed [string trim $line]
        if {$trimmed eq "" || [regexp {^-+$} $trimmed]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $trimmed -> what]} {
            set section [dict get {slew slew capacitance cap fanout fanout} $what]
            continue
        }
        if {[regexp {^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$} $trimmed]} continue
        if {![regexp {^(\S+)( \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $trimmed \
                -> pin type limit value slack verdict] || $section eq ""} {
            fail "$file:$number: unparsed line: $line"
        }
        if {$verdict eq "VIOLATED" && $section ne "fanout"} {
            judge_entry $scene $section $pin [expr {$value - $limit}] $file:$number
        }
    }

    # Check the files against the measure's own counts
    foreach check $checks {
        set violations 0
        foreach entry [dict values [dict get $judge $scene $check]] {
            if {[lindex $entry 1] < 0 || $check in {slew cap}} { incr violations }
        }
        set figure [dict get {setup setup_violators hold hold_violators slew slew_violators cap cap_violators} $check]
        if {$violations != [dict get $counts $scene $figure]} {
            fail "$measure_dir/$scene holds $violations $check violations, and $figures_file gives [dict get $counts $scene $figure]"
        }
    }
}

# Pins and ports of signoff's netlist, read only when a name is not in the
# measure's files
proc netlist_names {} {
    if {[info exists ::netlist_names]} { return $::netlist_names }
    set names [dict create]
    set text [join [read_lines $::netlist_file] "\n"]
    if {[regexp {/\*|(^|\s)//} $text]} { fail "$::netlist_file: comments are not expected in signoff's netlist" }
    set modules 0
    foreach statement [split $text ";"] {
        set statement [string trim [regsub {^\s*endmodule\M} [string trim $statement] ""]]
        if {$statement eq ""} continue
        if {[regexp {^module\s} $statement]} {
            if {[incr modules] > 1} { fail "$::netlist_file has more than one module" }
        } elseif {[regexp {^(input|output|inout)\s+(\[(-?\d+):(-?\d+)\]\s+)?(.*)$} $statement -> direction range msb lsb list]} {
            foreach port [split $list ,] {
                set port [plain [string trim $port]]
                if {$range eq ""} {
                    dict set names $port 1
                    continue
                }
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set names $port\[$bit\] 1
                }
            }
        } elseif {[regexp {^(wire|assign)\s} $statement]} {
            continue
        } elseif {[regexp {^\S+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> instance connections]} {
            foreach {match pin} [regexp -all -inline {\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(} $connections] {
                dict set names [plain $instance]/[plain $pin] 1
            }
        } else {
            fail "$::netlist_file: unparsed statement: [string range $statement 0 80]"
        }
    }
    set ::netlist_names $names
    return $names
}

# Read the report and match each row to the judge
set lines [read_lines $report_file]
set columns [split [lindex $lines 0] "\t"]
foreach column {scene check object start final reason detail} {
    if {$column ni $columns} { fail "$report_file has no column $column" }
}
set rows [dict create]
set tally [dict create]
set mismatches {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $columns]} { fail "$report_file:$number: unparsed line: $line" }
    foreach column $columns field $fields { dict set row $column $field }
    lassign [lmap column {scene check object start final reason} { dict get $row $column }] \
        scene check object start final reason
    if {$check ni $checks || ![is_number $final] || ($start ne "-" && ![is_number $start])} {
        fail "$report_file:$number: unparsed line: $line"
    }
    if {$scene ni $scenes} { fail "$report_file:$number: scene $scene is not in $figures_file" }
    set key [plain $object]
    if {[dict exists $rows $scene $check $key]} { fail "$report_file:$number: a second row for $scene $check $object" }
    dict set rows $scene $check $key $final
    dict incr tally "$scene $check rows"

    if {$reason ni $reasons} {
        dict incr tally "$scene $check reason"
        lappend mismatches [list "reason not in the specification" $scene $check $object "reason $reason"]
    }

    set violated 0
    if {[dict exists $judge $scene $check $key]} {
        set judged [lindex [dict get $judge $scene $check $key] 1]
        set violated [expr {$judged < 0 || $check in {slew cap}}]
    } elseif {![dict exists [netlist_names] $key]} {
        fail "$report_file:$number: $object is no pin or port of $measure_dir/$scene or $netlist_file"
    }
    # A row a timer's rounding below zero, where the judge is as far above it,
    # agrees with the judge within the tolerance.
    if {!$violated && $check in {setup hold} && [dict exists $judge $scene $check $key]
            && $judged - $final <= [dict get $tolerance $check]} {
        dict incr tally "$scene $check matched"
        continue
    }
    if {!$violated} {
        dict incr tally "$scene $check clean"
        set shown [expr {[dict exists $judge $scene $check $key] ? "judge $judged" : "judge no violation"}]
        lappend mismatches [list "not violated in the judge" $scene $check $object "report $final, $shown"]
        continue
    }
    set difference [expr {$final - $judged}]
    set limit [dict get $tolerance $check]
    if {[string match *.slow $scene] && $check eq "hold"} {
        set within [expr {$difference <= $limit}]
    } else {
        set within [expr {abs($difference) <= $limit}]
    }
    if {$within} {
        dict incr tally "$scene $check matched"
    } else {
        dict incr tally "$scene $check outside"
        lappend mismatches [list "outside tolerance" $scene $check $object "report $final, judge $judged"]
    }
}

# Every violation of a bar scene needs a row
foreach scene $scenes {
    set corner [lindex [split $scene .] end]
    foreach check $checks {
        if {($check eq "setup" && $corner eq "fast") || ($check eq "hold" && $corner eq "slow")} continue
        dict for {key entry} [dict get $judge $scene $check] {
            lassign $entry name judged
            if {($judged < 0 || $check in {slew cap}) && ![dict exists $rows $scene $check $key]} {
                dict incr tally "$scene $check missing"
                lappend mismatches [list "no row in the report" $scene $check $name "judge $judged"]
            }
        }
    }
}

# Print the summary by scene and check
proc count {scene check what} {
    return [expr {[dict exists $::tally "$scene $check $what"] ? [dict get $::tally "$scene $check $what"] : 0}]
}
set format "%-16s %-6s %6s %8s %14s %12s %12s %10s"
puts [format $format scene check rows matched "not violated" "no row" "outside tol" "reason"]
set totals [dict create rows 0 clean 0 missing 0 outside 0 reason 0]
foreach scene $scenes {
    set corner [lindex [split $scene .] end]
    foreach check $checks {
        set bar [expr {!(($check eq "setup" && $corner eq "fast") || ($check eq "hold" && $corner eq "slow"))}]
        foreach what [dict keys $totals] { dict incr totals $what [count $scene $check $what] }
        puts [format $format $scene $check [count $scene $check rows] [count $scene $check matched] \
            [count $scene $check clean] [expr {$bar ? [count $scene $check missing] : "-"}] \
            [count $scene $check outside] [count $scene $check reason]]
    }
}
puts "report check: no row is needed for fast-corner setup and slow-corner hold, which no bar judges (-)"

# List the first mismatches
set total [llength $mismatches]
set first 20
if {$total} {
    puts "report check: first [expr {min($first, $total)}] of $total mismatches"
    foreach mismatch [lrange [lsort -index 1 [lsort -index 2 [lsort -index 3 $mismatches]]] 0 [expr {$first - 1}]] {
        lassign $mismatch kind scene check object values
        puts [format "  %-32s %-14s %-5s %s (%s)" $kind $scene $check $object $values]
    }
}

set rows_total [dict get $totals rows]
set breakdown "[dict get $totals clean] rows not violated in the judge, [dict get $totals missing] judge violations\
    without a row, [dict get $totals outside] values outside tolerance, [dict get $totals reason] unknown reasons"
if {$total} {
    puts "report check: FAIL, $total mismatches in $rows_total rows: $breakdown"
    exit 1
}
puts "report check: PASS, $rows_total rows: $breakdown"
exit 0
