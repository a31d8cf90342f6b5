# Put the later stages of every synchronizer on the clock net of its first
# stage.
#
# The SDC keeps the synchronizer flops and the connections between their
# stages dont-touch, so the hold repair cannot buffer there (RSZ-0064). A
# clock tree that clocks two stages from different branches can then leave
# a hold violation between them that nothing may repair: in the full-size
# trial at 960 ps, sync_ff1 and sync_ff2 of one bit of the command FIFO's
# read-pointer synchronizer hung 36 ps apart at the fast corner. On one
# clock net the stages see the same edge, and the stage-to-stage path (a
# flop's clock-to-output and an inverter) exceeds the hold time and the
# hold uncertainty.
#
# A chain starts at each flop whose name holds sync_ff1 and follows, through
# at most one inverter or buffer, every flop of the same instance that its
# output reaches. Run it after the clock tree is built and before the SDC
# marks the synchronizers dont-touch.

proc sync_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return [list $iterm [$iterm getNet]] }
    }
    return {}
}

proc sync_next_flops {inst prefix} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {$cell eq $inst} continue
            set master [[$cell getMaster] getName]
            if {[string match DFF* $master]} {
                if {[string first $prefix [$cell getName]] == 0} { lappend found $cell }
            } elseif {[string match INV* $master] || [string match BUF* $master]} {
                foreach out [$cell getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    foreach far [[$out getNet] getITerms] {
                        set next [$far getInst]
                        if {[$far isInputSignal] && [string match DFF* [[$next getMaster] getName]]
                            && [string first $prefix [$next getName]] == 0} {
                            lappend found $next
                        }
                    }
                }
            }
        }
    }
    return $found
}

set sync_moved 0
set sync_chains 0
foreach first [[ord::get_db_block] getInsts] {
    set name [$first getName]
    if {![string match *sync_ff1* $name] || ![string match DFF* [[$first getMaster] getName]]} continue
    set clock [sync_clock_net $first]
    if {$clock eq "" || [lindex $clock 1] eq "NULL"} continue
    set clock_net [lindex $clock 1]
    set prefix [string range $name 0 [expr {[string first sync_ff1 $name] - 1}]]
    incr sync_chains
    set stage $first
    set seen [list $first]
    set todo [sync_next_flops $first $prefix]
    while {[llength $todo] > 0} {
        set stage [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[lsearch -exact $seen $stage] >= 0} continue
        lappend seen $stage
        set pin [sync_clock_net $stage]
        if {$pin eq ""} continue
        if {[lindex $pin 1] ne $clock_net} {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $clock_net
            incr sync_moved
            puts "sync_clock: [$stage getName] to [$clock_net getName] of [$first getName]"
        }
        # a third stage follows the second
        foreach next [sync_next_flops $stage $prefix] { lappend todo $next }
    }
}
puts "sync_clock: $sync_chains synchronizer chains, $sync_moved later stages moved to their first stage's clock net"
