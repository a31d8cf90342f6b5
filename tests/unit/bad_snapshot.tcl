# Bad snapshot input

source [file join [file dirname [info script]] harness.tcl]

# Rewrite one line of a snapshot file with a command given the line's fields.
proc spoil {snapshot name line script} {
    set path [file join $snapshot $name]
    set lines [split [string trimright [read_text $path] "\n"] "\n"]
    set fields [split [lindex $lines [expr {$line - 1}]] "\t"]
    set fields [apply [list fields $script] $fields]
    lset lines [expr {$line - 1}] [join $fields "\t"]
    write_text $path "[join $lines \n]\n"
}

# Plan a spoiled snapshot and check it is refused with the file and line named.
# Without a line only the file must be named, and a line given is noted.
proc expect_refusal {snapshot name {line ""}} {
    set out [file join [file dirname $snapshot] plan]
    file delete -force $out
    lassign [run_engine plan --snapshot $snapshot --out $out --round 1] code output
    write_text [file join [file dirname $snapshot] plan.out] $output
    foreach text [lrange [split [string trim $output] "\n"] end-2 end] {
        note "engine: $text"
    }
    set message $output
    if {[file exists [file join $out error.txt]]} {
        append message "\n" [read_text [file join $out error.txt]]
    }
    check {$code == 2} "plan exits with code 2 (got $code)"
    check {[string first $name $message] >= 0} "the message names $name"
    # Accept "line N" or "FILE:N", so that other numbers in the message do not count.
    if {$line ne ""} {
        set pattern "(\[Ll\]ine\\s+|[string map {. \\.} $name]:)${line}(\[^0-9\]|\$)"
        check {[regexp $pattern $message]} "the message names line $line"
    } elseif {[regexp "(\[Ll\]ine\\s+|[string map {. \\.} $name]:)(\[0-9\]+)" $message -> - named]} {
        note "the message names line $named"
    }
    set written [expr {[file isdirectory $out] ? [glob -nocomplain -tails -directory $out *] : {}}]
    check {[llength [lsearch -all -inline -not $written error.txt]] == 0} "nothing but error.txt is written to the output folder ([join $written])"
}

proc test_bad_format_line {} {
    set snapshot [build_snapshot vt_swap_setup]
    spoil $snapshot cells.tsv 1 {lset fields 1 2; return $fields}
    expect_refusal $snapshot cells.tsv 1
}

proc test_bad_missing_column {} {
    set snapshot [build_snapshot vt_swap_setup]
    set path [file join $snapshot pins.tsv]
    set lines [split [string trimright [read_text $path] "\n"] "\n"]
    set column [lsearch -exact [split [lindex $lines 1] "\t"] slew.func.fast]
    set result [list [lindex $lines 0]]
    foreach line [lrange $lines 1 end] {
        lappend result [join [lreplace [split $line "\t"] $column $column] "\t"]
    }
    write_text $path "[join $result \n]\n"
    expect_refusal $snapshot pins.tsv 2
}

proc test_bad_short_row {} {
    set snapshot [build_snapshot vt_swap_setup]
    spoil $snapshot nets.tsv 4 {return [lrange $fields 0 end-1]}
    expect_refusal $snapshot nets.tsv 4
}

proc test_bad_number {} {
    set snapshot [build_snapshot vt_swap_setup]
    spoil $snapshot paths.tsv 4 {lset fields 9 2x.5; return $fields}
    expect_refusal $snapshot paths.tsv 4
}

# Edge slack and arrival columns

# Line of a pin's row in pins.tsv.
proc pin_line {snapshot pin} {
    set table [read_tsv [file join $snapshot pins.tsv]]
    set index [lsearch -exact -index 0 [dict get $table rows] $pin]
    if {$index < 0} {
        abort "pins.tsv has no row for $pin"
    }
    return [lindex [dict get $table lines] $index]
}

# Set named columns of a pin's row in pins.tsv and return the row's line.
proc set_pin_fields {snapshot pin values} {
    set header [dict get [read_tsv [file join $snapshot pins.tsv]] header]
    set line [pin_line $snapshot $pin]
    set script {}
    dict for {column value} $values {
        set index [lsearch -exact $header $column]
        if {$index < 0} {
            abort "pins.tsv has no column $column"
        }
        append script [list lset fields $index $value] "\n"
        note "pins.tsv line $line: $column of $pin set to $value"
    }
    append script {return $fields}
    spoil $snapshot pins.tsv $line $script
    return $line
}

# Remove the columns of pins.tsv whose names match any of some patterns.
proc drop_pin_columns {snapshot patterns} {
    set path [file join $snapshot pins.tsv]
    set lines [split [string trimright [read_text $path] "\n"] "\n"]
    set keep {}
    set dropped {}
    foreach name [split [lindex $lines 1] "\t"] {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        lappend keep [expr {!$match}]
        if {$match} {
            lappend dropped $name
        }
    }
    if {[llength $dropped] == 0} {
        abort "no pins.tsv column matches $patterns"
    }
    note "pins.tsv columns removed: [join $dropped]"
    set result [list [lindex $lines 0]]
    foreach line [lrange $lines 1 end] {
        set fields {}
        foreach field [split $line "\t"] flag $keep {
            if {$flag} {
                lappend fields $field
            }
        }
        lappend result [join $fields "\t"]
    }
    write_text $path "[join $result \n]\n"
}

# Build the edge case's snapshot, which carries both column sets.
proc edge_snapshot {} {
    set snapshot [build_snapshot edge_setup_swap]
    set header [dict get [read_tsv [file join $snapshot pins.tsv]] header]
    if {[lsearch -exact $header arrival_rise.func.slow] < 0} {
        abort "the edge_setup_swap snapshot has no arrival columns"
    }
    return $snapshot
}

# Check that the harness's own edge column check sees the fault as well.
proc expect_edge_fault {snapshot} {
    set faults [edge_column_faults $snapshot]
    check {[llength $faults] > 0} "the harness's edge column check finds the fault ([lindex $faults 0])"
}

proc test_bad_edge_worst {} {
    set snapshot [edge_snapshot]
    set worst [dict get [tsv_index [read_tsv [file join $snapshot pins.tsv]]] ff_c/D setup_slack.func.slow]
    set_pin_fields $snapshot ff_c/D [list setup_slack_rise.func.slow [format %.2f [expr {$worst + 5}]]]
    expect_edge_fault $snapshot
    expect_refusal $snapshot pins.tsv
}

proc test_bad_edge_one_given {} {
    set snapshot [edge_snapshot]
    set_pin_fields $snapshot ff_c/D {setup_slack_rise.func.slow - arrival_rise.func.slow -}
    expect_edge_fault $snapshot
    expect_refusal $snapshot pins.tsv
}

proc test_bad_arrival_without_slack {} {
    set snapshot [edge_snapshot]
    set record [dict get [tsv_index [read_tsv [file join $snapshot pins.tsv]]] u1/Y]
    if {[dict get $record setup_slack_rise.func.slow] <= [dict get $record setup_slack_fall.func.slow]} {
        abort "u1/Y no longer has its worst func.slow setup slack on the falling edge"
    }
    set_pin_fields $snapshot u1/Y {setup_slack_rise.func.slow -}
    expect_edge_fault $snapshot
    expect_refusal $snapshot pins.tsv
}

proc test_bad_slack_without_arrival {} {
    set snapshot [edge_snapshot]
    set_pin_fields $snapshot ff_c/D {arrival_fall.func.fast -}
    expect_edge_fault $snapshot
    expect_refusal $snapshot pins.tsv
}

proc test_bad_arrival_no_edges {} {
    set snapshot [edge_snapshot]
    drop_pin_columns $snapshot {setup_slack_rise.* setup_slack_fall.* hold_slack_rise.* hold_slack_fall.*}
    expect_edge_fault $snapshot
    expect_refusal $snapshot pins.tsv 2
}

proc test_bad_edge_scene_missing {} {
    set snapshot [edge_snapshot]
    drop_pin_columns $snapshot {arrival_* *_slack_rise.mode2.fast *_slack_fall.mode2.fast}
    expect_edge_fault $snapshot
    expect_refusal $snapshot pins.tsv 2
}

proc test_bad_arrival_scene_missing {} {
    set snapshot [edge_snapshot]
    drop_pin_columns $snapshot {arrival_rise.mode2.fast arrival_fall.mode2.fast}
    expect_edge_fault $snapshot
    expect_refusal $snapshot pins.tsv 2
}

proc test_bad_edge_number {} {
    set snapshot [edge_snapshot]
    set line [set_pin_fields $snapshot u2/A {arrival_fall.mode2.slow 6x1.5}]
    expect_refusal $snapshot pins.tsv $line
}

# Check a unit case builds into a snapshot of the specified form.
proc test_snapshot_form {case} {
    if {![file isdirectory [file join $::cases_dir $case]]} {
        abort "no unit case $case"
    }
    check_snapshot_form [build_snapshot $case $case]
}

set name [lindex $argv 0]
if {$name eq "snapshot_form"} {
    unit_test $name.[lindex $argv 1] [list test_snapshot_form [lindex $argv 1]]
}
unit_test $name test_$name
