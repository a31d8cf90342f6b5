# Clock tree of a routed result, one corner
#
# Run in openroad with BOUND_ODB, BOUND_LIBS, BOUND_SPEF, BOUND_SDC and
# BOUND_OUT set.

read_db $::env(BOUND_ODB)
foreach lib $::env(BOUND_LIBS) { read_liberty $lib }
set spef $::env(BOUND_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc set_dont_touch {objects} {}
source $::env(BOUND_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation

proc value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} { return - }
    return [format %.2f $value]
}

# Write every cell that drives a clock net, with its input and output arrivals
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $::env(BOUND_OUT) w]
puts $channel "cell\tmaster\tx\ty\tinput_net\toutput_net\tin_late\tin_early\tout_late\tout_early\tout_slew\tsinks\tfanout"
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        incr loads
        if {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} { incr sinks }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set name [$inst getName]
    set input_net -
    set input_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input_net [[$iterm getNet] getName]
            set input_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]]
        }
    }
    set output_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/[[$driver getMTerm] getName]]
    if {$output_pin eq ""} continue
    lassign [$inst getLocation] x y
    set in_late -
    set in_early -
    if {$input_pin ne ""} {
        set in_late [value $input_pin arrival_max_rise]
        set in_early [value $input_pin arrival_min_rise]
    }
    puts $channel [join [list $name [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] $input_net [$net getName] $in_late $in_early \
        [value $output_pin arrival_max_rise] [value $output_pin arrival_min_rise] [value $output_pin slew_max] \
        $sinks $loads] "\t"]
}
close $channel

# Write every sink's place
set channel [open [file rootname $::env(BOUND_OUT)]_sinks.tsv w]
puts $channel "sink\tx\ty\tclock_net"
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && [$master getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            set box [$iterm getBBox]
            puts $channel [join [list [$inst getName] [format %.3f [expr {double([$box xCenter]) / $dbu}]] \
                [format %.3f [expr {double([$box yCenter]) / $dbu}]] [$net getName]] "\t"]
        }
    }
}
close $channel
puts "tree: done"
