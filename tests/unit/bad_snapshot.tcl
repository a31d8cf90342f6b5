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
proc expect_refusal {snapshot name line} {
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
    set pattern "(\[Ll\]ine\\s+|[string map {. \\.} $name]:)${line}(\[^0-9\]|\$)"
    check {[regexp $pattern $message]} "the message names line $line"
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

# Check every unit case builds into a snapshot of the specified form.
proc test_snapshot_form {} {
    foreach case [lsort [glob -tails -type d -directory $::cases_dir *]] {
        if {$case eq "common"} {
            continue
        }
        check_snapshot_form [build_snapshot $case $case]
    }
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
