# Change list and report form

source [file join [file dirname [info script]] harness.tcl]

# Plan cases with later round numbers, so that the names must carry them.
proc test_change_list {} {
    foreach {case round} {hold_delay 2 load_split_slew 3} {
        note "case $case, round $round"
        set snapshot [build_snapshot $case $case]
        set view [load_snapshot $snapshot]
        set plan_dir [file join [file dirname $snapshot] plan-$case]
        file delete -force $plan_dir
        lassign [run_engine plan --snapshot $snapshot --out $plan_dir --round $round] code output
        write_text [file join [file dirname $snapshot] plan-$case.out] $output
        if {$code != 0} {
            check 0 "plan of $case exited with code $code, expected 0"
            continue
        }
        set result [check_plan $view $plan_dir $round]
        set model [dict get $result model]
        check {[llength [dict get $model new_cells]] > 0} "the plan of $case adds cells, so their names are checked ([dict get $model new_cells])"
        check {[llength [dict get $model new_nets]] > 0} "the plan of $case adds nets, so their names are checked ([dict get $model new_nets])"
    }
}

unit_test [lindex $argv 0] test_[lindex $argv 0]
