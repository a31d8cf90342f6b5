# Clock-arrival probe on a routed result
#
# Run inside openroad with ELSTER_ECO_ROOT, BLOCK, ODB and MOVES set. MOVES
# is a list of {sink_cell clock_pin new_net}. Each move is timed alone, then
# all of them together, with the old and new clock nets on the rc estimate
# both before and after, so that each figure is like for like.
foreach file {block load export retime apply route extract round} {
    source [file join $::env(ELSTER_ECO_ROOT) tcl $file.tcl]
}
set block [eco::read_block $::env(BLOCK)]
set block [eco::load_block $block -odb $::env(ODB)]

# Sum and count of negative slack, and the worst, in ps
proc figures {scenes delay} {
    set total 0
    set count 0
    set worst 0
    foreach scene $scenes {
        foreach end [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            set total [expr {$total + $slack}]
            set worst [expr {min($worst, $slack)}]
            incr count
        }
    }
    return [list [format %.1f $total] $count [format %.1f $worst]]
}

proc report {label} {
    lassign [figures {func.slow coremux.slow} max] tns count wns
    set fast_hold [figures {func.fast coremux.fast} min]
    set slow_hold [figures {func.slow coremux.slow} min]
    set fast_setup [figures {func.fast coremux.fast} max]
    puts "probe $label: slow setup TNS $tns ps over $count endpoints, WNS $wns;\
        fast hold [lindex $fast_hold 1] violators (worst [lindex $fast_hold 2]);\
        slow hold [lindex $slow_hold 1]; fast setup [lindex $fast_setup 1]"
    return $tns
}

# The move list loses a flat name's escapes, which the database keeps
proc find_inst {cell} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $cell]]
    }
    if {$inst eq "NULL"} {
        error "probe: no cell $cell"
    }
    return $inst
}

proc move {cell pin net} {
    set iterm [[find_inst $cell] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet $net]
    return [$old getName]
}

# Estimate every net that a move touches, before any move
set nets {}
foreach entry $::env(MOVES) {
    lassign $entry cell pin net
    lappend nets $net [[[[find_inst $cell] findITerm $pin] getNet] getName]
}
set nets [lsort -unique $nets]
eco::estimate_edited $block $nets
set base [report base]

# Each move alone
foreach entry $::env(MOVES) {
    lassign $entry cell pin net
    set old [move $cell $pin $net]
    eco::estimate_edited $block $nets
    set tns [report "$cell to $net"]
    puts [format "probe delta %s %.1f" $cell [expr {$tns - $base}]]
    move $cell $pin $old
}

# All moves together, with the clock slews of the new nets
foreach entry $::env(MOVES) {
    lassign $entry cell pin net
    move $cell $pin $net
}
eco::estimate_edited $block $nets
set tns [report "all moves"]
puts [format "probe delta all %.1f" [expr {$tns - $base}]]
foreach net $nets {
    set worst 0
    foreach pin [get_pins -of_objects [get_nets [eco::unescape $net]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "probe slew %s %.1f ps" $net $worst]
}
