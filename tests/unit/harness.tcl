# Unit test harness

package require Tcl 8.6

set unit_dir [file normalize [file dirname [info script]]]
set root_dir [file normalize [file join $unit_dir .. ..]]
set cases_dir [file join $root_dir tests cases unit]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set platform_dir [env_or PLATFORM_DIR [file join $flow_home platforms asap7]]
set unit_build [env_or ECO_UNIT_BUILD [file join $root_dir build unit]]
set engine [env_or ECO_ENGINE [file join $root_dir build engine elster-eco-engine]]

set scene_names {func.slow func.fast mode2.slow mode2.fast}
set edge_quantities {setup_slack_rise setup_slack_fall hold_slack_rise hold_slack_fall arrival_rise arrival_fall}
set reasons {hold_setup_conflict no_room dont_touch area_budget macro_pin clock_network no_legal_move not_realised}
set change_kinds {vt_swap resize buffer clone delay pin_swap clock_tap clock_delay clock_resize}
set clock_kinds {clock_tap clock_delay clock_resize}
set change_purposes {setup hold slew cap}

# Test results

set failures {}

proc note {text} {
    puts "  $text"
    flush stdout
}

# Evaluate a condition in the caller and record the result.
proc check {condition message} {
    set passed [uplevel 1 [list expr $condition]]
    if {$passed} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        lappend ::failures $message
    }
    flush stdout
    return $passed
}

# Stop the test at once, because later checks depend on this one.
proc abort {message} {
    return -code error -errorcode {UNIT ABORT} $message
}

proc unit_test {name body} {
    set ::test_name $name
    puts "TEST  $name"
    flush stdout
    set started [clock milliseconds]
    if {[catch {uplevel #0 $body} message options]} {
        if {[dict get $options -errorcode] eq {UNIT ABORT}} {
            puts "  ABORT  $message"
        } else {
            puts "  ABORT  test script error: $message"
            puts [dict get $options -errorinfo]
        }
        lappend ::failures $message
    }
    set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
    if {[llength $::failures] == 0} {
        puts "PASS  $name ($seconds s)"
        exit 0
    }
    puts "FAIL  $name ([llength $::failures] failed checks, $seconds s)"
    exit 1
}

# Commands

# Run elster-eco export on a block into a folder beside it. Returns the exit
# code, the folder and the output with error.txt appended.
proc run_export {block} {
    if {![file executable $::eco_command]} {
        abort "elster-eco command not found at $::eco_command"
    }
    set out [file join [file dirname $block] export]
    note "running elster-eco export [file tail $block]"
    lassign [run_command 1800 $::eco_command export $block --out $out] code output
    write_text [file join [file dirname $block] export.out] $output
    foreach text [lrange [split [string trim $output] "\n"] end-2 end] {
        note "export: $text"
    }
    set message $output
    if {[file exists [file join $out error.txt]]} {
        append message "\n" [read_text [file join $out error.txt]]
    }
    return [list $code $out $message]
}

# Check that export refused a block, named the file and the object, and wrote
# no snapshot
proc expect_refusal {block file object} {
    lassign [run_export $block] code out message
    check {$code == 2} "export exits with code 2 (got $code)"
    check {[string first [file tail $file] $message] >= 0} "the message names the file [file tail $file]"
    check {[string first $object $message] >= 0} "the message names $object"
    set written [expr {[file isdirectory $out] ? [glob -nocomplain -tails -directory $out *] : {}}]
    check {[llength [lsearch -all -inline -not $written error.txt]] == 0} "the output folder holds no snapshot ([join $written])"
}

# Run a program with a time limit and return its exit code and output.
proc run_command {seconds args} {
    set log [file join $::unit_build .command.[pid].log]
    set code 0
    if {[catch {exec timeout $seconds {*}$args >$log 2>@1} message options]} {
        set status [lindex [dict get $options -errorcode] 0]
        if {$status eq "CHILDSTATUS"} {
            set code [lindex [dict get $options -errorcode] 2]
        } else {
            set code -1
            set output $message
        }
    }
    if {![info exists output]} {
        set output [read_text $log]
    }
    file delete $log
    if {$code == 124} {
        note "command timed out after $seconds s: [lindex $args 0]"
    }
    return [list $code $output]
}

proc read_text {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Tab-separated files

# Read a snapshot or engine file. Lines before the header that start with a
# hash are kept as the format line, and the result is a dict with format,
# header, rows (lists of fields) and lines (line numbers of the rows).
proc read_tsv {path} {
    if {![file readable $path]} {
        abort "missing file [file tail $path]"
    }
    set format {}
    set header {}
    set rows {}
    set lines {}
    set number 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        if {$line eq ""} {
            continue
        }
        if {$header eq "" && [string index $line 0] eq "#"} {
            lappend format $line
            continue
        }
        set fields [split $line "\t"]
        if {$header eq ""} {
            set header $fields
            continue
        }
        lappend rows $fields
        lappend lines $number
    }
    return [dict create format $format header $header rows $rows lines $lines]
}

proc tsv_column {table name} {
    return [lsearch -exact [dict get $table header] $name]
}

# Turn a table into a dict from the first column to a dict of column values.
proc tsv_index {table {key_column 0}} {
    set header [dict get $table header]
    set result {}
    foreach row [dict get $table rows] {
        set record {}
        foreach name $header value $row {
            dict set record $name $value
        }
        dict set result [lindex $row $key_column] $record
    }
    return $result
}

proc tsv_records {table} {
    set header [dict get $table header]
    set result {}
    foreach row [dict get $table rows] {
        set record {}
        foreach name $header value $row {
            dict set record $name $value
        }
        lappend result $record
    }
    return $result
}

proc write_tsv {path kind header rows} {
    set lines [list [join [list #elster-eco-snapshot 1 $kind] "\t"] [join $header "\t"]]
    foreach row $rows {
        if {[llength $row] != [llength $header]} {
            error "$kind row has [llength $row] fields, header has [llength $header]: $row"
        }
        lappend lines [join $row "\t"]
    }
    write_text $path "[join $lines \n]\n"
}

# Platform views

proc file_hash {args} {
    set sums [exec sha256sum {*}$args]
    return [string range [lindex [exec sha256sum << $sums] 0] 0 15]
}

proc cell_lefs {} {
    set lefs {}
    foreach vt {R L SL} {
        lappend lefs [file join $::platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    return $lefs
}

# Read the masters, sites and pin shapes of the cell LEFs into a dict.
proc read_lef {path} {
    set masters {}
    set master {}
    set pin {}
    set layer {}
    foreach line [split [read_text $path] "\n"] {
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        if {$master eq ""} {
            if {$keyword eq "MACRO"} {
                set master [lindex $words 1]
                dict set masters $master [dict create class - width 0 height 0 site - pins {}]
            }
            continue
        }
        if {$pin ne ""} {
            switch -- $keyword {
                DIRECTION { dict set masters $master pins $pin direction [string tolower [lindex $words 1]] }
                USE { dict set masters $master pins $pin use [string tolower [lindex $words 1]] }
                LAYER { set layer [lindex $words 1] }
                RECT {
                    set shapes [dict get $masters $master pins $pin shapes]
                    lappend shapes [concat $layer [lrange $words 1 4]]
                    dict set masters $master pins $pin shapes $shapes
                }
                END {
                    if {[lindex $words 1] eq $pin} {
                        set pin {}
                    }
                }
            }
            continue
        }
        switch -- $keyword {
            CLASS { dict set masters $master class [join [lrange $words 1 end] _] }
            SIZE { dict set masters $master width [lindex $words 1]; dict set masters $master height [lindex $words 3] }
            SITE { dict set masters $master site [lindex $words 1] }
            PIN {
                set pin [lindex $words 1]
                dict set masters $master pins $pin [dict create direction input use signal shapes {}]
            }
            END {
                if {[lindex $words 1] eq $master} {
                    set master {}
                }
            }
        }
    }
    return $masters
}

# Load the masters of the cell LEFs once for every test run.
proc platform_masters {} {
    if {[info exists ::masters]} {
        return $::masters
    }
    set ::masters {}
    foreach lef [cell_lefs] {
        if {![file readable $lef]} {
            abort "missing platform LEF $lef"
        }
        set ::masters [dict merge $::masters [read_lef $lef]]
    }
    return $::masters
}

# Write masters.tsv and master_pins.tsv for every master of the cell LEFs.
proc write_master_files {snapshot} {
    set master_rows {}
    set pin_rows {}
    dict for {name master} [platform_masters] {
        lappend master_rows [list $name [dict get $master width] [dict get $master height] \
            [dict get $master site] [dict get $master class]]
        dict for {pin view} [dict get $master pins] {
            foreach shape [dict get $view shapes] {
                lappend pin_rows [concat [list $name $pin [dict get $view direction]] $shape]
            }
        }
    }
    write_tsv [file join $snapshot masters.tsv] masters {master width height site class} $master_rows
    write_tsv [file join $snapshot master_pins.tsv] master_pins \
        {master pin direction layer xlo ylo xhi yhi} $pin_rows
}

# Read the max_capacitance of every output pin in the corner's Liberty files.
proc liberty_limits {files} {
    set key [file_hash {*}$files]
    set cache [file join $::unit_build liberty-$key.tcl]
    if {[file exists $cache]} {
        return [read_text $cache]
    }
    set limits {}
    set script {
        /^[ \t]*cell[ \t]*\(/ { cell = $0; sub(/.*\(/, "", cell); sub(/\).*/, "", cell) }
        /^[ \t]*pin[ \t]*\(/ { pin = $0; sub(/.*\(/, "", pin); sub(/\).*/, "", pin) }
        /max_capacitance[ \t]*:/ { value = $0; sub(/.*:[ \t]*/, "", value); sub(/[ \t]*;.*/, "", value); print cell, pin, value }
    }
    foreach library $files {
        foreach {cell pin value} [exec sh -c "zcat -f '$library' | awk '$script'"] {
            dict set limits $cell/$pin $value
        }
    }
    # Write through a private file, because tests run in parallel.
    write_text $cache.[pid] $limits
    file rename -force $cache.[pid] $cache
    return $limits
}

# Snapshots

proc copy_with_platform {source target} {
    set text [string map [list @PLATFORM_DIR@ $::platform_dir] [read_text $source]]
    write_text $target $text
}

proc case_settings {case_dir} {
    set interp [interp create]
    $interp eval {proc constraints {args} {}}
    $interp eval [list source [file join $case_dir case.tcl]]
    foreach name {design wire_cap wire_res default_wire_cap dont_touch_nets clock_nets special_nets port_xy edge_columns} {
        if {[$interp eval [list info exists $name]]} {
            dict set settings $name [$interp eval [list set $name]]
        } else {
            dict set settings $name {}
        }
    }
    interp delete $interp
    if {[dict get $settings default_wire_cap] eq ""} {
        dict set settings default_wire_cap 0.2
    }
    if {[dict get $settings edge_columns] eq ""} {
        dict set settings edge_columns 0
    }
    return $settings
}

proc format_number {value} {
    if {$value eq "-"} {
        return -
    }
    return [format %.2f $value]
}

# Time a case netlist in one scene with OpenSTA and return the dump. The
# replace_cell and pin commands of a change list are applied first when one
# is given.
proc time_scene {case_dir scene files edge_columns prefix {changes ""}} {
    lassign [split $scene .] mode corner
    set dump $prefix.tcl
    file mkdir [file dirname $prefix]
    file delete $dump
    set ::env(ECO_CASE_DIR) $case_dir
    set ::env(ECO_MODE) $mode
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_LIBRARIES) [join $files "\n"]
    set ::env(ECO_DUMP) $dump
    set ::env(ECO_EDGES) [expr {$edge_columns ? 1 : 0}]
    set ::env(ECO_CHANGES) $changes
    lassign [run_command 300 sta -no_init -exit [file join $::unit_dir sta_dump.tcl]] code output
    write_text $prefix.log $output
    if {$code != 0 || ![file exists $dump]} {
        abort "OpenSTA failed on case [file tail $case_dir] in scene $scene (see [file tail $prefix].log)"
    }
    return [read_text $dump]
}

# Re-time a case with the replace_cell, disconnect_pin and connect_pin
# commands of a plan's change list and return the dumps by scene.
proc retime_plan {case changes {edge_columns 1}} {
    set case_dir [file join $::cases_dir $case]
    set test_dir [file join $::unit_build $::test_name]
    set library_file [file join $case_dir libraries.tsv]
    if {![file exists $library_file]} {
        set library_file [file join $::cases_dir common libraries.tsv]
    }
    set libraries [tsv_records [read_tsv $library_file]]
    note "re-timing case $case with the replace_cell and pin commands of [file tail $changes] in OpenSTA"
    set dumps {}
    foreach scene $::scene_names {
        set corner [lindex [split $scene .] 1]
        set files {}
        foreach library $libraries {
            if {[dict get $library corner] eq $corner} {
                lappend files [string map [list @PLATFORM_DIR@ $::platform_dir] [dict get $library path]]
            }
        }
        dict set dumps $scene [time_scene $case_dir $scene $files $edge_columns \
            [file join $test_dir retime.$scene] $changes]
    }
    return $dumps
}

# Re-time a case with a change list in a folder of its own.
proc retime_into {case changes label} {
    set saved $::test_name
    set ::test_name [file join $saved $label]
    try {
        return [retime_plan $case $changes]
    } finally {
        set ::test_name $saved
    }
}

# Build a case's snapshot in the test folder. The timing files come from
# OpenSTA on the case netlist, so their delays, slews and loads are the
# Liberty tables' own. The edge slack and arrival columns of pins.tsv are
# written when the case sets edge_columns or the caller asks for them.
proc build_snapshot {case {folder snapshot} {edge_columns ""}} {
    set case_dir [file join $::cases_dir $case]
    set test_dir [file join $::unit_build $::test_name]
    set snapshot [file join $test_dir $folder]
    file mkdir $test_dir
    file delete -force $snapshot
    file mkdir $snapshot
    note "building snapshot of case $case in $snapshot"

    # copy hand-written files
    foreach source [glob -directory [file join $::cases_dir common] *.tsv] {
        copy_with_platform $source [file join $snapshot [file tail $source]]
    }
    foreach source [glob -nocomplain -directory $case_dir *.tsv] {
        copy_with_platform $source [file join $snapshot [file tail $source]]
    }
    write_master_files $snapshot
    set settings [case_settings $case_dir]
    if {$edge_columns eq ""} {
        set edge_columns [dict get $settings edge_columns]
    }
    if {$edge_columns} {
        note "writing edge slack and arrival columns"
    }
    set cells [tsv_index [read_tsv [file join $snapshot cells.tsv]]]

    # time every scene
    set libraries [tsv_records [read_tsv [file join $snapshot libraries.tsv]]]
    set dumps {}
    foreach scene $::scene_names {
        lassign [split $scene .] mode corner
        set files {}
        foreach library $libraries {
            if {[dict get $library corner] eq $corner} {
                lappend files [dict get $library path]
            }
        }
        dict set dumps $scene [time_scene $case_dir $scene $files $edge_columns [file join $test_dir sta.$scene]]
        dict set limits $corner [liberty_limits $files]
    }
    set first [dict get $dumps [lindex $::scene_names 0]]
    set endpoints [dict get $first endpoints]

    # check the placement covers the netlist
    set masters [platform_masters]
    dict for {pin figures} [dict get $first pins] {
        if {[string first / $pin] < 0} {
            continue
        }
        set instance [join [lrange [split $pin /] 0 end-1] /]
        if {![dict exists $cells $instance]} {
            abort "case $case: instance $instance has no row in cells.tsv"
        }
    }

    # scenes
    set scene_rows {}
    foreach scene $::scene_names {
        lassign [split $scene .] mode corner
        set check [expr {$corner eq "slow" ? "setup" : "hold"}]
        set figures {}
        foreach index {1 2} kind {setup hold} {
            set worst {}
            set total 0.0
            foreach pin $endpoints {
                set slack [lindex [dict get $dumps $scene pins $pin] $index]
                if {$slack eq "-"} {
                    continue
                }
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            lappend figures [expr {$worst eq "" ? 0.0 : $worst}] $total
        }
        lappend scene_rows [concat [list $scene $mode $corner $check 0.95 1.05 0.95 1.05] \
            [lmap value $figures {format %.2f $value}]]
    }
    write_tsv [file join $snapshot scenes.tsv] scenes \
        {scene mode corner check cell_early cell_late net_early net_late wns_setup tns_setup wns_hold tns_hold} \
        $scene_rows

    # connectivity
    set pin_net {}
    set net_driver {}
    set net_loads {}
    dict for {pin figures} [dict get $first pins] {
        lassign $figures direction
        set net [lindex $figures 4]
        dict set pin_net $pin $net
        set port [expr {[string first / $pin] < 0}]
        set drives [expr {($port && $direction eq "input") || (!$port && $direction eq "output")}]
        if {$drives} {
            dict set net_driver $net $pin
        } else {
            dict lappend net_loads $net $pin
        }
    }

    # nets
    set corners {slow fast}
    set net_rows {}
    dict for {net cap} [dict get $first nets] {
        set loads [expr {[dict exists $net_loads $net] ? [lsort [dict get $net_loads $net]] : {}}]
        set driver [expr {[dict exists $net_driver $net] ? [dict get $net_driver $net] : "-"}]
        set wire [expr {[dict exists $settings wire_cap] && [dict exists [dict get $settings wire_cap] $net] ?
            [dict get $settings wire_cap $net] : [dict get $settings default_wire_cap]}]
        set resistance [expr {[dict exists [dict get $settings wire_res] $net] ?
            [dict get $settings wire_res $net] : 0.02}]
        set row [list $net $driver [llength $loads] [expr {[llength $loads] ? [join $loads " "] : "-"}]]
        foreach corner $corners {
            lappend row [format_number [dict get $dumps func.$corner nets $net]] [format_number $wire] \
                [format %.3f $resistance]
        }
        lappend row [expr {$net in [dict get $settings dont_touch_nets]}] \
            [expr {$net in [dict get $settings clock_nets]}] \
            [expr {$net in [dict get $settings special_nets]}]
        lappend net_rows $row
    }
    write_tsv [file join $snapshot nets.tsv] nets \
        {net driver fanout loads total_cap.slow wire_cap.slow wire_res.slow total_cap.fast wire_cap.fast wire_res.fast dont_touch clock special} \
        $net_rows

    # pins
    set header {pin instance net direction x y endpoint clock}
    set quantities {setup_slack hold_slack slew max_slew cap max_cap}
    if {$edge_columns} {
        set quantities [linsert $quantities 2 {*}$::edge_quantities]
    }
    foreach scene $::scene_names {
        foreach quantity $quantities {
            lappend header $quantity.$scene
        }
    }
    set pin_rows {}
    foreach pin [lsort [dict keys [dict get $first pins]]] {
        lassign [dict get $first pins $pin] direction
        set net [dict get $pin_net $pin]
        if {[string first / $pin] < 0} {
            set instance -
            set location [expr {[dict exists [dict get $settings port_xy] $pin] ?
                [dict get $settings port_xy $pin] : {0 0}}]
            set drives [expr {$direction eq "input"}]
            set limit_pin {}
        } else {
            set instance [join [lrange [split $pin /] 0 end-1] /]
            set location [pin_location [dict get $cells $instance] [lindex [split $pin /] end] $masters]
            set drives [expr {$direction eq "output"}]
            set limit_pin [dict get $cells $instance master]/[lindex [split $pin /] end]
        }
        set row [list $pin $instance $net $direction {*}$location [expr {$pin in $endpoints}] \
            [expr {$net in [dict get $settings clock_nets]}]]
        foreach scene $::scene_names {
            set corner [lindex [split $scene .] 1]
            lassign [dict get $dumps $scene pins $pin] - setup hold slew
            if {$edge_columns} {
                set edges [dict get $dumps $scene edges $pin]
                set setup [edge_worst $pin $scene setup $setup [lrange $edges 0 1]]
                set hold [edge_worst $pin $scene hold $hold [lrange $edges 2 3]]
                lappend row $setup $hold {*}$edges $slew
            } else {
                lappend row $setup $hold $slew
            }
            # OpenSTA checks no transition on an ideal clock, so its pins have no limit.
            if {$instance ne "-" && [dict exists $dumps $scene limits $pin]} {
                lappend row [dict get $dumps $scene limits $pin]
            } else {
                lappend row -
            }
            if {$drives} {
                lappend row [format_number [dict get $dumps $scene nets $net]]
            } else {
                lappend row -
            }
            if {$drives && $limit_pin ne "" && [dict exists $limits $corner $limit_pin]} {
                lappend row [format_number [dict get $limits $corner $limit_pin]]
            } else {
                lappend row -
            }
        }
        lappend pin_rows $row
    }
    write_tsv [file join $snapshot pins.tsv] pins $header $pin_rows
    write_clock_file $snapshot $dumps $cells $masters $pin_net $net_driver $settings

    # paths
    set path_rows {}
    set number 0
    foreach scene $::scene_names {
        foreach path [dict get $dumps $scene paths] {
            lassign $path check endpoint slack rows
            incr number
            set point 0
            foreach row $rows {
                lassign $row pin edge arrival delay slew load
                lappend path_rows [list $number $scene $check $endpoint $slack $point $pin $edge \
                    $arrival $delay $slew $load]
                incr point
            }
        }
    }
    write_tsv [file join $snapshot paths.tsv] paths \
        {path scene check endpoint slack point pin edge arrival delay slew load} $path_rows
    return $snapshot
}

# Write clock.tsv from the clock pins that OpenSTA finds in any scene. A pin
# that carries no clock in a scene gets dashes there, as the unused input of
# a clock mux does under case analysis.
proc write_clock_file {snapshot dumps cells masters pin_net net_driver settings} {
    set clocked {}
    set sinks {}
    foreach scene $::scene_names {
        dict for {pin figures} [dict get $dumps $scene clock] {
            if {[string first / $pin] < 0} {
                continue
            }
            dict set clocked $pin 1
            if {[lindex $figures 0]} {
                dict set sinks $pin 1
            }
        }
    }

    # walk up from the sinks
    # A clock that reaches a data pin through logic (a clock used as data)
    # leads to no sink, so those cells are left out of the network.
    set pins {}
    set work [dict keys $sinks]
    while {[llength $work]} {
        set pin [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[dict exists $pins $pin]} {
            continue
        }
        dict set pins $pin [dict exists $sinks $pin]
        set net [dict get $pin_net $pin]
        if {![dict exists $net_driver $net]} {
            continue
        }
        set driver [dict get $net_driver $net]
        if {[string first / $driver] < 0 || [dict exists $pins $driver]} {
            continue
        }
        dict set pins $driver 0
        set instance [join [lrange [split $driver /] 0 end-1] /]
        foreach input [signal_pins [dict get $masters [dict get $cells $instance master]] input] {
            if {[dict exists $clocked $instance/$input]} {
                lappend work $instance/$input
            }
        }
    }

    # check the case names every clock net
    foreach pin [dict keys $pins] {
        set net [dict get $pin_net $pin]
        if {$net ni [dict get $settings clock_nets]} {
            abort "clock net $net of $pin is missing from clock_nets in case.tcl"
        }
    }

    set header {pin instance net role root}
    foreach scene $::scene_names {
        lappend header arrival_late.$scene arrival_early.$scene slew.$scene
    }
    set rows {}
    foreach pin [lsort [dict keys $pins]] {
        set instance [join [lrange [split $pin /] 0 end-1] /]
        set master [dict get $masters [dict get $cells $instance master]]
        set direction [dict get $master pins [lindex [split $pin /] end] direction]
        if {[dict get $pins $pin]} {
            set role sink
        } elseif {$direction eq "output"} {
            set role driver
        } else {
            set role input
        }
        set net [dict get $pin_net $pin]
        set row [list $pin $instance $net $role [clock_root $net $cells $masters $pin_net $net_driver]]
        foreach scene $::scene_names {
            if {[dict exists $dumps $scene clock $pin]} {
                lassign [dict get $dumps $scene clock $pin] - late early
                lappend row $late $early [lindex [dict get $dumps $scene pins $pin] 3]
            } else {
                lappend row - - -
            }
        }
        lappend rows $row
    }
    write_tsv [file join $snapshot clock.tsv] clock $header $rows
}

# Walk up from a clock net through cells of one signal input and one output
# (buffers and inverters) to the net that a port or another cell drives.
proc clock_root {net cells masters pin_net net_driver} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $net_driver $net]} {
            return $net
        }
        set driver [dict get $net_driver $net]
        if {[string first / $driver] < 0} {
            return $net
        }
        set instance [join [lrange [split $driver /] 0 end-1] /]
        set inputs [signal_pins [dict get $masters [dict get $cells $instance master]] input]
        set outputs [signal_pins [dict get $masters [dict get $cells $instance master]] output]
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || ![dict exists $pin_net $instance/[lindex $inputs 0]]} {
            return $net
        }
        set net [dict get $pin_net $instance/[lindex $inputs 0]]
    }
    abort "clock net $net has no root within 64 levels"
}

proc signal_pins {master direction} {
    set names {}
    dict for {pin view} [dict get $master pins] {
        if {[dict get $view direction] eq $direction && [dict get $view use] eq "signal"} {
            lappend names $pin
        }
    }
    return $names
}

# Check that a pin's worst slack is the lower of its edge slacks and return
# that lower edge, so that the two columns agree to the last digit.
proc edge_worst {pin scene kind worst edges} {
    set given [lsearch -all -inline -not $edges -]
    if {[llength $given] == 0} {
        if {$worst ne "-"} {
            abort "OpenSTA gives $pin a $kind slack of $worst in $scene but no path on either edge"
        }
        return -
    }
    set lower [tcl::mathfunc::min {*}$given]
    if {$worst eq "-" || abs($worst - $lower) > 0.011} {
        abort "OpenSTA gives $pin a $kind slack of $worst in $scene, but its edges give $edges"
    }
    return [format %.2f $lower]
}

# Place a pin at the centre of its first shape, turned by the cell's orientation.
proc pin_location {cell pin masters} {
    set master [dict get $masters [dict get $cell master]]
    set shape [lindex [dict get $master pins $pin shapes] 0]
    lassign $shape layer xlo ylo xhi yhi
    set dx [expr {($xlo + $xhi) / 2.0}]
    set dy [expr {($ylo + $yhi) / 2.0}]
    set width [dict get $master width]
    set height [dict get $master height]
    switch -- [dict get $cell orient] {
        FS { set dy [expr {$height - $dy}] }
        S { set dx [expr {$width - $dx}]; set dy [expr {$height - $dy}] }
        FN { set dx [expr {$width - $dx}] }
    }
    return [list [format %.3f [expr {[dict get $cell x] + $dx}]] [format %.3f [expr {[dict get $cell y] + $dy}]]]
}

# Load a built snapshot into a dict of indexed tables.
proc load_snapshot {snapshot} {
    set view {}
    foreach kind {cells nets pins scenes options sites gcells libraries clock} {
        dict set view $kind [read_tsv [file join $snapshot $kind.tsv]]
    }
    dict set view clock_index [tsv_index [dict get $view clock]]
    dict set view cell_index [tsv_index [dict get $view cells]]
    dict set view net_index [tsv_index [dict get $view nets]]
    dict set view pin_index [tsv_index [dict get $view pins]]
    dict set view option_index [tsv_index [dict get $view options]]
    dict set view masters [platform_masters]
    return $view
}

proc option_value {view name} {
    return [dict get $view option_index $name value]
}

# Check a snapshot folder against the Snapshot section: format lines,
# columns and field counts of every file. Return the number of faults.
proc check_snapshot_form {snapshot} {
    set faults {}
    set scenes_table [read_tsv [file join $snapshot scenes.tsv]]
    set scenes [lmap row [dict get $scenes_table rows] {lindex $row 0}]
    set corners [lsort -unique [lmap row [dict get $scenes_table rows] {lindex $row 2}]]
    set layers [lmap row [dict get [read_tsv [file join $snapshot layers.tsv]] rows] {lindex $row 0}]
    set per_scene {}
    foreach quantity {setup_slack hold_slack slew max_slew cap max_cap} {
        foreach scene $scenes {
            lappend per_scene $quantity.$scene
        }
    }
    set per_scene_clock {}
    foreach scene $scenes {
        lappend per_scene_clock arrival_late.$scene arrival_early.$scene slew.$scene
    }
    set per_corner_net {}
    set per_corner_layer {}
    foreach corner $corners {
        lappend per_corner_net total_cap.$corner wire_cap.$corner wire_res.$corner
        lappend per_corner_layer res.$corner cap.$corner
    }
    set per_layer {}
    foreach layer $layers {
        lappend per_layer cap.$layer used.$layer
    }
    set required [dict create \
        scenes {scene mode corner check cell_early cell_late net_early net_late wns_setup tns_setup wns_hold tns_hold} \
        libraries {corner set path} \
        layers [concat {layer direction pitch} $per_corner_layer] \
        masters {master width height site class} \
        master_pins {master pin direction layer xlo ylo xhi yhi} \
        cells {instance master x y orient status dont_touch kind} \
        nets [concat {net driver fanout loads} $per_corner_net {dont_touch clock special}] \
        pins [concat {pin instance net direction x y endpoint clock} $per_scene] \
        clock [concat {pin instance net role root} $per_scene_clock] \
        paths {path scene check endpoint slack point pin edge arrival delay slew load} \
        options {option value} \
        sites {row y height orient site site_width x_lo x_hi} \
        gcells [concat {col row x_lo y_lo x_hi y_hi} $per_layer]]
    dict for {kind columns} $required {
        set path [file join $snapshot $kind.tsv]
        if {![file readable $path]} {
            lappend faults "$kind.tsv is missing"
            continue
        }
        set table [read_tsv $path]
        set expected [join [list #elster-eco-snapshot 1 $kind] "\t"]
        if {[dict get $table format] ne [list $expected]} {
            lappend faults "$kind.tsv format line is '[join [dict get $table format]]', expected '$expected'"
        }
        foreach column $columns {
            if {[tsv_column $table $column] < 0} {
                lappend faults "$kind.tsv has no column $column"
            }
        }
        set width [llength [dict get $table header]]
        set bad 0
        foreach row [dict get $table rows] line [dict get $table lines] {
            if {[llength $row] != $width} {
                if {[incr bad] <= 3} {
                    lappend faults "$kind.tsv line $line has [llength $row] fields, the header has $width"
                }
            }
        }
        if {$kind eq "scenes"} {
            foreach row [dict get $table rows] {
                if {"[lindex $row 1].[lindex $row 2]" ne [lindex $row 0] || [lindex $row 2] ni {slow fast}} {
                    lappend faults "scenes.tsv scene [lindex $row 0] is not MODE.CORNER with corner slow or fast"
                }
            }
        }
    }
    lappend faults {*}[edge_column_faults $snapshot]
    if {[file readable [file join $snapshot clock.tsv]]} {
        lappend faults {*}[clock_file_faults $snapshot]
    }
    if {[llength $corners] != 2 || [llength $scenes] != 4} {
        lappend faults "scenes.tsv has [llength $scenes] scenes over corners $corners, expected four over slow and fast"
    }
    foreach fault $faults {
        check 0 "snapshot form: $fault"
    }
    check {[llength $faults] == 0} "snapshot [file tail $snapshot] has the files, format lines and columns of the Snapshot section"
    return [llength $faults]
}

# Check the rows of clock.tsv against pins.tsv and nets.tsv and return the
# faults: a known pin on its own net, a role that fits the pin, a clock net
# for a root, and numbers or dashes with the late arrival not before the
# early one.
proc clock_file_faults {snapshot} {
    set faults {}
    set table [read_tsv [file join $snapshot clock.tsv]]
    set pins [tsv_index [read_tsv [file join $snapshot pins.tsv]]]
    set nets [tsv_index [read_tsv [file join $snapshot nets.tsv]]]
    set scenes [lmap row [dict get [read_tsv [file join $snapshot scenes.tsv]] rows] {lindex $row 0}]
    set header [dict get $table header]
    set columns {pin instance net role root}
    foreach scene $scenes {
        lappend columns arrival_late.$scene arrival_early.$scene slew.$scene
    }
    foreach column $columns {
        if {$column ni $header} {
            return [list "clock.tsv has no column $column"]
        }
    }
    foreach record [tsv_records $table] line [dict get $table lines] {
        set pin [dict get $record pin]
        set where "clock.tsv line $line"
        if {![dict exists $pins $pin]} {
            lappend faults "$where: $pin is not a pin of pins.tsv"
            continue
        }
        foreach column {instance net} {
            if {[dict get $record $column] ne [dict get $pins $pin $column]} {
                lappend faults "$where: $column [dict get $record $column] of $pin differs from pins.tsv ([dict get $pins $pin $column])"
            }
        }
        set direction [dict get $pins $pin direction]
        set role [dict get $record role]
        if {$role ni {driver input sink} || ($role eq "driver") != ($direction eq "output")} {
            lappend faults "$where: role '$role' does not fit the $direction pin $pin"
        }
        foreach column {net root} {
            set net [dict get $record $column]
            if {![dict exists $nets $net] || ![dict get $nets $net clock]} {
                lappend faults "$where: $column $net is not a clock net of nets.tsv"
            }
        }
        foreach scene $scenes {
            set late [dict get $record arrival_late.$scene]
            set early [dict get $record arrival_early.$scene]
            set slew [dict get $record slew.$scene]
            foreach value [list $late $early $slew] {
                if {$value ne "-" && ![is_number $value]} {
                    lappend faults "$where: '$value' in $scene is neither a number nor a dash"
                }
            }
            if {[is_number $late] && [is_number $early] && $late < $early - 0.005} {
                lappend faults "$where: late arrival $late of $pin in $scene is before the early arrival $early"
            }
            if {[is_number $late] != [is_number $early]} {
                lappend faults "$where: $pin has one arrival in $scene without the other"
            }
        }
    }
    return $faults
}

# Check the optional edge slack and arrival columns of pins.tsv against the
# rules of the pins.tsv table and return the faults.
proc edge_column_faults {snapshot} {
    set faults {}
    set scenes_table [read_tsv [file join $snapshot scenes.tsv]]
    set table [read_tsv [file join $snapshot pins.tsv]]
    set header [dict get $table header]
    set edge_kinds {setup_slack_rise setup_slack_fall hold_slack_rise hold_slack_fall}
    set present {}
    foreach row [dict get $scenes_table rows] {
        set scene [lindex $row 0]
        foreach kind [concat $edge_kinds {arrival_rise arrival_fall}] {
            if {[lsearch -exact $header $kind.$scene] >= 0} {
                dict lappend present $kind $scene
            }
        }
    }
    if {[dict size $present] == 0} {
        return {}
    }

    # check whole column sets
    set scenes [lmap row [dict get $scenes_table rows] {lindex $row 0}]
    set has_edges [expr {[llength [dict filter $present key *_slack_*]] > 0}]
    set has_arrivals [expr {[dict exists $present arrival_rise] || [dict exists $present arrival_fall]}]
    foreach kind $edge_kinds {
        foreach scene $scenes {
            if {$has_edges && (![dict exists $present $kind] || $scene ni [dict get $present $kind])} {
                lappend faults "pins.tsv has edge slack columns but no $kind.$scene"
            }
        }
    }
    if {$has_arrivals} {
        foreach kind {arrival_rise arrival_fall} {
            foreach scene $scenes {
                if {![dict exists $present $kind] || $scene ni [dict get $present $kind]} {
                    lappend faults "pins.tsv has arrival columns but no $kind.$scene"
                }
            }
        }
        if {!$has_edges} {
            lappend faults "pins.tsv has arrival columns without the edge slack columns"
        }
    }
    if {[llength $faults]} {
        return $faults
    }

    # check every row
    set checks {}
    foreach row [dict get $scenes_table rows] {
        dict set checks [lindex $row 0] [lindex $row 3]
    }
    foreach row [dict get $table rows] line [dict get $table lines] {
        set record {}
        foreach name $header value $row {
            dict set record $name $value
        }
        foreach scene $scenes {
            foreach kind {setup hold} {
                set worst [dict get $record ${kind}_slack.$scene]
                set given {}
                foreach edge {rise fall} {
                    set value [dict get $record ${kind}_slack_$edge.$scene]
                    if {$value ne "-"} {
                        lappend given $value
                    }
                }
                if {[llength $given] && ($worst eq "-" || abs($worst - [tcl::mathfunc::min {*}$given]) > 0.005)} {
                    lappend faults "pins.tsv line $line: ${kind}_slack.$scene $worst is not the lower of its edges $given"
                }
            }
            if {!$has_arrivals} {
                continue
            }
            set kind [dict get $checks $scene]
            foreach edge {rise fall} {
                set slack [dict get $record ${kind}_slack_$edge.$scene]
                set arrival [dict get $record arrival_$edge.$scene]
                if {($slack eq "-") != ($arrival eq "-")} {
                    lappend faults "pins.tsv line $line: arrival_$edge.$scene is $arrival where ${kind}_slack_$edge.$scene is $slack"
                }
            }
        }
    }
    return $faults
}

# Engine

proc run_engine {args} {
    if {![file executable $::engine]} {
        abort "engine not built: $::engine"
    }
    note "running elster-eco-engine [join $args]"
    set result [run_command 600 $::engine {*}$args]
    note "exit code [lindex $result 0]"
    return $result
}

# Run plan on a snapshot and stop the test unless it finished with code 0.
proc plan {snapshot {round 1} args} {
    set out [file join [file dirname $snapshot] plan]
    file delete -force $out
    lassign [run_engine plan --snapshot $snapshot --out $out --round $round {*}$args] code output
    write_text [file join [file dirname $snapshot] plan.out] $output
    if {$code != 0} {
        foreach line [lrange [split [string trim $output] "\n"] end-5 end] {
            note "engine: $line"
        }
        abort "plan exited with code $code, expected 0"
    }
    foreach name {changes.tcl predicted.tsv report.tsv summary.tsv plan.log} {
        check [file exists [file join $out $name]] "plan wrote $name"
    }
    return $out
}

# Change lists

# Split one Tcl command line into words, noting which were braced.
proc command_words {line} {
    set words {}
    set index 0
    set length [string length $line]
    while {$index < $length} {
        set char [string index $line $index]
        if {[string is space $char]} {
            incr index
            continue
        }
        if {$char eq "\{" || $char eq "\["} {
            set close [expr {$char eq "\{" ? "\}" : "\]"}]
            set depth 0
            set start $index
            while {$index < $length} {
                set current [string index $line $index]
                if {$current eq "\\"} {
                    incr index 2
                    continue
                }
                if {$current eq $char} {
                    incr depth
                } elseif {$current eq $close} {
                    incr depth -1
                    if {$depth == 0} {
                        break
                    }
                }
                incr index
            }
            if {$index >= $length} {
                return -code error "unbalanced $char"
            }
            set text [string range $line [expr {$start + 1}] [expr {$index - 1}]]
            lappend words [list [expr {$char eq "\{" ? "braced" : "command"}] $text]
            incr index
            continue
        }
        set start $index
        while {$index < $length && ![string is space [string index $line $index]]} {
            incr index
        }
        lappend words [list bare [string range $line $start [expr {$index - 1}]]]
    }
    return $words
}

# Parse a change list into its header and changes. Every fault is a failed check.
proc parse_changes {path} {
    set text [read_text $path]
    set lines [split [string trimright $text "\n"] "\n"]
    set result [dict create header [lrange $lines 0 1] changes {} faults {}]
    set faults {}
    if {![regexp {^# elster-eco change list 1$} [lindex $lines 0]]} {
        lappend faults "first line is not '# elster-eco change list 1': [lindex $lines 0]"
    }
    if {![regexp {^# design (\S+) round (\d+)$} [lindex $lines 1] -> design round]} {
        lappend faults "second line is not '# design NAME round N': [lindex $lines 1]"
    } else {
        dict set result design $design
        dict set result round $round
    }
    set changes {}
    set current {}
    set number 2
    foreach line [lrange $lines 2 end] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^# change (\d+) (.*)$} $line -> change attributes]} {
            if {$current ne ""} {
                lappend changes $current
            }
            set current [dict create number $change line $number text [list $line] commands {}]
            if {[catch {set words [command_words $attributes]}]} {
                lappend faults "line $number: attributes do not parse"
                continue
            }
            foreach word $words {
                lassign $word style value
                if {![regexp {^([a-z_0-9]+)=(.*)$} $value -> key content]} {
                    lappend faults "line $number: attribute '$value' is not key=value"
                    continue
                }
                if {[string match "\{*\}" $content]} {
                    set content [string range $content 1 end-1]
                }
                dict set current $key $content
            }
            foreach key {kind purpose target depends area_um2} {
                if {![dict exists $current $key]} {
                    lappend faults "change $change: no $key attribute"
                    dict set current $key {}
                }
            }
            continue
        }
        if {[string index $line 0] eq "#"} {
            lappend faults "line $number: comment inside the list: $line"
            continue
        }
        if {$current eq ""} {
            lappend faults "line $number: command before the first change: $line"
            continue
        }
        dict lappend current text $line
        if {[catch {set words [command_words $line]} message]} {
            lappend faults "line $number: $message"
            continue
        }
        dict lappend current commands [list $number $words]
    }
    if {$current ne ""} {
        lappend changes $current
    }
    dict set result changes $changes
    dict set result faults $faults
    return $result
}

# Check one command's form and return {command arguments} with names unbraced.
proc command_form {change line words} {
    set faults {}
    set name [lindex $words 0 1]
    set values [lmap word $words {lindex $word 1}]
    set styles [lmap word $words {lindex $word 0}]
    set expect_braced {}
    switch -- $name {
        replace_cell -
        make_instance {
            if {[llength $words] != 3} {
                lappend faults "change $change line $line: $name needs a name and a master"
            }
            set expect_braced {1}
        }
        odb::dbNet_create {
            if {[llength $words] != 3 || [lindex $styles 1] ne "command" || [lindex $values 1] ne "ord::get_db_block"} {
                lappend faults "change $change line $line: odb::dbNet_create needs \[ord::get_db_block\] and a name"
            }
            set expect_braced {2}
        }
        connect_pin -
        disconnect_pin {
            if {[llength $words] != 3} {
                lappend faults "change $change line $line: $name needs a net and a pin"
            }
            set expect_braced {1 2}
        }
        place_inst {
            set options [lrange $values 1 end]
            if {[llength $options] % 2 != 0} {
                lappend faults "change $change line $line: place_inst options are not in pairs"
            }
            set seen {}
            foreach {option value} $options {
                dict set seen $option $value
            }
            foreach option {-name -origin -orientation -status} {
                if {![dict exists $seen $option]} {
                    lappend faults "change $change line $line: place_inst has no $option"
                }
            }
            set index [lsearch -exact $values -name]
            if {$index >= 0} {
                set expect_braced [list [expr {$index + 1}]]
            }
            if {[dict exists $seen -origin] && ([llength [dict get $seen -origin]] != 2 ||
                ![string is double -strict [lindex [dict get $seen -origin] 0]] ||
                ![string is double -strict [lindex [dict get $seen -origin] 1]])} {
                lappend faults "change $change line $line: place_inst origin is not two numbers"
            }
            set values [list place_inst [expr {[dict exists $seen -name] ? [dict get $seen -name] : ""}] \
                [expr {[dict exists $seen -origin] ? [dict get $seen -origin] : {0 0}}] \
                [expr {[dict exists $seen -orientation] ? [dict get $seen -orientation] : ""}] \
                [expr {[dict exists $seen -status] ? [dict get $seen -status] : ""}]]
        }
        default {
            lappend faults "change $change line $line: command '$name' is not allowed in a change list"
        }
    }
    foreach index $expect_braced {
        if {[lindex $styles $index] ne "braced"} {
            lappend faults "change $change line $line: name '[lindex $words $index 1]' of $name is not a braced word"
        }
    }
    return [list $values $faults]
}

# Check a change list against the specification's form and the snapshot,
# replay it on a model of the netlist and return the model after replay.
proc check_change_list {view path {expect_round 1}} {
    lassign [replay_change_list $view $path $expect_round] model faults
    foreach fault $faults {
        check 0 "change list: $fault"
    }
    check {[llength $faults] == 0} "change list [file tail $path] has the specified form and replays on the snapshot ([llength [dict get $model changes]] changes)"
    return $model
}

# Replay a change list on a model of the snapshot netlist and return the
# model after replay and the faults found.
proc replay_change_list {view path {expect_round 1}} {
    set parsed [parse_changes $path]
    set faults [dict get $parsed faults]
    if {[dict exists $parsed round] && [dict get $parsed round] != $expect_round} {
        lappend faults "header names round [dict get $parsed round], the plan ran with round $expect_round"
    }
    set cells [dict get $view cell_index]
    set nets [dict get $view net_index]
    set masters [dict get $view masters]

    # build the netlist model
    set model [dict create master {} place {} pins {} pin_net {} new_cells {} new_nets {} resized {} \
        touched_cells {} touched_nets {} change_area {} change_cells {} change_nets {}]
    dict for {name cell} $cells {
        dict set model master $name [dict get $cell master]
        dict set model place $name [list [dict get $cell x] [dict get $cell y] [dict get $cell orient]]
    }
    dict set model input_ports {}
    dict for {name pin} [dict get $view pin_index] {
        if {[dict get $pin instance] eq "-" && [dict get $pin direction] eq "input"} {
            dict set model input_ports $name 1
        }
    }
    dict for {name net} $nets {
        set members {}
        foreach pin [concat [dict get $net driver] [split [dict get $net loads] " "]] {
            if {$pin ne "-" && $pin ne ""} {
                lappend members $pin
                dict set model pin_net $pin $name
            }
        }
        dict set model pins $name $members
    }

    # replay every change
    set numbers {}
    foreach change [dict get $parsed changes] {
        set number [dict get $change number]
        if {$number in $numbers} {
            lappend faults "change $number appears twice"
        }
        if {[llength $numbers] && $number <= [lindex $numbers end]} {
            lappend faults "change $number is out of order"
        }
        if {[dict get $change kind] ni $::change_kinds} {
            lappend faults "change $number: kind '[dict get $change kind]' is not one of $::change_kinds"
        }
        if {[dict get $change purpose] ni $::change_purposes} {
            lappend faults "change $number: purpose '[dict get $change purpose]' is not one of $::change_purposes"
        }
        if {![string is double -strict [dict get $change area_um2]]} {
            lappend faults "change $number: area_um2 '[dict get $change area_um2]' is not a number"
        }
        foreach depend [split [dict get $change depends] ", "] {
            if {$depend eq ""} {
                continue
            }
            if {$depend ni $numbers} {
                lappend faults "change $number depends on $depend, which is not an earlier change"
            }
        }
        if {[llength [dict get $change commands]] == 0} {
            lappend faults "change $number has no commands"
        }
        lappend numbers $number
        set cells_before [llength [dict get $model touched_cells]]
        set nets_before [llength [dict get $model touched_nets]]
        set traded {}
        if {[dict get $change kind] eq "pin_swap"} {
            lassign [pin_swap_faults $model $view $change] swap_faults traded
            lappend faults {*}$swap_faults
        }
        set area 0.0
        foreach entry [dict get $change commands] {
            lassign $entry line words
            lassign [command_form $number $line $words] values command_faults
            lappend faults {*}$command_faults
            if {[llength $command_faults]} {
                continue
            }
            set before [expr {[lindex $values 0] eq "replace_cell" && [dict exists $model master [lindex $values 1]] ?
                [dict get $model master [lindex $values 1]] : ""}]
            lappend faults {*}[replay_command model $view $number $line $values $expect_round]
            switch -- [lindex $values 0] {
                make_instance {
                    set area [expr {$area + [master_area $masters [lindex $values 2]]}]
                }
                replace_cell {
                    if {$before ne "" && [dict exists $masters [lindex $values 2]]} {
                        set area [expr {$area + [master_area $masters [lindex $values 2]] - [master_area $masters $before]}]
                    }
                }
            }
        }
        foreach {pin net} $traded {
            if {[pin_net_after $model $pin] ne $net} {
                lappend faults "change $number: $pin is on '[pin_net_after $model $pin]' after replay, not on $net"
            }
        }
        if {[is_number [dict get $change area_um2]] && abs($area - [dict get $change area_um2]) > 0.002} {
            lappend faults "change $number: area_um2 is [dict get $change area_um2], its commands add [format %.4f $area] um2"
        }
        dict set model change_area $number $area
        dict set model change_cells $number [lsort -unique [lrange [dict get $model touched_cells] $cells_before end]]
        dict set model change_nets $number [lsort -unique [lrange [dict get $model touched_nets] $nets_before end]]
    }

    # check the netlist after replay
    dict for {net members} [dict get $model pins] {
        set drivers [lmap pin $members {expr {[pin_drives $model $masters $pin] ? $pin : [continue]}}]
        if {[llength $drivers] > 1} {
            lappend faults "net $net has [llength $drivers] drivers after replay: $drivers"
        }
        if {[llength $drivers] == 0 && [llength $members] > 0 && [dict exists $nets $net] &&
            [dict get $nets $net driver] ne "-"} {
            lappend faults "net $net lost its driver after replay"
        }
    }
    foreach cell [dict get $model new_cells] {
        set master [dict get $masters [dict get $model master $cell]]
        dict for {pin pin_view} [dict get $master pins] {
            if {[dict get $pin_view use] ne "signal"} {
                continue
            }
            if {![dict exists $model pin_net $cell/$pin]} {
                lappend faults "new cell $cell has pin $pin unconnected after replay"
            }
        }
        if {![dict exists $model placed $cell]} {
            lappend faults "new cell $cell is never placed"
        }
    }
    lappend faults {*}[check_placement $model $view]
    dict set model changes [dict get $parsed changes]
    return [list $model $faults]
}

proc master_area {masters master} {
    if {![dict exists $masters $master]} {
        return 0.0
    }
    return [expr {[dict get $masters $master width] * [dict get $masters $master height]}]
}

proc pin_drives {model masters pin} {
    if {[string first / $pin] < 0} {
        return [expr {[dict exists $model input_ports $pin]}]
    }
    set instance [join [lrange [split $pin /] 0 end-1] /]
    set name [lindex [split $pin /] end]
    if {![dict exists $model master $instance]} {
        return 0
    }
    set master [dict get $masters [dict get $model master $instance]]
    return [expr {[dict exists $master pins $name] && [dict get $master pins $name direction] eq "output"}]
}

# Apply one command to the model and return its faults.
proc replay_command {model_name view change line values round} {
    upvar 1 $model_name model
    set faults {}
    set cells [dict get $view cell_index]
    set nets [dict get $view net_index]
    set masters [dict get $view masters]
    set where "change $change line $line"
    set command [lindex $values 0]
    switch -- $command {
        replace_cell {
            lassign $values - instance master
            if {![dict exists $model master $instance]} {
                return [list "$where: replace_cell names unknown instance $instance"]
            }
            if {![dict exists $masters $master]} {
                return [list "$where: replace_cell names unknown master $master"]
            }
            set old [dict get $masters [dict get $model master $instance]]
            set new [dict get $masters $master]
            if {[lsort [dict keys [dict get $old pins]]] ne [lsort [dict keys [dict get $new pins]]]} {
                lappend faults "$where: $master does not have the pins of [dict get $model master $instance]"
            }
            if {[dict exists $cells $instance] && ![dict exists $model resized $instance]} {
                dict set model resized $instance [dict get $model master $instance]
            }

            # replace_cell keeps the origin of the master's frame, so a cell in
            # orientation FN or S keeps its right edge and grows to the left
            if {[dict exists $model place $instance]} {
                lassign [dict get $model place $instance] x y orientation
                if {$orientation in {FN S}} {
                    set x [expr {$x + [dict get $old width] - [dict get $new width]}]
                    dict set model place $instance [list [format %.4f $x] $y $orientation]
                }
            }
            dict set model replaced_in $instance $change
            dict set model master $instance $master
            dict lappend model touched_cells $instance
        }
        make_instance {
            lassign $values - instance master
            if {[dict exists $model master $instance]} {
                return [list "$where: make_instance reuses the name $instance"]
            }
            if {![regexp "^eco_r${round}_c\\d+\$" $instance]} {
                lappend faults "$where: new cell $instance is not named eco_r${round}_cNUMBER"
            }
            if {![dict exists $masters $master]} {
                return [concat $faults [list "$where: make_instance names unknown master $master"]]
            }
            dict set model master $instance $master
            dict lappend model new_cells $instance
        }
        odb::dbNet_create {
            set net [lindex $values 2]
            if {[dict exists $model pins $net]} {
                return [list "$where: odb::dbNet_create reuses the name $net"]
            }
            if {![regexp "^eco_r${round}_n\\d+\$" $net]} {
                lappend faults "$where: new net $net is not named eco_r${round}_nNUMBER"
            }
            dict set model pins $net {}
            dict lappend model new_nets $net
        }
        place_inst {
            lassign $values - instance origin orientation status
            if {![dict exists $model master $instance]} {
                return [list "$where: place_inst names unknown instance $instance"]
            }
            if {$orientation ni {N S FN FS R0 R180 MX MY}} {
                lappend faults "$where: orientation $orientation is not a DEF or OpenDB orientation"
            }
            if {$status ni {PLACED FIRM FIXED}} {
                lappend faults "$where: status $status is not PLACED, FIRM or FIXED"
            }

            # check an existing cell is placed only after its own replace_cell
            if {[dict exists $cells $instance] && (![dict exists $model replaced_in $instance] ||
                    [dict get $model replaced_in $instance] != $change)} {
                lappend faults "$where: place_inst moves the existing cell $instance, which this change does not resize first"
            }

            # place_inst -origin is the master frame's origin, so a mirrored or rotated
            # cell's lower-left corner lies a width or a height away from it
            set name [orientation_name $orientation]
            lassign $origin x y
            if {[dict exists $model master $instance]} {
                set master [dict get $model master $instance]
                if {[dict exists $masters $master]} {
                    set width [dict get $masters $master width]
                    set height [dict get $masters $master height]
                    if {$name in {S FN}} { set x [expr {$x - $width}] }
                    if {$name in {S FS}} { set y [expr {$y - $height}] }
                }
            }

            # check an existing cell gets its own corner back
            if {[dict exists $cells $instance]} {
                set cell [dict get $cells $instance]
                if {abs($x - [dict get $cell x]) > 0.0005 || abs($y - [dict get $cell y]) > 0.0005 ||
                        $name ne [dict get $cell orient]} {
                    lappend faults "$where: place_inst puts the lower-left corner of $instance at\
                        ([format %.3f $x] [format %.3f $y] $name), not at its own\
                        ([dict get $cell x] [dict get $cell y] [dict get $cell orient])"
                }
            }
            dict set model place $instance [list [format %.4f $x] [format %.4f $y] $name]
            dict set model placed $instance 1
            dict lappend model touched_cells $instance
        }
        connect_pin -
        disconnect_pin {
            lassign $values - net pin
            if {![dict exists $model pins $net]} {
                return [list "$where: $command names unknown net $net"]
            }
            set instance [join [lrange [split $pin /] 0 end-1] /]
            set pin_name [lindex [split $pin /] end]
            if {$instance eq "" || ![dict exists $model master $instance]} {
                return [list "$where: $command names pin $pin of no known instance"]
            }
            if {![dict exists $masters [dict get $model master $instance] pins $pin_name]} {
                return [list "$where: $command names pin $pin_name, which [dict get $model master $instance] lacks"]
            }
            set members [dict get $model pins $net]
            if {$command eq "disconnect_pin"} {
                set index [lsearch -exact $members $pin]
                if {$index < 0} {
                    return [list "$where: disconnect_pin removes $pin from $net, but it is not on that net"]
                }
                dict set model pins $net [lreplace $members $index $index]
                dict unset model pin_net $pin
            } else {
                if {[dict exists $model pin_net $pin]} {
                    return [list "$where: connect_pin puts $pin on $net while it is still on [dict get $model pin_net $pin]"]
                }
                dict set model pins $net [concat $members [list $pin]]
                dict set model pin_net $pin $net
            }
            dict lappend model touched_nets $net
            dict lappend model touched_cells $instance
        }
    }
    return $faults
}

# Like-pin swaps

# Check a pin_swap change before it is replayed: two disconnect_pin commands
# on two input pins of one cell, then each pin connected to the other's net,
# and a Liberty function that keeps its value when the two trade places.
# Returns the faults and the pin and net pairs expected after replay.
proc pin_swap_faults {model view change} {
    set number [dict get $change number]
    set commands [change_commands $change]
    set names [lmap command $commands {lindex $command 0}]
    if {$names ne {disconnect_pin disconnect_pin connect_pin connect_pin}} {
        return [list [list "change $number: pin_swap is not two disconnect_pin and then two connect_pin commands ([join $names {, }])"] {}]
    }
    lassign [lrange [lindex $commands 0] 1 2] net_a pin_a
    lassign [lrange [lindex $commands 1] 1 2] net_b pin_b
    set faults {}
    set connects [lsort [list [lrange [lindex $commands 2] 1 2] [lrange [lindex $commands 3] 1 2]]]
    if {$connects ne [lsort [list [list $net_b $pin_a] [list $net_a $pin_b]]]} {
        lappend faults "change $number: pin_swap does not connect $pin_a to $net_b and $pin_b to $net_a"
    }
    if {$net_a eq $net_b} {
        lappend faults "change $number: pin_swap trades $pin_a and $pin_b on the one net $net_a"
    }
    set cell_a [join [lrange [split $pin_a /] 0 end-1] /]
    set cell_b [join [lrange [split $pin_b /] 0 end-1] /]
    if {$cell_a ne $cell_b || $pin_a eq $pin_b} {
        lappend faults "change $number: pin_swap names $pin_a and $pin_b, not two pins of one cell"
    } elseif {![dict exists $model master $cell_a]} {
        lappend faults "change $number: pin_swap names pins of no known instance $cell_a"
    } else {
        set master [dict get $model master $cell_a]
        foreach fault [like_pin_faults $view $master [lindex [split $pin_a /] end] [lindex [split $pin_b /] end]] {
            lappend faults "change $number: $fault"
        }
    }
    return [list $faults [list $pin_a $net_b $pin_b $net_a]]
}

# Check that two pins of a master are inputs that the Liberty function of
# every output treats alike, in every Liberty file of the snapshot that
# defines the master. Returns the faults.
proc like_pin_faults {view master first second} {
    set files [lmap record [tsv_records [dict get $view libraries]] {dict get $record path}]
    set faults {}
    set found 0
    foreach file [lsort -unique $files] {
        set cells [liberty_functions $file]
        if {![dict exists $cells $master]} {
            continue
        }
        incr found
        set cell [dict get $cells $master]
        set where "$master in [file tail $file]"
        if {[dict get $cell sequential]} {
            lappend faults "$where is sequential, so its pins never trade"
            continue
        }
        set inputs {}
        set outputs {}
        dict for {pin record} [dict get $cell pins] {
            switch -- [dict get $record direction] {
                input { lappend inputs $pin }
                output { lappend outputs $pin }
            }
        }
        foreach pin [list $first $second] {
            if {$pin ni $inputs} {
                lappend faults "$pin is not an input pin of $where"
            }
        }
        if {[llength $outputs] == 0} {
            lappend faults "$where has no output pin"
        }
        if {[llength $faults]} {
            continue
        }
        foreach output $outputs {
            set function [dict get $cell pins $output function]
            if {$function eq ""} {
                lappend faults "output $output of $where has no function"
                continue
            }
            if {[catch {function_expression $function $inputs} expression]} {
                lappend faults "function '$function' of $where does not parse: $expression"
                continue
            }
            set witness [function_changes $expression $inputs $first $second]
            if {$witness ne ""} {
                lappend faults "$first and $second of $where are not like pins: $output = $function changes at $witness when they trade"
            }
        }
    }
    if {$found == 0} {
        lappend faults "no Liberty file of the snapshot defines $master"
    }
    return $faults
}

# Return an input assignment at which the expression changes its value when
# two inputs trade places, or "" when there is none.
proc function_changes {expression inputs first second} {
    set count [llength $inputs]
    for {set bits 0} {$bits < (1 << $count)} {incr bits} {
        set assignment {}
        set index 0
        foreach input $inputs {
            dict set assignment $input [expr {($bits >> $index) & 1}]
            incr index
        }
        set traded $assignment
        dict set traded $first [dict get $assignment $second]
        dict set traded $second [dict get $assignment $first]
        if {[function_value $expression $assignment] != [function_value $expression $traded]} {
            return [join [lmap {input value} $assignment {string cat $input=$value}] " "]
        }
    }
    return ""
}

proc function_value {expression assignment} {
    array set value $assignment
    return [expr $expression]
}

# Read the cells of a Liberty file into a dict of cell -> sequential and
# pins -> pin -> direction and function. The result is cached by file.
proc liberty_functions {path} {
    if {[info exists ::liberty_cells($path)]} {
        return $::liberty_cells($path)
    }
    if {![file readable $path]} {
        abort "missing Liberty file $path"
    }

    # Split the file into statements at semicolons and braces, because
    # Liberty allows several statements on one line and one over several.
    set script {
        BEGIN { RS = "[;{}]" }
        function group_name(text) { sub(/^[^(]*\(/, "", text); sub(/\).*/, "", text); gsub(/[ \t"]/, "", text); return text }
        function value_of(text) { sub(/^[^:]*:[ \t]*/, "", text); gsub(/["\\\n]/, "", text); sub(/[ \t]*$/, "", text); return text }
        { sub(/^[ \t\n]*/, "") }
        /^cell[ \t]*\(/ { cell = group_name($0); pin = ""; print "cell\t" cell; next }
        /^(ff|latch|ff_bank|latch_bank|statetable)[ \t]*\(/ { print "sequential\t" cell; next }
        /^pg_pin[ \t]*\(/ { pin = ""; next }
        /^pin[ \t]*\(/ { pin = group_name($0); next }
        /^direction[ \t]*:/ { if (pin != "") print "direction\t" cell "\t" pin "\t" value_of($0); next }
        /^function[ \t]*:/ { if (pin != "") print "function\t" cell "\t" pin "\t" value_of($0); next }
    }
    set key [string range [lindex [exec sha256sum << "$path [file size $path] [file mtime $path] $script"] 0] 0 15]
    set cache [file join $::unit_build functions-$key.tcl]
    if {[file exists $cache]} {
        set ::liberty_cells($path) [read_text $cache]
        return $::liberty_cells($path)
    }
    set cells {}
    foreach line [split [exec sh -c "zcat -f '$path' | awk '$script'"] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            cell {
                dict set cells [lindex $fields 1] [dict create sequential 0 pins {}]
            }
            sequential {
                dict set cells [lindex $fields 1] sequential 1
            }
            direction -
            function {
                lassign $fields key cell pin value
                if {![dict exists $cells $cell pins $pin]} {
                    dict set cells $cell pins $pin [dict create direction - function {}]
                }
                dict set cells $cell pins $pin $key $value
            }
        }
    }
    file mkdir $::unit_build
    write_text $cache.[pid] $cells
    file rename -force $cache.[pid] $cache
    set ::liberty_cells($path) $cells
    return $cells
}

# Turn a Liberty function into a Tcl expression over value(PIN). As in
# OpenSTA, ' and ! bind tightest, then ^, then & * and juxtaposition, then
# + and |. A name that is not an input, or any other fault, is an error.
proc function_expression {text inputs} {
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]|\S} $text]
    set state [dict create tokens $tokens at 0 inputs $inputs]
    set expression [function_or state]
    if {[dict get $state at] < [llength $tokens]} {
        error "unexpected '[lindex $tokens [dict get $state at]]'"
    }
    return $expression
}

proc function_peek {state_name} {
    upvar 1 $state_name state
    return [lindex [dict get $state tokens] [dict get $state at]]
}

proc function_next {state_name} {
    upvar 1 $state_name state
    set token [lindex [dict get $state tokens] [dict get $state at]]
    dict incr state at
    return $token
}

proc function_or {state_name} {
    upvar 1 $state_name state
    set left [function_and state]
    while {[function_peek state] in {+ |}} {
        function_next state
        set left "($left || [function_and state])"
    }
    return $left
}

proc function_and {state_name} {
    upvar 1 $state_name state
    set left [function_xor state]
    while 1 {
        set token [function_peek state]
        if {$token in {* &}} {
            function_next state
        } elseif {$token eq "" || $token in {+ | ^ ) '}} {
            return $left
        }
        set left "($left && [function_xor state])"
    }
}

proc function_xor {state_name} {
    upvar 1 $state_name state
    set left [function_unary state]
    while {[function_peek state] eq "^"} {
        function_next state
        set left "($left != [function_unary state])"
    }
    return $left
}

proc function_unary {state_name} {
    upvar 1 $state_name state
    set token [function_next state]
    if {$token eq "!"} {
        set operand "(![function_unary state])"
    } elseif {$token eq "("} {
        set operand [function_or state]
        if {[function_next state] ne ")"} {
            error "missing ')'"
        }
    } elseif {$token in {0 1}} {
        set operand $token
    } elseif {$token in [dict get $state inputs]} {
        set operand "\$value($token)"
    } elseif {$token eq ""} {
        error "the function ends early"
    } else {
        error "'$token' is not an input of the cell"
    }
    while {[function_peek state] eq "'"} {
        function_next state
        set operand "(!$operand)"
    }
    return $operand
}

proc orientation_name {orientation} {
    return [string map {R0 N R180 S MX FS MY FN} $orientation]
}

# Check that new and resized cells sit in free sites and never overlap.
proc check_placement {model view} {
    set faults {}
    set masters [dict get $view masters]
    set cells [dict get $view cell_index]
    set nets [dict get $view net_index]
    set pins [dict get $view pin_index]
    set intervals {}
    foreach site [tsv_records [dict get $view sites]] {
        dict lappend intervals [format %.3f [dict get $site y]] [list [dict get $site x_lo] [dict get $site x_hi] \
            [dict get $site orient] [dict get $site site_width]]
    }
    set claimed {}

    # cells of the snapshot that a change resized or placed
    set changed [dict keys [dict get $model resized]]
    set placed [expr {[dict exists $model placed] ? [dict keys [dict get $model placed]] : {}}]
    foreach instance $placed {
        if {[dict exists $cells $instance] && $instance ni $changed} {
            lappend changed $instance
        }
    }

    # A cell that shrinks gives sites back, so a neighbour may grow into
    # them. The overlap check below keeps the two apart.
    set room $intervals
    foreach instance $changed {
        set cell [dict get $cells $instance]
        set x_lo [dict get $cell x]
        set x_hi [expr {$x_lo + [dict get $masters [dict get $cell master] width]}]
        dict lappend room [format %.3f [dict get $cell y]] [list $x_lo $x_hi]
    }

    # check resized cells
    foreach instance $changed {
        set cell [dict get $cells $instance]
        set old_master [dict get $cell master]
        set new_master [dict get $model master $instance]
        lassign [dict get $model place $instance] x y orientation
        if {abs($x - [dict get $cell x]) > 0.0005 || abs($y - [dict get $cell y]) > 0.0005 ||
                $orientation ne [dict get $cell orient]} {
            lappend faults "cell $instance moves its lower-left corner from\
                ([dict get $cell x] [dict get $cell y] [dict get $cell orient]) to ([format %.3f $x] [format %.3f $y] $orientation)"
        }
        set x_hi [expr {$x + [dict get $masters $new_master width]}]
        set key [format %.3f $y]
        set pieces [expr {[dict exists $room $key] ? [uncovered [dict get $room $key] $x $x_hi] : [list [list $x $x_hi]]}]
        foreach piece $pieces {
            lassign $piece lo hi
            lappend faults "resized cell $instance lies over sites that are not free ([format %.3f $lo] to [format %.3f $hi] at y [format %.3f $y])"
        }

        # check pins on clock and dont-touch nets keep their shapes
        foreach pin [dict keys [dict get $masters $old_master pins]] {
            if {![dict exists $pins $instance/$pin]} {
                continue
            }
            set net [dict get $pins $instance/$pin net]
            if {![dict exists $nets $net] || !([dict get $nets $net clock] || [dict get $nets $net dont_touch])} {
                continue
            }
            set before [placed_pin_shapes $masters $old_master $pin [dict get $cell x] [dict get $cell y] [dict get $cell orient]]
            set after [placed_pin_shapes $masters $new_master $pin $x $y $orientation]
            if {$before ne $after} {
                lappend faults "cell $instance moves the shapes of pin $pin on the held net $net"
            }
        }
        lappend claimed [list $instance $y $x $x_hi]
    }

    # check new cells
    foreach instance [dict get $model new_cells] {
        if {![dict exists $model placed $instance]} {
            continue
        }
        lassign [dict get $model place $instance] x y orientation
        set width [dict get $masters [dict get $model master $instance] width]
        set x_hi [expr {$x + $width}]
        set row [inside_free $intervals $y $x $x_hi]
        if {$row eq ""} {
            lappend faults "new cell $instance at ($x $y) is not inside a free interval of sites.tsv"
            continue
        }
        lassign $row x_lo - row_orient site_width
        set offset [expr {($x - $x_lo) / $site_width}]
        if {abs($offset - round($offset)) > 0.001} {
            lappend faults "new cell $instance at x $x is off the site grid"
        }
        set allowed [expr {$row_orient in {N FN} ? {N FN} : {FS S}}]
        if {$orientation ni $allowed} {
            lappend faults "new cell $instance has orientation $orientation in a row of orientation $row_orient"
        }
        lappend claimed [list $instance $y $x $x_hi]
    }

    # check overlaps among claimed sites
    foreach first $claimed {
        foreach second $claimed {
            lassign $first name_a y_a lo_a hi_a
            lassign $second name_b y_b lo_b hi_b
            if {[string compare $name_a $name_b] >= 0 || abs($y_a - $y_b) > 0.0005} {
                continue
            }
            if {$lo_a < $hi_b - 0.0005 && $lo_b < $hi_a - 0.0005} {
                lappend faults "cells $name_a and $name_b overlap"
            }
        }
    }
    return $faults
}

# Pieces of x_lo to x_hi that none of the intervals covers.
proc uncovered {intervals x_lo x_hi} {
    set pieces [list [list $x_lo $x_hi]]
    foreach interval $intervals {
        lassign $interval lo hi
        set next {}
        foreach piece $pieces {
            lassign $piece a b
            if {$hi <= $a + 0.0005 || $lo >= $b - 0.0005} {
                lappend next $piece
                continue
            }
            if {$lo > $a + 0.0005} {
                lappend next [list $a $lo]
            }
            if {$hi < $b - 0.0005} {
                lappend next [list $hi $b]
            }
        }
        set pieces $next
    }
    return $pieces
}

# Shapes of a pin of a cell placed with its lower-left corner at x y, as a
# sorted list of {layer xlo ylo xhi yhi}.
proc placed_pin_shapes {masters master pin x y orientation} {
    if {![dict exists $masters $master pins $pin]} {
        return {}
    }
    set width [dict get $masters $master width]
    set height [dict get $masters $master height]
    set shapes {}
    foreach shape [dict get $masters $master pins $pin shapes] {
        lassign $shape layer xlo ylo xhi yhi
        if {$orientation in {FN S}} {
            lassign [list [expr {$width - $xhi}] [expr {$width - $xlo}]] xlo xhi
        }
        if {$orientation in {FS S}} {
            lassign [list [expr {$height - $yhi}] [expr {$height - $ylo}]] ylo yhi
        }
        set box [lmap value [list [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]] {
            format %.4f [expr {round($value * 10000) / 10000.0}]
        }]
        lappend shapes [concat [list $layer] $box]
    }
    return [lsort $shapes]
}

# Return the free interval that holds x_lo to x_hi in the row at y, or "".
proc inside_free {intervals y x_lo x_hi} {
    set key [format %.3f $y]
    if {![dict exists $intervals $key]} {
        return ""
    }
    foreach interval [dict get $intervals $key] {
        lassign $interval lo hi
        if {$x_lo >= $lo - 0.0005 && $x_hi <= $hi + 0.0005} {
            return $interval
        }
    }
    return ""
}

# Plan outputs

proc read_report {path view} {
    set table [read_tsv $path]
    set required {scene check object start final reason detail}
    foreach column $required {
        if {[tsv_column $table $column] < 0} {
            abort "report.tsv has no column $column (header: [dict get $table header])"
        }
    }
    set rows [tsv_records $table]
    set faults {}
    foreach row $rows line [dict get $table lines] {
        if {[llength [dict keys $row]] != [llength [dict get $table header]]} {
            lappend faults "line $line has the wrong number of fields"
        }
        if {[dict get $row reason] ni $::reasons} {
            lappend faults "line $line: reason '[dict get $row reason]' is not in the fixed list"
        }
        if {[dict get $row check] ni {setup hold slew cap}} {
            lappend faults "line $line: check '[dict get $row check]' is not setup, hold, slew or cap"
        }
        if {[dict get $row scene] ni $::scene_names} {
            lappend faults "line $line: scene '[dict get $row scene]' is not in scenes.tsv"
        }
        if {![dict exists $view pin_index [dict get $row object]]} {
            lappend faults "line $line: object '[dict get $row object]' is not a pin of the snapshot"
        }
    }
    foreach fault $faults {
        check 0 "report.tsv: $fault"
    }
    return $rows
}

proc report_rows {rows object {check ""} {scene ""}} {
    set result {}
    foreach row $rows {
        if {[dict get $row object] ne $object} {
            continue
        }
        if {$check ne "" && [dict get $row check] ne $check} {
            continue
        }
        if {$scene ne "" && [dict get $row scene] ne $scene} {
            continue
        }
        lappend result $row
    }
    return $result
}

# Read predicted.tsv into endpoint -> {setup|hold} -> scene -> {before after}.
# The specification names the quantities but not the column names, so a
# column counts when its name holds the quantity, the scene and one of
# before or start, or after or final.
proc read_predicted {path} {
    set table [read_tsv $path]
    set header [dict get $table header]
    set columns {}
    foreach kind {setup hold} {
        foreach scene $::scene_names {
            foreach moment {before after} {
                set words [dict get {before {before start} after {after final}} $moment]
                set found -1
                set plain -1
                set index 0
                foreach name $header {
                    set lower [string tolower $name]
                    if {[string first ${kind}_slack $lower] >= 0 && [string first $scene $lower] >= 0} {
                        if {$lower eq "${kind}_slack.$scene"} {
                            set plain $index
                        }
                        foreach word $words {
                            if {[string first $word $lower] >= 0} {
                                set found $index
                            }
                        }
                    }
                    incr index
                }
                # A column without either word is the value before the plan.
                if {$found < 0 && $moment eq "before"} {
                    set found $plain
                }
                if {$found < 0} {
                    abort "predicted.tsv has no column for ${kind}_slack.$scene $moment (header: $header)"
                }
                dict set columns $kind $scene $moment $found
            }
        }
    }
    set result {}
    foreach row [dict get $table rows] {
        set endpoint [lindex $row 0]
        dict for {kind scenes} $columns {
            dict for {scene moments} $scenes {
                dict set result $endpoint $kind $scene [list [lindex $row [dict get $moments before]] \
                    [lindex $row [dict get $moments after]]]
            }
        }
    }
    return $result
}

# Read summary.tsv into scene -> check -> {tns_before tns_after}. As with
# predicted.tsv, a TNS column counts when its name holds tns and one of
# before or start, or after or final.
proc read_summary {path} {
    set table [read_tsv $path]
    set header [string tolower [dict get $table header]]
    set scene_column [lsearch -exact $header scene]
    set check_column [lsearch -exact $header check]
    set before [lsearch -regexp $header {tns.*(before|start)|(before|start).*tns}]
    set after [lsearch -regexp $header {tns.*(after|final)|(after|final).*tns}]
    if {$scene_column < 0 || $check_column < 0 || $before < 0 || $after < 0} {
        abort "summary.tsv has no scene, check and TNS before and after columns (header: [dict get $table header])"
    }
    set result {}
    foreach row [dict get $table rows] {
        dict set result [lindex $row $scene_column] [lindex $row $check_column] \
            [list [lindex $row $before] [lindex $row $after]]
    }
    return $result
}

# Predicted slow-corner setup TNS summed over the modes, before and after.
proc slow_tns {summary} {
    set before 0.0
    set after 0.0
    foreach scene [slow_scenes] {
        if {![dict exists $summary $scene setup]} {
            abort "summary.tsv has no setup row for $scene"
        }
        lassign [dict get $summary $scene setup] tns_before tns_after
        if {![is_number $tns_before] || ![is_number $tns_after]} {
            abort "summary.tsv setup TNS of $scene is not a number ($tns_before, $tns_after)"
        }
        set before [expr {$before + $tns_before}]
        set after [expr {$after + $tns_after}]
    }
    return [list $before $after]
}

# Every word of every command in a model's changes.
proc command_words_of {model} {
    set words {}
    foreach change [dict get $model changes] {
        foreach command [change_commands $change] {
            lappend words {*}$command
        }
    }
    return $words
}

# Report rows of an object that give one of some reasons, per scene.
proc check_reported {report object check scenes reasons} {
    foreach scene $scenes {
        set rows [report_rows $report $object $check $scene]
        set given [lmap row $rows {dict get $row reason}]
        set wanted [expr {$reasons eq $::reasons ? "a reason from the fixed list" : "reason [join $reasons { or }]"}]
        check {[llength $rows] > 0 && [lindex $given 0] in $reasons} \
            "$object has a $check row for $scene with $wanted (report gives [expr {[llength $given] ? [join $given ,] : "no row"}])"
    }
}

proc predicted_after {predicted endpoint kind scene} {
    if {![dict exists $predicted $endpoint $kind $scene]} {
        return ""
    }
    return [lindex [dict get $predicted $endpoint $kind $scene] 1]
}

# Slack of a pin at the start, or "" where it does not apply.
proc start_slack {view pin kind scene} {
    set value [dict get $view pin_index $pin ${kind}_slack.$scene]
    return [expr {$value eq "-" ? "" : $value}]
}

proc slow_scenes {} {
    return [lsearch -all -inline $::scene_names *.slow]
}

proc fast_scenes {} {
    return [lsearch -all -inline $::scene_names *.fast]
}

# Check the rules every plan must keep, whatever the case, and return the
# parsed outputs for the test's own checks.
proc check_plan {view plan_dir {round 1}} {
    set model [check_change_list $view [file join $plan_dir changes.tcl] $round]
    set report [read_report [file join $plan_dir report.tsv] $view]
    set predicted [read_predicted [file join $plan_dir predicted.tsv]]
    set cells [dict get $view cell_index]
    set nets [dict get $view net_index]

    # protected objects
    set protected_cells {}
    dict for {name cell} $cells {
        if {[dict get $cell dont_touch] || [dict get $cell kind] in {tap fill macro}} {
            lappend protected_cells $name
        }
    }
    set protected_nets {}
    dict for {name net} $nets {
        if {[dict get $net dont_touch] || [dict get $net special]} {
            lappend protected_nets $name
        }
    }
    set touched_cells [lsort -unique [dict get $model touched_cells]]
    set touched_nets [lsort -unique [dict get $model touched_nets]]
    foreach cell $protected_cells {
        check {$cell ni $touched_cells} "protected cell $cell ([dict get $cells $cell kind], dont_touch [dict get $cells $cell dont_touch]) is never edited"
    }
    foreach net $protected_nets {
        check {$net ni $touched_nets} "protected net $net is never edited"
    }

    # clock cells and nets
    set clock_faults [clock_move_faults $view $model]
    foreach fault $clock_faults {
        check 0 "clock network: $fault"
    }
    check {[llength $clock_faults] == 0} "clock cells and nets are edited only by clock-arrival moves of the specified form ([llength [changes_where $model kind $::clock_kinds]] such changes)"

    # acceptance rules on the prediction
    set guard [option_value $view hold_guard_ps]
    dict for {endpoint kinds} $predicted {
        if {![dict exists $view pin_index $endpoint]} {
            check 0 "predicted.tsv names $endpoint, which is not a pin of the snapshot"
            continue
        }
        foreach scene [fast_scenes] {
            lassign [dict get $kinds hold $scene] before after
            if {[is_number $before] && [is_number $after]} {
                set floor [expr {min($guard, $before)}]
                check {$after >= $floor - 0.01} "fast hold at $endpoint in $scene stays at or above min(guard, before) ($after >= $floor)"
            }
            set start [start_slack $view $endpoint setup $scene]
            lassign [dict get $kinds setup $scene] - after
            if {$start ne "" && [is_number $after]} {
                set floor [expr {min(0, $start)}]
                check {$after >= $floor - 0.01} "fast setup at $endpoint in $scene stays at or above min(0, start) ($after >= $floor)"
            }
        }
        foreach scene [slow_scenes] {
            set start [start_slack $view $endpoint hold $scene]
            lassign [dict get $kinds hold $scene] - after
            if {$start ne "" && [is_number $after]} {
                set floor [expr {min(0, $start)}]
                check {$after >= $floor - 0.01} "slow hold at $endpoint in $scene stays at or above min(0, start) ($after >= $floor)"
            }
            set start [start_slack $view $endpoint setup $scene]
            lassign [dict get $kinds setup $scene] - after
            if {$start ne "" && [is_number $after]} {
                set floor [expr {min(0, $start)}]
                check {$after >= $floor - 0.01} "slow setup at $endpoint in $scene stays at or above min(0, start) ($after >= $floor)"
            }
        }
    }

    # every violation left has a report row
    dict for {pin record} [dict get $view pin_index] {
        if {![dict get $record endpoint]} {
            continue
        }
        foreach {kind scenes} [list setup [slow_scenes] hold [fast_scenes]] {
            foreach scene $scenes {
                set start [start_slack $view $pin $kind $scene]
                if {$start eq "" || $start >= 0} {
                    continue
                }
                set after [predicted_after $predicted $pin $kind $scene]
                if {[is_number $after] && $after >= 0} {
                    continue
                }
                check {[llength [report_rows $report $pin $kind $scene]] > 0} \
                    "$kind violation at $pin in $scene ($start ps, predicted [expr {$after eq "" ? "unchanged" : $after}]) has a report row"
            }
        }
    }
    set targets [lmap change [dict get $model changes] {dict get $change target}]
    dict for {pin record} [dict get $view pin_index] {
        foreach scene $::scene_names {
            foreach {kind limit} {slew max_slew cap max_cap} {
                set value [dict get $record $kind.$scene]
                set maximum [dict get $record $limit.$scene]
                if {![is_number $value] || ![is_number $maximum] || $value <= $maximum} {
                    continue
                }
                # A change on the pin's net counts, since a load's slew is its driver's.
                set net [dict get $record net]
                set driver [expr {[dict exists $nets $net] ? [dict get $nets $net driver] : "-"}]
                set worked [expr {$pin in $targets || $driver in $targets || $net in $touched_nets}]
                check {$worked || [llength [report_rows $report $pin $kind $scene]] > 0} \
                    "$kind violation at $pin in $scene ($value over $maximum) has a change or a report row"
            }
        }
    }
    # running slow TNS
    set summary [read_summary [file join $plan_dir summary.tsv]]
    lassign [slow_tns $summary] before after
    check {$after >= $before - 0.01} "predicted slow setup TNS over both modes does not fall ($before to $after ps)"
    return [dict create model $model report $report predicted $predicted summary $summary]
}

# Clock-arrival moves

# The clock tree of a snapshot from clock.tsv, pins.tsv and nets.tsv: its
# sinks, its buffers with their input and output nets, the leaf buffers that
# drive sinks, and the held cells and nets that no move may change (every
# root net, every clock cell other than a buffer or inverter, such as the
# clock mux, and the nets on either side of such a cell).
proc clock_structure {view} {
    set masters [dict get $view masters]
    set cells [dict get $view cell_index]
    set nets [dict get $view net_index]
    set pins [dict get $view pin_index]
    set tree [dict create sinks {} buffer_in {} buffer_out {} leaf {} held_cells {} held_nets {} clock_cells {}]
    set inputs {}
    dict for {pin record} [dict get $view clock_index] {
        dict lappend tree held_nets [dict get $record root]
        switch -- [dict get $record role] {
            sink { dict set tree sinks $pin [dict get $record net] }
            input { dict set inputs $pin 1 }
        }
        if {[dict get $record role] ne "driver"} {
            continue
        }
        set instance [dict get $record instance]
        dict lappend tree clock_cells $instance
        set master [dict get $masters [dict get $cells $instance master]]
        set in [signal_pins $master input]
        set out [signal_pins $master output]
        if {[llength $in] == 1 && [llength $out] == 1 && [dict exists $pins $instance/[lindex $in 0]]} {
            dict set tree buffer_in $instance [dict get $pins $instance/[lindex $in 0] net]
            dict set tree buffer_out $instance [dict get $record net]
            continue
        }
        dict lappend tree held_cells $instance
        dict for {name pin_record} $pins {
            if {[dict get $pin_record instance] eq $instance} {
                dict lappend tree held_nets [dict get $pin_record net]
            }
        }
    }

    # find the leaf buffers: every load is a sink, and one at least
    dict for {buffer net} [dict get $tree buffer_out] {
        set loads [split [dict get $nets $net loads] " "]
        set sinks [lmap load $loads {expr {[dict exists $tree sinks $load] ? $load : [continue]}}]
        if {[llength $sinks] > 0 && [llength $sinks] == [llength $loads]} {
            dict set tree leaf $net $buffer
        }
    }
    dict set tree held_nets [lsort -unique [dict get $tree held_nets]]
    return $tree
}

# Check every change of a replayed plan against the clock rules of the
# specification and return the faults. Only a clock-arrival move may edit a
# clock cell or net, never a held one, and each kind has its own form.
proc clock_move_faults {view model} {
    set tree [clock_structure $view]
    set cells [dict get $view cell_index]
    set nets [dict get $view net_index]
    set pins [dict get $view pin_index]
    set masters [dict get $view masters]
    set radius [option_value $view search_radius_um]
    set faults {}
    foreach change [dict get $model changes] {
        set number [dict get $change number]
        set kind [dict get $change kind]
        set touched_cells [dict get $model change_cells $number]
        set touched_nets [dict get $model change_nets $number]
        set clock_cells [lmap cell $touched_cells {
            expr {[dict exists $cells $cell] && ([dict get $cells $cell kind] eq "clock" || $cell in [dict get $tree clock_cells]) ? $cell : [continue]}
        }]
        set clock_nets [lmap net $touched_nets {
            expr {[dict exists $nets $net] && [dict get $nets $net clock] ? $net : [continue]}
        }]
        if {$kind ni $::clock_kinds} {
            foreach cell $clock_cells {
                lappend faults "change $number ($kind) edits the clock cell $cell"
            }
            foreach net $clock_nets {
                lappend faults "change $number ($kind) edits the clock net $net"
            }
            continue
        }

        # check the rules of every clock-arrival move
        if {[dict get $change purpose] ne "setup"} {
            lappend faults "change $number ($kind) has purpose [dict get $change purpose], not setup"
        }
        foreach cell $touched_cells {
            if {$cell in [dict get $tree held_cells]} {
                lappend faults "change $number ($kind) edits $cell, a clock cell that is not a buffer"
            }
        }
        foreach net $touched_nets {
            if {$net in [dict get $tree held_nets]} {
                lappend faults "change $number ($kind) edits $net, a root net or a net beside a clock cell that is not a buffer"
            }
            if {[dict exists $nets $net] && ![dict get $nets $net clock]} {
                lappend faults "change $number ($kind) edits the data net $net"
            }
        }
        set commands [change_commands $change]
        set names [lmap command $commands {lindex $command 0}]
        switch -- $kind {
            clock_tap {
                lappend faults {*}[clock_tap_faults $number $commands $names $tree $view $model $radius]
            }
            clock_delay {
                lappend faults {*}[clock_delay_faults $number $commands $names $tree $view $model]
            }
            clock_resize {
                set instance [lindex $commands 0 1]
                if {[lindex $names 0] ne "replace_cell" || [lsearch -all -inline -not $names place_inst] ne "replace_cell"} {
                    lappend faults "change $number: clock_resize is not one replace_cell ([join $names {, }])"
                } elseif {$instance ni [dict values [dict get $tree leaf]]} {
                    lappend faults "change $number: clock_resize of $instance, which is not a leaf clock buffer"
                } elseif {[master_function [dict get $cells $instance master]] ne [master_function [lindex $commands 0 2]]} {
                    lappend faults "change $number: clock_resize takes $instance from [dict get $cells $instance master] out of its family to [lindex $commands 0 2]"
                }
            }
        }
    }
    return $faults
}

# A clock_tap is one sink's clock pin taken off its leaf net and put on the
# net that drives the leaf buffer or on another leaf net driven from there.
proc clock_tap_faults {number commands names tree view model radius} {
    if {$names ne {disconnect_pin connect_pin}} {
        return [list "change $number: clock_tap is not disconnect_pin and connect_pin ([join $names {, }])"]
    }
    lassign [lindex $commands 0] - old pin
    lassign [lindex $commands 1] - new second
    if {$second ne $pin} {
        return [list "change $number: clock_tap disconnects $pin but connects $second"]
    }
    if {![dict exists $tree sinks $pin]} {
        return [list "change $number: clock_tap moves $pin, which is not a sink of clock.tsv"]
    }
    if {![dict exists $tree leaf $old]} {
        return [list "change $number: clock_tap takes $pin off $old, which is not a leaf net"]
    }
    set faults {}
    set buffer [dict get $tree leaf $old]
    set above [dict get $tree buffer_in $buffer]
    set allowed [list $above]
    dict for {net leaf} [dict get $tree leaf] {
        if {$leaf ne $buffer && [dict get $tree buffer_in $leaf] eq $above} {
            lappend allowed $net
        }
    }
    if {$new ni $allowed} {
        lappend faults "change $number: clock_tap puts $pin on $new, which is neither $above, the net that drives $buffer, nor a leaf net driven from it"
    }
    set left [lsearch -all -inline -not [dict get $model pins $old] $buffer/*]
    if {[llength $left] == 0} {
        lappend faults "change $number: clock_tap leaves the leaf buffer $buffer without a load"
    }

    # check the new net is within the search radius of the pin
    set pins [dict get $view pin_index]
    set point [list [dict get $pins $pin x] [dict get $pins $pin y]]
    set nearest {}
    dict for {name record} $pins {
        if {[dict get $record net] eq $new && $name ne $pin} {
            set distance [manhattan_distance $point [list [dict get $record x] [dict get $record y]]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    if {$nearest eq "" || $nearest > $radius + 0.0005} {
        lappend faults "change $number: the nearest pin of $new lies [expr {$nearest eq "" ? "nowhere" : "[format %.3f $nearest] um"}] from $pin, beyond the search radius of $radius um"
    }
    return $faults
}

# A clock_delay is one buffer between a sink's clock pin and its leaf net,
# in the form of a delay change, with the sink alone on the new net.
proc clock_delay_faults {number commands names tree view model} {
    set form {odb::dbNet_create make_instance place_inst disconnect_pin connect_pin connect_pin connect_pin}
    if {$names ne $form} {
        return [list "change $number: clock_delay is not [join $form {, }] ([join $names {, }])"]
    }
    set net [lindex $commands 0 2]
    set cell [lindex $commands 1 1]
    lassign [lindex $commands 3] - old pin
    if {![dict exists $tree sinks $pin]} {
        return [list "change $number: clock_delay goes in front of $pin, which is not a sink of clock.tsv"]
    }
    set faults {}
    set master [dict get [dict get $view masters] [dict get $model master $cell]]
    set in [signal_pins $master input]
    set out [signal_pins $master output]
    if {[llength $in] != 1 || [llength $out] != 1} {
        return [list "change $number: clock_delay cell $cell ([dict get $model master $cell]) is not a buffer"]
    }
    if {[pin_net_after $model $cell/[lindex $in 0]] ne $old} {
        lappend faults "change $number: the input of $cell is not on $old, the net that $pin left"
    }
    set members [lsort [dict get $model pins $net]]
    if {$members ne [lsort [list $cell/[lindex $out 0] $pin]]} {
        lappend faults "change $number: the new net $net holds [join $members {, }], not $cell/[lindex $out 0] and $pin alone"
    }
    return $faults
}

proc manhattan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_number {value} {
    return [string is double -strict $value]
}

# Changes of a kind or purpose, as dicts.
proc changes_where {model args} {
    set result {}
    foreach change [dict get $model changes] {
        set keep 1
        foreach {key value} $args {
            if {[dict get $change $key] ni $value} {
                set keep 0
            }
        }
        if {$keep} {
            lappend result $change
        }
    }
    return $result
}

# Commands of a change as lists of unbraced words.
proc change_commands {change} {
    return [lmap entry [dict get $change commands] {lmap word [lindex $entry 1] {lindex $word 1}}]
}

# Nets on the input pins of a cell after replay.
proc input_nets {model view cell} {
    set master [dict get $view masters [cell_master $model $cell]]
    set nets {}
    dict for {pin pin_view} [dict get $master pins] {
        if {[dict get $pin_view direction] eq "input" && [dict get $pin_view use] eq "signal"} {
            lappend nets [pin_net_after $model $cell/$pin]
        }
    }
    return $nets
}

# Driving pin of a net after replay, or "".
proc net_driver {model view net} {
    foreach pin [dict get $model pins $net] {
        if {[pin_drives $model [dict get $view masters] $pin]} {
            return $pin
        }
    }
    return ""
}

proc cell_master {model instance} {
    return [dict get $model master $instance]
}

proc pin_net_after {model pin} {
    if {[dict exists $model pin_net $pin]} {
        return [dict get $model pin_net $pin]
    }
    return ""
}

# Master family: the name without its drive strength and Vt suffix.
proc master_function {master} {
    regexp {^([A-Z]+[0-9]*?)(x|xp)[0-9p]+[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> function
    if {![info exists function]} {
        return $master
    }
    return $function
}

proc master_vt {master} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
    return [expr {[info exists vt] ? $vt : ""}]
}

proc master_size {master} {
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> size
    return [expr {[info exists size] ? $size : $master}]
}

# Plan a case and run the rules that every plan keeps
proc plan_case {case args} {
    set snapshot [build_snapshot $case]
    set view [load_snapshot $snapshot]
    set plan_dir [plan $snapshot 1 {*}$args]
    set result [check_plan $view $plan_dir]
    dict set result view $view
    dict set result snapshot $snapshot
    dict set result plan_dir $plan_dir
    return $result
}

# Set an option row of a snapshot's options.tsv.
proc set_option {snapshot name value} {
    set path [file join $snapshot options.tsv]
    set table [read_tsv $path]
    set rows [lsearch -all -inline -not -index 0 [dict get $table rows] $name]
    lappend rows [list $name $value]
    write_tsv $path options [dict get $table header] $rows
    note "options.tsv: $name set to '$value'"
}
