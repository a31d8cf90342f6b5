# Scene timing dump for a unit case

set case_dir $env(ECO_CASE_DIR)
set mode $env(ECO_MODE)
set corner $env(ECO_CORNER)

# load libraries, netlist and case settings
foreach library [split [string trim $env(ECO_LIBRARIES)] "\n"] {
    read_liberty $library
}
set wire_cap {}
set default_wire_cap 0.2
source $case_dir/case.tcl
read_verilog $case_dir/design.v
link_design $design

# apply a change list
# Only cell swaps and pin moves can be replayed here, so any other command
# stops the dump rather than time a netlist that lacks part of the plan.
if {[info exists env(ECO_CHANGES)] && $env(ECO_CHANGES) ne ""} {
    set changes [open $env(ECO_CHANGES) r]
    foreach line [split [read $changes] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set command [lindex $line 0]
        if {$command ni {replace_cell disconnect_pin connect_pin}} {
            error "cannot re-time a change list with command $command"
        }
        puts "applying $line"
        lassign [lrange $line 1 2] name target
        # OpenSTA disconnects a pin from whatever net it is on, so check the
        # named net first.
        if {$command eq "disconnect_pin" && [get_full_name [get_nets -of_objects [get_pins $target]]] ne $name} {
            error "$target is not on net $name: $line"
        }
        if {![$command $name $target]} {
            error "OpenSTA refused $line"
        }
    }
    close $changes
}

# set wire loads, clocks and derates
foreach net [get_nets *] {
    set name [get_full_name $net]
    set cap [expr {[dict exists $wire_cap $name] ? [dict get $wire_cap $name] : $default_wire_cap}]
    set_load $cap $net
}
constraints $mode $corner
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

proc number {value} {
    if {$value eq "" || [string match -nocase *inf* $value]} {
        return -
    }
    return [format %.2f $value]
}

# Return the slack and arrival in ps of the worst path on one edge at a pin,
# or dashes where no constrained path reaches it.
proc worst_edge_path {pin edge min_max} {
    set worst {}
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator $edge $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            set slack [$path slack]
            if {abs($slack) > 1e-3} {
                continue
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [$path arrival]]
            }
        }
        $iterator finish
    }
    if {$worst eq ""} {
        return {- -}
    }
    return [lmap value $worst {format %.2f [expr {$value * 1e12}]}]
}

# collect pin and port figures
set pins {}
foreach pin [get_pins *] {
    set direction [get_property $pin direction]
    if {$direction ni {input output inout}} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    dict set pins [get_full_name $pin] [list $direction [number [get_property $pin slack_max]] \
        [number [get_property $pin slack_min]] [number [get_property $pin slew_max]] [get_full_name $net]]
}
foreach port [get_ports *] {
    dict set pins [get_full_name $port] [list [get_property $port direction] \
        [number [get_property $port slack_max]] [number [get_property $port slack_min]] \
        [number [get_property $port slew_max]] [get_full_name $port]]
}

# collect edge slacks and arrivals
# Call find_requireds before walking the path iterators, or every path's
# slack comes out as minus its arrival.
set edges {}
if {[info exists env(ECO_EDGES)] && $env(ECO_EDGES)} {
    sta::find_requireds
    set check [expr {$corner eq "slow" ? "max" : "min"}]
    dict for {name figures} $pins {
        if {[string first / $name] >= 0} {
            set pin [get_pins $name]
        } else {
            set pin [sta::find_pin $name]
        }
        set row {}
        foreach min_max {max min} {
            foreach edge {rise fall} {
                lassign [worst_edge_path $pin $edge $min_max] slack arrival
                lappend row $slack
                if {$min_max eq $check} {
                    dict set arrivals $edge $arrival
                }
            }
        }
        dict set edges $name [concat $row [dict get $arrivals rise] [dict get $arrivals fall]]
    }
}

# collect slew limits
# Read the limit of every pin from OpenSTA's own check, so that an SDC
# set_max_transition counts where it is tighter than the Liberty limit.
set limits {}
foreach net [get_nets *] {
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -net [get_full_name $net] -max_count 100000
    set text [sta::redirect_string_end]
    # Every line must be understood, so that another report format stops
    # the dump instead of dropping limits.
    set pin ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^Pin (\S+) [\^v]$} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [regexp {^max slew\s+(-?[0-9.]+)$} $line -> limit]} {
            dict set limits $pin [format %.2f $limit]
            set pin ""
            continue
        }
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
                [regexp {^slew\s+-?[0-9.]+$} $line] || [regexp {^Slack\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line]} {
            continue
        }
        error "unparsed line in the slew check of net [get_full_name $net]: $line"
    }
}

# collect the clock network
# A tree of buffers passes the rising clock edge as a rising pin edge, but an
# inverter does not, so every path is taken by the clock edge in its tag.
sta::find_requireds
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
}
set clock_pins {}
foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set late {}
    set early {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            foreach min_max {max min} {
                set iterator [$vertex path_iterator $edge $min_max]
                while {[$iterator has_next]} {
                    set path [$iterator next]
                    if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v])} [$path tag] -> clock clock_edge]} {
                        error "clock path tag '[$path tag]' at [get_full_name $pin] does not parse"
                    }
                    if {$clock eq "unclocked" || $clock_edge ne "^"} {
                        continue
                    }
                    set arrival [expr {[$path arrival] * 1e12}]
                    if {$min_max eq "max" && ($late eq "" || $arrival > $late)} {
                        set late $arrival
                    }
                    if {$min_max eq "min" && ($early eq "" || $arrival < $early)} {
                        set early $arrival
                    }
                }
                $iterator finish
            }
        }
    }
    set name [get_full_name $pin]
    dict set clock_pins $name [list [dict exists $register_clocks $name] [number $late] [number $early]]
}

# collect net capacitance
set nets {}
foreach net [get_nets *] {
    set name [get_full_name $net]
    sta::redirect_string_begin
    report_net -digits 3 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no total capacitance for net $name"
    }
    dict set nets $name [expr {$high eq "" ? $low : $high}]
}

# collect the worst path of every failing check
proc path_rows {endpoint delay_type} {
    sta::redirect_string_begin
    report_checks -path_delay $delay_type -to $endpoint -fields {slew cap} -digits 2 -format full
    set text [sta::redirect_string_end]
    set rows {}
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {![regexp {^\s*([-0-9. ]+?)\s+([v^])\s+(\S+)\s+\(} $line -> numbers edge pin]} {
            continue
        }
        set values [regexp -all -inline {\S+} $numbers]
        if {[llength $values] == 4} {
            lassign $values load slew delay arrival
        } elseif {[llength $values] == 3} {
            lassign $values slew delay arrival
            set load -
        } else {
            continue
        }
        lappend rows [list $pin [expr {$edge eq "^" ? "r" : "f"}] $arrival $delay $slew $load]
    }
    return $rows
}

set endpoints {}
foreach pin [all_registers -data_pins] {
    lappend endpoints [get_full_name $pin]
}
foreach port [all_outputs] {
    lappend endpoints [get_full_name $port]
}
set paths {}
foreach pin $endpoints {
    lassign [dict get $pins $pin] direction setup hold
    if {$setup ne "-" && $setup < 0} {
        lappend paths [list setup $pin $setup [path_rows $pin max]]
    }
    if {$hold ne "-" && $hold < 0} {
        lappend paths [list hold $pin $hold [path_rows $pin min]]
    }
}

set out [open $env(ECO_DUMP) w]
puts $out [list pins $pins nets $nets paths $paths endpoints $endpoints edges $edges \
    limits $limits clock $clock_pins]
close $out
