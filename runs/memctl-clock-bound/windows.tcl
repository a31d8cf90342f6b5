# Clock sink windows of one scene
#
# Run in sta with BOUND_SCENE, BOUND_OUT, BOUND_TOP, BOUND_LIBS,
# BOUND_NETLIST, BOUND_SPEF and BOUND_SDC set, as the judge's scene script is.

proc fail {message} {
    puts stderr "windows $::env(BOUND_SCENE): $message"
    exit 1
}

set scene $::env(BOUND_SCENE)
set out $::env(BOUND_OUT)
file mkdir $out

# Load as the judge does
suppress_msg 1212
foreach lib $::env(BOUND_LIBS) { read_liberty $lib }
read_verilog $::env(BOUND_NETLIST)
if {![link_design $::env(BOUND_TOP)]} { fail "netlist does not link" }
set spef $::env(BOUND_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {![read_spef $spef]} { fail "$spef could not be read" }
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc set_dont_touch {objects} {}
source $::env(BOUND_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} { return - }
    return [format %.2f $value]
}

# Worst of a property over pins, - where none is timed
proc worst {pins property} {
    set result -
    foreach pin $pins {
        set value [value $pin $property]
        if {$value ne "-" && ($result eq "-" || $value < $result)} { set result $value }
    }
    return $result
}

# Write every sink: clock arrival and slew, worst slacks captured and launched
puts "windows $scene: sinks"
set channel [open $out/sinks.tsv w]
puts $channel "sink\tmaster\tclock_pin\tclock_net\tarrival_late\tarrival_early\tclock_slew\td_setup\td_hold\tq_setup\tq_hold"
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} { puts "windows $scene: $name has [llength $clock_pins] clock pins, skipped"; continue }
    set clock_pin [lindex $clock_pins 0]
    set data_pins [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
    set output_pins [get_pins -of_objects $cell -filter "direction == output"]
    puts $channel [join [list $name [get_property $cell ref_name] [get_full_name $clock_pin] \
        [get_full_name [get_nets -of_objects $clock_pin]] \
        [value $clock_pin arrival_max_rise] [value $clock_pin arrival_min_rise] [value $clock_pin slew_max] \
        [worst $data_pins slack_max] [worst $data_pins slack_min] \
        [worst $output_pins slack_max] [worst $output_pins slack_min]] "\t"]
}
close $channel

# Write the paths into every violating setup endpoint, worst per startpoint,
# down to the threshold above zero
set threshold $::env(BOUND_THRESHOLD)
if {[string match *.slow $scene]} {
    puts "windows $scene: violating paths"
    set channel [open $out/paths.tsv w]
    puts $channel "endpoint\tstartpoint\tslack"
    # Take the endpoint names first, since the next search frees these paths
    set endpoints [lsort -unique [lmap end [find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
        get_full_name [get_property $end endpoint]
    }]]
    foreach endpoint $endpoints {
        set worst_by_start [dict create]
        set paths [find_timing_paths -to [get_pins $endpoint] -path_delay max \
            -group_path_count 2000 -endpoint_path_count 2000 -slack_max $threshold]
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            set slack [get_property $path slack]
            if {![dict exists $worst_by_start $start] || $slack < [dict get $worst_by_start $start]} {
                dict set worst_by_start $start $slack
            }
        }
        if {[llength $paths] >= 2000} { puts "windows $scene: $endpoint has 2000 paths within $threshold ps, list cut" }
        dict for {start slack} $worst_by_start {
            puts $channel "$endpoint\t$start\t[format %.2f $slack]"
        }
    }
    close $channel
}
puts "windows $scene: done"
