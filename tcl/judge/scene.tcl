# Judge timing of one scene

proc fail {message} {
    puts stderr "scene $::env(JUDGE_SCENE): $message"
    exit 1
}

proc need_file {path what} {
    if {![file readable $path]} { fail "$what $path is missing or unreadable" }
    return $path
}

set scene $::env(JUDGE_SCENE)
set out $::env(JUDGE_OUT)
file mkdir $out

# Read libraries, netlist and parasitics
suppress_msg 1212
foreach lib $::env(JUDGE_LIBS) { read_liberty [need_file $lib "Liberty file"] }
read_verilog [need_file $::env(JUDGE_NETLIST) "netlist"]
if {![link_design $::env(JUDGE_TOP)]} { fail "netlist does not link as $::env(JUDGE_TOP)" }

# Read the SPEF with the divider it declares, because signoff writes | where names hold a slash.
set spef [need_file $::env(JUDGE_SPEF) "SPEF"]
if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line]} { fail "$spef has no *DIVIDER line" }
sta::set_path_divider [lindex $line 1]
if {![read_spef $spef]} { fail "$spef could not be read" }
sta::set_path_divider /

# Constrain as in a routed block
source [need_file /opt/signoff/sdc.tcl "signoff SDC helper"]
set ::clock_tree_built 1
# Record what the SDC marks dont-touch, since sta has no set_dont_touch
set ::dont_touch {}
proc set_dont_touch {objects} {
    foreach object $objects { lappend ::dont_touch $object }
}
foreach sdc $::env(JUDGE_SDC) {
    if {[catch {uplevel #0 [list source [need_file $sdc "SDC"]]} message]} { fail "$sdc: $message" }
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check every loaded net is annotated
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated 0
set channel [open $out/annotation.rpt]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set trimmed [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $trimmed] || $trimmed eq ""} continue
    if {![regexp {^\S+$} $trimmed]} { fail "$out/annotation.rpt:$number: unparsed line: $line" }
    # Find the driver, whose name may hold brackets of a bus bit or of a flat instance name
    set pins [get_pins -quiet $trimmed]
    if {[llength $pins] != 1} { set pins [get_pins -quiet [string map [list {[} {\[} {]} {\]}] $trimmed]] }
    if {[llength $pins] == 1} {
        set net [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $trimmed]] == 1} {
        set net [get_nets -quiet $trimmed]
    } else {
        fail "$out/annotation.rpt:$number: $trimmed is not one pin or port"
    }

    # Skip drivers with no load, such as unread inputs, unused adder outputs and tree dummy loads
    if {$net eq "" || $net eq "NULL"} continue
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { incr loads }
    }
    if {$loads == 0} continue
    incr unannotated
}
close $channel
if {$unannotated > 0} { fail "$unannotated loaded nets have no parasitics in $spef (see $out/annotation.rpt)" }

# Write endpoint slacks, one report per check
proc endpoint_report {delay file} {
    report_checks -path_delay $delay -format end -group_path_count 100000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -digits 3 > $file
}

# Parse an end-format report into a dict of endpoint to worst slack
proc parse_endpoints {file} {
    set slacks [dict create]
    set number 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        incr number
        set trimmed [string trim $line]
        if {$trimmed eq "" || $trimmed eq "No paths found." || [regexp {^-+$} $trimmed]} continue
        if {[regexp {^(max_delay/setup|min_delay/hold|recovery|removal|clock_gating_setup|clock_gating_hold) group \S.*$} $trimmed]} continue
        if {[regexp {^Required\s+Actual$} $trimmed] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $trimmed]} continue
        if {[regexp {^(\S+) \([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $trimmed -> pin required arrival slack]} {
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
            continue
        }
        close $channel
        fail "$file:$number: unparsed line: $line"
    }
    close $channel
    return $slacks
}

# Count violations in a check-types report, by section
proc parse_limits {file kinds} {
    set counts [dict create]
    foreach kind $kinds { dict set counts $kind 0 }
    set kind pulse_width
    set number 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        incr number
        set trimmed [string trim $line]
        if {$trimmed eq "" || [regexp {^-+$} $trimmed]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $trimmed -> what]} { set kind max_$what; continue }
        if {[regexp {^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$} $trimmed]} continue
        if {[regexp {^Required\s+Actual$} $trimmed] || [regexp {^Pin\s+Width\s+Width\s+Slack$} $trimmed]} continue
        if {[regexp {^(\S+)( \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $trimmed -> pin type limit value slack verdict]} {
            if {![dict exists $counts $kind]} {
                close $channel
                fail "$file:$number: row in an unexpected section ($kind): $line"
            }
            if {$verdict eq "VIOLATED"} { dict incr counts $kind }
            continue
        }
        close $channel
        fail "$file:$number: unparsed line: $line"
    }
    close $channel
    return $counts
}

# Write each dont-touch object with its master and connections
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "" || $net eq "NULL" ? "-" : [get_full_name $net]}]
}
set rows {}
foreach object $::dont_touch {
    switch [sta::object_type $object] {
        Instance {
            set pins [lmap pin [get_pins -of_objects $object] { list [get_full_name $pin] [pin_net $pin] }]
            lappend rows [join [list cell [get_full_name $object] [get_property $object ref_name] [lsort -index 0 $pins]] "\t"]
        }
        Net {
            set pins [lsort [concat [lmap pin [get_pins -quiet -of_objects $object] { get_full_name $pin }] \
                [lmap port [get_ports -quiet -of_objects $object] { get_full_name $port }]]]
            lappend rows [join [list net [get_full_name $object] - $pins] "\t"]
        }
        default { fail "set_dont_touch names a [sta::object_type $object]" }
    }
}
if {![llength $rows]} { fail "the SDC marks nothing dont-touch" }
set channel [open $out/dont_touch.tsv w]
puts $channel [join [lsort -unique $rows] "\n"]
close $channel

set figures [open $out/figures.tsv w]
puts $figures "scene\tfigure\tvalue"
proc figure {name value} {
    puts $::figures "$::scene\t$name\t$value"
}

# Measure setup and hold
foreach {check delay} {setup max hold min} {
    endpoint_report $delay $out/$check.rpt
    set slacks [parse_endpoints $out/$check.rpt]
    set worst 0.0
    set total 0.0
    set violators 0
    set table [open $out/$check.tsv w]
    puts $table "endpoint\tslack_ps"
    foreach pin [lsort [dict keys $slacks]] {
        set slack [dict get $slacks $pin]
        puts $table "$pin\t$slack"
        if {$slack < 0} {
            incr violators
            set total [expr {$total + $slack}]
            set worst [expr {min($worst, $slack)}]
        }
    }
    close $table

    # Cross-check the parsed total against the timer, to catch rows lost in parsing
    set timer_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    if {abs($timer_tns - $total) > 0.01 * [dict size $slacks] + 1.0} {
        fail "$check TNS parsed from $out/$check.rpt is $total, the timer gives $timer_tns"
    }
    figure ${check}_endpoints [dict size $slacks]
    figure ${check}_wns [format %.3f $worst]
    figure ${check}_tns [format %.3f $total]
    figure ${check}_violators $violators
}

# Measure slew, capacitance, fanout and pulse width
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100000000 > $out/electrical.rpt
set counts [parse_limits $out/electrical.rpt {max_slew max_capacitance max_fanout}]
figure slew_violators [dict get $counts max_slew]
figure cap_violators [dict get $counts max_capacitance]
figure fanout_violators [dict get $counts max_fanout]
set timer_slew [sta::max_slew_violation_count]
set timer_cap [sta::max_capacitance_violation_count]
if {$timer_slew != [dict get $counts max_slew] || $timer_cap != [dict get $counts max_capacitance]} {
    fail "electrical counts parsed ([dict get $counts max_slew] slew, [dict get $counts max_capacitance] cap) differ from the timer ($timer_slew, $timer_cap)"
}
report_check_types -min_pulse_width -violators > $out/pulse_width.rpt
set counts [parse_limits $out/pulse_width.rpt {pulse_width}]
figure pulse_width_violators [dict get $counts pulse_width]

# Measure standard-cell area without fill, taps and macros
set area 0.0
set cells 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    set libcell [get_lib_cells -quiet */$master]
    if {$libcell eq ""} { fail "instance [get_full_name $inst] has no Liberty cell $master" }
    if {[string match fakeram* $master]} continue
    set area [expr {$area + [get_property [lindex $libcell 0] area]}]
    incr cells
}
figure cell_area_um2 [format %.3f $area]
figure cells $cells
close $figures
puts "scene $scene: done"
