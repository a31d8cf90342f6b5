# Vt swaps alone on the gcd block

source [file join [file dirname [info script]] common.tcl]
set out [file join $::env(TOOL_TEST_OUT) unrouted]
set cases [file join $root tests cases gcd_changes]
set block_file [file normalize $::env(TOOL_TEST_BLOCK)]
file delete -force $out
file mkdir $out

# take the tools from the environment, as the driver does
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set engine [setting ELSTER_ECO_ENGINE [file join $root build engine elster-eco-engine]]
set threads [setting ELSTER_ECO_THREADS 4]

# Exit code of a command, with its output in a log
proc exit_code {command log} {
    if {[catch {exec {*}$command >& $log}]} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
            return [lindex $::errorCode 2]
        }
        return -1
    }
    return 0
}

proc elster_eco {log args} {
    return [exit_code [list [info nameofexecutable] [file join $::root tcl elster-eco] {*}$args] \
        [file join $::out $log.log]]
}

# Time a round's swaps alone in an OpenROAD session of their own, as the
# driver does. A failure's error code goes into the log.
proc unrouted {name round_dir drop} {
    global root out block_file engine threads
    set settings [file join $out $name.settings]
    eco::write_text $settings [dict create block $block_file round_dir $round_dir drop $drop \
        note "which was no better than its input" dir [file join $out $name] round 1 engine $engine]
    set script [file join $out $name.tcl]
    eco::write_text $script [join [list \
        "foreach file {block load export retime apply route extract round} {" \
        "    source [list [file join $root tcl]]/\$file.tcl" \
        "}" \
        "if {\[catch {eco::unrouted_main [list $settings]} message options\] == 1} {" \
        "    puts \"unrouted_main failed: \[dict get \$options -errorcode\]: \$message\"" \
        "    exit 1" \
        "}" \
        "exit 0"] "\n"]
    return [exit_code [list openroad -no_init -no_splash -threads $threads -exit $script] \
        [file join $out $name.log]]
}

proc change_numbers {file} {
    return [lmap change [eco::read_changes $file] {dict get $change number}]
}

# Master of every component of a DEF, by instance name
proc component_masters {def_file} {
    set masters {}
    dict for {name entry} [eco::def_entries [eco::def_section [eco::read_text $def_file] COMPONENTS]] {
        regexp {^\s*-\s+\S+\s+(\S+)} $entry -> master
        dict set masters $name $master
    }
    return $masters
}

# Replace a round's route list and bounds by a hand-written case
proc use_case {round_dir list regions} {
    file copy -force [file join $::cases $list] [file join $round_dir route changes.tcl]
    if {$regions eq ""} {
        eco::write_text [file join $round_dir plan regions.tsv] "change\tobject\tscene\tcheck\tbound\tpredicted\n"
    } else {
        file copy -force [file join $::cases $regions] [file join $round_dir plan regions.tsv]
    }
}

# apply the leave-out rule to a hand-written list
puts "test: leave-out rule"
lassign [eco::swaps_alone_drop [file join $cases swaps_alone.tcl]] kept drop
puts "kept $kept, left out [lsort -integer $drop]"
check rule_kept_count {$kept == 4} "kept $kept"
check rule_resize_out {2 in $drop}
check rule_resize_dependants_out {3 in $drop && 10 in $drop} $drop
check rule_delays_out {5 in $drop && 8 in $drop} $drop
check rule_relied_hold_swap_out {4 in $drop && 9 in $drop} $drop
check rule_plain_swaps_kept {1 ni $drop && 6 ni $drop && 11 ni $drop} $drop
check rule_other_hold_swap_kept {7 ni $drop} $drop

# run a real round to start from
puts "test: round folder"
set run [file join $out run]
set round_dir [file join $run round1]
set code [elster_eco run run $block_file --out $run --rounds 1]
check round_runs {$code == 0 && [file isdirectory [file join $round_dir snapshot]]} "exit $code, see $out/run.log"
if {$code != 0} {
    finish
}

# put swaps and one resize in place of the round's list
puts "test: swaps alone on the round's input"
use_case $round_dir unrouted.tcl unrouted_regions.tsv
lassign [eco::swaps_alone_drop [file join $round_dir route changes.tcl]] kept drop
check unrouted_drop {$kept == 4 && [lsort -integer $drop] eq {2 3 4 5}} "kept $kept, left out $drop"
set dir [file join $out round1u]
set code [unrouted round1u $round_dir $drop]
check unrouted_exit {$code == 0} "exit $code, see $out/round1u.log"
if {$code != 0} {
    finish
}
check unrouted_plan_list {[change_numbers [file join $dir plan changes.tcl]] eq {1 6 7 8}} \
    [change_numbers [file join $dir plan changes.tcl]]
check unrouted_route_list {[change_numbers [file join $dir route changes.tcl]] eq {1 6 7 8}} \
    [change_numbers [file join $dir route changes.tcl]]
set regions [lsort -unique -integer [lmap row [eco::read_table [file join $dir plan regions.tsv]] {dict get $row change}]]
check unrouted_plan_bounds {$regions eq {1 6 7 8}} $regions

# left-out cells keep their input masters, kept swaps have theirs
set block [eco::read_block $block_file]
set design [dict get $block design]
set def [file join $dir route $design.def]
set before [component_masters [dict get $block def]]
set after [component_masters $def]
set expected {
    _532_ HAxp5_ASAP7_75t_SL _299_ INVx1_ASAP7_75t_R _312_ AND3x1_ASAP7_75t_SL _537_ HAxp5_ASAP7_75t_R
    _336_ INVx1_ASAP7_75t_R {dpath.b_reg.out\[11\]$_DFFE_PP_} DFFHQx4_ASAP7_75t_SL _534_ HAxp5_ASAP7_75t_SL
    _309_ INVx1_ASAP7_75t_L
}
set wrong {}
dict for {name master} $expected {
    if {![dict exists $after $name] || [dict get $after $name] ne $master} {
        lappend wrong $name
    }
}
check unrouted_def_masters {[llength $wrong] == 0} "wrong: $wrong"
set others {}
dict for {name master} $before {
    if {![dict exists $expected $name] && (![dict exists $after $name] || [dict get $after $name] ne $master)} {
        lappend others $name
    }
}
check unrouted_def_others {[dict size $after] == [dict size $before] && [llength $others] == 0} \
    "changed: [lrange $others 0 5]"

# wires and parasitics are the input's
check unrouted_nets_held {[eco::def_section [eco::read_text $def] NETS] eq \
    [eco::def_section [eco::read_text [dict get $block def]] NETS]}
foreach corner [dict get $block corners] {
    check unrouted_spef_$corner {[eco::read_text [file join $dir route $corner.spef]] eq \
        [eco::read_text [dict get $block spef $corner]]}
}

# read figures and summary
check unrouted_figures {[file isfile [file join $dir route figures.tsv]]}
set summary [eco::read_pairs [file join $dir summary.tsv]]
check unrouted_summary {[dict exists $summary unrouted] && [dict get $summary unrouted] eq "1"
    && [dict exists $summary accepted] && [dict get $summary accepted] eq "4"} $summary

# a not_realised row for every left-out change with a target
set report [eco::read_table [file join $dir plan report.tsv]]
set targets {2 {dpath.b_reg.out\[10\]$_DFFE_PP_/D} 3 {resp_msg[13]} 4 {resp_msg[13]}}
dict for {number target} $targets {
    set rows [lmap row $report {
        expr {[dict get $row reason] eq "not_realised" && [dict get $row object] eq $target
            && [regexp "\\mchange $number\\M" [dict get $row detail]] ? $row : [continue]}
    }]
    check unrouted_report_change_$number {[llength $rows] > 0}
}
set named {}
foreach row $report {
    foreach number {1 6 7 8} {
        if {[dict get $row reason] eq "not_realised" && [regexp "\\mchange $number\\M" [dict get $row detail]]} {
            lappend named $number
        }
    }
}
check unrouted_report_kept_unnamed {[llength $named] == 0} $named

# replay the kept list on the input
set code [elster_eco replay replay $block_file [file join $dir route changes.tcl] --out [file join $out replay]]
check unrouted_replay_exit {$code == 0} "exit $code, see $out/replay.log"
set replayed [file join $out replay $design.def]
check unrouted_replay_components {[file isfile $replayed] && [eco::def_section [eco::read_text $replayed] COMPONENTS] eq \
    [eco::def_section [eco::read_text $def] COMPONENTS]}

# a "vt_swap" that moves a pin needs a route, so the session must fail
foreach {name list label} {
    pin_shape unrouted_pin_shape.tcl "INVx1 to INVxp67, same width"
    wider unrouted_wider.tcl "INVx1 to INVx2, one site wider"
} {
    puts "test: vt_swap $label"
    use_case $round_dir $list ""
    lassign [eco::swaps_alone_drop [file join $round_dir route changes.tcl]] kept drop
    set code [unrouted bad_$name $round_dir $drop]
    set log [eco::read_text [file join $out bad_$name.log]]
    check bad_${name}_fails {$code == 1 && [string match "*unrouted_main failed: ECO STEP *" $log]} \
        "exit $code, see $out/bad_$name.log"
    check bad_${name}_no_figures {![file exists [file join $out bad_$name route figures.tsv]]}
}
finish
