# Shared pins of the violating paths

# Run inside sta with LIBS, NETLIST, SPEF, SDC and OUT set, on the judge's
# final netlist and parasitics of one slow scene.
suppress_msg 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design memctl

# read the SPEF with the divider it declares
set line [exec grep -m1 {^\*DIVIDER} $::env(SPEF)]
sta::set_path_divider [lindex $line 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# constrain as the judge does
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc set_dont_touch {args} {}
source $::env(SDC)

# worst path of each group, with loads and slews
report_checks -path_delay max -fields {slew cap fanout input_pins} -digits 2 > $::env(OUT)/worst.txt

# count the violating endpoints whose worst path passes each pin
set counts [dict create]
set sums [dict create]
set endpoints 0
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    incr endpoints
    set slack [get_property $end slack]
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        dict incr counts $name
        if {![dict exists $sums $name]} { dict set sums $name 0 }
        dict set sums $name [expr {[dict get $sums $name] + $slack}]
    }
}
set channel [open $::env(OUT)/pins.txt w]
puts $channel "violating endpoints $endpoints"
puts $channel "endpoints\tslack sum (ps)\tpin"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count < 10} break
    puts $channel [format "%d\t%.2f\t%s" $count [dict get $sums $name] $name]
}
close $channel
puts "trunk paths: $endpoints violating endpoints, written to $::env(OUT)"
