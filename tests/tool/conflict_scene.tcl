# Conflict endpoint in one scene

proc fail {message} {
    puts stderr "conflict scene $::env(CONFLICT_SCENE): $message"
    exit 1
}

proc need_file {path what} {
    if {![file readable $path]} { fail "$what $path is missing or unreadable" }
    return $path
}

set scene $::env(CONFLICT_SCENE)
set out $::env(CONFLICT_OUT)
set endpoint_name $::env(CONFLICT_ENDPOINT)
set corner [lindex [split $scene .] 1]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
file mkdir $out

# Read libraries, netlist and parasitics
suppress_msg 1212
foreach lib $::env(CONFLICT_LIBS) { read_liberty [need_file $lib "Liberty file"] }
read_verilog [need_file $::env(CONFLICT_NETLIST) "netlist"]
if {![link_design $::env(CONFLICT_TOP)]} { fail "netlist does not link as $::env(CONFLICT_TOP)" }
if {![read_spef [need_file $::env(CONFLICT_SPEF) "SPEF"]]} { fail "$::env(CONFLICT_SPEF) could not be read" }

# Constrain as the judge does
if {[catch {source [need_file $::env(CONFLICT_SDC) "SDC"]} message]} { fail "$::env(CONFLICT_SDC): $message" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Worst slack of every endpoint, for both checks
proc write_endpoints {check file} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set slacks [dict create]
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
    if {![dict size $slacks]} { fail "the timer found no $check paths" }
    set channel [open $file w]
    puts $channel "endpoint\tslack_ps"
    foreach pin [lsort [dict keys $slacks]] { puts $channel "$pin\t[format %.3f [dict get $slacks $pin]]" }
    close $channel
}
write_endpoints max $out/setup.tsv
write_endpoints min $out/hold.tsv

if {![info exists ::env(CONFLICT_TRIALS)] || !$::env(CONFLICT_TRIALS)} {
    puts "conflict scene $scene: done"
    exit 0
}

set endpoint [get_pins -quiet $endpoint_name]
if {[llength $endpoint] != 1} { fail "endpoint $endpoint_name is not one pin" }

proc endpoint_slack {} {
    set path [find_timing_paths -path_delay $::delay -to $::endpoint -group_path_count 1]
    if {$path eq ""} { fail "no $::delay path ends at $::endpoint_name" }
    return [get_property [lindex $path 0] slack]
}

# Write the input pins of the worst hold path, in a fast scene
if {$corner eq "fast"} {
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
    set channel [open $out/hold_path.tsv w]
    puts $channel "pin"
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "input" && $pin ne $endpoint} {
            puts $channel [get_full_name $pin]
        }
    }
    close $channel
}

# Give each pin of the hold path its setup room, in a slow scene
if {$corner eq "slow" && [info exists ::env(CONFLICT_HOLD_PATH)]} {
    set channel [open [need_file $::env(CONFLICT_HOLD_PATH) "hold path"]]
    set pins [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    set channel [open $out/side_room.tsv w]
    puts $channel "pin\tsetup_slack_ps"
    foreach name $pins {
        set path [lindex [find_timing_paths -path_delay max -through [get_pins $name] -group_path_count 1] 0]
        puts $channel "$name\t[format %.3f [get_property $path slack]]"
    }
    close $channel
}

# Put each delay cell in front of the endpoint in turn.
# Moving the endpoint to a new net drops the old net's parasitics, so the
# reference slack is taken after the same move without a cell.
set net [get_nets -of_objects $endpoint]
disconnect_pin $net $endpoint
connect_pin $net $endpoint
set reference [endpoint_slack]
set channel [open $out/trials.tsv w]
puts $channel "cell\tslack_ps\tchange_ps"
puts $channel "none\t[format %.3f $reference]\t0.000"
set cells {}
foreach cell [get_lib_cells {*/BUFx* */HB*}] {
    set name [get_name $cell]
    if {[dict exists $cells $name]} continue
    dict set cells $name 1
    make_net conflict_trial_net
    make_instance conflict_trial_cell $cell
    disconnect_pin $net $endpoint
    connect_pin $net conflict_trial_cell/A
    connect_pin conflict_trial_net conflict_trial_cell/Y
    connect_pin conflict_trial_net $endpoint
    set slack [endpoint_slack]
    puts $channel "$name\t[format %.3f $slack]\t[format %.3f [expr {$slack - $reference}]]"
    disconnect_pin conflict_trial_net $endpoint
    disconnect_pin conflict_trial_net conflict_trial_cell/Y
    disconnect_pin $net conflict_trial_cell/A
    delete_instance conflict_trial_cell
    delete_net conflict_trial_net
    connect_pin $net $endpoint
}
close $channel
if {![dict size $cells]} { fail "no buffer or HB cell in the Liberty files" }
puts "conflict scene $scene: done, [dict size $cells] delay cells tried"
