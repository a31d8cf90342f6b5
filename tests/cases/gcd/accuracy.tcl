#!/usr/bin/env tclsh
# Export accuracy against single-scene sessions
#
# usage: tclsh accuracy.tcl BLOCK OUT [TOLERANCE_PS [JOBS]]

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $here]]]
source [file join $root tcl block.tcl]

lassign $argv block_file out tolerance jobs
if {$block_file eq "" || $out eq ""} {
    puts stderr "usage: tclsh accuracy.tcl BLOCK OUT \[TOLERANCE_PS \[JOBS\]\]"
    exit 2
}
if {$tolerance eq ""} {
    set tolerance 0.5
}
if {$jobs eq ""} {
    set jobs 2
}
set block [eco::read_block $block_file]
set out [file normalize $out]
file delete -force $out
file mkdir $out

proc read_rows {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[string match "#*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set header [split [lindex $lines 0] "\t"]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header]} {
            puts stderr "accuracy: $file: a row with [llength $fields] fields under [llength $header] columns"
            exit 1
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    return $rows
}

# export the snapshot
if {![info exists ::env(ELSTER_ECO_THREADS)]} {
    set ::env(ELSTER_ECO_THREADS) $jobs
}
puts "accuracy: export of $block_file"
set started [clock seconds]
if {[catch {exec tclsh [file join $root tcl elster-eco] export $block_file --out [file join $out export] \
        >& [file join $out export.log]} message]} {
    puts stderr "accuracy: the export failed, see [file join $out export.log]"
    exit 1
}
puts "accuracy: export took [expr {[clock seconds] - $started}] s"

# time each scene alone, at most JOBS at a time
proc finished {process} {
    return [expr {![file exists /proc/$process]
        || [catch {exec ps -o stat= -p $process} state] || [string match Z* $state]}]
}
set running {}
set active {}
foreach mode [dict get $block modes] {
    foreach corner [dict get $block corners] {
        set scene $mode.$corner
        while {[llength $active] >= $jobs} {
            after 500
            set active [lmap process $active {expr {[finished $process] ? [continue] : $process}}]
        }
        set variables [list REFERENCE_SCENE=$scene REFERENCE_OUT=[file join $out $scene.tsv] \
            REFERENCE_LIBERTY=[eco::liberty_files $block $corner] REFERENCE_VERILOG=[dict get $block verilog] \
            REFERENCE_DESIGN=[dict get $block design] REFERENCE_SPEF=[dict get $block spef $corner] \
            REFERENCE_SDC=[dict get $block sdc $mode]]
        puts "accuracy: reference timing of $scene"
        set process [exec env {*}$variables sta -no_init -no_splash -exit \
            [file join $here reference_scene.tcl] >& [file join $out $scene.log] &]
        lappend running $scene $process
        lappend active $process
    }
}
foreach process $active {
    while {![finished $process]} {
        after 500
    }
}
set failed 0
foreach {scene process} $running {
    set log [file join $out $scene.log]
    if {![file exists [file join $out $scene.tsv]]} {
        puts stderr "accuracy: reference timing of $scene failed, see $log"
        set failed 1
    }
}
if {$failed} {
    exit 1
}

# compare endpoint by endpoint
set exported {}
foreach row [read_rows [file join $out export snapshot pins.tsv]] {
    if {[dict get $row endpoint]} {
        dict set exported [string map {\\ {}} [dict get $row pin]] $row
    }
}
set scene_rows {}
foreach row [read_rows [file join $out export snapshot scenes.tsv]] {
    dict set scene_rows [dict get $row scene] $row
}

# Every endpoint must lie within the tolerance, apart from slow-corner
# hold, where the export may be pessimistic (lower) but never optimistic.
# The fast corner links the netlist, and the FF-only XOR arcs time faster
# than the SS library allows in the slow scenes (see doc/export.rst).
set failures 0
set table [open [file join $out accuracy.tsv] w]
puts $table "scene\tcheck\tendpoints\texport_wns\treference_wns\texport_tns\treference_tns\tmax_above\tmax_below\tworst_endpoint"
puts [format "%-14s %-5s %9s %11s %11s %13s %13s %9s %9s" scene check endpoints export_wns ref_wns export_tns ref_tns above below]
foreach {scene process} $running {
    set reference {}
    foreach row [read_rows [file join $out $scene.tsv]] {
        dict set reference [dict get $row endpoint] $row
    }
    set corner [lindex [split $scene .] end]
    foreach check {setup hold} {
        set count 0
        set above 0.0
        set below 0.0
        set worst_pin -
        set reference_wns 0.0
        set reference_tns 0.0
        dict for {pin row} $reference {
            set value [dict get $row $check]
            if {$value eq "-"} {
                continue
            }
            incr count
            if {$value < $reference_wns} {
                set reference_wns $value
            }
            if {$value < 0} {
                set reference_tns [expr {$reference_tns + $value}]
            }
            if {![dict exists $exported $pin]} {
                puts "accuracy: $scene $check: endpoint $pin is missing from the export"
                incr failures
                continue
            }
            set mine [dict get $exported $pin ${check}_slack.$scene]
            if {$mine eq "-"} {
                puts "accuracy: $scene $check: endpoint $pin has no exported slack, the reference has $value"
                incr failures
                continue
            }
            set difference [expr {$mine - $value}]
            if {$difference > $above} {
                set above $difference
                set worst_pin $pin
            }
            if {-$difference > $below} {
                set below [expr {-$difference}]
                if {$below > $above} {
                    set worst_pin $pin
                }
            }
        }
        set scene_row [dict get $scene_rows $scene]
        set export_wns [dict get $scene_row wns_$check]
        set export_tns [dict get $scene_row tns_$check]
        puts [format "%-14s %-5s %9d %11.3f %11.3f %13.3f %13.3f %9.3f %9.3f" $scene $check $count \
            $export_wns $reference_wns $export_tns $reference_tns $above $below]
        puts $table [join [list $scene $check $count $export_wns [format %.3f $reference_wns] $export_tns \
            [format %.3f $reference_tns] [format %.3f $above] [format %.3f $below] $worst_pin] "\t"]
        if {$above > $tolerance || ($below > $tolerance && !($check eq "hold" && $corner eq "slow"))} {
            puts "accuracy: $scene $check: an endpoint lies [format %.3f [expr {max($above, $below)}]] ps from the reference ($worst_pin)"
            incr failures
        }
    }
}
close $table
if {$failures > 0} {
    puts "accuracy: FAIL, tolerance $tolerance ps"
    exit 1
}
puts "accuracy: pass, tolerance $tolerance ps"
