# Tool test helpers

set test_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $test_dir]]
foreach file {block load export retime apply route extract round} {
    source [file join $root tcl $file.tcl]
}
set passed 0
set failed 0

proc check {name condition {detail ""}} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $name"
        incr ::passed
    } else {
        puts "FAIL $name $detail"
        incr ::failed
    }
    flush stdout
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# Routing words of every net in a DEF, by net
proc net_routes {def_file} {
    set routes {}
    dict for {name entry} [eco::def_entries [eco::def_section [eco::read_text $def_file] NETS]] {
        dict set routes $name [eco::def_routing $entry]
    }
    return $routes
}
