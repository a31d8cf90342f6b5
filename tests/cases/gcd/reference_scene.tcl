# Reference timing of one scene

# Times one scene alone in sta, the way the judge does, and writes every
# endpoint's worst setup and hold slack.
set scene $::env(REFERENCE_SCENE)
set out $::env(REFERENCE_OUT)

# read the libraries, netlist and parasitics
suppress_msg 1212
foreach library $::env(REFERENCE_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(REFERENCE_VERILOG)
if {![link_design $::env(REFERENCE_DESIGN)]} {
    puts stderr "reference $scene: the netlist does not link"
    exit 1
}
set spef $::env(REFERENCE_SPEF)
set divider /
set channel [open $spef]
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# constrain as a routed block
if {[file exists /opt/signoff/sdc.tcl]} {
    source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
proc set_dont_touch {objects} {}
source $::env(REFERENCE_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# write endpoint slacks in ps
set slacks {}
foreach {check min_max} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 100000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [$end slack]
        if {abs($slack) < 1e17} {
            dict set slacks [get_full_name [$end pin]] $check [format %.3f [expr {$slack * 1e12}]]
        }
    }
}
set channel [open $out w]
puts $channel "endpoint\tsetup\thold"
foreach endpoint [lsort [dict keys $slacks]] {
    set row [list $endpoint]
    foreach check {setup hold} {
        if {[dict exists $slacks $endpoint $check]} {
            lappend row [dict get $slacks $endpoint $check]
        } else {
            lappend row -
        }
    }
    puts $channel [join $row "\t"]
}
close $channel
puts "reference $scene: [dict size $slacks] endpoints"
