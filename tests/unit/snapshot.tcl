# Build one case snapshot

source [file join [file dirname [info script]] harness.tcl]

# Print the endpoints' start slacks so that a case can be tuned.
proc show_case {case} {
    set snapshot [build_snapshot $case]
    set view [load_snapshot $snapshot]
    puts [format "  %-16s %9s %9s %9s %9s %9s %9s %9s %9s" endpoint setup.fs setup.ff setup.ms setup.mf hold.fs hold.ff hold.ms hold.mf]
    dict for {pin record} [dict get $view pin_index] {
        if {![dict get $record endpoint]} {
            continue
        }
        set values {}
        foreach kind {setup_slack hold_slack} {
            foreach scene $::scene_names {
                lappend values [dict get $record $kind.$scene]
            }
        }
        puts [format "  %-16s %9s %9s %9s %9s %9s %9s %9s %9s" $pin {*}$values]
    }
    dict for {pin record} [dict get $view pin_index] {
        foreach scene {func.slow func.fast} {
            set slew [dict get $record slew.$scene]
            set cap [dict get $record cap.$scene]
            if {$cap ne "-" && ($slew > 150 || $cap > 10)} {
                puts "  $pin $scene slew $slew/[dict get $record max_slew.$scene] cap $cap/[dict get $record max_cap.$scene]"
            }
        }
    }
}

unit_test snapshot-[lindex $argv 0] [list show_case [lindex $argv 0]]
