#!/usr/bin/env tclsh
# Hold fixes against slow setup room

package require Tcl 8.6

set usage "usage: hold_trades.tcl START_MEASURE RESULT_MEASURE START_CELLS CHANGES REPORT OUT"
if {[llength $argv] != 6} {
    puts stderr $usage
    exit 2
}
lassign $argv start_measure result_measure cells_file changes_file report_file out_file

proc fail {text} {
    puts stderr "hold_trades: $text"
    exit 2
}

proc read_text {path} {
    if {![file isfile $path]} {
        fail "no file $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Read a table with a header into {key {column value ...}}.
proc read_table {path key_column {needed {}}} {
    set lines [split [string trimright [read_text $path] "\n"] "\n"]
    set header [split [lindex $lines 0] "\t"]
    foreach column [concat [list $key_column] $needed] {
        if {$column ni $header} {
            fail "$path has no column $column"
        }
    }
    set key_index [lsearch -exact $header $key_column]
    set table {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header]} {
            fail "$path:$number has [llength $fields] fields, the header [llength $header]"
        }
        set row {}
        foreach name $header value $fields {
            dict set row $name $value
        }
        dict set table [lindex $fields $key_index] $row
    }
    return $table
}

proc number {value path} {
    if {![string is double -strict $value]} {
        fail "$path holds '$value' where a slack is expected"
    }
    return $value
}

# Fast and slow scenes, the same in both measure folders
foreach folder [list $start_measure $result_measure] {
    set fast_scenes {}
    set slow_scenes {}
    foreach scene_folder [lsort [glob -nocomplain -type d -directory $folder *.*]] {
        set scene [file tail $scene_folder]
        switch -glob -- $scene {
            *.fast { lappend fast_scenes $scene }
            *.slow { lappend slow_scenes $scene }
        }
    }
    if {[llength $fast_scenes] == 0 || [llength $slow_scenes] == 0} {
        fail "$folder has no fast or no slow scene folder"
    }
    lappend scene_sets [list $fast_scenes $slow_scenes]
}
if {[lindex $scene_sets 0] ne [lindex $scene_sets 1]} {
    fail "$start_measure and $result_measure hold different scenes"
}

# Hold slack of every endpoint, per fast scene
foreach side {start result} folder [list $start_measure $result_measure] {
    foreach scene $fast_scenes {
        set path [file join $folder $scene hold.tsv]
        dict for {endpoint row} [read_table $path endpoint slack_ps] {
            dict set hold($side) $endpoint $scene [number [dict get $row slack_ps] $path]
        }
    }
    set path [file join $folder setup_slack.tsv]
    set setup($side) [read_table $path endpoint $slow_scenes]
    set setup_file($side) $path
}

# Start masters, from the snapshot's cells.tsv
set start_master {}
foreach line [split [read_text $cells_file] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] >= 2 && ![string match #* $line]} {
        dict set start_master [lindex $fields 0] [lindex $fields 1]
    }
}
if {![dict exists $start_master instance]} {
    fail "$cells_file has no instance and master columns"
}

# Rank of a master's threshold voltage, slowest first
proc vt_rank {master path} {
    foreach {suffix rank} {_SL 2 _L 1 _R 0} {
        if {[string match *$suffix $master]} {
            return $rank
        }
    }
    fail "$path: master $master has no Vt suffix"
}

# Hold changes of the list by target. A Vt swap or resize to a slower
# master adds delay on the hold path, any other speeds up a setup path.
set changes {}
set kind ""
foreach line [split [read_text $changes_file] "\n"] {
    if {[regexp {^# change \d+ kind=(\S+) purpose=(\S+) target=\{?([^\}\s]+)\}?} $line -> kind purpose target]} {
        set target [string map {\\ {}} $target]
        if {$purpose ne "hold"} {
            set kind ""
        } elseif {$kind eq "delay"} {
            dict lappend changes $target delay
        }
    } elseif {$kind in {vt_swap resize} && [regexp {^replace_cell \{?([^\}\s]+)\}? (\S+)} $line -> cell master]} {
        if {![dict exists $start_master $cell]} {
            fail "$cell of a hold change is not in $cells_file"
        }
        set slower [expr {[vt_rank $master $changes_file] < [vt_rank [dict get $start_master $cell] $cells_file]}]
        dict lappend changes $target [expr {$slower ? "slower" : "speedup"}]
    }
}

# Report rows on hold
set reported {}
set lines [split [string trimright [read_text $report_file] "\n"] "\n"]
if {[lrange [split [lindex $lines 0] "\t"] 0 5] ne {scene check object start final reason}} {
    fail "$report_file does not begin with the report's columns scene, check, object, start, final and reason"
}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] < 6} {
        fail "$report_file:$number has [llength $fields] fields, a report row at least 6"
    }
    lassign $fields scene check object start final reason
    if {$check eq "hold"} {
        dict set reported [string map {\\ {}} $object] $reason
    }
}

# Each endpoint below zero at the start
set rows {}
set spent_count 0
set other_mode_count 0
set broken_count 0
dict for {endpoint scenes} $hold(start) {
    set worst_scene ""
    dict for {scene slack} $scenes {
        if {$slack < 0 && ($worst_scene eq "" || $slack < [dict get $scenes $worst_scene])} {
            set worst_scene $scene
        }
    }
    if {$worst_scene eq ""} {
        continue
    }
    set mode [lindex [split $worst_scene .] 0]
    set final_hold [expr {[dict exists $hold(result) $endpoint $worst_scene]
        ? [dict get $hold(result) $endpoint $worst_scene] : "-"}]

    # room spent in each slow scene
    set spent {}
    set room {}
    foreach side {start result} {
        if {![dict exists $setup($side) $endpoint]} {
            fail "$setup_file($side) has no row for $endpoint"
        }
    }
    foreach scene $slow_scenes {
        set before [dict get $setup(start) $endpoint $scene]
        set after [dict get $setup(result) $endpoint $scene]
        lappend room "$before>$after"
        if {$before ne "-" && $after ne "-" && $after < $before - 0.5} {
            lappend spent [lindex [split $scene .] 0]
            if {$before >= 0 && $after < 0} {
                incr broken_count
            }
        }
    }
    set spent [lsort -unique $spent]
    if {[llength $spent] > 0} {
        incr spent_count
        if {[llength [lsearch -all -inline -not -exact $spent $mode]] > 0} {
            incr other_mode_count
        }
    }

    # how the endpoint was resolved
    set kinds [expr {[dict exists $changes $endpoint] ? [dict get $changes $endpoint] : {}}]
    set delays [llength [lsearch -all -exact $kinds delay]]
    set slower [llength [lsearch -all -exact $kinds slower]]
    set speedups [llength [lsearch -all -exact $kinds speedup]]
    set means {}
    if {$delays > 0} {
        lappend means "delay chain"
    }
    if {$slower > 0} {
        lappend means "slower Vt on the hold path"
    }
    if {$speedups > 0} {
        lappend means "setup speed-up"
    }
    if {[dict exists $reported $endpoint]} {
        set resolved "reported [dict get $reported $endpoint]"
    } elseif {$final_hold ne "-" && $final_hold < 0} {
        set resolved "left below zero without a row"
    } elseif {[llength $means] > 0} {
        set resolved [join $means " and "]
    } else {
        set resolved "other changes"
    }
    lappend rows [list $endpoint $worst_scene [dict get $scenes $worst_scene] $final_hold \
        [join $room " "] [expr {[llength $spent] ? [join $spent ,] : "-"}] $delays $slower $speedups $resolved]
}

# Write the table and the counts
set channel [open $out_file w]
puts $channel "endpoint\tscene\thold_start\thold_result\tsetup_room_[join $slow_scenes _]\troom_spent_in\tdelays\tslower\tspeedups\tresolved"
foreach row [lsort -index 0 $rows] {
    puts $channel [join $row "\t"]
}
close $channel

set resolutions {}
foreach row $rows {
    dict incr resolutions [lindex $row end]
}
puts "hold_trades: [llength $rows] endpoints below zero hold at the start"
puts "hold_trades: $spent_count spent more than 0.5 ps of slow setup room, $other_mode_count of them in the other mode, $broken_count slow setup slacks went from met to violated"
dict for {resolved count} $resolutions {
    puts "hold_trades: $count resolved by $resolved"
}
puts "hold_trades: table in $out_file"
